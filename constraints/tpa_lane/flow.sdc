# Synthesis to routing: functional clock, with test_mode and scan_en left free
set clk_period 1000
set straps {}

# ORFS reads a copy of this file from its results folder, so common.sdc is looked up beside
# the file that SDC_FILE names while that variable is set.
set constraints [file dirname [info script]]
if {[info exists ::env(SDC_FILE)]} {
    set constraints [file dirname $::env(SDC_FILE)]
}
source [file join $constraints common.sdc]

# Input port hold margin
# The lane's input paths move most between global and detailed routing, so the flow times
# them 15 ps early, on top of the repair margin. Sign-off's mode files keep a minimum of 0.
set_input_delay {*}[at_mean_arrival core_clk] -min -15 $lane_inputs
