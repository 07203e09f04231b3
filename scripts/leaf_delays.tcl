# Clock leaf insertion delays

set database $::env(LEAVES_DB)
set corner $::env(LEAVES_CORNER)

proc fail {reason} {
    puts "FAIL $::corner leaf table: $reason"
    exit 1
}

set spef $::env(LEAVES_SPEF)
puts "Measuring the clock leaves of $database at the $corner corner, parasitics from $spef"

# Open one corner, clock trees propagated
source scripts/timing_session.tcl
open_timing $database $corner $spef
sta::find_timing_cmd 1

# Midpoint of a pin's early and late arrival of a clock's rising edge, or an empty string. This is the measure of
# scripts/check_trees.tcl, so that both report the same insertion delay for a pin.
proc pin_arrival {pin clock} {
    set edge [[sta::find_clock $clock] time rise]
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || ![regexp " $clock \\^ \\(clock prop\\)" [$path tag]]} {
            return ""
        }
        lappend times [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Group the register and macro clock pins by their net
set leaves {}
set clocks {}
set measured 0
foreach clock {clk axil_clk} {
    set pins [all_registers -clock_pins -clock $clock]
    puts "$clock: [llength $pins] clock pins"
    foreach pin $pins {
        set delay [pin_arrival $pin $clock]
        if {$delay eq ""} {
            fail "[get_full_name $pin] has no propagated $clock arrival"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
            fail "[get_full_name $pin] is not connected"
        }
        set name [$net getName]
        if {[dict exists $clocks $name] && [dict get $clocks $name] ne $clock} {
            fail "$name carries both [dict get $clocks $name] and $clock"
        }
        dict set clocks $name $clock
        dict lappend leaves $name $delay
        incr measured
    }
}
set total [llength [all_registers -clock_pins]]
if {!$measured || $measured != $total} {
    fail "$measured of $total register and macro clock pins measured on clk and axil_clk"
}

# Name each leaf's driver, an instance pin or a port
proc leaf_driver {net} {
    set output [$net getFirstOutput]
    if {$output ne "NULL"} {
        set inst [$output getInst]
        return [list [$inst getName]/[[$output getMTerm] getName] [[$inst getMaster] getName]]
    }
    foreach bterm [$net getBTerms] {
        return [list [$bterm getName] port]
    }
    fail "clock leaf [$net getName] has no driver"
}

# Find the nearest trunk net of the built tree above a leaf, skipping the tree's own leaf nets (clknet_leaf_*), so
# that leaves that move together can be traced to one trunk
proc leaf_trunk {net} {
    for {set level 0} {$level < 64} {incr level} {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            return -
        }
        set inst [$output getInst]
        set input [$inst findITerm [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return -
        }
        set net [$input getNet]
        if {[string match clknet_* [$net getName]] && ![string match *leaf* [$net getName]]} {
            return [$net getName]
        }
    }
    return -
}

# Format one row a leaf, then write the table whole, so that a failed run leaves no partial table
set block [ord::get_db_block]
set rows {}
foreach name [lsort [dict keys $leaves]] {
    set clock [dict get $clocks $name]
    set delays [lsort -real [dict get $leaves $name]]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set net [$block findNet $name]
    lassign [leaf_driver $net] driver cell
    lappend rows [format "%-8s %-56s %-56s %-18s %-24s %5d %8.4f %8.4f %8.4f" $clock $name $driver $cell \
        [leaf_trunk $net] [llength $delays] $mean [lindex $delays 0] [lindex $delays end]]
}
set table [open $::env(LEAVES_TABLE) w]
puts $table "# Clock leaves of $database at the $corner corner, insertion delay of the sinks in ns (midpoint of early\
    and late)"
puts $table [format "%-8s %-56s %-56s %-18s %-24s %5s %8s %8s %8s" clock net driver cell trunk sinks mean min max]
puts $table [join $rows \n]
close $table
puts "Wrote [dict size $leaves] leaves with $measured sinks to $::env(LEAVES_TABLE)"
