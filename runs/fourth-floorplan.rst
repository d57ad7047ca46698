Floorplans at the starting utilizations
=======================================

Runs 23 to 26 designed the port and the switch again at their starting
utilizations and judged each floorplan at global route (OpenROAD 26Q2, 4
threads). Trial floorplans ran in scratch folders, each from the frozen
netlist through placement and the clock tree, and were compared by a global
route of three rip-up rounds on the tree's database. The floorplan that won
went into the flow and was run by ``make`` through its global routing stage
(runs 25 and 26). Starting utilization is the area of every synthesized
instance, the SRAMs included, over the core area, as the floorplan command
counts it (``IFP-0104`` gave 0.541 for the port).

Port
----

Every trial has the port's final outline, 92.016 x 51.030 um (core
90.504 x 49.950 um, 54.1%), and the SRAM line along the north edge, paired
across two channels, with the pass path in the 21.4 um of rows under it.
Each row changes one thing against the row it names.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup / hold after the tree (ps)
     - Hold buffers
     - Overflow, 3 rounds
     - Where
   * - A
     - free placement, ejected-flit pins below the queue-write pins over
       34.5 um on every other track, budgets with minimums of 0
     - −21.1 / −3.2
     - 2,836
     - 300
     - ring input corner
   * - B
     - A, P_IN, P_DEC and P_OUT fixed in bit-ordered columns
     - −5.2 / −3.0
     - 
     - 2,506
     - both columns
   * - C
     - A, the new minimum budgets, pins over 25 um on every M4 track
     - −25.6 / +6.5
     - 2,851
     - 1,396
     - ring input corner
   * - D
     - C, 4 um of rows west of the SRAMs, 6 um channels
     - −109.7 / +7.5
     - 2,948
     - 986
     - ring input corner, ejected-flit pins
   * - E
     - C, HB delay cells free for hold repair, pins over 30.5 um
     - −80.5 / +3.7
     - 
     - 4
     - 
   * - F
     - E, P_IN in a column 12 um from the east edge
     - −5.7 / −4.4
     - 1,653
     - 276
     - ejected-flit pins
   * - G
     - F, each ejected-flit bit beside its queue-write bit
     - −36.4 / +7.4
     - 1,666
     - 1,585
     - around the P_IN column
   * - H
     - E, interleaved pins as in G
     - −100.2 / +3.2
     - 
     - 0
     - 
   * - I
     - H, leaf clusters of at most 20 um
     - −61.4 / +5.4
     - 
     - 
     - 
   * - J
     - G, P_IN column 24 um from the east edge
     - −10.9 / +4.3
     - 1,578
     - 104
     - around the P_IN column
   * - K
     - G, P_IN column 44 um from the east edge
     - −1.8 / +7.9
     - 1,639
     - 347
     - around the P_IN column
   * - L
     - J, scan chains stitched branch by branch of the clock
     - −10.9 / −5.1
     - 642
     - 98
     - around the P_IN column
   * - M
     - H, scan chains as in L
     - −61.4 / +5.4
     - 
     - 6
     - 
   * - N
     - M, tree buffers at most 20 um apart
     - −74.4 / +6.3
     - 
     - 
     - 
   * - O
     - M, HB1 the only delay cell
     - −118.5 / +8.0
     - 1,636
     - 
     - 
   * - P
     - L, P_IN two flops a row over the port's height, 20.5 um in from
       the east edge
     - −0.8 / −6.7
     - 716
     - 13
     - 

Three causes came out of the trials.

The ring input's hold window. Left to the placer, P_IN sits beside the ring
input pins, 85 um from the clock pin on the switch side. Its leaves were
wire-bound there: at FF they reached P_IN 31 ps after the register that the
budgets count from, and at SS 30 ps before it. With the ring input's minimum
of −10 ps, hold repair put two to five buffers on every ring input (A, C, D),
or two HB4 delay cells that cost 140 to 300 ps at SS (E, H, I, M). Fixed in a
column near the switch-side pins, P_IN is clocked with its neighbours, and
the ring input's 90 um of wire holds the window open (F onwards).

Scan hold buffers. About 1,000 of the 1,578 hold buffers of J sat on the
scan inputs of the read-ahead buffer's three entries, whose flops are
interleaved in placement but clocked through three clock gates. Stitched one
clock branch at a time, the chains took 642 (L).

Density around fixed columns. Four flops a row in a 7 um column under the
SRAM line left no room for P_DEC and the logic that P_IN drives, and the
overflow gathered around the column wherever it stood (B, G, J, K, L). L went
into the flow first (run 25), and its global route did not clear the
overflow in 100 rip-up rounds, so the run was stopped. Two flops a row over
the port's height, in the east region clear of the fifth SRAM's channel, gave
P, which went into the flow (run 26).

Hold repair and setup. Wherever P_IN stood far from the clock pin, hold
repair on the ring inputs broke their setup by 60 to 120 ps, whatever delay
cell it used (H, I, M, N, O). The repair does not see the setup cost of the
cells that it adds on these inputs, whose budgets count from a reference
register. This is a weakness of the flow's hold repair that these runs only
avoid, by the placement of P_IN.

.. code-block:: text

   P, after the tree, 3 rip-up rounds
   M2  41.4%   M3  41.7%   M4  53.0%   M5  23.8%   M6  51.8%   total 42.1%, overflow 13
   4_cts: setup WNS -0.8 ps TNS -1.0 ps (slow), hold WNS -6.7 ps (fast)

Switch
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Outline (um)
     - Starting utilization
     - Usage M3 / M5
     - Overflow, 3 rounds
   * - S
     - 30.024 x 75.060
     - 49.6%
     - 122% / 114%
     - 40,049
   * - S2
     - 40.068 x 55.350
     - 50.0%
     - 94% / 88%
     - 9,135
   * - S3
     - 44.064 x 66.150
     - 37.8%
     - 65% / 60%
     - 2
   * - S4
     - S3 with the interleaved pins and M5 straps every 2.7 um
     - 37.8%
     - 73% / 68%
     - 57

   * - S5
     - S4, each port's S_OUT fixed in bit order in a 5.4 um column beside its
       queue-write pins
     - 37.8%
     - 72% / 62%
     - 203
   * - S6
     - S5, columns 6.5 um wide and 1 um in from the edge
     - 37.8%
     - 
     - 877

The switch's area is set by its crossbar's wires, not by its cells: at 50%
the router needed more M3 and M5 than the switch has. S4 went into the flow
(run 24). Its global route ended with an overflow of 29 and the queue-write
outputs 85.1 ps short of their 280 ps, because the placer put S_OUT beside
the flits that it takes, up to 28 um from its pins. The columns of S5 and S6
met setup after the tree (+4.8 and +4.2 ps) but overflowed, and S5's full
global route still had 145 after 50 rounds. The transfer-out budget moved
100 ps from the port to the switch instead (Whitney-RBR implementation plan,
Budgets), and S4 ran again on it (run 26). The switch's utilization and
die-area goal are listed as open.

Power grid
----------

OpenROAD's static analysis (``analyze_power_grid``, TT, fed over the M6
straps) on trial C's placed port and S3's switch after the tree, with the
grid rebuilt at each strap pitch, set the rows' M5 pitch. The numbers are in
the Whitney-RBR implementation plan, Power grid. The same analysis of run
19's routed port read 1.52% on VDD and 0.90% on VSS, where the sign-off
command read 0.98% and 0.99%, so it is used only to compare pitches.

Global and detailed routes of the partitions
--------------------------------------------

Run 26 routed both partitions globally without overflow, with setup and hold
met after repair, and run 28 routed them in detail (``make gds-rbr_port
gds-rbr_switch``, 8 threads each, beside run 27 on the same machine).

.. list-table::
   :header-rows: 1

   * - Level
     - Global route, after repair (setup / hold, ps)
     - Placed cells, hold buffers
     - Detailed route, violations by round
     - Time
   * - ``rbr_port``
     - +0.5 / +0.9
     - 12,082, 2,181
     - 7,009, 2,608, 2,070, 256, 148, 94, 32, 32, 6, 6, 3, 3, 1 from round 13
     - still at 1 after 40 rounds when this record was written
   * - ``rbr_switch``
     - +10.9 / +12.7
     - 11,681, 1,059
     - 9,809, 4,021, 3,728, 752, 303, 114, 83, 20, 1, ..., 0
     - 107 min

The switch's last violation was a short between VDD and ``xout_flit[90]``
on M3 at (1.20, 53.73) um, beside the first M5 strap's via stack, 0.45 um in
from the west pin edge where the pins stand on every M4 track. The port's
last one is a short on M2 at (85.71, 1.12) um among the control pins at the
foot of the east edge. The global route's hold repair raised the port's
hold buffers from 716 after the tree to 2,181.

Run 32 routed the port again with a last step that mirrors the cell nearest
a marker that the router holds, on its own sites, and routes the nets around
it again (``flow/reroute.tcl``). The first 40 rounds ended exactly as in run
28, with one M2 short between ``_4822_`` (``_8775_`` to ``rsv_class[1]``) and
a queue-write input at (85.71, 1.12) um, beside the VDD via stack of the M5
strap at x = 85.85 um in the corner where some 26 port buffers of the
control pins sit within 3 um. ``_8775_`` was mirrored and 56 nets were taken
off within 1 um. The router came down to 2 violations in 10 rounds and still
held them after 17, at about 2.8 minutes a round, so the run was stopped and
the stage now routes 24 rounds before the mirror and 12 after it, twice at
most. Its rerun came to the same single short in round 24, and 12 rounds
after mirroring ``_8775_`` the short stood at the same place, so the cell's
pins are not its cause. The second attempt picks the same cell again and
only mirrors it back, a weakness of the step: it should take the next cell
of the two nets instead, or the corner should hold fewer cells. The stage
saved the route with that one short after 9,194 s. On its extraction, before
the ECO, setup stood at −7.4 ps (TNS −19.6 ps) at SS and hold at +6.7 ps at
FF. The ECO was routing its 19 changed cells when this record was written.

.. code-block:: text

   rbr_port, run 32 rerun
   violation type: Short  srcs: net:_4822_ net:net1707
     bbox = (85.7110, 1.1160) - (85.7750, 1.1340) on Layer M2
   5_2_before_eco: setup WNS -7.4 ps TNS -19.6 ps (slow), hold WNS 6.7 ps (fast) The output of the run is in the make log; its ``route.log`` was cut
short when a second make, started by mistake for the top's picture, began
the same stage and was stopped.

Sign-off run of the switch
--------------------------

The switch's ECO changed four cells and routed again without a violation
(setup +5.6 ps, hold +13.5 ps in the flow's extraction). Run 29 is the
sign-off command on it (``signoff run signoff/rbr_switch.toml -j 4
--record``). Every check passes but the die-area goal, which is listed.

.. code-block:: text

   PASS  slack        setup/func/SS: 0.005672 ns, rsv_class[2] to gnt_eject[2]$_SDFF_PN0_/D
                      hold/func/SS: 0.034828 ns, rst_n to g_queue[0].u_credits.reset_local_n$_DFF_P_/D
   PASS  clocks       port_skew/func/SS/clk: 0.0077126 ns (at most 0.04705)
   PASS  ir           drop/VDD: 0.39286 %, drop/VSS: 0.44929 % (at most 0.5)
   PASS  mutants      29 of 30 caught, 20 of 20 in control
   OPEN  goals        die_area_um2: 2914.8 (at most 2350)
   SIGNOFF OPEN rbr_switch (not signed off): 26 passed; open: goals

The switch draws 9.86 mW on the workload run. The grid's drop came out
higher than OpenROAD's analysis of the placed switch (0.29%) and stays within
0.5% with the M5 straps 2.7 um apart.

Top on the new partitions
-------------------------

Run 27 took the top through placement, the clock tree and global routing on
views of the partitions written from their global-route databases
(``ABSTRACT_SOURCE=5_1_global_route``), on the RTL of run 22. The outline is
278.232 x 132.774 um (36,942 um2). The top's eight scan chains came out at
1,737 to 1,742 flops, 0.3% apart.

The north band over the west port (2,907 um2 at 25.5 um) could not hold the
register block's 1,987 um2, and global placement stopped (``GPL-0301``,
109.6%). The block's region now also takes in the rows above the switch.
Placement then met setup within 13.7 ps, on the AHB-Lite inputs.

The global route did not converge. After 50 rip-up rounds 7,288 of the
overflow lay over the west ports and the west station channel, and the
detours put 400 to 1,400 ps on single wires, so setup read −2,555.9 ps. The
register block fills the band over the west port, where the counterclockwise
return path (285 wires) also runs, and its wires to the ports' control pins
and the configuration copies in the middle channel have to cross the north
port on M7 or go round it. The run was stopped during repair. The top's
floorplan needs a band that carries the return paths clear of the register
block, within the die-area goal.

.. code-block:: text

   whitney_rbr, global route after the tree, 50 rip-up rounds
   M2 36.4%  M3 33.5%  M4 46.2%  M5 21.4%  M6 30.0%  M7 7.0%   overflow 8,120
   5_1_global_route: setup WNS -2555.9 ps TNS -2262016.2 ps (slow), hold WNS -251.1 ps (fast)

Not run here
------------

The top has not been routed on the new partitions.
