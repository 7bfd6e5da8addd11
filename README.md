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

The picture is the routed block of the fifth release 1.1 run (run record
"Release 1.1, third attempt at the open rows" in `runs/`), with metal from
M3 up. The M5 on the west runs over the SRAM block, where the ring's wires
and the SRAM pin connections cross; the partial-sum SRAMs stand at the
south-east, behind the coarse residual pins, and the update store along its
pins north of them. The M8 and M9 straps over the whole block are its power
pins.

**Release 1.1 is not made: its candidate is not signed off.** `make signoff`
at ten threads from a clean checkout of b9a8dd0 ran uninterrupted to GDS,
views and own checks in 2 h 2 min. Its sign-off gave:

```
SIGNOFF FAIL smg_tile (not signed off): 25 passed; failed: slack, electrical; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, record
```

The three rows that the second release 1.1 run left open for the design
are closed: port registers are within 42.5 ps of the mean clock arrival at
SS (limit 47.05 ps), the static IR drop is 2.54% on both rails, and the
routing check finds no marker. Two misses are new, and both come from one
net. The hold stage sized up the driver of a bank 0 select net (57 loads)
for setup, and its own routing of that net then took the gain back, which
nothing repaired afterwards in that run. The stage `hold2`, added after it,
runs the same repair once more after that routing; on the candidate's
database it split the net's loads and read +3.7 ps of setup with no slew
miss, but no release run has used it yet. The DRC row is the sign-off tool's, and our own
check stands in for it. Every own check passed and failed on its planted
fault.

| Row | Figure at sign-off (fifth release 1.1 run) | Cause |
|---|---|---|
| setup at SS | -11.4 ps on 2 of 23,392 endpoints, from the sequencer's `issue_y` to the window ports | the hold stage's routing of the resized bank 0 select net `net5474`, 34 ps worse than its sizing read |
| slew | 11 pins at SS and TT, 16 at FF, up to 345.7 ps against 320 ps, all on `net5474` | the same routing |
| DRC, M4.S.2 (`tool:`) | 28 markers inside the top west SRAM's outline | `signoff` draws the kit SRAM abstract's pins on the M4 drawing layer, and the abstract puts each signal pin 24 nm from a supply stripe; `make m4-spacing` runs the rule over the whole die on our own layers and passes |

The second release 1.1 run's rows were fixed at their cause. The register
files now have M6 and M7 straps of their own, since the core grid's M7 has
one strap over their west edge. The stubs on unloaded macro pins are
routing obstructions from the route stage on, so the routers keep clear of
them. The tree stage judges its branches for late port registers in order
of the latest register, and runs that step again after its last
legalization, which had moved the skid buffer's clock gate 23.5 um. The
ECO's routing retry mirrors a register in place when it has no room to
move. Release 1.0 stays buildable from fcd1ab4 (tag `v1.0`).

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
| Clock | 941 ps, SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | worst setup slack -11.4 ps at SS after extraction (missed, 2 endpoints); +156.4 ps at TT, +232.1 ps at FF | fifth release 1.1 run, sign-off |
| Hold | met at FF and SS, 8 ps uncertainty | met at SS, TT and FF in both modes (+22.2, +20.9, +11.7 ps) | fifth release 1.1 run, sign-off |
| Throughput | at least 0.70 interior updates per cycle | 703 per thousand cycles over two 64-plane bricks, on the RTL and on the final routed netlist | bench, workload run; sign-off gate simulation of the fifth release 1.1 run |
| Direction beat to update beat | at most 15 cycles | 14 | bench, workload run |
| Ring latency | exactly 2 cycles | 2 | bench, every run |
| Cells | about 50,000 placed (estimate) | 78,809 synthesized, 86,983 placed (clock tree, repair and hold buffers included) | fifth release 1.1 run, sign-off |
| Outline | 1.6 times taller than wide, 52% starting utilization | 130.090 x 208.144 um die (1.600), 52.1% at the floorplan, 59.4% at the end | fifth release 1.1 run, `scripts/check_floorplan.tcl` |
| SLVT share | at most 28% of cells | 0.9% (779 of 86,983 cells) | fifth release 1.1 run, `scripts/check_targets.tcl` |
| Static IR drop | within 3% per rail | 2.54% on VDD and on VSS, at 109.8 mW on the workload | fifth release 1.1 run, sign-off |
| Routing layers | M1 to M7 for signals | M2 to M7, no signal above M7 | fifth release 1.1 run, sign-off |
| Clock at the port registers | within 47 ps of the mean arrival (sign-off) | 42.5 ps at SS, 35.7 ps at TT, 33.9 ps at FF | fifth release 1.1 run, sign-off |
| Clock slew | at most 60 ps at TT (sign-off) | up to 42.9 ps | fifth release 1.1 run, sign-off |

Timing on paths through the SRAMs rests on the kit's typical-only,
abstract SRAM views (derated by 10% at every corner), so those figures are
estimates. Clock skew and insertion delay at the registers and at the port
registers are measured by `signoff`'s clocks check, and the clock-tree stage
writes the insertion delay of all registers, the port registers and the
SRAM clock pins (`build/smg_tile/cts/tree.txt` after the tree's own steps,
`tree_final.txt` at the stage's end), so no own script repeats them. In the
fifth release 1.1 run the tree stage read 368.8 / 405.4 / 457.3 ps (minimum,
median, maximum) at SS with the late derate and placement estimates after
its own steps, and 370.2 / 410.2 / 445.9 ps at the stage's end; sign-off's mean
arrival on the extracted final database is 385.1 ps at SS, 284.7 ps at TT
and 227.6 ps at FF.

The figures come from commit b9a8dd0 (fifth release 1.1 run, ten threads)
and the bench runs of the frozen RTL:

| Closed | Open |
|---|---|
| bench, 12 runs, and gate simulation of the synthesized and final netlists (`signoff` bench, gatesim) | setup -11.4 ps at SS on 2 endpoints (`signoff` slack) |
| coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20 caught, the survivor shown harmless by a bench check on every run | slew over 320 ps on 11 to 16 pins of one bank 0 net (`signoff` electrical) |
| equivalence of the final netlist with synthesis and with the RTL | 28 M4.S.2 markers of the SRAM abstract (`signoff` drc, a `tool:` row), with `make m4-spacing` in its place |
| hold, capacitance, clock slew and port skew at every corner (`signoff` slack, electrical, clocks) | the stage `hold2`, written after the candidate's run, cleared its setup and slew misses on its database (+3.7 ps), but no release run has used it yet |
| static IR drop, 2.54% on each rail (`signoff` ir), and routing with no marker (`signoff` routing) | clock insertion of about 385 ps at SS (sign-off's mean), against about 300 ps aimed at |
| structure, crossings, constraints, exceptions, corners, parasitics, placement, macros, power grid, LVS, power | the ECO's rebuffering stops on one lane driver (RSZ-0075), and it runs one round |
| no clock net and no ring wire routed over twice its pins' spanning tree, at global route and after each detailed routing | capture mode of the scan chains is not simulated; throughput of short bricks (design review, row 17) and under sustained feeder gaps (row 13) |
| four-state reset check, scan shift through all 16 chains, M4 spacing over the whole GDS, targets and floorplan checks on the final database, and the views' read-back, each also failing on its planted fault | the new floorplan and power grid have had no review outside their making |

## Use

The tools are those installed on the machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest
(`python3 -m pip install pytest`, as `.ci/run` does; `signoff`'s faults
check runs the model tests with it), and the
`signoff` command, which is the project's sign-off and is needed for every
check below. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make -j3 ci` | the test command: model tests, the four-state reset check, `signoff` on the sources (lock, design, bench, coverage, mutants), the flow through global placement, `signoff --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement with repair, into `build/smg_tile/` |
| `make cts` | the clock tree, leaf buffers, the scan chains stitched again, hold and setup repair |
| `make route` | global routing, the clock and ring wire reports, repair on its parasitics, fill and detailed routing; `ROUTE_STOP_AT_GLOBAL=1` stops a trial at global route and judges it there |
| `make eco` | extraction, repair of setup, hold, slew and capacitance at SS, TT and FF, and incremental routing of the changed and detoured nets |
| `make hold` | extraction again; larger drivers, or a copy of the driver, on nets still over the slew or capacitance limit; the drivers on the worst setup paths sized up to a 20 ps margin; a delay cell in front of each endpoint still within 5 ps of a hold miss at SS, TT or FF; incremental routing of the changed nets, with the ECO's retry on DRT-1231 |
| `make hold2` | the same repair once more on the hold stage's database, after its own routing; added after the fifth release 1.1 run and tried on that run's database only (run record "Release 1.1, third attempt at the open rows") |
| `make finish` | stubs on unloaded macro pins in place of their routing obstructions, the final database, netlists, DEF, SPEF, GDS and the picture |
| `make m4-spacing` | M4 horizontal spacing over the whole final GDS, in place of `signoff`'s M4.S.2 (`make m4-spacing-fault` plants two wires 24 nm apart, where it must fail) |
| `make views` | the hand-off views in `build/smg_tile/views/` (GDS, abstract, Liberty, SPEF and SDC at SS, TT and FF, netlists) and their read-back |
| `make signoff` | every stage from a clean checkout to GDS, then the whole `signoff` run in both modes beside the views and our own checks; 2 h 2 min on ten threads in the fifth release 1.1 run, outside CI |

Each stage keeps a checkpoint and runs again only when the content of its
inputs changes. The default is eight threads (`THREADS=8`), and the
release runs used twelve. Through the clock tree the result was the
same at four, eight and twelve threads; the router gave the same result
again at the same thread count, and the ECO's second routing try gave the
same timing at eight and twelve.

## Releases

| Release | Flow commit | Tag | Verdict of its `make signoff` |
|---|---|---|---|
| 1.0 | 6761485 (record fcd1ab4) | `v1.0` | not signed off: setup, slew and clock slew open (sixth release run) |
| 1.1 candidate | b9a8dd0 | none | not signed off: setup and slew open at their first attempt, DRC open on a `tool:` row (fifth release 1.1 run); the second run's port skew, IR drop and routing rows closed |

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
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, verification |
| `runs/` | run table and run records |
