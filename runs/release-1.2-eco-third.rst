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

The route stage routed patch C at its first try (0 violations, 11 minutes
of detailed routing). Before repair:

.. code-block:: text

   slow setup WNS    -1.7 ps  TNS      -7.5 ps  hold WNS    24.6 ps  TNS       0.0 ps
   fast setup WNS   211.8 ps  TNS       0.0 ps  hold WNS    11.6 ps  TNS       0.0 ps
   release: u_lane.g_operator_product[2].u_product.product[4]_reg -1.7, product[3] -1.7
   new paths: m_upd_tdata[77] +11.5, [78] +13.9

The repair put the new loads of 15 release nets on release paths within
20 ps of a miss behind buffers beside their drivers (one load on 12 of
them, among them product 2's adder nets of the worst path), gave the 16
new loads of ``net6044`` (over the slew limit) a buffer of their own,
sized one new driver over the limit (``eco_81``, INVx1 to INVx2), found no
new setup path to size and no hold endpoint, and routed 34 nets again at
the first try:

.. code-block:: text

   slow setup WNS     3.0 ps  TNS       0.0 ps  hold WNS    24.6 ps  TNS       0.0 ps
   fast setup WNS   232.0 ps  TNS       0.0 ps  hold WNS    11.6 ps  TNS       0.0 ps
   release: current_entry[44] +3.0 (release +3.7), m_upd_tlast +3.9 (release +12.4),
            g_update_entry[3] clock gate +5.1 (release +6.3), residual[18] +5.3 (release +18.2)
   new paths: m_upd_tdata[77] +17.2, [75] +18.5, [78] +18.8
   slew and capacitance: no pin over the limit

The release's worst path, ``current_entry[44]``, has no new load on any of
its nets. Its launch clock arrives 0.2 ps later, and ``place4167``'s net
couples 0.49 fF to the new net ``eco_net_81`` that now runs beside it
(+0.27 fF in all), 0.7 ps together. The block meets setup, but release
1.1's margin has shrunk from +3.7 to +3.0 ps, which the ECO's own rule
forbids.

A sign-off run of the ECO's configuration on patch C's finish database,
again outside the make flow with its own output folder, gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   FAIL  slack        36 of 37 items passed
         fail pending/setup/func/SS: nothing fails under the pending row smg_tile_sat:slack:setup/func/SS: remove the row
   PASS  frozen       7 of 7 items passed
   OPEN  drc          3 of 4 items passed
         fail rule/M4.S.2: 28 of 'Min. horizontal spacing between M4 : 40nm' at (17.78, 139.07) ...

   setup (ps)  func SS +3.0, TT +155.2, FF +232.0;  shift SS +3,437.9
   hold (ps)   func SS +24.8, TT +19.9, FF +11.6

   PASS  rtl          7 of 7 items passed
   PASS  goals        11 of 11 items passed
         cells_added 655, cells_removed 80, cells_resized 0, cells_moved 0, nets_rerouted 1311
   ERROR record       runs/signoff.csv has no row for smg_tile_sat
   SIGNOFF FAIL smg_tile_sat (not signed off): 28 passed; failed: slack, record; open: drc;
   not applicable: antenna, rebuilt, levels

   figures: power_mw=110.01 wire_length_um=6.1379e+05 cell_area_um2=12246 setup_slack_ns=0.003034 hold_slack_ns=0.011577

Release 1.1 (sign-off figures of its record, ``runs/signoff.csv``) against
patch C on its development build (sign-off try above):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Patch C
   * - setup slack at SS (ps)
     - +3.742
     - +3.0
   * - setup slack at TT / FF (ps)
     - (not in the record)
     - +155.2 / +232.0
   * - hold slack at FF (ps)
     - +12.063
     - +11.6
   * - slew and capacitance
     - no pin over
     - no pin over
   * - cells added / removed / resized / moved
     -
     - 655 / 80 / 0 / 0
   * - nets rerouted
     -
     - 1,311
   * - wire length (um)
     - 609,296
     - 613,790
   * - cell area (um2)
     - 12,178.1
     - 12,246
   * - power (mW, sign-off's corner)
     - 109.826
     - 110.01

The ECO's views and own checks (``make sat-views sat-checks``) then ran on
the same build: the views read back; the reset check (246 cycles with
every control output known), the scan shift through all 16 chains with
11,350 flops, M4 spacing (0 edges under 40 nm), the targets and the
floorplan checks passed, and the planted chain fault failed as it must.

The pending row for setup is gone. Against release 1.1 at sign-off, setup
at SS fell from +3.742 to +3.0 ps and hold at FF from +12.063 to +11.6 ps.

Next: keep the new nets' wires off the release's nets (a spacing rule on
the new nets, or the repair's routing of the new nets that couple to a
release net on a path within the margin), and then one ``make signoff``
from a clean checkout at one commit.

Not run: a ``make signoff`` from a clean checkout; a rebuild in a clean
clone of e2990a0 was started and stopped at release 1.1's routing stage
once the equivalence failure was known. The sign-off runs above used the
ECO's configuration on development builds of the checkout and are not
release results.
