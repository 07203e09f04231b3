# Close of the bypass ECO with held wires

source flow/open_stage.tcl
source flow/eco_common.tcl
open_stage $::env(FLOW_BUILD)/eco_routed.odb
set ::clock_tree_built 1
read_sdc constraints/dhz_flow.sdc
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# Read what the placing step of the stage left
set channel [open $reports/eco_start_cells.txt]
set before_insts [read $channel]
close $channel
set channel [open $reports/eco_changed_nets.txt]
set touched {}
foreach name [read $channel] {
    dict set touched $name 1
}
close $channel
set changes [open $reports/eco_changes.txt a]

# Check the copied wires for antenna faults in the database itself
set faults [check_antennas -report_file $reports/eco_bypass_antennas.rpt]
puts "Antenna nets after the held-wire routing: $faults"
if {$faults} {
    error "$faults antenna nets after the held-wire routing"
}

source flow/eco_finish.tcl
