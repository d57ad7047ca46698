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
     - Not reachable from the top-level pins, so no test in this repository
       covers it yet. Listed as pending.
   * - DR-18
     - The plan turned the SRAMs by 90 degrees. ASAP7 is a FinFET process, so
       the turned bit cells' gates would lie across the standard cells' gates,
       which the process does not allow, and no abstract-level check sees it.
     - high
     - SRAMs only in R0, R180, MX or MY, upright in one line with at least
       15 um of rows beside each pin edge. The port rows are sized from that.
     - Floorplan check script (macro orientation).
