// ============================================================================
// hillas_outbuf.v
// Survivor buffers, trailer writer and pixel stream
// ============================================================================

module hillas_outbuf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        srst_n,
    input  wire        scan_en,

    input  wire        collect_valid,
    input  wire [1:0]  collect_count,
    input  wire        collect_end,
    input  wire        collect_last,
    input  wire        collect_dropped,
    input  wire [53:0] collect_data,
    output reg         collect_credit,
    output reg  [1:0]  collect_full,

    input  wire        event_info_valid,
    input  wire [15:0] event_number,
    input  wire        event_early_tlast,
    input  wire        event_missing_tlast,
    output reg  [1:0]  half_released,
    output reg         status_overflow_set,

    output reg         result_info_valid,
    output reg  [15:0] result_event,
    output reg  [7:0]  result_stored,
    output reg         result_overflow,
    output reg         result_early_tlast,
    output reg         result_missing_tlast,

    output wire [31:0] pix_tdata,
    output reg         pix_tvalid,
    output wire        pix_tlast,
    input  wire        pix_tready
);

    // Queue sizes and limits
    localparam integer BEAT_DEPTH = 4;
    localparam integer BEAT_WIDTH = 69;
    localparam integer RING_DEPTH = 5;
    localparam [3:0]   PIX_LIMIT  = 4'd4;
    localparam [7:0]   STORE_MAX  = 8'd255;

    // ------------------------------------------------------------------------
    // Collector beat FIFO
    // ------------------------------------------------------------------------
    reg  [1:0] beat_read;
    reg  [1:0] beat_write;
    reg  [2:0] beat_count;
    wire       beat_pop;

    // ------------------------------------------------------------------------
    // Row of the arriving beat
    // ------------------------------------------------------------------------
    // Rows are counted by the row ends that arrive and kept as the index of
    // the row's first pixel, 36 row, so a record needs one add. The add is
    // made as a beat enters the FIFO, which has time to spare, and not on
    // the way from the FIFO to the SRAM pins. Only the end of row 39 carries
    // the last flag, so the flag alone returns the count to row 0.
    localparam [10:0] ROW_PIXELS = 11'd36;

    reg  [10:0] row_base;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_base <= 11'd0;
        end else if (collect_valid && collect_end && collect_last) begin
            row_base <= 11'd0;
        end else if (collect_valid && collect_end) begin
            row_base <= row_base + ROW_PIXELS;
        end
    end

    // Link record to the survivor record of the pixel stream
    function [31:0] pixel_record(input [10:0] base, input [26:0] record);
        pixel_record = {record[26:22], base + {5'd0, record[21:16]}, record[15:0]};
    endfunction

    wire [31:0] collect_record_0 = pixel_record(row_base, collect_data[26:0]);
    wire [31:0] collect_record_1 = pixel_record(row_base, collect_data[53:27]);

    wire [BEAT_WIDTH-1:0] collect_entry = {collect_count, collect_end, collect_last, collect_dropped,
                                           collect_record_1, collect_record_0};
    wire [BEAT_WIDTH-1:0] beat_entry [0:BEAT_DEPTH-1];

    genvar g;
    generate
        for (g = 0; g < BEAT_DEPTH; g = g + 1) begin : beat_slot
            localparam [1:0] INDEX = g;

            wire                  slot_clk;
            reg  [BEAT_WIDTH-1:0] slot;

            hillas_clock_gate u_gate (
                .clk       (clk),
                .enable    (collect_valid && beat_write == INDEX),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk or negedge rst_n) begin
                if (!rst_n) begin
                    slot <= {BEAT_WIDTH{1'b0}};
                end else begin
                    slot <= collect_entry;
                end
            end

            assign beat_entry[g] = slot;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_read      <= 2'd0;
            beat_write     <= 2'd0;
            beat_count     <= 3'd0;
            collect_credit <= 1'b0;
        end else begin
            beat_read      <= beat_read + {1'b0, beat_pop};
            beat_write     <= beat_write + {1'b0, collect_valid};
            beat_count     <= beat_count - {2'd0, beat_pop} + {2'd0, collect_valid};
            collect_credit <= beat_pop;
        end
    end

    wire [BEAT_WIDTH-1:0] beat_head = beat_entry[beat_read];

    wire [1:0]  head_count   = beat_head[68:67];
    wire        head_end     = beat_head[66];
    wire        head_last    = beat_head[65];
    wire        head_dropped = beat_head[64];
    wire [31:0] head_record_0 = beat_head[31:0];
    wire [31:0] head_record_1 = beat_head[63:32];
    wire        head_valid   = beat_count != 3'd0;


    // ------------------------------------------------------------------------
    // Event information queue
    // ------------------------------------------------------------------------
    reg  [17:0] info_entry_0;
    reg  [17:0] info_entry_1;
    reg         info_read;
    reg         info_write;
    reg  [1:0]  info_count;
    wire        info_pop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            info_entry_0 <= 18'd0;
            info_entry_1 <= 18'd0;
        end else if (event_info_valid && !info_write) begin
            info_entry_0 <= {event_missing_tlast, event_early_tlast, event_number};
        end else if (event_info_valid) begin
            info_entry_1 <= {event_missing_tlast, event_early_tlast, event_number};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            info_read  <= 1'b0;
            info_write <= 1'b0;
            info_count <= 2'd0;
        end else begin
            info_read  <= info_read ^ info_pop;
            info_write <= info_write ^ event_info_valid;
            info_count <= info_count - {1'b0, info_pop} + {1'b0, event_info_valid};
        end
    end

    wire [17:0] info_head    = info_read ? info_entry_1 : info_entry_0;
    wire [15:0] info_event   = info_head[15:0];
    wire        info_early   = info_head[16];
    wire        info_missing = info_head[17];

    // ------------------------------------------------------------------------
    // Record writer
    // ------------------------------------------------------------------------
    // Record k of an event goes to SRAM k mod 2 at word k / 2 of the event's
    // half. A beat holds consecutive records, so its two records always go
    // to different SRAMs and one beat is written in one cycle.
    reg        write_half;
    reg  [7:0] write_count;
    reg        write_overflow;
    reg        trailer_pending;

    assign beat_pop = head_valid & ~trailer_pending;

    wire       first_valid  = head_count != 2'd0;
    wire       second_valid = head_count == 2'd2;
    wire [7:0] next_index   = write_count + 8'd1;
    wire       first_store  = beat_pop & first_valid & (write_count != STORE_MAX);
    wire       second_store = beat_pop & second_valid & (next_index != STORE_MAX) & (write_count != STORE_MAX);
    wire       first_lost   = first_valid & (write_count == STORE_MAX);
    wire       second_lost  = second_valid & ((next_index == STORE_MAX) | (write_count == STORE_MAX));
    wire       beat_lost    = beat_pop & (first_lost | second_lost | (head_end & head_dropped));

    wire [7:0] stored_after = write_count + {7'd0, first_store} + {7'd0, second_store};
    wire       event_ends   = beat_pop & head_end & head_last;

    wire       trailer_write = trailer_pending & (info_count != 2'd0);
    assign info_pop = trailer_write;

    wire [31:0] trailer_word = {info_event, 5'd0, info_missing, info_early, write_overflow, write_count};

    reg        record_request_0;
    reg        record_request_1;
    reg [7:0]  record_address_0;
    reg [7:0]  record_address_1;
    reg [31:0] record_data_0;
    reg [31:0] record_data_1;

    always @(*) begin
        if (trailer_write) begin
            record_request_0 = ~write_count[0];
            record_request_1 = write_count[0];
            record_address_0 = {write_half, write_count[7:1]};
            record_address_1 = {write_half, write_count[7:1]};
            record_data_0    = trailer_word;
            record_data_1    = trailer_word;
        end else if (!write_count[0]) begin
            record_request_0 = first_store;
            record_request_1 = second_store;
            record_address_0 = {write_half, write_count[7:1]};
            record_address_1 = {write_half, write_count[7:1]};
            record_data_0    = head_record_0;
            record_data_1    = head_record_1;
        end else begin
            record_request_0 = second_store;
            record_request_1 = first_store;
            record_address_0 = {write_half, next_index[7:1]};
            record_address_1 = {write_half, write_count[7:1]};
            record_data_0    = head_record_1;
            record_data_1    = head_record_0;
        end
    end

    wire any_write = record_request_0 | record_request_1;

    // ------------------------------------------------------------------------
    // Writer state and event completion
    // ------------------------------------------------------------------------
    reg  [1:0] half_done;
    reg  [7:0] half_stored_0;
    reg  [7:0] half_stored_1;
    wire       trailer_taken;
    reg        read_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_half      <= 1'b0;
            write_count     <= 8'd0;
            write_overflow  <= 1'b0;
            trailer_pending <= 1'b0;
            collect_full    <= 2'b00;
        end else if (trailer_write) begin
            write_half               <= ~write_half;
            write_count              <= 8'd0;
            write_overflow           <= 1'b0;
            trailer_pending          <= 1'b0;
            collect_full[write_half] <= 1'b0;
        end else if (beat_pop) begin
            write_count     <= stored_after;
            write_overflow  <= write_overflow | beat_lost;
            trailer_pending <= event_ends;
            if (stored_after == STORE_MAX) begin
                collect_full[write_half] <= 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_done      <= 2'b00;
            half_stored_0  <= 8'd0;
            half_stored_1  <= 8'd0;
        end else begin
            if (trailer_taken) begin
                half_done[read_half] <= 1'b0;
            end
            if (trailer_write) begin
                half_done[write_half] <= 1'b1;
            end
            if (trailer_write && !write_half) begin
                half_stored_0 <= write_count;
            end
            if (trailer_write && write_half) begin
                half_stored_1 <= write_count;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Event result and status
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_info_valid    <= 1'b0;
            result_event         <= 16'd0;
            result_stored        <= 8'd0;
            result_overflow      <= 1'b0;
            result_early_tlast   <= 1'b0;
            result_missing_tlast <= 1'b0;
            status_overflow_set  <= 1'b0;
        end else begin
            result_info_valid   <= trailer_write;
            status_overflow_set <= trailer_write & write_overflow;
            if (trailer_write) begin
                result_event         <= info_event;
                result_stored        <= write_count;
                result_overflow      <= write_overflow;
                result_early_tlast   <= info_early;
                result_missing_tlast <= info_missing;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pair reader
    // ------------------------------------------------------------------------
    // A read takes both SRAMs at one word and is issued only in a cycle
    // without a write. While the half is still being written, a pair is read
    // once both of its records are stored. Each read in flight reserves two
    // entries of the pixel queue (ring and port register), so a read needs
    // four entries free of six.
    reg  [7:0] read_pair;
    reg  [6:0] return_pair;
    reg  [2:0] read_reserved;
    wire [2:0] pix_count;

    wire       read_done    = half_done[read_half];
    wire [7:0] read_stored  = read_half ? half_stored_1 : half_stored_0;
    wire [8:0] read_word    = {read_pair, 1'b0};
    wire       pair_written = (write_half == read_half) & (read_word + 9'd1 < {1'b0, write_count});
    wire       pair_ready   = read_done ? (read_word <= {1'b0, read_stored}) : pair_written;
    wire [3:0] pix_claimed  = {1'b0, pix_count} + {1'b0, read_reserved};
    wire       read_request = pair_ready & ~any_write & (pix_claimed <= PIX_LIMIT);

    wire [31:0] read_data_0;
    wire [31:0] read_data_1;
    wire        read_valid_0;
    wire        read_valid_1;
    wire        read_return = read_valid_0 & read_valid_1;

    wire [7:0]  return_word   = {return_pair, 1'b0};
    wire [7:0]  return_odd    = {return_pair, 1'b1};
    wire        second_return = ~read_done | (return_odd <= read_stored);
    wire        first_trailer = read_done & (return_word == read_stored);
    wire        second_trailer = read_done & (return_odd == read_stored);

    assign trailer_taken = pix_tvalid & pix_tready & pix_tlast;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_half     <= 1'b0;
            read_pair     <= 8'd0;
            return_pair   <= 7'd0;
            read_reserved <= 3'd0;
            half_released <= 2'b00;
        end else begin
            half_released <= 2'b00;
            if (trailer_taken) begin
                read_half                <= ~read_half;
                read_pair                <= 8'd0;
                return_pair              <= 7'd0;
                half_released[read_half] <= 1'b1;
            end else begin
                if (read_request) begin
                    read_pair <= read_pair + 8'd1;
                end
                if (read_return) begin
                    return_pair <= return_pair + 7'd1;
                end
            end
            read_reserved <= read_reserved + (read_request ? 3'd2 : 3'd0) - (read_return ? 3'd2 : 3'd0);
        end
    end

    // ------------------------------------------------------------------------
    // SRAMs
    // ------------------------------------------------------------------------
    wire [7:0] read_address = {read_half, read_pair[6:0]};

    hillas_sram u_sram_out_0 (
        .clk        (clk),
        .srst_n     (srst_n),
        .request    (record_request_0 | read_request),
        .write      (record_request_0),
        .address    (record_request_0 ? record_address_0 : read_address),
        .write_data (record_data_0),
        .read_data  (read_data_0),
        .read_valid (read_valid_0)
    );

    hillas_sram u_sram_out_1 (
        .clk        (clk),
        .srst_n     (srst_n),
        .request    (record_request_1 | read_request),
        .write      (record_request_1),
        .address    (record_request_1 ? record_address_1 : read_address),
        .write_data (record_data_1),
        .read_data  (read_data_1),
        .read_valid (read_valid_1)
    );

    // ------------------------------------------------------------------------
    // Pixel stream ring and port register
    // ------------------------------------------------------------------------
    // Returned words wait in a five-entry ring and move to the port register
    // when it is free, so pix_tready only enables the port register, the read
    // pointer and the count. A word bypasses the ring only while the port
    // register and the ring are both empty, a test that leaves pix_tready out.
    localparam [2:0] RING_LAST = 3'd4;

    wire [32:0] ring [0:RING_DEPTH-1];
    reg  [2:0]  ring_read;
    reg  [2:0]  ring_write;
    reg  [2:0]  ring_count;
    reg  [32:0] port_word;

    wire [32:0] first_word  = {first_trailer, read_data_0};
    wire [32:0] second_word = {second_trailer, read_data_1};
    wire [32:0] ring_head   = ring[ring_read];

    // Each control has one value for pix_tready high and one for low, and
    // pix_tready only picks between them
    wire        ring_empty   = ring_count == 3'd0;
    wire        port_direct  = read_return & ~pix_tvalid & ring_empty;
    wire        load_ready   = ~ring_empty;
    wire        load_stall   = ~ring_empty & ~pix_tvalid;
    wire        port_load    = pix_tready ? load_ready : load_stall;
    wire        fill_ready   = ~ring_empty | port_direct;
    wire        fill_stall   = fill_ready & ~pix_tvalid;
    wire        port_fill    = pix_tready ? fill_ready : fill_stall;
    wire        first_queued = read_return & ~port_direct;
    wire        second_queued = read_return & second_return;
    wire [32:0] port_next    = ring_empty ? first_word : ring_head;

    // Ring pointers wrap at the depth
    wire [2:0]  write_next  = (ring_write == RING_LAST) ? 3'd0 : ring_write + 3'd1;
    wire [2:0]  write_after = (write_next == RING_LAST) ? 3'd0 : write_next + 3'd1;
    wire [2:0]  read_next   = (ring_read == RING_LAST) ? 3'd0 : ring_read + 3'd1;

    wire        write_one   = first_queued | (port_direct & second_queued);
    wire        write_two   = first_queued & second_queued;
    wire [32:0] write_word  = port_direct ? second_word : first_word;
    wire [2:0]  ring_grown  = ring_count + {2'd0, first_queued} + {2'd0, second_queued};
    wire [2:0]  ring_shrunk = ring_grown - 3'd1;

    assign pix_count = ring_count + {2'd0, pix_tvalid};

    generate
        for (g = 0; g < RING_DEPTH; g = g + 1) begin : pix_slot
            localparam [2:0] INDEX = g;

            reg [32:0] slot;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    slot <= 33'd0;
                end else if (write_one && ring_write == INDEX) begin
                    slot <= write_word;
                end else if (write_two && write_next == INDEX) begin
                    slot <= second_word;
                end
            end

            assign ring[g] = slot;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_read  <= 3'd0;
            ring_write <= 3'd0;
            ring_count <= 3'd0;
            port_word  <= 33'd0;
            pix_tvalid <= 1'b0;
        end else begin
            if (write_two) begin
                ring_write <= write_after;
            end else if (write_one) begin
                ring_write <= write_next;
            end
            if (port_load) begin
                ring_read  <= read_next;
                ring_count <= ring_shrunk;
            end else begin
                ring_count <= ring_grown;
            end
            if (port_fill) begin
                port_word <= port_next;
            end
            pix_tvalid <= pix_tready ? fill_ready : (pix_tvalid | fill_ready);
        end
    end

    assign pix_tdata = port_word[31:0];
    assign pix_tlast = port_word[32];

endmodule
