// ============================================================================
// hillas_solve_unit_tb.sv
// Self-checking testbench of the solve against model vectors
// ============================================================================

`timescale 1ns / 1ps

module hillas_solve_unit_tb;

    localparam integer MAX_VECTORS = 16384;
    localparam integer WORD_BITS   = 432;
    localparam integer TIMEOUT     = 2000;

    reg clk;
    reg rst_n;

    reg         in_valid;
    wire        in_ready;
    reg  [43:0] in_sq;
    reg  [43:0] in_su;
    reg  [43:0] in_sv;
    reg  [43:0] in_suu;
    reg  [43:0] in_svv;
    reg  [43:0] in_suv;
    reg  [15:0] in_center_x;
    reg  [15:0] in_center_y;
    wire        out_valid;
    reg         out_ready;
    wire [31:0] out_size;
    wire [15:0] out_cog_x;
    wire [15:0] out_cog_y;
    wire [15:0] out_length;
    wire [15:0] out_width;
    wire [15:0] out_psi;
    wire [15:0] out_alpha;
    wire        out_empty;
    wire        out_axis_undefined;
    wire        out_alpha_undefined;

    hillas_solve dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .in_valid            (in_valid),
        .in_ready            (in_ready),
        .in_sq               (in_sq),
        .in_su               (in_su),
        .in_sv               (in_sv),
        .in_suu              (in_suu),
        .in_svv              (in_svv),
        .in_suv              (in_suv),
        .in_center_x         (in_center_x),
        .in_center_y         (in_center_y),
        .out_valid           (out_valid),
        .out_ready           (out_ready),
        .out_size            (out_size),
        .out_cog_x           (out_cog_x),
        .out_cog_y           (out_cog_y),
        .out_length          (out_length),
        .out_width           (out_width),
        .out_psi             (out_psi),
        .out_alpha           (out_alpha),
        .out_empty           (out_empty),
        .out_axis_undefined  (out_axis_undefined),
        .out_alpha_undefined (out_alpha_undefined)
    );

    // ------------------------------------------------------------------------
    // Separate CORDIC instance for angle vectors
    // ------------------------------------------------------------------------

    reg         angle_start;
    reg         angle_x_negative;
    reg  [84:0] angle_x_magnitude;
    reg         angle_y_negative;
    reg  [84:0] angle_y_magnitude;
    wire        angle_busy;
    wire [20:0] angle_result;

    hillas_cordic cordic_check (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (angle_start),
        .x_negative  (angle_x_negative),
        .x_magnitude (angle_x_magnitude),
        .y_negative  (angle_y_negative),
        .y_magnitude (angle_y_magnitude),
        .busy        (angle_busy),
        .angle       (angle_result)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    reg [199:0] angle_vectors [0:MAX_VECTORS-1];
    integer angle_count;
    integer angle_checked;

    reg [WORD_BITS-1:0] vectors [0:MAX_VECTORS-1];
    integer vector_count;
    integer seed;
    integer errors;
    integer checked;
    integer cycle;
    integer take_cycle;
    integer latency;
    integer expected_latency;
    integer reset_vector;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Schedule and handshake checks
    // ------------------------------------------------------------------------

    reg [173:0] held_result;
    reg         held_valid;

    wire [173:0] result_now = {out_size, out_cog_x, out_cog_y, out_length, out_width, out_psi, out_alpha,
                               out_empty, out_axis_undefined, out_alpha_undefined, 11'd0};

    always @(posedge clk) begin
        if (rst_n) begin
            if (dut.multiply_start && dut.multiply_busy) begin
                $display("ERROR cycle %0d: multiplier started while busy (step %0d)", cycle, dut.step);
                errors = errors + 1;
            end
            if (dut.divide_start && dut.divide_busy) begin
                $display("ERROR cycle %0d: divider started while busy (step %0d)", cycle, dut.step);
                errors = errors + 1;
            end
            if (dut.root_start && dut.root_busy) begin
                $display("ERROR cycle %0d: square root started while busy (step %0d)", cycle, dut.step);
                errors = errors + 1;
            end
            if (dut.cordic_start && dut.cordic_busy) begin
                $display("ERROR cycle %0d: CORDIC started while busy (step %0d)", cycle, dut.step);
                errors = errors + 1;
            end
            if (in_ready && (dut.running || out_valid)) begin
                $display("ERROR cycle %0d: in_ready high while busy or holding", cycle);
                errors = errors + 1;
            end
            if (held_valid && (!out_valid || result_now != held_result)) begin
                $display("ERROR cycle %0d: result changed or dropped before it was taken", cycle);
                errors = errors + 1;
            end
            held_valid  <= out_valid && !out_ready;
            held_result <= result_now;
        end else begin
            held_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // One vector
    // ------------------------------------------------------------------------

    task automatic apply_vector(input integer index, input integer reset_at, input reg immediate);
        reg [WORD_BITS-1:0] word;
        reg [31:0]          expected_size;
        reg [15:0]          expected_cog_x;
        reg [15:0]          expected_cog_y;
        reg [15:0]          expected_length;
        reg [15:0]          expected_width;
        reg [15:0]          expected_psi;
        reg [15:0]          expected_alpha;
        reg                 expected_empty;
        reg                 expected_axis;
        reg                 expected_alpha_flag;
        integer             wait_cycles;
        begin
            word                = vectors[index];
            expected_size       = word[327:296];
            expected_cog_x      = word[343:328];
            expected_cog_y      = word[359:344];
            expected_length     = word[375:360];
            expected_width      = word[391:376];
            expected_psi        = word[407:392];
            expected_alpha      = word[423:408];
            expected_empty      = word[424];
            expected_axis       = word[425];
            expected_alpha_flag = word[426];

            // Idle gap, then offer the sums
            wait_cycles = immediate ? 0 : $urandom(seed) % 4;
            seed = seed + 1;
            repeat (wait_cycles) @(posedge clk);
            #1;
            in_sq       = word[43:0];
            in_su       = word[87:44];
            in_sv       = word[131:88];
            in_suu      = word[175:132];
            in_svv      = word[219:176];
            in_suv      = word[263:220];
            in_center_x = word[279:264];
            in_center_y = word[295:280];
            in_valid    = 1'b1;
            while (!in_ready) begin
                @(posedge clk);
                #1;
            end
            @(posedge clk);
            #1;
            take_cycle  = cycle;
            in_valid    = 1'b0;
            in_sq       = 44'hBADBADBADBA;
            in_su       = 44'hBADBADBADBA;
            in_center_x = 16'hDEAD;

            // Optional reset in mid-computation
            if (reset_at >= 0) begin
                repeat (reset_at) @(posedge clk);
                #1;
                rst_n = 1'b0;
                repeat (3) @(posedge clk);
                #1;
                if (out_valid || in_ready) begin
                    $display("ERROR vector %0d: handshakes not held low in reset", index);
                    errors = errors + 1;
                end
                rst_n = 1'b1;
            end else begin
                // Wait for the result, then hold it back for a random time
                wait_cycles = 0;
                while (!out_valid && wait_cycles < TIMEOUT) begin
                    @(posedge clk);
                    #1;
                    wait_cycles = wait_cycles + 1;
                end
                latency = cycle - take_cycle;
                if (expected_latency < 0) begin
                    expected_latency = latency;
                end
                if (!out_valid || latency != expected_latency) begin
                    $display("ERROR vector %0d: latency %0d, expected %0d", index, latency, expected_latency);
                    errors = errors + 1;
                end
                wait_cycles = $urandom(seed) % 3;
                seed = seed + 1;
                out_ready = 1'b0;
                repeat (wait_cycles) @(posedge clk);
                #1;
                if (out_size != expected_size || out_cog_x != expected_cog_x || out_cog_y != expected_cog_y
                    || out_length != expected_length || out_width != expected_width || out_psi != expected_psi
                    || out_alpha != expected_alpha || out_empty != expected_empty
                    || out_axis_undefined != expected_axis || out_alpha_undefined != expected_alpha_flag) begin
                    if (errors < 20) begin
                        $display("ERROR vector %0d: sums %0d %0d %0d %0d %0d %0d centre %0d %0d", index,
                                 word[43:0], word[87:44], word[131:88], word[175:132], word[219:176],
                                 word[263:220], word[279:264], word[295:280]);
                        $display("  got      size %0d cog %0d %0d length %0d width %0d psi %0d alpha %0d flags %b%b%b",
                                 out_size, out_cog_x, out_cog_y, out_length, out_width, $signed(out_psi),
                                 out_alpha, out_empty, out_axis_undefined, out_alpha_undefined);
                        $display("  expected size %0d cog %0d %0d length %0d width %0d psi %0d alpha %0d flags %b%b%b",
                                 expected_size, expected_cog_x, expected_cog_y, expected_length, expected_width,
                                 $signed(expected_psi), expected_alpha, expected_empty, expected_axis,
                                 expected_alpha_flag);
                    end
                    errors = errors + 1;
                end
                checked = checked + 1;
                out_ready = 1'b1;
                @(posedge clk);
                #1;
                out_ready = ($urandom(seed) % 4) != 0;
                seed = seed + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // One CORDIC vector
    // ------------------------------------------------------------------------

    task automatic apply_angle(input integer index);
        reg [199:0] word;
        begin
            word              = angle_vectors[index];
            angle_x_negative  = word[0];
            angle_x_magnitude = word[85:1];
            angle_y_negative  = word[86];
            angle_y_magnitude = word[171:87];
            angle_start       = 1'b1;
            @(posedge clk);
            #1;
            angle_start = 1'b0;
            while (angle_busy) begin
                @(posedge clk);
                #1;
            end
            if (angle_result != word[192:172]) begin
                if (errors < 20) begin
                    $display("ERROR angle vector %0d: x %s%0d y %s%0d got %0d expected %0d", index,
                             word[0] ? "-" : "", word[85:1], word[86] ? "-" : "", word[171:87],
                             $signed(angle_result), $signed(word[192:172]));
                end
                errors = errors + 1;
            end
            angle_checked = angle_checked + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    integer index;
    integer count_file;
    integer scanned;
    reg [1023:0] vector_file;
    reg [1023:0] count_path;
    reg [1023:0] angle_file;
    reg [1023:0] angle_count_path;

    initial begin
        clk              = 1'b0;
        rst_n            = 1'b0;
        in_valid         = 1'b0;
        out_ready        = 1'b1;
        in_sq            = 44'd0;
        in_su            = 44'd0;
        in_sv            = 44'd0;
        in_suu           = 44'd0;
        in_svv           = 44'd0;
        in_suv           = 44'd0;
        in_center_x      = 16'd0;
        in_center_y      = 16'd0;
        angle_start       = 1'b0;
        angle_x_negative  = 1'b0;
        angle_x_magnitude = 85'd0;
        angle_y_negative  = 1'b0;
        angle_y_magnitude = 85'd0;
        angle_checked     = 0;
        errors           = 0;
        checked          = 0;
        cycle            = 0;
        expected_latency = -1;
        held_valid       = 1'b0;
        held_result      = 174'd0;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            $display("BENCH FAIL: no +vectors=FILE");
            $finish;
        end
        if (!$value$plusargs("count=%s", count_path)) begin
            $display("BENCH FAIL: no +count=FILE");
            $finish;
        end
        count_file = $fopen(count_path, "r");
        if (count_file == 0) begin
            $display("BENCH FAIL: cannot open the vector count");
            $finish;
        end
        scanned = $fscanf(count_file, "%d", vector_count);
        $fclose(count_file);
        if (scanned != 1 || vector_count < 1 || vector_count > MAX_VECTORS) begin
            $display("BENCH FAIL: bad vector count");
            $finish;
        end
        $readmemh(vector_file, vectors, 0, vector_count - 1);
        if (!$value$plusargs("angles=%s", angle_file) || !$value$plusargs("angle_count=%s", angle_count_path)) begin
            $display("BENCH FAIL: no +angles=FILE +angle_count=FILE");
            $finish;
        end
        count_file = $fopen(angle_count_path, "r");
        if (count_file == 0) begin
            $display("BENCH FAIL: cannot open the angle vector count");
            $finish;
        end
        scanned = $fscanf(count_file, "%d", angle_count);
        $fclose(count_file);
        if (scanned != 1 || angle_count < 1 || angle_count > MAX_VECTORS) begin
            $display("BENCH FAIL: bad angle vector count");
            $finish;
        end
        $readmemh(angle_file, angle_vectors, 0, angle_count - 1);

        repeat (4) @(posedge clk);
        #1;
        if (out_valid || in_ready) begin
            $display("ERROR: handshakes not held low in reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;

        // Sums offered from the first cycle after reset
        apply_vector(0, -1, 1'b1);

        for (index = 0; index < angle_count; index = index + 1) begin
            apply_angle(index);
        end

        for (index = 1; index < vector_count; index = index + 1) begin
            apply_vector(index, -1, 1'b0);
        end

        // Reset in mid-computation, then the same sums again
        for (reset_vector = 0; reset_vector < 8; reset_vector = reset_vector + 1) begin
            index = ($urandom(seed) % vector_count);
            seed = seed + 1;
            apply_vector(index, $urandom(seed) % 540, 1'b0);
            seed = seed + 1;
            apply_vector(index, -1, 1'b1);
        end

        $display("FIGURE solve_latency %0d", expected_latency);
        $display("FIGURE solve_vectors %0d", checked);
        $display("FIGURE angle_vectors %0d", angle_checked);
        if (errors == 0 && checked == vector_count + 8 && angle_checked == angle_count) begin
            $display("BENCH PASS: %0d solve vectors, %0d angle vectors, latency %0d cycles", checked,
                     angle_checked, expected_latency);
        end else begin
            $display("BENCH FAIL: %0d errors in %0d vectors", errors, checked);
        end
        $finish;
    end

endmodule
