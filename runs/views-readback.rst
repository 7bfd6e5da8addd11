Hand-off views, read back on the release database
=================================================

``make views`` inside the release run's ``make signoff`` (commit 5888662,
eight threads), on the final database with its extracted SPEF. Every view
was written and read back, and ``make views-fault`` then failed as it must
on a copy whose SS Liberty was cut in half (``VIEWS FAIL smg_tile_ss.lib:
STA-0164``).

Port arcs in the functional mode, the Liberty and abstract as a black box
against the flat block on its SPEF, both under the corner's generated SDC.
Differences in ps, positive where the Liberty is optimistic:

.. code-block:: text

   With the SDC's derates
   corner arc                    ports       flat    Liberty   diff min   diff max
   SS     setup                    511      -21.0      -13.3        3.5       28.3
   SS     hold                     511       15.9       62.0       34.6       55.8
   SS     clock to output, max     471      154.7      179.5       24.9       29.1
   SS     clock to output, min     471       70.8       66.8      -12.3        0.8
   TT     hold                     511       18.1       45.7       20.6       35.2
   FF     hold                     511        8.4       27.5       14.2       24.6

   Without derates
   SS     setup                    511        9.3       -9.8      -21.8       -6.1
   SS     hold                     511       44.3       65.4        1.0       24.1
   SS     clock to output, max     471      196.2      219.9       23.7       27.7
   FF     hold                     511       29.3       29.5       -2.1        5.6

The whole table, TT and FF included, is ``build/smg_tile/views/readback.txt``.

Causes of the differences over a few ps:

* ``write_timing_model`` leaves the derates out of the Liberty. Under the
  SDC's 5% derates the flat block's input checks lose the derate on the
  clock and data paths inside the tile, which the black box does not see.
  That accounts for most of the SS hold difference (up to 55.8 ps with
  derates, 24.1 ps without).
* Each output gets only its latest clock-to-output arc, so the maximum
  clock-to-output differs by 24 to 29 ps at SS with or without derates.
* Without derates the SS setup arcs read pessimistic by up to 21.8 ps.

A top that uses the Liberty must therefore apply its own derates to the
tile's arcs, or time the tile flat from the netlist and SPEF, which the
views also hold. The read-back bounds none of these differences.
