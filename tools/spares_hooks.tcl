# A new pin that the router cannot reach stops detailed_route with DRT-0073. The spare-cell stage
# catches it, moves the pin's group to its next candidate and routes again, so the error is handled.
check_run -handled DRT-0073

# Cells named by the router's DRT-0073 lines that the stage log gained since the last call
set ::unreachable_offset 0
proc unreachable_cells {log} {
  flush stdout
  set file [open $log]
  seek $file $::unreachable_offset
  set text [read $file]
  set ::unreachable_offset [tell $file]
  close $file
  set cells {}
  foreach {-> cell} [regexp -all -inline {DRT-0073\] No access point for ([^/ ]+)/} $text] {
    lappend cells $cell
  }
  return [lsort -unique $cells]
}
