# SETUP MARGIN
# Detailed routing took 63 ps of setup from the triangle operand paths of run 4 against the
# global route's estimate, so timing repair at global route aims above zero by this margin.
set ::env(SETUP_SLACK_MARGIN) $::env(KERRIA_GRT_SETUP_MARGIN)
# CLOCK LAYERS
# The trunk and the tree nets above the registers route on M6 and M7, whose resistance is
# about 40% below that of M4 and M5. The global router gives this range to the clock nets
# that drive no register.
set_routing_layers -signal M2-M7 -clock M6-M7
