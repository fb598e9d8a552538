# Clock tree of the partition, built before the tree step

source [file join [file dirname [info script]] .. common padding.tcl]

# Two buffer levels between the pin and a free flop: root buffers in a row
# next to the clock pin, each driving one region of the block, and leaf
# buffers in the middle of their flops. A clock gate takes the place of a leaf
# buffer and drives one more buffer, which stands next to it and drives its
# flops.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set ::buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set clock_pin [$block findBTerm clk_core]
set clock_net [$clock_pin getNet]

# Load limits in pF, derived in the specification (Clock tree and scheduled skew). The leaf
# limit keeps every flop's clock edge under 150 ps at tt. Roots drive only
# buffers and gates, so that rule does not bind them. The gates' roots are
# lighter, because the gated flops have one stage more.
set ::clock_leaf_limit 0.12
set ::clock_root_limit 0.30
set ::clock_gate_root_limit 0.15
set ::clock_wire_cap 0.00022

# Input capacitance of a library pin, from the first corner that has it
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

proc centre {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Pins plus an estimate of the wire: a Steiner tree over the sinks, and for a
# driver placed away from their centre, a trunk from it
proc group_load {sinks driver} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  set wire [expr {max($width + $height, 0.6 * sqrt($count * $width * $height) + 0.3 * ($width + $height))}]
  if {$driver ne ""} {
    lassign [centre $sinks] x y
    set wire [expr {$wire + abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])}]
  }
  set load [expr {$wire * $::clock_wire_cap}]
  foreach sink $sinks {
    set load [expr {$load + [pin_cap [lindex $sink 0]]}]
  }
  return $load
}

# Halves across the longer side until every part fits under the limit
proc cut_sinks {sinks limit {driver ""}} {
  if {[llength $sinks] == 1 || [group_load $sinks $driver] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set ordered [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $ordered] / 2}]
  return [concat [cut_sinks [lrange $ordered 0 $half-1] $limit $driver] \
    [cut_sinks [lrange $ordered $half end] $limit $driver]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# One clkbuf_16 for each group, driving it from the given place or from the
# group's centre. Returns the buffers' inputs as new sinks.
proc add_buffers {prefix groups {driver ""}} {
  set block [ord::get_db_block]
  set inputs {}
  foreach group $groups {
    set name ${prefix}_[incr ::clock_buffer_count($prefix)]
    set buffer [odb::dbInst_create $block $::buffer_master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at $buffer {*}[expr {$driver eq "" ? [centre $group] : $driver}]
    lappend inputs [sink_of [$buffer findITerm A]]
  }
  return $inputs
}

# Sinks on the pin's net: flops, and clock gates with their own flops behind
set flops {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend flops [sink_of $iterm]
  }
}

# Gates
# A gate's 16 flops spread over about 100 um and load it with 0.06 to 0.09 pF,
# which at tt gives sdlclkp_4 an edge of 180 to 240 ps. Each gate therefore
# drives buffers under the leaf limit. The gate stays where the placer put it,
# next to its enable logic, and the buffers stand beside it and drive the wire
# to the flops. Moving the gates to their flops left a weak o21ai_1 driving
# the enable across the block, and setup at global route fell from +2.06 to
# +0.33 ns at ss on a gating check (run p4).
set gate_sinks {}
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set gated_flops [lmap iterm [$gated_net getITerms] {
    expr {[$iterm isInputSignal] ? [sink_of $iterm] : [continue]}
  }]
  set clock_input [sink_of [$gate findITerm CLK]]
  set place [lrange $clock_input 1 2]
  foreach input [add_buffers clock_gated [cut_sinks $gated_flops $::clock_leaf_limit $place] $place] {
    [lindex $input 0] connect $gated_net
  }
  lappend gate_sinks $clock_input
}

# Leaves
set leaves [add_buffers clock_leaf [cut_sinks $flops $::clock_leaf_limit]]

# Roots
# The roots stand in a row above the pin, so that the pin's own net stays a
# few microns long, and each drives a trunk to its region. Only the first is
# joined to the pin here. The tree step builds an H-tree over any net with more
# than one sink, which put two more levels above four roots, while with one sink
# it adds nothing. cts_post.tcl joins the others after it.
lassign [$clock_pin getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set root_place [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns [expr {[$core yMin] + 2 * [$::buffer_master getHeight]}]]]
set roots [concat \
  [add_buffers clock_root [cut_sinks $leaves $::clock_root_limit $root_place] $root_place] \
  [add_buffers clock_root [cut_sinks $gate_sinks $::clock_gate_root_limit $root_place] $root_place]]
[lindex $roots 0 0] connect $clock_net

# Routing rule
# Clock nets take twice the width and spacing on met3 and met4, where the
# trunks run, and the default rule on the lower layers, where they reach the
# pins.
set widths {}
set spacings {}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set scale [expr {$name in {met3 met4} ? 2 : 1}]
  lappend widths $name [expr {$scale * [ord::dbu_to_microns [$layer getWidth]]}]
  lappend spacings $name [expr {$scale * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_double -width $widths -spacing $spacings
set rule [$block findNonDefaultRule clock_double]
$clock_net setSigType CLOCK
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setNonDefaultRule $rule
    incr clock_nets
  }
}

global_connect
set counts [lmap name [lsort [array names ::clock_buffer_count]] {list $name $::clock_buffer_count($name)}]
utl::info FLW 950 "Clock tree: buffers [join $counts {, }], [llength $gates] gates, $clock_nets nets on rule clock_double"
