Mutant tests of the partitions
==============================

The sign-off runs 13 and 14 caught 24 of 30 port mutants and 22 of 30 switch
mutants against a bar of 26. Each survivor was traced to the behaviour at the
top-level pins that it changes and to the rule of the interface specification
that it breaks, and the bench gained a case for it. Every case was first run
on a scratch copy of the RTL with the mutation applied by hand, where it must
fail, and on the unchanged RTL, where it must pass, from zero and from all-ones
initial state. No RTL file changed.

The checks were then run with the sign-off command on this branch, each with
``--only lock,design,bench,mutants -j 4``. The draw is the same 30 mutants as
in runs 13 and 14. The lock has nothing to compare outside the project's own
checkout, so it reports N/A.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 188 s
           note: survivor 0 (all): rtl/rbr_port_head.sv:62: u_queue.u_head.copy_b[0] stuck at 1 ...
           note: survivor 1 (all): rtl/rbr_port_pass.sv:73: '!pass_clear' stuck at 1, in the logic of u_pass.dec_valid
           note: survivor 14 (all): rtl/rbr_port_head.sv:62: bit 0 of 'copy_a & copy_b' stuck at 0 ...
   SIGNOFF PARTIAL rbr_port (not signed off): 3 passed; not applicable: lock; ...

   PASS  mutants      2 of 2 items passed, 160 s
           note: survivor 1 (all): rtl/rbr_clock_gate.sv:9: u_crossbar.g_output[0].u_clock_gate.scan_en inverted
                 at pin SE of u_crossbar.g_output[1].u_clock_gate.u_icg
   SIGNOFF PARTIAL rbr_switch (not signed off): 3 passed; not applicable: lock; ...

Survivors and their cases
-------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - What changes at the pins
     - Case
   * - Port 3, the request event without its clear term
     - The injection-guarantee request counter counts idle cycles when
       ``IG_THRESHOLD`` is 0 or 1, with no rise of ``ig_req``.
     - ``guarantee``, ``IG_THRESHOLD`` at 0 with the queues idle and with one
       head held.
   * - Port 21, the deny-count compare stuck at 1
     - A watched flit is reserved after its first denial instead of at
       ``OBS_THRESHOLD``, so a competitor is throttled too early.
     - ``observer``, where lccw must take every entry freed below the
       threshold.
   * - Port 16, the due flag without its watch term
     - After the observer is turned off two cycles before a due cycle, the
       next flit is watched one round trip late and reserved late.
     - ``observer``, off and on again at each of 22 offsets of a watch.
   * - Switch 7, one shared-count compare
     - A shared entry freed in a full queue is admitted one cycle later than
       an escape entry freed the same way.
     - ``protocol``, first admission after each kind of freed entry.
   * - Switch 8 and 14, shared-room flags
     - With two shared entries free beside a reservation, a competitor takes
       the last one (8) or is refused the first one (14).
     - ``protocol``, throttle cases with two entries freed.
   * - Switch 18, ``req_reserved`` of gccw inverted
     - A reserved gcw flit loses to a gccw flit that takes its own escape
       entry in lccw.
     - ``protocol``, reserved ties into lccw and lcw.
   * - Switch 22, the class decode of lccw in the swap
     - lccw does not swap a class-0 flit while the global queue still owes
       class 3 its escape entries.
     - ``protocol``, swaps beside free escape entries.
   * - Switch 27, lcw's reserved class in the throttle
     - A class-0 reservation of lcw into gccw is taken as class 1, which still
       has escape entries, so a class-2 competitor takes the last shared
       entry.
     - ``protocol``, throttle case with the spare class one code away.
   * - Switch 28, the reset of lccw's class-0 count
     - After a reset with class-0 flits queued, freeing a class-0 entry frees
       a shared entry instead of the escape entry.
     - ``protocol``, reset with flits queued, then class 0 at three flits and
       at two.

The first hand-applied version of switch mutant 7 changed all five compares of
the shared count, and the spaced offers of the last two entries caught it. The
sign-off run of ``b91965a`` showed that the draw changes only the compare
against 65, which the first-admission case then caught.

Three port mutants and one switch mutant remain. Port 0 and 14 change the
majority vote of the stored class copies, which no pin reaches (DR-17). Port 1
keeps the ``P_DEC`` valid bit through the first cycle of ``por_n``, which
changes only whether that cycle counts as an inhibited cycle, and the interface
specification leaves that case open. Switch 1 keeps one crossbar output
register clocked in every cycle, which changes the switch's output only in
cycles without a write. The last two stand in ``signoff/pending``.

The switch arbiter's round-robin pointer reset to ones
-------------------------------------------------------

With ``pointer <= '1`` in place of ``pointer <= '0`` in the reset of
``rtl/rbr_switch_arbiter.sv``, the first tie into each queue after reset goes
to the higher-numbered port of the other ring (gccw into a local queue, lccw
into a global one), against the Grant rule of the interface specification.
Every run passed on it at ``b919763``: the ``observer`` run's ties were the
first grants into gcw and lcw after reset, but the bench checked only that
the winners alternate. The run now checks the winner of the first tie into
each of the four queues. ``signoff run signoff/whitney_rbr.toml --only
design,bench -j 2`` on a scratch copy with the mutation failed (``observer``:
"first tie into gcw after reset: lccw granted, not lcw") and passed on the
unchanged RTL (bench check 78 s and 77 s, beside a flow run). No RTL file
changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 13, 14 (``0d1182d``)
     - ``build/signoff/mut_port``, ``mut_switch`` (``b91965a``)
     - ``build/signoff/mut_port2``, ``mut_switch2`` (``a6b8445``)
   * - Port mutants caught
     - 24 of 30
     - 27 of 30
     - 27 of 30
   * - Port control draw
     - 17 of 20
     - 18 of 20
     - 18 of 20
   * - Switch mutants caught
     - 22 of 30
     - 28 of 30
     - 29 of 30
   * - Switch control draw
     - 20 of 20
     - 20 of 20
     - 20 of 20

The top's bench check (``--only lock,design,bench``) passes on ``a6b8445`` in
``build/signoff/bench_top``, and so do its function checks as CI runs them
(``--only lock,design,bench,coverage,mutants``, ``build/signoff/function_top``):
100% of lines and branches, 28 of 30 mutants and 20 of 20 in control logic, as
before. For its time, the same check ran on ``82ee4cd``
in a separate checkout on the same machine (``build/signoff/bench_top_before``),
while the flow of another level was running, so the build times are
approximate.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``82ee4cd``
     - ``a6b8445``
   * - Bench check, build and twelve runs (s)
     - 90.6
     - 72.2
   * - Twelve runs, ``rtl_simulation_s``
     - 1.25
     - 1.30
   * - Verilated C++ (MB)
     - 16.1
     - 15.8
   * - Cycles of the ``protocol`` and ``observer`` runs
     - 8,032 and 2,862
     - 12,999 and 4,801

The bench's C++ shrank although it gained cases, because the throttle cases
now run from one loop: Verilator inlines each call of a task that waits.

Readiness, the power-on count and the white-box bench
-----------------------------------------------------

Two survivors changed behaviour that the interface specification left open:
the top's mutant that holds lcw's ``req_head_ready`` at 1, and port 1. The
specification now states when a queue head is ready for a swap and that a slot
emptied by ``por_n`` counts as an inhibited cycle (Whitney-RBR interface
specification, Queue and error correction, and Registers), and the protocol
and por runs check both. The other survivors, port 0 and 14, switch 1 and the
top's mutant that inverts one stored class copy, show at no pin. A second bench, ``tb/whitney_rbr_inside_tb.sv``, wraps the
pin-level bench, upsets bits in the SRAM models and reads the credit counts
and ``S_OUT``. The sign-off command does not run it, because its bench may not
reach inside the design, so you run it with ``python3 tb/run_white_box.py``.
It passes on the unchanged RTL.

Each case was run with the mutation applied by hand to a copy of the RTL,
where it must fail, and on the unchanged RTL, where it must pass.

.. list-table::
   :header-rows: 1

   * - Mutation applied by hand
     - Bench and run
     - First failure
   * - lcw's ``req_head_ready`` held at 1 at the switch
     - pin level, ``protocol``
     - lcw swapped with one head left and the swapped flit in ``P_DEC``
   * - Readiness without its ``P_DEC`` term (one head is enough)
     - pin level, ``protocol``
     - the same
   * - Readiness without its one-head term
     - pin level, ``protocol``
     - lcw did not swap with one head left and a through flit in ``P_DEC``
   * - Port 1, the ``P_DEC`` valid bit kept through the first cycle of
       ``por_n``
     - pin level, ``por``
     - gcw counted 5 inhibited cycles for the 6 slots that ``por_n`` emptied
   * - Port 0, ``copy_b[0]`` stuck at 1 in the vote
     - white box, ``upset``
     - gcw counts 2 class-0 flits after the class-0 upsets, with the queue
       drained
   * - Port 14, bit 0 of ``copy_a & copy_b`` stuck at 0
     - white box, ``upset``
     - gcw counts 127 class-0 flits after the class-1 upsets
   * - Top 4, bit 3 of ``syn_class_copies`` inverted (in every port)
     - white box, ``upset``
     - gcw counts 2 class-0 flits after the class-0 upsets
   * - Switch 1, the test input of output 1's clock gate inverted
     - white box, ``protocol``
     - ``S_OUT`` of gccw changed in a cycle without a write
   * - The total not decremented by a dequeue
     - white box, ``protocol``
     - gcw's class counts do not add up to its total

The first upset run stored flits of all four classes together and missed top
4. A faulty vote then returns class 2 for class 0 and class 0 for class 2, and
the counts cancel out. The run now upsets one class at a time.

The sign-off runs of commit ``ae044c6`` (``--only lock,design,bench,mutants
-j 3``, the same draw) give these results. Port 0 and 14, switch 1 and top 4
survive there, since they need the white-box bench.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 226 s
           note: survivor 0 (all): rtl/rbr_port_head.sv:62: u_queue.u_head.copy_b[0] stuck at 1 ...
           note: survivor 14 (all): rtl/rbr_port_head.sv:62: bit 0 of 'copy_a & copy_b' stuck at 0 ...
   SIGNOFF PARTIAL rbr_port (not signed off): 4 passed; ...

   PASS  mutants      2 of 2 items passed, 240 s
           note: survivor 1 (all): rtl/rbr_clock_gate.sv:9: u_crossbar.g_output[0].u_clock_gate.scan_en inverted
                 at pin SE of u_crossbar.g_output[1].u_clock_gate.u_icg
   SIGNOFF PARTIAL rbr_switch (not signed off): 4 passed; ...

   PASS  mutants      2 of 2 items passed, 351 s
           note: survivor 4 (all): rtl/rbr_port_queue.sv:218: u_port_gcw.u_queue.syn_class_copies[3] inverted ...
   SIGNOFF PARTIAL whitney_rbr (not signed off): 4 passed; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a6b8445``
     - ``ae044c6``
   * - Port mutants caught
     - 27 of 30
     - 28 of 30
   * - Port control draw
     - 18 of 20
     - 20 of 20
   * - Switch mutants caught
     - 29 of 30
     - 29 of 30
   * - Switch control draw
     - 20 of 20
     - 20 of 20
   * - Top mutants caught
     - 28 of 30
     - 29 of 30, 1 set aside
   * - Top control draw
     - 20 of 20
     - 20 of 20

The AHB-Lite write stage
------------------------

Commit ``c7be3ee`` captures every AHB-Lite write in a stage beside the pins
(``u_regs.ahb_write_*``) and lets it land one edge after its data phase ends
(Whitney-RBR interface specification, Write timing). The top's checks ran
before the change on ``0255e24``, whose RTL and benches are those of the
commit before it, and after it on ``cfc97bc``, each with ``--only
lock,design,bench,mutants -j 3`` and the same seed. The machine was shared
with other runs, so the times are approximate.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 225 s
   PASS  mutants      2 of 2 items passed, 393 s
           note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 4 (all): rtl/rbr_port_queue.sv:218: u_port_gcw.u_queue.syn_class_copies[3] inverted (Yosys's $dff, pin Q, bit 3 of 6)
   SIGNOFF PARTIAL whitney_rbr (not signed off): 4 passed; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``0255e24``
     - ``cfc97bc``
   * - Top mutants caught
     - 29 of 30, 1 set aside
     - 29 of 30, 1 set aside
   * - Top control draw
     - 20 of 20
     - 20 of 20
   * - Drawn in the register block and its counters
     - 11, all caught
     - 13, all caught
   * - Bench check (s)
     - 195
     - 225
   * - Mutant check (s)
     - 363
     - 393

The survivor is top 4 in both runs, which only the white-box bench reaches,
and ``python3 tb/run_white_box.py`` passes on ``cfc97bc``. The coverage check
(``--only lock,design,coverage``) reaches every line and branch there.

The ahb run now replays a register sequence from the reference model, with
an address phase in every cycle and through flits that the passed counter of
gcw counts at edges that the model chooses. Each check was run with a fault
applied by hand to a copy of the RTL, where it must fail, and on the
unchanged RTL, where it passes.

.. list-table::
   :header-rows: 1

   * - Fault applied by hand
     - Run
     - First failure
   * - A counter read forwarded when only the event bits of its address match
       the pending write
     - ``ahb``
     - register sequence transfer 64: 0x140 reads 0x00005000, the model
       0x00000300
   * - An ``IG_THRESHOLD`` read that leaves out the pending write
     - ``ahb``
     - read right after a write returned 4660
   * - A counter read that leaves out the write landing at its address edge
     - ``ahb``
     - counter written by a halfword transfer: register 0x1e4 reads
       0x00000000, expected 0xcafef00d
   * - ``irq`` taken from the interrupt enable before the write lands
     - ``errors``
     - irq at 1 one edge after the write lands, setting the interrupt enable
   * - The stage keeping its write through reset
     - ``reset``
     - IG_THRESHOLD after reset is 77

The case generator's self-test also rejects a sequence whose forwarded
counter read was changed by hand. The four-state reset check and its
self-test pass on ``cfc97bc``.
