Hand-off views, read back on the release database
=================================================

``make views`` inside the sixth release run's ``make signoff`` (commit
6761485, twelve threads; run record "Closure, sixth release run (release
1.0)"), on the final database with its extracted SPEF. Every view was
written and read back, and ``make views-fault`` then failed as it must on a
copy whose SS Liberty was cut in half (``VIEWS FAIL smg_tile_ss.lib:
STA-0164``). No endpoint slack of the flat block differs by more than
0.001 ps between the generated and the committed SDC, in either mode at
any corner (47,726 endpoints in func, 4,342 in shift).

Port arcs in the functional mode, the Liberty and abstract as a black box
against the flat block on its SPEF, both under the corner's generated SDC.
Worst slack over the ports in each column, and the range of the
difference in ps, positive where the Liberty is optimistic:

.. code-block:: text

   With the SDC's derates
   corner arc                    ports       flat    Liberty   diff min   diff max
   SS     setup                    511       -0.2       22.4       18.3       39.3
   SS     hold                     511       50.7       84.8       19.0       38.6
   SS     clock to output, max     471      175.9      185.5        9.6       11.0
   SS     clock to output, min     471       68.5       78.4        3.5       14.8
   TT     hold                     511       26.8       50.8       15.8       27.7
   FF     hold                     511       15.7       34.0       13.5       21.6

   Without derates
   SS     setup                    511       27.8       23.1       -5.6        7.4
   SS     hold                     511       78.3       85.6      -11.5        8.3
   SS     clock to output, max     471      214.1      223.3        9.1       10.5
   SS     clock to output, min     471       92.7      103.1        3.7       15.5
   FF     hold                     511       31.9       34.4       -2.6        2.7

The whole table, TT and FF included, is ``build/smg_tile/views/readback.txt``.
The flat block's -0.2 ps at SS with derates is the input ``m_upd_tready``
at the clock gate enable of ``u_stream_out.g_update_entry[1]``, one of the
ten endpoints that miss setup at sign-off.

Causes of the differences over a few ps:

* ``write_timing_model`` leaves the derates out of the Liberty. Under the
  SDC's 5% derates the flat block's input checks lose the derate on the
  clock and data paths inside the tile, which the black box does not see.
  That accounts for most of the setup and hold differences with derates
  (up to 39.3 ps at SS), against -11.5 to 8.3 ps without them.
* Each output gets only its latest clock-to-output arc, so the maximum
  clock-to-output differs by 9 to 11 ps at SS with or without derates, and
  the minimum by up to 15.5 ps.

In the third release run the same read-back gave up to 59.2 ps on SS hold
with derates and 23 to 28 ps on the maximum clock-to-output; the cause of
the change was not traced.

A top that uses the Liberty must therefore apply its own derates to the
tile's arcs, or time the tile flat from the netlist and SPEF, which the
views also hold. The read-back bounds none of these differences.
