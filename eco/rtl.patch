diff -ruN a/rtl/odc.sv b/rtl/odc.sv
--- a/rtl/odc.sv
+++ b/rtl/odc.sv
@@ -197,6 +197,7 @@
 
   // Counter events
   logic [COUNTERS-1:0]             count_event;
+  logic                            stale_forward;
 
   assign count_event[COUNT_FILLS] = fill_write;
 
@@ -447,7 +448,8 @@
     .rsp_pop           (rsp_pop),
     .count_hit         (count_event[COUNT_HITS]),
     .count_hop         (count_event[COUNT_HOPS]),
-    .count_fault       (count_event[COUNT_FAULTS])
+    .count_fault       (count_event[COUNT_FAULTS]),
+    .stale_forward     (stale_forward)
   );
 
   odc_chase u_chase (
@@ -525,6 +527,7 @@
     .ring_out_valid      (ring_out_valid),
     .ring_out_data       (ring_out_data),
     .count_event         (count_event),
+    .stale_forward       (stale_forward),
     .config_valid        (config_valid),
     .config_change       (config_change),
     .config_hop_limit    (config_hop_limit),
diff -ruN a/rtl/odc_ring.sv b/rtl/odc_ring.sv
--- a/rtl/odc_ring.sv
+++ b/rtl/odc_ring.sv
@@ -17,6 +17,7 @@
 
   // counter events in the clk domain
   input  logic [COUNTERS-1:0]            count_event,
+  input  logic                           stale_forward,
 
   // configuration in the clk domain
   output logic                           config_valid,
@@ -162,6 +163,42 @@
     end
   end
 
+  // Pass stale-forward events to the ring domain, one toggle at a time. An
+  // event that meets a toggle still in flight waits, so that two toggles
+  // never cancel before the ring side has sampled them.
+  logic stale_pending_q;
+  logic stale_toggle_q;
+  logic stale_toggle_seen;
+  logic stale_ack_q;
+  logic stale_ack_seen;
+  logic stale_send;
+
+  odc_sync u_stale_sync (
+    .clk (ring_clk),
+    .d   (stale_toggle_q),
+    .q   (stale_toggle_seen)
+  );
+
+  odc_sync u_stale_ack_sync (
+    .clk (clk),
+    .d   (stale_ack_q),
+    .q   (stale_ack_seen)
+  );
+
+  assign stale_send = (stale_forward | stale_pending_q) & (stale_ack_seen == stale_toggle_q);
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      stale_pending_q <= 1'b0;
+      stale_toggle_q <= 1'b0;
+    end else begin
+      stale_pending_q <= (stale_forward | stale_pending_q) & ~stale_send;
+      if (stale_send) begin
+        stale_toggle_q <= ~stale_toggle_q;
+      end
+    end
+  end
+
   // Ring node
   logic [7:0]  position;
   logic [1:0]  op;
@@ -265,6 +302,26 @@
     end
   end
 
+  // Hold the stale-forward bit, STATUS[1], until a write of 1 clears it. The
+  // acknowledgement follows the toggle in every cycle and has no reset, so
+  // that neither reset can leave the two apart. A toggle that a clk reset
+  // clears is not an event, so none is taken while the clk side is in reset.
+  logic stale_seen_q;
+  logic stale_clear;
+
+  assign stale_clear = write_here & (address == REGISTER_STATUS) & data[1];
+
+  always_ff @(posedge ring_clk) begin
+    stale_ack_q <= stale_toggle_seen;
+    if (!ring_reset_n) begin
+      stale_seen_q <= 1'b0;
+    end else if (stale_toggle_seen != stale_ack_q && !clk_reset_seen) begin
+      stale_seen_q <= 1'b1;
+    end else if (stale_clear) begin
+      stale_seen_q <= 1'b0;
+    end
+  end
+
   // Register reads
   logic applied;
 
@@ -282,6 +339,7 @@
       read_value[NODE_BITS-1:0] = stub_node_q;
     end else if (address == REGISTER_STATUS) begin
       read_value[0] = applied;
+      read_value[1] = stale_seen_q;
       read_value[7:4] = reset_number_q;
     end else if (address[5:3] == REGISTER_COUNTER_BASE[5:3]) begin
       read_value = copy_q[address[2:0]];
diff -ruN a/rtl/odc_select.sv b/rtl/odc_select.sv
--- a/rtl/odc_select.sv
+++ b/rtl/odc_select.sv
@@ -78,7 +78,10 @@
   // counter events
   output logic                             count_hit,
   output logic                             count_hop,
-  output logic                             count_fault
+  output logic                             count_fault,
+
+  // a lookup met a stale forwarding entry
+  output logic                             stale_forward
 );
 
   localparam int QUEUE_DEPTH = 7;
@@ -443,4 +446,15 @@
   assign count_fault = f_commit & f_lookup & (f_status_q >= STATUS_BOUNDS);
   assign count_hop = hop;
 
+  // Flag a lookup that met a stale forwarding entry, the only entry that
+  // holds the handle with neither a hit nor a forward. Register the flag
+  // here, because the ring node is at the far west end.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      stale_forward <= 1'b0;
+    end else begin
+      stale_forward <= miss & any_holds;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/odc_way.sv b/rtl/odc_way.sv
--- a/rtl/odc_way.sv
+++ b/rtl/odc_way.sv
@@ -39,17 +39,18 @@
   output logic [EPOCH_BITS-1:0]    epoch_q
 );
 
-  // The reserved bits of the words are never read, and the entry's epoch is
-  // read only by the stale-forward revision.
+  // The reserved bits of the words are never read
   /* verilator lint_off UNUSEDSIGNAL */
   logic [WORD_BITS-1:0]  tag_word;
   logic [WORD_BITS-1:0]  location_word;
   logic [WORD_BITS-1:0]  bounds_word;
-  logic [EPOCH_BITS-1:0] entry_epoch;
   /* verilator lint_on UNUSEDSIGNAL */
+  logic [EPOCH_BITS-1:0] entry_epoch;
+  logic [EPOCH_BITS-1:0] epoch_distance;
   logic                  masked;
   logic                  holds;
   logic                  forward;
+  logic                  stale;
   logic                  upper_below;
   logic                  upper_equal;
   logic                  lower_below;
@@ -72,14 +73,21 @@
   assign upper_equal = offset[OFFSET_BITS-1:OFFSET_BITS/2] == bounds_word[ADDRESS_BITS-1:ADDRESS_BITS/2];
   assign lower_below = offset[OFFSET_BITS/2-1:0] < bounds_word[ADDRESS_BITS/2-1:0];
 
-  // Decode the epoch for the stale-forward compare against epoch_q
-  assign entry_epoch = tag_word[WORD_BITS-1:TAG_EPOCH_LOW];
+  // Mark a forwarding entry stale when the migration epoch is 1 to 2048
+  // ahead of its own, modulo 4096. A fill pass, and a merged lookup's read of
+  // the way that its fill took, skip the check, because a stub fetched from
+  // memory is followed whatever its epoch. The epoch is taken from the read
+  // data, since only a fill pass uses fill data, and the fill data's select
+  // would put the access register's fan-out ahead of the compare.
+  assign entry_epoch = tag_read[WORD_BITS-1:TAG_EPOCH_LOW];
+  assign epoch_distance = entry_epoch - epoch_q;
+  assign stale = forward & epoch_distance[EPOCH_BITS-1] & ~fill_pass;
 
   // Register the way's results beside the way
   always_ff @(posedge clk) begin
     holds_q <= holds;
     hit_q <= holds & ~forward;
-    forward_q <= holds & forward;
+    forward_q <= holds & forward & ~stale;
     vacant_q <= read_valid & ~masked & ~tag_word[TAG_VALID];
     bounds_ok_q <= upper_below | (upper_equal & lower_below);
     rights_ok_q <= (mask & ~bounds_word[BOUNDS_RIGHTS_LOW+MASK_BITS-1:BOUNDS_RIGHTS_LOW]) == '0;
