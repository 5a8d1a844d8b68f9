set corners {slow fast}
source flow/common.tcl
read_stage detail_place
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# clock wires
# The platform prices clock wires at 51 ohm/um and M5 has 19, so the tree is estimated on M5,
# where its trunks are routed, to avoid buffering it for wires that are slower than built.
set_wire_rc -clock -layer M5

# srams off the tree
# The tree builder gives macros a tree of their own, which clocked them well before the
# registers. Each SRAM's clock pin leaves its net here, and once the tree stands it gets a
# buffer of its own, driven from the branch of the register leaf nearest to its pin, since
# its 25 fF on a register leaf would slow that leaf by some 40 ps. The buffer stands beside
# the leaf buffer and drives the long wire to the SRAM itself. Placed halfway, it hung up to
# 21 um of wire on the branch, whose slew reached 53 ps at SS.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set sinks [lmap term [[$pin getNet] getITerms] {
        set master [[$term getInst] getMaster]
        expr {[$master isSequential] && ![string match ICG* [$master getName]] && [[$term getMTerm] getName] eq "CLK" ? $term : [continue]}
    }]
    lappend srams [list $pin $sinks]
    $pin disconnect
}

# spare flops free for the tree builder
# The database refuses to connect a pin of a don't-touch cell, so the mark comes off the
# spare flops while the trees are built and goes back on once they stand.
set spare_flops [lmap inst [$block getInsts] {
    expr {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
}]
foreach flop $spare_flops {
    $flop setDoNotTouch 0
}

# both trees
# clk spans the die and aclk its western registers. The skew bound keeps the builder from
# spending skew on timing, which would move the port registers off their mean arrival. Trunks
# without repeaters every 60 um reached 106 ps of slew at the far end.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 20 \
    -distance_between_buffers 60 \
    -max_slew 45

foreach flop $spare_flops {
    $flop setDoNotTouch 1
}

# srams on a leaf of their own
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    error "cts: [$net getName] has no driver"
}
set index 0
foreach entry $srams {
    lassign $entry pin sinks
    set box [$pin getBBox]
    set best ""
    foreach term $sinks {
        set leaf [[driver_of [$term getNet]] getInst]
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    set leaf [lindex $best 1]
    set branch [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$leaf getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s, beside %s, %.1f um from its pin" [[$pin getInst] getName] [$net getName] [$leaf getName] \
        [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
    incr index
}
global_connect
detailed_placement

# port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# tree buffers sized for slew
# The tree builder holds the slew at the registers to its target but not inside the tree,
# where one BUFx8 branch drove thirteen leaf buffers and two SRAM buffers at 59 ps at SS,
# against the limit of 60 ps on every clock pin. Each tree buffer whose loads see more than
# 48 ps at SS by this estimate takes the next larger buffer, which leaves room for the
# step to routed and extracted wires.
set tree_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
for {set round 0} {$round < 3} {incr round} {
    set resized {}
    foreach inst [get_cells -filter "ref_name =~ BUF*"] {
        set output [get_pins -of_objects $inst -filter "direction == output"]
        if {![sta::is_clock $output]} {
            continue
        }
        set worst 0.0
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
        set size [lsearch $tree_sizes [get_property $inst ref_name]]
        if {$worst > 48.0 && $size >= 0 && $size < [llength $tree_sizes] - 1} {
            replace_cell $inst [lindex $tree_sizes [expr {$size + 1}]]
            lappend resized [format "%s (%.1f ps)" [get_name $inst] $worst]
        }
    }
    if {![llength $resized]} {
        break
    }
    puts "cts: [llength $resized] tree buffers upsized for slew: [join $resized {, }]"
    estimate_parasitics -placement
}

# aclk delayed to the mean arrival of clk
# The small aclk tree ends some 200 ps before clk's, and every crossing between the two
# would carry that as skew. Buffers by the aclk pin, ahead of its tree, close the gap at SS
# to within half a buffer. The aim is 20 ps before clk's estimated mean: routed and extracted,
# aclk came out 18 to 24 ps later against clk than estimated here, on three layouts.
set target [expr {[mean_clock_arrival clk slow] - 20.0}]
set port [$block findBTerm aclk]
lassign [$port getFirstPinLocation] found x y
set location [list [expr {double($x) / [$block getDbUnitsPerMicron] + 3.0}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
set gap [expr {$target - [mean_clock_arrival aclk slow]}]
set step $gap
set count 0
while {$gap > $step / 2} {
    insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
        -buffer_name aclk_delay -net_name aclk_delay
    estimate_parasitics -placement
    set left [expr {$target - [mean_clock_arrival aclk slow]}]
    set step [expr {$gap - $left}]
    set gap $left
    incr count
}
puts [format "cts: %d buffers ahead of the aclk tree, mean arrival %.1f ps after clk's at SS" $count [expr {-$gap - 20.0}]]

# setup, then hold at both corners
# The SRAM inputs need 50 ps of hold at every corner. The margin covers the step from
# estimated to extracted wires.
repair_timing -setup
repair_timing -hold -hold_margin 10

# legal placement
detailed_placement
check_placement -verbose
global_connect
check_constrained
check_macros
check_supplies

# timing at both corners
set dir [stage_dir cts]
estimate_parasitics -placement
report_clock_slack $dir {max min}
foreach corner $corners {
    report_clock_skew -corner $corner >> $dir/timing.rpt
    report_clock_latency -corner $corner >> $dir/timing.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {cap fanout slew} -digits 1 >> $dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {cap fanout slew} -digits 1 >> $dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $dir/timing.rpt
report_cell_usage > $dir/cells.rpt

write_stage cts
