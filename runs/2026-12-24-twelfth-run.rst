Twelfth run: memory pins on track, the shift margin and an ECO that keeps the routed wires
=========================================================================================

The twelfth run is ``make signoff`` on a fresh clone of ``90e8e91`` with an empty build
folder, at the flow's pinned 14 threads in every stage. Against the eleventh run's flow it
changes four things:

* every memory's pin column stands on an M5 track (``flow/floorplan.py``), and the
  floorplan check holds it and fails on a memory moved 2 nm;
* the shift stage repairs hold at 12 ps, the routed ECO's own shift margin, instead of
  20 ps;
* the routed ECO takes out only the wires of the nets it changed (``ECO_REROUTE =
  changed``), and routes every net again only if the router stops;
* 14 threads instead of 8, and ``make signoff`` runs the sign-off command beside the own
  checks.

A first start of ``3bdabb9`` also gave the tree builder and the global-route repair the
extracted wire figures (doc/plan.rst, Wire parasitics). It was stopped during global route,
because its tree stage came out worse than the same stage with the kit's figures on the
same placement:

.. list-table::
   :header-rows: 1

   * - Tree stage, func_a, on its own estimate, 14 threads
     - M5 and M6 wire (this run)
     - Extracted wire (first start)
   * - latest ``core_clk`` sink (ps)
     - 389.8
     - 435.4
   * - setup slack (ps)
     - +16.0
     - +6.3
   * - hold buffers
     - 6,291
     - 6,596

The same stage with the kit's figures at 4 threads gave 397.0 ps, +23.3 ps and 5,980
buffers, so the tree stage's result moves with the thread count too. The per-layer
global-route figures left with the first start unjudged.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - global placement
     - 646
     - the same placement as the first start (identical database)
   * - tree stage (func_a)
     - 917
     - 6,291 hold buffers, 157 repair buffers; setup +16.0 ps, hold +6.1 ps on the estimate
   * - shift hold
     - 406
     - 1,386 hold buffers (eleventh run, at 20 ps: 4,806); 5 delay buffers on the sample
       mux's scan input, 3 on the aclk mux's
   * - global route
     - 946
     - no overflow; 554 padding buffers moved to their north-edge pins; 407 hold buffers;
       setup +14.6 ps, hold +9.6 ps on the global-route estimate
   * - detailed routing
     - 4,250
     - 18,484 violations after the first pass, 0 after the sixth
   * - routed ECO
     - 6,124 (after 29 of extraction and 133 of measurement)
     - one tree move, one aclk step, 500 cells of which 496 hold buffers; 916 router
       violations left, see below

Hold buffers came to 6,291 in the tree stage, 1,386 in shift, 407 at global route and 496
in the ECO, beside 554 padding buffers, 8,580 in all against 11,462 in the eleventh run.
The shift margin took 3,420 of them out. The routed ECO then met 454 shift endpoints under
its 12 ps margin on extracted parasitics (worst -10.0 ps) against 291 buffers in the
eleventh run, so about a tenth of the saving came back there.

The routed ECO and only the changed nets
----------------------------------------

The ECO read the routed database's latest ``core_clk`` sink at 373.4 ps (skew 80.3 ps,
setup +32.3 ps, hold +4.0 ps on extraction), took one delay buffer out of the latest path
(predicted 344.0 ps), and added one ``aclk`` delay step (``core_clk`` 30.3 ps behind
``aclk`` between the middles of the two groups) and 496 hold buffers. It changed 500
cells, and the global router's ``-end_incremental`` had already taken the changed nets'
wires out (``ECO: wires of 0 nets taken out (changed)``). The router then kept the other
nets' wires:

.. list-table::
   :header-rows: 1

   * - Routing of the ECO, 14 threads
     - Time (min)
     - Violations after it
   * - changed nets, first pass
     - 13.2
     - 1,559
   * - changed nets, second pass
     - 14.7
     - 916
   * - changed nets, third pass
     - stopped after 2
     - ``[ERROR DRT-1231] Pin u_correlator2\/n_i\[14\]$_DFF_P_/SE does not have access point``
   * - every net again (the fallback)
     - 63 (six passes, then 58 passes of no time)
     - 916

So the installed OpenROAD does route only the changed nets in the session that holds the
global router's state, but not to a clean result here. The kept wires left the 500 new
cells' nets 1,559 violations to work through, each pass still visited every tile at the
pace of a whole route, and in the third pass the router lost the access point of a scan
enable pin on a net the ECO had not touched. The stage then took every signal net's wire
out and routed again in the same session, as it was written to. That routing ended with the
same 916 violations that the second pass had left (872 metal spacing, 32 shorts; 643 on
M2 and 251 on M1, most of them between clock nets and VDD), and its last 58 passes took no
time, so the router no longer worked on them. The eleventh run's ECO, which took every wire
out before its only routing, ended at 0. ``make`` went on to the final database with them.

The flow after this run (``3436c81``) routes every net again by default and has no
fallback; ``ECO_REROUTE = changed`` stays a setting that this run showed not to give a clean
route.

Chains along the leaf buffers
-----------------------------

A step that stitches each chain again after the tree, with the same flops, head and tail
but consecutive flops on one leaf clock net where it can (``flow/restitch.py`` on branch
``scan-leaf-order``, ``02d1e99``, off by default and not merged), was measured on a copy of
the eleventh run's tree stage, with the shift stage at 12 ps and on the placement
estimate. It first takes out the func_a hold buffers that sat only on the old chain links:

.. list-table::
   :header-rows: 1

   * - Shift stage from the eleventh run's tree
     - As stitched
     - Stitched along leaf nets
   * - links on one leaf net (of 6,092)
     - 2,860
     - 5,393
   * - func_a buffers taken out first
     - 0
     - 2,348
   * - shift hold buffers added
     - 1,812
     - 3,207
   * - buffers on chain paths after
     - 4,479
     - 2,663
   * - cells after the stage
     - 60,147
     - 59,194
   * - worst shift hold (ps)
     - 9.1
     - 9.8

One link in three on a shared leaf net still needed a buffer at 12 ps, so the step saves
953 cells (1.6%). The chains shifted in ``tests/scan/run.sh`` on its result. It was not
routed, and it is not in this run.

Whole sign-off run
------------------

``signoff run signoff/mondulkiri_sbd.toml -j 14 --record``, from ``make signoff``, on the
final database with the 916 router markers in it::

    PASS  routing      5 of 5 items passed, 972 s
    PASS  lvs          7 of 7 items passed, 567 s
    PASS  slack        84 of 84 items passed, 523 s
    PASS  drc          3 of 3 items passed, 1232 s
    FAIL  rebuilt      0 of 6 items passed, 1 s
            fail views/mondulkiri_sbd_func_a_fast.lib: 814 entries differ from build/handoff/mondulkiri_sbd_func_a_fast.lib: mondulkiri_sbd/aclk/capacitance (18.8417 against 13.5051), ...
    figures: ... cell_area_um2=8039.3 wire_length_um=3.647e+05 power_mw=129.29 period_ns=0.8889 setup_slack_ns=0.029106 hold_slack_ns=0.000671 ...
    SIGNOFF FAIL mondulkiri_sbd (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Every check but one passed, routing and the DRC deck among them, so the router's 916
markers after the ECO were not found as faults by the command's checks; what they are was
not read further. The one failure is the committed abstracts, which are the eleventh run's
and differ from this run's, as they must after any new final database. They were not
replaced, because this run's final database does not pass the project's own checks (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Eleventh run
     - Twelfth run
   * - setup slack (worst mode and corner)
     - +9.7 ps
     - +29.1 ps
   * - hold slack (worst mode, fast corner)
     - +10.3 ps
     - +0.7 ps, scan_shift, ``scan_in[7]`` to ``u_capture0/field_beats[6]`` SI
   * - func hold (fast)
     - +10.3 ps
     - +8.5 ps
   * - cell area
     - 8,233.7 um2
     - 8,039.3 um2
   * - wire
     - 370,247 um
     - 364,700 um
   * - power
     - 129.4 mW
     - 129.3 mW

Setup gained 19 ps, since the ECO found +32.3 ps on extraction and made one tree move
instead of five. Hold in shift fell to +0.7 ps at the input port path that the ECO's 12 ps
margin was set for (flow/config.mk), so the margin no longer covers it once the shift stage
also works at 12 ps; the plan's 8 ps hold margin is not met.

Own checks
----------

The clock report failed on two items; the other items passed:

.. code-block:: text

    PASS func_a slow core_clk insertion: 344.6 ps (limit 350) at u_capture1/u_buffer1/u_macro/rclk, 5675 sinks
    PASS func_a slow aclk to core_clk: 29.0 ps worst pair (limit 40), aclk 309.4 to 318.6 ps at 95 bus slave sinks, core_clk 307.1 to 338.4 ps at 266 register file sinks
    FAIL func_a fast aclk to core_clk: 44.2 ps worst pair (limit 40), aclk 204.3 to 210.1 ps at 95 bus slave sinks, core_clk 215.0 to 248.5 ps at 266 register file sinks
    FAIL scan_shift slow scan_clk insertion: 350.2 ps (limit 350) at u_capture2/smp_q[2]$_DFF_P_/CLK, 6148 sinks

The ECO set the ``aclk`` delay at the slow corner only, where the two groups' middles lay
30.3 ps apart and one step brought the worst pair to 29.0 ps. At the fast corner the
register file's ``core_clk`` sinks spread over 33.5 ps and lie after the whole ``aclk``
group. In shift the sample tree, delayed by its scan-input buffers to the mean of all
``scan_clk`` registers, carries the latest sink 0.2 ps over the limit. Both are the
balance steps' aims, which look at one corner and at means, not at the limits.

Scan shift passed through all eight chains (6,100 flip-flops), input padding passed (554
buffers, farthest 20.1 um from its pin), the trunk check passed, and the cell mix passed at
13.1% SLVT of 61,246 standard cells (eleventh run: 63,855). The unit tests, the clock-switch
bench and the four-state reset check passed. The zone-switch test passed on this run's
final database at the slow corner, the fast corner and without delays: 200 switches each,
25,908 sample words checked, none lost or repeated, largest switch 6 new-clock cycles, and
the smallest low phase 478 ps (slow), 491 ps (fast) and 500 ps (no delays), each against
its point's own steady afe_a phase.

Not run or not done
-------------------

* The abstract check was still running when this record was written.
* What the router's 916 markers after the ECO are, when the command's routing and DRC
  checks pass, was not read.
* The abstracts under ``views/`` stay the eleventh run's, so the rebuilt check fails on this
  run, and ``runs/signoff.csv`` and ``runs/final.png`` stay the eleventh run's.
* The routed ECO's changed-nets routing was not tried in a fresh session, and no run of
  the flow after this one (``3436c81``, every net routed again) was made.
