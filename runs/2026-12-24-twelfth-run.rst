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
