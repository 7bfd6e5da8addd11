Specification of smg_tile
=========================

smg_tile is one tile of a structured-grid multigrid solver. The host streams
a brick of the fine grid through it plane by plane, and the tile sweeps a
3x3x3 window over the brick at one point per cycle. In a smoothing brick it
applies one step of a Jacobi-preconditioned Chebyshev smoother and sends the
new solution and direction east. In a restriction brick it sends the
residual, restricted to the coarse grid by full weighting, east instead. A
288-bit halo ring of the interconnect passes through the tile from north to
south in two register stages and has nothing to do with the rest.

The ports, record formats, tags and the outcome of every collision are in
the interface document. This document defines the arithmetic, the way the
tile works, its timing and its layout.

Arithmetic
----------

All values are integers below. A value ``v`` with ``n`` fraction bits stands
for ``v / 2**n``. ``u``, ``f``, ``d`` and the results ``r``, ``z``, ``d'``,
``u'`` have 20 fraction bits, ``a``, ``dinv`` and ``c0`` to ``c3`` are 12-bit
unsigned with 12 fraction bits, and ``alpha`` and ``beta`` have 14.

Two helper operations are used:

* ``rne(v, k)`` divides ``v`` by ``2**k`` and rounds to the nearest integer,
  ties to even. With ``q = floor(v / 2**k)`` and ``m = v - q * 2**k``, the
  result is ``q + 1`` when ``m > 2**(k-1)``, or when ``m = 2**(k-1)`` and
  ``q`` is odd, and ``q`` otherwise.
* ``sat(v)`` clamps ``v`` to the 24-bit range ``-2**23`` to ``2**23 - 1``.

Every product is rounded once and saturated once: ``p = sat(rne(x * y, k))``
with ``k`` chosen to leave 20 fraction bits. Sums of neighbours and of
saturated products are exact.

**7-point operator.** For the centre point ``c`` and each of its six face
neighbours ``n`` (``x±1``, ``y±1``, ``z±1``):

.. code-block:: text

   s_n  = a_c + a_n                      13 bits, 13 fraction bits (the mean)
   e_n  = u_c - u_n                      25 bits
   p_n  = sat(rne(s_n * e_n, 13))        38-bit product
   Au   = p_1 + ... + p_6                27 bits

**27-point operator.** The 26 neighbours are summed by class, each sum
exact: ``S_f`` over the 6 face neighbours (27 bits), ``S_e`` over the 12
edge neighbours (28 bits) and ``S_k`` over the 8 corner neighbours (27
bits). Then:

.. code-block:: text

   p_0  = sat(rne(c0 * u_c, 12))
   p_1  = sat(rne(c1 * S_f, 12))
   p_2  = sat(rne(c2 * S_e, 12))
   p_3  = sat(rne(c3 * S_k, 12))
   Au   = p_0 - p_1 - p_2 - p_3          26 bits

**Smoothing.** With ``u = u_c``, the right-hand side ``f`` and the point's
``d`` and ``dinv`` from the direction stream:

.. code-block:: text

   r    = sat(f - Au)
   z    = sat(rne(dinv * r, 12))
   d'   = sat(sat(rne(alpha * z, 14)) + sat(rne(beta * d, 14)))
   u'   = sat(u + d')

**Restriction.** ``r`` is computed as above at interior points and is zero
at every other point of the brick, and outside it. The coarse point
``(i, j, k)`` sits at the fine point ``(2i, 2j, 2k)`` and receives

.. code-block:: text

   R(i, j, k) = sum over |x-2i| <= 1, |y-2j| <= 1, |z-2k| <= 1 of
                (2 - |x-2i|) * (2 - |y-2j|) * (2 - |z-2k|) * r(x, y, z)

whose 26 fraction bits make the weights 8, 4, 2 and 1 the full-weighting
weights 1/8, 1/16, 1/32 and 1/64. The sum needs no rounding and fits in 32
bits, since its magnitude is at most ``64 * 2**23 = 2**29``.

The bit widths follow the fixed-point study of "Emulated digital CNN-UM
solution of partial differential equations" (Int. J. Circ. Theor. Appl.,
2006), Section 2. The Python model in ``model/`` computes exactly these
formulas, and the testbench checks every output against the same formulas.

Operation
---------

The brick is ``W = 8`` points wide (the parameter ``BRICK_WIDTH``) and
``H = 256/W = 32`` rows high. The lane spends one cycle on every point of a
plane, boundary points included, so a plane takes ``W*H = 256`` cycles and
gives ``(W-2)*(H-2) = 180`` interior points. The first and last planes of a
brick are only read as neighbours and take no lane time.

**Plane buffers.** Four rolling buffers hold whole planes, and each buffer
is two 128x64 single-port SRAMs, one for even and one for odd ``x``. A word
is one point, ``{4'b0, f, a, u}``, at address ``y*W/2 + x/2``, so one record
beat writes one word into each SRAM of a buffer. Planes go into the buffers
in turn, in stream order, across bricks. While the lane works on plane
``z``, three buffers hold planes ``z-1``, ``z`` and ``z+1`` and the fourth
holds or is filling plane ``z+2``.

**Window register file.** Three banks in flip-flops hold rows of the planes
``z-1``, ``z`` and ``z+1``. Each bank has four row slots of ``W/2`` entries of
72 bits (two points of ``u`` and ``a``), three read ports and one write port.
Row ``y`` of a plane sits in slot ``y mod 4``. While the lane works on row
``y`` it reads rows ``y-1``, ``y`` and ``y+1`` of each bank, and each bank
loads row ``y+2`` into the fourth slot from the SRAM buffer that holds its
plane, one entry a cycle. A row is loaded only after every point of the row
that held its slot has started in the lane. At a plane change every bank
moves on to the next plane and keeps loading rows in the same pattern, so
rows 0 and 1 of the new planes load during the last two rows of the old
plane, which need no window. A second store beside the bank for plane ``z``
holds ``f`` for the same rows, written by the same SRAM reads.

A row of a buffer is released once the last bank that needs it has loaded
it: the bank for ``z-1``, except for the last two planes of a brick, which
are last read by the banks for ``z`` and ``z+1``. A plane record beat is
written as soon as its row in the buffer is released, up to one beat a
cycle, so the input stream can run up to about one and a half planes ahead
of the lane and absorb gaps of the feeder. When a write and a load meet on
one buffer, the load is served first. Once the stream is that far ahead it
fills behind the z-1 bank's loads, which release rows at the lane's own
rate, so a gap spends lead that is not won back until the next brick. With
a 5% chance after each beat of a gap of 1 to 16 cycles, each length equally
likely, a 16-plane brick runs at about 640 updates per thousand cycles
(single bricks 605 to 665; run record "Feeder gap and short brick
probes").

**Lane.** At point ``x`` each of the nine read ports returns the entry that
holds ``x+1``, entry ``ceil(x/2)``. The lane keeps the last two distinct
entries of each row and so sees ``x-1``, ``x`` and ``x+1`` at even and odd
``x``. The lane never stalls: every wait is decided when a point is started.

**Starting a point.** The sequencer starts the next point of the walk when
all of these hold:

* the rows that its window needs are loaded in all three banks (always true
  in rows 0 and ``H-1``);
* in a smoothing brick, the direction beat of its pair is in the direction
  register (first point of a pair) or was used by the point before it;
* the FIFO of its brick's output has room for every beat that the points
  in flight can complete, this point's own beat included. Beats reserved at
  issue and not yet sent must stay below the FIFO depth plus the output
  register.

**Configuration.** A configuration packet that is taken goes into a shadow
set, marked with the brick that it applies to. The sequencer copies it to
the active set when it starts the first point of that brick, after the last
point of the old brick has left the lane, so operator, pass and scalars
change only between bricks.

**Restriction.** The restriction unit sums ``r`` in ``x`` and ``y`` in
flip-flops and in ``z`` in two 64x64 partial-sum SRAMs, one for even and one
for odd coarse planes. A coarse point gets its first contribution from the
fine plane ``max(2k-1, 1)`` and its last from ``min(2k+1, D-2)``. The first
contribution is written without reading, and the last is added to the word
read and sent to the coarse FIFO without writing, so an SRAM never holds a
finished coarse plane. Coarse plane 0 has a single contribution, from fine
plane 1, which goes straight to the FIFO with neither a read nor a write.
The z weight comes from ``|z - 2k|`` alone, so the last contribution to
plane ``D/2-1``, from fine plane ``D-2``, has weight 2. Coarse point ``(i, j, k)`` is complete when the lane
reaches the fine point ``(2i+1, 2j+1)`` of its last plane.

Pipeline
--------

.. code-block:: text

   issue  sequencer picks the point, register file read
   L0     read data registered at the lane's inputs
   L1     x window, face means and differences or class sums
   L2     class sums
   L3-L4  operator products, rounded and saturated
   L5     Au and r; r to the restriction unit
   L6-L7  z = dinv * r
   L8-L9  alpha * z, beta * d, d'
   L10    u' = u + d'
   L11    pairing and update FIFO write

The update FIFO's head drives ``m_upd_tdata`` from a flip-flop.

Reset
-----

``rst_n`` is registered once at the west edge and once more in each unit, so
the units enter and leave reset two cycles after ``rst_n`` is sampled. Each
``tready`` is a flip-flop cleared by the first stage, a cycle before its
unit is reset, and set again only once its unit has left reset. Only control
state is reset. A flip-flop with a reset is never behind a clock gate whose
enable can be low during reset.

Clocks, modes and scan
----------------------

There is one clock, ``clk``. The functional mode ``func`` runs it at 941 ps
with ``scan_en`` low, and the scan shift mode ``shift`` at 5 ns with
``scan_en`` high. Every register with an enable is behind an integrated
clock gate, ``smg_clock_gate``, whose test enable is ``scan_en``. Every
flip-flop is a scan flip-flop in one of 16 chains, stitched by location
after placement.

The clock tree is built from ``clk`` on the west edge with BUFx4 to BUFx12
buffers, its wires estimated on M5. Before the build each clock gate is
moved to the centre of its registers, and the builder balances the gated
branches against the free ones with its own delay buffers, so no delay
chains are added afterwards. After the build a BUFx12 of its own takes the
root net from the port, on the west side of the channel, the nearest rows to
the port, with the builder's delay buffers on that net beside it. Registers
that the builder leaves on a branch net get leaf buffers of their own, one
for each 20 um square. A leaf whose registers span 30 um or more (half the
perimeter of their box) is cut along its longer side into parts of equal
count, one for every started 30 um, each with a copy of the leaf buffer at
its centre on the same net, so that the registers keep their level. A leaf
whose registers still see more than 40 ps of clock slew at the slow corner
is split again into 10 um squares. Each SRAM clock pin (25 fF) has a BUFx12
of its own beside the macro, driven from the level above the nearest
register leaf. A clock gate whose registers arrive, on their mean, more than
20 ps after the mean of all registers takes its clock from one buffer level
higher, in two passes, and a move is undone when the gate's registers end
further from the mean, or when the net that it joins passes 40 ps of clock slew and its own slew before.
Port registers more than 15 ps from the mean arrival then get leaf buffers
of their own, in two passes: late ones a BUFx8 driven one buffer level
higher, only where that level is a buffer behind the same clock gate, and
early ones a BUFx4 below their leaf. A new leaf is undone when it takes a
net's clock slew over 40 ps at the slow corner and over that net's slew
before. Port registers still more than 15 ps after the mean then get a
branch of their own for each clock gate and 20 um square, a BUFx12 driven
from the first buffer below their gate and placed halfway to them, and a
BUFx8 leaf at their centre. The plane stream's skid registers need it: the ``s_plane`` pins that face the
SRAM block have their registers at both ends of the block, and the builder
hangs the small northern group below a branch that runs south and back. A
branch is undone when the port registers behind its gate end further
from the mean, when a pin on the branch passes 40 ps of clock slew at the
slow corner, or when the first buffer's net passes both 40 ps and its own
slew before by 2 ps. The groups are taken in order of their latest
register, so that the group judged is the furthest of its gate. This step
runs again at the end of the stage, after the hold and setup repair and
the last legalization. Clock gates and our own clock buffers are kept off
the SRAM block and its channel before any branch is judged. In the second
release 1.1 run the builder had left the skid gate and its first buffer
there, and the last legalization moved them 23.5 um east after every branch
below them had been judged, which left skid registers 54.5 ps late at
sign-off. In the sixth release 1.1 run, with both changes, the port
registers were within 42.6 ps of the mean arrival at SS, against the limit
of 47 ps.
The chains are then stitched again in the order of clock branch,
leaf and location, and cut into 16 chains of equal length, so that few scan
links cross between leaves.

Every input arrives at the mean clock latency with no minimum delay, so an
input register whose clock arrives late, and takes the 5% OCV on its
latency, is short of hold. In the sixth release 1.1 run the mean arrival at
the registers was 385 ps at SS (sign-off), and the tree stage estimated
the latest register's arrival, with the late derate, at 446 ps. That hold is repaired with the HB delay
cells, which stand just outside the ring strips for the ring inputs.

Throughput and latency
----------------------

A lane plane takes ``W*H = 256`` cycles and gives 180 updates, so a brick of
``D`` planes gives ``180*(D-2)`` updates in ``256*(D-2)`` cycles plus the
bubble at its start. At a brick change the sequencer waits for the lane to
drain (15 cycles) and spends one cycle copying the configuration, so the
bubble is 16 cycles. The fill of the next brick runs behind the old one's
loads and adds nothing once the stream has built its lead of about one and a
half planes. That lead is built from the cycles that row loads leave free, so
it takes several planes after a brick start. Short bricks never reach it: with
6-plane bricks back to back, the input valid on every cycle and
``m_upd_tready`` high, the lane waits about 180 cycles at each brick change,
so the last update beat of one brick and the first of the next are about
216 cycles apart instead of 36 (run record "Feeder gap and short brick
probes"; design review, row 17).

The throughput figure counts from the first update beat to the last of two
back-to-back bricks of 64 planes: 22,320 updates in 31,740 cycles, or 703
per thousand cycles (bench, workload run). The window is 124 lane planes of
256 cycles, less the boundary rows before the first update and after the
last, plus the 16-cycle bubble. The limit of 700 leaves room for a bubble of
about 140 cycles.

A direction beat is taken in the cycle before the first point of its pair
starts (cycle ``t-1``). The second point starts at ``t+1`` and leaves the
lane 11 cycles later, the pair is written to the update FIFO in the next
cycle, and the FIFO head reaches the output register one cycle after that.
The update beat's transfer is therefore 14 cycles after the direction
beat's, against the limit of 15, when ``m_upd_tready`` is high. A status
beat takes one slot of ``m_upd``: it enters the output register two edges
after the request's transfer, and an update beat due in that slot follows
one cycle later, so a status request during a smoothing brick can make that
latency 15 cycles. Update beats come at most one every two cycles, so the
next one is not delayed (release 1.1.1; section "Release 1.1.1: the status
beat's slot").

Floorplan
---------

We define utilization as the area of the standard cells (taps, fill and decap
cells excluded) and the macros over the core area. The outline was fixed at RTL freeze from the
frozen netlist at 52%, with the die 1.6 times taller than wide:

.. code-block:: text

   standard cells    10,348.6 um2   (79,922 cells, synthesized)
   macros             3,357.4 um2   (8 x 16.72 x 21.6 + 2 x 8.36 x 28)
   core at 52%       26,358   um2
   core              2,369 sites x 762 rows = 127.926 x 205.740 um
                     = 26,319 um2 (52.1%)
   die               130.090 x 208.144 um = 27,077.5 um2 (height/width 1.600)

The core rounds to whole sites (0.054 um) and rows (0.27 um). It starts
1.08 um from the die's lower left corner, so that the rows sit on the
routing tracks, and the die is then 1.6 times as high as it is wide, which
leaves 1.084 um on the east and 1.324 um on the north.

.. code-block:: text

   north: ring_in over the SRAM columns, ring stage 1 strip (4.59 um high)
   +--------------------------------------------------------------+
   |  direction input   | product 0 | product 4 |   lane end   |U |
   |  beta product      +-----------+-----------+              |P |
   |  +-----+------+-----+ +---------+                        |D |
   |  | MY  | chan | R0  | | bank 0  |   lane                 |  |
 w |  | x4  | 12um | x4  | | bank 1  |   (window, Jacobi,     |S | e
   |  +-----+------+-----+ | bank 2  |    alpha)              |T |
   |  plane-buffer logic   +---------+   restriction  +----+  +--+
   |  +-------+-------+   +-----------+-----------+    | RF |     |
   |  | prod 3| prod 2|   | product 1 | product 5 |    | x2 | R0  |
   +--------------------------------------------------------------+
   south: ring_out below ring_in, ring stage 2 strip

* The eight plane-buffer SRAMs form two columns of four at mid-height on the
  west edge (x 1.08 to 46.53 um, y 59.94 to 147.96 um). The west column is
  mirrored, so every pin faces the 12 um channel between the columns, which
  is a fence that takes only the drivers and hold buffers of SRAM inputs,
  and the clock port's buffer with the tree builder's delay buffers on its
  net. The ``clk`` pin (y 121.5 um) faces the west column, so those
  buffers stand on the channel's west side, 18 um from the pin, the
  nearest rows to it (section "Clocks, modes and scan").
* The three register-file banks are exclusive fences in one column east of
  the SRAMs (x 52.5 to 92.9 um, y 38.9 to 168.8 um), bank 0 (plane z-1)
  north, bank 1 in the middle and bank 2 south, each as high as its cells
  need at 60% density. The lane is placed around them.
* The two partial-sum SRAMs stand at the east edge (x 120.6 um, y 10.5 to
  66.6 um), unrotated and centred on the ``m_res`` pins, so that the
  restriction accumulator and the coarse output stream sit together in the
  south-east. At mid-height (y 76 to 132 um), where they stood in release
  1.0, they pushed the update store 40 um north of its pins into the lane's
  north-east, which then carried the store, the lane's last stages and part
  of the alpha multiplier in a strip 37 um wide and detoured the clock and
  signal nets routed through it (run record "Closure, sixth release run
  (release 1.0)").
* The update FIFO stands along its own pins. Its 96 data bits form twelve
  groups of eight, and each group's eight entry registers and output
  register are held in an inclusive region between those pins and the east
  edge (5.7 um wide, 8.9 to 9.2 um high, y 76.4 to 185.0 um), so that the
  store is laid out by bit in pin order. Port buffers and the read selects
  may share the regions.
* The six lane operator products have exclusive fences at 55% density, 28
  um high: products 0 and 4 north of the bank column, 1 and 5 south of it,
  and 2 and 3 south of the SRAM block.
* Ring stage 1 is a fence strip along the north edge and stage 2 one along
  the south edge, both within the x range of the SRAM columns. The 288 wires
  between them run over the SRAMs on M5 and M7, which the macros leave free,
  with a repeater for each wire in a strip just north and another just
  south of the SRAM block.
* ``ring_in`` sits on the north edge over the SRAM columns with bit 0
  westmost, and ``ring_out[i]`` straight below ``ring_in[i]``. The streams
  with ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` are on the west edge,
  evenly spaced from north to south in the order ``scan_en``, ``scan_in``,
  ``s_dir``, ``rst_n``, ``clk``, ``s_plane``. The east edge holds, from north
  to south, ``scan_out``, ``m_upd`` and ``m_res``, evenly spaced, so that
  the update pins face the update store and the coarse residual pins face
  the register files and the restriction accumulator. A side pin that faces
  a macro is on M6, the others on M4.

Signals use M2 to M7 (M1 carries only cell pins and rails). The power grid
has followpin rails on M1 and M2, straps on M5 to M7, and M8 and M9 straps
that are the block's power pins. The SRAMs get M5 straps onto their M4
supply pins. The register files get M5 straps in the same way and, over
them, M6 and M7 straps at 5.4 um that reach the M8 straps. The core
grid's M7 runs at 10.8 um and has one strap over the files' west edge, so
without their own straps the files' current crossed 4 um of M6 to their
centres, and the upper file was the worst point of the block at 3.08% of
drop.

Timing budgets
--------------

At the slow corner a register-to-register stage has 941 ps less 25 ps of
uncertainty, about 70 ps of clock-to-output (SDFHx1) and about 30 ps of
setup. The 5% OCV costs 5% of the data path and 5% of each clock path's
part that the launch and capture registers do not share. With a mean
insertion of 385 ps, two registers on one leaf share all but the last
30 ps or so and leave about 770 ps of logic, while two whose clocks part
at the root lose another 38 ps or so (0.1 x 385 ps) and leave about
737 ps. West inputs and east outputs are given 375 ps outside the tile,
which leaves 566 ps inside from the mean clock arrival, and the ring ports
470 ps, which leaves 471 ps. Every output leaves from a register, and the
inputs reach their port registers through little logic. After the trial
placement the tightest input path (``s_plane_tvalid`` into the status
logic) had 11.6 ps of slack. On the sixth release 1.1 run's final database,
extracted, the worst path from ``s_plane_tvalid`` has 58.8 ps at SS and the
tightest input path of the block (``m_upd_tready`` into an update FIFO
entry's clock gate) 6.1 ps (design review, row 21). The SRAMs' clock-to-output is 218 ps in their typical view, 240 ps
with the 10% derate that a typical-only view gets, and their read data are
registered before any logic.

Release 1.1.1: the status beat's slot
-------------------------------------

Release 1.1.1 is release 1.1 with one change to the output unit: the update
loads of ``m_upd``'s output register are held back by ``status_valid``, from
the edge at which the status beat is ready, instead of by ``status_wait``,
from the edge that takes the request. Release 1.1 held them one edge early,
so the port lost a slot besides the status beat's own (section Throughput
and latency). The change is made as an ECO on release 1.1's final database,
so release 1.1's RTL, flow and database stay as they are. The RTL and bench
changes are patches in ``eco/status/``.

**How the ECO is made.** In release 1.1's netlist the term
``update_free && !status_wait`` is a single gate, an OAI21 of
``m_upd_tvalid``'s register output, ``m_upd_tready`` and ``status_wait``'s
register output, and its output feeds only the update loads. The other
reader of ``status_wait`` drives ``status_busy`` and ``status_wait``'s own
next state, which keep their function. The patch stage finds the gate as
the one reader of ``status_wait`` that also reads ``m_upd_tvalid``, moves
its input from ``status_wait``'s net to ``status_valid``'s, and takes the
wires off both nets. The routing stage routes them again, together with
the nets on three release registers whose pins lost their access points
when the ECO stages of release 1.2 routed this database at eight threads
(flow ``eco_common.tcl``), and the finish stage writes the views. No cell is
added, removed, resized or moved. The equivalence of the final netlist
with the patched RTL's own netlist is ``signoff``'s equiv check.

**Bounds.** The ECO's own sign-off holds the release's ports, pins, pin
order, outline, placement and clock tree, and its goals follow from the
patch:

===============  =====  ==========================================================
Figure           Bound  Derivation
===============  =====  ==========================================================
cells_moved      0      no cell of the release moves
cells_resized    0      no cell of the release changes size
cells_added      0      the patch moves one gate input
cells_removed    0      no gate is left without loads
nets_rerouted    100    the 2 nets of the moved input, the 15 nets on the three
                        registers whose pins are accessed again, and room for the
                        nets that the router moves aside
===============  =====  ==========================================================

The sign-off of the ECO's development build read 0 cells added, removed,
resized or moved and 13 nets rerouted (run record "Release 1.1.1, the
status beat's ECO").

Release 1.2: clipped points
---------------------------

Release 1.2 adds the count of clipped points to the status beat (interface
document, section "Update stream"). It is designed as a functional ECO on
release 1.1's final database, so release 1.1's RTL, flow and database stay
as they are and the change is a patch on both. It is not made, and it
stands outside the build and CI: its patches are in ``eco/saturation/``, its
stages in ``flow/sat_*``, and its sign-off configuration in
``eco/saturation/smg_tile_sat.toml``, all of which run by ``make signoff``
at commit 364029a. The rest of this section describes it as it stands at
that commit, on release 1.1 without the status beat's mend of release
1.1.1.

**Logic.** Each rounded product (``smg_mul_rne``) gets a flag register on
its second stage, set when the rounded value was outside the 24-bit range.
The flag then travels with its point on the stage clocks that the point's
other registers use:

=====  ==================================================================
Stage  Flag
=====  ==================================================================
L4     the six operator products' flags
L5     ``residual_clipped``: any L4 flag, or ``r`` saturated; interior
       points only (the sum's bits 27:23, the or of the L4 flags and the
       interior flag are registered, and the range test is made after
       the registers)
L6-L7  carried
L8     or the flag of ``z``
L9     carried
L10    ``update_clipped``: or the flags of the ``alpha`` and ``beta``
       products, ``d'`` saturated, or ``u + pa + pb`` outside the range
=====  ==================================================================

The last term stands for ``u'`` because it only matters when ``d'`` did not
saturate, and then ``d' = pa + pb`` exactly. The flag of ``z`` never rises,
since ``dinv`` is below 1, but it is kept so that the lane follows the
arithmetic step for step. The output unit counts a point when
``update_valid`` and ``update_clipped`` are high, or ``residual_valid`` and
``residual_clipped``. The two never rise together, since a brick is either a
smoothing or a restriction brick. The count stops at 255 and is cleared by
the unit's reset. The status register takes the count's next value on the
edge after the request's transfer, beside the other status fields, and the
output register places it in bits 79:72.

The sum of ``r`` lies in the 24-bit range exactly where its bits 27:23 are
all equal, and the carry into those bits arrives last, so the range test
of ``r`` is made on registered copies of those bits: the flag leaves the
lane in the same cycle as ``r``, and no test stands between the adder and
a register. Written as two magnitude comparisons on the sum, the test put
eight gates in series after the carry (run record "Release 1.2, second
ECO run"). The test of ``u + pa + pb`` is written the same way, on bits
25:23, without the registers.

The ECO adds 37 registers (the 9 product flags, 5 lane flags, the
residual's 5 top bits, its interior flag, the or of its L4 flags, the
8-bit count and its 8-bit copy in the status register) and changes 8
(bits 79:72 of the ``m_upd_tdata`` register). It needs no new clock gate: every new
register sits behind a gate that the release already has, or on the free
clock.

**How the ECO is made.** The patched RTL is synthesized with the release's
synthesis script. Names of registers match between the two netlists and
names of gates and nets do not, so the patch is found by registers:

* new registers are those whose names the release's netlist lacks, and
  changed registers those that a new register reaches through logic;
* the fan-in cone of each of them is traced in the patched netlist down to
  registers, ports and macros;
* a net of the cone that carries the same values as a net of the release
  ends the cone there, and the release's net is used instead. Both
  netlists are simulated on the same 2,048 random values of every register,
  port and macro output, and two nets match when they agree on all of them
  and each value occurs at least 32 times;
* each pair that a cone ends on is then proved: both nets' fan-in cones,
  down to register outputs, ports and macro outputs of the same names, go
  to ABC's combinational equivalence check, and a pair that it does not
  prove equivalent (a difference, or its limits reached) leaves the match,
  and the cones are traced again, until every pair at the boundary is
  proved. Random values hardly ever give a carry through many bits or a
  sum equal to a range limit, and the simulation alone had matched 54 of
  271 such pairs that differ;
* a gate of the cone whose master and input nets match a gate of the
  release's netlist is not copied, and its output in the release's database
  is used instead;
* the remaining gates are created in the database, the changed registers
  take their new cones, and gates of the release left without loads are
  removed.

With the frozen RTL the cones hold 4,037 gates when traced to registers
alone. With the proved match they end on 346 release nets (among them the
sums of the residual, the products and the update), so 600 gates are
copied: the count with its status copy, the read select of bits 79:72,
and the high bits of the products' rounding sums with their range
tests, where the proof took pairs out of the match (third ECO run). Without the match the copies held
the second-stage adders of every product again, 3,159 gates (run record
"Release 1.2, first ECO run"). The sweep removes the part of the old read
select of bits 79:72 that the new cones no longer read (80 gates).

A changed register's private cone, the new cells whose every load is
that register or another cell of the cone, is placed at the register,
where the release had the logic that it replaces. Every other new cell is
placed at the centre of the pins that it connects to. A new input on a
release net then takes the copy of that net, among the release's plain
buffers below it, whose pins lie nearest to the cell, since the match
names the net at the root of such a tree. The new loads of a release net
on which release 1.1 has less than 20 ps of setup slack at SS (timed on
its final database and extraction) go behind a buffer that hangs on the
buffered copy of that net with the most slack, so that the net keeps its
pins and its wires. The new cells are legalized with every cell of the
release locked. A new cell joins the fence
that holds every cell of its unit. A new register is a scan flip-flop
clocked from the nearest leaf buffer below its clock gate, and it enters
its scan chain just ahead of the nearest flip-flop on the same leaf, whose
scan enable it shares, so the chains' ports stay as they are. The changed
nets are routed incrementally. Where the router finds a pin without an
access point (DRT-1231), the nets on that instance's pins lose their wires
and are routed again, and decap cells that abut it give way to plain fill,
so no cell of the release moves. A repair stage then works on the new cells alone: a new driver of a
net over the slew or capacitance limit is sized up, a net of the release
over the limit hands its new loads to a buffer, a net of the release on a
release path within 20 ps of a setup miss at SS hands its new loads to a
buffer beside its driver (BUFx2 for up to two loads, BUFx4 for up to six,
BUFx6f above), new drivers on paths short
of 20 ps of setup margin are sized up, and an endpoint of new logic short
of 5 ps of hold margin at any corner gets a delay cell.

**Bounds.** The ECO's own sign-off holds the release's ports, pins, pin
order, outline, placement and clock tree. The 37 new registers (new clock
sinks) and the 80 swept gates are listed as exceptions, and added cells
and fill placed again are no change of those items. Its goals on the figures of that comparison follow from the
patch:

===============  =====  ==========================================================
Figure           Bound  Derivation
===============  =====  ==========================================================
cells_moved      0      no cell of the release moves
cells_resized    0      no cell of the release changes size
cells_removed    80     the part of the old read select of bits 79:72 that the new
                        cones no longer read
cells_added      800    637 cells of the patch (600 copied gates and 37 registers),
                        up to 10% more for the repair of the copies (64), one delay
                        cell for each of the 45 new and changed registers' data pins,
                        and about 50 buffers for release nets that the patch loads
                        past their limits or whose release paths it slows
nets_rerouted    1,500  the 1,137 nets that the patch creates or connects to, the
                        repair's new nets, and some margin for nets that the router
                        moves to make room and for the routing retry's nets
===============  =====  ==========================================================

In the third ECO run the patch added 639 cells and removed 80, and the
repair added 16 buffers. A sign-off run of the ECO's configuration on that
development build's final database read cells_added 655, cells_removed
80, cells_resized 0, cells_moved 0 and nets_rerouted 1,311 (run record
"Release 1.2, third ECO run"). No final ECO database of a ``make
signoff`` from a clean checkout has been read yet.
