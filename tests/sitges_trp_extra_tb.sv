// Directed testbench of sitges_trp for calendar laps, drain resyncs, the sustained rate and the metal revision
`timescale 1ns/1ps

module sitges_trp_extra_tb;

  localparam int MAX_CFG = 16;
  localparam int MAX_OBJECTS = 64;
  localparam int MAX_ROUNDS = 64;
  localparam int MAX_WORDS = 1024;
  localparam int MAX_RECORDS = 64;
  localparam int MAX_WRITES = 8;
  localparam int AXI_TIMEOUT = 200;
  localparam int WATCHDOG_CYCLES = 20000;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAM = 12'h008;
  localparam logic [11:0] REG_FALL = 12'h010;
  localparam logic [11:0] REG_MATCH_LIMIT = 12'h01C;
  localparam logic [11:0] REG_BAR_LEAD = 12'h034;
  localparam logic [11:0] REG_COUNTERS = 12'h040;
  localparam logic [11:0] REG_TRACK_INDEX = 12'h080;
  localparam logic [11:0] REG_TRACK_LO = 12'h084;
  localparam logic [11:0] REG_TRACK_HI = 12'h088;
  localparam logic [31:0] ID_VALUE = 32'h5452_5031;
  localparam int C_LOWER_COUNT = 1;
  localparam int C_MATCHED = 2;
  localparam int C_UNMATCHED = 3;
  localparam int C_UPPER_COUNT = 0;
  localparam int C_TRACK_COUNT = 10;
  localparam logic [3:0] CLAIM_LAG = 4'd5;

  // Metal revision that the build was made for
`ifdef TRP_EXPECT_METAL_REV
  localparam int EXPECT_METAL_REV = `TRP_EXPECT_METAL_REV;
`else
  localparam int EXPECT_METAL_REV = 0;
`endif

  // Ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic up_valid = 1'b0;
  wire up_ready;
  logic [63:0] up_data = '0;
  logic lo_valid = 1'b0;
  wire lo_ready;
  logic [63:0] lo_data = '0;
  logic [95:0] raw_in = '0;
  wire [95:0] raw_out;
  wire valve_valid;
  logic valve_ready = 1'b0;
  wire [31:0] valve_data;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [7:0] scan_out;

  sitges_trp dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_data(up_data),
    .lo_valid(lo_valid),
    .lo_ready(lo_ready),
    .lo_data(lo_data),
    .raw_in(raw_in),
    .raw_out(raw_out),
    .valve_valid(valve_valid),
    .valve_ready(valve_ready),
    .valve_data(valve_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(3'b000),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(3'b000),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Clocks, axi_clk rising on every other clk edge
  real period_ns;

  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  int cyc = 0;
  int watchdog_from = 0;
  int watchdog_limit = WATCHDOG_CYCLES;

  always @(posedge clk) begin
    cyc <= cyc + 1;
    if (cyc - watchdog_from > watchdog_limit) begin
      $display("ERROR watchdog: no verdict after %0d cycles", cyc - watchdog_from);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Inputs change and outputs are read a quarter period after the falling
  // edge, so a transfer happens at the next rising edge when valid and ready
  // are both high at that point.
  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic axi_tick();
    @(negedge clk);
    while (axi_clk !== 1'b1) @(negedge clk);
    #(period_ns / 4.0);
  endtask

  int errors = 0;
  int shown = 0;

  task automatic fail(input string what);
    errors++;
    shown++;
    if (shown <= 40) $display("ERROR cycle %0d: %s", cyc, what);
  endtask

  task automatic finish_bench();
    tick(2);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
    // the calling process must not run on to the end of the time step
    wait (1'b0);
  endtask

  // Valve port: the word must hold while it waits for ready
  bit valve_was_valid = 1'b0;
  logic [31:0] valve_was_data;

  always @(negedge clk) begin : valve_hold_check
    if (rst_n !== 1'b1) begin
      valve_was_valid = 1'b0;
    end else begin
      if (valve_was_valid && valve_ready !== 1'b1 && (valve_valid !== 1'b1 || valve_data !== valve_was_data))
        fail($sformatf("valve word %08h changed to %08h (valid %b) before it was taken", valve_was_data,
                       valve_data, valve_valid));
      valve_was_valid = valve_valid === 1'b1;
      valve_was_data = valve_data;
    end
  end

  // AXI4-Lite master, one access at a time
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit taken;
    bit answered;
    int waited;
    axi_tick();
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    taken = 1'b0;
    answered = 1'b0;
    waited = 0;
    forever begin
      axi_tick();
      if (answered) break;
      if (taken) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
      end
      taken = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        answered = 1'b1;
        if (s_axi_bresp !== 2'b00) fail($sformatf("write of %08h to %03h answered %b", data, address, s_axi_bresp));
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %03h hangs", address));
        break;
      end
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit taken;
    bit answered;
    int waited;
    axi_tick();
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    data = 32'h0;
    taken = 1'b0;
    answered = 1'b0;
    waited = 0;
    forever begin
      axi_tick();
      if (answered) break;
      if (taken) s_axi_arvalid <= 1'b0;
      taken = s_axi_arready === 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00) fail($sformatf("read of %03h answered %b", address, s_axi_rresp));
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h hangs", address));
        break;
      end
    end
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b0;
  endtask

  // Case data from tests/gen_extra_cases.py
  logic [31:0] params [0:6];
  logic [31:0] cfg_mem [0:2*MAX_CFG-1];
  logic [95:0] upper_mem [0:MAX_OBJECTS-1];
  logic [95:0] lower_mem [0:MAX_OBJECTS-1];
  logic [63:0] round_mem [0:MAX_ROUNDS-1];
  logic [31:0] write_mem [0:3*MAX_WRITES-1];
  logic [31:0] valve_mem [0:2*MAX_WORDS-1];
  logic [63:0] track_mem [0:MAX_RECORDS-1];
  logic [31:0] counter_mem [0:10];
  int n_cfg;
  int n_upper;
  int n_lower;
  int n_rounds;
  int n_words;
  int n_records;
  int n_writes;
  int next_upper;

  task automatic need_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"missing case file ", path});
      finish_bench();
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    foreach (params[i]) params[i] = 32'hFFFF_FFFF;
    need_file({dir, "params.hex"});
    $readmemh({dir, "params.hex"}, params);
    n_cfg = int'(params[0]);
    n_upper = int'(params[1]);
    n_lower = int'(params[2]);
    n_rounds = int'(params[3]);
    n_words = int'(params[4]);
    n_records = int'(params[5]);
    n_writes = int'(params[6]);
    if (n_cfg > MAX_CFG || n_upper > MAX_OBJECTS || n_lower > MAX_OBJECTS || n_rounds > MAX_ROUNDS
        || n_words > MAX_WORDS || n_records > MAX_RECORDS || n_writes > MAX_WRITES || n_lower < 1
        || n_rounds < 1 || n_words < 1 || n_writes < 0) begin
      fail($sformatf("case %s: parameters out of range", name));
      finish_bench();
    end
    need_file({dir, "cfg.hex"});
    need_file({dir, "upper.hex"});
    need_file({dir, "lower.hex"});
    need_file({dir, "round.hex"});
    need_file({dir, "write.hex"});
    need_file({dir, "valve.hex"});
    need_file({dir, "track.hex"});
    need_file({dir, "counters.hex"});
    $readmemh({dir, "cfg.hex"}, cfg_mem);
    if (n_upper > 0) $readmemh({dir, "upper.hex"}, upper_mem);
    $readmemh({dir, "lower.hex"}, lower_mem);
    $readmemh({dir, "round.hex"}, round_mem);
    if (n_writes > 0) $readmemh({dir, "write.hex"}, write_mem);
    $readmemh({dir, "valve.hex"}, valve_mem);
    if (n_records > 0) $readmemh({dir, "track.hex"}, track_mem);
    $readmemh({dir, "counters.hex"}, counter_mem);
    $display("NOTE case %s: %0d uppers, %0d lowers in %0d rounds, %0d valve words, %0d records", name, n_upper,
             n_lower, n_rounds, n_words, n_records);
  endtask

  // Reset and start
  // Both resets start high and then fall, so that the synchronized resets
  // have a falling edge in a two-state simulator as well.
  task automatic power_up();
    int waited;
    tick(4);
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    tick(12);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    waited = 0;
    while (up_ready !== 1'b1 && waited < 400) begin
      tick();
      waited++;
    end
    if (up_ready !== 1'b1) begin
      fail("up_ready did not rise after the reset sweep");
      finish_bench();
    end
  endtask

  task automatic write_checked(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    axi_write(address, data);
    axi_read(address, value);
    if (value !== data) fail($sformatf("register %03h reads %08h after writing %08h", address, value, data));
  endtask

  task automatic configure();
    logic [31:0] value;
    axi_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h", value));
    for (int i = 0; i < n_cfg; i++) write_checked(cfg_mem[2 * i][11:0], cfg_mem[2 * i + 1]);
  endtask

  task automatic read_counter(input int index, output logic [31:0] value);
    axi_read(REG_COUNTERS + 12'(4 * index), value);
  endtask

  // Registers are written with the block empty: every lower issued and its
  // track record written
  task automatic round_writes(input int round);
    logic [31:0] lowers;
    logic [31:0] matched;
    logic [31:0] unmatched;
    logic [31:0] records;
    bit checked;
    checked = 1'b0;
    for (int i = 0; i < n_writes; i++) begin
      if (int'(write_mem[3 * i]) != round) continue;
      if (!checked) begin
        read_counter(C_LOWER_COUNT, lowers);
        read_counter(C_MATCHED, matched);
        read_counter(C_UNMATCHED, unmatched);
        read_counter(C_TRACK_COUNT, records);
        if (lowers !== matched + unmatched || records !== matched)
          fail($sformatf("block not empty before the writes of round %0d: %0d lowers, %0d + %0d issued, %0d records",
                         round, lowers, matched, unmatched, records));
        checked = 1'b1;
      end
      write_checked(write_mem[3 * i + 1][11:0], write_mem[3 * i + 2]);
    end
  endtask

  // Descriptor links
  task automatic send_upper(input logic [63:0] word);
    int waited;
    up_data <= word;
    up_valid <= 1'b1;
    waited = 0;
    while (up_ready !== 1'b1 && waited < 1000) begin
      tick();
      waited++;
    end
    if (up_ready !== 1'b1) fail("upper descriptor not taken");
    tick();
    up_valid <= 1'b0;
  endtask

  task automatic send_lower(input logic [63:0] word);
    int waited;
    lo_data <= word;
    lo_valid <= 1'b1;
    waited = 0;
    while (lo_ready !== 1'b1 && waited < 1000) begin
      tick();
      waited++;
    end
    if (lo_ready !== 1'b1) fail("lower descriptor not taken");
    tick();
    lo_valid <= 1'b0;
  endtask

  // Uppers of a later round wait for its start, because their ages from the
  // lowers of the rounds before could wrap and retire them as too old
  task automatic send_uppers(input int round);
    while (next_upper < n_upper && int'(upper_mem[next_upper][95:64]) == round) begin
      send_upper(upper_mem[next_upper][63:0]);
      next_upper++;
    end
  endtask

  // Waits until every lower sent so far has issued, and its booking is written
  task automatic wait_issued(input int sent);
    logic [31:0] matched;
    logic [31:0] unmatched;
    int polls;
    polls = 0;
    do begin
      read_counter(C_MATCHED, matched);
      read_counter(C_UNMATCHED, unmatched);
      polls++;
    end while (int'(matched + unmatched) < sent && polls < 40);
    if (int'(matched + unmatched) != sent)
      fail($sformatf("%0d of %0d lower objects issued", matched + unmatched, sent));
    tick(64);
  endtask

  // Issue and fit are done: every lower sent has issued, and every match has
  // written its track record and so its booking
  int poll_cycles;

  task automatic poll_settled(input int sent, output bit settled, output string state);
    logic [31:0] matched;
    logic [31:0] unmatched;
    logic [31:0] records;
    int started;
    started = cyc;
    read_counter(C_MATCHED, matched);
    read_counter(C_UNMATCHED, unmatched);
    read_counter(C_TRACK_COUNT, records);
    poll_cycles = cyc - started;
    settled = int'(matched + unmatched) == sent && records === matched;
    state = $sformatf("%0d + %0d of %0d issued, %0d records", matched, unmatched, sent, records);
  endtask

  // A timed round polls once, as late as the poll's own length allows, so
  // that the transfer can still come on time
  task automatic wait_settled(input int sent, input int due);
    bit settled;
    string state;
    while (cyc < due - poll_cycles - 2) tick();
    poll_settled(sent, settled, state);
    if (!settled || cyc > due) fail($sformatf("round not settled by cycle %0d (now %0d): %s", due, cyc, state));
    while (cyc < due) tick();
    if (valve_valid !== 1'b1) fail($sformatf("no valve word on offer at the timed transfer, cycle %0d", due));
  endtask

  // Valve driver
  //
  // Behind a held word the drain has lines p+1 to p+4 read ahead, so that it
  // can offer a word in every cycle. The word taken next, whether of line p+1
  // or of a line that a forward resync jumps to within those four, is
  // therefore on offer in the cycle after the held word is taken. After a
  // jump out of those four lines the buffer refills, and cycles without a
  // word are only counted.
  int taken;
  int gaps;
  int last_transfer;

  task automatic take_words(input int count, input bit refill);
    int waited;
    int round_gaps;
    int round_taken;
    logic [31:0] line;
    round_gaps = 0;
    round_taken = 0;
    waited = 0;
    while (round_taken < count && waited < count + 64) begin
      valve_ready <= 1'b1;
      if (valve_valid === 1'b1) begin
        line = valve_mem[2 * taken];
        if (valve_data !== valve_mem[2 * taken + 1])
          fail($sformatf("valve word %0d (line %05h) is %08h, expected %08h", taken, line[19:0], valve_data,
                         valve_mem[2 * taken + 1]));
        taken++;
        round_taken++;
        last_transfer = cyc;
      end else begin
        round_gaps++;
        if (round_taken == 1 && round_gaps == 1 && !refill) begin
          line = valve_mem[2 * taken];
          fail($sformatf("no word on offer in the cycle after the held one was taken (next line %05h)",
                         line[19:0]));
        end
      end
      waited++;
      tick();
    end
    valve_ready <= 1'b0;
    if (round_taken < count) fail($sformatf("the drain stopped before word %0d", taken));
    gaps += round_gaps;
  endtask

  task automatic wait_offer();
    int waited;
    waited = 0;
    while (valve_valid !== 1'b1 && waited < 200) begin
      tick();
      waited++;
    end
    if (valve_valid !== 1'b1) fail("no valve word on offer");
    // the line buffer fills behind the offered word
    tick(8);
  endtask

  // Counters and track records
  task automatic check_counters();
    logic [31:0] value;
    string names [0:10];
    names = '{"UPPER_COUNT", "LOWER_COUNT", "MATCHED", "UNMATCHED", "BOOKED", "LATE", "HORIZON",
              "RESYNCS", "SKIPPED_LINES", "FLUSHED", "TRACK_COUNT"};
    for (int i = 0; i < 11; i++) begin
      read_counter(i, value);
      if (value !== counter_mem[i]) fail($sformatf("%s is %0d, expected %0d", names[i], value, counter_mem[i]));
    end
  endtask

  task automatic check_tracks();
    logic [31:0] low;
    logic [31:0] high;
    for (int i = 0; i < n_records; i++) begin
      axi_write(REG_TRACK_INDEX, 32'(i));
      axi_read(REG_TRACK_LO, low);
      axi_read(REG_TRACK_HI, high);
      if ({high, low} !== track_mem[i])
        fail($sformatf("track record %0d is %016h, expected %016h", i, {high, low}, track_mem[i]));
    end
  endtask

  task automatic run_case(input string name);
    int next;
    int delay;
    int lower_taken;
    bit settled;
    string state;
    int errors_at_start;
    errors_at_start = errors;
    shown = 0;
    watchdog_from = cyc;
    load_case(name);
    power_up();
    configure();
    poll_settled(0, settled, state);
    if (!settled) fail({"counters not clear after the reset: ", state});
    next_upper = 0;
    send_uppers(0);
    tick(20);
    taken = 0;
    gaps = 0;
    next = 0;
    for (int r = 0; r < n_rounds; r++) begin
      delay = int'(round_mem[r][47:32]);
      round_writes(r);
      if (r > 0 && next_upper < n_upper && int'(upper_mem[next_upper][95:64]) == r) begin
        send_uppers(r);
        tick(20);
      end
      while (next < n_lower && int'(lower_mem[next][95:64]) == r) begin
        send_lower(lower_mem[next][63:0]);
        lower_taken = cyc;
        next++;
      end
      if (delay > 0 && round_mem[r][49]) begin
        // the transfer is timed against the lower's pipeline, not its issue
        while (cyc < lower_taken + delay) tick();
        if (valve_valid !== 1'b1) fail($sformatf("no valve word on offer at the timed transfer, cycle %0d", cyc));
      end else if (delay > 0) begin
        wait_settled(next, last_transfer + delay);
      end else begin
        wait_issued(next);
        wait_offer();
      end
      take_words(int'(round_mem[r][31:0]), round_mem[r][48]);
    end
    if (next_upper != n_upper) fail($sformatf("%0d of %0d upper descriptors sent", next_upper, n_upper));
    if (taken != n_words) fail($sformatf("%0d valve words taken, the case has %0d", taken, n_words));
    $display("NOTE %0d valve words taken in %0d rounds, %0d cycles without a word", taken, n_rounds, gaps);
    check_counters();
    check_tracks();
    if (errors == errors_at_start) $display("CHECK case %s: PASS", name);
    else $display("CHECK case %s: FAIL (%0d errors)", name, errors - errors_at_start);
  endtask

  // Sustained rate
  //
  // Both links offer a descriptor in every cycle, uppers 40 lines ahead of
  // their partners, four objects to a camera line of four cycles, and the
  // valve driver takes every word. MATCHED and UNMATCHED are read twice,
  // RATE_SPAN cycles apart, once RATE_SETTLE lower objects have been taken.
  //
  // The lower row misses one object in about 32 and sees a ghost in its
  // place, and the match limit is 80, so that some lower objects stay
  // unmatched and their uppers retire as too old, together with claimed
  // slots. With every register at reset each lower object takes some upper
  // in range, nothing retires as too old, and the window never runs short.
  localparam int RATE_SETTLE = 3000;
  localparam int RATE_SPAN = 50000;
  localparam int RATE_LEAD = 160;
  localparam int RATE_FALL = 40;
  localparam int RATE_MATCH_LIMIT = 80;
  localparam int RATE_GHOSTS = 32;
  localparam int RATE_BACKLOG_GROWTH = 4;
  localparam int RATE_WATCHDOG = 70000;
  localparam logic [19:0] RATE_FIRST_LINE = 20'h0_8000;

  // Lanes 0x700 apart (112 pixels) with a jitter of up to 16 pixels, inside
  // the 32 valves at reset
  function automatic logic [63:0] rate_object(input int line, input int lane, input int seen);
    logic [15:0] x;
    logic [15:0] area;
    logic [3:0] class_code;
    x = 16'h0200 + 16'(lane * 'h700) + 16'((line * 37 + lane * 11) % 256);
    area = 16'(200 + (line * 13 + lane * 7) % 64);
    class_code = 4'(1 + (line * 4 + lane) % 15);
    return {RATE_FIRST_LINE + 20'(seen), x, area, 8'h00, class_code};
  endfunction

  // Pseudo-random value of a line and lane
  function automatic int scramble(input int line, input int lane);
    int value;
    value = line * 1103515245 + lane * 12345 + 7;
    value = value ^ (value >>> 13);
    value = value * 1103515245 + 12345;
    return (value >>> 8) & 'hFFFF;
  endfunction

  function automatic logic [63:0] rate_upper(input int number);
    return rate_object(number / 4, number % 4, number / 4);
  endfunction

  // Every 50th line, one object falls 41 lines and one of the next line 39,
  // so that the two trade places in the lower row
  function automatic logic [63:0] rate_lower(input int number);
    int line;
    int lane;
    line = number / 4;
    lane = number % 4;
    // a ghost lies outside every lane and beyond the last valve
    if (scramble(line, lane) % RATE_GHOSTS == 0)
      return {RATE_FIRST_LINE + 20'(line + RATE_FALL), 16'h7000 + 16'(lane * 64), 16'd230, 8'h00, 4'd1};
    if (line % 50 == 7 && lane == (line / 50) % 4)
      return rate_object(line + 1, (line / 50 + 1) % 4, line + RATE_FALL);
    if (line % 50 == 8 && lane == (line / 50 + 1) % 4)
      return rate_object(line - 1, (line / 50) % 4, line + RATE_FALL);
    return rate_object(line, lane, line + RATE_FALL);
  endfunction

  int up_sent;
  int lo_sent;
  int up_stalls;
  int lo_stalls;
  bit streams_stop;
  bit up_done;
  bit lo_done;

  task automatic stream_uppers();
    bit ready;
    up_data <= rate_upper(0);
    up_valid <= 1'b1;
    forever begin
      ready = up_ready === 1'b1;
      tick();
      if (ready) begin
        up_sent++;
        if (streams_stop) break;
        up_data <= rate_upper(up_sent);
      end else begin
        up_stalls++;
      end
    end
    up_valid <= 1'b0;
    up_done = 1'b1;
  endtask

  task automatic stream_lowers();
    bit ready;
    lo_data <= rate_lower(0);
    lo_valid <= 1'b1;
    forever begin
      ready = lo_ready === 1'b1;
      tick();
      if (ready) begin
        lo_sent++;
        if (streams_stop) break;
        lo_data <= rate_lower(lo_sent);
      end else begin
        lo_stalls++;
      end
    end
    lo_valid <= 1'b0;
    lo_done = 1'b1;
  endtask

  // One reading: LOWER_COUNT, MATCHED and UNMATCHED, from an axi_clk edge.
  // The cycle at which each answer arrives is kept, relative to the start.
  int reading_start [2];
  int reading_answered [2][3];
  logic [31:0] reading_value [2][3];
  int reading_up_stalls [2];
  int reading_lo_stalls [2];

  task automatic rate_reading(input int number);
    axi_tick();
    reading_start[number] = cyc;
    reading_up_stalls[number] = up_stalls;
    reading_lo_stalls[number] = lo_stalls;
    read_counter(C_LOWER_COUNT, reading_value[number][0]);
    reading_answered[number][0] = cyc - reading_start[number];
    read_counter(C_MATCHED, reading_value[number][1]);
    reading_answered[number][1] = cyc - reading_start[number];
    read_counter(C_UNMATCHED, reading_value[number][2]);
    reading_answered[number][2] = cyc - reading_start[number];
  endtask

  // Both readings start on an axi_clk edge and each read is answered at the
  // same offset from its reading's start, so each counter's difference holds
  // exactly the events of span consecutive cycles. The windows of MATCHED
  // and UNMATCHED are a read apart, which moves the sum by the unmatched
  // objects of that shift at the two ends only.
  task automatic check_rate();
    logic [31:0] value;
    logic [31:0] matched;
    logic [31:0] unmatched;
    int depth;
    int expect_depth;
    int span;
    int issued;
    int backlog [2];
    int waited;
    int errors_at_start;
    errors_at_start = errors;
    shown = 0;
    watchdog_from = cyc;
    watchdog_limit = RATE_WATCHDOG;
    power_up();
    axi_read(REG_PARAM, value);
    depth = int'(value[3:0]);
    $display("NOTE rate: WINDOW_DEPTH %0d", depth);
    if ($value$plusargs("depth=%d", expect_depth) && depth != expect_depth)
      fail($sformatf("WINDOW_DEPTH is %0d, the run expects %0d", depth, expect_depth));
    write_checked(REG_FALL, 32'h0001_0028);
    write_checked(REG_BAR_LEAD, 32'd20);
    write_checked(REG_MATCH_LIMIT, 32'(RATE_MATCH_LIMIT));

    valve_ready <= 1'b1;
    fork
      stream_uppers();
    join_none
    while (up_sent < RATE_LEAD) tick();
    fork
      stream_lowers();
    join_none
    while (lo_sent < RATE_SETTLE) tick();
    rate_reading(0);
    while (cyc < reading_start[0] + RATE_SPAN - 2) tick();
    rate_reading(1);

    span = reading_start[1] - reading_start[0];
    issued = int'(reading_value[1][1] - reading_value[0][1]) + int'(reading_value[1][2] - reading_value[0][2]);
    for (int i = 0; i < 2; i++)
      backlog[i] = int'(reading_value[i][0] - reading_value[i][1] - reading_value[i][2]);
    $display("NOTE rate: %0d lower objects issued in %0d cycles (%.1f per 1000), backlog %0d then %0d",
             issued, span, 1000.0 * issued / span, backlog[0], backlog[1]);
    $display("NOTE rate: %0d upper and %0d lower link cycles without a transfer between the readings",
             reading_up_stalls[1] - reading_up_stalls[0], reading_lo_stalls[1] - reading_lo_stalls[0]);
    for (int i = 0; i < 3; i++)
      if (reading_answered[0][i] != reading_answered[1][i])
        fail($sformatf("read %0d of the readings is answered %0d and then %0d cycles after the start", i,
                       reading_answered[0][i], reading_answered[1][i]));
    if (span < RATE_SPAN) fail($sformatf("readings only %0d cycles apart", span));
    if (issued * 1000 < span * 999)
      fail($sformatf("%0d lower objects issued in %0d cycles, at least %0d expected", issued, span,
                     (span * 999 + 999) / 1000));
    if (backlog[1] - backlog[0] > RATE_BACKLOG_GROWTH)
      fail($sformatf("backlog grows from %0d to %0d", backlog[0], backlog[1]));

    // every lower taken issues, matched or not, and every match writes its record
    streams_stop = 1'b1;
    while (!(up_done && lo_done)) tick();
    waited = 0;
    do begin
      tick(64);
      read_counter(C_MATCHED, matched);
      read_counter(C_UNMATCHED, unmatched);
      waited++;
    end while (int'(matched + unmatched) < lo_sent && waited < 40);
    tick(64);
    read_counter(C_UPPER_COUNT, value);
    if (int'(value) != up_sent) fail($sformatf("UPPER_COUNT is %0d, %0d were taken", value, up_sent));
    read_counter(C_LOWER_COUNT, value);
    if (int'(value) != lo_sent) fail($sformatf("LOWER_COUNT is %0d, %0d were taken", value, lo_sent));
    if (int'(matched + unmatched) != lo_sent)
      fail($sformatf("%0d + %0d lower objects issued, %0d were taken", matched, unmatched, lo_sent));
    read_counter(C_TRACK_COUNT, value);
    if (value !== matched) fail($sformatf("TRACK_COUNT is %0d, MATCHED %0d", value, matched));
    $display("NOTE rate: %0d uppers and %0d lowers taken, %0d matched", up_sent, lo_sent, matched);
    if (errors == errors_at_start) $display("CHECK rate at WINDOW_DEPTH %0d: PASS", depth);
    else $display("CHECK rate at WINDOW_DEPTH %0d: FAIL (%0d errors)", depth, errors - errors_at_start);
  endtask

  // Metal revision
  // The claim lag is checked as well, because an address that decodes to
  // nothing also reads zero and would pass for revision 0.
  task automatic check_revision();
    logic [31:0] value;
    if (EXPECT_METAL_REV < 0 || EXPECT_METAL_REV > 15) begin
      fail($sformatf("expected metal revision %0d is not a 4-bit value", EXPECT_METAL_REV));
      finish_bench();
    end
    power_up();
    axi_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h", value));
    axi_read(REG_PARAM, value);
    $display("NOTE PARAM reads %08h, metal revision %0d expected", value, EXPECT_METAL_REV);
    if (value[7:4] !== CLAIM_LAG) fail($sformatf("PARAM claim lag is %h, expected %h", value[7:4], CLAIM_LAG));
    if (value[11:10] !== 2'b00) fail($sformatf("PARAM[11:10] reads %b", value[11:10]));
    if (value[15:12] !== 4'(EXPECT_METAL_REV))
      fail($sformatf("metal revision reads %0d, expected %0d", value[15:12], EXPECT_METAL_REV));
    if (value[31:16] !== 16'h0) fail($sformatf("PARAM[31:16] reads %04h", value[31:16]));
  endtask

  initial begin : main
    string test;
    if (!$value$plusargs("test=%s", test)) test = "";
    $display("NOTE test %s", test);
    case (test)
      "lap": run_case("extra_lap");
      "jump": begin
        run_case("extra_jump");
        run_case("extra_jump_timed");
      end
      "backward": begin
        run_case("extra_backward");
        run_case("extra_backward_far");
        run_case("extra_backward_slots");
        run_case("extra_backward_far_clear");
        run_case("extra_backward_wrap");
      end
      "forward": begin
        run_case("extra_forward_j165");
        run_case("extra_forward_j178");
        run_case("extra_forward_j190");
        run_case("extra_forward_drop");
        run_case("extra_forward_wide");
        run_case("extra_forward_far");
        run_case("extra_forward_edge");
        run_case("extra_forward_wrap");
      end
      "alias": run_case("extra_alias");
      "rate": check_rate();
      "revision": check_revision();
      default: fail({"unknown test ", test});
    endcase
    finish_bench();
  end

endmodule
