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

The picture is the routed block of the third release run (run record
"Closure, third release run" in `runs/`), with metal from M3 up. The M5 on
the west runs over the SRAM block, where the ring's wires and the SRAM pin
connections cross, and the M8 and M9 straps over the whole block are its
power pins. The stream pins are on the west and east edges and the ring
pins on the north and south.

**The design is not signed off, and release 1.0 has not been made.** The
last sign-off verdict is that of the third release run (run record
"Closure, third release run"): `make signoff` at twelve threads from a
clean checkout of dbf4d87 gave SIGNOFF FAIL on one hold endpoint and the
clock slew beside the pending rows, and `make signoff` then went on from
the new hold stage in the same build folder, so its figures come from a
run that is not one uninterrupted `make signoff`. That continuation gave
`SIGNOFF OPEN smg_tile (not signed off): 26 passed; open: slack, clocks,
electrical`. Hold at every corner, capacitance, DRC, equivalence, LVS,
routing, power and IR drop pass.

The fourth release run (record "Closure, fourth release run"), from a clean
checkout of fbe72d2 with the tree stage of the record "Closure, fifth
attempts", stopped in the ECO stage's detailed routing (DRT-1231, a pin
with no access point) and has no verdict. On its routed database before
the ECO, scratch scripts read the port registers within 39.9 ps of the
reference clock arrival at SS, and a clock slew of 137.2 ps at TT at a copy
of a wide leaf; these are not sign-off figures. A check that put a cut wide leaf back
together when the net above its copies passed 40 ps of slew at SS was tried
at the tree stage only, on that run's placement: it put the port registers
up to 55.6 ps from their mean arrival at the stage's end, against 32.0 ps
without it, so it was taken out again, and the tree stage is again that of
the fourth release run. The ECO stage now routes a second time, in a
session of its own with the access points worked out afresh, when its
detailed routing stops on DRT-1231.

The rows open in `signoff/pending` are:

| Row | Figure at sign-off (third release run) | Attempts |
|---|---|---|
| setup at SS | -72.5 ps, 28 of 23,392 endpoints, inside the lane from `u_alpha.product[2]` to `update_u[19]` | 4 (a fifth reached -60.1 ps before the ECO in the fourth release run) |
| slew | 5 pins over 320 ps at SS (worst 330 ps), none at TT or FF | 4 |
| clock slew at TT | up to 64.8 ps against 60 ps at 6 lane registers on one leaf | 3 (137.2 ps on the fourth release run's routed database, scratch script) |

Every row has three attempts or more, but the last full run stopped before
sign-off, so release 1.0 waits for a run that reaches a verdict. The port
skew row (75.2 ps at the third release run's sign-off, five attempts) was
taken off the list for the next full run, because the fourth release run's
routed database read 39.9 ps by a scratch script, against 47 ps. The
design is flat, so there is no hierarchy to time flat.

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
| Clock | 941 ps, SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | worst setup slack -72.5 ps at SS after extraction (28 of 23,392 endpoints, 0.60 ns in all); +137.8 ps at TT | third release run with the hold stage, sign-off |
| Hold | met at FF and SS, 8 ps uncertainty | met at SS, TT and FF in both modes (+14.2, +17.1, +6.7 ps), after the hold stage (one endpoint at -14.3 ps at FF without it) | third release run with the hold stage, sign-off |
| Throughput | at least 0.70 interior updates per cycle | 703 per thousand cycles over two 64-plane bricks, on the RTL and on the final routed netlist | bench, workload run; sign-off gate simulation of the third release run with the hold stage |
| Direction beat to update beat | at most 15 cycles | 14 | bench, workload run |
| Ring latency | exactly 2 cycles | 2 | bench, every run |
| Cells | about 50,000 placed (estimate) | 78,809 synthesized, 90,812 placed (clock tree, repair and hold buffers included) | third release run with the hold stage, sign-off |
| Outline | 1.6 times taller than wide, 52% starting utilization | 130.090 x 208.144 um die (1.600), 52.1% at the floorplan, 61% after the ECO | third release run |
| SLVT share | at most 28% of cells | 2.3% (2,123 of 90,812 cells) | third release run with the hold stage, `scripts/check_targets.tcl` |
| Static IR drop | within 3% per rail | 2.97% on VSS, 2.89% on VDD, at 113.3 mW on the workload | third release run with the hold stage, sign-off |
| Routing layers | M1 to M7 for signals | M2 to M7, no signal above M7 | third release run with the hold stage, sign-off |
| Clock at the port registers | within 47 ps of the mean arrival (sign-off) | up to 75.2 ps at SS (34 of 1,150 port registers over; 51.8 ps in the second release run); 39.9 ps on the fourth release run's routed database before the ECO, by a scratch script | third release run with the hold stage, sign-off; fourth release run, not sign-off |
| Clock slew | at most 60 ps at TT (sign-off) | up to 64.8 ps at 6 lane registers on one leaf (157.5 ps in the second release run, 44 ps in the first); 137.2 ps on the fourth release run's routed database before the ECO, by a scratch script | third release run with the hold stage, sign-off; fourth release run, not sign-off |

Timing on paths through the SRAMs rests on the kit's typical-only,
abstract SRAM views (derated by 10% at every corner), so those figures are
estimates. Clock skew and insertion delay at the registers and at the port
registers are measured by `signoff`'s clocks check, and the clock-tree stage
writes the insertion delay of all registers, the port registers and the
SRAM clock pins (`build/smg_tile/cts/tree.txt` after the tree's own steps,
`tree_final.txt` at the stage's end), so no own script repeats them. In the
third release run the tree stage read 411.5 / 460.3 / 514.3 ps (minimum,
median, maximum) at SS, with placement estimates, before the scan chains
and the legalization; read at the stage's end by a scratch script it was
434.3 / 486.0 / 550.5 ps. In the fourth release run `tree_final.txt` read
390.8 / 438.6 / 491.8 ps.

The figures come from commit dbf4d87 up to the ECO stage and afd02bf from
the hold stage on, at twelve threads and the bench runs of
the frozen RTL:

| Closed | Open |
|---|---|
| bench, 12 runs, and gate simulation of the synthesized and final netlists (`signoff` bench, gatesim) | setup at SS: -72.5 ps inside the lane, from `u_alpha.product[2]` to `update_u[19]` (`signoff` slack) |
| coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20 caught, the survivor shown harmless by a bench check on every run | slew over 320 ps on 5 pins at SS (`signoff` electrical) |
| equivalence of the final netlist with synthesis and with the RTL | port registers up to 75.2 ps from the mean clock arrival, and clock slew up to 64.8 ps at TT on one lane leaf (`signoff` clocks) |
| hold at SS, TT and FF (after the hold stage), capacitance, and slew at TT and FF (`signoff` slack, electrical) | clock insertion of about 460 ps at SS (about 440 ps in the fourth release run, before the ECO), against about 300 ps aimed at |
| structure, crossings, constraints, exceptions, corners, parasitics | the ECO's rebuffering stops on the lane's worst path (RSZ-0075), and a second ECO round stops in the resizer (RSZ-0074), so the ECO runs one round; in the fourth release run the ECO's detailed routing stopped on a pin with no access point (DRT-1231), cause not found |
| placement, macros, power grid, routing (no router marker), LVS, DRC in the judged windows (M4.W.5 and M4.S.2 cleared) | capture mode of the scan chains is not simulated |
| power and static IR drop (2.97%, within 3%) | throughput of short bricks (design review, row 17) and under sustained feeder gaps (row 13) |
| four-state reset check, scan shift through all 16 chains, targets and floorplan checks on the final database, and the views' read-back, each also failing on its planted fault | |

## Use

The tools are those installed on the machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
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
| `make signoff` | every stage from a clean checkout to GDS, then the whole `signoff` run in both modes beside the views and our own checks; about four hours on twelve threads, outside CI |

Each stage keeps a checkpoint and runs again only when the content of its
inputs changes. The default is eight threads (`THREADS=8`), and the
third release run used twelve. Through the clock tree the result was the
same at four, eight and twelve threads; the router gives the same result
again only at the same thread count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile, one module per file |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact Python reference model and its tests |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage |
| `scripts/` | our own checks: four-state reset check, floorplan check, targets check, scan shift simulation |
| `tests/` | test inputs and planted faults of our own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, verification |
| `runs/` | run table and run records |
