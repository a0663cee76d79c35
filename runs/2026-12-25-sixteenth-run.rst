Sixteenth run: the capture release count laid out
=================================================

The sixteenth run lays out the RTL of ``f5f0e44``, in which a capture unit counts the
releases of its read slots in Gray code (doc/plan.rst, Hand-over record). The run is ``make
gds`` on a fresh clone of ``f5f0e44`` with an empty build folder at 14 threads. Its first
whole sign-off run failed on one clock pin's slew, so the routed ECO gained a clock-pin
slew step (``9f41ef4``) and ``make gds`` ran again from the ECO stage in the same build
folder. ``make handoff`` then wrote this run's abstracts, committed in ``views/``
(``1969d4c``), and ``make signoff`` of that revision built nothing again. The bench cases of
``2381fa5``, which change no flow input, were pulled into the clone before the sign-off
runs.

Cause
-----

The correlator raises ``read_done`` at the read of a field's last word, and at the take of
a field of at most four beats, so two releases can come in consecutive core cycles. The
capture unit flipped a toggle once per ``read_done``, and the sample side looked for
changes of that toggle behind a two-stage synchronizer. Two flips 0.89 ns apart are shorter
than a sample period (1.0 ns at rate A, 1.25 ns at rate B), so the sample side could see
neither. Its 2-bit count of unread fields then stayed two too high, so the slots of the
latest two fields counted as held after they had been read, and legal fields were dropped.
At the next two hand-overs the count wrapped from 3 to 0, after which no slot was held and a
waiting field could be written over.

Fix
---

The core side counts the fields read to their end in a three-bit Gray code, which steps one
bit at most each core cycle, and the sample side reads it through a three-bit two-stage
synchronizer and takes each cycle's steps off a three-bit count of unread fields, which
the hand-over bounds to three. The constraints bound the count's bits to 600 ps from the
core-side register to the first stage, inside one ``core_clk`` period, and the sign-off
configuration lists ``u_capture*.release_gray`` as a synchronized crossing.

Tests
-----

Two bench runs gained a case each, and each fails on the RTL of ``1421d7f``:

* ``slot_conflict`` sends wedge A (burst N of 57, 58, 61 or 62 beats, six low cycles, burst
  Q of one beat), whose releases fall in consecutive core cycles, then wedge B with two
  pairs and a normal wedge, ten times for each length so that the sample clock moves 88 ps
  against the core clock at each repeat. The second pair of wedge B must be stale and none
  dropped. Before the fix, ``COUNTS`` read 6 dropped and 27 stale for each length, against
  none dropped and 30 stale:

  .. code-block:: text

      ERROR 10180.1 ns: read of 0028: got 00061b00, expected 00001e00 under mask ffffffff

* ``zone_rate`` sends the same wedge A for N of 57 to 64 beats and Q of 1 to 4 beats, then
  wedge w (N of 64, Q of 8, which waits in the record) and four short wedges at
  ``GAP.quiet`` 2, at rate A and at rate B. The short wedges' fields that start in the slots
  of wedge w must be dropped and counted. Before the fix, wedge w was reported from
  overwritten slots without a flag, 11 times among the 64 variants:

  .. code-block:: text

      ERROR 19809.1 ns: result 63 of wedge 86: got df560c1c73e0, expected 9f560c1c743f
      ERROR 46980.1 ns: result 159 of wedge 54: got d736152176f1, expected 9f3615347813

  At rate B the short wedges are one-beat bursts Q alone, since with bursts N the take of
  wedge w's burst Q and the start of wedge w+4 fall within a sample cycle of one another,
  and the outcome of the repaired RTL then depends on the clocks' phase.

Only N of 57, 58, 61 and 62 beats gives releases in consecutive core cycles at
``CORR_WIDTH`` 4. For 59, 60, 63 and 64 the take of Q comes two cycles after the last word,
so those variants do not exercise the loss.

A third case in ``slot_conflict`` keeps reader 1's burst Q waiting while its burst N is
read and starts a second one-beat burst Q in the same slot after the release of N. It kills
the mutant that inverts bit 2 of the synchronized count, which frees every unread slot at
one release. The correlator's unit bench now checks at ``CORR_WIDTH`` 2, 3 and 4 that
``read_done`` comes once for each field taken, at the read of its last word or at its take,
in take order, and that every earlier field is released before a take, which the count's
ordering relies on. Moving ``read_done`` one word early failed it at all three widths.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 102
     - 51,113 cells and 20 memories (50,896 in the fifteenth run)
   * - global placement
     - 339
     - 53.1% utilization at synthesis sizing on the frozen core
   * - tree stage (func_a)
     - 425
     - 6,156 hold buffers; setup +25.7 ps, hold +8.5 ps on the estimate
   * - shift hold
     - 192
     - 1,390 hold buffers
   * - global route
     - 515
     - no overflow; 368 hold buffers; setup +23.8 ps, hold +7.2 ps on the estimate
   * - detailed routing
     - 2,512
     - 0 violations
   * - routed ECO, first
     - 2,411 (after 21 of extraction and 78 of measurement)
     - one ``aclk`` step in, one sample scan-input step out, 545 hold buffers (1,419
       endpoints under 14 ps); 0 router violations
   * - routed ECO, with the clock-pin slew step
     - 2,976 (after 23 of extraction and 83 of measurement)
     - one ``aclk`` step in, one sample scan-input step out, one clock-pin slew buffer, 545
       hold buffers (1,422 endpoints under 14 ps); 0 router violations

Synthesis to GDS took 6,692 s the first time, and the ECO stage to GDS 3,107 s the second.
The ECO's measurement found the latest ``core_clk`` sink at a read clock pin of a capture
buffer and could not bring it down::

    ECO tree: core_clk sinks 321.0 to 372.5 ps (skew 51.5), latest u_capture1\/u_buffer1\/u_macro/rclk; setup 26.3 ps, hold 4.8 ps
    ECO tree: no move on the latest sink's path lowers it within the bounds

Clock-pin slew
--------------

The first whole sign-off run on this database ended SIGNOFF FAIL on one item of the clocks
check, with 28 checks passed (setup +22.6 ps, hold +7.9 ps):

.. code-block:: text

    FAIL  clocks       24 of 27 items passed, 492 s
            fail slew/func_a/TT: 61.274 ps (at most 60), u_solver/res_data[42]$_DFF_P_/CLK; 1 of 6236 pins over

The register ``u_solver/res_data[42]`` stands at x = 280.9 um, 83 um east of the leaf buffer
of the gated result clock that drives it and ten other result registers, and the 124 um
net reached it with a 19.5 ps wire delay. Its slew was 65.3 ps at the slow corner on the
extracted parasitics, so the wire sets it, and the next pins read 57.3 ps (slow) and 56.5
ps (typical). The tree builder judged its leaves on the placement estimate, and the ECO's
``repair_design`` leaves clock nets alone.

The ECO now reads every register clock pin at the slow corner on the routed parasitics, and
a pin over ``ECO_CLOCK_SLEW_PS`` (58 ps) gets a ``BUFx8`` halfway to its driver, which also
takes the net's sinks that lie nearer to it than to the driver::

    ECO: worst clock pin slew 64.8 ps at u_solver/res_data[42]$_DFF_P_/CLK
    ECO: clock_slew_eco_0 halfway along clknet_2_1_0_u_solver\/result_clock to 3 sinks
    ECO: worst clock pin slew 57.5 ps at u_capture0/smp_q[6]$_DFF_P_/CLK

The buffer made ``res_data[42]`` the latest ``core_clk`` sink. Sign-off reads it 39.7 ps
after the mean of the 49 result and bus port registers at the slow corner, inside the
specification's 44.4 ps, and the clock report reads it at 387.0 ps, 15.6 ps later than the
first ECO's latest sink.

Whole sign-off run
------------------

.. code-block:: text

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  crossings    14 of 14 items passed, 202 s
    PASS  mutants      2 of 2 items passed, 146 s
    PASS  slack        84 of 84 items passed, 272 s
    PASS  clocks       27 of 27 items passed, 505 s
    PASS  routing      5 of 5 items passed, 572 s
    PASS  drc          3 of 3 items passed, 613 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: synth_cells=51113 die_area_um2=38155 core_area_um2=34106 cell_area_um2=8183.8 wire_length_um=3.7863e+05 power_mw=129.61 period_ns=0.8889 setup_slack_ns=0.021865 hold_slack_ns=0.007211 ...
    SIGNOFF PASS mondulkiri_sbd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path is ``u_solver/address[4]`` to ``u_solver/g_pipe[0].corrected_sum[18]``
(+21.9 ps, func_a SS), and the worst hold path is ``u_capture2/smp_q[1]`` into its buffer
memory's write data (+7.2 ps, FF, in every mode). The worst clock-pin slew is 57.5 ps at
``u_capture0/smp_q[6]``. The crossing check found the nine crossings of the release count
(``u_capture*.release_gray``, three bits in each unit). IR drop is 2.24% and power 129.6 mW
on the workload run. Coverage is 99.77% of lines and 98.45% of branches, and the mutant
check caught 30 of 30 (20 of 20 in control logic).

Own checks
----------

.. code-block:: text

    FAIL func_a slow core_clk insertion: 387.0 ps (limit 350) at u_solver/res_data[42]$_DFF_P_/CLK, 5711 sinks
    PASS func_a slow core_clk skew: 66.6 ps (limit 80), 320.4 ps at u_correlator0/n_i[10]$_DFF_P_/CLK to 387.0 ps
    FAIL func_a slow aclk insertion: 367.7 ps (limit 350) at u_axi_slave/bus_write$_DFF_P_/CLK, 99 sinks
    PASS func_a slow aclk to core_clk: 25.7 ps worst pair (limit 40), aclk 361.4 to 367.7 ps at 95 bus slave sinks, core_clk 341.9 to 361.7 ps at 274 register file sinks
    PASS func_a fast aclk to core_clk: 13.5 ps worst pair (limit 40), aclk 238.3 to 242.4 ps at 95 bus slave sinks, core_clk 237.0 to 251.8 ps at 274 register file sinks
    FAIL scan_shift slow scan_clk insertion: 392.1 ps (limit 350) at u_solver/res_data[42]$_DFF_P_/CLK, 6246 sinks
    PASS scan_shift slow scan_clk skew: 73.2 ps (limit 80), 318.8 ps at u_capture1/g_lane[2].value[12]$_DFF_P_/CLK to 392.1 ps

The clock report failed on the specification's insertion limit at the slow corner for
``core_clk``, ``aclk`` and scan_clk. Without the slew buffer (first ECO) it read 371.4,
366.6 and 376.5 ps. The ECO brings ``aclk`` to ``core_clk`` at the register file, whose
sinks read 341.9 to 361.7 ps, so ``aclk`` follows them over the limit. No repair of the
insertion was made in this run.

Scan shift passed through all eight chains (6,198 flip-flops), input padding passed (636
buffers, farthest 20.5 um from its pin), the trunk check passed, and the cell mix passed at
13.0% SLVT of 62,579 standard cells. The abstract check passed on this run's abstracts, 56
of 56 port groups in every mode and corner, and failed its bad input at ``res_valid``
alone (-4.34 ps).

The zone-switch test passed at the slow and the fast corner and without delays (200
switches each, 25,908 words, none lost or repeated, largest switch 6 new-clock cycles,
smallest low phase 476, 495 and 500 ps), and both bad gates failed on deselected-clock
edges (low phases of 145 and 116 ps). The input that drops a word failed too, but on this
netlist the lost word's unknown samples reached ``res_valid`` first::

    FAIL at 3332256.70 ps (switch 11): res_valid unknown
    ... 4530 failures in build/switch_drop_word/zero/run.log
    sample words checked 1619, lost 20, repeated 0, misplaced 0, foreign 0

The target looked for the word-loss failure only among the five lines that ``run.sh``
shows, so it reported that the test had passed the bad input and failed. It now reads the
bench's whole log (``a481ff1``), and ``make switch-netlist`` on the same final database
then passed, with the same figures, and each of its three bad inputs failed for its own
reason.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifteenth run
     - Sixteenth run
   * - sign-off verdict
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (29)
   * - setup, hold (ps)
     - +4.7, +7.2
     - +21.9, +7.2
   * - cells at synthesis
     - 50,896
     - 51,113
   * - cell area (um2)
     - 8,166.9
     - 8,183.8
   * - power (mW), IR drop
     - 129.7, 2.25%
     - 129.6, 2.24%
   * - mutants caught
     - 29 of 30
     - 30 of 30
   * - insertion at SS, core_clk / aclk / scan_clk (ps)
     - 361.1 / 341.3 / 366.0
     - 387.0 / 367.7 / 392.1
   * - worst clock-pin slew at TT (ps)
     - under 60 (not recorded)
     - 57.5

Not run or not done
-------------------

* The insertion misses were read and not repaired; they stand in the pending list.
* ``make signoff`` ends with a failure, from the clock report.
* The first ECO's database was signed off only as far as the whole sign-off run; its own
  checks were stopped when the ECO stage ran again.
