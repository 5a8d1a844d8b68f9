set corners {slow fast}
source flow/common.tcl

# the ECO layout timed in scan shift, every endpoint at both corners
read_db [stage_dir eco]/$design.odb
set dir [stage_dir eco/shift]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
foreach corner $corners {
    read_spef -corner $corner [stage_dir eco]/$design.spef
}
report_clock_slack $dir {max min}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $dir/timing.rpt
