# OUTPUT REGISTERS AT THEIR PINS
# A flip-flop whose Q drives an output port, directly or through buffers and inverter pairs, is moved to the core's edge beside that
# pin, because the pair's output budget leaves about 0.65 ns from its clock pin to the port.
# Later stages legalize it there, and the tree clocks it early. With a list of ports the flops
# of those ports alone are moved, such as the chain ends once they are stitched.
proc port_register {port} {
    set net [$port getNet]
    for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {![llength $driver]} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$driver getMTerm] getName] eq "Q" && [string match sg13g2_*df* $master]} { return $inst }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { return {} }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc place_at_pins {ports} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set moved 0
    foreach port $ports {
        set inst [port_register $port]
        if {![llength $inst]} continue
        set pin [lindex [$port getBPins] 0]
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
        $inst setLocation $x $y
        $inst setPlacementStatus $::port_register_status
        incr moved
    }
    return $moved
}

if {![info exists port_register_patterns]} {
    set port_register_patterns {out_* cfg_out_* epoch_out*}
}
if {![info exists port_register_status]} {
    set port_register_status PLACED
}
set ports {}
foreach port [[ord::get_db_block] getBTerms] {
    foreach pattern $port_register_patterns {
        if {[string match $pattern [$port getName]]} { lappend ports $port; break }
    }
}
puts "Port registers: [place_at_pins $ports] flip-flops moved to their pins ($port_register_patterns)"
