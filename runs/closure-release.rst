Closure, release run
====================

``make signoff THREADS=8`` from a clean checkout of commit 2f85306, started
at 12:09 UTC on 2026-12-20 in an empty build folder. Synthesis, floorplan,
power grid, placement, clock tree and routing ran as committed. The first
ECO stage had the fault described in "Closure, ECO stage: two stopped runs",
so that make was stopped when the stage began, the checkout was brought to
commit 5888662 (which changes only ``flow/eco.tcl``), and ``make signoff``
was started again at 14:15 in the same build folder. The content keys kept
every stage up to routing and ran the ECO stage and all after it. This is
therefore not one uninterrupted run. A clean checkout of 5888662 gives the
same stages up to routing, whose inputs are unchanged, and the placement,
clock tree and routing figures below equal those of the development run of
the same scripts.

What the stages reported
------------------------

.. code-block:: text

   place   slow setup WNS     0.0 ps  TNS       0.0 ps  hold WNS    12.0 ps
   cts     registers       min  411.5  p5  429.4  median  460.0  mean  456.8  p95  478.6  max  510.5 ps (11313)
           port registers  min  421.9  p5  427.2  median  461.2  mean  455.7  p95  472.9  max  494.5 ps (1143)
           SRAM clock pins min  466.6  p5  466.6  median  488.0  mean  484.1  p95  505.0  max  505.0 ps (12)
           clock cells: ICGx1 122 BUFx12 1250 BUFx8 946
           [INFO RSZ-0032] Inserted 1745 hold buffers.
   route   global route overflow 0; repair: 64 buffers (slew), setup to +6.8 ps, 374 hold buffers
           slow setup WNS  -113.9 ps  TNS    -208.0 ps  hold WNS    23.1 ps   (after legalization)
           router violations: 0
   eco     before: slow setup WNS  -159.6 ps  hold WNS  -8.4 ps, fast hold WNS -5.7 ps, 77 slew pins
           repair: 18 buffers in 35 nets, setup to +5.1 ps, 831 hold buffers to a 15 ps margin
           new or resized cells: 1125, nets rerouted: 2212, router violations: 0
           after:  slow setup WNS  -129.3 ps  hold WNS  16.7 ps, fast hold WNS 8.4 ps, 40 slew pins

.. code-block:: text

   FAIL  electrical   capacitance: 1 pin, u_lane._5124_/Y 24.75 fF (at most 23.04)
                      slew/func/SS: 11 pins over; worst u_stream_in._65556_/A 0.397 ns
                      slew/func/FF: 28 pins over; worst u_window_rf.u_bank_0._50954_/A2 0.3477 ns
   FAIL  slack        setup/func/SS: -0.1293 ns, u_lane.u_alpha.product[1]_reg/QN to
                      u_lane.update_u[5]_reg/D; 47 of 23392 endpoints miss, by 0.7457 ns in all
   FAIL  drc          rule/M4.W.5: 24 at (120.62, 110.03) and 23 more
   FAIL  clocks       port_skew/func/SS/clk: 0.072081 ns (at most 0.04705),
                      u_stream_in.skid_beat[7]_reg/CLK at 0.5273, mean 0.4552; 14 of 1150 over
   FAIL  record       hold, power and wire length moved from the first pass's record
   SIGNOFF FAIL smg_tile (not signed off): 25 passed; failed: drc, slack, clocks,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels

Hold, equivalence, LVS, routing, power, IR drop, gate simulation, and clock
slew passed. The rows of the first full pass for hold, clock slew and
M4.S.2 found nothing to cover, which the checks report as failures of the
pending list; those rows are gone.

Diagnosis
---------

* Setup. The ECO stage repaired setup to +5.1 ps on extracted parasitics,
  and its incremental routing then lengthened some of the 2,212 rerouted
  nets. The worst path ends in an AOI21x1 that drives 24.75 fF, over its
  capacitance limit, into the update register. A second ECO pass on this
  database (development run, six threads, not kept) reached only -34.5 ps on
  the same endpoint before its routing, so the net needs a buffer or the
  gate moved, not more sizing.
* Slew. The ECO's ``repair_design`` fixed 35 nets, and 11 pins at SS stay
  over, in the stream input's plane counter, where global route already
  showed a BUFx3 and a NAND2x1 at 111 and 177 ps. At FF the bank 0 read
  selects sit just over 320 ps. The ring wires no longer appear.
* Port skew. 14 port registers of the stream input sit up to 72 ps after
  the mean clock arrival (first full pass 121 ps). The tree stage's estimate
  was 37.8 ps, so the routed clock wires of that branch add about 35 ps.
* DRC. Moving the SRAM pins onto M5 tracks cleared M4.S.2 at the
  plane-buffer SRAMs. The partial-sum SRAMs' 24 nm pins are still reached by
  a via with no M4 run of 44 nm, on the same pins.

=========================  ====================  =====================
Figure                     first full pass       release run
=========================  ====================  =====================
SS setup WNS               -113.5 ps (182)       -129.3 ps (47)
hold WNS SS / TT / FF      -27.3 / -16.1 / -14.9  +15.9 / +18.1 / +8.4 ps
port registers from mean   121 ps                72 ps
clock slew at TT           73.5 ps               44.0 ps
slew pins over at SS       167                   11
DRC markers                52                    24
clock insertion, median    475 ps (with chains)  460 ps (tree stage)
BUFx2 delay chain cells    2,740                 0
hold delay cells, tree    2,227                 1,745
power                      109.6 mW              113.2 mW
static IR drop             2.95%                 2.97%
placed cells               90,495                90,593
=========================  ====================  =====================

Power on the workload by group: clock network 7.4 mW, registers 8.9 mW,
combinational 25.1 mW, macros 71.8 mW (leakage 1.4 mW of the total). The
first full pass recorded only the total.

The bench's workload run on the final routed netlist, in the gate
simulation of this run, gave ``FIGURE updates_per_kcycle 703`` from all
four starts, the same as on the RTL.

Own checks and views
--------------------

Inside ``make signoff``: the views were written and read back (run record
"Hand-off views, read back on the release database"), and ``views-fault``
failed on its halved Liberty as it must. The four-state reset check passed
(``XCHECK PASS: 246 cycles with every control output known``), the scan
shift simulation passed through all 16 chains (``SCAN PASS 16 chains, 11313
flops, 836 shift cycles``), and its planted fault failed chain 5. The
targets check and the floorplan check passed on the final database (SLVT
share 2.6%, utilization 60.4%, 15 chains of 707 flip-flops and one of 708),
and their planted faults ran last. ``make signoff`` then ends with an error,
because the sign-off verdict is FAIL.

A second sign-off run with ``--record`` on the same build wrote the
figures into ``runs/signoff.csv``; it gave the same 25 passes and four
failures, with the record check not applicable.

Next
----

A second ECO round in the stage, with the remaining slew and capacitance
nets buffered before routing; a buffer on the update register's input net;
the stream input's skid and packet registers on a leaf near the mean
arrival; pin access to the partial-sum SRAMs by an M4 run rather than a
via; and splitting the wide gated branches of the lane's stage gates to
lower the insertion delay.
