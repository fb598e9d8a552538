# Procedures and settings of the top's clock tree, shared by the tree step
# and the global route

source [file join [file dirname [info script]] clock_schedule.tcl]
set ::clock_schedule $clock_schedule
set ::clock_corners {slow ss_100C_1v60 fast ff_n40C_1v95}
set ::partition_flop_count [lindex $::env(SCAN_BLOCK_FLOPS) 1]
set ::clock_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::clock_driver_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::clock_delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
if {![info exists ::clock_cell_delay]} {
  set ::clock_cell_delay 0.2
}
set ::clock_routed 0

# Wire is counted as on met3, where clock nets route (0.215 fF/um). A routed
# leaf net of run t4 came out at 1.58 times the estimate with its antenna
# diodes, and three leaves broke the 150 ps limit at tt, so leaves
# are cut with 1.3 times the wire.
set ::clock_wire_cap 0.000215
set ::clock_route_factor 1.3

proc pin_cap {iterm} {
  set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists ::clock_pin_caps($name)]} {
    set lib_pin [lindex [get_lib_pins */$name] 0]
    set ::clock_pin_caps($name) [get_property $lib_pin capacitance]
  }
  return $::clock_pin_caps($name)
}

# A sink is {iterm x y}, in microns
proc sink_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Wire of a net from a driver in the middle of its points, in microns
proc net_wire {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  return [expr {max($width + $height, 0.6 * sqrt($count * $width * $height) + 0.3 * ($width + $height))}]
}

# Pins plus the wire from a driver in the middle, the wire scaled by a
# factor for routing
proc group_load {sinks {factor 1.0}} {
  set load [expr {$factor * [net_wire $sinks] * $::clock_wire_cap}]
  foreach sink $sinks {
    set load [expr {$load + [pin_cap [lindex $sink 0]]}]
  }
  return $load
}

# Halves across the longer side until every part fits under the limit, or
# until every part has at most the given count
proc cut_sinks {sinks limit {count 0} {factor 1.0}} {
  if {[llength $sinks] == 1 || ($count ? [llength $sinks] <= $count : [group_load $sinks $factor] <= $limit)} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set ordered [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $ordered] / 2}]
  return [concat [cut_sinks [lrange $ordered 0 $half-1] $limit $count $factor] \
            [cut_sinks [lrange $ordered $half end] $limit $count $factor]]
}

# A point outside every macro and partition, for a clock cell. A cell placed
# inside one was moved by legalization to wherever a site was free.
proc free_point {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x [expr {max([ord::dbu_to_microns [$core xMin]] + 5, min([ord::dbu_to_microns [$core xMax]] - 15, $x))}]
  set y [expr {max([ord::dbu_to_microns [$core yMin]] + 5, min([ord::dbu_to_microns [$core yMax]] - 5, $y))}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[ord::dbu_to_microns [$box xMin]] - 10}]
    set y0 [expr {[ord::dbu_to_microns [$box yMin]] - 10}]
    set x1 [expr {[ord::dbu_to_microns [$box xMax]] + 10}]
    set y1 [expr {[ord::dbu_to_microns [$box yMax]] + 10}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                   [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# A clock buffer at a point, driving a new net
proc clock_cell {master name x y} {
  set block [ord::get_db_block]
  lassign [free_point $x $y] x y
  set cell [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
  $cell setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] [ord::microns_to_dbu $y]
  $cell setPlacementStatus PLACED
  return $cell
}

# Offset target of a branch at a corner: a group's taps share its target
proc branch_target {branch corner} {
  set group [regsub {\d+$} $branch {}]
  if {[string match partition* $branch] || ![dict exists $::clock_schedule $group]} {
    return 0.0
  }
  return [dict get $::clock_schedule $group $corner]
}

# A clock cell next to the clock root
proc root_cell {master name input_net} {
  lassign $::clock_root x y
  set cell [clock_cell $master $name $x $y]
  [$cell findITerm A] connect $input_net
  return [[$cell findITerm X] getNet]
}

# Delay cells of a branch: a positive count adds cells, a negative one takes
# cells away again. The first cell stands at the root in front of the
# branch's driver, so that the mux drives a clkbuf_2 input in place of a
# clkbuf_16 one: the mux took 0.75 ns into 36 drivers and 0.4 ns into few.
# The others stand next to the tap's loads at the far end of the trunk, where
# they have room: stacked at the root, legalization spread them out and their
# wires made each one slower by a third. A partition's cells all stay at the
# root, because a clkbuf_2 at its clock pin would drive the partition's root
# buffers with a 0.75 ns edge. ::clock_chains holds each branch's
# cells from the root on.
proc change_delay {branch count} {
  set block [ord::get_db_block]
  for {set step 0} {$step < abs($count)} {incr step} {
    set cells [dict get $::clock_chains $branch]
    if {[string match partition* $branch] || ![llength $cells] || ($count < 0 && [llength $cells] == 1)} {
      set loads [list [dict get $::clock_drivers $branch]]
      lassign $::clock_root x y
    } else {
      set loads [dict get $::clock_loads $branch]
      lassign [dict get $::clock_tap_points $branch] x y
    }
    set net [[lindex $loads 0] getNet]

    # Once the nets are routed, the resizer puts the cell in, so that the
    # router hears of it: a cell made here had no pin access at the global
    # route (DRT-0073).
    if {$count > 0 && $::clock_routed} {
      set name clock_${branch}_delay[incr ::clock_delay_count($branch)]
      lassign [free_point $x $y] x y
      # insert_buffer appends a number to the name, so the chain's number is
      # closed by an underscore. A renamed cell was lost to the router's
      # incremental update (DRT-0297).
      insert_buffer -buffer_cell [$::clock_delay_master getName] -location [list $x $y] -buffer_name ${name}_ \
        -load_pins [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}]
      set cell [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
      dict lappend ::clock_chains $branch $cell
      utl::info FLW 970 [format "Delay cell %s at (%.1f, %.1f) for %d loads of %s" [$cell getName] $x $y [llength $loads] $branch]
      continue
    }
    if {$count > 0} {
      set cell [clock_cell $::clock_delay_master clock_${branch}_delay[incr ::clock_delay_count($branch)] $x $y]
      [$cell findITerm A] connect $net
      set new_net [[$cell findITerm X] getNet]
      dict lappend ::clock_chains $branch $cell
    } else {
      if {![llength $cells]} {
        # A tap behind the root tier that needs less delay than the tier
        # gives goes back onto the mux
        set input [dict get $::clock_drivers $branch]
        set tier [[$input getNet] getFirstOutput]
        if {!$::clock_routed && $tier ne "NULL" && [[$tier getInst] getName] eq "clock_root_tier"} {
          $input disconnect
          $input connect [[[$block findInst u_clocks.u_core_mux.u_cell] findITerm X] getNet]
          utl::info FLW 974 "Tap $branch leaves the root tier"
        }
        return
      }
      set cell [lindex $cells end]
      dict set ::clock_chains $branch [lrange $cells 0 end-1]
      set new_net [[$cell findITerm A] getNet]

      # Once the nets are routed, the resizer takes the cell out, so that
      # the router hears of it: destroying it here crashed the legalizer's
      # update of the routes.
      if {$::clock_routed} {
        remove_buffers [list [$cell getName]]
        continue
      }
    }
    foreach load $loads {
      $load disconnect
      $load connect $new_net
    }
    if {$count < 0} {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
    }
  }
}

# Late arrival of the rising clk_core edge at a pin, by scene
proc scene_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ clk_core \^} [$path tag] -> scene]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $scene] || $time > [dict get $found $scene]} {
        dict set found $scene $time
      }
    }
  }
  $paths finish
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Earliest and latest flop of the partition's own tree at a scene, from its
# timing view. The view gives them without the SDC's 5% late derate, which
# flat timing adds, and at the partition's own input edge. In run r4's flat
# timing both ends lay 6% above the view's figures behind the top's leaf
# buffer (0.804 and 1.076 ns against 0.747 and 1.019 at ss, 0.311 and 0.388
# against 0.292 and 0.369 at ff).
set ::partition_view_factor 1.06
proc partition_view_range {scene} {
  if {[info exists ::clock_partition_range($scene)]} {
    return $::clock_partition_range($scene)
  }
  foreach file $::env([string toupper $scene]_LIB_FILES) {
    if {[string match ctp_partition_* [file tail $file]]} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      set values {}
      foreach kind {min max} {
        set pattern [string map [list KIND $kind] {KIND_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"}]
        if {[regexp $pattern $text -> value]} {
          lappend values [expr {1.05 * $::partition_view_factor * $value}]
        }
      }
      if {[llength $values] == 2} {
        set ::clock_partition_range($scene) $values
        return $values
      }
    }
  }
  utl::error FLW 975 "No partition clock tree delays in the $scene libraries"
}

# Mean insertion of the partition's own tree at a scene. Its gated flops, 59%
# of them, sit a stage deeper than the others, so the mean lies at 0.63 of
# the range (0.975 ns at ss and 0.363 ns at ff in run r4).
proc partition_insertion {scene} {
  lassign [partition_view_range $scene] first last
  return [expr {$first + 0.63 * ($last - $first)}]
}

# The branch whose driver a clock pin's tree starts at
proc branch_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^clock_(.*)_driver$} [$inst getName] -> branch]} {
      return $branch
    }
    set iterm [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
# Clock pins of each branch, found by walking up the clock cells to its driver
proc clock_sinks_of {branch_names} {
  set_propagated_clock [all_clocks]
  set sinks [dict create]
  foreach branch $branch_names {
    dict set sinks $branch {}
  }
  set sram_clocks [lmap pin [get_pins -hierarchical */clk0] {
    expr {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}
  }]
  set partition_pins [lmap pin [get_pins -hierarchical */clk_core] {
    expr {[get_property [get_cells -of_objects $pin] ref_name] eq "ctp_partition" ? $pin : [continue]}
  }]
  set seen [dict create]
  foreach pin [concat [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] $sram_clocks $partition_pins] {
    set name [get_full_name $pin]
    # The SRAMs' second port is tied off
    if {[string match */clk1 $name] || [dict exists $seen $name] || [get_property [get_cells -of_objects $pin] is_clock_gate]} {
      continue
    }
    dict set seen $name 1
    set branch [branch_of $pin]
    if {$branch eq ""} {
      utl::error FLW 977 "Clock pin $name reaches no branch driver"
    }
    dict lappend sinks $branch $pin
  }
  dict for {branch pins} $sinks {
    if {![llength $pins]} {
      utl::error FLW 977 "No clock sinks found for $branch"
    }
  }
  return $sinks
}

# Mean late arrival of each branch at each scene, partitions with their own tree
proc branch_means {sinks} {
  sta::worst_slack_cmd max
  set means {}
  dict for {branch pins} $sinks {
    set values {}
    foreach pin $pins {
      dict for {scene time} [scene_arrivals $pin] {
        dict lappend values $scene $time
      }
    }
    dict for {scene times} $values {
      set value [mean $times]
      if {[string match partition* $branch]} {
        set value [expr {$value + [partition_insertion $scene]}]
      }
      dict set means $scene $branch $value
    }
  }
  return $means
}

# Flat mean over the top's registers and the partitions' flops
proc flat_mean {means scene sinks} {
  set total 0.0
  set count 0
  dict for {branch pins} $sinks {
    if {[dict exists $::clock_schedule [regsub {\d+$} $branch {}]]} {
      continue
    }
    set weight [expr {[string match partition* $branch] ? $::partition_flop_count : [llength $pins]}]
    set total [expr {$total + $weight * [dict get $means $scene $branch]}]
    incr count $weight
  }
  return [expr {$total / $count}]
}
# 1 for a tap whose driver or first delay cell hangs on the root tier
proc behind_tier {branch} {
  set cells [dict get $::clock_chains $branch]
  set input [expr {[llength $cells] ? [[lindex $cells 0] findITerm A] : [dict get $::clock_drivers $branch]}]
  set driver [[$input getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [[$driver getInst] getName] eq "clock_root_tier"}]
}

# Schedule
# Every branch but the two groups runs at the flat mean, and each group at its
# offset from it. A branch is delayed by clkbuf_2 cells; the latest branch
# sets the mean, and the others wait for it. The delay of a cell is measured
# on the cells put in, and a few rounds settle each branch within 0.6 of a
# cell at ss. cts_post.tcl runs the rounds again after legalization, which
# moves the cells and their wires, and global_route_post.tcl once more on the
# global routes, whose wires the tree step could only estimate.
proc clock_rounds {stage {parasitics placement} {max_rounds 6}} {
  set corners $::clock_corners
  set sinks $::clock_sinks
  set branch_names $::clock_branch_names
  set visited [dict create]
  set settled 0
  for {set round 1} {1} {incr round} {
    estimate_parasitics -$parasitics
    set means [branch_means $sinks]
    foreach {scene corner} $corners {
      set flat [flat_mean $means $scene $sinks]
      dict set means $scene flat $flat
      set line [format "Clock round %d %s at %s: flat mean %.3f, offsets:" $round $stage $scene $flat]
      foreach branch $branch_names {
        append line [format " %s %+.3f" $branch [expr {[dict get $means $scene $branch] - $flat}]]
      }
      utl::info FLW 978 $line
    }
    if {$settled} {
      break
    }

    # Delay that each branch needs at ss, and how far the worst is from its time
    set flat [dict get $means slow flat]
    set needs [dict create]
    set error 0.0
    foreach branch $branch_names {
      set need [expr {$flat + [branch_target $branch ss_100C_1v60] - [dict get $means slow $branch]}]
      dict set needs $branch $need
      set error [expr {max($error, abs($need))}]
    }
    set state [lmap branch $branch_names {llength [dict get $::clock_chains $branch]}]
    dict set visited $state $error

    # A branch takes cells away before the others wait for it: the common
    # shift is the least that lets every branch reach its time.
    set cell_delay $::clock_cell_delay
    set shift [tcl::mathfunc::max {*}[lmap {branch need} $needs {
      set late [expr {-([llength [dict get $::clock_chains $branch]] + [behind_tier $branch]) * $cell_delay - $need}]
      expr {$late > 0.6 * $cell_delay ? $late : min($late, 0.0)}
    }]]
    set changes {}
    dict for {branch need} $needs {
      # A change of less than 0.6 cells would only swap one error for another
      set count [expr {round(($need + $shift) / $cell_delay)}]
      if {$count && abs($need + $shift) > 0.6 * $cell_delay} {
        dict set changes $branch $count
      }
    }
    if {![dict size $changes] || $round > $max_rounds} {
      break
    }

    # A cell often moves a branch by more than its error, and two states can
    # then follow each other for ever. The schedule goes back to the better of
    # the states seen and stops there.
    set next [lmap branch $branch_names length $state {
      expr {max(0, $length + ([dict exists $changes $branch] ? [dict get $changes $branch] : 0))}
    }]
    if {[dict exists $visited $next]} {
      set best $state
      dict for {seen seen_error} $visited {
        if {$seen_error < [dict get $visited $best]} {
          set best $seen
        }
      }
      set changes {}
      foreach branch $branch_names length $state wanted $best {
        if {$wanted != $length} {
          dict set changes $branch [expr {$wanted - $length}]
        }
      }
      set settled 1
      if {![dict size $changes]} {
        break
      }
    }
    utl::info FLW 979 "Clock round $round $stage: delay cells [join [dict map {branch count} $changes {format %s%+d $branch $count}] {, }]"

    dict for {branch count} $changes {
      change_delay $branch $count
    }

    # On global routes, the new cells are legalized and their nets routed
    # before the next round measures them, as the flow does after a repair
    if {$parasitics eq "global_routing"} {
      global_route -start_incremental
      detailed_placement
      global_route -end_incremental
    }

    # Cell delay at ss, from the longest chain of cells next to a tap
    set longest {}
    dict for {branch cells} $::clock_chains {
      if {![string match partition* $branch] && [llength $cells] > [llength $longest]} {
        set longest [lrange $cells 1 end]
      }
    }
    if {[llength $longest] > 1 && $parasitics eq "placement"} {
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set first [dict get [scene_arrivals [get_pins [[lindex $longest 0] getName]/A]] slow]
      set last [dict get [scene_arrivals [get_pins [[lindex $longest end] getName]/A]] slow]
      set ::clock_cell_delay [expr {($last - $first) / ([llength $longest] - 1)}]
    }
  }

  # Schedule report
  set report [open $::env(REPORTS_DIR)/4_clock_schedule_$stage.rpt w]
  puts $report [format "%-6s %-18s %9s %9s %9s %7s %7s" scene branch mean offset target delays sinks]
  foreach {scene corner} $corners {
    set flat [dict get $means $scene flat]
    foreach branch $branch_names {
      set value [dict get $means $scene $branch]
      puts $report [format "%-6s %-18s %9.3f %+9.3f %+9.3f %7d %7d" $scene $branch $value [expr {$value - $flat}] \
                      [branch_target $branch $corner] [llength [dict get $::clock_chains $branch]] \
                      [llength [dict get $sinks $branch]]]
    }
  }
  close $report
}

# The clock state of a later step, from the names that the tree step gave:
# drivers clock_BRANCH_driver, delay cells clock_BRANCH_delayN in the order
# of their numbers, and the tap's loads behind the last trunk or delay cell.
proc clock_state_from_db {} {
  set block [ord::get_db_block]
  set mux [$block findInst u_clocks.u_core_mux.u_cell]
  lassign [$mux getLocation] x y
  set ::clock_root [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set branches {}
  set chains [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_(.*)_driver$} $name -> branch]} {
      lappend branches $branch
      dict set ::clock_drivers $branch [$inst findITerm A]
    } elseif {[regexp {^clock_(.*)_delay(\d+)(_\d+)?$} $name -> branch number]} {
      dict lappend chains $branch [list $number $inst]
      set ::clock_delay_count($branch) [expr {max($number, [info exists ::clock_delay_count($branch)] ? $::clock_delay_count($branch) : 0)}]
    }
  }
  set ::clock_branch_names [lsort $branches]
  foreach branch $::clock_branch_names {
    set cells {}
    if {[dict exists $chains $branch]} {
      set cells [lmap entry [lsort -integer -index 0 [dict get $chains $branch]] {lindex $entry 1}]
    }
    dict set ::clock_chains $branch $cells

    # Follow the trunk from the driver to the tap's loads
    set inst [$block findInst clock_${branch}_driver]
    while {1} {
      set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }]
      set next [lindex $loads 0]
      if {[llength $loads] == 1 && [regexp "^clock_${branch}_(trunk|delay)\\d+(_\\d+)?\$" [[$next getInst] getName]]} {
        set inst [$next getInst]
        continue
      }
      break
    }
    if {[string match partition* $branch]} {
      set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }]
    }
    dict set ::clock_loads $branch $loads
    set points [lmap iterm $loads {lrange [sink_of $iterm] 1 2}]
    dict set ::clock_tap_points $branch [list \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  }
  set ::clock_sinks [clock_sinks_of $::clock_branch_names]
}
