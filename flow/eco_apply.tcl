# functional ECO on a routed database, from the patch of flow/eco_patch.py

source flow/checks.tcl
source flow/top_clocks.tcl
read_db $env(BASE_DB)
source flow/corners.tcl
if {[info exists env(LANE_LIB)]} {
    read_liberty -corner slow $env(LANE_LIB)
    read_liberty -corner fast $env(LANE_FAST_LIB)
}
set ::clock_tree_built 1
read_top_constraints $env(SDC)
set top_layer $env(TOP_LAYER)
set bottom_layer $env(BOTTOM_LAYER)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
source $env(PATCH)
puts "patch: $eco_summary"

set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "the database has no instance $name" }
    return $inst
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "the database has no net $name" }
    return $net
}
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# fill out, and every cell that stays keeps its place
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

# new nets and cells
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
    odb::dbNet_create $block $name
}
set added {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot create $name ($master)" }
    foreach {pin net} $pins {
        if {$net ne ""} { connect $inst $pin [find_net $net] }
    }
    lappend added $inst
}

# new registers, as scan flops
# Synthesis gives each plain flop as DFFHQNx1, whose scan twin SDFHx1 has the same D, CLK and QN.
set registers {}
foreach register $eco_registers {
    lassign $register name master pins clock
    if {![regsub {^DFFHQNx1_} $master SDFHx1_ scan_master]} { error "no scan twin for $master ($name)" }
    # The database keeps the brackets of a register's name escaped, as its netlist reader stores them. A
    # name made without the escapes looks the same in the netlist and the DEF, but a timer that reads the
    # extracted parasitics then misses the register's pins, and its clock leaf and nets read as partly
    # unextracted (150 nets of the ECO lane, found by sign-off's parasitics check).
    set stored [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] $stored]
    if {$inst eq "NULL"} { error "cannot create $name ($scan_master)" }
    foreach {pin net} $pins { connect $inst $pin [find_net $net] }
    lappend registers [list $inst $clock]
    lappend added $inst
}

# endpoints that take the new logic
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin net
    if {$name eq ""} { error "port endpoint $pin: output ports are not patched by this stage" }
    connect [find_inst $name] $pin [find_net $net]
}

# old logic without loads
# The patch names the cells that it leaves unloaded. Their inputs may in turn lose every load, so the
# sweep repeats until nothing changes, and it takes only combinational standard cells.
proc unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { return 0 }
        }
    }
    return 1
}
proc drivers {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [$other getInst] ne $inst} { lappend found [[$other getInst] getName] }
        }
    }
    return $found
}
proc sweep {names} {
    set block [ord::get_db_block]
    set removed 0
    while {[llength $names]} {
        set next {}
        foreach name [lsort -unique $names] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]]} continue
            if {![unloaded $inst]} continue
            lappend next {*}[drivers $inst]
            set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"} }]
            odb::dbInst_destroy $inst
            foreach net $outputs {
                if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
            }
            incr removed
        }
        set names $next
    }
    return $removed
}
foreach name $eco_unloaded { find_inst $name }
set swept [sweep $eco_unloaded]

# registers that go, with their scan chain bridged
# Their data inputs are cut first, since their old logic may read their own outputs. What then still
# reads a removed register's output must be a scan input, or a buffer on the way to one, and takes the
# register's own scan input net instead.
set inputs {}
foreach name $eco_removed {
    set inst [find_inst $name]
    lappend inputs {*}[drivers $inst]
    [$inst findITerm D] disconnect
}
incr swept [sweep $inputs]
foreach name $eco_removed {
    set inst [find_inst $name]
    set scan_in [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {[llength [$output getBTerms]]} { error "$name ends a scan chain" }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin ne "SI" && ![regexp {^(BUF|HB)} $master]} {
            error "$name still drives [[$iterm getInst] getName]/$pin"
        }
        $iterm disconnect
        $iterm connect $scan_in
    }
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
}
puts "registers removed: [llength $eco_removed], old logic cells removed: $swept"

# first places
# A new cell starts at the centre of the placed cells that drive its inputs and read its outputs, taking
# new neighbours' places as they come, and detailed placement then finds it a legal site nearby. The other
# pins of a net are left out, since a reused net such as a reset reaches across the die.
proc neighbours {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set input [$iterm isInputSignal]
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} { lappend places [centre $cell] }
        }
    }
    return $places
}
set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
    set left {}
    foreach inst $unplaced {
        set places [neighbours $inst]
        if {![llength $places]} { lappend left $inst; continue }
        set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $left
}
if {[llength $unplaced]} { error "no place found for [llength $unplaced] new cells" }

# A cone of new cells placed this way bunches up at its first cells, so each new cell moves to the
# centre of its neighbours a few times over, which spreads a chain evenly between its ends.
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        set places [neighbours $inst]
        set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
        $inst setLocation $x $y
    }
}

# A level may have the placer place its new cells again from these places, by its wire model and with
# every old cell still locked (ECO_PLACE=incremental). The centres above weigh every neighbour alike,
# whatever its net, and leave the long select nets of a wide patch longer than they need to be.
if {[info exists env(ECO_PLACE)]} {
    if {$env(ECO_PLACE) ne "incremental"} { error "ECO_PLACE is $env(ECO_PLACE), not incremental" }
    global_placement -incremental
}

# nearest copy of a buffered net
# A net that the patch reuses may drive a buffer tree (a reset, an enable). A new cell's input takes the
# copy of the signal whose driver is nearest, so that the root's driver does not get a wire across the die.
proc buffered_copies {net} {
    set copies [list $net]
    for {set i 0} {$i < [llength $copies]} {incr i} {
        foreach iterm [[lindex $copies $i] getITerms] {
            if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend copies [$output getNet] }
        }
    }
    return $copies
}
set new_nets [dict create {*}[concat {*}[lmap name $eco_nets { list $name 1 }]]]
set moved_inputs 0
foreach inst $added {
    lassign [centre $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $new_nets [$net getName]]} continue
        if {[$net getSigType] ne "SIGNAL"} continue
        set best $net
        set distance inf
        foreach copy [buffered_copies $net] {
            foreach other [$copy getITerms] {
                if {![$other isOutputSignal] || ![[$other getInst] isPlaced]} continue
                lassign [centre [$other getInst]] dx dy
                set d [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$d < $distance} { set distance $d; set best $copy }
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr moved_inputs
        }
    }
}
puts "new cell inputs moved to a nearer buffered copy: $moved_inputs"

# new loads far from an old register
# A register's old loads sit beside it, so new loads far away slow every old path through its output. On
# lzc_top-24 the patch hung 15 arbiter cells on the core reset register, 115 to 155 um away. Its output
# slew rose to 549 ps and its delay from 87 to 282 ps, old reset paths lost about 300 ps, and 47 old
# endpoints missed setup, by up to 35 ps. So new loads whose centre lies more than 60 um from their register
# take a buffer of their own, placed by the register. The lane's ECO has none over 50 um.
set register_loads [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[dict exists $new_nets [$net getName]]} continue
        dict lappend register_loads [$net getName] $iterm
    }
}
set load_buffers 0
dict for {name iterms} $register_loads {
    set net [find_net $name]
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "NULL" || [[$driver getMaster] getType] ne "CORE" || ![[$driver getMaster] isSequential]} continue
    lassign [centre $driver] x y
    set places [lmap iterm $iterms { centre [$iterm getInst] }]
    set load_x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
    set load_y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
    set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / 1000.0}]
    if {$distance <= 60} continue
    set buffer_name eco_load_buffer_$load_buffers
    if {[$block findInst $buffer_name] ne "NULL"} { error "instance $buffer_name exists already" }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $buffer_name]
    set output [odb::dbNet_create $block eco_load_net_$load_buffers]
    connect $buffer A $net
    connect $buffer Y $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    incr load_buffers
    puts [format "new loads of %s: %d, %.1f um away, on %s" [$driver getName] [llength $iterms] $distance $buffer_name]
}
puts "buffers for new loads of old registers: $load_buffers"

# clocks and scan of the new registers
# Each new register takes the clock leaf and scan enable of the nearest register on the same clock source
# whose output feeds the next scan input directly, and follows it in the chain.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]]} { return [list {} [[lindex [$net getBTerms] 0] getName]] }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { return {} }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} { return [list [[$driver getInst] getName] [[$driver getMTerm] getName]] }
        if {![string match BUF* $master]} { return {} }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}
set source_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $added $inst] >= 0} continue
    dict lappend source_of [clock_source $inst] $inst
}
foreach entry $registers {
    lassign $entry inst clock
    if {![dict exists $source_of $clock]} { error "no register on the clock source $clock of [$inst getName]" }
    lassign [centre $inst] x y
    set best ""
    set distance inf
    foreach other [dict get $source_of $clock] {
        set output [[$other findITerm QN] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]]} continue
        set scan_loads [lmap iterm [$output getITerms] { expr {[[$iterm getMTerm] getName] eq "SI" ? 1 : 0} }]
        if {[tcl::mathop::+ {*}$scan_loads] != 1} continue
        lassign [centre $other] ox oy
        set d [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$d < $distance} { set distance $d; set best $other }
    }
    if {$best eq ""} { error "no neighbour in the chain for [$inst getName]" }
    connect $inst CLK [[$best findITerm CLK] getNet]
    connect $inst SE [[$best findITerm SE] getNet]
    set previous [[$best findITerm QN] getNet]
    set output [[$inst findITerm QN] getNet]
    foreach iterm [$previous getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    connect $inst SI $previous
    puts [format "register %s: clock %s, after %s in its chain, %.1f um away" [$inst getName] \
        [[[$inst findITerm CLK] getNet] getName] [$best getName] [expr {$distance / 1000.0}]]
}
global_connect

# legal places for the new cells alone
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
global_route -end_incremental

# routes of the changed nets
proc route_changes {} {
    global env top_layer bottom_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $env(BUILD)/eco_drc.rpt -verbose 1
    set violations [route_markers]
    if {$violations > 0} {
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $env(BUILD)/eco_drc.rpt -verbose 1
        set violations [route_markers]
    }
    puts "router violations $violations"
}
route_changes

# timing of the patched logic on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $env(BUILD)/eco_before_repair.spef
read_spef -corner slow $env(BUILD)/eco_before_repair.spef
read_spef -corner fast $env(BUILD)/eco_before_repair.spef
read_top_constraints $env(SDC)
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco*]] -format full_clock_expanded > $env(BUILD)/eco_paths.rpt

# repair of what the patch left short, routed again
# Each level repairs in its own way, and names its script in ECO_REPAIR.
source $env(ECO_REPAIR)

write_db $env(BUILD)/eco.odb
write_def $env(BUILD)/eco.def
