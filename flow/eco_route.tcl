set design $::env(DESIGN_NAME)
set dir $::env(FLOW_DIR)/eco

# a scratch copy of the edited layout, read from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $dir/patched.def
set block [ord::get_db_block]

set edited_file [open $dir/edited_nets.txt]
set edited [dict create]
foreach name [split [string trim [read $edited_file]] "\n"] {
    dict set edited $name 1
}
close $edited_file

# every other net is held as fixed wiring
# Its wires become special wires of the same shapes, so the router routes only the edited
# nets and can move nothing else.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $edited [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net FIXED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held, [dict size $edited] nets to route"

# routes of the edited nets
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $dir/congestion.rpt -verbose
detailed_route -output_drc $dir/route_drc.rpt -verbose 1

# every edited net is routed
set open {}
dict for {name _} $edited {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend open $name
    }
}
if {[llength $open]} {
    error "eco_route: [llength $open] edited nets without wires, such as [lrange $open 0 2]"
}
write_def $dir/routed_nets.def
