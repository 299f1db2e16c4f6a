# SETTINGS OF RELEASE 1.7, the 1 GHz grade of release 1.5, read by flow/setup.tcl
# Release 1.7 lays out release 1.5's sources again at a 1.0 ns core clock in the 1.0 outline. It
# starts from the 1 GHz grade's settings of release 1.4 (plan, section Release 1.7 grade), held here
# in a file of its own so that 1.4's layout keeps its stamps.

# Flip-flops and clock buffers stay RVT, so that threshold voltage is spent on the logic of the
# failing cones alone.
set ::sequential_vt R
# Clock gates may take LVT, never SLVT. LVT gates have 41 to 54 ps of enable setup at SS against 57
# to 67 ps in RVT, which the chain banks' gate enables need; the column input gates stand near the
# root of the tree, where SLVT would add leakage for no path.
set ::clock_gate_vts {R L}
# Hold repair keeps 15 ps of setup slack in hand, so that it pads no path into a setup miss.
set ::hold_options {-setup_margin 15}
# Release 1.7 takes the grade's place on the card, so its pins stand where 1.0's pin table has them.
set ::pin_table views/plover_spw_pins.csv
