// Self-checking top-level testbench of sitges_trp
`timescale 1ns/1ps

module sitges_trp_tb;

  // Array sizes
  localparam int MAX_CFG = 64;
  localparam int MAX_OBJECTS = 65536;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_RECORDS = 65536;
  localparam int MAX_LINES = 256;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_PARAM = 12'h008;
  localparam logic [11:0] REG_FALL = 12'h010;
  localparam logic [11:0] REG_DRIFT = 12'h014;
  localparam logic [11:0] REG_WEIGHTS = 12'h018;
  localparam logic [11:0] REG_MATCH_LIMIT = 12'h01C;
  localparam logic [11:0] REG_BAR = 12'h020;
  localparam logic [11:0] REG_WIDTH = 12'h024;
  localparam logic [11:0] REG_VALVE_X0 = 12'h028;
  localparam logic [11:0] REG_VALVE_SCALE = 12'h02C;
  localparam logic [11:0] REG_EJECT_MASK = 12'h030;
  localparam logic [11:0] REG_BAR_LEAD = 12'h034;
  localparam logic [11:0] REG_RESYNC_LIMIT = 12'h038;
  localparam logic [11:0] REG_IDLE_LIMIT = 12'h03C;
  localparam logic [11:0] REG_COUNTERS = 12'h040;
  localparam logic [11:0] REG_TRACK_COUNT = 12'h068;
  localparam logic [11:0] REG_TRACK_INDEX = 12'h080;
  localparam logic [11:0] REG_TRACK_LO = 12'h084;
  localparam logic [11:0] REG_TRACK_HI = 12'h088;
  localparam logic [31:0] ID_VALUE = 32'h5452_5031;
  localparam int CLAIM_LAG = 5;

  // Counter positions in the counter block
  localparam int C_UPPER = 0;
  localparam int C_LOWER = 1;
  localparam int C_MATCHED = 2;
  localparam int C_UNMATCHED = 3;
  localparam int C_BOOKED = 4;
  localparam int C_LATE = 5;
  localparam int C_HORIZON = 6;
  localparam int C_RESYNCS = 7;
  localparam int C_SKIPPED = 8;
  localparam int C_FLUSHED = 9;
  localparam int C_TRACK = 10;

  // Access results
  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_ABANDONED = 8;
  localparam int RESP_HUNG = 9;
  localparam int AXI_TIMEOUT = 200;

  // Valve driver modes
  localparam int VALVE_OFF = 0;
  localparam int VALVE_PACED = 1;
  localparam int VALVE_FREE = 2;
  localparam int VALVE_HOLD = 3;

  // Ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;
  logic up_valid;
  wire up_ready;
  logic [63:0] up_data;
  logic lo_valid;
  wire lo_ready;
  logic [63:0] lo_data;
  logic [95:0] raw_in;
  wire [95:0] raw_out;
  wire valve_valid;
  logic valve_ready;
  wire [31:0] valve_data;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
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
    .s_axi_awprot(s_axi_awprot),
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
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  trp_port_monitor monitor (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .up_ready(up_ready),
    .lo_ready(lo_ready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // Clocks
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

  int cyc;
  int watchdog_cycles;

  always @(posedge clk) cyc <= cyc + 1;

  always @(posedge clk)
    if (cyc > watchdog_cycles) begin
      $display("ERROR watchdog: no verdict after %0d cycles", cyc);
      $display("BENCH FAIL");
      $finish;
    end

  // Sequential steps resume a quarter period after the falling edge, once
  // the drivers and monitors of that edge have run. Verilator may otherwise
  // apply a step's non-blocking writes before those always blocks see the edge.
  task automatic tick(input int count = 1);
    if (count <= 0) return;
    repeat (count) @(negedge clk);
    #(period_ns / 4.0);
  endtask

  // The bridge reset level at the edge itself tells whether the last
  // axi_clk edge saw the bridge in reset.
  logic axi_rst_at_edge;

  task automatic axi_tick();
    @(negedge clk);
    while (axi_clk !== 1'b1) @(negedge clk);
    axi_rst_at_edge = axi_rst_n;
    #(period_ns / 4.0);
  endtask

  // Failure bookkeeping
  int errors;

  task automatic fail(input string what);
    errors++;
    if (errors <= 60) $display("ERROR cycle %0d: %s", cyc, what);
    if (errors == 60) $display("ERROR further errors not printed");
  endtask

  task automatic summary(input string group, input int bad, input string detail);
    $display("CHECK %s %s: %s", group, bad == 0 ? "pass" : "FAIL", detail);
  endtask

  // Case data
  logic [31:0] params [0:15];
  logic [31:0] cfg_mem [0:2*MAX_CFG-1];
  logic [95:0] upper_mem [0:MAX_OBJECTS-1];
  logic [95:0] lower_mem [0:MAX_OBJECTS-1];
  logic [31:0] valve_mem [0:MAX_WORDS-1];
  logic [63:0] track_mem [0:MAX_RECORDS-1];
  logic [31:0] counter_mem [0:10];

  string case_name;
  int n_cfg;
  int n_upper;
  int n_lower;
  int n_valve;
  int n_track;
  int line_cycles;
  int valve_burst;
  int case_depth;
  int drain_cycles;
  logic [19:0] case_p0;
  logic [31:0] case_flags;

  // Expected results over the whole run
  logic [63:0] expect_track [0:MAX_RECORDS-1];
  int expect_records;
  logic [31:0] expect_counter [0:10];
  bit pause_loose;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic need_file(input string path);
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      finish_bench();
    end
  endtask

  task automatic do_load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    case_name = name;
    need_file({dir, "params.hex"});
    $readmemh({dir, "params.hex"}, params);
    n_cfg = params[0];
    n_upper = params[1];
    n_lower = params[2];
    n_valve = params[3];
    n_track = params[4];
    line_cycles = params[5];
    valve_burst = params[6];
    case_depth = params[7];
    case_p0 = params[8][19:0];
    drain_cycles = params[9];
    case_flags = params[10];
    if (n_cfg > MAX_CFG || n_upper > MAX_OBJECTS || n_lower > MAX_OBJECTS || n_valve > MAX_WORDS
        || n_track > MAX_RECORDS || line_cycles < 1) begin
      fail($sformatf("case %s: parameters out of the bench's range", name));
      finish_bench();
    end
    if (n_cfg > 0) begin
      need_file({dir, "cfg.hex"});
      $readmemh({dir, "cfg.hex"}, cfg_mem);
    end
    if (n_upper > 0) begin
      need_file({dir, "upper.hex"});
      $readmemh({dir, "upper.hex"}, upper_mem);
    end
    if (n_lower > 0) begin
      need_file({dir, "lower.hex"});
      $readmemh({dir, "lower.hex"}, lower_mem);
    end
    if (n_valve > 0) begin
      need_file({dir, "valve.hex"});
      $readmemh({dir, "valve.hex"}, valve_mem);
    end
    if (n_track > 0) begin
      need_file({dir, "track.hex"});
      $readmemh({dir, "track.hex"}, track_mem);
    end
    need_file({dir, "counters.hex"});
    $readmemh({dir, "counters.hex"}, counter_mem);
    $display("NOTE case %s: %0d uppers, %0d lowers, %0d valve words, %0d records, line %0d cycles, depth %0d",
             name, n_upper, n_lower, n_valve, n_track, line_cycles, case_depth);
  endtask

  // Expectations of a case that runs alone from reset
  task automatic expect_case_alone();
    for (int i = 0; i < 11; i++) expect_counter[i] = counter_mem[i];
    for (int i = 0; i < n_track; i++) expect_track[i] = track_mem[i];
    expect_records = n_track;
    pause_loose = case_flags[0];
  endtask

  // Descriptor links
  //
  // Inputs change and outputs are sampled at the falling edge of clk, half a
  // cycle away from any active edge, so the bench acts the same on RTL and on
  // zero-delay netlists. A transfer happens at the next rising edge when valid
  // and ready are both seen high at the falling edge before it.
  bit up_enable;
  bit lo_enable;
  int up_next;
  int lo_next;
  bit up_take;
  bit lo_take;
  int traffic_start;
  int lo_take_cycle [0:MAX_OBJECTS-1];
  int lo_first_cycle;
  int lo_last_cycle;

  always @(negedge clk) begin : upper_link
    if (up_take && rst_n === 1'b1) up_next = up_next + 1;
    up_take = 1'b0;
    if (up_enable && rst_n === 1'b1 && up_next < n_upper
        && cyc - traffic_start >= int'(upper_mem[up_next][95:64])) begin
      up_valid <= 1'b1;
      up_data <= upper_mem[up_next][63:0];
      up_take = (up_ready === 1'b1);
    end else begin
      up_valid <= 1'b0;
      up_data <= {$urandom, $urandom};
    end
  end

  always @(negedge clk) begin : lower_link
    if (lo_take && rst_n === 1'b1) begin
      if (lo_next < MAX_OBJECTS) lo_take_cycle[lo_next] = cyc;
      if (lo_first_cycle < 0) lo_first_cycle = cyc;
      lo_last_cycle = cyc;
      lo_next = lo_next + 1;
    end
    lo_take = 1'b0;
    if (lo_enable && rst_n === 1'b1 && lo_next < n_lower
        && cyc - traffic_start >= int'(lower_mem[lo_next][95:64])) begin
      lo_valid <= 1'b1;
      lo_data <= lower_mem[lo_next][63:0];
      lo_take = (lo_ready === 1'b1);
    end else begin
      lo_valid <= 1'b0;
      lo_data <= {$urandom, $urandom};
    end
  end

  // Raw-line bus: random words in, the same words two cycles later out
  logic [95:0] raw_sent [0:2];
  int raw_ticks;
  int raw_errors;
  int raw_checked;

  always @(negedge clk) begin : raw_bus
    if (raw_ticks >= 3) begin
      raw_checked++;
      if (raw_out !== raw_sent[1]) begin
        raw_errors++;
        if (raw_errors <= 4)
          fail($sformatf("raw_out %h, expected %h from two cycles before", raw_out, raw_sent[1]));
      end
    end
    raw_sent[1] = raw_sent[0];
    raw_sent[0] = {$urandom, $urandom, $urandom};
    raw_in <= raw_sent[0];
    raw_ticks++;
  end

  // Valve driver and word check
  int valve_mode;
  bit valve_started;
  int valve_burst_left;
  int valve_burst_extra;
  int valve_due;
  int valve_quota;
  bit valve_take;
  logic [31:0] valve_taken_word;
  logic [19:0] valve_line;
  bit valve_jump_armed;
  logic [19:0] valve_jump_line;
  int valve_accepted;
  int valve_checked;
  int valve_nonzero;
  int valve_mismatches;
  int valve_late_takes;
  bit valve_check_on;
  logic [19:0] expect_p0;
  int expect_words;
  logic [19:0] extra_line [0:MAX_LINES-1];
  logic [31:0] extra_word [0:MAX_LINES-1];
  int extra_lines;

  function automatic logic [31:0] expected_word(input logic [19:0] line);
    logic [19:0] offset;
    offset = line - expect_p0;
    if (int'(offset) < expect_words) return valve_mem[offset];
    for (int i = 0; i < extra_lines; i++)
      if (extra_line[i] == line) return extra_word[i];
    return 32'h0;
  endfunction

  always @(negedge clk) begin : valve_driver
    logic ready;
    logic [31:0] expected;
    if (valve_take && rst_n === 1'b1) begin
      if (valve_check_on) begin
        expected = expected_word(valve_line);
        valve_checked++;
        if (valve_taken_word != 32'h0) valve_nonzero++;
        if (valve_taken_word !== expected) begin
          valve_mismatches++;
          if (valve_mismatches <= 10)
            fail($sformatf("valve word for line %05h is %08h, expected %08h", valve_line,
                           valve_taken_word, expected));
        end
      end
      valve_accepted++;
      if (valve_quota > 0) valve_quota--;
      valve_line = valve_jump_armed ? valve_jump_line : valve_line + 20'd1;
      valve_jump_armed = 1'b0;
    end
    valve_take = 1'b0;
    ready = 1'b0;
    if (rst_n === 1'b1) begin
      case (valve_mode)
        VALVE_PACED: begin
          if (!valve_started && valve_valid === 1'b1) begin
            valve_started = 1'b1;
            valve_burst_left = valve_burst + valve_burst_extra;
            valve_due = cyc + 1;
          end
          if (valve_started) ready = valve_burst_left > 0 || cyc + 1 >= valve_due;
        end
        VALVE_FREE: ready = valve_quota != 0;
        default: ready = 1'b0;
      endcase
    end
    valve_ready <= ready;
    if (ready && valve_valid === 1'b1) begin
      valve_take = 1'b1;
      valve_taken_word = valve_data;
      if (valve_mode == VALVE_PACED) begin
        if (valve_burst_left > 0) begin
          valve_burst_left--;
          if (valve_burst_left == 0) valve_due = cyc + 1 + line_cycles;
        end else begin
          if (cyc + 1 > valve_due) valve_late_takes++;
          valve_due = valve_due + line_cycles;
        end
      end
    end
  end

  // Protocol monitors of the clk links
  bit core_seen_reset;
  bit up_hold_q;
  logic [63:0] up_data_q;
  bit up_ready_q;
  bit lo_hold_q;
  logic [63:0] lo_data_q;
  bit lo_ready_q;
  bit valve_valid_q;
  logic [31:0] valve_data_q;
  int core_release_cycle;
  bit rst_n_q;
  int lowers_since_reset;

  always @(negedge clk) begin : link_monitor
    bit moved;
    if (rst_n !== 1'b1) begin
      core_seen_reset = 1'b1;
      assert (up_ready === 1'b0 && lo_ready === 1'b0 && valve_valid === 1'b0)
        else $error("up_ready, lo_ready or valve_valid not low in core reset");
      up_hold_q = 1'b0;
      lo_hold_q = 1'b0;
      valve_valid_q = 1'b0;
      up_ready_q = 1'b0;
      lo_ready_q = 1'b0;
      lowers_since_reset = 0;
      rst_n_q = 1'b0;
    end else if (core_seen_reset) begin
      if (!rst_n_q) core_release_cycle = cyc;
      rst_n_q = 1'b1;
      assert (!$isunknown({up_ready, lo_ready, valve_valid}))
        else $error("unknown value on up_ready, lo_ready or valve_valid");
      if (valve_valid === 1'b1)
        assert (!$isunknown(valve_data)) else $error("unknown valve_data while valve_valid");
      assert (cyc - core_release_cycle >= 256 || (up_ready === 1'b0 && lo_ready === 1'b0))
        else $error("ingress ready within 256 cycles of the core reset release");

      // upper and lower links: what the last edge sampled
      if (up_hold_q) assert (up_valid === 1'b1 && up_data === up_data_q)
        else $error("up_valid or up_data changed before the transfer");
      moved = up_valid === 1'b1 && up_ready_q;
      up_hold_q = up_valid === 1'b1 && !moved;
      up_data_q = up_data;
      up_ready_q = up_ready === 1'b1;
      if (lo_hold_q) assert (lo_valid === 1'b1 && lo_data === lo_data_q)
        else $error("lo_valid or lo_data changed before the transfer");
      moved = lo_valid === 1'b1 && lo_ready_q;
      if (moved) lowers_since_reset++;
      lo_hold_q = lo_valid === 1'b1 && !moved;
      lo_data_q = lo_data;
      lo_ready_q = lo_ready === 1'b1;

      // valve link: valve_valid and valve_data are what the next edge samples
      moved = valve_valid_q && valve_ready === 1'b1;
      if (valve_valid_q && !moved)
        assert (valve_valid === 1'b1 && valve_data === valve_data_q)
          else $error("valve word changed or withdrawn before its transfer");
      assert (lowers_since_reset > 0 || valve_valid === 1'b0)
        else $error("valve_valid high before any lower descriptor was taken");
      valve_valid_q = valve_valid === 1'b1;
      valve_data_q = valve_data;
    end
  end

  // AXI4-Lite monitor, at the falling edge of axi_clk where no AXI signal moves
  bit axi_seen_reset;
  int axi_writes_open;
  int axi_reads_open;
  bit b_hold_q;
  logic [1:0] bresp_q;
  bit r_hold_q;
  logic [33:0] rpayload_q;

  always @(negedge axi_clk) begin : axi_monitor
    if (axi_rst_n !== 1'b1) begin
      if (axi_seen_reset)
        assert ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                 s_axi_rvalid, s_axi_rdata, s_axi_rresp} === '0)
          else $error("AXI outputs not low in bridge reset");
      axi_seen_reset = 1'b1;
      axi_writes_open = 0;
      axi_reads_open = 0;
      b_hold_q = 1'b0;
      r_hold_q = 1'b0;
    end else if (axi_seen_reset) begin
      assert (!$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        else $error("unknown value on an AXI handshake output");
      assert (s_axi_awready === s_axi_wready) else $error("awready and wready differ");
      if (b_hold_q) assert (s_axi_bvalid === 1'b1 && s_axi_bresp === bresp_q)
        else $error("write response withdrawn or changed before bready");
      if (r_hold_q) assert (s_axi_rvalid === 1'b1 && {s_axi_rresp, s_axi_rdata} === rpayload_q)
        else $error("read response withdrawn or changed before rready");
      if (s_axi_bvalid === 1'b1) begin
        assert (axi_writes_open > 0) else $error("write response without a taken write");
        assert (s_axi_bresp === 2'b00 || s_axi_bresp === 2'b10)
          else $error($sformatf("write response %b is neither OKAY nor SLVERR", s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1) begin
        assert (axi_reads_open > 0) else $error("read response without a taken read");
        assert (s_axi_rresp === 2'b00 || s_axi_rresp === 2'b10)
          else $error($sformatf("read response %b is neither OKAY nor SLVERR", s_axi_rresp));
        assert (!$isunknown(s_axi_rdata)) else $error("unknown rdata with rvalid");
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        assert (s_axi_wvalid) else $error("write address taken without its data");
        assert (axi_writes_open == 0 && axi_reads_open == 0)
          else $error("write taken while another access is in flight");
        axi_writes_open++;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        assert (axi_writes_open == 0 && axi_reads_open == 0)
          else $error("read taken while another access is in flight");
        axi_reads_open++;
      end
      b_hold_q = s_axi_bvalid === 1'b1 && !s_axi_bready;
      bresp_q = s_axi_bresp;
      r_hold_q = s_axi_rvalid === 1'b1 && !s_axi_rready;
      rpayload_q = {s_axi_rresp, s_axi_rdata};
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        axi_writes_open--;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        axi_reads_open--;
      end
    end
  end

  // AXI4-Lite master
  int axi_start_cycle;
  int axi_taken_cycle;
  int axi_answer_cycle;
  bit axi_busy;

  // The master keeps bready or rready low for this many axi_clk cycles once
  // a response is offered, then raises it and takes the response.
  int axi_response_wait;
  event axi_started;

  task automatic axi_idle();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b0;
  endtask

  task automatic do_write(input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, output int resp);
    bit aw_open;
    bit w_open;
    bit aw_now;
    bit w_now;
    bit b_now;
    int b_wait;
    int waited;
    logic [1:0] answer;
    axi_tick();
    b_wait = axi_response_wait;
    s_axi_awaddr <= address;
    s_axi_awprot <= 3'($urandom);
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= b_wait == 0;
    axi_start_cycle = cyc;
    -> axi_started;
    aw_open = 1'b1;
    w_open = 1'b1;
    aw_now = s_axi_awready === 1'b1;
    w_now = s_axi_wready === 1'b1;
    if (aw_now) axi_taken_cycle = cyc + 2;
    b_now = 1'b0;
    answer = 2'b00;
    waited = 0;
    forever begin
      axi_tick();
      if (axi_rst_at_edge !== 1'b1) begin
        axi_idle();
        resp = RESP_ABANDONED;
        break;
      end
      if (b_now) begin
        s_axi_bready <= 1'b0;
        resp = int'(answer);
        break;
      end
      if (aw_now) begin
        aw_open = 1'b0;
        s_axi_awvalid <= 1'b0;
      end
      if (w_now) begin
        w_open = 1'b0;
        s_axi_wvalid <= 1'b0;
      end
      aw_now = aw_open && s_axi_awready === 1'b1;
      w_now = w_open && s_axi_wready === 1'b1;
      if (aw_now) axi_taken_cycle = cyc + 2;
      if (!aw_open && !w_open && s_axi_bvalid === 1'b1) begin
        if (b_wait > 0) begin
          b_wait--;
        end else begin
          b_now = 1'b1;
          answer = s_axi_bresp;
          axi_answer_cycle = cyc + 2;
          s_axi_bready <= 1'b1;
        end
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %03h hangs", address));
        axi_idle();
        resp = RESP_HUNG;
        break;
      end
    end
  endtask

  task automatic do_read(input logic [11:0] address, output logic [31:0] data, output int resp);
    bit ar_open;
    bit ar_now;
    bit r_now;
    int r_wait;
    int waited;
    logic [1:0] answer;
    logic [31:0] value;
    axi_tick();
    r_wait = axi_response_wait;
    s_axi_araddr <= address;
    s_axi_arprot <= 3'($urandom);
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= r_wait == 0;
    axi_start_cycle = cyc;
    -> axi_started;
    ar_open = 1'b1;
    ar_now = s_axi_arready === 1'b1;
    if (ar_now) axi_taken_cycle = cyc + 2;
    r_now = 1'b0;
    answer = 2'b00;
    value = 32'h0;
    data = 32'h0;
    waited = 0;
    forever begin
      axi_tick();
      if (axi_rst_at_edge !== 1'b1) begin
        axi_idle();
        resp = RESP_ABANDONED;
        break;
      end
      if (r_now) begin
        s_axi_rready <= 1'b0;
        resp = int'(answer);
        data = value;
        break;
      end
      if (ar_now) begin
        ar_open = 1'b0;
        s_axi_arvalid <= 1'b0;
      end
      ar_now = ar_open && s_axi_arready === 1'b1;
      if (ar_now) axi_taken_cycle = cyc + 2;
      if (!ar_open && s_axi_rvalid === 1'b1) begin
        if (r_wait > 0) begin
          r_wait--;
        end else begin
          r_now = 1'b1;
          answer = s_axi_rresp;
          value = s_axi_rdata;
          axi_answer_cycle = cyc + 2;
          s_axi_rready <= 1'b1;
        end
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %03h hangs", address));
        axi_idle();
        resp = RESP_HUNG;
        break;
      end
    end
  endtask

  // Every access runs in this one process, so the protocol code exists once.
  bit axi_request;
  bit axi_request_write;
  logic [11:0] axi_request_address;
  logic [31:0] axi_request_data;
  logic [3:0] axi_request_strobe;
  logic [31:0] axi_reply_data;
  int axi_reply;

  initial begin : axi_master
    axi_request = 1'b0;
    forever begin
      wait (axi_request);
      if (axi_request_write) do_write(axi_request_address, axi_request_data, axi_request_strobe, axi_reply);
      else do_read(axi_request_address, axi_reply_data, axi_reply);
      axi_request = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int resp);
    if (axi_busy) fail("two AXI accesses started at once");
    axi_busy = 1'b1;
    axi_request_write = 1'b1;
    axi_request_address = address;
    axi_request_data = data;
    axi_request_strobe = strobe;
    axi_request = 1'b1;
    wait (!axi_request);
    resp = axi_reply;
    axi_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int resp);
    if (axi_busy) fail("two AXI accesses started at once");
    axi_busy = 1'b1;
    axi_request_write = 1'b0;
    axi_request_address = address;
    axi_request = 1'b1;
    wait (!axi_request);
    data = axi_reply_data;
    resp = axi_reply;
    axi_busy = 1'b0;
  endtask

  function automatic string resp_name(input int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_ABANDONED: return "no response (bridge reset)";
      RESP_HUNG: return "hung";
      default: return $sformatf("response %0d", resp);
    endcase
  endfunction

  // Register access with a required outcome
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    int resp;
    axi_write(address, data, 4'hF, resp);
    if (resp != RESP_OKAY) fail($sformatf("write of %08h to %03h: %s", data, address, resp_name(resp)));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    int resp;
    axi_read(address, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("read of %03h: %s", address, resp_name(resp)));
  endtask

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address)
      REG_FALL: return 32'h00FF_0FFF;
      REG_DRIFT: return 32'h0000_FFFF;
      REG_WEIGHTS: return 32'h003F_3F3F;
      REG_MATCH_LIMIT: return 32'h0000_03FF;
      REG_BAR: return 32'hFFFF_FFFF;
      REG_WIDTH: return 32'hFFFF_FFFF;
      REG_VALVE_X0: return 32'h0000_FFFF;
      REG_VALVE_SCALE: return 32'h0000_FFFF;
      REG_EJECT_MASK: return 32'h0000_FFFF;
      REG_BAR_LEAD: return 32'h000F_FFFF;
      REG_RESYNC_LIMIT: return 32'h0000_0FFF;
      REG_IDLE_LIMIT: return 32'hFFFF_FFFF;
      REG_TRACK_INDEX: return 32'h0000_00FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      REG_FALL: return 32'h0002_0028;
      REG_WEIGHTS: return 32'h0008_0808;
      REG_MATCH_LIMIT: return 32'h0000_03FF;
      REG_BAR: return 32'h0000_0200;
      REG_WIDTH: return 32'h0040_0100;
      REG_VALVE_SCALE: return 32'h0000_0100;
      REG_EJECT_MASK: return 32'h0000_FFFE;
      REG_RESYNC_LIMIT: return 32'h0000_0010;
      REG_IDLE_LIMIT: return 32'h0010_0000;
      default: return 32'h0;
    endcase
  endfunction

  // Configuration values that the bench believes are in the block
  logic [31:0] config_shadow [0:15];

  task automatic shadow_reset();
    for (int i = 0; i < 16; i++) config_shadow[i] = reset_value(REG_FALL + 12'(4 * i));
  endtask

  task automatic do_check_config(input string when, input bit expect_reset);
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] address;
    int bad;
    bad = 0;
    for (int i = 0; i < 12; i++) begin
      address = REG_FALL + 12'(4 * i);
      read_reg(address, value);
      expected = (expect_reset ? reset_value(address) : config_shadow[i]) & field_mask(address);
      if (value !== expected) begin
        bad++;
        fail($sformatf("%s: register %03h reads %08h, expected %08h", when, address, value, expected));
      end
    end
    read_reg(REG_TRACK_INDEX, value);
    if (expect_reset && (value & 32'hFF) != 0) begin
      bad++;
      fail($sformatf("%s: TRACK_INDEX reads %08h after reset", when, value));
    end
    summary("config", bad, when);
  endtask

  task automatic do_configure_case();
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    int bad;
    bad = 0;
    for (int i = 0; i < n_cfg; i++) begin
      address = cfg_mem[2 * i][11:0];
      data = cfg_mem[2 * i + 1];
      write_reg(address, data);
      if (address >= REG_FALL && address <= REG_IDLE_LIMIT) config_shadow[(address - REG_FALL) >> 2] = data;
    end
    for (int i = 0; i < n_cfg; i++) begin
      address = cfg_mem[2 * i][11:0];
      if (field_mask(address) == 0) continue;
      read_reg(address, value);
      if (value !== (cfg_mem[2 * i + 1] & field_mask(address))) begin
        bad++;
        fail($sformatf("register %03h reads %08h after writing %08h", address, value, cfg_mem[2 * i + 1]));
      end
    end
    summary("configure", bad, $sformatf("%0d registers of case %s", n_cfg, case_name));
  endtask

  // Waits for the bridge to see the core and for the reset sweep to end
  task automatic do_wait_core_ready();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_reg(REG_STATUS, value);
      polls++;
    end while (value[0] && polls < 64);
    if (value[0]) begin
      fail("STATUS still shows the core in reset");
      finish_bench();
    end
    polls = 0;
    do begin
      read_reg(REG_PARAM, value);
      polls++;
    end while (value[8] && polls < 200);
    if (value[8]) begin
      fail("reset sweep does not end");
      finish_bench();
    end
  endtask

  task automatic do_check_identity(input int depth);
    logic [31:0] value;
    int bad;
    bad = 0;
    read_reg(REG_ID, value);
    if (value !== ID_VALUE) begin
      bad++;
      fail($sformatf("ID reads %08h", value));
    end
    read_reg(REG_PARAM, value);
    if (value[3:0] != 4'(depth) || value[7:4] != 4'(CLAIM_LAG)) begin
      bad++;
      fail($sformatf("PARAM reads %08h, expected depth %0d and claim lag %0d", value, depth, CLAIM_LAG));
    end
    if (value[9]) begin
      bad++;
      fail("PARAM shows the drain bound before any traffic");
    end
    summary("identity", bad, $sformatf("ID %08h, PARAM %08h", ID_VALUE, value));
  endtask

  task automatic block_depth(output int depth);
    logic [31:0] value;
    read_reg(REG_PARAM, value);
    depth = int'(value[3:0]);
  endtask

  // The common steps also run in one process of their own, so that each
  // exists once in the compiled bench however many runs call it.
  localparam int STEP_NONE = 0;
  localparam int STEP_LOAD = 1;
  localparam int STEP_CONFIGURE = 2;
  localparam int STEP_READY = 3;
  localparam int STEP_IDENTITY = 4;
  localparam int STEP_CONFIG = 5;
  localparam int STEP_COUNTERS = 6;
  localparam int STEP_TRACKS = 7;
  localparam int STEP_VALVE = 8;
  localparam int STEP_COMPLETE = 9;
  localparam int STEP_FIT = 10;

  int step;
  string step_text;
  int step_number;
  bit step_flag;
  logic [19:0] step_line;
  logic [63:0] fit_upper;
  logic [63:0] fit_lower;
  logic [19:0] fit_arr;
  logic [15:0] fit_xb;
  logic [11:0] fit_dt;
  logic [9:0] fit_cost;
  logic [31:0] fit_mask;

  initial begin : common_steps
    step = STEP_NONE;
    forever begin
      wait (step != STEP_NONE);
      case (step)
        STEP_LOAD: do_load_case(step_text);
        STEP_CONFIGURE: do_configure_case();
        STEP_READY: do_wait_core_ready();
        STEP_IDENTITY: do_check_identity(step_number);
        STEP_CONFIG: do_check_config(step_text, step_flag);
        STEP_COUNTERS: do_check_counters(step_text);
        STEP_TRACKS: do_check_tracks(step_text);
        STEP_VALVE: do_valve_summary(step_text);
        STEP_COMPLETE: do_check_valve_complete(step_line, step_text);
        STEP_FIT: fit_pair(fit_upper, fit_lower, settings_now(), fit_arr, fit_xb, fit_dt, fit_cost, fit_mask);
        default: fail("unknown bench step");
      endcase
      step = STEP_NONE;
    end
  end

  task automatic run_step(input int what, input string text, input int number, input bit flag,
                          input logic [19:0] line);
    step_text = text;
    step_number = number;
    step_flag = flag;
    step_line = line;
    step = what;
    wait (step == STEP_NONE);
  endtask

  task automatic load_case(input string name);
    run_step(STEP_LOAD, name, 0, 1'b0, 20'h0);
  endtask

  task automatic configure_case();
    run_step(STEP_CONFIGURE, "", 0, 1'b0, 20'h0);
  endtask

  task automatic wait_core_ready();
    run_step(STEP_READY, "", 0, 1'b0, 20'h0);
  endtask

  task automatic check_identity(input int depth);
    run_step(STEP_IDENTITY, "", depth, 1'b0, 20'h0);
  endtask

  task automatic check_config(input string when, input bit expect_reset);
    run_step(STEP_CONFIG, when, 0, expect_reset, 20'h0);
  endtask

  task automatic check_counters(input string what);
    run_step(STEP_COUNTERS, what, 0, 1'b0, 20'h0);
  endtask

  task automatic check_tracks(input string what);
    run_step(STEP_TRACKS, what, 0, 1'b0, 20'h0);
  endtask

  task automatic valve_summary(input string what);
    run_step(STEP_VALVE, what, 0, 1'b0, 20'h0);
  endtask

  task automatic check_valve_complete(input logic [19:0] last_line, input string what);
    run_step(STEP_COMPLETE, what, 0, 1'b0, last_line);
  endtask

  task automatic fit(input logic [63:0] upper, input logic [63:0] lower);
    fit_upper = upper;
    fit_lower = lower;
    run_step(STEP_FIT, "", 0, 1'b0, 20'h0);
  endtask

  // Traffic
  task automatic reset_drivers();
    up_enable <= 1'b0;
    lo_enable <= 1'b0;
    up_next = 0;
    lo_next = 0;
    up_take = 1'b0;
    lo_take = 1'b0;
    lo_first_cycle = -1;
    lo_last_cycle = -1;
  endtask

  task automatic start_traffic();
    tick();
    up_next = 0;
    lo_next = 0;
    lo_first_cycle = -1;
    lo_last_cycle = -1;
    traffic_start <= cyc;
    up_enable <= 1'b1;
    lo_enable <= 1'b1;
  endtask

  task automatic wait_traffic_sent();
    while (up_next < n_upper || lo_next < n_lower) tick();
  endtask

  task automatic valve_paced(input logic [19:0] first_line);
    valve_started = 1'b0;
    valve_burst_extra = 0;
    valve_line = first_line;
    valve_jump_armed = 1'b0;
    valve_check_on = 1'b1;
    valve_mode <= VALVE_PACED;
  endtask

  task automatic do_check_valve_complete(input logic [19:0] last_line, input string what);
    logic [19:0] ahead;
    ahead = valve_line - last_line;
    if (!valve_started && valve_accepted == 0) begin
      fail({what, ": no valve word was taken"});
    end else if (ahead == 0 || ahead[19]) begin
      fail($sformatf("%s: the drain stopped at line %05h before the last expected line %05h", what,
                     valve_line, last_line));
    end
  endtask

  task automatic do_valve_summary(input string what);
    summary("valve", valve_mismatches,
            $sformatf("%s: %0d words taken, %0d non-zero, %0d mismatches, %0d paced takes late",
                      what, valve_checked, valve_nonzero, valve_mismatches, valve_late_takes));
  endtask

  // Counters and track records
  task automatic read_counters(output logic [31:0] value [0:10]);
    for (int i = 0; i < 11; i++) read_reg(REG_COUNTERS + 12'(4 * i), value[i]);
  endtask

  task automatic do_check_counters(input string what);
    logic [31:0] value [0:10];
    string names [0:10];
    int bad;
    names = '{"UPPER_COUNT", "LOWER_COUNT", "MATCHED", "UNMATCHED", "BOOKED", "LATE", "HORIZON",
              "RESYNCS", "SKIPPED_LINES", "FLUSHED", "TRACK_COUNT"};
    bad = 0;
    read_counters(value);
    for (int i = 0; i < 11; i++) begin
      // After a pause longer than half the timestamp range the flush count and
      // the drain's catch-up jumps depend on cycle timing, not on the vectors.
      // The first jump must go back to the new reference and count no lines.
      if (i == C_FLUSHED && pause_loose) begin
        if (value[i] == 0) begin
          bad++;
          fail($sformatf("%s: FLUSHED is zero after the idle pause", what));
        end
      end else if (i == C_RESYNCS && pause_loose) begin
        if (value[i] == 0) begin
          bad++;
          fail($sformatf("%s: no resync after the pause", what));
        end
      end else if (i == C_SKIPPED && pause_loose) begin
        if (value[i] >= 256) begin
          bad++;
          fail($sformatf("%s: %0d lines skipped across the pause", what, value[i]));
        end
      end else if (value[i] !== expect_counter[i]) begin
        bad++;
        fail($sformatf("%s: %s is %0d, expected %0d", what, names[i], value[i], expect_counter[i]));
      end
    end
    summary("counters", bad, $sformatf("%s: upper %0d lower %0d matched %0d unmatched %0d booked %0d late %0d horizon %0d resyncs %0d skipped %0d flushed %0d tracks %0d",
            what, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7],
            value[8], value[9], value[10]));
  endtask

  task automatic read_track(input int index, output logic [63:0] record);
    logic [31:0] low;
    logic [31:0] high;
    write_reg(REG_TRACK_INDEX, 32'(index & 255));
    read_reg(REG_TRACK_LO, low);
    read_reg(REG_TRACK_HI, high);
    record = {high, low};
  endtask

  task automatic do_check_tracks(input string what);
    logic [31:0] count;
    logic [63:0] record;
    int first;
    int bad;
    bad = 0;
    read_reg(REG_TRACK_COUNT, count);
    if (int'(count) != expect_records) begin
      bad++;
      fail($sformatf("%s: TRACK_COUNT is %0d, expected %0d", what, count, expect_records));
    end
    first = expect_records > 256 ? expect_records - 256 : 0;
    for (int k = first; k < expect_records; k++) begin
      read_track(k % 256, record);
      if (record !== expect_track[k]) begin
        bad++;
        if (bad <= 10)
          fail($sformatf("%s: track entry %0d holds %016h, expected record %0d %016h", what,
                         k % 256, record, k, expect_track[k]));
      end
    end
    summary("track", bad, $sformatf("%s: %0d records read, %0d wrong", what, expect_records - first, bad));
  endtask

  // Resets
  // Both resets start high long enough for the reset synchronizers to
  // release, and then fall. A reset that is low from time zero gives the
  // synchronized resets no falling edge in a two-state simulator, so flops
  // on a gated clock would never see it.
  task automatic power_up();
    tick(4);
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    tick(12);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    tick();
  endtask

  // A whole case from reset to final checks
  task automatic run_case_body(input string name, input bit measure);
    check_identity(case_depth);
    configure_case();
    valve_paced(case_p0);
    expect_p0 = case_p0;
    expect_words = n_valve;
    start_traffic();
    if (measure) measure_issued();
    wait_traffic_sent();
    tick(drain_cycles);
    check_valve_complete(case_p0 + 20'(n_valve) - 20'd1, name);
    valve_summary(name);
    check_counters(name);
    check_tracks(name);
    if (measure) report_throughput();
  endtask

  task automatic run_case(input string name, input bit measure);
    load_case(name);
    expect_case_alone();
    wait_core_ready();
    run_case_body(name, measure);
  endtask

  bit throughput_ok;
  int throughput;

  // Issued objects (MATCHED plus UNMATCHED), read while the workload runs
  int issued_first;
  int issued_last;
  int sample_first_end;
  int sample_last_start;

  task automatic sample_issued(output int issued, output int started, output int ended);
    logic [31:0] matched;
    logic [31:0] unmatched;
    started = cyc;
    read_reg(REG_COUNTERS + 12'(4 * C_MATCHED), matched);
    read_reg(REG_COUNTERS + 12'(4 * C_UNMATCHED), unmatched);
    ended = cyc;
    issued = int'(matched + unmatched);
  endtask

  // The lower table can absorb a backlog of 254 objects, so the rate is taken
  // from the objects issued and not from the descriptors accepted. The window
  // runs from 300 lower descriptors after the first to 300 before the last.
  task automatic measure_issued();
    int ignored;
    while (lo_next < 300) tick();
    sample_issued(issued_first, ignored, sample_first_end);
    while (lo_next < n_lower - 300) tick();
    sample_issued(issued_last, sample_last_start, ignored);
  endtask

  // Each count is taken somewhere inside its pair of reads, so the objects
  // counted were issued in a window at least as long as the gap between the
  // pairs. Dividing by that gap lets no stall hide that is longer than the
  // reads, and 50,000 cycles keep that below one object per 1000 cycles.
  task automatic report_throughput();
    int span;
    int issued;
    int taken;
    span = sample_last_start - sample_first_end;
    issued = issued_last - issued_first;
    taken = 0;
    for (int i = 0; i < n_lower && i < MAX_OBJECTS; i++)
      if (lo_take_cycle[i] >= sample_first_end && lo_take_cycle[i] < sample_last_start) taken++;
    if (span < 50000) begin
      fail($sformatf("workload too short for a steady-state window: %0d cycles, at least 50000 needed", span));
      return;
    end
    throughput = (issued * 1000) / span;
    throughput_ok = 1'b1;
    summary("throughput", 0, $sformatf("%0d lower objects issued and %0d descriptors taken in cycles %0d to %0d",
            issued, taken, sample_first_end, sample_last_start));
  endtask

  // Drain pointer bookkeeping
  int resync_limit_now;
  int bar_lead_now;

  task automatic config_numbers();
    bar_lead_now = int'(config_shadow[(REG_BAR_LEAD - REG_FALL) >> 2] & 32'hF_FFFF);
    resync_limit_now = int'(config_shadow[(REG_RESYNC_LIMIT - REG_FALL) >> 2] & 32'hFFF);
  endtask

  // Predicts where the drain goes when the word of held_line is taken and
  // newest_ref is the newest reference since the previous transfer.
  task automatic predict_resync(input logic [19:0] held_line, input logic [19:0] newest_ref,
                                output logic [19:0] next_line, output bit cleared);
    logic [19:0] next;
    logic [19:0] ahead;
    next = held_line + 20'd1;
    ahead = next - newest_ref;
    cleared = 1'b0;
    next_line = next;
    if (ahead[19]) begin
      expect_counter[C_RESYNCS]++;
      expect_counter[C_SKIPPED] += 32'(newest_ref - next);
      cleared = (newest_ref - held_line) >= 20'd256;
      next_line = newest_ref;
    end else if (int'(ahead) > resync_limit_now) begin
      expect_counter[C_RESYNCS]++;
      cleared = 1'b1;
      next_line = newest_ref;
    end
    if (cleared) extra_lines = 0;
    if (next_line != next) begin
      valve_jump_line = next_line;
      valve_jump_armed = 1'b1;
    end
    if (cleared)
      $display("NOTE drain held at %05h, newest reference %05h: next line %05h, calendar cleared", held_line,
               newest_ref, next_line);
    else
      $display("NOTE drain held at %05h, newest reference %05h: next line %05h", held_line, newest_ref, next_line);
  endtask

  task automatic valve_hold(output logic [19:0] held_line);
    int waited;
    valve_mode <= VALVE_HOLD;
    tick(2);
    waited = 0;
    while (valve_valid !== 1'b1 && waited < 64) begin
      tick();
      waited++;
    end
    if (valve_valid !== 1'b1) fail("no valve word on offer to hold");
    held_line = valve_line;
  endtask

  task automatic valve_take_words(input int count);
    int waited;
    if (count <= 0) return;
    valve_quota = count;
    valve_mode <= VALVE_FREE;
    waited = 0;
    while (valve_quota > 0 && waited < 8 * count + 200) begin
      tick();
      waited++;
    end
    if (valve_quota > 0) fail($sformatf("drain gave only %0d of %0d words", count - valve_quota, count));
    valve_mode <= VALVE_HOLD;
    tick(2);
  endtask

  task automatic valve_resume_paced(input bit with_burst, input int extra);
    valve_burst_extra = extra;
    if (with_burst) begin
      valve_started = 1'b0;
    end else begin
      valve_started = 1'b1;
      valve_burst_left = 0;
      valve_due = cyc + 1;
    end
    valve_mode <= VALVE_PACED;
  endtask

  task automatic wait_valve_line(input logic [19:0] last_line, input int limit);
    logic [19:0] ahead;
    int waited;
    waited = 0;
    ahead = valve_line - last_line;
    while ((ahead == 0 || ahead[19]) && waited < limit) begin
      tick();
      waited++;
      ahead = valve_line - last_line;
    end
  endtask

  // Stall: stall_pre runs on while the valve driver holds one word for 300
  // lines, then stall_post follows from an emulated binding.
  task automatic run_stall();
    int stall_index;
    logic [19:0] last_lower_line;
    logic [19:0] held_line;
    logic [31:0] held_word;
    logic [19:0] next_line;
    logic [19:0] target;
    logic [19:0] gap;
    logic [19:0] d_p;
    logic [19:0] stall_first_skip;
    logic [19:0] stall_next;
    logic [19:0] free_from;
    bit cleared;
    int bad;

    load_case("stall_pre");
    expect_case_alone();
    wait_core_ready();
    check_identity(case_depth);
    configure_case();
    config_numbers();
    last_lower_line = lower_mem[n_lower - 1][63:44];
    stall_index = 0;
    while (stall_index < n_lower && (last_lower_line - lower_mem[stall_index][63:44]) >= 20'd100)
      stall_index++;
    valve_paced(case_p0);
    expect_p0 = case_p0;
    expect_words = n_valve;
    start_traffic();
    while (lo_next < stall_index) tick();

    // stall with traffic running
    valve_hold(held_line);
    held_word = valve_data;
    $display("NOTE stall from cycle %0d at line %05h, word %08h, with %0d lowers still to send", cyc,
             held_line, held_word, n_lower - lo_next);
    tick(300 * line_cycles);
    bad = 0;
    if (valve_valid !== 1'b1 || valve_data !== held_word) begin
      bad++;
      fail($sformatf("held valve word %08h became %08h (valid %b)", held_word, valve_data, valve_valid));
    end
    if (lo_next < n_lower || up_next < n_upper) begin
      bad++;
      fail("stall_pre traffic not finished within the stall");
    end
    summary("stall_hold", bad, $sformatf("word %08h held for %0d lines", held_word, 300));

    // resync to the newest reference once the held word is taken
    predict_resync(held_line, last_lower_line + 20'(bar_lead_now), next_line, cleared);
    if (next_line == held_line + 20'd1 || cleared) fail("stall scenario gives no forward resync");
    stall_first_skip = held_line + 20'd1;
    stall_next = next_line;
    valve_resume_paced(1'b0, 0);
    wait_valve_line(case_p0 + 20'(n_valve) - 20'd1, 16 * n_valve * line_cycles);
    check_valve_complete(case_p0 + 20'(n_valve) - 20'd1, "stall_pre");
    valve_summary("stall_pre and resync");
    check_counters("stall_pre and resync");

    // move the drain to 100 lines before the binding line of stall_post
    valve_hold(held_line);
    load_case("stall_post");
    for (int i = 0; i < 11; i++) expect_counter[i] += counter_mem[i];
    for (int i = 0; i < n_track; i++) expect_track[expect_records + i] = track_mem[i];
    expect_records += n_track;
    configure_case();
    config_numbers();
    expect_p0 = case_p0;
    expect_words = n_valve;
    target = case_p0 - 20'd100;
    gap = target - held_line;
    if (gap[19] || gap > 20'd4000) begin
      fail($sformatf("drain at %05h cannot move ahead to %05h", held_line, target));
      finish_bench();
    end
    free_from = held_line;
    valve_take_words(int'(gap));
    if (valve_line != target) fail($sformatf("drain at %05h, expected %05h", valve_line, target));
    if (20'(stall_next - stall_first_skip + 20'd256) > 20'(valve_line - free_from))
      $display("NOTE the skipped lines were not all passed a lap later");
    if (track_mem[0][5:4] == 2'd1) begin
      d_p = track_mem[0][63:44] - target;
      if (d_p < 20'd2 || d_p > 20'd255) fail("stall_post's first booking would not book against the held drain");
    end
    if (n_lower < 2 || int'(lower_mem[1][95:64]) - int'(lower_mem[0][95:64]) < 64) begin
      fail("stall_post has no quiet cycles after its first lower");
      finish_bench();
    end

    // the first lower's reference rebinds the drain through a resync
    start_traffic();
    while (lo_next < 1) tick();
    while (cyc < lo_take_cycle[0] + 48) tick();
    if (lo_next > 1) fail("second stall_post lower taken before the drain resumed");
    predict_resync(target, case_p0, next_line, cleared);
    valve_resume_paced(1'b1, 1);
    wait_traffic_sent();
    tick(drain_cycles);
    check_valve_complete(case_p0 + 20'(n_valve) - 20'd1, "stall_post");
    valve_summary("stall");
    check_counters("stall");
    check_tracks("stall");
  endtask

  // Core reset: rst_n alone in mid-traffic of reset_pre, then reset_post
  task automatic run_core_reset();
    logic [31:0] a_data;
    logic [31:0] s_data;
    logic [31:0] value;
    logic [31:0] counters [0:10];
    int a_resp;
    int b_resp;
    int s_resp;
    int resp;
    int reset_cycle;
    int release_cycle;
    int bad;
    bit saw_in_reset;
    bit saw_sweep;
    int polls;

    load_case("reset_pre");
    expect_case_alone();
    wait_core_ready();
    check_identity(case_depth);
    configure_case();
    valve_paced(case_p0);
    expect_p0 = case_p0;
    expect_words = n_valve;
    start_traffic();
    while (lo_next < n_lower / 2) tick();

    // reset with a read in flight
    bad = 0;
    fork
      begin
        tick(3);
        rst_n <= 1'b0;
        reset_cycle = cyc;
        up_enable <= 1'b0;
        lo_enable <= 1'b0;
        valve_mode <= VALVE_OFF;
        tick(8);
        rst_n <= 1'b1;
        release_cycle = cyc;
      end
      axi_read(REG_FALL, a_data, a_resp);
    join
    $display("NOTE core reset from cycle %0d to %0d, read in flight answered %s at cycle %0d", reset_cycle,
             release_cycle, resp_name(a_resp), axi_answer_cycle);
    if (!(a_resp == RESP_OKAY && a_data == config_shadow[0]) && !(a_resp == RESP_SLVERR && a_data == 0)) begin
      bad++;
      fail($sformatf("read in flight at the core reset: %s with data %08h", resp_name(a_resp), a_data));
    end
    valve_check_on = 1'b0;
    valve_summary("reset_pre up to the core reset");
    read_reg(REG_PARAM, value);
    saw_sweep = value[8];
    summary("core_reset", bad, "read in flight at a core reset in mid-traffic");

    // configuration, counters and records start afresh
    shadow_reset();
    check_config("after core reset", 1'b1);
    read_counters(counters);
    bad = 0;
    for (int i = 0; i < 11; i++)
      if (counters[i] != 0) begin
        bad++;
        fail($sformatf("counter %03h is %0d after core reset", REG_COUNTERS + 12'(4 * i), counters[i]));
      end
    polls = 0;
    do begin
      read_reg(REG_PARAM, value);
      saw_sweep |= value[8];
      polls++;
    end while (value[8] && polls < 200);
    if (value[9]) begin
      bad++;
      fail("drain still bound after core reset");
    end
    for (int i = 0; i < 8; i++) begin
      logic [63:0] record;
      read_track(i * 37, record);
      if (record != 0) begin
        bad++;
        fail($sformatf("track entry %0d holds %016h after the reset sweep", i * 37, record));
      end
    end
    if (!saw_sweep) $display("NOTE the reset sweep was not seen running");
    summary("after_reset", bad, "counters zero, drain unbound, records swept");

    // STATUS through a reset without other accesses
    bad = 0;
    tick(3);
    rst_n <= 1'b0;
    fork
      begin
        tick(8);
        rst_n <= 1'b1;
      end
      begin
        saw_in_reset = 1'b0;
        polls = 0;
        do begin
          axi_read(REG_STATUS, s_data, s_resp);
          if (s_resp != RESP_OKAY) begin
            bad++;
            fail($sformatf("STATUS read around a core reset: %s", resp_name(s_resp)));
          end
          saw_in_reset |= s_data[0];
          polls++;
        end while ((s_data[0] || !saw_in_reset) && polls < 64);
      end
    join
    if (!saw_in_reset || s_data[0]) begin
      bad++;
      fail("STATUS did not show the core in reset and then out of it");
    end

    // a core write taken at the assertion and one in the first cycle after release are refused
    tick(3);
    fork
      begin
        rst_n <= 1'b0;
        tick(8);
        rst_n <= 1'b1;
      end
      axi_write(REG_EJECT_MASK, 32'h0000_1234, 4'hF, b_resp);
    join
    wait_core_ready();
    tick(3);
    rst_n <= 1'b0;
    tick(8);
    rst_n <= 1'b1;
    axi_write(REG_EJECT_MASK, 32'h0000_5678, 4'hF, resp);
    if (b_resp != RESP_SLVERR || resp != RESP_SLVERR) begin
      bad++;
      fail($sformatf("core writes at the assertion and at release: %s and %s", resp_name(b_resp),
                     resp_name(resp)));
    end
    polls = 0;
    do begin
      read_reg(REG_STATUS, value);
      polls++;
    end while (value[0] && polls < 64);
    axi_read(REG_EJECT_MASK, value, resp);
    if (resp != RESP_OKAY || value != reset_value(REG_EJECT_MASK)) begin
      bad++;
      fail($sformatf("first access once the core is seen: %s, EJECT_MASK %08h", resp_name(resp), value));
    end
    summary("release", bad, "STATUS through a reset, writes at assertion and release refused");
    wait_core_ready();

    // responses that wait for a late bready or rready, SLVERR in core reset and OKAY after it
    bad = 0;
    axi_response_wait = 3;
    tick(3);
    rst_n <= 1'b0;
    polls = 0;
    do begin
      read_reg(REG_STATUS, value);
      polls++;
    end while (!value[0] && polls < 64);
    axi_write(REG_EJECT_MASK, 32'h0000_4321, 4'hF, b_resp);
    axi_read(REG_ID, s_data, s_resp);
    if (b_resp != RESP_SLVERR || s_resp != RESP_SLVERR || s_data != 0) begin
      bad++;
      fail($sformatf("held responses in core reset: write %s, read %s with %08h", resp_name(b_resp),
                     resp_name(s_resp), s_data));
    end
    rst_n <= 1'b1;
    wait_core_ready();
    axi_write(REG_EJECT_MASK, 32'h0000_4321, 4'hF, b_resp);
    axi_read(REG_EJECT_MASK, value, s_resp);
    if (b_resp != RESP_OKAY || s_resp != RESP_OKAY || value != 32'h0000_4321) begin
      bad++;
      fail($sformatf("held responses after the reset: write %s, read %s with %08h", resp_name(b_resp),
                     resp_name(s_resp), value));
    end
    write_reg(REG_EJECT_MASK, reset_value(REG_EJECT_MASK));
    axi_response_wait = 0;
    summary("held_response", bad, "SLVERR and then OKAY held three axi_clk cycles before bready and rready");

    // reset_post from an empty block
    load_case("reset_post");
    expect_case_alone();
    valve_mismatches = 0;
    valve_checked = 0;
    valve_nonzero = 0;
    valve_late_takes = 0;
    run_case_body("reset_post", 1'b0);
  endtask

  // Bridge reset: axi_rst_n alone during traffic and accesses
  bit bridge_released;

  task automatic axi_reset_pulse(input int delay);
    bridge_released = 1'b0;
    fork
      begin
        tick(delay);
        axi_rst_n <= 1'b0;
        tick(8);
        axi_rst_n <= 1'b1;
        bridge_released = 1'b1;
      end
    join_none
  endtask

  task automatic after_bridge_reset(input string what, inout int bad);
    logic [31:0] value;
    int resp;
    int polls;
    wait (bridge_released);
    axi_read(REG_FALL, value, resp);
    if (!(resp == RESP_OKAY && value == config_shadow[0]) && !(resp == RESP_SLVERR && value == 0)) begin
      bad++;
      fail($sformatf("%s: read in the first cycle after release: %s, %08h", what, resp_name(resp), value));
    end
    polls = 0;
    do begin
      read_reg(REG_STATUS, value);
      polls++;
    end while (value[0] && polls < 64);
    if (value[0]) begin
      bad++;
      fail($sformatf("%s: the bridge does not see the core again", what));
    end
    axi_read(REG_FALL, value, resp);
    if (resp != RESP_OKAY || value != config_shadow[0]) begin
      bad++;
      fail($sformatf("%s: FALL reads %08h with %s", what, value, resp_name(resp)));
    end
  endtask

  task automatic run_axi_reset();
    logic [31:0] value;
    int resp;
    int bad;
    load_case("reset_pre");
    expect_case_alone();
    wait_core_ready();
    check_identity(case_depth);
    configure_case();
    valve_paced(case_p0);
    expect_p0 = case_p0;
    expect_words = n_valve;
    start_traffic();
    bad = 0;

    // a write in flight
    while (lo_next < n_lower / 3) begin
      axi_read(REG_WEIGHTS, value, resp);
      if (resp != RESP_OKAY || value != config_shadow[2]) fail("WEIGHTS read during traffic");
    end
    axi_reset_pulse(3);
    axi_write(REG_TRACK_INDEX, 32'h0000_0011, 4'hF, resp);
    $display("NOTE write hit by the bridge reset: %s", resp_name(resp));
    after_bridge_reset("bridge reset during a write", bad);

    // a read in flight
    while (lo_next < 2 * n_lower / 3) begin
      axi_read(REG_MATCH_LIMIT, value, resp);
      if (resp != RESP_OKAY || value != config_shadow[3]) fail("MATCH_LIMIT read during traffic");
    end
    axi_reset_pulse(2);
    axi_read(REG_BAR, value, resp);
    $display("NOTE read hit by the bridge reset: %s", resp_name(resp));
    after_bridge_reset("bridge reset during a read", bad);
    summary("axi_reset", bad, "two bridge resets during traffic");
    check_config("after bridge resets", 1'b0);

    wait_traffic_sent();
    tick(drain_cycles);
    check_valve_complete(case_p0 + 20'(n_valve) - 20'd1, case_name);
    valve_summary(case_name);
    check_counters(case_name);
    check_tracks(case_name);
  endtask

  // Reset at every cycle offset of an access
  task automatic offset_trial(input bit is_write, input int kind, input int offset, input logic [31:0] old_value,
                              input logic [31:0] new_value, inout int bad);
    int resp;
    int first_resp;
    int assert_cycle;
    int release_cycle;
    int first_start;
    int polls;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    string what;
    string kind_name;
    string access_name;
    case (kind)
      0: kind_name = "core";
      1: kind_name = "bridge";
      default: kind_name = "double";
    endcase
    access_name = "read";
    if (is_write) access_name = "write";
    what = $sformatf("%s reset at offset %0d of a %s", kind_name, offset, access_name);
    write_reg(REG_BAR, old_value);
    axi_taken_cycle = -1;
    axi_answer_cycle = -1;
    data = 32'h0;
    fork
      begin
        if (is_write) axi_write(REG_BAR, new_value, 4'hF, resp);
        else axi_read(REG_BAR, data, resp);
      end
      begin
        @(axi_started);
        tick(offset);
        assert_cycle = cyc;
        if (kind != 1) rst_n <= 1'b0;
        if (kind != 0) axi_rst_n <= 1'b0;
        tick(8);
        rst_n <= 1'b1;
        axi_rst_n <= 1'b1;
        release_cycle = cyc;
      end
    join

    // outcome of the access under test
    if (resp == RESP_HUNG) begin
      bad++;
    end else if (axi_answer_cycle >= 0 && axi_answer_cycle <= assert_cycle) begin
      if (resp != RESP_OKAY) begin
        bad++;
        fail($sformatf("%s: answered before the reset with %s", what, resp_name(resp)));
      end
    end else if (kind == 0) begin
      if (resp != RESP_OKAY && resp != RESP_SLVERR) begin
        bad++;
        fail($sformatf("%s: %s", what, resp_name(resp)));
      end
      if (axi_taken_cycle > assert_cycle && resp != RESP_SLVERR) begin
        bad++;
        fail($sformatf("%s: taken in core reset but answered %s", what, resp_name(resp)));
      end
    end else if (resp != RESP_ABANDONED) begin
      bad++;
      fail($sformatf("%s: %s although the bridge was reset", what, resp_name(resp)));
    end
    if (!is_write && resp == RESP_OKAY && data != old_value) begin
      bad++;
      fail($sformatf("%s: read returned %08h, register held %08h", what, data, old_value));
    end
    if (!is_write && resp == RESP_SLVERR && data != 0) begin
      bad++;
      fail($sformatf("%s: SLVERR with data %08h", what, data));
    end

    // an access right after release
    first_start = cyc;
    axi_read(REG_FALL, value, first_resp);
    first_start = axi_start_cycle;
    if (kind == 0 && first_start < release_cycle + 3) begin
      if (first_resp != RESP_SLVERR || value != 0) begin
        bad++;
        fail($sformatf("%s: core read right after release: %s, %08h", what, resp_name(first_resp), value));
      end
    end else if (!(first_resp == RESP_SLVERR && value == 0) && first_resp != RESP_OKAY) begin
      bad++;
      fail($sformatf("%s: read after release: %s", what, resp_name(first_resp)));
    end
    polls = 0;
    do begin
      read_reg(REG_STATUS, value);
      polls++;
    end while (value[0] && polls < 64);

    // the register changes only through a write that returned OKAY
    read_reg(REG_BAR, value);
    if (kind != 1) expected = reset_value(REG_BAR);
    else if (is_write && resp == RESP_OKAY) expected = new_value;
    else expected = old_value;
    if (value != expected && !(kind == 1 && is_write && resp == RESP_ABANDONED && value == new_value)) begin
      bad++;
      fail($sformatf("%s: BAR reads %08h, expected %08h", what, value, expected));
    end
    if (kind != 1) shadow_reset();
  endtask

  task automatic register_rules(inout int bad);
    logic [31:0] value;
    int resp;
    read_reg(12'h0F0, value);
    if (value != 0) begin
      bad++;
      fail($sformatf("unlisted address 0F0 reads %08h", value));
    end
    read_reg(12'hFFC, value);
    if (value != 0) begin
      bad++;
      fail($sformatf("unlisted address FFC reads %08h", value));
    end
    write_reg(12'h0F0, 32'hFFFF_FFFF);
    write_reg(REG_ID, 32'h0);
    write_reg(REG_COUNTERS, 32'h1234_5678);
    read_reg(REG_ID, value);
    if (value != ID_VALUE) begin
      bad++;
      fail("a write to ID changed it");
    end
    read_reg(REG_COUNTERS, value);
    if (value != 0) begin
      bad++;
      fail("a write to UPPER_COUNT changed it");
    end

    // byte strobes
    write_reg(REG_BAR, 32'h0000_0200);
    axi_write(REG_BAR, 32'hAABB_CCDD, 4'b0101, resp);
    read_reg(REG_BAR, value);
    if (resp != RESP_OKAY || value != 32'h00BB_02DD) begin
      bad++;
      fail($sformatf("BAR reads %08h after a write with strobes 0101", value));
    end
    axi_write(REG_BAR, 32'h1122_3344, 4'b1010, resp);
    read_reg(REG_BAR, value);
    if (resp != RESP_OKAY || value != 32'h11BB_33DD) begin
      bad++;
      fail($sformatf("BAR reads %08h after a write with strobes 1010", value));
    end
    axi_write(REG_BAR, 32'h0, 4'b0000, resp);
    read_reg(REG_BAR, value);
    if (resp != RESP_OKAY || value != 32'h11BB_33DD) begin
      bad++;
      fail($sformatf("BAR reads %08h after a write without strobes", value));
    end
    write_reg(REG_BAR, 32'h0000_0200);
  endtask

  // Every configuration field and TRACK_INDEX, written first with each bit
  // turned from its reset value and then with the reset value. All are read
  // back after each round, so a field that another write reaches also fails.
  function automatic logic [11:0] field_address(input int index);
    return index < 12 ? REG_FALL + 12'(4 * index) : REG_TRACK_INDEX;
  endfunction

  task automatic config_fields(inout int bad);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] written;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i <= 12; i++) begin
        address = field_address(i);
        write_reg(address, round == 0 ? ~reset_value(address) : reset_value(address));
      end
      for (int i = 0; i <= 12; i++) begin
        address = field_address(i);
        written = round == 0 ? ~reset_value(address) : reset_value(address);
        read_reg(address, value);
        if (value !== (written & field_mask(address))) begin
          bad++;
          fail($sformatf("register %03h reads %08h after writing %08h", address, value, written));
        end
      end
    end
  endtask

  // A write and a read offered together: the write goes first, and the read
  // is taken only after the write's response.
  task automatic write_read_together(inout int bad);
    bit aw_open;
    bit ar_open;
    bit aw_now;
    bit ar_now;
    bit b_now;
    bit r_now;
    bit b_done;
    bit r_done;
    int aw_tick;
    int ar_tick;
    int b_tick;
    int r_tick;
    int waited;
    logic [31:0] data;
    axi_busy = 1'b1;
    axi_tick();
    s_axi_awaddr <= REG_DRIFT;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= 32'h0000_0ABC;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    s_axi_araddr <= REG_DRIFT;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    aw_open = 1'b1;
    ar_open = 1'b1;
    aw_now = s_axi_awready === 1'b1;
    ar_now = s_axi_arready === 1'b1;
    b_now = 1'b0;
    r_now = 1'b0;
    b_done = 1'b0;
    r_done = 1'b0;
    aw_tick = aw_now ? cyc : -1;
    ar_tick = ar_now ? cyc : -1;
    b_tick = -1;
    r_tick = -1;
    data = 32'h0;
    waited = 0;
    while (!(b_done && r_done) && waited < AXI_TIMEOUT) begin
      axi_tick();
      waited++;
      if (aw_now) begin
        aw_open = 1'b0;
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
      end
      if (ar_now) begin
        ar_open = 1'b0;
        s_axi_arvalid <= 1'b0;
      end
      if (b_now) begin
        b_done = 1'b1;
        s_axi_bready <= 1'b0;
      end
      if (r_now) begin
        r_done = 1'b1;
        s_axi_rready <= 1'b0;
      end
      aw_now = aw_open && s_axi_awready === 1'b1;
      ar_now = ar_open && s_axi_arready === 1'b1;
      b_now = !b_done && !b_now && s_axi_bvalid === 1'b1;
      r_now = !r_done && !r_now && s_axi_rvalid === 1'b1;
      if (aw_now) aw_tick = cyc;
      if (ar_now) ar_tick = cyc;
      if (b_now) b_tick = cyc;
      if (r_now) begin
        r_tick = cyc;
        data = s_axi_rdata;
      end
    end
    axi_idle();
    axi_busy = 1'b0;
    if (!(b_done && r_done)) begin
      bad++;
      fail("write and read offered together do not both complete");
    end else if (!(aw_tick < ar_tick && b_tick < ar_tick) || data != 32'h0000_0ABC) begin
      bad++;
      fail($sformatf("write and read together: AW at %0d, B at %0d, AR at %0d, R at %0d, read %08h", aw_tick,
                     b_tick, ar_tick, r_tick, data));
    end
    write_reg(REG_DRIFT, 32'h0);
  endtask

  task automatic run_reset_offsets();
    int bad;
    int resp;
    int write_cycles;
    int read_cycles;
    int trials;
    logic [31:0] data;
    logic [31:0] old_value;
    wait_core_ready();
    bad = 0;
    register_rules(bad);
    config_fields(bad);
    write_read_together(bad);
    summary("registers", bad, "unlisted addresses, read-only writes, every field, strobes, write before read");

    // clean access lengths in clk cycles
    axi_write(REG_BAR, 32'h0000_0200, 4'hF, resp);
    write_cycles = cyc - axi_start_cycle;
    axi_read(REG_BAR, data, resp);
    read_cycles = cyc - axi_start_cycle;
    $display("NOTE clean write takes %0d cycles, read %0d", write_cycles, read_cycles);

    bad = 0;
    trials = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int is_write = 1; is_write >= 0; is_write--)
        for (int offset = 0; offset <= (is_write ? write_cycles : read_cycles); offset++) begin
          old_value = 32'h1357_0000 + 32'(trials);
          offset_trial(is_write[0], kind, offset, old_value, ~old_value, bad);
          trials++;
        end
    summary("offsets", bad, $sformatf("%0d accesses hit by a reset", trials));

    // a final reset, then a whole case
    tick(2);
    rst_n <= 1'b0;
    tick(8);
    rst_n <= 1'b1;
    shadow_reset();
    run_case("gaps", 1'b0);
  endtask

  // Record reads while the fit writes records at the full rate
  task automatic run_track_race();
    logic [31:0] count;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] record;
    int index;
    int reads;
    int fresh;
    int bad;
    bit found;
    load_case("workload");
    expect_case_alone();
    wait_core_ready();
    check_identity(case_depth);
    configure_case();
    valve_paced(case_p0);
    expect_p0 = case_p0;
    expect_words = n_valve;
    start_traffic();
    reads = 0;
    fresh = 0;
    bad = 0;
    while (lo_next < n_lower) begin
      read_reg(REG_TRACK_COUNT, count);
      index = (int'(count) + 16 + int'($urandom_range(0, 24))) % 256;
      write_reg(REG_TRACK_INDEX, 32'(index));
      read_reg(REG_TRACK_LO, low);
      read_reg(REG_TRACK_HI, high);
      record = {high, low};
      reads++;
      found = record == 64'h0 && int'(count) <= index;
      for (int w = index; w < n_track && !found; w += 256)
        if (track_mem[w] == record && w + 256 >= int'(count)) begin
          found = 1'b1;
          if (w >= int'(count)) fresh++;
        end
      if (!found) begin
        bad++;
        fail($sformatf("track entry %0d read as %016h, which no record of that entry was", index, record));
      end
    end
    summary("track_race", bad, $sformatf("%0d reads during traffic, %0d returned a record written after the count read",
                                          reads, fresh));
    wait_traffic_sent();
    tick(drain_cycles);
    check_valve_complete(case_p0 + 20'(n_valve) - 20'd1, "workload");
    valve_summary("workload");
    check_counters("workload");
    check_tracks("workload");
  endtask

  // Fit of one pair, from the formulas of the specification
  function automatic longint clamp(input longint value, input longint low, input longint high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic longint msb_index(input longint value);
    longint index;
    index = 0;
    for (int i = 0; i < 63; i++)
      if (value >> i > 1) index = i + 1;
    return index;
  endfunction

  function automatic longint magnitude(input longint value);
    return value < 0 ? -value : value;
  endfunction

  task automatic fit_pair(input logic [63:0] upper, input logic [63:0] lower, input logic [383:0] settings,
                          output logic [19:0] arr, output logic [15:0] xb, output logic [11:0] dt_bits,
                          output logic [9:0] cost, output logic [31:0] mask);
    longint t_u, t_l, x_u, x_l, a_u, a_l, o_u, o_l;
    longint fall_lines, drift, w_drift, w_time, w_area, bar_ratio, grav_k, len_k, thick, x0, scale;
    longint age, e, dterm, tterm, amax, shift, aterm, total;
    longint dt, dx, dth, r, vx, w, g, t2, xbv, ob, ph, f, len, wb, left, right, vfirst, vlast;
    t_u = longint'(upper[63:44]);
    x_u = longint'(upper[43:28]);
    a_u = longint'(upper[27:12]);
    o_u = longint'(upper[11:4]);
    t_l = longint'(lower[63:44]);
    x_l = longint'(lower[43:28]);
    a_l = longint'(lower[27:12]);
    o_l = longint'(lower[11:4]);
    fall_lines = longint'(settings[11:0]);
    drift = longint'($signed(settings[32 +: 16]));
    w_drift = longint'(settings[64 +: 6]);
    w_time = longint'(settings[72 +: 6]);
    w_area = longint'(settings[80 +: 6]);
    bar_ratio = longint'(settings[128 +: 16]);
    grav_k = longint'(settings[144 +: 16]);
    len_k = longint'(settings[160 +: 16]);
    thick = longint'(settings[176 +: 16]);
    x0 = longint'(settings[192 +: 16]);
    scale = longint'(settings[224 +: 16]);

    // cost
    age = (t_l - t_u) & 64'hF_FFFF;
    if (age >= 64'h8_0000) age -= 64'h10_0000;
    e = x_l - x_u - drift;
    dterm = magnitude(e) >> 4;
    if (dterm > 63) dterm = 63;
    tterm = magnitude(age - fall_lines);
    if (tterm > 63) tterm = 63;
    amax = a_l > a_u ? a_l : a_u;
    shift = msb_index(amax) - 4;
    if (shift < 0) shift = 0;
    aterm = magnitude(a_l - a_u) >> shift;
    if (aterm > 63) aterm = 63;
    total = ((w_drift * dterm) >> 2) + ((w_time * tterm) >> 2) + ((w_area * aterm) >> 2);
    cost = 10'(clamp(total, 0, 1023));

    // fit and extrapolation
    dt = (t_l - t_u) & 64'hF_FFFF;
    dx = x_l - x_u;
    dth = (o_l - o_u) & 255;
    if (dth >= 128) dth -= 256;
    r = 65536 / dt;
    vx = (dx * r) >>> 16;
    w = (dth * r) >>> 8;
    g = ((dt * dt) * grav_k) >>> 16;
    t2 = clamp(dt * bar_ratio - g, 0, 64'hF_FFFF);
    arr = 20'((t_l + ((t2 + 128) >>> 8)) & 64'hF_FFFF);
    xbv = clamp(x_l + ((vx * t2) >>> 8), 0, 65535);
    ob = (o_l + ((w * t2) >>> 16)) & 255;
    ph = ob & 127;
    if (ph > 64) ph = 128 - ph;
    f = 256 - ((ph * ph) >> 4);
    len = clamp((a_l * len_k) >> 8, 0, 65535);
    wb = clamp(((len * f) >> 8) + thick, 0, 65535);
    left = xbv - (wb >> 1);
    right = xbv + (wb >> 1);
    vfirst = (((left - x0) * scale) + 32768) >>> 16;
    vlast = (((right - x0) * scale) + 32768) >>> 16;
    mask = 32'h0;
    if (!(vlast < 0 || vfirst > 31))
      for (longint v = (vfirst < 0 ? 0 : vfirst); v <= (vlast > 31 ? 31 : vlast); v++) mask[v] = 1'b1;
    xb = 16'(xbv);
    dt_bits = 12'(dt);
  endtask

  function automatic logic [383:0] settings_now();
    logic [383:0] settings;
    for (int i = 0; i < 12; i++) settings[32 * i +: 32] = config_shadow[i];
    return settings;
  endfunction

  function automatic int signed20(input logic [19:0] value);
    return value[19] ? int'(value) - 32'h10_0000 : int'(value);
  endfunction

  function automatic logic [63:0] descriptor(input logic [19:0] t, input logic [15:0] x, input logic [15:0] a,
                                              input logic [7:0] o, input logic [3:0] c);
    return {t, x, a, o, c};
  endfunction

  task automatic add_extra_line(input logic [19:0] line, input logic [31:0] word);
    for (int i = 0; i < extra_lines; i++)
      if (extra_line[i] == line) begin
        extra_word[i] |= word;
        return;
      end
    if (extra_lines < MAX_LINES) begin
      extra_line[extra_lines] = line;
      extra_word[extra_lines] = word;
      extra_lines++;
    end
  endtask

  // Crafted traffic: pairs with a fall of exactly fall_lines and equal
  // descriptors, so each lower takes its own upper at cost zero.
  logic [63:0] pair_upper [0:15];
  logic [63:0] pair_lower [0:15];
  int pairs;
  logic [19:0] craft_p;

  task automatic pair(input logic [19:0] arrival, input logic [15:0] x, input logic [3:0] c);
    logic [19:0] fall;
    fall = 20'(config_shadow[0][11:0]);
    fit(descriptor(20'h1_0000 - fall, x, 16'h0300, 8'h00, c), descriptor(20'h1_0000, x, 16'h0300, 8'h00, c));
    pair_lower[pairs] = descriptor(arrival - (fit_arr - 20'h1_0000), x, 16'h0300, 8'h00, c);
    pair_upper[pairs] = descriptor(arrival - (fit_arr - 20'h1_0000) - fall, x, 16'h0300, 8'h00, c);
    pairs++;
  endtask

  task automatic send_uppers_of_pairs();
    for (int i = 0; i < pairs; i++) begin
      upper_mem[n_upper] = {32'h0, pair_upper[i]};
      n_upper++;
      expect_counter[C_UPPER]++;
    end
    while (up_next < n_upper) tick();
    tick(6);
  endtask

  task automatic send_lower(input logic [63:0] lower);
    lower_mem[n_lower] = {32'h0, lower};
    n_lower++;
    expect_counter[C_LOWER]++;
  endtask

  // Sends the lowers of the pairs and predicts their records against the held drain line
  task automatic send_lowers_of_pairs();
    logic [19:0] arr;
    logic [15:0] xb;
    logic [11:0] dt_bits;
    logic [9:0] cost;
    logic [31:0] mask;
    logic [19:0] d_ref;
    logic [19:0] d_p;
    logic [1:0] outcome;
    logic [3:0] c;
    for (int i = 0; i < pairs; i++) begin
      send_lower(pair_lower[i]);
      fit(pair_upper[i], pair_lower[i]);
      arr = fit_arr;
      xb = fit_xb;
      dt_bits = fit_dt;
      cost = fit_cost;
      mask = fit_mask;
      c = pair_lower[i][3:0];
      outcome = 2'd0;
      if (config_shadow[8][c] && mask != 0) begin
        d_ref = arr - (pair_lower[i][63:44] + 20'(bar_lead_now));
        d_p = arr - craft_p;
        if (signed20(d_ref) < 2 + resync_limit_now || signed20(d_p) < 2) outcome = 2'd2;
        else if (signed20(d_ref) > 255 || signed20(d_p) > 255) outcome = 2'd3;
        else outcome = 2'd1;
        expect_counter[outcome == 2'd1 ? C_BOOKED : outcome == 2'd2 ? C_LATE : C_HORIZON]++;
        if (outcome == 2'd1) add_extra_line(arr, mask);
      end
      expect_track[expect_records] = {arr, xb, dt_bits, cost, outcome, c};
      expect_records++;
      expect_counter[C_MATCHED]++;
      expect_counter[C_TRACK]++;
    end
    pairs = 0;
  endtask

  task automatic send_unmatched(input logic [19:0] t);
    send_lower(descriptor(t, 16'($urandom), 16'h0500, 8'($urandom), 4'($urandom)));
    expect_counter[C_UNMATCHED]++;
  endtask

  // Waits until every lower is taken and every record written
  task automatic settle();
    logic [31:0] count;
    int polls;
    while (lo_next < n_lower) tick();
    polls = 0;
    do begin
      read_reg(REG_TRACK_COUNT, count);
      polls++;
    end while (int'(count) < expect_records && polls < 100);
    tick(40);
  endtask

  task automatic craft_accept(input logic [19:0] newest_ref, input int count);
    logic [19:0] next_line;
    bit cleared;
    predict_resync(craft_p, newest_ref, next_line, cleared);
    valve_take_words(count);
    craft_p = valve_line;
  endtask

  localparam int IDLE_TEST = 400;
  int ahead_steps [0:3] = '{16, 17, 0, -1};

  task automatic run_collisions();
    logic [19:0] base;
    logic [19:0] last_ref;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] record;
    logic [63:0] expected;
    int depth;
    int bad;
    int old_seen;
    int new_seen;
    int first_new;
    bit backwards;
    wait_core_ready();
    block_depth(depth);
    check_identity(depth);
    write_reg(REG_BAR_LEAD, 32'h3);
    config_shadow[(REG_BAR_LEAD - REG_FALL) >> 2] = 32'h3;
    config_numbers();
    for (int i = 0; i < 11; i++) expect_counter[i] = 0;
    expect_records = 0;
    pause_loose = 1'b0;
    n_upper = 0;
    n_lower = 0;
    pairs = 0;
    expect_words = 0;
    extra_lines = 0;
    valve_check_on = 1'b1;
    valve_mode <= VALVE_HOLD;
    traffic_start <= 0;
    up_enable <= 1'b1;
    lo_enable <= 1'b1;
    tick(2);

    // binding on a lone lower, then the drain runs ahead of every reference
    base = 20'h0_1000;
    valve_line = base + 20'(bar_lead_now);
    send_unmatched(base);
    settle();
    read_reg(REG_PARAM, value);
    if (!value[9]) fail("drain not bound after the first lower");
    craft_p = valve_line;
    craft_accept(base + 20'(bar_lead_now), 120);

    // late at 0 and 1 line ahead, booked at 2, two bookings on one line
    pair(craft_p, 16'h0600, 4'd3);
    pair(craft_p + 20'd1, 16'h0A00, 4'd4);
    pair(craft_p + 20'd2, 16'h0E00, 4'd5);
    pair(craft_p + 20'd5, 16'h1400, 4'd6);
    pair(craft_p + 20'd5, 16'h1700, 4'd7);
    send_uppers_of_pairs();
    send_lowers_of_pairs();
    last_ref = craft_p - 20'd4;
    send_unmatched(last_ref);
    settle();
    craft_accept(last_ref + 20'(bar_lead_now), 12);

    // a booking 252 lines ahead, at calendar address F0, stays valid while
    // the drain sends the lines from address F4 up to it. A bar ratio of
    // 1638 puts the arrival 256 lines after the lower, so its reference
    // stays just behind the drain.
    valve_take_words(int'(8'hF4 - craft_p[7:0]));
    craft_p = valve_line;
    write_reg(REG_BAR, 32'd1638);
    config_shadow[(REG_BAR - REG_FALL) >> 2] = 32'd1638;
    pair(craft_p + 20'd252, 16'h0C80, 4'd14);
    last_ref = pair_lower[0][63:44];
    send_uppers_of_pairs();
    send_lowers_of_pairs();
    settle();
    craft_accept(last_ref + 20'(bar_lead_now), 256);
    write_reg(REG_BAR, reset_value(REG_BAR));
    config_shadow[(REG_BAR - REG_FALL) >> 2] = reset_value(REG_BAR);

    // booked at 255 lines ahead, past the horizon at 256, and two lines skipped by a forward resync
    pair(craft_p + 20'd100, 16'h0400, 4'd8);
    pair(craft_p + 20'd120, 16'h0900, 4'd9);
    pair(craft_p + 20'd255, 16'h1000, 4'd10);
    pair(craft_p + 20'd256, 16'h1800, 4'd11);
    last_ref = pair_lower[3][63:44];
    send_uppers_of_pairs();
    send_lowers_of_pairs();
    settle();
    base = craft_p;
    craft_accept(last_ref + 20'(bar_lead_now), 122);

    // a lap later: a stale skipped line is overwritten whole, the other reads zero
    pair(base + 20'd356, 16'h1300, 4'd12);
    send_uppers_of_pairs();
    send_lowers_of_pairs();
    last_ref = craft_p - 20'd4;
    send_unmatched(last_ref);
    settle();
    craft_accept(last_ref + 20'(bar_lead_now), 81);

    // a backward resync clears a booking
    pair(craft_p + 20'd30, 16'h0C00, 4'd13);
    last_ref = pair_lower[0][63:44];
    send_uppers_of_pairs();
    send_lowers_of_pairs();
    settle();
    craft_accept(last_ref + 20'(bar_lead_now), 88);

    // host reads of the entry that the next record goes to, at every offset
    bad = 0;
    old_seen = 0;
    new_seen = 0;
    first_new = -1;
    backwards = 1'b0;
    for (int offset = 0; offset < 40; offset++) begin
      write_reg(REG_TRACK_INDEX, 32'(expect_records % 256));
      pair(last_ref + 20'd170, 16'h0800 + 16'(offset * 32), 4'd0);
      send_uppers_of_pairs();
      last_ref = pair_lower[0][63:44];
      send_lowers_of_pairs();
      expected = expect_track[expect_records - 1];
      while (lo_next < n_lower) tick();
      tick(offset);
      read_reg(REG_TRACK_LO, low);
      read_reg(REG_TRACK_HI, high);
      record = {high, low};
      if (record == expected) begin
        new_seen++;
        if (first_new < 0) first_new = offset;
      end else if (record == 64'h0) begin
        old_seen++;
        if (first_new >= 0) backwards = 1'b1;
      end else begin
        bad++;
        fail($sformatf("record read at offset %0d is %016h, neither empty nor %016h", offset, record, expected));
      end
      settle();
    end
    if (backwards) begin
      bad++;
      fail("a later read returned the old entry after an earlier one returned the new record");
    end
    summary("track_write", bad, $sformatf("%0d reads returned the empty entry, %0d the new record, first at offset %0d",
                                          old_seen, new_seen, first_new));
    craft_accept(last_ref + 20'(bar_lead_now), 48);

    // references at the edges of the resync rule: ahead by the limit and by
    // one more, level, and one line behind
    foreach (ahead_steps[k]) begin
      last_ref = craft_p + 20'd1 - 20'(ahead_steps[k]) - 20'(bar_lead_now);
      send_unmatched(last_ref);
      settle();
      craft_accept(last_ref + 20'(bar_lead_now), 4);
    end

    // idle flush: an upper kept after 1.8 idle limits, one discarded after 3
    write_reg(REG_IDLE_LIMIT, 32'(IDLE_TEST));
    config_shadow[(REG_IDLE_LIMIT - REG_FALL) >> 2] = 32'(IDLE_TEST);
    for (int k = 0; k < 2; k++) begin
      send_unmatched(last_ref + 20'd100);
      while (lo_next < n_lower) tick();
      pair(last_ref + 20'd300, 16'h0A00, 4'd0);
      send_uppers_of_pairs();
      tick(k == 0 ? IDLE_TEST * 9 / 5 : IDLE_TEST * 3);
      if (k == 0) begin
        last_ref = pair_lower[0][63:44];
        send_lowers_of_pairs();
      end else begin
        last_ref = pair_lower[0][63:44];
        send_unmatched(last_ref);
        pairs = 0;
        expect_counter[C_FLUSHED]++;
      end
      settle();
    end
    craft_accept(last_ref + 20'(bar_lead_now), 8);

    if (valve_nonzero != 5) fail($sformatf("%0d non-zero valve words, the crafted bookings give 5", valve_nonzero));
    valve_summary("collisions");
    check_counters("collisions");
    check_tracks("collisions");
  endtask

  task automatic finish_bench();
    valve_mode <= VALVE_OFF;
    if (raw_errors == 0) summary("raw_bus", 0, $sformatf("%0d cycles", raw_checked));
    else summary("raw_bus", raw_errors, $sformatf("%0d of %0d cycles wrong", raw_errors, raw_checked));
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0 && throughput_ok) $display("FIGURE objects_per_kcycle %0d", throughput);
    tick(2);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic init_bench();
    cyc = 0;
    watchdog_cycles = 600000;
    errors = 0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    up_valid = 1'b0;
    up_data = '0;
    lo_valid = 1'b0;
    lo_data = '0;
    raw_in = '0;
    valve_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    up_enable = 1'b0;
    lo_enable = 1'b0;
    up_next = 0;
    lo_next = 0;
    up_take = 1'b0;
    lo_take = 1'b0;
    traffic_start = 0;
    lo_first_cycle = -1;
    lo_last_cycle = -1;
    n_upper = 0;
    n_lower = 0;
    raw_ticks = 0;
    raw_errors = 0;
    raw_checked = 0;
    raw_sent[0] = '0;
    raw_sent[1] = '0;
    valve_mode = VALVE_OFF;
    valve_started = 1'b0;
    valve_burst_left = 0;
    valve_burst_extra = 0;
    valve_due = 0;
    valve_quota = 0;
    valve_take = 1'b0;
    valve_taken_word = '0;
    valve_line = '0;
    valve_jump_armed = 1'b0;
    valve_jump_line = '0;
    valve_accepted = 0;
    valve_checked = 0;
    valve_nonzero = 0;
    valve_mismatches = 0;
    valve_late_takes = 0;
    valve_check_on = 1'b0;
    expect_p0 = '0;
    expect_words = 0;
    extra_lines = 0;
    core_seen_reset = 1'b0;
    up_hold_q = 1'b0;
    lo_hold_q = 1'b0;
    up_ready_q = 1'b0;
    lo_ready_q = 1'b0;
    valve_valid_q = 1'b0;
    core_release_cycle = 0;
    rst_n_q = 1'b0;
    lowers_since_reset = 0;
    axi_seen_reset = 1'b0;
    axi_writes_open = 0;
    axi_reads_open = 0;
    b_hold_q = 1'b0;
    r_hold_q = 1'b0;
    axi_busy = 1'b0;
    axi_response_wait = 0;
    throughput_ok = 1'b0;
    throughput = 0;
    expect_records = 0;
    pause_loose = 1'b0;
    shadow_reset();
  endtask

  initial begin : main
    string test;
    string burst_case;
    int seed;
    int depth;
    init_bench();
    if (!$value$plusargs("test=%s", test)) test = "basic";
    if (!$value$plusargs("case=%s", burst_case)) burst_case = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("NOTE test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
    power_up();

    // the burst case of the block's own depth unless one is named
    if (test == "burst" && burst_case == "") begin
      wait_core_ready();
      block_depth(depth);
      burst_case = $sformatf("burst_d%0d", depth);
    end

    case (test)
      "workload", "basic", "late_horizon", "burst", "wrap", "gaps":
        run_case(test == "burst" ? burst_case : test, test == "workload");
      "stall": run_stall();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "reset_offsets": run_reset_offsets();
      "track_race": run_track_race();
      "collisions": run_collisions();
      default: fail({"unknown test ", test});
    endcase
    finish_bench();
  end

endmodule
