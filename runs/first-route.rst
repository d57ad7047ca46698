First routing of the partitions
===============================

Runs 7 to 12 took the partitions from placement through the clock tree,
global and detailed routing, extraction and GDS (``make gds-rbr_port
gds-rbr_switch``, OpenROAD 26Q2, 4 threads, detailed routing 8 threads), and
the top as far as global routing. Each section below gives one cause and the
fix that went into the next run. Runs 10 to 12 used the flow of commit
``fba63bd``.

Clock tree and SRAM clocks
--------------------------

The tree builder put the five SRAMs of the port on a macro tree of their own.
Hung instead on a buffer beside the nearest register leaf, an SRAM was clocked
29 ps after the write registers, and its 50 ps hold time on ``wdata_in`` then
took 2,853 hold buffers before ``repair_timing`` stopped at its buffer limit
(RSZ-0060, hold still −21 ps). The SRAM buffer is now driven from two levels
above the nearest leaf of the ungated tree, which clocks the SRAM about 40 ps
early. The remaining hold buffers sit mostly on ``ring_in_flit`` (284) and
``wr_flit`` (247): these inputs have a minimum delay of 0 from the mean clock
arrival, and the capturing registers are on gated branches up to 27 ps later
than the mean.

Congestion of the port
----------------------

With the port 48.6 um tall, global routing after the tree and hold repair
overflowed by about 440 above the SRAM line, each rip-up round took 50 s, and a
clock leaf detoured by 83 ps. Holding back 15% of each layer instead of the
platform's 25% brought the overflow to 6, but detailed routing then stalled:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9474.
   [INFO DRT-0199]   Number of violations = 4570.
   [INFO DRT-0199]   Number of violations = 4620.

Each round took 17 minutes on 8 threads, with shorts and end-of-line keep-out
markers spread over M2 to M6. The port is now 59.4 um tall, 30 um of rows above
the SRAM line, and global routing uses 29% of the resources with no overflow.

SRAM pin access
---------------

The first detailed route of the port stopped with DRT-0255 (no path to a pin)
on SRAM pins at x = 55.86 um and 88.24 um. The SRAM pins lie 12 nm above a
multiple of 48 nm from the macro origin, as the M4 tracks do from the die
origin, and the SRAMs sat at y = 0.54 um, a quarter pitch off. They now sit at
y = 0.576 um.

Scan enable and the functional mode
-----------------------------------

The first sign-off run of the switch found 1,421 scan-enable pins with a slew
of 20 ns: the functional SDC holds ``scan_en`` at 0, so ``repair_design`` left
it as one net. The case analysis is now lifted while slew and load are
repaired.

Post-route ECO
--------------

A scripted ECO on the routed switch (extract, ``repair_timing`` with threshold
swaps and buffers only, every other cell locked, wires removed from the 70
changed nets, incremental global route, detailed route) reported 205,780
violations in the first pass of detailed routing, where the 70 nets alone
could not explain them. The cause was not found in this session, so the flow
has no ECO stage yet, and the margins of the repair on the global routes were
raised instead (setup 20 ps, hold 15 ps).

Sign-off run of the switch
--------------------------

Run 10 routed the switch in 34 minutes with no router violation, and the
sign-off command (``signoff run signoff/rbr_switch.toml --record``) passed
22 checks, DRC, LVS, routing, grid, IR drop and clocks among them. It failed
four:

.. code-block:: text

   FAIL  slack        24 of 30 items passed
     fail output_setup/func/SS: -0.029183 ns, u_crossbar.g_output[3].flit_q[89]$_DFF_P_/QN to xout_flit[941]; 10 of 1158 endpoints miss
     fail hold/func/FF: -0.009354 ns, rst_n to g_queue[0].u_credits.reset_local_n$_DFF_P_/D; 2 of 2836 endpoints miss
   FAIL  electrical   11 of 13 items passed
     fail slew/func/FF: 23 pins over; worst _06743_/A2 0.3288 ns (at most 0.32)
   FAIL  gatesim      0 of 2 items passed
     fail synth/test=workload: %Error: rbr_port_queue.sv:125: Assertion failed in whitney_rbr_tb.dut.u_port_lccw.u_queue
   FAIL  mutants      1 of 2 items passed
     fail all: 46.667 % (at least 85), 14 of 30 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - Switch
   * - Die
     - 40.056 x 122.952 um
   * - Placed cells, taps included
     - 13,932
   * - Clock latency and skew at SS
     - 225 ps, 18 ps (port skew 12 ps)
   * - Power, IR drop
     - 11.0 mW, 0.28%
   * - Vias
     - 146,187

The output misses are an ``INVx1`` driving the wire to the port buffer, which
repair at global routing had passed with 8 ps to spare: the estimate from
global routes was 46 ps more hopeful than the extraction. The assertion fired
at time 0, from the random start, because nothing held it off until the
local reset had acted. It now waits for a first reset, the first RTL change
after the freeze, and ``signoff run signoff/rbr_switch.toml --only gatesim``
then passed on the same netlists.

Top on provisional views
------------------------

Run 12 placed the top, built its tree and routed it globally in a scratch
folder, on views of the port written from its global route (clock tree built,
wires estimated from the global routes), since the port's detailed route had
not ended. Placed, setup was −1.7 ps. The tree builder balanced the top's
registers against the ports' 245 ps of internal insertion and overshot: the
register block's flops were clocked at 535 ps, the ports' clock pins at 172
ps, and the configuration paths into the ports missed by 112 ps before repair
(−21.2 ps after it). At global routing setup fell to −173.4 ps, and to −189.5 ps
after repair and a second route (hold −33.5 ps): the configuration register
``obs_threshold[5]`` was clocked at 632 ps, 219 ps of it in one leaf buffer at
the end of a long wire across the north band, and its value reached
``u_port_lccw`` 268 ps later. The configuration registers are written once
and then held, so a placement beside the ports, a register stage per port or
a multicycle path proved by an assertion are the choices for the next pass.
Global routing of the top also overflowed by 13,331, 8,044 of it on M3,
with 21% of the resources in use, so the overflow is local and the
congestion map is the next thing to read. These figures do not come from
``make``, which builds the top only on the routed ports' views.

Not done
--------

The port's detailed route (run 11) was still running when this record was
written, at 320 violations after 20 rounds of about 4 minutes (381 after 16,
1,764 in round 17, when the router changed its rip-up). The assertion change
after the freeze alters the port's synthesized netlist, so the next ``make``
takes the port from synthesis again. No sign-off
run, flat timing, scan shift on routed netlists or clock report exists for
the port or the top.
