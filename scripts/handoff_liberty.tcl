# Ports, arcs and clock-to-output times of one corner's timing model (sta)

read_liberty $::env(OCC_MODEL)
read_verilog $::env(OCC_WRAPPER)
link_design occ_wrapper

set cell [[get_cells u_occ] liberty_cell]
puts "model [get_name [$cell liberty_library]] [get_name $cell]"
foreach pin [get_pins u_occ/*] {
    puts "port [get_name [$pin port]] [get_property $pin direction]"
}
foreach set [$cell timing_arc_sets] {
    set to [[$set to] name]
    set from [expr {[$set from] eq "NULL" ? $to : [[$set from] name]}]
    puts "arc $from $to [$set role]"
}

# Clock-to-output
# Outputs are measured against an output delay of zero, with a clock
# transition of 0.1 ns and a load of 10 fF.
create_clock -name core_clk -period 11.695 [get_ports core_clk]
create_clock -name cfg_clk -period 37.037 [get_ports cfg_clk]
set_input_transition 0.1 [all_inputs]
set_load 0.010 [all_outputs]
set_output_delay 0 -clock core_clk [get_ports -filter "direction == output" {fill_* vec_* rec_* scan_*}]
set_output_delay 0 -clock cfg_clk [get_ports -filter "direction == output" csr_*]
foreach port [get_ports -filter "direction == output" *] {
    set ends [find_timing_paths -to $port -path_delay max]
    if {[llength $ends]} {
        set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
        puts "output [get_name $port] [format %.4f $arrival]"
    }
}
