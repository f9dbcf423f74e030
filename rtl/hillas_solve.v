// ============================================================================
// hillas_solve.v
// Hillas parameters from the six moment sums
// ============================================================================

module hillas_solve (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    output wire        in_ready,
    // Moments other than Sq stay below 2^40 by the specification's limit
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [43:0] in_sq,
    input  wire [43:0] in_su,
    input  wire [43:0] in_sv,
    input  wire [43:0] in_suu,
    input  wire [43:0] in_svv,
    input  wire [43:0] in_suv,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [15:0] in_center_x,
    input  wire [15:0] in_center_y,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [31:0] out_size,
    output wire [15:0] out_cog_x,
    output wire [15:0] out_cog_y,
    output wire [15:0] out_length,
    output wire [15:0] out_width,
    output wire [15:0] out_psi,
    output wire [15:0] out_alpha,
    output wire        out_empty,
    output wire        out_axis_undefined,
    output wire        out_alpha_undefined
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam [71:0] K3        = 72'd113512;
    localparam [71:0] K3_DOUBLE = 72'd227024;

    // Unit latencies in cycles from the start cycle to a readable result
    localparam [9:0]   MULTIPLY_SETUP    = 10'd3;
    localparam [9:0]   CENTRAL_DIGITS    = 10'd17;
    localparam [9:0]   SQUARE_DIGITS     = 10'd35;
    localparam [9:0]   SV_K3_DIGITS      = 10'd15;
    localparam [9:0]   AXIS_Y_DIGITS     = 10'd22;
    localparam [9:0]   CENTRAL_LATENCY   = CENTRAL_DIGITS + MULTIPLY_SETUP;
    localparam [9:0]   SQUARE_LATENCY    = SQUARE_DIGITS + MULTIPLY_SETUP;
    localparam [9:0]   SV_K3_LATENCY     = SV_K3_DIGITS + MULTIPLY_SETUP;
    localparam [9:0]   AXIS_Y_LATENCY    = AXIS_Y_DIGITS + MULTIPLY_SETUP;
    localparam [9:0]   DIVIDE_LATENCY    = 10'd29;
    localparam [9:0]   LONG_LATENCY      = 10'd84;
    localparam [9:0]   ROOT_LATENCY      = 10'd143;
    localparam [9:0]   SHORT_LATENCY     = 10'd31;
    localparam [9:0]   CORDIC_LATENCY    = 10'd95;
    localparam [9:0]   WIDE_LATENCY      = 10'd2;

    // ------------------------------------------------------------------------
    // Schedule, in steps after the sums are taken
    // ------------------------------------------------------------------------

    // Every unit has a fixed latency, so each start is placed at a fixed step
    // and the result is read at a fixed later step. A unit is never started
    // while busy, which the unit testbench checks.

    // Multiplier
    localparam [9:0]   STEP_SU_SU        = 10'd0;
    localparam [9:0]   STEP_CUU          = STEP_SU_SU + CENTRAL_LATENCY;
    localparam [9:0]   STEP_SV_SV        = STEP_CUU + CENTRAL_LATENCY;
    localparam [9:0]   STEP_CVV          = STEP_SV_SV + CENTRAL_LATENCY;
    localparam [9:0]   STEP_SU_SV        = STEP_CVV + CENTRAL_LATENCY;
    localparam [9:0]   STEP_CUV          = STEP_SU_SV + CENTRAL_LATENCY;
    localparam [9:0]   STEP_E_SQUARE     = STEP_CUV + CENTRAL_LATENCY;
    localparam [9:0]   STEP_DISCRIMINANT = STEP_E_SQUARE + SQUARE_LATENCY;
    localparam [9:0]   STEP_SV_K3        = STEP_DISCRIMINANT + SQUARE_LATENCY;
    localparam [9:0]   STEP_AXIS_Y       = STEP_SV_K3 + SV_K3_LATENCY;

    // Central moments and their combinations
    localparam [9:0]   STEP_LOAD_CUU     = STEP_CUU + CENTRAL_LATENCY;
    localparam [9:0]   STEP_LOAD_CVV     = STEP_CVV + CENTRAL_LATENCY;
    localparam [9:0]   STEP_TRIPLE       = STEP_LOAD_CVV + 10'd1;
    localparam [9:0]   STEP_SUM          = STEP_TRIPLE + WIDE_LATENCY;
    localparam [9:0]   STEP_DIFFERENCE   = STEP_SUM + WIDE_LATENCY;
    localparam [9:0]   STEP_ABS_E        = STEP_DIFFERENCE + WIDE_LATENCY;
    localparam [9:0]   STEP_LOAD_CUV     = STEP_CUV + CENTRAL_LATENCY;
    localparam [9:0]   STEP_ABS_CUV      = STEP_LOAD_CUV + 10'd1;
    localparam [9:0]   STEP_AXIS_FLAG    = STEP_ABS_CUV + WIDE_LATENCY;

    // Discriminant root, then major and minor sums
    localparam [9:0]   STEP_ROOT         = STEP_SV_K3;
    localparam [9:0]   STEP_MAJOR        = STEP_ROOT + ROOT_LATENCY;
    localparam [9:0]   STEP_MINOR        = STEP_MAJOR + WIDE_LATENCY;
    localparam [9:0]   STEP_CLAMP        = STEP_MINOR + WIDE_LATENCY;

    // Divider and the two short roots
    localparam [9:0]   STEP_COG_X        = 10'd0;
    localparam [9:0]   STEP_COG_X_DONE   = STEP_COG_X + DIVIDE_LATENCY;
    localparam [9:0]   STEP_COG_Y        = STEP_AXIS_Y;
    localparam [9:0]   STEP_COG_Y_DONE   = STEP_COG_Y + DIVIDE_LATENCY;
    localparam [9:0]   STEP_LENGTH_DIV   = STEP_MINOR;
    localparam [9:0]   STEP_LENGTH_ROOT  = STEP_LENGTH_DIV + LONG_LATENCY;
    localparam [9:0]   STEP_LENGTH_DONE  = STEP_LENGTH_ROOT + SHORT_LATENCY;
    localparam [9:0]   STEP_WIDTH_DIV    = STEP_LENGTH_ROOT;
    localparam [9:0]   STEP_WIDTH_ROOT   = STEP_WIDTH_DIV + LONG_LATENCY;
    localparam [9:0]   STEP_WIDTH_DONE   = STEP_WIDTH_ROOT + SHORT_LATENCY;

    // CORDIC runs
    localparam [9:0]   STEP_AXIS         = STEP_AXIS_Y + AXIS_Y_LATENCY;
    localparam [9:0]   STEP_PSI          = STEP_AXIS + CORDIC_LATENCY;
    localparam [9:0]   STEP_DIRECTION    = STEP_PSI + 10'd1;
    localparam [9:0]   STEP_THETA        = STEP_DIRECTION + CORDIC_LATENCY;
    localparam [9:0]   STEP_ALPHA        = STEP_THETA + 10'd1;

    localparam [9:0]   STEP_DONE         = STEP_WIDTH_DONE;

    // Multiplicand sources
    localparam [2:0] SOURCE_SU         = 3'd0;
    localparam [2:0] SOURCE_SV         = 3'd1;
    localparam [2:0] SOURCE_SUU        = 3'd2;
    localparam [2:0] SOURCE_SVV        = 3'd3;
    localparam [2:0] SOURCE_SUV        = 3'd4;
    localparam [2:0] SOURCE_E          = 3'd5;
    localparam [2:0] SOURCE_CUV        = 3'd6;
    localparam [2:0] SOURCE_CUV_DOUBLE = 3'd7;

    // Factor sources
    localparam [2:0] FACTOR_SU        = 3'd0;
    localparam [2:0] FACTOR_SV        = 3'd1;
    localparam [2:0] FACTOR_SQ        = 3'd2;
    localparam [2:0] FACTOR_E         = 3'd3;
    localparam [2:0] FACTOR_K3        = 3'd4;
    localparam [2:0] FACTOR_K3_DOUBLE = 3'd5;

    // Wide operation targets
    localparam [1:0] TARGET_NONE  = 2'd0;
    localparam [1:0] TARGET_WORK0 = 2'd1;
    localparam [1:0] TARGET_WORK1 = 2'd2;
    localparam [1:0] TARGET_WORK2 = 2'd3;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    reg         alive;
    reg         running;
    reg  [9:0]  step;
    reg  [26:0] sq;
    reg  [39:0] su;
    reg  [39:0] sv;
    reg  [39:0] suu;
    reg  [39:0] svv;
    reg  [39:0] suv;
    reg  [15:0] center_x;
    reg  [15:0] center_y;
    reg  [71:0] work0;
    reg  [71:0] work1;
    reg  [71:0] work2;
    reg         wide_carry;
    reg         e_negative;
    reg         cuv_negative;
    reg  [2:0]  multiplicand_select;
    reg  [2:0]  factor_select;
    reg  [14:0] angle_difference;

    reg         result_valid;
    reg         empty;
    reg         axis_undefined;
    reg         alpha_undefined;
    reg  [15:0] cog_x;
    reg  [15:0] cog_y;
    reg  [15:0] length;
    reg  [15:0] width;
    reg  [15:0] psi;
    reg  [15:0] alpha;

    wire take = in_valid & in_ready;

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    reg          multiply_start;
    reg  [2:0]   factor_next;
    reg  [71:0]  multiply_factor;
    reg  [5:0]   multiply_digits;
    reg          multiply_accumulate;
    reg          multiply_subtract;
    reg          multiply_triple;
    reg  [2:0]   multiplicand_next;
    reg  [71:0]  multiplicand;
    // Busy flags are left for the unit testbench, which checks the schedule
    /* verilator lint_off UNUSEDSIGNAL */
    wire [143:0] product;
    wire         multiply_busy;
    wire         divide_busy;
    wire         root_busy;
    wire         cordic_busy;
    /* verilator lint_on UNUSEDSIGNAL */

    hillas_multiplier u_multiplier (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (multiply_start),
        .multiplicand  (multiplicand),
        .factor        (multiply_factor),
        .digits        (multiply_digits),
        .accumulate    (multiply_accumulate),
        .subtract      (multiply_subtract),
        .triple_square (multiply_triple),
        .busy          (multiply_busy),
        .product       (product)
    );

    reg          divide_start;
    reg          divide_two_stage;
    reg  [80:0]  dividend;
    reg          divide_sticky;
    wire [26:0]  quotient;

    hillas_divider u_divider (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (divide_start),
        .two_stage (divide_two_stage),
        .dividend  (dividend),
        .sticky    (divide_sticky),
        .divisor   (sq),
        .busy      (divide_busy),
        .quotient  (quotient)
    );

    reg          root_start;
    reg          root_short;
    wire [69:0]  root;
    wire         root_round_up;

    hillas_sqrt u_sqrt (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (root_start),
        .short_operand  (root_short),
        .radicand       (product[139:0]),
        .short_radicand ({1'b0, quotient}),
        .busy           (root_busy),
        .root           (root),
        .round_up       (root_round_up)
    );

    reg          cordic_start;
    reg          cordic_x_negative;
    reg  [84:0]  cordic_x_magnitude;
    reg          cordic_y_negative;
    reg  [84:0]  cordic_y_magnitude;
    wire [20:0]  angle;

    hillas_cordic u_cordic (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (cordic_start),
        .x_negative  (cordic_x_negative),
        .x_magnitude (cordic_x_magnitude),
        .y_negative  (cordic_y_negative),
        .y_magnitude (cordic_y_magnitude),
        .busy        (cordic_busy),
        .angle       (angle)
    );

    // ------------------------------------------------------------------------
    // Multiplier schedule
    // ------------------------------------------------------------------------

    always @* begin
        multiply_start      = 1'b0;
        factor_next         = factor_select;
        multiply_digits     = 6'd0;
        multiply_accumulate = 1'b0;
        multiply_subtract   = 1'b0;
        multiply_triple     = 1'b0;
        multiplicand_next   = multiplicand_select;
        if (running) begin
            case (step)
                STEP_SU_SU: begin
                    multiply_start    = 1'b1;
                    factor_next       = FACTOR_SU;
                    multiply_digits   = CENTRAL_DIGITS[5:0];
                    multiplicand_next = SOURCE_SU;
                end
                STEP_CUU: begin
                    multiply_start      = 1'b1;
                    factor_next         = FACTOR_SQ;
                    multiply_digits     = CENTRAL_DIGITS[5:0];
                    multiply_accumulate = 1'b1;
                    multiply_subtract   = 1'b1;
                    multiplicand_next   = SOURCE_SUU;
                end
                STEP_SV_SV: begin
                    multiply_start    = 1'b1;
                    factor_next       = FACTOR_SV;
                    multiply_digits   = CENTRAL_DIGITS[5:0];
                    multiplicand_next = SOURCE_SV;
                end
                STEP_CVV: begin
                    multiply_start      = 1'b1;
                    factor_next         = FACTOR_SQ;
                    multiply_digits     = CENTRAL_DIGITS[5:0];
                    multiply_accumulate = 1'b1;
                    multiply_subtract   = 1'b1;
                    multiplicand_next   = SOURCE_SVV;
                end
                STEP_SU_SV: begin
                    multiply_start    = 1'b1;
                    factor_next       = FACTOR_SV;
                    multiply_digits   = CENTRAL_DIGITS[5:0];
                    multiplicand_next = SOURCE_SU;
                end
                STEP_CUV: begin
                    multiply_start      = 1'b1;
                    factor_next         = FACTOR_SQ;
                    multiply_digits     = CENTRAL_DIGITS[5:0];
                    multiply_accumulate = 1'b1;
                    multiply_subtract   = 1'b1;
                    multiplicand_next   = SOURCE_SUV;
                end
                STEP_E_SQUARE: begin
                    multiply_start    = 1'b1;
                    factor_next       = FACTOR_E;
                    multiply_digits   = SQUARE_DIGITS[5:0];
                    multiplicand_next = SOURCE_E;
                end
                // 12 Cuv^2 as (2 Cuv) x (6 Cuv), added to the held square
                STEP_DISCRIMINANT: begin
                    multiply_start      = 1'b1;
                    multiply_digits     = SQUARE_DIGITS[5:0];
                    multiply_accumulate = 1'b1;
                    multiply_triple     = 1'b1;
                    multiplicand_next   = SOURCE_CUV_DOUBLE;
                end
                STEP_SV_K3: begin
                    multiply_start    = 1'b1;
                    factor_next       = FACTOR_K3;
                    multiply_digits   = SV_K3_DIGITS[5:0];
                    multiplicand_next = SOURCE_SV;
                end
                STEP_AXIS_Y: begin
                    multiply_start    = 1'b1;
                    factor_next       = FACTOR_K3_DOUBLE;
                    multiply_digits   = AXIS_Y_DIGITS[5:0];
                    multiplicand_next = SOURCE_CUV;
                end
                default: begin
                    multiply_start = 1'b0;
                end
            endcase
        end
    end

    always @* begin
        case (factor_select)
            FACTOR_SU:        multiply_factor = {32'd0, su};
            FACTOR_SV:        multiply_factor = {32'd0, sv};
            FACTOR_SQ:        multiply_factor = {45'd0, sq};
            FACTOR_E:         multiply_factor = work2;
            FACTOR_K3:        multiply_factor = K3;
            default:          multiply_factor = K3_DOUBLE;
        endcase
    end

    always @* begin
        case (multiplicand_select)
            SOURCE_SU:         multiplicand = {32'd0, su};
            SOURCE_SV:         multiplicand = {32'd0, sv};
            SOURCE_SUU:        multiplicand = {32'd0, suu};
            SOURCE_SVV:        multiplicand = {32'd0, svv};
            SOURCE_SUV:        multiplicand = {32'd0, suv};
            SOURCE_E:          multiplicand = work2;
            SOURCE_CUV:        multiplicand = work0;
            default:           multiplicand = {work0[70:0], 1'b0};
        endcase
    end

    // ------------------------------------------------------------------------
    // Divider schedule
    // ------------------------------------------------------------------------

    // The divisor is always Sq. Sq x 2^9 is divided as floor(floor(a / 2^9) / Sq)
    // with the dropped bits kept as sticky, and Sq^2 as two divisions by Sq.
    always @* begin
        divide_start     = 1'b0;
        divide_two_stage = 1'b0;
        dividend         = 81'd0;
        divide_sticky    = 1'b0;
        if (running) begin
            case (step)
                STEP_COG_X: begin
                    divide_start = 1'b1;
                    dividend     = {33'd0, su, 8'd0};
                end
                STEP_COG_Y: begin
                    divide_start  = 1'b1;
                    dividend      = {32'd0, product[56:8]};
                    divide_sticky = |product[7:0];
                end
                STEP_LENGTH_DIV, STEP_WIDTH_DIV: begin
                    divide_start     = 1'b1;
                    divide_two_stage = 1'b1;
                    dividend         = {work0[66:0], 14'd0};
                end
                default: begin
                    divide_start = 1'b0;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Square root schedule
    // ------------------------------------------------------------------------

    always @* begin
        root_start = 1'b0;
        root_short = 1'b0;
        if (running) begin
            case (step)
                STEP_ROOT: begin
                    root_start = 1'b1;
                end
                STEP_LENGTH_ROOT, STEP_WIDTH_ROOT: begin
                    root_start = 1'b1;
                    root_short = 1'b1;
                end
                default: begin
                    root_start = 1'b0;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // CORDIC schedule
    // ------------------------------------------------------------------------

    wire [16:0] offset_x = {1'b0, cog_x} - {1'b0, center_x};
    wire [16:0] offset_y = {1'b0, cog_y} - {1'b0, center_y};
    wire [16:0] offset_x_magnitude = offset_x[16] ? (17'd0 - offset_x) : offset_x;
    wire [16:0] offset_y_magnitude = offset_y[16] ? (17'd0 - offset_y) : offset_y;
    wire        on_center = (offset_x == 17'd0) && (offset_y == 17'd0);

    always @* begin
        cordic_start       = 1'b0;
        cordic_x_negative  = 1'b0;
        cordic_x_magnitude = 85'd0;
        cordic_y_negative  = 1'b0;
        cordic_y_magnitude = 85'd0;
        if (running) begin
            case (step)
                STEP_AXIS: begin
                    cordic_start       = 1'b1;
                    cordic_x_negative  = e_negative;
                    cordic_x_magnitude = {work2[68:0], 16'd0};
                    cordic_y_negative  = cuv_negative;
                    cordic_y_magnitude = product[84:0];
                end
                STEP_DIRECTION: begin
                    cordic_start       = 1'b1;
                    cordic_x_negative  = offset_x[16];
                    cordic_x_magnitude = {68'd0, offset_x_magnitude};
                    cordic_y_negative  = offset_y[16];
                    cordic_y_magnitude = {68'd0, offset_y_magnitude};
                end
                default: begin
                    cordic_start = 1'b0;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Wide add in two 36-bit halves
    // ------------------------------------------------------------------------

    reg  [71:0] wide_a;
    reg  [71:0] wide_b;
    reg         wide_invert;
    reg         wide_carry_in;
    reg         wide_high;
    reg  [1:0]  wide_target;

    wire [71:0] root_word = {2'b00, root};

    always @* begin
        wide_a        = 72'd0;
        wide_b        = 72'd0;
        wide_invert   = 1'b0;
        wide_carry_in = 1'b0;
        wide_high     = 1'b0;
        wide_target   = TARGET_NONE;
        if (running) begin
            if (step == STEP_TRIPLE || step == STEP_TRIPLE + 10'd1) begin
                wide_a      = work1;
                wide_b      = {work1[70:0], 1'b0};
                wide_high   = (step == STEP_TRIPLE + 10'd1);
                wide_target = TARGET_WORK2;
            end else if (step == STEP_SUM || step == STEP_SUM + 10'd1) begin
                wide_a      = work0;
                wide_b      = work2;
                wide_high   = (step == STEP_SUM + 10'd1);
                wide_target = TARGET_WORK1;
            end else if (step == STEP_DIFFERENCE || step == STEP_DIFFERENCE + 10'd1) begin
                wide_a        = work0;
                wide_b        = work2;
                wide_invert   = 1'b1;
                wide_carry_in = 1'b1;
                wide_high     = (step == STEP_DIFFERENCE + 10'd1);
                wide_target   = TARGET_WORK2;
            end else if (step == STEP_ABS_E || step == STEP_ABS_E + 10'd1) begin
                wide_b        = work2;
                wide_invert   = work2[71];
                wide_carry_in = work2[71];
                wide_high     = (step == STEP_ABS_E + 10'd1);
                wide_target   = TARGET_WORK2;
            end else if (step == STEP_ABS_CUV || step == STEP_ABS_CUV + 10'd1) begin
                wide_b        = work0;
                wide_invert   = work0[71];
                wide_carry_in = work0[71];
                wide_high     = (step == STEP_ABS_CUV + 10'd1);
                wide_target   = TARGET_WORK0;
            end else if (step == STEP_MAJOR || step == STEP_MAJOR + 10'd1) begin
                wide_a        = work1;
                wide_b        = root_word;
                wide_carry_in = root_round_up;
                wide_high     = (step == STEP_MAJOR + 10'd1);
                wide_target   = TARGET_WORK0;
            end else if (step == STEP_MINOR || step == STEP_MINOR + 10'd1) begin
                wide_a        = work1;
                wide_b        = root_word;
                wide_invert   = 1'b1;
                wide_carry_in = ~root_round_up;
                wide_high     = (step == STEP_MINOR + 10'd1);
                wide_target   = TARGET_WORK0;
            end
        end
    end

    // One 36-bit adder serves the lower half, then the upper half. The lower
    // half is written first and the upper cycle reads only upper source bits,
    // so a target may also be an unshifted source, but never a shifted one.
    wire [71:0] wide_operand = wide_b ^ {72{wide_invert}};
    wire [35:0] wide_a_half = wide_high ? wide_a[71:36] : wide_a[35:0];
    wire [35:0] wide_b_half = wide_high ? wide_operand[71:36] : wide_operand[35:0];
    wire        wide_carry_half = wide_high ? wide_carry : wide_carry_in;
    wire [36:0] wide_sum = {1'b0, wide_a_half} + {1'b0, wide_b_half} + {36'd0, wide_carry_half};

    // ------------------------------------------------------------------------
    // Orientation and alpha rounding
    // ------------------------------------------------------------------------

    // Both wraps by 2^15 only flip bit 15, because |psi| stays below 2^15
    wire [15:0] psi_floor = angle[20:5];
    wire        psi_up = angle[4] & ((|angle[3:0]) | angle[5]);
    wire [15:0] psi_rounded = psi_floor + {15'd0, psi_up};
    wire        psi_over = ~psi_rounded[15] && (psi_rounded > 16'd16384);
    wire        psi_under = psi_rounded[15] && (psi_rounded <= 16'hC000);
    wire [15:0] psi_wrapped = {psi_rounded[15] ^ (psi_over | psi_under), psi_rounded[14:0]};

    wire        theta_up = angle[3] & ((|angle[2:0]) | angle[4]);
    wire [14:0] theta_low = angle[18:4] + {14'd0, theta_up};
    wire [14:0] alpha_folded = (angle_difference <= 15'd16384) ? angle_difference : (15'd0 - angle_difference);

    // ------------------------------------------------------------------------
    // Sequence and datapath registers
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alive               <= 1'b0;
            running             <= 1'b0;
            step                <= 10'd0;
            sq                  <= 27'd0;
            su                  <= 40'd0;
            sv                  <= 40'd0;
            suu                 <= 40'd0;
            svv                 <= 40'd0;
            suv                 <= 40'd0;
            center_x            <= 16'd0;
            center_y            <= 16'd0;
            work0               <= 72'd0;
            work1               <= 72'd0;
            work2               <= 72'd0;
            wide_carry          <= 1'b0;
            e_negative          <= 1'b0;
            cuv_negative        <= 1'b0;
            multiplicand_select <= SOURCE_SU;
            factor_select       <= FACTOR_SU;
            angle_difference    <= 15'd0;
            result_valid        <= 1'b0;
            empty               <= 1'b0;
            axis_undefined      <= 1'b0;
            alpha_undefined     <= 1'b0;
            cog_x               <= 16'd0;
            cog_y               <= 16'd0;
            length              <= 16'd0;
            width               <= 16'd0;
            psi                 <= 16'd0;
            alpha               <= 16'd0;
        end else begin
            alive               <= 1'b1;
            multiplicand_select <= multiplicand_next;
            factor_select       <= factor_next;

            // Handshakes
            if (take) begin
                running  <= 1'b1;
                step     <= 10'd0;
                sq       <= in_sq[26:0];
                su       <= in_su[39:0];
                sv       <= in_sv[39:0];
                suu      <= in_suu[39:0];
                svv      <= in_svv[39:0];
                suv      <= in_suv[39:0];
                center_x <= in_center_x;
                center_y <= in_center_y;
                empty    <= (in_sq == 44'd0);
            end else if (running) begin
                step <= step + 10'd1;
            end
            if (result_valid && out_ready) begin
                result_valid <= 1'b0;
            end

            // Wide add halves
            if (wide_target != TARGET_NONE) begin
                if (wide_high) begin
                    case (wide_target)
                        TARGET_WORK0: work0[71:36] <= wide_sum[35:0];
                        TARGET_WORK1: work1[71:36] <= wide_sum[35:0];
                        default:      work2[71:36] <= wide_sum[35:0];
                    endcase
                end else begin
                    wide_carry <= wide_sum[36];
                    case (wide_target)
                        TARGET_WORK0: work0[35:0] <= wide_sum[35:0];
                        TARGET_WORK1: work1[35:0] <= wide_sum[35:0];
                        default:      work2[35:0] <= wide_sum[35:0];
                    endcase
                end
            end

            if (running) begin
                // Central moments from the multiplier
                if (step == STEP_LOAD_CUU || step == STEP_LOAD_CUV) begin
                    work0 <= {{4{product[67]}}, product[67:0]};
                end
                if (step == STEP_LOAD_CVV) begin
                    work1 <= {{4{product[67]}}, product[67:0]};
                end
                if (step == STEP_ABS_E) begin
                    e_negative <= work2[71];
                end
                if (step == STEP_ABS_CUV) begin
                    cuv_negative <= work0[71];
                end
                if (step == STEP_AXIS_FLAG) begin
                    axis_undefined <= (work2 == 72'd0) && (work0 == 72'd0);
                end
                if (step == STEP_CLAMP && work0[71]) begin
                    work0 <= 72'd0;
                end

                // Results
                if (step == STEP_COG_X_DONE) begin
                    cog_x <= quotient[15:0];
                end
                if (step == STEP_COG_Y_DONE) begin
                    cog_y <= quotient[15:0];
                end
                if (step == STEP_PSI) begin
                    psi <= axis_undefined ? 16'd0 : psi_wrapped;
                end
                if (step == STEP_DIRECTION) begin
                    alpha_undefined <= axis_undefined | on_center;
                end
                if (step == STEP_THETA) begin
                    angle_difference <= theta_low - psi[14:0];
                end
                if (step == STEP_ALPHA) begin
                    alpha <= alpha_undefined ? 16'd0 : {1'b0, alpha_folded};
                end
                if (step == STEP_LENGTH_DONE) begin
                    length <= root[15:0] + {15'd0, root_round_up};
                end
                if (step == STEP_WIDTH_DONE) begin
                    width <= root[15:0] + {15'd0, root_round_up};
                end

                // Finish, with every field of an empty event cleared
                if (step == STEP_DONE) begin
                    running      <= 1'b0;
                    result_valid <= 1'b1;
                    if (empty) begin
                        cog_x           <= 16'd0;
                        cog_y           <= 16'd0;
                        length          <= 16'd0;
                        width           <= 16'd0;
                        psi             <= 16'd0;
                        alpha           <= 16'd0;
                        axis_undefined  <= 1'b1;
                        alpha_undefined <= 1'b1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    // No sums are taken while in reset
    assign in_ready            = alive & ~running & ~result_valid;
    assign out_valid           = result_valid;
    assign out_size            = {5'd0, sq};
    assign out_cog_x           = cog_x;
    assign out_cog_y           = cog_y;
    assign out_length          = length;
    assign out_width           = width;
    assign out_psi             = psi;
    assign out_alpha           = alpha;
    assign out_empty           = empty;
    assign out_axis_undefined  = axis_undefined;
    assign out_alpha_undefined = alpha_undefined;

endmodule
