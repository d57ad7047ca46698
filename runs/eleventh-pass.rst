Scan enable buffered and delayed, the clock pin joined: carry rounds on runs 57 and 58
========================================================================================

The tenth pass left the flow fixes for the ``scan_en`` port buffer
(``15a14df``) and for port nets off their pins (``ccb5855``) committed but
not laid out, and the scan enable's tree missing hold at the top. A new
layout from synthesis would have taken about five hours for the three
levels, so this pass carried the fixes into the routed databases of runs 57
and 58 by one more ECO round of the current ``flow/eco.tcl`` on each level
(``flow/carry.mk``, outside the flow and CI). The build folder of runs 57
and 58 was still on the machine.

What changed in the flow
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - ``c260e62``
     - ``flow/eco.tcl``: ``buffer_scan_enable_port`` puts a ``BUFx4f`` on the
       ``scan_en`` port where the port net still meets its loads;
       ``delay_scan_enable`` lifts the functional case analysis on
       ``scan_en`` in the session, sets setup from it aside there (the
       shift mode's 10 ns sets its setup), and adds delay cells at the root
       of the scan enable's tree until hold from ``scan_en`` keeps 15 ps at
       SS and FF. ``flow/carry.mk``: one more ECO round on a routed level,
       then its final database, GDS, picture and, for a partition, its
       views one corner a session. The partitions' shift budget for
       ``scan_en`` is 6.5 ns (SDC and sign-off configuration).
   * - ``297f4ef``
     - ``flow/whitney_rbr/setup.tcl``: the slew mend also splits a net with
       several loads, by a buffer at the middle of the loads;
       ``flow/eco.tcl`` runs the mend first, on the extracted wiring,
       before any repair.

Both ECO steps do nothing on a level that has its port buffer and meets
hold on ``scan_en``, so a layout made anew by the flow takes them in its own
ECO stage only where they are needed.

Before the carry rounds, a probe session on run 58's final top (its SPEF,
placement estimates for new nets) gave::

   scan_en hold in the shift mode: -40.2 ps at SS, -29.9 ps at FF, 0 delay cells at the root
   scan_en hold in the shift mode: -8.1 ps at SS, -14.2 ps at FF, 1 delay cells at the root
   scan_en hold in the shift mode: 85.5 ps at SS, 30.2 ps at FF, 2 delay cells at the root

and on run 57's switch the port buffer alone (``+75.1`` and ``+72.5`` ps).

The partitions (run 59)
-----------------------

``make -f Makefile -f flow/carry.mk carry-rbr_port CARRY_ROUND=3
ROUTE_THREADS=7`` and ``carry-rbr_switch CARRY_ROUND=2 ROUTE_THREADS=7``
side by side at ``c260e62``, on run 57's ECO results.

.. list-table::
   :header-rows: 1

   * - Step
     - ``rbr_port``
     - ``rbr_switch``
   * - Port buffer
     - ``scan_en`` met 2 pins, ``BUFx4f`` put on the port
     - ``scan_en`` met 11 pins, ``BUFx4f`` put on the port
   * - ``scan_en`` hold, shift mode (estimate)
     - +149.9 ps SS, +157.7 ps FF, no delay cell
     - +75.1 ps SS, +72.5 ps FF, no delay cell
   * - Cells added, resized or moved
     - 1
     - 2
   * - Detailed route
     - 0 violations, then ``clk`` found off its port pin, routed again, 0
       violations and every port net on its pin
     - 0 violations, every port net on its pin
   * - ECO round
     - 29.6 min
     - 15 min
   * - Final report (setup SS, hold FF)
     - +8.5 ps, +4.0 ps
     - +10.6 ps, +13.4 ps

The port's pin check found ``clk`` again, as in run 57: the first detailed
route of the round left the port pin of ``clk`` off its wire and reported
no violation. The check took the wire off and the second route joined it.
Rerouting the clock's entry moved the port's hold from +8.5 ps to +4.0 ps in
the final report.

Sign-off (signoff 1.6d, every check, from the project root; the first run of
each with ``--record`` failed only on the pending rows under which nothing
failed any more, which were then removed, and the runs below are the second)::

   SIGNOFF PASS rbr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN rbr_switch (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbr_port``
     - ``rbr_switch``
   * - Setup at SS, hold at FF (func)
     - +7.8 ps, +5.2 ps
     - +10.2 ps, +13.4 ps
   * - Shift mode, ``scan_en`` timed: setup SS, hold FF
     - +2,170 ps (``scan_en`` to ``ring_out_flit[197]``), +5.2 ps
       (``scan_out[0]``)
     - +2,644 ps, +13.4 ps
   * - Power, IR drop (VDD, VSS)
     - 60.25 mW, 0.38%, 0.33%
     - 9.84 mW, 0.39%, 0.45%
   * - Timed endpoints
     - 14,007
     - 9,408

The switch is open only on its die-area goal (2,914.8 um2 against 2,350).
``runs/signoff.csv`` holds both partitions' figures of run 59.

The top on run 59 (run 60)
--------------------------

``carry-whitney_rbr CARRY_ROUND=4 ROUTE_THREADS=12`` at ``c260e62`` on run
58's final ECO result, with run 59's views. The round kept connections
(sizes and threshold voltages only, as every top round from the second)::

   5_2_before_eco: setup WNS 18.1 ps TNS 0.0 ps (slow), hold WNS 8.0 ps (fast)
   scan_en meets its port buffer wire7055
   scan_en hold in the shift mode: -40.2 ps at SS, -29.9 ps at FF, 0 delay cells at the root
   scan_en hold in the shift mode: -6.7 ps at SS, -13.1 ps at FF, 1 delay cells at the root
   scan_en hold in the shift mode: 90.9 ps at SS, 32.6 ps at FF, 2 delay cells at the root
   detailed route left 0 violations, every port's net on its pin
   5_3_eco: setup WNS 18.3 ps TNS 0.0 ps (slow), hold WNS 8.0 ps (fast)

The ECO took 22 min; the final report read +18.3 ps and +7.7 ps.

Sign-off of run 60 (``--record``)::

   SIGNOFF FAIL whitney_rbr (not signed off): 26 passed; failed: levels; open: drc, electrical

- Setup +18.3 ps at SS, hold +8.0 ps at FF; shift mode hold +22.0 ps at SS
  and +8.0 ps at FF, neither on ``scan_en`` any more; 262.1 mW; IR drop
  0.39% (VSS) and 0.47% (VDD).
- ``levels`` read the partitions' first sign-off reports, which had failed
  on the stale pending rows.
- ``drc``: 502 M4.W.3 markers (pending ``tool:`` row).
  ``make check-sram-markers`` on this DRC::

     read 134912 markers from build/signoff/whitney_rbr/drc/violations.txt, 502 of M4.W.3
     502 markers of M4.W.3: 502 on supply pins, 0 elsewhere (0 on a signal pin, 0 in an SRAM on no supply pin, 0 off the SRAMs)
     SRAM PIN MARKERS PASS

  and on the port's (28,725 markers, none of M4.W.3).
- ``electrical``: the ``port_buffers`` ``tool:`` row (1,710 ring ports on a
  partition pin; ``make check-feedthrough`` passes on all 1,710), and five
  pins over the slew limit on one net, ``net5718`` (``_11182_/A`` at
  0.3955 ns at SS against 0.32 ns). The same net has the same 180.6 um route
  in run 58's final database. ``max_length5726`` drives it to five loads
  53 um away. No top ECO round had repaired it: from the second round on
  ``repair_design`` stops with RSZ-0074, and the slew mend after it took
  only two-pin nets and, behind ``repair_design``, no longer saw the net as
  a violator. ``297f4ef`` mends it (run 61).

``make check-scan`` on run 60's netlists: all eight chains shift, 1,741 and
1,742 flops, 13,932 in all, inverted as the integration guide's table says.

Flat timing of run 60 (``scripts/flat_timing.py --out /var/cache/rel/flat60``,
the three levels' final netlists and SPEF)::

   Mode   Check  Corner  WNS ps  TNS ps  Failing  Endpoints  Result
   func   setup  slow      18.3     0.0        0      30786  pass
   shift  setup  slow    3037.5     0.0        0      44750  pass
   func   hold   fast       8.0     0.0        0      30786  pass
   shift  hold   fast       8.0     0.0        0      44750  pass

   Check  Corner  Endpoints  Shortest ps  Longest ps  Pin arrival ps  Slack ps  Worst endpoint                               scan_en at the pin
   setup  slow        13964        201.5      2836.8          4376.4    3037.5  u_port_lcw/ring_out_flit[197]$_DFF_P_/SE     settle 2586.1 before the edge
   hold   fast        13964         73.1      1282.5           187.7      29.5  u_regs.u_counters.count[2][60]$_DFFE_PP_/SE  change 158.2 after the edge at the earliest

The scan enable now meets hold by 29.5 ps at FF, and its longest insertion
grew from 2,642.9 ps to 2,836.8 ps with the two delay cells at the root. It
reaches the partitions' ``scan_en`` pins at most 5,644.8 ps after the mean
clock arrival at SS (``u_port_lcw``), within their 6.5 ns shift budget.
``pass_clear`` of ``u_port_gcw`` and ``u_port_lcw`` now uses 343.6 and
344.0 ps of its 350 ps budget (run 58's second round: 359.8 ps).

The top after the slew mend (run 61)
------------------------------------

``carry-whitney_rbr CARRY_ROUND=5 ROUTE_THREADS=12`` at ``297f4ef`` on run
60::

   slew mend: net5718, 5 loads, buffer at their middle (204.50, 54.53)
   scan_en hold in the shift mode: 85.1 ps at SS, 29.2 ps at FF, 0 delay cells at the root
   the repair added, resized or moved 5 cells
   detailed route left 0 violations, every port's net on its pin
   5_3_eco: setup WNS 18.3 ps TNS 0.0 ps (slow), hold WNS 7.9 ps (fast)

The round took 32 min; the final report read +18.3 ps and +7.9 ps.

Sign-off of run 61: the ``--record`` run failed only on the slew row, under
which nothing failed any more; with the row removed, the second run
(``build/signoff/whitney_rbr``) gave::

   SIGNOFF OPEN whitney_rbr (not signed off): 27 passed; open: drc, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

- Setup +18.3 ps at SS, hold +7.9 ps at FF, shift hold +21.8 ps at SS and
  +7.9 ps at FF, 262.1 mW, IR drop 0.47% (VDD) and 0.39% (VSS); every
  ``electrical`` item passes but ``port_buffers``.
- ``drc``: the same 502 M4.W.3 markers; ``make check-sram-markers``: all
  502 on SRAM supply pins. ``make check-feedthrough``: all 1,710 ports on
  a partition port buffer. ``make check-scan``: all eight chains shift.
- ``levels``: open on the switch, whose own verdict is OPEN on its die area.
- ``record``: 18 of 18 items against the figures that the first run wrote.

Flat timing of run 61 (``--out /var/cache/rel/flat61``)::

   Mode   Check  Corner  WNS ps  TNS ps  Failing  Endpoints  Result
   func   setup  slow      18.3     0.0        0      30786  pass
   shift  setup  slow    3037.5     0.0        0      44750  pass
   func   hold   fast       7.9     0.0        0      30786  pass
   shift  hold   fast       7.9     0.0        0      44750  pass

   Check  Corner  Endpoints  Shortest ps  Longest ps  Pin arrival ps  Slack ps  Worst endpoint                               scan_en at the pin
   setup  slow        13964        201.5      2836.6          4377.5    3037.5  u_port_lcw/ring_out_flit[197]$_DFF_P_/SE     settle 2585.0 before the edge
   hold   fast        13964         73.1      1282.3           188.3      30.0  u_regs.u_counters.count[2][60]$_DFFE_PP_/SE  change 158.3 after the edge at the earliest

The integration guide's test procedure takes its scan-enable times from
this run.

What is open
------------

- The two ``tool:`` rows of the top (``port_buffers``, M4.W.3), with their
  own checks passing, and the switch's die-area goal.
- The signed-off layout is runs 57 and 58 with carry rounds; ``make`` from
  this commit lays every level out anew, which has not been run.
- The scan enable's tree is the chain of buffers that ``repair_design``
  built (2.8 ns at SS); it meets the shift mode but is no balanced tree.
- The counter write path, the top's worst before the ECO in run 58.
