source [file join [file dirname [info script]] common.sdc]

# sample clock
# The A input of the switch's output gate is held low so that only afe_b reaches the sample tree.
# The switch's synchronizers and enable flip-flops keep both clocks and stay timed as crossings.
set_case_analysis 0 [get_pins u_switch/u_clock_or/A]

source [file join [file dirname [info script]] mission.sdc]

# read channel
# Against afe_b at its pin, so the sample tree's insertion delay counts against the budget.
set sample_inputs [get_ports {rc_smp0[*] rc_smp1[*] rc_smp2[*] rc_gate[*] rc_burst[*]}]
set_input_delay -clock afe_b -max 475 $sample_inputs
set_input_delay -clock afe_b -min 75 $sample_inputs
