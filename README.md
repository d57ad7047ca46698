# Whitney-RBR

Whitney-RBR is the hierarchical-ring bridge stop of a 64-core processor: the
stop that joins one local ring of eight cores to the global ring, in ASAP7 at
1.0625 GHz (941 ps). Four copies of one ring-port partition pass, eject and
inject 284-bit flits on the four ring directions, each with a 64-flit queue in
five SRAMs and SEC-DED correction on dequeue. A transfer-switch partition
arbitrates ejections, counts credits by message class, throttles retries and
pairs dual-transfer swaps, and a registered 4x4 crossbar moves up to four
flits per cycle between the rings. The top level holds the eject stations, the
injection-guarantee wires and an AHB-Lite register block with 40 event
counters.

![Routed port](doc/images/rbr_port_routed.png)

The routed ring port of run 34 (92.0 x 51.0 um, image from `flow/image.tcl`
by `make gds-rbr_port`); runs 38 and 41 rebuilt it from the committed files
with the same figures. The routed switch of run 29 is in
doc/images/rbr_switch_routed.png. The routed top of run 43 (268.5 x 137.8 um, partitions shown as their
abstracts, image from `flow/image.tcl` by `make gds-whitney_rbr`) is in
doc/images/whitney_rbr_routed.png.

## Status

Sixth pass, under way. **Nothing is signed off.** The partitions' signed-off
figures come from the flow of `fc017e3` and their sign-off runs 40 (switch)
and 41 (port); the top's from run 43 on those partitions with the flow of
`46239e1`. The port's flow at this commit is that of side build 44,
which closes the port's two open items but is not yet under the top. See
`runs/sixth-pass.rst` and `runs/signoff.csv`. `.ci/run` passed on `1197e02`
(12 min 15 s) and on this landing's last commit, each a clean clone with an
empty HOME.

- Ring port (sign-off run 41): SIGNOFF OPEN on setup (−1.8 ps at SS from
  `pass_clear`) and static drop (0.569% against 0.5%). Side build 44, with
  the macro grid's M5 straps at 1.35 um and the ECO's last setup repair
  ending 5 ps short of zero, passes both under the sign-off command: setup
  and hold met, drop 0.38% (VDD) and 0.33% (VSS). Its DRC, LVS, clocks and mutants pass too.
- Transfer switch (sign-off run 40): SIGNOFF OPEN, with only its die-area
  goal open (2,914.8 against 2,350 um2). Setup +7.6 ps at SS, hold +13.5 ps
  at FF, static drop within 0.5%, DRC clean.
- Top (run 43): routed and repaired without a router violation. Its
  sign-off run passes 28 checks, among them LVS, equivalence, gate-level
  simulation, routing, power, the grid, the static drop (0.47% VDD, 0.39%
  VSS against 1.5%, from 3.24% and 2.31% in run 42) and the clocks (port
  skew within 47.05 ps, from 63.4 ps). Its DRC finds only the 252 M4.W.3 markers on the SRAM abstracts' pins; M9.W.5 no longer fires. Open: setup −46.2 ps
  at SS on 90 endpoints (−10.5 ps on 10 in run 42), on the address-phase
  reads into the read words through two of the ECO's hold buffers on
  `ahb_haddr[4]`; 23 pins over the slew limit at SS; the `macros` check on
  the ring abstracts; and the two items that the command cannot judge and
  own checks stand in for (port buffers behind feedthrough ports, DRC
  markers on the SRAM abstracts' pins). Flat timing: func setup −22.5 ps
  on 47 endpoints, hold met in both modes. The scan shift through the eight
  routed chains (1,738 to 1,742 flops) passes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps | port: setup −1.8 ps at SS, hold +5.1 ps at FF (met in side build 44); switch: setup +7.6 ps, hold +13.5 ps; top: setup −46.2 ps at SS on 90 endpoints, hold met; flat −22.5 ps, hold met | sign-off runs 41, 44, 40, 43; flat timing on run 43 |
| Clock, shift | 10 ns | port: setup +4.89 ns; switch: passes | sign-off runs 41, 40 |
| Port payload | 272 Gb/s each port | 272.0 Gb/s, slowest port | bench `workload` |
| Transfers | 4 flits per cycle | 4.000 | bench `workload` |
| Through latency | at most 4 cycles | 3 | bench `latency` |
| Transfer latency | at most 13 cycles | 10 | bench `latency` |
| Starting utilization | port 54%, switch 50% | port 54.1%; switch 37.8%, whose crossbar does not route globally at 50% | floorplan check, runs 23 and 24 |
| Die area | port 4,800, switch 2,350, top 37,000 um2 | port 4,695.6; switch 2,914.8; top 36,995 (268.536 x 137.766 um) | sign-off runs 41, 40, 43 |
| Aspect ratio | about 6:1 | 1.95:1 | run 36 |
| Plain channels | at most 12 um | station channels 10.032 um, middle channel 4.056 um, end margins 10.176 um | run 36 |
| Layers | partitions M1–M6, top to M7, M8–M9 power | port and switch routed on M2–M6, top on M2–M7, M8 and M9 power straps of 2 um | sign-off runs 41, 40, 43 |
| Static IR drop | 0.5% per partition, 1.5% top | port 0.569% on VSS (open; 0.38% and 0.33% in side build 44); switch within 0.5%; top 0.47% on VDD, 0.39% on VSS | sign-off runs 41, 44, 40, 43 |
| Scan | eight top chains, balanced | 1,738 to 1,742 flops (0.2% apart), shifted through the routed netlists | run 43, `make check-scan` |
| Cells | about 112,000 placed | port 11,115 (x4), switch 11,681 and top 17,667 of its own with taps (13,854 standard cells) | runs 34, 26, 43 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | CI |
| Power | | port 60.3 mW (49.5 mW in its SRAMs), switch 9.86 mW on the workload run | sign-off runs 41, 40 |
| Mutants | 26 of 30, 14 of 20 | port 28 of 30, switch 29 of 30, top 29 of 30 (the survivors are caught by the white-box bench) | sign-off runs 41, 40; CI on `fbe8fd7` |

## What is closed and what is open

Closed in this landing:

- The top's static drop: 0.47% (VDD) and 0.39% (VSS) against 1.5% in
  sign-off run 43. The partitions' abstracts give their supply pins in
  5.4 um pieces, since the drop analysis feeds a block's current into the
  middle of each pin shape (3.24% in run 42 came from the port's 86 mA
  entering at the middle of its ten M6 straps).
- The top's M9 straps are 2 um wide, so M9.W.5 no longer fires at them; the
  bump pads keep their 30 um lattice and take the strap pieces under them as
  pin shapes.
- The top's port skew passes: the leaves of `por_retimed_n` and the
  `ig_inhibit` registers in the middle channel, 58 ps late on global routes,
  are driven from one level up and delayed back with buffers.
- The 252 M4.W.3 markers of run 42 are traced to the SRAM abstract's own
  0.096 um M4 supply pins, which the DRC draws in place of the SRAMs'
  missing layout, and the 1,710 feedthrough ports to the partitions' own
  port buffers. Both are `tool:` rows, with `make check-sram-markers` and
  `make check-feedthrough` standing in.
- The port's two open items pass in side build 44 (flow of this commit).

Open, and listed in `signoff/pending` where a check judges them:

- Top: setup −46.2 ps at SS on 90 endpoints. The ECO's hold buffers on
  `ahb_haddr[4]` (hold8537 and hold8572, 90.6 ps at SS) lie ahead of the
  read-word decode, and the ECO's route took its setup from +12.2 ps (its
  own estimate after repair) to −27.7 ps. The ECO touch-up of this pass did
  not help setup, and its slew repair left the 23 slew pins as they were.
- Top: the `macros` check on the ring abstracts and flat func setup
  −22.5 ps. The hand-off views (`make handoff`) were built from run 43 and
  the partitions of runs 40 and 41: 33 views, HANDOFF PASS.
- Port: run 41 stays the signed-off port until the top is built on side
  build 44.
- Switch: its die area (2,914.8 um2) and starting utilization (37.8%).
- Release 1.0: `make signoff` from an empty build folder, then `signoff run
  --release` for each level and the tag.
- The SRAMs' pin-edge rows are 8 um against 15 um. The strip is 1.95:1
  against about 6:1. Design review DR-21 and DR-23 are not yet acted on.
- The white-box bench's checks are not run by the sign-off command.
- `make check-selftest` fails in its scan case: on the routed top of run 43
  every chain begins in a partition, and the case's walk from `scan_in`
  finds no top flop to break. The scan shift itself passes.

## Using it

You need the machine's EDA tools on the PATH (Yosys with read_slang, OpenROAD,
Verilator, KLayout), ASAP7 in `$FLOW_HOME/platforms/asap7`, Debian's `rumur`
for the protocol models, and **`signoff`**, the sign-off command that judges
every level. The project's own scripts check only what that command does not
measure.

| Command | What it does |
|---|---|
| `.ci/run` | The test command: function checks with coverage and mutants, the four-state reset simulation, the port through placement with its sign-in checks, early constraint checks of every level, floorplan and scan checks |
| `signoff run signoff/whitney_rbr.toml --only lock,design,bench,coverage,mutants` | The function checks that CI runs first |
| `make place` | Synthesis, floorplan and placement of every level, with the partition abstracts |
| `make gds` | Every level through the clock tree, routing, extraction and GDS, the top on the routed partitions' views |
| `make signoff` | `make gds`, then the sign-off command on every level and the own checks below |
| `make check-reset`, `check-scan`, `check-targets`, `check-selftest` | Four-state reset simulation, scan shift through the top's chains, SLVT share and plain channels, and the checks on broken inputs |
| `make check-feedthrough`, `check-sram-markers` | Stand-ins for two items the sign-off command cannot judge (`tool:` rows): a partition port buffer behind each top port wired straight to a partition pin, and every M4.W.3 marker of a sign-off run on an SRAM's own supply pins |
| `make flat-timing` | Flat timing of the three levels' netlists against the partition budgets |
| `make clock-report` | Insertion delay and skew at the partition boundaries (`CLOCK_REPORT_ARGS=--placed-top` before the top is routed) |
| `python3 tb/run_white_box.py` | The white-box bench: class-copy upsets and credit counts against the rules |
| `make cell-kinds` | Placed cells of every level by kind (`CHECK_STAGE=5_1_global_route` for an earlier stage) |
| `make handoff` | The hand-off views of every level under `build/handoff/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes) with a manifest of files, sizes, checksums and commit; it runs no flow stage and fails on a missing or empty view. `make handoff-LEVEL` hands off one level, `make handoff-selftest` breaks copies of the views |
| `make pin-orders` | The pin order of every level from its routed database into `doc/pins/` (`PIN_STAGE_LEVEL=2_floorplan` for an earlier stage); `make check-pin-orders` breaks copies of a database |
| `make model` | The Murphi protocol models |
| `make cases` | The bench vectors from the reference model |

Make `build/` a link to a folder outside the checkout. Each stage reruns only
when the content of its inputs changes.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file |
| `tb/` | Top-level testbench and the four-state reset bench |
| `model/` | Python reference model and vector generator |
| `tests/cases/` | Generated bench vectors and the own checks' broken inputs |
| `formal/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-level setup and floorplan scripts |
| `signoff/` | Sign-off configurations and the locked limits |
| `designs/` | Design descriptions for the sign-off command |
| `scripts/` | Floorplan, scan, reset and flat timing checks |
| `doc/` | Specification, plan and review |
| `runs/` | Table and records of the runs |
