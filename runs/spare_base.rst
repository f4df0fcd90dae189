Spare cells and decap
=====================

From release 1.3 the 900 ps grade is a base with spare cells and decap, so that
late changes can go in by metal alone and the supply has local charge where
the switching is. The function, outline, pins, constraints and flow settings
are release 1.2's. Two stages are added, in ``build/fast`` (``SPARES=1`` and
``DECAP=1`` in the grade's settings)::

    make fast-gds fast-views
    make fast-paths PATHS_STAGE=leakage PATHS_SLACK=40

The plan, the mix and the amounts are derived in the specification's floorplan
section. Every tool ran on 8 threads, and the synthesis is release 1.2's
(59,392 cells).

Spare cells
-----------

Global placement now stops in a stage of its own (``flow/global.tcl``), and
``flow/spares.tcl`` inserts the clusters into its result, before the scan
stitch and the port buffers::

    Spare cells: 1664 cells in 104 clusters (75 tiles of 21.6 um, 39 with two clusters)
    Scan stitch: 13067 flops in 16 chains, 6 synchronizer first stages kept off the chain ends

The first try took only tiles with 100 cells or more, and left the port
registers at the west edge 44.7 um from the nearest cluster. With tiles of 25
cells or more the reach fell to 27.6 um at placement, for five more clusters.
The 208 spare flops went onto the chains with the rest, which hold 816 or 817
flops each, against 803 or 804 in release 1.2. ``scripts/spare_census.py`` on
the final DEF gives:

==========  =====  =====================
kind        count  cell
==========  =====  =====================
NAND2       208    ``NAND2x1_ASAP7_75t_R``
NOR2        208    ``NOR2x1_ASAP7_75t_R``
inverter    208    ``INVx2_ASAP7_75t_R``
XOR2        104    ``XOR2x1_ASAP7_75t_R``
XNOR2       104    ``XNOR2x1_ASAP7_75t_R``
AOI21       104    ``AOI21x1_ASAP7_75t_R``
OAI21       104    ``OAI21x1_ASAP7_75t_R``
AOI22       104    ``AOI22x1_ASAP7_75t_R``
OAI22       104    ``OAI22x1_ASAP7_75t_R``
mux (AO22)  104    ``AO22x1_ASAP7_75t_R``
buffer      104    ``BUFx4_ASAP7_75t_R``
scan flop   208    ``SDFHx1_ASAP7_75t_R``
tie         104    ``TIELOx1_ASAP7_75t_R``
==========  =====  =====================

That is 1,664 spare cells and 104 tie cells, 2.27% of the 77,886 placed cells.
Every cell lies within 27.8 um of a cluster (``hold35764``, a hold buffer of a
request port at the west edge), 95% within 10.8 um, and the mean is 6.1 um.

Decap
-----

``flow/decap.tcl`` runs on the clock tree's database::

    Decap: 11966.1 um2 of free sites after the clock tree
    Decap: 5751 DECAPx10_ASAP7_75t_R
    Decap: 3490 DECAPx6_ASAP7_75t_R
    Decap: 2981 DECAPx4_ASAP7_75t_R
    Decap: 12222 cells of 2991.7 um2 and 56.0 pF, 25% of the free sites

Its first run placed twelve cells off the site grid, where a gap began at a
soft blockage's edge, and ``check_placement`` stopped it. The gaps are now cut
to the rows' sites. That run also used ``DECAPx2`` and ``DECAPx1`` and placed
17,112 cells for the same area; the narrow cells were dropped, which saved
4,890 instances at no loss of capacitance to speak of.

Closure
-------

The stages ran as for release 1.2, and the figures are the flow's own until
the sign-off row:

=========================  ====================  ====================
stage                      release 1.2 base      release 1.3 base
=========================  ====================  ====================
placement, SS WNS          -78.6 ps              -79.2 ps
clock tree, SS WNS         +27.2 ps              +26.9 ps
global route, SS WNS       +25.7 ps              -20.6 ps (1 endpoint)
after its repair           +25.7 ps              +12.6 ps
routed, extracted          +28.5 ps              +13.2 ps
after leakage recovery     +15.0 ps              +14.8 ps
sign-off, SS setup         +15.0 ps              +15.9 ps
=========================  ====================  ====================

Setup at global route lost about 45 ps, on one endpoint, which the repair on
the global routes met. The decap takes half the free sites of the tiles with
the most switching, which are those of the lanes and the reciprocal unit, so
the repair there has less room and routing goes round the spare clusters.
After recovery every class again ends at the 15 ps guard band
(``make fast-paths``, endpoints within 40 ps):

===============  ==========  ============  ==========  ============
class            1.2 count   1.2 worst     1.3 count   1.3 worst
===============  ==========  ============  ==========  ============
lane loop        512         15.0 ps       568         14.9 ps
reciprocal       268         15.1 ps       255         15.0 ps
accrual          165         15.2 ps       176         15.1 ps
tick solver      371         15.0 ps       377         14.8 ps
dispatcher       222         15.0 ps       269         15.0 ps
quote output     102         15.5 ps       115         15.0 ps
intake           2           17.6 ps       42          14.5 ps
request store    20          17.0 ps       33          15.7 ps
SRAM read        4           18.7 ps       4           14.9 ps
request ports    none                      2           17.7 ps
other            28          15.4 ps       25          15.5 ps
===============  ==========  ============  ==========  ============

Hold at FF is tighter. The routed database read +4.8 ps in the shift mode,
against +10.5 ps, and the sign-off read +4.5 ps on ``scan_in[0]`` to
``u_ring.stage_word[9]``, the path that starts chain 0 on the ring clock. The
spare flops' own scan links are close to their neighbours, and the worst of
them held +28.5 ps at SS (``spare_070_flop_1`` to a lane register).

Comparison with release 1.2's base
----------------------------------

The sign-off figures come from ``signoff run signoff/pricing_engine_fast.toml
--record`` on this base, which gave SIGNOFF PASS with 31 checks passed
(antenna and levels not applicable, record written). Release 1.2's are from its
release run.

=================================  ====================  ====================
figure                             release 1.2 base      release 1.3 base
=================================  ====================  ====================
SS setup                           +15.0 ps              +15.9 ps
hold at FF, TT and SS              +9.4, +18.3, +28.9    +4.5, +12.5, +28.5
                                   ps                    ps
placed cells (census)              77,288                77,886, spares in
decap cells                        none                  12,222, 2,992 um2
cell area (sign-off)               11,777.6 um2          11,880.8 um2
Vt before recovery                 SLVT 7.9%, LVT        SLVT 10.8%, LVT
                                   24.1%, RVT 68.0%      24.5%, RVT 64.7%
Vt after recovery                  SLVT 4.2%, LVT        SLVT 5.9%, LVT
                                   13.6%, RVT 82.3%      15.7%, RVT 78.4%
TT leakage, standard cells         77.23 to 45.98 uW     95.25 to 57.82 uW
power at the workload              48.29 mW              48.68 mW
drop, VDD and VSS                  1.28%, 1.38%          1.29%, 1.38%
routed wire length                 473,608 um            482,664 um
gcell overflow at global route     0                     0
=================================  ====================  ====================

The census counts the logic and the spare cells, and leaves out taps, fillers
and decap, which have no Liberty view and switch nothing. The spare cells are
all RVT, so they count towards the RVT share. Leakage rose by 11.8 uW, because
the repair on the global routes left more SLVT and LVT cells, and the recovery
with its 15 ps guard could not turn them all back. The drop is the
static drop of the sign-off, which leaves out the decap's charge, and its worst
point stays at the benchmark macro. Decap and spares added 9,056 um of wire,
1.9% more.

Not checked: the decap's effect on dynamic supply noise, which no check of the
flow or the sign-off measures. The decap capacitance is estimated from the
fins of the cells, not extracted.
