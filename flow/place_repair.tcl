# Setup repair after placement

# Repair setup only. With ideal clocks, hold padding would only fix paths
# that the clock tree is about to change.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
