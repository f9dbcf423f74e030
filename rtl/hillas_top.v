// ============================================================================
// hillas_top.v
// Hillas engine top: feeders, tiles, collector and solve
// ============================================================================

module hillas_top (
    input  wire         clk,
    // rst_n clears the core asynchronously and also feeds the synchronous
    // reset of the SRAM side, both on purpose.
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire         cfg_clk,
    input  wire         cfg_rst_n,

    input  wire [431:0] wave_tdata,
    input  wire         wave_tvalid,
    input  wire         wave_tlast,
    output wire         wave_tready,

    output wire [255:0] hillas_tdata,
    output wire         hillas_tvalid,
    input  wire         hillas_tready,

    output wire [31:0]  pix_tdata,
    output wire         pix_tvalid,
    output wire         pix_tlast,
    input  wire         pix_tready,

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [31:0]  reg_rdata,
    output wire         reg_ack,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    /* verilator lint_off UNUSEDPARAM */
    `include "hillas_defs.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam integer FEED_BITS = 12 * LANES;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire core_rst_n;
    wire core_srst_n;
    wire cfg_rst_sync_n;

    hillas_reset_sync u_reset_core (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    hillas_reset_sync_assert u_reset_core_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_srst_n)
    );

    hillas_reset_sync u_reset_cfg (
        .clk        (cfg_clk),
        .rst_n      (cfg_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (cfg_rst_sync_n)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    wire        cross_req;
    wire        cross_write;
    wire [11:0] cross_addr;
    wire [31:0] cross_wdata;
    wire        cross_ack;
    wire [31:0] cross_rdata;

    wire        bus_valid;
    wire        bus_write;
    wire [11:0] bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_done;
    wire [31:0] bus_rdata;

    hillas_regport_cfg u_regport_cfg (
        .cfg_clk        (cfg_clk),
        .cfg_rst_sync_n (cfg_rst_sync_n),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_ack        (reg_ack),
        .xreq           (cross_req),
        .xwrite         (cross_write),
        .xaddr          (cross_addr),
        .xwdata         (cross_wdata),
        .xack           (cross_ack),
        .xrdata         (cross_rdata)
    );

    hillas_regport_core u_regport_core (
        .clk         (clk),
        .core_srst_n (core_srst_n),
        .xreq        (cross_req),
        .xwrite      (cross_write),
        .xaddr       (cross_addr),
        .xwdata      (cross_wdata),
        .xack        (cross_ack),
        .xrdata      (cross_rdata),
        .bus_valid   (bus_valid),
        .bus_write   (bus_write),
        .bus_addr    (bus_addr),
        .bus_wdata   (bus_wdata),
        .bus_done    (bus_done),
        .bus_rdata   (bus_rdata)
    );

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------
    wire        cal_valid;
    wire        cal_write;
    wire [2:0]  cal_stripe;
    wire [7:0]  cal_addr;
    wire [31:0] cal_wdata;
    wire        cal_done;
    wire [31:0] cal_rdata;

    wire        status_framing_set;
    wire        status_overflow_set;
    wire        record_taken;

    wire [15:0] picture;
    wire [15:0] boundary;
    wire [2:0]  neighbors;
    wire [3:0]  window;
    wire [15:0] center_x;
    wire [15:0] center_y;

    hillas_regfile u_regfile (
        .clk                 (clk),
        .core_rst_n          (core_rst_n),
        .bus_valid           (bus_valid),
        .bus_write           (bus_write),
        .bus_addr            (bus_addr),
        .bus_wdata           (bus_wdata),
        .bus_done            (bus_done),
        .bus_rdata           (bus_rdata),
        .cal_valid           (cal_valid),
        .cal_write           (cal_write),
        .cal_stripe          (cal_stripe),
        .cal_addr            (cal_addr),
        .cal_wdata           (cal_wdata),
        .cal_done            (cal_done),
        .cal_rdata           (cal_rdata),
        .status_framing_set  (status_framing_set),
        .status_overflow_set (status_overflow_set),
        .record_taken        (record_taken),
        .picture             (picture),
        .boundary            (boundary),
        .neighbors           (neighbors),
        .window              (window),
        .center_x            (center_x),
        .center_y            (center_y)
    );

    // ------------------------------------------------------------------------
    // Framer
    // ------------------------------------------------------------------------
    wire [5:0]  stripe_ready;
    wire        beat_valid;
    wire        beat_pad;
    wire [3:0]  beat_index;
    wire [5:0]  beat_row;
    wire        cal_read;
    wire [7:0]  cal_address;

    wire [5:0]  surv_room;
    wire [1:0]  half_released;

    wire [15:0] thr_picture;
    wire [15:0] thr_boundary;
    wire [2:0]  thr_neighbors;
    wire [3:0]  thr_window;

    wire        event_info_valid;
    wire [15:0] event_info_number;
    wire        event_info_early_tlast;
    wire        event_info_missing_tlast;

    hillas_framer u_framer (
        .clk                      (clk),
        .rst_n                    (core_rst_n),
        .core_srst_n              (core_srst_n),
        .wave_tvalid              (wave_tvalid),
        .wave_tlast               (wave_tlast),
        .wave_tready              (wave_tready),
        .stripe_ready             (stripe_ready),
        .beat_valid               (beat_valid),
        .beat_pad                 (beat_pad),
        .beat_index               (beat_index),
        .beat_row                 (beat_row),
        .cal_read                 (cal_read),
        .cal_address              (cal_address),
        .surv_room                (surv_room),
        .record_taken             (record_taken),
        .half_released            (half_released),
        .picture                  (picture),
        .boundary                 (boundary),
        .neighbors                (neighbors),
        .window                   (window),
        .thr_picture              (thr_picture),
        .thr_boundary             (thr_boundary),
        .thr_neighbors            (thr_neighbors),
        .thr_window               (thr_window),
        .event_info_valid         (event_info_valid),
        .event_info_number        (event_info_number),
        .event_info_early_tlast   (event_info_early_tlast),
        .event_info_missing_tlast (event_info_missing_tlast),
        .status_framing_set       (status_framing_set)
    );

    // ------------------------------------------------------------------------
    // Stripe signals
    // ------------------------------------------------------------------------
    // Bundles are indexed by stripe. Halo bundles are named after the tile
    // edge that drives them.
    wire [5:0]                  feed_valid;
    wire [6*FEED_BITS-1:0]      feed_sample;
    wire [23:0]                 feed_beat;
    wire [35:0]                 feed_row;
    wire [5:0]                  feed_pad;
    wire [5:0]                  feed_cal_valid;
    wire [17:0]                 feed_cal_column;
    wire [149:0]                feed_cal_word;

    wire [5:0]                  sram_request;
    wire [5:0]                  sram_write;
    wire [47:0]                 sram_address;
    wire [191:0]                sram_write_data;
    wire [191:0]                sram_read_data;
    wire [5:0]                  sram_read_valid;

    wire [5:0]                  stripe_cal_done;
    wire [191:0]                stripe_cal_rdata;

    wire [5:0]                  surv_valid;
    wire [5:0]                  surv_end;
    wire [191:0]                surv_data;
    wire [5:0]                  surv_credit;

    wire [4:0]                  east_out_bright;
    wire [19:0]                 east_out_time;
    wire [4:0]                  east_out_core;
    wire [5:1]                  west_out_bright;
    wire [23:4]                 west_out_time;
    wire [5:1]                  west_out_core;

    wire [5:0]                  chain_valid;
    wire [17:0]                 chain_index;
    wire [263:0]                chain_sum;

    wire [5:0]                  collect_valid;
    wire [11:0]                 collect_count;
    wire [5:0]                  collect_end;
    wire                        collect_last;
    wire [5:0]                  collect_dropped;
    wire [323:0]                collect_data;
    wire [5:1]                  stage_credit;
    wire [11:2]                 stage_full;

    wire                        outbuf_credit;
    wire [1:0]                  outbuf_full;

    // Outputs at the ends of the row of tiles and stages have no load
    wire                        unused_west_out_bright;
    wire [3:0]                  unused_west_out_time;
    wire                        unused_west_out_core;
    wire                        unused_east_out_bright;
    wire [3:0]                  unused_east_out_time;
    wire                        unused_east_out_core;
    wire [4:0]                  unused_east_last;
    wire                        unused_west_credit;
    wire [1:0]                  unused_west_full;
    wire [3:0]                  unused_scan_in = scan_in[15:12];

    // Calibration bus return, one stripe at a time
    assign cal_done  = |stripe_cal_done;
    assign cal_rdata = stripe_cal_rdata[31:0]
                     | stripe_cal_rdata[63:32]
                     | stripe_cal_rdata[95:64]
                     | stripe_cal_rdata[127:96]
                     | stripe_cal_rdata[159:128]
                     | stripe_cal_rdata[191:160];

    // ------------------------------------------------------------------------
    // Stripe 0
    // ------------------------------------------------------------------------
    hillas_feeder #(
        .STRIPE (0)
    ) u_feeder_0 (
        .clk             (clk),
        .srst_n          (core_srst_n),
        .wave_data       (wave_tdata[71:0]),
        .stripe_ready    (stripe_ready[0]),
        .beat_valid      (beat_valid),
        .beat_pad        (beat_pad),
        .beat_index      (beat_index),
        .beat_row        (beat_row),
        .cal_read        (cal_read),
        .cal_address     (cal_address),
        .cal_valid       (cal_valid),
        .cal_write       (cal_write),
        .cal_stripe      (cal_stripe),
        .cal_addr        (cal_addr),
        .cal_wdata       (cal_wdata),
        .cal_done        (stripe_cal_done[0]),
        .cal_rdata       (stripe_cal_rdata[31:0]),
        .sram_request    (sram_request[0]),
        .sram_write      (sram_write[0]),
        .sram_address    (sram_address[7:0]),
        .sram_write_data (sram_write_data[31:0]),
        .sram_read_data  (sram_read_data[31:0]),
        .sram_read_valid (sram_read_valid[0]),
        .feed_valid      (feed_valid[0]),
        .feed_sample     (feed_sample[0*FEED_BITS +: FEED_BITS]),
        .feed_beat       (feed_beat[3:0]),
        .feed_row        (feed_row[5:0]),
        .feed_pad        (feed_pad[0]),
        .feed_cal_valid  (feed_cal_valid[0]),
        .feed_cal_column (feed_cal_column[2:0]),
        .feed_cal_word   (feed_cal_word[24:0])
    );

    hillas_sram u_sram_cal_0 (
        .clk        (clk),
        .srst_n     (core_srst_n),
        .request    (sram_request[0]),
        .write      (sram_write[0]),
        .address    (sram_address[7:0]),
        .write_data (sram_write_data[31:0]),
        .read_data  (sram_read_data[31:0]),
        .read_valid (sram_read_valid[0])
    );

    hillas_tile u_tile_0 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .tile_index       (3'd0),
        .feed_valid       (feed_valid[0]),
        .feed_sample      (feed_sample[0*FEED_BITS +: FEED_BITS]),
        .feed_beat        (feed_beat[3:0]),
        .feed_row         (feed_row[5:0]),
        .feed_pad         (feed_pad[0]),
        .feed_cal_valid   (feed_cal_valid[0]),
        .feed_cal_column  (feed_cal_column[2:0]),
        .feed_cal_word    (feed_cal_word[24:0]),
        .thr_picture      (thr_picture),
        .thr_boundary     (thr_boundary),
        .thr_neighbors    (thr_neighbors),
        .thr_window       (thr_window),
        .surv_valid       (surv_valid[0]),
        .surv_end         (surv_end[0]),
        .surv_data        (surv_data[31:0]),
        .surv_credit      (surv_credit[0]),
        .surv_room        (surv_room[0]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[1:0]),
        .scan_out         (scan_out[1:0]),
        .west_in_bright   (1'b0),
        .west_in_time     (4'd0),
        .west_in_core     (1'b0),
        .west_out_bright  (unused_west_out_bright),
        .west_out_time    (unused_west_out_time),
        .west_out_core    (unused_west_out_core),
        .east_in_bright   (west_out_bright[1]),
        .east_in_time     (west_out_time[7:4]),
        .east_in_core     (west_out_core[1]),
        .east_out_bright  (east_out_bright[0]),
        .east_out_time    (east_out_time[3:0]),
        .east_out_core    (east_out_core[0]),
        .chain_in_valid   (1'b0),
        .chain_in_index   (3'd0),
        .chain_in_sum     (44'd0),
        .chain_out_valid  (chain_valid[0]),
        .chain_out_index  (chain_index[2:0]),
        .chain_out_sum    (chain_sum[43:0])
    );

    hillas_collector_stage #(
        .STAGE     (0),
        .OWN_DEPTH (8)
    ) u_collector_0 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .surv_valid   (surv_valid[0]),
        .surv_end     (surv_end[0]),
        .surv_data    (surv_data[31:0]),
        .surv_credit  (surv_credit[0]),
        .west_valid   (1'b0),
        .west_count   (2'd0),
        .west_end     (1'b0),
        .west_dropped (1'b0),
        .west_data    (54'd0),
        .west_credit  (unused_west_credit),
        .east_valid   (collect_valid[0]),
        .east_count   (collect_count[1:0]),
        .east_end     (collect_end[0]),
        .east_last    (unused_east_last[0]),
        .east_dropped (collect_dropped[0]),
        .east_data    (collect_data[53:0]),
        .east_credit  (stage_credit[1]),
        .east_full    (stage_full[3:2]),
        .west_full    (unused_west_full)
    );

    // ------------------------------------------------------------------------
    // Stripe 1
    // ------------------------------------------------------------------------
    hillas_feeder #(
        .STRIPE (1)
    ) u_feeder_1 (
        .clk             (clk),
        .srst_n          (core_srst_n),
        .wave_data       (wave_tdata[143:72]),
        .stripe_ready    (stripe_ready[1]),
        .beat_valid      (beat_valid),
        .beat_pad        (beat_pad),
        .beat_index      (beat_index),
        .beat_row        (beat_row),
        .cal_read        (cal_read),
        .cal_address     (cal_address),
        .cal_valid       (cal_valid),
        .cal_write       (cal_write),
        .cal_stripe      (cal_stripe),
        .cal_addr        (cal_addr),
        .cal_wdata       (cal_wdata),
        .cal_done        (stripe_cal_done[1]),
        .cal_rdata       (stripe_cal_rdata[63:32]),
        .sram_request    (sram_request[1]),
        .sram_write      (sram_write[1]),
        .sram_address    (sram_address[15:8]),
        .sram_write_data (sram_write_data[63:32]),
        .sram_read_data  (sram_read_data[63:32]),
        .sram_read_valid (sram_read_valid[1]),
        .feed_valid      (feed_valid[1]),
        .feed_sample     (feed_sample[1*FEED_BITS +: FEED_BITS]),
        .feed_beat       (feed_beat[7:4]),
        .feed_row        (feed_row[11:6]),
        .feed_pad        (feed_pad[1]),
        .feed_cal_valid  (feed_cal_valid[1]),
        .feed_cal_column (feed_cal_column[5:3]),
        .feed_cal_word   (feed_cal_word[49:25])
    );

    hillas_sram u_sram_cal_1 (
        .clk        (clk),
        .srst_n     (core_srst_n),
        .request    (sram_request[1]),
        .write      (sram_write[1]),
        .address    (sram_address[15:8]),
        .write_data (sram_write_data[63:32]),
        .read_data  (sram_read_data[63:32]),
        .read_valid (sram_read_valid[1])
    );

    hillas_tile u_tile_1 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .tile_index       (3'd1),
        .feed_valid       (feed_valid[1]),
        .feed_sample      (feed_sample[1*FEED_BITS +: FEED_BITS]),
        .feed_beat        (feed_beat[7:4]),
        .feed_row         (feed_row[11:6]),
        .feed_pad         (feed_pad[1]),
        .feed_cal_valid   (feed_cal_valid[1]),
        .feed_cal_column  (feed_cal_column[5:3]),
        .feed_cal_word    (feed_cal_word[49:25]),
        .thr_picture      (thr_picture),
        .thr_boundary     (thr_boundary),
        .thr_neighbors    (thr_neighbors),
        .thr_window       (thr_window),
        .surv_valid       (surv_valid[1]),
        .surv_end         (surv_end[1]),
        .surv_data        (surv_data[63:32]),
        .surv_credit      (surv_credit[1]),
        .surv_room        (surv_room[1]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[3:2]),
        .scan_out         (scan_out[3:2]),
        .west_in_bright   (east_out_bright[0]),
        .west_in_time     (east_out_time[3:0]),
        .west_in_core     (east_out_core[0]),
        .west_out_bright  (west_out_bright[1]),
        .west_out_time    (west_out_time[7:4]),
        .west_out_core    (west_out_core[1]),
        .east_in_bright   (west_out_bright[2]),
        .east_in_time     (west_out_time[11:8]),
        .east_in_core     (west_out_core[2]),
        .east_out_bright  (east_out_bright[1]),
        .east_out_time    (east_out_time[7:4]),
        .east_out_core    (east_out_core[1]),
        .chain_in_valid   (chain_valid[0]),
        .chain_in_index   (chain_index[2:0]),
        .chain_in_sum     (chain_sum[43:0]),
        .chain_out_valid  (chain_valid[1]),
        .chain_out_index  (chain_index[5:3]),
        .chain_out_sum    (chain_sum[87:44])
    );

    hillas_collector_stage #(
        .STAGE     (1),
        .OWN_DEPTH (20)
    ) u_collector_1 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .surv_valid   (surv_valid[1]),
        .surv_end     (surv_end[1]),
        .surv_data    (surv_data[63:32]),
        .surv_credit  (surv_credit[1]),
        .west_valid   (collect_valid[0]),
        .west_count   (collect_count[1:0]),
        .west_end     (collect_end[0]),
        .west_dropped (collect_dropped[0]),
        .west_data    (collect_data[53:0]),
        .west_credit  (stage_credit[1]),
        .east_valid   (collect_valid[1]),
        .east_count   (collect_count[3:2]),
        .east_end     (collect_end[1]),
        .east_last    (unused_east_last[1]),
        .east_dropped (collect_dropped[1]),
        .east_data    (collect_data[107:54]),
        .east_credit  (stage_credit[2]),
        .east_full    (stage_full[5:4]),
        .west_full    (stage_full[3:2])
    );

    // ------------------------------------------------------------------------
    // Stripe 2
    // ------------------------------------------------------------------------
    hillas_feeder #(
        .STRIPE (2)
    ) u_feeder_2 (
        .clk             (clk),
        .srst_n          (core_srst_n),
        .wave_data       (wave_tdata[215:144]),
        .stripe_ready    (stripe_ready[2]),
        .beat_valid      (beat_valid),
        .beat_pad        (beat_pad),
        .beat_index      (beat_index),
        .beat_row        (beat_row),
        .cal_read        (cal_read),
        .cal_address     (cal_address),
        .cal_valid       (cal_valid),
        .cal_write       (cal_write),
        .cal_stripe      (cal_stripe),
        .cal_addr        (cal_addr),
        .cal_wdata       (cal_wdata),
        .cal_done        (stripe_cal_done[2]),
        .cal_rdata       (stripe_cal_rdata[95:64]),
        .sram_request    (sram_request[2]),
        .sram_write      (sram_write[2]),
        .sram_address    (sram_address[23:16]),
        .sram_write_data (sram_write_data[95:64]),
        .sram_read_data  (sram_read_data[95:64]),
        .sram_read_valid (sram_read_valid[2]),
        .feed_valid      (feed_valid[2]),
        .feed_sample     (feed_sample[2*FEED_BITS +: FEED_BITS]),
        .feed_beat       (feed_beat[11:8]),
        .feed_row        (feed_row[17:12]),
        .feed_pad        (feed_pad[2]),
        .feed_cal_valid  (feed_cal_valid[2]),
        .feed_cal_column (feed_cal_column[8:6]),
        .feed_cal_word   (feed_cal_word[74:50])
    );

    hillas_sram u_sram_cal_2 (
        .clk        (clk),
        .srst_n     (core_srst_n),
        .request    (sram_request[2]),
        .write      (sram_write[2]),
        .address    (sram_address[23:16]),
        .write_data (sram_write_data[95:64]),
        .read_data  (sram_read_data[95:64]),
        .read_valid (sram_read_valid[2])
    );

    hillas_tile u_tile_2 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .tile_index       (3'd2),
        .feed_valid       (feed_valid[2]),
        .feed_sample      (feed_sample[2*FEED_BITS +: FEED_BITS]),
        .feed_beat        (feed_beat[11:8]),
        .feed_row         (feed_row[17:12]),
        .feed_pad         (feed_pad[2]),
        .feed_cal_valid   (feed_cal_valid[2]),
        .feed_cal_column  (feed_cal_column[8:6]),
        .feed_cal_word    (feed_cal_word[74:50]),
        .thr_picture      (thr_picture),
        .thr_boundary     (thr_boundary),
        .thr_neighbors    (thr_neighbors),
        .thr_window       (thr_window),
        .surv_valid       (surv_valid[2]),
        .surv_end         (surv_end[2]),
        .surv_data        (surv_data[95:64]),
        .surv_credit      (surv_credit[2]),
        .surv_room        (surv_room[2]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[5:4]),
        .scan_out         (scan_out[5:4]),
        .west_in_bright   (east_out_bright[1]),
        .west_in_time     (east_out_time[7:4]),
        .west_in_core     (east_out_core[1]),
        .west_out_bright  (west_out_bright[2]),
        .west_out_time    (west_out_time[11:8]),
        .west_out_core    (west_out_core[2]),
        .east_in_bright   (west_out_bright[3]),
        .east_in_time     (west_out_time[15:12]),
        .east_in_core     (west_out_core[3]),
        .east_out_bright  (east_out_bright[2]),
        .east_out_time    (east_out_time[11:8]),
        .east_out_core    (east_out_core[2]),
        .chain_in_valid   (chain_valid[1]),
        .chain_in_index   (chain_index[5:3]),
        .chain_in_sum     (chain_sum[87:44]),
        .chain_out_valid  (chain_valid[2]),
        .chain_out_index  (chain_index[8:6]),
        .chain_out_sum    (chain_sum[131:88])
    );

    hillas_collector_stage #(
        .STAGE     (2),
        .OWN_DEPTH (24)
    ) u_collector_2 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .surv_valid   (surv_valid[2]),
        .surv_end     (surv_end[2]),
        .surv_data    (surv_data[95:64]),
        .surv_credit  (surv_credit[2]),
        .west_valid   (collect_valid[1]),
        .west_count   (collect_count[3:2]),
        .west_end     (collect_end[1]),
        .west_dropped (collect_dropped[1]),
        .west_data    (collect_data[107:54]),
        .west_credit  (stage_credit[2]),
        .east_valid   (collect_valid[2]),
        .east_count   (collect_count[5:4]),
        .east_end     (collect_end[2]),
        .east_last    (unused_east_last[2]),
        .east_dropped (collect_dropped[2]),
        .east_data    (collect_data[161:108]),
        .east_credit  (stage_credit[3]),
        .east_full    (stage_full[7:6]),
        .west_full    (stage_full[5:4])
    );

    // ------------------------------------------------------------------------
    // Stripe 3
    // ------------------------------------------------------------------------
    hillas_feeder #(
        .STRIPE (3)
    ) u_feeder_3 (
        .clk             (clk),
        .srst_n          (core_srst_n),
        .wave_data       (wave_tdata[287:216]),
        .stripe_ready    (stripe_ready[3]),
        .beat_valid      (beat_valid),
        .beat_pad        (beat_pad),
        .beat_index      (beat_index),
        .beat_row        (beat_row),
        .cal_read        (cal_read),
        .cal_address     (cal_address),
        .cal_valid       (cal_valid),
        .cal_write       (cal_write),
        .cal_stripe      (cal_stripe),
        .cal_addr        (cal_addr),
        .cal_wdata       (cal_wdata),
        .cal_done        (stripe_cal_done[3]),
        .cal_rdata       (stripe_cal_rdata[127:96]),
        .sram_request    (sram_request[3]),
        .sram_write      (sram_write[3]),
        .sram_address    (sram_address[31:24]),
        .sram_write_data (sram_write_data[127:96]),
        .sram_read_data  (sram_read_data[127:96]),
        .sram_read_valid (sram_read_valid[3]),
        .feed_valid      (feed_valid[3]),
        .feed_sample     (feed_sample[3*FEED_BITS +: FEED_BITS]),
        .feed_beat       (feed_beat[15:12]),
        .feed_row        (feed_row[23:18]),
        .feed_pad        (feed_pad[3]),
        .feed_cal_valid  (feed_cal_valid[3]),
        .feed_cal_column (feed_cal_column[11:9]),
        .feed_cal_word   (feed_cal_word[99:75])
    );

    hillas_sram u_sram_cal_3 (
        .clk        (clk),
        .srst_n     (core_srst_n),
        .request    (sram_request[3]),
        .write      (sram_write[3]),
        .address    (sram_address[31:24]),
        .write_data (sram_write_data[127:96]),
        .read_data  (sram_read_data[127:96]),
        .read_valid (sram_read_valid[3])
    );

    hillas_tile u_tile_3 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .tile_index       (3'd3),
        .feed_valid       (feed_valid[3]),
        .feed_sample      (feed_sample[3*FEED_BITS +: FEED_BITS]),
        .feed_beat        (feed_beat[15:12]),
        .feed_row         (feed_row[23:18]),
        .feed_pad         (feed_pad[3]),
        .feed_cal_valid   (feed_cal_valid[3]),
        .feed_cal_column  (feed_cal_column[11:9]),
        .feed_cal_word    (feed_cal_word[99:75]),
        .thr_picture      (thr_picture),
        .thr_boundary     (thr_boundary),
        .thr_neighbors    (thr_neighbors),
        .thr_window       (thr_window),
        .surv_valid       (surv_valid[3]),
        .surv_end         (surv_end[3]),
        .surv_data        (surv_data[127:96]),
        .surv_credit      (surv_credit[3]),
        .surv_room        (surv_room[3]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[7:6]),
        .scan_out         (scan_out[7:6]),
        .west_in_bright   (east_out_bright[2]),
        .west_in_time     (east_out_time[11:8]),
        .west_in_core     (east_out_core[2]),
        .west_out_bright  (west_out_bright[3]),
        .west_out_time    (west_out_time[15:12]),
        .west_out_core    (west_out_core[3]),
        .east_in_bright   (west_out_bright[4]),
        .east_in_time     (west_out_time[19:16]),
        .east_in_core     (west_out_core[4]),
        .east_out_bright  (east_out_bright[3]),
        .east_out_time    (east_out_time[15:12]),
        .east_out_core    (east_out_core[3]),
        .chain_in_valid   (chain_valid[2]),
        .chain_in_index   (chain_index[8:6]),
        .chain_in_sum     (chain_sum[131:88]),
        .chain_out_valid  (chain_valid[3]),
        .chain_out_index  (chain_index[11:9]),
        .chain_out_sum    (chain_sum[175:132])
    );

    hillas_collector_stage #(
        .STAGE     (3),
        .OWN_DEPTH (29)
    ) u_collector_3 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .surv_valid   (surv_valid[3]),
        .surv_end     (surv_end[3]),
        .surv_data    (surv_data[127:96]),
        .surv_credit  (surv_credit[3]),
        .west_valid   (collect_valid[2]),
        .west_count   (collect_count[5:4]),
        .west_end     (collect_end[2]),
        .west_dropped (collect_dropped[2]),
        .west_data    (collect_data[161:108]),
        .west_credit  (stage_credit[3]),
        .east_valid   (collect_valid[3]),
        .east_count   (collect_count[7:6]),
        .east_end     (collect_end[3]),
        .east_last    (unused_east_last[3]),
        .east_dropped (collect_dropped[3]),
        .east_data    (collect_data[215:162]),
        .east_credit  (stage_credit[4]),
        .east_full    (stage_full[9:8]),
        .west_full    (stage_full[7:6])
    );

    // ------------------------------------------------------------------------
    // Stripe 4
    // ------------------------------------------------------------------------
    hillas_feeder #(
        .STRIPE (4)
    ) u_feeder_4 (
        .clk             (clk),
        .srst_n          (core_srst_n),
        .wave_data       (wave_tdata[359:288]),
        .stripe_ready    (stripe_ready[4]),
        .beat_valid      (beat_valid),
        .beat_pad        (beat_pad),
        .beat_index      (beat_index),
        .beat_row        (beat_row),
        .cal_read        (cal_read),
        .cal_address     (cal_address),
        .cal_valid       (cal_valid),
        .cal_write       (cal_write),
        .cal_stripe      (cal_stripe),
        .cal_addr        (cal_addr),
        .cal_wdata       (cal_wdata),
        .cal_done        (stripe_cal_done[4]),
        .cal_rdata       (stripe_cal_rdata[159:128]),
        .sram_request    (sram_request[4]),
        .sram_write      (sram_write[4]),
        .sram_address    (sram_address[39:32]),
        .sram_write_data (sram_write_data[159:128]),
        .sram_read_data  (sram_read_data[159:128]),
        .sram_read_valid (sram_read_valid[4]),
        .feed_valid      (feed_valid[4]),
        .feed_sample     (feed_sample[4*FEED_BITS +: FEED_BITS]),
        .feed_beat       (feed_beat[19:16]),
        .feed_row        (feed_row[29:24]),
        .feed_pad        (feed_pad[4]),
        .feed_cal_valid  (feed_cal_valid[4]),
        .feed_cal_column (feed_cal_column[14:12]),
        .feed_cal_word   (feed_cal_word[124:100])
    );

    hillas_sram u_sram_cal_4 (
        .clk        (clk),
        .srst_n     (core_srst_n),
        .request    (sram_request[4]),
        .write      (sram_write[4]),
        .address    (sram_address[39:32]),
        .write_data (sram_write_data[159:128]),
        .read_data  (sram_read_data[159:128]),
        .read_valid (sram_read_valid[4])
    );

    hillas_tile u_tile_4 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .tile_index       (3'd4),
        .feed_valid       (feed_valid[4]),
        .feed_sample      (feed_sample[4*FEED_BITS +: FEED_BITS]),
        .feed_beat        (feed_beat[19:16]),
        .feed_row         (feed_row[29:24]),
        .feed_pad         (feed_pad[4]),
        .feed_cal_valid   (feed_cal_valid[4]),
        .feed_cal_column  (feed_cal_column[14:12]),
        .feed_cal_word    (feed_cal_word[124:100]),
        .thr_picture      (thr_picture),
        .thr_boundary     (thr_boundary),
        .thr_neighbors    (thr_neighbors),
        .thr_window       (thr_window),
        .surv_valid       (surv_valid[4]),
        .surv_end         (surv_end[4]),
        .surv_data        (surv_data[159:128]),
        .surv_credit      (surv_credit[4]),
        .surv_room        (surv_room[4]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[9:8]),
        .scan_out         (scan_out[9:8]),
        .west_in_bright   (east_out_bright[3]),
        .west_in_time     (east_out_time[15:12]),
        .west_in_core     (east_out_core[3]),
        .west_out_bright  (west_out_bright[4]),
        .west_out_time    (west_out_time[19:16]),
        .west_out_core    (west_out_core[4]),
        .east_in_bright   (west_out_bright[5]),
        .east_in_time     (west_out_time[23:20]),
        .east_in_core     (west_out_core[5]),
        .east_out_bright  (east_out_bright[4]),
        .east_out_time    (east_out_time[19:16]),
        .east_out_core    (east_out_core[4]),
        .chain_in_valid   (chain_valid[3]),
        .chain_in_index   (chain_index[11:9]),
        .chain_in_sum     (chain_sum[175:132]),
        .chain_out_valid  (chain_valid[4]),
        .chain_out_index  (chain_index[14:12]),
        .chain_out_sum    (chain_sum[219:176])
    );

    hillas_collector_stage #(
        .STAGE     (4),
        .OWN_DEPTH (29)
    ) u_collector_4 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .surv_valid   (surv_valid[4]),
        .surv_end     (surv_end[4]),
        .surv_data    (surv_data[159:128]),
        .surv_credit  (surv_credit[4]),
        .west_valid   (collect_valid[3]),
        .west_count   (collect_count[7:6]),
        .west_end     (collect_end[3]),
        .west_dropped (collect_dropped[3]),
        .west_data    (collect_data[215:162]),
        .west_credit  (stage_credit[4]),
        .east_valid   (collect_valid[4]),
        .east_count   (collect_count[9:8]),
        .east_end     (collect_end[4]),
        .east_last    (unused_east_last[4]),
        .east_dropped (collect_dropped[4]),
        .east_data    (collect_data[269:216]),
        .east_credit  (stage_credit[5]),
        .east_full    (stage_full[11:10]),
        .west_full    (stage_full[9:8])
    );

    // ------------------------------------------------------------------------
    // Stripe 5
    // ------------------------------------------------------------------------
    hillas_feeder #(
        .STRIPE (5)
    ) u_feeder_5 (
        .clk             (clk),
        .srst_n          (core_srst_n),
        .wave_data       (wave_tdata[431:360]),
        .stripe_ready    (stripe_ready[5]),
        .beat_valid      (beat_valid),
        .beat_pad        (beat_pad),
        .beat_index      (beat_index),
        .beat_row        (beat_row),
        .cal_read        (cal_read),
        .cal_address     (cal_address),
        .cal_valid       (cal_valid),
        .cal_write       (cal_write),
        .cal_stripe      (cal_stripe),
        .cal_addr        (cal_addr),
        .cal_wdata       (cal_wdata),
        .cal_done        (stripe_cal_done[5]),
        .cal_rdata       (stripe_cal_rdata[191:160]),
        .sram_request    (sram_request[5]),
        .sram_write      (sram_write[5]),
        .sram_address    (sram_address[47:40]),
        .sram_write_data (sram_write_data[191:160]),
        .sram_read_data  (sram_read_data[191:160]),
        .sram_read_valid (sram_read_valid[5]),
        .feed_valid      (feed_valid[5]),
        .feed_sample     (feed_sample[5*FEED_BITS +: FEED_BITS]),
        .feed_beat       (feed_beat[23:20]),
        .feed_row        (feed_row[35:30]),
        .feed_pad        (feed_pad[5]),
        .feed_cal_valid  (feed_cal_valid[5]),
        .feed_cal_column (feed_cal_column[17:15]),
        .feed_cal_word   (feed_cal_word[149:125])
    );

    hillas_sram u_sram_cal_5 (
        .clk        (clk),
        .srst_n     (core_srst_n),
        .request    (sram_request[5]),
        .write      (sram_write[5]),
        .address    (sram_address[47:40]),
        .write_data (sram_write_data[191:160]),
        .read_data  (sram_read_data[191:160]),
        .read_valid (sram_read_valid[5])
    );

    hillas_tile u_tile_5 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .tile_index       (3'd5),
        .feed_valid       (feed_valid[5]),
        .feed_sample      (feed_sample[5*FEED_BITS +: FEED_BITS]),
        .feed_beat        (feed_beat[23:20]),
        .feed_row         (feed_row[35:30]),
        .feed_pad         (feed_pad[5]),
        .feed_cal_valid   (feed_cal_valid[5]),
        .feed_cal_column  (feed_cal_column[17:15]),
        .feed_cal_word    (feed_cal_word[149:125]),
        .thr_picture      (thr_picture),
        .thr_boundary     (thr_boundary),
        .thr_neighbors    (thr_neighbors),
        .thr_window       (thr_window),
        .surv_valid       (surv_valid[5]),
        .surv_end         (surv_end[5]),
        .surv_data        (surv_data[191:160]),
        .surv_credit      (surv_credit[5]),
        .surv_room        (surv_room[5]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[11:10]),
        .scan_out         (scan_out[11:10]),
        .west_in_bright   (east_out_bright[4]),
        .west_in_time     (east_out_time[19:16]),
        .west_in_core     (east_out_core[4]),
        .west_out_bright  (west_out_bright[5]),
        .west_out_time    (west_out_time[23:20]),
        .west_out_core    (west_out_core[5]),
        .east_in_bright   (1'b0),
        .east_in_time     (4'd0),
        .east_in_core     (1'b0),
        .east_out_bright  (unused_east_out_bright),
        .east_out_time    (unused_east_out_time),
        .east_out_core    (unused_east_out_core),
        .chain_in_valid   (chain_valid[4]),
        .chain_in_index   (chain_index[14:12]),
        .chain_in_sum     (chain_sum[219:176]),
        .chain_out_valid  (chain_valid[5]),
        .chain_out_index  (chain_index[17:15]),
        .chain_out_sum    (chain_sum[263:220])
    );

    hillas_collector_stage #(
        .STAGE     (5),
        .OWN_DEPTH (33)
    ) u_collector_5 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .surv_valid   (surv_valid[5]),
        .surv_end     (surv_end[5]),
        .surv_data    (surv_data[191:160]),
        .surv_credit  (surv_credit[5]),
        .west_valid   (collect_valid[4]),
        .west_count   (collect_count[9:8]),
        .west_end     (collect_end[4]),
        .west_dropped (collect_dropped[4]),
        .west_data    (collect_data[269:216]),
        .west_credit  (stage_credit[5]),
        .east_valid   (collect_valid[5]),
        .east_count   (collect_count[11:10]),
        .east_end     (collect_end[5]),
        .east_last    (collect_last),
        .east_dropped (collect_dropped[5]),
        .east_data    (collect_data[323:270]),
        .east_credit  (outbuf_credit),
        .east_full    (outbuf_full),
        .west_full    (stage_full[11:10])
    );

    // ------------------------------------------------------------------------
    // Output buffers and pixel stream
    // ------------------------------------------------------------------------
    wire        result_info_valid;
    wire [15:0] result_event;
    wire [7:0]  result_stored;
    wire        result_overflow;
    wire        result_early_tlast;
    wire        result_missing_tlast;

    hillas_outbuf u_outbuf (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .srst_n               (core_srst_n),
        .scan_en              (scan_en),
        .collect_valid        (collect_valid[5]),
        .collect_count        (collect_count[11:10]),
        .collect_end          (collect_end[5]),
        .collect_last         (collect_last),
        .collect_dropped      (collect_dropped[5]),
        .collect_data         (collect_data[323:270]),
        .collect_credit       (outbuf_credit),
        .collect_full         (outbuf_full),
        .event_info_valid     (event_info_valid),
        .event_number         (event_info_number),
        .event_early_tlast    (event_info_early_tlast),
        .event_missing_tlast  (event_info_missing_tlast),
        .half_released        (half_released),
        .status_overflow_set  (status_overflow_set),
        .result_info_valid    (result_info_valid),
        .result_event         (result_event),
        .result_stored        (result_stored),
        .result_overflow      (result_overflow),
        .result_early_tlast   (result_early_tlast),
        .result_missing_tlast (result_missing_tlast),
        .pix_tdata            (pix_tdata),
        .pix_tvalid           (pix_tvalid),
        .pix_tlast            (pix_tlast),
        .pix_tready           (pix_tready)
    );

    // ------------------------------------------------------------------------
    // Sums, solve and Hillas stream
    // ------------------------------------------------------------------------
    hillas_results u_results (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .chain_valid        (chain_valid[5]),
        .chain_index        (chain_index[17:15]),
        .chain_sum          (chain_sum[263:220]),
        .info_valid         (result_info_valid),
        .info_event         (result_event),
        .info_stored        (result_stored),
        .info_overflow      (result_overflow),
        .info_early_tlast   (result_early_tlast),
        .info_missing_tlast (result_missing_tlast),
        .center_x           (center_x),
        .center_y           (center_y),
        .hillas_tdata       (hillas_tdata),
        .hillas_tvalid      (hillas_tvalid),
        .hillas_tready      (hillas_tready),
        .record_taken       (record_taken)
    );

    // ------------------------------------------------------------------------
    // Top scan chains
    // ------------------------------------------------------------------------
    // The flow stitches chains 12 to 15 through the top's own flops.
    assign scan_out[15:12] = 4'd0;

endmodule
