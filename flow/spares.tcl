source flow/common.tcl
read_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]

# threshold of the spares
# A later ECO should not shift the leakage mix, so the spares take the threshold that most
# cells of the netlist already use.
# Taps and other cells without a function are left out of the count, since the taps alone
# (about 2,400, all L) outweighed the difference between L and R at 678.1 ps.
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set vt [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
puts "spares: threshold $vt, from cells by threshold $counts"

# group contents, in row order
# The two ties share the 27 tied pins, 14 and 13, within the 16 pins that a tie may drive.
set contents {
    tie0 TIELOx1 flop0 SDFHx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 inv0 INVx2 xor XOR2x1
    buf BUFx4 aoi22 AOI22x1 oai22 OAI22x1 ao22 AO22x1 nor1 NOR2x1 inv1 INVx2 flop1 SDFHx1 tie1 TIELOx1
}
set ties {
    tie0 {flop0/D flop1/D nand0/A nand0/B nand1/A nand1/B nor0/A nor0/B nor1/A nor1/B inv0/A inv1/A xor/A xor/B}
    tie1 {aoi22/A1 aoi22/A2 aoi22/B1 aoi22/B2 oai22/A1 oai22/A2 oai22/B1 oai22/B2 ao22/A1 ao22/A2 ao22/B1 ao22/B2 buf/A}
}
set group_width 0
dict for {cell name} $contents {
    set master [$db findMaster ${name}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        error "spares: no cell ${name}_ASAP7_75t_$vt"
    }
    dict set masters $cell $master
    incr group_width [$master getWidth]
}
puts [format "spares: a group is %.3f um of row" [expr {double($group_width) / $dbu}]]

# free stretches of each row
# Before placement only the taps and end caps stand in the rows, and each group is kept
# off them and off the groups already placed.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {y x width} {
    foreach segment [dict get $::rows $y] {
        lassign $segment left right row
        if {$x < $left || $x + $width > $right} {
            continue
        }
        if {[dict exists $::taken $y]} {
            foreach span [dict get $::taken $y] {
                lassign $span from to
                if {$x < $to && $from < $x + $width} {
                    return ""
                }
            }
        }
        return $row
    }
    return ""
}

# the free place nearest to a target, on the site grid, rows searched outward from the target
proc find_place {x y} {
    set site [[lindex [dict get $::rows [lindex [dict keys $::rows] 0]] 0 2] getSite]
    set step [$site getWidth]
    set origin [$::core xMin]
    set best {}
    foreach row_y [dict keys $::rows] {
        set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
        if {[llength $best] && $dy >= [lindex $best 0]} {
            continue
        }
        set start [expr {$origin + round(double($x - $::group_width / 2 - $origin) / $step) * $step}]
        for {set shift 0} {$shift < 400} {incr shift} {
            foreach left [list [expr {$start + $shift * $step}] [expr {$start - $shift * $step}]] {
                set row [free_at $row_y $left $::group_width]
                if {$row eq ""} {
                    continue
                }
                set distance [expr {hypot($dy, $left + $::group_width / 2 - $x)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $left $row_y $row]
                }
                break
            }
            if {[llength $best] && $shift * $step > [lindex $best 0]} {
                break
            }
        }
    }
    return [lrange $best 1 end]
}

# one group: cells side by side from its left end, fixed, ties wired, supplies joined
set scan_enable [[$block findBTerm scan_en] getNet]

# Until the registers are placed, the spare flops hang on clk. Stitching moves each to the
# clock of the registers around it.
set clock [[$block findBTerm clk] getNet]
set groups {}
proc place_group {x y kind} {
    set place [find_place $x $y]
    if {![llength $place]} {
        error "spares: no free row near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
    }
    lassign $place left row_y row
    set group [format "x%dy%d" [expr {$left / $::dbu}] [expr {$row_y / $::dbu}]]
    set cursor $left
    set cells {}
    dict for {cell master} $::masters {
        set inst [odb::dbInst_create $::block $master spare_${group}_$cell]
        if {$inst eq "NULL"} {
            error "spares: spare_${group}_$cell exists already"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus FIRM
        dict set cells $cell $inst
        incr cursor [$master getWidth]
    }
    dict lappend ::taken $row_y [list $left $cursor]
    dict for {tie pins} $::ties {
        set net [odb::dbNet_create $::block spare_${group}_${tie}_low]
        [[dict get $cells $tie] findITerm L] connect $net
        foreach pin $pins {
            lassign [split $pin /] cell term
            [[dict get $cells $cell] findITerm $term] connect $net
        }
        $net setDoNotTouch 1
    }
    foreach flop {flop0 flop1} {
        [[dict get $cells $flop] findITerm SE] connect $::scan_enable
        [[dict get $cells $flop] findITerm CLK] connect $::clock
    }
    lappend ::groups [list $group $kind]
}

# macros and their keep-outs
set halo [expr {round(2.0 * $dbu)}]
set band_bottom [$core yMax]
set tables {}
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set band_bottom [expr {min($band_bottom, [$box yMin] - $halo)}]
        regexp {u_lane(\d+)\.} [$inst getName] -> lane
        dict set tables $lane $box
    }
}

# lane channels
# A channel is 9.4 um of rows at a 46.8 um repeat, which no common grid serves, so each
# gets a column of three groups at the middle of thirds of its height.
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
    set west [dict get $tables [expr {2 * $pair}]]
    set east [dict get $tables [expr {2 * $pair + 1}]]
    set x [expr {([$west xMax] + [$east xMin]) / 2}]
    lappend channels [list [expr {[$west xMax] + $halo}] [expr {[$east xMin] - $halo}]]
    set height [expr {[$core yMax] - $band_bottom}]
    for {set k 0} {$k < 3} {incr k} {
        place_group $x [expr {$band_bottom + round(($k + 0.5) * $height / 3.0)}] channel
    }
}

# south strip
# The output registers take the strip's lowest four rows beside their pins, so the groups
# run along its eighth row, one to each 17 um of width.
set pitch [expr {round(17.0 * $dbu)}]
set strip_y [expr {[$core yMin] + 7 * $row_height + $row_height / 2}]
set columns [expr {round(double([$core dx]) / $pitch)}]
for {set i 0} {$i < $columns} {incr i} {
    place_group [expr {[$core xMin] + round(($i + 0.5) * [$core dx] / double($columns))}] $strip_y strip
}

# grid over the other rows
# The grid shares the strip's columns. Its rows spread the height above the strip's groups
# evenly, with half a step left at the top, so that no group lies more than a pitch and a
# half below the top rows. A point inside a keep-out or a lane channel gets no group.
set x_points {}
for {set i 0} {$i < $columns} {incr i} {
    lappend x_points [expr {[$core xMin] + round(($i + 0.5) * [$core dx] / double($columns))}]
}
set height [expr {[$core yMax] - $strip_y}]
set grid_rows [expr {round(double($height) / $pitch - 0.5)}]
set y_points {}
for {set j 1} {$j <= $grid_rows} {incr j} {
    lappend y_points [expr {$strip_y + round($j * $height / ($grid_rows + 0.5))}]
}
puts [format "spares: %d columns at %.2f um, %d grid rows at %.2f um" $columns \
    [expr {[$core dx] / double($columns) / $dbu}] $grid_rows [expr {$height / ($grid_rows + 0.5) / $dbu}]]
foreach y $y_points {
    foreach x $x_points {
        set blocked 0
        foreach box $keep_outs {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set blocked 1
            }
        }
        foreach channel $channels {
            lassign $channel x0 x1
            if {$y >= $band_bottom && $x >= $x0 - $halo && $x <= $x1 + $halo} {
                set blocked 1
            }
        }
        if {!$blocked} {
            place_group $x $y grid
        }
    }
}

# supplies, and a don't-touch on every spare
# The database refuses to connect a pin of a don't-touch cell, so the supplies are joined
# first. Stitching and the clock tree lift the mark on the flops that they wire.
global_connect
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr spare_count
    }
}
set kinds {}
foreach entry $groups {
    dict incr kinds [lindex $entry 1]
}
puts [format "spares: %d groups (%s), %d cells, %.1f um2" [llength $groups] $kinds $spare_count $spare_area]

set dir [stage_dir spares]
set list [open $dir/groups.tsv w]
puts $list "group\tkind"
foreach entry $groups {
    puts $list [join $entry \t]
}
close $list

check_supplies -floorplanning
write_stage spares
