Closure, ECO stage: two stopped runs
====================================

``flow/eco.tcl`` as first written, on the routed database of the development
run of commit d5063e5 (same flow as the release run up to routing, eight
threads). The stage extracts the routed design, repairs slew, capacitance,
setup and hold at SS, TT and FF on those parasitics, legalizes only new and
resized cells, removes the wires of every net whose pins changed, and
routes again.

What extraction showed before the ECO
-------------------------------------

.. code-block:: text

   slow setup WNS  -159.6 ps  TNS    -941.8 ps  hold WNS    -8.4 ps
   fast setup WNS   196.0 ps  TNS       0.0 ps  hold WNS    -5.7 ps
   u_stream_in.head_beat[123]_reg -> u_stream_in.planes_received[10]_reg   -159.6
   77 pins over the 320 ps slew limit, worst u_stream_out._40661_/B at 595 ps

Global route had read -113.9 ps on the same path after its repair and
legalization, from a loaded BUFx3 and NAND2x1 at 111 and 177 ps.

First run: stopped in legalization
----------------------------------

.. code-block:: text

   [INFO RSZ-0038] Inserted 18 buffers in 35 nets.
       final | ... |  5.327 | ... | u_lane.update_u\[7\]_reg/D
   [INFO RSZ-0032] Inserted 831 hold buffers.
   [INFO DPL-0035]  clone16494
   [INFO DPL-0035]  hold17129
   [ERROR DPL-0036] Detailed placement failed.

Repair closed setup to +5.3 ps and hold to its 15 ps margin, but a gate
clone belongs to no fence, and a ring input's hold buffer joined a full ring
strip. The stage now repairs without gate cloning, moves hold buffers out of
the ring strips as the earlier stages do, and writes the database before it
stops on a legalization error.

Second run: stopped in detailed routing
---------------------------------------

.. code-block:: text

   new or resized cells: 1125
   nets rerouted: 2212
   Error: checkConnectivity break, net _00002_
   ...        (13,272 nets)

``extract_parasitics`` drops the router's patches from the database, and
the stage had extracted in the same session as the repair, so the router
found every patched net broken. The routed database is now extracted in a
session of its own, and the repair session reads the SPEF.

Nothing after the ECO ran on this database. The release run's ECO stage
ran with both fixes (its record gives the figures).
