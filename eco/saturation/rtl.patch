diff --git a/rtl/smg_lane.sv b/rtl/smg_lane.sv
index 74b7b67..afeb8cb 100644
--- a/rtl/smg_lane.sv
+++ b/rtl/smg_lane.sv
@@ -32,11 +32,13 @@ module smg_lane #(
   output logic [$clog2(256/BRICK_WIDTH)-1:0]   residual_y,
   output logic [7:0]                           residual_z,
   output logic                                 residual_last_plane,
+  output logic                                 residual_clipped,
   output logic                                 update_valid,
   output logic [23:0]                          update_u,
   output logic [23:0]                          update_d,
   output logic [$clog2(BRICK_WIDTH)-1:0]       update_x,
-  output logic [$clog2(256/BRICK_WIDTH)-1:0]   update_y
+  output logic [$clog2(256/BRICK_WIDTH)-1:0]   update_y,
+  output logic                                 update_clipped
 );
 
   localparam int HEIGHT = 256 / BRICK_WIDTH;
@@ -347,6 +349,7 @@ module smg_lane #(
 
   // L3-L4 operator products
   logic signed [23:0] l4_product [6];
+  logic [5:0] l4_product_clipped;
 
   for (genvar n = 0; n < 6; n++) begin : g_operator_product
     // Width of b: the edge sum, a face or corner sum, or a difference
@@ -355,6 +358,7 @@ module smg_lane #(
     logic [12:0] a;
     logic [B_WIDTH-1:0] b;
     logic signed [23:0] product;
+    logic clipped;
 
     assign a = l2_a[n];
     assign b = l2_b[n][B_WIDTH-1:0];
@@ -370,10 +374,12 @@ module smg_lane #(
       .stage2_clk (stage_clk[4]),
       .a          (a),
       .b          (b),
-      .product    (product)
+      .product    (product),
+      .clipped    (clipped)
     );
 
     assign l4_product[n] = product;
+    assign l4_product_clipped[n] = clipped;
   end
 
   logic [X_BITS-1:0] l3_x;
@@ -439,6 +445,17 @@ module smg_lane #(
                       + 28'(flipped[1]) + 28'(flipped[2]) + 28'(flipped[3]) + correction;
   assign residual_new = saturate(32'(residual_sum));
 
+  // L5 clip flag
+  // The sum lies in the 24-bit range exactly where its bits 27:23 are all
+  // equal. Those bits are registered with the residual and tested after
+  // the register, since the carry into them comes last.
+  logic [4:0] residual_top;
+  logic residual_interior;
+  logic residual_product_clipped;
+
+  assign residual_clipped = residual_product_clipped
+                          | (residual_interior & !(&residual_top || !(|residual_top)));
+
   logic [23:0] l5_u;
   logic [23:0] l5_d;
   logic [11:0] l5_dinv;
@@ -449,6 +466,9 @@ module smg_lane #(
     residual_y <= l4_y;
     residual_z <= l4_z;
     residual_last_plane <= l4_last_plane;
+    residual_top <= residual_sum[27:23];
+    residual_interior <= l4_interior;
+    residual_product_clipped <= l4_interior & |l4_product_clipped;
     l5_u <= l4_u;
     l5_d <= l4_d;
     l5_dinv <= l4_dinv;
@@ -456,6 +476,7 @@ module smg_lane #(
 
   // L6-L7 z = dinv * r
   logic signed [23:0] l7_z;
+  logic l7_z_clipped;
 
   smg_mul_rne #(
     .A_WIDTH  (12),
@@ -468,36 +489,43 @@ module smg_lane #(
     .stage2_clk (stage_clk[7]),
     .a          (l5_dinv),
     .b          (residual),
-    .product    (l7_z)
+    .product    (l7_z),
+    .clipped    (l7_z_clipped)
   );
 
   logic [X_BITS-1:0] l6_x;
   logic [Y_BITS-1:0] l6_y;
   logic [23:0] l6_u;
   logic [23:0] l6_d;
+  logic l6_clipped;
 
   always_ff @(posedge stage_clk[6]) begin
     l6_x <= residual_x;
     l6_y <= residual_y;
     l6_u <= l5_u;
     l6_d <= l5_d;
+    l6_clipped <= residual_clipped;
   end
 
   logic [X_BITS-1:0] l7_x;
   logic [Y_BITS-1:0] l7_y;
   logic [23:0] l7_u;
   logic [23:0] l7_d;
+  logic l7_clipped;
 
   always_ff @(posedge stage_clk[7]) begin
     l7_x <= l6_x;
     l7_y <= l6_y;
     l7_u <= l6_u;
     l7_d <= l6_d;
+    l7_clipped <= l6_clipped;
   end
 
   // L8-L9 alpha * z and beta * d
   logic signed [23:0] l9_alpha_product;
   logic signed [23:0] l9_beta_product;
+  logic l9_alpha_clipped;
+  logic l9_beta_clipped;
 
   smg_mul_rne #(
     .A_WIDTH  (16),
@@ -510,7 +538,8 @@ module smg_lane #(
     .stage2_clk (stage_clk[9]),
     .a          (cfg_alpha),
     .b          (l7_z),
-    .product    (l9_alpha_product)
+    .product    (l9_alpha_product),
+    .clipped    (l9_alpha_clipped)
   );
 
   smg_mul_rne #(
@@ -524,27 +553,32 @@ module smg_lane #(
     .stage2_clk (stage_clk[9]),
     .a          (cfg_beta),
     .b          (l7_d),
-    .product    (l9_beta_product)
+    .product    (l9_beta_product),
+    .clipped    (l9_beta_clipped)
   );
 
   logic [X_BITS-1:0] l8_x;
   logic [Y_BITS-1:0] l8_y;
   logic [23:0] l8_u;
+  logic l8_clipped;
 
   always_ff @(posedge stage_clk[8]) begin
     l8_x <= l7_x;
     l8_y <= l7_y;
     l8_u <= l7_u;
+    l8_clipped <= l7_clipped | l7_z_clipped;
   end
 
   logic [X_BITS-1:0] l9_x;
   logic [Y_BITS-1:0] l9_y;
   logic [23:0] l9_u;
+  logic l9_clipped;
 
   always_ff @(posedge stage_clk[9]) begin
     l9_x <= l8_x;
     l9_y <= l8_y;
     l9_u <= l8_u;
+    l9_clipped <= l8_clipped;
   end
 
   // L10 d' and u'
@@ -553,6 +587,7 @@ module smg_lane #(
   // of d' while d' itself is summed, so that its saturation only picks one.
   logic signed [24:0] direction_sum;
   logic signed [23:0] direction;
+  logic signed [25:0] solution_sum;
   logic signed [23:0] solution_open;
   logic signed [23:0] solution_high;
   logic signed [23:0] solution_low;
@@ -560,7 +595,8 @@ module smg_lane #(
 
   assign direction_sum = l9_alpha_product + l9_beta_product;
   assign direction = saturate(32'(direction_sum));
-  assign solution_open = saturate(32'($signed(l9_u)) + 32'(l9_alpha_product) + 32'(l9_beta_product));
+  assign solution_sum = 26'($signed(l9_u)) + 26'(l9_alpha_product) + 26'(l9_beta_product);
+  assign solution_open = saturate(32'(solution_sum));
   assign solution_high = saturate(32'($signed(l9_u)) + 32'sd8388607);
   assign solution_low = saturate(32'($signed(l9_u)) - 32'sd8388608);
 
@@ -572,11 +608,22 @@ module smg_lane #(
     else
       solution = solution_open;
 
+  // L10 clip flag
+  // A saturated d' has set the flag already, so u' needs testing only where
+  // d' equals pa + pb, and there u + pa + pb is exactly u + d'.
+  logic direction_clipped;
+  logic solution_clipped;
+
+  assign direction_clipped = direction_sum > 25'sd8388607 || direction_sum < -25'sd8388608;
+  // In range exactly where bits 25:23 are all equal, as for the residual
+  assign solution_clipped = !(&solution_sum[25:23] || !(|solution_sum[25:23]));
+
   always_ff @(posedge stage_clk[10]) begin
     update_u <= solution;
     update_d <= direction;
     update_x <= l9_x;
     update_y <= l9_y;
+    update_clipped <= l9_clipped | l9_alpha_clipped | l9_beta_clipped | direction_clipped | solution_clipped;
   end
 
 endmodule
diff --git a/rtl/smg_mul_rne.sv b/rtl/smg_mul_rne.sv
index 11a5c97..57c76ca 100644
--- a/rtl/smg_mul_rne.sv
+++ b/rtl/smg_mul_rne.sv
@@ -13,7 +13,8 @@ module smg_mul_rne #(
   input  logic                      stage2_clk,
   input  logic [A_WIDTH-1:0]        a,
   input  logic [B_WIDTH-1:0]        b,
-  output logic signed [23:0]        product
+  output logic signed [23:0]        product,
+  output logic                      clipped
 );
 
   // Product bits below the rounding bit that come from the low product
@@ -77,4 +78,7 @@ module smg_mul_rne #(
     else
       product <= nearest_even[23:0];
 
+  always_ff @(posedge stage2_clk)
+    clipped <= nearest_even > MAXIMUM || nearest_even < MINIMUM;
+
 endmodule
diff --git a/rtl/smg_stream_out.sv b/rtl/smg_stream_out.sv
index 0b17126..d2340ef 100644
--- a/rtl/smg_stream_out.sv
+++ b/rtl/smg_stream_out.sv
@@ -15,6 +15,9 @@ module smg_stream_out #(
   input  logic [23:0]                          update_d,
   input  logic [$clog2(BRICK_WIDTH)-1:0]       update_x,
   input  logic [$clog2(256/BRICK_WIDTH)-1:0]   update_y,
+  input  logic                                 update_clipped,
+  input  logic                                 residual_valid,
+  input  logic                                 residual_clipped,
   input  logic                                 coarse_valid,
   input  logic [63:0]                          coarse_data,
   input  logic                                 coarse_last,
@@ -70,11 +73,22 @@ module smg_stream_out #(
   assign pair_data = {update_d, update_u, first_point};
   assign pair_last = update_x == X_BITS'(BRICK_WIDTH - 2) && update_y == ROW_BITS'(HEIGHT - 2);
 
+  // Clipped points
+  logic       point_clipped;
+  logic [7:0] clipped_points;
+  logic [7:0] clipped_next;
+
+  assign point_clipped = (update_valid && update_clipped) || (residual_valid && residual_clipped);
+  assign clipped_next = point_clipped && clipped_points != 8'd255 ? clipped_points + 8'd1 : clipped_points;
+
   // Status register
+  // The count is taken from its next value, so that the beat also covers
+  // the points that leave the lane in the cycle after the request's transfer.
   logic        status_wait;
   logic        status_valid;
   logic        status_clk;
   logic [57:0] status_beat;
+  logic [7:0]  status_clipped;
 
   smg_clock_gate u_status_gate (
     .clk         (clk),
@@ -83,8 +97,10 @@ module smg_stream_out #(
     .gated_clk   (status_clk)
   );
 
-  always_ff @(posedge status_clk)
+  always_ff @(posedge status_clk) begin
     status_beat <= status_data;
+    status_clipped <= clipped_next;
+  end
 
   assign status_busy = status_wait || (m_upd_tvalid && m_upd_tuser);
 
@@ -135,6 +151,7 @@ module smg_stream_out #(
       update_count <= '0;
       status_wait <= 1'b0;
       status_valid <= 1'b0;
+      clipped_points <= '0;
     end else begin
       if (update_push)
         update_write <= update_write + 3'd1;
@@ -152,6 +169,7 @@ module smg_stream_out #(
         status_valid <= 1'b1;
       else if (load_status)
         status_valid <= 1'b0;
+      clipped_points <= clipped_next;
     end
 
   // Update output register
@@ -166,7 +184,7 @@ module smg_stream_out #(
 
   always_ff @(posedge upd_clk)
     if (load_status)
-      m_upd_tdata <= {24'd0, 8'(BRICK_WIDTH), 6'd0, status_beat};
+      m_upd_tdata <= {16'd0, status_clipped, 8'(BRICK_WIDTH), 6'd0, status_beat};
     else if (load_update)
       m_upd_tdata <= update_head[95:0];
     else
diff --git a/rtl/smg_tile.sv b/rtl/smg_tile.sv
index a9fd8d3..2506229 100644
--- a/rtl/smg_tile.sv
+++ b/rtl/smg_tile.sv
@@ -288,11 +288,13 @@ module smg_tile #(
   logic [ROW_BITS-1:0] residual_y;
   logic [7:0]          residual_z;
   logic                residual_last_plane;
+  logic                residual_clipped;
   logic                update_valid;
   logic [23:0]         update_u;
   logic [23:0]         update_d;
   logic [X_BITS-1:0]   update_x;
   logic [ROW_BITS-1:0] update_y;
+  logic                update_clipped;
 
   smg_lane #(
     .BRICK_WIDTH (BRICK_WIDTH)
@@ -323,11 +325,13 @@ module smg_tile #(
     .residual_y          (residual_y),
     .residual_z          (residual_z),
     .residual_last_plane (residual_last_plane),
+    .residual_clipped    (residual_clipped),
     .update_valid        (update_valid),
     .update_u            (update_u),
     .update_d            (update_d),
     .update_x            (update_x),
-    .update_y            (update_y)
+    .update_y            (update_y),
+    .update_clipped      (update_clipped)
   );
 
   // Restriction
@@ -356,32 +360,35 @@ module smg_tile #(
   smg_stream_out #(
     .BRICK_WIDTH (BRICK_WIDTH)
   ) u_stream_out (
-    .clk            (clk),
-    .rst_first_n    (rst_first_n),
-    .scan_en        (scan_en),
-    .update_valid   (update_valid),
-    .update_u       (update_u),
-    .update_d       (update_d),
-    .update_x       (update_x),
-    .update_y       (update_y),
-    .coarse_valid   (coarse_valid),
-    .coarse_data    (coarse_data),
-    .coarse_last    (coarse_last),
-    .status_request (status_request),
-    .status_push    (status_push),
-    .status_data    (status_data),
-    .status_busy    (status_busy),
-    .update_sent    (update_sent),
-    .coarse_sent    (coarse_sent),
-    .m_upd_tdata    (m_upd_tdata),
-    .m_upd_tvalid   (m_upd_tvalid),
-    .m_upd_tready   (m_upd_tready),
-    .m_upd_tlast    (m_upd_tlast),
-    .m_upd_tuser    (m_upd_tuser),
-    .m_res_tdata    (m_res_tdata),
-    .m_res_tvalid   (m_res_tvalid),
-    .m_res_tready   (m_res_tready),
-    .m_res_tlast    (m_res_tlast)
+    .clk              (clk),
+    .rst_first_n      (rst_first_n),
+    .scan_en          (scan_en),
+    .update_valid     (update_valid),
+    .update_u         (update_u),
+    .update_d         (update_d),
+    .update_x         (update_x),
+    .update_y         (update_y),
+    .update_clipped   (update_clipped),
+    .residual_valid   (residual_valid),
+    .residual_clipped (residual_clipped),
+    .coarse_valid     (coarse_valid),
+    .coarse_data      (coarse_data),
+    .coarse_last      (coarse_last),
+    .status_request   (status_request),
+    .status_push      (status_push),
+    .status_data      (status_data),
+    .status_busy      (status_busy),
+    .update_sent      (update_sent),
+    .coarse_sent      (coarse_sent),
+    .m_upd_tdata      (m_upd_tdata),
+    .m_upd_tvalid     (m_upd_tvalid),
+    .m_upd_tready     (m_upd_tready),
+    .m_upd_tlast      (m_upd_tlast),
+    .m_upd_tuser      (m_upd_tuser),
+    .m_res_tdata      (m_res_tdata),
+    .m_res_tvalid     (m_res_tvalid),
+    .m_res_tready     (m_res_tready),
+    .m_res_tlast      (m_res_tlast)
   );
 
   // Halo ring
