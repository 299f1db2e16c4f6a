# SETTINGS OF RELEASE 1.6, read by flow/setup.tcl, flow/floorplan_area.tcl and scripts/check_floorplan.tcl
# The area derivative lays out release 1.5's netlist again at 900 MHz in the card's smaller slot.
# The outline and the macro arrangement are derived in the plan's section Release 1.6 outline.

# OUTLINE
# 3,755 sites by 62 units of eight rows, so that macros flush with the north edge stay on the M4
# tracks. The die of 207.090 x 138.240 um holds 28,628 um2 at 1.498 to 1.
set ::outline_core {202.770 133.920}
set ::outline_margin 2.16
set ::utilization_max 70.0

# MACROS
# Page-buffer pairs, head banks and chain banks keep 1.0's band order, orientation and spacing along
# the north edge, shifted east by the room that the narrower core leaves. The transpose banks stand
# side by side in the strip, flush with the south edge, as a facing pair around a pin channel under
# the channel of page-buffer pair 0/1.
set ::band_east_room 12.0
set ::strip_macros {u_transpose?u_bank0?u_mem u_transpose?u_bank1?u_mem}
set ::macro_facing {
  u_transpose?u_bank0?u_mem east  u_transpose?u_bank1?u_mem west
  u_lz?u_copy0?u_mem east  u_lz?u_copy1?u_mem west  u_lz?u_copy2?u_mem east  u_lz?u_copy3?u_mem west
  u_lz?u_head0?u_mem east  u_lz?u_head1?u_mem east  u_lz?u_head2?u_mem west  u_lz?u_head3?u_mem west
  u_lz?u_chain0?u_mem east u_lz?u_chain1?u_mem east u_lz?u_chain2?u_mem west u_lz?u_chain3?u_mem west
}
set ::north_flush 8
set ::facing_pairs {
  u_transpose?u_bank0?u_mem u_transpose?u_bank1?u_mem
  u_lz?u_copy0?u_mem u_lz?u_copy1?u_mem u_lz?u_copy2?u_mem u_lz?u_copy3?u_mem
  u_lz?u_head0?u_mem u_lz?u_head2?u_mem u_lz?u_chain0?u_mem u_lz?u_chain2?u_mem
}

# PINS
# Each port keeps its 1.0 edge, order and layer from 1.0's pin table. The west and east pins are
# spread over the strip in proportion to their 1.0 places, two M4 tracks apart at the least, and
# south pins beyond the new width move west by the die's change in width.
set ::pin_order views/plover_spw_pins.csv
set ::pin_spacing_tracks 2

# HOLD REPAIR
# Hold repair keeps 15 ps of setup in hand, as the grade's does. Without it, in run r46 the
# clock-tree stage padded the column input paths with up to eight buffers, to +72.3 ps of hold at
# FF, and sign-off read -12.2 ps of setup at SS from col_data[15], where the flow's own timing, with
# its port budgets taken on its own parasitics, read +1.8 ps.
set ::hold_options {-setup_margin 15}
