# Ruyigi-SMG stencil smoother tile

`smg_tile` is one tile of a structured-grid multigrid solver, built as a flat
ASAP7 hard macro with one clock at 941 ps (1.0625 GHz). The host streams a
brick of the fine grid through it plane by plane. The tile slides a 3x3x3
window over the brick at one point per cycle and applies either a 7-point
variable-coefficient or a 27-point constant operator. A smoothing brick
sends the new solution and direction of a Jacobi-preconditioned Chebyshev
step east, and a restriction brick sends the residual restricted to the
coarse grid by full weighting. A 288-bit halo ring of the interconnect
passes north to south through two register stages.

<img src="doc/images/routed.png" width="260" alt="Routed smg_tile, metal M3 to M9: dense M5 over the SRAM block on the west, the two partial-sum SRAMs at the south-east, M8 and M9 power straps across the block, pins on all four edges">

The picture is the routed block of the sixth release 1.1 run (run record
"Release 1.1, sixth release run" in `runs/`), with metal from M3 up. The
M5 on the west runs over the SRAM block, where the ring's wires and the
SRAM pin connections cross; the partial-sum SRAMs stand at the south-east,
behind the coarse residual pins, and the update store along its pins north
of them. The M8 and M9 straps over the whole block are its power pins.

**Release 1.2 is not made yet: its ECO meets setup and hold at sign-off on
a development build, but release 1.1's setup margin shrinks from +3.7 to
+3.0 ps, which the ECO's own rule forbids, and no `make signoff` from a
clean checkout has covered it.** It adds a count of clipped points to the
status beat (bits 79:72) as a functional ECO on release 1.1's final
database: the RTL, model and bench changes are patches in `eco/`, and the
stages `sat-patch`, `sat-route` and `sat-repair` copy the new logic into
that database without moving or resizing a release cell. Its function
checks pass in CI (bench, 100% coverage, mutants). The ECO cones end on
release nets that carry the same values, found by simulating both netlists
and now proved pair by pair with ABC's `cec`: a sign-off try had failed
equivalence on four product range flags that the simulation alone had
matched, and the proof took 54 of 271 such pairs out of the match. The
patch adds 639 cells (37 registers) and removes 80. In the third ECO run
(run record "Release 1.2, third ECO run"), a sign-off run of
`signoff/smg_tile_sat.toml` on that build, outside `make signoff`, passed
equivalence, frozen (no release cell moved), LVS, gate simulation, power,
IR drop and the rest, left the DRC `tool:` row open with release 1.1's 28
markers, and read setup +3.0 ps at SS (release 1.1: +3.742) and hold
+11.6 ps at FF (+12.063). Its verdict line was `SIGNOFF FAIL smg_tile_sat
(not signed off): 28 passed; failed: slack, record; open: drc`: the slack
row failed only because its pending row for setup had nothing left under
it (the row is now removed), and the record check because
`runs/signoff.csv` has no row for the ECO until a run with `--record`
writes one. The 0.7 ps come from a new wire
beside a net of release 1.1's worst path (0.49 fF of coupling) and a
launch clock 0.2 ps later. The ECO's views and own checks have run once on
that build: the views read back, and the reset check, the scan shift
through all 16 chains (11,350 flops), M4 spacing, targets and floorplan
passed, each planted fault failing. Release 1.1 below is still the hand-off.

**Release 1.1 is made, and it is not signed off.** `make signoff` at ten
threads from a clean checkout of 59fb620 ran uninterrupted to GDS, views and
own checks in 1 h 36 min. Its sign-off gave:

```
SIGNOFF OPEN smg_tile (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, record
```

Setup, hold, slew, capacitance, clock slew, port skew, IR drop, routing,
LVS and the rest pass at every corner in both modes, and every own check
passed and failed on its planted fault. The one open row is the sign-off
tool's DRC row, and our own check stands in for it. `signoff run
signoff/smg_tile.toml --release` on the same build fails on that row alone
(28 passed; failed: drc), since the release bars allow nothing open.

| Row | Figure at sign-off (sixth release 1.1 run) | Cause |
|---|---|---|
| DRC, M4.S.2 (`tool:`) | 28 markers inside the top west SRAM's outline | `signoff` counts the kit SRAM abstract's pins, which our GDS draws from the abstract, as M4 metal, and the abstract puts each signal pin 24 nm from a supply stripe; no marker is on a routed wire, and `make m4-spacing` runs the rule over the whole die on our own layers and passes |

A rebuild of release 1.1 from a clean clone of its record commit (b421bff)
on a new machine, `make signoff THREADS=10`, gave the same figures to the
digit and the same verdict, now with 28 passed since the record check
passes too, and the DRC `tool:` row tried again with sign-off 1.6d gave
the same 28 markers. A second clean clone (of f011337, whose release flow
is unchanged) gave the same verdict and figures again at ten threads, with
every own check passing and failing on its fault.

The fifth release 1.1 run's setup and slew misses, both on one bank 0
select net that the hold stage's routing had made worse, closed in this
run at their second attempt: the stage `hold2` runs the hold stage's repair
once more after that routing, split the net's loads and brought setup at
SS from -11.4 to +3.7 ps. The margins are small (3.7 ps of setup, 1.7 ps
of slew at FF). Release 1.0 stays buildable from fcd1ab4 (tag `v1.0`).

## RTL freeze and outline

The RTL is frozen at commit 57b565c, the last commit that changed `rtl/`.
From then on an RTL change needs a reason from a report, a review or a
failing test. The outline was derived from the frozen netlist's 13,706 um2
of cells and macros at 52% utilization, with the height 1.6 times the width:

| | Size |
|---|---|
| die | 130.090 x 208.144 um, 27,077.5 um2 (height/width 1.600) |
| core | 127.926 x 205.740 um (2,369 sites by 762 rows), 26,319 um2, 52.1% at the floorplan |

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps, SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | worst setup slack +3.7 ps at SS after extraction; +160.9 ps at TT, +235.3 ps at FF | sixth release 1.1 run, sign-off |
| Hold | met at FF and SS, 8 ps uncertainty | met at SS, TT and FF in both modes (+23.8, +20.9, +12.1 ps) | sixth release 1.1 run, sign-off |
| Throughput | at least 0.70 interior updates per cycle | 703 per thousand cycles over two 64-plane bricks, on the RTL and on the final routed netlist | bench, workload run; sign-off gate simulation of the sixth release 1.1 run |
| Direction beat to update beat | at most 15 cycles | 14 | bench, workload run |
| Ring latency | exactly 2 cycles | 2 | bench, every run |
| Cells | about 50,000 placed (estimate) | 78,809 synthesized, 86,984 placed (clock tree, repair and hold buffers included) | sixth release 1.1 run, sign-off |
| Outline | 1.6 times taller than wide, 52% starting utilization | 130.090 x 208.144 um die (1.600), 52.1% at the floorplan, 59.0% at the end | sixth release 1.1 run, `scripts/check_floorplan.tcl` |
| SLVT share | at most 28% of cells | 0.9% (779 of 86,984 cells) | sixth release 1.1 run, `scripts/check_targets.tcl` |
| Static IR drop | within 3% per rail | 2.54% on VDD and on VSS, at 109.8 mW on the workload | sixth release 1.1 run, sign-off |
| Routing layers | M1 to M7 for signals | M2 to M7, no signal above M7 | sixth release 1.1 run, sign-off |
| Clock at the port registers | within 47 ps of the mean arrival (sign-off) | 42.6 ps at SS, 35.8 ps at TT, 34.0 ps at FF | sixth release 1.1 run, sign-off |
| Clock slew | at most 60 ps at TT (sign-off) | up to 42.9 ps | sixth release 1.1 run, sign-off |
| Signal slew and capacitance | 320 ps, 23.04 fF (sign-off) | no pin over; worst slew 316.7 ps at SS, 318.3 ps at FF | sixth release 1.1 run, sign-off |

Timing on paths through the SRAMs rests on the kit's typical-only,
abstract SRAM views (derated by 10% at every corner), so those figures are
estimates. Clock skew and insertion delay at the registers and at the port
registers are measured by `signoff`'s clocks check, and the clock-tree stage
writes the insertion delay of all registers, the port registers and the
SRAM clock pins (`build/smg_tile/cts/tree.txt` after the tree's own steps,
`tree_final.txt` at the stage's end), so no own script repeats them. In the
sixth release 1.1 run the tree stage read 368.8 / 405.4 / 457.3 ps (minimum,
median, maximum) at SS with the late derate and placement estimates after
its own steps, and 370.2 / 410.2 / 445.9 ps at the stage's end; sign-off's mean
arrival on the extracted final database is 385.2 ps at SS, 284.7 ps at TT
and 227.6 ps at FF.

The figures come from commit 59fb620 (sixth release 1.1 run, ten threads)
and the bench runs of the frozen RTL:

| Closed | Open |
|---|---|
| bench, 12 runs, and gate simulation of the synthesized and final netlists (`signoff` bench, gatesim) | 28 M4.S.2 markers of the SRAM abstract (`signoff` drc, a `tool:` row), with `make m4-spacing` in its place; the release bars fail on this row |
| coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20 caught, the survivor shown harmless by a bench check on every run | setup margin of 3.7 ps at SS and slew margin of 1.7 ps at FF, after one repair round on the last routing |
| equivalence of the final netlist with synthesis and with the RTL | clock insertion of about 385 ps at SS (sign-off's mean), against about 300 ps aimed at |
| setup, hold, slew, capacitance, clock slew and port skew at every corner (`signoff` slack, electrical, clocks) | the ECO's rebuffering stops on one lane driver (RSZ-0075), and it runs one round |
| static IR drop, 2.54% on each rail (`signoff` ir), and routing with no marker (`signoff` routing) | capture mode of the scan chains is not simulated; throughput of short bricks (design review, row 17) and under sustained feeder gaps (row 13) |
| structure, crossings, constraints, exceptions, corners, parasitics, placement, macros, power grid, LVS, power | from the review of release 1.1's floorplan (design review, rows 18 to 21): the west pins facing the SRAM column and an unregistered `s_plane_tvalid` into the status logic, both left for a release that changes pins or RTL; port skew margin 4.4 ps |
| no clock net and no ring wire routed over twice its pins' spanning tree, at global route and after each detailed routing | |
| four-state reset check, scan shift through all 16 chains, M4 spacing over the whole GDS, targets and floorplan checks on the final database, and the views' read-back, each also failing on its planted fault | |

## Use

The tools are those installed on the machine: Yosys with `read_slang`
(and its ABC, `yosys-abc`, which proves the ECO's match),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with numpy (for the ECO stages) and pytest
(`python3 -m pip install pytest`, as `.ci/run` does; `signoff`'s faults
check runs the model tests with it), and the
`signoff` command, which is the project's sign-off and is needed for every
check below. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make -j3 ci` | the test command: model tests, the four-state reset check, `signoff` on the sources (lock, design, bench, coverage, mutants), the same three on release 1.2's patched sources, the flow through global placement, `signoff --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement with repair, into `build/smg_tile/` |
| `make cts` | the clock tree, leaf buffers, the scan chains stitched again, hold and setup repair |
| `make route` | global routing, the clock and ring wire reports, repair on its parasitics, fill and detailed routing; `ROUTE_STOP_AT_GLOBAL=1` stops a trial at global route and judges it there |
| `make eco` | extraction, repair of setup, hold, slew and capacitance at SS, TT and FF, and incremental routing of the changed and detoured nets |
| `make hold` | extraction again; larger drivers, or a copy of the driver, on nets still over the slew or capacitance limit; the drivers on the worst setup paths sized up to a 20 ps margin; a delay cell in front of each endpoint still within 5 ps of a hold miss at SS, TT or FF; incremental routing of the changed nets, with the ECO's retry on DRT-1231 |
| `make hold2` | the same repair once more on the hold stage's database, after its own routing |
| `make finish` | stubs on unloaded macro pins in place of their routing obstructions, the final database, netlists, DEF, SPEF, GDS and the picture |
| `make m4-spacing` | M4 horizontal spacing over the whole final GDS, in place of `signoff`'s M4.S.2 (`make m4-spacing-fault` plants two wires 24 nm apart, where it must fail) |
| `make views` | the hand-off views in `build/smg_tile/views/` (GDS, abstract, Liberty, SPEF and SDC at SS, TT and FF, netlists) and their read-back |
| `make eco-sources` | release 1.2's sources: a copy of `rtl/`, `tb/`, `model/` and the test benches under `build/smg_tile_sat/src/` with the patches of `eco/` applied |
| `make sat-finish` | release 1.2's ECO on release 1.1's final database: synthesis of the patched RTL, the changed registers' cones, ended on release nets of equal values found by a simulation of both netlists (`flow/sat_match.py`, which needs Python's numpy) and proved pair by pair with ABC's `cec` (`flow/sat_prove.py`, `yosys-abc`), copied in and placed, new loads of release nets with under 20 ps of release slack behind a buffer (`sat-patch`), incremental routing (`sat-route`), repair of the new logic alone, with buffers between slowed release nets and their new loads (`sat-repair`) and the finish stage, into `build/smg_tile_sat/` |
| `make sat-views`, `make sat-checks` | the views of release 1.2 and our own checks on its database and patched RTL |
| `make signoff` | every stage from a clean checkout to GDS for release 1.1 and then release 1.2's ECO, the whole `signoff` run of both configurations in both modes beside the views and our own checks; 1 h 36 min on ten threads for release 1.1 alone in the sixth release 1.1 run, outside CI |

Each stage keeps a checkpoint and runs again only when the content of its
inputs changes. The default is eight threads (`THREADS=8`). Release 1.0
was run at twelve threads and release 1.1 at ten. The ECO stages of
release 1.2 always run at eight, whatever `THREADS` says, so that their
routing repeats. Through the clock tree
the result was the same at four, eight and twelve threads; the router gave
the same result again at the same thread count, and the ECO's second
routing try gave the same timing at eight and twelve. The sixth release
1.1 run gave the fifth's figures to the digit through the hold stage, at
ten threads on another machine.

## Releases

| Release | Flow commit | Tag | Verdict of its `make signoff` |
|---|---|---|---|
| 1.0 | 6761485 (record fcd1ab4) | `v1.0` | not signed off: setup, slew and clock slew open (sixth release run) |
| 1.1 | 59fb620 (record tagged) | `v1.1` | not signed off: SIGNOFF OPEN with the DRC `tool:` row alone open, and the release bars fail on that row (sixth release 1.1 run) |
| 1.2 | not made | | ECO stages and sign-off configuration `signoff/smg_tile_sat.toml` in place; on a development build the ECO meets setup (+3.0 ps at SS) and hold at sign-off with the DRC `tool:` row open, but release 1.1's margin of +3.7 ps shrinks (third ECO run); no `make signoff` from a clean checkout yet |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile, one module per file |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact Python reference model and its tests |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage |
| `scripts/` | our own checks: four-state reset check, floorplan check, targets check, scan shift simulation, M4 spacing over the GDS; the figures that judge a trial at global route |
| `tests/` | test inputs and planted faults of our own checks |
| `eco/` | release 1.2's changes to the RTL, model and bench as patches, and the design file of the patched sources |
| `signoff/` | sign-off configurations of releases 1.1 and 1.2, locked limits and open items |
| `doc/` | specification, interface, design review, verification |
| `runs/` | run table and run records |
