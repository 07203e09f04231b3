# Hold repair cells by cause

proc fail {reason} {
    puts "FAIL hold classes: $reason"
    exit 1
}

# Check the inputs
set database $::env(HOLD_DB)
set spef $::env(HOLD_SPEF)
set stage_databases $::env(HOLD_STAGES)
set table_file $::env(HOLD_TABLE)
puts "Hold repair cells of $database at the fast corner, parasitics from $spef"
foreach file [concat [list $database $spef] $stage_databases] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

# Name each hold cell's stage after the first database that holds it. repair_timing names its cells hold<N>, and an
# RTL register (hold_count) also starts with hold, so the name must be exactly hold followed by digits.
proc hold_cells {block} {
    lmap inst [$block getInsts] { expr {[regexp {^hold[0-9]+$} [$inst getName]] ? $inst : [continue]} }
}
set stage_of {}
set stages {}
foreach file $stage_databases {
    set stage [file rootname [file tail $file]]
    lappend stages $stage
    set other [odb::dbDatabase_create]
    odb::read_db $other $file
    set names [lmap inst [hold_cells [[$other getChip] getBlock]] { $inst getName }]
    foreach name $names {
        if {![dict exists $stage_of $name]} {
            dict set stage_of $name $stage
        }
    }
    odb::dbDatabase_destroy $other
    puts "Hold cells in $file: [llength $names]"
}
set own_stage [file rootname [file tail $database]]
if {$own_stage ni $stages} {
    lappend stages $own_stage
}

# Read the fast corner and the database
foreach file $::env(FAST_LIB_FILES) {
    read_liberty $file
}
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set cells {}
foreach inst [hold_cells $block] {
    set master [$inst getMaster]
    if {![string match sg13g2_dlygate* [$master getName]] && ![string match sg13g2_buf_* [$master getName]]} {
        fail "[$inst getName] is a [$master getName], neither a delay cell nor a buffer"
    }
    set name [$inst getName]
    dict set cells $name [dict create master [$master getName] \
        area [expr {[$master getWidth] * [$master getHeight] / $units / $units}] \
        stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : $own_stage}] \
        class unassigned kind "" slack "" start "" end ""]
}
if {![dict size $cells]} {
    fail "no cell named hold<N> in $database"
}
puts "Hold cells: [dict size $cells]"
set gone [lsort -dictionary [lmap name [dict keys $stage_of] { expr {[dict exists $cells $name] ? [continue] : $name} }]]
puts "Hold cells of the earlier databases that are gone: [llength $gone]"

# Time the database as the flow does, with propagated clocks and the fast corner's extraction
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/dhz_flow.sdc
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation

source scripts/path_classes.tcl

# Follow the worst hold path through each cell
set index 0
set started [clock seconds]
dict for {name cell} $cells {
    incr index
    if {$index % 100 == 0} {
        puts "  $index of [dict size $cells] cells, [expr {[clock seconds] - $started}] s"
    }
    set output [get_pins -quiet $name/X]
    if {[llength $output] != 1} {
        dict set cells $name kind "no output pin X"
        continue
    }
    set path_end ""
    foreach candidate [find_timing_paths -through $output -path_delay min -group_path_count 1] {
        if {$path_end eq "" || [$candidate slack] < [$path_end slack]} {
            set path_end $candidate
        }
    }
    if {$path_end eq ""} {
        dict set cells $name kind "no hold path"
        continue
    }
    lassign [classify $path_end] class kind
    dict set cells $name class $class
    dict set cells $name kind $kind
    dict set cells $name slack [format %.3f [sta::time_sta_ui [$path_end slack]]]
    dict set cells $name start [get_full_name [get_property $path_end startpoint]]
    dict set cells $name end [get_full_name [get_property $path_end endpoint]]
}
puts "Paths followed in [expr {[clock seconds] - $started}] s"

# Return the cells of a class and stage, with an empty value matching all
proc select {class stage} {
    set found {}
    dict for {name cell} $::cells {
        if {($class eq "" || [dict get $cell class] eq $class) && ($stage eq "" || [dict get $cell stage] eq $stage)} {
            lappend found $name
        }
    }
    return $found
}

# Return the cell count, distinct endpoints and area of a list of cells
proc tally {names} {
    set endpoints {}
    set area 0.0
    foreach name $names {
        set cell [dict get $::cells $name]
        set area [expr {$area + [dict get $cell area]}]
        if {[dict get $cell end] ne ""} {
            dict set endpoints [dict get $cell end] 1
        }
    }
    return [list [llength $names] [dict size $endpoints] $area]
}

# Write the table by class and stage
set classes {skew crossing port scan macro other unassigned}
set table [open $table_file w]
puts $table "# Generated by scripts/hold_classes.tcl from $database with $spef at the fast corner"
puts $table "# Each cell counts once, on the worst hold path through it. Endpoints are those of these paths."
puts $table "# Classes: skew inside clk, crossing between clk and axil_clk, port budget, scan, macro pin, other, unassigned."
puts $table ""
set header [format "%-10s %-7s %6s %9s %10s" class stage cells endpoints area_um2]
puts $table $header
puts $header
foreach class [concat $classes total] {
    foreach stage [concat $stages total] {
        set names [select [expr {$class eq "total" ? "" : $class}] [expr {$stage eq "total" ? "" : $stage}]]
        if {![llength $names] && $stage ne "total"} {
            continue
        }
        set row [format "%-10s %-7s %6d %9d %10.1f" $class $stage {*}[tally $names]]
        puts $table $row
        puts $row
    }
}

# Break each class down by the kind of path
puts $table ""
puts $table [format "%-10s %-40s %6s %9s %10s" class kind cells endpoints area_um2]
foreach class $classes {
    set kinds {}
    foreach name [select $class ""] {
        dict lappend kinds [dict get $cells $name kind] $name
    }
    foreach kind [lsort [dict keys $kinds]] {
        puts $table [format "%-10s %-40s %6d %9d %10.1f" $class $kind {*}[tally [dict get $kinds $kind]]]
    }
}

# List every cell
puts $table ""
puts $table [format "%-10s %-20s %-7s %-10s %-40s %7s %s" cell master stage class kind slack "start -> end"]
foreach name [lsort -dictionary [dict keys $cells]] {
    set cell [dict get $cells $name]
    puts $table [format "%-10s %-20s %-7s %-10s %-40s %7s %s -> %s" $name [dict get $cell master] \
        [dict get $cell stage] [dict get $cell class] [dict get $cell kind] [dict get $cell slack] \
        [dict get $cell start] [dict get $cell end]]
}
puts $table ""
puts $table "# Hold cells of the earlier databases that are gone: [llength $gone]"
foreach name $gone {
    puts $table "gone $name [dict get $stage_of $name]"
}
close $table
puts "Table written to $table_file"

# List the unassigned cells, which count in the table under their own class
set unassigned [select unassigned ""]
foreach name $unassigned {
    puts "Unassigned $name: [dict get $cells $name kind] [dict get $cells $name start] -> [dict get $cells $name end]"
}
foreach stage $stages {
    puts "PASS hold classes $stage: [join [lmap class $classes { string cat $class " " [llength [select $class $stage]] }] {, }]"
}
puts "PASS hold classes: [dict size $cells] cells classified, [llength $unassigned] of them unassigned and listed"
