// Sitges-TRP free-fall trajectory predictor, top level
module sitges_trp #(
    parameter int WINDOW_DEPTH = 6
) (
    input  logic        clk,
    input  logic        axi_clk,
    input  logic        rst_n,
    input  logic        axi_rst_n,

    input  logic        up_valid,
    output logic        up_ready,
    input  logic [63:0] up_data,
    input  logic        lo_valid,
    output logic        lo_ready,
    input  logic [63:0] lo_data,

    input  logic [95:0] raw_in,
    output logic [95:0] raw_out,

    output logic        valve_valid,
    input  logic        valve_ready,
    output logic [31:0] valve_data,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic [2:0]  s_axi_awprot,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    input  logic [2:0]  s_axi_arprot,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int PAIRS = WINDOW_DEPTH * (WINDOW_DEPTH - 1) / 2;

    // Resets and handshake reset
    logic rst_core_n;
    logic rst_axi_n;
    logic hs_ok;

    trp_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_core_n)
    );

    trp_reset_sync u_axi_reset (
        .clk       (axi_clk),
        .rst_n_in  (axi_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_axi_n)
    );

    trp_sync #(
        .WIDTH (1)
    ) u_handshake_sync (
        .clk   (axi_clk),
        .rst_n (1'b1),
        .d     (rst_n & axi_rst_n),
        .q     (hs_ok)
    );

    // Configuration
    logic [11:0] cfg_fall_lines;
    logic [7:0]  cfg_fall_tol;
    logic [15:0] cfg_drift_x;
    logic [5:0]  cfg_w_drift;
    logic [5:0]  cfg_w_time;
    logic [5:0]  cfg_w_area;
    logic [9:0]  cfg_match_limit;
    logic [15:0] cfg_bar_ratio;
    logic [15:0] cfg_grav_k;
    logic [15:0] cfg_len_k;
    logic [15:0] cfg_thick;
    logic [15:0] cfg_valve_x0;
    logic [15:0] cfg_valve_scale;
    logic [15:0] cfg_eject_mask;
    logic [7:0]  cfg_min_width;
    logic [19:0] cfg_bar_lead;
    logic [11:0] cfg_resync_limit;
    logic [31:0] cfg_idle_limit;

    // Counter events and status
    logic        ev_upper;
    logic        ev_lower;
    logic        ev_matched;
    logic        ev_unmatched;
    logic        ev_booked;
    logic        ev_late;
    logic        ev_horizon;
    logic        ev_resync;
    logic        ev_skipped;
    logic [19:0] ev_skipped_lines;
    logic        ev_flushed;
    logic [8:0]  ev_flushed_count;
    logic        ev_track;
    logic        st_sweep_busy;
    logic        st_drain_bound;

    // Ingress and object tables
    logic        upper_wr_en;
    logic [63:0] upper_wr_data;
    logic [8:0]  upper_level;
    logic        up_rd_en;
    logic        up_rd_busy;
    logic        up_rd_valid;
    logic [63:0] up_rd_data;
    logic [7:0]  up_rd_index;
    logic        up_unread;
    logic        up_oldest_valid;
    logic [7:0]  up_oldest_index;
    logic [8:0]  up_wr_ptr;
    logic [8:0]  up_rd_ptr;
    logic        flush;
    logic [8:0]  flush_ptr;

    logic        lower_wr_en;
    logic [63:0] lower_wr_data;
    logic [8:0]  lower_level;
    logic        lo_rd_en;
    logic        lo_rd_busy;
    logic        lo_rd_valid;
    logic [63:0] lo_rd_data;
    logic        lo_unread;
    logic [7:0]  lower_rd_index;
    logic [8:0]  lower_wr_ptr;
    logic [8:0]  lower_rd_ptr;

    trp_ingress u_upper_ingress (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .scan_en     (scan_en),
        .sweep_busy  (st_sweep_busy),
        .in_valid    (up_valid),
        .in_ready    (up_ready),
        .in_data     (up_data),
        .table_level (upper_level),
        .wr_en       (upper_wr_en),
        .wr_data     (upper_wr_data),
        .ev_accept   (ev_upper)
    );

    trp_ingress u_lower_ingress (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .scan_en     (scan_en),
        .sweep_busy  (st_sweep_busy),
        .in_valid    (lo_valid),
        .in_ready    (lo_ready),
        .in_data     (lo_data),
        .table_level (lower_level),
        .wr_en       (lower_wr_en),
        .wr_data     (lower_wr_data),
        .ev_accept   (ev_lower)
    );

    trp_object_table #(
        .RELEASE_ON_READ (1'b0)
    ) u_upper_table (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .wr_en         (upper_wr_en),
        .wr_data       (upper_wr_data),
        .rd_en         (up_rd_en),
        .rd_busy       (up_rd_busy),
        .rd_valid      (up_rd_valid),
        .rd_data       (up_rd_data),
        .rd_index      (up_rd_index),
        .unread        (up_unread),
        .oldest_valid  (up_oldest_valid),
        .oldest_index  (up_oldest_index),
        .flush         (flush),
        .flush_ptr     (flush_ptr),
        .wr_ptr        (up_wr_ptr),
        .rd_ptr        (up_rd_ptr),
        .level         (upper_level)
    );

    // The lower table releases an entry as it is read and is never flushed
    trp_object_table #(
        .RELEASE_ON_READ (1'b1)
    ) u_lower_table (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .wr_en         (lower_wr_en),
        .wr_data       (lower_wr_data),
        .rd_en         (lo_rd_en),
        .rd_busy       (lo_rd_busy),
        .rd_valid      (lo_rd_valid),
        .rd_data       (lo_rd_data),
        .rd_index      (lower_rd_index),
        .unread        (lo_unread),
        .oldest_valid  (1'b0),
        .oldest_index  (8'd0),
        .flush         (1'b0),
        .flush_ptr     (9'd0),
        .wr_ptr        (lower_wr_ptr),
        .rd_ptr        (lower_rd_ptr),
        .level         (lower_level)
    );

    // Window, cost units and match
    logic                         iss_valid;
    logic [19:0]                  iss_t;
    logic                         sc_valid;
    logic [PAIRS-1:0]             sc_le;
    logic [WINDOW_DEPTH-1:0]      sc_elig;
    logic [WINDOW_DEPTH-1:0][9:0] sc_cost;
    logic [WINDOW_DEPTH-1:0][63:0] sc_upper;
    logic [WINDOW_DEPTH-1:0][7:0] sc_index;
    logic [63:0]                  sc_lower;
    logic [19:0]                  sc_limit;
    logic                         m_valid;
    logic                         m_matched;
    logic [63:0]                  m_upper;
    logic [63:0]                  m_lower;
    logic [9:0]                   m_cost;
    logic [7:0]                   m_index;

    trp_window #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_window (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .scan_en          (scan_en),
        .cfg_fall_lines   (cfg_fall_lines),
        .cfg_fall_tol     (cfg_fall_tol),
        .cfg_drift_x      (cfg_drift_x),
        .cfg_w_drift      (cfg_w_drift),
        .cfg_w_time       (cfg_w_time),
        .cfg_w_area       (cfg_w_area),
        .cfg_match_limit  (cfg_match_limit),
        .cfg_idle_limit   (cfg_idle_limit),
        .up_wr_en         (upper_wr_en),
        .up_wr_ptr        (up_wr_ptr),
        .up_rd_ptr        (up_rd_ptr),
        .up_unread        (up_unread),
        .up_rd_busy       (up_rd_busy),
        .up_rd_valid      (up_rd_valid),
        .up_rd_data       (up_rd_data),
        .up_rd_index      (up_rd_index),
        .up_rd_en         (up_rd_en),
        .up_oldest_valid  (up_oldest_valid),
        .up_oldest_index  (up_oldest_index),
        .flush            (flush),
        .flush_ptr        (flush_ptr),
        .lo_wr_en         (lower_wr_en),
        .lo_unread        (lo_unread),
        .lo_rd_busy       (lo_rd_busy),
        .lo_rd_valid      (lo_rd_valid),
        .lo_rd_data       (lo_rd_data),
        .lo_rd_en         (lo_rd_en),
        .iss_valid        (iss_valid),
        .iss_t            (iss_t),
        .sc_valid         (sc_valid),
        .sc_le            (sc_le),
        .sc_elig          (sc_elig),
        .sc_cost          (sc_cost),
        .sc_upper         (sc_upper),
        .sc_index         (sc_index),
        .sc_lower         (sc_lower),
        .sc_limit         (sc_limit),
        .m_valid          (m_valid),
        .m_matched        (m_matched),
        .m_index          (m_index),
        .m_time           (m_upper[63:44]),
        .ev_flushed       (ev_flushed),
        .ev_flushed_count (ev_flushed_count)
    );

    trp_match #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_match (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .flush        (flush),
        .sc_valid     (sc_valid),
        .sc_le        (sc_le),
        .sc_elig      (sc_elig),
        .sc_cost      (sc_cost),
        .sc_upper     (sc_upper),
        .sc_index     (sc_index),
        .sc_lower     (sc_lower),
        .sc_limit     (sc_limit),
        .m_valid      (m_valid),
        .m_matched    (m_matched),
        .m_upper      (m_upper),
        .m_lower      (m_lower),
        .m_cost       (m_cost),
        .m_index      (m_index),
        .ev_matched   (ev_matched),
        .ev_unmatched (ev_unmatched)
    );

    // Fit, calendar, drain and track table
    logic        bk_valid;
    logic        bk_eject;
    logic [19:0] bk_arr;
    logic [8:0]  bk_next_arr;
    logic        bk_ref_late;
    logic        bk_ref_horizon;
    logic [31:0] bk_mask;
    logic [15:0] bk_xb;
    logic [11:0] bk_dt;
    logic [9:0]  bk_cost;
    logic [3:0]  bk_class;

    logic        dr_rd_en;
    logic [8:0]  dr_rd_line;
    logic        dr_clear_all;
    logic [19:0] dr_p;
    logic [2:0]  dr_held;
    logic        dr_clear_range;
    logic [8:0]  dr_clear_start;
    logic [8:0]  dr_clear_count;
    logic        dr_sent;
    logic [7:0]  dr_sent_line;
    logic        cal_rd_hold;
    logic [31:0] cal_rd_word;
    logic        cal_fw_valid;
    logic [1:0]  cal_fw_slot;
    logic [31:0] cal_fw_mask;

    logic        rec_valid;
    logic [63:0] rec_data;
    logic        trk_rd_req;
    logic [7:0]  trk_rd_index;
    logic        trk_rd_done;
    logic [63:0] trk_rd_data;

    trp_fit u_fit (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .scan_en          (scan_en),
        .m_valid          (m_valid),
        .m_matched        (m_matched),
        .m_upper          (m_upper),
        .m_lower          (m_lower),
        .m_cost           (m_cost),
        .cfg_bar_ratio    (cfg_bar_ratio),
        .cfg_grav_k       (cfg_grav_k),
        .cfg_len_k        (cfg_len_k),
        .cfg_thick        (cfg_thick),
        .cfg_valve_x0     (cfg_valve_x0),
        .cfg_valve_scale  (cfg_valve_scale),
        .cfg_eject_mask   (cfg_eject_mask),
        .cfg_bar_lead     (cfg_bar_lead),
        .cfg_resync_limit (cfg_resync_limit),
        .cfg_min_width    (cfg_min_width),
        .bk_valid         (bk_valid),
        .bk_eject         (bk_eject),
        .bk_arr           (bk_arr),
        .bk_next_arr      (bk_next_arr),
        .bk_ref_late      (bk_ref_late),
        .bk_ref_horizon   (bk_ref_horizon),
        .bk_mask          (bk_mask),
        .bk_xb            (bk_xb),
        .bk_dt            (bk_dt),
        .bk_cost          (bk_cost),
        .bk_class         (bk_class)
    );

    trp_calendar u_calendar (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .scan_en          (scan_en),
        .bk_valid         (bk_valid),
        .bk_eject         (bk_eject),
        .bk_arr           (bk_arr),
        .bk_next_arr      (bk_next_arr),
        .bk_ref_late      (bk_ref_late),
        .bk_ref_horizon   (bk_ref_horizon),
        .bk_mask          (bk_mask),
        .bk_xb            (bk_xb),
        .bk_dt            (bk_dt),
        .bk_cost          (bk_cost),
        .bk_class         (bk_class),
        .dr_rd_en         (dr_rd_en),
        .dr_rd_line       (dr_rd_line),
        .dr_clear_all     (dr_clear_all),
        .dr_p             (dr_p),
        .dr_held          (dr_held),
        .dr_clear_range   (dr_clear_range),
        .dr_clear_start   (dr_clear_start),
        .dr_clear_count   (dr_clear_count),
        .dr_sent          (dr_sent),
        .dr_sent_line     (dr_sent_line),
        .cal_rd_hold      (cal_rd_hold),
        .cal_rd_word      (cal_rd_word),
        .cal_fw_valid     (cal_fw_valid),
        .cal_fw_slot      (cal_fw_slot),
        .cal_fw_mask      (cal_fw_mask),
        .rec_valid        (rec_valid),
        .rec_data         (rec_data),
        .ev_booked        (ev_booked),
        .ev_late          (ev_late),
        .ev_horizon       (ev_horizon)
    );

    trp_valve_drain u_drain (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .scan_en          (scan_en),
        .sweep_busy       (st_sweep_busy),
        .iss_valid        (iss_valid),
        .iss_t            (iss_t),
        .cfg_bar_lead     (cfg_bar_lead),
        .cfg_resync_limit (cfg_resync_limit),
        .dr_rd_en         (dr_rd_en),
        .dr_rd_line       (dr_rd_line),
        .dr_clear_all     (dr_clear_all),
        .dr_p             (dr_p),
        .dr_held          (dr_held),
        .dr_clear_range   (dr_clear_range),
        .dr_clear_start   (dr_clear_start),
        .dr_clear_count   (dr_clear_count),
        .dr_sent          (dr_sent),
        .dr_sent_line     (dr_sent_line),
        .cal_rd_hold      (cal_rd_hold),
        .cal_rd_word      (cal_rd_word),
        .cal_fw_valid     (cal_fw_valid),
        .cal_fw_slot      (cal_fw_slot),
        .cal_fw_mask      (cal_fw_mask),
        .valve_valid      (valve_valid),
        .valve_ready      (valve_ready),
        .valve_data       (valve_data),
        .ev_resync        (ev_resync),
        .ev_skipped       (ev_skipped),
        .ev_skipped_lines (ev_skipped_lines),
        .st_drain_bound   (st_drain_bound)
    );

    trp_track_table u_track_table (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .rec_valid     (rec_valid),
        .rec_data      (rec_data),
        .trk_rd_req    (trk_rd_req),
        .trk_rd_index  (trk_rd_index),
        .trk_rd_done   (trk_rd_done),
        .trk_rd_data   (trk_rd_data),
        .ev_track      (ev_track),
        .st_sweep_busy (st_sweep_busy)
    );

    // Host interface
    logic        req_toggle;
    logic        req_write;
    logic [9:0]  req_addr;
    logic [31:0] req_wdata;
    logic [3:0]  req_wstrb;
    logic        ack_toggle;
    logic [31:0] ack_rdata;

    trp_axi_bridge u_bridge (
        .clk           (axi_clk),
        .rst_n         (rst_axi_n),
        .hs_ok         (hs_ok),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (s_axi_awprot),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arprot  (s_axi_arprot),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .req_toggle    (req_toggle),
        .req_write     (req_write),
        .req_addr      (req_addr),
        .req_wdata     (req_wdata),
        .req_wstrb     (req_wstrb),
        .ack_toggle    (ack_toggle),
        .ack_rdata     (ack_rdata)
    );

    trp_regs #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_regs (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .scan_en          (scan_en),
        .hs_ok            (hs_ok),
        .req_toggle       (req_toggle),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .req_wstrb        (req_wstrb),
        .ack_toggle       (ack_toggle),
        .ack_rdata        (ack_rdata),
        .cfg_fall_lines   (cfg_fall_lines),
        .cfg_fall_tol     (cfg_fall_tol),
        .cfg_drift_x      (cfg_drift_x),
        .cfg_w_drift      (cfg_w_drift),
        .cfg_w_time       (cfg_w_time),
        .cfg_w_area       (cfg_w_area),
        .cfg_match_limit  (cfg_match_limit),
        .cfg_bar_ratio    (cfg_bar_ratio),
        .cfg_grav_k       (cfg_grav_k),
        .cfg_len_k        (cfg_len_k),
        .cfg_thick        (cfg_thick),
        .cfg_valve_x0     (cfg_valve_x0),
        .cfg_valve_scale  (cfg_valve_scale),
        .cfg_eject_mask   (cfg_eject_mask),
        .cfg_bar_lead     (cfg_bar_lead),
        .cfg_resync_limit (cfg_resync_limit),
        .cfg_idle_limit   (cfg_idle_limit),
        .cfg_min_width    (cfg_min_width),
        .ev_upper         (ev_upper),
        .ev_lower         (ev_lower),
        .ev_matched       (ev_matched),
        .ev_unmatched     (ev_unmatched),
        .ev_booked        (ev_booked),
        .ev_late          (ev_late),
        .ev_horizon       (ev_horizon),
        .ev_resync        (ev_resync),
        .ev_skipped       (ev_skipped),
        .ev_skipped_lines (ev_skipped_lines),
        .ev_flushed       (ev_flushed),
        .ev_flushed_count (ev_flushed_count),
        .ev_track         (ev_track),
        .st_sweep_busy    (st_sweep_busy),
        .st_drain_bound   (st_drain_bound),
        .trk_rd_req       (trk_rd_req),
        .trk_rd_index     (trk_rd_index),
        .trk_rd_done      (trk_rd_done),
        .trk_rd_data      (trk_rd_data)
    );

    // Raw-line bus
    trp_raw_pipe u_raw_pipe (
        .clk     (clk),
        .raw_in  (raw_in),
        .raw_out (raw_out)
    );

    // Scan chains are stitched in layout, which drives these outputs
    assign scan_out = 8'h00;

    logic unused_inputs;

    assign unused_inputs = ^{scan_in, lower_rd_index, lower_wr_ptr, lower_rd_ptr};

endmodule
