First synthesis
===============

Run 1 synthesized every level at full size with ``N_CLASSES`` at 3, by
``make synth`` (Yosys 0.69, delay-oriented ABC script, LVT first with RVT and
SLVT, ``SDFH`` scan flops, the RTL's clock gates kept).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - SLVT
     - Estimate before synthesis
   * - ``rbr_port``
     - 6,381
     - 2,415
     - 6
     - 8.2%
     - 20,000
   * - ``rbr_switch``
     - 7,028
     - 1,376
     - 4
     - 10.8%
     - 20,000
   * - ``whitney_rbr`` (own cells)
     - 15,329
     - 2,718
     - 4
     - 32.1%
     - 12,000

Four ports, the switch and the top come to about 48,000 cells at synthesis
against the 112,000 that the estimates gave. The queues live in the SRAMs, and
the port's logic is its three pass-path registers, the write, syndrome and
head-buffer registers and the SEC-DED logic. The switch is mostly the 1,144
``S_OUT`` flops and their 2:1 choice. The counters make two thirds of the
top.

``N_CLASSES`` moves the size little, since the classes govern admission only.
A generic Yosys count of the switch (its credit counts grow with the classes)
gave 3,838 cells at 2 classes, 4,327 at 3 and 4,811 at 4, and the port stayed
at about 5,900 in each case. ``N_CLASSES`` is therefore set to 4, the value
that comes nearest the planned total, and the planned sizes in the
implementation plan are corrected to the synthesis. Nothing was padded or cut.

Not met here: the top's SLVT share of 32.1% at synthesis is above the 25%
limit. After placement (run 5) it is 19.4%.
