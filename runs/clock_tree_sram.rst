Clock tree: SRAM clock pins
===========================

The clock tree stage takes the seven SRAM clock pins off ``clk`` before the
tree is built and hangs them on the register tree afterwards, so that the
macros are not given a tree of their own. This run series decided how they are
hung. All figures are clock arrivals with wires estimated from the placement,
midway between early and late, on the placed database of the checked-in RTL.

Trials
------

The first trial connected each macro pin straight to the leaf net of the
nearest ungated ``clk`` register. The macros then came late, and the report of
the tree showed the terms banks as the latest sinks of ``clk``::

    Clock clk
    rise -> rise
        min     max
      138.0         network latency u_dispatch.entries[0].coupon[14]$_DFF_P_/CLK
              391.8 network latency u_terms.banks[0].u_sram.u_macro/clk

Each pin has 25 fF, against about 0.5 fF for a flop, so a leaf buffer that
takes a macro on top of its 24 registers slows down. The second trial gave each
macro a buffer of its own on the net that feeds the nearest leaf buffer. The
macros were still 30 to 70 ps late, and the extra loads slowed the leaves on
those nets, whose latest register went from 284.3 to 311.6 ps at SS.

The third trial searched, for each macro, the tree nets above the leaves (nets
that drive buffers only) and four buffer sizes, and kept the pair that brought
the macro nearest the register mean at SS. The buffer stands beside the driver
of its feed net and drives the macro over a wire of its own, so the shared net
sees one input pin. SS then matched within 18 ps, but the choice favoured long
wires from the root, which scale less than cells between corners, and at FF
the macros came up to 76 ps late.

Fix
---

The search now minimises the larger of the two offsets, at SS and at FF. The
stage prints the offset of every macro at both corners.

==================================  ===========  ===========  ==============
hanging                             macros, SS   macros, FF   latest register
                                    (ps)         (ps)         at SS (ps)
==================================  ===========  ===========  ==============
none (tree alone)                                             284.3
on leaf nets                        about +100                not measured
own buffer on the leaf's feed       +32 to +69                311.6
above the leaves, matched at SS     -4 to +11    +4 to +76    293.5
above the leaves, both corners      -18 to +5    +6 to +23    289.3
==================================  ===========  ===========  ==============

The register mean was 269.6 ps at SS and 160.3 ps at FF in every row. The
figure for leaf nets is the late latency of terms bank 0 (391.8 ps, with the 5%
derate) against the registers' mean.

Not checked
-----------

- The macro offsets were measured on estimated wires. After routing, only the
  slack of the paths into and out of the macros was read, not the offsets.
- The search is greedy, macro by macro. A macro hung late can move the arrival
  of one hung earlier on the same feed by a few ps, which was not corrected.
