source flow/common.tcl
read_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return "NULL"
}

# clock of a flop, through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set inputs [lmap term [$inst getITerms] {
            expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}
        }]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# spare flops on the clock of the registers around them
# Each takes the ungated clock that most of its eight nearest registers trace back to, so a
# later ECO that uses it times against its neighbours. The spares are don't-touch, and the
# database refuses to rewire them otherwise, so the mark is lifted for each connection.
proc rewire {inst pin net} {
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch 1
}

set registers {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        lappend spare_flops $inst
    } else {
        lassign [$inst getLocation] x y
        lappend registers [list $x $y [clock_root [$inst findITerm CLK]]]
    }
}
set spare_clocks {}
foreach flop $spare_flops {
    lassign [$flop getLocation] x y
    set nearest [lrange [lsort -real -index 0 [lmap register $registers {
        lassign $register rx ry clock
        list [expr {hypot($rx - $x, $ry - $y)}] $clock
    }]] 0 7]
    set votes {}
    foreach entry $nearest {
        dict incr votes [lindex $entry 1]
    }
    set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    rewire $flop CLK [[$block findBTerm $clock] getNet]
    dict incr spare_clocks $clock
}
puts "scan_stitch: [llength $spare_flops] spare flops clocked, $spare_clocks"

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ni {clk aclk}} {
        error "scan_stitch: [$inst getName] is clocked by '$clock', not by clk or aclk"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y]
}
set total [tcl::mathop::+ {*}[lmap {clock flops} $domains { llength $flops }]]

# chains for each clock in proportion to its flops, at least one
set counts {}
set given 0
dict for {clock flops} $domains {
    set count [expr {max(1, round(double($chain_count) * [llength $flops] / $total))}]
    dict set counts $clock $count
    incr given $count
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
dict incr counts $largest [expr {$chain_count - $given}]

# order by location
# Each clock's flops are walked in a serpentine over horizontal stripes, and the walk is
# cut into chains of equal length, so that every chain covers one compact stretch.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set chains {}
dict for {clock flops} $domains {
    set stripe [expr {max(round(0.27 * $dbu), round(sqrt(3.0 * $core_area / [llength $flops])))}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {($y - [$core yMin]) / $stripe}]
        set along [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $along $inst]
    }
    set walk [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    set count [dict get $counts $clock]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * [llength $walk] / $count}]
        set last [expr {($i + 1) * [llength $walk] / $count - 1}]
        set chain [lrange $walk $first $last]
        # a chain ends on no synchronizer's first stage, whose output the crossing check follows
        if {[string match *_sync.first_stage* [[lindex $chain end] getName]]} {
            set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
        }
        lappend chains [list $clock $chain]
    }
}

# stitch
# SDFH has only QN, so the data invert from flop to flop along a chain.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# the port leaves its placeholder driver, which goes if nothing else reads it
proc drive_port {name net} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads [lmap term [$old getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        set driver [driver_of $old]
        if {[llength $loads] || $driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? [$term getNet] : [continue]} }]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
}

# output gates
# Each scan_out passes the chain's last flop through an AND with scan_en, so the port
# stays low in functional operation, as in the RTL, and no unreset data flop shows an
# unknown value there after reset.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]

set port_buffers {}
set report [open [stage_dir scan_stitch]/chains.tsv w]
puts $report "chain\tclock\tflops\tfirst\tlast"
set index 0
foreach entry $chains {
    lassign $entry clock chain
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        if {[string match spare_* [$flop getName]]} {
            rewire $flop SI $previous
            if {[[$flop findITerm QN] getNet] eq "NULL"} {
                rewire $flop QN [odb::dbNet_create $block [$flop getName]_scan]
            }
        } else {
            [$flop findITerm SI] connect $previous
        }
        set previous [[$flop findITerm QN] getNet]
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    lassign [[lindex $chain end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $gated

    # port buffer by hand, since the port is constant under the functional case analysis
    # and port buffering passes it by
    # It stands at the port, so that the wire from the chain's end is an ordinary net that
    # repair can buffer. Beside the gate it drove up to 200 um of wire alone (343 ps of slew).
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    set core [$block getCoreArea]
    lassign [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] found pin_x pin_y
    set buffer_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set buffer_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer
    [$buffer findITerm A] connect $gated
    set buffered [odb::dbNet_create $block "scan_out_buffered_$index"]
    [$buffer findITerm Y] connect $buffered
    drive_port "scan_out\[$index\]" $buffered
    puts $report "$index\t$clock\t[llength $chain]\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
    puts "scan_stitch: chain $index on $clock, [llength $chain] flops"
    incr index
}
close $report

global_connect

# keep the hand-made port buffers through the repairs
foreach buffer $port_buffers {
    $buffer setDoNotTouch 1
}

write_stage scan_stitch
