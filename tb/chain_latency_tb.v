// ============================================================================
// chain_latency_tb.v
// Moment chain latency from tile 0 to the sums register
// ============================================================================

`timescale 1ns/1ps

module chain_latency_tb;

    localparam integer CORE_RESET_CYCLES = 8;
    localparam integer CFG_RESET_CYCLES  = 4;
    localparam integer COLUMNS           = 36;
    localparam integer EVENT_BEATS       = 640;
    localparam integer CAL_WORDS         = 1536;
    localparam integer PULSE_AMPLITUDE   = 1500;
    localparam integer TIME_OUT          = 4000;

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

    // Edge count, read by the monitors before it advances
    integer edges;

    initial
        edges = 0;

    always @(posedge clk)
        edges <= edges + 1;

    // ------------------------------------------------------------------------
    // Calibration words
    // ------------------------------------------------------------------------
    // The words are placed straight into the calibration SRAM models, which
    // saves the 1,536 register writes that the latency does not depend on.
    reg [31:0] cal_words [0:CAL_WORDS-1];
    reg [1023:0] cal_file;
    integer address;

    initial begin
        if (!$value$plusargs("cal=%s", cal_file))
            cal_file = "tests/cases/workload.cal.hex";
        for (address = 0; address < CAL_WORDS; address = address + 1)
            cal_words[address] = 32'hxxxxxxxx;
        $readmemh(cal_file, cal_words);
        for (address = 0; address < CAL_WORDS; address = address + 1) begin
            if ((^cal_words[address]) === 1'bx) begin
                $display("CHAIN_LATENCY FAIL: calibration word %0d missing in %0s", address, cal_file);
                $finish;
            end
        end
        for (address = 0; address < 256; address = address + 1) begin
            dut.u_sram_cal_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = cal_words[address];
            dut.u_sram_cal_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = cal_words[256 + address];
            dut.u_sram_cal_2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = cal_words[512 + address];
            dut.u_sram_cal_3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = cal_words[768 + address];
            dut.u_sram_cal_4.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = cal_words[1024 + address];
            dut.u_sram_cal_5.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = cal_words[1280 + address];
        end
    end

    // ------------------------------------------------------------------------
    // Event waveform
    // ------------------------------------------------------------------------
    // Every pixel sits at its own pedestal, so only a small shower in tiles 2
    // and 3 gives charge and survivors.
    function [431:0] beat_data;
        input integer beat;
        integer row;
        integer sample;
        integer column;
        integer value;
        reg [31:0] word;
        begin
            row = beat / 16;
            sample = beat % 16;
            for (column = 0; column < COLUMNS; column = column + 1) begin
                word = cal_words[256 * (column / 6) + 6 * row + (column % 6)];
                value = word[11:0];
                if (row >= 18 && row <= 22 && column >= 15 && column <= 20 && sample >= 5 && sample <= 8)
                    value = value + PULSE_AMPLITUDE;
                if (value > 4095)
                    value = 4095;
                beat_data[12 * column +: 12] = value;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Chain monitor
    // ------------------------------------------------------------------------
    // Both sides are sampled before the edge. Tile 0's chain_out_valid seen
    // at edge n was launched by edge n - 1, and a sums slot whose enable is
    // seen at edge m loads at edge m.
    integer    limit;
    integer    launch_edge [0:5];
    integer    load_edge   [0:5];
    reg [43:0] load_value  [0:5];
    integer    launched;
    integer    loaded;
    integer    errors;
    integer    index;

    initial begin
        launched = 0;
        loaded = 0;
        errors = 0;
        for (index = 0; index < 6; index = index + 1) begin
            launch_edge[index] = -1;
            load_edge[index] = -1;
        end
    end

    always @(posedge clk) begin
        if (dut.u_tile_0.chain_out_valid === 1'b1) begin
            if (launched >= 6 || dut.u_tile_0.chain_out_index !== launched) begin
                $display("ERROR edge %0d: tile 0 sends index %0d, expected %0d", edges,
                         dut.u_tile_0.chain_out_index, launched);
                errors = errors + 1;
            end else begin
                launch_edge[launched] = edges - 1;
                launched = launched + 1;
            end
        end
        if (dut.u_results.sums_load === 1'b1) begin
            if (loaded >= 6 || dut.u_results.capture_index !== loaded) begin
                $display("ERROR edge %0d: sums register loads index %0d, expected %0d", edges,
                         dut.u_results.capture_index, loaded);
                errors = errors + 1;
            end else begin
                load_edge[loaded] = edges;
                load_value[loaded] = dut.u_results.capture_sum;
                loaded = loaded + 1;
            end
        end
    end

    function [43:0] slot_value;
        input integer slot;
        begin
            case (slot)
                0: slot_value = dut.u_results.sum_slot[0].slot;
                1: slot_value = dut.u_results.sum_slot[1].slot;
                2: slot_value = dut.u_results.sum_slot[2].slot;
                3: slot_value = dut.u_results.sum_slot[3].slot;
                4: slot_value = dut.u_results.sum_slot[4].slot;
                default: slot_value = dut.u_results.sum_slot[5].slot;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer beat;
    integer waited;
    integer latency;
    integer worst;

    initial begin
        if (!$value$plusargs("limit=%d", limit))
            limit = 8;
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

        // Resets
        fork
            begin
                @(posedge clk);
                #0.5 rst_n = 1'b0;
                repeat (2 * CORE_RESET_CYCLES) @(posedge clk);
                #0.5 rst_n = 1'b1;
            end
            begin
                @(posedge cfg_clk);
                #0.5 cfg_rst_n = 1'b0;
                repeat (2 * CFG_RESET_CYCLES) @(posedge cfg_clk);
                #0.5 cfg_rst_n = 1'b1;
            end
        join

        // One event, offered on every cycle
        waited = 0;
        while (wave_tready !== 1'b1 && waited < TIME_OUT) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (wave_tready !== 1'b1) begin
            $display("CHAIN_LATENCY FAIL: wave_tready never rose after reset");
            $finish;
        end
        @(posedge clk);
        beat = 0;
        wave_tdata <= beat_data(0);
        wave_tvalid <= 1'b1;
        wave_tlast <= 1'b0;
        waited = 0;
        while (beat < EVENT_BEATS && waited < TIME_OUT) begin
            @(posedge clk);
            waited = waited + 1;
            if (wave_tready === 1'b1) begin
                beat = beat + 1;
                if (beat < EVENT_BEATS) begin
                    wave_tdata <= beat_data(beat);
                    wave_tlast <= (beat == EVENT_BEATS - 1);
                end else begin
                    wave_tvalid <= 1'b0;
                    wave_tlast <= 1'b0;
                end
            end
        end
        if (beat < EVENT_BEATS) begin
            $display("CHAIN_LATENCY FAIL: only %0d of %0d beats accepted", beat, EVENT_BEATS);
            $finish;
        end

        // Chain
        waited = 0;
        while (loaded < 6 && waited < TIME_OUT) begin
            @(posedge clk);
            waited = waited + 1;
        end
        @(negedge clk);

        // Results
        worst = -1;
        for (index = 0; index < 6; index = index + 1) begin
            if (launch_edge[index] < 0 || load_edge[index] < 0) begin
                $display("ERROR index %0d: launched at edge %0d, loaded at edge %0d", index,
                         launch_edge[index], load_edge[index]);
                errors = errors + 1;
            end else begin
                latency = load_edge[index] - launch_edge[index];
                $display("INDEX %0d launched at edge %0d, loaded at edge %0d, %0d cycles, sum %0d",
                         index, launch_edge[index], load_edge[index], latency, slot_value(index));
                if (slot_value(index) !== load_value[index]) begin
                    $display("ERROR index %0d: sums slot holds %0h, chain carried %0h", index,
                             slot_value(index), load_value[index]);
                    errors = errors + 1;
                end
                if (latency > worst)
                    worst = latency;
            end
        end
        if (errors == 0 && slot_value(0) == 44'd0) begin
            $display("ERROR the event gave no charge, so the chain carried nothing");
            errors = errors + 1;
        end
        $display("FIGURE chain_latency_cycles %0d", worst);
        if (errors != 0)
            $display("CHAIN_LATENCY FAIL: %0d errors", errors);
        else if (worst > limit)
            $display("CHAIN_LATENCY FAIL: %0d cycles from tile 0 to the sums register, limit %0d", worst, limit);
        else
            $display("CHAIN_LATENCY PASS: %0d cycles from tile 0 to the sums register, limit %0d", worst, limit);
        $finish;
    end

endmodule
