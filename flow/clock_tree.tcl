# Clock structure of occ ahead of the tree builder

source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

# Clock slew aim
# Sign-off limits register clock slew to 150 ps at the typical corner, and
# the tree builder works at the slow corner, where the same edge is about
# 1.29 times as slow. With the libraries' own aim the leaves reached 196 ps
# there. A clock-path limit of 0.22 ns has them aim at 169 ps. Lower limits
# cost more clock buffers and more global-route overflow.
set_max_transition -clock_path 0.22 [get_clocks core_clk]

proc clock_gate_on {net pattern} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] ne "NULL"
        && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# Root gate
# Global placement pulls the root gate towards the centre of its 565 loads.
# It goes next to the core_clk pin instead, with the register of its enable,
# so that the ungated clock stays a short stub and the gated trunk starts at
# the port. The queue's gate hangs from the same net and stays by the queue.
set clock_port [$block findBTerm core_clk]
set root_gate [clock_gate_on [$clock_port getNet] u_root_gate.*]
if {$root_gate eq ""} {
  error "no root clock gate on core_clk"
}
set pin_box [$clock_port getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMin] + 3 * [ord::microns_to_dbu 2.72]}]

# The gate is fixed on a legal site of its row, because the placement
# improvement after the repair pulled it 450 um back into the central band,
# and the ungated stub then ran up channel 1-2 on met1 at 0.67 ns of slew.
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] == $root_y && [$row_box xMin] <= $root_x && $root_x < [$row_box xMax]} {
    set site_width [[$row getSite] getWidth]
    set root_x [expr {[$row_box xMin] + (($root_x - [$row_box xMin]) / $site_width) * $site_width}]
    $root_gate setOrient [$row getOrient]
  }
}
# A fixed cell there, such as a tap, moves the gate east past it
set gate_width [[$root_gate getMaster] getWidth]
set moved 1
while {$moved} {
  set moved 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$inst ne $root_gate && [$inst isFixed] && [$box yMin] == $root_y
        && [$box xMin] < $root_x + $gate_width && $root_x < [$box xMax]} {
      set root_x [$box xMax]
      set moved 1
    }
  }
}
$root_gate setLocation $root_x $root_y
$root_gate setPlacementStatus FIRM

# The enable comes from its register through repair buffers, which follow
set enable_net [[$root_gate findITerm GATE] getNet]
set step [ord::microns_to_dbu 8]
set enable_x [expr {$root_x - $step}]
while {$enable_net ne "NULL"} {
  set driver ""
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    break
  }
  $driver setLocation $enable_x $root_y
  $driver setPlacementStatus PLACED
  puts "clock tree: [$driver getName] moved beside [$root_gate getName]"
  set enable_x [expr {$enable_x - $step}]
  set input [$driver findITerm A]
  if {[$driver findITerm CLK] ne "NULL" || $input eq "NULL"} {
    break
  }
  set enable_net [$input getNet]
}

# SRAM clock pins
# The tree builder puts macro clock pins on a tree of their own, which comes
# out far earlier than the leaf-gated registers that drive the SRAMs' address
# and data. A pin on the tree's own nets is taken off here and joined to the
# register tree after it is built, with delay to match those registers. A pin
# behind its port's clock gate stays on the gate, and gets its delay there.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set gated 0
    foreach source [$net getITerms] {
      if {[$source isOutputSignal] && [[$source getMTerm] getName] eq "GCLK"} {
        set gated 1
      }
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] $gated]
    if {!$gated} {
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins, [llength [lsearch -all -index 3 $::sram_clock_pins 1]] behind port gates"
