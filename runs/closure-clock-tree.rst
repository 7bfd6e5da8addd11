Closure, clock tree: trials on the fenced placement
===================================================

Seven builds of the tree on one placed database (Booth multipliers and
product fences, flow of commit d5063e5 up to placement), each in a scratch
session at three threads. A build disconnected the SRAM clock pins, ran
``clock_tree_synthesis`` with the settings below, hung each SRAM pin on its
own BUFx12 as the flow does, and read the SDC with the tree built. Figures
come from placement estimates with M5 clock wire RC, in one session a corner
with only that corner's Liberty loaded. Nothing after the tree ran in these
trials.

Before, for comparison: the first full pass built the tree with BUFx4, BUFx8
and BUFx12 and sink clustering, then delayed every leaf below the 90th
percentile with BUFx2 chains (2,740 cells in 1,124 chains). Its insertion at
SS went from 373.5 / 431.7 / 510.2 ps (minimum, median, maximum) to 449.8 /
474.8 / 510.2 ps, and sign-off then read port registers up to 121 ps from
the mean and 73.5 ps of clock slew at TT.

==========================================  =====================  ==========  =========  ==========
Trial                                       Registers at SS (ps)   Port regs   Slew TT    TT pins
                                            min / median / max     from mean   worst      over 50 ps
==========================================  =====================  ==========  =========  ==========
v0 builder as in the first pass             403.7 / 458.5 / 486.2  32.8 ps     124.0 ps   146
v1 gates centred, balanced levels           403.6 / 458.2 / 484.7  (as v0)    (as v0)    (as v0)
v2 v1, ICGx4, clusters of 16 in 30 um       377.4 / 466.8 / 532.1  (not read)  208.1 ps   (not read)
v3 v2 with SLVT buffers                     336.0 / 408.3 / 463.5  51.8 ps     207.8 ps   148
v4 v1 with -repair_clock_nets               403.6 / 458.2 / 484.7  32.5 ps     124.0 ps   146
v6 v1, leaf buffers on spread branches      411.5 / 459.9 / 510.5  38.0 ps     103.3 ps   29
==========================================  =====================  ==========  =========  ==========

A fifth trial moved the root buffer to the clock pin and stopped in
legalization (``DPL-0036``): the pin faces the SRAM block, so the only legal
sites are 47 um away.

Diagnosis
---------

* The tree is balanced without our delay chains. The builder balances gated
  against free branches with its own delay buffers (``delaybuf_*``), and
  the port registers land within 33 ps of the mean. Centring the 122 clock
  gates on their registers and ``-balance_levels`` changed nothing here.
* Insertion is set by the widest gated branches. A lane stage gate clocks
  registers in all six product fences, so its branch needs four buffer
  levels after the gate, on top of four before it, and the bank entries'
  gates get delay buffers to match. The clock port's driver (BUFx2 at the
  pin) adds 67 ps at SS into a 70 um wire to the root buffer.
* Clock slew comes from registers that the builder hung straight on
  branch nets, or on leaves whose registers lie up to 70 um apart
  (``u_lane.l1_u[1]_reg`` at 124 ps on TT), and from the leaves of the
  update registers with the most sinks.
* Smaller clusters and ICGx4 widened the spread, and SLVT buffers took 50 ps
  off the median but put the port registers up to 52 ps from the mean.

Fixes in the flow
-----------------

* Clock gates at the centre of their registers, and ``-balance_levels``,
  kept because they cost nothing and put each gate where its branch starts.
* No delay chains after the build.
* Registers on a branch net, or on a leaf that spans more than 40 um, go onto
  leaf buffers (BUFx8), one for each 20 um square. Leaves whose registers
  then see more than 40 ps of slew at SS are split again into 10 um squares.

The insertion delay stays near 460 ps at SS, well above the 300 ps aimed at.
Cutting it needs the wide gated branches split, for example one clock gate
for each cluster of registers behind the same enable, and the clock pin
moved off the SRAM block's edge. Neither was tried.
