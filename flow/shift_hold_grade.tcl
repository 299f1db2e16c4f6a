# SHIFT-MODE HOLD OF RELEASE 1.7
# Release 1.5's shift-mode hold stage (flow/shift_hold.tcl), run with its own hold margin and a
# slew repair.
# That stage times the shift mode alone and pads each endpoint within 15 ps of hold there. In the
# first layout of release 1.7 (run r33) it padded 39 of the column unit's b_beat registers, which
# held 6.9 to 15 ps of shift-mode hold at FF, with a buffer each, and took their functional setup
# from the ECO's +12.5 ps to -24.5 ps, since at 1.0 ns the column input paths have no room for a
# buffer. The margin covers the gap between the layout's own hold figures and sign-off's: on the
# same column-unit endpoints of release 1.5, sign-off's shift-mode hold at FF read 0.1 to 1.2 ps
# less than the stage's own report (run r32). At 5 ps, the first layout of the mended sources padded
# eleven b_beat registers that held 2.4 to 4.9 ps, and the buffer took col_data[43] to -4.4 ps of
# functional setup at sign-off (run r36), so r38 padded within 1.5 ps. Since the ECO stage takes the
# column input paths to SLVT, their shift-mode hold at FF is above 10 ps, and at 1.5 ps a scan_en
# path to an SE pin that the stage padded once read -3.8 ps at sign-off (run r42). The grade
# therefore pads within 5 ps.
set shift_hold_margin 5.0

# The stage also repairs slew in the shift mode, keeping it 10% inside its limit. The other stages
# hold scan_en at 0, so none of them sees the slew of the scan-enable tree, and in run r42 sign-off
# read 0.3355 ns at SS against a limit of 0.32 ns at rebuffer539/A and six SE pins of that tree.
set slew_margin 10

set stage [file join [file dirname [info script]] shift_hold.tcl]
set handle [open $stage]
set script [read $handle]
close $handle
if {[regsub -all -line {^set margin 15\.0$} $script "set margin $shift_hold_margin" script] != 1} {
  error "shift_hold_grade: the margin line of $stage was not found once"
}
if {[regsub -all -line {^global_route -start_incremental$} $script "&\nrepair_design -slew_margin $slew_margin" script] != 1} {
  error "shift_hold_grade: the line that starts incremental routing was not found once in $stage"
}
eval $script
