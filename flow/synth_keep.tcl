# Register copies made for fan-out carry a keep attribute on their signal. Marking the flops
# that drive such a signal keeps opt_merge from folding the copies back into one register.
yosys select -set copies w:* a:keep %i %ci1:+\[Q\] t:\$*dff* %i
yosys setattr -set keep 1 @copies
yosys select -clear
