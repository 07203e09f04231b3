# Clock gate arrival spread

source flow/open_stage.tcl
open_stage $::env(SPREAD_DB)
set ::clock_tree_built 1
read_sdc constraints/dhz_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/balance_gates.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Return the late arrival of the clock at a pin
proc pin_arrival {name} {
    late_arrival [get_pins $name] clk
}

# Write one line a gate: its sinks' mean arrival, its own clock pin's arrival, the tree depth above it, the loads of
# the tree net that drives it, and its distance from the clock port
set port [[$block findBTerm clk] getBBox]
set table [open $::env(SPREAD_TABLE) w]
puts $table "gate\tsinks_ns\tclock_pin_ns\tbelow_gate_ns\tdepth\tnet_loads\tnet_driver\tdistance_um"
dict for {name group} [gate_arrivals clk] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [pin_arrival $name/CLK]
    set depth [llength [tree_path $name/CLK]]
    set net [[$inst findITerm CLK] getNet]
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    set driver [[[$net getFirstOutput] getInst] getMaster]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - [$port xMin]) + abs($y - [$port yMin])) / $units}]
    puts $table [format "%s\t%.3f\t%.3f\t%.3f\t%d\t%d\t%s\t%.0f" $name [lindex $group 0] $clock_pin \
        [expr {[lindex $group 0] - $clock_pin}] $depth $loads [$driver getName] $distance]
}
close $table
