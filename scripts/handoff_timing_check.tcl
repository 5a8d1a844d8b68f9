set sdc $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set plain [info exists ::env(CHECK_REFERENCE)]

proc fail {message} {
    puts "sdc check: FAIL, $message"
    if {[info exists ::env(CHECK_TABLE)]} {
        set out [open $::env(CHECK_TABLE) a]
        puts $out "$::mode $::corner: FAIL, $message"
        close $out
    }
    exit 1
}

# routed netlist and extracted wires
# The source constraints are timed in OpenROAD with the LEF views, where the port-budget
# procedures can tell the SRAMs, and the hand-off constraints in OpenSTA alone.
if {[info commands read_lef] ne ""} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(CHECK_SPEF)

# constraints, with every message of the reader kept
# A hand-off file must define no command and must not depend on the flow's tree flag.
if {!$plain} {
    set ::clock_tree_built 1
}
set commands [info commands ::*]
set spaces [namespace children ::]
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$failed} {
    fail "$sdc can't be read: $message"
}
set unmatched [lsearch -all -inline -regexp [split $messages "\n"] {^(Warning|Error)}]
if {[llength $unmatched]} {
    fail "[llength $unmatched] messages from $sdc, such as [lindex $unmatched 0]"
}
if {$plain} {
    # the timer's object handles are commands too
    set added {}
    foreach command [info commands ::*] {
        if {$command ni $commands && ![regexp {^::_[0-9a-f]+_p_\w+$} $command]} {
            lappend added $command
        }
    }
    foreach space [namespace children ::] {
        if {$space ni $spaces} {
            lappend added $space
        }
    }
    if {[llength $added]} {
        fail "$sdc is not plain SDC, it defines [join [lrange $added 0 4] {, }]"
    }
}

# worst slack of each capturing clock and at each port
set figures {}
foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        fail "no $check path"
    }
    foreach end $ends {
        set clock [$end target_clk]
        set key [list clock [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}] $check]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
            dict set figures $key $slack
        }
    }
    foreach port [get_ports *] {
        dict set figures [list port [get_full_name $port] $check] [get_property $port slack_$side]
    }
}

set out [open $::env(CHECK_FIGURES) w]
dict for {key value} $figures {
    puts $out [list {*}$key $value]
}
close $out
if {!$plain} {
    exit 0
}

# comparison with the figures of the source constraints
set file [open $::env(CHECK_REFERENCE)]
set reference {}
foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 4} {
        fail "unreadable line in $::env(CHECK_REFERENCE): $line"
    }
    dict set reference [lrange $line 0 2] [lindex $line 3]
}
close $file

set limit 0.05
set rows {}
set over {}
set worst_port {setup {0.0 ""} hold {0.0 ""}}
set ports {}
set keys [lsort -unique [concat [dict keys $reference] [dict keys $figures]]]
set keys [concat [lsort -index 1 [lsort -index 2 -decreasing [lsearch -all -inline -index 0 $keys clock]]] \
    [lsearch -all -inline -index 0 $keys port]]
foreach key $keys {
    lassign $key kind name check
    set before [expr {[dict exists $reference $key] ? [dict get $reference $key] : "missing"}]
    set after [expr {[dict exists $figures $key] ? [dict get $figures $key] : "missing"}]
    if {$before eq $after && $before ne "missing"} {
        set difference 0.0
        set text "-"
        if {[string is double -strict $before] && abs($before) != Inf} {
            set text "0.000"
        }
    } elseif {[string is double -strict $before] && [string is double -strict $after] && abs($before) != Inf && abs($after) != Inf} {
        set difference [expr {$after - $before}]
        set text [format %.3f [expr {abs($difference) < 0.0005 ? 0.0 : $difference}]]
    } else {
        set difference Inf
        set text "unequal"
    }
    if {abs($difference) > $limit} {
        lappend over "$kind $name $check, source $before ps, hand-off $after ps"
    }
    if {$kind eq "clock"} {
        set shown {}
        foreach value [list $before $after] {
            if {[string is double -strict $value]} {
                set value [format %.3f $value]
            }
            lappend shown $value
        }
        lappend rows [format "%-6s %-6s %-10s %-6s %12s %12s %12s" $mode $corner $name $check {*}$shown $text]
    } else {
        dict set ports $name 1
        if {abs($difference) >= [lindex [dict get $worst_port $check] 0]} {
            dict set worst_port $check [list [expr {abs($difference)}] $name]
        }
    }
}
foreach check {setup hold} {
    lassign [dict get $worst_port $check] difference name
    set text unequal
    if {$difference != Inf} {
        set text [format %.3f $difference]
    }
    lappend rows [format "%-6s %-6s %-10s %-6s %d ports, largest difference %s ps at %s" $mode $corner ports $check \
        [dict size $ports] $text $name]
}

# the last sign-off run, with parasitics of its own extraction
set report $::env(CHECK_SIGNOFF_REPORT)
if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    foreach check {setup hold} {
        set own [tcl::mathfunc::min {*}[dict values [dict filter $figures script {key value} {
            expr {[lindex $key 0] eq "clock" && [lindex $key 2] eq $check}
        }]]]
        if {[regexp "\"${check}_slack_${mode}_${corner}_ns\":\\s*(\[-0-9.eE+\]+)" $text -> value]} {
            lappend rows [format "%-6s %-6s %-10s %-6s %12.3f %12.3f %12.3f  sign-off against hand-off" $mode $corner \
                "all" $check [expr {$value * 1000}] $own [expr {$own - $value * 1000}]]
        } else {
            lappend rows [format "%-6s %-6s %-10s %-6s %s" $mode $corner all $check "no figure in $report"]
        }
    }
} else {
    lappend rows [format "%-6s %-6s %-10s %-6s %s" $mode $corner all - "no sign-off report at $report, not compared"]
}

set out [open $::env(CHECK_TABLE) a]
puts $out [join $rows "\n"]
foreach item [lrange $over 0 9] {
    puts $out "$mode $corner: FAIL, $item"
}
if {[llength $over] > 10} {
    puts $out "$mode $corner: FAIL, [expr {[llength $over] - 10}] more figures differ by more than $limit ps"
}
close $out
if {[llength $over]} {
    fail "[llength $over] figures differ by more than $limit ps, such as [lindex $over 0]"
}
puts "sdc check: $mode $corner, every figure within $limit ps of the source constraints"
