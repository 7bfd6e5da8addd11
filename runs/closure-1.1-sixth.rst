Release 1.1, sixth release run
==============================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` from a clean clone of
commit 59fb620, in an empty build folder on a new machine, with pytest
installed first. It started at 09:30:39 UTC and ended at 11:07:02 after
1 h 36 min, without a stop. The commit differs from the fifth run's
(b9a8dd0) by the stage ``hold2`` (run record "Release 1.1, third attempt at
the open rows") and by the setup and slew rows taken out of
``signoff/pending``, so the run had to show the stage on a release build.

The stages ended at 09:32:15 (synthesis to power grid), 09:38:48
(placement), 09:48:01 (tree), 10:08:07 (routing), 10:27:11 (ECO, two
tries), 10:39:19 (hold), 10:52:02 (``hold2``) and 10:53:27 (finish). Through
the hold stage the run gave the fifth run's figures to the digit at the
same thread count, on a different machine:

.. code-block:: text

   route  slow setup WNS    -7.9 ps  TNS     -16.7 ps  hold WNS    19.1 ps  TNS       0.0 ps
   eco    [ERROR DRT-1231] Pin u_window_rf.u_bank_2.entry_data\[238\]_reg/SE does not have access point
          routed at try 2, with u_window_rf.u_bank_2.entry_data\[238\]_reg moved
   hold   slow setup WNS   -11.4 ps  TNS     -11.7 ps  hold WNS    22.8 ps  TNS       0.0 ps

``hold2`` then repeated its trial on the fifth run's database:

.. code-block:: text

   drivers of nets over the slew or capacitance limit after the ECO: 1
   place5474 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L, loads split with split_1, clear
   endpoints within 20.0 ps of a setup miss at SS after the ECO: 20
   endpoints within 5.0 ps of a hold miss after the ECO: 0
   router violations: 0
   slow setup WNS     3.7 ps  TNS       0.0 ps  hold WNS    22.8 ps  TNS       0.0 ps
   fast setup WNS   234.9 ps  TNS       0.0 ps  hold WNS    11.6 ps  TNS       0.0 ps
   clock nets from the detailed route: 1887, routed over twice their spanning tree: 0
   ring nets from the detailed route: 576, routed over twice their spanning tree: 0

(The first line of each stage's log is "after the ECO", since the stage
reuses the hold stage's script.)

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 114 s
   PASS  slack        36 of 36 items passed, 114 s
   OPEN  drc          3 of 4 items passed, 405 s
           fail rule/M4.S.2: 28 of 'Min. horizontal spacing between M4 : 40nm' at (17.78, 139.07) in smg_tile, ...
   PASS  ir           2 of 2 items passed, 406 s
   PASS  clocks       10 of 10 items passed, 452 s
   SIGNOFF OPEN smg_tile (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every own check of ``make signoff`` passed and failed on its planted fault:
the four-state reset check, the scan shift through all 16 chains (836
shift cycles, 11,313 flops), M4 spacing over the whole GDS (84,050 shapes,
no edge under 40 nm), the targets and floorplan checks on the final
database, and the views' read-back (run record "Hand-off views, read back
on the release database").

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth 1.1 run
     - Sixth 1.1 run
   * - setup at SS / TT / FF
     - -11.4 ps, 2 endpoints / +156.4 / +232.1 ps
     - +3.7 / +160.9 / +235.3 ps
   * - hold at SS / TT / FF
     - +22.2 / +20.9 / +11.7 ps
     - +23.8 / +20.9 / +12.1 ps
   * - signal pins over the slew limit (320 ps)
     - 11 at SS and TT, 16 at FF, all on ``net5474``
     - none; worst 316.7 ps at SS (``wire11465/A``), 318.3 ps at FF
   * - clock slew at TT (limit 60 ps)
     - 42.9 ps
     - 42.9 ps
   * - port registers from the mean arrival at SS (limit 47.05 ps)
     - 42.5 ps
     - 42.6 ps, none over
   * - mean clock arrival at SS / TT / FF
     - 385.1 / 284.7 / 227.6 ps
     - 385.2 / 284.7 / 227.6 ps
   * - static IR drop, VDD / VSS (limit 3%)
     - 2.54% / 2.54%
     - 2.54% / 2.54% (17.8 mV)
   * - DRC in the judged windows
     - 28 M4.S.2 at the top west SRAM
     - the same 28 (``tool:`` row); ``make m4-spacing`` passes
   * - placed cells, cell area
     - 86,983, 12,177 um2
     - 86,984, 12,178 um2
   * - power on the workload
     - 109.8 mW
     - 109.8 mW

The setup and slew rows closed at their second attempt, with the figures
of the trial. The worst setup path at SS is the same sequencer to window
port path as in the fifth run (``u_sequencer.issue_y[1]`` to
``u_lane.g_port[2].current_entry[44]``), now at +3.7 ps. The worst slew
pin is 3.3 ps inside the limit at SS and 1.7 ps at FF, so the margin is
small.

The release bars
----------------

``signoff run signoff/smg_tile.toml --release`` on the same build, with
its own output folder, gave:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 346 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL smg_tile (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, levels

Under the release bars nothing may be open, so the ``tool:`` row fails
there. Every other check passed, the record among them.

The DRC row, retried
--------------------

The row was run again in this run, on this run's GDS, with sign-off 1.6d.
It gave the same 28 markers at the same places, between the
``fakeram7_128x64`` abstract's M4 supply stripe (ending at x 17.784 um) and
its own signal pins (x 17.808 to 17.832 um), inside the outline of the
top west SRAM (mirrored, MY). Our finish stage draws each SRAM from its
abstract in the GDS, with the outline, pins and labels, and the check
counts those pin shapes as M4 metal. The routed wire on each pin starts at
x 17.82 um, on the pin. The row stays in ``signoff/pending`` with its
reason, and ``make m4-spacing`` stands in for it. We did not change how the
abstract is drawn to clear the row.

Release 1.1
-----------

With every row but the ``tool:`` row closed, release 1.1 is made from this
run's database and views, and it is not signed off. The sign-off tool's
verdict is ``SIGNOFF OPEN``, and the release bars fail on the same row.

What was not done
-----------------

- The sixth run's setup and slew margins (+3.7 ps and 1.7 ps) were not
  widened. The repair that cleared them runs after the last routing only
  once, and a new miss after ``hold2``'s routing would again stand with
  nothing to repair it.
- The clock insertion (mean arrival 385.2 ps at SS, against about 300 ps
  aimed at) and the builder's topology for the skid gate were left as they
  are.
- The floorplan and power grid of release 1.1 were not reviewed by anyone
  outside their making.
- Capture mode of the scan chains is not simulated.
