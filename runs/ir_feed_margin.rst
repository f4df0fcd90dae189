IR drop: feed margin
====================

The sign-off drop of 1.46% on VSS and 1.20% on VDD rests on the bump model of
the sign-off configuration. Each rail has 20 bumps on a grid of 43.2 um by
38.7 um, each a 16 um pad over one M9 strap of its rail, and each pad feeds its
strap at three points 6 um apart. These runs measured how much of the 2% limit
is left when every other bump is missing, for the design of the chip's grid.
The limit holds for the configured feed, and the half feed is an analysis only.

Method
------

``scripts/half_feed.py`` reads ``signoff/pricing_engine.toml``, groups the feed
points of each rail into pads (three points on one strap, 6 um apart), and
places the pads on their grid of five columns by four rows. It keeps the pads
whose column and row indices add up to an even number, a checkerboard of 10
pads a rail that includes the south-west pad of each rail, each with all three
of its points. It writes ``build/ir_half_feed/pricing_engine_half_feed.toml``,
a full copy of the configuration with the same limits file in which only the
two source lists differ, and reads both files back to check that. The script
stops with an error where the points do not form whole pads or the pads do not
fill a regular grid. It was seen to fail on a copy of the configuration with
one point removed and on one with a whole pad removed.

Both runs are sign-off drop runs on the current database (the final DEF of the
leakage recovery, which the fifth full sign-off passed), made side by side::

    signoff run signoff/pricing_engine.toml --only ir -v --out build/signoff_ir_full
    signoff run build/ir_half_feed/pricing_engine_half_feed.toml --only ir -v --out build/signoff_ir_half

Each computed the workload power that the drop needs (44.8 mW at TT, as in the
full sign-off) and took about 10 minutes, 570 s of it in the drop check.

=====  ==============================================================================
rail   kept pad centres (um)
=====  ==============================================================================
VDD    (10.08, 9.68), (10.08, 87.08), (53.28, 48.38), (53.28, 125.78), (96.48, 9.68),
       (96.48, 87.08), (139.68, 48.38), (139.68, 125.78), (182.88, 9.68), (182.88, 87.08)
VSS    (28.08, 29.02), (28.08, 106.43), (71.28, 67.72), (71.28, 145.12), (114.48, 29.02),
       (114.48, 106.43), (157.68, 67.72), (157.68, 145.12), (200.88, 29.02), (200.88, 106.43)
=====  ==============================================================================

Results
-------

With the configured feed the run repeated the full sign-off's figures::

    PASS  ir           2 of 2 items passed, 568 s
            pass drop/VDD: 1.1973 % (at most 2), 8.38 mV at u_bench.u_sram.u_macro (59.444, 11.88)
            pass drop/VSS: 1.462 % (at most 2), 10.2 mV at sram_clock_buffer5925 (85.563, 100.98)
            note: static, with ideal supplies: VDD at the 60 points of power.sources; VSS at the 60 points of power.sources

With half the feed both rails still passed::

    PASS  ir           2 of 2 items passed, 570 s
            pass drop/VDD: 1.6409 % (at most 2), 11.5 mV at u_bench.u_sram.u_macro (59.444, 11.88)
            pass drop/VSS: 1.9066 % (at most 2), 13.3 mV at sram_clock_buffer5925 (85.563, 100.98)
            note: static, with ideal supplies: VDD at the 30 points of power.sources; VSS at the 30 points of power.sources

============================  ======  ======  ==================  ==================  ============  ============
feed                          pads    points  VDD drop            VSS drop            VDD average   VSS average
                              a rail  a rail                                          drop          drop
============================  ======  ======  ==================  ==================  ============  ============
20 bumps (configured)         20      60      1.20%, 8.38 mV      1.46%, 10.2 mV      1.47 mV       1.49 mV
10 bumps, even checkerboard   10      30      1.64%, 11.5 mV      1.91%, 13.3 mV      3.40 mV       3.40 mV
============================  ======  ======  ==================  ==================  ============  ============

The average drop is the solver's, from its log in ``ir/``. The worst points did
not move: VDD at the benchmark macro and VSS in the channel between terms banks
2 and 3, where the full sign-off record places them. The checkerboard drops the
pad nearest each of them, (53.28, 9.68) on VDD and (71.28, 106.43) on VSS. Half
the feed raised the worst drop by about a third and more than doubled the
average, because the M8 and M9 mesh spreads each pad's current over the
neighbouring straps. VSS is left 0.09% (0.7 mV) below the limit, so the
checkerboard would pass with almost no margin, and the feed that the
integration notes require stays the configured one.

Release 1.1 ECO
---------------

``make eco-ir-half-feed`` derives the same checkerboard from
``signoff/pricing_engine_eco.toml`` and runs the drop check on the ECO's final
layout. It was run from a build in which release 1.0 and the ECO had just been
rebuilt byte for byte. The ECO adds 264 cells, and the drop did not move by
more than 0.001%::

    PASS  ir           2 of 2 items passed, 726 s
            pass drop/VDD: 1.6406 % (at most 2), 11.5 mV at u_bench.u_sram.u_macro (59.444, 11.88)
            pass drop/VSS: 1.9064 % (at most 2), 13.3 mV at sram_clock_buffer5925 (85.563, 100.98)
            note: static, with ideal supplies: VDD at the 30 points of power.sources; VSS at the 30 points of power.sources

900 ps grade
------------

``make fast-ir-half-feed`` derives the checkerboard from
``signoff/pricing_engine_fast.toml``, whose macro figures are scaled to the
900 ps clock, and runs the drop check on the grade's final layout. With the
full feed the grade's first full sign-off read 1.28% on VDD and 1.38% on VSS,
both at the benchmark macro. With half the feed both rails passed, closer to
the limit on VDD than release 1.0 and with more margin on VSS, and the worst
points moved to two SRAM clock buffers beside the store column::

    PASS  ir           2 of 2 items passed, 862 s
            pass drop/VDD: 1.8469 % (at most 2), 12.9 mV at sram_clock_buffer6376 (92.016, 140.13)
            pass drop/VSS: 1.8203 % (at most 2), 12.7 mV at sram_clock_buffer6350 (92.016, 139.86)
            note: static, with ideal supplies: VDD at the 30 points of power.sources; VSS at the 30 points of power.sources

=====================================  ==================  ==================
layout and feed                        VDD drop            VSS drop
=====================================  ==================  ==================
release 1.0, 20 bumps a rail           1.20%, 8.38 mV      1.46%, 10.2 mV
release 1.0, 10 bumps a rail           1.64%, 11.5 mV      1.91%, 13.3 mV
release 1.1 ECO, 10 bumps a rail       1.64%, 11.5 mV      1.91%, 13.3 mV
900 ps grade, 20 bumps a rail          1.28%, 8.98 mV      1.38%, 9.64 mV
900 ps grade, 10 bumps a rail          1.85%, 12.9 mV      1.82%, 12.7 mV
900 ps base of release 1.3, 20 bumps   1.29%, 9.00 mV      1.38%, 9.67 mV
900 ps base of release 1.3, 10 bumps   1.76%, 12.3 mV      1.78%, 12.5 mV
=====================================  ==================  ==================

The grade's clock buffers and cells stand elsewhere than release 1.0's, so its
worst points are its own. Its VDD margin with half the feed is 0.15% (1.1 mV).

Release 1.3's base of the 900 ps grade, with its spare cells and decap, ran
the same check by ``make fast-ir-half-feed``. Its worst points with half the
feed are at the benchmark macro on both rails, as with the full feed, and the
drop fell to 1.76% on VDD and 1.78% on VSS::

    PASS  ir           2 of 2 items passed, 661 s
            pass drop/VDD: 1.7643 % (at most 2), 12.3 mV at u_bench.u_sram.u_macro (59.444, 11.88)
            pass drop/VSS: 1.7787 % (at most 2), 12.5 mV at u_bench.u_sram.u_macro (59.444, 12.264)

The static drop does not count decap, so the fall comes from the base's
shorter clock tree and the cells that moved with it, not from the decap. The
metal ECO changes four nets and was not run again.

Not checked
-----------

- The other checkerboard (odd column plus row), which keeps the pads nearest
  both worst points, and other patterns, such as every other row, were not run.
- The drop is static with ideal supplies at the feed points. Bump, package and
  chip grid resistance are left out, and no dynamic drop or current density is
  judged.
- The macros' power is what their typical Liberty and the specification's
  additions give, so both runs are estimates, as the full sign-off's drop is.
- ``make ir-half-feed`` runs the generator and the half-feed run with the
  commands above, which were run by hand for release 1.0's part of this
  record. The ECO's and the 900 ps grade's parts were run by their make
  targets.
