# tclsh tests/scan/scan_chains.tcl DEF OUTPUT
# Traces every scan chain of a placed or routed DEF from scan_in to scan_out and writes
# its clock, length and output polarity for the shift testbench.

lassign $argv def_file output
if {$def_file eq "" || $output eq ""} {
    puts stderr "usage: tclsh tests/scan/scan_chains.tcl DEF OUTPUT"
    exit 2
}

proc fail {message} {
    puts stderr "scan_chains: $message"
    exit 1
}

# components and net connections
# Only the connection list of a net is kept, which ends at its first '+'.
set channel [open $def_file]
set section ""
set statement ""
set in_connections 0
while {[gets $channel line] >= 0} {
    if {[regexp {^(COMPONENTS|NETS) } $line -> section]} {
        continue
    }
    if {[regexp {^END (COMPONENTS|NETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq "COMPONENTS"} {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> inst master]} {
            set master_of($inst) $master
        }
    } elseif {$section eq "NETS"} {
        if {[regexp {^\s*-\s+(\S+)(.*)$} $line -> net rest]} {
            set statement $rest
            set in_connections 1
        } elseif {$in_connections} {
            append statement " " $line
        }
        if {$in_connections && [regexp {^([^+;]*)[+;]} $statement -> connections]} {
            set in_connections 0
            foreach {-> inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $connections] {
                lappend connections_of($net) [list $inst $pin]
                set net_of($inst,$pin) $net
            }
        }
    }
}
close $channel
if {![array size master_of] || ![array size connections_of]} {
    fail "no components or nets in $def_file"
}

proc master {inst} {
    return [expr {[info exists ::master_of($inst)] ? $::master_of($inst) : ""}]
}

proc net_at {inst pin} {
    return [expr {[info exists ::net_of($inst,$pin)] ? $::net_of($inst,$pin) : ""}]
}

# scan inputs and scan_out ports reached from a net, through buffers, inverters and output gates
proc loads {net inversions} {
    set found {}
    if {$net eq "" || ![info exists ::connections_of($net)]} {
        return $found
    }
    foreach connection $::connections_of($net) {
        lassign $connection inst pin
        set cell [master $inst]
        if {$inst eq "PIN" && [string match scan_out* $pin]} {
            lappend found [list port $pin $inversions]
        } elseif {[string match SDFH* $cell] && $pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
            lappend found {*}[loads [net_at $inst Y] $inversions]
        } elseif {[string match INV* $cell] && $pin eq "A"} {
            lappend found {*}[loads [net_at $inst Y] [expr {$inversions + 1}]]
        } elseif {[regexp {^scan_out_(gate|buffer)_} $inst] && $pin eq "A"} {
            # output gate, open while scan_en is high
            lappend found {*}[loads [net_at $inst Y] $inversions]
        }
    }
    return $found
}

# clock port of a net, back through buffers, inverters and clock gates
proc clock_root {net {depth 0}} {
    if {$net eq "" || $depth > 64} {
        return ""
    }
    if {[info exists ::root_of($net)]} {
        return $::root_of($net)
    }
    set root ""
    foreach connection $::connections_of($net) {
        lassign $connection driver pin
        set cell [master $driver]
        if {$driver eq "PIN"} {
            set root $pin
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell] && $pin eq "Y"} {
            set root [clock_root [net_at $driver A] [expr {$depth + 1}]]
        } elseif {[string match ICG* $cell] && $pin eq "GCLK"} {
            set root [clock_root [net_at $driver CLK] [expr {$depth + 1}]]
        }
        if {$root ne ""} {
            break
        }
    }
    set ::root_of($net) $root
    return $root
}

set ports [lsort -dictionary [lmap pin [array names net_of PIN,scan_in*] { lindex [split $pin ,] 1 }]]
if {![llength $ports]} {
    fail "no scan_in ports in $def_file"
}

set report [open $output.new w]
puts $report "chain\tclock\tflops\tinversions\tfirst\tlast"
set total 0
foreach port $ports {
    regexp {\[(\d+)\]} $port -> index
    set net $net_of(PIN,$port)
    set chain {}
    set inversions 0
    set clocks {}
    array unset visited
    while 1 {
        set next [loads $net $inversions]
        if {[llength $next] != 1} {
            fail "chain $index: [llength $next] scan loads after [llength $chain] flops on net $net"
        }
        lassign [lindex $next 0] kind name inversions
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$index\]"} {
                fail "chain $index ends on $name"
            }
            break
        }
        if {[info exists visited($name)]} {
            fail "chain $index loops at $name"
        }
        set visited($name) 1
        lappend chain $name
        incr inversions
        set clock [clock_root [net_at $name CLK]]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set net [net_at $name QN]
    }
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        fail "chain $index is not within one clock: [join $clocks ,]"
    }
    puts $report [join [list $index [lindex $clocks 0] [llength $chain] $inversions [lindex $chain 0] [lindex $chain end]] \t]
    incr total [llength $chain]
}
close $report
file rename -force $output.new $output
puts "scan_chains: [llength $ports] chains, $total flops, from $def_file"
