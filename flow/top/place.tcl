# l15_top placement of the top's own cells around the bank abstracts

source flow/top/views.tcl
read_db $::env(TOP_RESULTS)/pdn.odb
read_sdc constraints/l15_top.sdc
source flow/top/clock_estimate.tcl
source $platform/setRC.tcl

# The platform's signal estimate averages M2 to M7, but every wire that crosses the top is long and
# the router takes it to M4 to M7, whose resistance is less than half of M2's.
set_wire_rc -signal -layers {M4 M5 M6 M7}

set_routing_layers -signal M2-M7 -clock M4-M7

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}]

# Global placement
# The top's cells fill only a few percent of the strips and channels, so the target density keeps
# each unit's logic together near its pins and bank columns.
remove_buffers
buffer_ports
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# Generator's first registers
# Whatever the droop and lock pins drive is moved just north of the keep-out, above the pin: the
# warning is valid 150 ps after the edge only up to its rated load, and the lock synchronizer's
# first stage must sit close to its source. Legalization then finds each a free site there.
set block [ord::get_db_block]
set generator [$block findInst u_clkgen]
set keepout [ord::microns_to_dbu 5.0]
set row_y [expr {[[$generator getBBox] yMax] + $keepout + [ord::microns_to_dbu 1.0]}]
foreach pin {droop lock} {
    set pin_box [[$generator findITerm $pin] getBBox]
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins u_clkgen/$pin]] -filter "direction == input"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
        $inst setLocation [$pin_box xMin] $row_y
    }
}

# Repair
# Long crossbar and fan-out wires are buffered every 150 um at most before timing repair.
# scan_en and test_mode are constants under the mode's case analysis, and the resizer leaves such
# nets alone, so they are freed for the electrical repair only and held again for timing.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 150 -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement

# Slew left by timing repair and legalization
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
improve_placement
check_placement -verbose
write_db $::env(TOP_RESULTS)/place.odb

# Timing after placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Global route for the congestion map
global_route -congestion_iterations 30 -congestion_report_file $::env(TOP_RESULTS)/congestion.rpt -allow_congestion -verbose
source flow/top/congestion.tcl
