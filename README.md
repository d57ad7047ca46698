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
doc/images/rbr_switch_routed.png. The routed top of run 49 (268.5 x 137.8 um, partitions shown as their
abstracts, image from `flow/image.tcl` in the side copy that finished it) is
in doc/images/whitney_rbr_routed.png.

## Status

Eighth pass, under way. **Nothing is signed off.** The main build holds the
switch of run 45, the port of run 46 and the top of run 49 up to its ECO;
the top's ECO stage failed after its second round had saved its database
(the flow script was edited under the running session), and its finish and
sign-off were run from that database in a side copy. The figures of this
section come from commit `7ea4dfe` and the runs it names. See
`runs/eighth-pass.rst`, `runs/seventh-pass.rst` and `runs/signoff.csv`.

- Transfer switch (run 45, sign-off run 45): SIGNOFF OPEN with 26 checks
  passed, only its die-area goal open (2,914.8 against 2,350 um2). Setup
  +4.8 ps at SS, hold +13.4 ps at FF.
- Ring port: the committed flow now runs two ECO rounds on the port. Side
  run 50 (run 46's route, the second round, finish and stream by `make`)
  passes every sign-off check but the stale pending row of its old miss,
  now removed: setup +7.2 ps at SS (run 46: −1.7 ps on `scan_out[1]`), hold
  +8.3 ps at FF, drop 0.38% and 0.33%. The main build's port is still
  run 46.
- Top (run 49, sign-off in the side copy): setup −16.5 ps at SS on 24
  endpoints (run 43: −46.2 ps on 90), hold +7.9 ps, no pin over the slew
  limit (23 in run 43), drop 0.32% VDD and 0.35% VSS against 1.5%; LVS,
  equivalence, gate-level simulation, grid and routing pass, and DRC shows
  only the M4.W.3 markers on the SRAM abstracts' pins. New miss: port skew
  52.5 ps against 47.05 ps on 3 of 289 port registers (`por_retimed_n`).
- Why the top's ECO reads better than its route: an extracted net keeps
  its SPEF network when the repair connects one of its pins anew (pin swap,
  buffer, clone), and the timer then sees that connection with no wire. A
  single pin swap done by hand on run 47's result moved a read path from
  −6.6 to +48.3 ps on the timer, and its route gave −2.2 ps. Both ECO rounds
  of run 49 ended at +12.4 and +8.1 ps on the repair's reading and at −18.6
  and −16.5 ps routed. The port's second round, which only resized cells,
  ended within 0.2 ps of its reading, and side run 51, run 48's top round
  with setup moves that keep connections, read −1.4 ps and routed to
  +1.1 ps (flow report, no sign-off yet).
- Flat timing of run 49: func setup −24.9 ps, func hold −12.0 ps and shift
  hold −5.1 ps, the hold misses on top inputs into top registers.
- A release build from an empty folder of `7ea4dfe` is under way outside
  the checkout. Its port is done and is the same routed and ECO database
  as runs 46 and 50 (final report +9.2 ps); the switch had reached its ECO.
- CI: `.ci/run` passed on `15e5d18` (15 min 34 s) and `e2a89b5` (14 min 57 s), each a clean clone with an
  empty HOME.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps | port: setup +7.2 ps at SS, hold +8.3 ps at FF; switch: setup +4.8 ps, hold +13.4 ps; top: setup −16.5 ps at SS on 24 endpoints, hold +7.9 ps; flat: setup −24.9 ps, hold −12.0 ps | sign-off of side run 50, run 45, sign-off of run 49 (side copy); flat timing on run 49 |
| Clock, shift | 10 ns | port and switch: pass | sign-off runs 46, 45 |
| Port payload | 272 Gb/s each port | 272.0 Gb/s, slowest port | bench `workload` |
| Transfers | 4 flits per cycle | 4.000 | bench `workload` |
| Through latency | at most 4 cycles | 3 | bench `latency` |
| Transfer latency | at most 13 cycles | 10 | bench `latency` |
| Starting utilization | port 54%, switch 50% | port 54.1%; switch 37.8%, whose crossbar does not route globally at 50% | floorplan check, runs 23 and 24 |
| Die area | port 4,800, switch 2,350, top 37,000 um2 | port 4,695.6; switch 2,914.8; top 36,995 (268.536 x 137.766 um) | sign-off runs 50, 45, 49 |
| Aspect ratio | about 6:1 | 1.95:1 | run 36 |
| Plain channels | at most 12 um | station channels 10.032 um, middle channel 4.056 um, end margins 10.176 um | run 36 |
| Layers | partitions M1–M6, top to M7, M8–M9 power | port and switch routed on M2–M6, top on M2–M7, M8 and M9 power straps of 2 um | sign-off runs 46, 45, 43 |
| Static IR drop | 0.5% per partition, 1.5% top | port 0.38% on VDD, 0.33% on VSS; switch 0.39% on VDD, 0.45% on VSS; top 0.32% on VDD, 0.35% on VSS | sign-off runs 50, 45, 49 |
| Scan | eight top chains, balanced | 1,738 to 1,742 flops (0.2% apart), shifted through the routed netlists | run 43, `make check-scan` |
| Cells | about 112,000 placed | port 11,115 (x4), switch 11,681 and top 17,846 of its own with taps (14,033 standard cells) | runs 34, 26, 49 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | CI |
| Power | | port 60.3 mW, switch 9.86 mW on the workload run | sign-off runs 46, 45 |
| Mutants | 26 of 30, 14 of 20 | port 28 of 30 and 20 of 20, switch 29 of 30 and 20 of 20, top 29 of 30 (the survivors are caught by the white-box bench) | sign-off runs 46, 45; top: CI on `fbe8fd7` |

## What is closed and what is open

Closed in this landing:

- The port runs a second ECO round (`ECO_ROUNDS_rbr_port`): side run 50
  passes every sign-off check of the port, and its pending row is removed.
- The top's slew: no pin over the limit in run 49 (the slew mend at the
  route's middle); its pending row is removed.
- Design review DR-19, DR-20 and DR-22 are recorded as fixed with the runs
  that show it, DR-23 as not needed (the port meets its 180 ps ring-output
  share, +8.9 ps in sign-off run 46), DR-25 as partly fixed.
- `make signoff` also runs the four-state reset and the floorplan checks
  of every level (`make check-floorplan`). The cell-kinds report knows the
  slew mend's buffers.
- The cause of the ECO's optimism on the top is found: reconnected pins of
  extracted nets read no wire (runs/eighth-pass).

Open, and listed in `signoff/pending` where a check judges them:

- Top: setup −16.5 ps at SS (run 49) and port skew 52.5 ps against 47.05
  ps. The ECO's stale wiring on reconnected pins, and the top's global
  route, which reads less congestion than the detailed route meets, are the
  causes to work on.
- Flat timing: func setup −24.9 ps, func hold −12.0 ps and shift hold
  −5.1 ps (run 49), and the `pass_clear` and switch `xin_*` budgets.
- The main build's top ECO stage failed after saving its result (see
  Status); it reruns with the next `make`.
- Top: the two items that the sign-off command cannot judge, with own
  checks standing in: `port_buffers` (still failing on signoff 1.6d, tried
  again on run 49) and the M4.W.3 markers on the SRAM abstracts' pins (502
  in run 49, all on the SRAMs).
- Switch: its die area (2,914.8 um2) and starting utilization (37.8%).
- Release 1.0: `make signoff` from an empty build folder, then `signoff run
  --release` for each level and the tag. The build from empty of
  `7ea4dfe` has begun with the port; at this machine's speed it spans two
  sessions.
- The SRAMs' pin-edge rows are 8 um against 15 um. The strip is 1.95:1
  against about 6:1. Design review DR-21 (the top's M6 straps in the
  station channels) is not acted on, and DR-25 is open for chains 1 and 3.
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
| `make signoff` | `make gds`, then the sign-off command on every level and the own checks below (white-box bench, reset, floorplan, scan, targets, the two stand-ins, self-tests and flat timing) |
| `make check-reset`, `check-floorplan`, `check-scan`, `check-targets`, `check-selftest` | Four-state reset simulation, the floorplan and scan targets of every placed level, scan shift through the top's chains, SLVT share and plain channels, and the checks on broken inputs |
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
