Why the flow read better than sign-off, and the partitions rebuilt
=================================================================

This pass looked for the cause of the gap between the flow's own timing and
sign-off's on the top (run 43: the flow's final report −27.7 ps, sign-off
−46.2 ps, both at SS on the same routed design), rebuilt both partitions in
the main build with the flow of ``6e92553`` (runs 45 and 46), and tried the
changed ECO on the routed top of run 43 in side builds (runs 47 and 48).

The port budgets' reference register
------------------------------------

The SDC counts every port budget from the register nearest the mean clock
arrival, as the sign-off command's helper picks it while the SDC is read
(``at_mean_arrival``). Sign-off reads the SPEF first. Every flow stage read
the SDC first, before any wire was estimated or read, so its reference
register was the one nearest the mean on pin capacitances alone.

On run 43's final database and sign-off's SS SPEF, read in sta with one
corner:

.. list-table::
   :header-rows: 1

   * - Order
     - Reference register
     - Its midway arrival
     - Its late arrival
     - Worst setup
   * - SDC, then SPEF (the flow)
     - ``g_eject[2].u_station.xin_class[0]``
     - 322.7 ps
     - 349.5 ps
     - −27.7 ps
   * - SPEF, then SDC (sign-off)
     - ``u_regs.u_counters.port_word[8]``
     - 343.8 ps (the mean: 343.8 ps)
     - 368.0 ps
     - −46.2 ps

So every input path of the top read 18.5 ps better in the flow than at
sign-off. The same holds for the partitions' outputs, and it is the likely
cause of the port's −1.8 ps at sign-off against +1.8 ps in its final report
(runs 34, 38 and 41). ``flow/eco.tcl`` and ``flow/finish.tcl`` now read the
SPEF before the SDC. On run 43's route, the ECO's first report then reads
−23.8 ps where it read −18.3 ps. The top's global-route stage reads the SDC
again once the wires are estimated (``reread_constraints`` in
``flow/whitney_rbr/setup.tcl``); the partitions' stages are left as they are,
so that their routed databases stand.

The ECO's estimate of the nets it changes
-----------------------------------------

Run 43's ECO log says ``EST-0027 no estimated parasitics. Using wire load
models`` before every repair. The repair had read the SPEF, but set no
source for the nets it adds or changes, so those nets had no wire at all
(the platform has no wire load models). Its repair ended at +12.2 ps, and
the route of its changes gave −27.7 ps, the worst through two of its hold
buffers on ``ahb_haddr[4]`` (27 and 63 ps at SS on their routed wires).
``flow/eco.tcl`` now sets the placement as the source after reading the
SPEF (``est::set_parasitics_src placement``): the extracted nets keep their
SPEF, and the changed ones are estimated.

Run 47 is the changed ECO on run 43's route, in a side build at 4 threads
(the main build's ECO runs at 8), with the top's ECO hold buffers kept off
paths with less than 20 ps of setup slack (``eco_hold_setup_margin``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 43's ECO
     - Run 47
   * - Cells added, resized or moved
     - 196
     - 119
   * - Hold buffers
     - 84
     - 43
   * - Setup at the end of the repair (its estimate)
     - +12.2 ps
     - +13.2 ps
   * - Setup after the route, flow report
     - −27.7 ps (TNS −732.0)
     - −7.8 ps (TNS −31.8)
   * - Setup after the route, sign-off's order, SS alone
     - −46.2 ps (sign-off run 43)
     - −6.7 ps on 7 endpoints (TNS −23.3)
   * - Hold at FF, sign-off's order
     - +8.2 ps (sign-off run 43)
     - +7.6 ps
   * - Pins over the slew limit at SS
     - 23 (sign-off run 43)
     - 23, the same pins
   * - Route
     - 0 violations, 53 min at 8 threads
     - 0 violations, 99 min at 4 threads

The last figures of run 47 come from sta sessions of this pass on its
``5_3_eco.odb`` and ``eco.spef``, with the SPEF read before the SDC and one
corner loaded, as sign-off does; they are not a sign-off run. The seven
setup misses are all address-phase read paths into ``port_word``, from
``ahb_haddr[2]`` through the read-word decode (no hold buffer on them).

The slew misses
---------------

The 23 pins over 0.32 ns at SS are the same in runs 43 and 47, and every
slew repair left them: 22 ``event_pulse`` nets from the ports' edges in the
middle channel to the event registers in the north band, and one scan hop
(``net8311``, from hold buffer ``hold8319`` to ``hold8190``). Each joins two
pins some 53 um apart, and each is routed round the north port through a
station channel: 172 to 197 um of wire. ``event_pulse[15]`` has 7.0 kOhm and
37 fF (13 fF to ground, 24 fF coupling) in ``eco.spef``, which alone gives
about 290 ps of slew. The repair detects the miss on the SPEF, but buffers
along its own estimate of the net from the placement (53 um), finds nothing
to do and adds no repeater (26 nets "repaired", none changed, in a trial on
run 47's database).

The top's ECO touch-up now ends with ``mend_long_wire_slew``: for each net
with a pin over the limit, a routed wire and two pins, it follows the route
from pin to pin and puts a BUFx6f at its middle (all 23 middles fall in the
station channels, at x = 103 to 106 um and 163 to 166 um).

Run 48 is a second ECO round on run 47's routed database, extracted again,
in a side build at 4 threads. Its first attempt, with the whole touch-up,
stopped in the touch-up's ``repair_design`` with ``RSZ-0074`` (no tree from
the global routes for ``net6241``, the output of ``wire6249``, an earlier
repair's buffer). With the touch-up reduced to the slew mend, the round
changed 26 cells (one buffer to split loads, one cloned gate, one hold buffer, 23 slew
buffers), took the wires off 55 nets beside them, and routed to
0 violations in 84 min:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 47
     - Run 48
   * - Setup at the end of the repair (its estimate)
     - +13.2 ps
     - +9.1 ps
   * - Setup after the route, flow report
     - −7.8 ps (TNS −31.8)
     - −2.1 ps (TNS −4.2)
   * - Setup after the route, sign-off's order, SS alone
     - −6.7 ps on 7 endpoints
     - −2.3 ps on 5 endpoints (TNS −6.5)
   * - Hold at FF, sign-off's order
     - +7.6 ps
     - +7.3 ps
   * - Pins over the slew limit, SS and FF
     - 23 and 3
     - none

The five setup misses left are address-phase read paths into
``port_word`` and two counter write-enable paths into ``count``.

The top's ECO stage now runs two rounds (``ECO_ROUNDS_whitney_rbr`` in
``flow/flow.mk``): the second extracts the first round's result in a folder
of its own, repairs on that extraction with only the slew mend after the
repair, and routes again. Neither round has yet run in the main build.

The repair's estimate still reads 10 to 20 ps better than the route of its
changes (runs 47 and 48); the cause is not found yet.

Other items
-----------

- The ``macros`` check compared each partition's full abstract with the
  ring abstract that the top is laid out with. The top's configuration now
  names the ring abstracts, which the top's setup writes from the full ones;
  ``signoff run --only macros`` on run 43 then passes (11 of 12 items, the
  twelfth the stale pending row, now removed).
- ``port_buffers`` was tried again with signoff 1.6d on run 43 (``--only
  electrical``): it still takes the 1,710 feedthrough ports for ports that
  meet logic, so its ``tool:`` row stays.
- The scan self-test's broken-netlist case follows a chain through a
  partition, from its ``scan_in[k]`` to its ``scan_out[k]``. On run 43's
  netlists it now passes: chains 0 and 4 swapped, chain 2 cut at a top flop
  and chain 6 one flop short are each caught.
- The switch rebuilt from its floorplan (run 45) routed to a database that
  is the same file as run 40's (same SHA-256), at the same thread counts.
