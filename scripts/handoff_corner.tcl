# Parasitics and timing model of the final layout at one corner

read_db $::env(OCC_ODB)

# Extraction
# The technology LEF gives the cuts no resistance, so each cut gets the
# kit's figure, as in the sign-off extraction.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $::env(OCC_CORNER)
extract_parasitics -ext_model_file $::env(OCC_RC_RULES)
write_spef $::env(OCC_SPEF)

# Timing of this corner alone
# A second corner in the session would give every model the slow corner's
# clock-to-output, which hides hold misses at the top.
foreach lib $::env(OCC_LIBS) { read_liberty $lib }
read_spef $::env(OCC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(OCC_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
report_checks -path_delay min_max -format end -group_path_count 3

# Model
write_timing_model -library_name occ_$::env(OCC_CORNER) -cell_name occ $::env(OCC_MODEL)
