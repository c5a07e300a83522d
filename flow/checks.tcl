# checks that stop a stage

# Options of the placer and router's own come from the file that PNR_OPTIONS names. Without it, repairs
# take no further options and the count of router markers is OpenROAD's.
if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
    source $::env(PNR_OPTIONS)
} else {
    set ::repair_design_options {}
    proc route_markers {} { detailed_route_num_drvs }
}

# Each query of a constraint file must find something. OpenSTA only warns, so the queries are wrapped while
# the file is read and an empty answer becomes an error.
proc read_constraints {file} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query ::checked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::checked_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {uplevel #0 [list source $file]} message]
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query {}
        rename ::checked_$query ::$query
    }
    if {$failed} { error "reading $file: $message" }
}

proc require_constrained_endpoints {} {
    sta::with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    }
    if {[string trim $report] ne ""} {
        puts $report
        error "check_setup found unconstrained endpoints, unclocked registers or loops"
    }
}

proc require_legal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        lappend macros $inst
        set box [$inst getBBox]
        if {![$inst isFixed]} { error "macro [$inst getName] is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro [$inst getName] lies outside the core"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {$first eq $second} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                error "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
    return $macros
}

proc require_connected_supplies {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { error "power grid of $net: $message" }
    }
}
