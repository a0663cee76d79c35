Mondulkiri-SBD specification
============================

Mondulkiri-SBD demodulates the null-phase servo bursts of three readers and fits one head
position per servo wedge. The block is one flat hardened level, ``mondulkiri_sbd``, in ASAP7
with a 1.125 GHz core clock at SS 0.63 V 100 C. The read channel to the north delivers two
8-bit samples per reader per sample clock. The servo controller to the south takes a 48-bit
result per wedge and reads the wedge log and loads the tables over AXI4-Lite.

Data flow
---------

Each reader ``r`` (0 to 2) has its own capture unit, correlator and metric unit. One solver
serves all three readers.

1. The read channel raises ``rc_gate[r]`` for each burst of a wedge and marks the burst with
   ``rc_burst[r]`` (0 for burst N, 1 for burst Q). The capture unit packs four beats of
   ``rc_smpr`` into one 64-bit word and writes burst N into buffer 0 and burst Q into
   buffer 1.
2. At the end of each field the capture unit hands the field to the core side with a
   toggle handshake. The handed-over record holds the burst, the buffer slot, the length
   and the wedge number.
3. The correlator reads the field at ``CORR_WIDTH`` samples per core cycle and accumulates
   the I and Q components of one DFT bin. It pairs the N and Q fields of one wedge.
4. The metric unit turns the pair into a raw position, two burst amplitudes and a quality.
5. The solver collects the three metric results of one wedge, reads the zone's offsets,
   normalises the weights and runs up to four correction iterations through the twelve
   correction macros. The result leaves on ``res_valid``/``res_data`` and enters the wedge
   log in the same cycle.

Wedge numbering
~~~~~~~~~~~~~~~

One 8-bit wedge counter in the sample domain numbers the wedges for all three readers. It
counts sample cycles in which every registered gate is low. A rising gate of any reader
after at least ``GAP.quiet`` such cycles advances the counter, and every field that starts
from then on takes the new number. The counter compares with its own copy of ``GAP.quiet``,
which it takes at the end of a pause (Zone changes), so the value never changes while it
counts. The counter and its quiet count are reset only by the
sample domain reset, never by the capture reset (``CTRL.capture_reset``). The quiet count
saturates at 255 and starts at 255, so the first wedge after reset is number 1.

A reader that misses a whole wedge therefore keeps the common numbering, and its next field
joins the next wedge.

Field capture
~~~~~~~~~~~~~

A field is the run of beats for which the registered gate is high. It starts at a rising
registered gate and takes its buffer from the registered burst tag of that first beat. Beat
``k`` of the field (0 based) writes word ``k / 4`` of the field's slot, bits
``16*(k mod 4)`` onwards (two samples, the older one in the lower byte). A field holds at most
64 beats (128 samples, 16 words). Further beats of the same field are not written.
A field that ends with a partial word writes that word with zeros in the missing samples.
A longer field is handed over as 64 beats, and only its first 128 samples are used.

Each buffer (``fakeregfile_64x64``) holds four slots of 16 words. The slot of a field is
the low two bits of its wedge number, so the word address is ``{wedge[1:0], word[3:0]}``.

A field is dropped, and counted in the handed-over drop count, when

* its first beat was seen while the unit was paused,
* its first beat finds its slot in its buffer held by a field of the unit that was handed
  over and that the correlator has not yet read to the end (none of its beats is written),
* it ends while the previous hand-over has not been acknowledged, or
* its gate was already high when the unit left reset.

A field seen wholly during a capture reset is dropped and not counted.

Hand-over record
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - burst
     - 1
     - 0 for N (buffer 0), 1 for Q (buffer 1)
   * - slot
     - 2
     - buffer slot, equal to ``wedge[1:0]``
   * - beats
     - 7
     - field length in beats, 1 to 64 (samples = 2 x beats)
   * - wedge
     - 8
     - wedge number
   * - drops
     - 4
     - fields dropped since the previous hand-over, saturating at 15

The sample side holds the record stable from the toggle until the core side's
acknowledgement toggle has come back through its synchronizer. The core side acknowledges
when the correlator takes the field. A field is released when the correlator reads its
last word, or at its take for a field of at most four beats. Releases can come in
consecutive core cycles, so the core side counts them in a three-bit Gray code, which
steps one bit at a time, and the sample side reads the count through a two-stage
synchronizer and takes every step that it sees in a sample cycle off its count of unread
fields, so no release is lost at either sample rate. The correlator takes a field only
when the one before has been read to its end, so fields are released in the order of their
hand-over and the unread ones are the latest handed over. A hand-over needs the
acknowledgement of the one before it, so at most three fields are unread and the count
never wraps. The sample side keeps the slots of those fields and drops a field that starts
in one of them. Once a field has been read to its end, its slot is free. The constraints
bound the Gray count's bits to 600 ps from the core side to the first synchronizer stage,
inside one ``core_clk`` period, so each sampled value is one that the count held.

Correlator
~~~~~~~~~~

Samples are signed 8-bit values. The phase accumulator is 16 bits and starts at zero with
the first sample of each field. Sample ``k`` has the phase ``p(k) = (k * F) mod 65536``,
where ``F`` is ``freq_n`` for burst N and ``freq_q`` for burst Q, from the zone context that
the correlator latched when it took the field.

The sine table has 256 points per turn, indexed by ``p(k)[15:8]``:
``sin8(i) = round(127 * sin(2 * pi * i / 256))`` and ``cos8(i) = sin8((i + 64) mod 256)``,
with rounding half away from zero. A quarter table with symmetry gives exactly these values.

For a field of ``L = 2 * beats`` samples:

* ``I = sum over k < L of x(k) * cos8(p(k)[15:8])``
* ``Q = sum over k < L of x(k) * sin8(p(k)[15:8])``

Both are 24-bit two's complement values and never overflow (``|I| < 2**21``).

The correlator reads one buffer word for each eight samples and processes ``CORR_WIDTH``
samples per core cycle (2, 3 or 4). At a width of 3 it realigns the 8-sample words. A
128-sample field takes 32 cycles of multiply at width 4.

Pairing of N and Q
^^^^^^^^^^^^^^^^^^

The correlator keeps the last N result with its wedge number. A Q result whose wedge equals
that of the held N result completes the pair, which goes to the metric unit with the wedge
number and the zone context of the N field. An N result replaces a held N result, and the
replaced one is counted as unpaired. A Q result with no held N result of the same wedge is
counted as unpaired and discarded, and so is the held N result if its wedge differs.

Metric
~~~~~~

Inputs are ``IN``, ``QN`` (burst N) and ``IQ``, ``QQ`` (burst Q), each 24-bit signed.

* ``amp(I, Q) = max(|I|, |Q|) + (min(|I|, |Q|) >> 2)``
* ``amp_n = min(amp(IN, QN) >> 6, 65535)`` and ``amp_q = min(amp(IQ, QQ) >> 6, 65535)``
* ``den = |IN| + |IQ|``
* ``quality = min(den >> 6, 65535)``
* if ``den`` is zero, ``position = 0``; otherwise
  ``q = min(floor(|IN| * 32768 / den), 32767)`` and ``position = q`` for ``IN >= 0``,
  ``-q`` otherwise (16-bit two's complement)

The division is a sequential restoring divider, one quotient bit per cycle.

Solver
~~~~~~

Positions are 16-bit two's complement values on a circle (arithmetic modulo 65536). The
64 table bins cover the whole circle, 1024 position units each.

Wedge collection
^^^^^^^^^^^^^^^^

The solver remembers the last solved wedge ``L`` (0 after reset). A metric result is new
when ``(wedge - L) mod 256`` lies from 1 to 127, and stale otherwise. Stale results are
discarded and counted. While ``CTRL.enable`` is 0, every result is discarded without a
count, and a discarded result that is new sets ``L`` as a solved wedge does, so ``L``
follows the wedges that pass while the solver is off. Because the wedge counter keeps
counting during a capture reset, the first result that the solver takes after
``CTRL.capture_reset`` returns to 0 is new whatever its wedge number. A result that was
still in the correlator or the metric unit at the release is judged in the same way. Each result is judged on ``CTRL.enable`` when the solver can first take it, so a wedge
already open when ``CTRL.enable`` is cleared is solved with the results it holds, at its
timeout if the rest are discarded.

The first new result opens the wedge ``W`` and starts the timeout counter. Results of ``W``
fill the reader slots. A second result of one reader for ``W`` is stale. A new result of
another wedge closes ``W`` at once and is held until ``W`` is solved. It is then judged again
against the new ``L``, so it either opens the next wedge or is stale. ``W`` is solved when
all three readers are present, or when ``TIMEOUT.cycles`` core cycles have passed since it
opened, which is counted as a timeout. A ``TIMEOUT.cycles`` of 0 acts as 1, and a close by
another wedge in the cycle of the expiry is not a timeout. The zone of ``W`` is the zone
context of its first result. When first results of several readers arrive in one cycle, the
lowest reader sets ``W`` and the zone, and results of ``W`` are taken before a result of
another wedge. Stale results are taken one per cycle, so each one is counted. The offsets
are read when ``W`` closes.

Setup
^^^^^

The offset macro holds four 64-bit words per zone at word address ``{zone, k}``:

.. list-table::
   :header-rows: 1

   * - Word k
     - Bits 15:0
     - Bits 31:16
     - Bits 47:32
     - Bits 63:48
   * - 0
     - ``off0``
     - ``off1``
     - ``off2``
     - unused
   * - 1
     - ``gain0``
     - ``gain1``
     - ``gain2``
     - unused
   * - 2
     - ``floor0``
     - ``floor1``
     - ``floor2``
     - unused
   * - 3
     - ``bias``
     - unused
     - unused
     - unused

Offsets and the bias are signed, gains are unsigned with 0x8000 equal to 1.0, and floors
are unsigned amplitudes. Unused bits are stored and read back as written.

For each reader ``r``, with ``p_r``, ``amp_n``, ``amp_q`` and ``quality`` from its metric
result:

* ``used_r`` is 1 when the reader is present and ``min(amp_n, amp_q) >= floor_r``
* ``w_r = min((quality * gain_r) >> 15, 65535)`` when ``used_r``, else 0
* ``S = w_0 + w_1 + w_2``; with ``S = 0`` the fit is not valid, ``est_0`` is 0, no iteration
  runs, the converged flag is 0 and the position is ``bias``
* ``R = min(floor(2**24 / S), 2**24 - 1)``, from one sequential division
* ``wn_r = min((w_r * R) >> 8, 65535)``
* ``est_0 = (sum of wn_r * wrap16(p_r - off_r)) >> 16``, wrapped to 16 bits, where ``>>`` is
  an arithmetic shift and ``wrap16`` takes the low 16 bits as a signed value

Correction iterations
^^^^^^^^^^^^^^^^^^^^^

A wedge uses the ``CTRL.iterations`` and ``THRESH.value`` that hold when the solver closes
it, and a write of either during its solve takes effect with the next wedge.

Iteration ``i`` (1 to ``CTRL.iterations + 1``) computes, for each reader:

* ``u_r = wrap16(est + off_r)``, ``bin_r = u_r[15:10]``, ``frac_r = u_r[9:0]``
* the correction entry of zone ``z`` and bin ``bin_r`` of reader ``r``: ``v`` in its low
  half and ``s`` in its high half, both signed
* ``e_r = v + ((s * frac_r) >> 10)``
* ``x_r = wrap16(p_r - e_r - off_r)``

and then ``est_new = wrap16((sum of wn_r * x_r) >> 16)``, which ``est`` takes after each
iteration, including the one whose test stops the loop, so the result position and the
``est`` of the next iteration use ``est_new``. The loop stops after the last
iteration, or earlier when ``|wrap16(est_new - est)| < THRESH.value``. That test sets the
converged flag, also when it passes at the last iteration. Readers with ``wn_r = 0`` are
computed and add nothing. ``est_0`` comes from a first pass through the same pipeline with
the table reads off, since an idle table port reads as zero and ``x_r`` is then
``wrap16(p_r - off_r)``.

The result position is ``wrap16(est + bias)``.

Iteration pipeline
^^^^^^^^^^^^^^^^^^

One iteration takes exactly 10 core cycles, from the table address register to the new
estimate, so four iterations take 40 cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Unit
   * - 1
     - ``u_r``, bin and fraction, table address register
     - solver
   * - 2
     - address flight register
     - table port
   * - 3
     - macro access
     - table macros
   * - 4
     - 2:1 macro select, half select, zero when not enabled, data register
     - table port
   * - 5
     - OR of the reader's two table ports, data register
     - solver
   * - 6 to 7
     - ``s * frac`` and the sum with ``v``
     - solver
   * - 8 to 9
     - ``p_r - e_r - off_r`` and the product with ``wn_r``
     - solver
   * - 10
     - sum of three readers, new estimate register
     - solver

The convergence test on the new estimate is spread over the first three cycles of the next
pass, and the loop stops there. A pass that stops on convergence has issued one more table
read, whose data is not used.

Result
^^^^^^

The result, with the position ``wrap16(est + bias)``, the quality ``min(S >> 8, 255)`` and the
amplitude ``min((sum of amp_n + amp_q over present readers) >> 10, 255)``, leaves on
``res_data`` as the interface document gives it (Result port).

Wedge log
~~~~~~~~~

The log is a ring of 256 records of 128 bits in ``fakeram_256x128``. Record ``n`` is written
at ``LOG.next`` in the cycle of ``res_valid``, and ``LOG.next`` then advances by one.

.. list-table::
   :header-rows: 1

   * - Record bits
     - Field
   * - 47:0
     - ``res_data``
   * - 52:48
     - zone
   * - 55:53
     - iterations run (0 to 4)
   * - 63:56
     - zero
   * - 79:64
     - ``p_0``, or 0 when reader 0 is absent (likewise ``p_1`` and ``p_2``)
   * - 95:80
     - ``p_1``
   * - 111:96
     - ``p_2``
   * - 127:112
     - ``est_0``

Tables
~~~~~~

Reader ``r`` has four ``fakeram_256x64`` correction macros ``t0`` to ``t3``. Macro ``m``
holds zones ``8m`` to ``8m+7``. The entry of zone ``z`` and bin ``b`` is in macro
``z[4:3]`` at word ``{z[2:0], b[5:1]}``, low half for even ``b`` and high half for odd
``b``. The entry holds the value in bits 15:0 and the slope in bits 31:16.

Each pair of macros (``t0`` and ``t1``, or ``t2`` and ``t3``) has one table port. A port
makes the 2:1 macro select and the half select, and drives zero when the access is not for
its pair, so the solver ORs its reader's two ports.

Every single-port macro is shared by one hardware client and firmware. The hardware client
has priority, and a firmware access uses the next cycle in which the hardware does not use
the macro. A firmware write of 32 bits is a read-modify-write: the port reads the word in
one free cycle, merges the strobed bytes of the addressed half and writes the word in the
next free cycle. No other byte changes. An iteration that reads an entry in the cycles of a
firmware write to it sees either the whole old or the whole new word.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (ns)
     - Use
   * - ``core_clk``
     - west
     - 0.8889
     - core logic, macros except the buffers' write side
   * - ``aclk``
     - west
     - 1.7778
     - bus slave; ``core_clk`` divided by 2 at the SoC, rising edges aligned
   * - ``afe_a``
     - north
     - 1.000
     - sample clock in mode A
   * - ``afe_b``
     - north
     - 1.250
     - sample clock in mode B
   * - ``scan_clk``
     - west
     - 5.000
     - scan shift

``aclk`` and ``core_clk`` are one synchronous pair, so the bus handshake between them has
no synchronizer and is timed as a single-cycle path.

Sample clock switch
~~~~~~~~~~~~~~~~~~~

The switch selects ``afe_a`` (select 0) or ``afe_b`` (select 1). Each side synchronizes
the select and the other side's enable in two flip-flop stages of its own clock, and its
enable flip-flop on the falling edge of its clock takes
``select_for_this_side AND NOT other_enable``. Each clock is gated by its enable in an AND
cell, and an OR cell (``u_clock_or``) combines the two. None of these flip-flops has a
reset. Because the not-selected side falls to zero first, the switch leaves any unknown
start state within a few clocks.

The select reaches the switch through a filter in ``core_clk`` without reset. The filter
shifts the requested select into a 16-bit history and changes its output only when all 16
bits agree. A core reset returns the requested select to A, and the filter passes that
change 16 cycles later, after any switch in flight has completed. The core side sees the
two enables through synchronizers of its own and reports the switch done when the enable of
the filtered select is high and the other is low.

A switch completes within eight cycles of the new clock, counted from the change of the
filter output.

The requirements ask for no high or low phase under 500 ps, which is exactly half of
``afe_a``'s period. Every cell between the pin and a flip-flop delays rising and falling
edges differently, so on the routed netlist one phase of ``afe_a`` is shorter than 500 ps
without any switch (eleventh run, slow corner: 491 ps at the switch output and 476 ps at
the capture flip-flops). The switch test therefore holds each measuring point to its own
steady ``afe_a`` phase, which shows any phase that a switch shortens. The literal 500 ps
at the flip-flops is not met, and meeting it would need a duty-cycle margin from the
synthesizers that the requirements do not give.

Zone changes
~~~~~~~~~~~~

Firmware writes ``FREQ``, ``ZONE`` and ``GAP``. Each write marks the staged context
(``zone``, ``rate``, ``freq_n``, ``freq_q`` and ``GAP.quiet``) pending, and
``STATUS.pending`` reads 1. The register file then

1. raises the pause request to the sample domain,
2. waits for the pause acknowledgement, which the sample side gives only with every gate
   low for at least ``GAP.quiet`` cycles, no field open and no hand-over outstanding,
3. copies the staged context into the applied context in one cycle, and so requests the
   rate,
4. waits until the switch reports done for the applied rate,
5. drops the pause request and waits for the acknowledgement to fall. The wedge counter
   copies the applied ``GAP.quiet`` as it leaves the pause.

``STATUS.pending`` clears in the last step. The read channel must start no wedge while
``STATUS.pending`` is 1; a field that starts while the sample side is paused is dropped and
counted. The correlator latches the applied context when it takes a field, and the context
travels with the wedge through the metric unit and the solver. A write of new settings
therefore never changes the context of a wedge that was captured before it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Domain
   * - core reset
     - ``core_rst_n``
     - ``core_clk`` logic, the register file, tables' ports, log
   * - bus reset
     - ``aclk_rst_n``
     - bus slave
   * - sample reset
     - ``core_rst_n``
     - wedge counter and pause logic in the sample domain
   * - capture reset
     - ``core_rst_n`` or ``CTRL.capture_reset``
     - both sides of the three capture units

Each reset is asserted asynchronously and released through ``sbd_reset_sync``: two
flip-flops with asynchronous reset, then two plain flip-flops on the same clock. Every
other flip-flop has a synchronous reset from the last stage, so both the assertion and the
release reach the logic on a clock edge and are timed.

The switch's flip-flops and filter have no reset. The core side of a capture unit stays in
reset until it sees, through a synchronizer, that its sample side has left reset, so a
buffer handed over before the reset is never read after it.

While the core is in reset the bus slave holds ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` low. A transaction that a core reset interrupts completes with SLVERR.
A bus reset alone ends the slave's transaction without a response; an operation that the
register file has started still completes in the core.

Test
----

Scan ports stand in the RTL. ``scan_out`` is tied low in the RTL, and the scan insertion
connects each chain's last flip-flop through an AND with ``scan_mode``. Every clock gate
(``sbd_clock_gate``) takes ``scan_en`` on its test enable. A test mux
(``sbd_clock_test_mux``) in front of each tree root selects ``scan_clk`` when
``scan_mode`` is 1.

Floorplan and physical plan
---------------------------

The block is a strip of 375.84 x 101.52 um between the read channel to the north and the
servo controller to the south. Clocks, resets and scan enter at the west end, and the east
edge has no pins. The memories stand along the north and south edges. The logic fills the
band between them in the order of the data flow, with capture at the north centre under the
read-channel pins, the correlators and metric units below it, and the solver, bus slave and
result registers towards the south centre.

Size
~~~~

The core is sized from the synthesized netlist at the starting utilization of 53% and an
aspect ratio of 4:1. ``flow/floorplan.tcl`` sums the cell and macro areas of the netlist, so
the outline follows the RTL. The figures below are from ``make floorplan`` on the netlist
of commit ``e0c79bf`` with ``CORR_WIDTH`` 4 (``build/flow/floorplan_area.txt``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - standard cells
     - 50,613 cells, 6,458.3 um2
     - synthesis, 0.128 um2 per cell on average
   * - capture buffers
     - 6 x 234.1 um2
     - ``fakeregfile_64x64``, 8.36 x 28.0 um
   * - correction tables
     - 12 x 702.2 um2
     - ``fakeram_256x64``, 16.72 x 42.0 um
   * - offset table
     - 361.2 um2
     - ``fakeram7_128x64``, 16.72 x 21.6 um
   * - wedge log
     - 1,404.5 um2
     - ``fakeram_256x128``, 16.72 x 84.0 um
   * - memories
     - 11,597.0 um2
     - sum of the four rows above
   * - core area needed
     - 34,066.6 um2
     - (6,458.3 + 11,597.0) / 0.53
   * - core height
     - 92.88 um
     - sqrt(34,066.6 / 4) = 92.28 um, rounded up to 43 x 2.16 um
   * - core width
     - 367.20 um
     - 34,066.6 / 92.88 = 366.78 um, rounded up to 850 x 0.432 um
   * - core
     - 367.20 x 92.88 um, 34,105.5 um2
     - starting utilization 18,055.3 / 34,105.5 = 52.9%
   * - die
     - 375.84 x 101.52 um
     - core plus 4.32 um on each side

The height is a multiple of 2.16 um, which is eight rows and 45 M4 tracks, so a memory flush
with either core edge keeps its M4 pins on track. The width is a multiple of eight sites.
The floorplan check (``scripts/check_floorplan.py``) holds the starting utilization within
one point of 53%.

Memory placement
~~~~~~~~~~~~~~~~

``flow/floorplan.py`` finds the memories by instance name and places them from the core
outline, so the positions below are the result for the present core and not fixed numbers.
Every memory stands flush with the north or south core edge on an M4 track. Orientations
are R0 and MY only, since the pins are on M4 along one side of the macro (the west side in
R0). The pins can only be reached by planar M4 wires, and each memory's pin column is
placed on an M5 track, up to 47 nm east of its site-snapped position (west for the log at
the core's east edge). A mirrored memory whose column lay 2 nm off a track was left with
an open pin in two ECO routings.

.. list-table::
   :header-rows: 1

   * - Edge
     - Memories
     - Orientation
     - West edge (um)
   * - south
     - reader 0, ``t0`` and ``t1`` (``u_table_port0``)
     - MY, R0
     - 4.320, 39.042
   * - north
     - reader 0, ``t2`` and ``t3`` (``u_table_port1``)
     - MY, R0
     - 26.892, 61.614
   * - north
     - reader 1, ``t0`` and ``t1`` (``u_table_port2``)
     - MY, R0
     - 78.354, 113.076
   * - north
     - reader 0, buffers 0 and 1 (``u_capture0``)
     - MY, R0
     - 129.816, 156.222
   * - north
     - reader 1, buffers 0 and 1 (``u_capture1``)
     - MY, R0
     - 164.592, 190.998
   * - north
     - reader 2, buffers 0 and 1 (``u_capture2``)
     - MY, R0
     - 199.368, 225.774
   * - north
     - reader 1, ``t2`` and ``t3`` (``u_table_port3``)
     - MY, R0
     - 234.144, 268.866
   * - south
     - offsets (``u_solver/u_offset``)
     - R0
     - 251.910
   * - north
     - reader 2, ``t0`` and ``t1`` (``u_table_port4``)
     - MY, R0
     - 285.606, 320.328
   * - south
     - reader 2, ``t2`` and ``t3`` (``u_table_port5``)
     - MY, R0
     - 285.390, 320.112
   * - south
     - wedge log (``u_wedge_log``)
     - R0
     - 354.780

Positions are measured from the die's west edge. The two memories of a pair, table or
buffer, face each other across a channel of 18 um (``MACRO_CHANNEL``), the west one in MY
and the east one in R0, so one port reaches both with short wires. Neighbouring pairs stand
back to back.

The north row has room for 314.5 um of memories between an 18 um channel at the west end,
kept for the clock roots, and the channel west of the log. Four table pairs of 51.44 um and
the three buffer pairs of 34.72 um take 309.9 um, while all six table pairs would need
412.8 um. So the outermost pair at each end (reader 0's ``t0`` and ``t1``, reader 2's
``t2`` and ``t3``) stands on the south edge. The buffer pairs then sit as near the core
centre as the row allows.

The log stands alone at the east end with its pins facing west. The offset memory stands
flush with the south edge, 18 um east of the buffer row's east end, with its pins facing
the solver to the west.

Every memory has a keep-out of 2.16 um (``MACRO_HALO``), and the rows inside it are cut.
Where two memories face each other across less than a channel, as between the south and
north pairs at each end (8.88 um) and west of the log, the rows are removed and the gap
carries wires only, because short rows there would have no tap cells.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Pins
     - Layer
     - Span (um)
   * - north
     - read channel
     - 56
     - M5
     - 177.360 to 198.480 from the west edge
   * - south
     - servo controller
     - 169
     - M5
     - 155.664 to 220.176 from the west edge
   * - west
     - SoC clocks, resets and tester
     - 23
     - M4
     - 68.595 to 77.043 from the south edge
   * - east
     -
     - 0
     -
     -

Each pin is a 0.024 x 0.192 um shape at a pitch of 0.384 um (``PIN_PITCH``), which is eight
M4 or M5 tracks. The north and south rows are centred on the core centre at 187.92 um, so
the read-channel pins stand above reader 1's buffer pair and the capture logic. The west
row is centred on the free edge above the south-west table pair. Within a row the pins
follow the order of the port names. The integration notes list every pin with its offset.

Sample clock cells
~~~~~~~~~~~~~~~~~~

After global placement ``flow/sample_clock.py`` moves the switch's gates, enable flip-flops
and synchronizers, the sample test mux and the sample reset synchronizer to the ``afe_a``
and ``afe_b`` pins, just below the north core edge and outside every keep-out, and detailed
placement legalizes them there. The pins fall over the channel of reader 1's buffer pair,
so these cells stand in that channel at the root of the sample tree. The floorplan check
holds each of them within 60 um of an ``afe`` pin. ``scan_clk`` is wired from the west edge
to the sample test mux.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     -
     - every row
     - rails
   * - M5
     - vertical
     - 0.120
     - 0.072
     - 5.4 over the logic, 2.16 across every memory
     - straps
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 0.480
     - 10.8
     - joins M6 to M8, which both run horizontally
   * - M8
     - horizontal
     - 1.6
     - 0.4
     - 21.6
     - straps
   * - M9
     - vertical
     - 1.6
     - 0.4
     - 21.6
     - straps and supply pins

``flow/pdn.tcl`` builds the grid without a ring. The memories' M4 supply pins connect to
the M5 straps that cross them. The vias from M6 to M7 use a cut pitch of 0.078 um to keep
the V6 spacing rule, and those from M8 to M9 a cut pitch of 0.114 um. Tap cells stand every
25 um in every row and at each row end. The supply pins are 17 ``VDD`` and 17 ``VSS`` straps
on M9 over the full core height.

The static drop limit is 3% of the supply per rail, counted from the M9 pins. The sign-off
command reads it at the typical corner (0.7 V, so 21 mV). The memory straps are denser than
the core's because an 8.36 um regfile crossed by one strap per supply read a 5.25% drop in
the first sign-off run, and the M7 straps are doubled because M7 carries almost no signal
wiring.
The memories draw 12 x 2.0 + 2.0 + 3.0 + 6 x 1.5 = 38 mW, which is 60 mA. The power of the
standard cells comes from the activity of the workload run. Static IR drop has not been
analysed yet.

Clock trees
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Tree
     - Root
     - Sinks
   * - ``core_clk``
     - west pin, ``u_core_test_mux``
     - core registers and memory clock pins, the buffers' read side included
   * - ``aclk``
     - west pin, ``u_aclk_test_mux``
     - bus slave
   * - sample clock
     - ``afe_a`` and ``afe_b`` pins, switch and ``u_sample_test_mux`` at the north centre
     - capture units' sample side, wedge counter, buffers' write side
   * - ``scan_clk``
     - west pin, through the three test muxes
     - every scan flip-flop

In every mode and corner each tree must have an insertion delay of at most 350 ps and a
skew of at most 80 ps. The sample clock is measured from its ``afe`` pin through the switch
and the test mux. At the registers that talk across, the bus slave and the register file,
``aclk`` must be balanced to ``core_clk`` within 40 ps. Clock pin slew must stay within
60 ps.

The farthest ``core_clk`` sinks are about 415 um of wire from the west pin, which costs
about 150 ps before any cell. With LVT cells in the test mux, two distribution levels, a
clock gate and a leaf buffer the insertion comes to about 366 ps, or 384 ps derated. So
every clock buffer, clock gate and test mux is SLVT (``BUFx16f`` at the root, ``BUFx4`` to
``BUFx16f`` in the tree, ``ICGx2`` in ``sbd_clock_gate``). Clock nets are routed on M4 to
M7, and their parasitics are estimated on M5 and M6.

The plan gives ``core_clk`` a trunk along the south band on M6. The flow builds it when
``CORE_CLK_TRUNK`` is 1 in ``flow/config.mk``, the default from the sixth run on; with 0 it
builds the stock tree of the signed-off fourth run (README).

With the trunk, ``core_clk`` has a trunk along the south band (``flow/trunk.tcl``). A ``BUFx24`` beside the
test mux at the west pins drives the feed to the middle of the tap row, where a ``BUFx16f``
drives the spine, a row of six taps (``BUFx16f``, later resized) at the registers' median
height, kept in the south half of the die (42.8 um). The taps stand at the middles of six
equal slices of the span of the registers (from the 1st to the 99th percentile of their x),
and every load of the test mux, register or clock gate, hangs on the tap of its slice. The
feed and the spine carry a non-default rule: twice the minimum spacing, and on M6 a width of
0.160 um. Twice the minimum width, which this plan first gave, is not a legal width on this
kit: the technology's width table allows 0.032, 0.160, 0.288 um and wider on M6 and M7, and
0.024, 0.120, 0.216 um and wider on M4 and M5, so 0.160 um is the narrowest legal width at
least twice the minimum. The rule is set once global routing is done: a trial with the rule
set from the tree stage and clock nets held to M5 and above stopped the global router
(GRT-0228), and that trial did not separate the two causes. Clock nets therefore route on
M4 to M7 as before. The global router put most of the trunk on M4 in a trial, where the
rule's M6 width does not apply, so once global routing is done the flow draws the trunk's
guides itself: a band of three gcell rows (1.71 um) on M6 between two pairs of M6 power
straps, the band nearest the tap row, a stack from M1 to M5 over each pin's gcell and its
neighbours, and an M5 column from each pin to the band. The detailed router keeps to them.

The tree builder starts from each clock's pin. The centre buffer is marked as one of its own
buffers, so the builder passes the feed and the spine and builds each tap's tree as a tree of
its own, with the tap's clock gates and their gated trees balanced against its free
registers (the aim of review row R11); handed a list of nets instead (``-clk_nets``), it
builds only the listed nets and leaves the gated ones unbuffered. Its repairs and latency
balancing then put a repeater in the feed and strings of delay buffers between the spine and
the taps, beside the centre buffer; those cells are taken out and the taps put back on the
spine. The taps are balanced after their own buffers instead: delay buffers (``BUFx4``) while
a tap's mean latency lies more than ``TRUNK_BALANCE_HALF_STEP_PS`` ahead of the latest tap's,
then the tap buffer size that brings it closest. These latencies are read on the placement
estimate, which gives every clock net above the leaves the resistance of minimum-width M5
and M6, about five times the trunk's; the arrival at each tap is therefore read a second
time with the trunk's own RC (``TRUNK_RES_PER_UM``, the platform's M6 value scaled by
0.032/0.160, and ``TRUNK_CAP_PER_UM``, an estimate for the wider wire not yet checked against
extraction), and the difference, 21 to 29 ps, is taken off the latencies below that tap. The
same correction is used for the ``aclk`` balance and the shift-mode sample balance below.
``scan_clk`` gets a buffer of its own at its pin, marked the same way: left to the builder,
its root buffer stood 90 um east of the ``core_clk`` test mux, and in shift ``core_clk``
took ``scan_clk`` east, back west to its mux and east again along the trunk.

From the sixth run the builder's first stage below each tap, buffers of its own driven by the
tap over a fraction of a um, is taken out and its loads hung on the tap, one BUFx16f stage
less on every path. Below each tap the builder pads every branch to its deepest, the tree of
its largest clock gate, so from the seventh run every clock gate with more than
``ICG_SPLIT_SINKS`` (48) registers is copied before the trees are built, the copies sharing
its clock, enable and test enable, and its registers are shared out in slices of equal count
along x (32 gates became 78). At global route that took core_clk insertion from 284.7 to
253.3 ps and skew from 78.7 to 61.3 ps on the estimate (``runs/2026-12-23-sixth-seventh-runs.rst``).

The placement estimate on which the tree stage balances ``aclk`` and the shift-mode trees
differs from extraction by tens of ps, and differently for each tree, so the routed ECO
(``flow/eco_measure.tcl``, ``flow/eco.tcl``) sets those delay buffers again on the routed
database's extracted parasitics: whole ``BUFx4`` steps after the ``aclk`` mux, then, in
shift, the buffers on the ``aclk`` and sample muxes' scan inputs by each tree's gap to the
mean of all ``scan_clk`` registers. It then repairs shift-mode hold and, since the router
cannot route only the changed nets of a routed database, routes the block again.

From the thirteenth run the ``aclk`` steps are chosen on both corners: the register file's
and the bus slave's arrival ranges are read in func_a at the slow and the fast corner, a
step counts ``ECO_BALANCE_STEP_PS`` (22 ps) at the slow corner and that times the tree
stage's own delay buffers' fast-to-slow ratio at the fast one, and the ECO takes the number
of steps for which the worse corner's worst pair (the clock report's figure) is least, if
that lowers it by more than 2 ps. In the twelfth run one step, decided on the slow corner's
middles, left 29.0 ps at the slow corner and 44.2 ps at the fast one (limit 40), because the
register file's arrivals spread 33.5 ps at the fast corner against the bus slave's 5.8 ps;
on that database the rule takes two steps, 34.5 ps predicted at the worse corner. In shift,
after each tree's balance, a scan-input step is taken out again while the tree's latest
sink lies beyond the insertion aim (340 ps) and the tree stays within 70 ps of the other
registers' latest arrival: the twelfth run's scan_clk insertion, 350.2 ps, was the sample
tree's. Shift hold is repaired to ``ECO_HOLD_MARGIN_PS`` (14 ps; 12 ps up to the twelfth
run, whose register paths then read 6.0 ps or more at sign-off), and the tester inputs once
more against an input delay ``ECO_INPUT_HOLD_MARGIN_PS`` (10 ps) earlier, referred to the
register that the constraints' helper chooses on the edited tree; the twelfth run's
``scan_in[7]`` to ``u_capture0/field_beats[6]/SI`` read +0.7 ps at sign-off. The thirteenth run
(``runs/2026-12-24-thirteenth-run.rst``) met ``aclk`` against ``core_clk`` at both corners
(32.6 and 31.6 ps), but its shift balance of the ``aclk`` tree oscillated by one routed step
(about 23 ps against a dead band of 11 ps) and timed the new nets on the long scan feed
without wire, so sign-off read that tree 34 ps later than the ECO (scan_clk insertion
369.6 ps) and shift hold missed by 3.0 ps. OpenSTA keeps an extracted net's old wire for
the pins that stay on it, and gives a pin that joins it, and every new net, no wire. The ECO
therefore times each net whose pins differ from the routed database's on the placement
estimate, with the tree stage's clock wire, and every other net on its extracted wire, and
it does so again after each tree edit and before the hold repair. A balance step that
carries a tree's gap past zero ends the balance, and is undone where the gap grew.

The same estimate misplaces the taps against each other: the seventh run's tree stage gave
delay buffers to taps 0, 1, 2 and 5, and extracted, taps 5 and 2 were the latest (tap means
318 to 344 ps, latest sink 374 ps). From the ninth run the ECO therefore first makes the
latest core_clk paths faster on the extracted parasitics, in func_a (``flow/eco_measure.tcl``).
Move by move it takes the latest sink above the aim whose branch still has a move, and on
that sink's path a delay buffer (the taps' delay buffers, the builder's ``delaybuf`` cells)
comes out, the one of largest gain first, or else a buffer there is made one or two sizes
larger. A move stands if it lowers that sink by 1 ps or more and leaves the latest arrival
of all no later, while setup stays above 5 ps, hold outside core_clk above 5 ps, and skew
within 70 ps or no wider than before; a branch with no such move is left. The aim is 330 ps,
20 ps under the limit, since a removal's joined loads are timed without their wire and the
moves below come after. Up to the sixteenth run the step followed the latest sink's path
alone and stopped once several taps' latest sinks lay within a few ps of each other (372.5
ps there, with five taps' delay buffers and many ``delaybuf`` cells that the routed tree no
longer needed). Larger buffers on those paths read later in trials (their input loads the
stage before), so the moves are mostly removals.

The builder also leaves some of its buffers and the clock gates' copies off the line from
their driver to the registers they drive, by tens of um. Before the shift-mode balance the
ECO (``flow/eco.tcl``) moves each buffer and clock gate below the taps whose input pin lies
more than ``ECO_TREE_DETOUR_UM`` (5 um) off the box of its driver's pin and its loads'
centre into that box, leaves first, which shortens both of its nets. A register clock pin
whose slew reads over ``ECO_CLOCK_SLEW_PS`` (58 ps) at the slow corner, or which stands
farther than ``ECO_CLOCK_REACH_UM`` (55 um) from the leaf buffer that drives it, then gets a
copy of that leaf, fed from the leaf's own input net and set among the net's far sinks, so
that no stage is added on its path. The distance rule is there because the estimate reads
leaf nets' slew low: the router lays them mostly on M2 to M4. The hold from core_clk to
core_clk that a removal opens is left to the shift session's repair, which times both the
functional and the scan inputs on the same tree. The ECO also puts the core_clk test mux's
scan input on the ``scan_clk`` port's own net (the root buffer drives the long feed to the
other muxes and put 21 ps on core_clk's path in shift), and repairs slew on the extracted
view (``ECO_SLEW_MARGIN``, 5%): the placement estimate read the split solver gates' enable
at 0.297 ns, extraction at 0.334 ns (limit 0.32). On the ninth run this took core_clk
insertion from 373.7 to 344.3 ps and skew from 69.3 to 60.6 ps (slow), and scan_clk
insertion from 399.2 to 350.0 ps; the tenth run, in which an aclk delay step is taken only
where it brings the middles more than 2 ps closer, met every clock limit at both corners
(core_clk 343.5 ps and 59.8 ps, scan_clk 348.1 ps, aclk against core_clk 35.2 ps, slow) and
passed the whole sign-off run (``runs/2026-12-23-eighth-to-tenth-runs.rst``).

The trunk's first routed run (``runs/2026-12-23-fifth-run.rst``, the flow of ``087d1a1``)
drew 166 um of the feed and 224 um of the spine on M6 at 0.160 um (``make trunk-check``), and
routed with 0 router violations. With the wire parasitics (the clock report as corrected in
this revision), ``core_clk`` read 417.7 ps of insertion and 77.1 ps of skew at the slow
corner and 304.7 ps and 71.8 ps at the fast one, against 437.2 / 116.3 and 318.3 / 106.5 ps
for the stock tree of the signed-off database: the trunk brings the skew within the limit,
and neither tree meets the insertion limit at the slow corner. ``aclk`` stood 87.4 ps (slow)
and 77.7 ps (fast) from ``core_clk`` at the registers that talk across (stock tree: 87.7 and
51.5; limit 40), ``scan_clk`` read 443.3 ps and 163.2 ps in shift (stock tree: 471.6 and
141.1), and the whole sign-off run missed hold in scan_shift by 3.6 ps on ``scan_in[7]``, the
stock tree's thinnest endpoint. What is left before the trunk can be the default: that hold
endpoint, an ``aclk`` aim read with the corrected report, the shift-mode balance of the
sample and ``aclk`` trees against ``core_clk``, and the insertion at the slow corner.

Without the trunk (``CORE_CLK_TRUNK = 0``), ``flow/cts.tcl`` builds every tree from its root with the
stock builder, which takes the gated branches into the same tree and balances them with the
free ones (the aim of review row R11), and which gives the upper nets of each tree its own
non-default rule: minimum width at twice the spacing. With the wire parasitics this tree
misses both limits at the slow corner (README, Targets against results).

The tree builder moves a tree's root driver, the test mux's AND-OR gate, to the root of the
tree it builds (for ``aclk`` and the sample clock; the ``core_clk`` gate drives the trunk and
stays at the pins); the gate's ``scan_mode`` inverter is moved onto it right after, so
that the long net from the west pins is ``scan_mode`` itself, which the electrical repairs
buffer with the case on ``scan_en`` and ``scan_mode`` lifted.

The memory clock pins are cut before the tree is built and hung back on the register tree,
each through a ``BUFx12f`` leaf buffer of its own, fed from the net of the nearest register
leaf buffer and placed at the memory's clock pin (beside the leaf buffer, up to 65 um from
the pin, its wire took 54 ps in the fifth run).
A separate macro tree would clock the memories well ahead of the registers, and a 25 fF
clock pin on a register leaf would spoil its slew. ``aclk`` comes out far shorter than ``core_clk``, so delay buffers (``BUFx4``) are added at
its root. The placement estimate reads ``core_clk`` later against ``aclk`` than extraction
does after routing: the second routed run, with the stock tree, was balanced to 3.5 ps on the
estimate and read ``aclk`` 38.7 ps late on the means in the clock report of that time, so
that tree was balanced to 42 ps on the estimate. That report timed the routed database
without wire parasitics; with them the signed-off database reads the register file 87.7 ps
(worst pair) behind the bus slave, so the aim was read from the wrong figure. With the trunk, the ``core_clk`` side is read with the
trunk's own RC (above), so only the trees below the taps remain pessimistic on the estimate,
and they span one sixth of the block; buffers are added until the register file's mean
arrival is ``ACLK_BALANCE_PS`` (15 ps in the fifth run, which then missed the limit)
behind the bus slave's, to within half a buffer.

The sample tree covers the capture area only. Every picosecond of its insertion adds hold
padding to the 54 sample inputs, whose minimum input delay is 60 ps in mode A and 75 ps in
mode B against the clock at its pin. That padding stands at the pins: hold repair strings
about ten buffers on each input and leaves the last ones beside the capture flip-flops, up
to 45 um from the pin in the second routed run, so the global-route stage moves every hold
buffer on a north-edge input into a column below its pin before its own timing repair.
``scripts/input_padding.tcl`` (``make input-padding``) holds every such buffer within
25 um of its pin. The 54 pins span 21.5 um, and legalization spreads each column of about
ten buffers over its neighbours' columns: on the second run's global-route database the
move left the farthest buffer 19.6 um from its pin. The limit is the project's, set after
that trial.

Scan
~~~~

Before placement every positive-edge flip-flop outside the exceptions below is replaced by
its scan twin, 6,100 in all. Eight chains are stitched after global placement, each within
one clock tree, so no chain needs a lockup latch.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
   * - 0 to 5
     - ``core_clk``
     - the core flip-flops in order of position from west to east, in six equal parts
   * - 6
     - ``aclk``
     - bus slave
   * - 7
     - sample clock
     - sample side of the capture units and the wedge counter

Within a chain the flip-flops are joined in serpentine columns of 64. The last flip-flop of
each chain reaches ``scan_out`` through an AND with ``scan_mode``. The 38 non-scan
flip-flops are the six reset synchronizers (``core``, ``bus``, ``sample`` and one in each
capture unit, four flip-flops each) and the switch's twelve synchronizer and two enable
flip-flops. The reset synchronizers begin with asynchronous-reset flip-flops, which have no
scan twin in the kit, so each synchronizer is left out whole. Apart from its two
synchronizers back to ``core_clk``, the switch runs on ``afe_a`` and ``afe_b`` ahead of
every test mux. The 93 clock gates (139 in the layout, where 32 of them are split into 78) take ``scan_en`` on their test enable.

Port buffers and tie cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed placement puts a ``BUFx4`` (``PORT_BUFFER``) on every input and output port, so no
port meets logic straight from its pin. The flow's ``buffer_ports`` skips outputs that case
analysis holds constant, which ``scan_out`` is in the mission modes, so each ``scan_out``
gate gets its buffer by ``insert_buffer`` at the port's pin. Synthesis leaves one tie cell
for each constant, and one ``TIEHI`` held the set pins of every reset synchronizer, 403
loads across the block; ``repair_tie_fanout`` gives each load a tie cell of its own within
``TIE_SEPARATION`` (5 um).

In the mission modes ``scan_in`` has no budget in the specification and carries no input
delay. It reaches only the scan input of each chain's first flip-flop, which ``scan_en``
low deselects, and it is bounded like the resets: one ``core_clk`` period from the pin by
``set_max_delay -ignore_clock_latency``, with no hold relation. OpenSTA's ``check_setup
-verbose`` lists the scan inputs of the eight first flip-flops as unconstrained endpoints,
since no clock reaches them, while ``report_checks`` times each against the bound; the
sign-off command's constrained check passes with them, in the early run and on the routed
database.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Flip-flops, clock gates and clock cells are SLVT, and synthesis maps the logic to LVT and
RVT only. SLVT cells must stay at or below 32% of the standard cells, taps and fill not
counted. The synthesized netlist has 33,009 RVT, 11,364 LVT and 6,240 SLVT cells (12.3%
SLVT), which leaves room for the clock trees and timing repair. ``scripts/cell_mix.py``
(``make cell-mix``) checks the share on the layout.

Routing layers
~~~~~~~~~~~~~~

Signals are routed on M2 to M7, and M1 is used inside the cells and for the rails, so
signal routing stays within M1 to M7. Clock nets are meant for M4 to M7. Pins are on M4 and
M5. M8 and M9 carry the power grid only. Global routing leaves 25% of every signal layer's
capacity free.

The clock layers are not held in practice. In the eleventh run's routed database
(``make wire-compare``, below) the 1,105 clock nets carry 19,411 um of wire, of which
5,115 um lie on M2, 5,692 on M3, 4,651 on M4, 3,058 on M5 and 883 on M6. The global route
guides of the ``clknet`` nets already use M1 to M3 (24,843 of 33,045 um), so the global
router does not apply the clock layer range to these nets. Until it does, clock wire must
be estimated with the lower layers' resistance.

Wire parasitics
~~~~~~~~~~~~~~~

Up to the eleventh run the tree stage timed clocks on the placement estimate with clock wire
at the mean of the kit's M5 and M6 figures (15.6 ohm/um, 0.174 fF/um), and the global-route
stage and its repair used the kit's per-layer figures on the global route guides. Sign-off
extracts the routed wire with the kit's extraction rules. ``make wire-compare`` compares the three views net by
net on a routed database. It writes both estimates as SPEF from the global-route database,
extracts the routed database as sign-off does, and fits the extracted capacitance and
resistance of each net to its routed length per layer. On the eleventh run
(``runs/2026-12-24-eleventh-run.rst``) it gave the following.

.. list-table::
   :header-rows: 1

   * - Nets
     - Extracted / placement estimate, C and R
     - Extracted / global-route estimate, C and R
   * - clock (1,105)
     - 0.882, 1.426
     - 0.755, 0.807
   * - signal (63,506)
     - 0.980, 1.349
     - 0.806, 0.809
   * - signal over 20 um (4,124)
     - 0.989, 1.031
     - 0.899, 0.900

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit figure, ohm/um and fF/um
     - Extracted, ohm/um and fF/um (signal nets)
   * - M2
     - 46.2, 0.185
     - 29.7, 0.162
   * - M3
     - 36.3, 0.154
     - 31.3, 0.155
   * - M4
     - 20.3, 0.189
     - 18.0, 0.181
   * - M5
     - 19.3, 0.172
     - 19.0, 0.135
   * - M6
     - 11.9, 0.176
     - 11.9, 0.168

Two corrections follow. The clock estimate of the tree stage reads 30% too little
resistance and 13% too much capacitance, because the wire lies on M2 to M4, not on M5 and
M6. Scaled by the measured totals, the clock wire becomes 22.2 ohm/um and 0.153 fF/um,
which raises its RC product by 25%. The global-route estimate reads 24% more capacitance
and resistance than extraction on signal nets. The per-layer figures account for 6% of it
(weighted by the routed wire, the extracted M2 and M5 lie lowest against the kit), and
guides longer than the routed wire for the rest, so the extracted per-layer figures and a
length factor of 0.86 on the guides would close the gap.

On the eleventh run's tree stage the placement view read ``core_clk`` insertion at 421.5 ps
and scan_clk at 448.4 ps (slow corner, clock wire on M5 in the clock report), where
extraction of the routed database read 373.7 ps and 399.3 ps. The sample clock agreed
within 0.5 ps. The clock wire figures explain little of that. Read again on the same tree
(the eleventh run's tree stage, func_a, slow corner), the extracted figures moved the mean
latency of the register file and of the bus slave by less than 1 ps:

.. list-table::
   :header-rows: 1

   * - Mean latency (ps)
     - Estimate, M5 and M6 wire
     - Estimate, extracted wire figures
     - Routed, extracted
   * - register file (``u_csr``)
     - 306.9
     - 307.0
     - 321.8
   * - bus slave (``u_axi_slave``)
     - 343.3
     - 342.6
     - 318.0
   * - ``core_clk`` behind ``aclk``
     - -36.4
     - -35.6
     - +3.8

The tree builder, though, plans its buffering with the wire figures it is given. Built on
one placement (the twelfth run's) at the flow's 14 threads, with everything else equal, the
two settings gave after the tree stage's repair:

.. list-table::
   :header-rows: 1

   * - Tree stage, func_a, on its own estimate
     - M5 and M6 wire (15.6 ohm/um, 0.174 fF/um)
     - Extracted wire (22.2 ohm/um, 0.153 fF/um)
   * - latest ``core_clk`` sink (ps)
     - 389.8
     - 435.4
   * - setup slack (ps)
     - +16.0
     - +6.3
   * - hold buffers
     - 6,291
     - 6,596

The same stage at 4 threads on the same placement gave 397.0 ps, +23.3 ps and 5,980
buffers with the M5 and M6 figures, so the tree builder's result also depends on the thread
count by about as much as it does on the wire figures. The tree with the extracted figures
was worse than both.

The clock nets are short and driven hard, so their delay is mostly the buffers' own, and the
remaining error lies in the buffers' loads and slews, not in the wire's figures. The flow
therefore keeps the M5 and M6 figures for the tree, the ``aclk`` aim (``ACLK_BALANCE_PS`` =
-40 ps on the estimate) stands, and the routed ECO still makes the tree moves. The
per-layer figures for the global-route stage were not tried in a run of their own. They
would take out the pessimism of about 24% on wire that the global-route repair now works
against, and with it some of the setup margin that the routed ECO's tree moves spend.

Timing margins
~~~~~~~~~~~~~~

Setup uncertainty is 3% of each period, and hold uncertainty is 8 ps on every clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
   * - ``core_clk``
     - 888.9
     - 26.7
     - 8
   * - ``aclk``
     - 1,777.8
     - 53.3
     - 8
   * - ``afe_a``
     - 1,000
     - 30.0
     - 8
   * - ``afe_b``
     - 1,250
     - 37.5
     - 8
   * - ``scan_clk``
     - 5,000
     - 150
     - 8

Every mode is timed at the slow corner (SS, 0.63 V, 100 C) and the fast corner with 5%
on-chip variation, as early and late derates of 0.95 and 1.05 on cell and net delays. The
memories have a typical view only, so their cell delays are derated by 10% (0.90 and 1.10)
at every corner. With ideal clocks a ``core_clk`` path thus has 888.9 - 26.7 = 862.2 ps,
which is 821 ps of nominal delay. Hold repair in the flow adds 10 ps above the uncertainty.

Implementation margins
~~~~~~~~~~~~~~~~~~~~~~

The flow aims inside the specification's limits by margins that cover the error of the
view on which each step decides. They are the plan's margins, not limits. A routed database
is expected to meet them at sign-off's slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Margin
     - Basis
   * - setup slack
     - 0 ps
     - 15 ps
     - The routed ECO's tree moves cost up to 13.6 ps of setup on one routing (eighth run
       +23.3 ps, tenth +9.7 ps).
   * - insertion delay
     - 350 ps
     - 10 ps
     - The ECO timed its moves at 335.1 ps and the routed result read 343.5 ps (tenth run),
       since moved loads are timed without their new wire.
   * - skew
     - 80 ps
     - 10 ps
     - The ECO's own bound (70 ps) against the routed 59.8 ps leaves room for the same error.
   * - ``aclk`` against ``core_clk``
     - 40 ps
     - 10 ps
     - One ``aclk`` delay step is about 22 ps routed, so a gap is left up to half a step
       off (ninth run: 43.2 ps after a step that a -11 ps gap did not need).
   * - hold slack
     - 0 ps
     - 8 ps
     - Hold inside a block read 4 to 6 ps worse in flat timing at the top than alone, and
       the ECO's view differed from sign-off's by 5.8 ps (fifth run).

The eleventh run, the same flow as the tenth, reproduced the tenth run's routed database
(the same extracted latencies before the ECO), so these margins come from the spread
between the views and the ECO's decisions, not from run-to-run noise. The tenth run met the
setup margin by -5.3 ps, the insertion margin by -3.5 ps (``core_clk``) and -8.1 ps
(scan_clk), and the ``aclk`` margin by -5.2 ps, so the present flow does not meet its own
margins.

RTL freeze
----------

The RTL is frozen from this revision on. A later change to the RTL needs a reason from a
run record, a review row or a failing test, and that reason is written with the change.
The pin order of the integration notes goes to both neighbours at this point.
