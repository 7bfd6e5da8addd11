Closure, fifth release run and the DRT-1231 trace
=================================================

Fifth release run: stopped by a machine shutdown
------------------------------------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from a clean clone of
commit 6761485, in an empty build folder, started at 2026-12-21 10:01:11
UTC. The placement gave the same timing report as the fourth release run,
and the tree stage the same ``tree_final.txt``. The route stage began at
about 10:55 UTC and was still running at 11:51 UTC, when the machine was
shut down; that ended the run, and its build folder was lost with the
machine. It has no routed database, no verdict and no figures beyond
those two comparisons, and it is not counted as an attempt on any row.

Why the fourth release run's ECO stopped (DRT-1231)
---------------------------------------------------

The trace was made on a scratch rerun of the fourth release run's ECO
stage, stopped just before its detailed routing (its database after the
ECO's repair, legalization and incremental global route).

.. list-table::
   :header-rows: 1

   * - Test
     - What was run
     - Result
   * - A
     - plain ``detailed_route`` on that database, in a fresh session, seven
       threads
     - the same DRT-1231 on ``u_window_rf.u_bank_0.entry_data[379]_reg/SE``
       at 30% of the first pass: the stop repeats and does not follow from
       the ECO's session state
   * - B
     - as A, with every stored access point cleared first
     - the same pin-access statistics as A; stopped by hand before the
       first pass ended, so it decided nothing further
   * - C
     - ``flow/eco.tcl``'s second-try path, eight threads, with the
       register moved one site west (x 67.608 to 67.554 um)
     - routed with 0 router violations

The pin's M1 shape spans x 67.819 to 68.858 um and its preferred access
point is at x 67.833 um. The global-routing cells are 570 nm wide, and the
edge of cell 119 (in a 7 by 17 cell window) lies at x 67.830 um. By our
reading of the router's source, the first pass routes in windows of cells,
and DRT-1231 is raised when a window takes a pin whose access points all
lie outside the window's route box: the shape reaches 11 nm into the
western window while the one access point lies 3 nm into the eastern one,
and the ECO's global route ran the net (``net12743``) through the western
window. That reading is not proved by a test that changes only the window
edge. Moving the register one site puts pin and access point into the same
window, which test C confirmed; the ECO stage now does that on DRT-1231
(commit 6761485).

Figures of test C after the ECO
-------------------------------

Read by the ECO stage's own report on its extraction, and by the scratch
clock scripts of the record "Closure, fourth release run"; these are not
sign-off figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Test C, after the ECO
   * - setup at SS
     - -47.3 ps, TNS -92.0 ps
   * - hold at SS / FF
     - +31.1 / +11.2 ps
   * - slew over 320 ps at SS
     - 11 pins, worst 437.6 ps (``u_stream_out._40638_/A1``)
   * - port registers furthest from the reference at SS
     - 35.6 ps (``skid_beat[14]``), against 47 ps; sign-off read about
       4 ps less than this script in the third release run
   * - worst clock slew at TT
     - 141.0 ps at ``clkclone_202_net``

The clock slew at ``clkclone_202_net`` comes from a BUFx12 at (110.5,
189.0) um that drives six lane stage-7 registers spanning x 101 to 123 um
and y 181 to 198 um; its input slew is 77 ps. Why a BUFx12 with six sinks
within 22 by 17 um gives 141 ps at its loads was not traced.
