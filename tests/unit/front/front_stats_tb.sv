// Front-end statistics testbench
`timescale 1ns / 1ps

module front_stats_tb;

    parameter CANDIDATES = 8;

    localparam CLIP_BITS = 11 * CANDIDATES;
    localparam STIM_DEPTH = 1 << 18;
    localparam EXPECT_DEPTH = 1024;

    // clock and reset
    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4 clk = ~clk;

    // stimulus side
    reg  [23:0] s_axis_tdata = 24'd0;
    reg         s_axis_tvalid = 1'b0;
    reg         s_axis_tuser = 1'b0;
    reg         s_axis_tlast = 1'b0;
    wire        s_axis_tready;
    reg         stall_next = 1'b0;
    reg         stall = 1'b0;
    reg  [2:0]  slot_busy = 3'd0;
    reg         cf_line_hold = 1'b0;
    reg  [10:0] set_width = 11'd1280;
    reg  [9:0]  set_height = 10'd720;
    reg  [23:0] set_air = 24'hF0F0F0;
    reg  [7:0]  set_floor = 8'd26;
    reg  [3:0]  set_blend = 4'd8;
    reg  [7:0]  set_loss = 8'd128;
    reg  [15:0] set_eps = 16'd64;
    reg         restart_pulse = 1'b0;

    // input stage outputs
    wire        in_hold;
    wire        sof_accept;
    wire        sof_parity;
    wire        p0_valid;
    wire [23:0] p0_data_prod;
    wire [23:0] p0_data_eval;
    wire [23:0] p0_data_rec;
    wire        p0_user;
    wire        p0_last;
    wire [10:0] p0_x;
    wire [9:0]  p0_y;
    wire        p0_parity;
    wire        p0_first;
    wire        p0_pass;
    wire        p0_stat;
    wire        next_first;
    wire        fr_flush;
    wire        ev_sof;
    wire        ev_first;
    wire [3:0]  ev_err;

    // banks
    wire [10:0] bank0_width;
    wire [9:0]  bank0_height;
    wire [23:0] bank0_air;
    wire [7:0]  bank0_floor;
    wire [3:0]  bank0_blend;
    wire [7:0]  bank0_loss;
    wire [15:0] bank0_eps;
    wire [10:0] bank1_width;
    wire [9:0]  bank1_height;
    wire [23:0] bank1_air;
    wire [7:0]  bank1_floor;
    wire [3:0]  bank1_blend;
    wire [7:0]  bank1_loss;
    wire [15:0] bank1_eps;

    // statistics stream
    wire        mo_valid;
    wire        mo_last;
    wire [10:0] mo_x;
    wire [9:0]  mo_y;
    wire        mo_parity;
    wire        mo_first;
    wire [23:0] mo_color;
    wire [95:0] mo_products;
    wire [CANDIDATES-1:0] ca_clip;

    // u_cur and block record
    wire        cur_men;
    wire        cur_wen;
    wire [7:0]  cur_addr;
    wire [63:0] cur_din;
    wire [63:0] cur_dout;
    wire        blk_valid;
    wire [5:0]  blk_bx;
    wire [4:0]  blk_by;
    wire        blk_parity;
    wire        blk_first;
    wire        blk_row_end;
    wire        blk_frame_end;
    wire [10:0] blk_n;
    wire [209:0] blk_sums;
    wire [CLIP_BITS-1:0] blk_clips;

    dhz_input u_input (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .stall          (stall),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tready  (s_axis_tready),
        .stall_next     (stall_next),
        .slot_busy      (slot_busy),
        .cf_line_hold   (cf_line_hold),
        .in_hold        (in_hold),
        .set_width      (set_width),
        .set_height     (set_height),
        .restart_pulse  (restart_pulse),
        .sof_accept     (sof_accept),
        .sof_parity     (sof_parity),
        .p0_valid       (p0_valid),
        .p0_data_prod   (p0_data_prod),
        .p0_data_eval   (p0_data_eval),
        .p0_data_rec    (p0_data_rec),
        .p0_user        (p0_user),
        .p0_last        (p0_last),
        .p0_x           (p0_x),
        .p0_y           (p0_y),
        .p0_parity      (p0_parity),
        .p0_first       (p0_first),
        .p0_pass        (p0_pass),
        .p0_stat        (p0_stat),
        .next_first     (next_first),
        .fr_flush       (fr_flush),
        .ev_sof         (ev_sof),
        .ev_first       (ev_first),
        .ev_err         (ev_err)
    );

    dhz_shadow u_shadow (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .sof_accept   (sof_accept),
        .sof_parity   (sof_parity),
        .set_width    (set_width),
        .set_height   (set_height),
        .set_air      (set_air),
        .set_floor    (set_floor),
        .set_blend    (set_blend),
        .set_loss     (set_loss),
        .set_eps      (set_eps),
        .bank0_width  (bank0_width),
        .bank0_height (bank0_height),
        .bank0_air    (bank0_air),
        .bank0_floor  (bank0_floor),
        .bank0_blend  (bank0_blend),
        .bank0_loss   (bank0_loss),
        .bank0_eps    (bank0_eps),
        .bank1_width  (bank1_width),
        .bank1_height (bank1_height),
        .bank1_air    (bank1_air),
        .bank1_floor  (bank1_floor),
        .bank1_blend  (bank1_blend),
        .bank1_loss   (bank1_loss),
        .bank1_eps    (bank1_eps)
    );

    dhz_moments u_moments (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .stall        (stall),
        .p0_valid     (p0_valid),
        .p0_stat      (p0_stat),
        .p0_data_prod (p0_data_prod),
        .p0_last      (p0_last),
        .p0_x         (p0_x),
        .p0_y         (p0_y),
        .p0_parity    (p0_parity),
        .p0_first     (p0_first),
        .mo_valid     (mo_valid),
        .mo_last      (mo_last),
        .mo_x         (mo_x),
        .mo_y         (mo_y),
        .mo_parity    (mo_parity),
        .mo_first     (mo_first),
        .mo_color     (mo_color),
        .mo_products  (mo_products)
    );

    dhz_candidates #(
        .CANDIDATES (CANDIDATES)
    ) u_candidates (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .stall        (stall),
        .p0_valid     (p0_valid),
        .p0_stat      (p0_stat),
        .p0_data_eval (p0_data_eval),
        .p0_parity    (p0_parity),
        .bank0_air    (bank0_air),
        .bank1_air    (bank1_air),
        .ca_clip      (ca_clip)
    );

    dhz_rowacc #(
        .CANDIDATES (CANDIDATES)
    ) u_rowacc (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .stall         (stall),
        .mo_valid      (mo_valid),
        .mo_last       (mo_last),
        .mo_x          (mo_x),
        .mo_y          (mo_y),
        .mo_parity     (mo_parity),
        .mo_first      (mo_first),
        .mo_color      (mo_color),
        .mo_products   (mo_products),
        .ca_clip       (ca_clip),
        .fr_flush      (fr_flush),
        .bank0_height  (bank0_height),
        .bank1_height  (bank1_height),
        .cur_men       (cur_men),
        .cur_wen       (cur_wen),
        .cur_addr      (cur_addr),
        .cur_din       (cur_din),
        .cur_dout      (cur_dout),
        .blk_valid     (blk_valid),
        .blk_bx        (blk_bx),
        .blk_by        (blk_by),
        .blk_parity    (blk_parity),
        .blk_first     (blk_first),
        .blk_row_end   (blk_row_end),
        .blk_frame_end (blk_frame_end),
        .blk_n         (blk_n),
        .blk_sums      (blk_sums),
        .blk_clips     (blk_clips)
    );

    // The read enable stays high, so a write also updates dout.
    dhz_sram_256x64 u_cur (
        .clk  (clk),
        .men  (cur_men),
        .wen  (cur_wen),
        .ren  (1'b1),
        .addr (cur_addr),
        .din  (cur_din),
        .bm   ({64{1'b1}}),
        .dout (cur_dout)
    );

    // stimulus and expected records
    reg [31:0]  stim [0:STIM_DEPTH-1];
    reg [383:0] expect_mem [0:EXPECT_DEPTH-1];
    integer stim_count;
    integer expect_count;
    integer stim_index;
    integer expect_index;
    integer gap_left;
    integer passed;
    integer failed;
    integer records_seen;
    integer frame_counter;
    integer cycle;
    integer stall_percent;
    integer idle_percent;
    integer hold_percent;
    integer seed;
    integer finished;
    reg     quiet;
    integer drain;
    integer reported;
    integer rmw_cycles;
    integer rmw_max;
    integer hold_cycles;
    integer clocked_cycles;
    integer line_end_clocked;
    integer latency;
    integer latency_min;
    integer latency_max;
    integer flush_meets_record;
    integer record_clocked [0:1];
    reg [1023:0] folder;
    reg [7:0]   age;

    // Fail on a queue overflow
    always @(posedge clk) begin
        if (rst_n && !stall && u_rowacc.wait_from_push && u_rowacc.wait_valid && !u_rowacc.work_from_wait) begin
            $display("FAIL queue overflow at cycle %0d", cycle);
            failed = failed + 1;
        end
    end

    // Measure each segment's time in the working slot
    always @(posedge clk) begin
        if (rst_n && !stall) begin
            if (u_rowacc.work_valid) begin
                rmw_cycles = rmw_cycles + 1;
            end
            if (u_rowacc.pop || u_rowacc.fr_flush) begin
                if (u_rowacc.pop && rmw_cycles > rmw_max) begin
                    rmw_max = rmw_cycles;
                end
                rmw_cycles = 0;
            end
        end
        if (in_hold) begin
            hold_cycles = hold_cycles + 1;
        end
    end

    // Measure from a frame's last pixel to its last record, in clocked cycles
    always @(posedge clk) begin
        if (rst_n && !stall) begin
            clocked_cycles = clocked_cycles + 1;
            if (blk_valid && blk_row_end && blk_frame_end) begin
                latency = clocked_cycles - line_end_clocked;
                if (latency < latency_min) begin
                    latency_min = latency;
                end
                if (latency > latency_max) begin
                    latency_max = latency;
                end
            end
        end
        if (rst_n && s_axis_tvalid && s_axis_tready && s_axis_tlast) begin
            line_end_clocked = clocked_cycles;
        end
    end

    // Check the memory enable against the stall
    always @(posedge clk) begin
        if (stall && cur_men) begin
            $display("FAIL cur_men high in a stall at cycle %0d", cycle);
            failed = failed + 1;
        end
    end

    // Draw from a xorshift generator, below 100 or, with wide set, below 2^31.
    // Every simulator sees the same sequence for a seed.
    function integer random_percent;
        input integer wide;
        reg [31:0] state;
        begin
            state = seed;
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            seed = state;
            random_percent = wide ? state[30:0] : state[30:0] % 100;
        end
    endfunction

    function record_matches;
        input [383:0] expected;
        begin
            record_matches = (blk_clips == expected[CLIP_BITS-1:0])
                && (blk_sums == expected[341:132])
                && (blk_n == expected[352:342])
                && (blk_frame_end == expected[353])
                && (blk_row_end == expected[354])
                && (blk_first == expected[355])
                && (blk_parity == expected[356])
                && (blk_by == expected[361:357])
                && (blk_bx == expected[367:362]);
        end
    endfunction

    // At most two records within 32 clocked cycles
    always @(posedge clk) begin
        if (rst_n && !stall && blk_valid) begin
            if (clocked_cycles - record_clocked[1] < 32) begin
                $display("FAIL three records within %0d clocked cycles at cycle %0d",
                         clocked_cycles - record_clocked[1], cycle);
                failed = failed + 1;
            end
            record_clocked[1] = record_clocked[0];
            record_clocked[0] = clocked_cycles;
        end
    end

    // A record never leaves in the cycle of a flush
    always @(posedge clk) begin
        if (rst_n && blk_valid && fr_flush) begin
            $display("FAIL record bx %0d by %0d together with a flush at cycle %0d", blk_bx, blk_by, cycle);
            failed = failed + 1;
        end
        if (rst_n && !stall && fr_flush && u_rowacc.emit) begin
            flush_meets_record = flush_meets_record + 1;
        end
    end

    // Compare each record with the next expected one
    always @(posedge clk) begin
        if (rst_n && !stall && blk_valid) begin
            records_seen = records_seen + 1;
            while (expect_index < expect_count && expect_mem[expect_index][376]
                   && !record_matches(expect_mem[expect_index])) begin
                expect_index = expect_index + 1;
            end
            if (expect_index >= expect_count) begin
                $display("FAIL unexpected record bx %0d by %0d at cycle %0d", blk_bx, blk_by, cycle);
                failed = failed + 1;
            end else if (record_matches(expect_mem[expect_index])) begin
                passed = passed + 1;
                expect_index = expect_index + 1;
            end else begin
                $display("FAIL record %0d at cycle %0d: got bx %0d by %0d n %0d flags %b%b%b%b, expected bx %0d by %0d n %0d flags %b",
                         expect_index, cycle, blk_bx, blk_by, blk_n, blk_parity, blk_first, blk_row_end, blk_frame_end,
                         expect_mem[expect_index][367:362], expect_mem[expect_index][361:357],
                         expect_mem[expect_index][352:342], expect_mem[expect_index][356:353]);
                if (blk_sums != expect_mem[expect_index][341:132]) begin
                    $display("     sums got %h", blk_sums);
                    $display("     expected %h", expect_mem[expect_index][341:132]);
                end
                if (blk_clips != expect_mem[expect_index][CLIP_BITS-1:0]) begin
                    $display("     clips got %h expected %h", blk_clips, expect_mem[expect_index][CLIP_BITS-1:0]);
                end
                failed = failed + 1;
                expect_index = expect_index + 1;
            end
        end
    end

    // Retire the records that a flush drops
    always @(posedge clk) begin
        if (rst_n && !stall && fr_flush) begin
            age = frame_counter[7:0] - expect_mem[expect_index][375:368];
            while (expect_index < expect_count && ((age != 8'd0 && age < 8'd128) || (age == 8'd0 && p0_pass))) begin
                if (!expect_mem[expect_index][376]) begin
                    $display("FAIL required record %0d dropped by a flush at cycle %0d", expect_index, cycle);
                    failed = failed + 1;
                end
                expect_index = expect_index + 1;
                age = frame_counter[7:0] - expect_mem[expect_index][375:368];
            end
        end
    end

    // Check the shadow banks: defaults after reset, the register values after
    // each start of frame in the bank of its parity
    reg [80:0] bank_expected;
    reg        bank_parity;
    reg        bank_check;
    always @(posedge clk) begin
        bank_check <= rst_n && sof_accept;
        if (rst_n && sof_accept) begin
            bank_expected <= {set_width, set_height, set_air, set_floor, set_blend, set_loss, set_eps};
            bank_parity <= sof_parity;
        end
    end

    always @(negedge clk) begin
        if (bank_check) begin
            if ((bank_parity ? {bank1_width, bank1_height, bank1_air, bank1_floor, bank1_blend, bank1_loss, bank1_eps}
                             : {bank0_width, bank0_height, bank0_air, bank0_floor, bank0_blend, bank0_loss, bank0_eps})
                != bank_expected) begin
                $display("FAIL bank %0d after a start of frame at cycle %0d", bank_parity, cycle);
                failed = failed + 1;
            end else begin
                passed = passed + 1;
            end
        end
    end

    // Count frames as the input stage starts them. The count changes after
    // the edge, so the checks on the same edge see the frame before.
    always @(posedge clk) begin
        if (rst_n && sof_accept) begin
            frame_counter <= frame_counter + 1;
        end
    end

    // Random stall, holds and idle cycles
    always @(posedge clk) begin
        cycle = cycle + 1;
        stall <= rst_n ? stall_next : 1'b0;
        if (gap_left > 0 || quiet) begin
            stall_next <= 1'b0;
        end else if (stall_next) begin
            stall_next <= (random_percent(0)) < 60;
        end else begin
            stall_next <= (random_percent(0)) < stall_percent;
        end
        if (quiet) begin
            slot_busy <= 3'd0;
            cf_line_hold <= 1'b0;
        end
        if ((random_percent(0)) < 3 && !quiet) begin
            slot_busy <= (random_percent(0) < hold_percent) ? random_percent(1) : 3'd0;
        end
        if ((random_percent(0)) < 3 && !quiet) begin
            cf_line_hold <= (random_percent(0)) < hold_percent;
        end
    end

    // Feed the stimulus
    always @(posedge clk) begin
        restart_pulse <= 1'b0;
        if (rst_n && !finished) begin
            if (s_axis_tvalid && s_axis_tready) begin
                s_axis_tvalid <= 1'b0;
                stim_index = stim_index + 1;
            end
            if (gap_left > 0) begin
                gap_left = gap_left - 1;
            end
            if (!(s_axis_tvalid && !s_axis_tready) && gap_left == 0) begin
                while (stim[stim_index][31:28] != 4'd0 && stim[stim_index][31:28] != 4'd6 && gap_left == 0) begin
                    case (stim[stim_index][31:28])
                        4'd1: set_width <= stim[stim_index][10:0];
                        4'd2: set_height <= stim[stim_index][9:0];
                        4'd3: begin
                            set_air <= stim[stim_index][23:0];
                            set_floor <= random_percent(1);
                            set_blend <= random_percent(1);
                            set_loss <= random_percent(1);
                            set_eps <= random_percent(1);
                        end
                        4'd4: restart_pulse <= 1'b1;
                        4'd5: gap_left = stim[stim_index][23:0];
                        4'd7: quiet = stim[stim_index][0];
                        default: ;
                    endcase
                    stim_index = stim_index + 1;
                end
                if (stim[stim_index][31:28] == 4'd6 && gap_left == 0) begin
                    finished = 1;
                end else if (gap_left == 0 && (quiet || (random_percent(0)) >= idle_percent)) begin
                    s_axis_tvalid <= 1'b1;
                    s_axis_tdata <= stim[stim_index][23:0];
                    s_axis_tuser <= stim[stim_index][24];
                    s_axis_tlast <= stim[stim_index][25];
                end
            end
        end
    end

    initial begin
        passed = 0;
        failed = 0;
        records_seen = 0;
        frame_counter = -1;
        cycle = 0;
        reported = 0;
        stim_index = 0;
        expect_index = 0;
        gap_left = 0;
        finished = 0;
        quiet = 1'b0;
        rmw_cycles = 0;
        rmw_max = 0;
        hold_cycles = 0;
        clocked_cycles = 0;
        line_end_clocked = 0;
        latency_min = 1000000;
        latency_max = 0;
        flush_meets_record = 0;
        record_clocked[0] = -1000;
        record_clocked[1] = -1000;
        if (!$value$plusargs("dir=%s", folder)) begin
            $display("FAIL no +dir= given");
            $finish;
        end
        if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 5;
        if (!$value$plusargs("idle=%d", idle_percent)) idle_percent = 10;
        if (!$value$plusargs("hold=%d", hold_percent)) hold_percent = 20;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (seed == 0) seed = 1;
        if (!$value$plusargs("stim_count=%d", stim_count)) stim_count = 0;
        if (!$value$plusargs("expect_count=%d", expect_count)) expect_count = 0;
        $display("front_stats_tb: CANDIDATES %0d, stall %0d%%, idle %0d%%, hold %0d%%, seed %0d",
                 CANDIDATES, stall_percent, idle_percent, hold_percent, seed);
        $readmemh({folder, "/stim.hex"}, stim, 0, stim_count - 1);
        $readmemh({folder, "/expect.hex"}, expect_mem, 0, expect_count - 1);

        // Release the reset after a few cycles
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;

        // Both banks hold the register defaults
        @(negedge clk);
        if ({bank0_width, bank0_height, bank0_air, bank0_floor, bank0_blend, bank0_loss, bank0_eps}
            == {11'd1280, 10'd720, 24'hF0F0F0, 8'd26, 4'd8, 8'd128, 16'd64}
            && {bank1_width, bank1_height, bank1_air, bank1_floor, bank1_blend, bank1_loss, bank1_eps}
            == {11'd1280, 10'd720, 24'hF0F0F0, 8'd26, 4'd8, 8'd128, 16'd64}) begin
            passed = passed + 1;
        end else begin
            $display("FAIL bank defaults after reset");
            failed = failed + 1;
        end

        // Run the stimulus, then let the last records leave
        while (!finished) begin
            @(posedge clk);
            if (cycle / 100000 != reported / 100000) begin
                reported = cycle;
                $display("  cycle %0d: command %0d of %0d, record %0d of %0d", cycle, stim_index, stim_count,
                         expect_index, expect_count);
            end
            if (cycle > 4000000) begin
                $display("FAIL time-out at command %0d", stim_index);
                failed = failed + 1;
                finished = 1;
            end
        end
        drain = 0;
        while (drain < 300) begin
            @(posedge clk);
            drain = drain + 1;
        end

        // Every remaining record must be optional
        while (expect_index < expect_count) begin
            if (!expect_mem[expect_index][376]) begin
                $display("FAIL record %0d never came", expect_index);
                failed = failed + 1;
            end
            expect_index = expect_index + 1;
        end
        $display("records seen %0d, longest working-slot occupancy %0d cycles, hold cycles %0d, total cycles %0d",
                 records_seen, rmw_max, hold_cycles, cycle);
        $display("last pixel of a frame to its last record: %0d to %0d clocked cycles", latency_min, latency_max);
        $display("flushes that met a record: %0d", flush_meets_record);
        if (flush_meets_record == 0) begin
            $display("FAIL no flush met a record");
            failed = failed + 1;
        end
        if (rmw_max > 16) begin
            $display("FAIL a read-modify-write took %0d cycles", rmw_max);
            failed = failed + 1;
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
