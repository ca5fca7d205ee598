# A saved step as DEF, and as a netlist where one is asked for
read_db $::env(OCC_ODB)
write_def $::env(OCC_DEF)

# Taps carry no logic, so the netlist leaves them out
if {[info exists ::env(OCC_VERILOG)]} {
  write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(OCC_VERILOG)
}
