// ============================================================================
// hillas_reset_sync.v
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module hillas_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Test mode bypass
    assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule
