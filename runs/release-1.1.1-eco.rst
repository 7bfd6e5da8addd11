Release 1.1.1, the status beat's ECO
====================================

Release 1.1.1 carries the mend of the status beat's slot into release 1.1's
final database (specification, section "Release 1.1.1: the status beat's
slot"). This record covers the bench's new case, the gate-level patch, the
widened M4 spacing check, a development build and sign-off try, and the
``make signoff`` from a clean clone.

The case
--------

With status requests between the workload run's record beats (53 with
seed 1) and ``m_upd_tready`` high, the patched bench fails on release 1.1's
RTL and passes on the mended RTL:

.. code-block:: text

   release 1.1:   FIGURE dir_to_update_max_cycles 16
                  BENCH FAIL edge 32077: 16 cycles from a direction beat to its update, above 15
   release 1.1.1: FIGURE dir_to_update_max_cycles 15
                  FIGURE updates_per_kcycle 703
                  BENCH PASS

In release 1.1, ``status_wait`` blocks the update loads from the edge that
takes the request, while ``status_valid`` and the status beat are ready only
at the next edge, so the output register loads nothing at that edge and the
port loses a slot besides the status beat's. The RTL patch blocks the loads
on ``status_valid``. The release 1.1 bench also let only the update beat on
the port at the request's edge go ahead of the status beat, which is
stricter than the interface's rule and failed four runs on the mended RTL,
so its check was brought to the rule in the same patch.

The patch
---------

In release 1.1's synthesized netlist ``status_wait``'s register output has
two readers: an inverter that feeds ``status_busy`` and its own next state,
and ``u_stream_out._41945_`` (OAI21, ``!((!m_upd_tvalid | m_upd_tready) &
!status_wait)``), whose output feeds only ``load_update`` and
``bypass_update``. So the whole change is that gate's B input moved to
``status_valid``'s register output. The patch stage found it by query on the
final database (now an ``OAI21x1_ASAP7_75t_SL`` after the release's repair):

.. code-block:: text

   update load gate: u_stream_out._41945_/B (OAI21x1_ASAP7_75t_SL) on _45190_
   ECO patch: u_stream_out._41945_/B moved from _45190_ to _45263_

Release 1.1's timing through the pin on its own extraction, before the
patch, at SS: +330.6 ps through ``status_wait``, +408.0 ps through
``status_valid``, and +79.3 ps of hold at FF through the pin.

The routing stage took the wires off the two nets and off the nets of the
three release registers whose pins the release 1.2 ECO runs had found
without access points (15 nets, three of them clock leaves), and routed
them in one try:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   router violations: 0

M4 spacing beside pins
----------------------

``scripts/check_m4_spacing.py`` now reads the M4 pin datatype (40/251) with
the drawing layer and leaves out only pairs whose two edges lie on one
macro abstract's shapes inside its outline. On release 1.1's final GDS of
this machine's build:

.. code-block:: text

   M4 shapes 80848 (pins 2302), macro abstracts 10
   pairs under 40 nm of horizontal spacing inside one macro abstract: 272
   pairs under 40 nm of horizontal spacing elsewhere: 0
   M4 SPACING PASS

No routed wire stands under 40 nm from a pin, so the layout needed no
wiring repair. The planted faults (two wires 24 nm apart, and a wire 24 nm
east of a 24 nm pin square) each give ``M4 SPACING FAIL`` with one pair
elsewhere. The script in its earlier form, on the drawing layer alone,
passes the second ("edges under 40 nm of horizontal spacing: 0, M4
SPACING PASS").

Development build and sign-off try
----------------------------------

The release 1.1 stages were rebuilt at ten threads on this machine, and
the ECO stages ran at eight. The flow's finish stage read +3.7 ps at SS and
+11.6 ps of hold at FF, both as in release 1.1. ``signoff run
signoff/smg_tile_status.toml`` on that build gave:

.. code-block:: text

   SIGNOFF FAIL smg_tile_status (not signed off): 29 passed; failed: record; open: drc; not applicable: antenna, rebuilt, levels

The record check fails only because ``runs/signoff.csv`` has no row for
the configuration before a run with ``--record``. Equivalence with the
patched RTL's netlist and with the patched RTL passed, and the frozen check
found no change of ports, pins, pin order, outline, placement or clock tree.

=====================  ========================  ========================
Figure (sign-off)      Release 1.1               Release 1.1.1
=====================  ========================  ========================
setup, SS / TT / FF    +3.742 / +160.9 / +235.3  +3.742 / +158.9 / +235.3
hold, SS / TT / FF     +23.8 / +20.9 / +12.063   +23.8 / +20.9 / +12.063
worst slew, SS / FF    316.7 / 318.3 ps          316.7 / 318.3 ps
port skew, SS          42.6 ps                   42.6 ps
cells added / moved    (start)                   0 / 0
cells removed/resized  (start)                   0 / 0
nets rerouted          (start)                   13
wire length            609,296 um                609,296 um
power (workload)       109.826 mW                109.829 mW
IR drop                2.54%                     2.54%
DRC (deck)             28 M4.S.2 markers         28 M4.S.2 markers
=====================  ========================  ========================

The TT setup figure moves to the path from ``m_upd_tready`` through the
moved gate to ``m_upd_tlast``, which at SS loses 2.9 ps (+12.2 to +9.3 ps
in the flow's report): the new wire to the gate's B input lies beside its
output net, and the delay cell behind it is 3.0 ps slower. The worst path
at SS is release 1.1's own (``current_entry[44]``, +3.742 ps), unchanged.
The power figure comes from the new workload run, which sends status
beats.

The patch stage's first report of release 1.1's paths through the pin read
the SDC before the flag of the built clock tree, with ideal clocks. The
script now sets the flag first. Its database was written again and is the
same file byte for byte, so the later stages stand.

The clean checkout
------------------

``make signoff THREADS=10 STATUS_SIGNOFF_FLAGS=--record`` on a clean clone
of 8974ec4 ran from 20:29 to 23:04 (2 h 34 min, beside the development
build's runs on the same machine) and ended:

.. code-block:: text

   SIGNOFF OPEN smg_tile (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF OPEN smg_tile_status (not signed off): 28 passed; open: drc; not applicable: lock, antenna, rebuilt, levels, record

Release 1.1's DEF of that run is the development build's byte for byte,
and every sign-off figure of both configurations is the development
build's (the table above), with cells added, removed, resized and moved 0
and nets rerouted 13. The record check is not applicable in a run that
writes the record, and ``runs/signoff.csv`` now holds the ECO's row. The
lock check is not applicable in a clone outside the project's own folder.
Every own check passed on both databases and failed on its planted fault:
the reset check, the scan shift through 16 chains of 11,313 flip-flops,
the M4 spacing check (272 pairs inside SRAM abstracts, none elsewhere, on
both GDS files), targets, floorplan and the views' read-back.

``signoff run signoff/smg_tile_status.toml --release`` on the same build,
with the new record row, fails on the DRC row alone, since the release bars
allow nothing open:

.. code-block:: text

   SIGNOFF FAIL smg_tile_status (not signed off): 29 passed; failed: drc; not applicable: lock, antenna, rebuilt, levels

Not checked here: the M4 spacing rule's other datatypes (only 40/0 and
40/251 are read), and the capture mode of the scan chains, as in release
1.1.
