source [file join [file dirname [info script]] settings.tcl]

load_design
source [file join [file dirname [info script]] grid.tcl]
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_design
