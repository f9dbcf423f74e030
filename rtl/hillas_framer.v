// ============================================================================
// hillas_framer.v
// Input accept, event framing and admission
// ============================================================================

module hillas_framer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_srst_n,

    input  wire        wave_tvalid,
    input  wire        wave_tlast,
    output wire        wave_tready,
    output wire [5:0]  stripe_ready,

    output reg         beat_valid,
    output reg         beat_pad,
    output reg  [3:0]  beat_index,
    output reg  [5:0]  beat_row,
    output reg         cal_read,
    output reg  [7:0]  cal_address,

    input  wire [5:0]  surv_room,
    input  wire        record_taken,
    input  wire [1:0]  half_released,

    input  wire [15:0] picture,
    input  wire [15:0] boundary,
    input  wire [2:0]  neighbors,
    input  wire [3:0]  window,
    output reg  [15:0] thr_picture,
    output reg  [15:0] thr_boundary,
    output reg  [2:0]  thr_neighbors,
    output reg  [3:0]  thr_window,

    output reg         event_info_valid,
    output reg  [15:0] event_info_number,
    output reg         event_info_early_tlast,
    output reg         event_info_missing_tlast,
    output reg         status_framing_set
);

    /* verilator lint_off UNUSEDPARAM */
    `include "hillas_defs.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam [1:0] MODE_RUN     = 2'd0;
    localparam [1:0] MODE_PAD     = 2'd1;
    localparam [1:0] MODE_DISCARD = 2'd2;

    localparam       MULTI_SLOT   = (SLOTS > 1);
    localparam [3:0] LAST_BEAT    = ROW_BEATS[3:0] - 4'd1;
    localparam [5:0] LAST_ROW     = CAMERA_ROWS[5:0] - 6'd1;
    localparam [3:0] CAL_BEATS    = STRIPE_COLS[3:0];

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    reg  [1:0]  mode;
    reg  [3:0]  beat;
    reg  [5:0]  row;
    reg         slot_hold;
    reg  [15:0] event_number;
    reg  [1:0]  outstanding;
    reg  [1:0]  half_busy;
    reg         room;
    reg         taken;
    reg  [1:0]  released;
    reg         ready;

    reg         port_ready;
    reg  [5:0]  stripe_ready_copy;

    assign wave_tready  = port_ready;
    assign stripe_ready = stripe_ready_copy;

    // ------------------------------------------------------------------------
    // Position and issue
    // ------------------------------------------------------------------------
    wire in_run      = (mode == MODE_RUN);
    wire in_pad      = (mode == MODE_PAD);
    wire in_discard  = (mode == MODE_DISCARD);

    wire row_start   = (beat == 4'd0);
    wire event_start = row_start && (row == 6'd0);
    wire event_last  = (beat == LAST_BEAT) && (row == LAST_ROW);

    wire accept      = wave_tvalid && ready;
    wire run_accept  = accept && in_run;
    wire pad_issue   = in_pad && !slot_hold && (!row_start || room);
    wire issue       = run_accept || pad_issue;

    wire admit       = run_accept && event_start;
    wire event_end   = issue && event_last;
    wire early_end   = run_accept && wave_tlast && !event_last;
    wire missing_end = run_accept && !wave_tlast && event_last;
    wire discard_end = accept && in_discard && wave_tlast;

    // ------------------------------------------------------------------------
    // Next wave_tready
    // ------------------------------------------------------------------------
    // Three candidates are formed from registers only and the stream pins pick
    // one at the end, so wave_tvalid and wave_tlast pass through two mux levels
    // on their way to the eight ready registers.
    wire slots_free    = (outstanding != 2'd3);
    wire start_pending = room && slots_free && !half_busy[event_number[0]];
    wire start_after   = room && slots_free && !half_busy[~event_number[0]];

    reg ready_none;
    reg ready_last;
    reg ready_more;

    always @(*) begin
        if (in_discard) begin
            ready_none = 1'b1;
        end else if (in_pad) begin
            ready_none = event_end && !MULTI_SLOT && start_after;
        end else if (event_start) begin
            ready_none = start_pending;
        end else if (row_start) begin
            ready_none = room;
        end else begin
            ready_none = 1'b1;
        end
    end

    always @(*) begin
        if (in_discard) begin
            ready_last = start_pending;
        end else if (event_last) begin
            ready_last = !MULTI_SLOT && start_after;
        end else begin
            ready_last = 1'b0;
        end
    end

    always @(*) begin
        if (in_discard) begin
            ready_more = 1'b1;
        end else if (MULTI_SLOT) begin
            ready_more = 1'b0;
        end else if (event_last) begin
            ready_more = 1'b1;
        end else if (beat == LAST_BEAT) begin
            ready_more = room;
        end else begin
            ready_more = 1'b1;
        end
    end

    wire ready_accept = wave_tlast ? ready_last : ready_more;
    wire ready_next   = core_srst_n && (accept ? ready_accept : ready_none);

    // ------------------------------------------------------------------------
    // Ready registers and registered inputs
    // ------------------------------------------------------------------------
    // One wave_tready register for the framer, one for the port and one per
    // stripe, each placed beside its loads. They share a D input, so keep on
    // each process stops synthesis from merging them back into one long net.
    (* keep = "true" *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= ready_next;
        end
    end

    (* keep = "true" *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_ready <= 1'b0;
        end else begin
            port_ready <= ready_next;
        end
    end

    genvar stripe;
    generate
        for (stripe = 0; stripe < TILES; stripe = stripe + 1) begin : stripe_copy
            (* keep = "true" *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stripe_ready_copy[stripe] <= 1'b0;
                end else begin
                    stripe_ready_copy[stripe] <= ready_next;
                end
            end
        end
    endgenerate

    // surv_room, record_taken and half_released are registered here because
    // they come from the far ends of the strip. The delay only makes admission
    // more cautious.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            room     <= 1'b0;
            taken    <= 1'b0;
            released <= 2'd0;
        end else begin
            room     <= &surv_room;
            taken    <= record_taken;
            released <= half_released;
        end
    end

    // ------------------------------------------------------------------------
    // Beat position and mode
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode      <= MODE_RUN;
            beat      <= 4'd0;
            row       <= 6'd0;
            slot_hold <= 1'b0;
        end else begin
            slot_hold <= MULTI_SLOT && issue;

            if (issue) begin
                if (beat == LAST_BEAT) begin
                    beat <= 4'd0;
                    if (event_last) begin
                        row <= 6'd0;
                    end else begin
                        row <= row + 6'd1;
                    end
                end else begin
                    beat <= beat + 4'd1;
                end
            end

            case (mode)
                MODE_RUN: begin
                    if (early_end) begin
                        mode <= MODE_PAD;
                    end else if (missing_end) begin
                        mode <= MODE_DISCARD;
                    end
                end
                MODE_PAD: begin
                    if (event_end) begin
                        mode <= MODE_RUN;
                    end
                end
                default: begin
                    if (discard_end) begin
                        mode <= MODE_RUN;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Beat broadcast to the feeders
    // ------------------------------------------------------------------------
    wire [7:0] row_base = {row, 2'b00} + {1'b0, row, 1'b0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid  <= 1'b0;
            beat_pad    <= 1'b0;
            beat_index  <= 4'd0;
            beat_row    <= 6'd0;
            cal_read    <= 1'b0;
            cal_address <= 8'd0;
        end else begin
            beat_valid <= issue;
            cal_read   <= issue && (beat < CAL_BEATS);
            if (issue) begin
                beat_pad    <= in_pad;
                beat_index  <= beat;
                beat_row    <= row;
                cal_address <= row_base + {4'd0, beat};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 2'd0;
            half_busy   <= 2'd0;
        end else begin
            if (admit && !taken) begin
                outstanding <= outstanding + 2'd1;
            end else if (taken && !admit) begin
                outstanding <= outstanding - 2'd1;
            end

            if (admit && !event_number[0]) begin
                half_busy[0] <= 1'b1;
            end else if (released[0]) begin
                half_busy[0] <= 1'b0;
            end

            if (admit && event_number[0]) begin
                half_busy[1] <= 1'b1;
            end else if (released[1]) begin
                half_busy[1] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Thresholds of the event
    // ------------------------------------------------------------------------
    // Sampled as the first beat goes out to the feeders, so the new values
    // reach the tile pins in the same cycle as that beat's feed_valid.
    wire first_broadcast = beat_valid && (beat_index == 4'd0) && (beat_row == 6'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            thr_picture   <= 16'd0;
            thr_boundary  <= 16'd0;
            thr_neighbors <= 3'd0;
            thr_window    <= 4'd0;
        end else if (first_broadcast) begin
            thr_picture   <= picture;
            thr_boundary  <= boundary;
            thr_neighbors <= neighbors;
            thr_window    <= window;
        end
    end

    // ------------------------------------------------------------------------
    // Event end and framing status
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_number             <= 16'd0;
            event_info_valid         <= 1'b0;
            event_info_number        <= 16'd0;
            event_info_early_tlast   <= 1'b0;
            event_info_missing_tlast <= 1'b0;
            status_framing_set       <= 1'b0;
        end else begin
            event_info_valid   <= event_end;
            status_framing_set <= early_end || missing_end;
            if (event_end) begin
                event_number             <= event_number + 16'd1;
                event_info_number        <= event_number;
                event_info_early_tlast   <= in_pad;
                event_info_missing_tlast <= missing_end;
            end
        end
    end

endmodule
