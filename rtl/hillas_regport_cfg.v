// ============================================================================
// hillas_regport_cfg.v
// Register port, configuration clock side
// ============================================================================

module hillas_regport_cfg (
    input  wire        cfg_clk,
    input  wire        cfg_rst_sync_n,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire [31:0] reg_rdata,
    output wire        reg_ack,

    output wire        xreq,
    output wire        xwrite,
    output wire [11:0] xaddr,
    output wire [31:0] xwdata,
    input  wire        xack,
    input  wire [31:0] xrdata
);

    // ------------------------------------------------------------------------
    // Acknowledge synchronizer
    // ------------------------------------------------------------------------
    // Not reset, so that right after a configuration reset it still shows an
    // acknowledge that the core has yet to drop. A new request is accepted
    // only once it reads low.
    wire acknowledge_sync;

    hillas_sync u_acknowledge_sync (
        .clk      (cfg_clk),
        .rst_n    (1'b1),
        .async_in (xack),
        .sync_out (acknowledge_sync)
    );

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------
    reg request;
    reg acknowledge;

    // No request is accepted while the synchronized configuration reset is
    // low. The reset clears request asynchronously, so without its own term
    // here accept would rise during the reset and reload the held fields
    // while the core may still be copying them.
    wire accept  = cfg_rst_sync_n & reg_req & ~request & ~acknowledge & ~acknowledge_sync;
    wire capture = request & ~acknowledge & acknowledge_sync;

    always @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
        if (!cfg_rst_sync_n) begin
            request     <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (accept) begin
                request <= 1'b1;
            end else if (request & acknowledge & ~reg_req) begin
                request <= 1'b0;
            end

            if (capture) begin
                acknowledge <= 1'b1;
            end else if (~request & acknowledge & ~acknowledge_sync) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Held request fields
    // ------------------------------------------------------------------------
    // No reset: the core may copy these while a configuration reset is
    // asserted, so they change only on an accepted request, which needs
    // cfg_rst_sync_n high. They hold the last accepted request through the
    // reset. When the reset asserts, cfg_rst_sync_n reaches accept directly
    // and the clear of request reaches it only through that register, so
    // accept stays low across the assertion.
    reg        held_write;
    reg [11:0] held_address;
    reg [31:0] held_data;

    always @(posedge cfg_clk) begin
        if (accept) begin
            held_write   <= reg_write;
            held_address <= reg_addr;
            held_data    <= reg_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    // xrdata is held by the core while xack is high, so it is stable here.
    reg [31:0] read_data;

    always @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
        if (!cfg_rst_sync_n) begin
            read_data <= 32'd0;
        end else if (capture) begin
            read_data <= xrdata;
        end
    end

    assign xreq      = request;
    assign xwrite    = held_write;
    assign xaddr     = held_address;
    assign xwdata    = held_data;
    assign reg_ack   = acknowledge;
    assign reg_rdata = read_data;

endmodule
