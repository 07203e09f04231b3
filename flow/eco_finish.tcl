# Close of the bypass ECO stage, after the changed nets are routed

# Fill the sites left over beside the new cells, and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Every signal net has wires
set open_nets 0
foreach found [$block getNets] {
    if {[$found getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$found getITerms]] + [llength [$found getBTerms]] > 1 && [$found getWire] eq "NULL"} {
        incr open_nets
    }
}
puts "Signal nets without wires: $open_nets"
if {$open_nets} {
    error "$open_nets signal nets are unrouted"
}

# Summary of the change against the start database
set after_insts [masters]
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name state} $before_insts {
    if {![dict exists $after_insts $name]} {
        dict incr counts removed
        if {[lindex $state 0] ni $::env(FILL_CELLS)} {
            puts $changes "removed $name"
        }
    } elseif {[lindex [dict get $after_insts $name] 0] ne [lindex $state 0]} {
        dict incr counts resized
        puts $changes "resized $name [lindex $state 0] -> [lindex [dict get $after_insts $name] 0]"
    } elseif {[dict get $after_insts $name] ne $state} {
        dict incr counts moved
        puts $changes "moved $name"
    }
}
dict for {name state} $after_insts {
    if {![dict exists $before_insts $name]} {
        dict incr counts added
        if {[lindex $state 0] in $::env(FILL_CELLS)} {
            puts $changes "fill added $name"
        }
    }
}
puts "ECO against the start database: [dict get $counts added] cells added, [dict get $counts removed] removed,\
    [dict get $counts resized] resized, [dict get $counts moved] moved, [dict size $touched] nets rerouted"
close $changes
report_design_area

write_db $::env(FLOW_BUILD)/eco.odb
