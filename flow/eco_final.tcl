set corners {slow fast}
source flow/common.tcl
set dir [stage_dir eco]

# the edited layout with the routed nets spliced in
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $dir/spliced.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# spares and their ties stay don't-touch, used or not
set marked 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr marked
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "eco_final: $marked spare cells marked don't-touch"

# legal and whole
check_placement -verbose
check_macros
check_supplies

write_stage eco
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L DECAP* FILLER*} $dir/$design.v

# extracted timing at both corners, every endpoint
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $dir/$design.spef
foreach corner $corners {
    read_spef -corner $corner $dir/$design.spef
}
report_clock_slack $dir {max min}
foreach corner $corners {
    report_clock_skew -corner $corner >> $dir/timing.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {cap fanout slew} -digits 1 >> $dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {cap fanout slew} -digits 1 >> $dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $dir/timing.rpt
report_cell_usage > $dir/cells.rpt

# the new paths: into each used spare flop and into the two read data bits
set ends {}
foreach inst [$block getInsts] {
    set term [$inst findITerm D]
    if {[string match spare_* [$inst getName]] && $term ne "NULL" && [$term getNet] ne "NULL"
        && ![string match spare_*_low [[$term getNet] getName]]} {
        lappend ends [$inst getName]/D
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^u_axi_slave\.s_axi_rdata\[[45]\]} [$inst getName]]} {
        lappend ends [$inst getName]/D
    }
}
set report [open $dir/eco_paths.rpt w]
close $report
foreach corner $corners {
    foreach side {max min} {
        report_checks -to [get_pins $ends] -path_delay $side -corner $corner -group_path_count [llength $ends] \
            -endpoint_path_count 1 -format end >> $dir/eco_paths.rpt
    }
}
report_checks -to [get_pins $ends] -path_delay max -corner slow -group_path_count 3 -fields {cap slew} -digits 1 >> $dir/eco_paths.rpt
report_checks -to [get_pins $ends] -path_delay min -corner fast -group_path_count 3 -fields {cap slew} -digits 1 >> $dir/eco_paths.rpt
