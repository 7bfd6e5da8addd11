Verification
============

The testbench ``tb/smg_tile_tb.sv`` was written from the interface and this
specification, not from the RTL. Its package holds the reference arithmetic
(the formulas of the specification, section Arithmetic), a stimulus
generator and a scoreboard, and every output beat is compared bit for bit,
``tlast`` and ``tuser`` included. The ring is checked on every cycle of every
run. The Python model in ``model/`` computes the same formulas and is tested
on hand-worked numbers.

Runs
----

=====================  ===============================================================
Run                    Covers
=====================  ===============================================================
workload               two back-to-back 64-plane smoothing bricks, no back-pressure,
                       the three figures of the specification's goals
operators              both operators on data that is not symmetric in x
restriction            restriction with both operators, ``m_res_tready`` low for 300
                       cycles and then random
backpressure           random back-pressure on both outputs, long stalls, status
                       requests while stalled
gapped                 feeder gaps with a throughput figure, heavy gaps, a late and
                       gapped direction stream, and 1,000-cycle feeder gaps inside
                       planes and at brick changes in both passes (starved part)
reset                  reset in mid-traffic with every ``tvalid`` high, a transfer at
                       the first cycle after reset, reset in mid restriction and in
                       the last plane of a restriction brick
config                 configuration changes between back-to-back bricks, packets
                       inside bricks, packets that replace one another
malformed              unknown tags, rejected depths, framing errors on both
                       streams, every status field
saturation             rounding ties in both directions and both limits at every
                       rounding and saturating step
mixed                  random bricks, configurations, gaps and back-pressure
packets                configuration packets before the first record after power-up
                       and reset, two packets ahead of one brick, the queue of two
                       filled with a status request behind the waiting packet
credits                a status beat waiting at a brick change with the update FIFO
                       full, released one to three beats at a time, then random
                       back-pressure with frequent status requests
=====================  ===============================================================

All twelve runs take about 1 s of simulation in Verilator (18 s with the
build, in ``signoff`` bench). Line coverage is 100% (477 of 477) and branch
coverage 100% (177 of 177) in ``signoff`` coverage, which runs in CI.

Mutants
-------

``signoff`` draws mutants of the RTL and runs the bench on each. In the
default draw 29 of 30 are caught over all modules and 20 of 20 in control
logic. The one survivor holds the partial-sum write enable of the
restriction unit high on a coarse point's last contribution, so the last
plane of a restriction brick writes the finished sum back into the word it
read. No port sequence can show it, and the reason is checked by the bench
on every run.

Fine plane ``z`` of a restriction brick reads the partial-sum SRAM for bit 1
of ``z`` and writes the other SRAM at odd ``z``, or the same one at even
``z``. Plane 1 reads nothing, and every plane visits all 64 coarse points. A
read at plane ``z`` therefore always finds the word that plane ``z-1`` of the
same brick wrote. For example, the SRAM for odd coarse planes is written by
plane 1 and first read by plane 2, and the one for even coarse planes is
written by plane 3 and first read by plane 4. The depth is even, so the last
plane ``D-2`` is even and only reads. The word it leaves, which we call
closed, is written again by a later brick before any read. A reset starts
the next brick at plane 1, and the SRAMs are not reset, so the same holds
across a reset.

The bench model walks this schedule for every restriction brick in lane
order, with the SRAM words kept over resets. It fails the run when a read
finds a word that plane ``z-1`` of its own brick did not write, or a closed
word. A brick that a reset cuts short is walked in full, which can only
close more words. Each run prints its counts:

=============  ==================  =============  ==============
Run            Restriction bricks  Words closed   Written again
=============  ==================  =============  ==============
restriction    3                   192            128
backpressure   4                   256            128
gapped         5                   320            256
reset          3                   192            128
config         3                   192            64
saturation     1                   64             0
mixed          1                   64             0
packets        12                  768            640
credits        7                   448            384
=============  ==================  =============  ==============

The workload, operators and malformed runs have no restriction brick. We
saw the check fail with a schedule whose odd planes wrote the SRAM they had
read: nine runs failed, and the restriction run reported plane 2 of its
third brick reading words closed by plane 2 of the second.

The bench cannot see the SRAM pins, since a bench must not reach inside the
design, so the check holds the schedule of the specification (section
Operation, Restriction) and not the RTL's own accesses. A probe bound into
the restriction unit in a separate build, which is not kept in the
repository, watched the SRAM ports over the
same twelve runs. It counted the words closed and written again as in the
table, except in the reset run, where the RTL closed 76 words and wrote 12
of them again because two bricks were cut short. It found no read of a
closed word, both on the RTL and with the survivor in place (packets run:
768 words closed, all 768 written by the survivor, 640 written again, none
read). A read of a stale word would also show as a wrong coarse beat, which
the scoreboard compares bit for bit.

Release 1.1.1: the status beat's slot
-------------------------------------

Release 1.1.1's bench change is a patch in ``eco/status/`` on the release
1.1 bench, applied with the RTL patch to a copy under
``build/smg_tile_status/src/``. Its workload run sends a status request
every 200 to 400 record beats of both bricks (53 with seed 1) while
``m_upd_tready`` stays high, so its figure ``dir_to_update_max_cycles``,
which feeds the specification's goal of 15 cycles, covers status beats
among the update beats. The run fails when the figure is above 15, or when
fewer than 100 of the measured update beats had a status beat sent between
their direction beat and them (233 with seed 1).

=======================  ==================================  ===============================
RTL                      ``dir_to_update_max_cycles``        workload run
=======================  ==================================  ===============================
release 1.1 (``rtl/``)   16                                  fails: "16 cycles from a
                                                             direction beat to its update,
                                                             above 15"
release 1.1.1 (patched)  15                                  passes, 703 updates per
                                                             thousand cycles
=======================  ==================================  ===============================

The check of the status beat's place follows the interface document (section
"Where requests meet"): an update beat first driven on ``m_upd`` at the edge
after the request's may go ahead of the status beat, and none driven later.
The release 1.1 bench let only the beat already on the port at the request's
edge go first, and failed four runs on the mended RTL (backpressure,
credits, malformed and reset). Two faults planted by hand in copies of the
patched RTL were caught by the patched check: update beats always ahead of
the status beat, and the status beat a cycle late. Neither is kept as a
test. ``signoff`` on the patched sources passes every run, with coverage of
477 of 477 lines and 177 of 177 branches, and 29 of 30 mutants caught over
all modules and 20 of 20 in control logic, with the same survivor as
release 1.1.

Release 1.2: clipped points
---------------------------

This section describes release 1.2's bench as it stands at commit 364029a,
where it runs (specification, section "Release 1.2: clipped points").
Release 1.2's bench and model are patches in ``eco/saturation/`` on the
release 1.1 files, applied to a copy under ``build/smg_tile_sat/src/``. The model marks
each interior point whose computation changed an argument in any ``sat()``
(restriction bricks stop at ``r``) and counts the marked points, stopping at
255. Its tests cover each kind of clip alone, a point where four steps clip
and counts once, nothing counted after ``r`` in a restriction brick,
boundary points, and the stop at 255.

The bench checks bits 79:72 of every status beat in every run, and bits
95:80 as zero. In smoothing bricks the check is exact, from the rule of the
interface document on the direction beats' edges. In restriction bricks the
ports bound the count only (interface document, "Clipped points"), so the
bench checks it between those bounds, exactly wherever the bounds agree,
and always exactly on a request sent with the lane idle. The run names and
their plusargs are those of release 1.1. Three runs were extended:

==========  =======================================================================
Run         Added for release 1.2
==========  =======================================================================
saturation  bricks with few clipped points in both passes, with requests inside
            them, then an extreme brick that takes the count past 255. The run
            fails unless it sees a count between 1 and 254, one past 255 clipped
            points, and one where counting points and counting clipping steps
            differ. Planted points where only ``d'`` clips.
reset       a request before the mid-traffic reset and one early in the brick
            after it. The run fails unless the count reads zero after the reset
            and then counts again.
restriction two bricks with few clipped points, five more requests and a request
            with the lane idle. The run fails unless a restriction count below 255
            is checked exactly.
==========  =======================================================================

Status beats checked on the patched RTL:

============  =====  ==============
Run           Exact  Within bounds
============  =====  ==============
credits       84     0
saturation    22     0
malformed     12     0
backpressure  7      1
reset         5      0
config        4      0
restriction   4      2
mixed         2      0
packets       2      0
gapped        1      0
============  =====  ==============

The workload and operators runs send no status request. The twelve runs
take about 2 s of simulation. ``signoff`` on the patched sources gives
coverage of 489 of 489 lines and 179 of 179 branches, and 29 of 30 mutants
caught over all modules and 20 of 20 in control logic, with the same
survivor as release 1.1. Twelve faults planted by hand in the new RTL were
each caught by the bench: a count that wraps past 255, a count without
reset, the restriction count dropped, the count taken a cycle early, and
each clip flag removed in turn. None of them is kept as a test. Two
readings of the interface were chosen where it leaves room, and a correct
RTL passes under either: a coarse beat counts as sent only if it was
transferred before the request's edge, and a direction beat taken for a
later brick shows that every earlier brick has left the lane.

Own checks
----------

=====================================  =============================================  ===========================================
Check                                  What it holds                                  Planted fault it catches
=====================================  =============================================  ===========================================
``model/test_model.py``                the model against hand-worked numbers          ties rounded up instead of to even
``scripts/xcheck.sh``                  no control output unknown after reset          update valid without its reset
                                       (four-state Icarus)
``scripts/check_floorplan.tcl``        utilization, orientations, keep-outs, fences,  a partial-sum SRAM mirrored; the update
                                       the update store's regions, the partial-sum    store regions and the partial-sum SRAMs'
                                       SRAMs beside the ``m_res`` pins, pin sides,    place were also seen to fail once, on
                                       ring order, layers, scan chains                release 1.0's floorplan
``scripts/check_targets.tcl``          aspect, SLVT share, register-file banks and    a bank flip-flop moved out of its fence
                                       ring stages in their fences, ring strips on
                                       their edges, no multicycle path
``scripts/scan_shift.sh``              every chain shifts with its length and         two SI nets swapped in chain 5
                                       inversion, on the final netlist
``scripts/check_m4_spacing.py``        M4 horizontal spacing of at least 40 nm        two M4 wires 24 nm apart; a wire 24 nm
                                       (the deck's M4.S.2) over the whole die, on     from a 24 nm pin square; also seen to
                                       the M4 wires and pin shapes of the final GDS   fail on two stubs of the second release
                                       together; pairs between two shapes of one      1.1 run's GDS
                                       SRAM abstract, inside its outline, are
                                       counted apart
=====================================  =============================================  ===========================================

The M4 spacing check stands in for ``signoff``'s DRC rule M4.S.2, whose
windows draw the SRAM abstracts' own pins and supply stripes on the M4
drawing layer, 24 nm apart in the kit's abstract (run record "Release 1.1,
third attempt at the open rows"). That row stays open in
``signoff/pending`` with a reason that starts with ``tool:``. The GDS keeps
each SRAM as its abstract, whose pins and stripes, like the block's own
pins, are on the M4 pin datatype (40/251), so the check reads that layer
with the drawing layer (40/0). The only pairs that it leaves out are those
whose two edges both lie on one SRAM abstract's shapes, inside its
outline.

The first two planted faults are ``[[fault]]`` entries of the sign-off
configuration. The floorplan fault runs in CI, and the others with
``make signoff``.

What is not covered yet: capture mode of the scan chains (only shift is
simulated). Gate-level simulation, equivalence and timing in both modes are
``signoff`` checks, and their results are in the run record "First full
pass to GDS".
