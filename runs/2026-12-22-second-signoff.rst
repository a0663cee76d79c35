Second whole sign-off run
=========================

The fixes of the first run (commit ``222c6dd``: denser memory M5 and core M7 straps, port
buffers, scan_en and scan_mode repair with their case lifted, 15 ps setup margin and 20 ps
shift hold margin) were built from the floorplan on. Global route gave core_clk setup
+14.4 ps, hold +10.2 ps (fast, func_a) and +10.3 ps (fast, scan_shift) with no overflow,
and detailed routing finished in 2,517 s with 0 router violations. The whole
``signoff run signoff/mondulkiri_sbd.toml -j 8 --record`` then passed 25 checks, ir among
them, and left three items::

    FAIL  electrical   9 of 19 items passed, 182 s
            fail slew/func_a/SS: 20 pins over; worst u_bus_reset_sync/async_q[1]$_DFF_PN0_/SETN 1.126 ns (at most 0.32)
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
    FAIL  slack        82 of 84 items passed, 182 s
            fail setup/func_a/SS: -0.00073 ns (at least 0), u_csr/op_address[2]$_DFF_P_/QN to u_wedge_log/fw_rdata[16]$_DFF_P_/D; 1 of 13884 endpoints miss
    OPEN  sdc          31 of 33 items passed, 422 s

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (``3a27273``)
     - Second run (``6bce360``)
   * - setup slack, slow (ps)
     - -6.1, 2 endpoints
     - -0.73, 1 endpoint
   * - hold slack, fast (ps)
     - -3.7 (scan_shift)
     - +2.7 (scan_shift), +3.6 (func_a)
   * - IR drop, VDD
     - 5.25%
     - 2.23% (15.6 mV at 0.7 V)
   * - pins over the slew limit
     - 6,232
     - 20
   * - ports without a buffer
     - 9
     - 8
   * - cell area (um2)
     - 7,950
     - 8,334
   * - power, workload run (mW)
     - 128.8
     - 128.9

The 20 slew misses are one net. A single TIEHI cell holds the set pins of every reset
synchronizer, 403 loads spread over the block, because the flow never splits tie nets.
The scan_out ports still lack a buffer, since ``buffer_ports`` skips outputs that case
analysis holds constant. The setup miss is the same register-file to log read path as in
the first run, 0.7 ps short.

The project's own checks on this database: the scan shift simulation shifted every chain
with the length and polarity of the netlist, but its static trace stopped at the new buffer
trees on scan_en and scan_mode, so it failed; the trace now follows buffers. The clock
report, on extracted parasitics, gave core_clk 255.9 ps of insertion and 54.2 ps of skew
at the slow corner (the clock-tree stage had estimated 500 ps and 192 ps with the platform's
wire model), the sample clock 229.3 ps and 6.4 ps, and scan_clk 309.6 ps and 75.2 ps. The
one miss is aclk against core_clk at the registers that talk across: 65.8 ps slow and
41.2 ps fast against 40 ps, because the balance in the clock-tree stage was made on
estimated parasitics (15.1 ps at global route). SLVT is 11.5% of the cells (31.1% of the
cell area). The cell mix check's bad input, which swapped only the LVT cells, no longer
pushed the final database over the limit and is now made by swapping LVT and RVT cells.

Routed ECO, not taken
---------------------

A routed ECO stage (``flow/eco.tcl`` at commit ``e54ead4``) split the tie nets, buffered
each scan_out, repaired slew with the scan case lifted and setup to 10 ps on extracted
parasitics, then destroyed the wires of the 780 nets whose pins had changed and ran
``global_route -end_incremental`` and ``detailed_route``. The repairs themselves behaved
(setup from -0.7 to +15.6 ps on two endpoints, 23 hold buffers), but the detailed router
took every net again, over the wires that were left in place::

    nets to reroute: 780
    [INFO DRT-0184] Done with 255604 vertical wires in 14 frboxes and 178289 horizontal wires in 4 frboxes.
        Completing 100% with 1712082 violations.

A first try of the stage had also lifted the scan case for timing repair, so the test muxes
passed both clocks and repair saw -1,140 ps on 12,835 endpoints; it was stopped at once.
The run above was stopped after its first routing iteration, and the stage was taken out of the flow
again, so the committed flow rebuilds the database of this record. The three items stand
in ``signoff/pending``. The next attempt should either destroy every signal wire and
keep the guides, or move the tie split, the scan_out buffers and the setup margin into
the placement and clock-tree stages, where they cost no reroute.

With the misses listed in ``signoff/pending`` (commit ``72e240a``), the whole run on the
same database ends::

    SIGNOFF OPEN mondulkiri_sbd (not signed off): 25 passed; open: slack, electrical, sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record
