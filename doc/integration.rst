Whitney-RBR integration guide
=============================

Whitney-RBR joins one local ring of eight cores to the global ring of the
64-core processor. Each local ring has two bridges, so the chip holds sixteen
instances of the block ``whitney_rbr``, built in ASAP7 for 1.0625 GHz
(941 ps). Inside the block, four ring ports pass, eject and inject 284-bit
flits on the four ring directions, a transfer switch moves flits between the
rings, and the top level holds the eject stations, the injection-guarantee
registers and an AHB-Lite register block.

The ring port is signed off; the switch is open on its die-area goal, and
the top on two items that the sign-off command cannot judge on this design
(see `Open misses`_). The partitions were laid out in run 57 and carried
forward by one ECO round in run 59, and the top in run 58 with two such
rounds in runs 60 and 61. Where a figure in this guide comes from an earlier
layout, the text names its run, and where the current layout has not been
measured, it says that instead. Run numbers are those of the project's runs
table.

Placing the block
-----------------

The block is a strip between a core tile to the north and the L3 slice to the
south (Whitney-RBR implementation plan, Floorplan). Place each instance in
R0 with its north edge toward the core tile. The floorplan, the pin sides and
the budgets in this guide are given for R0 only.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 268.536 x 137.766 um (36,995 um2), origin at the south-west corner
   * - Die-area goal
     - 37,000 um2
   * - Signal routing
     - M1 to M7
   * - Power
     - M8 and M9 carry only power, and the supply pads lie on M9
   * - Pin shapes
     - 0.24 um deep from the edge, 0.018 um wide on M3, 0.024 um on M4 and
       M5, and 0.032 um on M6 and M7

The pins lie on the block's routing tracks, whose offsets from the block's
origin are below. Choose the origin of each instance so that the pins stay
on the chip's tracks, and so that the chip's bumps fall on the block's
supply pads (see `Power`_).

.. list-table::
   :header-rows: 1

   * - Layer
     - Pins on
     - Track offset (um)
     - Track pitch (um)
   * - M3
     - north and south edges, in x
     - 0.009
     - 0.036
   * - M4
     - east and west edges, in y
     - 0.012
     - 0.048
   * - M5
     - north and south edges, in x
     - 0.012
     - 0.048
   * - M6
     - east and west edges, in y
     - 0.020
     - 0.064
   * - M7
     - north and south edges, in x
     - 0.016
     - 0.064

The block places its five partitions as follows (floorplan of run 36). The
five SRAMs of a port stand in one line along the port's edge away from the
middle channel, and the north band above the ports, 30.48 um tall, carries
the global return paths and the register block.

.. list-table::
   :header-rows: 1

   * - Instance
     - Partition
     - Orientation
     - Lower-left corner (um)
     - Size (um)
   * - ``u_port_gcw``
     - ``rbr_port``
     - R0
     - 10.176, 56.256
     - 92.016 x 51.030
   * - ``u_port_gccw``
     - ``rbr_port``
     - MY
     - 166.344, 56.256
     - 92.016 x 51.030
   * - ``u_port_lcw``
     - ``rbr_port``
     - MX
     - 10.176, 1.170
     - 92.016 x 51.030
   * - ``u_port_lccw``
     - ``rbr_port``
     - R180
     - 166.344, 1.170
     - 92.016 x 51.030
   * - ``u_switch``
     - ``rbr_switch``
     - R0
     - 112.224, 21.312
     - 44.064 x 66.150

The sixteen instances
~~~~~~~~~~~~~~~~~~~~~

Each instance learns its place in the rings from two straps, which you tie at
the chip level. ``strap_ring_id`` is the number *r* of its local ring, and
``strap_side`` is 0 for bridge 0 of that ring and 1 for bridge 1. The bridge
then sits at global position 2\ *r* + ``strap_side`` and at local position
5 x ``strap_side`` (Whitney-RBR interface specification, Ring positions and
routing). Software reads the straps back from ``STRAPS`` at 0x004, and ``ID``
at 0x000 reads 0x5242_0104 in all of them, for ``N_CLASSES`` 4.

.. list-table::
   :header-rows: 1

   * - Global position
     - Local ring
     - ``strap_ring_id``
     - ``strap_side``
     - Local position
     - ``STRAPS`` reads
   * - 0
     - 0
     - 0
     - 0
     - 0
     - 0x0
   * - 1
     - 0
     - 0
     - 1
     - 5
     - 0x8
   * - 2
     - 1
     - 1
     - 0
     - 0
     - 0x1
   * - 3
     - 1
     - 1
     - 1
     - 5
     - 0x9
   * - 4
     - 2
     - 2
     - 0
     - 0
     - 0x2
   * - 5
     - 2
     - 2
     - 1
     - 5
     - 0xA
   * - 6
     - 3
     - 3
     - 0
     - 0
     - 0x3
   * - 7
     - 3
     - 3
     - 1
     - 5
     - 0xB
   * - 8
     - 4
     - 4
     - 0
     - 0
     - 0x4
   * - 9
     - 4
     - 4
     - 1
     - 5
     - 0xC
   * - 10
     - 5
     - 5
     - 0
     - 0
     - 0x5
   * - 11
     - 5
     - 5
     - 1
     - 5
     - 0xD
   * - 12
     - 6
     - 6
     - 0
     - 0
     - 0x6
   * - 13
     - 6
     - 6
     - 1
     - 5
     - 0xE
   * - 14
     - 7
     - 7
     - 0
     - 0
     - 0x7
   * - 15
     - 7
     - 7
     - 1
     - 5
     - 0xF

The straps are copied into registers at each clock edge, once in the
register block and once more in each port, and the copies have no reset.
Tie them, and leave them unchanged while the bridge runs.

Both rings run clockwise from position *k* to *k* + 1, and global positions
count modulo 16. The bridge at global position *g* drives ``gcw_in_*`` of
position *g* + 1 from ``gcw_out_*`` and ``gccw_in_*`` of position *g* − 1
from ``gccw_out_*``. A local ring has ten stops, in clockwise order bridge 0,
nodes 0 to 3, bridge 1 and nodes 4 to 7, and the local ring pins connect as
below. A ring input has no backpressure, and a valid flit on it is always
taken.

.. list-table::
   :header-rows: 1

   * - Pins
     - Bridge 0 of a local ring
     - Bridge 1 of a local ring
   * - ``lcw_out_*``, to
     - node 0
     - node 4
   * - ``lcw_in_*``, from
     - node 7
     - node 3
   * - ``lccw_out_*``, to
     - node 7
     - node 3
   * - ``lccw_in_*``, from
     - node 0
     - node 4

Pins
----

The pin-order files ``doc/pins/whitney_rbr.csv``, ``doc/pins/rbr_port.csv``
and ``doc/pins/rbr_switch.csv`` list the signal pins of each level with their
edge, layer, centre and offset along the edge, sorted by edge and offset.
``make pin-orders`` writes them from the routed databases with
``scripts/pin_order.py``, and fails on a pin without a placed shape or with a
shape off the die edge. The floorplan fixes the pins. The committed files
were written from the floorplan databases of the port (run 26) and the top
(run 27) and from the switch's final database (run 29), with ``make
pin-orders PIN_STAGE_rbr_port=2_floorplan PIN_STAGE_whitney_rbr=2_floorplan``.
The first line of each file names its database and stage. Offsets run from
the west end of the north and south edges and from the south end of the east
and west edges. Supply pins are not listed.

Pins of the block
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Edge
     - Layers
     - Offset (um)
     - Order along the edge
   * - AHB-Lite and ``irq``
     - in, out
     - north
     - M7, some M5
     - 117.584 to 150.864, around ``clk`` at 134.268 (routed top of
       run 42)
     - ``ahb_hsel``, ``ahb_haddr[0]`` to ``[11]``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata[0]`` to ``[31]``,
       ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hrdata[0]`` to ``[31]``,
       ``ahb_hresp``, ``irq``, from west to east
   * - ``clk``
     - in
     - north
     - M5
     - 139.116
     - Middle of the edge
   * - Coordinator, reset, straps and scan
     - in, out
     - north
     - M7, some M5
     - 211.280 to 222.972
     - ``ig_req[0]`` to ``[3]``, ``ig_inhibit[0]`` to ``[3]``, ``rst_n``,
       ``por_n``, ``strap_ring_id[0]`` to ``[2]``, ``strap_side``,
       ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``,
       from west to east
   * - ``gcw_in_valid``, ``gcw_in_flit``
     - in
     - west
     - M4, M6
     - 56.556 to 78.156
     - Valid lowest, then bits 0 to 283 upward
   * - ``gccw_out_flit``, ``gccw_out_valid``
     - out
     - west
     - M4, M6
     - 108.300 to 131.732
     - Bit 283 lowest, bits downward to 0, valid highest
   * - ``gccw_in_valid``, ``gccw_in_flit``
     - in
     - east
     - M4, M6
     - 56.556 to 78.156
     - Valid lowest, then bits 0 to 283 upward
   * - ``gcw_out_flit``, ``gcw_out_valid``
     - out
     - east
     - M4, M6
     - 108.300 to 131.732
     - Bit 283 lowest, bits downward to 0, valid highest
   * - ``lcw_in_valid``, ``lcw_in_flit``
     - in
     - south
     - M3, M5, M7
     - 0.621 to 14.373
     - Valid westmost, then bits 0 to 283 eastward
   * - ``lcw_out_valid``, ``lcw_out_flit``
     - out
     - south
     - M5
     - 79.404 to 106.668
     - Valid westmost, then bits 0 to 283 eastward, 0.096 um apart
   * - ``lccw_out_flit``, ``lccw_out_valid``
     - out
     - south
     - M5
     - 171.564 to 198.828
     - Bit 283 westmost, bits to 0 eastward, valid eastmost, 0.096 um apart
   * - ``lccw_in_flit``, ``lccw_in_valid``
     - in
     - south
     - M3, M5, M7
     - 263.817 to 277.569
     - Bit 283 westmost, bits to 0 eastward, valid eastmost

The global ring inputs face the ring inputs of the north ports, and the
global ring outputs leave in the north band, where the return paths run. The
local ring outputs lie under their ports, and the local ring inputs in the
end margins of the south row.

The top's constraints budget the block's pins as below. The delays count
from the mean clock arrival at the block's registers (see `Clock`_), with a
``BUFx2`` driving each input and 10 fF on each output. The minimum delay of
each pin is 0 ps.

.. list-table::
   :header-rows: 1

   * - Pins
     - Mode
     - Input delay, maximum (ps)
     - Output delay, maximum (ps)
   * - ``gcw_*``, ``gccw_*``
     - functional, 941 ps
     - 500
     - 500
   * - ``lcw_*``, ``lccw_*``
     - functional
     - 375
     - 375
   * - ``ig_inhibit``, ``ig_req``
     - functional
     - 425
     - 425
   * - ``ahb_*``
     - functional
     - 470
     - 470
   * - ``rst_n``, ``por_n``, straps, ``scan_en``, ``scan_in``, ``irq``,
       ``scan_out``
     - functional
     - 470
     - 470
   * - All pins
     - shift, 10 ns
     - 4,000
     - 4,000

Partition pins
~~~~~~~~~~~~~~

The partitions' pins lie inside the block and are listed for reading its
layout and views. The port's sides are given in R0. Each switch pin sits at
the height and on the layer of the port pin that it faces across a station
channel, and the two orders mirror each other.

``rbr_port`` (92.016 x 51.030 um):

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Side
     - Layers
     - Offset (um)
     - Order
   * - ``ring_in_valid``, ``ring_in_flit``
     - in
     - west
     - M4, M6
     - 0.300 to 21.900
     - Valid lowest, then bits 0 to 283 upward
   * - ``ring_out_valid``, ``ring_out_flit``
     - out
     - north
     - M5
     - 64.380 to 91.644
     - Valid westmost, then bits 0 to 283 eastward, 0.096 um apart
   * - Request, reservation and grant
     - out, in
     - east
     - M4, M6
     - 0.300 to 0.852
     - ``req_eject``, ``req_pref_ccw``, ``req_reserved``,
       ``req_head_ready``, ``rsv_active``, ``rsv_pref_ccw``,
       ``req_class[0]``, ``req_class[1]``, ``rsv_class[0]``,
       ``rsv_class[1]``, ``gnt_swap``, ``gnt_eject``, upward
   * - ``clk``
     - in
     - east
     - M4
     - 0.924
     -
   * - ``deq_valid``, ``deq_class``
     - out
     - east
     - M4
     - 0.972 to 1.068
     - ``deq_valid``, ``deq_class[0]``, ``deq_class[1]``
   * - ``wr_valid``
     - in
     - east
     - M4
     - 1.164
     -
   * - ``ej_class``, ``wr_class``
     - out, in
     - east
     - M4, M6
     - 1.236 to 1.364
     - ``ej_class[0]``, ``wr_class[0]``, ``ej_class[1]``, ``wr_class[1]``
   * - ``ej_flit``, ``wr_flit``
     - out, in
     - east
     - M4, M6
     - 1.452 to 30.492
     - ``ej_flit[i]`` then ``wr_flit[i]`` for *i* from 0 to 283, upward
   * - Control
     - in, out
     - south
     - M5
     - 40.668 to 51.228
     - ``rst_n``, ``pass_clear``, ``role_global``, ``strap_ring_id[0]`` to
       ``[2]``, ``strap_side``, ``scan_en``, ``scan_in[0:1]``,
       ``scan_out[0:1]``, ``ig_inhibit``, ``ig_req``,
       ``cfg_obs_threshold[0]`` to ``[7]``, ``cfg_rtt[0]`` to ``[7]``,
       ``cfg_ig_threshold[0]`` to ``[15]``, ``event_pulse[0]`` to ``[9]``,
       eastward, 0.192 um apart

In the block, gcw sits in R0, gccw in MY, lcw in MX and lccw in R180, which
turns the control pins and the switch-side pins of both rows toward the
middle channel (Whitney-RBR implementation plan, Floorplan).

``rbr_switch`` (44.064 x 66.150 um, R0). Port *p* (0 gcw, 1 gccw, 2 lcw,
3 lccw) owns ``xin_flit`` and ``xout_flit`` bits 284\ *p* to 284\ *p* + 283,
class bits 2\ *p* and 2\ *p* + 1 and single bits *p*:

.. list-table::
   :header-rows: 1

   * - Pins
     - Side
     - Layers
     - Offset (um)
     - Order
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[0:1]``, ``scan_out[0:1]``
     - north
     - M5
     - 19.260 to 21.564
     - In that order, eastward
   * - Port 0 (gcw)
     - west
     - M4, M6
     - 35.244 to 65.436
     - Request, reservation and grant bits from 35.244 um, then
       ``deq_*``, ``xin_valid``, ``xout_valid``, the class bits, and
       ``xin_flit[i]`` then ``xout_flit[i]`` for *i* from 0 to 283, upward
   * - Port 2 (lcw)
     - west
     - M4, M6
     - 0.396 to 30.588
     - The order of port 0 turned over: ``xout_flit[851]`` lowest, the flit
       bits downward to 568, then the class, credit, grant and request bits,
       ``req_eject[2]`` highest
   * - Port 1 (gccw)
     - east
     - M4, M6
     - 35.244 to 65.436
     - As port 0, bits 284 to 567
   * - Port 3 (lccw)
     - east
     - M4, M6
     - 0.396 to 30.588
     - As port 2, bits 1,135 down to 852

Clock
-----

``clk`` enters at the middle of the north edge, on M5 at 139.116 um. The
top's trunk runs along the north band to the two station channels and down
each of them, and each partition has its clock pin on its switch side
(Whitney-RBR implementation plan, Clocking). The same pin carries the
functional clock at 941 ps and the scan shift clock at 10 ns.

The pin budgets count from the mean clock arrival at the block's registers.
Deliver ``clk`` so that this mean lines up with the clock at the registers on
the far side of each pin, because any offset between the two is taken from
that pin's budget. The constraints allow 28 ps of setup and 10 ps of hold
uncertainty with 5% on-chip variation. The sign-off command holds the
registers on pin paths to within 47.05 ps of their mean at each corner (5% of
the period), and the clock slew at the register pins to 60 ps at TT.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Current layout
     - Earlier floorplan
   * - ``whitney_rbr``
     - Mean insertion delay from ``clk`` to the registers behind the pins,
       SS
     - Not yet measured. The top's tree was built in run 27, and no
       insertion delay was reported from it.
     - 422 ps for the top's boundary registers and 339 to 402 ps in the
       partitions, with the east ports about 40 ps earlier than the west
       ones (run 22)
   * - ``whitney_rbr``
     - Spread of the pin registers about their mean, SS
     - Not yet measured
     - 76.3 ps against 47.05 ps (run 22)
   * - ``whitney_rbr``
     - Clock slew, TT
     - Not yet measured
     - 133.9 ps on two eject-station registers against 60 ps (run 22)
   * - ``rbr_port``
     - Spread of the pin registers about their mean, SS
     - Not yet measured
     - 67.5 ps, with 125 ps of clock slew at TT on 28 pins (run 19)
   * - ``rbr_switch``
     - Spread of the pin registers about their mean, SS
     - 7.7 ps (run 29)
     -

Once the top is routed, ``make clock-report`` gives the insertion delay and
skew at the partition boundaries, and the top's sign-off run gives the
figures that you match.

Reset and power-on clear
------------------------

Both reset inputs are synchronous and active low (Whitney-RBR interface
specification, Reset).

.. list-table::
   :header-rows: 1

   * - Pin
     - Hold low for
     - Use
   * - ``rst_n``
     - At least 4 cycles
     - Reset of this bridge alone while the rings run. Through traffic keeps
       passing with 3 cycles of latency.
   * - ``por_n``
     - At least 4 cycles
     - Power-on clear of the pass path's valid bits in all four ports.
       Assert it in all sixteen bridges together, at power-up only.

At power-up, hold ``rst_n`` and ``por_n`` low together for at least 4 cycles
in all sixteen bridges, then release both. The four-state reset simulation
(``make check-reset``, run in CI) applies this sequence with the ring inputs
unknown until edge 2 and ``ig_inhibit`` unknown until the release. It checks
that no ring output valid, ``ig_req``, ``irq``, ``ahb_hreadyout``,
``ahb_hresp`` or ``scan_out`` bit is unknown from edge 3.

Let edge 0 be the first edge at which ``rst_n`` is sampled low and edge R0 the
first at which it is sampled high again.

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Edge
   * - No ejection, injection or swap is requested
     - From 1
   * - Registers and counters take their reset values, and the queues and the
       transfer path are emptied
     - 2
   * - ``ig_req`` and ``irq`` are low on the pins
     - From 3
   * - An AHB-Lite transfer gets the two-cycle ERROR response
     - Address phase sampled from 1 up to R0
   * - Normal operation, for ring flits and AHB-Lite transfers
     - From R0 + 1

Flits held in the queues or granted at edges 1 and 2 are lost. Let edge 0 be
the first edge at which ``por_n`` is sampled low and *L* the number of
consecutive edges at which it is. No port injects at edges 1 to *L* except to
carry out a swap that was already granted. The ring outputs are empty from
edge 1 to edge *L* + 2, except for heads injected at edges *L* + 1 and
*L* + 2, and through flits come out again from edge *L* + 3.

Injection guarantee
-------------------

Each ring port counts the cycles in which its queue head waits and leaves
only by a swap or not at all. When the count reaches ``IG_THRESHOLD``
(0x00C, 100 cycles after reset), the port raises its ``ig_req``, which stays
high until the port injects outside a swap or its head buffer empties. The
coordinator drives ``ig_inhibit``, which holds back the port's normal
injections (Whitney-RBR interface specification, Transfer rules, rules 7 and
8). Wire both to the ring coordinator, one bit for each ring direction.

.. list-table::
   :header-rows: 1

   * - Bit
     - Port
     - Ring and direction
   * - 0
     - gcw
     - global, clockwise
   * - 1
     - gccw
     - global, counterclockwise
   * - 2
     - lcw
     - local, clockwise
   * - 3
     - lccw
     - local, counterclockwise

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - North edge offset (um), M7
     - Budget outside (ps)
     - Timing
   * - ``ig_req[3:0]``
     - out
     - 211.280 to 212.560
     - 425
     - Registered at the top. The pin follows the port's request one cycle
       later, and is low from edge 3 of a reset.
   * - ``ig_inhibit[3:0]``
     - in
     - 212.816 to 214.096
     - 425
     - Registered on entry. Sampled high at edge *k*, it blocks the
       injection at edge *k* + 1.

A swap ignores ``ig_inhibit``, because it adds no flit to either ring. At
bring-up, ``COUNT_p_8`` counts the rises of port *p*'s ``ig_req`` and
``COUNT_p_9`` its inhibited cycles, which you can compare with what the
coordinator saw and sent on each bit.

Scan
----

Scan is full. Each flop is an ``SDFH`` scan flop, and the top stitches all
13,932 of them into eight chains from ``scan_in[i]`` to ``scan_out[i]``. The
SRAMs are not on the chains. ``SDFH`` has only an inverted output, and a
chain with an odd number of flops inverts the data that it shifts.
``scan_en`` also drives the test enable of the clock gates, and the gated
registers shift with the rest.

Each chain runs through partition chains (the port's two of 1,381 and 1,034
flops and the switch's two of 708, run 57) and flops of the top, and ends in
top flops beside its ``scan_out`` pin. The lengths below come from the
routed top of run 58 (``build/whitney_rbr/reports/scan_chains.rpt``); the
ECO rounds of runs 60 and 61 left the chains as they were.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` offset (um)
     - ``scan_out`` offset (um)
     - Layer
     - Flops
     - ``scan_out`` is
   * - 0
     - 217.168
     - 220.240
     - M7
     - 1,742
     - not inverted
   * - 1
     - 217.596
     - 220.668
     - M5
     - 1,742
     - not inverted
   * - 2
     - 217.936
     - 221.008
     - M7
     - 1,741
     - inverted
   * - 3
     - 218.364
     - 221.436
     - M5
     - 1,742
     - not inverted
   * - 4
     - 218.704
     - 221.776
     - M7
     - 1,742
     - not inverted
   * - 5
     - 219.132
     - 222.204
     - M5
     - 1,741
     - inverted
   * - 6
     - 219.472
     - 222.544
     - M7
     - 1,741
     - inverted
   * - 7
     - 219.900
     - 222.972
     - M5
     - 1,741
     - inverted

An odd chain inverts, as ``SDFH`` has only ``QN``. The scan shift check
(``make check-scan``) shifted all eight chains through the routed netlists
of runs 60 and 61, whose chains are those of run 58, and passed.

To test through the chains:

1. Set ``scan_en`` to 1. It is held at 0 in functional operation.
2. Clock ``clk`` with a period of 10 ns or more, and shift for as many
   cycles as the longest chain has flops, 1,742. A bit driven on
   ``scan_in[i]`` appears on ``scan_out[i]`` as many cycles later as chain
   *i* has flops, inverted where the table says so.
3. Set ``scan_en`` to 0 for the capture edges, at least 2.6 ns before the
   first capture edge at ``clk``, and back to 1 at least 2.6 ns before the
   next shift edge. The capture edges are functional edges and are timed in
   the functional mode at 941 ps. The 2.6 ns are the scan enable's longest
   insertion (2,836.6 ps at SS, to the output flit registers of
   ``u_port_lcw``) less their clock arrival, from flat timing of run 61
   (2,585.0 ps). Like every input, ``scan_en`` must not change within
   0.16 ns after an edge of ``clk`` at the pins: its tree meets hold by
   30.0 ps at FF against a change 188.3 ps after the edge (flat timing of
   run 61), and the shift mode of every level times that tree.
4. Shift the captured state out while you shift the next load in.
5. Before functional traffic, apply the power-up sequence of ``rst_n`` and
   ``por_n`` again. The pass path has no reset, and only ``por_n`` clears its
   valid bits.

Power
-----

The block takes VDD and VSS only. Its figures are given at the sign-off
power corner, TT at 0.7 V. The top feeds its grid from 12 um square pads,
which stand for the chip's bumps. The pads of each rail are 30 um apart, and
VDD and VSS are staggered by 15 um in both directions. That bump pitch is a
requirement on the chip (Whitney-RBR implementation plan, Power grid). M9
carries 2 um straps 1 um apart, VDD and VSS in turn, so that each pad covers
two straps of its own rail, and those two strap pieces are the pad's pin
shapes. The settings are in ``flow/whitney_rbr/setup.tcl`` and
``flow/whitney_rbr/floorplan.tcl``, and the positions below are those of the
floorplan of run 43, relative to the block's origin.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads
     - M9 straps, 2 um wide
     - Pad centres (um)
   * - VDD
     - 36
     - One every 6 um, the first from x 3.54 to 5.54
     - x = 17.54 + 30\ *i* for *i* from 0 to 8, at y = 30, 60, 90 and 120
   * - VSS
     - 32
     - One every 6 um, the first from x 0.54 to 2.54
     - x = 32.54 + 30\ *i* for *i* from 0 to 7, at y = 15, 45, 75 and 105

Under M9, M8 carries 2 um straps at a 6 um pitch for each rail, and the top's
M7 straps land on each M6 strap of the partitions, which are the partitions'
supply pins. If the chip's bump grid cannot meet the pads, the top's M9
pads have to be placed on that grid and the top's IR drop judged again.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at TT
     - Current in each rail at 0.7 V
     - Run
   * - ``rbr_switch``
     - 9.86 mW on the workload run
     - 14.1 mA
     - Sign-off run 29
   * - ``rbr_port``
     - 60.8 mW on the earlier floorplan. Not yet measured on the current
       one.
     - 86.8 mA
     - Sign-off run 19
   * - ``whitney_rbr``, partitions included
     - 266.0 mW on the earlier floorplan, 243 mW of it in the four ports.
       Not yet measured on the current one.
     - 380 mA
     - Sign-off run 22

Spread over the current pads, the 380 mA of run 22 comes to about 10.6 mA for
each VDD pad and 11.9 mA for each VSS pad on average.

Static IR drop is shared out as 0.5% of the supply inside each partition and
1.5% in the top's grid, 2% in all from the pads to a cell in a partition. The
drop is counted from the pads, and the drop in the package and the bumps
comes on top of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - Measured, VDD and VSS
   * - ``rbr_switch``
     - 0.5%
     - 3.5 mV
     - 0.39% and 0.45% (sign-off run 45)
   * - ``rbr_port``
     - 0.5%
     - 3.5 mV
     - 0.38% and 0.33% (sign-off runs 46 and 50), with the macro grid's M5
       straps at 1.35 um
   * - ``whitney_rbr``
     - 1.5%
     - 10.5 mV
     - 0.32% and 0.35% (sign-off of run 49). Each partition's current enters
       the top's grid along its supply pins, which its abstract gives in
       5.4 um pieces.

SRAM views
----------

Each ring port holds five SRAMs, twenty in the block. Each is the ASAP7
platform's ``fakeregfile_64x64``, 64 words of 64 bits, and the block is built
with the views that the platform gives.

.. list-table::
   :header-rows: 1

   * - View
     - What the block uses
     - Figures that are estimates because of it
   * - Layout
     - The abstract alone. The SRAM cell is empty in the block's GDS.
     - DRC and LVS do not reach inside the SRAMs.
   * - Timing
     - Liberty at the typical corner only, used at all corners. The SDC
       derates its delays by 10% (0.90 early, 1.10 late) and raises its
       setup and hold requirements by 10% (1.10 on both).
     - Setup and hold at SS and FF on the port's paths into and out of the
       SRAMs, and the top's through the port's views.
   * - Power
     - 4 mW for each SRAM, set in the port's sign-off configuration.
     - 20 mW of the port's 60.8 mW (run 19) and 80 mW of the block's
       266.0 mW (run 22), and the IR drops of the port and the top that rest
       on them.
   * - Simulation
     - The behavioural model ``rtl/macros/fakeregfile_64x64.sv``.
     -

The switch holds no SRAM, and its figures do not rest on these views. When
the chip's SRAM views replace them, the port's and the top's timing, power
and IR drop have to be run again.

Open misses
-----------

The ring port is signed off. The table lists the checks that the sign-off
command leaves open, under their row keys in the pending list, and the open
items of the project's status without a key. A key whose reason starts with
"tool:" is an item that the command cannot judge on this design, and the own
check named there stands in for it.

.. list-table::
   :header-rows: 1

   * - Key
     - Level
     - What is open
     - Run
   * - ``whitney_rbr:electrical:port_buffers``
     - ``whitney_rbr``
     - tool: the 1,710 ring ports wired straight to a partition pin meet the
       partition's own port buffer, which the command does not see.
       ``make check-feedthrough`` passes.
     - 60, 61
   * - ``whitney_rbr:drc:rule/M4.W.3``
     - ``whitney_rbr``
     - tool: 502 markers, all on the SRAM abstracts' 0.096 um M4 supply
       pins, which the DRC draws in place of the SRAMs' layout.
       ``make check-sram-markers`` passes.
     - 60, 61
   * - ``rbr_switch:goals:die_area_um2``
     - ``rbr_switch``
     - 2,915 um2 against 2,350 um2. The crossbar does not route globally at
       the smaller outline.
     - 45
   * - ``floorplan_utilization_rbr_switch``
     - ``rbr_switch``
     - Starting utilization 37.8% against 50%, for the same reason.
     -
   * - ``floorplan_aspect``
     - ``whitney_rbr``
     - The strip is 1.95:1 against about 6:1. In two rows the upright SRAMs
       with the pass path under them set its height, and in one row the
       outer ports' request wires would be too long for the two-cycle
       decision.
     -
   * - ``floorplan_pin_edge_rows_rbr_port``
     - ``rbr_port``
     - The SRAMs' pin-edge channels are 8 um against the 15 um that the
       floorplan check asks for.
     -
   * - DR-21
     - ``whitney_rbr``
     - The top's M6 straps in the station channels, not yet acted on
       (Design review, DR-21).
     -
   * -
     - all
     - The layout is that of runs 57 and 58 carried forward by ECO rounds
       (runs 59 to 61). A layout made anew from the committed flow, as
       ``make`` would build it, has not been run.
     - 59, 60, 61
   * -
     - all
     - The white-box bench's checks are not run by the sign-off command.
     -
