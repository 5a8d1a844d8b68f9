# gatesyn tools/synth.tcl -out DIR -width N -threads N SOURCES..

set out build/flow/synth
set width 8
set threads 4
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -out { set out [lindex $argv [incr i]] }
        -width { set width [lindex $argv [incr i]] }
        -threads { set threads [lindex $argv [incr i]] }
        default { lappend sources $word }
    }
}
file mkdir $out $out/reference
set top peterhead_dpd
set_thread_count $threads

# libraries
# LVT comes first as the base threshold and gives the units. Flops and clock gates
# are LVT only, the macros last because their views count in ns and pF.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

# process wires for the layout estimate
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef]
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
flow_source $platform/setRC.tcl

# paths between registers get 5% more than the sign-off derate, as room for what placement loses
set_layout_estimate -figures {derate 0.05}

# cells kept out of the netlist
# The platform's fractional drives and the scan flops are barred as in layout. DFFHQx4 has
# no scan twin, so flops must map to DFFHQN, which the scan step swaps for SDFH.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*]

# registers pair by name with the rtl for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n aresetn}

# units kept apart only to count cells by module, and flattened on writing
set_keep_hierarchy -all -across

read_rtl -top $top -parameter CORR_WIDTH=$width $sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out/stages
write_reference -findings $out/reference/findings.txt $out/reference/$top.v

# results
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_cell_usage -flat > $out/cell_usage_flat.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 > $out/timing.txt
foreach clock {clk aclk} {
    report_checks -to [all_registers -clock $clock -data_pins] -path_count 20 > $out/timing_to_$clock.txt
}
report_check_types > $out/design_rules.txt
