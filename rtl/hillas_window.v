// ============================================================================
// hillas_window.v
// Running four-sample sums and peak index per pixel
// ============================================================================

module hillas_window (
    clk,
    rst_n,
    scan_en,
    in_valid,
    in_beat,
    in_pad,
    in_sample,
    peak_sum,
    peak_time,
    peak_disabled
);

/* verilator lint_off UNUSEDPARAM */
`include "hillas_defs.vh"
/* verilator lint_on UNUSEDPARAM */

    localparam integer SUM_BITS = SAMPLE_BITS + 2;

    input  wire                              clk;
    input  wire                              rst_n;
    input  wire                              scan_en;
    input  wire                              in_valid;
    input  wire [3:0]                        in_beat;
    input  wire                              in_pad;
    input  wire [SAMPLE_BITS*LANES-1:0]      in_sample;
    output wire [SUM_BITS*STRIPE_COLS-1:0]   peak_sum;
    output wire [TIME_BITS*STRIPE_COLS-1:0]  peak_time;
    output wire [STRIPE_COLS-1:0]            peak_disabled;

    // Every lane keeps the state of its SLOTS pixels in a ring. The front
    // entry belongs to the slot in flight, so at a beat boundary entry s
    // holds the pixel of slot s.

    wire history_clk;
    wire peak_clk;

    // Stage 1 controls
    reg                       window_valid;
    reg                       window_first;
    reg                       window_take;
    reg  [TIME_BITS-1:0]      window_index;

    hillas_clock_gate u_history_gate (
        .clk       (clk),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (history_clk)
    );

    hillas_clock_gate u_peak_gate (
        .clk       (clk),
        .enable    (window_valid),
        .scan_en   (scan_en),
        .gated_clk (peak_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
            window_first <= 1'b0;
            window_take  <= 1'b0;
            window_index <= {TIME_BITS{1'b0}};
        end else begin
            window_valid <= in_valid;
            window_first <= (in_beat == 4'd3);
            window_take  <= (in_beat >= 4'd3);
            window_index <= in_beat - 4'd3;
        end
    end

    genvar lane;
    genvar slot;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam integer FRONT = 0;
            localparam integer BACK  = SLOTS - 1;

            reg  [SAMPLE_BITS-1:0] history1      [0:SLOTS-1];
            reg  [SAMPLE_BITS-1:0] history2      [0:SLOTS-1];
            reg  [SAMPLE_BITS-1:0] history3      [0:SLOTS-1];
            reg                    pad_seen      [0:SLOTS-1];
            reg  [SUM_BITS-1:0]    best_sum      [0:SLOTS-1];
            reg  [TIME_BITS-1:0]   best_index    [0:SLOTS-1];
            reg                    best_disabled [0:SLOTS-1];
            reg  [SUM_BITS-1:0]    window_sum;
            reg                    window_pad;

            wire [SAMPLE_BITS-1:0] sample;
            wire [SUM_BITS-1:0]    sum;
            wire                   pad_next;
            wire [SUM_BITS-1:0]    candidate;
            wire                   better;
            reg  [SUM_BITS-1:0]    best_next;
            reg  [TIME_BITS-1:0]   index_next;
            reg                    disabled_next;

            assign sample   = in_sample[lane*SAMPLE_BITS +: SAMPLE_BITS];
            assign sum      = {2'b00, sample} + {2'b00, history1[FRONT]}
                            + {2'b00, history2[FRONT]} + {2'b00, history3[FRONT]};
            assign pad_next = in_pad | ((in_beat != 4'd0) & pad_seen[FRONT]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    window_sum <= {SUM_BITS{1'b0}};
                    window_pad <= 1'b0;
                end else begin
                    window_sum <= sum;
                    window_pad <= pad_next;
                end
            end

            // History ring
            always @(posedge history_clk or negedge rst_n) begin : p_history
                integer s;
                if (!rst_n) begin
                    for (s = FRONT; s <= BACK; s = s + 1) begin
                        history1[s] <= {SAMPLE_BITS{1'b0}};
                        history2[s] <= {SAMPLE_BITS{1'b0}};
                        history3[s] <= {SAMPLE_BITS{1'b0}};
                        pad_seen[s] <= 1'b0;
                    end
                end else begin
                    for (s = FRONT; s < BACK; s = s + 1) begin
                        history1[s] <= history1[s+1];
                        history2[s] <= history2[s+1];
                        history3[s] <= history3[s+1];
                        pad_seen[s] <= pad_seen[s+1];
                    end
                    history1[BACK] <= sample;
                    history2[BACK] <= history1[FRONT];
                    history3[BACK] <= history2[FRONT];
                    pad_seen[BACK] <= pad_next;
                end
            end

            // Peak update, first index wins on ties
            assign candidate = window_sum;
            assign better    = candidate > best_sum[FRONT];

            always @(*) begin
                best_next     = best_sum[FRONT];
                index_next    = best_index[FRONT];
                disabled_next = best_disabled[FRONT];
                if (window_first) begin
                    best_next     = candidate;
                    index_next    = window_index;
                    disabled_next = window_pad;
                end else if (window_take) begin
                    disabled_next = best_disabled[FRONT] | window_pad;
                    if (better) begin
                        best_next  = candidate;
                        index_next = window_index;
                    end
                end
            end

            always @(posedge peak_clk or negedge rst_n) begin : p_peak
                integer s;
                if (!rst_n) begin
                    for (s = FRONT; s <= BACK; s = s + 1) begin
                        best_sum[s]      <= {SUM_BITS{1'b0}};
                        best_index[s]    <= {TIME_BITS{1'b0}};
                        best_disabled[s] <= 1'b0;
                    end
                end else begin
                    for (s = FRONT; s < BACK; s = s + 1) begin
                        best_sum[s]      <= best_sum[s+1];
                        best_index[s]    <= best_index[s+1];
                        best_disabled[s] <= best_disabled[s+1];
                    end
                    best_sum[BACK]      <= best_next;
                    best_index[BACK]    <= index_next;
                    best_disabled[BACK] <= disabled_next;
                end
            end

            for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
                localparam integer PIXEL = slot * LANES + lane;

                assign peak_sum[PIXEL*SUM_BITS +: SUM_BITS]    = best_sum[slot];
                assign peak_time[PIXEL*TIME_BITS +: TIME_BITS] = best_index[slot];
                assign peak_disabled[PIXEL]                    = best_disabled[slot];
            end
        end
    endgenerate

endmodule
