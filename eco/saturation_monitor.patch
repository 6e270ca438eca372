diff --git a/design.json b/design.json
index fea313c..f967866 100644
--- a/design.json
+++ b/design.json
@@ -14,6 +14,7 @@
     "rtl/chest_reg_port.sv",
     "rtl/chest_weight_bank.sv",
     "rtl/chest_output.sv",
+    "rtl/chest_saturation.sv",
     "rtl/chest_phase_estimator.sv",
     "rtl/chest_rotation.sv",
     "rtl/chest_wiener.sv",
diff --git a/rtl/chest.sv b/rtl/chest.sv
index 96fd58c..ea31db9 100644
--- a/rtl/chest.sv
+++ b/rtl/chest.sv
@@ -169,6 +169,8 @@ module chest
   logic estimate_valid;
   logic estimate_last;
   logic estimate_layer;
+  logic estimate_saturated;
+  logic [17:0] saturated_count;
 
   // datapath values
   logic [LANES-1:0][1:0][31:0] filtered;
@@ -201,6 +203,8 @@ module chest
     .slot_start(slot_start),
     .framing_error(framing_error),
     .slot_busy(slot_busy),
+    .estimate_saturated(estimate_saturated),
+    .saturated_count(saturated_count),
     .commit_pending(commit_pending),
     .committed_dmrs0(committed_dmrs0),
     .committed_dmrs1(committed_dmrs1),
@@ -250,6 +254,19 @@ module chest
     .slot_finished(slot_finished)
   );
 
+  chest_saturation #(
+    .LANES(LANES)
+  ) u_saturation (
+    .clk(clk),
+    .reset(reset),
+    .estimate_valid(estimate_valid),
+    .estimate_data(estimate_data),
+    .estimate_last(estimate_last),
+    .estimate_layer(estimate_layer),
+    .saturated(estimate_saturated),
+    .saturated_count(saturated_count)
+  );
+
   chest_weight_bank u_weight_bank (
     .clk(clk),
     .reset(reset),
diff --git a/rtl/chest_reg_file.sv b/rtl/chest_reg_file.sv
index 16da9cb..a2e0c9d 100644
--- a/rtl/chest_reg_file.sv
+++ b/rtl/chest_reg_file.sv
@@ -20,6 +20,8 @@ module chest_reg_file
   input  logic slot_start,
   input  logic framing_error,
   input  logic slot_busy,
+  input  logic estimate_saturated,
+  input  logic [17:0] saturated_count,
   output logic commit_pending,
   output logic [3:0] committed_dmrs0,
   output logic [3:0] committed_dmrs1,
@@ -41,6 +43,7 @@ module chest_reg_file
   localparam logic [11:0] ADDRESS_SLOT_COUNT = 12'h012;
   localparam logic [11:0] ADDRESS_UNLOCK = 12'h013;
   localparam logic [11:0] ADDRESS_COMMIT = 12'h014;
+  localparam logic [11:0] ADDRESS_SAT_COUNT = 12'h015;
   localparam logic [11:0] ADDRESS_NEXT_DMRS = 12'h020;
   localparam logic [11:0] ADDRESS_NEXT_PTRS = 12'h021;
   localparam logic [11:0] ADDRESS_NEXT_SCRAMBLE = 12'h022;
@@ -63,6 +66,7 @@ module chest_reg_file
   logic framing_flag;
   logic weight_flag;
   logic commit_flag;
+  logic saturated_flag;
 
   logic write;
   logic status_write;
@@ -170,6 +174,7 @@ module chest_reg_file
       framing_flag <= 1'b0;
       weight_flag <= 1'b0;
       commit_flag <= 1'b0;
+      saturated_flag <= 1'b0;
       slot_count <= 16'd0;
     end else begin
       if (write & access_address == ADDRESS_UNLOCK) begin
@@ -178,12 +183,16 @@ module chest_reg_file
       framing_flag <= framing_error | (framing_flag & ~(status_write & access_write_data[0]));
       weight_flag <= weight_write_refused | (weight_flag & ~(status_write & access_write_data[1]));
       commit_flag <= commit_refused | (commit_flag & ~(status_write & access_write_data[2]));
+      saturated_flag <= estimate_saturated | (saturated_flag & ~(status_write & access_write_data[6]));
       if (slot_start) begin
         slot_count <= slot_count + 16'd1;
       end
     end
   end
 
+  // A saturated value wins over a write of 1 to bit 6 in the same cycle.
+  saturation_kept: assert property (@(posedge clk) disable iff (reset !== 1'b0) estimate_saturated |=> saturated_flag);
+
   // weight word
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -203,8 +212,9 @@ module chest_reg_file
     read_data = 32'd0;
     case (access_address)
       ADDRESS_CONTROL: read_data[0] = control_aligned;
-      ADDRESS_STATUS: read_data[5:0] = {slot_busy, commit_pending, locked, commit_flag, weight_flag, framing_flag};
+      ADDRESS_STATUS: read_data[6:0] = {saturated_flag, slot_busy, commit_pending, locked, commit_flag, weight_flag, framing_flag};
       ADDRESS_SLOT_COUNT: read_data[15:0] = slot_count;
+      ADDRESS_SAT_COUNT: read_data[17:0] = saturated_count;
       ADDRESS_NEXT_DMRS: read_data[11:0] = {next_dmrs1, 4'd0, next_dmrs0};
       ADDRESS_NEXT_PTRS: read_data[2:0] = next_ptrs_offset;
       ADDRESS_NEXT_SCRAMBLE: read_data[22:0] = {next_slot_number, next_nid};
diff --git a/rtl/chest_reg_port.sv b/rtl/chest_reg_port.sv
index a90a640..7d617f5 100644
--- a/rtl/chest_reg_port.sv
+++ b/rtl/chest_reg_port.sv
@@ -20,6 +20,8 @@ module chest_reg_port (
   input  logic slot_start,
   input  logic framing_error,
   input  logic slot_busy,
+  input  logic estimate_saturated,
+  input  logic [17:0] saturated_count,
   output logic commit_pending,
   output logic [3:0] committed_dmrs0,
   output logic [3:0] committed_dmrs1,
@@ -36,7 +38,7 @@ module chest_reg_port (
   input  logic weight_write_refused
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h43480001;
+  localparam logic [31:0] ID_VALUE = 32'h43480002;
 
   typedef enum logic [1:0] {
     PORT_IDLE,
@@ -125,7 +127,7 @@ module chest_reg_port (
   // registers served in the core domain
   always_comb begin
     case (hold_address)
-      12'h010, 12'h011, 12'h012, 12'h013, 12'h014: core_address = 1'b1;
+      12'h010, 12'h011, 12'h012, 12'h013, 12'h014, 12'h015: core_address = 1'b1;
       12'h020, 12'h021, 12'h022, 12'h023: core_address = 1'b1;
       12'h040, 12'h041, 12'h042: core_address = 1'b1;
       default: core_address = 1'b0;
@@ -284,6 +286,8 @@ module chest_reg_port (
     .slot_start(slot_start),
     .framing_error(framing_error),
     .slot_busy(slot_busy),
+    .estimate_saturated(estimate_saturated),
+    .saturated_count(saturated_count),
     .commit_pending(commit_pending),
     .committed_dmrs0(committed_dmrs0),
     .committed_dmrs1(committed_dmrs1),
diff --git a/rtl/chest_saturation.sv b/rtl/chest_saturation.sv
new file mode 100644
index 0000000..1156763
--- /dev/null
+++ b/rtl/chest_saturation.sv
@@ -0,0 +1,77 @@
+// Saturation monitor. An estimate value saturates in the rounding to 12 bits
+// when it is 32,760 or more, since 2047.5 already rounds to 2048. The flags of
+// each item are registered, counted into the slot's running sum, and the sum
+// is loaded into SAT_COUNT two cycles after the slot's last item is rounded.
+module chest_saturation #(
+  parameter int LANES = 2
+) (
+  input  logic clk,
+  input  logic reset,
+
+  input  logic estimate_valid,
+  input  logic [LANES*32-1:0] estimate_data,
+  input  logic estimate_last,
+  input  logic estimate_layer,
+
+  output logic saturated,
+  output logic [17:0] saturated_count
+);
+
+  localparam int VALUES = 2 * LANES;
+
+  logic [VALUES-1:0] value_saturated;
+  logic [VALUES-1:0] flags;
+  logic slot_end;
+  logic item_last;
+  logic [2:0] item_count;
+  logic [17:0] running_count;
+  logic [17:0] running_next;
+
+  // I and Q of each lane, 16 bits with 4 fraction bits
+  always_comb begin
+    for (int value = 0; value < VALUES; value++) begin
+      value_saturated[value] = ~estimate_data[16*value + 15] & (&estimate_data[16*value + 3 +: 12]);
+    end
+  end
+
+  // At one lane the slot ends with its layer-1 item.
+  if (LANES == 2) begin : g_last
+    assign item_last = estimate_last;
+  end else begin : g_last
+    assign item_last = estimate_last & estimate_layer;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      flags <= '0;
+      slot_end <= 1'b0;
+    end else begin
+      flags <= estimate_valid ? value_saturated : '0;
+      slot_end <= estimate_valid & item_last;
+    end
+  end
+
+  always_comb begin
+    item_count = '0;
+    for (int value = 0; value < VALUES; value++) begin
+      item_count = item_count + 3'(flags[value]);
+    end
+  end
+
+  assign running_next = running_count + 18'(item_count);
+  assign saturated = |flags;
+
+  // running sum and the last slot's count
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      running_count <= '0;
+      saturated_count <= '0;
+    end else if (slot_end) begin
+      running_count <= '0;
+      saturated_count <= running_next;
+    end else begin
+      running_count <= running_next;
+    end
+  end
+
+endmodule
