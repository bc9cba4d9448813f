# setup repair at placement
# The stock flow repairs setup only after the clock tree. One bounded pass here
# takes repair_design's weak fanout buffers off the critical paths, so that the
# placed figures show what is left for the RTL.
repair_timing -setup -repair_tns 20 -skip_last_gasp -verbose
