// ============================================================================
// hillas_reset_sync_assert.v
// Reset synchronizer that asserts and releases on edges
// ============================================================================

module hillas_reset_sync_assert (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    // No asynchronous reset on these stages, so the output changes only on a
    // clock edge and can drive synchronous clears next to SRAM pins.
    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage  <= rst_n;
        second_stage <= first_stage;
    end

    // Test mode bypass
    assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule
