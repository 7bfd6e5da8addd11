Closure, third attempts: port leaves, a second ECO round, pin stubs
==================================================================

The release run of commit 5888662 left four sign-off classes open (its
record gives the figures). Each was traced on that run's databases, and the
fix for each was tried there, on a copy of the flow, before the next full
run. This record gives the diagnosis and those trials. The full run that
followed has a record of its own.

Setup and capacitance: one rerouted net
---------------------------------------

Both misses are on one net. The ECO stage had repaired setup to +5.1 ps on
extracted parasitics. It then resized the AOI21 that drives
``u_lane.solution[5]`` (L to SL), which put the net on the list of nets to
route again, and incremental routing took it round a crowded region.

.. code-block:: text

   route stage:  *D_NET u_lane\.solution\[5\] 0.00364464    (HPWL 15.7 um)
   after ECO:    *D_NET u_lane\.solution\[5\] 0.0242121
      NEW M6 ( 116700 165776 ) ( 129420 * )    east to the die edge
      NEW M5 ( 129612 165804 ) ( * 190908 )    and back
   99.3 1448.3 ^ u_lane._5124_/Y (AOI21x1_ASAP7_75t_SL)
   38.4 1486.8 ^ u_lane.update_u[5]_reg/D
   -129.3   slack (VIOLATED)

AOI21x1 is the largest AOI21 in the kit, so sizing could not recover it,
and a scratch rerun of the same repair reached only -34.5 ps. The ECO stage
now runs a second round, on parasitics extracted from the first round's
routing. In both rounds, nets whose extracted wire capacitance exceeds
0.25 fF/um over twice their pins' half perimeter plus 20 um lose their
wires and are routed again with the nets that repair changed. On the
release run's ECO database, that rule picked 21 nets, among them
``u_lane.solution[5]``, and none from the route stage's own wiring that
was short.

The second round, run alone on the release run's ECO database (six
threads, same flow as committed), routed 278 changed and 20 detoured nets
to no router violation:

.. list-table::
   :header-rows: 1

   * - ECO on the release database, extracted, SS
     - After round one
     - After round two
   * - Setup WNS / TNS (ps)
     - -129.3 / -721.8
     - -105.5 / -348.9
   * - Hold WNS, SS / FF (ps)
     - 16.7 / 8.4
     - 16.8 / 13.8
   * - ``u_lane.solution[5]`` wire capacitance (fF)
     - 24.2
     - 24.2

The detoured net was routed again, and incremental global routing took it
round the same region, so the worst path stayed on it. Routing it straight
needs room on its direct path (a guide of its own, or the neighbours'
wires removed with it), which was not tried.

Slew
----

The ECO's own report after routing already showed the misses that
sign-off found (``u_stream_in._65556_/A`` at 397 ps, bank 0 read selects
at up to 348 ps), so they came from the same rerouting. The second round's
repair_design reads them from fresh extraction:

.. code-block:: text

   [INFO RSZ-0034] Found 20 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 1 buffers in 21 nets.

The bank 0 read-select misses did not move in either round. They are on
one net, ``net8819``, where a BUFx24 at (86, 167) drives 74 mux inputs
spread over 28 um (19.5 fF of wire, 82 fF in all at SS, 96 fF at FF). Its
far pins see 348 ps at FF and stay under the limit at SS (sign-off listed
them at TT and FF only), and repair_design, which did not
report them, left the net whole. Splitting it into one buffer for each
cluster of its loads comes next.

Port skew: the skid buffer's gated branch
-----------------------------------------

The worst port registers were the stream input's skid registers, which sit
at the end of a gated branch that runs along the west edge:

.. code-block:: text

   317.0 ^ u_stream_in.u_skid_gate.u_icg/GCLK
   349.2 ^ clkbuf_0_u_stream_in.skid_clk/Y             22.9 fF
   424.9 ^ clkbuf_1_1_0_u_stream_in.skid_clk/Y         24.2 fF, 75.7 ps
   480.6 ^ clkbuf_4_10_0_u_stream_in.skid_clk/Y        25.7 fF, 55.7 ps
   560.8 ^ clkleaf_373/Y                                3.4 fF, 80.2 ps
   561.2 ^ u_stream_in.skid_beat[7]_reg/CLK

The tree stage now moves every port register that arrives more than 15 ps
after the mean (placement parasitics, SS) up its branch, onto the input net
of its leaf buffer, in two passes. The register stays behind the same clock
gate, and a leaf buffer left with no load is removed. On the release run's
placement:

.. list-table::
   :header-rows: 1

   * - Tree stage, SS estimate
     - Release run
     - With the moves
   * - Port registers, max (ps)
     - 494.5
     - 471.9
   * - Port registers, furthest from the mean (ps)
     - 37.8
     - 35.0 (early side)
   * - Registers moved
     -
     - 85, then 51
   * - SRAM clock pins, max (ps)
     - 505.0
     - 529.7
   * - Slack after the stage, SS setup / hold (ps)
     - -5.7 / -24.0
     - -14.8 / -23.8

A limit of 5 ps moved 462 registers and then 489 more, because each move
loads the net above, so the limit stays at 15 ps. Routing added about 35 ps
to the skid registers in the release run, so the late side may still come
close to 47 ps after routing.

M4.W.5: unloaded SRAM outputs
-----------------------------

The 24 markers were at ``rdata_out[52]`` to ``rdata_out[63]`` of the first
partial-sum SRAM, whose outputs have no load. The router leaves such a pin
alone, and the SRAM's pin is a bare 24 x 24 nm square, against the deck's
44 nm. The finish stage now draws a 24 nm stub on each unloaded macro pin's
track, outward from the macro edge (96 pins). A run of the deck's M4
width rule over the whole finished layout, with pin shapes merged as
sign-off merges them:

.. list-table::
   :header-rows: 1

   * - Whole layout
     - Release run
     - With stubs of 96 nm
     - With stubs of 24 nm
   * - M4.W.5 edges
     - 192
     - 0
     - 0
   * - M4.S.2 / M4.S.3 edges
     - 544 / 1,040
     - 546 / 1,042
     - 544 / 1,040

A 96 nm stub came within 13 nm of a wire that the router had ended 109 nm
from a pin, so the stubs are 24 nm long.

Outcome in the second release run
---------------------------------

The full run of these fixes (run record "Closure, second release run")
cleared M4.W.5 and the capacitance miss, and took setup to -81.9 ps, slew to
6 pins at SS and 13 at FF, and port skew to 51.8 ps. Its ECO second round
stopped in the resizer on a net whose global route reached only part of
its pins, so only the first round stands there. The port-register moves
put ring output registers on branch nets, which broke the clock slew limit
at 77 pins (157.5 ps at TT), a miss that the trial above did not read.

Not checked
-----------

The trials ran on the release run's databases and on copies of the flow,
not through routing of a new tree. Sign-off did not run on them.
