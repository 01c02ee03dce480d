# SETUP MARGIN
# Detailed routing took 63 ps of setup from the triangle operand paths of run 4 against the
# global route's estimate, so timing repair at global route aims above zero by this margin.
set ::env(SETUP_SLACK_MARGIN) $::env(KERRIA_GRT_SETUP_MARGIN)
