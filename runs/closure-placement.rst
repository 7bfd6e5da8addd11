Closure, placement: Booth multipliers and product fences
========================================================

Three placements of the frozen RTL on the frozen outline, each through
``flow/place.tcl`` at the slow corner with ideal clocks, in scratch build
folders on one machine. The first used the flow of the first full pass
(commit 9f6f50e) at eight threads; the other two used the flow of commit
d5063e5 at four threads, one of them with the product fences left out.

What the tools reported
-----------------------

First repair step after global placement, then the stage's result:

.. code-block:: text

   first full pass flow
     0* | ... | -327.556 | -7262.9 | -9575.8 | 180 | u_lane.g_operator_product\[3\].u_product.high_aligned\[16\]_reg/D
     slow setup WNS   -94.3 ps  TNS   -1282.0 ps  hold WNS    11.3 ps
   Booth, repeaters, SRAM alignment, no product fences
     0* | ... | -246.252 | -6452.7 | -8379.4 |  86 | u_lane.residual\[4\]_reg/D
     slow setup WNS     0.1 ps  TNS       0.0 ps  hold WNS    11.5 ps
   the same with product fences
     0* | ... | -102.636 | -3568.1 | -6180.8 | 122 | u_lane.update_u\[20\]_reg/D
     slow setup WNS     0.0 ps  TNS       0.0 ps  hold WNS    12.0 ps

Diagnosis
---------

The worst paths of the first full pass ran inside the lane's operator
product 3. After global placement its cells lay north and south of the SRAM
block, over 160 um (10th to 90th percentile of y, 11.9 to 173.2 um), so
every carry chain crossed the block. The placer is free to do that, and it
did so again without fences: with Booth mapping the same product spread
over 151 um along the SRAM block's east side (x 39.5 to 52.4 um, y 46.3 to
197.2 um), and only the smaller multipliers let repair close it.

Yosys's ``booth`` pass halves the partial products of each multiplier. The
lane's cell area fell from 5,169 to 5,044 um2 in synthesis, and the
multiplier stages no longer limit placement.

Fixes
-----

* Multipliers are mapped with Booth encoding (a synthesis setting).
* Each operator product has a fence sized for 55% density, 28 um high: two
  at the north end of the bank column, two at its south end and two south
  of the SRAM block. Their density after repair was 55 to 62%.
* The other changes of this flow (ring repeaters, SRAM pins on M5 tracks)
  came in at the same time, so the table does not separate them.

=================================  ===========  ===========  ===========
Figure                             first pass   no fences    fences
=================================  ===========  ===========  ===========
SS setup WNS at placement (ps)     -94.3        0.1          0.0
worst after global placement (ps)  -327.6       -246.3       -102.6
design area after repair (um2)     15,048       15,278       15,172
mean routing congestion, die       (not read)   40.9%        43.5%
=================================  ===========  ===========  ===========

The flow keeps the fences. Whether the Booth mapping alone would have met
timing with product 3 placed compactly was not run.
