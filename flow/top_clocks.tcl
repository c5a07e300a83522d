# clock arrivals of the top at each corner

# Sign-off's clock figures count the top's own registers alone. This report adds the registers on port
# paths, which must stay within 30 ps of their clock's mean, and the lanes' clock pins, whose flops see
# the clock later by the lane's own insertion delay. It takes each arrival as the constraints do, from
# sign-off's clock_arrival procedures, midway between early and late.

# insertion delay of the lane at the first slew of its timing view, in ps
proc lane_insertion {lib_file} {
    set text [read [set channel [open $lib_file]]]
    close $channel
    set found {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(\S+\) \{\s*values\("([0-9.]+)}]
        if {![regexp $pattern $text -> value]} {
            error "$lib_file has no ${side}_clock_tree_path"
        }
        dict set found $side $value
    }
    return $found
}

# registers that a timed port reaches through logic alone, forward from inputs and back from outputs
proc port_registers {} {
    set registers {}
    set seen {}
    set front {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getName] in {core_clk hclk core_rst_n scan_en scan_mode} || [$term getNet] eq "NULL"} continue
        lappend front [list [$term getNet] [expr {[$term getIoType] eq "INPUT"}]]
    }
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net forward
            if {[dict exists $seen [$net getName],$forward]} continue
            dict set seen [$net getName],$forward 1
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} { lappend registers [$inst getName] }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend next [list [$other getNet] $forward]
                    }
                }
            }
        }
        set front $next
    }
    lsort -unique $registers
}

# clock arrival at a pin, midway between early and late, in ps
proc pin_arrival {pin clock corner} {
    sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no $clock arrival at [get_full_name $pin] at the $corner corner"
    }
    expr {($early + $late) / 2}
}

proc report_top_clocks {lane_libs} {
    set lanes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "lzc_lane"} { lappend lanes [$inst getName] }
    }
    # Database names keep the netlist's escapes, and the timer's may not.
    set ports [dict create {*}[concat {*}[lmap name [port_registers] { list [string map {\\ {}} $name] 1 }]]]
    foreach clock {core_clk hclk} {
        set found [::clock_arrival::sinks $clock]
        if {![dict size $found]} { error "$clock has no propagated arrivals" }
        dict for {corner pins} $found {
            set times {}
            set edge {}
            dict for {pin time} $pins {
                lappend times $time
                if {[dict exists $ports [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} { lappend edge $time }
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts [format "clock %s %s: %d registers, insertion mean %.1f ps, %.1f to %.1f, skew %.1f ps" \
                $clock $corner [llength $times] $mean $low $high [expr {$high - $low}]]
            if {[llength $edge]} {
                set early [expr {[tcl::mathfunc::min {*}$edge] - $mean}]
                set late [expr {[tcl::mathfunc::max {*}$edge] - $mean}]
                puts [format "clock %s %s: %d port registers, %+.1f to %+.1f ps from the mean, worst %.1f ps" \
                    $clock $corner [llength $edge] $early $late [expr {max(-$early, $late)}]]
            }
            if {$clock ne "core_clk"} continue
            set insertion [lane_insertion [dict get $lane_libs $corner]]
            foreach lane $lanes {
                set time [pin_arrival [get_pins $lane/core_clk] core_clk $corner]
                set first [expr {$time + [dict get $insertion min]}]
                set last [expr {$time + [dict get $insertion max]}]
                puts [format "clock core_clk %s: %s pin %.1f ps, lane flops %.1f to %.1f ps, %+.1f to %+.1f from the mean" \
                    $corner $lane $time $first $last [expr {$first - $mean}] [expr {$last - $mean}]]
            }
        }
    }
}
