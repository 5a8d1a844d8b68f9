# gatesyn tools/eco_logic.tcl -out DIR SOURCE
# maps the ECO's added logic to cells, with the same libraries and barred cells as synthesis

set out [lindex $argv 1]
set source [lindex $argv 2]
file mkdir $out
set_thread_count 1

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*]

# no port buffers: every port is a net of the routed block
set_layout_estimate -no_port_buffers
read_rtl -top dpd_saturation_logic $source
synthesize -period 400
write_netlist -flat $out/dpd_saturation_logic.v
report_cell_usage > $out/cell_usage.txt
