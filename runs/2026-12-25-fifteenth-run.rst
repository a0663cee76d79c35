Fifteenth run: the repaired RTL on the frozen outline
=====================================================

The fifteenth run lays out the same RTL as the fourteenth (``runs/2026-12-25-fourteenth-run.rst``)
with the core held at its frozen 367.2 x 92.88 um (``b2a40a8``), which the fourteenth run's
die had missed by one column. At synthesis sizing that is 53.05% utilization. The run is
``make gds`` on a fresh clone of ``7d9ee25`` with an empty build folder at 14 threads, then
``make handoff``, this run's abstracts committed in ``views/``, and ``make signoff`` of that
revision, which built nothing again.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 101
     - 50,896 cells and 20 memories, as the fourteenth run
   * - global placement
     - 345
     -
   * - tree stage (func_a)
     - 465
     - 6,556 hold buffers; setup +14.8 ps, hold +8.6 ps on the estimate
   * - shift hold
     - 160
     - 1,383 hold buffers
   * - global route
     - 471
     - no overflow; 397 hold buffers; setup +1.1 ps, hold +9.9 ps on the estimate
   * - detailed routing
     - 2,251
     - 0 violations
   * - routed ECO
     - 2,369 (after 19 of extraction and 132 of measurement)
     - one ``aclk`` step, two ``aclk`` and one sample scan-input steps out, 1,049
       hold buffers (1,262 endpoints under 14 ps); 0 router violations

The ECO's own lines::

    ECO tree: core_clk sinks 297.4 to 359.6 ps (skew 62.2), latest u_correlator2\/product_q\[0\]\[12\]$_DFF_P_/CLK; setup 6.4 ps, hold 6.9 ps
    ECO tree: delaybuf_24_core_clk out gives sinks 289.2 to 358.0 ps, setup 0.3 ps, hold 6.9 ps: put back
    ECO tree: delaybuf_23_core_clk out gives sinks 288.3 to 358.0 ps, setup -0.1 ps, hold 6.9 ps: put back
    ECO func_a slow: core_clk 315.1 to 342.4 ps at the register file, aclk 312.6 to 318.8 ps at the bus slave
    ECO: 1 aclk delay steps, worst pair 27.5 ps predicted over both corners
    ECO: aclk registers -54.5 ps ahead of the mean of all registers in shift
    ECO: aclk registers -32.7 ps ahead of the mean of all registers in shift
    ECO: aclk registers -6.7 ps ahead of the mean of all registers in shift
    ECO: aclk registers 332.6 to 338.8 ps in shift, the others' latest 365.7 ps
    ECO: sample registers -15.2 ps ahead of the mean of all registers in shift
    ECO: sample registers 5.4 ps ahead of the mean of all registers in shift
    ECO scan_shift: worst hold 4.3 ps, setup 112.5 ps on the routed parasitics (margin 14 ps)

The sample tree's step carried its gap from -15.2 to +5.4 ps, past zero and closer, so the
balance ended there. The put-back of the two ``core_clk`` delay buffers, which stopped the
fourteenth run's first ECO, now returns them to their rows.

Whole sign-off run
------------------

.. code-block:: text

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  crossings    13 of 13 items passed, 130 s
    PASS  mutants      2 of 2 items passed, 134 s
    PASS  slack        84 of 84 items passed, 205 s
    PASS  lvs          7 of 7 items passed, 221 s
    PASS  routing      5 of 5 items passed, 388 s
    PASS  drc          3 of 3 items passed, 491 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: synth_cells=50876 die_area_um2=38155 core_area_um2=34106 cell_area_um2=8166.9 wire_length_um=3.7605e+05 power_mw=129.7 period_ns=0.8889 setup_slack_ns=0.004669 hold_slack_ns=0.0072 ...
    SIGNOFF PASS mondulkiri_sbd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path is ``u_solver/step[1]`` to ``u_solver/amplitude_low[10]`` (+4.7 ps,
func_a SS), and the worst hold path is a table port's write data into its memory (+7.2
ps, FF, in every mode). IR drop is 2.25% and power 129.7 mW on the workload run. Coverage
is 99.77% of lines and 98.46% of branches, and the mutant check caught 29 of 30 (20 of 20
in control logic); the survivor is the release synchronizer's output inverted in one
capture unit, which the design cannot tell apart (fourteenth run's record).

Against the fourteenth run setup is 9.8 ps lower and hold 2.6 ps lower, and the tree's
latest sink is 22 ps earlier; the placement differs throughout, so no single cause was
read.

Own checks
----------

.. code-block:: text

    FAIL func_a slow core_clk insertion: 361.1 ps (limit 350) at u_correlator2/product_q[0][12]$_DFF_P_/CLK, 5705 sinks
    PASS func_a slow core_clk skew: 62.8 ps (limit 80)
    PASS func_a slow aclk insertion: 341.3 ps (limit 350) at u_axi_slave/bus_write$_DFF_P_/CLK, 99 sinks
    PASS func_a slow aclk to core_clk: 25.7 ps worst pair (limit 40)
    PASS func_a fast aclk to core_clk: 27.8 ps worst pair (limit 40)
    FAIL scan_shift slow scan_clk insertion: 366.0 ps (limit 350) at u_correlator2/product_q[0][12]$_DFF_P_/CLK, 6219 sinks
    PASS scan_shift fast scan_clk skew: 77.2 ps (limit 80)

The clock report failed on the specification's insertion limit at the slow corner, for
``core_clk`` and for scan_clk, which reaches the same registers. The ECO's measurement read
the latest sink at 359.6 ps and could not bring it down: taking either of the tree
builder's two delay buffers on that path out left setup at +0.3 or -0.1 ps, under its
floor. In shift the ECO read the ``aclk`` registers at 332.6 to 338.8 ps with the edited
nets estimated, and the latest scan_clk sink is now a ``core_clk`` register, where the
thirteenth run's was in the bus slave (369.6 ps).

Scan shift passed through all eight chains (6,171 flip-flops), input padding passed (611
buffers, farthest 20.6 um), the trunk check passed, and the cell mix passed at 13.0% SLVT of
62,597 standard cells.
The zone-switch test passed at the slow and the fast corner and without delays (200
switches each, 25,908 words, none lost or repeated, largest switch 6 new-clock cycles,
smallest low phase 476, 493 and 500 ps), and its three bad inputs failed (low phases of 145
and 116 ps with deselected-clock edges, and 31 words lost). The abstract check passed on this run's abstracts, 56 of 56 port groups
in every mode and corner, and failed its bad input at ``res_valid`` alone (-4.41 ps).
The layout picture in ``runs/final.png`` is this run's final database.

Not run or not done
-------------------

* The insertion miss was read and not repaired.
* ``make signoff`` ends with a failure, from the clock report.
