# kdet constraints for placement, clock tree and routing
# The functional constraints with scan_en and test_mode left free, so that
# repair also sees the shift paths and the test_mode reset bypass.
set ::kdet_test_pins_free 1
source [file join [file dirname [info script]] kdet_func.sdc]
