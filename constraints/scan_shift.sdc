source [file join [file dirname [info script]] common.sdc]

# scan shift
# scan_mode high makes every test mux pass scan_clk. The switch's flip-flops stay on afe_a and afe_b.
set_case_analysis 1 [get_ports scan_mode]
# every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# tester ports
set inputs [get_ports {rc_smp0[*] rc_smp1[*] rc_smp2[*] rc_gate[*] rc_burst[*] scan_in[*]
  s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set outputs [all_outputs]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 1000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1000 $outputs
set_output_delay {*}$outside -min 0 $outputs
