read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)
set design $::env(DESIGN_NAME)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "abstract: no macro $design in $::env(ABSTRACT_LEF)"
}

# port bits of the rtl top, as listed by portlist
# A port of width one is taken as a scalar, as every one-bit port of the top is declared.
set expected {}
set ports [open $::env(RTL_PORTS)]
foreach line [split [read $ports] "\n"] {
    if {![regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction high low name]} {
        continue
    }
    set type [string toupper $direction]
    if {$high == 0 && $low == 0} {
        dict set expected $name $type
        continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set expected "$name\[$bit\]" $type
    }
}
close $ports
if {![dict size $expected]} {
    error "abstract: no ports read from $::env(RTL_PORTS)"
}

# outline of the routed die
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set def [open $::env(ROUTED_DEF)]
set die {}
while {[gets $def line] >= 0} {
    if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $line -> die_width die_height]} {
        set die [list $die_width $die_height]
        break
    }
    if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_dbu] && $def_dbu != $dbu} {
        error "abstract: $::env(ROUTED_DEF) has $def_dbu units a micron, the abstract $dbu"
    }
}
close $def
if {![llength $die]} {
    error "abstract: no rectangular DIEAREA at the origin in $::env(ROUTED_DEF)"
}
set faults {}
if {$width != [lindex $die 0] || $height != [lindex $die 1]} {
    lappend faults [format "size %.3f x %.3f um, die %.3f x %.3f um" [expr {$width / double($dbu)}] \
        [expr {$height / double($dbu)}] [expr {[lindex $die 0] / double($dbu)}] [expr {[lindex $die 1] / double($dbu)}]]
}

# edge and layers of each signal pin, first match wins
set pin_rules {
    dac_cell* south {M5}
    duc_* north {M5}
    * west {M4 M6}
}

proc edges_touched {box width height} {
    set edges {}
    if {[$box xMin] == 0} { lappend edges west }
    if {[$box xMax] == $width} { lappend edges east }
    if {[$box yMin] == 0} { lappend edges south }
    if {[$box yMax] == $height} { lappend edges north }
    return $edges
}

# pins of the abstract
set signals {}
set supplies {}
set dac_x {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set edges {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            lappend edges {*}[edges_touched $box $width $height]
            if {[regexp {^dac_cell\[(\d+)\]$} $name -> bit]} {
                dict set dac_x $bit [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set layers [lsort -unique $layers]
    set edges [lsort -unique $edges]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [list [$mterm getSigType] $layers]
        continue
    }
    dict set signals $name [$mterm getIoType]
    if {![llength $layers]} {
        lappend faults "$name has no shape"
        continue
    }
    foreach {pattern side allowed} $pin_rules {
        if {[string match $pattern $name]} {
            break
        }
    }
    if {$edges ne $side} {
        lappend faults "$name touches [expr {[llength $edges] ? [join $edges { and }] : {no edge}}], not the $side edge"
    }
    foreach layer $layers {
        if {$layer ni $allowed} {
            lappend faults "$name lies on $layer, not [join $allowed { or }]"
        }
    }
}

# dac cells west to east in bit order
set previous {}
foreach bit [lsort -integer [dict keys $dac_x]] {
    if {$previous ne "" && [dict get $dac_x $bit] <= [dict get $dac_x $previous]} {
        lappend faults "dac_cell\[$bit\] is not east of dac_cell\[$previous\]"
    }
    set previous $bit
}

dict for {name type} $expected {
    if {![dict exists $signals $name]} {
        lappend faults "port $name has no pin"
    } elseif {[dict get $signals $name] ne $type} {
        lappend faults "$name is [dict get $signals $name] in the abstract and $type in the rtl"
    }
}
dict for {name type} $signals {
    if {![dict exists $expected $name]} {
        lappend faults "pin $name is no port of the rtl"
    }
}

# supply pins on the top straps only
foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name]} {
        lappend faults "no supply pin $name"
        continue
    }
    lassign [dict get $supplies $name] sig_type layers
    if {$sig_type ne $type || $layers ne {M8 M9}} {
        lappend faults "$name is $sig_type on $layers, not $type on M8 and M9"
    }
}
if {[dict size $supplies] != 2} {
    lappend faults "supply pins [dict keys $supplies], not VDD and VSS"
}

# obstructions over the whole outline on every signal layer
proc covers {boxes width height} {
    set xs [list 0 $width]
    set ys [list 0 $height]
    foreach box $boxes {
        lappend xs {*}[lmap x [list [$box xMin] [$box xMax]] { expr {min(max($x, 0), $width)} }]
        lappend ys {*}[lmap y [list [$box yMin] [$box yMax]] { expr {min(max($y, 0), $height)} }]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            set inside 0
            foreach box $boxes {
                if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

set blocked {}
foreach box [$master getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] $box
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $blocked $layer]} {
        lappend faults "no obstruction on $layer"
    } elseif {![covers [dict get $blocked $layer] $width $height]} {
        lappend faults "the obstruction on $layer leaves part of the block open"
    }
}

if {[llength $faults]} {
    puts "abstract: FAIL, [llength $faults] faults"
    foreach fault $faults {
        puts "  $fault"
    }
    exit 1
}
lassign [dict get $supplies VDD] type vdd_layers
puts [format "abstract: %s %.2f x %.2f um as the routed die, %d signal pins equal the %d port bits of the rtl, each on its edge and layer, dac_cell west to east in bit order, M1 to M7 blocked over the whole block, VDD and VSS on %s" \
    $design [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
    [dict size $signals] [dict size $expected] [join $vdd_layers " and "]]
