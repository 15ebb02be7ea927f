// Directed testbench of sitges_trp for calendar laps, short drain resyncs and the metal revision
`timescale 1ns/1ps

module sitges_trp_extra_tb;

  localparam int MAX_CFG = 16;
  localparam int MAX_OBJECTS = 64;
  localparam int MAX_ROUNDS = 16;
  localparam int MAX_WORDS = 1024;
  localparam int MAX_RECORDS = 64;
  localparam int AXI_TIMEOUT = 200;
  localparam int WATCHDOG_CYCLES = 20000;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAM = 12'h008;
  localparam logic [11:0] REG_COUNTERS = 12'h040;
  localparam logic [11:0] REG_TRACK_INDEX = 12'h080;
  localparam logic [11:0] REG_TRACK_LO = 12'h084;
  localparam logic [11:0] REG_TRACK_HI = 12'h088;
  localparam logic [31:0] ID_VALUE = 32'h5452_5031;
  localparam int C_MATCHED = 2;
  localparam int C_UNMATCHED = 3;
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

  always @(posedge clk) begin
    cyc <= cyc + 1;
    if (cyc > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: no verdict after %0d cycles", cyc);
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

  task automatic fail(input string what);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cyc, what);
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
  logic [31:0] params [0:5];
  logic [31:0] cfg_mem [0:2*MAX_CFG-1];
  logic [63:0] upper_mem [0:MAX_OBJECTS-1];
  logic [95:0] lower_mem [0:MAX_OBJECTS-1];
  logic [31:0] round_mem [0:MAX_ROUNDS-1];
  logic [31:0] valve_mem [0:2*MAX_WORDS-1];
  logic [63:0] track_mem [0:MAX_RECORDS-1];
  logic [31:0] counter_mem [0:10];
  int n_cfg;
  int n_upper;
  int n_lower;
  int n_rounds;
  int n_words;
  int n_records;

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
    if (n_cfg > MAX_CFG || n_upper > MAX_OBJECTS || n_lower > MAX_OBJECTS || n_rounds > MAX_ROUNDS
        || n_words > MAX_WORDS || n_records > MAX_RECORDS || n_lower < 1 || n_rounds < 1 || n_words < 1) begin
      fail($sformatf("case %s: parameters out of range", name));
      finish_bench();
    end
    need_file({dir, "cfg.hex"});
    need_file({dir, "upper.hex"});
    need_file({dir, "lower.hex"});
    need_file({dir, "round.hex"});
    need_file({dir, "valve.hex"});
    need_file({dir, "track.hex"});
    need_file({dir, "counters.hex"});
    $readmemh({dir, "cfg.hex"}, cfg_mem);
    if (n_upper > 0) $readmemh({dir, "upper.hex"}, upper_mem);
    $readmemh({dir, "lower.hex"}, lower_mem);
    $readmemh({dir, "round.hex"}, round_mem);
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

  task automatic configure();
    logic [31:0] value;
    axi_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h", value));
    for (int i = 0; i < n_cfg; i++) begin
      axi_write(cfg_mem[2 * i][11:0], cfg_mem[2 * i + 1]);
      axi_read(cfg_mem[2 * i][11:0], value);
      if (value !== cfg_mem[2 * i + 1])
        fail($sformatf("register %03h reads %08h after writing %08h", cfg_mem[2 * i][11:0], value,
                       cfg_mem[2 * i + 1]));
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

  // Waits until every lower sent so far has issued, and its booking is written
  task automatic wait_issued(input int sent);
    logic [31:0] matched;
    logic [31:0] unmatched;
    int polls;
    polls = 0;
    do begin
      axi_read(REG_COUNTERS + 12'(4 * C_MATCHED), matched);
      axi_read(REG_COUNTERS + 12'(4 * C_UNMATCHED), unmatched);
      polls++;
    end while (int'(matched + unmatched) < sent && polls < 40);
    if (int'(matched + unmatched) != sent)
      fail($sformatf("%0d of %0d lower objects issued", matched + unmatched, sent));
    tick(64);
  endtask

  // Valve driver
  //
  // Behind a held word the drain has lines p+1 to p+4 read ahead, so that it
  // can offer a word in every cycle. The word taken next, whether of line p+1
  // or of a line that a forward resync jumps to within those four, is
  // therefore on offer in the cycle after the held word is taken. Later
  // cycles without a word, while the buffer refills after a jump, are only
  // counted.
  int taken;
  int gaps;

  task automatic take_words(input int count);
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
      end else begin
        round_gaps++;
        if (round_taken == 1 && round_gaps == 1) begin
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
      axi_read(REG_COUNTERS + 12'(4 * i), value);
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
    load_case(name);
    power_up();
    configure();
    for (int i = 0; i < n_upper; i++) send_upper(upper_mem[i]);
    tick(20);
    taken = 0;
    gaps = 0;
    next = 0;
    for (int r = 0; r < n_rounds; r++) begin
      while (next < n_lower && int'(lower_mem[next][95:64]) == r) begin
        send_lower(lower_mem[next][63:0]);
        next++;
      end
      wait_issued(next);
      wait_offer();
      take_words(int'(round_mem[r]));
    end
    if (taken != n_words) fail($sformatf("%0d valve words taken, the case has %0d", taken, n_words));
    $display("NOTE %0d valve words taken in %0d rounds, %0d cycles without a word", taken, n_rounds, gaps);
    check_counters();
    check_tracks();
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
      "jump": run_case("extra_jump");
      "revision": check_revision();
      default: fail({"unknown test ", test});
    endcase
    finish_bench();
  end

endmodule
