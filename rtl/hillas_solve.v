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
    localparam [9:0]   WIDE_LATENCY      = 10'd3;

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
    reg  [71:0]  multiply_factor;
    reg  [5:0]   multiply_digits;
    reg          multiply_accumulate;
    reg          multiply_subtract;
    reg          multiply_triple;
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
    reg          divide_cog_x;
    reg          divide_cog_y;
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
    reg          cordic_axis;
    reg          cordic_direction;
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
    // Schedule decode, one step ahead
    // ------------------------------------------------------------------------

    // Every control is decoded from the next step and registered, so the wide
    // operand muxes and unit starts see flop outputs instead of a compare of
    // the step counter in front of their adders.
    wire [9:0] step_ahead    = take ? 10'd0 : step + 10'd1;
    wire       running_ahead = take | running;

    // The next step is passed in, so that no front end takes these for
    // constant functions
    function automatic reaches (input [9:0] next_step, input next_running, input [9:0] target);
        begin
            reaches = next_running && (next_step == target);
        end
    endfunction

    function automatic spans (input [9:0] next_step, input next_running, input [9:0] first);
        begin
            spans = reaches(next_step, next_running, first)
                  | reaches(next_step, next_running, first + 10'd1)
                  | reaches(next_step, next_running, first + 10'd2);
        end
    endfunction

    function automatic starts_part (input [9:0] next_step, input next_running, input [9:0] part);
        begin
            starts_part = reaches(next_step, next_running, STEP_TRIPLE + part)
                        | reaches(next_step, next_running, STEP_SUM + part)
                        | reaches(next_step, next_running, STEP_DIFFERENCE + part)
                        | reaches(next_step, next_running, STEP_ABS_E + part)
                        | reaches(next_step, next_running, STEP_ABS_CUV + part)
                        | reaches(next_step, next_running, STEP_MAJOR + part)
                        | reaches(next_step, next_running, STEP_MINOR + part);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Multiplier schedule
    // ------------------------------------------------------------------------

    reg          start_ahead;
    reg  [2:0]   factor_ahead;
    reg  [5:0]   digits_ahead;
    reg          accumulate_ahead;
    reg          subtract_ahead;
    reg          triple_ahead;
    reg  [7:0]   source_ahead;
    reg  [7:0]   multiplicand_source;

    always @* begin
        start_ahead      = 1'b0;
        factor_ahead     = factor_select;
        digits_ahead     = 6'd0;
        accumulate_ahead = 1'b0;
        subtract_ahead   = 1'b0;
        triple_ahead     = 1'b0;
        source_ahead     = 8'd0;
        if (running_ahead) begin
            case (step_ahead)
                STEP_SU_SU: begin
                    start_ahead                 = 1'b1;
                    factor_ahead                = FACTOR_SU;
                    digits_ahead                = CENTRAL_DIGITS[5:0];
                    source_ahead[SOURCE_SU]     = 1'b1;
                end
                STEP_CUU: begin
                    start_ahead                 = 1'b1;
                    factor_ahead                = FACTOR_SQ;
                    digits_ahead                = CENTRAL_DIGITS[5:0];
                    accumulate_ahead            = 1'b1;
                    subtract_ahead              = 1'b1;
                    source_ahead[SOURCE_SUU]    = 1'b1;
                end
                STEP_SV_SV: begin
                    start_ahead                 = 1'b1;
                    factor_ahead                = FACTOR_SV;
                    digits_ahead                = CENTRAL_DIGITS[5:0];
                    source_ahead[SOURCE_SV]     = 1'b1;
                end
                STEP_CVV: begin
                    start_ahead                 = 1'b1;
                    factor_ahead                = FACTOR_SQ;
                    digits_ahead                = CENTRAL_DIGITS[5:0];
                    accumulate_ahead            = 1'b1;
                    subtract_ahead              = 1'b1;
                    source_ahead[SOURCE_SVV]    = 1'b1;
                end
                STEP_SU_SV: begin
                    start_ahead                 = 1'b1;
                    factor_ahead                = FACTOR_SV;
                    digits_ahead                = CENTRAL_DIGITS[5:0];
                    source_ahead[SOURCE_SU]     = 1'b1;
                end
                STEP_CUV: begin
                    start_ahead                 = 1'b1;
                    factor_ahead                = FACTOR_SQ;
                    digits_ahead                = CENTRAL_DIGITS[5:0];
                    accumulate_ahead            = 1'b1;
                    subtract_ahead              = 1'b1;
                    source_ahead[SOURCE_SUV]    = 1'b1;
                end
                STEP_E_SQUARE: begin
                    start_ahead                 = 1'b1;
                    factor_ahead                = FACTOR_E;
                    digits_ahead                = SQUARE_DIGITS[5:0];
                    source_ahead[SOURCE_E]      = 1'b1;
                end
                // 12 Cuv^2 as (2 Cuv) x (6 Cuv), added to the held square
                STEP_DISCRIMINANT: begin
                    start_ahead                     = 1'b1;
                    digits_ahead                    = SQUARE_DIGITS[5:0];
                    accumulate_ahead                = 1'b1;
                    triple_ahead                    = 1'b1;
                    source_ahead[SOURCE_CUV_DOUBLE] = 1'b1;
                end
                STEP_SV_K3: begin
                    start_ahead                 = 1'b1;
                    factor_ahead                = FACTOR_K3;
                    digits_ahead                = SV_K3_DIGITS[5:0];
                    source_ahead[SOURCE_SV]     = 1'b1;
                end
                STEP_AXIS_Y: begin
                    start_ahead                 = 1'b1;
                    factor_ahead                = FACTOR_K3_DOUBLE;
                    digits_ahead                = AXIS_Y_DIGITS[5:0];
                    source_ahead[SOURCE_CUV]    = 1'b1;
                end
                default: begin
                    start_ahead = 1'b0;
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

    // The multiplicand is taken into a register in the start cycle, because
    // the multiplier reads it from the next cycle on and its sources hold
    // until the product is read
    wire [71:0] multiplicand_selected =
          ({72{multiplicand_source[SOURCE_SU]}}         & {32'd0, su})
        | ({72{multiplicand_source[SOURCE_SV]}}         & {32'd0, sv})
        | ({72{multiplicand_source[SOURCE_SUU]}}        & {32'd0, suu})
        | ({72{multiplicand_source[SOURCE_SVV]}}        & {32'd0, svv})
        | ({72{multiplicand_source[SOURCE_SUV]}}        & {32'd0, suv})
        | ({72{multiplicand_source[SOURCE_E]}}          & work2)
        | ({72{multiplicand_source[SOURCE_CUV]}}        & work0)
        | ({72{multiplicand_source[SOURCE_CUV_DOUBLE]}} & {work0[70:0], 1'b0});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_start      <= 1'b0;
            factor_select       <= FACTOR_SU;
            multiply_digits     <= 6'd0;
            multiply_accumulate <= 1'b0;
            multiply_subtract   <= 1'b0;
            multiply_triple     <= 1'b0;
            multiplicand_source <= 8'd0;
            multiplicand        <= 72'd0;
        end else begin
            multiply_start      <= start_ahead;
            factor_select       <= factor_ahead;
            multiply_digits     <= digits_ahead;
            multiply_accumulate <= accumulate_ahead;
            multiply_subtract   <= subtract_ahead;
            multiply_triple     <= triple_ahead;
            multiplicand_source <= source_ahead;
            if (multiply_start) begin
                multiplicand <= multiplicand_selected;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Divider schedule
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_start     <= 1'b0;
            divide_cog_x     <= 1'b0;
            divide_cog_y     <= 1'b0;
            divide_two_stage <= 1'b0;
        end else begin
            divide_start     <= reaches(step_ahead, running_ahead, STEP_COG_X)
                              | reaches(step_ahead, running_ahead, STEP_COG_Y)
                              | reaches(step_ahead, running_ahead, STEP_LENGTH_DIV)
                              | reaches(step_ahead, running_ahead, STEP_WIDTH_DIV);
            divide_cog_x     <= reaches(step_ahead, running_ahead, STEP_COG_X);
            divide_cog_y     <= reaches(step_ahead, running_ahead, STEP_COG_Y);
            divide_two_stage <= reaches(step_ahead, running_ahead, STEP_LENGTH_DIV)
                              | reaches(step_ahead, running_ahead, STEP_WIDTH_DIV);
        end
    end

    // The divisor is always Sq. Sq x 2^9 is divided as floor(floor(a / 2^9) / Sq)
    // with the dropped bits kept as sticky, and Sq^2 as two divisions by Sq.
    always @* begin
        dividend      = 81'd0;
        divide_sticky = 1'b0;
        if (divide_cog_x) begin
            dividend = {33'd0, su, 8'd0};
        end
        if (divide_cog_y) begin
            dividend      = {32'd0, product[56:8]};
            divide_sticky = |product[7:0];
        end
        if (divide_two_stage) begin
            dividend = {work0[66:0], 14'd0};
        end
    end

    // ------------------------------------------------------------------------
    // Square root schedule
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_start <= 1'b0;
            root_short <= 1'b0;
        end else begin
            root_start <= reaches(step_ahead, running_ahead, STEP_ROOT)
                        | reaches(step_ahead, running_ahead, STEP_LENGTH_ROOT)
                        | reaches(step_ahead, running_ahead, STEP_WIDTH_ROOT);
            root_short <= reaches(step_ahead, running_ahead, STEP_LENGTH_ROOT)
                        | reaches(step_ahead, running_ahead, STEP_WIDTH_ROOT);
        end
    end

    // ------------------------------------------------------------------------
    // CORDIC schedule
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cordic_start     <= 1'b0;
            cordic_axis      <= 1'b0;
            cordic_direction <= 1'b0;
        end else begin
            cordic_start     <= reaches(step_ahead, running_ahead, STEP_AXIS)
                              | reaches(step_ahead, running_ahead, STEP_DIRECTION);
            cordic_axis      <= reaches(step_ahead, running_ahead, STEP_AXIS);
            cordic_direction <= reaches(step_ahead, running_ahead, STEP_DIRECTION);
        end
    end

    wire [16:0] offset_x = {1'b0, cog_x} - {1'b0, center_x};
    wire [16:0] offset_y = {1'b0, cog_y} - {1'b0, center_y};
    wire [16:0] offset_x_magnitude = offset_x[16] ? (17'd0 - offset_x) : offset_x;
    wire [16:0] offset_y_magnitude = offset_y[16] ? (17'd0 - offset_y) : offset_y;
    wire        on_center = (offset_x == 17'd0) && (offset_y == 17'd0);

    always @* begin
        cordic_x_negative  = 1'b0;
        cordic_x_magnitude = 85'd0;
        cordic_y_negative  = 1'b0;
        cordic_y_magnitude = 85'd0;
        if (cordic_axis) begin
            cordic_x_negative  = e_negative;
            cordic_x_magnitude = {work2[68:0], 16'd0};
            cordic_y_negative  = cuv_negative;
            cordic_y_magnitude = product[84:0];
        end
        if (cordic_direction) begin
            cordic_x_negative  = offset_x[16];
            cordic_x_magnitude = {68'd0, offset_x_magnitude};
            cordic_y_negative  = offset_y[16];
            cordic_y_magnitude = {68'd0, offset_y_magnitude};
        end
    end

    // ------------------------------------------------------------------------
    // Wide add in three 24-bit parts
    // ------------------------------------------------------------------------

    // Each operation holds its flag for all three parts
    reg         wide_triple;
    reg         wide_sum_op;
    reg         wide_difference;
    reg         wide_abs_e;
    reg         wide_abs_cuv;
    reg         wide_major;
    reg         wide_minor;
    reg         wide_first;
    reg         wide_second;
    reg         wide_third;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wide_triple     <= 1'b0;
            wide_sum_op     <= 1'b0;
            wide_difference <= 1'b0;
            wide_abs_e      <= 1'b0;
            wide_abs_cuv    <= 1'b0;
            wide_major      <= 1'b0;
            wide_minor      <= 1'b0;
            wide_first      <= 1'b0;
            wide_second     <= 1'b0;
            wide_third      <= 1'b0;
        end else begin
            wide_triple     <= spans(step_ahead, running_ahead, STEP_TRIPLE);
            wide_sum_op     <= spans(step_ahead, running_ahead, STEP_SUM);
            wide_difference <= spans(step_ahead, running_ahead, STEP_DIFFERENCE);
            wide_abs_e      <= spans(step_ahead, running_ahead, STEP_ABS_E);
            wide_abs_cuv    <= spans(step_ahead, running_ahead, STEP_ABS_CUV);
            wide_major      <= spans(step_ahead, running_ahead, STEP_MAJOR);
            wide_minor      <= spans(step_ahead, running_ahead, STEP_MINOR);
            wide_first      <= starts_part(step_ahead, running_ahead, 10'd0);
            wide_second     <= starts_part(step_ahead, running_ahead, 10'd1);
            wide_third      <= starts_part(step_ahead, running_ahead, 10'd2);
        end
    end

    wire [71:0] root_word = {2'b00, root};

    wire        wide_to_work0 = wide_abs_cuv | wide_major | wide_minor;
    wire        wide_to_work1 = wide_sum_op;
    wire        wide_to_work2 = wide_triple | wide_difference | wide_abs_e;
    wire        e_invert      = wide_abs_e & work2[71];
    wire        cuv_invert    = wide_abs_cuv & work0[71];

    wire [71:0] wide_a = ({72{wide_triple | wide_major | wide_minor}} & work1)
                       | ({72{wide_sum_op | wide_difference}} & work0);
    wire [71:0] wide_b = ({72{wide_triple}} & {work1[70:0], 1'b0})
                       | ({72{wide_sum_op | wide_difference | wide_abs_e}} & work2)
                       | ({72{wide_abs_cuv}} & work0)
                       | ({72{wide_major | wide_minor}} & root_word);
    wire        wide_invert   = wide_difference | wide_minor | e_invert | cuv_invert;
    wire        wide_carry_in = wide_difference | e_invert | cuv_invert
                              | (wide_major & root_round_up) | (wide_minor & ~root_round_up);

    // One 24-bit adder serves the three parts from the lowest up. Each part
    // reads only its own bits of the sources and is written before the next,
    // so a target may also be an unshifted source, but never a shifted one.
    wire [71:0] wide_operand = wide_b ^ {72{wide_invert}};
    wire [23:0] wide_a_part = ({24{wide_first}}  & wide_a[23:0])
                            | ({24{wide_second}} & wide_a[47:24])
                            | ({24{wide_third}}  & wide_a[71:48]);
    wire [23:0] wide_b_part = ({24{wide_first}}  & wide_operand[23:0])
                            | ({24{wide_second}} & wide_operand[47:24])
                            | ({24{wide_third}}  & wide_operand[71:48]);
    wire        wide_carry_part = wide_first ? wide_carry_in : wide_carry;
    wire [24:0] wide_sum = {1'b0, wide_a_part} + {1'b0, wide_b_part} + {24'd0, wide_carry_part};

    // ------------------------------------------------------------------------
    // Step flags for the datapath registers
    // ------------------------------------------------------------------------

    reg at_load_work0;
    reg at_load_work1;
    reg at_axis_flag;
    reg at_clamp;
    reg at_cog_x_done;
    reg at_cog_y_done;
    reg at_psi;
    reg at_theta;
    reg at_alpha;
    reg at_length_done;
    reg at_width_done;
    reg at_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            at_load_work0  <= 1'b0;
            at_load_work1  <= 1'b0;
            at_axis_flag   <= 1'b0;
            at_clamp       <= 1'b0;
            at_cog_x_done  <= 1'b0;
            at_cog_y_done  <= 1'b0;
            at_psi         <= 1'b0;
            at_theta       <= 1'b0;
            at_alpha       <= 1'b0;
            at_length_done <= 1'b0;
            at_width_done  <= 1'b0;
            at_done        <= 1'b0;
        end else begin
            at_load_work0  <= reaches(step_ahead, running_ahead, STEP_LOAD_CUU)
                            | reaches(step_ahead, running_ahead, STEP_LOAD_CUV);
            at_load_work1  <= reaches(step_ahead, running_ahead, STEP_LOAD_CVV);
            at_axis_flag   <= reaches(step_ahead, running_ahead, STEP_AXIS_FLAG);
            at_clamp       <= reaches(step_ahead, running_ahead, STEP_CLAMP);
            at_cog_x_done  <= reaches(step_ahead, running_ahead, STEP_COG_X_DONE);
            at_cog_y_done  <= reaches(step_ahead, running_ahead, STEP_COG_Y_DONE);
            at_psi         <= reaches(step_ahead, running_ahead, STEP_PSI);
            at_theta       <= reaches(step_ahead, running_ahead, STEP_THETA);
            at_alpha       <= reaches(step_ahead, running_ahead, STEP_ALPHA);
            at_length_done <= reaches(step_ahead, running_ahead, STEP_LENGTH_DONE);
            at_width_done  <= reaches(step_ahead, running_ahead, STEP_WIDTH_DONE);
            at_done        <= reaches(step_ahead, running_ahead, STEP_DONE);
        end
    end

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

            // Wide add parts
            if (wide_first || wide_second || wide_third) begin
                wide_carry <= wide_sum[24];
            end
            if (wide_first) begin
                if (wide_to_work0) begin
                    work0[23:0] <= wide_sum[23:0];
                end
                if (wide_to_work1) begin
                    work1[23:0] <= wide_sum[23:0];
                end
                if (wide_to_work2) begin
                    work2[23:0] <= wide_sum[23:0];
                end
            end
            if (wide_second) begin
                if (wide_to_work0) begin
                    work0[47:24] <= wide_sum[23:0];
                end
                if (wide_to_work1) begin
                    work1[47:24] <= wide_sum[23:0];
                end
                if (wide_to_work2) begin
                    work2[47:24] <= wide_sum[23:0];
                end
            end
            if (wide_third) begin
                if (wide_to_work0) begin
                    work0[71:48] <= wide_sum[23:0];
                end
                if (wide_to_work1) begin
                    work1[71:48] <= wide_sum[23:0];
                end
                if (wide_to_work2) begin
                    work2[71:48] <= wide_sum[23:0];
                end
            end

            // Central moments from the multiplier
            if (at_load_work0) begin
                work0 <= {{4{product[67]}}, product[67:0]};
            end
            if (at_load_work1) begin
                work1 <= {{4{product[67]}}, product[67:0]};
            end
            if (wide_abs_e && wide_first) begin
                e_negative <= work2[71];
            end
            if (wide_abs_cuv && wide_first) begin
                cuv_negative <= work0[71];
            end
            if (at_axis_flag) begin
                axis_undefined <= (work2 == 72'd0) && (work0 == 72'd0);
            end
            if (at_clamp && work0[71]) begin
                work0 <= 72'd0;
            end

            // Results
            if (at_cog_x_done) begin
                cog_x <= quotient[15:0];
            end
            if (at_cog_y_done) begin
                cog_y <= quotient[15:0];
            end
            if (at_psi) begin
                psi <= axis_undefined ? 16'd0 : psi_wrapped;
            end
            if (cordic_direction) begin
                alpha_undefined <= axis_undefined | on_center;
            end
            if (at_theta) begin
                angle_difference <= theta_low - psi[14:0];
            end
            if (at_alpha) begin
                alpha <= alpha_undefined ? 16'd0 : {1'b0, alpha_folded};
            end
            if (at_length_done) begin
                length <= root[15:0] + {15'd0, root_round_up};
            end
            if (at_width_done) begin
                width <= root[15:0] + {15'd0, root_round_up};
            end

            // Finish, with every field of an empty event cleared
            if (at_done) begin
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
