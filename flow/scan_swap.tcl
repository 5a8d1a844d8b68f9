source flow/common.tcl
read_stage floorplan

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops to scan flops
# DFFHQN and SDFH differ in their pins, so each flop is rebuilt under its own name with
# the same nets. The asynchronous reset synchronizers are DFFASRHQN and stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
        lappend kept "[$inst getName] [$master getName]"
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "$name.plain"
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

# only the reset synchronizers may stay out of scan
foreach entry $kept {
    if {![regexp {^u_(core|control)_reset_sync\.(first|second)_stage} [lindex $entry 0]]} {
        error "scan_swap: flop without a scan twin: $entry"
    }
    puts "scan_swap: kept out of scan: $entry"
}
puts "scan_swap: $swapped flops now SDFH with SE on [$scan_enable getName]"

write_stage scan_swap
