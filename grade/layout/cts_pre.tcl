# Clock tree preparation of the grade

# Place the spares first, so that the cloning and the scan enable tree find
# them fixed, then run the preparation of release 1.0
source [file join [file dirname [info script]] spares.tcl]
source [file normalize [file join [file dirname [info script]] .. .. flow cts_pre.tcl]]
