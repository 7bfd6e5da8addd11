Release 1.1, third attempt at the open rows
===========================================

The second release 1.1 run (commit 06154c3) left four rows open: port
skew at SS, static IR drop on VDD, ten routing markers on M4 and 28 DRC
markers of M4.S.2. Each was traced on that run's databases and reports,
fixed or put down to its cause, and the fixes went into the third and
fourth release 1.1 runs. The scratch analyses below read the second run's
build folder and are not part of the flow.

IR drop at the register files
-----------------------------

Sign-off reported 21.6 mV (3.08%) on VDD at the centre of the upper
partial-sum register file. The drop around the file was 6 to 10 mV, so
about 12 mV of it lies between the grid and the file. The core grid's M7
runs at a pitch of 10.8 um from x 2.0 um, and the only M7 strap over the
files is at x 120.8 um, on their west edge (the files span x 120.6 to 129.0
um). Their current therefore runs from that strap down to M6 and 4 um east
on M6 to their centres, and the next M7 strap east of it would be outside
the die.

We rebuilt the grid on a copy of the second run's final database with
``pdngen`` and ran OpenROAD's drop analysis on it with the layer
resistances, instance powers and M9 feed that sign-off reports for that
run. Without Liberty loaded (as sign-off runs it) the rebuilt base grid gave
sign-off's figures to the digit; with Liberty loaded the same analysis gave
volts of drop and was not used.

.. list-table::
   :header-rows: 1

   * - Grid over the register files
     - VDD
     - VSS
     - Worst point
   * - as built (M5 straps at 2.16 um)
     - 3.08%
     - 2.90%
     - upper register file, 21.6 mV
   * - M5 straps at 1.08 um
     - 2.76%
     - 2.61%
     - upper register file, 19.3 mV
   * - own M6 and M7 straps at 2.7 um, to M8
     - 2.54%
     - 2.50%
     - SRAM ``g_buffer[1]`` even, 17.8 mV
   * - own M6 and M7 straps at 5.4 um, to M8 (in the flow)
     - 2.54%
     - 2.54%
     - SRAM ``g_buffer[1]`` even, 17.8 mV; files 12.5 and 16.0 mV

The flow now gives the register files a macro grid of their own with M6 and
M7 straps at 5.4 um that reach the M8 straps. The sparser of the two
variants was taken because it blocks fewer M6 and M7 tracks over the files,
where the ``m_res`` outputs cross to their pins.

Sign-off's drop analysis loads each macro with its Liberty power plus the
figure in the limits file (``macro_mw``), so the SRAMs ran at 7.0 mW and
the register files at 7.85 mW, against the 4 mW and 2 mW at which the
specification states the limit. The check is therefore stricter than the
specification.

Routing markers at the register-file stubs
------------------------------------------

The ten routing markers lie between the finish stage's 24 nm stubs on
unloaded read-data pins and write-data wires that pass them. The stubs
were drawn after detailed routing, so no router saw them. The stubs' places
are now M4 obstructions from the route stage on (96 of them: bits 32 to 63
of both register files and the unused top bits of the eight SRAMs), and the
finish stage swaps each for its stub. On the second run's hold database the
two procedures created and then replaced 96 obstructions.

The new M4 spacing check (below) found two of these places on the second
run's GDS, at x 120.563 to 120.600 um and y 41.904 and 44.400 um, where the
DRC sample had no window.

M4.S.2 at the SRAM pins
-----------------------

The 28 markers lie inside the outline of the top west SRAM. Sign-off's DRC
window (``window57.gds``) draws the macro's abstract on the M4 drawing
layer (40/0): the supply stripes from x 1.160 to 17.784 um and the
write-data pins from 17.808 to 17.832 um, 24 nm apart. Our own GDS carries
the abstract on 40/251 and has nothing of the macro on 40/0. The kit's
``fakeram7_128x64`` abstract puts every signal pin at x 0 to 0.024 um and
every supply stripe from x 0.048 um, and so do the other ``fakeram7``
abstracts of the kit, so each window over an SRAM's pin edge shows these
markers whatever the routing. The row stays open with a reason starting
``tool:``. In its place ``make m4-spacing`` runs the deck's M4.S.2 rule
(horizontal spacing under 40 nm, projection metric, vertical edges) over
the whole die on our own M4 drawing layer. On ``window57.gds`` it reports
30 edges, and on the second run's GDS the two stub places above. On a copy
with two planted wires 24 nm apart it fails, as ``make m4-spacing-fault``
checks.

Port skew of the skid registers
-------------------------------

Sign-off put ``u_stream_in.skid_beat[11]`` 54.5 ps after the mean at SS,
with ``[17]``, ``[19]`` and ``[20]`` beside it at x 49 um. Their clock runs
from the skid gate at (49.1, 96.3) um down to a second-level buffer at
(22.5, 59.3) or (10.9, 56.0) um and back north to a leaf beside the gate.

The tree stage moves each clock gate to the centre of its registers before
the build. The skid registers stand at both ends of the SRAM block and east
of it, so the gate's centre was in the SRAM channel, and it stayed there
through the whole stage until its last legalization:

.. list-table::
   :header-rows: 1

   * - Database
     - Skid gate
     - Its first buffer
   * - after the build (``built.odb``)
     - (25.18, 96.12) um
     - (25.18, 96.53) um
   * - after the branch step (scratch replay)
     - (25.18, 96.12) um
     - (25.18, 96.53) um
   * - end of the stage (``tree.odb``)
     - (48.65, 96.12) um
     - (48.65, 95.85) um

A scratch replay of the stage up to its branch step printed each group
that the step judged. ``skid_beat[11]`` was not among the late port
registers then, because its clock still started in the channel. The step
kept 17 registers in three groups and undid one group of 7, whose branch
made the gate's furthest register later (21.8 to 24.4 ps). After the last
legalization the tree's estimate put ``skid_beat[11]`` 35.4 ps late, and
sign-off 54.5 ps.

Three changes to the tree stage were tried on the second run's placement,
which the flow repeats to the digit:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Branch step
     - Port registers from the mean, tree estimate
   * - second run's flow
     - 17 kept, 7 undone
     - 28.2 ps after the step, 35.4 ps at the end
   * - clock gates and our own clock cells kept off the SRAM block, its
       channel and the register files, the builder's buffers legalized
       right after the build (third release 1.1 run, stopped)
     - none kept, 95 undone
     - 125.6 ps
   * - our own clock cells kept off those areas, no early legalization
     - 1 kept, 23 undone (13 and 19 with a per-group test)
     - 73.5 and 63.5 ps
   * - groups in order of their latest register, branch buffers kept off
       those areas
     - 7 kept, 17 undone
     - 61.1 ps
   * - groups in order of their latest register (fourth release 1.1 run)
     - 17 kept, 7 undone
     - 28.2 ps after the step

Keeping the clock cells off the blocked areas made the tree worse, not
better. The skid gate's registers sit north-west above the SRAM block,
south-west below it and east of it, and the builder's topology puts some of
its buffers over the block. Legalized early, a buffer that serves the
north-west registers went east of the block, the crowded-leaf step then
hung those registers on a leaf 60 um from its driver (125.9 ps late), and
no branch passed. In the second run's flow those registers get a branch of
their own in the first branch step (``clkgate_branch_153``, its leaf at
(6.4, 152.0) um), judged while the gate still stood in the channel, and
they were not late at sign-off.

What the fourth run carries is a second pass of the branch step after the
stage's repairs and last legalization, when every clock cell stands where
it stays. On the second run's tree, the step as written undid every branch
in that pass (148 late port registers): the skid gate's first buffer, now
24 um further east, drives a net whose slew the estimate put at 69.8 ps,
and the step undid any branch that left a pin over 40 ps. The first
buffer's net is now held only against its own slew before (2 ps of
tolerance), and the groups go in order of their latest register, so that
the group judged is the furthest of its gate. On that tree the pass then
kept the groups at x 49 um (``skid_beat[11]``, ``[17]``, ``[19]``,
``[20]``), and the skid gate's furthest port register went from 35.3 to
28.6 ps in the estimate.

Fourth release 1.1 run: the ECO's routing retry
-----------------------------------------------

The fourth run (commit 9251a58, twelve threads, started 03:29:39 UTC)
reproduced the second run's placement and, through the tree stage's first
branch step, its tree. The second branch pass kept the four skid
registers at x 49 um and left the latest port register at 31.6 ps in the
tree's estimate (35.4 ps in the second run). The route stage gave:

.. code-block:: text

   obstructions for stubs on unloaded macro pins: 96
   Total          3439582       1048358           30.48%             0 /  0 /  0
   clock nets over twice their spanning tree at global route: 0
   ring wires over twice their spanning tree at global route: 0
   slow setup WNS    -7.9 ps  TNS     -16.7 ps  hold WNS    19.1 ps  TNS       0.0 ps
   router violations: 0

Global route needed two extra iterations, and setup at global route was
-7.9 ps against the second run's -6.0 ps. The ECO's routing then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_window_rf.u_bank_2.entry_data\[238\]_reg/SE does not have access point
   Error: eco.tcl, 110 routing retry: no free place for u_window_rf.u_bank_2.entry_data\[238\]_reg

The retry moves the named instance by whole sites to the nearest free
place, with fill and decap taken out, but this register in bank 2's fence
had no free place within 20 sites on either side. An instance with no free
place is now mirrored about its vertical axis in place (MX to R180 here),
which moves its pins and their access points along the row. The same
stop came again when the ECO stage was run once more on the fourth run's
routed database at five threads, and the mirrored register passed the
point where the first try had stopped.

Fifth release 1.1 run
---------------------

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` from a clean clone of
commit b9a8dd0, in an empty build folder, started at 04:42:23 UTC and ended
at 06:44:15 after 2 h 2 min, without a stop. Ten threads were used because a
scratch run of the ECO and later stages on the fourth run's database held
the other five. The tree is the fourth run's to the digit, and so is the
global route. The ECO's routing stopped on DRT-1231 at the same bank 2
register and routed at its second try with the register mirrored. The
stages ended at 04:44:48 (synthesis to power grid), 04:55:06 (placement),
05:08:05 (tree), 05:34:17 (routing), 06:01:58 (ECO, two tries), 06:20:17
(hold) and 06:22:29 (finish).

.. code-block:: text

   SIGNOFF FAIL smg_tile (not signed off): 25 passed; failed: slack, electrical; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second 1.1 run
     - Fifth 1.1 run
   * - setup at SS
     - +8.6 ps
     - -11.4 ps, 2 endpoints
   * - hold at SS / TT / FF
     - +24.9 / +18.4 / +5.4 ps
     - +22.2 / +20.9 / +11.7 ps
   * - signal pins over the slew limit
     - none
     - 11 at SS and TT, 16 at FF, all on ``net5474``
   * - clock slew at TT (limit 60 ps)
     - 41.4 ps
     - 42.9 ps
   * - port registers from the mean arrival at SS (limit 47.05 ps)
     - 54.5 ps, 4 of 1,150 over
     - 42.5 ps, none over
   * - mean clock arrival at SS
     - 383.7 ps
     - 385.1 ps
   * - static IR drop, worst rail (limit 3%)
     - 3.08% (VDD, upper register file)
     - 2.54% (VDD at an SRAM, VSS at the lower register file)
   * - routing rules
     - 10 markers on M4
     - none
   * - DRC in the judged windows
     - 28 M4.S.2 at the top west SRAM
     - the same 28 (``tool:`` row); ``make m4-spacing`` passes
   * - placed cells, cell area
     - 86,829, 12,160 um2
     - 86,983, 12,177 um2
   * - power on the workload
     - 109.8 mW
     - 109.8 mW

The three rows that the fixes aimed at closed, with the figures that the
scratch analyses gave: the drop is the 17.8 mV at the SRAM that the drop
analysis predicted, and the latest port register is the packet decoder's
``packet_data[0]``, at 42.5 ps against 42.6 ps in the second run.

Both new misses sit on one net. After the ECO, the endpoint
``u_lane.g_port[1].current_entry[3]`` read -1.7 ps and no net broke the
slew limit. The hold stage sized the drivers on its path, among them
``place5474`` (BUFx10 to BUFx12f), the driver of ``net5474``, a select net
with 57 loads in bank 0, and read +22.9 ps on the ECO's extraction. Its
routing of the changed nets then gave:

.. code-block:: text

   122.6  836.4 ^ u_window_rf.u_bank_0._44310_/Y (INVx4_ASAP7_75t_L)
    70.0  906.3 ^ place5474/Y (BUFx12f_ASAP7_75t_L)
   148.7 1055.0 ^ u_window_rf.u_bank_0._46511_/Y (AO21x1_ASAP7_75t_L)
   ...
   -11.4   slack (VIOLATED)

   u_window_rf.u_bank_0._46585_/B        320.00  345.74  -25.74 (VIOLATED)

The AO21x1 on the far end of ``net5474`` takes 148.7 ps, and the net's far
loads see up to 345.7 ps of slew at FF. The same path also runs through
two HB4 delay cells (84 to 87 ps each) that the route stage's hold repair
put in. Nothing in the flow repairs after the hold stage's routing. The
rows stand in ``signoff/pending`` at their first attempt. A second round of the hold stage's repair on the extraction after its own
routing was written after this run and tried on its database (next
section).

Second round of the hold stage (trial on the fifth run's database)
------------------------------------------------------------------

After the fifth run, the hold stage's script runs a second time as the
stage ``hold2`` (``HOLD_INPUT=hold HOLD_STAGE=hold2``), on the hold stage's
database and a fresh extraction of it, and the finish stage reads that. On
the fifth run's hold database, at twelve threads, it found ``net5474`` over
the limit, split its farther loads to a copy of its driver
(``split_1``), sized drivers on 20 endpoints within 20 ps of a setup miss,
found no endpoint within 5 ps of a hold miss, and routed the changed nets
with no violation:

.. list-table::
   :header-rows: 1

   * - Figure, stage's own extraction
     - After the hold stage
     - After ``hold2``
   * - setup at SS
     - -11.4 ps
     - +3.7 ps
   * - hold at SS / FF
     - +22.8 / +11.5 ps
     - +22.8 / +11.6 ps
   * - pins over the slew or capacitance limit
     - 16 (``net5474``)
     - none

This is a trial on one database, not a verdict: no release run has used
the stage yet, and the next one has to show it, with the setup and slew
rows taken out of ``signoff/pending`` first.

The scratch run of the ECO, hold and finish stages at five threads on the
fourth run's routed database gave the same -11.4 ps after the hold stage,
and a partial sign-off of it (routing, IR drop and clocks only) passed
those three checks. It is not a verdict and is not counted as a run.

What was not done
-----------------

- The builder's topology for the skid gate, whose registers stand around
  the SRAM block, is not replaced by a trunk of our own. The estimate still
  runs 8 to 19 ps short of sign-off on these long clock wires.
- The drop analysis with Liberty loaded was not explained.
- The new floorplan and power grid were not reviewed by anyone outside
  their making.
