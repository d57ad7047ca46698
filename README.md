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

The routed top of run 61 (268.5 x 137.8 um, partitions shown as their
abstracts, image from `flow/image.tcl`). The routed port and switch of run
62 are in doc/images/rbr_port_routed.png and doc/images/rbr_switch_routed.png.

## Status

Twelfth pass, partition figures from run 62: `make -j2 signoff` from an
empty build folder at commit `2341c3f`. **The design is not signed off.
The port of run 62 misses setup by 8.2 ps at sign-off, the switch is OPEN
on its die-area goal alone, and the top of the current flow (run 63) has
not been signed off.** The last signed-off layouts, runs 59 (port SIGNOFF
PASS) and 61 (top SIGNOFF OPEN on two `tool:` rows), are runs 57 and 58
carried by ECO rounds outside the flow; `make` does not build them, and
their figures below name their runs. See `runs/twelfth-pass.rst`,
`runs/runs.rst` and `runs/signoff.csv` (the switch of run 62, the port of
run 59 and the top of run 61).

- `make signoff` of `b919763` stopped in the port's ECO: the router
  stopped on a pin without an access point (DRT-1231), and the ECO looked
  for the pin's name in its session's log file, which OpenROAD had not yet
  written. The ECO now catches the router's messages as they are written
  (`2341c3f`), and CI checks that reading (`make check-route-access`).
- Ring port (run 62, signoff 1.6d): SIGNOFF FAIL on `slack` alone, 28
  checks passed. **Setup −8.2 ps at SS** (`pass_clear` to
  `ring_out_flit[58]`, 4 of 5,196 endpoints, TNS −13.9 ps), hold +7.5 ps at
  FF, 60.31 mW, IR drop 0.38%, DRC and LVS clean. Each of its two ECO
  rounds met DRT-1231 on an SE pin of an untouched scan register; the
  second detailed route in the same session rerouted every net, and the
  second round's route lost the setup that its repair had met.
- The ECO of this landing routes in sessions of its own
  (`flow/eco_route.tcl`): a session that meets DRT-1231 names the cells,
  and the next takes only their nets' wires off and routes again from the
  same database (`f08a60f`). As a probe on run 62's port round-2 input it
  routed clean from 163 violations in 24 min at 8 threads (run 62: from
  7,558 in 91 min), and the finished probe layout passed the port's
  sign-off from a scratch folder: setup +6.3 ps, hold +8.9 ps. `make` has
  not yet run it on every level.
- Transfer switch (run 62): SIGNOFF OPEN, 27 checks passed, open only on
  the die-area goal (2,914.8 um2 against 2,350). Setup +8.5 ps, hold
  +13.1 ps, 9.81 mW, IR drop 0.44%; no DRT-1231 in its ECO.
- Top (run 63, on run 62's partitions): no DRT-1231 in its first ECO
  round (setup +13.6 ps, hold +3.4 ps); stopped in its second round to free
  the machine, since it stands on a port that must be laid out again. Not
  signed off.
- Bench: the `observer` run now checks that the first tie into each queue
  after reset goes to the lower-numbered port; with the switch arbiter's
  round-robin pointer reset to ones it fails.
- CI: `.ci/run` passed on `8d77a76` (10 min 34 s) and on `50456c4`
  (9 min 42 s), clean clones with an empty HOME.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps | run 62 (`make`): port **setup −8.2 ps (miss)**, hold +7.5 ps; switch setup +8.5 ps, hold +13.1 ps. Runs 59 and 61 (carried, not built by `make`): port +7.8/+5.2 ps, switch +10.2/+13.4 ps, top +18.3/+7.9 ps, flat +18.3/+7.9 ps | sign-off of runs 62, 59 and 61; flat timing of run 61 |
| Clock, shift | 10 ns | run 62: port +2,344/+7.5 ps, switch +2,546/+13.1 ps with `scan_en` timed; runs 59 and 61: every level met setup and hold, flat shift hold +7.9 ps, `scan_en` hold +30.0 ps | sign-off of runs 62, 59 and 61; flat timing of run 61 |
| Port payload | 272 Gb/s each port | 272.0 Gb/s, slowest port | bench `workload` |
| Transfers | 4 flits per cycle | 4.000 | bench `workload` |
| Through latency | at most 4 cycles | 3 | bench `latency` |
| Transfer latency | at most 13 cycles | 10 | bench `latency` |
| Starting utilization | port 54%, switch 50% | port 54.1%; switch 37.8%, whose crossbar does not route globally at 50% | floorplan check, runs 23 and 24 |
| Die area | port 4,800, switch 2,350, top 37,000 um2 | port 4,695.6; switch 2,914.8; top 36,995 (268.536 x 137.766 um) | sign-off of runs 62 and 61 |
| Aspect ratio | about 6:1 | 1.95:1 | run 36 |
| Plain channels | at most 12 um | station channels 10.032 um, middle channel 4.056 um, end margins 10.176 um | run 36 |
| Layers | partitions M1–M6, top to M7, M8–M9 power | port and switch routed on M2–M6, top on M2–M7, M8 and M9 power straps of 2 um | sign-off runs 46, 45, 43 |
| Static IR drop | 0.5% per partition, 1.5% top | port 0.38%; switch 0.44% (run 62); top 0.47% on VDD, 0.39% on VSS (run 61) | sign-off of runs 62 and 61 |
| Scan | eight top chains, balanced | 1,741 to 1,742 flops, 13,932 in all; shifted through the routed netlists | `make check-scan` on run 61 |
| Cells | about 112,000 placed | port 11,115 (x4), switch 11,681 and top 17,846 of its own with taps (14,033 standard cells) | runs 34, 26, 49 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | CI |
| Power | | port 60.31 mW, switch 9.81 mW (run 62), the whole block 262.1 mW (run 61) on the workload run (TT) | sign-off of runs 62 and 61 |
| Mutants | 26 of 30, 14 of 20 | port 28 of 30 and 20 of 20, switch 29 of 30 and 20 of 20, top 29 of 30 (the survivors are caught by the white-box bench) | sign-off of run 57; top: CI on `fbe8fd7` |

## What is closed and what is open

Closed in this landing:

- The ECO finds the pins that DRT-1231 names: it catches the router's
  messages as they are written, where it read a log file that held none of
  them yet. `make signoff` from an empty folder ran through every
  partition's ECO, views and sign-off (run 62). CI checks the reading on
  the placed port, with a message that names no cell.
- The bench checks the first tie into each queue after reset (Interface
  specification, Transfer rules, rule 3); the arbiter's pointer reset to
  ones fails it.

Open, and listed in `signoff/pending` where a check judges them:

- Port: setup −8.2 ps at SS in run 62 (4 endpoints, `pass_clear` into
  `ring_out_flit`), a miss that no pending row covers. It came from the
  in-session second route after DRT-1231 (`2341c3f`). The ECO of
  `f08a60f` routes in sessions of their own; it has run as probes on run
  62's port (`runs/twelfth-pass.rst`), whose finished layout passed
  sign-off, but no `make` run of every level has used it yet.
- Top: run 63 stands on run 62's port and is not signed off; the top of
  the current flow needs the port's next run. Its two `tool:` items, with
  own checks standing in, are `port_buffers` (`make check-feedthrough`) and
  the M4.W.3 markers on the SRAM abstracts' supply pins
  (`make check-sram-markers`); both still failed in signoff 1.6d on runs
  60 and 61.
- Switch: its die area (2,914.8 um2) and starting utilization (37.8%).
- The last signed-off layouts (runs 59 and 61) are runs 57 and 58 with
  carry rounds at `c260e62` and `297f4ef`; `make` does not build them.
- The counter write path (`ahb_write_data` into the counters) was the
  top's worst path before its ECO (−43.8 ps in run 58).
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
