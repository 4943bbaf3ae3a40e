source [file join [file dirname [info script]] .. common open.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc instance_of {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "no $master instance named $name"
  }
  return $inst
}

proc place_exactly {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# OUTLINE
# The die is the frozen outline. Rows fill it edge to edge, since the
# partitions stand in its corners and the strip's ports sit on its edges.
set die_width  $::env(TOP_WIDTH)
set die_height $::env(TOP_HEIGHT)
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] \
  -site CoreSite

source [file join [file dirname [info script]] .. common tracks.tcl]
source [file join [file dirname [info script]] .. common rules.tcl]

# PARTITIONS
# Drawn once as the north-west copy and mirrored into the other corners, so
# every copy has its interface on the strip edge near the centre. Positions
# stay on the 15.12 um grid in y and the 0.48 um site grid in x to keep rows
# and reserved tracks aligned in mirrored copies.
set partitions {}
foreach index {0 1 2 3} {
  lappend partitions [instance_of u_partition_$index gate_partition]
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set east_column [expr {$die_width - $partition_width}]
set north_y [expr {$die_height - $partition_height}]

foreach {value grid what} [list $east_column 0.48 "east partition x" $north_y 15.12 "north partition y"] {
  set steps [expr {$value / $grid}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "$what at $value um is off the $grid um grid"
  }
}

lassign $partitions north_west north_east south_west south_east
place_exactly $north_west 0            $north_y R0
place_exactly $north_east $east_column $north_y MY
place_exactly $south_west 0            0        MX
place_exactly $south_east $east_column 0        R180

set channel [expr {$die_width - 2 * $partition_width}]
set strip_bottom $partition_height
set strip_top    $north_y
set strip_height [expr {$strip_top - $strip_bottom}]
if {$channel <= 0 || $channel > 40} {
  error "channel between west and east partitions is $channel um (0 to 40 allowed)"
}
puts "outline [format %.2f $die_width] x [format %.2f $die_height] um, ratio [format %.3f [expr {$die_width / $die_height}]]"
puts "partition [format %.2f $partition_width] x [format %.2f $partition_height] um, channel [format %.2f $channel] um, strip [format %.2f $strip_height] um"

# PIN GAPS
# The stretch of the strip edges that carries partition pins, found from the
# placed pin shapes. No macro may stand in front of it.
set gap_west $die_width
set gap_east 0
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set gap_west [expr {min($gap_west, [microns [$box xMin]])}]
    set gap_east [expr {max($gap_east, [microns [$box xMax]])}]
  }
}
puts "partition pins between x = [format %.2f $gap_west] and [format %.2f $gap_east] um"

# FFT BUFFERS
# One buffer on each side of the pin gaps, pins facing the logic band: the
# west one under the north row with its pins down, the east one above the
# south row with its pins up. The FFT and the arbiter sit between them.
set halo $::env(MACRO_HALO)
set partition_keepout 3.78
set buffer_west [instance_of u_fft/u_buffer_0/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist]
set buffer_east [instance_of u_fft/u_buffer_1/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist]
set buffer_width  [microns [[$buffer_west getMaster] getWidth]]
set buffer_height [microns [[$buffer_west getMaster] getHeight]]
if {$buffer_height + $halo + 2 * $partition_keepout > $strip_height / 2} {
  error "strip of $strip_height um is too low for the FFT buffers and their halos"
}

set west_buffer_x [expr {floor(($gap_west - $halo - $buffer_width) / 0.48) * 0.48}]
set east_buffer_x [expr {ceil(($gap_east + $halo) / 0.48) * 0.48}]
set upper_y [expr {floor(($strip_top - $partition_keepout - $buffer_height) / 0.42) * 0.42}]
set lower_y [expr {ceil(($strip_bottom + $partition_keepout) / 0.42) * 0.42}]
if {$west_buffer_x < $halo || $east_buffer_x + $buffer_width > $die_width - $halo} {
  error "the FFT buffers do not fit beside the pin gaps"
}
place_exactly $buffer_west $west_buffer_x $upper_y R0
place_exactly $buffer_east $east_buffer_x $lower_y MX

# KEEP-OUTS
# Rows are cut under every macro. The buffers keep a halo free of cells, and
# the partitions a row's height on their strip edge for pin access.
cut_rows
foreach buffer [list $buffer_west $buffer_east] {
  set box [$buffer getBBox]
  set reach [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max(0, [$box xMin] - $reach)}] [expr {max(0, [$box yMin] - $reach)}] \
    [expr {min(round($die_width * $dbu), [$box xMax] + $reach)}] \
    [expr {min(round($die_height * $dbu), [$box yMax] + $reach)}]
}
set keepout [expr {round($partition_keepout * $dbu)}]
odb::dbBlockage_create $block 0 [expr {round($strip_bottom * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($strip_bottom * $dbu) + $keepout}]
odb::dbBlockage_create $block 0 [expr {round($strip_top * $dbu) - $keepout}] \
  [expr {round($die_width * $dbu)}] [expr {round($strip_top * $dbu)}]

# PLAIN CHANNELS
# No signal crosses the vertical channels between west and east partitions,
# so they keep no rows and carry the grid alone.
set channel_west [expr {round($partition_width * $dbu)}]
set channel_east [expr {round($east_column * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_west && [$box xMax] <= $channel_east} {
    odb::dbRow_destroy $row
  }
}

# PORTS
# The beamformer stream, clocks, resets and test controls enter on the west
# edge of the strip and the spectrum leaves on the east edge. Scan inputs are
# on the west and scan outputs on the east, so chains run with the data.
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}
set strip_span [format "%.2f-%.2f" [expr {$strip_bottom + 10}] [expr {$strip_top - 10}]]
set_io_pin_constraint -region left:$strip_span -pin_names [port_names {
  clk_core clk_bf rst_core_n rst_bf_n scan_en test_mode
  s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid s_axis_tready scan_in[*]
}]
set_io_pin_constraint -region right:$strip_span -pin_names [port_names {
  m_axis_tdata[*] m_axis_tlast m_axis_tvalid m_axis_tready scan_out[*]
}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1.68 \
  -exclude top:* -exclude bottom:* \
  -exclude left:0-[format %.2f $strip_bottom] -exclude left:[format %.2f $strip_top]-[format %.2f $die_height] \
  -exclude right:0-[format %.2f $strip_bottom] -exclude right:[format %.2f $strip_top]-[format %.2f $die_height]

# SCAN FLOPS
source [file join [file dirname [info script]] .. common scan_swap.tcl]

report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
