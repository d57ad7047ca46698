Port sign-off and the top's clock entries
=========================================

Runs 34 to 36, on the flow of ``8ed97a6`` for the top and of ``08fa6d8`` for
the port.

Port ECO and sign-off (run 34)
------------------------------

The ECO stage (``make gds-rbr_port``, 8 threads) took the saved route of run
32 with its one held short. Its repair changed 19 cells, and its detailed
route began from 457 violations in the first round, came to 63 in the
second and to none in the rounds that followed, the short at (85.71,
1.12) um included. The stage took 1,571 s. The final report read setup
+1.8 ps at SS and hold +6.3 ps at FF.

The sign-off command on it (``signoff run signoff/rbr_port.toml -j 4
--record``) passes every check but two: setup misses by 1.8 ps at SS on five
endpoints from ``pass_clear``, and the static drop is 0.569% against 0.5% at
the middle SRAM of the row. The clock check, which failed in run 19 (125 ps
of slew on a leaf of the write-gate tree, 67.5 ps of port skew), passes, so
its pending row is removed; the slack and IR rows now describe this run.

.. code-block:: text

   OPEN  slack   setup/func/SS: -0.001841 ns, pass_clear to ring_out_flit[278]$_DFF_P_/D;
                 5 of 5196 endpoints miss, by 0.005019 ns in all
                 hold/func/FF: +0.005102 ns
   PASS  clocks  port skew 11.4 ps at SS, clock slew 41.2 ps
   OPEN  ir      drop/VDD: 0.56429 %, drop/VSS: 0.56929 % (at most 0.5),
                 3.98 mV at u_queue.u_sram3.u_macro (46.016, 36.384)
   PASS  drc     0 violations
   PASS  goals   die_area_um2: 4695.6 (at most 4800)
   SIGNOFF FAIL rbr_port (not signed off): 25 passed; failed: clocks; open: ir, slack

The only failure is the pending row of the clock check, which no longer
fails. The port has 11,115 placed cells (64.6% of the core), draws 60.3 mW
on the workload run (49.5 mW in its five SRAMs) and its registers' mean clock
arrival is 239 ps at SS. A further ECO round for the 1.8 ps would change the
port's views after the top had been started on them, so the port stays as it
is for the top's run 36.

Top trials (run 35)
-------------------

Scratch runs on the port views of run 26 and the switch of run 29, with the
end margins and band of run 33.

- The 50-round global route of run 33's tree came to zero overflow after 15
  rounds in 4.5 minutes (272 s). The M7 overflow at the north ports' edges
  in three rounds was only the router's first placement of the wires across
  those edges; a database without the ports' M6 ring, and one without the
  top's M6 obstructions, gave the same three-round figures, so neither is
  its cause. Setup on the route was -125.2 ps, on paths from
  ``count_enable`` through the carry-in of the counters' shared write adder
  (an OR of all 40 increments) into the east band's counters.
- The tree builder put the partitions on a macro tree of its own: the east
  ports' clock pins arrived at 212 ps and the west ports' at 265 and 291 ps
  on global routes, the switch's at 331 ps, and 39 delay buffers stood in
  the tree. With a partition's view adding 199 ps (port) or 174 ps (switch),
  the east ports' registers were clocked about 80 ps before the west ports'
  and 94 ps before the switch's.
- The top now gives each partition an entry buffer beside its clock pin, fed
  from the tree's root, and delay buffers up to a common target: the latest
  partition, or the register tree without its delay chain. It then moves
  each clock gate's branch up the tree, or delays it, to the same target, and
  the clock tree stage strips the register tree's chain to it. On the RTL of
  ``8ed97a6`` the four ports' registers came to 333.9 to 336.0 ps, the
  switch's to 328.8 ps, the stations' gated registers to 330.2 to 337.8 ps
  and the register tree to 329.2 ps, against about 490 ps before. After the
  tree's repair, setup stood at +4.1 ps and hold at -17.3 ps at FF, from
  ``ahb_haddr[5]`` into ``u_regs.data_counter_index[3]``, whose register is
  clocked 16 ps after the registers' mean arrival from which the AHB-Lite
  input budget counts.

.. code-block:: text

   partition clock target 336.0 ps (register tree 239.0 ps without its 260.2 ps delay chain)
   g_eject[0].u_station.u_data_gate.u_icg: +8 buffers off its chain, registers clocked at 336.9 ps
   g_eject[1].u_station.u_data_gate.u_icg: +10 buffers off its chain, registers clocked at 337.8 ps
   g_eject[3].u_station.u_data_gate.u_icg: -2 buffers off its chain, registers clocked at 330.8 ps
   u_port_gcw: 0 delay buffers, registers clocked at 335.7 ps
   u_switch: 2 delay buffers, registers clocked at 328.8 ps
   register tree at 329.2 ps, target 333.7 ps, 4 delay buffers on its root
   4_cts: setup WNS 4.1 ps TNS 0.0 ps (slow), hold WNS -17.3 ps (fast)

The counters' shared write adder was first replaced in the RTL by a
per-counter choice between the written value and its successor
(``8ed97a6``): at most one counter is written at a time, so each written
counter's own increment decides. That sent both 32-bit values to all 40
counters. In the flow (the first start of run 36) the top had 17,848 cells
after the tree against 14,394 in run 33, and a three-round global route of
that tree read 7,420 overflow against 1,551, with M4 and M6 at 49% and 53%
of their resources over the bands' inner ends. The run was stopped in its
global route. Each port now has its own write adder beside its counters,
with the carry-in from its own ten increments (``6faf417``), so the write
data crosses the band once, as before. ``yosys`` (``equiv_make``,
``equiv_simple -seq 5``, ``equiv_induct``) proved all 2,420 outputs of each
version equal to the RTL before ``8ed97a6``, and the function checks (lock,
design, bench, coverage, mutants) passed on the first version.

Top run 36
----------

The top on the port of run 34 and the switch of run 29 (``make -o
build/rbr_switch/5_route.odb gds-whitney_rbr``, flow of ``6faf417``, 4
threads, 8 in detailed routing).

- Synthesis: 12,635 cells. After the tree 14,868 cells; the partitions'
  registers were clocked at 342 to 350 ps at SS, the stations' gated
  registers at 337 to 345 ps, against a target of 344.3 ps. Setup +0.9 ps,
  hold +8.1 ps at FF after the tree's repair.
- Global route without overflow. Setup read -95.5 ps before the repair and
  -48.9 ps after it (TNS -769.7 ps), hold -18.4 ps at FF. The worst setup
  path ran from ``ahb_haddr[5]`` to ``u_regs.u_counters.port_word[71]``,
  the read word of port 1, whose counters sit in the east band, some 200 um
  from the AHB-Lite pins above the west port; the worst hold paths ran from
  ``count_enable`` into the counters.
- Detailed route: 12,878, 3,390, 2,724, 196, 38, 20, 20 and 0 violations in
  its rounds, 4,150 s. Setup on the extracted route before the ECO read
  -72.7 ps (TNS -2,682.7 ps), hold -16.0 ps.
- The scripted ECO changed 279 cells; its detailed route had begun from
  1,359 violations when the machine was stopped, and the run ended there.
  No final database, GDS or sign-off run of the top came of it, and its
  build folder was lost with the machine. The scan chains of its placement
  held 1,739 to 1,742 flops. Its grid had 36 VDD and 32 VSS bumps on M9
  straps that ran from y 4.54 to 132.54 um (VDD) and 1.54 to 135.54 um
  (VSS), each bump on its strap.

The figures above were read from the run's logs during the run; its reports
were lost with its build folder, so they are not quoted here.

Rebuild from an empty build folder (runs 37 and 38) and top trials
-------------------------------------------------------------------

The machine was replaced after run 36 and its build folder was lost, so
every level was built again by ``make`` from the committed files (4
threads, 8 in detailed routing).

- Run 37, ``rbr_switch`` (flow of ``a02762e``, then ``8ca9924``): the
  detailed route held one M3 short between VDD and ``xout_flit[90]`` at
  the west edge from its 15th round to its 24th. The route after mirroring
  the output buffer ``output2517`` stopped in its second round with
  ``checkConnectivity break, net xout_flit[90]`` and a segmentation fault.
  With ``route_mirror_attempts 0`` in the switch's setup the stage ended
  with the marker (2,380 s), and the ECO's route cleared it (177, 52, ...,
  0 violations, 1,433 s). Final report: setup +5.4 ps, hold +13.4 ps.
  Sign-off (``signoff run signoff/rbr_switch.toml -j 4 --record``):
  ``SIGNOFF OPEN rbr_switch (not signed off): 26 passed; open: goals``,
  setup +7.6 ps at SS, hold +13.5 ps at FF, IR, DRC and clocks pass,
  9.86 mW; the only open item is the die area, 2,914.8 against 2,350 um2.
- Run 38, ``rbr_port`` (flow of ``a02762e``): synthesis to ECO from
  nothing. The route held one M2 short through both mirror attempts
  (3,671 s) and the ECO's route cleared it (40, 4, 1, 1, 0 violations,
  652 s). The final report (setup +1.8 ps, hold +6.3 ps) and the sign-off
  run gave run 34's figures exactly: setup -1.841 ps at SS on five
  endpoints from ``pass_clear``, hold +5.1 ps, static drop 0.564% (VDD)
  and 0.569% (VSS) at ``u_queue.u_sram3``; ``SIGNOFF OPEN rbr_port (not
  signed off): 26 passed; open: ir, slack``.

.. code-block:: text

   SIGNOFF OPEN rbr_switch (not signed off): 26 passed; open: goals
   SIGNOFF OPEN rbr_port (not signed off): 26 passed; open: ir, slack

Top trials on the partitions' 4_cts views (scratch build folder, not a
sign-off basis, since a 4_cts view's clock latency differs from the routed
partition's):

.. list-table::
   :header-rows: 1

   * - Change
     - After the tree
     - Global route, after repair
     - Worst path, and why
   * - AHB-Lite pins at the middle of the north edge (``a02762e``)
     - −17.1 ps
     - 
     - ``ahb_haddr[3]`` to ``port_word[64]``: the decode's synthesis buffer
       was held in the west band at x 38 um, the read word's logic at x 214 um
   * - and the cells that feed both bands left free
     - −90.7 ps
     - −182.9 ps
     - a synthesis buffer of the decode went to x 232 um, and the path to
       the west read words ran east to it and back to x 47 um
   * - and the register block's 1,560 synthesis buffers removed (``8ca9924``)
     - +5.1 ps, hold +8.0 ps
     - −27.8 ps (TNS −76.2 ps), hold −6.5 ps
     - ``port_select[1]`` to ``ahb_hrdata[8]``, the data-phase merge of the
       read words, with 101 ps in one OAI22 on a long wire

Run 36, on the routed partitions, read +0.9 ps after the tree and -48.9 ps
(TNS -769.7 ps) at global route. Changing the route stage for the switch
reran the port's route as well (its checksum changed). The rerun wrote a
database of the same content, so the port's ECO stage did not run again.

Top run 39 (flow of ``8ca9924``, on the routed port of run 38 and the
routed switch of run 37): partition clock target 344.1 ps; +4.3 ps setup
and +8.0 ps hold after the tree; global route without overflow (19.65% of
all resources); setup -114.5 ps before the repair and -28.0 ps after it
(TNS -261.4 ps), hold -7.3 ps at FF, against -48.9 ps (TNS -769.7 ps) and
-18.4 ps in run 36. Its detailed route was under way when this landing was
made, and the landing's stop ends it.

.. code-block:: text

   5_1_repaired: setup WNS -28.0 ps TNS -261.4 ps (slow), hold WNS -7.3 ps (fast)
   Startpoint: u_regs.u_counters.port_select[3]$_DFF_P_
   Endpoint: ahb_hrdata[8] (output port clocked by clk)        -28.0 slack (VIOLATED)
   Startpoint: ahb_haddr[5] (input port clocked by clk)
   Endpoint: u_regs.u_counters.port_word[81]$_DFF_P_           -15.5 slack (VIOLATED)

Second rebuild and the read words (runs 40 to 42)
-------------------------------------------------

The build folder was empty again, so the switch (run 40) and the port (run
41) were rebuilt from the committed files with the flow of ``fc017e3``, and
the top (run 42) followed on their routed views.

Run 39's worst path at global route was the data-phase merge of the read
words: four registered port selects, each fanned out to the 32 bits of its
port's word in one band, and an OAI22 per bit on the long wire to the pins
(-28.0 ps). The counters now zero the read words of the ports that are not
addressed in the address phase, and the data phase merges the four words under
one registered enable. Read timing at the pins is unchanged. Bench, coverage
and mutants passed (``--only lock,design,bench,coverage,mutants``), and so
did the four-state reset check.

Top trials on the partitions' 4_cts views (scratch build folder, not a
sign-off basis):

.. list-table::
   :header-rows: 1

   * - Change
     - After the tree
     - Global route, before and after repair
     - Misses after repair
   * - run 39's flow (previous trial)
     - +5.1 ps, hold +8.0 ps
     - after repair −27.8 ps (TNS −76.2 ps), hold −6.5 ps
     - ``port_select`` to ``ahb_hrdata``
   * - read words zeroed in the address phase (``d9bea11``)
     - +4.2 ps, hold +6.7 ps
     - −59.4 ps before, −21.1 ps after (TNS −396.6 ps), hold −24.6 ps
     - 41 endpoints: 36 from ``ahb_haddr`` into ``port_word``, 3 from the
       write data into the counters, 2 from ``por_retimed_n`` to
       ``pass_clear`` of gcw and lcw
   * - and each band's read words and their select logic in a 16 um region at
       the band's inner end, inside the band's region
     - 
     - 
     - the global placer diverged (GPL-0305)
   * - the same with the band's region ending where the read words' begins
     - 
     - 
     - the global placer diverged (GPL-0305)

The hold misses after the repair at global route are scan paths (``SI``
pins) between registers on the two register tree leaves that carry about 85
ps more insertion than their neighbours; the top leaves hold to the tree
stage and the ECO. The address-phase paths run from the pins through the
read decode to a NAND2 that drives a long wire out to the read words of one
band (87 ps in the NAND2 and 66 ps in one of its slew buffers on
``port_word[89]``). The read-word regions were dropped after the two
diverged placements; the top of run 42 runs with the flow of ``d9bea11``.

Runs 40 (switch) and 41 (port), rebuilt from nothing with routing and ECO at
8 threads beside the top trials, gave the figures of runs 37 and 38 again:
switch final report +5.4 ps and +13.4 ps, sign-off setup +7.6 ps at SS and
hold +13.5 ps at FF (``SIGNOFF OPEN rbr_switch (not signed off): 26 passed;
open: goals``); port final report +1.8 ps and +6.3 ps. With the machine's
cores shared, the switch's route took 5,648 s (run 37: about 2,400 s) and
its ECO 2,825 s, and the port's route 8,615 s with both mirror attempts and
its ECO 1,529 s, which cleared the route's last marker.

Port grid study
~~~~~~~~~~~~~~~

The port's static drop (0.564% on VDD and 0.569% on VSS at an SRAM of the
row) was studied with ``analyze_power_grid`` on copies of run 41's placed and
routed databases, with the grid taken off and built again for each variant.
The analysis was set up as the sign-off command's help describes it (TT, 0.7
V, the M6 supply pins as sources, Liberty power with 4 mW added to each
SRAM) and gave 0.564% and 0.569% for the present grid. The cells' power per
instance was estimated by scaling their Liberty power to the workload's
10.8 mW. The study's scripts are not in the repository, so these figures
guide the next port run and are not a sign-off basis.

With one layer's resistance cut to a thousandth at a time, 2.85 of the 3.94
mV on VDD lay in the SRAM's own M4 rails, 1.11 mV in the macro grid's M5
straps, 0.39 mV in the M5 to M6 vias and 0.27 mV in the M4 to M5 vias. The
analysis feeds each SRAM's current in at the middle of its rails, 0.69 um
(VDD) and 0.98 um (VSS) from the nearest strap.

.. list-table::
   :header-rows: 1

   * - Grid variant
     - VDD
     - VSS
     - M5 tracks taken
     - M6 tracks taken
   * - present (macro M5 straps at 2.7 um, offset 0.5 um)
     - 0.563%
     - 0.568%
     - 294.9 (15.4%)
     - 98.4 (12.3%)
   * - M6 at 2.7 um over the SRAM row
     - 0.432%
     - 0.453%
     - 294.9
     - 147.6 (18.5%)
   * - M6 straps 0.544 um wide
     - 0.564%
     - 0.574%
     - 295.2
     - 177.1 (22.2%)
   * - macro M5 straps 0.312 um wide
     - 0.567%
     - 0.638%
     - 319.7
     - 98.4
   * - macro M5 straps at 1.35 um (routed database)
     - 0.381%
     - 0.335%
     - 375.8 (19.6%)
     - 98.4
   * - macro M5 offset 1.3 um (routed database)
     - 0.368%
     - 0.335%
     - 294.9
     - 98.4

Moving the macro straps by their offset gains only because it puts a strap
over the point where the analysis feeds the current in: offsets from 1.25 to
1.4 um all give the same figures. In an SRAM whose current spreads along its
rails it would gain little, so the next port run takes the macro straps at a
1.35 um pitch, which halves every rail segment and takes about 34% of the M5
tracks over the SRAMs against 17% now.

Top run 42 (RTL and flow of ``d9bea11``, on the routed partitions of runs
40 and 41): partition clock target 343.9 ps; scan chains of 1,738 to 1,742
flops; +1.5 ps and +8.1 ps after the tree (13,524 cells); global route
without overflow (19.46% of all resources, 337,218 um); setup -78.1 ps
before the repair and -0.0 ps after it, hold -7.5 ps, against -28.0 ps and
-7.3 ps in run 39. The detailed route ended without a violation in 3,905 s
at 8 threads.

.. code-block:: text

   4_cts: setup WNS 1.5 ps TNS 0.0 ps (slow), hold WNS 8.1 ps (fast)
   5_1_global_route: setup WNS -78.1 ps TNS -6872.1 ps (slow), hold WNS -6.9 ps (fast)
   5_1_repaired: setup WNS -0.0 ps TNS -0.0 ps (slow), hold WNS -7.5 ps (fast)
   5_2_before_eco: setup WNS -99.7 ps TNS -369.2 ps (slow), hold WNS -6.3 ps (fast)
   Startpoint: ig_req[0]$_SDFF_PN0_  Endpoint: u_config_east.rtt_local_q[3]$_DFF_P_ (SI)  -99.7
   Startpoint: u_regs.ahb_write_counter_index[1]$_DFF_P_
   Endpoint: u_regs.u_counters.count[2][239]$_DFFE_PP_                                     -17.7

On the extracted wiring, the worst path was a scan hop from ``ig_req[0]``
to the east configuration copy in the middle channel through two
``HB4xp67`` hold buffers, the first driving 41 fF of long wire (430 ps and
531 ps). The other misses ran from the registered write index into the
counters' write select. The ECO's repair read +8.7 ps after setup repair
(24 cells resized) and mended 58 hold endpoints with 59 buffers; with
their neighbours' wires taken off, its route started from 6,411
violations and ended with none (ECO 2,790 s). The final report misses
setup by 2.9 ps on one endpoint, the write stage's data forwarded to a read
in the same cycle:

.. code-block:: text

   5_3_eco: setup WNS -2.9 ps TNS -2.9 ps (slow), hold WNS 6.5 ps (fast)
   6_final: setup WNS -2.9 ps TNS -2.9 ps (slow), hold WNS 6.5 ps (fast)
   Startpoint: u_regs.ahb_write_data[0]$_DFF_P_
   Endpoint: ahb_hrdata[0] (output port clocked by clk)                    -2.9
   Startpoint: u_regs.u_counters.port_word[65]$_DFF_P_
   Endpoint: ahb_hrdata[1] (output port clocked by clk)                    +0.4

The top's sign-off run (``signoff run signoff/whitney_rbr.toml -j 8
--record``), flat timing and clock report were started on these views and
were running when this landing was made.

Sign-off run 42 of the top (``signoff run signoff/whitney_rbr.toml -j 8
--record``, 1,993 s for its DRC):

.. code-block:: text

   PASS lock, placement, size, structure, design, parasitics, corners, equiv,
        crossings, exceptions, constrained, power, sdc, coverage, bench,
        routing, gatesim, lvs, mutants, rtl
   OPEN slack        setup/func/SS: -0.010474 ns, ahb_haddr[2] to
                     u_regs.u_counters.port_word[85]; 10 of 9347 endpoints miss
   OPEN electrical   slew/func/SS: 21 pins over; worst hold8190/A 0.4894 ns;
                     port_buffers: 1710 ports meet logic with no buffer or pad
   OPEN clocks       port_skew/func/SS/clk: 0.063408 ns (at most 0.04705),
                     por_retimed_n at 0.4014, mean 0.338; 3 of 289 over
   OPEN ir           drop/VDD: 3.2393 % at u_port_lccw (212.328, 26.463)
                     drop/VSS: 2.3104 % at u_port_gcw (56.184, 81.609)
   FAIL grid         nothing fails under the pending row whitney_rbr:grid
   FAIL macros       lef/rbr_port, lef/rbr_switch: the obstructions on M6
   OPEN drc          rule/M4.W.3: 252; rule/M9.W.5: 17 (Max. width of M9 : 2000nm)
   SIGNOFF FAIL whitney_rbr (not signed off): 21 passed; failed: macros, grid;
   open: ir, drc, slack, clocks, electrical, levels

The ``grid`` failure asks for run 22's stale row to be removed, and it is.
The ``macros`` failure comes from the ring abstracts that the top is laid
out with (the partitions' M6 obstruction cut down to a ring at the
outline, the inside blocked by the top's own obstructions), and is now a
pending row until the top reads the full abstracts.

Flat timing (``make flat-timing``) of the three levels' routed netlists,
with every driver that has a load annotated from the SPEF files:

.. code-block:: text

   func   setup  slow     -10.7   -18.2        2      30753  FAIL
   shift  setup  slow    5516.8     0.0        0      30753  pass
   func   hold   fast       1.8     0.0        0      30753  pass
   shift  hold   fast       7.0     0.0        0      30753  pass
   u_port_gcw pass_clear (input) over budget, outside 358.0 ps against 350.0 ps,
   slack 11.7 ps at pass_clear

The clock report (``make clock-report``) gives the top's 289 boundary
registers a mean insertion delay of 342.5 ps at SS (321.3 to 401.4 ps), the
ports' 302.2 to 307.0 ps and the switch's 323.2 ps. The scan shift through
the routed netlists (``make check-scan``) passes on all eight chains of
1,738 to 1,742 flops. ``make cell-kinds`` failed on 51 top cells of no kind
(tie cells, the east configuration feed buffers and a cloned gate); the
script now names them, and the top's 13,732 standard cells hold 175 hold
buffers and 2,304 other repair buffers.
