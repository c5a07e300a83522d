# placed lane netlist for the equivalence check, without scan outputs and taps

read_db $env(BUILD)/7_place.odb

# The chains exist only in layout, so the scan outputs are taken off both sides of the check.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {![string match {scan_out*} [$term getName]]} continue
    $term disconnect
    odb::dbBTerm_destroy $term
}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
write_verilog $env(NETLIST)
