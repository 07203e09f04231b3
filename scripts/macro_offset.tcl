# SRAM clock offset bounds

# Read one corner and the database
set database $::env(OFFSET_DB)
set corner $::env(OFFSET_CORNER)
foreach file [list $database $::env(OFFSET_SPEF)] {
    if {![file exists $file]} {
        puts "FAIL macro offset: no file $file"
        exit 1
    }
}
foreach file [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner] {
    read_liberty $file
}
read_db $database
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/dhz_flow.sdc
set block [ord::get_db_block]

# Take the hold cells out at the fast corner, to see the hold that an offset would have to cover, and time the
# changed nets from placement
if {$corner eq "fast"} {
    set names [lmap inst [$block getInsts] { expr {[regexp {^hold[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]} }]
    if {![llength $names]} {
        puts "FAIL macro offset: no hold cells in $database"
        exit 1
    }
    remove_buffers {*}$names
    set left [llength [lmap inst [$block getInsts] { expr {[regexp {^hold[0-9]+$} [$inst getName]] ? 1 : [continue]} }]]
    puts "Hold cells taken out: [llength $names], left: $left"
    if {$left} {
        puts "FAIL macro offset: $left hold cells could not be taken out"
        exit 1
    }
    estimate_parasitics -placement
} else {
    read_spef $::env(OFFSET_SPEF)
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::find_timing_cmd 1

# Report the worst slack of each macro pin class: inputs by setup at the slow corner and hold at the fast one,
# outputs by the setup of the read paths they launch
proc worst_slack {pins kind} {
    set worst ""
    set count 0
    foreach pin $pins {
        set options [expr {$kind eq "read" ? [list -from $pin -path_delay max] :
            [list -to $pin -path_delay [expr {$kind eq "setup" ? "max" : "min"}]]}]
        foreach end [find_timing_paths {*}$options -group_path_count 1] {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                incr count
            }
        }
    }
    return [list $worst $count]
}
puts [format "%-34s %-8s %6s %10s %9s" macro pins count worst_ns negative]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach prefix {A_DIN A_ADDR A_BM A_MEN A_WEN A_REN A_DOUT} {
        set pins [get_pins -quiet [$inst getName]/${prefix}*]
        if {![llength $pins]} {
            continue
        }
        set kind [expr {$prefix eq "A_DOUT" ? "read" : ($corner eq "slow" ? "setup" : "hold")}]
        if {$kind eq "read" && $corner eq "fast"} {
            continue
        }
        lassign [worst_slack $pins $kind] worst count
        if {$worst eq ""} {
            puts [format "%-34s %-8s %6d %10s" [$inst getName] $prefix [llength $pins] "tied"]
            continue
        }
        puts [format "%-34s %-8s %6d %10.3f %9d  %s" [$inst getName] $prefix [llength $pins] $worst $count $kind]
    }
}
