# Hand-off views of dhz: constraints, abstract, netlist, layout, parasitics and pin order

source flow/open_stage.tcl
open_stage $::env(FLOW_BUILD)/final.odb
set block [ord::get_db_block]
set views $::env(FLOW_BUILD)/views
file mkdir $views

# Write one mode's constraints flat, with budgets from this layout's tree. A session takes one mode only, because
# the budgets of a second mode read into the same session lose their reference pins.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set ::clock_tree_built 1
read_sdc constraints/dhz_$mode.sdc
write_sdc -no_timestamp $views/dhz_$mode.sdc
puts "Wrote $views/dhz_$mode.sdc"
if {$mode ne "func"} {
    exit
}

# Write the abstract with the occupied layers blocked
write_abstract_lef -bloat_occupied_layers $views/dhz.lef

# Write the scan-inserted netlist without fill
write_verilog -remove_cells $::env(FILL_CELLS) $views/dhz.v

# Copy the parasitics of the final extraction and the layout, dated now so that make sees them as made here
foreach {source target} [list final_max.spef dhz_max.spef final_min.spef dhz_min.spef final.gds dhz.gds] {
    file copy -force $::env(FLOW_BUILD)/$source $views/$target
    file mtime $views/$target [clock seconds]
}

# List the pins by edge, each edge in order: west and east from south to north, north and south from west to east
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set edges {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set along [expr {$edge in {west east} ? $y : $x}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    dict lappend edges $edge [list $along [$bterm getName] $layer [expr {$x / $units}] [expr {$y / $units}]]
}
set channel [open $views/dhz_pins.txt w]
puts $channel "# edge order pin layer x_um y_um"
foreach edge {north east south west} {
    set order 0
    foreach pin [lsort -integer -index 0 [dict get $edges $edge]] {
        lassign $pin along name layer x y
        puts $channel [format "%s %d %s %s %.3f %.3f" $edge [incr order] $name $layer $x $y]
    }
    puts "Pins on the $edge edge: $order"
}
close $channel
