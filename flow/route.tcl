set corners {slow fast}
source flow/common.tcl
read_stage cts
set block [ord::get_db_block]
set dir [stage_dir route]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# signals on M2 to M7, clocks on M4 to M7, M8 and M9 power only
set_routing_layers -signal M2-M7 -clock M4-M7

# global route
# No overflow is accepted here: the route stops instead, and the congestion map tells where.
global_route -congestion_report_file $dir/congestion.rpt -verbose
write_congestion_map $dir/congestion.csv

# timing on the global routes, repaired in place
estimate_parasitics -global_routing
report_clock_slack $dir {max min}
file rename -force $dir/timing.rpt $dir/timing_global_route.rpt
# Setup is met here with room, and a setup repair only swapped thresholds for margin, so
# only slew and hold are repaired, the scan enable's tree with its case lifted.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing

# Hold is repaired to 10 ps on the global routes. Extraction took back 2 to 4 ps of that, and
# a chip's flat timing can read the block's hold a few picoseconds worse than the block alone.
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $dir/congestion_repair.rpt

# antennas
# The technology LEF has no antenna rules, so the check is only recorded.
check_antennas

# decaps and fill
# Both go in before the detailed route, since decaps placed later can break spacing to its
# wires. Each threshold has its own cells, to match the implant of the cells beside a gap.
# Neither has a Liberty view, so timing and power pass them by.
set thresholds {L R SL}
set fill {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt $thresholds {
        lappend fill ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill
global_connect

# detailed route
detailed_route -output_drc $dir/drc.rpt -verbose 1

# legal and whole
check_placement -verbose
check_macros
check_supplies

write_stage route

# netlist without the physical cells
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L DECAP* FILLER*} $dir/$design.v

# extracted timing at both corners
# The database and the DEF are written first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $dir/$design.spef
foreach corner $corners {
    read_spef -corner $corner $dir/$design.spef
}
report_clock_slack $dir {max min}
foreach corner $corners {
    report_clock_skew -corner $corner >> $dir/timing.rpt
    report_clock_latency -corner $corner >> $dir/timing.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {cap fanout slew} -digits 1 >> $dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {cap fanout slew} -digits 1 >> $dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $dir/timing.rpt
report_cell_usage > $dir/cells.rpt
