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

The routed top (run 22, image from `flow/image.tcl` by `make gds-whitney_rbr`):
301.5 x 151.9 um, the four ports as abstracts in two rows with the transfer
switch between them, the north band with the register block and its counters
under the AHB-Lite pins, the eject stations in the two station channels, and
the local ring inputs rising through the end margins of the south row. The
routed ring port is in doc/images/rbr_port_routed.png.

## Status

Third pass: every level is routed, repaired by the post-route ECO stage,
extracted and streamed to GDS, the top assembled with the partitions' GDS,
and the sign-off command has run in full on every level. **Nothing is signed
off.** The partitions end SIGNOFF OPEN (runs 19 and 20); the top's run 22
ends SIGNOFF FAIL, because eight of its failing checks had no pending row
when it ran: two of them (equiv and rtl, the partitions' rewired scan inputs)
pass since with a corrected configuration in a run of those two checks, and
the other six are now listed. Every miss is listed in `signoff/pending`. The RTL is
frozen at commit `8cb12af` (doc/plan.rst, RTL freeze), with two changes since,
each with its reason: the queue's credit assertion waits for a first reset,
and the top registers the configuration once more for each column of ports.
The figures below come from the flow of commit `efe2cc4` and the sign-off
runs of those databases (`runs/third-route.rst`, `runs/signoff.csv`).
`.ci/run` passed on commit `2c4c69c` in 13 minutes; the commit after it
changes this paragraph only. A `make
signoff` from an empty build folder has not been run in one go: the stages
were rebuilt by `make` one level at a time as their inputs changed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps | port: setup +1.4 ps, hold −11.1 ps (5 input paths); switch: setup +8.2 ps, hold −10.0 ps (2 paths from rst_n); top: setup −148.4 ps (into the event counters), hold −3.9 ps | sign-off runs 19, 20, 22 |
| Clock, shift | 10 ns | every level meets setup; hold as in func | sign-off runs 19, 20, 22 |
| Port payload | 272 Gb/s each port | 272.0 Gb/s, slowest port | bench `workload` |
| Transfers | 4 flits per cycle | 4.000 | bench `workload` |
| Through latency | at most 4 cycles | 3 | bench `latency` |
| Transfer latency | at most 13 cycles | 10 | bench `latency` |
| Starting utilization | port 54%, switch 50% | port 26.3%, switch 22.3% at synthesis (30.8%, 28.9% as placed) | floorplan check |
| Die outline | stated at RTL freeze | 301.464 x 151.944 um, 45,806 um2 | run 22 |
| Plain channels | at most 12 um | only the south-edge slivers (1.06 and 0.96 um); station channels have rows | floorplan check, run 12 |
| Layers | partitions M1–M6, top to M7, M8–M9 power | partitions routed on M2–M6, the top on M2–M7 | sign-off runs 19, 20, 22 |
| SLVT share | at most 25% every level | port 6.3%, switch 6.9%, top 11.5% (routed) | floorplan check |
| Static IR drop | 0.5% per partition, 1.5% top | switch 0.28%; port 0.99%; top 6.68% on VSS (VDD not judged, 10 bump shapes off their straps) | sign-off runs 19, 20, 22 |
| Power | | switch 11.0 mW, port 60.8 mW; top 266.0 mW with the ports and switch at their own figures | sign-off runs 19, 20, 22 |
| Clock tree | | switch 226 ps, 18 ps skew; port 225 ps, 84 ps skew (one far leaf); boundary registers of the assembled design from 317 to 494 ps at SS | sign-off runs 19, 20; clock report of run 22 |
| Cells | about 112,000 placed | port 14,697, switch 15,061 and top 20,187 placed with taps, 94,036 in the assembled design | run 22 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches, top bench | CI |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30, 20 of 20; port 27 of 30, 18 of 20; switch 29 of 30, 20 of 20 | CI, sign-off runs 19, 20 |

## What is closed and what is open

Closed in this landing:

- The top through detailed routing without a violation, its ECO, extraction
  and a GDS assembled with the partitions' GDS (run 22). Cutting the top's
  M6 straps 1 um short of the partitions' edges cleared the 244 violations
  that stalled run 18 in the station channels.
- The ECO stage reads a separate extraction and keeps the wires that the
  repair leaves alone; the partitions' ECO routes took 14 and 19 minutes.
- Setup at the slow corner passes on both partitions, the switch's slew
  misses and both partitions' mutant shortfalls are gone.
- The sign-off command has run in full on all three levels.
- The scan shift passes all eight top chains (13,907 flops) on the routed
  netlists of every level, and the clock report and flat timing have run on
  the routed design.

Open, and listed in signoff/pending:

- The top misses setup by 148 ps into the event counters, where the ECO's
  hold buffers serve as the only repeaters on a 95 um path, and its clocks
  (76 ps of port skew at the counters), slew (72 pins, the wire to the
  middle channel) and IR drop (6.68%) fail. Its VDD bump row lies beyond the
  M9 straps, and DRC finds 150 M4 width markers near the control pins of
  one north port. The full sign-off run predates the fix of its scan
  configuration, so it ended SIGNOFF FAIL.
- Flat timing fails: −106.8 ps of setup in func and hold misses of up to
  18.8 ps, with the ring inputs of two ports outside their hold budgets.
- Hold misses of 10 to 11 ps on the partitions' inputs with a 763 ps budget
  and a minimum of 0 (scan_in, rst_n, role_global, the straps), where no
  buffer fits the window; the budgets need a minimum input delay.
- The port's static IR drop is 0.99% against 0.5%, and one leaf of its write
  tree is 31 um from its cluster (125 ps of clock slew).
- Starting utilization below target at both partitions, and a strip of
  2.0:1 instead of about 6:1.
- The top's scan chains differ by 14% in length.
- The stored class copies (DR-17) cannot be reached from the top-level pins,
  and two mutants change nothing at the pins that the specification defines.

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
