// Fit and extrapolation of one matched pair per cycle, in twelve stages that never stall.
// The reciprocal of the fall time comes from a radix-4 divider that settles four quotient bits
// a stage, while the time to the bar, the arrival line and the object length are worked out
// beside it. Each wide product has a stage of its own, and every stage carries only the fields
// that later stages still read. The booking window of the object's own reference is decided
// here, so the calendar only adds the drain pointer's part.
module trp_fit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        m_valid,
    input  logic        m_matched,
    input  logic [63:0] m_upper,
    input  logic [63:0] m_lower,
    input  logic [9:0]  m_cost,

    input  logic [15:0] cfg_bar_ratio,
    input  logic [15:0] cfg_grav_k,
    input  logic [15:0] cfg_len_k,
    input  logic [15:0] cfg_thick,
    input  logic [15:0] cfg_valve_x0,
    input  logic [15:0] cfg_valve_scale,
    input  logic [15:0] cfg_eject_mask,
    input  logic [19:0] cfg_bar_lead,
    input  logic [11:0] cfg_resync_limit,
    input  logic [7:0]  cfg_min_width,

    output logic        bk_valid,
    output logic        bk_eject,
    output logic [19:0] bk_arr,
    output logic [8:0]  bk_next_arr,
    output logic        bk_ref_late,
    output logic        bk_ref_horizon,
    output logic [31:0] bk_mask,
    output logic [15:0] bk_xb,
    output logic [11:0] bk_dt,
    output logic [9:0]  bk_cost,
    output logic [3:0]  bk_class
);

    localparam int STAGES = 12;

    // One radix-4 digit of 65536 / dt. The partial remainder stays below dt, and the dividend
    // bits below the leading one are all zero, so each digit only shifts in two zeros.
    function automatic logic [13:0] divide_digit(
        input logic [11:0] remainder,
        input logic [11:0] divisor,
        input logic [12:0] divisor2,
        input logic [13:0] divisor3
    );
        logic [13:0] shifted;

        shifted = {remainder, 2'b00};

        if (shifted >= divisor3) begin
            divide_digit = {2'd3, 12'(shifted - divisor3)};
        end else if (shifted >= {1'b0, divisor2}) begin
            divide_digit = {2'd2, 12'(shifted - {1'b0, divisor2})};
        end else if (shifted >= {2'b00, divisor}) begin
            divide_digit = {2'd1, 12'(shifted - {2'b00, divisor})};
        end else begin
            divide_digit = {2'd0, shifted[11:0]};
        end
    endfunction

    logic [STAGES:1] valid;
    logic            fit_in;
    logic            gclk;

    assign fit_in = m_valid & m_matched;

    // Valid bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[STAGES-1:1], fit_in};
        end
    end

    trp_clock_gate u_gate (
        .clk     (clk),
        .en      (fit_in | (|valid)),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // Stage 1: differences of the pair
    logic [19:0]        lower_t;
    logic [11:0]        dt_in;

    logic [11:0]        s1_dt;
    logic [13:0]        s1_dt_triple;
    logic signed [16:0] s1_dx;
    logic signed [7:0]  s1_dth;
    logic [19:0]        s1_tl;
    logic [15:0]        s1_xl;
    logic [15:0]        s1_al;
    logic [7:0]         s1_ol;
    logic [3:0]         s1_cl;
    logic [9:0]         s1_cost;

    assign lower_t = m_lower[63:44];
    assign dt_in   = lower_t[11:0] - m_upper[55:44];

    always_ff @(posedge gclk) begin
        s1_dt        <= dt_in;
        s1_dt_triple <= {2'b00, dt_in} + {1'b0, dt_in, 1'b0};
        s1_dx        <= signed'({1'b0, m_lower[43:28]}) - signed'({1'b0, m_upper[43:28]});
        s1_dth       <= signed'(m_lower[11:4] - m_upper[11:4]);
        s1_tl        <= lower_t;
        s1_xl        <= m_lower[43:28];
        s1_al        <= m_lower[27:12];
        s1_ol        <= m_lower[11:4];
        s1_cl        <= m_lower[3:0];
        s1_cost      <= m_cost;
    end

    // Stage 2: quotient bits 15 to 12, dt squared, length
    logic [13:0] s2_digit_a;
    logic [13:0] s2_digit_b;
    logic [31:0] length_product;
    logic [15:0] length_sat;

    logic [11:0]        s2_dt;
    logic [13:0]        s2_dt_triple;
    logic [11:0]        s2_remainder;
    logic [15:12]       s2_quotient;
    logic [23:0]        s2_dt_square;
    logic [15:0]        s2_length;
    logic signed [16:0] s2_dx;
    logic signed [7:0]  s2_dth;
    logic [19:0]        s2_tl;
    logic [15:0]        s2_xl;
    logic [7:0]         s2_ol;
    logic [3:0]         s2_cl;
    logic [9:0]         s2_cost;

    assign s2_digit_a     = divide_digit(12'd1, s1_dt, {s1_dt, 1'b0}, s1_dt_triple);
    assign s2_digit_b     = divide_digit(s2_digit_a[11:0], s1_dt, {s1_dt, 1'b0}, s1_dt_triple);
    assign length_product = s1_al * cfg_len_k;
    assign length_sat     = (|length_product[31:24]) ? 16'hFFFF : length_product[23:8];

    always_ff @(posedge gclk) begin
        s2_dt        <= s1_dt;
        s2_dt_triple <= s1_dt_triple;
        s2_remainder <= s2_digit_b[11:0];
        s2_quotient  <= {s2_digit_a[13:12], s2_digit_b[13:12]};
        s2_dt_square <= s1_dt * s1_dt;
        s2_length    <= length_sat;
        s2_dx        <= s1_dx;
        s2_dth       <= s1_dth;
        s2_tl        <= s1_tl;
        s2_xl        <= s1_xl;
        s2_ol        <= s1_ol;
        s2_cl        <= s1_cl;
        s2_cost      <= s1_cost;
    end

    // Stage 3: quotient bits 11 to 8, gravity and constant-velocity terms
    logic [13:0] s3_digit_a;
    logic [13:0] s3_digit_b;
    logic [39:0] gravity_product;

    logic [11:0]        s3_dt;
    logic [13:0]        s3_dt_triple;
    logic [11:0]        s3_remainder;
    logic [15:8]        s3_quotient;
    logic [23:0]        s3_g;
    logic [27:0]        s3_dt_bar;
    logic [15:0]        s3_length;
    logic signed [16:0] s3_dx;
    logic signed [7:0]  s3_dth;
    logic [19:0]        s3_tl;
    logic [15:0]        s3_xl;
    logic [7:0]         s3_ol;
    logic [3:0]         s3_cl;
    logic [9:0]         s3_cost;

    assign s3_digit_a      = divide_digit(s2_remainder, s2_dt, {s2_dt, 1'b0}, s2_dt_triple);
    assign s3_digit_b      = divide_digit(s3_digit_a[11:0], s2_dt, {s2_dt, 1'b0}, s2_dt_triple);
    assign gravity_product = s2_dt_square * cfg_grav_k;

    always_ff @(posedge gclk) begin
        s3_dt        <= s2_dt;
        s3_dt_triple <= s2_dt_triple;
        s3_remainder <= s3_digit_b[11:0];
        s3_quotient  <= {s2_quotient, s3_digit_a[13:12], s3_digit_b[13:12]};
        s3_g         <= gravity_product[39:16];
        s3_dt_bar    <= s2_dt * cfg_bar_ratio;
        s3_length    <= s2_length;
        s3_dx        <= s2_dx;
        s3_dth       <= s2_dth;
        s3_tl        <= s2_tl;
        s3_xl        <= s2_xl;
        s3_ol        <= s2_ol;
        s3_cl        <= s2_cl;
        s3_cost      <= s2_cost;
    end

    // Stage 4: quotient bits 7 to 4, time to the bar
    logic [13:0]        s4_digit_a;
    logic [13:0]        s4_digit_b;
    logic signed [28:0] bar_time;
    logic [19:0]        bar_time_sat;

    logic [11:0]        s4_dt;
    logic [13:0]        s4_dt_triple;
    logic [11:0]        s4_remainder;
    logic [15:4]        s4_quotient;
    logic [19:0]        s4_t2;
    logic [15:0]        s4_length;
    logic signed [16:0] s4_dx;
    logic signed [7:0]  s4_dth;
    logic [19:0]        s4_tl;
    logic [15:0]        s4_xl;
    logic [7:0]         s4_ol;
    logic [3:0]         s4_cl;
    logic [9:0]         s4_cost;

    assign s4_digit_a = divide_digit(s3_remainder, s3_dt, {s3_dt, 1'b0}, s3_dt_triple);
    assign s4_digit_b = divide_digit(s4_digit_a[11:0], s3_dt, {s3_dt, 1'b0}, s3_dt_triple);
    assign bar_time   = signed'({1'b0, s3_dt_bar}) - signed'({5'b00000, s3_g});

    always_comb begin
        if (bar_time < 0) begin
            bar_time_sat = '0;
        end else if (|bar_time[27:20]) begin
            bar_time_sat = '1;
        end else begin
            bar_time_sat = bar_time[19:0];
        end
    end

    always_ff @(posedge gclk) begin
        s4_dt        <= s3_dt;
        s4_dt_triple <= s3_dt_triple;
        s4_remainder <= s4_digit_b[11:0];
        s4_quotient  <= {s3_quotient, s4_digit_a[13:12], s4_digit_b[13:12]};
        s4_t2        <= bar_time_sat;
        s4_length    <= s3_length;
        s4_dx        <= s3_dx;
        s4_dth       <= s3_dth;
        s4_tl        <= s3_tl;
        s4_xl        <= s3_xl;
        s4_ol        <= s3_ol;
        s4_cl        <= s3_cl;
        s4_cost      <= s3_cost;
    end

    // Stage 5: quotient bits 3 to 0, arrival line
    logic [13:0] s5_digit_a;
    logic [13:0] s5_digit_b;
    logic [12:0] bar_lines;

    logic [15:0]        s5_r;
    logic [19:0]        s5_t2;
    logic [19:0]        s5_arr;
    logic [12:0]        s5_lines;
    logic [11:0]        s5_dt;
    logic [15:0]        s5_length;
    logic signed [16:0] s5_dx;
    logic signed [7:0]  s5_dth;
    logic [15:0]        s5_xl;
    logic [7:0]         s5_ol;
    logic [3:0]         s5_cl;
    logic [9:0]         s5_cost;

    assign s5_digit_a = divide_digit(s4_remainder, s4_dt, {s4_dt, 1'b0}, s4_dt_triple);
    assign s5_digit_b = divide_digit(s5_digit_a[11:0], s4_dt, {s4_dt, 1'b0}, s4_dt_triple);
    assign bar_lines  = {1'b0, s4_t2[19:8]} + {12'd0, s4_t2[7]};

    always_ff @(posedge gclk) begin
        s5_r      <= {s4_quotient, s5_digit_a[13:12], s5_digit_b[13:12]};
        s5_t2     <= s4_t2;
        s5_arr    <= s4_tl + {7'd0, bar_lines};
        s5_lines  <= bar_lines;
        s5_dt     <= s4_dt;
        s5_length <= s4_length;
        s5_dx     <= s4_dx;
        s5_dth    <= s4_dth;
        s5_xl     <= s4_xl;
        s5_ol     <= s4_ol;
        s5_cl     <= s4_cl;
        s5_cost   <= s4_cost;
    end

    // Stage 6: lateral speed and spin, booking window of the own reference
    logic signed [33:0] speed_product;
    logic signed [24:0] spin_product;
    logic signed [19:0] ref_distance;
    logic signed [19:0] late_limit;

    logic signed [15:0] s6_vx;
    logic signed [15:0] s6_w;
    logic [19:0]        s6_t2;
    logic [19:0]        s6_arr;
    logic               s6_ref_late;
    logic               s6_ref_horizon;
    logic [11:0]        s6_dt;
    logic [15:0]        s6_length;
    logic [15:0]        s6_xl;
    logic [7:0]         s6_ol;
    logic [3:0]         s6_cl;
    logic [9:0]         s6_cost;

    assign speed_product = s5_dx * signed'({1'b0, s5_r});
    assign spin_product  = s5_dth * signed'({1'b0, s5_r});

    // arr - ref leaves t_L out, so only the lines to the bar and bar_lead are needed.
    assign ref_distance = signed'({7'd0, s5_lines} - cfg_bar_lead);
    assign late_limit   = signed'({8'd0, cfg_resync_limit}) + 20'sd2;

    // With dt of at least 2, vx and w fit in 16 bits, so the upper product bits are only sign
    // copies.
    always_ff @(posedge gclk) begin
        s6_vx          <= speed_product[31:16];
        s6_w           <= spin_product[23:8];
        s6_t2          <= s5_t2;
        s6_arr         <= s5_arr;
        s6_ref_late    <= ref_distance < late_limit;
        s6_ref_horizon <= ref_distance > 20'sd255;
        s6_dt          <= s5_dt;
        s6_length      <= s5_length;
        s6_xl          <= s5_xl;
        s6_ol          <= s5_ol;
        s6_cl          <= s5_cl;
        s6_cost        <= s5_cost;
    end

    // Stage 7: position and orientation at the bar
    logic signed [37:0] position_product;
    logic signed [29:0] position;
    logic [15:0]        position_sat;
    logic signed [27:0] turn_product;

    logic [15:0] s7_xb;
    logic [6:0]  s7_ob;
    logic [19:0] s7_arr;
    logic        s7_ref_late;
    logic        s7_ref_horizon;
    logic [11:0] s7_dt;
    logic [15:0] s7_length;
    logic [3:0]  s7_cl;
    logic [9:0]  s7_cost;

    // x_L enters the product scaled by 256, which leaves the floor of the shift unchanged.
    assign position_product = s6_vx * signed'({1'b0, s6_t2}) + signed'({14'd0, s6_xl, 8'd0});
    assign position         = position_product[37:8];
    assign turn_product     = s6_w * signed'({1'b0, s6_t2});

    always_comb begin
        if (position < 0) begin
            position_sat = '0;
        end else if (|position[28:16]) begin
            position_sat = '1;
        end else begin
            position_sat = position[15:0];
        end
    end

    always_ff @(posedge gclk) begin
        s7_xb          <= position_sat;
        s7_ob          <= s6_ol[6:0] + turn_product[22:16];
        s7_arr         <= s6_arr;
        s7_ref_late    <= s6_ref_late;
        s7_ref_horizon <= s6_ref_horizon;
        s7_dt          <= s6_dt;
        s7_length      <= s6_length;
        s7_cl          <= s6_cl;
        s7_cost        <= s6_cost;
    end

    // Stage 8: projection factor
    logic [6:0]  phase;
    logic [6:0]  phase_fold;
    logic [12:0] phase_square;

    logic [8:0]  s8_f;
    logic [15:0] s8_xb;
    logic [19:0] s8_arr;
    logic        s8_ref_late;
    logic        s8_ref_horizon;
    logic [11:0] s8_dt;
    logic [15:0] s8_length;
    logic [3:0]  s8_cl;
    logic [9:0]  s8_cost;

    assign phase        = s7_ob;
    assign phase_fold   = (phase > 7'd64) ? 7'd0 - phase : phase;
    assign phase_square = phase_fold * phase_fold;

    always_ff @(posedge gclk) begin
        s8_f           <= 9'd256 - phase_square[12:4];
        s8_xb          <= s7_xb;
        s8_arr         <= s7_arr;
        s8_ref_late    <= s7_ref_late;
        s8_ref_horizon <= s7_ref_horizon;
        s8_dt          <= s7_dt;
        s8_length      <= s7_length;
        s8_cl          <= s7_cl;
        s8_cost        <= s7_cost;
    end

    // Stage 9: projected width
    logic [24:0] width_product;
    logic [16:0] width_sum;

    logic [15:0] s9_wb;
    logic [15:0] s9_xb;
    logic [19:0] s9_arr;
    logic        s9_ref_late;
    logic        s9_ref_horizon;
    logic [11:0] s9_dt;
    logic [3:0]  s9_cl;
    logic [9:0]  s9_cost;

    assign width_product = s8_length * s8_f;
    assign width_sum     = {1'b0, width_product[23:8]} + {1'b0, cfg_thick};

    always_ff @(posedge gclk) begin
        s9_wb          <= width_sum[16] ? 16'hFFFF : width_sum[15:0];
        s9_xb          <= s8_xb;
        s9_arr         <= s8_arr;
        s9_ref_late    <= s8_ref_late;
        s9_ref_horizon <= s8_ref_horizon;
        s9_dt          <= s8_dt;
        s9_cl          <= s8_cl;
        s9_cost        <= s8_cost;
    end

    // Stage 10: edges relative to valve 0
    logic signed [17:0] edge_center;
    logic signed [17:0] edge_half;

    logic signed [17:0] s10_left;
    logic signed [17:0] s10_right;
    logic [15:0]        s10_xb;
    logic [19:0]        s10_arr;
    logic               s10_ref_late;
    logic               s10_ref_horizon;
    logic [11:0]        s10_dt;
    logic [3:0]         s10_cl;
    logic [9:0]         s10_cost;
    logic               s10_wide;

    assign edge_center = signed'({2'b00, s9_xb}) - signed'({2'b00, cfg_valve_x0});
    assign edge_half   = signed'({3'b000, s9_wb[15:1]});

    always_ff @(posedge gclk) begin
        s10_left        <= edge_center - edge_half;
        s10_right       <= edge_center + edge_half;
        s10_xb          <= s9_xb;
        s10_arr         <= s9_arr;
        s10_ref_late    <= s9_ref_late;
        s10_ref_horizon <= s9_ref_horizon;
        s10_dt          <= s9_dt;
        s10_cl          <= s9_cl;
        s10_cost        <= s9_cost;
        s10_wide        <= (|s9_wb[15:12]) | (s9_wb[11:4] >= cfg_min_width);
    end

    // Stage 11: first and last valve, rounded half up
    logic signed [34:0] first_product;
    logic signed [34:0] last_product;

    logic signed [18:0] s11_first;
    logic signed [18:0] s11_last;
    logic [15:0]        s11_xb;
    logic [19:0]        s11_arr;
    logic               s11_ref_late;
    logic               s11_ref_horizon;
    logic [11:0]        s11_dt;
    logic [3:0]         s11_cl;
    logic [9:0]         s11_cost;
    logic               s11_wide;

    assign first_product = s10_left * signed'({1'b0, cfg_valve_scale}) + 35'sd32768;
    assign last_product  = s10_right * signed'({1'b0, cfg_valve_scale}) + 35'sd32768;

    always_ff @(posedge gclk) begin
        s11_first       <= first_product[34:16];
        s11_last        <= last_product[34:16];
        s11_xb          <= s10_xb;
        s11_arr         <= s10_arr;
        s11_ref_late    <= s10_ref_late;
        s11_ref_horizon <= s10_ref_horizon;
        s11_dt          <= s10_dt;
        s11_cl          <= s10_cl;
        s11_cost        <= s10_cost;
        s11_wide        <= s10_wide;
    end

    // Stage 12: valve mask and eject decision
    logic        mask_empty;
    logic [4:0]  mask_low;
    logic [4:0]  mask_high;
    logic [31:0] mask;

    assign mask_empty = s11_last[18] | (~s11_first[18] & (|s11_first[17:5]));
    assign mask_low   = s11_first[18] ? 5'd0 : s11_first[4:0];
    assign mask_high  = (|s11_last[17:5]) ? 5'd31 : s11_last[4:0];
    assign mask       = mask_empty ? 32'd0
                      : ((32'hFFFF_FFFF << mask_low) & (32'hFFFF_FFFF >> (5'd31 - mask_high)));

    always_ff @(posedge gclk) begin
        bk_eject       <= cfg_eject_mask[s11_cl] & s11_wide & ~mask_empty;
        bk_mask        <= mask;
        bk_arr         <= s11_arr;
        bk_ref_late    <= s11_ref_late;
        bk_ref_horizon <= s11_ref_horizon;
        bk_xb          <= s11_xb;
        bk_dt          <= s11_dt;
        bk_cost        <= s11_cost;
        bk_class       <= s11_cl;
    end

    assign bk_valid    = valid[STAGES];
    assign bk_next_arr = s11_arr[8:0];

    // Descriptor fields and product bits that no formula reads
    logic unused_bits;

    assign unused_bits = ^{m_upper[63:56], m_upper[27:12], m_upper[3:0], length_product[7:0],
                           gravity_product[15:0], s5_digit_b[11:0], speed_product[33:32],
                           speed_product[15:0], spin_product[24], spin_product[7:0],
                           position_product[7:0], position[29], turn_product[27:23],
                           turn_product[15:0], phase_square[3:0], width_product[24],
                           width_product[7:0], s9_wb[0], first_product[15:0],
                           last_product[15:0], s6_ol[7]};

endmodule
