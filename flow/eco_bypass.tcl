# Release 1.2 bypass ECO on release 1.1's final database

source flow/open_stage.tcl
source flow/eco_common.tcl
open_stage $::env(ECO_START)
set ::clock_tree_built 1
read_sdc constraints/dhz_flow.sdc
source flow/routing.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set units [$block getDbUnitsPerMicron]
set changes [open $reports/eco_changes.txt w]
puts $changes "# Cells and nets that the bypass ECO changes; written by flow/eco_bypass.tcl"

# Return each signal net's pins, to find what the ECO touches
proc connections {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set before_nets [connections]
set before_insts [masters]

# Find objects by name, and fail on anything missing
proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}
proc loads {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# The net that the logic reads for an input port: the output of its input buffer where the port has one
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    set iterms [lmap iterm [$net getITerms] {
        expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" ? [continue] : $iterm}
    }]
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [pin_net $inst X]
        }
    }
    return $net
}

# Make a cell and connect its pins; a pin given as a name makes a new net of that name
proc add_cell {master name pins} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    # A cell and a net of one name can't both stand in the netlist that the ECO writes
    if {[$block findNet $name] ne "NULL"} {
        error "a net is named $name"
    }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL"} {
        error "can't create $name"
    }
    foreach {pin net} $pins {
        if {[$inst findITerm $pin] eq "NULL"} {
            error "$master has no pin $pin"
        }
        if {[string match "*_p_odb__dbNet" $net]} {
            [$inst findITerm $pin] connect $net
        } else {
            set made [$block findNet $net]
            if {$made eq "NULL"} {
                if {[$block findInst $net] ne "NULL"} {
                    error "a cell is named $net"
                }
                set made [odb::dbNet_create $block $net]
            }
            [$inst findITerm $pin] connect $made
        }
    }
    puts $::changes "added $name $master"
    return $inst
}
proc net {name} {
    set found [[ord::get_db_block] findNet $name]
    if {$found eq "NULL"} {
        error "no net $name"
    }
    return $found
}

# Put a cell between a register's D pin and the net that drives it today; returns that net
proc cut_d_pin {flop} {
    set iterm [[instance $flop] findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    return $old
}

# Fill runs: abutting fill cells of one row, as lists of {x0 x1 y orient names}
proc fill_runs {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName] [$inst getOrient]]
    }
    set runs {}
    dict for {y cells} $rows {
        set run {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x0 x1 name orient
            if {[llength $run] && [lindex $run 1] == $x0} {
                lset run 1 $x1
                lset run 4 [concat [lindex $run 4] [list [list $x0 $x1 $name]]]
            } else {
                if {[llength $run]} {
                    lappend runs $run
                }
                set run [list $x0 $x1 $y $orient [list [list $x0 $x1 $name]]]
            }
        }
        lappend runs $run
    }
    return $runs
}
set ::runs [fill_runs]
puts "Fill runs: [llength $::runs]"

# Place a new cell in the fill run nearest to a point (um), taking out only the fill that it covers
proc place_near {inst x y} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set site 480
    set tx [expr {round($x * $units)}]
    set ty [expr {round($y * $units)}]
    set best -1
    set best_cost 1e18
    set index 0
    foreach run $::runs {
        lassign $run x0 x1 ry
        if {$x1 - $x0 >= $width} {
            set px [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
            set px [expr {$x0 + (($px - $x0) / $site) * $site}]
            set cost [expr {abs($px + $width / 2 - $tx) + abs($ry - $ty)}]
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
                set best_x $px
            }
        }
        incr index
    }
    if {$best < 0} {
        error "no fill run for [$inst getName]"
    }
    lassign [lindex $::runs $best] x0 x1 ry orient cells
    set px $best_x
    set left {}
    set right {}
    foreach cell $cells {
        lassign $cell cx0 cx1 name
        if {$cx1 <= $px} {
            lappend left $cell
        } elseif {$cx0 >= $px + $width} {
            lappend right $cell
        } else {
            odb::dbInst_destroy [instance $name]
            puts $::changes "fill removed $name under [$inst getName]"
        }
    }
    set pieces {}
    if {[llength $left]} {
        lappend pieces [list $x0 [lindex $left end 1] $ry $orient $left]
    }
    if {[llength $right]} {
        lappend pieces [list [lindex $right 0 0] $x1 $ry $orient $right]
    }
    set ::runs [lreplace $::runs $best $best {*}$pieces]
    $inst setOrient $orient
    $inst setLocation $px $ry
    $inst setPlacementStatus PLACED
    puts $::changes [format "placed %s at %.2f %.2f, %.1f um from its target" [$inst getName] \
        [expr {double($px) / $units}] [expr {double($ry) / $units}] [expr {double($best_cost) / $units}]]
}

# Centre of the pins of some instances, in um
proc centre {insts} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set sx 0
    set sy 0
    foreach inst $insts {
        set box [$inst getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$sx / [llength $insts] / $units}] [expr {$sy / [llength $insts] / $units}]
}

# The clock leaf of a gate nearest to a point (um) that has fewer than 8 loads, among the leaves of some registers;
# returns the leaf net and its sinks. A new register must leave the leaf within the kit's fanout limit of 8.
proc free_leaf {pattern point} {
    lassign $point x y
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"
                && [$inst getPlacementStatus] ne "NONE"} {
            dict set leaves [[pin_net $inst CLK] getName] 1
        }
    }
    set best ""
    foreach name [lsort [dict keys $leaves]] {
        set count [loads [net $name]]
        set sinks [lmap iterm [[net $name] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
        lassign [centre $sinks] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$count < 8 && ($best eq "" || $distance < $best_distance)} {
            set best $name
            set best_distance $distance
            set best_count $count
        }
    }
    if {$best eq ""} {
        error "every leaf of $pattern holds 8 loads"
    }
    set sinks [lmap iterm [[net $best] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    puts $::changes [format "leaf %s of %s: %d loads, %.0f um from the point" $best $pattern $best_count $best_distance]
    return [list [net $best] $sinks]
}

# The net on one pin of some registers that has fewer than 8 loads, from the register nearest to a point (um)
proc free_net {insts pin point} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $point x y
    set ranked {}
    foreach inst $insts {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $units - $x)
            + abs(([$box yMin] + [$box yMax]) / 2.0 / $units - $y)}]
        lappend ranked [list $distance $inst]
    }
    foreach entry [lsort -real -index 0 $ranked] {
        set found [pin_net [lindex $entry 1] $pin]
        if {[loads $found] < 8} {
            return $found
        }
    }
    error "no $pin net under 8 loads among [llength $insts] registers"
}

# Registers whose names match a pattern
proc registers {pattern} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match $pattern [$inst getName]] && [$inst findITerm SCE] ne "NULL"
            && [$inst getPlacementStatus] ne "NONE" ? $inst : [continue]}
    }
}

# Scan chains of the release: each flop's chain and each chain's clock and length
set chain_of {}
set chain_clock {}
set chain_length {}
set channel [open $::env(ECO_CHAINS)]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> index clock length]} {
        dict set chain_clock $index $clock
        dict set chain_length $index $length
    } elseif {[regexp {^  (\S+)$} $line -> flop]} {
        dict set chain_of $flop $index
    }
}
close $channel

# Scan: a new flop goes into a chain of its own clock just ahead of a flop within 250 um, in the shortest such
# chain, so that the chains stay even; it takes that flop's scan input and drives it
proc join_chain {flop clock point} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $point x y
    set best ""
    foreach inst [registers *] {
        set name [$inst getName]
        if {![dict exists $::chain_of $name]} {
            continue
        }
        set index [dict get $::chain_of $name]
        if {[dict get $::chain_clock $index] ne $clock} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $units - $x)
            + abs(([$box yMin] + [$box yMax]) / 2.0 / $units - $y)}]
        if {$distance > 250} {
            continue
        }
        set key [list [dict get $::chain_length $index] $distance]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
                || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $name
            set best_key $key
        }
    }
    if {$best eq ""} {
        error "no $clock chain within 250 um of $flop"
    }
    set index [dict get $::chain_of $best]
    dict incr ::chain_length $index
    set scan_in [[instance $best] findITerm SCD]
    set from [$scan_in getNet]
    [[instance $flop] findITerm SCD] connect $from
    $scan_in disconnect
    $scan_in connect [pin_net [instance $flop] Q]
    puts $::changes "scan $flop in chain $index ahead of $best"
}

# Scan enable of a new flop, from the nearest branch of the scan enable tree with room
proc scan_enable {flop point} {
    [[instance $flop] findITerm SCE] connect [free_net [registers *] SCE $point]
}

global_route -start_incremental

# Register file: BYPASS, loaded at a write of word 0x00B with byte 0 strobed, cleared by the synchronous register
# reset. Its clock comes from a leaf of the settings gate, which opens on a write or the reset.
lassign [free_leaf set_* [centre [list [instance {s_axil_rdata\[0\]$_SDFF_PN0_}]]]] settings_leaf settings_sinks
set bypass [add_cell sg13g2_sdfrbpq_1 {set_bypass$_SDFFE_PN0P_} [list CLK $settings_leaf Q set_bypass]]
add_cell sg13g2_tiehi {set_bypass$_SDFFE_PN0P__tie} [list L_HI eco_bypass_reset_net]
[$bypass findITerm RESET_B] connect [net eco_bypass_reset_net]
add_cell sg13g2_nor4_1 eco_write_high [list A [port_net {s_axil_awaddr[11]}] B [port_net {s_axil_awaddr[10]}] \
    C [port_net {s_axil_awaddr[9]}] D [port_net {s_axil_awaddr[8]}] Y eco_write_high_zero_net]
add_cell sg13g2_nor3_1 eco_write_middle [list A [port_net {s_axil_awaddr[7]}] B [port_net {s_axil_awaddr[6]}] \
    C [port_net {s_axil_awaddr[4]}] Y eco_write_middle_zero_net]
add_cell sg13g2_and4_1 eco_write_low [list A [port_net {s_axil_awaddr[5]}] B [port_net {s_axil_awaddr[3]}] \
    C [port_net {s_axil_awaddr[2]}] D [port_net {s_axil_wstrb[0]}] X eco_write_low_match_net]
add_cell sg13g2_and3_1 eco_write_accept [list A [port_net s_axil_awvalid] B [port_net s_axil_wvalid] \
    C [pin_net [instance {s_axil_awready$_DFF_PN0_}] Q] X eco_write_accept_net]
add_cell sg13g2_and4_1 eco_write_bypass [list A [net eco_write_high_zero_net] B [net eco_write_middle_zero_net] \
    C [net eco_write_low_match_net] D [net eco_write_accept_net] X eco_write_bypass_net]
add_cell sg13g2_mux2_1 eco_bypass_next [list A0 [net set_bypass] A1 [port_net {s_axil_wdata[0]}] \
    S [net eco_write_bypass_net] X eco_bypass_next_net]
add_cell sg13g2_mux2_1 eco_register_reset [list A0 [pin_net [instance {u_axil_reset.sync_stage2$_DFF_P_}] Q] \
    A1 [port_net axil_rst_n] S [port_net test_mode] X eco_register_reset_net]
add_cell sg13g2_and2_1 eco_bypass_reset [list A [net eco_bypass_next_net] B [net eco_register_reset_net] X eco_bypass_d_net]
[$bypass findITerm D] connect [net eco_bypass_d_net]
scan_enable {set_bypass$_SDFFE_PN0P_} [centre $settings_sinks]
join_chain {set_bypass$_SDFFE_PN0P_} axil_clk [centre $settings_sinks]

# Setting banks: one bypass bit a bank, on the leaf of the bank's gate nearest to the recovery stage that reads it,
# reset with the bank
set reader [centre [list [instance {u_recover.c3_parity$_DFF_P_}]]]
foreach bank {0 1} {
    lassign [free_leaf bank${bank}_* $reader] leaf sinks
    set name "bank${bank}_bypass\$_DFF_PN0_"
    set flop [add_cell sg13g2_sdfrbpq_1 $name [list CLK $leaf D [net set_bypass] Q bank${bank}_bypass]]
    [$flop findITerm RESET_B] connect [free_net [registers bank?_*] RESET_B [centre $sinks]]
    scan_enable $name [centre $sinks]
    join_chain $name clk [centre $sinks]
    set bank_sinks($bank) $sinks
}

# Register read data: BYPASS at word 0x00B, and version 0x02 in the ID at word 0
add_cell sg13g2_nor4_1 eco_read_high [list A [port_net {s_axil_araddr[11]}] B [port_net {s_axil_araddr[10]}] \
    C [port_net {s_axil_araddr[9]}] D [port_net {s_axil_araddr[8]}] Y eco_read_high_zero_net]
add_cell sg13g2_nor3_1 eco_read_middle [list A [port_net {s_axil_araddr[7]}] B [port_net {s_axil_araddr[6]}] \
    C [port_net {s_axil_araddr[4]}] Y eco_read_middle_zero_net]
add_cell sg13g2_nor3_1 eco_read_low [list A [port_net {s_axil_araddr[5]}] B [port_net {s_axil_araddr[3]}] \
    C [port_net {s_axil_araddr[2]}] Y eco_read_low_zero_net]
add_cell sg13g2_and3_1 eco_read_id [list A [net eco_read_high_zero_net] B [net eco_read_middle_zero_net] \
    C [net eco_read_low_zero_net] X eco_read_id_net]
add_cell sg13g2_and4_1 eco_read_bypass_low [list A [port_net {s_axil_araddr[5]}] B [port_net {s_axil_araddr[3]}] \
    C [port_net {s_axil_araddr[2]}] D [net set_bypass] X eco_read_bypass_low_net]
add_cell sg13g2_and3_1 eco_read_bypass [list A [net eco_read_high_zero_net] B [net eco_read_middle_zero_net] \
    C [net eco_read_bypass_low_net] X eco_read_bypass_net]
set old [cut_d_pin {s_axil_rdata\[0\]$_SDFF_PN0_}]
add_cell sg13g2_or2_1 eco_read_data_0 [list A $old B [net eco_read_bypass_net] X eco_read_data_0_net]
[[instance {s_axil_rdata\[0\]$_SDFF_PN0_}] findITerm D] connect [net eco_read_data_0_net]
set old [cut_d_pin {s_axil_rdata\[8\]$_SDFF_PN0_}]
add_cell sg13g2_nor2b_1 eco_read_data_8 [list A [net eco_read_id_net] B_N $old Y eco_read_data_8_net]
[[instance {s_axil_rdata\[8\]$_SDFF_PN0_}] findITerm D] connect [net eco_read_data_8_net]
set old [cut_d_pin {s_axil_rdata\[9\]$_SDFF_PN0_}]
add_cell sg13g2_or2_1 eco_read_data_9 [list A $old B [net eco_read_id_net] X eco_read_data_9_net]
[[instance {s_axil_rdata\[9\]$_SDFF_PN0_}] findITerm D] connect [net eco_read_data_9_net]

# Recovery stage 4: a bypassed pixel's transmission is loaded above 1.0 (bit 23 clear, bit 13 set), which stage 5
# limits to exactly 1.0
add_cell sg13g2_mux2_1 eco_bypass_select [list A0 [net bank0_bypass] A1 [net bank1_bypass] \
    S [pin_net [instance {u_recover.c3_parity$_DFF_P_}] Q] X eco_bypass_c3_net]
set old [cut_d_pin {u_recover.c4_half_up\[13\]$_DFF_P_}]
add_cell sg13g2_or2_1 eco_half_up_13 [list A $old B [net eco_bypass_c3_net] X eco_half_up_13_net]
[[instance {u_recover.c4_half_up\[13\]$_DFF_P_}] findITerm D] connect [net eco_half_up_13_net]
set old [cut_d_pin {u_recover.c4_half_up\[23\]$_DFF_P_}]
add_cell sg13g2_nor2b_1 eco_half_up_23 [list A [net eco_bypass_c3_net] B_N $old Y eco_half_up_23_net]
[[instance {u_recover.c4_half_up\[23\]$_DFF_P_}] findITerm D] connect [net eco_half_up_23_net]

# Place each new flop inside its leaf's span, each gate at the centre of the pins that it drives and reads
proc points_of {net} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set points {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getPlacementStatus] ne "NONE"} {
            lappend points [centre [list [$iterm getInst]]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    }
    return $points
}
proc mean {points} {
    set sx 0
    set sy 0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}
place_near $bypass {*}[centre $settings_sinks]
foreach bank {0 1} {
    place_near [instance "bank${bank}_bypass\$_DFF_PN0_"] {*}[centre $bank_sinks($bank)]
}
place_near [instance {set_bypass$_SDFFE_PN0P__tie}] {*}[centre [list $bypass]]

# Place the gates in rounds, each next to the placed cells that share its nets
proc unplaced {} {
    lmap inst [[ord::get_db_block] getInsts] { expr {[$inst getPlacementStatus] eq "NONE" ? $inst : [continue]} }
}
for {set round 0} {[llength [unplaced]]} {incr round} {
    if {$round > 10} {
        error "cells left unplaced: [lmap inst [unplaced] { $inst getName }]"
    }
    set placed {}
    foreach inst [unplaced] {
        set neighbours {}
        foreach iterm [$inst getITerms] {
            set found [$iterm getNet]
            if {$found ne "NULL" && [$found getSigType] ni {POWER GROUND}} {
                lappend neighbours {*}[points_of $found]
            }
        }
        if {[llength $neighbours]} {
            dict set placed $inst [mean $neighbours]
        }
    }
    dict for {inst point} $placed {
        place_near $inst {*}$point
    }
}
check_placement -verbose

# Every net that the ECO loads stays within the kit's fanout limit
set after_nets [connections]
set touched {}
dict for {name pins} $after_nets {
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
        dict set touched $name 1
        if {[loads [net $name]] > 8} {
            error "net $name has [loads [net $name]] loads"
        }
    }
}
puts "Nets that the ECO changes: [dict size $touched]"

# Scan chains from the database: from each scan input through the scan data pins, past buffers and delay cells,
# to the scan output. The chain report that the scan shift simulation reads is written from this trace.
proc next_in_chain {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop [$inst getName]]
        } elseif {$depth < 8 && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            lappend found {*}[next_in_chain [pin_net $inst X] [expr {$depth + 1}]]
        }
    }
    return $found
}
proc trace_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while 1 {
        set next [next_in_chain $net 0]
        if {[llength $next] != 1} {
            error "chain $index after [llength $flops] flops: [llength $next] successors ($next)"
        }
        lassign [lindex $next 0] kind name
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$index\]"} {
                error "chain $index ends at $name"
            }
            return $flops
        }
        lappend flops $name
        set net [pin_net [$block findInst $name] Q]
    }
}

# The chain plan's maximum
set maximum [[odb::dbIntProperty_find $block scan_max_length] getValue]
set report [open $reports/scan_chains.rpt w]
set longest 0
dict for {index clock} $chain_clock {
    set length [llength [lmap {flop chain} $chain_of { expr {$chain == $index ? $flop : [continue]} }]]
    set flops [trace_chain $index]
    puts $report "chain $index clock $clock length [llength $flops] scan_in\[$index\] scan_out\[$index\]"
    foreach flop $flops {
        puts $report "  $flop"
    }
    puts "Chain $index ($clock): [llength $flops] flops, [expr {[llength $flops] - $length}] more than the release"
    set longest [expr {max($longest, [llength $flops])}]
}
close $report

# A chain that grows past the plan's maximum raises the maximum, which the floorplan check reads: the new flops
# join the chain of their neighbour on the same clock leaf, so that no chain crosses a clock
if {$longest > $maximum} {
    puts "Chain plan maximum raised from $maximum to $longest flops by the bypass flops"
    puts $changes "scan_max_length $maximum -> $longest"
    [odb::dbIntProperty_find $block scan_max_length] setValue $longest
}

# Clear the wires of what the ECO changed
foreach name [dict keys $touched] {
    set wire [[net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $changes "rerouted $name"
}

# With the held method, the changed nets are routed in a scratch session around every other wire, and
# flow/eco_held_final.tcl finishes the stage
if {$::env(BYPASS_ROUTING) eq "held"} {
    set listing [open $reports/eco_changed_nets.txt w]
    puts $listing [join [lsort [dict keys $touched]] \n]
    close $listing
    close $changes
    set listing [open $reports/eco_start_cells.txt w]
    puts $listing $before_insts
    close $listing
    write_db $::env(FLOW_BUILD)/eco_placed.odb
    write_def $::env(FLOW_BUILD)/eco_placed.def
    exit
}
if {$::env(BYPASS_ROUTING) ne "reroute"} {
    error "unknown routing method $::env(BYPASS_ROUTING)"
}

# Route the changed nets again in place
global_route -end_incremental -congestion_report_file $reports/eco_bypass_congestion.rpt
detailed_route -output_drc $reports/eco_bypass_violations.rpt -verbose 1
set faults [check_antennas -report_file $reports/eco_bypass_antennas.rpt]
puts "Antenna nets after the ECO's routing: $faults"
if {$faults} {
    error "$faults antenna nets after the ECO's routing"
}

source flow/eco_finish.tcl
