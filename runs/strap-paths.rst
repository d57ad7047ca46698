Strap paths of the ring port
============================

Run 2 placed ``rbr_port`` with its budgets. The worst paths all started at a
strap input:

.. code-block:: text

   Startpoint: strap_side (input port clocked by clk)
   Endpoint: req_pref_ccw (output port clocked by clk)
                         763.0  763.0 ^ input external delay
   ...
                               992.2   data arrival time
                               460.0   data required time
                              -532.2   slack (VIOLATED)

The straps reach the top as chip pins with 470 ps of input delay, and the
port's request decode combines them with the flit header in the cycle in
which the request must reach the switch's grant register. Static as they are,
the timer rightly sees a path of about 1,100 ps across two boundaries.

The port now registers ``role_global``, ``strap_ring_id`` and ``strap_side``
beside their pins (five flops without reset, which are valid from the first
clock edge, well before reset ends), and the top registers its own copy for
the ``STRAPS`` register. The request decode starts from local flops.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - 2, before
     - −532.2
     - −6,194.4
     - ``req_pref_ccw`` from ``strap_side``
   * - 3, after
     - 0.0
     - 0.0
     - none failing
