# Abstract and netlist of the final layout

read_db $::env(OCC_ODB)

# Signals route on met1 to met5 everywhere between the macros, so every
# layer in use is closed over the whole die except at the pins.
write_abstract_lef -bloat_occupied_layers $::env(OCC_LEF)

# Fill, decap and tap cells carry no logic, so the netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(fill|decap|tapvpwrvgnd)_\d+$} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(OCC_VERILOG)
