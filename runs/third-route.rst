Third routing pass
==================

Runs 19 to 22 repeated the partitions' post-route ECO with a new stage, took
the top through detailed routing, its ECO, extraction and GDS on the new
partition views, and ran the sign-off command on every level (``make gds``,
OpenROAD 26Q2, 4 threads, detailed routing and the ECO 8 threads, the flow
of commit ``8342b75`` and, for the top's ECO and later stages, ``efe2cc4``). Each section gives one cause and the fix that went
into the next run.

Top straps at the partition edges
---------------------------------

Run 18's detailed route of the top levelled off at 244 violations, all of
them within 0.1 um of a partition's west or east edge in the two station
channels: metal spacing and shorts on M4 to M6 between the nets into the
partitions' pins and VDD, VSS or the partition's own obstruction. The top's
M6 straps ran right up to the partitions' edges (ending 0.10 um short of the
port at x = 180.792 um), on rows that the partitions' M6 pins share, because
the top's straps follow the top's 5.4 um pitch and not the partitions' own
strap rows. A wire into such a pin had no room to leave M6 before the strap,
so the router stepped down inside the partition's obstruction.

.. code-block:: text

   VDD M6   173.772 55.293 - 180.688 55.581       top strap before the cut
   PIN u_port_lccw/wr_flit[49] M6 180.792 55.236 - 181.032 55.268

The top's floorplan now cuts every M6 strap 1 um short of each partition's
west and east edges and removes the M5-M6 and M6-M7 vias in that gap (89
straps and 113 vias). The partitions are fed from the top's M7 straps, and
each channel strap keeps its vias to the M7 straps further in, so no supply
path is lost. A scratch run on the old partition views (run 21) and the run
on the new views (run 22) both routed without a violation.

.. list-table::
   :header-rows: 1

   * - Round
     - Run 18
     - Run 21 (old views)
     - Run 22
   * - 0
     - 11,425
     - 10,378
     - 10,708
   * - 1
     - 3,080
     - 2,700
     - 2,763
   * - 2
     - 2,839
     - 2,170
     - 2,467
   * - 3
     - 481
     - 208
     - 276
   * - 4
     - 323
     - 28
     - 55
   * - 5 and later
     - 247, 245, ... 244 after round 12
     - 6, 6, 0
     - 9, 0
   * - Time
     - stopped after 70 min
     - 49 min
     - 56 min

Global routing of the top
-------------------------

Hold repair on the top's global routes took 55 of the 61 minutes of run 18's
global routing stage and inserted 18 buffers, and the global route after it
left hold at −47.3 ps against −34.4 ps before. The top now leaves hold to the
tree stage and the ECO (``grt_hold_repair 0`` in its setup), and the stage
took 13 minutes. Setup repair on the global routes brought the top from
−153.5 to −43.6 ps; hold stood at −56.4 ps.

Post-route ECO
--------------

The ECO stage now reads the routed design's parasitics from an extraction in
a session of its own (``flow/extract.tcl``, 5_route.spef) and keeps every wire
that the repair leaves alone. The incremental global route took the wires off
the nets of the changed cells, so the stage had none left to take off. Both
partitions routed clean again, in about half the time of the stage that took
every wire off.

.. list-table::
   :header-rows: 1

   * - Level
     - Changed cells
     - Detailed route
     - Time
     - Before the ECO (setup / hold, ps)
     - After
   * - ``rbr_port``
     - 189
     - 925, 216, 175, ... 0
     - 19 min
     - −41.6 / −21.4
     - +7.8 / −18.0
   * - ``rbr_switch``
     - 55
     - 424, 34, 23, ... 0
     - 14 min
     - −33.1 / −12.6
     - +7.3 / −13.2

The hold mend after ``repair_timing`` now puts a buffer only where 60 ps of
setup slack remain, which is about a BUFx2's delay at the slow corner. It
mended nothing on either partition, so the scan-input setup misses of runs 13
and 14 are gone, and the hold misses that the mend used to cover are back.
They sit on inputs whose window is narrower than a buffer: ``scan_in`` into
the first register of a chain, and the port's ``role_global``, ``strap_*``
and ``rst_n``, each with a maximum input delay of 763 ps and a minimum of 0.
The fix is a minimum input delay that counts the driving register's
clock-to-output at the top, which changes the partitions' constraints and
reruns them from the floorplan.

Sign-off runs of the partitions
-------------------------------

Runs 19 and 20 are the sign-off command on the partitions' databases from
this ECO (``signoff run signoff/NAME.toml -j 4 --record``), with the bench
cases of the mutant tests (Mutant tests of the partitions). Both end SIGNOFF
OPEN. The port passes its mutant check with 27 of 30 and the switch with 29
of 30. The switch's slew misses at the fast corner are gone after the ECO's
``repair_design``, and its setup passes. A first run of the switch ended
SIGNOFF FAIL only because its pending row for those slew misses no longer
covered a failure; the row was removed and the run repeated.

.. code-block:: text

   OPEN  slack        30 of 36 items passed
           fail hold/func/FF: -0.011126 ns (at least 0), scan_in[0] to u_pass.in_flit[1]$_DFF_P_/SI; 5 of 5196 endpoints miss
   OPEN  clocks       5 of 10 items passed
           fail slew/func/TT: 125.02 ps (at most 60), u_queue.write_flit[0]$_DFF_P_/CLK; 28 of 2415 pins over
   OPEN  ir           0 of 2 items passed
           fail drop/VSS: 0.99314 % (at most 0.5), 6.95 mV at place1337 (38.394, 25.92)
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN rbr_port (not signed off): 24 passed; open: ir, slack, clocks

   OPEN  slack        26 of 30 items passed
           fail hold/func/FF: -0.009962 ns (at least 0), rst_n to g_queue[0].u_credits.reset_local_n$_DFF_P_/D; 2 of 2836 endpoints miss
   PASS  electrical   13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN rbr_switch (not signed off): 25 passed; open: slack

.. list-table::
   :header-rows: 1

   * - Figure
     - Port (run 19)
     - Switch (run 20)
   * - Setup, hold
     - +1.4 ps, −11.1 ps
     - +8.2 ps, −10.0 ps
   * - Cell area
     - 1,871 um2
     - 1,542 um2
   * - Power, IR drop
     - 60.8 mW, 0.99%
     - 11.0 mW, 0.28%
   * - Wire
     - 128,740 um
     - 159,270 um

The top's ECO
-------------

The top's first ECO route (commit ``8342b75``) stopped in its third round with
DRT-1231: the SI pin of ``g_eject[0].u_station.xin_flit[235]``, a register
that the repair did not touch, had no access point left beside the repair's
new and resized cells. The stage now takes the wires off every cell within
1 um of a changed cell on the top (``eco_neighbour_reach``, 5,533 nets), and
on DRT-1231 takes the wires off the cells around the named pin and routes
again. Because only the ECO reads that setting, the top's earlier stages
were marked up to date by hand after it was added to the top's setup, and
were not rerun. The partitions' stages were marked so too after changes that
do not act on them: their global routing after the top's hold-repair
setting, and their ECO after its retry on DRT-1231 and a comment, which
their runs 19 and 20 did not need.

The second attempt routed without a violation in 82 minutes (13,603, 2,455,
1,819, 389, 143, 96, 75, 36, 34, 17, 12, 10, 2, 2, 0), far longer than the
partitions' ECO routes, and it made setup worse: −53.2 ps before the ECO and
−131.8 ps after it at the slow corner, with hold from −31.3 to −14.2 ps. The
worst path after it runs 95 um along the north band from the address decode
to the event counters' read word ``port_word[105]``, with BUFx2 hold buffers
as its only repeaters (``hold9056`` alone takes 96.9 ps). The next pass has to
keep hold buffers off the counters' long decode and data nets and buffer those
nets for setup first; the ECO alone cannot recover them.

Sign-off run of the top
-----------------------

Run 22 is the sign-off command on the top's final database and the GDS
assembled with the partitions' GDS (``signoff run signoff/whitney_rbr.toml -j
12 --record``, 36 minutes). It ends SIGNOFF FAIL: 20 checks pass, among them
LVS, routing, gate-level simulation, power, crossings and the function
checks, and eight fail with no pending row at the time of the run.

.. code-block:: text

   FAIL  slack        27 of 30 items passed
           fail setup/func/SS: -0.14836 ns (at least 0), ahb_haddr[5] to u_regs.u_counters.port_word[105]$_DFF_P_/D; 759 of 9329 endpoints miss
           fail hold/func/FF: -0.003894 ns (at least 0), u_regs.u_counters.count[9][23]$_DFFE_PP_/QN to u_regs.u_counters.port_word[119]$_DFF_P_/D; 6 of 9329 endpoints miss
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 72 pins over; worst u_config_west.rtt_local_q[4]$_DFF_P_/D 0.4571 ns (at most 0.32)
   FAIL  clocks       5 of 10 items passed
           fail port_skew/func/SS/clk: 0.076317 ns (at most 0.04705), u_regs.u_counters.count[3][12]$_DFFE_PP_/CLK at 0.4938, mean 0.4175
           fail slew/func/TT: 133.92 ps (at most 60), g_eject[1].u_station.xin_valid$_SDFF_PN0_/CLK; 2 of 2831 pins over
   FAIL  ir           0 of 2 items passed
           error drop/VDD: VDD is not in one piece; see the check grid
           fail drop/VSS: 6.6767 % (at most 1.5), 46.7 mV at u_port_lccw (233.133, 32.403)
   FAIL  grid         6 of 7 items passed
           fail connected/VDD: 10 pins and shapes are cut off: M9 (20.740um, 149.200um) - (22.340um, 150.800um), ...
   FAIL  drc          3 of 4 items passed
           fail rule/M4.W.3: 150 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (69.32, 65.18) in whitney_rbr, ...
   FAIL  equiv        5 of 6 items passed
           fail macros: 8 of 3687 macro inputs differ from the synthesised netlist: u_switch/scan_in[0], u_switch/scan_in[1], ...
   PASS  lvs          7 of 7 items passed
   SIGNOFF FAIL whitney_rbr (not signed off): 20 passed; failed: equiv, rtl, grid, ir, drc, slack, clocks, electrical; open: levels

Two failures were in the sign-off configuration, not the layout. The scan
stitching rewires the partitions' ``scan_in`` pins into the top's chains, so
8 of 3,687 macro inputs differed from the synthesized netlist and from the
RTL (equiv and rtl). The top's ``[[inserted]]`` entry now holds those pins at
0, which is their functional value with ``scan_en`` low, and a run of the two
checks with it passes (``--only equiv,rtl``); the full run has not been
repeated. The M4.W.3 markers sit just inside the south edge of ``u_port_gcw``
beside its control pins, in the top's own wiring, and are not traced yet. The grid check found
10 VDD bump shapes on M9 beyond the end of their straps, because the bump
placement steps up to the die height rather than to each strap's end.

The top's IR drop is 6.68% on VSS against 1.5%, at the east ports: the
top's M7 straps at 5.4 um and its M8 and M9 mesh carry the four ports'
243 mW from 50 bumps. The clock report shows the top's boundary registers
at 422 ps mean insertion at SS against 339 to 402 ps in the partitions, and
the east ports about 40 ps earlier than the west ones.

.. list-table::
   :header-rows: 1

   * - Check on the routed design
     - Result
   * - Scan shift, 8 chains, 13,907 flops
     - passes (1,678 to 1,915 flops a chain)
   * - Flat timing, func setup at SS
     - −106.8 ps, 123 endpoints
   * - Flat timing, func hold at FF
     - −18.8 ps, 246 endpoints
   * - Flat timing, shift hold at FF
     - −13.1 ps, 93 endpoints
   * - SLVT share, port, switch, top
     - 6.3%, 6.9%, 11.5%
   * - Placed cells with taps, port, switch, top
     - 14,697, 15,061, 20,187 (94,036 in the assembled design)

Not done
--------

The partitions' input budgets still have a minimum of 0, and their hold
misses wait for that change and a rerun from the floorplan. The port's grid
and its far clock leaf, the top's grid, bumps and counters, and the strip's
aspect and starting utilizations are open as listed in the pending file.
