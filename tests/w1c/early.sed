# Clear sticky bits one clk edge early
# Take the clear from the edge detector and skip the pulse flop.
s/^\( *sticky_bits <= (sticky_bits & ~\)clear_pulse\() | ev_err;\)$/\1clear_edge\2/
