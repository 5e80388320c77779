--- a/rtl/almandine_iotlb.sv
+++ b/rtl/almandine_iotlb.sv
@@ -85,6 +85,31 @@
   // Chains are stitched in the netlist.
   assign scan_out = '0;
 
+  // SWEEP MISS
+  // A lookup's slot check reads the bank's slot copy in the cycle that ends at
+  // its e3 edge, and that copy equals the central table in every cycle. The bit
+  // is taken there and delayed to e4, beside the bank response register, so the
+  // port output register applies it to the same lookup. The two registers have
+  // no reset, because the core reset clears the synchronizer and every slot, so
+  // they are 0 two edges into it, and no response leaves during reset.
+  logic ring_sweep_miss;
+  logic sweep_miss;
+  logic slot_any_active;
+  logic sweep_miss_e3;
+  logic sweep_miss_e4;
+
+  sync_2ff #(.W(1)) u_sweep_miss_sync (
+    .clk(clk),
+    .rst(core_rst),
+    .d(ring_sweep_miss),
+    .q(sweep_miss)
+  );
+
+  always_ff @(posedge clk) begin
+    sweep_miss_e3 <= sweep_miss & slot_any_active;
+    sweep_miss_e4 <= sweep_miss_e3;
+  end
+
   // LOOKUP PORTS
   logic [3:0]       lk0_bank_request;
   logic [7:0]       lk0_set;
@@ -144,6 +169,7 @@
     .bank_rsp_status (bank_rsp_status),
     .bank_rsp_data   (bank_rsp_data),
     .bank_rsp_epoch  (bank_rsp_epoch),
+    .sweep_miss      (sweep_miss_e4),
     .rsp_valid       (lk0_rsp_valid),
     .rsp_status      (lk0_rsp_status),
     .rsp_tag         (lk0_rsp_tag),
@@ -179,6 +205,7 @@
     .bank_rsp_status (bank_rsp_status),
     .bank_rsp_data   (bank_rsp_data),
     .bank_rsp_epoch  (bank_rsp_epoch),
+    .sweep_miss      (sweep_miss_e4),
     .rsp_valid       (lk1_rsp_valid),
     .rsp_status      (lk1_rsp_status),
     .rsp_tag         (lk1_rsp_tag),
@@ -262,6 +289,7 @@
     .slot_activate_epoch (slot_activate_epoch),
     .slot_retire         (slot_retire),
     .slot_active         (slot_active),
+    .slot_any_active     (slot_any_active),
     .slot_allocated      (slot_allocated),
     .slot_desc           (slot_desc),
     .slot_epoch          (slot_epoch),
@@ -751,6 +779,7 @@
     .ring_out_ready    (ring_out_ready),
     .ring_out_data     (ring_out_data),
     .ring_count_enable (ring_count_enable),
+    .ring_sweep_miss   (ring_sweep_miss),
     .ring_req          (ring_req),
     .ring_req_clear    (ring_req_clear),
     .ring_req_index    (ring_req_index),
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -11,7 +11,8 @@
   output logic        access_error,
   output logic        access_core,    // served through the counter crossing
   output logic        access_clear,
-  output logic        count_enable
+  output logic        count_enable,
+  output logic        sweep_miss
 );
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
@@ -38,7 +39,7 @@
         read_data = scratch;
       end
       ADDRESS_CONTROL: begin
-        read_data = {31'd0, count_enable};
+        read_data = {30'd0, sweep_miss, count_enable};
       end
       ADDRESS_STATUS: begin
         read_data = {31'd0, core_in_reset};
@@ -64,12 +65,14 @@
     if (ring_rst) begin
       scratch <= 32'd0;
       count_enable <= 1'b1;
+      sweep_miss <= 1'b0;
     end else if (access_valid && access_write) begin
       if (access_address == ADDRESS_SCRATCH) begin
         scratch <= access_data;
       end
       if (access_address == ADDRESS_CONTROL) begin
         count_enable <= access_data[0];
+        sweep_miss <= access_data[1];
       end
     end
   end
--- a/rtl/lookup_port.sv
+++ b/rtl/lookup_port.sv
@@ -33,6 +33,7 @@
   input  logic [3:0][2:0]  bank_rsp_status,
   input  logic [3:0][44:0] bank_rsp_data,
   input  logic [3:0][31:0] bank_rsp_epoch,
+  input  logic             sweep_miss,        // checked with CONTROL.sweep_miss set and a slot active
 
   // RESPONSE PINS
   output logic             rsp_valid,
@@ -143,6 +144,7 @@
   logic [3:0]  rsp_select;
   logic        rsp_valid_q;
   logic [2:0]  status_any;
+  logic [2:0]  status_sent;
   logic [7:0]  tag_any;
   logic [44:0] data_any;
   logic [31:0] epoch_any;
@@ -161,6 +163,13 @@
     end
   end
 
+  // SWEEP MISS
+  // FAULT (010) is the only code with bit 1 set and bit 0 clear, so HIT,
+  // WALK_S1 and WALK_S2 leave as MISS and FAULT and MISS pass unchanged.
+  assign status_sent[0] = status_any[0] & ~sweep_miss;
+  assign status_sent[1] = status_any[1] & ~(sweep_miss & status_any[0]);
+  assign status_sent[2] = status_any[2] & ~sweep_miss;
+
   // OUTPUT REGISTER
   always_ff @(posedge clk)
     if (rst)
@@ -169,7 +178,7 @@
       rsp_valid_q <= |rsp_select;
 
   always_ff @(posedge clk) begin
-    rsp_status <= status_any;
+    rsp_status <= status_sent;
     rsp_tag <= tag_any;
     rsp_data <= data_any;
     rsp_epoch <= epoch_any;
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -9,6 +9,7 @@
   input  logic        ring_out_ready,
   output logic [31:0] ring_out_data,
   output logic        ring_count_enable,
+  output logic        ring_sweep_miss,
   output logic        ring_req,
   output logic        ring_req_clear,
   output logic [2:0]  ring_req_index,
@@ -116,7 +117,8 @@
     .access_error(access_error),
     .access_core(access_core),
     .access_clear(access_clear),
-    .count_enable(ring_count_enable)
+    .count_enable(ring_count_enable),
+    .sweep_miss(ring_sweep_miss)
   );
 
   // COUNTER CROSSING
--- a/rtl/sweep_ctrl.sv
+++ b/rtl/sweep_ctrl.sv
@@ -37,6 +37,7 @@
 
   // CENTRAL SLOT TABLE
   output logic [SLOTS-1:0]                  slot_active,
+  output logic                              slot_any_active,
   output logic [SLOTS-1:0]                  slot_allocated,
   output iotlb_pkg::slot_desc_t [SLOTS-1:0] slot_desc,
   output logic [SLOTS-1:0][31:0]            slot_epoch,
@@ -374,6 +375,7 @@
   assign slot_activate_desc = queue_desc;
   assign slot_activate_epoch = epoch_next;
   assign slot_active = active;
+  assign slot_any_active = |active;
   assign slot_allocated = allocated;
   assign epoch = epoch_q;
 
