set source $::env(SDC_SOURCE)
set corner $::env(SDC_CORNER)

# routed netlist and extracted wires under the source constraints, as the flow times them
# The LEF views are read so that the port-budget procedures find the SRAMs as blocks and
# leave them out of each clock's mean, as they do in the flow and in sign-off.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1
read_sdc $source

# source commands, one element each, comments and blank lines included
set file [open $source]
set commands {}
set pending ""
foreach line [split [string trimright [read $file] "\n"] "\n"] {
    append pending $line
    if {[info complete $pending]} {
        lappend commands $pending
        set pending ""
    } else {
        append pending "\n"
    }
}
close $file

# port lists with whole buses as name[*]
set bus_width {}
foreach port [get_ports *] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
        dict incr bus_width $bus
    }
}
proc port_list {ports} {
    set taken {}
    foreach port $ports {
        set name [get_full_name $port]
        set key [expr {[regexp {^(.+)\[\d+\]$} $name -> bus] ? $bus : $name}]
        dict lappend taken $key $name
    }
    set words {}
    dict for {key names} $taken {
        if {[dict exists $::bus_width $key] && [llength $names] == [dict get $::bus_width $key]} {
            lappend words "$key\[*\]"
        } else {
            lappend words {*}$names
        }
    }
    return "\[get_ports {[join $words]}\]"
}

proc fail {message} {
    puts "handoff sdc: $message"
    exit 1
}

# references of the port budgets
# OpenSTA takes the reference register's late arrival for -max and its early arrival for -min,
# at inputs and at outputs alike, with no common-path credit.
proc reference {variable} {
    set words [set ::$variable]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        fail "$variable holds no reference pin, so the clock tree is not built"
    }
    set pin [lindex $words $at+1]
    dict create clock [lindex $words [lsearch -exact $words -clock]+1] pin $pin \
        late [get_property $pin arrival_max_rise] early [get_property $pin arrival_min_rise]
}

# environment and scalar variables of the source, such as the core period, and the
# expressions and lists built from them, written out as numbers
proc plain_values {text} {
    while {[regexp {\$::env\((\w+)\)} $text -> name]} {
        if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
            fail "the environment gives no number for $name: $text"
        }
        set text [string map [list "\$::env($name)" $::env($name)] $text]
    }
    while {[regexp {\$(\w+)} $text -> variable]} {
        if {[dict exists $::port_variables $variable]} {
            set value [dict get $::port_variables $variable text]
        } elseif {[dict exists $::scalar_variables $variable]} {
            set value [dict get $::scalar_variables $variable]
        } else {
            fail "\$$variable is neither a port group nor a number of the source: $text"
        }
        set text [string map [list "\$$variable" $value] $text]
    }
    while {[regexp {\[expr\s+\{([^][{}$]*)\}\]} $text match expression]} {
        set text [string map [list $match [expr $expression]] $text]
    }
    while {[regexp {\[list\s+([^][{}$]*)\]} $text match words]} {
        set text [string map [list $match "\{[string trim $words]\}"] $text]
    }
    return $text
}

set clock_variables {}
set port_variables {}
set scalar_variables {}
set delays {}
set lines {}
set budget_note 0
foreach command $commands {
    set text [string trim $command]
    if {$text eq "" || [string match "#*" $text]} {
        lappend lines $text
        continue
    }

    # budget procedures and their references
    if {[regexp {^source\s+\S*/sdc\.tcl$} $text]} {
        while {[llength $lines] && [string match "#*" [lindex $lines end]]} {
            set lines [lrange $lines 0 end-1]
        }
        set budget_note [llength $lines]
        continue
    }
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> variable]} {
        dict set clock_variables $variable [reference $variable]
        continue
    }

    # port groups, written out by name
    if {[regexp {^set\s+(\w+)\s+\[(get_ports\s.*)\]$} $text -> variable query]} {
        set ports [uplevel #0 $query]
        if {![llength $ports]} {
            fail "$variable matches no port"
        }
        dict set port_variables $variable [dict create ports $ports text [port_list $ports]]
        continue
    }

    # numbers, taken as the session holds them after reading the source
    if {[regexp {^set\s+(\w+)\s} $text -> variable]} {
        if {![info exists ::$variable] || ![string is double -strict [set ::$variable]]} {
            fail "$variable is neither a port group nor a number: $text"
        }
        dict set scalar_variables $variable [set ::$variable]
        continue
    }

    # clocks are propagated on the routed block
    if {[regexp {^if\s+\{\[info exists ::clock_tree_built\][^\n]*\{\s*\n(.*)\n\s*\}$} $text -> body]} {
        foreach line [split $body "\n"] {
            lappend lines [string trim $line]
        }
        continue
    }

    # port delays as numbers against the clock port
    if {[regexp {^(set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $text -> name direction variable rest]} {
        if {![dict exists $clock_variables $variable]} {
            fail "no reference for \$$variable"
        }
        set reference [dict get $clock_variables $variable]
        if {[regexp -all {(?:^|\s)-(?:max|min)\s} $rest] != 1 || ![regexp {(-max|-min)\s+([-0-9.]+)} $rest -> side budget]} {
            fail "one -max or -min with a number is needed in: $text"
        }
        set latency [dict get $reference [expr {$side eq "-max" ? "late" : "early"}]]
        set value [expr {$direction eq "input" ? $budget + $latency : $budget - $latency}]
        regsub {(-max|-min)\s+[-0-9.]+} $rest "$side [format %.3f $value]" rest
        if {![regexp {\$(\w+)$} $rest -> group] || ![dict exists $port_variables $group]} {
            fail "no port group at the end of: $text"
        }
        lappend delays [list [dict get $reference clock] $group $direction]
        set text "$name -clock [dict get $reference clock] $rest"
    }

    # every other command, with its port groups and numbers written out
    lappend lines [plain_values $text]
}
if {![dict size $clock_variables]} {
    fail "$source has no port budgets to convert"
}
foreach line $lines {
    if {![string match "#*" $line] && [regexp {\$|\[(expr|list)\s|^(if|set|source|proc|foreach|for|while)\s} $line]} {
        fail "a line is left that plain SDC can't hold: $line"
    }
}

# explanation of the numbers, where the budget procedures were sourced
set note {
    "# port delays count from the clock edge at the clock port"
    "# Each is the port budget moved by the clock latency of the register nearest the clock's"
    "# mean arrival at this corner. The latency is added at inputs and subtracted at outputs,"
    "# the late one for -max and the early one for -min."
}
dict for {variable reference} $clock_variables {
    lappend note [format "# %s reference register %s, late %.3f ps, early %.3f ps" [dict get $reference clock] \
        [get_full_name [dict get $reference pin]] [dict get $reference late] [dict get $reference early]]
}
set lines [linsert $lines $budget_note {*}$note]

# reasons of the exceptions
# An exception needs a comment above it, or above the run of like exceptions that it ends.
proc exception_kind {line} {
    set name [lindex [split $line] 0]
    if {$name in {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
                  set_disable_timing set_clock_groups set_clock_sense set_sense}} {
        return $name
    }
    if {$name eq "set_timing_derate" && [regexp {\[get_(lib_cells|cells|nets|pins)\s} $line]} {
        return $name
    }
    return ""
}
set checked {}
foreach line $lines {
    set kind [exception_kind $line]
    set above [lindex $checked end]
    if {$kind ne "" && ![string match "#*" $above] && [exception_kind $above] ne $kind} {
        fail "no reason above: $line"
    }
    lappend checked $line
}

set out [open $::env(SDC_OUT) w]
puts $out "# generated by scripts/handoff_sdc.tcl from $source and the routed layout at $corner, CORE_PERIOD $::env(CORE_PERIOD) ps"
puts $out [join $checked "\n"]
close $out

# insertion delay to the port registers
# A register's latency is midway between the early and the late arrival of the rising edge,
# as the port budgets count it. Macros and clock gates are left out.
proc registers {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        set instance [$pin instance]
        if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {abs($early) == Inf || abs($late) == Inf} {
            continue
        }
        dict set found [get_full_name $instance] [expr {($early + $late) / 2.0}]
    }
    return $found
}

proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
        [tcl::mathfunc::max {*}$values]
}

set mode [file rootname [file tail $source]]
set report [open $::env(SDC_CLOCKS) w]
puts $report [format "%-6s %-6s %-6s %-14s %-7s %9s %9s %9s %9s" mode corner clock group ports registers \
    "min (ps)" "mean (ps)" "max (ps)"]
set latencies {}
dict for {variable reference} $clock_variables {
    set clock [dict get $reference clock]
    set found [registers $clock]
    set mean [lindex [spread [dict values $found]] 1]
    if {abs($mean - [mean_clock_arrival $clock]) > 0.01} {
        fail "$clock: mean of [dict size $found] registers is $mean ps, the budget procedures give [mean_clock_arrival $clock] ps"
    }
    dict set latencies $clock $found
    puts $report [format "%-6s %-6s %-6s %-14s %-7s %9d %9.1f %9.1f %9.1f" $mode $corner $clock "all registers" - \
        [dict size $found] {*}[spread [dict values $found]]]
}
foreach delay [lsort -unique $delays] {
    lassign $delay clock group direction
    set ports [dict get $port_variables $group ports]
    if {$direction eq "input"} {
        set pins [get_fanout -from $ports -endpoints_only -flat -trace_arcs enabled]
    } else {
        set pins [get_fanin -to $ports -startpoints_only -flat -trace_arcs enabled]
    }
    set values {}
    set instances {}
    foreach pin $pins {
        if {![$pin is_top_level_port]} {
            lappend instances [get_full_name [$pin instance]]
        }
    }
    foreach instance [lsort -unique $instances] {
        if {[dict exists $latencies $clock $instance]} {
            lappend values [dict get $latencies $clock $instance]
        }
    }
    if {[llength $values]} {
        set figures [format "%9d %9.1f %9.1f %9.1f" [llength $values] {*}[spread $values]]
    } else {
        set figures [format "%9d %9s %9s %9s" 0 - - -]
    }
    puts $report [format "%-6s %-6s %-6s %-14s %-7s %s" $mode $corner $clock $group [llength $ports] $figures]
}

# worst slack at the ports of each group
# A port that reaches no timing endpoint, such as an undecoded address bit, has a slack that
# no path supports, so it is left out and the ports column counts the timed ones.
puts $report ""
puts $report [format "%-6s %-6s %-14s %-7s %11s %-16s %11s %-16s" mode corner group ports "setup (ps)" "at" "hold (ps)" "at"]
foreach group [lsort -unique [lmap delay $delays { lindex $delay 1 }]] {
    set ports {}
    foreach port [dict get $port_variables $group ports] {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
        }
        if {[llength [lsearch -all -inline -not -exact [lmap pin $ends { get_full_name $pin }] [get_full_name $port]]]} {
            lappend ports $port
        }
    }
    set figures {}
    foreach side {max min} {
        set worst {}
        foreach port $ports {
            set slack [get_property $port slack_$side]
            if {[string is double -strict $slack] && abs($slack) != Inf && ($worst eq "" || $slack < [lindex $worst 0])} {
                set worst [list $slack [get_full_name $port]]
            }
        }
        if {$worst eq ""} {
            lappend figures - untimed
        } else {
            lappend figures [format %.1f [lindex $worst 0]] [lindex $worst 1]
        }
    }
    puts $report [format "%-6s %-6s %-14s %-7s %11s %-16s %11s %-16s" $mode $corner $group \
        "[llength $ports]/[llength [dict get $port_variables $group ports]]" {*}$figures]
}

# paths between the clocks, whose slack bounds the skew of the clock ports
puts $report ""
foreach {from to} {clk aclk aclk clk} {
    if {![llength [get_clocks -quiet $from]] || ![llength [get_clocks -quiet $to]]} {
        continue
    }
    set figures {}
    foreach side {max min} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 1]
        lappend figures [expr {[llength $ends] ? [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "-"}]
    }
    puts $report [format "%-6s %-6s %s to %s: worst setup slack %s ps, hold slack %s ps" $mode $corner $from $to {*}$figures]
}
close $report
