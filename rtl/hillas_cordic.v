// ============================================================================
// hillas_cordic.v
// Vectoring CORDIC angle with operand normalization
// ============================================================================

module hillas_cordic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        x_negative,
    input  wire [84:0] x_magnitude,
    input  wire        y_negative,
    input  wire [84:0] y_magnitude,
    output wire        busy,
    output wire [20:0] angle      // signed, pi / 2^19 per LSB
);

    localparam [2:0] IDLE      = 3'd0;
    localparam [2:0] NORMALIZE = 3'd1;
    localparam [2:0] ROTATE    = 3'd2;
    localparam [2:0] SHIFT     = 3'd3;
    localparam [2:0] ADD       = 3'd4;

    // One bit a step, 61 steps take an 85-bit magnitude down to 24 bits
    localparam [5:0] NORMALIZE_STEPS = 6'd61;

    reg  [2:0]  state;
    reg  [5:0]  count;
    reg  [84:0] x_reg;
    reg  [84:0] y_reg;
    reg         x_sign;
    reg         y_sign;
    reg         x_guard;
    reg         x_sticky;
    reg         y_guard;
    reg         y_sticky;
    reg  [20:0] z_reg;
    reg  [27:0] x_addend;
    reg  [27:0] y_addend;
    reg         x_carry;
    reg         y_carry;
    reg  [20:0] z_addend;

    // ------------------------------------------------------------------------
    // Normalization to a 24-bit larger magnitude
    // ------------------------------------------------------------------------

    wire [84:23] either = x_reg[84:23] | y_reg[84:23];
    wire        shift_right = |either[84:24];
    wire        shift_left  = ~either[23];

    // ------------------------------------------------------------------------
    // Rounding and pre-rotation into the right half plane
    // ------------------------------------------------------------------------

    // A negative operand that rounds to zero counts as zero
    wire x_round = x_guard & (x_sticky | x_reg[0]);
    wire y_round = y_guard & (y_sticky | y_reg[0]);
    wire x_below = x_sign & ((x_reg[23:0] != 24'd0) | x_round);
    wire y_below = y_sign & ((y_reg[23:0] != 24'd0) | y_round);

    // x is never negative after the pre-rotation, and y is negated with its
    // rounding increment folded into the carry
    wire [27:0] x_source = x_below ? {4'd0, y_reg[23:0]} : {4'd0, x_reg[23:0]};
    wire        x_source_round = x_below ? y_round : x_round;
    wire [27:0] y_source = x_below ? {4'd0, x_reg[23:0]} : {4'd0, y_reg[23:0]};
    wire        y_source_round = x_below ? x_round : y_round;
    wire [27:0] x_start = x_source + {27'd0, x_source_round};
    wire [27:0] y_start = (y_source ^ {28{y_below}}) + {27'd0, y_source_round ^ y_below};

    // ------------------------------------------------------------------------
    // Micro-rotation with nearest-even shifted terms
    // ------------------------------------------------------------------------

    // The vector grows by at most 1.65 x sqrt(2) from 2^24, so x and y use
    // the lower 28 bits of the normalization registers

    wire        [3:0]  iteration = count[3:0];
    wire signed [27:0] x_value = x_reg[27:0];
    wire signed [27:0] y_value = y_reg[27:0];
    wire signed [27:0] x_shifted = x_value >>> iteration;
    wire signed [27:0] y_shifted = y_value >>> iteration;

    wire [27:0] dropped_mask = (28'd1 << iteration) - 28'd1;
    wire [27:0] sticky_mask = {1'b0, dropped_mask[27:1]};
    wire [27:0] guard_mask = dropped_mask ^ sticky_mask;
    wire        x_step_guard = |(x_reg[27:0] & guard_mask);
    wire        y_step_guard = |(y_reg[27:0] & guard_mask);
    wire        x_step_sticky = |(x_reg[27:0] & sticky_mask);
    wire        y_step_sticky = |(y_reg[27:0] & sticky_mask);
    wire        x_step_round = x_step_guard & (x_step_sticky | x_shifted[0]);
    wire        y_step_round = y_step_guard & (y_step_sticky | y_shifted[0]);

    wire        clockwise = ~y_reg[27];
    wire [27:0] x_next = x_reg[27:0] + x_addend + {27'd0, x_carry};
    wire [27:0] y_next = y_reg[27:0] + y_addend + {27'd0, y_carry};
    wire [20:0] z_next = z_reg + z_addend;

    reg [17:0] step_angle;

    always @* begin
        case (iteration)
            4'd0:    step_angle = 18'd131072;
            4'd1:    step_angle = 18'd77376;
            4'd2:    step_angle = 18'd40884;
            4'd3:    step_angle = 18'd20753;
            4'd4:    step_angle = 18'd10417;
            4'd5:    step_angle = 18'd5213;
            4'd6:    step_angle = 18'd2607;
            4'd7:    step_angle = 18'd1304;
            4'd8:    step_angle = 18'd652;
            4'd9:    step_angle = 18'd326;
            4'd10:   step_angle = 18'd163;
            4'd11:   step_angle = 18'd81;
            4'd12:   step_angle = 18'd41;
            4'd13:   step_angle = 18'd20;
            4'd14:   step_angle = 18'd10;
            default: step_angle = 18'd5;
        endcase
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Each micro-rotation takes two cycles. The signed, shifted and rounded
    // terms are registered first, so the adds start straight from flops.
    always @(posedge clk) begin
        x_addend <= clockwise ? y_shifted : ~y_shifted;
        x_carry  <= clockwise ? y_step_round : ~y_step_round;
        y_addend <= clockwise ? ~x_shifted : x_shifted;
        y_carry  <= clockwise ? ~x_step_round : x_step_round;
        z_addend <= clockwise ? {3'd0, step_angle} : (21'd0 - {3'd0, step_angle});
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state    <= IDLE;
            count    <= 6'd0;
            x_reg    <= 85'd0;
            y_reg    <= 85'd0;
            x_sign   <= 1'b0;
            y_sign   <= 1'b0;
            x_guard  <= 1'b0;
            x_sticky <= 1'b0;
            y_guard  <= 1'b0;
            y_sticky <= 1'b0;
            z_reg    <= 21'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        x_reg    <= x_magnitude;
                        y_reg    <= y_magnitude;
                        x_sign   <= x_negative;
                        y_sign   <= y_negative;
                        x_guard  <= 1'b0;
                        x_sticky <= 1'b0;
                        y_guard  <= 1'b0;
                        y_sticky <= 1'b0;
                        count    <= NORMALIZE_STEPS - 6'd1;
                        state    <= NORMALIZE;
                    end
                end
                NORMALIZE: begin
                    if (shift_right) begin
                        x_reg    <= {1'b0, x_reg[84:1]};
                        y_reg    <= {1'b0, y_reg[84:1]};
                        x_guard  <= x_reg[0];
                        y_guard  <= y_reg[0];
                        x_sticky <= x_sticky | x_guard;
                        y_sticky <= y_sticky | y_guard;
                    end else if (shift_left) begin
                        x_reg <= {x_reg[83:0], 1'b0};
                        y_reg <= {y_reg[83:0], 1'b0};
                    end
                    count <= count - 6'd1;
                    if (count == 6'd0) begin
                        state <= ROTATE;
                    end
                end
                ROTATE: begin
                    x_reg[27:0] <= x_start;
                    y_reg[27:0] <= y_start;
                    if (x_below) begin
                        z_reg <= y_below ? 21'h1C0000 : 21'h040000;
                    end else begin
                        z_reg <= 21'd0;
                    end
                    count <= 6'd0;
                    state <= SHIFT;
                end
                SHIFT: begin
                    state <= ADD;
                end
                default: begin
                    x_reg[27:0] <= x_next;
                    y_reg[27:0] <= y_next;
                    z_reg       <= z_next;
                    count       <= count + 6'd1;
                    if (count == 6'd15) begin
                        state <= IDLE;
                    end else begin
                        state <= SHIFT;
                    end
                end
            endcase
        end
    end

    assign busy  = (state != IDLE);
    assign angle = z_reg;

endmodule
