read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set corner $::env(MAPPER_CORNER)
foreach lib $::env(MAPPER_LIBS) {
    read_liberty $lib
}
read_def $::env(MAPPER_DEF)
set ::clock_tree_built 1
read_sdc $::env(MAPPER_SDC)
read_spef $::env(MAPPER_SPEF)

# nets of a path, from its end back to the launching register
proc path_nets {path_end} {
    set nets {}
    foreach pin [[$path_end path] pins] {
        if {[sta::is_clock $pin]} {
            break
        }
        set net [$pin net]
        if {$net ne "NULL"} {
            lappend nets [get_full_name $net]
        }
    }
    return [lsort -unique $nets]
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

# worst path into every end of each group
# The ends are data pins, so that the scan chain's hops from one bank to the next stay out.
set groups {
    {"s5_code to position_bits" {get_cells u_datapath.u_lane*.s5_code*} {get_pins u_datapath.u_mapper.position_bits*/D}}
    {"position_bits to output_bits" {get_cells u_datapath.u_mapper.position_bits*} {get_pins u_datapath.u_mapper.output_bits*/D}}
    {"output_bits to dac_cell" {get_cells u_datapath.u_mapper.output_bits*} {get_ports dac_cell*}}
}
set all_nets {}
foreach group $groups {
    lassign $group label from to
    set from [eval $from]
    set to [eval $to]
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "mapper report: no path for $label"
    }
    set slacks {}
    set nets_of_paths {}
    foreach end $ends {
        lappend slacks [sta::time_sta_ui [$end slack]]
        set nets [path_nets $end]
        lappend nets_of_paths $nets
        lappend all_nets {*}$nets
    }
    set count [llength $ends]

    # a new search frees the path ends of the last one
    set hold_ends [find_timing_paths -from $from -to $to -path_delay min -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $hold_ends] != $count} {
        error "mapper report: $count setup and [llength $hold_ends] hold paths for $label"
    }
    set hold_slacks [lmap end $hold_ends { sta::time_sta_ui [$end slack] }]
    dict set found $label [list [llength $from] $count [tcl::mathfunc::min {*}$slacks] \
        [tcl::mathfunc::min {*}$hold_slacks] $nets_of_paths]
}

# routed length of every net, from the detailed route in the DEF
set length_file [file rootname $::env(MAPPER_REPORT)]_wire.csv
report_wire_length -net [lsort -unique $all_nets] -detailed_route -file $length_file
set lengths {}
set text [open $length_file]
foreach line [split [read $text] "\n"] {
    if {[regexp {^drt: (\S+) ([0-9.eE+-]+) } $line -> net length]} {
        dict set lengths $net $length
    }
}
close $text
foreach net [lsort -unique $all_nets] {
    if {![dict exists $lengths $net]} {
        error "mapper report: no routed length for net $net"
    }
}

set report [open $::env(MAPPER_REPORT) w]
puts $report [format "mapper paths on %s with %s, %s, %s, clk %s ps" $::env(MAPPER_DEF) $::env(MAPPER_SPEF) $corner \
    $::env(MAPPER_SDC) [format %.1f [get_property [get_clocks clk] period]]]
puts $report ""
puts $report [format "%-30s %6s %5s %9s %9s %5s %10s %10s %11s %11s" \
    paths starts ends "setup ps" "hold ps" nets "net max um" "path max" "path median" "total um"]
dict for {label figures} $found {
    lassign $figures starts ends worst hold_worst nets_of_paths
    set nets [lsort -unique [concat {*}$nets_of_paths]]
    set net_lengths [lmap net $nets { dict get $lengths $net }]
    set path_lengths [lmap path_nets $nets_of_paths { tcl::mathop::+ 0.0 {*}[lmap net $path_nets { dict get $lengths $net }] }]
    puts $report [format "%-30s %6d %5d %9.1f %9.1f %5d %10.1f %10.1f %11.1f %11.1f" \
        $label $starts $ends $worst $hold_worst [llength $nets] [tcl::mathfunc::max {*}$net_lengths] \
        [tcl::mathfunc::max {*}$path_lengths] [median $path_lengths] [tcl::mathop::+ {*}$net_lengths]]
}
close $report
puts [exec cat $::env(MAPPER_REPORT)]
