--- a/tb/smg_tile_tb.sv
+++ b/tb/smg_tile_tb.sv
@@ -401,17 +401,28 @@
   // Runs
   task automatic run_workload();
     longint rate;
+    longint position;
     ready_settings(100, 1, 0, 1);
     model.send_config(model.random_config(64, 0, 0));
     model.insert_packet(40 * PLANE_BEATS + 5, model.config_packet(model.random_config(64, 0, 0)));
-    model.add_brick(MODE_RANDOM);
-    model.add_brick(MODE_RANDOM);
+
+    // Status requests every 200 to 400 record beats of both bricks
+    for (int brick = 0; brick < 2; brick++) begin
+      position = 100 + model.data_random.below(200);
+      while (position < 64 * PLANE_BEATS) begin
+        model.insert_packet(position, model.status_request());
+        position += 200 + model.data_random.below(200);
+      end
+      model.add_brick(MODE_RANDOM);
+    end
     model.measure_start();
     wait_idle();
     rate = model.measured_rate();
     $display("FIGURE updates_per_kcycle %0d", rate);
     $display("FIGURE dir_to_update_max_cycles %0d", model.max_dir_latency);
     $display("FIGURE ring_latency_cycles %0d", ring_latency);
+    $display("workload: %0d status requests, %0d update beats with a status beat sent after their direction beat",
+             model.requests_taken, model.updates_behind_status);
 
     // With no stall on either side the lane runs at one point a cycle
     if (rate < 700)
@@ -419,6 +430,11 @@
     if (model.max_dir_latency > 15)
       model.fail($sformatf("%0d cycles from a direction beat to its update, above 15",
                            model.max_dir_latency));
+
+    // Requests among update beats
+    if (model.updates_behind_status < 100)
+      model.fail($sformatf("only %0d update beats had a status beat sent after their direction beat",
+                           model.updates_behind_status));
   endtask
 
   task automatic run_operators();
--- a/tb/smg_tile_tb_pkg.sv
+++ b/tb/smg_tile_tb_pkg.sv
@@ -381,6 +381,8 @@
     longint last_update_edge;
     longint measured_points;
     longint max_dir_latency;
+    longint last_status_edge;
+    longint updates_behind_status;
 
     // Partial-sum words of the restriction unit, by SRAM and coarse point:
     // the restriction brick and fine plane that wrote each word last, and
@@ -605,14 +607,19 @@
                                     logic user, bit in_reset);
       status_expectation_t status;
       update_t update;
+      longint dir_edge;
       longint latency;
+      bit first_driven;
 
-      // The update beat that reached the port at the request's own edge may go first
+      // Update beats first driven on m_upd no later than the edge after the
+      // request's may go ahead of its status beat
+      first_driven = !previous_update_valid || previous_update_ready;
       for (int i = 0; i < expected_status.size(); i++) begin
         if (expected_status[i].open && expected_status[i].request_edge < cycle) begin
-          if (valid && !user)
+          if (valid && !user && (cycle == expected_status[i].request_edge + 1 || first_driven))
             expected_status[i].limit++;
-          expected_status[i].open = 1'b0;
+          if (cycle == expected_status[i].request_edge + 2)
+            expected_status[i].open = 1'b0;
         end
       end
 
@@ -644,9 +651,10 @@
         if (!last)
           fail("status beat without tlast");
         if (updates_taken > status.limit)
-          fail($sformatf("status beat sent after update beat %0d, but only %0d update beats had reached the port at its request",
+          fail($sformatf("status beat sent after update beat %0d, but only %0d update beats were driven by the edge after its request",
                          updates_taken, status.limit));
         status_taken++;
+        last_status_edge = cycle;
         return;
       end
 
@@ -662,9 +670,12 @@
       if (dir_edges.size() == 0) begin
         fail("update beat sent before its direction beat was taken");
       end else begin
-        latency = cycle - dir_edges.pop_front();
+        dir_edge = dir_edges.pop_front();
+        latency = cycle - dir_edge;
         if (measuring && latency > max_dir_latency)
           max_dir_latency = latency;
+        if (measuring && last_status_edge > dir_edge)
+          updates_behind_status++;
       end
       if (measuring) begin
         if (first_update_edge < 0)
@@ -711,6 +722,8 @@
       last_update_edge = -1;
       measured_points = 0;
       max_dir_latency = 0;
+      last_status_edge = -1;
+      updates_behind_status = 0;
     endfunction
 
     function longint measured_rate();
