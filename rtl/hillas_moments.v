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
    // Survivor register
    // ------------------------------------------------------------------------

    wire [6:0] u = {in_column, in_row[0]};
    wire [5:0] v = in_row;

    reg        survivor_valid;
    reg [15:0] survivor_charge;
    reg [6:0]  survivor_u;
    reg [5:0]  survivor_v;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            survivor_valid  <= 1'b0;
            survivor_charge <= 16'd0;
            survivor_u      <= 7'd0;
            survivor_v      <= 6'd0;
        end else begin
            survivor_valid <= in_valid;
            if (in_valid) begin
                survivor_charge <= in_charge;
                survivor_u      <= u;
                survivor_v      <= v;
            end
        end
    end

    // ------------------------------------------------------------------------
    // First step: q u and q v
    // ------------------------------------------------------------------------

    wire [22:0] product_u;
    wire [21:0] product_v;

    hillas_pipe_multiplier #(.A_BITS(16), .B_BITS(7), .CHUNK(4), .ROUND(0)) u_mult_u (
        .clk(clk), .rst_n(rst_n), .a(survivor_charge), .b(survivor_u), .product(product_u)
    );

    hillas_pipe_multiplier #(.A_BITS(16), .B_BITS(6), .CHUNK(4), .ROUND(0)) u_mult_v (
        .clk(clk), .rst_n(rst_n), .a(survivor_charge), .b(survivor_v), .product(product_v)
    );

    // Coordinates delayed two cycles
    reg [6:0] u_delay1;
    reg [6:0] u_delay2;
    reg [5:0] v_delay1;
    reg [5:0] v_delay2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u_delay1 <= 7'd0;
            u_delay2 <= 7'd0;
            v_delay1 <= 6'd0;
            v_delay2 <= 6'd0;
        end else begin
            u_delay1 <= survivor_u;
            u_delay2 <= u_delay1;
            v_delay1 <= survivor_v;
            v_delay2 <= v_delay1;
        end
    end

    // ------------------------------------------------------------------------
    // Second step: q u^2, q v^2 and q u v
    // ------------------------------------------------------------------------

    // q u^2 < 2^29, q u v < 2^28 and q v^2 < 2^27, so the top bit of each
    // product is always zero and is left unused.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [29:0] product_uu;
    wire [28:0] product_uv;
    wire [27:0] product_vv;
    /* verilator lint_on UNUSEDSIGNAL */

    hillas_pipe_multiplier #(.A_BITS(23), .B_BITS(7), .CHUNK(4), .ROUND(0)) u_mult_uu (
        .clk(clk), .rst_n(rst_n), .a(product_u), .b(u_delay2), .product(product_uu)
    );

    hillas_pipe_multiplier #(.A_BITS(23), .B_BITS(6), .CHUNK(4), .ROUND(0)) u_mult_uv (
        .clk(clk), .rst_n(rst_n), .a(product_u), .b(v_delay2), .product(product_uv)
    );

    hillas_pipe_multiplier #(.A_BITS(22), .B_BITS(6), .CHUNK(4), .ROUND(0)) u_mult_vv (
        .clk(clk), .rst_n(rst_n), .a(product_v), .b(v_delay2), .product(product_vv)
    );

    reg [3:0]  product_valid;
    reg [15:0] charge_delay1;
    reg [15:0] charge_delay2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 4'd0;
            charge_delay1 <= 16'd0;
            charge_delay2 <= 16'd0;
        end else begin
            product_valid <= {product_valid[2:0], survivor_valid};
            charge_delay1 <= survivor_charge;
            charge_delay2 <= charge_delay1;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    // Each sum is kept as two 22-bit halves. The carry out of the low half is
    // registered and enters the high half one cycle later, so a sum is exact
    // two cycles after its last addend. Suu, Svv and Suv add two cycles after
    // the other sums and are exact in cycle 48, one cycle before the chain
    // first reads them.
    wire [28:0] addend [0:5];

    assign addend[0] = {13'd0, charge_delay2};
    assign addend[1] = {6'd0, product_u};
    assign addend[2] = {7'd0, product_v};
    assign addend[3] = product_uu[28:0];
    assign addend[4] = {2'd0, product_vv[26:0]};
    assign addend[5] = {1'd0, product_uv[27:0]};

    wire add_first  = product_valid[1];
    wire add_second = product_valid[3];

    // The clear leaves the multipliers alone, because they are empty by then.
    // An event's last product is added in cycle 46 and the clear comes in
    // cycle 51 to 56, depending on the tile. The next event's first survivor
    // arrives in cycle 70 at the earliest.

    genvar m;
    generate
        for (m = 0; m < 6; m = m + 1) begin : g_sum
            wire        sum_clk;
            reg  [21:0] low;
            reg  [21:0] high;
            reg         carry;

            wire        add_now = (m < 3) ? add_first : add_second;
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
