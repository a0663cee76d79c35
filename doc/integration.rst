Mondulkiri-SBD integration notes
================================

Mondulkiri-SBD is a hard block of 375.84 x 101.52 um that stands between the read channel
to the north and the servo controller to the south. The read channel sends the two
synthesizer clocks, the samples, the burst gates and the burst tags. The servo controller
takes the result port and drives the AXI4-Lite slave. Clocks, resets and scan come from the
SoC and the tester at the west end. The east edge has no pins.

Every signal pin is a 0.024 x 0.192 um shape at the die edge, on M5 at the north and south
edges and on M4 at the west edge, at a pitch of 0.384 um. Offsets in these notes run from
the die's south-west corner to the centre of the pin. The port list and the behaviour at
the ports are given in the Mondulkiri-SBD interface.

Figures from a layout in these notes come from the seventeenth run's final database
(``runs/2026-12-25-seventeenth-run.rst``), read by ``make handoff`` and ``make
abstract-check`` of the same revision.

Hand-off views
--------------

``make handoff`` builds every view from the final database, ``build/flow/6_final.odb``, or
from the database that ``HANDOFF_DB`` names, and takes the GDS beside it (``HANDOFF_GDS``).
It does not run the flow. It stops when the database or the GDS is missing, and it builds a
view again only when the database, the GDS or the script behind that view has changed. The
views go to ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - layout
     - ``mondulkiri_sbd.gds``
     - copy of the flow's GDS
   * - routed database
     - ``mondulkiri_sbd.odb``, ``mondulkiri_sbd.def``
     - copy of the database, ``write_def``
   * - abstract
     - ``mondulkiri_sbd.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, obstructions widened to the outline
   * - netlist
     - ``mondulkiri_sbd.v``
     - ``write_verilog`` without the fill and tap cells and without supply ports
   * - netlist with the physical cells
     - ``mondulkiri_sbd_physical.v``
     - ``write_verilog -include_pwr_gnd``, fill and tap cells and supplies included
   * - parasitics
     - ``mondulkiri_sbd_slow.spef``, ``mondulkiri_sbd_fast.spef``
     - ``extract_parasitics`` with the kit's rules, as the flow's routed ECO extracts
   * - constraints
     - ``mondulkiri_sbd_func_a.sdc``, ``mondulkiri_sbd_func_b.sdc``,
       ``mondulkiri_sbd_scan_shift.sdc``
     - the mode's SDC read on the database with both corners, then ``write_sdc``
   * - timing abstracts
     - ``mondulkiri_sbd_MODE_CORNER.lib``, six files
     - ``write_timing_model``, one session for each mode and corner
   * - clock insertion
     - ``insertion.txt``
     - the timing model's sessions

The block has no decap cells, since the flow fills with plain fillers only. The kit has one
set of extraction rules, so the two SPEF files hold the same parasitics, and the corners
differ in their Liberty views only.

The mode SDCs of the project source a helper of the sign-off tool that places each port
budget against the register nearest the mean arrival of its clock. The hand-off SDCs hold
the result instead: each such budget names that register's clock pin with
``-reference_pin``, clocks are propagated, and the files source nothing. ``make handoff``
reads every one back in a new session and writes it again, and it fails on a warning, on a
``source`` or on any command that comes out different. The reference register is chosen
over both corners at once, so one file serves the slow and the fast corner.

The six timing abstracts are also kept in the repository under ``views/``. They are
generated files: ``make handoff`` on the final database writes them, and the sign-off
command's rebuilt check compares the committed copies with the built ones.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Source
     - Period (ns)
     - Relation
   * - ``core_clk``
     - SoC PLL
     - 0.8889
     - main clock
   * - ``aclk``
     - SoC clock controller
     - 1.7778
     - ``core_clk`` divided by 2, rising edges aligned at the pins
   * - ``afe_a``
     - read channel, synthesizer A
     - 1.000
     - asynchronous, runs continuously
   * - ``afe_b``
     - read channel, synthesizer B
     - 1.250
     - asynchronous, runs continuously
   * - ``scan_clk``
     - tester
     - 5.000
     - shift only

The block times ``aclk`` and ``core_clk`` as one synchronous pair. Skew between the two
pins adds directly to the 40 ps within which the block balances the two trees at the bus
slave and the register file, so the SoC must deliver both with aligned rising edges.

Both synthesizer clocks must run in every mode, scan shift included. The clock switch
keeps its synchronizer and enable flip-flops on ``afe_a`` and ``afe_b`` ahead of every test
mux, outside the scan chains, and a rate switch ends only on edges of both clocks. The
sample domain also leaves reset on the sample clock. The block selects the active clock
itself at a zone change.

The insertion delay below runs from an ideal edge at the clock pin to the clock pins of the
block's registers, at nominal delays without the derates, as the timing abstracts see it.
The SoC's clock tree balancing can take it as the block's pin offset, and the mean is the
arrival that the port budgets count from. The memories' clock pins are left out. The sample
clock is listed with the mode that selects it, and ``afe_a`` and ``afe_b`` each include the
switch's own flip-flops, which run on the raw clock. ``scan_clk`` is read in scan shift with
``scan_en`` free, so that it reaches the registers behind the clock gates. In ``func_b``
``core_clk`` and ``aclk`` read the same as in ``func_a``. The clock report of the project's
layout checks gives larger figures, since it reads the latest arrival with the derates and
the pin's driver.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Slow, mean (earliest to latest) (ps)
     - Fast, mean (earliest to latest) (ps)
     - Registers
   * - ``core_clk``
     - ``func_a``
     - 288.0 (261.2 to 308.1)
     - 204.3 (184.1 to 225.6)
     - 5,691
   * - ``aclk``
     - ``func_a``
     - 274.8 (271.5 to 277.6)
     - 188.7 (186.7 to 192.2)
     - 99
   * - ``afe_a``
     - ``func_a``
     - 244.9 (234.6 to 288.9)
     - 157.8 (149.2 to 177.7)
     - 441
   * - ``afe_b``
     - ``func_b``
     - 242.9 (52.0 to 263.3)
     - 156.3 (36.8 to 174.9)
     - 441
   * - ``scan_clk``
     - ``scan_shift``
     - 285.8 (256.8 to 307.5)
     - 202.0 (172.3 to 225.3)
     - 6,226

Resets
------

``core_rst_n`` and ``aclk_rst_n`` are active low. Each can be asserted and released at any
time, since the block takes it through reset synchronizers of its own: two flip-flops with
an asynchronous reset, then two plain ones. An assertion reaches a domain's logic on the
second rising edge of its clock after the pin falls, and a release on the fourth after the
pin rises, so the clocks must run while a reset is asserted and released. The constraints
bound the path from each reset pin to its synchronizers to one ``core_clk`` period, and the
pins have no input delay and no hold check.

.. list-table::
   :header-rows: 1

   * - Pin
     - Resets
     - Released on
   * - ``core_rst_n``
     - core logic, register file, table ports, log
     - ``core_clk``
   * - ``core_rst_n``
     - wedge counter and pause logic of the sample domain
     - sample clock
   * - ``core_rst_n``
     - both sides of the three capture units, also on ``CTRL.capture_reset``
     - sample clock, then ``core_clk``
   * - ``aclk_rst_n``
     - bus slave
     - ``aclk``

The block needs no order between the two resets. While the core is in reset the bus slave
holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low, so a slave released
first waits for the core. The core side of each capture unit stays in reset until its
sample side has left it. A core reset returns the sample clock to ``afe_a`` 16 core cycles
after the assertion, through a normal switch. What each reset does at the ports is given in
the Mondulkiri-SBD interface, section Resets.

Port budgets
------------

Each budget is the time that the neighbour may take on its side of a port. An input delay
is the time after the reference edge at which an input may still change (maximum) or may
change at the earliest (minimum). An output delay is the time that the neighbour may take
from the pin to its register, setup included (maximum); a minimum of zero means that an
output changes no earlier than the reference edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Reference
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - ``rc_smp0``, ``rc_smp1``, ``rc_smp2``, ``rc_gate``, ``rc_burst``
     - ``func_a``
     - rising edge of ``afe_a`` at its pin
     - 0.060, 0.380
     -
   * - ``rc_smp0``, ``rc_smp1``, ``rc_smp2``, ``rc_gate``, ``rc_burst``
     - ``func_b``
     - rising edge of ``afe_b`` at its pin
     - 0.075, 0.475
     -
   * - ``res_valid``, ``res_data``
     - ``func_a``, ``func_b``
     - mean arrival of ``core_clk``
     -
     - 0.0, 0.400
   * - ``s_axi_*``
     - ``func_a``, ``func_b``
     - mean arrival of ``aclk``
     - 0.0, 0.890
     - 0.0, 0.890
   * - every data input and output
     - ``scan_shift``
     - mean arrival of ``scan_clk``
     - 0.0, 1.0
     - 0.0, 1.0

The sample inputs are timed against the active synthesizer clock's edge at the block's
``afe`` pin, so the block's own sample tree is not part of the read channel's budget. The
other budgets count from the mean arrival of the clock at the block's own registers, so the
block's insertion delay is not part of them either, and the neighbour's registers must be
clocked in step with that arrival. In the hand-off SDCs that arrival is the clock pin of one
register:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Reference register
     - Arrival slow (ps)
     - Arrival fast (ps)
   * - ``func_a``
     - ``aclk``
     - ``u_axi_slave/bus_wdata[10]$_DFF_P_/CLK``
     - 274.2
     - 191.5
   * - ``func_a``
     - ``core_clk``
     - ``u_table_port1/flight_word[0]$_DFF_P_/CLK``
     - 294.1
     - 208.5
   * - ``func_b``
     - ``aclk``
     - ``u_axi_slave/bus_wdata[10]$_DFF_P_/CLK``
     - 274.2
     - 191.5
   * - ``func_b``
     - ``core_clk``
     - ``u_table_port1/flight_word[0]$_DFF_P_/CLK``
     - 294.1
     - 208.5
   * - ``scan_shift``
     - ``scan_clk``
     - ``u_correlator2/stage_entry[0]$_DFF_P_/CLK``
     - 293.4
     - 209.3

In a top-level run with the timing abstracts, which have no inner pins, such a budget
becomes a budget against the clock pin: the register's arrival at the corner is added to
the input delays and taken off the output delays. The abstract check does the same.

The scan inputs have no budget in the mission modes. They reach only the scan input of each
chain's first flip-flop, which ``scan_en`` low deselects, and they are bounded like the
resets. ``scan_mode`` and ``scan_en`` are held by case analysis in every mode and have no
budget.

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with
5 fF. A neighbour that drives more weakly or loads more needs the block's timing checked
again.

Scan chains
-----------

The block has eight scan chains, each within one clock tree, so no chain has a lockup latch.
``scan_mode`` high makes every test mux pass ``scan_clk``, and ``scan_en`` high makes every
scan flip-flop take its scan input and opens every clock gate. In the mission modes both are
held low, and ``scan_out`` is then low. Each chain ends in an AND with ``scan_mode`` before
its ``scan_out`` pin. Shift runs on ``scan_clk`` at 200 MHz.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Tree in shift
     - Flip-flops per chain
     - Data at ``scan_out``
   * - 0 to 4
     - ``scan_in[0]`` to ``scan_in[4]``, ``scan_out[0]`` to ``scan_out[4]``
     - ``core_clk`` tree
     - 948
     - as shifted in
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``core_clk`` tree
     - 943
     - inverted
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``aclk`` tree
     - 95
     - inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - sample clock tree
     - 420
     - as shifted in

The 6,198 scan flip-flops link each to the next from their ``QN`` output, so a chain with an
odd number of them gives its data at ``scan_out`` inverted. The core chains take the core
flip-flops in order of position from west to east, chain 6 the bus slave, and chain 7 the
sample side of the capture units and the wedge counter. The 38 flip-flops of the six reset
synchronizers and of the clock switch are in no chain. The lengths and polarities are
those that the chain trace of ``make scan-shift`` (``tests/scan/chains.py``) reads from the
hand-off netlist, and the same target simulates the shift through all eight chains.

Supply and keep-outs
--------------------

``VDD`` and ``VSS`` reach the block through M9 straps across the full core height, from
4.311 um to 97.209 um above the south edge, and the SoC grid connects to them. The last
table under Pin order gives the strap positions. The block's static drop limit of 3% of the
supply per rail (21 mV at the typical 0.7 V) counts from these straps, so the drop of the
SoC grid comes on top of it. The memories alone draw 38 mW.

The block uses every layer from M1 to M9, and M8 and M9 carry its power grid only. The LEF
abstract obstructs every layer from M1 to M9 over the whole outline, so the SoC routes no
wire across the block and reaches each signal pin from outside the edge it stands on. The
die has a margin of 4.32 um around the core with no cells, and the east edge has no pins.

Timing abstracts
----------------

Each abstract is one Liberty cell ``mondulkiri_sbd`` in a library named after its mode and
corner, for example ``mondulkiri_sbd_func_a_slow``. It holds a setup and a hold constraint
from each input with a path to a register, a clock-to-output arc for each output, and the
clock tree's earliest and latest insertion on each clock pin. Each corner's abstract is
written in a session of its own, with that corner's Liberty and parasitics only, since with
both corners loaded the fast abstract takes the slow corner's clock to output.

What they hold, and what they estimate:

* They are nominal. ``write_timing_model`` sets the derates aside while it writes, so the
  abstracts carry neither the 5% on-chip variation nor the memories' 10%. An SoC run that
  derates the abstract derates its clock-to-output arcs, but its setup and hold
  constraints are plain margins that no derate reaches.
* They see an ideal edge at every pin. The views are written from an SDC without
  ``set_driving_cell``, since ``write_timing_model`` would count the clock pin's driver
  into every arc, and the SoC's own driver comes on top. Their setup and hold
  constraints do not change with the edge at a pin, and their clock-to-output arcs follow
  the load only.
* An output's arc holds its latest arrival, so the SoC's hold check at an output reads the
  latest arrival as well, later than the block's own earliest one.
* The shift abstracts are written with ``scan_en`` free. OpenSTA passes no clock edge
  through a clock gate whose test enable is held high, which left half the outputs without
  an arc in shift.
* The memories' timing views are typical only, and the flow derates them by 10% at every
  corner, so every figure that a memory's timing reaches is an estimate, in the abstracts as
  in the sign-off. No port path that the abstract check times starts or ends at a memory
  pin, so the port arcs reach the memories only through the clock tree, which takes each
  memory clock pin's load from the typical view.

The table gives, for each mode, corner and port group, how much more slack the abstract
reads than the flat block as signed off, both with the drivers, loads and derates of the
hand-off SDC (in scan_shift with ``scan_en`` free). Most of it comes from the derates on
the paths inside the block, and at the outputs' hold from the latest arrival. An SoC run
with the abstracts must keep this much in hand at the block's ports, or time those ports
with the flat block. A negative figure means that the abstract reads less slack.

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - func_a, slow / fast (ps)
     - func_b, slow / fast (ps)
     - scan_shift, slow / fast (ps)
   * - ``rc_*`` inputs
     - hold
     - +35.8 / +19.5
     - +36.8 / +19.5
     - +35.8 / +20.2
   * - ``rc_*`` inputs
     - setup
     - +39.2 / +20.6
     - +38.0 / +20.5
     - +40.2 / +21.8
   * - ``res_*`` outputs
     - hold
     - +39.5 / +21.8
     - +39.5 / +21.8
     - +39.7 / +21.8
   * - ``res_*`` outputs
     - setup
     - +2.6 / +1.3
     - +2.6 / +1.3
     - +3.1 / +1.3
   * - ``s_axi_*`` inputs
     - hold
     - +19.0 / +10.3
     - +19.0 / +10.3
     - +22.6 / +13.5
   * - ``s_axi_*`` inputs
     - setup
     - +29.0 / +18.5
     - +29.0 / +18.5
     - +27.3 / +15.9
   * - ``s_axi_*`` outputs
     - hold
     - +18.9 / +12.6
     - +18.9 / +12.6
     - +16.1 / +9.4
   * - ``s_axi_*`` outputs
     - setup
     - +2.5 / -0.9
     - +2.5 / -0.9
     - +5.9 / +2.5
   * - ``scan_in``
     - hold
     - no budget
     - no budget
     - +23.6 / +16.5
   * - ``scan_in``
     - setup
     - no budget
     - no budget
     - +29.6 / +19.6
   * - ``scan_out``
     - hold
     - no budget
     - no budget
     - +24.4 / +14.6
   * - ``scan_out``
     - setup
     - no budget
     - no budget
     - +5.8 / +2.4

Abstract check
~~~~~~~~~~~~~~

``make abstract-check`` (``scripts/abstract_check.py``) times each abstract in a wrapper
with one instance of the block against the flat block with its parasitics, at every port
budget of its mode and corner, and compares the setup and the hold slack of each port. A
budget against a reference register becomes, in the wrapper, a budget against the clock pin
moved by that register's arrival in the flat block. Both views are timed as the abstract is
written, at nominal delays with an ideal edge at every pin, and in scan_shift with
``scan_en`` free. At an output the abstract's hold check is expected to read later by the
spread between the flat block's latest and earliest arrivals there, and the check takes
that spread off first.

What is left is the port's own wire at an output. The abstract's clock-to-output table
follows the load on the port buffer, but not all of the delay of the wire between the
buffer and the pin, which the abstract takes without the 5 fF at the pin. In the eleventh
run's final layout that wire took at most 1.35 ps into 5 fF, so the abstract could not miss
more than that at an output. Inputs have no such term. The tolerance is 1.5 ps on every port, the
longest port wire rounded up. A difference beyond it at any port fails the check, and so
does a port that has a timed path in one view only, a session that fails, or a line that
the script cannot read.

The check also runs on a bad input, a copy of the func_a slow abstract in which
``tests/cases/abstract_bad_arc.py`` makes the rising clock-to-output delay of ``res_valid``
5 ps longer. It must fail there, at that port.

On the final database every port group passed in every mode and corner, 56 in all. The
table gives the largest difference from the flat block after the hold spread, and the
largest hold spread that the check took off at an output. On the bad input the check failed
at ``res_valid`` alone, by 4.34 ps in setup, and passed the other seven groups.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Groups passed
     - Largest difference at an input (ps)
     - Largest difference at an output (ps)
     - Largest hold spread at an output (ps)
   * - ``func_a``
     - slow
     - 8 of 8
     - 0.01
     - 0.69
     - 43.8
   * - ``func_a``
     - fast
     - 8 of 8
     - 0.01
     - 0.70
     - 24.0
   * - ``func_b``
     - slow
     - 8 of 8
     - 0.01
     - 0.69
     - 43.8
   * - ``func_b``
     - fast
     - 8 of 8
     - 0.01
     - 0.70
     - 24.0
   * - ``scan_shift``
     - slow
     - 12 of 12
     - 0.01
     - 0.69
     - 43.2
   * - ``scan_shift``
     - fast
     - 12 of 12
     - 0.01
     - 0.69
     - 23.6

Pin order
---------

The tables below are generated by ``scripts/pin_order.py`` from the floorplan database
(``openroad -python -exit -no_splash -threads 1 scripts/pin_order.py
build/flow/2_floorplan.odb OUT.rst``, run on the flow scripts of the revision that holds
this text). The same script on the final database gives the same tables. Along each edge the
buses follow the order of the port list, and the bits of each bus run in ascending order. A
table row gathers neighbouring bits of one bus.

North edge, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Layer
     - Offset (um)
   * - ``afe_a``
     - 1
     - M5
     - 177.360
   * - ``afe_b``
     - 1
     - M5
     - 177.744
   * - ``rc_burst[0]`` to ``rc_burst[2]``
     - 3
     - M5
     - 178.128 to 178.896
   * - ``rc_gate[0]`` to ``rc_gate[2]``
     - 3
     - M5
     - 179.280 to 180.048
   * - ``rc_smp0[0]`` to ``rc_smp0[15]``
     - 16
     - M5
     - 180.432 to 186.192
   * - ``rc_smp1[0]`` to ``rc_smp1[15]``
     - 16
     - M5
     - 186.576 to 192.336
   * - ``rc_smp2[0]`` to ``rc_smp2[15]``
     - 16
     - M5
     - 192.720 to 198.480

South edge, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Layer
     - Offset (um)
   * - ``res_data[0]`` to ``res_data[47]``
     - 48
     - M5
     - 155.664 to 173.712
   * - ``res_valid``
     - 1
     - M5
     - 174.096
   * - ``s_axi_araddr[0]`` to ``s_axi_araddr[15]``
     - 16
     - M5
     - 174.480 to 180.240
   * - ``s_axi_arprot[0]`` to ``s_axi_arprot[2]``
     - 3
     - M5
     - 180.624 to 181.392
   * - ``s_axi_arready``
     - 1
     - M5
     - 181.776
   * - ``s_axi_arvalid``
     - 1
     - M5
     - 182.160
   * - ``s_axi_awaddr[0]`` to ``s_axi_awaddr[15]``
     - 16
     - M5
     - 182.544 to 188.304
   * - ``s_axi_awprot[0]`` to ``s_axi_awprot[2]``
     - 3
     - M5
     - 188.688 to 189.456
   * - ``s_axi_awready``
     - 1
     - M5
     - 189.840
   * - ``s_axi_awvalid``
     - 1
     - M5
     - 190.224
   * - ``s_axi_bready``
     - 1
     - M5
     - 190.608
   * - ``s_axi_bresp[0]`` to ``s_axi_bresp[1]``
     - 2
     - M5
     - 190.992 to 191.376
   * - ``s_axi_bvalid``
     - 1
     - M5
     - 191.760
   * - ``s_axi_rdata[0]`` to ``s_axi_rdata[31]``
     - 32
     - M5
     - 192.144 to 204.048
   * - ``s_axi_rready``
     - 1
     - M5
     - 204.432
   * - ``s_axi_rresp[0]`` to ``s_axi_rresp[1]``
     - 2
     - M5
     - 204.816 to 205.200
   * - ``s_axi_rvalid``
     - 1
     - M5
     - 205.584
   * - ``s_axi_wdata[0]`` to ``s_axi_wdata[31]``
     - 32
     - M5
     - 205.968 to 217.872
   * - ``s_axi_wready``
     - 1
     - M5
     - 218.256
   * - ``s_axi_wstrb[0]`` to ``s_axi_wstrb[3]``
     - 4
     - M5
     - 218.640 to 219.792
   * - ``s_axi_wvalid``
     - 1
     - M5
     - 220.176

West edge, south to north
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Layer
     - Offset (um)
   * - ``aclk``
     - 1
     - M4
     - 68.595
   * - ``aclk_rst_n``
     - 1
     - M4
     - 68.979
   * - ``core_clk``
     - 1
     - M4
     - 69.363
   * - ``core_rst_n``
     - 1
     - M4
     - 69.747
   * - ``scan_clk``
     - 1
     - M4
     - 70.131
   * - ``scan_en``
     - 1
     - M4
     - 70.515
   * - ``scan_in[0]`` to ``scan_in[7]``
     - 8
     - M4
     - 70.899 to 73.587
   * - ``scan_mode``
     - 1
     - M4
     - 73.971
   * - ``scan_out[0]`` to ``scan_out[7]``
     - 8
     - M4
     - 74.355 to 77.043

Supply pins, west to east
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Layer
     - Width (um)
     - Centres (um)
     - Pitch (um)
   * - ``VDD``
     - 17
     - M9
     - 1.600
     - 8.480 to 354.080
     - 21.600
   * - ``VSS``
     - 17
     - M9
     - 1.600
     - 6.480 to 352.080
     - 21.600

