source [file join [file dirname [info script]] common.sdc]

# sample clock
# The B input of the switch's output gate is held low so that only afe_a reaches the sample tree.
# The switch's synchronizers and enable flip-flops keep both clocks and stay timed as crossings.
set_case_analysis 0 [get_pins u_switch/u_clock_or/B]

source [file join [file dirname [info script]] mission.sdc]

# read channel
# Against afe_a at its pin, so the sample tree's insertion delay counts against the budget.
set sample_inputs [get_ports {rc_smp0[*] rc_smp1[*] rc_smp2[*] rc_gate[*] rc_burst[*]}]
set_input_delay -clock afe_a -max 380 $sample_inputs
set_input_delay -clock afe_a -min 60 $sample_inputs
