# Hand-off Liberty views of the top at one corner, late and early, with the
# LEF. One corner a session: with several loaded, the fast view gets the slow
# clock to output. The partition's abstracts for the top's flow are written by
# flow/common/write_abstract.tcl.
#   env ABSTRACT_ODB, ABSTRACT_SDC, ABSTRACT_LIBS, ABSTRACT_CORNER, ABSTRACT_DIR,
#   ABSTRACT_PROPAGATED (1 once the tree is built), and for a routed database
#   ABSTRACT_SPEF (the corner's parasitics) or ABSTRACT_RCX (its extraction rules)

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# Constraints, with their derates noted on the way in
# write_timing_model sets every derate aside while it times the block, so the
# derates are written into the delays further down.
set derates [dict create]
rename ::sta::set_timing_derate ::sta::sdc_set_timing_derate
proc ::sta::set_timing_derate {args} {
  set side ""
  set kinds {}
  set cells {}
  foreach word $args {
    switch -glob -- $word {
      -early - -late { set side [string range $word 1 end] }
      -cell_delay - -net_delay { lappend kinds [string range $word 1 end] }
      *_p_LibertyCell* { lappend cells {*}[lmap cell $word {get_name $cell}] }
      default {
        if {![string is double -strict $word]} {
          error "set_timing_derate $args: only -early or -late on cell or net delays, globally or by library cell, can be carried into the abstract"
        }
        set factor $word
      }
    }
  }
  if {$side eq "" || [llength $kinds] == 0 || ![info exists factor]} {
    error "set_timing_derate $args: no side, kind or factor"
  }
  foreach kind $kinds {
    if {[llength $cells] == 0} {
      dict set ::derates $kind * $side $factor
    } elseif {$kind eq "net_delay"} {
      error "set_timing_derate $args: net derates by cell"
    } else {
      foreach cell $cells {
        dict set ::derates $kind $cell $side $factor
      }
    }
  }
  sdc_set_timing_derate {*}$args
}
rename ::set_timing_derate {}
interp alias {} ::set_timing_derate {} ::sta::set_timing_derate
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

proc derate {kind cell side} {
  foreach key [list $cell *] {
    if {[dict exists $::derates $kind $key $side]} {
      return [dict get $::derates $kind $key $side]
    }
  }
  return 1.0
}

if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  if {![file exists $::env(ABSTRACT_SPEF)]} {
    error "no parasitics at $::env(ABSTRACT_SPEF)"
  }
  read_spef $::env(ABSTRACT_SPEF)
} elseif {[info exists ::env(ABSTRACT_RCX)] && $::env(ABSTRACT_RCX) ne ""} {
  # The extraction reaches the timer only through a SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ABSTRACT_RCX)
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}
if {$::env(ABSTRACT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

set design [[ord::get_db_block] getName]
set corner $::env(ABSTRACT_CORNER)
set late_file $::env(ABSTRACT_DIR)/${design}_$corner.lib
set early_file $::env(ABSTRACT_DIR)/${design}_${corner}_early.lib

# Model without derates
# It gives the form of every arc and the load tables of the outputs. The SDF
# is written first, because the timer keeps the outputs' delays without their
# loads after write_timing_model.
close [file tempfile sdf .sdf]
write_sdf -digits 6 -no_timestamp -no_version $sdf
write_timing_model -library_name ${design}_$corner $late_file
set channel [open $late_file]
set model_lines [split [read $channel] \n]
close $channel

# Driving cells into the view's pins
# The chip's timer puts its driver in front of the view's pin, whose
# capacitance it sees as one lump, so that delay comes off every arc below.
# It is measured here, early and late, with each input net lumped in the same
# way. Inputs without an input delay get one for this only.
set pin_caps [dict create]
set pin ""
foreach line $model_lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {$pin ne "" && [regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> cap]} {
    dict set pin_caps $pin $cap
    set pin ""
  }
}
set inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {![dict exists $pin_caps $name]} {
    error "no capacitance of $name in the model"
  }
  sta::set_pi_model $name 0 0 [dict get $pin_caps $name]
  set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend inputs $name $port $loads
  }
}
proc arrival {pin edge min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}
proc driver_delays {} {
  global inputs driver
  sta::worst_slack_cmd max
  set missing {}
  foreach {name port loads} $inputs {
    foreach edge {rise fall} {
      foreach min_max {min max} {
        set at_port [arrival [sta::get_port_pin $port] $edge $min_max]
        set at_load ""
        foreach load $loads {
          set at_load [arrival $load $edge $min_max]
          if {$at_load ne ""} {
            break
          }
        }
        if {$at_port eq "" || $at_load eq ""} {
          lappend missing $port
        } else {
          dict set driver $name $edge $min_max [sta::time_sta_ui [expr {$at_load - $at_port}]]
        }
      }
    }
  }
  return [lsort -unique $missing]
}
set driver [dict create]
set unclocked [driver_delays]
if {[llength $unclocked] > 0} {
  set_input_delay 0 -clock [lindex [all_clocks] 0] $unclocked
  driver_delays
  unset_input_delay -clock [lindex [all_clocks] 0] $unclocked
}

# Derated delays
# Each delay is annotated early-derated as its minimum and late-derated as
# its maximum. The SDF puts a port's driver delay on its net, so the driving
# cells come off first and leave the edge they gave the pins. A null cell is
# the only way to take a driving cell off a port in OpenSTA.
proc scale {line kind cell} {
  set early [derate $kind $cell early]
  set late [derate $kind $cell late]
  set scaled ""
  set rest $line
  while {[regexp -indices {\(([-0-9.eE+]+)::([-0-9.eE+]+)\)} $rest whole min max]} {
    append scaled [string range $rest 0 [expr {[lindex $whole 0] - 1}]]
    set min_value [string range $rest {*}$min]
    set max_value [string range $rest {*}$max]
    append scaled [format "(%.6f::%.6f)" [expr {$min_value * $early}] [expr {$max_value * $late}]]
    set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
  }
  return "$scaled$rest"
}
set input [open $sdf]
set lines {}
set cell ""
while {[gets $input line] >= 0} {
  if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell]} {
  } elseif {[regexp {\(IOPATH } $line]} {
    set line [scale $line cell_delay $cell]
  } elseif {[regexp {^\s*\(INTERCONNECT } $line]} {
    set line [scale $line net_delay $cell]
  } elseif {[regexp {::} $line] && ![regexp {^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE|VOLTAGE|PROCESS|TEMPERATURE) } $line]} {
    error "unexpected delay in the SDF: $line"
  }
  lappend lines $line
}
close $input
set output [open $sdf w]
puts $output [join $lines \n]
close $output

foreach port [all_inputs] {
  set slews {}
  foreach min_max {min max} {
    foreach edge {rise fall} {
      lappend slews -$edge -$min_max [get_property $port slew_${min_max}_$edge]
    }
  }
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
  foreach {edge min_max slew} $slews {
    set_input_transition $edge $min_max $slew $port
  }
}
read_sdf $sdf
file delete $sdf

# Check arcs, from a model of the derated delays
close [file tempfile checks_file .lib]
write_timing_model -library_name ${design}_$corner $checks_file
set channel [open $checks_file]
set check_lines [split [read $channel] \n]
close $channel
file delete $checks_file
if {[llength $model_lines] != [llength $check_lines]} {
  error "the derated model of $design has [llength $check_lines] lines, the underated one [llength $model_lines]"
}

# Clock to output delays
# The model's delay is that of a bare output. These, early and late at the
# constraints' load of each output, are those of the timer.
unset_timing_derate
sta::worst_slack_cmd max
set clock_ports [dict create]
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [lmap source [get_property $clock sources] {get_full_name $source}]
}
set outputs [dict create]
set loads [dict create]
foreach port [all_outputs] {
  set name [get_name $port]
  dict set loads $name [expr {[dict get $pin_caps $name] + [sta::capacitance_sta_ui \
    [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]}]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach edge {rise fall} {
    foreach min_max {min max} {
      set paths [$vertex path_iterator $edge $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock mark]} {
          continue
        }
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]]
        foreach clock_port [dict get $clock_ports $clock] {
          set key [list $name $clock_port $clock_edge $edge $min_max]
          if {![dict exists $outputs $key]
              || ($min_max eq "max" ? $time > [dict get $outputs $key] : $time < [dict get $outputs $key])} {
            dict set outputs $key $time
          }
        }
      }
      $paths finish
    }
  }
}

# Late and early views
# Both take the derated setup and hold values. Delays are underated, since the
# chip derates the view like any other cell, and each view's clock to output
# delays are its side's. Every arc is less the driver delays.
proc lookup {dict args} {
  if {![dict exists $dict {*}$args]} {
    error "no figure for [join $args { }]"
  }
  return [dict get $dict {*}$args]
}
proc at_load {indices values load} {
  set count [llength $indices]
  if {$count == 1} {
    return [lindex $values 0]
  }
  set i 1
  while {$i < $count - 1 && [lindex $indices $i] < $load} {
    incr i
  }
  set x0 [lindex $indices [expr {$i - 1}]]
  set x1 [lindex $indices $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}
proc numbers {line} {
  if {![regexp {\("([^"]*)"\)} $line -> text]} {
    error "unexpected table line: $line"
  }
  return [lmap value [split $text ,] {string trim $value}]
}
proc shifted {line shift} {
  regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail
  return "$head[join [lmap value [numbers $line] {format %.5f [expr {$value + $shift}]}] ,]$tail"
}
proc view {side} {
  global model_lines check_lines driver outputs loads design corner
  set min_max [expr {$side eq "late" ? "max" : "min"}]
  set factor [derate cell_delay $design $side]
  set view_lines {}
  set pin ""
  set type ""
  set related ""
  set sense ""
  set table ""
  set indices {}
  set number {-?[0-9]+\.?[0-9]*(e[-+]?[0-9]+)?}
  foreach model_line $model_lines check_line $check_lines {
    if {[regsub -all -- $number $model_line N] ne [regsub -all -- $number $check_line N]} {
      error "the derated and underated models of $design differ in form: $model_line | $check_line"
    }
    if {$side eq "early" && [regexp {^library \((\S+)\)} $model_line -> name]} {
      set model_line "library (${name}_early) \{"
    }
    regexp {^\s*pin\("([^"]+)"\)} $model_line -> pin
    if {[regexp {^\s*timing\(\)} $model_line]} {
      set type ""
      set related ""
      set sense ""
    }
    regexp {^\s*timing_type : (\w+);} $model_line -> type
    regexp {^\s*timing_sense : (\w+);} $model_line -> sense
    regexp {^\s*related_pin : "([^"]+)";} $model_line -> related
    regexp {^\s*(\w+)\(\w+\)\s*\{} $model_line -> table
    if {[regexp {^\s*index_1\(} $model_line]} {
      set indices [numbers $model_line]
    } elseif {[regexp {^\s*(cell|rise|fall)_\w+\(scalar\)} $model_line]} {
      set indices {}
    }
    if {![regexp {^\s*values\(} $model_line]} {
      lappend view_lines $model_line
      continue
    }
    set line $model_line
    set edge [expr {$table in {cell_rise rise_constraint} ? "rise" : "fall"}]
    set shift 0.0
    if {[regexp {^(setup|hold|recovery|removal)_(rising|falling)$} $type -> check clock_edge]} {
      set line $check_line
      set clock_edge [expr {$clock_edge eq "rising" ? "rise" : "fall"}]
      if {$check in {setup recovery}} {
        set shift [expr {[lookup $driver $related $clock_edge min] - [lookup $driver $pin $edge max]}]
      } else {
        set shift [expr {[lookup $driver $pin $edge min] - [lookup $driver $related $clock_edge max]}]
      }
    } elseif {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
      set clock_edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
      set delay [expr {([lookup $outputs [list $pin $related $clock_edge $edge $min_max]]
                        - [lookup $driver $related $clock_edge $min_max]) / $factor}]
      set shift [expr {$delay - [at_load $indices [numbers $model_line] [lookup $loads $pin]]}]
    } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
      set shift [expr {-[lookup $driver $pin $edge $min_max] / $factor}]
    } elseif {$type in {"" combinational} && $table in {cell_rise cell_fall}} {
      # A non-unate arc takes the driver delay that leaves it the longer
      # late and the shorter early.
      set opposite [expr {$edge eq "rise" ? "fall" : "rise"}]
      set rise [lookup $driver $related rise $min_max]
      set fall [lookup $driver $related fall $min_max]
      switch -- $sense {
        positive_unate { set taken [lookup $driver $related $edge $min_max] }
        negative_unate { set taken [lookup $driver $related $opposite $min_max] }
        default { set taken [expr {$side eq "late" ? min($rise, $fall) : max($rise, $fall)}] }
      }
      set shift [expr {-$taken / $factor}]
    } elseif {$table ni {rise_transition fall_transition}} {
      error "no rule for the values of $pin, $type $table"
    }
    lappend view_lines [shifted $line $shift]
  }
  return $view_lines
}
foreach {side file} [list late $late_file early $early_file] {
  set channel [open $file w]
  puts -nonewline $channel [join [view $side] \n]
  close $channel
}
puts "Derates carried into the views: [join [lmap {kind values} $derates {format "%s %s" $kind $values}] {, }]"
foreach clock_port [lsort [dict keys $clock_ports]] {
  foreach port [dict get $clock_ports $clock_port] {
    if {[dict exists $driver $port]} {
      puts [format "Driver delay into %s, rise: %.4f ns early, %.4f ns late" $port \
        [dict get $driver $port rise min] [dict get $driver $port rise max]]
    }
  }
}

set lef $::env(ABSTRACT_DIR)/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

puts "Abstract of $design at $corner from $::env(ABSTRACT_ODB), libraries $::env(ABSTRACT_LIBS)"
