source flow/common.tcl
read_stage scan_swap
source $::env(DAC_PIN_ORDER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# names in index order, bit 0 first
proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# evenly spaced along an edge, the first name at the low end
proc spread {names layer side low high} {
    set step [expr {($high - $low) / [llength $names]}]
    set position [expr {$low + $step / 2}]
    foreach name $names {
        switch $side {
            west { set location [list 0 $position] }
            south { set location [list $position 0] }
            north { set location [list $position $::die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# south: dac cells in the DAC's order, west to east over the core's width
spread $dac_pin_order M5 south $core_left $core_right

# north: each lane's samples above its half of the lane channel
# Lane 2k sits by its MY table on the west side of pair k's channel, lane 2k+1 by its R0
# table on the east side. duc_valid goes between lanes 2 and 3, near the middle of the band.
proc pin_edge {lane} {
    set box [[[ord::get_db_block] findInst "u_datapath.u_lane$lane.u_table.u_ram"] getBBox]
    set x [expr {$lane % 2 == 0 ? [$box xMax] : [$box xMin]}]
    return [expr {double($x) / $::dbu}]
}
for {set lane 0} {$lane < 8} {incr lane} {
    set own [pin_edge $lane]
    set other [pin_edge [expr {$lane ^ 1}]]
    set middle [expr {($own + $other) / 2}]
    set names [bits duc_data 128]
    set names [lrange $names [expr {16 * $lane}] [expr {16 * $lane + 15}]]
    if {$own < $middle} {
        spread $names M5 north $own $middle
    } else {
        spread $names M5 north $middle $own
    }
}
set middle [expr {([pin_edge 2] + [pin_edge 3]) / 2}]
place_pin -pin_name duc_valid -layer M5 -location [list $middle $die_height] -force_to_die_boundary

# west: observation stream and the AXI write channel below clk, the rest above
# Pins that face the capture SRAM go on M6, which passes over it; below it they use M4.
set capture_bottom $core_top
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] == [$core xMin]} {
        set capture_bottom [expr {double([$box yMin]) / $dbu - 2.0}]
    }
}
set middle [expr {$die_height / 2}]
place_pin -pin_name clk -layer M6 -location [list 0 $middle] -force_to_die_boundary

set lower [concat [bits obs_data 128] obs_valid \
    [bits s_axi_awaddr 16] s_axi_awvalid s_axi_awready [bits s_axi_wdata 32] [bits s_axi_wstrb 4] \
    s_axi_wvalid s_axi_wready [bits s_axi_bresp 2] s_axi_bvalid s_axi_bready]
set upper [concat aclk rst_n aresetn \
    [bits s_axi_araddr 16] s_axi_arvalid s_axi_arready [bits s_axi_rdata 32] [bits s_axi_rresp 2] \
    s_axi_rvalid s_axi_rready scan_en [bits scan_in 16] [bits scan_out 16] mute]

set step [expr {($middle - 1.0 - $core_bottom) / [llength $lower]}]
set split [expr {int(($capture_bottom - $core_bottom) / $step)}]
spread [lrange $lower 0 [expr {$split - 1}]] M4 west $core_bottom [expr {$core_bottom + $split * $step}]
spread [lrange $lower $split end] M6 west [expr {$core_bottom + $split * $step}] [expr {$middle - 1.0}]
spread $upper M6 west [expr {$middle + 1.0}] $core_top

# every port placed
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose]} {
    error "pins: [llength $loose] ports without a place, such as [lrange $loose 0 4]"
}

write_stage pins
