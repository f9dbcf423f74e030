// ============================================================================
// hillas_regport_core.v
// Register port, core clock side
// ============================================================================

module hillas_regport_core (
    input  wire        clk,
    input  wire        core_srst_n,

    input  wire        xreq,
    input  wire        xwrite,
    input  wire [11:0] xaddr,
    input  wire [31:0] xwdata,
    output wire        xack,
    output wire [31:0] xrdata,

    output wire        bus_valid,
    output wire        bus_write,
    output wire [11:0] bus_addr,
    output wire [31:0] bus_wdata,
    input  wire        bus_done,
    input  wire [31:0] bus_rdata
);

    // ------------------------------------------------------------------------
    // Request synchronizer
    // ------------------------------------------------------------------------
    // Not reset, so that a core reset sees whether the request is still
    // there and keeps the acknowledge of a request that is.
    wire request_sync;

    hillas_sync u_request_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (xreq),
        .sync_out (request_sync)
    );

    // ------------------------------------------------------------------------
    // Access control
    // ------------------------------------------------------------------------
    // The acknowledge never falls while the request is high, also not in a
    // core reset, so the configuration side never sees a stale acknowledge.
    // After a core reset a request that is still high is performed again
    // (replay), because the reset may have cleared the register it wrote.
    // A request that falls during an access (configuration reset) is
    // finished on the bus but not acknowledged (withdrawn).
    reg busy;
    reg acknowledge;
    reg replay;
    reg withdrawn;

    wire start = ~busy & request_sync & (~acknowledge | replay);

    always @(posedge clk) begin
        if (!core_srst_n) begin
            busy        <= 1'b0;
            acknowledge <= acknowledge & request_sync;
            replay      <= 1'b1;
            withdrawn   <= 1'b0;
        end else if (!busy) begin
            if (start) begin
                busy      <= 1'b1;
                withdrawn <= 1'b0;
            end
            if (!request_sync) begin
                acknowledge <= 1'b0;
            end
            replay <= 1'b0;
        end else begin
            if (!request_sync) begin
                withdrawn <= 1'b1;
            end
            if (bus_done) begin
                busy        <= 1'b0;
                acknowledge <= request_sync & ~withdrawn;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request copy
    // ------------------------------------------------------------------------
    // Loaded only when an access starts, from fields that have been stable
    // since the request rose two synchronizer stages earlier.
    reg        copy_write;
    reg [11:0] copy_address;
    reg [31:0] copy_data;

    always @(posedge clk) begin
        if (start) begin
            copy_write   <= xwrite;
            copy_address <= xaddr;
            copy_data    <= xwdata;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    // Held while the acknowledge is high, so a replay does not reload it.
    reg [31:0] read_data;

    always @(posedge clk) begin
        if (busy & bus_done & ~acknowledge) begin
            read_data <= bus_rdata;
        end
    end

    assign xack      = acknowledge;
    assign xrdata    = read_data;
    assign bus_valid = busy;
    assign bus_write = copy_write;
    assign bus_addr  = copy_address;
    assign bus_wdata = copy_data;

endmodule
