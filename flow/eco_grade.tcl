# ECO STAGE OF RELEASE 1.7
# Release 1.5's ECO stage (flow/eco.tcl), with three steps before its repair and a setup margin in it.
# Repair sizes clock gates into the kit's DC kinds, whose enable setup at SS is 74 to 94 ps against
# 40 to 55 ps in the plain kinds, and it never sizes a gate back. At 1.0 ns the column input gates'
# enables arrive 720 ps after the clock outside, and the gates stand near the root of the tree, so
# ICGx8DC gates and three cells of enable logic after col_valid left them up to 37 ps short (run
# r36). Each DC gate within the margin of its enable's setup therefore takes the plain gate of its
# flavour with the most drive (ICGx5), whose gated clock drives a buffer of the tree. The cells of
# the column input paths take SLVT, and an enable from an input port that is still within the
# margin is split on that input. The repair and reroute of the stage follow as in release 1.5.
set gate_step {
# DC GATES ON LATE ENABLES
set swapped 0
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $setup_margin] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] ne "ENA"} continue
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^ICGx[0-9p]+DC_ASAP7_75t_([RL])$} $master -> flavour]} continue
  replace_cell $cell ICGx5_ASAP7_75t_$flavour
  puts "eco_grade: [get_full_name $cell] $master to ICGx5_ASAP7_75t_$flavour, enable slack [get_property $path slack]"
  incr swapped
}
puts "eco_grade: $swapped clock gates swapped"

# COLUMN INPUT PATHS IN SLVT
# The column unit's registers sit early in the tree at SS and late at FF against the mean arrival
# that the port budgets count from, so their inputs need hold delay at FF that setup at SS pays for
# about twice over. In run r38 the flow's hold buffers on those paths left 12 of them short of setup
# at sign-off. Per ps of delay at FF, SLVT costs the least at SS (BUFx2 21.1 ps at SS for 11.1 ps at
# FF, against 33.0 for 15.0 in RVT), so every cell from a column input to its first register takes
# SLVT here, and the repair then pads these paths for hold as it pads the rest.
set column_cells {}
foreach path [find_timing_paths -from [get_ports col_*] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(.*)_ASAP7_75t_[RL]$} [get_property $cell ref_name] -> base]
        && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} {
      dict set column_cells [get_full_name $cell] ${base}_ASAP7_75t_SL
    }
  }
}
# The stage keeps SLVT out of its repair, so the flavour is freed for the swap alone.
unset_dont_use {*_ASAP7_75t_SL}
dict for {name master} $column_cells {
  replace_cell [get_cells $name] $master
}
set_dont_use {*_ASAP7_75t_SL}
keep_sequential_vt
puts "eco_grade: [dict size $column_cells] cells of the column input paths to SLVT"

# ENABLES LATE FROM AN INPUT PORT
# An enable within the setup margin on a path from an input port through AND, OR, AO and OA cells
# is split on that input: the path's cells are copied once with the input at 1 and once at 0, and an
# AO21 gives the enable as input & copy(1) | copy(0). The cells are positive unate in the input, so
# copy(0) implies copy(1), and the input then passes one cell. Originals left without loads go.
proc split_on_input {path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  set start [lindex $pins 0]
  if {[$block findBTerm $start] eq "NULL" || [llength $pins] < 6} { return 0 }
  set buffer [$block findITerm [lindex $pins 1]]
  if {$buffer eq "NULL" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} { return 0 }
  # the port's own buffer, then the cells up to the gate
  set chain {}
  for {set index 3} {$index + 1 < [llength $pins]} {incr index 2} {
    set in_pin [$block findITerm [lindex $pins $index]]
    set out_pin [$block findITerm [lindex $pins [expr {$index + 1}]]]
    if {$in_pin eq "NULL" || $out_pin eq "NULL" || [$in_pin getInst] ne [$out_pin getInst]} { return 0 }
    lappend chain [list [$in_pin getInst] [[$in_pin getMTerm] getName]]
  }
  set gate_pin [$block findITerm [lindex $pins end]]
  if {![llength $chain] || $gate_pin eq "NULL"} { return 0 }
  foreach link $chain {
    set master [[[lindex $link 0] getMaster] getName]
    if {![regexp {^(AND[2-5]|OR[2-5]|AO[0-9]+|OA[0-9]+)x} $master]} { return 0 }
  }
  set first [lindex [lindex $chain 0] 0]
  set input_net [[$first findITerm [lindex [lindex $chain 0] 1]] getNet]
  set last [lindex [lindex $chain end] 0]
  set flavour [lindex [split [[$last getMaster] getName] _] end]
  set place [$last getLocation]
  set name [$last getName]
  set outputs {}
  foreach value {1 0} tie {TIEHIx1 TIELOx1} tie_pin {H L} {
    set tie_inst [odb::dbInst_create $block [$db findMaster ${tie}_ASAP7_75t_R] eco_split_${name}_tie$value]
    set previous [odb::dbNet_create $block eco_split_${name}_tie${value}_net]
    [$tie_inst findITerm $tie_pin] connect $previous
    $tie_inst setLocation {*}$place
    $tie_inst setPlacementStatus PLACED
    set step 0
    foreach link $chain {
      set cell [lindex $link 0]
      set copy [odb::dbInst_create $block [$cell getMaster] eco_split_${name}_$value$step]
      foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set term [[$iterm getMTerm] getName]
        if {$term eq [lindex $link 1]} {
          [$copy findITerm $term] connect $previous
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm $term] connect [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
          set previous [odb::dbNet_create $block eco_split_${name}_net$value$step]
          [$copy findITerm $term] connect $previous
        }
      }
      $copy setLocation {*}$place
      $copy setPlacementStatus PLACED
      incr step
    }
    lappend outputs $previous
  }
  set join [odb::dbInst_create $block [$db findMaster AO21x2_ASAP7_75t_$flavour] eco_split_${name}_join]
  set enable [odb::dbNet_create $block eco_split_${name}_enable]
  [$join findITerm A1] connect $input_net
  [$join findITerm A2] connect [lindex $outputs 0]
  [$join findITerm B] connect [lindex $outputs 1]
  [$join findITerm Y] connect $enable
  $join setLocation {*}$place
  $join setPlacementStatus PLACED
  $gate_pin disconnect
  $gate_pin connect $enable
  foreach link [lreverse $chain] {
    set cell [lindex $link 0]
    set loads 0
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
      }
    }
    if {$loads > 0} break
    set nets {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    odb::dbInst_destroy $cell
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
  }
  puts "eco_grade: [get_full_name [get_property $path endpoint]] split on $start, [llength $chain] cells copied twice"
  return 1
}

# In run r38 the stage split only enables below 0 ps, and col_valid reached u_col_in.u_cg_a's
# enable through two cells with +4.3 ps in the layout's own timing and -1.1 ps at sign-off.
set enables {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $setup_margin] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] eq "ENA"} { lappend enables [get_full_name $pin] }
}
set split 0
foreach enable_pin $enables {
  set path [find_timing_paths -to [get_pins $enable_pin] -path_delay max]
  if {[llength $path] && [get_property $path slack] < $setup_margin} {
    incr split [split_on_input $path]
  }
}
puts "eco_grade: $split enables split on their input"

}

# Setup repair also keeps 10 ps in hand. It otherwise stops at 0 ps, and in the same layout the
# compressor's extension length was left at +0.5 ps through R-flavour cells that LVT would speed up.
set setup_margin 10.0

set stage [file join [file dirname [info script]] eco.tcl]
set handle [open $stage]
set script [read $handle]
close $handle
set insert [string map {& \\& \\ \\\\} $gate_step]
if {[regsub -all -line {^set before \[cell_states\]$} $script "&\n$insert" script] != 1} {
  error "eco_grade: the line that records the cells before the repair was not found once in $stage"
}
if {[regsub -all -line {^repair_timing -setup$} $script "repair_timing -setup -setup_margin $setup_margin" script] != 1} {
  error "eco_grade: the setup repair line was not found once in $stage"
}
eval $script
