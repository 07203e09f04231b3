# Timing model of dhz at one corner

# Load only this corner, because a second corner's clock to output leaks into the model
set corner $::env(VIEW_CORNER)
set spef [dict get {slow max fast min} $corner]
foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
}
read_db $::env(FLOW_BUILD)/final.odb
set views $::env(FLOW_BUILD)/views
set work $::env(FLOW_BUILD)/objects/views_$corner
file mkdir $views $work

# Read the constraints from a run-time copy without driving cells and port loads, which the model would count into
# every arc on top of the chip's own. The flow's constraints leave scan_en and test_mode free, so the model carries
# the scan ports' arcs beside the functional ones.
set copy [file normalize $work]
file mkdir $copy/constraints
foreach file [glob constraints/*.sdc] {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set channel [open $copy/$file w]
    puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load)\M}] \n]
    close $channel
}
set here [pwd]
cd $copy
set ::clock_tree_built 1
read_sdc constraints/dhz_flow.sdc
cd $here

# Time on the corner's extracted parasitics and write the model
read_spef $::env(FLOW_BUILD)/final_$spef.spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set raw $work/dhz_$corner.lib
write_timing_model -library_name dhz_$corner -cell_name dhz $raw

# Time every input's setup and hold again with the derates. write_timing_model sets the derates aside, which
# leaves each requirement short by the block's OCV, about 5% of the clock insertion delay. The clock to output
# arcs keep no derate, because the chip's own cell derates apply to them.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set checks [dict create]
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1000000 \
            -endpoint_path_count 1]
        foreach end $ends {
            if {!([$end is_check] || [$end is_path_delay] || [$end is_gated_clock])} {
                continue
            }
            set edge [$end target_clk_edge]
            if {$edge eq "NULL"} {
                continue
            }
            set path [$end path]
            set data [expr {[$path arrival] - [[$path start_path] arrival]}]
            set latency [$end target_clk_delay]
            if {[$end min_max] eq "max"} {
                set check setup
                set value [expr {1e9 * ($data - $latency + [$end margin])}]
            } else {
                set check hold
                set value [expr {1e9 * ($latency - $data + [$end margin])}]
            }
            set clock_edge [dict get {^ rising v falling} [$edge transition]]
            set key [list $name [get_name [$end target_clk]] ${check}_$clock_edge $rf]
            if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
                dict set checks $key $value
            }
        }
    }
}

# Put the derated values into the model's setup and hold arcs, and stop on any arc that the two timings don't share
set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
set model {}
set used [dict create]
set raised {}
foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"(.+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> rf]} {
    } elseif {[regexp {^(\s*values\(")([-+0-9.eE]+)("\);)$} $line -> head old tail]
              && [regexp {^(setup|hold)_} $type]} {
        set key [list $pin $related $type $rf]
        if {![dict exists $checks $key]} {
            error "the model has a $type arc from $related to $pin ($rf) that the derated timing did not find"
        }
        set value [dict get $checks $key]
        lappend raised [expr {$value - $old}]
        dict set used $key 1
        set line [format "%s%.5f%s" $head $value $tail]
    }
    lappend model $line
}
foreach key [dict keys $checks] {
    if {![dict exists $used $key]} {
        error "the derated timing found a check [lrange $key 2 3] from [lindex $key 1] to [lindex $key 0] that the model lacks"
    }
}
if {![llength $raised]} {
    error "the model has no setup or hold arc"
}
set channel [open $views/dhz_$corner.lib w]
puts -nonewline $channel [join $model \n]
close $channel
puts [format "Derated %d setup and hold values, each raised by %.3f to %.3f ns" [llength $raised] \
    [tcl::mathfunc::min {*}$raised] [tcl::mathfunc::max {*}$raised]]
puts "Wrote $views/dhz_$corner.lib"
