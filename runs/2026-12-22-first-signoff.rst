First whole sign-off run
========================

The routed database of commit ``3a27273`` (``make build/flow/6_final.gds``: clock tree
185 s, global route 790 s, detailed route 3,435 s with 0 router violations, fill and GDS)
was given the whole ``signoff run signoff/mondulkiri_sbd.toml -j 8 --record``, which took
about 11 minutes. 24 checks passed, among them bench, gatesim, coverage, mutants, equiv,
rtl, structure, crossings, clocks, constrained, exceptions, routing, grid, macros, power,
drc and lvs. Four failed::

    FAIL  electrical   9 of 19 items passed, 192 s
            fail slew/func_a/SS: 6232 pins over; worst u_table_port2/u_rmw/merged[59]$_DFF_P_/SE 320.9 ns (at most 0.32)
            fail port_buffers: 9 ports meet logic with no buffer or pad between: aclk_rst_n, scan_out[0], ...
    FAIL  slack        81 of 84 items passed, 192 s
            fail setup/func_a/SS: -0.006073 ns (at least 0), u_csr/op_address[2]$_DFF_P_/QN to u_wedge_log/fw_rdata[15]$_DFF_P_/D; 2 of 13884 endpoints miss
            fail hold/scan_shift/FF: -0.003675 ns (at least 0), u_capture0/field_wedge[1]$_DFF_P_/QN to u_capture0/u_buffer0/u_macro/raddr_in[5]; 1 of 13878 endpoints miss
    FAIL  ir           0 of 2 items passed, 415 s
            fail drop/VDD: 5.2494 % (at most 3), 36.7 mV at u_capture1/u_buffer0/u_macro (168.772, 83.088)
            fail drop/VSS: 4.8714 % (at most 3), 34.1 mV at u_capture1/u_buffer0/u_macro (168.772, 83.088)
    FAIL  sdc          31 of 33 items passed, 516 s
            fail input_delay/func_a: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns

Power was 128.8 mW on the workload run, and the block's average drop 2.8 mV.

Causes and fixes
----------------

Slew. scan_en and scan_mode are held by case analysis in every mode, so every
``repair_design`` of the flow took their nets as constants and left scan_en, which reaches
6,100 scan flip-flops and the clock gates, as one unbuffered net. Detailed placement now
lifts the case analysis on both ports before its repair, so they get buffer trees.

Port buffers. The scan_out gates that ``flow/scan.py`` adds drive their pins directly, and
aclk_rst_n reaches its reset synchronizer with no cell between. Detailed placement now runs
``buffer_ports`` on inputs and outputs.

IR drop. The worst points were the capture regfiles at the north centre, 8.36 um wide,
which the memory grid's M5 straps at 5.4 um crossed once per supply. The 2 mA of each
regfile then came through one M5 strap and its vias. The memory grid now puts M5 straps
every 2.16 um, and the core's M7 straps, which carry almost no signal wiring, stand every
10.8 um instead of 21.6 um.

Slack. Both misses are a few picoseconds, where the global-route estimate had read -0.7 ps
of setup and +6.2 ps of shift hold. Repair now aims at 15 ps of setup margin, and the shift
hold repair at 20 ps.

sdc. The scan inputs carry a zero mission input delay so that no scan data pin is left
unconstrained, and the specification gives them no mission budget. The item stays listed
in ``signoff/pending``.

These fixes were put into one new run from the floorplan on (commit ``222c6dd``), since
the grid change reaches every later stage.
