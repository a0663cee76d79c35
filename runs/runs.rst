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
   * - pins in bus order
     - ``b5fbeed``
     - placement
     - -36.7
     - -106
     - not run
     - not run
     - not run
     - 6,458 um2 of cells
   * - shift balance, first routed run
     - ``3a27273``
     - GDS, whole signoff
     - -6.1 (signoff)
     - -8.4 (signoff)
     - -3.7 scan_shift fast (signoff)
     - 0
     - 0
     - 7,950 um2 of cells
   * - grid, port buffers, scan_en tree
     - ``6bce360``
     - GDS, whole signoff
     - -0.73 (signoff)
     - -0.73 (signoff)
     - +2.7 scan_shift fast (signoff)
     - 0
     - 0
     - 8,334 um2 of cells
   * - tie split, scan_out buffers, aclk aim, padding at the pins
     - ``589f56a``
     - GDS, whole signoff
     - +7.8 (signoff, at output res_data[42]; +23.6 between registers)
     - 0 (signoff)
     - +3.2 scan_shift fast (signoff)
     - 0
     - 0
     - 8,367 um2 of cells
   * - test mux inverters beside their gates
     - ``f76331b``
     - GDS, whole signoff, SIGNOFF PASS
     - +31.3 (signoff)
     - 0 (signoff)
     - +2.8 scan_shift fast (signoff)
     - 0
     - 0
     - 8,367 um2 of cells
   * - core_clk trunk
     - ``087d1a1``
     - GDS, whole signoff, SIGNOFF FAIL (hold)
     - +26.1 (signoff)
     - 0 (signoff)
     - -3.6 scan_shift (signoff)
     - 0
     - 0
     - 8,299 um2 of cells
   * - trunk default, first stage out, routed ECO (sixth run)
     - ``ca935c0``
     - GDS, whole signoff, SIGNOFF FAIL (2 nets open after the ECO's routing)
     - +31.0 (signoff)
     - 0 (signoff)
     - +4.2 (signoff)
     - 0
     - 0
     - 8,234 um2 of cells
   * - clock gates split (seventh run)
     - ``9a0996f``
     - GDS, whole signoff, SIGNOFF FAIL (slew on one split gate's enable)
     - +23.3 (signoff)
     - 0 (signoff)
     - +10.5 (signoff)
     - 0
     - 0
     - 8,214 um2 of cells
   * - slew repaired in the routed ECO (eighth run, from the seventh's routing)
     - ``71b11b7``
     - GDS, whole signoff, SIGNOFF PASS
     - +23.3 (signoff)
     - 0 (signoff)
     - +10.4 (signoff)
     - 0
     - 0
     - 8,214 um2 of cells
   * - core_clk tree and scan root in the routed ECO (ninth run, from the seventh's routing)
     - ``c3e71d5``
     - GDS, whole signoff, SIGNOFF FAIL (1 net open after the ECO's routing)
     - +11.9 (signoff)
     - 0 (signoff)
     - +10.5 (signoff)
     - 0
     - 0
     - 8,234 um2 of cells
   * - the same ECO from a fresh routing at 8 threads (tenth run)
     - ``62f225d``
     - GDS, whole signoff, SIGNOFF PASS; every layout check passed
     - +9.7 (signoff)
     - 0 (signoff)
     - +10.3 (signoff)
     - 0
     - 0
     - 8,234 um2 of cells
   * - clean ``make signoff`` of the tenth run's flow, 8 threads throughout (eleventh run)
     - ``f66fbf8``
     - GDS, whole signoff, SIGNOFF PASS; every own check of that revision passed
     - +9.7 (signoff)
     - 0 (signoff)
     - +10.3 (signoff)
     - 0
     - 0
     - 8,234 um2 of cells
   * - memory pins on M5 tracks, shift margin 12 ps, ECO on changed nets, 14 threads (twelfth run)
     - ``90e8e91``
     - GDS, whole signoff, SIGNOFF FAIL on rebuilt only; clock report failed (aclk 44.2 ps fast, scan_clk 350.2 ps)
     - +29.1 (signoff)
     - 0 (signoff)
     - +0.7 (signoff)
     - 0
     - 916 after the ECO (router markers; routing and DRC checks passed)
     - 8,039 um2 of cells
   * - ECO: aclk steps on both corners, shift insertion bound, tester-input hold margin (thirteenth run)
     - ``dbc2935``
     - GDS, whole signoff with this run's abstracts, SIGNOFF FAIL on slack only (shift hold); clock report failed (scan_clk 369.6 ps slow)
     - +27.0 (signoff)
     - 0 (signoff)
     - -3.0 (signoff, scan_shift FF)
     - 0
     - 0 after the ECO
     - 8,105 um2 of cells
   * - RTL repairs, ECO on estimated edited nets, core sized from cell area (fourteenth run)
     - ``e9a6a54``
     - GDS, whole signoff, SIGNOFF FAIL on the die outline only; clock report failed (insertion 383.4 ps, aclk 40.1 ps slow)
     - +14.5 (signoff)
     - 0 (signoff)
     - +9.8 (signoff)
     - 0
     - 0 after the ECO
     - 8,201 um2 of cells
   * - the same RTL on the frozen core (fifteenth run)
     - ``b787b30``
     - GDS, whole signoff, SIGNOFF PASS; clock report failed (core_clk 361.1 ps, scan_clk 366.0 ps slow)
     - +4.7 (signoff)
     - 0 (signoff)
     - +7.2 (signoff)
     - 0
     - 0 after the ECO
     - 8,167 um2 of cells
   * - the release count in Gray code, first ECO (sixteenth run)
     - ``f5f0e44``
     - GDS, whole signoff, SIGNOFF FAIL on one clock-pin slew (61.3 ps at typical); clock report failed (insertion 371.4 ps, aclk 366.6 ps, scan_clk 376.5 ps slow)
     - +22.6 (signoff)
     - 0 (signoff)
     - +7.9 (signoff)
     - 0
     - 0 after the ECO
     - 8,183 um2 of cells
   * - the same, ECO with the clock-pin slew step (sixteenth run)
     - ``1969d4c``
     - GDS, whole signoff, SIGNOFF PASS; clock report failed (core_clk 387.0 ps, aclk 367.7 ps, scan_clk 392.1 ps slow)
     - +21.9 (signoff)
     - 0 (signoff)
     - +7.2 (signoff)
     - 0
     - 0 after the ECO
     - 8,184 um2 of cells
   * - tree step over all branches, moves off detours, leaf copies (seventeenth run, trial)
     - ``4383c74``
     - ECO stage and GDS on the sixteenth run's routed database; clock report failed (core_clk 348.7 ps, aclk 323.6 ps, scan_clk 353.8 ps slow; clock-pin slew 73.4 ps slow at seven registers); not signed off
     - n/a
     - n/a
     - n/a
     - 0
     - 0 after the ECO
     - n/a
   * - the same, aim 330 ps, far leaves copied, hold swaps (seventeenth run)
     - ``24c783d``
     - GDS, whole signoff, SIGNOFF PASS; own checks passed (core_clk 336.2 ps, aclk 322.9 ps, scan_clk 341.3 ps slow)
     - +15.7 (signoff)
     - 0 (signoff)
     - +8.0 (signoff)
     - 0
     - 0 after the ECO
     - 8,180 um2 of cells

WNS and TNS are core_clk setup at the slow corner in func_a (func_b is equal). The
placement rows use ideal clocks and estimated parasitics. The rows marked signoff are the
whole sign-off run on extracted parasitics, whose slack figures take the worst of every
mode and corner; hold there is the worst mode at the fast corner. DRC is the router's
count, and the kit's DRC deck passed in every routed run. The row "clock tree and global
route" is from the stage scripts run in a separate build folder on the placed database of
the row before it, and its detailed routing did not finish.
