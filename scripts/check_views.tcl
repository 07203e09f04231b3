# Load check of the dhz views

set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set work $::env(VIEW_CHECK_DIR)
set views $::env(FLOW_BUILD)/views
set figures_file $work/block_$corner.txt
file mkdir $work

# Limits of the comparison: arcs within 20 ps, and no block port without a figure on both sides
set tolerance 0.020
set clocks {clk 8.333 axil_clk 16.666}
set register_ports {s_axil_* axil_rst_n}

# Measure each port's setup and hold requirement and its clock to output, in ns, keyed by port, clock, figure
# and edge. An input is launched at 0 from an ideal clock edge and an output is required at 0, so each figure is
# the worst over every register that the port reaches, with the derates and without uncertainty.
proc measure_ports {} {
    set found [dict create]
    set clock_ports [get_ports {clk axil_clk}]
    foreach port [get_ports -filter "direction == input"] {
        if {[lsearch -exact $clock_ports $port] >= 0} {
            continue
        }
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 100000 \
                    -endpoint_path_count 1] {
                if {![$end is_check] && ![$end is_gated_clock] && ![$end is_path_delay]} {
                    continue
                }
                set path [$end path]
                set data [expr {[$path arrival] - [[$path start_path] arrival]}]
                set latency [$end target_clk_delay]
                if {[$end min_max] eq "max"} {
                    set figure setup
                    set value [expr {$data - $latency + [$end margin]}]
                } else {
                    set figure hold
                    set value [expr {$latency - $data + [$end margin]}]
                }
                keep_worst found [list $name [get_name [$end target_clk]] $figure $rf] [expr {1e9 * $value}]
            }
        }
    }
    foreach port [get_ports -filter "direction == output"] {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach end [find_timing_paths -${rf}_to $port -path_delay min_max -group_path_count 100000 \
                    -endpoint_path_count 1] {
                set path [$end path]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock edge] || $clock ni {clk axil_clk}} {
                    continue
                }
                set edge_time [expr {$edge eq "^" ? 0.0 : [dict get $::clocks $clock] / 2}]
                set value [expr {1e9 * [$path arrival] - $edge_time}]
                if {[$end min_max] eq "max"} {
                    keep_worst found [list $name $clock output_max $rf] $value
                } else {
                    keep_worst found [list $name $clock output_min $rf] [expr {-$value}]
                }
            }
        }
    }
    return [dict map {key value} $found {expr {[lindex $key 2] eq "output_min" ? -$value : $value}}]
}

proc keep_worst {name key value} {
    upvar $name found
    if {![dict exists $found $key] || $value > [dict get $found $key]} {
        dict set found $key $value
    }
}

# Apply the measuring constraints: ideal clock edges at the ports, the block's own derates, no uncertainty
proc measuring_constraints {register_ports} {
    foreach {clock period} $::clocks {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -late -net_delay 1.05
    set_load 0.015 [all_outputs]
    set registers [get_ports $register_ports]
    foreach port [get_ports -filter "direction == input" *] {
        if {[get_full_name $port] in {clk axil_clk}} {
            continue
        }
        set clock [expr {[lsearch -exact $registers $port] >= 0 ? "axil_clk" : "clk"}]
        set_input_delay 0 -clock $clock $port
    }
    foreach port [get_ports -filter "direction == output" *] {
        set clock [expr {[lsearch -exact $registers $port] >= 0 ? "axil_clk" : "clk"}]
        set_output_delay 0 -clock $clock $port
    }

    # Drop the resets' hold, as the block's constraints do, because the model was written without it. The ports
    # are passed in a variable, because OpenSTA reads the calling command as a list to find its line.
    set resets [get_ports {rst_n axil_rst_n}]
    set_false_path -hold -from $resets
}

# Time the block itself on its routed database and this corner's extracted parasitics, and write its figures
proc measure_block {corner register_ports figures_file} {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $file
    }
    read_db $::env(FLOW_BUILD)/final.odb
    puts "Reading parasitics final_[dict get {slow max fast min} $corner].spef"
    read_spef $::env(FLOW_BUILD)/final_[dict get {slow max fast min} $corner].spef
    measuring_constraints $register_ports
    set figures [measure_ports]

    # Count the supply straps on TopMetal1 for the abstract's check
    set block [ord::get_db_block]
    set straps {}
    foreach supply {VDD VSS} {
        set count 0
        foreach bpin [[$block findBTerm $supply] getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    incr count
                }
            }
        }
        dict set straps $supply $count
    }
    set ports {}
    foreach bterm [$block getBTerms] {
        lappend ports [$bterm getName]
    }

    set channel [open $figures_file w]
    puts $channel [list ports [lsort $ports] straps $straps figures $figures]
    close $channel
    puts "Block at the $corner corner: [dict size $figures] port figures written to $figures_file"
}

if {$side eq "block"} {
    measure_block $corner $register_ports $figures_file
    exit
}

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# Read the block's figures of this corner
set channel [open $figures_file]
set block_data [read $channel]
close $channel
set block_ports [dict get $block_data ports]
set block_figures [dict get $block_data figures]

# Read the kit's LEFs, the abstract, the kit's cells and the block's model at this corner, and link the parent
set library $::env(VIEW_LIB)
puts "Loading $views/dhz.lef and $library into the parent"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $views/dhz.lef
read_liberty [lindex $::env([string toupper $corner]_LIB_FILES) 0]
read_liberty $library
read_verilog tests/cases/views/parent.v
link_design dhz_parent

# Check the abstract's pins against the database's ports, the supplies included
set master [[ord::get_db] findMaster dhz]
if {$master eq "NULL"} {
    fail "the abstract holds no macro dhz"
    exit 1
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    lappend lef_pins [$mterm getName]
}
foreach port $block_ports {
    if {$port ni $lef_pins} {
        fail "$port: no pin in the abstract"
    }
}
foreach pin $lef_pins {
    if {$pin ni $block_ports} {
        fail "$pin: pin of the abstract that the block lacks"
    }
}
foreach {supply use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} {
        continue
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1"} {
                incr shapes
            }
        }
    }
    set straps [dict get $block_data straps $supply]
    if {[$mterm getSigType] ne $use || $shapes == 0 || $shapes != $straps} {
        fail "$supply: [$mterm getSigType] with $shapes TopMetal1 shapes in the abstract, $straps straps in the block"
    } else {
        puts "PASS $supply: $use pin with $shapes TopMetal1 shapes, as the block's straps"
    }
}
set obstructions {}
foreach box [$master getObstructions] {
    dict set obstructions [[$box getTechLayer] getName] 1
}
puts "Abstract obstructions on: [lsort [dict keys $obstructions]]"

# Check that the model names every signal port of the block, and that the parent reaches each one
set cell [get_lib_cells */dhz]
foreach port $block_ports {
    if {$port in {VDD VSS}} {
        continue
    }
    if {[llength [get_lib_pins -quiet [get_full_name $cell]/$port]] != 1} {
        fail "$port: no pin in $library"
    }
    set pin [get_pins -quiet u_dhz/$port]
    if {[llength $pin] != 1 || [llength [get_nets -quiet -of_objects $pin]] != 1} {
        fail "$port: not connected in the parent"
    }
}

# Measure the model's figures in the parent as the block's were measured
measuring_constraints $register_ports
set model_figures [measure_ports]

# Time the parent with the block's port budgets, which count from the mean clock arrival at the block's
# registers. That arrival is taken as the midpoint of the model's early and late clock tree paths.
set channel [open $library]
set text [read $channel]
close $channel
set insertion {}
foreach {clock period} $clocks {
    set pin_pattern [format {\n    pin\("%s"\) \{(.*?)\n    \}} $clock]
    if {![regexp $pin_pattern $text -> clock_text]} {
        fail "$clock: no pin in $library"
        exit 1
    }
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set arc_pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $type]
        if {![regexp $arc_pattern $clock_text -> value]} {
            fail "$clock: no $type arc in $library"
            exit 1
        }
        lappend values $value
    }
    dict set insertion $clock [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
    puts [format "Model insertion delay of %s: %.3f to %.3f ns" $clock {*}$values]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set budgets {
    s_axis_* clk 3.3
    m_axis_* clk 4.2
    s_axil_* axil_clk 7.5
    raw_in_* clk 4.6
    raw_out_* clk 4.6
    scan_* clk 2.083
    test_mode clk 2.083
}
foreach {pattern clock budget} $budgets {
    set late [dict get $insertion $clock]
    foreach port [get_ports -filter "direction == input" $pattern] {
        set_input_delay -max [expr {$late + $budget}] -clock $clock $port
        set_input_delay -min $late -clock $clock $port
    }
    foreach port [get_ports -filter "direction == output" $pattern] {
        set_output_delay -max [expr {$budget - $late}] -clock $clock $port
        set_output_delay -min [expr {-$late}] -clock $clock $port
    }
}
set resets [get_ports {rst_n axil_rst_n}]
set_max_delay 8.333 -ignore_clock_latency -from $resets
puts "Parent with the port budgets at the $corner corner:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set setup_report [string trim [sta::redirect_string_end]]
report_checks -path_delay min_max -group_path_count 1 -digits 3 -format end

# Compare port by port
puts [format "%-24s %-9s %-10s %-4s %9s %9s %9s" port clock figure edge model block difference]
set worst 0.0
set worst_key ""
set compared 0
foreach key [lsort [dict keys [dict merge $block_figures $model_figures]]] {
    lassign $key port clock figure rf
    if {![dict exists $model_figures $key]} {
        fail "$port: $figure $rf against $clock, [format %.3f [dict get $block_figures $key]] ns in the block, none in the model"
        continue
    }
    if {![dict exists $block_figures $key]} {
        fail "$port: $figure $rf against $clock, [format %.3f [dict get $model_figures $key]] ns in the model, none in the block"
        continue
    }
    set model [dict get $model_figures $key]
    set block [dict get $block_figures $key]
    set difference [expr {$model - $block}]
    puts [format "%-24s %-9s %-10s %-4s %9.3f %9.3f %9.3f" $port $clock $figure $rf $model $block $difference]
    incr compared
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_key $key
    }
    if {abs($difference) > $tolerance} {
        fail "$port: $figure $rf against $clock differs by [format %.3f $difference] ns"
    }
}
set timed {}
foreach key [dict keys $block_figures] {
    dict set timed [lindex $key 0] 1
}
set untimed {}
foreach port $block_ports {
    if {$port ni {VDD VSS clk axil_clk} && ![dict exists $timed $port]} {
        lappend untimed $port
    }
}
puts "Ports that reach no register in the block or the model: [lsort -dictionary $untimed]"
if {$compared == 0} {
    fail "no arc compared"
}
# Accept unconstrained endpoints only on ports that reach no register in the block either
foreach line [split $setup_report \n] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name] || $name ni $untimed} {
        fail "check_setup in the parent: $line"
    }
}
puts [format "Compared %d arcs at the %s corner, worst difference %.3f ns at %s, tolerance %.3f ns" \
    $compared $corner $worst $worst_key $tolerance]
if {$failures} {
    puts "FAIL views load check at the $corner corner: $failures failures"
    exit 1
}
puts "PASS views load check at the $corner corner"
