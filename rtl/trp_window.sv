// Issue side of the match core. The window holds WINDOW_DEPTH upper objects
// with a prefetch queue behind it, filled from the upper table, and faces the
// head of the lower table. Each cycle a head is present, the slots that are
// too old for it leave, and so does the slot named by the claim mark that
// falls due when the head arrives; the rest close up and the queue refills the
// tail. The head issues once the window is full, or holds every accepted upper
// object, and nothing in it is due to retire. The cost units are instantiated
// here, one per slot (g_cost[i].u_cost), and the third scoring stage ends in
// this module with the pairwise comparison of their costs.
module trp_window #(
    parameter int WINDOW_DEPTH = 6
) (
    input  logic                                 clk,
    input  logic                                 rst_n,
    input  logic                                 scan_en,

    input  logic [11:0]                          cfg_fall_lines,
    input  logic [7:0]                           cfg_fall_tol,
    input  logic [15:0]                          cfg_drift_x,
    input  logic [5:0]                           cfg_w_drift,
    input  logic [5:0]                           cfg_w_time,
    input  logic [5:0]                           cfg_w_area,
    input  logic [9:0]                           cfg_match_limit,
    input  logic [31:0]                          cfg_idle_limit,

    // Upper table
    input  logic                                 up_wr_en,
    input  logic [8:0]                           up_wr_ptr,
    input  logic [8:0]                           up_rd_ptr,
    input  logic                                 up_unread,
    input  logic                                 up_rd_busy,
    input  logic                                 up_rd_valid,
    input  logic [63:0]                          up_rd_data,
    input  logic [7:0]                           up_rd_index,
    output logic                                 up_rd_en,
    output logic                                 up_oldest_valid,
    output logic [7:0]                           up_oldest_index,
    output logic                                 flush,
    output logic [8:0]                           flush_ptr,

    // Lower table
    input  logic                                 lo_wr_en,
    input  logic                                 lo_unread,
    input  logic                                 lo_rd_busy,
    input  logic                                 lo_rd_valid,
    input  logic [63:0]                          lo_rd_data,
    output logic                                 lo_rd_en,

    // Issue event, one cycle after the issue
    output logic                                 iss_valid,
    output logic [19:0]                          iss_t,

    // Scoring results to the match stage
    output logic                                 sc_valid,
    output logic [WINDOW_DEPTH*(WINDOW_DEPTH-1)/2-1:0] sc_le,
    output logic [WINDOW_DEPTH-1:0]              sc_elig,
    output logic [WINDOW_DEPTH-1:0][9:0]         sc_cost,
    output logic [WINDOW_DEPTH-1:0][63:0]        sc_upper,
    output logic [WINDOW_DEPTH-1:0][7:0]         sc_index,
    output logic [63:0]                          sc_lower,
    output logic [19:0]                          sc_limit,

    // Match results
    input  logic                                 m_valid,
    input  logic                                 m_matched,
    input  logic [7:0]                           m_index,
    input  logic [19:0]                          m_time,

    output logic                                 ev_flushed,
    output logic [8:0]                           ev_flushed_count
);

    // A table read takes three cycles to reach a slot, and the read enable
    // sees this cycle's valid bits only, so three of the eight queue entries
    // are kept for the read and the two in flight. The other five refill the
    // slots that a head retires at once.
    localparam int D = WINDOW_DEPTH;
    localparam int QUEUE_DEPTH = 8;
    localparam int N = WINDOW_DEPTH + QUEUE_DEPTH;
    localparam int HEAD_DEPTH = 4;
    localparam int CLAIM_LAG = 5;
    localparam int MAX_DROP = 4;

    function automatic int pair(input int i, input int j);
        pair = i * D - (i * (i + 1)) / 2 + (j - i - 1);
    endfunction

    // Sign of a 20-bit difference
    function automatic logic negative(input logic [19:0] minuend, input logic [19:0] subtrahend);
        negative = minuend[19] ^ subtrahend[19] ^ (minuend[18:0] < subtrahend[18:0]);
    endfunction

    // Upper end of the fall range
    logic [12:0] range_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            range_high <= '0;
        end else begin
            range_high <= {1'b0, cfg_fall_lines} + {5'd0, cfg_fall_tol};
        end
    end

    // Clock gates
    logic slot_clk;
    logic head_clk;
    logic pend_clk;
    logic score_clk;
    logic slot_en;
    logic head_en;
    logic pend_en;
    logic score_en;

    trp_clock_gate u_slot_gate (
        .clk     (clk),
        .en      (slot_en),
        .test_en (scan_en),
        .gclk    (slot_clk)
    );

    trp_clock_gate u_head_gate (
        .clk     (clk),
        .en      (head_en),
        .test_en (scan_en),
        .gclk    (head_clk)
    );

    trp_clock_gate u_pend_gate (
        .clk     (clk),
        .en      (pend_en),
        .test_en (scan_en),
        .gclk    (pend_clk)
    );

    trp_clock_gate u_score_gate (
        .clk     (clk),
        .en      (score_en),
        .test_en (scan_en),
        .gclk    (score_clk)
    );

    // Window and queue, slot 0 the oldest; the upper class is not kept
    logic [N-1:0]       ent_valid;
    logic [N-1:0][59:0] ent_data;
    logic [N-1:0][7:0]  ent_index;

    // Lower head queue, entry 0 the head
    logic [HEAD_DEPTH-1:0]       head_valid;
    logic [HEAD_DEPTH-1:0][63:0] head_data;
    logic [19:0]                 head_limit;
    logic                        head_fresh;

    // Pending claim results, one entry per issued object until its mark is due
    logic [2:0]                 skip;
    logic [CLAIM_LAG-1:0]       pend_valid;
    logic [CLAIM_LAG-1:0]       pend_done;
    logic [CLAIM_LAG-1:0]       pend_matched;
    logic [CLAIM_LAG-1:0][7:0]  pend_index;
    logic [CLAIM_LAG-1:0][19:0] pend_time;

    logic issue;
    logic s1_valid;
    logic s2_valid;
    logic s3_valid;

    logic [19:0] head_t;

    assign head_t = head_data[0][63:44];

    // Too old means 0 <= age and age > fall_lines + fall_tol, the two signs
    // taken apart against the head's precomputed limit.
    function automatic logic too_old(input logic [19:0] head_time, input logic [19:0] limit,
                                     input logic [19:0] upper_time);
        too_old = ~negative(head_time, upper_time) & ~negative(limit, upper_time);
    endfunction

    // Claim mark
    // A claimed object that has meanwhile retired as too old is too old for
    // this head as well, and its table entry may already hold a new object,
    // so such a mark is dropped.
    logic        head_arrival;
    logic        take;
    logic        mark_bypass;
    logic        mark_matched;
    logic [7:0]  mark_index;
    logic [19:0] mark_time;
    logic        mark;

    assign head_arrival = head_valid[0] & head_fresh;
    assign take         = head_arrival & (skip == 3'd0);
    assign mark_bypass  = ~pend_done[0];
    assign mark_matched = mark_bypass ? (m_valid & m_matched) : pend_matched[0];
    assign mark_index   = mark_bypass ? m_index : pend_index[0];
    assign mark_time    = mark_bypass ? m_time : pend_time[0];
    assign mark         = take & mark_matched & ~too_old(head_t, head_limit, mark_time);

    // Marked slot
    // Indices are unique in window and queue, so at most one slot is hit. Its
    // position is known before the age compares settle, so the too-old slots
    // are counted in a view of the window with the marked slot already taken
    // out (old_primed), which keeps the mark off the end of the loop.
    logic [D-1:0] hit;
    logic [N-1:0] under_mark;
    logic [N-1:0] over_mark;

    for (genvar i = 0; i < D; i++) begin : g_hit
        assign hit[i] = mark & ent_valid[i] & (ent_index[i] == mark_index);
    end

    // under_mark: no mark at or before the entry; over_mark: mark before it
    always_comb begin
        for (int j = 0; j < N; j++) begin
            under_mark[j] = 1'b1;
            over_mark[j]  = 1'b0;
            for (int k = 0; k < D; k++) begin
                if (k <= j) begin
                    under_mark[j] = under_mark[j] & ~hit[k];
                end
                if (k < j) begin
                    over_mark[j] = over_mark[j] | hit[k];
                end
            end
        end
    end

    // Too-old slots
    logic [D-1:0] old_ent;
    logic         old_read;

    for (genvar j = 0; j < D; j++) begin : g_old
        assign old_ent[j] = ent_valid[j] & too_old(head_t, head_limit, ent_data[j][59:40]);
    end

    assign old_read = too_old(head_t, head_limit, up_rd_data[63:44]);

    // At most MAX_DROP too-old slots leave per cycle: the queue could not
    // refill more, and the head waits while one is left, so the window it
    // issues with is the same.
    logic [MAX_DROP-1:0] old_primed;
    logic [MAX_DROP-1:0] run;
    logic [MAX_DROP:0]   drop;

    for (genvar k = 0; k < MAX_DROP; k++) begin : g_prefix
        assign old_primed[k] = under_mark[k] ? old_ent[k] : old_ent[k+1];
        assign run[k]        = head_valid[0] & (&old_primed[k:0]);
    end

    // One-hot length of the too-old prefix of that view
    assign drop[0] = ~run[0];
    for (genvar k = 1; k < MAX_DROP; k++) begin : g_drop
        assign drop[k] = run[k-1] & ~run[k];
    end
    assign drop[MAX_DROP] = run[MAX_DROP-1];

    // Close up and refill
    // Slot i takes entry j = i + p below the marked slot and j = i + p + 1
    // above it, where p is the length of the too-old prefix.
    logic [N-1:0]       sh_valid;
    logic               sh_old;
    logic [N-1:0][59:0] sh_data;
    logic [N-1:0][7:0]  sh_index;
    logic [N-1:0]       fill;

    always_comb begin
        logic pick;
        sh_valid = '0;
        sh_old   = 1'b0;
        sh_data  = '0;
        sh_index = '0;
        for (int i = 0; i < N; i++) begin
            for (int j = i; j < N && j <= i + MAX_DROP + 1; j++) begin
                pick = 1'b0;
                if (j - i <= MAX_DROP) begin
                    pick = pick | (drop[j-i] & under_mark[j]);
                end
                if (j - i >= 1 && j - i - 1 <= MAX_DROP) begin
                    pick = pick | (drop[j-i-1] & over_mark[j]);
                end
                sh_valid[i] = sh_valid[i] | (pick & ent_valid[j]);
                if (i == 0) begin
                    sh_old = sh_old | (pick & old_ent[j]);
                end
                sh_data[i]  = sh_data[i] | ({60{pick}} & ent_data[j]);
                sh_index[i] = sh_index[i] | ({8{pick}} & ent_index[j]);
            end
        end
    end

    assign fill[0] = up_rd_valid & ~sh_valid[0];
    for (genvar i = 1; i < N; i++) begin : g_fill
        assign fill[i] = up_rd_valid & ~sh_valid[i] & sh_valid[i-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ent_valid <= '0;
        end else if (flush) begin
            ent_valid <= '0;
        end else begin
            ent_valid <= sh_valid | fill;
        end
    end

    always_ff @(posedge slot_clk) begin
        for (int i = 0; i < N; i++) begin
            ent_data[i]  <= fill[i] ? up_rd_data[63:4] : sh_data[i];
            ent_index[i] <= fill[i] ? up_rd_index : sh_index[i];
        end
    end

    logic [3:0] up_class_unused;

    assign up_class_unused = up_rd_data[3:0];

    // Oldest live upper object, for the table's release pointer
    assign up_oldest_valid = ent_valid[0];
    assign up_oldest_index = ent_index[0];

    // Issue
    // Slots that moved up in this cycle, or stayed past the drop limit, have
    // not left yet even if too old; then the head waits a cycle. Ages fall
    // along the window, so it is enough to look at the new slot 0. With every
    // accepted upper object in the window there is nothing else to wait for.
    logic all_in;
    logic full;
    logic waits;

    assign all_in = ~up_unread & ~up_rd_busy & ~up_wr_en;
    assign full   = sh_valid[D-1] | fill[D-1];
    assign waits  = sh_old | (fill[0] & old_read);
    assign issue  = head_valid[0] & (full | all_in) & ~waits;

    // Upper prefetch
    // A read starts only if the structure can take it together with the two
    // reads that may still be on their way.
    logic [1:0] up_flight;

    assign up_flight = {1'b0, up_rd_busy} + {1'b0, up_rd_valid};
    assign up_rd_en  = up_unread & ~flush & ~ent_valid[N - 1 - int'(up_flight)];

    // Lower head queue
    // The head's too-old limit, its time less fall_lines + fall_tol + 1, is
    // formed as an object moves into entry 0.
    logic [HEAD_DEPTH-1:0] hs_valid;
    logic [HEAD_DEPTH-1:0] head_fill;
    logic [1:0]            lo_flight;
    logic [19:0]           read_limit;
    logic [19:0]           next_limit;

    for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_head
        if (i + 1 < HEAD_DEPTH) begin : g_inner
            assign hs_valid[i] = issue ? head_valid[i+1] : head_valid[i];
        end else begin : g_last
            assign hs_valid[i] = ~issue & head_valid[i];
        end
        if (i == 0) begin : g_first
            assign head_fill[i] = lo_rd_valid & ~hs_valid[i];
        end else begin : g_next
            assign head_fill[i] = lo_rd_valid & ~hs_valid[i] & hs_valid[i-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= '0;
            head_fresh <= 1'b1;
        end else begin
            head_valid <= hs_valid | head_fill;
            head_fresh <= issue | ~head_valid[0];
        end
    end

    for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_head_data
        logic [63:0] next_data;

        if (i + 1 < HEAD_DEPTH) begin : g_inner
            assign next_data = issue ? head_data[i+1] : head_data[i];
        end else begin : g_last
            assign next_data = head_data[i];
        end

        always_ff @(posedge head_clk) begin
            head_data[i] <= head_fill[i] ? lo_rd_data : next_data;
        end
    end

    assign read_limit = lo_rd_data[63:44] - {7'd0, range_high} - 20'd1;
    assign next_limit = head_data[1][63:44] - {7'd0, range_high} - 20'd1;

    always_ff @(posedge head_clk) begin
        if (head_fill[0]) begin
            head_limit <= read_limit;
        end else if (issue) begin
            head_limit <= next_limit;
        end
    end

    assign lo_flight = {1'b0, lo_rd_busy} + {1'b0, lo_rd_valid};
    assign lo_rd_en  = lo_unread & ~head_valid[HEAD_DEPTH - 1 - int'(lo_flight)];

    // Pending results
    // Each cycle the arriving result is recorded in the oldest entry still
    // without one, the entry whose mark is due leaves, and the object issued
    // now takes the first free entry.
    logic [CLAIM_LAG-1:0]       result_here;
    logic [CLAIM_LAG-1:0]       rec_done;
    logic [CLAIM_LAG-1:0]       rec_matched;
    logic [CLAIM_LAG-1:0][7:0]  rec_index;
    logic [CLAIM_LAG-1:0][19:0] rec_time;
    logic [CLAIM_LAG-1:0]       pop_valid;
    logic [CLAIM_LAG-1:0]       push_here;
    logic [CLAIM_LAG-1:0]       pd_done;
    logic [CLAIM_LAG-1:0]       pd_matched;
    logic [CLAIM_LAG-1:0][7:0]  pd_index;
    logic [CLAIM_LAG-1:0][19:0] pd_time;

    for (genvar e = 0; e < CLAIM_LAG; e++) begin : g_pend
        if (e == 0) begin : g_first
            assign result_here[e] = m_valid & pend_valid[e] & ~pend_done[e];
        end else begin : g_next
            assign result_here[e] = m_valid & pend_valid[e] & ~pend_done[e] & pend_done[e-1];
        end

        assign rec_done[e]    = pend_done[e] | result_here[e];
        assign rec_matched[e] = result_here[e] ? m_matched : pend_matched[e];
        assign rec_index[e]   = result_here[e] ? m_index : pend_index[e];
        assign rec_time[e]    = result_here[e] ? m_time : pend_time[e];

        if (e + 1 < CLAIM_LAG) begin : g_inner
            assign pop_valid[e]  = take ? pend_valid[e+1] : pend_valid[e];
            assign pd_done[e]    = take ? rec_done[e+1] : rec_done[e];
            assign pd_matched[e] = take ? rec_matched[e+1] : rec_matched[e];
            assign pd_index[e]   = take ? rec_index[e+1] : rec_index[e];
            assign pd_time[e]    = take ? rec_time[e+1] : rec_time[e];
        end else begin : g_last
            assign pop_valid[e]  = ~take & pend_valid[e];
            assign pd_done[e]    = rec_done[e];
            assign pd_matched[e] = rec_matched[e];
            assign pd_index[e]   = rec_index[e];
            assign pd_time[e]    = rec_time[e];
        end

        if (e == 0) begin : g_push_first
            assign push_here[e] = issue & ~pop_valid[e];
        end else begin : g_push_next
            assign push_here[e] = issue & ~pop_valid[e] & pop_valid[e-1];
        end
    end

    // The first K heads after a reset or flush have no mark due
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip       <= 3'(CLAIM_LAG);
            pend_valid <= '0;
            pend_done  <= '0;
        end else if (flush) begin
            skip       <= 3'(CLAIM_LAG);
            pend_valid <= '0;
            pend_done  <= '0;
        end else begin
            if (head_arrival && skip != 3'd0) begin
                skip <= skip - 3'd1;
            end
            pend_valid <= pop_valid | push_here;
            pend_done  <= pd_done & pop_valid;
        end
    end

    always_ff @(posedge pend_clk) begin
        pend_matched <= pd_matched;
        pend_index   <= pd_index;
        pend_time    <= pd_time;
    end

    // Idle flush
    // The counter runs while no lower object is anywhere in the block. At
    // every limit it marks the upper write position, and from the second mark
    // on the objects written before the previous mark are discarded. Those
    // are the live objects in front of the mark: the structure, the reads in
    // flight and the unread entries up to it (rd_ptr may already be past it).
    logic        lo_busy;
    logic [31:0] idle_count;
    logic [31:0] idle_next;
    logic        idle_mark;
    logic        marked;
    logic [8:0]  mark_ptr;
    logic [8:0]  held;
    logic [8:0]  discarded;

    assign lo_busy   = lo_wr_en | lo_unread | lo_rd_busy | lo_rd_valid | head_valid[0]
                     | s1_valid | s2_valid | s3_valid | sc_valid | m_valid;
    assign idle_next = idle_count + 32'd1;
    assign idle_mark = ~lo_busy & (idle_next >= cfg_idle_limit);

    always_comb begin
        held = {8'd0, up_rd_busy} + {8'd0, up_rd_valid};
        for (int j = 0; j < N; j++) begin
            held = held + {8'd0, ent_valid[j]};
        end
    end

    assign discarded = held + mark_ptr - up_rd_ptr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count <= '0;
            marked     <= 1'b0;
            mark_ptr   <= '0;
        end else if (lo_busy) begin
            idle_count <= '0;
            marked     <= 1'b0;
        end else if (idle_mark) begin
            idle_count <= '0;
            marked     <= 1'b1;
            mark_ptr   <= up_wr_ptr;
        end else begin
            idle_count <= idle_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush            <= 1'b0;
            flush_ptr        <= '0;
            ev_flushed       <= 1'b0;
            ev_flushed_count <= '0;
        end else begin
            flush      <= idle_mark & marked;
            ev_flushed <= idle_mark & marked;
            if (idle_mark && marked) begin
                flush_ptr        <= mark_ptr;
                ev_flushed_count <= discarded;
            end
        end
    end

    // Scoring pipeline valids and shared stage registers
    // The lower object's time and position offsets are formed once here, at
    // issue, for all cost units.
    logic [63:0] s1_lower;
    logic [19:0] s1_t_fall;
    logic [17:0] s1_x_drift;
    logic [63:0] s2_lower;
    logic [63:0] s3_lower;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            sc_valid <= 1'b0;
        end else begin
            s1_valid <= issue;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            sc_valid <= s3_valid;
        end
    end

    always_ff @(posedge score_clk) begin
        s1_lower   <= head_data[0];
        s1_t_fall  <= head_data[0][63:44] - {8'd0, cfg_fall_lines};
        s1_x_drift <= {2'b00, head_data[0][43:28]} - {{2{cfg_drift_x[15]}}, cfg_drift_x};
        s2_lower   <= s1_lower;
        s3_lower   <= s2_lower;
        sc_lower   <= s3_lower;
        sc_limit   <= s3_lower[63:44] - {7'd0, range_high} - 20'd1;
    end

    assign iss_valid = s1_valid;
    assign iss_t     = s1_lower[63:44];

    // Gate enables, all from registers
    // Slots, head entries and pending results move only with a head present
    // (drops, issue, marks), with a table read arriving, or with a result.
    // The slots and pending results close the match loop, so their enables
    // must stay registered.
    assign slot_en  = up_rd_valid | head_valid[0];
    assign head_en  = lo_rd_valid | head_valid[0];
    assign pend_en  = m_valid | head_valid[0];
    assign score_en = head_valid[0] | s1_valid | s2_valid | s3_valid;

    // Cost units
    logic [D-1:0][9:0] s3_cost;

    for (genvar i = 0; i < D; i++) begin : g_cost
        trp_cost u_cost (
            .clk             (clk),
            .gclk            (score_clk),
            .rst_n           (rst_n),
            .cfg_fall_tol    (cfg_fall_tol),
            .cfg_w_drift     (cfg_w_drift),
            .cfg_w_time      (cfg_w_time),
            .cfg_w_area      (cfg_w_area),
            .cfg_match_limit (cfg_match_limit),
            .slot_valid      (ent_valid[i]),
            .slot_upper      (ent_data[i]),
            .slot_index      (ent_index[i]),
            .lower_t_fall    (s1_t_fall),
            .lower_x_drift   (s1_x_drift),
            .lower_a         (s1_lower[27:12]),
            .s3_cost         (s3_cost[i]),
            .sc_elig         (sc_elig[i]),
            .sc_cost         (sc_cost[i]),
            .sc_upper        (sc_upper[i]),
            .sc_index        (sc_index[i])
        );
    end

    // S3: pairwise comparison, ties to the older slot
    logic [D*(D-1)/2-1:0] le_next;

    for (genvar i = 0; i < D; i++) begin : g_le_row
        for (genvar j = i + 1; j < D; j++) begin : g_le
            assign le_next[pair(i, j)] = s3_cost[i] <= s3_cost[j];
        end
    end

    always_ff @(posedge score_clk) begin
        sc_le <= le_next;
    end

endmodule
