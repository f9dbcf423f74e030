// ============================================================================
// hillas_collector_stage.v
// Survivor collector stage, two records wide
// ============================================================================

module hillas_collector_stage #(
    parameter integer STAGE     = 5,
    parameter integer OWN_DEPTH = 22
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        surv_valid,
    input  wire        surv_end,
    input  wire [31:0] surv_data,
    output reg         surv_credit,

    input  wire        west_valid,
    input  wire [1:0]  west_count,
    input  wire        west_end,
    input  wire        west_dropped,
    input  wire [53:0] west_data,
    output reg         west_credit,

    output reg         east_valid,
    output reg  [1:0]  east_count,
    output reg         east_end,
    output reg         east_last,
    output reg         east_dropped,
    output reg  [53:0] east_data,
    input  wire        east_credit,

    input  wire [1:0]  east_full,
    output wire [1:0]  west_full
);

    // Queue sizes and limits
    localparam integer        OWN_BITS     = $clog2(OWN_DEPTH + 1);
    localparam integer        INDEX_BITS   = $clog2(OWN_DEPTH);
    localparam [OWN_BITS-1:0] OWN_LAST     = OWN_DEPTH[OWN_BITS-1:0] - 1'b1;
    localparam [OWN_BITS+1:0] OWN_LIMIT    = {2'b00, OWN_DEPTH[OWN_BITS-1:0]};
    localparam [OWN_BITS:0]   TILE_CREDITS = 4;
    localparam integer        BEAT_DEPTH   = 4;
    localparam integer        BEAT_WIDTH   = 58;
    localparam [5:0]          LAST_ROW     = 6'd39;
    localparam integer        COLUMN_BASE  = 6 * STAGE;
    localparam                FIRST_STAGE  = STAGE == 0;

    genvar g;

    // ------------------------------------------------------------------------
    // Full state from the east end
    // ------------------------------------------------------------------------
    reg [1:0] full_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_half <= 2'b00;
        end else begin
            full_half <= east_full;
        end
    end

    assign west_full = full_half;

    // ------------------------------------------------------------------------
    // Own tile input
    // ------------------------------------------------------------------------
    // A record of an event whose buffer half is full is dropped on arrival.
    // The row's end marker then carries the dropped flag, so the east end
    // still reports the overflow.
    reg  own_half;
    reg  row_dropped;

    // Stripe column from the pixel index. Half the index is 18 row + 3 STAGE
    // + column / 2, so its residue mod 3 is column / 2, and that residue is
    // the residue of the sum of its 2-bit digits.
    function [1:0] residue_3(input [9:0] value);
        reg [3:0] digits;
        reg [2:0] folded;
        begin
            digits = {2'b00, value[1:0]} + {2'b00, value[3:2]} + {2'b00, value[5:4]}
                   + {2'b00, value[7:6]} + {2'b00, value[9:8]};
            folded = {1'b0, digits[3:2]} + {1'b0, digits[1:0]};
            case (folded)
                3'd1, 3'd4: residue_3 = 2'd1;
                3'd2, 3'd5: residue_3 = 2'd2;
                default:    residue_3 = 2'd0;
            endcase
        end
    endfunction

    wire surv_record = surv_valid & ~surv_end;
    wire surv_marker = surv_valid & surv_end;
    wire drop_record = surv_record & full_half[own_half];
    wire own_push    = surv_valid & ~drop_record;
    wire marker_last = surv_data[5:0] == LAST_ROW;

    wire [10:0] surv_pixel     = surv_data[26:16];
    wire [2:0]  surv_column    = {residue_3(surv_pixel[10:1]), surv_pixel[0]};
    wire [23:0] surv_payload   = {surv_data[31:27], surv_column, surv_data[15:0]};
    wire [24:0] own_push_entry = surv_end ? {1'b1, 22'd0, row_dropped, marker_last} : {1'b0, surv_payload};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_half    <= 1'b0;
            row_dropped <= 1'b0;
        end else begin
            if (surv_marker) begin
                row_dropped <= 1'b0;
            end else if (drop_record) begin
                row_dropped <= 1'b1;
            end

            if (surv_marker && marker_last) begin
                own_half <= ~own_half;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Own queue
    // ------------------------------------------------------------------------
    // Pointers wrap at the depth, which need not be a power of two.
    function [OWN_BITS-1:0] own_step(input [OWN_BITS-1:0] pointer, input [1:0] step);
        reg [OWN_BITS:0] sum;
        begin
            sum = {1'b0, pointer} + {{(OWN_BITS-1){1'b0}}, step};
            if (sum > {1'b0, OWN_LAST}) begin
                sum = sum - {1'b0, OWN_LAST} - 1'b1;
            end
            own_step = sum[OWN_BITS-1:0];
        end
    endfunction

    reg  [OWN_BITS-1:0] own_read;
    reg  [OWN_BITS-1:0] own_write;
    reg  [OWN_BITS:0]   own_count;
    reg  [1:0]          own_pop;

    wire [24:0] own_entry [0:OWN_DEPTH-1];

    generate
        for (g = 0; g < OWN_DEPTH; g = g + 1) begin : own_slot
            localparam [OWN_BITS-1:0] INDEX = g;

            wire       slot_clk;
            reg [24:0] slot;

            hillas_clock_gate u_gate (
                .clk       (clk),
                .enable    (own_push && own_write == INDEX),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk or negedge rst_n) begin
                if (!rst_n) begin
                    slot <= 25'd0;
                end else begin
                    slot <= own_push_entry;
                end
            end

            assign own_entry[g] = slot;
        end
    endgenerate

    // The pointers one and two entries ahead are kept in registers, and
    // every step is computed before the pop is known, to keep the adders
    // out of the path from the queue head to the pop decision.
    reg  [OWN_BITS-1:0] own_read_1;
    reg  [OWN_BITS-1:0] own_read_2;

    wire [OWN_BITS-1:0] own_read_3 = own_step(own_read_2, 2'd1);
    wire [OWN_BITS-1:0] own_read_4 = own_step(own_read_2, 2'd2);
    wire [OWN_BITS-1:0] own_read_5 = own_step(own_read_2, 2'd3);
    wire [OWN_BITS-1:0] own_write_next = own_step(own_write, {1'b0, own_push});
    wire [OWN_BITS:0]   own_kept_0 = own_count + {{OWN_BITS{1'b0}}, own_push};
    wire [OWN_BITS:0]   own_kept_1 = own_kept_0 - {{OWN_BITS{1'b0}}, 1'b1};
    wire [OWN_BITS:0]   own_kept_2 = own_kept_0 - {{(OWN_BITS-1){1'b0}}, 2'd2};
    wire [OWN_BITS:0]   own_kept_3 = own_kept_0 - {{(OWN_BITS-1){1'b0}}, 2'd3};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_read   <= {OWN_BITS{1'b0}};
            own_read_1 <= {{(OWN_BITS-1){1'b0}}, 1'b1};
            own_read_2 <= {{(OWN_BITS-2){1'b0}}, 2'd2};
            own_write  <= {OWN_BITS{1'b0}};
            own_count  <= {(OWN_BITS+1){1'b0}};
        end else begin
            case (own_pop)
                2'd0: begin
                    own_read   <= own_read;
                    own_read_1 <= own_read_1;
                    own_read_2 <= own_read_2;
                    own_count  <= own_kept_0;
                end
                2'd1: begin
                    own_read   <= own_read_1;
                    own_read_1 <= own_read_2;
                    own_read_2 <= own_read_3;
                    own_count  <= own_kept_1;
                end
                2'd2: begin
                    own_read   <= own_read_2;
                    own_read_1 <= own_read_3;
                    own_read_2 <= own_read_4;
                    own_count  <= own_kept_2;
                end
                default: begin
                    own_read   <= own_read_3;
                    own_read_1 <= own_read_4;
                    own_read_2 <= own_read_5;
                    own_count  <= own_kept_3;
                end
            endcase
            own_write <= own_write_next;
        end
    end

    // ------------------------------------------------------------------------
    // Credits to the own tile
    // ------------------------------------------------------------------------
    // Every credit reserves one queue entry. A credit is issued while the
    // entries stored and reserved are fewer than the depth, so the tile can
    // never overrun the queue. No more than the tile's initial four credits
    // are outstanding, because the tile's credit counter is three bits wide.
    reg  [OWN_BITS:0]   own_reserved;

    wire [OWN_BITS+1:0] own_claimed = {1'b0, own_count} + {1'b0, own_reserved};
    wire                own_issue   = (own_claimed < OWN_LIMIT) & (own_reserved < TILE_CREDITS);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_reserved <= TILE_CREDITS;
            surv_credit  <= 1'b0;
        end else begin
            own_reserved <= own_reserved - {{OWN_BITS{1'b0}}, surv_valid} + {{OWN_BITS{1'b0}}, own_issue};
            surv_credit  <= own_issue;
        end
    end

    // ------------------------------------------------------------------------
    // West beat FIFO
    // ------------------------------------------------------------------------
    reg  [1:0] beat_read;
    reg  [1:0] beat_write;
    reg  [2:0] beat_count;
    reg        beat_pop;

    wire [BEAT_WIDTH-1:0] west_entry = {west_count, west_end, west_dropped, west_data};
    wire [BEAT_WIDTH-1:0] beat_entry [0:BEAT_DEPTH-1];

    generate
        for (g = 0; g < BEAT_DEPTH; g = g + 1) begin : beat_slot
            localparam [1:0] INDEX = g;

            wire                  slot_clk;
            reg  [BEAT_WIDTH-1:0] slot;

            hillas_clock_gate u_gate (
                .clk       (clk),
                .enable    (west_valid && beat_write == INDEX),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk or negedge rst_n) begin
                if (!rst_n) begin
                    slot <= {BEAT_WIDTH{1'b0}};
                end else begin
                    slot <= west_entry;
                end
            end

            assign beat_entry[g] = slot;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_read   <= 2'd0;
            beat_write  <= 2'd0;
            beat_count  <= 3'd0;
            west_credit <= 1'b0;
        end else begin
            beat_read   <= beat_read + {1'b0, beat_pop};
            beat_write  <= beat_write + {1'b0, west_valid};
            beat_count  <= beat_count - {2'd0, beat_pop} + {2'd0, west_valid};
            west_credit <= beat_pop;
        end
    end

    // ------------------------------------------------------------------------
    // Row sequencer
    // ------------------------------------------------------------------------
    // A row leaves as the records from the west followed by the own records.
    // The row end rides on the beat with the last records, so a record pair
    // is sent only once the entry after it is known. Every record sent
    // belongs to the row of the next row end, so link records carry no row.
    reg        own_phase;
    reg        held_dropped;
    reg  [2:0] east_credits;

    wire [BEAT_WIDTH-1:0] beat_head = beat_entry[beat_read];

    // Own record to link record, camera column 6 STAGE + stripe column
    function [26:0] link_record(input [23:0] payload);
        link_record = {payload[23:19], COLUMN_BASE[5:0] + {3'd0, payload[18:16]}, payload[15:0]};
    endfunction

    wire [1:0]  head_count   = beat_head[57:56];
    wire        head_end     = beat_head[55];
    wire        head_dropped = beat_head[54];
    wire [53:0] head_data    = beat_head[53:0];
    wire        head_valid   = beat_count != 3'd0;

    // Pointers stay below the depth, so their upper bits select nothing
    wire [INDEX_BITS-1:0] own_index_0 = own_read[INDEX_BITS-1:0];
    wire [INDEX_BITS-1:0] own_index_1 = own_read_1[INDEX_BITS-1:0];
    wire [INDEX_BITS-1:0] own_index_2 = own_read_2[INDEX_BITS-1:0];

    wire [24:0] own_head_0   = own_entry[own_index_0];
    wire [24:0] own_head_1   = own_entry[own_index_1];
    wire [2:0]  own_head_2   = {own_entry[own_index_2][24], own_entry[own_index_2][1:0]};

    wire        own_valid_0  = own_count != {(OWN_BITS+1){1'b0}};
    wire        own_valid_1  = own_count > {{OWN_BITS{1'b0}}, 1'b1};
    wire        own_valid_2  = own_count > {{(OWN_BITS-1){1'b0}}, 2'd2};
    wire        marker_0     = own_head_0[24];
    wire        marker_1     = own_head_1[24];
    wire        marker_2     = own_head_2[2];
    wire [23:0] own_data_0   = own_head_0[23:0];
    wire [23:0] own_data_1   = own_head_1[23:0];
    wire [1:0]  own_flags_2  = own_head_2[1:0];
    wire [26:0] own_link_0   = link_record(own_data_0);
    wire [26:0] own_link_1   = link_record(own_data_1);

    wire        can_send     = east_credits != 3'd0;
    wire        west_turn    = ~FIRST_STAGE & ~own_phase;

    reg         send;
    reg  [1:0]  send_count;
    reg         send_end;
    reg         send_last;
    reg         send_dropped;
    reg  [53:0] send_data;
    reg         next_own_phase;
    reg         next_held_dropped;

    always @(*) begin
        send              = 1'b0;
        send_count        = 2'd0;
        send_end          = 1'b0;
        send_last         = 1'b0;
        send_dropped      = 1'b0;
        send_data         = {own_link_1, own_link_0};
        beat_pop          = 1'b0;
        own_pop           = 2'd0;
        next_own_phase    = own_phase;
        next_held_dropped = held_dropped;

        if (can_send && west_turn) begin
            // West records, then the row end or a switch to own records
            if (head_valid && !head_end) begin
                send       = head_count != 2'd0;
                send_count = head_count;
                send_data  = head_data;
                beat_pop   = 1'b1;
            end else if (head_valid && own_valid_0) begin
                beat_pop   = 1'b1;
                send_count = head_count;
                send_data  = head_data;
                if (marker_0) begin
                    send         = 1'b1;
                    send_end     = 1'b1;
                    send_last    = own_data_0[0];
                    send_dropped = head_dropped | own_data_0[1];
                    own_pop      = 2'd1;
                end else begin
                    send              = head_count != 2'd0;
                    next_own_phase    = 1'b1;
                    next_held_dropped = head_dropped;
                end
            end
        end else if (can_send && own_valid_0) begin
            // Own records in pairs, the row end with the last of them
            if (marker_0) begin
                send              = 1'b1;
                send_end          = 1'b1;
                send_last         = own_data_0[0];
                send_dropped      = held_dropped | own_data_0[1];
                own_pop           = 2'd1;
                next_own_phase    = 1'b0;
                next_held_dropped = 1'b0;
            end else if (own_valid_1 && marker_1) begin
                send              = 1'b1;
                send_count        = 2'd1;
                send_end          = 1'b1;
                send_last         = own_data_1[0];
                send_dropped      = held_dropped | own_data_1[1];
                own_pop           = 2'd2;
                next_own_phase    = 1'b0;
                next_held_dropped = 1'b0;
            end else if (own_valid_2 && marker_2) begin
                send              = 1'b1;
                send_count        = 2'd2;
                send_end          = 1'b1;
                send_last         = own_flags_2[0];
                send_dropped      = held_dropped | own_flags_2[1];
                own_pop           = 2'd3;
                next_own_phase    = 1'b0;
                next_held_dropped = 1'b0;
            end else if (own_valid_2) begin
                send              = 1'b1;
                send_count        = 2'd2;
                own_pop           = 2'd2;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_phase    <= 1'b0;
            held_dropped <= 1'b0;
            east_credits <= BEAT_DEPTH[2:0];
        end else begin
            own_phase    <= next_own_phase;
            held_dropped <= next_held_dropped;
            east_credits <= east_credits - {2'd0, send} + {2'd0, east_credit};
        end
    end

    // ------------------------------------------------------------------------
    // East beat register
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            east_valid   <= 1'b0;
            east_count   <= 2'd0;
            east_end     <= 1'b0;
            east_last    <= 1'b0;
            east_dropped <= 1'b0;
            east_data    <= 54'd0;
        end else begin
            east_valid   <= send;
            east_count   <= send_count;
            east_end     <= send_end;
            east_last    <= send_last;
            east_dropped <= send_dropped;
            if (send) begin
                east_data <= send_data;
            end
        end
    end

endmodule
