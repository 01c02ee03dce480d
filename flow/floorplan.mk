# FLOORPLAN
# The outline comes from the synthesized area in floorplan.tcl, so no utilization is set here.
export KERRIA_UTILIZATION = 54
export KERRIA_ASPECT = 1.5
export KERRIA_CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(KERRIA_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(KERRIA_FLOW)/scan_replace.tcl
export IO_CONSTRAINTS = $(KERRIA_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(KERRIA_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(KERRIA_FLOW)/pdn.tcl
