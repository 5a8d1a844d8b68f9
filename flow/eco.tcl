set corners {slow fast}
source flow/common.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dir [stage_dir eco]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# nets found by function and the mapped added logic
source $::env(ECO_TAPS)

proc fail {message} {
    error "eco: $message"
}

# one register of the start netlist, by its name without the cell suffix
set registers {}
foreach inst [$block getInsts] {
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} key
    dict lappend registers $key $inst
}
proc register {name} {
    set found [expr {[dict exists $::registers $name] ? [dict get $::registers $name] : {}}]
    if {[llength $found] != 1} {
        fail "[llength $found] registers named $name"
    }
    if {[[lindex $found 0] findITerm QN] eq "NULL"} {
        fail "$name has no QN pin"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName]/$pin is on no net"
    }
    return $net
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return "NULL"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# a copy of a net whose driver lies nearest to a point
proc nearest_net {names point} {
    set best ""
    foreach name $names {
        set driver [driver_of [find_net $name]]
        if {$driver eq "NULL"} {
            continue
        }
        set gap [distance [center [$driver getInst]] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $name
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        fail "no driven net among $names"
    }
    return [find_net $best]
}

# the net behind an input port's buffer
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] != 1} {
        fail "port $name has [llength $loads] loads, not one buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        fail "port $name is read by [$buffer getName], not a buffer"
    }
    return [pin_net $buffer Y]
}

proc net_pins {net} {
    return [lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]]
}

# start netlist
# The pins of every net are kept, so that the nets whose pins change can be found and
# routed again at the end.
# Fill and decaps are left out, since some give way to the added cells.
set start_insts {}
foreach inst [$block getInsts] {
    if {![regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
        lappend start_insts $inst
    }
}
set start_nets [$block getNets]
set start_signal_nets [lmap net $start_nets { expr {[$net getSigType] in {SIGNAL CLOCK} ? $net : [continue]} }]
set start_pins [dict create]
foreach net $start_nets {
    dict set start_pins [$net getName] [net_pins $net]
}

# global routes of the start layout, kept up to date from here on
global_route
global_route -start_incremental

# registers read or changed
set access_valid [register u_axi_slave.access_valid]
set access_write [register u_axi_slave.access_write]
set access_wstrb0 [register {u_axi_slave.access_wstrb[0]}]
set busy [register u_axi_slave.busy]
set bvalid [register u_axi_slave.s_axi_bvalid]
set write_error [register u_axi_slave.write_error]
set waiting [register u_registers.waiting]
set request [register u_registers.request]
set request_control [register u_registers.request_control]
set core_ready [register u_core_access.core_ready]
set acknowledge [register u_core_access.acknowledge]
set response_error [register u_core_access.response_error]
set request_gate [$block findInst u_core_access.u_request_gate.u_icg]
if {$request_gate eq "NULL"} {
    fail "no request clock gate"
}

# added registers
# Names and cells are those of the patched RTL's synthesis, so that the equivalence check
# pairs them. Each flag sits by its lane's overflow term, the request flag by the other
# request flags.
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
proc add_flop {name clock_net point} {
    set inst [odb::dbInst_create $::block $::flop_master $name]
    [$inst findITerm CLK] connect $clock_net
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
    lappend ::new_flops $inst
    return $inst
}
set new_flops {}
for {set lane 0} {$lane < 8} {incr lane} {
    set mute($lane) [register u_datapath.u_lane$lane.s4_mute]
    set overflow_net($lane) [find_net $eco_overflow($lane)]
    set code [register u_datapath.u_lane$lane.s5_code\[13\]]
    set point [center [[driver_of $overflow_net($lane)] getInst]]
    set flag($lane) [add_flop "u_datapath.u_lane$lane.saturation\$_SDFFE_PP0P_" [pin_net $code CLK] $point]
    set core_ok($lane) [nearest_net $eco_core_ok $point]
}
set request_saturation [add_flop "u_registers.request_saturation\$_DFFE_PP_" [pin_net $request_control CLK] \
    [center $request_control]]
set control_ok [nearest_net $eco_control_ok [center $waiting]]

# taps of the added logic
# Each port of the mapped logic is a net of the block: a register's inverted output, the
# old next state of a changed register, or a found term.
set taps [dict create \
    access_valid_n [pin_net $access_valid QN] \
    access_write_n [pin_net $access_write QN] \
    access_wstrb0_n [pin_net $access_wstrb0 QN] \
    control_ok $control_ok \
    core_ready_n [pin_net $core_ready QN] \
    waiting_n [pin_net $waiting QN] \
    request_n [pin_net $request QN] \
    acknowledge_n [pin_net $acknowledge QN] \
    busy_n [pin_net $busy QN] \
    bvalid_n [pin_net $bvalid QN] \
    write_error_n [pin_net $write_error QN] \
    bready [port_net s_axi_bready] \
    start [pin_net $request_gate ENA] \
    old_request [pin_net $request D] \
    old_waiting [pin_net $waiting D] \
    old_busy [pin_net $busy D] \
    old_bvalid [pin_net $bvalid D] \
    old_write_error [pin_net $write_error D] \
    old_acknowledge [pin_net $acknowledge D] \
    old_response_error [pin_net $response_error D]]
for {set bit 2} {$bit < 16} {incr bit} {
    dict set taps "access_address_n\[$bit\]" [pin_net [register "u_axi_slave.access_address\[$bit\]"] QN]
}
for {set bit 0} {$bit < 8} {incr bit} {
    set rdata($bit) [register "u_axi_slave.s_axi_rdata\[$bit\]"]
    dict set taps "access_wdata_n\[$bit\]" [pin_net [register "u_axi_slave.access_wdata\[$bit\]"] QN]
    dict set taps "old_rdata\[$bit\]" [pin_net $rdata($bit) D]
    dict set taps "overflow\[$bit\]" $overflow_net($bit)
    dict set taps "s4_mute_n\[$bit\]" [pin_net $mute($bit) QN]
    dict set taps "core_ok\[$bit\]" $core_ok($bit)
}

# outputs: the D pin that each new next state drives
set outputs [dict create \
    new_request [$request findITerm D] \
    new_waiting [$waiting findITerm D] \
    new_busy [$busy findITerm D] \
    new_bvalid [$bvalid findITerm D] \
    new_write_error [$write_error findITerm D] \
    new_acknowledge [$acknowledge findITerm D] \
    new_response_error [$response_error findITerm D] \
    new_request_saturation [$request_saturation findITerm D]]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set outputs "new_rdata\[$bit\]" [$rdata($bit) findITerm D]
    dict set outputs "new_saturation\[$bit\]" [$flag($bit) findITerm D]
}

# the flops' own outputs feed the logic on new nets
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        fail "net $name exists already"
    }
    return $net
}
set net [new_net eco_request_saturation_n]
[$request_saturation findITerm QN] connect $net
dict set taps request_saturation_n $net
for {set lane 0} {$lane < 8} {incr lane} {
    set net [new_net eco_saturation_n_$lane]
    [$flag($lane) findITerm QN] connect $net
    dict set taps "saturation_n\[$lane\]" $net
}

# the changed registers leave their old next-state nets
dict for {port term} $outputs {
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect [new_net [string map {[ _ ] {}} eco_$port]]
}

# added logic
set logic_cells {}
foreach cell $eco_logic_cells {
    lassign $cell name master_name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master "eco_logic$name"]
    foreach {pin net_name} $connections {
        if {[dict exists $taps $net_name]} {
            set net [dict get $taps $net_name]
        } elseif {[dict exists $outputs $net_name]} {
            set net [[dict get $outputs $net_name] getNet]
        } else {
            set net [$block findNet "eco_logic$net_name"]
            if {$net eq "NULL"} {
                set net [new_net "eco_logic$net_name"]
            }
        }
        [$inst findITerm $pin] connect $net
    }
    lappend logic_cells $inst
}
puts "eco: [llength $new_flops] flops and [llength $logic_cells] logic cells added"

# placement of the added cells
# A flop stays beside the term that it loads from. Each logic cell starts at the mean of
# the old cells that it connects to, a net of the start layout counting at its driver, and
# is then moved to the mean of its neighbours a few times, so that chains of new cells
# spread between their ends.
set new_insts [concat $new_flops $logic_cells]
set is_new [dict create]
foreach inst $new_insts {
    dict set is_new [$inst getName] 1
}
proc is_start_net {net} {
    return [dict exists $::start_pins [$net getName]]
}
proc anchor_points {net} {
    set points {}
    if {[is_start_net $net]} {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            lappend points [center [$driver getInst]]
        }
        return $points
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![dict exists $::is_new [$inst getName]]} {
            lappend points [center $inst]
        }
    }
    return $points
}
proc signal_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$term getSigType] eq "SIGNAL" && ![string match *CLK* [[$term getMTerm] getName]]} {
            lappend nets $net
        }
    }
    return $nets
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $logic_cells {
    set points {}
    foreach net [signal_nets $inst] {
        lappend points {*}[anchor_points $net]
    }
    if {![llength $points]} {
        set points [list $middle]
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set place([$inst getName]) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
foreach inst $new_flops {
    set place([$inst getName]) [center $inst]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $logic_cells {
        set x 0
        set y 0
        set count 0
        foreach net [signal_nets $inst] {
            set points [anchor_points $net]
            foreach term [$net getITerms] {
                set other [$term getInst]
                if {$other ne $inst && [dict exists $is_new [$other getName]]} {
                    lappend points $place([$other getName])
                }
            }
            foreach point $points {
                incr x [lindex $point 0]
                incr y [lindex $point 1]
                incr count
            }
        }
        if {$count} {
            set place([$inst getName]) [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
}
foreach inst $logic_cells {
    lassign $place([$inst getName]) x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# legal sites
# Fill and decaps are taken out in a small window around each added cell, and the detailed
# placer moves the added cells alone, every other cell being locked. Once the cells are
# final, each removed fill or decap cell that no added cell overlaps is put back as it was,
# and only the rest of each gap is filled anew.
set removed_fill {}
set window_x [expr {3 * $dbu}]
set window_y [expr {round(1.08 * $dbu)}]
proc is_fill {inst} {
    return [regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]
}
set bucket [expr {5 * $dbu}]
proc legalize {insts} {
    set fills [dict create]
    foreach inst [$::block getInsts] {
        if {[is_fill $inst]} {
            set box [$inst getBBox]
            dict lappend fills "[expr {[$box xMin] / $::bucket}],[expr {[$box yMin] / $::bucket}]" $inst
        }
    }
    set removed 0
    foreach inst $insts {
        lassign [center $inst] x y
        set x0 [expr {$x - $::window_x}]
        set x1 [expr {$x + $::window_x}]
        set y0 [expr {$y - $::window_y}]
        set y1 [expr {$y + $::window_y}]
        for {set bx [expr {$x0 / $::bucket - 1}]} {$bx <= $x1 / $::bucket} {incr bx} {
            for {set by [expr {$y0 / $::bucket - 1}]} {$by <= $y1 / $::bucket} {incr by} {
                if {![dict exists $fills $bx,$by]} {
                    continue
                }
                set kept {}
                foreach other [dict get $fills $bx,$by] {
                    set box [$other getBBox]
                    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                        lappend ::removed_fill [list [$other getName] [[$other getMaster] getName] \
                            {*}[$other getLocation] [$other getOrient]]
                        odb::dbInst_destroy $other
                        incr removed
                    } else {
                        lappend kept $other
                    }
                }
                dict set fills $bx,$by $kept
            }
        }
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::is_new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "eco: [llength $insts] cells legalized, $removed fill and decap cells taken out"
}
legalize $new_insts

# scan
# Each added flop goes into the chain that passes nearest, just ahead of a flop on the
# same clock net, where it lengthens the chain least.
proc add_to_chain {flop} {
    set clock_net [pin_net $flop CLK]
    set here [center $flop]
    set best ""
    foreach term [$clock_net getITerms] {
        set next [$term getInst]
        if {$next eq $flop || ![string match SDFH* [[$next getMaster] getName]]} {
            continue
        }
        set scan_in [[$next findITerm SI] getNet]
        if {$scan_in eq "NULL"} {
            continue
        }
        set driver [driver_of $scan_in]
        if {$driver eq "NULL"} {
            continue
        }
        set from [center [$driver getInst]]
        set cost [expr {[distance $from $here] + [distance $here [center $next]] - [distance $from [center $next]]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $next
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        fail "no chain passes [$flop getName]"
    }
    set scan_in [pin_net $best SI]
    [$best findITerm SI] disconnect
    [$flop findITerm SI] connect $scan_in
    [$best findITerm SI] connect [pin_net $flop QN]
    [$flop findITerm SE] connect [pin_net $best SE]
    puts "eco: [$flop getName] goes ahead of [$best getName]"
}
foreach flop $new_flops {
    add_to_chain $flop
}
global_connect

# slew and capacitance of the new nets
# Every start cell and net is held, so only the new nets are buffered or their drivers
# sized. This comes before hold repair, since the long flag nets to the register block
# would otherwise slew beyond the Liberty tables.
foreach inst $start_insts {
    $inst setDoNotTouch 1
}
foreach net $start_signal_nets {
    $net setDoNotTouch 1
}
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
read_constraints
set_wire_rc -clock -layer M5
proc added_insts {} {
    set added {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_inst_names [$inst getName]] && ![is_fill $inst]} {
            lappend added $inst
        }
    }
    return $added
}
set start_inst_names [dict create]
foreach inst $start_insts {
    dict set start_inst_names [$inst getName] 1
}
foreach inst [added_insts] {
    dict set is_new [$inst getName] 1
}
legalize [added_insts]

# setup, then hold, on the global routes
# Start cells and nets are still held, so only the new nets are buffered and the new cells
# sized. The clear of a flag runs from the core's request start, which comes late in the
# cycle, across the die to the lane, and needs repeaters for it. Hold keeps the start
# layout's margin of 10 ps; the start paths are timed again after the route.
foreach net $start_signal_nets {
    $net setDoNotTouch 1
}
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 10
foreach inst [added_insts] {
    dict set is_new [$inst getName] 1
}
legalize [added_insts]
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 10
foreach inst [added_insts] {
    dict set is_new [$inst getName] 1
}
legalize [added_insts]
foreach inst $start_insts {
    $inst setDoNotTouch 0
}
foreach net $start_signal_nets {
    $net setDoNotTouch 0
}

# nets to route again
# A net whose pins changed loses its wires, and the router takes it from the updated
# global routes.
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set pins [net_pins $net]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
}
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
puts "eco: [llength $rerouted] nets to route again"

# fill and decaps back
set added_boxes [lmap inst [added_insts] { $inst getBBox }]
set restored 0
foreach cell $removed_fill {
    lassign $cell name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set free 1
    foreach box $added_boxes {
        if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
            set free 0
            break
        }
    }
    if {$free && [$block findInst $name] eq "NULL"} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
}
puts "eco: [llength $removed_fill] fill and decap cells taken out, $restored put back as they were"
set fill {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt {L R SL} {
        lappend fill ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill
global_connect
detailed_route -output_drc $dir/drc.rpt -verbose 1

check_placement -verbose
check_supplies

# record of the change
set record [open $dir/eco.rpt w]
puts $record "added cells: [llength [added_insts]]"
puts $record "added flops: [llength $new_flops]"
puts $record "nets routed again: [llength $rerouted]"
puts $record "fill and decap cells taken out: [llength $removed_fill], put back as they were: $restored"
foreach name $rerouted {
    puts $record "  $name"
}
close $record

write_stage eco
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L DECAP* FILLER*} $dir/$design.v

# extracted timing at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $dir/$design.spef
foreach corner $corners {
    read_spef -corner $corner $dir/$design.spef
}
report_clock_slack $dir {max min}
report_checks -path_delay max -group_path_count 5 -fields {cap fanout slew} -digits 1 >> $dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {cap fanout slew} -digits 1 >> $dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $dir/timing.rpt
report_cell_usage > $dir/cells.rpt
