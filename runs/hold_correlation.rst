Hold correlation by class of path
=================================

The compact derivative of release 1.4 repairs hold twice before detailed
routing. The clock tree stage pads to 10 ps on placement estimates, and the
routing stage pads to 15 ps on the estimate of its global routes, in the
functional mode (``constraints/flow.sdc``, ``scan_en`` free) and the shift
mode at SS and FF. The sign-off then extracts the detailed routes itself and
times ``constraints/func.sdc`` and ``constraints/shift.sdc`` at SS, TT and FF.
This record measures, for each class of path, how much hold slack the flow's
extraction and the global-route estimate read beyond the sign-off's, and
derives from it the hold margins by class for the low-power revision.

Every figure comes from the development build of release 1.4 in
``build/compact/flow`` with its sign-off in ``build/signoff_compact``, which is
identical to the release run of commit ``6ec0e8d``. Both folders were read in
place and not changed. The figures were made by the run of ``make
hold-correlation`` below at the commit that adds this record, on 4 threads, in
2 min 41 s. Two earlier runs of the same measurement gave the same tables.

Running the measurement
-----------------------

The target is in ``scripts/power.mk``, which the Makefile includes. For
release 1.4 you run::

  make hold-correlation HOLD_CORRELATION_DB=build/compact/flow/leakage.odb \
    HOLD_CORRELATION_SIGNOFF=build/signoff_compact

==============================  ==================================  ==========================================
variable                        default                             meaning
==============================  ==================================  ==========================================
``HOLD_CORRELATION_DB``         ``$(FLOW)/leakage.odb``             final database of the layout
``HOLD_CORRELATION_SIGNOFF``    ``$(POWER_SIGNOFF_OUT)``            sign-off folder of that layout
``HOLD_CORRELATION_CORNERS``    ``ff tt``                           corners, each with its SPEF in the folder
``HOLD_CORRELATION_COUNT``      ``20``                              worst endpoints of each class
``HOLD_CORRELATION_FUNC_SDC``   ``constraints/func.sdc``            sign-off constraints of the functional mode
``HOLD_CORRELATION_SHIFT_SDC``  ``constraints/shift.sdc``           sign-off constraints of the shift mode
``HOLD_CORRELATION_OUT``        ``build/checks/hold_correlation``   folder of the results
==============================  ==================================  ==========================================

The results go to a folder named after the sign-off folder, here
``build/checks/hold_correlation/signoff_compact``. It holds ``table.txt``
with the tables below, ``endpoints.tsv`` with every selected endpoint and its
slacks, and one table and log for each timing session.

``scripts/hold_correlation.tcl`` runs in the place-and-route tool. Its first
session loads the routing stage's corners and modes on the final database and
writes two global-route estimates as SPEF. One is made from the routing guides
that the database keeps from the routing stage's last global route. For the
other, the detailed wires are dropped in that session, the design is routed
again with the routing stage's layers and adjustments (1,663 clock nets, 86,150
nets, 662,885 um), and the new routes are estimated. Both estimates are made
before any extraction, because the estimates follow the extraction rules once
a session has loaded them, and the routing stage's estimates do not.

Every further session times one mode at one corner, as the sign-off does, and
writes the worst hold path of every endpoint. It reads one set of wires first
and the constraints after, because the port budgets count from the register
nearest the mean clock arrival, which is chosen as the constraints are read.
The sets of wires are these:

==============  ================================================================
wires           source
==============  ================================================================
sign-off        the sign-off's SPEF of that corner (``parasitics/FF.spef`` or
                ``TT.spef``), read alone
extraction      the flow's own extraction with ``rcx_patterns.rules``, as the
                leakage recovery runs it
estimate        the new global route's estimate
stored guides   the estimate on the database's own guides
==============  ================================================================

All four are timed under the sign-off's constraints with the derates of
``constraints/clocks.sdc``, so only the wires differ. The functional mode is
also timed on the extraction under ``constraints/flow.sdc``. The TT Liberty
files are the platform's files of the flow's names with ``_TT_``.

``scripts/hold_correlation.py`` then reads the sign-off's own hold slack of
every endpoint from the hold rows of ``timing/MODE/CORNER/sta.tsv`` in the
sign-off folder, joins it with the session tables and keeps, for each class,
corner and mode, the 20 endpoints with the least sign-off slack. It fails if
a sign-off endpoint is missing from any session. The class is that of the
endpoint's worst path on the sign-off's wires, by the first row that fits:

==============  ================================================================
class           worst path
==============  ================================================================
lockup latch    starts or ends at ``scan_lockup_0``
ports           starts at an input port or ends at an output port, so the heads
                (``scan_in``) and tails (``scan_out``) of the chains are here
crossings       launched and captured by different clocks, in this design only
                between ``ring_clk`` and ``clk`` in the shift mode
macro inputs    ends at an SRAM pin
scan hops       ends at a scan input (``SI``)
macro outputs   starts at an SRAM
functional      every other path between registers
==============  ================================================================

Unlike the hold buffer trace (record Power split and hold buffers), the steps
of a synchronizer count as scan hops or functional paths here, because both of
their ends are on one clock.

Sign-off against the flow's wires
---------------------------------

Deltas are the sign-off's slack less that of the flow's wires, in ps, mean and
worst over the selected endpoints. A negative delta means that the flow reads
more hold slack than the sign-off. The last column is the least sign-off slack
of the class, and the endpoints column gives the selected ones of all those of
the class.

=================  ======  =====  ===========  =====  =====  =====  =====  ========
class              corner  mode   endpoints    extraction    estimate      sign-off
-----------------  ------  -----  -----------  ------------  ------------  --------
\                                              mean   worst  mean   worst  least
=================  ======  =====  ===========  =====  =====  =====  =====  ========
scan hops          FF      func   20/13,022    -0.3   -0.9   -5.9   -11.5  9.1
scan hops          FF      shift  20/13,022    -0.3   -0.9   -5.9   -11.5  9.1
scan hops          TT      func   20/13,022    -0.5   -1.6   -5.8   -13.0  16.5
scan hops          TT      shift  20/13,022    -0.5   -1.6   -5.8   -13.0  16.5
functional         FF      func   20/12,231    -0.6   -1.4   -1.7   -3.2   15.9
functional         FF      shift  20/12,197    -0.6   -1.4   -1.7   -3.2   15.9
functional         TT      func   20/12,192    -0.9   -2.6   -1.6   -5.3   25.2
functional         TT      shift  20/12,159    -0.9   -2.6   -1.6   -5.3   25.2
macro inputs       FF      func   20/261       -1.3   -3.3   -2.5   -25.5  24.8
macro inputs       FF      shift  20/247       -1.3   -3.3   -2.5   -25.5  24.8
macro inputs       TT      func   20/261       -2.5   -4.9   -6.0   -24.7  57.7
macro inputs       TT      shift  20/248       -2.5   -4.9   -6.0   -24.7  57.7
macro outputs      FF      func   20/354       0.7    0.7    19.2   18.1   121.0
macro outputs      FF      shift  20/354       0.7    0.7    19.2   18.1   121.0
macro outputs      TT      func   20/393       0.6    0.6    21.0   20.2   108.4
macro outputs      TT      shift  20/393       0.6    0.6    21.0   20.2   108.4
ports              FF      func   20/382       0.2    -2.3   0.4    -10.7  7.3
ports              FF      shift  20/383       0.1    -3.6   -0.4   -13.3  1.2
ports              TT      func   20/382       0.3    -3.6   -0.7   -15.8  13.5
ports              TT      shift  20/383       0.0    -4.4   -1.5   -16.0  3.5
crossings          FF      shift  20/564       -1.4   -5.8   8.4    -12.6  33.0
crossings          TT      shift  20/562       -7.2   -8.0   -10.6  -14.4  48.2
lockup latch       FF      func   1/1          -1.0   -1.0   -2.6   -2.6   38.7
lockup latch       FF      shift  2/2          2.5    -1.0   6.5    -2.6   38.7
lockup latch       TT      func   1/1          -1.3   -1.3   -3.5   -3.5   57.9
lockup latch       TT      shift  2/2          2.1    -1.3   6.5    -3.5   57.9
=================  ======  =====  ===========  =====  =====  =====  =====  ========

The flow's extraction reads the register paths within 1.6 ps (scan hops) and
2.6 ps (functional) of the sign-off, the ports within 4.4 ps and the macro
inputs within 4.9 ps. The crossings are furthest apart at TT, with 8.0 ps. The
global-route estimate overstates the sign-off's slack by 5.8 ps on the mean
scan hop and by up to 13.0 ps, and the worst scan hop at FF (9.1 ps, from
``spare_045_flop_0`` into ``u_dispatch.entries[0].discount[25]``) reads 19.2 ps
on the estimate. This agrees with the routing stage's own log of the release
build, where the estimate after the repair and the extraction after detailed
routing read the functional mode at FF as::

  Routing: repaired: FF setup WNS 178.7 ps, TNS 0.0 ps (0 endpoints), hold WNS 14.8 ps
  Routing: extracted: FF setup WNS 180.8 ps, TNS 0.0 ps (0 endpoints), hold WNS 5.2 ps

The register classes have the same worst endpoints and slacks in both modes.
The lockup latch class holds the latch's data input, and in the shift mode
also the half-cycle path from the latch into the first ``clk`` flop, with about
5 ns of slack. The macro outputs keep more than 100 ps everywhere.

The long nets to the SRAM pins move most between routes. On
``u_store.halves[0].u_sram.u_macro/wd_in[9]`` at FF the last net's wire
delay is 55.9 ps on the new global route, 32.5 ps on the stored guides and
28.7 ps on the sign-off's wires, which gives 50.7, 31.2 and 25.1 ps of hold
slack.

Checks
------

The flow's functional constraints (``scan_en`` free) give the same slack as
``constraints/func.sdc`` on every selected endpoint. Over all endpoints they
move 117 at FF and 123 at TT, all functional, all to more slack, by at most
14.6 and 20.1 ps, and none of them below 37 ps. The two do not differ
materially for hold, so every table here uses the sign-off's constraints.

The place-and-route tool's timing on the sign-off's SPEF gives the sign-off's
endpoint count exactly (26,251 in the functional mode, 26,769 in the shift
mode) and the same worst startpoint for all but 824 to 899 endpoints. On the
selected endpoints its slack is within 0.17 ps of the sign-off's report for
the register classes, crossings and the lockup latch, 1.26 ps for the ports and
4.27 ps for the macro inputs. The ports differ because the two timers pick
different registers nearest the mean clock arrival for the port budgets
(at FF ``lanes[0].u_lane.total3[29]`` here against the sign-off's
``u_store.entries[1].entry_data[111]``). The worst of them is
``scan_in[0]`` into ``u_reset_ring.stage1`` in the shift mode at FF, at 1.2 ps
by the sign-off and -0.02 ps here.

The estimate on the stored guides gives deltas close to the new route's for
the register classes (worst -10.8 ps for scan hops and -7.3 ps for functional
paths) and differs from it by up to 3.3 ps there. It differs by up to 12.7 ps
on ports, 21.4 ps on crossings and 24.2 ps on macro inputs.

Margins at the global-route repair
----------------------------------

An endpoint that the repair pads to a margin on the estimate ends at the
sign-off with that margin less the amount by which the estimate overstates its
slack. The spread of a class is the most that the estimate overstates the
sign-off's slack on its selected endpoints, over both corners and modes. TT is
counted although the flow repairs at SS and FF only, because the sign-off
checks TT.

The allowance adds two gaps that one layout shows but its spread does not
hold. The route gap is the most that an endpoint's estimate moved between the
new global route and the stored guides, because the low-power revision's own
global route will differ from this one by about as much. The timer gap is the
most that the place-and-route tool's slack on the sign-off's wires differs from
the sign-off's report. On-chip variation needs no term of its own, because the
flow and the sign-off apply the same 5% derates of ``constraints/clocks.sdc``,
so the spread already holds them. The allowance is rounded up to 0.5 ps, and
so is the margin. Endpoints with more than 100 ps of sign-off slack are left
out, because no margin under discussion comes near them. Ports and the lockup
latch keep at least 15 ps, because their other end is outside the layout or on
the other clock tree.

=============  =========  ======  =====  =====  =========  ======
class          endpoints  spread  route  timer  allowance  margin
=============  =========  ======  =====  =====  =========  ======
scan hops      80         13.0    3.3    0.15   3.5        16.5
functional     80         5.3     1.9    0.16   2.5        8.0
macro inputs   80         25.5    24.2   4.27   29.0       55.0
macro outputs  0          \-      \-     \-     \-         none
ports          80         16.0    12.7   1.26   14.0       30.5
crossings      40         14.4    21.4   0.17   22.0       36.5
lockup latch   4          3.5     0.2    0.03   0.5        15.0
=============  =========  ======  =====  =====  =========  ======

Only the functional paths can take less than the present 15 ps, at 8.0 ps.
The scan hops, which carry 6,934 of the 9,193 hold buffers of release 1.4,
need 16.5 ps, because the estimate reads them up to 13.0 ps optimistic. The
ports need 30.5 ps by the rule, above the floor of 15 ps. The macro inputs and
crossings get 55.0 and 36.5 ps, mostly from the route gap of the long SRAM
nets. The flow's extraction reads these two classes within 4.9 and 8.0 ps of
the sign-off, so a hold repair on extracted wires after detailed routing would
need far less margin for them than the estimate does.

Not checked
-----------

* The margins were not tried. No layout was built with them and no sign-off
  was run on one, so their cost in hold buffers and power is not known.
* Only one layout was measured, with 20 endpoints a class at two corners. In
  the register classes both modes share their endpoints, so each class rests
  on 20 to 40 distinct endpoints.
* The estimate is a new global route of the final placement, and the stored
  guides are the routing stage's last global route, made after its repair.
  The estimate that the repair itself read, before detailed placement and the
  incremental route, was not rebuilt.
* All timing used the final database, after the leakage recovery, so that the
  cells are those of the sign-off. ``route.odb`` was not timed.
* SS was not measured. Its sign-off hold is 18.4 ps in the functional mode and
  14.2 ps in the shift mode, above FF and TT.
* Why the flow's extraction and the sign-off's differ was not looked into.
