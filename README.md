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

The routed top of run 55 (268.5 x 137.8 um, partitions shown as their
abstracts, image from `flow/image.tcl` by `make gds-whitney_rbr`), built
with its partitions from an empty folder. The routed port and switch of
run 53 are in doc/images/rbr_port_routed.png and
doc/images/rbr_switch_routed.png.

## Status

Ninth pass. **The design is not signed off.** The machine of this pass
started without a build folder, so every level was built again from the
committed files in an empty folder outside the checkout: the partitions
from `7a8fdcd` (run 53) and the top from `0a89749` (run 55), at the flow's
thread counts. The figures of this section come from those runs. Commit
`36c210f` then changed the top's floorplan, its later ECO rounds and the
bench's power-up check for the misses that run 55 showed, and run 56 is
built on it. See `runs/ninth-pass.rst`, `runs/runs.rst` and
`runs/signoff.csv`.

- Ring port (run 53, signoff 1.6d): SIGNOFF PASS, 28 checks passed. Setup
  +7.2 ps at SS, hold +8.3 ps at FF, 60.3 mW, die 4,695.6 um2, the same
  figures as run 50.
- Transfer switch (run 53): SIGNOFF OPEN with 26 checks passed, only its
  die-area goal open (2,914.8 against 2,350 um2). Setup +4.8 ps, hold
  +13.4 ps.
- Top (run 55, sign-off on signoff 1.6d): SIGNOFF FAIL with 22 checks
  passed. Setup +10.0 ps at SS and hold +8.2 ps at FF, so timing is met
  (run 49: −16.5 ps); LVS, equivalence, grid, routing, power and the bench
  pass. Still failing: port skew 124.5 ps on the east configuration copy
  and two pins at 0.374 ns of slew (both traced and fixed in the flow of
  `36c210f`, run 56 under way), gate-level simulation (the bench checked
  the AHB-Lite response one edge too early after power-up; with the bench
  of `36c210f` all 24 runs pass on run 55's netlists), `levels` (the
  partitions' sign-off runs predate the RTL change; run again on
  `36c210f`) and `record`; the two `tool:` items stay open.
- Every AHB-Lite read now takes one wait state (writes none), so the
  address-phase select into the 160 counters' read words, which missed by
  16.5 ps at sign-off of run 49 and could not be closed by the ECO, has a
  full cycle. The interface specification, the model, the vectors and the
  testbench follow it.
- The top's ECO runs three rounds, the later two repairing setup only by
  sizes and threshold voltages, which keep every connection and so read
  the extracted wiring as routed. In run 55 the rounds routed to −11.9,
  +10.0 and +10.0 ps. The step that balances the port registers' leaves at
  global route now feeds a late leaf from a buffer of its own, and each ECO
  round trims the leaves' delay buffers on the extracted wiring.
- Flat timing of run 53 and run 55 (`make flat-timing`): PASS in both modes,
  func setup +10.0 ps at SS, func hold +6.4 ps and shift hold +7.9 ps at FF,
  every boundary budget met (`pass_clear` 346.7 against 350 ps, the
  switch's `xin_*` 196.3 against 200 ps). The flat run now counts the top's
  port budgets from the top's own registers, as the top's sign-off does.
  In the functional mode at SS the partitions' registers are clocked 26 to
  32 ps before the top's on average (302 to 308 ps against 334 ps).
- CI: `.ci/run` passed on `0a89749` (8 min 18 s), a clean clone with an
  empty HOME.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps | port: setup +7.2 ps at SS, hold +8.3 ps at FF; switch: setup +4.8 ps, hold +13.4 ps; top: setup +10.0 ps, hold +8.2 ps; flat: setup +10.0 ps, hold +6.4 ps | sign-off of runs 53 and 55; flat timing on runs 53 and 55 |
| Clock, shift | 10 ns | every level: pass; flat hold +7.9 ps | sign-off of runs 53 and 55; flat timing |
| Port payload | 272 Gb/s each port | 272.0 Gb/s, slowest port | bench `workload` |
| Transfers | 4 flits per cycle | 4.000 | bench `workload` |
| Through latency | at most 4 cycles | 3 | bench `latency` |
| Transfer latency | at most 13 cycles | 10 | bench `latency` |
| Starting utilization | port 54%, switch 50% | port 54.1%; switch 37.8%, whose crossbar does not route globally at 50% | floorplan check, runs 23 and 24 |
| Die area | port 4,800, switch 2,350, top 37,000 um2 | port 4,695.6; switch 2,914.8; top 36,995 (268.536 x 137.766 um) | sign-off of runs 53 and 55 |
| Aspect ratio | about 6:1 | 1.95:1 | run 36 |
| Plain channels | at most 12 um | station channels 10.032 um, middle channel 4.056 um, end margins 10.176 um | run 36 |
| Layers | partitions M1–M6, top to M7, M8–M9 power | port and switch routed on M2–M6, top on M2–M7, M8 and M9 power straps of 2 um | sign-off runs 46, 45, 43 |
| Static IR drop | 0.5% per partition, 1.5% top | port 0.38% on VDD, 0.33% on VSS; switch 0.39% on VDD, 0.45% on VSS; top 0.47% on VDD, 0.39% on VSS | sign-off of runs 53 and 55 |
| Scan | eight top chains, balanced | 1,741 to 1,742 flops, shifted through the routed netlists | run 55, `make check-scan` |
| Cells | about 112,000 placed | port 11,115 (x4), switch 11,681 and top 17,846 of its own with taps (14,033 standard cells) | runs 34, 26, 49 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | CI |
| Power | | port 60.3 mW, switch 9.86 mW, the whole block 262.4 mW on the workload run (TT) | sign-off of runs 53 and 55 |
| Mutants | 26 of 30, 14 of 20 | port 28 of 30 and 20 of 20, switch 29 of 30 and 20 of 20, top 29 of 30 (the survivors are caught by the white-box bench) | sign-off runs 46, 45; top: CI on `fbe8fd7` |

## What is closed and what is open

Closed in this landing:

- Top setup and hold: +10.0 ps and +8.2 ps at sign-off of run 55 (run 49:
  −16.5 ps), with reads taking one wait state and the later ECO rounds
  repairing only by sizes and threshold voltages. The pending row is
  removed.
- Flat timing passes in both modes at SS and FF, with every boundary
  budget met (runs 53 and 55); its pending row is removed.
- The partitions rebuilt from an empty folder: the port passes sign-off
  (SIGNOFF PASS), the switch is open only on its die-area goal.
- The AHB-Lite response after power-up is stated in the interface
  specification (from the third edge), and the bench checks it from there.

Open, and listed in `signoff/pending` where a check judges them:

- Top: port skew (124.5 ps on the east configuration copy) and two pins
  over the slew limit in run 55, both traced and fixed in the flow; run 56
  is built on the fix and has no sign-off yet. `levels` needs the
  partitions' sign-off runs again on this RTL, and `record` the new
  figures.
- Top: the two items that the sign-off command cannot judge, with own
  checks standing in: `port_buffers` (still failing on signoff 1.6d, tried
  again on run 55) and the M4.W.3 markers on the SRAM abstracts' pins (634
  in run 55, all on the SRAMs, `make check-sram-markers` passes).
- Switch: its die area (2,914.8 um2) and starting utilization (37.8%).
- Release 1.0: one `make signoff` from an empty folder on the final commit,
  then `signoff run --release` for each level and the tag.
- The write path into the counters (from the registered write data) is
  the top's worst path, +10.0 ps after the ECO.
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
