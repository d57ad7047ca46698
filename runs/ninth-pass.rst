The rebuild from an empty folder, the top's ECO rounds and the read wait state
===========================================================================

The machine of this pass started without the build folder, so every level
was built again from the committed files, as a release build must be. The
partitions came out with the figures
of runs 45 and 50, and the port passes sign-off. Two top runs on them showed
why the top's setup does not close in the ECO, and the register block's
reads now take a wait state.

The partitions from an empty folder (run 53)
---------------------------------------------

``make -j2 gds-rbr_port gds-rbr_switch abstract-rbr_port abstract-rbr_switch``
ran on a clean clone of ``7a8fdcd`` in an empty folder, at the flow's thread
counts (4, and 8 for detailed routes). The change of ``flow/eco.tcl`` in that
commit (``eco_keep_connections``) is set only by the top, so the partitions
ran the ECO as before.

.. list-table::
   :header-rows: 1

   * - Level
     - Final report, setup at SS and hold at FF
     - Sign-off (signoff 1.6d)
     - Time
   * - ``rbr_port``
     - +9.2 ps, +8.3 ps (run 50: the same)
     - SIGNOFF PASS, 28 checks passed; setup +7.2 ps, hold +8.3 ps, 60.3 mW,
       die 4,695.6 um2
     - 1 h 54 min (route 62 min, ECO rounds 36 and 10 min)
   * - ``rbr_switch``
     - +4.8 ps, +13.4 ps (run 45: the same)
     - SIGNOFF OPEN, 26 checks passed, only the die-area goal open
       (2,914.8 against 2,350 um2)
     - under 1 h

The port's sign-off passed ``drc`` as before, so the SRAM pin markers
(M4.W.3) still show only at the top. The earlier files of runs 45 and 50
were lost with the old machine, so the two builds were compared by their
reports, not file by file.

The top on early views of the partitions (side run 52)
-------------------------------------------------------

To try the new ECO steps before the partitions were routed, a side copy built
the top on the partitions' views from their clock-tree stage
(``ABSTRACT_SOURCE=4_cts``), with three ECO rounds, the later two repairing
setup only by sizes and threshold voltages (``eco_keep_connections``), and
the ECO's port-leaf step. Its timing rests on views whose clock latency is
not that of the routed partitions, so only its trends count:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - Global route, after repair
     - −19.5 ps (TNS −137.6)
     - −51.7 ps
     - port leaves 81 and 84 (+61.2 and +42.0 ps) moved, −1.4 ps after
   * - Detailed route
     - −17.9 ps (TNS −208.9)
     - −38.5 ps
     - 0 violations in 38 min at 6 threads
   * - ECO round 1, every move
     - −30.9 ps (TNS −342.3)
     - +5.4 ps
     - its repair read +12.1 ps (5 buffers, 3 pin swaps, 13 resizes)
   * - ECO round 2, sizes only
     - −10.4 ps (TNS −36.7)
     - +8.0 ps
     - its repair read −16.9 ps (22 threshold-voltage swaps)
   * - ECO round 3, sizes only
     - −10.7 ps (TNS −39.1)
     - +8.0 ps
     - its repair found no move at −10.7 ps

The first round made setup worse by 13 ps, as run 49's rounds had read
about 30 ps better than they routed: the repair connects pins anew on
extracted nets and reads them with no wire (runs/eighth-pass). The rounds that
keep every connection read within a few ps of their route, pessimistic if
anything, but they stop once threshold-voltage swaps run out. The worst
path after them was the address-phase read,
``ahb_haddr[5]`` to ``u_regs.u_counters.port_word[56]``::

     32   56.4   14.3   26.0 1028.0 v wire6984/Y (BUFx16f_ASAP7_75t_SL)
      1    4.8  121.9  160.3 1188.4 ^ u_regs.cell_683/Y (OAI22x1_ASAP7_75t_SL)
      1    0.7   18.7   45.5 1233.8 ^ u_regs.cell_684/Y (OR5x1_ASAP7_75t_L)
                              -30.9   slack (VIOLATED)

The select of one counter drives its 32 bits, spread over the register
block, in the cycle whose first 470 ps the specification gives to the
AHB-Lite input delay. The ECO can only buffer that net, which is the move
that its reading overrates. The fix belongs in the RTL (below).

The ECO's port-leaf step worked on the extracted wiring: every round measured
the port registers' leaves (59 leaves, mean 329.7 ps), found two at +25.4 and
+25.9 ps with no delay buffer to take out, and changed nothing. An offline
trial of the step on this copy's global routes, with the tolerance cut to
1 ps, added one delay buffer to each early leaf (each moved its leaf by
about 10.4 ps), and with 5 ps took none out where that would overshoot. Its
first form edited the database directly and stopped the following
``repair_design`` with ``EST-0104`` (inconsistent parasitics state); it now
uses the resizer's own ``insert_buffer`` and ``remove_buffers``.

The top on the rebuilt partitions (run 54, stopped)
---------------------------------------------------

Run 54 started the top from its floorplan on run 53's partitions with the
flow of ``71d5239``. Its global route read −7.4 ps of setup after repair
(run 49: −22.3 ps), but the step that balances the port registers' leaves
drove each late leaf from its parent's input net:

::

   clkbuf_leaf_83_clk_regs: port registers +63.0 ps from the mean on the global routes, -17.9 ps driven from one level up
   clkbuf_leaf_80_clk_regs: port registers +58.4 ps from the mean on the global routes, +92.2 ps driven from one level up
   clkbuf_leaf_74_clk_regs: port registers +25.3 ps from the mean on the global routes, +44.5 ps driven from one level up
   clkbuf_leaf_75_clk_regs: port registers +33.7 ps from the mean on the global routes, +51.3 ps driven from one level up
   clkbuf_leaf_76_clk_regs: port registers +26.1 ps from the mean on the global routes, +44.1 ps driven from one level up

Here the parents' input nets were level-1 nets of the register tree, so the
leaves' long wires hung on ``clkbuf_1_1_0_clk_regs`` (64.1 fF), and the stage
below it took 166.6 ps. After the detailed route setup read −27.8 ps, the
worst from ``port_word[74]``, whose clock came 120 ps late through that
stage, to ``ahb_hrdata[10]``, and hold −72.9 ps. The run was stopped in its
first ECO round. The step now feeds each late leaf from a new buffer beside
its parent, on the parent's input net, so that the long wire loads neither
the parent nor the net above it.

Reads with one wait state
-------------------------

Every AHB-Lite read now takes one wait state (``7ed595d``). The address phase
only decodes and registers the read selects. In the wait state the counters'
read words load through those selects with a full cycle, and the next cycle
returns the data. Writes keep zero wait states. The interface specification
(Register interface, Read timing), the reference model, the bench vectors and
the testbench were changed with it. On the synthesized netlist with ideal
clocks and no wires (not a sign-off figure), the worst path from
``ahb_haddr`` went from +87.4 ps into ``port_word`` to +186.7 ps into
``read_counter_valid``, and ``port_word`` itself keeps +547.6 ps. The
function checks that CI runs passed on it (lock, design, bench, coverage,
mutants, with the known survivor ``syn_class_copies[3]`` that the white-box
bench catches), as did the white-box bench and the four-state reset check.

The top on the wait-state RTL (run 55)
--------------------------------------

Run 55 built the top from synthesis on run 53's partitions with the flow of
``0a89749`` (the wait state, the feed buffers, three ECO rounds), in the
folder of run 53. At global route the step fed three late leaves from
buffers of their own::

   clkbuf_leaf_84_clk_regs: port registers +84.1 ps from the mean on the global routes, +3.7 ps with a feed buffer of its own
   clkbuf_leaf_81_clk_regs: port registers +53.8 ps from the mean on the global routes, -1.9 ps with a feed buffer of its own
   clkbuf_leaf_3_clk_regs: port registers +38.5 ps from the mean on the global routes, -2.1 ps with a feed buffer of its own

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - Global route, after repair
     - −8.1 ps (TNS −8.2)
     - −51.0 ps
     - worst from ``u_regs.ahb_write_data[1]`` into the counters
   * - Detailed route
     - −17.7 ps (TNS −386.7)
     - −28.4 ps
     - 0 violations in 19 min at 12 threads
   * - ECO round 1
     - −11.9 ps (TNS −47.1)
     - +4.4 ps
     - 293 cells; the setup repair only resized (9 cells), and read
       +18.5 ps after 96 hold buffers and 19 slew mends
   * - ECO round 2, sizes only
     - +10.0 ps (TNS 0)
     - +7.3 ps
     - 2 threshold-voltage swaps read +9.0 ps, 36 hold buffers
   * - ECO round 3, sizes only
     - +10.0 ps (TNS 0)
     - +8.2 ps
     - 2 cells

The address-phase reads no longer show among the worst paths. The worst is
now the counter write, from the registered write data through the written
port's incrementer (``rebuffer6932``, a ``BUFx2`` with 12 loads and 136 ps of
slew, then five gates) into ``count[2][243]``. The first round again read
30 ps better than it routed, here through its hold buffers, which connect
new pins on extracted nets as the setup moves of run 49 did.

Sign-off of run 55 (signoff 1.6d, all checks):

::

   SIGNOFF FAIL whitney_rbr (not signed off): 22 passed; failed: gatesim, slack, electrical, levels, record; open: drc, clocks

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup at SS, hold at FF
     - +10.0 ps, +8.2 ps; ``slack`` failed only on its stale pending row,
       which is now removed
   * - Port skew
     - 124.5 ps against 47.05 ps on ``u_config_east.ig_threshold_q[13]``,
       1 of 248 port registers
   * - Slew
     - 2 pins at 0.374 ns against 0.32 ns, ``load_slew6915/A`` and
       ``por_retimed_n/SE`` on ``net6908``
   * - ``port_buffers``
     - the 1,710 ring ports, as before (tool row)
   * - DRC
     - M4.W.3 only, 634 markers, all on the SRAM abstracts' pins
       (``make check-sram-markers`` passes)
   * - Gate-level simulation
     - failed in all 24 runs at cycle 2, see below
   * - IR drop
     - 0.47% VDD, 0.39% VSS against 1.5%
   * - LVS, equivalence, grid, routing, power, bench, coverage
     - pass (262.4 mW at TT on the workload run)
   * - ``levels``, ``record``
     - the partitions' sign-off runs predate the RTL change, and the
       figures differ from those recorded for run 43; ``runs/signoff.csv``
       now holds run 55's

The port-skew register belongs to the east configuration copy, which the
floorplan places in the channel between the east ports. The floorplan splits
each net that reaches both copies with a buffer fixed at the head of the
east station channel, and that loop took the clock net too: the copy's
registers were clocked through ``config_east_buffer_12`` in the east band
and a tree of their own below it (``clkbuf_0_config_east_net_12`` in the
channel), which the port-leaf steps do not see, since they look only at the
register tree's leaves. The split now skips a net that reaches a clock pin
(42 nets split instead of 43).

The slew pins are on a scan-enable net from a buffer in the north band to
one in that channel. It was under the limit when the first ECO round
repaired slew. That round's route took wires off the nets beside its
changes and routed this one round the east port again, and the later rounds
repaired no slew. They now run ``repair_design`` again ahead of the slew
mend.

Gate-level simulation failed in every run with::

   BENCH FAIL cycle 2: hreadyout 1 hresp 1 outside a data phase

The new bench check of the idle response began at cycle 2, after the second
clock edge, and the gate-level runs start their registers at random or
all-one values, so the response registers, which have no reset, still held
a power-up value there. The interface specification now states that the
response is idle from the third edge after power-up, and the bench checks
from there. With that bench, ``signoff run signoff/whitney_rbr.toml --only
gatesim`` on run 55's netlists passed 24 of 24 items.

Flat timing of runs 53 and 55 (``make flat-timing``)::

   Mode   Check  Corner  WNS ps  TNS ps  Failing  Endpoints  Result
   func   setup  slow      10.0     0.0        0      30796  pass
   shift  setup  slow    5553.5     0.0        0      30796  pass
   func   hold   fast       6.4     0.0        0      30796  pass
   shift  hold   fast       7.9     0.0        0      30796  pass

Every boundary budget of both modes is met, the closest ``pass_clear`` of
``u_port_gcw`` and ``u_port_lcw`` (346.7 against 350.0 ps) and the switch's
``xin_*`` (196.3 against 200.0 ps). The top's port budgets now count from the
top's own registers, and the means show why that matters:

::

   Session       all    top  u_port_gcw  u_port_gccw  u_port_lcw  u_port_lccw  u_switch
   slow func   311.4  334.4       308.2        302.3       308.1        302.6     307.2
   fast func   183.0  196.5       183.2        177.3       183.2        177.6     174.1

The partitions' registers are clocked 26 to 32 ps before the top's at SS,
so the mean of all registers lies 23 ps before the top's own, and counting
from it moved every top input 23 ps earlier. The worst hold paths are now
ejections from ``u_port_lccw`` into the eject station (+6.4 ps). The own
checks of ``make signoff`` that do not depend on the sign-off runs
(white-box bench, four-state reset, floorplan, scan shift, targets,
feed-through buffers, self-tests) passed on runs 53 and 55, the scan chains
at 1,741 and 1,742 flops.

The top with the clock kept on the register tree (run 56)
---------------------------------------------------------

Run 56 builds the top from its floorplan on run 53's partitions with the
flow of ``36c210f``, in a folder of its own that links run 53's
partitions. The partitions' sign-off runs are repeated on that commit for
``levels``.

What is open
------------

- Port skew and slew of the top, until run 56 is signed off.
- The write path into the counters (``ahb_write_data`` and the written
  counter's index), which the wait state does not change, is the top's
  worst path at +10.0 ps.
- The first ECO round's reading is still about 30 ps better than its
  route, through the hold buffers and buffers that it connects to extracted
  nets.
