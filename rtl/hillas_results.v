// ============================================================================
// hillas_results.v
// Moment sums, solve and Hillas record stream
// ============================================================================

module hillas_results (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         chain_valid,
    input  wire [2:0]   chain_index,
    input  wire [43:0]  chain_sum,

    input  wire         info_valid,
    input  wire [15:0]  info_event,
    input  wire [7:0]   info_stored,
    input  wire         info_overflow,
    input  wire         info_early_tlast,
    input  wire         info_missing_tlast,

    input  wire [15:0]  center_x,
    input  wire [15:0]  center_y,

    output wire [255:0] hillas_tdata,
    output reg          hillas_tvalid,
    input  wire         hillas_tready,
    output reg          record_taken
);

    localparam integer INFO_WIDTH = 27;

    genvar g;

    // ------------------------------------------------------------------------
    // Chain capture in the east column
    // ------------------------------------------------------------------------
    reg        capture_valid;
    reg [2:0]  capture_index;
    reg [43:0] capture_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_index <= 3'd0;
        end else begin
            capture_valid <= chain_valid;
            capture_index <= chain_index;
        end
    end

    always @(posedge clk) begin
        if (chain_valid) begin
            capture_sum <= chain_sum;
        end
    end

    // ------------------------------------------------------------------------
    // Sums register
    // ------------------------------------------------------------------------
    // The register loads only while it is empty. A chain that arrives while
    // it holds an unsolved set is ignored, which the admission limit on
    // events in flight makes unreachable.
    reg         sums_full;
    wire [43:0] sum_word [0:5];

    wire solve_ready;
    wire sums_taken = sums_full & solve_ready;
    wire sums_load  = capture_valid & ~sums_full;

    generate
        for (g = 0; g < 6; g = g + 1) begin : sum_slot
            localparam [2:0] INDEX = g;

            wire       slot_clk;
            reg [43:0] slot;

            hillas_clock_gate u_gate (
                .clk       (clk),
                .enable    (sums_load && capture_index == INDEX),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk or negedge rst_n) begin
                if (!rst_n) begin
                    slot <= 44'd0;
                end else begin
                    slot <= capture_sum;
                end
            end

            assign sum_word[g] = slot;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_full <= 1'b0;
        end else if (sums_taken) begin
            sums_full <= 1'b0;
        end else if (sums_load && capture_index == 3'd5) begin
            sums_full <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Solve
    // ------------------------------------------------------------------------
    wire        solve_valid;
    wire        record_load;
    wire [31:0] solve_size;
    wire [15:0] solve_cog_x;
    wire [15:0] solve_cog_y;
    wire [15:0] solve_length;
    wire [15:0] solve_width;
    wire [15:0] solve_psi;
    wire [15:0] solve_alpha;
    wire        solve_empty;
    wire        solve_axis_undefined;
    wire        solve_alpha_undefined;

    hillas_solve u_solve (
        .clk                 (clk),
        .rst_n               (rst_n),
        .in_valid            (sums_full),
        .in_ready            (solve_ready),
        .in_sq               (sum_word[0]),
        .in_su               (sum_word[1]),
        .in_sv               (sum_word[2]),
        .in_suu              (sum_word[3]),
        .in_svv              (sum_word[4]),
        .in_suv              (sum_word[5]),
        .in_center_x         (center_x),
        .in_center_y         (center_y),
        .out_valid           (solve_valid),
        .out_ready           (record_load),
        .out_size            (solve_size),
        .out_cog_x           (solve_cog_x),
        .out_cog_y           (solve_cog_y),
        .out_length          (solve_length),
        .out_width           (solve_width),
        .out_psi             (solve_psi),
        .out_alpha           (solve_alpha),
        .out_empty           (solve_empty),
        .out_axis_undefined  (solve_axis_undefined),
        .out_alpha_undefined (solve_alpha_undefined)
    );

    // ------------------------------------------------------------------------
    // Event information queue
    // ------------------------------------------------------------------------
    reg  [INFO_WIDTH-1:0] info_entry_0;
    reg  [INFO_WIDTH-1:0] info_entry_1;
    reg  [INFO_WIDTH-1:0] info_entry_2;
    reg  [1:0]            info_read;
    reg  [1:0]            info_write;
    reg  [1:0]            info_count;

    wire [INFO_WIDTH-1:0] info_in  = {info_missing_tlast, info_early_tlast, info_overflow, info_stored, info_event};
    wire                  info_pop = record_load;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            info_entry_0 <= {INFO_WIDTH{1'b0}};
            info_entry_1 <= {INFO_WIDTH{1'b0}};
            info_entry_2 <= {INFO_WIDTH{1'b0}};
        end else if (info_valid) begin
            case (info_write)
                2'd0:    info_entry_0 <= info_in;
                2'd1:    info_entry_1 <= info_in;
                default: info_entry_2 <= info_in;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            info_read  <= 2'd0;
            info_write <= 2'd0;
            info_count <= 2'd0;
        end else begin
            if (info_pop) begin
                info_read <= (info_read == 2'd2) ? 2'd0 : info_read + 2'd1;
            end
            if (info_valid) begin
                info_write <= (info_write == 2'd2) ? 2'd0 : info_write + 2'd1;
            end
            info_count <= info_count - {1'b0, info_pop} + {1'b0, info_valid};
        end
    end

    reg  [INFO_WIDTH-1:0] info_head;

    always @(*) begin
        case (info_read)
            2'd0:    info_head = info_entry_0;
            2'd1:    info_head = info_entry_1;
            default: info_head = info_entry_2;
        endcase
    end

    // ------------------------------------------------------------------------
    // Record register
    // ------------------------------------------------------------------------
    // The record register loads only when empty, so hillas_tready drives
    // nothing but the valid flag and the taken pulse.
    assign record_load = solve_valid & (info_count != 2'd0) & ~hillas_tvalid;

    wire        record_clk;
    reg [157:0] record;

    hillas_clock_gate u_record_gate (
        .clk       (clk),
        .enable    (record_load),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
    );

    always @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            record <= 158'd0;
        end else begin
            record <= {info_head[26:24],
                       solve_alpha_undefined,
                       solve_axis_undefined,
                       solve_empty,
                       info_head[23:16],
                       info_head[15:0],
                       solve_alpha,
                       solve_psi,
                       solve_width,
                       solve_length,
                       solve_cog_y,
                       solve_cog_x,
                       solve_size};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hillas_tvalid <= 1'b0;
            record_taken  <= 1'b0;
        end else begin
            record_taken <= hillas_tvalid & hillas_tready;
            if (record_load) begin
                hillas_tvalid <= 1'b1;
            end else if (hillas_tready) begin
                hillas_tvalid <= 1'b0;
            end
        end
    end

    assign hillas_tdata = {98'd0, record};

endmodule
