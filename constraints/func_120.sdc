# The layout flow reads a copy of this file from its results folder, and finds the shared files
# through CONSTRAINTS_DIR there.
set here [file dirname [info script]]
if {![file exists $here/environment.sdc]} {
    set here $::env(CONSTRAINTS_DIR)
}

set pixel_input clk_pix_a
set pixel_other clk_pix_b
set pixel_setup_uncertainty 125
source $here/clocks_func.sdc

# MODE
# Mission mode runs every domain on its own clock with scan off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $here/environment.sdc

set display_budget 1900
source $here/ports_func.sdc

source $here/scan_func.sdc
source $here/resets.sdc
source $here/crossings_func.sdc
