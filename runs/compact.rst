Compact derivative
==================

The compact derivative is the engine's function of release 1.3 (counters 9
and 2 included) at 970 ps on an outline sized for 70% starting utilization.
Every figure here comes from the development build in ``build/compact`` at
the commit that records it, on 8 threads. The release run of release 1.4 has
not been made.

Outline and floorplan
---------------------

The copy's synthesis at high effort gave 62,099 cells and 16,612 um2. A
synthesis at the default effort, run for comparison and not used, gave
62,917 cells and 16,634 um2, and a slightly better slack estimate with
clock trees (-118 against -107 ps, the synthesis's own estimate of the layout).
``make compact-outline`` then counted 7,383.6 um2 of macros and 10,325.7 um2
of cells with the scan flops at their SDFH size, and wrote
``flow/compact_outline.tcl``:

=========================  ======================  ======================
figure                     release 1.0             compact
=========================  ======================  ======================
die                        216.594 x 154.710 um    190.890 x 136.350 um
die area                   33,509 um2              26,028 um2 (77.7%)
core                       214.434 x 152.550 um    188.730 x 134.190 um
utilization, floorplan     54% (plan)              69.9%
band under the macro row   68.0 um                 48.6 um
macro row                  from 20 um              from 14 um
benchmark macro            50 um from the west     40 um from the west
east column for the lanes  74.9 um                 55.1 um
M9 straps a rail           20                      17
=========================  ======================  ======================

The row moved west because the band under it lost about 20 um, so the lanes
and the dispatcher, which sat partly in the band, need the east column to be
wider. The intake's port registers still fit the 14 um strip beside T0. The
benchmark macro followed the tick solver west. The pins keep release 1.0's
order on each edge and their layers (``flow/respace_pins.tcl``); the floorplan
check confirms the order, and was seen to fail when two quote pins of the
placed DEF were swapped.

Placement
---------

Global placement put 64.2% of the placeable area under cells. After the spare
cells (90 clusters), the port buffers and repair, the detailed placement
stood at 72.8%, with 68,218 cells (13,039 scan flops) and 10,896 um2. Setup at
SS on ideal clocks was -95.1 ps (TNS -10,242 ps), against -22.3 ps (TNS
-264 ps) for release 1.0 at the same stage. The worst paths by class
(``make compact-paths``) are:

==============  ===========  ===========  =========================================
class           release 1.0  compact      worst path of the compact placement
==============  ===========  ===========  =========================================
accrual         met          -95.1 ps     ``coupon_floor2[4]`` to ``interest_sum3[18]``
tick solver     -14.2 ps     -92.1 ps     operand to reduce of the solver multiplier
dispatcher      -22.3 ps     -75.8 ps     ``stage2_index[0]`` to ``stage3_low[37]``
reciprocal      -2.6 ps      -60.4 ps     ``mantissa5[20]`` to ``error_sum6[22]``
lane loop       -19.1 ps     -55.6 ps     ``operand0[22]`` to ``product_sum1[42]``
SRAM read       met          -21.2 ps     ``u_terms.rdata[26]`` to the solver's terms
==============  ===========  ===========  =========================================

The accrual path runs through nine full adders of the carry-save tree with
slews of 76 to 97 ps, mostly RVT, so it is a cell and slew path, not a wire
path. Placement does not repair timing, so the paths were left to the clock
tree stage, which took them from -117.4 to +4.9 ps (the 900 ps base's went
from -134.5 to +26.9 ps).

Clock tree, routing and recovery
--------------------------------

The port registers of ``clk`` came within 6.1 ps of their mean at SS. Decap
took 4,974 cells, 1,108 um2 and about 20.5 pF, a quarter of the 4,432 um2 of
free sites. Global routing overflowed no gcell edge.

=========================  ==============  ===========  ================
step                       SS setup WNS    FF hold WNS  shift FF hold
=========================  ==============  ===========  ================
global route               -34.9 ps        -6.0 ps      -6.0 ps
repair on global routes    +11.3 ps        +15.0 ps     +1.2 ps
detailed route, extracted  +35.8 ps        +4.8 ps      +1.1 ps
leakage recovery           +14.6 ps        +4.8 ps      +4.1 ps
=========================  ==============  ===========  ================

The routed wire is 507,312 um, against 472,543 um for release 1.0 and 482,664
um for the 900 ps base, although the die is smaller. Leakage recovery took the
TT standard-cell leakage from 125.52 to 53.18 uW, with SLVT 4.8%, LVT 9.3% and
RVT 85.9% of 79,437 cells.

Spare cells
-----------

The cluster rule of release 1.3 gave 90 clusters on 61 tiles, 35 with two,
for 1,440 spare cells and 90 tie cells, 1.93% of the 79,437 standard cells.
``scripts/spare_census.py`` on the final DEF puts every cell within 14.7 um
of a cluster (``u_terms.rdata[71]``), 95% within 10.8 um, and 6.2 um away on
average.

Sign-off
--------

The full sign-off of the development build at commit ``8301d4f`` (``make
compact-signoff-command``, 20 minutes on 8 threads) gave SIGNOFF FAIL, with 28
checks passed and ``ir``, ``faults`` and ``record`` failed:

::

  FAIL  ir           1 of 2 items passed, 1084 s
          fail drop/VDD: 2.0386 % (at most 2), 14.3 mV at u_bench.u_sram.u_macro (49.454, 11.88)
          note: static, with ideal supplies: VDD at the 36 points of power.sources; VSS at the 36 points of power.sources
  ERROR faults       11 of 12 items passed, 494 s
          error compact_views_changed_arc: the command fails without the fault
  ERROR record       0 of 1 items passed, 0 s

The worst VDD set has three rows of pads at y = 45.73, 84.43 and 123.13 um,
so the bottom 45 um of the core, where the benchmark macro stands, is fed
through the M9 and M8 straps from the lowest row. The drop sits at the
macro's corner between the pad columns at x = 42.48 and 85.68 um. VSS, whose
worst set also has 12 pads, came to 1.64%. The worst point is the benchmark macro's
own supply terminal, 14.3 mV down, while no standard cell is more than 9.3 mV
down (``ir/VDD.voltage.csv``, lowest per 20 by 15 um tile):

::

  bottom band, tiles from the west edge (mV)
  7.5   8.1   8.3   8.0   5.8   4.4   3.7   3.5   3.0   3.2
  7.9   9.2  14.3   9.0   6.3   5.3   4.6   4.1   2.7   2.6

So most of the miss is the macro's local feed: its M4 supply pins reach the
grid only through the 0.12 um M5 straps that cross it at a 5.4 um pitch. The
grid is still release 1.0's. Denser M5 over the benchmark macro, or wider M8
and M9 straps at the same pitch and phases, are the changes to try first; none
has been run yet.

The clean run of the planted fault on the FF view failed because the views
check misses on the derivative itself: three output arcs of
``quote_data[112]`` at 10 ps and 5 fF are 1.51 to 1.67 ps earlier in the view
than in flat timing, against 1.50 to 1.56 ps allowed. SS passed all 289.

The own checks (``make compact-signoff-checks``) passed the reset X check
(30), the scan shift through all 16 chains (99), the layout measurements (6),
the LEF (14), the constraints (15) and the netlist proof, and failed FF
timing of the views by those three arcs (286 of 289).

With the best pad set, 20 pads a rail, the same layout drops 1.29% (9.0 mV)
on VDD and 1.17% (8.2 mV) on VSS, both at an SRAM clock buffer in the middle
of the die (``make compact-pad-drops``, 17 minutes for the drop analysis).

A first trial toward the drop, M5 straps 0.216 um wide in place of 0.12 um
(``PDN_M5_WIDTH``, in ``build/compact_m5``), routed with no overflow and
+23.5 ps of setup at SS, but its leakage recovery stopped on a hold of
-1.3 ps at its floor, so it reached no final DEF and no drop figure. It does
not count as one of the three attempts.

Against release 1.1
-------------------

Release 1.1 has the same clock and nearly the same function (it lacks
release 1.3's counter 2). Its figures are from its release run, the
derivative's from the development sign-off above.

===============================  ====================  ====================
figure                           release 1.1 (ECO)     compact
===============================  ====================  ====================
die area                         33,509 um2            26,028 um2
core area                        32,712 um2            25,326 um2
utilization, floorplan           54% (plan)            69.9%
utilization, sign-off            58.0%                 76.7%
cell area, sign-off              11,573 um2            12,043 um2
synthesized cells                63,087                62,092
placed cells (census)            76,687                79,437, with 1,530
                                                       spare and tie cells
routed wire                      477,070 um            507,312 um
overflow                         4 edges (ECO routes)  0
setup, SS                        +18.8 ps              +19.6 ps
hold, worst                      +2.8 ps               +4.3 ps
power at the workload            44.7 mW               45.9 mW
TT leakage after recovery        49.22 uW (release     53.18 uW
                                 1.0)
Vt, SLVT / LVT / RVT             4.6 / 11.4 / 84.0%    4.8 / 9.3 / 85.9%
drop, VDD / VSS                  1.20 / 1.46% (20      2.04 / 1.64% (12
                                 pads a rail)          pads, worst set)
===============================  ====================  ====================

The layout pictures are ``runs/layout.png`` for release 1.0, under the ECO,
and ``runs/compact_layout.png`` for the derivative.

Not done
--------

- The drop at the worst pad set misses 2% on VDD, and the faults and
  record checks fail, as above; they stand in ``signoff/pending``.
- With every other pad of the worst set (6 a rail) the drop is 2.47% on VDD
  and 2.07% on VSS, both at the benchmark macro; this half feed is an
  analysis of margin, not a permitted feed.
- The routed wire grew, and the cause has not been read from the layout.
- The record does not yet say why the 900 ps base's ``scan_in[0]`` hold fell
  by 5 ps against release 1.2's layout; that path was not traced.
