// ============================================================================
// hillas_charge.v
// Pedestal, gain multiply, rounding and saturation per pixel
// ============================================================================

module hillas_charge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        cal_valid,
    input  wire [2:0]  cal_column,
    input  wire [24:0] cal_word,
    input  wire        row_done,

    input  wire        snapshot,
    input  wire [1:0]  snapshot_slot,
    input  wire [83:0] peak_sum,
    input  wire [23:0] peak_time,
    input  wire [5:0]  peak_disabled,

    input  wire [15:0] boundary,
    input  wire [15:0] picture,

    output wire        out_valid,
    output wire [1:0]  out_slot,
    output wire [2:0]  out_column,
    output wire [15:0] out_charge,
    output wire [3:0]  out_time,
    output wire        out_bright,
    output wire        out_picture
);

    // ------------------------------------------------------------------------
    // Calibration banks
    // ------------------------------------------------------------------------

    // Words of the next row land in the other bank, so the finished row keeps
    // its calibration while the next row's words arrive.
    reg         write_bank;
    wire [24:0] bank_word [0:11];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= 1'b0;
        end else if (row_done) begin
            write_bank <= ~write_bank;
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 12; entry = entry + 1) begin : g_bank
            localparam integer BANK   = entry / 6;
            localparam integer COLUMN = entry % 6;

            wire       entry_clk;
            wire       entry_load;
            reg [24:0] word;

            assign entry_load = cal_valid & (write_bank == BANK[0]) & (cal_column == COLUMN[2:0]);

            hillas_clock_gate u_gate (
                .clk       (clk),
                .enable    (entry_load),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    word <= 25'd0;
                end else begin
                    word <= cal_word;
                end
            end

            assign bank_word[entry] = word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Row snapshot
    // ------------------------------------------------------------------------

    wire       snapshot_clk;
    reg [83:0] snap_sum;
    reg [23:0] snap_time;
    reg [5:0]  snap_disabled;
    reg [1:0]  snap_slot;

    hillas_clock_gate u_snapshot_gate (
        .clk       (clk),
        .enable    (snapshot),
        .scan_en   (scan_en),
        .gated_clk (snapshot_clk)
    );

    always @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_sum      <= 84'd0;
            snap_time     <= 24'd0;
            snap_disabled <= 6'd0;
            snap_slot     <= 2'd0;
        end else begin
            snap_sum      <= peak_sum;
            snap_time     <= peak_time;
            snap_disabled <= peak_disabled;
            snap_slot     <= snapshot_slot;
        end
    end

    // Column sequence
    reg       active;
    reg [2:0] column;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            column <= 3'd0;
        end else if (snapshot) begin
            active <= 1'b1;
            column <= 3'd0;
        end else if (active) begin
            active <= (column != 3'd5);
            column <= column + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pedestal subtraction
    // ------------------------------------------------------------------------

    wire [24:0] word      = bank_word[{1'b0, column} + (write_bank ? 4'd0 : 4'd6)];
    wire [13:0] peak      = snap_sum[column*14 +: 14];
    wire [3:0]  time_peak = snap_time[column*4 +: 4];
    wire        enabled   = word[24] & ~snap_disabled[column];
    wire [14:0] signal    = {1'b0, peak} - {1'b0, word[11:0], 2'b00};
    wire        positive  = enabled & ~signal[14];

    reg        stage1_valid;
    reg [1:0]  stage1_slot;
    reg [2:0]  stage1_column;
    reg [13:0] stage1_signal;
    reg [11:0] stage1_gain;
    reg [3:0]  stage1_time;
    reg        stage1_enabled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid   <= 1'b0;
            stage1_slot    <= 2'd0;
            stage1_column  <= 3'd0;
            stage1_signal  <= 14'd0;
            stage1_gain    <= 12'd0;
            stage1_time    <= 4'd0;
            stage1_enabled <= 1'b0;
        end else begin
            stage1_valid   <= active;
            stage1_slot    <= snap_slot;
            stage1_column  <= column;
            stage1_signal  <= positive ? signal[13:0] : 14'd0;
            stage1_gain    <= word[23:12];
            stage1_time    <= enabled ? time_peak : 4'd0;
            stage1_enabled <= enabled;
        end
    end

    // ------------------------------------------------------------------------
    // Gain multiply with rounding
    // ------------------------------------------------------------------------

    wire [25:0] product;

    hillas_pipe_multiplier #(
        .A_BITS (14),
        .B_BITS (12),
        .CHUNK  (4),
        .ROUND  (128)
    ) u_multiplier (
        .clk     (clk),
        .rst_n   (rst_n),
        .a       (stage1_signal),
        .b       (stage1_gain),
        .product (product)
    );

    reg [1:0] delay_valid;
    reg [3:0] delay_slot;
    reg [5:0] delay_column;
    reg [7:0] delay_time;
    reg [1:0] delay_enabled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid   <= 2'd0;
            delay_slot    <= 4'd0;
            delay_column  <= 6'd0;
            delay_time    <= 8'd0;
            delay_enabled <= 2'd0;
        end else begin
            delay_valid   <= {delay_valid[0], stage1_valid};
            delay_slot    <= {delay_slot[1:0], stage1_slot};
            delay_column  <= {delay_column[2:0], stage1_column};
            delay_time    <= {delay_time[3:0], stage1_time};
            delay_enabled <= {delay_enabled[0], stage1_enabled};
        end
    end

    // ------------------------------------------------------------------------
    // Saturation and thresholds
    // ------------------------------------------------------------------------

    // The low byte is dropped by the shift after rounding
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] rounded   = product;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        saturated = |rounded[25:24];
    wire [15:0] charge    = saturated ? 16'hFFFF : rounded[23:8];

    assign out_valid   = delay_valid[1];
    assign out_slot    = delay_slot[3:2];
    assign out_column  = delay_column[5:3];
    assign out_charge  = charge;
    assign out_time    = delay_time[7:4];
    assign out_bright  = delay_enabled[1] & (charge >= boundary);
    assign out_picture = delay_enabled[1] & (charge >= picture);

endmodule
