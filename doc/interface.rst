Mondulkiri-SBD interface
========================

The block has four interfaces: the read channel to the north, the result port and the
AXI4-Lite slave to the south, and clocks, resets and scan at the west end. This page gives
what is seen at the ports and registers, and the outcome wherever two requests can meet on
one address or resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``aclk``
     - in
     - 1
     -
     - bus clock, ``core_clk`` divided by 2 with rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low; also resets the sample domain and capture
   * - ``aclk_rst_n``
     - in
     - 1
     - asynchronous
     - bus slave reset, active low
   * - ``afe_a``, ``afe_b``
     - in
     - 1
     -
     - front-end synthesizer clocks, 1.0 GHz and 0.8 GHz
   * - ``rc_smp0``, ``rc_smp1``, ``rc_smp2``
     - in
     - 16
     - sample clock
     - two samples of reader 0, 1, 2, the older in bits 7:0, signed
   * - ``rc_gate``
     - in
     - 3
     - sample clock
     - burst gate of each reader
   * - ``rc_burst``
     - in
     - 3
     - sample clock
     - burst tag of each reader: 0 for N, 1 for Q
   * - ``res_valid``
     - out
     - 1
     - ``core_clk``
     - one result in this cycle
   * - ``res_data``
     - out
     - 48
     - ``core_clk``
     - result of one wedge
   * - ``s_axi_*``
     - in/out
     -
     - ``aclk``
     - AXI4-Lite slave, 16-bit address, 32-bit data, ``*prot`` accepted and ignored
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 200 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` at every clock root; 0 in mission mode
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable and clock gates' test enable; 0 in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``scan_clk``
     - eight scan chains; ``scan_out`` is low while ``scan_mode`` is 0

The sample clock is ``afe_a`` while the applied rate is A and ``afe_b`` while it is B.
Every AXI output is a flip-flop on ``aclk`` and every result output a flip-flop on
``core_clk``, with no logic between the flip-flop and the pin.

Read channel
------------

The read channel drives ``rc_smpN``, ``rc_gate`` and ``rc_burst`` from the active
synthesizer clock, within 380 ps (mode A) or 475 ps (mode B) after its rising edge at the
pin and no earlier than 60 ps (A) or 75 ps (B). The block samples them on every rising
edge of the sample clock.

A burst is the run of beats for which ``rc_gate[r]`` is high, at most 64 beats (128
samples). ``rc_burst[r]`` is sampled with the first beat of the burst. Every wedge sends
burst N and then burst Q on each reader, and between two wedges all three gates stay low
for at least ``GAP.quiet`` sample cycles. The three readers' bursts of one wedge may start
at different times, but no gate may rise for the next wedge until the quiet gap has
passed. The read channel starts no wedge while ``STATUS.pending`` is 1. After a core
reset it also starts no wedge until the sample clock is back on ``afe_a`` (Resets),
although ``STATUS.pending`` already reads 0.

A field is handed over to the core when its gate falls. A field that ends before the
hand-over of the previous field of its reader has been acknowledged is dropped and counted.
The hand-over is acknowledged when the correlator takes the field. A free correlator takes
it at once, and behind a field of ``b`` beats the correlator takes the next field of that
reader ``max(2, ceil(2 * b / CORR_WIDTH))`` core cycles after it took the earlier one. A Q
field is also taken only after the pair of the previous wedge has passed to the metric
unit, which in turn waits for the solver. With the correlator free, the gates of two fields
of one reader must fall at least seven sample cycles apart at rate A and six at rate B.
These figures allow one extra cycle in each synchronizer of the hand-over.

The block takes wedges without a drop when they start at least 101 core cycles apart (90
sample cycles at rate A, 72 at rate B) and every field keeps the rule above. That interval
is the solver's time for one wedge at four iterations: 46 cycles of setup, five passes of
10 cycles, three cycles for the last convergence test and two to take the next wedge.

Result port
-----------

``res_valid`` is high for exactly one ``core_clk`` cycle per solved wedge, and ``res_data``
is valid in that cycle. There is no back-pressure. Wedges are reported in the order in
which they are solved, which is the order of their wedge numbers.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - position, signed, 1024 units per table bin
   * - 23:16
     - quality, ``min(S >> 8, 255)``
   * - 31:24
     - amplitude, ``min((sum of amp_n + amp_q over present readers) >> 10, 255)``
   * - 39:32
     - wedge number
   * - 42:40
     - present readers (a metric result of this wedge arrived before the solve)
   * - 45:43
     - used readers (present and above the zone's amplitude floor)
   * - 46
     - converged before the last iteration, or at it
   * - 47
     - fit valid (the weight sum ``S`` is not zero)

AXI4-Lite slave
---------------

The slave handles one transaction at a time. A write starts when both ``s_axi_awvalid`` and
``s_axi_wvalid`` are high, and ``s_axi_awready`` and ``s_axi_wready`` are then high
together for one cycle. A read starts on ``s_axi_arvalid`` with ``s_axi_arready`` high for
one cycle. When a read and a write wait at once, the slave takes the type other than that of
the last accepted transaction, and the write after reset. ``s_axi_bvalid`` and
``s_axi_rvalid`` stay high until their ready. A transaction is taken only at an edge where
its valids and readies are high together, so one whose valids fall before that edge (as in
a bus reset) has no effect. Responses are OKAY (0) or SLVERR (2). The
order between a read and a write that wait together is as above; otherwise transactions
complete in the order accepted.

A register read returns the value after every earlier write. ``s_axi_bvalid`` or
``s_axi_rvalid`` rises 4 core cycles after the edge that accepts a register access. An
access to a table, offset or log address waits for a macro cycle that the hardware client
does not use, and its response rises at most 12 core cycles after the accepting edge. The
master samples it on the next ``aclk`` edge, at most 14 core cycles after the accepting edge.

Registers
---------

Byte addresses are 16 bits and accesses are 32 bits wide, and address bits 1:0 are ignored.
``WSTRB`` applies to register and table writes. An access to an unmapped address, or a write
to a read-only register or window, completes with SLVERR and changes nothing. Reserved bits
read as 0. A write to ``ZONE`` or ``FREQ`` marks the context pending whatever its strobes,
and a write to ``COUNTS`` clears the strobed bytes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x0000
     - ``ID``
     - RO
     - 0x5BD0_0001
   * - 0x0004
     - ``CTRL``
     - RW
     - ``enable`` [0] (0), ``capture_reset`` [1] (0), ``iterations`` [5:4] (3, so four)
   * - 0x0008
     - ``STATUS``
     - RO
     - ``pending`` [0], ``rate`` [1] (applied), ``switch_done`` [2] (1 when the sample
       clock runs on the clock of the select that the switch's filter passes, which lags
       ``rate``), ``last_wedge`` [15:8]
   * - 0x000C
     - ``ZONE``
     - RW
     - ``zone`` [4:0] (0), ``rate`` [8] (0 for ``afe_a``); staged
   * - 0x0010
     - ``FREQ``
     - RW
     - ``freq_n`` [15:0] (0), ``freq_q`` [31:16] (0); staged
   * - 0x0014
     - ``ZONE_APPLIED``
     - RO
     - as ``ZONE``
   * - 0x0018
     - ``FREQ_APPLIED``
     - RO
     - as ``FREQ``
   * - 0x001C
     - ``TIMEOUT``
     - RW
     - ``cycles`` [15:0] (1024)
   * - 0x0020
     - ``THRESH``
     - RW
     - ``value`` [15:0] (4)
   * - 0x0024
     - ``GAP``
     - RW
     - ``quiet`` [7:0] (32); applied through a pause as ``ZONE``, and used from the end
       of that pause
   * - 0x0028
     - ``COUNTS``
     - RO, write clears
     - ``unpaired`` [7:0], ``stale`` [15:8], ``dropped`` [23:16], ``timeouts`` [31:24], each
       saturating
   * - 0x002C
     - ``LOG``
     - RO
     - ``next`` [7:0]
   * - 0x1000 to 0x13FF
     - offset table
     - RW
     - word ``k`` of zone ``z`` at ``0x1000 + 8 * (4 * z + k)``, low half first
   * - 0x2000 to 0x2FFF
     - wedge log
     - RO
     - record ``n`` at ``0x2000 + 16 * n``, bits 31:0 first
   * - 0x4000 to 0x9FFF
     - correction tables
     - RW
     - entry of reader ``r``, zone ``z``, bin ``b`` at ``0x4000 + 0x2000 * r + 4 * (64 * z + b)``

Shared macros
-------------

Each correction, offset and log macro has one hardware client and firmware.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - correction macro
     - solver read and firmware read or write in one cycle
     - the solver's read goes first; the firmware access takes the next free cycle
   * - correction entry
     - firmware write and a solver iteration reading the same word
     - the iteration reads the whole old word or the whole new word, never a mix; which
       one depends on the cycle and is free
   * - neighbouring entry
     - firmware write to one half of a 64-bit word
     - the other half and every unstrobed byte keep their values
   * - offset macro
     - the solver's setup reads and a firmware access
     - as for the correction macros. A wedge whose setup reads come after a firmware write
       uses the new value; the order between the two is free
   * - log macro
     - the solver's record write and a firmware read
     - the write goes first; a read of the record being written returns the new record
       if it comes after the write, and the old one otherwise; the order is free
   * - zone context
     - ``ZONE`` or ``FREQ`` write while a change is pending
     - the staged value is replaced, and the latest staged value is applied at the next
       pause
   * - zone context
     - ``ZONE`` or ``FREQ`` write while wedges are in the core
     - every wedge keeps the context that was applied when its fields were taken

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n``
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low from the first
       ``aclk`` edge after the reset reaches the core. A transaction accepted before it
       completes with SLVERR, unless the register file had already acknowledged it (then
       OKAY). A table entry that an interrupted write addressed holds the old or the new
       value. ``res_valid`` is low. Samples are dropped.
       Registers return to their reset values. The sample clock returns to ``afe_a``
       through a normal switch, which starts 16 core cycles after the reset reaches the core
       and takes up to eight ``afe_a`` cycles.
     - The slave first accepts a transaction (the handshake edge) on the second ``aclk``
       edge at or after the fifth ``core_clk`` edge after ``core_rst_n`` rises. Tables and
       the wedge log keep their contents, and ``LOG.next`` returns to 0.
   * - ``aclk_rst_n``
     - From the third ``aclk`` edge after the pin falls, ``s_axi_awready``,
       ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low,
       and ``s_axi_rdata``, ``s_axi_bresp`` and ``s_axi_rresp`` may take any value. An
       accepted transaction gets no response. A write whose address and data were both
       accepted has started, and it completes in the core like any register, table or log
       operation that the register file has started.
     - With the core out of reset, the slave first accepts a transaction on the sixth
       ``aclk`` edge after ``aclk_rst_n`` rises.
   * - ``CTRL.capture_reset``
     - Samples are dropped. Fields handed over before the reset are never read. The wedge
       counter keeps counting, so a capture reset in the middle of a wedge uses up that
       wedge's number without a result.
     - The first field whose gate rises after release is captured. A field whose gate was
       already high is dropped and counted.
