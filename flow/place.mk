# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(KERRIA_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(KERRIA_FLOW)/place_checks.tcl
export KERRIA_SCAN_CHAINS = 32
export KERRIA_SCAN_CHAIN_LIMIT = 500
export KERRIA_SCAN_BUFFER = BUFx2_ASAP7_75t_L

# REPAIR MARGINS
# Slew and capacitance are repaired to 80% of their limits in every stage, because the
# routed enable nets of the gate clones came out up to 12% slower than estimated.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
