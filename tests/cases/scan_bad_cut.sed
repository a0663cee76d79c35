# deliberate test bug: the scan input of one register file flop is tied low, which cuts its chain in two
/u_csr\/rate_applied\$_SDFF_PP0_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
