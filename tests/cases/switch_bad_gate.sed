# deliberate test bug: afe_a's gate in the switch is held open, so afe_a reaches the sample clock in mode B as well
/u_switch\/u_clock_and_a /,/;/ s/\.B([^)]*)/.B(1'b1)/
