Design review
=============

The plan was reviewed against the customer's requirements before any design
work, by working concrete cases through it. Each row below is a fault that
was shown with a failing case, the fix that the plan now carries, and the
test or run that covers it. Row 4 is met in the restriction accumulator in a
way that differs from the reviewed plan: the last contribution to a coarse
point goes straight to the FIFO instead of a drain pass, so the condition on
undrained SRAM planes is never needed. That change was reviewed on its own
in the same way, and rows 11 and 12 come from it. Row 13 comes from the
testbench's gapped run. Rows 14 to 16 come from a second reading of the plan,
and each was run against the RTL as it stood, which already handled it. Row
17 comes from a probe of the bench. Rows 18 to 21 come from a review of
release 1.1's floorplan, clock tree and power grid made in the same way,
from the requirements, the specification and the interface document alone,
without the flow's scripts or run records. Each was then checked against
the reports of the sixth release 1.1 run and of its rebuild on a new
machine, which gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - high
     - At W = 8 the fourth buffer filled at one beat every two cycles. Row 31
       of plane z+2 was written in cycles 248 to 254 while the z+1 bank
       reloaded rows 0 to 2 from the same single-port pair, and one earlier
       16-cycle feeder gap left 10 free cycles for 12 reads, so every plane
       change lost at least 2 cycles (180/258 = 0.698 updates per cycle).
     - Rows are released as the last bank loads them, the input writes
       released rows at up to one beat a cycle, and a load wins a conflict on
       a buffer.
     - Bench run with random gaps of up to 16 cycles on ``s_plane``, checked
       against the reference, with its own throughput figure.
   * - 2
     - medium
     - A read port that returned the entry holding x returned entry 0 at
       x = 0 and x = 1, so at odd x the point x+1 was missing. Half the
       points lost their +x face, and the 27-point operator lost 9
       neighbours.
     - Each port reads the entry holding x+1, entry ceil(x/2), and the lane
       keeps the last two distinct entries of each row.
     - Every bench run compares each update with the reference, on data that
       is not symmetric in x, for both operators.
   * - 3
     - medium
     - A point started at cycle t with ``s_dir_tvalid`` raised only at t+6
       reached L6 before its direction beat, and the lane cannot stall.
     - A direction beat is taken into the direction register in the cycle
       before the first point of its pair starts, and a point starts only
       when the register holds its beat. The latency becomes 13 or 14
       cycles.
     - Bench run with a late and gapped direction stream, checked against the
       reference, and the latency figure of the workload run.
   * - 4
     - high
     - In a restriction pass with ``m_res_tready`` low for 300 cycles nothing
       stopped the lane. Coarse values were lost in the output path, and the
       sums of coarse plane k+2 were written into the SRAM that still held
       plane k.
     - A point starts only when the coarse FIFO has room for every coarse
       beat in flight. The last contribution to a coarse point goes straight
       to the FIFO and the first overwrites, so an SRAM never holds a
       finished plane.
     - Bench run of a restriction pass with ``m_res_tready`` low for 300
       cycles and then random, checked against the reference.
   * - 5
     - medium
     - With ``rst_n`` sampled low at edge 0 the unit was reset at edge 2, but
       ``s_plane_tready`` stayed high through cycle 1, so a beat accepted at
       edge 2 was lost.
     - Every ``tready`` is cleared by the first reset stage, a cycle before
       its unit, and set only after the unit leaves reset.
     - Bench run with reset in mid-traffic and every ``tvalid`` held high,
       a check that no transfer happens while the logic behind the port is in
       reset, and an access in the first cycle after reset ends.
   * - 6
     - high
     - The plane stream runs up to two planes ahead of the lane. A
       configuration packet after brick A took effect while the lane was
       still on plane D-2 of A, and a switch to restriction left 90 direction
       beats untaken and every later beat a plane out of step.
     - Configuration goes into a shadow set marked with its brick and is
       copied to the active set when the first point of that brick starts.
     - Bench run of back-to-back bricks that change operator, pass and
       scalars, each brick checked against the reference.
   * - 7
     - medium
     - Configuration registers with a synchronous reset sat behind a clock
       gate enabled only by a packet write, so reset never reached them and
       the pass select stayed unknown (or kept restriction after a reset in
       mid-pass).
     - No flip-flop with a reset sits behind a gate whose enable can be low
       during reset: the group is ungated, or the reset is ORed into the
       enable.
     - Four-state Icarus simulation in which no control output is unknown
       after reset, and a bench run with reset in mid restriction pass
       followed by a smoothing brick.
   * - 8
     - medium
     - Each brick change cost about two planes of lane time, so 64-plane
       bricks gave 0.68 updates per cycle, and a steady-state-only window
       would not have shown it.
     - The first and last plane of a brick take no lane time, the next brick
       fills behind the old one's loads, and throughput is measured over two
       back-to-back 64-plane bricks.
     - The workload run's figure ``updates_per_kcycle``, held to at least 700
       by the specification's goal.
   * - 9
     - medium
     - Nine multipliers of 13x25, 12x24 and 16x24 bits come to about 11,300
       cells, the update FIFO needs at least 7 entries of 98 bits, and the
       SRAM-input and scan hold buffers alone need about 5,500 cells, so the
       46,000-cell estimate and the 111 x 178 um outline were low.
     - The estimate is about 53,000 cells and the starting outline about
       115 x 185 um, set from the first synthesis and placement.
     - First synthesis and placement counts in the run records, with the
       brick width chosen from them, and the outline derived in the
       specification from the measured area.
   * - 10
     - medium
     - The 12 um channel between the SRAM columns was to hold the
       plane-buffer logic (about 435 um2) and about 2,800 hold buffers (about
       205 um2), 61% full before routing growth, under 380 vertical wires and
       1,104 SRAM pins.
     - The channel holds only SRAM input drivers and hold buffers. The 4:1
       selects and plane-buffer registers sit east of the east SRAM column,
       and the read bits cross it on M6.
     - Trial placement density in the channel and the global-route
       congestion map around the SRAM block, in a run record.
   * - 11
     - high
     - Coarse plane 0 has fine plane 1 as both its first and its last
       contribution. Read as a last contribution, it added the previous
       brick's leftover partial sum (0.75 in a case of two back-to-back
       restriction bricks with r = 1.0) to every coarse point of plane 0.
     - Plane 0's single contribution goes straight to the FIFO with neither a
       read nor a write.
     - Bench run of back-to-back restriction bricks with different data,
       checked against the reference, and the first brick after reset.
   * - 12
     - low
     - A stall rule read as "room for every beat in flight" let a point start
       when the one free FIFO entry was already reserved, so two beats met
       one entry and one was lost.
     - Beats reserved at issue and not yet sent, this point's own included,
       must stay below the FIFO depth plus the output register.
     - Bench run of a restriction pass with ``m_res_tready`` low for 300
       cycles and then random, stalls inside plane D-2 included.
   * - 13
     - medium
     - The bench's gapped run, with a 5% chance after each record beat of a
       gap of 1 to 16 cycles, each length equally likely (the stream still
       averages 0.70 beats a cycle, above the 0.5 that the lane needs), runs
       a 16-plane brick below 700 updates per thousand cycles (figures in the
       specification, section Plane buffers). Once the stream is 1.5 planes ahead,
       the next plane fills the buffer that the z-1 bank is still loading,
       whose rows are released at the lane's own rate, and loads take half
       of that buffer's cycles. The fill can then never regain the lead that
       a gap costs.
     - None yet. Rotating the bank roles would release each buffer a plane
       earlier and double the lead, at the cost of a 3:1 select on every
       read port. The limit on sustained gaps is stated in the specification.
     - The gapped run's figure ``gapped_updates_per_kcycle``, recorded in
       the run table.
   * - 14
     - high
     - A configuration packet enters the shadow set and the stream stalls
       until the brick's first point applies it, but that point needs planes
       0 to 2, which are behind the stall. Reading the stall as one on
       further packets still hangs with two packets ahead of one brick.
     - Packets wait in a queue of two and a later packet for a brick that has
       not started replaces the newest entry, so plane records are never
       stalled behind a packet. Only a packet for a third brick waits, at the
       head of the input buffer, and the older entry's planes are all ahead
       of it.
     - Bench run ``packets``: packets before the first record after power-up
       and after reset, two packets ahead of one brick, packets at every
       brick change, and two rounds in which the queue fills.
   * - 15
     - high
     - The issue conditions listed output room, the partial-sum SRAM and the
       direction beat, not the window rows. With the feeder silent for 1,000
       cycles after row 10 of plane z+1 and direction beats still offered,
       the lane would reach row 10 of plane z and use a stale row 11.
     - A point starts only when the rows of its window are loaded in all
       three banks, in both passes, and a direction beat is taken only in
       the cycle before its pair's first point starts.
     - Bench run ``gapped``, starved part: 1,000-cycle feeder gaps inside a
       plane, at plane starts, in the last rows and at brick changes, in
       both passes, with at least 700 cycles without output shown each time.
   * - 16
     - high
     - Status beats pass through the update FIFO. With the FIFO full of the
       old brick's updates and its status beat waiting, one read could free
       an entry that both the status beat and the next brick's point claim,
       and an update reaching L11 with the FIFO full would be lost.
     - Update credits stop one short of the FIFO depth plus the output
       register, so one entry is always left for the single status beat that
       can be pending.
     - Bench run ``credits``: six variants of releases of one to three beats
       at a brick change with the status beat waiting, then random
       back-pressure with about 78 status requests.
   * - 17
     - medium
     - With 6-plane bricks back to back and the input valid on every cycle,
       the lane waits at each brick change for the next brick's first planes
       (figures in the specification, section Throughput and latency). Writes
       get only the cycles that row loads leave, so the stream's lead of one
       and a half planes takes several planes to build.
     - None yet. The throughput target is met on 64-plane bricks (703), and
       the bubble is stated in the specification. Open.
     - A probe of the bench with short bricks (run record "Feeder gap and
       short brick probes"); no bench run holds it.
   * - 18
     - high
     - The plane stream's skid registers sit at both ends of the SRAM block,
       their gate is placed at their centre, on the block or its channel,
       and legalization moved the gate and its first buffer 23.5 um east
       after their branches were judged, which left skid registers 54.5 ps
       from the mean arrival against the bar of 47 ps.
     - Shown in the second release 1.1 run and fixed before the sixth: clock
       gates and our own clock buffers are kept off the SRAM block and its
       channel before any branch is judged, and the branch step runs again
       after the last legalization. The specification's text, which still
       described the second run, now gives both. The margin stays small.
     - ``signoff`` clocks on every ``make signoff``: port registers within
       42.6 ps of the mean at SS in the sixth release 1.1 run.
   * - 19
     - medium
     - ``clk`` (y 121.5 um), ``rst_n`` and 27 ``s_dir`` pins face the west
       SRAM column, so the clock port's net crosses 18 um of that column to
       its buffer, and the specification put that buffer on the west side of
       the channel, whose fence it described as taking only SRAM drivers and
       hold buffers.
     - The buffer stands in the channel fence by design, as the nearest rows
       to the pin, and the Floorplan section now says so. Moving the west
       pins off the SRAM column (all 131 ``s_plane`` pins south of the block,
       the other 94 north of it) would shorten that net and keep the skid
       registers together, but it changes the pin order that integration
       holds, so it is planned for a release that changes the outline's
       pins, not made here.
     - ``signoff`` clocks and slack on every ``make signoff`` (clock slew
       42.9 ps at TT, setup met, in the sixth release 1.1 run).
   * - 20
     - medium
     - The budget's 45 ps of OCV holds only for registers that share all but
       the last 30 ps of a 385 ps tree. Two registers whose clocks part at
       the root lose another 38 ps, which leaves 737 ps of logic, not 770.
       The hold paragraph gave a latency of 460 ps against the 385 ps mean.
     - The Timing budgets section now derives the logic from the shared
       part of the clock, 737 to 770 ps, and the hold paragraph gives the
       mean (385 ps) and the latest register's estimate (446 ps).
     - ``signoff`` slack with 5% OCV at every corner (setup +3.7 ps at SS in
       the sixth release 1.1 run).
   * - 21
     - medium
     - After the trial placement ``s_plane_tvalid`` reached the status logic
       with 11.6 ps of slack. A port register 15 ps early, which the tree
       stage leaves untreated, or 47 ps early, which the sign-off bar
       allows, would take that path 3 to 35 ps past the limit.
     - No failing case in the layout: on the rebuilt sixth release 1.1 run's
       final database with its extraction, the worst path from
       ``s_plane_tvalid`` (into the input buffer's clock gate) has 58.8 ps at
       SS, and the tightest input path of the block (``m_upd_tready`` into
       an update FIFO entry's clock gate) 6.1 ps. Registering
       ``s_plane_tvalid`` before the status logic would need an RTL change
       and a cycle of latency on the plane stream, so it is left for a
       release that changes the RTL. The Timing budgets section keeps the
       trial's figure as a trial's.
     - ``signoff`` slack on every ``make signoff`` (port budgets at every
       corner).
