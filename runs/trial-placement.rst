Trial placement of every level
==============================

Runs 3, 4 and 5 placed each level on its floorplan at 941 ps with scan flops
and clock gates (``make place``, OpenROAD 26Q2, 4 threads): timing-driven and
routability-driven global placement, scan stitching by location, port
buffering, ``repair_design``, detailed placement and ``repair_timing``. The
top was placed on the placed partitions' abstracts, with a Liberty view of
each partition written for each corner in a session of its own. Slack is
before the clock tree, with estimated wires.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Flops
     - SLVT
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Global-route overflow
   * - ``rbr_port``
     - 8,260
     - 2,415
     - 4.1%
     - 50%
     - 0.0
     - 0.0
     - −11.6
     - 5,573 (M4 2,741, M6 1,913)
   * - ``rbr_switch``
     - 10,924
     - 1,416
     - 5.1%
     - 40%
     - −0.7
     - −0.7
     - −1.8
     - 0
   * - ``whitney_rbr``
     - 15,238
     - 2,718
     - 19.4%
     - 18%
     - −2.5
     - −21.0
     - −2.1
     - not run yet

All three levels are within the target of −47 ps. Placed in the top's four
contexts, the design holds 4 × 8,260 + 10,924 + 15,238 = 79,202 instances,
taps included.

Open after these runs:

- The port's global route overflows on M4 and M6 around the SRAM line, where
  the write and read buses meet the ring buses. The floorplan must change
  before detailed routing.
- The port starts at 44% of the free core area and the switch at 30%, against
  54% and 50%. The floorplan check script fails on both.
- The strip is 301 by 108 um, about 2.8 times as long as it is tall, against
  about six in the specification, because the design is smaller than the
  estimates and the SRAMs stay upright.
- Hold before the clock tree is informative only. It is repaired after the
  tree.
