Runs
====

Release 1.3 is commit ``438e0a6``, whose release run built release 1.0, the
ECO of release 1.1, the 900 ps base with spare cells and decap and its metal
ECO of counter 2 from a clean checkout and gave SIGNOFF PASS for all four
(record Releases). Release 1.2 is commit ``548ac4f``, whose release run built release 1.0, the
ECO of release 1.1 and the 900 ps grade from a clean checkout and gave SIGNOFF
PASS for all three (record Releases). Release 1.1 is commit ``9480ae0``, whose release run rebuilt release 1.0 and
the ECO of status counter 9 from a clean checkout and gave SIGNOFF PASS for
both (record Releases). Release 1.0 is commit ``a8480ca``, whose release run gave SIGNOFF PASS on the
layout of the fifth full sign-off, rebuilt from a clean checkout. The hand-off
views are checked in the record Hand-off views, and the drop with half the
chip's feed in IR drop: feed margin. The RTL was frozen at commit ``fa25f1f``,
whose routed layout passed the full sign-off in its fourth run. The outline is fixed with it: a die of
216.594 by 154.710 um around a core of 214.43 by 152.55 um.

The 900 ps grade is a new implementation of release 1.1's function at a
900 ps main clock on release 1.0's die and pins, in the record 900 ps grade.
Its rows start with "900 ps". From release 1.3 the grade is a base with spare
cells and decap (record Spare cells and decap), and status counter 2 changes by
a metal ECO on it (record Metal ECO of counter 2). The metal ECO stage is not
timed, and its sign-off row gives its timing.

The compact derivative of release 1.4 is the 970 ps engine with the newest
function on a die of 26,028 um2, in the record Compact derivative. Its rows
start with "compact". Its first development sign-off failed on the VDD drop
at the worst pad set, and the layout with the wider M8 and M9 mesh met it.

The low-power revision of the compact derivative, in the record Low-power
revision, keeps its outline and pins with a new clock tree, scan order, hold
margins and downsizing. Its rows start with "low power". It misses its power
goal (45.34 mW against 44.2 mW), which is open. The release run of commit
``d32025e`` built all six configurations and gave SIGNOFF PASS for the five of
release 1.4 and SIGNOFF FAIL for the revision on that goal alone (record
Releases).

Release 1.1 adds status counter 9 as an ECO on the release 1.0 database, in
the record Release 1.1 ECO. Its rows give the ECO stage's own extraction, and
the sign-off's for the sign-off rows.

Each row is a run that decided something, with its record beside this file.
Setup WNS and TNS are at SS, and hold is the worst over the corners and modes
that the run timed. Stage figures are on estimated or extracted wires as the
stage reads them, and sign-off figures are sign-off's own. Cell area is that
of the standard cells with the tap cells, as the stage reports it, and without
the tap cells in sign-off rows.

====================================  ============  =========  ========  ==========  ========  ==========  ===========
run (record)                          stage         setup WNS  TNS       hold WNS    overflow  DRC         cell area
                                      reached       (ps)       (ps)      (ps)        (edges)               (um2)
====================================  ============  =========  ========  ==========  ========  ==========  ===========
placement (Placement trial)           place         -33.0      -1,683    +9.1 ideal  not run   not run     10,558
SRAMs on leaf nets (Clock tree:       clock tree    not read   not read  not read    not run   not run     not read
SRAM clock pins)
normal repair effort (Clock tree:     clock tree    -32.1      -716.3    +6.5        not run   not run     11,186
repair and scan shift)
high effort, functional mode only     clock tree    +25.6      0         -104.6      not run   not run     11,339
                                                                         in shift
both modes, ring_clk delayed          clock tree    +20.1      0         +8.7        not run   not run     11,863
25% kept on M4 to M7 (Routing:        global route  +30.2      0         +9.1        2         not run     not read
layer capacities)
5% on M4, 15% on M5 to M7             route         +41.9      0         +7.1        0         0 router    12,012
no router wires on M1, M6 at 5%       route         +48.3      0         +7.1        0         0 router    12,042
first full sign-off (Full sign-off)   sign-off      +49.0      0         +3.1        0         1 rule      11,878
second full sign-off                  sign-off      +54.6      0         +6.6        0         0           11,908
M7 to M9 at 10.8 um                   route         +23.2      0         +8.4        0         0 router    11,519
third full sign-off, PASS             sign-off      +29.8      0         +2.6        0         0           11,384
hold margin 15 ps on global routes    route         +22.4      0         +8.8        0         0 router    11,676
fourth full sign-off, PASS            sign-off      +30.1      0         +2.8        0         0           11,542
Vt swap by slack (Leakage             leakage       +14.7      0         +8.8        not run   not run     not read
recovery)
fifth full sign-off, PASS             sign-off      +18.8      0         +2.8        0         0           11,542
release 1.0, PASS (Releases)          sign-off      +18.8      0         +2.8        0         0           11,542
ECO, four new sinks on each nearest   ECO route     +0.3       0         +8.8        not read  0 router    not read
leaf (Release 1.1 ECO)
ECO, three leaf buffers at the sinks  ECO route     +7.6       0         +8.8        not read  0 router    not read
ECO, two leaf buffers on two nets     ECO route     +11.8      0         +8.8        not read  0 router    not read
ECO, one leaf buffer beside a leaf    ECO route     +12.9      0         +8.8        not read  0 router    not read
ECO sign-off, release buffer moved    sign-off      +18.8      0         +2.8        not read  0           11,572
by the repair (frozen failed)         partial
ECO sign-off, release cells locked,   sign-off      +18.8      0         +2.8        4         0           11,573
taps off output paths (record only
failed)
release 1.1, PASS (Releases)          sign-off      +18.8      0         +2.8        4         0           11,573
release 1.1 run again, PASS           sign-off      +18.8      0         +2.8        4         0           11,573
(Releases)
900 ps grade, first synthesis (900    place         -113.5     -6,244    +9.1 ideal  not run   not run     not read
ps grade)
900 ps, high synthesis effort         place         -57.0      -5,062    +9.1 ideal  not run   not run     10,585
900 ps, own die, ``scan_in[0]`` from  route         +12.1      0         -6.3        0         0 router    11,585
``clk``
900 ps, hold margin 25 ps             route         +13.1      0         -7.0        0         not read    not read
900 ps, ``scan_in[0]`` from           leakage       +10.0      0         +11.8       0         not read    not read
``ring_clk``
900 ps, release 1.0's die and pins    place         -78.6      -3,545    +9.2 ideal  not run   not run     10,590
900 ps, release 1.0's die and pins    route         +28.5      0         +10.5       0         0 router    11,912
900 ps, leakage recovery              leakage       +15.0      0         +10.5       not run   not run     not read
900 ps, first full sign-off (record   sign-off      +15.0      0         +9.4        0         0           11,778
only failed)
release 1.2, PASS for all three       sign-off      +15.0      0         +9.4        0         0           11,778
(Releases), 900 ps grade's row
900 ps base, spares in tiles of 100   place         -79.8      -3,508    +9.2 ideal  not run   not run     10,689
cells (Spare cells and decap)
900 ps base, spares in tiles of 25    place         -79.2      -3,493    +9.2 ideal  not run   not run     10,701
cells, before decap
900 ps base, decap in a quarter of    route         +13.2      0         +4.8        0         0 router    12,015
the free sites
900 ps base, leakage recovery         leakage       +14.8      0         +3.2        not run   not run     not read
900 ps base, full sign-off with       sign-off      +15.9      0         +4.5        0         0           11,881
record, PASS
metal ECO of counter 2, four nets     metal ECO     not read   not read  not read    0         0 router    not read
(Metal ECO of counter 2)
metal ECO, full sign-off with         sign-off      +15.9      0         +4.7        0         0           11,881
record, PASS
release 1.3, PASS for all four        sign-off      +15.9      0         +4.5        0         0           11,881
(Releases), 900 ps base's row
release 1.3, metal ECO's row          sign-off      +15.9      0         +4.7        0         0           11,881
compact, placement (Compact           place         -95.1      -10,242   +9.2 ideal  not run   not run     10,896
derivative)
compact, clock tree                   clock tree    +4.9       0         +8.9        not run   not run     not read
compact, global route and repair      global route  +11.3      0         +1.2        0         not run     not read
compact, routed and recovered         leakage       +14.6      0         +4.1        0         0 router    not read
compact, development sign-off         sign-off      +19.6      0         +4.3        0         0           12,043
(VDD drop 2.04%, open)
compact, wider mesh, clock tree       clock tree    +7.1       0         +9.1        not run   not run     not read
(Compact derivative, Wider mesh)
compact, wider mesh, global route     global route  +12.9      0         +1.3        0         not run     not read
and repair
compact, wider mesh, routed and       leakage       +14.8      0         +4.9        0         0 router    not read
recovered
compact, wider mesh, sign-off with    sign-off      +18.6      0         +1.2        0         0           12,025
record (VDD drop 1.79%)
release 1.4, PASS for all five        sign-off      +18.6      0         +1.2        0         0           12,025
(Releases), compact's row
views of releases 1.0, 1.1 and 1.3    views         not read   not read  not read    not run   not run     not read
at the pin's load (Views erratum)
low power, attempt 1 (Low-power       sign-off      not read   not read  not read    not read  not read    not read
revision), power only, 45.340 mW
low power, attempt 3, sign-off        sign-off      +10.7      0         +10.8       0         0           11,687
(45.061 mW, FAIL)
low power, final, clock tree          clock tree    +12.7      0         +9.9        not run   not run     not read
low power, final, global route and    global route  +14.2      0         +16.5       0         not run     not read
repair
low power, final, routed and          leakage       +10.8      0         +11.9       0         0 router    not read
recovered
low power, final, sign-off with       sign-off      +15.3      0         +11.6       0         0           11,642
record (45.34 mW, goal open)
low power, hold ECO on the final      hold ECO      +10.8      0         +11.9       not run   not run     not read
database, nothing under 8.5 ps
low power, hold ECO trial at a 14 ps  hold ECO      +10.8      0         +14.7       0         0 router    not read
margin, 6 buffers (not signed off)
release run of d32025e (Releases),    sign-off      +18.6      0         +1.2        0         0           12,025
PASS for five, compact's row
release run of d32025e, low power     sign-off      +15.3      0         +11.6       0         0           11,642
(45.34 mW, FAIL on the goal)
====================================  ============  =========  ========  ==========  ========  ==========  ===========

The stage times of the last layout, on 8 threads: synthesis 10 s, floorplan
1 s, placement 8 s, clock tree 228 s, route 45 s, leakage recovery 433 s and
GDS stream 11 s. The full sign-off took 17 minutes and the own checks after it
5 minutes. The views take 21 s and the two pictures of the routed layout 9 s.
