ABC per unit instead of one flat ABC run
========================================

The first placement (flat synthesis, commit ``aa9410b`` before the change) missed core_clk
by 297 ps at the slow corner in func_a, with 673 failing endpoints in the solver, the three
metric units and the three correlators. Each unit synthesized alone with the same script
and libraries had far shorter paths: the metric unit's worst path was 562 ps of logic alone,
against 1,065 ps for the same registers in the flat netlist (``u_metric0/swap_q`` to
``u_metric0/amp_q[4]``, 25 cells deep)::

    1001.86 ^ _80791_/Y (OAI21x1_ASAP7_75t_L)
    1065.44 ^ u_metric0/amp_q[4]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_SL)
    -231.00   slack (VIOLATED)

So the cause was the mapping, not the placement: one ABC run over 49,000 cells mapped the
arithmetic far worse for delay than a run per unit. ``flow/synth.tcl`` now keeps the module
boundaries through ABC and flattens afterwards.

Timing of the two netlists with ideal clocks and no wires (OpenSTA, SS, 5% derate):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Failing core_clk endpoints
     - Units with failures
   * - flat ABC
     - 541
     - solver 220, metric 196, correlator 125
   * - ABC per unit
     - 213
     - solver 202, register file 6, metric 5

After global placement with the per-unit netlist, every one of the 259 failing endpoints is
in the solver (worst -299 ps, from the offset macro's output into the amplitude floor
compares), so the remaining work is the solver's pipeline. The cost is 2,993 more cells
(52,294 against 49,301), which brings the block to its planned size.
