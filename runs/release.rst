Release 1.0
===========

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

Results
-------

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

Not checked
-----------

- The release run was not repeated from an empty ``build/`` on commit
  ``a8480ca`` itself. Its first run on the parent began empty, and the two
  commits differ only in ``runs/signoff.csv``.
- Timing, power and drop through the SRAM macros rest on their typical view,
  and the macros are black boxes in DRC and LVS.
