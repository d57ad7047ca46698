Placement sign-in checks
========================

Run 6 ran ``flow/ci_checks.tcl`` on the placed ring port of run 3. It reads the
database and the functional SDC, and fails on a constraint name that matches
nothing, on any line of ``check_setup`` (unconstrained endpoints, unclocked
registers, loops), on a macro outside the core, off the grid, turned or
overlapping, and on a supply pin that is not on its supply net.

The first run failed with 4,274 faults, every one a supply pin:

.. code-block:: text

   FAIL supply pin output2964/VDD is unconnected
   FAIL supply pin rebuffer2968/VSS is unconnected
   ...
   18554 supply pins checked
   PLACEMENT CHECKS FAIL: 4274 faults

The port buffers and the repair buffers that placement adds had never been
joined to VDD and VSS, because the flow ran ``global_connect`` only when it
built the grid. Each stage now runs ``global_connect`` before it writes its
database. The same check on the globally placed database, before the chains
are stitched, reports every scan input as an unconstrained endpoint, so CI
runs it after placement, once the chains exist.
