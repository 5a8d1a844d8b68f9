set side $::env(HARNESS_SIDE)
set design $::env(DESIGN_NAME)
set out [open $::env(HARNESS_REPORT).new w]

# port groups: name, direction, clock and external delay of the port budgets
set groups {
    duc in clk 365 {duc_data[*] duc_valid}
    obs in clk 405 {obs_data[*] obs_valid mute}
    dac_cell out clk 330 {dac_cell[*]}
    axi_in in aclk 800 {s_axi_*}
    axi_out out aclk 800 {s_axi_*}
    scan_in in clk 405 {scan_in[*]}
    scan_out out clk 330 {scan_out[*]}
}

proc group_ports {direction patterns} {
    set filter [expr {$direction eq "in" ? "direction == input" : "direction == output"}]
    get_ports -filter $filter $patterns
}

# worst slack of each port, then of the group
# A port with no constrained path counts as untimed, so a group of the harness with fewer
# timed ports than the flat run shows an arc missing from the model.
proc report_group {out name direction clock ports} {
    set flag [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach side {max min} check {setup hold} {
        set worst {}
        set timed 0
        foreach port $ports {
            set ends [find_timing_paths $flag $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                continue
            }
            incr timed
            foreach end $ends {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        if {$worst eq ""} {
            set worst untimed
        } else {
            set worst [format %.2f $worst]
        }
        puts $out "group $name $direction $clock $check $worst $timed [llength $ports]"
    }
}

# clock to output, from the block's clock pin
proc report_outputs {out name ports offset_late offset_early} {
    set late [lmap end [find_timing_paths -to $ports -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        sta::time_sta_ui [$end data_arrival_time]
    }]
    set early [lmap end [find_timing_paths -to $ports -path_delay min -group_path_count 10000 -endpoint_path_count 1] {
        sta::time_sta_ui [$end data_arrival_time]
    }]
    if {![llength $late] || ![llength $early]} {
        puts $out "output $name untimed"
        return
    }
    puts $out [format "output %s late %.2f early %.2f" $name \
        [expr {[tcl::mathfunc::max {*}$late] - $offset_late}] [expr {[tcl::mathfunc::min {*}$early] - $offset_early}]]
}

# flat run: routed netlist with its parasitics and the block's own constraints
if {$side eq "flat"} {
    foreach lib $::env(HARNESS_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(HARNESS_NETLIST)
    link_design $design
    set ::clock_tree_built 1
    read_sdc $::env(HARNESS_SDC)
    read_spef $::env(HARNESS_SPEF)
    puts $out [format "period clk %.1f aclk %.1f" [get_property [get_clocks clk] period] [get_property [get_clocks aclk] period]]

    # The port budgets refer to the register picked by at_mean_arrival. Its early and late
    # arrivals set the external edges in this run, where the harness takes the mean.
    set port_delay {}
    foreach clock {clk aclk} {
        set pin [sta::get_port_pin [get_ports $clock]]
        set loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
        set reference [lsearch -inline -glob [array names ::clock_arrival::chosen] "$clock,*"]
        if {$reference eq ""} {
            error "chip harness: no reference register for $clock"
        }
        set register $::clock_arrival::chosen($reference)
        # the driving cell's delay shows at the port's loads, not at the port
        dict set port_delay $clock [list [tcl::mathfunc::max {*}[lmap load $loads { get_property $load arrival_max_rise }]] \
            [tcl::mathfunc::min {*}[lmap load $loads { get_property $load arrival_min_rise }]]]
        puts $out [format "clock %s mean %.2f port_late %.2f port_early %.2f slew_late %.2f slew_early %.2f reference_late %.2f reference_early %.2f" \
            $clock [mean_clock_arrival $clock] {*}[dict get $port_delay $clock] \
            [get_property $pin slew_max_rise] [get_property $pin slew_min_rise] \
            [get_property $register arrival_max_rise] [get_property $register arrival_min_rise]]
    }
    foreach {name direction clock budget patterns} $groups {
        set ports [group_ports $direction $patterns]
        report_group $out $name $direction $clock $ports
        if {$direction eq "out"} {
            report_outputs $out $name $ports {*}[dict get $port_delay $clock]
        }
    }
    close $out
    file rename -force $::env(HARNESS_REPORT).new $::env(HARNESS_REPORT)
    exit
}

# harness: the block from its abstract and its timing model alone
read_lef $::env(TECH_LEF)
read_lef $::env(HARNESS_LEF)
foreach lib $::env(HARNESS_LIBS) {
    read_liberty $lib
}
read_liberty $::env(HARNESS_MODEL)
read_verilog $::env(HARNESS_VERILOG)
link_design chip_harness
if {[get_property [get_cells u_block] ref_name] ne $design} {
    error "chip harness: u_block is not $design"
}

# insertion delay and clock slew from the flat run of the same corner
# The mean insertion delay is taken from the block's clock pin, so the flat run's driver
# delay in front of the pin is taken off.
set flat [open $::env(HARNESS_FLAT)]
set flat_lines [split [read $flat] "\n"]
set clock_lines [lsearch -all -inline -regexp $flat_lines {^clock }]
set period_line [lsearch -inline -regexp $flat_lines {^period }]
close $flat
if {[llength $clock_lines] != 2} {
    error "chip harness: no clock figures in $::env(HARNESS_FLAT)"
}
foreach line $clock_lines {
    set figures [lrange $line 2 end]
    set clock [lindex $line 1]
    set insertion($clock) [expr {[dict get $figures mean] - ([dict get $figures port_late] + [dict get $figures port_early]) / 2}]
    set slew_late($clock) [dict get $figures slew_late]
    set slew_early($clock) [dict get $figures slew_early]
}

# clocks at the harness ports, at the grade's core period as in the block's constraints
# They are propagated although the harness has no tree: with an ideal clock OpenSTA takes the
# block's registers as ideal too and drops the insertion delay from every arc of the model.
set core_period $::env(CORE_PERIOD)
if {$period_line eq "" || abs([dict get [lrange $period_line 1 end] clk] - $core_period) > 0.05} {
    error "chip harness: the flat run of $::env(HARNESS_FLAT) was timed at another period than $core_period ps"
}
create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]
create_clock -name aclk -period [expr {2.0 * $core_period}] -waveform [list 0 $core_period] [get_ports aclk]
puts $out [format "period clk %.1f aclk %.1f" [get_property [get_clocks clk] period] [get_property [get_clocks aclk] period]]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
foreach clock {clk aclk} {
    set_input_transition -max $slew_late($clock) [get_ports $clock]
    set_input_transition -min $slew_early($clock) [get_ports $clock]
    puts $out [format "clock %s insertion %.2f slew_late %.2f slew_early %.2f" $clock $insertion($clock) \
        $slew_late($clock) $slew_early($clock)]
}

# functional mode, chip drivers and loads as in the block's constraints
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# on-chip variation as in the block's constraints
# The model's clock-to-output arcs are written without it, and a cell delay derate reaches them.
# Its setup and hold arcs already hold it, and timing checks take no cell delay derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port budgets from the mean arrival at the block's registers
# An input launched at the mean arrival is budget plus insertion delay after the harness
# edge. An output captured there has the insertion delay in hand, so its delay is the budget less it.
foreach {name direction clock budget patterns} $groups {
    set ports [group_ports $direction $patterns]
    if {$direction eq "in"} {
        set_input_delay -clock $clock -max [expr {$budget + $insertion($clock)}] $ports
        set_input_delay -clock $clock -min $insertion($clock) $ports
    } else {
        set_output_delay -clock $clock -max [expr {$budget - $insertion($clock)}] $ports
        set_output_delay -clock $clock -min [expr {-$insertion($clock)}] $ports
    }
}

foreach {name direction clock budget patterns} $groups {
    set ports [group_ports $direction $patterns]
    report_group $out $name $direction $clock $ports
    if {$direction eq "out"} {
        report_outputs $out $name $ports 0 0
    }
}
report_checks -from [get_ports {duc_data[0]}] -path_delay min_max -format full_clock > [file rootname $::env(HARNESS_REPORT)]_paths.txt
report_checks -to [get_ports {dac_cell[0]}] -path_delay min_max -format full_clock >> [file rootname $::env(HARNESS_REPORT)]_paths.txt
close $out
file rename -force $::env(HARNESS_REPORT).new $::env(HARNESS_REPORT)
