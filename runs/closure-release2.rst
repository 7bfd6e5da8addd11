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
