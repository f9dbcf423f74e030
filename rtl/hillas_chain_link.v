// ============================================================================
// hillas_chain_link.v
// Moment chain register and add
// ============================================================================

module hillas_chain_link (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         first_tile,
    input  wire         start_valid,
    input  wire [2:0]   start_index,

    input  wire         chain_in_valid,
    input  wire [2:0]   chain_in_index,
    input  wire [43:0]  chain_in_sum,

    input  wire         own_load,
    input  wire [2:0]   own_index,
    input  wire [263:0] sums,

    output wire         chain_out_valid,
    output wire [2:0]   chain_out_index,
    output wire [43:0]  chain_out_sum
);

    // The first tile feeds its own register with zeros, so every tile adds
    // behind one register and the add drives the output pins.
    reg        link_valid;
    reg [2:0]  link_index;
    reg [43:0] link_sum;
    reg [43:0] own_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_valid <= 1'b0;
            link_index <= 3'd0;
            link_sum   <= 44'd0;
        end else if (first_tile) begin
            link_valid <= start_valid;
            link_index <= start_valid ? start_index : 3'd0;
            link_sum   <= 44'd0;
        end else begin
            link_valid <= chain_in_valid;
            link_index <= chain_in_index;
            link_sum   <= chain_in_sum;
        end
    end

    // Own sum for the index that arrives in the next cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_sum <= 44'd0;
        end else if (own_load) begin
            own_sum <= sums[own_index*44 +: 44];
        end else begin
            own_sum <= 44'd0;
        end
    end

    assign chain_out_valid = link_valid;
    assign chain_out_index = link_index;
    assign chain_out_sum   = link_sum + own_sum;

endmodule
