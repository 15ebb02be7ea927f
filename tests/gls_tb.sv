// Gate-level bench of the final netlist: port traces of short cases, with or without back-annotated delays
`timescale 1ns/1ps

module gls_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_PARAM = 12'h008;
  localparam logic [11:0] REG_FALL = 12'h010;
  localparam logic [11:0] REG_MATCH_LIMIT = 12'h01C;
  localparam logic [11:0] REG_COUNTERS = 12'h040;
  localparam logic [11:0] REG_TRACK_COUNT = 12'h068;
  localparam logic [11:0] REG_TRACK_INDEX = 12'h080;
  localparam logic [11:0] REG_TRACK_LO = 12'h084;
  localparam logic [11:0] REG_TRACK_HI = 12'h088;
  localparam int AXI_TIMEOUT = 64;
  localparam int MAX_OBJECTS = 8192;
  localparam int MAX_CFG = 64;

  // Ports
  //
  // Inputs get their first values in the case process at time zero. Test
  // controls and resets must not pulse there, because a zero-width reset
  // pulse clears the flops without delays and is swallowed with them.
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n;
  logic        axi_rst_n;
  logic        up_valid;
  logic [63:0] up_data;
  logic        lo_valid;
  logic [63:0] lo_data;
  logic [95:0] raw_in;
  logic        valve_ready;
  logic        s_axi_awvalid;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bready;
  logic        s_axi_arvalid;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rready;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;

  wire         up_ready;
  wire         lo_ready;
  wire [95:0]  raw_out;
  wire         valve_valid;
  wire [31:0]  valve_data;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire [7:0]   scan_out;

  sitges_trp dut (.*);

  // Settings
  string test_case;
  string trace_path;
  string case_dir;
  real period_ns;
  real guard_ns = 0.1;
  int traffic_cycles;
  int drain_cycles;
  int shifts;
  int max_cycles;
  int trace;
  bit shift_mode;

  task automatic read_settings();
    if (!$value$plusargs("case=%s", test_case)) test_case = "reset";
    if (!$value$plusargs("trace=%s", trace_path)) trace_path = "trace.txt";
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases/workload";
    if (!$value$plusargs("traffic_cycles=%d", traffic_cycles)) traffic_cycles = 1000;
    if (!$value$plusargs("drain_cycles=%d", drain_cycles)) drain_cycles = 200;
    if (!$value$plusargs("shifts=%d", shifts)) shifts = 1100;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 20000;
    shift_mode = test_case == "scan";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = shift_mode ? 40.0 : 6.5;
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $display("ERROR cannot write %s", trace_path);
      $finish;
    end
  endtask

  task automatic first_inputs();
    rst_n = shift_mode;
    axi_rst_n = shift_mode;
    scan_en = shift_mode;
    scan_mode = shift_mode;
    scan_in = '0;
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
  endtask

  // Clocks and output samples
  //
  // Rising edges of both clocks are aligned. In func axi_clk rises on every
  // other clk edge, in scan shift both run at the shift period. Outputs are
  // sampled a guard time before each rising edge of their clock, and every
  // input changes at a falling edge of clk, so the bench reacts on the same
  // cycles with and without delays. The first edge comes one period after
  // time zero, so that the netlist settles from X before any clock edge.
  int cycle = 0;
  int axi_cycle = 0;
  bit axi_edge_next;

  logic        seen_up_ready, seen_lo_ready, seen_valve_valid;
  logic [31:0] seen_valve_data;
  logic        seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid;
  logic [1:0]  seen_bresp, seen_rresp;
  logic [31:0] seen_rdata;

  task automatic sample();
    seen_up_ready = up_ready;
    seen_lo_ready = lo_ready;
    seen_valve_valid = valve_valid;
    seen_valve_data = valve_data;
    $fdisplay(trace, "c %0d %b %b %b %b %b %b", cycle, up_ready, lo_ready, valve_valid, valve_data,
              raw_out, scan_out[6:0]);
    if (axi_edge_next) begin
      seen_awready = s_axi_awready;
      seen_wready = s_axi_wready;
      seen_bvalid = s_axi_bvalid;
      seen_bresp = s_axi_bresp;
      seen_arready = s_axi_arready;
      seen_rvalid = s_axi_rvalid;
      seen_rdata = s_axi_rdata;
      seen_rresp = s_axi_rresp;
      $fdisplay(trace, "a %0d %b %b %b %b %b %b %b %b %b", axi_cycle, s_axi_awready, s_axi_wready,
                s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp,
                scan_out[7]);
      axi_cycle++;
    end
  endtask

  initial begin : clocks
    wait (period_ns > 0.0);
    #(period_ns);
    forever begin
      clk = 1'b1;
      axi_clk = shift_mode ? 1'b1 : cycle % 2 == 0;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (shift_mode) axi_clk = 1'b0;
      #(period_ns / 2.0 - guard_ns);
      axi_edge_next = shift_mode || cycle % 2 == 1;
      sample();
      #(guard_ns);
      cycle++;
      if (cycle > max_cycles) begin
        $display("ERROR no end after %0d cycles", cycle);
        $fclose(trace);
        $finish;
      end
    end
  end

  // Pattern source
  logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] scramble(input logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // Raw-line bus, running in every functional case
  //
  // The links read the same word for their idle data, so the word moves on
  // with a nonblocking write and every reader of one falling edge sees the
  // same value, whatever order the processes run in.
  always @(negedge clk)
    if (!shift_mode) begin
      raw_in <= {noise[31:0], noise};
      noise <= scramble(noise);
    end

  // AXI4-Lite master
  //
  // A step ends at the clk falling edge after an axi_clk rising edge, where
  // the outputs seen are those sampled just before that rising edge.
  task automatic axi_step();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp);
    int waited;
    axi_step();
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    resp = 2'bxx;
    waited = 0;
    do begin
      axi_step();
      waited++;
    end while (!(seen_awready === 1'b1 && seen_wready === 1'b1) && waited < AXI_TIMEOUT);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      $display("NOTE write %03h not taken at cycle %0d", address, cycle);
      return;
    end
    s_axi_bready <= 1'b1;
    waited = 0;
    do begin
      axi_step();
      waited++;
    end while (seen_bvalid !== 1'b1 && waited < AXI_TIMEOUT);
    s_axi_bready <= 1'b0;
    resp = seen_bresp;
    $display("NOTE write %03h %08h resp %b cycle %0d", address, data, resp, cycle);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    axi_step();
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    data = 'x;
    resp = 2'bxx;
    waited = 0;
    do begin
      axi_step();
      waited++;
    end while (seen_arready !== 1'b1 && waited < AXI_TIMEOUT);
    s_axi_arvalid <= 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      $display("NOTE read %03h not taken at cycle %0d", address, cycle);
      return;
    end
    s_axi_rready <= 1'b1;
    waited = 0;
    do begin
      axi_step();
      waited++;
    end while (seen_rvalid !== 1'b1 && waited < AXI_TIMEOUT);
    s_axi_rready <= 1'b0;
    data = seen_rdata;
    resp = seen_rresp;
    $display("NOTE read %03h %08h resp %b cycle %0d", address, data, resp, cycle);
  endtask

  logic [31:0] value;
  logic [1:0] resp;

  task automatic read_reg(input logic [11:0] address);
    axi_read(address, value, resp);
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    axi_write(address, data, resp);
  endtask

  task automatic wait_core_seen();
    int polls = 0;
    do begin
      read_reg(REG_STATUS);
      polls++;
    end while (value !== 32'h0 && polls < 16);
  endtask

  // Reset releases
  int release_cycle;

  task automatic reset_both(input int cycles);
    tick();
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    tick(cycles);
  endtask

  task automatic run_resets();
    // Core released alone, bridge later
    tick(10);
    rst_n <= 1'b1;
    $display("NOTE rst_n released alone at cycle %0d", cycle);
    tick(40);
    axi_rst_n <= 1'b1;
    $display("NOTE axi_rst_n released at cycle %0d", cycle);
    wait_core_seen();
    read_reg(REG_ID);
    read_reg(REG_PARAM);
    write_reg(REG_FALL, 32'h0003_0030);
    read_reg(REG_FALL);

    // Bridge released alone, core later
    reset_both(10);
    axi_rst_n <= 1'b1;
    $display("NOTE axi_rst_n released alone at cycle %0d", cycle);
    read_reg(REG_STATUS);
    read_reg(REG_ID);
    write_reg(REG_FALL, 32'h0004_0040);
    tick(20);
    rst_n <= 1'b1;
    $display("NOTE rst_n released at cycle %0d", cycle);
    wait_core_seen();
    read_reg(REG_ID);
    read_reg(REG_FALL);

    // Both together
    reset_both(10);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    $display("NOTE both released at cycle %0d", cycle);
    wait_core_seen();
    read_reg(REG_ID);
    read_reg(REG_PARAM);
    tick(20);
  endtask

  // Reset sweep: the track table and calendar are cleared before ingress is ready
  //
  // The ready flags seen at a falling edge were set by the rising edge one
  // cycle before it, so that edge is the one counted.
  int ready_cycle;

  always @(negedge clk)
    if (ready_cycle < 0 && seen_up_ready === 1'b1 && seen_lo_ready === 1'b1)
      ready_cycle = cycle - 1;

  task automatic wait_ready(input int limit);
    int waited = 0;
    while (ready_cycle < 0 && waited < limit) begin
      tick();
      waited++;
    end
    if (ready_cycle < 0)
      $display("READY none %0d cycles after the first edge with rst_n high", cycle - release_cycle);
    else
      $display("READY %0d cycles after the first edge with rst_n high", ready_cycle - release_cycle);
  endtask

  int track_probe [4] = '{0, 1, 128, 255};

  task automatic run_sweep();
    tick(10);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    release_cycle = cycle + 1;
    ready_cycle = -1;
    wait_core_seen();
    do read_reg(REG_PARAM); while (value[8] === 1'b1 && cycle - release_cycle < 400);
    wait_ready(100);
    read_reg(REG_PARAM);
    read_reg(REG_TRACK_COUNT);
    foreach (track_probe[i]) begin
      write_reg(REG_TRACK_INDEX, track_probe[i]);
      read_reg(REG_TRACK_LO);
      read_reg(REG_TRACK_HI);
    end
    for (int i = 0; i < 11; i++) read_reg(REG_COUNTERS + 12'(4 * i));
    tick(10);
  endtask

  // Workload slice
  logic [95:0] upper_mem [0:MAX_OBJECTS-1];
  logic [95:0] lower_mem [0:MAX_OBJECTS-1];
  logic [31:0] cfg_mem [0:2*MAX_CFG-1];
  logic [31:0] params [0:15];
  int upper_count, lower_count, cfg_count, line_cycles, valve_burst;
  bit traffic_on;
  int traffic_start;
  int up_next, lo_next;

  always @(negedge clk) begin : upper_link
    if (up_valid && seen_up_ready === 1'b1) up_next++;
    if (traffic_on && up_next < upper_count && int'(upper_mem[up_next][95:64]) < traffic_cycles
        && cycle - traffic_start >= int'(upper_mem[up_next][95:64])) begin
      up_valid <= 1'b1;
      up_data <= upper_mem[up_next][63:0];
    end else begin
      up_valid <= 1'b0;
      up_data <= ~noise;
    end
  end

  always @(negedge clk) begin : lower_link
    if (lo_valid && seen_lo_ready === 1'b1) lo_next++;
    if (traffic_on && lo_next < lower_count && int'(lower_mem[lo_next][95:64]) < traffic_cycles
        && cycle - traffic_start >= int'(lower_mem[lo_next][95:64])) begin
      lo_valid <= 1'b1;
      lo_data <= lower_mem[lo_next][63:0];
    end else begin
      lo_valid <= 1'b0;
      lo_data <= {noise[31:0], noise[63:32]};
    end
  end

  // Valve driver: a burst once the drain binds, then one word a line
  bit valve_started;
  int valve_burst_left, valve_due, valve_taken;

  always @(negedge clk) begin : valve_driver
    logic ready;
    if (valve_ready && seen_valve_valid === 1'b1) begin
      valve_taken++;
      if (valve_burst_left > 0) begin
        valve_burst_left--;
        if (valve_burst_left == 0) valve_due = cycle + line_cycles;
      end else begin
        valve_due = valve_due + line_cycles;
      end
    end
    if (traffic_on && !valve_started && seen_valve_valid === 1'b1) begin
      valve_started = 1'b1;
      valve_burst_left = valve_burst;
      valve_due = cycle;
    end
    ready = valve_started && (valve_burst_left > 0 || cycle >= valve_due);
    valve_ready <= ready;
  end

  task automatic load_workload();
    $readmemh({case_dir, "/params.hex"}, params);
    cfg_count = params[0];
    upper_count = params[1];
    lower_count = params[2];
    line_cycles = params[5];
    valve_burst = params[6];
    if (cfg_count > MAX_CFG || upper_count > MAX_OBJECTS || lower_count > MAX_OBJECTS || line_cycles < 1) begin
      $display("ERROR case %s: parameters out of range", case_dir);
      $finish;
    end
    $readmemh({case_dir, "/cfg.hex"}, cfg_mem);
    $readmemh({case_dir, "/upper.hex"}, upper_mem);
    $readmemh({case_dir, "/lower.hex"}, lower_mem);
  endtask

  task automatic run_workload();
    int reads = 0;
    load_workload();
    tick(10);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    release_cycle = cycle + 1;
    ready_cycle = -1;
    wait_core_seen();
    for (int i = 0; i < cfg_count; i++) write_reg(cfg_mem[2 * i][11:0], cfg_mem[2 * i + 1]);
    wait_ready(400);

    // Traffic with register reads, track records and a rewritten limit
    tick();
    traffic_start = cycle;
    traffic_on = 1'b1;
    $display("NOTE traffic from cycle %0d for %0d cycles", traffic_start, traffic_cycles);
    while (cycle - traffic_start < traffic_cycles + drain_cycles) begin
      read_reg(REG_COUNTERS + 12'(4 * (reads % 11)));
      if (reads % 8 == 3) begin
        write_reg(REG_TRACK_INDEX, 32'(reads));
        read_reg(REG_TRACK_LO);
        read_reg(REG_TRACK_HI);
      end
      if (reads % 16 == 9) write_reg(REG_MATCH_LIMIT, cfg_mem[7]);
      reads++;
    end
    for (int i = 0; i < 11; i++) read_reg(REG_COUNTERS + 12'(4 * i));
    $display("NOTE sent %0d uppers, %0d lowers, %0d valve words taken", up_next, lo_next, valve_taken);
  endtask

  // Scan shift through all chains
  task automatic run_scan();
    logic [63:0] pattern = 64'h0123_4567_89AB_CDEF;
    tick();
    for (int i = 0; i < shifts; i++) begin
      pattern = scramble(pattern);
      scan_in <= pattern[7:0];
      $fdisplay(trace, "s %0d %b", i, pattern[7:0]);
      tick();
    end
  endtask

  // Case
  initial begin
    read_settings();
    first_inputs();
    case (test_case)
      "reset": run_resets();
      "sweep": run_sweep();
      "workload": run_workload();
      "scan": run_scan();
      default: begin
        $display("ERROR unknown case %s", test_case);
        $finish;
      end
    endcase
    @(posedge clk);
    #(period_ns - guard_ns / 2.0);
    $display("DONE case %s, %0d cycles", test_case, cycle);
    $fclose(trace);
    $finish;
  end

endmodule
