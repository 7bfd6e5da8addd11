Release 1.2, first ECO run
==========================

Release 1.2 is made on release 1.1's final database, so the first step was
that database on this new machine. ``make signoff THREADS=10`` from a clean
clone of b421bff (release 1.1's record commit, whose flow is 59fb620's) ran
without a stop and gave the sixth release 1.1 run's figures to the digit:

.. code-block:: text

   hold2  slow setup WNS     3.7 ps  TNS       0.0 ps  hold WNS    22.8 ps  TNS       0.0 ps
          fast setup WNS   234.9 ps  TNS       0.0 ps  hold WNS    11.6 ps  TNS       0.0 ps
   OPEN  drc          3 of 4 items passed, 1008 s
           fail rule/M4.S.2: 28 of 'Min. horizontal spacing between M4 : 40nm' at (17.78, 139.07) in smg_tile, ...
   SIGNOFF OPEN smg_tile (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels

The record check now passes against ``runs/signoff.csv`` (power 109.83 mW,
IR drop 2.54%, 86,984 placed cells), every own check passed and failed on
its planted fault, and the DRC ``tool:`` row, tried again with sign-off
1.6d, showed the same 28 markers at the top west SRAM's pin edge. The
finish stage, run again in the project's checkout after its input was made
a parameter (``FINISH_INPUT``), wrote the same DEF and timing.

The ECO
-------

``flow/sat_cones.tcl`` compares the patched RTL's netlist with the
release's:

.. code-block:: text

   registers in the patched netlist: 11344, in the release: 11313
   new registers: 31
   changed registers: 8   (u_stream_out.m_upd_tdata[79:72])
   cells in their fan-in cones: 4037, of which the release has 878 and 3159 are copied
   nets at the cones' boundary: 901

A trial of the patch stage on the rebuild's placed database (four threads)
placed all 3,190 new cells, 1,026 of them inside their units' fences,
stitched the 31 registers into their chains and removed 104 gates, the old
read select of bits 79:72 of the update FIFO. A second trial on the routed
database showed the one problem of the copies. The path into
``u_lane.residual_clipped_reg`` read -243.9 ps at SS on placement
estimates, through 28 gates of the copied residual adder, all at the
minimum size that synthesis gives them:

.. code-block:: text

   u_lane.g_operator_product[0].u_product.product[23]_reg/QN   318.1
   u_lane.eco_645/Y (NAND2x1_ASAP7_75t_L)                       616.5   134.7 ps on a loaded net
   ...
   u_lane.residual_clipped_reg/D                               1395.9
   -243.9 slack (VIOLATED)

The release's own residual path, through the same sum, had been sized and
buffered by the release's repairs. The patch stage now runs
``repair_timing -setup`` with every cell of the release, and every net
that holds no new cell, marked dont-touch, so that only new cells are sized
and only new nets buffered. On the trial that took the path to -21.1 ps on
placement estimates, where the release's unchanged paths read -28 to -31 ps
on the same estimates and meet timing after extraction. The second-worst
new endpoint had +47.8 ps.

Run on the release database
---------------------------

``make sat-finish THREADS=8`` in the project's checkout, with the rebuild's
stages copied in, ran the ECO on release 1.1's final database. The patch
stage gave:

.. code-block:: text

   [INFO RSZ-0040] Inserted 93 buffers.
   [INFO RSZ-0051] Resized 460 instances: 51 up, 0 up match, 0 down, 409 VT
   ECO patch: 3283 cells added (31 registers), 104 removed, 4125 nets to route
   slow setup WNS   -28.4 ps   (placement estimates, whole block)
   new logic: residual_clipped -18.7 ps, next +47.8 ps

Every resized instance is a new cell. The routing, repair and sign-off of
this run are described below as far as they went.

The route stage's detailed routing stopped in its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lane.update_x\[2\]_reg/SI does not have access point
   routing retry: u_lane.update_x\[2\]_reg moved from 116262 to 116208

The named register is a cell of release 1.1 whose nets the ECO had not
touched, as in the release's own ECO stages. The release's retry moves the
named instance by one site, which for release 1.2 is a moved cell of the
release, a failure of the ECO that the frozen placement check counts. The
run went on with that retry, since it was already under way. For the next
run the ECO's route and repair stages take their further tries without a
move: the nets on the named instance's pins lose their wires and are routed
again (``reroute_instances`` in ``flow/sat_common.tcl``), which the
tool traps of ``signoff help closing`` also report to have worked.

The second try, with the register moved, stopped in the same way on
another release register that the ECO had not touched:

.. code-block:: text

   DRT-1231 at u_lane.g_operator_product\[2\].u_product.product\[5\]_reg/SI

Its west neighbour is a DECAPx2 that the ECO's fill had placed. The third
try, which already ran with the new retry (nets on both named registers
routed again, no cell moved, from the database before the first try), is
described below as far as it went. The retry now also gives way to plain
fill where a decap cell abuts the named instance, since only the fill
around the release's cells changed.

The third try found access points on both named pins and routed through
its first pass, then stopped on a third release register that the ECO had
not touched:

.. code-block:: text

   try 3 stopped: DRT-1231 at u_plane_buffers.read_data\[160\]_reg/SE

So each try of a full detailed routing on the patched database finds one
more release register, on its SI or SE pin, without an access point, as the
release's own ECO stages met once or twice a run. Each try takes about 25
minutes on eight threads with the flow's other runs beside it. The repair
stage, the finish and the ECO's sign-off did not run.

The fourth try, with the decap rule, routed the whole block:

.. code-block:: text

   routing retry: FILLER_118_871 beside u_lane.g_operator_product\[2\].u_product.product\[5\]_reg taken out
   routed at try 4, with u_lane.update_x\[2\]_reg, u_lane.g_operator_product\[2\].u_product.product\[5\]_reg,
     u_plane_buffers.read_data\[160\]_reg moved; see .../sat_route/route_try4.log

("moved" is the wording of the release's retry; on this try none of the
three was moved, their nets were routed again and one abutting DECAPx2 gave
way to fill.) The stage's own session then stopped with an error that came
from its script having been edited while it ran, and make deleted the
routed database, so this run left no routed ECO database. The stage's
retry, as committed, is the one that routed at the fourth try.

What failed or went unchecked in this run:

* no routed ECO database kept, so no timing, slew or hold figure after
  routing, no frozen comparison and no sign-off of release 1.2;
* the frozen goals' bounds (cells added, removed, nets rerouted) are
  derived but not yet measured;
* the views, scan shift, reset check on the patched netlist's layout, M4
  spacing, targets and floorplan checks of release 1.2 did not run.

For the next run two changes are open: routing the ECO's nets with the
release's wires held, or the retry that the tool traps report for this
case (all wires destroyed and the guides kept, about 20 minutes with slack
within 7 ps), in place of repeated full routings that each stop on a new
pin.
