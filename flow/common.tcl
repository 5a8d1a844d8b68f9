set design $::env(DESIGN_NAME)
set flow_dir $::env(FLOW_DIR)

# slow corner views, all three thresholds, and the fast ones in stages that repair hold
if {[info exists corners]} {
    define_corners {*}$corners
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    set corners {}
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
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

# The timer only warns when a name in the SDC matches nothing, so the warnings of the read
# are caught and any such name stops the stage.
proc read_constraints {} {
    utl::teeStringBegin
    set failed [catch {read_sdc $::env(SDC_FILE)} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set unmatched [regexp -all -inline -line {^.*WARNING STA-\d+\].* not found.*$} $text]
    if {[llength $unmatched]} {
        error "constraints: [llength $unmatched] names match nothing in $::env(SDC_FILE), such as [lindex $unmatched 0]"
    }
    source $::env(SET_RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)
}

# ci gates
# An endpoint, port or clock pin that the timer lists as unconstrained fails, unless a path
# with a requirement (set_max_delay on the resets) reaches it. Scan inputs are left out
# until the chains are stitched, and inputs that nothing reads (the low AXI address bits)
# always.
proc check_constrained {} {
    with_output_to_variable text {check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops}
    set loose {}
    set kind ""
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: (.*)$} $line -> kind]} {
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {[regexp {/SI$} $name] && [[[ord::get_db_block] findITerm $name] getNet] eq "NULL"} {
            continue
        }
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ![llength [[$port getNet] getITerms]]} {
            continue
        }
        if {[string match "*input ports*" $kind]} {
            set paths [find_timing_paths -from [get_ports $name] -path_delay max]
        } elseif {[string match "*output ports*" $kind]} {
            set paths [find_timing_paths -to [get_ports $name] -path_delay max]
        } elseif {[string match "*unconstrained endpoints*" $kind]} {
            set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
            set paths [find_timing_paths -to $object -path_delay max]
        } else {
            set paths {}
        }
        if {![llength $paths]} {
            lappend loose "$name ($kind)"
        }
    }
    if {[llength $loose]} {
        error "constraints: [llength $loose] unconstrained, such as [lrange $loose 0 2]"
    }
}

# Every macro lies inside the core, overlaps no other, keeps its planned orientation, is
# fixed, and has its M4 pins on M4 tracks.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set tech [[ord::get_db] getTech]
    set grid [$tech getManufacturingGrid]
    set tracks [lsort -integer -unique [[$block findTrackGrid [$tech findLayer M4]] getGridY]]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name is [$inst getOrient], not R0 or MY"
        }
        foreach other $boxes {
            lassign $other other_name other_box
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name $box]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {[lsearch -sorted -integer $tracks $middle] < 0} {
                lappend faults "$name/[[$iterm getMTerm] getName] lies off the M4 tracks"
            }
        }
    }
    if {[llength $faults]} {
        error "macros: [llength $faults] faults, such as [lrange $faults 0 2]"
    }
}

# Both grids are whole and every supply pin of every instance is on a net. Before the cells
# are legal the grid is checked as at the floorplan (-floorplanning).
proc check_supplies {args} {
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "supplies: [llength $loose] supply pins on no net, such as [lrange $loose 0 2]"
    }
}

# worst and total negative slack of each clock, from its failing ends
# Setup is reported by default, hold with sides {max min}, and each corner alone where
# the stage has several.
proc report_clock_slack {dir {sides max}} {
    set report [open $dir/timing.rpt w]
    foreach side $sides {
        foreach corner [expr {[llength $::corners] ? $::corners : {{}}}] {
            foreach clock {clk aclk} {
                set label [string trim "$clock $corner [expr {$side eq "max" ? "" : "hold"}]"]
                set ends $dir/ends_[string map {" " _} $label].rpt
                set options [list -path_delay $side -path_group $clock]
                if {$corner ne ""} {
                    lappend options -corner $corner
                }
                report_checks {*}$options -format end -group_path_count 1000000 -slack_max 0 > $ends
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
                set slack ""
                foreach path [find_timing_paths {*}$options] {
                    set slack [format ", worst slack %.1f ps" [sta::time_sta_ui [$path slack]]]
                }
                set line [format "%s: wns %.1f ps, tns %.1f ps, %d failing ends%s" $label $worst $total $failing $slack]
                puts $report $line
                puts $line
            }
        }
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
