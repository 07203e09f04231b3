name,figure,value
dhz,bench_cycles,52279
dhz,bench_input_hold_cycles,0
dhz,bench_latency_cycles,11
dhz,bench_passthrough_cycles,2
dhz,bench_pixels_per_kcycle,1000
dhz,bench_solver_cycles,276
dhz,cell_area_um2,1.0477e+06
dhz,core_area_um2,2.74979e+06
dhz,die_area_um2,2.93463e+06
dhz,excepted_endpoints,1954
dhz,exceptions,10
dhz,hold_slack_ns,0.090548
dhz,max_delays_ns,48.333
dhz,period_ns,8.333
dhz,power_mw,24.32
dhz,setup_slack_ns,0.154041
dhz,synth_cells,111753
dhz,timed_endpoints,31495
dhz,wire_length_um,3.26787e+06
dhz_bypass,bench_cycles,52279
dhz_bypass,bench_input_hold_cycles,0
dhz_bypass,bench_latency_cycles,11
dhz_bypass,bench_passthrough_cycles,2
dhz_bypass,bench_pixels_per_kcycle,1000
dhz_bypass,bench_solver_cycles,276
dhz_bypass,cell_area_um2,1.04814e+06
dhz_bypass,core_area_um2,2.74979e+06
dhz_bypass,die_area_um2,2.93463e+06
dhz_bypass,excepted_endpoints,1963
dhz_bypass,exceptions,10
dhz_bypass,hold_slack_ns,0.090552
dhz_bypass,max_delays_ns,48.333
dhz_bypass,period_ns,8.333
dhz_bypass,power_mw,24.3222
dhz_bypass,setup_slack_ns,0.154282
dhz_bypass,synth_cells,111275
dhz_bypass,timed_endpoints,31512
dhz_bypass,wire_length_um,3.27083e+06
dhz_patched,bench_cycles,52279
dhz_patched,bench_input_hold_cycles,0
dhz_patched,bench_latency_cycles,11
dhz_patched,bench_passthrough_cycles,2
dhz_patched,bench_pixels_per_kcycle,1000
dhz_patched,bench_solver_cycles,276
dhz_patched,cell_area_um2,1.06904e+06
dhz_patched,core_area_um2,2.74979e+06
dhz_patched,die_area_um2,2.93463e+06
dhz_patched,excepted_endpoints,1948
dhz_patched,exceptions,10
dhz_patched,hold_slack_ns,0.095188
dhz_patched,max_delays_ns,48.333
dhz_patched,period_ns,8.333
dhz_patched,power_mw,25.6181
dhz_patched,setup_slack_ns,0.12531
dhz_patched,synth_cells,111291
dhz_patched,timed_endpoints,32282
dhz_patched,wire_length_um,3.34205e+06
