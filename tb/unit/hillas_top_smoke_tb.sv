// ============================================================================
// hillas_top_smoke_tb.sv
// Directed events through the whole top
// ============================================================================

`timescale 1ns/1ps

module hillas_top_smoke_tb;

    `include "hillas_defs.vh"

    localparam real CLK_PERIOD     = 7.2727;
    localparam real CFG_CLK_PERIOD = 20.0;
    localparam int  PEDESTAL       = 100;
    localparam int  GAIN           = 256;
    localparam int  CLUSTER        = 7;
    localparam int  MAX_EVENTS     = 64;
    localparam int  STORE_CAP      = 255;
    localparam int  PIXELS         = CAMERA_ROWS * CAMERA_COLS;
    localparam int  EVENT_BEATS    = ROW_BEATS * CAMERA_ROWS;

    logic clk       = 1'b0;
    logic cfg_clk   = 1'b0;
    logic rst_n     = 1'b0;
    logic cfg_rst_n = 1'b0;
    int   errors    = 0;
    int   cycle     = 0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;
    always #(CFG_CLK_PERIOD / 2.0) cfg_clk = ~cfg_clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic [431:0] wave_tdata;
    logic         wave_tvalid;
    logic         wave_tlast;
    wire          wave_tready;
    wire  [255:0] hillas_tdata;
    wire          hillas_tvalid;
    logic         hillas_tready;
    wire  [31:0]  pix_tdata;
    wire          pix_tvalid;
    wire          pix_tlast;
    logic         pix_tready;
    logic         reg_req;
    logic         reg_write;
    logic [11:0]  reg_addr;
    logic [31:0]  reg_wdata;
    wire  [31:0]  reg_rdata;
    wire          reg_ack;
    wire  [15:0]  scan_out;

    hillas_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .wave_tdata    (wave_tdata),
        .wave_tvalid   (wave_tvalid),
        .wave_tlast    (wave_tlast),
        .wave_tready   (wave_tready),
        .hillas_tdata  (hillas_tdata),
        .hillas_tvalid (hillas_tvalid),
        .hillas_tready (hillas_tready),
        .pix_tdata     (pix_tdata),
        .pix_tvalid    (pix_tvalid),
        .pix_tlast     (pix_tlast),
        .pix_tready    (pix_tready),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .reg_ack       (reg_ack),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
        @(posedge cfg_clk);
        #1;
        reg_write = write;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;
        while (!reg_ack) @(posedge cfg_clk);
        read_data = reg_rdata;
        #1;
        reg_req = 1'b0;
        while (reg_ack) @(posedge cfg_clk);
    endtask

    // ------------------------------------------------------------------------
    // Images
    // ------------------------------------------------------------------------
    // Shower: centre (20, 17) sits on the east edge of stripe 2, so its east
    // neighbour is in tile 3 and the cut needs the halo. The shape is
    // symmetric, so the record flags the axis and alpha as undefined.
    int cluster_row    [0:CLUSTER-1] = '{19, 19, 20, 20, 20, 21, 21};
    int cluster_column [0:CLUSTER-1] = '{16, 17, 16, 17, 18, 16, 17};
    int cluster_height [0:CLUSTER-1] = '{250, 250, 250, 400, 250, 250, 250};

    string test_name;
    int    events = 2;
    int    height [0:MAX_EVENTS-1][0:PIXELS-1];
    int    total  [0:MAX_EVENTS-1];
    int    stored [0:MAX_EVENTS-1];

    // Stall: event A lights stripe columns 0 to 4 of rows 32 to 39, and event
    // B, right behind it, lights rows 0 to 6 in full. Every lit pixel has two
    // lit neighbours, so each one is a core pixel and nothing else survives.
    //
    // Pairs: each entry of the table below is an event A followed at once by
    // an event B, with both result streams ready, and each pair starts with
    // the collector empty. A row of an event is dark (0), lights columns 0 to
    // 4 of every stripe (5), lights every pixel (6), or lights columns 0 to 4
    // of every stripe and all six columns of stripe k (50 + k). A lit band
    // spans at least two rows, so every lit pixel is a core pixel and nothing
    // else survives. A's band ends the event and B's opens it. The table holds
    // the pairs of the run record and, for each collector stage, the pair
    // that filled its own queue most in the search of the specification,
    // section 3.3. Every event must take exactly 640 cycles at six lanes.
    localparam int PAIRS = 18;
    // {A mode, A first row, A last row, A full rows 0..F-1, B mode, B last row}
    int pair_table [0:PAIRS-1][0:5] = '{
        '{5, 32, 39, 0, 6, 39},   // A: 8 rows of five a stripe; B: flat field
        '{5, 30, 39, 0, 6, 39},   // A: 10 such rows; B: flat field
        '{5, 31, 39, 2, 6, 39},   // A: rows 0 and 1 full and 9 such rows; B: flat field
        '{5, 32, 39, 0, 6, 6},    // A as the stall test; B: rows 0 to 6 full
        '{5, 29, 39, 0, 6, 39},   // A: 11 such rows; B: flat field
        '{5, 28, 39, 0, 6, 39},   // A: 12 such rows; B: flat field
        '{5, 26, 39, 0, 6, 39},   // A: 14 such rows; B: flat field
        '{5, 33, 39, 4, 6, 39},   // A: rows 0 to 3 full and 7 such rows; B: flat field
        '{6, 32, 39, 0, 6, 39},   // A: 8 full rows; B: flat field
        '{6, 30, 39, 0, 6, 39},   // A: 10 full rows; B: flat field
        '{5, 30, 39, 0, 5, 39},   // A: 10 rows of five; B: five a stripe everywhere
        '{6, 28, 39, 0, 5, 39},   // A: 12 full rows; B: five a stripe everywhere
        '{50, 28, 39, 0, 50, 39}, // A: 12 rows, six in stripe 0; B likewise in every row
        '{51, 28, 39, 0, 51, 39}, // the same with six in stripe 1
        '{52, 28, 39, 0, 52, 39}, // the same with six in stripe 2
        '{53, 28, 39, 0, 53, 39}, // the same with six in stripe 3
        '{54, 30, 39, 0, 54, 39}, // A: 10 rows, six in stripe 4; B likewise in every row
        '{55, 28, 39, 0, 55, 39}  // A: 12 rows, six in stripe 5; B likewise in every row
    };

    function automatic int lit(input int e, input int row, input int column);
        int pair;
        int mode;
        if (test_name == "stall") begin
            return (e == 0 && row >= 32 && column % STRIPE_COLS < 5) || (e == 1 && row < 7);
        end
        pair = e / 2;
        if (e % 2 == 0) begin
            if (row < pair_table[pair][3]) return 1;
            if (row < pair_table[pair][1] || row > pair_table[pair][2]) return 0;
            mode = pair_table[pair][0];
        end else begin
            if (row > pair_table[pair][5]) return 0;
            mode = pair_table[pair][4];
        end
        return mode == 6 || column % STRIPE_COLS < 5 || (mode >= 50 && column / STRIPE_COLS == mode - 50);
    endfunction

    task automatic make_images();
        if (test_name == "pairs") events = 2 * PAIRS;
        for (int e = 0; e < events; e++) begin
            total[e] = 0;
            for (int p = 0; p < PIXELS; p++) begin
                int row;
                int column;
                row          = p / CAMERA_COLS;
                column       = p % CAMERA_COLS;
                height[e][p] = 0;
                if (test_name == "stall" || test_name == "pairs") begin
                    if (lit(e, row, column)) height[e][p] = 250;
                end else begin
                    for (int i = 0; i < CLUSTER; i++) begin
                        if (cluster_row[i] == row && cluster_column[i] == column) height[e][p] = cluster_height[i];
                    end
                end
                if (height[e][p] != 0) total[e] = total[e] + 1;
            end
            stored[e] = total[e] > STORE_CAP ? STORE_CAP : total[e];
        end
    endtask

    // ------------------------------------------------------------------------
    // Waveform source
    // ------------------------------------------------------------------------
    // The source offers a beat in every cycle, so each cycle with wave_tready
    // low inside an event is a held beat.
    int first_beat_cycle [0:MAX_EVENTS-1];
    int last_beat_cycle  [0:MAX_EVENTS-1];
    int held_cycles      [0:MAX_EVENTS-1];

    task automatic send_event(input int event_index);
        int beat;
        beat = 0;
        held_cycles[event_index] = 0;
        while (beat < EVENT_BEATS) begin
            @(posedge clk);
            #0.5;
            wave_tvalid = 1'b1;
            wave_tlast  = (beat == EVENT_BEATS - 1);
            for (int column = 0; column < CAMERA_COLS; column++) begin
                int sample;
                sample = PEDESTAL;
                if ((beat % ROW_BEATS) >= 5 && (beat % ROW_BEATS) <= 8) begin
                    sample = sample + height[event_index][CAMERA_COLS * (beat / ROW_BEATS) + column];
                end
                wave_tdata[12*column +: 12] = 12'(sample);
            end
            @(negedge clk);
            if (wave_tready) begin
                if (beat == 0) first_beat_cycle[event_index] = cycle;
                if (beat == EVENT_BEATS - 1) last_beat_cycle[event_index] = cycle;
                beat = beat + 1;
            end else if (beat > 0) begin
                held_cycles[event_index] = held_cycles[event_index] + 1;
                $display("HELD event %0d row %0d beat %0d cycle %0d", event_index, beat / ROW_BEATS,
                         beat % ROW_BEATS, cycle);
            end
        end
    endtask

    task automatic end_stream();
        @(posedge clk);
        #0.5;
        wave_tvalid = 1'b0;
        wave_tlast  = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Result streams
    // ------------------------------------------------------------------------
    int pix_words   = 0;
    int pix_packets = 0;
    int pix_pixel   = 0;
    int records     = 0;

    always @(posedge clk) begin
        if (pix_tvalid && pix_tready) begin
            if (pix_packets >= events) begin
                fail($sformatf("extra pixel word %h", pix_tdata));
            end else if (pix_tlast) begin
                if (pix_tdata[7:0] != 8'(stored[pix_packets])
                    || pix_tdata[10:8] != {2'b00, total[pix_packets] > STORE_CAP}
                    || pix_tdata[31:16] != 16'(pix_packets)) begin
                    fail($sformatf("event %0d trailer %h", pix_packets, pix_tdata));
                end
                if (pix_words != stored[pix_packets]) begin
                    fail($sformatf("event %0d: %0d survivor records before the trailer", pix_packets, pix_words));
                end
                pix_words   = 0;
                pix_pixel   = 0;
                pix_packets = pix_packets + 1;
            end else begin
                while (pix_pixel < PIXELS && height[pix_packets][pix_pixel] == 0) begin
                    pix_pixel = pix_pixel + 1;
                end
                if (pix_pixel >= PIXELS
                    || pix_tdata[15:0]  != 16'(4 * height[pix_packets][pix_pixel])
                    || pix_tdata[26:16] != 11'(pix_pixel)
                    || pix_tdata[30:27] != 4'd5
                    || pix_tdata[31]    != 1'b1) begin
                    fail($sformatf("event %0d survivor record %0d: %h", pix_packets, pix_words, pix_tdata));
                end
                pix_pixel = pix_pixel + 1;
                pix_words = pix_words + 1;
            end
        end
    end

    longint expected_size  [0:MAX_EVENTS-1];
    longint expected_cog_x [0:MAX_EVENTS-1];
    longint expected_cog_y [0:MAX_EVENTS-1];
    logic [5:0] flag_mask;
    logic [5:0] expected_flags;

    always @(posedge clk) begin
        if (hillas_tvalid && hillas_tready && records >= events) begin
            fail("extra Hillas record");
        end else if (hillas_tvalid && hillas_tready) begin
            if (hillas_tdata[31:0] != 32'(expected_size[records])
                || hillas_tdata[47:32] != 16'(expected_cog_x[records])
                || hillas_tdata[63:48] != 16'(expected_cog_y[records])
                || hillas_tdata[143:128] != 16'(records)
                || hillas_tdata[151:144] != 8'(stored[records])
                || (hillas_tdata[157:152] & flag_mask) != (expected_flags | {2'b00, total[records] > STORE_CAP, 3'b000})) begin
                fail($sformatf("record %0d: size %0d cog %0d %0d event %0d stored %0d flags %b", records,
                               hillas_tdata[31:0], hillas_tdata[47:32], hillas_tdata[63:48],
                               hillas_tdata[143:128], hillas_tdata[151:144], hillas_tdata[157:152]));
            end
            records = records + 1;
        end
    end

    // Rounded to nearest, ties to even
    function automatic longint divide_even(input longint numerator, input longint denominator);
        longint quotient;
        longint remainder;
        quotient  = numerator / denominator;
        remainder = numerator - quotient * denominator;
        if (2 * remainder > denominator || (2 * remainder == denominator && quotient[0])) begin
            quotient = quotient + 1;
        end
        return quotient;
    endfunction

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------
    // The calibration load takes about 0.4 ms, so a stalled stream or register
    // port ends the run here.
    initial begin
        #($test$plusargs("test=pairs") ? 4000000 : 1000000);
        fail($sformatf("watchdog, wave_tready %b, %0d records, %0d pixel packets", wave_tready, records, pix_packets));
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        logic [31:0] value;
        longint sum_q;
        longint sum_u;
        longint sum_v;
        int start;
        int period;
        int length;
        logic overflow_seen;

        wave_tdata    = '0;
        wave_tvalid   = 1'b0;
        wave_tlast    = 1'b0;
        hillas_tready = 1'b1;
        pix_tready    = 1'b1;
        reg_req       = 1'b0;
        reg_write     = 1'b0;
        reg_addr      = 12'd0;
        reg_wdata     = 32'd0;

        if (!$value$plusargs("test=%s", test_name)) test_name = "shower";
        make_images();
        for (int e = 0; e < events; e++) begin
            sum_q = 0;
            sum_u = 0;
            sum_v = 0;
            for (int p = 0; p < PIXELS; p++) begin
                int row;
                int column;
                row    = p / CAMERA_COLS;
                column = p % CAMERA_COLS;
                sum_q  = sum_q + 4 * height[e][p];
                sum_u  = sum_u + 4 * height[e][p] * (2 * column + row % 2);
                sum_v  = sum_v + 4 * height[e][p] * row;
            end
            expected_size[e]  = sum_q;
            expected_cog_x[e] = divide_even(sum_u * 128, sum_q);
            expected_cog_y[e] = divide_even(sum_v * 113512, sum_q * 512);
        end

        // The bench has no model of the axis, so the axis and alpha flags of
        // the stall images are not checked.
        if (test_name == "stall" || test_name == "pairs") begin
            flag_mask      = 6'b111001;
            expected_flags = 6'b000000;
        end else begin
            flag_mask      = 6'b111111;
            expected_flags = 6'b000110;
        end

        repeat (10) @(posedge clk);
        #1;
        rst_n     = 1'b1;
        cfg_rst_n = 1'b1;
        repeat (4) @(posedge cfg_clk);
        if (wave_tready !== 1'b1) fail("wave_tready low after reset with an idle pipeline");

        register_access(1'b0, 12'h000, 32'd0, value);
        $display("CAPABILITY %h", value);
        if (value[3:0] != 4'(LANES) || value[7:4] != 4'd6) fail("capability");

        // Calibration of every pixel
        for (int stripe = 0; stripe < TILES; stripe++) begin
            for (int address = 0; address < STRIPE_COLS * CAMERA_ROWS; address++) begin
                register_access(1'b1, 12'h400 + 12'(256 * stripe + address),
                                {7'd0, 1'b1, 12'(GAIN), 12'(PEDESTAL)}, value);
            end
        end
        register_access(1'b0, 12'h400 + 12'(256 * 5 + 239), 32'd0, value);
        if (value != {7'd0, 1'b1, 12'(GAIN), 12'(PEDESTAL)}) fail($sformatf("calibration read back %h", value));

        // The pairs test sends each pair back to back and waits for its
        // results before the next pair, so every pair starts empty.
        start = cycle;
        for (int e = 0; e < events; e++) begin
            send_event(e);
            if (test_name == "pairs" && e % 2 == 1) begin
                end_stream();
                while ((records <= e || pix_packets <= e) && cycle - start < 20000 * events) @(posedge clk);
            end
        end
        end_stream();

        while ((records < events || pix_packets < events) && cycle - start < 20000 * events) @(posedge clk);
        $display("records %0d, pixel packets %0d, %0d cycles", records, pix_packets, cycle - start);
        if (records != events || pix_packets != events) fail("results missing");

        register_access(1'b0, 12'h002, 32'd0, value);
        if (value[15:0] != 16'(events)) fail($sformatf("RECORDS reads %0d", value[15:0]));
        register_access(1'b0, 12'h001, 32'd0, value);
        overflow_seen = 1'b0;
        for (int e = 0; e < events; e++) overflow_seen = overflow_seen | (total[e] > STORE_CAP);
        if (value[1:0] != {overflow_seen, 1'b0}) fail($sformatf("STATUS reads %h", value));

        // With both result streams ready no event may take more than 640
        // cycles at six lanes (1,280 at three), counted from its first beat to
        // its last and from the first beat of one event to that of the next.
        for (int e = 0; e < events; e++) begin
            length = last_beat_cycle[e] - first_beat_cycle[e] + 1;
            $display("MEASURE event %0d: %0d survivors, %0d cycles, %0d held", e, total[e], length, held_cycles[e]);
            if (length > EVENT_BEATS * SLOTS) fail($sformatf("event %0d took %0d cycles", e, length));
            if (e > 0 && (test_name != "pairs" || e % 2 == 1)) begin
                period = first_beat_cycle[e] - first_beat_cycle[e-1];
                $display("MEASURE event %0d to %0d: %0d cycles between first beats", e - 1, e, period);
                if (period > EVENT_BEATS * SLOTS) fail($sformatf("event %0d started %0d cycles after event %0d", e, period, e - 1));
            end
        end

        if (errors == 0) begin
            $display("BENCH PASS %0s", test_name);
        end else begin
            $display("BENCH FAIL %0s (%0d errors)", test_name, errors);
        end
        $finish;
    end

endmodule
