Integration notes
=================

These notes are for placing the pricing engine in the responder. The responder
carries four engines, one per desk segment, each a copy of the same hard macro
on one register ring.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final
database, and ``make check-views`` checks them against it. The abstract and the
two timing views that you integrate from are also committed in ``views/``, and
every full sign-off run compares those with the ones just built.

==========================  ====================================================  =========
view                        file                                                  committed
==========================  ====================================================  =========
layout                      ``pricing_engine.gds``                                no
abstract                    ``pricing_engine.lef``                                yes
timing, SS and FF           ``pricing_engine_ss.lib``, ``pricing_engine_ff.lib``  yes
netlist                     ``pricing_engine.v``                                  no
parasitics                  ``pricing_engine.spef``                               no
constraints                 ``func.sdc``, ``shift.sdc``                           no
==========================  ====================================================  =========

Each Liberty view comes from a session that holds its one corner, times the
layout with the hand-off SPEF and reads the functional constraints without
their drivers. Its output arcs are then set to the flat clock to output times
of that session, read where a timer reads them, at the load that you set plus
the output pin's own capacitance in the view. Keep the following in mind when
you time the responder with them:

- Setup and hold at the inputs already carry the engine's derates (5% on cells
  and wires, 10% on the SRAMs). Clock-to-output arcs and the clock pins' tree
  delays carry none, so give the engine's cell the chip's 5% derate as for any
  other cell.
- No arc holds clock uncertainty. The chip's constraints add their own.
- ``rst_n`` and ``ring_rst_n`` have a setup arc, which is the recovery time of
  the first reset synchronizer stage against the clock pin. The engine's own
  constraints only bound each reset pin to one main period, and no hold arc is
  given.
- ``scan_in[0]`` is timed against ``ring_clk`` and the other scan inputs against
  ``clk``, because chain 0 begins on ``ring_clk`` flops.
- The written constraints carry the reference pins of the port budgets as
  ``-reference_pin`` and read in a session that has only the views and the
  kit's libraries.
- Timing of the SRAM macros rests on their typical view, so every figure that
  passes through a macro is an estimate.

The views check holds the timing views to flat timing of the final database
within 1.5 ps or 0.5%, whichever is larger. The run record of the hand-off
views gives its tables.

Placement
---------

The macro is a rectangle 1.4 times as wide as it is tall, with its request and
tick pins on the west edge, its quote pins on the east edge, and the ring and
scan pins on the south edge. Signals use M1 to M7 inside the macro, and its
LEF obstructs M1 to M9 over the whole macro. Its supply pins are the M9 straps
of its mesh, which you reach from the Pad layer as the Power section gives, and
the chip routes nothing else over the engine.

The four engines can stand in a column, west edges towards the RFQ decoder and
east edges towards the quote encoder. The quote port is timed with a 10 fF load
for the channel to the encoder.

Clocks and resets
-----------------

Both decoders and every engine share ``clk``. The engine's port budgets count
from the mean clock arrival at its port registers, so the chip's tree must
deliver ``clk`` to the pin of each engine at the latency that the chip's budget
for the decoder and encoder paths assumes. ``ring_clk`` is asynchronous to
``clk``.

The release run measured the engine's clock latency from its clock pins to the
register and macro clock pins, without derates:

============  ======  ==================  ========  ==================================
clock         corner  latency             skew      port registers, mean arrival
============  ======  ==================  ========  ==================================
``clk``       SS      201.5 to 284.1 ps   82.7 ps   260.4 ps, all within 13.1 ps
``clk``       FF      124.3 to 171.1 ps   46.8 ps   155.3 ps, all within 9.7 ps
``ring_clk``  SS      269.1 to 286.7 ps   17.6 ps   278.7 ps, all within 3.8 ps
``ring_clk``  FF      154.2 to 166.6 ps   12.4 ps   161.7 ps, all within 2.4 ps
============  ======  ==================  ========  ==================================

The earliest ``clk`` pins are the SRAM macros'. The port budgets count from the
mean arrival at the port registers, so balance the chip's tree to each engine's
``clk`` pin with that mean (260 ps at SS, 155 ps at FF) as the engine's
insertion delay, against the decoders' and the encoder's own. The timing views
give the same tree as the clock pins' ``min_clock_tree_path`` and
``max_clock_tree_path``.

``rst_n`` and ``ring_rst_n`` may be driven asynchronously. Each must stay low
for the minimum length that the Interface chapter gives. The tables keep their
contents through either reset, so a host reloads them only after a power-up.

Register ring
-------------

The engines need no address straps: the host addresses an engine by the hop
count in a frame's header. The first engine after the host is hop 1. Every
engine adds six ``ring_clk`` cycles to the ring's latency. Keep frames to one
engine apart by the spacing that the Interface chapter gives, or read the
refused count and repeat refused commands.

Power
-----

The engine's supply pins are the M9 straps of its mesh. Each strap is 1.6 um
wide and runs from y = 1.071 um to y = 153.639 um, and the straps of the two
rails alternate. Coordinates here are in the macro's own frame, with the origin
at its lower-left corner.

======  ================================  ======
rail    strap centres, x (um)             straps
======  ================================  ======
VDD     10.08 + 10.8 k, k = 0 to 19       20
VSS     6.48 + 10.8 k, k = 0 to 19        20
======  ================================  ======

Above M9 the kit's technology LEF has only the cut layer V9 and the routing
layer Pad, with the via ``VIA9Pad`` and the generated via rule ``Pad_M9``. The
engine's LEF has no shape on V9 or Pad, so the chip reaches the supply pins
with pads on the Pad layer and V9 cuts down onto the straps.

You feed each rail from 20 pads, each 16 um wide and centred on one M9 strap
of its own rail, on a grid of 43.2 um by 38.7 um, with i = 0 to 4 and
j = 0 to 3:

======  ====================  =====================  ==================================
rail    pad centre x (um)     pad centre y (um)      V9 onto the strap at least at y =
======  ====================  =====================  ==================================
VDD     10.08 + 43.2 i        9.68 + 38.7 j          the centre and 6 um to either side
VSS     28.08 + 43.2 i        29.02 + 38.7 j         the centre and 6 um to either side
======  ====================  =====================  ==================================

The drop analysis places the third VSS row at 106.43 um and feeds each strap
at the pad's centre and 6 um to either side. A 16 um pad also lies over the
nearest straps of the other rail, which must get no V9 cut.

Static IR drop must stay within 2% of the supply on each rail, measured from
the M9 pins. The chip's pads and grid add their own drop, and the two must fit
the chip's budget together. The 2% holds for the full feed above. With every
other pad left out (a checkerboard that keeps the pads whose i + j is even),
the drop rises to just under the limit:

=================================  ==================  ==================
feed                               VDD drop            VSS drop
=================================  ==================  ==================
20 pads a rail, 60 points          1.20%, 8.38 mV      1.46%, 10.2 mV
10 pads a rail, 30 points          1.64%, 11.5 mV      1.91%, 13.3 mV
=================================  ==================  ==================

Both figures come from sign-off drop runs on the current layout, at the
workload's 44.8 mW at TT with ideal supplies at the feed points (run record IR
drop: feed margin). The half feed is an analysis of the margin and not a
permitted feed.

Scan
----

The engine has 16 scan chains from ``scan_in`` to ``scan_out``, balanced within
one flop. ``scan_en`` must be low in functional mode. Chip-level scan stitches
the engines' chains in series or in parallel as its tester needs. In shift
mode, drive ``clk`` and ``ring_clk`` from one test clock, with their edges
aligned at the engine's pins: chain 0 runs from the ring domain's flops into
the main domain's through a lockup latch, and the constraints time the two
clocks with aligned edges and no exception between them.

The engine's constraints let a scan input change as early as the mean clock
arrival at the engine's registers, with a minimum input delay of 0 from there,
in the functional and the shift mode alike. At FF this leaves +2.8 ps of hold
on ``scan_in[6]`` into the first flop of its chain, in both modes (fifth full
sign-off), and the chip must not spend it. The FF timing view states the hold
of each scan input against the engine's clock pin (``ring_clk`` for
``scan_in[0]``, ``clk`` for the others), the worst of rising and falling data:

==================================================  ========  ===============================
figure                                              value     source
==================================================  ========  ===============================
hold of ``scan_in[6]``, worst pin, 10 ps slews      129.3 ps  FF view, ``hold_rising``
hold of ``scan_in[6]``, clock slew up to 40 ps      137.0 ps  FF view, ``hold_rising``
hold of ``scan_in[0]``, clock slew up to 40 ps      133.7 ps  FF view, ``hold_rising``
hold of ``scan_in[6]`` with 8 ps uncertainty        138.7 ps  fifth full sign-off, FF path
earliest ``scan_out`` change after ``clk``          223.9 ps  FF view, ``scan_out[2]``
==================================================  ========  ===============================

The sign-off path agrees with the view at its own slews (129.3 ps plus 8 ps of
uncertainty against 138.7 ps). Your scan routing must hold every ``scan_in``
for at least 145 ps at FF after the rising edge at the engine's clock pin,
which is the view's 137.0 ps plus the 8 ps hold uncertainty of the engine's
constraints, for clock slews up to 40 ps and any data slew. The hold is long
because the capturing flops sit at the end of the engine's clock tree (the
``clk`` pin's ``min_clock_tree_path`` in the same view). A chip flop that
launches on the same edge at the engine's pin therefore needs hold buffers on
the route. A chain from one engine's ``scan_out`` to the next engine's
``scan_in`` meets the 145 ps if the receiving engine's clock pin sees the edge
no more than 78 ps after the sending engine's.

Release 1.1
-----------

Release 1.1 adds status counter 9 as an ECO on the release 1.0 layout. For the
chip it changes only the views and the timing at the ports:

- Integrate from ``views/eco/``, which holds the LEF and the SS and FF
  Liberty of the ECO layout. ``make eco-views`` writes the full set in
  ``build/eco/views``. The release 1.0 views in ``views/`` stay as they are.
- The abstract is unchanged. The ECO's LEF equals release 1.0's byte for
  byte, so pins, outline, obstructions and supply straps are where they were.
- The clock latency is unchanged within 0.5 ps (``make eco-checks`` on the ECO
  layout: ``clk`` 201.6 to 284.3 ps at SS and 124.4 to 171.2 ps at FF,
  ``ring_clk`` 269.4 to 287.2 ps and 154.4 to 167.0 ps).
- Timing at the ports moves where new wires run beside the release's, and
  where the new logic loads a port path. ``scripts/compare_views.py`` compared
  all 1,528 arcs of the two views at a 40 ps slew and 46.08 fF:

=================================  ===========  ===========
largest change                     SS           FF
=================================  ===========  ===========
hold of ``quote_ready``            +24.8 ps     +6.4 ps
setup of ``quote_ready``           +8.6 ps      +3.9 ps
clock to ``ring_out_data[13]``     +21.0 ps     +9.2 ps
clock to ``quote_data[12]``        +16.3 ps     +7.4 ps
clock-pin latency                  +0.7 ps      +0.5 ps
=================================  ===========  ===========

``quote_ready`` now also feeds the terms-error flag through two gates, so its
hold in the SS view rises from 123.7 to 148.6 ps, and in the FF view from 92.5
to 99.0 ps. Every port still meets the engine's budgets, which the ECO's
sign-off checked. Scan hold is unchanged: the FF view gives the same hold of
``scan_in[6]`` within 0.1 ps, and the 145 ps requirement stands.

900 ps grade
------------

The figures of this section are those of release 1.2's layout of the grade.
From release 1.3 the grade is a base with spare cells and decap, whose figures
the section Release 1.3 gives.

The 900 ps grade runs release 1.1's function from a 900 ps ``clk``. It is a
layout of its own on the same outline: its LEF equals release 1.0's byte for
byte, so the pins, their order, the obstructions and the supply straps are
where they were, and it takes the same place in the chip. Only the timing, the
clock tree and the power differ.

- Integrate from ``views/fast/``, which holds the LEF and the SS and FF Liberty
  of the grade. ``make fast-views`` writes the full set in
  ``build/fast/views``, and its constraints are ``constraints/func_fast.sdc``
  and ``constraints/shift_fast.sdc``.
- Every budget of a port on ``clk`` keeps its share of the period (request
  585 ps, ticks 408.6 ps, quote ready 399.6 ps, quote 445.5 ps, other
  functional ports 450 ps). The ring ports and the shift mode are unchanged.
- ``scan_in[0]`` counts its functional budget from ``ring_clk``, the clock of
  the first flop of chain 0. The 970 ps grade counts it from ``clk``.

The port timing of the two grades' views, the largest figure of each interface
at a 40 ps slew and 46.08 fF (``scripts/view_ports.py``), is:

=====================  ===================  ===================  ===================  ===================
interface              970 ps grade, SS     900 ps grade, SS     970 ps grade, FF     900 ps grade, FF
=====================  ===================  ===================  ===================  ===================
request in             setup -47.8, hold    setup -67.7, hold    setup -52.9, hold    setup -67.9, hold
                       148.7                189.8                106.5                128.2
``req_ready`` out      613.4                624.9                316.1                324.6
ticks in               setup -45.6, hold    setup -68.0, hold    setup -49.7, hold    setup -65.9, hold
                       150.4                184.9                106.9                129.5
``quote_ready`` in     setup 120.6, hold    setup 69.8, hold     setup 40.5, hold     setup 15.4, hold
                       148.5                178.8                99.0                 119.7
quote out              658.4                718.6                334.8                362.8
ring in                setup -65.8, hold    setup -111.5, hold   setup -51.1, hold    setup -77.1, hold
                       212.3                245.0                123.2                146.4
ring out               664.1                713.7                336.4                367.8
=====================  ===================  ===================  ===================  ===================

Setup and hold are in ps against the engine's clock pin, outputs the latest
clock to output in ps. The 970 ps grade's figures are release 1.1's views. The
900 ps grade's clock tree is about 30 ps longer, which moves the hold and the
clock to output of every port by about as much. The port budgets count from
the mean arrival at the port registers, so the chip balances its tree to that
mean as before:

============  ======  ==================  ========  ==================================
clock         corner  latency             skew      port registers, mean arrival
============  ======  ==================  ========  ==================================
``clk``       SS      228.0 to 313.4 ps   85.3 ps   293.4 ps, all within 7.4 ps
``clk``       FF      143.3 to 187.5 ps   44.2 ps   174.4 ps, all within 4.9 ps
``ring_clk``  SS      293.1 to 311.9 ps   18.8 ps   305.6 ps, all within 1.6 ps
``ring_clk``  FF      169.7 to 184.6 ps   14.9 ps   178.7 ps, all within 3.2 ps
============  ======  ==================  ========  ==================================

The latencies come from ``make fast-signoff-checks`` and the means from the
sign-off's clock check, both in the release run of release 1.2, which repeated
the grade's first full sign-off figure for figure.

The grade draws 48.3 mW at the workload at TT (37.5 mW in the macros, leakage
0.95 mW), against 44.7 mW for release 1.1. With the feed of the Power section
the drop is 1.28% on VDD and 1.38% on VSS, with the worst point of both rails
at the benchmark macro. With every other pad left out, as in the Power section,
it rises to 1.85% on VDD and 1.82% on VSS (run record IR drop: feed margin),
against 1.64% and 1.91% for release 1.0 and the ECO. The feed that you provide
stays the full one.

Scan hold is longer. The FF view gives ``scan_in[0]`` a hold of 145.8 ps
against ``ring_clk`` and the other scan inputs at most 131.4 ps
(``scan_in[2]``) against ``clk``, for clock slews up to 40 ps and any data
slew. With the 8 ps hold uncertainty, your scan routing must hold every
``scan_in`` of a 900 ps engine for at least 154 ps at FF after the rising edge
at its clock pin, against 145 ps at the 970 ps grade.

Release 1.3
-----------

Release 1.3 gives the 900 ps grade spare cells and decap, and changes its
status counter 2 by metal alone. The 970 ps grade is unchanged.

Counter 2 differs between the grades:

=================  ==================================  ==================================
grade              counter 2 counts quotes sent with   quotes sent as ``PRICED``
=================  ==================================  ==================================
970 ps             any status but ``PRICED``           counter 1 less counter 2
900 ps, base       any status but ``PRICED``           counter 1 less counter 2
900 ps, metal ECO  ``PRICE_RANGE`` or ``YIELD_RANGE``  counter 1 less counters 2 and 9
=================  ==================================  ==================================

Counters 1, 2 and 9 count a quote in the same cycle in every grade, and the
indices, widths and reset of every counter are unchanged. The chip is built
with the metal ECO of the 900 ps grade, so software that reads a 900 ps engine
takes the last row.

- Integrate a 900 ps engine from ``views/fast_metal/``, which holds the metal
  ECO's SS and FF Liberty, with release 1.0's LEF (``views/pricing_engine.lef``).
  ``views/fast/`` holds the base's Liberty. Both layouts' LEFs equal release
  1.0's byte for byte, so the pins, obstructions and supply straps are where
  they were, and the spare cells and decap are inside the outline.
- Between the base and the metal ECO only the hold of ``quote_ready`` moves,
  from 110.4 to 106.6 ps at SS and from 93.3 to 92.0 ps at FF, because it
  feeds the rewired count.

The base's port timing (``scripts/view_ports.py``, 40 ps slew and 46.08 fF),
against release 1.2's layout of the grade, is:

=====================  ===================  ===================  ===================  ===================
interface              release 1.2, SS      release 1.3, SS      release 1.2, FF      release 1.3, FF
=====================  ===================  ===================  ===================  ===================
request in             setup -67.7, hold    setup -10.0, hold    setup -67.9, hold    setup -40.5, hold
                       189.8                138.9                128.2                105.8
``req_ready`` out      624.9                592.6                324.6                311.1
ticks in               setup -68.0, hold    setup -16.8, hold    setup -65.9, hold    setup -40.2, hold
                       184.9                155.4                129.5                111.7
``quote_ready`` in     setup 69.8, hold     setup 115.6, hold    setup 15.4, hold     setup 24.5, hold
                       178.8                110.4                119.7                93.3
quote out              718.6                674.9                362.8                345.4
ring in                setup -111.5, hold   setup -89.2, hold    setup -77.1, hold    setup -61.7, hold
                       245.0                204.1                146.4                127.3
ring out               713.7                682.8                367.8                346.9
=====================  ===================  ===================  ===================  ===================

The base's clock tree is shorter than release 1.2's, by about 28 ps at SS and 14 ps at FF,
which moves the hold and the clock to output of the ports by about as much:

============  ======  ==================  ========  ==================================
clock         corner  latency             skew      port registers, mean arrival
============  ======  ==================  ========  ==================================
``clk``       SS      182.6 to 290.5 ps   107.9 ps  265.9 ps, all within 9.5 ps
``clk``       FF      116.1 to 175.5 ps   59.5 ps   160.0 ps, all within 9.0 ps
``ring_clk``  SS      267.0 to 286.0 ps   19.0 ps   277.8 ps, all within 1.5 ps
``ring_clk``  FF      155.8 to 166.5 ps   10.7 ps   162.2 ps, all within 1.9 ps
============  ======  ==================  ========  ==================================

The latencies come from ``make fast-signoff-checks`` and the means from the
sign-off's clock check on the base. The base draws 48.7 mW at the workload
at TT, and the drop with the feed of the Power section is 1.29% on VDD and
1.38% on VSS. With every other pad left out it is 1.76% and 1.78%, both at the
benchmark macro (run record IR drop: feed margin). The FF view's scan hold is 3 to 4 ps shorter than release 1.2's
at the same conditions, so the 154 ps that your scan routing must hold each
``scan_in`` stands.

Spare cells
~~~~~~~~~~~

The base holds 104 clusters of spare cells for the chip's own metal changes,
one for each tile of 21.6 um with logic and two where the logic is dense. Each
cluster holds two ``NAND2x1``, two ``NOR2x1``, two ``INVx2``, one each of
``XOR2x1``, ``XNOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``,
``AO22x1`` (a mux with an inverter) and ``BUFx4``, two ``SDFHx1`` scan flops,
and a ``TIELOx1``, all RVT. Instances are named ``spare_NNN_KIND_I`` and the
cluster's tie net ``spare_NNN_low``. Every gate input is on the tie net. The
spare flops are clocked by ``clk`` from the tree, shift on the scan chains,
and load 0 in capture. Every cell of the block lies within 27.8 um of a
cluster. The metal ECO of release 1.3 took one XOR2, ``spare_083_xor2_0``,
and leaves 1,663 spare cells, all of its kinds still in every cluster but
cluster 83, which keeps no free XOR2.


Compact derivative
------------------

The compact derivative, ``pricing_engine_compact``, has the function of the
900 ps grade's metal ECO (counter 2 counts ``PRICE_RANGE`` and
``YIELD_RANGE`` quotes, counter 9 ``TERMS_ERROR`` quotes) at the 970 ps clock
with the port budgets of the 970 ps grade, on a die of 190.890 by 136.350 um.
You integrate it from ``views/compact/``, which holds its LEF and its SS and
FF Liberty, and from the other views of ``make compact-views``.

A timer adds each output pin's capacitance in the Liberty view to the load
that you set, and the derivative's views are corrected for that reading, so
they match flat timing within 1.5 ps or 0.5%. The views of releases 1.0, 1.1
and 1.3 in ``views/`` are now corrected the same way (section Errata).

Pins
~~~~

The pins are on the same edges and in the same order along each edge as
release 1.0's, each on the same layer, re-spaced for the shorter edges. The
west edge carries 229 pins, the east 130 and the south 101; ``clk`` enters at
46% of the height. Take the positions from ``views/compact/pricing_engine.lef``.

Position on the pad grid
~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are 17 M9 straps a rail, 1.96 um wide, centred at the pitch
and phases of release 1.0 (VDD at 10.08 + 10.8 k um, VSS at 6.48 + 10.8 k um,
k = 0 to 16), each from y = 1.071 to 135.279 um. The chip's pad grid is release 1.0's (VDD pads at
10.08 + 43.2 i and 9.68 + 38.7 j um, VSS pads 18.0 um east and 19.35 um north
of them). Place the engine's origin at a multiple of 10.8 um in x from the
origin of release 1.0's placement on that grid, at any height. Every pad over
the engine then lies on a strap of its own rail. Four engines side by side
take a pitch of 194.4 um (the width rounded up to 10.8 um) or any larger
multiple of 10.8 um. A pad feeds the engine when its centre and the points
6 um to either side lie on the strap, so each rail gets between 12 and 20 pads
depending on the position:

=========================  ==============  ==============
feed                       VDD drop        VSS drop
=========================  ==============  ==============
worst set, 12 pads a rail  1.79%, 12.5 mV  1.48%, 10.4 mV
best set, 20 pads a rail   1.29%, 9.1 mV   1.05%, 7.4 mV
every other pad of the     2.11%, 14.8 mV  1.83%, 12.8 mV
worst set, 6 a rail
=========================  ==============  ==============

The worst points of the worst set and of its half are the benchmark macro's
supply terminals, and that of the best set an SRAM clock buffer in the middle
of the die. Every other pad of the worst set is not a permitted feed: it
misses 2% on VDD.

The worst set is the sign-off's feed. ``make compact-pads`` lists the sets and
writes the pad positions of each, and ``make compact-pad-drops`` runs the drop
analysis on the best set and on the half of the worst set.

Port timing, clock and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port timing of the views (``scripts/view_ports.py --pin-load``, 40 ps slew and
46.08 fF), read as a timer reads them, against release 1.1's corrected views
read the same way:

=====================  ===================  ===================  ===================  ===================
interface              release 1.1, SS      compact, SS          release 1.1, FF      compact, FF
=====================  ===================  ===================  ===================  ===================
request in             setup -47.8, hold    setup -37.2, hold    setup -52.9, hold    setup -55.3, hold
                       148.7                163.8                106.5                121.5
``req_ready`` out      613.4                673.2                316.1                352.7
ticks in               setup -45.6, hold    setup -39.0, hold    setup -49.7, hold    setup -53.9, hold
                       150.4                184.5                106.9                129.6
``quote_ready`` in     setup 120.6, hold    setup 107.2, hold    setup 40.5, hold     setup 21.7, hold
                       148.5                120.1                99.0                 103.1
quote out              658.4                783.4                334.8                394.6
ring in                setup -65.8, hold    setup 7.6, hold      setup -51.1, hold    setup -35.9, hold
                       212.3                274.0                123.2                159.6
ring out               664.1                825.9                336.4                411.9
scan in                setup 51.3, hold     setup 64.4, hold     setup 0.1, hold      setup -8.1, hold
                       211.4                240.8                124.7                151.8
=====================  ===================  ===================  ===================  ===================

The outputs are the latest clock to output in ps. The derivative's clock tree
is longer than release 1.1's: the sign-off's mean ``clk`` arrival at the
registers is 291.7 ps at SS and 177.8 ps at FF, and the ``clk`` latency is
227.5 to 313.6 ps at SS and 131.9 to 194.4 ps at FF (``make
compact-signoff-checks``). That moves the clock to output and the input hold
by about as much. The FF view asks 151.8 ps of hold on the scan inputs,
against 124.7 ps in release 1.1's, so your scan routing must give about 27 ps
more. The derivative draws 45.9 mW at the workload at TT.

Spare cells
~~~~~~~~~~~

The derivative holds 90 clusters of the spare cells of release 1.3, named and
tied as in the 900 ps base, with 1,440 spare cells and 90 tie cells. Every
cell lies within 14.6 um of a cluster.

Low-power revision
------------------

The low-power revision, ``pricing_engine_low_power``, takes the compact
derivative's place on the chip: the same function, outline, pins, pin order,
supply straps and allowed positions on the pad grid, with its layers above
M7 held to the derivative's. You integrate it from ``views/low_power/``. It
is not signed off: it draws 45.34 mW at the workload at TT against the
goal of 44.2 mW (run record Low-power revision).

Clock and latency
~~~~~~~~~~~~~~~~~

The ``clk`` tree has fewer levels (1,070 buffers against 1,454) and slower
leaves (45 ps at SS against 33 ps). Its mean arrival at the registers is
padded at the root and trimmed at the top of the tree to the derivative's:
293.8 ps at SS and 175.4 ps at FF by its sign-off, against the
derivative's 291.7 and 177.8 ps. Your clock tree is balanced to the mean, so it needs no change.
The spread of the registers' arrivals is wider, and the views' earliest and
latest clock-tree arcs moved by up to 49 ps at SS.

Port timing
~~~~~~~~~~~

The revision's ports are timed against the same budgets, but their arcs are
not the derivative's. The hold repair keeps 30.5 ps on the port paths
against 15 ps in the derivative, and the tree and the registers' places
differ, so 1,398 of the 1,528 arcs of the SS view and 1,301 of the FF view
moved by more than 5 ps. Treat the revision as a timing change at every
interface and time it again from its views. ``scan_in[0]`` counts from
``ring_clk`` in the functional mode, as in the 900 ps grade, because counted
from ``clk`` its path into the first ring flop had no room for the hold
buffers that the shift mode needs. The views at 40 ps slew and 46.08 fF, read
as a timer reads them (``scripts/view_ports.py --pin-load``):

=====================  ===================  ===================  ===================  ===================
interface              compact, SS          revision, SS         compact, FF          revision, FF
=====================  ===================  ===================  ===================  ===================
request in             setup -37.2, hold    setup -15.6, hold    setup -55.3, hold    setup -46.2, hold
                       163.8                142.1                121.5                108.7
``req_ready`` out      673.2                691.2                352.7                358.6
ticks in               setup -39.0, hold    setup -2.4, hold     setup -53.9, hold    setup -35.5, hold
                       184.5                156.4                129.6                117.3
``quote_ready`` in     setup 107.2, hold    setup 170.4, hold    setup 21.7, hold     setup 41.2, hold
                       120.1                160.4                103.1                109.6
quote out              783.4                822.0                394.6                415.8
ring in                setup 7.6, hold      setup 13.0, hold     setup -35.9, hold    setup -29.8, hold
                       274.0                227.1                159.6                134.2
ring out               825.9                837.9                411.9                419.4
scan in                setup 64.4, hold     setup 22.1, hold     setup -8.1, hold     setup -26.2, hold
                       240.8                191.4                151.8                121.0
scan out               749.4                811.9                390.2                417.1
=====================  ===================  ===================  ===================  ===================

Outputs give their latest clock-to-output time, inputs their setup and hold
against ``clk`` (ring ports against ``ring_clk``). The quote outputs come up
to 39 ps later at SS and 21 ps at FF, and the encoder's setup from them
loses that much. Every input asks less hold than the derivative's.

Scan and spares
~~~~~~~~~~~~~~~

The chains are stitched again after the clock tree so that neighbours share a
leaf of the tree; each chain still starts at its ``scan_in`` and ends at its
``scan_out``, chain 0 on the ring flops and the lockup latch, 16 chains of 814
and 815 flops. The spare cells are the derivative's, on ``clk``.

Power
~~~~~

The revision draws 45.340 mW at the workload at TT by its sign-off, against
45.853 mW for the derivative. Of that, 34.844 mW are the macros with their
allowance, as in the derivative, and 10.496 mW the standard cells, against
11.009 mW: the clock network 2.440 mW (2.945), the registers 3.433 (3.419),
the logic 3.615 (3.403), repair buffers 0.597 (0.780), hold buffers 0.149
(0.201), spare and tie cells 0.225 (0.227) and port buffers 0.036 (0.034).
The drop at the worst pad set is 1.78% on VDD.

Errata
------

The Liberty views first released with releases 1.0, 1.1 and 1.3 set each
output arc to flat timing at the load that you set, without the output pin's
own capacitance. A timer adds that capacitance to the load, so it read every
clock to output arc of those views later than the layout gives it, by the
table's slope times the pin's capacitance. That is pessimistic for setup at
the chip and optimistic for hold. The views in ``views/``, ``views/eco/``,
``views/fast/`` and ``views/fast_metal/`` are now corrected where a timer
reads them, and they replace the released ones. Time the responder again with
them.

The corrected views come from the released layouts, whose DEFs, netlists and
GDS are unchanged byte for byte, and the LEFs are unchanged. Each output arc
moves earlier by the same amount at every slew and load, its early and late
arcs alike, and no setup, hold or clock-pin arc moves. Read as a timer reads
them, the corrected views match flat timing within 1.5 ps or 0.5% in every
item of the views check, which failed the released views on 32 to 60 of its
289 items at each corner. The tables below give the largest move of each
output over its four arcs, at a 40 ps slew and 46.08 fF, without the chip's
5% derate (run record Views erratum).

The output figures of the sections Release 1.1, 900 ps grade and Release 1.3
were read from the released views at the load alone, which equals flat
timing, and a timer reads the same figures from the corrected views within
0.1 ps, so they stand. Two figures had been read as a timer reads the released
views, and they change. The earliest ``scan_out`` change of the Scan section,
read by the static timer at a 0 ps clock slew and no load, falls from 225 to
223.9 ps, so two chained engines may see the edge at most 78 ps apart, not
80 ps. Release 1.1's outputs in the compact derivative's port timing table
fall by up to 3.1 ps.

Release 1.0
~~~~~~~~~~~

All 660 output arcs moved earlier, by 0.2 to 15.9 ps at SS and by 0.1 to
8.9 ps at FF. The scan outputs, which drive the longest wires to their pins,
moved most:

=====================  ===========  ========  ========
output                 capacitance  SS        FF
=====================  ===========  ========  ========
``scan_out[9]``        6.62 fF      -15.9 ps  -8.9 ps
``scan_out[8]``        5.37 fF      -12.6 ps  -6.2 ps
``scan_out[6]``        3.91 fF      -9.0 ps   -4.0 ps
``scan_out[13]``       3.40 fF      -7.9 ps   -3.8 ps
``quote_data[88]``     3.13 fF      -7.2 ps   -3.1 ps
``req_ready``          1.37 fF      -3.1 ps   -1.3 ps
``ring_out_data[29]``  1.33 fF      -3.0 ps   -1.3 ps
=====================  ===========  ========  ========

With the 5% derate, the released views put ``scan_out[9]`` up to 16.8 ps late
at SS and 9.3 ps late at FF against flat timing.

Release 1.1 ECO
~~~~~~~~~~~~~~~

The ECO's output arcs moved by 0.2 to 15.9 ps at SS and by 0.1 to 8.9 ps at
FF, each within 0.1 ps of the same arc of release 1.0.

=====================  ===========  ========  ========
output                 capacitance  SS        FF
=====================  ===========  ========  ========
``scan_out[9]``        6.62 fF      -15.9 ps  -8.9 ps
``scan_out[8]``        5.37 fF      -12.6 ps  -6.2 ps
``scan_out[6]``        3.91 fF      -9.0 ps   -4.0 ps
``quote_data[88]``     3.13 fF      -7.2 ps   -3.1 ps
=====================  ===========  ========  ========

Release 1.3, 900 ps base and metal ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's and the metal ECO's output arcs moved alike, within 0.01 ps, by
0.3 to 16.9 ps at SS and by 0.2 to 7.3 ps at FF. Here the quote outputs moved
most:

=====================  ===========  ========  ========
output                 capacitance  SS        FF
=====================  ===========  ========  ========
``quote_data[72]``     4.95 fF      -16.9 ps  -7.3 ps
``quote_data[95]``     4.63 fF      -15.7 ps  -6.8 ps
``quote_data[39]``     4.37 fF      -15.0 ps  -6.5 ps
``quote_data[48]``     4.36 fF      -14.9 ps  -6.4 ps
``scan_out[10]``       3.86 fF      -13.2 ps  -5.7 ps
``ring_out_data[30]``  1.77 fF      -6.0 ps   -2.6 ps
=====================  ===========  ========  ========

With the 5% derate, the released views put ``quote_data[72]`` up to 17.8 ps
late at SS and 7.6 ps late at FF against flat timing. Release 1.2's layout of
the 900 ps grade (commit ``548ac4f``) is no longer built, and its views were
neither corrected nor measured. Integrate a 900 ps engine from
``views/fast_metal/`` as the section Release 1.3 gives.
