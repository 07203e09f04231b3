// Lockstep comparison against a release
`timescale 1ns/1ps

// port list of one copy, outputs on its own wires
`define DHZ_PORTS(side) \
    .clk            (clk), \
    .rst_n          (rst_n), \
    .axil_clk       (axil_clk), \
    .axil_rst_n     (axil_rst_n), \
    .scan_en        (scan_en), \
    .test_mode      (test_mode), \
    .scan_in        (scan_in), \
    .scan_out       (side``_scan_out), \
    .s_axis_tdata   (s_axis_tdata), \
    .s_axis_tvalid  (s_axis_tvalid), \
    .s_axis_tready  (side``_s_axis_tready), \
    .s_axis_tuser   (s_axis_tuser), \
    .s_axis_tlast   (s_axis_tlast), \
    .m_axis_tdata   (side``_m_axis_tdata), \
    .m_axis_tvalid  (side``_m_axis_tvalid), \
    .m_axis_tready  (m_axis_tready), \
    .m_axis_tuser   (side``_m_axis_tuser), \
    .m_axis_tlast   (side``_m_axis_tlast), \
    .s_axil_awaddr  (s_axil_awaddr), \
    .s_axil_awvalid (s_axil_awvalid), \
    .s_axil_awready (side``_s_axil_awready), \
    .s_axil_wdata   (s_axil_wdata), \
    .s_axil_wstrb   (s_axil_wstrb), \
    .s_axil_wvalid  (s_axil_wvalid), \
    .s_axil_wready  (side``_s_axil_wready), \
    .s_axil_bresp   (side``_s_axil_bresp), \
    .s_axil_bvalid  (side``_s_axil_bvalid), \
    .s_axil_bready  (s_axil_bready), \
    .s_axil_araddr  (s_axil_araddr), \
    .s_axil_arvalid (s_axil_arvalid), \
    .s_axil_arready (side``_s_axil_arready), \
    .s_axil_rdata   (side``_s_axil_rdata), \
    .s_axil_rresp   (side``_s_axil_rresp), \
    .s_axil_rvalid  (side``_s_axil_rvalid), \
    .s_axil_rready  (s_axil_rready), \
    .raw_in_data    (raw_in_data), \
    .raw_in_valid   (raw_in_valid), \
    .raw_in_mark    (raw_in_mark), \
    .raw_out_data   (side``_raw_out_data), \
    .raw_out_valid  (side``_raw_out_valid), \
    .raw_out_mark   (side``_raw_out_mark)

`define DHZ_OUTPUTS(side) \
    wire [7:0]  side``_scan_out; \
    wire        side``_s_axis_tready; \
    wire [23:0] side``_m_axis_tdata; \
    wire        side``_m_axis_tvalid; \
    wire        side``_m_axis_tuser; \
    wire        side``_m_axis_tlast; \
    wire        side``_s_axil_awready; \
    wire        side``_s_axil_wready; \
    wire [1:0]  side``_s_axil_bresp; \
    wire        side``_s_axil_bvalid; \
    wire        side``_s_axil_arready; \
    wire [31:0] side``_s_axil_rdata; \
    wire [1:0]  side``_s_axil_rresp; \
    wire        side``_s_axil_rvalid; \
    wire [63:0] side``_raw_out_data; \
    wire        side``_raw_out_valid; \
    wire [1:0]  side``_raw_out_mark;

module compare_tb;

    localparam realtime DRIVE_DELAY = 0.4;
    localparam int CANDIDATES = 4;
    localparam longint PROGRESS_STEP = 100000;
    localparam int STUCK_LIMIT = 200000;
    localparam int AXIL_LIMIT = 1000;

    // The repaired RTL asserts each reset through two flops of its own clock,
    // so its ports follow a falling pin two cycles of that clock later.
    localparam int RESET_LAG = 2;

    // The frame marks from c1 to the port have no reset, and the repaired RTL
    // still moves them on those two edges. Its marks shown while m_axis_tvalid
    // is low differ until these eleven registers have shifted in the reset.
    localparam int MARK_DRAIN = 11;

    // A STATUS clear or a RESTART that the release drops in a register reset
    // acts in the repaired RTL on the third clk edge after the pin falls.
    localparam int COMMAND_ACTS = 3;

    // pixel marks, carried beside the release's pipeline
    localparam int MARK_SETTINGS = 0;
    localparam int MARK_IDENTITY = 1;
    localparam int MARK_AIRLIGHT = 2;

    // directed trials: settings changed before a bank reload
    localparam int RELOAD_AIRLIGHT = 0;
    localparam int RELOAD_FLOOR = 1;
    localparam int RELOAD_BOTH = 2;
    localparam int RELOAD_MIN_HEIGHT = 80;

    // Resets and command trials keep away from a reload trial until its
    // marked pixels have left the port, even after long output stalls
    localparam int RELOAD_DRAIN = 1000;

    // A register reset placed this long after the register edge that accepts
    // a command comes before the next clk edge (8.333 ns), on which the core
    // would sample the command level.
    localparam realtime COMMAND_RESET_OFFSETS [6] = '{0.4, 1.0, 2.5, 4.2, 6.0, 7.9};

    // random streams
    localparam int RNG_PIXEL = 0;
    localparam int RNG_READY = 1;
    localparam int RNG_RAW = 2;
    localparam int RNG_AXIL = 3;
    localparam int RNG_RESET = 4;
    localparam int RNG_IDLE = 5;

    // register offsets
    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_CONTROL = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_FRAME_COUNT = 12'h00C;
    localparam logic [11:0] REG_WIDTH = 12'h010;
    localparam logic [11:0] REG_HEIGHT = 12'h014;
    localparam logic [11:0] REG_AIRLIGHT = 12'h018;
    localparam logic [11:0] REG_FLOOR = 12'h01C;
    localparam logic [11:0] REG_BLEND = 12'h020;
    localparam logic [11:0] REG_LOSS_WEIGHT = 12'h024;
    localparam logic [11:0] REG_REGULARIZATION = 12'h028;
    localparam logic [11:0] REG_SOLVER_MAX = 12'h030;
    localparam logic [11:0] REG_HOLD_COUNT = 12'h034;

    // fields new in release 1.2
    localparam logic [11:0] REG_BYPASS = 12'h02C;
    localparam logic [31:0] ID_VERSION = 32'h0000FF00;
    localparam logic [31:0] BYPASS_BIT = 32'h00000001;

    // frame faults
    localparam int FAULT_NONE = 0;
    localparam int FAULT_SHORT_LINE = 1;
    localparam int FAULT_LONG_LINE = 2;
    localparam int FAULT_EARLY_START = 3;
    localparam int FAULT_FEW_LINES = 4;
    localparam int FAULT_MORE_LINES = 5;
    localparam int FAULT_STRAY = 6;

    // shared inputs
    logic        clk;
    logic        rst_n;
    logic        axil_clk;
    logic        axil_rst_n;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [23:0] s_axis_tdata;
    logic        s_axis_tvalid;
    logic        s_axis_tuser;
    logic        s_axis_tlast;
    logic        m_axis_tready;
    logic [11:0] s_axil_awaddr;
    logic        s_axil_awvalid;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    logic        s_axil_bready;
    logic [11:0] s_axil_araddr;
    logic        s_axil_arvalid;
    logic        s_axil_rready;
    logic [63:0] raw_in_data;
    logic        raw_in_valid;
    logic [1:0]  raw_in_mark;

    `DHZ_OUTPUTS(ref)
    `DHZ_OUTPUTS(dut)

    ref_dhz #(.CANDIDATES(CANDIDATES)) u_ref (
        `DHZ_PORTS(ref)
    );

    dhz #(.CANDIDATES(CANDIDATES)) u_dut (
        `DHZ_PORTS(dut)
    );

    // run state
    logic [63:0] rng [0:5];
    longint      seed;
    longint      cycle;
    longint      cycle_limit;
    bit          judging;
    bit          mismatch;
    longint      judged_cycles;
    longint      frames;
    longint      restored_frames;
    longint      errors [4];
    longint      hold_cycles;
    longint      pixels_in;
    longint      pixels_out;
    longint      reads;
    longint      writes;
    longint      core_resets;
    longint      register_resets;
    longint      frame_faults;
    longint      input_gaps;

    // release options, and the read that s_axil_rdata holds
    string       reference;
    bit          bypass_clear;
    bit          mask_new_fields;
    bit          read_known;
    logic [11:0] read_address;
    logic [31:0] read_mask;
    longint      id_reads;
    longint      bypass_reads;
    longint      bypass_writes;
    longint      next_core_reset;
    longint      next_register_reset;
    longint      reset_spacing;

    // expected differences of the repaired RTL
    bit          repaired;
    longint      core_reset_fall;
    longint      register_reset_fall;
    longint      settling_cycles;
    logic [2:0]  stage_marks [0:10];
    logic [2:0]  port_marks [$];
    longint      reload_masked;
    longint      reload_differed;
    longint      floor_masked;
    longint      floor_differed;
    logic [3:0]  sticky_apart;
    longint      clear_drop_cycle;
    longint      clears_dropped;
    bit          restart_apart;
    longint      restart_drop_cycle;
    longint      restarts_dropped;
    longint      restart_cycles;
    longint      command_reads;
    longint      reset_reads;

    // directed trials, and the switches of the bad runs that take a mask away
    bit          directed;
    bit          reload_unmasked;
    bit          clear_unmasked;
    bit          reload_running;
    longint      reload_drain_end;
    bit          reload_request;
    bit          reload_active;
    int          reload_kind;
    longint      reload_trials [3];
    longint      next_command_trial;
    bit          next_command_restart;
    longint      clear_trials;
    longint      restart_trials;

    // handshakes on the coming edge, sampled on the falling edge before it
    bit          in_fire;
    bit          aw_fire;
    bit          w_fire;
    bit          b_fire;
    bit          ar_fire;
    bit          r_fire;

    // frame sizes held in WIDTH and HEIGHT
    bit          size_known;
    bit          size_request;
    int          request_width;
    int          request_height;

    // output receiver
    int          ready_mode;
    int          ready_percent;
    longint      ready_mode_end;
    int          ready_low_left;
    int          valid_seen;
    int          valid_wait;

    function automatic logic [31:0] random_next(input int stream);
        logic [63:0] state;
        state = rng[stream];
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        rng[stream] = state;
        return state[63:32];
    endfunction

    function automatic int random_range(input int stream, input int low, input int high);
        return low + int'(random_next(stream) % 32'(high - low + 1));
    endfunction

    function automatic bit chance(input int stream, input int permille);
        return random_next(stream) % 1000 < 32'(permille);
    endfunction

    function automatic void fail(input string message);
        $display("COMPARE FAIL %s", message);
        $display("COMPARE FAIL seed %0d, cycle %0d, time %0t", seed, cycle, $realtime);
        $fatal(1, "compare: stopped on a failure");
    endfunction

    //------------------------------------------------------------------
    // clocks

    initial begin
        clk = 1'b0;
        axil_clk = 1'b0;
        cycle = 0;
        forever begin
            #4.166;
            clk = 1'b1;
            axil_clk = !axil_clk;
            cycle = cycle + 1;
            #4.167;
            clk = 1'b0;
        end
    end

    task automatic tick();
        @(posedge clk);
        #(DRIVE_DELAY);
    endtask

    task automatic axil_tick();
        @(posedge axil_clk);
        #(DRIVE_DELAY);
    endtask

    //------------------------------------------------------------------
    // comparison, on every falling clk edge once the first reset is released

    function automatic void compare_port(input string name, input logic [63:0] expected, input logic [63:0] actual);
        if (!mismatch && expected !== actual) begin
            mismatch = 1;
            $display("COMPARE FAIL first mismatch at %0t ns, clk cycle %0d: %s is %0h in release %s and %0h in the design under test",
                     $realtime, cycle, name, expected, reference, actual);
            $display("COMPARE FAIL state: rst_n %0d, axil_rst_n %0d, m_axis_tvalid %0d, m_axis_tready %0d, s_axis_tvalid %0d, s_axis_tready %0d, frames %0d, pixels in %0d, pixels out %0d",
                     rst_n, axil_rst_n, ref_m_axis_tvalid, m_axis_tready, s_axis_tvalid, ref_s_axis_tready, frames, pixels_in, pixels_out);
            if (read_known) begin
                $display("COMPARE FAIL s_axil_rdata holds the read of %03h, masked bits %08h", read_address, read_mask);
            end
        end
    endfunction

    // A domain is settling from the falling edge of its reset pin until the
    // repaired RTL has taken the reset in as well
    function automatic bit core_settling();
        return repaired && cycle < core_reset_fall + RESET_LAG;
    endfunction

    function automatic bit marks_settling();
        return repaired && !ref_m_axis_tvalid && cycle < core_reset_fall + RESET_LAG + MARK_DRAIN;
    endfunction

    // A RESTART that acted in the repaired RTL alone changes the coefficient
    // fetch at the end of the frame, so the input holds differ and the two
    // copies take different pixels. The pixel side stays apart until the
    // next core reset.
    function automatic bit pixels_apart();
        return repaired && restart_apart && cycle >= restart_drop_cycle + COMMAND_ACTS;
    endfunction

    function automatic bit register_settling();
        return repaired && cycle < register_reset_fall + 2 * RESET_LAG;
    endfunction

    function automatic void compare_outputs();
        bit core_ports;
        bit pixel_ports;
        bit mark_ports;
        bit register_ports;
        core_ports = !core_settling();
        pixel_ports = core_ports && !pixels_apart();
        mark_ports = !marks_settling();
        register_ports = !register_settling();
        if (!core_ports || !mark_ports || !register_ports) begin
            settling_cycles = settling_cycles + 1;
        end else if (!pixel_ports) begin
            restart_cycles = restart_cycles + 1;
        end

        // pixel ports, unless the core reset is settling or a restart has set them apart
        if (pixel_ports) begin
            compare_port("s_axis_tready", 64'(ref_s_axis_tready), 64'(dut_s_axis_tready));
            compare_port("m_axis_tvalid", 64'(ref_m_axis_tvalid), 64'(dut_m_axis_tvalid));
            if (mark_ports) begin
                compare_port("m_axis_tuser", 64'(ref_m_axis_tuser), 64'(dut_m_axis_tuser));
                compare_port("m_axis_tlast", 64'(ref_m_axis_tlast), 64'(dut_m_axis_tlast));
            end

            // m_axis_tdata is free while m_axis_tvalid is low
            if (ref_m_axis_tvalid && !port_head_masked()) begin
                compare_port("m_axis_tdata", 64'(ref_m_axis_tdata), 64'(dut_m_axis_tdata));
            end
        end

        // register port, unless the register reset is settling
        if (register_ports) begin
            compare_port("s_axil_awready", 64'(ref_s_axil_awready), 64'(dut_s_axil_awready));
            compare_port("s_axil_wready", 64'(ref_s_axil_wready), 64'(dut_s_axil_wready));
            compare_port("s_axil_bresp", 64'(ref_s_axil_bresp), 64'(dut_s_axil_bresp));
            compare_port("s_axil_bvalid", 64'(ref_s_axil_bvalid), 64'(dut_s_axil_bvalid));
            compare_port("s_axil_arready", 64'(ref_s_axil_arready), 64'(dut_s_axil_arready));
        end
        if (((ref_s_axil_rdata ^ dut_s_axil_rdata) & ~read_mask) !== '0) begin
            compare_port("s_axil_rdata", 64'(ref_s_axil_rdata), 64'(dut_s_axil_rdata));
        end
        if (register_ports) begin
            compare_port("s_axil_rresp", 64'(ref_s_axil_rresp), 64'(dut_s_axil_rresp));
            compare_port("s_axil_rvalid", 64'(ref_s_axil_rvalid), 64'(dut_s_axil_rvalid));
        end

        // raw bus, unless the core reset is settling
        if (core_ports) begin
            compare_port("raw_out_data", ref_raw_out_data, dut_raw_out_data);
            compare_port("raw_out_valid", 64'(ref_raw_out_valid), 64'(dut_raw_out_valid));
            compare_port("raw_out_mark", 64'(ref_raw_out_mark), 64'(dut_raw_out_mark));
        end
        compare_port("scan_out", 64'(ref_scan_out), 64'(dut_scan_out));
    endfunction

    //------------------------------------------------------------------
    // expected differences of the repaired RTL

    // The bad run with +reload_unmasked compares every pixel
    function automatic bit port_head_masked();
        return !reload_unmasked && port_marks.size() > 0 && port_marks[0][MARK_SETTINGS];
    endfunction

    // valid bit and bank parity of the release's pixel stages: p0, c1 to c9
    // and the output register of the recovery
    function automatic bit stage_valid(input int stage);
        case (stage)
            0: return u_ref.p0_valid;
            1: return u_ref.u_coef.c1_valid;
            2: return u_ref.c2_valid;
            3: return u_ref.u_recover.c3_valid;
            4: return u_ref.u_recover.c4_valid;
            5: return u_ref.u_recover.c5_valid;
            6: return u_ref.u_recover.c6_valid;
            7: return u_ref.u_recover.c7_valid;
            8: return u_ref.u_recover.c8_valid;
            9: return u_ref.u_recover.c9_valid;
            default: return u_ref.o_valid;
        endcase
    endfunction

    function automatic bit stage_parity(input int stage);
        case (stage)
            1: return u_ref.u_coef.c1_parity;
            2: return u_ref.c2_parity;
            3: return u_ref.u_recover.c3_parity;
            4: return u_ref.u_recover.c4_parity;
            5: return u_ref.u_recover.c5_parity;
            6: return u_ref.u_recover.c6_parity;
            7: return u_ref.u_recover.c7_parity;
            8: return u_ref.u_recover.c8_parity;
            9: return u_ref.u_recover.c9_parity;
            default: return 1'b0;
        endcase
    endfunction

    function automatic logic [7:0] floor_level(input logic [7:0] value);
        return (value == 8'd0) ? 8'd1 : value;
    endfunction

    // The release reads a pixel's airlight on the edges that leave stages 2
    // and 9 and its floor on the edge that leaves stage 3, from the bank of
    // the pixel's parity. The repaired RTL reads both once, on the edge that
    // leaves stage 1. Mark the pixels for which the bank loaded on the coming
    // edge gives the release other values. A pixel of a first frame, or a
    // passed one, has a transmission of exactly 1.0, so only two different
    // airlights on its two reads change it. A pixel marked for its floor
    // alone carries no airlight mark.
    function automatic void mark_reload(input bit parity);
        bit air_changed;
        bit floor_changed;
        bit identity;
        bit repaired_read_done;
        bit air_first_later;
        bit air_second_later;
        bit floor_later;
        bit air_differs;
        bit floor_differs;
        air_changed = u_ref.set_air !== (parity ? u_ref.bank1_air : u_ref.bank0_air);
        floor_changed = floor_level(u_ref.set_floor) !== floor_level(parity ? u_ref.bank1_floor : u_ref.bank0_floor);
        for (int stage = 1; stage <= 9; stage++) begin
            if (stage_valid(stage) && stage_parity(stage) == parity) begin
                identity = (stage == 1) ? u_ref.u_coef.c1_identity : stage_marks[stage][MARK_IDENTITY];
                repaired_read_done = stage > 1 || !u_ref.stall_mid;
                air_first_later = stage < 2 || (stage == 2 && u_ref.stall_east);
                air_second_later = stage < 9 || u_ref.stall_east;
                floor_later = stage < 3 || (stage == 3 && u_ref.stall_east);
                if (identity) begin
                    air_differs = air_changed && !air_first_later && air_second_later;
                    floor_differs = 1'b0;
                end else begin
                    air_differs = repaired_read_done && air_changed && air_second_later;
                    floor_differs = repaired_read_done && floor_changed && floor_later;
                end
                if (air_differs || floor_differs) begin
                    stage_marks[stage][MARK_SETTINGS] = 1'b1;
                end
                if (air_differs) begin
                    stage_marks[stage][MARK_AIRLIGHT] = 1'b1;
                end
            end
        end
    endfunction

    // Count a masked pixel as it leaves the port
    function automatic void count_masked(input logic [2:0] marks);
        bit differs;
        if (marks[MARK_SETTINGS] && !pixels_apart()) begin
            differs = ref_m_axis_tdata !== dut_m_axis_tdata;
            reload_masked = reload_masked + 1;
            reload_differed = reload_differed + 64'(differs);
            if (!marks[MARK_AIRLIGHT]) begin
                floor_masked = floor_masked + 1;
                floor_differed = floor_differed + 64'(differs);
            end
        end
    endfunction

    // Carry the marks beside the release's pixels on the coming edge, from the
    // input register through the recovery stages and the two entries of the
    // output buffer. A core reset empties them all.
    function automatic void track_pixels();
        if (!u_ref.core_rst_n) begin
            for (int stage = 0; stage <= 10; stage++) begin
                stage_marks[stage] = '0;
            end
            port_marks.delete();
            return;
        end
        if (port_marks.size() != int'(u_ref.u_outbuf.head_valid) + int'(u_ref.u_outbuf.tail_valid)) begin
            fail($sformatf("the bench follows %0d pixels in the output buffer of release %s, which holds %0d",
                           port_marks.size(), reference, int'(u_ref.u_outbuf.head_valid) + int'(u_ref.u_outbuf.tail_valid)));
        end

        // settings banks loaded under older pixels
        if (u_ref.u_shadow.load_bank0) begin
            mark_reload(1'b0);
        end
        if (u_ref.u_shadow.load_bank1) begin
            mark_reload(1'b1);
        end

        // output buffer, head first
        if (u_ref.u_outbuf.pop) begin
            count_masked(port_marks.pop_front());
        end
        if (u_ref.u_outbuf.push) begin
            port_marks.push_back(stage_marks[10]);
        end

        // stages, the valid bits moving on every edge outside the stall
        if (!u_ref.stall_east) begin
            for (int stage = 10; stage >= 3; stage--) begin
                stage_marks[stage] = stage_marks[stage - 1];
            end
        end
        if (!u_ref.stall_mid) begin
            stage_marks[2] = stage_marks[1];
            stage_marks[2][MARK_IDENTITY] = u_ref.u_coef.c1_identity;
            stage_marks[1] = stage_marks[0];
        end
        if (!u_ref.stall_west) begin
            stage_marks[0] = '0;
        end
    endfunction

    // A register reset clears the release's command levels at once. A level
    // raised on the edge just before, and not yet sampled by the core, then
    // acts in the repaired RTL alone.
    function automatic void note_register_reset();
        logic [3:0] dropped_clear;
        bit dropped_restart;
        if (!repaired) begin
            return;
        end
        dropped_clear = u_ref.cmd_clear & ~u_ref.u_status.clear_level;
        dropped_restart = u_ref.cmd_restart & !u_ref.u_status.restart_level;
        if (dropped_clear != '0) begin
            if (!clear_unmasked) begin
                sticky_apart = sticky_apart | dropped_clear;
            end
            clear_drop_cycle = cycle;
            clears_dropped = clears_dropped + 1;
            $display("compare: the register reset drops a STATUS clear of %04b in release %s", dropped_clear, reference);
        end
        if (dropped_restart) begin
            if (!restart_apart) begin
                restart_drop_cycle = cycle;
            end
            restart_apart = 1'b1;
            restarts_dropped = restarts_dropped + 1;
            $display("compare: the register reset drops a RESTART in release %s", reference);

            // Bring the next core reset forward in directed runs, because
            // the pixel ports stay out of the comparison until it comes.
            if (directed && next_core_reset > cycle + 20000) begin
                next_core_reset = cycle + random_range(RNG_RESET, 2000, 20000);
            end
        end
    endfunction

    // A STATUS error bit that the repaired RTL alone has cleared is equal
    // again once the release clears it too or an error sets it in both
    function automatic void track_sticky();
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            if (sticky_apart[bit_index] && cycle >= clear_drop_cycle + COMMAND_ACTS
                    && (u_ref.ev_err[bit_index] || !u_ref.u_status.sticky_bits[bit_index])) begin
                sticky_apart[bit_index] = 1'b0;
            end
        end
    endfunction

    function automatic void report_progress(input string label);
        $display("%s: cycle %0d, frames %0d (%0d restored), pixels in %0d, pixels compared %0d, reads %0d, writes %0d, resets core %0d register %0d, faulty frames %0d",
                 label, cycle, frames, restored_frames, pixels_in, pixels_out, reads, writes, core_resets, register_resets, frame_faults);
    endfunction

    always @(negedge clk) begin
        if (judging) begin
            compare_outputs();
            judged_cycles = judged_cycles + 1;
            if (mismatch) begin
                fail("outputs differ");
            end
        end

        // handshakes of the coming edge
        in_fire = s_axis_tvalid && ref_s_axis_tready;
        if (in_fire) begin
            pixels_in = pixels_in + 1;
            if (s_axis_tuser) begin
                frames = frames + 1;
            end
        end
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            if (u_ref.ev_err[bit_index]) begin
                errors[bit_index] = errors[bit_index] + 1;
            end
        end
        if (u_ref.in_hold) begin
            hold_cycles = hold_cycles + 1;
        end
        if (u_ref.ev_sof && !u_ref.ev_first) begin
            restored_frames = restored_frames + 1;
        end
        if (judging && ref_m_axis_tvalid && m_axis_tready && !pixels_apart() && !port_head_masked()) begin
            pixels_out = pixels_out + 1;
        end
        if (!axil_clk) begin
            aw_fire = s_axil_awvalid && ref_s_axil_awready;
            w_fire = s_axil_wvalid && ref_s_axil_wready;
            b_fire = s_axil_bready && ref_s_axil_bvalid;
            ar_fire = s_axil_arvalid && ref_s_axil_arready;
            r_fire = s_axil_rready && ref_s_axil_rvalid;
            if (r_fire) begin
                reads = reads + 1;
            end
            if (b_fire) begin
                writes = writes + 1;
            end
            if (ar_fire) begin
                note_read();
            end
            if (aw_fire) begin
                note_write();
            end
        end
        if (repaired) begin
            track_sticky();
            track_pixels();
        end

        if (cycle % PROGRESS_STEP == 0) begin
            report_progress("compare");
        end
        if (cycle >= cycle_limit) begin
            finish_run();
        end
    end

    // The register file loads s_axil_rdata when it accepts a read and holds
    // it until the next one, through register resets, so the mask follows
    // the address of the read accepted last.
    function automatic void note_read();
        read_known = 1'b1;
        read_address = s_axil_araddr;
        read_mask = '0;
        if (s_axil_araddr[11:2] == REG_ID[11:2]) begin
            id_reads = id_reads + 1;
            read_mask = mask_new_fields ? ID_VERSION : '0;
        end
        if (s_axil_araddr[11:2] == REG_BYPASS[11:2]) begin
            bypass_reads = bypass_reads + 1;
            read_mask = mask_new_fields ? BYPASS_BIT : '0;
        end

        // STATUS error bits that a clear dropped by the release has left apart
        if (repaired && s_axil_araddr[11:2] == REG_STATUS[11:2] && sticky_apart != '0) begin
            read_mask = read_mask | (32'(sticky_apart) << 8);
            command_reads = command_reads + 1;
        end

        // The release clears SOLVER_MAX and stops the status events as the
        // core reset pin falls. The repaired RTL clears SOLVER_MAX one edge
        // after its reset and counts status events until then, so a read of
        // a core register accepted up to that edge can differ. After a
        // restart that acted in one copy alone, these registers differ until
        // the next core reset.
        if (repaired && (s_axil_araddr[11:2] == REG_STATUS[11:2] || s_axil_araddr[11:2] == REG_FRAME_COUNT[11:2]
                         || s_axil_araddr[11:2] == REG_SOLVER_MAX[11:2] || s_axil_araddr[11:2] == REG_HOLD_COUNT[11:2])) begin
            if (cycle < core_reset_fall + RESET_LAG + 1) begin
                read_mask = '1;
                reset_reads = reset_reads + 1;
            end else if (pixels_apart()) begin
                read_mask = '1;
                command_reads = command_reads + 1;
            end
        end
    endfunction

    function automatic void note_write();
        if (s_axil_awaddr[11:2] == REG_BYPASS[11:2]) begin
            bypass_writes = bypass_writes + 1;
            if (bypass_clear && s_axil_wstrb[0] && s_axil_wdata[0]) begin
                fail("the bench sets BYPASS");
            end
        end
    endfunction

    function automatic void finish_run();
        report_progress("compare: end");
        if (frames == 0 || restored_frames == 0 || pixels_out == 0 || reads == 0 || writes == 0) begin
            fail("the run moved no frame, restored frame, pixel, read or write");
        end
        if (core_resets == 0 || register_resets == 0) begin
            fail($sformatf("the run is too short for a reset of each domain (COMPARE_CYCLES %0d)", cycle_limit));
        end
        if (mask_new_fields && (id_reads == 0 || bypass_reads == 0 || bypass_writes == 0)) begin
            fail($sformatf("the run read ID %0d times, read 0x02C %0d times and wrote it %0d times, and needs each",
                           id_reads, bypass_reads, bypass_writes));
        end
        $display("compare: errors seen in release %s: SOF_EARLY %0d, LINE_SHORT %0d, LINE_LONG %0d, NO_FRAME %0d; %0d hold cycles, %0d gaps after a line's first pixel",
                 reference, errors[0], errors[1], errors[2], errors[3], hold_cycles, input_gaps);
        if (directed) begin
            $display("compare: directed trials: %0d bank reloads (%0d new airlight, %0d new floor, %0d both), %0d STATUS clears and %0d restarts cut by a register reset",
                     reload_trials[0] + reload_trials[1] + reload_trials[2], reload_trials[RELOAD_AIRLIGHT],
                     reload_trials[RELOAD_FLOOR], reload_trials[RELOAD_BOTH], clear_trials, restart_trials);
        end
        if (repaired) begin
            $display("compare: repaired RTL: %0d cycles and %0d core register reads relaxed after a reset pin fell; %0d pixels masked after a bank reload (%0d differ), %0d of them for the floor alone (%0d differ); %0d STATUS clears and %0d restarts dropped by release %s, %0d reads masked and %0d cycles without pixel ports after them",
                     settling_cycles, reset_reads, reload_masked, reload_differed, floor_masked, floor_differed,
                     clears_dropped, restarts_dropped, reference, command_reads, restart_cycles);
        end
        $display("COMPARE PASS seed %0d: %0d cycles compared, %0d frames (%0d restored with coefficients), %0d pixels compared, %0d reads, %0d writes, %0d core and %0d register resets%s",
                 seed, judged_cycles, frames, restored_frames, pixels_out, reads, writes, core_resets, register_resets,
                 mask_new_fields ? $sformatf(", %0d ID reads, %0d reads and %0d writes of 0x02C", id_reads, bypass_reads, bypass_writes) : "");
        $finish;
    endfunction

    //------------------------------------------------------------------
    // output receiver, pass-through and scan inputs, just after each rising edge

    function automatic void drive_ready();
        bit ready;
        if (cycle >= ready_mode_end) begin
            ready_mode = random_range(RNG_READY, 0, 4);
            ready_percent = random_range(RNG_READY, 20, 95);
            ready_mode_end = cycle + random_range(RNG_READY, 200, 6000);
            ready_low_left = 0;
        end
        case (ready_mode)
            1: ready = random_range(RNG_READY, 0, 99) < ready_percent;
            2: begin
                // wait for valid, then raise ready a few cycles later
                if (ref_m_axis_tvalid) begin
                    valid_seen = valid_seen + 1;
                    ready = valid_seen > valid_wait;
                end else begin
                    valid_seen = 0;
                    valid_wait = random_range(RNG_READY, 0, 3);
                    ready = chance(RNG_READY, 200);
                end
            end
            3: begin
                // long refusals now and then
                if (ready_low_left == 0 && chance(RNG_READY, 8)) begin
                    ready_low_left = random_range(RNG_READY, 5, 120);
                end
                ready = ready_low_left == 0;
                if (ready_low_left > 0) begin
                    ready_low_left = ready_low_left - 1;
                end
            end
            default: ready = 1'b1;
        endcase
        m_axis_tready = ready;
    endfunction

    always @(posedge clk) begin
        #(DRIVE_DELAY);
        drive_ready();
        raw_in_data = {random_next(RNG_RAW), random_next(RNG_RAW)};
        raw_in_valid = random_next(RNG_RAW) % 4 != 0;
        raw_in_mark = 2'(random_next(RNG_RAW));
        scan_in = 8'(random_next(RNG_RAW));
    end

    //------------------------------------------------------------------
    // pixel source

    // Scramble the pixel bus while no pixel is offered. Release 1.0 carries
    // tuser and tlast through the pipeline in every cycle, and m_axis_tuser
    // and m_axis_tlast show them while m_axis_tvalid is low.
    function automatic void scramble_pixel_bus();
        if (chance(RNG_IDLE, 400)) begin
            s_axis_tdata = 24'(random_next(RNG_IDLE));
            s_axis_tuser = chance(RNG_IDLE, 250);
            s_axis_tlast = chance(RNG_IDLE, 250);
        end
    endfunction

    task automatic gap(input int cycles);
        s_axis_tvalid = 1'b0;
        repeat (cycles) begin
            scramble_pixel_bus();
            tick();
        end
    endtask

    task automatic send_pixel(input logic [23:0] data, input bit user, input bit last);
        int waited;
        s_axis_tvalid = 1'b1;
        s_axis_tdata = data;
        s_axis_tuser = user;
        s_axis_tlast = last;
        waited = 0;
        do begin
            tick();
            waited = waited + 1;
            if (waited > STUCK_LIMIT) begin
                fail($sformatf("no pixel accepted for %0d cycles", STUCK_LIMIT));
            end
        end while (!in_fire);
        s_axis_tvalid = 1'b0;
    endtask

    function automatic logic [7:0] clamp_level(input int level);
        return (level < 0) ? 8'd0 : (level > 255) ? 8'd255 : 8'(level);
    endfunction

    function automatic logic [23:0] pixel_value(input int pattern, input int x, input int y);
        int base;
        logic [7:0] gray;
        case (pattern)
            1: begin
                // haze: bright, low contrast, a slow gradient
                base = 140 + x / 3 + y / 4;
                return {clamp_level(base + random_range(RNG_PIXEL, -12, 12)),
                        clamp_level(base + 8 + random_range(RNG_PIXEL, -12, 12)),
                        clamp_level(base + 16 + random_range(RNG_PIXEL, -12, 12))};
            end
            2: begin
                gray = 8'(random_next(RNG_PIXEL));
                return {gray, gray, gray};
            end
            3: begin
                // levels at both ends
                return {random_range(RNG_PIXEL, 0, 1) ? 8'd255 - 8'(random_range(RNG_PIXEL, 0, 2)) : 8'(random_range(RNG_PIXEL, 0, 2)),
                        random_range(RNG_PIXEL, 0, 1) ? 8'd255 - 8'(random_range(RNG_PIXEL, 0, 2)) : 8'(random_range(RNG_PIXEL, 0, 2)),
                        8'(random_next(RNG_PIXEL))};
            end
            default: return 24'(random_next(RNG_PIXEL));
        endcase
    endfunction

    function automatic int pick_width();
        int widths [16] = '{32, 33, 34, 40, 47, 48, 63, 64, 65, 79, 96, 97, 100, 128, 129, 143};
        if (chance(RNG_PIXEL, 300)) begin
            return random_range(RNG_PIXEL, 32, 160);
        end
        return widths[random_range(RNG_PIXEL, 0, 15)];
    endfunction

    function automatic int pick_height();
        int heights [12] = '{32, 33, 34, 47, 48, 63, 64, 65, 80, 96, 97, 100};
        if (chance(RNG_PIXEL, 300)) begin
            return random_range(RNG_PIXEL, 32, 112);
        end
        return heights[random_range(RNG_PIXEL, 0, 11)];
    endfunction

    // With reload set, the frame asks for new settings two lines before its
    // end, waits for them before its last pixel, and ends without a gap.
    task automatic send_frame(input int width, input int height, input int fault, input int line_gap_max,
                              input int gap_permille, input bit reload);
        int pattern;
        int fault_line;
        int lines;
        int length;
        bit last;
        bit final_pixel;
        pattern = random_range(RNG_PIXEL, 0, 3);
        fault_line = random_range(RNG_PIXEL, 0, height - 1);
        lines = height;
        case (fault)
            FAULT_EARLY_START: lines = fault_line + 1;
            FAULT_FEW_LINES: lines = height - random_range(RNG_PIXEL, 1, 3);
            FAULT_MORE_LINES: lines = height + random_range(RNG_PIXEL, 1, 2);
            default: ;
        endcase

        for (int y = 0; y < lines; y++) begin
            length = width;
            if (y == fault_line) begin
                case (fault)
                    FAULT_SHORT_LINE: length = random_range(RNG_PIXEL, 1, width - 1);
                    FAULT_LONG_LINE: length = width + random_range(RNG_PIXEL, 1, 4);
                    FAULT_EARLY_START: length = random_range(RNG_PIXEL, 1, width - 1);
                    default: ;
                endcase
            end
            for (int x = 0; x < length; x++) begin
                last = (x == length - 1) && !(fault == FAULT_EARLY_START && y == fault_line);
                final_pixel = reload && last && y == lines - 1;
                if (final_pixel) begin
                    while (reload_request) begin
                        gap(1);
                    end
                end
                send_pixel(pixel_value(pattern, x, y), x == 0 && y == 0, last);
                if (x == 0 && y == 0 && !reload && reload_active) begin
                    reload_active = 1'b0;
                    reload_running = 1'b0;
                    reload_drain_end = cycle + RELOAD_DRAIN;
                end
                if (reload && x == 0 && y == lines - 2) begin
                    reload_active = 1'b1;
                    reload_request = 1'b1;
                end

                // gap of 1 to 5 cycles after a line's first pixel, short gaps elsewhere
                if (!final_pixel) begin
                    if (x == 0 && chance(RNG_PIXEL, 300)) begin
                        gap(random_range(RNG_PIXEL, 1, 5));
                        input_gaps = input_gaps + 1;
                    end else if (gap_permille > 0 && chance(RNG_PIXEL, gap_permille)) begin
                        gap(random_range(RNG_PIXEL, 1, 4));
                    end
                end
            end
            if (line_gap_max > 0 && !(reload && y == lines - 1)) begin
                gap(random_range(RNG_PIXEL, 0, line_gap_max));
            end
        end

        // pixels outside any frame
        if (fault == FAULT_STRAY) begin
            repeat (random_range(RNG_PIXEL, 1, 6)) begin
                send_pixel(24'(random_next(RNG_PIXEL)), 1'b0, chance(RNG_PIXEL, 300));
            end
        end
    endtask

    // a reload trial running or draining
    function automatic bit reload_busy();
        return reload_running || cycle < reload_drain_end;
    endfunction

    // Reload trial: a restored frame whose airlight, floor or both are
    // written anew while it runs, then at once a frame cut after a few pixels
    // and, from the caller, the start of the next frame. That start loads
    // the bank of the restored frame's parity while its last pixels are in
    // the recovery. The floor is read at stage 3, so a new floor alone
    // reaches those pixels only after a cut of one or two pixels.
    task automatic reload_trial(input int width, input int height, input int line_gap_max, input int gap_permille);
        string settings [3] = '{"airlight", "floor", "airlight and floor"};
        int cut_pixels;
        reload_kind = random_range(RNG_PIXEL, RELOAD_AIRLIGHT, RELOAD_BOTH);
        cut_pixels = (reload_kind == RELOAD_FLOOR) ? random_range(RNG_PIXEL, 1, 2) : random_range(RNG_PIXEL, 1, 9);
        reload_trials[reload_kind] = reload_trials[reload_kind] + 1;
        $display("compare: reload trial at cycle %0d: new %s, next frame cut after %0d pixels", cycle,
                 settings[reload_kind], cut_pixels);
        send_frame(width, height, FAULT_NONE, line_gap_max, gap_permille, 1'b1);
        for (int x = 0; x < cut_pixels; x++) begin
            send_pixel(pixel_value(0, x, 0), x == 0, 1'b0);
        end
    endtask

    // Frames in runs of one size, so that most frames are restored with the
    // coefficients of the frame before
    initial begin : pixel_source
        int width;
        int height;
        int run_length;
        int fault;
        int line_gap_max;
        int gap_permille;
        int line_gaps [4] = '{0, 4, 24, 200};
        int gap_rates [3] = '{0, 20, 120};
        int trial_frame;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        #1;
        wait (judging);
        forever begin
            width = pick_width();
            height = pick_height();
            run_length = random_range(RNG_PIXEL, 1, 6);
            line_gap_max = line_gaps[random_range(RNG_PIXEL, 0, 3)];
            gap_permille = gap_rates[random_range(RNG_PIXEL, 0, 2)];

            // Pick a frame of the run for a reload trial, neither its first nor
            // its last. A frame of fewer than 80 lines ends before the solver
            // has written its first coefficient row, so the input holds after
            // its last pixel and no start can follow at once.
            trial_frame = -1;
            if (directed && run_length >= 3 && height >= RELOAD_MIN_HEIGHT) begin
                trial_frame = random_range(RNG_PIXEL, 1, run_length - 2);
            end

            for (int frame = 0; frame < run_length; frame++) begin
                // set the size through the register port before the frame starts
                if (!size_known || request_width != width || request_height != height) begin
                    request_width = width;
                    request_height = height;
                    size_request = 1'b1;
                    while (size_request) begin
                        gap(1);
                    end
                end
                // Keep resets away from the trial and the frame before it,
                // which must end cleanly for the trial frame to be restored.
                if (frame == trial_frame - 1) begin
                    reload_running = 1'b1;
                end
                if (frame == trial_frame) begin
                    reload_trial(width, height, line_gap_max, gap_permille);
                    continue;
                end
                fault = FAULT_NONE;
                if (chance(RNG_PIXEL, 100) && frame != trial_frame - 1) begin
                    fault = random_range(RNG_PIXEL, FAULT_SHORT_LINE, FAULT_STRAY);
                    frame_faults = frame_faults + 1;
                end
                send_frame(width, height, fault, line_gap_max, gap_permille, 1'b0);
                gap(chance(RNG_PIXEL, 100) ? random_range(RNG_PIXEL, 500, 6000) : random_range(RNG_PIXEL, 0, 300));
            end
        end
    end

    //------------------------------------------------------------------
    // register port master

    task automatic register_reset();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        note_register_reset();
        axil_rst_n = 1'b0;
        register_reset_fall = cycle;
        size_known = 1'b0;
        register_resets = register_resets + 1;
        $display("compare: register reset alone at cycle %0d", cycle);
        repeat (random_range(RNG_RESET, 3, 6)) begin
            axil_tick();
        end
        axil_rst_n = 1'b1;
        next_register_reset = cycle + random_range(RNG_RESET, reset_spacing / 2, reset_spacing * 3 / 2);
    endtask

    // Register resets wait while a reload trial runs
    function automatic bit register_reset_due();
        return cycle >= next_register_reset && rst_n && !reload_busy();
    endfunction

    // One write, one read or both at once; each channel with its own delays.
    // A register reset due in mid-transfer cuts it off.
    task automatic access(input bit do_write, input logic [11:0] write_address, input logic [31:0] data,
                          input logic [3:0] strobe, input bit do_read, input logic [11:0] read_address);
        int address_delay;
        int data_delay;
        int response_delay;
        int read_delay;
        int read_data_delay;
        bit address_done;
        bit data_done;
        bit response_done;
        bit read_done;
        bit read_data_done;
        bit cut;
        int guard;
        address_done = !do_write;
        data_done = !do_write;
        response_done = !do_write;
        read_done = !do_read;
        read_data_done = !do_read;
        address_delay = chance(RNG_AXIL, 600) ? 0 : random_range(RNG_AXIL, 1, 3);
        data_delay = chance(RNG_AXIL, 600) ? 0 : random_range(RNG_AXIL, 1, 3);
        response_delay = random_range(RNG_AXIL, 0, 3);
        read_delay = chance(RNG_AXIL, 700) ? 0 : random_range(RNG_AXIL, 1, 2);
        read_data_delay = random_range(RNG_AXIL, 0, 3);
        cut = register_reset_due() && chance(RNG_AXIL, 500);
        s_axil_awaddr = write_address;
        s_axil_wdata = data;
        if (bypass_clear && write_address[11:2] == REG_BYPASS[11:2]) begin
            s_axil_wdata[0] = 1'b0;
        end
        s_axil_wstrb = strobe;
        s_axil_araddr = read_address;
        guard = 0;
        while (!(response_done && read_data_done)) begin
            s_axil_awvalid = !address_done && address_delay == 0;
            s_axil_wvalid = !data_done && data_delay == 0;
            s_axil_bready = address_done && data_done && !response_done && response_delay == 0;
            s_axil_arvalid = !read_done && read_delay == 0;
            s_axil_rready = read_done && !read_data_done && read_data_delay == 0;
            axil_tick();

            // handshakes of the edge just passed
            address_done = address_done | aw_fire;
            data_done = data_done | w_fire;
            response_done = response_done | b_fire;
            read_done = read_done | ar_fire;
            read_data_done = read_data_done | r_fire;
            address_delay = address_delay > 0 ? address_delay - 1 : 0;
            data_delay = data_delay > 0 ? data_delay - 1 : 0;
            read_delay = read_delay > 0 ? read_delay - 1 : 0;
            if (address_done && data_done && response_delay > 0) begin
                response_delay = response_delay - 1;
            end
            if (read_done && read_data_delay > 0) begin
                read_data_delay = read_data_delay - 1;
            end
            if (cut && guard == 1 && rst_n) begin
                register_reset();
                return;
            end
            guard = guard + 1;
            if (guard > AXIL_LIMIT) begin
                fail($sformatf("a register access (write %03h, read %03h) did not finish in %0d register cycles",
                               write_address, read_address, AXIL_LIMIT));
            end
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        s_axil_awaddr = 12'(random_next(RNG_AXIL));
        s_axil_wdata = random_next(RNG_AXIL);
        s_axil_wstrb = 4'(random_next(RNG_AXIL));
        s_axil_araddr = 12'(random_next(RNG_AXIL));
    endtask

    function automatic logic [11:0] pick_address();
        logic [11:0] listed [15] = '{REG_ID, REG_CONTROL, REG_STATUS, REG_FRAME_COUNT, REG_WIDTH, REG_HEIGHT,
                                     REG_AIRLIGHT, REG_FLOOR, REG_BLEND, REG_LOSS_WEIGHT, REG_REGULARIZATION,
                                     REG_BYPASS, REG_SOLVER_MAX, REG_HOLD_COUNT, 12'h038};
        if (chance(RNG_AXIL, 50)) begin
            return 12'(random_next(RNG_AXIL));
        end
        return listed[random_range(RNG_AXIL, 0, 14)] | 12'(random_range(RNG_AXIL, 0, 3));
    endfunction

    function automatic logic [11:0] pick_setting();
        logic [11:0] settings [5] = '{REG_AIRLIGHT, REG_FLOOR, REG_BLEND, REG_LOSS_WEIGHT, REG_REGULARIZATION};
        return settings[random_range(RNG_AXIL, 0, 4)];
    endfunction

    function automatic logic [31:0] setting_value(input logic [11:0] address);
        case (address)
            REG_AIRLIGHT: return chance(RNG_AXIL, 500) ? 32'h00F0F0F0 : random_next(RNG_AXIL);
            REG_FLOOR: return chance(RNG_AXIL, 300) ? 32'(random_range(RNG_AXIL, 0, 2)) : random_next(RNG_AXIL);
            REG_BLEND: return random_next(RNG_AXIL);
            REG_LOSS_WEIGHT: return random_next(RNG_AXIL);
            default: return chance(RNG_AXIL, 300) ? 32'(random_range(RNG_AXIL, 0, 4)) : random_next(RNG_AXIL);
        endcase
    endfunction

    // Write the settings of a reload trial against the bank of the running
    // frame: a new airlight, a floor far from the old one, or both. The
    // setting that stays is written back to its bank value, because random
    // writes during the frame have usually changed it.
    task automatic write_reload_settings();
        logic [23:0] frame_airlight;
        logic [7:0] frame_floor;
        logic [23:0] airlight;
        logic [7:0] floor_value;
        frame_airlight = u_ref.u_input.parity ? u_ref.bank1_air : u_ref.bank0_air;
        frame_floor = u_ref.u_input.parity ? u_ref.bank1_floor : u_ref.bank0_floor;
        airlight = frame_airlight;
        floor_value = frame_floor;
        if (reload_kind != RELOAD_FLOOR) begin
            airlight = 24'(random_next(RNG_AXIL));
            if (airlight == frame_airlight) begin
                airlight = ~airlight;
            end
        end
        if (reload_kind != RELOAD_AIRLIGHT) begin
            floor_value = (floor_level(frame_floor) < 8'd128) ? 8'(random_range(RNG_AXIL, 180, 255))
                                                              : 8'(random_range(RNG_AXIL, 0, 40));
        end
        access(1'b1, REG_AIRLIGHT, 32'(airlight), 4'hF, 1'b0, 12'h0);
        access(1'b1, REG_FLOOR, 32'(floor_value), 4'hF, 1'b0, 12'h0);
        reload_request = 1'b0;
    endtask

    // Command trial: a register reset placed just after the edge that
    // accepts a STATUS clear or a RESTART, so that release 1.1 drops it. A
    // read of STATUS follows a clear, to show the error bits that it left.
    task automatic command_trial(input bit restart);
        realtime offset;
        int guard;
        offset = COMMAND_RESET_OFFSETS[random_range(RNG_AXIL, 0, 5)];
        s_axil_awaddr = restart ? REG_CONTROL : REG_STATUS;
        s_axil_wdata = restart ? (random_next(RNG_AXIL) | 32'h1) : 32'h00000F00;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        guard = 0;
        do begin
            axil_tick();
            guard = guard + 1;
            if (guard > AXIL_LIMIT) begin
                fail($sformatf("a command write did not finish in %0d register cycles", AXIL_LIMIT));
            end
        end while (!(aw_fire && w_fire));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;

        // Finish the write without a reset if a core reset has begun, to keep
        // the two resets apart
        if (!rst_n) begin
            s_axil_bready = 1'b1;
            do begin
                axil_tick();
            end while (!b_fire);
            s_axil_bready = 1'b0;
            return;
        end

        // reset the register domain before the next clk edge
        #(offset - DRIVE_DELAY);
        if (restart) begin
            restart_trials = restart_trials + 1;
            $display("compare: command trial: register reset %.1f ns after the edge that accepts a RESTART", offset);
        end else begin
            clear_trials = clear_trials + 1;
            $display("compare: command trial: register reset %.1f ns after the edge that accepts a STATUS clear", offset);
        end
        register_reset();
        if (!restart) begin
            access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, REG_STATUS);
        end
    endtask

    // A command trial waits for a quiet moment: no reload trial running,
    // no core reset due soon, and for a clear some STATUS error bit to clear
    function automatic bit command_trial_due();
        return directed && cycle >= next_command_trial && !reload_busy() && rst_n && next_core_reset > cycle + 100
               && (next_command_restart || u_ref.u_status.sticky_bits != '0);
    endfunction

    initial begin : register_master
        int choice;
        longint resets_before;
        logic [11:0] address;
        logic [31:0] data;
        s_axil_awaddr = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_araddr = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        #1;
        wait (judging);
        forever begin
            if (size_request) begin
                resets_before = register_resets;
                access(1'b1, REG_WIDTH, 32'(request_width), 4'hF, 1'b0, 12'h0);
                access(1'b1, REG_HEIGHT, 32'(request_height), 4'hF, chance(RNG_AXIL, 300), pick_address());
                if (register_resets == resets_before) begin
                    size_known = 1'b1;
                    size_request = 1'b0;
                end
            end else if (register_reset_due()) begin
                register_reset();
            end else if (reload_request) begin
                write_reload_settings();
            end else if (reload_active) begin
                axil_tick();
            end else if (command_trial_due()) begin
                command_trial(next_command_restart);
                next_command_restart = chance(RNG_AXIL, 500);
                next_command_trial = cycle + random_range(RNG_AXIL, 60000, 140000);
            end else begin
                repeat (random_range(RNG_AXIL, 0, chance(RNG_AXIL, 100) ? 400 : 30)) begin
                    if (reload_request) begin
                        break;
                    end
                    axil_tick();
                end
                choice = random_range(RNG_AXIL, 0, 999);
                if (choice < 400) begin
                    access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, pick_address());
                end else if (choice < 550) begin
                    // clear sticky bits, with a read of STATUS now and then
                    access(1'b1, REG_STATUS, random_next(RNG_AXIL) | 32'(random_range(RNG_AXIL, 0, 15) << 8),
                           chance(RNG_AXIL, 800) ? 4'hF : 4'(random_next(RNG_AXIL)),
                           chance(RNG_AXIL, 300), REG_STATUS);
                end else if (choice < 720) begin
                    address = pick_setting();
                    access(1'b1, address, setting_value(address), chance(RNG_AXIL, 700) ? 4'hF : 4'(random_next(RNG_AXIL)),
                           chance(RNG_AXIL, 200), address);
                end else if (choice < 770) begin
                    // Restart rarely, since every restart makes the next frame a first frame.
                    // The other bits of CONTROL are ignored.
                    data = random_next(RNG_AXIL) & ~32'h1;
                    access(1'b1, REG_CONTROL, data | 32'(chance(RNG_AXIL, 10)), 4'hF, 1'b0, 12'h0);
                end else if (choice < 900) begin
                    // a write and a read together, often of one register
                    address = chance(RNG_AXIL, 600) ? pick_setting() : REG_STATUS;
                    access(1'b1, address, setting_value(address), chance(RNG_AXIL, 700) ? 4'hF : 4'(random_next(RNG_AXIL)),
                           1'b1, chance(RNG_AXIL, 700) ? address : pick_address());
                end else if (choice < 999) begin
                    // read-only and unlisted addresses ignore writes
                    address = chance(RNG_AXIL, 500) ? pick_address() : 12'(random_range(RNG_AXIL, 14, 1023) * 4);
                    if (address[11:2] == REG_WIDTH[11:2] || address[11:2] == REG_HEIGHT[11:2]
                            || address[11:2] == REG_CONTROL[11:2]) begin
                        address = REG_SOLVER_MAX;
                    end
                    access(1'b1, address, random_next(RNG_AXIL), 4'(random_next(RNG_AXIL)), chance(RNG_AXIL, 500), address);
                end else begin
                    // a size out of range or off the frames sent, fixed before the next frame
                    size_known = 1'b0;
                    access(1'b1, chance(RNG_AXIL, 500) ? REG_WIDTH : REG_HEIGHT,
                           chance(RNG_AXIL, 500) ? 32'(random_range(RNG_AXIL, 0, 40)) : random_next(RNG_AXIL),
                           4'(random_next(RNG_AXIL)), 1'b0, 12'h0);
                end
            end
        end
    end

    //------------------------------------------------------------------
    // core resets alone, in mid-traffic

    initial begin : core_reset_source
        #1;
        wait (judging);
        forever begin
            tick();
            if (cycle >= next_core_reset && axil_rst_n && !reload_busy()) begin
                rst_n = 1'b0;
                core_reset_fall = cycle;
                restart_apart = 1'b0;
                core_resets = core_resets + 1;
                $display("compare: core reset alone at cycle %0d", cycle);
                repeat (random_range(RNG_RESET, 3, 8)) begin
                    tick();
                end
                rst_n = 1'b1;
                next_core_reset = cycle + random_range(RNG_RESET, reset_spacing / 2, reset_spacing * 3 / 2);
            end
        end
    end

    //------------------------------------------------------------------
    // start

    initial begin : start
        seed = 1;
        cycle_limit = 400000;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycle_limit));
        reference = "1.0";
        void'($value$plusargs("reference=%s", reference));
        bypass_clear = $test$plusargs("bypass_clear");
        mask_new_fields = $test$plusargs("mask_new_fields");
        repaired = $test$plusargs("repaired");
        directed = $test$plusargs("directed");
        reload_unmasked = $test$plusargs("reload_unmasked");
        clear_unmasked = $test$plusargs("clear_unmasked");
        for (int stream = 0; stream < 6; stream++) begin
            rng[stream] = 64'h9E3779B97F4A7C15 * 64'(seed * 8 + stream + 1);
            repeat (8) begin
                void'(random_next(stream));
            end
        end
        $display("compare: seed %0d, %0d cycles, CANDIDATES %0d, reference release %s%s%s%s", seed, cycle_limit, CANDIDATES,
                 reference, bypass_clear ? ", BYPASS written with bit 0 clear" : "",
                 mask_new_fields ? ", ID version and BYPASS read data masked" : "",
                 repaired ? ", differences of the repaired RTL expected" : "");
        if (directed) begin
            $display("compare: directed trials");
        end
        if (reload_unmasked) begin
            $display("compare: pixels marked after a bank reload compared");
        end
        if (clear_unmasked) begin
            $display("compare: STATUS bits left by a dropped clear compared");
        end

        judging = 1'b0;
        mismatch = 1'b0;
        judged_cycles = 0;
        frames = 0;
        restored_frames = 0;
        errors = '{0, 0, 0, 0};
        hold_cycles = 0;
        pixels_in = 0;
        pixels_out = 0;
        reads = 0;
        writes = 0;
        core_resets = 0;
        register_resets = 0;
        frame_faults = 0;
        input_gaps = 0;
        read_known = 1'b0;
        read_address = '0;
        read_mask = '0;
        id_reads = 0;
        bypass_reads = 0;
        bypass_writes = 0;
        core_reset_fall = -1000;
        register_reset_fall = -1000;
        settling_cycles = 0;
        for (int stage = 0; stage <= 10; stage++) begin
            stage_marks[stage] = '0;
        end
        port_marks.delete();
        reload_masked = 0;
        reload_differed = 0;
        floor_masked = 0;
        floor_differed = 0;
        reload_running = 1'b0;
        reload_drain_end = 0;
        reload_request = 1'b0;
        reload_active = 1'b0;
        reload_kind = RELOAD_AIRLIGHT;
        reload_trials = '{0, 0, 0};
        clear_trials = 0;
        restart_trials = 0;
        next_command_restart = 1'b0;
        sticky_apart = '0;
        clear_drop_cycle = 0;
        clears_dropped = 0;
        restart_apart = 1'b0;
        restart_drop_cycle = 0;
        restarts_dropped = 0;
        restart_cycles = 0;
        command_reads = 0;
        reset_reads = 0;
        in_fire = 0;
        aw_fire = 0;
        w_fire = 0;
        b_fire = 0;
        ar_fire = 0;
        r_fire = 0;
        size_known = 1'b0;
        size_request = 1'b0;
        ready_mode_end = 0;
        m_axis_tready = 1'b0;
        raw_in_data = '0;
        raw_in_valid = 1'b0;
        raw_in_mark = '0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        rst_n = 1'b0;
        axil_rst_n = 1'b0;

        // schedule the first reset of each domain early, so that a short run holds one of each
        reset_spacing = (cycle_limit / 4 < 150000) ? cycle_limit / 4 : 150000;
        next_core_reset = random_range(RNG_RESET, int'(reset_spacing / 4), int'(reset_spacing));
        next_register_reset = random_range(RNG_RESET, int'(reset_spacing / 2), int'(reset_spacing * 3 / 2));
        next_command_trial = reset_spacing / 4;

        // release both resets, in either order
        repeat (random_range(RNG_RESET, 8, 12)) begin
            tick();
        end
        if (chance(RNG_RESET, 500)) begin
            rst_n = 1'b1;
        end else begin
            axil_rst_n = 1'b1;
        end
        repeat (random_range(RNG_RESET, 0, 3)) begin
            tick();
        end
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        tick();
        judging = 1'b1;
        $display("compare: both resets released, comparing from cycle %0d", cycle);
    end

endmodule
