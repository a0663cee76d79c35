Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - flat ABC, first placement
     - ``6588984``
     - placement
     - -297
     - -87,543
     - not run
     - not run
     - not run
     - 6,304 cells
   * - ABC per unit
     - ``aa9410b``
     - placement
     - -300.9
     - -31,810
     - not run
     - not run
     - not run
     - 6,412 cells, core 370.2 x 92.9
   * - solver re-pipelined
     - ``e0c79bf``
     - placement
     - -20.2
     - -60
     - not run
     - not run
     - not run
     - 6,458 cells, core 367.2 x 92.9
   * - clock tree and global route
     - ``e0c79bf``
     - global route
     - -95.3
     - -746
     - +8.4 fast (func), -107.9 (scan_shift)
     - 0
     - not run
     - 66,427 cells after the tree

WNS and TNS are core_clk setup at the slow corner in func_a (func_b is equal). The
placement rows use ideal clocks and estimated parasitics. The last row is from the stage
scripts run in a separate build folder on the placed database of the third row; its
detailed routing did not finish.
