# FLOORPLAN
# The outline is frozen with the RTL. flow/outline.tcl derived the core from the floorplan
# database of the frozen RTL at 54% and 3:2, and floorplan.tcl takes it as given.
export KERRIA_UTILIZATION = 54
export KERRIA_ASPECT = 1.5
export KERRIA_CORE_MARGIN = 2.16
export KERRIA_CORE_SIZE = 240.624 160.380
export PRE_FLOORPLAN_TCL = $(KERRIA_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(KERRIA_FLOW)/scan_replace.tcl
export IO_CONSTRAINTS = $(KERRIA_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(KERRIA_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(KERRIA_FLOW)/pdn.tcl
