# core_clk and aclk
# aclk is core_clk divided by two at the SoC with rising edges aligned, so the pair is timed as synchronous.
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name aclk -period 1777.8 [get_ports aclk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -setup 53.3 [get_clocks aclk]

# sample clocks
create_clock -name afe_a -period 1000 [get_ports afe_a]
create_clock -name afe_b -period 1250 [get_ports afe_b]
set_clock_uncertainty -setup 30 [get_clocks afe_a]
set_clock_uncertainty -setup 37.5 [get_clocks afe_b]

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]

set_clock_uncertainty -hold 8 [all_clocks]

# crossings
# These clock pairs are asynchronous and meet only in two-stage synchronizers or in words held stable behind
# a synchronized toggle. Each path keeps a bound of one capture period, so a crossing that skips its synchronizer
# still shows. Clock groups are not used because they would hide such paths.
foreach {launch capture} {
  core_clk afe_a
  core_clk afe_b
  afe_a core_clk
  afe_b core_clk
  afe_a afe_b
  afe_b afe_a
  scan_clk afe_a
  scan_clk afe_b
  afe_a scan_clk
  afe_b scan_clk
} {
  set period [get_property [get_clocks $capture] period]
  # asynchronous pair: setup bounded by one capture period without clock latency, no hold relation
  set_max_delay $period -from [get_clocks $launch] -to [get_clocks $capture] -ignore_clock_latency
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Each capture unit's count of fields read to their end crosses into its sample clock in Gray code and can step in
# consecutive core_clk cycles. Its bits must reach the first synchronizer stage within one core_clk period of one
# another for every sampled value to be a count that was held, so they are bound well inside that period.
set_max_delay 600 -from [get_cells u_capture*/release_gray*] -to [get_cells u_capture*/u_sync_release/stage1_q*] \
  -ignore_clock_latency

# resets
# Both resets are asserted asynchronously and released through reset synchronizers, so they carry no input delay.
# Bound them to one core_clk period from the pin instead.
set_max_delay 888.9 -from [get_ports {core_rst_n aclk_rst_n}] -ignore_clock_latency
# asynchronous reset input: no hold relation to any clock
set_false_path -hold -from [get_ports {core_rst_n aclk_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they are derated by 10% at every corner.
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_128x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
