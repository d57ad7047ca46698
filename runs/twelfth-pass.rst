The flow from a clean checkout: pins without access points in the ECO
=====================================================================

``make signoff`` of ``b919763`` from a clean checkout stopped in the ring
port's ECO::

   [ERROR DRT-1231] Pin u_queue.write_flit\[8\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 368 DRT-1231 without a pin in build/rbr_port/eco.log

and a one-line fault of the switch arbiter passed every test of CI. This
pass mended both and laid every level out anew from an empty build folder
with ``make -j2 signoff`` (runs 62 and 63). The machine came up without a
build folder, so nothing was carried over from runs 57 to 61.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Test
   * - ``2341c3f``
     - ``flow/route_access.tcl``: ``run_caught`` tees the router's messages
       into a string while it runs, and ``cells_without_access`` finds the
       cells of the pins that DRT-1231 names. The ECO read them back from
       the session's ``-log`` file, which OpenROAD writes in blocks: it
       held none of them yet. On DRT-1231 the ECO legalized the named cells
       again with a site of padding, took the wires off their and their
       neighbours' nets and routed again in the same session. The ECO's
       legalization of its own cells got the padding of one site on each
       side that placement and the clock tree stage use.
     - run 62 (below)
   * - ``0eb0d0e``
     - bench ``observer``: the first tie into each of the four queues after
       reset must go to the lower-numbered port (Interface specification,
       Transfer rules, rule 3), and the run ties into all four queues
     - the arbiter's pointer reset to ones fails the run (below)
   * - ``8d77a76``
     - ``make check-route-access`` (``tests/cases/route_access.tcl``), in
       CI after the port's placement: a DRT-1231 message raised as the
       router raises it, for the SE pin of a placed scan register with an
       escaped name, in a session with a ``-log`` file, must name that
       register; a pin of no cell must be an error, and messages without
       DRT-1231 must name no cell
     - with ``run_caught`` reading the ``-log`` file back, as the ECO did,
       the test fails on two of its five items
   * - ``f08a60f``
     - ``flow/eco.tcl`` saves its repaired, legalized and filled database
       as ``5_2_eco_placed.odb`` and runs the detailed route in sessions of
       their own (``flow/eco_route.tcl``). A session that meets DRT-1231
       adds the named cells to ``eco_no_access.txt`` and ends with exit
       code 3; the next session, on the same database, takes the wires off
       the nets of every listed cell and routes again, with every other
       wire kept. Four sessions at most.
     - probes on run 62's port (below); not yet run by ``make`` on every
       level

The arbiter's fault
-------------------

With ``pointer <= '1`` in place of ``'0`` in the reset of
``rtl/rbr_switch_arbiter.sv``, the first tie into each queue after reset
goes to the higher-numbered port of the other ring. The ``observer`` run's
ties were the first grants into gcw and lcw after reset, but it checked only
that the winners alternate. ``signoff run signoff/whitney_rbr.toml --only
design,bench -j 2`` on a scratch copy with the fault::

   fail run/test=observer: BENCH FAIL cycle 35: first tie into gcw after reset: lccw granted, not lcw

and on the unchanged RTL the run passes, with::

   [35] observer: 6 ties into gcw alternated, the first after reset to lcw
   [53] observer: 6 ties into lcw alternated, the first after reset to gcw
   [67] observer: 2 ties into gccw alternated, the first after reset to lcw
   [81] observer: 2 ties into lccw alternated, the first after reset to gcw

The function checks as CI runs them (``--only
lock,design,bench,coverage,mutants -j 2``) passed on ``8d77a76``: 100% of
lines and branches, mutants passed. No RTL changed.

The partitions (run 62)
-----------------------

``make -j2 signoff`` in a clean clone with ``build/`` linked to an empty
folder. It started at ``b919763`` and was stopped four minutes in, with the
port in global routing and the switch in detailed routing, and started
again at ``2341c3f``; the files that changed are read only by the ECO, so
the stages before it ran on the same inputs.

.. list-table::
   :header-rows: 1

   * - Stage (setup WNS at SS, hold at FF, ps)
     - ``rbr_port``
     - ``rbr_switch``
   * - Clock tree
     - −3.5, −7.6
     - +5.9, +8.0
   * - Global route, after repair
     - +8.4, +4.3
     - +10.3, +9.8
   * - Detailed route
     - 0 violations, 42.7 min at 8 threads
     - 0 violations, 33.8 min
   * - Before the ECO (extracted)
     - −16.9, +7.6
     - +6.3, +13.2
   * - ECO round 1
     - 20 cells; DRT-1231 (below), route again: +2.9, +9.3; 88 min
     - 11 cells, no DRT-1231: +8.8, +13.1; 18 min
   * - ECO round 2
     - 2 cells (estimate +2.4); DRT-1231, route again: −9.2, +9.0; 91 min
     - 
   * - Final report
     - −10.2, +8.5
     - +8.6, +13.1

Each of the port's rounds stopped in its first detailed route, about a
minute in and at 20% of the router's first pass, with DRT-1231 on an SE pin
of an untouched scan register: ``u_queue.write_flit[8]`` in round 1, as in
the reported run, and ``ring_out_flit[52]`` in round 2. The router's own
pin access step before it had found an access point for every pin
(``#stdCellPinNoAp = 0``). The ECO's remedy moved nothing (the register
already had a free site on each side) and found no wire to take off: the
router had taken the database's wires into its own copy of the design. The
second ``detailed_route`` of the session then began every net anew, with
7,842 violations after its first pass (the first route's: 7,844), and took
80 minutes at 8 threads to come clean. The route that the second round's
repair was judged on was thus gone, and the port's ``pass_clear`` paths lost
12 ps: ``_7369_`` (``NAND2x1``) now drives a 6.9 fF route at a slew of
162 ps, 207.6 ps of delay.

Sign-off (signoff 1.6d, every check, from the project root)::

   SIGNOFF FAIL rbr_port (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults
           fail setup/func/SS: -0.00818 ns (at least 0), pass_clear to ring_out_flit[58]$_DFF_P_/D; 4 of 5196 endpoints miss, by 0.01391 ns in all
   SIGNOFF OPEN rbr_switch (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbr_port``
     - ``rbr_switch``
   * - Setup at SS, hold at FF (func)
     - **−8.2 ps** (miss, 4 endpoints, TNS −13.9 ps), +7.5 ps
     - +8.5 ps, +13.1 ps
   * - Shift mode, ``scan_en`` timed: setup SS, hold FF
     - +2,344 ps, +7.5 ps
     - +2,546 ps, +13.1 ps
   * - Power, IR drop
     - 60.31 mW, 0.38%
     - 9.81 mW, 0.44%
   * - Placed cells, utilization
     - 10,984, 64.0%
     - 10,966, 48.2%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The switch's figures of run 62 went into ``runs/signoff.csv`` (``signoff
run --record --only bench,size,placement,routing,power,slack,constrained,exceptions,record``).
The port's stay those of run 59 until a port of the current flow meets
timing.

A route session of its own
--------------------------

The sign-off knowledge of this machine reports the same stop in an ECO's
detailed route on a routed block, on nets that the ECO had not touched,
cured by taking those nets' wires off and routing again. In the same
session that is not possible, since the database holds no wires once the
router has read it. The landing's ``flow/eco.tcl`` therefore routes in
sessions of its own.

Probe: the landing's ``flow/eco.tcl`` and ``flow/eco_route.tcl`` in a
scratch folder on run 62's port round-2 input (its ``5_route.odb`` and
``5_route.spef``, the result of round 1), ``ECO_ROUND=2``, route threads 4::

   5_2_before_eco: setup WNS 2.4 ps TNS 0.0 ps (slow), hold WNS 9.1 ps (fast)
   == 23:44:36 the repair added, resized or moved 2 cells
   == 23:44:36 detailed route, session 1
   == 23:44:51 0 cells without pin access before: took the wires off 0 nets
   [ERROR DRT-1231] Pin ring_out_flit\[52\]$_DFF_P_/SE does not have access point
   == 23:47:10 no access point on a pin of ring_out_flit\[52\]$_DFF_P_
   == 23:47:11 detailed route, session 2
   == 23:47:26 1 cells without pin access before: took the wires off 5 nets
   == 00:25:54 detailed route left 0 violations, every port's net on its pin
   5_3_eco: setup WNS 9.9 ps TNS 0.0 ps (slow), hold WNS 9.7 ps (fast)

Session 1 stopped on the same pin as run 62's round 2. Session 2 started
from 163 violations after the router's first pass (run 62's second route:
7,558) and routed clean in eight passes, 38.5 min at 4 threads on a machine
that the top's route shared. Where run 62's round 2 ended at −9.2 ps of
setup, the probe ended at +9.9 ps, above the repair's estimate of +2.4 ps.

The same probe at the flow's 8 route threads (a second scratch folder)
ended with the same figures: session 1 on the same pin, session 2 clean in
eight passes and 24.2 min, setup +9.9 ps, hold +9.7 ps.

The 4-thread probe's database was then finished (``flow/finish.tcl``,
final report setup +6.1 ps, hold +9.1 ps), streamed out (``flow/gds.py``)
and signed off from the scratch folder, with run 62's other port files::

   SIGNOFF PASS rbr_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +6.3 ps at SS, hold +8.9 ps at FF, shift mode +2,357 ps and +8.9 ps,
60.31 mW, IR drop 0.38%, DRC and router violations 0. The lock is N/A there
only because the scratch folder has no lock beside it. This layout is a
probe and not a flow run: its first ECO round is run 62's, made by the
in-session second route of ``2341c3f``.

The top (run 63)
----------------

The same ``make`` went on to the top on run 62's partitions (flow of
``2341c3f``, 12 route threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - Clock tree
     - +5.1 ps
     - +8.0 ps
     - synthesis to the tree in 5 min
   * - Global route, after repair
     - +17.1 ps
     - −45.1 ps
     - 
   * - Detailed route
     - 
     - 
     - 0 violations in 19.6 min
   * - Before the ECO (extracted)
     - −7.3 ps
     - −26.7 ps
     - 
   * - ECO round 1
     - +13.6 ps
     - +3.4 ps
     - 235 cells, no DRT-1231, 0 violations, 13 min

It was stopped at 00:17 in its second ECO round, to give the machine to the
probe above: it stands on run 62's port, whose views change with the
port's next run, so the top must be laid out again in any case.

What is open
------------

- ``make`` from ``f08a60f`` on has not run on every level. Run 62's port
  misses setup by 8.2 ps at sign-off, from the in-session second route of
  ``2341c3f``; the probe of ``f08a60f`` on its second round passed
  sign-off, but both port rounds and the top need the flow run.
- The top of the current flow has not been signed off: run 63 stands on
  run 62's port and was stopped in its second ECO round.
- The figures of the last signed-off layouts (runs 59 and 61) stay in the
  README's table, marked with their runs; ``make`` does not build them.
- Why the router finds no access point for a pin whose access it had just
  analysed, and only in the first route of an ECO session, was not found.
