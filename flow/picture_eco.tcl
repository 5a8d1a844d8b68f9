read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the ECO's cells and nets over the dimmed release 1.0 layout
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[string match eco_* [$net getName]]} {
        gui::highlight_net [$net getName] 0
    }
}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]] || [string match *saturation* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 1
    }
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -width 1200 -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    $::env(PICTURE_FILE)
exit
