Second routing pass
===================

Runs 13 to 17 took both partitions through detailed routing, a post-route
timing ECO, extraction, GDS and the sign-off command, and the top from
synthesis of the retimed configuration through the flow on the routed
partitions' views (``make gds``, OpenROAD 26Q2, 4 threads, detailed routing
and the ECO 8 threads). Each section gives one cause and the fix that went
into the next run.

Register tree balance
---------------------

The tree builder puts a chain of delay buffers at the root of the ungated
register tree, to match the clock gates' branches (in a partition) or the
partitions' insertion delay (at the top). It underestimates the register
tree's own wires and overshoots. On the port the ring output registers were
clocked about 60 ps after the registers that the budgets count from, which
cost the ring outputs 21 ps of setup at global routing. The clock stage now
takes delay buffers off that chain
while the register tree is half a buffer or more later than its target. The
port lost one of its two delay buffers and ended 1 ps from its gated branches
(226.9 against 225.9 ps at the slow corner); the switch's register tree was
already balanced (235.6 against 237.1 ps) and kept its four. The port's hold
repair at global routing then added 829 buffers, against 1,609 without the
balance (2,978 and 2,979 after the tree).

Detailed routing of the port
----------------------------

With the balanced tree and 50 rip-up rounds in global routing, the port
(59.4 um tall) routed in 32 minutes with no violation, where run 11 still
had 235 after 24 rounds. The two changes were not tried apart.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4396.
   [INFO DRT-0199]   Number of violations = 772.
   [INFO DRT-0199]   Number of violations = 525.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

Post-route ECO
--------------

The ECO stage reads the routed database, extracts it, repairs slew, setup and
hold with every other cell held in place, takes every signal wire off and
routes again along the updated guides. The earlier attempt, which kept the
wires of the untouched nets, started from some 200,000 violations; with all
wires off, detailed routing started from about 4,600 and ended clean in 30 to
36 minutes, like the first route. Two faults showed in the sign-off runs.

Extraction reorders the wires. The first ECO saved its database after the
final extraction, and the port then failed the sign-off routing check in
about 11,000 places (corner spacing on M2 to M6, minimum area on M2 to M5,
V1 enclosure in DRC). The same routed database passed that check before an
extraction and failed it after one, so the stage now saves before it
extracts.

The hold mend that follows ``repair_timing`` puts an RVT buffer on a load pin
where setup slack at least covers the hold miss plus 15 ps. That allowance is
too small for a buffer's delay at the slow corner: on the scan inputs it
turned hold misses into setup misses of up to 17.5 ps (port) and 8.3 ps
(switch, sign-off). The stage keeps this rule until the next pass, so that
``make`` rebuilds these results.

.. list-table::
   :header-rows: 1

   * - Level
     - Before the ECO (setup / hold, ps)
     - First ECO
     - Second ECO (commit ``0d1182d``)
   * - ``rbr_port``
     - −41.6 / −21.4
     - +7.7 / −16.5
     - −17.5 / −11.0
   * - ``rbr_switch``
     - −33.1 / −12.6
     - +5.5 / −12.5
     - −4.9 / −1.3

The port's remaining hold misses sit on inputs with a window of a few ps
between setup and hold: ``role_global``, ``strap_ring_id``, ``strap_side``
and ``rst_n`` have a maximum input delay of 763 ps and a minimum of 0, and
their capture registers sit on a leaf about 36 ps after the mean arrival at
the fast corner. No buffer fits that window, so the budget has to change: a
minimum input delay that counts the top register's clock-to-output, with the
top holding the difference.

Top on provisional views
------------------------

Global routing of the top overflowed by 12,445 after five rip-up rounds: the
configuration and event wires from the north band crossed the north ports on
layers that the ports block. With 50 rounds the overflow was 0 in 29 s, and
the wires ran down the west margin and the station channels instead. That
detour made the paths from the configuration registers into the ports miss by
348 ps, so the top now registers the configuration once more for each column
of ports (``rbr_config_copy``, a kept module, since synthesis merged two equal
register sets into one). The global placer put the east copy in the north
band beside the register block (−359 ps), and a placement region in the 4 um
middle channel made it diverge (GPL-0304), so the floorplan fixes each copy,
and the two inhibit registers of its ports (−186 ps in the band), in the
middle channel between its ports' control pins.

Sign-off runs of the partitions
-------------------------------

Runs 13 and 14 are the sign-off command on the databases of commit
``0d1182d`` (``signoff run signoff/NAME.toml --record``). Both end SIGNOFF
OPEN: every check that fails has its row in ``signoff/pending``. The
partitions' bench now runs all twelve tests of the top's bench, where it ran
only the workload before; that took the caught mutants from 13 to 24 of 30
(port) and from 14 to 22 (switch), and both control draws pass.

.. code-block:: text

   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.022407 ns, scan_in[1] to u_queue.u_head.gen_entry[1].stored_flit[178]$_DFF_P_/SI
           fail hold/func/FF: -0.004739 ns, role_global to role_global_q$_DFF_P_/D; 4 of 5196 endpoints miss
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 0.987 % (at most 0.5), 6.91 mV at _7587_ (103.545, 58.59)
   OPEN  clocks       5 of 10 items passed
           fail slew/func/TT: 125.68 ps (at most 60), u_queue.write_flit[0]$_DFF_P_/CLK; 27 of 2415 pins over
   SIGNOFF OPEN rbr_port (not signed off): 23 passed; open: mutants, ir, slack, clocks

   OPEN  slack        29 of 30 items passed
           fail setup/func/SS: -0.008334 ns, scan_in[0] to u_crossbar.g_output[0].flit_q[163]$_DFF_P_/SI; 3 of 2836 endpoints miss
   OPEN  electrical   11 of 13 items passed
           fail slew/func/FF: 29 pins over; worst _09542_/C 0.3242 ns (at most 0.32)
   SIGNOFF OPEN rbr_switch (not signed off): 23 passed; open: mutants, slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Port
     - Switch
   * - Placed cells with taps
     - 14,694
     - 15,064
   * - Cell area, utilization
     - 1,871 um2, 51.2%
     - 1,542 um2, 33.6%
   * - Clock latency and skew at SS
     - 224 ps, 85 ps
     - 226 ps, 18 ps
   * - Power, IR drop
     - 60.8 mW, 0.99%
     - 11.0 mW, 0.28%
   * - Wire, vias
     - 128,708 um, 131,117
     - 159,255 um, 146,060

The port's clock skew comes from one leaf of the write-gate tree that also
drives ``u_queue.write_flit[0]``, 31 um from its other 19 registers. Its IR
drop needs denser M5 and M6 straps than the 5.4 um pitch of the partition
grid.

A variant kept the wires of every net that the repair did not touch, read
the extraction from a separate session instead of extracting in the ECO's
own session, and routed in detail on top of the kept wires (a scratch run on
the switch's routed database, not part of the flow). Detailed routing
started from 427 violations instead of 5,173, ended clean, and the database
passed the sign-off routing check; setup and hold came out at −6.2 and
−1.8 ps. The stage took 25 minutes on 4 threads, against 38 minutes on 8
threads for the stage as it stands.

Not done
--------

The top (run 18) finished its global routing stage in 61 minutes, most of
it in hold repair on the global routes, which found 1,396 endpoints (many
of them scan inputs between the event counters) and inserted only 18 buffers
in about 55 minutes, since each change reroutes globally. Setup ended at −81.5 ps and hold at
−47.3 ps after the second global route; the worst setup paths run from
``reset_local_n`` to the event counters' synchronous reset, across the north
band. Its detailed route had fallen to 245 violations after eight rounds
(11,425, 3,080, 2,839, 481, 323, 247, 245) when this landing was cut, and
was levelling off. The marker report of round 8 puts all 249 markers in the
two station channels (x 120 to 140 um and 180 to 200 um): metal spacing
(146) and shorts (79) on M6, M4 and M5, where the port's and the switch's
facing pins on M4 and M6 meet the eject stations' cells. No final database,
GDS, flat timing on a routed top or sign-off run of the top exists yet. The clock report ran on the routed
partitions with the placed top (clock ideal in the top): the ports' boundary
registers sit at 176.8 ps mean at SS and the switch's at 163.2 ps, and the
skew from port to switch registers is −10 ps on average.
