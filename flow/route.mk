# GLOBAL ROUTE
# Repair at global route runs at both corners with the hold margin of the tree stage, and
# antennas are repaired after it.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINAL
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(KERRIA_FLOW)/layer_rc.tcl
