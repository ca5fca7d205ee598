# Outline of occ from the synthesized cell area

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(OCC_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Cell and macro areas, each flop counted as its scan twin
set cell_area 0.0
set scan_extra 0.0
set flops 0
set macro_area 0.0
set window_master ""
set vector_master ""
set window_count 0
set vector_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    if {[string match *1kbyte*32x256* [$master getName]]} {
      set window_master $master
      incr window_count
    } elseif {[string match *2kbyte*32x512* [$master getName]]} {
      set vector_master $master
      incr vector_count
    }
    continue
  }
  set area [master_area $master]
  if {[regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> prefix base]} {
    set twin [$db findMaster ${prefix}s$base]
    if {$twin eq "NULL"} {
      error "no scan twin for [$master getName] ([$inst getName])"
    }
    set scan_extra [expr {$scan_extra + [master_area $twin] - $area}]
    set area [master_area $twin]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
if {$window_master eq "" || $vector_master eq "" || $window_count != 9 || $vector_count != 1} {
  error "expected nine window macros and one vector macro"
}

set utilization [expr {$::env(OCC_START_UTILIZATION) / 100.0}]
set aspect_limit $::env(OCC_ASPECT_LIMIT)
set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]

set window_width [microns [$window_master getWidth]]
set window_height [microns [$window_master getHeight]]
set vector_height [microns [$vector_master getHeight]]
set band $::env(OCC_OUTER_BAND)
set halo $::env(OCC_MACRO_HALO)

# Least cell area at which a channel width still meets the aspect limit
proc least_cells {channel} {
  global window_width margin_x margin_y aspect_limit utilization macro_area
  set width [expr {4 * $window_width + 3 * $channel}]
  set height [expr {($width + 2 * $margin_x) / $aspect_limit - 2 * $margin_y}]
  return [expr {$utilization * ($width * $height - $macro_area)}]
}

# Core width: four window macros a row, flush with both core edges, with
# channels of whole sites
set core_area_needed [expr {$macro_area + $cell_area / $utilization}]
set channel_sites [expr {round($::env(OCC_CHANNEL) / $site_width)}]
set least_channel_sites [expr {round($::env(OCC_LEAST_CHANNEL) / $site_width)}]
set rule $::env(OCC_OUTLINE_RULE)
if {$rule ni {aspect utilization}} {
  error "OCC_OUTLINE_RULE is $rule, not aspect or utilization"
}

# Aspect rule: full channels, and the core no lower than the aspect limit
# allows. The cells are too few for rows of four at the starting utilization,
# so the core is sized by the rows and the utilization starts below target.
# The height from the utilization is taken where it is the larger one.
if {$rule eq "aspect"} {
  set channel [expr {$channel_sites * $site_width}]
  set core_width [expr {4 * $window_width + 3 * $channel}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set rows_aspect [expr {int(ceil(($die_width / $aspect_limit - 2 * $margin_y) / $row_height))}]
  set rows_utilization [expr {int(ceil($core_area_needed / $core_width / $row_height))}]
  set rows [expr {max($rows_aspect, $rows_utilization)}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set aspect [expr {$die_width / $die_height}]
  set height_from [expr {$rows_aspect >= $rows_utilization ? "aspect limit" : "utilization"}]
}

# Utilization rule: the height from the starting utilization, with the
# channels narrowed site by site where the aspect limit would fail
while {$rule eq "utilization"} {
  set channel [expr {$channel_sites * $site_width}]
  set core_width [expr {4 * $window_width + 3 * $channel}]
  set rows [expr {int(ceil($core_area_needed / $core_width / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set aspect [expr {$die_width / $die_height}]
  set height_from utilization
  if {$aspect <= $aspect_limit} {
    break
  }
  incr channel_sites -1
  if {$channel_sites >= $least_channel_sites} {
    continue
  }
  set message [format "%.4f mm2 of cells:" [expr {$cell_area / 1e6}]]
  append message [format " rows of four meet %.2f:1 at %.0f%% only from %.4f mm2 (%.0f um channels)" \
    $aspect_limit [expr {100 * $utilization}] [expr {[least_cells $::env(OCC_CHANNEL)] / 1e6}] $::env(OCC_CHANNEL)]
  append message [format " or %.4f mm2 (%.0f um channels)." \
    [expr {[least_cells $::env(OCC_LEAST_CHANNEL)] / 1e6}] $::env(OCC_LEAST_CHANNEL)]
  error $message
}

set central_band [expr {$core_height - 2 * ($band + $window_height)}]
if {$central_band < $vector_height + 2 * $halo + 2 * 10 * $row_height} {
  error [format "central band of %.1f um cannot hold the vector macro" $central_band]
}

set core_x [format %.2f $margin_x]
set core_y [format %.2f $margin_y]
set outline [open $::env(OCC_OUTLINE) w]
puts $outline [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $outline [format "export CORE_AREA = %s %s %.2f %.2f" $core_x $core_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
close $outline

set start_utilization [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]
set report [open $::env(OCC_OUTLINE_REPORT) w]
foreach {label value} [list \
  "cells after scan swap, um2" [format %.1f $cell_area] \
  "scan swap adds, um2" [format %.1f $scan_extra] \
  "flops" $flops \
  "macros, um2" [format %.1f $macro_area] \
  "channel, um" [format %.2f $channel] \
  "core, um" [format "%.2f x %.2f" $core_width $core_height] \
  "die, um" [format "%.2f x %.2f" $die_width $die_height] \
  "die aspect" [format %.3f $aspect] \
  "central band, um" [format %.1f $central_band] \
  "starting utilization, %" [format %.2f $start_utilization] \
  "against the target, points" [format %+.2f [expr {$start_utilization - 100 * $utilization}]] \
  "least cells for the target, um2" [format %.0f [least_cells $channel]] \
  "outline rule" $rule \
  "core height from" $height_from] {
  puts $report [format "%-48s %s" $label $value]
}
close $report
puts [exec cat $::env(OCC_OUTLINE_REPORT)]
if {$start_utilization < 100 * $utilization - 0.5} {
  puts [format "outline: starting utilization %.2f%%, %.2f points below the target of %.0f%%" \
    $start_utilization [expr {100 * $utilization - $start_utilization}] [expr {100 * $utilization}]]
}
