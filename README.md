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

![Placed top level](doc/images/whitney_rbr_placed.png)

The placed top (run 5): the north band with the register block and counters,
the four ports in their contexts (gcw R0, gccw MY, lcw MX, lccw R180) and the
switch at mid-strip between the station channels.

## Status

This is the trial netlist: every level is synthesized at full size and placed
on its floorplan at 941 ps. Nothing is routed, and **the design is not signed
off**. The placement figures below come from the RTL of commit `8cb12af`
with the flow of commit `2cb1d12` and the runs named in them
(`runs/runs.rst`). The bench figures come from the CI run of commit
`59377c3`, which passed `.ci/run` in 13.5 minutes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps | placed WNS 0.0 ps port, −0.7 ps switch, −2.5 ps top (before the clock tree) | runs 3, 4, 5 |
| Clock, shift | 10 ns | constrained, not yet timed after placement | — |
| Port payload | 272 Gb/s each port | 272.0 Gb/s, slowest port | bench `workload` |
| Transfers | 4 flits per cycle | 4.000 | bench `workload` |
| Through latency | at most 4 cycles | 3 | bench `latency` |
| Transfer latency | at most 13 cycles | 10 | bench `latency` |
| Starting utilization | port 54%, switch 50% | port 44%, switch 30% of the free core | floorplan check, runs 3, 4 |
| Plain channels | at most 12 um | station channels 10 um | floorplan |
| Layers | partitions M1–M6, top to M7, M8–M9 power | set in the flow; not routed | — |
| SLVT share | at most 25% every level | 4.1% port, 5.1% switch, 19.4% top (placed) | runs 3, 4, 5 |
| Static IR drop | 0.5% per partition, 1.5% top | not run | — |
| Cells | about 112,000 placed | 79,202 placed with taps (51,000 without) | run 5 |

## What is closed and what is open

Closed in this landing:

- The specification (doc/interface.rst), the implementation plan with its
  floorplan, clocking, budgets and sizes (doc/plan.rst) and the review table
  (doc/design_review.rst).
- The Murphi models of the transfer protocol, the credit pipeline and the two
  bridges of one ring (`make model`, outside CI), with seeded faults that each
  fail.
- The RTL of every level at full size, `N_CLASSES` = 4.
- The self-checking testbench with its reference model: every run passes and
  prints the four figures.
- Constraints by mode (`func`, `shift`) for every level, with the partition
  budgets.
- Synthesis with scan flops and clock gates, floorplans, power grids and
  placement of every level, the top on the partitions' abstracts.

Open, and listed in signoff/pending:

- Clock trees, routing, GDS and the full sign-off run at every level.
- The port's global route overflows (5,573) around the SRAM line.
- Starting utilization below target at both partitions, and a strip of
  2.8:1 instead of about 6:1.
- The stored class copies (DR-17) cannot be reached from the top-level pins.
- Flat timing, IR drop, scan shift simulation and the four-state reset
  simulation are not written yet.

## Using it

You need the machine's EDA tools on the PATH (Yosys with read_slang, OpenROAD,
Verilator, KLayout), ASAP7 in `$FLOW_HOME/platforms/asap7`, Debian's `rumur`
for the protocol models, and **`signoff`**, the sign-off command that judges
every level. The project writes no sign-off check of its own.

| Command | What it does |
|---|---|
| `.ci/run` | The test command: function checks, the port through placement with its sign-in checks, early constraint checks of every level, floorplan and scan checks |
| `signoff run signoff/whitney_rbr.toml --only lock,design,bench,mutants` | The function checks that CI runs first |
| `make place` | Synthesis, floorplan and placement of every level, with the partition abstracts |
| `make model` | The Murphi protocol models |
| `make cases` | The bench vectors from the reference model |

Make `build/` a link to a folder outside the checkout. Each stage reruns only
when the content of its inputs changes.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file |
| `tb/` | Top-level testbench |
| `model/` | Python reference model and vector generator |
| `tests/cases/` | Generated bench vectors and the floorplan check's broken cases |
| `formal/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-level setup and floorplan scripts |
| `signoff/` | Sign-off configurations and the locked limits |
| `designs/` | Design descriptions for the sign-off command |
| `scripts/` | Floorplan and scan check |
| `doc/` | Specification, plan and review |
| `runs/` | Table and records of the runs |
