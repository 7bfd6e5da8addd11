Interface of smg_tile
=====================

The tile has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Every port is sampled or driven on the rising edge of ``clk``.
The four streams follow AXI4-Stream rules: a transfer takes place on a rising
edge where both ``tvalid`` and ``tready`` are high, a source keeps ``tdata``,
``tlast`` and ``tuser`` steady while ``tvalid`` is high and ``tready`` is low,
and the tile never lowers ``tvalid`` on its outputs before the transfer. The
ring has no handshake.

All figures below are for the implemented brick width ``W = 8``, so the brick
is ``H = 256/W = 32`` rows high. Where a figure depends on ``W`` the formula is
given too.

Ports
-----

========  ==================  =====  ===  =============================================
Edge      Port                Width  Dir  Use
========  ==================  =====  ===  =============================================
west      ``clk``             1      in   clock, 941 ps
west      ``rst_n``           1      in   synchronous reset, active low
west      ``s_plane_tdata``   128    in   plane records and packets, tag in bits 127:120
west      ``s_plane_tvalid``  1      in
west      ``s_plane_tready``  1      out
west      ``s_plane_tlast``   1      in   last beat of a plane record
west      ``s_dir_tdata``     72     in   direction and inverse diagonal, two points
west      ``s_dir_tvalid``    1      in
west      ``s_dir_tready``    1      out
west      ``s_dir_tlast``     1      in   last beat of a plane
west      ``scan_en``         1      in   scan shift enable, 0 in functional mode
west      ``scan_in``         16     in   scan chain inputs
east      ``m_upd_tdata``     96     out  updated solution and direction, two points
east      ``m_upd_tvalid``    1      out
east      ``m_upd_tready``    1      in
east      ``m_upd_tlast``     1      out  last update beat of a plane, or a status beat
east      ``m_upd_tuser``     1      out  1 on a status beat
east      ``m_res_tdata``     64     out  two coarse residuals
east      ``m_res_tvalid``    1      out
east      ``m_res_tready``    1      in
east      ``m_res_tlast``     1      out  last beat of a coarse plane
east      ``scan_out``        16     out  scan chain outputs
north     ``ring_in``         288    in   halo ring, bit 0 westmost
south     ``ring_out``        288    out  halo ring, bit i below ``ring_in[i]``
========  ==================  =====  ===  =============================================

Number formats
--------------

============================================  =====  ======================================
Quantity                                      Bits   Format
============================================  =====  ======================================
solution u, right-hand side f, direction d    24     two's complement, 20 fraction bits
coefficient a, inverse diagonal dinv          12     unsigned, 12 fraction bits
class coefficients c0, c1, c2, c3             12     unsigned, 12 fraction bits
Chebyshev scalars alpha, beta                 16     two's complement, 14 fraction bits
coarse residual                               32     two's complement, 26 fraction bits
============================================  =====  ======================================

The arithmetic that turns these inputs into outputs is defined in the
specification, section "Arithmetic".

Bricks, planes and points
-------------------------

A brick is ``D`` planes deep, numbered ``z = 0`` to ``D-1``. A plane has
``H`` rows, ``y = 0`` to ``H-1``, of ``W`` points, ``x = 0`` to ``W-1``. A point
is interior when ``1 <= x <= W-2``, ``1 <= y <= H-2`` and ``1 <= z <= D-2``.
Only interior points are updated. The depth ``D`` comes from the
configuration, must be even and lies between 4 and 254.

Plane stream (s_plane)
----------------------

Every beat carries a tag in ``tdata[127:120]``.

=====  ==================  =========================================================
Tag    Beat                Effect
=====  ==================  =========================================================
0x01   plane record        two points of the plane being filled
0x02   configuration       loads the configuration for the following bricks
0x03   status request      asks for one status beat on ``m_upd``
other  unknown             dropped, and counted as a bad tag
=====  ==================  =========================================================

**Plane records.** A plane is ``W*H/2 = 128`` record beats in raster order:
beat ``b`` of a plane holds the points ``(x, y) = (2*(b mod W/2), b div
(W/2))`` and ``(x+1, y)``. The first point is in ``tdata[59:0]`` and the
second in ``tdata[119:60]``, each laid out as:

=========  ===========
Bits       Field
=========  ===========
23:0       u
35:24      a
59:36      f
=========  ===========

Planes follow each other with no gap or header. The planes of a brick are
sent in order ``z = 0`` to ``D-1``, and the next brick starts with its plane
0 straight after. Framing is by count alone. ``tlast`` must be high on the
last beat of every plane and low on every other record beat. A record beat
whose ``tlast`` does not match this is still written, and counted as a
framing error. ``tlast`` on packet beats (tags 0x02 and 0x03) is ignored.

Packets may sit anywhere between record beats, also inside a plane. They do
not count as record beats.

**Configuration packet** (tag 0x02), one beat:

=========  ===========  ===========================================================
Bits       Field        Meaning
=========  ===========  ===========================================================
7:0        depth        planes per brick, D; even, 4 to 254
8          operator     0: 7-point variable coefficient; 1: 27-point constant
9          pass         0: smoothing; 1: restriction
15:10      reserved     ignored
31:16      alpha        Chebyshev scalar (smoothing)
47:32      beta         Chebyshev scalar (smoothing)
59:48      c0           27-point centre coefficient
71:60      c1           27-point face coefficient
83:72      c2           27-point edge coefficient
95:84      c3           27-point corner coefficient
119:96     reserved     ignored
=========  ===========  ===========================================================

A packet whose depth is odd or below 4 is rejected: it changes nothing and
is counted in the status beat. A packet that is taken applies to every brick
whose plane 0 starts after it in the stream, until the next packet that is
taken. Several packets in a row before one brick leave the last one in
force. After reset the configuration is depth 64, 7-point operator,
smoothing, and zero scalars and class coefficients.

**Status request** (tag 0x03), one beat. The rest of the beat is ignored.

Direction stream (s_dir)
------------------------

The direction stream is read only in smoothing bricks. It carries one beat
for each pair of interior points that are updated together: the pairs are
``(1, 2), (3, 4)`` up to ``(W-3, W-2)`` of each interior row, so a row has
``(W-2)/2 = 3`` beats and a plane ``(W-2)/2*(H-2) = 90``. Beats follow the
order of the points: pairs within a row, rows ``y = 1`` to ``H-2``, planes
``z = 1`` to ``D-2``, then the next smoothing brick.

=========  ======================
Bits       Field
=========  ======================
23:0       d of the first point
35:24      dinv of the first point
59:36      d of the second point
71:60      dinv of the second point
=========  ======================

``tlast`` must be high on the last beat of each plane. A beat whose ``tlast``
does not match is still used, and counted as a direction framing error.

The tile takes a direction beat in the cycle before the first point of its
pair starts in the lane, and never earlier, so ``s_dir_tready`` is low most
of the time even when the tile is idle.

Update stream (m_upd)
---------------------

In a smoothing brick every interior point gives a new solution ``u'`` and a
new direction ``d'``. They leave in the order and pairs of the direction
stream, one beat per pair, with ``tuser`` low:

=========  ======================
Bits       Field
=========  ======================
23:0       u' of the first point
47:24      d' of the first point
71:48      u' of the second point
95:72      d' of the second point
=========  ======================

``tlast`` is high on the last update beat of each plane (the pair
``(W-3, W-2)`` of row ``H-2``).

**Status beat.** A status request gives one beat with ``tuser`` and ``tlast``
high. Its counts cover every beat of ``s_plane`` before the request, and
every beat of ``s_dir`` taken before the request's own transfer.

=========  =================================================================
Bits       Field
=========  =================================================================
15:0       complete planes received since reset, one for every 128 record
           beats, modulo 65536
23:16      bad tags since reset, saturating at 255
31:24      rejected configuration packets since reset, saturating at 255
39:32      plane framing errors since reset, saturating at 255
47:40      direction framing errors since reset, saturating at 255
55:48      depth of the configuration last taken (a packet that is not
           rejected is taken when it is transferred on ``s_plane``, also
           while it waits for the queue)
56         operator of the configuration last taken
57         pass of the configuration last taken
63:58      zero
71:64      brick width W
79:72      clipped points since reset, saturating at 255 (release 1.2;
           zero in earlier releases)
95:80      zero
=========  =================================================================

**Clipped points.** A point is clipped when any saturation of the
specification's arithmetic changes its argument while the point is
computed: one of the operator products, ``r``, ``z``, the ``alpha`` and
``beta`` products, the sum that gives ``d'``, or ``u'``. A point counts once,
however many of its steps clip. In a smoothing brick every interior point is
computed. In a restriction brick only the steps up to ``r`` are computed, and
only at interior points, so boundary points never count.

The count covers every point that leaves the lane before the end of the
cycle that follows the request's transfer. A point leaves the lane in the
cycle in which its result is complete: ``u'`` and ``d'`` in a smoothing
brick, ``r`` in a restriction brick. The field therefore covers every point
of the update beats ahead of the status beat, and it can also cover points
whose update beats follow the status beat.

In a smoothing brick the ports show exactly which points are covered. With
the request transferred at edge ``R`` and a direction beat transferred at
edge ``E``, the first point of the beat's pair is covered when ``E <= R - 11``.
The second point is covered when ``E <= R - 12`` unless it waited for room
in the update FIFO, which only ``m_upd`` back-pressure causes. Such a point
is covered if its update beat goes ahead of the status beat, and never when
``E > R - 12``. In a
restriction brick a point leaves the lane six cycles after it starts, and
when it starts depends on the plane buffers, so the ports bound the count
only: every point of the brick up to the point that completes a coarse beat
already sent is covered, and no point whose window rows have not all been
received. A request sent while the lane is idle covers every point of the
bricks before it.

Restriction stream (m_res)
--------------------------

In a restriction brick the tile sends the residual restricted by full
weighting to the coarse grid, whose points sit at even fine coordinates:
``(i, j, k)`` with ``0 <= i < W/2``, ``0 <= j < H/2`` and ``0 <= k < D/2``.
A coarse plane has ``W/2*H/2 = 64`` points. They leave in raster order, two a
beat, ``(i, j, k)`` in ``tdata[31:0]`` and ``(i+1, j, k)`` in ``tdata[63:32]``
for even ``i``, so a coarse plane is 32 beats. ``tlast`` is high on the last
beat of each coarse plane. Coarse planes leave in order ``k = 0`` to
``D/2-1``.

Ring
----

``ring_out`` is ``ring_in`` delayed by exactly two clock cycles, bit for bit.
The ring is not reset and does not stop during reset.

Reset
-----

``rst_n`` is sampled on every rising edge. When it is sampled low at edge
``n``:

* every ``tready`` is low from edge ``n+1`` on, so the last transfer that
  can be accepted is at edge ``n+1``, and its beat is discarded;
* the control state is reset at edge ``n+2``: ``m_upd_tvalid`` and
  ``m_res_tvalid`` are low after it, and every beat that was buffered inside
  the tile is dropped.

When ``rst_n`` is then sampled high at edge ``m``, the tile leaves reset at
edge ``m+2``, and ``s_plane_tready`` is high after it, so the first transfer
can take place at edge ``m+3``. ``s_dir_tready`` rises when the first
smoothing point needs its beat.

A reset clears the configuration to its reset value, clears the status
counts, and starts a new brick: the next plane record is plane 0 of a brick.
The plane buffers, the window register file, the lane's data and the ring
are not reset. ``rst_n`` must be held low for at least one cycle, and every
control output is known two edges after it is first sampled low.

Where requests meet
-------------------

============================================  ==============================================
Case                                          Outcome
============================================  ==============================================
A plane record beat and a window read meet    The read is served. The record waits in the
on one plane buffer                           input buffer, and ``s_plane_tready`` may fall
                                              for a cycle. No data changes.
A record arrives for a row that the lane      The record waits, with ``s_plane_tready`` low
still needs                                   once the input buffer is full.
A configuration packet arrives during a       It applies from the next brick that starts
brick                                         after it. The brick in progress, and its
                                              planes still in the lane, keep their settings.
Further configuration packets arrive          Taken packets wait in a queue of two, each
before the lane reaches their bricks          marked with its brick. A packet whose brick
                                              has not started in the stream replaces the
                                              newest entry if that entry's brick has not
                                              started either. When both entries are held,
                                              a further packet waits at the head of the
                                              input buffer until the lane has started the
                                              older entry's brick. One more beat can be
                                              taken into the skid buffer behind it, and
                                              then ``s_plane_tready`` stays low. Plane
                                              records are never held back by the queue
                                              while the lane still needs them, because the
                                              older entry's planes are all ahead of the
                                              waiting packet.
A status request arrives during a pass        With the request transferred at edge ``R``,
                                              the status beat goes out ahead of every
                                              update beat that is first driven on
                                              ``m_upd`` at edge ``R+2`` or later.
                                              ``s_plane_tready`` stays low from the
                                              request's transfer until the status beat has
                                              been sent.
``m_upd_tready`` is low                       Updates wait in the update FIFO. When the
                                              FIFO and the lane are full the tile stops
                                              starting points, and then stops taking
                                              direction and plane beats. No update is lost
                                              and the order is kept.
``m_res_tready`` is low                       The same, for coarse residuals and their FIFO.
Both outputs are back-pressured               Each output waits for its own ``tready`` only.
                                              In a smoothing brick ``m_res`` is idle, and in
                                              a restriction brick ``m_upd`` carries only
                                              status beats.
A direction beat is late                      The lane waits at the first point of the pair.
Plane records are late or gapped              The lane waits at the first point whose window
                                              rows are not yet loaded.
Reset in mid-traffic                          As in section Reset. Streams restart at a brick
                                              start afterwards.
============================================  ==============================================

Outside reset, ``s_plane_tready`` is low only in these cases.
