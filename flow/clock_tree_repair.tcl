# SRAM clocks, port budgets after the tree, then setup and hold repair

set block [ord::get_db_block]
set ::clock_cell {__(clkbuf|clkinv|buf|inv|clkdlybuf\w*)_\d+$}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Registers that feed an SRAM port or take its read data, looking through
# buffers and inverters
proc port_registers {inst port} {
  set found {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp "^(csb|web|wmask|addr|din|dout)${port}(\\\[\\d+\\\])?$" $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[string match dout* $pin]} {
        set others {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend others $load
          }
        }
      } else {
        set others [list [driver_of $net]]
      }
      foreach other $others {
        if {$other eq ""} {
          continue
        }
        set cell [$other getInst]
        if {[is_register $cell]} {
          dict set found [$cell getName] 1
        } elseif {[regexp $::clock_cell [[$cell getMaster] getName]]} {
          foreach next [$cell getITerms] {
            set onward [expr {[string match dout* $pin] ? [$next isOutputSignal] : [$next isInputSignal]}]
            if {$onward && [$next getNet] ne "NULL" && [$next getNet] ne $net} {
              lappend nets [$next getNet]
            }
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Nets of the tree below the root gate, leaf gates excluded
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp $::clock_cell [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

# SRAM clock pins
# Each pin hangs on a net of the register tree below the root gate, behind
# a strong buffer next to that net's driver, which takes the wire to the
# macro edge. Smaller buffers then go in at the pin, one at a time, until
# its arrival at the slow corner is within one buffer of the mean arrival at
# the registers on its port. Those registers sit behind leaf gates, so the
# pin needs about a gate and a leaf tree of delay.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]

proc add_buffer {master name source x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

set sram_report {}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name gated
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set port [string index $pin_name end]
  set registers [port_registers $inst $port]
  if {![llength $registers]} {
    error "$inst_name/$pin_name: no register found on port $port"
  }
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [arrival $register/CLK]}]
  }
  set target [expr {$total / [llength $registers]}]

  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  if {!$gated} {
    # Nearest tree net whose driver leaves room for the buffers
    set best ""
    set earliest ""
    foreach net [tree_nets [$block findNet $net_name]] {
      set driver [driver_of $net]
      set driver_arrival [arrival [$driver getName]]
      lassign [centre [$driver getInst]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$driver_arrival <= $target - 0.5 && ($best eq "" || $distance < $best_distance)} {
        set best $net
        set best_distance $distance
      }
      if {$earliest eq "" || $driver_arrival < $earliest_arrival} {
        set earliest $net
        set earliest_arrival $driver_arrival
      }
    }
    if {$best eq ""} {
      set best $earliest
    }

    lassign [centre [[driver_of $best] getInst]] source_x source_y
    set net [add_buffer $trunk_master sram_clock_${index}_0 $best $source_x $source_y]
    $iterm connect $net
  }

  # Delay buffers stand just outside the macro halo, across the edge that
  # holds the pin, and legalization moves them onto the nearest row.
  set macro_box [$inst getBBox]
  set halo [ord::microns_to_dbu [expr {$::env(OCC_MACRO_HALO) + 2}]]
  set edges [list \
    [expr {$pin_y - [$macro_box yMin]}] $pin_x [expr {[$macro_box yMin] - $halo}] \
    [expr {[$macro_box yMax] - $pin_y}] $pin_x [expr {[$macro_box yMax] + $halo}] \
    [expr {$pin_x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $halo}] $pin_y \
    [expr {[$macro_box xMax] - $pin_x}] [expr {[$macro_box xMax] + $halo}] $pin_y]
  lassign [lindex [lsort -integer -index 0 [lmap {distance x y} $edges {list $distance $x $y}]] 0] -> place_x place_y

  set buffers [expr {!$gated}]
  estimate_parasitics -placement
  set pin_arrival [arrival $inst_name/$pin_name]
  while {$pin_arrival < $target - 0.1 && $buffers < 8} {
    set source [$iterm getNet]
    $iterm disconnect
    $iterm connect [add_buffer $delay_master sram_clock_${index}_$buffers $source $place_x $place_y]
    incr buffers
    estimate_parasitics -placement
    set pin_arrival [arrival $inst_name/$pin_name]
  }
  lappend sram_report [format "%-40s %-5s %3d registers at %6.3f ns, pin at %6.3f ns after %d buffers" \
    $inst_name $pin_name [llength $registers] $target $pin_arrival $buffers]
  incr index
}
global_connect
foreach line $sram_report {
  puts "sram clock: $line"
}

# Weak clock leaves
# Sign-off limits the clock slew at register pins to 150 ps at the typical
# corner. A leaf that the tree builder drove with a size-1 cell reached
# 153.8 ps there on two registers (runs r16), so every size-1 driver of
# register clock pins takes the size-2 cell of its kind.
set weak_leaves 0
foreach inst [$block getInsts] {
  if {![regexp {^(sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv))_1$} [[$inst getMaster] getName] -> kind]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    continue
  }
  set clocks_registers 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
      set clocks_registers 1
    }
  }
  if {$clocks_registers} {
    replace_cell [$inst getName] ${kind}_2
    incr weak_leaves
  }
}
puts "clock tree: $weak_leaves size-1 leaf drivers of register clocks take size 2"

# Port budgets
# The SDC counts the port delays from the mean clock arrival at the
# registers once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(OCC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement

# Power recovery
# Cells that stand only on paths with more than OCC_RECOVER_MARGIN of setup
# slack take smaller sizes. The repair recovers power only down to its own
# margin, so the cones of the endpoints under OCC_RECOVER_MARGIN are held at
# their sizes instead. The margin is left for the second revision, whose
# patch lengthens paths through the sequencer and the register port and
# which may resize at most 300 cells. The drivers of the base nets that the
# third revision's spares tap keep their sizes too, since that revision can
# add no buffer: the classifier's tested flags and the register port's read
# data and IDENTITY select, with the logic ahead of them.
set kept [get_cells {u_classifier.context_tested* u_classifier.background_tested* u_registers.read_data* u_registers.identity_read*}]
foreach pin [get_pins -of_objects $kept -filter "direction == output"] {
  foreach net [get_nets -quiet -of_objects $pin] {
    set kept [concat $kept [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == input"]]]
  }
}
set kept [concat $kept [get_fanin -to [get_pins {u_registers.read_data*/D u_registers.identity_read*/D}] -flat -only_cells]]
set near_ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(OCC_RECOVER_MARGIN)] {
  lappend near_ends [$path pin]
}
if {[llength $near_ends]} {
  set kept [concat $kept [get_fanin -to $near_ends -flat -only_cells]]
}
set kept [lsort -unique [lmap cell $kept {get_full_name $cell}]]
set_dont_touch [get_cells $kept]
puts "power recovery: [llength $near_ends] endpoints under the margin, [llength $kept] cells kept at their sizes"
# Sizes only: a buffer added or taken out here would move the registers
# under the tree that was just built, and stretch its leaves.
repair_timing -recover_power 100 -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
  -skip_remap -skip_cell_moves -verbose
unset_dont_touch [get_cells $kept]
detailed_placement

# The repair leaves the strips between the macro rows and the central
# macros at 80 to 90% of their rows, where global routing overflowed, so the
# placement is improved for wire length and room for routes once more.
improve_placement
estimate_parasitics -placement
check_placement -verbose

# Clock figures
# Arrivals at register clock pins would count scan_mode through the
# select of the configuration clock mux, so the tree is judged by latency.
set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
utl::teeStringBegin
report_clock_latency
report_clock_skew
puts $report [utl::teeStringEnd]
set late {}
set early {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  lappend late [arrival $inst_name/$pin_name]
  lappend early [get_property [get_pins $inst_name/$pin_name] arrival_min_rise]
}
set late [lsort -real $late]
set early [lsort -real $early]
puts $report [format "SRAM clock pins: %.3f to %.3f ns late, %.3f to %.3f ns early" \
  [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]]
foreach line $sram_report {
  puts $report $line
}
close $report
report_worst_slack -max
report_tns
report_worst_slack -min
