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

![Routed top](doc/images/whitney_rbr_routed.png)

The routed top of run 66 (268.5 x 137.8 um, partitions shown as their
abstracts, image from `flow/image.tcl`). The routed port of run 65 and the
switch of run 62 (the same layout in runs 64 and 65) are in
doc/images/rbr_port_routed.png and doc/images/rbr_switch_routed.png.

## Status

Thirteenth pass: the flow of `f08a60f` on, made by `make` on every level
(runs 64 to 68; `runs/thirteenth-pass.rst`). **The design is not signed
off.** The port passes, the switch is OPEN on its die-area goal alone, and
the top fails on the slew limit at 10 pins. Figures: port run 65, switch
runs 62 and 65 (one layout), top run 66, signoff 1.6d, layouts from
commits `a5c3ea6` (partitions) and `d7a03c4` (top); `runs/signoff.csv`
holds these runs' figures.

- Ring port (run 65): **SIGNOFF PASS**, 29 checks passed. Setup +10.0 ps
  at SS, hold +8.0 ps at FF, 60.32 mW, IR drop 0.38%, DRC and LVS clean.
  Its first ECO round met DRT-1231 on `u_queue.write_flit[8]`'s SE pin;
  the second route session took that cell's 5 nets off and routed clean
  from 481 violations in 23 min (run 64).
- Transfer switch (runs 62 and 65): SIGNOFF OPEN, 27 checks passed, open
  only on the die-area goal (2,914.8 um2 against 2,350). Setup +8.5 ps,
  hold +13.1 ps, 9.81 mW, IR drop 0.44%.
- Top (run 66): **SIGNOFF FAIL** on `electrical` (slew: 10 pins over
  0.32 ns at SS, worst 0.476 ns at `slew_mend_07083/A`; 2 at TT) and on
  `record` (cell area against run 61's recorded figure, since recorded
  anew); OPEN on the two `tool:` rows and on `levels` (the switch). Setup
  +0.05 ps at SS, hold +7.6 ps at FF, 262.3 mW, IR drop 0.47%.
- The first top of this pass (run 65) ended its first ECO round at
  −190.2 ps: the slew mend had put a buffer for net5599 at the middle of
  all its loads, 46 um from a load beside the driver on the reset's path
  into the counters. `d7a03c4` buffers only the far loads (run 66); the
  slew misses of run 66 come from that rule, where the far group is one
  load and the buffer went beside it. `235bc5b` put the buffer halfway
  from the driver to the far loads in a straight line, which fell inside
  a partition on the nets that missed, and legalization set the buffers
  back to the ends (run 67, ECO round 1 −31.3 ps, stopped by this
  landing). `a6202b1` puts it at the middle of the route to the far
  loads; in run 68 it placed all 47 first-round mends along their routes
  and the first ECO round closed at −51.1 ps on the counter write path;
  the run was stopped by this landing, with no sign-off.
- `make` stopped inside a later ECO round took the first round's database
  for its target; each round now moves it away (`681d0ba`).
- CI: `.ci/run` passed on `5414483` (12 min 47 s) and on `dc1cb63` (12 min
  36 s), clean clones with an empty HOME.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps | port setup +10.0 ps, hold +8.0 ps (run 65); switch +8.5/+13.1 ps (runs 62, 65); top +0.05/+7.6 ps (run 66); flat 0.0/+7.6 ps, and one partition budget over: `u_port_lcw`'s `ig_inhibit` input 344.9 ps outside against 300 (slack +94.2 ps) | sign-off of runs 65 and 66; flat timing of run 66 |
| Clock, shift | 10 ns | `scan_en` timed: port +2,340/+8.0 ps, switch +2,546/+13.1 ps, top +4,149/+7.6 ps; flat +3,170.6/+7.6 ps | sign-off of runs 65 and 66; flat timing of run 66 |
| Port payload | 272 Gb/s each port | 272.0 Gb/s, slowest port | bench `workload` |
| Transfers | 4 flits per cycle | 4.000 | bench `workload` |
| Through latency | at most 4 cycles | 3 | bench `latency` |
| Transfer latency | at most 13 cycles | 10 | bench `latency` |
| Starting utilization | port 54%, switch 50% | port 54.1%; switch 37.8%, whose crossbar does not route globally at 50% | floorplan check, runs 23 and 24 |
| Die area | port 4,800, switch 2,350, top 37,000 um2 | port 4,695.6; **switch 2,914.8 (open)**; top 36,995 (268.536 x 137.766 um) | sign-off of runs 65 and 66 |
| Aspect ratio | about 6:1 | 1.95:1 | run 36 |
| Plain channels | at most 12 um | station channels 10.032 um, middle channel 4.056 um, end margins 10.176 um | run 36 |
| Layers | partitions M1–M6, top to M7, M8–M9 power | port and switch routed on M2–M6, top on M2–M7, M8 and M9 power straps of 2 um | sign-off runs 46, 45, 43 |
| Static IR drop | 0.5% per partition, 1.5% top | port 0.38%; switch 0.44%; top 0.47% on VDD, 0.39% on VSS | sign-off of runs 65 and 66 |
| Scan | eight top chains, balanced | 1,741 to 1,742 flops, 13,932 in all; shifted through the routed netlists | `make check-scan` on run 66 |
| Cells | about 112,000 placed | port 11,115 (x4), switch 11,681 and top 17,846 of its own with taps (14,033 standard cells) | runs 34, 26, 49 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | CI |
| Power | | port 60.32 mW, switch 9.81 mW, the whole block 262.3 mW on the workload run (TT) | sign-off of runs 65 and 66 |
| Mutants | 26 of 30, 14 of 20 | port 28 of 30 and 20 of 20, switch 29 of 30 and 20 of 20, top 29 of 30 (the survivors are caught by the white-box bench) | sign-off of run 57; top: CI on `fbe8fd7` |

## What is closed and what is open

Closed in this landing:

- `make` of the current flow, with the ECO's route in sessions of its
  own, runs through every level's ECO, views and sign-off. The port that it
  builds passes sign-off (run 65).
- A `make` stopped inside a later ECO round runs the whole repair again.

Open, and listed in `signoff/pending` where a check judges them:

- Top: slew over the limit at 10 pins at SS in run 66 (`electrical`), a
  miss that no pending row covers; `a6202b1` is meant to mend it and has
  run one ECO round (run 68), no sign-off. Setup at SS is +0.05 ps, no margin.
- The top's slew mend lives in `flow/whitney_rbr/setup.tcl`, which every
  top stage reads, so a change to it lays the top out again from its
  floorplan though only the ECO uses it.
- Flat timing of run 66 (`make flat-timing`) fails one partition budget:
  `u_port_lcw`'s `ig_inhibit` input has 344.9 ps outside the port against
  its 300 ps (slack +94.2 ps); its driver `ig_inhibit_q[2]` is one of the
  nets that the slew mend buffered at the far end.
- Top: the two `tool:` items, with own checks standing in:
  `port_buffers` (`make check-feedthrough`, 1,710 of 1,710 ports on a
  partition port buffer) and the 502 M4.W.3 markers on the SRAM
  abstracts' supply pins (`make check-sram-markers`, all 502 on supply
  pins); both still fail in signoff 1.6d on run 66.
- Switch: its die area (2,914.8 um2) and starting utilization (37.8%).
- The counter write path (`ahb_write_data` into the counters) is the
  top's worst path: −64.8 ps before its ECO in run 66, +0.05 ps at
  sign-off.
- The ECO's closing report is made in the route session on constraints
  read before the route, and read −22.4 ps where the next round's
  extraction of the same database read −6.3 ps (run 66); not looked into.
- Why the router finds no access point for a pin in an ECO's first route
  session was not found; the ECO routes again without those nets' wires.
- The scan enable's tree is a chain of buffers that `repair_design` built
  (2.8 ns of insertion at SS in run 61); it meets the 10 ns shift, but a
  tree would settle sooner.
- Release 1.0: one `make signoff` from an empty folder on the final commit,
  then `signoff run --release` for each level and the tag.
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
| `.ci/run` | The test command: function checks with coverage and mutants, the four-state reset simulation, the port through placement with its sign-in checks, the ECO's reading of pins without access points, early constraint checks of every level, floorplan and scan checks |
| `signoff run signoff/whitney_rbr.toml --only lock,design,bench,coverage,mutants` | The function checks that CI runs first |
| `make place` | Synthesis, floorplan and placement of every level, with the partition abstracts |
| `make gds` | Every level through the clock tree, routing, extraction and GDS, the top on the routed partitions' views |
| `make signoff` | `make gds`, then the sign-off command on every level and the own checks below (white-box bench, reset, floorplan, scan, targets, the two stand-ins, self-tests and flat timing) |
| `make check-reset`, `check-floorplan`, `check-scan`, `check-targets`, `check-selftest` | Four-state reset simulation, the floorplan and scan targets of every placed level, scan shift through the top's chains, SLVT share and plain channels, and the checks on broken inputs |
| `make check-feedthrough`, `check-sram-markers` | Stand-ins for two items the sign-off command cannot judge (`tool:` rows): a partition port buffer behind each top port wired straight to a partition pin, and every M4.W.3 marker of the port's and the top's sign-off runs on an SRAM's own VDD or VSS pin shapes, clear of its signal pins |
| `make -f Makefile -f flow/carry.mk carry-LEVEL CARRY_ROUND=N` | One more ECO round of the current flow on a routed level, then its final views; outside the flow and CI, used to carry flow fixes into runs 57 and 58 (runs 59 to 61) |
| `make check-route-access` | The ECO's reading of the router's DRT-1231 messages (pins without access points) on the placed port, with a bad message that names no cell; CI runs it |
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
