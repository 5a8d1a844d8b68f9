set view $::env(TIMING_VIEW)
set design $::env(DESIGN_NAME)
read_liberty $view

# the block alone under a wrapper with the clock, the upconverter stream and the dac cells
set wrapper [file rootname $::env(TIMING_REPORT)]_wrapper.v
set text [open $wrapper w]
puts $text "module view_check (clk, duc_data, dac_cell);
  input clk;
  input \[127:0\] duc_data;
  output \[319:0\] dac_cell;
  $design u_block (.clk(clk), .duc_data(duc_data), .dac_cell(dac_cell));
endmodule"
close $text
read_verilog $wrapper
link_design view_check

# clock edge at the port and port times of zero, so that arrivals and checks are the model's
# own arcs with its insertion delay, which no period changes
create_clock -name clk -period $::env(CORE_PERIOD) [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 0 -clock clk [get_ports duc_data*]
set_output_delay 0 -clock clk [get_ports dac_cell*]

set figures {}
foreach {label side direction ports} {
    "clk to dac_cell, late" max -to dac_cell*
    "clk to dac_cell, early" min -to dac_cell*
    "duc_data setup" max -from duc_data*
    "duc_data hold" min -from duc_data*
} {
    set ends [find_timing_paths $direction [get_ports $ports] -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends]} {
        puts "timing view $view: FAIL, no arc for $label"
        exit 1
    }
    if {[string match "clk to*" $label]} {
        set values [lmap end $ends { sta::time_sta_ui [$end data_arrival_time] }]
    } else {
        set values [lmap end $ends { sta::time_sta_ui [$end margin] }]
    }
    lappend figures [format "%s %.1f to %.1f ps over %d pins" $label \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $ends]]
}
report_checks -to [get_ports {dac_cell[0]}] -path_delay min_max > $::env(TIMING_REPORT)
report_checks -from [get_ports {duc_data[0]}] -path_delay min_max >> $::env(TIMING_REPORT)
puts "timing view [file tail $view]: [join $figures {, }]"
