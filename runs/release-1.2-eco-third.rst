Release 1.2, third ECO run
==========================

The ECO stages ran on release 1.1's final database of the project's
checkout (the same database as in the second run), at eight threads, in
build folders of their own beside each other. This record covers five
patches in order; each decided something. All timing below is the flow's
own extraction (OpenROAD's extraction with the platform's rules), read in
the repair stage, unless a line says sign-off.

The flow's extraction against sign-off
--------------------------------------

Release 1.1's final database, extracted the same way and timed with the
same corners and SDC, reads:

.. code-block:: text

   slow setup 3.741673652542693
   fast hold 11.561335268706499
   u_lane.g_port[2].current_entry[44]_reg/D   3.74 (MET)
   u_stream_out.m_upd_tlast_reg/D            12.45 (MET)
   u_stream_out.m_upd_tdata[79]_reg/D        20.58 (MET)

Sign-off read +3.742 ps at SS and +12.063 ps at FF on the same database,
so the flow's figures for the ECO are comparable with release 1.1's own
to a tenth of a picosecond at SS. In the second run the ECO's
``m_upd_tlast`` path read -2.2 ps; on this measure it had lost 14.7 ps,
not 5.9.

Patch A: placement beside the register, nearer buffered copies, the residual's test after a register
------------------------------------------------------------------------------------------------------

Three changes came from the second run's paths:

* The new read select's cells had followed the status count and the beat
  select up to 70 um from the output register (``eco_268`` at y = 164 um,
  ``m_upd_tdata[79]_reg`` at y = 95 um). A changed register's private
  cone, the new cells whose every load is that register or another cell of
  the cone, is now placed at the register (96 cells), where the release
  had the logic that it replaces.
* The match names the root of a release net's buffer tree, since a
  buffer's output is never a candidate, so the read select's new loads hung
  on ``update_read[0]_reg/QN`` (16) and ``_40830_`` (24). A new input on a
  release net now takes the copy of the net in the release's plain buffers
  below it whose pins lie nearest (98 loads moved).
* The residual's range test, two magnitude comparisons on the 28-bit sum,
  put eight gates in series after the sum's last carry. The patched RTL now
  registers the sum's bits 27:23, the or of the L4 flags and the interior
  flag, and tests the bits after the registers; the flag leaves the lane in
  the same cycle as before. The test of ``u + pa + pb`` is written as a
  test of its bits 25:23. The patched bench, coverage and mutants passed on
  this RTL in ``make sat-function``, the function checks that CI runs (bench 15 of 15, coverage 3 of 3,
  mutants 2 of 2).

With the isolation buffers of the repair sized to their loads (BUFx2, x4,
x6f by the number of loads), the patch and its placement estimates read:

.. code-block:: text

   cells placed beside the changed register that they alone serve: 96
   new loads moved onto a nearer buffered copy of their release net: 100
   ECO patch: 382 cells added (37 registers), 80 removed, 752 nets to route
   slow setup WNS   -19.4 ps   (-75.1 for the second run's patch; release nets)

The route stage routed it at its first try in 29 minutes (0 violations).
Before repair, the new paths read +39.9 ps and more, and release paths
through ``u_stream_out._40555_`` (INVx6, the output beat's advance) -35.5
ps, since eight new loads 24 um away hung on its net. The repair put them
and the eight new loads of ``_46973_`` behind BUFx6f buffers beside their
drivers, and one new driver over the slew limit was sized:

.. code-block:: text

   slow setup WNS    -2.7 ps  TNS      -2.7 ps  hold WNS    24.7 ps  TNS       0.0 ps
   fast setup WNS   223.6 ps  TNS       0.0 ps  hold WNS    11.6 ps  TNS       0.0 ps

   new paths:  m_upd_tdata[78] +39.2, [79] +39.4, [72] +40.0
   release:    m_upd_tlast -2.7 (release +12.4), current_entry[44] +2.7 (release +3.7)

The ``m_upd_tlast`` path, compared stage by stage with the release's:

.. code-block:: text

                                release          ECO
   _41942_ net (NOR2x2 out)     21.4 fF 124.3    23.1 fF 132.2   (cap, slew)
   place6043/Y (BUFx10)         63.2 ps          74.3 ps
   u_stream_out._39242_/Y       96.5 ps          99.3 ps

``place6043`` drives the release's buffered copy of ``_46973_``; the net
``_46973_`` itself had the isolation buffer's pin and was routed again
twice. ``current_entry[44]``'s path has no new load on any of its nets:
its launch clock arrives 0.3 ps later and ``place4167``'s net has 0.27 fF
more (a new wire beside it), 1.0 ps in all.

The finish stage ran on this database (-2.6 ps at SS), and a sign-off run
of the ECO's configuration on it, outside the make flow (its own output
folder), gave:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.000717 ns (at least 0), m_upd_tready to u_stream_out.m_upd_tlast_reg/D
   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 80 changes
         note: clock_tree: frozen.except allows 37 changes
   FAIL  equiv        5 of 6 items passed
         fail registers: 4 of 11350 registers' next states differ from the synthesised netlist:
         u_lane.g_operator_product[0].u_product.clipped_reg, ...[2]..., ...[4]..., ...[5]...
   FAIL  rtl          5 of 6 items passed
         fail registers: 3 of 11394 registers' next states differ from the RTL:
         u_lane.g_operator_product[0].u_product.clipped, ...[2]..., ...[4]...
   OPEN  drc          3 of 4 items passed
         fail rule/M4.S.2: 28 of 'Min. horizontal spacing between M4 : 40nm' at (17.78, 139.07) ...
   PASS  goals        11 of 11 items passed
   ERROR record       runs/signoff.csv has no row for smg_tile_sat
   SIGNOFF FAIL smg_tile_sat (not signed off): 26 passed; failed: equiv, rtl, record; open: drc, slack

Everything else passed (lvs, gatesim, power, ir, routing, electrical,
corners, parasitics, crossings, sdc, constrained, exceptions, mutants,
coverage, bench). The DRC row is release 1.1's ``tool:`` row: the same 28
markers at the top west SRAM's pin edge. The equivalence failures are the
ECO's own fault, below.

The match proved
----------------

The functional match rested on simulation, and random words hardly ever
give a carry through many bits or a value equal to a range limit. New
``flow/sat_prove.py`` writes both cones of each pair that a cone ends on
as BLIF, down to register outputs, ports and macro outputs of the same
names, and gives them to ABC's ``cec``; a pair that it does not prove
leaves the match and the cones are traced again. On patch A's cones:

.. code-block:: text

   round 1  pairs at the boundary: 271; different 54, proven 217
   round 2  pairs at the boundary: 293; different 30, proven 263
   round 3  pairs at the boundary: 359; different 11, proven 348
   round 4  pairs at the boundary: 352; different 2, proven 350
   round 5  pairs at the boundary: 351; different 1, proven 350
   round 6  pairs at the boundary: 350; proven 350

One of them: the patched net ``_16461_``, a sum bit of product 1's
rounding adder, had matched ``high_aligned[28]_reg/QN``, which it equals
unless a carry runs through the 18 bits below. ABC found the difference
with every input at zero. With the proof, 600 gates are copied and the
patch adds 637 cells and 1,137 nets to route (cells_added and
nets_rerouted goals re-derived in the specification: 800 and 1,500).

Patch A with the buffer on the tree
-----------------------------------

Patch A's routed database was repaired again with the isolation buffer
hung on the member of the release net's buffer tree with the most setup
slack (``net6041``, +24.3 ps, for ``_46973_``):

.. code-block:: text

   slow setup WNS     2.7 ps  TNS       0.0 ps  hold WNS    24.7 ps  TNS       0.0 ps
   fast setup WNS   226.7 ps  TNS       0.0 ps  hold WNS    11.6 ps  TNS       0.0 ps
   m_upd_tlast +2.7 (release +12.4), current_entry[44] +2.7 (release +3.7)
   new paths: m_upd_tdata[77] +7.8, [79] +8.2, [78] +9.2

``place6043`` still took 73.3 ps against the release's 63.2: the net
``_46973_`` was back to its release pins, but on a route of its own.

Patch B: proved match (no isolation before routing)
---------------------------------------------------

The proved match with patch A's placement (637 cells added, 80 removed,
1,137 nets) routed at its first try in 15 minutes of detailed routing (0
violations). Before repair: new paths +39.4 ps and more, release paths
through ``_40555_`` -35.0 ps as in patch A. The run was stopped there, for
patch C.

Patch C: new loads off release nets with little slack before routing
--------------------------------------------------------------------

New ``flow/sat_slack.tcl`` times release 1.1's final database with its
finish-stage SPEF and writes the setup slack at SS through the driver of
every release net that a cone ends on and of its buffered copies (471
nets). The patch stage hands the new loads of a net below 20 ps to a
buffer hung on the copy with the most slack, before routing, so the
release net keeps its pins and its wires:

.. code-block:: text

   isolation: _06450_ (17.7 ps) hands 1 new loads to satiso_1 (BUFx2_ASAP7_75t_L) on net10867 (47.4 ps)
   isolation: _46973_ (14.7 ps) hands 8 new loads to satiso_2 (BUFx6f_ASAP7_75t_L) on net6041 (55.5 ps)
   ECO patch: 639 cells added (37 registers), 80 removed, 1141 nets to route
   new paths on placement estimates: m_upd_tdata[77] -7.2, [72] -5.7, [79] -5.1

PATCH_C_RESULTS

Not run in this session: the ECO's views and own checks, and a ``make
signoff`` from a clean checkout; a release 1.1 rebuild in a clean clone
of e2990a0 was started and stopped at its routing stage once the
equivalence failure was known.
