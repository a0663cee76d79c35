Eleventh run: a clean ``make signoff``, and what the flow's estimates and repairs cost
=====================================================================================

The eleventh run is ``make signoff`` on a fresh clone of ``f66fbf8`` with an empty build
folder, at the flow's pinned 8 threads in every stage. Its flow is the tenth run's
(``62f225d``); the commit adds only the corrected locked limits. The same database then
served the measurements below, each made with a script of ``scripts/`` on a copy.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - global placement
     - 614
     -
   * - tree stage (func_a)
     - 834
     - 5,863 hold buffers, 149 repair buffers
   * - shift hold
     - 484
     - 4,806 hold buffers; 4 delay buffers on the sample mux's scan input, 3 on the aclk mux's
   * - global route
     - 1,268
     - no overflow; 533 padding buffers moved to their north-edge pins; 207 hold buffers;
       setup +12.0 ps, hold +8.0 ps on the global-route estimate
   * - detailed routing
     - 7,610
     - 0 router violations
   * - routed ECO
     - 6,848 (after 68 of extraction and 365 of measurement)
     - five tree moves, no aclk step, 294 cells of which 291 hold buffers; 64,289 nets'
       wires taken out and the block routed again, 0 router violations; fill and GDS in 31 s

Detailed routing took 7,610 s against 3,514 s for the same stage of the tenth run; the
machine was slower, not the layout, since the routed database read the same extracted
clock latencies and slacks before the ECO as the seventh run's routing (latest ``core_clk``
sink 373.7 ps, skew 69.4 ps, ECO view setup +18.9 ps and hold +10.8 ps), and the ECO made
the same five tree moves, the same aclk decision (a gap of -11.0 ps, no step) and the same
291 hold buffers as in the tenth run.

Whole sign-off run (``signoff run signoff/mondulkiri_sbd.toml -j 8 --record``, from
``make signoff``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  placement    4 of 4 items passed, 79 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  bench        15 of 15 items passed, 91 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  grid         7 of 7 items passed, 160 s
    PASS  crossings    13 of 13 items passed, 382 s
    PASS  lvs          7 of 7 items passed, 396 s
    PASS  parasitics   3 of 3 items passed, 426 s
    PASS  electrical   19 of 19 items passed, 426 s
    PASS  slack        84 of 84 items passed, 431 s
    PASS  corners      14 of 14 items passed, 434 s
    PASS  routing      5 of 5 items passed, 920 s
    PASS  gatesim      16 of 16 items passed, 1016 s
    PASS  macros       19 of 19 items passed, 1069 s
    PASS  rtl          6 of 6 items passed, 1069 s
    PASS  exceptions   3 of 3 items passed, 1114 s
    PASS  constrained  26 of 26 items passed, 1114 s
    PASS  clocks       27 of 27 items passed, 1114 s
    PASS  sdc          33 of 33 items passed, 1115 s
    PASS  power        6 of 6 items passed, 1158 s
    PASS  ir           2 of 2 items passed, 1425 s
    PASS  mutants      2 of 2 items passed, 1432 s
    PASS  drc          3 of 3 items passed, 1508 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS mondulkiri_sbd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` came out unchanged: setup +9.7 ps, hold +10.3 ps, 129.4 mW,
8,233.7 um2 of cells, 370,247 um of wire, die 38,155.3 um2 (the new outline goal, 38,150 to
38,160 um2, passed). The goals check passed with ``bench_iteration_cycles``, the figure that
the bench prints. The tenth run's whole sign-off run, under the old goal that named
``bench_max_iteration_cycles``, a figure that no run made, also listed goals among the
passed checks, so the goals check had not flagged it. The ECO's routing connected every
memory pin this time (routing and LVS passed).

The project's checks that ``make signoff`` runs after the command finished after this
record was first written, and ``make signoff`` ended with exit status 0 (its log read in
the next session). Every check of that revision passed on the final database: the unit
tests, scan shift through all eight chains (6,100 flip-flops), the zone-switch test of that
revision (zero delay, ``rate_applied`` forced), the floorplan check, the cell mix (12.6%
SLVT of 63,855 cells), the clock report in every mode and corner, input padding (farthest
buffer 19.9 um from its pin) and the trunk check, each also failing on its bad input::

    PASS func_a slow core_clk insertion: 343.5 ps (limit 350) at u_wedge_log/u_log/u_macro/clk, 5675 sinks
    PASS func_a slow aclk to core_clk: 35.2 ps worst pair (limit 40), aclk 312.8 to 320.9 ps at 95 bus slave sinks, core_clk 285.7 to 332.6 ps at 266 register file sinks
    PASS scan_shift slow scan_clk insertion: 348.1 ps (limit 350) at u_wedge_log/u_log/u_macro/clk, 6148 sinks
    PASS north-edge inputs: 54, padding buffers: 533, farthest 19.9 um from its pin (limit 25.0 um), 0 over
    SCAN PASS

The hand-off views, the abstract check and the switch test with delays belong to later
revisions and were not part of that ``make signoff``.

Clock trees on the estimate and on extraction
---------------------------------------------

``make clock-report`` on the tree stage's database (placement estimate, clock wire on M5)
and on the routed database before the ECO (extracted), slow corner:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Tree stage, estimated
     - Routed, extracted
   * - ``core_clk`` insertion / skew
     - 421.5 / 82.2
     - 373.7 / 69.4
   * - ``aclk`` insertion / skew
     - 347.0 / 8.7
     - 320.9 / 7.7
   * - sample clock insertion / skew
     - 271.3 / 14.6
     - 271.8 / 16.4
   * - ``aclk`` against ``core_clk``, worst pair
     - 73.2
     - 50.7
   * - scan_clk insertion / skew (scan_shift)
     - 448.4 / 107.7
     - 399.3 / 76.8

``make wire-compare`` then set the three views of every net side by side (its table and the
fitted per-layer figures are in doc/plan.rst, Wire parasitics)::

    clock nets: 1105 nets, 19411 um routed
      routed um per layer: M1 0, M2 5115, M3 5692, M4 4651, M5 3058, M6 883, M7 12
      extracted against the placement estimate: capacitance x0.882 (median net x0.855), resistance x1.426
      extracted against the global route estimate: capacitance x0.755 (median net x0.701), resistance x0.807
    signal nets: 63506 nets, 349919 um routed
      extracted against the placement estimate: capacitance x0.980 (median net x0.925), resistance x1.349
      extracted against the global route estimate: capacitance x0.806 (median net x0.592), resistance x0.809

The tree stage estimates clock wire as if it ran on M5 and M6, but 80% of it is routed on
M2 to M4, where it has more resistance and less capacitance. The global route guides of the
clock nets already lie on M1 to M3 for three quarters of their length, so the clock layer
range that the flow sets is not applied to these nets by the global router. Both facts
explain why the tree stage reads insertion 48 to 49 ps longer than extraction and why the
routed ECO has had to move the trees. The corrected wire figures are derived in the plan;
they are not in the flow yet, because they change every balance aim of the tree stage and
need a whole run of their own.

Hold buffers by cause
---------------------

``scripts/hold_paths.tcl`` lists every endpoint under the stage's hold margin at the fast
corner on the database before the stage's hold repair (func_a before the tree stage's
repair, 10 ps; scan_shift before the shift-hold repair, 20 ps), and
``scripts/hold_causes.py`` sorts them by cause and charges each buffer that the repair then
added to the endpoints it reaches. "Skew" is the capture clock's late arrival less the
launch clock's early arrival at the two registers, so it holds the 5% on-chip variation of
the clock paths' uncommon parts (about 20 ps at a 250 ps latency) as well as the tree's own
spread. A branch is gated when a clock gate lies on its clock path.

Tree stage, func_a (5,863 buffers; 5,746 charged)::

    cause                                                  endpoints  mean need (ps)  median skew (ps)  buffers
    core_clk, same branch                                        697             3.2              55.3     2482
    core_clk, gated against free branch                         1297            23.6              66.9     2413
    core_clk, between gated branches                            1321             9.8              60.4     1696
    afe_a, gated against free branch                             354            31.2              61.0      644
    afe_a, same branch                                           136             8.8              32.3      600
    north-edge sample input, min input delay                      54           110.2             111.9      503
    afe_a, between gated branches                                 86             6.7              46.8      137
    AXI4-Lite inputs, min input delay                             54                                        181
    aclk to core_clk                                              51            14.2              54.2       80
    aclk, all branches                                            40                                        112

Shift hold, scan_shift (4,806 buffers; 4,760 charged)::

    cause                                                        endpoints  mean need (ps)  median skew (ps)  buffers
    core to core tree, scan input, same branch                        2222             6.3              56.9     2350
    core to core tree, scan input, between gated branches             1069             4.5              59.4     1143
    core to core tree, functional input, between gated branches        550             4.3              64.0      569
    core to core tree, scan input, gated against free branch           343             5.0              62.0      340
    core to core tree, functional input, gated against free branch     771             4.3              69.1      338
    core to core tree, functional input, same branch                   136             5.1              37.1      294
    sample to core tree, functional input                              206                                       412
    sample to sample tree, all inputs                                  455                                       539
    aclk to core and aclk trees, all inputs                            136                                       126

The global-route stage added 207 more and the ECO 291, beside the 533 padding buffers of
the north-edge inputs (charged above to their 54 endpoints, 503 of them).

Most of the 10,669 buffers of the two stages come from one cause: registers of one clock
whose early and late clock arrivals, derated, lie some 55 to 67 ps apart, against a hold
requirement of 8 ps of uncertainty and the stage's margin. That spread is the tree's
skew (59.8 ps at the slow corner routed in the tenth run, 69.4 ps before its ECO) and the
variation on the clock paths' uncommon parts. In shift the scan path between chain
neighbours, a direct QN to SI connection, takes 3,833 buffers, and the 20 ps margin of
that stage makes most of them (the mean need is 4.5 to 6.3 ps, one buffer each). The
sample tree, early in shift against the core tree, takes 412 buffers on 206 paths.

A trial of one structural fix: delay buffers at each clock gate's clock pin, bringing the
mean latency of the gate's registers to that of its clock's free registers (branch
``gate-balance``, tree stage at 4 threads from this run's placement). On the placement
estimate the gates already lay within a few ps of the free registers (141 gates, 64 delay
buffers added), and func_a hold buffers fell from 5,863 to 5,647. The gated-against-free
pairs above are therefore the two ends of the tree's spread, not a bias of the gated
branches, and the trial was not taken further. The fixes that follow from the table are a
tree with less spread at the leaves (the skew), chains stitched after the tree along
shared leaf buffers (the scan inputs), and a shift margin matched to the estimate's error
(the ECO repairs shift hold again at 12 ps on extracted parasitics). None of them is in the
flow yet.

The routed ECO and only the changed nets
----------------------------------------

The ECO stage already works inside one session: ``global_route -start_incremental`` before
its edits, ``-end_incremental`` after them, then ``detailed_route``. It then took every
signal net's wire out and routed the whole block again, because a new session had rerouted
every net over the wires in place. Branch ``eco-incremental`` (``f8700ae``) keeps the wires
of every net whose connections, cells, places and orientations match the routed database
(``ECO_REROUTE = changed``; ``flow/eco_measure.tcl`` writes them first). Run on a copy of
this run's routed database (same measure, same 294 ECO cells), it found that the global
router's ``-end_incremental`` had already taken out the wires of the nets that the ECO
changed: the comparison took out no further wire (``ECO: wires of 0 nets taken out
(changed)``), and 64,289 nets kept theirs. The router then treated the kept wires as
routed: the first pass stood at 0 violations at 10%, where the whole reroute of the clean
run read 3,895 at 30%. Its pace was not faster, though, since the first pass still visits
every tile of the die:

.. list-table::
   :header-rows: 1

   * - Routing of the ECO
     - Threads
     - First pass, 10% reached
     - Violations then
   * - whole block again (clean run)
     - 8
     - 74 s
     - 0 (3,895 at 30%)
   * - changed nets only (trial)
     - 6
     - 104 s
     - 0
   * - changed nets only (first trial)
     - 4
     - 183 s
     - 0

Neither trial finished. The first ran under a 19 GB address-space limit, set so that it
could not take memory from the clean run's routing beside it, and stopped there ("out of
memory"); the second was stopped by a memory guard at 5 GB free. So the installed OpenROAD
can route only the nets that the ECO changed, in the session that holds the global
router's state, but how many passes and how long it then takes, and whether the result is
clean, is not measured. The flow keeps the whole reroute until a whole run shows the
other.

The open memory pin
-------------------

On this run's global-route database the router's pin access (run by the global-route
stage) reported::

    #macroGenAp            = 2627
    #macroValidPlanarAp    = 2627
    #macroValidViaAp       = 0
    #macroNoAp             = 0

so every memory pin is reached by a planar M4 wire from the channel only: the pins are
24 nm squares at the edge of an M4 obstruction that covers the whole memory, and a via
down from M5 would overhang into it. The open pin, ``wd_in[46]`` of the mirrored
``u_table_port4/g_macro[0]``, is on an M4 track (centre 87.564 um, tracks at 0.012 um plus
multiples of 0.048 um), and no special wire lies within 1 um of it; its unmirrored twin has
M5 straps 0.23 um away. What sets this memory apart is its pin column against the M5
tracks: its centre lies 2 nm west of a track. Of the other 19 memories one has its pin
column exactly on a track and the rest lie 4 nm or more from one (offsets of the pin centre
past a track, mod 48 nm: 0, 4, 6, 8 and up; this memory 46). With the memories' x snapped
to the site grid from the core's edge, a mirrored 256x64 memory can only take offsets of
4 mod 6 nm, so 2 nm short of a track is one of the positions it can land on. That is a clue, not a proven
cause: the router's access point for this pin was not read out (the database API's
access-point lists are not reachable from Tcl or Python in this build), and the open has
only appeared in the ECO's second routing. The fix that follows from it, placing each
memory so that its pin column lies at least 12 nm from an M5 track, is not in the flow;
the floorplan check would have to hold it.

Not run or not done
-------------------

* The zone-switch test passed on this run's final database at SS, FF and zero delay, run
  outside ``make signoff``; with routed delays the sample tree narrows the steady low phase
  at the capture flip-flops to 476 ps (SS), under the 500 ps of the requirements.
* The corrected wire figures, the hold-buffer fixes, the memory placement off the M5
  tracks and the ECO that keeps untouched wires are not in the flow; each needs a whole
  run.
* The clock layer range that the global router does not apply was found, not fixed.
* The figures of the table of the tree stage's clock report are on the clock report's
  own estimate (clock wire on M5), not on the tree stage's (M5 and M6).
