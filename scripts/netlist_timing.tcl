# The functional constraints take the grade's core period from the environment.
foreach name {NETLIST CORE_PERIOD} {
    if {![info exists env($name)]} {
        puts "netlist timing: $name is not set"
        exit 1
    }
}

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach library [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz] { read_liberty $library }
}
foreach library [glob $lib_dir/asap7sc7p5t_SEQ_*_SS_nldm_220123.lib] { read_liberty $library }
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_verilog $env(NETLIST)
link_design peterhead_dpd
read_sdc constraints/func.sdc

# one line a path: slack, cells on the path, start and end
proc show {label path_ends} {
    foreach path_end $path_ends {
        set pins [[$path_end path] pins]
        set start [lindex $pins end]
        foreach pin [lreverse $pins] {
            if {[get_property $pin is_register_clock] || ([get_property $pin is_port] && [get_full_name $pin] ni {clk aclk})} {
                set start $pin
                break
            }
        }
        set depth 0
        foreach pin $pins {
            if {[$pin is_driver] && ![get_property $pin is_port] && $pin ne $start} { incr depth }
        }
        puts [format "%-10s %8.1f %3d  %s -> %s" $label [sta::time_sta_ui [$path_end slack]] $depth \
            [get_full_name $start] [get_full_name [$path_end pin]]]
    }
}

puts [format "%-10s %8s %3s  %s" group "slack ps" depth "start -> end"]
foreach clock {clk aclk} {
    show $clock [find_timing_paths -to [all_registers -clock $clock -data_pins] -path_delay max -group_path_count 10 -endpoint_path_count 1]
}
foreach {unit pattern} {lookup u_datapath.u_lane* mapper u_datapath.u_mapper* capture u_monitor.u_capture*
                        west u_monitor.u_west_bank* east u_monitor.u_east_bank* control u_core_access*} {
    show $unit [find_timing_paths -to [get_pins $pattern/D] -path_delay max -group_path_count 3 -endpoint_path_count 1]
}
show sram [find_timing_paths -from [get_cells *u_ram] -path_delay max -group_path_count 3]
show outputs [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 3]
show hold [find_timing_paths -path_delay min -group_path_count 3]
report_tns
report_wns
report_worst_slack -min
