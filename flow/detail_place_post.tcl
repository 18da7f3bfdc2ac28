# ==============================================================================
# detail_place_post.tcl  Setup repair on the placed design
# ==============================================================================

# The flow repairs only slew and load before the clock tree. The follower's
# hop loop (link SRAM read, claim lookup, next address back to the SRAM) is
# 100 ps short in LVT after placement, so setup is repaired here, with SLVT
# allowed on the loop's cells, and the result legalized again.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement
check_placement -verbose

# Repair buffers and the rebuilt scan flops come without supply connections
global_connect
