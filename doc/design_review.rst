Design review
=============

The plan was reviewed twice before the RTL was written, each time by reading it against
the requirements and working concrete cases through it. The table keeps every fault that
held for the plan, with its fix and the test or run that covers it. A row whose fix is
not built yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Fields were paired by parity alone. When reader 2's Q burst of one wedge never came,
       every later wedge paired the Q of one wedge with the N of the next, at full weight and
       without a flag. A capture reset between the bursts did the same.
     - serious
     - The burst tag ``rc_burst`` selects the buffer, each field carries its wedge number,
       and unpaired fields and stale metric results are discarded and counted.
     - bench run ``test=drop_q``
   * - R2
     - The sample clock's test mux and reset synchronizers sat at the west end while the
       switch sat at the north centre. The detour added 110 to 180 ps of insertion, over the
       350 ps limit, and more hold padding on every sample input.
     - serious
     - The sample test mux and the sample domain's reset synchronizers stand beside the
       switch at the north centre, and ``scan_clk`` is routed there.
     - floorplan check in CI (``scripts/check_floorplan.py``), which holds those cells
       within 60 um of an ``afe`` pin; clock report after the clock tree
       (``scripts/clock_report.tcl``, ``make clock-report``), which measures the sample
       tree from its ``afe`` pin in ``func_a`` and ``func_b``
   * - R3
     - The switch's synchronizer flip-flops were in the scan chains, but they are clocked
       ahead of every test mux, so a chain through them stopped shifting.
     - serious
     - The switch's synchronizer and enable flip-flops and the reset synchronizers are
       the only non-scan flip-flops.
     - scan shift simulation through all eight chains (``tests/scan/run.sh``,
       ``make scan-shift``); the scan item of the floorplan check, which fails on a plain
       flip-flop outside the listed exceptions
   * - R4
     - A core reset that cleared the switch's enables stopped the sample clock in the middle
       of a field, and after release the core read the buffer of before the reset. Forcing
       A on and B off instead gave a 250 ps low phase in mode B.
     - serious
     - The switch has no reset, and the zone register's reset value reaches it like any rate
       change. The core side of capture stays in reset until the sample side has left it.
     - bench run ``test=resets``; switch bench with core resets during a switch
   * - R5
     - A zone write during a field or during a switch lost sample words or made a runt
       phase of 100 ps.
     - serious
     - A rate is applied only when the previous switch has completed and every capture unit
       is paused between wedges. ``STATUS.pending`` shows the wait.
     - switch bench (200 switches); bench run ``test=zone_rate``; the 200-switch test on
       the routed netlist with the delays of both corners, which checks every sample word
       at the buffers' write ports (``tests/switch/run.sh --top``, ``make switch-netlist``)
   * - R6
     - A 32-bit table write committed a stale staged half into the neighbouring entry, and
       ``WSTRB`` was ignored.
     - serious
     - Every firmware write to a 64-bit macro word is a read-modify-write in the port that
       changes only the strobed bytes.
     - bench runs ``test=tables`` and ``test=shared``
   * - R7
     - One pair's port could not make the 4:1 macro select, since a reader's four macros
       stand on both sides of the capture buffers.
     - moderate
     - Each port selects within its pair and drives zero when the access is not for it. The
       solver ORs a reader's two ports.
     - bench runs ``test=zones`` and ``test=workload``
   * - R8
     - The metric waited for four bins while the correlator makes two per wedge.
     - moderate
     - The metric takes the I and Q of burst N and of burst Q.
     - bench run ``test=workload`` against the reference model
   * - R9
     - Stacked, the log and offset macros are 105.6 um tall in a 92.4 um core.
     - moderate
     - The log stands alone at the east end, and the offset macro at the south edge beside
       the solver.
     - floorplan check in CI; the macro check of the early and full sign-off runs
   * - R10
     - With LVT clock cells, core_clk's insertion was estimated at 366 ps, 384 ps derated.
     - moderate
     - SLVT clock buffers and clock gates, a clock gate strong enough for its leaf, and the
       trunk on M6 (``flow/trunk.tcl``): a feed from the test mux and a spine of six taps
       along the south band, with a rule of twice the spacing and, on M6, a width of
       0.160 um. Twice the minimum width is not a legal M6 width on this kit (its width
       table steps from 0.032 to 0.160 um), so the narrowest legal width above it is used.
       The flow builds it with ``CORE_CLK_TRUNK = 1``, the default from the sixth run, which
       also takes out the builder's first stage below each tap, and from the seventh run
       splits clock gates of more than 48 registers. Its first routed
       run read core_clk at 417.7 ps and 77.1 ps (slow) against 437.2 and 116.3 ps for the
       stock tree, and its sign-off run missed one scan_shift hold endpoint by 3.6 ps, so
       the row is open: insertion is over 350 ps with either tree. The clock report timed
       routed databases without wire parasitics until this revision.
     - clock report in every mode and corner (``scripts/clock_report.tcl``,
       ``make clock-report``); SLVT share (``scripts/cell_mix.py``, ``make cell-mix``).
   * - R11
     - A hand-built trunk with ``-clk_nets`` left gated branches unbalanced (84 ps of skew
       with 72 gates on this kit).
     - moderate
     - Every net below the trunk taps, gated ones included, goes to the tree builder: the
       builder starts from the clock's pin and passes the trunk, whose centre buffer is
       marked as one of its own, so each tap's tree takes its gated branches and balances
       them with its free registers. With ``-clk_nets`` the builder made trees only for the
       listed nets (20 of the 114 clock nets in a trial). The taps are balanced against
       each other after their own buffers.
     - skew items of the clock report (``make clock-report``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Each capture unit counted its own wedges. A reader that missed one wedge sent numbers
       one behind from then on, so its results were discarded as stale for good. A capture
       reset that cleared the counts did the same to all readers.
     - serious
     - One wedge counter in the sample domain numbers the wedges for all readers. It advances
       on the first gate after a programmable quiet gap, and the capture reset does not
       clear it.
     - bench run ``test=missed_wedge``
   * - S2
     - The core saw a burst's rising gate only after its synchronizer, so it could change the
       select under a burst that had just begun. The field lost words across the switch.
     - serious
     - The select changes only after the sample side acknowledges a pause request, which it
       does only between wedges with no field open and no hand-over outstanding. The read
       channel starts no wedge while ``STATUS.pending`` is 1.
     - bench run ``test=zone_rate``
   * - S3
     - Only the select was deferred. A zone write during the correlation of burst Q changed
       its frequency word, and the solver read the new zone's tables for the old wedge.
     - serious
     - Zone, rate and frequency words are applied together at the pause, and the correlator
       latches the applied context with each field. The context travels with the wedge to
       the solver.
     - bench run ``test=zone_rate``
   * - S4
     - Reset synchronizer outputs fall asynchronously but feed synchronous-reset flip-flops.
       An ``aclk_rst_n`` assertion just before a table write launched a request with some
       address bits cleared, and the core wrote a wrong table word.
     - serious
     - Each reset synchronizer ends in two plain flip-flops on the same clock, and every
       synchronous reset comes from the last one, so the assertion is timed as well.
     - structure of ``sbd_reset_sync``; bench run ``test=resets``; setup and hold of the
       reset paths in the timing check
   * - S5
     - A core reset during a rate switch returned the select to A while side B still held the
       old select. Both enables rose, and the output had a low phase of 275 ps.
     - serious
     - A filter without reset passes the select to the switch only after it has been
       steady for 16 core cycles, longer than any switch.
     - switch bench with core resets during a switch

Faults found in the layout
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - In shift every domain runs on scan_clk, and the sample tree reached its registers
       121 ps before the core tree. Hold repair in shift then slowed mission paths that
       share cones with sample to core paths.
     - moderate
     - Buffers on the sample test mux's scan clock input, used in shift only, bring the
       two trees within 20 ps before hold repair.
     - timing in scan_shift at both corners
   * - L2
     - scan_en and scan_mode are constants under case analysis in every mode, so the
       flow's electrical repair left scan_en as one net of 6,100 pins.
     - serious
     - Detailed placement lifts the case analysis for its repair, which builds buffer
       trees on both nets.
     - slew check of the sign-off command
   * - L3
     - The scan_out gates and aclk_rst_n met logic straight from the pin. ``buffer_ports``
       then skipped ``scan_out``, which case analysis holds low in the mission modes.
     - minor
     - Every input and output gets a port buffer in detailed placement, ``scan_out`` by
       ``insert_buffer`` at the pin.
     - port buffer check of the sign-off command
   * - L4
     - Each capture regfile met one M5 strap per supply, and its current gave a 5.25%
       static drop against a 3% limit.
     - serious
     - M5 straps every 2.16 um across the memories and M7 straps every 10.8 um.
     - IR check of the sign-off command
   * - L5
     - One ``TIEHI`` held the set pins of every reset synchronizer, 403 loads across the
       block, and its net's slew reached 1.126 ns against 0.32 ns.
     - moderate
     - ``repair_tie_fanout`` in detailed placement gives each load its own tie cell.
     - slew check of the sign-off command
   * - L6
     - ``aclk`` was balanced to ``core_clk`` on the placement estimate and read 65.8 ps
       apart at the slow corner after routing, against 40 ps.
     - moderate
     - The balance aims ``core_clk`` 42 ps behind ``aclk`` on the estimate, the offset
       that the routed run read.
     - ``aclk to core_clk`` items of the clock report
   * - L7
     - Hold repair left the last padding buffers of the sample inputs beside the capture
       flip-flops, up to 45 um from the pins.
     - minor
     - The global-route stage moves every hold buffer on a north-edge input below its pin
       before its own timing repair.
     - ``make input-padding`` (``scripts/input_padding.tcl``)
   * - L8
     - The tree builder moved the core test mux's AND-OR gate to the root of the core tree,
       166 um from its ``scan_mode`` inverter at the west pins; the ``INVx1`` drove that
       net at 0.49 ns, and the repairs after the tree skipped it as a constant.
     - minor
     - The clock-tree stage moves each test mux's inverter onto its gate once the tree is
       built, and the global-route stage's electrical repair lifts the case on ``scan_en``
       and ``scan_mode``.
     - slew check of the sign-off command
   * - L9
     - The enable of the split ``u_solver/u_pipe_gate`` copies (one net to twelve gates
       along 160 um) read 0.297 ns on the placement estimate and 0.334 ns extracted,
       against 0.32 ns.
     - moderate
     - The routed ECO repairs slew and capacitance on the extracted parasitics, 5% inside
       the limits.
     - slew check of the sign-off command
   * - L10
     - The tree stage gave delay buffers to the taps that the placement estimate read
       early; extracted, two of them were the latest, and core_clk insertion read 373.7 ps
       (scan_clk 399.2 ps) against 350 ps.
     - moderate
     - The routed ECO takes delay buffers out of the latest core_clk path, or makes its
       buffers larger, on the extracted parasitics until the latest arrival is within
       340 ps, and puts the core_clk test mux's scan input on the scan_clk port's net.
     - insertion items of the clock report
   * - L11
     - The ECO's second routing left one memory write-data pin open twice (sixth and ninth
       runs) with no router violation counted.
     - major
     - The memories' pins have planar access points only (the router's pin access
       found 2,627 planar and no via access points on them), and this memory's pin column
       lay 2 nm short of an M5 track, where the others lay on a track or 4 nm or more
       from one (eleventh run). From the twelfth run on every memory is placed with its pin
       column on an M5 track, and the routed ECO routes only the nets it changed, so the
       memories' nets keep their first routing.
     - floorplan check (memory pins on M5 tracks), routing and lvs checks of the sign-off
       command
   * - L12
     - The tree stage estimates clock wire on M5 and M6, but 80% of it is routed on M2 to
       M4, since the global router does not apply the clock layer range to the tree's
       nets: insertion read 421.5 ps estimated and 373.7 ps extracted (eleventh run).
     - moderate
     - Open. The extracted clock wire figures (plan, Wire parasitics) move the mean
       latencies of one tree by less than 1 ps, and given to the tree builder they made a
       longer tree (latest sink 435.4 against 389.8 ps, setup +6.3 against +16.0 ps), so
       the flow keeps the M5 and M6 figures and the routed ECO's tree moves.
     - ``make wire-compare``, insertion items of the clock report
   * - L13
     - The tree stage and the shift stage put 10,669 hold buffers in, most of them for a
       derated spread of 55 to 67 ps between registers of one clock and, in shift, for
       the direct scan paths between chain neighbours under a 20 ps margin.
     - moderate
     - The shift stage's margin is the routed ECO's (12 ps) from the twelfth run on. Open:
       a tree with less leaf spread and chains stitched along shared leaf buffers after
       the tree. A delay at each clock gate was tried and saved 216 buffers, so it was not
       taken.
     - ``scripts/hold_causes.py`` on the tree stage's databases
