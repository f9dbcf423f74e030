// ============================================================================
// hillas_collector_tb.sv
// Unit testbench of the collector stages and output buffers
// ============================================================================

`timescale 1ns / 1ps

module hillas_collector_tb #(
    parameter integer DEPTH_0 = 8,
    parameter integer DEPTH_1 = 20,
    parameter integer DEPTH_2 = 24,
    parameter integer DEPTH_3 = 29,
    parameter integer DEPTH_4 = 29,
    parameter integer DEPTH_5 = 33
);

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    localparam integer EVENTS     = 12;
    localparam integer ROWS       = 40;
    localparam integer COLUMNS    = 36;
    localparam integer ROW_CYCLES = 16;
    localparam integer QUEUE      = 512;
    localparam integer C_SURVIVORS = 254;

    reg [8*16-1:0] test_name;
    integer        events;
    integer        seed;
    integer        seed_state;
    integer        pix_ready_percent;
    integer        tile_send_percent;

    // ------------------------------------------------------------------------
    // Clock and resets
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg srst_stage = 1'b0;
    reg srst_n = 1'b0;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        srst_stage <= rst_n;
        srst_n     <= srst_stage;
    end

    // ------------------------------------------------------------------------
    // Device under test: six stages and the output buffers
    // ------------------------------------------------------------------------
    reg  [5:0]   surv_valid;
    reg  [5:0]   surv_end;
    reg  [191:0] surv_data;
    wire [5:0]   surv_credit;

    wire [5:0]   link_valid;
    wire [11:0]  link_count;
    wire [5:0]   link_end;
    wire [5:0]   link_last;
    wire [5:0]   link_dropped;
    wire [323:0] link_data;
    wire [6:0]   link_credit;
    wire [13:0]  link_full;

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : stage
            if (k == 0) begin : first
                hillas_collector_stage #(
                    .STAGE     (0),
                    .OWN_DEPTH (DEPTH_0)
                ) u_stage (
                    .clk          (clk),
                    .rst_n        (rst_n),
                    .scan_en      (1'b0),
                    .surv_valid   (surv_valid[0]),
                    .surv_end     (surv_end[0]),
                    .surv_data    (surv_data[31:0]),
                    .surv_credit  (surv_credit[0]),
                    .west_valid   (1'b0),
                    .west_count   (2'd0),
                    .west_end     (1'b0),
                    .west_dropped (1'b0),
                    .west_data    (54'd0),
                    .west_credit  (link_credit[0]),
                    .east_valid   (link_valid[0]),
                    .east_count   (link_count[1:0]),
                    .east_end     (link_end[0]),
                    .east_last    (link_last[0]),
                    .east_dropped (link_dropped[0]),
                    .east_data    (link_data[53:0]),
                    .east_credit  (link_credit[1]),
                    .east_full    (link_full[3:2]),
                    .west_full    (link_full[1:0])
                );
            end else begin : other
                hillas_collector_stage #(
                    .STAGE     (k),
                    .OWN_DEPTH (k == 1 ? DEPTH_1 : k == 2 ? DEPTH_2 : k == 3 ? DEPTH_3 : k == 4 ? DEPTH_4 : DEPTH_5)
                ) u_stage (
                    .clk          (clk),
                    .rst_n        (rst_n),
                    .scan_en      (1'b0),
                    .surv_valid   (surv_valid[k]),
                    .surv_end     (surv_end[k]),
                    .surv_data    (surv_data[32*k +: 32]),
                    .surv_credit  (surv_credit[k]),
                    .west_valid   (link_valid[k-1]),
                    .west_count   (link_count[2*(k-1) +: 2]),
                    .west_end     (link_end[k-1]),
                    .west_dropped (link_dropped[k-1]),
                    .west_data    (link_data[54*(k-1) +: 54]),
                    .west_credit  (link_credit[k]),
                    .east_valid   (link_valid[k]),
                    .east_count   (link_count[2*k +: 2]),
                    .east_end     (link_end[k]),
                    .east_last    (link_last[k]),
                    .east_dropped (link_dropped[k]),
                    .east_data    (link_data[54*k +: 54]),
                    .east_credit  (link_credit[k+1]),
                    .east_full    (link_full[2*(k+1) +: 2]),
                    .west_full    (link_full[2*k +: 2])
                );
            end
        end
    endgenerate

    reg         event_info_valid;
    reg  [15:0] event_number;
    reg         event_early_tlast;
    reg         event_missing_tlast;
    wire [1:0]  half_released;
    wire        status_overflow_set;
    wire        result_info_valid;
    wire [15:0] result_event;
    wire [7:0]  result_stored;
    wire        result_overflow;
    wire        result_early_tlast;
    wire        result_missing_tlast;
    wire [31:0] pix_tdata;
    wire        pix_tvalid;
    wire        pix_tlast;
    reg         pix_tready;

    hillas_outbuf u_outbuf (
        .clk                  (clk),
        .rst_n                (rst_n),
        .srst_n               (srst_n),
        .scan_en              (1'b0),
        .collect_valid        (link_valid[5]),
        .collect_count        (link_count[11:10]),
        .collect_end          (link_end[5]),
        .collect_last         (link_last[5]),
        .collect_dropped      (link_dropped[5]),
        .collect_data         (link_data[323:270]),
        .collect_credit       (link_credit[6]),
        .collect_full         (link_full[13:12]),
        .event_info_valid     (event_info_valid),
        .event_number         (event_number),
        .event_early_tlast    (event_early_tlast),
        .event_missing_tlast  (event_missing_tlast),
        .half_released        (half_released),
        .status_overflow_set  (status_overflow_set),
        .result_info_valid    (result_info_valid),
        .result_event         (result_event),
        .result_stored        (result_stored),
        .result_overflow      (result_overflow),
        .result_early_tlast   (result_early_tlast),
        .result_missing_tlast (result_missing_tlast),
        .pix_tdata            (pix_tdata),
        .pix_tvalid           (pix_tvalid),
        .pix_tlast            (pix_tlast),
        .pix_tready           (pix_tready)
    );

    // ------------------------------------------------------------------------
    // Survivor images
    // ------------------------------------------------------------------------
    reg     survive [0:EVENTS-1][0:ROWS*COLUMNS-1];
    integer total   [0:EVENTS-1];
    integer e;
    integer p;
    integer density;

    function [31:0] record_word(input integer event_index, input integer pixel);
        reg [15:0] charge;
        begin
            charge      = (event_index * 7919 + pixel * 31 + 5) & 16'hffff;
            record_word = {pixel[0], 4'(pixel + event_index), 11'(pixel), charge};
        end
    endfunction

    // Halves: event A fills half 0 past the cap, event B in half 1 ends with
    // seven full rows, and event C returns to half 0 with the first
    // C_SURVIVORS pixels in raster order.
    task make_image(input integer event_index);
        integer kind;
        integer row;
        integer column;
        begin
            if (test_name == "flat") begin
                kind = 0;
            end else if (test_name == "halves") begin
                kind = (event_index == 0) ? 0 : (event_index == 1) ? 3 : 8;
            end else begin
                kind = $urandom % 8;
            end
            total[event_index] = 0;
            for (row = 0; row < ROWS; row = row + 1) begin
                for (column = 0; column < COLUMNS; column = column + 1) begin
                    case (kind)
                        0:       density = 100;
                        1:       density = 0;
                        2:       density = ($urandom % 100 < 30) ? 60 : 2;
                        3:       density = (row >= 33) ? 100 : 0;
                        4:       density = (row >= 10 && row < 17 && column >= 4) ? 100 : 0;
                        6:       density = (row*COLUMNS + column < 255) ? 100 : 0;
                        7:       density = (row*COLUMNS + column >= 1184) ? 100 : 0;
                        8:       density = (row*COLUMNS + column < C_SURVIVORS) ? 100 : 0;
                        default: density = $urandom % 40;
                    endcase
                    survive[event_index][row*COLUMNS + column] = ($urandom % 100) < density;
                    if (survive[event_index][row*COLUMNS + column]) begin
                        total[event_index] = total[event_index] + 1;
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Tile models
    // ------------------------------------------------------------------------
    // Each tile queues a row's survivors and end marker when the row is
    // decided and sends one transfer a cycle while it holds a credit.
    reg [32:0] tile_queue [0:5][0:QUEUE-1];
    integer    tile_head [0:5];
    integer    tile_tail [0:5];
    integer    tile_credits [0:5];
    reg [5:0]  credit_pin;
    integer    backlog_max;
    integer    backlog_row;
    integer    backlog_tile [0:5];

    task decide_row(input integer event_index, input integer row);
        integer tile;
        integer column;
        integer pixel;
        begin
            for (tile = 0; tile < 6; tile = tile + 1) begin
                if (row < 38 && tile_tail[tile] - tile_head[tile] > backlog_max) begin
                    backlog_max = tile_tail[tile] - tile_head[tile];
                    backlog_row = row;
                end
                if (row < 38 && tile_tail[tile] - tile_head[tile] > backlog_tile[tile]) begin
                    backlog_tile[tile] = tile_tail[tile] - tile_head[tile];
                end
                for (column = 6*tile; column < 6*tile + 6; column = column + 1) begin
                    pixel = row*COLUMNS + column;
                    if (survive[event_index][pixel]) begin
                        tile_queue[tile][tile_tail[tile] % QUEUE] = {1'b0, record_word(event_index, pixel)};
                        tile_tail[tile] = tile_tail[tile] + 1;
                    end
                end
                tile_queue[tile][tile_tail[tile] % QUEUE] = {1'b1, 26'd0, 6'(row)};
                tile_tail[tile] = tile_tail[tile] + 1;
            end
        end
    endtask

    integer tile;

    always @(posedge clk) begin
        credit_pin <= surv_credit;
        for (tile = 0; tile < 6; tile = tile + 1) begin
            if (!rst_n) begin
                tile_credits[tile] = 4;
                surv_valid[tile]  <= 1'b0;
            end else begin
                tile_credits[tile] = tile_credits[tile] + credit_pin[tile];
                if (tile_credits[tile] > 0 && tile_tail[tile] > tile_head[tile]
                    && ($urandom % 100) < tile_send_percent) begin
                    surv_valid[tile]         <= 1'b1;
                    surv_end[tile]           <= tile_queue[tile][tile_head[tile] % QUEUE][32];
                    surv_data[32*tile +: 32] <= tile_queue[tile][tile_head[tile] % QUEUE][31:0];
                    tile_head[tile]          = tile_head[tile] + 1;
                    tile_credits[tile]       = tile_credits[tile] - 1;
                end else begin
                    surv_valid[tile] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Event schedule and admission
    // ------------------------------------------------------------------------
    // An event starts 640 cycles after the previous one, once the buffer half
    // it will use has been released, as the admission rule of the input does.
    integer cycle;
    integer started;
    integer start_cycle [0:EVENTS-1];
    integer late_starts;
    reg     half_free [0:1];
    integer r;

    always @(posedge clk) begin
        if (!rst_n) begin
            cycle        = 0;
            started      = 0;
            late_starts  = 0;
            half_free[0] = 1'b1;
            half_free[1] = 1'b1;
            event_info_valid <= 1'b0;
        end else begin
            cycle = cycle + 1;
            if (half_released[0]) half_free[0] = 1'b1;
            if (half_released[1]) half_free[1] = 1'b1;

            if (started < events && (started == 0 || cycle >= start_cycle[started-1] + 640)) begin
                if (half_free[started % 2]) begin
                    if (started > 0 && cycle > start_cycle[started-1] + 640) begin
                        late_starts = late_starts + 1;
                    end
                    half_free[started % 2] = 1'b0;
                    start_cycle[started]   = cycle;
                    started                = started + 1;
                end
            end

            event_info_valid <= 1'b0;
            for (e = 0; e < started; e = e + 1) begin
                for (r = 0; r < 38; r = r + 1) begin
                    if (cycle == start_cycle[e] + ROW_CYCLES*(r + 3) + 4) begin
                        decide_row(e, r);
                    end
                end
                if (cycle == start_cycle[e] + 645) decide_row(e, 38);
                if (cycle == start_cycle[e] + 646) decide_row(e, 39);
                if (cycle == start_cycle[e] + 641) begin
                    event_info_valid    <= 1'b1;
                    event_number        <= 16'(e);
                    event_early_tlast   <= (e % 3) == 1;
                    event_missing_tlast <= (e % 5) == 2;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pixel stream and result checks
    // ------------------------------------------------------------------------
    integer errors;
    integer read_event;
    integer read_index;
    integer read_pixel;
    integer info_event;
    integer overflow_pulses;
    integer overflow_events;
    integer stall_cycles;
    integer marker_cycle;
    integer trailer_latency_max;
    reg [31:0] expected;
    reg        overflow_expected;
    reg [31:0] trailer_word   [0:EVENTS-1];
    integer    packet_records [0:EVENTS-1];

    always @(posedge clk) begin
        if (rst_n) begin
            pix_tready <= ($urandom % 100) < pix_ready_percent;
        end else begin
            pix_tready <= 1'b0;
        end
    end

    task check_word;
        begin
            if (read_index == 0) begin
                read_pixel = 0;
            end
            overflow_expected = total[read_event] > 255;
            if (pix_tlast) begin
                expected = {16'(read_event), 5'd0, 1'((read_event % 5) == 2), 1'((read_event % 3) == 1),
                            overflow_expected, 8'(overflow_expected ? 255 : total[read_event])};
                if (read_index != (overflow_expected ? 255 : total[read_event])) begin
                    $display("ERROR event %0d: trailer after %0d records, expected %0d", read_event, read_index,
                             total[read_event]);
                    errors = errors + 1;
                end
            end else begin
                while (read_pixel < ROWS*COLUMNS && !survive[read_event][read_pixel]) begin
                    read_pixel = read_pixel + 1;
                end
                expected   = record_word(read_event, read_pixel);
                read_pixel = read_pixel + 1;
            end
            if (pix_tdata !== expected) begin
                $display("ERROR event %0d word %0d: %h, expected %h", read_event, read_index, pix_tdata, expected);
                errors = errors + 1;
            end
            if (pix_tlast) begin
                trailer_word[read_event]   = pix_tdata;
                packet_records[read_event] = read_index;
            end
            read_index = read_index + 1;
            if (pix_tlast) begin
                read_event = read_event + 1;
                read_index = 0;
            end
        end
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            errors              = 0;
            read_event          = 0;
            read_index          = 0;
            info_event          = 0;
            overflow_pulses     = 0;
            trailer_latency_max = 0;
        end else begin
            if (pix_tvalid && pix_tready) begin
                check_word;
            end
            if (surv_valid[5] && surv_end[5] && surv_data[165:160] == 6'd39) begin
                marker_cycle = cycle;
            end
            if (status_overflow_set) begin
                overflow_pulses = overflow_pulses + 1;
            end
            if (result_info_valid) begin
                if (cycle - marker_cycle > trailer_latency_max) begin
                    trailer_latency_max = cycle - marker_cycle;
                end
                if (result_event != 16'(info_event)
                    || result_stored != 8'(total[info_event] > 255 ? 255 : total[info_event])
                    || result_overflow != (total[info_event] > 255)
                    || result_early_tlast != ((info_event % 3) == 1)
                    || result_missing_tlast != ((info_event % 5) == 2)) begin
                    $display("ERROR event %0d: result information %0d %0d %0d", info_event, result_event,
                             result_stored, result_overflow);
                    errors = errors + 1;
                end
                info_event = info_event + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Full state of the halves
    // ------------------------------------------------------------------------
    // link_full holds each stage's registered copy, stage 0 in bits 1:0 and
    // the output buffer in bits 13:12, half 0 in the even bits.
    reg [6:0] full_seen [0:1];
    reg [6:0] full_at_start [0:EVENTS-1];
    integer   full_cycles;
    integer   full_checked;
    integer   j;

    always @(posedge clk) begin
        if (!rst_n) begin
            full_seen[0] = 7'd0;
            full_seen[1] = 7'd0;
            full_cycles  = 0;
            full_checked = 0;
        end else begin
            for (j = 0; j < 7; j = j + 1) begin
                if (link_full[2*j])   full_seen[0][j] = 1'b1;
                if (link_full[2*j+1]) full_seen[1][j] = 1'b1;
            end
            if (link_full[12]) full_cycles = full_cycles + 1;
            if (full_checked < started) begin
                for (j = 0; j < 7; j = j + 1) begin
                    full_at_start[full_checked][j] = link_full[2*j + full_checked%2];
                end
                full_checked = full_checked + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Queue occupancy
    // ------------------------------------------------------------------------
    integer own_max [0:5];
    integer beat_max [0:6];

    initial begin
        for (tile = 0; tile < 6; tile = tile + 1) begin
            own_max[tile]  = 0;
            beat_max[tile] = 0;
        end
        beat_max[6] = 0;
    end

    always @(posedge clk) begin
        if (stage[0].first.u_stage.own_count > own_max[0]) own_max[0] = stage[0].first.u_stage.own_count;
        if (stage[1].other.u_stage.own_count > own_max[1]) own_max[1] = stage[1].other.u_stage.own_count;
        if (stage[2].other.u_stage.own_count > own_max[2]) own_max[2] = stage[2].other.u_stage.own_count;
        if (stage[3].other.u_stage.own_count > own_max[3]) own_max[3] = stage[3].other.u_stage.own_count;
        if (stage[4].other.u_stage.own_count > own_max[4]) own_max[4] = stage[4].other.u_stage.own_count;
        if (stage[5].other.u_stage.own_count > own_max[5]) own_max[5] = stage[5].other.u_stage.own_count;
        if (stage[1].other.u_stage.beat_count > beat_max[1]) beat_max[1] = stage[1].other.u_stage.beat_count;
        if (stage[2].other.u_stage.beat_count > beat_max[2]) beat_max[2] = stage[2].other.u_stage.beat_count;
        if (stage[3].other.u_stage.beat_count > beat_max[3]) beat_max[3] = stage[3].other.u_stage.beat_count;
        if (stage[4].other.u_stage.beat_count > beat_max[4]) beat_max[4] = stage[4].other.u_stage.beat_count;
        if (stage[5].other.u_stage.beat_count > beat_max[5]) beat_max[5] = stage[5].other.u_stage.beat_count;
        if (u_outbuf.beat_count > beat_max[6]) beat_max[6] = u_outbuf.beat_count;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer timeout;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "random";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        seed_state = seed;
        void'($urandom(seed_state));
        events = (test_name == "halves") ? 3 : EVENTS;
        if (test_name == "flat" || test_name == "halves") begin
            pix_ready_percent = 100;
            tile_send_percent = 100;
        end else begin
            pix_ready_percent = 30 + ($urandom % 71);
            tile_send_percent = 60 + ($urandom % 41);
        end
        for (tile = 0; tile < 6; tile = tile + 1) begin
            tile_head[tile]    = 0;
            tile_tail[tile]    = 0;
            backlog_tile[tile] = 0;
        end
        backlog_max = 0;
        backlog_row = 0;
        surv_valid  = 6'd0;
        for (e = 0; e < events; e = e + 1) begin
            make_image(e);
        end

        repeat (10) @(posedge clk);
        rst_n = 1'b1;

        timeout = 0;
        while (read_event < events && timeout < events * 5000) begin
            @(posedge clk);
            timeout = timeout + 1;
        end
        repeat (20) @(posedge clk);

        overflow_events = 0;
        for (e = 0; e < events; e = e + 1) begin
            if (total[e] > 255) overflow_events = overflow_events + 1;
        end
        if (read_event != events) begin
            $display("ERROR only %0d of %0d packets read", read_event, events);
            errors = errors + 1;
        end
        if (info_event != events) begin
            $display("ERROR %0d of %0d result records", info_event, events);
            errors = errors + 1;
        end
        if (overflow_pulses != overflow_events) begin
            $display("ERROR %0d overflow pulses for %0d overflowing events", overflow_pulses, overflow_events);
            errors = errors + 1;
        end
        // A flat field must leave every tile queue empty when the tile decides its next row
        if (test_name == "flat" && (late_starts != 0 || backlog_max != 0)) begin
            $display("ERROR flat field: %0d late starts, tile backlog %0d", late_starts, backlog_max);
            errors = errors + 1;
        end
        $display("MEASURE tile_backlog_max %0d (row %0d), by tile %0d %0d %0d %0d %0d %0d", backlog_max, backlog_row,
                 backlog_tile[0], backlog_tile[1], backlog_tile[2], backlog_tile[3], backlog_tile[4], backlog_tile[5]);
        $display("MEASURE late_starts %0d", late_starts);
        $display("MEASURE own_queue_max %0d %0d %0d %0d %0d %0d", own_max[0], own_max[1], own_max[2], own_max[3],
                 own_max[4], own_max[5]);
        $display("MEASURE beat_fifo_max - %0d %0d %0d %0d %0d, output buffer %0d", beat_max[1], beat_max[2], beat_max[3],
                 beat_max[4], beat_max[5], beat_max[6]);
        $display("MEASURE marker_to_trailer_max %0d", trailer_latency_max);

        // Event C must start on time in half 0 with no stage still holding A's
        // full state, and keep all its records
        if (test_name == "halves" && read_event == events) begin
            for (e = 0; e < events; e = e + 1) begin
                $display("MEASURE event %0d half %0d: %0d survivors, %0d records, trailer %h, start %0d, full at start %b",
                         e, e % 2, total[e], packet_records[e], trailer_word[e], start_cycle[e] - start_cycle[0],
                         full_at_start[e]);
            end
            $display("MEASURE half 0 full for %0d cycles at the output buffer, seen at stages %b", full_cycles,
                     full_seen[0]);
            if (full_seen[0] !== 7'h7f) begin
                $display("ERROR event A did not bring the full state to every stage (%b)", full_seen[0]);
                errors = errors + 1;
            end
            if (trailer_word[0][8] != 1'b1 || trailer_word[0][7:0] != 8'd255) begin
                $display("ERROR event A trailer %h does not flag the overflow", trailer_word[0]);
                errors = errors + 1;
            end
            if (trailer_word[1][8] != 1'b0 || packet_records[1] != total[1]) begin
                $display("ERROR event B: %0d of %0d records, trailer %h", packet_records[1], total[1], trailer_word[1]);
                errors = errors + 1;
            end
            if (trailer_word[2][8] != 1'b0 || trailer_word[2][7:0] != 8'(C_SURVIVORS)
                || packet_records[2] != C_SURVIVORS) begin
                $display("ERROR event C: %0d of %0d records, trailer %h", packet_records[2], C_SURVIVORS,
                         trailer_word[2]);
                errors = errors + 1;
            end
            if (full_at_start[2] !== 7'd0) begin
                $display("ERROR event C admitted while half 0 is still full at stages %b", full_at_start[2]);
                errors = errors + 1;
            end
            if (late_starts != 0) begin
                $display("ERROR %0d late starts", late_starts);
                errors = errors + 1;
            end
        end
        if (errors == 0) begin
            $display("BENCH PASS %0s seed %0d", test_name, seed);
        end else begin
            $display("BENCH FAIL %0s seed %0d (%0d errors)", test_name, seed, errors);
        end
        $finish;
    end

endmodule
