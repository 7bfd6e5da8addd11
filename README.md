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

<img src="doc/images/routed.png" width="260" alt="Routed smg_tile, metal M3 to M9: dense M5 over the SRAM block on the west, M8 and M9 power straps across the block, pins on all four edges">

The picture is the routed block of the sixth release run (run record
"Closure, sixth release run (release 1.0)" in `runs/`), with metal from M3
up. The M5 on the west runs over the SRAM block, where the ring's wires and
the SRAM pin connections cross, and the M8 and M9 straps over the whole
block are its power pins. The stream pins are on the west and east edges
and the ring pins on the north and south.

**Release 1.0 is not signed off.** `make signoff` at twelve threads from a
clean checkout of 6761485 ran uninterrupted to GDS, views and own checks in
2 h 35 min; its sign-off failed only on the faults check, because the
machine's Python had no pytest (listed below among the tools). With pytest
installed, the same sign-off on the same build folder gave:

```
SIGNOFF OPEN smg_tile (not signed off): 26 passed; open: slack, clocks, electrical
```

Hold at every corner, port skew, capacitance, DRC, equivalence, LVS,
routing, power and IR drop pass; every own check passes and fails on its
planted fault. Three rows stay open in `signoff/pending`, each after three
or more attempts:

| Row | Figure at sign-off (sixth release run) | Attempts |
|---|---|---|
| setup at SS | -47.3 ps, 10 of 23,392 endpoints (91.6 ps in all), inside the lane from `u_alpha.product[1]` to `update_u[4]` | 5 (-113.5, -129.3, -81.9, -72.5 ps before) |
| slew | 11 pins over 320 ps at SS (worst 437.6 ps), 1 at TT and FF (a ring wire) | 5 (167, 11, 6, 5 pins at SS before) |
| clock slew at TT | up to 141.0 ps against 60 ps at 7 lane registers | 4 (73.5, 44, 157.5, 64.8 ps before) |

The clock slew and ten of the eleven slew pins have one traced cause: the
global route detours nets round the routing congestion at the lane's
north-east (x 92 to 130 um, y 150 to 208 um). The eleventh slew pin is on
a ring wire detoured over the SRAM block, and the worst setup path ends in
the same corner, with its capture clock 69.8 ps before its launch clock.
The detoured leaf clock nets carry 3 to 4 times the wire of their pins'
box; the flow neither keeps the clock nets out of that
detour nor repairs slew after routing. Two placement trials were judged at
global route after the release (record "Closure, trials on the congestion
at the lane's north-east"): moving the lane's alpha multiplier into a
region south of that corner clears it and the clock detours there, but
costs port skew at the tree stage and setup at global route, so the flow
of release 1.0 does not include it.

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
| Clock | 941 ps, SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | worst setup slack -47.3 ps at SS after extraction (10 of 23,392 endpoints, 91.6 ps in all); +136.2 ps at TT, +199.0 ps at FF | sixth release run, sign-off |
| Hold | met at FF and SS, 8 ps uncertainty | met at SS, TT and FF in both modes (+31.1, +21.9, +11.2 ps) | sixth release run, sign-off |
| Throughput | at least 0.70 interior updates per cycle | 703 per thousand cycles over two 64-plane bricks, on the RTL and on the final routed netlist | bench, workload run; sign-off gate simulation of the sixth release run |
| Direction beat to update beat | at most 15 cycles | 14 | bench, workload run |
| Ring latency | exactly 2 cycles | 2 | bench, every run |
| Cells | about 50,000 placed (estimate) | 78,809 synthesized, 90,570 placed (clock tree, repair and hold buffers included) | sixth release run, sign-off |
| Outline | 1.6 times taller than wide, 52% starting utilization | 130.090 x 208.144 um die (1.600), 52.1% at the floorplan, 60.4% at the end | sixth release run, `scripts/check_floorplan.tcl` |
| SLVT share | at most 28% of cells | 2.3% (2,128 of 90,570 cells) | sixth release run, `scripts/check_targets.tcl` |
| Static IR drop | within 3% per rail | 2.97% on VSS, 2.89% on VDD, at 113.2 mW on the workload | sixth release run, sign-off |
| Routing layers | M1 to M7 for signals | M2 to M7, no signal above M7 | sixth release run, sign-off |
| Clock at the port registers | within 47 ps of the mean arrival (sign-off) | up to 34.0 ps at SS, 33.8 ps at TT, 35.8 ps at FF; none of 1,150 port registers over (75.2 ps in the third release run) | sixth release run, sign-off |
| Clock slew | at most 60 ps at TT (sign-off) | up to 141.0 ps at 7 lane registers (64.8 ps in the third release run) | sixth release run, sign-off |

Timing on paths through the SRAMs rests on the kit's typical-only,
abstract SRAM views (derated by 10% at every corner), so those figures are
estimates. Clock skew and insertion delay at the registers and at the port
registers are measured by `signoff`'s clocks check, and the clock-tree stage
writes the insertion delay of all registers, the port registers and the
SRAM clock pins (`build/smg_tile/cts/tree.txt` after the tree's own steps,
`tree_final.txt` at the stage's end), so no own script repeats them. In the
sixth release run the tree stage read 384.7 / 433.0 / 466.4 ps (minimum,
median, maximum) at SS with the late derate and placement estimates after
its own steps, and 390.8 / 438.6 / 491.8 ps at the stage's end; sign-off's
mean arrival on the extracted final database is 410.4 ps at SS, 302.9 ps at
TT and 241.9 ps at FF.

The figures come from commit 6761485 (sixth release run, twelve threads)
and the bench runs of the frozen RTL:

| Closed | Open |
|---|---|
| bench, 12 runs, and gate simulation of the synthesized and final netlists (`signoff` bench, gatesim) | setup at SS: -47.3 ps inside the lane, from `u_alpha.product[1]` to `update_u[4]` (`signoff` slack) |
| coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20 caught, the survivor shown harmless by a bench check on every run | slew over 320 ps on 11 pins at SS and 1 at TT and FF (`signoff` electrical) |
| equivalence of the final netlist with synthesis and with the RTL | clock slew up to 141.0 ps at TT on detoured lane leaves (`signoff` clocks) |
| hold at SS, TT and FF, capacitance, and port skew at every corner (`signoff` slack, electrical, clocks) | clock insertion of about 410 ps at SS (sign-off's mean), against about 300 ps aimed at |
| structure, crossings, constraints, exceptions, corners, parasitics | the ECO's rebuffering stops on the lane's worst path (RSZ-0075), and a second ECO round stops in the resizer (RSZ-0074), so the ECO runs one round; its first detailed routing stops on DRT-1231 and the second try, with the named register moved a site, routes |
| placement, macros, power grid, routing (no router marker), LVS, DRC in the judged windows (59 of 294) | capture mode of the scan chains is not simulated |
| power and static IR drop (2.97%, within 3%) | throughput of short bricks (design review, row 17) and under sustained feeder gaps (row 13) |
| four-state reset check, scan shift through all 16 chains, targets and floorplan checks on the final database, and the views' read-back, each also failing on its planted fault | the hold stage's detailed routing has no second try on DRT-1231 (it added no cell in this run) |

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
| `make route` | global routing, repair on its parasitics, fill and detailed routing |
| `make eco` | extraction, repair of setup, hold, slew and capacitance at SS, TT and FF, and incremental routing of the changed and detoured nets |
| `make hold` | extraction again, a delay cell in front of each endpoint still within 5 ps of a hold miss at SS, TT or FF (the smallest that keeps setup met), and incremental routing of the changed nets |
| `make finish` | stubs on unloaded SRAM pins, the final database, netlists, DEF, SPEF, GDS and the picture |
| `make views` | the hand-off views in `build/smg_tile/views/` (GDS, abstract, Liberty, SPEF and SDC at SS, TT and FF, netlists) and their read-back |
| `make signoff` | every stage from a clean checkout to GDS, then the whole `signoff` run in both modes beside the views and our own checks; 2 h 35 min on twelve threads in the sixth release run, outside CI |

Each stage keeps a checkpoint and runs again only when the content of its
inputs changes. The default is eight threads (`THREADS=8`), and the
release runs used twelve. Through the clock tree the result was the
same at four, eight and twelve threads; the router gave the same result
again at the same thread count, and the ECO's second routing try gave the
same timing at eight and twelve.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile, one module per file |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact Python reference model and its tests |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage |
| `scripts/` | our own checks: four-state reset check, floorplan check, targets check, scan shift simulation; the figures that judge a trial at global route |
| `tests/` | test inputs and planted faults of our own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, verification |
| `runs/` | run table and run records |
