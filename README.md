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

![Placed ring port](doc/images/rbr_port_placed.png)

The placed ring port of run 26 (image from `flow/image.tcl` by `make
image-rbr_port`): 92.0 x 51.0 um at a starting utilization of 54.1%, the five
SRAMs upright in one line along the north edge with their pin edges paired
across two 8 um channels, the pass path in the rows under them, `P_IN` in a
bit-ordered column in the east region, the switch-side pins on the lower
30.5 um of the east edge, the ring input on the west edge and the ring output
on the north edge at its east end. The placed switch is in
doc/images/rbr_switch_placed.png and the placed top of run 27 in
doc/images/whitney_rbr_placed.png.

## Status

Fourth pass, under way: the partitions are designed again at their starting
utilizations and the strip at its die-area goal. **Nothing is signed off.**
The ring port and the transfer switch are placed and routed globally
without overflow with setup and hold met (run 26). The switch is routed, repaired, extracted and streamed
to GDS, and its sign-off run ends SIGNOFF OPEN with 26 checks passed and only
its die-area goal open (run 29). The port's detailed route was at one
violation after 40 rounds (run 28), and in a second run it held the same
short from round 20 to 40 (run 32). The route stage now mirrors the cell at a
held marker and routes again, but the short stayed where it was. The route
is saved with that one short, and on its extraction setup stands at −7.4 ps
and hold at +6.7 ps before the ECO (run 32); the ECO was running when this
landed, so the port's GDS and sign-off are still to come. The top's register block is
now split between the bands over the two port columns and the top crosses
the partitions on M7: its global route ends at 1,007 overflow after 50
rounds, against 8,120 in run 27, with setup at −1,713 ps before repair
(run 31). The RTL is frozen at commit `8cb12af`
(doc/plan.rst, RTL freeze), with three changes since, each with its reason;
the third captures every AHB-Lite write in a stage beside the pins and lands
it one edge later.
The figures below come from the flow of commit `ef9dec4` (runs 23 to 29,
`runs/fourth-floorplan.rst`) and, for the top's runs 30 and 31, of commit
`15ec859` (`runs/top-floorplan.rst`), except where a row names run 22, the
last full sign-off of the top (`runs/third-route.rst`, `runs/signoff.csv`). `.ci/run`
passed on commit `9e8e6a5` in 14 minutes on a clean clone; the commits after
it change only the run records and this README. A `make signoff` from an
empty build folder has not been run in one go.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps | switch: setup +5.7 ps, hold +13.5 ps (sign-off); port: setup +0.5 ps, hold +0.9 ps after repair on global routes; top, on the old floorplan: setup −148.4 ps, hold −3.9 ps | sign-off run 29; run 26; sign-off run 22 |
| Clock, shift | 10 ns | switch: setup +4.81 ns, hold +13.5 ps; the port not yet judged on its new floorplan | sign-off run 29 |
| Port payload | 272 Gb/s each port | 272.0 Gb/s, slowest port | bench `workload` |
| Transfers | 4 flits per cycle | 4.000 | bench `workload` |
| Through latency | at most 4 cycles | 3 | bench `latency` |
| Transfer latency | at most 13 cycles | 10 | bench `latency` |
| Starting utilization | port 54%, switch 50% | port 54.1%; switch 37.8%, whose crossbar does not route globally at 50% | floorplan check, runs 23 and 24 |
| Die area | port 4,800, switch 2,350, top 37,000 um2 | port 4,696; switch 2,915; top 36,942 (278.232 x 132.774 um) | runs 26 and 27 |
| Aspect ratio | about 6:1 | 2.1:1 | run 27 |
| Plain channels | at most 12 um | station channels 10.032 um, middle channel 4.056 um, end margins 15.024 um | floorplan |
| Layers | partitions M1–M6, top to M7, M8–M9 power | switch routed on M2–M6 | sign-off run 29 |
| SLVT share | at most 25% every level | port 3.5%, switch 5.5% (placed) | floorplan check |
| Static IR drop | 0.5% per partition, 1.5% top | switch 0.39% on VDD and 0.45% on VSS; port 0.34% in OpenROAD's analysis of the placed port, not yet judged by the sign-off command; top 6.68% on VSS on the old grid | sign-off run 29; run 23; sign-off run 22 |
| Scan | eight top chains, balanced | 1,739 to 1,742 flops (0.2% apart) | run 31 |
| Cells | about 112,000 placed | port 12,082 (2,181 hold buffers), switch 11,681 (1,059) and top 18,729 of its own, placed with taps; 78,738 in the assembled design | `make cell-kinds`, runs 26 and 27 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches, top bench | CI |
| Power | | switch 9.86 mW on the workload run; port 60.8 mW and top 266.0 mW on the old floorplan | sign-off runs 29 and 22 |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30, 20 of 20; port 28 of 30, 20 of 20; switch 29 of 30, 20 of 20 (the survivors are caught by the white-box bench) | mutant runs of `ae044c6` and `cfc97bc`, sign-off run 29 |

## What is closed and what is open

Closed in this landing:

- The ring port designed again at its starting utilization: 92.0 x 51.0 um
  at 54.1%, the SRAM line along the north edge, every ring, eject and
  queue-write pin in bit order (each ejected-flit bit beside its queue-write
  bit), and `P_IN` in a bit-ordered column beside the switch-side pins. It
  routes globally without overflow and meets setup and hold there (run 26).
  Sixteen trial floorplans and their causes are in
  `runs/fourth-floorplan.rst`.
- The transfer switch at 44.1 x 66.2 um, centred on the middle channel,
  routed without a violation and signed off but for its die-area goal:
  SIGNOFF OPEN with setup +5.7 ps, hold +13.5 ps, IR drop 0.45% and every
  other check passed (run 29).
- Partition budgets with minimum delays from the fastest arrival at the top,
  and 100 ps of the transfer-out budget moved from the port to the switch
  (Whitney-RBR implementation plan, Budgets).
- Scan chains stitched one clock branch at a time (the port's hold buffers
  after the tree fell from 1,578 to 642), the port's chains cut 57.2 to 42.8
  so that the top's eight chains come out at 1,737 to 1,742 flops, and each
  top chain ending in the top's own flops beside its `scan_out` pin.
- Power grids sized from the measured current: M5 straps every 1.8 um in the
  port and 2.7 um in the switch, and at the top 2 um M8 straps and 12 um M9
  straps under 12 um bump pads that lie wholly on their straps.
- The floorplan check measures starting utilization as the floorplan command
  defines it, and fails on the broken copies of the utilization and the
  chain cut.
- Flat timing fails on any driver with loads and no parasitics; the 211
  drivers without parasitics in run 22 drive nothing. `make cell-kinds`
  counts every level's placed cells by kind.
- A white-box bench (`python3 tb/run_white_box.py`, in CI) upsets every stored
  class copy and holds the switch's credit counts to the admission and
  throttle rules; `req_head_ready` and the inhibited-cycle count under
  `por_n` are specified and tested. Five verification rows are closed.
- Every AHB-Lite write is captured in a stage of 79 flops beside the pins and
  lands one edge after its data phase, with a following read answered from
  the stage. The interface specification, the model and the bench (a
  366-transfer sequence from the model, replayed back to back) follow it.
- The locked limits with the die-area goals, and a review of the new
  floorplan and budgets (Design review, DR-19 to DR-25).

- The top's floorplan on the new partitions (run 30): the east ports'
  counters and read words in the band over the east port, the partitions'
  abstracts read with a ring of M6 obstruction so that the global router
  gives the top M7 over them (754,319 M7 resources, against 315,364), the
  east configuration copy fed through buffers at the head of the east
  station channel, and a tie cell for each tied partition pin. Global route
  overflow fell from 8,120 (run 27) to 1,007 (run 31).
- Hand-off views: `make handoff` builds GDS, LEF, Liberty at three corners,
  netlist, SPEF and SDC for every level with a manifest, and fails on a
  missing or empty view (checked on the switch of run 29). The pin order of
  every level is in `doc/pins/`, written by `make pin-orders`, the
  partitions' budgets are tabled from their SDC in the plan (Budgets), and
  the integration guide is in `doc/integration.rst`.

Open, and listed in `signoff/pending` where a check judges them:

- The top: its global route ends at 1,007 overflow (run 31), on M6 and M7
  at the north ports' edges and in the bands beside the switch, and setup
  reads −1,713 ps before repair on the paths from the west band into the
  east ports' counters, whose last wires took 400 to 690 ps. The later
  rip-up rounds detour 228 nets sideways on M2 and in zigzags on M3, because
  each band's M4 and M6 carry about 430 long wires (the return path and the
  traffic between the bands) over the register block's own wiring, against
  some 750 tracks. A three-round route of the same tree reads −91.5 ps. A
  trial with 10.2 um end margins and a 30.48 um band within the die-area
  goal met setup and hold after the tree and cleared the bands' overflow in
  three rounds (run 33); it is not yet in the flow, because the strip
  geometry that it changes also reruns both partitions. Hold after the tree is −44.3 ps on
  `ahb_haddr` inputs to the read-address registers. The counter read path
  from `ahb_haddr` is unchanged. The top's clocks, slew, IR drop, grid and the
  150 M4.W.3 markers of run 22 are still open. The markers lie inside the
  ports' outlines at their control-pin edges, not in the top's wiring; their
  cause is not yet traced to a shape.
- Flat timing on the new partitions has not run; run 22's figures stand.
- The port's detailed route, ECO, extraction, GDS and sign-off run on its
  new floorplan. Its detailed route holds one M2 short among the control-pin
  buffers at the foot of the east edge beside a power via stack (runs 28 and
  32); mirroring the nearest cell left it where it was, so the mirror
  step's second attempt, which picks the same cell, cannot clear it either. Its pending rows still describe sign-off run 19 of the old
  floorplan.
- Release 1.0: the hand-off views of the port and the top wait for
  their final databases, and release 1.0 has not been run.
- The switch's starting utilization (37.8%) and die area (2,915 um2): its
  crossbar sets its area. The SRAMs' pin-edge rows are 8 um against the
  15 um that the floorplan check asks for. The strip is 2.1:1.
- Hold buffers are 19.6% of the port's cells at global route, most on the
  ring inputs and scan inputs. Where `P_IN` stood far from the clock pin,
  hold repair on the ring inputs broke their setup by 60 to 120 ps; the
  placement of `P_IN` avoids it.
- Design review DR-21 (the top's M6 straps in the station channels) and
  DR-23 (the ring output's share) are not yet acted on.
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
