diff --git a/rtl/palermo_peq.sv b/rtl/palermo_peq.sv
index 12abfc2..c6c1eed 100644
--- a/rtl/palermo_peq.sv
+++ b/rtl/palermo_peq.sv
@@ -180,6 +180,7 @@ module palermo_peq #(
 
   // CONFIGURATION REGISTERS
   logic        pulse_lost;
+  logic        gate_clipped;
   logic [1:0]  bank_in_use;
   logic [3:0]  seed_valid;
   logic [1:0]  last_solved;
@@ -208,6 +209,7 @@ module palermo_peq #(
     .open_valid     (open_valid),
     .pulse_dropped  (pulse_dropped),
     .pulse_lost     (pulse_lost),
+    .gate_clipped   (gate_clipped),
     .window_owned   (window_owned),
     .line_owned     (line_owned),
     .bank_in_use    (bank_in_use),
@@ -479,6 +481,7 @@ module palermo_peq #(
     .gate_valid    (equalized_valid),
     .gate_data     (equalized_data),
     .gate_ready    (equalized_ready),
+    .gate_clipped  (gate_clipped),
     .mac_issue     (equalizer_mac_issue),
     .mac_first     (equalizer_mac_first),
     .mac_last      (equalizer_mac_last),
diff --git a/rtl/peq_config_regs.sv b/rtl/peq_config_regs.sv
index e5d3203..cc5a511 100644
--- a/rtl/peq_config_regs.sv
+++ b/rtl/peq_config_regs.sv
@@ -15,6 +15,7 @@ module peq_config_regs #(
   input  logic        open_valid,
   input  logic        pulse_dropped,
   input  logic        pulse_lost,
+  input  logic        gate_clipped,
 
   // STATUS SOURCES
   input  logic [1:0]  window_owned,
@@ -63,6 +64,7 @@ module peq_config_regs #(
   localparam logic [7:0] ADDR_LOST = 8'h0c;
   localparam logic [7:0] ADDR_REFUSED = 8'h0d;
   localparam logic [7:0] ADDR_LANES = 8'h0e;
+  localparam logic [7:0] ADDR_SATURATED = 8'h0f;
 
   logic [1:0]  op;
   logic [7:0]  address;
@@ -79,6 +81,7 @@ module peq_config_regs #(
   logic [15:0] dropped;
   logic [15:0] lost;
   logic [15:0] refused;
+  logic [15:0] saturated;
   logic [15:0] status;
   logic [15:0] read_value;
 
@@ -161,6 +164,7 @@ module peq_config_regs #(
       dropped <= 16'd0;
       lost <= 16'd0;
       refused <= 16'd0;
+      saturated <= 16'd0;
       config_refused <= 1'b0;
     end else begin
       config_refused <= refuse;
@@ -176,6 +180,9 @@ module peq_config_regs #(
       if (refuse && refused != 16'hffff) begin
         refused <= refused + 16'd1;
       end
+      if (gate_clipped && saturated != 16'hffff) begin
+        saturated <= saturated + 16'd1;
+      end
     end
   end
 
@@ -198,6 +205,7 @@ module peq_config_regs #(
       ADDR_LOST: read_value = lost;
       ADDR_REFUSED: read_value = refused;
       ADDR_LANES: read_value = {PASS_CYCLES, 6'd0, 2'(LANES)};
+      ADDR_SATURATED: read_value = saturated;
       default: read_value = 16'd0;
     endcase
   end
diff --git a/rtl/peq_equalizer.sv b/rtl/peq_equalizer.sv
index d29bfa6..791133a 100644
--- a/rtl/peq_equalizer.sv
+++ b/rtl/peq_equalizer.sv
@@ -27,6 +27,7 @@ module peq_equalizer #(
   output logic                gate_valid,
   output logic [31:0]         gate_data,
   input  logic                gate_ready,
+  output logic                gate_clipped,
 
   output logic                mac_issue,
   output logic                mac_first,
@@ -46,6 +47,10 @@ module peq_equalizer #(
     FINISH
   } state_t;
 
+  function automatic logic full_scale(input logic [15:0] value);
+    return value == 16'h7fff || value == 16'h8000;
+  endfunction
+
   // rnd(value, 14) then sat16
   function automatic logic [15:0] round_sum(input logic signed [37:0] value);
     logic signed [38:0] biased;
@@ -336,6 +341,10 @@ module peq_equalizer #(
   assign gate_valid = result_count != 2'd0;
   assign gate_data = result_fifo[result_head];
 
+  // Full scale is read from the queued result, not from the MAC sum, to keep
+  // the rounding path free of extra load.
+  assign gate_clipped = gate_taken && (full_scale(gate_data[31:16]) || full_scale(gate_data[15:0]));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       result_fifo[0] <= '0;
