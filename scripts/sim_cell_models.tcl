# tclsh scripts/sim_cell_models.tcl OUTPUT
# Writes the kit's behavioural cell models for every threshold into one run-time file.

set output [lindex $argv 0]
if {$output eq ""} {
    puts stderr "usage: tclsh scripts/sim_cell_models.tcl OUTPUT"
    exit 2
}

# The platform ships the models for RVT only. The function does not depend on the
# threshold, so each module is written once for each of L, R and SL.
set model_dir $env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set sources [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_*.v]]
lappend sources $model_dir/empty.v
if {[llength $sources] < 6} {
    puts stderr "sim_cell_models: models missing in $model_dir"
    exit 1
}

set text ""
foreach source $sources {
    set channel [open $source]
    append text [read $channel] "\n"
    close $channel
}

# A flop's output gets 10 ps so that every zero-delay branch of a clock, gated or
# buffered, has settled before any flop that it feeds changes.
set text [regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $text {\1buf #(0.01) (\2, \3);}]
if {[regexp -all -line {buf #\(0\.01\)} $text] < 20} {
    puts stderr "sim_cell_models: flop outputs not found"
    exit 1
}

set file [open $output.new w]
foreach threshold {R L SL} {
    puts $file [string map [list _ASAP7_75t_R _ASAP7_75t_$threshold] $text]
}
close $file
file rename -force $output.new $output

set count [regexp -all -line {^module } $text]
puts "sim_cell_models: $count cells for each of L, R and SL in $output"
