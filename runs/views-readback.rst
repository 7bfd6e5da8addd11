Hand-off views, read back on the release database
=================================================

``make views`` inside the sixth release 1.1 run's ``make signoff`` (commit
59fb620, ten threads; run record "Release 1.1, sixth release run"), on the
final database with its extracted SPEF. Every view was written and read
back, and ``make views-fault`` then failed as it must on a copy whose SS
Liberty was cut in half (``VIEWS FAIL smg_tile_ss.lib: STA-1866``). No
endpoint slack of the flat block differs by more than 0.001 ps between the
generated and the committed SDC, in either mode at any corner (47,726
endpoints in func, 4,342 in shift).

Port arcs in the functional mode, the Liberty and abstract as a black box
against the flat block on its SPEF, both under the corner's generated SDC.
Worst slack over the ports in each column, and the range of the
difference in ps, positive where the Liberty is optimistic:

.. code-block:: text

   With the SDC's derates
   corner arc                    ports       flat    Liberty   diff min   diff max
   SS     setup                    511        7.0       28.9       16.8       45.2
   SS     hold                     511       23.8       54.2       13.5       40.2
   SS     clock to output, max     471      208.1      218.0        9.9       12.2
   SS     clock to output, min     471       80.5       90.5        2.7       14.2
   TT     hold                     511       25.1       45.7       14.3       27.8
   FF     hold                     511       12.1       30.0       12.9       21.1

   Without derates
   SS     setup                    511       34.8       29.7       -5.8       11.2
   SS     hold                     511       48.5       55.0      -16.7        8.6
   SS     clock to output, max     471      243.5      252.9        9.4       11.6
   SS     clock to output, min     471      104.0      114.6        2.9       14.9
   FF     hold                     511       28.6       30.6       -3.3        2.8

The whole table, TT and FF included, is ``build/smg_tile/views/readback.txt``.
The flat block's 7.0 ps at SS with derates is the input ``m_upd_tready``.
The release 1.0 read-back (sixth release run, commit 6761485) gave -0.2 ps
there, and up to 39.3 ps of setup and 38.6 ps of hold difference at SS
with derates.

Causes of the differences over a few ps:

* ``write_timing_model`` leaves the derates out of the Liberty. Under the
  SDC's 5% derates the flat block's input checks lose the derate on the
  clock and data paths inside the tile, which the black box does not see.
  That accounts for most of the setup and hold differences with derates
  (up to 45.2 ps at SS), against -16.7 to 11.2 ps without them.
* Each output gets only its latest clock-to-output arc, so the maximum
  clock-to-output differs by 9.4 to 12.2 ps at SS with or without
  derates, and the minimum by up to 14.9 ps.

In the third release run of release 1.0 the same read-back gave up to
59.2 ps on SS hold with derates and 23 to 28 ps on the maximum
clock-to-output. The integration notes (section Hand-off views) relate the
hold difference to the mean clock arrival; the third run's databases were
not kept, so that was not measured on them.

A top that uses the Liberty must therefore apply its own derates to the
tile's arcs, or time the tile flat from the netlist and SPEF, which the
views also hold. The read-back bounds none of these differences.
