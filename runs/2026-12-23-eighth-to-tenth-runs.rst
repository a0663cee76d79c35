Eighth to tenth runs: slew and the core_clk tree set in the routed ECO
======================================================================

The eighth and ninth runs start from the seventh run's routed database (flow of ``9a0996f``,
detailed routing at 7 threads) and rerun only the routed ECO (stage ``5_3_eco``), fill and
GDS, with ``DETAIL_ROUTE_THREADS = 7`` as in the seventh run, so that the stages before the
ECO stay the seventh run's. The eighth run is the flow of ``71b11b7``, the ninth the flow of
``c3e71d5``. The tenth run, the flow of ``62f225d`` (this record's revision), starts from the
seventh run's tree stage and routes again at the flow's 8 threads.

What was read on the seventh run
--------------------------------

The project's layout checks (``make layout-checks`` with the four databases set to
``6_final.odb``) ran on the seventh run's database in this session. Scan shift (8 chains,
6,100 flip-flops), the switch test on the routed netlist (200 switches), the cell mix
(SLVT 12.7% of cells) and the floorplan checks passed. The clock report (slow corner,
func_a; func_b equal): core_clk insertion 373.6 ps, over the limit of 350, at
``u_wedge_log/u_log/u_macro/clk``, skew 69.6 ps; aclk against core_clk 29.0 ps worst pair
(36.4 ps fast); sample clock 272.0 ps and 16.8 ps; in shift, scan_clk 399.2 ps, over the
limit, and 69.6 ps. Make stopped at the clock report's failure, so the input padding and
trunk checks did not run on that database (they ran on the eighth, below, with ``make -k``).

The slew miss. The enable net of the split ``u_solver/u_pipe_gate`` (``u_solver/looping``,
an AND2x2 driving 17 pins, among them the twelve gate copies along 160 um) read 0.297 ns at
the gates on the placement estimate of the tree stage's database, and 0.334 ns on sign-off's
SS parasitics, both in OpenROAD and in sign-off. The tree stage's ``repair_design`` runs
after the split and saw the net, under the limit on that estimate; the seventh run's record,
which says the split comes after the last repair, is wrong on that point.

The latest core_clk path, read on sign-off's SS parasitics in func_a (arrivals in ps): test
mux 27.3, west trunk buffer out 52.8, centre buffer in 89.7 (slew 112 ps at the end of the
168 um feed), out 132.3, taps in 141 to 150, out 164 to 181. Below the taps:

.. list-table::
   :header-rows: 1

   * - Tap
     - Cell, delay buffer
     - Sinks
     - Earliest / mean / latest
   * - 0
     - BUFx4, one BUFx4
     - 342
     - 305.1 / 317.9 / 332.7
   * - 1
     - BUFx16f, one BUFx4
     - 707
     - 308.4 / 319.8 / 327.7
   * - 2
     - BUFx16f, one BUFx4
     - 1,304
     - 321.9 / 335.3 / 350.3
   * - 3
     - BUFx16f
     - 1,835
     - 304.0 / 319.8 / 346.5
   * - 4
     - BUFx10
     - 1,085
     - 312.3 / 325.8 / 340.4
   * - 5
     - BUFx16f, one BUFx4
     - 402
     - 325.8 / 344.4 / 373.6

The tree stage had put the delay buffers on taps 0, 1, 2 and 5 by the placement estimate, on
which tap 3 was the latest; extracted, taps 5 and 2 are the latest. The path to the latest
sink runs from tap 5 through its delay buffer (34 ps), three of the builder's delay buffers
(``delaybuf_29`` to ``31``, 60 ps, which pad tap 5's free registers to its gated branches),
two register tree buffers and the memory's leaf buffer, 60 um from its feeding buffer (19 ps
of wire). In shift the core_clk test mux's scan input took the clock through the scan_clk
root buffer, 21 ps after the port, which drives the feed to the aclk and sample muxes too.

Eighth run (flow of ``71b11b7``): slew repaired in the ECO
----------------------------------------------------------

The ECO now runs ``repair_design`` on the extracted parasitics, 5% inside the slew and
capacitance limits (``ECO_SLEW_MARGIN``), before the hold repair. It found 2 pins over the
limit and put 2 buffers on the one net. The rest of the ECO did as in the seventh run: the
middles 21.8 ps apart, one buffer after the aclk mux; in shift one aclk scan-input buffer out
and one sample buffer in; 7 hold buffers. Routed again in 3,808 s, 0 router violations.

Whole sign-off run (``signoff run signoff/mondulkiri_sbd.toml -j 8 --record``)::

    PASS  electrical   19 of 19 items passed, 267 s
    PASS  slack        84 of 84 items passed, 270 s
    PASS  lvs          7 of 7 items passed, 181 s
    PASS  routing      5 of 5 items passed, 364 s
    PASS  drc          3 of 3 items passed, 653 s
            note: the deck ran on 84 of the die's 418 windows; --seed draws others
    SIGNOFF PASS mondulkiri_sbd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +23.3 ps, hold +10.4 ps, 129.4 mW, 8,214.1 um2 of cells, 369,880 um of
wire.

``make -k layout-checks`` on its final database: scan shift, switch test, cell mix (SLVT
12.7% of 63,578 cells), floorplan checks, input padding (533 buffers on 54 inputs, farthest
19.9 um from its pin) and the trunk check (feed 99.5% and spine 99.3% of their horizontal
wire on M6 at 0.160 um) passed. The clock report failed on insertion only: core_clk 373.7 ps
slow (267.9 fast), skew 69.3 / 55.8 ps; aclk against core_clk 29.1 / 36.4 ps; sample clock
272.1 / 17.0 ps slow; scan_clk 399.2 ps slow (282.9 fast), skew 69.3 / 55.8 ps.

The core_clk tree on the extracted parasitics
---------------------------------------------

Trials on the seventh run's routed database with the ECO's own extraction, func_a, slow
corner. Making a buffer on the latest path larger made it later, not earlier: the memory's
leaf buffer from BUFx12f to BUFx16f took the latest sink from 373.7 to 375.6 ps, to BUFx24
to 380.0 ps; each of the three ``delaybuf`` cells and the tap buffer to BUFx24, 376 to 381 ps
(each larger input loads the stage before it more). Only tap 5's delay buffer helped (BUFx4
to BUFx6f: 358.5 ps, BUFx8 363.4, BUFx10 359.2). Taking a buffer out is the larger lever, but
the timer cannot undo one: with tap 5's delay buffer's loads moved onto its input net and
back, the memory's arrival read 373.75, 331.10 and then 364.97 ps, since the extracted
network of each net loses the pins that leave it. So removals are chosen by their predicted
gain, timed once made, and undone (the buffer and its net made again by name, the
parasitics read again) if they break a bound. With func_a hold bounded everywhere, every
removal was refused: hold fell to -5.0 ps at ``u_wedge_log/fw_rdata[9]/SI`` and others,
core_clk to core_clk, which the shift session repairs on the same tree (scan_en free, so the
functional and scan inputs are both timed). Hold from core_clk to core_clk is therefore set
false in that session only, and the other hold paths stay bounded (worst +10.8 ps there).

Ninth run (flow of ``c3e71d5``): the tree, the scan root and slew in the ECO
----------------------------------------------------------------------------

``flow/eco_measure.tcl`` moved five times (target 340 ps): tap 5's delay buffer out
(latest 373.7 to 350.3 ps, as timed after the move), ``delaybuf_46`` out (347.6),
``delaybuf_14`` out (345.1), tap 2's delay buffer out (342.0), tap 4 from BUFx10 to BUFx12f
(335.1 ps); skew 69.4 to 55.2 ps, setup 18.9 to 8.8 ps (own extraction), hold outside
core_clk +10.8 ps. The register file then read 281.6 to 330.5 ps against the bus slave's
313.2 to 320.9 ps: middles -11.0 ps apart, which the ECO rounded to one aclk step out.
In shift the core_clk test mux's scan input went onto the scan_clk port's net; aclk in
shift stood 21.9 ps ahead of the mean, one scan-input buffer out (-0.1 ps); sample -9.6 ps,
left. Slew: 2 buffers on one net. Hold in shift: -23.6 ps worst, 302 endpoints, 291 hold
buffers. Routed again in 3,617 s at 7 threads, 0 router violations.

Whole sign-off run (``signoff run signoff/mondulkiri_sbd.toml -j 7 --record``)::

    FAIL  lvs          6 of 7 items passed, 190 s
            fail opens: 1 of 64912 nets open: net7437 (u_table_port4/g_macro[0].u_macro/u_macro/wd_in[46] on M4 at 302.314 87.564 um does not reach u_table_port4/g_macro[1].u_macro/u_macro/wd_in[46])
    FAIL  parasitics   0 of 3 items passed, 214 s
            fail SS: 1 of 64900 loaded nets have no or partial parasitics (unrouted or open?): net7437
    PASS  electrical   19 of 19 items passed, 211 s
    PASS  slack        84 of 84 items passed, 217 s
    FAIL  routing      4 of 5 items passed, 496 s
            fail opens: 1 of 64910 signal nets open: net7437 (...)
    SIGNOFF FAIL mondulkiri_sbd (not signed off): 25 passed; failed: routing, lvs, parasitics; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +11.9 ps, hold +10.5 ps, 129.4 mW, 8,233.7 um2 of cells, 370,210 um of
wire.

The open is the sixth run's again: the same memory pair, the same pin, after the ECO's
second routing. ``net7437`` runs from ``hold7438`` up M3 to M4 at (304.893, 87.564) and on
M4 east to the pin of ``g_macro[1]`` at 320.340; westwards, where the seventh run's first
routing (and the eighth run's ECO routing) drew M4 on to the pin of ``g_macro[0]`` at
302.314, the database holds only a patch of 64 by 24 nm at the via. The net's global route
guides cover that pin in every database of the run (M4 302.1 to 304.95 um), nothing else
lies on that track there, and the router's log names neither the net nor the pin: its count
was 0. The cause inside the router was not found; it struck two of the four ECO routings so
far (sixth and ninth), both on the mirrored memory ``u_table_port4/g_macro[0]``, whose
pins are 24 nm squares.

``make -k layout-checks`` on its final database: all passed but the crossing. Clock report:
core_clk insertion 344.3 ps slow (within 350 for the first time) and 253.7 ps fast, skew
60.6 / 53.8 ps; scan_clk 350.0 ps slow (at the limit) and 256.0 ps fast, skew 60.6 / 53.8 ps;
sample 272.0 / 16.9 ps slow; aclk against core_clk 43.2 ps slow and 51.1 ps fast, over the
limit of 40: the aclk step taken out moved the bus slave to 291.1 to 298.4 ps against the
register file's 285.7 to 334.4 ps, 15.3 ps the other way. With no step the estimate gives
about 7 ps; from ``62f225d`` a step is taken only where it brings the middles more than
2 ps closer.

Trials on the open net
----------------------

On the ninth run's ECO database, extracted as sign-off extracts it, OpenROAD's
``report_parasitic_annotation -report_unannotated`` named the open: one partially
annotated driver, ``hold7438/Y``, missing ``u_table_port4/g_macro[0].u_macro/u_macro/wd_in[46]``
(the other 449 unannotated drivers it lists are input ports and the tree builder's dummy
loads). Routing that one net again in a new session, its wire taken out:

* with every net's global route guides kept, the router routed the whole block again over
  the wires in place (672,781 violations at 30% of the first pass, as on the fifth run's
  database); stopped at 42 GB of memory beside the tenth run's routing;
* with the guides of every other net cleared, the track assignment took only that net, but
  the first pass still ran over the whole die for 25 minutes (17 GB) and ended with 894
  router violations; stopped.

Neither serves as a repair within a run's time, so the open stays a known fault of the
ECO's second routing; the whole sign-off run finds it.

Tenth run (flow of ``62f225d``): the whole ECO from a fresh routing
-------------------------------------------------------------------

The seventh run's tree stage and global route (their inputs' hashes unchanged), detailed
routing again at the flow's 8 threads: 3,514 s, 0 router violations, and a routed database
byte-identical to the seventh run's at 7 threads. The ECO then did as in the ninth run up
to the aclk step: the same five tree moves (latest 335.1 ps as timed), the gap of -11.0 ps
now left without a step; in shift two aclk scan-input buffers out (-44.1 to -0.8 ps from the
mean), the sample tree left at -9.6 ps; 2 slew buffers on one net; 291 hold buffers
(worst shift hold -23.6 ps before). Routed again in 3,470 s, 0 router violations; the
memory pin that the ninth run's routing left open is connected.

Whole sign-off run (``signoff run signoff/mondulkiri_sbd.toml -j 12 --record``)::

    PASS  lvs          7 of 7 items passed, 166 s
    PASS  electrical   19 of 19 items passed, 170 s
    PASS  parasitics   3 of 3 items passed, 172 s
    PASS  slack        84 of 84 items passed, 174 s
    PASS  routing      5 of 5 items passed, 385 s
    PASS  ir           2 of 2 items passed, 385 s
    PASS  drc          3 of 3 items passed, 462 s
    SIGNOFF PASS mondulkiri_sbd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same database with the release bars (``signoff run signoff/mondulkiri_sbd.toml -j 13
--release``, its own output folder): ``SIGNOFF PASS mondulkiri_sbd: 29 passed``. The eighth
run's database also passed with them (29 checks).

Its figures (``runs/signoff.csv``): setup +9.7 ps (func_a and func_b at SS,
``u_solver/multiplicand[7]`` to ``u_solver/setup_partial[28]``), hold +10.3 ps (func_a at
FF, ``rc_smp2[15]`` to ``u_capture2/smp_q[15]``), +10.9 ps func_b and scan_shift; 129.4 mW
(117.3 mW memories), IR drop 2.23%, 8,233.7 um2 of cells, 370,247 um of wire. The tree moves
cost setup: +23.3 ps in the eighth run, +9.7 ps here, as the ECO's own view had read
(18.9 to 8.8 ps).

``make -k layout-checks`` on its final database passed every check (exit 0). Clock report:

.. list-table::
   :header-rows: 1

   * - Clock (mode)
     - Insertion slow / fast (ps)
     - Skew slow / fast (ps)
   * - core_clk (func_a, func_b)
     - 343.5 / 253.0
     - 59.8 / 53.1
   * - aclk (func_a)
     - 320.9 / 214.4
     - 8.1 / 5.2
   * - sample (func_a / func_b, slow)
     - 271.9 / 276.9
     - 17.0 / 17.0
   * - scan_clk (scan_shift)
     - 348.1 / 254.8
     - 59.8 / 53.1

aclk against core_clk: 35.2 ps worst pair slow, 35.1 ps fast (limit 40; bus slave 312.8 to
320.9 ps, register file 285.7 to 332.6 ps, slow). Scan shift through the eight chains
(6,100 flip-flops), the switch test on the routed netlist (200 switches), the cell mix
(SLVT 12.6% of 63,855 cells, 32.6% of cell area), the input padding (533 buffers, farthest
19.9 um) and the trunk check (feed 99.5%, spine 99.0% on M6 at 0.160 um) passed.

What is left: scan_clk insertion stands 1.9 ps and core_clk 6.5 ps inside the limit at the
slow corner, and aclk 4.8 ps; the ECO's second routing can leave a memory pin open without
a router violation (sixth and ninth runs), which only the whole sign-off run shows.
