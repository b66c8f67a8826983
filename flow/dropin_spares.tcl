# Grid, rows and straps against release 1.2's layout, then the spare cells

source [file join [file dirname [info script]] dropin_checks.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
