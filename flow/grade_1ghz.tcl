# SETTINGS OF THE 1 GHz SPEED GRADE (release 1.4), read by flow/setup.tcl
# The plan's section Release 1.4 keeps flip-flops and clock buffers in RVT, so that threshold
# voltage is spent on the logic of the failing cones alone.
set ::sequential_vt R
# Clock gates may take LVT, never SLVT. The column stream's valid input reaches the enables of the
# column input gates, which stand near the root of the tree, within 250 ps after uncertainty, and
# in RVT that path missed by 31 ps at the layout's own timing (run r21).
set ::clock_gate_vts {R L}
# Hold repair keeps setup slack in hand: in the first layout it padded column inputs with three
# buffers each and left them 4 ps short of setup at sign-off.
set ::hold_options {-setup_margin 15}
# The grade takes 1.0's place on the card, so its pins stand where 1.0's pin table has them. The pin
# placer, left to itself, places them by the netlist's connections, which the 1.3 sources change.
set ::pin_table views/plover_spw_pins.csv
