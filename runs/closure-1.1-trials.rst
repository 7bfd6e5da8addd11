Release 1.1, trials at global route on the east floorplan
=========================================================

The three rows that release 1.0 left open (setup, slew and clock slew) go
back to one cause: the global route detoured clock and signal nets round the
congestion at the lane's north-east, x 92 to 130 um and y 150 to 208 um
(record "Closure, sixth release run (release 1.0)"). That corner held the
update store of ``u_stream_out``, the lane's last stages and a column of the
alpha multiplier, squeezed into a strip 37 um wide north of the partial-sum
register files, which stood at mid-height on the east edge. The update
store's pins are at y 77 to 189 um, so the register files stood where the
store should have been and pushed it 40 um north.

How the trials ran
------------------

Each trial is a copy of the working tree in a build folder of its own,
starting from the same synthesis, and ran placement, the tree and the route
stage at five or six threads. The route stage stops after its global route,
repair and legalization when ``ROUTE_STOP_AT_GLOBAL`` is set, and then
sources ``scripts/trial_judge_global.tcl``, which now also counts the clock
nets and the ring wires routed over twice their pins' spanning tree (and at
least 10 um longer). The baseline is release 1.0's flow (commit 093574e with
the new judge and reports) on this machine, placement and tree at eight and
four threads, and it gave the release record's figures to the digit (142.9
ps of clock slew on ``clkclone_202_net``, M4 at 71.6% with 13.8% full in the
corner).

- Trial 1 moves the register files to the south-east, centred on the
  ``m_res`` pins (y 10.5 to 66.6 um), and holds the update store by bit in
  twelve inclusive regions along the ``m_upd`` pins (x 123.1 to 129.0 um, y
  76.4 to 185.0 um).
- Trial 2 adds to trial 1 new west pins: the direction stream north of the
  SRAM block, the plane stream south of it, and only ``clk`` and ``rst_n``
  facing it.
- Trial 3 keeps trial 1's pins and holds every register of ``u_stream_in``
  in an inclusive region south of the SRAM block (x 1.1 to 51.5 um, y 35.1
  to 56.4 um).
- Trial 4 holds only the skid buffer's registers there.

Figures
-------

Slack at SS unless named. "GR" is the global route's estimate at the route
stage's stop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Trial 1
     - Trial 2
     - Trial 3
     - Trial 4
   * - setup WNS / TNS after placement (ps)
     - 0.0 / 0.0
     - +1.8 / 0.0
     - -253.9 / -39,930
     - -27.3 / -92
     - +0.3 / 0.0
   * - port registers from their mean at the tree's end (ps)
     - 32.0
     - 125.5
     - 48.1
     - 43.7
     - 100.7
   * - setup WNS / TNS at GR (ps)
     - -28.2 / -203
     - -0.6 / -0.6
     - -191.2 / -24,721
     - -52.8 / -664
     - not run
   * - hold WNS at FF at GR (ps)
     - -16.5
     - +9.2
     - -11.6
     - +5.6
     - not run
   * - worst register clock slew at SS at GR, pins over 60 ps
     - 142.9 ps, 7
     - 51.0 ps, 0
     - 49.4 ps, 0
     - 72.7 ps, 54
     - not run
   * - clock nets over twice their spanning tree at GR
     - 9 of 2,221
     - 0 of 1,886
     - 0 of 2,447
     - 0
     - not run
   * - signal pins over 320 ps of slew at SS at GR
     - 12
     - 0
     - 0
     - 29
     - not run
   * - M4 in the north-east box, mean (share of full cells)
     - 71.6% (13.8%)
     - 25.8% (0.0%)
     - 66.6% (8.6%)
     - 30.4% (0.1%)
     - not run
   * - extra global-route iterations to clear overflow
     - 33
     - 2
     - 7
     - 2
     - not run

Trial 1
-------

Moving the register files clears the corner. The placement's congestion
estimate in the north-east box fell from 48.6% to 23.4%, the global route
needed 2 extra iterations instead of 33, no clock net or signal pin breaks
its slew limit at GR, and setup at GR is -0.6 ps at one endpoint. The
update store's registers lie along their pins (x 123 to 126 um, y 87 to 175
um for the middle 80%), the lane's ``u_alpha`` moved south to y 123 to 166
um, and the lane's u pipeline and update registers to y 144 to 179 um.

One figure got worse: at the tree's end the latest port register arrives
125.5 ps after the mean of the port registers, against 32.0 ps in the
baseline. They are 15 registers of the plane stream's skid buffer,
``u_stream_in.skid_beat``, at (2 to 9, 152) um, just north of the SRAM
block. The ``s_plane`` pins from y 60 to 119 um face the block, so the
skid registers of those bits stand at either end of it: 14 to 15 north and
109 to 111 south, in both the baseline and trial 1. Their clock gate sits at
their centre, east of the block at (49, 96) um, and the tree builder's
branch below it runs from there south-west to (10.9, 56.0) um, back to
(50.4, 104.4) um and up to the northern group:

.. code-block:: text

   clkleaf_83                       BUFx8   (  5.2, 152.1)  535.8 ps  11 pins, box   7.8 um
   clkbuf_4_10__f_..skid_clk        BUFx12  ( 50.4, 104.4)  480.8 ps   2 pins, box  93.3 um
   clkbuf_2_2_0_..skid_clk          BUFx12  ( 10.9,  56.0)  384.3 ps   8 pins, box 138.0 um
   clkbuf_0_..skid_clk              BUFx12  ( 49.1,  96.0)  325.5 ps   5 pins, box  78.9 um
   u_stream_in.u_skid_gate.u_icg    ICGx1   ( 49.1,  96.3)  293.1 ps

The baseline's branch has the same shape (163.8 um on its level-1 net), and
the tree stage's port leaves happened to bring it within 32 ps there. The
port leaves cannot repair it here: the two new leaves one level up were
undone by their slew check (225 registers undone in each pass). This is the
late port register of trial B in the record "Closure, trials on the
congestion at the lane's north-east", found again.

Trial 2
-------

Regrouping the west pins kept the skid registers together and brought the
port registers to 48.1 ps, but the placement changed across the die: setup
after placement fell to -253.9 ps inside the lane (``u_alpha.product`` to
``update_u``), and the north-east filled again (M4 66.6%). It was rejected
at placement, and the west pins stay as in release 1.0.

Trials 3 and 4
--------------

Holding every register of ``u_stream_in`` south of the SRAM block kept the
skid registers together, and the port registers ended 43.7 ps from their
mean, but it also took the head register there. The head register's low 96
bits (``packet_data``) feed the configuration decode in the north-west and
come back through it, so setup fell to -27.3 ps after placement and -73.4
ps at the tree's end on ``packet_data[3]`` to ``packet_data[56]``, through
BUFx24 and BUFx16f wire buffers. At GR it read -52.8 ps, with 29 signal
pins and 54 port-leaf clock pins (``clkport_*``) over their slew limits.

Holding the skid registers alone (trial 4) placed as well as trial 1
(+0.3 ps), but the head register's tag bits (``head_beat[121]`` to
``[127]``) then went to the die's south-east corner, x 110 to 126 um and y
1 to 6 um, next to their loads, and at the tree's end they arrived 100.7 ps
after the mean on a gated branch from the west. Its route stage was
stopped.

Neither region is taken. The flow keeps trial 1's floorplan, and the tree
stage gets a step of its own for the late skid group: port registers still
more than 30 ps after the mean, once their leaves have moved up, get a
BUFx12 driven from the first buffer below their clock gate, halfway to
them, and a BUFx8 leaf at their centre. A first version hung the branch on
the gate's own output and judged only the moved registers: on trial 1's
placement it kept the 13 northern registers but slowed the ICGx1's output
for the whole group, and the port registers ended 164.4 ps from the mean
at the tree's end (87.3 ps after the tree's own steps).
A second version started below the first buffer and judged every port
register behind the gate; at 30 ps per leaf net it left two copies of a
wide leaf of the northern group out, which ended 53.5 ps after the mean.
The version in the flow takes every late port register from 15 ps, grouped
by clock gate and 20 um square, and on trial 1's placement kept 17 of 24
and ended at 35.4 ps, with -6.0 ps of setup at GR, clock slew of 51.3 ps
and no slew miss (release run records "Release 1.1 runs"). A test of each
group on its own distance, with the gate's other port registers no more
than 2 ps further out, was tried after the release runs and kept only 2 of
24 branches; it is not in the flow.

Power grid
----------

The static IR drop of release 1.0 was 2.97% against 3%. Before the release
run, OpenROAD's own drop analysis (``analyze_power_grid`` at SS, with the
whole M9 grid as the source, the tool's default activity and placement
parasitics, M8 and M9 at the extraction rules' resistance) was run on the
tree databases of the baseline and trial 1. It is not sign-off's analysis
(sign-off feeds the grid at its own points and uses the workload's
activity), so only the comparison counts: the worst drop fell from 7.42% to
5.51% on VDD and from 7.75% to 4.92% on VSS when the register files moved.
Sign-off's figure comes from the release run.

What was not done
-----------------

- The clock nets are still routed in one global route with the signal
  nets. A global route of the clock nets alone (``set_nets_to_route``),
  then one of the signal nets, was tried in a scratch session on trial 1's
  tree database: the second route changed the clock nets' routes as well
  (``clknet_2_0__leaf_u_lane.g_operator_product[0].u_product.stage1_clk``
  went from 138.5 um alone to 152.2 um), so the clock routes are not kept
  that way. On the tree database of the flow as released, both steps of
  that session and the stage's one global route of all nets alike left no
  clock net over twice its spanning tree. With the corner cleared no clock
  net detours, so the flow keeps one global route, and the route, ECO and
  hold stages report each clock net's and each ring wire's routed length
  against its pins.
- The leaf clustering and levels of the tree were not revisited, and what
  limits the insertion delay (about 410 ps at SS) was not recorded.
- Trial B's other two side effects (79 read-select slew pins of bank 1 and
  -723 ps of TNS at GR) were not traced. Trial 1, without the alpha region,
  shows neither.
