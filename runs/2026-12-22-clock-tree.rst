Clock tree settings and where the insertion delay goes
=======================================================

Four settings of the tree builder were built on the placed database of commit ``b5fbeed``'s
parent (the same netlist and placement), each followed by the memory hook-up and the aclk
balance of ``flow/cts.tcl`` but without timing repair, and timed with
``flow/timing_report.tcl`` at the slow corner in func_a:

.. list-table::
   :header-rows: 1

   * - Setting
     - core_clk insertion (ps)
     - core_clk skew (ps)
     - setup WNS (ps)
     - hold WNS (ps)
   * - stock, BUFx4 to BUFx16f
     - 308.9 to 493.5
     - 184.6
     - -45.1
     - -72.2
   * - BUFx12f only
     - 300.3 to 493.2
     - 192.9
     - -31.7
     - -91.8
   * - stock with ``-balance_levels``
     - 308.9 to 493.5
     - 184.6
     - -45.1
     - -72.2
   * - BUFx12f only, clusters of 20 within 40 um, ``-balance_levels``
     - 298.7 to 484.2
     - 185.5
     - -53.0
     - -70.5

None of them moved the skew, so the flow keeps the stock setting. The reason is in the
builder's log and in the latencies per sink. The builder treats the 75 clock gates as
macros, because their cells carry an insertion delay, and puts them on a tree of their own
ahead of the register tree::

    [INFO CTS-0011]  Clock net "core_clock" for macros has 75 sinks.
    [INFO CTS-0011]  Clock net "core_clock_regs" for registers has 1465 sinks.

The gates' clock pins then arrive between 245 and 370 ps, spread on purpose to make up for
the size of each gate's own subtree (561 registers behind the solver's pipeline gate, 13
behind its open gate), and the registers land between 364 and 457 ps. The memories, hung
on the register tree by a buffer of their own after the tree is built, come 20 to 90 ps
after the registers, worst at the lone wedge log at the east end (493 ps).

The path to one register of the register file shows where the insertion delay goes::

     64.2   64.2 ^ core_clk (in)
     29.5   93.8 ^ wire5807/Y (BUFx12f_ASAP7_75t_SL)
     65.2  159.0 ^ u_core_test_mux/u_mux/Y (AO22x2_ASAP7_75t_SL)
     33.5  192.5 ^ clkbuf_0_core_clock/Y (BUFx16f_ASAP7_75t_SL)
     ...
     20.4  362.0 ^ u_csr/u_op_gate/u_icg/GCLK (ICGx2_ASAP7_75t_SL)
     22.6  406.6 ^ clkbuf_2_0__f_u_csr/op_clock/Y (BUFx16f_ASAP7_75t_SL)

159 ps are spent before the first tree buffer: 64 ps in the port with the specified
BUFx4 driver, one repair buffer on the 170 um from the west pin to the test mux, which
placement draws to the centre of its sinks, and 65 ps in the AO22 of the test mux. The
tree itself takes about 250 ps, four of its levels being delay buffers that the builder
adds to balance the gated branches. The 350 ps limit is not met by any of these settings.
The architecture's answer, a trunk on M6 along the south band with every net below its
taps handed to the builder, is not built.

Memory clock buffers at the memory pins
---------------------------------------

After the clock-tree stage the log memory's clock pin sees 99 ps of slew (slow corner),
because its own buffer stands beside the nearest register leaf buffer, 52 um away, and
drives that wire. A trial built the same tree with each memory buffer at its memory's
clock pin instead, from the same placed database (commit ``d1965cc``, own build folder,
clock report and global-route report):

.. list-table::
   :header-rows: 1

   * - Memory buffer
     - core_clk insertion, slow (ps)
     - core_clk skew, slow (ps)
     - setup WNS after global route (ps)
     - hold WNS after global route, fast (ps)
   * - beside the register leaf (kept)
     - 523.9, at the log's clock pin
     - 159.6
     - -0.7
     - +9.8 (func_a), +6.2 (scan_shift)
   * - at the memory pin
     - 531.0, at a correlator register
     - 166.7
     - -0.9
     - +4.0 (func_a), +1.9 (scan_shift)

The long input wires then load the register leaf nets that feed the memory buffers, and
the registers on those nets came later than the log had, so the skew did not improve and
the change was not taken.
