# functional mode, times in ps and loads in fF

# clocks
# The core period is that of the speed grade being built or signed off (CORE_PERIOD, ps):
# 813.8 at 1.2288 GHz, 678.1 at 1.47456 GHz. aclk is clk divided by two outside the block,
# with every aclk rising edge on a clk rising edge, so its period is derived as exactly twice
# the core period, both are timed together and every crossing gets one core period.
set core_period $::env(CORE_PERIOD)
set control_period [expr {2.0 * $core_period}]
create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]
create_clock -name aclk -period $control_period -waveform [list 0 $core_period] [get_ports aclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# clock slew on every pin of the tree, the specification's limit at TT, held at every corner
set_max_transition 60 -clock_path [all_clocks]

# scan enable held low in functional operation, which also leaves every clock gate to its own enable
set_case_analysis 0 [get_ports scan_en]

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

# upconverter stream
set upconverter [get_ports {duc_data[*] duc_valid}]
set_input_delay {*}$core_clock -max 365 $upconverter
set_input_delay {*}$core_clock -min 0 $upconverter

# observation stream and mute
set observation [get_ports {obs_data[*] obs_valid mute}]
set_input_delay {*}$core_clock -max 405 $observation
set_input_delay {*}$core_clock -min 0 $observation

# dac cells
set dac [get_ports {dac_cell[*]}]
set_output_delay {*}$core_clock -max 330 $dac
set_output_delay {*}$core_clock -min 0 $dac

# axi4-lite slave
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$control_clock -max 800 $axi_inputs
set_input_delay {*}$control_clock -min 0 $axi_inputs
set_output_delay {*}$control_clock -max 800 $axi_outputs
set_output_delay {*}$control_clock -min 0 $axi_outputs

# scan chain ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max 405 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 330 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# resets
# rst_n and aresetn are asynchronous and reach only the reset synchronizers. The bound of one
# core period keeps the wire short enough that an assertion lands in both clock domains within a cycle.
set resets [get_ports {rst_n aresetn}]
set_max_delay $core_period -ignore_clock_latency -from $resets
# a synchronizer takes the release at any phase, so the resets carry no hold or removal check
set_false_path -hold -from $resets
