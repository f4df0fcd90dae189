Integration notes
=================

These notes are for placing the pricing engine in the responder. The responder
carries four engines, one per desk segment, each a copy of the same hard macro
on one register ring.

Views
-----

``make views`` writes the hand-off views into ``build/views/``:

==========================  ===========================================
view                        file
==========================  ===========================================
layout                      ``pricing_engine.gds``
abstract                    ``pricing_engine.lef``
timing, SS and FF           ``pricing_engine_ss.lib``, ``pricing_engine_ff.lib``
netlist                     ``pricing_engine.v``
parasitics                  ``pricing_engine.spef``
constraints                 ``func.sdc``, ``shift.sdc``
==========================  ===========================================

The Liberty models are written from the routed layout, one corner a session,
from constraints without the drivers of the engine's own budgets. Until the
README says that the engine is signed off, treat every view as preliminary.

Placement
---------

The macro is a rectangle 1.4 times as wide as it is tall, with its request and
tick pins on the west edge, its quote pins on the east edge, and the ring and
scan pins on the south edge. Signals use M1 to M7 inside the macro. Its supply
pins are the M9 straps of its mesh, so you connect the chip's grid to the
engine from M9 and above and keep other signals off M8 and M9 over it.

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

The engine's static IR-drop limit is 2% of the supply, measured from its M9
pins. The chip's grid above the engine adds its own drop, and the two must fit
the chip's budget together.

Scan
----

The engine has 16 scan chains from ``scan_in`` to ``scan_out``, balanced within
one flop. ``scan_en`` must be low in functional mode. Chip-level scan stitches
the engines' chains in series or in parallel as its tester needs.
