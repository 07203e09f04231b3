# Clear sticky bits one clk edge late
# Add a flop after the pulse flop and clear from it.
/^ *reg  \[3:0\]  clear_pulse;$/a\
    reg  [3:0]  clear_delayed;
/^ *clear_pulse <= 4'b0000;$/a\
            clear_delayed <= 4'b0000;
/^ *clear_pulse <= clear_edge;$/a\
            clear_delayed <= clear_pulse;
s/^\( *sticky_bits <= (sticky_bits & ~\)clear_pulse\() | ev_err;\)$/\1clear_delayed\2/
