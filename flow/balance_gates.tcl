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

# Return a dict from each clock gate or macro of a clock to the mean late arrival at its sinks, the pin in front of
# which its own delay goes, and the pin where its tree ends. A gate's own delay goes behind it, in front of its leaf
# buffer, where it runs only while the gate is open; a macro's goes in front of its own clock buffer.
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
        if {[dict exists $entries $name]} {
            continue
        }
        if {[[$gate getMaster] isBlock]} {
            set buffer [[[$iterm getNet] getFirstOutput] getInst]
            dict set entries $name [list "[$buffer getName]/A" "[$buffer getName]/A"]
        } else {
            set own "$name/CLK"
            set loads [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {
                expr {[$load isInputSignal] ? $load : [continue]}
            }]
            if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set own "[[[lindex $loads 0] getInst] getName]/A"
            }
            dict set entries $name [list $own "$name/CLK"]
        }
    }
    set groups {}
    dict for {name values} $sums {
        dict set groups $name [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] {*}[dict get $entries $name]]
    }
    return $groups
}

# Return the tree buffers above a group's entry pin, nearest first, up to the root's own balance buffers. Earlier
# passes' buffers count as tree buffers, so that no two delays of one pass stack on one group.
proc tree_path {entry} {
    set path {}
    set net [[sta::sta_to_db_pin [get_pins $entry]] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $path
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || ([string match *_balance_* [$inst getName]] &&
                ![string match *_gate_balance_* [$inst getName]])} {
            return $path
        }
        lappend path [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
}

# Delay the early groups of a clock against the latest at the start, one small buffer a pass, until every group's
# mean sink arrival lies within the tolerance below it. A group whose buffer behind the gate, a step measured on the
# last pass, would take it past that target stays where it is. The builder's leaves differ by their wire and load,
# so whole subtrees run early together: each buffer goes in front of the highest tree buffer whose groups are all
# early by 50 ps more than the tolerance, and behind the gate only where its siblings are not. A buffer in front of a
# tree buffer is of the same size, so that its step stays near the tolerance. Only early groups can be moved, because a late
# group would need a faster path from the root. Macros in the skip list keep their own arrival.
proc balance_gates {clock tolerance passes prefix {skip {}}} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set added 0
    set step 0.1
    set padded {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement
        set groups [gate_arrivals $clock]
        set values [lmap {name group} $groups { lindex $group 0 }]
        if {$pass == 0} {
            set latest [tcl::mathfunc::max {*}[dict values [dict map {name value} [dict filter $groups script {name group} {
                expr {$name ni $skip}
            }] { lindex $value 0 }]]]
        }
        set earliest [tcl::mathfunc::min {*}$values]

        # Measure the step of one buffer behind a gate from the groups that got one in the last pass
        set shifts [lmap {name before} $padded { expr {[lindex [dict get $groups $name] 0] - $before} }]
        if {[llength $shifts] >= 10} {
            set step [lindex [lsort -real $shifts] [expr {[llength $shifts] / 2}]]
        }
        set padded {}

        # Mark each tree buffer that has a group under it that must not move
        set held {}
        set paths {}
        dict for {name group} $groups {
            set path [tree_path [lindex $group 2]]
            dict set paths $name $path
            if {$name in $skip || [lindex $group 0] >= $latest - $tolerance - 0.05} {
                foreach buffer $path {
                    dict set held $buffer 1
                }
            }
        }

        # Place each early group's delay at its highest free tree buffer, or at its own entry
        set entries {}
        set early 0
        dict for {name group} $groups {
            if {$name in $skip || [lindex $group 0] >= $latest - $tolerance} {
                continue
            }
            incr early
            set entry [lindex $group 1]
            set cell sg13g2_buf_1
            foreach buffer [dict get $paths $name] {
                if {[dict exists $held $buffer]} {
                    break
                }
                set entry $buffer/A
                set cell [[[[ord::get_db_block] findInst $buffer] getMaster] getName]
            }
            if {$entry eq [lindex $group 1]} {
                if {[lindex $group 0] + $step > $latest + 0.02} {
                    continue
                }
                lappend padded $name [lindex $group 0]
            }
            dict set entries $entry $cell
        }
        puts [format "Gate balance of %s, pass %d: %d groups from %.3f to %.3f ns, target %.3f ns, %d early, %d delays,\
            step %.3f ns" $clock $pass [dict size $groups] $earliest [tcl::mathfunc::max {*}$values] $latest $early \
            [dict size $entries] $step]
        if {![dict size $entries]} {
            break
        }
        dict for {entry cell} $entries {
            set pin [get_pins $entry]
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] -> x y
            set buffer "${prefix}_$::gate_balance_buffers"
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $buffer -net_name ${buffer}_net \
                -location [list [expr {$x / $units}] [expr {$y / $units}]]
            incr ::gate_balance_buffers
            incr added
        }
        detailed_placement
    }
    puts "Gate balance buffers of $clock: $added"
}
set gate_balance_buffers 0
