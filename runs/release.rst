Releases
========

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
