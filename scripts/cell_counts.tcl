# tclsh scripts/cell_counts.tcl NETLIST
# Counts the standard cells of a flat ASAP7 netlist by unit, with their area, flops and threshold mix.

set netlist [lindex $argv 0]
if {$netlist eq "" || ![file exists $netlist]} {
    puts stderr "usage: tclsh scripts/cell_counts.tcl NETLIST"
    exit 2
}

# cell areas from the slow-corner views
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [glob $lib_dir/asap7sc7p5t_*_SS_nldm_*.lib* $lib_dir/fakeram_*.lib]
foreach library $libraries {
    set channel [open $library rb]
    if {[string match *.gz $library]} { zlib push gunzip $channel }
    fconfigure $channel -translation auto
    set cell ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
        } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            set area($cell) $value
            set cell ""
        }
    }
    close $channel
}

# units by instance path
proc unit_of {instance} {
    switch -glob -- $instance {
        u_datapath.* { return datapath }
        u_monitor.u_west_bank.* { return "west correlator bank" }
        u_monitor.u_east_bank.* { return "east correlator bank" }
        u_monitor.* { return capture }
        default { return control }
    }
}
set units {datapath capture "west correlator bank" "east correlator bank" control}
foreach unit [concat $units total] {
    foreach figure {cells buffers flops gates slvt area scan_area} { set count($unit,$figure) 0 }
}

# instances
set channel [open $netlist]
set macros 0
set macro_area 0.0
set unknown {}
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?([^\s(]+)\s*\(} $line -> cell instance]} continue
    if {$cell in {module input output inout wire assign}} continue
    if {![info exists area($cell)]} {
        lappend unknown $cell
        continue
    }
    if {[string match fakeram_* $cell]} {
        incr macros
        set macro_area [expr {$macro_area + $area($cell)}]
        continue
    }
    set scan_area $area($cell)
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $cell -> drive vt]} {
        set twin SDFHx${drive}_ASAP7_75t_$vt
        if {[info exists area($twin)]} { set scan_area $area($twin) }
    }
    foreach unit [list [unit_of $instance] total] {
        incr count($unit,cells)
        if {[regexp {^(BUF|HB|TIE)} $cell]} { incr count($unit,buffers) }
        if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} { incr count($unit,flops) }
        if {[string match ICG* $cell]} { incr count($unit,gates) }
        if {[string match *_ASAP7_75t_SL $cell]} { incr count($unit,slvt) }
        set count($unit,area) [expr {$count($unit,area) + $area($cell)}]
        set count($unit,scan_area) [expr {$count($unit,scan_area) + $scan_area}]
    }
}
close $channel
if {[llength $unknown]} {
    puts stderr "cells without a Liberty view: [lsort -unique $unknown]"
    exit 1
}

# table
set format "%-22s %8s %8s %7s %6s %6s %10s %10s"
puts [format $format unit cells logic flops gates slvt "area um2" "scan um2"]
foreach unit [concat $units total] {
    puts [format $format $unit $count($unit,cells) [expr {$count($unit,cells) - $count($unit,buffers)}] \
        $count($unit,flops) $count($unit,gates) $count($unit,slvt) \
        [format %.1f $count($unit,area)] [format %.1f $count($unit,scan_area)]]
}
puts ""
puts [format "macros %d, %.1f um2" $macros $macro_area]
puts [format "slvt share %.1f%% of cells" [expr {100.0 * $count(total,slvt) / max(1, $count(total,cells))}]]
