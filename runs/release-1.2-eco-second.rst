Release 1.2, second ECO run
===========================

The ECO stages ran again on the rebuilt release 1.1 database of the first
ECO run (record "Release 1.2, first ECO run"), at eight threads, in the
project's checkout. This record has two parts: the first run's patch routed
at last, which showed why its copies could not meet timing, and the patch
with the functional match of nets that followed.

The first patch, routed
-----------------------

Two fixes came first. The patch stage swept dead gates in the order of
their database handles, which follows memory addresses, so a repeat of the
stage removed the same 104 gates in another order and the repair buffers
took other numbers; it now sweeps by net name. The route stage routed the
nets of the three release registers of the first run's tries again before
its first try. It then routed the first run's patch at its first try, in
about 25 minutes:

.. code-block:: text

   routing retry: FILLER_118_871 beside u_lane.g_operator_product\[2\].u_product.product\[5\]_reg taken out
   [INFO DRT-0199]   Number of violations = 0.
   router violations: 0

The repair stage's extraction gave the first timing of the ECO after
routing:

.. code-block:: text

   slow setup WNS  -100.2 ps  TNS    -247.5 ps  hold WNS    24.6 ps  TNS       0.0 ps
   fast setup WNS   222.7 ps  TNS       0.0 ps  hold WNS     5.8 ps  TNS       0.0 ps

The worst path ran from ``u_lane.l4_f[9]_reg`` through the release
inverter ``u_lane._687_`` into the copied residual adder and on to
``u_lane.residual_clipped_reg``. The release's own residual paths, through
the same register and inverter, had fallen below zero:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        6   18.8  242.3  155.6  529.6 ^ u_lane.l4_f[9]_reg/QN (SDFHx1_ASAP7_75t_L)
        6   10.6  153.7  122.2  651.8 v u_lane._687_/Y (INVx1_ASAP7_75t_L)
        2    2.5   71.6   61.6  713.4 ^ u_lane.eco_978/Y (NAND2x1_ASAP7_75t_L)
   ...
                            1356.1   data arrival time
                            -100.2   slack (VIOLATED)    u_lane.residual_clipped_reg/D

                             -15.0   slack (VIOLATED)    u_lane.residual[14]_reg/D
                             -15.9   slack (VIOLATED)    u_stream_out.m_upd_tlast_reg/D

The copies of the residual adder loaded the release's nets at their inputs
(six loads on ``_687_``, 242 ps of slew at the register), and their 27
stages lay spread over 27 x 8 um, with the flag's register 35 um further
north. From ``_687_`` to the register the copy took 643 ps, 70 ps more
than its twin in the release over as many stages, which the release's own
repairs had sized and buffered. The
repair stage sized five new drivers (``residual_clipped`` to -96.8 ps) and
found no hold endpoint to mend; it was stopped before its second routing,
since the copies themselves were the fault. The placement estimates of
the patch stage had read -18.7 ps for the same path, so they say little
about this ECO after routing.

The adders behind the flags are the release's adders. So the cones now end
on release nets that carry the same values (``flow/sat_match.py``): both
synthesized netlists are simulated on the same 2,048 random values of
every register output, port and macro output, and a patched net whose
values equal a release net's, with at least 32 of each value, is read from
the release. The sign-off equivalence check of the final netlist against
the patched RTL is what proves the match.

The functional match
--------------------

.. code-block:: text

   patched nets driven by logic: 67012, of which 60558 match a release net
   cells in their fan-in cones: 338, of which the release has 0 and 338 are copied
   nets at the cones' boundary: 357, of which 269 carry the values of a release net
   ECO patch: 369 cells added (31 registers), 80 removed, 713 nets to route

Two errors of the patch stage's first tries on the matched cones were
fixed on the way: a match on a synthesis buffer, which the release's flow
had removed (buffers are no longer offered), and the timing repair's
buffering of a net with a release pin (ODB-0370 on
``u_stream_out._40346_``; every net with a release pin is now held). On
placement estimates the new paths read -59.5 ps (``m_upd_tdata[76]``) and
the release's residual paths -75.1 ps, but the release reads +259.4 ps at
the read select's gate ``u_stream_out._40018_`` and +18.7 ps at the
residual's range test ``u_lane._289_`` on its own extraction, and the
estimates had been 80 ps off the routed figure in the first part.

A probe of the ECO sign-off's frozen check on the patched database, before
routing, gave cells_added 369, cells_removed 80, cells_resized 0,
cells_moved 0 and nets_rerouted 520, and failed only on its exception
list: names of added cells and fill are no change of the kept items, so
only the 31 new registers and the 80 removed gates stay listed.

The route stage's first try without the three registers stopped at
``u_lane.update_x\[2\]_reg/SI`` again, the first run's first stop, so the
three stay listed in ``flow/sat_common.tcl`` and are routed again ahead of
the first try of both the route and the repair stage.

With them listed, the route stage routed the new patch at its first try
(0 violations, 36 minutes with a release rebuild beside it). The repair
stage's extraction, before any repair, gave:

.. code-block:: text

   slow setup WNS   -82.7 ps  TNS   -1645.4 ps  hold WNS    21.7 ps  TNS       0.0 ps
   fast setup WNS   180.2 ps  TNS       0.0 ps  hold WNS    11.6 ps  TNS       0.0 ps

   u_stream_out.update_read[0]_reg/QN   195.0    (SDFHx1, release)
   u_stream_out._40830_/Y               173.8    (INVx2, release)
   place6987, place6986, place6984      280.2    (release buffers of the read select)
   u_stream_out._39955_/Y                62.4    (release gate of the old read select, kept)
   u_stream_out.eco_182, eco_222, eco_261  145.8
   -82.7 slack (VIOLATED)    u_stream_out.m_upd_tdata[72]_reg/D
   -45.8 slack (VIOLATED)    u_lane.residual[18]_reg/D (release path through u_lane._289_)

   u_lane.eco_154/C                      320.00  364.87  -44.87 (VIOLATED)   max slew, SS
   u_stream_out._39573_/A1               320.00  340.48  -20.48 (VIOLATED)
   ... and further loads of the release's read select nets

So the match moved the fault rather than removing it: the new read select
of bits 79:72 and the new range-test gates hang on release nets that were
already long and loaded (the update FIFO's read select, the residual's
range test), which pushes their slew past the limit and slows the
release's own paths with them. The placement estimates had shown the same
paths at -59.5 and -75.1 ps.

The repair stage then stopped on a script error before any repair
(``pin_center``, a procedure of ``flow/scan.tcl`` that it did not load).
It now loads it, and it has two more steps for this case: a release
endpoint within 20 ps of a setup miss whose worst path
crosses a release net with new loads gets those loads behind a buffer
beside the net's driver, and a new driver on a path short of the margin
may also take its SLVT twin.

A second try of the repair stage, with those steps, gave before its own
routing (slack on the routed extraction for every old net, and no
parasitics yet on the 13 new buffers' nets, so the figures are optimistic):

.. code-block:: text

   _47871_: 24 new loads behind satbuf_1          (slew and capacitance)
   release nets on release paths within 20.0 ps of a setup miss at SS: 434
   _46973_: 8 new loads behind satbuf_6 ... 11 more buffers, 13 in all
   u_stream_out.m_upd_tdata[79]_reg/D setup -29.2
   u_stream_out.m_upd_tdata[78]_reg/D setup -24.8
   u_lane.residual_clipped_reg/D setup -14.6 -> -13.8
   u_stream_out.m_upd_tdata[72]_reg/D setup -4.9      (-82.7 before the buffers)
   endpoints through new cells within 5.0 ps of a hold miss: 0
   nets routed again: 30

The sizing step found no larger or SLVT cell that helped the read select's
last gates, which drive the release's ``m_upd_tdata`` registers.

The stage then legalized the 13 buffers (382 cells added in all) and one resized cell with every
release cell locked, routed the 30 changed nets with the three listed
registers' nets (0 violations at the first try) and extracted again:

.. code-block:: text

   slow setup WNS   -45.6 ps  TNS    -209.6 ps  hold WNS    21.7 ps  TNS       0.0 ps
   fast setup WNS   209.4 ps  TNS       0.0 ps  hold WNS    11.6 ps  TNS       0.0 ps
   slew and capacitance: no pin over the limit at SS, TT or FF

   m_upd_tready (in)                      789.5
   u_stream_out._41942_/Y (NOR2x2, release)  991.5
   u_stream_out._40555_/Y (INVx6, release)  1060.7
   satbuf_7/Y (BUFx2, 8 new loads)         1126.3    65.6 ps
   u_stream_out.eco_43/Y (AOI21x1)         1163.8
   u_stream_out.eco_268/Y (AOI22x1)        1248.4    84.7 ps into the register's long wire
   library setup time                      -47.2
   -45.6 slack (VIOLATED)    u_stream_out.m_upd_tdata[79]_reg/D

   m_upd_tdata[78] -43.2, [75] -30.7, [77] -23.7, [72] -20.5, [73] -17.1, [76] -15.2,
   residual_clipped -9.0, m_upd_tdata[74] -2.5, m_upd_tlast (release) -2.2

The buffers took the release's residual paths out of the worst ten, but
release 1.1's worst slack at SS, +3.7 ps, is now -2.2 ps on the release's
``m_upd_tlast`` input path, whose net feeds new loads too, so the margin
has shrunk and the ECO fails its own rule. The new read select's last gate
(AOI22x1, which has no larger size in the library) drives its register's
D pin over a long wire, and the buffer in front of its eight loads is the
smallest. The finish, the ECO's sign-off, its views and its own checks did
not run in this session.

For the next run: buffers sized to their loads, a buffer or a placement
beside the register after each last gate of the read select, the
``m_upd_tready`` net's new loads behind a buffer as well (its release path
is within the margin only once they load it), and the repair's search
widened to paths that end on release registers fed by new gates.

A probe of the frozen check on this patch before routing gave cells_added
369, cells_removed 80, cells_resized 0, cells_moved 0 and nets_rerouted 520
(above). No ECO sign-off, views or own checks on an ECO database ran in
this run.

The same session rebuilt release 1.1 from a clean clone of f011337 at ten
threads (its release flow is that of 59fb620): the sign-off gave
``SIGNOFF OPEN smg_tile (not signed off): 27 passed; open: drc`` with
setup +3.742 ps, hold +12.063 ps, 109.83 mW and the same 28 M4.S.2 markers
of the ``tool:`` row, and every own check passed and failed on its planted
fault. Its ECO stages, at that commit's copies, were stopped.

Next, in order: the repair changes above; if the read select still
misses, a patch that takes the update FIFO's read data of bits 79:72 from a
register copy of the read pointer near the new gates, rather than from the
release's loaded select; then the finish, the ECO's sign-off and its own
checks, and one ``make signoff`` from a clean checkout.
