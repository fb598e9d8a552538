# Macro placement of bedale_ctp: SRAM blocks, partition rows and blockages

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set strip $::env(EDGE_STRIP)

# Placement grid
# Macros sit on whole rows and on every other site, which puts the origin on
# the met3 and met4 track pitch and on the manufacturing grid.
set row [lindex [$block getRows] 0]
set grid_x [expr {2 * [ord::dbu_to_microns [[$row getSite] getWidth]]}]
set grid_y [ord::dbu_to_microns [[$row getSite] getHeight]]

proc snap {value origin step direction} {
  set count [expr {($value - $origin) / $step}]
  set count [expr {$direction eq "up" ? ceil($count - 1e-6) : floor($count + 1e-6)}]
  return [expr {$origin + $count * $step}]
}

# Faces of a master that hold the pins named by a pattern, in orientation R0
proc pin_faces {master pattern} {
  set width [$master getWidth]
  set height [$master getHeight]
  set faces {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || ![regexp $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    set distances [list \
      left [$box xMin] right [expr {$width - [$box xMax]}] \
      bottom [$box yMin] top [expr {$height - [$box yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {$nearest ni $faces} {
      lappend faces $nearest
    }
  }
  return [lsort $faces]
}

# Orientation that turns the given faces into a subset of the wanted ones
proc orientation_for {faces wanted} {
  set swaps {
    R0   {}
    MY   {left right right left}
    MX   {bottom top top bottom}
    R180 {left right right left bottom top top bottom}
  }
  foreach {orientation swap} $swaps {
    set fits 1
    foreach face $faces {
      if {[dict exists $swap $face]} {
        set face [dict get $swap $face]
      }
      if {$face ni $wanted} {
        set fits 0
      }
    }
    if {$fits} {
      return $orientation
    }
  }
  utl::error FLW 960 "No orientation turns faces {$faces} into {$wanted}"
}

# Instances of one kind, indexed by their generate loop
proc find_indexed {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend found $index $inst
    }
  }
  return [lsort -stride 2 -index 0 -integer $found]
}

proc place_instance {inst x y orientation} {
  utl::report [format "Place %-45s %9.3f %9.3f %s" [$inst getName] $x $y $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# SRAM blocks
# Each table is a 2 x 2 block of its four banks, bank k at slot k: upper left,
# upper right, lower left, lower right. Port 0 of every bank has to face the
# cross-shaped channel inside the block, which holds the capture registers and
# the address and data drivers. The port-0 faces come from the LEF, and each
# slot takes the orientation that turns them towards the channel (for port 0 on
# the left and bottom faces in R0 that is MY, R0, R180 and MX, in DEF terms FN,
# N, S and FS). The tied port 1 then faces the core edge across the strip.
set slot_faces {{right bottom} {left bottom} {right top} {left top}}
set port0 {^(clk0|csb0|web0|addr0|din0|dout0|wmask0)(\[|$)}

proc place_sram_block {banks x y column_gap row_gap} {
  global slot_faces port0 grid_x grid_y
  set master [[lindex $banks 1] getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set faces [pin_faces $master $port0]
  utl::report "[$master getName]: port 0 on faces $faces in R0"
  set column_step [snap [expr {$width + $column_gap}] 0 $grid_x up]
  set row_step [snap [expr {$height + $row_gap}] 0 $grid_y up]
  foreach {bank inst} $banks {
    set column [expr {$bank % 2}]
    set row [expr {1 - $bank / 2}]
    set orientation [orientation_for $faces [lindex $slot_faces $bank]]
    place_instance $inst [expr {$x + $column * $column_step}] [expr {$y + $row * $row_step}] $orientation
  }
  return [list $x $y [expr {$x + $column_step + $width}] [expr {$y + $row_step + $height}]]
}

set bunch_group [find_indexed $block {^u_bunch_group\.g_bank\\?\[(\d+)\\?\]\.u_sram\.u_macro$}]
set log [find_indexed $block {^u_log\.g_bank\\?\[(\d+)\\?\]\.u_sram\.u_macro$}]
foreach {name banks} [list bunch_group $bunch_group log $log] {
  if {[llength $banks] != 8} {
    utl::error FLW 961 "Expected 4 SRAM banks in $name, found [expr {[llength $banks] / 2}]"
  }
}

# The bunch-group block sits in the north-west corner, next to the input stage
# on the west edge and the configuration unit on the north edge. The log block
# sits in the south-east corner, where its channel opens west towards the
# readout on the south edge. Both keep EDGE_STRIP to the core edges.
proc block_size {banks column_gap row_gap} {
  global grid_x grid_y
  set master [[lindex $banks 1] getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  return [list \
    [expr {[snap [expr {$width + $column_gap}] 0 $grid_x up] + $width}] \
    [expr {[snap [expr {$height + $row_gap}] 0 $grid_y up] + $height}]]
}

lassign [block_size $bunch_group $::env(SRAM_COLUMN_GAP) $::env(SRAM_ROW_GAP)] width height
set x [snap [expr {$core_left + $strip}] $core_left $grid_x up]
set y [snap [expr {$core_top - $strip - $height}] $core_bottom $grid_y down]
set bunch_group_box [place_sram_block $bunch_group $x $y $::env(SRAM_COLUMN_GAP) $::env(SRAM_ROW_GAP)]

lassign [block_size $log $::env(SRAM_COLUMN_GAP) $::env(LOG_ROW_GAP)] width height
set x [snap [expr {$core_right - $strip - $width}] $core_left $grid_x down]
set y [snap [expr {$core_bottom + $strip}] $core_bottom $grid_y up]
set log_box [place_sram_block $log $x $y $::env(SRAM_COLUMN_GAP) $::env(LOG_ROW_GAP)]

# Partition rows
# The partitions share one broadcast channel: the S0 trigger inputs, bunch-group
# bits, busy inputs and register bus run along it from the input stage in the
# west, and the decisions run along it to the arbiter in the east. The upper row
# faces it with its pin edge down, the lower row is mirrored to face it up. The
# upper row starts east of the bunch-group block and the lower row ends west of
# the log block, so the two overlap in the middle of the core and both keep
# MACRO_GAP from the SRAM blocks.
set partitions [find_indexed $block {^g_partition\\?\[(\d+)\\?\]\.u_partition$}]
set partition_count [expr {[llength $partitions] / 2}]
if {$partition_count < 6 || $partition_count > 10} {
  utl::error FLW 962 "Found $partition_count partitions, expected 6 to 10"
}
set master [[lindex $partitions 1] getMaster]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]
set faces [pin_faces $master {.}]
utl::report "[$master getName]: pins on faces $faces in R0"
set upper_orientation [orientation_for $faces bottom]
set lower_orientation [orientation_for $faces top]

# The rows split the partitions evenly where they fit. With ten, the lower row
# between the west edge and the log block holds only four, and the upper row
# takes the other six.
set step [snap [expr {$partition_width + $::env(PARTITION_GAP)}] 0 $grid_x up]
set upper_left [snap [expr {[lindex $bunch_group_box 2] + $::env(MACRO_GAP)}] $core_left $grid_x up]
set lower_right [expr {[lindex $log_box 0] - $::env(MACRO_GAP)}]
set upper_room [expr {int(($core_right - $strip - $upper_left + $::env(PARTITION_GAP)) / $step)}]
set lower_room [expr {int(($lower_right - $core_left - $strip + $::env(PARTITION_GAP)) / $step)}]
set lower_count [expr {min($partition_count / 2, $lower_room)}]
set upper_count [expr {$partition_count - $lower_count}]
if {$upper_count > $upper_room} {
  utl::error FLW 963 "$partition_count partitions do not fit in two rows ($upper_room and $lower_room places)"
}
set lower_left [snap [expr {$lower_right - ($partition_count - $upper_count - 1) * $step - $partition_width}] \
  $core_left $grid_x down]

# The channel sits midway between the log block's top and the bunch-group
# block's bottom, and is PARTITION_CHANNEL high.
set channel_middle [expr {([lindex $log_box 3] + [lindex $bunch_group_box 1]) / 2.0}]
set channel_bottom [snap [expr {$channel_middle - $::env(PARTITION_CHANNEL) / 2.0}] $core_bottom $grid_y down]
set channel_top [snap [expr {$channel_middle + $::env(PARTITION_CHANNEL) / 2.0}] $core_bottom $grid_y up]
set lower_bottom [snap [expr {$channel_bottom - $partition_height}] $core_bottom $grid_y down]

foreach {index inst} $partitions {
  if {$index < $upper_count} {
    place_instance $inst [expr {$upper_left + $index * $step}] $channel_top $upper_orientation
  } else {
    place_instance $inst [expr {$lower_left + ($index - $upper_count) * $step}] $lower_bottom $lower_orientation
  }
}
set upper_right [expr {$upper_left + ($upper_count - 1) * $step + $partition_width}]
set lower_top [expr {$lower_bottom + $partition_height}]
if {$channel_top < [lindex $log_box 3] + $::env(MACRO_GAP)
    || $lower_top > [lindex $bunch_group_box 1] - $::env(MACRO_GAP)} {
  utl::error FLW 964 "The partition rows and their channel do not fit between the SRAM blocks"
}

# Keep-out strips
# The strips between the SRAM blocks and the core edge carry only the tie cells
# of the port-1 pins. A soft blockage keeps the global placer out, and the tie
# cells are put there before legalization, which ignores soft blockages.
proc blockage {box {density 0}} {
  lassign $box left bottom right top
  if {$right - $left > 0.01 && $top - $bottom > 0.01} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
      [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
    $blockage setSoft
    $blockage setMaxDensity $density
  }
}

lassign $bunch_group_box left bottom right top
blockage [list $core_left $bottom $left $core_top]
blockage [list $left $top $right $core_top]
lassign $log_box left bottom right top
blockage [list $right $core_bottom $core_right $top]
blockage [list $left $core_bottom $right $bottom]

# Clock root
# The test clock mux, one driver for each clock tap and the first delay cells
# (about 2,100 um2) stand next to the clk_core pin in the middle of the north
# edge. Legalizing them among placed logic spread them out, and the mux's net
# made every tap 0.15 to 0.27 ns later (run t6), so the placer keeps
# this area free for them.
set middle [expr {($core_left + $core_right) / 2.0}]
blockage [list [expr {$middle - 60}] [expr {$core_top - 60}] [expr {$middle + 60}] $core_top]

# Channels
# The cross inside each SRAM block, the gaps between partitions and the shared
# channel get partial blockages, which cap the global placer's density there.
# The capture registers still fit next to the pins, while the rest of the logic
# stays out of the channel mouths, which the routes need. The blockages are
# marked soft too, because legalization takes every other blockage as hard and
# would then push the capture registers out of the channel.
set density $::env(CHANNEL_DENSITY)
foreach box [list $bunch_group_box $log_box] banks [list $bunch_group $log] {
  lassign $box left bottom right top
  set master [[lindex $banks 1] getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  blockage [list [expr {$left + $width}] $bottom [expr {$right - $width}] $top] $density
  blockage [list $left [expr {$bottom + $height}] $right [expr {$top - $height}]] $density
}
blockage [list [expr {min($upper_left, $lower_left)}] $lower_top [expr {max($upper_right, $lower_right)}] $channel_top] \
  $density
foreach {index inst} $partitions {
  set box [$inst getBBox]
  set right [ord::dbu_to_microns [$box xMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {$index != $upper_count - 1 && $index != $partition_count - 1} {
    blockage [list $right $bottom [expr {$right + $step - $partition_width}] $top] $density
  }
}
