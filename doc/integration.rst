Integration of smg_tile
=======================

smg_tile is one tile of the multigrid smoother, a flat ASAP7 hard macro of
130.090 x 208.144 um with one clock at 941 ps. The chip places it 64 times.
Each instance takes a brick of the fine grid on its west edge, sends updated
solution and direction or restricted residuals out of its east edge, and
passes a 288-bit halo ring from its north edge to its south edge through two
register stages. The block contains eight plane-buffer SRAMs on its west
side and two partial-sum SRAMs on its east edge, and everything else is
standard cells. What the tile computes is in the specification, and the
protocol of every port in the interface document.

Every position below is for an instance placed unrotated (R0), with the
origin at the die's lower left corner. The core starts 1.08 um in from the
west and south edges and ends 1.084 um short of the east edge and 1.324 um
short of the north edge (Specification of smg_tile, section Floorplan).

Hand-off views
--------------

The views are built from the final database. ``make signoff`` takes a clean
checkout through every stage to GDS, runs the whole sign-off and then
``make views`` and ``make status-views``, which write the views of release
1.1 into ``build/smg_tile/views/`` and those of release 1.1.1, the hand-off,
into ``build/smg_tile_status/views/``, and read them back:

================================  ===============================================================
File                              Contents
================================  ===============================================================
``smg_tile.gds``                  the signed-off layout with fill, one top cell inside the die
``smg_tile.lef``                  abstract of class BLOCK, every pin on its layer and edge, VDD
                                  and VSS as M8 and M9 straps, obstructions over the whole
                                  outline on M1 to M7 and none on M8 or M9
``smg_tile_<corner>.lib``         timing model of cell ``smg_tile`` at SS, TT and FF (``ss``,
                                  ``tt``, ``ff``), library ``smg_tile_<corner>``
``smg_tile.v``                    netlist for simulation and timing, without fill, decap and tap
                                  cells
``smg_tile.pg.v``                 netlist for LVS, every cell with its supply pins
``smg_tile_<corner>.spef``        parasitics of the routed block at SS, TT and FF
``smg_tile.<mode>.<corner>.sdc``  stand-alone constraints for the modes ``func`` and ``shift``
                                  at each corner, with the port delays as plain values
``readback.txt``                  the read-back record
================================  ===============================================================

Each Liberty file is written in a session with only its corner loaded,
because with two corners loaded the timing model gives the fast
view the slow clock-to-output. It is written from the stand-alone
functional SDC of that corner with ``set_driving_cell`` taken out, since the
top supplies its own drivers (left in, the clock port's driver adds about
25 ps to every arc). The arcs count from the ``clk`` pin and include the
tile's insertion delay, and the top therefore needs no clock latency for
the tile.

The three SPEF files hold the same extraction, because the kit has one set
of extraction rules. The stand-alone SDC is the committed SDC read on the final
clock tree and parasitics and written out again. Each port delay loses its
reference pin and takes that pin's clock arrival into its value (late for
``-max``, early for ``-min``), and the file's header names the pin and both
arrivals. That is why there is one file for each corner.

On a database without routing the views stop with an error. For trials,
``VIEWS_ESTIMATE=1`` takes the SPEF from the placement estimate, which the
read-back record names, and such views are not for hand-off.

The read-back loads every view again and compares it with the database:
the GDS is the signed-off file, the abstract has the database's pin shapes,
directions, edges and layers, each Liberty has a pin for every signal pin of
the abstract, and both netlists link with the database's instance count.
It then times the Liberty and abstract as a black box under a top level of
the same ports, and the final netlist flat on the SPEF and stand-alone SDC,
and lists the two slacks of every port at every corner (setup and hold at
the inputs, maximum and minimum clock-to-output at the outputs). The
differences between black box and flat timing are listed in the read-back
record. The timing model carries no derates, so under the SDC's derates its
input checks read optimistic, by up to 45.2 ps for setup and 40.2 ps for
hold at SS in release 1.1 (run record "Hand-off views, read back on the
release database").

The hold figure is the derate inside the tile. On the first release 1.1
run's views, the flat block's hold slack at each input fell by 23.3 to 34.8
ps when the SDC's derates were applied, and that fall is 5.1% of the data
arrival at the input's register (the input delay, counted from the mean
clock arrival, plus the path and its hold cells) plus 0.4% of the register's
clock arrival, within 2 ps over all 511 inputs. Without derates the black
box differs from the flat block by -13.2 to +8.7 ps. In the third release
run of release 1.0 the difference reached 59.2 ps and in the sixth 38.6 ps:
the mean clock arrival, from which every input delay counts, fell from
458.6 to 410.4 ps between them, and the inputs' hold cells with it, which
fits the 5% law, but the third run's databases were not kept, so this was
not measured on them. The maximum clock-to-output differs by 9.9 to 12.2
ps at SS because the model gives every output the latest arc.

A top that times the tile through its Liberty must therefore add the
derates itself: 5% early on the data arrival at each input and 5% late on
the clock, up to about 40 ps of hold at SS on the inputs, and it must
allow 12.2 ps on the maximum clock-to-output at SS. Otherwise it should time the tile
flat from the netlist and SPEF.

Release 1.1.1
-------------

Release 1.1.1 is release 1.1 with one change to ``m_upd``, made as an ECO on
release 1.1's final database: a status beat takes one slot of the port and
no more, so a direction beat's update beat leaves at most 15 cycles after
it while status requests flow (Specification of smg_tile, section
Throughput and latency). The status beat goes out ahead of every update
beat that is first driven on ``m_upd`` two edges or more after the
request's transfer (Interface of smg_tile, section Where requests meet).
The ECO moves one gate input and adds no cell, so the outline, the pins and
their order, the ports, the placement of every cell, the clock tree and the
scan chains of release 1.1 stand, and a top built around release 1.1 takes
release 1.1.1 without a change of floorplan. Its views come from the ECO's
final database in ``build/smg_tile_status/views/``, with the same files and
names as those of release 1.1 listed above, and are read back in the same
way. Bits 79:72 of the status beat read zero: the count of clipped points
is release 1.2, which is not made.

Pins
----

The floorplan stage places the signal pins. The west and east pins are
spread evenly from north to south, in the order of the tables below, and
snap to the routing tracks. A pin that faces a macro (within 1 um of its
height) is drawn on M6, above the macro's obstructions, and every other one
on M4. An M4 pin is 0.024 um wide and reaches 0.100 um into the die, and an
M6 pin is 0.032 um wide and reaches 0.080 um in. The y figures are pin
centres.

West edge, 225 pins at about 0.921 um (0.892 to 0.960 um after snapping):

=======  ===================================  ===  =====  =====  ===================
Order    Pins                                 Dir  Width  Layer  y (um)
=======  ===================================  ===  =====  =====  ===================
1        ``scan_en``                          in   1      M4     207.228
2-17     ``scan_in[0]`` to ``[15]``           in   16     M4     206.316 to 192.492
18       ``s_dir_tvalid``                     in   1      M4     191.580
19       ``s_dir_tlast``                      in   1      M4     190.668
20       ``s_dir_tready``                     out  1      M4     189.708
21-64    ``s_dir_tdata[0]`` to ``[43]``       in   72     M4     188.796 to 149.196
65-92    ``s_dir_tdata[44]`` to ``[71]``                   M6     148.304 to 123.408
93       ``rst_n``                            in   1      M6     122.512
94       ``clk``                              in   1      M6     121.552
95       ``s_plane_tvalid``                   in   1      M6     120.656
96       ``s_plane_tlast``                    in   1      M6     119.760
97       ``s_plane_tready``                   out  1      M6     118.800
98-161   ``s_plane_tdata[0]`` to ``[63]``     in   128    M6     117.904 to 59.856
162-225  ``s_plane_tdata[64]`` to ``[127]``                M4     58.956 to 0.924
=======  ===================================  ===  =====  =====  ===================

East edge, 183 pins at about 1.131 um (1.088 to 1.156 um after snapping).
The two partial-sum SRAMs stand behind ``m_res_tdata[5]`` to ``[55]``:

=======  ===================================  ===  =====  =====  ===================
Order    Pins                                 Dir  Width  Layer  y (um)
=======  ===================================  ===  =====  =====  ===================
1-16     ``scan_out[0]`` to ``[15]``          out  16     M4     207.036 to 190.044
17       ``m_upd_tvalid``                     out  1      M4     188.892
18       ``m_upd_tready``                     in   1      M4     187.788
19       ``m_upd_tlast``                      out  1      M4     186.636
20       ``m_upd_tuser``                      out  1      M4     185.532
21-116   ``m_upd_tdata[0]`` to ``[95]``       out  96     M4     184.380 to 76.908
117      ``m_res_tvalid``                     out  1      M4     75.804
118      ``m_res_tready``                     in   1      M4     74.652
119      ``m_res_tlast``                      out  1      M4     73.548
120-124  ``m_res_tdata[0]`` to ``[4]``        out  64     M4     72.396 to 67.884
125-175  ``m_res_tdata[5]`` to ``[55]``                   M6     66.768 to 10.192
176-183  ``m_res_tdata[56]`` to ``[63]``                  M4     9.036 to 1.116
=======  ===================================  ===  =====  =====  ===================

The ring pins are on M5, 0.024 um wide and 0.100 um deep, at a pitch of
0.144 um (three M5 tracks) over the SRAM columns, with bit 0 westmost.
``ring_out[i]`` lies directly below ``ring_in[i]``:

==========  ================  ===  =====  =====  ===========================
Edge        Pins              Dir  Width  Layer  x of bit i (um)
==========  ================  ===  =====  =====  ===========================
north       ``ring_in``       in   288    M5     3.180 + 0.144 i (to 44.508)
south       ``ring_out``      out  288    M5     3.180 + 0.144 i (to 44.508)
==========  ================  ===  =====  =====  ===========================

Instances stacked in a column at the same x can therefore join each
``ring_out`` to the ``ring_in`` of the instance below with straight M5
wires. The abstract holds the exact shape of every pin.

Clock
-----

``clk`` enters on the west edge (pin 94, M6). The functional mode clocks it
at 941 ps with a setup uncertainty of 25 ps and a hold uncertainty of 8 ps,
5% OCV on every cell and 10% on the SRAMs, whose views are typical only.
Shift mode clocks it at 5 ns with the same uncertainties (functional and
shift constraints, section Clock). The tree is built inside the block from
that pin, with each clock gate at the centre of its registers and no delay
chains after the build (Specification of smg_tile, section Clocks, modes
and scan). The figures below come from the sixth release 1.1 run (run
record "Release 1.1, sixth release run"): the mean arrival and the port registers from
the sign-off on extracted parasitics, and the range at SS from the tree
stage's placement estimate at the stage's end, with the 5% late derate. The
range at TT and FF was not read.

=======  ===============================  ===========================  ======================================
Corner   Mean arrival at the registers    Earliest to latest register  Port registers, furthest from the mean
=======  ===============================  ===========================  ======================================
SS       385.2 ps                         370.2 to 445.9 ps            42.6 ps
TT       284.7 ps                         not read                     35.8 ps
FF       227.6 ps                         not read                     34.0 ps
=======  ===============================  ===========================  ======================================

The sign-off holds the port registers within 47 ps (5% of the period) of
the mean arrival, and all 1,150 are. The latest at SS is an input register
of the plane stream's packet decoder (``u_stream_in.packet_data[0]``),
42.6 ps after the mean. No clock pin sees more than 42.9 ps of clock slew
at TT.

Port timing
-----------

Every port budget counts from the mean clock arrival at the tile's
registers. In a timing session the functional SDC finds the register whose
clock arrival is nearest that mean at every corner and uses its clock pin as
the reference pin of every input and output delay. The SRAMs and the clock
gates are left out of the mean. An input budget is the time the outside
takes after that arrival, and the tile has the rest of the period. An output
budget is the time the outside needs before the next edge. The minimum
delays are zero, so an input may change at the mean arrival and an output
does not change before it. The inputs' hold is repaired inside the tile
with delay cells.

=================================  ====  =======  =======  =====================
Ports                              Dir   Outside  Inside   Assumed driver, load
=================================  ====  =======  =======  =====================
stream inputs, ``rst_n``, scan in  in    375 ps   566 ps   ``BUFx2_ASAP7_75t_R``
stream outputs, ``scan_out``       out   375 ps   566 ps   4 fF
``ring_in``                        in    470 ps   471 ps   ``BUFx2_ASAP7_75t_R``
``ring_out``                       out   470 ps   471 ps   10 fF
every port, shift mode (5 ns)      both  1000 ps  4000 ps  as above
=================================  ====  =======  =======  =====================

The slack of every port arc at each corner is listed in the views'
read-back record, flat on the SPEF and as a black box.

The stream inputs are the ``tdata``, ``tvalid`` and ``tlast`` of ``s_plane``
and ``s_dir`` and the ``tready`` of ``m_upd`` and ``m_res``, and the stream
outputs are the other stream ports. The scan inputs are ``scan_en`` and
``scan_in``. The budgets are those of the functional and shift constraints,
sections Port budgets and Halo ring, and the split is derived in the
specification (section Timing budgets). Every output leaves from a register through a port
buffer, and every input meets a port buffer before any logic. The ring's
budgets add up to the period, so one instance's ``ring_out`` can drive the
next one's ``ring_in`` directly. To first order, the wire between them and
the difference between the two instances' mean arrivals must fit in the sum
of the ``ring_out`` and ``ring_in`` slacks. The stream budgets do not add up
this way and assume a register in the top on the other side.

Reset
-----

``rst_n`` is synchronous and active low. It is timed like any other input,
and the top must deliver it synchronous to ``clk``. It is registered once at
the west edge and once more in each unit. When it is sampled low at edge
``n``, every ``tready`` is low from edge ``n+1`` and the control state is
reset at edge ``n+2``. When it is sampled high at edge ``m``, the tile
leaves reset at edge ``m+2`` and the first plane transfer can take place at
edge ``m+3``. It must be held low for at least one cycle. The details are
in the interface document (Interface of smg_tile, section Reset).

Ring
----

The ring has no handshake and no reset, and it keeps running during reset.
Stage 1 is a strip of registers along the north edge, next to ``ring_in``,
and stage 2 a strip along the south edge, next to ``ring_out``. The wires
between them run over the SRAM columns on M5 and M7 with a repeater north
and south of the SRAM block. A value sampled on ``ring_in[i]`` at edge ``n``
is driven on ``ring_out[i]`` after edge ``n+1``, and the next instance
samples it at edge ``n+2``, so the latency is exactly two cycles
(Interface of smg_tile, section Ring). The bench checks it on every cycle of
every run.

Streams
-------

The four streams follow AXI4-Stream rules, and their formats and every
collision are defined in the interface document, sections Plane stream
(s_plane), Direction stream (s_dir), Update stream (m_upd), Restriction
stream (m_res) and Where requests meet. Note that ``s_dir_tready`` is low
most of the time even when the tile is idle, because a direction beat is
taken only in the cycle before its pair starts in the lane.

Scan
----

Every flip-flop is a scan flip-flop in one of 16 chains. Chain ``k`` runs
from ``scan_in[k]`` to ``scan_out[k]``, and ``scan_en`` high selects shift
in every chain and opens every clock gate. In functional mode ``scan_en``
must be held low, which the functional SDC assumes. Every SDFH stage
inverts, which makes a chain of odd length inverting. In the second
release 1.1 run, chains 0 to 14 hold 707 flip-flops each and invert, and
chain 15 holds 708 and does not invert (run record "Release 1.1 runs"). The chain order,
length and inversion of each chain are in the clock-tree stage's chain
report (``build/smg_tile/cts/scan_chains.txt``). The chains exist only in
the layout. The RTL drives ``scan_out`` low, and an RTL simulation of the
chip sees zeros there.

Power
-----

VDD and VSS are the M8 and M9 straps of the block's grid, drawn at the
20 um pitch of the top's grid so that its straps land on them (power-grid
stage). In each pair VSS comes first and VDD 2 um further on, and the
offset counts from the core edge at 1.08 um:

=====  ==========  =====  ========  =======  ======  ======================  ======================  =========================
Layer  Direction   Width  Spacing   Pitch    Offset  VSS centres (um)        VDD centres (um)        Extent (um)
=====  ==========  =====  ========  =======  ======  ======================  ======================  =========================
M8     horizontal  1.6    0.4       20.0     4.0     y = 5.08 + 20 k,        y = 7.08 + 20 k,        x 1.080 to 129.006
                                                     k = 0 to 10             k = 0 to 9
M9     vertical    1.6    0.4       20.0     4.0     x = 5.08 + 20 k,        x = 7.08 + 20 k,        y 1.071 to 206.829
                                                     k = 0 to 6              k = 0 to 6
=====  ==========  =====  ========  =======  ======  ======================  ======================  =========================

The straps end at the core, and the top's straps must bridge the margin to
the die edge. Instances whose origins differ by whole multiples of 20 um in
x and y all sit at the same phase of the top's grid. Abutted instances do
not, since the die is not such a multiple, and the smallest pitch that keeps
the phase is 140 x 220 um. Below M8 the block has straps on M5 to M7 and
rails on M1 and M2, and the SRAMs take their supply through M5 straps on
their M4 pins.

================================  ==================================================
Figure                            Value
================================  ==================================================
power of one tile, workload       109.8 mW (clock 6.2, registers 8.7, logic 23.2, SRAMs 71.8), sixth release 1.1 run
static IR drop, own share         2.54% on VDD and on VSS (17.8 mV), sixth release 1.1 run
================================  ==================================================

The IR drop counts from the M8 and M9 pins, and the drop in the top's grid
adds to it. The sign-off holds the block's share within 3% per
rail. Each SRAM's power is its view's own figure on the workload (3.0 mW
for a plane-buffer SRAM, 5.85 mW for a partial-sum SRAM) plus the 4.0 and
2.0 mW that the specification states for them, which ``signoff`` adds to
every instance: 7.0 and 7.85 mW, 71.8 mW for the ten. The drop is therefore
judged at more macro power than the specification states. The register
files have M6 and M7 straps of their own over them, at 5.4 um up to M8.

Routing and keep-out
--------------------

Signals inside the block use M2 to M7, the clock M4 to M7, and M1 carries
only cell pins and rails. The abstract blocks M1 to M7 over the whole
outline, so the top places no cells and routes no wire below M8 over the
tile. M8 and M9 are open apart from the power pins, where the top's grid
lands, and the top may route between them. The block asks for no halo beyond
its outline, but the spacing between neighbouring instances' edge shapes
has not been checked (see below).

Known limits
------------

Two throughput limits are open (Design review, rows 13 and 17), and both
depend on how the top feeds ``s_plane``:

=====  ========  ========================================================================
Row    Severity  Limit
=====  ========  ========================================================================
13     medium    With a 5% chance after each record beat of a gap of 1 to 16 cycles, each
                 length equally likely (the stream still averages 0.70 beats a cycle,
                 above the 0.5 the lane needs), a 16-plane brick runs below 700 updates
                 per thousand cycles (figures in the specification, section Plane
                 buffers). Once the stream is 1.5 planes ahead it fills behind the z-1
                 bank's loads, so a gap's lead is never won back within the brick.
17     medium    With 6-plane bricks back to back, the input valid on every cycle and
                 ``m_upd_tready`` high, the lane waits about 180 cycles at each brick
                 change, so the last update beat of one brick and the first of the next
                 are about 216 cycles apart instead of 36. Writes get only the cycles that
                 row loads leave, and the stream's lead of one and a half planes takes
                 several planes to build.
=====  ========  ========================================================================

The throughput target of 0.70 updates a cycle is met with back-to-back
64-plane bricks and no feeder gaps, at 703 per thousand cycles
(Specification of smg_tile, section Throughput and latency). The top
should therefore feed deep bricks and keep ``s_plane_tvalid`` high.
Timing through the SRAMs rests on their typical-only views derated by 10%,
and every Liberty's figures on those paths are estimates.

The block is not signed off. In release 1.1.1's ``make signoff`` every
sign-off row passes but one, the DRC row, which is the sign-off tool's: its
windows count the kit SRAM abstract's own pins, 24 nm from its supply
stripes, as M4 metal, and our own M4 spacing check over the whole die, on
the wires and pin shapes together, passes. Setup
holds with 3.7 ps to spare at SS, and the worst signal slew is 1.7 ps
inside the limit at FF, so both margins are small.

What was checked
----------------

=================================  ===================================================  ======
Check                              What it holds                                        Result
=================================  ===================================================  ======
``signoff``, both modes, SS to FF  structure, gate simulation, equivalence, routing,    not signed off: DRC open on a tool row, the rest passes (release 1.1.1)
                                   LVS, power, IR drop, slack, clocks, electrical, DRC
bench and coverage                 twelve runs against the reference, ring latency on   all 12 runs pass on the patched RTL and on both netlists; 100% of lines and branches; 29 of 30 mutants caught
                                   every cycle
own checks of ``make signoff``     four-state reset check, scan shift through all 16    all pass on the ECO's database, and each fails on its planted fault (release 1.1.1)
                                   chains, M4 spacing over the GDS, targets and
                                   floorplan checks, each also on its planted fault
view read-back (``make views``)    views against the database, black box against flat   passes; differences in the section Hand-off views above
                                   timing, and ``make views-fault``, where a halved SS
                                   Liberty must fail
=================================  ===================================================  ======

Inside the block, the worst setup and hold slack after extraction are
+3.7 ps for setup at SS, and +23.8, +20.9 and +12.1 ps for hold at SS, TT
and FF (release 1.1.1, as in the sixth release 1.1 run). No pin breaks the slew or capacitance
limit.

What was not checked: capture mode of the scan chains (only shift is
simulated), DRC over the whole die (``signoff`` drc judges a sample of
windows, 59 of 294 in each run, drawn with a weight on wiring; only the M4
spacing rule runs over the whole die, as our own check), DRC and LVS of
instances placed side by side in the top, and a separate extraction per
corner, which the kit cannot give. The own checks are described in the
verification document (Verification, section Own checks).
