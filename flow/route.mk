# GLOBAL ROUTE
# Repair at global route runs at both corners with the hold margin of the tree stage and a
# setup margin of its own (grt_pre.tcl), and antennas are repaired after it.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export PRE_GLOBAL_ROUTE_TCL = $(KERRIA_FLOW)/grt_pre.tcl
export KERRIA_GRT_SETUP_MARGIN = 40
export POST_GLOBAL_ROUTE_TCL = $(KERRIA_FLOW)/grt_post.tcl

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINAL
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(KERRIA_FLOW)/layer_rc.tcl

# ECO
# Threshold swaps on the extracted routed database, with margins for sign-off's own extraction.
# Setup is mended up to its margin where hold at the swapped cell's pins keeps its guard, and
# hold up to its margin where setup keeps its guard.
export KERRIA_ECO_SETUP_MARGIN = 5
export KERRIA_ECO_SETUP_HOLD_GUARD = 8
export KERRIA_ECO_HOLD_MARGIN = 3
export KERRIA_ECO_HOLD_SETUP_GUARD = 40

# A lane whose multiplier stages spread wider than this has the paths into its slower stages
# made faster, 14 ps inside the 94 ps of requirement 9.
export KERRIA_ECO_STAGE_SPREAD = 80

# The earliest branches of clk are slowed until they lie within this many ps of the latest
# register, 5 ps inside the specification's 80 ps of skew, for the difference between this
# stage's extraction and the final one.
export KERRIA_ECO_SKEW_GOAL = 75
