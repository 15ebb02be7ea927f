--- a/design.json
+++ b/design.json
@@ -68,7 +68,7 @@
       "+test=axi_reset",
       "+test=reset_offsets",
       "+test=track_race",
-      "+test=collisions"
+      "+test=collisions +then=min_width"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/sitges_trp_tb.sv
+++ b/tb/sitges_trp_tb.sv
@@ -28,11 +28,19 @@
   localparam logic [11:0] REG_IDLE_LIMIT = 12'h03C;
   localparam logic [11:0] REG_COUNTERS = 12'h040;
   localparam logic [11:0] REG_TRACK_COUNT = 12'h068;
+  localparam logic [11:0] REG_MIN_WIDTH = 12'h06C;
   localparam logic [11:0] REG_TRACK_INDEX = 12'h080;
   localparam logic [11:0] REG_TRACK_LO = 12'h084;
   localparam logic [11:0] REG_TRACK_HI = 12'h088;
   localparam logic [31:0] ID_VALUE = 32'h5452_5031;
   localparam int CLAIM_LAG = 5;
+  // Metal revision that PARAM reports: 1 for this fix unless the design
+  // description names another
+`ifdef TRP_EXPECT_METAL_REV
+  localparam logic [3:0] METAL_REV = 4'(`TRP_EXPECT_METAL_REV);
+`else
+  localparam logic [3:0] METAL_REV = 4'd1;
+`endif
 
   // Counter positions in the counter block
   localparam int C_UPPER = 0;
@@ -257,9 +265,11 @@
     end
   endtask
 
+  string cases_dir;
+
   task automatic do_load_case(input string name);
     string dir;
-    dir = {"tests/cases/", name, "/"};
+    dir = {cases_dir, name, "/"};
     case_name = name;
     need_file({dir, "params.hex"});
     $readmemh({dir, "params.hex"}, params);
@@ -834,6 +844,7 @@
       REG_RESYNC_LIMIT: return 32'h0000_0FFF;
       REG_IDLE_LIMIT: return 32'hFFFF_FFFF;
       REG_TRACK_INDEX: return 32'h0000_00FF;
+      REG_MIN_WIDTH: return 32'h0000_00FF;
       default: return 32'h0;
     endcase
   endfunction
@@ -855,9 +866,11 @@
 
   // Configuration values that the bench believes are in the block
   logic [31:0] config_shadow [0:15];
+  logic [7:0] min_width_shadow;
 
   task automatic shadow_reset();
     for (int i = 0; i < 16; i++) config_shadow[i] = reset_value(REG_FALL + 12'(4 * i));
+    min_width_shadow = 8'h00;
   endtask
 
   task automatic do_check_config(input string when, input bit expect_reset);
@@ -880,6 +893,12 @@
       bad++;
       fail($sformatf("%s: TRACK_INDEX reads %08h after reset", when, value));
     end
+    read_reg(REG_MIN_WIDTH, value);
+    expected = expect_reset ? 32'h0 : 32'(min_width_shadow);
+    if (value !== expected) begin
+      bad++;
+      fail($sformatf("%s: MIN_WIDTH reads %08h, expected %08h", when, value, expected));
+    end
     summary("config", bad, when);
   endtask
 
@@ -894,6 +913,7 @@
       data = cfg_mem[2 * i + 1];
       write_reg(address, data);
       if (address >= REG_FALL && address <= REG_IDLE_LIMIT) config_shadow[(address - REG_FALL) >> 2] = data;
+      if (address == REG_MIN_WIDTH) min_width_shadow = data[7:0];
     end
     for (int i = 0; i < n_cfg; i++) begin
       address = cfg_mem[2 * i][11:0];
@@ -949,6 +969,10 @@
       bad++;
       fail("PARAM shows the drain bound before any traffic");
     end
+    if (value[15:12] != METAL_REV) begin
+      bad++;
+      fail($sformatf("PARAM metal revision is %0d, expected %0d", value[15:12], METAL_REV));
+    end
     summary("identity", bad, $sformatf("ID %08h, PARAM %08h", ID_VALUE, value));
   endtask
 
@@ -984,6 +1008,7 @@
   logic [11:0] fit_dt;
   logic [9:0] fit_cost;
   logic [31:0] fit_mask;
+  logic [15:0] fit_wb;
 
   initial begin : common_steps
     step = STEP_NONE;
@@ -1875,13 +1900,30 @@
       fail($sformatf("BAR reads %08h after a write without strobes", value));
     end
     write_reg(REG_BAR, 32'h0000_0200);
+
+    // MIN_WIDTH changes with strobe 0 alone
+    write_reg(REG_MIN_WIDTH, 32'h0000_00A5);
+    axi_write(REG_MIN_WIDTH, 32'h3C3C_3C3C, 4'b1110, resp);
+    read_reg(REG_MIN_WIDTH, value);
+    if (resp != RESP_OKAY || value != 32'h0000_00A5) begin
+      bad++;
+      fail($sformatf("MIN_WIDTH reads %08h after a write with strobes 1110", value));
+    end
+    axi_write(REG_MIN_WIDTH, 32'hFFFF_FF5A, 4'b0001, resp);
+    read_reg(REG_MIN_WIDTH, value);
+    if (resp != RESP_OKAY || value != 32'h0000_005A) begin
+      bad++;
+      fail($sformatf("MIN_WIDTH reads %08h after a write with strobes 0001", value));
+    end
+    write_reg(REG_MIN_WIDTH, 32'h0);
   endtask
 
-  // Every configuration field and TRACK_INDEX, written first with each bit
-  // turned from its reset value and then with the reset value. All are read
-  // back after each round, so a field that another write reaches also fails.
+  // Every configuration field, TRACK_INDEX and MIN_WIDTH, written first with
+  // each bit turned from its reset value and then with the reset value. All
+  // are read back after each round, so a field that another write reaches
+  // also fails.
   function automatic logic [11:0] field_address(input int index);
-    return index < 12 ? REG_FALL + 12'(4 * index) : REG_TRACK_INDEX;
+    return index < 12 ? REG_FALL + 12'(4 * index) : index == 12 ? REG_TRACK_INDEX : REG_MIN_WIDTH;
   endfunction
 
   task automatic config_fields(inout int bad);
@@ -1889,11 +1931,11 @@
     logic [31:0] value;
     logic [31:0] written;
     for (int round = 0; round < 2; round++) begin
-      for (int i = 0; i <= 12; i++) begin
+      for (int i = 0; i <= 13; i++) begin
         address = field_address(i);
         write_reg(address, round == 0 ? ~reset_value(address) : reset_value(address));
       end
-      for (int i = 0; i <= 12; i++) begin
+      for (int i = 0; i <= 13; i++) begin
         address = field_address(i);
         written = round == 0 ? ~reset_value(address) : reset_value(address);
         read_reg(address, value);
@@ -2173,6 +2215,7 @@
       for (longint v = (vfirst < 0 ? 0 : vfirst); v <= (vlast > 31 ? 31 : vlast); v++) mask[v] = 1'b1;
     xb = 16'(xbv);
     dt_bits = 12'(dt);
+    fit_wb = 16'(wb);
   endtask
 
   function automatic logic [383:0] settings_now();
@@ -2209,13 +2252,14 @@
   logic [63:0] pair_lower [0:15];
   int pairs;
   logic [19:0] craft_p;
+  logic [15:0] pair_area;
 
   task automatic pair(input logic [19:0] arrival, input logic [15:0] x, input logic [3:0] c);
     logic [19:0] fall;
     fall = 20'(config_shadow[0][11:0]);
-    fit(descriptor(20'h1_0000 - fall, x, 16'h0300, 8'h00, c), descriptor(20'h1_0000, x, 16'h0300, 8'h00, c));
-    pair_lower[pairs] = descriptor(arrival - (fit_arr - 20'h1_0000), x, 16'h0300, 8'h00, c);
-    pair_upper[pairs] = descriptor(arrival - (fit_arr - 20'h1_0000) - fall, x, 16'h0300, 8'h00, c);
+    fit(descriptor(20'h1_0000 - fall, x, pair_area, 8'h00, c), descriptor(20'h1_0000, x, pair_area, 8'h00, c));
+    pair_lower[pairs] = descriptor(arrival - (fit_arr - 20'h1_0000), x, pair_area, 8'h00, c);
+    pair_upper[pairs] = descriptor(arrival - (fit_arr - 20'h1_0000) - fall, x, pair_area, 8'h00, c);
     pairs++;
   endtask
 
@@ -2256,7 +2300,7 @@
       mask = fit_mask;
       c = pair_lower[i][3:0];
       outcome = 2'd0;
-      if (config_shadow[8][c] && mask != 0) begin
+      if (config_shadow[8][c] && mask != 0 && fit_wb >= {min_width_shadow, 4'h0}) begin
         d_ref = arr - (pair_lower[i][63:44] + 20'(bar_lead_now));
         d_p = arr - craft_p;
         if (signed20(d_ref) < 2 + resync_limit_now || signed20(d_p) < 2) outcome = 2'd2;
@@ -2481,6 +2525,181 @@
     check_tracks("collisions");
   endtask
 
+  // Minimum width for ejection
+  task automatic core_reset_pulse();
+    tick(2);
+    rst_n <= 1'b0;
+    tick(8);
+    rst_n <= 1'b1;
+    shadow_reset();
+  endtask
+
+  // MIN_WIDTH may change between objects only once the block is empty:
+  // every lower taken is counted as matched or unmatched and its record is
+  // written. An idle AXI port is not enough, because a lower object takes
+  // four cycles to the match and nine fit stages to the width compare.
+  task automatic wait_block_empty(input string what);
+    logic [31:0] lower;
+    logic [31:0] matched;
+    logic [31:0] unmatched;
+    logic [31:0] count;
+    bit empty;
+    int polls;
+    while (lo_next < n_lower) tick();
+    polls = 0;
+    do begin
+      read_reg(REG_COUNTERS + 12'(4 * C_LOWER), lower);
+      read_reg(REG_COUNTERS + 12'(4 * C_MATCHED), matched);
+      read_reg(REG_COUNTERS + 12'(4 * C_UNMATCHED), unmatched);
+      read_reg(REG_TRACK_COUNT, count);
+      empty = lower == expect_counter[C_LOWER] && lower == matched + unmatched && int'(count) == expect_records;
+      polls++;
+    end while (!empty && polls < 100);
+    if (!empty)
+      fail($sformatf("%s: block not empty, lower %0d matched %0d unmatched %0d records %0d of %0d", what, lower,
+                     matched, unmatched, count, expect_records));
+  endtask
+
+  task automatic set_min_width(input logic [7:0] value);
+    wait_block_empty($sformatf("MIN_WIDTH %0d", value));
+    write_reg(REG_MIN_WIDTH, 32'(value));
+    min_width_shadow = value;
+  endtask
+
+  task automatic set_width_config(input logic [31:0] value);
+    wait_block_empty("WIDTH");
+    write_reg(REG_WIDTH, value);
+    config_shadow[(REG_WIDTH - REG_FALL) >> 2] = value;
+  endtask
+
+  // A crafted pair of orientation 0 whose projected width is wb, which
+  // needs len_k 1.0 and thick at most wb. The bench's own rule must agree
+  // with the side of the bar that the step means to test.
+  task automatic width_pair(input logic [19:0] arrival, input logic [15:0] x, input logic [3:0] c,
+                            input logic [15:0] wb, input bit wide);
+    logic [15:0] thick;
+    thick = config_shadow[(REG_WIDTH - REG_FALL) >> 2][31:16];
+    if (config_shadow[(REG_WIDTH - REG_FALL) >> 2][15:0] != 16'h0100 || thick > wb) begin
+      fail($sformatf("WIDTH %08h cannot give wb %0d", config_shadow[(REG_WIDTH - REG_FALL) >> 2], wb));
+      return;
+    end
+    pair_area = wb == 16'hFFFF ? 16'hFFFF : wb - thick;
+    pair(arrival, x, c);
+    pair_area = 16'h0300;
+    if (fit_wb != wb) fail($sformatf("crafted pair has wb %0d, meant %0d", fit_wb, wb));
+    if ((fit_wb >= {min_width_shadow, 4'h0}) != wide)
+      fail($sformatf("wb %0d at MIN_WIDTH %0d is not on the side meant", fit_wb, min_width_shadow));
+  endtask
+
+  // Sends the step's pairs, then a lower whose reference stays just behind
+  // the held drain, and takes the words past the last arrival.
+  task automatic width_step(input string what, input int lines);
+    logic [19:0] last_ref;
+    int booked;
+    int nonzero;
+    booked = int'(expect_counter[C_BOOKED]);
+    nonzero = valve_nonzero;
+    send_uppers_of_pairs();
+    send_lowers_of_pairs();
+    last_ref = craft_p - 20'd4;
+    send_unmatched(last_ref);
+    settle();
+    craft_accept(last_ref + 20'(bar_lead_now), lines);
+    if (valve_nonzero - nonzero != int'(expect_counter[C_BOOKED]) - booked)
+      fail($sformatf("%s: %0d non-zero valve words for %0d bookings", what, valve_nonzero - nonzero,
+                     int'(expect_counter[C_BOOKED]) - booked));
+    check_counters(what);
+    check_tracks(what);
+  endtask
+
+  task automatic run_min_width();
+    logic [19:0] base;
+    logic [31:0] value;
+    int depth;
+    int first_nonzero;
+    wait_core_ready();
+    check_config("before the width steps", 1'b1);
+    block_depth(depth);
+    check_identity(depth);
+    write_reg(REG_BAR_LEAD, 32'h3);
+    config_shadow[(REG_BAR_LEAD - REG_FALL) >> 2] = 32'h3;
+    config_numbers();
+    for (int i = 0; i < 11; i++) expect_counter[i] = 0;
+    expect_records = 0;
+    pause_loose = 1'b0;
+    n_upper = 0;
+    n_lower = 0;
+    up_next = 0;
+    lo_next = 0;
+    pairs = 0;
+    expect_words = 0;
+    extra_lines = 0;
+    first_nonzero = valve_nonzero;
+    valve_check_on = 1'b1;
+    valve_mode <= VALVE_HOLD;
+    traffic_start <= 0;
+    up_enable <= 1'b1;
+    lo_enable <= 1'b1;
+    tick(2);
+
+    // binding on a lone lower, then the drain runs ahead of every reference
+    base = 20'h0_3000;
+    valve_line = base + 20'(bar_lead_now);
+    send_unmatched(base);
+    settle();
+    read_reg(REG_PARAM, value);
+    if (!value[9]) fail("drain not bound after the first lower");
+    craft_p = valve_line;
+    craft_accept(base + 20'(bar_lead_now), 120);
+
+    // 52 px is wb 832: equal ejects, a sixteenth or a pixel less does not
+    set_min_width(8'd52);
+    width_pair(craft_p + 20'd10, 16'h0800, 4'd1, 16'd832, 1'b1);
+    width_pair(craft_p + 20'd20, 16'h0C00, 4'd2, 16'd831, 1'b0);
+    width_pair(craft_p + 20'd30, 16'h1000, 4'd3, 16'd848, 1'b1);
+    width_pair(craft_p + 20'd40, 16'h1400, 4'd4, 16'd816, 1'b0);
+    width_pair(craft_p + 20'd50, 16'h1800, 4'd0, 16'd900, 1'b1);
+    width_step("MIN_WIDTH 52", 60);
+
+    // zero ejects every width, down to an object of no width at all
+    set_width_config(32'h0000_0100);
+    set_min_width(8'd0);
+    width_pair(craft_p + 20'd10, 16'h0800, 4'd5, 16'd0, 1'b1);
+    width_pair(craft_p + 20'd20, 16'h1000, 4'd6, 16'd15, 1'b1);
+    width_step("MIN_WIDTH 0", 30);
+
+    set_min_width(8'd1);
+    width_pair(craft_p + 20'd10, 16'h0800, 4'd7, 16'd15, 1'b0);
+    width_pair(craft_p + 20'd20, 16'h1000, 4'd8, 16'd16, 1'b1);
+    width_step("MIN_WIDTH 1", 30);
+    set_width_config(reset_value(REG_WIDTH));
+
+    // 255 px, with widths whose integer part has more than eight bits
+    set_min_width(8'd255);
+    width_pair(craft_p + 20'd10, 16'h0800, 4'd9, 16'd4080, 1'b1);
+    width_pair(craft_p + 20'd20, 16'h0C00, 4'd10, 16'd4079, 1'b0);
+    width_pair(craft_p + 20'd30, 16'h1000, 4'd11, 16'd4064, 1'b0);
+    width_pair(craft_p + 20'd40, 16'h1400, 4'd12, 16'd4096, 1'b1);
+    width_pair(craft_p + 20'd50, 16'h1800, 4'd13, 16'hFFFF, 1'b1);
+    width_step("MIN_WIDTH 255", 60);
+
+    // one width under two settings, changed with the block empty
+    set_min_width(8'd100);
+    width_pair(craft_p + 20'd10, 16'h0A00, 4'd14, 16'd1600, 1'b1);
+    width_step("MIN_WIDTH 100", 20);
+    set_min_width(8'd101);
+    width_pair(craft_p + 20'd10, 16'h0A00, 4'd14, 16'd1600, 1'b0);
+    width_step("MIN_WIDTH 101", 20);
+    set_min_width(8'd100);
+    width_pair(craft_p + 20'd10, 16'h0A00, 4'd15, 16'd1600, 1'b1);
+    width_step("MIN_WIDTH 100 again", 20);
+
+    check_config("after the width steps", 1'b0);
+    if (valve_nonzero - first_nonzero != 10)
+      fail($sformatf("%0d non-zero valve words, the width steps book 10", valve_nonzero - first_nonzero));
+    valve_summary("min_width");
+  endtask
+
   task automatic finish_bench();
     valve_mode <= VALVE_OFF;
     if (raw_errors == 0) summary("raw_bus", 0, $sformatf("%0d cycles", raw_checked));
@@ -2575,6 +2794,7 @@
     throughput = 0;
     expect_records = 0;
     pause_loose = 1'b0;
+    pair_area = 16'h0300;
     shadow_reset();
   endtask
 
@@ -2584,6 +2804,8 @@
     int seed;
     int depth;
     init_bench();
+    // This copy runs from the project root and reads the cases of its own folder
+    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "build/metal_fix/src/tests/cases/";
     if (!$value$plusargs("test=%s", test)) test = "basic";
     if (!$value$plusargs("case=%s", burst_case)) burst_case = "";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
@@ -2607,8 +2829,23 @@
       "reset_offsets": run_reset_offsets();
       "track_race": run_track_race();
       "collisions": run_collisions();
+      "min_width": run_min_width();
       default: fail({"unknown test ", test});
     endcase
+
+    // a second test in the same run, from a core reset
+    if ($value$plusargs("then=%s", test)) begin
+      $display("NOTE then test %s", test);
+      case (test)
+        "min_width": begin
+          // left non-zero, so that the reset must clear it
+          write_reg(REG_MIN_WIDTH, 32'h0000_005A);
+          core_reset_pulse();
+          run_min_width();
+        end
+        default: fail({"unknown test ", test});
+      endcase
+    end
     finish_bench();
   end
 
