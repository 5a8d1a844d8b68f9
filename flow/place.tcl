source flow/common.tcl
read_stage spares
read_constraints

# signals on M2 to M7, M8 and M9 are power only
set_routing_layers -signal M2-M7 -clock M4-M7

# south strip
# The DAC output registers and the inverters behind them are held to a strip along the
# south edge during global placement, and then each is set beside its own pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set strip [odb::dbRegion_create $block south_strip]
odb::dbBox_create $strip [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 12 * $row_height}]
$strip setRegionType INCLUSIVE
set group [odb::dbGroup_create $strip south_strip]

# cells from a port back to its register
proc output_cells {name} {
    set net [[$::block findBTerm $name] getNet]
    set cells {}
    while {[llength $cells] < 6} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        lappend cells $driver
        if {[[$driver getMaster] isSequential]} {
            break
        }
        set inputs [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        set net [[lindex $inputs 0] getNet]
    }
    return $cells
}

set dac_ports [lmap port [get_ports dac_cell*] { get_name $port }]
foreach name $dac_ports {
    foreach inst [output_cells $name] {
        $group addInst $inst
    }
}

# floorplan regions
# Guides after the floorplan table: each pair's lane logic in its channel and just below its
# mouth, the correlator banks west and east of the center, and the mapper's register bank at
# the center, all below the north band and above the south strip. A cell may stray into a
# guide, but the cells of its group stay inside it.
set halo [expr {round(2.0 * $dbu)}]
set band_bottom [$core yMax]
set column_right [$core xMin]
set tables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "fakeram_256x64"} {
        set band_bottom [expr {min($band_bottom, [$box yMin] - $halo)}]
        regexp {u_lane(\d+)\.} [$inst getName] -> lane
        dict set tables $lane $box
    } elseif {$master eq "fakeram_256x128"} {
        set column_right [expr {max($column_right, [$box xMax] + $halo)}]
    }
}
set strip_top [expr {[$core yMin] + 12 * $row_height}]
set mouth [expr {round(12.0 * $dbu)}]

proc guide {name box pattern} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr count
        }
    }
    puts [format "place: %s, %d cells in %.1f x %.1f um" $name $count \
        [expr {([lindex $box 2] - [lindex $box 0]) / double($::dbu)}] [expr {([lindex $box 3] - [lindex $box 1]) / double($::dbu)}]]
}

for {set pair 0} {$pair < 4} {incr pair} {
    set west [dict get $tables [expr {2 * $pair}]]
    set east [dict get $tables [expr {2 * $pair + 1}]]
    set box [list [expr {[$west xMax] + $halo}] [expr {$band_bottom - $mouth}] [expr {[$east xMin] - $halo}] [$core yMax]]
    guide channel$pair $box "u_datapath.u_lane\[[expr {2 * $pair}][expr {2 * $pair + 1}]\].*"
}
set center [expr {($column_right + [$core xMax]) / 2}]
set half_mapper [expr {round(20.0 * $dbu)}]
set bank_top [expr {$band_bottom - $mouth}]
guide mapper [list [expr {$center - $half_mapper}] $strip_top [expr {$center + $half_mapper}] $bank_top] "u_datapath.u_mapper.*"
guide west_bank [list $column_right $strip_top [expr {$center - $half_mapper}] $bank_top] "u_monitor.u_west_bank.*"
guide east_bank [list [expr {$center + $half_mapper}] $strip_top [$core xMax] $bank_top] "u_monitor.u_east_bank.*"

# global placement
# At 0.60 with the guides the congestion map shows no tile over capacity. The busiest, up
# to 82 %, lie at the mouth of the second lane channel, and the rest of the logic less, so
# the density is kept.
set density 0.60
global_placement -timing_driven -density $density

# The guides have served global placement. The legalizer would keep every other cell out of
# them, repair buffers included, so they go before the cells are made legal.
foreach group [$block getGroups] {
    if {[$group getName] ne "south_strip"} {
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
}

# output registers beside their pins, in two rows with the gates behind them above
# The detailed placement that follows makes these places legal.
foreach name $dac_ports {
    set pin_x [lindex [[$block findBTerm $name] getFirstPinLocation] 1]
    regexp {\[(\d+)\]} $name -> bit
    set row [expr {$bit % 2}]
    foreach inst [output_cells $name] {
        set width [[$inst getMaster] getWidth]
        set level [expr {[[$inst getMaster] isSequential] ? $row : $row + 2}]
        $inst setLocation [expr {$pin_x - $width / 2}] [expr {[$core yMin] + $level * $row_height}]
    }
}

# congestion map at this density
set dir [stage_dir place]
global_route -allow_congestion -verbose
write_congestion_map $dir/congestion.csv

# timing on the global routes
estimate_parasitics -global_routing
report_clock_slack $dir
report_checks -path_delay max -group_path_count 5 -fields {cap fanout slew} -digits 1 >> $dir/timing.rpt

# ci gates
check_constrained
check_macros
check_supplies -floorplanning

write_stage place
