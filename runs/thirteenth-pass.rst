The current flow on every level
===============================

The twelfth pass mended the ECO's reading of pins without access points
and moved the ECO's detailed route into sessions of its own
(``f08a60f``), but no ``make`` run had used that flow on every level. This
pass ran it: the partitions in runs 64 and 65, the top in run 66. No RTL
changed.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``681d0ba``
     - ``flow/flow.mk``: each further ECO round moves the level's
       ``5_3_eco.odb`` into its own folder, and the last round's copy comes
       back through a ``.part`` file and a rename
     - Run 64 was cut by a stop inside the port's second ECO round. The
       first round had already written ``5_3_eco.odb``, newer than
       ``eco.sum``, so a later ``make`` would have taken the first round's
       result for the finished repair. Now the target exists only once
       every round has run.
   * - ``d7a03c4``
     - ``flow/whitney_rbr/setup.tcl``: the top's slew mend parts a net's
       loads into far and near loads about the driver and the farthest
       load (``far_sinks``), and its buffer drives only the far ones
     - Run 65's first top ECO round (below) ended at −190.2 ps of setup
       from −64.8 ps before it

The partitions (runs 64 and 65)
-------------------------------

Run 64 was ``make -j2 signoff`` at ``a5c3ea6`` in a clean clone, on run
62's routed partitions (the files that changed after run 62 are read only
by the ECO and the stages after it). It was cut by a stop in the port's
second ECO round. Run 65 went on from its folder: the port's second round
with the commands of ``flow/flow.mk``'s ``eco_round`` recipe, run by hand
(``ECO_ROUND=2``, 8 route threads), since the interrupted ``make`` had left
the first round's database as its target (mended in ``681d0ba``); then
``make -j2 gds abstract``. The switch's ECO of run 64 wrote a database
equal in content to run 62's, so ``make`` ran no later switch stage again.

.. list-table::
   :header-rows: 1

   * - Stage (setup WNS at SS, hold at FF)
     - ``rbr_port``
     - ``rbr_switch``
   * - Before the ECO (extracted, run 62's route)
     - −16.9 ps, +7.6 ps
     - +6.3 ps, +13.2 ps
   * - ECO round 1 (run 64)
     - 20 cells. Route session 1 stopped on DRT-1231 at
       ``u_queue.write_flit[8]``'s SE pin; session 2 took the wires off its
       5 nets and routed clean from 481 violations in 23 min at 8 threads:
       −6.1 ps, +8.6 ps
     - 11 cells, one route session: +7.4 ps, +13.1 ps
   * - ECO round 2 (run 65)
     - extracted −12.2 ps; 22 cells, one route session, 0 violations in
       13 min: +9.0 ps, +8.6 ps
     - 
   * - Final report
     - +10.1 ps, +7.9 ps
     - (run 62) +8.6 ps, +13.1 ps

Sign-off (signoff 1.6d, every check, from the project root, ``-j 4``)::

   SIGNOFF PASS rbr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN rbr_switch (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbr_port``
     - ``rbr_switch``
   * - Setup at SS, hold at FF (func)
     - +10.0 ps (``ring_in_valid`` to ``slot_valid``), +8.0 ps
       (``ring_out_flit[45]`` to ``scan_out[0]``)
     - +8.5 ps, +13.1 ps
   * - Shift mode, ``scan_en`` timed: setup SS, hold FF
     - +2,340 ps, +8.0 ps
     - +2,546 ps, +13.1 ps
   * - Power (TT, workload), IR drop
     - 60.32 mW, 0.38% (VDD)
     - 9.81 mW, 0.44% (VSS)
   * - Die area against its goal
     - 4,695.6 of 4,800 um2
     - **2,914.8 of 2,350 um2 (open)**
   * - DRC, router violations
     - 0, 0
     - 0, 0

The port's figures went into ``runs/signoff.csv`` (``signoff run
--record --only bench,size,placement,routing,power,slack,constrained,exceptions,record``);
the switch's rows there, from run 62, hold the same layout.

The top (runs 65 and 66)
------------------------

Run 65's ``make`` laid the top out anew on the new port's views (flow of
``681d0ba``, 12 route threads). Its first ECO round::

   5_2_before_eco: setup WNS -64.8 ps TNS -1239.3 ps (slow), hold WNS -12.7 ps (fast)
   5_3_eco: setup WNS -190.2 ps TNS -42419.7 ps (slow), hold WNS 6.2 ps (fast)

The worst path ran from ``reset_local_n`` through net5599 into the
counters. Before the round, net5599's driver ``max_length5607`` had one
load beside it (``max_length5606``, on that path) and five 54 um to the
south. The slew mend put its buffer ``slew_mend_116863`` at the middle of
all six loads, which legalization set 46 um south, and the near load's
route then went down and back: 139.9 ps in the new buffer and 135.5 ps in
``max_length5606``. The repair's own estimate had read +12.2 ps. The
second round, which repairs by sizes and threshold voltages alone, started
from −190.2 ps, and the run was stopped there.

With ``d7a03c4`` the top ran again from its floorplan (run 66, ``make -j2
gds abstract``); every stage before the ECO gave the figures of run 65.

The top of run 66 on the same partitions:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - Placement
     - −5.1 ps
     - −8.5 ps
     - 
   * - Clock tree
     - +5.9 ps
     - +8.2 ps
     - 
   * - Global route, after repair
     - −30.3 ps
     - −13.1 ps
     - −136.4 ps before repair
   * - Detailed route
     - 
     - 
     - 0 violations in 17.4 min at 12 threads
   * - Before the ECO (extracted)
     - −64.8 ps
     - −12.7 ps
     - the counter write path, ``ahb_write_data[1]`` into ``count[2][161]``
   * - ECO round 1
     - −35.8 ps
     - +5.9 ps
     - 47 slew mends, 204 cells, wires off 1,914 nets beside them, one
       route session, no DRT-1231, 17.4 min
   * - ECO round 2 (sizes and threshold voltages)
     - extracted −35.8 ps; its report −22.4 ps
     - +5.5 ps
     - 31 cells, one route session, 15.7 min
   * - ECO round 3 (sizes and threshold voltages)
     - extracted −6.3 ps; its report −22.6 ps
     - +5.5 ps
     - 14 cells, one route session, 12.8 min
   * - Final report
     - 0.0 ps
     - +8.0 ps
     - 

Each round's closing report and the next round's extraction of the same
database differ (−22.4 ps against −6.3 ps after round 2). The closing
report is made in the route session, on constraints read before the
route; why the two differ was not looked into further. Sign-off reads
the final database on its own.

Sign-off (signoff 1.6d, every check, from the project root, ``-j 8``)::

   SIGNOFF FAIL whitney_rbr (not signed off): 26 passed; failed: electrical, record; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults
           fail slew/func/SS: 10 pins over; worst slew_mend_07083/A 0.4762 ns (at most 0.32), slew_mend_17084/A 0.4492 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst slew_mend_07083/A 0.3482 ns (at most 0.32), slew_mend_17084/A 0.3403 ns (at most 0.32)
           fail cell_area_um2: 2274.6, recorded as 2332.1 (within 46.6)

- Slack passed: setup +0.05 ps at SS (``u_regs.ahb_write_register[2]`` to
  ``u_regs.u_counters.count[2][161]``), hold +7.6 ps at FF
  (``ahb_hwdata[4]`` to ``u_regs.ahb_write_data[4]``); shift mode setup
  +4,149 ps, hold +7.6 ps.
- ``electrical``: 10 pins over the slew limit at SS and 2 at TT (the same
  items in the shift mode), each the input of a slew-mend buffer. On
  ``_01172_`` (``u_config_east.rtt_local_q[2]``'s QN, one load beside the
  flop and one 54 um north) the far group of ``d7a03c4`` is that one load,
  so the buffer went beside it and the flop drove the whole wire; rounds 2
  and 3 each put one more buffer there. ``_00005_``
  (``ig_inhibit_q[2]``) is the same. **A miss of this run.** Capacitance
  passed at every corner. ``port_buffers`` is the pending ``tool:`` row.
- ``record``: the top's cell area against run 61's recorded figure. The
  top's figures of run 66 were then recorded (``--record`` as for the
  port), so ``runs/signoff.csv`` now holds run 66's top.
- ``drc``: 502 M4.W.3 markers, the pending ``tool:`` row; ``make
  check-sram-markers`` finds every one on an SRAM's own supply pins.
- ``levels``: the switch's sign-off is OPEN (its die area).
- Power 262.3 mW (TT, workload), IR drop 0.47% on VDD and 0.39% on VSS.

``235bc5b`` puts the mend's buffer halfway between the driver and the far
loads' middle, which halves the driver's wire as well as the buffer's, as
the two-pin mend does along the route. A dry run of the mend on run 66's
routed top (``mend_long_wire_slew 1``) places ``_01172_``'s buffer at
(209.65, 81.81) and net5599's at (205.27, 82.14), with ``max_length5606``
still on its driver.

Run 67 (``make -j2 gds abstract`` at that commit, the top from its
floorplan; every stage before the ECO gave run 66's figures) ended its
first ECO round at −31.3 ps of setup and +5.3 ps of hold (196 cells, 48
slew mends, one route session, 19.3 min), and its second round mended
``_01172_`` again. The straight halfway point of the first round's buffer
lay inside ``u_port_gccw`` (the flop in the middle channel at y 55, its
far load at y 109), and legalization set the buffer back beside the far
load (y 108.5); that of ``_00005_`` went back beside its flop (y 55.4).
``a6202b1`` puts the buffer at the middle of the routed path from the
driver to the far loads' middle, as the two-pin mend does, and splits the
route where a branch meets a segment, without which no path was found on
a net with several loads. A dry run on the routed top of runs 66 and 67
places all 47 mends along their routes: ``_01172_`` at (258.63, 81.99),
east of ``u_port_gccw``; ``_00005_`` at (103.26, 87.52) and net5599 at
(164.13, 100.58), in the station channels. Run 67 was stopped in its
second ECO round to start run 68.

Run 68 (``make -j2 gds abstract`` at ``dc1cb63``, the top from its
floorplan, stages before the ECO as in run 66) placed all 47 first-round
mends along their routes as in the dry run (``_01172_`` at (258.63,
81.99), ``_00005_`` at (103.26, 87.52)). Its first round routed clean in
one session and ended with a closing report of −51.1 ps of setup and
+5.9 ps of hold, on the counter write path (``ahb_write_data[1]`` into
``count[2][161]``, 154.0 ps in ``wire5409``). The second round's mend took
no further net (0 buffers). The run was stopped by this landing at the
start of its second round; ``a6202b1`` has no sign-off.

The own checks on runs 65 and 66 (``make white-box check-reset
check-floorplan check-scan check-targets check-feedthrough
check-sram-markers check-selftest flat-timing``, the last three again once
the top's sign-off had written its markers): white-box, four-state
reset, floorplan, scan shift (eight chains of 1,741 to 1,742 flops),
targets, feedthrough buffers (1,710 of 1,710) and SRAM pin markers (502
of 502 on supply pins) passed, as did every self-test. Flat timing
(``make flat-timing``) failed on one partition budget::

   func setup at slow: u_port_lcw ig_inhibit (input) over budget, outside 344.9 ps at ig_inhibit against 300.0 ps, slack 94.2 ps at ig_inhibit

Its driver is ``ig_inhibit_q[2]``, whose net ``_00005_`` the slew mend
buffered at the far end. Flat func setup 0.0 ps and hold +7.6 ps, shift
setup +3,170.6 ps and hold +7.6 ps. ``make signoff`` runs these checks
after the three sign-offs; here the three ran by hand in parallel, each
with its own ``--out``, and ``build/signoff/whitney_rbr`` was linked to the
top's folder for ``check-sram-markers``.

What is open
------------

- The top of run 66 misses the slew limit at 10 pins at SS (worst 0.476
  ns), from the slew mend of ``d7a03c4``; ``235bc5b`` did not mend it
  (run 67), and ``a6202b1`` has run one ECO round (run 68, −51.1 ps in
  the round's closing report) and no sign-off. Its setup at SS is
  +0.05 ps.
- The slew mend lives in ``flow/whitney_rbr/setup.tcl``, which every top
  stage reads, so each change to it lays the top out again from its
  floorplan (25 min before the ECO) though only the ECO uses it.
- Flat timing fails the budget of ``u_port_lcw``'s ``ig_inhibit`` input
  (344.9 ps against 300 ps) on run 66.
- The record check failed on the top's cell area against run 61's
  figure; the figures of run 66 are now recorded.
- The two ``tool:`` rows of the top (``port_buffers``, M4.W.3) still fail
  in signoff 1.6d; their own checks pass on run 66.
- The switch's die area and starting utilization.
- The ECO's closing report differs from the next round's extraction of
  the same database (run 66, round 2: −22.4 ps against −6.3 ps).
- Why the router finds no access point for a pin in an ECO's first route
  session was not found.
- The port's second ECO round of run 65 was run by hand with the
  recipe's commands; ``make`` itself now runs both rounds again after such
  a stop (``681d0ba``), which no run has yet shown.
