Releases
========

Release run of commit d32025e
-----------------------------

Commit ``d32025e`` holds the six configurations of release 1.5: the five of
release 1.4 and the low-power revision of the compact derivative (run record
Low-power revision). Its release run built all six from a clean clone of
that commit with an empty ``build/``, in a folder with the locked limits
beside the clone, and signed off each with the own checks after it::

    make -k signoff SIGNOFF_ARGS="--release -j 7"

``-k`` lets the own checks of a configuration run after its sign-off fails,
and ``-j 7`` gives each of the two sign-offs that can run at once 7 of the
machine's 15 cores. The two streams of ``make signoff`` ran side by side on 8
threads each: release 1.0, the ECO, the 900 ps base and its metal ECO in one,
the compact derivative and the low-power revision in the other. The run
started at 07:02:52 UTC on 2026-12-25 and ended after 14,729 s
(245 minutes) with make's exit status 2, since the low-power
revision's sign-off failed. Nothing else ran on the machine. The memory in
use peaked at 32.5 GiB of 47 GiB at 07:24 UTC, while both streams were in
their leakage stages. The machine was a new one, with the
same versions of every tool as the tools notes list.

The verdicts and the setup, hold, drop, power and cell figures of the table
equal those recorded for the earlier builds of each layout: release 1.0, the
ECO, the 900 ps base, its metal ECO and the compact derivative in release
1.4's release run, and the low-power revision in its development sign-off
(record Low-power revision). Every LEF and Liberty view that the run built
equals the committed one byte for byte, the corrected views of releases 1.0
to 1.3 among them, and the metal ECO's LEF equals release 1.0's. The run
drew no layout picture into ``runs/``, and the clone's ``git status`` was
clean after it. The metal ECO's goals read 0 cells added, removed, moved and
resized. The revision's hold ECO found no endpoint under its margin of
8.5 ps (hold WNS 11.9 ps at FF) and left its layout as recovered.

===========================  ================  ================  ================  ================  ================  ================
figure                       release 1.0       release 1.1 ECO   900 ps base       900 ps metal ECO  compact           low-power
===========================  ================  ================  ================  ================  ================  ================
verdict                      SIGNOFF PASS, 31  SIGNOFF PASS, 32  SIGNOFF PASS, 32  SIGNOFF PASS, 32  SIGNOFF PASS, 31  SIGNOFF FAIL, 31
                             passed            passed            passed            passed            passed            passed, goals
                                                                                                                       failed
not applicable               frozen, antenna,  antenna, levels   antenna, levels   antenna, levels   frozen, antenna,  antenna, levels
                             levels                                                                  levels
setup, SS                    +18.8 ps          +18.8 ps          +15.9 ps          +15.9 ps          +18.6 ps          +15.3 ps
hold, FF / TT / SS           +2.8 / +7.6 /     +2.8 / +7.7 /     +4.5 / +12.5 /    +4.7 / +12.5 /    +1.2 / +3.5 /     +11.6 / +22.1 /
                             +13.3 ps          +14.1 ps          +28.5 ps          +28.5 ps          +14.2 ps          +35.4 ps
IR drop, VDD / VSS           1.20% / 1.46%     1.20% / 1.46%     1.29% / 1.38%     1.29% / 1.38%     1.79% / 1.48%     1.78% / 1.48%
power at the workload        44.8 mW           44.7 mW           48.7 mW           48.6 mW           45.9 mW           45.34 mW (at
                                                                                                                       most 44.2)
clock skew                   28.3 ps           28.4 ps           22.3 ps           22.3 ps           28.5 ps           39.3 ps
synthesized cells            62,119            63,087            59,392            59,702            62,092            62,092
placed cells                 76,423            76,687            77,886            77,886            79,601            75,246
planted faults               11 of 11          11 of 11          12 of 12          8 of 8            13 of 13          14 of 14
own checks                   reset 30, scan    the same          the same          the same          the same          the same,
                             99, measure 6,                                                                            measure 8
                             views 289, 289,
                             14, 15, netlist
                             equal
===========================  ================  ================  ================  ================  ================  ================

The verdict lines of the run's log, each once in the order that they came,
and the revision's failed goal::

    SIGNOFF PASS pricing_engine: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS pricing_engine_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS pricing_engine_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF FAIL pricing_engine_low_power (not signed off): 31 passed; failed: goals; not applicable: antenna, levels
    SIGNOFF PASS pricing_engine_fast: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS pricing_engine_fast_metal: 32 passed; not applicable: antenna, levels

    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 45.34 (at most 44.2) [open: 45.34 mW at the workload ...]

Each configuration judged ``lock`` in the run (3 items, 2 for the ECO and
the metal ECO). The
drop of the compact derivative and of the revision is judged at the worst pad
set of the derivative's allowed positions, 12 pads a rail; the others' at the
chip's feed of 20 bumps a rail. The revision's one failure is its power goal,
45.34 against at most 44.2 mW, which is open in ``signoff/pending``, and
which ``--release`` fails. Release 1.5 is therefore not declared.

The sha256 of the route and final DEFs, the final netlists and the LEF and
Liberty views of the six configurations from this run are in
``runs/release_sums.txt``, written by ``scripts/release_sums.sh``, so that a
later run can be compared with this one by ``sha256sum -c``. No such list was
kept before, so this run is compared with the earlier ones only through the
committed views and the recorded figures. ``scripts/release_sums.sh`` stops
with an error where a file is missing, as it did on this run's build before
the 900 ps base had its views.

An earlier release run, of commit ``cc54c46``, started at 03:41:42 UTC on
the machine before and was cut off after about three hours, while the metal
ECO was being signed off, when that machine was shut down; its build went
with it. Before it stopped it had given the same verdicts and figures as the
table above for the other five configurations, and their route and final
DEFs and netlists had equalled those of release 1.4's release run (the
low-power revision's those of its development build). That comparison was
made on that machine, and nothing of it is kept but this account. The only
flow change from ``cc54c46`` to ``d32025e`` is the time that the hold ECO
stage gives its no-op copy of the database.

A clean clone of commit ``2780105``, which adds the sums' list and its script
to ``d32025e``, ran ``.ci/run`` with an empty ``HOME``, the locked limits
beside it and nothing else running, after the release run had ended. It
exited with 0 after 510 s (8.5 minutes), under the 15 minutes allowed. The
same CI of commit ``59a77b5`` took 393 s on the machine before.

Release 1.4
-----------

Release 1.4 is commit ``6ec0e8d``. It adds the compact derivative (run record
Compact derivative) to the four configurations of release 1.3. Its release
run built all five from a clean clone of that commit with an empty
``build/``, and signed off each with the own checks after it::

    make signoff SIGNOFF_ARGS=--release

It ran on 8 threads and exited with 0 after 11,935 s (199 minutes), alone on the machine except for
the drop runs of the compact derivative's pad sets in the development build
during its first 20 minutes. The clone stood where
the locked limits are not beside it, so ``lock`` had nothing to compare for
release 1.0 and the ECO, and read not applicable. The lock folder was linked
beside the clone while the ECO was being signed off, so the last three
configurations judged ``lock`` in the run, and ``signoff run --only lock`` on
the same clone then passed it for release 1.0 (3 items) and the ECO (2).
Release 1.0 and the ECO were rebuilt byte for byte: their route and final
DEFs, final netlists and views equal those of release 1.2's release run. The
900 ps base, its metal ECO and the compact derivative came out as their
development builds, with equal final DEFs, netlists and views, so every
figure of theirs equals the run records'.

===========================  ===================  ===================  ===================  ===================  ===================
figure                       release 1.0          release 1.1 (ECO)    900 ps base          900 ps metal ECO     compact
===========================  ===================  ===================  ===================  ===================  ===================
verdict                      SIGNOFF PASS, 30     SIGNOFF PASS, 31     SIGNOFF PASS, 32     SIGNOFF PASS, 32     SIGNOFF PASS, 31
                             passed               passed               passed               passed               passed
not applicable               lock, frozen,        lock, antenna,       antenna, levels      antenna, levels      frozen, antenna,
                             antenna, levels      levels                                                         levels
setup, SS                    +18.8 ps             +18.8 ps             +15.9 ps             +15.9 ps             +18.6 ps
hold, FF / TT / SS           +2.8 / +7.6 /        +2.8 / +7.7 /        +4.5 / +12.5 /       +4.7 / +12.5 /       +1.2 / +3.5 /
                             +13.3 ps             +14.1 ps             +28.5 ps             +28.5 ps             +14.2 ps
IR drop, VDD / VSS           1.20% / 1.46%        1.20% / 1.46%        1.29% / 1.38%        1.29% / 1.38%        1.79% / 1.48%
power at the workload        44.8 mW              44.7 mW              48.7 mW              48.6 mW              45.9 mW
synthesized cells            62,119               63,087               59,392               59,702               62,092
planted faults               11 of 11             11 of 11             12 of 12             8 of 8               13 of 13
own checks                   reset 30, scan 99,   the same             the same             the same             the same
                             measure 6, views
                             289, 289, 14, 15,
                             netlist equal
===========================  ===================  ===================  ===================  ===================  ===================

The compact derivative's drop is judged at the worst pad set of its allowed
positions, 12 pads a rail; the other configurations' at the chip's feed of
20 bumps a rail.

A clean clone of commit ``3360d0c``, which differs from ``6ec0e8d`` only in
documents, ran ``.ci/run`` with an empty ``HOME`` and nothing else running,
and exited with 0 after 418 s. It adds the compact derivative's ``lock``,
``design`` and ``bench``, and its flow through placement with the floorplan
check, equivalence and the early sign-off, to the parts of release 1.3's CI,
side by side.

Checks of release 1.4's configurations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================================  ========================  ============================================================
configuration                                                 verdict                   judged beside the checks of every layout
============================================================  ========================  ============================================================
release 1.0, ``signoff/pricing_engine.toml``                  SIGNOFF PASS, 30 passed   ``goals``, ``rebuilt``, ``faults`` 11 of 11, ``record``;
                                                                                        ``lock`` passed in a run of its own
release 1.1 ECO, ``signoff/pricing_engine_eco.toml``          SIGNOFF PASS, 31 passed   ``frozen``, ``goals``, ``rebuilt``, ``faults`` 11 of 11,
                                                                                        ``record``; ``lock`` passed in a run of its own
900 ps base, ``signoff/pricing_engine_fast.toml``             SIGNOFF PASS, 32 passed   ``frozen`` (release 1.0's pins, pin order and outline),
                                                                                        ``goals``, ``rebuilt``, ``faults`` 12 of 12, ``record``
900 ps metal ECO, ``signoff/pricing_engine_fast_metal.toml``  SIGNOFF PASS, 32 passed   ``frozen`` (base layers, pins, pin order, outline and the
                                                                                        layers V3 to M9 of the base), ``goals``, ``rebuilt``,
                                                                                        ``faults`` 8 of 8, ``record``
compact derivative, ``signoff/pricing_engine_compact.toml``   SIGNOFF PASS, 31 passed   ``goals`` (outline and cycles a quote), ``rebuilt``
                                                                                        (``views/compact/``), ``faults`` 13 of 13, ``record``
============================================================  ========================  ============================================================

``antenna`` and ``levels`` are not applicable to any of them, and ``frozen``
not to release 1.0 or the compact derivative. Release 1.0 and the ECO count
one item fewer than in release 1.3, because ``lock`` read not applicable for
them in the run.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative is the engine at 970 ps with the newest function
(counters 9 and 2 of releases 1.1 and 1.3) on a die of 190.890 by 136.350 um
(26,028 um2, 77.7% of release 1.0's), sized for 70% starting utilization from
its first synthesis (run record Compact derivative). Its first layout, on
release 1.0's grid, missed the 2% drop on VDD at the worst of the chip's pad
sets (2.04%). With the M8 and M9 straps widened to 1.96 um at the same pitch
and phases, the rebuilt layout met it.

Its views are corrected and checked with each output arc read at the load
plus the output pin's own capacitance, which is how a timer reads them
(``VIEW_PIN_LOAD=1``). The views of releases 1.0 to 1.3 were built and
checked at the load alone, and are left as released. Read as a timer reads
them, their output arcs are up to 16.8 ps late at SS and 9.3 ps at FF, which
is pessimistic for setup and optimistic for hold at the chip.

The targets of the derivative against the release run:

==================================  ====================================  ================================================
target, compact derivative          limit                                 measured, release run
==================================  ====================================  ================================================
main clock, SS, 5% OCV              970 ps, setup slack >= 0              +18.6 ps
hold, SS, TT and FF                 slack >= 0                            +1.2 ps (FF, shift mode, ``scan_in[0]``), +3.5
                                                                          ps (TT), +14.2 ps (SS)
outline                             die at most 26,300 um2, aspect 1.39   26,028 um2, 1.400
                                    to 1.41
utilization                         70% +- 1% at the floorplan            69.9%; 77.1% at sign-off
static IR drop, worst pad set       2% per rail                           1.79% (VDD), 1.48% (VSS)
throughput, twenty-coupon requests  <= 12 cycles a quote                  11.419
cells                                                                     62,092 synthesized, 79,601 placed with 1,440
                                                                          spare and 90 tie cells, 4,981 decap
scan                                16 chains balanced within one flop    814 to 815 flops
Vt mix                              SLVT <= 35%, RVT >= 30%               SLVT 4.7%, LVT 11.8%, RVT 83.6%
clock latency and skew                                                    ``clk`` 227.5 to 313.6 ps at SS, 131.9 to 194.4
                                                                          ps at FF
power at the workload                                                     45.9 mW
routed wire, overflow                                                     509,896 um, 0 gcell edges
hand-off views                      equal to flat timing within 1.5 ps    SS and FF 289 of 289, LEF 14, constraints 15,
                                    or 0.5%                               netlist proved equal
==================================  ====================================  ================================================

The worst hold, +1.2 ps at FF in the shift mode, runs from ``scan_in[0]`` into
the ring domain's first chain flop, where the flow's own extraction read
+4.9 ps.

Release 1.3
-----------

Release 1.3 is commit ``438e0a6``. It makes the 900 ps grade a base with spare
cells and decap (run record Spare cells and decap) and changes the grade's
status counter 2 by a metal-only ECO on it (run record Metal ECO of counter 2).
Its release run built release 1.0, the ECO of release 1.1, the 900 ps base and
its metal ECO from a clean clone of that commit with an empty ``build/``, and
signed off all four with the own checks after each::

    make signoff SIGNOFF_ARGS=--release

It ran on 8 threads and exited with 0 after 7,864 s (131 minutes), beside a
drop run with every other bump on the base, in the development build, for its
first 10 minutes. Release 1.0 and the ECO were rebuilt byte for byte: their
route and final DEFs and final netlists equal those of release 1.2's release
run. The 900 ps base's final DEF equals the one of its full sign-off with
``--record``, and the metal ECO's final DEF and its edits equal those of its
full sign-off, so every figure of both equals the run records'.

===========================  ======================  ======================  ======================  ======================
figure                       release 1.0             release 1.1 (ECO)       900 ps base             900 ps metal ECO
===========================  ======================  ======================  ======================  ======================
verdict                      SIGNOFF PASS, 31        SIGNOFF PASS, 32        SIGNOFF PASS, 32        SIGNOFF PASS, 32
                             passed                  passed                  passed                  passed
not applicable               frozen, antenna,        antenna, levels         antenna, levels         antenna, levels
                             levels
setup, SS                    +18.8 ps                +18.8 ps                +15.9 ps                +15.9 ps
hold, FF / TT / SS           +2.8 / +7.6 / +13.3     +2.8 / +7.7 / +14.1     +4.5 / +12.5 / +28.5    +4.7 / +12.5 / +28.5
                             ps                      ps                      ps                      ps
IR drop, VSS / VDD           1.46% / 1.20%           1.46% / 1.20%           1.38% / 1.29%           1.38% / 1.29%
power at the workload        44.8 mW                 44.7 mW                 48.7 mW                 48.6 mW
synthesized cells            62,119                  63,087                  59,392                  59,702
planted faults               11 of 11                11 of 11                12 of 12                8 of 8
frozen                       not applicable          pins, pin order,        pins, pin order,        base layers, pins,
                                                     outline, placement      outline of release      pin order, outline,
                                                                             1.0                     V3 to M9 of the base
own checks                   reset 30, scan 99,      the same                the same                the same
                             measure 6, views 289,
                             289, 14, 15, netlist
                             equal
===========================  ======================  ======================  ======================  ======================

The metal ECO's configuration judged ``frozen`` against the base's final DEF,
with ``base_layers``, the pins, their order, the outline and the twelve layers
from V3 to M9, ``goals`` on cells added, removed, moved and resized (all 0) and
nets rerouted (4), ``rebuilt`` on its Liberty in ``views/fast_metal/`` and on
its LEF against release 1.0's, the eight faults of
``signoff/fast_metal_faults.toml``, and ``record`` against its rows of
``runs/signoff.csv``.

A clean clone of commit ``6e3049f`` ran ``.ci/run`` with an empty ``HOME`` and
nothing else running, and exited with 0 after 341 s. It runs the flows and the
four configurations' ``lock``, ``design`` and ``bench`` side by side, with the
metal ECO's added, against 826 s for release 1.2's CI one after the other. A
clean clone of commit ``02b5034``, which differs from ``438e0a6`` only in
documents and records, ran it again alone and exited with 0 after 275 s.

Checks of release 1.3's configurations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================================  ========================  ============================================================
configuration                                                 verdict                   judged beside the checks of every layout
============================================================  ========================  ============================================================
release 1.0, ``signoff/pricing_engine.toml``                  SIGNOFF PASS, 31 passed   ``goals``, ``rebuilt``, ``faults`` 11 of 11, ``record``
release 1.1 ECO, ``signoff/pricing_engine_eco.toml``          SIGNOFF PASS, 32 passed   ``frozen``, ``goals``, ``rebuilt``, ``faults`` 11 of 11,
                                                                                        ``record``
900 ps base, ``signoff/pricing_engine_fast.toml``             SIGNOFF PASS, 32 passed   ``frozen`` (release 1.0's pins, pin order and outline),
                                                                                        ``goals``, ``rebuilt``, ``faults`` 12 of 12, ``record``
900 ps metal ECO, ``signoff/pricing_engine_fast_metal.toml``  SIGNOFF PASS, 32 passed   ``frozen`` (base layers, pins, pin order, outline and the
                                                                                        layers V3 to M9 of the base), ``goals``, ``rebuilt``,
                                                                                        ``faults`` 8 of 8, ``record``
============================================================  ========================  ============================================================

``antenna`` and ``levels`` are not applicable to any of them, and ``frozen``
not to release 1.0. The LEFs of both 900 ps layouts equal release 1.0's.

900 ps base and metal ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

Counter 2 of the 900 ps grade counts only the quotes sent with status
``PRICE_RANGE`` or ``YIELD_RANGE``, and the 970 ps grade keeps release 1.1's
counter. The base carries 104 clusters of 16 spare cells and a tie cell (1,664
spare cells, 2.27% of the placed cells, every cell within 27.8 um of a
cluster) and 12,222 decap cells (2,992 um2, about 56 pF), as the
specification's floorplan section plans them. The metal ECO took one spare
``XOR2x1`` and rerouted four nets. It added, removed, moved and resized no
cell, changed five masks (M1, V1, M2, V2 and M3) and held every layer from V3
to M9.

The targets of the 900 ps grade, from the release run, which repeated the
full sign-offs figure for figure:

===============================================  ==============================  ================================  ========================  ===========================
target                                           limit                           base                              metal ECO                 run
===============================================  ==============================  ================================  ========================  ===========================
main clock, SS 0.63 V 100 C, 5% OCV              900 ps, setup slack >= 0        +15.9 ps (``func``), +822 ps      +15.9 ps, +822 ps         release run
                                                                                 (``shift``)
hold, SS, TT and FF                              slack >= 0                      +4.5 ps (FF), +12.5 ps (TT),      +4.7, +12.5, +28.5 ps     release run
                                                                                 +28.5 ps (SS), both modes
port budgets                                     shares of 900 ps: req 585/585   ``sdc`` and ``slack`` PASS        PASS                      release run
                                                 ps, tick 408.6 ps, quote
                                                 399.6/445.5 ps, others 450 ps;
                                                 ring 4 ns
port registers from the mean clock arrival       within 30 ps                    9.7 ps                            9.7 ps                    release run
clock latency and skew                                                           ``clk`` 182.6 to 290.5 ps at SS,  the same                  own checks, release run
                                                                                 116.1 to 175.5 ps at FF
static IR drop, scaled macro power               2% per rail                     1.38% (VSS), 1.29% (VDD)          1.38%, 1.29%              release run
routing layers, DRC, LVS                         as release 1.0                  PASS, 0 router violations         PASS                      release run
drop-in: pins, pin order, outline                release 1.0's                   unchanged (``frozen``), LEF       unchanged, LEF equal      release run
                                                                                 equal to release 1.0's
metal ECO: cells added, removed, moved, resized  0                                                                 0, 0, 0, 0                release run (``frozen``)
metal ECO: nets rerouted                         recorded                                                          4                         release run (``frozen``)
metal ECO: base layers and held layers V3 to M9  unchanged                                                         0 changes                 release run (``frozen``)
cells                                            about 50,000 placed             59,392 synthesized, 77,886        59,702 synthesized from   release run
                                                                                 placed with 1,768 spare and tie   the metal copy, the
                                                                                 cells, 12,222 decap               base's cells
spare cells                                      kinds and reach of the plan     1,664 in 104 clusters, every      1,663 left                ``scripts/spare_census.py``
                                                                                 cell within 27.8 um
scan                                             16 chains balanced within one   16 chains of 816 to 817 flops,    the same                  own checks, release run
                                                 flop                            spare flops included
Vt mix                                           SLVT <= 35%, RVT >= 30%         SLVT 5.9%, LVT 15.7%, RVT 78.4%   the same                  own checks, release run
throughput                                       <= 12 cycles and <= 10.8 ns a   11.419 cycles, 10.277 ns          the same                  release run
                                                 quote
coverage                                         90% of lines and branches       99.1% lines, 97.3% branches       99.1%, 97.5%              release run
mutants                                          85% of 30, 70% of 20 in         90%, 95%                          90%, 95%                  release run
                                                 control
power at the workload                                                            48.7 mW (37.5 mW in the macros),  48.6 mW                   release run
                                                                                 leakage 0.97 mW at TT
hand-off views                                   equal to flat timing within     timing, LEF, netlist and          PASS                      own checks, release run
                                                 1.5 ps or 0.5%                  constraints PASS
planted faults                                   each own check fails on its     12 of 12                          8 of 8                    release run
                                                 fault
===============================================  ==============================  ================================  ========================  ===========================

Release 1.2
-----------

Release 1.2 is commit ``548ac4f``. It adds the 900 ps grade (run record 900 ps
grade). Its release run built release 1.0, then the ECO of release 1.1, then
the 900 ps grade from its own synthesis, from a clean clone of that commit with
an empty ``build/``, and signed off all three with the own checks after each::

    make signoff SIGNOFF_ARGS=--release

It ran on 8 threads and exited with 0 after 6,153 s (103 minutes), beside a CI
run of the same commit in another clone for its first 18 minutes. Release 1.0
and the ECO were rebuilt byte for byte: their route and final DEF and final
netlists equal those of release 1.1's release run, and ``rebuilt`` found their
committed views equal to the ones just built. The 900 ps grade's final DEF
equals the one of its first full sign-off, and its views equal the committed
ones in ``views/fast/``.

===========================  ========================  ========================  ========================
figure                       release 1.0               release 1.1 (ECO)         900 ps grade
===========================  ========================  ========================  ========================
verdict                      SIGNOFF PASS, 31 passed   SIGNOFF PASS, 32 passed   SIGNOFF PASS, 32 passed
not applicable               frozen, antenna, levels   antenna, levels           antenna, levels
setup, SS                    +18.8 ps                  +18.8 ps                  +15.0 ps
hold, FF / TT / SS           +2.8 / +7.6 / +13.3 ps    +2.8 / +7.7 / +14.1 ps    +9.4 / +18.3 / +28.9 ps
IR drop, VSS / VDD           1.46% / 1.20%             1.46% / 1.20%             1.38% / 1.28%
power at the workload        44.8 mW                   44.7 mW                   48.3 mW
synthesized cells            62,119                    63,087                    59,392
planted faults               11 of 11                  11 of 11                  12 of 12
frozen                       not applicable            pins, pin order,          pins, pin order,
                                                       outline, placement        outline of release 1.0
own checks                   reset 30, scan 99,        reset 30, scan 99,        reset 30, scan 99,
                             measure 6, views 289,     measure 6, views 289,     measure 6, views 289,
                             289, 14, 15, netlist      289, 14, 15, netlist      289, 14, 15, netlist
                             equal                     equal                     equal
===========================  ========================  ========================  ========================

The 900 ps grade's configuration judged ``frozen`` against release 1.0's final
DEF, ``goals`` on the throughput in cycles and in ns and on the outline,
``rebuilt`` on its LEF and Liberty in ``views/fast/``, the twelve faults of
``signoff/fast_faults.toml`` with the release-only views fault, and ``record``
against its rows of ``runs/signoff.csv``. Every figure equals the grade's first
full sign-off and its run with ``--record``.

A clean clone of the same commit ran ``.ci/run`` with an empty ``HOME`` beside
the release run and exited with 0 after 1,067 s. It adds the 900 ps grade's
``lock``, ``design`` and ``bench`` at 900 ps, and its flow through placement
with the equivalence proof and the early sign-off, to the earlier CI.
A clean clone of commit ``c565d03``, which differs only in documents and
records, ran it again alone and exited with 0 after 826 s.

Release 1.1
-----------

Release 1.1 is commit ``9480ae0``. Its release run built release 1.0 and then
the ECO of status counter 9 from a clean checkout of that commit with an empty
``build/``, and signed off both::

    make signoff SIGNOFF_ARGS=--release

A first release run, on the commit before it, passed release 1.0's sign-off
and own checks and then stopped at the ECO's synthesis, because its log folder
did not exist yet in a clean build. Commit ``9480ae0`` makes that folder, and
the run above started again from an empty ``build/``.

Release 1.0 was rebuilt byte for byte: the route and final DEF, the final and
synthesized netlists and the three committed views equal those of release 1.0.

===========================  ============================  ============================
figure                       release 1.0 layout            release 1.1 (ECO) layout
===========================  ============================  ============================
verdict                      SIGNOFF PASS, 31 passed       SIGNOFF PASS, 32 passed
setup, SS                    +18.8 ps, +893 ps in shift    +18.8 ps, +893 ps in shift
hold, FF / TT / SS           +2.8 / +7.6 / +13.3 ps        +2.8 / +7.7 / +14.1 ps
IR drop, VSS / VDD           1.46% / 1.20%                 1.46% / 1.20%
power at the workload        44.8 mW                       44.7 mW
synthesized cells            62,119                        63,087 (patched RTL)
planted faults               11 of 11                      11 of 11
cells added / moved /        not applicable                264 / 0 / 0
removed
nets rerouted                not applicable                424
own checks                   reset 30, scan 99, measure    reset 30, scan 99, measure
                             6, views 289, 289, 14, 15,    6, views 289, 289, 14, 15,
                             netlist equal                 netlist equal
===========================  ============================  ============================

The ECO configuration judged ``frozen`` (pins, pin order, outline and
placement kept), its own goals on the cells added, moved and removed,
``rebuilt`` on the ECO's LEF and Liberty in ``views/eco/``, the faults of
``signoff/eco_faults.toml`` with the release-only views fault, and ``record``
against its rows of ``runs/signoff.csv``.

Status counter 9 counts quotes sent with status ``TERMS_ERROR`` (run record
Release 1.1 ECO). Release 1.0's RTL is unchanged, and the flow scripts and
constraints, which now carry the grade's period, budgets and outline as
settings, rebuild it byte for byte. The ECO's RTL and testbench changes are
the patches in ``eco/``, which ``make eco-source`` applies to a copy under
``build/eco/src``, and the ECO is the stage ``make eco`` on the release
database. It added 264 cells and rerouted 424 nets, and moved or removed none.
The ECO's views are in ``views/eco/`` (``make eco-views``), and release 1.0's
stay in ``views/``.

Targets of the release 1.1 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure comes from the release run unless the last column says
otherwise. Release 1.2's release run repeated them.

==========================================  ================================  ============================================  ======================
target                                      limit                             measured                                      run
==========================================  ================================  ============================================  ======================
main clock, SS 0.63 V 100 C, 5% OCV         970 ps, setup slack >= 0          +18.8 ps (``func``), +893 ps (``shift``)      release run
hold, SS, TT and FF                         slack >= 0                        +2.8 ps (FF), +7.7 ps (TT), +14.1 ps (SS),    release run
                                                                              both modes
clock uncertainty                           30 ps setup, 8 ps hold            in the constraints, ``sdc`` PASS              release run
port budgets                                req 630/630 ps, tick 440 ps,      ``sdc`` and ``slack`` PASS                    release run
                                            quote 430/480 ps, ring 4 ns
port registers from the mean clock arrival  within 30 ps                      13.2 ps                                       release run
clock latency and skew                                                        ``clk`` 201.6 to 284.3 ps at SS, 124.4 to     ``make eco-checks``,
                                                                              171.2 ps at FF (the SRAMs earliest)           release run
static IR drop                              2% per rail                       1.46% (VSS), 1.20% (VDD)                      release run
routing layers                              signals M1 to M7, power M8 and    ``routing`` PASS, 0 router violations         release run
                                            M9
DRC and LVS                                 no class beyond a stock block's   PASS                                          release run
outline                                     die at most 33,510 um2, aspect    216.594 x 154.710 um die, 33,509.3 um2        release run
                                            1.39 to 1.41                      (1.400:1), unchanged
ECO: cells added                            at most twice the estimate of     264                                           release run
                                            968                                                                             (``frozen``)
ECO: cells moved and removed                0                                 0 and 0                                       release run
                                                                                                                            (``frozen``)
ECO: nets rerouted                          recorded                          424                                           release run
                                                                                                                            (``frozen``)
ECO: pins, pin order, outline, placement    unchanged                         PASS                                          release run
                                                                                                                            (``frozen``)
cells                                       about 50,000 placed               63,087 synthesized from the patched RTL,      release run
                                                                              76,687 placed
scan                                        16 chains balanced within one     16 chains of 803 to 804 flops                 ``make eco-checks``
                                            flop
Vt mix                                      SLVT <= 35%, RVT >= 30%           SLVT 4.6%, LVT 11.4%, RVT 84.0%               ``make eco-checks``
throughput, twenty-coupon requests          <= 12 cycles a quote              11.419                                        ``+test=workload``
coverage                                    90% of lines and branches         99.3% lines, 97.7% branches, on the patched   release run
                                                                              copy
mutants                                     85% of 30, 70% of 20 in control   90%, 95%, on the patched copy                 release run
power at the workload                                                         44.7 mW (34.8 mW in the macros), leakage      release run
                                                                              0.96 mW at TT
hand-off views                              equal to flat timing within 1.5   largest 2.5 ps of 3.1 allowed                 ``make eco-checks``
                                            ps or 0.5%                        (``scan_out[8]`` at SS), LEF, netlist and
                                                                              constraints PASS
planted faults                              each own check fails on its       11 of 11 for the ECO, 11 of 11 for release    release run
                                            fault                             1.0
==========================================  ================================  ============================================  ======================

Repeat of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~

The release run was run again later, from a new clean clone of commit
``9fbda94``, with an empty ``build/``. That commit differs from ``9480ae0``
only in documents and records. The command was the same, on 8 threads, and it
took 73.5 minutes. It gave SIGNOFF PASS for both configurations again: 31
passed for release 1.0 and 32 for the ECO. Every figure of the table above
came out the same: the slacks, drop, power and cell counts, and the ECO's 264
cells added and 424 nets rerouted. ``rebuilt`` again found the committed views
of both releases equal to the ones just built. ``record`` again found every
figure of ``runs/signoff.csv``. The own checks passed with the same counts on
both layouts.

Release 1.0
-----------

Release 1.0 is commit ``a8480ca``. Its release run built the whole layout, the
views and the sign-off from a clean checkout of that commit's parent
``df698ff`` with an empty ``build/``::

    make signoff SIGNOFF_ARGS=--release

That first run gave SIGNOFF FAIL on one item of ``record``: the locked outline
goal adds the figure ``die_aspect``, which ``runs/signoff.csv`` did not hold.
Commit ``a8480ca`` adds it (1.4), and the same command was run again in that
checkout on the build of the first run. Every stage found its inputs unchanged,
so the second run redid the views and the sign-off only. The final DEF, the
synthesized netlist and the three committed views of both runs are equal byte
for byte to those of the fifth full sign-off's database.

Results, release 1.0
~~~~~~~~~~~~~~~~~~~~

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 310 s
    PASS  clocks       16 of 16 items passed, 855 s
    PASS  ir           2 of 2 items passed, 1039 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 160 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pricing_engine: 31 passed; not applicable: frozen, antenna, levels

``goals`` judged the die area (33,509.3 um2, at most 33,510) and the aspect
(1.400, between 1.39 and 1.41), ``faults`` caught all eleven planted faults,
the damaged hand-off netlist among them, and ``rebuilt`` found the committed
LEF and Liberty equal to the ones just built. The own checks after it passed:
the reset X check on the final netlist (30 passed), the scan shift simulation
(99 passed), the layout measurements (6 passed) and the views check (SS and FF
timing 289 passed each, LEF 14, constraints 15, and the netlist proof).

=========================  =====================================================
figure                     release run
=========================  =====================================================
setup, SS                  +18.8 ps (``func``), +893 ps (``shift``)
hold                       +2.8 ps at FF, +7.6 ps at TT, +13.3 ps at SS, both
                           modes, on ``scan_in[6]``
port registers             13.1 ps from the mean arrival of ``clk`` at SS
IR drop                    1.46% on VSS, 1.20% on VDD
power at the workload      44.8 mW
cells                      62,119 synthesized
=========================  =====================================================

The layout measurements gave the clock latency at the register and macro clock
pins without derates:

============  ======  ==================  ========
clock         corner  latency             skew
============  ======  ==================  ========
``clk``       SS      201.5 to 284.1 ps   82.7 ps
``clk``       FF      124.3 to 171.1 ps   46.8 ps
``ring_clk``  SS      269.1 to 286.7 ps   17.6 ps
``ring_clk``  FF      154.2 to 166.6 ps   12.4 ps
============  ======  ==================  ========

The earliest ``clk`` pins are the SRAM macros', which hang on the tree above
the flops. The port registers of ``clk`` lie within 13.1 ps of their mean
arrival of 260.4 ps at SS and within 9.7 ps of 155.3 ps at FF.

Not checked in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The release run was not repeated from an empty ``build/`` on commit
  ``a8480ca`` itself. Its first run on the parent began empty, and the two
  commits differ only in ``runs/signoff.csv``.
- Timing, power and drop through the SRAM macros rest on their typical view,
  and the macros are black boxes in DRC and LVS.
