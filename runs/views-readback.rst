Hand-off views, read back on the release database
=================================================

``make views`` inside the second release run's ``make signoff`` (commit
55d2093, twelve threads), on the final database with its extracted SPEF.
Every view was written and read back, and ``make views-fault`` then failed
as it must on a copy whose SS Liberty was cut in half (``VIEWS FAIL
smg_tile_ss.lib: STA-0164``). The first release run (commit 5888662) gave
differences within 1 ps of these.

Port arcs in the functional mode, the Liberty and abstract as a black box
against the flat block on its SPEF, both under the corner's generated SDC.
Differences in ps, positive where the Liberty is optimistic:

.. code-block:: text

   With the SDC's derates
   corner arc                    ports       flat    Liberty   diff min   diff max
   SS     setup                    511      -81.9      -55.3        3.3       27.8
   SS     hold                     511       15.1       60.3       34.0       55.0
   SS     clock to output, max     471      207.0      234.7       25.0       29.0
   SS     clock to output, min     471       71.6       66.5      -11.7        0.9
   TT     hold                     511       15.4       42.4       20.3       35.3
   FF     hold                     511       13.0       31.0       14.1       25.2

   Without derates
   SS     setup                    511      -34.2      -51.8      -21.7       -6.0
   SS     hold                     511       42.9       63.7        1.5       24.3
   SS     clock to output, max     471      245.9      272.3       23.8       27.7
   FF     hold                     511       28.8       32.7       -0.4        5.6

The whole table, TT and FF included, is ``build/smg_tile/views/readback.txt``.

Causes of the differences over a few ps:

* ``write_timing_model`` leaves the derates out of the Liberty. Under the
  SDC's 5% derates the flat block's input checks lose the derate on the
  clock and data paths inside the tile, which the black box does not see.
  That accounts for most of the SS hold difference (up to 55.0 ps with
  derates, 24.3 ps without).
* Each output gets only its latest clock-to-output arc, so the maximum
  clock-to-output differs by 24 to 29 ps at SS with or without derates.
* Without derates the SS setup arcs read pessimistic by up to 21.7 ps.

A top that uses the Liberty must therefore apply its own derates to the
tile's arcs, or time the tile flat from the netlist and SPEF, which the
views also hold. The read-back bounds none of these differences.
