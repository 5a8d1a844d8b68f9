source flow/common.tcl
read_stage tapcell

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap pitches, from the static drop estimated after placement
# The keep-outs remove the straps along a channel's edges, so at M5 pitches of 10.8 and
# 7.2 um the rows of a lane channel (9.4 um wide) were fed from one side, and VSS dropped
# 1.8 % and 2.4 % at the top of a channel at 0.25 activity. At 5.4 um every channel has
# both nets inside it and the worst drop is 1.1 %. M6 and M8 at 21.6 um let VDD drop
# 4.3 %, so they stay at 10.8 um.
set m5_pitch 5.4
set m6_pitch 10.8
set m9_pitch 21.6

# core grid
# M6 and M8 run in the same direction, so every M8 strap lies over an M6 strap of its net
# and joins it by via stacks through M7, which keeps M7 free of supply wires. Both layers
# pair VDD and VSS half a pitch apart, centred on the same lines. A stack along the whole
# strap left an M7 bar the length of the core (M7.W.2), blocked every M7 track it crossed
# and put the wide V6 cuts 34 nm apart (V6.S.1). The stacks are split into single cuts every
# 0.5 um, each with an M7 pad of 32 x 54 nm, and the wide-cut via rule is not used, since its
# pads are only 32 nm tall (M7.W.5).
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $m5_pitch \
    -spacing [expr {$m5_pitch / 2 - 0.12}] -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $m6_pitch \
    -spacing [expr {$m6_pitch / 2 - 0.288}] -offset [expr {2.0 - 0.144}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $m6_pitch \
    -spacing [expr {$m6_pitch / 2 - 1.6}] -offset [expr {2.0 - 0.8}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2 - 1.6}] -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch 0.078 -split_cuts {M7 0.5} -dont_use_vias {.*widePWR.*}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# The fakeram supply pins are M4 bars across the macro, so M5 straps over each macro
# cross all of them and carry their current up to the core grid's M6.
define_pdn_grid -name memories -macro -cells {fakeram_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid memories -layer M5 -width 0.12 -pitch 4.32 -spacing 2.04 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

write_stage pdn
