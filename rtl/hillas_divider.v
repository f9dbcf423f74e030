// ============================================================================
// hillas_divider.v
// Restoring divider by Sq, rounded to nearest even
// ============================================================================

module hillas_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        two_stage,   // divide by the divisor twice
    input  wire [80:0] dividend,    // twice the numerator
    input  wire        sticky,      // nonzero bits dropped below the dividend
    input  wire [26:0] divisor,     // held by the caller while busy
    output wire        busy,
    output wire [26:0] quotient
);

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] FIRST  = 2'd1;
    localparam [1:0] SECOND = 2'd2;
    localparam [1:0] ROUND  = 2'd3;

    // First stage: 54 quotient bits from an 81-bit dividend. Second stage:
    // 27 bits from the top 54. floor(floor(a / b) / b) = floor(a / b^2), and
    // the division is exact only if both remainders are zero.
    localparam [5:0] FIRST_STEPS  = 6'd54;
    localparam [5:0] SECOND_STEPS = 6'd27;

    reg  [1:0]  state;
    reg  [5:0]  count;
    reg         reload;
    reg  [26:0] remainder;
    reg  [53:0] pending;
    reg         inexact;
    reg  [26:0] quotient_reg;

    // ------------------------------------------------------------------------
    // Trial subtraction
    // ------------------------------------------------------------------------

    // Bit 27 of the difference is zero whenever the divisor fits
    wire [27:0] minuend = {remainder, pending[53]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [28:0] trial = {1'b0, minuend} - {2'b00, divisor};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        fits = ~trial[28];

    // ------------------------------------------------------------------------
    // Nearest even from the half bit and the remainders
    // ------------------------------------------------------------------------

    wire [25:0] truncated = pending[26:1];
    wire        half = pending[0];
    wire        round_up = half & (inexact | (remainder != 27'd0) | truncated[0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            count        <= 6'd0;
            reload       <= 1'b0;
            remainder    <= 27'd0;
            pending      <= 54'd0;
            inexact      <= 1'b0;
            quotient_reg <= 27'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        inexact <= sticky;
                        reload  <= 1'b0;
                        if (two_stage) begin
                            remainder <= dividend[80:54];
                            pending   <= dividend[53:0];
                            count     <= FIRST_STEPS - 6'd1;
                            state     <= FIRST;
                        end else begin
                            remainder <= dividend[53:27];
                            pending   <= {dividend[26:0], 27'd0};
                            count     <= SECOND_STEPS - 6'd1;
                            state     <= SECOND;
                        end
                    end
                end
                FIRST, SECOND: begin
                    if (reload) begin
                        // First quotient becomes the second dividend
                        inexact   <= inexact | (remainder != 27'd0);
                        remainder <= pending[53:27];
                        pending   <= {pending[26:0], 27'd0};
                        reload    <= 1'b0;
                    end else begin
                        if (fits) begin
                            remainder <= trial[26:0];
                        end else begin
                            remainder <= minuend[26:0];
                        end
                        pending <= {pending[52:0], fits};
                        count   <= count - 6'd1;
                        if (count == 6'd0) begin
                            if (state == FIRST) begin
                                reload <= 1'b1;
                                count  <= SECOND_STEPS - 6'd1;
                                state  <= SECOND;
                            end else begin
                                state <= ROUND;
                            end
                        end
                    end
                end
                default: begin
                    quotient_reg <= {1'b0, truncated} + {26'd0, round_up};
                    state        <= IDLE;
                end
            endcase
        end
    end

    assign busy     = (state != IDLE);
    assign quotient = quotient_reg;

endmodule
