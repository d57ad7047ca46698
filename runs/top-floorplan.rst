Top floorplan on the new partitions
===================================

Run 27 placed the top on the new partitions and its global route did not
converge (8,120 overflow). Run 30 found the causes in scratch trials, each
judged by a global route of three rip-up rounds on the placed database
(OpenROAD 26Q2, 4 threads), and run 31 took the winning floorplan through
``make`` to its global route. Both ran on the RTL with the AHB-Lite write
stage (commit ``c7be3ee``) and on views of the partitions written from their
global-route databases (``ABSTRACT_SOURCE=5_1_global_route``).

Causes
------

The first trial reread run 27's tree database. Of its 18,919 overflow in three
rounds, about 9,500 lay in the band over the west port, which held the whole
register block beside the counterclockwise return path, 4,857 in 112 nets
that ran straight up or down over the north ports on M3 and M5, where the
ports block every layer to M6, and 3,773 in 49 nets that crossed the switch
sideways. These nets were the configuration nets from the register block in
the north band to the copies in the middle channel, and the ports' event
pulses on their way up to the counters. With the register block split
between the bands, the band's overflow went, and the nets over the north
ports grew to 134.

The plan lets the top cross a partition on M7. The global router did not.
Its resource report gave M7 315,364 tracks with the partitions in place and
780,882 with them removed, although no partition obstructs M7. The router
takes M7 as a transition layer and cuts its capacity over every M6
obstruction of a block, and each partition's abstract obstructs all of M6.
With the abstracts' M6 obstruction cut down to a 0.6 um ring at the outline
and the inside blocked by a routing obstruction of the top's own, M7 got
754,319 tracks and M6 kept its 362,398. The detailed router reads the same
shapes either way, so the change costs nothing there.

The switch spans the middle channel, so no wire can run along the channel
from one port column to the other. Repair at placement buffered each
configuration net that feeds both copies as one tree along the channel, and
the global router then ran the east branch across the switch. Synthesis also
tied the two local ports' ``role_global`` pins, one on each side of the
switch, to one tie cell.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the row above
     - Overflow, 3 rounds
     - Over the north ports
     - Across the switch
   * - run 27
     - register block over the west port
     - 18,919
     - 4,857 (112 nets)
     - 3,773 (49 nets)
   * - split
     - counters of the east ports (gccw, lccw), their read words and the
       cells that feed only them in the band over the east port
     - 14,378
     - 9,036 (134 nets)
     - 3,773 (49 nets)
   * - ring
     - partitions' M6 obstruction as a ring, M6 blocked inside by the top
     - 5,535
     - 266 (159 nets)
     - 3,773 (49 nets)
   * - buffers
     - the east copy fed through 43 buffers fixed at the head of the east
       station channel, and a tie cell for each tied partition pin
     - 2,642
     - 277 (165 nets)
     - 539 (7 nets)

The columns over the north ports and across the switch add up the overflow
of the congestion report's vertical cells over the north ports and its
horizontal cells over the switch.

The split put 3,784 cells and 724 registers in the east band and left 5,009
cells in the west band. Synthesis renames the counters' bits, so the
floorplan sorts them by the name's flattened index and checks that against
the fan-in: 1,201 of the 1,280 counter bits and all 128 read-word bits have a
single port in their fan-in, and every one agrees with its name.

The seven nets still across the switch are broadcasts that the router can
take round it: the two west ports' ``ig_req`` into the guarantee logic placed
east of the switch, ``por_n`` retimed, two register-block outputs and a scan
hop between eject stations. The rest of the overflow lies in the station
channels and the band, where the partitions' switch-side pins cross.

Global route in the flow
------------------------

Run 31 is ``make grt-whitney_rbr ABSTRACT_SOURCE=5_1_global_route`` with
these changes. Placement repair ended at +1.8 ps of setup, from −574.5 ps on
the read path from the east read words to ``ahb_hrdata`` before repair.

The global route took 50 rip-up rounds and 70 minutes, against 29 s for the
top of run 22, and ended with 1,007 overflow, against 8,120 in run 27. The
overflow left lies mostly on M6 and M7, and the congestion report puts its
cells at the north ports' edges, where the abstracts' M6 ring halves M7, and
in the bands beside the switch. Setup read −1,713.2 ps on the global routes
before repair, on the paths from the west band's count enable and write
data to the east ports' counters, whose last wires took 400 to 690 ps each.

.. code-block:: text

   whitney_rbr, global route after the tree, 50 rip-up rounds (run 31)
   M2 36.4%  M3 27.0%  M4 43.4%  M5 16.7%  M6 42.9%  M7 2.4%   overflow 1,007
   5_1_global_route: setup WNS -1713.2 ps TNS -1065406.6 ps (slow), hold WNS -317.5 ps (fast)
   4_cts:            setup WNS 3.8 ps (slow), hold WNS -44.3 ps (fast)

The repair made no recorded progress in 50 minutes and the stage was
stopped. On the same tree database, a global route of three rounds read
setup at −91.5 ps, so the slow wires come from the detours of the later
rounds and not from the floorplan's distances. Its worst path runs from
``ahb_haddr`` through the read decode in the west band to an east port's
read word, and that register is clocked 98 ps before the mean arrival from
which the AHB-Lite input budget counts (358.9 against 456.9 ps), so the
top's register tree is not balanced between the two bands. A trial with the
AHB-Lite pins moved to the middle of the north edge read −109.8 ps on the
same path and was dropped.

A second global route of the same tree, saved this time, gave the same
1,007 overflow and −1,713.2 ps, and shows the detours. 228 nets have more
than three times their half-perimeter of guides. The worst lie in the band
between the west band and the band over the switch, and they run sideways
on M2 and in zigzags on M3 because the band's M4 and M6 are full. One wire
of the worst path, 71 um from end to end, took 152 um of M2 and 240 um of
M3. Each band holds about 430 long horizontal wires (285 of its return path,
and the write data, count enable, read words and configuration nets between
the bands) over the local wiring of the register block, against some 750
M4 and M6 tracks after the 15% hold-back and the straps.

.. code-block:: text

   net         half-perimeter (um)   guides (um)
   _5669_      145.8                 880.7
   _5703_      132.9                 839.6
   net5623      71.3                 482.8   M2 152, M3 240, M4 42

Run 33 tried a taller band in a scratch folder. With end margins of
10.2 um, the least that holds the local ring input's 285 pins on M3, M5 and
M7, the band grows from 25.488 to 30.48 um and the die to 268.560 x
137.766 um (36,998.6 um2, goal 37,000). After the tree, setup stood at
+5.1 ps and hold at +7.9 ps, against +3.8 and −44.3 ps in run 31, and a
three-round global route ended at 1,551 overflow against 2,858 on run 31's
tree, with none left in the bands. The rest lies on M7 at the north ports'
edges (736) and on M6 (473).

Not run here
------------

The taller band is not yet in the flow, because the margins and the band are
set in the strip geometry that the partitions also read, and a change there
reruns both partitions. It has not had a 50-round global route. The top has
not been routed in detail on the new partitions.
