# Setup repair after placement

# Repair setup before detailed placement
# The top's paths are mostly wire between units that the floorplan sets far
# apart, and the stock flow repairs setup only after the clock tree. Repair
# here gives the placed figures that the floorplan and the RTL are judged by.
repair_timing_helper -setup -skip_last_gasp
