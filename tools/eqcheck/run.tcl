# tclsh tools/eqcheck/run.tcl -work DIR -synth DIR -netlist FILE [-scan -width N -sources {FILES}] [-rename FILE] [-threads N] [-wall S]
# Proves a netlist equal to the rtl reference that synthesis wrote, with its stages as hints.
# With -scan the netlist holds stitched chains: scan_en is held low and scan_out is taken off both sides.
# -rename gives registers of the netlist the names of the rtl's, one 'netlist_name rtl_name' a line,
# for flops of an ECO that keep the names of the spare cells that they were made from.

set top peterhead_dpd
set threads 4
set wall 3600
set scan 0
set width 8
set sources {}
set rename ""
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -work { set work [lindex $argv [incr i]] }
        -synth { set synth [lindex $argv [incr i]] }
        -netlist { set netlist [lindex $argv [incr i]] }
        -threads { set threads [lindex $argv [incr i]] }
        -wall { set wall [lindex $argv [incr i]] }
        -width { set width [lindex $argv [incr i]] }
        -sources { set sources [lindex $argv [incr i]] }
        -scan { set scan 1 }
        -rename { set rename [lindex $argv [incr i]] }
        default { puts stderr "unknown argument $word"; exit 5 }
    }
}

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real folder with its inputs one folder below
file mkdir $work
set work [exec realpath $work]
file delete -force $work/in
file mkdir $work/in

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]]
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib

# reference and netlist
if {$scan} {
    set arguments [list --top $top -G CORR_WIDTH=$width --remove-port scan_out -o $work/in/reference.v]
    foreach library $libraries { lappend arguments --lib $library }
    exec gatesyn ref {*}$arguments {*}$sources 2>@stderr
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    regsub {,\s*scan_out\s*\)\s*;} $text ");" text
    regsub {\n(\s*)output(\s*\[15:0\]\s*scan_out\s*;)} $text "\n\\1wire\\2" text
    if {$rename ne ""} {
        set names [open $rename]
        foreach line [split [read $names] "\n"] {
            if {[llength $line] != 2} {
                continue
            }
            lassign $line from to
            if {[regsub -all "(\\s)[string map {. \\. [ \\[ ] \\] $ \\$} $from](\\s+\\()" $text "\\1\\\\$to \\2" text] != 1} {
                puts stderr "rename: $from is not one instance of the netlist"
                exit 5
            }
        }
        close $names
    }
    set channel [open $work/in/netlist.v w]
    puts -nonewline $channel $text
    close $channel
} else {
    file copy $synth/reference/$top.v $work/in/reference.v
    file copy $synth/reference/$top.v.boxes $work/in/reference.v.boxes
    file copy $netlist $work/in/netlist.v
}
file copy $synth/stages $work/in/stages

# job
set quoted [lmap library $libraries { string cat ' $library ' }]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
# the reference holds x where an index can pass the end of a word, which any value may match
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'aclk'\]"
# two clocks: pulses on clocks and clears are left to timing and the crossing check
puts $job "control_rule: off"
if {$scan} {
    puts $job "constants: {scan_en: 0}"
}
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# only exit 0 is a pass
cd $work
set start [clock seconds]
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
set code 0
if {$status} {
    set code 5
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} { set code [lindex [dict get $options -errorcode] 2] }
}
puts "eqcheck exit $code after [expr {[clock seconds] - $start}] s in $work"
exit $code
