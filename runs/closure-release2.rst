Closure, second release run
===========================

``make signoff THREADS=12`` from a clean checkout of commit 9ad8aef, started
at 17:16 UTC on 2026-12-20 in an empty build folder, with the fixes of
"Closure, third attempts". Synthesis, floorplan, power grid, placement, the
clock tree and routing ran as committed. The ECO stage's second round then
stopped in rebuffering:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_lane._5549_/Y' and net '_10320_' at grid (115425, 201495): found route
   to 1 pins, expected 2
   Error: eco.tcl, 109 RSZ-0074

Commit 55d2093 changes only ``flow/eco.tcl``: the second round sizes for
setup without rebuffering, and if the second round fails, the first round's
database goes on. ``make signoff THREADS=12`` was started again at 20:29 in
the same build folder, and the content keys kept every stage up to routing
and ran the ECO stage and all after it. This is therefore not one
uninterrupted run. A clean checkout of 55d2093 gives the same stages up to
routing, whose inputs are unchanged.

What the stages reported
------------------------

.. code-block:: text

   place   slow setup WNS     0.0 ps  TNS       0.0 ps  hold WNS    12.0 ps
   cts     registers       min  411.5  p5  429.4  median  459.9  mean  456.8  p95  479.4  max  519.5 ps (11313)
           port registers  min  421.9  p5  427.2  median  459.3  mean  453.1  p95  469.4  max  471.9 ps (1143)
           SRAM clock pins min  466.6  p5  466.6  median  517.2  mean  501.9  p95  529.7  max  529.7 ps (12)
           late port registers moved up a level: 85, then 51
           clock cells: ICGx1 122 BUFx12 1250 BUFx8 930
           [INFO RSZ-0032] Inserted 1887 hold buffers.
           slow setup WNS   -14.8 ps  hold WNS -23.8 ps, fast hold WNS -51.0 ps
   route   global route overflow 0, router violations: 0
           slow setup WNS   -29.6 ps  TNS    -162.6 ps  hold WNS    10.0 ps   (global route)
           fast hold WNS 7.2 ps
   eco     round one, before: slow setup WNS  -92.6 ps  TNS  -952.6 ps  hold WNS  1.7 ps,
                              fast hold WNS -4.1 ps, 59 slew pins
           new or resized cells: 1000, nets rerouted: 1934 for changes and 21 detours
           round one, after:  slow setup WNS  -80.5 ps  TNS -1195.3 ps  hold WNS 16.3 ps,
                              fast hold WNS 6.8 ps, 19 slew pins

The second round stopped again, this time in sizing:

.. code-block:: text

   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0094] Found 89 endpoints with setup violations.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'place11547/Y' and net 'net11547' at grid (52155, 118275): found route
   to 1 pins, expected 5
   second round failed, see .../eco/round2.log; the first round's database goes on

So the repair reads the global route of every net it evaluates, not only
when it rebuffers, and ``global_route -start_incremental`` on the first
round's routed database leaves some nets with a route that reaches only
part of their pins. The second round's trial on the first release run's
database had not met such a net. The ECO result of this run is the first
round's.

.. code-block:: text

   eco     final (round one):  slow setup WNS  -80.5 ps  TNS -1195.3 ps  hold WNS 16.3 ps,
                               fast hold WNS 6.8 ps, 19 slew pins, no capacitance miss
   finish  stubs on unloaded macro pins: 96
           slow setup WNS   -80.6 ps  hold WNS 16.4 ps, fast hold WNS 6.8 ps

Sign-off
--------

.. code-block:: text

   FAIL  electrical   slew/func/SS: 6 pins over; worst u_stream_out._39483_/A1 0.3328 ns
                      slew/func/FF: 13 pins over; worst u_window_rf.u_bank_0._50954_/A2 0.33 ns
                      pending/capacitance/*: nothing fails under the pending row
   FAIL  clocks       slew/func/TT: 157.52 ps (at most 60), u_ring.ring_out[258]_reg/CLK; 77 of 11313 pins over
                      port_skew/func/SS/clk: 0.051784 ns (at most 0.04705),
                      u_stream_in.skid_beat[12]_reg/CLK at 0.5043, mean 0.4525; 4 of 1150 over
   open  slack        setup/func/SS: -0.081891 ns, m_upd_tready to u_stream_out.m_upd_tdata[1]_reg/D;
                      77 of 23392 endpoints miss, by 1.243 ns in all
   FAIL  record       setup_slack_ns: -0.081891, recorded as -0.1293 (within 0.0188)
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL smg_tile (not signed off): 26 passed; failed: clocks, electrical, record;
   open: slack; not applicable: frozen, antenna, rebuilt, levels

The stubs cleared M4.W.5, and the deck found nothing in the 59 windows it
judged. The ECO's first round closed capacitance, and its detour rule took
21 nets, so setup, slew and port skew all moved the right way. The tree
stage's port-register moves, though, hung ring output registers on branch
nets: ``u_ring.ring_out[258]_reg`` at (40.6, 4.3) now hangs on
``clknet_2_1_0_clk_regs``, driven by a BUFx12 at (56.1, 83.7) with 35
loads, and 77 clock pins at the ring's output registers see up to 157.5 ps
at TT. The moves checked the arrival only, not the distance to the new
driver or the clock slew.

The worst setup path now starts at the ``m_upd_tready`` input, whose
budget counts from the mean arrival (482 ps on the ECO's extraction), and
ends at an update data register clocked at 420 ps, an early port register.
Its two loaded gates take 117 and 152 ps.

=========================  ===================  =====================  ======================
Figure                     first full pass      first release run      second release run
=========================  ===================  =====================  ======================
SS setup WNS               -113.5 ps (182)      -129.3 ps (47)         -81.9 ps (77)
hold WNS SS / TT / FF      -27.3 / -16.1 /      +15.9 / +18.1 /        +15.1 / +15.4 /
                           -14.9 ps             +8.4 ps                +6.8 ps
port registers from mean   121 ps               72 ps                  51.8 ps
clock slew at TT           73.5 ps              44.0 ps                157.5 ps
slew pins over, SS / FF    167 / not read       11 / 28                6 / 13
capacitance pins over      not read             1                      0
DRC markers                52                   24                     0
clock insertion, median    475 ps               460 ps (tree stage)    459.9 ps (tree stage)
hold delay cells, tree     2,227                1,745                  1,887
power                      109.6 mW             113.2 mW               113.2 mW
static IR drop             2.95%                2.97%                  2.97%
placed cells               90,495               90,593                 90,649
=========================  ===================  =====================  ======================

The bench's workload run on the final routed netlist, in the gate
simulation of this run, gave ``FIGURE updates_per_kcycle 703`` from all
four starts, the same as on the RTL.

Own checks and views
--------------------

Inside ``make signoff``, beside the sign-off run: the views were written and
read back (run record "Hand-off views, read back on the release database"),
and ``views-fault`` failed on its halved Liberty as it must. The four-state
reset check passed (``XCHECK PASS: 246 cycles with every control output
known``), the scan shift simulation passed through all 16 chains (``SCAN
PASS 16 chains, 11313 flops, 836 shift cycles``), and its planted fault
failed chain 5. The targets and floorplan checks passed on the final
database (SLVT share 2.6%, 2,391 of 90,649 cells), and their planted faults
failed. No own check failed, and ``make signoff`` ended with an error
because the sign-off verdict is FAIL. The restarted part took 81 minutes.

A second sign-off run with ``--record`` on the same build, with the
capacitance row removed and a clock slew row added, wrote the figures into
``runs/signoff.csv``. Its verdict:

.. code-block:: text

   SIGNOFF OPEN smg_tile (not signed off): 26 passed; open: slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, record

Next
----

* Clock slew: limit the port-register moves to a driver within one leaf's
  reach (about 20 um) and check the clock slew after them, or give the moved
  registers a leaf buffer of their own.
* Port skew: judge the moves on routed clock wires (the skid branch gains
  about 40 ps from the tree stage to sign-off), and pull early port
  registers such as the update stream's data registers towards the mean.
* ECO: run the second round's repair on parasitics that do not need the
  global route of every net, for example with the changed nets estimated
  from placement.
* Slew: split the bank 0 read-select net (one BUFx24, 74 loads over 28 um).
