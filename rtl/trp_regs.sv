// Register file on clk: configuration, counters, parameters and the track
// record read, answering the bridge's toggle handshake. A request is served
// once our registered view of hs_ok is high and the core is out of reset. A
// TRACK_LO read first fetches the record from the track table and is
// acknowledged when the fetch is done.
module trp_regs #(
    parameter int WINDOW_DEPTH = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        hs_ok,

    input  logic        req_toggle,
    input  logic        req_write,
    input  logic [9:0]  req_addr,
    input  logic [31:0] req_wdata,
    input  logic [3:0]  req_wstrb,
    output logic        ack_toggle,
    output logic [31:0] ack_rdata,

    output logic [11:0] cfg_fall_lines,
    output logic [7:0]  cfg_fall_tol,
    output logic [15:0] cfg_drift_x,
    output logic [5:0]  cfg_w_drift,
    output logic [5:0]  cfg_w_time,
    output logic [5:0]  cfg_w_area,
    output logic [9:0]  cfg_match_limit,
    output logic [15:0] cfg_bar_ratio,
    output logic [15:0] cfg_grav_k,
    output logic [15:0] cfg_len_k,
    output logic [15:0] cfg_thick,
    output logic [15:0] cfg_valve_x0,
    output logic [15:0] cfg_valve_scale,
    output logic [15:0] cfg_eject_mask,
    output logic [19:0] cfg_bar_lead,
    output logic [11:0] cfg_resync_limit,
    output logic [31:0] cfg_idle_limit,
    output logic [7:0]  cfg_min_width,

    input  logic        ev_upper,
    input  logic        ev_lower,
    input  logic        ev_matched,
    input  logic        ev_unmatched,
    input  logic        ev_booked,
    input  logic        ev_late,
    input  logic        ev_horizon,
    input  logic        ev_resync,
    input  logic        ev_skipped,
    input  logic [19:0] ev_skipped_lines,
    input  logic        ev_flushed,
    input  logic [8:0]  ev_flushed_count,
    input  logic        ev_track,

    input  logic        st_sweep_busy,
    input  logic        st_drain_bound,

    output logic        trk_rd_req,
    output logic [7:0]  trk_rd_index,
    input  logic        trk_rd_done,
    input  logic [63:0] trk_rd_data
);

    // Word addresses
    localparam logic [9:0] ADDR_ID           = 10'h000;
    localparam logic [9:0] ADDR_PARAM        = 10'h002;
    localparam logic [9:0] ADDR_FALL         = 10'h004;
    localparam logic [9:0] ADDR_DRIFT        = 10'h005;
    localparam logic [9:0] ADDR_WEIGHTS      = 10'h006;
    localparam logic [9:0] ADDR_MATCH_LIMIT  = 10'h007;
    localparam logic [9:0] ADDR_BAR          = 10'h008;
    localparam logic [9:0] ADDR_WIDTH        = 10'h009;
    localparam logic [9:0] ADDR_VALVE_X0     = 10'h00A;
    localparam logic [9:0] ADDR_VALVE_SCALE  = 10'h00B;
    localparam logic [9:0] ADDR_EJECT_MASK   = 10'h00C;
    localparam logic [9:0] ADDR_BAR_LEAD     = 10'h00D;
    localparam logic [9:0] ADDR_RESYNC_LIMIT = 10'h00E;
    localparam logic [9:0] ADDR_IDLE_LIMIT   = 10'h00F;
    localparam logic [9:0] ADDR_COUNTERS     = 10'h010;
    localparam logic [9:0] ADDR_TRACK_INDEX  = 10'h020;
    localparam logic [9:0] ADDR_TRACK_LO     = 10'h021;
    localparam logic [9:0] ADDR_TRACK_HI     = 10'h022;
    localparam logic [9:0] ADDR_MIN_WIDTH    = 10'h01B;

    localparam int COUNTERS = 11;

    localparam logic [31:0] BLOCK_ID  = 32'h5452_5031;
    localparam logic [3:0]  CLAIM_LAG = 4'd5;

    localparam logic [3:0] DEPTH_FIELD = WINDOW_DEPTH[3:0];

    // Function revision in PARAM, set by TRP_METAL_REV for a later metal-only fix
`ifdef TRP_METAL_REV
    localparam logic [3:0] METAL_REV = 4'(`TRP_METAL_REV);
`else
    localparam logic [3:0] METAL_REV = 4'd3;
`endif
    logic [3:0] metal_rev;

    trp_metal_rev #(
        .REVISION (METAL_REV)
    ) u_metal_rev (
        .revision (metal_rev)
    );

    logic        hs_ok_core;
    logic        req_copy;
    logic        pending;
    logic        track_read;
    logic        track_busy;
    logic        track_owned;
    logic        fetch_start;
    logic        fetch_end;
    logic        serve;
    logic        config_write;
    logic        min_width_write;
    logic        config_clk;
    logic [31:0] read_word;
    logic [31:0] merged_word;
    logic [7:0]  track_index;
    logic [31:0] track_hi;
    logic [31:0] counters [COUNTERS];
    logic [31:0] counter_step [COUNTERS];
    logic [COUNTERS-1:0] counter_event;

    // Handshake view, one clk flop behind hs_ok. Its own reset would break
    // the pairing with the bridge, so it follows hs_ok alone.
    always_ff @(posedge clk) begin
        hs_ok_core <= hs_ok;
    end

    // Request decode
    assign pending     = hs_ok_core && rst_n && (req_toggle != req_copy);
    assign track_read  = !req_write && (req_addr == ADDR_TRACK_LO);
    assign fetch_start = pending && !track_busy && track_read;
    assign fetch_end   = track_busy && trk_rd_done;
    assign serve       = pending && !track_busy && !track_read;

    // Track record fetch
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trk_rd_req <= 1'b0;
            track_busy <= 1'b0;
            track_hi   <= 32'h0;
        end else begin
            trk_rd_req <= fetch_start;
            if (fetch_start) begin
                track_busy <= 1'b1;
            end else if (fetch_end) begin
                track_busy <= 1'b0;
                track_hi   <= trk_rd_data[63:32];
            end
        end
    end

    // A fetch whose request was cleared by the handshake reset still ends in
    // the core, but must not acknowledge a later request.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_owned <= 1'b0;
        end else if (!hs_ok_core) begin
            track_owned <= 1'b0;
        end else if (fetch_start) begin
            track_owned <= 1'b1;
        end else if (fetch_end) begin
            track_owned <= 1'b0;
        end
    end

    assign trk_rd_index = track_index;

    // Acknowledge side of the handshake, cleared while our view is low. The
    // read word loads as the access is served and the toggle flips at the
    // next edge, from ack_armed: a core reset that reaches only some flops
    // before an edge can tear the word loaded there, but it clears ack_armed
    // before the next edge, so the bridge never takes a torn word and ends
    // the access with SLVERR.
    logic answer;
    logic ack_armed;

    assign answer = serve | (fetch_end & track_owned & pending);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_armed <= 1'b0;
        end else begin
            ack_armed <= answer & hs_ok_core;
        end
    end

    always_ff @(posedge clk) begin
        if (!hs_ok_core) begin
            req_copy   <= 1'b0;
            ack_toggle <= 1'b0;
            ack_rdata  <= 32'h0;
        end else begin
            if (answer) begin
                req_copy  <= req_toggle;
                ack_rdata <= serve ? read_word : trk_rd_data[31:0];
            end
            if (ack_armed) begin
                ack_toggle <= ~ack_toggle;
            end
        end
    end

    // Read multiplexer
    always_comb begin
        read_word = 32'h0;
        case (req_addr)
            ADDR_ID: begin
                read_word = BLOCK_ID;
            end
            ADDR_PARAM: begin
                read_word[3:0] = DEPTH_FIELD;
                read_word[7:4] = CLAIM_LAG;
                read_word[8]   = st_sweep_busy;
                read_word[9]   = st_drain_bound;
                read_word[15:12] = metal_rev;
            end
            ADDR_FALL: begin
                read_word[11:0]  = cfg_fall_lines;
                read_word[23:16] = cfg_fall_tol;
            end
            ADDR_DRIFT: begin
                read_word[15:0] = cfg_drift_x;
            end
            ADDR_WEIGHTS: begin
                read_word[5:0]   = cfg_w_drift;
                read_word[13:8]  = cfg_w_time;
                read_word[21:16] = cfg_w_area;
            end
            ADDR_MATCH_LIMIT: begin
                read_word[9:0] = cfg_match_limit;
            end
            ADDR_BAR: begin
                read_word[15:0]  = cfg_bar_ratio;
                read_word[31:16] = cfg_grav_k;
            end
            ADDR_WIDTH: begin
                read_word[15:0]  = cfg_len_k;
                read_word[31:16] = cfg_thick;
            end
            ADDR_VALVE_X0: begin
                read_word[15:0] = cfg_valve_x0;
            end
            ADDR_VALVE_SCALE: begin
                read_word[15:0] = cfg_valve_scale;
            end
            ADDR_EJECT_MASK: begin
                read_word[15:0] = cfg_eject_mask;
            end
            ADDR_BAR_LEAD: begin
                read_word[19:0] = cfg_bar_lead;
            end
            ADDR_RESYNC_LIMIT: begin
                read_word[11:0] = cfg_resync_limit;
            end
            ADDR_IDLE_LIMIT: begin
                read_word = cfg_idle_limit;
            end
            ADDR_TRACK_INDEX: begin
                read_word[7:0] = track_index;
            end
            ADDR_TRACK_HI: begin
                read_word = track_hi;
            end
            ADDR_MIN_WIDTH: begin
                read_word[7:0] = cfg_min_width;
            end
            default: begin
                if ((req_addr >= ADDR_COUNTERS) && (req_addr < ADDR_COUNTERS + 10'(COUNTERS))) begin
                    read_word = counters[req_addr[3:0]];
                end
            end
        endcase
    end

    // Byte strobes applied to the addressed register's current value
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            if (req_wstrb[lane]) begin
                merged_word[8*lane +: 8] = req_wdata[8*lane +: 8];
            end else begin
                merged_word[8*lane +: 8] = read_word[8*lane +: 8];
            end
        end
    end

    // Configuration group on its own gated clock
    assign config_write = serve && req_write && (((req_addr >= ADDR_FALL) && (req_addr <= ADDR_IDLE_LIMIT)) || (req_addr == ADDR_TRACK_INDEX));

    trp_clock_gate u_config_gate (
        .clk     (clk),
        .en      (config_write),
        .test_en (scan_en),
        .gclk    (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_fall_lines   <= 12'h028;
            cfg_fall_tol     <= 8'h02;
            cfg_drift_x      <= 16'h0000;
            cfg_w_drift      <= 6'h08;
            cfg_w_time       <= 6'h08;
            cfg_w_area       <= 6'h08;
            cfg_match_limit  <= 10'h3FF;
            cfg_bar_ratio    <= 16'h0200;
            cfg_grav_k       <= 16'h0000;
            cfg_len_k        <= 16'h0100;
            cfg_thick        <= 16'h0040;
            cfg_valve_x0     <= 16'h0000;
            cfg_valve_scale  <= 16'h0100;
            cfg_eject_mask   <= 16'hFFFE;
            cfg_bar_lead     <= 20'h00000;
            cfg_resync_limit <= 12'h010;
            cfg_idle_limit   <= 32'h0010_0000;
            track_index      <= 8'h00;
        end else if (config_write) begin
            case (req_addr)
                ADDR_FALL: begin
                    cfg_fall_lines <= merged_word[11:0];
                    cfg_fall_tol   <= merged_word[23:16];
                end
                ADDR_DRIFT: begin
                    cfg_drift_x <= merged_word[15:0];
                end
                ADDR_WEIGHTS: begin
                    cfg_w_drift <= merged_word[5:0];
                    cfg_w_time  <= merged_word[13:8];
                    cfg_w_area  <= merged_word[21:16];
                end
                ADDR_MATCH_LIMIT: begin
                    cfg_match_limit <= merged_word[9:0];
                end
                ADDR_BAR: begin
                    cfg_bar_ratio <= merged_word[15:0];
                    cfg_grav_k    <= merged_word[31:16];
                end
                ADDR_WIDTH: begin
                    cfg_len_k <= merged_word[15:0];
                    cfg_thick <= merged_word[31:16];
                end
                ADDR_VALVE_X0: begin
                    cfg_valve_x0 <= merged_word[15:0];
                end
                ADDR_VALVE_SCALE: begin
                    cfg_valve_scale <= merged_word[15:0];
                end
                ADDR_EJECT_MASK: begin
                    cfg_eject_mask <= merged_word[15:0];
                end
                ADDR_BAR_LEAD: begin
                    cfg_bar_lead <= merged_word[19:0];
                end
                ADDR_RESYNC_LIMIT: begin
                    cfg_resync_limit <= merged_word[11:0];
                end
                ADDR_IDLE_LIMIT: begin
                    cfg_idle_limit <= merged_word;
                end
                ADDR_TRACK_INDEX: begin
                    track_index <= merged_word[7:0];
                end
                default: begin
                end
            endcase
        end
    end

    // Minimum width for ejection, on the free clock beside the configuration bank
    assign min_width_write = serve && req_write && (req_addr == ADDR_MIN_WIDTH) && req_wstrb[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_min_width <= 8'h00;
        end else if (min_width_write) begin
            cfg_min_width <= req_wdata[7:0];
        end
    end

    // Event counters, in register order from UPPER_COUNT
    assign counter_event[0]  = ev_upper;
    assign counter_event[1]  = ev_lower;
    assign counter_event[2]  = ev_matched;
    assign counter_event[3]  = ev_unmatched;
    assign counter_event[4]  = ev_booked;
    assign counter_event[5]  = ev_late;
    assign counter_event[6]  = ev_horizon;
    assign counter_event[7]  = ev_resync;
    assign counter_event[8]  = ev_skipped;
    assign counter_event[9]  = ev_flushed;
    assign counter_event[10] = ev_track;

    always_comb begin
        for (int index = 0; index < COUNTERS; index++) begin
            counter_step[index] = 32'd1;
        end
        counter_step[8] = {12'h000, ev_skipped_lines};
        counter_step[9] = {23'h000000, ev_flushed_count};
    end

    // Each counter has a clock gate of its own, opened by its event
    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        logic count_clk;

        trp_clock_gate u_count_gate (
            .clk     (clk),
            .en      (counter_event[index]),
            .test_en (scan_en),
            .gclk    (count_clk)
        );

        always_ff @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                counters[index] <= 32'h0;
            end else begin
                counters[index] <= counters[index] + counter_step[index];
            end
        end
    end

endmodule
