Hold in shift and the sample tree
=================================

The earlier global-route run (commit ``e0c79bf``, own build folder) left scan_shift hold at
-107.9 ps on seven endpoints, all first synchronizer stages on core_clk fed from the sample
domain. In shift every domain runs on scan_clk, so these crossings become timed paths, and
the sample registers, whose tree starts at the north centre, were clocked well ahead of the
core registers. The clock-tree stage repaired hold only in func_a. The scan flip-flop's
Liberty keeps a hold arc on D with no condition, so the D paths are checked in shift too,
even with ``scan_en`` held high.

A second session after the tree (``flow/shift_hold.tcl``) now reads the scan_shift
constraints with ``scan_en`` left free, because OpenSTA passes no clock edge through a clock
gate whose test enable is held high, and repairs hold there. Its first version, on commit
``b5fbeed``, inserted 723 buffers on 420 endpoints and cost a mission path 31 ps of setup,
because the buffers sat on the tail of a cone shared with a long core_clk path::

     28.56 1094.56 ^ hold15334/Y (BUFx2_ASAP7_75t_R)
     40.62 1149.11 v hold15335/Y (BUFx2_ASAP7_75t_R)
     48.95 1224.36 ^ hold15336/Y (BUFx2_ASAP7_75t_R)
      0.65 1225.01 ^ u_csr/dropped_events[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
    -31.16   slack (VIOLATED)

The cause was the 121 ps between the trees in shift, not the paths. The stage therefore
first puts buffers on the sample test mux's scan clock input, which only shift uses, until
the register file is clocked within 20 ps of the sample registers (commit ``89edfab``)::

    core_clk registers behind the sample registers in shift by 121.2 ps
    ...
    core_clk registers behind the sample registers in shift by 12.7 ps
    [INFO RSZ-0046] Found 132 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 172 hold buffers.

.. list-table::
   :header-rows: 1

   * - After the clock-tree stage (slow setup, fast hold)
     - First version
     - With the shift balance
   * - core_clk setup WNS, func_a
     - -31.2 ps, 3 endpoints
     - +3.0 ps
   * - core_clk hold WNS, func_a
     - +9.9 ps
     - +1.9 ps
   * - scan_clk hold WNS, scan_shift
     - +10.0 ps
     - +6.5 ps
   * - hold buffers in shift
     - 723
     - 172

At global route the same database gave core_clk setup -0.7 ps (three endpoints, TNS
-1.4 ps), hold +9.8 ps fast in func_a and +6.2 ps in scan_shift, with no overflow, so
detailed routing was started from it.
