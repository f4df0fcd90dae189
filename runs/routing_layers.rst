Routing: layer capacities
=========================

These runs took the clock tree database through global route, repair on the
global routes, detailed route and fill, and decided the capacity that the
global router keeps on each layer. Overflow is counted in gcell edges after
the repair. The route stage does not start detailed routing while an edge
overflows or while timing misses by more than 10 ps of setup or 2 ps of hold.

Overflow at the terms banks
---------------------------

The first run kept 80% of M1, 40% of M2 and M3 and 25% of M4 to M7 back from
the global router. It overflowed, and went on because the router accepts a
route that ends with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M6              522754        157836           30.19%             1 /  0 /  4

and after the repair two edges were still over::

    violation type: Horizontal congestion
            comment: capacity:6 usage:7 congestion:1
            bbox = (82.6500, 84.3600) - (83.2200, 84.9300) on Layer -

Every overflowing edge lay in the last gcell column inside terms bank 2, at its
east pin edge (x = 83.22 um), 10 to 17 um above the bottom of the macro row.
The macros block M1 to M4, so routes across the row have M6 as their only
horizontal layer, and the banks' pins on M4 are reached horizontally at their
edge. The stage now counts the edges in the router's congestion report itself.
Keeping 15% on M4 to M7 left one edge over, and 5% on M4 with 15% on M5 to M7
left none. That run routed with no violation and met timing after extraction.

Wires on M1
-----------

The sign-off DRC of that layout found a rule that stock blocks do not break::

    fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the
    direction perpendicular to the M1 length' at (206.07, 49.55) in pricing_engine,
    (180.30, 2.29) in pricing_engine; stock blocks have none

Both markers sit in OR2x2 cells, where the router had joined two V1 vias on
one input pin with an 18 nm M1 jog over the cell's V0. The technology LEF does
not give the router this rule, and the router had put 1,767 um of wire on M1.
The layer range stays M1 to M7, but the global router now gets no M1 capacity
and the detailed router's lowest layer is M2. That moved the congestion: three
edges overflowed at the same bank edge until M6 too kept only 5%.

Results
-------

==========================  ========  =========  =========  ==========  ======  =========  ============
kept back on M1 / M2-M3 /   overflow  SS setup   FF hold    router      M1      sign-off   std-cell
M4 / M5 / M6 / M7           edges     WNS (ps)   WNS (ps)   violations  wire    DRC        area (um2)
                                                                        (um)
==========================  ========  =========  =========  ==========  ======  =========  ============
0.8 / 0.4 / 0.25 (M4-M7)    2         +30.2      +9.1       0           1,767   not run    stopped at
                                                                                           fill
0.8 / 0.4 / 0.15 (M4-M7)    1         +26.0      +10.0      not run
0.8 / 0.4 / 0.05 / 0.15     0         +41.9      +7.1       0           1,673   2 markers  12,012
1.0 / 0.4 / 0.05 / 0.15     3         +35.8      +10.1      not run
1.0 / 0.4 / 0.05 / 0.15 /   0         +48.3      +7.1       0           0       see the    12,042
0.05 / 0.15                                                                     full run
==========================  ========  =========  =========  ==========  ======  =========  ============

Setup and hold are after extraction where the route ran to its end, and at
global route after repair where it stopped. The first run stopped at fill,
because its filler list named the RVT fillers alone and the rows hold cells of
all three flavors. The hold margin of the repair on the global routes went from
5 to 10 ps with the last row, because sign-off had read 3.1 ps of hold at FF
where the stage read 7.1. The last row gave 0 overflow, 472,945 um of wire and
0 router violations in 61 s on 8 threads. The layer capacities stand as in that
row, and the full sign-off record tells how the grid and the hold margin
changed after it. The area is that of the standard cells with the tap cells and
without fill.

Not checked
-----------

- The tool's own forecast of detailed routability named a spot 16% over what
  detailed routing can fill at the last setting, against 4% at the third. The
  detailed router closed both with no violation.
- The layout of the third row that went to sign-off came from a second run
  with the same settings (+42.4 ps and +7.1 ps); the table gives the first.
- The kit's LEF has no antenna rules and its libraries no diode, so the antenna
  step can only check that nothing is found.
