lassign $argv folder report
set corners [lrange $argv 2 end]
if {![llength $corners]} {
    error "chip harness: no corner named"
}
set bound 10.0

proc read_figures {file} {
    if {![file exists $file]} {
        error "chip harness: no $file"
    }
    set text [open $file]
    set figures {}
    foreach line [split [read $text] "\n"] {
        switch -regexp -matchvar fields -- $line {
            {^period clk (\S+) aclk (\S+)$} {
                dict set figures period [lindex $fields 1]
            }
            {^clock (\S+) (.*)$} {
                dict set figures clock [lindex $fields 1] [lindex $fields 2]
            }
            {^group (\S+) (in|out) (\S+) (setup|hold) (\S+) (\d+) (\d+)$} {
                lassign $fields -> name direction clock check slack timed total
                dict set figures group $name $check [dict create direction $direction clock $clock slack $slack timed $timed total $total]
            }
            {^output (\S+) late (\S+) early (\S+)$} {
                dict set figures output [lindex $fields 1] [lrange $fields 2 3]
            }
            {^output (\S+) untimed$} {
                dict set figures output [lindex $fields 1] {}
            }
            {^$} {}
            default {
                error "chip harness: unread line in $file: $line"
            }
        }
    }
    close $text
    return $figures
}

# offset of the external edge in the flat run against the harness's mean arrival
# The flat run places each budget at the reference register's derated arrival (late for max,
# early for min) and reaches the block's clock pin through the port's driver, where the harness
# starts at the pin with the mean insertion delay. This offset is no error of the views.
proc edge_offset {clock direction check} {
    set mean [dict get $clock mean]
    set port_late [dict get $clock port_late]
    set port_early [dict get $clock port_early]
    set reference_late [dict get $clock reference_late]
    set reference_early [dict get $clock reference_early]
    set insertion [expr {$mean - ($port_late + $port_early) / 2}]
    switch $direction,$check {
        in,setup { expr {$reference_late - $port_early - $insertion} }
        in,hold { expr {$insertion - ($reference_early - $port_late)} }
        out,setup { expr {$insertion - ($reference_late - $port_late)} }
        out,hold { expr {$reference_early - $port_early - $insertion} }
    }
}

set faults {}
set rows {}
set periods {}
foreach corner $corners {
    set flat [read_figures [file join $folder flat_$corner.txt]]
    set harness [read_figures [file join $folder harness_$corner.txt]]
    if {![dict exists $flat group] || ![dict exists $harness group]} {
        error "chip harness: no port groups at $corner"
    }
    if {![dict exists $flat period] || ![dict exists $harness period]} {
        error "chip harness: no clock period at $corner"
    }
    if {[dict get $flat period] != [dict get $harness period]} {
        lappend faults "$corner: clk period [dict get $harness period] ps in the harness, [dict get $flat period] ps in the flat run"
    }
    lappend periods [dict get $flat period]
    dict for {name checks} [dict get $flat group] {
        dict for {check figures} $checks {
            if {![dict exists $harness group $name $check]} {
                lappend faults "$corner $name $check: not in the harness report"
                continue
            }
            set model [dict get $harness group $name $check]
            set flat_timed [dict get $figures timed]
            set harness_timed [dict get $model timed]
            if {$harness_timed != $flat_timed} {
                lappend faults "$corner $name $check: $harness_timed ports timed in the harness, $flat_timed in the flat run"
            }

            # scan_out is held low by scan_en in the functional mode, so it has no path in either run
            if {[dict get $model slack] eq "untimed"} {
                if {$name ne "scan_out"} {
                    lappend faults "$corner $name $check: untimed in the harness"
                }
                lappend rows [list $corner $name $check untimed [dict get $figures slack] - - -]
                continue
            }
            if {[dict get $figures slack] eq "untimed"} {
                lappend faults "$corner $name $check: timed in the harness only"
                continue
            }
            set offset [edge_offset [dict get $flat clock [dict get $figures clock]] [dict get $figures direction] $check]
            set difference [expr {[dict get $model slack] - [dict get $figures slack]}]
            set residual [expr {$difference - $offset}]
            if {abs($residual) > $bound} {
                lappend faults [format "%s %s %s: harness %.1f ps, flat %.1f ps, %.1f ps apart beyond the edge offset of %.1f ps" \
                    $corner $name $check [dict get $model slack] [dict get $figures slack] $residual $offset]
            }
            lappend rows [list $corner $name $check [dict get $model slack] [dict get $figures slack] \
                [format %.1f $difference] [format %.1f $offset] [format %.1f $residual]]
        }
    }

    # clock to output from the block's clock pin: a view that took another corner's arcs, or
    # counted a driver into them, is tens of picoseconds off here
    dict for {name flat_times} [dict get $flat output] {
        set harness_times [dict get $harness output $name]
        if {[llength $flat_times] != [llength $harness_times]} {
            lappend faults "$corner $name: clock to output timed in one run only"
            continue
        }
        if {![llength $flat_times]} {
            lappend rows [list $corner $name "clock to output" untimed untimed - - -]
            continue
        }
        foreach label {late early} flat_time $flat_times harness_time $harness_times {
            set difference [expr {$harness_time - $flat_time}]
            if {abs($difference) > $bound} {
                lappend faults [format "%s %s: clock to output, %s, %.1f ps in the harness and %.1f ps flat" \
                    $corner $name $label $harness_time $flat_time]
            }
            lappend rows [list $corner $name "clock to output, $label" $harness_time $flat_time [format %.1f $difference] - -]
        }
    }
}

set text [open $report.new w]
puts $text [format "%-6s %-10s %-24s %10s %10s %10s %10s %10s" corner group check harness flat difference offset residual]
foreach row $rows {
    puts $text [format "%-6s %-10s %-24s %10s %10s %10s %10s %10s" {*}$row]
}
close $text
file rename -force $report.new $report

if {[llength $faults]} {
    puts "chip harness: FAIL, [llength $faults] faults"
    foreach fault $faults {
        puts "  $fault"
    }
    exit 1
}
set worst 0.0
foreach row $rows {
    if {[lindex $row 7] ni {- untimed}} {
        set worst [expr {max($worst, abs([lindex $row 7]))}]
    }
}
puts [format "chip harness: clk at %s ps, every port group timed from the abstract and the timing model at %s as in the flat run, within %.1f ps of its slack beyond the edge offset (bound %.0f ps), clock to output within %.0f ps" \
    [join [lsort -unique $periods] " and "] [join $corners " and "] $worst $bound $bound]
