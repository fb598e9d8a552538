# One port of each interface at ss and ff, timed on the top's Liberty views and flat on their netlist and SPEF
#   sta -no_init -exit scripts/views_check.tcl, after make views

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc input_file {path what} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL  input  $what: $path is missing or empty"
    exit 1
  }
  return $path
}

set views [setting VIEWS_DIR [file join $root build views]]
set check_dir [setting VIEWS_CHECK_DIR [file join $root build views_check]]
set sram_dir [setting VIEWS_SRAM_DIR [file join $root build flow common sram]]
set side [setting VIEWS_CHECK_SIDE ""]

# Ports, one or two for each interface
set ports {
  {trig_in[0]      input   west}
  {link_busy[0]    input   east}
  {link_data[0]    output  east}
  {cfg_in_data[0]  input   north}
  {cfg_out_data[0] output  north}
  {log_data[0]     output  south}
}
set corners {ss_100C_1v60 slow ff_n40C_1v95 fast}

# A view may be optimistic by 1 ps at most. Its values are kept to 0.01 ps,
# and a data pin's driver delay is the chip's, into the pin's lumped load,
# where flat timing drives the extracted net, which moves a required time at
# the pin by up to a few tenths of a picosecond.
set tolerance 0.001

# One figure per port, check and edge, read off the report:
#   input  setup, hold  required time at the pin
#   output late, early  arrival at the pin after the launching clock edge
proc port_figure {port direction check edge} {
  set min_max [expr {$check in {setup late} ? "max" : "min"}]
  set through [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  sta::redirect_string_begin
  report_checks $through [get_ports $port] -path_delay $min_max -format full -digits 5
  set text [sta::redirect_string_end]
  if {[regexp {No paths found} $text]} {
    puts "missing $port $check $edge"
    return
  }
  set endpoint ""
  set startpoint ""
  set edge_time ""
  set at_port ""
  set arrival ""
  set required ""
  foreach line [split $text "\n"] {
    regexp {^Startpoint: (\S+)} $line -> startpoint
    regexp {^Endpoint: (\S+)} $line -> endpoint
    if {$edge_time eq ""} {
      regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)$} $line -> edge_time
    }
    if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[\^v]\s+(\S+) \((?:in|out)\)$} $line -> time name] && $name eq $port} {
      set at_port $time
    }
    if {$arrival eq ""} {
      regexp {^\s*([-0-9.]+)\s+data arrival time$} $line -> arrival
    }
    if {$required eq ""} {
      regexp {^\s*([-0-9.]+)\s+data required time$} $line -> required
    }
  }
  foreach value [list $edge_time $at_port $arrival $required] {
    if {![string is double -strict $value]} {
      puts "unparsed $port $check $edge"
      puts $text
      exit 1
    }
  }
  if {$direction eq "input"} {
    puts [format "figure %s %s %s %.5f %s" $port $check $edge [expr {$required - ($arrival - $at_port)}] $endpoint]
  } else {
    puts [format "figure %s %s %s %.5f %s" $port $check $edge [expr {$at_port - $edge_time}] $startpoint]
  }
}

proc port_figures {} {
  global ports
  foreach entry $ports {
    lassign $entry port direction
    if {[llength [get_ports -quiet $port]] != 1} {
      puts "FAIL  input  no port $port"
      exit 1
    }
    set checks [expr {$direction eq "input" ? {setup hold} : {late early}}]
    foreach check $checks {
      foreach edge {rise fall} {
        port_figure $port $direction $check $edge
      }
    }
  }
}

# Flat timing of the routed top
# Runs in a session of its own for each corner, started below.
if {$side eq "flat"} {
  source [file join $root scripts flat_design.tcl]
  port_figures
  exit 0
}

# Liberty view in a wrapper
# The wrapper takes the top's ports by name, so the mode's SDC reads as it is.
# The SDC derates the SRAM cells by name, so their views are read too.
if {$side eq "view"} {
  set corner $::env(VIEWS_CHECK_CORNER)
  set cell_libs [file join [setting PDK_ROOT /opt/pdk] sky130A libs.ref sky130_fd_sc_hd lib]
  read_liberty [input_file [file join $cell_libs sky130_fd_sc_hd__$corner.lib] "cell library"]
  foreach sram {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty [input_file [file join $sram_dir ${sram}_TT_1p8V_25C.lib] "SRAM view"]
  }
  read_liberty -max [input_file $::env(VIEWS_CHECK_LIB) "late Liberty view at $corner"]
  read_liberty -min [input_file $::env(VIEWS_CHECK_EARLY_LIB) "early Liberty view at $corner"]
  read_verilog [file join $check_dir bedale_ctp_view.v]
  if {![link_design bedale_ctp_view]} {
    puts "FAIL  input  the wrapper of the Liberty view does not link"
    exit 1
  }
  unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(ABSTRACT_VIEW)
  set ::clock_tree_built 1
  read_sdc [input_file [file join $root constraints bedale_ctp.func.sdc] "constraints"]
  set_propagated_clock [all_clocks]
  port_figures
  exit 0
}

# Inputs
set netlist [input_file [file join $views bedale_ctp.v] "netlist of the views"]
set partition [setting PARTITION_INPUTS [file join $root build own inputs ctp_partition]]
input_file [file join $partition final.v] "partition netlist"
foreach {corner name} $corners {
  input_file [file join $views bedale_ctp_$name.lib] "late Liberty view at $corner"
  input_file [file join $views bedale_ctp_${name}_early.lib] "early Liberty view at $corner"
  input_file [file join $views bedale_ctp_$corner.spef] "SPEF of the views at $corner"
  input_file [file join $partition $corner.spef] "partition SPEF at $corner"
}

# Wrapper of the view
set top_ports {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend top_ports [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
    break
  }
}
close $channel
if {[llength $top_ports] == 0} {
  puts "FAIL  input  no ports found in $netlist"
  exit 1
}
file mkdir $check_dir
set channel [open [file join $check_dir bedale_ctp_view.v] w]
puts $channel "module bedale_ctp_view ([join [lmap entry $top_ports {lindex $entry 2}] {, }]);"
foreach entry $top_ports {
  lassign $entry direction range name
  puts $channel "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
}
puts $channel "  bedale_ctp u_block ([join [lmap entry $top_ports {format ".%s(%s)" [lindex $entry 2] [lindex $entry 2]}] {, }]);"
puts $channel "endmodule"
close $channel

# Flat inputs in the own checks' layout
# The views' netlist and SPEF stand in for the top, and the partition comes
# from the own checks.
set inputs [file join $check_dir inputs]
file delete -force $inputs
file mkdir [file join $inputs bedale_ctp]
file link -symbolic [file join $inputs bedale_ctp final.v] [file normalize $netlist]
foreach {corner name} $corners {
  file link -symbolic [file join $inputs bedale_ctp $corner.spef] [file normalize [file join $views bedale_ctp_$corner.spef]]
}
file link -symbolic [file join $inputs ctp_partition] [file normalize $partition]

# Four sessions at once, one thread each
set sessions {}
foreach {corner name} $corners {
  dict set sessions view,$corner [open |[list env VIEWS_CHECK_SIDE=view VIEWS_CHECK_CORNER=$corner \
    VIEWS_CHECK_LIB=[file normalize [file join $views bedale_ctp_$name.lib]] \
    VIEWS_CHECK_EARLY_LIB=[file normalize [file join $views bedale_ctp_${name}_early.lib]] VIEWS_CHECK_DIR=$check_dir \
    VIEWS_SRAM_DIR=$sram_dir sta -no_init -threads 1 -exit [file normalize [info script]] 2>@1] r]
  dict set sessions flat,$corner [open |[list env VIEWS_CHECK_SIDE=flat OWN_INPUTS=$inputs OWN_LEVEL=bedale_ctp \
    OWN_CORNER=$corner OWN_MODE=func sta -no_init -threads 1 -exit [file normalize [info script]] 2>@1] r]
}
set figures [dict create]
set failed 0
dict for {session channel} $sessions {
  set output [read $channel]
  if {[catch {close $channel}]} {
    puts "FAIL  $session session did not finish:"
    puts [join [lrange [split $output "\n"] end-20 end] "\n"]
    set failed 1
    continue
  }
  lassign [split $session ,] which corner
  foreach line [split $output "\n"] {
    if {[regexp {^figure (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> port check edge value pin]} {
      dict set figures $corner $port $check $edge $which [list $value $pin]
    } elseif {[regexp {^(missing|unparsed|FAIL)} $line]} {
      puts "FAIL  $session: $line"
      set failed 1
    }
  }
}

# Figures
# A setup required time later than flat, a hold required time earlier, a late
# arrival earlier or an early arrival later is optimism.
puts [format "%-16s %-13s %-6s %-5s %10s %10s %10s  %-6s %s" port corner check edge "view (ns)" "flat (ns)" "optimism" result "flat path at"]
set rows 0
set optimistic 0
set missing 0
set worst ""
foreach {corner name} $corners {
  foreach entry $ports {
    lassign $entry port direction
    foreach check [expr {$direction eq "input" ? {setup hold} : {late early}}] {
      foreach edge {rise fall} {
        incr rows
        if {![dict exists $figures $corner $port $check $edge view]
            || ![dict exists $figures $corner $port $check $edge flat]} {
          puts [format "%-16s %-13s %-6s %-5s %10s %10s %10s  %-6s" $port $corner $check $edge - - - FAIL]
          incr missing
          continue
        }
        lassign [dict get $figures $corner $port $check $edge view] view
        lassign [dict get $figures $corner $port $check $edge flat] flat pin
        set optimism [expr {$check in {setup early} ? $view - $flat : $flat - $view}]
        set result PASS
        if {$optimism > $tolerance} {
          set result FAIL
          incr optimistic
        }
        if {$worst eq "" || $optimism > $worst} {
          set worst $optimism
        }
        puts [format "%-16s %-13s %-6s %-5s %10.4f %10.4f %+10.4f  %-6s %s" $port $corner $check $edge $view $flat $optimism $result $pin]
      }
    }
  }
}
if {$failed || $missing > 0 || $optimistic > 0} {
  puts [format "FAIL  views check: %d of %d rows optimistic by more than %.3f ns, %d rows without figures" \
    $optimistic $rows $tolerance $missing]
  exit 1
}
puts [format "PASS  views check: %d rows, none optimistic by more than %.3f ns (largest %+.4f ns)" $rows $tolerance $worst]
