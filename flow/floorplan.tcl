source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set target_utilization 0.48

# cell and macro area, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
        incr flop_count
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cell_count
}

# outline
# The settings file is written once, from the first synthesized netlist, and then kept:
# the outline is frozen with the rtl.
set settings $::env(FLOORPLAN_SETTINGS)
if {![file exists $settings]} {
    set core_margin 2.16
    # die twice as wide as tall: core width = 2 * core height + 2 * margin
    set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
    set height [expr {(-2 * $core_margin + sqrt(4 * $core_margin ** 2 + 8 * $core_target)) / 4}]
    set best_rows 0
    foreach rows [list [expr {int($height / $row_height)}] [expr {int($height / $row_height) + 1}]] {
        set area [expr {($rows * $row_height) * (2 * $rows * $row_height + 2 * $core_margin)}]
        set utilization [expr {($cell_area + $macro_area) / $area}]
        if {$best_rows == 0 || abs($utilization - $target_utilization) < abs($best_utilization - $target_utilization)} {
            set best_rows $rows
            set best_utilization $utilization
        }
    }
    set core_height [expr {$best_rows * $row_height}]
    set core_width [expr {2 * $core_height + 2 * $core_margin}]
    set out [open $settings w]
    puts $out "# outline, frozen with the rtl"
    puts $out "#"
    puts $out "# Derived at the first floorplan from the synthesized netlist ($cell_count cells):"
    puts $out [format "#   standard cells             %9.1f um2 (%d flops counted as SDFH)" $cell_area $flop_count]
    puts $out [format "#   ten macros                 %9.1f um2" $macro_area]
    puts $out [format "#   core at 48 %% utilization   %9.1f um2" $core_target]
    puts $out "# The die is twice as wide as tall and the core lies $core_margin um inside it (eight rows,"
    puts $out "# and whole numbers of sites and M4 tracks), so the core is 2h + [expr {2 * $core_margin}] um wide for a"
    puts $out [format "# height h. %d rows give a core of %.2f x %.2f um, at %.1f %%." \
        $best_rows $core_width $core_height [expr {100 * $best_utilization}]]
    puts $out "set core_margin $core_margin"
    puts $out "set core_rows $best_rows"
    close $out
}
source $settings

set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(MAKE_TRACKS)

set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: cells %.1f um2 (scan flops), macros %.1f um2, utilization %.1f %%" $cell_area $macro_area $utilization]

# macros
# Every macro is flush with the north edge of the core. The west column holds the capture
# pair, the north band east of it the eight table pairs. fakeram pins are all on the left
# edge (M4): MY turns them east, R0 keeps them west, so a pair MY|R0 faces its channel.
set table_rams {}
set capture_rams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64" && [regexp {u_lane(\d+)\.} [$inst getName] -> lane]} {
        lappend table_rams [list $lane $inst]
    } elseif {$master eq "fakeram_256x128"} {
        lappend capture_rams [list [regexp {u_index_ram} [$inst getName]] $inst]
    }
}
set table_rams [lmap entry [lsort -integer -index 0 $table_rams] { lindex $entry 1 }]
set capture_rams [lmap entry [lsort -integer -index 0 $capture_rams] { lindex $entry 1 }]
if {[llength $table_rams] != 8 || [llength $capture_rams] != 2} {
    error "floorplan: expected 8 table and 2 capture SRAMs, found [llength $table_rams] and [llength $capture_rams]"
}

set core_left [expr {round($core_margin * $dbu)}]
set core_right [expr {round(($core_margin + $core_width) * $dbu)}]
set core_top [expr {round(($core_margin + $core_height) * $dbu)}]
set halo [expr {round(2.0 * $dbu)}]
set macro_width [[[lindex $table_rams 0] getMaster] getWidth]

# a macro's pins lie on M4 tracks when its origin is a whole number of M4 pitches above the die's
proc macro_bottom {inst} {
    set pitch [expr {round(0.048 * $::dbu)}]
    set bottom [expr {$::core_top - [[$inst getMaster] getHeight]}]
    return [expr {$bottom / $pitch * $pitch}]
}
proc put_macro {inst x orientation} {
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
        -location [list [expr {double($x) / $::dbu}] [expr {double([macro_bottom $inst]) / $::dbu}]]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $::halo $::halo $::halo $::halo
}

# west column: residual memory (MY) against the west edge, index memory (R0) facing it
set column_width [expr {round(52.0 * $dbu)}]
put_macro [lindex $capture_rams 0] $core_left MY
put_macro [lindex $capture_rams 1] [expr {$core_left + $column_width - $macro_width}] R0
set capture_channel [expr {$column_width - 2 * $macro_width}]

# north band: lane pairs MY|channel|R0, pairs back to back, lanes 0 to 7 west to east
set band_left [expr {$core_left + $column_width}]
set lane_channel [expr {($core_right - $band_left - 8 * $macro_width) / 4}]
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$band_left + $pair * (2 * $macro_width + $lane_channel)}]
    put_macro [lindex $table_rams [expr {2 * $pair}]] $x MY
    put_macro [lindex $table_rams [expr {2 * $pair + 1}]] [expr {$x + $macro_width + $lane_channel}] R0
}
set last [lindex $table_rams 7]
set overhang [expr {[lindex [$last getLocation] 0] + $macro_width - $core_right}]
if {$overhang > 0} {
    error "floorplan: the east table SRAM runs [expr {double($overhang) / $dbu}] um past the core"
}

# channel width budget
# A lane channel runs between the pin edges of its pair and carries stages 2 and 4 of two
# lanes. The keep-outs take 2 um on each side, and the rest is shared by the two lanes.
# With the frozen core, (239.22 - 52.00 - 8 x 16.72) / 4 = 13.37 um between pin edges,
# 9.37 um of rows, and 4.7 um a lane.
set channel_um [expr {double($lane_channel) / $dbu}]
set channel_rows_um [expr {$channel_um - 4.0}]
puts [format "floorplan: west column %.2f um, capture channel %.2f um between pin edges" \
    [expr {double($column_width) / $dbu}] [expr {double($capture_channel) / $dbu}]]
puts [format "floorplan: lane channel %.2f um between pin edges = (%.2f - %.2f - 8 x %.2f) / 4" \
    $channel_um $core_width [expr {double($column_width) / $dbu}] [expr {double($macro_width) / $dbu}]]
puts [format "floorplan: %.2f um of rows a channel after keep-outs, %.2f um a lane" \
    $channel_rows_um [expr {$channel_rows_um / 2}]]

write_stage floorplan
