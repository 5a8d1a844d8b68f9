source flow/common.tcl
read_stage scan_stitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# a buffer on every port, then slew, load and fanout, the scan enable and chain ends included
# The timer computes no slew on the scan enable's tree while case analysis holds it, so the
# case is lifted for the repair. The margin covers the step from estimated to extracted
# wires, which took that tree from its limit of 320 ps to 361 ps at SS.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
read_constraints

# legal placement
detailed_placement
improve_placement
check_placement -verbose

# ci gates, with the repair buffers on the supplies
global_connect
check_constrained
check_macros
check_supplies

# timing at the slow corner, on global routes
set dir [stage_dir detail_place]
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
report_clock_slack $dir
report_wns >> $dir/timing.rpt
report_tns >> $dir/timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {cap fanout slew} -digits 1 >> $dir/timing.rpt
report_checks -path_delay max -path_group clk -format end -group_path_count 40 >> $dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $dir/timing.rpt

# congestion and density
set summary [write_congestion_map $dir/congestion.csv]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set report [open $dir/density.rpt w]
puts $report [format "utilization: %.1f %% (cells %.1f um2, taps included, and macros %.1f um2 in a core of %.1f um2)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts $report [format "cell density in the rows: %.1f %% of %.1f um2" [expr {100 * $cell_area / $row_area}] $row_area]
puts $report $summary
close $report
report_cell_usage > $dir/cells.rpt

# static drop estimate
# The platform gives M8 and M9 no resistance, which stops the analysis, so they take the
# extraction rules' values. Data nets toggle 0.25 times a cycle, more than the default 0.1,
# since the datapath carries random samples, and the macros draw their specified power.
# Until the clock tree is built, each clock gate would carry the power of its whole gated
# clock net, which the tree buffers will spread over the bank, so a gate counts with its
# own power alone.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_power_activity -global -activity 0.25
set_pdnsim_net_voltage -net VDD -voltage 0.63
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 3e-3 }
        fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 2e-3 }
        ICG* { set_pdnsim_inst_power -inst [$inst getName] -power 2e-6 }
    }
}
report_power > $dir/power.rpt
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type FULL -voltage_file $dir/ir_$net.csv
}

write_stage detail_place

# netlist for the equivalence check, without the taps
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $dir/$design.v
