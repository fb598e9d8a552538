# Clock trunk: each branch tap driven from the clock root at its scheduled time

source [file join [file dirname [info script]] clock_procs.tcl]

set block [ord::get_db_block]
set mux [$block findInst u_clocks.u_core_mux.u_cell]
set root_net [[$mux findITerm X] getNet]

# Clock root
# The mux and every root driver sit next to the clk_core pin, so that
# clkbuf_16 cells drive the long wires and the mux only its neighbours.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr {max([$core xMin], min([$core xMax], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
set root_y [expr {max([$core yMin], min([$core yMax] - [[$mux getMaster] getHeight], [$pin_box yMin]))}]
set ::clock_root [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]
$mux setLocation [expr {$root_x - [[$mux getMaster] getWidth] / 2}] $root_y

# Trunk
# Each tap gets a clkbuf_16 at the root, and repeaters on the way where the
# wire would load one stage with more than 0.42 pF (about 1.9 mm of met3). The wire
# runs down from the north edge first, then across, as the channels do, and
# routes on met3 and met4 with the other clock nets. The trunk nets keep the
# default rule: with double spacing, global routing stopped on them twice
# (GRT-0183, heap underflow) in the log block's channel and once in an
# incremental reroute of the schedule (runs t5 and t6).
set trunk_load 0.42
set branch_names [lsort [lmap net [$block getNets] {
  expr {[regexp {^clock_(.*)_tap$} [$net getName] -> name] ? $name : [continue]}
}]]
set ::clock_chains [dict create]
set ::clock_loads [dict create]
set ::clock_tap_points [dict create]
set ::clock_drivers [dict create]
set repeaters 0
foreach branch $branch_names {
  dict set ::clock_chains $branch {}
  set tap [$block findNet clock_${branch}_tap]
  if {[$tap getFirstOutput] ne "NULL"} {
    utl::error FLW 976 "Branch $branch has a driven tap net"
  }
  set loads [lmap iterm [$tap getITerms] {expr {[$iterm isInputSignal] ? [sink_of $iterm] : [continue]}}]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $loads {lindex $sink 1}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $loads {lindex $sink 2}]] / [llength $loads]}]
  dict set ::clock_loads $branch [lmap sink $loads {lindex $sink 0}]
  dict set ::clock_tap_points $branch [list $x $y]
  lassign $::clock_root root_x root_y
  set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
  set stages [expr {max(1, int(ceil(($length * $::clock_wire_cap + 0.01) / $trunk_load)))}]

  # Repeaters at even steps along the wire, the last one nearest the tap
  set net $tap
  for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
    set along [expr {$length * $stage / $stages}]
    set down [expr {abs($y - $root_y)}]
    if {$along <= $down} {
      set point [list $root_x [expr {$root_y + ($y > $root_y ? $along : -$along)}]]
    } else {
      set point [list [expr {$root_x + ($x > $root_x ? 1 : -1) * ($along - $down)}] $y]
    }
    set cell [clock_cell $::clock_driver_master clock_${branch}_trunk$stage {*}$point]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect [[$cell findITerm X] getNet]
      }
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block clock_${branch}_trunk${stage}_in]
    $net setSigType CLOCK
    [$cell findITerm A] connect $net
    incr repeaters
  }
  set output [root_cell $::clock_driver_master clock_${branch}_driver $root_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  odb::dbNet_destroy $net
  dict set ::clock_drivers $branch [[$block findInst clock_${branch}_driver] findITerm A]
}
utl::info FLW 972 "Trunk: [llength $branch_names] root drivers, $repeaters repeaters"

# Schedule
set ::clock_branch_names $branch_names
set ::clock_sinks [clock_sinks_of $branch_names]
clock_rounds tree

# Root tier
# After the first schedule, every tap that waits three delay cells or more
# moves its first cell from the mux onto one clkbuf_16 next to it, and the
# schedule runs again. The mux then drives only the taps that set the flat
# mean, those close to it, and the tier. With all 44 first cells on it, the
# mux drove 0.18 pF in 0.62 ns at ss with a 0.47 ns edge (run r4), and that
# edge slowed every driver behind it. A tap behind the tier takes its delay
# out of its own cells, so the steps near the mean stay one cell fine.
set tier_taps {}
foreach branch $branch_names {
  if {[llength [dict get $::clock_chains $branch]] >= 3} {
    lappend tier_taps $branch
  }
}
if {[llength $tier_taps]} {
  set tier_net [root_cell $::clock_buffer_master clock_root_tier $root_net]
  foreach branch $tier_taps {
    set input [[lindex [dict get $::clock_chains $branch] 0] findITerm A]
    $input disconnect
    $input connect $tier_net
  }
  utl::info FLW 973 "Root tier: [llength $tier_taps] taps behind clock_root_tier ([join $tier_taps {, }])"
  clock_rounds tier
}
