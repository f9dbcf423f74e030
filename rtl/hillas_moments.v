// ============================================================================
// hillas_moments.v
// Six exact charge moments with split accumulators
// ============================================================================

module hillas_moments (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [15:0]  in_charge,
    input  wire [5:0]   in_column,
    input  wire [5:0]   in_row,

    input  wire         clear,
    output wire [263:0] sums
);

    // ------------------------------------------------------------------------
    // Lattice coordinates and their products
    // ------------------------------------------------------------------------

    wire [6:0] u = {in_column, in_row[0]};
    wire [5:0] v = in_row;

    reg        square_valid;
    reg [15:0] square_charge;
    reg [6:0]  square_u;
    reg [5:0]  square_v;
    reg [12:0] square_uu;
    reg [10:0] square_vv;
    reg [11:0] square_uv;

    // u is at most 71 and v at most 39
    wire [12:0] uu_full = {6'd0, u} * {6'd0, u};
    wire [10:0] vv_full = {5'd0, v} * {5'd0, v};
    wire [11:0] uv_full = {5'd0, u} * {6'd0, v};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid  <= 1'b0;
            square_charge <= 16'd0;
            square_u      <= 7'd0;
            square_v      <= 6'd0;
            square_uu     <= 13'd0;
            square_vv     <= 11'd0;
            square_uv     <= 12'd0;
        end else begin
            square_valid <= in_valid;
            if (in_valid) begin
                square_charge <= in_charge;
                square_u      <= u;
                square_v      <= v;
                square_uu     <= uu_full;
                square_vv     <= vv_full;
                square_uv     <= uv_full;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Charge products
    // ------------------------------------------------------------------------

    wire [22:0] product_u;
    wire [21:0] product_v;
    wire [28:0] product_uu;
    wire [26:0] product_vv;
    wire [27:0] product_uv;

    hillas_pipe_multiplier #(.A_BITS(16), .B_BITS(7),  .CHUNK(4), .ROUND(0)) u_mult_u (
        .clk(clk), .rst_n(rst_n), .a(square_charge), .b(square_u),  .product(product_u)
    );

    hillas_pipe_multiplier #(.A_BITS(16), .B_BITS(6),  .CHUNK(4), .ROUND(0)) u_mult_v (
        .clk(clk), .rst_n(rst_n), .a(square_charge), .b(square_v),  .product(product_v)
    );

    hillas_pipe_multiplier #(.A_BITS(16), .B_BITS(13), .CHUNK(4), .ROUND(0)) u_mult_uu (
        .clk(clk), .rst_n(rst_n), .a(square_charge), .b(square_uu), .product(product_uu)
    );

    hillas_pipe_multiplier #(.A_BITS(16), .B_BITS(11), .CHUNK(4), .ROUND(0)) u_mult_vv (
        .clk(clk), .rst_n(rst_n), .a(square_charge), .b(square_vv), .product(product_vv)
    );

    hillas_pipe_multiplier #(.A_BITS(16), .B_BITS(12), .CHUNK(4), .ROUND(0)) u_mult_uv (
        .clk(clk), .rst_n(rst_n), .a(square_charge), .b(square_uv), .product(product_uv)
    );

    reg [1:0]  product_valid;
    reg [15:0] charge_delay1;
    reg [15:0] charge_delay2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 2'd0;
            charge_delay1 <= 16'd0;
            charge_delay2 <= 16'd0;
        end else begin
            product_valid <= {product_valid[0], square_valid};
            charge_delay1 <= square_charge;
            charge_delay2 <= charge_delay1;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    // Each sum is kept as two 22-bit halves. The carry out of the low half is
    // registered and enters the high half one cycle later, so a sum is exact
    // two cycles after its last addend.
    wire [28:0] addend [0:5];

    assign addend[0] = {13'd0, charge_delay2};
    assign addend[1] = {6'd0, product_u};
    assign addend[2] = {7'd0, product_v};
    assign addend[3] = product_uu;
    assign addend[4] = {2'd0, product_vv};
    assign addend[5] = {1'd0, product_uv};

    wire add_now = product_valid[1];

    genvar m;
    generate
        for (m = 0; m < 6; m = m + 1) begin : g_sum
            wire        sum_clk;
            reg  [21:0] low;
            reg  [21:0] high;
            reg         carry;

            wire [28:0] value   = add_now ? addend[m] : 29'd0;
            wire [22:0] low_sum = {1'b0, low} + {1'b0, value[21:0]};

            hillas_clock_gate u_gate (
                .clk       (clk),
                .enable    (add_now | carry | clear),
                .scan_en   (scan_en),
                .gated_clk (sum_clk)
            );

            always @(posedge sum_clk or negedge rst_n) begin
                if (!rst_n) begin
                    low   <= 22'd0;
                    high  <= 22'd0;
                    carry <= 1'b0;
                end else if (clear) begin
                    low   <= 22'd0;
                    high  <= 22'd0;
                    carry <= 1'b0;
                end else begin
                    low   <= low_sum[21:0];
                    carry <= low_sum[22];
                    high  <= high + {15'd0, value[28:22]} + {21'd0, carry};
                end
            end

            assign sums[m*44 +: 44] = {high, low};
        end
    endgenerate

endmodule
