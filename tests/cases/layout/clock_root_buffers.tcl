# Clock tree database with a string of buffers at the axil_clk root and at an SRAM's clock pin

foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(TREES_GOOD_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Insert twenty small buffers one after the other at the port, which delays every axil_clk sink alike
set box [[$block findBTerm axil_clk] getBBox]
set location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
for {set index 0} {$index < 20} {incr index} {
    set root [[[$block findBTerm axil_clk] getNet] getName]
    insert_buffer -buffer_cell sg13g2_buf_1 -net $root -buffer_name axil_clk_delay_$index \
        -net_name axil_clk_delay_${index}_net -location $location
}
puts "Inserted 20 buffers at the axil_clk root"

# Insert ten more at the clock pin of u_cur's SRAM, which makes it later than the registers
for {set index 0} {$index < 10} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins u_cur.u_macro/A_CLK] -buffer_name macro_delay_$index \
        -net_name macro_delay_${index}_net
}
puts "Inserted 10 buffers at u_cur.u_macro/A_CLK"

write_db $::env(TREES_DB)
