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

![Routed ring port](doc/images/rbr_port_routed.png)

The routed ring port (run 13, image from `flow/image.tcl` by `make
gds-rbr_port`): 104.6 x 59.4 um, the five SRAMs along the south edge with
their pin edges paired across shared channels, the ring input on the west
edge, the switch interface on the east edge, the ring output at the north
edge's east end and the control pins at the middle of the south edge. The
top is not routed yet.

## Status

Second pass, cut while the top was in detailed routing: both
partitions are routed, repaired by the post-route ECO stage, streamed to GDS
and run through the whole sign-off command, which returns SIGNOFF OPEN for
each (every miss is listed in `signoff/pending`). The top has been
synthesized with the retimed configuration, placed, its clock tree built and
globally routed on the routed partitions' views, and was in detailed routing
when this landing was cut (245 violations after eight rounds, all in the
station channels); it has no final database, GDS or sign-off run yet. **Nothing is signed off.** The RTL is frozen at
commit `8cb12af` (doc/plan.rst, RTL freeze), with two changes since, each
with its reason: the queue's credit assertion waits for a first reset, and
the top registers the configuration once more for each column of ports. The
partition figures below come from the flow of commit `0d1182d` and the
sign-off runs of those databases (`runs/second-route.rst`, `runs/signoff.csv`).
`.ci/run` passed on commit `fb0aedc` in 13 minutes. The commits after it
change documents only, apart from the bench cases for the partitions' mutants
(`runs/mutant-tests.rst`). With them, the bench and mutant checks of both
partitions and the top's function checks passed on commit `a6b8445`, and
`.ci/run` has not run since.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps | switch: setup −8.3 ps (3 scan-input paths), hold +1.9 ps; port: setup −22.4 ps (2 scan-input paths), hold −4.7 ps (4 static inputs); top −81.5 ps at global route after repair (hold −47.3 ps) | sign-off runs 13, 14; run 18 |
| Clock, shift | 10 ns | switch: setup +4.82 ns, hold +1.9 ps; port: setup +4.88 ns, hold −4.7 ps | sign-off runs 13, 14 |
| Port payload | 272 Gb/s each port | 272.0 Gb/s, slowest port | bench `workload` |
| Transfers | 4 flits per cycle | 4.000 | bench `workload` |
| Through latency | at most 4 cycles | 3 | bench `latency` |
| Transfer latency | at most 13 cycles | 10 | bench `latency` |
| Starting utilization | port 54%, switch 50% | port 26.3%, switch 22.3% at synthesis (30.8%, 28.9% as placed) | floorplan check |
| Die outline | stated at RTL freeze | 301.464 x 151.944 um, 45,806 um2 | run 18 |
| Plain channels | at most 12 um | only the south-edge slivers (1.06 and 0.96 um); station channels have rows | floorplan check, run 12 |
| Layers | partitions M1–M6, top to M7, M8–M9 power | partitions routed on M2–M6 | sign-off runs 13, 14 |
| SLVT share | at most 25% every level | port 6.3%, switch 6.9% (routed), top 3.2% (placed, run 12) | floorplan check |
| Static IR drop | 0.5% per partition, 1.5% top | switch 0.28%; port 0.99% | sign-off runs 13, 14 |
| Power | | switch 11.0 mW, port 60.8 mW | sign-off runs 13, 14 |
| Clock tree | | switch 226 ps, 18 ps skew; port 224 ps, 85 ps skew (one far leaf) | sign-off runs 13, 14 |
| Cells | about 112,000 placed | port 14,694 and switch 15,064 placed with taps (four ports and the switch 73,840); the top 19,442 with taps after its tree on provisional views | runs 12 to 14 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches, top bench | CI |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30, 20 of 20; port 27 of 30, 18 of 20; switch 29 of 30, 20 of 20 | function runs of `a6b8445` (`runs/mutant-tests.rst`) |

## What is closed and what is open

Closed in this landing:

- Both partitions through detailed routing with no router violation, a
  post-route timing ECO stage (`flow/eco.tcl`), extraction, GDS and their
  abstracts and timing views; DRC, LVS, routing, grid, equivalence,
  crossings, gate-level simulation, coverage and constraints pass in the
  sign-off command for both, and clocks, IR drop and power for the switch.
- Global routing of the top without overflow, with 50 rip-up rounds, on the
  routed partitions' views.
- The shift simulation passes all eight top chains (1,678 to 1,915 flops) on
  the routed partitions' netlists with the placed top.
- The register tree's root is balanced against the gated branches and the
  partitions after the tree is built.
- The configuration is retimed for each column of ports, with the copies
  and the inhibit registers fixed beside their ports.
- The clock report of the partition boundaries (`make clock-report`), seen
  to fail on a cut clock, run on the routed partitions with the placed top.

Open, and listed in signoff/pending:

- The top has no final database, GDS or sign-off run yet, and flat timing,
  the scan shift and the clock report have not run on a routed top.
- The partitions miss setup on a few scan-input paths, where the ECO's hold
  mend spends more setup slack than it checks for, and the port misses hold
  by 5 ps on static inputs whose budget leaves no window for a buffer.
- The port's static IR drop is 0.99% against 0.5%, one leaf of its write
  tree is 31 um from its cluster (126 ps of clock slew), and 29 of the
  switch's pins exceed the slew limit by 4 ps.
- Starting utilization below target at both partitions, and a strip of
  2.0:1 instead of about 6:1.
- The top's scan chains differ by 15% in length.
- The stored class copies (DR-17) cannot be reached from the top-level pins.
- Two mutants change nothing at the pins that the specification defines: a
  switch output register clocked in every cycle, and a `P_DEC` valid bit
  held through the first cycle of `por_n`.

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
