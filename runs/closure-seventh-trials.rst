Closure, trials on the congestion at the lane's north-east
==========================================================

The sixth release run's clock slew and slew misses come from global-route
detours round the congestion at the lane's north-east (record "Closure,
sixth release run (release 1.0)"). Two placement changes that follow from
that record were judged at global route, against the release run's own
databases.

How the trials ran
------------------

Each trial is a clone of commit 6761485 with one change to
``flow/place.tcl``, in a build folder of its own that starts from the
sixth release run's synthesis, floorplan and power grid. The placement,
tree and route stages ran at six threads, and the route stage stopped after
its global route, repair and legalization, with ``source
scripts/trial_judge_global.tcl``, ``write_db $out/global_routed.odb`` and
``exit`` added after ``report_design_area`` in ``flow/route.tcl``. The
baseline ran the same stopped route stage on the sixth release run's tree
database. All three first ran with a scratch copy of the judging code; the
baseline (first at three threads) and trial B were then run again at six
threads with ``scripts/trial_judge_global.tcl`` as committed, and gave the
same judge and timing reports to the digit. Trial A's figures come from
the scratch copy only.

Trial A, routability-driven global placement:

.. code-block:: text

   -global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1
   +global_placement -timing_driven -routability_driven -density 0.70 -pad_left 1 -pad_right 1

Trial B, ``u_lane.u_alpha`` (3,628 cells, 408.4 um2) in an inclusive
region of 25 by 30 um south of the hot corner, beside the register files,
where the release run's global route used 35 to 48% of M4:

.. code-block:: tcl

   set trial_region [odb::dbRegion_create $trial_block alpha_south]
   $trial_region setRegionType INCLUSIVE
   odb::dbBox_create $trial_region [expr {int(96 * $trial_dbu)}] [expr {int(118 * $trial_dbu)}] \
     [expr {int(121 * $trial_dbu)}] [expr {int(148 * $trial_dbu)}]
   set trial_group [odb::dbGroup_create $trial_region alpha_south]
   # every unfenced instance named u_lane.u_alpha.* joins trial_group

A partial blockage at 50% over x 100 to 124 um, y 150 to 207 um, was tried
first as trial B and stopped in global placement (GPL-0301, 134% in a
fence): the placer counts the blockage against the room of every fence, as
``flow/floorplan.tcl`` notes.

Figures
-------

Slack at SS unless named; "GR" is the global route's parasitic estimate at
the route stage's stop, before detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (release run)
     - Trial A
     - Trial B
   * - setup WNS / TNS after placement (ps)
     - 0.0 / 0.0
     - -119.8 / -2,047
     - -8.3 / -18.8
   * - setup WNS, hold WNS at FF at the tree stage's end (ps)
     - -0.7, -32.2
     - -141.9, -23.7
     - -8.5, +0.9
   * - port registers from their mean at the tree stage's end (ps)
     - 32.0
     - 61.5
     - 138.8
   * - setup WNS / TNS at GR (ps)
     - -28.2 / -203
     - -128.1 / -22,567
     - -38.4 / -723
   * - hold WNS at FF at GR (ps)
     - -16.5
     - +6.5
     - +4.5
   * - worst register clock slew at SS at GR, pins over 60 ps
     - 142.9 ps, 7
     - 45.1 ps, 0
     - 50.2 ps, 0
   * - signal pins over 320 ps of slew at SS at GR
     - 12
     - 0
     - 79
   * - M4 in the north-east box, mean (share of full cells)
     - 71.6% (13.8%)
     - 65.3% (7.9%)
     - 28.7% (0.0%)
   * - M2 / M3 in the north-east box, mean
     - 86.9% / 86.1%
     - 86.7% / 86.1%
     - 77.4% / 67.9%
   * - global route's use over the die, all layers
     - 69.6%
     - 74.9%
     - 65.0%

The baseline's clock slew at GR (142.9 ps at SS, on ``clkclone_202_net``)
matches the detour that sign-off read as 141.0 ps at TT, so the global
route's estimate is enough to judge it.

What the trials decided
-----------------------

- Trial A is rejected at placement: 120 ps of setup lost, and more
  congestion over the die.
- Trial B removes the hot corner: M4 there falls from 71.6 to 28.7%, no
  clock pin passes 60 ps, and the die's use falls by 4.6 points. It is not
  taken into the flow as it stands, for three reasons that it brings with
  it: the tree stage's port balancing undoes 176 of the new port leaves on
  its slew check and leaves ``u_stream_in.packet_data[7]`` 138.8 ps after
  the mean of the port registers (the release run: 32.0 ps); setup at GR is
  10 ps worse with three and a half times the TNS; and 79 pins of the
  second register-file bank's read logic pass the slew limit at GR, where
  the baseline has 12 elsewhere. None of the three was traced further.
- Trial B's latest port register at the tree stage's end,
  ``u_stream_in.packet_data[7]`` at (20.1, 121.4) um, hangs on a branch
  that runs back and forth across the west: the stream input's clock gate
  at (48.7, 97.2) um drives the branch's first buffer at (12.0, 56.2) um,
  whose net returns to a buffer at (49.5, 101.2) um, whose net in turn runs
  34 by 55 um to a copy of a wide leaf at (14.7, 151.5) um with three
  registers. The same path stands in the database written after the
  tree's own steps, whose report put the port registers within 55.8 ps of
  their mean, over 1,137 of them against 1,151 at the stage's end; why the
  two reports differ was not traced.
- A next run would start from trial B, with the port leaves rebalanced for
  its placement and the second bank's selects looked at, and be judged at
  global route again before detailed routing.
