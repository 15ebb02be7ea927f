// Match stage: picks the winner among the window's slots for one lower object
// per cycle. The pairwise cost comparisons arrive registered from the last
// scoring stage, and a slot counts as claimed when its index is that of one of
// the last K-1 winners, so the loop holds only the compare against that list,
// the winner logic and the winner's index. The winner's descriptor, cost and
// index are registered here.
module trp_match #(
    parameter int WINDOW_DEPTH = 6
) (
    input  logic                                 clk,
    input  logic                                 rst_n,
    input  logic                                 scan_en,
    input  logic                                 flush,

    input  logic                                 sc_valid,
    input  logic [WINDOW_DEPTH*(WINDOW_DEPTH-1)/2-1:0] sc_le,
    input  logic [WINDOW_DEPTH-1:0]              sc_elig,
    input  logic [WINDOW_DEPTH-1:0][9:0]         sc_cost,
    input  logic [WINDOW_DEPTH-1:0][63:0]        sc_upper,
    input  logic [WINDOW_DEPTH-1:0][7:0]         sc_index,
    input  logic [63:0]                          sc_lower,
    input  logic [19:0]                          sc_limit,

    output logic                                 m_valid,
    output logic                                 m_matched,
    output logic [63:0]                          m_upper,
    output logic [63:0]                          m_lower,
    output logic [9:0]                           m_cost,
    output logic [7:0]                           m_index,

    output logic                                 ev_matched,
    output logic                                 ev_unmatched
);

    localparam int D = WINDOW_DEPTH;
    localparam int WINNERS = 4;

    // Position of le[i][j], i < j, in the packed triangle
    function automatic int pair(input int i, input int j);
        pair = i * D - (i * (i + 1)) / 2 + (j - i - 1);
    endfunction

    // Sign of a 20-bit difference
    function automatic logic negative(input logic [19:0] minuend, input logic [19:0] subtrahend);
        negative = minuend[19] ^ subtrahend[19] ^ (minuend[18:0] < subtrahend[18:0]);
    endfunction

    // Winner list, entry 0 the newest
    logic [WINNERS-1:0]       list_valid;
    logic [WINNERS-1:0][7:0]  list_index;
    logic [WINNERS-1:0][19:0] list_time;

    // Winners still in the window
    // A winner that has retired as too old is too old for this object too,
    // and its table entry may hold a new object by now, so it claims nothing.
    // sc_limit is the object's time less fall_lines + fall_tol + 1.
    logic [WINNERS-1:0] live;

    for (genvar w = 0; w < WINNERS; w++) begin : g_live
        assign live[w] = list_valid[w]
                       & (negative(sc_lower[63:44], list_time[w]) | negative(sc_limit, list_time[w]));
    end

    // Claim bits
    logic [D-1:0] claim;

    for (genvar i = 0; i < D; i++) begin : g_claim
        logic [WINNERS-1:0] same;

        for (genvar w = 0; w < WINNERS; w++) begin : g_same
            assign same[w] = live[w] & (sc_index[i] == list_index[w]);
        end

        assign claim[i] = |same;
    end

    // Winner
    logic [D-1:0] open;
    logic [D-1:0] win;
    logic         matched;

    assign open = sc_elig & ~claim & {D{sc_valid}};

    for (genvar i = 0; i < D; i++) begin : g_win
        logic [D-1:0] beats;

        for (genvar j = 0; j < D; j++) begin : g_beats
            if (j == i) begin : g_self
                assign beats[j] = 1'b1;
            end else if (i < j) begin : g_older
                assign beats[j] = ~open[j] | sc_le[pair(i, j)];
            end else begin : g_younger
                assign beats[j] = ~open[j] | ~sc_le[pair(j, i)];
            end
        end

        assign win[i] = open[i] & (&beats);
    end

    assign matched = |win;

    // Winner select
    logic [63:0] win_upper;
    logic [9:0]  win_cost;
    logic [7:0]  win_index;

    always_comb begin
        win_upper = '0;
        win_cost  = '0;
        win_index = '0;
        for (int i = 0; i < D; i++) begin
            win_upper = win_upper | ({64{win[i]}} & sc_upper[i]);
            win_cost  = win_cost | ({10{win[i]}} & sc_cost[i]);
            win_index = win_index | ({8{win[i]}} & sc_index[i]);
        end
    end

    // List update, one entry per object
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_valid <= '0;
        end else if (flush) begin
            list_valid <= '0;
        end else if (sc_valid) begin
            list_valid <= {list_valid[WINNERS-2:0], matched};
        end
    end

    // The winner list and the result fields load only with a scored head.
    // The list closes the match loop, so the gate's enable is the register
    // sc_valid itself.
    logic score_clk;

    trp_clock_gate u_result_gate (
        .clk     (clk),
        .en      (sc_valid),
        .test_en (scan_en),
        .gclk    (score_clk)
    );

    always_ff @(posedge score_clk) begin
        list_index <= {list_index[WINNERS-2:0], win_index};
        list_time  <= {list_time[WINNERS-2:0], win_upper[63:44]};
    end

    // Result registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_valid      <= 1'b0;
            m_matched    <= 1'b0;
            ev_matched   <= 1'b0;
            ev_unmatched <= 1'b0;
        end else begin
            m_valid      <= sc_valid;
            m_matched    <= matched;
            ev_matched   <= sc_valid & matched;
            ev_unmatched <= sc_valid & ~matched;
        end
    end

    // The window passes on the upper's time, position and angle only, so
    // those are the fields kept here; area and class read zero.
    logic [43:0] m_fields;

    always_ff @(posedge score_clk) begin
        m_fields <= {win_upper[63:28], win_upper[11:4]};
        m_lower  <= sc_lower;
        m_cost   <= win_cost;
        m_index  <= win_index;
    end

    assign m_upper = {m_fields[43:8], 16'd0, m_fields[7:0], 4'd0};

endmodule
