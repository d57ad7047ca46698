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
doc/images/rbr_switch_routed.png. The routed top of run 42 (268.5 x 137.8 um, partitions shown as their
abstracts, image from `flow/image.tcl` by `make gds-whitney_rbr`) is in
doc/images/whitney_rbr_routed.png.

## Status

Fifth pass, under way. **Nothing is signed off.** The partitions' figures
come from the flow of `fc017e3` and their sign-off runs 40 (switch) and 41
(port), rebuilt from an empty build folder; the top's from run 42 on those
partitions with the RTL and flow of `d9bea11`. See `runs/fifth-pass.rst`
and `runs/signoff.csv`. `.ci/run` passed on `fbe8fd7` (14 min 38 s) and `35f6d91`
(12 min 46 s), each a clean clone with an empty HOME.

- Ring port (sign-off run 41, the figures of runs 34 and 38 to the
  picosecond): SIGNOFF OPEN. Setup misses by 1.8 ps at SS on five
  endpoints from `pass_clear` and the static drop is 0.564% (VDD) and 0.569%
  (VSS) against 0.5% at an SRAM of the row; every other check passes. A
  grid study on run 41's databases traced most of the drop to the SRAMs'
  own M4 rails between the macro grid's M5 straps, and gave 0.381% and
  0.335% with those straps at a 1.35 um pitch; the next port run takes it.
- Transfer switch (sign-off run 40, equal to run 37): SIGNOFF OPEN, with
  only its die-area goal open (2,914.8 against 2,350 um2). Setup +7.6 ps
  at SS, hold +13.5 ps at FF, static drop within 0.5%, DRC clean.
- Top (run 42, the first routed top since run 22): routed without a
  violation; the flow's final report reads setup -2.9 ps at SS on one
  endpoint and hold +6.5 ps at FF, against -148.4 ps and -3.9 ps in
  sign-off run 22. Its sign-off run (`signoff run signoff/whitney_rbr.toml
  -j 8 --record`) passed 21 checks, LVS,
  equivalence, gate-level simulation, routing and power among them, and
  left open: setup -10.5 ps at SS on 10 of 9,347 endpoints (address-phase
  reads into the read words), 21 pins over the slew limit at SS and 1,710
  feedthrough ports without a buffer of the top's, port skew 63.4 ps
  against 47.05 on 3 of 289 registers, and static drop 3.24% (VDD) and
  2.31% (VSS) against 1.5%. Its `macros` check fails on the M6
  obstruction of the ring abstracts that the top is laid out with, now a
  pending row, and its `grid` check fails only on the stale pending row
  of run 22, now removed. Its DRC, which ended after the
  other checks, found 252 M4.W.3 markers in the top's wiring and 17 M9.W.5
  markers at the 12 um bump shapes on the 2 um-limited M9. The run's
  verdict was SIGNOFF FAIL on `macros` and `grid`, the two rows set right
  in this landing, with ir, drc, slack, clocks, electrical and levels
  open. Flat
  timing of all three levels' routed netlists with their parasitics: func
  setup -10.7 ps on 2 endpoints to `ahb_hrdata`, func and shift hold and
  shift setup met; the scan shift through the eight routed chains (1,738
  to 1,742 flops) passes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps | port: setup −1.8 ps at SS, hold +5.1 ps at FF; switch: setup +7.6 ps, hold +13.5 ps; top: setup −10.5 ps at SS on 10 endpoints, hold met (sign-off run 42); flat −10.7 ps, hold met | sign-off runs 41, 40, 42 |
| Clock, shift | 10 ns | port: setup +4.89 ns; switch: passes | sign-off runs 41, 40 |
| Port payload | 272 Gb/s each port | 272.0 Gb/s, slowest port | bench `workload` |
| Transfers | 4 flits per cycle | 4.000 | bench `workload` |
| Through latency | at most 4 cycles | 3 | bench `latency` |
| Transfer latency | at most 13 cycles | 10 | bench `latency` |
| Starting utilization | port 54%, switch 50% | port 54.1%; switch 37.8%, whose crossbar does not route globally at 50% | floorplan check, runs 23 and 24 |
| Die area | port 4,800, switch 2,350, top 37,000 um2 | port 4,695.6; switch 2,914.8; top 36,995 (268.536 x 137.766 um) | sign-off runs 41, 40; run 42 |
| Aspect ratio | about 6:1 | 1.95:1 | run 36 |
| Plain channels | at most 12 um | station channels 10.032 um, middle channel 4.056 um, end margins 10.176 um | run 36 |
| Layers | partitions M1–M6, top to M7, M8–M9 power | port and switch routed on M2–M6, top on M2–M7 | sign-off runs 41, 40; run 42 |
| Static IR drop | 0.5% per partition, 1.5% top | port 0.569% on VSS (open); switch within 0.5%; top 3.24% on VDD, 2.31% on VSS (open) | sign-off runs 41, 40, 42 |
| Scan | eight top chains, balanced | 1,738 to 1,742 flops (0.2% apart), shifted through the routed netlists | run 42, `make check-scan` |
| Cells | about 112,000 placed | port 11,115 (x4), switch 11,681 and top about 14,900 of its own | runs 34, 26, 36 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | CI |
| Power | | port 60.3 mW (49.5 mW in its SRAMs), switch 9.86 mW on the workload run | sign-off runs 41, 40 |
| Mutants | 26 of 30, 14 of 20 | port 28 of 30, switch 29 of 30, top 29 of 30 (the survivors are caught by the white-box bench) | sign-off runs 41, 40; CI on `fbe8fd7` |

## What is closed and what is open

Closed in this landing:

- The top's data-phase read path: the read words of the ports that are not
  addressed are zeroed in the address phase, and the data phase merges the
  four words under one registered enable. Read timing at the pins is
  unchanged. The top then routed globally with setup met after the repair
  (run 42), and routed in detail without a violation.
- A top mutant that counted events at edges 2 and 3 of a reset survived the
  bench; the bench now reads a counting counter during reset, and the
  interface specification states what `ahb_hrdata` shows in the first
  cycle of an ERROR response to a counter read.
- Both partitions rebuilt from an empty build folder once more gave their
  earlier sign-off figures exactly (runs 40 and 41).

Open, and listed in `signoff/pending` where a check judges them:

- Top: setup -10.5 ps at SS (address-phase reads into the read words),
  slew on 21 pins and the feedthrough ports' buffers, port skew on 3
  registers (`por_retimed_n` among them), static drop 3.24% and 2.31%
  against 1.5%, the `macros` check on the ring abstracts, DRC (M4.W.3 and
  the M9 bump shapes), flat func setup -10.7 ps, and the
  hand-off views, which were not built from run 42.
- Port: setup −1.8 ps at SS and the static drop of 0.569% against 0.5%
  (the macro grid's M5 straps at 1.35 um in the next port run).
- Switch: its die area (2,914.8 um2) and starting utilization (37.8%).
- Release 1.0: `make signoff` from an empty build folder, then `signoff run
  --release` for each level and the tag.
- The SRAMs' pin-edge rows are 8 um against 15 um. The strip is 1.95:1
  against about 6:1. Design review DR-21 and DR-23 are not yet acted on.
- The white-box bench's checks are not run by the sign-off command.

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
