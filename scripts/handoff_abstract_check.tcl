# Pins and obstructions of the block abstract, as read with the technology LEF (openroad)

read_lef $::env(OCC_TECH_LEF)
read_lef $::env(OCC_LEF)

set master [[ord::get_db] findMaster occ]
if {$master eq "NULL"} { error "$::env(OCC_LEF) holds no macro occ" }
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::micron} }
}

puts "macro occ [$master getType] [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]"
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            puts "pin [$term getName] [$term getSigType] [$term getIoType] [[$box getTechLayer] getName] [microns $box]"
        }
    }
}
foreach box [$master getObstructions] {
    puts "obstruction [[$box getTechLayer] getName] [microns $box]"
}
