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
59 are in doc/images/rbr_port_routed.png and doc/images/rbr_switch_routed.png.

## Status

Eleventh pass, figures from commit `297f4ef` (flow) with the sign-off
configuration and pending list of the landing commit. **The ring port is
signed off (SIGNOFF PASS). The switch is OPEN on its die-area goal alone,
and the top is OPEN on two `tool:` items with own checks standing in; so
the design as a whole is not signed off.** The layout is that of runs 57
(partitions) and 58 (top) of the tenth pass, carried forward by one more
ECO round of the current flow on each level (`flow/carry.mk`, outside the
flow and CI): run 59 on the partitions and runs 60 and 61 on the top. See
`runs/eleventh-pass.rst`, `runs/runs.rst` and `runs/signoff.csv`.

- Ring port (run 59, signoff 1.6d): **SIGNOFF PASS**, 29 checks passed.
  Setup +7.8 ps at SS, hold +5.2 ps at FF, 60.25 mW, IR drop 0.38%. The
  carry round put the `scan_en` port buffer in and found `clk` off its port
  pin again after its first detailed route; the new pin check routed it
  again and the open is gone.
- Transfer switch (run 59): SIGNOFF OPEN, 27 checks passed, open only on
  the die-area goal (2,914.8 um2 against 2,350). Setup +10.2 ps, hold
  +13.4 ps, 9.84 mW, IR drop 0.45%.
- Top (run 61 on run 59): SIGNOFF OPEN, 27 checks passed, open on the
  two `tool:` rows (`drc` M4.W.3, `electrical` `port_buffers`) and on
  `levels` (the switch is OPEN); `record` passed. Setup +18.3 ps at SS, hold
  +7.9 ps at FF, 262.1 mW, IR drop 0.47% on VDD, 0.39% on VSS.
- The scan enable meets hold in the shift mode: two delay cells at its
  tree's root took the top from −39.5 ps (SS) and −30.2 ps (FF) to a
  shift-mode hold of +22.0 ps and +8.0 ps, neither on `scan_en` (sign-off
  of run 60). Flat timing of run 61: `scan_en` meets hold by 30.0 ps at FF,
  settles 2,585.0 ps before a capture edge at SS (longest insertion
  2,836.6 ps), and reaches the partitions' pins at most 5,644.6 ps after
  the clock, within their new 6.5 ns shift budget.
- The top's slew misses are mended: `net5718` (0.3955 ns at SS in run 60,
  five pins) got a buffer at the middle of its loads in run 61.
- Flat timing of run 61: func setup +18.3 ps, func hold +7.9 ps, shift
  hold +7.9 ps; `pass_clear` within its 350 ps budget (344.0 ps).
- `make check-sram-markers`: all 502 M4.W.3 markers of the top's sign-off
  DRC lie on SRAM supply pins, in run 60 and in run 61. `make check-scan`
  passed on the netlists of runs 60 and 61, and `make check-feedthrough`
  on both.
- CI: `.ci/run` passed on `9261e90` (14 min 28 s) and on `b3a4993`
  (15 min 46 s), clean clones with an empty HOME.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps | port: setup +7.8 ps at SS, hold +5.2 ps at FF; switch: setup +10.2 ps, hold +13.4 ps; top: setup +18.3 ps, hold +7.9 ps; flat: setup +18.3 ps, hold +7.9 ps | sign-off of runs 59 and 61; flat timing of run 61 |
| Clock, shift | 10 ns | every level meets setup and hold with `scan_en` timed; flat shift hold +7.9 ps, `scan_en` hold +30.0 ps | sign-off of runs 59 and 61; flat timing of run 61 |
| Port payload | 272 Gb/s each port | 272.0 Gb/s, slowest port | bench `workload` |
| Transfers | 4 flits per cycle | 4.000 | bench `workload` |
| Through latency | at most 4 cycles | 3 | bench `latency` |
| Transfer latency | at most 13 cycles | 10 | bench `latency` |
| Starting utilization | port 54%, switch 50% | port 54.1%; switch 37.8%, whose crossbar does not route globally at 50% | floorplan check, runs 23 and 24 |
| Die area | port 4,800, switch 2,350, top 37,000 um2 | port 4,695.6; switch 2,914.8; top 36,995 (268.536 x 137.766 um) | sign-off of runs 59 and 61 |
| Aspect ratio | about 6:1 | 1.95:1 | run 36 |
| Plain channels | at most 12 um | station channels 10.032 um, middle channel 4.056 um, end margins 10.176 um | run 36 |
| Layers | partitions M1–M6, top to M7, M8–M9 power | port and switch routed on M2–M6, top on M2–M7, M8 and M9 power straps of 2 um | sign-off runs 46, 45, 43 |
| Static IR drop | 0.5% per partition, 1.5% top | port 0.38%; switch 0.45%; top 0.47% on VDD, 0.39% on VSS | sign-off of runs 59 and 61 |
| Scan | eight top chains, balanced | 1,741 to 1,742 flops, 13,932 in all; shifted through the routed netlists | `make check-scan` on run 61 |
| Cells | about 112,000 placed | port 11,115 (x4), switch 11,681 and top 17,846 of its own with taps (14,033 standard cells) | runs 34, 26, 49 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | CI |
| Power | | port 60.25 mW, switch 9.84 mW (run 59), the whole block 262.1 mW (run 61) on the workload run (TT) | sign-off of runs 59 and 61 |
| Mutants | 26 of 30, 14 of 20 | port 28 of 30 and 20 of 20, switch 29 of 30 and 20 of 20, top 29 of 30 (the survivors are caught by the white-box bench) | sign-off of run 57; top: CI on `fbe8fd7` |

## What is closed and what is open

Closed in this landing:

- The `scan_en` port buffer of both partitions and the open port pin of
  `clk` on the port: carried into the layout by run 59, so the port is
  signed off and the switch fails nothing but its die-area goal.
- Hold on the scan enable's tree in the shift mode: the ECO adds delay
  cells at its root until it meets hold at SS and FF, and the partitions'
  shift budget for `scan_en` now matches what the top's tree delivers.
- The top's slew: the ECO's slew mend runs first, on the extracted wiring,
  and splits nets with several loads too.
- The M4.W.3 stand-in has run on the top's sign-off DRC (runs 60 and 61):
  all 502 markers on SRAM supply pins.
- `runs/signoff.csv` holds the figures of runs 59 (partitions) and 61
  (top); the chain table is that of the routed top, and `make check-scan`
  passed on it.

Open, and listed in `signoff/pending` where a check judges them:

- Top: the two `tool:` items with own checks standing in, `port_buffers`
  (`make check-feedthrough`) and the M4.W.3 markers on the SRAM abstracts'
  supply pins (`make check-sram-markers`). Tried again on runs 60 and 61
  with signoff 1.6d: both still fail in the command.
- Switch: its die area (2,914.8 um2) and starting utilization (37.8%).
- The signed-off layout is not what `make` builds from this commit: `make`
  lays every level out anew with the fixes in their own stages, which has
  not been run. Runs 59 to 61 are runs 57 and 58 (built at `8f20636`)
  with one carry round each at `c260e62` (partitions, top run 60) and
  `297f4ef` (top run 61).
- The counter write path (`ahb_write_data` into the counters) is the top's
  worst path before its ECO (−43.8 ps in run 58).
- The scan enable's tree is a chain of buffers that `repair_design` built
  (2.8 ns of insertion at SS); it meets the 10 ns shift, but a tree would
  settle sooner.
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
