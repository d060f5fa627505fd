# after the first global placement: chains, trees for the high-fanout nets, spare cells
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] hfn_tree.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
