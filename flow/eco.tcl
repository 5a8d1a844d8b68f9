source flow/common.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dir [stage_dir eco]

# terms of the start netlist found by function
source $::env(ECO_TAPS)

proc fail {message} {
    error "eco: $message"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return "NULL"
}

set registers [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm QN] ne "NULL"} {
        regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} key
        dict lappend registers $key $inst
    }
}
proc register {name} {
    set found [expr {[dict exists $::registers $name] ? [dict get $::registers $name] : {}}]
    if {[llength $found] != 1} {
        fail "no single register $name with a QN pin"
    }
    return [lindex $found 0]
}

proc net_pins {net} {
    return [lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]]
}

# clock port behind a clock pin, through the tree's buffers and inverters
proc clock_root {term} {
    set net [$term getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# drc windows that the release 2.0 draws never covered
set die [$block getDieArea]
set window_width [expr {double([$die dx]) / 25}]
set window_height [expr {double([$die dy]) / 13}]
set undrawn {}
set windows [open $::env(ECO_WINDOWS)]
foreach line [split [read $windows] "\n"] {
    if {[regexp {^never drawn[^:]*: (.*)$} $line -> list]} {
        set undrawn [split [string trim $list]]
    }
}
close $windows
if {![llength $undrawn]} {
    fail "no list of undrawn windows in $::env(ECO_WINDOWS)"
}
proc window_of {point} {
    return "[expr {int([lindex $point 0] / $::window_width)}],[expr {int([lindex $point 1] / $::window_height)}]"
}

# start netlist and places
set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# spares
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *TIELO* [[$inst getMaster] getName]]} {
        lappend spares $inst
    }
}
puts "eco: [llength $spares] spare cells besides the ties"
set used [dict create]

# The cost of a spare is its longer distance to the points that it joins plus the sum of
# them, so that a repeater lands halfway and a gate near its inputs. A spare in a window
# that the release 2.0 drc draws never covered costs 20 um more.
proc choose {role kind points {clock ""}} {
    set best ""
    foreach inst $::spares {
        if {[dict exists $::used [$inst getName]] || ![string match ${kind}_* [[$inst getMaster] getName]]} {
            continue
        }
        if {$clock ne "" && [clock_root [$inst findITerm CLK]] ne $clock} {
            continue
        }
        set here [center $inst]
        set longest 0
        set sum 0
        foreach point $points {
            set gap [distance $here $point]
            set longest [expr {max($longest, $gap)}]
            incr sum $gap
        }
        set cost [expr {$longest + $sum}]
        if {[window_of $here] in $::undrawn} {
            incr cost [expr {20 * $::dbu}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        fail "no free $kind spare for $role"
    }
    dict set ::used [$best getName] $role
    dict set ::role_inst $role $best
    return $best
}

# sources of the new logic
# A source is a term found by function (the copy driven nearest the spare is taken), a
# register's inverted output, the output of an earlier role, or a net of the read mux.
proc source_net {source near} {
    lassign $source kind name
    switch $kind {
        tap {
            set best ""
            foreach net_name $::eco_tap($name) {
                set net [$::block findNet $net_name]
                if {$net eq "NULL"} {
                    fail "no net $net_name"
                }
                set driver [driver_of $net]
                if {$driver eq "NULL"} {
                    continue
                }
                set gap [distance [center [$driver getInst]] $near]
                if {$best eq "" || $gap < $best_gap} {
                    set best $net
                    set best_gap $gap
                }
            }
            if {$best eq ""} {
                fail "no driven net carries $name"
            }
            return $best
        }
        register {
            return [[[register $name] findITerm QN] getNet]
        }
        role {
            set inst [dict get $::role_inst $name]
            set pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Y"}]
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                fail "$name has no output net yet"
            }
            return $net
        }
        net {
            return $::named_net($name)
        }
    }
    fail "unknown source $source"
}

proc source_point {source} {
    lassign $source kind name
    if {$kind eq "role"} {
        return [center [dict get $::role_inst $name]]
    }
    if {$kind eq "net"} {
        return [center [$::named_sink($name) getInst]]
    }
    set reference [expr {$kind eq "tap" ? [$::block findNet [lindex $::eco_tap($name) 0]] : [[[register $name] findITerm QN] getNet]}]
    return [center [[driver_of $reference] getInst]]
}

# read mux of the two AXI read data bits that change
# Each bit's register loads through an AO32 whose A2 and A3 take the bit's data term. The
# term gains an OR, so both pins move to the new net.
foreach bit {4 5} {
    set flop [register "u_axi_slave.s_axi_rdata\[$bit\]"]
    set gate [[driver_of [[$flop findITerm D] getNet]] getInst]
    if {![string match AO32* [[$gate getMaster] getName]] || [[$gate findITerm A2] getNet] ne [[$gate findITerm A3] getNet]} {
        fail "s_axi_rdata\[$bit\] is not loaded through an AO32 with one data term"
    }
    set named_net(data$bit) [[$gate findITerm A2] getNet]
    set named_sink(data$bit) [$gate findITerm A2]
}

# the change, mapped by hand
# role, spare kind, pins and their sources, clock of a flop, and the points that place it
# where they differ from the sources
set logic {}
foreach pair {0 1 2 3} {
    set a [expr {2 * $pair}]
    set b [expr {2 * $pair + 1}]
    lappend logic [list pair_set$pair AO22x1 [list A1 [list tap overflow$a] A2 [list register u_datapath.u_lane$a.s4_mute] \
        B1 [list tap overflow$b] B2 [list register u_datapath.u_lane$b.s4_mute]]]
    lappend logic [list pair_saturated$pair SDFHx1 [list D [list role pair_set$pair]] clk]
}
lappend logic {pairs_23 NAND2x1 {A {role pair_saturated2} B {role pair_saturated3}} {} {{role pair_saturated2}}}
lappend logic {pair_1 INVx2 {A {role pair_saturated1}}}
lappend logic {pairs_123_n NOR2x1 {A {role pairs_23} B {role pair_1}} {} {{role pair_1}}}
lappend logic {pairs_any NAND2x1 {A {role pairs_123_n} B {role pair_saturated0}} {} {{role pair_saturated0}}}
lappend logic {window_write SDFHx1 {D {tap index_write}} clk}
lappend logic {error_or_accept NAND2x1 {A {register u_monitor.u_capture.error} B {tap accept_n}}}
lappend logic {window_taken_next NOR2x1 {A {role window_write} B {role error_or_accept}} {} {{role error_or_accept}}}
lappend logic {window_taken SDFHx1 {D {role window_taken_next}} clk}
lappend logic {window_taken_true INVx2 {A {role window_taken}}}
lappend logic {pairs_any_repeater BUFx4 {A {role pairs_any}} {} {{role pairs_any} {role window_taken_true}}}
lappend logic {clipped_set_n NAND2x1 {A {role window_taken_true} B {role pairs_any_repeater}} {} {{role window_taken_true}}}
lappend logic {clipped_clear OAI22x1 {A1 {tap core_ok} A2 {tap core_ok} B1 {tap accept_n} B2 {tap accept_n}} {} {{tap accept_n}}}
lappend logic {clipped SDFHx1 {D {role clipped_next}} clk {{role clipped_set_n} {role clipped_clear}}}
lappend logic {clipped_next AOI22x1 {A1 {role clipped} A2 {role clipped_set_n} B1 {role clipped_clear} B2 {role clipped_clear}}}
lappend logic {clipped_true INVx2 {A {role clipped}} {} {{role clipped} {net data5}}}
lappend logic {rdata5 AO22x1 {A1 {net data5} A2 {net data5} B1 {tap status_select} B2 {role clipped_true}}}
lappend logic {rdata4 AO22x1 {A1 {net data4} A2 {net data4} B1 {tap id_decode} B2 {register u_registers.waiting}}}

# spares chosen near the points that they join
set output_changes {}
foreach entry $logic {
    lassign $entry role kind pins clock anchors
    if {![llength $anchors]} {
        set anchors [dict values $pins]
    }
    set points [lmap source $anchors { source_point $source }]
    if {$role in {rdata4 rdata5}} {
        lappend points [source_point [list net data[string index $role end]]]
    }
    set inst [choose $role $kind $points $clock]
    puts "eco: $role on [$inst getName] at ([um [lindex [center $inst] 0]], [um [lindex [center $inst] 1]]) um, window [window_of [center $inst]]"
    if {$kind ne "SDFHx1"} {
        set net [odb::dbNet_create $block eco_$role]
        $inst setDoNotTouch 0
        [$inst findITerm Y] connect $net
        $inst setDoNotTouch 1
        lappend output_changes "connect [$inst getName]/Y to [$net getName]"
    }
}

# wiring
# The mark of a used spare and of its tie net is lifted while they are wired and set again
# after. Only the tie pins of a used spare leave their nets, and a flop keeps its clock,
# scan enable and scan hop.
set changes $output_changes
foreach entry $logic {
    lassign $entry role kind pins
    set inst [dict get $role_inst $role]
    $inst setDoNotTouch 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
            $net setDoNotTouch 0
            $term disconnect
            $net setDoNotTouch 1
            lappend changes "disconnect [$inst getName]/[[$term getMTerm] getName] from [$net getName]"
        }
    }
    foreach {pin source} $pins {
        set net [source_net $source [center $inst]]
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            fail "[$inst getName] has no pin $pin"
        }
        $term connect $net
        lappend changes "connect [$inst getName]/$pin to [$net getName]"
    }
    $inst setDoNotTouch 1
}
foreach bit {4 5} {
    set gate [$named_sink(data$bit) getInst]
    set net [$block findNet eco_rdata$bit]
    foreach pin {A2 A3} {
        [$gate findITerm $pin] disconnect
        lappend changes "disconnect [$gate getName]/$pin from [$named_net(data$bit) getName]"
        [$gate findITerm $pin] connect $net
        lappend changes "connect [$gate getName]/$pin to [$net getName]"
    }
}

# nothing added, removed, moved or resized
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] ||
        [dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        fail "$name was added, moved or resized"
    }
    incr count
}
if {$count != [dict size $start_places]} {
    fail "[expr {[dict size $start_places] - $count}] cells were removed"
}

# every input of a used spare is driven, and every new net has a driver and a load
foreach role [dict keys $role_inst] {
    set inst [dict get $role_inst $role]
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] eq "NULL"} {
            fail "[$inst getName]/[[$term getMTerm] getName] is open"
        }
    }
}

# nets whose pins changed lose their wires
set edited {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
        continue
    }
    if {[driver_of $net] eq "NULL" || [llength [$net getITerms]] < 2} {
        fail "net $name lacks a driver or a load"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set box [$net getTermBBox]
    lappend edited [list $name [um [expr {[$box dx] + [$box dy]}]]]
}

# change list
set list [open $dir/change_list.txt w]
puts $list "spares used: [dict size $used]"
foreach entry $logic {
    set role [lindex $entry 0]
    set inst [dict get $role_inst $role]
    lassign [center $inst] x y
    puts $list "  [$inst getName] [[$inst getMaster] getName] $role ([um $x], [um $y]) um, window [window_of [list $x $y]]"
}
puts $list "pins disconnected and connected: [llength $changes]"
foreach change $changes {
    puts $list "  $change"
}
puts $list "nets edited: [llength $edited] (name, half perimeter of the pins in um)"
foreach entry $edited {
    puts $list "  [join $entry { }]"
}
close $list
puts "eco: [dict size $used] spares used, [llength $changes] pin changes, [llength $edited] nets edited"

# the rtl's register that each used flop stands for, for the equivalence job
set rtl_names {pair_saturated0 u_datapath.pair_saturated[0] pair_saturated1 u_datapath.pair_saturated[1]
    pair_saturated2 u_datapath.pair_saturated[2] pair_saturated3 u_datapath.pair_saturated[3]
    window_write u_monitor.u_capture.window_write window_taken u_monitor.u_capture.window_taken
    clipped u_monitor.u_capture.clipped}
set names_file [open $dir/register_names.txt w]
dict for {role name} $rtl_names {
    puts $names_file "[[dict get $role_inst $role] getName] $name"
}
close $names_file

set edited_file [open $dir/edited_nets.txt w]
puts $edited_file [join [lmap entry $edited { lindex $entry 0 }] "\n"]
close $edited_file

write_db $dir/patched.odb
write_def $dir/patched.def
