// ============================================================================
// hillas_input_unit_tb.sv
// Framer, feeders and calibration SRAMs under random traffic
// ============================================================================

`timescale 1ns/1ps

module hillas_input_unit_tb;

    `include "hillas_defs.vh"

    localparam real CLK_PERIOD  = 7.2727;
    localparam int  EVENT_BEATS = ROW_BEATS * CAMERA_ROWS;
    localparam int  FEED_BITS   = 12 * LANES;
    localparam int  MAX_EVENTS  = 4096;
    localparam int  HISTORY     = 8;

    // ------------------------------------------------------------------------
    // Clock, reset and cycle count
    // ------------------------------------------------------------------------
    logic clk   = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;
    int   errors = 0;
    int   seed = 1;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    wire core_rst_n;
    wire core_srst_n;

    hillas_reset_sync u_reset_core (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (core_rst_n)
    );

    hillas_reset_sync_assert u_reset_core_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (core_srst_n)
    );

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

    wire [5:0]    stripe_ready;
    wire          beat_valid;
    wire          beat_pad;
    wire [3:0]    beat_index;
    wire [5:0]    beat_row;
    wire          cal_read;
    wire [7:0]    cal_address;

    logic [5:0]   surv_room;
    logic         record_taken;
    logic [1:0]   half_released;

    logic [15:0]  picture;
    logic [15:0]  boundary;
    logic [2:0]   neighbors;
    logic [3:0]   window;
    wire  [15:0]  thr_picture;
    wire  [15:0]  thr_boundary;
    wire  [2:0]   thr_neighbors;
    wire  [3:0]   thr_window;

    wire          event_info_valid;
    wire  [15:0]  event_info_number;
    wire          event_info_early_tlast;
    wire          event_info_missing_tlast;
    wire          status_framing_set;

    logic         cal_valid;
    logic         cal_write;
    logic [2:0]   cal_stripe;
    logic [7:0]   cal_addr;
    logic [31:0]  cal_wdata;
    wire  [5:0]   stripe_cal_done;
    wire  [191:0] stripe_cal_rdata;

    wire  [5:0]   feed_valid;
    wire  [6*FEED_BITS-1:0] feed_sample;
    wire  [23:0]  feed_beat;
    wire  [35:0]  feed_row;
    wire  [5:0]   feed_pad;
    wire  [5:0]   feed_cal_valid;
    wire  [17:0]  feed_cal_column;
    wire  [149:0] feed_cal_word;

    hillas_framer u_framer (
        .clk                      (clk),
        .rst_n                    (core_rst_n),
        .core_srst_n              (core_srst_n),
        .wave_tvalid              (wave_tvalid),
        .wave_tlast               (wave_tlast),
        .wave_tready              (wave_tready),
        .stripe_ready             (stripe_ready),
        .beat_valid               (beat_valid),
        .beat_pad                 (beat_pad),
        .beat_index               (beat_index),
        .beat_row                 (beat_row),
        .cal_read                 (cal_read),
        .cal_address              (cal_address),
        .surv_room                (surv_room),
        .record_taken             (record_taken),
        .half_released            (half_released),
        .picture                  (picture),
        .boundary                 (boundary),
        .neighbors                (neighbors),
        .window                   (window),
        .thr_picture              (thr_picture),
        .thr_boundary             (thr_boundary),
        .thr_neighbors            (thr_neighbors),
        .thr_window               (thr_window),
        .event_info_valid         (event_info_valid),
        .event_info_number        (event_info_number),
        .event_info_early_tlast   (event_info_early_tlast),
        .event_info_missing_tlast (event_info_missing_tlast),
        .status_framing_set       (status_framing_set)
    );

    genvar stripe;
    generate
        for (stripe = 0; stripe < TILES; stripe = stripe + 1) begin : g_stripe
            wire        sram_request;
            wire        sram_write;
            wire [7:0]  sram_address;
            wire [31:0] sram_write_data;
            wire [31:0] sram_read_data;
            wire        sram_read_valid;

            hillas_feeder #(
                .STRIPE (stripe)
            ) u_feeder (
                .clk             (clk),
                .srst_n          (core_srst_n),
                .wave_data       (wave_tdata[72*stripe +: 72]),
                .stripe_ready    (stripe_ready[stripe]),
                .beat_valid      (beat_valid),
                .beat_pad        (beat_pad),
                .beat_index      (beat_index),
                .beat_row        (beat_row),
                .cal_read        (cal_read),
                .cal_address     (cal_address),
                .cal_valid       (cal_valid),
                .cal_write       (cal_write),
                .cal_stripe      (cal_stripe),
                .cal_addr        (cal_addr),
                .cal_wdata       (cal_wdata),
                .cal_done        (stripe_cal_done[stripe]),
                .cal_rdata       (stripe_cal_rdata[32*stripe +: 32]),
                .sram_request    (sram_request),
                .sram_write      (sram_write),
                .sram_address    (sram_address),
                .sram_write_data (sram_write_data),
                .sram_read_data  (sram_read_data),
                .sram_read_valid (sram_read_valid),
                .feed_valid      (feed_valid[stripe]),
                .feed_sample     (feed_sample[FEED_BITS*stripe +: FEED_BITS]),
                .feed_beat       (feed_beat[4*stripe +: 4]),
                .feed_row        (feed_row[6*stripe +: 6]),
                .feed_pad        (feed_pad[stripe]),
                .feed_cal_valid  (feed_cal_valid[stripe]),
                .feed_cal_column (feed_cal_column[3*stripe +: 3]),
                .feed_cal_word   (feed_cal_word[25*stripe +: 25])
            );

            hillas_sram u_sram_cal (
                .clk        (clk),
                .srst_n     (core_srst_n),
                .request    (sram_request),
                .write      (sram_write),
                .address    (sram_address),
                .write_data (sram_write_data),
                .read_data  (sram_read_data),
                .read_valid (sram_read_valid)
            );
        end
    endgenerate

    wire        cal_done  = |stripe_cal_done;
    wire [31:0] cal_rdata = stripe_cal_rdata[31:0] | stripe_cal_rdata[63:32] | stripe_cal_rdata[95:64]
                          | stripe_cal_rdata[127:96] | stripe_cal_rdata[159:128] | stripe_cal_rdata[191:160];

    // ------------------------------------------------------------------------
    // Stimulus values
    // ------------------------------------------------------------------------
    function automatic [31:0] mix32(input [31:0] value);
        logic [31:0] x;
        x = value;
        x = x ^ (x >> 16);
        x = x * 32'h7feb352d;
        x = x ^ (x >> 15);
        x = x * 32'h846ca68b;
        x = x ^ (x >> 16);
        return x;
    endfunction

    function automatic [11:0] sample_value(input int event_id, input int beat, input int column);
        return mix32(event_id * 1000003 + beat * 64 + column)[11:0];
    endfunction

    function automatic [31:0] cal_value(input int stripe_id, input int address);
        return mix32(32'h5a5a0000 + stripe_id * 256 + address);
    endfunction

    // ------------------------------------------------------------------------
    // Event list
    // ------------------------------------------------------------------------
    // Event ids count every event sent. Those from reset_base on are numbered
    // from zero by the framer after the last core reset.
    int event_length [0:MAX_EVENTS-1];
    int events_sent  = 0;
    int reset_base   = 0;

    // Phase controls
    int valid_percent   = 100;
    int room_percent    = 100;
    int release_delay   = 40;
    int taken_delay     = 80;
    int delay_spread    = 0;
    bit source_enable   = 1'b0;
    int source_limit    = 0;

    // ------------------------------------------------------------------------
    // Waveform source
    // ------------------------------------------------------------------------
    int  source_event = 0;
    int  source_beat  = 0;
    bit  source_active = 1'b0;

    task automatic drive_source();
        if (source_active && ($urandom_range(99) < valid_percent)) begin
            wave_tvalid = 1'b1;
            wave_tlast  = (source_beat == event_length[source_event] - 1);
            for (int column = 0; column < CAMERA_COLS; column++) begin
                wave_tdata[12*column +: 12] = sample_value(source_event, source_beat, column);
            end
        end else begin
            wave_tvalid = 1'b0;
            wave_tlast  = 1'b0;
            wave_tdata  = {432{1'bx}};
        end
    endtask

    // ------------------------------------------------------------------------
    // Output side model and admission check
    // ------------------------------------------------------------------------
    int admitted = 0;
    int taken = 0;
    bit bench_half_busy [0:1];
    int release_due [0:MAX_EVENTS-1];
    int taken_due   [0:MAX_EVENTS-1];
    int info_count = 0;
    int release_next = 0;
    int taken_next = 0;
    int framing_pulses = 0;
    int framing_expected = 0;
    int framing_flagged = 0;

    logic [5:0] room_history [0:HISTORY-1];
    logic [38:0] threshold_expected [0:MAX_EVENTS-1];
    bit first_accepted = 1'b0;
    int first_event = 0;

    int first_cycle [0:MAX_EVENTS-1];

    // Feed checkers
    int feed_event    [0:5];
    int feed_position [0:5];
    int feed_slot     [0:5];
    int feed_cycle    [0:5][0:EVENT_BEATS-1];
    int cal_event     [0:5];
    int cal_count     [0:5];
    int feeds_checked = 0;
    int cals_checked  = 0;

    task automatic clear_checkers();
        for (int s = 0; s < 6; s++) begin
            feed_event[s]    = reset_base;
            feed_position[s] = 0;
            feed_slot[s]     = 0;
            cal_event[s]     = reset_base;
            cal_count[s]     = 0;
        end
        admitted         = reset_base;
        taken            = reset_base;
        info_count       = 0;
        release_next     = reset_base;
        taken_next       = reset_base;
        bench_half_busy[0] = 1'b0;
        bench_half_busy[1] = 1'b0;
        first_accepted   = 1'b0;
    endtask

    bit both_released_previous = 1'b0;
    bit in_reset = 1'b1;

    always @(posedge clk) begin
        // Values of the cycle that ends here
        bit accepted;
        int length;
        accepted = wave_tvalid && wave_tready;

        // Ready never high in reset or in the first cycle after it
        if (wave_tready && !both_released_previous && cycle > 1) begin
            fail("wave_tready high during or right after a core reset");
        end
        both_released_previous = core_rst_n && core_srst_n;

        // Threshold values at the broadcast of a first beat
        if (first_accepted) begin
            threshold_expected[first_event] = {picture, boundary, neighbors, window};
        end
        first_accepted = 1'b0;

        if (accepted && !in_reset) begin
            length = event_length[source_event];
            if (source_beat == 0) begin
                if (admitted - taken >= 3) begin
                    fail($sformatf("event %0d admitted with %0d outstanding", source_event, admitted - taken));
                end
                if (bench_half_busy[(source_event - reset_base) % 2]) begin
                    fail($sformatf("event %0d admitted into a busy half", source_event));
                end
                admitted = admitted + 1;
                bench_half_busy[(source_event - reset_base) % 2] = 1'b1;
                first_accepted = 1'b1;
                first_event = source_event;
                first_cycle[source_event] = cycle;
            end
            if (((source_beat % ROW_BEATS) == 0) && (source_beat < EVENT_BEATS)) begin
                if (room_history[1] != 6'h3f) begin
                    fail($sformatf("row start accepted without room, event %0d beat %0d", source_event, source_beat));
                end
            end
            if (source_beat == length - 1) begin
                source_event = source_event + 1;
                source_beat  = 0;
                source_active = source_enable && (source_event < source_limit);
            end else begin
                source_beat = source_beat + 1;
            end
        end

        // Released halves and taken records
        if (half_released[0]) bench_half_busy[0] = 1'b0;
        if (half_released[1]) bench_half_busy[1] = 1'b0;
        if (record_taken) taken = taken + 1;

        // Event end information
        if (event_info_valid && !in_reset) begin
            int id;
            id = reset_base + info_count;
            length = event_length[id];
            if (event_info_number != 16'(info_count)) begin
                fail($sformatf("event info number %0d, expected %0d", event_info_number, info_count));
            end
            if (event_info_early_tlast != (length < EVENT_BEATS)) begin
                fail($sformatf("event %0d early_tlast %0d", id, event_info_early_tlast));
            end
            if (event_info_missing_tlast != (length > EVENT_BEATS)) begin
                fail($sformatf("event %0d missing_tlast %0d", id, event_info_missing_tlast));
            end
            release_due[id] = cycle + release_delay + $urandom_range(delay_spread);
            taken_due[id]   = cycle + taken_delay + $urandom_range(delay_spread);
            info_count = info_count + 1;
        end
        if (status_framing_set && !in_reset) begin
            framing_pulses = framing_pulses + 1;
        end
        if (event_info_valid && !in_reset && (event_info_early_tlast || event_info_missing_tlast)) begin
            framing_flagged = framing_flagged + 1;
        end
    end

    // Feed checker, one per stripe
    always @(posedge clk) begin
        if (!in_reset && core_srst_n) begin
            for (int s = 0; s < 6; s++) begin
                if (feed_valid[s]) begin
                    int id;
                    int position;
                    bit pad;
                    id       = feed_event[s];
                    position = feed_position[s];
                    pad      = position >= event_length[id];
                    feeds_checked = feeds_checked + 1;
                    if (feed_beat[4*s +: 4] != 4'(position % ROW_BEATS) || feed_row[6*s +: 6] != 6'(position / ROW_BEATS)) begin
                        fail($sformatf("stripe %0d event %0d position %0d: beat %0d row %0d", s, id, position,
                                       feed_beat[4*s +: 4], feed_row[6*s +: 6]));
                    end
                    if (feed_pad[s] != pad) begin
                        fail($sformatf("stripe %0d event %0d position %0d: pad %0d", s, id, position, feed_pad[s]));
                    end
                    for (int lane = 0; lane < LANES; lane++) begin
                        logic [11:0] expected;
                        expected = pad ? 12'd0 : sample_value(id, position, 6 * s + feed_slot[s] * LANES + lane);
                        if (feed_sample[FEED_BITS*s + 12*lane +: 12] !== expected) begin
                            fail($sformatf("stripe %0d event %0d position %0d slot %0d lane %0d: sample %h expected %h",
                                           s, id, position, feed_slot[s], lane,
                                           feed_sample[FEED_BITS*s + 12*lane +: 12], expected));
                        end
                    end
                    if (s == 0 && {thr_picture, thr_boundary, thr_neighbors, thr_window} !== threshold_expected[id]) begin
                        fail($sformatf("event %0d position %0d: thresholds differ", id, position));
                    end
                    if (s == 0 && pad && (position % ROW_BEATS) == 0 && feed_slot[s] == 0
                        && room_history[2] != 6'h3f) begin
                        fail($sformatf("padding row start without room, event %0d position %0d", id, position));
                    end
                    if (feed_slot[s] == 0) begin
                        feed_cycle[s][position] = cycle;
                    end
                    if (feed_slot[s] == SLOTS - 1) begin
                        feed_slot[s] = 0;
                        if (position == EVENT_BEATS - 1) begin
                            feed_position[s] = 0;
                            feed_event[s]    = id + 1;
                        end else begin
                            feed_position[s] = position + 1;
                        end
                    end else begin
                        feed_slot[s] = feed_slot[s] + 1;
                    end
                end

                if (feed_cal_valid[s]) begin
                    int row;
                    int column;
                    int waited;
                    logic [24:0] expected;
                    row    = cal_count[s] / STRIPE_COLS;
                    column = cal_count[s] % STRIPE_COLS;
                    expected = cal_value(s, STRIPE_COLS * row + column)[24:0];
                    waited = cycle - feed_cycle[s][ROW_BEATS * row + column];
                    cals_checked = cals_checked + 1;
                    if (feed_cal_column[3*s +: 3] != 3'(column) || feed_cal_word[25*s +: 25] !== expected) begin
                        fail($sformatf("stripe %0d event %0d cal %0d: column %0d word %h expected %h", s, cal_event[s],
                                       cal_count[s], feed_cal_column[3*s +: 3], feed_cal_word[25*s +: 25], expected));
                    end
                    if (waited < 1 || waited > 4) begin
                        fail($sformatf("stripe %0d cal %0d arrived %0d cycles after its beat", s, cal_count[s], waited));
                    end
                    if (cal_count[s] == STRIPE_COLS * CAMERA_ROWS - 1) begin
                        cal_count[s] = 0;
                        cal_event[s] = cal_event[s] + 1;
                    end else begin
                        cal_count[s] = cal_count[s] + 1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bench-driven inputs, changed just after each edge
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        #0.5;
        drive_source();
        // Room history of the cycles before this one, newest first
        for (int i = HISTORY - 1; i > 0; i--) begin
            room_history[i] = room_history[i-1];
        end
        room_history[0] = surv_room;
        for (int t = 0; t < 6; t++) begin
            surv_room[t] = ($urandom_range(99) < room_percent);
        end
        half_released = 2'b00;
        record_taken  = 1'b0;
        if (!in_reset) begin
            if (release_next < reset_base + info_count && cycle >= release_due[release_next]) begin
                half_released[(release_next - reset_base) % 2] = 1'b1;
                release_next = release_next + 1;
            end
            if (taken_next < reset_base + info_count && cycle >= taken_due[taken_next]) begin
                record_taken = 1'b1;
                taken_next = taken_next + 1;
            end
        end
        if ($urandom_range(999) == 0) begin
            {picture, boundary, neighbors, window} = {$urandom, $urandom};
        end
    end

    // ------------------------------------------------------------------------
    // Calibration bus, acting as the register file
    // ------------------------------------------------------------------------
    task automatic cal_access(input int stripe_id, input int address, input bit write, input logic [31:0] data,
                              output logic [31:0] read_data);
        int waited;
        @(posedge clk);
        #0.5;
        cal_valid  = 1'b1;
        cal_write  = write;
        cal_stripe = 3'(stripe_id);
        cal_addr   = 8'(address);
        cal_wdata  = data;
        waited = 0;
        do begin
            @(posedge clk);
            waited = waited + 1;
        end while (!cal_done && waited < 40);
        read_data = cal_rdata;
        if (!cal_done) begin
            fail($sformatf("calibration access to stripe %0d address %0d not done", stripe_id, address));
        end
        #0.5;
        cal_valid = 1'b0;
        @(posedge clk);
        if (cal_done) begin
            fail("cal_done lasted more than one cycle");
        end
    endtask

    bit register_traffic = 1'b0;
    int register_reads = 0;

    initial begin
        logic [31:0] value;
        int s;
        int a;
        @(posedge register_traffic);
        while (register_traffic) begin
            s = $urandom_range(5);
            a = $urandom_range(255);
            if ($urandom_range(1)) begin
                cal_access(s, a, 1'b1, cal_value(s, a), value);
            end else begin
                cal_access(s, a, 1'b0, 32'd0, value);
                register_reads = register_reads + 1;
                if (value !== cal_value(s, a)) begin
                    fail($sformatf("register read stripe %0d address %0d gave %h", s, a, value));
                end
            end
            repeat ($urandom_range(30)) @(posedge clk);
        end
    end

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------
    task automatic add_events(input int count, input int kind_percent);
        for (int i = 0; i < count; i++) begin
            int roll;
            roll = $urandom_range(99);
            if (roll < kind_percent / 2) begin
                event_length[events_sent] = 1 + $urandom_range(EVENT_BEATS - 2);
            end else if (roll < kind_percent) begin
                event_length[events_sent] = EVENT_BEATS + 1 + $urandom_range(60);
            end else begin
                event_length[events_sent] = EVENT_BEATS;
            end
            if (event_length[events_sent] != EVENT_BEATS) begin
                framing_expected = framing_expected + 1;
            end
            events_sent = events_sent + 1;
        end
    endtask

    task automatic run_source(input int timeout);
        int start;
        source_limit  = events_sent;
        source_enable = 1'b1;
        source_active = (source_event < source_limit);
        start = cycle;
        while ((source_event < source_limit || info_count < source_limit - reset_base) && cycle - start < timeout) begin
            @(posedge clk);
        end
        if (source_event < source_limit || info_count < source_limit - reset_base) begin
            fail($sformatf("phase timed out at event %0d", source_event));
        end
        source_enable = 1'b0;
    endtask

    task automatic core_reset(input int length);
        @(posedge clk);
        #1;
        rst_n    = 1'b0;
        in_reset = 1'b1;
        source_active = 1'b0;
        repeat (length) @(posedge clk);
        #1;
        // The source restarts with a fresh event after the reset
        if (source_beat != 0) begin
            event_length[source_event] = source_beat;
            source_event = source_event + 1;
            source_beat  = 0;
        end
        reset_base = source_event;
        clear_checkers();
        rst_n = 1'b1;
        wait (core_rst_n && core_srst_n);
        @(posedge clk);
        #0.2;
        in_reset = 1'b0;
    endtask

    initial begin
        logic [31:0] value;
        int start;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        wave_tvalid   = 1'b0;
        wave_tlast    = 1'b0;
        wave_tdata    = '0;
        surv_room     = 6'h3f;
        record_taken  = 1'b0;
        half_released = 2'b00;
        picture       = 16'd600;
        boundary      = 16'd300;
        neighbors     = 3'd2;
        window        = 4'd4;
        cal_valid     = 1'b0;
        cal_write     = 1'b0;
        cal_stripe    = 3'd0;
        cal_addr      = 8'd0;
        cal_wdata     = 32'd0;
        for (int i = 0; i < HISTORY; i++) room_history[i] = 6'h3f;
        clear_checkers();

        // Reset and calibration load
        repeat (10) @(posedge clk);
        #1;
        rst_n = 1'b1;
        wait (core_rst_n && core_srst_n);
        @(posedge clk);
        #0.2;
        in_reset = 1'b0;
        for (int s = 0; s < 6; s++) begin
            for (int a = 0; a < 256; a++) begin
                cal_access(s, a, 1'b1, cal_value(s, a), value);
            end
        end
        for (int s = 0; s < 6; s++) begin
            cal_access(s, 239, 1'b0, 32'd0, value);
            if (value !== cal_value(s, 239)) fail("calibration read back");
        end

        // Sustained events: back to back, ready never falls
        add_events(5, 0);
        start = cycle;
        run_source(20000);
        for (int i = 1; i < 5; i++) begin
            if (first_cycle[i] - first_cycle[i-1] != EVENT_BEATS * SLOTS) begin
                fail($sformatf("event %0d started %0d cycles after the previous one", i, first_cycle[i] - first_cycle[i-1]));
            end
        end
        $display("sustained: first beats %0d cycles apart", first_cycle[4] - first_cycle[3]);

        // Random traffic with framing errors, gaps, room and register accesses
        valid_percent = 70;
        room_percent  = 90;
        delay_spread  = 3000;
        register_traffic = 1'b1;
        add_events(24, 50);
        run_source(400000);

        // Slow output side: admission limits bind
        release_delay = 2500;
        taken_delay   = 1500;
        delay_spread  = 2000;
        valid_percent = 100;
        add_events(10, 20);
        run_source(400000);

        // Core reset in mid-event, then more events
        release_delay = 40;
        taken_delay   = 80;
        delay_spread  = 500;
        register_traffic = 1'b0;
        repeat (100) @(posedge clk);
        add_events(3, 0);
        source_limit  = events_sent;
        source_enable = 1'b1;
        source_active = 1'b1;
        repeat (900 + $urandom_range(400)) @(posedge clk);
        core_reset(8);
        add_events(6, 50);
        run_source(100000);

        repeat (200) @(posedge clk);
        $display("feeds checked %0d, calibration words %0d, register reads %0d, framing pulses %0d",
                 feeds_checked, cals_checked, register_reads, framing_pulses);
        if (feeds_checked == 0 || cals_checked == 0 || register_reads == 0) fail("nothing checked");
        if (framing_pulses != framing_flagged) fail($sformatf("%0d framing pulses for %0d flagged events", framing_pulses, framing_flagged));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
