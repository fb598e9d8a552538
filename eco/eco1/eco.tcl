# ECO 1 on release 1.1.1's final routed top: the cells of a correction (eco/eco1/delta.py's
# lists, or the first form's synthesized cones from eco/eco1/cones.py) in place of the old logic

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_START)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)
set ::run_start [clock seconds]

set ::clock_tree_built 1
read_sdc $::env(ECO1_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc step_done {name start} {
  utl::info FLW 940 [format "ECO 1 step %s: %d s" $name [expr {[clock seconds] - $start}]]
}

# Names from the netlists: the database escapes the brackets of flat names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "ECO 1: no instance $name in the start database"
  }
  return $inst
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
  }]]
}

# Snapshot of the start, for the reroute and the figures
set start_masters [dict create]
set start_locations [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_locations [$inst getName] [$inst getLocation]
}
set start_signatures [dict create]
foreach net [$block getNets] {
  dict set start_signatures [$net getName] [net_pins $net]
}

set eco_takeovers {}
source $::env(ECO1_CONES)
utl::info FLW 942 "ECO 1: [llength $eco_cells] cone cells, [llength $eco_registers] new registers, [llength $eco_changed_pins] changed pins"

# Fill comes out so that the new cells find free sites, and goes back in at the end
set start [clock seconds]
remove_fillers
step_done remove_fillers $start


# Nets of the cones
# Each synthesized net of a cone becomes a new net, and a reference to the
# start names the driver pin of the net to join.
set new_nets [dict create]
set inverters [dict create]
set tie_count 0
proc cone_net {name} {
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block "eco1_net_[dict size $::new_nets]"]
  }
  return [dict get $::new_nets $name]
}

proc start_net {reference} {
  set kind [lindex $reference 0]
  switch $kind {
    net {
      return [cone_net [lindex $reference 1]]
    }
    instance {
      set inst [find_inst [lindex $reference 1]]
      set pin [string map {[ \\[ ] \\]} [lindex $reference 2]]
      set iterm [$inst findITerm [lindex $reference 2]]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm $pin]
      }
      if {$iterm eq "NULL"} {
        utl::error FLW 943 "ECO 1: no pin [lindex $reference 2] on [lindex $reference 1]"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco1_tap_[$inst getId]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
      }
      return $net
    }
    invert {
      # A start net that has the cone's net inverted, through one inverter each
      set source [start_net [list instance {*}[lrange $reference 1 2]]]
      if {![dict exists $::inverters $source]} {
        set inverter [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__inv_2] \
          "eco1_invert_[dict size $::inverters]"]
        set net [odb::dbNet_create $::block "eco1_invert_net_[dict size $::inverters]"]
        [$inverter findITerm A] connect $source
        [$inverter findITerm Y] connect $net
        lappend ::new_insts $inverter
        dict set ::inverters $source $net
      }
      return [dict get $::inverters $source]
    }
    port {
      set bterm [$::block findBTerm [db_name [lindex $reference 1]]]
      if {$bterm eq "NULL"} {
        utl::error FLW 944 "ECO 1: no port [lindex $reference 1]"
      }
      # Past the port's input buffer, which keeps the port's own load
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm X]
        set net [$net getNet]
      }
      return $net
    }
    taken {
      # A net of the start whose driver moved to a net of its own: the new
      # logic drives it, and its wires and loads stay
      set key "[lindex $reference 1]/[lindex $reference 2]"
      if {![dict exists $::taken $key]} {
        utl::error FLW 970 "ECO 1: $key is not a taken-over driver"
      }
      return [dict get $::taken $key]
    }
    const {
      set tie [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__conb_1] "eco1_tie_$::tie_count"]
      set net [odb::dbNet_create $::block "eco1_tie_net_$::tie_count"]
      incr ::tie_count
      [$tie findITerm [expr {[lindex $reference 1] ? "HI" : "LO"}]] connect $net
      lappend ::new_insts $tie
      return $net
    }
  }
  utl::error FLW 945 "ECO 1: unknown reference $reference"
}

# Taken-over nets
# Where the change corrects a net that feeds many registers through a buffer
# tree (the staging data), the old driver moves to a new net, which the
# correction reads, and the correction drives the old net, whose buffers,
# loads and wires stay.
set start [clock seconds]
set taken [dict create]
set taken_count 0
foreach item $eco_takeovers {
  lassign $item name pin
  set iterm [[find_inst $name] findITerm $pin]
  set net [$iterm getNet]
  set fresh [odb::dbNet_create $block "eco1_old_$taken_count"]
  incr taken_count
  $iterm disconnect
  $iterm connect $fresh
  dict set taken "$name/$pin" $net
}
utl::info FLW 971 "ECO 1: $taken_count nets taken over"

# Cone cells
set new_insts {}
set cell_index 0
foreach cell $eco_cells {
  lassign $cell name master pins
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    utl::error FLW 946 "ECO 1: no master $master"
  }
  set inst [odb::dbInst_create $block $master_object "eco1_cell_$cell_index"]
  incr cell_index
  lappend new_insts $inst
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [start_net $reference]
  }
}

# New registers, as scan flops of their own size
set new_registers {}
foreach register $eco_registers {
  lassign $register name master pins twins
  regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> flop
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__s$flop] [db_name $name]]
  lappend new_insts $inst
  lappend new_registers [list $inst $twins]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [start_net $reference]
  }
}

# Changed registers take their next state from the cones
set old_nets {}
set changed_count 0
foreach changed $eco_changed_pins {
  lassign $changed name pin reference
  if {$name eq "port"} {
    utl::error FLW 947 "ECO 1: output port $pin changed, which the ECO does not handle"
  }
  set iterm [[find_inst $name] findITerm $pin]
  set net [start_net $reference]
  if {[$iterm getNet] eq $net} {
    continue
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  incr changed_count
}
utl::info FLW 948 "ECO 1: [llength $new_insts] new cells, $changed_count register pins moved to the cones"
step_done netlist $start

# Dead logic
# The old cones are swept from the nets that lost a load: a cell whose every
# output drives nothing (antenna diodes aside) goes, and then its inputs are
# looked at in turn. Registers, macros and cells without outputs stay.
proc live_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
      return 1
    }
  }
  return 0
}
set start [clock seconds]
set removed {}
set work $old_nets
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[live_loads $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst isDoNotTouch]} {
    continue
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set dead 1
  foreach iterm $outputs {
    if {[$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend work [$iterm getNet]
    }
  }
  set output_nets [lmap iterm $outputs {expr {[$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $output_nets {
    foreach iterm [$output getITerms] {
      set diode [$iterm getInst]
      lappend removed [$diode getName]
      odb::dbInst_destroy $diode
    }
    odb::dbNet_destroy $output
  }
}
utl::info FLW 949 "ECO 1: [llength $removed] cells of the old cones removed"
set stream [open $reports/eco1_removed.txt w]
puts $stream [join [lsort $removed] \n]
close $stream
step_done sweep $start


# Placement of the new cells
# Each new cell starts where its drivers and loads are: an input pin pulls it
# towards its net's driver, an output pin towards the net's loads. A few
# rounds of averaging settle cells that only meet other new cells.
set start [clock seconds]
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new $inst 1
}
set anchors [dict create]
foreach inst $new_insts {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set others {}
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![dict exists $is_new [$driver getInst]]} {
        # A net of the start can be joined anywhere along it: the pin of
        # the net nearest to the cell counts, its driver at first
        set taps [list [pin_xy $driver]]
        foreach load [$net getITerms] {
          if {$load ne $driver && ![dict exists $is_new [$load getInst]]} {
            lappend taps [pin_xy $load]
          }
        }
        lappend points [list tap $taps]
        continue
      }
      if {$driver ne "NULL"} {
        lappend others $driver
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list fixed [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend others $load
        }
      }
    }
    foreach other $others {
      if {[dict exists $is_new [$other getInst]]} {
        lappend points [list new [$other getInst]]
      } else {
        lappend points [concat fixed [pin_xy $other]]
      }
    }
  }
  dict set anchors $inst $points
}

set positions [dict create]
foreach inst $new_insts {
  set xs {}
  set ys {}
  foreach point [dict get $anchors $inst] {
    if {[lindex $point 0] eq "fixed"} {
      lappend xs [lindex $point 1]
      lappend ys [lindex $point 2]
    } elseif {[lindex $point 0] eq "tap"} {
      lassign [lindex $point 1 0] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    set core [$block getCoreArea]
    set xs [list [expr {([$core xMin] + [$core xMax]) / 2}]]
    set ys [list [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  dict set positions $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc settle {} {
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $::new_insts {
      set sx 0.0
      set sy 0.0
      set count 0
      foreach point [dict get $::anchors $inst] {
        if {[lindex $point 0] eq "fixed"} {
          lassign [lrange $point 1 2] x y
        } elseif {[lindex $point 0] eq "tap"} {
          lassign [dict get $::positions $inst] px py
          set best ""
          foreach tap [lindex $point 1] {
            lassign $tap tx ty
            set distance [expr {abs($tx - $px) + abs($ty - $py)}]
            if {$best eq "" || $distance < $best} {
              set best $distance
              set x $tx
              set y $ty
            }
          }
        } else {
          lassign [dict get $::positions [lindex $point 1]] x y
        }
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
      if {$count} {
        dict set ::positions $inst [list [expr {$sx / $count}] [expr {$sy / $count}]]
      }
    }
  }
}
settle

# Clock, reset and scan enable of the new registers
# Each takes the pins of a register of its unit with the same clock and reset,
# so that it hangs on that register's clock leaf: the leaf whose buffer lies
# nearest to where the register's logic puts it. A leaf takes at most three
# new sinks, which keeps the delay of its other sinks within a few
# picoseconds, and the register is then pulled to its leaf buffer.
proc position_distance {position inst} {
  lassign $position xa ya
  lassign [$inst getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Narrow channels between macros (under 70 um, such as the 60 um channel
# between the bunch-group block and the first partition) are the scarce
# routing of the top, so a new register takes a leaf whose buffer is not in one
# wherever a leaf is left.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_channel {x y} {
  set left ""
  set right ""
  set below ""
  set above ""
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
    if {$y >= $y0 && $y <= $y1} {
      if {$x1 <= $x && ($left eq "" || $x - $x1 < $left)} { set left [expr {$x - $x1}] }
      if {$x0 >= $x && ($right eq "" || $x0 - $x < $right)} { set right [expr {$x0 - $x}] }
    }
    if {$x >= $x0 && $x <= $x1} {
      if {$y1 <= $y && ($below eq "" || $y - $y1 < $below)} { set below [expr {$y - $y1}] }
      if {$y0 >= $y && ($above eq "" || $y0 - $y < $above)} { set above [expr {$y0 - $y}] }
    }
  }
  if {$left ne "" && $right ne "" && $left + $right < 70000} {
    return 1
  }
  if {$below ne "" && $above ne "" && $below + $above < 70000} {
    return 1
  }
  return 0
}
set leaf_added [dict create]
set chain_twins {}
foreach entry $new_registers {
  lassign $entry inst twins
  set best ""
  foreach twin $twins {
    set other [find_inst $twin]
    set leaf [[$other findITerm CLK] getNet]
    if {[dict exists $leaf_added $leaf] && [dict get $leaf_added $leaf] >= 3} {
      continue
    }
    set buffer [[$leaf getFirstOutput] getInst]
    set leaf_distance [position_distance [dict get $positions $inst] $buffer]
    lassign [$buffer getLocation] bx by
    if {[in_channel $bx $by]} {
      set leaf_distance [expr {$leaf_distance + 1000000}]
    }
    if {$best eq "" || $leaf_distance < $best_distance} {
      set best $other
      set best_distance $leaf_distance
      set best_buffer $buffer
    }
  }
  if {$best eq ""} {
    utl::error FLW 958 "ECO 1: no clock leaf left for [$inst getName]"
  }
  dict incr leaf_added [[$best findITerm CLK] getNet]
  foreach pin {CLK RESET_B SET_B SCE} {
    set own [$inst findITerm $pin]
    set theirs [$best findITerm $pin]
    if {$own ne "NULL" && $theirs ne "NULL" && [$theirs getNet] ne "NULL"} {
      $own connect [$theirs getNet]
    }
  }
  lappend chain_twins $best
  lassign [pin_xy [$best_buffer findITerm X]] x y
  set points [dict get $anchors $inst]
  set weight [expr {max(4, [llength $points])}]
  for {set copy 0} {$copy < $weight} {incr copy} {
    lappend points [list fixed $x $y]
  }
  dict set anchors $inst $points
  utl::info FLW 950 [format "ECO 1: %s clocked from %s (as %s), %.1f um from its buffer before placement" \
    [$inst getName] [[[$best findITerm CLK] getNet] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

settle

foreach inst $new_insts {
  lassign [dict get $positions $inst] x y
  $inst setOrient R0
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Legalize only the new cells, with every start cell locked
# The new cells keep two sites free on either side: packed side by side where
# their logic pulls them, they left the first trial of the correction 1,219
# routing violations after four rounds, almost all met1 and met2 shorts in
# one 50 um square at the head of the channel
proc legalize {{masters ""}} {
  if {$masters eq ""} {
    set masters $::start_masters
  }
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  set locked {}
  set padded {}
  foreach inst [$::block getInsts] {
    if {[dict exists $masters [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
      dpl::set_padding_inst $inst 2 2
      lappend padded $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
}
legalize
step_done placement $start

proc distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}
foreach entry $new_registers {
  set inst [lindex $entry 0]
  set buffer [[[$inst findITerm CLK] getNet] getFirstOutput]
  utl::info FLW 960 [format "ECO 1: %s placed %.1f um from its clock buffer" [$inst getName] \
    [expr {[distance $inst [$buffer getInst]] / 1000.0}]]
}

# Scan chain
# The new registers go into the chain behind the nearest twin whose output
# feeds exactly one scan input, in the order of a walk from it to the nearest
# next register.
set anchor ""
foreach twin $chain_twins {
  set q [$twin findITerm Q]
  set scan_loads [lmap iterm [[$q getNet] getITerms] {
    expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}
  }]
  if {[llength $scan_loads] == 1 && [llength [[$q getNet] getBTerms]] == 0} {
    set anchor $twin
    set next_scan [lindex $scan_loads 0]
    break
  }
}
if {$anchor eq ""} {
  utl::error FLW 951 "ECO 1: no register near the new ones feeds exactly one scan input"
}
set left [lmap entry $new_registers {lindex $entry 0}]
set previous $anchor
set order {}
while {[llength $left]} {
  set best [lindex $left 0]
  foreach inst $left {
    if {[distance $previous $inst] < [distance $previous $best]} {
      set best $inst
    }
  }
  set left [lsearch -all -inline -not -exact $left $best]
  [$best findITerm SCD] connect [[$previous findITerm Q] getNet]
  lappend order [$best getName]
  set previous $best
}
$next_scan disconnect
$next_scan connect [[$previous findITerm Q] getNet]
utl::info FLW 952 "ECO 1: scan chain [$anchor getName] -> [join $order { -> }] -> [[$next_scan getInst] getName]"
step_done clock_and_scan $start

# The edited netlist must equal the patched RTL's synthesis at every register
# once the new registers have their clock and reset, before any routing: the
# proof takes half a minute, and an error that only sign-off's equiv finds
# costs the whole route (trial 8 routed a netlist with 66 wrong registers)
set start [clock seconds]
write_verilog $::env(RESULTS_DIR)/6_0_eco1_netlist.v
if {[catch {exec python3 $::env(ECO1_CONES_SCRIPT) --check --start $::env(RESULTS_DIR)/6_0_eco1_netlist.v \
      --synth $::env(ECO1_SYNTH) --liberty $::env(ECO1_LIBERTY) --macro-liberty {*}$::env(ECO1_MACRO_LIBERTY) \
      --out $::env(RESULTS_DIR)/check.json} output]} {
  utl::error FLW 967 "ECO 1: the edited netlist is not the synthesized one:\n$output"
}
utl::info FLW 967 "ECO 1: [lindex [split [string trim $output] \n] end]"
step_done netlist_check $start
if {[info exists ::env(ECO1_STOP)] && $::env(ECO1_STOP) eq "netlist"} {
  exit
}

# Repairs on the touched nets
# Every net whose pins did not change is dont_touch while the resizer runs,
# so that only the new and the rewired nets get buffers or sizes.
set start [clock seconds]
set kept {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_signatures $name] && [dict get $start_signatures $name] eq [net_pins $net]
      && ![$net isDoNotTouch] && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
set kept_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend kept $net
      }
    }
    continue
  }
  # Start cells off the touched nets keep their size
  if {![dict exists $start_masters [$inst getName]]} {
    continue
  }
  set touched 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
      set touched 1
    }
  }
  if {!$touched} {
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
}
estimate_parasitics -placement
set margins {}
append_env_var margins SLEW_MARGIN -slew_margin 1
append_env_var margins CAP_MARGIN -cap_margin 1
repair_design {*}$margins -match_cell_footprint -verbose
repair_timing -setup -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
foreach net $kept {
  $net setDoNotTouch 0
}
foreach inst $kept_insts {
  $inst setDoNotTouch 0
}

# A start cell that the repair resized stays where it is. Where the new size
# would overlap a neighbour, it gets its old size back.
proc keep_in_place {masters} {
  set row_cells [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set ::resized 0
  set ::reverted 0
  set ::reverted_cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    set box [$inst getBBox]
    set overlap 0
    foreach entry [dict get $row_cells [$box yMin]] {
      lassign $entry x0 x1 other
      if {$other ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      $inst swapMaster [$::db findMaster [dict get $masters $name]]
      incr ::reverted
      lappend ::reverted_cells $inst
    } else {
      incr ::resized
    }
  }
}
keep_in_place $start_masters
utl::info FLW 959 "ECO 1: $resized start cells resized in place, $reverted given their old size back where the new one did not fit"
step_done repair $start
report_checks -path_delay min -group_path_count 10 -format end > $reports/eco1_hold_estimated.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/eco1_setup_estimated.rpt
legalize

# Reroute the touched nets
set start [clock seconds]
set reroute [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_signatures $name] || [dict get $start_signatures $name] ne [net_pins $net]} {
    dict set reroute $net 1
  }
}
# A start cell that moved or was resized has its pins elsewhere, so every
# net on it goes too: the routed top's wire of an untouched net then ends
# where the old pin was, and detailed routing stops on it (DRT-0206, trials 7
# to 9 and the first trial of the correction)
set resized_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_locations $name]} {
    continue
  }
  set moved [expr {[dict get $start_locations $name] ne [$inst getLocation]}]
  set resized [expr {[dict get $start_masters $name] ne [[$inst getMaster] getName]}]
  if {$moved} {
    utl::warn FLW 953 "ECO 1: start cell $name moved"
  }
  if {$moved || $resized} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        if {![dict exists $reroute [$iterm getNet]]} {
          incr resized_nets
        }
        dict set reroute [$iterm getNet] 1
      }
    }
  }
}
utl::info FLW 973 "ECO 1: $resized_nets nets of moved or resized start cells routed again"
set destroyed 0
dict for {net flag} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 954 "ECO 1: [dict size $reroute] nets to route, $destroyed wires removed"
# Global routing takes the wires of the untouched nets off its resources and
# routes the nets that have none
# met2 keeps no global-route reserve here: the flow keeps 0.15 of it for pin
# access, which in the channel's head left the touched nets 183 overflowing
# gcells to route round, against 75 without it (trials 22 and 24)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_global_routing_layer_adjustment met2 0
global_route -congestion_iterations 10 -allow_congestion -verbose -congestion_report_file $reports/eco1_congestion.rpt
step_done global_route $start

# No net of the routed top is taken off its wires beyond the touched ones.
# Replanning every net across an overflowing square (trials 6r to 21) left
# global routing almost no overflow, but it routed those nets again round the
# congestion, with up to five times their old capacitance, and 62 pins of
# trial 17 broke the slew limit; detailed routing clears the overflow that is
# left without that (trials 22 and 24).
write_db $::env(RESULTS_DIR)/6_0_eco1_grt.odb
if {[info exists ::env(ECO1_STOP)] && $::env(ECO1_STOP) eq "global_route"} {
  exit
}

# Detailed routing also rips up and reroutes untouched nets near the touched
# ones, and in trial 7 it stopped after four rounds with DRT-0206 on one of
# them (net9352, a driver pin not reached), which loses the whole run. Such
# nets give up their wires and are routed again, up to twice.
proc broken_nets {files} {
  set names {}
  foreach file $files {
    if {![file exists $file]} {
      continue
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach {match name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}
proc route {label} {
  set start [clock seconds]
  set report $::reports/eco1_${label}_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    set tee $::reports/eco1_${label}_$attempt.log
    utl::teeFileBegin $tee
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    set names [broken_nets [list $tee [file join $::env(LOG_DIR) 6_0_eco1.log]]]
    if {$attempt > 2 || ![llength $names]} {
      utl::error FLW 964 "ECO 1 $label: detailed routing failed: $message"
    }
    foreach name $names {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::warn FLW 965 "ECO 1 $label: detailed routing stopped on [join $names {, }], whose wires are removed before it runs again"
    global_route -congestion_iterations 10 -allow_congestion -verbose \
      -congestion_report_file $::reports/eco1_${label}_retry${attempt}_congestion.rpt
  }
  set count [llength [lsearch -all [split [exec cat $report] \n] "violation type:*"]]
  utl::info FLW 955 "ECO 1 $label: $count routing violations"
  step_done $label $start
}
route detailed_route

# Antenna rounds on what the reroute left
for {set round 1} {$round <= 3} {incr round} {
  set count [check_antennas -report_file $reports/eco1_antennas_$round.log]
  utl::info FLW 956 "ECO 1 antenna round $round: $count nets over an antenna rule"
  if {$count == 0} {
    break
  }
  repair_antennas -allow_congestion
  route antenna_route$round
}
write_db $::env(RESULTS_DIR)/6_0_eco1_routed.odb

# Post-route repair on extracted parasitics
# Trial 17 met every limit of sign-off but the slew limit: 62 pins at ss over
# 0.75 ns, on 13 nets that the ECO had routed again. Most were nets of the
# routed top that the replanning took off their wires, whose new routes had
# 1.5 to 5 times their old capacitance in the extraction, and one was the scan
# enable net that the new registers joined. The placement estimates of the
# first repair do not see such detours. So every net that this ECO routed is
# repaired once more on extracted parasitics, at ss and ff, with the
# margins of the first repair; the nets that this repair changes are routed
# again, and the antenna rounds follow.
proc read_extracted {label} {
  # The estimator keeps the nets that changed since the first repair as
  # invalid, and the resizer refuses to start on them (EST-0104): one more
  # placement estimate settles them before the extraction replaces it
  estimate_parasitics -placement
  # extract_parasitics drops the router's min-area patches from the wires it
  # reads (trial 24's database then failed sign-off's routing check with 393
  # met3 min-area violations), so the extraction runs on a copy of the
  # database in an OpenROAD of its own, the one that the own checks use
  set copy $::env(RESULTS_DIR)/eco1_${label}_extract.odb
  write_db $copy
  exec env EXTRACT_DB=$copy EXTRACT_OUT=$::env(RESULTS_DIR)/eco1_${label}_extract \
    openroad -no_init -threads 1 -exit $::env(ECO1_EXTRACT_SCRIPT) >@ stdout 2>@ stderr
  file delete $copy
  read_spef -corner slow $::env(RESULTS_DIR)/eco1_${label}_extract/ss_100C_1v60.spef
  read_spef -corner fast $::env(RESULTS_DIR)/eco1_${label}_extract/ff_n40C_1v95.spef
  # The resizer then works on the extraction, and estimates from the
  # placement only the nets that it changes
  est::set_parasitics_src placement
}
proc count_slew {label} {
  set total 0
  foreach scene [sta::scenes] {
    set file $::reports/eco1_${label}_${scene}_drv.rpt
    report_check_types -max_slew -max_capacitance -violators -scenes $scene -digits 3 > $file
    set count [llength [lsearch -all [split [exec cat $file] \n] "*VIOLATED*"]]
    utl::info FLW 975 [format "ECO 1 %s %s: %d slew and capacitance violators, setup %.3f ns, hold %.3f ns" \
      $label $scene $count [sta::worst_slack -scene $scene -max] [sta::worst_slack -scene $scene -min]]
    incr total $count
  }
  return $total
}
set start [clock seconds]
read_extracted post
set violators [count_slew before_post_repair]
step_done extraction $start
if {$violators} {
  set start [clock seconds]
  set post_masters [dict create]
  set post_locations [dict create]
  foreach inst [$block getInsts] {
    dict set post_masters [$inst getName] [[$inst getMaster] getName]
    dict set post_locations [$inst getName] [$inst getLocation]
  }
  set post_signatures [dict create]
  foreach net [$block getNets] {
    dict set post_signatures [$net getName] [net_pins $net]
  }
  # Only the nets that this ECO routed may change, and only the cells on them
  set kept {}
  foreach net [$block getNets] {
    if {![dict exists $reroute $net] && ![$net isDoNotTouch] && ![$net isSpecial]
        && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  set kept_insts {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![dict exists $start_masters [$inst getName]]} {
      continue
    }
    set touched 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        set touched 1
      }
    }
    if {!$touched} {
      $inst setDoNotTouch 1
      lappend kept_insts $inst
    }
  }
  repair_design {*}$margins -match_cell_footprint -verbose
  # A start cell whose larger size does not fit in place keeps its size, and
  # the repair runs again with it fixed, so that it buffers that net instead
  # (trial 18 gave 11 of 19 resized cells their old size back and so left
  # their nets over the limit)
  for {set round 1} {$round <= 3} {incr round} {
    keep_in_place $post_masters
    if {!$::reverted} {
      break
    }
    foreach inst $::reverted_cells {
      $inst setDoNotTouch 1
      lappend kept_insts $inst
    }
    utl::info FLW 978 "ECO 1 post-route repair: $::reverted start cells kept their size, repair again ($round)"
    repair_design {*}$margins -match_cell_footprint -verbose
  }
  # The buffers that it adds drive nets without parasitics (EST-0027), so a
  # second pass on placement estimates sizes them, on the nets that the first
  # pass made or changed only
  set second {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isDoNotTouch] && [dict exists $post_signatures $name] && [dict get $post_signatures $name] eq [net_pins $net]
        && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend second $net
    }
  }
  estimate_parasitics -placement
  repair_design {*}$margins -match_cell_footprint -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
  foreach net [concat $kept $second] {
    $net setDoNotTouch 0
  }
  foreach inst $kept_insts {
    $inst setDoNotTouch 0
  }
  keep_in_place $post_masters
  utl::info FLW 976 "ECO 1 post-route repair: $resized start cells resized in place, $reverted given their old size back"
  legalize $post_masters
  set again [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $post_signatures $name] || [dict get $post_signatures $name] ne [net_pins $net]} {
      dict set again $net 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $post_masters $name]} {
      continue
    }
    if {[dict get $post_locations $name] ne [$inst getLocation]} {
      utl::warn FLW 953 "ECO 1: start cell $name moved"
    }
    if {[dict get $post_locations $name] ne [$inst getLocation] || [dict get $post_masters $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
          dict set again [$iterm getNet] 1
        }
      }
    }
  }
  dict for {net flag} $again {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set reroute $net 1
  }
  utl::info FLW 977 "ECO 1 post-route repair: [dict size $again] nets to route again"
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $reports/eco1_congestion_post.rpt
  step_done post_route_repair $start
  route post_route
  for {set round 1} {$round <= 3} {incr round} {
    set count [check_antennas -report_file $reports/eco1_antennas_post_$round.log]
    utl::info FLW 956 "ECO 1 post-route antenna round $round: $count nets over an antenna rule"
    if {$count == 0} {
      break
    }
    repair_antennas -allow_congestion
    route post_antenna_route$round
  }
  read_extracted final
  count_slew after_post_repair
  write_db $::env(RESULTS_DIR)/6_0_eco1_repaired.odb
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 957 [format "ECO 1: %d s in all" [expr {[clock seconds] - $::run_start}]]
