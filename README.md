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

![Routed switch partition](doc/images/rbr_switch_routed.png)

The routed switch (run 10): the crossbar's 1,144 output registers fill the
middle of the 40 x 123 um partition, with the port-side pins on its west and
east edges and the clock pin at the top.

![Placed top level](doc/images/whitney_rbr_placed.png)

The placed top on provisional port views (run 12): the north band with the
register block and counters, the four ports in their contexts (gcw R0, gccw
MY, lcw MX, lccw R180) and the switch at mid-strip between the station
channels.

## Status

This is the first full pass, cut before it reached the top: the switch is
routed, streamed to GDS and run through the whole sign-off command; the port
is in detailed routing; the top is placed, its clock tree built and globally
routed on provisional port views. **Nothing is signed off.** The RTL is
frozen at commit `8cb12af` (doc/plan.rst, RTL freeze), and one change
since, with its reason: the queue's credit assertion waits for a first reset. The figures below come
from the flow of commit `fba63bd` and the runs named in them
(`runs/runs.rst`); the bench figures from the switch's sign-off run of that
commit. `.ci/run` passed on commit `912458d` in 12 minutes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps | switch: setup −29.2 ps (10 outputs), hold −9.4 ps (rst_n input) after routing and extraction; port −14.3 ps and top −189.5 ps at global route (top on provisional port views) | sign-off run 10, runs 11, 12 |
| Clock, shift | 10 ns | switch: setup +4.83 ns, hold −9.4 ps | sign-off run 10 |
| Port payload | 272 Gb/s each port | 272.0 Gb/s, slowest port | bench `workload` |
| Transfers | 4 flits per cycle | 4.000 | bench `workload` |
| Through latency | at most 4 cycles | 3 | bench `latency` |
| Transfer latency | at most 13 cycles | 10 | bench `latency` |
| Starting utilization | port 54%, switch 50% | port 26.3%, switch 22.3% at synthesis (30.8%, 28.9% as placed) | floorplan check |
| Die outline | stated at RTL freeze | 301.464 x 151.944 um, 45,806 um2 | run 12 |
| Plain channels | at most 12 um | only the south-edge slivers (1.06 and 0.96 um); station channels have rows | floorplan check, run 12 |
| Layers | partitions M1–M6, top to M7, M8–M9 power | switch routed on M2–M6 | sign-off run 10 |
| SLVT share | at most 25% every level | port 2.8%, switch 5.0%, top 3.2% (placed) | floorplan check |
| Static IR drop | 0.5% per partition, 1.5% top | switch 0.28% | sign-off run 10 |
| Cells | about 112,000 placed | switch 13,932 placed with taps; port about 8,500 and top 14,946 before routing | runs 10 to 12 |
| Coverage | 90% of lines and branches | 100% lines (405), 100% branches (133), top bench | CI |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (top); 14 of 30 on the switch alone | CI, sign-off run 10 |

## What is closed and what is open

Closed in this landing:

- The flow to GDS: clock tree with the SRAMs hung early on the register tree,
  global routing with repair, filled rows, detailed routing, extraction,
  stream-out with the partitions' GDS, and partition views from the routed
  database, one corner per session (`make gds`, `make signoff`).
- The switch partition: routed with no router violation, DRC, LVS, routing,
  grid, IR drop, power, clocks, crossings, equivalence, constraints and
  coverage pass in the sign-off command (run 10).
- The bench's protocol and stress runs (the protocol models'
  counterexamples, the throttle clause, swap bursts and pairing), with
  mutants at 28 of 30 and 20 of 20, and line and branch coverage in CI.
- The four-state reset simulation in Icarus (19 control bits, in CI), the
  scan shift simulation, the SLVT and channel checks and the flat timing
  script, each seen to fail on a broken input.

Open, and listed in signoff/pending:

- The port's detailed route had not converged when this landing was cut, so
  the port and the top have no final database, GDS or sign-off run.
- The switch misses setup by 29 ps on ten outputs and hold by 9 ps on its
  reset input, and 23 pins exceed the slew limit by 9 ps. The flow has no
  post-route ECO yet: a scripted one reported 205,780 router violations in
  its first pass and was taken out (runs/first-route).
- 14 of 30 switch mutants are caught by the top's bench.
- Starting utilization below target at both partitions, and a strip of
  2.0:1 instead of about 6:1.
- The top's scan chains differ by 15% in length.
- At the top, the configuration registers reach the ports 190 ps late at
  global routing and the global route overflows by 13,331 (run 12).
- The stored class copies (DR-17) cannot be reached from the top-level pins.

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
