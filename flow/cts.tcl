# Clock trees of dhz

source flow/open_stage.tcl
open_stage $::env(FLOW_BUILD)/stitched.odb
read_sdc constraints/dhz_flow.sdc
source flow/routing.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# Take the macro clock pins off the roots for the tree build, which would otherwise give the macros a tree of their own
set macro_pins {}
foreach port {clk axil_clk} {
    set root [[$block findBTerm $port] getNet]
    foreach iterm [$root getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins [list $iterm $port]
            $iterm disconnect
        }
    }
}
puts "Macro clock pins held back: [llength $macro_pins]"

# Split a list of {iterm x y} into groups of at most 8 that span at most the given width and height together,
# by halving along the longer side
proc location_groups {items span} {
    set count [llength $items]
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 8 && ($count == 1 || $width + $height <= $span)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set groups [expr {max(2, ($count + 7) / 8)}]
    set first [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    return [concat [location_groups [lrange $sorted 0 [expr {$first - 1}]] $span] \
        [location_groups [lrange $sorted $first end] $span]]
}

# Clone each clock gate until every copy drives at most 8 registers of its own through one buffer, both placed at
# the registers' center. All registers then sit at the same depth below the gates, which the builder balances as one
# set of sinks, instead of behind subtrees of 1 to 5 levels that it can only pad against each other. The buffer keeps
# the gate's delay independent of its load and the clock edge at the registers sharp. A group of at most
# GATE_DIRECT_LOADS registers within GATE_DIRECT_SPAN can go without the buffer.
set units [expr {double([$block getDbUnitsPerMicron])}]
set clones 0
set leaves 0
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match sg13g2_*lgcp* [$master getName]]} {
        continue
    }
    set output [$gate findITerm GCLK]
    set loads [lmap iterm [[$output getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]] : [continue]}
    }]
    set groups [location_groups $loads [expr {$::env(GATE_GROUP_SPAN) * $units}]]
    foreach group $groups {
        if {$group eq [lindex $groups 0]} {
            set copy $gate
            set sinks [$output getNet]
        } else {
            set copy [odb::dbInst_create $block $master "[$gate getName]_clone_$clones"]
            foreach pin {CLK GATE SCE} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$copy findITerm $pin] connect $net
                }
            }
            set sinks [odb::dbNet_create $block "[$copy getName]_sinks"]
            $sinks setSigType CLOCK
            foreach entry $group {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $sinks
            }
            incr clones
        }

        # Put the leaf buffer between the copy and its registers, unless the group is small enough for the gate
        set xs [lmap entry $group { lindex $entry 1 }]
        set ys [lmap entry $group { lindex $entry 2 }]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
            [tcl::mathfunc::min {*}$ys]}]
        set placed [list $copy]
        if {[llength $group] > $::env(GATE_DIRECT_LOADS) || $span > $::env(GATE_DIRECT_SPAN) * $units} {
            set buffer [odb::dbInst_create $block $leaf_master "[$copy getName]_leaf"]
            set leaf [odb::dbNet_create $block "[$copy getName]_gclk"]
            $leaf setSigType CLOCK
            [$copy findITerm GCLK] disconnect
            [$copy findITerm GCLK] connect $leaf
            [$buffer findITerm A] connect $leaf
            [$buffer findITerm X] connect $sinks
            lappend placed $buffer
            incr leaves
        }
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $group])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $group])}]
        foreach inst $placed {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
puts "Clock gate clones: $clones, leaf buffers: $leaves"
global_connect
detailed_placement

# Buffer the enables and test enables that now fan out to the clones
estimate_parasitics -placement
repair_design
detailed_placement

# Build both trees down to the gates, with at most 8 sinks a leaf for the kit's fanout limit; the gates' own nets
# need no tree
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
    -clk_nets {clk axil_clk} -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none

# Return the nets of a root's tree that feed clock gates, with their free load count
proc gate_nets {port} {
    set found {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set gates 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                set next [[[$iterm getInst] findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
                incr gates
            }
        }
        if {$gates} {
            lappend found [list $net [expr {8 - $loads}]]
        }
    }
    return $found
}

# Hang each macro clock pin on the nearest net of its register tree that feeds clock gates and has a load to spare,
# so that the macro is clocked at the gates' level
foreach entry $macro_pins {
    lassign $entry iterm port
    lassign [$iterm getAvgXY] -> x y
    set best ""
    set best_distance 0
    foreach candidate [gate_nets $port] {
        lassign $candidate net free
        if {$free < 1} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] -> dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no net on the $port tree can take [[$iterm getInst] getName]"
    }
    $iterm connect $best
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set macro [[$iterm getInst] getName]
    puts [format "Macro %s on %s, %.0f um from its driver" $macro [$best getName] [expr {$best_distance / $units}]]

    # Drive the pin from a buffer at the macro, so that the long branch keeps its slew off the pin
    set name "[string map {. _} $macro]_clock_buffer"
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $macro/[[$iterm getMTerm] getName]] \
        -buffer_name $name -net_name ${name}_net -location [list [expr {$x / $units}] [expr {$y / $units}]]
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LENGTH)

# Return every net of a root's tree, through buffers and clock gates
proc tree_nets {port} {
    set found {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isBlock]} {
                continue
            }
            foreach output {X GCLK} {
                set next [[$iterm getInst] findITerm $output]
                if {$next ne "NULL" && [$next getNet] ne "NULL" && ([string match sg13g2_buf_* [$master getName]] ||
                        [string match sg13g2_*lgcp* [$master getName]])} {
                    lappend pending [$next getNet]
                }
            }
        }
    }
    return $found
}

# Stop on a tree net with more than 8 loads, which the kit's fanout limit forbids
foreach net [concat [tree_nets clk] [tree_nets axil_clk]] {
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    if {$loads > 8} {
        error "clock net [$net getName] has $loads loads"
    }
}
detailed_placement

# Time with the built trees, and measure each tree's mean insertion delay at the slow corner
set_propagated_clock [all_clocks]

# Delay the early gates against the latest, because the gates' loads and the tree's leaves differ. The macros are
# left out, so that they keep the early clock of the gates' level, which covers part of their input hold.
source flow/balance_gates.tcl
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
foreach clock {clk axil_clk} {
    balance_gates $clock $::env(GATE_BALANCE_TOLERANCE) $::env(GATE_BALANCE_PASSES) ${clock}_gate_balance $macros
}

proc tree_latency {clock} {
    estimate_parasitics -placement
    mean_clock_arrival $clock slow
}

# Delay the earlier tree at its root until the two means match, because paths cross between the clocks. One
# buffer measures the step, the rest go in at once, and a last pass trims. Each pass is legalized before it is
# measured, because the buffers stacked at the port spread along the row and their wires add delay.
proc add_root_buffers {port count} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set box [[$block findBTerm $port] getBBox]
    set location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
    for {set index 0} {$index < $count} {incr index} {
        set name "${port}_balance_$::balance_buffers"
        insert_buffer -buffer_cell sg13g2_buf_2 -net [[[$block findBTerm $port] getNet] getName] \
            -buffer_name $name -net_name ${name}_net -location $location
        incr ::balance_buffers
    }
}
set balance_buffers 0
set step 0.0
for {set pass 0} {$pass < 4} {incr pass} {
    set core [tree_latency clk]
    set register [tree_latency axil_clk]
    puts [format "Mean insertion delay at the slow corner: clk %.3f ns, axil_clk %.3f ns" $core $register]
    set early [expr {$core < $register ? "clk" : "axil_clk"}]
    set gap [expr {abs($core - $register)}]
    if {$pass == 1} {
        set step [expr {max(0.02, $previous_gap - $gap)}]
        puts [format "One balance buffer adds %.3f ns" $step]
    }
    set count [expr {$pass == 0 ? 1 : int(round($gap / $step))}]
    if {$pass > 0 && $count < 1} {
        break
    }
    add_root_buffers $early $count
    detailed_placement
    set previous_gap $gap
}
puts "Balance buffers: $balance_buffers"
detailed_placement

# Delay the macros that the gates' level leaves too early, so that the tree stage's database meets make trees as
# well as the final one. The ECO pads them again on the routed parasitics.
source flow/macro_clocks.tcl
pad_macro_clocks $::env(CTS_MACRO_OFFSET) clock_pad {estimate_parasitics -placement}
detailed_placement

# Count port budgets from the built trees' mean arrival, then repair setup and hold at both corners
set ::clock_tree_built 1
read_sdc constraints/dhz_flow.sdc
estimate_parasitics -placement
puts "Setup after the tree, before repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -skip_pin_swap -max_passes 10

# Take out strings of repair buffers, which setup repair can leave on a path it then fails, and repair again
# without new buffers
proc buffer_strings {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            lappend found [$inst getName] [[$driver getInst] getName]
        }
    }
    return [lsort -unique $found]
}
set strings [buffer_strings]
puts "Buffers in strings: [llength $strings]"
if {[llength $strings]} {
    remove_buffers {*}$strings
    estimate_parasitics -placement
    repair_timing -setup -skip_pin_swap -sequence unbuffer,sizeup,clone,split -max_passes 10
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report the trees and the slack
estimate_parasitics -placement
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
foreach scene {slow fast} {
    report_clock_skew -setup -scenes $scene -digits 3 >> $reports/cts_skew.rpt
    report_clock_latency -scenes $scene -digits 3 >> $reports/cts_latency.rpt
}
foreach clock {clk axil_clk} {
    foreach scene {slow fast} {
        puts [format "Mean insertion delay of %s at the %s corner: %.3f ns" $clock $scene [mean_clock_arrival $clock $scene]]
    }
}
report_clock_skew -setup -digits 3
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 > $reports/cts_hold.rpt
puts "Setup:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "Hold:"
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

write_db $::env(FLOW_BUILD)/cts.odb
