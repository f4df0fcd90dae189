Views erratum
=============

This record replaces the Liberty views of release 1.0, the release 1.1 ECO,
the release 1.3 900 ps base and its metal ECO with views whose output arcs
are corrected where a timer reads them. The layouts are the released ones,
and only their views were rebuilt.

Cause
-----

A timer that reads a Liberty view adds each output pin's own capacitance in
the view to the load of the net outside, because the view's tables start from
that capacitance. ``flow/adjust_view.py`` shifted each output arc to the flat
clock to output time of its session, but read the arc's tables at the outside
load alone, and the views check read them the same way and agreed. A timer
therefore read every output arc late by the table's slope times the pin's
capacitance. The compact derivative found this (record Compact derivative,
section Views read as a timer reads them) and has built its views with
``VIEW_PIN_LOAD=1`` since, while the views of releases 1.0 to 1.3 were left
as released.

Fix
---

``VIEW_PIN_LOAD`` now defaults to 1 in ``scripts/checks.mk``, so every
configuration's views and views check read the output arcs at the load plus
the pin's capacitance. The ECO's and the metal ECO's views recipes pass the
option to ``flow/adjust_view.py`` and carry it in their input sums, as release
1.0's and the grades' recipe already did. ``VIEW_PIN_LOAD=`` gives back the
old reading. Each view is still written by a timer session that holds its one
corner, and ``flow/timing_view.tcl`` still reads the constraints with
``set_driving_cell`` made a no-op, so that no driving cell on ``clk`` enters
the arcs.

The views were rebuilt on 4 threads in a private copy of the release build.
Every stage's sum holds ``PNR_THREADS``, so a plain ``PNR_THREADS=4`` would
have redone the layouts from the floorplan on. Make's ``-o`` held the final
GDS and databases as they were::

    make views PNR_THREADS=4 -o build/flow/final/pricing_engine.gds
    make eco-views PNR_THREADS=4 -o build/eco/flow/eco.odb -o build/eco/flow/final/pricing_engine.gds
    make metal-views PNR_THREADS=4 -o build/fast_metal/flow/metal_eco.odb \
      -o build/fast_metal/flow/final/pricing_engine.gds
    make commit-views PNR_THREADS=4 -o build/flow/final/pricing_engine.gds

and the same for ``eco-commit-views`` and ``metal-commit-views``.
``fast-commit-views`` runs the views in a make of its own, which ``-o`` does
not reach, so the 900 ps base's views were built by that make's command line
(``make views`` with the grade's settings, ``PNR_THREADS=4`` and ``-o`` on its
final GDS), and its copy line was run as it stands. Each configuration's views
took about 40 s.

Only the views' sums changed, in their last line (``4--pin-load`` for ``8``).
The timing models and the clock to output times that the sessions wrote on
4 threads equal byte for byte those of the release build on 8 threads, and the
views' GDS, LEF, netlist, SPEF and constraints equal the build's for the ECO,
the base and the metal ECO. The build held no views folder for release 1.0,
only its timing models. ``flow/adjust_view.py`` with the option, run on the
release build's timing models, gave the new views byte for byte before the
rebuild.

Byte for byte
~~~~~~~~~~~~~

The sha256 of the route and final DEFs, the final netlists and the GDS of the
four configurations (14 files) were taken before the rebuild and after the
checks, and are equal. Of the 375 files of the build outside the views
folders, only each configuration's ``views.sum``, ``views.log``,
``views_ss.log`` and ``views_ff.log`` changed. The four LEFs equal the
committed ones, so ``views/*.lef`` did not change.

Results
-------

``scripts/compare_views.py --pin-load`` compared each released view
(``git show main:views/...``) with its corrected view, every arc at a 40 ps
slew and 46.08 fF, read as a timer reads it. Every output arc moved earlier,
and no other arc moved. From the release 1.0 SS view::

    Views compared: 1528 arcs at 40 ps and 46.08 fF (load plus pin capacitance)
      hold: largest change +0.00 ps, hold_fall of quote_ready against clk; 0 of 428 arcs moved
      latency: largest change +0.00 ps, latency_early_fall of clk against clk; 0 of 8 arcs moved
      output: largest change -15.91 ps, output_early_rise of scan_out[9] against clk; 660 of 660 arcs moved
      setup: largest change +0.00 ps, setup_fall of quote_ready against clk; 0 of 432 arcs moved

The other seven views give the same counts. The move of an arc is the same at
every slew and load (10 ps and 5 fF, 40 ps and 46.08 fF and 80 ps and
92.16 fF were compared), because the correction shifts a whole table. The
largest moves, on the late rise arc, released and corrected:

=====================  ===================  ===============================  ===============================
configuration          output               SS                               FF
=====================  ===================  ===============================  ===============================
release 1.0            ``scan_out[9]``      729.9 to 714.0 ps, -15.9 ps      390.8 to 381.9 ps, -8.9 ps
release 1.1 ECO        ``scan_out[9]``      730.1 to 714.2 ps, -15.9 ps      390.9 to 382.0 ps, -8.9 ps
900 ps base            ``quote_data[72]``   638.8 to 621.9 ps, -16.9 ps      328.1 to 320.8 ps, -7.3 ps
900 ps metal ECO       ``quote_data[72]``   638.8 to 621.9 ps, -16.9 ps      328.1 to 320.8 ps, -7.3 ps
=====================  ===================  ===============================  ===============================

The smallest moves are 0.2 ps at SS and 0.1 ps at FF on release 1.0 and the
ECO, and 0.3 and 0.2 ps on the 900 ps layouts. ``scan_out[9]`` has 6.62 fF of
pin capacitance and ``quote_data[72]`` 4.95 fF, the most of each layout. The
integration notes' section Errata lists the largest outputs of each.

The static timer, reading release 1.0's FF view in a one-instance wrapper at a
0 ps clock slew and no load with the clock propagated, gave the earliest
``scan_out[2]`` change at 225.17 ps from the released view and 223.86 ps from
the corrected one. The integration notes gave 225 ps, and now 223.9 ps.

Views check
~~~~~~~~~~~

``make -k check-views``, ``eco-check-views``, ``fast-check-views`` and
``metal-check-views`` ran with ``PNR_THREADS=4 EQUIV_THREADS=4`` and passed on
all four layouts. From each log::

    liberty ss: 289 passed, 0 failed
    liberty ff: 289 passed, 0 failed
    lef: 14 passed, 0 failed
    PASS: netlist: the hand-off netlist equals the RTL with scan_en low
    sdc: 15 passed, 0 failed

The largest output difference to flat timing is now 0.66 ps (``req_ready`` at
SS, 10 ps and 5 fF). The released views, checked against the same flat
figures and read as a timer reads them, failed:

===================  ==========  ==========  ==========================================
configuration        failed, SS  failed, FF  worst released output, with the 5% derate
===================  ==========  ==========  ==========================================
release 1.0          40 of 289   32 of 289   ``scan_out[9]``, +16.75 ps SS, +9.33 ps FF
release 1.1 ECO      40 of 289   32 of 289   ``scan_out[9]``, +16.75 ps SS, +9.33 ps FF
900 ps base          60 of 289   53 of 289   ``quote_data[72]``, +17.75 ps SS, +7.62 ps FF
900 ps metal ECO     60 of 289   53 of 289   ``quote_data[72]``, +17.75 ps SS, +7.62 ps FF
===================  ==========  ==========  ==========================================

The corrected views all pass 289 of 289. The 16.8 ps at SS and 9.3 ps at FF
given earlier for releases 1.0 to 1.3 were release 1.0's, and the 900 ps
layouts reached 17.8 ps at SS.

Sign-off
~~~~~~~~

``signoff run --only rebuilt`` ran on each configuration with its own
``--out`` (``build/signoff_rebuilt_release``, ``_eco``, ``_fast`` and
``_fast_metal``) after the copy, and passed each::

    PASS  rebuilt      3 of 3 items passed, 1 s
            pass views/pricing_engine.lef: equals build/views/pricing_engine.lef
            pass views/pricing_engine_ss.lib: 0 entries differ from build/views/pricing_engine_ss.lib
            pass views/pricing_engine_ff.lib: 0 entries differ from build/views/pricing_engine_ff.lib

Not checked
-----------

- No full sign-off ran, and ``faults`` did not run with the new default. The
  planted views faults damage a setup arc, a pin, a gate and a port name,
  which the pin-load reading does not touch.
- The views' sums now hold 4 threads, so a release run on 8 threads will
  build the views again. That build was not run. The timing models of both
  thread counts were equal here.
- Release 1.2's layout of the 900 ps grade is not built from this tree, and
  its views were neither corrected nor measured.
- The timer's reading was compared with the views' only on ``scan_out[2]``
  of release 1.0's FF view.
- The reset X check, the scan shift simulation and the layout measurements do
  not read the Liberty views and were not run again.
- The compact derivative's views were not rebuilt. Its settings no longer name
  ``VIEW_PIN_LOAD=1``, and its views' sum is the same with the default.
