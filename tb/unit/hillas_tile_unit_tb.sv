// ============================================================================
// hillas_tile_unit_tb.sv
// Six abutted tiles against the case generator's expectations
// ============================================================================

`timescale 1ns/1ps

module hillas_tile_unit_tb;

`include "hillas_defs.vh"

    localparam integer MAX_EVENTS  = 16;
    localparam integer MAX_RECORDS = 4096;
    localparam integer CAL_DELAY   = 3;
    localparam integer ROOM_DELAY  = 4;

    // ------------------------------------------------------------------------
    // Expected data
    // ------------------------------------------------------------------------

    reg [71:0] samples_mem     [0:MAX_EVENTS*640*6-1];
    reg [24:0] calibration_mem [0:MAX_EVENTS*40*36-1];
    reg        pads_mem        [0:MAX_EVENTS*640-1];
    reg [43:0] settings_mem    [0:MAX_EVENTS-1];
    reg [43:0] sums_mem        [0:MAX_EVENTS*6-1];
    reg [31:0] counts_mem      [0:6];
    reg [32:0] records_mem     [0:6*MAX_RECORDS-1];
    reg [32:0] records_tile    [0:MAX_RECORDS-1];

    integer events;
    integer tile;
    integer n;
    integer errors = 0;

    // The case set of +test=NAME is read from build/tile_rtl/NAME
    string test_name;
    string folder;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "mixed";
        folder = {"build/tile_rtl/", test_name};
        $readmemh({folder, "/samples.hex"}, samples_mem);
        $readmemh({folder, "/calibration.hex"}, calibration_mem);
        $readmemh({folder, "/pads.hex"}, pads_mem);
        $readmemh({folder, "/settings.hex"}, settings_mem);
        $readmemh({folder, "/sums.hex"}, sums_mem);
        $readmemh({folder, "/counts.hex"}, counts_mem);
        for (tile = 0; tile < 6; tile = tile + 1) begin
            $readmemh($sformatf("%s/records%0d.hex", folder, tile), records_tile);
            for (n = 0; n < counts_mem[tile+1]; n = n + 1) begin
                records_mem[tile*MAX_RECORDS+n] = records_tile[n];
            end
        end
        events = counts_mem[0];
    end

    // ------------------------------------------------------------------------
    // Clock, reset and tiles
    // ------------------------------------------------------------------------

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #3.63635 clk = ~clk;

    reg                   feed_valid = 1'b0;
    reg [3:0]             feed_beat = 4'd0;
    reg [5:0]             feed_row = 6'd0;
    reg                   feed_pad = 1'b0;
    reg [12*LANES-1:0]    feed_sample [0:5];
    reg                   feed_cal_valid = 1'b0;
    reg [2:0]             feed_cal_column = 3'd0;
    reg [24:0]            feed_cal_word [0:5];
    reg [15:0]            thr_picture = 16'd0;
    reg [15:0]            thr_boundary = 16'd0;
    reg [2:0]             thr_neighbors = 3'd0;
    reg [3:0]             thr_window = 4'd0;
    reg [5:0]             surv_credit = 6'd0;

    wire [5:0]  surv_valid;
    wire [5:0]  surv_end;
    wire [31:0] surv_data [0:5];
    wire [5:0]  surv_room;
    wire [5:0]  west_out_bright;
    wire [3:0]  west_out_time [0:5];
    wire [5:0]  west_out_core;
    wire [5:0]  east_out_bright;
    wire [3:0]  east_out_time [0:5];
    wire [5:0]  east_out_core;
    wire [5:0]  chain_valid;
    wire [2:0]  chain_index [0:5];
    wire [43:0] chain_sum [0:5];
    wire [1:0]  scan_out [0:5];

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_tile
            wire       west_bright = (k == 0) ? 1'b0 : east_out_bright[(k+5)%6];
            wire [3:0] west_time   = (k == 0) ? 4'd0 : east_out_time[(k+5)%6];
            wire       west_core   = (k == 0) ? 1'b0 : east_out_core[(k+5)%6];
            wire       east_bright = (k == 5) ? 1'b0 : west_out_bright[(k+1)%6];
            wire [3:0] east_time   = (k == 5) ? 4'd0 : west_out_time[(k+1)%6];
            wire       east_core   = (k == 5) ? 1'b0 : west_out_core[(k+1)%6];
            wire        link_valid = (k == 0) ? 1'b0 : chain_valid[(k+5)%6];
            wire [2:0]  link_index = (k == 0) ? 3'd0 : chain_index[(k+5)%6];
            wire [43:0] link_sum   = (k == 0) ? 44'd0 : chain_sum[(k+5)%6];

            hillas_tile dut (
                .clk             (clk),
                .rst_n           (rst_n),
                .tile_index      (k[2:0]),
                .feed_valid      (feed_valid),
                .feed_sample     (feed_sample[k]),
                .feed_beat       (feed_beat),
                .feed_row        (feed_row),
                .feed_pad        (feed_pad),
                .feed_cal_valid  (feed_cal_valid),
                .feed_cal_column (feed_cal_column),
                .feed_cal_word   (feed_cal_word[k]),
                .thr_picture     (thr_picture),
                .thr_boundary    (thr_boundary),
                .thr_neighbors   (thr_neighbors),
                .thr_window      (thr_window),
                .surv_valid      (surv_valid[k]),
                .surv_end        (surv_end[k]),
                .surv_data       (surv_data[k]),
                .surv_credit     (surv_credit[k]),
                .surv_room       (surv_room[k]),
                .scan_en         (1'b0),
                .scan_in         (2'b00),
                .scan_out        (scan_out[k]),
                .west_in_bright  (west_bright),
                .west_in_time    (west_time),
                .west_in_core    (west_core),
                .west_out_bright (west_out_bright[k]),
                .west_out_time   (west_out_time[k]),
                .west_out_core   (west_out_core[k]),
                .east_in_bright  (east_bright),
                .east_in_time    (east_time),
                .east_in_core    (east_core),
                .east_out_bright (east_out_bright[k]),
                .east_out_time   (east_out_time[k]),
                .east_out_core   (east_out_core[k]),
                .chain_in_valid  (link_valid),
                .chain_in_index  (link_index),
                .chain_in_sum    (link_sum),
                .chain_out_valid (chain_valid[k]),
                .chain_out_index (chain_index[k]),
                .chain_out_sum   (chain_sum[k])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Framer and feeders
    // ------------------------------------------------------------------------

    integer cycle = 0;
    reg [ROOM_DELAY-1:0] room_history = {ROOM_DELAY{1'b0}};
    reg stall_mode = 1'b0;
    reg prompt_mode = 1'b0;
    reg feeding_done = 1'b0;

    always @(posedge clk) begin
        cycle        <= cycle + 1;
        room_history <= {room_history[ROOM_DELAY-2:0], &surv_room};
    end

    // Calibration words follow beat c of each row by CAL_DELAY cycles
    reg        cal_pipe_valid  [0:CAL_DELAY-1];
    reg [2:0]  cal_pipe_column [0:CAL_DELAY-1];
    integer    cal_pipe_base   [0:CAL_DELAY-1];
    integer    cal_next_base;
    reg        cal_next_valid;
    reg [2:0]  cal_next_column;

    integer i;
    integer p;
    always @(posedge clk) begin
        for (p = CAL_DELAY - 1; p > 0; p = p - 1) begin
            cal_pipe_valid[p]  = cal_pipe_valid[p-1];
            cal_pipe_column[p] = cal_pipe_column[p-1];
            cal_pipe_base[p]   = cal_pipe_base[p-1];
        end
        cal_pipe_valid[0]  = cal_next_valid;
        cal_pipe_column[0] = cal_next_column;
        cal_pipe_base[0]   = cal_next_base;
    end

    integer w;
    always @(negedge clk) begin
        feed_cal_valid  <= cal_pipe_valid[CAL_DELAY-1];
        feed_cal_column <= cal_pipe_column[CAL_DELAY-1];
        for (w = 0; w < 6; w = w + 1) begin
            feed_cal_word[w] <= cal_pipe_valid[CAL_DELAY-1]
                              ? calibration_mem[cal_pipe_base[CAL_DELAY-1] + 6*w + cal_pipe_column[CAL_DELAY-1]]
                              : 25'd0;
        end
    end

    task idle_cycle;
        begin
            feed_valid     = 1'b0;
            cal_next_valid = 1'b0;
            @(negedge clk);
        end
    endtask

    integer event_number;
    integer row;
    integer beat;
    integer slot;
    integer gaps;
    integer seed = 7;
    reg [43:0] settings;

    initial begin
        for (i = 0; i < CAL_DELAY; i = i + 1) begin
            cal_pipe_valid[i] = 1'b0;
            cal_pipe_column[i] = 3'd0;
            cal_pipe_base[i] = 0;
        end
        cal_next_valid = 1'b0;
        cal_next_column = 3'd0;
        cal_next_base = 0;
        for (i = 0; i < 6; i = i + 1) begin
            feed_sample[i] = {(12*LANES){1'b0}};
            feed_cal_word[i] = 25'd0;
        end
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);
        for (event_number = 0; event_number < events; event_number = event_number + 1) begin
            settings   = settings_mem[event_number];
            gaps       = settings[41];
            stall_mode = settings[42];
            prompt_mode = settings[43];
            for (row = 0; row < 40; row = row + 1) begin
                while (!room_history[ROOM_DELAY-1]) begin
                    idle_cycle;
                end
                for (beat = 0; beat < 16; beat = beat + 1) begin
                    if (gaps && ($random(seed) % 8 == 0)) begin
                        repeat (1 + ($unsigned($random(seed)) % 3)) idle_cycle;
                    end
                    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                        feed_valid = 1'b1;
                        feed_beat  = beat[3:0];
                        feed_row   = row[5:0];
                        feed_pad   = pads_mem[event_number*640 + row*16 + beat];
                        for (i = 0; i < 6; i = i + 1) begin
                            feed_sample[i] = samples_mem[(event_number*640 + row*16 + beat)*6 + i][slot*12*LANES +: 12*LANES];
                        end
                        if (row == 0 && beat == 0 && slot == 0) begin
                            thr_picture   = settings[15:0];
                            thr_boundary  = settings[31:16];
                            thr_neighbors = settings[34:32];
                            thr_window    = settings[38:35];
                        end
                        cal_next_valid  = (slot == 0) && (beat < 6);
                        cal_next_column = beat[2:0];
                        cal_next_base   = (event_number*40 + row)*36;
                        @(negedge clk);
                    end
                end
            end
        end
        idle_cycle;
        feeding_done = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Collector: records, markers and credits
    // ------------------------------------------------------------------------

    integer received   [0:5];
    integer credits    [0:5];
    integer owed       [0:5];
    integer stall_left [0:5];

    initial begin
        for (i = 0; i < 6; i = i + 1) begin
            received[i]   = 0;
            credits[i]    = 4;
            owed[i]       = 0;
            stall_left[i] = 0;
        end
    end

    integer t;
    always @(posedge clk) begin
        for (t = 0; t < 6; t = t + 1) begin
            if (rst_n && surv_valid[t]) begin
                if (credits[t] == 0) begin
                    $display("ERROR tile %0d sent without a credit at cycle %0d", t, cycle);
                    errors = errors + 1;
                end
                credits[t] = credits[t] - 1;
                owed[t] = owed[t] + 1;
                if (received[t] >= counts_mem[t+1]) begin
                    $display("ERROR tile %0d sent an extra word %h", t, {surv_end[t], surv_data[t]});
                    errors = errors + 1;
                end else if ({surv_end[t], surv_data[t]} !== records_mem[t*MAX_RECORDS + received[t]]) begin
                    $display("ERROR tile %0d word %0d: got %h expected %h at cycle %0d", t, received[t],
                             {surv_end[t], surv_data[t]}, records_mem[t*MAX_RECORDS + received[t]], cycle);
                    errors = errors + 1;
                end
                received[t] = received[t] + 1;
            end
        end
    end

    // Credits return after one cycle, or in bursts while the collector stalls
    always @(negedge clk) begin
        for (t = 0; t < 6; t = t + 1) begin
            surv_credit[t] <= 1'b0;
            if (stall_left[t] > 0) begin
                stall_left[t] = stall_left[t] - 1;
            end else if (stall_mode && ($unsigned($random(seed)) % 16 == 0)) begin
                stall_left[t] = 20 + ($unsigned($random(seed)) % 60);
            end else if (owed[t] > 0) begin
                surv_credit[t] <= 1'b1;
                owed[t] = owed[t] - 1;
                credits[t] = credits[t] + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Chain sums at the east end
    // ------------------------------------------------------------------------

    integer chain_event = 0;
    integer chain_word = 0;

    always @(posedge clk) begin
        if (rst_n && chain_valid[5]) begin
            if (chain_index[5] != chain_word[2:0]) begin
                $display("ERROR chain index %0d, expected %0d", chain_index[5], chain_word);
                errors = errors + 1;
            end
            if (chain_sum[5] !== sums_mem[chain_event*6 + chain_word]) begin
                $display("ERROR event %0d sum %0d: got %0d expected %0d", chain_event, chain_word,
                         chain_sum[5], sums_mem[chain_event*6 + chain_word]);
                errors = errors + 1;
            end
            if (chain_word == 5) begin
                chain_word = 0;
                chain_event = chain_event + 1;
            end else begin
                chain_word = chain_word + 1;
            end
        end else if (chain_word != 0) begin
            $display("ERROR chain words of event %0d not in consecutive cycles", chain_event);
            errors = errors + 1;
            chain_word = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Own sums at the chain reads
    // ------------------------------------------------------------------------

    // A sum read by the chain must hold, with no carry pending, until the
    // clear, and the clear must find no survivor in the moment pipeline. The
    // carry takes a cycle, so the last addend must come two cycles or more
    // before the read even when no carry happens to be pending.
    integer read_margin [0:5];
    integer reads [0:35];
    integer carried_reads [0:35];

    initial begin
        for (i = 0; i < 6; i = i + 1) begin
            read_margin[i] = 1000;
        end
        for (i = 0; i < 36; i = i + 1) begin
            reads[i]         = 0;
            carried_reads[i] = 0;
        end
    end

    genvar s;
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_own
            wire       own_load  = g_tile[k].dut.own_load;
            wire [2:0] own_index = g_tile[k].dut.own_offset[2:0];
            wire       clear     = g_tile[k].dut.moments_clear;
            wire [5:0] in_flight = {g_tile[k].dut.u_moments.product_valid,
                                    g_tile[k].dut.u_moments.survivor_valid,
                                    g_tile[k].dut.u_moments.in_valid};

            always @(posedge clk) begin
                if (rst_n && clear && in_flight != 6'd0) begin
                    $display("ERROR tile %0d clear with survivors in the moments (%b) at cycle %0d",
                             k, in_flight, cycle);
                    errors = errors + 1;
                end
            end

            for (s = 0; s < 6; s = s + 1) begin : g_index
                wire [43:0] value   = g_tile[k].dut.sums[s*44 +: 44];
                wire        carry   = g_tile[k].dut.u_moments.g_sum[s].carry;
                wire        add_now = g_tile[k].dut.u_moments.g_sum[s].add_now;
                integer     last_add = 0;
                reg         holding = 1'b0;
                reg  [43:0] read_value = 44'd0;
                reg         added = 1'b0;
                reg         last_carry = 1'b0;

                // The carry register holds the carry out of the low half one
                // cycle after each addend
                always @(posedge clk) begin
                    if (added) begin
                        last_carry = carry;
                    end
                    added = add_now;
                    if (add_now) begin
                        last_add = cycle;
                    end
                    if (rst_n && holding && (carry || value !== read_value)) begin
                        $display("ERROR tile %0d sum %0d changed from %0d to %0d after its read at cycle %0d",
                                 k, s, read_value, value, cycle);
                        errors = errors + 1;
                    end
                    if (rst_n && own_load && own_index == s) begin
                        holding    = 1'b1;
                        read_value = value;
                        reads[k*6+s] = reads[k*6+s] + 1;
                        if (last_carry) carried_reads[k*6+s] = carried_reads[k*6+s] + 1;
                        if (cycle - last_add < read_margin[s]) begin
                            read_margin[s] = cycle - last_add;
                        end
                        if (cycle - last_add < 2) begin
                            $display("ERROR tile %0d sum %0d read %0d cycles after an addend at cycle %0d",
                                     k, s, cycle - last_add, cycle);
                            errors = errors + 1;
                        end
                    end
                    if (clear) begin
                        holding = 1'b0;
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // End of test
    // ------------------------------------------------------------------------

    // With prompt credits the room must never fall
    integer stalled_rows = 0;
    always @(negedge clk) begin
        if (rst_n && !feeding_done && !room_history[ROOM_DELAY-1]) begin
            stalled_rows = stalled_rows + 1;
            if (prompt_mode && cycle > 20) begin
                $display("ERROR room low with prompt credits in event %0d at cycle %0d", event_number, cycle);
                errors = errors + 1;
            end
        end
    end

    initial begin : finish
        integer waited;
        wait (feeding_done);
        waited = 0;
        while (waited < 4000 && (chain_event < events || received[0] < counts_mem[1] || received[1] < counts_mem[2]
               || received[2] < counts_mem[3] || received[3] < counts_mem[4] || received[4] < counts_mem[5]
               || received[5] < counts_mem[6])) begin
            @(posedge clk);
            waited = waited + 1;
        end
        for (i = 0; i < 6; i = i + 1) begin
            if (received[i] != counts_mem[i+1]) begin
                $display("ERROR tile %0d sent %0d of %0d words", i, received[i], counts_mem[i+1]);
                errors = errors + 1;
            end
        end
        if (chain_event != events) begin
            $display("ERROR %0d of %0d chain sequences", chain_event, events);
            errors = errors + 1;
        end
        $display("lanes %0d events %0d cycles %0d cycles with room low %0d", LANES, events, cycle, stalled_rows);
        $display("last addend before each sum's read by %0d %0d %0d %0d %0d %0d cycles", read_margin[0], read_margin[1],
                 read_margin[2], read_margin[3], read_margin[4], read_margin[5]);
        for (i = 0; i < 6; i = i + 1) begin
            $display("tile %0d reads with a low-half carry at the last addend %0d %0d %0d %0d %0d %0d of %0d", i,
                     carried_reads[6*i], carried_reads[6*i+1], carried_reads[6*i+2], carried_reads[6*i+3],
                     carried_reads[6*i+4], carried_reads[6*i+5], reads[6*i]);
        end

        // The carry case is void unless every tile carried at its last addend
        // in every sum of every event
        if (test_name == "carry") begin
            for (i = 0; i < 36; i = i + 1) begin
                if (reads[i] != events || carried_reads[i] != events) begin
                    $display("ERROR tile %0d sum %0d carried at the last addend in %0d of %0d reads", i / 6, i % 6,
                             carried_reads[i], reads[i]);
                    errors = errors + 1;
                end
            end
        end
        if (errors == 0) begin
            $display("BENCH PASS %0s", test_name);
        end else begin
            $display("BENCH FAIL %0s (%0d errors)", test_name, errors);
        end
        $finish;
    end

    initial begin : watchdog
        #(7.2727 * 200000);
        $display("BENCH FAIL %0s (watchdog)", test_name);
        $finish;
    end

endmodule
