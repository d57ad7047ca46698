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

Scan
----

Scan is full. ``SDFH`` cells replace every flop. They have only an inverted
output, so chains invert. Each partition brings two chains out as ports that
its RTL declares, and the top stitches eight balanced chains from ``scan_in``
to ``scan_out``.

Floorplan
---------

The die is a strip about six times as long as it is tall, between a core tile
to the north and the L3 slice to the south.

.. code-block:: text

   north edge: clk, rst_n, por_n, straps, AHB-Lite, ig_*, irq, scan
   +-----------------------------------------------------------------------+
   | north band: global return path, register block, counters, IG          |
   +----------------------------+----+---------+----+----------------------+
   |=> gcw R0          out ^    |T_EJ|         |T_EJ|    ^ out     gccw MY <=|
   +----------------------------+    | switch  |    +----------------------+
   |      middle channel             |         |       middle channel      |
   +--+-------------------------+    |         |    +-------------------+--+
   |=>|  lcw MX        out v    |T_EJ|         |T_EJ|   v out  lccw R180|<=|
   +--+-------------------------+----+---------+----+-------------------+--+
   south edge: lcw in at the west margin, out near the centre; lccw mirrored

The global ports sit in the north row and the local ports in the south row, and
the switch spans both rows at mid-strip. Every port touches the switch across a
station channel, so no transfer passes over another partition. The port
abstract's sides in R0 are: ring input on the west, ring output on the north
side at its east end, switch interface and clock on the east, and control on
the south. The four contexts are gcw R0, gccw MY, lcw MX and lccw R180.

The SRAMs stay upright (R0, R180, MX or MY). ASAP7 is a FinFET process, and a
quarter turn would put the bit cells' gates at right angles to the standard
cells' gates. The five SRAMs of a port lie in one line along a long edge, with
their pin edges paired across shared channels of at least 15 um of rows, so no
bus crosses an SRAM body.

The top routes signals on M1 to M7 and the partitions on M1 to M6, so the top
crosses a partition only on M7, which runs vertically. The global return paths
therefore run east and west in the north band. Each short edge carries 570
global ring pins.

Power grid
----------

Partitions use M1 rails and M5 and M6 straps, with wide M5 straps at most
2.7 um apart over the SRAMs to reach their M4 supply pins, and bring their
supplies out on M6. The top has an M8 and M9 mesh, denser over the SRAM lines,
joined down to every partition M6 strap through M7. The grid is fed at the
chip's power bumps, modelled as pad shapes on the M9 straps on a 30 um pitch
for each rail, VDD and VSS staggered. That bump pitch is a requirement that the
integration notes hand to the chip. Static IR drop is shared out as 0.5% in
each partition and 1.5% at the top, with each SRAM taken at 4 mW.
