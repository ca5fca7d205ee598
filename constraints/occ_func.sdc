# Functional mode of occ: the flow's constraints with the scan controls held low

set scan_held 1
source [file join [file dirname [info script]] occ_flow.sdc]
