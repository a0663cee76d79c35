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

Read channel
------------

The read channel's pins stand in one row of 21.1 um at the middle of the north edge, above
the capture buffers. ``afe_a`` and ``afe_b`` come first from the west, then the burst tags,
the burst gates and the three sample words.

Both synthesizer clocks must run continuously. A rate switch ends only on edges of both
clocks, and the sample domain leaves reset on the sample clock. The block selects the
active clock itself at a zone change.

The sample inputs are launched by the active synthesizer clock and timed against its edge
at the block's ``afe`` pin. The block's own sample tree is therefore not part of the read
channel's budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Reference
     - Input delay, min and max (ns)
   * - ``rc_smp0``, ``rc_smp1``, ``rc_smp2``, ``rc_gate``, ``rc_burst``
     - ``func_a``
     - rising edge of ``afe_a`` at its pin
     - 0.060, 0.380
   * - ``rc_smp0``, ``rc_smp1``, ``rc_smp2``, ``rc_gate``, ``rc_burst``
     - ``func_b``
     - rising edge of ``afe_b`` at its pin
     - 0.075, 0.475

The maximum is the latest time after the reference edge at which an input may still
change, and the minimum is the earliest.

Servo controller
----------------

The servo controller's pins stand in one row of 64.5 um at the middle of the south edge.
The result port comes first from the west and the AXI4-Lite channels follow it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Reference
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - ``res_valid``, ``res_data``
     - ``func_a``, ``func_b``
     - ``core_clk``
     -
     - 0.0, 0.400
   * - ``s_axi_*``
     - ``func_a``, ``func_b``
     - ``aclk``
     - 0.0, 0.890
     - 0.0, 0.890

These delays count from the mean arrival of the clock at the block's own port registers,
so the block's insertion delay is not part of them. The servo controller's registers must
be clocked in step with that arrival. A maximum output delay is the time that the servo
controller may take from the pin to its register, setup included. A minimum of zero means
that an output changes no earlier than the reference edge, and that an input may change
from that edge on.

Clocks, resets and test
-----------------------

The west pins stand in one row of 8.4 um, centred on the free edge above the south-west
table memories.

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

``core_rst_n`` and ``aclk_rst_n`` are active low. Each can be asserted and released at any
time, since the block releases it through reset synchronizers of its own. The constraints
bound the path from each reset pin to its synchronizers to one ``core_clk`` period, and the
pins have no input delay and no hold check. ``core_rst_n`` resets the core, the sample
domain and the capture units, and ``aclk_rst_n`` the bus slave. What each reset does at the
ports is given in the Mondulkiri-SBD interface, section Resets.

.. list-table::
   :header-rows: 1

   * - Pins
     - Mission modes
     - Scan shift
   * - ``scan_mode``
     - held at 0
     - held at 1, so every clock root takes ``scan_clk``
   * - ``scan_en``
     - held at 0
     - 1 while shifting
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``scan_out`` low
     - chains on the ``core_clk`` tree
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``scan_out`` low
     - chain on the ``aclk`` tree
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``scan_out`` low
     - chain on the sample clock tree

In ``scan_shift`` every data input and every output has a budget of 0.0 ns minimum and
1.0 ns maximum against ``scan_clk``, with the same reference as the servo controller's
ports. The scan inputs have no budget in the mission modes.

Drivers and loads
-----------------

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with
5 fF. A neighbour that drives more weakly or loads more needs the block's timing checked
again.

Supply
------

``VDD`` and ``VSS`` reach the block through M9 straps across the full core height, from
4.311 um to 97.209 um above the south edge, and the SoC grid connects to them. The block
uses every layer from M1 to M9, and M8 and M9 carry its power grid only. The block's static
drop limit of 3% of the supply per rail (21 mV at the typical 0.7 V) counts from these straps, so the drop
of the SoC grid comes on top of it. The memories alone draw 38 mW. The last table under
Pin order gives the strap positions.

Pin order
---------

The tables below are generated by ``scripts/pin_order.py`` from the floorplan database
(``openroad -python -exit -no_splash -threads 1 scripts/pin_order.py
build/flow/2_floorplan.odb OUT.rst``, run on the flow scripts of the revision that holds
this text). Along each edge the buses follow the order of the port list, and the bits of
each bus run in ascending order. A table row gathers neighbouring bits of one bus.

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

