r02: the flow's checks on bad inputs
=====================================

The flow through global placement must stop on four kinds of fault, and the
floorplan check must stop on a layout that breaks the floorplan. Each stage
was fed one bad input, built from the committed scripts and constraints of r01
with a single change, and run with the same command line that make uses.
Every run ended non-zero.

.. list-table::
   :header-rows: 1

   * - fault
     - bad input
     - stage
     - exit
   * - unconstrained endpoint
     - ``column.sdc`` without ``col_data[*]`` in the input delays
     - floorplan
     - 2
   * - constraint that matches nothing
     - ``set_false_path -from [get_ports col_unknown]`` added to ``column.sdc``
     - floorplan, synthesis
     - 2, 2
   * - macro overlap
     - lane channel set to -5 um
     - floorplan
     - 2
   * - macro off the track grid
     - page-buffer copy 0 lowered by 12 nm
     - floorplan
     - 2
   * - unconnected supply
     - no global connection for VSS
     - power grid
     - 2
   * - macro turned away from its logic
     - placed DEF with copy 1 in MY instead of R0
     - floorplan check
     - 1
   * - M9 straps off the bump sites
     - placed DEF of r03 (see r06)
     - floorplan check
     - 1

What each run printed:

::

   [ERROR STA-9760] check_setup: 128 input port(s) missing set_input_delay, first col_data[0].

   [ERROR STA-0366] port 'col_unknown' not found. Near it: col_ready col_valid col_tag[0].
   ERROR: [SDC-002] .../column.sdc:10: get_ports: nothing is named col_unknown

   [ERROR MPL-0041] Couldn't place u_lz.u_copy1.u_mem. Found overlap with other macros: u_lz.u_copy0.u_mem.

   floorplan: u_lz.u_copy0.u_mem is off the M4 track grid

   pdn: TAP_TAPCELL_ROW_274_4_5103/VSS is on no supply net
   pdn: 40624 supply pins are unconnected

   check_floorplan: FAIL u_lz.u_copy1.u_mem in MY does not face its pins west
   check_floorplan: 1 violations

Note that the first two faults are also caught by the stage's own
``check_setup`` report and by the router's refusal of unmatched names, so
each has two guards. The overlap is refused by macro placement before the
floorplan's own overlap check runs. The check on pin edges reads the pin side
from the macro LEF, so a memory with pins on another edge needs no change to
the script.

A core shifted by 10 nm off the row grid was refused when the floorplan was
initialized (IFP-0028), before any macro was placed.
