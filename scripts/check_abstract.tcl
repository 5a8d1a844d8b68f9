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

# pins of the abstract
set faults {}
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [list [$mterm getSigType] $layers]
        continue
    }
    dict set signals $name [$mterm getIoType]
    if {![llength $layers]} {
        lappend faults "$name has no shape"
    }
    foreach layer $layers {
        if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
            lappend faults "$name lies on $layer"
        }
    }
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

if {[llength $faults]} {
    puts "abstract: FAIL, [llength $faults] faults"
    foreach fault $faults {
        puts "  $fault"
    }
    exit 1
}
lassign [dict get $supplies VDD] type vdd_layers
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "abstract: %s %.2f x %.2f um, %d signal pins equal the %d port bits of the rtl, VDD and VSS on %s" \
    $design [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [dict size $signals] [dict size $expected] [join $vdd_layers " and "]]
