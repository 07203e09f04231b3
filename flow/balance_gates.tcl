# Clock gate balancing

# Return the clock gate or macro above a register's clock pin, through the tree's buffers
proc gate_of_sink {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return [$iterm getInst]
    }
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Return the late arrival of a clock's rising edge at a pin, at the slowest loaded corner
proc late_arrival {pin clock} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "no $clock arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
}

# Return a dict from each clock gate or macro of a clock to the mean late arrival at its sinks and the pin in
# front of which its delay goes: a gate's clock input, or the input of a macro's own clock buffer
proc gate_arrivals {clock} {
    sta::find_timing_cmd 1
    set sums {}
    set entries {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        set gate [gate_of_sink $iterm]
        if {$gate eq ""} {
            continue
        }
        set name [$gate getName]
        dict lappend sums $name [late_arrival $pin $clock]
        if {[[$gate getMaster] isBlock]} {
            set buffer [[[$iterm getNet] getFirstOutput] getInst]
            dict set entries $name "[$buffer getName]/A"
        } else {
            dict set entries $name "$name/CLK"
        }
    }
    set groups {}
    dict for {name values} $sums {
        dict set groups $name [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [dict get $entries $name]]
    }
    return $groups
}

# Delay the early gates and macros of a clock, one small buffer a pass in front of each, until every group's mean
# sink arrival lies within the tolerance below the latest group's. Only early groups can be moved, because a late
# group would need a faster path from the root.
proc balance_gates {clock tolerance passes prefix} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set added 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement
        set groups [gate_arrivals $clock]
        set values [lmap {name group} $groups { lindex $group 0 }]
        set latest [tcl::mathfunc::max {*}$values]
        set earliest [tcl::mathfunc::min {*}$values]
        set early [dict filter $groups script {name group} { expr {[lindex $group 0] < $latest - $tolerance} }]
        puts [format "Gate balance of %s, pass %d: %d groups from %.3f to %.3f ns, %d early" $clock $pass \
            [dict size $groups] $earliest $latest [dict size $early]]
        if {![dict size $early]} {
            break
        }
        dict for {name group} $early {
            set entry [get_pins [lindex $group 1]]
            lassign [[sta::sta_to_db_pin $entry] getAvgXY] -> x y
            set buffer "${prefix}_$::gate_balance_buffers"
            insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $entry -buffer_name $buffer -net_name ${buffer}_net \
                -location [list [expr {$x / $units}] [expr {$y / $units}]]
            incr ::gate_balance_buffers
            incr added
        }
        detailed_placement
    }
    puts "Gate balance buffers of $clock: $added"
}
set gate_balance_buffers 0
