# ----------------------------------------------------------------------
# equivalence_ack_ready_gate.tcl
# Wrong logic gate in front of sib_ack_ready
# ----------------------------------------------------------------------
# Walks back from the port through buffers to the first logic gate and
# gives it a master of another function with the same pins.

set block [ord::get_db_block]
set db    [ord::get_db]
set net   [[$block findBTerm sib_ack_ready] getNet]

set gate ""
for {set depth 0} {$depth < 8} {incr depth} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUF} $master]} {
        set gate $inst
        break
    }
    set net [[$inst findITerm A] getNet]
}
if {$gate eq ""} {
    error "case: no logic gate found behind sib_ack_ready"
}

set swaps {NOR2 NAND2 NAND2 NOR2 AND2 OR2 OR2 AND2 XOR2 XNOR2 XNOR2 XOR2}
if {![regexp {^([A-Z]+[0-9])(x.*)$} $master -> function rest] || ![dict exists $swaps $function]} {
    error "case: $master of [$gate getName] has no swap"
}
set wrong [$db findMaster [dict get $swaps $function]$rest]
if {$wrong eq "NULL"} {
    error "case: no master [dict get $swaps $function]$rest"
}
$gate swapMaster $wrong
puts "case: [$gate getName] changed from $master to [$wrong getName]"
