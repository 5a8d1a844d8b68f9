set design $::env(DESIGN_NAME)
set flow_dir $::env(FLOW_DIR)

# slow corner views, all three thresholds
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

proc stage_dir {stage} {
    set dir $::flow_dir/$stage
    file mkdir $dir
    return $dir
}

proc read_stage {stage} {
    read_db $::flow_dir/$stage/$::design.odb
}

proc write_stage {stage} {
    set dir [stage_dir $stage]
    write_db $dir/$::design.odb
    write_def $dir/$::design.def
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)
}

# worst and total negative setup slack of each clock, from its failing ends
proc report_clock_slack {dir} {
    set report [open $dir/timing.rpt w]
    foreach clock {clk aclk} {
        set ends $dir/ends_$clock.rpt
        report_checks -path_delay max -path_group $clock -format end -group_path_count 1000000 -slack_max 0 > $ends
        set worst 0.0
        set total 0.0
        set failing 0
        set text [open $ends]
        foreach line [split [read $text] "\n"] {
            if {[regexp {(-?[0-9.]+) \(VIOLATED\)} $line -> slack]} {
                set total [expr {$total + $slack}]
                set worst [expr {min($worst, $slack)}]
                incr failing
            }
        }
        close $text
        set line [format "%s: wns %.1f ps, tns %.1f ps, %d failing ends" $clock $worst $total $failing]
        puts $report $line
        puts $line
    }
    close $report
}

# scan twin of a plain flop: DFFHQNxN to SDFHxN of the same threshold
proc scan_twin {master} {
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
        return ""
    }
    return [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
}

# congestion map of the global routes
# Usage and capacity are summed over tiles of 4 x 4 gcells for each direction and written
# as shares, with a summary line of the tiles over 90 % and over capacity. The router
# counts the blocked M2 to M4 tracks over a macro as used, so a tile over a macro counts
# M5 to M7 only.
proc write_congestion_map {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
    set map [open $file w]
    puts $map "x_um,y_um,horizontal,vertical"
    set tiles 0
    set busy 0
    set full 0
    set worst {0 0 0}
    for {set i 0} {$i + 4 <= [llength $xs]} {incr i 4} {
        for {set j 0} {$j + 4 <= [llength $ys]} {incr j 4} {
            set x_mid [lindex $xs [expr {$i + 2}]]
            set y_mid [lindex $ys [expr {$j + 2}]]
            set layers {M2 M3 M4 M5 M6 M7}
            foreach box $macros {
                if {[$box xMin] <= $x_mid && $x_mid <= [$box xMax] && [$box yMin] <= $y_mid && $y_mid <= [$box yMax]} {
                    set layers {M5 M6 M7}
                }
            }
            set shares {}
            foreach direction {HORIZONTAL VERTICAL} {
                set usage 0.0
                set capacity 0.0
                foreach name $layers {
                    set layer [$tech findLayer $name]
                    if {[$layer getDirection] ne $direction} {
                        continue
                    }
                    for {set x $i} {$x < $i + 4} {incr x} {
                        for {set y $j} {$y < $j + 4} {incr y} {
                            set usage [expr {$usage + [$grid getUsage $layer $x $y]}]
                            set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
                        }
                    }
                }
                lappend shares [expr {$capacity > 0 ? $usage / $capacity : 0.0}]
            }
            set x_um [expr {[lindex $xs $i] / double($dbu)}]
            set y_um [expr {[lindex $ys $j] / double($dbu)}]
            puts $map [format "%.2f,%.2f,%.3f,%.3f" $x_um $y_um {*}$shares]
            set share [tcl::mathfunc::max {*}$shares]
            incr tiles
            if {$share > 0.9} {
                incr busy
            }
            if {$share > 1.0} {
                incr full
            }
            if {$share > [lindex $worst 0]} {
                set worst [list $share $x_um $y_um]
            }
        }
    }
    close $map
    set summary [format "congestion: %d tiles of 2.3 um, %d over 90 %%, %d over capacity, worst %.0f %% at (%.1f, %.1f) um" \
        $tiles $busy $full [expr {100 * [lindex $worst 0]}] [lindex $worst 1] [lindex $worst 2]]
    puts $summary
    return $summary
}
