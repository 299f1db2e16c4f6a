# SETTINGS OF RELEASE 1.5, read by flow/setup.tcl
# Release 1.5 takes 1.3's place on the card, so its pins stand where 1.0's pin table has them. Every
# other setting is the 900 MHz releases' own.
set ::pin_table views/plover_spw_pins.csv
