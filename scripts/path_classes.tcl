read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(CLASSES_DEF)
set propagated [expr {[info exists ::env(CLASSES_PROPAGATED)] && $::env(CLASSES_PROPAGATED)}]
set ::clock_tree_built $propagated
read_sdc $::env(CLASSES_SDC)
source $::env(SET_RC_TCL)
if {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
    read_spef $::env(CLASSES_SPEF)
} else {
    estimate_parasitics -placement
}

# register data pins by unit
set register_pins [all_registers -data_pins]
proc data_pins {patterns} {
    set pins {}
    foreach pin $::register_pins {
        set name [get_full_name $pin]
        if {![string match */D $name]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend pins $pin
                break
            }
        }
    }
    return $pins
}
set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]

# classes, each with the ends or starts that define it
# A path may belong to more than one class; each class gives its own worst path.
set classes [list \
    [list "correlator feed" -to [data_pins {u_monitor.u_*_bank.* }] -exclude_to {*_total*}] \
    [list "correlator loop" -to [data_pins {u_monitor.u_*_bank.*_total*}]] \
    [list "capture" -to [data_pins {u_monitor.u_capture.*}]] \
    [list "mapper" -to [data_pins {u_datapath.u_mapper.*}]] \
    [list "lookup" -to [data_pins {u_datapath.u_lane*.* u_datapath.u_pattern.* u_datapath.u_input.* u_datapath.*}] -exclude_to {u_datapath.u_mapper.*}] \
    [list "crossings clk to aclk" -from [all_registers -clock clk] -to [all_registers -clock aclk -data_pins]] \
    [list "crossings aclk to clk" -from [all_registers -clock aclk] -to [all_registers -clock clk -data_pins]] \
    [list "axi and readback" -to [data_pins {u_core_access.* u_axi_slave.* u_registers.*}]] \
    [list "sram reads" -from $srams] \
    [list "sram writes" -to $srams] \
    [list "input ports" -from [all_inputs]] \
    [list "output ports" -to [all_outputs]] \
]

set report [open $::env(CLASSES_REPORT) w]
puts $report [format "%-24s %9s %9s %6s %9s %9s %6s  %s" class "slack ps" "tns ps" fails "logic ps" "wire ps" cells "worst path"]
foreach entry $classes {
    set label [lindex $entry 0]
    set arguments [lrange $entry 1 end]
    set exclude ""
    set index [lsearch $arguments -exclude_to]
    if {$index >= 0} {
        set exclude [lindex $arguments $index+1]
        set arguments [lreplace $arguments $index $index+1]
    }
    if {[llength [lindex $arguments 1]] == 0} {
        error "path classes: $label matches nothing"
    }
    set ends [find_timing_paths {*}$arguments -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
        set pin_name [get_full_name [$end pin]]
        if {$exclude ne "" && [string match $exclude $pin_name]} {
            continue
        }
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq ""} {
            set worst $end
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        puts $report [format "%-24s %9s" $label "no path"]
        continue
    }

    # logic and wire of the worst path
    # The path is reported again with its input pins, so that each line after an input pin
    # is a cell arc and each line after an output pin a wire.
    set end_pin [$worst pin]
    set end_name [get_full_name $end_pin]
    set worst_slack [sta::time_sta_ui [$worst slack]]
    set index [lsearch $arguments -to]
    if {$index >= 0} {
        set again [lreplace $arguments $index $index+1 -to $end_pin]
    } else {
        set again [concat $arguments [list -to $end_pin]]
    }
    set scratch $::env(CLASSES_REPORT).path
    report_checks {*}$again -path_delay max -fields {input_pin} -digits 2 > $scratch
    set stream [open $scratch]
    set text [read $stream]
    close $stream
    file delete $scratch
    set logic 0.0
    set wire 0.0
    set cells 0
    set pins {}
    set started 0
    foreach line [split $text "\n"] {
        if {[string match "*data arrival time*" $line]} {
            break
        }
        if {![regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
            continue
        }
        lappend pins $pin
        if {!$started} {
            set started 1
            continue
        }
        if {$cell ne "in" && $cell ne "out" && [regexp {/(Y|YN|Q|QN|CON|SN|GCLK|rd_out\[\d+\])$} $pin]} {
            set logic [expr {$logic + $delay}]
            incr cells
        } else {
            set wire [expr {$wire + $delay}]
        }
    }
    set start [lindex $pins 0]
    set finish $end_name
    puts $report [format "%-24s %9.1f %9.1f %6d %9.1f %9.1f %6d  %s -> %s" $label $worst_slack $total $failing \
        $logic $wire $cells $start $finish]
}
close $report
