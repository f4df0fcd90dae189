Clock tree: repair and scan shift
=================================

These runs took the placed database (-22.3 ps at SS with ideal clocks) through
the clock tree and its timing repair, and decided the repair effort, the modes
that the repair sees and the delay of the ``ring_clk`` tree. Figures are on
wires estimated from the placement, after detailed placement.

Repair effort
-------------

With the trees built, SS setup started at -62.2 ps over 275 endpoints. At the
tool's normal effort the setup repair ended at -32.1 ps in one session, and at
+10.5 ps when the same database was saved and repaired in a fresh session. In
the first, the repair took back its sizing pass and never tried it again. The
worst paths left were logic depth of the solver's multiplier, the reciprocal
unit and the dispatcher::

    u_solver.u_multiplier.u_reduce.value[132]$_SDFF_PP0_/D   1176.5  1208.5  -32.1 (VIOLATED)
    u_recip.result_floor9[35]$_DFF_P_/D                      1173.1  1202.3  -29.2 (VIOLATED)
    u_dispatch.stage3_low[51]$_DFF_P_/D                      1166.4  1191.4  -25.0 (VIOLATED)

At high effort the same session met the clock by 25.6 ps for 153 um2 more
cells, and the fresh one by 35.3 ps. The clock tree and route stages therefore
run at high effort (the setting lives with the tool's settings).

Scan shift hold
---------------

The repair then saw only the flow's functional constraints, where the paths
between ``clk`` and ``ring_clk`` have no hold check. Shift times both clocks
together, and the ring node's held command words feed the SRAM inputs on
``clk``. With ``ring_clk`` arriving 106 ps before ``clk``, shift hold from
``ring_clk`` to ``clk`` failed at 554 endpoints at FF::

    Startpoint: u_ring.command_data[5]$_DFF_P_ (clocked by ring_clk)
    Endpoint: u_terms.banks[0].u_sram.u_macro (clocked by clk)
    Corner: ff
                    81.2   81.2   clock network delay (propagated)
      2.7   24.9   42.8  123.9 ^ u_ring.command_data[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      6.5   38.1   22.5  146.4 v _077951_/Y (INVx1_ASAP7_75t_R)
                   194.6  194.6   clock network delay (propagated)
                    50.0  252.6   library hold time
                         -104.6   slack (VIOLATED)

The stage now reads the shift constraints as a second mode, with a scene at SS
and FF, and repairs all four scenes. It also puts delay buffers at the
``ring_clk`` root until that clock's mean arrival reaches that of ``clk`` at
SS. Five BUFx4 did it (280.0 ps against 269.6 ps at SS, 162.8 against 160.4 at
FF), and before repair the failing shift hold endpoints from ``ring_clk`` to
``clk`` fell from 554 to 111 at FF, and those of all kinds from 912 to 482. The ring port budgets follow the tree, so the delay costs them nothing.

Results
-------

==============================  ==========  =========  =========  ===========  ============
run                             SS setup    FF hold    shift FF   hold         std-cell
                                WNS (ps)    WNS (ps)   hold (ps)  buffers      area (um2)
==============================  ==========  =========  =========  ===========  ============
normal effort, one mode         -32.1       +6.5       not timed  3,299        11,186
high effort, one mode           +25.6       +9.5       -104.6     3,360        11,339
high effort, both modes         +36.9       +9.1       +9.1       4,979        11,903
both modes, ring_clk delayed    +20.1       +8.7       +8.7       3,660        11,863
==============================  ==========  =========  =========  ===========  ============

The last row is the stage as it stands. Its TNS is 0 in every scene, and the
port registers lie within 11.1 ps of the ``clk`` mean at SS (10.9 at FF) and
within 3.6 ps of the ``ring_clk`` mean, against the 30 ps of the specification.
The stage took 227 s on 8 threads.

Not checked
-----------

- The repair results move by tens of picoseconds between sessions on the same
  database, so a single run says little about a setting. Every figure above is
  from one run.
- The shift figures on estimated wires were not compared with sign-off until
  the full run after routing.
- ``scan_en`` keeps the buffer tree of the placement stage, 818 buffers and
  inverters in 19 levels to 12,982 enables. The stage checks that the tree
  reaches only scan and clock-gate enables in their own polarity, but does not
  rebuild it.
