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

The picture is the routed block of release 1.1.1 from the `make signoff`
of the run record "Release 1.1.1, the status beat's ECO" in `runs/`,
with metal from M3 up; it is release 1.1's layout with 13 nets routed
again. The M5 on the west runs over the SRAM block, where the ring's wires
and the SRAM pin connections cross; the partial-sum SRAMs stand at the
south-east, behind the coarse residual pins, and the update store along its
pins north of them. The M8 and M9 straps over the whole block are its power
pins.

**Release 1.1.1 is the hand-off, and it is not signed off.** It is release
1.1 with the status beat's mend: a status request now costs `m_upd` the
status beat's own slot and no more, so an update beat leaves at most 15
cycles after its direction beat while status requests flow (16 in release
1.1). The RTL and bench changes are patches in `eco/status/`, and the ECO
on release 1.1's final database moves one gate input from `status_wait` to
`status_valid` and routes its two nets again, with the nets of three
registers whose pin access the router redoes (13 nets in all), and no cell
added, removed, moved or resized. `make signoff THREADS=10 STATUS_SIGNOFF_FLAGS=--record`
from a clean clone of 8974ec4 ran uninterrupted through both releases'
stages, sign-off runs, views and own checks in 2 h 34 min, and gave for
the ECO's configuration `signoff/smg_tile_status.toml`:

```
SIGNOFF OPEN smg_tile_status (not signed off): 28 passed; open: drc; not applicable: lock, antenna, rebuilt, levels, record
```

Everything passes but the DRC row, which is the sign-off tool's (below),
and our own checks pass and fail on their planted faults. Setup at SS is
release 1.1's +3.742 ps on the same path, hold +12.063 ps at FF, and the
bench's workload run, which now sends 53 status requests while it
measures, reads 15 cycles from a direction beat to its update beat. Run on
release 1.1's RTL, the same run reads 16 and fails. The M4 spacing check
that stands in for the DRC row now reads the pin shapes with the wires; it
finds no routed wire within 40 nm of a pin in either release, so no wire
needed repair.

| Row | Figure at sign-off | Cause |
|---|---|---|
| DRC, M4.S.2 (`tool:`), in both configurations | 28 markers inside the top west SRAM's outline | `signoff` draws the kit SRAM abstract's pins and supply stripes, which our GDS keeps from the abstract, as M4 metal, and the abstract puts each signal pin 24 nm from a supply stripe; `make m4-spacing` (and `make status-checks`) runs the rule over the whole die on the M4 wires and pin shapes together and finds 272 such pairs, all between two shapes of one SRAM abstract, and none beside a routed wire |

`signoff run signoff/smg_tile_status.toml --release` fails on that row
alone, since the release bars allow nothing open (`SIGNOFF FAIL
smg_tile_status (not signed off): 29 passed; failed: drc`, on the clean
clone's build).

Release 1.1 (`signoff/smg_tile.toml`, the ECO's start) gives its own
figures and verdict again in the same run, SIGNOFF OPEN with the DRC
`tool:` row alone open. Its bench sends no status request while it
measures, so its goal of 15 cycles reads 14 there, while the case above
gives 16; release 1.1 is superseded by release 1.1.1 on this point.

**Release 1.2 is not made.** The count of clipped points in bits 79:72 of
the status beat was designed as an ECO on release 1.1 and is deferred. Its
patches (`eco/saturation/`), stages (`flow/sat_*`), sign-off configuration
(`eco/saturation/smg_tile_sat.toml`) and faults (`tests/faults/sat_*`) stay
in the tree outside the build and CI, and run by `make signoff` at commit
364029a, where its third ECO run left release 1.1's setup margin at +3.0
instead of +3.7 ps (run record "Release 1.2, third ECO run").

## RTL freeze and outline

The RTL is frozen at commit 57b565c, the last commit that changed `rtl/`.
From then on an RTL change needs a reason from a report, a review or a
failing test, and it is made as a patch in `eco/` on a copy, since `rtl/`
stays locked (release 1.1.1's mend is `eco/status/rtl.patch`). The outline was derived from the frozen netlist's 13,706 um2
of cells and macros at 52% utilization, with the height 1.6 times the width:

| | Size |
|---|---|
| die | 130.090 x 208.144 um, 27,077.5 um2 (height/width 1.600) |
| core | 127.926 x 205.740 um (2,369 sites by 762 rows), 26,319 um2, 52.1% at the floorplan |

## Targets and results

The figures are release 1.1.1's, from the sign-off of its `make signoff`
(run record "Release 1.1.1, the status beat's ECO"), and the bench runs of
its patched sources.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps, SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | worst setup slack +3.7 ps at SS after extraction; +158.9 ps at TT, +235.3 ps at FF | release 1.1.1, sign-off |
| Hold | met at FF and SS, 8 ps uncertainty | met at SS, TT and FF in both modes (+23.8, +20.9, +12.1 ps) | release 1.1.1, sign-off |
| Throughput | at least 0.70 interior updates per cycle | 703 per thousand cycles over two 64-plane bricks with status requests, on the RTL and on the final routed netlist | bench, workload run; release 1.1.1, sign-off gate simulation |
| Direction beat to update beat | at most 15 cycles | 15, with 53 status requests among the update beats (release 1.1's RTL: 16) | bench, workload run of release 1.1.1 |
| Ring latency | exactly 2 cycles | 2 | bench, every run |
| Cells | about 50,000 placed (estimate) | 78,804 synthesized from the patched RTL, 86,984 placed (clock tree, repair and hold buffers included) | release 1.1.1, sign-off |
| Outline | 1.6 times taller than wide, 52% starting utilization | 130.090 x 208.144 um die (1.600), 52.1% at the floorplan, 59.0% at the end | release 1.1.1, `scripts/check_floorplan.tcl` |
| SLVT share | at most 28% of cells | 0.9% (779 of 86,984 cells) | release 1.1.1, `scripts/check_targets.tcl` |
| Static IR drop | within 3% per rail | 2.54% on VDD and on VSS, at 109.8 mW on the workload | release 1.1.1, sign-off |
| Routing layers | M1 to M7 for signals | M2 to M7, no signal above M7 | release 1.1.1, sign-off |
| Clock at the port registers | within 47 ps of the mean arrival (sign-off) | 42.6 ps at SS, 35.8 ps at TT, 34.0 ps at FF | release 1.1.1, sign-off |
| Clock slew | at most 60 ps at TT (sign-off) | up to 42.9 ps | release 1.1.1, sign-off |
| Signal slew and capacitance | 320 ps, 23.04 fF (sign-off) | no pin over; worst slew 316.7 ps at SS, 318.3 ps at FF | release 1.1.1, sign-off |

Timing on paths through the SRAMs rests on the kit's typical-only,
abstract SRAM views (derated by 10% at every corner), so those figures are
estimates. Clock skew and insertion delay at the registers and at the port
registers are measured by `signoff`'s clocks check, and the clock-tree stage
writes the insertion delay of all registers, the port registers and the
SRAM clock pins (`build/smg_tile/cts/tree.txt` after the tree's own steps,
`tree_final.txt` at the stage's end), so no own script repeats them. The
ECO keeps release 1.1's tree. In the sixth release 1.1 run the tree stage read 368.8 / 405.4 / 457.3 ps (minimum,
median, maximum) at SS with the late derate and placement estimates after
its own steps, and 370.2 / 410.2 / 445.9 ps at the stage's end; sign-off's mean
arrival on the extracted final database is 385.2 ps at SS, 284.7 ps at TT
and 227.6 ps at FF.

What is closed and open in release 1.1.1 (its configuration's sign-off,
the bench runs of its patched sources and our own checks):

| Closed | Open |
|---|---|
| bench, 12 runs, and gate simulation of the synthesized and final netlists (`signoff` bench, gatesim); the workload run with status requests among the update beats | 28 M4.S.2 markers of the SRAM abstract (`signoff` drc, a `tool:` row), with our M4 spacing check over wires and pins in its place; the release bars fail on this row |
| coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20 caught, the survivor shown harmless by a bench check on every run | setup margin of 3.7 ps at SS and slew margin of 1.7 ps at FF, after one repair round on the last routing |
| equivalence of the ECO's final netlist with the patched RTL's netlist and with the patched RTL; frozen ports, pins, pin order, outline, placement and clock tree | clock insertion of about 385 ps at SS (sign-off's mean), against about 300 ps aimed at |
| setup, hold, slew, capacitance, clock slew and port skew at every corner (`signoff` slack, electrical, clocks) | the ECO's rebuffering stops on one lane driver (RSZ-0075), and it runs one round |
| static IR drop, 2.54% on each rail (`signoff` ir), and routing with no marker (`signoff` routing) | capture mode of the scan chains is not simulated; throughput of short bricks (design review, row 17) and under sustained feeder gaps (row 13) |
| structure, crossings, constraints, exceptions, corners, parasitics, placement, macros, power grid, LVS, power | from the review of release 1.1's floorplan (design review, rows 18 to 21): the west pins facing the SRAM column and an unregistered `s_plane_tvalid` into the status logic, both left for a release that changes pins or RTL; port skew margin 4.4 ps |
| no clock net and no ring wire routed over twice its pins' spanning tree, at global route and after each detailed routing | |
| four-state reset check, scan shift through all 16 chains, M4 spacing over the whole GDS on wires and pin shapes, targets and floorplan checks on the final database, and the views' read-back, each also failing on its planted fault | |

## Use

The tools are those installed on the machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest
(`python3 -m pip install pytest`, as `.ci/run` does; `signoff`'s faults
check runs the model tests with it), and the
`signoff` command, which is the project's sign-off and is needed for every
check below. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make -j3 ci` | the test command: model tests, the four-state reset check, `signoff` on the sources (lock, design, bench, coverage, mutants), the reset check and the same `signoff` checks on release 1.1.1's patched sources, the flow through global placement, `signoff --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement with repair, into `build/smg_tile/` |
| `make cts` | the clock tree, leaf buffers, the scan chains stitched again, hold and setup repair |
| `make route` | global routing, the clock and ring wire reports, repair on its parasitics, fill and detailed routing; `ROUTE_STOP_AT_GLOBAL=1` stops a trial at global route and judges it there |
| `make eco` | extraction, repair of setup, hold, slew and capacitance at SS, TT and FF, and incremental routing of the changed and detoured nets |
| `make hold` | extraction again; larger drivers, or a copy of the driver, on nets still over the slew or capacitance limit; the drivers on the worst setup paths sized up to a 20 ps margin; a delay cell in front of each endpoint still within 5 ps of a hold miss at SS, TT or FF; incremental routing of the changed nets, with the ECO's retry on DRT-1231 |
| `make hold2` | the same repair once more on the hold stage's database, after its own routing |
| `make finish` | stubs on unloaded macro pins in place of their routing obstructions, the final database, netlists, DEF, SPEF, GDS and the picture |
| `make m4-spacing` | M4 horizontal spacing over the whole final GDS, wires and pin shapes together, leaving out pairs between two shapes of one SRAM abstract, in place of `signoff`'s M4.S.2 (`make m4-spacing-fault` plants two wires 24 nm apart, and a wire 24 nm from a pin, where it must fail) |
| `make views` | the hand-off views in `build/smg_tile/views/` (GDS, abstract, Liberty, SPEF and SDC at SS, TT and FF, netlists) and their read-back |
| `make status-sources` | release 1.1.1's sources: a copy of `rtl/`, `tb/` and the test benches under `build/smg_tile_status/src/` with the patches of `eco/status/` applied |
| `make status-finish` | release 1.1.1's ECO on release 1.1's final database: the gate of the update loads found by query and its input moved from `status_wait` to `status_valid` (`status-patch`), detailed routing of the changed nets (`status-route`) and the finish stage, into `build/smg_tile_status/`; `make status-synth` synthesizes the patched RTL for the equivalence check |
| `make status-views`, `make status-checks` | the views of release 1.1.1 and our own checks on its database and patched RTL |
| `make signoff` | every stage from a clean checkout to GDS for release 1.1 and then release 1.1.1's ECO, the whole `signoff` run of both configurations in both modes beside the views and our own checks; 1 h 36 min on ten threads for release 1.1 alone in the sixth release 1.1 run, outside CI |

Each stage keeps a checkpoint and runs again only when the content of its
inputs changes. The default is eight threads (`THREADS=8`). Release 1.0
was run at twelve threads and release 1.1 at ten. The ECO stages of
release 1.1.1 always run at eight, whatever `THREADS` says, so that their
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
| 1.1.1 | 8974ec4 (record tagged) | `v1.1.1` | not signed off: SIGNOFF OPEN with the DRC `tool:` row alone open, and the release bars fail on that row (run record "Release 1.1.1, the status beat's ECO") |
| 1.2 | not made; its ECO runs at 364029a | | deferred; on a development build at 364029a its ECO met setup (+3.0 ps at SS) and hold with the DRC `tool:` row open, but shrank release 1.1's margin of +3.7 ps (third ECO run) |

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
| `eco/` | release 1.1.1's RTL and bench changes as patches (`eco/status/`) and the design file of its patched sources; release 1.2's patches, design file and sign-off configuration (`eco/saturation/`), which run at commit 364029a |
| `signoff/` | sign-off configurations of releases 1.1 and 1.1.1, locked limits and open items |
| `doc/` | specification, interface, design review, verification |
| `runs/` | run table and run records |
