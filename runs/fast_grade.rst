900 ps grade
============

The 900 ps grade is a new implementation of release 1.1's function, from
synthesis at a 900 ps main clock to GDS, on the outline, pins, floorplan,
supply grid, scan and clock tree plans of the 970 ps grade. Its sources are
``rtl/`` with ``eco/rtl.patch`` applied to a copy (``make fast-source``), and
no timing patch was needed. Every stage is the release flow run with the
grade's settings, in ``build/fast``::

    make fast-gds fast-views
    make fast-paths PATHS_STAGE=place

Every tool ran on 8 threads. Placement figures are at SS (0.63 V, 100 C) with
5% OCV, ideal clocks and wires estimated from the placement. Later figures are
on propagated clocks, and from routing on extracted wires.

Synthesis
---------

The first synthesis used the settings of the 970 ps grade. Placement missed
the clock by 113.5 ps, against 33.0 ps at 970 ps. The worst paths of every
class but the dispatcher ended in the carry-propagate adder after a carry-save
tree (``product_sum1 + product_carry1`` in the lanes, ``result_sum8 +
result_carry8`` in the reciprocal unit, ``interest_sum3 + interest_carry3`` in
the accrual unit), or in a counter's adder in the request store. Synthesis had
built those adders as ripple chains of full adders, 14 to 16 carry stages of
about 44 ps each::

    u_recip.result_carry8[7]$_DFF_P_/QN        146.8
    ...  14 full-adder carry stages, 19 to 40 ps each
    u_recip.result_floor9[35]$_DFF_P_/D        941.6   required 829.9   slack -111.7

The synthesis effort was raised to the highest setting that builds once and
then keeps the better of two builds, which the tools include sets for the grade.
That built the adders as fast adders, cut 3,712 cells, and took the placement
to -57.0 ps. Two other settings were placed for comparison, and did better at
placement but not after the clock tree:

=============================  ========  ========  =========  ========  =========  ========
synthesis                      cells     placed    cell area  WNS (ps)  TNS (ps)   failing
                                         cells     (um2)                           endpoints
=============================  ========  ========  =========  ========  =========  ========
970 ps grade's settings        63,111    67,663    10,693.2   -113.5    -6,243.7   186
high effort (chosen)           59,399    63,838    10,450.7   -57.0     -5,062.4   322
high effort, speed goal        62,006    66,194    10,610.0   -36.4     -1,232.7   103
highest effort                 59,248    63,743    10,450.8   -62.4     -1,278.3   138
highest effort, speed goal     58,412    62,579    10,381.5   -38.1     -1,406.0   112
=============================  ========  ========  =========  ========  =========  ========

The speed goal, which keeps speeding paths past the clock, went through the
clock tree as well. Its tree came out 59 ps longer (335.7 ps mean arrival at
SS, against 276.9 ps), its repair ended at +3.3 ps, against +12.3 ps at high
effort, and ``scan_in[0]`` then missed hold in the shift mode by 28.9 ps at SS.
The high-effort netlist was kept.

Worst paths by class at placement
---------------------------------

``make fast-paths PATHS_STAGE=place`` sorts every endpoint within 200 ps of
failing into the classes below, by its start, end or port. Figures are from
the kept netlist, against the first synthesis.

===================  ===============  ===============  ==============================================
class                first synthesis  kept netlist     worst path of the kept netlist
===================  ===============  ===============  ==============================================
lane loop            -39.1 ps         -35.3 ps         ``operand0`` to ``product_sum1``, through the
                                                       partial products
reciprocal passes    -111.7 ps        -18.6 ps         ``first7`` to ``result_sum8``
accrual              -75.6 ps         -32.1 ps         ``accrued2`` to ``interest_sum3``
tick solver          -30.7 ps         -57.0 ps         multiplier operand to ``u_reduce.value``
dispatcher           -113.3 ps        -50.2 ps         ``stage2_index`` to ``stage3_low``
request store        -113.5 ps        +25.4 ps         ``read_in_flight`` to ``count``
SRAM read registers  not failing      -29.9 ps         ``u_terms.rdata`` to the solver's terms word
request port         not failing      +146.9 ps in,    ``req_valid`` to ``u_intake.accepted``
                                      +132.4 ps out
quote port           not failing      +197.3 ps out    ``u_quote.quote_valid`` to ``quote_valid``
tick port            not failing      over 200 ps
===================  ===============  ===============  ==============================================

Once the adders were fast, each remaining class was limited by fan-out ahead
of a carry-save tree: a multiplier operand bit drives 20 to 60 partial-product
gates, which synthesis leaves to a single buffer at placement (the tick
solver's operand bit drives 57 loads, the accrual's ``accrued2`` bit 42 and the
lane's ``operand0`` bit 21). The dispatcher's third stage is a 4-to-1 select of
the 33-bit remaining term by ``stage2_index`` followed by a 33 by 19 bit
multiplier. None of these paths misses by more than the clock tree stage's
repair wins at 970 ps (about 60 ps), so they were left to the layout's repair,
which sizes and buffers each fan-out with the placement in view. No RTL change,
useful skew or cone placement was needed. The port and SRAM classes meet with
their registers at the pins and in the macro channels, as in the 970 ps grade.

Outline, pins and the scan input of chain 0
-------------------------------------------

The floorplan stage sizes the core from the synthesized cells at 54%
utilization. The first layouts of the grade therefore came out on a die of
215.460 by 153.900 um, 0.8 um smaller each way than release 1.0's, and the pin
placer put the pins elsewhere, so the LEF was no drop-in. The grade now takes
its die and every signal pin's shape from release 1.0's committed abstract
(``views/pricing_engine.lef``, ``FLOOR_ABSTRACT``), and the floorplan stage
copies them in place of sizing the core and placing the pins. The macros then
land where release 1.0 has them, by the same script. The PINS section of the
grade's floorplan and placed DEF equals release 1.0's, supply straps included.
On the larger core the placement missed by 78.6 ps, with the request store's
write pointer worst, and the clock tree stage's repair met it by 27.2 ps.

On the smaller die, the routed layout missed hold in the shift mode at FF by
6.3 ps at ``u_ring.stage_word[1]/SI``, the first flop of chain 0, fed from
``scan_in[0]``. The constraints counted ``scan_in[0]`` from ``clk``, so its
path to a ``ring_clk`` flop was a crossing, bounded to one main period
(``set_max_delay 900``) from an input delay of 450 ps after a clock insertion
of about 296 ps at SS. That left 25.8 ps of functional setup on the path, and
the repair could not add the hold buffers that the shift mode needs on the same
path at FF::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: u_ring.stage_word[1]$_DFF_P_ (clocked by ring_clk)
    Path Type: max   Mode: func   Corner: ss
     450.0  746.0 v input external delay
    ...  input buffer and three hold buffers
             858.8   data arrival time
     900.0  900.0   max_delay
             884.6   data required time
              25.8   slack (MET)

A hold margin of 25 ps on the global routes, in place of 15 ps, was tried
first: the repair inserted 9,110 hold buffers (4% of the cell area) over the
scan paths, and the path still missed by 7.0 ps after detailed routing. That
margin was dropped. The grade now counts ``scan_in[0]`` from ``ring_clk``, the
clock of the flop that it feeds, with the same 450 ps budget
(``constraints/grade_900.sdc``). The hold repair then reached its 15 ps margin
on that path, and the routed layout held +11.8 ps at FF. The 970 ps grade keeps
its released constraints, whose path had 70 ps more room.

Layout runs
-----------

==============================  ==========  ==========  ==========  ==========  ============
run                             place WNS   clock tree  routed      routed      hold repair
                                (ps)        WNS (ps)    WNS (ps)    hold (ps)   on global
                                                                                routes
==============================  ==========  ==========  ==========  ==========  ============
own die, ``scan_in[0]`` from    -57.0       +12.3       +12.1       -6.3        3,800
``clk``                                                             (shift FF)  buffers
own die, hold margin 25 ps      -57.0       +12.3       +13.1       -7.0        9,110
                                                                    (shift FF)  buffers
own die, ``scan_in[0]`` from    -57.0       +2.1        +19.5       +11.8       log not kept
``ring_clk``
release 1.0's die and pins      -78.6       +27.2       +28.5       +10.5       3,772
                                                                                buffers
==============================  ==========  ==========  ==========  ==========  ============

Setup is at SS in the functional mode and hold the worst of both modes at FF,
each as the stage reports it.

After the clock tree the repair met the clock by 27.2 ps at SS, and the routed
layout by 28.5 ps on the stage's extraction, with no gcell edge overflowing. It
added 705 buffers and resized 21,368 cells in the clock tree stage, most of
them to another threshold flavor, and the hold repair on the global routes
added 3,772 hold buffers, about as many as at 970 ps.

Leakage recovery
----------------

The recovery swaps cells to slower flavors while each keeps 15 ps of setup and
the hold floor, as at 970 ps. It kept the clock at 15.0 ps on the stage's
extraction and every other figure as it was. Every class then ends at the
15 ps floor (``make fast-paths PATHS_STAGE=leakage PATHS_SLACK=40``):

===================  ==========  ========================================================
class                worst (ps)  worst path after recovery
===================  ==========  ========================================================
lane loop            +15.0       ``operand0`` to ``product_carry1``
reciprocal passes    +15.1       ``first_floor5`` to ``error_sum6``
accrual              +15.2       ``accrued2`` to ``interest_sum3``
tick solver          +15.0       multiplier operand to ``u_reduce.value``
dispatcher           +15.0       ``stage2_index`` to ``stage3_high``
request store        +17.0       ``count`` to ``write_pointer``
SRAM read registers  +18.7       ``u_terms.rdata`` to the request's terms fields
ports                over 40
===================  ==========  ========================================================

==================================  ==================  ==================  ==================  ==================
figure                              970 ps, before      970 ps, after       900 ps, before      900 ps, after
==================================  ==================  ==================  ==================  ==================
cells (census)                      76,423              76,423              77,288              77,288
SLVT                                11.1%               4.5%                7.9%                4.2%
LVT                                 19.7%               11.4%               24.1%               13.6%
RVT                                 69.2%               84.1%               68.0%               82.3%
TT standard-cell leakage (stage)    95.77 uW            49.22 uW            77.23 uW            45.98 uW
SS setup WNS (stage)                +22.4 ps            +14.7 ps            +28.5 ps            +15.0 ps
FF hold WNS (stage)                 +8.8 ps             +8.8 ps             +10.5 ps            +10.5 ps
==================================  ==================  ==================  ==================  ==================

The 970 ps columns are release 1.0's (run record Leakage recovery). The 900 ps
grade starts with fewer SLVT cells than the 970 ps grade did: the faster
adders need no low-threshold cells, and the clock tree stage's repair sized
with the flavors in view.

Sign-off
--------

The first full sign-off of the grade (``make fast-signoff-command``, without
``--release``) passed 31 checks and failed ``record`` alone, because
``runs/signoff.csv`` had no row of the grade. ``frozen`` compared the pins, the
pin order and the outline with release 1.0's final DEF and found no change. The
planted faults were caught 11 of 11, and the release-only one was not run. The
own checks passed on the grade's netlist, DEF and views (``make
fast-signoff-checks``): reset X check 30 passed, scan shift 99 passed, layout
measurements 6 passed, views SS and FF timing 289 passed each, LEF 14,
constraints 15, and the hand-off netlist proved equal to the RTL. The grade's
LEF equals release 1.0's byte for byte.

::

    PASS  slack        36 of 36 items passed, 247 s
    PASS  frozen       3 of 3 items passed, 274 s
    PASS  ir           2 of 2 items passed, 1054 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 439 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pricing_engine_fast: run once with --record, and commit it
    SIGNOFF FAIL pricing_engine_fast (not signed off): 31 passed; failed: record; not applicable: antenna, levels

The worst setup path is the tick solver's state into a clock gate enable
(``u_solver.state[0]`` to ``u_solver.u_context.u_gate.u_cell/ENA``, +15.0 ps at
SS), and the worst hold a scan path at FF (``lanes[0].u_lane.addend0[36]`` to a
scan input in the dispatcher, +9.4 ps).

The release run of release 1.2 rebuilt the grade from a clean checkout with
the same final DEF and views, and gave SIGNOFF PASS with 32 checks passed,
``record`` and the release-only fault included, and every figure as above
(run record Releases).

The two grades
--------------

==================================  =======================  =======================
figure                              970 ps (release 1.1)     900 ps
==================================  =======================  =======================
setup slack, SS                     +18.8 ps                 +15.0 ps
hold slack, FF / TT / SS            +2.8 / +7.7 / +14.1 ps   +9.4 / +18.3 / +28.9 ps
SLVT / LVT / RVT                    4.6 / 11.4 / 84.0%       4.2 / 13.6 / 82.3%
TT standard-cell leakage (stage)    49.22 uW (release 1.0)   45.98 uW
leakage at TT, sign-off             0.96 mW                  0.95 mW
power at the workload, TT           44.7 mW                  48.3 mW
macro power in it                   34.8 mW                  37.5 mW
IR drop, VSS / VDD                  1.46 / 1.20%             1.38 / 1.28%
synthesized cells                   63,087                   59,392
placed cells                        76,687                   77,288
standard-cell area                  11,573 um2               11,778 um2
die                                 33,509.3 um2             33,509.3 um2
mean ``clk`` arrival at the port     260.7 ps at SS           293.4 ps at SS
registers (sign-off)
==================================  =======================  =======================

The 970 ps figures are from release 1.1's release run and the 900 ps figures
from the grade's first full sign-off. Power rises with the clock, mostly in the
macros, whose figures the specification scales to the period. The sign-off's
leakage includes the macros' 0.9 mW.

Not checked
-----------

- Only one synthesis effort was carried through routing; the others were
  judged at placement and, for the speed goal, at the clock tree.
- The classes were read at placement and after recovery, not at each stage.
- ``rtl`` proves all but 293 registers' next states and compares those by
  random runs, as for release 1.0 and the ECO.
