# Macro clock offsets, for the tree stage and the ECO

# Return a clock's arrival at a pin at one corner
proc corner_arrival {pin clock corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock $corner]} {
        error "no $corner arrival of $clock at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# make trees holds each macro's clock 0 to 0.4 ns ahead of the registers' mean at the slow corner, on the tree stage's
# database and on the final one. Delay each macro's clock by sg13g2_buf_1 pads at its clock pin, at most three, while
# it leads the mean by more than limit. Each pad is named after the macro and prefix, and refresh runs before each
# measurement, to bring the parasitics up to date.
proc pad_macro_clocks {limit prefix refresh} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/A_CLK"]
        lassign [[$inst findITerm A_CLK] getAvgXY] -> x y
        for {set step 0} {$step < 3} {incr step} {
            uplevel #0 $refresh
            set offset [expr {[mean_clock_arrival clk slow] - [corner_arrival $pin clk slow]}]
            puts [format "Macro %s clocked %.3f ns ahead of the registers' mean" [$inst getName] $offset]
            if {$offset <= $limit} {
                break
            }
            set name "[string map {. _} [$inst getName]]_${prefix}_$step"
            insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name $name -net_name ${name}_net \
                -location [list [expr {$x / $units}] [expr {$y / $units}]]
            puts "  added $name"
        }
    }
}
