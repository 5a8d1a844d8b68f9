foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set design [$block getName]

proc fail {message} {
    puts "scan view: FAIL, $message"
    exit 1
}

# cell roles
# Buffers and inverters are told by their Liberty function. A scan flop has SI and SE pins,
# and its edge comes from the kit's name (SDFH rising, SDFL falling). A sequential cell
# whose output drives clock pins is a clock gate.
proc lib_cell {master} {
    set name [$master getName]
    if {![info exists ::lib_cells($name)]} {
        set cells [get_lib_cells -quiet */$name]
        set ::lib_cells($name) [expr {[llength $cells] ? [lindex $cells 0] : ""}]
    }
    return $::lib_cells($name)
}

proc role {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists ::roles($name)]} {
        return $::roles($name)
    }
    set role other
    set cell [lib_cell $master]
    if {$cell eq "" && [llength [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {SIGNAL CLOCK} ? $mterm : [continue]}
    }]]} {
        fail "no Liberty view of $name"
    }
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
        if {[string match SDFH* $name]} {
            set role scan_rising
        } elseif {[string match SDFL* $name]} {
            set role scan_falling
        } else {
            set role scan_unknown
        }
    } elseif {$cell ne "" && [$cell is_buffer]} {
        set role buffer
    } elseif {$cell ne "" && [$cell is_inverter]} {
        set role inverter
    } elseif {$cell ne "" && [and_inputs $cell] ne ""} {
        set role and
    } elseif {[$master isSequential] && ![$master isBlock]} {
        set role sequential
    }
    set ::roles($name) $role
    return $role
}

# input pins of a two-input AND, from the function of its single output
proc and_inputs {cell} {
    set iterator [$cell liberty_port_iterator]
    set functions {}
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port function] ne ""} {
            lappend functions [string map {" " "" "(" "" ")" ""} [$port function]]
        }
    }
    $iterator finish
    if {[llength $functions] == 1 && [regexp {^(\w+)[*&](\w+)$} [lindex $functions 0] -> first second]} {
        return [list $first $second]
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc reaches_clock_pin {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
        if {[role [$iterm getInst]] in {buffer inverter} && [reaches_clock_pin [output_net [$iterm getInst]]]} {
            return 1
        }
    }
    return 0
}

proc is_clock_gate {inst} {
    set net [output_net $inst]
    return [expr {[role $inst] eq "sequential" && $net ne "NULL" && [reaches_clock_pin $net]}]
}

# scan_en and its buffer tree
set scan_enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set scan_enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [role [$iterm getInst]] eq "buffer"} {
            lappend pending [output_net [$iterm getInst]]
        }
    }
}

# scan loads of a net
# Buffers and inverters are followed, and an AND gate only where its other input is scan_en.
# Functional loads end the search, and so does an output port that no scan_out gate drives.
proc scan_loads {net inverters gated} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        switch -glob [role $inst] {
            scan_* {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst $inverters]
                }
            }
            buffer {
                lappend found {*}[scan_loads [output_net $inst] $inverters $gated]
            }
            inverter {
                lappend found {*}[scan_loads [output_net $inst] [expr {$inverters + 1}] $gated]
            }
            and {
                set other [lindex [lmap term [$inst getITerms] {
                    expr {[$term isInputSignal] && $term ne $iterm ? $term : [continue]}
                }] 0]
                if {[$other getNet] ne "NULL" && [dict exists $::scan_enable_nets [[$other getNet] getName]]} {
                    lappend found {*}[scan_loads [output_net $inst] $inverters 1]
                }
            }
        }
    }
    if {$gated} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm $inverters]
            }
        }
    }
    return $found
}

# clock port and edge of a flop, back through the tree and the clock gates
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverters 0
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set edge [expr {([role $inst] eq "scan_rising") == ($inverters % 2 == 0) ? "rising" : "falling"}]
                return [list [$bterm getName] $edge]
            }
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            break
        }
        set cell [$source getInst]
        switch [role $cell] {
            buffer {
                set net [[lindex [lmap term [$cell getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet]
            }
            inverter {
                set net [[lindex [lmap term [$cell getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet]
                incr inverters
            }
            sequential {
                set net [clock_input $cell]
            }
            default {
                fail "clock of [$inst getName] passes [$cell getName] ([[$cell getMaster] getName])"
            }
        }
    }
    fail "clock of [$inst getName] reaches no input port"
}

# trace each chain from its scan_in port
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {![llength $ports]} {
    fail "no scan_in ports"
}
set chains {}
foreach port $ports {
    regexp {\[(\d+)\]} $port -> index
    set net [[$block findBTerm $port] getNet]
    set flops {}
    set hops {}
    set clocks {}
    while 1 {
        set loads [scan_loads $net 0 0]
        if {[llength $loads] != 1} {
            fail "chain $index has [llength $loads] scan loads on net [$net getName], after [llength $flops] flops"
        }
        lassign [lindex $loads 0] kind object inverters
        lappend hops $inverters
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} {
                fail "chain $index ends on [$object getName]"
            }
            break
        }
        set name [$object getName]
        if {[info exists chain_of($name)]} {
            fail "chain $index reaches $name again, which chain $chain_of($name) holds"
        }
        if {[role $object] eq "scan_unknown"} {
            fail "chain $index holds $name, a scan flop of unknown edge ([[$object getMaster] getName])"
        }
        set chain_of($name) $index
        lappend flops $name
        set clock [clock_of $object]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $index ends at the open QN of $name"
        }
    }
    if {[llength $clocks] != 1} {
        fail "chain $index mixes clocks: [join $clocks {, }]"
    }
    lappend chains [list $index [join [lindex $clocks 0] _] $flops $hops]
}

# flops outside the chains
set outside {}
foreach inst [$block getInsts] {
    set role [role $inst]
    if {[info exists chain_of([$inst getName])] || !([string match scan_* $role] || $role eq "sequential")} {
        continue
    }
    if {[is_clock_gate $inst]} {
        continue
    }
    if {[string match scan_* $role]} {
        fail "scan flop [$inst getName] is on no chain from a scan_in port"
    }
    lappend outside "[$inst getName] [[$inst getMaster] getName]"
}

# view
set file [open $::env(HANDOFF_OUT) w]
puts $file "VERSION 5.8 ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DESIGN $design ;"
puts $file ""
puts $file "SCANCHAINS [llength $chains] ;"
foreach chain $chains {
    lassign $chain index partition flops
    puts $file "  - chain_$index"
    puts $file "    + PARTITION $partition"
    puts $file "    + START PIN scan_in\[$index\]"
    puts $file "    + ORDERED"
    foreach flop $flops {
        puts $file "      $flop ( IN SI ) ( OUT QN )"
    }
    puts $file "    + STOP PIN scan_out\[$index\] ;"
}
puts $file "END SCANCHAINS"
puts $file ""
puts $file "END DESIGN"
close $file

# summary
# An inverter count is the inverters on the wire into a flop's SI (or into scan_out) besides
# the inverting output of the flop before it.
puts [format "%-6s %-13s %6s %10s %10s" chain partition flops inverters "odd hops"]
set total 0
foreach chain $chains {
    lassign $chain index partition flops hops
    set odd [llength [lmap count $hops { expr {$count % 2 ? $count : [continue]} }]]
    puts [format "%-6s %-13s %6d %10d %10d" $index $partition [llength $flops] [tcl::mathop::+ {*}$hops] $odd]
    incr total [llength $flops]
}
foreach entry $outside {
    puts "outside the chains: $entry"
}
puts "scan view: [llength $chains] chains, $total flops, [llength $outside] flops outside the chains, none of them scan flops"
