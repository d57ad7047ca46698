The top's grid, port clocks and ECO touch-up
============================================

Run 43 of the top, on the partitions of runs 40 and 41 with the flow of
``0bb912e`` and ``46239e1``, and a side build of the port with its
macro grid's M5 straps at 1.35 um.

The top's drop and the partitions' pins
---------------------------------------

Sign-off run 42 read 3.24% on VDD and 2.31% on VSS at the top, both at a
port. The analysis script of that run (``build/signoff/whitney_rbr/ir``)
shows the cause. OpenROAD's analysis gives each instance one node at the
average of its pin shapes and joins that node to the middle of each pin
shape. A port's supply pins are its ten M6 straps, each 90.5 um long, so the
port's 86 mA entered the top's grid at the middle of those straps, and the
worst node was the port's own node at (212.3, 26.5) um. 48.7 mA came
through the M7 via column nearest the middle of the lccw port alone.

The same script, rerun on a copy of run 42's database in which each
partition supply pin was cut into 5.4 um pieces (the pitch of the top's M7
straps), read the following.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pins as whole straps (sign-off run 42)
     - Pins in 5.4 um pieces (same database)
   * - VDD
     - 3.24%, 22.7 mV at ``u_port_lccw``
     - 0.36%, 2.53 mV at ``u_port_lccw``
   * - VSS
     - 2.31%, 16.2 mV at ``u_port_gcw``
     - 0.33%, 2.30 mV in the north band

The partitions' abstracts now give every supply pin in pieces
(``flow/abstract.tcl``). The pieces are the same metal, so the abstract stays
true of the layout, and the partition's current enters the top's grid along
its straps, as the partition's own grid carries it there. The partitions'
own drop (0.5% each) is judged by their own sign-off runs.

The M9 straps
-------------

The 12 um M9 straps of run 42 broke M9.W.5 (M9 at most 2 um wide) 17 times,
once for each strap. M9 now carries 2 um straps 1 um apart, VDD and VSS in
turn, as M8 does, so each rail has a third of the layer against 40% before.
The bump pads keep their 30 um lattice and centres. A pad's pin shapes are
the two straps of its rail that run under it, 2 x 12 um each (72 VDD and 64
VSS shapes).

The port registers' clock
-------------------------

Run 42's port skew (63.4 ps against 47.05) came from one leaf of the
register tree. ``clkbuf_leaf_81_clk_regs`` sits in the 4 um channel between
the port rows and clocks ``por_retimed_n`` and two ``ig_inhibit`` registers,
and another leaf there clocks the other two. Their level-3 buffer stands in
the north band, 75 um away across the north port, and the wire from it took
about 75 ps at SS on the routed design. The placed estimate had these
registers at the mean (344 ps against 344.8); the global routes had them
58 ps after it, and the routed design 47 to 63 ps.

After the first global route, the top's global-route stage now drives each
leaf whose port registers arrive more than 25 ps after the mean from one
level further up the tree, and then puts delay buffers ahead of it until it
is within 12.5 ps. The first attempt stopped in the repair that follows with
EST-0104 (inconsistent parasitics state): the odb edits fill the estimator's
list of changed nets, and only a placed estimate empties it.

The ECO touch-up
----------------

In run 42 the ECO repaired slew before its hold buffers, and 21 pins were
over the slew limit at SS afterwards, the worst at ``hold8190/A`` (0.489
ns) on the scan hop to the east configuration copy. The ECO also ended its
setup repair at 0 ps of margin, and sign-off read the address-phase read
paths (``ahb_haddr[2]`` to ``port_word[85]``) 8 ps slower than the ECO's
extraction. The top's ECO now repairs slew (15% margin) and setup (12 ps
margin) once more after the hold buffers, and hold again at 5 ps.

The DRC markers on the SRAMs
----------------------------

All 252 M4.W.3 markers of sign-off run 42 lie on the SRAMs, at their M4
supply pins. The kit's SRAM abstract (``fakeregfile_64x64``) has no layout,
so the DRC draws it as its LEF pins, and those pins are 0.096 um tall, an
even multiple of the 0.024 um minimum that M4.W.3 forbids. The port's own
DRC passed only because its sampled windows (36 of 60) held no SRAM pin row.
``make check-sram-markers`` holds every M4.W.3 marker of each level's
sign-off run to an SRAM.

The feedthrough ports
---------------------

Sign-off's ``port_buffers`` item found 1,710 top ports that meet a partition
pin with no buffer between. The top takes its own port buffers off those
ports, since the partition's port buffer stands right behind the pin.
``make check-feedthrough`` reads the top's and the partitions' databases and
finds, for each of the 1,710 ports, one ``BUFx`` or ``HBx`` cell and nothing
else on the partition pin's net.

Top run 43
----------

``make gds-whitney_rbr`` (4 threads, detailed route 8), from the floorplan,
on the partitions of runs 40 and 41. The first start stopped at global route
with EST-0104 and was started again from the floorplan once the fix was in.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 42
     - Run 43
   * - After the tree (setup, hold)
     - +1.5, +8.1 ps
     - +1.5, +8.1 ps
   * - Global route, before and after repair
     - −78.1 / −0.0 ps, hold −7.5 ps
     - −78.1 / +0.2 ps, hold −46.8 ps
   * - Detailed route
     - 0 violations, 3,905 s
     - 0 violations, 4,616 s
   * - Before the ECO (setup, hold)
     - −99.7, −6.3 ps
     - −18.3, −25.9 ps
   * - Final report (setup, hold)
     - −2.9, +6.5 ps
     - −27.7 (TNS −732.0), +6.9 ps

The hold of −46.8 ps at global route is the scan hop from
``u_config_west.ig_threshold_q[14]`` on the moved leaf 84 to
``ig_threshold_q[9]`` on leaf 85, which stays 95 ps late in the middle
channel. The ECO's hold buffers mended it. The ECO then found 54 slew
pins, 56 setup and 73 hold endpoints and inserted 84 hold buffers. Its
touch-up found 65 slew pins (24 buffers), repaired 18 setup endpoints to
+12.2 ps on its own estimate, and found 51 slew pins that it did not change.
The route after it took the wires off 1,456 nets beside the 196 changed
cells and ended without a violation, with setup at −27.7 ps:

.. code-block:: text

   ahb_haddr[4] (in)                    822.1
   hold8537/Y (BUFx2_ASAP7_75t_R)       849.6   +27.5
   input3790/Y (BUFx6f_ASAP7_75t_SL)    870.9
   hold8572/Y (BUFx2_ASAP7_75t_R)       933.9   +63.1   5.7 fF, 49.4 ps slew
   u_regs.cell_134/Y (AND3x4)           994.8
   u_regs.cell_914/Y (OR5x1)           1246.0
   port_word[25]/D  required 1218.4              slack -27.7

Two of the ECO's hold buffers lie on the address input ahead of the
read-word decode, 90.6 ps of the path, and the touch-up's setup repair
cannot take them out again.

Sign-off run 43 (``signoff run signoff/whitney_rbr.toml -j 8 --record``):

.. code-block:: text

   PASS  grid      7 of 7
   FAIL  ir        pending/*: nothing fails under the pending row whitney_rbr:ir
                   VDD 0.47%, 3.31 mV; VSS 0.39%, 2.71 mV (72 and 64 pin shapes on M9)
   FAIL  clocks    pending/*: nothing fails under the pending row whitney_rbr:clocks
   OPEN  slack     setup/func/SS: -0.046156 ns, ahb_haddr[4] to port_word[25]; 90 of 9347 miss
   OPEN  electrical  slew/func/SS: 23 pins over, worst hold8190/A 0.4619 ns,
                   u_regs.event_q[35]/D 0.4149 ns; port_buffers: 1710 ports
   OPEN  macros    9 of 11 (the ring abstracts' M6 obstruction)
   OPEN  drc       rule/M4.W.3: 252 markers, all on the SRAMs' M4 supply pins
                   (the deck ran on 76 of the die's 378 windows)
   OPEN  levels    rbr_port, rbr_switch say OPEN
   SIGNOFF FAIL whitney_rbr (not signed off): 22 passed; failed: ir, clocks;
   open: macros, drc, slack, electrical, levels

The two failures are the pending rows of ir and clocks, under which nothing
fails any more; both rows are removed. The flat timing of the three routed
netlists (``make flat-timing``) fails func setup by 22.5 ps on 47
endpoints, the same read-word paths, and meets hold in both modes (+2.6 ps
func, +8.2 ps shift). The clock report gives the top's 289 boundary
registers 321.5 to 370.4 ps at SS (mean 355.4), against 321.3 to 401.4 ps
in run 42. ``make check-scan`` passes on all eight chains (1,738 to 1,742
flops), ``make cell-kinds`` counts 13,854 standard cells in the top (216
hold buffers, 2,368 other repair buffers), and ``make check-feedthrough``
passes on all 1,710 feedthrough ports.

``make handoff`` built the 33 hand-off views of the three levels from run
43 and the partitions of runs 40 and 41 (HANDOFF PASS; the top's Liberty
views give a mean clock-to-output of 465.0 ps slow, 349.4 typical and
283.9 fast).

What to do next for setup: keep hold repair off the AHB address inputs,
whose hold the registers beside the pins can take, or give those inputs
delay cells placed at the pin; and balance every leaf of the middle channel,
not only those of port registers, so that the channel's scan hops need no
hold buffers.

Port side build 44
------------------

A clean clone with the port's flow of this pass (macro grid M5 straps at
1.35 um, ECO's last setup repair at a 5 ps margin), built alone in a build
folder of its own (``make gds-rbr_port``, 4 threads, detailed route 8) and
judged by ``signoff run signoff/rbr_port.toml -j 4`` there. Its lock check
cannot reach the locked limits from that folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 41
     - Side build 44
   * - Final report setup, hold
     - +1.8, +6.3 ps
     - +7.0, +2.8 ps
   * - Sign-off setup at SS
     - −1.8 ps on 5 endpoints
     - met
   * - Sign-off drop VDD, VSS
     - 0.564%, 0.569%
     - 0.38%, 0.33%

.. code-block:: text

   FAIL  slack   pending/*: nothing fails under the pending row rbr_port:slack
   FAIL  ir      pending/*: nothing fails under the pending row rbr_port:ir
                 VDD 0.38%, 2.67 mV; VSS 0.33%, 2.31 mV
   PASS  electrical, clocks, drc (36 of 60 windows), lvs, routing, mutants, goals
   SIGNOFF FAIL rbr_port (not signed off): 26 passed; failed: ir, slack

The only failures are the two pending rows under which nothing fails. They
stay in ``signoff/pending`` until the port in the main build is rebuilt with
this flow and the top is built on it, since the top of run 43 stands on the
port of run 41.
