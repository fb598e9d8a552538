# Picture of ECO 1's cells in the head of the channel between the bunch-group
# block and the first partition: the shapes of a window of the database go to a
# list that eco/eco1/picture.py draws with KLayout.
#   PICTURE_DB      the ECO's database
#   PICTURE_START   release 1.1.1's final database (cells that are not in it are new)
#   PICTURE_IMAGE   the PNG to write
#   PICTURE_WINDOW  x0 y0 x1 y1 in um (default 850 1250 1250 1650)

set window {850 1250 1250 1650}
if {[info exists ::env(PICTURE_WINDOW)]} {
  set window $::env(PICTURE_WINDOW)
}
lassign [lmap value $window {expr {int($value * 1000)}}] x0 y0 x1 y1

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(PICTURE_START)
set start_names [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_names [$inst getName] 1
}

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set shapes [file rootname $::env(PICTURE_IMAGE)].shapes
set out [open $shapes w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {![dict exists $start_names [$inst getName]]} {
    set kind new
  } elseif {[regexp {s0_bcid|read_bcid} [$inst getName]]} {
    set kind bcid
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
exec klayout -zz -rd shapes=$shapes -rd image=$::env(PICTURE_IMAGE) -rd window=$window \
  -r [file join [file dirname [info script]] picture.py] >@ stdout 2>@ stderr
file delete $shapes
