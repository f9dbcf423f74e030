// ============================================================================
// hillas_cut.v
// Core test, then survivor test two rows behind
// ============================================================================

module hillas_cut (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [2:0]   neighbors,
    input  wire [3:0]   window,

    input  wire [127:0] row_time,
    input  wire [31:0]  row_bright,
    input  wire [23:0]  row_picture,
    input  wire [31:0]  row_core,

    input  wire         core_read,
    input  wire [5:0]   core_center,
    output wire         core_write,
    output wire [1:0]   core_slot,
    output wire [5:0]   core_flags,

    input  wire         survivor_read,
    input  wire [5:0]   survivor_center,
    output reg          decision,
    output reg  [5:0]   decision_row,
    output reg  [5:0]   decision_survive,
    output reg  [2:0]   decision_count
);

    localparam [5:0] LAST_ROW = 6'd39;

    // Functions are automatic because two processes call time_range and
    // slot_of. The slang front end of Yosys gives a static function one set
    // of variables, which both processes would then drive.

    // Each center pixel carries the range of peak times that coincide with
    // it, so a neighbor needs two 4-bit compares and no subtraction.
    function automatic [7:0] time_range;
        input [3:0] center_time;
        input [3:0] limit;
        reg   [4:0] upper;
        reg   [3:0] lower;
        begin
            upper      = {1'b0, center_time} + {1'b0, limit};
            lower      = (center_time > limit) ? center_time - limit : 4'd0;
            time_range = {(upper[4] ? 4'd15 : upper[3:0]), lower};
        end
    endfunction

    function automatic in_range;
        input [3:0] neighbor_time;
        input [7:0] range;
        begin
            in_range = (neighbor_time >= range[3:0]) & (neighbor_time <= range[7:4]);
        end
    endfunction

    function automatic [2:0] count_ones;
        input [5:0] bits;
        begin
            count_ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]}
                       + {2'b00, bits[3]} + {2'b00, bits[4]} + {2'b00, bits[5]};
        end
    endfunction

    // Rows around a center: index 0 is the row above, 1 the center, 2 the row
    // below. Rows outside the event read as disabled.
    function automatic [1:0] slot_of;
        input [1:0] center;
        input [1:0] offset;
        begin
            slot_of = center + offset - 2'd1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Core window
    // ------------------------------------------------------------------------

    reg        core_valid;
    reg [1:0]  core_center_slot;
    reg        core_parity;
    reg [23:0] core_bright;
    reg [95:0] core_time;
    reg [5:0]  core_picture;
    reg [47:0] core_range;

    reg [23:0] core_bright_next;
    reg [95:0] core_time_next;
    reg [47:0] core_range_next;

    always @(*) begin : p_core_select
        integer row;
        reg [1:0] slot;
        reg       in_event;
        for (row = 0; row < 3; row = row + 1) begin
            slot   = slot_of(core_center[1:0], row[1:0]);
            in_event = (row == 1) || (row == 0 && core_center != 6'd0) || (row == 2 && core_center != LAST_ROW);
            core_bright_next[row*8 +: 8] = in_event ? row_bright[slot*8 +: 8] : 8'd0;
            core_time_next[row*32 +: 32] = row_time[slot*32 +: 32];
        end
        for (row = 0; row < 6; row = row + 1) begin
            core_range_next[row*8 +: 8] = time_range(core_time_next[(9+row)*4 +: 4], window);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_valid       <= 1'b0;
            core_center_slot <= 2'd0;
            core_parity      <= 1'b0;
            core_bright      <= 24'd0;
            core_time        <= 96'd0;
            core_picture     <= 6'd0;
            core_range       <= 48'd0;
        end else begin
            core_valid <= core_read;
            if (core_read) begin
                core_center_slot <= core_center[1:0];
                core_parity      <= core_center[0];
                core_bright      <= core_bright_next;
                core_time        <= core_time_next;
                core_picture     <= row_picture[core_center[1:0]*6 +: 6];
                core_range       <= core_range_next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Coincidences kept from the core test
    // ------------------------------------------------------------------------

    // The survivor test of a row asks which neighbours coincide with each
    // pixel, which its core test already found. The answers are kept by row
    // modulo 3: the core test of row 39 comes before the survivor test of
    // row 37, so two stores would not do.
    function automatic [1:0] group_of;
        input [5:0] row;
        begin
            group_of = row % 6'd3;
        end
    endfunction

    reg [1:0]  core_group;
    reg [35:0] coincide_store [0:2];

    wire [35:0] core_coincide;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_group <= 2'd0;
        end else if (core_read) begin
            core_group <= group_of(core_center);
        end
    end

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : g_store
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    coincide_store[g] <= 36'd0;
                end else if (core_valid && core_group == g) begin
                    coincide_store[g] <= core_coincide;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Survivor window
    // ------------------------------------------------------------------------

    reg        survivor_valid;
    reg [5:0]  survivor_row;
    reg [1:0]  survivor_group;
    reg [23:0] survivor_core;

    reg [23:0] survivor_core_next;

    always @(*) begin : p_survivor_select
        integer row;
        reg [1:0] slot;
        reg       in_event;
        for (row = 0; row < 3; row = row + 1) begin
            slot   = slot_of(survivor_center[1:0], row[1:0]);
            in_event = (row == 1) || (row == 0 && survivor_center != 6'd0) || (row == 2 && survivor_center != LAST_ROW);
            survivor_core_next[row*8 +: 8] = in_event ? row_core[slot*8 +: 8] : 8'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            survivor_valid <= 1'b0;
            survivor_row   <= 6'd0;
            survivor_group <= 2'd0;
            survivor_core  <= 24'd0;
        end else begin
            survivor_valid <= survivor_read;
            if (survivor_read) begin
                survivor_row   <= survivor_center;
                survivor_group <= group_of(survivor_center);
                survivor_core  <= survivor_core_next;
            end
        end
    end

    wire [35:0] survivor_coincide = coincide_store[survivor_group];

    // ------------------------------------------------------------------------
    // Tests per column
    // ------------------------------------------------------------------------

    wire [5:0] core_result;
    wire [5:0] survive_result;
    wire [2:0] survive_count = count_ones(survive_result);

    genvar c;
    generate
        for (c = 0; c < 6; c = c + 1) begin : g_column
            localparam integer J = c + 1;

            // Core test
            wire [7:0] core_span        = core_range[c*8 +: 8];
            wire       core_lit         = core_bright[8+J];
            wire [7:0] core_near;

            // Near: 0..2 above (j-1, j, j+1), 3..5 below, 6 west, 7 east
            assign core_near[0] = core_lit & core_bright[J-1]    & in_range(core_time[(J-1)*4 +: 4], core_span);
            assign core_near[1] = core_lit & core_bright[J]      & in_range(core_time[J*4 +: 4], core_span);
            assign core_near[2] = core_lit & core_bright[J+1]    & in_range(core_time[(J+1)*4 +: 4], core_span);
            assign core_near[3] = core_lit & core_bright[16+J-1] & in_range(core_time[(16+J-1)*4 +: 4], core_span);
            assign core_near[4] = core_lit & core_bright[16+J]   & in_range(core_time[(16+J)*4 +: 4], core_span);
            assign core_near[5] = core_lit & core_bright[16+J+1] & in_range(core_time[(16+J+1)*4 +: 4], core_span);
            assign core_near[6] = core_lit & core_bright[8+J-1]  & in_range(core_time[(8+J-1)*4 +: 4], core_span);
            assign core_near[7] = core_lit & core_bright[8+J+1]  & in_range(core_time[(8+J+1)*4 +: 4], core_span);

            // Odd rows sit half a pitch east, so they see columns c and c+1 above and below
            wire [5:0] core_neighbours = core_parity
                                       ? {core_near[7:6], core_near[5:4], core_near[2:1]}
                                       : {core_near[7:6], core_near[4:3], core_near[1:0]};

            assign core_result[c] = core_picture[c] & (count_ones(core_neighbours) >= neighbors);

            assign core_coincide[c*6 +: 6] = core_neighbours;

            // Survivor test, on the core flags in the same order as the kept
            // coincidences, which already include the pixel's own bright flag
            wire [5:0] survivor_cores = survivor_row[0]
                                      ? {survivor_core[8+J+1], survivor_core[8+J-1],
                                         survivor_core[16+J+1], survivor_core[16+J],
                                         survivor_core[J+1], survivor_core[J]}
                                      : {survivor_core[8+J+1], survivor_core[8+J-1],
                                         survivor_core[16+J], survivor_core[16+J-1],
                                         survivor_core[J], survivor_core[J-1]};

            assign survive_result[c] = survivor_core[8+J] | (|(survivor_coincide[c*6 +: 6] & survivor_cores));
        end
    endgenerate

    assign core_write = core_valid;
    assign core_slot  = core_center_slot;
    assign core_flags = core_result;

    // ------------------------------------------------------------------------
    // Decision register
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision         <= 1'b0;
            decision_row     <= 6'd0;
            decision_survive <= 6'd0;
            decision_count   <= 3'd0;
        end else begin
            decision <= survivor_valid;
            if (survivor_valid) begin
                decision_row     <= survivor_row;
                decision_survive <= survive_result;
                decision_count   <= survive_count;
            end
        end
    end

endmodule
