set clk_period 1111

# Capture and functional operation hold scan_en low. The flow reads
# mre_slice.sdc alone, so that shift paths get their hold repair too.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mre_slice.sdc]
