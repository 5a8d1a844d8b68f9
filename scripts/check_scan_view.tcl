read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]

proc fail {message} {
    puts "scan view: FAIL, $message"
    exit 1
}

# The DEF reader resolves every flop and pin of the view against the routed DEF and stops on
# any it can't find.
if {[catch {read_def -incremental $::env(SCAN_VIEW)} message]} {
    fail "$::env(SCAN_VIEW) not read: $message"
}

set chains [[$block getDft] getScanChains]
set ports [llength [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in\[*\]} [$bterm getName]] ? $bterm : [continue]}
}]]
if {[llength $chains] != $ports} {
    fail "[llength $chains] chains for $ports scan_in ports"
}

set total 0
set partitions {}
foreach chain $chains {
    set lists {}
    foreach partition [$chain getScanPartitions] {
        dict lappend partitions [$partition getName] [$chain getName]
        lappend lists {*}[$partition getScanLists]
    }
    if {[llength $lists] != 1} {
        fail "chain [$chain getName] has [llength $lists] ordered lists"
    }
    foreach scan_inst [[lindex $lists 0] getScanInsts] {
        set name [[$scan_inst getInst] getName]
        if {[info exists chain_of($name)]} {
            fail "$name in chains $chain_of($name) and [$chain getName]"
        }
        set chain_of($name) [$chain getName]
        incr total
    }
}

# every scan flop of the layout in a chain
set outside {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" && ![info exists chain_of([$inst getName])]} {
        lappend outside [$inst getName]
    }
}
if {[llength $outside]} {
    fail "[llength $outside] scan flops of the routed DEF in no chain, such as [lindex $outside 0]"
}

set groups [lmap {name members} $partitions { expr {"$name [llength $members]"} }]
puts "scan view: [file tail $::env(SCAN_VIEW)] read with the routed DEF, [llength $chains] chains ([join $groups {, }]),\
  $total flops, every scan flop of the layout in one chain"
