// ============================================================================
// hillas_serializer.v
// Survivor records of a decided row, one per cycle
// ============================================================================

module hillas_serializer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [4:0]   column_base,

    input  wire         decision,
    input  wire [5:0]   decision_row,
    input  wire [5:0]   decision_survive,

    input  wire [383:0] row_charge,
    input  wire [127:0] row_time,
    input  wire [31:0]  row_core,

    output reg          record_valid,
    output reg          record_end,
    output reg  [23:0]  record_data,
    output reg          record_survivor,
    output reg  [5:0]   record_row,
    output reg  [5:0]   record_column
);

    // Columns 0 to 5 take one cycle each, the row-end marker the seventh.
    // The decision registers hold for the whole sequence.
    reg       active;
    reg [2:0] column;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            column <= 3'd0;
        end else if (decision) begin
            active <= 1'b1;
            column <= 3'd1;
        end else if (active) begin
            active <= (column != 3'd6);
            column <= column + 3'd1;
        end
    end

    wire        sequence_start = decision;
    wire [2:0]  pixel          = sequence_start ? 3'd0 : column;
    wire        running        = sequence_start | (active & (column != 3'd6));
    wire        marker         = active & (column == 3'd6);

    wire [1:0]  slot           = decision_row[1:0];
    wire [4:0]  charge_entry   = {3'b000, slot} * 5'd6 + {2'b00, pixel};
    wire [4:0]  flag_entry     = {slot, 3'b000} + {2'b00, pixel} + 5'd1;
    wire [15:0] charge         = row_charge[charge_entry*16 +: 16];
    wire [3:0]  peak_time      = row_time[flag_entry*4 +: 4];
    wire        core           = row_core[flag_entry];
    wire        survive        = decision_survive[pixel];

    wire [5:0]  global_column  = {1'b0, column_base} + {3'b000, pixel};

    // Record register in the stored form
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid    <= 1'b0;
            record_end      <= 1'b0;
            record_data     <= 24'd0;
            record_survivor <= 1'b0;
            record_row      <= 6'd0;
            record_column   <= 6'd0;
        end else begin
            record_valid    <= (running & survive) | marker;
            record_survivor <= running & survive;
            record_end      <= marker;
            if (marker) begin
                record_data <= {18'd0, decision_row};
            end else if (running) begin
                record_data <= {core, peak_time, pixel, charge};
            end
            record_row    <= decision_row;
            record_column <= global_column;
        end
    end

endmodule
