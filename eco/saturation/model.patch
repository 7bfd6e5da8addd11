diff --git a/model/smg_model.py b/model/smg_model.py
index 83ef557..87f963b 100644
--- a/model/smg_model.py
+++ b/model/smg_model.py
@@ -7,6 +7,7 @@ Arithmetic). Arrays are indexed [z][y][x].
 U_BITS = 24
 U_MIN = -(1 << (U_BITS - 1))
 U_MAX = (1 << (U_BITS - 1)) - 1
+COUNT_MAX = 255
 
 
 def rne(value, shift):
@@ -19,12 +20,16 @@ def rne(value, shift):
     return quotient
 
 
-def sat(value):
-    return max(U_MIN, min(U_MAX, value))
+def sat(value, clips=None, step=None):
+    """Clamp to 24 bits. A step that changes its argument is appended to clips."""
+    result = max(U_MIN, min(U_MAX, value))
+    if clips is not None and result != value:
+        clips.append(step)
+    return result
 
 
-def product(x, y, shift):
-    return sat(rne(x * y, shift))
+def product(x, y, shift, clips=None, step=None):
+    return sat(rne(x * y, shift), clips, step)
 
 
 FACES = [(dz, dy, dx) for dz in (-1, 0, 1) for dy in (-1, 0, 1) for dx in (-1, 0, 1)
@@ -35,41 +40,42 @@ CORNERS = [(dz, dy, dx) for dz in (-1, 0, 1) for dy in (-1, 0, 1) for dx in (-1,
            if abs(dz) + abs(dy) + abs(dx) == 3]
 
 
-def apply_7point(u, a, z, y, x):
+def apply_7point(u, a, z, y, x, clips=None):
     centre = u[z][y][x]
     total = 0
     for dz, dy, dx in FACES:
         mean = a[z][y][x] + a[z + dz][y + dy][x + dx]
         difference = centre - u[z + dz][y + dy][x + dx]
-        total += product(mean, difference, 13)
+        total += product(mean, difference, 13, clips, "face")
     return total
 
 
-def apply_27point(u, coefficients, z, y, x):
+def apply_27point(u, coefficients, z, y, x, clips=None):
     c0, c1, c2, c3 = coefficients
 
     def class_sum(offsets):
         return sum(u[z + dz][y + dy][x + dx] for dz, dy, dx in offsets)
 
-    return (product(c0, u[z][y][x], 12)
-            - product(c1, class_sum(FACES), 12)
-            - product(c2, class_sum(EDGES), 12)
-            - product(c3, class_sum(CORNERS), 12))
+    return (product(c0, u[z][y][x], 12, clips, "c0")
+            - product(c1, class_sum(FACES), 12, clips, "c1")
+            - product(c2, class_sum(EDGES), 12, clips, "c2")
+            - product(c3, class_sum(CORNERS), 12, clips, "c3"))
 
 
-def residual(u, a, f, config, z, y, x):
+def residual(u, a, f, config, z, y, x, clips=None):
     if config["operator"] == 0:
-        au = apply_7point(u, a, z, y, x)
+        au = apply_7point(u, a, z, y, x, clips)
     else:
-        au = apply_27point(u, config["coefficients"], z, y, x)
-    return sat(f[z][y][x] - au)
+        au = apply_27point(u, config["coefficients"], z, y, x, clips)
+    return sat(f[z][y][x] - au, clips, "r")
 
 
-def smooth_point(u_centre, r, d, dinv, alpha, beta):
+def smooth_point(u_centre, r, d, dinv, alpha, beta, clips=None):
     """Returns (u', d') of one interior point."""
-    z = product(dinv, r, 12)
-    direction = sat(product(alpha, z, 14) + product(beta, d, 14))
-    return sat(u_centre + direction), direction
+    z = product(dinv, r, 12, clips, "z")
+    direction = sat(product(alpha, z, 14, clips, "alpha") + product(beta, d, 14, clips, "beta"),
+                    clips, "d'")
+    return sat(u_centre + direction, clips, "u'"), direction
 
 
 def interior(depth, height, width):
@@ -90,6 +96,35 @@ def smooth_brick(u, a, f, d, dinv, config):
     return updates
 
 
+def clipping_steps(u, a, f, config, z, y, x, d=None, dinv=None):
+    """Steps that clip at one interior point, in the order they are computed.
+
+    A restriction brick (config["pass"] == 1) computes only the steps up to r,
+    and then d and dinv are not needed.
+    """
+    clips = []
+    r = residual(u, a, f, config, z, y, x, clips)
+    if not config.get("pass", 0):
+        smooth_point(u[z][y][x], r, d[z][y][x], dinv[z][y][x],
+                     config["alpha"], config["beta"], clips)
+    return clips
+
+
+def clipped_points(u, a, f, config, d=None, dinv=None):
+    """Whether each interior point of a brick clips, in lane order."""
+    depth, height, width = len(u), len(u[0]), len(u[0][0])
+    return [bool(clipping_steps(u, a, f, config, z, y, x, d, dinv))
+            for z, y, x in interior(depth, height, width)]
+
+
+def clip_count(flags, count=0):
+    """The status beat's clipped-point count after a sequence of points."""
+    for clipped in flags:
+        if clipped:
+            count = min(COUNT_MAX, count + 1)
+    return count
+
+
 def restrict_brick(u, a, f, config):
     """Coarse residuals R[k][j][i] by full weighting, 26 fraction bits."""
     depth, height, width = len(u), len(u[0]), len(u[0][0])
diff --git a/model/test_model.py b/model/test_model.py
index 7e663b1..2d3ef76 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -116,3 +116,137 @@ def test_restriction_matches_weights():
                    for z in range(1, 4) for y in range(1, 4) for x in range(1, 4))
     assert coarse[1][1][1] == expected
     assert sum(len(plane) * len(plane[0]) for plane in coarse) == 3 * 3 * 4
+
+
+# Clipped points
+
+SMOOTHING = {"operator": 0, "pass": 0, "alpha": 0, "beta": 0}
+
+
+def test_sat_reports_only_a_change():
+    clips = []
+    assert model.sat(model.U_MAX, clips, "r") == model.U_MAX
+    assert model.sat(model.U_MIN, clips, "r") == model.U_MIN
+    assert clips == []
+    assert model.sat(model.U_MAX + 1, clips, "r") == model.U_MAX
+    assert model.sat(model.U_MIN - 1, clips, "u'") == model.U_MIN
+    assert clips == ["r", "u'"]
+
+
+def test_face_product_clips():
+    # u = MAX everywhere but one face at MIN, a = 4095/4096 everywhere. That
+    # face gives 8190 * (2**24 - 1) / 2**13 = 16773119 (rounded), which clips to
+    # MAX, and the other faces give 0. So Au = MAX and r = -MAX, which fits.
+    u = uniform_brick(model.U_MAX)
+    u[1][1][2] = model.U_MIN
+    a = uniform_brick(4095)
+    f = uniform_brick(0)
+    assert model.rne(8190 * (model.U_MAX - model.U_MIN), 13) == 16773119
+    clips = []
+    assert model.residual(u, a, f, SMOOTHING, 1, 1, 1, clips) == -model.U_MAX
+    assert clips == ["face"]
+    d = uniform_brick(0)
+    dinv = uniform_brick(0)
+    assert model.clipping_steps(u, a, f, SMOOTHING, 1, 1, 1, d, dinv) == ["face"]
+    assert model.clipped_points(u, a, f, SMOOTHING, d, dinv) == [True]
+
+
+def test_27point_face_class_clips():
+    # u = MAX everywhere: p0 = 4095 * MAX / 4096 = 8386559 fits, p1 = 6 * 4095 *
+    # MAX / 4096 = 50319354 clips to MAX, c2 = c3 = 0. Au = -2048 and r = 2048.
+    u = uniform_brick(model.U_MAX)
+    a = uniform_brick(0)
+    f = uniform_brick(0)
+    config = {"operator": 1, "pass": 1, "coefficients": (4095, 4095, 0, 0)}
+    clips = []
+    assert model.residual(u, a, f, config, 1, 1, 1, clips) == 2048
+    assert clips == ["c1"]
+    assert model.clipped_points(u, a, f, config) == [True]
+
+
+def test_residual_clips():
+    # The unit spike of test_7point_unit_spike gives Au = 3.0, so f = MIN
+    # takes r below the range.
+    u = uniform_brick(0)
+    u[1][1][1] = ONE
+    a = uniform_brick(2048)
+    f = uniform_brick(model.U_MIN)
+    clips = []
+    assert model.residual(u, a, f, {"operator": 0}, 1, 1, 1, clips) == model.U_MIN
+    assert clips == ["r"]
+
+
+def test_direction_sum_clips():
+    # z = 0.5 * 8000000 = 4000000, alpha * z = 1.5 * z = 6000000 and beta * d
+    # = 3000000 both fit, their sum of 9000000 clips. u' = MIN + MAX = -1.
+    clips = []
+    u_new, d_new = model.smooth_point(model.U_MIN, 8000000, 3000000, 2048, 24576, 16384, clips)
+    assert (u_new, d_new) == (-1, model.U_MAX)
+    assert clips == ["d'"]
+
+
+def test_scaled_residual_never_clips():
+    # dinv is below 1.0, so z stays inside the range at both ends of r
+    clips = []
+    model.smooth_point(0, model.U_MIN, 0, 4095, 0, 0, clips)
+    model.smooth_point(0, model.U_MAX, 0, 4095, 0, 0, clips)
+    assert clips == []
+    assert model.product(4095, model.U_MIN, 12) == -8386560
+
+
+def test_several_steps_count_once():
+    # u = f = d = MAX everywhere gives Au = 0 and r = MAX, which fits.
+    # z = 8386559 fits too, but alpha * z = 16772606 and beta * d clip, then
+    # their sum, then u + d'. Four steps clip at the one point.
+    u = uniform_brick(model.U_MAX)
+    a = uniform_brick(4095)
+    f = uniform_brick(model.U_MAX)
+    d = uniform_brick(model.U_MAX)
+    dinv = uniform_brick(4095)
+    config = {"operator": 0, "pass": 0, "alpha": 32767, "beta": 32767}
+    assert model.product(32767, 8386559, 14) == model.U_MAX
+    steps = model.clipping_steps(u, a, f, config, 1, 1, 1, d, dinv)
+    assert steps == ["alpha", "beta", "d'", "u'"]
+    flags = model.clipped_points(u, a, f, config, d, dinv)
+    assert flags == [True]
+    assert model.clip_count(flags) == 1
+    assert model.clip_count(flags * 3) == 3
+
+
+def test_restriction_stops_at_residual():
+    # The point of test_several_steps_count_once clips only after r, so it
+    # does not count in a restriction brick
+    u = uniform_brick(model.U_MAX)
+    a = uniform_brick(4095)
+    f = uniform_brick(model.U_MAX)
+    config = {"operator": 0, "pass": 1}
+    assert model.clipping_steps(u, a, f, config, 1, 1, 1) == []
+    assert model.clipped_points(u, a, f, config) == [False]
+
+
+def test_boundary_points_never_count():
+    # 4x4x4 with u = 1.0 at the eight interior points, 0 on the boundary and
+    # a = 0.5: each interior point has three boundary faces, so Au = 1.5 and
+    # f = MIN takes r below the range. f = 0 at (1, 1, 1) leaves it unclipped.
+    # The boundary, with f = MIN too, is never computed.
+    size = 4
+    u = [[[ONE if 0 < x < 3 and 0 < y < 3 and 0 < z < 3 else 0 for x in range(size)]
+          for y in range(size)] for z in range(size)]
+    a = [[[2048] * size for _ in range(size)] for _ in range(size)]
+    f = [[[model.U_MIN] * size for _ in range(size)] for _ in range(size)]
+    f[1][1][1] = 0
+    config = {"operator": 0, "pass": 1}
+    assert model.residual(u, a, f, config, 1, 1, 1) == -3 * ONE // 2
+    flags = model.clipped_points(u, a, f, config)
+    assert len(flags) == 8
+    assert flags == [False] + [True] * 7
+    assert model.clip_count(flags) == 7
+
+
+def test_count_saturates():
+    assert model.clip_count([True] * 254) == 254
+    assert model.clip_count([True] * 255) == 255
+    assert model.clip_count([True] * 300) == 255
+    assert model.clip_count([True, False] * 10, count=250) == 255
+    assert model.clip_count([False] * 5, count=255) == 255
+    assert model.clip_count([False, True, False], count=7) == 8
