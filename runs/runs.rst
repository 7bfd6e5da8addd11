Runs
====

One row for each flow run that decided something. Slack is at the slow
corner unless the row says otherwise, and area is standard-cell area. The
bench's figures are in the second table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, W = 8
     - synthesis
     -
     -
     -
     -
     -
     - 10,349
     - First synthesis and the brick width
   * - first synthesis, W = 16
     - synthesis
     -
     -
     -
     -
     -
     - 13,838
     - First synthesis and the brick width
   * - trial placement
     - detailed placement
     - 0.1
     - 0.0
     - -9.8
     - estimate only
     -
     - 11,580 (82,033 cells; 14,937 with macros)
     - Trial placement at 941 ps
   * - first clock-tree trial
     - clock tree, failed in legalization
     - 0.0
     -
     - -63.3
     -
     -
     - +6.5% from 13,615 hold buffers
     - First clock-tree trial (failed)
   * - full pass, first database (commit 99b6bd7, side pins fixed)
     - detailed route, finish, full sign-off
     - -30.6 (sign-off)
     - -1,075 (sign-off)
     - -19.2 (SS), -14.0 (FF)
     - 0
     - 6 router markers, 48 deck markers
     - 12,286 (88,489 cells)
     - First full pass to GDS
   * - full pass, second database
     - detailed route, finish, full sign-off
     - -113.5 (sign-off)
     - -3,618 (sign-off)
     - -27.3 (SS), -14.9 (FF)
     - 0
     - 0 router markers, 52 deck markers
     - 12,438 (90,495 cells)
     - First full pass to GDS
   * - closure placement, first full pass flow
     - detailed placement
     - -94.3
     - -1,282
     - 11.3
     - estimate only
     -
     - 15,048 (design area)
     - Closure, placement
   * - closure placement, Booth, no product fences
     - detailed placement
     - 0.1
     - 0.0
     - 11.5
     - estimate only
     -
     - 15,278 (design area)
     - Closure, placement
   * - closure placement, Booth and product fences
     - detailed placement
     - 0.0
     - 0.0
     - 12.0
     - estimate only
     -
     - 15,172 (design area)
     - Closure, placement
   * - clock-tree trials v0 to v6
     - tree build only
     -
     -
     -
     -
     -
     -
     - Closure, clock tree
   * - closure ECO, first and second try (development run)
     - ECO stage, stopped in legalization, then in detailed routing
     - -159.6 before the ECO
     - -941.8 before the ECO
     - -8.4 before the ECO
     - 0
     -
     -
     - Closure, ECO stage: two stopped runs
   * - release run (commit 5888662, ECO and after)
     - detailed route, ECO, finish, full sign-off, views
     - -129.3 (sign-off)
     - -745.7 (sign-off)
     - +15.9 (SS), +8.4 (FF)
     - 0
     - 0 router markers, 24 deck markers
     - 12,539 (90,593 cells)
     - Closure, release run
   * - third attempts: tree stage with port-register moves (release placement, four threads)
     - clock tree
     - -14.8
     - -27.0
     - -23.8 (SS), -51.0 (FF)
     -
     -
     -
     - Closure, third attempts
   * - third attempts: ECO second round alone (release ECO database, six threads)
     - ECO stage, second round
     - -105.5
     - -348.9
     - +16.8 (SS), +13.8 (FF)
     - 0
     - 0 router markers
     -
     - Closure, third attempts
   * - second release run (commit 9ad8aef, then 55d2093 from the ECO stage)
     - detailed route, ECO, finish, full sign-off, views
     - -81.9 (sign-off)
     - -1,243 (sign-off)
     - +15.1 (SS), +6.8 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 12,543 (90,649 cells)
     - Closure, second release run
   * - fourth attempts: tree stage with port leaves (second release run's placement, eight threads)
     - clock tree
     - -26.0
     - -135.5
     - +17.2 (SS), -16.0 (FF)
     -
     -
     -
     - Closure, fourth attempts
   * - fourth attempts: ECO second round after a full global route (second release run's ECO database, four threads)
     - ECO stage, second round, stopped in setup repair (RSZ-0074)
     -
     -
     -
     -
     -
     -
     - Closure, fourth attempts
   * - third release run (commit dbf4d87, uninterrupted)
     - detailed route, ECO, finish, full sign-off, views
     - -72.5 (sign-off)
     - -596 (sign-off)
     - -5.1 (SS), -14.3 (FF), one endpoint
     - 0
     - 0 router markers, 0 deck markers
     - 12,563 (90,811 cells)
     - Closure, third release run
   * - third release run, continued with the hold stage (commit afd02bf)
     - hold stage, finish, full sign-off, views
     - -72.5 (sign-off)
     - -596 (sign-off)
     - +14.2 (SS), +6.7 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 12,563 (90,812 cells)
     - Closure, third release run
   * - fifth attempts: tree stage with the port buffer, copies of wide leaves and late gates (third release run's placement, six threads)
     - clock tree
     - -0.7
     - -1.4
     - +5.3 (SS), -32.2 (FF)
     -
     -
     -
     - Closure, fifth attempts
   * - fourth release run (commit fbe72d2)
     - detailed route; ECO stopped in its detailed routing (DRT-1231), no sign-off
     - -60.1 (extracted, before the ECO)
     - -923 (extracted, before the ECO)
     - +17.5 (SS), -9.8 (FF), before the ECO
     - 0
     - 0 router markers at the route stage
     -
     - Closure, fourth release run
   * - fifth release run (commit 6761485)
     - stopped in routing by a machine shutdown; no database kept
     -
     -
     -
     -
     -
     -
     - Closure, fifth release run and the DRT-1231 trace
   * - DRT-1231 trace, test C: the ECO's second try with the register moved a site (fourth release run's database, eight threads)
     - ECO stage, routed
     - -47.3 (ECO's extraction)
     - -92.0 (ECO's extraction)
     - +31.1 (SS), +11.2 (FF)
     -
     - 0 router violations
     -
     - Closure, fifth release run and the DRT-1231 trace
   * - sixth release run (commit 6761485, uninterrupted; release 1.0)
     - detailed route, ECO (second routing try), hold, finish, full sign-off, views
     - -47.3 (sign-off)
     - -91.6 (sign-off)
     - +31.1 (SS), +21.9 (TT), +11.2 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 12,543 (90,570 cells)
     - Closure, sixth release run (release 1.0)
   * - trial A: routability-driven global placement (sixth release run's power grid, six threads)
     - global route
     - -128.1
     - -22,567
     - +6.5 (FF)
     - 0
     -
     -
     - Closure, trials on the congestion at the lane's north-east
   * - trial B: the lane's alpha multiplier in a region south of the hot corner (six threads)
     - global route
     - -38.4
     - -723
     - +4.5 (FF)
     - 0
     -
     -
     - Closure, trials on the congestion at the lane's north-east

   * - release 1.1 baseline: release 1.0's flow to global route (this machine, eight and four threads)
     - global route
     - -28.2
     - -203
     - -16.5 (FF)
     - 0
     -
     -
     - Release 1.1, trials at global route on the east floorplan
   * - trial 1: register files at the coarse residual pins, update store by bit (five threads)
     - global route
     - -0.6
     - -0.6
     - +9.2 (FF)
     - 0
     -
     -
     - Release 1.1, trials at global route on the east floorplan
   * - trial 2: trial 1 with the stream pins regrouped round the SRAM block (five threads)
     - global route
     - -191.2
     - -24,721
     - -11.6 (FF)
     - 0
     -
     -
     - Release 1.1, trials at global route on the east floorplan
   * - trial 3: trial 1 with the plane stream's registers south of the SRAM block (six threads)
     - global route
     - -52.8
     - -664
     - +5.6 (FF)
     - 0
     -
     -
     - Release 1.1, trials at global route on the east floorplan
   * - trial 4: trial 1 with the skid registers south of the SRAM block (six threads)
     - clock tree; route stage stopped
     - -88.2
     - -3,039
     - -14.4 (FF)
     -
     -
     -
     - Release 1.1, trials at global route on the east floorplan

   * - first release 1.1 run (commit d444dda, uninterrupted)
     - detailed route, ECO, hold, finish, full sign-off, views
     - -18.1 (sign-off)
     - -41.0 (sign-off)
     - +23.2 (SS), +18.2 (TT), +6.0 (FF)
     - 0
     - 10 routing markers, 28 deck markers
     - 12,159 (86,828 cells)
     - Release 1.1 runs
   * - second release 1.1 run (commit 06154c3, uninterrupted)
     - detailed route, ECO, hold, finish, full sign-off, views
     - +8.6 (sign-off)
     - 0.0 (sign-off)
     - +24.9 (SS), +18.4 (TT), +5.4 (FF)
     - 0
     - 10 routing markers, 28 deck markers
     - 12,160 (86,829 cells)
     - Release 1.1 runs
   * - third release 1.1 run (commit d67e1ec; stopped in the tree stage)
     - clock tree
     -
     -
     -
     -
     -
     -
     - Release 1.1, third attempt at the open rows
   * - tree trials on the second run's placement (four variants of the branch step)
     - clock tree (killed before global route)
     -
     -
     -
     -
     -
     -
     - Release 1.1, third attempt at the open rows
   * - fourth release 1.1 run (commit 9251a58; stopped in the ECO)
     - global route, detailed route, ECO's routing (DRT-1231, retry failed)
     - -7.9 (global route)
     - -16.7 (global route)
     - +19.1 (SS, global route)
     - 0
     - 0 router violations after detailed routing
     -
     - Release 1.1, third attempt at the open rows
   * - fifth release 1.1 run (commit b9a8dd0, uninterrupted; release 1.1 candidate)
     - detailed route, ECO (two tries), hold, finish, full sign-off, views
     - -11.4 (sign-off)
     - -12.5 (sign-off)
     - +22.2 (SS), +20.9 (TT), +11.7 (FF)
     - 0
     - 0 routing markers, 28 deck markers (tool row)
     - 12,177 (86,983 cells)
     - Release 1.1, third attempt at the open rows
   * - trial of the stage hold2 on the fifth run's hold database (twelve threads)
     - second repair round and its routing
     - +3.7 (stage's extraction)
     - 0.0
     - +22.8 (SS), +11.6 (FF)
     - 0
     - 0 router violations
     -
     - Release 1.1, third attempt at the open rows
   * - sixth release 1.1 run (commit 59fb620, uninterrupted, ten threads; release 1.1)
     - detailed route, ECO (two tries), hold, hold2, finish, full sign-off, views; SIGNOFF OPEN on the DRC tool row
     - +3.7 (sign-off)
     - 0.0 (sign-off)
     - +23.8 (SS), +20.9 (TT), +12.1 (FF)
     - 0
     - 0 routing markers, 28 deck markers (tool row)
     - 12,178 (86,984 cells)
     - Release 1.1, sixth release run
   * - rebuild of release 1.1 (clean clone of b421bff, ten threads, new machine)
     - every stage, full sign-off, views and own checks; SIGNOFF OPEN on the DRC tool row
     - +3.7 (sign-off)
     - 0.0 (sign-off)
     - +12.1 (FF, sign-off)
     - 0
     - 0 routing markers, 28 deck markers (tool row)
     - 12,178 (86,984 cells)
     - Release 1.2, first ECO run
   * - release 1.2 ECO trial on the rebuild's placed database (four threads)
     - ECO patch (cones, placement, scan, global route)
     - not read (no clock tree)
     -
     -
     -
     -
     - 3,190 cells added, 104 removed
     - Release 1.2, first ECO run
   * - release 1.2 ECO trial on the rebuild's routed database, before the ECO and hold stages (four threads)
     - ECO patch; then the setup repair of new cells alone
     - -243.9 on residual_clipped (placement estimate), -21.1 after the repair
     -
     -
     -
     -
     - 3,190 cells added, then 83 repair buffers
     - Release 1.2, first ECO run
   * - first release 1.2 ECO run on release 1.1's final database (eight threads)
     - ECO patch with setup repair of new cells; detailed route stopped on DRT-1231 at three tries (a new release register each time), the fourth routed and its database was lost
     - -28.4 (placement estimate, whole block), -18.7 on residual_clipped
     -
     -
     -
     -
     - 3,283 cells added (93 repair buffers), 104 removed
     - Release 1.2, first ECO run
   * - first patch again, sweep in name order, three access misses routed again first (eight threads)
     - ECO patch, detailed route at the first try (0 violations), extraction; repair stopped before its routing
     - -100.2 (residual_clipped; release residual paths -15.0)
     - -247.5
     - +24.6 (SS), +5.8 (FF)
     - 0
     - 0 routing markers
     - 3,283 cells added, 104 removed
     - Release 1.2, second ECO run
   * - second ECO run: cones ended on release nets by the functional match (eight threads)
     - ECO patch, detailed route at the first try (0 violations), extraction; repair stopped on a script error
     - -82.7 (m_upd_tdata[72]; release residual paths -45.8)
     - -1,645.4
     - +21.7 (SS), +11.6 (FF)
     - 0
     - 0 routing markers
     - 369 cells added, 80 removed (frozen probe: 0 moved, 0 resized, 520 nets rerouted)
     - Release 1.2, second ECO run
   * - second ECO run, repair stage (13 buffers behind new loads of slowed release nets)
     - ECO repair, detailed route of 30 changed nets at the first try (0 violations), extraction
     - -45.6 (m_upd_tdata[79]; release m_upd_tlast -2.2)
     - -209.6
     - +21.7 (SS), +11.6 (FF)
     - 0
     - 0 routing markers
     - 382 cells added (13 repair buffers), 80 removed
     - Release 1.2, second ECO run
   * - rebuild of release 1.1 (clean clone of f011337, ten threads)
     - every stage, full sign-off, views and own checks; SIGNOFF OPEN on the DRC tool row
     - +3.7 (sign-off)
     - 0.0 (sign-off)
     - +12.1 (FF, sign-off)
     - 0
     - 0 routing markers, 28 deck markers (tool row)
     - 12,178 (86,984 cells)
     - Release 1.2, second ECO run
   * - third ECO run, patch A: private cones beside their registers, nearer buffered copies, residual test after a register (eight threads)
     - ECO patch, route at the first try (0 violations), repair, finish; sign-off try: SIGNOFF FAIL (equiv and rtl on four product range flags, slack, record)
     - -2.7 (release m_upd_tlast; +12.4 in the release); sign-off -0.7
     - -2.7
     - +24.7 (SS), +11.6 (FF)
     - 0
     - 0 routing markers, 28 deck markers (tool row)
     - 382 cells added, 80 removed
     - Release 1.2, third ECO run
   * - third ECO run, patch A repaired again with the buffer on the buffered copy with the most slack
     - ECO repair, routing of the changed nets at the first try
     - +2.7 (release current_entry[44] and m_upd_tlast)
     - 0.0
     - +24.7 (SS), +11.6 (FF)
     - 0
     - 0 routing markers
     - 382 cells added, 80 removed
     - Release 1.2, third ECO run
   * - third ECO run, patch C: match proved with ABC, release nets under 20 ps kept free of new loads before routing
     - ECO patch, route at the first try (0 violations), repair, finish; sign-off try: equiv passes, setup met, DRC tool row open
     - +3.0 (release current_entry[44], +3.7 in the release); sign-off +3.0
     - 0.0
     - +24.6 (SS), +11.6 (FF); sign-off +11.6 (FF)
     - 0
     - 0 routing markers, 28 deck markers (tool row)
     - 639 cells added of the patch, 80 removed
     - Release 1.2, third ECO run
   * - release 1.1.1 ECO, development build (release 1.1 at ten threads, ECO at eight)
     - ECO patch (one gate input moved), route at the first try (0 violations), finish; sign-off try: 29 passed, record failed before its first row, DRC tool row open
     - +3.7 (release current_entry[44]); sign-off +3.742
     - 0.0
     - +23.8 (SS), +12.063 (FF, sign-off)
     - 0
     - 0 routing markers, 28 deck markers (tool row)
     - 12,178 (0 cells added, 13 nets rerouted)
     - Release 1.1.1, the status beat's ECO
   * - release 1.1.1, make signoff from a clean clone of 8974ec4 (release 1.1 at ten threads, ECO at eight)
     - every stage of both releases, full sign-off of both, views and own checks; SIGNOFF OPEN on the DRC tool row for both
     - +3.742 (sign-off, both)
     - 0.0
     - +23.8 (SS), +12.063 (FF, sign-off)
     - 0
     - 0 routing markers, 28 deck markers (tool row)
     - 12,178 (0 cells added, 13 nets rerouted)
     - Release 1.1.1, the status beat's ECO

.. list-table::
   :header-rows: 1

   * - Bench run
     - Figure
     - Value
     - Limit
   * - workload (two 64-plane bricks)
     - updates_per_kcycle
     - 703
     - at least 700
   * - workload on the final routed netlist (sixth release 1.1 run, gate simulation)
     - updates_per_kcycle
     - 703
     - at least 700
   * - workload, release 1.1 bench (no status request while measuring)
     - dir_to_update_max_cycles
     - 14
     - at most 15
   * - workload, release 1.1.1 bench (53 status requests), on release 1.1's RTL
     - dir_to_update_max_cycles
     - 16 (run fails)
     - at most 15
   * - workload, release 1.1.1 bench, on release 1.1.1's RTL
     - dir_to_update_max_cycles
     - 15
     - at most 15
   * - workload
     - ring_latency_cycles
     - 2
     - exactly 2
   * - gapped (16-plane brick, 5% chance of a gap of 1 to 16 cycles), seed 5
     - gapped_updates_per_kcycle
     - 645
     - none; see the design review
   * - gapped, seeds 101 to 230 (probe)
     - gapped_updates_per_kcycle
     - 614 to 664, mean 640
     - none; run record "Feeder gap and short brick probes"
