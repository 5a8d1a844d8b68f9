set options {-grade "" -period "" -folder "" -clock-reports "" -clock-period "" -def ""}
foreach {name value} $argv {
    if {![dict exists $options $name]} {
        puts stderr "handoff summary: unknown option $name"
        exit 2
    }
    dict set options $name $value
}
dict for {name value} $options {
    if {$value eq ""} {
        puts stderr "handoff summary: $name is not given"
        exit 2
    }
}
set grade [dict get $options -grade]
set period [dict get $options -period]
set folder [dict get $options -folder]
set clock_folder [dict get $options -clock-reports]
set clock_period [dict get $options -clock-period]
set def [dict get $options -def]

proc lines {file} {
    if {![file exists $file]} {
        puts stderr "handoff summary: no $file"
        exit 1
    }
    set text [open $file]
    set found [split [string trimright [read $text] "\n"] "\n"]
    close $text
    return $found
}

proc say {args} {
    puts [string trimright [format {*}$args]]
}

# run that made the figures
if {[catch {
    set commit "commit [exec git rev-parse --short HEAD]"
    if {[exec git status --porcelain --untracked-files=no] ne ""} {
        append commit " with uncommitted changes"
    }
}]} {
    set commit "a checkout outside version control"
}
say "Peterhead-DPD hand-off figures at %s: clk %s ps, aclk %s ps" $grade $period [expr {2 * $period}]
say "made by make handoff at %s, from %s (SHA-256 %s)" $commit $def [lindex [exec sha256sum $def] 0]
say ""

# insertion delays and port slacks from the hand-off constraints
set latency {}
set slacks {}
set crossings {}
set section ""
foreach line [lmap line [lines $folder/clock_insertion.txt] { string trimright $line }] {
    if {[regexp {^mode\s+corner\s+clock\s+group} $line]} {
        set section latency
    } elseif {[regexp {^mode\s+corner\s+group\s+ports} $line]} {
        set section slack
    } elseif {[regexp {^(\S+)\s+(\S+)\s+(\S+) to (\S+): worst setup slack (\S+) ps, hold slack (\S+) ps$} $line -> mode corner from to setup hold]} {
        dict set crossings $mode $corner "$from to $to" "$setup / $hold"
    } elseif {$section eq "latency" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(.+?)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> mode corner clock group ports registers minimum mean maximum]} {
        dict set latency $mode [list $clock $group] registers $registers
        dict set latency $mode [list $clock $group] $corner [expr {$registers ? "$minimum / $mean / $maximum" : "-"}]
    } elseif {$section eq "slack" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\d+/\d+)\s+(\S+)\s+\S+\s+(\S+)\s+\S+$} $line -> mode corner group ports setup hold]} {
        dict set slacks $mode $group ports $ports
        dict set slacks $mode $group $corner [list $setup $hold]
    }
}
if {![dict exists $latency func] || ![dict exists $slacks func] || ![dict exists $crossings func]} {
    puts stderr "handoff summary: no functional figures in $folder/clock_insertion.txt"
    exit 1
}

say "insertion delay, functional mode, minimum / mean / maximum (ps)"
say "%-6s %-14s %9s  %-21s %-21s %-21s" clock registers count SS TT FF
dict for {key figures} [dict get $latency func] {
    lassign $key clock group
    say "%-6s %-14s %9s  %-21s %-21s %-21s" $clock $group [dict get $figures registers] \
        {*}[lmap corner {SS TT FF} { expr {[dict exists $figures $corner] ? [dict get $figures $corner] : "-"} }]
}
say ""

foreach mode {func shift} label {"functional mode" "scan shift"} {
    if {![dict exists $slacks $mode]} {
        continue
    }
    say "worst port slack, %s, setup / hold (ps)" $label
    say "%-14s %7s  %-17s %-17s %-17s" group ports SS TT FF
    dict for {group figures} [dict get $slacks $mode] {
        set cells {}
        foreach corner {SS TT FF} {
            lappend cells [expr {[dict exists $figures $corner] ? [join [dict get $figures $corner] " / "] : "-"}]
        }
        say "%-14s %7s  %-17s %-17s %-17s" $group [dict get $figures ports] {*}$cells
    }
    say ""
}

say "paths between the clocks, worst setup / hold slack (ps)"
say "%-6s %-6s %-17s %-17s" mode corner "clk to aclk" "aclk to clk"
dict for {mode corners} $crossings {
    dict for {corner figures} $corners {
        say "%-6s %-6s %-17s %-17s" $mode $corner [dict get $figures "clk to aclk"] [dict get $figures "aclk to clk"]
    }
}
say ""

# mapper paths
set mapper {}
foreach line [lines $folder/mapper_report.txt] {
    if {[regexp {^mapper paths on .*, (SS|TT|FF), } $line -> corner]} {
        continue
    }
    if {[regexp {^(.+?)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> paths starts ends setup hold nets net_max path_max median total]} {
        dict set mapper $paths $corner [list $setup $hold $path_max $net_max]
    }
}
if {![dict size $mapper]} {
    puts stderr "handoff summary: no mapper paths in $folder/mapper_report.txt"
    exit 1
}
say "mapper paths, functional mode"
say "%-30s %15s %14s %17s %16s" paths "setup at SS ps" "hold at FF ps" "longest path um" "longest net um"
dict for {paths corners} $mapper {
    if {![dict exists $corners SS] || ![dict exists $corners FF]} {
        puts stderr "handoff summary: mapper paths $paths lack SS or FF"
        exit 1
    }
    lassign [dict get $corners SS] setup - path_max net_max
    lassign [dict get $corners FF] - hold
    say "%-30s %15s %14s %17s %16s" $paths $setup $hold $path_max $net_max
}
say ""

# clock tree, from the clock report of the build grade
# Arrivals, skews and slews don't depend on the period. The port skew limit is a share of the
# clock's period, which in functional mode follows the grade and in scan shift does not.
say "clock tree, from the clock report at %s ps%s" $clock_period \
    [expr {$clock_period == $period ? "" : ", functional port skew limits scaled to $period ps"}]
say "%-6s %-6s %-30s %-26s %-21s %s" mode corner "clk mean (range), skew ps" "worst port skew, limit ps" "worst slew, limit ps" "aclk against clk ps"
foreach mode {func shift} {
    foreach corner {SS TT FF} {
        set report $clock_folder/${mode}_$corner.txt
        set clk -
        set worst_skew {}
        set worst_slew {}
        set gap ""
        foreach line [lines $report] {
            if {[regexp {^clk\s+\d+ registers, latency (\S+) to (\S+) ps, mean (\S+) ps, skew (\S+) ps$} $line -> low high mean skew]} {
                set clk "$mean ($low to $high), $skew"
            } elseif {[regexp {^  \S+, skew to the clock's mean\s+(\S+) ps  limit (\S+) ps} $line -> skew limit]} {
                if {$mode eq "func"} {
                    set limit [expr {$limit * $period / $clock_period}]
                }
                if {$worst_skew eq "" || $skew - $limit > [lindex $worst_skew 0] - [lindex $worst_skew 1]} {
                    set worst_skew [list $skew $limit]
                }
            } elseif {[regexp {^\S.*\s(\d+) pins, worst\s+(\S+) ps \((\S+) ps to its limit\)} $line -> count slew margin]} {
                if {$worst_slew eq "" || $margin > [lindex $worst_slew 2]} {
                    set worst_slew [list $slew [expr {$slew - $margin}] $margin]
                }
            } else {
                regexp {^aclk mean arrival against clk's \((\S+) ps\)} $line -> gap
            }
        }
        if {$clk eq "-" || $gap eq "" || $worst_skew eq "" || $worst_slew eq ""} {
            puts stderr "handoff summary: $report is incomplete"
            exit 1
        }
        say "%-6s %-6s %-30s %-26s %-21s %s" $mode $corner $clk \
            [format "%.1f, %.1f" {*}$worst_skew] [format "%.1f, %.1f" {*}[lrange $worst_slew 0 1]] $gap
    }
}
say ""

# checks of the views at this grade
set checks {}
foreach line [lines $folder/sdc_check.txt] {
    if {[regexp {FAIL} $line]} {
        lappend checks "hand-off constraints: $line"
    }
}
if {![llength $checks]} {
    lappend checks "hand-off constraints: every mode and corner times as the source constraints, clock and port slacks within 0.05 ps"
}
lappend checks {*}[lsearch -all -inline -glob [lines $folder/chip_harness/check.txt] "chip harness*"]
lappend checks {*}[lines $folder/read_back/netlist.txt]
say "checks"
foreach check $checks {
    say "  %s" $check
}
