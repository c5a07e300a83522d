# repair stage of the lane's ECO, run by flow/eco_apply.tcl in place of the top's

# The ECO may add or move at most 2% of the lane's cells, and the patch alone takes most of that. Every
# cell of the base lane is held where it stands again, so that legalizing the repair's buffers moves none
# of them, and no cell is moved for shorter wires. Setup repair also leaves out its last steps, which can
# change the clock tree.
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental

# nets of the new cells
# The patch hangs new loads on reused nets, up to 64 on one AND5x1. Design repair of the nets that the new
# cells drive or read, with every other net held, comes first. Setup repair alone took 397 buffers, and 271
# after it, on the same patch.
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
}
set held [lmap net [get_nets *] { expr {[dict exists $touched [get_full_name $net]] ? [continue] : $net} }]
puts "nets of the new cells: [dict size $touched]"
set_dont_touch $held
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design {*}$::repair_design_options
set_case_analysis 0 [get_ports {scan_en scan_mode}]
unset_dont_touch $held

repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_last_gasp
repair_slow_nets 288

# The base lane keeps 2.57 ps of hold in the flow, so a margin below that pads the patch's paths alone.
repair_timing -hold -hold_margin 2 -skip_cell_moves
detailed_placement
check_placement -verbose
global_route -end_incremental
route_changes

foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
