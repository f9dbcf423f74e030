// ============================================================================
// fourstate_tb.v
// Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

    localparam integer CORE_RESET_CYCLES = 8;
    localparam integer CFG_RESET_CYCLES  = 4;

    reg          clk;
    reg          cfg_clk;
    reg          rst_n;
    reg          cfg_rst_n;
    reg  [431:0] wave_tdata;
    reg          wave_tvalid;
    reg          wave_tlast;
    wire         wave_tready;
    wire [255:0] hillas_tdata;
    wire         hillas_tvalid;
    reg          hillas_tready;
    wire [31:0]  pix_tdata;
    wire         pix_tvalid;
    wire         pix_tlast;
    reg          pix_tready;
    reg          reg_req;
    reg          reg_write;
    reg  [11:0]  reg_addr;
    reg  [31:0]  reg_wdata;
    wire [31:0]  reg_rdata;
    wire         reg_ack;
    reg          scan_en;
    reg          test_mode;
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;

    hillas_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .wave_tdata    (wave_tdata),
        .wave_tvalid   (wave_tvalid),
        .wave_tlast    (wave_tlast),
        .wave_tready   (wave_tready),
        .hillas_tdata  (hillas_tdata),
        .hillas_tvalid (hillas_tvalid),
        .hillas_tready (hillas_tready),
        .pix_tdata     (pix_tdata),
        .pix_tvalid    (pix_tvalid),
        .pix_tlast     (pix_tlast),
        .pix_tready    (pix_tready),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .reg_ack       (reg_ack),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    initial begin
        clk = 1'b0;
        forever #3.63635 clk = ~clk;
    end

    initial begin
        cfg_clk = 1'b0;
        #4.1;
        forever #10 cfg_clk = ~cfg_clk;
    end

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------
    wire [20:0] control = {wave_tready, hillas_tvalid, pix_tvalid, pix_tlast, reg_ack, scan_out};

    integer cycles;
    integer checked;
    integer unknown;
    reg     checking;
    reg     skip_reset;
    reg     acknowledged;

    // Sampled in the middle of each clk cycle, away from both clock edges
    always @(negedge clk) begin
        if (checking) begin
            checked = checked + 1;
            if ((^control) === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 10)
                    $display("UNKNOWN at %0t: wave_tready %b hillas_tvalid %b pix_tvalid %b pix_tlast %b reg_ack %b scan_out %b",
                             $time, wave_tready, hillas_tvalid, pix_tvalid, pix_tlast, reg_ack, scan_out);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 400;
        skip_reset = $test$plusargs("no_reset");
        checking = 1'b0;
        checked = 0;
        unknown = 0;
        acknowledged = 1'b0;
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        wave_tdata = 432'd0;
        wave_tvalid = 1'b0;
        wave_tlast = 1'b0;
        hillas_tready = 1'b1;
        pix_tready = 1'b1;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 12'd0;
        reg_wdata = 32'd0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 16'd0;

        // Both resets at their minimum lengths with the clocks running, each
        // low for exactly its cycle count. +no_reset leaves them high, so the
        // check must see unknowns.
        fork
            begin
                @(posedge clk);
                #0.5 rst_n = skip_reset;
                repeat (CORE_RESET_CYCLES) @(posedge clk);
                #0.5 rst_n = 1'b1;
            end
            begin
                @(posedge cfg_clk);
                #0.5 cfg_rst_n = skip_reset;
                repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
                #0.5 cfg_rst_n = 1'b1;
            end
        join
        checking = 1'b1;

        // One read of CAPABILITY moves reg_ack through a whole handshake.
        repeat (20) @(posedge cfg_clk);
        #1 reg_req = 1'b1;
        wait (reg_ack === 1'b1 || checked >= cycles);
        acknowledged = (reg_ack === 1'b1);
        @(posedge cfg_clk);
        #1 reg_req = 1'b0;

        while (checked < cycles)
            @(posedge clk);
        if (unknown == 0 && checked >= cycles && acknowledged)
            $display("FOURSTATE PASS %0d cycles, capability %08x", checked, reg_rdata);
        else if (unknown == 0)
            $display("FOURSTATE FAIL no acknowledge of the CAPABILITY read");
        else
            $display("FOURSTATE FAIL %0d of %0d cycles with an unknown control output", unknown, checked);
        $finish;
    end

endmodule
