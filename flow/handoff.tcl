set design $::env(DESIGN_NAME)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)

# abstract
# Every layer that the block uses is blocked over its whole area, so the chip's router reaches
# only the pins. M8 and M9 hold the supply pins.
if {$view eq "abstract"} {
    read_db $::env(HANDOFF_DB)
    write_abstract_lef -bloat_occupied_layers $out
    exit
}

# timing model of one corner
# Each corner has a session of its own, because with several corners loaded every model
# takes the slow corner's delays.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$::env(HANDOFF_CORNER) -cell_name $design $out
