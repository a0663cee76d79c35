Fourteenth run: the RTL repairs laid out
========================================

The fourteenth run lays out the RTL with five repairs, made as one change (doc/plan.rst,
Field capture, Hand-over record, Wedge numbering, Wedge collection, Correction iterations
and Zone changes; doc/interface.rst, AXI4-Lite slave and the ``GAP`` register):

* the solver takes ``CTRL.iterations`` and ``THRESH.value`` when it closes a wedge, so a
  write during a solve can no longer run up to eleven iterations, or a pass whose table
  read was never issued;
* a result that the solver discards while disabled moves the last solved wedge along, and
  after a capture reset the last wedge is forgotten until a wedge sets it, so no pause of
  any length makes the following wedges stale;
* the bus slave makes no request for a transaction whose valids fell before the handshake
  edge, as a bus reset requires of the master;
* a capture unit keeps the slots of the fields that it has handed over until the
  correlator has read them to the end (a release toggle back from the core side), and drops
  and counts a field that starts in one of them;
* the wedge counter takes ``GAP.quiet`` through the zone-change pause (a ``GAP`` write makes
  ``STATUS.pending`` 1), so the crossing is qualified by the pause handshake and no longer
  waived as static.

The bench has a case for each of the first four (``solve_settings``, ``long_pause``,
``withdrawn_write``, ``slot_conflict``), each of which fails on the RTL of ``ff684cf``:

.. code-block:: text

    solve_settings   result 2 of wedge 3: got bf031c62129a, expected bf031c6211de
    long_pause       read of 0008: got 00000104, expected 00008d00, then result 1 never arrives
    withdrawn_write  read of 9e30: got 52b8eb4b, expected 0048ff5d
    slot_conflict    result 1 of wedge 2: got e7020202df4b, expected e7020405f3fa

The first version of the capture-reset rule cleared the forgotten state at the first result
taken, so the other readers' results of that wedge were still judged against the old last
wedge; ``long_pause`` failed on it (``result 2 of wedge 27: got db1b11379fcb, expected
df1b1a379fcb``), and the rule now holds until a wedge is solved or discarded.

The routed ECO changes too (doc/plan.rst, Clock trees): every net whose pins the ECO's
edits change is timed on the placement estimate instead of with no wire, and a shift
balance step that carries a tree's gap past zero ends the balance.

The run is ``make signoff`` on a fresh clone with an empty build folder at the flow's
pinned 14 threads, in steps on one build: ``make route`` of ``fcd56ef``, then ``make gds``
of ``211b656`` (the ECO changes and one fix below, which leave the earlier stages' inputs
alone), ``make handoff``, this run's abstracts committed in ``views/`` (``e9a6a54``), and
``make signoff`` of that revision, which built nothing again.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 101
     - 50,896 cells and 20 memories
   * - global placement
     - 267
     -
   * - tree stage (func_a)
     - 366
     - 6,471 hold buffers; setup +25.4 ps, hold +7.0 ps on the estimate
   * - shift hold
     - 165
     - 1,535 hold buffers
   * - global route
     - 528
     - no overflow; 625 hold buffers; setup -6.5 ps (2 endpoints), hold +15.4 ps on the estimate
   * - detailed routing
     - 2,385
     - 0 violations
   * - routed ECO
     - 2,728 (after 24 of extraction and 213 of measurement)
     - one tree buffer resized, two ``aclk`` steps, three ``aclk`` and one sample scan-input
       steps out, 420 hold buffers; 0 router violations

The ECO's first attempt stopped in its placement check: the measurement session had tried
taking two ``core_clk`` delay buffers out, put them back because setup fell to -3.5 and
+0.7 ps, and recreated each with its location before its orientation, so the flipped cells
came back one row low over their neighbours (``DPL-0033``). The put-back now sets the
orientation first, and the ECO was run again from the extraction.

In shift the balance read every edited net on its placement estimate, and the removal of
the last scan-input buffer on the long feed moved the ``aclk`` tree by 26.1 ps, where the
thirteenth run, timing that net without wire, had read 47 ps::

    ECO: aclk registers -94.2 ps ahead of the mean of all registers in shift
    ECO: aclk registers -73.0 ps ahead of the mean of all registers in shift
    ECO: aclk registers -50.9 ps ahead of the mean of all registers in shift
    ECO: aclk registers -24.8 ps ahead of the mean of all registers in shift
    ECO: no aclk delay buffer left to take out
    ECO: aclk registers 376.9 to 384.9 ps in shift, the others' latest 386.2 ps

Whole sign-off run
------------------

.. code-block:: text

    PASS  slack        84 of 84 items passed, 260 s
    PASS  clocks       27 of 27 items passed, 491 s
    PASS  crossings    13 of 13 items passed, 154 s
    PASS  mutants      2 of 2 items passed, 154 s
    PASS  drc          3 of 3 items passed, 606 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2/max: 38199 (at most 38160)
    figures: synth_cells=50876 die_area_um2=38199 cell_area_um2=8200.6 wire_length_um=3.7756e+05 power_mw=129.69 setup_slack_ns=0.01448 hold_slack_ns=0.009764 ...
    SIGNOFF FAIL mondulkiri_sbd (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

Timing, routing, LVS, the DRC deck and the crossings passed. The only failure is the frozen
outline: the floorplan sized the core from the synthesized cell area at 53%, and the
repaired RTL's extra cells made the core one 0.432 um column wider (367.632 um), so the die
came out 376.27 x 101.52 um against the specification's 375.84 x 101.52 um. From
``b2a40a8`` the flow keeps the frozen core size (``CORE_WIDTH``, ``CORE_HEIGHT``), which
gives 53.05% at synthesis sizing, and the fifteenth run lays the same RTL out on it.

Own checks
----------

The clock report failed at the slow corner, where the whole tree sits about 35 ps later
than in the thirteenth run:

.. code-block:: text

    FAIL func_a slow core_clk insertion: 383.4 ps (limit 350) at u_correlator2/partial_q[0][18]$_DFF_P_/CLK, 5705 sinks
    FAIL func_a slow aclk insertion: 380.1 ps (limit 350) at u_bus_reset_sync/async_q[0]$_DFF_PN0_/CLK, 99 sinks
    FAIL func_a slow aclk to core_clk: 40.1 ps worst pair (limit 40), aclk 372.0 to 378.7 ps at 95 bus slave sinks, core_clk 338.7 to 373.8 ps at 274 register file sinks
    PASS func_a fast aclk to core_clk: 34.8 ps worst pair (limit 40)
    FAIL scan_shift slow scan_clk insertion: 388.1 ps (limit 350) at u_correlator2/partial_q[0][18]$_DFF_P_/CLK, 6219 sinks

The latest sinks hang below tap 4, whose branch carries the trunk's tap delay buffer, two
of the tree builder's delay buffers (35 ps together) and a level-one net without a
non-default rule that reaches twelve leaf buffers over 31 x 57 um: on the routed database
the leaf buffers at its far end read 63 to 75 ps from their driver's output. Taking the two
delay buffers out cost setup (above), so the ECO only resized the tap's delay buffer
(379.9 ps on its view). Skew is 59.3 ps. This was read, not repaired.

Scan shift passed through all eight chains (6,171 flip-flops), input padding passed (538
buffers, farthest 20.5 um), the trunk check passed, and the cell mix passed at 13.1% SLVT of
63,000 standard cells. The zone-switch test passed at the slow and the fast corner and
without delays (200 switches each, 25,908 words, none lost or repeated, largest switch 6
new-clock cycles, smallest low phase 476, 494 and 500 ps), and its three bad inputs failed.
The abstract check passed on this run's own abstracts, 56 of 56 port groups in every mode
and corner, and failed its bad input.

Not run or not done
-------------------

* The tree's lateness at tap 4 was read on the routed database and not repaired.
* One mutant survives in the sign-off command's mutant check (``u_capture1.u_sync_release``
  output inverted). It is equivalent in this design: the release is detected on either edge
  of the synchronized toggle, and the one spurious edge after a capture reset finds the
  unit's count of unread slots at zero, which is not decremented further.
