Whitney-RBR implementation plan
===============================

Whitney-RBR is the bridge stop between one local ring and the global ring of
the 64-core processor, built in ASAP7 at 1.0625 GHz (941 ps). Each local ring
has two bridges, so sixteen instances ship. This plan is the specification of
the implementation: the levels, the partition interfaces, the pipeline, the
floorplan, clocking, power and test structures, and the budgets and sizes
derived from them. What is seen at the top-level ports and registers is in the
Whitney-RBR interface specification.

Levels
------

The design has two levels. The ring-port partition is hardened once and placed
four times, so you build and sign off three designs.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Content
   * - Top
     - ``whitney_rbr``
     - one
     - Eject stations ``T_EJ``, reset and power-on registers, injection
       guarantee registers, AHB-Lite register block with 40 event counters
   * - Ring port
     - ``rbr_port``
     - ``u_port_gcw``, ``u_port_gccw``, ``u_port_lcw``, ``u_port_lccw``
     - Pass path, eject decision, observer, 64-entry queue in five SRAMs with
       read-ahead and SEC-DED correction, injection and its guarantee
   * - Transfer switch
     - ``rbr_switch``
     - ``u_switch``
     - Credit counts, arbitration, retry throttling, swap pairing, registered
       4x4 crossbar ``S_OUT``

There is one clock, ``clk``, which is also the ring and AHB-Lite clock. There
are two modes: ``func`` at 941 ps and ``shift`` at 10 ns (scan shift at
100 MHz on the same pin). Every partition port is driven by a register on one
side of the boundary or the other, except the request and grant paths
described under `Pipeline`_.

Partition interfaces
--------------------

The ports are numbered 0 gcw, 1 gccw, 2 lcw and 3 lccw. The switch's buses
are packed by that index, with the field of port *p* at ``[p*W +: W]``. No
partition takes a parameter from its parent, so one abstract of ``rbr_port``
serves all four contexts. The role and the straps reach each port as tied
pins.

``rbr_port``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Source or destination
     - Description
   * - ``clk``
     - in
     - 1
     - clock tree
     -
   * - ``rst_n``
     - in
     - 1
     - top reset register
     - Registered once more in the port
   * - ``pass_clear``
     - in
     - 1
     - top power-on register
     - Clears the pass-path valid bits
   * - ``role_global``, ``strap_ring_id``, ``strap_side``
     - in
     - 1, 3, 1
     - tied at the top
     - Context of this copy
   * - ``ring_in_valid``, ``ring_in_flit``
     - in
     - 1, 284
     - ring input pins
     - Captured in ``P_IN`` at every edge
   * - ``ring_out_valid``, ``ring_out_flit``
     - out
     - 1, 284
     - ring output pins
     - ``P_OUT``
   * - ``req_eject``, ``req_pref_ccw``, ``req_class``, ``req_reserved``,
       ``req_head_ready``
     - out
     - 1, 1, 2, 1, 1
     - switch
     - Request for the flit in ``P_IN``, decoded in the same cycle
   * - ``rsv_active``, ``rsv_pref_ccw``, ``rsv_class``
     - out
     - 1, 1, 2
     - switch
     - Reservation held, registered
   * - ``gnt_eject``, ``gnt_swap``
     - in
     - 1, 1
     - switch grant register
     - Ejection and swap of the flit in ``P_DEC``
   * - ``ej_flit``, ``ej_class``
     - out
     - 284, 2
     - top ``T_EJ``
     - ``P_DEC`` and its mapped class
   * - ``wr_valid``, ``wr_flit``, ``wr_class``
     - in
     - 1, 284, 2
     - switch ``S_OUT``
     - Queue write, captured in ``P_WR``
   * - ``deq_valid``, ``deq_class``
     - out
     - 1, 2
     - switch
     - Dequeue report with the voted class, registered
   * - ``ig_inhibit``
     - in
     - 1
     - top inhibit register
     -
   * - ``ig_req``
     - out
     - 1
     - top request register
     - Registered
   * - ``cfg_obs_threshold``, ``cfg_rtt``, ``cfg_ig_threshold``
     - in
     - 8, 8, 16
     - register block
     - Static configuration
   * - ``event_pulse``
     - out
     - 10
     - event counters
     - Registered pulses
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan
     - Two chains

``rbr_switch`` has the same groups, packed by port: ``req_*``, ``rsv_*`` and
``deq_*`` in, ``gnt_eject`` and ``gnt_swap`` out, ``xin_valid``, ``xin_flit``
and ``xin_class`` in from the four eject stations, ``xout_valid``,
``xout_flit`` and ``xout_class`` out to the four ports' ``wr_*`` (indexed by
destination), and the same clock, reset and scan ports.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - 1
     - ``P_IN``
     - port
   * - 2
     - ``P_DEC``; grant register
     - port; switch
   * - 3
     - ``P_OUT`` (pass or inject); ``T_EJ``; routing register
     - port; top; switch
   * - 4
     - ``S_OUT``
     - switch
   * - 5
     - ``P_WR``
     - port
   * - 6
     - SRAM write
     - port
   * - 7
     - SRAM read
     - port
   * - 8
     - ``P_SYN``
     - port
   * - 9
     - ``P_HEAD``
     - port
   * - 10
     - ``P_OUT``
     - port

Two paths cross two partition boundaries in one cycle. The request path runs
from ``P_IN`` through the port's decode and observer compare, across the top,
into the switch's arbitration and its grant register. The grant path runs from
the grant register across the top into the port and ends on the select of the
285 ``P_OUT`` multiplexers. The switch computes admission and throttling from
its count registers and the registered reservations, so only the class select,
a two-way priority and the swap pairing depend on the late requests. The port
registers every injection condition that does not depend on the grant.

The switch counts each destination queue's flits by class. A count rises at
the grant that sends a flit into the queue, normal or swap, and falls when the
port reports the dequeue, so it never falls below the true occupancy. A swap
into a full queue leaves the count one above 64 until the leaving head's
dequeue is reported. Physically the head leaves at edge 3 and the entering
flit is written at edge 6, so the queue never holds more than 64 flits.

Reset and power-on clear
------------------------

``rst_n`` is synchronous. The top registers it once, and each partition and
the top's own logic register that once more, so every register with a reset
takes its reset value at the second edge after ``rst_n`` is first sampled low,
and requests and injections are gated off from the first. The pass path, the
AHB-Lite address-phase register and the ``ig_inhibit`` register have no reset.
``por_n`` is registered at the top without a reset and clears the pass-path
valid bits of all four ports.

Clocking
--------

``clk`` enters at the middle of the north edge. The top's trunk runs along the
north band to the two station channels and down each of them. Every partition
has its clock pin on its switch side, so each context's pin faces a station
channel. SRAM clock pins hang on the register tree. Clock gates are
``ICGx1_ASAP7_75t_R`` cells behind the wrapper ``rbr_clock_gate``, with
``scan_en`` on the test enable. They gate the wide enabled registers: ``P_WR``,
``P_SYN``, the head buffer, ``T_EJ`` and ``S_OUT``.

Each level's tree is built from LVT buffers (``BUFx12f`` at the root,
``BUFx4`` to ``BUFx8`` below), with sinks clustered 20 at a time within 40 um.
The SRAM clock pins are taken off the clock net before the tree is built,
because the tree builder would give the macros a tree of their own. Each SRAM
then gets one buffer beside its clock pins, driven from two levels above the
nearest leaf of the ungated tree. The SRAM is so clocked about 40 ps ahead of
the registers around it, which covers most of its 50 ps hold time on the write
inputs and lets the read data out earlier. The port budgets count from the
registers' mean clock arrival, so the SDC is read again once the tree exists.

The tree builder delays the ungated register tree by a chain of delay buffers
at its root, to match the clock gates' branches in a partition and the
partitions' insertion delay (from their timing views) at the top. It
underestimates the register tree's own wires and overshoots. On the port,
with one of its two delay buffers taken off, the ungated registers came to
226.9 ps against 225.9 ps for the gated ones (slow corner, placement
parasitics). The clock stage therefore
takes delay buffers off that chain, one at a time, while the register tree's
mean arrival at the slow corner is half a buffer (10 ps) or more later than
the gated registers' mean in a partition, or than the partitions' registers'
mean (clock pin arrival plus the view's insertion delay) at the top.

At the top the tree builder also hangs the partitions on a macro tree of its
own, with delay chains sized from its own wire estimate. On the trial tree of
the taller band (Port sign-off and the top's clock entries, in ``runs/``) the
east ports' registers were clocked about 80 ps before the west ports' and
94 ps before the switch's, and 39 delay buffers stood in the tree. Once the
tree is built, the top therefore moves each partition's clock pin onto an
entry buffer beside it, fed from the tree's root, and adds delay buffers
ahead of that entry until the partition's registers (clock pin arrival plus
the view's insertion delay, slow corner) meet a common target: the latest
partition, or the register tree without its delay chain, whichever is later.
Each clock gate's branch is moved up the tree, one buffer at a time, or
delayed, to the same target, and the register tree's chain is then stripped
to it as above. On the trial this clocked every group of registers at 329
to 338 ps, against about 490 ps before.

Scan
----

Scan is full. ``SDFH`` cells replace every flop. They have only an inverted
output, so chains invert. Each partition brings two chains out as ports that
its RTL declares, and the top stitches eight balanced chains from ``scan_in``
to ``scan_out``.

Floorplan
---------

The die is a strip between a core tile to the north and the L3 slice to the
south. Its outline follows from the partitions at their starting
utilizations (RTL freeze) and channels of at most 12 um.

.. code-block:: text

   north edge: clk, rst_n, por_n, straps, AHB-Lite, ig_*, irq, scan
   +-------------------------------------------------------------------+
   | north band: global return path, register block, counters, IG      |
   +--------------------------+----+---------+----+--------------------+
   |=> gcw R0       out ^     |T_EJ|         |T_EJ|    ^ out   gccw MY <=|
   |                          |    +---------+    |                    |
   +--------------------------+    | switch  |    +--------------------+
   |      middle channel           |         |        middle channel    |
   +--+-----------------------+    +---------+    +-----------------+--+
   |=>|  lcw MX     out v     |T_EJ|         |T_EJ|   v out lccw R180|<=|
   +--+-----------------------+----+---------+----+-----------------+--+
   south edge: lcw in at the west margin, out near the centre; lccw mirrored

The global ports sit in the north row and the local ports in the south row.
The switch is centred on the middle channel and spans the inner 30 um of each
row, where the ports' switch-side pins gather. Every port touches the switch
across a station channel, so no transfer passes over another partition. The
port abstract's sides in R0 are: ring input on the west, ring output on the
north side at its east end, switch interface and clock on the south 30.5 um
of the east side, and control on the south. The four contexts are gcw R0,
gccw MY, lcw MX and lccw R180, so the control pins and the switch-side pins of
both rows face the middle channel. The floorplan fixes each column's
configuration copy and the inhibit registers of its two ports in the middle
channel, halfway between their control pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - ``rbr_port``
     - 92.016
     - 51.030
   * - ``rbr_switch``
     - 44.064
     - 66.150
   * - West and east margins
     - 10.176
     -
   * - Station channels
     - 10.032
     -
   * - Middle channel
     -
     - 4.056 (and the grid snap)
   * - North band
     -
     - 30.480
   * - ``whitney_rbr`` die
     - 268.536
     - 137.766

Inside the port, the SRAM line runs along the north edge over the pass
path, which runs along the south edge from the ring input to the switch-side
pins. The five SRAMs stay upright (R0, R180, MX or MY). ASAP7 is a FinFET
process, and a quarter turn would put the bit cells' gates at right angles to
the standard cells' gates. They pair up with their pin edges facing across
two 8 um channels, and the fifth faces the east region, which spans the
port's height beside the switch-side pins. Each SRAM holds one 64-bit slice
of the 320-bit entry, so the write and read buses split by slice in those
channels. ``P_IN`` stands in bit order in a column of the east region, two
flops a row over the port's height, 20.5 um in from the switch-side pins.
There its clock arrives with the budgets' reference register, and the ring
input's wire across the port holds its hold window open. The placer places
the other stages. Fixed columns of four flops a row for ``P_IN``, ``P_DEC``
and ``P_OUT`` overflowed at global route beside each column (Floorplans at
the starting utilizations, in ``runs/``). Over an SRAM only
M5 and M6 are free, and the pass path and both buses run east and west in
the 21.4 um of rows under the line and on M6 over it.

The ring, eject and queue-write pins lie in bit order on every side, and the
switch and the top take the same order, so that a boundary wire runs straight
across its channel. On the port's east side the control pins come first,
next to the middle channel, and then each bit of the ejected flit beside the
same bit of the queue write (``ej_flit[i]``, ``wr_flit[i]``), on every M4 track
and every other M6 track of the 30.5 um. The ring input spreads over the
pass path's 21.4 um of the west side, and the ring output over 27 um of the
north side at its east end, on M5.

The switch's width is set by the crossbar, not by its cells. Every transfer
crosses between the rows inside the switch, about 1,150 wires on M3 and M5.
At 30 x 75 um (50% starting utilization) the crossbar needed 122% of M3 and
114% of M5 at global route, and at 40 x 55 um 94% and 88%. At 44 x 66 um it
routes globally at 73% of M3 and 68% of M5.

The top routes signals on M1 to M7 and the partitions on M1 to M6, so the top
crosses a partition only on M7, which runs vertically. The global return paths
therefore run east and west in the north band. Each short edge carries 570
global ring pins.

The global router cuts a transition layer's capacity over every obstruction
of a block on the layer below, so with the partitions' M6 obstructed whole it
gave the top no M7 over them. The top therefore reads each abstract with its
M6 obstruction cut down to a 0.6 um ring at the outline and blocks M6 inside
the ring with a routing obstruction of its own, which the detailed router
reads as the same shape.

The register block is split between the bands over the two port columns,
because each band also carries the 285 wires of one return path. The event
counters of the east ports (gccw and lccw), their pre-selected read words and
the logic that feeds only them sit over the east port, next to the ports
whose event pulses they count, and the rest of the block, with the write
stage, over the west port. The AHB-Lite pins stand around ``clk`` at the
middle of the north edge, over the switch, so that the paths from
``ahb_haddr`` reach either band's counters over some 125 um at most; above
the west port the zero-wait-state read path of the time reached some 200 um
to the east band's far counters, and it was the top's worst setup path in run
36. Reads now take one wait state, so the counters' read selects are
registered in the address phase and loaded into the read words in the wait
state. The switch spans the middle
channel, so no wire runs along the channel from one port column to the other.
The east configuration copy is fed through buffers fixed at the head of the
east station channel, and each tied partition pin has a tie cell of its own.

Each band carries about 430 long horizontal wires, 285 of its return path
and the write data, count enable, read words and configuration nets between
the bands, over the register block's own wiring. At 25.5 um the bands' M4 and
M6 were full, and 228 nets detoured on M2 and M3 at global route. With end
margins of 10.176 um (212 M5 pitches, so that the west contexts' pins stay
on the top's tracks), which still hold a local ring input's 285 pins on M3,
M5 and M7, the band grows to 30.48 um within the die-area goal, and the top
routed globally without overflow at margins of 10.2 um (runs 33 and 35). The partitions do not
read the margins or the band, so the top sets them in its own settings.

The strip comes to 1.95:1 against about 6:1 in the specification, for two
reasons. In two rows its height is set by the upright 28 um SRAMs with the
pass path under them. In one row, an outer port's request wire would run some
150 um through the band (about 90 ps), which the two-cycle decision cannot
absorb and no station may be added to.

Routing
-------

Global routing holds back 15% of every layer. With the platform's 25%, the
port overflowed by about 440 above its SRAM line once the tree and the hold
buffers were in, and clock leaves detoured by up to 80 ps. The router gets up
to 50 rip-up rounds. With 5, the top's configuration and event wires crossed
the north ports on layers that the ports block, and the top overflowed by
12,445. Setup and hold are repaired on the global routes, and the design is
then routed globally again.

After detailed routing, an ECO stage extracts the wiring and repairs slew,
setup and hold at the slow and fast corners. The cells that the repair adds
or resizes are legalized with one site of padding on each side and every
other cell held in place, and the wires come off their nets (on the top, off
their neighbours' nets within 1 um too); every other wire stays. The
detailed route runs in a session of its own on the saved database. Where the
router stops on a pin without an access point (DRT-1231), the next session
takes the wires off that cell's nets too and routes again from the same
database, since a second route in one session lays every net anew and loses
the timing that the repair met.
The rows are filled with decap and filler cells before detailed routing, so
the router keeps its wires clear of their metal. The SRAMs sit on the M4 track
grid, because their pins lie 12 nm above a multiple of 48 nm; off that grid
the router found no access to some of them.

Power grid
----------

Partitions use M1 and M2 rails and M5 and M6 straps, with wide M5 straps at
most 2.7 um apart over the SRAMs to reach their M4 supply pins, and bring their
supplies out on their M6 straps, which are the partitions' supply pins. The
top has M7 straps that land on every partition M6 strap, and M8 and M9, which
carry only power: 2 um straps (the widest that the kit allows on either
layer) 1 um apart, VDD and VSS in turn, so each rail has one strap every
6 um. The grid is fed at the chip's power bumps, modelled as 12 um square pads
on a 30 um pitch for each rail, VDD and VSS staggered. A pad's pin shapes are
the two M9 straps of its rail that run under it. That bump pitch is a
requirement that the integration notes hand to the chip.

The partitions' abstracts give each supply pin in 5.4 um pieces, the pitch of
the top's M7 straps. The top's drop analysis feeds a partition's current into
the middle of each of its pin shapes. With each M6 strap as one shape, the
port's 86 mA entered at the middle of its ten straps, and the top read 3.24%
there (sign-off run 42). In pieces, the current enters along the straps, as
the partition's own grid carries it.

Static IR drop is shared out as 0.5% in each partition and 1.5% at the top.
The percentage is of the supply at the corner that the sign-off command uses
for its power figures (TT, 0.7 V). The straps are sized from the measured
current. The rows' M5 straps stand 1.8 um apart in the port and 2.7 um in the
switch, and the M6 straps 5.4 um apart in both. OpenROAD's analysis of the
placed partitions, fed over their M6 pins, gave these drops on the worse rail.

.. list-table::
   :header-rows: 1

   * - Level, power
     - M5 pitch (um)
     - Drop
     - M5 tracks taken
   * - ``rbr_port``, 58 mW
     - 5.4
     - 1.32%
     - 6%
   * - 
     - 2.7
     - 0.66%
     - 11%
   * - 
     - 1.8
     - 0.34%
     - 16%
   * - ``rbr_switch``, 8.8 mW
     - 5.4
     - 0.86%
     - 6%
   * - 
     - 3.6
     - 0.40%
     - 8%
   * - 
     - 2.7
     - 0.29%
     - 11%

Halving the M6 pitch of the port as well took its drop only from 0.66% to
0.64%, so M6 keeps its tracks for the buses over the SRAMs. The sign-off
command's own figures for each rail are in the sign-off records under
``runs/``.

Sizes
-----

The first synthesis sets the sizes. ``N_CLASSES`` governs only admission to
the queues and the switch's credit counts, so it moves the size little: the
switch grows by about 500 cells for each class. It is set to 4, the value that
comes nearest the planned total, and the planned sizes are corrected to the
synthesis below. The runs are recorded under ``runs/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate before synthesis
     - Synthesized (``N_CLASSES`` 4)
     - Placed, taps included (runs 26, 27)
     - Flops
   * - ``rbr_port``
     - 20,000
     - 6,374
     - 12,082 at global route
     - 2,415
   * - ``rbr_switch``
     - 20,000
     - 7,722
     - 11,681 at global route
     - 1,416
   * - ``whitney_rbr``, own cells
     - 12,000
     - 12,499
     - 18,729 after the tree
     - 2,831
   * - Whole design
     - 112,000
     - 45,717
     - 78,738
     - 13,907

The queues live in the SRAMs, so the port is its pass path, its write,
syndrome and head-buffer registers and the SEC-DED logic. The switch is mostly
the 1,144 flops of ``S_OUT``. The 40 counters make two thirds of the top. The
sign-off size limits (40,000 cells for each partition and 24,000 for the top's
own cells) hold with a wide margin. ``make cell-kinds`` splits the placed
cells by kind; hold buffers are 2,181 of the port's and 1,059 of the
switch's at global route.

RTL freeze
----------

The RTL is frozen at commit ``8cb12af``, the last commit that changed
``rtl/``. From here on an RTL change needs a reason from a report, a review or
a failing test, named in its commit. The first such change followed the switch's
sign-off run of commit ``fba63bd``: its gate-level runs stopped on the port
queue's credit assertion, which fired before the first reset because the runs
start from random state. The assertion now waits for a first reset, and the
switch's ``gatesim`` check then passed.

The second followed global routing of the top on provisional port views. The
configuration registers sit in the north band, 200 to 300 um of wire from the
ports' control pins, and once the router had moved those wires off the north
ports and into the margins and station channels the paths into the ports
missed by 348 ps. The top now registers the thresholds and round-trip times
once more for each column of ports (80 flops), so a written value reaches the
ports one cycle after it takes effect in the register block
(Whitney-RBR interface specification, Register interface).

The third followed the top's sign-off run 22, whose setup failed by 148.4 ps
on paths from ``ahb_haddr`` and ``ahb_hwdata`` across about 95 um of the north
band into the event counters. An AHB-Lite write is now captured in a stage of
79 flops beside the pins (``u_regs.ahb_write_*``) and lands one edge after its
data phase, and a read that follows it is answered from the stage (12 flops
more in all, Whitney-RBR interface specification, Register interface). The
counter read path from ``ahb_haddr`` into the pre-selected read words is
unchanged, because a zero-wait-state read cannot be registered at the pins.

The locked limits set a die-area goal for each level, from the outline that
the starting utilizations and channels of at most 12 um give with the frozen
netlists. Starting utilization is taken as the floorplan command defines it:
the area of all synthesized instances, the SRAMs included, over the core
area. The port's 2,420 um2 (1,250 um2 of cells and 1,170 of SRAMs) at 54%
need 4,481 um2 of core, and the switch's 1,046 um2 at 50% need 2,093.

.. list-table::
   :header-rows: 1

   * - Level
     - Goal (um2)
     - Outline (um)
     - Area (um2)
     - Starting utilization
   * - ``rbr_port``
     - 4,800
     - 92.016 x 51.030
     - 4,696
     - 54.1%
   * - ``rbr_switch``
     - 2,350
     - 44.064 x 66.150
     - 2,915
     - 37.8%
   * - ``whitney_rbr``
     - 37,000
     - 268.536 x 137.766
     - 36,995
     -

The switch misses its goal: at 50% its crossbar does not route globally
(Floorplan), so its outline follows from the crossbar's wires and is listed
as open. The strip's aspect ratio follows from these outlines (Floorplan).

Protocol models
---------------

The transfer rules and the credit pipeline are model-checked in Murphi at the
smallest sizes at which requests collide: two classes, queues of three or four
entries (one escape entry for each class and one shared entry), one node on
each ring besides the bridge, and the injection coordinator. ``make model``
runs them, outside CI, and ``formal/README.rst`` gives their scope, their state
counts and what they leave out. They do not cover reset, error correction, the
second port of each ring (so not round robin, the alternative-direction swap,
two swaps in one cycle or the reserved priority of DR-6), or through traffic.

The models decided four rules of the specification. A swap is allowed whatever
the classes and ignores ``ig_inhibit``, and only an injection outside a swap
clears the starvation count, since each alternative starves a port. The
throttle holds back other requests only while the reserved class is still
admissible, since the first wording livelocked two full rings. The counts can
stand two above the queue size after swaps on consecutive cycles. Each
counterexample is a case of the bench's ``protocol`` run.

Verification
------------

The self-checking testbench drives the top level's pins and checks what the
interface specification states. Each run is named by its ``+test`` argument.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - All four directions transfer on every cycle. Figures
       ``port_payload_gbps`` and ``transfer_flits_per_cycle``, and the
       activity for power.
   * - ``latency``
     - Through and transfer latency without contention. Figures
       ``through_latency_cycles`` and ``transfer_latency_cycles``.
   * - ``single_class``
     - A sustained stream of one class at every port (DR-1).
   * - ``full_swap``
     - Full rings and queues at both ends, swaps with and without
       ``ig_inhibit`` (DR-2, DR-7, DR-14).
   * - ``reset``
     - Reset of the bridge alone in mid-traffic, and accesses in the first
       cycle after it (DR-3, DR-10).
   * - ``observer``
     - Ties of both ports of the other ring into each of the four queues:
       the first after reset goes to the lower-numbered port, and the
       winners alternate after it. Reservation after repeated denials and
       its release, no reservation below the threshold, and the observer
       turned off and on at every point of a watch (DR-6, DR-16).
   * - ``errors``
     - Single and double errors through every queue, class-3 flits and
       errors in the class bits (DR-8).
   * - ``ahb``
     - The register interface.
   * - ``por``
     - The power-on clear (DR-13).
   * - ``guarantee``
     - The injection guarantee with ``IG_THRESHOLD`` at 0, 50, 80, 100 and
       65,535, and a swap that does not clear it (DR-15).
   * - ``protocol``
     - The protocol models' counterexamples, the throttle, the last entries
       of every queue, the first admission after an injection frees an
       entry, ties against a reserved flit, swaps beside free escape entries,
       the swap pairing rules, and admission after a reset with flits
       queued.

The bench keeps a scoreboard of every flit and checks delivery exactly once,
with the data intact, on the right ring and in the preferred direction outside
swaps. It cannot reach the stored class copies (DR-17), the credit counts or
the scan chains from the pins. A white-box bench (``tb/whitney_rbr_inside_tb.sv``,
run by ``python3 tb/run_white_box.py``) wraps it and reaches inside. It upsets
every stored class copy and some flit bits through the SRAM models' arrays,
one class at a time, and checks delivery, the corrected count and that the
credit counts return to the model's. In every cycle it holds the switch's
credit counts to the admission and throttle rules and to their total, and
each ``S_OUT`` to its flit in cycles without a write. The sign-off command
does not run it, because its checks reach inside the design, so CI does not
run it either.

Budgets
-------

Every path that crosses a partition boundary closes in one cycle of ``clk``.
Of the 941 ps period, 28 ps of setup uncertainty leave 913 ps from the
launching register's clock edge to the capturing register's setup time. The
table below divides them between the ring port, the top level and the switch.
At a ring pin or a strap, the external delay of the specification takes the
place of the partition that is missing. Each share holds the cells and wires of
its level, the partition's own port buffers among them.

A partition is signed off with its own shares. Its input delay is the sum of
the shares ahead of its pin, and its output delay the sum of those behind it.
Flat timing of the assembled design then checks that every boundary path
closes. Shares count from the mean clock arrival at the registers of each level
(``at_mean_arrival`` in the SDC), so you must deliver ``clk`` to the registers
of every partition with the same mean insertion delay as to the top's own
registers. Each minimum input and output delay comes from the fastest
arrival at the pin, as the end of this section derives.

The shares follow the strip as the flow sizes it from the first synthesis:
ports 104.6 um long and 40.5 um tall, a switch 40.1 um wide that spans both
rows, station channels of 10 um and a die of about 301 by 108 um. The ports
have since grown to 59.4 um (Routing). The strip's length, the station
channels and the facing of the switch pins stay as they were, so the
horizontal paths keep their length, and the die grows to about 301 by 152 um. Each switch
pin sits at the height and on the layer of the port pin that it faces, so a
wire between the port and the switch runs straight across its station channel,
and the top keeps only 30 ps of those paths.

.. list-table:: Shares of the 913 ps in the functional mode (ps)
   :header-rows: 1

   * - Path
     - Signals
     - Port
     - Top
     - Switch
     - Outside
     - Sum
     - Reason for the split
   * - Request, from ``P_IN`` to the grant register
     - ``req_eject``, ``req_pref_ccw``, ``req_class``, ``req_reserved``
     - 460
     - 30
     - 423
     -
     - 913
     - ``P_IN`` sits beside the switch-side pins, and the request leaves the port after the decode and the observer compare. The switch computes admissibility from its count registers, which keeps its request-dependent logic short.
   * - Head ready, from the queue state to the grant register
     - ``req_head_ready``
     - 300
     - 30
     - 583
     -
     - 913
     - The queue control sits at the switch end of the port. The switch needs the signal only late, in swap pairing.
   * - Reservation, from the reservation registers to the grant register
     - ``rsv_*``
     - 250
     - 30
     - 633
     -
     - 913
     - Registered outputs of the port. The switch throttles with them (rule 6) ahead of the grant.
   * - Grant, from the grant register to the ``P_OUT`` select
     - ``gnt_eject``, ``gnt_swap``
     - 703
     - 30
     - 180
     -
     - 913
     - The grant register also feeds the switch's own counts and routing, so its pin is driven through a buffer. The port needs the rest for one complex gate, the fan-out to 285 mux selects and the mux.
   * - Eject, from ``P_DEC`` to ``T_EJ``
     - ``ej_flit``, ``ej_class``
     - 300
     - 613
     -
     -
     - 913
     - ``P_DEC`` sits at the switch end of the port, and ``T_EJ`` in the station channel beside it.
   * - Transfer in, from ``T_EJ`` to ``S_OUT``
     - ``xin_*``
     -
     - 200
     - 713
     -
     - 913
     - ``T_EJ`` sits next to the switch pins. Inside the switch a flit may cross to the far side and the other row to the output register of its destination.
   * - Transfer out, from ``S_OUT`` to ``P_WR``
     - ``xout_*``, ``wr_*``
     - 503
     - 30
     - 380
     -
     - 913
     - The switch places ``S_OUT`` beside the flits that it takes, up to 28 um from the pins of its destination, which needs 380 ps from its clock. The port's write path kept at least 348 ps of slack against 603 ps after the tree (Design review, DR-22).
   * - Credit, from the dequeue registers to the count registers
     - ``deq_*``
     - 250
     - 30
     - 633
     -
     - 913
     - Registered outputs of the port. The switch updates the occupancy and free-entry counts of each queue and class.
   * - Global ring input, from the pin to ``P_IN``
     - ``ring_in_*``
     - 300
     - 113
     -
     - 500
     - 913
     - The top needs only its pin buffer and the wire across the 16 um margin. The port keeps enough time to decode the header ahead of ``P_IN`` if the request needs it.
   * - Local ring input, from the pin to ``P_IN``
     - ``ring_in_*``
     - 300
     - 238
     -
     - 375
     - 913
     - The wires climb from the south edge through the 16 um margin to the ring input of lcw (lccw mirrored).
   * - Global ring output, from ``P_OUT`` to the far die edge
     - ``ring_out_*``
     - 180
     - 233
     -
     - 500
     - 913
     - The global return path runs about 185 um along the north band. The port has only its register and output buffer.
   * - Local ring output, from ``P_OUT`` to the south edge
     - ``ring_out_*``
     - 180
     - 358
     -
     - 375
     - 913
     - One port share serves every context. The local output pins lie just below the port.
   * - Injection inhibit, from the top register to the ``P_OUT`` select
     - ``ig_inhibit``
     - 613
     - 300
     -
     -
     - 913
     - The top register sits in the middle channel beside the port's control pins. In the port the inhibit joins the select fan-out.
   * - Injection request, from the port register to the top register
     - ``ig_req``
     - 300
     - 613
     -
     -
     - 913
     - Registered in the port. The top register sits in the north band.
   * - Configuration, from the top registers to the port registers
     - ``cfg_*``
     - 563
     - 350
     -
     -
     - 913
     - The configuration copy of each column of ports sits in the middle channel between its two ports' control pins. The port compares the values with its counters and loads them into the observer.
   * - Events, from the port registers to the top's first event register
     - ``event_pulse``
     - 300
     - 613
     -
     -
     - 913
     - Registered in the port. The counters sit in the north band.
   * - Reset, from the top reset register to the local reset register of a partition
     - ``rst_n``
     - 150
     - 763
     - 150
     -
     - 913
     - Each partition registers ``rst_n`` once beside its pin, and the top fans the reset out to five partitions. The port and switch paths are separate, and each sums to 913 ps.
   * - Power-on clear, from the top register to the pass-path valid bits and the ``P_OUT`` select
     - ``pass_clear``
     - 563
     - 350
     -
     -
     - 913
     - One top register feeds four ports along the strip. In the port the clear reaches ``P_IN`` at the ring input and the select at the switch end.
   * - Straps, from the pin to the port's strap registers
     - ``role_global``, ``strap_ring_id``, ``strap_side``
     - 150
     - 293
     -
     - 470
     - 913
     - The straps are static. The port registers them beside its pins, so they stay out of the request path.
   * - Scan output in the functional mode, from the last flop of a chain to the top pin
     - ``scan_out``
     - 250
     - 193
     -
     - 470
     - 913
     - The last flop of a chain is also a functional register. A top chain that ends in a partition must reach the north edge in 193 ps, so end every top chain on a top register in the north band.

The partitions' port delays follow from these shares:

.. list-table:: Input and output delays of the partitions in the functional mode (ps)
   :header-rows: 1

   * - Partition
     - Ports
     - Input delay
     - Output delay
   * - ``rbr_port``
     - ``ring_in_*``
     - 613
     -
   * - ``rbr_port``
     - ``ring_out_*``
     -
     - 733
   * - ``rbr_port``
     - ``req_eject``, ``req_pref_ccw``, ``req_class``, ``req_reserved``
     -
     - 453
   * - ``rbr_port``
     - ``req_head_ready``, ``ej_*``, ``ig_req``, ``event_pulse``
     -
     - 613
   * - ``rbr_port``
     - ``rsv_*``, ``deq_*``, ``scan_out``
     -
     - 663
   * - ``rbr_port``
     - ``gnt_*``
     - 210
     -
   * - ``rbr_port``
     - ``wr_*``
     - 410
     -
   * - ``rbr_port``
     - ``ig_inhibit``
     - 300
     -
   * - ``rbr_port``
     - ``cfg_*``
     - 350
     -
   * - ``rbr_port``
     - ``pass_clear``
     - 350
     -
   * - ``rbr_port``
     - ``rst_n``, ``role_global``, ``strap_*``, ``scan_en``, ``scan_in``
     - 763
     -
   * - ``rbr_switch``
     - ``req_eject``, ``req_pref_ccw``, ``req_class``, ``req_reserved``
     - 490
     -
   * - ``rbr_switch``
     - ``req_head_ready``
     - 330
     -
   * - ``rbr_switch``
     - ``rsv_*``, ``deq_*``
     - 280
     -
   * - ``rbr_switch``
     - ``gnt_*``
     -
     - 733
   * - ``rbr_switch``
     - ``xin_*``
     - 200
     -
   * - ``rbr_switch``
     - ``xout_*``
     -
     - 533
   * - ``rbr_switch``
     - ``rst_n``, ``scan_en``, ``scan_in``
     - 763
     -
   * - ``rbr_switch``
     - ``scan_out``
     -
     - 663

In the shift mode the top's pins have 4 ns of input and output delay and
every partition port 4.5 ns. A path from a top pin to a partition pin
therefore has 0.5 ns at the top, and a path between two partitions has 972 ps
(10 ns less 28 ps and twice 4.5 ns). With 4 ns at the partitions as well,
the top had no time for its own wire from a pin to a partition, and the
first flat timing of the placed netlists overran the ``ring_out``, ``ring_in``
and ``scan_in`` budgets by 2 to 82 ps in the shift mode.

``scan_en`` is the exception: its input budget at the partitions is 6.5 ns,
since it reaches them through the top's own scan-enable tree after the top's
4 ns at its pin (at most 5,644.6 ps after the mean clock arrival at SS in the
flat timing of run 61). The partitions' own trees then have 3.5 ns less the
setup time, and met them with more than 2.1 ns to spare (sign-off of run 59).

Each minimum input and output delay keeps the hold window that the routed top
leaves at the pin. For an input, the fastest arrival is the earliest arrival
at the first cell inside the pin at the fast corner, with the 5% early
derate. It holds the driving register's clock-to-output, the cells after it
and the shortest wire to the pin. It counts from the mean clock arrival of the
level that drives the pin, since every level must have the same mean. It is
read on the routed top of run 22 twice, once with every register at that mean
and once with each driving register at its own insertion delay, and the
earlier reading counts. A pin that the top drives from one of its own pins
counts from that pin's minimum of 0. For an output, the fastest arrival is the
shortest delay from the pin to the receiving register less that register's
hold time, read the same way.

The minimum delay is the fastest arrival less 11 ps, rounded down to a
multiple of 5 ps. Of the 11 ps, 6 ps cover hold inside the assembled design,
which reads up to 6 ps worse than in the partition alone, and 5 ps cover the
``BUFx2`` driving cell that the partition's SDC puts ahead of each input,
since the measured arrival already holds the real driver. Between the port
and the switch, the receiver takes this minimum input delay and the sender
takes the shortest top wire less it as its minimum output delay, so that the
two budgets share one window instead of counting it twice. The shift mode
keeps the same minimums, because the same registers, wires and scan stitching
drive the pins in both modes.

.. list-table:: Minimum input and output delays of the partitions (ps)
   :header-rows: 1

   * - Partition
     - Pins
     - Driver, or receiver for an output
     - Fastest arrival
     - Minimum
   * - ``rbr_port``
     - ``ring_in_*``
     - Top ring input pin, by a wire across the margin
     - 1.5
     - −10
   * - ``rbr_port``
     - ``gnt_*``
     - Switch grant register, through its ``BUFx3`` output buffer
     - 53.8
     - 40
   * - ``rbr_port``
     - ``wr_*``
     - Switch ``S_OUT``, through its ``BUFx2`` output buffers
     - 40.0
     - 25
   * - ``rbr_port``
     - ``ig_inhibit``
     - Top inhibit register, through an ``INVx1``
     - 40.8
     - 25
   * - ``rbr_port``
     - ``cfg_*``
     - Configuration copy of the column, through ``INVx3``
     - 37.6
     - 25
   * - ``rbr_port``
     - ``pass_clear``
     - Top power-on register, through a ``BUFx2``
     - 51.7
     - 40
   * - ``rbr_port``
     - ``rst_n``
     - Top reset register, through ``BUFx16f`` repeaters
     - 135.6
     - 120
   * - ``rbr_port``
     - ``strap_ring_id``, ``strap_side``
     - Strap copy in the register block, through ``BUFx16f`` repeaters
     - 96.7
     - 85
   * - ``rbr_port``
     - ``scan_en``
     - Top pin, through the scan enable tree
     - 192.1
     - 180
   * - ``rbr_port``
     - ``scan_in``
     - Last flop of a top chain (configuration copy, counters or station),
       or a top pin through a ``BUFx2``
     - 38.7
     - 25
   * - ``rbr_port``
     - ``role_global``
     - ``TIEHIx1`` or ``TIELOx1``
     - none
     - 763, its maximum
   * - ``rbr_port``
     - ``ring_out_*``
     - Top ring output pin, with its minimum of 0
     - 1.2
     - −10
   * - ``rbr_port``
     - ``req_eject``, ``req_pref_ccw``, ``req_class``, ``req_reserved``
     - Switch, 0.5 ps of wire to its minimum of 55
     -
     - −55
   * - ``rbr_port``
     - ``req_head_ready``
     - Switch, 0.5 ps of wire to its minimum of 80
     -
     - −80
   * - ``rbr_port``
     - ``rsv_*``
     - Switch, 0.5 ps of wire to its minimum of 35
     -
     - −35
   * - ``rbr_port``
     - ``deq_*``
     - Switch, 0.5 ps of wire to its minimum of 50
     -
     - −50
   * - ``rbr_port``
     - ``ej_*``
     - ``T_EJ`` registers
     - −3.9
     - −15
   * - ``rbr_port``
     - ``ig_req``
     - Top request register
     - 75.4
     - 60
   * - ``rbr_port``
     - ``event_pulse``
     - First event register
     - 51.2
     - 40
   * - ``rbr_port``
     - ``scan_out``
     - Switch, 40.6 ps of top wire to its minimum of 115, or the first flop
       of a top chain
     -
     - −75
   * - ``rbr_switch``
     - ``req_eject``, ``req_pref_ccw``, ``req_class``, ``req_reserved``
     - Port request logic, through ``BUFx2`` output buffers
     - 69.6
     - 55
   * - ``rbr_switch``
     - ``req_head_ready``
     - Port queue control, through a ``BUFx3``
     - 91.5
     - 80
   * - ``rbr_switch``
     - ``rsv_*``
     - Port reservation registers, through ``BUFx2`` output buffers
     - 46.5
     - 35
   * - ``rbr_switch``
     - ``deq_*``
     - Port dequeue registers, through ``BUFx2`` output buffers
     - 64.0
     - 50
   * - ``rbr_switch``
     - ``xin_*``
     - ``T_EJ`` registers, through ``INVx2``
     - 4.1
     - −10
   * - ``rbr_switch``
     - ``rst_n``
     - Top reset register, through ``BUFx16f`` repeaters
     - 81.4
     - 70
   * - ``rbr_switch``
     - ``scan_en``
     - Top pin, through the scan enable tree
     - 105.9
     - 90
   * - ``rbr_switch``
     - ``scan_in``
     - Last flop of a port chain, through a ``BUFx6f``
     - 128.1
     - 115
   * - ``rbr_switch``
     - ``gnt_*``
     - Port, 1.6 ps of wire to its minimum of 40, and the ``T_EJ`` clock
       gate and valid register
     - −33.4
     - −45
   * - ``rbr_switch``
     - ``xout_*``
     - Port, 0.5 ps of wire to its minimum of 25
     -
     - −25
   * - ``rbr_switch``
     - ``scan_out``
     - First flop of a top chain
     - 59.3
     - 45

``role_global`` has no fastest arrival. The top ties it to ``TIEHIx1`` in the
global ports and to ``TIELOx1`` in the local ports, so no edge ever reaches
it, and its minimum equals its maximum in both modes. Case analysis can't
stand in, because one abstract serves both values, and a false path would
leave the pin untimed in every mode, which sign-off refuses. The straps are
no constants at this level. The register block copies them from the top's
pins into a register that has no reset and shifts with its scan chain, so
they keep a minimum derived like that of any other registered input.

With these minimums the routed port meets hold at the fast corner by 4.4 ps,
where it missed by 11.3 ps on ``scan_in`` and by up to 4.7 ps on the straps
and ``role_global``, and the routed switch meets it by 6.1 ps, where it missed
by 10.0 ps on ``rst_n``. These figures come from OpenSTA on each partition's
final netlist and parasitics in the functional mode.

The readings rest on the equal mean insertion delays that this section
requires, and the routed top does not have them yet. At the fast corner its
east ports reach their registers 35 to 47 ps before the switch does, so their
requests, reservations, credit returns and scan chain reach the switch as
little as 4 ps after the switch's mean, up to 31 ps below its minimums. You
must bring the east ports to the common mean in the top's clock tree before
flat timing can pass with these budgets.

The shares rest on estimates at the slow corner with the 5% derate, made in
OpenSTA with the platform's wire resistance and capacitance. An ``SDFHx2``
register with a ``BUFx4`` output buffer into 10 fF takes about 115 ps, and a
wire repeated by ``BUFx6f`` or ``BUFx8`` every 50 to 100 um takes about 0.6 to
0.8 ps/um. The first placements of the partitions, timed before the clock tree
with estimated wires, used about 430 ps of the request cycle in the port and
424 ps in the switch. The global return path needs about 355 ps of its 413 ps.
If the strip grows toward 500 um, that path has no margin left, and the station
``T_GOUT`` on the return path is then needed, at one cycle of global through
latency.

The budgets hold only if no input of the port reaches a request output
combinationally except through ``P_IN``. The port therefore registers the
straps and ``role_global``, and computes the observer's threshold compare from
registers rather than directly from ``cfg_obs_threshold``.

The tables below list every partition budget in the functional mode as the
partitions are signed off. They are generated from each partition's SDC by
``make budget-table``, which fails where a figure differs from the partition's
sign-off file.

.. include:: budgets.rst
