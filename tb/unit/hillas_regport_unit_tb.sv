// ============================================================================
// hillas_regport_unit_tb.sv
// Register port, register file and resets under random resets
// ============================================================================

`timescale 1ns/1ps

module hillas_regport_unit_tb;

    `include "hillas_defs.vh"

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    localparam real CLK_PERIOD     = 7.2727;
    localparam real CFG_CLK_PERIOD = 20.0;

    localparam int  CORE_RESET_MIN = 8;
    localparam int  CFG_RESET_MIN  = 4;

    // Window of reset start times around an access, in ns from the request
    localparam real WINDOW_BEFORE  = 160.0;
    localparam real WINDOW_AFTER   = 560.0;

    logic clk     = 1'b0;
    logic cfg_clk = 1'b0;

    real  clk_phase;
    real  cfg_phase;

    initial begin
        #(clk_phase);
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        #(cfg_phase);
        forever #(CFG_CLK_PERIOD / 2.0) cfg_clk = ~cfg_clk;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    logic        rst_n      = 1'b0;
    logic        cfg_rst_n  = 1'b0;
    logic        test_mode  = 1'b0;

    wire         core_rst_n;
    wire         core_srst_n;
    wire         cfg_rst_sync_n;

    logic        reg_req    = 1'b0;
    logic        reg_write  = 1'b0;
    logic [11:0] reg_addr   = 12'd0;
    logic [31:0] reg_wdata  = 32'd0;
    wire  [31:0] reg_rdata;
    wire         reg_ack;

    wire         xreq;
    wire         xwrite;
    wire  [11:0] xaddr;
    wire  [31:0] xwdata;
    wire         xack;
    wire  [31:0] xrdata;

    wire         bus_valid;
    wire         bus_write;
    wire  [11:0] bus_addr;
    wire  [31:0] bus_wdata;
    wire         bus_done;
    wire  [31:0] bus_rdata;

    wire         cal_valid;
    wire         cal_write;
    wire  [2:0]  cal_stripe;
    wire  [7:0]  cal_addr;
    wire  [31:0] cal_wdata;
    logic        cal_done;
    logic [31:0] cal_rdata;

    logic        status_framing_set  = 1'b0;
    logic        status_overflow_set = 1'b0;
    logic        record_taken        = 1'b0;

    wire  [15:0] picture;
    wire  [15:0] boundary;
    wire  [2:0]  neighbors;
    wire  [3:0]  window;
    wire  [15:0] center_x;
    wire  [15:0] center_y;

    hillas_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    hillas_reset_sync_assert u_core_sync_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_srst_n)
    );

    hillas_reset_sync u_cfg_reset (
        .clk        (cfg_clk),
        .rst_n      (cfg_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (cfg_rst_sync_n)
    );

    hillas_regport_cfg u_cfg (
        .cfg_clk        (cfg_clk),
        .cfg_rst_sync_n (cfg_rst_sync_n),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_ack        (reg_ack),
        .xreq           (xreq),
        .xwrite         (xwrite),
        .xaddr          (xaddr),
        .xwdata         (xwdata),
        .xack           (xack),
        .xrdata         (xrdata)
    );

    hillas_regport_core u_core (
        .clk         (clk),
        .core_srst_n (core_srst_n),
        .xreq        (xreq),
        .xwrite      (xwrite),
        .xaddr       (xaddr),
        .xwdata      (xwdata),
        .xack        (xack),
        .xrdata      (xrdata),
        .bus_valid   (bus_valid),
        .bus_write   (bus_write),
        .bus_addr    (bus_addr),
        .bus_wdata   (bus_wdata),
        .bus_done    (bus_done),
        .bus_rdata   (bus_rdata)
    );

    hillas_regfile u_regfile (
        .clk                 (clk),
        .core_rst_n          (core_rst_n),
        .bus_valid           (bus_valid),
        .bus_write           (bus_write),
        .bus_addr            (bus_addr),
        .bus_wdata           (bus_wdata),
        .bus_done            (bus_done),
        .bus_rdata           (bus_rdata),
        .cal_valid           (cal_valid),
        .cal_write           (cal_write),
        .cal_stripe          (cal_stripe),
        .cal_addr            (cal_addr),
        .cal_wdata           (cal_wdata),
        .cal_done            (cal_done),
        .cal_rdata           (cal_rdata),
        .status_framing_set  (status_framing_set),
        .status_overflow_set (status_overflow_set),
        .record_taken        (record_taken),
        .picture             (picture),
        .boundary            (boundary),
        .neighbors           (neighbors),
        .window              (window),
        .center_x            (center_x),
        .center_y            (center_y)
    );

    // ------------------------------------------------------------------------
    // Calibration bus target
    // ------------------------------------------------------------------------
    // Stands in for the feeders: waits 0 to 6 cycles for a free slot, then
    // uses the real SRAM wrapper of the addressed stripe. With long_waits set
    // it sometimes waits up to 40 cycles, to show that the port does not rely
    // on a short bus access when a reset meets it.
    localparam int TARGET_IDLE   = 0;
    localparam int TARGET_WAIT   = 1;
    localparam int TARGET_ISSUED = 2;

    bit          long_waits = 1'b0;
    int          target_state = TARGET_IDLE;
    int          target_wait;
    int          target_age;
    logic [2:0]  target_stripe;
    logic        target_write;
    logic [7:0]  target_addr;
    logic [31:0] target_data;

    logic [5:0]  sram_request;
    wire  [31:0] sram_read_data  [6];
    wire  [5:0]  sram_read_valid;

    genvar s;
    generate
        for (s = 0; s < 6; s = s + 1) begin : g_sram
            hillas_sram u_sram (
                .clk        (clk),
                .srst_n     (core_srst_n),
                .request    (sram_request[s]),
                .write      (target_write),
                .address    (target_addr),
                .write_data (target_data),
                .read_data  (sram_read_data[s]),
                .read_valid (sram_read_valid[s])
            );
        end
    endgenerate

    always_comb begin
        sram_request = 6'd0;
        cal_done     = 1'b0;
        cal_rdata    = 32'hdead_0000;
        if (target_state == TARGET_WAIT && target_wait == 0) begin
            sram_request[target_stripe] = 1'b1;
        end
        if (target_state == TARGET_ISSUED) begin
            if (target_write) begin
                cal_done = (target_age == 1);
            end else begin
                cal_done  = sram_read_valid[target_stripe];
                cal_rdata = sram_read_data[target_stripe];
            end
        end
    end

    always @(posedge clk) begin
        if (!core_srst_n) begin
            target_state <= TARGET_IDLE;
        end else begin
            case (target_state)
                TARGET_IDLE: begin
                    if (cal_valid) begin
                        target_state  <= TARGET_WAIT;
                        target_wait   <= (long_waits && $urandom_range(0, 7) == 0) ?
                                         $urandom_range(7, 40) : $urandom_range(0, 6);
                        target_stripe <= cal_stripe;
                        target_write  <= cal_write;
                        target_addr   <= cal_addr;
                        target_data   <= cal_wdata;
                    end
                end
                TARGET_WAIT: begin
                    if (target_wait == 0) begin
                        target_state <= TARGET_ISSUED;
                        target_age   <= 0;
                    end else begin
                        target_wait <= target_wait - 1;
                    end
                end
                default: begin
                    target_age <= target_age + 1;
                    if (cal_done) begin
                        target_state <= TARGET_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Protocol checks
    // ------------------------------------------------------------------------
    int errors = 0;
    bit checking = 1'b0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t: %s", $realtime, message);
        end
    endtask

    // SRAM wrapper latency: read data valid exactly three cycles after the
    // request cycle
    logic [5:0] read_pipe [3];

    always @(posedge clk) begin
        read_pipe[0] <= core_srst_n ? (sram_request & {6{~target_write}}) : 6'd0;
        read_pipe[1] <= core_srst_n ? read_pipe[0] : 6'd0;
        read_pipe[2] <= core_srst_n ? read_pipe[1] : 6'd0;
        if (checking && core_srst_n && read_pipe[2] !== sram_read_valid) begin
            fail($sformatf("SRAM read_valid %b, expected %b", sram_read_valid, read_pipe[2]));
        end
    end

    // Calibration bus held while the target works on it
    always @(posedge clk) begin
        if (checking && core_srst_n && target_state != TARGET_IDLE) begin
            if (cal_valid !== 1'b1) begin
                fail("cal_valid fell before cal_done");
            end else if (cal_stripe !== target_stripe || cal_write !== target_write ||
                         cal_addr !== target_addr || (target_write && cal_wdata !== target_data)) begin
                fail("cal bus changed while valid");
            end
        end
        if (checking && core_srst_n && bus_done && !bus_valid) begin
            fail("bus_done without bus_valid");
        end
    end

    // Held crossing fields
    logic        last_xreq;
    logic [44:0] last_request_fields;
    logic        last_xack;
    logic [31:0] last_xrdata;

    always @(posedge cfg_clk) begin
        if (checking && last_xreq && xreq && {xwrite, xaddr, xwdata} !== last_request_fields) begin
            fail("xwrite/xaddr/xwdata changed while xreq high");
        end
        last_xreq           <= xreq;
        last_request_fields <= {xwrite, xaddr, xwdata};
    end

    always @(posedge clk) begin
        if (checking && last_xack && xack && xrdata !== last_xrdata) begin
            fail("xrdata changed while xack high");
        end
        if (checking && last_xack && !xack && u_core.request_sync) begin
            fail("xack fell while the synchronized request was high");
        end
        last_xack   <= xack;
        last_xrdata <= xrdata;
    end

    // A set pulse wins over a clearing write in the same cycle
    // Only edges at which the register file was out of reset count
    logic [1:0] last_sets;

    always @(posedge clk) begin
        #0.1;
        if (checking && core_rst_n === 1'b1 && last_sets[0] && u_regfile.framing_error !== 1'b1) begin
            fail("framing_error not set after a set pulse");
        end
        if (checking && core_rst_n === 1'b1 && last_sets[1] && u_regfile.overflow !== 1'b1) begin
            fail("overflow not set after a set pulse");
        end
    end

    always @(posedge clk) begin
        last_sets <= core_rst_n ? {status_overflow_set, status_framing_set} : 2'b00;
    end

    // ------------------------------------------------------------------------
    // Register model
    // ------------------------------------------------------------------------
    // Each tracked address keeps the set of values that it may hold.
    localparam int KIND_CAPABILITY = 0;
    localparam int KIND_STATUS     = 1;
    localparam int KIND_RECORDS    = 2;
    localparam int KIND_RW         = 3;
    localparam int KIND_UNMAPPED   = 4;
    localparam int KIND_CAL        = 5;

    localparam int TRACKED    = 23;
    localparam int CANDIDATES = 16;

    localparam logic [31:0] CAPABILITY_VALUE = 32'(256 * 256 + TILES * 16 + LANES);

    logic [11:0] tracked_address [TRACKED] = '{
        12'h000, 12'h001, 12'h002,
        12'h010, 12'h011, 12'h012, 12'h013, 12'h014, 12'h015,
        12'h003, 12'h016, 12'h3ff, 12'ha00, 12'hfff,
        12'h400, 12'h4ff, 12'h512, 12'h6a0, 12'h733, 12'h800, 12'h8c7, 12'h9fe, 12'h9ff
    };

    logic [31:0] candidate [TRACKED][CANDIDATES];
    int          candidates [TRACKED];

    function automatic int kind_of(input int index);
        logic [11:0] address = tracked_address[index];
        if (address == 12'h000) return KIND_CAPABILITY;
        if (address == 12'h001) return KIND_STATUS;
        if (address == 12'h002) return KIND_RECORDS;
        if (address >= 12'h010 && address <= 12'h015) return KIND_RW;
        if (address >= 12'h400 && address <= 12'h9ff) return KIND_CAL;
        return KIND_UNMAPPED;
    endfunction

    function automatic logic [31:0] reset_value(input int index);
        case (tracked_address[index])
            12'h000: return CAPABILITY_VALUE;
            12'h010: return 32'd600;
            12'h011: return 32'd300;
            12'h012: return 32'd2;
            12'h013: return 32'd4;
            12'h014: return 32'd4544;
            12'h015: return 32'd4323;
            default: return 32'd0;
        endcase
    endfunction

    function automatic logic [31:0] written_value(input int index, input logic [31:0] old_value,
                                                   input logic [31:0] data);
        case (kind_of(index))
            KIND_STATUS: return old_value & ~{30'd0, data[1:0]};
            KIND_CAL:    return data;
            KIND_RW: begin
                case (tracked_address[index])
                    12'h012: return {29'd0, data[2:0]};
                    12'h013: return {28'd0, data[3:0]};
                    default: return {16'd0, data[15:0]};
                endcase
            end
            default:     return old_value;
        endcase
    endfunction

    function automatic bit may_hold(input int index, input logic [31:0] value);
        for (int k = 0; k < candidates[index]; k++) begin
            if (candidate[index][k] === value) return 1'b1;
        end
        return 1'b0;
    endfunction

    task automatic add_candidate(input int index, input logic [31:0] value);
        if (!may_hold(index, value)) begin
            if (candidates[index] == CANDIDATES) begin
                fail("candidate list overflow in the bench");
            end else begin
                candidate[index][candidates[index]] = value;
                candidates[index]++;
            end
        end
    endtask

    task automatic set_single(input int index, input logic [31:0] value);
        candidate[index][0] = value;
        candidates[index]   = 1;
    endtask

    // ------------------------------------------------------------------------
    // Reset drivers and monitors
    // ------------------------------------------------------------------------
    realtime core_release_time = 0.0;
    realtime cfg_release_time  = 0.0;

    always @(posedge core_srst_n) core_release_time = $realtime;
    always @(posedge cfg_rst_sync_n) cfg_release_time = $realtime;

    // Set by the reset driver before it lowers cfg_rst_n
    realtime cfg_fall_time = -1.0;

    bit core_reset_seen;
    bit cfg_reset_seen;

    task automatic pulse_core_reset(input real delay, input int cycles);
        #(delay);
        core_reset_seen = 1'b1;
        rst_n = 1'b0;
        #(cycles * CLK_PERIOD);
        rst_n = 1'b1;
        wait (core_srst_n === 1'b1 && core_rst_n === 1'b1);
    endtask

    task automatic pulse_cfg_reset(input real delay, input int cycles);
        #(delay);
        cfg_reset_seen = 1'b1;
        cfg_fall_time  = $realtime;
        cfg_rst_n = 1'b0;
        #(cycles * CFG_CLK_PERIOD);
        cfg_rst_n = 1'b1;
        wait (cfg_rst_sync_n === 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // User port
    // ------------------------------------------------------------------------
    // The user belongs to the configuration domain, so it withdraws its
    // request when cfg_rst_n asserts and waits for the reset to end before
    // it requests. With intrude set, it presents a write of its own at the
    // moment it withdraws, holds it for two cfg_clk edges of the reset and
    // drops it (interface, section 8.5). No request is accepted while
    // cfg_rst_n is low (section 8.2), so that write never takes effect: the
    // register model does not add its data, and any read that returns it
    // fails.
    bit          intrude = 1'b0;
    int          intrude_index;
    logic [31:0] intrude_data;
    int          intrusions = 0;
    bit          user_acked;
    bit          user_aborted;
    realtime     user_request_time;
    realtime     user_ack_time;
    logic [31:0] user_read_data;
    int          user_hold = 0;

    task automatic user_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input real delay);
        realtime deadline;
        user_acked   = 1'b0;
        user_aborted = 1'b0;
        #(delay);
        wait (cfg_rst_n === 1'b1);
        @(posedge cfg_clk);
        #1;
        reg_req           = 1'b1;
        reg_write         = write;
        reg_addr          = address;
        reg_wdata         = data;
        user_request_time = $realtime;
        deadline          = $realtime + 4000.0;

        while (!user_aborted && !user_acked) begin
            @(posedge cfg_clk or negedge cfg_rst_n);
            if (cfg_rst_n !== 1'b1) begin
                user_aborted = 1'b1;
            end else if (reg_ack === 1'b1) begin
                user_acked     = 1'b1;
                user_ack_time  = $realtime;
                user_read_data = reg_rdata;
            end else if ($realtime > deadline) begin
                fail($sformatf("no acknowledge for address %h", address));
                user_aborted = 1'b1;
            end
        end

        // Only when the withdrawal is at the reset's falling edge, so that
        // the reset, at least CFG_RESET_MIN cycles long, outlasts the write.
        if (user_aborted && intrude && cfg_rst_n !== 1'b1 && $realtime == cfg_fall_time) begin
            intrusions++;
            reg_req   = 1'b1;
            reg_write = 1'b1;
            reg_addr  = tracked_address[intrude_index];
            reg_wdata = intrude_data;
            repeat (2) @(posedge cfg_clk);
            #1;
            if (cfg_rst_n === 1'b1) fail("bench: configuration reset ended under an intruding request");
            reg_req   = 1'b0;
            reg_write = $urandom;
            reg_addr  = $urandom;
            reg_wdata = $urandom;
        end

        if (user_acked) begin
            repeat (user_hold) @(posedge cfg_clk or negedge cfg_rst_n) begin
                if (cfg_rst_n !== 1'b1) break;
            end
            #1;
            reg_req   = 1'b0;
            reg_write = $urandom;
            reg_addr  = $urandom;
            reg_wdata = $urandom;
            while (reg_ack === 1'b1 && cfg_rst_n === 1'b1) begin
                @(posedge cfg_clk or negedge cfg_rst_n);
                if (reg_ack === 1'b1 && reg_rdata !== user_read_data) begin
                    fail("reg_rdata changed while reg_ack high");
                end
                if ($realtime > deadline) begin
                    fail("reg_ack stuck high");
                    break;
                end
            end
        end
        reg_req = 1'b0;
    endtask

    task automatic wait_quiet;
        wait (rst_n === 1'b1 && cfg_rst_n === 1'b1 && core_srst_n === 1'b1 &&
              core_rst_n === 1'b1 && cfg_rst_sync_n === 1'b1);
        repeat (12) @(posedge cfg_clk);
        if (xreq !== 1'b0 || xack !== 1'b0 || reg_ack !== 1'b0 || bus_valid !== 1'b0 ||
            target_state != TARGET_IDLE) begin
            fail($sformatf("port not idle: xreq %b xack %b reg_ack %b bus_valid %b",
                           xreq, xack, reg_ack, bus_valid));
        end
    endtask

    // Reads an address with no reset around it and narrows its set
    task automatic check_read(input int index);
        user_access(1'b0, tracked_address[index], 32'd0, 0.0);
        if (!user_acked) begin
            fail($sformatf("check read of %h not acknowledged", tracked_address[index]));
        end else if (!may_hold(index, user_read_data)) begin
            fail($sformatf("address %h reads %h, allowed %0d values starting %h",
                           tracked_address[index], user_read_data, candidates[index],
                           candidate[index][0]));
        end else begin
            set_single(index, user_read_data);
        end
    endtask

    // Register file outputs against the model
    task automatic check_outputs;
        logic [31:0] value [6];
        value[0] = {16'd0, picture};
        value[1] = {16'd0, boundary};
        value[2] = {29'd0, neighbors};
        value[3] = {28'd0, window};
        value[4] = {16'd0, center_x};
        value[5] = {16'd0, center_y};
        for (int k = 0; k < 6; k++) begin
            if (!may_hold(3 + k, value[k])) begin
                fail($sformatf("register %h output %h not allowed", tracked_address[3 + k], value[k]));
            end else begin
                set_single(3 + k, value[k]);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Round trip
    // ------------------------------------------------------------------------
    real round_trip_ack;
    real round_trip_done;

    task automatic measure(input logic [11:0] address, output real to_ack, output real to_done);
        realtime start;
        user_access(1'b0, address, 32'd0, 0.0);
        start   = user_request_time;
        to_ack  = (user_ack_time - start) / CFG_CLK_PERIOD;
        to_done = ($realtime - start) / CFG_CLK_PERIOD;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    localparam int SCENARIO_NONE = 0;
    localparam int SCENARIO_CORE = 1;
    localparam int SCENARIO_CFG  = 2;
    localparam int SCENARIO_BOTH = 3;

    localparam int CORE_BINS = 100;
    localparam int CFG_BINS  = 36;

    int  core_bin_hits [2][CORE_BINS];
    int  cfg_bin_hits  [2][CFG_BINS];
    int  iterations;
    int  scenario_count [4];
    int  acks_after_core_reset;
    int  aborted_accesses;

    initial begin
        int          seed;
        int          index;
        int          scenario;
        int          core_length;
        int          cfg_length;
        bit          write;
        logic [31:0] data;
        logic [31:0] start_set [CANDIDATES];
        int          start_count;
        real         core_offset;
        real         cfg_offset;
        real         request_delay;
        real         core_delay;
        real         cfg_delay;
        real         own_ack;
        real         own_done;
        real         cal_ack;
        real         cal_done_time;
        real         worst_cal_ack;
        real         worst_cal_done;
        bit          strict;
        bit          hold_sets;
        bit          follow_up;
        bit          first_acked;
        bit          first_aborted;
        realtime     first_ack_time;
        logic [31:0] first_read_data;
        int          follow_index;
        bit          follow_write;
        logic [31:0] follow_data;
        bit          follow_acked;
        logic [31:0] follow_read_data;
        real         sweep_core;
        real         sweep_cfg;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("iterations=%d", iterations)) iterations = 3000;
        void'($urandom(seed));
        clk_phase = $urandom_range(0, 7272) / 1000.0;
        cfg_phase = $urandom_range(0, 19999) / 1000.0;
        sweep_core = $urandom_range(0, 999) / 1000.0;
        sweep_cfg  = $urandom_range(0, 999) / 1000.0;

        // Power-up with both resets at their minimum length
        rst_n     = 1'b0;
        cfg_rst_n = 1'b0;
        #(CFG_RESET_MIN * CFG_CLK_PERIOD + 25.0);
        rst_n     = 1'b1;
        cfg_rst_n = 1'b1;
        wait_quiet;
        checking = 1'b1;

        for (int k = 0; k < TRACKED; k++) begin
            set_single(k, reset_value(k));
        end
        for (int k = 0; k < TRACKED; k++) begin
            if (kind_of(k) == KIND_CAL) begin
                data = $urandom;
                user_access(1'b1, tracked_address[k], data, 0.0);
                set_single(k, data);
            end
        end
        for (int k = 0; k < TRACKED; k++) begin
            check_read(k);
        end

        // Round trips without resets
        measure(12'h010, own_ack, own_done);
        worst_cal_ack  = 0.0;
        worst_cal_done = 0.0;
        for (int k = 0; k < 40; k++) begin
            measure(12'h800, cal_ack, cal_done_time);
            if (cal_ack > worst_cal_ack) worst_cal_ack = cal_ack;
            if (cal_done_time > worst_cal_done) worst_cal_done = cal_done_time;
        end
        $display("FIGURE own_round_trip_ack_cfg_cycles %0.2f", own_ack);
        $display("FIGURE own_round_trip_done_cfg_cycles %0.2f", own_done);
        $display("FIGURE cal_round_trip_ack_cfg_cycles_max %0.2f", worst_cal_ack);
        $display("FIGURE cal_round_trip_done_cfg_cycles_max %0.2f", worst_cal_done);
        if (worst_cal_done * CFG_CLK_PERIOD > WINDOW_AFTER) begin
            fail("reset window shorter than an access");
        end

        // Random accesses with resets swept across them
        long_waits = 1'b1;
        for (int iteration = 0; iteration < iterations; iteration++) begin
            index    = $urandom_range(0, TRACKED - 1);
            write    = $urandom_range(0, 2) != 0;
            data     = $urandom;
            scenario = iteration % 4;
            scenario_count[scenario]++;

            core_length = ($urandom_range(0, 1) == 0) ? CORE_RESET_MIN : $urandom_range(CORE_RESET_MIN, 40);
            cfg_length  = ($urandom_range(0, 1) == 0) ? CFG_RESET_MIN  : $urandom_range(CFG_RESET_MIN, 12);
            // Low-discrepancy sweep of the reset start over the window, so
            // every cycle of both clocks is hit in a few hundred iterations
            sweep_core  = sweep_core + 0.6180339887;
            sweep_cfg   = sweep_cfg + 0.7548776662;
            sweep_core  = sweep_core - $floor(sweep_core);
            sweep_cfg   = sweep_cfg - $floor(sweep_cfg);
            core_offset = sweep_core * (WINDOW_BEFORE + WINDOW_AFTER) - WINDOW_BEFORE;
            cfg_offset  = sweep_cfg * (WINDOW_BEFORE + WINDOW_AFTER) - WINDOW_BEFORE;

            request_delay = 0.0;
            if (scenario == SCENARIO_CORE || scenario == SCENARIO_BOTH) begin
                if (core_offset < -request_delay) request_delay = -core_offset;
            end
            if (scenario == SCENARIO_CFG || scenario == SCENARIO_BOTH) begin
                if (cfg_offset < -request_delay) request_delay = -cfg_offset;
            end
            core_delay = request_delay + core_offset;
            cfg_delay  = request_delay + cfg_offset;

            // Occasional status and record events in the quiet phase
            if ($urandom_range(0, 3) == 0) begin
                @(posedge clk);
                #1;
                status_framing_set  = $urandom_range(0, 1);
                status_overflow_set = $urandom_range(0, 1);
                record_taken        = 1'b1;
                @(posedge clk);
                #1;
                for (int k = 0; k < candidates[1]; k++) begin
                    candidate[1][k] = candidate[1][k] | {30'd0, status_overflow_set, status_framing_set};
                end
                for (int k = 0; k < candidates[2]; k++) begin
                    candidate[2][k] = {16'd0, candidate[2][k][15:0] + 16'd1};
                end
                status_framing_set  = 1'b0;
                status_overflow_set = 1'b0;
                record_taken        = 1'b0;
            end

            start_count = candidates[index];
            for (int k = 0; k < start_count; k++) begin
                start_set[k] = candidate[index][k];
            end

            // STATUS writes meet held set inputs, which must win
            hold_sets = write && kind_of(index) == KIND_STATUS && $urandom_range(0, 1) == 1;
            status_framing_set  = hold_sets;
            status_overflow_set = hold_sets;
            user_hold = $urandom_range(0, 8);

            // A write to a calibration word or a read-write register
            // intrudes in half the iterations with a configuration reset.
            intrude = (scenario == SCENARIO_CFG || scenario == SCENARIO_BOTH) && $urandom_range(0, 1) == 1;
            do begin
                intrude_index = $urandom_range(0, TRACKED - 1);
            end while (kind_of(intrude_index) != KIND_CAL && kind_of(intrude_index) != KIND_RW);
            intrude_data = $urandom;

            core_reset_seen = 1'b0;
            cfg_reset_seen  = 1'b0;
            fork
                user_access(write, tracked_address[index], data, request_delay);
                if (scenario == SCENARIO_CORE || scenario == SCENARIO_BOTH) begin
                    pulse_core_reset(core_delay, core_length);
                end
                if (scenario == SCENARIO_CFG || scenario == SCENARIO_BOTH) begin
                    pulse_cfg_reset(cfg_delay, cfg_length);
                end
            join
            intrude         = 1'b0;
            first_acked     = user_acked;
            first_aborted   = user_aborted;
            first_ack_time  = user_ack_time;
            first_read_data = user_read_data;

            // Follow-up in the first cycle after the resets end
            follow_up = scenario != SCENARIO_NONE;
            if (follow_up) begin
                follow_index = $urandom_range(0, TRACKED - 1);
                follow_write = $urandom_range(0, 1);
                follow_data  = $urandom;
                user_hold    = 0;
                fork
                    user_access(follow_write, tracked_address[follow_index], follow_data, 0.0);
                join
                follow_acked     = user_acked;
                follow_read_data = user_read_data;
            end
            wait_quiet;
            status_framing_set  = 1'b0;
            status_overflow_set = 1'b0;

            // Reset start bins relative to the request, one per clock cycle
            if (core_reset_seen) begin
                int bin;
                bin = int'($floor((core_offset + WINDOW_BEFORE) / CLK_PERIOD));
                if (bin >= 0 && bin < CORE_BINS) core_bin_hits[scenario == SCENARIO_BOTH][bin]++;
            end
            if (cfg_reset_seen) begin
                int bin;
                bin = int'($floor((cfg_offset + WINDOW_BEFORE) / CFG_CLK_PERIOD));
                if (bin >= 0 && bin < CFG_BINS) cfg_bin_hits[scenario == SCENARIO_BOTH][bin]++;
            end
            if (first_aborted) aborted_accesses++;

            // An acknowledge is lost only by a configuration reset
            if (!cfg_reset_seen && !first_acked) begin
                fail($sformatf("access to %h lost without a configuration reset", tracked_address[index]));
            end

            // Read result
            if (!write && first_acked) begin
                bit allowed;
                allowed = 1'b0;
                for (int k = 0; k < start_count; k++) begin
                    if (start_set[k] === first_read_data) allowed = 1'b1;
                end
                if (core_reset_seen && kind_of(index) != KIND_CAL && reset_value(index) === first_read_data) begin
                    allowed = 1'b1;
                end
                if (!allowed) begin
                    fail($sformatf("read of %h returned %h (scenario %0d)", tracked_address[index],
                                   first_read_data, scenario));
                end
            end

            // Possible values afterwards
            if (write) begin
                for (int k = 0; k < start_count; k++) begin
                    add_candidate(index, written_value(index, start_set[k], data));
                end
            end
            if (core_reset_seen) begin
                for (int k = 0; k < TRACKED; k++) begin
                    if (kind_of(k) != KIND_CAL) begin
                        set_single(k, reset_value(k));
                    end
                end
                if (write && kind_of(index) != KIND_CAL) begin
                    add_candidate(index, written_value(index, reset_value(index), data));
                end
            end

            // An acknowledge seen after the core left reset, with no later
            // reset, means the write is in place
            strict = write && first_acked && !cfg_reset_seen &&
                     (!core_reset_seen || first_ack_time > core_release_time);
            if (strict) begin
                if (core_reset_seen) acks_after_core_reset++;
                if (core_reset_seen && kind_of(index) != KIND_CAL) begin
                    set_single(index, written_value(index, reset_value(index), data));
                end else begin
                    start_count = candidates[index];
                    for (int k = 0; k < start_count; k++) begin
                        candidate[index][k] = written_value(index, candidate[index][k], data);
                    end
                    if (kind_of(index) == KIND_CAL || kind_of(index) == KIND_RW) begin
                        set_single(index, written_value(index, 32'd0, data));
                    end
                end
            end

            if (hold_sets) begin
                set_single(1, 32'd3);
            end

            // Follow-up access, after every reset, so strict
            if (follow_up) begin
                if (!follow_acked) begin
                    fail($sformatf("follow-up access to %h not acknowledged", tracked_address[follow_index]));
                end else if (!follow_write) begin
                    if (!may_hold(follow_index, follow_read_data)) begin
                        fail($sformatf("follow-up read of %h returned %h", tracked_address[follow_index],
                                       follow_read_data));
                    end
                    set_single(follow_index, follow_read_data);
                end else begin
                    if (hold_sets && follow_index == 1) begin
                        set_single(1, 32'd3);
                    end else if (kind_of(follow_index) == KIND_CAL || kind_of(follow_index) == KIND_RW) begin
                        set_single(follow_index, written_value(follow_index, 32'd0, follow_data));
                    end else begin
                        for (int k = 0; k < candidates[follow_index]; k++) begin
                            candidate[follow_index][k] = written_value(follow_index, candidate[follow_index][k],
                                                                       follow_data);
                        end
                    end
                end
            end

            check_outputs;
            check_read(index);
            check_read(intrude_index);
            check_read($urandom_range(0, TRACKED - 1));
            if (core_reset_seen) begin
                check_read(1);
                check_read(2);
            end
        end

        // Coverage of reset start cycles
        for (int both = 0; both < 2; both++) begin
            int core_missing;
            int cfg_missing;
            core_missing = 0;
            cfg_missing  = 0;
            for (int bin = 0; bin < int'((WINDOW_BEFORE + WINDOW_AFTER) / CLK_PERIOD); bin++) begin
                if (core_bin_hits[both][bin] == 0) begin
                    core_missing++;
                    $display("no core reset started in clk cycle %0d of the window", bin);
                end
            end
            for (int bin = 0; bin < int'((WINDOW_BEFORE + WINDOW_AFTER) / CFG_CLK_PERIOD); bin++) begin
                if (cfg_bin_hits[both][bin] == 0) begin
                    cfg_missing++;
                    $display("no cfg reset started in cfg_clk cycle %0d of the window", bin);
                end
            end
            $display("coverage %s: clk cycles without a core reset start %0d, cfg_clk cycles without a cfg reset start %0d",
                     both ? "both resets" : "one reset ", core_missing, cfg_missing);
            if (core_missing != 0 || cfg_missing != 0) begin
                fail("reset start cycles not covered");
            end
        end
        $display("iterations %0d (none %0d, core %0d, cfg %0d, both %0d), acknowledged after a core reset %0d, lost by a cfg reset %0d, requests during a cfg reset %0d",
                 iterations, scenario_count[0], scenario_count[1], scenario_count[2], scenario_count[3],
                 acks_after_core_reset, aborted_accesses, intrusions);
        if (intrusions == 0) fail("no request was presented during a configuration reset");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
