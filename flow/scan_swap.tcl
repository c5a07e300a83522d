# scan flop swap, for either level

source flow/checks.tcl
read_db $env(BUILD)/3_pins.odb
source flow/libraries.tcl

# Each DFFHQNx1 becomes the SDFHx1 of the same threshold, which computes the same QN while SE is low.
# odb cannot swap masters with other pins, so the flop is rebuilt under its own name and region.
# SE joins scan_en. SI stays open until the chains are stitched by location after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives nothing" }
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(.*)$} $master -> flavour]} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
    foreach {pin net} $pins {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $flop }
    incr swapped
}
global_connect
puts "swapped $swapped flops to SDFHx1"
require_connected_supplies

write_db $env(BUILD)/4_scan.odb
write_def $env(BUILD)/4_scan.def
