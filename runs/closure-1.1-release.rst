Release 1.1 runs
================

Two runs of ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``, each from a
clean clone in an empty build folder, on a machine with 15 cores and 48
GiB. Both carry trial 1's floorplan and the tree stage's branches for late
port registers (record "Release 1.1, trials at global route on the east
floorplan").

- The first run, of commit d444dda, started at 2026-12-21 22:39:10 UTC and
  ended at 00:10:51 after 1 h 32 min, without a stop.
- The second run, of commit 06154c3, adds the hold stage's load split and
  its setup sizing to a 20 ps margin, written after the first run's hold
  stage. It started at 2026-12-21
  23:57:02 UTC and ended at 01:32:59 after 1 h 36 min, without a stop. The
  second run is the candidate for release 1.1, which is not made while its
  four new rows stand at their first attempt.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - First run, ended (UTC)
     - Took
     - Second run, ended (UTC)
     - Took
   * - synthesis, floorplan, power grid
     - 22:41:26
     - 2 min
     - 00:00:07
     -
   * - placement
     - 22:51:01
     - 10 min
     - 00:15:37
     -
   * - clock tree
     - 23:00:34
     - 10 min
     - 00:24:16
     -
   * - routing
     - 23:23:36
     - 23 min
     - 00:46:49
     -
   * - ECO (one routing try)
     - 23:36:08
     - 13 min
     - 01:00:11
     -
   * - hold
     - 23:48:31
     - 12 min
     - 01:12:35
     -
   * - finish
     - 23:50:16
     - 2 min
     - 01:14:23
     -
   * - sign-off beside the views and own checks
     - 00:10:51
     - 21 min
     - 01:32:59
     -

Release 1.0's sixth release run took 2 h 35 min: its route stage took 57
minutes and its ECO 36, with a second routing try. Here the placement and
the tree are trial 1's to the digit (the same timing and tree reports), the
global route needed 3 extra iterations instead of 33, and the ECO's routing
finished at its first try.

Verdicts
--------

The first run:

.. code-block:: text

   SIGNOFF FAIL smg_tile (not signed off): 22 passed; failed: routing, ir, drc, clocks, electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, record

The electrical and clocks checks also failed on their pending rows for slew
and clock slew, under which nothing failed any more ("remove the row").
The lock check is not applicable in a clone outside the project's folder.

The second run:

.. code-block:: text

   SIGNOFF FAIL smg_tile (not signed off): 22 passed; failed: routing, ir, drc, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

Here setup passes too, and the slack, electrical and clocks checks fail on
their pending rows for setup, slew and clock slew, under which nothing
fails. What fails in its own right is the port skew, the IR drop on VDD, 28
DRC markers and 10 routing markers, as in the first run. The own checks
inside ``make signoff`` all passed, and each failed on its planted fault:
the views' read-back (``STA-1866`` on a halved SS Liberty), the four-state
reset check, the scan shift of all 16 chains (chain 5 fails on the swapped
copy), and the targets and floorplan checks on the final database.

With ``signoff/pending`` rewritten for these four misses, a second sign-off
on the same build folder (in a folder of its own, without ``--record``)
gave the line below. That is not the candidate's verdict, which is the FAIL
above.

.. code-block:: text

   SIGNOFF OPEN smg_tile (not signed off): 25 passed; open: routing, ir, drc, clocks; not applicable: lock, frozen, antenna, rebuilt, levels

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (sixth release run)
     - First 1.1 run
     - Second 1.1 run
   * - setup at SS
     - -47.3 ps, 10 endpoints
     - -18.1 ps, 3 endpoints
     - +8.6 ps
   * - hold at SS / TT / FF
     - +31.1 / +21.9 / +11.2 ps
     - +23.2 / +18.2 / +6.0 ps
     - +24.9 / +18.4 / +5.4 ps
   * - signal pins over the slew limit
     - 11 at SS, 1 at TT and FF
     - none
     - none
   * - clock slew at TT (limit 60 ps)
     - 141.0 ps
     - 41.4 ps
     - 41.4 ps
   * - port registers from the mean arrival at SS (limit 47.05 ps)
     - 34.0 ps
     - 54.4 ps, 4 of 1,150 over
     - 54.5 ps, 4 of 1,150 over
   * - mean clock arrival at SS
     - 410.4 ps
     - 383.9 ps
     - 383.7 ps
   * - static IR drop, worst rail (limit 3%)
     - 2.97% (VSS)
     - 3.08% (VDD, at the upper register file)
     - 3.08% (VDD, at the upper register file)
   * - DRC in the judged windows
     - none
     - 28 M4.S.2 at the west SRAM column's write-data pins
     - 28, as in the first run
   * - routing rules (sign-off's own check of the routed design)
     - none
     - 10 on M4 at the upper register file's west pins
     - 10, as in the first run
   * - placed cells, cell area
     - 90,570, 12,543 um2
     - 86,828, 12,159 um2
     - 86,829, 12,160 um2
   * - power on the workload
     - 113.2 mW
     - 109.8 mW
     - 109.8 mW
   * - workload on the final netlist
     - 703 updates per thousand cycles
     - 703
     - 703, all 12 bench runs pass

The three rows that release 1.0 left open closed: no signal pin breaks its
slew limit, the clock slew is 41.4 ps at TT, and setup went from -47.3 ps
to -18.1 ps in the first run and +8.6 ps in the second, with no endpoint
left in the lane's north-east. Four new misses came with the new floorplan
and the tree stage's new step.

What the first run's misses come from
-------------------------------------

Each was read on the first run's databases and sign-off reports.

- Setup (-18.1 ps). The ECO's routing left one endpoint at -2.9 ps, from
  ``u_lane.l0_x[0]_reg`` through a chain of buffers and an AND2x2 to
  ``u_lane.l1_mean[38]_reg``. The hold stage sized ``place7109`` from BUFx10
  to BUFx12f, which read +6.7 ps on the ECO's extraction, and routed the
  changed nets again. After that routing the same path read -18.1 ps, with
  99.8 ps in the AND2x2. The second run sizes the drivers on such a path
  from the endpoint back until it has 20 ps: on the first run's ECO
  database (a scratch run at three threads) that took seven cells and the
  endpoint to +22.0 ps on the ECO's extraction.
  After the stage's routing and a fresh extraction, that scratch run read
  +8.6 ps of setup at SS, +23.1 / +6.0 ps of hold at SS and FF, and no
  slew or capacitance miss.
- Slew on the bank 0 select net. The ECO's routing left the net of
  ``place5044``, a BUFx24 with 74 loads in bank 0's fence, 0.3 to 7.6 ps
  over the 320 ps limit at SS on 11 pins. The hold stage could not size it
  up, but its routing of the changed nets brought the net back under the
  limit, so sign-off found no slew miss. The second run splits such a net:
  a copy of the driver takes the farther half of the loads. On the first
  run's ECO database that cleared the net.
- Port registers (54.4 ps). The tree stage's branch step took the skid
  registers north of the SRAM block (``clkgate_branch_153``) to within the
  limit, but sign-off found four port registers late: the latest,
  ``u_stream_in.skid_beat[11]``, sits east of the block at (48.9, 107.5) um
  on ``clkclone_11_net``, a copy of a wide leaf, and arrives at 438.4 ps
  against a mean of 383.9 ps. The tree stage's estimate at its end put the
  latest port register 35.4 ps after the mean: from that estimate to
  sign-off's extraction the mean of all registers came 26.8 ps earlier,
  while this register came only 7.7 ps earlier. The estimate uses M5's
  resistance for every clock wire, and the long out-and-back nets of the
  skid branch are routed partly on lower layers. The branch step had 24
  late port registers in front of it and kept 17: the seven it undid
  include ``skid_beat[11]``, ``[17]``, ``[19]`` and ``[20]``, beside the
  skid gate at x 49 um. The step keeps a branch only when the furthest port
  register behind the same gate comes closer to the mean, and while another
  group of that gate was still further out, a branch that brought its own
  group in could not pass. The test should be each group's own distance,
  with the gate's other registers no further out.
- IR drop (3.08%). The worst VDD node is the upper partial-sum SRAM,
  0.678444 V at its centre (124.8, 52.6) um, then the lower one (0.679526
  V); the worst plane-buffer SRAM reads 0.682189 V (2.54%). At mid-height in
  release 1.0 the register files were not the worst node. Why the
  south-east position drops 3 to 4 mV more was not traced; the macro grid
  over them (M5 straps at 2.16 um) is the same.
- Routing rules (10 on M4). All ten lie between the finish stage's 24 nm
  stubs on the upper register file's unloaded read-data pins
  (``read_data[33]``, ``[44]``, ``[45]`` and ``[59]``; bits 32 to 63 of each
  file have no load) and the write-data nets that run past them to both
  files (``net3851``, ``net3472``, ``net5150``), at x 120.58 um. The stubs
  are drawn after routing, so the router did not see them; in release 1.0
  the files stood at mid-height and no routed wire came that close.
- DRC (28 M4.S.2). The markers pair up at the write-data pins of the top
  west SRAM, ``u_plane_buffers.g_buffer[0].u_sram_even``
  (``wd_in[20]``, ``[23]`` and on, y 139.06 to 146.81 um): an edge at x
  17.784 um faces the pin's edge at 17.808 um, 24 nm apart, inside the
  macro's outline. The SRAM block, its channel and its pins are as in
  release 1.0. Sign-off judges a sample of windows that follows the
  layout, and release 1.0's sample was not kept, so whether the markers are
  new was not settled, and their cause was not traced.

What was not done
-----------------

- Neither the register files' IR drop nor the stubs' spacing could be
  fixed and proved in this session, and the DRC markers were not traced.
  They stand in ``signoff/pending``.
- The clock nets are routed in one global route with the signal nets (see
  the trials' record), and no non-default rule was added.
- The tree's leaf clustering and levels were not revisited; the mean
  arrival fell from 410.4 to 383.9 ps at SS with the lighter lane, against
  about 300 ps aimed at.
- The new floorplan was not reviewed by anyone outside its making, as the
  plan's review was.
- Scan capture mode is not simulated; design review rows 13 and 17 stay
  open; mutant 23 survives as before.
