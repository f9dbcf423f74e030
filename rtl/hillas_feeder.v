// ============================================================================
// hillas_feeder.v
// Stripe input register, calibration reads and tile feed
// ============================================================================

module hillas_feeder #(
    parameter integer STRIPE = 0
) (
    clk,
    srst_n,
    wave_data,
    stripe_ready,
    beat_valid,
    beat_pad,
    beat_index,
    beat_row,
    cal_read,
    cal_address,
    cal_valid,
    cal_write,
    cal_stripe,
    cal_addr,
    cal_wdata,
    cal_done,
    cal_rdata,
    sram_request,
    sram_write,
    sram_address,
    sram_write_data,
    sram_read_data,
    sram_read_valid,
    feed_valid,
    feed_sample,
    feed_beat,
    feed_row,
    feed_pad,
    feed_cal_valid,
    feed_cal_column,
    feed_cal_word
);

    /* verilator lint_off UNUSEDPARAM */
    `include "hillas_defs.vh"
    /* verilator lint_on UNUSEDPARAM */

    input  wire                 clk;
    input  wire                 srst_n;

    input  wire [71:0]          wave_data;
    input  wire                 stripe_ready;

    input  wire                 beat_valid;
    input  wire                 beat_pad;
    input  wire [3:0]           beat_index;
    input  wire [5:0]           beat_row;
    input  wire                 cal_read;
    input  wire [7:0]           cal_address;

    input  wire                 cal_valid;
    input  wire                 cal_write;
    input  wire [2:0]           cal_stripe;
    input  wire [7:0]           cal_addr;
    input  wire [31:0]          cal_wdata;
    output wire                 cal_done;
    output wire [31:0]          cal_rdata;

    output wire                 sram_request;
    output wire                 sram_write;
    output wire [7:0]           sram_address;
    output wire [31:0]          sram_write_data;
    input  wire [31:0]          sram_read_data;
    input  wire                 sram_read_valid;

    output reg                  feed_valid;
    output reg  [12*LANES-1:0]  feed_sample;
    output reg  [3:0]           feed_beat;
    output reg  [5:0]           feed_row;
    output reg                  feed_pad;
    output reg                  feed_cal_valid;
    output reg  [2:0]           feed_cal_column;
    output reg  [24:0]          feed_cal_word;

    localparam integer SLOT_BITS = 12 * LANES;
    localparam [1:0]   LAST_SLOT = SLOTS[1:0] - 2'd1;
    localparam [2:0]   STRIPE_ID = STRIPE[2:0];

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    // Loads whenever this stripe's own wave_tready copy is high, so its enable
    // never crosses the strip. Cycles without wave_tvalid load data that no
    // beat uses. At three lanes the copy is low in every second-slot cycle, so
    // the beat is held for both slots.
    reg [71:0] input_data;

    always @(posedge clk) begin
        if (stripe_ready) begin
            input_data <= wave_data;
        end
    end

    // ------------------------------------------------------------------------
    // Slot sequencing
    // ------------------------------------------------------------------------
    // Beat, row and pad from the framer hold until its next beat, which comes
    // no earlier than the cycle after the last slot.
    reg [1:0] slot;
    reg       slot_busy;

    wire slot_valid = beat_valid || slot_busy;
    wire [1:0] slot_now = beat_valid ? 2'd0 : slot;
    wire slot_final = (slot_now == LAST_SLOT);

    always @(posedge clk) begin
        if (!srst_n) begin
            slot      <= 2'd0;
            slot_busy <= 1'b0;
        end else if (slot_valid && !slot_final) begin
            slot      <= slot_now + 2'd1;
            slot_busy <= 1'b1;
        end else begin
            slot      <= 2'd0;
            slot_busy <= 1'b0;
        end
    end

    wire [SLOT_BITS-1:0] slot_data = input_data[slot_now * SLOT_BITS +: SLOT_BITS];

    // ------------------------------------------------------------------------
    // Tile feed
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!srst_n) begin
            feed_valid <= 1'b0;
        end else begin
            feed_valid <= slot_valid;
        end
    end

    always @(posedge clk) begin
        if (slot_valid) begin
            feed_beat <= beat_index;
            feed_row  <= beat_row;
            feed_pad  <= beat_pad;
            if (beat_pad) begin
                feed_sample <= {SLOT_BITS{1'b0}};
            end else begin
                feed_sample <= slot_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Calibration SRAM arbitration
    // ------------------------------------------------------------------------
    // The framer's reads win every cycle they are present. A register access
    // goes in the next free cycle, once per request: access_open stays set
    // until the register file drops its request after cal_done.
    wire cal_request = cal_valid && (cal_stripe == STRIPE_ID);

    reg access_open;

    wire access_issue = cal_request && !access_open && !cal_read;

    always @(posedge clk) begin
        if (!srst_n) begin
            access_open <= 1'b0;
        end else begin
            access_open <= cal_request && (access_open || access_issue);
        end
    end

    assign sram_request    = cal_read || access_issue;
    assign sram_write      = !cal_read && cal_write;
    assign sram_address    = cal_read ? cal_address : cal_addr;
    assign sram_write_data = cal_wdata;

    // ------------------------------------------------------------------------
    // Access tracking
    // ------------------------------------------------------------------------
    // The wrapper returns read data three cycles after the request, so each
    // access is followed down a three-stage pipe of its owner and column.
    reg [2:0] feeder_stage;
    reg [2:0] access_stage;
    reg [2:0] column_stage_0;
    reg [2:0] column_stage_1;
    reg [2:0] column_stage_2;

    always @(posedge clk) begin
        if (!srst_n) begin
            feeder_stage <= 3'd0;
            access_stage <= 3'd0;
        end else begin
            feeder_stage <= {feeder_stage[1:0], cal_read};
            access_stage <= {access_stage[1:0], access_issue};
        end
    end

    always @(posedge clk) begin
        column_stage_0 <= beat_index[2:0];
        column_stage_1 <= column_stage_0;
        column_stage_2 <= column_stage_1;
    end

    // ------------------------------------------------------------------------
    // Calibration word to the tile
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!srst_n) begin
            feed_cal_valid <= 1'b0;
        end else begin
            feed_cal_valid <= feeder_stage[2] && sram_read_valid;
        end
    end

    always @(posedge clk) begin
        if (feeder_stage[2]) begin
            feed_cal_column <= column_stage_2;
            feed_cal_word   <= sram_read_data[24:0];
        end
    end

    // ------------------------------------------------------------------------
    // Register access completion
    // ------------------------------------------------------------------------
    // Read data is gated so that the top can OR the six stripes together.
    assign cal_done  = access_stage[2];
    assign cal_rdata = access_stage[2] ? sram_read_data : 32'd0;

endmodule
