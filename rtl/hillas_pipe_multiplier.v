// ============================================================================
// hillas_pipe_multiplier.v
// Two-stage unsigned multiplier with rounding constant
// ============================================================================

module hillas_pipe_multiplier #(
    parameter integer A_BITS = 16,
    parameter integer B_BITS = 8,
    parameter integer CHUNK  = 4,
    parameter integer ROUND  = 0
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire [A_BITS-1:0]        a,
    input  wire [B_BITS-1:0]        b,
    output reg  [A_BITS+B_BITS-1:0] product
);

    localparam integer PARTS     = (B_BITS + CHUNK - 1) / CHUNK;
    localparam integer PART_BITS = A_BITS + CHUNK;
    localparam integer P_BITS    = A_BITS + B_BITS;

    localparam [P_BITS-1:0] ROUND_VALUE = ROUND[P_BITS-1:0];

    // Stage 1: one partial product per chunk of b
    wire [PART_BITS*PARTS-1:0] partial_next;
    reg  [PART_BITS*PARTS-1:0] partial;

    genvar j;
    generate
        for (j = 0; j < PARTS; j = j + 1) begin : g_part
            localparam integer LOW   = j * CHUNK;
            localparam integer HIGH  = (LOW + CHUNK > B_BITS) ? B_BITS : LOW + CHUNK;
            localparam integer WIDTH = HIGH - LOW;

            wire [PART_BITS-1:0] a_wide;
            wire [PART_BITS-1:0] b_wide;

            assign a_wide = {{CHUNK{1'b0}}, a};
            assign b_wide = {{(PART_BITS-WIDTH){1'b0}}, b[HIGH-1:LOW]};
            assign partial_next[j*PART_BITS +: PART_BITS] = a_wide * b_wide;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial <= {(PART_BITS*PARTS){1'b0}};
        end else begin
            partial <= partial_next;
        end
    end

    // Stage 2: shifted sum of the partial products
    wire [P_BITS-1:0] total [0:PARTS];

    assign total[0] = ROUND_VALUE;

    generate
        for (j = 0; j < PARTS; j = j + 1) begin : g_sum
            wire [P_BITS-1:0] term;

            assign term = {{(P_BITS-PART_BITS){1'b0}}, partial[j*PART_BITS +: PART_BITS]} << (j * CHUNK);
            assign total[j+1] = total[j] + term;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= {P_BITS{1'b0}};
        end else begin
            product <= total[PARTS];
        end
    end

endmodule
