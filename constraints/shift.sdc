# scan shift mode, times in ps and loads in fF

# clocks
# both clocks shift at 200 MHz with their rising edges together, so chains and the
# few paths between the two clocks are timed as one synchronous system
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name aclk -period 5000 -waveform {0 2500} [get_ports aclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# clock slew on every pin of the tree, the specification's limit at TT, held at every corner
set_max_transition 60 -clock_path [all_clocks]

# scan enable held high for the whole shift, which selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAMs have a typical view only, read at every corner, so their cell delays get 10 % either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival aclk]

# scan chain ports, on both clocks because a chain may lie in either domain
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max 2000 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_input_delay {*}$control_clock -max 2000 -add_delay $scan_inputs
set_input_delay {*}$control_clock -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_clock -max 2000 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
set_output_delay {*}$control_clock -max 2000 -add_delay $scan_outputs
set_output_delay {*}$control_clock -min 0 -add_delay $scan_outputs

# functional ports of the core clock
set core_inputs [get_ports {duc_data[*] duc_valid obs_data[*] obs_valid mute}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set dac [get_ports {dac_cell[*]}]
set_output_delay {*}$core_clock -max 2000 $dac
set_output_delay {*}$core_clock -min 0 $dac

# axi4-lite slave
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$control_clock -max 2000 $axi_inputs
set_input_delay {*}$control_clock -min 0 $axi_inputs
set_output_delay {*}$control_clock -max 2000 $axi_outputs
set_output_delay {*}$control_clock -min 0 $axi_outputs

# resets
# rst_n and aresetn are asynchronous and reach only the reset synchronizers. The bound of one
# core period of the grade (CORE_PERIOD, ps), as in functional mode, keeps their wire short at any clock.
set resets [get_ports {rst_n aresetn}]
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from $resets
# a synchronizer takes the release at any phase, so the resets carry no hold or removal check
set_false_path -hold -from $resets
