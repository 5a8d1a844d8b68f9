source flow/common.tcl
read_stage pins

# taps and end caps
# Rows stop 2 um short of every macro, which is the macros' keep-out for standard cells.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 \
    -halo_width_y 2

write_stage tapcell
