# Manakin-RSP reference, ihp-sg13g2: timing before layout, read after the func SDC

# Reset tree
# The synchronized clk reset drives about 1,100 reset pins from the bypass mux
# of its synchronizer. Layout builds a tree for it, as for the clock, and the
# reference is never placed, so we time it as an ideal network like its ideal
# clocks. Synthesis leaves the net unbuffered, and a tree of its making could
# only be timed on fan-out estimates. The line stands apart from the func SDC
# because sign-off refuses an ideal net in a mode's constraints.
set_ideal_network [get_pins u_clk_reset.u_bypass/X]
