Leakage recovery
================

The routed pricing engine met 970 ps at SS with 11.1% SLVT and 19.7% LVT cells,
most of them on paths with far more slack than they need. The specification's
Threshold voltages section asks for leakage to be recovered on the closed
database, with at most 35% SLVT and at least 30% RVT of the cells, while every
timing target still holds at both corners. This run added that stage between
routing and the GDS stream and signed off the recovered layout.

Method
------

You run the stage alone with ``make leakage``, which runs ``flow/leakage.tcl``
on ``build/flow/route.odb``, and ``make gds`` and ``make signoff`` run it after
routing. The stage loads SS and FF as the route stage does, with both modes, plus a TT corner for
the leakage report, and times the layout on the same extraction as the route
stage. The census and the TT leakage count the standard cells only (no macros,
tap, fill or decap cells), as the layout measurements do.

Each pass moves every SLVT or LVT cell up by one flavor (SLVT to LVT, LVT to
RVT) where the worst setup slack over its pins, in every scene, is above the
15 ps margin plus the pass's guard, and its worst hold slack is at least the
hold floor. The floor is the smaller of the starting worst hold (8.8 ps) and
10 ps. After each pass the design is timed again, and a swapped cell that now
reads less than the margin or the floor is put back and is not tried again.
The guards are 200, 100, 60, 30, 15, 5, 0 and 0 ps, so the cells with most
slack go first. Cells that drive a clock net, and the clock gates, are left
alone, because a slower clock buffer moves the arrival at every flop below it.
The flavors share footprints and pins, so ``dbInst swapMaster`` leaves the
routing as it is, and the stage writes ``build/flow/leakage.odb`` with the final
DEF and netlist. The route stage no longer writes the final files, so that the
stream, sign-off and the views always read the recovered layout.

The stage stops with an error if setup at any scene ends below 10 ps, if hold
ends below the floor, or if the census misses the limits. It took 433 s on
8 threads.

Results
-------

Stage figures are on the stage's own extraction, and sign-off figures are
sign-off's own. The sign-off column "before" is the fourth full sign-off.

=========================================  ================  ================
figure                                     before            after
=========================================  ================  ================
SLVT cells (of 76,423)                     8,493 (11.1%)     3,432 (4.5%)
LVT cells                                  15,029 (19.7%)    8,745 (11.4%)
RVT cells                                  52,901 (69.2%)    64,246 (84.1%)
TT standard-cell leakage (stage)           95.77 uW          49.22 uW
SS setup WNS, func (stage)                 +22.4 ps          +14.7 ps
SS setup WNS, shift (stage)                +893.5 ps         +893.5 ps
SS hold WNS, both modes (stage)            +19.9 ps          +19.9 ps
FF setup WNS, func (stage)                 +194.2 ps         +178.5 ps
FF hold WNS, both modes (stage)            +8.8 ps           +8.8 ps
setup TNS, every scene (stage)             0                 0
SS setup slack (sign-off)                  +30.1 ps          +18.8 ps
FF hold slack (sign-off)                   +2.8 ps           +2.8 ps
TT hold slack (sign-off)                   +7.9 ps           +7.6 ps
leakage with the macros, TT (sign-off)     1.0 mW            0.96 mW
power (sign-off)                           44.99 mW          44.84 mW
=========================================  ================  ================

The leakage of the standard cells fell by 48.6%. The macros leak 0.90 mW at
TT, which no flavor swap reaches, so the block's leakage fell by less than 5%.
The passes at guards of 30 ps and below put back 4,219 of the 12,120 cells
that they swapped, and the second pass at 0 ps gained only 168, so further
passes would change little.

The last pass left setup 0.3 ps under the margin, because cells that stayed
swapped load nets of the worst path with their own input pins. The stage's
worst setup paths after recovery::

    u_accrual.accrued2[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1169.4 1154.7   14.7 (MET)
    u_recip.result_sum8[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1165.3 1150.3   15.0 (MET)
    u_solver.u_multiplier.u_operand.value[11]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_SL) 1177.0 1162.0   15.0 (MET)

Many endpoints now sit at the margin, where before only the few critical
paths did. Note that a later change to the layout can push a larger share of
the endpoints past the limit at once.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` redid route (45 s, the same figures as
before), the leakage recovery and the stream, and ran the full sign-off in
1,004 s::

    PASS  slack        36 of 36 items passed, 257 s
    PASS  power        4 of 4 items passed, 873 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pricing_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from ``lanes[0].u_lane.product_carry1[0]`` to
``lanes[0].u_lane.round2`` with 18.8 ps. The worst hold path is the scan input
path of the earlier runs (``scan_in[6]`` to
``u_solver.u_high_slope_coef.value[25]``) with 2.8 ps at FF, so the swap did
not touch it. The project's own checks on the final netlist and DEF then
passed: the four-state simulation (30 passed, 0 failed), the scan shift
simulation (99 passed, 0 failed) and the layout measurements (6 passed,
0 failed), which counted 4.5% SLVT and 84.1% RVT.

Not checked
-----------

- The record check compared nothing, because the run rewrote
  ``runs/signoff.csv`` with its figures.
- The hand-off views (``make views``) were not rebuilt from the recovered
  layout.
- The TT leakage comes from the Liberty without a workload, and sign-off's
  figure includes the macros' typical-only leakage, so both are estimates.
- The swap was judged on the stage's extraction, which read setup about 4 to
  8 ps lower than sign-off's. No other ordering of the passes was tried.
