// Drain of the ejection calendar: holds line p's word on the valve port and moves p on by one
// line per accepted transfer, or to the newest reference when the pointer has fallen behind
// or run too far ahead. A calendar read takes three cycles to reach the port, so the drain
// reads up to four lines ahead into a small line buffer indexed by the low two line bits, and
// the calendar copies later bookings for those lines into it. After a forward jump the
// calendar clears the bookings of the lines passed over, all in the next cycle.
module trp_valve_drain (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        sweep_busy,

    input  logic        iss_valid,
    input  logic [19:0] iss_t,
    input  logic [19:0] cfg_bar_lead,
    input  logic [11:0] cfg_resync_limit,

    output logic        dr_rd_en,
    output logic [8:0]  dr_rd_line,
    output logic        dr_clear_all,
    output logic        dr_clear_range,
    output logic [8:0]  dr_clear_start,
    output logic [8:0]  dr_clear_count,
    output logic        dr_sent,
    output logic [7:0]  dr_sent_line,
    output logic [19:0] dr_p,
    output logic [2:0]  dr_held,
    input  logic        cal_rd_hold,
    input  logic [31:0] cal_rd_word,
    input  logic        cal_fw_valid,
    input  logic [1:0]  cal_fw_slot,
    input  logic [31:0] cal_fw_mask,

    output logic        valve_valid,
    input  logic        valve_ready,
    output logic [31:0] valve_data,

    output logic        ev_resync,
    output logic        ev_skipped,
    output logic [19:0] ev_skipped_lines,
    output logic        st_drain_bound
);

    localparam logic [2:0] AHEAD = 3'd4;

    logic        bound;
    logic [19:0] pointer;
    logic [19:0] reference;
    logic        reference_new;
    logic [2:0]  count;
    logic [3:0]  arrived;
    logic [31:0] line_word [4];
    logic [3:0]  line_booked;
    logic        read1_valid;
    logic [1:0]  read1_slot;
    logic        read2_valid;
    logic [1:0]  read2_slot;

    // Read ahead
    logic [8:0]  read_line;
    logic        read_en;
    logic [2:0]  total;

    assign read_line = pointer[8:0] + {8'd0, valve_valid} + {6'd0, count};
    assign read_en   = bound & (count != AHEAD) & ~cal_rd_hold;
    assign total     = count + {2'b00, read_en};

    // Resync decision, from registers only
    logic [19:0] next_line;
    logic [19:0] behind;
    logic [19:0] ahead;
    logic        go_forward;
    logic        go_back;
    logic        accept;
    logic        jump;
    logic        flush;

    assign next_line  = pointer + 20'd1;
    assign behind     = reference - next_line;
    assign ahead      = next_line - reference;
    assign go_forward = reference_new & (behind != '0) & ~behind[19];
    assign go_back    = reference_new & ~go_forward & (ahead > {8'd0, cfg_resync_limit});

    // A forward jump past 512 lines or more leaves every booking behind the new pointer,
    // which the lap bit could no longer tell from one ahead of it.
    logic wide_jump;

    assign wide_jump = go_forward & (behind >= 20'd512);

    assign accept = valve_valid & valve_ready;
    assign jump   = accept & (go_forward | go_back);
    assign flush  = jump & (go_back | (behind >= {17'd0, total}));

    // Buffer after this cycle's move
    logic [19:0] pointer_after;
    logic [2:0]  dropped;
    logic [2:0]  kept;
    logic [2:0]  kept_before;
    logic        load;
    logic [1:0]  load_slot;
    logic [31:0] load_word;

    always_comb begin
        if (!accept) begin
            pointer_after = pointer;
        end else if (jump) begin
            pointer_after = reference;
        end else begin
            pointer_after = next_line;
        end
    end

    // The line read in this cycle still shows the arrival bit of its slot's previous line, so
    // only lines read in earlier cycles may load.
    assign dropped     = jump ? behind[2:0] : 3'd0;
    assign kept        = flush ? 3'd0 : total - dropped;
    assign kept_before = flush ? 3'd0 : count - dropped;

    assign load_slot = pointer_after[1:0];
    assign load      = (~valve_valid | accept) & (kept_before != '0) & arrived[load_slot];
    assign load_word = line_word[load_slot] | ((cal_fw_valid && cal_fw_slot == load_slot) ? cal_fw_mask : '0);

    // Arrival of the read issued two cycles ago. A line dropped by a short jump may still
    // arrive, but its slot is taken by no new line within those two cycles, and the next line
    // read into that slot starts afresh.
    logic arrival;

    assign arrival = read2_valid & ~flush;

    // Pointer and valve port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bound         <= 1'b0;
            pointer       <= '0;
            reference     <= '0;
            reference_new <= 1'b0;
            count         <= '0;
            valve_valid   <= 1'b0;
            valve_data    <= '0;
        end else if (!bound) begin
            if (iss_valid && !sweep_busy) begin
                bound   <= 1'b1;
                pointer <= iss_t + cfg_bar_lead;
            end
        end else begin
            pointer <= pointer_after;
            count   <= kept - {2'b00, load};

            if (iss_valid) begin
                reference     <= iss_t + cfg_bar_lead;
                reference_new <= 1'b1;
            end else if (accept) begin
                reference_new <= 1'b0;
            end

            if (load) begin
                valve_valid <= 1'b1;
                valve_data  <= load_word;
            end else if (accept) begin
                valve_valid <= 1'b0;
            end
        end
    end

    // Reads in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read1_valid <= 1'b0;
            read1_slot  <= '0;
            read2_valid <= 1'b0;
            read2_slot  <= '0;
        end else begin
            read1_valid <= read_en & ~flush;
            read1_slot  <= read_line[1:0];
            read2_valid <= read1_valid & ~flush;
            read2_slot  <= read1_slot;
        end
    end

    // Line buffer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrived <= '0;
        end else begin
            for (int slot = 0; slot < 4; slot++) begin
                if (read_en && read_line[1:0] == 2'(slot)) begin
                    arrived[slot] <= 1'b0;
                end else if (arrival && read2_slot == 2'(slot)) begin
                    arrived[slot] <= 1'b1;
                end
            end
        end
    end

    // A line issued in this cycle starts from any booking forwarded to it now, and the
    // macro's word is ORed in when it arrives.
    // The line buffer changes only with a read, an arrival or a forwarded
    // booking.
    logic line_clk;

    trp_clock_gate u_line_gate (
        .clk     (clk),
        .en      (read_en | read2_valid | cal_fw_valid),
        .test_en (scan_en),
        .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
        for (int slot = 0; slot < 4; slot++) begin
            logic [31:0] word;
            word = ((read_en && read_line[1:0] == 2'(slot)) ? '0 : line_word[slot])
                 | ((arrival && read2_slot == 2'(slot)) ? cal_rd_word : '0)
                 | ((cal_fw_valid && cal_fw_slot == 2'(slot)) ? cal_fw_mask : '0);
            line_word[slot]   <= word;
            line_booked[slot] <= ((read_en && read_line[1:0] == 2'(slot)) ? 1'b0 : line_booked[slot])
                               | ((arrival && read2_slot == 2'(slot)) ? (cal_rd_word != '0) : 1'b0)
                               | (cal_fw_valid && cal_fw_slot == 2'(slot));
        end
    end

    // Valid bits to clear, one cycle after the load or the jump. No booking can reach the sent
    // line's index in that cycle, because it is now at or behind the pointer. Only a line
    // that held a booking is cleared, which a word other than zero shows, since the fit books
    // no empty mask: the index may hold a booking for the line a lap later. A forward into
    // the line sent is not yet in its flag.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dr_clear_all   <= 1'b0;
            dr_clear_range <= 1'b0;
            dr_clear_start <= '0;
            dr_clear_count <= '0;
            dr_sent        <= 1'b0;
            dr_sent_line   <= '0;
        end else begin
            dr_clear_all   <= jump & wide_jump;
            dr_clear_range <= jump & go_forward & ~wide_jump;
            if (jump) begin
                dr_clear_start <= next_line[8:0];
                dr_clear_count <= behind[8:0];
            end
            dr_sent        <= load & (line_booked[load_slot] | (cal_fw_valid && cal_fw_slot == load_slot));
            dr_sent_line   <= pointer_after[7:0];
        end
    end

    // Events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_resync        <= 1'b0;
            ev_skipped       <= 1'b0;
            ev_skipped_lines <= '0;
        end else begin
            ev_resync        <= jump;
            ev_skipped       <= jump & go_forward;
            ev_skipped_lines <= behind;
        end
    end

    // Calendar side
    assign dr_rd_en       = read_en;
    assign dr_rd_line     = read_line;
    assign dr_p           = pointer;
    assign dr_held        = (total == '0 && !valve_valid) ? 3'd0 : total - {2'b00, ~valve_valid};
    assign st_drain_bound = bound;

endmodule
