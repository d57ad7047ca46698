Design review
=============

The implementation plan of Whitney-RBR was reviewed before design work started.
The review read the requirements and the plan, worked concrete cases through
them step by step, and kept only faults that a failing case shows. A second
review of the plan added DR-13 to DR-18. Each finding below was fixed in the
plan and in this specification, or is marked with the reason for no fix. The
last column names the test or run that covers it. Bench runs are named by their
``+test`` argument, and protocol models by their file under ``formal/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One head register per class, refilled through read, syndrome and
       correct while the next read waits for the grant, injects a stream of
       one class at one flit in three cycles (90.7 Gb/s against 272).
     - high
     - One circular queue in arrival order. Classes govern admission only. A
       read-ahead pipeline keeps at least three corrected flits ready.
     - Bench ``single_class`` and ``workload`` (figure ``port_payload_gbps``).
   * - DR-2
     - Swaps that need both ports uninhibited deadlock full rings once the
       coordinator inhibits every other bridge. A swap granted under the old
       inhibit value meets a port that now skips its injection, and the
       partner's flit becomes a 65th entry.
     - high
     - A swap ignores ``ig_inhibit``, and a port always carries out a granted
       swap. The inhibit blocks only injection into empty slots and slots left
       by an ordinary ejection.
     - ``formal/rbr_transfer.m``; bench ``full_swap``.
   * - DR-3
     - During reset an AHB-Lite write got OKAY and was dropped, and a bridge in
       reset discarded flits that only needed to pass.
     - high
     - The pass path has no reset and keeps passing. Eject, inject and swap
       are held off. AHB-Lite transfers in reset get ERROR.
     - Bench ``reset``.
   * - DR-4
     - A 12 um north band has too few tracks for 570 return wires over the
       switch plus the register block, counters, clock trunk and repeaters.
     - high
     - North band of 22 um. Register block, counters and IG registers above
       the ports. Only return wires and repeaters over the switch.
     - Top global-route congestion; floorplan check script.
   * - DR-5
     - Upright SRAMs in one column are crossed by about 830 wires against
       about 380 M6 tracks over them.
     - high
     - The plan turned the SRAMs a quarter. DR-18 replaces that: the SRAMs
       stay upright in one line along a long edge of the port, pin edges
       paired across shared channels of at least 15 um of rows, so no bus
       crosses an SRAM body.
     - Port global-route congestion; floorplan check script (orientation).
   * - DR-6
     - A reserved flit for a full queue loses every pass to another swap into
       the same queue (ejection livelock).
     - medium
     - A reserved request has first priority for its destination's write and
       for swap pairing until it transfers.
     - ``formal/rbr_transfer.m``; bench ``observer``.
   * - DR-7
     - A swap into a full queue returned a credit when the head left, before
       the entering flit was written, so the switch counted a free entry that
       did not exist.
     - medium
     - The switch counts the entering flit at the swap grant, like any other
       grant, and every dequeue returns one credit. The count is one above the
       queue size for the few cycles between the grant and the dequeue
       report, and no grant is made while it is at or above 64.
     - ``formal/rbr_credit.m``; bench ``full_swap`` (no loss, no
       duplicate).
   * - DR-8
     - Class codes at or above ``N_CLASSES`` had no accounting, so a double
       error in the class bits leaked entries or held a reservation that could
       never be granted.
     - medium
     - Every code maps to an escape class. Each entry stores its mapped class
       and the accounting uses that copy.
     - Bench ``errors`` (class-3 flits, double errors in class bits).
   * - DR-9
     - The planned model had no shared entry and no node or coordinator, so
       rules 2, 4 and 6 could not collide.
     - medium
     - Three-entry queues (one escape entry per class and one shared), one
       node per ring, the coordinator and the swap's credit return.
     - ``make model``.
   * - DR-10
     - ``rst_n`` arrives 470 ps into the cycle, so no output can react in the
       cycle in which it falls.
     - medium
     - The specification gives the edge from which each output shows reset.
       ``P_IN``, the AHB-Lite address-phase register and the ``ig_inhibit``
       register have no reset, so a transfer in the first cycle after reset is
       taken.
     - Bench ``reset``.
   * - DR-11
     - An 8 um west margin cannot carry 285 local-ring input wires with their
       pins, power and buffers.
     - medium
     - Margins of 16 um at both ends of the south row.
     - Floorplan check script; top global route.
   * - DR-12
     - With bumps 40 um apart the top's static drop exceeds 1.5%, and one M5
       strap over an SRAM drops most of the partition's share.
     - medium
     - Feed points as pad shapes on M9 every 30 um per rail, a denser M8/M9
       mesh over the SRAM lines, M5 straps at most 2.7 um apart over the SRAMs.
     - ``signoff`` ir at each level (not yet run).
   * - DR-13
     - The global ring holds only bridges, whose pass-path valid bits have no
       reset. Power-up leaves random valid flits circulating, and about 28% of
       random words decode as clean or correctable, so cores receive them when
       reset ends.
     - high
     - A power-on clear ``por_n``, asserted in every bridge together at
       power-up only, clears the valid bits of ``P_IN``, ``P_DEC`` and
       ``P_OUT``. A reset of one bridge still passes traffic.
     - Bench ``por``.
   * - DR-14
     - A swap limited to an entry that the leaving head frees for the
       entering class deadlocks full rings whose queues hold mostly one class
       while the head is of another.
     - high
     - A swap is allowed whatever the classes. Admission requires a total
       count below 64, and while an escape entry is borrowed no flit takes a
       shared entry, so the next freed entries restore it.
     - ``formal/rbr_transfer.m``, ``formal/rbr_credit.m``; bench ``full_swap``.
   * - DR-15
     - Bridges that swap on every cycle satisfied their own injection
       guarantee with each swap, so a starving bridge of another ring could
       wait without limit.
     - high
     - Only an injection outside a swap clears the starvation count and
       ``ig_req``.
     - Bench ``guarantee``; ``formal/rbr_transfer.m``.
   * - DR-16
     - A reservation was never released when the other bridge of the ring took
       the watched flit, so the last free entry stayed held.
     - medium
     - The port compares the stored header at the due cycle and stops
       watching, which drops the reservation, when the slot returns without
       the flit. It also stops at the flit's grant.
     - Bench ``observer``; ``formal/rbr_transfer.m``.
   * - DR-17
     - The stored class that returns the credit had no protection, so one
       upset moved a credit between classes until reset.
     - medium
     - The mapped class is stored three times, in three different SRAMs, and
       voted at dequeue.
     - White-box bench ``upset`` (``tb/run_white_box.py``), which upsets each
       stored copy through the SRAM models' arrays.
   * - DR-18
     - The plan turned the SRAMs by 90 degrees. ASAP7 is a FinFET process, so
       the turned bit cells' gates would lie across the standard cells' gates,
       which the process does not allow, and no abstract-level check sees it.
     - high
     - SRAMs only in R0, R180, MX or MY, upright in one line with at least
       15 um of rows beside each pin edge. The port rows are sized from that.
     - Floorplan check script (macro orientation).

Review of the floorplan at the starting utilizations
----------------------------------------------------

The strip floorplan and the partition budgets were examined before the first
full layout run. Pin positions were computed through the contexts of the
strip, and the placed and clock-tree databases of the port and the switch
built with this floorplan were read with OpenDB and timed with OpenSTA at the
slow and fast corners on placement parasitics, with the SDC read again once
the tree exists. The switch's first global route of this floorplan was read
from its reports. The top's power grid was built alone on an empty die of
the strip's outline, because no top database of this floorplan exists yet.

No fault was found in the following. Every budget pair sums to 913 ps in the
functional mode and leaves 972 ps to the top between partitions in the shift
mode. All 2,352 switch-side pins of the four contexts face their switch pins
at the same height and on the same layer across 10.032 or 10.044 um of
channel. The minimum delays of each boundary share one hold window, and every
boundary output of the placed port and switch meets hold at the fast corner.
The port's mean clock arrival is 234.2 ps at the slow corner and 128.9 ps at
the fast one, and the switch's 212.3 ps and 117.0 ps, in the same ratio, so
a top delay that scales like the trees serves both corners. The top's die is 36,944 um2
against its goal of 37,000 um2, and the port's 4,696 um2 at 54.1% against
4,800 um2.

The Fix column gives what was done about each finding, or the proposed change
where the finding is still open. The last column names the run that shows the
result, by its number in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - The top's power grid asks for M8 straps 4.0 um wide, and the ASAP7
       technology allows at most 2.0 um on M8. Built on an empty die of the
       strip's outline, the grid stops with ``PDN-0107`` at the M8 strap, so
       the top's floorplan stage cannot finish.
     - high
     - Fixed. The top's M8 straps are 2.0 um wide and 1.0 um apart, the
       spacing of wide M8, with VDD and VSS in turn. Each rail has one strap
       every 6.0 um, 33% of the layer. Sign-off run 42 then found the 12 um M9
       straps over the 2 um limit of M9 (M9.W.5, 17 markers), so M9 now
       takes the same 2.0 um straps. The bumps keep their 12 um pads on the
       30 um lattice, and each pad's pin shapes are the two M9 straps of its
       rail that run under it. The floorplan stage stops if a pad covers
       fewer than two.
     - Sign-off run 43. Its grid check passes all seven items, and the static
       drop is 0.47% on VDD and 0.39% on VSS against 1.5%, fed over 72 VDD
       and 64 VSS pin shapes (36 and 32 bumps). Its DRC, which ran on 76 of
       the die's 378 windows, has no M8 or M9 width marker.
   * - DR-20
     - The west margin of 15.036 um is 313.25 M5 pitches, so in the gcw (R0)
       and lcw (MX) contexts every M5 pin of the port lands 24 nm off the
       top's M5 tracks. The port pin at 0.060 um, for example, lands at
       15.096 um, between the tracks at 15.084 and 15.132 um. The same
       offset puts the switch at 117.084 um, so its seven north-edge pins,
       ``clk`` among them, are off track as well. That makes 570 ring
       outputs, 112 control pins and 7 switch pins, and the top places the
       pins that face lcw's outputs at the same positions. The east
       contexts are on track.
     - medium
     - Fixed, with margins of the top's own. The strip geometry that the
       partitions read took the proposed 15.024 um (313 pitches). The top
       then set its end margins to 10.176 um (212 pitches), to make room for
       a 30.48 um north band within the die-area goal (Whitney-RBR
       implementation plan, Floorplan). The west ports stand at 10.176 um,
       the switch at 112.224 um (2,338 pitches) and the mirrored east ports
       at 166.344 um, which puts their pins on the top's tracks as well. The
       east station channel is 10.056 um and the die 268.536 um wide.
     - No check covers it. The routed top of run 43 has its partitions at
       these origins, and its detailed route ended without a violation. A
       floorplan check that maps every partition pin through its context
       onto the top's tracks on each layer would cover it.
   * - DR-21
     - The top's M6 straps are cut back only 1.0 um from the partitions'
       edges, so they still cross the middle 8 um of each station channel,
       and their rows are not those of the partitions. The top's straps
       start at 0.909 um in each 5.4 um pitch, and the straps of gcw and
       gccw start at 3.165 um, those of lcw and lccw at 2.019 um and those
       of the switch at 0.621 um. Of the 163 M6 switch-side pins of each
       port, 25 (north row) and 30 (south row) lie in the row of a top strap.
       Those 110 wires cannot cross their channel straight on M6 and must
       jog through M4, where 68% of the tracks carry pins. Inside the
       partitions, 49 of the port's 286 M6 signal pins and 106 of the
       switch's 652 lie in the rows of their own straps, 0.47 to 0.52 um
       from the strap end.
     - medium
     - Open. Keep the top's M6 straps out of the station channels along the
       whole span of the switch-side pins and feed the channel rows from
       the M7 straps through M5. Leave out of the pin slots every M6 track
       that lies in a row of a partition strap.
     - Not covered yet. The top's detailed route would show it as detours
       and spacing violations in the station channels.
   * - DR-22
     - The switch's share of the transfer-out path is 280 ps. In the
       switch's global route of this floorplan, 126 endpoints miss setup
       (worst −65.6 ps), and after repair the worst is −85.1 ps. The five
       worst paths all run from ``S_OUT`` to ``xout_flit`` pins of the east
       ports (bits 958, 981, 407, 950 and 974), and all 23 congestion
       regions lie in one 4 by 10 um patch inside the switch's south-east
       corner, beside lccw's high bits. The port's ``wr_*`` inputs keep at
       least 348 ps of slack on their 603 ps at the clock-tree stage.
     - medium
     - Fixed as proposed. The path is shared as switch 380 ps, top 30 ps
       and port 503 ps (Whitney-RBR implementation plan, Budgets), so the
       switch's ``xout_*`` output delay is 533 ps and the port's ``wr_*``
       input delay 410 ps. Columns of ``S_OUT`` fixed beside the queue-write
       pins were tried first. They met setup after the tree but overflowed
       at global route.
     - Run 26 routed the switch globally on the new budget with +10.9 ps of
       setup after repair. Sign-off run 45 of the switch meets setup on
       every output at SS (worst +10.2 ps, on ``gnt_swap[1]``), and sign-off
       run 46 of the port on every register (worst +4.6 ps, from
       ``pass_clear``). In the flat timing of run 43, ``xout_*`` takes
       274.2 ps outside the switch against 533 ps, and ``wr_*`` arrives at
       most 304.0 ps after the clock against 410 ps.
   * - DR-23
     - The port's share of the ring output path is 180 ps. At the clock-tree
       stage of the port with this floorplan, 246 of the 285 ring outputs
       miss it, the worst by 21.0 ps at the slow corner. The worst path is
       already as short as the cells allow. It holds the ``SDFHx1`` output
       (76 ps), the inverter that its inverted output needs (34 ps), one
       ``BUFx3`` and the ``BUFx2`` output buffer, 178 ps in all. Its ``P_OUT`` register
       is clocked 23 ps after the budgets' reference register, because
       ``P_OUT`` spreads as far as 49 um north and 39 um west of the clock
       pin.
     - medium
     - Not moved. The port keeps its 180 ps share, with a ``ring_out_*``
       output delay of 733 ps. The miss was read at the clock-tree stage on
       placement parasitics, and the routed port meets the share after its
       timing repair and ECO.
     - Sign-off run 46 of the port: all 285 ring outputs meet setup at SS in
       the functional mode, the worst (``ring_out_flit[38]``) by 8.9 ps.
       The top's share is timed by the flat run (runs/ records).
   * - DR-24
     - The switch outline is 44.064 by 66.15 um, 2,915 um2, against its goal
       of 2,350 um2, and its starting utilization is 37.8% against the 50%
       that the goal assumes. Its height cannot fall below 65.06 um, the two
       30.5 um spans of switch-side pins and the middle channel, so the goal
       leaves at most 36.1 um of width. The crossbar already needed 94% of
       M3 at 40 um (Whitney-RBR implementation plan, Floorplan), and at
       44 um the switch's global route of this floorplan uses 76% of M3 and
       ends with 29 overflows.
     - medium
     - Open, and no fix is proposed. The goal and the switch-side span
       cannot both hold, and the choice between them also moves the port's
       pin order and the top's die. The switch keeps its 44.064 by 66.15 um
       outline, and the miss is listed among the open sign-off items.
     - The switch's sign-off goal ``die_area_um2``. Sign-off run 45 reads
       2,914.8 um2 against 2,350 um2, the run's only open item.
   * - DR-25
     - The plan requires every top chain to end on a top register in the
       north band, because a chain that ends in a partition must reach the
       north edge in 193 ps (Whitney-RBR implementation plan, Budgets). The
       top's stitching threads the top's flops ahead of each port chain and
       drives ``scan_out`` from a port's ``scan_out`` pin, or for chains 1
       and 3 from the switch's, so all eight chains end in a partition.
       Chains 1 and 3 take at most two of the four chains of the west ports,
       so at least two chains end at a west port's control pins, about 76 um
       below the north edge and 150 um west of the ``scan_out`` pins above
       the east port. That wire of about 226 um takes 136 to 181 ps of the
       193 ps at 0.6 to 0.8 ps/um. The plan's minimum for the switch's
       ``scan_out`` also names a top flop as its receiver, and the stitching
       places none there.
     - low
     - Partly fixed. The top now threads each chain's share of its own
       flops behind the partition chains, and chains 0, 2 and 4 to 7 end on
       top flops. Chains 1 and 3 take a switch chain behind their port
       chain, which already brings them to 1,742 flops, and the balancing
       gives them none of the top's flops. Their ``scan_out`` pins are
       still driven from the switch's ``scan_out`` pins, through one
       repeater and the output buffer. The switch's pins lie about 50 um
       below the north edge and 82 um west of the top's ``scan_out`` pins.
       The switch's ``scan_out`` minimum still names a top flop as its
       receiver. Ending chains 1 and 3 on top flops as well remains open.
     - The flat timing of run 43. The switch's ``scan_out`` has 578.1 ps
       outside it against its 663 ps budget at the slow corner (84.9 ps of
       margin), and 79.5 ps against its 45 ps minimum at the fast corner.
       The scan check of run 43 shifts through all eight chains.
