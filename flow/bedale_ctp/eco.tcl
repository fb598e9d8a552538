# Repair stage on the routed top: slew, capacitance, hold and antennas

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set rules_dir [file join $::env(PDK_ROOT) sky130A libs.tech openlane]
set corner_rules {slow max fast min}

# Constraints
# The functional SDC with scan_en free (SCAN_ENABLE_FREE) times the shift
# paths into the capture registers too, so hold repair covers both modes.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc step_done {name start} {
  utl::info FLW 992 [format "ECO step %s: %d s" $name [expr {[clock seconds] - $start}]]
}

proc count_violators {scene file} {
  report_check_types -max_slew -max_capacitance -violators -scenes $scene -digits 3 > $file
  set counts [dict create slew 0 capacitance 0]
  set section ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match "max slew*" $line]} {
      set section slew
    } elseif {[string match "max capacitance*" $line]} {
      set section capacitance
    } elseif {$section ne "" && [string match "*VIOLATED*" $line]} {
      dict incr counts $section
    }
  }
  close $stream
  return $counts
}

proc report_figures {label} {
  set ::violators 0
  set ::worst_hold 1e9
  foreach scene [sta::scenes] {
    set counts [count_violators $scene $::reports/eco_${label}_${scene}_drv.rpt]
    incr ::violators [expr {[dict get $counts slew] + [dict get $counts capacitance]}]
    set ::worst_hold [expr {min($::worst_hold, [sta::worst_slack -scene $scene -min])}]
    utl::info FLW 993 [format "ECO %s %s: %d slew, %d capacitance violators, setup %.3f ns, hold %.3f ns" \
      $label $scene [dict get $counts slew] [dict get $counts capacitance] \
      [sta::worst_slack -scene $scene -max] [sta::worst_slack -scene $scene -min]]
  }
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
    > $::reports/eco_${label}_hold.rpt
}

# Extracted parasitics, one corner at a time
proc read_parasitics {label} {
  foreach {scene rules} $::corner_rules {
    set name ECO_SPEF_[string toupper $scene]
    if {$label eq "before" && [info exists ::env($name)] && $::env($name) ne ""} {
      set spef $::env($name)
    } else {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file [file join $::rules_dir rules.openrcx.sky130A.$rules.calibre]
      set spef $::env(RESULTS_DIR)/eco_${label}_$scene.spef
      write_spef $spef
    }
    read_spef -corner $scene $spef
  }
}

proc antenna_count {label} {
  return [check_antennas -report_file $::reports/eco_${label}_antennas.log]
}

# Figures of the routed database
set start [clock seconds]
read_parasitics before
report_figures before
set antennas_before [antenna_count before]
utl::info FLW 994 "ECO before: $antennas_before nets over an antenna rule"
step_done measure $start

# Scheduled clock groups on the extracted routes
# The schedule of the global route (global_route_post.tcl) ran on estimated
# wires, and in run r1 the bg_sram group came out of routing and this stage
# 0.017 ns outside its window at ss (-1.267 to -1.187 ns against -1.00 within
# 0.25). Here each branch of a group whose mean lies further from its target
# at ss than 0.6 of a delay cell gets delay cells added or taken away, as the
# schedule's rounds do, and no other branch changes. The offsets are taken
# against the flat mean with the partitions' trees from their timing views.
source [file join [file dirname [info script]] clock_procs.tcl]
clock_state_from_db
set ::clock_routed 1
set start [clock seconds]
set means [branch_means $::clock_sinks]
set flat [flat_mean $means slow $::clock_sinks]

# Delay of one cell at ss: the median of the tree's delay cells on the
# extracted routes
set cell_delays {}
dict for {branch cells} $::clock_chains {
  foreach cell $cells {
    set input [dict get [scene_arrivals [get_pins [$cell getName]/A]] slow]
    set output [dict get [scene_arrivals [get_pins [$cell getName]/X]] slow]
    lappend cell_delays [expr {$output - $input}]
  }
}
if {![llength $cell_delays]} {
  utl::error FLW 987 "No delay cells found in the clock tree"
}
set cell_delay [lindex [lsort -real $cell_delays] [expr {[llength $cell_delays] / 2}]]
set ::clock_cell_delay $cell_delay
utl::info FLW 989 [format "ECO clock: flat mean %.3f ns at ss, delay cell %.3f ns (median of %d)" $flat $cell_delay [llength $cell_delays]]
set group_changes [dict create]
foreach branch $::clock_branch_names {
  if {[string match partition* $branch] || ![dict exists $::clock_schedule [regsub {\d+$} $branch {}]]} {
    continue
  }
  set offset [expr {[dict get $means slow $branch] - $flat}]
  set need [expr {[branch_target $branch ss_100C_1v60] - $offset}]
  set count [expr {round($need / $::clock_cell_delay)}]
  if {!$count || abs($need) <= 0.6 * $::clock_cell_delay} {
    set count 0
  } elseif {$count < 0} {
    set count [expr {max($count, -[llength [dict get $::clock_chains $branch]])}]
  }
  if {$count} {
    dict set group_changes $branch $count
  }
  utl::info FLW 985 [format "ECO clock group %s: offset %+.3f ns at ss from the flat mean %.3f, target %+.3f, %+d delay cells" \
    $branch $offset $flat [branch_target $branch ss_100C_1v60] $count]
}
step_done clock_groups $start

# Taps outside the groups on the extracted routes
# In run r4 single taps moved by up to 0.3 ns between the schedule on the
# global routes and extraction: arbiter4 came out 0.38 ns ahead of the flat
# mean at ss and set the earliest sink, and partition2 0.15 ns behind it with
# its latest flop at 3.569 ns. Every sink outside the groups should lie from
# 0.3 ns ahead of the mean to 0.25 ns behind it, which keeps the skew within
# 0.55 ns. A tap with its latest sink behind that window loses a delay cell,
# or leaves the root tier where it has no cell left, and one with its earliest
# sink ahead of it gains one, where its other end stays inside. A partition's
# flops are taken from its timing view, scaled as in the schedule.
set start [clock seconds]
set window_early 0.3
set window_late 0.25
lassign [partition_view_range slow] partition_first partition_last
set tier_delay 0.0
if {[$block findInst clock_root_tier] ne "NULL"} {
  set tier_delay [expr {[dict get [scene_arrivals [get_pins clock_root_tier/X]] slow]
                        - [dict get [scene_arrivals [get_pins clock_root_tier/A]] slow]}]
}
set window_changes [dict create]

# Taps with a trunk net over the slew limit get a repeater below and lose a
# delay cell there, and the next pass judges them on a fresh extraction
set slow_trunks {}
foreach net [$block getNets] {
  if {![regexp {^clock_(.+)_(driver|trunk\d+)_out$} [$net getName] -> branch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]
        && [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > 0.7} {
      lappend slow_trunks $branch
      break
    }
  }
}
foreach branch $::clock_branch_names {
  if {[dict exists $::clock_schedule [regsub {\d+$} $branch {}]] || $branch in $slow_trunks} {
    continue
  }
  set times {}
  foreach pin [dict get $::clock_sinks $branch] {
    set arrivals [scene_arrivals $pin]
    if {[dict exists $arrivals slow]} {
      lappend times [dict get $arrivals slow]
    }
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  if {[string match partition* $branch]} {
    set earliest [expr {$earliest + $partition_first}]
    set latest [expr {$latest + $partition_last}]
  }
  set cells [llength [dict get $::clock_chains $branch]]
  set step_delay [expr {$cells ? $cell_delay : $tier_delay}]
  set count 0
  if {$latest > $flat + $window_late && ($cells || [behind_tier $branch]) && $earliest - $step_delay >= $flat - $window_early} {
    set count -1
  } elseif {$earliest < $flat - $window_early && $latest + $cell_delay <= $flat + $window_late} {
    set count 1
  }
  if {$count} {
    dict set window_changes $branch $count
  }
  if {$count || $latest > $flat + $window_late || $earliest < $flat - $window_early} {
    utl::info FLW 983 [format "ECO tap %s: sinks %+.3f to %+.3f ns at ss from the flat mean %.3f, %d delay cells of %.3f ns, %+d" \
      $branch [expr {$earliest - $flat}] [expr {$latest - $flat}] $flat $cells $cell_delay $count]
  }
}
step_done tap_window $start

# Late taps on the extracted routes (ECO_TRIM_LATE=1, off by default)
# In run r2 the latest sinks at ss were one partition's flops (3.569 ns,
# behind two delay cells at the root) and the log write-data registers behind
# a trunk repeater (3.489 ns), against 3.5 ns at every sink. A tap outside the
# groups whose latest sink lies above 3.45 ns at ss loses one delay cell, and
# no tap gains one. A partition's latest flop is taken from its timing view's
# latest clock tree path with the 5% late derate.
proc partition_latest {scene} {
  foreach file $::env([string toupper $scene]_LIB_FILES) {
    if {[string match ctp_partition_* [file tail $file]]} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      if {[regexp {max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} $text -> value]} {
        return [expr {1.05 * $value}]
      }
    }
  }
  utl::error FLW 988 "No partition clock tree delay in the $scene libraries"
}
set trim_changes [dict create]
if {[info exists ::env(ECO_TRIM_LATE)] && $::env(ECO_TRIM_LATE) eq "1"} {
  set start [clock seconds]
  set trim_limit 3.45
  foreach branch $::clock_branch_names {
    if {[dict exists $::clock_schedule [regsub {\d+$} $branch {}]]} {
      continue
    }
    set latest 0.0
    set earliest 1e9
    foreach pin [dict get $::clock_sinks $branch] {
      set arrivals [scene_arrivals $pin]
      if {[dict exists $arrivals slow]} {
        set latest [expr {max($latest, [dict get $arrivals slow])}]
        set earliest [expr {min($earliest, [dict get $arrivals slow])}]
      }
    }
    if {[string match partition* $branch]} {
      set latest [expr {$latest + [partition_latest slow]}]
      set earliest [expr {$earliest + [partition_insertion slow]}]
    }
    set cells [llength [dict get $::clock_chains $branch]]
    if {$latest > $trim_limit} {
      utl::info FLW 982 [format "ECO late tap %s: sinks %.3f to %.3f ns at ss, %d delay cells%s" \
        $branch $earliest $latest $cells [expr {$cells ? ", one taken out" : ", none to take out"}]]
      if {$cells} {
        dict set trim_changes $branch -1
      }
    }
  }
  step_done late_taps $start
}

# Shift-mode hold from the core tree into the readout tree
# In the shift mode scan_clk runs through both clock muxes, so the paths from
# core-clock registers into the readout clock's synchronizers become paths of
# one clock. The root tier moved the core tree about 0.3 ns earlier at ss, and
# in run r6 one of them missed hold in sign-off by 0.057 ns (write_gray[0] into
# the write pointer's synchronizer). The functional constraints declare the
# crossing asynchronous, so no repair here sees it, and each such synchronizer
# input gets a delay cell once, as the tree step gives the paths the other way.
set core_registers [all_registers -clock [get_clocks clk_core] -edge_triggered -cells]
set crossing_pins {}
foreach pin [all_registers -clock [get_clocks clk_ro] -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  if {![string match *_sync.*/D $name]} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match shift_hold_ro* [[$driver getInst] getName]]} {
    continue
  }
  foreach source [get_cells -quiet [get_fanin -to $pin -startpoints_only -only_cells -flat]] {
    if {[lsearch -exact $core_registers $source] >= 0} {
      lappend crossing_pins $pin
      break
    }
  }
}
utl::info FLW 959 "ECO: [llength $crossing_pins] readout-clock synchronizer inputs fed by core-clock registers get a delay cell"

# The last pass changes no clock tap
if {[info exists ::env(ECO_CLOCK)] && $::env(ECO_CLOCK) eq "0"} {
  utl::info FLW 968 "ECO: clock taps left as they are in this pass ([dict size $group_changes] group and [dict size $window_changes] window changes found)"
  set group_changes [dict create]
  set window_changes [dict create]
  set trim_changes [dict create]
}

# A later pass of the stage on a clean result has nothing to do: it keeps
# the database as it came
if {$::violators == 0 && $::worst_hold >= 0 && $antennas_before == 0 && ![dict size $group_changes]
    && ![dict size $window_changes] && ![dict size $trim_changes] && ![llength $crossing_pins]} {
  utl::info FLW 991 "ECO: no slew, capacitance, hold, antenna or clock group change; the database is kept"
  write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# Snapshot of what repair may change
remove_fillers
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
  }]]
}
# Cells are kept by name: the database hands a new cell the handle of one
# destroyed before it, and a delay cell put in after a bypass was then taken
# for the old one and locked off the site grid (DPL-0006).
proc take_snapshot {} {
  set ::masters [dict create]
  set ::locations [dict create]
  foreach inst [$::block getInsts] {
    dict set ::masters [$inst getName] [[$inst getMaster] getName]
    dict set ::locations [$inst getName] [$inst getLocation]
  }
  set ::net_signatures [dict create]
  foreach net [$::block getNets] {
    dict set ::net_signatures [$net getName] [net_pins $net]
  }
}
take_snapshot

# A delay cell is bypassed directly in the database. remove_buffers on the
# routed top took out other buffers too and left wires that detailed routing refused (DRT-1010).
proc bypass_cell {cell} {
  set input_net [[$cell findITerm A] getNet]
  set output_net [[$cell findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output_net
}

# The clock group changes found above. A cell put in by the resizer (insert_buffer)
# drives a signal net, which is made a clock net, so that global routing keeps
# it on the clock layers.
set clock_changes $group_changes
foreach changes [list $window_changes $trim_changes] {
  dict for {branch count} $changes {
    dict incr clock_changes $branch $count
  }
}
dict for {branch count} $clock_changes {
  if {!$count} {
    continue
  }
  if {$count > 0} {
    change_delay $branch $count
    set cell [lindex [dict get $::clock_chains $branch] end]
    foreach pin {A X} {
      [[$cell findITerm $pin] getNet] setSigType CLOCK
    }
  } else {
    for {set step 0} {$step < -$count} {incr step} {
      set cells [dict get $::clock_chains $branch]
      if {![llength $cells]} {
        # Off the root tier onto the mux, both nets at the root
        set input [dict get $::clock_drivers $branch]
        $input disconnect
        $input connect [[[$block findInst u_clocks.u_core_mux.u_cell] findITerm X] getNet]
        utl::info FLW 974 "ECO: tap $branch leaves the root tier"
        break
      }
      bypass_cell [lindex $cells end]
      dict set ::clock_chains $branch [lrange $cells 0 end-1]
    }
  }
  utl::info FLW 984 [format "ECO clock tap %s: %+d delay cells, %d now" $branch $count \
    [llength [dict get $::clock_chains $branch]]]
}

foreach pin $crossing_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name shift_hold_ro_
}

# Repairs
# Both repairs find their violations on the extracted parasitics. The cells
# that they add drive nets without parasitics (EST-0027), which repair_design
# sized for no wire at all: on t3, buf_1 repeaters then drove up to 0.43 pF
# once routed. A second pass on placement estimates (wire_rc.tcl) sizes them
# for their wires. It may touch only the nets that the first two made or
# changed, because the estimates miss the detours of routed nets and would
# resize and reroute hundreds that the extraction passes. The figures
# between the repairs are therefore optimistic.

# The resizer cannot buffer in front of a dont_touch cell (RSZ-3006), so the
# nets into the kept wrapper muxes are left alone while it runs.
set kept_nets {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }
}

# Clock trunk nets over the slew limit
# Some trunk nets of run t6 were routed for most of their 1.3 to 1.8 mm on met1
# and met2, against the clock layers given to the router, and reached
# 0.9 to 1.5 ns at ss. Each over 0.7 ns gets a clkbuf_16 halfway along, and its tap loses
# one of its delay cells where it has one, which keeps its time within about
# 0.1 ns.
set start [clock seconds]
set trunk_repeaters 0
foreach net [$block getNets] {
  if {![regexp {^clock_(.+)_(driver|trunk\d+)_out$} [$net getName] -> branch] || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  set loads {}
  set diodes {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    if {[[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
      lappend loads $iterm
    } else {
      lappend diodes $iterm
    }
  }
  if {$worst <= 0.7 || $driver eq "NULL" || ![llength $loads]} {
    continue
  }
  # A tap whose delay changed in this pass waits for the next one, which
  # measures it again
  if {[dict exists $window_changes $branch]} {
    utl::info FLW 997 [format "ECO: trunk %s at %.2f ns, left to the next pass after its tap's delay change" [$net getName] $worst]
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [[lindex $loads 0] getAvgXY] found x1 y1
  set xm [expr {($x0 + $x1) / 2}]
  set ym [expr {($y0 + $y1) / 2}]
  # The global route's diodes lie along the net's old path. Those nearer the
  # repeater than the driver go with the loads: in run r1 all 33 of one trunk
  # net stayed on the driver's side, which then ran the old path's full length
  # to them and left them over the slew limit at ss.
  set moved 0
  foreach iterm $diodes {
    lassign [$iterm getAvgXY] found xd yd
    if {abs($xd - $x0) + abs($yd - $y0) > abs($xd - $xm) + abs($yd - $ym)} {
      lappend loads $iterm
      incr moved
    }
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name clock_${branch}_repeater_ \
    -location [list [ord::dbu_to_microns $xm] [ord::dbu_to_microns $ym]] \
    -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  # The new net is a clock net, so that global routing keeps it on the clock
  # layers
  [[[$block findInst [[$driver getInst] getName]] findITerm X] getNet] setSigType CLOCK
  [[lindex $loads 0] getNet] setSigType CLOCK
  incr trunk_repeaters
  set delays [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[regexp "^clock_${branch}_delay\\d+(_\\d+)?\$" [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  if {[llength $delays]} {
    bypass_cell [$block findInst [lindex $delays end]]
  }
  utl::info FLW 998 [format "ECO: trunk %s at %.2f ns, repeater added, %d of %d diodes behind it, %d delay cells before" \
    [$net getName] $worst $moved [llength $diodes] [llength $delays]]
}
utl::info FLW 998 "ECO: $trunk_repeaters clock trunk repeaters"
step_done clock_trunk $start

set margins {}
append_env_var margins SLEW_MARGIN -slew_margin 1
append_env_var margins CAP_MARGIN -cap_margin 1

set start [clock seconds]
repair_design {*}$margins -match_cell_footprint -verbose
step_done repair_design $start
report_figures repair_design

set start [clock seconds]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $net_signatures $name] && [dict get $net_signatures $name] eq [net_pins $net]
      && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
estimate_parasitics -placement
repair_design {*}$margins -match_cell_footprint -verbose
step_done repair_design_estimated $start
report_figures repair_design_estimated
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# Hold repair comes last: the second pass on estimates resized cells on hold
# paths after it, and t6 came out of the stage with -0.046 ns at ff. It runs
# on the placement estimates, whose fast-corner wire is below the extraction
# and so errs towards more repair.
set start [clock seconds]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
step_done repair_timing $start
report_figures repair_timing

# Legalize only the new and resized cells
# Every other placed cell is locked around legalization, so that nothing
# that keeps its wires moves under them. The flow's global-route hook sets
# the conb_1 padding and the layer adjustments for what follows.
proc legalize_and_reroute {label} {
  set block $::block
  set start [clock seconds]
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  set changed [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name] || [dict get $::masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $inst 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The routed top of run t6 came with one tie cell beside a neighbour inside
  # its padding, which check_placement refuses. Freeing the tie cells let
  # legalization move them under their wires (DRT-1010 on 58 nets), so the
  # check runs without the padding, and sign-off's DRC judges those spots.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::locations $name] && [dict get $::locations $name] ne [$inst getLocation]} {
      dict set changed $inst 1
    }
  }
  utl::info FLW 995 "ECO $label: [dict size $changed] new, resized or moved cells"
  step_done ${label}_detailed_placement $start

  # Nets to reroute: new nets, nets whose pins changed, and every net of a
  # changed cell
  set start [clock seconds]
  set reroute [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $::net_signatures $name] || [dict get $::net_signatures $name] ne [net_pins $net]} {
      dict set reroute $net 1
    }
  }
  dict for {inst flag} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set reroute $net 1
      }
    }
  }
  set destroyed 0
  dict for {net flag} $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 996 "ECO $label: [dict size $reroute] nets to reroute, $destroyed wires removed"

  # Global routing of the nets without wires
  # The incremental reroute (global_route -start_incremental and
  # -end_incremental) had not ended after 18 minutes in the log block's
  # channel, nor after 9 with ten congestion rounds. A plain global route
  # routes only the nets without wires, and detailed routing takes the
  # congestion that is left.
  global_route -congestion_iterations 10 -allow_congestion -verbose
  step_done ${label}_global_route $start
}
legalize_and_reroute repair

# Detailed routing, then antenna rounds
proc route {label} {
  set start [clock seconds]
  set report $::reports/eco_${label}_drc.rpt
  detailed_route -output_drc $report -verbose 1
  set count [llength [lsearch -all [split [exec cat $report] \n] "violation type:*"]]
  utl::info FLW 997 "ECO $label: $count routing violations"
  step_done $label $start
}
route detailed_route
# Antenna rounds: t4 needed two, and on t6 the second and third left the
# same 11 nets, which already carry diodes and which the repair skips
# (GRT-0243). Destroying their diodes before the repair crashed it (a
# segmentation fault in its diode placement).
# The antenna repair reroutes its nets through the same congestion, and
# without -allow_congestion detailed routing then refuses the guides
# (DRT-0352). A ratio margin of 30% put in 630 diodes for 37 nets, and the
# reroute around them left 58.
proc antenna_rounds {label rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set count [antenna_count ${label}$round]
    utl::info FLW 994 "ECO antenna $label $round: $count nets over an antenna rule"
    if {$count == 0} {
      return 0
    }
    repair_antennas -allow_congestion
    route ${label}_route$round
  }
  set count [antenna_count ${label}_end]
  utl::info FLW 994 "ECO antenna $label end: $count nets over an antenna rule"
  return $count
}
set rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 2}]
set left [antenna_rounds round $rounds]

# Gates that the antenna repair cannot protect
# Each (net, pin) that a check_antennas report marks VIOLATED
proc antenna_gates {file} {
  set pairs {}
  set net ""
  set pin ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*VIOLATED*" $line]} {
      if {$net eq "" || $pin eq ""} {
        close $stream
        utl::error FLW 990 "ECO: VIOLATED outside a net and pin in $file: $line"
      }
      if {[lsearch -exact $pairs [list $net $pin]] < 0} {
        lappend pairs [list $net $pin]
      }
    }
  }
  close $stream
  return $pairs
}
# Nets that keep a violation after the rounds already carry diodes, and the
# repair skips them (GRT-0243; r1 left busy[19] at a side-area ratio of 1,108
# on met1 against 400). A buf_16 in front of each violating gate puts its
# larger gate (1.485 um2, against 0.159 to 0.248 for buf_1 to buf_4) at the
# end of the long wire, which lowers the ratio of that wire by the same
# factor, and the gate itself hangs on a short new net.
if {$left > 0} {
  set start [clock seconds]
  write_db $::env(RESULTS_DIR)/6_0_eco_antenna_rounds.odb
  # Detailed routing and the antenna rounds leave the estimator's parasitics
  # stale, and insert_buffer then stops with EST-0104 (run r2)
  estimate_parasitics -placement
  set pairs [antenna_gates $::reports/eco_round_end_antennas.log]
  set nets [lsort -unique [lmap pair $pairs {lindex $pair 0}]]
  if {[llength $nets] != $left} {
    utl::warn FLW 989 "ECO: the antenna report names [llength $nets] nets, the check counted $left"
  }
  take_snapshot
  set buffers 0
  foreach pair $pairs {
    lassign $pair net_name pin_name
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL"} {
      utl::error FLW 988 "ECO: antenna report pin $pin_name not found"
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "sky130_fd_sc_hd__diode_2"} {
      utl::warn FLW 987 "ECO: antenna violation at diode $pin_name on $net_name, left to the check"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -buffer_name antenna_buffer_ \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    utl::info FLW 986 "ECO: buf_16 in front of $pin_name ([$master getName]) on $net_name"
    incr buffers
  }
  step_done antenna_buffers $start
  if {$buffers > 0} {
    legalize_and_reroute antenna_buffers
    route antenna_buffer_route
    set left [antenna_rounds buffered 1]
  }
}
write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Figures of the result, on its own extraction
set start [clock seconds]
read_parasitics after
report_figures after
utl::info FLW 994 "ECO after: [antenna_count after] nets over an antenna rule"
step_done measure $start
