set usage "usage: tclsh scripts/abstract_pins.tcl ?-view LABEL? ?-against LISTING? LEF"
set label "an abstract"
set reference ""
while {[llength $argv] > 1} {
    switch -- [lindex $argv 0] {
        -view { set label [lindex $argv 1] }
        -against { set reference [lindex $argv 1] }
        default {
            puts stderr $usage
            exit 2
        }
    }
    set argv [lrange $argv 2 end]
}
if {[llength $argv] != 1} {
    puts stderr $usage
    exit 2
}
set lef [lindex $argv 0]

# words of the LEF, comments removed
set file [open $lef]
set words {}
foreach line [split [read $file] "\n"] {
    regsub {#.*$} $line "" line
    lappend words {*}[regexp -all -inline {\S+} $line]
}
close $file
set position 0
set digits 3

proc next {} {
    if {$::position >= [llength $::words]} {
        error "abstract pins: $::lef ends inside a statement"
    }
    set word [lindex $::words $::position]
    incr ::position
    return $word
}

# rest of a statement up to its semicolon
proc statement {} {
    set taken {}
    while {[set word [next]] ne ";"} {
        lappend taken $word
    }
    return $taken
}

proc number {value} {
    if {![string is double -strict $value]} {
        error "abstract pins: $value is no number"
    }
    format %.*f $::digits $value
}

# a block that is passed over, up to END and its name
proc skip {name} {
    while {!([next] eq "END" && [lindex $::words $::position] eq $name)} {}
    next
}

# shapes of a port or of the obstructions, up to their END
proc shapes {} {
    set found {}
    set layer ""
    while {[set word [next]] ne "END"} {
        set words [statement]
        switch -- $word {
            LAYER { set layer [lindex $words 0] }
            RECT {
                if {[lindex $words 0] eq "MASK"} {
                    set words [lrange $words 2 end]
                }
                lappend found "$layer [join [lmap value $words { number $value }]]"
            }
            POLYGON {
                lappend found "$layer polygon [join [lmap value $words { number $value }]]"
            }
            VIA {
                lappend found "via [lindex $words end] [join [lmap value [lrange $words 0 end-1] { number $value }]]"
            }
            default {
                lappend found "$layer [string tolower $word] [join $words]"
            }
        }
    }
    return $found
}

set outline {}
set pins {}
set other {}
set macros 0
while {$position < [llength $words]} {
    set word [next]
    switch -- $word {
        UNITS {
            while {[set word [next]] ne "END"} {
                set words_of [statement]
                if {$word eq "DATABASE" && [lindex $words_of 0] eq "MICRONS"} {
                    set digits [expr {int(ceil(log10([lindex $words_of 1])))}]
                }
                lappend other "units [string tolower $word] [join $words_of]"
            }
            next
        }
        MACRO {
            set macro [next]
            incr macros
            lappend outline "macro $macro" "origin [number 0] [number 0]"
            while {!([set word [next]] eq "END" && [lindex $words $position] eq $macro)} {
                switch -- $word {
                    CLASS { lappend outline "class [join [statement]]" }
                    ORIGIN {
                        set outline [lsearch -all -inline -not -glob $outline "origin *"]
                        lappend outline "origin [join [lmap value [statement] { number $value }]]"
                    }
                    SIZE {
                        lassign [statement] width by height
                        lappend outline "size [number $width] [number $height]"
                    }
                    PIN {
                        set pin [next]
                        set direction ""
                        set use ""
                        set geometry {}
                        while {!([set word [next]] eq "END" && [lindex $words $position] eq $pin)} {
                            switch -- $word {
                                DIRECTION { set direction [join [statement]] }
                                USE { set use [join [statement]] }
                                PORT { lappend geometry {*}[shapes] }
                                default { lappend other "pin $pin [string tolower $word] [join [statement]]" }
                            }
                        }
                        next
                        lappend pins $pin [list "pin $pin $direction $use" {*}[lmap shape $geometry { string cat "  " $shape }]]
                    }
                    OBS {
                        foreach shape [shapes] {
                            lappend other "obstruction $shape"
                        }
                    }
                    default { lappend other "[string tolower $word] [join [statement]]" }
                }
            }
            next
        }
        LIBRARY {}
        SITE - LAYER - VIA - PROPERTYDEFINITIONS {
            set name [expr {$word eq "PROPERTYDEFINITIONS" ? $word : [next]}]
            lappend other "[string tolower $word] $name"
            skip $name
        }
        END {
            if {[lindex $words $position] eq "LIBRARY"} {
                next
            } else {
                error "abstract pins: END [lindex $words $position] outside a block in $lef"
            }
        }
        default { lappend other "[string tolower $word] [join [statement]]" }
    }
}
if {$macros != 1} {
    error "abstract pins: $lef holds $macros macros, not one"
}
if {![llength [lsearch -all -glob $outline "size *"]]} {
    error "abstract pins: $lef gives no size"
}
if {![llength $pins]} {
    error "abstract pins: $lef has no pins"
}

set listing [list {*}$outline {*}[concat {*}[dict values $pins]] {*}[lmap line $other { string cat "other " $line }]]
set sum [lindex [exec sha256sum $lef] 0]

if {$reference eq ""} {
    puts "# generated by tclsh scripts/abstract_pins.tcl from $label, [file tail $lef] with SHA-256 $sum"
    puts [join $listing "\n"]
    exit 0
}

# comparison with a listing written before
set file [open $reference]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set header [lindex $lines 0]
if {![regexp {^# generated by .* with SHA-256 ([0-9a-f]{64})$} $header -> reference_sum]} {
    puts "abstract against $reference: FAIL, its first line names no view and SHA-256"
    exit 1
}
set reference_outline {}
set reference_pins {}
set reference_other {}
foreach line [lrange $lines 1 end] {
    switch -regexp -matchvar fields -- $line {
        {^pin (\S+) } {
            set pin [lindex $fields 1]
            if {[dict exists $reference_pins $pin]} {
                puts "abstract against $reference: FAIL, pin $pin is listed twice"
                exit 1
            }
            dict set reference_pins $pin [list $line]
        }
        {^  } { dict lappend reference_pins $pin $line }
        {^other (.*)$} { lappend reference_other [lindex $fields 1] }
        default { lappend reference_outline $line }
    }
}

set faults {}
foreach line $reference_outline {
    if {$line ni $outline} {
        lappend faults "outline: the reference has '$line', not in this abstract"
    }
}
foreach line $outline {
    if {$line ni $reference_outline} {
        lappend faults "outline: this abstract has '$line', not in the reference"
    }
}
set names [dict keys $pins]
set reference_names [dict keys $reference_pins]
foreach name $reference_names {
    if {![dict exists $pins $name]} {
        lappend faults "pin $name of the reference is missing"
    }
}
foreach name $names {
    if {![dict exists $reference_pins $name]} {
        lappend faults "pin $name is not in the reference"
    }
}
set common {}
foreach name $names {
    if {[dict exists $reference_pins $name]} {
        lappend common $name
    }
}
set reference_common {}
foreach name $reference_names {
    if {[dict exists $pins $name]} {
        lappend reference_common $name
    }
}
set index 0
foreach name $common reference_name $reference_common {
    incr index
    if {$name ne $reference_name} {
        lappend faults "pin order: place $index of the common pins holds $name, in the reference $reference_name"
        break
    }
}
foreach name $common {
    set mine [dict get $pins $name]
    set theirs [dict get $reference_pins $name]
    if {$mine ne $theirs} {
        lappend faults "pin $name: '[join $mine {; }]' against the reference's '[join $theirs {; }]'"
    }
}

if {[llength $faults]} {
    puts "abstract against $reference: FAIL, [llength $faults] differences in outline, pins or pin order"
    foreach fault [lrange $faults 0 29] {
        puts "  $fault"
    }
    if {[llength $faults] > 30} {
        puts "  and [expr {[llength $faults] - 30}] more"
    }
    exit 1
}

# everything else, for the record
set only_reference {}
foreach line $reference_other {
    if {$line ni $other} {
        lappend only_reference $line
    }
}
set only_here {}
foreach line $other {
    if {$line ni $reference_other} {
        lappend only_here $line
    }
}
set size [lrange [lsearch -inline -glob $outline "size *"] 1 2]
set same [expr {$sum eq $reference_sum ? "byte for byte the reference's view" : "not byte for byte the reference's view"}]
puts [format "abstract against %s: outline %s x %s um and %d pins in the same order, each with the same direction, use, layers and rectangles; %s; other content %s" \
    $reference {*}$size [llength $names] $same \
    [expr {[llength $only_reference] + [llength $only_here] ? "differs in [expr {[llength $only_reference] + [llength $only_here]}] lines" : "the same"}]]
foreach line $only_reference {
    puts "  only in the reference: $line"
}
foreach line $only_here {
    puts "  only in this abstract: $line"
}
