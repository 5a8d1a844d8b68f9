set design $::env(DESIGN_NAME)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST_VIEW)
link_design $design
set ::clock_tree_built 1
read_sdc $::env(SDC_VIEW)
read_spef $::env(SPEF_VIEW)

# every driver with a load has its extracted wire
# Unused adder outputs (CON, SN) drive nothing and have no wire, so they are passed over.
set annotation [file rootname $::env(NETLIST_REPORT)]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set text [open $annotation]
set lines [split [read $text] "\n"]
close $text
if {![llength [lsearch -all -regexp $lines {^Found \d+ unannotated drivers}]]} {
    puts "netlist view: FAIL, no annotation summary"
    exit 1
}
set missing {}
foreach line $lines {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    puts "netlist view: FAIL, [llength $missing] drivers with loads and no extracted wire, such as [lindex $missing 0]"
    exit 1
}

report_checks -path_delay min_max -group_path_count 1 > $::env(NETLIST_REPORT)
set figures {}
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side]
    if {![llength $ends]} {
        puts "netlist view: FAIL, no $side path"
        exit 1
    }
    set slacks [lmap end $ends { sta::time_sta_ui [$end slack] }]
    lappend figures [format "worst %s slack %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] [tcl::mathfunc::min {*}$slacks]]
}
puts "netlist view with [file tail $::env(SPEF_VIEW)] and [file tail $::env(SDC_VIEW)], SS: [join $figures {, }], every loaded driver annotated"
