Thirteenth run: the routed ECO's aclk steps on both corners and the tester-input hold margin
=============================================================================================

The thirteenth run is ``make signoff`` on a fresh clone of ``dbc2935`` with an empty build
folder, at the flow's pinned 14 threads in every stage. Against the flow after the twelfth
run (``3436c81``, every net routed again in the ECO) it changes the routed ECO only
(doc/plan.rst, Clock trees):

* the ``aclk`` delay steps are chosen on both corners, on the worst pair of bus slave and
  register file arrivals (``flow/eco_measure.tcl``, ``flow/eco.tcl``);
* in shift, a scan-input delay step comes out again while a tree's latest sink lies beyond
  340 ps;
* shift hold is repaired to 14 ps instead of 12, and the tester inputs once more against an
  input delay 10 ps earlier (``ECO_INPUT_HOLD_MARGIN_PS``).

Before the run these steps were tried on the twelfth run's routed database up to the hold
repair (not routed): two ``aclk`` steps, 34.5 ps predicted at the worse corner; one sample
step out; 511 hold buffers at 12 ps.

Flow
----

Every stage up to detailed routing gave the twelfth run's result again (the same placement
database byte for byte, the same hold buffer counts and slack in the tree, shift and
global-route stages, the same router report), so the flow repeats at 14 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 229
     - 50,613 cells and 20 memories
   * - global placement
     - 769
     - as the twelfth run
   * - tree stage (func_a)
     - 892
     - 6,291 hold buffers; setup +16.0 ps, hold +6.1 ps on the estimate
   * - shift hold
     - 308
     - 1,386 hold buffers
   * - global route
     - 811
     - no overflow; 407 hold buffers; setup +14.6 ps, hold +9.6 ps on the estimate
   * - detailed routing
     - 4,497
     - 0 violations
   * - routed ECO
     - 5,017 (after 41 of extraction and 153 of measurement)
     - one tree move, two ``aclk`` steps, one sample scan-input step out, 1,406 cells of
       which 1,401 hold buffers; 0 router violations after seven passes

The ECO's own lines::

    ECO func_a slow: core_clk 306.3 to 339.1 ps at the register file, aclk 287.9 to 296.8 ps at the bus slave; the tree stage's 3 aclk delay buffers 33.3 21.9 23.7 ps; one step taken as 22.0 ps
    ECO func_a fast: core_clk 214.3 to 249.3 ps at the register file, aclk 190.5 to 196.0 ps at the bus slave; the tree stage's 3 aclk delay buffers 19.3 14.0 15.1 ps; one step taken as 13.5 ps
    ECO: 2 aclk delay steps, worst pair 34.5 ps predicted over both corners
    ECO: aclk registers -79.4 ps ahead of the mean of all registers in shift
    ECO: aclk registers -57.5 ps ahead of the mean of all registers in shift
    ECO: aclk registers -35.5 ps ahead of the mean of all registers in shift
    ECO: aclk registers 11.5 ps ahead of the mean of all registers in shift
    ECO: aclk registers -11.8 ps ahead of the mean of all registers in shift
    (the last two lines four times more)
    ECO: aclk registers 326.8 to 335.7 ps in shift, the others' latest 347.1 ps
    ECO: sample registers 323.4 to 341.2 ps in shift, the others' latest 347.1 ps
    ECO: one sample delay step taken out for insertion
    ECO scan_shift: worst hold -10.0 ps, setup 134.8 ps on the routed parasitics (margin 14 ps)
    ECO: 141 tester inputs timed for hold 10 ps early against u_solver/g_pipe[0].product_carry[31]$_DFF_P_/CLK
    [INFO RSZ-0046] Found 1379 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1401 hold buffers.

At 14 ps and with the input margin the ECO met 1,379 endpoints under its margin against
454 at 12 ps in the twelfth run, so hold buffers came to 9,485 in all (twelfth run: 8,580).

Whole sign-off run
------------------

The command's run inside ``make signoff`` was stopped after 6 minutes, since it compared
the committed abstracts (the eleventh run's) and would fail the rebuilt check as the
twelfth run's did. The same command was started at once on the same final database with
this run's six abstracts copied into ``views/`` (``signoff run signoff/mondulkiri_sbd.toml
-j 14 --record --out ...``)::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  lvs          7 of 7 items passed, 642 s
    FAIL  slack        82 of 84 items passed, 668 s
            fail hold/scan_shift/TT: -0.000269 ns (at least 0), u_csr/bus_rdata[5]$_DFF_P_/QN to u_axi_slave/s_axi_rdata[5]$_DFF_P_/D; 1 of 13924 endpoints miss, by 0.000269 ns in all
            fail hold/scan_shift/FF: -0.002994 ns (at least 0), s_axi_wdata[11] to u_axi_slave/bus_wdata[11]$_DFF_P_/D; 13 of 13924 endpoints miss, by 0.01923 ns in all
    PASS  drc          3 of 3 items passed, 1392 s
    figures: ... cell_area_um2=8105.3 wire_length_um=3.6548e+05 power_mw=129.32 period_ns=0.8889 setup_slack_ns=0.027047 hold_slack_ns=-0.002994 ...
    SIGNOFF FAIL mondulkiri_sbd (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

Routing, LVS and the DRC deck passed, and so did every other check. The abstracts and
``runs/signoff.csv`` were put back to the eleventh run's, since this database is not
signed off.

Own checks
----------

The clock report passed every item but one. ``aclk`` against ``core_clk`` now passes at
both corners:

.. code-block:: text

    PASS func_a slow core_clk insertion: 345.3 ps (limit 350) at u_capture1/u_buffer1/u_macro/rclk, 5675 sinks
    PASS func_a slow aclk to core_clk: 32.6 ps worst pair (limit 40), aclk 331.4 to 340.1 ps at 95 bus slave sinks, core_clk 307.5 to 339.8 ps at 266 register file sinks
    PASS func_a fast aclk to core_clk: 31.6 ps worst pair (limit 40), aclk 218.4 to 223.8 ps at 95 bus slave sinks, core_clk 215.6 to 249.9 ps at 266 register file sinks
    FAIL scan_shift slow scan_clk insertion: 369.6 ps (limit 350) at u_axi_slave/bus_write$_DFF_P_/CLK, 6148 sinks
    PASS scan_shift slow scan_clk skew: 75.3 ps (limit 80), 294.3 ps at u_solver/g_pipe[2].entry[7]$_DFF_P_/CLK to 369.6 ps

Scan shift passed through all eight chains, input padding passed (554 buffers, farthest
20.1 um), the trunk check passed, and the cell mix passed at 12.9% SLVT of 62,151 standard
cells. The zone-switch test passed on this run's final database at the slow corner, the
fast corner and without delays: 200 switches each, 25,908 sample words checked, none lost or
repeated, largest switch 6 new-clock cycles, smallest low phase 478 ps (slow), 491 ps (fast)
and 500 ps (no delays), each against its point's own steady phase; its bad inputs failed
(the cut cross-coupling with deselected-clock edges and low phases of 145 and 117 ps, the
dropped word with 31 words lost). The abstract check passed on this run's own abstracts, 56
of 56 port groups in every mode and corner (largest residual 0.74 ps, at ``res_valid``), and
failed its bad input (7 passed, 1 failed).

The shift-mode miss
-------------------

Both failures are the ``aclk`` tree in shift, which sign-off reads about 34 ps later than
the ECO did (latest sink 369.6 ps against 335.7 ps). The shift balance of the ``aclk`` tree
oscillated: a routed step counted about 23 ps while the loop's dead band is half of 22 ps,
so the gap went from +11.5 to -11.8 ps and back until the loop's ten turns ran out. On the
way it took out all three of the shift stage's scan-input buffers and left one of its own
(``scan_aclk_delay_eco_9``). Each removal and insertion gives the mux's scan input a net
that the routed database's parasitics do not hold, so the ECO timed the long feed from the
``scan_clk`` root to the ``aclk`` mux without its wire; on the routed result that buffer
alone reads 36.7 ps at the fast corner. The tester inputs and the register file's paths into
the bus slave then miss hold in shift by up to 3.0 ps, with the bus slave's clock that late.

What would fix it, not yet run: a dead band of more than half a routed step in the shift
balance, parasitics estimated for the nets that the ECO creates before it times them, and
the same insertion bound applied against the routed feed.

A scripted stage after the ECO (``flow/eco_shift.tcl`` on branch ``eco-shift-trial``,
``25d9c1f``, not merged) was tried on a copy of this run's build. On the routed database's
extracted parasitics it read the ``aclk`` registers in shift at 361.0 to 369.6 ps (slow),
as the clock report does, took ``scan_aclk_delay_eco_9`` out (31.2 ps, predicted 329.8 to
338.4 ps with the feed's wire ending on the mux), and took the wires of the one changed
net out. Its skew guard compared against all other registers, whose earliest (78.0 ps) is
a switch flip-flop on the raw afe clock, so that guard did not bind. Detailed routing in
the same session kept every other wire, as in the twelfth run's changed-nets routing, and
left 899 violations after its first pass of 18 minutes; it was stopped there, so the
stage's result was not judged.

Not run or not done
-------------------

* The command's run inside ``make signoff`` was stopped (above); ``make signoff`` itself
  ends with a failure, from the clock report.
* No run of a fix for the shift balance was made.
