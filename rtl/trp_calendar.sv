// Ejection calendar: 256 lines of 32 valve bits on one macro, with a valid and lap bit per line
// in registers beside it. Each finished fit is classified against its own drain reference (the
// fit's flags) and the drain pointer of this cycle, and a booked mask is ORed into its line
// through port A, or written whole when the line is stale. A booking for a line that the drain
// has already read ahead is also copied into the drain's line buffer, and the drain holds back
// a read of the line being booked, so the two ports never meet on one address.
module trp_calendar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        bk_valid,
    input  logic        bk_eject,
    input  logic [19:0] bk_arr,
    input  logic        bk_ref_late,
    input  logic        bk_ref_horizon,
    input  logic [31:0] bk_mask,
    input  logic [15:0] bk_xb,
    input  logic [11:0] bk_dt,
    input  logic [9:0]  bk_cost,
    input  logic [3:0]  bk_class,

    input  logic        dr_rd_en,
    input  logic [8:0]  dr_rd_line,
    input  logic        dr_clear_all,
    input  logic        dr_sent,
    input  logic [7:0]  dr_sent_line,
    input  logic        dr_walk,
    input  logic [8:0]  dr_walk_line,
    input  logic [19:0] dr_p,
    input  logic [2:0]  dr_held,
    output logic        cal_rd_hold,
    output logic [31:0] cal_rd_word,
    output logic        cal_fw_valid,
    output logic [1:0]  cal_fw_slot,
    output logic [31:0] cal_fw_mask,

    output logic        rec_valid,
    output logic [63:0] rec_data,

    output logic        ev_booked,
    output logic        ev_late,
    output logic        ev_horizon
);

    localparam logic [1:0] OUTCOME_NONE    = 2'd0;
    localparam logic [1:0] OUTCOME_BOOKED  = 2'd1;
    localparam logic [1:0] OUTCOME_LATE    = 2'd2;
    localparam logic [1:0] OUTCOME_HORIZON = 2'd3;

    logic [255:0] line_valid;
    logic [255:0] line_lap;

    // Sweep after reset
    logic       sweep_armed;
    logic       sweep_busy;
    logic [7:0] sweep_line;
    logic       sweep_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_armed <= 1'b0;
            sweep_busy  <= 1'b1;
            sweep_line  <= '0;
        end else begin
            sweep_armed <= 1'b1;
            if (sweep_write) begin
                sweep_line <= sweep_line + 8'd1;
                if (sweep_line == 8'd255) begin
                    sweep_busy <= 1'b0;
                end
            end
        end
    end

    assign sweep_write = sweep_armed & sweep_busy;

    // Classification. The fit has already placed arr against its own reference.
    logic signed [19:0] pointer_distance;
    logic               late;
    logic               horizon;
    logic               booked;
    logic [1:0]         outcome;

    assign pointer_distance = signed'(bk_arr - dr_p);

    assign late    = bk_ref_late | (pointer_distance < 20'sd2);
    assign horizon = ~late & (bk_ref_horizon | (pointer_distance > 20'sd255));
    assign booked  = bk_valid & bk_eject & ~late & ~horizon;

    always_comb begin
        if (!bk_eject) begin
            outcome = OUTCOME_NONE;
        end else if (late) begin
            outcome = OUTCOME_LATE;
        end else if (horizon) begin
            outcome = OUTCOME_HORIZON;
        end else begin
            outcome = OUTCOME_BOOKED;
        end
    end

    // Booking write, and copy to the drain's line buffer
    logic       forward;
    logic [7:0] book_line;
    logic       book_stale;

    assign book_line   = bk_arr[7:0];
    assign book_stale  = dr_clear_all | ~line_valid[book_line] | (line_lap[book_line] != bk_arr[8]);
    assign forward     = booked & (pointer_distance[7:0] <= {5'd0, dr_held});
    assign cal_rd_hold = bk_valid & (bk_arr[7:0] == dr_rd_line[7:0]);

    assign cal_fw_valid = forward;
    assign cal_fw_slot  = bk_arr[1:0];
    assign cal_fw_mask  = bk_mask;

    // Valid and lap array. The drain's clear request arrives a cycle after its jump, so it
    // also hides the old bits from both lookups in that cycle, and a booking made in it stays.
    // A walked line is cleared only while its lap is that of the line passed over, which keeps
    // a booking made for the same address one lap later.
    logic [255:0] walk_clear;

    always_comb begin
        for (int line = 0; line < 256; line++) begin
            walk_clear[line] = dr_walk && dr_walk_line[7:0] == 8'(line) && line_lap[line] == dr_walk_line[8];
        end
    end

    // The array is clocked in banks of 32 lines. A bank's gate opens for a
    // booking, a walk or a sent line that falls in it, or a clear, each taken
    // from registers ahead of the classification so that the enable is short.
    localparam int BANKS = 8;
    localparam int BANK_LINES = 256 / BANKS;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        logic                  bank_clk;
        logic                  bank_en;
        logic [BANK_LINES-1:0] bank_valid;
        logic [BANK_LINES-1:0] bank_lap;

        assign bank_en = dr_clear_all
                       | (bk_valid && bk_eject && bk_arr[7:5] == 3'(bank))
                       | (dr_walk && dr_walk_line[7:5] == 3'(bank))
                       | (dr_sent && dr_sent_line[7:5] == 3'(bank));

        trp_clock_gate u_bank_gate (
            .clk     (clk),
            .en      (bank_en),
            .test_en (scan_en),
            .gclk    (bank_clk)
        );

        always_ff @(posedge bank_clk or negedge rst_n) begin
            if (!rst_n) begin
                bank_valid <= '0;
                bank_lap   <= '0;
            end else begin
                for (int offset = 0; offset < BANK_LINES; offset++) begin
                    if (booked && book_line == 8'(bank * BANK_LINES + offset)) begin
                        bank_valid[offset] <= 1'b1;
                        bank_lap[offset]   <= bk_arr[8];
                    end else if (dr_clear_all || walk_clear[bank*BANK_LINES + offset]
                                 || (dr_sent && dr_sent_line == 8'(bank * BANK_LINES + offset))) begin
                        bank_valid[offset] <= 1'b0;
                    end
                end
            end
        end

        assign line_valid[bank*BANK_LINES +: BANK_LINES] = bank_valid;
        assign line_lap[bank*BANK_LINES +: BANK_LINES]   = bank_lap;
    end

    // Macro
    logic        a_en;
    logic [7:0]  a_addr;
    logic [31:0] a_wdata;
    logic [31:0] a_wmask;
    logic [31:0] b_rdata;
    logic [31:0] unused_a_rdata;

    always_comb begin
        if (sweep_write) begin
            a_en    = 1'b1;
            a_addr  = sweep_line;
            a_wdata = '0;
            a_wmask = '1;
        end else begin
            a_en    = booked;
            a_addr  = book_line;
            a_wdata = book_stale ? bk_mask : '1;
            a_wmask = book_stale ? '1 : bk_mask;
        end
    end

    trp_sram_2p u_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .a_en    (a_en),
        .a_we    (1'b1),
        .a_addr  (a_addr),
        .a_wdata (a_wdata),
        .a_wmask (a_wmask),
        .a_rdata (unused_a_rdata),
        .b_en    (dr_rd_en),
        .b_we    (1'b0),
        .b_addr  (dr_rd_line[7:0]),
        .b_wdata ('0),
        .b_wmask ('0),
        .b_rdata (b_rdata)
    );

    // Drain read: the lookup is taken with the address, the word is registered straight from
    // the macro, and a stale line reads as zero.
    logic        read_fresh;
    logic        read_fresh_1;
    logic        read_fresh_2;
    logic [31:0] read_data;

    assign read_fresh = ~dr_clear_all & line_valid[dr_rd_line[7:0]]
                      & (line_lap[dr_rd_line[7:0]] == dr_rd_line[8]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_fresh_1 <= 1'b0;
            read_fresh_2 <= 1'b0;
        end else begin
            read_fresh_1 <= read_fresh;
            read_fresh_2 <= read_fresh_1;
        end
    end

    // The word is only used when read_fresh_2 is set, so it loads only then
    logic read_clk;

    trp_clock_gate u_read_gate (
        .clk     (clk),
        .en      (read_fresh_1),
        .test_en (scan_en),
        .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= b_rdata;
    end

    assign cal_rd_word = read_fresh_2 ? read_data : '0;

    // Track record and events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid  <= 1'b0;
            ev_booked  <= 1'b0;
            ev_late    <= 1'b0;
            ev_horizon <= 1'b0;
        end else begin
            rec_valid  <= bk_valid;
            ev_booked  <= booked;
            ev_late    <= bk_valid & bk_eject & late;
            ev_horizon <= bk_valid & bk_eject & horizon;
        end
    end

    logic record_clk;

    trp_clock_gate u_record_gate (
        .clk     (clk),
        .en      (bk_valid),
        .test_en (scan_en),
        .gclk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
        rec_data <= {bk_arr, bk_xb, bk_dt, bk_cost, outcome, bk_class};
    end

endmodule
