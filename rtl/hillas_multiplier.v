// ============================================================================
// hillas_multiplier.v
// Digit-serial carry-save multiply-accumulate
// ============================================================================

module hillas_multiplier (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [71:0]  multiplicand,   // held by the caller while busy
    input  wire [71:0]  factor,         // held from the cycle after start
    input  wire [5:0]   digits,         // four-bit product digits to resolve
    input  wire         accumulate,
    input  wire         subtract,
    input  wire         triple_square,
    output wire         busy,
    output wire [143:0] product
);

    localparam [1:0] IDLE        = 2'd0;
    localparam [1:0] TRIPLE_LOW  = 2'd1;
    localparam [1:0] TRIPLE_HIGH = 2'd2;
    localparam [1:0] DIGITS      = 2'd3;

    reg  [1:0]   state;
    reg  [5:0]   digit_index;
    reg  [5:0]   digit_count;
    reg          add_product;
    reg          invert_product;
    reg          square_mode;
    reg  [73:0]  factor_shift;
    reg  [73:0]  triple;
    reg          triple_carry;
    reg  [71:0]  partial_sum;
    reg  [71:0]  partial_carry;
    reg  [1:0]   resolve_carry;
    reg  [143:0] product_reg;

    // ------------------------------------------------------------------------
    // Three times the multiplicand, in two halves
    // ------------------------------------------------------------------------

    wire [73:0] single_word = {2'b00, multiplicand};
    wire [73:0] double_word = {1'b0, multiplicand, 1'b0};
    wire        triple_upper = (state == TRIPLE_HIGH);
    wire [36:0] triple_single = triple_upper ? single_word[73:37] : single_word[36:0];
    wire [36:0] triple_double = triple_upper ? double_word[73:37] : double_word[36:0];
    wire [37:0] triple_sum = {1'b0, triple_single} + {1'b0, triple_double} + {37'd0, triple_upper & triple_carry};

    // ------------------------------------------------------------------------
    // Two radix-4 partial products per cycle
    // ------------------------------------------------------------------------

    reg [73:0] partial_low;
    reg [73:0] partial_high;

    always @* begin
        case (factor_shift[1:0])
            2'd0:    partial_low = 74'd0;
            2'd1:    partial_low = single_word;
            2'd2:    partial_low = double_word;
            default: partial_low = triple;
        endcase
        case (factor_shift[3:2])
            2'd0:    partial_high = 74'd0;
            2'd1:    partial_high = single_word;
            2'd2:    partial_high = double_word;
            default: partial_high = triple;
        endcase
    end

    // ------------------------------------------------------------------------
    // Carry-save compression
    // ------------------------------------------------------------------------

    // Each digit adds at most 15 times the multiplicand before the shift by
    // four, so the state stays below 2^72 and 76 columns hold every carry

    wire [75:0] row_sum   = {4'd0, partial_sum};
    wire [75:0] row_carry = {4'd0, partial_carry};
    wire [75:0] row_low   = {2'd0, partial_low};
    wire [75:0] row_high  = {partial_high, 2'd0};

    wire [75:0] first_sum   = row_sum ^ row_carry ^ row_low;
    wire [74:0] first_major = (row_sum[74:0] & row_carry[74:0]) | (row_sum[74:0] & row_low[74:0]) | (row_carry[74:0] & row_low[74:0]);
    wire [75:0] first_carry = {first_major, 1'b0};

    wire [75:0] second_sum   = first_sum ^ first_carry ^ row_high;
    wire [74:0] second_major = (first_sum[74:0] & first_carry[74:0]) | (first_sum[74:0] & row_high[74:0]) | (first_carry[74:0] & row_high[74:0]);
    wire [75:0] second_carry = {second_major, 1'b0};

    // ------------------------------------------------------------------------
    // Lowest digit resolved with the held product as addend
    // ------------------------------------------------------------------------

    wire [3:0] held_digit = product_reg[{digit_index, 2'b00} +: 4];
    wire [3:0] addend = add_product ? (held_digit ^ {4{invert_product}}) : 4'd0;
    wire [5:0] resolved = {2'd0, second_sum[3:0]} + {2'd0, second_carry[3:0]} + {2'd0, addend} + {4'd0, resolve_carry};

    wire last_digit = (digit_index == digit_count - 6'd1);

    // ------------------------------------------------------------------------
    // Factor digits and carry-save state
    // ------------------------------------------------------------------------

    // The state is cleared outside the digit cycles and the factor shifts
    // freely, so neither needs a hold path
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor_shift  <= 74'd0;
            partial_sum   <= 72'd0;
            partial_carry <= 72'd0;
        end else begin
            if (state == TRIPLE_HIGH) begin
                factor_shift <= square_mode ? {triple_sum[36:0], triple[36:0]} : {2'b00, factor};
            end else begin
                factor_shift <= {4'd0, factor_shift[73:4]};
            end
            if (state == DIGITS) begin
                partial_sum   <= second_sum[75:4];
                partial_carry <= second_carry[75:4];
            end else begin
                partial_sum   <= 72'd0;
                partial_carry <= 72'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            digit_index    <= 6'd0;
            digit_count    <= 6'd0;
            add_product    <= 1'b0;
            invert_product <= 1'b0;
            square_mode    <= 1'b0;
            triple         <= 74'd0;
            triple_carry   <= 1'b0;
            resolve_carry  <= 2'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state          <= TRIPLE_LOW;
                        digit_index    <= 6'd0;
                        digit_count    <= digits;
                        add_product    <= accumulate;
                        invert_product <= accumulate & subtract;
                        square_mode    <= triple_square;
                        resolve_carry  <= {1'b0, accumulate & subtract};
                    end
                end
                TRIPLE_LOW: begin
                    triple[36:0] <= triple_sum[36:0];
                    triple_carry <= triple_sum[37];
                    state        <= TRIPLE_HIGH;
                end
                TRIPLE_HIGH: begin
                    triple[73:37] <= triple_sum[36:0];
                    state         <= DIGITS;
                end
                default: begin
                    resolve_carry <= resolved[5:4];
                    digit_index   <= digit_index + 6'd1;
                    if (last_digit) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Product digits
    genvar digit;
    generate
        for (digit = 0; digit < 36; digit = digit + 1) begin : product_digit
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    product_reg[4 * digit + 3 : 4 * digit] <= 4'd0;
                end else if (state == DIGITS && digit_index == digit) begin
                    product_reg[4 * digit + 3 : 4 * digit] <= resolved[3:0];
                end
            end
        end
    endgenerate

    assign busy    = (state != IDLE);
    assign product = product_reg;

endmodule
