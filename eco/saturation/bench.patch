diff --git a/tb/smg_tile_tb.sv b/tb/smg_tile_tb.sv
index 9b4bf1c..c9dbfe0 100644
--- a/tb/smg_tile_tb.sv
+++ b/tb/smg_tile_tb.sv
@@ -367,6 +367,18 @@ module smg_tile_tb;
       @(posedge clk);
   endtask
 
+  // With the lane idle a request covers every point before it, so the bounds
+  // of its count must meet
+  task automatic idle_status();
+    longint exact;
+    wait_idle();
+    exact = model.status_exact;
+    model.send_packet(model.status_request());
+    wait_idle();
+    if (model.status_exact == exact)
+      model.fail("the count of a status beat requested with the lane idle was not pinned exactly");
+  endtask
+
   task automatic ready_settings(int update_percent, int update_burst, int coarse_percent,
                                 int coarse_burst);
     update_ready_percent = update_percent;
@@ -383,6 +395,7 @@ module smg_tile_tb;
     spare.last = 1'b0;
     spare.needs_records = NEVER;
     spare.brick = 32'h7fffffff;
+    spare.position = NEVER;
     model.dir_queue.push_back(spare);
     ready_settings(100, 1, 100, 1);
     update_release = -1;
@@ -390,6 +403,7 @@ module smg_tile_tb;
     wait_cycles(300);
     $display("partial sums: restriction bricks %0d, words closed at a last plane %0d, written again %0d",
              model.restriction_bricks, model.closed_words, model.closed_rewritten);
+    model.report_clip_counts();
     $display("FIGURE cycles %0d", model.cycle);
     if (model.errors == 0)
       $display("BENCH PASS");
@@ -439,19 +453,25 @@ module smg_tile_tb;
     coarse_low_until = NEVER;
     update_low_until = model.cycle + 1500;
     model.send_config(model.random_config(6, 0, 1));
-    model.add_brick(MODE_RANDOM);
+    model.insert_packet(3 * PLANE_BEATS + 10, model.status_request());
+    model.insert_packet(5 * PLANE_BEATS + 10, model.status_request());
+    model.add_brick(MODE_SPARSE);
     model.send_config(model.random_config(4, 1, 1));
+    model.insert_packet(0, model.status_request());
+    model.insert_packet(2 * PLANE_BEATS + 60, model.status_request());
     model.add_brick(MODE_RAMP);
     model.send_config(model.random_config(8, 1, 1));
     model.insert_packet(3 * PLANE_BEATS + 40, model.status_request());
-    model.add_brick(MODE_RANDOM);
+    model.add_brick(MODE_SPARSE);
     model.send_config(model.random_config(4, 0, 0));
     model.add_brick(MODE_RANDOM);
 
     // m_res_tready low for 300 cycles from the first coarse beat, so that the lane fills the FIFO
     wait (m_res_tvalid);
     coarse_low_until = model.cycle + 300;
-    wait_idle();
+    idle_status();
+    if (model.restriction_checked == 0)
+      model.fail("no clipped point of a restriction brick was pinned by a status beat below the limit");
   endtask
 
   task automatic run_backpressure();
@@ -532,14 +552,17 @@ module smg_tile_tb;
     int transfers;
     ready_settings(100, 1, 100, 1);
 
-    // Reset in a smoothing brick with every input valid
+    // Reset in a smoothing brick with every input valid. The clipped-point
+    // count is seen before the reset, at zero after it and counting again.
     model.send_config(model.random_config(8, 0, 0));
+    model.insert_packet(3 * PLANE_BEATS, model.status_request());
     model.add_brick(MODE_RANDOM);
     wait_updates(longint'(150 + model.traffic_random.below(100)));
     transfers = first_edge_transfers;
     pulse_reset(1 + model.traffic_random.below(4));
     model.send_packet(model.status_request());
     model.send_config(model.random_config(4, 1, 0));
+    model.insert_packet(2 * PLANE_BEATS + 40, model.status_request());
     model.add_brick(MODE_RANDOM);
     check_reset_access(transfers);
     wait_idle();
@@ -582,6 +605,10 @@ module smg_tile_tb;
     model.send_packet(model.status_request());
     check_reset_access(transfers);
     wait_idle();
+
+    if (!model.seen_restart_zero || !model.seen_restart_counting)
+      model.fail($sformatf("the clipped-point count was not seen to restart after a reset (at zero %b, counting %b)",
+                           model.seen_restart_zero, model.seen_restart_counting));
   endtask
 
   task automatic run_config();
@@ -705,6 +732,26 @@ module smg_tile_tb;
     ready_settings(100, 1, 100, 1);
     arithmetic::clear_counts();
 
+    // Clipped points. Sparse bricks keep the count low, so that single steps
+    // show in it, and an extreme brick then takes it past the limit with
+    // points that clip at several steps each.
+    value = model.random_config(6, 0, 0);
+    value.alpha = 16'h6000;
+    value.beta = 16'h5000;
+    model.send_config(value);
+    for (int i = 0; i < 8; i++)
+      model.insert_packet(2 * PLANE_BEATS + 80 * i, model.status_request());
+    model.add_brick(MODE_SPARSE);
+    model.send_config(model.random_config(4, 1, 1));
+    model.insert_packet(3 * PLANE_BEATS, model.status_request());
+    model.add_brick(MODE_SPARSE);
+    idle_status();
+    model.send_config(model.random_config(4, 0, 0));
+    for (int i = 0; i < 10; i++)
+      model.insert_packet(2 * PLANE_BEATS + 24 * i, model.status_request());
+    model.add_brick(MODE_EXTREME);
+    model.send_packet(model.status_request());
+
     // Odd coefficients and scalars of an odd multiple of 2**13 make exact halves
     for (int operator27 = 0; operator27 < 2; operator27++) begin
       value = model.random_config(4, operator27 != 0, 0);
@@ -750,7 +797,14 @@ module smg_tile_tb;
         model.fail($sformatf("the stimulus reached one saturation limit only at the %s",
                              arithmetic::site_name(site)));
     end
-    wait_idle();
+    idle_status();
+
+    if (!model.seen_below_limit)
+      model.fail("no status beat showed a clipped-point count between 1 and 254");
+    if (!model.seen_past_limit)
+      model.fail("no status beat covered more than 255 clipped points");
+    if (!model.seen_steps_differ)
+      model.fail("no status beat told clipped points from clipping steps");
   endtask
 
   task automatic run_mixed();
diff --git a/tb/smg_tile_tb_pkg.sv b/tb/smg_tile_tb_pkg.sv
index 04ee49c..4f69798 100644
--- a/tb/smg_tile_tb_pkg.sv
+++ b/tb/smg_tile_tb_pkg.sv
@@ -25,6 +25,12 @@ package smg_tile_tb_pkg;
   // Beats that the input buffer may take behind a held packet
   localparam int INPUT_SLACK = 2;
 
+  // Cycles from a direction beat's transfer to the edge whose status request
+  // first covers the first point of its pair (the second point takes one more)
+  localparam int LEAVE_CYCLES = 11;
+
+  localparam int COUNT_MAX = 255;
+
   localparam logic [7:0] TAG_RECORD = 8'h01;
   localparam logic [7:0] TAG_CONFIG = 8'h02;
   localparam logic [7:0] TAG_STATUS = 8'h03;
@@ -48,6 +54,7 @@ package smg_tile_tb_pkg;
   localparam int MODE_RAMP = 1;
   localparam int MODE_TIES = 2;
   localparam int MODE_EXTREME = 3;
+  localparam int MODE_SPARSE = 4;
 
   // Rounding and saturation sites
   localparam int SITE_FACE = 0;
@@ -63,6 +70,9 @@ package smg_tile_tb_pkg;
   localparam int SITE_SOLUTION = 10;
   localparam int SITE_COUNT = 11;
 
+  // Bit of a point's site set that marks a restriction brick
+  localparam int RESTRICTION_MARK = 16;
+
   typedef struct {
     logic [127:0] data;
     logic         last;
@@ -74,6 +84,7 @@ package smg_tile_tb_pkg;
     logic        last;
     longint      needs_records;
     int          brick;
+    longint      position;
   } dir_beat_t;
 
   typedef struct {
@@ -86,6 +97,7 @@ package smg_tile_tb_pkg;
     logic [63:0] data;
     logic        last;
     int          brick;
+    longint      position;
   } coarse_t;
 
   typedef struct {
@@ -93,8 +105,16 @@ package smg_tile_tb_pkg;
     longint      limit;
     bit          open;
     longint      request_edge;
+    longint      covered_low;
+    longint      covered_high;
   } status_expectation_t;
 
+  // A lane position that becomes covered once the edge or record count is reached
+  typedef struct {
+    longint after;
+    longint position;
+  } coverage_mark_t;
+
   typedef struct {
     longint       position;
     logic [127:0] data;
@@ -115,6 +135,10 @@ package smg_tile_tb_pkg;
     static longint saturated_high [SITE_COUNT];
     static longint saturated_low [SITE_COUNT];
 
+    // Steps that clipped in the point being computed, and their sites
+    static int point_steps;
+    static int point_sites;
+
     static function void clear_counts();
       for (int site = 0; site < SITE_COUNT; site++) begin
         ties_up[site] = 0;
@@ -124,6 +148,16 @@ package smg_tile_tb_pkg;
       end
     endfunction
 
+    static function void start_point();
+      point_steps = 0;
+      point_sites = 0;
+    endfunction
+
+    static function void note_clip(int site);
+      point_steps++;
+      point_sites |= 1 << site;
+    endfunction
+
     static function string site_name(int site);
       case (site)
         SITE_FACE:      return "face product";
@@ -162,10 +196,12 @@ package smg_tile_tb_pkg;
     static function longint sat(longint value, int site);
       if (value > VALUE_MAX) begin
         saturated_high[site]++;
+        note_clip(site);
         return VALUE_MAX;
       end
       if (value < VALUE_MIN) begin
         saturated_low[site]++;
+        note_clip(site);
         return VALUE_MIN;
       end
       return value;
@@ -267,6 +303,10 @@ package smg_tile_tb_pkg;
       return word;
     endfunction
 
+    static function logic [7:0] clip_field(longint points);
+      return points > COUNT_MAX ? 8'(COUNT_MAX) : 8'(points);
+    endfunction
+
     static function logic [7:0] saturating_increment(logic [7:0] count);
       return count == 8'hff ? count : count + 8'd1;
     endfunction
@@ -364,6 +404,34 @@ package smg_tile_tb_pkg;
     int     beats_behind_held;
     longint held_packets;
 
+    // Clipped points. Every interior point of the stream since reset has a
+    // lane position, and the prefix sums count the clipped points and the
+    // clipping steps in front of each position. A status beat covers a
+    // prefix whose length the ports pin between covered_low and the high
+    // marks below.
+    int             clipped_prefix [$];
+    longint         steps_prefix [$];
+    int             point_sites [$];
+    longint         brick_position [$];
+    coverage_mark_t leave_marks [$];
+    coverage_mark_t row_marks [$];
+    longint         covered_low;
+    longint         received_high;
+
+    // What the status beats showed of the count
+    longint status_exact;
+    longint status_bounded;
+    int     last_count;
+    int     count_before_reset;
+    bit     seen_below_limit;
+    bit     seen_past_limit;
+    bit     seen_steps_differ;
+    bit     seen_restart_zero;
+    bit     seen_restart_counting;
+    longint checked_through;
+    longint sole_site_checked [SITE_COUNT];
+    longint restriction_checked;
+
     // Output hold rule
     logic        previous_update_valid;
     logic        previous_update_ready;
@@ -402,6 +470,8 @@ package smg_tile_tb_pkg;
     longint  brick_d [];
     longint  brick_dinv [];
     longint  brick_r [];
+    int      brick_steps [];
+    int      brick_sites [];
 
     function new(int seed);
       data_random = new(seed, 0);
@@ -428,6 +498,18 @@ package smg_tile_tb_pkg;
       restriction_bricks = 0;
       closed_words = 0;
       closed_rewritten = 0;
+      status_exact = 0;
+      status_bounded = 0;
+      last_count = 0;
+      count_before_reset = 0;
+      seen_below_limit = 1'b0;
+      seen_past_limit = 1'b0;
+      seen_steps_differ = 1'b0;
+      seen_restart_zero = 1'b0;
+      seen_restart_counting = 1'b0;
+      for (int site = 0; site < SITE_COUNT; site++)
+        sole_site_checked[site] = 0;
+      restriction_checked = 0;
       flush();
     endfunction
 
@@ -472,6 +554,19 @@ package smg_tile_tb_pkg;
       stream_brick = 0;
       queue_marks.delete();
       beats_behind_held = 0;
+
+      // The count restarts from zero
+      clipped_prefix = '{0};
+      steps_prefix = '{0};
+      point_sites.delete();
+      brick_position.delete();
+      leave_marks.delete();
+      row_marks.delete();
+      covered_low = 0;
+      received_high = 0;
+      checked_through = 0;
+      count_before_reset = last_count;
+      last_count = 0;
     endfunction
 
     // Outputs of a brick prove that the lane has started it
@@ -568,6 +663,8 @@ package smg_tile_tb_pkg;
           status.limit = updates_through;
           status.open = 1'b1;
           status.request_edge = cycle;
+          coverage_bounds(status.covered_low, status.covered_high);
+          status.data[79:72] = formats::clip_field(clipped_prefix[status.covered_low]);
           expected_status.push_back(status);
         end
         default: begin
@@ -598,6 +695,109 @@ package smg_tile_tb_pkg;
         dir_beat_index = 0;
       dir_taken++;
       dir_edges.push_back(cycle);
+
+      leave_marks.push_back('{cycle + LEAVE_CYCLES, beat.position + 1});
+      leave_marks.push_back('{cycle + LEAVE_CYCLES + 1, beat.position + 2});
+      if (beat.brick < brick_position.size() && brick_position[beat.brick] > covered_low)
+        covered_low = brick_position[beat.brick];
+    endfunction
+
+    // Lane positions that a status request at this edge covers at least and
+    // at most. A smoothing pair is covered point by point from its direction
+    // beat's edge. Below that, every point up to the one that completes a
+    // coarse beat already sent is covered, and so is every brick before one
+    // whose direction beat was taken. Above it, a point needs its window rows
+    // and, in a smoothing brick, its direction beat.
+    function void coverage_bounds(output longint low, output longint high);
+      while (leave_marks.size() > 0 && leave_marks[0].after <= cycle) begin
+        if (leave_marks[0].position > covered_low)
+          covered_low = leave_marks[0].position;
+        void'(leave_marks.pop_front());
+      end
+      while (row_marks.size() > 0 && row_marks[0].after <= records_taken)
+        received_high = row_marks.pop_front().position;
+
+      high = received_high;
+      if (leave_marks.size() > 0 && leave_marks[0].position - 1 < high)
+        high = leave_marks[0].position - 1;
+      else if (leave_marks.size() == 0 && dir_queue.size() > 0 && dir_queue[0].position < high)
+        high = dir_queue[0].position;
+      low = covered_low;
+      if (low > high) begin
+        fail($sformatf("clipped points: the ports show lane position %0d covered and position %0d not",
+                       low - 1, high));
+        low = high;
+      end
+    endfunction
+
+    // Bits 79:72 of a status beat, and what the run has shown of the count
+    function void check_clip_count(logic [7:0] seen, status_expectation_t status);
+      int low_count;
+      int high_count;
+      int site_set;
+      bit restriction;
+      int sole;
+      low_count = int'(formats::clip_field(clipped_prefix[status.covered_low]));
+      high_count = int'(formats::clip_field(clipped_prefix[status.covered_high]));
+      if (int'(seen) < low_count || int'(seen) > high_count) begin
+        if (low_count == high_count)
+          fail($sformatf("status beat of the request at edge %0d: %0d clipped points, expected %0d (lane positions 0 to %0d)",
+                         status.request_edge, seen, low_count, status.covered_low - 1));
+        else
+          fail($sformatf("status beat of the request at edge %0d: %0d clipped points, expected %0d to %0d (lane positions up to %0d at least and %0d at most)",
+                         status.request_edge, seen, low_count, high_count, status.covered_low - 1,
+                         status.covered_high - 1));
+      end
+      last_count = int'(seen);
+      if (low_count != high_count) begin
+        status_bounded++;
+        return;
+      end
+
+      status_exact++;
+      if (low_count > 0 && low_count < COUNT_MAX)
+        seen_below_limit = 1'b1;
+      if (clipped_prefix[status.covered_low] > COUNT_MAX)
+        seen_past_limit = 1'b1;
+      if (int'(formats::clip_field(steps_prefix[status.covered_low])) != low_count)
+        seen_steps_differ = 1'b1;
+      if (count_before_reset > 0 && low_count == 0)
+        seen_restart_zero = 1'b1;
+      if (low_count > 0 && low_count < count_before_reset)
+        seen_restart_counting = 1'b1;
+
+      // Clipped points pinned below the limit, by the one site that clipped.
+      // A count that missed such a site would have been one short here.
+      if (clipped_prefix[status.covered_low] <= COUNT_MAX) begin
+        for (longint position = checked_through; position < status.covered_low; position++) begin
+          site_set = point_sites[position];
+          restriction = site_set[RESTRICTION_MARK];
+          site_set[RESTRICTION_MARK] = 1'b0;
+          if (restriction && site_set != 0)
+            restriction_checked++;
+          sole = -1;
+          for (int site = 0; site < SITE_COUNT; site++)
+            if (site_set == 1 << site)
+              sole = site;
+          if (sole >= 0)
+            sole_site_checked[sole]++;
+        end
+        if (status.covered_low > checked_through)
+          checked_through = status.covered_low;
+      end
+    endfunction
+
+    function void report_clip_counts();
+      string sites;
+      sites = "";
+      for (int site = 0; site < SITE_COUNT; site++)
+        sites = {sites, $sformatf("%s%s %0d", site == 0 ? "" : ", ", arithmetic::site_name(site),
+                                  sole_site_checked[site])};
+      $display("clipped points: %0d status beats checked exactly, %0d within bounds; below the limit %b, past it %b, points against steps %b, restart after reset %b %b",
+               status_exact, status_bounded, seen_below_limit, seen_past_limit, seen_steps_differ,
+               seen_restart_zero, seen_restart_counting);
+      $display("clipped points checked below the limit: %0d in restriction bricks; by sole site: %s",
+               restriction_checked, sites);
     endfunction
 
     // Update stream monitor
@@ -639,8 +839,9 @@ package smg_tile_tb_pkg;
           return;
         end
         status = expected_status.pop_front();
-        if (data != status.data)
-          fail($sformatf("status beat %h, expected %h", data, status.data));
+        if ({data[95:80], data[71:0]} != {status.data[95:80], status.data[71:0]})
+          fail($sformatf("status beat %h, expected %h outside bits 79:72", data, status.data));
+        check_clip_count(data[79:72], status);
         if (!last)
           fail("status beat without tlast");
         if (updates_taken > status.limit)
@@ -703,6 +904,8 @@ package smg_tile_tb_pkg;
         fail($sformatf("coarse beat %0d: seen %h last %b, expected %h last %b",
                        coarse_taken, data, last, coarse.data, coarse.last));
       coarse_taken++;
+      if (coarse.position > covered_low)
+        covered_low = coarse.position;
     endfunction
 
     function void measure_start();
@@ -890,6 +1093,35 @@ package smg_tile_tb_pkg;
           brick_d[index] = pick_extreme();
           brick_dinv[index] = data_random.coin() ? longint'(random_coefficient()) : 4095;
         end
+        MODE_SPARSE: begin
+          // Values below 2**18, which seldom clip, and a planted point at
+          // about one in 24
+          brick_u[index] = data_random.signed_value(19);
+          brick_a[index] = longint'(random_coefficient());
+          brick_f[index] = data_random.signed_value(19);
+          brick_d[index] = data_random.signed_value(19);
+          brick_dinv[index] = longint'(random_coefficient());
+          case (data_random.below(96))
+            0: begin
+              brick_u[index] = data_random.coin() ? VALUE_MAX : VALUE_MIN;
+              brick_a[index] = 4095;
+            end
+            1:       brick_f[index] = data_random.coin() ? VALUE_MAX : VALUE_MIN;
+            2:       brick_d[index] = data_random.coin() ? VALUE_MAX : VALUE_MIN;
+            3: begin
+              // With alpha 1.5 and beta 1.25 this clips the sum for d' alone
+              // for most neighbour coefficients: r and z come out near 0.42,
+              // and u + alpha * z + beta * d stays in range, so that d' is
+              // the only step that shows the clip.
+              brick_u[index] = -(VALUE_MAX >>> 2);
+              brick_a[index] = 0;
+              brick_f[index] = VALUE_MAX / 20;
+              brick_d[index] = VALUE_MAX * 2 / 5;
+              brick_dinv[index] = 4095;
+            end
+            default: ;
+          endcase
+        end
         default: begin
           brick_u[index] = random_magnitude();
           brick_a[index] = longint'(random_coefficient());
@@ -1009,6 +1241,9 @@ package smg_tile_tb_pkg;
       int fine_x;
       longint weight;
       int brick;
+      longint first_position;
+      int completing_row;
+      int completing_plane;
 
       push_inserts_up_to(0);
       configuration = generated_config;
@@ -1017,12 +1252,16 @@ package smg_tile_tb_pkg;
       record_base = generated_records;
       brick = bricks_added++;
       brick_first_record.push_back(record_base);
+      first_position = longint'(clipped_prefix.size() - 1);
+      brick_position.push_back(first_position);
       brick_u = new[points];
       brick_a = new[points];
       brick_f = new[points];
       brick_d = new[points];
       brick_dinv = new[points];
       brick_r = new[points];
+      brick_steps = new[points];
+      brick_sites = new[points];
       for (int z = 0; z < depth; z++)
         for (int row = 0; row < HEIGHT; row++)
           for (int column = 0; column < WIDTH; column++)
@@ -1045,22 +1284,34 @@ package smg_tile_tb_pkg;
       brick_pauses.delete();
 
       // Residuals of the interior
-      for (int i = 0; i < points; i++)
+      for (int i = 0; i < points; i++) begin
         brick_r[i] = 0;
+        brick_steps[i] = 0;
+        brick_sites[i] = 0;
+      end
       for (int z = 1; z < depth - 1; z++)
         for (int row = 1; row < HEIGHT - 1; row++)
-          for (int column = 1; column < WIDTH - 1; column++)
-            brick_r[point(column, row, z)] = residual(column, row, z);
+          for (int column = 1; column < WIDTH - 1; column++) begin
+            centre = point(column, row, z);
+            arithmetic::start_point();
+            brick_r[centre] = residual(column, row, z);
+            brick_steps[centre] = arithmetic::point_steps;
+            brick_sites[centre] = arithmetic::point_sites;
+          end
 
       if (!configuration.restriction) begin
         for (int z = 1; z < depth - 1; z++)
           for (int row = 1; row < HEIGHT - 1; row++)
             for (int pair = 0; pair < ROW_PAIRS; pair++) begin
               centre = point(1 + 2 * pair, row, z);
-              for (int k = 0; k < 2; k++)
+              for (int k = 0; k < 2; k++) begin
+                arithmetic::start_point();
                 arithmetic::smooth_point(configuration, brick_u[centre + k], brick_r[centre + k],
                                          brick_d[centre + k], brick_dinv[centre + k],
                                          u_new[k], d_new[k]);
+                brick_steps[centre + k] += arithmetic::point_steps;
+                brick_sites[centre + k] |= arithmetic::point_sites;
+              end
               last = row == HEIGHT - 2 && pair == ROW_PAIRS - 1;
               field[0] = u_new[0];
               field[1] = d_new[0];
@@ -1080,6 +1331,8 @@ package smg_tile_tb_pkg;
                 dir_beat.last = !last;
               dir_beat.needs_records = record_base + longint'((z + 1) * PLANE_BEATS + (row + 2) * ROW_BEATS);
               dir_beat.brick = brick;
+              dir_beat.position = first_position +
+                                  longint'(((z - 1) * (HEIGHT - 2) + row - 1) * (WIDTH - 2) + 2 * pair);
               dir_queue.push_back(dir_beat);
             end
       end else begin
@@ -1105,9 +1358,33 @@ package smg_tile_tb_pkg;
               coarse.data = {field[1][31:0], field[0][31:0]};
               coarse.last = j == COARSE_HEIGHT - 1 && i == COARSE_WIDTH - 2;
               coarse.brick = brick;
+
+              // The beat is complete at fine point (2i+3, 2j+1) of its last
+              // plane, which is a boundary point in the last row
+              completing_plane = 2 * k + 1 < depth - 2 ? 2 * k + 1 : depth - 2;
+              completing_row = 2 * j + 1;
+              coarse.position = first_position +
+                                longint'((completing_plane - 1) * (HEIGHT - 2) * (WIDTH - 2) +
+                                         (completing_row - 1) * (WIDTH - 2));
+              if (completing_row <= HEIGHT - 2)
+                coarse.position += longint'(2 * i + 3 < WIDTH - 2 ? 2 * i + 3 : WIDTH - 2);
               expected_coarse.push_back(coarse);
             end
       end
+
+      // Lane positions of the interior, each row with the records its window needs
+      for (int z = 1; z < depth - 1; z++)
+        for (int row = 1; row < HEIGHT - 1; row++) begin
+          for (int column = 1; column < WIDTH - 1; column++) begin
+            centre = point(column, row, z);
+            clipped_prefix.push_back(clipped_prefix[$] + int'(brick_steps[centre] > 0));
+            steps_prefix.push_back(steps_prefix[$] + longint'(brick_steps[centre]));
+            point_sites.push_back(brick_sites[centre] |
+                                  (int'(configuration.restriction) << RESTRICTION_MARK));
+          end
+          row_marks.push_back('{record_base + longint'((z + 1) * PLANE_BEATS + (row + 2) * ROW_BEATS),
+                                longint'(clipped_prefix.size() - 1)});
+        end
     endfunction
 
   endclass
