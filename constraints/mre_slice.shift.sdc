set clk_period 10000

# Scan shift holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mre_slice.sdc]
