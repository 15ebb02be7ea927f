// Cost unit of one window slot, three scoring stages deep. The first stage
// takes the differences of the slot against the issued lower object, the
// second saturates and weighs them, and the third adds the cost and decides
// eligibility. The slot's descriptor and index travel beside the cost for the
// match stage.
module trp_cost (
    input  logic        clk,
    input  logic        gclk,
    input  logic        rst_n,

    input  logic [7:0]  cfg_fall_tol,
    input  logic [5:0]  cfg_w_drift,
    input  logic [5:0]  cfg_w_time,
    input  logic [5:0]  cfg_w_area,
    input  logic [9:0]  cfg_match_limit,

    input  logic        slot_valid,
    input  logic [59:0] slot_upper,
    input  logic [7:0]  slot_index,
    input  logic [19:0] lower_t_fall,
    input  logic [17:0] lower_x_drift,
    input  logic [15:0] lower_a,

    output logic [9:0]  s3_cost,
    output logic        sc_elig,
    output logic [9:0]  sc_cost,
    output logic [63:0] sc_upper,
    output logic [7:0]  sc_index
);

    function automatic logic [3:0] msb(input logic [15:0] value);
        msb = 4'd0;
        for (int bit_index = 1; bit_index < 16; bit_index++) begin
            if (value[bit_index]) begin
                msb = 4'(bit_index);
            end
        end
    endfunction

    logic [19:0] upper_t;
    logic [15:0] upper_x;
    logic [15:0] upper_a;
    logic [7:0]  upper_o;

    assign upper_t = slot_upper[59:40];
    assign upper_x = slot_upper[39:24];
    assign upper_a = slot_upper[23:8];
    assign upper_o = slot_upper[7:0];

    // S1: time deviation
    // age - fall_lines is taken modulo 2^20. Where the true value would leave
    // the signed range the wrapped one is still above 2^18, so both saturate
    // and both fail the range test. Only |deviation| up to 255 matters, so the
    // reverse difference is needed in its low byte alone.
    logic [19:0] time_dev;
    logic [7:0]  time_dev_neg;
    logic [7:0]  time_abs;
    logic        time_over;

    assign time_dev     = lower_t_fall - upper_t;
    assign time_dev_neg = upper_t[7:0] - lower_t_fall[7:0];
    assign time_abs     = time_dev[19] ? time_dev_neg : time_dev[7:0];
    assign time_over    = time_dev[19] ? ~((&time_dev[19:8]) & (|time_dev[7:0])) : (|time_dev[19:8]);

    // S1: drift
    // The same holds for |e| up to 1023, above which the term saturates.
    logic [17:0] drift_dev;
    logic [9:0]  drift_dev_neg;
    logic [5:0]  drift_abs;
    logic        drift_over;

    assign drift_dev     = lower_x_drift - {2'b00, upper_x};
    assign drift_dev_neg = upper_x[9:0] - lower_x_drift[9:0];
    assign drift_abs     = drift_dev[17] ? 6'(drift_dev_neg >> 4) : drift_dev[9:4];
    assign drift_over    = drift_dev[17] ? ~((&drift_dev[17:10]) & (|drift_dev[9:0])) : (|drift_dev[17:10]);

    // S1: area difference and scale
    // msb of the larger area is the larger of the two msb values, which runs
    // beside the subtraction instead of after it.
    logic [16:0] area_dev;
    logic [15:0] area_dev_neg;
    logic [15:0] area_abs;
    logic [3:0]  lower_msb;
    logic [3:0]  upper_msb;
    logic [3:0]  area_msb;
    logic [3:0]  area_shift;

    assign area_dev     = {1'b0, lower_a} - {1'b0, upper_a};
    assign area_dev_neg = upper_a - lower_a;
    assign area_abs     = area_dev[16] ? area_dev_neg : area_dev[15:0];
    assign lower_msb    = msb(lower_a);
    assign upper_msb    = msb(upper_a);
    assign area_msb     = (lower_msb > upper_msb) ? lower_msb : upper_msb;
    assign area_shift   = (area_msb > 4'd4) ? area_msb - 4'd4 : 4'd0;

    // S2 registers
    logic        s2_valid;
    logic [7:0]  s2_time_abs;
    logic        s2_time_over;
    logic [5:0]  s2_drift_abs;
    logic        s2_drift_over;
    logic [15:0] s2_area_abs;
    logic [3:0]  s2_area_shift;
    logic [43:0] s2_upper;
    logic [7:0]  s2_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= slot_valid;
        end
    end

    always_ff @(posedge gclk) begin
        s2_time_abs   <= time_abs;
        s2_time_over  <= time_over;
        s2_drift_abs  <= drift_abs;
        s2_drift_over <= drift_over;
        s2_area_abs   <= area_abs;
        s2_area_shift <= area_shift;
        s2_upper      <= {upper_t, upper_x, upper_o};
        s2_index      <= slot_index;
    end

    // S2: range and terms
    // The range test fall_lines - fall_tol <= age <= fall_lines + fall_tol is
    // the same as |age - fall_lines| <= fall_tol.
    logic        in_range;
    logic [5:0]  time_term;
    logic [5:0]  drift_term;
    logic [15:0] area_scaled;
    logic [5:0]  area_term;
    logic [9:0]  drift_part;
    logic [9:0]  time_part;
    logic [9:0]  area_part;
    logic [10:0] drift_time_sum;

    assign in_range    = ~s2_time_over & (s2_time_abs <= cfg_fall_tol);
    assign time_term   = (s2_time_over | (|s2_time_abs[7:6])) ? 6'd63 : s2_time_abs[5:0];
    assign drift_term  = s2_drift_over ? 6'd63 : s2_drift_abs;
    assign area_scaled = s2_area_abs >> s2_area_shift;
    assign area_term   = (|area_scaled[15:6]) ? 6'd63 : area_scaled[5:0];

    assign drift_part     = 10'(({6'd0, cfg_w_drift} * {6'd0, drift_term}) >> 2);
    assign time_part      = 10'(({6'd0, cfg_w_time} * {6'd0, time_term}) >> 2);
    assign area_part      = 10'(({6'd0, cfg_w_area} * {6'd0, area_term}) >> 2);
    assign drift_time_sum = {1'b0, drift_part} + {1'b0, time_part};

    // S3 registers
    logic        s3_valid;
    logic        s3_in_range;
    logic [10:0] s3_drift_time;
    logic [9:0]  s3_area_part;
    logic [43:0] s3_upper;
    logic [7:0]  s3_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always_ff @(posedge gclk) begin
        s3_in_range   <= in_range;
        s3_drift_time <= drift_time_sum;
        s3_area_part  <= area_part;
        s3_upper      <= s2_upper;
        s3_index      <= s2_index;
    end

    // S3: cost and eligibility
    logic [11:0] cost_sum;

    assign cost_sum = {1'b0, s3_drift_time} + {2'b00, s3_area_part};
    assign s3_cost  = (|cost_sum[11:10]) ? 10'd1023 : cost_sum[9:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sc_elig <= 1'b0;
        end else begin
            sc_elig <= s3_valid & s3_in_range & (s3_cost < cfg_match_limit);
        end
    end

    // Only the fields that the fit reads travel on; area and class read zero.
    logic [43:0] sc_fields;

    always_ff @(posedge gclk) begin
        sc_cost   <= s3_cost;
        sc_fields <= s3_upper;
        sc_index  <= s3_index;
    end

    assign sc_upper = {sc_fields[43:8], 16'd0, sc_fields[7:0], 4'd0};

endmodule
