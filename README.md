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

Seventh pass, under way. **Nothing is signed off.** Both partitions were
rebuilt from their floorplans in the main build with the flow of `6e92553`:
switch run 45 and port run 46. The top in the main build is still run 43,
built on the earlier partitions (runs 40 and 41) with the flow of `46239e1`,
so its figures below come from run 43 and its sign-off run, and the top is
to be rebuilt on runs 45 and 46. See `runs/seventh-pass.rst`,
`runs/sixth-pass.rst` and `runs/signoff.csv`. The figures of this section
come from commit `b9d4311` and the runs it names.

- Transfer switch (run 45, sign-off run 45): SIGNOFF OPEN with 26 checks
  passed, only its die-area goal open (2,914.8 against 2,350 um2). Setup
  +4.8 ps at SS, hold +13.4 ps at FF. Its routed database is the same file
  as run 40's.
- Ring port (run 46, sign-off run 46): 26 checks pass, among them DRC, LVS,
  equivalence, the grid, the static drop (0.38% VDD, 0.33% VSS against
  0.5%), the clocks and mutants. Open: setup −1.7 ps at SS in the
  functional mode on `scan_out[1]` (1 of 597 output endpoints), where the
  flow's final report read −1.4 ps; with the SDC read on the extracted
  wiring, the flow and sign-off agree within 0.3 ps (run 41: +1.8 against
  −1.8). Hold +8.2 ps at FF. The run's verdict was FAIL only on the stale
  pending row of the drop, now removed.
- Top (run 43, sign-off run 43): routed without a router violation; LVS,
  equivalence, gate-level simulation, the grid, the static drop (0.47% VDD,
  0.39% VSS against 1.5%) and the clocks pass. Open: setup −46.2 ps at SS on
  90 endpoints, 23 pins over the slew limit at SS, and the two items that
  the command cannot judge (`tool:` rows, own checks standing in). The
  `macros` check now passes with the ring abstracts named in the top's
  configuration (`--only macros` on run 43). Flat timing: func setup
  −22.5 ps on 47 endpoints, hold met in both modes.
- The cause of the top's setup gap is found: the flow read the SDC before
  the wiring, so its port budgets counted from another reference register
  than sign-off's (18.5 ps later at sign-off), and the ECO estimated the nets
  it changed with no wire at all. With both fixed, the ECO on run 43's route
  (side run 47) ends at −6.7 ps on 7 endpoints in an sta session in
  sign-off's order (−46.2 ps at sign-off on run 43). The 23 slew pins are
  nets routed round the north port; a slew mend that splits them at the
  route's middle is in the top's ECO; in side run 48, a second ECO round
  with it left no pin over the limit and setup at −2.3 ps.
- CI: `.ci/run` passed on `9c07c32` (15 min 26 s) and on `9fd08eb`
  (12 min 50 s), each a clean clone with an empty HOME.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps | port: setup −1.7 ps at SS on `scan_out[1]`, hold +8.2 ps at FF; switch: setup +4.8 ps, hold +13.4 ps; top: setup −46.2 ps at SS on 90 endpoints, hold met; flat −22.5 ps, hold met | sign-off runs 46, 45, 43; flat timing on run 43 |
| Clock, shift | 10 ns | port and switch: pass | sign-off runs 46, 45 |
| Port payload | 272 Gb/s each port | 272.0 Gb/s, slowest port | bench `workload` |
| Transfers | 4 flits per cycle | 4.000 | bench `workload` |
| Through latency | at most 4 cycles | 3 | bench `latency` |
| Transfer latency | at most 13 cycles | 10 | bench `latency` |
| Starting utilization | port 54%, switch 50% | port 54.1%; switch 37.8%, whose crossbar does not route globally at 50% | floorplan check, runs 23 and 24 |
| Die area | port 4,800, switch 2,350, top 37,000 um2 | port 4,695.6; switch 2,914.8; top 36,995 (268.536 x 137.766 um) | sign-off runs 46, 45, 43 |
| Aspect ratio | about 6:1 | 1.95:1 | run 36 |
| Plain channels | at most 12 um | station channels 10.032 um, middle channel 4.056 um, end margins 10.176 um | run 36 |
| Layers | partitions M1–M6, top to M7, M8–M9 power | port and switch routed on M2–M6, top on M2–M7, M8 and M9 power straps of 2 um | sign-off runs 46, 45, 43 |
| Static IR drop | 0.5% per partition, 1.5% top | port 0.38% on VDD, 0.33% on VSS; switch 0.39% on VDD, 0.45% on VSS; top 0.47% on VDD, 0.39% on VSS | sign-off runs 46, 45, 43 |
| Scan | eight top chains, balanced | 1,738 to 1,742 flops (0.2% apart), shifted through the routed netlists | run 43, `make check-scan` |
| Cells | about 112,000 placed | port 11,115 (x4), switch 11,681 and top 17,667 of its own with taps (13,854 standard cells) | runs 34, 26, 43 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | CI |
| Power | | port 60.3 mW, switch 9.86 mW on the workload run | sign-off runs 46, 45 |
| Mutants | 26 of 30, 14 of 20 | port 28 of 30 and 20 of 20, switch 29 of 30 and 20 of 20, top 29 of 30 (the survivors are caught by the white-box bench) | sign-off runs 46, 45; top: CI on `fbe8fd7` |

## What is closed and what is open

Closed in this landing:

- The flow reads the SDC on the extracted wiring in the ECO and the final
  report, as sign-off does, so that the port budgets count from the same
  reference register (`flow/eco.tcl`, `flow/finish.tcl`); the top reads it
  again on its global routes.
- The ECO estimates the nets that it adds or changes from the placement
  (before, they had no wire: `EST-0027`), and the top's ECO keeps hold
  buffers off paths with less than 20 ps of setup slack.
- The `macros` check of the top: its configuration names the ring abstracts
  that the top is laid out with.
- The scan self-test follows chains through the partitions: `make
  check-selftest` passes on the main build (top of run 43 with the
  partitions of runs 45 and 46), its scan case included.
- `make signoff` runs the white-box bench with the other own checks.
- Both partitions rebuilt from their floorplans with this flow (runs 45 and
  46); the switch's routed database is the same file as run 40's and the
  port's the same as side build 44's.

Open, and listed in `signoff/pending` where a check judges them:

- Top: to be rebuilt on runs 45 and 46 with this flow, then signed off.
  Run 43's setup (−46.2 ps at SS), its 23 slew pins and its flat func setup
  (−22.5 ps) stand until then; side run 47 shows setup at −6.7 ps with the
  fixed ECO, and side run 48 (second round, slew mend) −2.3 ps and no slew
  pin. The top's ECO now runs those two rounds; not yet run in the main build.
- Port: setup −1.7 ps on `scan_out[1]` in the functional mode.
- Top: the two items that the sign-off command cannot judge, with own
  checks standing in: `port_buffers` (still failing on signoff 1.6d, tried
  again on run 43) and the M4.W.3 markers on the SRAM abstracts' pins.
- Switch: its die area (2,914.8 um2) and starting utilization (37.8%).
- Release 1.0: `make signoff` from an empty build folder, then `signoff run
  --release` for each level and the tag. At this machine's speed a build
  from empty takes about eight hours (the port's detailed route alone took
  2 h 40 min in run 46 at 8 threads), so it spans two sessions.
- The SRAMs' pin-edge rows are 8 um against 15 um. The strip is 1.95:1
  against about 6:1. Design review DR-21 and DR-23 are not yet acted on.
- The white-box bench's checks cannot be the sign-off command's bench, which
  may not reach inside the design; CI and `make signoff` run them.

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
