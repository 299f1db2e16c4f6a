# SYNTHESIS MARGIN OF RELEASE 1.7
# The column unit's clock gates stand near the root of the clock tree, about 115 ps ahead of the mean
# register arrival that the column budget counts from, while synthesis times them with ideal clocks.
# Synthesis therefore reads col_valid 130 ps later than the budget, so that its logic to the gate
# enables is built shallow. Layout and sign-off time it with the column budget alone.
set_input_delay -clock clk_core -max 850 [get_ports col_valid]
