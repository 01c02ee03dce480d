# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Register copies for fan-out are kept apart in synthesis (see synth_keep.tcl).
export SYNTH_CANONICALIZE_TCL = $(KERRIA_FLOW)/synth_keep.tcl
export ABC_CLOCK_PERIOD_IN_PS = 941

# The inversion unit's static schedule is a read-only table of 256 x 108 bits, which maps
# to logic. Every writable store of that size is an SRAM macro.
export SYNTH_MEMORY_MAX_BITS = 32768
