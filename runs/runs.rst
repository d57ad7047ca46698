Runs
====

One row for each run of the flow that decided something. WNS and TNS are
setup slack at the slow corner (SS, 0.63 V, 100 C, 5% derates, 28 ps
uncertainty) and hold is at the fast corner, at the stage that the row names
(before the clock tree up to run 6). Overflow is the global router's total,
and DRC counts the detailed router's violations. Cells count every
placed instance, taps included. A record of each run is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - all
     - synthesis, ``N_CLASSES`` 3
     - 
     - 
     - 
     - 
     - 
     - 6,381 / 7,028 / 15,329
     - 
     - first synthesis
   * - 2
     - ``rbr_port``
     - placement
     - −532.2
     - −6,194.4
     - 
     - 
     - 
     - 
     - 
     - strap paths
   * - 3
     - ``rbr_port``
     - global route
     - 0.0 at placement
     - 0.0
     - −11.6
     - 5,573
     - not run
     - 8,260
     - 1,461 cells, 50% utilization
     - trial placement
   * - 4
     - ``rbr_switch``
     - global route
     - −0.7 (−22.5 at global route)
     - −0.7 (−201.7)
     - −1.8
     - 0
     - not run
     - 10,924
     - 1,305 cells, 40% utilization
     - trial placement
   * - 5
     - ``whitney_rbr``
     - placement
     - −2.5
     - −21.0
     - −2.1
     - 
     - not run
     - 15,238
     - 2,469 cells
     - trial placement
   * - 6
     - ``rbr_port``
     - placement checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - placement checks
   * - 7
     - ``rbr_port``
     - detailed route, 48.6 um tall
     - 
     - 
     - 
     - 37 to 63
     - stopped, DRT-0255
     - 
     - 
     - first route
   * - 8
     - ``rbr_port``
     - detailed route, SRAMs on the track grid
     - −56.0 at global route
     - −2,225.5
     - −32.9
     - 6 to 63
     - 4,620 after round 2, stopped
     - 
     - 
     - first route
   * - 9
     - ``rbr_switch``
     - routed and extracted
     - −36.2
     - −102.9
     - −7.1
     - 0
     - 0
     - 12,168 before fill
     - 1,388 cells
     - first route
   * - 10
     - ``rbr_switch``
     - routed, GDS, sign-off run
     - −29.2 (sign-off)
     - 
     - −9.4 (sign-off)
     - 0
     - 0
     - 13,932
     - 1,541 cells, 33.6% utilization
     - first route
   * - 11
     - ``rbr_port``
     - detailed route, 59.4 um tall
     - −14.3 at global route
     - −204.8
     - −26.7
     - 0
     - 320 after round 20, running
     - 
     - 
     - first route
   * - 12
     - ``whitney_rbr``
     - global route on provisional port views
     - −189.5 at global route (−21.2 after the tree)
     - −53,386.3
     - −33.5
     - 13,331 (M3 8,044)
     - not run
     - 14,946 after the tree
     - 17% utilization
     - first route
   * - 13
     - ``rbr_port``
     - routed, ECO, GDS, sign-off run
     - −22.4 (sign-off)
     - 
     - −4.7 (sign-off)
     - 0
     - 0
     - 14,694
     - 1,871 cells, 51.2% utilization
     - second route
   * - 14
     - ``rbr_switch``
     - routed, ECO, GDS, sign-off run
     - −8.3 (sign-off)
     - 
     - +1.9 (sign-off)
     - 0
     - 0
     - 15,064
     - 1,542 cells, 33.6% utilization
     - second route
   * - 15
     - ``whitney_rbr``
     - global route on provisional views, 50 rounds
     - −348.4 at global route
     - −88,340.6
     - −65.4
     - 0
     - not run
     - 
     - 
     - second route
   * - 16
     - ``whitney_rbr``
     - retimed configuration, global route on provisional views
     - −358.8 at global route
     - −162,025.9
     - −41.4
     - 
     - not run
     - 
     - 
     - second route
   * - 17
     - ``whitney_rbr``
     - copies fixed in the middle channel, global route on provisional views
     - −186.3 at global route
     - −29,927.0
     - −79.3
     - 
     - not run
     - 
     - 
     - second route
   * - 18
     - ``whitney_rbr``
     - detailed route on the routed partitions' views, stopped
     - −81.5 at global route after repair (−130.7 before)
     - −22,216.6
     - −47.3
     - 0
     - 244 after round 12, stopped
     - 
     - 
     - second route
   * - 19
     - ``rbr_port``
     - ECO from a separate extraction, GDS, sign-off run
     - +1.4 (sign-off)
     - 0.0
     - −11.1 (sign-off)
     - 0
     - 0
     - 14,697
     - 1,871 cells
     - third route
   * - 20
     - ``rbr_switch``
     - ECO from a separate extraction, GDS, sign-off run
     - +8.2 (sign-off)
     - 0.0
     - −10.0 (sign-off)
     - 0
     - 0
     - 15,061
     - 1,542 cells
     - third route
   * - 21
     - ``whitney_rbr``
     - straps cut at the partition edges, detailed route on the old views (scratch)
     - −63.7 at global route after repair
     - −9,970.1
     - −42.7
     - 0
     - 0 after round 7
     - 
     - 
     - third route
   * - 22
     - ``whitney_rbr``
     - detailed route, ECO, GDS, sign-off run on the views of runs 19 and 20
     - −148.4 (sign-off), −53.2 before the ECO
     - −18,240
     - −3.9 (sign-off)
     - 0
     - 0 after round 6
     - 20,187
     - 2,546 cells (top level)
     - third route
   * - 23
     - ``rbr_port``
     - floorplan trials A to P at 92.0 x 51.0 um (scratch), judged after the tree
     - −0.8 (P) to −118.5
     - 
     - −6.7 (P)
     - 13 (P) to 2,506 after 3 rounds
     - 
     - 
     - 54.1% starting utilization
     - floorplans at the starting utilizations
   * - 24
     - ``rbr_switch``
     - floorplan trials S to S6 (scratch), judged after the tree
     - +5.9 to −2.8
     - 
     - +8.0
     - 2 (S3) to 40,049 (S) after 3 rounds
     - 
     - 
     - 37.8% to 50.0% starting utilization
     - floorplans at the starting utilizations
   * - 25
     - ``rbr_port``
     - trial L in the flow, stopped in global route
     - 
     - 
     - 
     - not cleared in 100 rounds
     - 
     - 
     - 
     - floorplans at the starting utilizations
   * - 26
     - ``rbr_port``, ``rbr_switch``
     - global route of P and S4, with the larger transfer-out share of the switch
     - port +0.5, switch +10.9 after repair
     - 0.0
     - port +0.9, switch +12.7
     - 0, 0
     - 
     - 12,082, 11,681
     - 2,922 and 1,357 (cells and SRAMs)
     - floorplans at the starting utilizations
   * - 27
     - ``whitney_rbr``
     - placement, tree and global route on the views of run 26, stopped in repair
     - −2,555.9 at global route, −13.7 placed
     - −2,262,016
     - −251.1 at global route
     - 8,120 after 50 rounds
     - 
     - 18,729 (top level)
     - 36,942 die
     - floorplans at the starting utilizations
   * - 28
     - ``rbr_port``, ``rbr_switch``
     - detailed route of run 26
     - 
     - 
     - 
     - 
     - port 1 after 40 rounds, switch 0
     - 
     - 
     - floorplans at the starting utilizations
   * - 29
     - ``rbr_switch``
     - ECO, extraction, GDS and sign-off run of run 28
     - +5.7 (sign-off)
     - 0.0
     - +34.8 at SS, +13.5 at FF (sign-off)
     - 
     - 0
     - 
     - 2,915 die, 9.86 mW, 0.45% IR
     - floorplans at the starting utilizations
   * - 30
     - ``whitney_rbr``
     - trial floorplans, placement and a global route of three rounds
     - 
     - 
     - 
     - 18,919, 14,378, 5,535, 2,642
     - 
     - 
     - 36,942 die
     - top floorplan on the new partitions
   * - 31
     - ``whitney_rbr``
     - global route, the register block split between the bands
     - −1,713.2 at global route before repair, +3.8 after the tree
     - −1,065,406.6
     - −317.5 at global route, −44.3 after the tree
     - 1,007 after 50 rounds
     - 
     - 
     - 36,942 die
     - top floorplan on the new partitions
   * - 32
     - ``rbr_port``
     - detailed route of run 26 with a mirror step, extraction
     - −7.4 before the ECO
     - −19.6
     - +6.7 before the ECO
     - 
     - 1 after 40 rounds, 2 after 17 more rounds with ``_8775_`` mirrored, stopped; rerun 1 after 24 rounds and still 1 after 12 more
     - 
     - 
     - floorplans at the starting utilizations
   * - 33
     - ``whitney_rbr``
     - trial: end margins 10.2 um and a 30.48 um band, through the tree and a global route of three rounds
     - +5.1 after the tree
     - 0.0
     - +7.9 after the tree
     - 1,551
     - 
     - 
     - 36,999 die
     - top floorplan on the new partitions
   * - 34
     - ``rbr_port``
     - ECO of run 32's route, GDS and sign-off run
     - −1.8 (sign-off)
     - −5.0
     - +5.1 at FF (sign-off)
     - 
     - 0
     - 11,115
     - 4,696 die, 60.3 mW, 0.569% IR
     - fifth pass
   * - 35
     - ``whitney_rbr``
     - trials: 50-round global route of run 33, partition clock entries through the tree
     - −125.2 at global route (run 33 tree), +4.1 after the new tree
     - 0.0 after the tree
     - −17.3 after the tree
     - 0 after 15 rounds
     - 
     - 
     - 36,998 die
     - fifth pass
   * - 36
     - ``whitney_rbr``
     - detailed route; stopped in the ECO's route with the machine
     - −48.9 at global route, −72.7 before the ECO
     - −769.7 at global route, −2,682.7 before the ECO
     - −16.0 before the ECO
     - 0
     - 0 after 7 rounds
     - 14,868 after the tree
     - 36,995 die
     - fifth pass
   * - 37
     - ``rbr_switch``
     - rebuilt from nothing; ECO, GDS and sign-off run
     - +7.6 (sign-off)
     - 0.0
     - +13.5 at FF (sign-off)
     - 
     - 0 after the ECO
     - 
     - 2,915 die, 9.86 mW
     - fifth pass
   * - 38
     - ``rbr_port``
     - rebuilt from nothing; ECO, GDS and sign-off run, equal to run 34
     - −1.8 (sign-off)
     - −5.0
     - +5.1 at FF (sign-off)
     - 
     - 0 after the ECO
     - 11,115
     - 4,696 die, 60.3 mW, 0.569% IR
     - fifth pass
   * - 39
     - ``whitney_rbr``
     - global route; stopped in detailed route by the landing
     - −28.0 at global route
     - −261.4 at global route
     - −7.3 at global route
     - 0
     - 
     - 
     - 36,995 die
     - fifth pass
   * - 40
     - ``rbr_switch``
     - rebuilt from nothing; sign-off run, equal to run 37
     - +7.6 (sign-off)
     - 0.0
     - +13.5 at FF (sign-off)
     - 
     - 0 after the ECO
     - 
     - 2,915 die, 9.86 mW
     - fifth pass
   * - 41
     - ``rbr_port``
     - rebuilt from nothing; final report equal to run 38
     - +1.8 (final report)
     - 0.0
     - +6.3 at FF (final report)
     - 
     - 0 after the ECO
     - 11,115
     - 4,696 die
     - fifth pass
   * - 42
     - ``whitney_rbr``
     - sign-off run 42: setup −10.5 at SS on 10 endpoints
     - −2.9 (final report)
     - −2.9 (final report)
     - +6.5 at FF (final report)
     - 0
     - 0 after the ECO
     - 13,524 after the tree
     - 36,995 die
     - fifth pass
   * - 43
     - ``whitney_rbr``
     - sign-off: setup −46.2 at SS on 90 endpoints, drop 0.47%, port skew met
     - −27.7 (final report)
     - −732.0 (final report)
     - +6.9 at FF (final report)
     - 0
     - 0 after the ECO
     - 17,667 with taps
     - 36,995 die
     - sixth pass
   * - 44
     - ``rbr_port``
     - side build of the port's flow at this pass; sign-off: setup and drop met
     - +7.0 (final report)
     - 0.0
     - +2.8 at FF (final report)
     - 
     - 0 after the ECO
     - 
     - 4,696 die
     - sixth pass
   * - 45
     - ``rbr_switch``
     - rebuilt from its floorplan with the flow of ``6e92553``; sign-off: OPEN on its die area only
     - +4.8 (sign-off and final report)
     - 0.0
     - +13.4 at FF (sign-off)
     - 
     - 0 after the ECO
     - 
     - 2,915 die, 9.86 mW
     - seventh pass
   * - 46
     - ``rbr_port``
     - rebuilt from its floorplan with the flow of ``6e92553``, route equal to side build 44; sign-off: setup open only
     - −1.7 (sign-off), −1.4 (final report)
     - −1.7 (sign-off)
     - +8.2 at FF (sign-off)
     - 
     - 0 after the ECO
     - 
     - 4,696 die, 60.3 mW, 0.38% IR
     - seventh pass
   * - 47
     - ``whitney_rbr``
     - side build: the ECO of ``6e92553`` on run 43's route
     - −7.8 (flow report), −6.7 in sign-off's order
     - −31.8 (flow report)
     - +7.8 at FF (flow report)
     - 
     - 0 after the ECO
     - 
     - 
     - seventh pass
   * - 48
     - ``whitney_rbr``
     - side build: a second ECO round on run 47, slew mend
     - −2.1 (flow report), −2.3 in sign-off's order
     - −4.2 (flow report)
     - +6.9 at FF (flow report)
     - 
     - 0 after the ECO
     - 
     - 
     - seventh pass
   * - 49
     - ``whitney_rbr``
     - rebuilt from its floorplan on runs 45 and 46 with the flow of ``bde6bd0``, two ECO rounds; finish and sign-off in a side copy
     - −16.5 (flow report after the second round)
     - −136.9 (flow report)
     - +7.9 at FF (flow report)
     - 
     - 0 after each ECO round
     - 17,846 with taps
     - 36,995 die
     - eighth pass
   * - 50
     - ``rbr_port``
     - side build: a second ECO round on run 46, then finish and stream by ``make``; sign-off: every check passes but the stale pending row
     - +7.2 (sign-off), +9.2 (final report)
     - 0.0
     - +8.3 at FF (sign-off)
     - 
     - 0 after the ECO
     - 
     - 4,696 die, 60.3 mW
     - eighth pass
   * - 51
     - ``whitney_rbr``
     - side build: run 48's second round with setup moves that keep every connection
     - +1.1 (flow report)
     - 0.0 (flow report)
     - +6.3 at FF (flow report)
     - 
     - 0 after the ECO
     - 
     - 
     - eighth pass
   * - 52
     - ``whitney_rbr``
     - side build on the partitions' clock-tree views, three ECO rounds, the later two by sizes only
     - −10.7 (flow report after the third round)
     - −39.1 (flow report)
     - +8.0 at FF (flow report)
     - 
     - 0 after each ECO round
     - 
     - 
     - ninth pass
   * - 53
     - ``rbr_port``, ``rbr_switch``
     - from an empty folder on ``7a8fdcd`` to GDS and abstracts; sign-off: port SIGNOFF PASS, switch open only on its die-area goal
     - port +7.2, switch +4.8 (sign-off)
     - 0.0
     - port +8.3, switch +13.4 at FF (sign-off)
     - 
     - 0 after the ECO
     - 27,000 / 27,492 (final report)
     - 4,695.6 / 2,914.8 die
     - ninth pass
   * - 54
     - ``whitney_rbr``
     - detailed route on run 53, stopped in the first ECO round
     - −27.8 (before the ECO)
     - −61.1
     - −72.9 at FF
     - 
     - 0
     - 
     - 
     - ninth pass
   * - 55
     - ``whitney_rbr``
     - from synthesis on run 53 with the read wait state, to GDS; sign-off: setup and hold met, open on port skew, slew, gate-level simulation, levels, record and the two tool rows
     - +10.0 (sign-off)
     - 0.0
     - +8.2 at FF (sign-off)
     - 
     - 0 after each ECO round
     - 
     - 36,995 die, 262.4 mW
     - ninth pass
   * - 56
     - ``whitney_rbr``
     - from the floorplan on run 53 with the flow of ``36c210f``; stopped in its first ECO round, and its files were lost with the machine
     - −34.9 (before the ECO)
     - 
     - 
     - 
     - 
     - 
     - 
     - ninth pass
   * - 57
     - ``rbr_port``
     - from synthesis to GDS in an empty folder (``8f20636``); sign-off: setup and hold met, fails on an open ``clk`` port pin left by the first ECO round, the ``scan_en`` port buffer and record (since recorded)
     - +6.2 (sign-off)
     - 0.0
     - +7.9 at FF (sign-off)
     - 
     - 0 after each ECO round
     - 10,938 placed
     - 4,695.6 die, 60.3 mW
     - tenth pass
   * - 57
     - ``rbr_switch``
     - from synthesis to GDS in an empty folder (``8f20636``); sign-off: setup and hold met, fails on the ``scan_en`` port buffer and record (since recorded), die-area goal open
     - +4.8 (sign-off)
     - 0.0
     - +13.4 at FF (sign-off)
     - 
     - 0
     - 11,081 placed
     - 2,914.8 die, 9.84 mW
     - tenth pass
   * - 58
     - ``whitney_rbr``
     - from synthesis on run 57 (``8f20636``) to GDS; no sign-off
     - +18.1 (final report)
     - 0.0
     - +8.0 at FF (final report)
     - 
     - 0 after each ECO round
     - 
     - 
     - tenth pass
   * - 59
     - ``rbr_port``
     - one carry ECO round on run 57 (``c260e62``): ``scan_en`` port buffer, ``clk`` joined to its port pin; SIGNOFF PASS
     - +7.8 (sign-off)
     - 0.0
     - +5.2 at FF (sign-off)
     - 
     - 0
     - 
     - 4,695.6 die, 60.25 mW
     - eleventh pass
   * - 59
     - ``rbr_switch``
     - one carry ECO round on run 57 (``c260e62``): ``scan_en`` port buffer; SIGNOFF OPEN on the die-area goal
     - +10.2 (sign-off)
     - 0.0
     - +13.4 at FF (sign-off)
     - 
     - 0
     - 
     - 2,914.8 die, 9.84 mW
     - eleventh pass
   * - 60
     - ``whitney_rbr``
     - one carry ECO round on run 58 with run 59's views (``c260e62``): two delay cells at the scan enable's root; sign-off open on slew (``net5718``) and the two ``tool:`` rows, ``levels`` failed on the partitions' first reports
     - +18.3 (sign-off)
     - 0.0
     - +8.0 at FF (sign-off)
     - 
     - 0
     - 
     - 36,995 die, 262.1 mW
     - eleventh pass
   * - 61
     - ``whitney_rbr``
     - one more carry ECO round on run 60 (``297f4ef``): slew mend of ``net5718``; SIGNOFF OPEN on the two ``tool:`` rows and ``levels`` (the switch)
     - +18.3 (sign-off)
     - 0.0
     - +7.9 at FF (sign-off)
     - 
     - 0
     - 
     - 36,995 die, 262.1 mW
     - eleventh pass
   * - 62
     - ``rbr_port``
     - ``make -j2 signoff`` from an empty folder (``2341c3f``); each ECO round stopped on DRT-1231 and routed every net again; sign-off fails setup
     - −8.2 (sign-off)
     - −13.9
     - +7.5 at FF (sign-off)
     - 
     - 0 after each ECO round
     - 10,984 placed
     - 4,695.6 die, 60.31 mW
     - twelfth pass
   * - 62
     - ``rbr_switch``
     - ``make -j2 signoff`` from an empty folder (``2341c3f``); SIGNOFF OPEN on the die-area goal
     - +8.5 (sign-off)
     - 0.0
     - +13.1 at FF (sign-off)
     - 
     - 0
     - 10,966 placed
     - 2,914.8 die, 9.81 mW
     - twelfth pass
   * - 63
     - ``whitney_rbr``
     - ``make -j2 signoff`` on run 62's partitions (``2341c3f``); stopped in its second ECO round, no sign-off
     - +13.6 (ECO round 1)
     - 0.0
     - +3.4 at FF (ECO round 1)
     - 
     - 0 after ECO round 1
     - 
     - 
     - twelfth pass
   * - 64
     - ``rbr_port``
     - ``make -j2 signoff`` at ``a5c3ea6`` on run 62's routed partitions; ECO round 1 met DRT-1231 and routed again in a session of its own; cut by a stop in round 2
     - −6.1 (ECO round 1)
     - −26.9
     - +8.6 at FF (ECO round 1)
     - 
     - 0 after ECO round 1
     - 
     - 
     - thirteenth pass
   * - 64
     - ``rbr_switch``
     - same ``make``: ECO in one route session, a database equal to run 62's
     - +7.4 (ECO)
     - 0.0
     - +13.1 at FF (ECO)
     - 
     - 0
     - 
     - 
     - thirteenth pass
   * - 65
     - ``rbr_port``
     - ECO round 2 on run 64's round 1 (``eco_round`` commands), then ``make -j2 gds abstract``; SIGNOFF PASS
     - +10.0 (sign-off)
     - 0.0
     - +8.0 at FF (sign-off)
     - 
     - 0
     - 10,983
     - 4,695.6
     - thirteenth pass
   * - 65
     - ``rbr_switch``
     - sign-off of run 64's switch (layout as run 62's); SIGNOFF OPEN on the die-area goal
     - +8.5 (sign-off)
     - 0.0
     - +13.1 at FF (sign-off)
     - 
     - 0
     - 10,966
     - 2,914.8
     - thirteenth pass
   * - 65
     - ``whitney_rbr``
     - same ``make`` (``681d0ba``), the top on run 65's port; ECO round 1 ended at −190.2 ps (slew mend's detour on net5599); stopped in round 2
     - −190.2 (ECO round 1)
     - −42,419.7
     - +6.2 at FF (ECO round 1)
     - 
     - 0 after ECO round 1
     - 
     - 
     - thirteenth pass
   * - 66
     - ``whitney_rbr``
     - ``make -j2 gds abstract`` at ``d7a03c4`` from the floorplan; three ECO rounds; SIGNOFF FAIL on slew (10 pins at SS) and the record's cell area, OPEN on the two ``tool:`` rows and ``levels``
     - +0.05 (sign-off)
     - 0.0
     - +7.6 at FF (sign-off)
     - 
     - 0
     - 13,351
     - 36,995
     - thirteenth pass
   * - 67
     - ``whitney_rbr``
     - ``make -j2 gds abstract`` at ``235bc5b`` from the floorplan; ECO round 1 ended at −31.3 ps, its straight-halfway mends legalized back to the ends; stopped in round 2 by the landing
     - −31.3 (ECO round 1)
     - −976.7
     - +5.3 at FF (ECO round 1)
     - 
     - 0 after ECO round 1
     - 
     - 
     - thirteenth pass
   * - 68
     - ``whitney_rbr``
     - ``make -j2 gds abstract`` at ``dc1cb63`` (``a6202b1``'s mend) from the floorplan; 47 mends along their routes; stopped by the landing in ECO round 2
     - −51.1 (ECO round 1)
     - −2,293.7
     - +5.9 at FF (ECO round 1)
     - 
     - 0 after ECO round 1
     - 
     - 
     - thirteenth pass
