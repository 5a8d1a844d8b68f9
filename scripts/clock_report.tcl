proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts stderr "clock_report: $name is not set"
        exit 2
    }
    return $default
}

set corner [setting CLOCK_CORNER]
set mode [setting CLOCK_MODE]

# sign-off limit and build targets
# The port skew limit is a share of each clock's period as the SDC gives it, so it follows the
# grade's core period in functional mode. The clock slew limit is the SDC's clock-path max
# transition, judged at every corner. The group target applies at SS and the leaf target at TT.
set port_skew_pct [setting CLOCK_PORT_SKEW_PCT 5]
set group_target [setting CLOCK_GROUP_SKEW_PS 25]
set leaf_target [setting CLOCK_LEAF_SLEW_PS 50]
set match_target [setting CLOCK_MATCH_PS 30]

if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    foreach lib [setting CLOCK_LIBS] {
        read_liberty $lib
    }
    read_def [setting CLOCK_DEF]

    # set_max_transition hands each clock's limit to set_slew_limit_clk, so the limits are
    # recorded there and the pins are judged against exactly what the timer took from the SDC
    rename sta::set_slew_limit_clk sta::set_slew_limit_clk_sdc
    proc sta::set_slew_limit_clk {clock transition path_type min_max limit} {
        if {$path_type eq "clk" && $min_max eq "max"} {
            set edges [expr {$transition eq "rise_fall" ? {rise fall} : [list $transition]}]
            foreach edge $edges {
                dict set ::clock_slew_limits [get_name $clock] $edge [sta::time_sta_ui $limit]
            }
        }
        sta::set_slew_limit_clk_sdc $clock $transition $path_type $min_max $limit
    }
    set ::clock_slew_limits {}
    set ::clock_tree_built 1
    read_sdc [setting CLOCK_SDC]
    source $::env(SET_RC_TCL)
    if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
        read_spef $::env(CLOCK_SPEF)
        set wires "extracted"
    } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set wires "estimated from the placement"
    }
    sta::worst_slack_cmd max
} message]} {
    puts stderr "clock_report: $message"
    exit 2
}
if {![dict size $clock_slew_limits]} {
    puts stderr "clock_report: [setting CLOCK_SDC] sets no clock-path max transition"
    exit 2
}

# latency midway between the early and the late arrival of the rising edge
proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
            return ""
        }
        lappend times [sta::time_sta_ui [$path arrival]]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# register clock pins of a clock, without macros and clock gates, as the port budgets count them
# The SRAMs' Liberty marks them as memories and not as macros.
proc sinks {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set instance [$pin instance]
        if {[get_property $instance is_memory] || [get_property $instance is_macro] || [string match ICG* [get_property $instance ref_name]]} {
            continue
        }
        set time [latency $pin]
        if {$time ne ""} {
            dict set found [get_full_name $pin] $time
        }
    }
    return $found
}

# registers that a port reaches directly or is reached from, by their timed paths
proc port_registers {ports} {
    set names {}
    set options {-path_delay max -group_path_count 1000000 -endpoint_path_count 1}
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    if {[llength $inputs]} {
        foreach end [find_timing_paths -from $inputs {*}$options] {
            set pin [$end pin]
            if {![$pin is_top_level_port]} {
                lappend names [get_full_name [$pin instance]]
            }
        }
    }
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {[llength $outputs]} {
        foreach end [find_timing_paths -to $outputs {*}$options] {
            # the path's pins run from its end back to the clock source
            set launch ""
            foreach pin [[$end path] pins] {
                if {![$pin is_top_level_port] && [sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
                    set launch $pin
                    break
                }
            }
            if {$launch ne ""} {
                lappend names [get_full_name [$launch instance]]
            }
        }
    }
    return [lsort -unique $names]
}

set out [open [setting CLOCK_REPORT] w]
proc say {line} {
    puts $::out $line
    puts $line
}
set over 0
proc judge {label value limit kind} {
    set verdict [expr {$value <= $limit ? "pass" : ($kind eq "limit" ? "FAIL" : "over target")}]
    if {$verdict eq "FAIL"} {
        incr ::over
    }
    say [format "%-44s %8.1f ps  %s %.1f ps  %s" $label $value $kind $limit $verdict]
}

say "clock report, mode $mode, corner $corner, wires $wires"
say ""

# arrival of each clock at its registers
set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [sinks $name]
    if {![dict size $pins]} {
        say "$name: no register has an arrival"
        incr over
        continue
    }
    set values [dict values $pins]
    dict set clocks $name [list $pins [mean $values] [get_property $clock period]]
    say [format "%-6s %5d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $name [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
say ""

# port register groups
# Each group is held to its own mean (the build target, at SS) and to the clock's mean over
# all its registers, from which the port budgets count (the sign-off limit, every corner).
set groups {
    north clk {duc_data[*] duc_valid}
    south clk {dac_cell[*]}
    west clk {obs_data[*] obs_valid mute}
    scan_clk clk {scan_in[*] scan_out[*]}
    axi aclk {s_axi_*}
    scan_aclk aclk {scan_in[*] scan_out[*]}
}
foreach {group clock ports} $groups {
    if {![dict exists $clocks $clock]} {
        continue
    }
    lassign [dict get $clocks $clock] pins clock_mean period
    set times {}
    foreach name [port_registers $ports] {
        set pin $name/CLK
        if {[dict exists $pins $pin]} {
            dict set times $pin [dict get $pins $pin]
        }
    }
    if {![dict size $times]} {
        if {![string match scan_* $group]} {
            say "$group: no register of $clock at its ports"
            incr over
        }
        continue
    }
    set group_mean [mean [dict values $times]]
    set own 0.0
    set worst {0.0 ""}
    dict for {pin time} $times {
        set own [expr {max($own, abs($time - $group_mean))}]
        if {abs($time - $clock_mean) >= [lindex $worst 0]} {
            set worst [list [expr {abs($time - $clock_mean)}] $pin]
        }
    }
    say [format "%s: %d registers of %s, mean %.1f ps, %.1f ps from the clock's mean" $group [dict size $times] $clock \
        $group_mean [expr {$group_mean - $clock_mean}]]
    if {$corner eq "SS" && $mode eq "func" && ![string match scan_* $group]} {
        judge "  $group, skew to the group's mean" $own $group_target target
    }
    judge "  $group, skew to the clock's mean" [lindex $worst 0] [expr {$port_skew_pct / 100.0 * $period}] limit
    say "    worst [lindex $worst 1]"
}
say ""

# aclk against clk
if {[dict exists $clocks clk] && [dict exists $clocks aclk]} {
    set gap [expr {[lindex [dict get $clocks aclk] 1] - [lindex [dict get $clocks clk] 1]}]
    judge "aclk mean arrival against clk's ([format %+.1f $gap] ps)" [expr {abs($gap)}] $match_target target
    say ""
}

# slew at every pin of the clock network
set limits {}
dict for {clock edges} $clock_slew_limits {
    dict for {edge value} $edges {
        lappend limits [format "%s %s %.1f ps" $clock $edge $value]
    }
}
say "clock slew limit from the SDC: [join $limits {; }]"

set kinds {
    buffer_input "buffer and inverter inputs"
    buffer_output "buffer and inverter outputs"
    gate "clock gate pins"
    logic "other clock logic pins"
    register "register clock pins"
    macro "macro clock pins"
}
set pins {}
set unlimited 0
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    set instance [$pin instance]
    if {[get_property $instance is_memory]} {
        set kind macro
    } elseif {[get_property $pin is_register_clock]} {
        set kind register
    } elseif {[get_property $instance is_clock_gate]} {
        set kind gate
    } elseif {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
        set kind [expr {[get_property $pin direction] eq "input" ? "buffer_input" : "buffer_output"}]
    } else {
        set kind logic
    }

    # tightest limit of the clocks that reach the pin
    set limit {rise "" fall ""}
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {![dict exists $clock_slew_limits $name]} {
            continue
        }
        dict for {edge value} [dict get $clock_slew_limits $name] {
            if {[dict get $limit $edge] eq "" || $value < [dict get $limit $edge]} {
                dict set limit $edge $value
            }
        }
    }
    set slews [list rise [get_property $pin slew_max_rise] fall [get_property $pin slew_max_fall]]
    set margins {}
    dict for {edge value} $limit {
        if {$value ne ""} {
            lappend margins [expr {[dict get $slews $edge] - $value}]
        }
    }
    if {![llength $margins]} {
        incr unlimited
        continue
    }
    lappend pins [list [get_full_name $pin] [get_property $instance ref_name] $kind {*}[dict values $slews] \
        {*}[dict values $limit] [tcl::mathfunc::max {*}$margins]]
}
if {$unlimited} {
    say "$unlimited clock network pins on clocks without a slew limit, not judged"
}

say [format "clock network: %d pins judged, rise and fall" [llength $pins]]
foreach {kind label} $kinds {
    set members [lsearch -all -inline -index 2 $pins $kind]
    if {![llength $members]} {
        if {$kind eq "register"} {
            say [format "%-28s none found  FAIL" $label]
            incr over
        } else {
            say [format "%-28s none" $label]
        }
        continue
    }
    set worst [lindex [lsort -real -decreasing -index 7 $members] 0]
    set count 0
    foreach member $members {
        if {[lindex $member 7] > 0} {
            incr count
        }
    }
    if {$count} {
        incr over
    }
    say [format "%-28s %5d pins, worst %5.1f ps (%+5.1f ps to its limit) at %s, %d over  %s" $label \
        [llength $members] [expr {max([lindex $worst 3], [lindex $worst 4])}] [lindex $worst 7] [lindex $worst 0] \
        $count [expr {$count ? "FAIL" : "pass"}]]
}
say ""

set ranked [lsort -real -decreasing -index 7 $pins]
set failing {}
foreach member $ranked {
    if {[lindex $member 7] <= 0} {
        break
    }
    lappend failing $member
}
proc pin_line {member} {
    lassign $member name cell kind rise fall rise_limit fall_limit
    set limits {}
    foreach value [list $rise_limit $fall_limit] {
        lappend limits [expr {$value eq "" ? "none" : [format %.1f $value]}]
    }
    format "  %-64s %-20s rise %5.1f fall %5.1f ps, limit %s ps" $name $cell $rise $fall [join $limits /]
}
say "pins over the clock slew limit: [llength $failing]"
foreach member $failing {
    say [pin_line $member]
}
say ""
say "ten worst pins against the limit"
foreach member [lrange $ranked 0 9] {
    say [pin_line $member]
}
say ""

# build target at the leaves, typical corner only
set leaves [concat [lsearch -all -inline -index 2 $pins register] [lsearch -all -inline -index 2 $pins macro]]
set worst_leaf {0.0 ""}
foreach member $leaves {
    set slew [expr {max([lindex $member 3], [lindex $member 4])}]
    if {$slew > [lindex $worst_leaf 0]} {
        set worst_leaf [list $slew [lindex $member 0]]
    }
}
say [format "register and macro clock pins: worst slew %.1f ps at %s" {*}$worst_leaf]
if {$corner eq "TT"} {
    judge "clock slew at the leaves" [lindex $worst_leaf 0] $leaf_target target
}
say ""
say [expr {$over ? "clock report: figures over their sign-off limits: $over" : "clock report: every sign-off figure met"}]
close $out
exit [expr {$over ? 1 : 0}]
