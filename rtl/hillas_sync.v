// ============================================================================
// hillas_sync.v
// Two-stage synchronizer for one level signal
// ============================================================================

module hillas_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire async_in,
    output wire sync_out
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= async_in;
            second_stage <= first_stage;
        end
    end

    assign sync_out = second_stage;

endmodule
