# Scan swap: every flop becomes its scan twin, enabled by scan_en

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "port scan_en is missing"
}
set scan_enable [$scan_enable_port getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# The twin of sky130_fd_sc_hd__dfrtp_1 is sky130_fd_sc_hd__sdfrtp_1, and so on
# for every flop of the kit. Scan data inputs stay open until the stitch.
foreach inst $flops {
  set master [$inst getMaster]
  regexp {^(sky130_fd_sc_hd__)(\w+)$} [$master getName] -> prefix base
  set twin [$db findMaster ${prefix}s$base]
  if {$twin eq "NULL"} {
    error "[$inst getName]: no scan twin of [$master getName]"
  }

  # New instance on the same nets, then the old name
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set new_iterm [$scan_flop findITerm $pin]
    if {$new_iterm eq "NULL"} {
      error "$name: [$twin getName] has no pin $pin"
    }
    $iterm disconnect
    $new_iterm connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped([$twin getName])
}

set total 0
foreach master [lsort [array names swapped]] {
  puts [format "scan swap: %6d %s" $swapped($master) $master]
  incr total $swapped($master)
}
puts "scan swap: $total flops"
