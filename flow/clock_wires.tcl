# TREE WIRE ESTIMATE
# The tree is built and repaired on the wires that its upper nets will be routed as: M6 and
# M7 at three times the width (clock_trunk rule), about a third of the platform's M6 and M7
# resistance and 0.24 fF/um. The registers' own nets route on M2 and M3 but are short.
set_wire_rc -clock -resistance 4.07e-3 -capacitance 0.24
