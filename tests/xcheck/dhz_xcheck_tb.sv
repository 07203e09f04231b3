// Four-state reset check of dhz
`timescale 1ns/1ps

module dhz_xcheck_tb;

    parameter int CANDIDATES = 4;
    parameter int VERSION = 1;

    localparam real PERIOD_NS = 8.333;
    localparam real DRIVE_DELAY = 0.4;
    localparam int WIDTH = 64;
    localparam int HEIGHT = 64;
    localparam int SETTLE = 64;
    localparam int AXIL_LIMIT = 200;
    localparam int FRAME_LIMIT = 200000;
    localparam longint CYCLE_LIMIT = 2000000;
    localparam int CHECKS = 13;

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
    localparam logic [11:0] REG_LOSS = 12'h024;
    localparam logic [11:0] REG_REGULARIZATION = 12'h028;
    localparam logic [11:0] REG_UNUSED = 12'h02C;
    localparam logic [11:0] REG_SOLVER_MAX = 12'h030;
    localparam logic [11:0] REG_HOLD_COUNT = 12'h034;
    localparam logic [31:0] ID_VALUE = {16'h4448, 8'(VERSION), 8'(CANDIDATES)};

    // every readable address and its value after both resets (doc/interface.rst)
    localparam int REGS = 14;
    function automatic logic [11:0] read_address(input int i);
        case (i)
            0: return REG_ID;
            1: return REG_CONTROL;
            2: return REG_STATUS;
            3: return REG_FRAME_COUNT;
            4: return REG_WIDTH;
            5: return REG_HEIGHT;
            6: return REG_AIRLIGHT;
            7: return REG_FLOOR;
            8: return REG_BLEND;
            9: return REG_LOSS;
            10: return REG_REGULARIZATION;
            11: return REG_UNUSED;
            12: return REG_SOLVER_MAX;
            default: return REG_HOLD_COUNT;
        endcase
    endfunction

    function automatic logic [31:0] reset_value(input int i);
        case (i)
            0: return ID_VALUE;
            4: return 32'd1280;
            5: return 32'd720;
            6: return 32'h00F0_F0F0;
            7: return 32'd26;
            8: return 32'd8;
            9: return 32'd128;
            10: return 32'd64;
            default: return 32'd0;
        endcase
    endfunction

    // ports
    logic        clk;
    logic        rst_n;
    logic        axil_clk;
    logic        axil_rst_n;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;
    logic [23:0] s_axis_tdata;
    logic        s_axis_tvalid;
    wire         s_axis_tready;
    logic        s_axis_tuser;
    logic        s_axis_tlast;
    wire  [23:0] m_axis_tdata;
    wire         m_axis_tvalid;
    logic        m_axis_tready;
    wire         m_axis_tuser;
    wire         m_axis_tlast;
    logic [11:0] s_axil_awaddr;
    logic        s_axil_awvalid;
    wire         s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    wire         s_axil_wready;
    wire  [1:0]  s_axil_bresp;
    wire         s_axil_bvalid;
    logic        s_axil_bready;
    logic [11:0] s_axil_araddr;
    logic        s_axil_arvalid;
    wire         s_axil_arready;
    wire  [31:0] s_axil_rdata;
    wire  [1:0]  s_axil_rresp;
    wire         s_axil_rvalid;
    logic        s_axil_rready;
    logic [63:0] raw_in_data;
    logic        raw_in_valid;
    logic [1:0]  raw_in_mark;
    wire  [63:0] raw_out_data;
    wire         raw_out_valid;
    wire  [1:0]  raw_out_mark;

    dhz #(
        .CANDIDATES(CANDIDATES)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .axil_clk       (axil_clk),
        .axil_rst_n     (axil_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tlast   (s_axis_tlast),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .raw_in_data    (raw_in_data),
        .raw_in_valid   (raw_in_valid),
        .raw_in_mark    (raw_in_mark),
        .raw_out_data   (raw_out_data),
        .raw_out_valid  (raw_out_valid),
        .raw_out_mark   (raw_out_mark)
    );

    // check bookkeeping
    longint cycle;
    int     passed;
    int     failed;
    bit     watching;
    bit     in_core_reset;
    string  check_name;
    string  check_error;
    longint samples;
    longint unknown_samples;
    string  first_unknown;
    longint gated_samples;
    string  first_gated;

    // pixel traffic
    logic [31:0] rng;
    int          out_count;
    int          send_limit;
    int          sent;
    bit          accept_next;

    //------------------------------------------------------------------
    // clocks: axil_clk is clk divided by two, rising edges aligned

    initial begin
        clk = 1'b0;
        axil_clk = 1'b0;
        cycle = 0;
        forever begin
            #(PERIOD_NS / 2.0);
            clk = 1'b1;
            axil_clk = !axil_clk;
            cycle = cycle + 1;
            #(PERIOD_NS / 2.0);
            clk = 1'b0;
        end
    end

    //------------------------------------------------------------------
    // unknown outputs

    function automatic void note_unknown(input string name, input string value);
        unknown_samples = unknown_samples + 1;
        if (first_unknown == "") begin
            first_unknown = $sformatf("%s = %s at cycle %0d (%.3f ns)", name, value, cycle, $realtime);
        end
    endfunction

    // first failure of the running check that the samples do not show
    function automatic void note_error(input string reason);
        if (check_error == "") begin
            check_error = reason;
        end
    endfunction

    function automatic void sample_outputs();
        // control outputs, at every sample
        if (^s_axis_tready === 1'bx) note_unknown("s_axis_tready", $sformatf("%b", s_axis_tready));
        if (^m_axis_tvalid === 1'bx) note_unknown("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
        if (^raw_out_valid === 1'bx) note_unknown("raw_out_valid", $sformatf("%b", raw_out_valid));
        if (^raw_out_mark === 1'bx) note_unknown("raw_out_mark", $sformatf("%b", raw_out_mark));
        if (^s_axil_awready === 1'bx) note_unknown("s_axil_awready", $sformatf("%b", s_axil_awready));
        if (^s_axil_wready === 1'bx) note_unknown("s_axil_wready", $sformatf("%b", s_axil_wready));
        if (^s_axil_bvalid === 1'bx) note_unknown("s_axil_bvalid", $sformatf("%b", s_axil_bvalid));
        if (^s_axil_bresp === 1'bx) note_unknown("s_axil_bresp", $sformatf("%b", s_axil_bresp));
        if (^s_axil_arready === 1'bx) note_unknown("s_axil_arready", $sformatf("%b", s_axil_arready));
        if (^s_axil_rvalid === 1'bx) note_unknown("s_axil_rvalid", $sformatf("%b", s_axil_rvalid));
        if (^s_axil_rresp === 1'bx) note_unknown("s_axil_rresp", $sformatf("%b", s_axil_rresp));
        if (^scan_out === 1'bx) note_unknown("scan_out", $sformatf("%b", scan_out));

        // tuser and tlast ride with the pixel in unreset data flops. While the
        // core reset is low they count only with m_axis_tvalid high; from the
        // release on they must always be known.
        if (!in_core_reset || m_axis_tvalid !== 1'b0) begin
            if (^m_axis_tuser === 1'bx) note_unknown("m_axis_tuser", $sformatf("%b", m_axis_tuser));
            if (^m_axis_tlast === 1'bx) note_unknown("m_axis_tlast", $sformatf("%b", m_axis_tlast));
        end else if (^{m_axis_tuser, m_axis_tlast} === 1'bx) begin
            gated_samples = gated_samples + 1;
            if (first_gated == "") begin
                first_gated = $sformatf("m_axis_tuser %b, m_axis_tlast %b at cycle %0d", m_axis_tuser, m_axis_tlast, cycle);
            end
        end

        // data with a valid
        if (m_axis_tvalid === 1'b1 && ^m_axis_tdata === 1'bx) note_unknown("m_axis_tdata with m_axis_tvalid", $sformatf("%h", m_axis_tdata));
        if (raw_out_valid === 1'b1 && ^raw_out_data === 1'bx) note_unknown("raw_out_data with raw_out_valid", $sformatf("%h", raw_out_data));
        if (s_axil_rvalid === 1'b1 && ^s_axil_rdata === 1'bx) note_unknown("s_axil_rdata with s_axil_rvalid", $sformatf("%h", s_axil_rdata));
    endfunction

    always @(negedge clk) begin
        if (watching) begin
            samples = samples + 1;
            sample_outputs();
        end
        // the pixel offered now is taken on the next rising edge
        accept_next = s_axis_tvalid && s_axis_tready === 1'b1;
        if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
            out_count = out_count + 1;
        end
        if (cycle > CYCLE_LIMIT) begin
            $display("xcheck: FAIL watchdog, the run took more than %0d cycles", CYCLE_LIMIT);
            failed = failed + 1;
            finish_run();
        end
    end

    task automatic begin_check(input string name);
        check_name = name;
        check_error = "";
        samples = 0;
        unknown_samples = 0;
        first_unknown = "";
        gated_samples = 0;
        first_gated = "";
        watching = 1;
    endtask

    task automatic end_check();
        watching = 0;
        if (samples == 0) begin
            note_error("no cycle sampled");
        end
        if (gated_samples > 0) begin
            $display("xcheck: note %s: m_axis_tuser/tlast unknown with m_axis_tvalid low in the core reset, %0d samples, first %s",
                     check_name, gated_samples, first_gated);
        end
        if (unknown_samples > 0) begin
            failed = failed + 1;
            $display("xcheck: FAIL %s: %0d unknown samples in %0d cycles, first %s", check_name, unknown_samples, samples, first_unknown);
        end else if (check_error != "") begin
            failed = failed + 1;
            $display("xcheck: FAIL %s: %s", check_name, check_error);
        end else begin
            passed = passed + 1;
            $display("xcheck: PASS %s (%0d cycles sampled)", check_name, samples);
        end
    endtask

    function automatic void finish_run();
        $display("xcheck: %0d passed, %0d failed", passed, failed);
        if (failed == 0 && passed == CHECKS) begin
            $display("XCHECK PASS");
        end else begin
            if (failed == 0) begin
                $display("xcheck: %0d of %0d checks ran", passed, CHECKS);
            end
            $display("XCHECK FAIL");
        end
        $finish;
    endfunction

    //------------------------------------------------------------------
    // drivers, just after each rising edge

    function automatic logic [31:0] random_next();
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 17);
        rng = rng ^ (rng << 5);
        return rng;
    endfunction

    always @(posedge clk) begin
        #(DRIVE_DELAY);
        if (accept_next) begin
            sent = sent + 1;
            accept_next = 0;
        end
        if (sent < send_limit) begin
            s_axis_tvalid = 1;
            s_axis_tdata = random_next() & 24'hFFFFFF;
            s_axis_tuser = (sent % (WIDTH * HEIGHT)) == 0;
            s_axis_tlast = (sent % WIDTH) == WIDTH - 1;
        end else begin
            s_axis_tvalid = 0;
        end
        raw_in_data = {random_next(), random_next()};
        raw_in_valid = random_next() % 4 != 0;
        raw_in_mark = random_next() % 4;
    end

    //------------------------------------------------------------------
    // steps

    task automatic core_cycles(input int count);
        repeat (count) begin
            @(posedge clk);
        end
        #(DRIVE_DELAY / 2.0);
    endtask

    task automatic axil_edge();
        @(posedge axil_clk);
        #(DRIVE_DELAY / 2.0);
    endtask

    task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
        int guard;
        axil_edge();
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1;
        s_axil_wvalid = 1;
        guard = 0;
        while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && guard < AXIL_LIMIT) begin
            axil_edge();
            guard = guard + 1;
        end
        axil_edge();
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        if (guard >= AXIL_LIMIT) begin
            note_error($sformatf("write to %03h not accepted", address));
            return;
        end
        s_axil_bready = 1;
        guard = 0;
        while (s_axil_bvalid !== 1'b1 && guard < AXIL_LIMIT) begin
            axil_edge();
            guard = guard + 1;
        end
        if (guard < AXIL_LIMIT && ^s_axil_bresp === 1'bx) begin
            note_error($sformatf("write to %03h: bresp %b", address, s_axil_bresp));
        end
        axil_edge();
        s_axil_bready = 0;
        if (guard >= AXIL_LIMIT) begin
            note_error($sformatf("no write response for %03h", address));
        end
    endtask

    task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
        int guard;
        data = 'x;
        axil_edge();
        s_axil_araddr = address;
        s_axil_arvalid = 1;
        guard = 0;
        while (s_axil_arready !== 1'b1 && guard < AXIL_LIMIT) begin
            axil_edge();
            guard = guard + 1;
        end
        axil_edge();
        s_axil_arvalid = 0;
        if (guard >= AXIL_LIMIT) begin
            note_error($sformatf("read of %03h not accepted", address));
            return;
        end
        s_axil_rready = 1;
        guard = 0;
        while (s_axil_rvalid !== 1'b1 && guard < AXIL_LIMIT) begin
            axil_edge();
            guard = guard + 1;
        end
        data = s_axil_rdata;
        if (guard < AXIL_LIMIT && ^s_axil_rresp === 1'bx) begin
            note_error($sformatf("read of %03h: rresp %b", address, s_axil_rresp));
        end
        axil_edge();
        s_axil_rready = 0;
        if (guard >= AXIL_LIMIT) begin
            note_error($sformatf("no read data for %03h", address));
        end
    endtask

    // every register: known data; the ID always, the reset values on request
    task automatic read_registers(input bit reset_values);
        logic [31:0] value;
        string       values;
        values = "";
        for (int i = 0; i < REGS; i++) begin
            axil_read(read_address(i), value);
            values = {values, $sformatf(" %03h=%h", read_address(i), value)};
            if (^value === 1'bx) begin
                note_error($sformatf("register %03h reads %h", read_address(i), value));
            end else if (read_address(i) == REG_ID && value !== ID_VALUE) begin
                note_error($sformatf("ID reads %h, expected %h", value, ID_VALUE));
            end else if (reset_values && value !== reset_value(i)) begin
                note_error($sformatf("register %03h reads %h after reset, expected %h", read_address(i), value, reset_value(i)));
            end
        end
        $display("xcheck: registers%s", values);
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] value;
        axil_read(address, value);
        if (value !== expected) begin
            note_error($sformatf("register %03h reads %h, expected %h", address, value, expected));
        end
    endtask

    // release pixels up to a count and wait until they have left
    task automatic send_pixels(input int count);
        longint start;
        send_limit = send_limit + count;
        start = cycle;
        while ((sent < send_limit || out_count < sent) && cycle - start < FRAME_LIMIT) begin
            core_cycles(1);
        end
        core_cycles(20);
        if (sent < send_limit) begin
            note_error($sformatf("%0d of %0d pixels accepted", sent, send_limit));
        end else if (out_count != sent) begin
            note_error($sformatf("%0d pixels returned for %0d accepted", out_count, sent));
        end
    endtask

    // release pixels and wait until they are accepted
    task automatic accept_pixels(input int count);
        longint start;
        send_limit = send_limit + count;
        start = cycle;
        while (sent < send_limit && cycle - start < FRAME_LIMIT) begin
            core_cycles(1);
        end
        if (sent < send_limit) begin
            note_error($sformatf("%0d of %0d pixels accepted", sent, send_limit));
        end
    endtask

    //------------------------------------------------------------------
    // main sequence

    initial begin
        logic [31:0] value;

        // inputs known, design state left at X
        passed = 0;
        failed = 0;
        watching = 0;
        in_core_reset = 0;
        rng = 32'h1357_9BDF;
        out_count = 0;
        send_limit = 0;
        sent = 0;
        accept_next = 0;
        rst_n = 1;
        axil_rst_n = 1;
        scan_en = 0;
        test_mode = 0;
        scan_in = 0;
        s_axis_tdata = 0;
        s_axis_tvalid = 0;
        s_axis_tuser = 0;
        s_axis_tlast = 0;
        m_axis_tready = 1;
        s_axil_awaddr = 0;
        s_axil_awvalid = 0;
        s_axil_wdata = 0;
        s_axil_wstrb = 0;
        s_axil_wvalid = 0;
        s_axil_bready = 0;
        s_axil_araddr = 0;
        s_axil_arvalid = 0;
        s_axil_rready = 0;
        raw_in_data = 0;
        raw_in_valid = 0;
        raw_in_mark = 0;
        $display("xcheck: CANDIDATES %0d, clocks running, resets high, state unknown", CANDIDATES);
        core_cycles(6);

        // both resets
        axil_edge();
        rst_n = 0;
        axil_rst_n = 0;
        in_core_reset = 1;
        $display("xcheck: both resets low, cycle %0d", cycle);
        core_cycles(4);
        begin_check("during both resets");
        core_cycles(4);
        axil_edge();
        end_check();
        rst_n = 1;
        axil_rst_n = 1;
        in_core_reset = 0;
        $display("xcheck: both resets released, cycle %0d", cycle);
        begin_check("after both resets");
        core_cycles(SETTLE);
        end_check();

        // register accesses
        begin_check("register reads after both resets");
        read_registers(1);
        end_check();
        begin_check("register writes");
        axil_write(REG_WIDTH, WIDTH);
        axil_write(REG_HEIGHT, HEIGHT);
        axil_write(REG_LOSS, 180);
        expect_register(REG_WIDTH, WIDTH);
        expect_register(REG_HEIGHT, HEIGHT);
        expect_register(REG_LOSS, 180);
        end_check();

        // two frames, the second restored with the first one's coefficients
        begin_check("two frames");
        $display("xcheck: two %0dx%0d frames, cycle %0d", WIDTH, HEIGHT, cycle);
        send_pixels(2 * WIDTH * HEIGHT);
        end_check();
        begin_check("after the frames");
        core_cycles(SETTLE);
        read_registers(0);
        expect_register(REG_FRAME_COUNT, 2);
        end_check();

        // core reset alone, in the middle of a frame
        accept_pixels(20 * WIDTH + 17);
        begin_check("during a core reset alone");
        rst_n = 0;
        in_core_reset = 1;
        $display("xcheck: core reset alone at pixel %0d of a frame, cycle %0d", sent % (WIDTH * HEIGHT), cycle);
        core_cycles(6);
        end_check();
        rst_n = 1;
        in_core_reset = 0;
        begin_check("after a core reset alone");
        core_cycles(SETTLE);
        read_registers(0);
        expect_register(REG_FRAME_COUNT, 0);
        expect_register(REG_WIDTH, WIDTH);
        end_check();

        // a new frame after it: the counts restart at its first pixel
        sent = 0;
        send_limit = 0;
        out_count = 0;
        begin_check("a frame after the core reset");
        send_pixels(WIDTH * HEIGHT);
        end_check();

        // register reset alone, in the middle of a frame
        accept_pixels(30 * WIDTH);
        axil_edge();
        begin_check("during a register reset alone");
        axil_rst_n = 0;
        $display("xcheck: register reset alone at pixel %0d of a frame, cycle %0d", sent % (WIDTH * HEIGHT), cycle);
        repeat (4) begin
            axil_edge();
        end
        end_check();
        axil_rst_n = 1;
        begin_check("after a register reset alone");
        core_cycles(SETTLE);
        read_registers(0);
        expect_register(REG_WIDTH, 1280);
        end_check();

        // the frame finishes with its own settings
        begin_check("the rest of the frame after the register reset");
        send_pixels(WIDTH * HEIGHT - 30 * WIDTH);
        axil_write(REG_STATUS, 32'h0000_0F00);
        end_check();

        begin_check("registers at the end");
        core_cycles(SETTLE);
        read_registers(0);
        end_check();

        finish_run();
    end

endmodule
