Metal ECO of counter 2
======================

Release 1.3 changes status counter 2 of the 900 ps grade to count only the
quotes sent with status ``PRICE_RANGE`` or ``YIELD_RANGE``, by metal alone, on
the base with spare cells and decap (run record Spare cells and decap). The
RTL and testbench changes are ``eco/metal/rtl.patch`` and
``eco/metal/bench.patch``, which ``make metal-source`` applies to a copy after
the release 1.1 patches. The stage runs on the base's final DEF::

    make metal-synth metal-eco metal-gds metal-views
    make metal-picture

Every tool ran on 8 threads.

The change
----------

``make metal-synth`` synthesizes the copy with the grade's settings (59,709
cells). ``flow/metal_netlist.py`` then gives every register of both netlists
the same random state under 1,024 patterns, with the same random inputs, and
compares their next states. Exactly one differs::

    ECO netlist: 12859 registers compared, 1 changed: ['u_quote.count_quote_error$_SDFF_PP0_']

The register's D input was ``valid & ready & (status != PRICED)`` and must
become ``valid & ready & (status == PRICE_RANGE | status == YIELD_RANGE)``. The
script tries each two-input spare kind (XOR2, XNOR2, NAND2, NOR2) over the old
D net and every other net of the base, and keeps a rewiring only if the
register then takes the new next state under every pattern. One was found: an
XOR2 of the old D net and the D net of ``count_quote_terms``, the terms-error
count flop 2.9 um away, since a terms-error quote is one that the old
condition counted and the new one must not::

    ECO netlist: u_quote.count_quote_error$_SDFF_PP0_: 1 rewirings found, nearest xor2 with _036780_ at 2.9 um
    ECO netlist: u_quote.count_quote_error$_SDFF_PP0_: spare_083_xor2_0 (XOR2x1_ASAP7_75t_R) takes _036787_ and _036780_, 10.0 um from the register
    ECO netlist: after the edits every one of 12859 registers matches the reference under 1024 patterns

The spare is the free XOR2 nearest to the middle of the register and the two
nets' drivers. The edits that the script wrote for the stage are:

==============================  ===================  ==========================================
pin                             before               after
==============================  ===================  ==========================================
``count_quote_error`` flop, D   ``_036787_``         ``eco_u_quote_count_quote_error_d`` (new)
``spare_083_xor2_0``, A         ``spare_083_low``    ``_036787_``, the old D net
``spare_083_xor2_0``, B         ``spare_083_low``    ``_036780_``, the terms-error D net
``spare_083_xor2_0``, Y         open                 ``eco_u_quote_count_quote_error_d``
==============================  ===================  ==========================================

The random patterns only choose the rewiring. The sign-off's ``equiv`` proves
the ECO netlist equal to the patched synthesis, and ``rtl`` compares it with
the patched RTL.

Routing with every other wire held
----------------------------------

``flow/metal_eco.tcl`` makes the edits on the base's final DEF, and
``flow/metal_route.py`` turns every other net, 84,569 of them, into a special
net with its exact shapes, so that the router cannot move them. The four
changed nets keep their wiring, the router cuts the branches to pins that left
them and routes the new pins on M2 and M3, and the routed nets are spliced back
into the edited DEF::

    Metal ECO: 4 nets changed by the edits: eco_u_quote_count_quote_error_d _036787_ spare_083_low _036780_
    Metal ECO: detailed route: 0 violations, 26 s
    Metal ECO: final layout: 0 wiring faults and 0 rule violations, base 0 and 0, 36 s
    metal_route: 84569 nets outside the edits have the same statement as in the base
    metal_route: layer M1: 0 shapes gone, 1 new
    metal_route: layer V1: 0 shapes gone, 1 new
    metal_route: layer M2: 7 shapes gone, 28 new
    metal_route: layer V2: 4 shapes gone, 16 new
    metal_route: layer M3: 7 shapes gone, 25 new
    metal_route: 4 nets rerouted, layers changed: M1 V1 M2 V2 M3

Five masks change: M1, V1, M2, V2 and M3. M2 and M3 carry the new wires, V2
joins them, and the spare's output pin gets a new V1 with its M1 landing. The
A, B and D pins keep the V1 through which they reached their old nets. The
twelve layers from V3 to M9 are unchanged, and ``[frozen]`` holds them, with the
base layers (every cell, fill and decap in its place), the pins, their order
and the outline. The first splice put the supply pins first in the DEF, so
that the database read from it listed them first and its LEF differed from
release 1.0's in pin order alone; they now go last, as in the base's database.

The stage took 45 s, most of it in reading and writing DEFs.

Timing of the change
--------------------

``make endpoint-timing`` on the base's and the ECO's databases, on extracted
wires with the flow's constraints:

================================  ==================  ==================
endpoint                          base                metal ECO
================================  ==================  ==================
``count_quote_error`` D, setup    +189.9 ps           +104.9 ps
at SS
``count_quote_error`` D, hold     +38.2 ps            +57.7 ps
at FF
``count_quote_terms`` D, setup    +184.3 ps           +157.6 ps
at SS
``count_quote_terms`` D, hold     +38.9 ps            +48.2 ps
at FF
================================  ==================  ==================

The new path runs from ``quote_ready`` through two gates and the spare XOR2
(54.6 ps at SS) into the flop, and keeps 104.9 ps. The terms-error D net now
also drives the spare, 10 um away, which costs its own flop 26.7 ps.

Sign-off
--------

``signoff run signoff/pricing_engine_fast_metal.toml --record`` gave SIGNOFF
PASS with 31 checks passed (antenna and levels not applicable, record
written), and every own check passed on the ECO's layout: reset X check 30,
scan shift 99 (16 chains of 816 and 817 flops), layout measurements 6, and the
views check (SS and FF timing 289 each, LEF 14, constraints 15, netlist proved
equal to the patched RTL). The ECO's LEF equals release 1.0's.

=================================  ====================  ====================
figure                             base                  metal ECO
=================================  ====================  ====================
SS setup, func                     +15.9 ps              +15.9 ps
hold at FF, TT and SS              +4.5, +12.5, +28.5    +4.7, +12.5, +28.5
                                   ps                    ps
cells added, removed, moved,       --                    0, 0, 0, 0
resized
nets rerouted                      --                    4
routed wire length                 482,664 um            482,694 um
power at the workload              48.68 mW              48.64 mW
drop, VDD and VSS                  1.29%, 1.38%          1.29%, 1.38%
lines and branches covered         99.1%, 97.3%          99.1%, 97.5%
mutants, all and control           90%, 95%              90%, 95%
planted faults                     11 of 11              8 of 8
=================================  ====================  ====================

The worst paths are the base's: setup ends at the tick solver's context gate,
and hold at FF in the shift mode on ``scan_in[0]`` into the ring domain's first
chain flop, which moved by 0.25 ps on the extraction of a layout read back from
DEF. ``frozen`` found no change in the base layers, the pins, their order, the
outline and each of the twelve held layers.

The plan against the change
---------------------------

The spare plan expected a changed decode of a status field to take an XOR or
XNOR, and that is what the change took: one ``XOR2x1`` of the 104, from
cluster 83, 10.0 um from the register. No inverter, tie or second gate was
needed, because the terms-error condition implies the old one. The other kinds
of the plan were not exercised by this change. Cluster 83 keeps every kind
but the XOR2, and the base keeps 1,663 spare cells.

Not checked: the search of the rewiring rests on 1,024 random patterns, which
can miss a difference that needs a rare state, and only the sign-off's
``equiv`` proves the result. The search tries one two-input gate over the old D
net; a change that needs two gates, a flop or a new input would stop it, and
the stage would then fail rather than add a cell.
