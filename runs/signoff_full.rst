Full sign-off
=============

Four full sign-off runs were made on the routed layout, each with
``make signoff``, which redoes every stage whose inputs changed and then runs
``signoff run signoff/pricing_engine.toml --out build/signoff_full``. Each took
16 to 21 minutes on the machine's 15 cores, with nothing else of size running.
The third and the fourth gave SIGNOFF PASS with 28 checks passed. Frozen,
antenna, rebuilt, levels and faults had nothing to judge, and the record check
wrote ``runs/signoff.csv`` (those runs were made with ``SIGNOFF_ARGS=--record``).
The fourth run's layout was the one that the flow built until the leakage
recovery stage was added between routing and the stream (run record Leakage
recovery, fifth run).

First run
---------

The first run failed three checks::

    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 2.5723 % (at most 2), 18 mV at u_bench.u_sram.u_macro (59.444, 11.88)
    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...'
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for pricing_engine: run once with --record

The DRC markers came from router wires on M1, which the route stage no longer
draws (see the routing run record). The drop came from the bump model, which
gave VDD 15 bumps and VSS 20, with the lowest VDD row 22 um above the
benchmark macro. The model now gives each rail 20 bumps on a grid of 43.2 um by
38.7 um that spans the die.

Second run
----------

With no M1 wires and the balanced bumps, DRC passed and VDD passed, and VSS
failed by a small margin::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.1643 % (at most 2), 15.2 mV at sram_clock_buffer5925 (85.563, 100.98)

The worst point lies in the channel between terms banks 2 and 3, among cells
that draw 0.1 mW in 12 um by 12 um, while each terms bank draws 5.4 mW (2.9 mW
of its Liberty at the workload and 2.5 mW that the specification adds). Of the
45.4 mW of the block, 34.8 mW is in the seven macros, and the drop is that of
the mesh carrying their current to the bumps. Doubling the M7 straps (pitch
10.8 um in place of 21.6) brought VSS to 2.04%. Doubling the M8 and M9 straps as
well brought it to 1.46% and VDD to 1.20%. M8 and M9 carry no signal, and the
denser M7 straps take a further 7.5% of that layer's tracks from the signals,
which use 12% of them.
The M9 straps keep their places, so the bump points stay on them.

Third and fourth runs
---------------------

The fourth run differs from the third in the hold margin of the repair on the
global routes, 15 ps in place of 10, because the third had read 2.6 ps of hold
where the route stage read 8.4, and in a final netlist written without the
fillers.

==============================  =============  =============  =============  =============
figure                          first run      second run     third run      fourth run
==============================  =============  =============  =============  =============
setup slack (SS)                +49.0 ps       +54.6 ps       +29.8 ps       +30.1 ps
hold slack (FF)                 +3.1 ps        +6.6 ps        +2.6 ps        +2.8 ps
IR drop, VDD / VSS              2.57% / pass   pass / 2.16%   1.20% / 1.46%  1.20% / 1.46%
DRC rules broken                1              0              0              0
power                           45.35 mW       45.37 mW       44.97 mW       44.99 mW
cell area (no tap, no fill)     11,878 um2     11,908 um2     11,384 um2     11,542 um2
utilization of the core                                       57.8%          58.3%
wire length                     472,390 um     472,950 um     471,392 um     472,543 um
verdict                         FAIL           FAIL           PASS           PASS
==============================  =============  =============  =============  =============

Other figures of the fourth run: clock latency 279 ps, clock skew 28.3 ps, the
port registers within 13.0 ps of their clock's mean, the worst clock pin slew
27.9 ps at TT, 48,444 DRC markers in 14 rules that stock blocks break too,
bench 11.419 cycles a quote against the goal of 12, hold at TT 7.9 ps, setup at
FF +202 ps, and leakage 1.0 mW of the 45.0 mW, of which the macros draw 34.8 mW.

The worst hold path of both runs is a scan input port into the scan input of
the first flop of its chain, in the functional mode at FF (``scan_in[2]`` to
``u_dispatch.entries[2].remaining[0]`` in the third run, ``scan_in[6]`` to
``u_solver.u_high_slope_coef.value[25]`` in the fourth). The input delay counts
from the register nearest the mean arrival, whose clock is taken early by the
5% derate while the capturing flop's is taken late, which costs about 15 ps of
the path's 34 ps. From the fourth run::

    0.1426 ^ u_solver.slots[1].u_tick.value[59]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    0.1426 v input external delay
    0.1765 v u_solver.u_high_slope_coef.value[25]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
    0.1637 ^ u_solver.u_high_slope_coef.value[25]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    0.0080    0.1717   clock uncertainty
    0.0020    0.1737   library hold time
    0.0028   slack (MET)

The route stage read 8.8 ps of hold at FF on the same layout, so the stage's
extraction is about 6 ps kinder than sign-off's at FF. The larger margin did
not move this path, because the repair on the global routes already left it
at 15 ps by its estimate, and the estimate of this short port path is what
differs from the extraction.

After the fourth run, ``make signoff`` ran the project's own checks on the
final netlist and DEF: the four-state simulation of the netlist (30 passed,
0 failed), the scan shift simulation through the 16 chains (99 passed,
0 failed) and the layout measurements (6 passed, 0 failed), which counted
11.1% SLVT and 69.2% RVT cells.

Not checked
-----------

- The DRC deck ran on 71 of the die's 352 windows, as sign-off draws them.
  Other draws (``--seed``) were not run.
- The SRAM macros are black boxes with their LEF pins in the GDS and the LVS,
  and their timing and power rest on the kit's typical-only views, so the macro
  paths, the power and the drop are estimates.
- The bump model is an assumption of this block, not the chip's plan. The drop
  figures hold only for bumps at least this dense over the M9 straps.
- The power comes from the testbench's workload run without cell delays, so
  glitch power is left out.
