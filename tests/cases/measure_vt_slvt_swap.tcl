# ----------------------------------------------------------------------
# measure_vt_slvt_swap.tcl
# Every third standard cell swapped to its SLVT twin
# ----------------------------------------------------------------------

read_lef -library $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef

set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[incr count] % 3} continue
    set twin [[ord::get_db] findMaster [regsub {_(R|L)$} [$master getName] _SL]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "case: $swapped cells swapped to SLVT"
