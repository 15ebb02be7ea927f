// Ejection calendar: 256 lines of 32 valve bits on one macro, with a valid and lap bit per line
// in registers beside it. Each finished fit is classified against its own drain reference (the
// fit's flags) and the drain pointer of this cycle, and a booked mask is ORed into its line
// through port A, or written whole when the line holds no booking. A booking for a line that
// the drain has already read ahead is also copied into the drain's line buffer, and the drain
// holds back a read of the line being booked, so the two ports never meet on one address.
module trp_calendar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        bk_valid,
    input  logic        bk_eject,
    input  logic [19:0] bk_arr,
    input  logic [8:0]  bk_next_arr,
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
    input  logic        dr_clear_range,
    input  logic [8:0]  dr_clear_start,
    input  logic [8:0]  dr_clear_count,
    input  logic        dr_sent,
    input  logic [7:0]  dr_sent_line,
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

    // Furthest pending booking
    // Every valid line must hold a booking for one of the 511 lines after the pointer, which
    // only a backward jump can break, also together with a booking made in the jump's own
    // cycle. So whenever the furthest booking lies 512 lines or more ahead, every valid bit
    // is cleared, in the same cycle. The distance is taken modulo 2^20 and never read as
    // signed: a jump back by more than 2^19 lines, which wraps, can leave a booking 2^19
    // lines or more ahead. A forward jump past the furthest booking also meets the test, in
    // the cycle after the jump, where the clear of the lines passed over would drop every
    // booking as well. The line is dropped once the pointer reaches it.
    logic        booked;
    logic [7:0]  book_line;
    logic        far_valid;
    logic [19:0] far_line;
    logic [19:0] far_ahead;
    logic        far_clear;
    logic        clear_all;

    assign far_ahead = far_line - dr_p;
    assign far_clear = far_valid & (far_ahead >= 20'd512);
    assign clear_all = dr_clear_all | far_clear;

    function automatic logic beyond(input logic [19:0] line, input logic [19:0] mark);
        logic [19:0] distance;
        distance = line - mark;
        beyond = ~distance[19] & (distance != '0);
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            far_valid <= 1'b0;
            far_line  <= '0;
        end else if (booked && (clear_all || !far_valid || beyond(bk_arr, far_line))) begin
            far_valid <= 1'b1;
            far_line  <= bk_arr;
        end else if (clear_all || far_ahead == '0) begin
            far_valid <= 1'b0;
        end
    end

    // Lines passed over by a forward jump, cleared in the cycle after it
    // Every valid line holds a booking for one of the 511 lines after the pointer, so the
    // lap bit tells which: the first line at or after the range's start that falls on the
    // index, or the one a lap later. The range test takes the index against the start and
    // the end of the range's low eight bits, each split into bank and offset.
    logic [7:0]   clear_first;
    logic [7:0]   clear_end;
    logic         clear_wraps;
    logic         clear_lap;
    logic         clear_long;
    logic [7:0]   first_bank_above;
    logic [7:0]   first_bank_same;
    logic [31:0]  first_offset_below;
    logic [7:0]   end_bank_below;
    logic [7:0]   end_bank_same;
    logic [31:0]  end_offset_below;
    logic [255:0] after_first;
    logic [255:0] before_end;
    logic [255:0] passed;

    assign clear_first              = dr_clear_start[7:0];
    assign clear_lap                = dr_clear_start[8];
    assign clear_long               = dr_clear_count[8];
    assign {clear_wraps, clear_end} = {1'b0, clear_first} + {1'b0, dr_clear_count[7:0]};

    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            first_bank_above[bank] = 3'(bank) > clear_first[7:5];
            first_bank_same[bank]  = 3'(bank) == clear_first[7:5];
            end_bank_below[bank]   = 3'(bank) < clear_end[7:5];
            end_bank_same[bank]    = 3'(bank) == clear_end[7:5];
        end
        for (int offset = 0; offset < 32; offset++) begin
            first_offset_below[offset] = 5'(offset) < clear_first[4:0];
            end_offset_below[offset]   = 5'(offset) < clear_end[4:0];
        end
        for (int line = 0; line < 256; line++) begin
            logic in_range;
            logic first_lap;
            after_first[line] = first_bank_above[line / 32]
                              | (first_bank_same[line / 32] & ~first_offset_below[line % 32]);
            before_end[line]  = end_bank_below[line / 32]
                              | (end_bank_same[line / 32] & end_offset_below[line % 32]);
            in_range  = clear_wraps ? (after_first[line] | before_end[line])
                                    : (after_first[line] & before_end[line]);
            first_lap = line_lap[line] == (clear_lap ^ ~after_first[line]);
            passed[line] = clear_all
                         | (dr_clear_range & (first_lap ? (clear_long | in_range) : (clear_long & in_range)));
        end
    end

    // The same test for the one line that a lookup reads, taken from the
    // line's own number rather than through the 256 tests above, which keeps
    // the lookups short
    function automatic logic cleared_now(input logic [7:0] line, input logic lap);
        logic       below;
        logic [7:0] offset;
        logic       in_span;
        {below, offset} = {1'b0, line} - {1'b0, clear_first};
        in_span = offset < dr_clear_count[7:0];
        cleared_now = clear_all
                    | (dr_clear_range & ((lap == (clear_lap ^ below)) ? (clear_long | in_span)
                                                                      : (clear_long & in_span)));
    endfunction

    // Lookups of the booked line and of the drain's read, with this cycle's clear applied.
    // The booked line is looked up a cycle early, from the fit's stage 11, so that the
    // classification does not wait for the array. A line sent or passed over in that cycle
    // is left out, a booking of the same line in it is taken as made, and the clear of the
    // booking's own cycle is applied to the registered result.
    logic next_live;
    logic ahead_live;
    logic ahead_lap;
    logic last_booked;
    logic [7:0] last_line;
    logic same_line;
    logic book_live;
    logic book_lap;
    logic read_live;

    assign next_live = line_valid[bk_next_arr[7:0]]
                     & ~cleared_now(bk_next_arr[7:0], line_lap[bk_next_arr[7:0]])
                     & ~(dr_sent && dr_sent_line == bk_next_arr[7:0]);

    always_ff @(posedge clk) begin
        ahead_live  <= next_live;
        ahead_lap   <= line_lap[bk_next_arr[7:0]];
        last_booked <= booked;
        last_line   <= book_line;
    end

    assign same_line = last_booked & (last_line == bk_arr[7:0]);
    assign book_live = same_line | (ahead_live & ~cleared_now(bk_arr[7:0], ahead_lap));
    assign book_lap  = same_line ? bk_arr[8] : ahead_lap;
    assign read_live = line_valid[dr_rd_line[7:0]] & ~cleared_now(dr_rd_line[7:0], line_lap[dr_rd_line[7:0]]);

    // Classification. The fit has already placed arr against its own reference. A line
    // that still holds a booking one lap later, which only a backward jump leaves, takes
    // no booking, and the prediction counts as past the horizon.
    logic signed [19:0] pointer_distance;
    logic               held_later;
    logic               late;
    logic               horizon;
    logic [1:0]         outcome;

    assign book_line        = bk_arr[7:0];
    assign pointer_distance = signed'(bk_arr - dr_p);
    assign held_later       = book_live & (book_lap != bk_arr[8]);

    assign late    = bk_ref_late | (pointer_distance < 20'sd2);
    assign horizon = ~late & (bk_ref_horizon | (pointer_distance > 20'sd255) | held_later);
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
    logic forward;
    logic book_new;

    assign book_new    = ~book_live;
    assign forward     = booked & (pointer_distance[7:0] <= {5'd0, dr_held});
    assign cal_rd_hold = bk_valid & (bk_arr[7:0] == dr_rd_line[7:0]);

    assign cal_fw_valid = forward;
    assign cal_fw_slot  = bk_arr[1:0];
    assign cal_fw_mask  = bk_mask;

    // Valid and lap array
    // The drain clears a sent line only if its word held a booking, which keeps a booking
    // made for the same index one lap later. A booking made in the cycle of a clear stays.
    // The array is clocked in banks of 32 lines. A bank's gate opens for a
    // booking or a sent line that falls in it, or a clear, each taken
    // from registers ahead of the classification so that the enable is short.
    localparam int BANKS = 8;
    localparam int BANK_LINES = 256 / BANKS;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        logic                  bank_clk;
        logic                  bank_en;
        logic [BANK_LINES-1:0] bank_valid;
        logic [BANK_LINES-1:0] bank_lap;

        assign bank_en = clear_all | dr_clear_range
                       | (bk_valid && bk_eject && bk_arr[7:5] == 3'(bank))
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
                    end else if (passed[bank*BANK_LINES + offset]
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
            a_wdata = book_new ? bk_mask : '1;
            a_wmask = book_new ? '1 : bk_mask;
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

    assign read_fresh = read_live & (line_lap[dr_rd_line[7:0]] == dr_rd_line[8]);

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
