diff -ruN a/rtl/top/rbs_ahb_slave.sv b/rtl/top/rbs_ahb_slave.sv
--- a/rtl/top/rbs_ahb_slave.sv
+++ b/rtl/top/rbs_ahb_slave.sv
@@ -71,6 +71,7 @@
   logic        is_commit;
   logic        is_corestat;
   logic        is_gain;
+  logic        is_satstat;
   logic        is_map;
   logic        is_lane;
   logic        lane_memory;
@@ -109,6 +110,7 @@
   assign is_commit   = (address == 14'h0002);
   assign is_corestat = (address == 14'h0003);
   assign is_gain     = (address[15:4] == 12'h001);
+  assign is_satstat  = (address == 14'h0008);
   assign is_map      = (address[15:10] == 6'b000100);
   assign is_lane     = address[15];
   assign lane_memory = address[12];
@@ -199,7 +201,7 @@
       decode_error = !write || commit_refused;
     end else if (is_corestat) begin
       decode_error = write;
-    end else if (is_gain) begin
+    end else if (is_gain || is_satstat) begin
       decode_error = 1'b0;
     end else if (is_lane) begin
       decode_error = bist_active && lane_memory;
diff -ruN a/rtl/top/rbs_beam_output.sv b/rtl/top/rbs_beam_output.sv
--- a/rtl/top/rbs_beam_output.sv
+++ b/rtl/top/rbs_beam_output.sv
@@ -24,7 +24,8 @@
   output logic [9:0]       out_i,
   output logic [9:0]       out_q,
   output logic             out_valid,
-  output logic             out_sof
+  output logic             out_sof,
+  output logic             out_saturated
 );
 
   localparam int PRODUCT_WIDTH = 28;
@@ -117,12 +118,17 @@
   // Rounding, saturation and output register
   // ==========================================================================
 
+  function automatic logic signed [PRODUCT_WIDTH-14:0] round_product(logic signed [PARTIAL_WIDTH-1:0] high,
+                                                                     logic signed [PARTIAL_WIDTH-1:0] low);
+    logic signed [PRODUCT_WIDTH-1:0] product;
+    product = (PRODUCT_WIDTH'(high) <<< 6) + PRODUCT_WIDTH'(low);
+    return (PRODUCT_WIDTH-13)'((product + PRODUCT_WIDTH'(4096)) >>> 13);
+  endfunction
+
   function automatic logic [9:0] round_saturate(logic signed [PARTIAL_WIDTH-1:0] high,
                                                  logic signed [PARTIAL_WIDTH-1:0] low);
-    logic signed [PRODUCT_WIDTH-1:0]  product;
     logic signed [PRODUCT_WIDTH-14:0] shifted;
-    product = (PRODUCT_WIDTH'(high) <<< 6) + PRODUCT_WIDTH'(low);
-    shifted = (PRODUCT_WIDTH-13)'((product + PRODUCT_WIDTH'(4096)) >>> 13);
+    shifted = round_product(high, low);
     if (shifted > 511) begin
       return 10'sd511;
     end else if (shifted < -512) begin
@@ -132,22 +138,43 @@
     end
   endfunction
 
+  function automatic logic clamped(logic signed [PARTIAL_WIDTH-1:0] high,
+                                   logic signed [PARTIAL_WIDTH-1:0] low);
+    logic signed [PRODUCT_WIDTH-14:0] shifted;
+    shifted = round_product(high, low);
+    return (shifted > 511) || (shifted < -512);
+  endfunction
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      out_valid <= 1'b0;
-      out_sof   <= 1'b0;
-      out_i     <= '0;
-      out_q     <= '0;
+      out_valid     <= 1'b0;
+      out_sof       <= 1'b0;
+      out_i         <= '0;
+      out_q         <= '0;
+      out_saturated <= 1'b0;
     end else if (product_valid && !bist_mode) begin
-      out_valid <= 1'b1;
-      out_sof   <= product_sof;
-      out_i     <= round_saturate(high_i, low_i);
-      out_q     <= round_saturate(high_q, low_q);
+      out_valid     <= 1'b1;
+      out_sof       <= product_sof;
+      out_i         <= round_saturate(high_i, low_i);
+      out_q         <= round_saturate(high_q, low_q);
+      out_saturated <= clamped(high_i, low_i) || clamped(high_q, low_q);
     end else begin
-      out_valid <= 1'b0;
-      out_sof   <= 1'b0;
-      out_i     <= '0;
-      out_q     <= '0;
+      out_valid     <= 1'b0;
+      out_sof       <= 1'b0;
+      out_i         <= '0;
+      out_q         <= '0;
+      out_saturated <= 1'b0;
+    end
+  end
+
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  always @(posedge clk) begin
+    if (rst_n) begin
+      assert (out_valid || !out_saturated)
+        else $error("saturation flag without a valid sample");
     end
   end
 
diff -ruN a/rtl/top/rbs_config_master.sv b/rtl/top/rbs_config_master.sv
--- a/rtl/top/rbs_config_master.sv
+++ b/rtl/top/rbs_config_master.sv
@@ -32,7 +32,8 @@
   output logic [3:0]        commit_page,
   input  logic [3:0]        lane_joined,
   input  logic [3:0]        lane_sof_error,
-  input  logic              frame_running
+  input  logic              frame_running,
+  input  logic [3:0]        beam_saturated
 );
 
   localparam logic [11:0] GAIN_RESET = 12'd256;
@@ -56,6 +57,9 @@
   logic        is_gain;
   logic [1:0]  gain_index;
   logic        gain_write;
+  logic        is_satstat;
+  logic        satstat_write;
+  logic [3:0]  satstat;
   logic        lane_refused;
 
   logic        local_answer;
@@ -91,6 +95,7 @@
   assign is_corestat = (address == 14'h0003);
   assign is_gain     = (address[13:2] == 12'h001);
   assign gain_index  = address[1:0];
+  assign is_satstat  = (address == 14'h0008);
 
   // Memories belong to the BIST engines while it runs.
   assign lane_refused = bist_mode && address[10];
@@ -113,15 +118,18 @@
       local_read_data = {23'd0, frame_running, lane_sof_error, lane_joined};
     end else if (is_gain) begin
       local_read_data = {20'd0, gain[gain_index]};
+    end else if (is_satstat) begin
+      local_read_data = {28'd0, satstat};
     end else begin
       local_error = 1'b1;
     end
   end
 
-  assign local_answer = (state == EXECUTE) && !is_lane;
-  assign gain_write   = local_answer && is_gain && write;
-  assign commit       = local_answer && is_commit && !local_error;
-  assign commit_page  = write_data[3:0];
+  assign local_answer  = (state == EXECUTE) && !is_lane;
+  assign gain_write    = local_answer && is_gain && write;
+  assign satstat_write = local_answer && is_satstat && write;
+  assign commit        = local_answer && is_commit && !local_error;
+  assign commit_page   = write_data[3:0];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -131,6 +139,22 @@
     end
   end
 
+  // A flag that arrives with a clear of its own bit wins, so that no
+  // saturation is lost between a read and the write that clears it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      satstat <= '0;
+    end else begin
+      for (int beam = 0; beam < 4; beam++) begin
+        if (beam_saturated[beam]) begin
+          satstat[beam] <= 1'b1;
+        end else if (satstat_write && write_data[beam]) begin
+          satstat[beam] <= 1'b0;
+        end
+      end
+    end
+  end
+
   // ==========================================================================
   // Access sequence
   // ==========================================================================
@@ -194,4 +218,28 @@
     end
   end
 
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  // The flags of the previous cycle only serve the check below.
+  logic [3:0] saturated_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated_seen <= '0;
+    end else begin
+      saturated_seen <= beam_saturated;
+    end
+  end
+
+  always @(posedge clk) begin
+    for (int beam = 0; beam < 4; beam++) begin
+      if (rst_n && saturated_seen[beam]) begin
+        assert (satstat[beam])
+          else $error("beam %0d: saturation lost from SATSTAT", beam);
+      end
+    end
+  end
+
 endmodule
diff -ruN a/rtl/top/rbs_top.sv b/rtl/top/rbs_top.sv
--- a/rtl/top/rbs_top.sv
+++ b/rtl/top/rbs_top.sv
@@ -105,6 +105,7 @@
   logic [3:0][9:0]        out_q;
   logic [3:0]             out_valid;
   logic [3:0]             out_sof;
+  logic [3:0]             out_saturated;
 
   logic [3:0][15:0]       lane_out_i;
   logic [3:0][15:0]       lane_out_q;
@@ -410,7 +411,8 @@
       .out_i          (out_i[b]),
       .out_q          (out_q[b]),
       .out_valid      (out_valid[b]),
-      .out_sof        (out_sof[b])
+      .out_sof        (out_sof[b]),
+      .out_saturated  (out_saturated[b])
     );
   end
 
@@ -548,7 +550,8 @@
     .commit_page        (commit_page),
     .lane_joined        (lane_joined),
     .lane_sof_error     (lane_sof_error),
-    .frame_running      (read_valid)
+    .frame_running      (read_valid),
+    .beam_saturated     (out_saturated)
   );
 
   // ==========================================================================
