// ============================================================================
// hillas_line_buffer.v
// Four rows of charge, time and flags with halo columns
// ============================================================================

module hillas_line_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         charge_write,
    input  wire [1:0]   charge_slot,
    input  wire [2:0]   charge_column,
    input  wire [15:0]  charge_value,
    input  wire [3:0]   charge_time,
    input  wire         charge_bright,
    input  wire         charge_picture,

    input  wire         halo_write,
    input  wire [1:0]   halo_slot,
    input  wire         halo_west_bright,
    input  wire [3:0]   halo_west_time,
    input  wire         halo_east_bright,
    input  wire [3:0]   halo_east_time,

    input  wire         core_write,
    input  wire [1:0]   core_slot,
    input  wire [5:0]   core_flags,

    input  wire         halo_core_write,
    input  wire [1:0]   halo_core_slot,
    input  wire         halo_west_core,
    input  wire         halo_east_core,

    output wire [383:0] row_charge,
    output wire [127:0] row_time,
    output wire [31:0]  row_bright,
    output wire [23:0]  row_picture,
    output wire [31:0]  row_core
);

    // A row sits in slot (row mod 4). Row outputs are indexed by slot and by
    // column j = c + 1, where j = 0 is the west halo and j = 7 the east halo.

    genvar slot;
    genvar column;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot

            // Own pixels
            for (column = 0; column < 6; column = column + 1) begin : g_pixel
                wire        pixel_clk;
                wire        pixel_load;
                reg  [15:0] charge;
                reg  [3:0]  peak_time;
                reg         bright;
                reg         picture;

                assign pixel_load = charge_write & (charge_slot == slot) & (charge_column == column);

                hillas_clock_gate u_gate (
                    .clk       (clk),
                    .enable    (pixel_load),
                    .scan_en   (scan_en),
                    .gated_clk (pixel_clk)
                );

                always @(posedge pixel_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        charge    <= 16'd0;
                        peak_time <= 4'd0;
                        bright    <= 1'b0;
                        picture   <= 1'b0;
                    end else begin
                        charge    <= charge_value;
                        peak_time <= charge_time;
                        bright    <= charge_bright;
                        picture   <= charge_picture;
                    end
                end

                assign row_charge[(slot*6+column)*16 +: 16]   = charge;
                assign row_time[(slot*8+column+1)*4 +: 4]     = peak_time;
                assign row_bright[slot*8+column+1]            = bright;
                assign row_picture[slot*6+column]             = picture;
            end

            // Halo columns and core flags
            reg       west_bright;
            reg [3:0] west_time;
            reg       east_bright;
            reg [3:0] east_time;
            reg       west_core;
            reg       east_core;
            reg [5:0] core;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    west_bright <= 1'b0;
                    west_time   <= 4'd0;
                    east_bright <= 1'b0;
                    east_time   <= 4'd0;
                end else if (halo_write && halo_slot == slot) begin
                    west_bright <= halo_west_bright;
                    west_time   <= halo_west_time;
                    east_bright <= halo_east_bright;
                    east_time   <= halo_east_time;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    core <= 6'd0;
                end else if (core_write && core_slot == slot) begin
                    core <= core_flags;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    west_core <= 1'b0;
                    east_core <= 1'b0;
                end else if (halo_core_write && halo_core_slot == slot) begin
                    west_core <= halo_west_core;
                    east_core <= halo_east_core;
                end
            end

            assign row_time[(slot*8)*4 +: 4]   = west_time;
            assign row_time[(slot*8+7)*4 +: 4] = east_time;
            assign row_bright[slot*8]          = west_bright;
            assign row_bright[slot*8+7]        = east_bright;
            assign row_core[slot*8 +: 8]       = {east_core, core, west_core};
        end
    endgenerate

endmodule
