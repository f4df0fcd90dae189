Release 1.1 ECO: status counter 9
==================================

Release 1.1 adds status counter 9, which counts quotes sent with status
``TERMS_ERROR``. It goes in as a functional ECO on the routed release 1.0
database. The release's RTL, scripts and database are unchanged, and ``make``
still rebuilds them. The change lives in ``eco/rtl.patch`` and
``eco/bench.patch``, which ``make eco-source`` applies to a copy under
``build/eco/src``. The figures below come from the ECO sign-off run on commit
``c315a7d`` (``make eco-signoff-command eco-signoff-checks``), unless a line
names another run.

How the ECO is built
--------------------

``make eco-synth`` synthesizes the patched copy with the release's settings.
It has 63,094 cells against the release's 62,126, so the estimate is 968 cells,
and the ECO's goal allows 1,936. The difference is mostly restructuring by
timing-driven synthesis, because only 33 registers are new.

``flow/eco_netlist.py`` then writes the edits. It finds the new registers by
comparing the register lists of the two syntheses (32 bits of
``u_control.counter[288..319]`` and ``u_quote.count_quote_terms``), and copies
their next-state cones from the patched netlist. Buffers and inverters from
release registers and ports are traced through, and each source is taken from
the nearest existing net of the right polarity. Nets that drive an output
port's buffer are never tapped. The changed response word is built by hand:
the release's response logic gives zero at address 9, so 32 AO21 cells OR
counter 9 into ``response_data[31:0]``, selected by command state 3 and
address 9. ``flow/eco.tcl`` reads the release's ``leakage.odb``, applies the
edits, legalizes only the new cells with every release cell locked, repairs
only the new and touched nets, and reroutes them.

What was added
--------------

The sign-off's ``frozen`` check counted 264 cells added, none moved, removed or
resized, and 424 nets rerouted. Pins, pin order, outline and placement are kept.

===============================  =====  ==========================================
cells                            count  purpose
===============================  =====  ==========================================
SDFHx1 scan flops                33     counter 9 and the terms-error flag
AO21x1 and AO21x2                52     counter next state, and counter 9 into
                                        the response word
INVx1 and INVx3                  54     counter bits and status bits in the
                                        polarity that the logic needs
other logic from the synthesis   71     carry chain and clear of counter 9,
                                        address and state decode
BUFx12 clock leaf                1      clock of the 32 counter flops
repair buffers and gates         53     24 setup, 11 hold, 9 slew, and 9
                                        gates that replaced edit cells
===============================  =====  ==========================================

The repair moved 68 new cells to SLVT and 8 to LVT, for the carry chain of the
counter, which missed by 332 ps at SS before repair. The other 188 are RVT.

Placement and clock
-------------------

Each new cell was placed at the mean of its nets' centres, then legalized. The
counter flops sit at x 38 to 63 um, y about 60 um, between the status counters
and the response word, and the terms-error flag sits beside the flop that
counts error quotes, at (179.4, 60.2), so that the long wire runs after the
flag, as it does for counter 2. The legalizer moved the new cells 1.9 um on
average and 9.2 um at most. ``runs/eco_layout.png`` shows the added cells
(blue flops, red logic) over the release placement.

.. image:: eco_layout.png

The counters have no clock gate, so the new counter flops hang on one new leaf
buffer (BUFx12) on the net ``clknet_5_2__f_clk``, placed beside that net's
nearest leaf buffer. The flag joins ``clknet_leaf_137_clk``, which drove six
sinks.

Scan
----

The chains held 801 and 802 flops. The 33 new flops make them 803 and 804, so
every chain takes one to three. Each flop goes after the nearest main-clock flop
of a chain that still has room. Chains 0 to 3 and 5 to 12 have flops within
45 um of the counters, and chains 4 and 13 to 15 do not.

=====  =====  ======================================
chain  added  distance to the chain neighbour (um)
=====  =====  ======================================
0      2      35.6, 45.0
1      2      33.5, 33.7
2      2      22.4, 23.4
3      2      11.5, 11.9
4      1      75.5
5      2      1.1, 1.1
6      1      0.0 (the terms-error flag)
7      2      0.0, 0.2
8      2      22.0, 22.4
9      2      18.6, 18.8
10     3      26.0, 26.2, 26.5
11     3      31.1, 31.2, 31.4
12     3      41.6, 41.9, 42.0
13     2      57.6, 58.1
14     2      63.6, 64.2
15     2      74.7, 75.0
=====  =====  ======================================

Timing of the new logic
-----------------------

From the ECO stage's log, through the new cells:

============================  ===================  =========  ============
point                         SS setup             FF hold    path
============================  ===================  =========  ============
before repair, global routes  -331.6 ps            -7.3 ps    carry chain ``counter[296]`` to ``counter[319]``; scan link ``response_data[19]`` to ``counter[294]``
after repair, global routes   +14.5 ps             +22.5 ps
extracted after routing       +29.9 ps             +17.0 ps   hold: scan link ``accrued3[15]`` to ``counter[292]``
============================  ===================  =========  ============

Sign-off gave the same worst slacks as release 1.0: setup +18.8 ps at SS in
``func`` and hold +2.8 ps at FF, on the release's own paths.

What failed on the way
----------------------

- Four new sinks on each of the nearest existing leaves slowed their edges
  (38 ps slew). A path from ``u_control.table_write`` to a clock gate dropped
  from +18.2 to +0.3 ps at the stage's extraction. The new flops now get a leaf
  of their own.
- Three new leaf buffers at their flops lengthened ``clknet_5_2__f_clk`` and
  delayed the leaves below it by 7 to 9 ps (stage WNS +7.6 ps). Two buffers on
  two nets gave +11.8 ps. One BUFx12 placed beside an existing leaf buffer gave
  +12.9 ps, and sign-off's +18.8 ps.
- The repair legalizes its buffers as it goes and moved the release buffer
  ``hold50657`` by one site, which ``frozen`` failed. Release cells now stay
  locked from the edits to the write.
- A tap on the net that drives the ``quote_data[13]`` output buffer added
  31.8 ps to that port's clock-to-output time at SS. Such nets are no longer
  tapped, and an inverter on an existing net is placed at the net's driver.

Not done or open
----------------

- Chains 4 and 13 to 15 have no flop near the counters, so their new flops
  are 58 to 76 um from their chain neighbours. Balancing by moving release
  flops between chains would rewire release scan links.
- The router kept the wiring of every untouched net, but new wires beside
  release wires change their coupling. ``make check-views`` on the ECO views
  compares them with the ECO's flat timing, and the integration notes give the
  changes at the ports.
