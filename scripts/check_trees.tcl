# Clock tree insertion delay and skew check

set passed 0
set failed 0

# Print one item and count it
proc item {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
        incr ::passed
    } else {
        puts "FAIL $name: $detail"
        incr ::failed
    }
}

# Print one figure
proc figure {name value} {
    puts "FIGURE $name $value"
}

# Limits. The chip delivers clk and axil_clk to the pins within 150 ps of each other and can't see inside the
# block, so the two trees' mean insertion delays must match within the same 150 ps. Skew inside one tree is held
# to 300 ps, under 4% of the core period.
set match_limit 0.150
set skew_limit 0.300

# Mean insertion delay of each tree, from the plan's estimate for this die with 10% for routing
set insertion_limits {slow 2.4 fast 1.2}

# Early clock of the SRAM macros against the registers' mean. Never late, because that adds to the hold at their
# inputs, and at most 0.4 ns early at the slow corner, inside the 0.435 ns of setup slack that the tightest macro
# input had in release 1.0 (doc/plan.rst, Clock trees)
set macro_offset_limits {slow {0.0 0.4} fast {0.0 0.2}}

# Read one corner's Liberty and the database, one corner a session
set database $::env(TREES_DB)
set stage $::env(TREES_STAGE)
set corner $::env(TREES_CORNER)
set spef [expr {[info exists ::env(TREES_SPEF)] ? $::env(TREES_SPEF) : ""}]
puts "Checking the clock trees of $database at the $corner corner"
set inputs [list $database]
if {$spef ne ""} {
    lappend inputs $spef
}
foreach file $inputs {
    if {![file exists $file]} {
        puts "FAIL $stage $corner trees: no file $file"
        exit 1
    }
}
set libraries [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach file $libraries {
    read_liberty $file
}
read_db $database
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/dhz_flow.sdc

# Take the extracted parasitics where given, placement estimates otherwise
if {$spef ne ""} {
    puts "Parasitics from $spef"
    read_spef $spef
} else {
    puts "Parasitics estimated from placement"
    estimate_parasitics -placement
}
set_operating_conditions -analysis_type on_chip_variation
sta::find_timing_cmd 1

# Measure each clock pin of the registers and macros. A pin's insertion delay is the midpoint of its early and
# late arrival, because the 5% derate of the constraints moves the two apart.
# Return the clock gate nearest above a register's clock pin, through the tree's buffers; "ungated" for a pin
# whose buffers lead back to the port, and "macro" for a macro's pin
proc clock_group {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return macro
    }
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ungated
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock pin [get_full_name $pin] is driven by [$inst getName] ($master), neither a buffer nor a gate"
        }
        set net [$input getNet]
    }
}

# Midpoint of a pin's early and late arrival of a clock's rising edge, or an empty string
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

# Write one table row a clock gate: the gate's own arrival, and its sinks' count, minimum, mean and maximum
proc write_groups {file clock groups} {
    set rows {}
    dict for {group values} $groups {
        set values [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set own ""
        if {$group ni {ungated macro}} {
            set own [pin_arrival [get_pins $group/CLK] $clock]
            if {$own eq ""} {
                error "clock gate $group has no propagated $clock arrival"
            }
            set own [format %.3f $own]
        }
        lappend rows [list $group $own [llength $values] [lindex $values 0] $mean [lindex $values end]]
    }
    foreach row [lsort -real -index 5 -decreasing $rows] {
        lassign $row group own count minimum mean maximum
        puts $file [format "%-8s %-48s %7s %5d %7.3f %7.3f %7.3f %7.3f" $clock $group $own $count $minimum $mean \
            $maximum [expr {$maximum - $minimum}]]
    }
}
set table ""
if {[info exists ::env(TREES_TABLE)]} {
    set table [open $::env(TREES_TABLE) w]
    puts $table "# Clock gates of $database at the $corner corner, insertion delay in ns (midpoint of early and late)"
    puts $table [format "%-8s %-48s %7s %5s %7s %7s %7s %7s" clock gate gate sinks min mean max spread]
}

set means {}
foreach clock {clk axil_clk} {
    set groups {}
    set delays {}
    set macros {}
    set unclocked {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set delay [pin_arrival $pin $clock]
        if {$delay eq ""} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        set group [clock_group $pin]
        if {$group eq "macro"} {
            lappend macros [list $delay [get_full_name $pin]]
            continue
        }
        lappend delays [list $delay [get_full_name $pin]]
        dict lappend groups $group $delay
    }
    if {![llength $delays] || [llength $unclocked]} {
        item "$stage $corner $clock tree" 0 "[llength $delays] pins measured, [llength $unclocked] without a\
            propagated $clock arrival [lrange $unclocked 0 2]"
        continue
    }

    if {$table ne ""} {
        write_groups $table $clock $groups
    }

    # Summarize the tree
    set delays [lsort -real -index 0 $delays]
    set sum 0.0
    foreach entry $delays {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $delays]}]
    lassign [lindex $delays 0] minimum first
    lassign [lindex $delays end] maximum last
    set skew [expr {$maximum - $minimum}]
    dict set means $clock $mean
    set prefix ${stage}_${corner}_$clock
    figure ${prefix}_sinks [llength $delays]
    figure ${prefix}_mean_ns [format %.3f $mean]
    figure ${prefix}_min_ns [format %.3f $minimum]
    figure ${prefix}_max_ns [format %.3f $maximum]
    figure ${prefix}_skew_ns [format %.3f $skew]
    figure ${prefix}_mean_clock_arrival_ns [format %.3f [mean_clock_arrival $clock]]
    set detail [format "%d sinks, mean %.3f ns, min %.3f ns at %s, max %.3f ns at %s, skew %.3f ns" \
        [llength $delays] $mean $minimum $first $maximum $last $skew]
    set insertion_limit [dict get $insertion_limits $corner]
    item "$stage $corner $clock insertion" [expr {$mean <= $insertion_limit}] \
        [format "mean %.3f ns, limit %.3f ns" $mean $insertion_limit]
    if {$corner eq "slow"} {
        item "$stage $corner $clock skew" [expr {$skew <= $skew_limit}] "$detail, limit [format %.3f $skew_limit] ns"
    } else {
        puts "$clock: $detail"
    }

    # Check each macro's early clock against the registers' mean
    lassign [dict get $macro_offset_limits $corner] low high
    foreach entry $macros {
        lassign $entry delay name
        set offset [expr {$mean - $delay}]
        figure ${prefix}_offset_[string map {. _ / _} $name]_ns [format %.3f $offset]
        item "$stage $corner $name offset" [expr {$offset >= $low && $offset <= $high}] \
            [format "%.3f ns before the registers' mean, limits %.3f to %.3f ns" $offset $low $high]
    }
}

# Compare the two trees
if {[dict size $means] == 2} {
    set gap [expr {[dict get $means axil_clk] - [dict get $means clk]}]
    figure ${stage}_${corner}_mean_gap_ns [format %.3f $gap]
    item "$stage $corner tree match" [expr {abs($gap) <= $match_limit}] \
        [format "axil_clk mean %.3f ns, clk mean %.3f ns, gap %+.3f ns, limit %.3f ns" [dict get $means axil_clk] \
            [dict get $means clk] $gap $match_limit]
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
