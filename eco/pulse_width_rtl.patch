# trig_out pulse width: RTL change of the trg_eco2 level, applied with patch -p1 to a copy of rtl/
--- a/rtl/trg_ahb.sv
+++ b/rtl/trg_ahb.sv
@@ -66,7 +66,7 @@
 
     // address decode
     assign lane_mapped = (haddr[6:2] <= 5'd6) || ((haddr[6:2] >= 5'd16) && (haddr[6:2] < 5'(16 + NUM_TERMS)));
-    assign global_mapped = (haddr[10:2] <= 9'd11);
+    assign global_mapped = (haddr[10:2] <= 9'd12);
     assign reject = (hsize != 3'b010) || (haddr[1:0] != 2'b00) || !(haddr[11] ? lane_mapped : global_mapped);
 
     // hresetn enters as data too, so no transfer is taken while it is low
--- a/rtl/trg_readout.sv
+++ b/rtl/trg_readout.sv
@@ -3,6 +3,11 @@
     input  logic         rst_n,
     input  logic         test_enable,
     input  logic         trigger,
+    input  logic         arm_taken,
+    input  logic         cfg_write,
+    input  logic [11:2]  cfg_addr,
+    input  logic [3:0]   cfg_wdata,
+    output logic [3:0]   cfg_rdata,
     input  logic         drain_start,
     input  logic         drain_abort,
     output logic         drain_done,
@@ -21,6 +26,7 @@
     // stream keeps one beat per cycle and a stalled reader never overflows the buffer
     localparam int CREDITS = 8;
     localparam int RETURN_STAGES = 3;
+    localparam logic [9:0] TRIG_WIDTH_WORD = 10'h00c;
 
     logic        draining;
     logic        issue_stopped;
@@ -45,12 +51,44 @@
     logic        skid_pop;
     logic [63:0] arriving;
 
+    logic        width_write;
+    logic [3:0]  width_setting;
+    logic [3:0]  width_length;
+    logic [3:0]  pulse_remaining;
+
+    // pulse width, plain enable registers
+    assign width_write = cfg_write && (cfg_addr == TRIG_WIDTH_WORD);
+    assign cfg_rdata = (cfg_addr == TRIG_WIDTH_WORD) ? width_setting : 4'd0;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            width_setting <= '0;
+        end else if (width_write) begin
+            width_setting <= cfg_wdata;
+        end
+    end
+
+    // arm_taken follows the accepted ARM by one cycle, well before its first trigger
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            width_length <= '0;
+        end else if (arm_taken) begin
+            width_length <= width_setting;
+        end
+    end
+
     // output pin register
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             trig_out <= 1'b0;
+            pulse_remaining <= '0;
+        end else if (trigger) begin
+            trig_out <= 1'b1;
+            pulse_remaining <= width_length;
+        end else if (pulse_remaining != '0) begin
+            pulse_remaining <= pulse_remaining - 4'd1;
         end else begin
-            trig_out <= trigger;
+            trig_out <= 1'b0;
         end
     end
 
--- a/rtl/trg_top.sv
+++ b/rtl/trg_top.sv
@@ -40,6 +40,7 @@
     logic [31:0]             lane_rdata [16];
     logic [31:0]             combiner_rdata;
     logic [31:0]             sequencer_rdata;
+    logic [3:0]              readout_rdata;
 
     logic [15:0]             lane_valid;
     logic [16*NUM_TERMS-1:0] term_partial;
@@ -168,6 +169,11 @@
         .rst_n        (rst_n),
         .test_enable  (scan_en),
         .trigger      (trigger),
+        .arm_taken    (span_restart),
+        .cfg_write    (cfg_write),
+        .cfg_addr     (cfg_addr),
+        .cfg_wdata    (cfg_wdata[3:0]),
+        .cfg_rdata    (readout_rdata),
         .drain_start  (drain_start),
         .drain_abort  (drain_abort),
         .drain_done   (drain_done),
@@ -209,7 +215,7 @@
 
     // configuration read return
     always_comb begin
-        cfg_rdata = combiner_rdata | sequencer_rdata;
+        cfg_rdata = combiner_rdata | sequencer_rdata | {28'd0, readout_rdata};
         for (int k = 0; k < 16; k++) begin
             cfg_rdata = cfg_rdata | lane_rdata[k];
         end
