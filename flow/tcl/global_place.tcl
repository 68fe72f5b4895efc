# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# SUPPLIES
# The placer's repair buffers and the chains' port buffers join the grid.
global_connect
