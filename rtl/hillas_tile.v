// ============================================================================
// hillas_tile.v
// Image cleaning and moment tile for one stripe
// ============================================================================

module hillas_tile (
    clk,
    rst_n,
    tile_index,
    feed_valid,
    feed_sample,
    feed_beat,
    feed_row,
    feed_pad,
    feed_cal_valid,
    feed_cal_column,
    feed_cal_word,
    thr_picture,
    thr_boundary,
    thr_neighbors,
    thr_window,
    surv_valid,
    surv_end,
    surv_data,
    surv_credit,
    surv_room,
    scan_en,
    scan_in,
    scan_out,
    west_in_bright,
    west_in_time,
    west_in_core,
    west_out_bright,
    west_out_time,
    west_out_core,
    east_in_bright,
    east_in_time,
    east_in_core,
    east_out_bright,
    east_out_time,
    east_out_core,
    chain_in_valid,
    chain_in_index,
    chain_in_sum,
    chain_out_valid,
    chain_out_index,
    chain_out_sum
);

/* verilator lint_off UNUSEDPARAM */
`include "hillas_defs.vh"
/* verilator lint_on UNUSEDPARAM */

    input  wire                         clk;
    input  wire                         rst_n;
    input  wire [2:0]                   tile_index;
    input  wire                         feed_valid;
    input  wire [SAMPLE_BITS*LANES-1:0] feed_sample;
    input  wire [3:0]                   feed_beat;
    input  wire [5:0]                   feed_row;
    input  wire                         feed_pad;
    input  wire                         feed_cal_valid;
    input  wire [2:0]                   feed_cal_column;
    input  wire [24:0]                  feed_cal_word;
    input  wire [15:0]                  thr_picture;
    input  wire [15:0]                  thr_boundary;
    input  wire [2:0]                   thr_neighbors;
    input  wire [3:0]                   thr_window;
    output wire                         surv_valid;
    output wire                         surv_end;
    output wire [31:0]                  surv_data;
    input  wire                         surv_credit;
    output wire                         surv_room;
    input  wire                         scan_en;
    /* verilator lint_off UNUSEDSIGNAL */
    // Scan chains are stitched by the flow
    input  wire [1:0]                   scan_in;
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]                   scan_out;
    input  wire                         west_in_bright;
    input  wire [3:0]                   west_in_time;
    input  wire                         west_in_core;
    output reg                          west_out_bright;
    output reg  [3:0]                   west_out_time;
    output reg                          west_out_core;
    input  wire                         east_in_bright;
    input  wire [3:0]                   east_in_time;
    input  wire                         east_in_core;
    output reg                          east_out_bright;
    output reg  [3:0]                   east_out_time;
    output reg                          east_out_core;
    input  wire                         chain_in_valid;
    input  wire [2:0]                   chain_in_index;
    input  wire [43:0]                  chain_in_sum;
    output wire                         chain_out_valid;
    output wire [2:0]                   chain_out_index;
    output wire [43:0]                  chain_out_sum;

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    // Cycles after the last beat of a row is at the feed pins. Every tile
    // runs the same schedule, so the halo needs no valid bits.
    localparam integer SNAPSHOT_CYCLE   = 3;
    localparam integer HALO_CYCLE       = 14;
    localparam integer CORE_CYCLE       = 15;
    localparam integer HALO_CORE_CYCLE  = 18;
    localparam integer SURVIVOR_CYCLE   = 19;

    // Cycles after the last beat of row 39, for the rows decided without
    // further input and for the chain
    localparam [5:0] FLUSH_CORE_CYCLE      = 6'd16;
    localparam [5:0] FLUSH_HALO_CORE_CYCLE = 6'd19;
    localparam [5:0] FLUSH_ROW38_CYCLE     = 6'd26;
    localparam [5:0] FLUSH_ROW39_CYCLE     = 6'd33;
    localparam [5:0] CHAIN_CYCLE           = 6'd46;
    localparam [5:0] EVENT_END_CYCLE       = 6'd57;

    localparam integer LAST_ROW_NUMBER = CAMERA_ROWS - 1;
    localparam [5:0]   LAST_ROW        = LAST_ROW_NUMBER[5:0];

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    reg                         in_valid;
    reg [SAMPLE_BITS*LANES-1:0] in_sample;
    reg [3:0]                   in_beat;
    reg [5:0]                   in_row;
    reg                         in_pad;
    reg                         in_cal_valid;
    reg [2:0]                   in_cal_column;
    reg [24:0]                  in_cal_word;
    reg [15:0]                  in_picture;
    reg [15:0]                  in_boundary;
    reg [2:0]                   in_neighbors;
    reg [3:0]                   in_window;
    reg [2:0]                   in_tile_index;
    reg                         in_credit;
    reg                         in_west_bright;
    reg [3:0]                   in_west_time;
    reg                         in_west_core;
    reg                         in_east_bright;
    reg [3:0]                   in_east_time;
    reg                         in_east_core;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid       <= 1'b0;
            in_sample      <= {(SAMPLE_BITS*LANES){1'b0}};
            in_beat        <= 4'd0;
            in_row         <= 6'd0;
            in_pad         <= 1'b0;
            in_cal_valid   <= 1'b0;
            in_cal_column  <= 3'd0;
            in_cal_word    <= 25'd0;
            in_picture     <= 16'd0;
            in_boundary    <= 16'd0;
            in_neighbors   <= 3'd0;
            in_window      <= 4'd0;
            in_tile_index  <= 3'd0;
            in_credit      <= 1'b0;
            in_west_bright <= 1'b0;
            in_west_time   <= 4'd0;
            in_west_core   <= 1'b0;
            in_east_bright <= 1'b0;
            in_east_time   <= 4'd0;
            in_east_core   <= 1'b0;
        end else begin
            in_valid       <= feed_valid;
            in_sample      <= feed_sample;
            in_beat        <= feed_beat;
            in_row         <= feed_row;
            in_pad         <= feed_pad;
            in_cal_valid   <= feed_cal_valid;
            in_cal_column  <= feed_cal_column;
            in_cal_word    <= feed_cal_word;
            in_picture     <= thr_picture;
            in_boundary    <= thr_boundary;
            in_neighbors   <= thr_neighbors;
            in_window      <= thr_window;
            in_tile_index  <= tile_index;
            in_credit      <= surv_credit;
            in_west_bright <= west_in_bright;
            in_west_time   <= west_in_time;
            in_west_core   <= west_in_core;
            in_east_bright <= east_in_bright;
            in_east_time   <= east_in_time;
            in_east_core   <= east_in_core;
        end
    end

    // ------------------------------------------------------------------------
    // Row framing
    // ------------------------------------------------------------------------

    // At three lanes a beat takes two feed cycles, slot 0 then slot 1.
    // The single-slot case assigns 0 instead of skipping the update, because
    // the slang front end of Yosys turns a variable that only its reset
    // assigns into an unknown.
    reg slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 1'b0;
        end else if (in_valid) begin
            slot <= (SLOTS > 1) ? ~slot : 1'b0;
        end
    end

    wire last_slot = (SLOTS == 1) | slot;
    wire row_start = in_valid & (in_beat == 4'd0) & ~slot;
    wire row_done  = in_valid & (in_beat == 4'd15) & last_slot;

    reg [SURVIVOR_CYCLE:2] row_step;
    reg [5:0]              done_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_step <= {(SURVIVOR_CYCLE-1){1'b0}};
            done_row <= 6'd0;
        end else begin
            row_step <= {row_step[SURVIVOR_CYCLE-1:2], row_done};
            if (row_done) begin
                done_row <= in_row;
            end
        end
    end

    // Event end sequence, counting cycles after the last beat of row 39
    reg [5:0] event_cycle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_cycle <= 6'd0;
        end else if (row_done && in_row == LAST_ROW) begin
            event_cycle <= 6'd2;
        end else if (event_cycle == EVENT_END_CYCLE) begin
            event_cycle <= 6'd0;
        end else if (event_cycle != 6'd0) begin
            event_cycle <= event_cycle + 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Thresholds of each event
    // ------------------------------------------------------------------------

    // Taken at the first beat of row 0, then passed along with the rows so
    // that rows 38 and 39 keep their values while the next event arrives
    reg [15:0] event_picture;
    reg [15:0] event_boundary;
    reg [2:0]  event_neighbors;
    reg [3:0]  event_window;
    reg [15:0] row_picture;
    reg [15:0] row_boundary;
    reg [2:0]  row_neighbors;
    reg [3:0]  row_window;
    reg [2:0]  cut_neighbors;
    reg [3:0]  cut_window;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_picture   <= 16'd0;
            event_boundary  <= 16'd0;
            event_neighbors <= 3'd0;
            event_window    <= 4'd0;
        end else if (row_start && in_row == 6'd0) begin
            event_picture   <= in_picture;
            event_boundary  <= in_boundary;
            event_neighbors <= in_neighbors;
            event_window    <= in_window;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_picture   <= 16'd0;
            row_boundary  <= 16'd0;
            row_neighbors <= 3'd0;
            row_window    <= 4'd0;
        end else if (row_done) begin
            row_picture   <= event_picture;
            row_boundary  <= event_boundary;
            row_neighbors <= event_neighbors;
            row_window    <= event_window;
        end
    end

    // ------------------------------------------------------------------------
    // Window and charge
    // ------------------------------------------------------------------------

    wire [(SAMPLE_BITS+2)*STRIPE_COLS-1:0] peak_sum;
    wire [TIME_BITS*STRIPE_COLS-1:0]       peak_time;
    wire [STRIPE_COLS-1:0]                 peak_disabled;

    hillas_window u_window (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .in_valid      (in_valid),
        .in_beat       (in_beat),
        .in_pad        (in_pad),
        .in_sample     (in_sample),
        .peak_sum      (peak_sum),
        .peak_time     (peak_time),
        .peak_disabled (peak_disabled)
    );

    wire        charge_valid;
    wire [1:0]  charge_slot;
    wire [2:0]  charge_column;
    wire [15:0] charge_value;
    wire [3:0]  charge_time;
    wire        charge_bright;
    wire        charge_picture;

    hillas_charge u_charge (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .cal_valid     (in_cal_valid),
        .cal_column    (in_cal_column),
        .cal_word      (in_cal_word),
        .row_done      (row_done),
        .snapshot      (row_step[SNAPSHOT_CYCLE]),
        .snapshot_slot (done_row[1:0]),
        .peak_sum      (peak_sum),
        .peak_time     (peak_time),
        .peak_disabled (peak_disabled),
        .boundary      (row_boundary),
        .picture       (row_picture),
        .out_valid     (charge_valid),
        .out_slot      (charge_slot),
        .out_column    (charge_column),
        .out_charge    (charge_value),
        .out_time      (charge_time),
        .out_bright    (charge_bright),
        .out_picture   (charge_picture)
    );

    // ------------------------------------------------------------------------
    // Cut steps
    // ------------------------------------------------------------------------

    reg [5:0] cut_row;
    reg       cut_pending;

    wire normal_core = row_step[CORE_CYCLE] & (done_row != 6'd0);
    wire flush_core  = (event_cycle == FLUSH_CORE_CYCLE);
    wire core_read   = normal_core | flush_core;
    wire [5:0] core_center = flush_core ? LAST_ROW : done_row - 6'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_row     <= 6'd0;
            cut_pending <= 1'b0;
        end else if (row_step[CORE_CYCLE]) begin
            cut_row     <= done_row;
            cut_pending <= normal_core;
        end
    end

    // The cut takes its thresholds a cycle before the core read, since the
    // read stage already forms the time ranges
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_neighbors <= 3'd0;
            cut_window    <= 4'd0;
        end else if (row_step[CORE_CYCLE-1] && done_row != 6'd0) begin
            cut_neighbors <= row_neighbors;
            cut_window    <= row_window;
        end
    end

    wire halo_write      = row_step[HALO_CYCLE];
    wire normal_halo     = row_step[HALO_CORE_CYCLE] & cut_pending;
    wire flush_halo      = (event_cycle == FLUSH_HALO_CORE_CYCLE);
    wire halo_core_write = normal_halo | flush_halo;
    wire [1:0] halo_core_slot = flush_halo ? LAST_ROW[1:0] : cut_row[1:0] - 2'd1;

    wire normal_survivor = row_step[SURVIVOR_CYCLE] & cut_pending & (cut_row >= 6'd2);
    wire flush_row38     = (event_cycle == FLUSH_ROW38_CYCLE);
    wire flush_row39     = (event_cycle == FLUSH_ROW39_CYCLE);
    wire survivor_read   = normal_survivor | flush_row38 | flush_row39;
    reg  [5:0] survivor_center;

    always @(*) begin
        if (flush_row39) begin
            survivor_center = LAST_ROW;
        end else if (flush_row38) begin
            survivor_center = LAST_ROW - 6'd1;
        end else begin
            survivor_center = cut_row - 6'd2;
        end
    end

    // ------------------------------------------------------------------------
    // Line buffer and cut
    // ------------------------------------------------------------------------

    wire [383:0] row_charge;
    wire [127:0] row_time;
    wire [31:0]  row_bright;
    wire [23:0]  row_picture_flags;
    wire [31:0]  row_core;

    wire        core_write;
    wire [1:0]  core_slot;
    wire [5:0]  core_flags;

    hillas_line_buffer u_line_buffer (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .charge_write     (charge_valid),
        .charge_slot      (charge_slot),
        .charge_column    (charge_column),
        .charge_value     (charge_value),
        .charge_time      (charge_time),
        .charge_bright    (charge_bright),
        .charge_picture   (charge_picture),
        .halo_write       (halo_write),
        .halo_slot        (done_row[1:0]),
        .halo_west_bright (in_west_bright),
        .halo_west_time   (in_west_time),
        .halo_east_bright (in_east_bright),
        .halo_east_time   (in_east_time),
        .core_write       (core_write),
        .core_slot        (core_slot),
        .core_flags       (core_flags),
        .halo_core_write  (halo_core_write),
        .halo_core_slot   (halo_core_slot),
        .halo_west_core   (in_west_core),
        .halo_east_core   (in_east_core),
        .row_charge       (row_charge),
        .row_time         (row_time),
        .row_bright       (row_bright),
        .row_picture      (row_picture_flags),
        .row_core         (row_core)
    );

    wire       decision;
    wire [5:0] decision_row;
    wire [5:0] decision_survive;
    wire [2:0] decision_count;

    hillas_cut u_cut (
        .clk              (clk),
        .rst_n            (rst_n),
        .neighbors        (cut_neighbors),
        .window           (cut_window),
        .row_time         (row_time),
        .row_bright       (row_bright),
        .row_picture      (row_picture_flags),
        .row_core         (row_core),
        .core_read        (core_read),
        .core_center      (core_center),
        .core_write       (core_write),
        .core_slot        (core_slot),
        .core_flags       (core_flags),
        .survivor_read    (survivor_read),
        .survivor_center  (survivor_center),
        .decision         (decision),
        .decision_row     (decision_row),
        .decision_survive (decision_survive),
        .decision_count   (decision_count)
    );

    // ------------------------------------------------------------------------
    // Halo outputs
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            west_out_bright <= 1'b0;
            west_out_time   <= 4'd0;
            east_out_bright <= 1'b0;
            east_out_time   <= 4'd0;
        end else if (charge_valid) begin
            if (charge_column == 3'd0) begin
                west_out_bright <= charge_bright;
                west_out_time   <= charge_time;
            end
            if (charge_column == 3'd5) begin
                east_out_bright <= charge_bright;
                east_out_time   <= charge_time;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            west_out_core <= 1'b0;
            east_out_core <= 1'b0;
        end else if (core_write) begin
            west_out_core <= core_flags[0];
            east_out_core <= core_flags[5];
        end
    end

    // ------------------------------------------------------------------------
    // Records, queue and moments
    // ------------------------------------------------------------------------

    wire [4:0] column_base = {in_tile_index, 2'b00} + {1'b0, in_tile_index, 1'b0};

    wire        record_valid;
    wire        record_end;
    wire [23:0] record_data;
    wire        record_survivor;
    wire [5:0]  record_row;
    wire [5:0]  record_column;

    hillas_serializer u_serializer (
        .clk              (clk),
        .rst_n            (rst_n),
        .column_base      (column_base),
        .decision         (decision),
        .decision_row     (decision_row),
        .decision_survive (decision_survive),
        .row_charge       (row_charge),
        .row_time         (row_time),
        .row_core         (row_core),
        .record_valid     (record_valid),
        .record_end       (record_end),
        .record_data      (record_data),
        .record_survivor  (record_survivor),
        .record_row       (record_row),
        .record_column    (record_column)
    );

    hillas_survivor_queue u_queue (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .column_base    (column_base),
        .write_valid    (record_valid),
        .write_end      (record_end),
        .write_data     (record_data),
        .row_start      (row_start),
        .decision       (decision),
        .decision_count (decision_count),
        .credit         (in_credit),
        .surv_valid     (surv_valid),
        .surv_end       (surv_end),
        .surv_data      (surv_data),
        .surv_room      (surv_room)
    );

    // Chain timing, identical in every tile: tile k adds its own sum of
    // index i in cycle CHAIN_CYCLE + 1 + k + i
    wire [5:0] chain_offset = event_cycle - CHAIN_CYCLE;
    wire [5:0] own_offset   = chain_offset - {3'd0, in_tile_index};
    wire       chain_window = (event_cycle >= CHAIN_CYCLE);
    wire       start_valid  = chain_window & (chain_offset < 6'd6);
    wire       own_load     = chain_window & (chain_offset >= {3'd0, in_tile_index}) & (own_offset < 6'd6);
    wire       moments_clear = own_load & (own_offset == 6'd5);

    wire [263:0] sums;

    hillas_moments u_moments (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (record_survivor),
        .in_charge (record_data[15:0]),
        .in_column (record_column),
        .in_row    (record_row),
        .clear     (moments_clear),
        .sums      (sums)
    );

    hillas_chain_link u_chain (
        .clk             (clk),
        .rst_n           (rst_n),
        .first_tile      (in_tile_index == 3'd0),
        .start_valid     (start_valid),
        .start_index     (chain_offset[2:0]),
        .chain_in_valid  (chain_in_valid),
        .chain_in_index  (chain_in_index),
        .chain_in_sum    (chain_in_sum),
        .own_load        (own_load),
        .own_index       (own_offset[2:0]),
        .sums            (sums),
        .chain_out_valid (chain_out_valid),
        .chain_out_index (chain_out_index),
        .chain_out_sum   (chain_out_sum)
    );

    assign scan_out = 2'b00;

endmodule
