// ============================================================================
// hillas_results_tb.sv
// Unit testbench of the sums register and record stream
// ============================================================================

`timescale 1ns / 1ps

module hillas_results_tb #(
    parameter integer SLOTS = 3
);

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    localparam integer EVENTS = 16;
    localparam integer PERIOD = 640;

    integer seed;
    integer seed_state;
    integer ready_percent;

    // ------------------------------------------------------------------------
    // Clock, reset and device under test
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    reg          chain_valid;
    reg  [2:0]   chain_index;
    reg  [43:0]  chain_sum;
    reg          info_valid;
    reg  [15:0]  info_event;
    reg  [7:0]   info_stored;
    reg          info_overflow;
    reg          info_early_tlast;
    reg          info_missing_tlast;
    wire [255:0] hillas_tdata;
    wire         hillas_tvalid;
    reg          hillas_tready;
    wire         record_taken;

    hillas_results dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .chain_valid        (chain_valid),
        .chain_index        (chain_index),
        .chain_sum          (chain_sum),
        .info_valid         (info_valid),
        .info_event         (info_event),
        .info_stored        (info_stored),
        .info_overflow      (info_overflow),
        .info_early_tlast   (info_early_tlast),
        .info_missing_tlast (info_missing_tlast),
        .center_x           (16'd4544),
        .center_y           (16'd4323),
        .hillas_tdata       (hillas_tdata),
        .hillas_tvalid      (hillas_tvalid),
        .hillas_tready      (hillas_tready),
        .record_taken       (record_taken)
    );

    // ------------------------------------------------------------------------
    // Event sums
    // ------------------------------------------------------------------------
    // One survivor of charge q at lattice point (u, v) gives exact sums, so
    // the size field can be checked without a model of the solve.
    reg [43:0] sums [0:EVENTS-1][0:5];
    integer    e;
    integer    q;
    integer    u;
    integer    v;

    task make_sums(input integer event_index);
        begin
            q = (event_index % 4 == 3) ? 0 : 1 + ($urandom % 65535);
            u = $urandom % 72;
            v = $urandom % 40;
            sums[event_index][0] = q;
            sums[event_index][1] = q * u;
            sums[event_index][2] = q * v;
            sums[event_index][3] = q * u * u;
            sums[event_index][4] = q * v * v;
            sums[event_index][5] = q * u * v;
        end
    endtask

    // ------------------------------------------------------------------------
    // Event schedule with the admission limit
    // ------------------------------------------------------------------------
    integer cycle;
    integer admitted;
    integer taken;
    integer start_cycle [0:EVENTS-1];
    integer info_delay  [0:EVENTS-1];
    integer chain_cycle;
    integer word;

    always @(posedge clk) begin
        if (!rst_n) begin
            cycle    = 0;
            admitted = 0;
            chain_valid <= 1'b0;
            info_valid  <= 1'b0;
        end else begin
            cycle = cycle + 1;
            if (admitted < EVENTS && admitted - taken < SLOTS
                && (admitted == 0 || cycle >= start_cycle[admitted-1] + PERIOD)) begin
                start_cycle[admitted] = cycle;
                info_delay[admitted]  = 5 + ($urandom % 80);
                admitted              = admitted + 1;
            end

            chain_valid <= 1'b0;
            info_valid  <= 1'b0;
            for (e = 0; e < admitted; e = e + 1) begin
                word = cycle - (start_cycle[e] + PERIOD);
                if (word >= 0 && word < 6) begin
                    chain_valid <= 1'b1;
                    chain_index <= 3'(word);
                    chain_sum   <= sums[e][word];
                end
                if (cycle == start_cycle[e] + PERIOD + info_delay[e]) begin
                    info_valid         <= 1'b1;
                    info_event         <= 16'(e + 100);
                    info_stored        <= 8'(e * 17);
                    info_overflow      <= e % 3 == 0;
                    info_early_tlast   <= e % 5 == 1;
                    info_missing_tlast <= e % 7 == 2;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Record checks
    // ------------------------------------------------------------------------
    integer     errors;
    integer     taken_pulses;
    integer     latency_max;
    reg         holding;
    reg [255:0] held;

    always @(posedge clk) begin
        if (!rst_n) begin
            hillas_tready <= 1'b0;
        end else begin
            if ($test$plusargs("stall")) begin
                hillas_tready <= (cycle % 4000) > 3600;
            end else begin
                hillas_tready <= ($urandom % 100) < ready_percent;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            errors       = 0;
            taken        = 0;
            taken_pulses = 0;
            latency_max  = 0;
            holding      = 1'b0;
        end else begin
            if (record_taken) begin
                taken_pulses = taken_pulses + 1;
            end
            if (holding && hillas_tvalid && hillas_tdata !== held) begin
                $display("ERROR record changed while waiting");
                errors = errors + 1;
            end
            if (hillas_tvalid && hillas_tready) begin
                if (hillas_tdata[31:0] !== sums[taken][0][31:0]
                    || hillas_tdata[143:128] !== 16'(taken + 100)
                    || hillas_tdata[151:144] !== 8'(taken * 17)
                    || hillas_tdata[152] !== (sums[taken][0] == 0)
                    || hillas_tdata[155] !== (taken % 3 == 0)
                    || hillas_tdata[156] !== (taken % 5 == 1)
                    || hillas_tdata[157] !== (taken % 7 == 2)
                    || hillas_tdata[255:158] !== 98'd0) begin
                    $display("ERROR record %0d: %h", taken, hillas_tdata[157:0]);
                    errors = errors + 1;
                end
                taken   = taken + 1;
                holding = 1'b0;
            end else begin
                holding = hillas_tvalid;
                held    = hillas_tdata;
            end
        end
    end

    // Chain to sums register: the last word leaves the capture register one
    // cycle after its chain_valid and is in the sums register one cycle later.
    reg sums_full_before;

    always @(posedge clk) begin
        if (rst_n && chain_valid && chain_index == 3'd5) begin
            chain_cycle = cycle;
        end
        if (rst_n && dut.sums_full && !sums_full_before) begin
            if (cycle - chain_cycle > latency_max) latency_max = cycle - chain_cycle;
        end
        sums_full_before = dut.sums_full;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer timeout;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        seed_state = seed;
        void'($urandom(seed_state));
        ready_percent = 50 + ($urandom % 51);
        for (e = 0; e < EVENTS; e = e + 1) begin
            make_sums(e);
        end
        chain_valid = 1'b0;
        info_valid  = 1'b0;

        repeat (10) @(posedge clk);
        rst_n = 1'b1;

        timeout = 0;
        while (taken < EVENTS && timeout < EVENTS * 40000) begin
            @(posedge clk);
            timeout = timeout + 1;
        end
        repeat (5) @(posedge clk);

        if (taken != EVENTS) begin
            $display("ERROR %0d of %0d records", taken, EVENTS);
            errors = errors + 1;
        end
        if (taken_pulses != EVENTS) begin
            $display("ERROR %0d record_taken pulses", taken_pulses);
            errors = errors + 1;
        end
        $display("MEASURE chain_to_sums_register %0d", latency_max);
        if (errors == 0) begin
            $display("BENCH PASS results seed %0d", seed);
        end else begin
            $display("BENCH FAIL results seed %0d (%0d errors)", seed, errors);
        end
        $finish;
    end

endmodule
