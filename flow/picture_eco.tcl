read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, without the supply grid and the other wiring
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# the used spares and the wiring of the edited nets highlighted
set used [open $::env(PICTURE_USED)]
set inside 0
foreach line [split [read $used] "\n"] {
    if {[string match "spares used:*" $line]} {
        set inside 1
    } elseif {$inside && [string match "  *" $line]} {
        select -type Inst -name [lindex $line 0] -highlight 0
    } elseif {$inside} {
        break
    }
}
close $used
set nets [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $nets]] "\n"] {
    select -type Net -name $name -highlight 1
}
close $nets

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 1200 -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    $::env(PICTURE_FILE)
exit
