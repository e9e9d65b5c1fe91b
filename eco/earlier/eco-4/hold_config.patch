diff -ruN a/rtl/tpa_credit_link.sv b/rtl/tpa_credit_link.sv
--- a/rtl/tpa_credit_link.sv
+++ b/rtl/tpa_credit_link.sv
@@ -4,6 +4,8 @@
 // and the rest waits in the pending count. Transmit credits arrive as the USB4 port's Gray counter
 // and are added to the held count, which is compared with the segments of the head packet.
 // The controller's L1 request is answered once the enter-L1 link-state packet is committed.
+// After a core reset no credit is granted or spent, and no L1 request is taken, until the core
+// holds the ring's configuration.
 module tpa_credit_link
   import tpa_pkg::*;
 (
@@ -41,6 +43,7 @@
   input  logic       rx_hec_error,
   input  logic       tx_idle,
   input  logic       cfg_l1_enable,
+  input  logic       cfg_loaded,
 
   // status
   output logic       local_l1,
@@ -108,7 +111,7 @@
       tx_credit_lsp_ok <= 1'b0;
     end else begin
       tx_credits <= tx_credits_next;
-      tx_credit_ok <= head_valid && tx_credits_next >= 7'(head_segments);
+      tx_credit_ok <= cfg_loaded && head_valid && tx_credits_next >= 7'(head_segments);
       tx_credit_lsp_ok <= tx_credits_next != 7'd0;
     end
   end
@@ -134,7 +137,7 @@
   // rx_slots_free already counts a slot freed in the last cycle of the reset.
   assign pending_base = regrant ? rx_slots_free : pending;
   assign returned = rx_slot_free | rx_credit_return;
-  assign grant_step_next = returned | (pending_base != 7'd0);
+  assign grant_step_next = cfg_loaded && (returned || pending_base != 7'd0);
 
   always_comb begin
     if (returned) begin
@@ -153,7 +156,7 @@
       pending <= '0;
       grant_step <= 1'b0;
     end else begin
-      regrant <= 1'b0;
+      regrant <= !cfg_loaded;
       pending <= pending_next;
       grant_step <= grant_step_next;
     end
@@ -215,7 +218,7 @@
     link_state_next = link_state;
     case (link_state)
       LINK_L0: begin
-        if (pm_req_sync && cfg_l1_enable && tx_idle) begin
+        if (pm_req_sync && cfg_l1_enable && cfg_loaded && tx_idle) begin
           link_state_next = ENTER_PENDING;
         end
       end
diff -ruN a/rtl/tpa_registers.sv b/rtl/tpa_registers.sv
--- a/rtl/tpa_registers.sv
+++ b/rtl/tpa_registers.sv
@@ -3,7 +3,8 @@
 // toggle changes. Status counters run on core_clk and reach the ring side as snapshots, taken on a
 // request toggle and copied back on its acknowledge, in a loop that runs all the time.
 // After a core reset alone the ring side flips the update toggle once, so the core reloads the
-// configuration that the ring registers still hold.
+// configuration that the ring registers still hold. The tunnel waits for that copy before it
+// grants or spends a credit.
 module tpa_registers (
   // ring_clk side
   input  logic        ring_clk,
@@ -32,7 +33,8 @@
   input  logic        remote_l1,
   output logic [10:0] cfg_tx_hop_id,
   output logic [10:0] cfg_rx_hop_id,
-  output logic        cfg_l1_enable
+  output logic        cfg_l1_enable,
+  output logic        cfg_loaded
 );
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
@@ -198,6 +200,18 @@
     end
   end
 
+  // Configuration loaded after a core reset
+  // The ring sends its reload, if any, with the first status request after the crossing leaves
+  // reset. The second request leaves the ring edges later, so once the core sees it the copy
+  // equals the words that the ring holds.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      cfg_loaded <= 1'b0;
+    end else if (status_ack && !status_request_sync) begin
+      cfg_loaded <= 1'b1;
+    end
+  end
+
   // Status snapshot, ring end
 
   logic    status_ack_sync;
diff -ruN a/rtl/tpa_top.sv b/rtl/tpa_top.sv
--- a/rtl/tpa_top.sv
+++ b/rtl/tpa_top.sv
@@ -186,6 +186,7 @@
   logic [10:0] cfg_tx_hop_id;
   logic [10:0] cfg_rx_hop_id;
   logic cfg_l1_enable;
+  logic cfg_loaded;
   logic stat_tx_packet;
   logic stat_rx_packet;
   // The packet counters count at the parser and the framer, so the encapsulator's pulse is left
@@ -568,6 +569,7 @@
     .rx_hec_error     (stat_hec_error),
     .tx_idle          (tx_empty & parser_idle),
     .cfg_l1_enable    (cfg_l1_enable),
+    .cfg_loaded       (cfg_loaded),
     .local_l1         (local_l1),
     .remote_l1        (remote_l1)
   );
@@ -609,7 +611,8 @@
     .remote_l1           (remote_l1),
     .cfg_tx_hop_id       (cfg_tx_hop_id),
     .cfg_rx_hop_id       (cfg_rx_hop_id),
-    .cfg_l1_enable       (cfg_l1_enable)
+    .cfg_l1_enable       (cfg_l1_enable),
+    .cfg_loaded          (cfg_loaded)
   );
 
 endmodule
diff -ruN a/tb/tpa_tb.sv b/tb/tpa_tb.sv
--- a/tb/tpa_tb.sv
+++ b/tb/tpa_tb.sv
@@ -466,16 +466,18 @@
   int far_return_delay_span = 150;
   int far_return_allowance = -1;
   bit far_initial_grant = 1'b1;
+  int far_grant_wait = 24;
   int far_initial_wait = 24;
-  realtime far_hold_until = 0.0;
-  real far_hold_after_core = 0.0;
+  bit far_sees_usb_up = 1'b0;
   realtime core_release_time = 0.0;
+  realtime ring_release_time = 0.0;
+  realtime usb_release_time = 0.0;
   bit check_usb_in_ready = 1'b1;
   realtime usb_in_last_move_time = 0.0;
   logic [1:0] transmit_link_states[$];
   int transmit_queue_at_link_state = 0;
 
-  // Power-on grant burst
+  // Grant burst after a core reset
   int burst_credits = 0;
   int burst_grants = 0;
   realtime burst_last_launch = 0.0;
@@ -487,8 +489,23 @@
   localparam int RING_FIRST_EDGE = 3;
   int grant_edge_first = 5;
   int grant_edge_last = 5;
-  bit usb_grant_due = 1'b1;
+  bit usb_grant_due = 1'b0;
   bit usb_grant_seen = 1'b0;
+
+  // After a core reset, power-on included, the tunnel waits until the core holds the ring's
+  // configuration. The wait ends with the first grant, within a bound counted from the later release
+  // of core_rst_n and ring_rst_n. Grant times are kept for full mode, reduced mode and the capacity
+  // clocks.
+  bit configuration_wait = 1'b1;
+  bit configuration_window = 1'b1;
+  bit early_beat_reported = 1'b0;
+  bit early_ack_reported = 1'b0;
+  int first_grants[3] = '{0, 0, 0};
+  real first_grant_earliest[3];
+  real first_grant_latest[3];
+
+  // Segments sent without a credit since the last core reset, each a protocol error and a drop
+  int uncredited_segments = 0;
   int pcie_first_moves = 0;
   int usb_first_moves = 0;
   logic [31:0] link_status_held = '0;
@@ -572,7 +589,11 @@
       core_reset_request = 1'b0;
       pcie_abort_pending = 1'b1;
       usb_abort_pending = 1'b1;
-      usb_grant_due = 1'b1;
+      usb_grant_due = 1'b0;
+      configuration_wait = 1'b1;
+      configuration_window = 1'b1;
+      early_beat_reported = 1'b0;
+      early_ack_reported = 1'b0;
     end else if (core_release_request && !core_rst_n) begin
       core_rst_n = 1'b1;
       core_release_request = 1'b0;
@@ -591,6 +612,7 @@
     receive_delivered_packets = 0;
     transmit_link_states.delete();
     latency_enable = 1'b0;
+    uncredited_segments = 0;
   endfunction
 
   // Outputs stay low from the first edge in reset until two edges after release
@@ -681,6 +703,93 @@
     end
   endfunction
 
+  // Configuration wait after a core reset
+
+  function automatic realtime later_release();
+    return core_release_time > ring_release_time ? core_release_time : ring_release_time;
+  endfunction
+
+  function automatic string configuration_moment();
+    if (!ring_rst_n) begin
+      return "after a core reset while ring_rst_n is still low";
+    end
+    return $sformatf("%0.3f ns after the later release of core_rst_n and ring_rst_n", $realtime - later_release());
+  endfunction
+
+  // Nothing that needs the configuration may happen before the earliest grant, and while ring_rst_n
+  // is still low after the core's release nothing may happen at all
+  function automatic bit configuration_unloaded();
+    if (!configuration_window || !core_rst_n) begin
+      return 1'b0;
+    end
+    if (ring_rst_n && $realtime - later_release() >= real'(CORE_RESET_GRANT_EARLIEST_RING_CYCLES) * ring_period) begin
+      configuration_window = 1'b0;
+    end
+    return configuration_window;
+  endfunction
+
+  // A USB4 reset inside the wait holds the first grant until edge grant_edge_last after its own release
+  // if that is later. Such grants are left out of the figures.
+  function automatic void check_first_grant();
+    real earliest;
+    real latest;
+    real usb_latest;
+    real delay;
+    int clocks;
+    bit usb_held;
+    earliest = real'(CORE_RESET_GRANT_EARLIEST_RING_CYCLES) * ring_period;
+    latest = real'(CORE_RESET_GRANT_RING_CYCLES) * ring_period + real'(CORE_RESET_GRANT_CORE_CYCLES) * core_period +
+             real'(CORE_RESET_GRANT_USB_CYCLES) * usb_period();
+    usb_latest = usb_release_time + real'(grant_edge_last) * usb_period() - later_release();
+    usb_held = usb_latest > latest;
+    if (usb_held) begin
+      latest = usb_latest;
+    end
+    if (usb_credit_out_valid === 1'b1) begin
+      configuration_wait = 1'b0;
+      if (!ring_rst_n) begin
+        fail({"grant on usb_credit_out ", configuration_moment()});
+        return;
+      end
+      delay = usb_edge_time - later_release();
+      clocks = rate_sel_usb ? 1 : (usb_fast_period == 3.2 ? 0 : 2);
+      if (usb_held) begin
+        $display("first grant after a core reset %0.3f ns after the later release, %0.3f ns after usb_rst_n's", delay,
+                 usb_edge_time - usb_release_time);
+      end else if (first_grants[clocks] == 0 || delay < first_grant_earliest[clocks]) begin
+        first_grant_earliest[clocks] = delay;
+      end
+      if (!usb_held && (first_grants[clocks] == 0 || delay > first_grant_latest[clocks])) begin
+        first_grant_latest[clocks] = delay;
+      end
+      if (!usb_held) begin
+        first_grants[clocks]++;
+      end
+      if (delay < earliest || delay > latest) begin
+        fail($sformatf("first grant after a core reset %0.3f ns after the later release, expected %0.3f to %0.3f ns",
+                       delay, earliest, latest));
+      end
+    end else if (ring_rst_n && usb_rst_n && $realtime - later_release() > latest + usb_period()) begin
+      configuration_wait = 1'b0;
+      fail($sformatf("no grant within %0.3f ns of the later release after a core reset", latest));
+    end
+  endfunction
+
+  function automatic void report_first_grants();
+    string clocks[3];
+    clocks = '{"full", "reduced", "capacity"};
+    for (int i = 0; i < 3; i++) begin
+      if (first_grants[i] > 0) begin
+        $display("first grant after a core reset at the %s-mode clocks, %0d resets: %0.3f to %0.3f ns %s", clocks[i],
+                 first_grants[i], first_grant_earliest[i], first_grant_latest[i], "after the later release");
+      end
+      if (first_grants[i] > 0 && i < 2) begin
+        $display("FIGURE first_grant_%s_min_ns %0.3f", clocks[i], first_grant_earliest[i]);
+        $display("FIGURE first_grant_%s_max_ns %0.3f", clocks[i], first_grant_latest[i]);
+      end
+    end
+  endfunction
+
   // ---------------------------------------------------------------------------------------------
   // PCIe controller with its stream driver, output sink and power management pins
 
@@ -967,6 +1076,12 @@
                      pcie_in_ready, pcie_up_edges, READY_RISE_EDGE));
     end
 
+    // No L1 request is taken before the configuration has loaded
+    if (checks_armed && !early_ack_reported && configuration_unloaded() && pcie_pm_l1_ack === 1'b1) begin
+      fail({"pcie_pm_l1_ack high ", configuration_moment(), ", before the configuration can have loaded"});
+      early_ack_reported = 1'b1;
+    end
+
     // The acknowledge and the exit request fall within 4 core and 4 PCIe cycles of the request
     if (checks_armed && !l1_request_seen && (pcie_pm_l1_ack === 1'b1 || pcie_pm_exit === 1'b1) &&
         pcie_edge_time - l1_fall_edge > 4.0 * core_period + 4.0 * pcie_period() + 0.01) begin
@@ -996,6 +1111,7 @@
   bit usb_out_last_seen = 1'b0;
   bit usb_credit_out_valid_seen = 1'b0;
   logic [6:0] usb_credit_out_count_seen = '0;
+  bit usb_side_shown_up = 1'b0;
   realtime usb_credit_out_launch_seen = 0.0;
 
   // Far-end receiver state for one tunneled packet
@@ -1315,22 +1431,22 @@
       latency_pair();
     end
     if (!burst_checked) begin
-      check_power_on_burst(count, launch);
+      check_reset_burst(count, launch);
     end
   endfunction
 
-  // After power-on the 64 credits leave as grants in consecutive usb_clk cycles, one credit per
-  // core cycle
-  function automatic void check_power_on_burst(input int count, input realtime launch);
+  // After a core reset, power-on included, the 64 credits leave as grants in consecutive usb_clk
+  // cycles, one credit per core cycle
+  function automatic void check_reset_burst(input int count, input realtime launch);
     int low;
     int high;
     if (burst_grants > 0 && launch - burst_last_launch > usb_period() + 0.01) begin
-      fail($sformatf("power-on grants not in consecutive cycles, %0d of 64 credits granted", burst_credits));
+      fail($sformatf("grants after a core reset not in consecutive cycles, %0d of 64 credits granted", burst_credits));
     end
     low = int'($floor(usb_period() / core_period));
     high = int'($ceil(usb_period() / core_period));
     if (burst_grants > 0 && burst_credits + count < SLOTS && (count < low || count > high)) begin
-      fail($sformatf("power-on grant of %0d credits, expected %0d or %0d", count, low, high));
+      fail($sformatf("grant of %0d credits after a core reset, expected %0d or %0d", count, low, high));
     end
     burst_grants++;
     burst_credits += count;
@@ -1352,7 +1468,8 @@
     far_transmit_spent = 0;
     far_return_due.delete();
     far_initial_grant = 1'b1;
-    far_initial_wait = 24;
+    far_initial_wait = far_grant_wait;
+    far_sees_usb_up = 1'b0;
     if (tunnel_packet != null) begin
       packets_lost++;
     end
@@ -1406,10 +1523,10 @@
     int count;
     count = 0;
     if (far_initial_grant) begin
-      if (usb_rst_n && core_rst_n && $realtime >= far_hold_until) begin
+      if (usb_rst_n && core_rst_n) begin
         if (far_initial_wait > 0) begin
           far_initial_wait--;
-        end else begin
+        end else if (far_sees_usb_up) begin
           far_initial_grant = 1'b0;
           count = SLOTS;
         end
@@ -1442,6 +1559,13 @@
     if (run_stopped) begin
       return;
     end
+    // The far end's first grant after a reset must wait until our USB4 side has shown that it is out
+    // of reset, by usb_in_ready or by our first grant. This is checked on the pins so that the model
+    // cannot drift from the rule.
+    if (checks_armed && usb_rst_n && core_rst_n && usb_credit_in_valid === 1'b1 && !usb_side_shown_up) begin
+      fail("far end granted before usb_in_ready rose or our first grant arrived");
+    end
+
     in_transfer = usb_in_offered && usb_in_ready_seen && !usb_edge_in_reset;
     out_transfer = usb_out_valid_seen && usb_out_ready && !usb_edge_in_reset;
     grant = usb_credit_out_valid_seen && !usb_edge_in_reset;
@@ -1461,12 +1585,15 @@
     if (grant) begin
       receive_grant(int'(usb_credit_out_count_seen), usb_credit_out_launch_seen);
     end
+    far_sees_usb_up = far_sees_usb_up || grant || (usb_in_ready === 1'b1 && !usb_edge_in_reset);
 
     // The far end resets its path with the adapter's USB4 side
     if (usb_reset_request && usb_rst_n &&
         (!reset_on_busy_output || (usb_out_valid === 1'b1 && usb_out_last === 1'b1))) begin
       usb_rst_n = 1'b0;
       usb_reset_request = 1'b0;
+      // A USB4 reset cuts short a burst that has begun, and the free slots are granted afresh
+      burst_checked = burst_checked || burst_grants > 0;
       // Credits that the far end holds stand for free slots, which stay free through the reset
       usb_grant_due = far_receive_credits > 0;
       transmit_prefix_window();
@@ -1475,11 +1602,15 @@
     end else if (usb_release_request && !usb_rst_n) begin
       usb_rst_n = 1'b1;
       usb_release_request = 1'b0;
+      usb_release_time = $realtime;
       usb_first_access = 1'b1;
     end
     if (usb_abort_pending) begin
       usb_abort_pending = 1'b0;
       far_end_reset();
+      burst_credits = 0;
+      burst_grants = 0;
+      burst_checked = 1'b0;
       if (!pcie_abort_pending) begin
         core_path_reset();
       end
@@ -1513,6 +1644,16 @@
       fail($sformatf("usb_in_ready %b after edge %0d of the USB4 side out of reset, expected to rise at edge %0d",
                      usb_in_ready, usb_up_edges, READY_RISE_EDGE));
     end
+    // Nothing leaves on usb_out before the configuration has loaded, and the first grant comes
+    // within its bound
+    if (checks_armed && !early_beat_reported && configuration_unloaded() && usb_out_valid === 1'b1) begin
+      fail({"usb_out beat ", configuration_moment(), ", before the configuration can have loaded"});
+      early_beat_reported = 1'b1;
+    end
+    if (checks_armed && configuration_wait && core_rst_n) begin
+      check_first_grant();
+    end
+
     if (usb_up_edges == 0) begin
       usb_grant_seen = 1'b0;
     end else if (checks_armed && usb_up_edges <= grant_edge_last) begin
@@ -1534,7 +1675,7 @@
     end
 
     // Sender
-    if (usb_rst_n && $realtime >= far_hold_until) begin
+    if (usb_rst_n) begin
       generate_receive();
       if (!usb_in_offered && receive_beat_data.size() > 0 &&
           (usb_in_segment || usb_first_access || random_below(100) >= receive_gap_percent)) begin
@@ -1563,6 +1704,8 @@
     usb_credit_out_valid_seen = usb_credit_out_valid;
     usb_credit_out_count_seen = usb_credit_out_count;
     usb_credit_out_launch_seen = usb_edge_time;
+    usb_side_shown_up = usb_rst_n && core_rst_n &&
+                        (usb_side_shown_up || usb_in_ready === 1'b1 || usb_credit_out_valid === 1'b1);
   endfunction
 
   always @(negedge usb_clk_tb) begin
@@ -1697,12 +1840,15 @@
     if (ring_reset_request && ring_rst_n) begin
       ring_rst_n = 1'b0;
       ring_reset_request = 1'b0;
+      // A ring reset in the wait after a core reset starts the wait again
+      configuration_window = configuration_window || configuration_wait;
       ring_pipe_optional[1] = 1'b1;
       ring_control_model = CONTROL_RESET;
       ring_hop_model = HOP_ID_RESET;
     end else if (ring_release_request && !ring_rst_n) begin
       ring_rst_n = 1'b1;
       ring_release_request = 1'b0;
+      ring_release_time = $realtime;
       ring_lost_edges = RING_FIRST_EDGE - 1;
     end
     if (!ring_quiet) begin
@@ -2130,13 +2276,13 @@
         core_reset_request = 1'b1;
         while (core_rst_n) #0.1;
         #(2.0 * usb_period() + 1.0);
-        if (far_hold_after_core > 0.0) begin
-          far_hold_until = 1.0e9;
-        end else begin
-          queue_receive_packet(new_tlp(5), BEAT_BORROW, -1, 32'h0);
-          usb_first_access = 1'b1;
-          usb_moves++;
-        end
+        // The far end gets no credit before the core holds its configuration, at least 50 ns after
+        // the release, and in full mode usb_in takes its first beat within 25 ns. So that beat
+        // starts a segment without a credit, which is dropped.
+        queue_receive_packet(new_tlp(5), BEAT_NO_CREDIT, -1, 32'h0);
+        uncredited_segments++;
+        usb_first_access = 1'b1;
+        usb_moves++;
         ring_read(ADDRESS_ID, value);
         if (value !== ID_VALUE) begin
           fail("the ring node does not answer during a core reset");
@@ -2145,10 +2291,6 @@
         #(hold_ns);
         core_release_request = 1'b1;
         while (!core_rst_n) #0.1;
-        if (far_hold_after_core > 0.0) begin
-          far_hold_until = core_release_time + far_hold_after_core;
-          far_initial_wait = 0;
-        end
         #(2.0 * usb_period());
         transmit_traffic = transmit_was_on;
         receive_traffic = receive_was_on;
@@ -2195,37 +2337,31 @@
     end
   endtask
 
-  // Core and ring resets asserted together and released apart. The ring registers return to
-  // their reset values, and the far end holds its grants and its packets until the reload bound
-  // after the later release has passed, so that everything it checks then uses the reset values.
-  task automatic core_and_ring_reset(input bit ring_last, input real apart_ns);
+  // Core and ring resets asserted together in mid-traffic and released ring_after_ns apart, the ring
+  // first when it is negative. The ring registers return to their reset values, so the core must
+  // load those. The controller offers on pcie_in from its first cycle, and the far end sends as soon
+  // as it holds credits.
+  task automatic core_and_ring_reset(input real ring_after_ns);
     receive_traffic = 1'b0;
     transmit_traffic = 1'b1;
     ring_reset_request = 1'b1;
     core_reset_request = 1'b1;
     while (core_rst_n || ring_rst_n) #0.1;
     #(2.0 * usb_period() + 1.0);
-    far_hold_until = 1.0e9;
-    transmit_traffic = 1'b0;
     transmit_hop = 11'd1;
     receive_hop = 11'd1;
+    receive_traffic = 1'b1;
     #100;
-    if (ring_last) begin
+    if (ring_after_ns >= 0.0) begin
       core_release_request = 1'b1;
-      while (!core_rst_n) #0.1;
-      #(apart_ns);
+      #(ring_after_ns);
       ring_release_request = 1'b1;
-      while (!ring_rst_n) #0.1;
     end else begin
       ring_release_request = 1'b1;
-      while (!ring_rst_n) #0.1;
-      #(apart_ns);
+      #(-ring_after_ns);
       core_release_request = 1'b1;
-      while (!core_rst_n) #0.1;
     end
-    far_hold_until = $realtime + real'(CONFIG_RELOAD_RING_CYCLES) * ring_period;
-    far_initial_wait = 0;
-    while ($realtime < far_hold_until) #1;
+    while (!core_rst_n || !ring_rst_n) #0.1;
   endtask
 
   // ---------------------------------------------------------------------------------------------
@@ -2244,8 +2380,8 @@
     expect_register(ADDRESS_RX_PACKETS, 32'(receive_delivered_packets) & 32'hFFFF, {phase, " RX_PACKETS"});
     expect_register(ADDRESS_FRAMING_ERRORS, 0, {phase, " FRAMING_ERRORS"});
     expect_register(ADDRESS_HEC_ERRORS, 0, {phase, " HEC_ERRORS"});
-    expect_register(ADDRESS_PROTOCOL_ERRORS, 0, {phase, " PROTOCOL_ERRORS"});
-    expect_register(ADDRESS_RX_DROPS, 0, {phase, " RX_DROPS"});
+    expect_register(ADDRESS_PROTOCOL_ERRORS, 32'(uncredited_segments), {phase, " PROTOCOL_ERRORS"});
+    expect_register(ADDRESS_RX_DROPS, 32'(uncredited_segments), {phase, " RX_DROPS"});
   endtask
 
   task automatic run_workload();
@@ -3067,17 +3203,20 @@
     // USB4 reset with the USB4 output stalled behind DLLPs. A DLLP is one line, so the encapsulator
     // stops between packets and holds one whose credits are spent but whose first line is not read.
     // That packet keeps its place and must wait for the far end's new grants.
+    // The far end is slow to grant here, so that a packet sent without those grants is seen.
     transmit_mix = MIX_DLLP;
     usb_out_ready_mode = READY_HELD;
     traffic_for(2500.0);
+    far_grant_wait = 24;
     reset_pulse("usb", 100.0);
+    far_grant_wait = 0;
     usb_out_ready_mode = READY_RANDOM;
     transmit_mix = MIX_RANDOM;
     traffic_for(3000.0);
     drain("USB4 reset with DLLPs at the stalled USB4 output");
     expect_register(ADDRESS_HEC_ERRORS, 0, "HEC_ERRORS after USB4 resets");
-    expect_register(ADDRESS_PROTOCOL_ERRORS, 0, "PROTOCOL_ERRORS after USB4 resets");
-    expect_register(ADDRESS_RX_DROPS, 0, "RX_DROPS after USB4 resets");
+    expect_register(ADDRESS_PROTOCOL_ERRORS, 32'(uncredited_segments), "PROTOCOL_ERRORS after USB4 resets");
+    expect_register(ADDRESS_RX_DROPS, 32'(uncredited_segments), "RX_DROPS after USB4 resets");
 
     // USB4 reset with 40 packets held behind a stalled controller, after which only free slots are granted
     delivered_before = receive_delivered_packets;
@@ -3126,9 +3265,9 @@
     check_clean_counters("core reset");
     expect_register(ADDRESS_LINK_STATUS, 0, "LINK_STATUS after a core reset");
 
-    // Core reset after an odd number of configuration writes. The far end holds its grants and its
-    // packets until the reload bound has passed, so every header sent and every segment checked
-    // after that uses the written HopIDs, and an L1 request finds L1 disabled, all without a ring write.
+    // Core reset after an odd number of configuration writes. The far end sends as soon as it holds
+    // credits, so every header sent and every segment checked after the reset must use the written
+    // HopIDs, and an L1 request finds L1 disabled, all without a ring write.
     ring_write(ADDRESS_HOP_ID, 32'h0155_02AA);
     ring_write(ADDRESS_CONTROL, 32'h0);
     ring_write(ADDRESS_HOP_ID, 32'h0155_02AA);
@@ -3136,10 +3275,7 @@
     receive_hop = 11'h155;
     #100;
     traffic_for(4000.0);
-    far_hold_after_core = real'(CONFIG_RELOAD_RING_CYCLES) * ring_period;
     reset_pulse("core", 100.0);
-    while ($realtime < far_hold_until) #1;
-    far_hold_after_core = 0.0;
     l1_request = 1'b1;
     hold_pm(1'b0, 1'b0, 4000.0, "L1 request with traffic after a core reset, l1_enable written 0");
     drain("core reset with a written configuration");
@@ -3197,15 +3333,15 @@
       receive_hop = 11'h155;
       #100;
       traffic_for(3000.0);
-      core_and_ring_reset(order == 0, 300.0);
+      core_and_ring_reset(order == 0 ? 300.0 : -300.0);
+      traffic_for(4000.0);
+      drain("core and ring resets released apart");
       l1_request = 1'b1;
       wait_link_state(2'b01, "L1 entry after core and ring resets released apart");
       wait_pm(1'b1, 1'b0, "L1 entry after core and ring resets released apart");
       l1_request = 1'b0;
       wait_link_state(2'b10, "L1 exit after core and ring resets released apart");
       wait_pm(1'b0, 1'b0, "L1 exit after core and ring resets released apart");
-      traffic_for(4000.0);
-      drain("core and ring resets released apart");
       expect_no_link_state("core and ring resets released apart");
       check_clean_counters("core and ring resets released apart");
       expect_register(ADDRESS_HOP_ID, HOP_ID_RESET, "HOP_ID after core and ring resets");
@@ -3224,6 +3360,281 @@
     expect_no_link_state("resets");
   endtask
 
+  // Configuration written while the tunnel is idle, since a HopID change under traffic has no
+  // defined point
+  task automatic write_configuration(input logic [31:0] hop_id, input bit l1_enable);
+    ring_write(ADDRESS_HOP_ID, hop_id);
+    ring_write(ADDRESS_CONTROL, {31'h0, l1_enable});
+    transmit_hop = hop_id[10:0];
+    receive_hop = hop_id[26:16];
+    #100;
+  endtask
+
+  task automatic expect_configuration(input logic [31:0] hop_id, input bit l1_enable, input string phase);
+    expect_register(ADDRESS_HOP_ID, hop_id, {phase, " HOP_ID"});
+    expect_register(ADDRESS_CONTROL, {31'h0, l1_enable}, {phase, " CONTROL"});
+  endtask
+
+  // Core reset alone, released phase_ns after a ring_clk edge. The far end resets its path with the
+  // core and sends as soon as it holds credits, and with transmit_on the controller offers on pcie_in
+  // from the first cycle. Every packet after the reset must use hop_id.
+  task automatic core_reset_in_traffic(input logic [31:0] hop_id, input bit transmit_on, input real phase_ns);
+    receive_traffic = 1'b0;
+    transmit_traffic = transmit_on;
+    core_reset_request = 1'b1;
+    while (core_rst_n) #0.1;
+    #(2.0 * usb_period() + 1.0);
+    transmit_hop = hop_id[10:0];
+    receive_hop = hop_id[26:16];
+    receive_traffic = 1'b1;
+    #100;
+    @(posedge ring_clk);
+    #(phase_ns);
+    core_release_request = 1'b1;
+    while (!core_rst_n) #0.1;
+  endtask
+
+  task automatic l1_cycle(input string what);
+    l1_request = 1'b1;
+    wait_link_state(2'b01, {what, " entry"});
+    wait_pm(1'b1, 1'b0, {what, " entry"});
+    l1_request = 1'b0;
+    wait_link_state(2'b10, {what, " exit"});
+    wait_pm(1'b0, 1'b0, {what, " exit"});
+  endtask
+
+  // Every core reset here is held to the configuration wait: the first grant within its bound, and
+  // nothing on usb_out and no L1 acknowledge before the earliest grant. A release just after a
+  // ring_clk edge gives the latest reload and the latest grant. The plusarg part (alone, l1, write,
+  // ring_held, both, usb_reset, ring_first_write or ring_in_wait) runs one part by itself.
+  task automatic run_core_reset();
+    string part;
+    logic [31:0] hop_id;
+    logic [63:0] flit;
+    real phases[3];
+    real offsets[7];
+    real ring_after[3];
+    real usb_from[2];
+    real usb_to[2];
+    realtime released;
+
+    part = "";
+    void'($value$plusargs("part=%s", part));
+
+    // The far end never pauses its sending
+    transmit_gap_percent = 0;
+    receive_gap_percent = 0;
+    ring_background_percent = 20;
+
+    // Core reset alone in mid-traffic, in full and in reduced mode, at three phases of ring_clk
+    phases = '{0.5, 3.5, 7.0};
+    for (int reduced = 0; reduced < 2 && part inside {"", "alone"}; reduced++) begin
+      switch_rates(reduced == 1);
+      foreach (phases[i]) begin
+        hop_id = reduced == 1 ? 32'h0333_0444 + 32'(i) : 32'h0155_02AA + 32'(i);
+        write_configuration(hop_id, 1'b0);
+        traffic_for(1500.0);
+        core_reset_in_traffic(hop_id, 1'b1, phases[i]);
+        traffic_for(2500.0);
+        drain("core reset with a written configuration");
+        check_clean_counters("core reset with a written configuration");
+        expect_configuration(hop_id, 1'b0, "core reset with a written configuration");
+      end
+    end
+    switch_rates(1'b0);
+
+    // An L1 request raised at the release waits for the configuration. With l1_enable written 0 it
+    // stays unanswered, and with 1 it is entered with the written HopID. The transmit side stays
+    // idle so that nothing else holds the entry back.
+    for (int enable = 0; enable < 2 && part inside {"", "l1"}; enable++) begin
+      hop_id = enable == 1 ? 32'h0765_0321 : 32'h0123_0456;
+      write_configuration(hop_id, enable == 1);
+      traffic_for(1500.0);
+      core_reset_in_traffic(hop_id, 1'b0, 0.5);
+      if (enable == 1) begin
+        l1_cycle("L1 requested at a core release, l1_enable written 1");
+      end else begin
+        l1_request = 1'b1;
+        hold_pm(1'b0, 1'b0, 3000.0, "L1 requested at a core release, l1_enable written 0");
+        l1_request = 1'b0;
+      end
+      expect_no_link_state("L1 requested at a core release");
+      traffic_for(2000.0);
+      drain("L1 requested at a core release");
+      check_clean_counters("L1 requested at a core release");
+    end
+
+    // Core reset while a configuration write crosses to the core, at points around the ring_clk
+    // edge at which the node takes the write (15 ns after the flit is driven). HOP_ID is written
+    // only while the tunnel is idle, and traffic starts at the release. The written value must be
+    // in effect from the first packet. The last write turns L1 off under a held request.
+    offsets = '{5.0, 14.0, 15.5, 16.5, 17.5, 18.5, 25.0};
+    foreach (offsets[i]) begin
+      if (!(part inside {"", "write"})) begin
+        break;
+      end
+      write_configuration(32'h0246_0135, 1'b1);
+      traffic_for(1500.0);
+      drain("before a configuration write");
+      hop_id = {5'd0, 11'(16 * i + 3), 5'd0, 11'(16 * i + 9)};
+      if (i == $size(offsets) - 1) begin
+        hop_id = 32'h0246_0135;
+        flit = {1'b0, 1'b1, NODE_ID, ADDRESS_CONTROL, 16'hC000 + 16'(i), 32'h0};
+      end else begin
+        flit = {1'b0, 1'b1, NODE_ID, ADDRESS_HOP_ID, 16'hC000 + 16'(i), hop_id};
+      end
+      ring_send.push_back(flit);
+      wait (ring_in_valid === 1'b1 && ring_in_data === flit);
+      #(offsets[i]);
+      core_reset_in_traffic(hop_id, 1'b1, 0.5);
+      l1_request = i == $size(offsets) - 1;
+      traffic_for(2000.0);
+      drain("core reset during a configuration write");
+      if (l1_request) begin
+        hold_pm(1'b0, 1'b0, 200.0, "L1 requested at a core release during a write of l1_enable 0");
+        l1_request = 1'b0;
+      end
+      expect_no_link_state("core reset during a configuration write");
+      check_clean_counters("core reset during a configuration write");
+      expect_configuration(hop_id, i != $size(offsets) - 1, "core reset during a configuration write");
+    end
+
+    // ring_rst_n held low across the core's release and released 1 us later. The tunnel keeps its
+    // written configuration through the ring reset alone, then waits for the ring after the core
+    // reset and runs on the reset values that the ring holds when it is released.
+    if (part inside {"", "ring_held"}) begin
+      write_configuration(32'h05A5_035A, 1'b0);
+      traffic_for(1500.0);
+      ring_reset_request = 1'b1;
+      while (ring_rst_n) #0.1;
+      traffic_for(500.0);
+      core_reset_in_traffic(HOP_ID_RESET, 1'b1, 0.5);
+      #1000;
+      ring_release_request = 1'b1;
+      while (!ring_rst_n) #0.1;
+      traffic_for(3000.0);
+      drain("core reset under a ring reset");
+      l1_cycle("L1 after a core reset under a ring reset");
+      check_clean_counters("core reset under a ring reset");
+      expect_configuration(HOP_ID_RESET, 1'b1, "core reset under a ring reset");
+    end
+
+    // Core and ring resets together, released together and 25 ns apart in each order. The ring
+    // sends a reload of its reset values only when it leaves reset first.
+    ring_after = '{0.0, 25.0, -25.0};
+    foreach (ring_after[i]) begin
+      if (!(part inside {"", "both"})) begin
+        break;
+      end
+      write_configuration(32'h0666_0555, 1'b0);
+      traffic_for(1500.0);
+      core_and_ring_reset(ring_after[i]);
+      traffic_for(3000.0);
+      drain("core and ring resets");
+      l1_cycle("L1 after core and ring resets");
+      check_clean_counters("core and ring resets");
+      expect_configuration(HOP_ID_RESET, 1'b1, "core and ring resets");
+    end
+
+    // A USB4 reset inside the wait, ending before the configuration has loaded and after it. The
+    // first grant comes at the later of the bound and edge 5 after usb_rst_n's release.
+    usb_from = '{20.0, 40.0};
+    usb_to = '{70.0, 150.0};
+    for (int reduced = 0; reduced < 2 && part inside {"", "usb_reset"}; reduced++) begin
+      switch_rates(reduced == 1);
+      foreach (usb_from[i]) begin
+        hop_id = 32'h0312_0213 + 32'(16 * reduced + i);
+        write_configuration(hop_id, 1'b0);
+        traffic_for(1500.0);
+        core_reset_in_traffic(hop_id, 1'b1, 0.5);
+        released = $realtime;
+        #(usb_from[i]);
+        usb_reset_request = 1'b1;
+        while (usb_rst_n) #0.1;
+        #(released + usb_to[i] - $realtime);
+        usb_release_request = 1'b1;
+        while (!usb_rst_n) #0.1;
+        traffic_for(2500.0);
+        drain("USB4 reset in the wait after a core reset");
+        check_clean_counters("USB4 reset in the wait after a core reset");
+        expect_configuration(hop_id, 1'b0, "USB4 reset in the wait after a core reset");
+      end
+    end
+    switch_rates(1'b0);
+
+    // Both resets low, the ring released first and both registers written before the core is
+    // released. The reload carries the written words, so l1_enable 0 leaves an L1 request unanswered.
+    if (part inside {"", "ring_first_write"}) begin
+      write_configuration(32'h0444_0333, 1'b1);
+      traffic_for(1500.0);
+      receive_traffic = 1'b0;
+      transmit_traffic = 1'b1;
+      ring_reset_request = 1'b1;
+      core_reset_request = 1'b1;
+      while (core_rst_n || ring_rst_n) #0.1;
+      #(2.0 * usb_period() + 1.0);
+      transmit_hop = 11'h371;
+      receive_hop = 11'h517;
+      receive_traffic = 1'b1;
+      #100;
+      ring_release_request = 1'b1;
+      while (!ring_rst_n) #0.1;
+      #100;
+      write_configuration(32'h0517_0371, 1'b0);
+      core_release_request = 1'b1;
+      while (!core_rst_n) #0.1;
+      traffic_for(3000.0);
+      drain("ring written before the core's release");
+      l1_request = 1'b1;
+      hold_pm(1'b0, 1'b0, 1000.0, "L1 requested after the ring was written before the core's release");
+      l1_request = 1'b0;
+      expect_no_link_state("ring written before the core's release");
+      check_clean_counters("ring written before the core's release");
+      expect_configuration(32'h0517_0371, 1'b0, "ring written before the core's release");
+    end
+
+    // A ring reset inside the wait. Before ring_clk edge 3 after the core's release no reload has
+    // been taken, so the core ends with the reset values. More than 4 core_clk cycles after edge 4
+    // the reload has been taken, so the core keeps the written values while the ring reads the reset
+    // values. The far end sends with the HopIDs that the core holds, and the first grant comes within
+    // the bound after the ring's release.
+    phases = '{0.5, 3.5, 7.0};
+    for (int late = 0; late < 2 && part inside {"", "ring_in_wait"}; late++) begin
+      foreach (phases[i]) begin
+        hop_id = 32'h0701_0107 + 32'(16 * late + i);
+        write_configuration(hop_id, 1'b0);
+        traffic_for(1500.0);
+        if (late == 1) begin
+          core_reset_in_traffic(hop_id, 1'b1, phases[i]);
+          repeat (4) @(posedge ring_clk);
+        end else begin
+          core_reset_in_traffic(HOP_ID_RESET, 1'b1, phases[i]);
+          repeat (2) @(posedge ring_clk);
+        end
+        // served at the falling ring_clk edge after edge 2 or edge 4
+        ring_reset_request = 1'b1;
+        while (ring_rst_n) #0.1;
+        #100;
+        ring_release_request = 1'b1;
+        while (!ring_rst_n) #0.1;
+        traffic_for(2500.0);
+        drain("ring reset in the wait after a core reset");
+        if (late == 1) begin
+          l1_request = 1'b1;
+          hold_pm(1'b0, 1'b0, 1000.0, "L1 requested after a ring reset late in the wait, l1_enable 0 kept");
+          l1_request = 1'b0;
+        end else begin
+          l1_cycle("L1 after a ring reset early in the wait");
+        end
+        expect_no_link_state("ring reset in the wait after a core reset");
+        check_clean_counters("ring reset in the wait after a core reset");
+        expect_configuration(HOP_ID_RESET, 1'b1, "ring reset in the wait after a core reset");
+      end
+    end
+    expect_no_link_state("core resets");
+    ring_background_percent = 0;
+  endtask
+
   // ---------------------------------------------------------------------------------------------
 
   // Each run is its own process, which keeps the code of every run apart
@@ -3302,6 +3713,14 @@
     end
   end
 
+  initial begin
+    wait (run_started);
+    if (test_name == "core_reset") begin
+      run_core_reset();
+      run_finished = 1'b1;
+    end
+  end
+
   real watchdog_ns = 1500000.0;
 
   initial begin
@@ -3309,7 +3728,7 @@
       test_name = "workload";
     end
     if (!(test_name inside {"workload", "capacity", "reduced", "rate_switch", "hec_errors", "credits", "l1", "ring",
-                            "resets"})) begin
+                            "resets", "core_reset"})) begin
       fatal($sformatf("unknown test %s", test_name));
     end
     void'($value$plusargs("period_ns=%f", core_period));
@@ -3327,13 +3746,20 @@
       rate_sel_pcie = 1'b1;
       rate_sel_usb = 1'b1;
     end
+    // In the reset runs the far end grants as soon as usb_in_ready is up
+    if (test_name inside {"resets", "core_reset"}) begin
+      far_grant_wait = 0;
+      far_initial_wait = 0;
+    end
     default_patterns();
     check_header_code();
 
-    // The resets run also offers a beat on each input from the release of the power-on reset
+    // The resets run also offers a beat on each input from the release of the power-on reset. The
+    // one on usb_in has no credit, since no grant comes before the core holds its configuration.
     if (test_name == "resets") begin
       queue_transmit_packet(new_tlp(5), 0);
-      queue_receive_packet(new_tlp(5), BEAT_BORROW, -1, 32'h0);
+      queue_receive_packet(new_tlp(5), BEAT_NO_CREDIT, -1, 32'h0);
+      uncredited_segments = 1;
     end
 
     // Power-on reset of every domain, released on each domain's clock
@@ -3353,6 +3779,7 @@
 
     run_started = 1'b1;
     wait (run_finished);
+    report_first_grants();
     $display("%s: %0.1f us simulated", test_name, $realtime / 1000.0);
     finish_run();
   end
