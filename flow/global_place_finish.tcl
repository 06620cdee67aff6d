# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# SPARE CELLS
# After the chains, so that no spare flop joins one.
source [file join [file dirname [info script]] spares.tcl]
