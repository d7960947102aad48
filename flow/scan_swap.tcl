source flow/settings.tcl
set out $::env(STAGE_OUT)

read_kit
read_db $::env(STAGE_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set raw_reset [[$block findBTerm core_rst_n] getNet]

# The synchronizer's flops are cleared by the raw reset pin. They stay out of the chains,
# since test_mode bypasses them and a chain must not end on a first synchronizer stage.
proc on_raw_reset {inst} {
    set pin [$inst findITerm RESET_B]
    expr {$pin ne "NULL" && [$pin getNet] eq $::raw_reset}
}
proc excluded {inst} {
    if {[on_raw_reset $inst]} { return 1 }
    foreach pattern $::scan_exclude {
        if {[regexp -- $pattern [string map {\\ {}} [$inst getName]]]} { return 1 }
    }
    return 0
}

# SWAP
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists scan_twin($master)]} continue
    if {[excluded $inst]} {
        lappend kept [$inst getName]
        continue
    }

    # The scan twin has two more pins, so the flop is made anew under its own name.
    set name [$inst getName]
    set pins {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} { lappend pins [[$pin getMTerm] getName] [$pin getNet] }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master)] $name]
    foreach {pin net} $pins { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

# CLOCK GATES
# Synthesis ties the test enable of its bank gates low. Every gate takes scan_en instead, so
# that shift opens the whole clock tree. A test enable on anything but a tie-low cell would
# change the function, so it stops the stage, as does a gate cell without a test enable.
set gate_master sg13g2_slgcp_1
set connected 0
set already 0
set released {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_lgcp_* $master]} {
        error "clock gate [$inst getName] ($master) has no test enable"
    }
    if {$master ne $gate_master} continue
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    if {$net eq $scan_enable} {
        incr already
        continue
    }
    if {$net ne "NULL"} {
        set drivers [lmap driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            [[$driver getInst] getMaster] getName
        }]
        if {[llength [$net getBTerms]] || $drivers ne "sg13g2_tielo"} {
            error "clock gate [$inst getName] has its test enable on [$net getName], not on a tie-low cell"
        }
        $pin disconnect
        lappend released $net
    }
    $pin connect $scan_enable
    incr connected
}

# A tie cell goes with its net once nothing reads it.
set ties_removed 0
foreach net [lsort -unique $released] {
    set readers [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} continue; set pin }]
    if {[llength $readers]} continue
    foreach pin [$net getITerms] {
        odb::dbInst_destroy [$pin getInst]
        incr ties_removed
    }
    odb::dbNet_destroy $net
}

set report [open $out/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "gates_connected $connected"
puts $report "gates_already $already"
puts $report "ties_removed $ties_removed"
puts $report "kept [llength $kept]"
foreach name $kept { puts $report "  $name" }
close $report
puts "Scan: $swapped flops swapped, [llength $kept] kept plain"
puts "Scan: test enables of $connected clock gates connected to scan_en, $already there already,\
    $ties_removed tie cells removed"

write_db $out/scan_swap.odb
write_def $out/scan_swap.def
