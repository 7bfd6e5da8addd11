Feeder gap and short brick probes
=================================

Two probes of the release 1.1 bench on the RTL of ``rtl/``, built with
Verilator outside ``signoff``, give the figures that the specification
states for feeder gaps (section Plane buffers) and for short bricks
(section Throughput and latency). Neither probe is one of the bench's
runs.

Feeder gaps
-----------

The bench's gapped run (``+test=gapped``) sends one 16-plane smoothing
brick with a 5% chance after each record beat of a gap of 1 to 16 cycles,
each length equally likely (``1 + below(16)`` in the bench's feeder), and
prints ``gapped_updates_per_kcycle``. It was run with seeds 101 to 230, and
every run passed:

.. code-block:: text

   130 bricks: 614 to 664 updates per thousand cycles, mean 640.1
   means of ten bricks in a row: 635.1 to 645.0

The bench's own gapped run (seed 5) reads 645, one draw among these.

Short bricks
------------

A copy of the bench with two added tests printed the distance between
update beats more than 25 cycles apart, with the input valid on every
cycle and ``m_upd_tready`` high. Six 6-plane smoothing bricks back to back
gave five brick changes, and two 64-plane bricks one:

.. code-block:: text

   6-plane bricks:  PROBE gap 216 cycles at cycle 1531 (and at 2751, 3971, 5191, 6411)
   64-plane bricks: PROBE gap 36 cycles at cycle 16199

The 36 cycles at a change between long bricks are the 16-cycle bubble and
the boundary rows. Short bricks add about 180 cycles, the wait for the next
brick's first planes. The copy of the bench is not kept.
