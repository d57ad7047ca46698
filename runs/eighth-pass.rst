The port's second ECO round, the top on the rebuilt partitions, and the ECO's estimate
=====================================================================================

This pass rebuilt the top in the main build on the partitions of runs 45 and
46 with the two-round ECO (run 49), gave the port a second ECO round (side
run 50), and measured why the ECO's repair reads better than the route of
its changes.

The port's second ECO round
---------------------------

Run 46 left ``scan_out[1]`` at −1.7 ps at sign-off in the functional mode,
through two of the ECO's hold buffers and the output buffer. Side run 50
extracted run 46's ECO result again and ran the ECO on it once more, with
the commands and thread counts that ``ECO_ROUNDS_rbr_port`` now gives the
main build (``flow/flow.mk``). ``make`` then finished, streamed and wrote the
abstracts, and the sign-off command judged the result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 46
     - Run 50
   * - Setup before the second round, extracted
     - 
     - −1.4 ps (1 endpoint), 6 endpoints inside the 8 ps margin
   * - Cells the second round changed
     - 
     - 19 resized (16 to a faster threshold voltage, 3 up), no buffer
   * - Setup at the end of the repair (its estimate)
     - +9.1 ps
     - +9.3 ps
   * - Setup, final report
     - −1.4 ps
     - +9.2 ps
   * - Setup at SS, sign-off
     - −1.7 ps
     - +7.2 ps
   * - Hold at FF, sign-off
     - +8.2 ps
     - +8.3 ps
   * - Detailed route of the second round
     - 
     - 0 violations in 21 min at 8 threads

Sign-off of run 50 passed every check but one, the pending row of the miss,
which had nothing left to fail and is removed. Its ``lock`` check had no lock
to compare in the side folder and read N/A. The second round only resized
cells, which legalization moved by at most 1.4 um, so its estimate and its
route agree within 0.2 ps.

The ECO's estimate of the nets it changes
-----------------------------------------

The nets that the repair creates (a buffer's output, a clone's output) have
no SPEF, and the repair estimates them from the placement (Steiner tree,
the platform's mean signal resistance and capacitance). On the top, that
estimate is much shorter than the route. Each net of run 49's first-round result with a cell of the ECO on
it, or at least 10 um across, was timed at SS three ways: from the
extraction of its route, from the placement, and from a global route of the
whole design made with the flow's settings (15% of each layer held back, 50
rip-up rounds). The table gives the routed wire delay (driver to the latest
load) over each estimate, for the 2,210 nets that carry an ECO cell:

.. list-table::
   :header-rows: 1

   * - Net span (um)
     - Nets
     - Routed / placement: median, 90%, largest
     - Routed / global route: median, 90%, largest
   * - under 20
     - 538
     - 1.72, 2.30, 4.0
     - 1.08, 1.35, 1.8
   * - 20 to 40
     - 411
     - 1.47, 1.93, 3.1
     - 1.08, 1.34, 1.9
   * - 40 to 80
     - 983
     - 1.27, 1.84, 13.0
     - 1.32, 1.73, 2.3
   * - 80 and more
     - 278
     - 1.20, 1.66, 4.2
     - 1.41, 1.79, 2.3

The 1,259 other nets of 10 um or more gave the same picture. The largest
ratios are nets that the detailed router took round the north ports, as it
did the event wires of run 43: ``net8704`` spans 57 um, and its wire delay is
9.3 ps on the placement, 94.3 ps on the global route and 121.4 ps routed.
On run
48's result, the address-phase read path into ``port_word[92]`` had a 72 um
net (``_05409_``) of 12.7 fF and 18.8 ps on the placement, 17.5 fF and 25.6
ps on the global route, and 20.9 fF and 36.9 ps routed. Both estimates are
short at the median on the long nets, so the top's global route itself
finds less congestion than the detailed router meets, which is also why
setup fell from −22.3 ps at global route to −54.1 ps after routing in
run 49.

Three changes were tried on the side copy of run 47's result that run 48
had used. A final setup margin of 15 ps brought the repair to +15.9 ps on
its estimate, with four more resizes and four pin swaps, and the run was
stopped before its route ended. Scaling the estimate's signal resistance and capacitance did not
change the repair's moves at 1.15 times, and the run with 1.26 times was
not made. Estimating the changed nets from their global routes
(``est::set_parasitics_src global_routing``) stopped in ``repair_design``
with ``RSZ-0074``: the repair could not build a tree from the global route
of ``net6241``, ten pins within 10 um, both on the saved guides and after a
new global route of the whole design. Neither change is in the flow.

The reconnected nets keep their old extraction
----------------------------------------------

The three trials above gave exactly the same repair (one buffer, one
cloned gate, three pin swaps, +9.094 ps), so the repair did not read the
changed nets from any estimate. A session on run 47's routed result and its
SPEF, in sign-off's order, swapped the two inputs of ``u_regs.cell_382`` by
hand, as the repair's pin swap does:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the swap
     - After the swap
   * - Setup at ``port_word[92]``
     - −6.6 ps
     - +18.5 ps (another path now the worst)
   * - Path through ``cell_382``
     - −6.6 ps
     - +48.3 ps
   * - Wire delay from ``cell_117/Y`` to ``cell_382``
     - 36.8 ps (pin A)
     - 0.0 ps (pin B), with the net's 20.1 fF of wire still loaded

The net keeps the parasitic network that the SPEF gave it, and that
network has no node at the pin that the swap connected, so the timer sees
that connection with no wire at all. The same holds wherever the repair
connects a pin of an extracted net anew: a pin swap, a buffer's input or a
clone. Run 48 routed this swap to −2.2 ps (+4.4 ps), where the repair had
counted at least +25 ps. Resizing and threshold-voltage swaps keep every
connection, which is why the port's second round (only such moves) ended
within 0.2 ps of its estimate. The shortness of the placement estimate
(above) adds to this on the nets that the repair creates.

Side run 51 repeated run 48's second round on the same copy of run 47's
result with the setup repairs held to moves that keep every connection
(``repair_timing -skip_pin_swap -skip_gate_cloning -skip_buffering
-skip_buffer_removal``, a trial setting, not in the flow). Hold repair and
the slew mend were left as they are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 48
     - Run 51
   * - Setup at the end of the repair (its reading)
     - +9.1 ps (1 buffer, 1 clone, 3 pin swaps)
     - −1.4 ps (31 resizes)
   * - Setup after the route, flow report
     - −2.1 ps (TNS −4.2)
     - +1.1 ps (TNS 0.0)
   * - Hold at FF, flow report
     - +6.9 ps
     - +6.3 ps
   * - Route
     - 0 violations in 84 min at 4 threads
     - 0 violations in 68 min at 4 threads

With only connection-keeping moves the repair's reading and its route agree
within 2.5 ps, and the round ends with setup met in the flow's report. Run
51 has no sign-off run.

Run 49: the top on the partitions of runs 45 and 46
---------------------------------------------------

Run 49 built the top in the main build from its floorplan on the partitions
of runs 45 and 46, with the flow of ``bde6bd0`` (the SDC read again on the
global routes, the two ECO rounds and the slew mend):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - Placement
     - −3.5 ps
     - −14.4 ps
     - 
   * - Clock tree
     - +5.1 ps
     - +8.2 ps
     - 
   * - Global route, after repair
     - −22.3 ps (TNS −432.1)
     - −54.3 ps
     - repair ended at −6.7 ps on its estimate; SDC read again on these wires
   * - Detailed route
     - −54.1 ps (TNS −952.9)
     - −41.9 ps
     - 0 violations in 61 min at 8 threads
   * - ECO, first round
     - −18.6 ps (TNS −128.9)
     - +7.1 ps
     - 232 cells changed, 122 hold buffers; its repair ended at +12.4 ps on
       its estimate; 0 violations in 56 min
   * - ECO, second round
     - −16.5 ps (TNS −136.9)
     - +7.9 ps
     - 24 cells changed, 2 slew mends; its repair ended at +8.1 ps on its
       estimate; 0 violations in 39 min

The worst path after the detailed route ran from
``u_regs.ahb_write_counter_index[5]`` into the counters
(``count[4][109]``): the register's ``SDFHx1`` drives ten loads (19.5 fF,
252 ps of slew), and eight stages of buffers follow in the north band.
After both rounds the worst paths are again address-phase reads from
``ahb_haddr[5]`` into ``port_word``, the worst (``port_word[81]``) through a
clone that the first round added (``clone8727``, 122 ps on a 6.6 fF load).

The stage's ``make`` recipe failed after the second round had saved its
database: ``flow/eco.tcl`` was edited in the checkout while the round ran
and the edit was undone by a new file, so the running session read the
edited file's lines after its own last line (``can't read "pin"``). The
round's database and reports were complete. Its finish, stream and
sign-off were run from it in a side copy of the build (below), and the
main build's ECO stage stays failed until it runs again.

Sign-off of run 49, in a side copy of the build with the second round's
database (``signoff run``, flow of ``bde6bd0``):

.. list-table::
   :header-rows: 1

   * - Item
     - Run 43
     - Run 49
   * - Setup at SS
     - −46.2 ps on 90 endpoints
     - −16.5 ps on 24 endpoints (TNS −138.6 ps)
   * - Hold at FF
     - pass
     - +7.9 ps
   * - Pins over the slew limit
     - 23
     - none
   * - Port skew at SS
     - met
     - 52.5 ps against 47.05 ps, 3 of 289 port registers
   * - Static drop, VDD and VSS
     - 0.47% and 0.39%
     - 0.32% and 0.35%
   * - DRC
     - M4.W.3 only (252, on the SRAM pins)
     - M4.W.3 only (502, all on the SRAM pins by ``check-sram-markers``)
   * - LVS, equivalence, gate-level simulation, grid, routing
     - pass
     - pass
   * - Cells with taps
     - 17,667
     - 17,846 (235 hold buffers, 2,523 other repair buffers)

``levels`` failed only because the side copy held no sign-off run of the
partitions, and ``record`` because the run's figures differ from those
recorded for run 43; ``lock`` had nothing to compare there. The port skew
miss is new: ``por_retimed_n``, which drives the ports' ``pass_clear``, is
clocked 52.5 ps after the port registers' mean. Its leaf
(``clkbuf_leaf_81_clk_regs``) was +59.2 ps late on the global routes, and
the step that balances the port registers' leaves drove it from one level
further up, which made it +86.2 ps. A change that gave such a leaf its own
driver back after the step was tried on a side global route of run 49's
tree: the leaf then read +129.2 ps, since the delay buffers of the early
leaves had moved the mean, and the change is not in the flow.

Flat timing of run 49 (``scripts/flat_timing.py`` in the side copy, top of
run 49 on the ports of run 46 and the switch of run 45):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - WNS
     - Failing endpoints
   * - func setup at SS
     - −24.9 ps
     - 34
   * - func hold at FF
     - −12.0 ps
     - 48
   * - shift setup at SS
     - +5,501.6 ps
     - 0
   * - shift hold at FF
     - −5.1 ps
     - 29

The hold misses run from ``ahb_hwdata`` and the straps into top registers
(``u_regs.ahb_write_data[9]`` −12.0 ps), paths that the top's own sign-off
passes at +7.9 ps or better; flat, the SDC counts the input budgets from a
reference register chosen among every level's registers, and the cause of
the difference is not settled. Against the partitions' budgets,
``pass_clear`` of ``u_port_gcw`` and ``u_port_lcw`` arrives 366.9 and 367.4
ps after the clock against 350.0 ps, while the whole paths keep 12.8 and
12.3 ps, and the switch's ``xin_*`` 223.9 ps against 200.0 ps with 37.8 ps
kept.

Release build
-------------

A build from an empty folder of ``7ea4dfe`` was started in a folder of its
own with ``make gds-rbr_port abstract-rbr_port``, at the flow's thread
counts. The port finished in 4 h 24 min: its routed database is the same
file as run 46's and its ECO result the same file as side run 50's (``cmp``),
and its final report reads +9.2 ps of setup and +8.3 ps of hold. The switch
was started after it and had reached its ECO when this record was written.

What is open
------------

- The top's setup (−16.5 ps). The ECO's repair reads every pin that it
  connects anew on an extracted net with no wire; its setup moves must keep
  connections (sizing, threshold voltage, as in side run 51) or have the
  changed nets estimated again. The top's global route also reads less congestion than
  its detailed route meets (−22.3 ps at global route, −54.1 ps routed).
- The top's port skew (``por_retimed_n``, 52.5 ps against 47.05 ps).
- Flat hold from the top's inputs into top registers, and the
  ``pass_clear`` and ``xin_*`` budgets.
- The main build's top ECO stage is failed (see above) and reruns with the
  next ``make``.
