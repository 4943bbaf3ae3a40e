source [file join [file dirname [info script]] .. common open.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Drawn as the north-west copy: memory rows along the north and south edges with
# their pins facing the logic band, the interface on the south edge at the east
# end. The height is a multiple of 15.12 um and the width a multiple of the
# 0.48 um site, with one row and eight sites between die and core.
set die_width  $::env(PARTITION_WIDTH)
set die_height $::env(PARTITION_HEIGHT)
set core_x 3.84
set core_y 3.78

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]] \
  -site CoreSite

source [file join [file dirname [info script]] .. common tracks.tcl]
source [file join [file dirname [info script]] .. common rules.tcl]

# MEMORIES
proc macro {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "no $master instance named $name"
  }
  return $inst
}

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc width_of {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc height_of {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc on_site {x} {
  expr {ceil($x / 0.48 - 1e-9) * 0.48}
}

set history_0    [macro u_hist_0/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist]
set history_1    [macro u_hist_1/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist]
set coefficients [macro u_coef/u_macro   RM_IHPSG13_1P_256x32_c2_bm_bist]
set errors       [macro u_err/u_macro    RM_IHPSG13_2P_256x32_c2_bm_bist]

set core_left   $core_x
set core_right  [expr {$die_width - $core_x}]
set core_bottom $core_y
set core_top    [expr {$die_height - $core_y}]
set row_gap     15.36

# Two arrangements of the memories, named by MACRO_ARRANGEMENT.
#
# split (release 1.1): the estimator's memories at the west end of each row and
# the history memories east of them. North row, pins down (R0): the error
# memory at the west end beside the estimator, history 1 at the east end above
# the interface. South row, pins up (MX): the coefficients at the west end,
# history 0 next to them, and the interface gap east of history 0.
#
# columns: each unit between its own memories. The history memories stand at
# the west end of both rows with the history writer between them; the error
# memory next to history 1 in the north row and the coefficients next to
# history 0 in the south row, with the estimator and its MAC lanes between
# them, and the interface gap at the east end of the south row as before. The
# wide buses of the writer and of the lanes then run from row to row, and only
# the narrower interface and sample streams cross from one unit to the other.
# The north row's spare width is left at the east edge, where its cells reach
# the band without a pocket between two memories.
set arrangement [expr {[info exists ::env(MACRO_ARRANGEMENT)] ? $::env(MACRO_ARRANGEMENT) : "split"}]
switch -- $arrangement {
  split {
    place_at $errors $core_left [expr {$core_top - [height_of $errors]}] R0
    place_at $history_1 [expr {$core_right - [width_of $history_1]}] [expr {$core_top - [height_of $history_1]}] R0
    place_at $coefficients $core_left $core_bottom MX
    place_at $history_0 [on_site [expr {$core_left + [width_of $coefficients] + $row_gap}]] $core_bottom MX
    set interface_after $history_0
  }
  columns {
    place_at $history_1 $core_left [expr {$core_top - [height_of $history_1]}] R0
    place_at $errors [on_site [expr {$core_left + [width_of $history_1] + $row_gap}]] \
      [expr {$core_top - [height_of $errors]}] R0
    place_at $history_0 $core_left $core_bottom MX
    place_at $coefficients [on_site [expr {$core_left + [width_of $history_0] + $row_gap}]] $core_bottom MX
    set interface_after $coefficients
  }
  default {
    error "unknown MACRO_ARRANGEMENT $arrangement (split or columns)"
  }
}

# KEEP-OUTS
# A halo around every memory keeps cells off its pin edge and out of the gap
# between the two memories of a row.
set halo $::env(MACRO_HALO)
set core [$block getCoreArea]
foreach inst [list $errors $history_1 $coefficients $history_0] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($halo * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max($x0, [$core xMin])}] [expr {max($y0, [$core yMin])}] \
    [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]
}
cut_rows

# INTERFACE PINS
# All ports sit on the south edge in the gap east of the south row, on Metal4,
# so the top reaches them from the strip.
set pin_start [expr {[[$interface_after getBBox] xMax] / double($dbu) + $halo}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 1.44 \
  -exclude top:* -exclude left:* -exclude right:* \
  -exclude bottom:0-[format %.2f $pin_start] \
  -exclude bottom:[format %.2f [expr {$die_width - 10}]]-[format %.2f $die_width]

# SCAN FLOPS
source [file join [file dirname [info script]] .. common scan_swap.tcl]

report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
