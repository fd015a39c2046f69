# kdet constraints for placement, clock tree and routing
# The functional constraints with scan_en and test_mode left free, so that
# repair also sees the shift paths and the test_mode reset bypass.
set ::kdet_test_pins_free 1
source [file join [file dirname [info script]] kdet_func.sdc]

# Scan enable into chain 7
# Here the enable carries a clk budget, so once the tree is built its path
# into the reg_clk flops of chain 7 reads as a crossing against the clk
# latency. The tester settles it long before either shift edge, and the
# shift mode times those flops on their own clock.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks reg_clk] ;# flow only: enable is static around reg_clk edges

# Transition limit for repair
# Tighter than the libraries' 2.5 ns, so that repair buffers long nets before
# their delay depends on how the router detours them. At 0.75 ns the first
# repair at placement had not finished the first tenth of the nets after
# 25 minutes.
set_max_transition 1.2 [current_design]
