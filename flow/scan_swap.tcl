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

set report [open $out/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
foreach name $kept { puts $report "  $name" }
close $report
puts "Scan: $swapped flops swapped, [llength $kept] kept plain"

write_db $out/scan_swap.odb
write_def $out/scan_swap.def
