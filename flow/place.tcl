source flow/common.tcl
read_stage pdn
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

# global placement
# At 0.60 the congestion map shows no tile over capacity. The busiest, up to 89 %, lie
# over the south-west corner of the index memory, where the capture channel's wires turn
# east. Below that memory and at the mouths of the lane channels tiles reach about 80 %,
# and the rest of the logic less, so the density is kept.
set density 0.60
global_placement -timing_driven -density $density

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
