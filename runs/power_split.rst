Power split and hold buffers
============================

The compact derivative of release 1.4 draws 45.85 mW at TT on the workload,
against 44.84 mW for release 1.0 and 44.73 mW for release 1.1. The macros take
34.84 mW of it, 20.34 mW from their timing views and 14.5 mW from the macro
allowance of the limits, and the standard cells take 11.01 mW. This record
splits the sign-off power of the three releases by part of the design, traces
every hold buffer of releases 1.0 and 1.4 to the class of path that it pads,
reads the clock gating at the workload and gives the reasons why the
derivative carries more hold, clock and repair buffers than release 1.0.

Every figure comes from the build and sign-off folders of the release run of
release 1.4 (commit ``6ec0e8d``), which were read in place and not rebuilt.
Release 1.0 is ``build/flow`` with ``build/signoff_full``, release 1.1
``build/eco/flow`` with ``build/signoff_eco``, and release 1.4
``build/compact/flow`` with ``build/signoff_compact``.

Running the analysis
--------------------

The targets are in ``scripts/power.mk``. The Makefile does not include it yet,
and these runs used ``make -f Makefile -f scripts/power.mk TARGET``.

``make power-split POWER_SIGNOFF_OUT=DIR POWER_DEF=DEF`` runs
``scripts/power_split.py`` on a sign-off folder and the final DEF that the
sign-off read, in about 6 s. It reads the report, the power table, the
activity and the TT parasitics of the folder, and the cell and macro LEF files
for the areas and pin directions. Each instance goes to the first part that
fits it:

===================  ===========================================================
part                 instances
===================  ===========================================================
macros               LEF class BLOCK
tap, fill and decap  tap, filler and decap cells
spare and tie cells  ``spare_*`` and tie cells
clock network        buffers, inverters and clock gates on the way from each
                     clock port (the report's ``period_NAME_ns``) to the sinks
hold buffers         ``hold*``
repair buffers       ``rebuffer*``, ``split*``, ``load_slew*`` and the repair's
                     other buffer names
port buffers         ``input*``, ``output*`` and ``scan_out_buffer_*``
registers            clock sinks and any other sequential cell (the lockup latch
                     included)
combinational logic  the rest
===================  ===========================================================

The power table books the switching power of a net on its driver. The clock
network therefore holds the clock wire and every clock pin that the trees
drive, the registers' included, while a register keeps its own internal power,
that of its clock pin included. The macro allowance is the ``[power]
macro_mw`` of the sign-off configuration for each macro instance, from
``signoff/NAME.toml`` by the report's name or from ``POWER_CONFIG``. The script
fails if a file is missing, if the power table and the DEF do not hold the
same instances, or if the parts add up to more than 2% off the report's
``power_mw``.

``make hold-trace`` runs ``scripts/hold_trace.tcl`` in the place-and-route
tool on ``HOLD_TRACE_DB`` at one corner (``HOLD_TRACE_CORNER``, FF by default)
on that corner's sign-off parasitics alone, with the flow's constraints of the
functional and shift modes, on 4 threads. Each run took about 18 s. For every
hold buffer the trace follows the net forward through buffers and inverters to
the sink pins and back to the driver, and takes the worst hold path through the
buffer in either mode. The class is the first row of this table that fits:

=============  ================================================================
class          path
=============  ================================================================
lockup latch   driven by the lockup latch or ending at it
ports          from an input port or to an output port
crossings      between ``clk`` and ``ring_clk``, or from or into a synchronizer
macro inputs   ending at a macro pin
scan shift     ending at a scan input (``SI``)
functional     every other path between registers
=============  ================================================================

The skew is the capture clock's arrival less the launch clock's, each midway
between early and late. A port path counts from its clock's mean arrival, as
the port budgets do. The unshared clock path is the launch and capture latency
below the last tree cell that the two clocks share. The constraints derate
clock cells and wires by 0.95 early and 1.05 late, which takes about 5% of the
unshared path from the hold slack where the midway skew does not show it. The
unpadded slack is the slack less the delay of the hold buffers on the path.
The trace also writes every scan hop (a scan input and the flop, latch or port
behind it) with its length and the number of hold buffers on it. ``make
hold-classes`` sets the traces of the sign-off folders in
``HOLD_TRACE_SIGNOFFS`` side by side.

Power split
-----------

The split of each release, at TT on the workload, in mW:

=====================  ========  ======  ========  ======  ========  ======
part                   1.0                1.1                1.4
---------------------  ----------------  ----------------  ----------------
\                      count     mW      count     mW      count     mW
=====================  ========  ======  ========  ======  ========  ======
clock network          1,299     2.238   1,300     2.242   1,661     2.945
registers              12,827    3.414   12,860    3.404   12,860    3.419
combinational logic    50,725    3.501   50,911    3.416   49,677    3.403
hold buffers           7,392     0.161   7,403     0.161   9,193     0.201
repair buffers         3,563     0.651   3,596     0.637   4,062     0.780
spare and tie cells    224       0.000   224       0.000   1,754     0.227
port buffers           393       0.037   393       0.037   394       0.034
macros                 7         20.338  7         20.337  7         20.344
tap, fill and decap    434,172   0       433,099   0       129,587   0
macro allowance                  14.500            14.500            14.500
total                            44.839            44.734            45.853
=====================  ========  ======  ========  ======  ========  ======

Each total equals the report's ``power_mw`` to the last digit, and the macros
with the allowance equal ``macro_power_mw`` (34.838, 34.837 and 34.844 mW). The
allowance is 4 x 2.5 mW for ``fakeram_256x128``, 2 x 1.5 mW for
``fakeram_256x64`` and 1 x 1.5 mW for ``fakeram7_128x64``. The clock network
equals the report's ``clock_power_mw`` in all three. In release 1.1 it holds
the ECO's clock leaf buffer ``eco_clock_leaf`` (0.021 mW), which a split by
name alone misses. The cell area without tap, fill and decap is 11,542.0,
11,573.2 and 12,025.3 um2, equal to the reports' ``cell_area_um2``.

Release 1.4 in detail, in um2 and mW:

=====================  ========  ========  =========  =======  =====
part                   area      internal  switching  leakage  total
=====================  ========  ========  =========  =======  =====
clock network          307.9     1.355     1.583      0.006    2.945
registers              4,690.4   3.090     0.320      0.009    3.419
combinational logic    5,733.0   1.376     1.994      0.034    3.403
hold buffers           733.9     0.150     0.050      0.001    0.201
repair buffers         309.2     0.105     0.666      0.009    0.780
spare and tie cells    221.1     0.226     0.000      0.000    0.227
port buffers           29.9      0.014     0.020      0.000    0.034
macros                 7,383.6   19.420    0.022      0.902    20.344
tap, fill and decap    4,400.3   0         0          0        0
=====================  ========  ========  =========  =======  =====

Of the clock network's 1.583 mW of switching, the nets that reach registers and
macros take 0.275 mW in wire and 0.614 mW in pins, and the nets between tree
cells 0.307 mW in wire and 0.387 mW in pins (release 1.0: 0.200, 0.571, 0.235
and 0.316 mW). The wire share is half the TT wire capacitance of each net times
the square of 0.7 V and the net's toggle rate, and the pins take the rest. The
spare cells draw 0.227 mW, nearly all of it the internal power of the 180 spare
flops, whose clocks run every cycle.

Hold buffers by class
---------------------

The trace at FF found the classes below (power at TT from the sign-off power
tables). No hold buffer pads the lockup latch in either release.

==================  =======  ========  =====  =======  ========  =====  ======
class               1.0                       1.4                       growth
------------------  ------------------------  ------------------------  ------
\                   buffers  area um2  uW     buffers  area um2  uW
==================  =======  ========  =====  =======  ========  =====  ======
scan shift          5,843    453.1     60.1   6,934    544.6     81.5   +1,091
functional          343      25.6      29.0   465      35.7      20.8   +122
macro inputs        187      15.2      8.7    353      29.5      15.7   +166
ports               622      55.1      62.5   653      58.4      82.2   +31
crossings           397      32.3      0.6    788      65.8      1.3    +391
total               7,392    581.3     160.9  9,193    733.9     201.4  +1,801
==================  =======  ========  =====  =======  ========  =====  ======

For the worst hold path of each padded endpoint, the medians at FF in ps
(release 1.0 / release 1.4):

============  ===========  =========  ============  ============  ============
class         endpoints    buffers    skew          unshared      unpadded
                           an end                   clock path    slack
============  ===========  =========  ============  ============  ============
scan shift    5,383/5,910  1.09/1.17  0.8/0.5       140.9/152.2   7.9/7.7
functional    329/409      1.04/1.14  5.5/3.8       186.2/261.9   15.5/19.7
macro inputs  97/171       1.93/2.06  -9.3/6.5      212.2/255.7   21.7/12.8
ports         199/191      3.13/3.42  3.7/2.4       no tree       -16.8/-24.7
crossings     179/273      2.22/2.89  -4.0/3.9      313.5/374.5   14.6/-8.4
============  ===========  =========  ============  ============  ============

Of the crossings, 713 buffers in release 1.4 (358 in release 1.0) pad the
shift mode's paths from ``ring_clk`` command words into the write-data pins of
the ``u_terms`` macros, whose library hold time is 50 ps, and 65 (30) pad
paths from ``clk`` into ``ring_clk`` registers in the shift mode. The macro
inputs are ``clk`` paths of the functional mode.

The scan hops show where the padding goes. A hop whose launch and capture
flops hang on one leaf buffer, or behind one clock gate, is almost never
padded, and a hop between the subtrees of two gates mostly is:

============================  =====================  =====================
launch and capture clocks     1.0                    1.4
part                          hops, padded, buffers  hops, padded, buffers
============================  =====================  =====================
on one leaf buffer            4,112, 0.9%, 39        3,791, 0.3%, 11
behind one gate               731, 5.3%, 39          721, 1.4%, 10
behind two gates              7,051, 70.7%, 5,425    7,237, 74.4%, 6,215
behind a gate and ungated     552, 51.1%, 309        884, 53.8%, 675
ungated, two leaves           364, 9.9%, 38          390, 6.7%, 31
============================  =====================  =====================

The hops are equally short in both (median 1.62 and 1.73 um) and their midway
skew is 0.0 ps in both. The median unshared clock path of a hop grew from
104.8 to 134.9 ps, and the hops with more than 200 ps of it from 1,013 to
1,825. The 180 spare flops of release 1.4 sit on the chains, ungated, and the
318 hops into or out of them carry 262 hold buffers.

The trace at SS finds every class with more slack than at FF. The least slack
over all hold buffers is 11.6 ps at FF and 37.4 ps at SS for release 1.0, and
4.0 and 17.2 ps for release 1.4. FF binds the padding.

Clock gating
------------

The activity of the sign-off annotates the gated clock (``GCLK``) of every
clock gate, so the enabled share of a gate is the toggle rate of its gated
clock over that of its clock input.

=======================================  ================  ================  ================
figure                                   1.0               1.1               1.4
=======================================  ================  ================  ================
clock gates                              156               156               156
registers behind a gate                  11,671 (91.0%)    11,671 (90.8%)    11,671 (90.8%)
mean enabled share over those registers  9.2%              9.0%              9.0%
power of the registers behind gates      2.218 mW          2.165 mW          2.184 mW
power of the ungated registers           1.196 mW (1,156)  1.238 mW (1,189)  1.235 mW (1,189)
clock gates themselves                   0.087 mW          0.086 mW          0.086 mW
buffers behind the gates                 941, 0.716 mW     941, 0.698 mW     1,253, 0.895 mW
trunk to the gates alone                 42, 0.342 mW      42, 0.342 mW      48, 0.357 mW
trunk to gates and ungated sinks         24, 0.298 mW      24, 0.299 mW      31, 0.440 mW
trunk to ungated sinks alone             136, 0.795 mW     137, 0.817 mW     173, 1.167 mW
=======================================  ================  ================  ================

The trunk to ungated sinks holds the 7 SRAM clock buffers and, in release 1.4,
86 cells (0.604 mW) whose subtrees reach spare flops.

In release 1.4, 73 gates hold more than 64 registers each, 8,394 registers in
all:

====================  =====  =========  =========================================
enabled share         gates  registers  gates
====================  =====  =========  =========================================
under 1%              33     3,621      quote fields, lane contexts, solver
1 to 5%               18     2,188      dispatch, intake terms, store, multiplier
5 to 20%              15     1,725      accrual, reciprocal, dispatch stages, skid
20 to 90%             6      746        lane product, high and operand (66.5%)
90% and over          1      114        ``u_quote.u_out_gate`` (100%)
====================  =====  =========  =========================================

The ungated registers do not draw most of the clock and register power. In
release 1.4 they are 9.2% of the registers and draw 36.1% of the registers'
power, nearly four times their share by count. With the trunk that reaches
ungated sinks alone they come to 2.40 mW of the 6.36 mW of clock and register
power (38%), or 2.84 mW (45%) with the shared trunk. The gated registers with
their gates, the buffers behind them and the trunk to the gates come to
3.52 mW (55%). The 114 registers behind ``u_quote.u_out_gate`` are clocked in
every cycle of the workload, and that gate saves nothing there.

Why the derivative needs more buffers
-------------------------------------

The clock trees of the two releases, from the clock tree stage's logs and
DEFs:

=====================================  ==============  ==============
figure (clock tree stage)              1.0             1.4
=====================================  ==============  ==============
``clk`` sinks                          12,429          12,642
``clk`` buffers, leaf buffers          1,099, 917      1,454, 1,113
``clk`` sinks a leaf buffer            13.6            11.4
leaf slew aimed at                     37.5 ps         33.1 ps
``clk`` depth                          7 to 8          7 to 10
``clk`` latency at SS                  265.8-291.4 ps  307.0-326.5 ps
``clk`` tree wire                      31,625 um       38,267 um
clock gates reached before the last    140.7 ps        173.4 ps
register
``ring_clk`` buffers, depth            32, 4           38, 5
hold buffers after the stage           3,653           4,425
=====================================  ==============  ==============

The flow's own lines give the mean arrival at FF::

  1.0  Clock tree: FF ring_clk arrives at 162.8 ps behind 5 delay buffers, clk at 160.4 ps
  1.4  Clock tree: FF ring_clk arrives at 187.9 ps behind 6 delay buffers, clk at 187.8 ps

Hold buffers (1,801 more). The derivative's tree is deeper and reaches its
earliest clock gate 173.4 ps before its last register, against 140.7 ps. The
subtrees below the gates are longer, and a hop between two gates shares less
of its clock path. Under the derates of the constraints every 100 ps of unshared path takes
about 5 ps of hold. The scan chains, stitched by location, cross from one
gate's subtree to another's in 7,237 hops, and the buffers on those hops rose
by 790. The spare flops add ungated sinks among gated ones, and the hops
between a gated and an ungated clock took 366 more buffers. The rest of the
scan class moved little. Most of this padding is margin rather than
violation. At global route the worst FF hold slack was -5.7 ps in release 1.0
and -4.4 ps in release 1.4, but the route stage's 15 ps hold margin caught
3,146 and 3,719 endpoints and padded them with 3,714 and 4,696 buffers, and
the median scan hop still has only 7.7 ps of unpadded slack.

The crossings grew by 391 because their capture clocks now arrive a median
3.9 ps after the launch instead of 4.0 ps before it, mostly at the ``u_terms``
macros. Their median unpadded slack fell from +14.6 to -8.4 ps, and the padded
crossing endpoints rose from 179 to 273, with a median of 59.8 ps of padding
each. The macro inputs grew by 166 for the same reason on ``clk``. Their median
skew at FF went from -9.3 to +6.5 ps, and at the clock tree stage the SRAM
clock pins sat up to 17.7 ps ahead of the register mean at SS in release 1.0
and up to 13.1 ps behind it in release 1.4. The functional class grew by 122
with its unshared clock path (186 to 262 ps), and the ports by 31.

Clock buffers (362 more). The buffers behind the gates rose by 312 (941 to
1,253) and the trunk to ungated sinks by 37, of which 86 cells now reach spare
flops. The tree builder aimed the leaves at a slew of 33.1 ps against 37.5 ps
and built 196 more leaf buffers for 213 more sinks, the 180 spare flops among
them. The clock network drew 0.707 mW more: 0.372 mW in the trunk to ungated
sinks, 0.179 mW behind the gates, 0.142 mW in the shared trunk and 0.015 mW in
the trunk to the gates.

Repair buffers (499 more by this split, 507 more ``rebuffer*``). Counted by
name in the stage DEFs, the ``rebuffer*`` cells stood at 3,891 against 4,419
after placement, 3,483 against 4,064 after the clock tree stage and 3,526
against 4,033 after routing. The difference comes from the placement's
repair, which met a slower placement on the smaller die. Setup at SS on ideal
clocks was -22.3 ps (TNS -264 ps) for release 1.0 and -95.1 ps (TNS
-10,242 ps) for the derivative (record Compact derivative).

A bad input
-----------

The split was run once on a copy of the release 1.4 sign-off folder whose
power table was cut off after 9,000,000 bytes, in the middle of a line::

  Power split: reading /tmp/signoff_truncated
  Power split: 209195 components and 86538 nets in .../build/compact/flow/final/pricing_engine.def
  FAIL: /tmp/signoff_truncated/power/instances.tsv line 148044 has 4 fields, not 6

and ``make power-split`` stopped with an error. Cut after 150,000 whole lines,
the same table failed with ``FAIL: 59196 instances of the layout have no
power, such as _100098_``.

Not checked
-----------

- The trace reads the final layouts alone. It does not replay the repairs, so
  the slack that each buffer was inserted against is not known. Many padded
  endpoints now keep far more slack than the margin (median 54.7 ps at the
  macro inputs and 50.9 ps at the crossings of release 1.4), and no buffer was
  tried for removal.
- The trace times the flow's constraints (``flow.sdc`` and ``shift.sdc``), not
  the sign-off's ``func.sdc``. TT was not traced, and release 1.1 was not
  traced.
- The wire share of the clock switching rests on the power table's switching
  model at 0.7 V and was not checked net by net.
- Why the tree builder aimed the derivative's leaves at 33.1 ps, and whether
  the spare flops on leaves of their own or off the chains would save buffers,
  was not tried.
