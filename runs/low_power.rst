Low-power revision
==================

The low-power revision is the compact derivative's function, outline, pins,
floorplan, grid and spare and decap rules, implemented again from the clock
tree on to draw at most 44.2 mW at the workload. Every figure here comes from
development builds on 8 threads (the clock tree trials on 4), at the commits
that record them. Power figures are the sign-off's power check at TT on the
workload, either in a full sign-off or in ``signoff run --only power`` on the
layout named. The goal was not met: the best layout draws 45.34 mW,
and the item is open in ``signoff/pending``.

Starting point
--------------

Release 1.4 draws 45.853 mW, of which the standard cells draw 11.009 mW
(run record Power split). The goal leaves them 9.356 mW. The same check on
release 1.4's routed DEF before its leakage recovery gave 46.009 mW, so the
recovery is worth 0.16 mW there.

Clock tree trials
-----------------

Each trial built the tree on the compact derivative's placement with the
clock tree stage of ``flow/cts.tcl`` and its repair, on 4 threads. The clock
power is the stage estimate of ``scripts/stage_power.tcl`` (TT, placement
parasitics, the release 1.4 workload's activity on the pins that synthesis
named, each clock net at the activity of its gate). It reads release 1.4's own
tree at 3.056 mW against the sign-off's 2.945 mW. Its logic figure propagates
activity through cells that the trial renamed, so it is not used to compare
trials. Latencies are the stage's estimate after the root padding, with the
targets of the first padding (306.8 and 187.8 ps). Setup is the stage's worst
slack at SS after its repair, and the area the stage's cell area.

=====  ==========  =======  ====================  =======  ============  ===========  ========  ==========
trial  leaf slew   cluster  cells of the tree     buffers  clock, mW     SS / FF, ps  setup     area, um2
=====  ==========  =======  ====================  =======  ============  ===========  ========  ==========
1.4    33 (pace)   24       BUFx4 to BUFx16f      1,454    3.056         306.8/187.8  +4.9      19,136
t1     50          32       BUFx4 to BUFx16f      1,322    2.768         314.7/187.1  +8.7      19,044
t2     56          40       BUFx4, x6f, x8        1,066    2.356         306.3/175.3  +10.3     19,401
t3     33 (pace)   24       BUFx4, x6f, x8        1,824    2.796         322.2/184.8  +2.7      19,095
t4     45          32       BUFx4 to BUFx12f      1,034    2.506         316.0/177.9  +18.1     18,999
t5     55          40       BUFx4 to BUFx16f      1,225    2.449         304.6/177.7  -1.7      19,191
t6     50          40       no BUFx12f            1,353    3.041         317.4/185.1  +18.6     19,156
t7     45          32       t4, 80 um spacing     1,326    2.631         316.7/179.9  +13.8     19,023
t9     50          40       BUFx4 to BUFx16f      1,308    2.716         302.8/177.5  +2.8      19,100
t10    45          32       BUFx4 to BUFx16f      1,070    2.575         309.6/184.8  -0.2      18,995
=====  ==========  =======  ====================  =======  ============  ===========  ========  ==========

Trees of fewer levels save clock power but arrive later at SS against FF
than release 1.4's, whose wide buffers drive long wires (SS over FF 1.63,
against 1.70 to 1.75 for t2, t4 and t5). A pad at the root delays both
corners by cells, about 1.7 times as much at SS, so it cannot bring such a
tree onto both of release 1.4's arrivals: t4 ended 9 ps late at SS and 10 ps
early at FF. t10 kept the full set of cells and met both estimates within
3 ps with two pad cells, for 0.48 mW less clock power, and was taken. t2, the
cheapest tree, cost setup (15,111 cells rebuilt by the repair against 8,113)
and missed FF by 12 ps.

The stage's estimate is not a fixed step from the extraction. On release
1.4's tree the routing stage's extraction read 14.1 ps (SS) and 10.1 ps (FF)
under the estimate, on t10's tree 2.5 and 1.9 ps, and on the tree of attempt
2 5.7 and 4.9 ps. The root targets were moved by these steps, and the
leakage stage trims the top of the tree to SLVT where the extraction still
reads SS late.

Attempts
--------

Attempt 1: tree, scan order and downsizing
  t10's tree padded to release 1.4's estimate, the scan chains re-stitched
  along the tree's leaves (``flow/scan_order.tcl``, 92% of hops on one leaf
  net against 31%), cells sized down off the critical paths on the global
  routes (``flow/downsize.tcl``), and release 1.4's hold margins (15 ps).
  The clock tree stage added 1,522 hold buffers against about 4,400. Power
  on the final layout: 45.340 mW.

Attempt 2: clock gates from synthesis
  Synthesis turned 33 enables of 8 bits or more (252 register bits) into
  clock gates, and the layout joined their test enables to ``scan_en``. The
  netlist proved equal to the RTL. The enables reach their gates earlier in
  the tree than the registers, so placement started 38 ps further from the
  clock (-132.9 ps), the repairs left 25% SLVT before the leakage recovery,
  and the routed layout met setup by 3.1 ps only. Power on the routed DEF:
  46.108 mW, against 46.009 mW for release 1.4's routed DEF. The registers
  drew 0.34 mW less and the clock tree 0.25 mW less, but the logic 1.06 mW
  more, most of it in SLVT adders. The leakage recovery was not run. The
  same gating on top of attempt 3 stopped at global route with hold
  -12.8 ps in shift mode at FF, so detailed routing was not started.

Attempt 3: spare flops on gated clocks, hold margins by class
  Attempt 1 with each cluster's spare flops on the gated clock of the
  nearest register behind an RTL clock gate (they switch only while that
  gate is open and shift as before), the hold margins of the run record Hold
  correlation (16.5 ps between registers, 30.5 ps on ports and chain ends),
  the leakage recovery's setup margin at 10 ps, and the root targets moved by
  attempt 1's step. Full sign-off: 45.061 mW, SIGNOFF FAIL on equiv,
  electrical, goals, faults and record. The spare flops drew 0.025 mW
  against 0.225 mW. The 30.5 ps on the ports moved 1,455 of the 1,528 arcs
  of the SS view by more than 5 ps against release 1.4's (``quote_data[90]``
  out by up to 150 ps at SS), the mean ``clk`` arrival at FF read 172.6 ps,
  5.2 ps early, a downsized INVx1 drove 32 pins at 371 ps of slew (limit
  320 ps), and the equivalence left the next state of ``spare_015_flop_0``
  undecided.

Attempt 4: the final layout
  Attempt 3 with the spare flops back on ``clk``, the root padded between
  its SS and FF targets, the top of the tree trimmed to SLVT in the leakage
  stage, drivers of more than eight pins kept at their size, the swaps of
  the leakage recovery put back where an output edge comes within 20 ps of
  the slew limit, the recovery's setup margin at 11 ps, and ``scan_in[0]``
  counted from ``ring_clk`` in the functional mode
  (``constraints/func_low_power.sdc``). With ``scan_in[0]`` counted from
  ``clk`` and 16.5 or 30.5 ps on the ports, the global route left
  ``scan_in[0]`` into ``u_reset_ring.stage1`` at -9.3 and -6.8 ps in shift
  mode at FF, because its functional path had 25 ps of setup at SS, less
  than one hold buffer, and detailed routing did not start. The clock tree
  stage added 1,714 hold buffers, the final layout holds 3,136 against
  9,193. Full sign-off with ``--record``: 45.340 mW, the only failure the
  power goal, which is open. The layout before the last slew fix read one
  pin at 323.7 ps of slew.

Hold ECO on the routed database
-------------------------------

``flow/hold_eco.tcl`` is the revision's last stage (``HOLD_ECO=1``), after
the leakage recovery, and its database is the one that the views and checks
read. It was added after the development sign-off, at commit ``26dc898``,
and run three times on attempt 4's recovered database (the same file as that
sign-off's, byte for byte), on 8 threads in the build and 4 in the trials:

=====================  =========================================================
run                    result
=====================  =========================================================
the revision, margin   0 endpoints under 8.5 ps on the flow's extraction (hold
8.5 ps                 WNS 11.9 ps at FF in both modes, setup WNS 10.8 ps at
                       SS); the database copied and the final DEF and netlist
                       left byte for byte, in 21 s
trial, margin 14 ps    6 endpoints under 14 ps, 2 scan hops
                       (``lanes[0].u_lane.slots[2].context_register[54]``,
                       11.9 ps) and 4 functional paths into
                       ``u_recip.lead8`` and ``u_quote``; 6 buffers added, the
                       84,087 cells of the layout kept in place, largest move of
                       a new buffer 0.8 um, 9 nets routed again with 0
                       violations, 15 fillers fewer; hold at FF from 11.9 to
                       14.7 ps, setup 10.8 ps as before
trial, margin 30 ps    21,556 endpoints under 30 ps, more than the 400 that the
                       stage repairs; the stage failed with that message and
                       wrote nothing
=====================  =========================================================

The first trial at 14 ps wrote a layout without its 4,815 decap cells,
because the tool's filler removal takes them too. The component count of the
DEF showed it, and the stage now removes the fillers by master name and
checks that every cell of the layout is kept in place and that the only new
cells are its buffers.

The trial's ECO layout at 14 ps, streamed to GDS, ran through ``signoff run
--only placement,routing,drc,lvs,slack,electrical,equiv,frozen`` under a
copy of the revision's configuration renamed for the trial
(``build/trial_configs/low_power_eco14.toml``, not committed), and passed
all eight checks: setup +15.3 ps at SS and hold +13.2 ps at FF, against
+11.6 ps on the revision's layout. The other checks were not run on it.

The stage as first committed copied the recovered database with its time, so
make read it as older than the stage's sum and ran the no-op stage again on
each call (24 s, once more in the release run's own checks of the revision);
the copy now takes the time of the run.

Sign-off and own checks
-----------------------

The development sign-off of attempt 4 with ``--record`` gave SIGNOFF OPEN:
30 checks passed (faults 13 of 13 among them, release-only faults not
planted), the power goal open, antenna and levels not applicable. The own
checks on its netlist, DEF and views all passed: reset X 30, scan shift 99
through the 16 chains, layout measurements 8 (with the mean ``clk`` latency
at 293.3 ps at SS and 175.2 ps at FF against 291.2 and 177.6 ps), and the
views check with SS and FF timing 289 each, LEF 14, constraints 15 and the
netlist proved equal to the RTL. CI on a clean clone of commit ``8c58aab``
with an empty HOME passed in 13 minutes 19 seconds, with this sign-off
running beside it; it was not timed alone.

Power by class
--------------

The sign-off's power at TT on the workload, split by ``scripts/power_split.py``
(mW; the macros with their allowance are 34.844 mW in both):

=========================  ===========  =========  =========  =========
class                      release 1.4  attempt 1  attempt 3  attempt 4
=========================  ===========  =========  =========  =========
clock network              2.945        2.430      2.407      2.440
registers                  3.419        3.380      3.382      3.433
combinational logic        3.403        3.638      3.594      3.615
repair buffers             0.780        0.644      0.630      0.597
hold buffers               0.201        0.143      0.143      0.149
spare and tie cells        0.227        0.225      0.025      0.225
port buffers               0.034        0.035      0.036      0.036
standard cells             11.009       10.495     10.217     10.496
total                      45.853       45.340     45.061     45.340
=========================  ===========  =========  =========  =========

Attempts 1 and 3 are split by cell name from their power tables and may book
a few cells differently from the script. The clock network of attempt 4 is
0.268 mW of wire and 0.614 mW of pins on the nets into registers and macros,
0.249 and 0.336 mW between tree cells, and 0.969 mW inside the tree's cells.
Of the 73 clock gates with more than 64 registers, 33 are open under 1% of
the cycles and ``u_quote.u_out_gate`` all of them (run record Power split).

Results against release 1.4
---------------------------

Release 1.4 from its release run, the revision from its development
sign-off (attempt 4):

===========================================  ==============  ==============
figure                                       release 1.4     revision
===========================================  ==============  ==============
power at the workload                        45.853 mW       45.340 mW
setup at SS                                  +18.6 ps        +15.3 ps
hold at FF, func / shift                     +7.3 / +1.2 ps  +11.6 / +11.6
hold at TT, func / shift                     +13.5 / +3.5    +22.1 / +22.1
hold at SS, func / shift                     +18.4 / +14.2   +35.4 / +35.4
mean clk arrival, SS / FF                    291.7 / 177.8   293.8 / 175.4
clock skew (sign-off)                        28.5 ps         39.3 ps
register clock slew, TT                      24.0 ps         30.8 ps
clock buffers of clk                         1,454           1,070
hold buffers                                 9,193           3,136
repair buffers                               4,062           3,488
placed cells                                 79,601          75,246
standard-cell area                           12,025 um2      11,642 um2
utilization at sign-off                      77.1%           75.6%
routed wire                                  509,896 um      496,115 um
Vt SLVT / LVT / RVT                          4.7 / 11.8 /    3.8 / 12.4 /
                                             83.6%           83.8%
TT standard-cell leakage                     52.18 uW        43.9 uW
IR drop at the worst pad set, VDD            1.79%           1.78%
===========================================  ==============  ==============

The hold at FF rose from +1.2 to +11.6 ps because the port paths keep
30.5 ps at global route and ``scan_in[0]`` counts from ``ring_clk``. The
revision's layout picture is ``runs/low_power_layout.png``, the
derivative's ``runs/compact_layout.png``.

The clock trees of release 1.0 and release 1.4 (release run of ``6ec0e8d``)
and of attempt 4. The depth and the stage's wire are the clock tree stage's
report of the tree it built, before the root pad (two buffers in the
revision); the arrival ranges are the earliest and latest ``clk`` sinks of
the layout measurements on the sign-off's parasitics with the derates off,
and the rest are the sign-off's figures:

=====================================  ==============  ==============  ==============
figure                                 release 1.0     release 1.4     revision
=====================================  ==============  ==============  ==============
``clk`` buffers                        1,099           1,454           1,070
``clk`` depth                          7 to 8          7 to 10         6 to 8
``clk`` tree wire, clock tree stage    31,625 um       38,267 um       35,597 um
clock wire, routed                     31,850 um       38,512 um       34,304 um
mean ``clk`` arrival, SS / TT / FF     260.4 / 192.7   291.7 / 218.4   293.8 / 218.0
                                       / 155.3 ps      / 177.8 ps      / 175.4 ps
``clk`` sinks, SS                      201.5 to 284.1  227.5 to 313.6  173.4 to 320.4
``clk`` sinks, FF                      124.3 to 171.1  131.9 to 194.4  103.2 to 193.2
clock skew, sign-off                   28.3 ps         28.5 ps         39.3 ps
register clock slew, TT                27.9 ps         24.0 ps         30.8 ps
clock network power                    2.238 mW        2.945 mW        2.440 mW
=====================================  ==============  ==============  ==============

The revision's sinks spread wider at both corners: its earliest sinks come
54 ps before release 1.4's at SS and its sign-off skew is 10.8 ps larger,
while the mean stays within 2.4 ps of release 1.4's.

Routed wire by class of net, from the final DEFs of release 1.0 and release
1.4 (release run of ``6ec0e8d``) and of attempt 4, by ``make wire-classes``
(``scripts/wire_classes.py``, the centre line of each net's routes; each net
in the first class that fits: clock, spare cells, hold buffers, repair
buffers, scan inputs, the rest):

============  ==================  ==================  ==================
class         release 1.0, um     release 1.4, um     revision, um
============  ==================  ==================  ==================
clock         31,850              38,512              34,304
spare cells   0                   4,018               3,929
hold buffers  46,100              70,558              29,787
repair        140,753             150,119             151,615
scan          52,630              50,918              69,857
the rest      201,210             195,771             206,623
all           472,543             509,896             496,115
============  ==================  ==================  ==================

The hold buffers' nets lost 40.8 mm. The scan class gained 18.9 mm because
5,123 more of its nets reach a scan input with no hold buffer between, while
its mean net fell from 8.0 to 6.1 um; the two classes together are 21.9 mm
shorter. The totals equal the routing stages' figures.

Worst hold of each port class by the sign-off, from release 1.4's release
run and the revision's development sign-off, by ``make port-hold``
(``scripts/port_hold.py``: the worst path into each endpoint, classed by its
input port or output port, so an input port's paths that are not the worst
into their endpoint are not seen), shift mode, in ps:

==================  ================  ================  ================  ================
class               release 1.4, FF   revision, FF      release 1.4, TT   revision, TT
==================  ================  ================  ================  ================
request in          26.3              38.2              44.7              65.9
``req_ready`` out   91.9              96.9              131.5             134.4
ticks in            17.5              30.6              30.7              57.0
``quote_ready`` in  46.2              40.8              76.8              62.2
quote out           53.2              59.9              82.9              85.5
ring in             7.3               29.9              13.5              39.8
ring out            81.8              87.5              120.7             127.5
scan in             1.2               28.6              3.5               42.6
scan out            64.7              60.8              96.3              88.9
==================  ================  ================  ================  ================

The functional mode gives the same figures but on the scan inputs, where
release 1.4 reads 20.2 ps at FF and 33.4 ps at TT, and the revision 28.6 and
42.6 ps. At SS every class of both has 14.2 ps or more. The script was seen to
fail on a sign-off folder without its timing tables and on a table cut off
among its hold rows, and the wire script on a DEF cut off before its nets.

What failed or was not checked
------------------------------

- The power goal: the best layout draws 45.34 mW against 44.2 mW. The
  standard cells draw 10.50 mW against the 9.356 mW left to them. The
  registers (3.38 mW) and the logic (3.6 mW) hardly moved. Most of the
  register power is in the clock pins of the 1,382 registers that see every
  edge, and of the gated ones while their gates are open. Gating more of
  them needs the RTL's enables behind its clock gate wrapper (665 registers
  with an enable are ungated, 327 of them in the control registers), which
  this release does not change, or synthesis gating that does not cost
  setup.
- ``mend_hold`` first judged setup against the worst slack of the whole
  layout and added nothing where that was already under 5 ps. It now judges
  the paths through each new buffer; in attempt 4 it had nothing to mend.
- 1,398 of the 1,528 arcs of the SS view and 1,301 of the FF view moved by
  more than 5 ps against the compact derivative's views (``quote_data[6]``
  out by up to 174 ps at SS), so the revision is no timing drop-in; the
  integration notes list the change by interface.
- The hold ECO on the routed database found nothing to repair on the
  revision's layout; its repair was exercised only on a trial margin, whose
  layout was not signed off.
- The clock tree trials' logic power and the global-route hold buffer counts
  of every trial were not compared; the trials were judged on clock power,
  latency, setup after repair and area.
