// ============================================================================
// hillas_survivor_queue.v
// Credit-drained queue of survivor records and row markers
// ============================================================================

module hillas_survivor_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [4:0]  column_base,

    input  wire        write_valid,
    input  wire        write_end,
    input  wire [23:0] write_data,

    input  wire        row_start,
    input  wire        decision,
    input  wire [2:0]  decision_count,

    input  wire        credit,

    output reg         surv_valid,
    output reg         surv_end,
    output reg  [31:0] surv_data,
    output reg         surv_room
);

    // Five rows are open for a few cycles after each row's first beat, so
    // the room for them and one more row takes six rows of seven entries.
    localparam integer DEPTH       = 42;
    localparam integer ROW_ENTRIES = 7;
    localparam integer CREDITS     = 4;
    localparam integer GROUPS      = 6;
    localparam integer GROUP_SIZE  = DEPTH / GROUPS;

    localparam integer LAST_NUMBER = DEPTH - 1;
    localparam [5:0]   LAST_ENTRY  = LAST_NUMBER[5:0];
    localparam [5:0]   FULL        = DEPTH[5:0];
    localparam [5:0]   LAST_ROW    = 6'd39;

    reg  [5:0]       write_pointer;
    reg  [DEPTH-1:0] next_select;
    reg  [5:0]       count;
    reg  [3:0]       pending;
    reg  [3:0]       rows_open;
    reg  [2:0]       credits;
    reg  [24:0]      head;
    reg  [5:0]       head_row;

    wire       accept = write_valid & (count != FULL);
    wire       send   = (count != 6'd0) & (credits != 3'd0);

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    wire [24:0] entry_word [0:DEPTH-1];

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire       entry_clk;
            wire       entry_load;
            reg [24:0] word;

            assign entry_load = accept & (write_pointer == index);

            hillas_clock_gate u_gate (
                .clk       (clk),
                .enable    (entry_load),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    word <= 25'd0;
                end else begin
                    word <= {write_end, write_data};
                end
            end

            assign entry_word[index] = word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pointers and counts
    // ------------------------------------------------------------------------

    // The read side keeps the entry after the head as a one-hot select, so
    // the wide read mux starts at a flop and needs no pointer decode.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 6'd0;
            next_select   <= {{(DEPTH-2){1'b0}}, 2'b10};
            count         <= 6'd0;
        end else begin
            if (accept) begin
                write_pointer <= (write_pointer == LAST_ENTRY) ? 6'd0 : write_pointer + 6'd1;
            end
            if (send) begin
                next_select <= {next_select[DEPTH-2:0], next_select[DEPTH-1]};
            end
            count <= count + {5'd0, accept} - {5'd0, send};
        end
    end

    // Entries promised to rows that are decided but not yet written
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending   <= 4'd0;
            rows_open <= 4'd0;
        end else begin
            pending   <= pending + (decision ? {1'b0, decision_count} + 4'd1 : 4'd0) - {3'd0, write_valid};
            rows_open <= rows_open + {3'd0, row_start} - {3'd0, decision};
        end
    end

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= CREDITS[2:0];
        end else begin
            credits <= credits + {2'd0, credit} - {2'd0, send};
        end
    end

    // ------------------------------------------------------------------------
    // Head prefetch
    // ------------------------------------------------------------------------

    // AND-OR read of the entry after the head
    wire [24:0] group_word [0:GROUPS-1];

    genvar group;
    genvar member;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            wire [24:0] partial [0:GROUP_SIZE-1];

            for (member = 0; member < GROUP_SIZE; member = member + 1) begin : g_member
                localparam integer NUMBER = group * GROUP_SIZE + member;

                wire [24:0] picked = entry_word[NUMBER] & {25{next_select[NUMBER]}};

                if (member == 0) begin : g_first
                    assign partial[member] = picked;
                end else begin : g_more
                    assign partial[member] = partial[member-1] | picked;
                end
            end

            assign group_word[group] = partial[GROUP_SIZE-1];
        end
    endgenerate

    wire [24:0] next_word = group_word[0] | group_word[1] | group_word[2] | group_word[3] | group_word[4] | group_word[5];

    // The head register holds the entry at the read position whenever the
    // queue is not empty. A record written into an empty queue, or into a
    // queue whose last entry leaves, becomes the head straight from the
    // write port, because its entry is loaded on the same edge.
    wire head_load   = send | (count == 6'd0);
    wire head_bypass = (count == 6'd0) | (count == 6'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 25'd0;
        end else if (head_load) begin
            head <= head_bypass ? {write_end, write_data} : next_word;
        end
    end

    // ------------------------------------------------------------------------
    // Head row
    // ------------------------------------------------------------------------

    // Entries carry no row, so the row of the head follows from the last
    // marker sent. It is taken from the marker's own row rather than
    // counted, which realigns it at every row end.
    wire       head_end    = head[24];
    wire [5:0] marker_row  = head[5:0];
    wire       marker_sent = send & head_end;
    wire [5:0] row_after   = (marker_row == LAST_ROW) ? 6'd0 : marker_row + 6'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_row <= 6'd0;
        end else if (marker_sent) begin
            head_row <= row_after;
        end
    end

    // ------------------------------------------------------------------------
    // Output and room
    // ------------------------------------------------------------------------

    wire [15:0] head_charge   = head[15:0];
    wire [2:0]  head_column   = head[18:16];
    wire [3:0]  head_time     = head[22:19];
    wire        head_core     = head[23];

    // Pixel index 36 row + camera column
    wire [5:0]  camera_column = {1'b0, column_base} + {3'd0, head_column};
    wire [10:0] pixel_index   = {head_row, 5'd0} + {3'd0, head_row, 2'd0} + {5'd0, camera_column};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            surv_valid <= 1'b0;
            surv_end   <= 1'b0;
            surv_data  <= 32'd0;
        end else begin
            surv_valid <= send;
            if (send) begin
                surv_end <= head_end;
                if (head_end) begin
                    surv_data <= {26'd0, marker_row};
                end else begin
                    surv_data <= {head_core, head_time, pixel_index, head_charge};
                end
            end
        end
    end

    // Room for every row already received plus one more
    wire [7:0] reserved = ({4'd0, rows_open} + 8'd1) * ROW_ENTRIES[7:0];
    wire [7:0] used     = {2'd0, count} + {4'd0, pending} + reserved;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            surv_room <= 1'b0;
        end else begin
            surv_room <= (used <= DEPTH[7:0]);
        end
    end

endmodule
