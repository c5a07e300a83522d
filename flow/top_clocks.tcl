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

# clock gates whose enable an input port reaches
# A gate's enable that starts at a port has only what the port budget leaves (289 ps on the memory side
# after the uncertainty), and the gate takes its clock ahead of its registers' branch. At the slow corner
# an RVT gate needs 55 to 68 ps of enable setup over the first slews of its Liberty table, an LVT one 41
# to 54 ps and an SLVT one 34 to 49 ps.
proc port_clock_gates {} {
    set block [ord::get_db_block]
    set gates {}
    foreach cell [get_cells -quiet -filter {ref_name =~ ICGx*} *] {
        set enable [get_pins [get_full_name $cell]/ENA]
        foreach start [get_fanin -to $enable -startpoints_only -flat] {
            set name [get_full_name $start]
            if {[string first / $name] < 0 && [$block findBTerm $name] ne "NULL"} {
                lappend gates [sta::sta_to_db_inst $cell]
                break
            }
        }
    }
    return $gates
}

# the SLVT master of a gate's size, which has the same outline and pins
proc slvt_clock_gate {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} { error "[$inst getName]: $master is no clock gate" }
    if {$vt eq "SL"} { return 0 }
    set faster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    if {$faster eq "NULL"} { error "no master ${size}_ASAP7_75t_SL" }
    $inst swapMaster $faster
    return 1
}

# hold buffers that setup cannot afford
# Hold repair at the tree stage pads the paths from input ports into their registers against the clocks
# of that stage. Later changes to the tree can leave such a path short of setup while it keeps far more
# hold slack than it needs. For each register input with less setup slack than setup_margin, the buffers
# that hold repair put at its end (named hold*, each driving only the next one or the pin) are taken out
# from the last one back, as long as the hold slack at both corners stays above margin, counting each
# buffer's delay on the early path at that corner, and until the setup slack reaches setup_margin.
proc path_cells {text} {
    # instance, cell and delay of each stage of a path report, in order
    set cells {}
    foreach line [split $text \n] {
        if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)/Y\s+\((\S+)\)} $line -> delay inst cell]} {
            lappend cells [list $inst $cell $delay]
        } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)/Y\s+\((\S+)\)} $line -> delay inst cell]} {
            lappend cells [list $inst $cell $delay]
        }
    }
    return $cells
}

proc trim_hold_buffers {setup_margin margin} {
    sta::with_output_to_variable text { report_checks -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1 -format end }
    set ends {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+/D)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin slack]} { lappend ends $pin $slack }
    }
    set block [ord::get_db_block]
    set removed {}
    foreach {pin slack} $ends {
        set hold {}
        foreach corner {slow fast} {
            sta::with_output_to_variable text { report_checks -path_delay min -scene $corner -to [get_pins $pin] -format full -digits 3 }
            if {![regexp {\n\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> hold_slack]} { error "no hold path to $pin at $corner" }
            dict set hold $corner slack $hold_slack
            dict set hold $corner cells [path_cells $text]
        }
        # the hold buffers at the end of the path, last first, each with its delays at both corners
        set chain {}
        set fast_cells [dict get $hold fast cells]
        set slow_cells [dict get $hold slow cells]
        if {[llength $fast_cells] != [llength $slow_cells]} continue
        for {set index [expr {[llength $fast_cells] - 1}]} {$index >= 0} {incr index -1} {
            lassign [lindex $fast_cells $index] inst cell fast_delay
            lassign [lindex $slow_cells $index] slow_inst slow_cell slow_delay
            if {$slow_inst ne $inst || ![string match hold* $inst] || ![string match BUF* $cell]} break
            set output [[[$block findInst $inst] findITerm Y] getNet]
            set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] != 1 || [llength [$output getBTerms]]} break
            lappend chain [list $inst $fast_delay $slow_delay]
        }
        set fast_left [expr {[dict get $hold fast slack] - $margin}]
        set slow_left [expr {[dict get $hold slow slack] - $margin}]
        set needed [expr {$setup_margin - $slack}]
        set gained 0.0
        set taken {}
        foreach entry $chain {
            lassign $entry inst fast_delay slow_delay
            if {$gained >= $needed || $fast_delay > $fast_left || $slow_delay > $slow_left} break
            set fast_left [expr {$fast_left - $fast_delay}]
            set slow_left [expr {$slow_left - $slow_delay}]
            set gained [expr {$gained + 1.05 * $slow_delay}]
            lappend taken $inst
        }
        if {[llength $taken]} {
            puts [format "hold buffers taken out before %s: %d of %d, setup %.1f ps, hold %.1f and %.1f ps" $pin \
                [llength $taken] [llength $chain] $slack [dict get $hold slow slack] [dict get $hold fast slack]]
            remove_buffers $taken
            lappend removed {*}$taken
        }
    }
    return [llength $removed]
}

# registers and clock gates that still miss setup take the SLVT master of their size, with the same
# outline and pins, for its shorter setup time
proc slvt_late_registers {} {
    sta::with_output_to_variable text { report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end }
    set block [ord::get_db_block]
    set swapped 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(D|ENA)\s+\((\S+)_ASAP7_75t_(R|L)\)\s} $line -> inst pin size vt]} continue
        set faster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
        set cell [$block findInst $inst]
        if {$faster eq "NULL" || $cell eq "NULL"} { error "no SLVT master for $inst ($size)" }
        $cell swapMaster $faster
        incr swapped
    }
    return $swapped
}

# slews on extracted wires
# Repair by placement estimates leaves long nets short of buffers: on lzc_top-11 the scan enable nets of
# the copied clock gates, which run along the spine, read 447 to 727 ps on extracted wires against a limit
# of 320. A repair on extracted wires buffers every net into or over a lane for sharp edges as well (see
# the global routing stage). So the nets whose slew exceeds the limit less its margin are repaired on
# their extracted wires, with every other net held by set_dont_touch meanwhile. The scan controls leave
# case analysis for it.
proc repair_slow_nets {limit} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_max_transition $limit [current_design]
    sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
        dict set nets [get_full_name [get_nets -of_objects $object]] 1
    }
    puts "nets over $limit ps: [dict size $nets]"
    if {[dict size $nets]} {
        set held [lmap net [get_nets *] { expr {[dict exists $nets [get_full_name $net]] ? [continue] : $net} }]
        set_dont_touch $held
        repair_design {*}$::repair_design_options
        unset_dont_touch $held
    }
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    return [dict size $nets]
}

# hold budgets of the ports against the fast corner's own reference register
# The constraints take one reference register for the port budgets of a clock, the one nearest the mean
# arrival at every corner loaded, and sign-off, which times one corner at a time, takes the one nearest
# the mean at that corner. With both corners loaded the flow's fast-corner hold on port paths was kinder
# than sign-off's: on lzc_top-23 the flow read +4.27 ps from mem_rd_data[13] into the dispatcher's east
# register g_entry[1].q[13], and sign-off -2.5 ps. So after the constraints are read, each -min budget of
# the file is given once more (-add_delay) against the register nearest the fast corner's mean. Hold is
# then judged against both references, the worse counting; the -max budgets are left as read.
proc read_top_constraints {file} {
    read_constraints $file
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} return
    set arrivals {}
    set source [open $file]
    set lines [split [read $source] \n]
    close $source
    set added 0
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay \{\*\}\$(\w+) -min (\S+) (.+)$} $line -> side var value ports]} continue
        set words [set ::$var]
        set clock [lindex $words [expr {[lsearch $words -clock] + 1}]]
        if {![dict exists $arrivals $clock]} {
            set pins [dict get [::clock_arrival::sinks $clock] fast]
            set mean [::clock_arrival::mean $pins]
            set best ""
            dict for {pin time} $pins {
                if {$best eq "" || abs($time - $mean) < $gap} { set best $pin; set gap [expr {abs($time - $mean)}] }
            }
            dict set arrivals $clock $best
            puts [format "fast-corner reference of %s: %s, %.2f ps from the mean" $clock [get_full_name $best] $gap]
        }
        uplevel #0 [list set_${side}_delay -clock $clock -reference_pin [dict get $arrivals $clock] -min $value -add_delay [uplevel #0 [list subst $ports]]]
        incr added
    }
    if {!$added} { error "no -min port budget found in $file" }
}
