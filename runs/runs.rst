Runs
====

One row for each run of the flow that decided something. WNS and TNS are
setup slack at the slow corner (SS, 0.63 V, 100 C, 5% derates, 28 ps
uncertainty) before the clock tree, hold is at the fast corner before the
clock tree, and overflow is the global router's total. Cells count every
placed instance, taps included. A record of each run is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - all
     - synthesis, ``N_CLASSES`` 3
     - 
     - 
     - 
     - 
     - 
     - 6,381 / 7,028 / 15,329
     - 
     - first synthesis
   * - 2
     - ``rbr_port``
     - placement
     - −532.2
     - −6,194.4
     - 
     - 
     - 
     - 
     - 
     - strap paths
   * - 3
     - ``rbr_port``
     - global route
     - 0.0 at placement
     - 0.0
     - −11.6
     - 5,573
     - not run
     - 8,260
     - 1,461 cells, 50% utilization
     - trial placement
   * - 4
     - ``rbr_switch``
     - global route
     - −0.7 (−22.5 at global route)
     - −0.7 (−201.7)
     - −1.8
     - 0
     - not run
     - 10,924
     - 1,305 cells, 40% utilization
     - trial placement
   * - 5
     - ``whitney_rbr``
     - placement
     - −2.5
     - −21.0
     - −2.1
     - 
     - not run
     - 15,238
     - 2,469 cells
     - trial placement
   * - 6
     - ``rbr_port``
     - placement checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - placement checks
