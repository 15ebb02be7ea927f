diff -ru a/rtl/sitges_trp.sv b/rtl/sitges_trp.sv
--- a/rtl/sitges_trp.sv
+++ b/rtl/sitges_trp.sv
@@ -92,6 +92,7 @@
     logic [15:0] cfg_valve_x0;
     logic [15:0] cfg_valve_scale;
     logic [15:0] cfg_eject_mask;
+    logic [7:0]  cfg_min_width;
     logic [19:0] cfg_bar_lead;
     logic [11:0] cfg_resync_limit;
     logic [31:0] cfg_idle_limit;
@@ -363,6 +364,7 @@
         .cfg_eject_mask   (cfg_eject_mask),
         .cfg_bar_lead     (cfg_bar_lead),
         .cfg_resync_limit (cfg_resync_limit),
+        .cfg_min_width    (cfg_min_width),
         .bk_valid         (bk_valid),
         .bk_eject         (bk_eject),
         .bk_arr           (bk_arr),
@@ -528,6 +530,7 @@
         .cfg_bar_lead     (cfg_bar_lead),
         .cfg_resync_limit (cfg_resync_limit),
         .cfg_idle_limit   (cfg_idle_limit),
+        .cfg_min_width    (cfg_min_width),
         .ev_upper         (ev_upper),
         .ev_lower         (ev_lower),
         .ev_matched       (ev_matched),
diff -ru a/rtl/trp_fit.sv b/rtl/trp_fit.sv
--- a/rtl/trp_fit.sv
+++ b/rtl/trp_fit.sv
@@ -24,6 +24,7 @@
     input  logic [15:0] cfg_eject_mask,
     input  logic [19:0] cfg_bar_lead,
     input  logic [11:0] cfg_resync_limit,
+    input  logic [7:0]  cfg_min_width,
 
     output logic        bk_valid,
     output logic        bk_eject,
@@ -441,6 +442,7 @@
     logic [11:0]        s10_dt;
     logic [3:0]         s10_cl;
     logic [9:0]         s10_cost;
+    logic               s10_wide;
 
     assign edge_center = signed'({2'b00, s9_xb}) - signed'({2'b00, cfg_valve_x0});
     assign edge_half   = signed'({3'b000, s9_wb[15:1]});
@@ -455,6 +457,7 @@
         s10_dt          <= s9_dt;
         s10_cl          <= s9_cl;
         s10_cost        <= s9_cost;
+        s10_wide        <= (|s9_wb[15:12]) | (s9_wb[11:4] >= cfg_min_width);
     end
 
     // Stage 11: first and last valve, rounded half up
@@ -470,6 +473,7 @@
     logic [11:0]        s11_dt;
     logic [3:0]         s11_cl;
     logic [9:0]         s11_cost;
+    logic               s11_wide;
 
     assign first_product = s10_left * signed'({1'b0, cfg_valve_scale}) + 35'sd32768;
     assign last_product  = s10_right * signed'({1'b0, cfg_valve_scale}) + 35'sd32768;
@@ -484,6 +488,7 @@
         s11_dt          <= s10_dt;
         s11_cl          <= s10_cl;
         s11_cost        <= s10_cost;
+        s11_wide        <= s10_wide;
     end
 
     // Stage 12: valve mask and eject decision
@@ -499,7 +504,7 @@
                       : ((32'hFFFF_FFFF << mask_low) & (32'hFFFF_FFFF >> (5'd31 - mask_high)));
 
     always_ff @(posedge gclk) begin
-        bk_eject       <= cfg_eject_mask[s11_cl] & ~mask_empty;
+        bk_eject       <= cfg_eject_mask[s11_cl] & s11_wide & ~mask_empty;
         bk_mask        <= mask;
         bk_arr         <= s11_arr;
         bk_ref_late    <= s11_ref_late;
diff -ru a/rtl/trp_regs.sv b/rtl/trp_regs.sv
--- a/rtl/trp_regs.sv
+++ b/rtl/trp_regs.sv
@@ -36,6 +36,7 @@
     output logic [19:0] cfg_bar_lead,
     output logic [11:0] cfg_resync_limit,
     output logic [31:0] cfg_idle_limit,
+    output logic [7:0]  cfg_min_width,
 
     input  logic        ev_upper,
     input  logic        ev_lower,
@@ -79,6 +80,7 @@
     localparam logic [9:0] ADDR_TRACK_INDEX  = 10'h020;
     localparam logic [9:0] ADDR_TRACK_LO     = 10'h021;
     localparam logic [9:0] ADDR_TRACK_HI     = 10'h022;
+    localparam logic [9:0] ADDR_MIN_WIDTH    = 10'h01B;
 
     localparam int COUNTERS = 11;
 
@@ -87,11 +89,11 @@
 
     localparam logic [3:0] DEPTH_FIELD = WINDOW_DEPTH[3:0];
 
-    // Metal revision, set by TRP_METAL_REV for a build after a metal-only fix
+    // Metal revision, 1 for this fix and set by TRP_METAL_REV for a later one
 `ifdef TRP_METAL_REV
     localparam logic [3:0] METAL_REV = 4'(`TRP_METAL_REV);
 `else
-    localparam logic [3:0] METAL_REV = 4'd0;
+    localparam logic [3:0] METAL_REV = 4'd1;
 `endif
     logic [3:0] metal_rev;
 
@@ -111,6 +113,7 @@
     logic        fetch_end;
     logic        serve;
     logic        config_write;
+    logic        min_width_write;
     logic        config_clk;
     logic [31:0] read_word;
     logic [31:0] merged_word;
@@ -244,6 +247,9 @@
             ADDR_TRACK_HI: begin
                 read_word = track_hi;
             end
+            ADDR_MIN_WIDTH: begin
+                read_word[7:0] = cfg_min_width;
+            end
             default: begin
                 if ((req_addr >= ADDR_COUNTERS) && (req_addr < ADDR_COUNTERS + 10'(COUNTERS))) begin
                     read_word = counters[req_addr[3:0]];
@@ -345,6 +351,19 @@
         end
     end
 
+    // Minimum width for ejection. It was added by a metal-only fix, so its
+    // flops run on the free clock with a hold path rather than on the
+    // configuration bank's gated clock.
+    assign min_width_write = serve && req_write && (req_addr == ADDR_MIN_WIDTH) && req_wstrb[0];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            cfg_min_width <= 8'h00;
+        end else if (min_width_write) begin
+            cfg_min_width <= req_wdata[7:0];
+        end
+    end
+
     // Event counters, in register order from UPPER_COUNT
     assign counter_event[0]  = ev_upper;
     assign counter_event[1]  = ev_lower;
