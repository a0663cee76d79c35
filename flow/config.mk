export DESIGN_NAME  := mondulkiri_sbd
# Results repeat exactly only at one thread count, so it is pinned here for every stage.
export FLOW_THREADS := 14
export FLOW_DIR     := build/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# kit views
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
kit_libs = $(foreach vt,$(1),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(2)_nldm_211120.lib.gz INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  OA_$(vt)_$(2)_nldm_211120.lib.gz SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(2)_nldm_220123.lib))

export MACRO_NAMES  := fakeregfile_64x64 fakeram_256x64 fakeram7_128x64 fakeram_256x128
export MACRO_LIBS   := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
export MACRO_LEFS   := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SLOW_LIBS    := $(call kit_libs,LVT RVT SLVT,SS) $(MACRO_LIBS)
export FAST_LIBS    := $(call kit_libs,LVT RVT SLVT,FF) $(MACRO_LIBS)

# synthesis
# Flops and clock cells are SLVT and the logic LVT or RVT, which keeps SLVT near the flop share.
export VERILOG_FILES   ?= $(addprefix rtl/,$(notdir $(shell jq -r '.files[]' design.json)))
export SYNTH_PERIOD_PS := 888.9
export FLOP_LIB        := $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
export LOGIC_LIBS      := $(call kit_libs,LVT RVT,SS)
export DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
export TIE_LOW_CELL    := TIELOx1_ASAP7_75t_L L
export TIE_HIGH_CELL   := TIEHIx1_ASAP7_75t_L H
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF     := 3.898

# floorplan
# The outline is frozen with the RTL at 53% starting utilization (375.84 x 101.52 um die), so the
# core keeps its size when the cell count moves; the floorplan check holds the utilization within a point.
export CORE_UTILIZATION := 0.53
export CORE_WIDTH       := 367.2
export CORE_HEIGHT      := 92.88
export DIE_MARGIN       := 4.32
export PLACE_SITE       := asap7sc7p5t
export MACRO_HALO       := 2.16
export MACRO_CHANNEL    := 18.0
export PIN_PITCH        := 0.384
export PIN_LAYER_NS     := M5
export PIN_LAYER_WE     := M4
export TAP_CELL         := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE     := 25

# scan
export SCAN_CHAINS      := 8
export SCAN_SKIP        := *reset_sync* u_switch/u_sync_* u_switch/enable_*

# placement
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export PLACE_DENSITY     := 0.62
export CLOCK_WIRE_LAYER  := M5
export PORT_BUFFER       := BUFx4_ASAP7_75t_R
export TIE_SEPARATION    := 5

# clock tree
# Every clock buffer is SLVT, and clock wires are estimated on M5 and M6. The clock nets' extracted figures
# (22.2 ohm/um, 0.153 fF/um) made the builder's tree longer (doc/plan.rst, Wire parasitics).
export REPAIR_MODE       := func_a
export CLOCK_TREE_LAYERS := M5 M6
export MIN_CLOCK_LAYER   := M4
export CTS_ROOT_BUFFER   := BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS       := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS          :=
# A clock gate with more registers than this is split by location before the trees are built (flow/cts.tcl).
# At global route, with 48 against none: core_clk insertion 253.3 against 284.7 ps, skew 61.3 against 78.7 ps.
export ICG_SPLIT_SINKS   := 48
export MACRO_CLOCK_PINS  := clk wclk rclk
export MACRO_CLOCK_BUFFER := BUFx12f_ASAP7_75t_SL
# core_clk trunk (flow/trunk.tcl). CORE_CLK_TRUNK = 0 builds the stock tree from the clock pin instead, as in
# the fourth routed run.
export CORE_CLK_TRUNK    := 1
# M6 at 0.160 um, the narrowest width of the kit's M6 width table
# (0.032, 0.160, 0.288 ... um) that is at least twice the minimum, and twice the minimum spacing. Its own RC
# per um: the platform's M6 resistance scaled by 0.032/0.160; the capacitance is an estimate for the wider wire.
export TRUNK_TAPS        := 6
export TRUNK_BUFFER      := BUFx24_ASAP7_75t_SL
# The centre buffer drives the 227 um spine and six taps (48.5 fF extracted): as a BUFx16f it took 69.5 ps and
# gave the taps a 47 ps input slew in the fifth run.
export TRUNK_SPINE_BUFFER := BUFx24_ASAP7_75t_SL
export TRUNK_TAP_BUFFER  := BUFx16f_ASAP7_75t_SL
export TRUNK_DELAY_BUFFER := BUFx4_ASAP7_75t_SL
export TRUNK_TAP_SIZES   := BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
export TRUNK_BALANCE_HALF_STEP_PS := 14
export TRUNK_LAYER       := M6
export TRUNK_WIDTH_UM    := 0.160
export TRUNK_SPACING_UM  := 0.064
export TRUNK_BAND_GCELLS := 3
export TRUNK_RES_PER_UM  := 2.372E-03
export TRUNK_CAP_PER_UM  := 2.5E-01
# The aclk aim on the placement estimate: 42 ps for the stock tree, read from its second routed run in a
# clock report that timed without wire parasitics; 15 ps with the trunk, whose core_clk side is corrected
# by the trunk's own RC. Both trees then read aclk 87 ps from core_clk at the slow corner (limit 40).
ifeq ($(CORE_CLK_TRUNK),1)
export ACLK_BALANCE_PS   := -40
else
export ACLK_BALANCE_PS   := 42
endif
export ACLK_BALANCE_HALF_STEP_PS := 10
export ACLK_DELAY_BUFFER := BUFx4_ASAP7_75t_SL
export SHIFT_BALANCE_PS  := 20
# aclk against core_clk in shift (flow/shift_hold.tcl), on the placement estimate: a routed gap of about +10 ps
export SHIFT_ACLK_BALANCE_PS := -30
export SETUP_MARGIN_PS   := 25
export HOLD_MARGIN_PS    := 10
# The routed ECO repairs shift hold again on extracted parasitics at ECO_HOLD_MARGIN_PS, so the tree stage aims
# at the same margin. At 20 ps, 3,833 of its 4,806 buffers went on chain neighbours needing 4.5 to 6.3 ps.
export SHIFT_HOLD_MARGIN_PS := 12
export TNS_END_PERCENT   := 100

# global routing
export ROUTING_ADJUSTMENT := 0.25

# detailed routing
export DETAIL_ROUTE_THREADS := 14

# routed ECO (flow/eco.tcl)
# Hold in the shift mode is repaired once more on the routed database's extracted parasitics. The margin
# covers the difference between this view and sign-off's on the fifth run's one miss (scan_in[7] to
# u_capture0/field_beats[6]/SI): +2.2 ps here, -3.6 ps at sign-off's slow corner.
export ECO_MODE           := scan_shift
# the mission mode in which aclk is read against core_clk before the shift-mode session
export ECO_FUNC_MODE      := func_a
# At 12 ps the twelfth run's register paths read 6.0 ps or more at sign-off (u_capture2/ack_toggle), under the
# plan's hold margin of 8 ps; 14 ps covers that spread.
export ECO_HOLD_MARGIN_PS := 14
# tester inputs in shift are repaired as if they arrived this much earlier (flow/eco.tcl): sign-off read
# scan_in[7] 11.3 ps under this view in the twelfth run, against the plan's hold margin of 8 ps
export ECO_INPUT_HOLD_MARGIN_PS := 10
# one BUFx4 delay buffer on a test mux's scan input, routed (fifth run: 21.7 to 23.3 ps)
export ECO_BALANCE_STEP_PS := 22
# core_clk tree buffers taken out or resized on the extracted view (flow/eco_measure.tcl): at most this many
# moves, tried ones included, each keeping the skew within ECO_TREE_SKEW_PS and setup and hold slack at or above the lower of their value
# before and these floors
export ECO_TREE_MOVES := 60
# the latest core_clk arrival aimed at: the specification's 350 ps less 20 ps, since a removed buffer's moved
# loads are timed without their wire until routed, and the moves off detours come after; a branch read at 338.8 ps
# here came out at 348.7 ps in the clock report, and scan_clk reads about 5 ps after core_clk
export ECO_TREE_TARGET_PS := 330
export ECO_TREE_SKEW_PS := 70
# a tree buffer or clock gate whose input pin adds more than this to the wire from its driver to its loads' centre
# is moved into their box (flow/eco.tcl)
export ECO_TREE_DETOUR_UM := 5
export ECO_TREE_SETUP_PS := 5
export ECO_TREE_HOLD_PS := 5
# slew and capacitance repaired this many percent inside their limits on the extracted view
export ECO_SLEW_MARGIN := 5
# register clock pins held to this slew at the slow corner, which reads above the typical corner's on every
# clock pin where the wire sets the slew, 2 ps inside the specification's 60 ps at typical; a pin over it gets a
# copy of its leaf buffer (flow/eco.tcl)
export ECO_CLOCK_SLEW_PS := 58
# and a register clock pin farther than this from its leaf driver gets one whatever its slew reads: the nearest
# pins over 58 ps in a trial of this ECO stood 59 um and more from their leaf (flow/eco.tcl)
export ECO_CLOCK_REACH_UM := 55
# Nets routed again after the ECO: all, or changed (those whose connections or cells changed). In the twelfth
# run changed left 916 violations after two passes and then stopped on a pin without an access point.
export ECO_REROUTE := all

# hold on sign-off's extraction after the routed ECO (flow/hold_swap.tcl): paths under this margin get their
# launching register swapped to a slower threshold voltage, while the worst setup stays at or above the lower of
# its value before and HOLD_SWAP_SETUP_PS (the plan's setup margin)
export HOLD_SWAP_MARGIN_PS := 8
export HOLD_SWAP_SETUP_PS := 15

# fill and stream
export FILL_CELLS      := FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export CELL_GDS        := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY := fake.*
