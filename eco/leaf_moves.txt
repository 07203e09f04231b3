# Clock leaves of release 1.2's database that move by more than 5 ps at a corner without gaining a sink (make eco-trees)
# net corner reason
u_coef.u_cg_pixel.u_cell_clone_132_sinks slow the ECO's route of net18154, a port buffer net that gains a pin, runs beside this leaf and adds 5.4 fF of coupling (26.9 to 31.7 fF at max)
u_coef.u_cg_context.u_cell_clone_12_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_coef.u_cg_pixel.u_cell_clone_144_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_coef.u_cg_pixel.u_cell_clone_149_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_recover.u_cg_stage3.u_cell_clone_300_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_shadow.u_cg_bank1.u_cell_clone_512_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_coef.u_cg_context.u_cell_clone_10_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_coef.u_cg_pixel.u_cell_clone_129_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_coef.u_cg_pixel.u_cell_clone_143_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_coef.u_cg_pixel.u_cell_clone_147_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_coef.u_cg_pixel.u_cell_clone_150_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_input.u_cg_pixel.u_cell_clone_218_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_recover.u_cg_stage5.u_cell_clone_321_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_shadow.u_cg_bank0.u_cell_clone_501_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_shadow.u_cg_bank0.u_cell_clone_502_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_shadow.u_cg_bank1.u_cell_clone_513_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_coef.u_cg_context.u_cell_clone_9_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_recover.u_cg_stage8.u_cell_clone_364_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_recover.u_cg_stage5.u_cell_clone_326_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_recover.u_cg_stage7.u_cell_clone_353_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_status.status_clk slow the ECO's route of net18006, a port buffer net that gains a pin, runs beside the status gate's output and adds 0.8 fF of coupling there (2.86 to 3.53 fF at max); the leaf's own wires are unchanged
u_recover.u_cg_stage6.u_cell_clone_340_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_recover.u_cg_stage7.u_cell_clone_355_sinks slow its trunk clknet_5_24_0_clk was rerouted by release 1.2's detailed router, which lowered the trunk from 75.5 to 70.5 fF at max and every leaf below it by 5 to 6 ps
u_recover.u_cg_stage8.u_cell_clone_372_sinks slow the gate's output net gains 0.35 fF in release 1.2's extraction (1.80 to 2.15 fF at max) while its own wires and the leaf's are unchanged, so the rise is coupling to a wire that the ECO changed nearby; the net was not traced
