// ISB core: all logic and the eight buffer banks of the ISB chip
module isb_core #(
    parameter NUM_EP = 8
) (
    input  wire        core_clk,
    input  wire        rst_n,

    input  wire        lrx_clk,
    input  wire [15:0] lrx_data,
    input  wire [1:0]  lrx_ctl,

    input  wire        hclk,
    output wire        htx_clk,
    output wire [15:0] htx_data,
    output wire [3:0]  htx_mark,
    input  wire [8:0]  hevt,

    output wire        bc_clk,
    output wire [3:0]  bc_data,
    output wire        bc_ctl,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    localparam EPW = 4;
    localparam AW = 14;

    // scan chains are stitched after placement
    assign scan_out = 4'b0000;

    // clocks and resets
    wire lrx_clk_int;
    wire hclk_int;
    wire spi_clk_int;
    wire core_rst_n;
    wire link_core_rst_n;
    wire link_lrx_rst_n;
    wire host_core_rst_n;
    wire host_hclk_rst_n;
    wire spi_rst_n;
    wire bc_clk_phase;
    wire soft_link_rst;
    wire soft_host_rst;

    clk_rst u_clk_rst (
        .core_clk        (core_clk),
        .lrx_clk_pin     (lrx_clk),
        .hclk_pin        (hclk),
        .spi_sclk_pin    (spi_sclk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .soft_link_rst   (soft_link_rst),
        .soft_host_rst   (soft_host_rst),
        .lrx_clk         (lrx_clk_int),
        .hclk            (hclk_int),
        .spi_clk         (spi_clk_int),
        .core_rst_n      (core_rst_n),
        .link_core_rst_n (link_core_rst_n),
        .link_lrx_rst_n  (link_lrx_rst_n),
        .host_core_rst_n (host_core_rst_n),
        .host_hclk_rst_n (host_hclk_rst_n),
        .spi_rst_n       (spi_rst_n),
        .bc_clk          (bc_clk),
        .bc_clk_phase    (bc_clk_phase)
    );

    // link receive
    wire        cap_valid;
    wire [35:0] cap_word;
    wire        lf_valid;
    wire        lf_ready;
    wire [35:0] lf_word;

    lrx_capture u_lrx_capture (
        .lrx_clk   (lrx_clk_int),
        .rst_n     (link_lrx_rst_n),
        .lrx_data  (lrx_data),
        .lrx_ctl   (lrx_ctl),
        .word_valid(cap_valid),
        .word      (cap_word)
    );

    lrx_fifo u_lrx_fifo (
        .wr_clk   (lrx_clk_int),
        .wr_rst_n (link_lrx_rst_n),
        .wr_valid (cap_valid),
        .wr_data  (cap_word),
        .rd_clk   (core_clk),
        .rd_rst_n (link_core_rst_n),
        .rd_valid (lf_valid),
        .rd_ready (lf_ready),
        .rd_data  (lf_word)
    );

    // frame receiver and ring manager
    wire              fr_open_valid;
    wire [EPW-1:0]    fr_open_ep;
    wire [7:0]        fr_open_words;
    wire              rm_open_ack;
    wire              rm_open_ok;
    wire [AW-1:0]     rm_open_base;
    wire [AW-1:0]     rm_open_size;
    wire [AW-1:0]     rm_open_offset;
    wire              fr_commit;
    wire              fr_abort;
    wire              fr_open_failed;
    wire [NUM_EP-1:0] ctx_clear;

    wire          w_req_valid;
    wire          w_req_ready;
    wire [AW-1:0] w_req_addr;
    wire [63:0]   w_req_wdata;

    wire cnt_crc_error;
    wire cnt_frame_error;
    wire cnt_seq_gap;
    wire cnt_overflow;
    wire cnt_cut_frame;
    wire cnt_zero_response;
    wire cnt_itp_missed;
    wire cnt_request_drop;

    frame_rx #(.NUM_EP(NUM_EP)) u_frame_rx (
        .clk            (core_clk),
        .rst_n          (link_core_rst_n),
        .in_valid       (lf_valid),
        .in_ready       (lf_ready),
        .in_word        (lf_word),
        .open_valid     (fr_open_valid),
        .open_ep        (fr_open_ep),
        .open_words     (fr_open_words),
        .open_ack       (rm_open_ack),
        .open_ok        (rm_open_ok),
        .open_base      (rm_open_base),
        .open_size      (rm_open_size),
        .open_offset    (rm_open_offset),
        .commit         (fr_commit),
        .abort          (fr_abort),
        .open_failed    (fr_open_failed),
        .ctx_clear      (ctx_clear),
        .w_req_valid    (w_req_valid),
        .w_req_ready    (w_req_ready),
        .w_req_addr     (w_req_addr),
        .w_req_wdata    (w_req_wdata),
        .cnt_crc_error  (cnt_crc_error),
        .cnt_frame_error(cnt_frame_error),
        .cnt_seq_gap    (cnt_seq_gap),
        .cnt_overflow   (cnt_overflow)
    );

    // ring manager queries
    wire [EPW-1:0] sch_query_ep;
    wire           rm_sch_enabled;
    wire [13:0]    rm_sch_ready;
    wire [AW-1:0]  rm_sch_level;
    wire           sch_release;
    wire [EPW-1:0] sch_release_ep;
    wire [3:0]     sch_release_frames;

    wire [EPW-1:0] hr_query_ep;
    wire [AW-1:0]  rm_hr_base;
    wire [AW-1:0]  rm_hr_size;
    wire [AW-1:0]  rm_hr_offset;
    wire           hr_frame_start;
    wire [EPW-1:0] hr_frame_ep;
    wire [7:0]     hr_frame_words;
    wire           hr_frame_done;

    wire [EPW-1:0] stat_ep;
    wire [AW-1:0]  stat_level;
    wire [13:0]    stat_ready;

    wire [NUM_EP-1:0]    cfg_pending;
    wire [NUM_EP-1:0]    cfg_done;
    wire [NUM_EP*AW-1:0] cfg_base;
    wire [NUM_EP*AW-1:0] cfg_size;

    ring_mgr #(.NUM_EP(NUM_EP)) u_ring_mgr (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .link_rst_n      (link_core_rst_n),
        .host_rst_n      (host_core_rst_n),
        .open_valid      (fr_open_valid),
        .open_ep         (fr_open_ep),
        .open_words      (fr_open_words),
        .open_ack        (rm_open_ack),
        .open_ok         (rm_open_ok),
        .open_base       (rm_open_base),
        .open_size       (rm_open_size),
        .open_offset     (rm_open_offset),
        .commit          (fr_commit),
        .abort           (fr_abort),
        .open_failed     (fr_open_failed),
        .ctx_clear       (ctx_clear),
        .sch_query_ep    (sch_query_ep),
        .sch_enabled     (rm_sch_enabled),
        .sch_ready       (rm_sch_ready),
        .sch_level       (rm_sch_level),
        .release_valid   (sch_release),
        .release_ep      (sch_release_ep),
        .release_frames  (sch_release_frames),
        .hr_query_ep     (hr_query_ep),
        .hr_base         (rm_hr_base),
        .hr_size         (rm_hr_size),
        .hr_offset       (rm_hr_offset),
        .hr_frame_start  (hr_frame_start),
        .hr_frame_ep     (hr_frame_ep),
        .hr_frame_words  (hr_frame_words),
        .hr_frame_done   (hr_frame_done),
        .stat_ep         (stat_ep),
        .stat_level      (stat_level),
        .stat_ready      (stat_ready),
        .cfg_pending     (cfg_pending),
        .cfg_base        (cfg_base),
        .cfg_size        (cfg_size),
        .cfg_done        (cfg_done),
        .cnt_cut_frame   (cnt_cut_frame)
    );

    // host events
    wire        ev_valid;
    wire        ev_ready;
    wire [3:0]  ev_ep;
    wire        itp_valid;
    wire [26:0] itp_data;

    hevt_rx #(.NUM_EP(NUM_EP)) u_hevt_rx (
        .hclk             (hclk_int),
        .hclk_rst_n       (host_hclk_rst_n),
        .hevt             (hevt),
        .clk              (core_clk),
        .rst_n            (host_core_rst_n),
        .ev_valid         (ev_valid),
        .ev_ready         (ev_ready),
        .ev_ep            (ev_ep),
        .itp_valid        (itp_valid),
        .itp_data         (itp_data),
        .cnt_request_drop (cnt_request_drop)
    );

    // scheduler
    wire [NUM_EP*4-1:0]  cfg_interval;
    wire [NUM_EP*4-1:0]  cfg_burst;
    wire [NUM_EP*AW-1:0] cfg_window_low;
    wire [NUM_EP*AW-1:0] cfg_window_high;
    wire [NUM_EP-1:0]    jitter_set;
    wire [15:0]          timer_count;
    wire [13:0]          timer_phase;
    wire                 timer_locked;
    wire                 boundary;

    wire           gr_valid;
    wire           gr_ready;
    wire [EPW-1:0] gr_ep;
    wire [3:0]     gr_frames;

    scheduler #(.NUM_EP(NUM_EP)) u_scheduler (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .ev_valid        (ev_valid),
        .ev_ready        (ev_ready),
        .ev_ep           (ev_ep),
        .itp_valid       (itp_valid),
        .itp_data        (itp_data),
        .cfg_interval    (cfg_interval),
        .cfg_burst       (cfg_burst),
        .cfg_window_low  (cfg_window_low),
        .cfg_window_high (cfg_window_high),
        .query_ep        (sch_query_ep),
        .query_enabled   (rm_sch_enabled),
        .query_ready     (rm_sch_ready),
        .query_level     (rm_sch_level),
        .release_valid   (sch_release),
        .release_ep      (sch_release_ep),
        .release_frames  (sch_release_frames),
        .gr_valid        (gr_valid),
        .gr_ready        (gr_ready),
        .gr_ep           (gr_ep),
        .gr_frames       (gr_frames),
        .boundary        (boundary),
        .timer_count     (timer_count),
        .timer_phase     (timer_phase),
        .timer_locked    (timer_locked),
        .jitter_set      (jitter_set),
        .cnt_itp_missed  (cnt_itp_missed),
        .cnt_zero_response(cnt_zero_response)
    );

    // host read
    wire          r_req_valid;
    wire          r_req_ready;
    wire [AW-1:0] r_req_addr;
    wire          r_rsp_valid;
    wire [63:0]   r_rsp_rdata;

    wire        tx_valid;
    wire [63:0] tx_data;
    wire [10:0] tx_meta;
    wire [4:0]  tx_space;

    host_rd u_host_rd (
        .clk          (core_clk),
        .rst_n        (host_core_rst_n),
        .gr_valid     (gr_valid),
        .gr_ready     (gr_ready),
        .gr_ep        (gr_ep),
        .gr_frames    (gr_frames),
        .query_ep     (hr_query_ep),
        .query_base   (rm_hr_base),
        .query_size   (rm_hr_size),
        .query_offset (rm_hr_offset),
        .frame_start  (hr_frame_start),
        .frame_ep     (hr_frame_ep),
        .frame_words  (hr_frame_words),
        .frame_done   (hr_frame_done),
        .r_req_valid  (r_req_valid),
        .r_req_ready  (r_req_ready),
        .r_req_addr   (r_req_addr),
        .r_rsp_valid  (r_rsp_valid),
        .r_rsp_rdata  (r_rsp_rdata),
        .tx_valid     (tx_valid),
        .tx_data      (tx_data),
        .tx_meta      (tx_meta),
        .tx_space     (tx_space)
    );

    // host transmit
    wire [31:0] hx_data;
    wire [3:0]  hx_mark_rise;
    wire [3:0]  hx_mark_fall;

    htx_fifo u_htx_fifo (
        .wr_clk      (core_clk),
        .wr_rst_n    (host_core_rst_n),
        .wr_valid    (tx_valid),
        .wr_data     (tx_data),
        .wr_meta     (tx_meta),
        .wr_space    (tx_space),
        .rd_clk      (hclk_int),
        .rd_rst_n    (host_hclk_rst_n),
        .out_data    (hx_data),
        .out_mark_rise(hx_mark_rise),
        .out_mark_fall(hx_mark_fall)
    );

    htx_ddr u_htx_ddr (
        .hclk          (hclk_int),
        .rst_n         (host_hclk_rst_n),
        .in_data       (hx_data),
        .in_mark_rise  (hx_mark_rise),
        .in_mark_fall  (hx_mark_fall),
        .htx_clk       (htx_clk),
        .htx_data      (htx_data),
        .htx_mark      (htx_mark)
    );

    // back channel
    bc_tx u_bc_tx (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .bc_clk_phase (bc_clk_phase),
        .boundary     (boundary),
        .count        (timer_count),
        .bc_data      (bc_data),
        .bc_ctl       (bc_ctl)
    );

    // register port
    wire          spi_req_valid;
    wire          spi_req_write;
    wire [6:0]    spi_req_addr;
    wire [31:0]   spi_req_wdata;
    wire          spi_rsp_valid;
    wire [31:0]   spi_rsp_rdata;

    spi_slave u_spi_slave (
        .sclk       (spi_clk_int),
        .sclk_rst_n (spi_rst_n),
        .cs_n       (spi_cs_n),
        .mosi       (spi_mosi),
        .miso       (spi_miso),
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .req_valid  (spi_req_valid),
        .req_write  (spi_req_write),
        .req_addr   (spi_req_addr),
        .req_wdata  (spi_req_wdata),
        .rsp_valid  (spi_rsp_valid),
        .rsp_rdata  (spi_rsp_rdata)
    );

    wire          s_req_valid;
    wire          s_req_ready;
    wire          s_req_write;
    wire [AW-1:0] s_req_addr;
    wire [63:0]   s_req_wdata;
    wire          s_rsp_valid;
    wire [63:0]   s_rsp_rdata;

    regs #(.NUM_EP(NUM_EP)) u_regs (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .req_valid         (spi_req_valid),
        .req_write         (spi_req_write),
        .req_addr          (spi_req_addr),
        .req_wdata         (spi_req_wdata),
        .rsp_valid         (spi_rsp_valid),
        .rsp_rdata         (spi_rsp_rdata),
        .s_req_valid       (s_req_valid),
        .s_req_ready       (s_req_ready),
        .s_req_write       (s_req_write),
        .s_req_addr        (s_req_addr),
        .s_req_wdata       (s_req_wdata),
        .s_rsp_valid       (s_rsp_valid),
        .s_rsp_rdata       (s_rsp_rdata),
        .soft_link_rst     (soft_link_rst),
        .soft_host_rst     (soft_host_rst),
        .link_in_reset     (~link_core_rst_n),
        .host_in_reset     (~host_core_rst_n),
        .cfg_pending       (cfg_pending),
        .cfg_done          (cfg_done),
        .cfg_base          (cfg_base),
        .cfg_size          (cfg_size),
        .cfg_interval      (cfg_interval),
        .cfg_burst         (cfg_burst),
        .cfg_window_low    (cfg_window_low),
        .cfg_window_high   (cfg_window_high),
        .stat_ep           (stat_ep),
        .stat_level        (stat_level),
        .stat_ready        (stat_ready),
        .timer_count       (timer_count),
        .timer_phase       (timer_phase),
        .timer_locked      (timer_locked),
        .jitter_set        (jitter_set),
        .cnt_crc_error     (cnt_crc_error),
        .cnt_frame_error   (cnt_frame_error),
        .cnt_seq_gap       (cnt_seq_gap),
        .cnt_overflow      (cnt_overflow),
        .cnt_cut_frame     (cnt_cut_frame),
        .cnt_zero_response (cnt_zero_response),
        .cnt_itp_missed    (cnt_itp_missed),
        .cnt_request_drop  (cnt_request_drop)
    );

    // shared buffer
    buffer u_buffer (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .w_req_valid (w_req_valid),
        .w_req_ready (w_req_ready),
        .w_req_write (1'b1),
        .w_req_addr  (w_req_addr),
        .w_req_wdata (w_req_wdata),
        .w_rsp_valid (),
        .w_rsp_rdata (),
        .r_req_valid (r_req_valid),
        .r_req_ready (r_req_ready),
        .r_req_write (1'b0),
        .r_req_addr  (r_req_addr),
        .r_req_wdata (64'd0),
        .r_rsp_valid (r_rsp_valid),
        .r_rsp_rdata (r_rsp_rdata),
        .s_req_valid (s_req_valid),
        .s_req_ready (s_req_ready),
        .s_req_write (s_req_write),
        .s_req_addr  (s_req_addr),
        .s_req_wdata (s_req_wdata),
        .s_rsp_valid (s_rsp_valid),
        .s_rsp_rdata (s_rsp_rdata)
    );

endmodule
