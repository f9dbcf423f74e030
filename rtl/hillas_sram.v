// ============================================================================
// hillas_sram.v
// 256x32 single-port SRAM with registered pins
// ============================================================================

module hillas_sram (
    input  wire        clk,
    input  wire        srst_n,
    input  wire        request,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output wire [31:0] read_data,
    output wire        read_valid
);

    // Latency: a read requested in cycle N is sampled by the macro at the end
    // of cycle N+1 and captured at the end of cycle N+2, so read_data and
    // read_valid are valid in cycle N+3. A write is done at the end of N+1.

    // ------------------------------------------------------------------------
    // Macro input registers
    // ------------------------------------------------------------------------
    // The enables clear synchronously so that a reset never changes a pin
    // between clock edges. Address and data have no reset and load only on a
    // request, so they stay put for the edge that the macro samples.
    reg        memory_enable;
    reg        write_enable;
    reg        read_enable;
    reg [7:0]  pin_address;
    reg [31:0] pin_data;

    always @(posedge clk) begin
        if (!srst_n) begin
            memory_enable <= 1'b0;
            write_enable  <= 1'b0;
            read_enable   <= 1'b0;
        end else begin
            memory_enable <= request;
            write_enable  <= request & write;
            read_enable   <= request & ~write;
        end
    end

    always @(posedge clk) begin
        if (request) begin
            pin_address <= address;
            pin_data    <= write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------
    wire [31:0] macro_data;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (pin_address),
        .A_DIN       (pin_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // ------------------------------------------------------------------------
    // Read data capture
    // ------------------------------------------------------------------------
    // A_DOUT settles about 5.1 ns after the clock at the slow corner, so it is
    // captured right at the pins and never used combinationally.
    reg        capture_pending;
    reg        capture_valid;
    reg [31:0] capture_data;

    always @(posedge clk) begin
        if (!srst_n) begin
            capture_pending <= 1'b0;
            capture_valid   <= 1'b0;
        end else begin
            capture_pending <= read_enable;
            capture_valid   <= capture_pending;
        end
    end

    always @(posedge clk) begin
        if (capture_pending) begin
            capture_data <= macro_data;
        end
    end

    assign read_data  = capture_data;
    assign read_valid = capture_valid;

endmodule
