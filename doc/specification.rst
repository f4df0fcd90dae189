Pricing engine specification
============================

The pricing engine turns bond quote requests into clean prices. A request names
a bond in a 1,024-entry terms table and gives either a yield or a spread to one
of 128 benchmarks. The engine discounts the bond's cash flows by Horner's rule
in pricing lanes, one step per lane per cycle, and returns a 128-bit quote
record. Benchmark price ticks are solved for yield by Newton's method on the
same lanes, and the result replaces the benchmark yield. A register ring on its
own clock loads the tables and reads status.

The engine is one flat hard macro, ``pricing_engine``, on ASAP7. The responder
carries four of them, one per desk segment, on one register ring. This
specification has four chapters besides this one:

- Interface: ports, records, the ring, counters, resets and the order of events
  on shared resources. It is enough to verify the engine from its ports.
- Arithmetic: every number, bit for bit. The reference model follows it.
- Units: the hierarchy and the ports between units.
- Integration notes: what chip integration needs to place the macro.

Operation
---------

A request flows west to east. Intake registers the request port next to the
pins, reads the bond's terms in the next cycle and forms a 128-bit queued record
from the request and the terms. The record waits in the 256-entry request store.
The dispatcher pops it, reads the benchmark yield for a spread request, and
forms the yield, the discount factor of one period, the simple-interest factor
of the first period and the accrued interest, with the reciprocal and accrual
units. It reserves an entry in the quote output and keeps the context prepared
for a lane.

Each lane has four slots. A slot holds one request and advances it by one step
every four cycles, which is the depth of the loop through the 40 x 32
multiply-add, its rounding and saturation. The four slots interleave, so a lane
retires one step per cycle. A request of ``N`` coupons takes ``N + 3`` steps:
``N`` Horner steps, the first-period discount, the accrued-interest subtraction
and the hand-off to the quote output. Quotes leave in completion order and carry
the request's tag.

A tick is queued in the tick solver. The solver reads the benchmark entry and
the benchmark bond's terms, and runs four Newton iterations. Each iteration
evaluates the price sum and its derivative in four half-passes, in two held
slots of each of lanes 0 and 1, joins the halves and updates the yield. The
solver writes the new yield back unless a ring write to that benchmark arrived
meanwhile.

Throughput and lane count
-------------------------

A twenty-coupon request holds a slot for 23 steps, or 92 cycles. With ``LANES``
lanes of four slots, a stream of such requests is served at ``23 / LANES``
cycles a quote: 11.5 with two lanes, against the goal of 12, and 23 with one.
``LANES`` is therefore 2 or 3, whichever gives a count nearer the planned
50,000 placed cells. The first synthesis of the full design with two lanes gave
61,571 cells, and one lane alone synthesizes to about 7,000 cells, so three
lanes would give about 68,600. ``LANES`` is 2 (run record ``placement_trial``).

A tick solve takes about ``280 + 8 N`` cycles from the tick port to the
write-back, about 790 for a 64-period benchmark, inside the 1,024 cycles
between ticks. While a tick is queued or solved, four slots are held for it,
and the request rate falls to that of the remaining slots.

Clocking
--------

=============  ========  ==========================================================
clock          period    what it clocks
=============  ========  ==========================================================
``clk``        970 ps    everything but the ring node, SRAMs included
``ring_clk``   10 ns     the ring node and its synchronizers, asynchronous to ``clk``
=============  ========  ==========================================================

``clk`` enters at the middle of the west edge. The SRAM clock pins join the
register tree of ``clk`` rather than a tree of their own, so that read data and
the read registers share one insertion delay. ``ring_clk`` enters at the south
edge.

Every register bank with a load enable is clocked through a ``clock_gate``
wrapper, whose test input is ``scan_en``. A gate is enabled in its domain's
reset, because the synchronous reset acts only on a clock edge. Valid, busy and
count flops are never gated.

The crossings between the two clocks are toggle handshakes through two-flop
synchronizers, with the data held stable in registers while the toggle is
pending, and the reset states of both domains. The constraints bound every
crossing path to one main clock period.

Modes
-----

=========  ==========================================================================
mode       setting
=========  ==========================================================================
``func``   ``clk`` at 970 ps, ``ring_clk`` at 10 ns, ``scan_en`` at 0
``shift``  both clocks at 10 ns with aligned edges, ``scan_en`` at 1, 16 chains from ``scan_in`` to ``scan_out``
=========  ==========================================================================

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers, so the clock
tree's insertion delay is outside them. Registers on port paths must lie within
30 ps of that mean.

=================  =========  ======================================================
port               outside    what is left inside the 970 ps period
=================  =========  ======================================================
``req_*`` in       630 ps     310 ps after 30 ps uncertainty, for the wire and setup
``req_ready`` out  630 ps     310 ps for clock-to-output, an output buffer and wire
``tick_*`` in      440 ps     500 ps to the first flop
``quote_*`` out    480 ps     460 ps for clock-to-output and the channel wire
``quote_ready``    430 ps     510 ps to its first flop
``ring_*``         4 ns       of the 10 ns ring period
=================  =========  ======================================================

The request port's 310 ps hold no logic: request flops and the ``req_ready``
flop sit at the west pins. Timing closes at the SS corner (0.63 V, 100 C) with
5% on-chip variation on cells and wires, and hold closes at SS and FF. Clock
uncertainty is 30 ps for setup and 8 ps for hold.

900 ps grade
------------

A second speed grade runs the function of release 1.1 from a 900 ps main clock
(1.111 GHz), for a responder whose decoders and encoder run from the same
clock. It drops into the place of the 970 ps grade: the same die, pins, pin
order, modes, scan, threshold mix and drop limit. Each budget of a port on the
main clock keeps its share of the period, because the chip's logic on the
other side of the port speeds up with it. The ring clock, the ring budgets and
the scan shift are those of the 970 ps grade. Uncertainty stays 30 ps for setup
and 8 ps for hold.

=================  =====  ============  ===========  ============  ===========
port               share  outside, 970  inside, 970  outside, 900  inside, 900
=================  =====  ============  ===========  ============  ===========
``req_*`` in       65%    630 ps        310 ps       585 ps        285 ps
``req_ready`` out  65%    630 ps        310 ps       585 ps        285 ps
``tick_*`` in      45.4%  440 ps        500 ps       408.6 ps      461.4 ps
``quote_ready``    44.4%  430 ps        510 ps       399.6 ps      470.4 ps
``quote_*`` out    49.5%  480 ps        460 ps       445.5 ps      424.5 ps
``scan_*``         50%    485 ps        455 ps       450 ps        420 ps
``ring_*``         --     4 ns          5.97 ns      4 ns          5.97 ns
=================  =====  ============  ===========  ============  ===========

The share of the 970 ps grade is its budget over 970 ps, rounded as the
specification's limits give it (630 ps is 64.95%, taken as 65%). Inside is what
is left of the period after the outside delay and the 30 ps of setup
uncertainty; it holds the wire, the input or output buffer and the register's
setup or clock-to-output time, counted from the mean clock arrival at the
registers.

Inside the engine, a register-to-register path has 870 ps at the 900 ps grade
after the setup uncertainty, against 940 ps, and loses a further 5% to the
on-chip variation of its cells and wires and the setup time of its capture
flop. The paths that cross between ``clk`` and ``ring_clk``, and those from the
asynchronous reset pins, are bounded to one main period: 900 ps at this grade.
The flow keeps 5 ps of setup and 15 ps of hold on the global routes, and the
leakage recovery keeps 15 ps of setup on every path, at both grades.

``scan_in[0]`` starts chain 0 on the ring domain's flops. The 970 ps grade
counts its functional budget from ``clk``, which makes its path to the first
ring flop a crossing bounded to one main period. At 900 ps that bound, less the
450 ps budget and the clock's insertion delay, left about 26 ps at SS for the
hold buffers that the shift mode needs on the same path at FF, and the path
missed hold at FF after routing (run record 900 ps grade). The 900 ps grade
therefore counts ``scan_in[0]`` from ``ring_clk``, the clock of the flop that it
feeds, with the same 450 ps budget.

The constraints carry the grade as a setting: ``grade_970.sdc`` and
``grade_900.sdc`` hold the main period and the port budgets, and each mode's
file reads the grade's. The flow, its floorplan, pin, supply grid, scan and
clock tree plans are the same for both grades.

Floorplan
---------

The die is a rectangle 1.4 times as wide as it is tall. Its core area is the
macro area plus the scan-inserted standard-cell area, divided by the starting
utilization of 0.54. The outline is fixed at RTL freeze, and the run records
give the figures it was derived from.

=====================  ======  ==============  ===========
macro                  count   size (um)       area (um2)
=====================  ======  ==============  ===========
``fakeram_256x128``    4       16.72 x 84.0    5,617.9
``fakeram_256x64``     2       16.72 x 42.0    1,404.5
``fakeram7_128x64``    1       16.72 x 21.6    361.2
total                  7                       7,383.6
=====================  ======  ==============  ===========

The plan assumed about 7,300 um2 of cells, for a core of about 195 by 139 um.
The first synthesis gave 10,225 um2 with scan flops, so the core is
214.056 by 152.280 um inside a die of 216.216 by 154.440 um (1.400:1).

::

        +-----------------------------------------------------+----------+
        |      T0  ch1  T1 T2  ch2  T3 S0  ch3                |          |
 west   |     (MY)     (R0)(MY)    (R0)(MY)                   |  lane 0  |  east
 req_*  | intake                       S1                     |          | quote_*
 clk    |                             (MY)                    +----------+
 tick_* |                                                     |          |
        | tick solver   B   dispatcher, reciprocal, accrual   |  lane 1  |
        |                   control registers                 |          |
        +-----------------------------------------------------+----------+
 south              ring_*, ring node, scan_*

The macros stand in one row against the north edge in data-flow order, from
about 20 um east of the west edge: the four terms banks T0 to T3, then the store
column S0 over S1. Each column is 16.72 um wide and 84 um tall. ASAP7 fakeram
pins are all on one vertical edge, on M4, so the macros face each other in pairs
across 12 um channels, and a mirrored macro (MY) has its pins on the east side.
The row ends about 140 um from the west edge (20 + 5 x 16.72 + 3 x 12 =
139.6 um). Read registers and the hold buffers of the macro inputs sit in the
channels, and soft blockages keep other cells out of the channels' mouths. The
benchmark macro B stands on the south edge beside the tick solver. The lanes
take the east end of the die, one above the other, next to the quote pins.

The west edge carries 229 pins and the east 130, on M4 and M6. The south edge
carries the ring and scan pins on M5 and M7.

Spare cells
~~~~~~~~~~~

From release 1.3 the 900 ps grade carries spare cells, so that a late change
can go in by metal alone. They stand in clusters, each of 16 spare cells and
a ``TIELOx1`` that ties their inputs low:

==========  ========================  ====================================
kind        cell                      in a cluster
==========  ========================  ====================================
NAND2       ``NAND2x1``               2
NOR2        ``NOR2x1``                2
inverter    ``INVx2``                 2
XOR, XNOR   ``XOR2x1``, ``XNOR2x1``   1 each
AOI, OAI    ``AOI21x1``,              1 each
            ``OAI21x1``,
            ``AOI22x1``,
            ``OAI22x1``
2-to-1 mux  ``AO22x1``                1, with an inverter on the select
buffer      ``BUFx4``                 1
scan flop   ``SDFHx1``                2
==========  ========================  ====================================

Every spare cell is RVT. The kit has no mux cell, so an ``AO22x1`` and one of
the cluster's inverters make one. The mix follows what changes need. The
release 1.1 ECO, a new 32-bit counter, took 216 cells: 33 flops, 55 inverters,
82 AND-OR and OR-AND gates (mostly ``AO21`` and ``OA211``), 23 two-input gates,
one XOR and one buffer. The fixes that a metal change most often makes are a
qualified condition (a NAND2 or NOR2 with an inverter, or an AOI21 or OAI21), a
changed decode of a status or state field (an XOR or XNOR, as in counter 2 of
release 1.3), a changed select (the mux), a polarity (an inverter), a long net
(the buffer) and a state bit (a flop). A whole new counter needs several
clusters.

The clusters follow the logic. The standard-cell area is cut into tiles of
21.6 um (80 rows), and every tile with at least 25 cells after global placement
gets a cluster at the centroid of its cells. A tile with a quarter more cells
than the mean, or whose registers come a third or more from the lanes, the
reciprocal and accrual units and the control registers, gets two, at the
centroids of its west and east halves. This gives 104 clusters, 39 tiles with
two, for 1,664 spare cells and 104 tie cells, 2.27% of the placed cells (1,768 of
77,886 in release 1.3's base).
About 95% of the cells lie within 10.7 um of a cluster, and the farthest, a
port register at the west edge, lies 27.6 um away. ``scripts/spare_census.py``
counts them and measures the reach on any DEF of the grade.

The spares are inserted after global placement, before the scan stitch and
the port buffers, and the detailed placement legalizes them with the rest.
Their gates and tie cells are dont_touch from insertion. The spare flops take
``clk``, so the clock tree reaches them, and ``scan_en``; the scan stitch puts
them on the chains by location with every other flop, so the chains stay 16
and differ by at most one flop, and a flop that an ECO takes is already on a
chain and scanned. They become dont_touch once the tree is built, because the
tree builder stops on a dont_touch sink. Their D input is tied low, so in a
capture they load 0.

Decap
~~~~~

Decap cells fill part of the free rows between the clock tree and routing. The
workload draws 48.3 mW at 0.7 V in a 900 ps cycle (release 1.2), 62 pC a
cycle, which is 89 pF switched. Decap that carried a clock edge's burst alone
would need several times that, and the free rows after the clock tree
(11,966 um2) hold about 230 pF at most. The amount is therefore set by room: a
quarter of the free sites, and at most half of any tile's, so that the repair
on the global routes, fill and later changes keep room everywhere. That gives
about 3,000 um2 and 56 pF, in ``DECAPx10``, ``DECAPx6`` and ``DECAPx4`` cells
(about 6.2, 3.7 and 2.5 fF, counting 0.103 fF a fin of gate, from the input
capacitance of ``INVx1``).

Decap goes first where the switching is. Tiles of 10.8 um are weighed by their
cells: a clock buffer or clock gate counts 12, a flop 3 and any other cell 1,
and a tile whose registers are mostly the lanes' and the reciprocal unit's
counts twice. The tiles are filled in order of weight, one cell a gap at a
time, so that a tile's decap spreads over its rows, each cell leaving two sites
free beside it. Fillers take the rest after routing. Decap and fillers are
physical cells: the static drop does not count their charge, and the threshold
census leaves them out, while the spare cells are in it.

Power
-----

Rails are on M1 and M2 and straps on M5 and M6, as in the kit's grid, with a
mesh on M8 and M9 whose M9 straps are the block's supply pins. M5 straps cross
each macro to reach its M4 supply pins. M8 and M9 carry no signal, so signals
route on M1 to M7.

Static IR drop must stay within 2% of the supply on each rail, with 2.5 mW per
``fakeram_256x128`` and 1.5 mW per other macro added to the workload's power.
The engine is a flat macro in a larger chip, so the 2% is the engine's own share
of the chip's drop budget, measured from its M9 pins.

Scan
----

Every flop is a scan flop in one of 16 chains whose lengths differ by at most
one. The chain that holds the ring domain's flops crosses to the main domain
once, through a lockup latch. No chain ends on a synchronizer's first stage. The
scan ports stand in the RTL with the outputs tied low, and the flow swaps and
stitches the flops.

Threshold voltages
------------------

Once timing closes, leakage is recovered on the closed database by swapping
cells between threshold flavors, to at most 35% SLVT and at least 30% RVT of the
cells, with LVT unrestricted. The recovered database must still meet every
timing target at both corners. The lane loop and the reciprocal passes are where
SLVT concentrates. The flow's leakage stage does this between routing and the
stream, and its run record gives the census and the TT leakage before and
after.

Compact derivative
------------------

From release 1.4 the engine also comes as a compact derivative,
``pricing_engine_compact``: the newest function at the same 970 ps clock and
with every other limit of this specification, on a smaller outline. Release
1.1's status counter 9 and release 1.3's counter 2 are in its RTL, and it is
implemented from synthesis on. Release
1.0, the 1.1 ECO, the 900 ps grade and its metal ECO are not changed by it.

Outline
~~~~~~~

The die is a rectangle 1.4 times as wide as it is tall. Its core is the macro
area plus the scan-inserted cell area of the patched copy's first synthesis,
divided by 0.70, inside the flow's 1.08 um core margin. The outline is derived
once, right after that synthesis (``make compact-outline``), and is committed
in ``flow/compact_outline.tcl``. Every later run reads it, so it never grows
after a failed run. The synthesis runs at high effort, as for the 900 ps
grade, because the high effort builds the adders behind the carry-save trees
as fast adders and gave the smaller netlist (62,099 cells and 16,612 um2,
against 62,917 and 16,634 um2 at the default effort).

==============================  ===========================
figure                          value
==============================  ===========================
macro area                      7,383.6 um2
scan-inserted cell area         10,325.7 um2
core                            188.730 x 134.190 um
die                             190.890 x 136.350 um (1.400:1)
die area                        26,028 um2 (77.7% of release 1.0's)
utilization at the floorplan    69.9%
==============================  ===========================

Floorplan
~~~~~~~~~

The data flow and the pin sides are those of release 1.0. Request and tick
pins are on the west edge, quote pins on the east, and ring and scan pins on
the south. Each edge keeps release 1.0's pin order and each pin its layer. The
pins are re-spaced by scaling their positions along the shorter edges, with
2 um kept at each corner, and set on the next track of their layer that keeps
the order and two tracks from the previous pin on that layer
(``flow/respace_pins.tcl``).

The macro row keeps its order, orientations and 12 um channels, but starts
14 um from the west edge instead of 20 um. The core is 134 um tall, so the
band under the 84 um terms banks shrinks from about 68 um to 48.6 um, and
about 1,000 um2 of logic that sat in that band must find room elsewhere. The
row therefore ends 133.6 um from the west edge, and the lanes get an east
column of 55 um over the full height. The intake keeps a 14 um strip beside
T0, which holds the request port registers and their buffers. The benchmark
macro moves from 50 um to 40 um from the west edge, under the tick solver,
which follows the row west. No fences are used; global placement puts the
units by their connections.

Power and feed
~~~~~~~~~~~~~~

The grid is release 1.0's, except that the M8 and M9 straps are 1.96 um wide
instead of 1.6 um. The M9 straps keep the 10.8 um pitch and both phases (VDD
at 10.08 + 10.8 k um, VSS at 6.48 + 10.8 k um) as the centres of the straps,
which gives 17 straps a rail, and stay the supply pins. The wider mesh is
needed because the worst pad set leaves the bottom 45 um of the core without a
pad. The benchmark macro, which draws 4.4 mW there, is then fed down the M9
and M8 mesh from the lowest pad row, and on release 1.0's grid it dropped
14.3 mV, over the 14.0 mV that 2% allows. The deck allows at most 2.0 um on
M8 and M9, and the pair keeps 1.64 um between its straps, over the 1.0 um
that wide straps need. The mesh carries no signals, and the layout was built
again from the floorplan with it.

The chip's pads keep release 1.0's grid: VDD pads at x = 10.08 + 43.2 i and
y = 9.68 + 38.7 j um, VSS pads 18.0 um east and 19.35 um north of them, each a
16 um pad fed at three points 6 um apart on the M9 strap under it. The engine
may sit at any x step of 10.8 um on that grid and at any height, which keeps
every pad on a strap of its own rail. A pad counts when all three of its feed
points lie on the strap. ``scripts/pad_sets.py`` goes through the four x steps
and every y offset in steps of 0.05 um.

=========  =========================  =======================================
rail       pads, worst to best        worst set
=========  =========================  =======================================
VDD        12 to 20                   x step 1 (10.8 um), y offset 2.65 um:
                                      4 columns by 3 rows, the bottom 45 um
                                      of the core without a pad
VSS        12 to 20                   x step 3 (32.4 um), y offset 22.0 um:
                                      4 columns by 3 rows
=========  =========================  =======================================

Among the sets of fewest pads, the worst is the one whose farthest core point
lies furthest from a pad (55.2 um, against 28.8 um for the best set). The 2%
drop target holds at that worst set, which ``signoff/compact_pads.toml`` gives
to the sign-off's drop analysis. The drop with the best set and with every
other pad of the worst set is analysed beside it (``make compact-pad-drops``).

Spares, decap and clock
~~~~~~~~~~~~~~~~~~~~~~~

The spare cells follow release 1.3's kinds and cluster rule, and the rule
sizes them to the smaller die by itself: 61 tiles of 21.6 um hold enough
cells, 35 of them take two clusters, which gives 90 clusters, 1,440 spare
cells and 90 tie cells. Decap takes a quarter of the free sites after the
clock tree, as in release 1.3. The free area is 4,432 um2 against about
12,000 um2, so decap shrinks to about 1,100 um2 and 20 pF.

The clock tree is built as in the other bases. The port registers of ``clk``
must stay within 30 ps of their clock's mean arrival.

Port hold
~~~~~~~~~

The hold at FF on the scan inputs is thin in every base, because the shift
paths from ``scan_in`` reach the first flop of a chain through a few buffers
only, and the flow's hold repair on the global routes aims at a margin of
15 ps. On the signed-off layout that repair reached only +1.3 ps in shift
mode at FF on the path from ``scan_in[0]`` into ``u_reset_ring.stage1``. The
stage's own extraction then gave +2.2 ps after detailed routing and +4.9 ps
after leakage recovery, and the sign-off's extraction +1.2 ps, 3.7 ps less. On
the first layout the same path read +4.1 ps in the stage and +4.3 ps at
sign-off. The step from the stage's estimate to the sign-off's is therefore
not a fixed offset, and the derivative's port hold margin is the sign-off's
figure, +1.2 ps. The FF view states the hold that the chip's scan routing must
give at the scan inputs.

Low-power revision
------------------

From release 1.5 the compact derivative also comes as a low-power revision,
``pricing_engine_low_power``. It is a drop-in for release 1.4: the same
function, clock, outline, pins and pin order, the same macro row, grid, spare
rule and decap rule, and its drop judged at the same worst pad set. Only the
power at the workload changes, to at most 44.2 mW.

Power target
~~~~~~~~~~~~

Release 1.4 draws 45.853 mW at the workload by its sign-off. Its macros draw
34.844 mW of that: 20.344 mW that the timer books on the seven instances and
the 14.5 mW of the macro allowance. The standard cells draw the other
11.009 mW. The target of 44.2 mW leaves them 9.356 mW, 85.0% of release
1.4's, so the revision must take 1.653 mW out of the standard cells at the
same activity. The revision did not reach it (run record Low-power revision).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The split of release 1.4's sign-off power by class of cell is in the run
record Power split. The switching power of a net is booked on its driver, so
the clock network's figure holds the clock wire and the registers' clock
pins.

==========================  ==========  =========
class                       cells       mW
==========================  ==========  =========
clock network               1,661       2.945
registers                   12,860      3.419
combinational logic         49,677      3.403
repair buffers              4,062       0.780
spare and tie cells         1,754       0.227
hold buffers                9,193       0.201
port buffers                394         0.034
standard cells              79,601      11.009
==========================  ==========  =========

Against release 1.1 at the same clock, the clock network draws 0.71 mW more.
Its tree has 1,454 buffers in up to 10 levels against 1,099 in 8, because its
leaves aim at 33 ps, the libraries' pace, against 37.5 ps on the larger die.
The hold buffers cost little power (0.2 mW) but much area (734 um2), and most
of them pad margin rather than misses. 90.8% of the registers sit behind the
RTL's 156 clock gates. Of the 1,382 clock pins that see every edge, 665 are
registers with an enable that holds them through a multiplexer, 327 of them in
the control registers.

Clock tree
~~~~~~~~~~

The tree's leaves drive larger clusters at a slower slew. A cluster of 32
registers is about a third of the register bits behind a typical clock gate
(75 on average) and fits a patch of about 7 um by 7 um at the design's 0.72
registers per square micron of core outside the macros. The leaves aim at 45 ps at SS,
which keeps the clock pins under the sign-off's 60 ps at TT by the SS-to-TT
slew ratio of about 1.3. The buffers stay BUFx4 to BUFx16f in LVT, and the
tree builder balances the gated branches with the free ones.

A tree of fewer levels arrives earlier, and the chip is balanced to the
derivative's mean ``clk`` arrival: 291.2 ps at SS and 177.6 ps at FF by the
layout measurements on its sign-off's parasitics. The final mean must stay
within 5 ps of these at both corners, and every port arc of the SS and FF
views within 5 ps of the derivative's views. The root is padded by buffers at
the clock tree stage, each step trying every pad size and keeping the one
that brings the worse corner nearest its target. The stage's estimate reads
the mean later than the extraction by a step that depends on the tree (14.1
and 10.1 ps for the derivative's tree, 1.7 to 5.7 ps for the new ones), so
the targets are the derivative's arrivals plus the new tree's step. Where
the extraction in the leakage stage still reads SS late, the buffers of the
top levels of the tree move to SLVT one level at a time. SLVT shortens SS
more than FF, and the flavors share their footprints, so the wires stay.

Scan order
~~~~~~~~~~

After the tree is built, the chains are stitched again so that neighbours on
a chain share a leaf net of the tree where they can
(``flow/scan_order.tcl``). A scan hop between two leaves of different gates
carries the skew of both branches, and most of release 1.4's scan hold
buffers sat on such hops. The 16 chains stay within one flop of each other,
the ring flops and the lockup latch stay at the head of chain 0, and no chain
ends on a synchronizer's first stage.

Hold margins
~~~~~~~~~~~~

The hold repair on the global routes keeps a margin by class of path, taken
from the spread between the global-route estimate and the sign-off on release
1.4 (run record Hold correlation), plus an allowance for the detailed routes.
The scan hops, the largest class, need 16.5 ps, which covers the functional
paths' 8 ps, and the repair keeps 16.5 ps between registers. The ports and
the heads and tails of the chains keep 30.5 ps, as the correlation gives
them. With 16.5 ps on the ports the repair left ``scan_in[0]`` into the ring
domain's first flop at -9.3 ps in shift mode at FF, and 30.5 ps moves most
port arcs of the views by more than 5 ps against release 1.4's, which the
chip sees as a timing change (integration notes, section Low-power
revision). Port paths and the lockup crossing are timed in shift mode inside
the repair, with their minimum port delays and the shift mode's uncertainty
from ``ring_clk`` into ``clk`` moved where their margin differs. Endpoints
that the repair leaves under the margin get buffers in front of their pins,
one at a time, while setup keeps 5 ps. The ring flops and the lockup latch
stay at the head of chain 0.

After the leakage recovery, a hold ECO on the routed database
(``flow/hold_eco.tcl``) times hold on the flow's own extraction at SS, TT
and FF in both modes and pads every endpoint under 8.5 ps, since that
extraction read no class more than 8.0 ps over the sign-off's hold. Each pad
is a buffer in front of the endpoint's pin, kept only while setup keeps 5 ps.
The layout's cells are locked, the new buffers take sites that the fillers
free, and only the nets on their pins are routed again. The stage fails if
more than 400 endpoints are under the margin, or if hold or setup is negative
after it. Where no endpoint is under the margin it leaves the layout as the
leakage recovery wrote it.

Data path
~~~~~~~~~

After setup closure on the global routes, every cell off the critical paths
is moved down in size, one size a pass, while its setup slack keeps 15 ps,
before the hold repair. The leakage recovery stays last and keeps SLVT at
most 35% and RVT at least 30%, and the TT standard-cell leakage must come out
at or under release 1.4's 52.18 uW.
