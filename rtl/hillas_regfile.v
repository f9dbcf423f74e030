// ============================================================================
// hillas_regfile.v
// Register file and calibration bus decode
// ============================================================================

module hillas_regfile (
    input  wire        clk,
    input  wire        core_rst_n,

    input  wire        bus_valid,
    input  wire        bus_write,
    input  wire [11:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output wire        bus_done,
    output wire [31:0] bus_rdata,

    output wire        cal_valid,
    output wire        cal_write,
    output wire [2:0]  cal_stripe,
    output wire [7:0]  cal_addr,
    output wire [31:0] cal_wdata,
    input  wire        cal_done,
    input  wire [31:0] cal_rdata,

    input  wire        status_framing_set,
    input  wire        status_overflow_set,
    input  wire        record_taken,

    output wire [15:0] picture,
    output wire [15:0] boundary,
    output wire [2:0]  neighbors,
    output wire [3:0]  window,
    output wire [15:0] center_x,
    output wire [15:0] center_y
);

    /* verilator lint_off UNUSEDPARAM */
`include "hillas_defs.vh"
/* verilator lint_on UNUSEDPARAM */

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam [11:0] ADDRESS_CAPABILITY = 12'h000;
    localparam [11:0] ADDRESS_STATUS     = 12'h001;
    localparam [11:0] ADDRESS_RECORDS    = 12'h002;
    localparam [11:0] ADDRESS_PICTURE    = 12'h010;
    localparam [11:0] ADDRESS_BOUNDARY   = 12'h011;
    localparam [11:0] ADDRESS_NEIGHBORS  = 12'h012;
    localparam [11:0] ADDRESS_WINDOW     = 12'h013;
    localparam [11:0] ADDRESS_CENTER_X   = 12'h014;
    localparam [11:0] ADDRESS_CENTER_Y   = 12'h015;

    localparam [15:0] RESET_PICTURE      = 16'd600;
    localparam [15:0] RESET_BOUNDARY     = 16'd300;
    localparam [2:0]  RESET_NEIGHBORS    = 3'd2;
    localparam [3:0]  RESET_WINDOW       = 4'd4;
    localparam [15:0] RESET_CENTER_X     = 16'd4544;
    localparam [15:0] RESET_CENTER_Y     = 16'd4323;

    // Records per event include the trailer
    localparam integer RECORDS_PER_EVENT = 256;
    localparam [31:0]  CAPABILITY        = RECORDS_PER_EVENT * 256 + TILES * 16 + LANES;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------
    // Calibration window 0x400 to 0x9FF, one 256-word page per stripe
    wire [3:0] page        = bus_addr[11:8];
    wire       cal_range   = (page >= 4'd4) & (page <= 4'd9);
    wire [2:0] stripe      = page[2:0] - 3'd4;

    // The bus holds bus_valid until bus_done, so own_done makes the local
    // registers act once per access. It has no reset because it only
    // follows bus_valid, which is cleared synchronously by the port.
    reg own_done;

    wire own_access = bus_valid & ~cal_range & ~own_done;
    wire own_write  = own_access & bus_write;

    always @(posedge clk) begin
        own_done <= own_access;
    end

    // ------------------------------------------------------------------------
    // Cut and centre registers
    // ------------------------------------------------------------------------
    reg [15:0] picture_value;
    reg [15:0] boundary_value;
    reg [2:0]  neighbors_value;
    reg [3:0]  window_value;
    reg [15:0] center_x_value;
    reg [15:0] center_y_value;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            picture_value   <= RESET_PICTURE;
            boundary_value  <= RESET_BOUNDARY;
            neighbors_value <= RESET_NEIGHBORS;
            window_value    <= RESET_WINDOW;
            center_x_value  <= RESET_CENTER_X;
            center_y_value  <= RESET_CENTER_Y;
        end else if (own_write) begin
            case (bus_addr)
                ADDRESS_PICTURE:   picture_value   <= bus_wdata[15:0];
                ADDRESS_BOUNDARY:  boundary_value  <= bus_wdata[15:0];
                ADDRESS_NEIGHBORS: neighbors_value <= bus_wdata[2:0];
                ADDRESS_WINDOW:    window_value    <= bus_wdata[3:0];
                ADDRESS_CENTER_X:  center_x_value  <= bus_wdata[15:0];
                ADDRESS_CENTER_Y:  center_y_value  <= bus_wdata[15:0];
                default:           ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Status and record count
    // ------------------------------------------------------------------------
    // A set pulse in the same cycle as a clearing write wins, so no error is
    // lost.
    reg        framing_error;
    reg        overflow;
    reg [15:0] records;

    wire status_write = own_write & (bus_addr == ADDRESS_STATUS);

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            framing_error <= 1'b0;
            overflow      <= 1'b0;
        end else begin
            framing_error <= status_framing_set  | (framing_error & ~(status_write & bus_wdata[0]));
            overflow      <= status_overflow_set | (overflow      & ~(status_write & bus_wdata[1]));
        end
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            records <= 16'd0;
        end else if (record_taken) begin
            records <= records + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------
    reg [31:0] own_value;

    always @(*) begin
        case (bus_addr)
            ADDRESS_CAPABILITY: own_value = CAPABILITY;
            ADDRESS_STATUS:     own_value = {30'd0, overflow, framing_error};
            ADDRESS_RECORDS:    own_value = {16'd0, records};
            ADDRESS_PICTURE:    own_value = {16'd0, picture_value};
            ADDRESS_BOUNDARY:   own_value = {16'd0, boundary_value};
            ADDRESS_NEIGHBORS:  own_value = {29'd0, neighbors_value};
            ADDRESS_WINDOW:     own_value = {28'd0, window_value};
            ADDRESS_CENTER_X:   own_value = {16'd0, center_x_value};
            ADDRESS_CENTER_Y:   own_value = {16'd0, center_y_value};
            default:            own_value = 32'd0;
        endcase
    end

    reg [31:0] own_read_data;

    always @(posedge clk) begin
        if (own_access) begin
            own_read_data <= own_value;
        end
    end

    // ------------------------------------------------------------------------
    // Calibration bus
    // ------------------------------------------------------------------------
    // Passed through from the port's registers, which clear synchronously, so
    // a core reset never moves cal_valid between clock edges.
    assign cal_valid  = bus_valid & cal_range;
    assign cal_write  = bus_write;
    assign cal_stripe = stripe;
    assign cal_addr   = bus_addr[7:0];
    assign cal_wdata  = bus_wdata;

    assign bus_done   = own_done | (cal_valid & cal_done);
    assign bus_rdata  = cal_range ? cal_rdata : own_read_data;

    assign picture    = picture_value;
    assign boundary   = boundary_value;
    assign neighbors  = neighbors_value;
    assign window     = window_value;
    assign center_x   = center_x_value;
    assign center_y   = center_y_value;

endmodule
