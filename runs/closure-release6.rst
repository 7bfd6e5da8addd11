Closure, sixth release run (release 1.0)
========================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from a clean clone of
commit 6761485, in an empty build folder, on a machine with 15 cores and
48 GiB. It started at 2026-12-21 12:13:23 UTC and ended at 14:48 UTC,
after 2 h 35 min, without a stop.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Took
   * - synthesis, floorplan, power grid
     - 12:16:19
     - 3 min
   * - placement
     - 12:29:32
     - 13 min
   * - clock tree
     - 12:41:10
     - 12 min
   * - routing
     - 13:37:52
     - 57 min
   * - ECO (two routing tries)
     - 14:13:33
     - 36 min
   * - hold
     - 14:25:18
     - 12 min
   * - finish
     - 14:27:21
     - 2 min
   * - sign-off beside the views and own checks
     - 14:48
     - 21 min

The placement, ``tree_final.txt`` and the route stage's timing are the
same as in the fourth release run (record "Closure, fourth release run"):
390.8 / 438.6 / 491.8 ps of register clock arrival at SS (minimum, median,
maximum), port registers within 32.0 ps of their mean at the tree stage's
end, and -28.2 ps of setup at SS at the end of routing.

The ECO repaired slew and capacitance (14 buffers, 2 resized), setup (66
resized, 1 buffer; RSZ-0075 again on the lane's drivers) and hold (771
delay cells), legalized, and rerouted 1,645 touched and 27 detoured nets.
Its first routing stopped as in the fourth release run:

.. code-block:: text

   [ERROR DRT-1231] Pin u_window_rf.u_bank_0.entry_data\[379\]_reg/SE does not have access point
   detailed routing stopped: DRT-1231 at u_window_rf.u_bank_0.entry_data\[379\]_reg/SE
   routed at try 2, with u_window_rf.u_bank_0.entry_data\[379\]_reg moved; see .../eco/route_try2.log

The second try, in a session of its own with the register moved one site,
routed with 0 router violations, and its timing is that of test C in the
record "Closure, fifth release run and the DRT-1231 trace" to the 0.1 ps
(eight threads there, twelve here). The hold stage then found no endpoint
within 5 ps of a hold miss and added no delay cell.

Verdict
-------

The sign-off inside ``make signoff`` ended:

.. code-block:: text

   SIGNOFF FAIL smg_tile (not signed off): 25 passed; failed: faults; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record
   ERROR faults       1 of 2 items passed, 4 s
           error model_ties_up: the command fails without the fault: .../python3: No module named pytest

The machine's Python had no pytest, which the README lists among the tools
and ``.ci/run`` installs; the faults check could not run its clean
command, and failed as it must. pytest was installed, and the same
sign-off (``signoff run signoff/smg_tile.toml --record``) was run again at
14:49:40 on the same build folder, with nothing rebuilt:

.. code-block:: text

   SIGNOFF OPEN smg_tile (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

So the release verdict comes from a sign-off run after the
uninterrupted ``make signoff``, on the same database, and not from one
command. The own checks inside ``make signoff`` all passed, and each failed
on its planted fault: the four-state reset check, the scan shift of all 16
chains (a copy with two SI nets swapped fails chain 5), the targets and
floorplan checks on the final database, and the views' read-back
(``make views-fault`` fails with STA-0164 on a halved SS Liberty).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third release run with the hold stage
     - This run
   * - setup at SS
     - -72.5 ps, 28 endpoints
     - -47.3 ps, 10 of 23,392 endpoints, 91.6 ps in all
   * - setup at TT / FF
     - +137.8 ps at TT
     - +136.2 / +199.0 ps
   * - hold at SS / TT / FF
     - +14.2 / +17.1 / +6.7 ps
     - +31.1 / +21.9 / +11.2 ps
   * - port registers from the mean arrival (SS / TT / FF)
     - 75.2 / 69.9 / 65.8 ps
     - 34.0 / 33.8 / 35.8 ps, none of 1,150 over 47 ps
   * - mean clock arrival at SS / TT / FF
     - 458.6 / 329.4 / 257.9 ps
     - 410.4 / 302.9 / 241.9 ps
   * - clock slew at TT
     - 64.8 ps, 6 pins
     - 141.0 ps, 7 pins
   * - slew over 320 ps
     - 5 pins at SS, none at TT or FF
     - 11 pins at SS (worst 437.6 ps), 1 at TT (407.9 ps) and 1 at FF
       (401.8 ps)
   * - capacitance
     - passes
     - passes (worst 19.9 fF against 23.04)
   * - DRC in the judged windows, router violations
     - 0, 0
     - 0 (59 of 294 windows), 0
   * - static IR drop VDD / VSS
     - 2.89% / 2.97%
     - 2.89% / 2.97% (20.8 mV)
   * - power on the workload at TT
     - 113.3 mW
     - 113.2 mW (clock 7.3, registers 8.9, logic 25.2, SRAMs 71.8)
   * - placed cells, cell area
     - 90,812, 12,563 um2
     - 90,570, 12,543 um2 (60.8% of the core with the macros)
   * - workload on the final netlist (gate simulation)
     - 703 updates per thousand cycles
     - 703 updates per thousand cycles, all 12 bench runs pass

The port skew, which sign-off holds within 47 ps, passes for the first
time. The worst setup path runs from ``u_lane.u_alpha.product[1]_reg`` to
``u_lane.update_u[4]_reg``, whose clock arrives 69.8 ps before the launch
clock at SS with the derates (450.8 against 381.0 ps, 25.6 ps of that
given back as common path), and one input arc misses with it:
``m_upd_tready`` at -0.2 ps in the views' read-back.

Why the clock slew breaks 60 ps at TT
-------------------------------------

Scratch scripts read the route stage's database with the ECO's extraction
of it (``round1_before.spef``), at TT: the clock slew at every register
clock pin, and each clock net's routed wire length against the half
perimeter of its pins' box. Sign-off read 141.0 ps on the final database;
on the route stage's, four leaf nets break 60 ps, and they are the four
clock nets whose wire is longest against their box, of 2,220:

.. code-block:: text

   slew at TT  driver out  wire (um)  box (um)  ratio  net
        137.2        18.5      144.0      38.0   3.79  clkclone_202_net
         75.9        19.7       99.8      27.1   3.68  clkclone_220_net
         70.8        25.9       96.4      27.5   3.51  clknet_leaf_21_u_lane.seven_point_clk
         65.7        24.2      101.4      35.0   2.90  clknet_3_7_0_u_lane.g_stage_gate[7].gated_clk

The next clock net by that ratio is at 2.49, and the fifth-worst clock
slew is 40.0 ps. Each driver's own output slew is under 26 ps: the slew
is made on the wire. ``clkclone_202_net`` drives six lane stage-7
registers within x 101 to 123 um and y 182 to 198 um from a BUFx12 at
(110.5, 189.0) um, but its global-route guides, and the detailed route
that follows them, run south to y 152 um, east to x 129 um and north
again: 144 um of wire (54 um of it on M3 and 8 um on M2, below the clock
layers M4 to M7), 4.7 kOhm and 27.8 fF. The four nets lie in the lane's
north-east, x 100 to 130 um and y 165 to 200 um, where the global route
filled M4 to 78% on average (25% of its cells full), M2 to 89% and M6 to
70%. The route stage routes the clock nets in the same global route as
the signal nets, with no priority of their own, and in that corner they
detour round the congestion.

At the tree stage, on placement estimates, none of these nets reached
43 ps. The remedy that follows from this is at the route stage: route the
clock nets first, so that they take the short way before the lane's
signal nets fill the corner, or ease the corner's congestion; neither was
run here.

The slew misses
---------------

The same scratch script read the nets behind the eleven slew pins on the
hold stage's database. Ten of them lie in the same north-east corner (x 92
to 126 um, y 186 to 206 um), on nets that a register's QN drives to two
pins: routed 117 to 156 um for a box of 23 to 41 um, 3 to 7 times over.
The eleventh is the ring wire ``ring_wire_north_55`` from the north
repeater to the south one along the west edge, routed 222 um for a box of
95 um over the SRAM block, whose M5 the global route filled to 81%. The
ECO's slew repair works on its placement estimate, which does not see
these detours, and the router makes them after it.

What fills the lane's north-east
--------------------------------

Scratch Python scripts on the OpenROAD database read the route stage's
database (routed wires clipped to the box, stored guides to pick the nets)
in the box x 92 to 130.09 um, y 150 to 208.14 um: 8.2% of the die's area,
15.0% of its routed wire (110,063 of 732,283 um, 1.83 times the die's
density). Nothing was placed or routed for this reading.

- The demand is local: 99.85% of the wire in the box belongs to nets with
  a pin in it, and only 161 um to nets that pass through.
- Cell density is not higher there: 59.3% of the room outside the fences,
  against 59.9% over the core. The cells there simply have longer and
  wider connections (1.67 times the die's half-perimeter demand per area).
- By driver: ``u_lane`` 48% of the box's wire, ``u_stream_out`` 27%,
  ``u_stream_in`` 8.5%, clock nets 8.2%. The lane-to-stream-output bus is
  94 nets and 3.2%.
- The main structures: ``u_stream_out``'s update store (8 entries of 97
  flops, 61% of them in the box, not laid out by bit, about 40 um north of
  the ``m_upd_tdata`` pins that it feeds), the lane's pipeline registers
  ``l2_u`` to ``l8_u`` (79 to 100% in the box), and a column of
  ``u_lane.u_alpha`` (36% of its 3,519 cells). The fences of bank 0 and
  product 4 and the partial-sum register files leave this logic a strip
  37 um wide north of y 132 um.
- Scan hops add about 8% of the box's demand, as over the die.
- Global placement runs timing-driven with no routability mode.

What this run decided
---------------------

- Port skew closes: 35.8 ps at worst against 47 ps, at every corner.
- Setup improves to -47.3 ps at 10 endpoints (fifth attempt), hold passes
  at every corner with margin, and the ECO's second routing try works on
  the stop it was written for.
- The clock slew (141.0 ps, fourth attempt) and the slew misses (fifth
  attempt) have one traced cause: routing detours through the congestion
  at the lane's north-east, which the flow neither prevents nor repairs
  after routing. The worst setup path ends there too. A next run would
  route the clock nets ahead of the signal nets and ease that corner; none
  of this was run here.
