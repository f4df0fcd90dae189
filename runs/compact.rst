Compact derivative
==================

The compact derivative is the engine's function of release 1.3 (counters 9
and 2 included) at 970 ps on an outline sized for 70% starting utilization.
Every figure here comes from the development build in ``build/compact`` at
the commit that records it, on 8 threads. The release run of release 1.4
rebuilt the signed-off layout exactly (equal route and final DEFs, netlist and
views), so its figures are those of the second sign-off below.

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

This section and the next two give the first layout, on release 1.0's grid.
The layout that was signed off is described under Wider mesh.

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

The macro itself draws 4.4 mW, a tenth of the engine's power, at the bottom
edge, 27 um below the lowest feed point.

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

Wider mesh
----------

To find where the 14.3 mV arise, the sign-off's own drop script for VDD (its
``ir/VDD.tcl`` of that run) was run again by hand on the same layout, each
time with the resistance of some layers changed. This was a diagnosis only,
outside the project, and its figures are the macro terminal's drop:

====================================  ===========
layers changed                        drop, mV
====================================  ===========
none (as signed off)                  14.27
M7, M8 and M9 at zero                 4.77
M5 at zero                            6.83
M6 at zero                            7.79
M4 at zero                            12.63
V4, V5 or V6 at zero                  13.65 to 13.92
M5 as if 0.216 um wide                13.52
M8 as if 2.4 um wide                  13.29
M9 as if 2.4 um wide                  12.96
M8 and M9 as if 2.0 um wide           13.00
====================================  ===========

A layer at zero resistance also conducts along its whole length, so those rows
overstate what a local change can do. The scaled rows show that the mesh, not
the macro's own M4 and M5 feed, carries most of the drop: about 9.5 of the
14.3 mV arise on the way from the pads down the M9 and M8 straps. Wider M5
straps change signal routing, and the trial above lost hold, so the first
attempt widens only M8 and M9, which carry no signals. The deck allows 2.0 um
on both (``M8.W.5``, ``M9.W.5``), so the straps became 1.96 um wide, with
1.64 um between the two rails' straps and the centres, and so the pins'
phases, unchanged (``PDN_MESH_WIDTH``; the pad-set script found the same worst
set).

The layout was built again from the floorplan on 8 threads. Placement and the
clock tree's input were unchanged, but the repairs came out differently:

=========================  ==============  ===========  ================
step                       SS setup WNS    FF hold WNS  shift FF hold
=========================  ==============  ===========  ================
clock tree, repaired       +7.1 ps         +9.1 ps      +9.1 ps
global route               -46.2 ps        -4.4 ps      -4.4 ps
repair on global routes    +12.9 ps        +14.8 ps     +1.3 ps
detailed route, extracted  +19.8 ps        +5.2 ps      +2.2 ps
leakage recovery           +14.8 ps        +5.2 ps      +4.9 ps
=========================  ==============  ===========  ================

The drop analysis (``signoff run --only ir``) then gave 1.79% (12.5 mV) on
VDD and 1.48% (10.4 mV) on VSS, both at the benchmark macro, so the first
attempt closed the drop. ``make compact-pad-drops`` on the same layout gave
1.29% (9.1 mV) on VDD and 1.05% (7.4 mV) on VSS with the best set, and 2.11%
(14.8 mV) and 1.83% (12.8 mV) with every other pad of the worst set. More cuts in the wider V7 and V8 arrays helped
beyond the 13.0 mV that the scaled resistance foretold. Global routing
overflowed no gcell edge, the router left no violation, and DRC passed with
the wider straps. The routed wire is 509,896 um. Leakage recovery took the TT
leakage from 96.66 to 52.18 uW, with SLVT 4.7%, LVT 11.8% and RVT 83.6% of
79,601 cells. The spare census gives 1,440 spare and 90 tie cells in 90
clusters, every cell within 14.6 um of a cluster, and decap took 4,981 cells
(1,108.7 um2, 20.5 pF).

A second trial on 7 threads, with both the wider mesh and 0.216 um M5 straps
(``build/compact_b``), reached +14.5 ps of setup at SS and +7.2 ps of shift
hold at FF after leakage recovery. It was not taken further, because the first
attempt needs no signal layer changed.

Views read as a timer reads them
--------------------------------

The timer that reads the FF view adds each output pin's own capacitance,
6.32 fF on ``quote_data[112]``, to the external load, and the view's tables
start at that capacitance. The view correction and the views check read the
tables at the external load alone. So the correction moved every output arc by
the table's slope times that capacitance, the check agreed with it, and the
three arcs at 5 fF fell outside the table, where the check failed by up to
0.11 ps. Read as a timer reads it, the view put ``quote_data[112]`` 7.9 ps late
(the view in a one-instance wrapper in the static timer, at 10 ps and 5 fF,
gave 306.4 ps for the late rise, where the check read 295.6 ps from the table). With ``VIEW_PIN_LOAD=1``, which the
derivative sets, both read the tables at the load plus the pin capacitance.
The correction then moves no arc by more than 0.56 ps, and the check passed
289 of 289 arcs at SS and at FF on the rebuilt views. The old FF view, checked
with the option, fails 38 arcs, by up to 7.9 ps. The released views of
release 1.0, the ECO, the 900 ps base and its metal ECO keep the old reading,
and checked with the option they are up to 16.8 ps late at SS and 9.3 ps at
FF on their output arcs.

Second sign-off
---------------

The full sign-off of the rebuilt layout (``make compact-signoff-command
SIGNOFF_ARGS=--record``, 19 minutes) passed every check of the layout. It
still gave SIGNOFF FAIL, because it read the open items from before the
attempt, and ``ir``, ``faults`` and ``record`` each found nothing failing under
its row, and because ``rebuilt`` compared the committed views before the
rebuilt ones were copied in:

::

  FAIL  ir           2 of 3 items passed, 996 s
          pass drop/VDD: 1.7879 % (at most 2), 12.5 mV at u_bench.u_sram.u_macro (49.454, 11.88)
          pass drop/VSS: 1.4789 % (at most 2), 10.4 mV at u_bench.u_sram.u_macro (49.454, 12.264)
          fail pending/drop/VDD: nothing fails under the pending row pricing_engine_compact:ir:drop/VDD: remove the row
  figures: bench_cycles_per_quote=11.419 synth_cells=62092 die_area_um2=26028 core_area_um2=25326
    cell_area_um2=12025 wire_length_um=5.099e+05 power_mw=45.853 period_ns=0.97 setup_slack_ns=0.018618
    hold_slack_ns=0.001176 timed_endpoints=53542 exceptions=8 excepted_endpoints=1442 max_delays_ns=0.97
    die_aspect=1.4

The rows were removed, the views committed, and the figures recorded in
``runs/signoff.csv``. A run of ``rebuilt``, ``ir``, ``faults`` and ``record``
alone then passed the first three (``faults`` 12 of 12); ``record`` gives no
verdict under ``--only``, since those checks give none of its figures. The worst hold is +1.2 ps at FF in the shift mode, from
``scan_in[0]`` into ``u_reset_ring.stage1``, where the flow's own extraction
after leakage recovery read +4.9 ps; at TT the same path has +3.5 ps. So the
sign-off's extraction leaves 3.7 ps less than the stage's estimate on this
path. On the first layout the same path read +4.1 ps in the stage and +4.3 ps
at sign-off, so the step is not a fixed offset. The plan's port hold margin is therefore the
sign-off's figure, and the integration notes ask the chip for the hold that
the FF view states.

Against release 1.1
-------------------

Release 1.1 has the same clock and nearly the same function (it lacks
release 1.3's counter 2). Its figures are from its release run, the
derivative's from the second sign-off above.

===============================  ====================  ====================
figure                           release 1.1 (ECO)     compact
===============================  ====================  ====================
die area                         33,509 um2            26,028 um2
core area                        32,712 um2            25,326 um2
utilization, floorplan           54% (plan)            69.9%
utilization, sign-off            58.0%                 77.1%
cell area, sign-off              11,573 um2            12,025 um2
synthesized cells                63,087                62,092
placed cells (census)            76,687                79,601, with 1,530
                                                       spare and tie cells
routed wire                      477,070 um            509,896 um
overflow                         4 edges (ECO routes)  0
setup, SS                        +18.8 ps              +18.6 ps
hold, worst                      +2.8 ps               +1.2 ps
power at the workload            44.7 mW               45.9 mW
TT leakage after recovery        49.22 uW (release     52.18 uW
                                 1.0)
Vt, SLVT / LVT / RVT             4.6 / 11.4 / 84.0%    4.7 / 11.8 / 83.6%
drop, VDD / VSS                  1.20 / 1.46% (20      1.79 / 1.48% (12
                                 pads a rail)          pads, worst set)
===============================  ====================  ====================

The layout pictures are ``runs/layout.png`` for release 1.0, under the ECO,
and ``runs/compact_layout.png`` for the derivative.

Routed wire
-----------

The first routed layout (507,312 um) was compared with release 1.0's
(472,543 um) net by net. Each net was put in one class, in this order: clock,
spare cell, hold buffer, repair buffer, scan and the rest. Wire is the centre
line of each net's routes, read from both databases by a script of the router:

=============  ================  ==================  ==========
class          release 1.0, um   compact, um         change, um
=============  ================  ==================  ==========
clock          31,850            38,544              +6,693
spare cells    0                 3,843               +3,843
hold buffers   46,100            68,673              +22,573
repair         142,896           155,625             +12,729
scan           52,779            50,578              -2,201
the rest       198,919           190,050             -8,869
=============  ================  ==================  ==========

The ordinary nets got shorter on the smaller die, by 3% a net, but the
derivative needed 1,700 more hold buffers (9,092 against 7,392) and 427 more
repair buffers, and its hold nets are 28% longer on average, much of it on M6.
The derivative also has 361 more clock buffers, and its 180 spare flops are
clock and scan sinks. Why more hold, repair and clock buffers were needed was
not traced path by path.

Scan input hold of the 900 ps base
----------------------------------

The issue of the 900 ps base was read from the sign-off runs of release 1.2's
layout (``build/signoff_fast_record``) and of the base with spares
(``build/signoff_fast``), with the shift mode's FF paths timed again from
their databases and parasitics. The two figures that were compared, +9.4 and
+4.5 ps, are the worst shift hold of each layout, and they are on different
paths. The path from ``scan_in[0]`` into ``u_ring.stage_word[9]`` has +15.0 ps
on release 1.2's layout and +4.5 ps on the base, so it lost 10.5 ps:

==========================================  ===========  ===========
term, ps                                    release 1.2  base
==========================================  ===========  ===========
launch reference, clock arrival             160.7        147.0
port buffer ``input5680`` (BUFx2)           18.7         15.5
its net to the hold buffers (36 um)         3.7 (M2)     1.6 (M4)
first hold buffer                           22.0 (x4)    14.0 (x2)
second hold buffer and wires                16.8         16.1
capture, ``ring_clk`` at the flop           192.1        174.8
slack                                       +15.0        +4.5
==========================================  ===========  ===========

Both clock trees came out shorter on the base, and the two clock terms
together moved 3.6 ps in favour of hold. The loss is in the data path. On
release 1.2's layout the net from the port buffer ran on M2 with 6.2 fF, and
its first hold buffer was sized up to BUFx4 after the clock tree. On the base
the net ran on M4 with 3.0 fF and that buffer stayed BUFx2. Both layouts were
repaired to 15.0 ps of hold on the estimated global routes, and extraction then
took the base down to 4.8 ps, because the repair cannot see which layer the
detailed router will choose. The compact derivative's thinnest shift path is
the same kind, from ``scan_in[0]`` into ``u_reset_ring.stage1``.

Not done
--------

- With every other pad of the worst set (6 a rail) the drop is 2.11% on VDD
  and 1.83% on VSS on the signed-off layout; this half feed is an analysis of
  margin, not a permitted feed.
- Why the derivative needed more hold, repair and clock buffers than release
  1.0 was not traced path by path.
- The worst hold, +1.2 ps at FF in the shift mode on ``scan_in[0]``, is
  thinner than the stage's estimate of +4.9 ps, and no repair was aimed at it.
- The released views keep reading their output arcs at the external load
  alone, and are up to 16.8 ps late at SS and 9.3 ps at FF as a timer reads
  them.
