Seventeenth run: clock insertion brought within the limit on the present RTL
===========================================================================

The seventeenth run is a new routed ECO, and a hold stage after it, on the routed database
of the sixteenth run (``runs/2026-12-25-sixteenth-run.rst``): the RTL of ``f5f0e44``, its
stages up to detailed routing built by ``make gds`` on a fresh clone of ``f5f0e44`` with an
empty build folder at 14 threads. Those stages' files were copied into a build folder of
this revision, whose input hashes for every stage before the ECO equal theirs, so ``make
gds`` ran the ECO stage and the stages after it only. ``make handoff`` then wrote this
run's abstracts (``24c783d``), and ``make signoff`` of that revision built nothing again.

Cause
-----

The clock report on the sixteenth run's final database read the insertion at the slow
corner as 387.0 ps for ``core_clk``, 367.7 ps for ``aclk`` and 392.1 ps for scan_clk (limit
350). Read on sign-off's extraction of that database:

* The sixteenth run's ECO put a ``BUFx8`` in series halfway to ``u_solver/res_data[42]``, a
  register 83 um from its leaf buffer, to bring its clock-pin slew under 60 ps, and so
  made it the latest ``core_clk`` and scan_clk sink (+15.6 ps).
* Every branch over 350 ps passed delay cells that the routed tree no longer needed: the
  delay buffers of five of the six trunk taps (33 to 55 ps each), set on the placement
  estimate at the tree stage, and the builder's ``delaybuf`` cells below them (17 to 22 ps
  each, up to four on one path). The ECO's tree step followed the path of the latest sink
  alone and stopped at once, since the latest sinks of several taps lay within 8 ps of one
  another (372.5 ps in its view), so no single move lowered the latest arrival of all.
* The builder left buffers and clock gates' copies far off the line from their driver to
  their registers: 49 of the 801 buffers below the taps stood over 15 um from the centre
  of their loads, up to 79 um. The latest branch of tap 5 (``u_solver/g_slot[2]``) ran 23
  um east of its tap, 56 um back west, through its gate, 37 um east and 58 um back west
  from its leaf buffers to its registers.
* The ECO brings ``aclk`` to ``core_clk`` at the register file, whose sinks read 341.9 to
  361.7 ps, so ``aclk`` followed them over the limit; scan_clk reads about 5 ps after
  ``core_clk``.

Repair
------

The routed ECO (``flow/eco_measure.tcl``, ``flow/eco.tcl``; doc/plan.rst, Clock trees):

* The tree step takes, move by move, the latest sink above its aim whose branch still has
  a move, and takes out a delay buffer on its path (largest gain first) or makes a buffer
  there larger. A move stands if it lowers that sink by 1 ps or more and leaves the latest
  arrival of all no later, with the setup, hold and skew bounds as before. The aim is 330
  ps (``ECO_TREE_TARGET_PS``, 340 ps before).
* Each buffer and clock gate below the taps whose input pin lies more than 5 um off the
  box of its driver's pin and its loads' centre is moved into that box, leaves first.
* A register clock pin over 58 ps at the slow corner, or farther than 55 um from its leaf
  buffer, gets a copy of that leaf fed from the leaf's own input net, among the far sinks,
  in place of a buffer in series.

A new stage after the ECO (``flow/hold_swap.tcl``, ``make`` target ``5_4_hold.odb``)
extracts the ECO's database as sign-off does and swaps the launching register of each hold
path under 8 ps (the plan's hold margin) to the next slower threshold voltage of the same
cell, which changes no wire, while setup in func_a stays at its value without the swaps or
at 15 ps.

The sixteenth run's ECO scripts stand under ``flow/retired/`` as they were at ``969faec``,
outside the build and CI.

Trials
------

All ran on the same routed database, each from the ECO stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Outcome
   * - tree step over all branches, copy in place of the series buffer (``1c2b412``)
     - its measurement read 372.5 to 352.4 ps, 14 delay cells out, one resized
     - stopped during detailed routing when a test session's process was stopped by a
       pattern that also matched it; not measured
   * - the same with the moves off detours (``4383c74``)
     - 126 cells moved, 89 of them buffers put back at their new place
     - clock report: ``core_clk`` 348.7 ps, ``aclk`` 323.6 ps, scan_clk 353.8 ps (slow,
       FAIL); seven registers of ``u_solver/g_slot[2]`` at 71.4 to 73.4 ps of clock-pin
       slew at the slow corner (72.3 ps at typical on the same parasitics), 59 to 66 um from
       a moved leaf buffer whose net the ECO had read at 57.5 ps; not signed off
   * - aim of 330 ps
     - two more ``delaybuf`` cells out (the wedge-log memory's branch, read at 338.8 ps by
       the step and 348.7 ps by the clock report)
     - stopped once its slew step had run as in the trial before
   * - the slew step reading the changed clock nets on M2 to M4 (``a78b623``)
     - the step read every pin as before
     - stopped after the slew step; taken out again
   * - the distance rule of 55 um (``2bdfdbb``), this run
     - two more leaf copies, for seven ``g_slot[2]`` registers and two bus reset
       synchronizer registers, besides the two that the slew reading gave
       (``res_data[42]`` and nine other ``g_slot[2]`` registers)
     - below

The router lays leaf clock nets mostly on M2 to M4: the moved leaf net of the second trial
was 108 um long, 27, 42 and 38 um of it on M2, M3 and M4, where the estimate on the tree
stage's M5 and M6 reads about half the resistance.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - extraction and ECO measurement
     - 20 and 194
     - ``core_clk`` sinks 321.0 to 372.5 ps before, 285.7 to 352.4 ps after (its view);
       16 delay cells out, one tap delay buffer resized, setup +20.8 ps
   * - routed ECO
     - 2,906
     - 126 cells moved off detours, one ``aclk`` step out, four leaf copies, 494 hold
       buffers; 0 router violations
   * - hold stage
     - 23, 54 and 51
     - 40 swaps; hold -2.39 to +8.01 ps in shift with ``scan_en`` free, func_a setup
       +15.71 ps with and without the swaps


Hold
----

The first whole sign-off run on the ECO's database, before the hold stage existed, ended
SIGNOFF FAIL on hold alone, with 28 checks passed and setup +15.7 ps:

.. code-block:: text

    FAIL  slack        81 of 84 items passed, 233 s
            fail hold/func_a/FF: -0.002391 ns (at least 0), u_correlator2/n_i[13]$_DFF_P_/QN to u_correlator2/held_i[14]$_DFF_P_/SI; 2 of 14010 endpoints miss, by 0.00352 ns in all

Both paths run along a scan chain between registers of two branches of tap 5: the
launching branch lost a ``delaybuf`` cell in the tree step and the capturing one kept its
own, and the ECO's hold repair read them on the placement estimate of the moved clock nets,
at 14 ps. That run's own checks had passed as far as they ran (clock report, scan shift,
zone switch, cell mix, padding, trunk); it was stopped in the abstract check. The hold
stage first ran at a margin of 5 ps (11 swaps, +5.04 ps); at 8 ps it made 40 swaps and
brought the worst hold path to +8.01 ps on sign-off's extraction, the figure that sign-off
then read.

Whole sign-off run
------------------

.. code-block:: text

    PASS  slack        84 of 84 items passed, 216 s
    PASS  clocks       27 of 27 items passed, 450 s
    PASS  crossings    14 of 14 items passed, 142 s
    PASS  mutants      2 of 2 items passed, 149 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    figures: synth_cells=51113 die_area_um2=38155 core_area_um2=34106 cell_area_um2=8180.2 wire_length_um=3.7816e+05 power_mw=129.36 period_ns=0.8889 setup_slack_ns=0.015713 hold_slack_ns=0.008006 ...
    SIGNOFF PASS mondulkiri_sbd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path is ``u_solver/g_pipe[1].residual[13]`` to
``g_pipe[1].product_sum[15]`` (+15.7 ps, func_a SS), and the worst hold path
``u_correlator2/n_i[12]`` to ``held_i[13]/SI`` (+8.0 ps, FF, in every mode). The worst
clock-pin slew is 57.6 ps at typical (``u_capture0/smp_q[6]``), and the result port's
registers lie within 20.7 ps of their mean clock arrival at the slow corner (limit 44.4).
IR drop is 2.24% and power 129.4 mW on the workload run; coverage 99.77% of lines and 98.45%
of branches; the mutant check caught 30 of 30 (20 of 20 in control logic).

Own checks
----------

.. code-block:: text

    PASS func_a slow core_clk insertion: 336.2 ps (limit 350) at u_solver/g_pipe[2].product_sum[7]$_DFF_P_/CLK, 5711 sinks
    PASS func_a slow core_clk skew: 50.5 ps (limit 80), 285.7 ps at u_correlator1/accumulator_q[5]$_DFF_P_/CLK to 336.2 ps
    PASS func_a slow aclk insertion: 322.9 ps (limit 350) at u_axi_slave/bus_write$_DFF_P_/CLK, 99 sinks
    PASS func_a slow aclk to core_clk: 18.6 ps worst pair (limit 40), aclk 319.0 to 322.9 ps at 95 bus slave sinks, core_clk 304.3 to 328.7 ps at 274 register file sinks
    PASS func_a fast aclk to core_clk: 19.9 ps worst pair (limit 40), aclk 209.7 to 214.8 ps at 95 bus slave sinks, core_clk 215.2 to 229.6 ps at 274 register file sinks
    PASS scan_shift slow scan_clk insertion: 341.3 ps (limit 350) at u_solver/g_pipe[2].product_sum[7]$_DFF_P_/CLK, 6246 sinks
    PASS scan_shift slow scan_clk skew: 52.0 ps (limit 80), 289.3 ps at u_capture1/g_lane[2].value[12]$_DFF_P_/CLK to 341.3 ps

Every item of the clock report passed at both corners in the three modes, and its bad
input failed. Scan shift passed through all eight chains (6,198 flip-flops), the input
padding (636 buffers, farthest 20.5 um from its pin) and the trunk check passed, and the
cell mix passed at 12.9% SLVT of 62,561 standard cells. The abstract check passed 56 of 56
port groups on this run's abstracts and failed its bad input at ``res_valid`` alone (-4.34
ps). The zone-switch test passed at the slow and the fast corner and without delays (200
switches each, 25,908 words, none lost or repeated, largest switch 6 new-clock cycles,
smallest low phase 476, 496 and 500 ps), and each of its three bad inputs failed for its
own reason.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixteenth run
     - Seventeenth run
   * - sign-off verdict
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (29)
   * - setup, hold (ps)
     - +21.9, +7.2
     - +15.7, +8.0
   * - insertion at SS, core_clk / aclk / scan_clk (ps)
     - 387.0 / 367.7 / 392.1
     - 336.2 / 322.9 / 341.3
   * - core_clk skew at SS (ps)
     - 66.6
     - 50.5
   * - worst clock-pin slew at TT (ps)
     - 57.5
     - 57.6
   * - cell area (um2), power (mW), IR drop
     - 8,183.8, 129.6, 2.24%
     - 8,180.2, 129.4, 2.24%

Setup fell from +21.9 to +15.7 ps, still inside the plan's margin of 15 ps: the tree step
took paths' capture clocks earlier where it removed delay cells.

Not run or not done
-------------------

* The stages up to detailed routing were not run again; they are the sixteenth run's,
  reused by their input hashes.
* The hold stage judges setup in func_a only; the sign-off run reads func_b and scan_shift.
* scan_clk's insertion, 341.3 ps, misses the plan's insertion margin (340 ps) by 1.3 ps.
* The hold stage's own guards (no swap mends a path, the swaps' setup) were not shown to
  fail on a bad input.
* The first trial's loss to a stopped process is not repeated: its flow (the tree step
  without moves off detours) is not part of the final one.
