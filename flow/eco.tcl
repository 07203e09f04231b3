# Electrical and hold ECO of dhz on the routed database

source flow/open_stage.tcl
open_stage $::env(FLOW_BUILD)/routed.odb
set ::clock_tree_built 1
read_sdc constraints/dhz_flow.sdc
source flow/routing.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# Time each corner on its own spread of the routed extraction, which flow/extract.tcl wrote in a session of its own
read_spef -corner slow $::env(FLOW_BUILD)/routed_max.spef
read_spef -corner fast $::env(FLOW_BUILD)/routed_min.spef
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
puts "Before the ECO:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Return each signal net's pins and each instance's master, to find what the repair touches
proc connections {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
proc masters {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $found
}

# Free the sites of the fill
remove_fillers
set before_nets [connections]
set before_insts [masters]
global_route -start_incremental

# Match the two trees again on the routed parasitics, which move them apart by up to 0.3 ns at the slow corner:
# take balance buffers out of the later root, or add them at the earlier one, one at a time
proc tree_gap {} {
    expr {[mean_clock_arrival axil_clk slow] - [mean_clock_arrival clk slow]}
}
set gap [tree_gap]
puts [format "Tree gap at the slow corner, axil_clk against clk: %+.3f ns" $gap]
for {set step 0} {$step < 10 && abs($gap) > $::env(ECO_TREE_GAP)} {incr step} {
    set later [expr {$gap > 0 ? "axil_clk" : "clk"}]
    set earlier [expr {$gap > 0 ? "clk" : "axil_clk"}]
    set balance [lsort [lmap inst [$block getInsts] {
        expr {[string match ${later}_balance_* [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    if {[llength $balance]} {
        remove_buffers [lindex $balance end]
        if {[$block findInst [lindex $balance end]] ne "NULL"} {
            error "remove_buffers left [lindex $balance end] in place"
        }
        puts "Removed balance buffer [lindex $balance end]"
    } else {
        set box [[$block findBTerm $earlier] getBBox]
        set units [expr {double([$block getDbUnitsPerMicron])}]
        set name "${earlier}_balance_eco_$step"
        insert_buffer -buffer_cell sg13g2_buf_2 -net [[[$block findBTerm $earlier] getNet] getName] \
            -buffer_name $name -net_name ${name}_net -location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
        puts "Added balance buffer $name"
    }
    set gap [tree_gap]
    puts [format "Tree gap at the slow corner: %+.3f ns" $gap]
}
foreach corner {slow fast} {
    puts [format "Mean insertion delay at the %s corner: clk %.3f ns, axil_clk %.3f ns" $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival axil_clk $corner]]
}

# Take one buffer out in the database: its loads move to its input net. The resizer's remove_buffers stops here
# with GRT-0703, because it reroutes the joined net in the global route of the routed database.
proc drop_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no buffer $name"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
        error "buffer $name can't be taken out"
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# The tree stage can leave a macro too early or a gate's branch too late, because it hangs the macros at the gates'
# level and balances the gates on placement estimates. make trees holds every register within 0.3 ns of the earliest.
source flow/macro_clocks.tcl
pad_macro_clocks $::env(ECO_MACRO_OFFSET) clock_delay {}
set units [expr {double([$block getDbUnitsPerMicron])}]

# Take gate balance buffers out of the branch of the latest register while it arrives more than ECO_LATE_LIMIT
# after the earliest one
proc balance_buffer_above {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        if {[string match *gate_balance_* [$source getName]]} {
            return [$source getName]
        }
        if {![string match sg13g2_buf_* [[$source getMaster] getName]]} {
            return ""
        }
        set net [[$source findITerm A] getNet]
    }
    return ""
}
set registers [lmap pin [all_registers -clock_pins -clock [get_clocks clk]] {
    expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? [continue] : $pin}
}]
for {set step 0} {$step < 8} {incr step} {
    set earliest 1e9
    set latest -1e9
    foreach pin $registers {
        set arrival [corner_arrival $pin clk slow]
        set earliest [expr {min($earliest, $arrival)}]
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin $pin
        }
    }
    puts [format "Registers of clk at the slow corner from %.3f to %.3f ns, latest %s" $earliest $latest \
        [get_full_name $latest_pin]]
    if {$latest - $earliest <= $::env(ECO_LATE_LIMIT)} {
        break
    }
    set balance [balance_buffer_above $latest_pin]
    if {$balance eq ""} {
        puts "  no gate balance buffer above [get_full_name $latest_pin]"
        break
    }
    drop_buffer $balance
    puts "  took out $balance"
}

# Setup, step 1: take out chains of the earlier stages' setup-repair buffers (rebuffer*) on paths within the
# setup margin, where each buffer drives only another buffer. Run 22 had one of 20 sg13g2_buf_1, and one of three
# sg13g2_buf_16 within 20 um that added 0.34 ns to the solver's cofactor paths.
proc near_setup_paths {margin} {
    find_timing_paths -path_delay max -scenes slow -slack_max $margin -group_path_count 2000 -endpoint_path_count 1
}
puts "Setup before the setup ECO:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
set chain {}
foreach path_end [near_setup_paths $::env(ECO_SETUP_MARGIN)] {
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} {
            continue
        }
        set cell [sta::sta_to_db_inst $inst]
        if {$cell eq "NULL" || ![string match rebuffer* [$cell getName]]
                || ![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
            continue
        }
        set net [[$cell findITerm X] getNet]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] == 1 && ![llength [$net getBTerms]]
                && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            dict set chain [$cell getName] 1
        }
    }
}
puts "Setup-repair buffers in chains on paths within [format %.3f $::env(ECO_SETUP_MARGIN)] ns: [dict size $chain]"

foreach name [dict keys $chain] {
    drop_buffer $name
}
puts "Setup after taking out the chains:"
report_worst_slack -max -digits 3
report_tns -max -digits 3

# Setup, step 2: a weak driver on a path under the target, whose output edge at the slow corner is slower than
# ECO_DRIVER_SLEW and whose only load is a buffer at least ECO_DRIVER_DISTANCE away, gets that buffer moved beside
# it, so that the buffer drives the long wire. The multiplier paths of run 58 had three sg13g2_o21ai_1 with 0.45 to
# 0.5 ns edges into buffers at the far end of their wires. The extraction still holds the old wires, so the gain
# shows only after the ECO's own routing.
set drivers {}
foreach path_end [near_setup_paths $::env(ECO_SETUP_TARGET)] {
    foreach pin [[$path_end path] pins] {
        if {[$pin instance] ne "NULL" && [get_property $pin direction] eq "output"
                && [get_property $pin slew_max] > $::env(ECO_DRIVER_SLEW)} {
            dict set drivers [get_full_name $pin] [sta::sta_to_db_pin $pin]
        }
    }
}
set buffers_moved 0
dict for {name driver} $drivers {
    set net [$driver getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[$net getSigType] eq "CLOCK" || [llength $loads] != 1 || [llength [$net getBTerms]]} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [$driver getAvgXY] -> x y
    lassign [[lindex $loads 0] getAvgXY] -> bx by
    set distance [expr {(abs($bx - $x) + abs($by - $y)) / $units}]
    if {$distance < $::env(ECO_DRIVER_DISTANCE)} {
        continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    $buffer setLocation $dx $dy
    incr buffers_moved
    puts [format "  moved %s %.0f um to its driver %s" [$buffer getName] $distance $name]
}
puts "Buffers moved to weak drivers: $buffers_moved"

# Setup, step 3: useful skew. A register that still misses setup and sits behind a clock gate's leaf buffer gets
# its leaf delayed by sg13g2_buf_1 pads in front of that leaf buffer, one at a time, while every register of the
# leaf keeps its launch paths above the target and its hold at the fast corner above the hold margin, and the
# leaf's registers arrive within ECO_LATE_LIMIT of the earliest register, under make trees' skew limit of 0.3 ns.
# The final extraction read a padded leaf 0.05 ns later than this estimate in run 61.
proc leaf_buffer {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [set clock_pin [$inst findITerm CLK]] eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return ""
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set buffer [$driver getInst]
    if {![string match *_leaf [$buffer getName]] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        return ""
    }
    return [$buffer getName]
}
# Worst setup slack into a leaf's registers, worst setup slack out of them, and worst hold slack into them
proc leaf_slacks {buffer} {
    set block [ord::get_db_block]
    set into 1e9
    set out 1e9
    set hold 1e9
    foreach iterm [[[[$block findInst $buffer] findITerm X] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        foreach {name kind} {D into Q out} {
            set found [$inst findITerm $name]
            if {$found eq "NULL"} {
                continue
            }
            set pin [sta::find_pin "[$inst getName]/$name"]
            set $kind [expr {min([set $kind], [get_property $pin slack_max])}]
            if {$name eq "D"} {
                set hold [expr {min($hold, [get_property $pin slack_min])}]
            }
        }
    }
    return [list $into $out $hold]
}
set leaves {}
foreach path_end [near_setup_paths $::env(ECO_SETUP_TARGET)] {
    set buffer [leaf_buffer [$path_end pin]]
    if {$buffer ne ""} {
        dict set leaves $buffer 1
    } else {
        puts "No gate leaf behind the setup endpoint [get_full_name [$path_end pin]]"
    }
}
# Latest clock arrival at the slow corner at a leaf's registers
proc leaf_latest {buffer} {
    set latest -1e9
    foreach iterm [[[[[ord::get_db_block] findInst $buffer] findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
            set latest [expr {max($latest, [corner_arrival $pin clk slow])}]
        }
    }
    return $latest
}
set earliest [tcl::mathfunc::min {*}[lmap pin $registers { corner_arrival $pin clk slow }]]
set pads 0
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach buffer [lsort [dict keys $leaves]] {
    set leaf [$block findInst $buffer]
    lassign [$leaf getLocation] x y
    lassign [leaf_slacks $buffer] into out hold
    set added 0.0
    puts [format "Leaf %s: setup in %.3f ns, out %.3f ns, hold in %.3f ns" $buffer $into $out $hold]
    while {$into < $::env(ECO_SETUP_TARGET)} {
        insert_buffer -buffer_cell sg13g2_buf_1 -net [[[$leaf findITerm A] getNet] getName] -buffer_name eco_skew_$pads \
            -net_name eco_skew_${pads}_net -location [list [expr {$x / $units}] [expr {$y / $units}]]
        set name [[[[[$leaf findITerm A] getNet] getFirstOutput] getInst] getName]
        incr pads
        lassign [leaf_slacks $buffer] next_into next_out next_hold
        set step [expr {$next_into - $into}]
        set late [expr {[leaf_latest $buffer] - $earliest}]
        if {$late > $::env(ECO_LATE_LIMIT) || $next_out < $::env(ECO_SETUP_TARGET)
                || $next_hold < $::env(ECO_HOLD_MARGIN) || $step <= 0} {
            drop_buffer $name
            puts [format "  pad %s taken out again: step %.3f ns, late %.3f ns, out %.3f ns, hold %.3f ns" $name $step $late $next_out \
                $next_hold]
            break
        }
        set added [expr {$added + $step}]
        lassign [list $next_into $next_out $next_hold] into out hold
        puts [format "  pad %s: setup in %.3f ns, out %.3f ns, hold in %.3f ns, added %.3f ns" $name $into $out $hold \
            $added]
    }
}
puts "Setup after the useful skew:"
report_worst_slack -max -digits 3
report_tns -max -digits 3


# Repair slew, capacitance and hold with the unchanged cells locked, so that only new and moved cells move
set locked {}
set moved [masters]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name]
            && [dict get $before_insts $name] eq [dict get $moved $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Return the pins over their slew or capacitance limit on the routed parasitics
proc electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend found $pin
        } elseif {[string match *VIOLATED* $line]} {
            error "unparsed line of the limit report: $line"
        }
    }
    return [lsort -unique $found]
}

# Buffer each pin over its limit: a load behind a buffer placed at the pin, a driver with a buffer placed at the
# driver that takes over all of its loads. The resizer's own repair can't do this here, because it estimates the
# nets that it changes from wire-load models and sees them fixed.
set units [expr {double([$block getDbUnitsPerMicron])}]
set violators [electrical_violators]

# Buffer macro outputs near their limit too, because the routing of this stage can add a few femtofarads to their
# nets: an SRAM output under its limit here ended at 64.41 fF, over the 64 fF of the kit, in the final extraction
set scene [sta::find_scene slow]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[[$pin net] capacitance $scene max] > $::env(ECO_MACRO_LOAD) * 1e-12} {
            lappend violators [get_full_name $pin]
        }
    }
}
set violators [lsort -unique $violators]
puts "Pins over their slew or capacitance limit: [llength $violators]"
set index 0
foreach name $violators {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
        error "no single pin $name"
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
    set buffer "eco_electrical_$index"
    if {[get_property $pin direction] eq "input"} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -buffer_name $buffer -net_name ${buffer}_net \
            -location [list [expr {$x / $units}] [expr {$y / $units}]]
    } else {
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -buffer_name $buffer \
            -net_name ${buffer}_net -location [list [expr {$x / $units}] [expr {$y / $units}]]
    }
    puts "Buffered $name with $buffer"
    incr index
}

# Repair hold, keeping a setup margin, because delay cells on a shared branch also slow the long paths. The repair
# times its new nets without parasitics, and an sg13g2_dlygate4sd3_1 (0.87 ns at the slow corner) that it put on a
# counter's carry chain in run 58 left that path 0.021 ns short after routing, so it takes the smaller delay cells
# and a wider setup margin.
set_dont_use sg13g2_dlygate4sd3_1
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) -skip_pin_swap

# Take new delay cells off the paths within ECO_SETUP_MARGIN of failing setup. The hold repair times its own new
# nets without parasitics, and one delay cell that it put on a counter's carry chain in run 58 left that path
# 0.021 ns short after routing. A cell goes back in when its loads' hold slack falls below ECO_HOLD_KEEP without it.
set candidates {}
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 1000 \
        -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} {
            continue
        }
        set name [get_full_name $inst]
        if {![dict exists $before_insts $name] && [string match sg13g2_dlygate* [get_property $inst ref_name]]} {
            dict set candidates $name 1
        }
    }
}
set removed {}
foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    remove_buffers $name
    if {[$block findInst $name] ne "NULL"} {
        error "remove_buffers left $name in place"
    }
    set pins [lmap load $loads { sta::find_pin $load }]
    set hold [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_min }]]
    if {$hold < $::env(ECO_HOLD_KEEP)} {
        insert_buffer -buffer_cell $master -load_pins $pins -buffer_name $name -net_name ${name}_net \
            -location [list [expr {$x / $units}] [expr {$y / $units}]]
        puts [format "  delay cell %s kept: hold %.3f ns without it" $name $hold]
    } else {
        dict set removed $name 1
    }
}
puts "Delay cells taken off paths near failing setup: [dict size $removed] of [dict size $candidates]"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Unroute every net whose pins changed or whose cells were resized or moved, and route them again
set changed {}
set after_insts [masters]
dict for {name pins} [connections] {
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
        dict set changed $name 1
    }
}
dict for {name state} $after_insts {
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq $state} {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] 1
        }
    }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before_insts]}] new cells, [dict size $changed] nets to route again"
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_violations.rpt -verbose 1

# Repair antenna faults of the new wires, as the routing stage does
for {set round 1} {$round <= 3} {incr round} {
    set faults [check_antennas]
    puts "Antenna nets after ECO round $round: $faults"
    if {!$faults || ![repair_antennas sg13g2_antennanp]} {
        break
    }
    detailed_route -output_drc $reports/eco_violations.rpt -verbose 1
}
check_antennas -report_file $reports/eco_antennas.rpt

# Fill again and reconnect the supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Check that every signal net has wires
set open_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr open_nets
    }
}
puts "Signal nets without wires: $open_nets"
if {$open_nets} {
    error "$open_nets signal nets are unrouted"
}
report_design_area

write_db $::env(FLOW_BUILD)/eco.odb
