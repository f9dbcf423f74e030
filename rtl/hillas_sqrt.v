// ============================================================================
// hillas_sqrt.v
// Digit-by-digit square root with nearest rounding
// ============================================================================

module hillas_sqrt (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire         short_operand,   // root of short_radicand, 14 bits
    input  wire [139:0] radicand,
    input  wire [27:0]  short_radicand,
    output wire         busy,
    output wire [69:0]  root,
    output wire         round_up
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] LOW  = 2'd1;
    localparam [1:0] HIGH = 2'd2;

    // One step past the last root bit gives floor(sqrt(4n)), whose last bit
    // is set exactly when n - f^2 > f, the nearest-rounding condition
    localparam [6:0] LONG_STEPS  = 7'd71;
    localparam [6:0] SHORT_STEPS = 7'd15;

    reg  [1:0]   state;
    reg  [6:0]   count;
    reg  [139:0] pending;
    reg          pending_top;
    reg  [70:0]  root_reg;
    reg  [71:0]  remainder;
    reg          borrow;

    // ------------------------------------------------------------------------
    // Trial subtraction in two halves
    // ------------------------------------------------------------------------

    // The radicand shifts one bit a cycle, so the upper cycle finds the
    // first bit of the pair in pending_top
    wire [1:0]  pair = (state == HIGH) ? {pending_top, pending[139]} : pending[139:138];
    wire [73:0] minuend = {remainder, pair};
    wire [72:0] trial = {root_reg, 2'b01};

    // Only the borrow between the halves is registered. The operands hold
    // still for both cycles, so the lower half is simply formed again.
    wire [37:0] low_result = {1'b0, minuend[36:0]} - {1'b0, trial[36:0]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [37:0] high_result = {1'b0, minuend[73:37]} - {2'b00, trial[72:37]} - {37'd0, borrow};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        fits = ~high_result[37];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            count       <= 7'd0;
            pending     <= 140'd0;
            pending_top <= 1'b0;
            root_reg    <= 71'd0;
            remainder   <= 72'd0;
            borrow      <= 1'b0;
        end else begin
            pending_top <= pending[139];
            // A short root reads only the top 30 bits, the radicand and the
            // zero pair of the rounding step, so the rest is left as loaded
            if (state == IDLE && start) begin
                pending[139:110] <= short_operand ? {short_radicand, 2'b00} : radicand[139:110];
                pending[109:0]   <= radicand[109:0];
            end else begin
                pending <= {pending[138:0], 1'b0};
            end

            case (state)
                IDLE: begin
                    if (start) begin
                        count     <= short_operand ? SHORT_STEPS - 7'd1 : LONG_STEPS - 7'd1;
                        root_reg  <= 71'd0;
                        remainder <= 72'd0;
                        state     <= LOW;
                    end
                end
                LOW: begin
                    borrow <= low_result[37];
                    state  <= HIGH;
                end
                default: begin
                    // Bits 36:35 of the upper difference are zero whenever the trial fits
                    if (fits) begin
                        remainder <= {high_result[34:0], low_result[36:0]};
                    end else begin
                        remainder <= minuend[71:0];
                    end
                    root_reg <= {root_reg[69:0], fits};
                    count    <= count - 7'd1;
                    if (count == 7'd0) begin
                        state <= IDLE;
                    end else begin
                        state <= LOW;
                    end
                end
            endcase
        end
    end

    assign busy     = (state != IDLE);
    assign root     = root_reg[70:1];
    assign round_up = root_reg[0];

endmodule
