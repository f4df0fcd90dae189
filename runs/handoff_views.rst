Hand-off views
==============

The hand-off views are written by ``make views`` from the recovered database
and checked against it by ``make check-views``. This record gives the check's
first findings, the fixes to the generator that followed, and the tables of the
release run.

Findings and fixes
------------------

The first comparison of the SS timing view with flat timing of the final
database, both with the hand-off SPEF, met every input's setup and hold within
0.1 ps, but missed on every output and on both clock pins:

=======================================  ============  ============  ==========
figure (SS, 40 ps slews, 46.08 fF)       flat          view          difference
=======================================  ============  ============  ==========
``clk`` latency, early rise              192.0 ps      202.1 ps      +10.1 ps
``clk`` latency, late rise               297.2 ps      283.1 ps      -14.1 ps
``quote_valid`` clock to output, late    598.3 ps      568.3 ps      -30.0 ps
``scan_out[9]`` clock to output, late    749.7 ps      698.8 ps      -50.9 ps
=======================================  ============  ============  ==========

Flat timing with the derates taken out matched the clock tree arcs to 0.1 ps.
The model writer puts the constraints' derates into setup and hold but not
into the clock-to-output and clock tree arcs, which the top derates as any
other cell's. The check therefore applies the top's 5% to those arcs, and the
integration notes say so. After that, the outputs were still short of flat
timing by a constant for each port, the same at every slew and load, up to
15.9 ps on ``scan_out[9]`` and 6.8 ps on ``quote_data[88]``, the ports whose
last wire is longest. ``flow/adjust_view.py`` now shifts each output arc by the
difference to the flat time of the same session, measured without derates at a
40 ps clock slew and a 46.08 fF load.

The reset pins and ``scan_in[0]`` were compared against the wrong reference at
first. The view gives ``rst_n`` and ``ring_rst_n`` the recovery time of the
first synchronizer stage against the clock pin, where the constraints bound
each pin by a maximum delay that ignores the clock tree, and it times
``scan_in[0]`` against ``ring_clk``, on which chain 0 begins. The check now
takes each port against each clock and lifts the reset pins' maximum delay for
the comparison.

The written constraints did not reproduce the flow's hold at SS (19.9 ps
against 13.3 ps on ``scan_in[6]``). The views stage had read the constraints
before the timer held any parasitics, so the port budgets' reference pins were
chosen from unextracted clock arrivals. The stage now reads the hand-off SPEF
back before it reads the constraints. The written constraints also named the
slow library in every ``set_driving_cell``, which stopped a session at FF with
STA-0115, and the stage now leaves the library names out.

The LEF matched the DEF from the start, and the hand-off netlist was proved
equal to the RTL with ``scan_en`` low.

Release run
-----------

The own checks of the release run ran ``make check-views`` on the views that
``make views`` built from the final database of commit ``a8480ca``, equal byte
for byte to the committed LEF and Liberty (the sign-off's ``rebuilt`` check).
Every part passed.

Each timing view was compared with flat timing of the final database with the
hand-off SPEF, at four conditions of clock and data slew and output load:
40 ps and 46.08 fF, 80 ps and 92.16 fF, 0 ps and 46.08 fF, which are points
of every table, and 10 ps and 5 fF, which lie between them. Setup and hold are
taken from the clock edge at the clock pin with the constraints' derates and no
uncertainty. The top's 5% derate is applied to the view's delay arcs. A figure
passes within 1.5 ps or 0.5% of the flat figure, whichever is larger. Each row
below is the worst bit of a bus, over both edges and the four conditions.

SS:

==================  ========  =============  ========  =====  ====  ======  ======  ====  =====
port                clock     figure         at ps/fF  bit    edge  flat    view    diff  limit
==================  ========  =============  ========  =====  ====  ======  ======  ====  =====
``clk``             clk       latency early  40/46.08  -      fall  192.2   192.2   -0.0  1.5
``clk``             clk       latency late   40/46.08  -      rise  297.2   297.2   +0.0  1.5
``quote_data``      clk       output early   10/5      [111]  fall  422.4   421.1   -1.3  2.1
``quote_data``      clk       output late    10/5      [111]  fall  492.1   490.7   -1.4  2.5
``quote_ready``     clk       hold           40/46.08  -      fall  123.7   123.7   -0.0  1.5
``quote_ready``     clk       setup          40/46.08  -      fall  106.0   106.0   -0.0  1.5
``quote_valid``     clk       output early   10/5      -      fall  428.7   428.3   -0.5  2.1
``quote_valid``     clk       output late    10/5      -      fall  498.5   497.9   -0.7  2.5
``req_data``        clk       hold           0/46.08   [65]   fall  148.1   148.1   -0.0  1.5
``req_data``        clk       setup          80/92.16  [80]   rise  -63.3   -63.4   -0.0  1.5
``req_ready``       clk       output early   10/5      -      fall  444.5   443.7   -0.8  2.2
``req_ready``       clk       output late    10/5      -      fall  517.8   517.0   -0.9  2.6
``req_valid``       clk       hold           0/46.08   -      fall  140.0   140.0   +0.0  1.5
``req_valid``       clk       setup          10/5      -      rise  -63.9   -63.9   -0.0  1.5
``ring_clk``        ring_clk  latency early  0/46.08   -      rise  248.1   248.1   -0.0  1.5
``ring_clk``        ring_clk  latency late   10/5      -      rise  295.5   295.5   -0.0  1.5
``ring_in_data``    ring_clk  hold           0/46.08   [15]   fall  176.9   176.9   -0.0  1.5
``ring_in_data``    ring_clk  setup          80/92.16  [7]    rise  -86.6   -86.7   -0.1  1.5
``ring_in_valid``   ring_clk  hold           40/46.08  -      rise  155.6   155.6   +0.0  1.5
``ring_in_valid``   ring_clk  setup          80/92.16  -      fall  -109.2  -109.3  -0.1  1.5
``ring_out_data``   ring_clk  output early   10/5      [29]   fall  484.1   483.7   -0.4  2.4
``ring_out_data``   ring_clk  output late    10/5      [29]   fall  551.4   550.9   -0.5  2.8
``ring_out_valid``  ring_clk  output early   10/5      -      rise  426.5   426.4   -0.2  2.1
``ring_out_valid``  ring_clk  output late    10/5      -      rise  486.4   486.2   -0.2  2.4
``ring_rst_n``      ring_clk  setup          40/46.08  -      fall  -179.5  -179.5  -0.0  1.5
``rst_n``           clk       setup          80/92.16  -      fall  -149.5  -149.5  -0.0  1.5
``scan_in``         clk       hold           0/46.08   [13]   fall  123.9   123.9   +0.0  1.5
``scan_in``         clk       setup          40/46.08  [14]   fall  -8.8    -9.9    -1.1  1.5
``scan_in``         ring_clk  hold           40/46.08  [0]    fall  185.6   185.6   -0.0  1.5
``scan_in``         ring_clk  setup          80/92.16  [0]    fall  -103.8  -103.9  -0.0  1.5
``scan_out``        clk       output early   10/5      [8]    fall  533.3   531.0   -2.2  2.7
``scan_out``        clk       output late    10/5      [8]    fall  617.6   615.1   -2.5  3.1
``tick_data``       clk       hold           0/46.08   [63]   fall  144.0   143.9   -0.0  1.5
``tick_data``       clk       setup          80/92.16  [17]   fall  -49.1   -49.1   -0.1  1.5
``tick_valid``      clk       hold           0/46.08   -      fall  138.3   138.3   -0.0  1.5
``tick_valid``      clk       setup          10/5      -      rise  -65.4   -65.4   -0.0  1.5
==================  ========  =============  ========  =====  ====  ======  ======  ====  =====

FF:

==================  ========  =============  ========  =====  ====  ======  ======  ====  =====
port                clock     figure         at ps/fF  bit    edge  flat    view    diff  limit
==================  ========  =============  ========  =====  ====  ======  ======  ====  =====
``clk``             clk       latency early  0/46.08   -      fall  114.2   114.2   -0.0  1.5
``clk``             clk       latency late   40/46.08  -      fall  187.3   187.3   +0.0  1.5
``quote_data``      clk       output early   10/5      [111]  fall  231.9   231.0   -0.9  1.5
``quote_data``      clk       output late    10/5      [111]  fall  268.0   267.0   -1.0  1.5
``quote_ready``     clk       hold           80/92.16  -      fall  89.2    89.2    -0.0  1.5
``quote_ready``     clk       setup          80/92.16  -      rise  28.5    28.5    -0.0  1.5
``quote_valid``     clk       output early   10/5      -      fall  231.4   231.0   -0.4  1.5
``quote_valid``     clk       output late    10/5      -      fall  267.3   266.8   -0.5  1.5
``req_data``        clk       hold           0/46.08   [69]   fall  108.9   108.9   +0.0  1.5
``req_data``        clk       setup          40/46.08  [68]   fall  -57.0   -57.1   -0.0  1.5
``req_ready``       clk       output early   10/5      -      fall  243.6   243.0   -0.6  1.5
``req_ready``       clk       output late    10/5      -      fall  281.5   280.9   -0.6  1.5
``req_valid``       clk       hold           80/92.16  -      rise  94.7    94.7    +0.0  1.5
``req_valid``       clk       setup          10/5      -      rise  -57.1   -57.1   -0.0  1.5
``ring_clk``        ring_clk  latency early  0/46.08   -      rise  142.7   142.7   +0.0  1.5
``ring_clk``        ring_clk  latency late   10/5      -      fall  178.7   178.7   +0.0  1.5
``ring_in_data``    ring_clk  hold           0/46.08   [28]   fall  109.8   109.8   -0.0  1.5
``ring_in_data``    ring_clk  setup          10/5      [7]    fall  -68.7   -68.8   -0.1  1.5
``ring_in_valid``   ring_clk  hold           40/46.08  -      rise  106.4   106.4   -0.0  1.5
``ring_in_valid``   ring_clk  setup          10/5      -      rise  -65.2   -65.3   -0.1  1.5
``ring_out_data``   ring_clk  output early   10/5      [6]    fall  252.1   251.6   -0.5  1.5
``ring_out_data``   ring_clk  output late    10/5      [6]    fall  285.9   285.4   -0.5  1.5
``ring_out_valid``  ring_clk  output early   10/5      -      fall  229.5   229.1   -0.4  1.5
``ring_out_valid``  ring_clk  output late    10/5      -      fall  261.3   260.9   -0.4  1.5
``ring_rst_n``      ring_clk  setup          80/92.16  -      fall  -108.7  -108.8  -0.0  1.5
``rst_n``           clk       setup          40/46.08  -      fall  -102.5  -102.5  -0.0  1.5
``scan_in``         clk       hold           0/46.08   [12]   fall  87.2    87.2    -0.0  1.5
``scan_in``         clk       setup          80/92.16  [14]   rise  -24.5   -25.6   -1.1  1.5
``scan_in``         ring_clk  hold           40/46.08  [0]    rise  115.2   115.2   -0.0  1.5
``scan_in``         ring_clk  setup          80/92.16  [0]    rise  -78.6   -78.7   -0.1  1.5
``scan_out``        clk       output early   10/5      [8]    fall  287.0   286.0   -1.0  1.5
``scan_out``        clk       output late    10/5      [6]    rise  307.7   306.6   -1.1  1.5
``tick_data``       clk       hold           0/46.08   [70]   fall  106.0   106.0   +0.0  1.5
``tick_data``       clk       setup          40/46.08  [17]   fall  -56.3   -56.4   -0.1  1.5
``tick_valid``      clk       hold           0/46.08   -      fall  105.7   105.7   -0.0  1.5
``tick_valid``      clk       setup          10/5      -      rise  -57.0   -57.0   -0.0  1.5
==================  ========  =============  ========  =====  ====  ======  ======  ====  =====

The view is optimistic by 1.1 ps on the setup of ``scan_in[14]`` at clock
slews of 40 ps and more, against a budget of 485 ps. The outputs differ by up
to 2.5 ps at 10 ps and 5 fF only, where the tables are interpolated.

The written constraints were read in a session that held only the hand-off
netlist, SPEF and constraints with the kit's libraries, one corner at a time,
and gave no warning. Both files hold SDC commands only. Their worst slacks
equal the flow's own timing of the final database, with its own extraction and
both corners loaded, to 0.01 ps:

=====  ======  ==============  ==============  ===================================================
mode   corner  worst setup     worst hold      endpoint of the worst hold
=====  ======  ==============  ==============  ===================================================
func   SS      +10.23 ps       +13.25 ps       ``u_solver.u_high_slope_coef.value[25]`` (SI)
func   FF      +172.54 ps      +2.78 ps        ``u_solver.u_high_slope_coef.value[25]`` (SI)
shift  SS      +893.45 ps      +13.25 ps       ``u_solver.u_high_slope_coef.value[25]`` (SI)
shift  FF      +933.30 ps      +2.78 ps        ``u_solver.u_high_slope_coef.value[25]`` (SI)
=====  ======  ==============  ==============  ===================================================

The flow's setup slack at SS (+10.2 ps) is below the sign-off's (+18.8 ps)
because the two extract the layout differently. The SDC check compares the
views with the flow, not with the sign-off.

The LEF has the die's size (216.594 by 154.71 um), all 460 signal pins and
both supply pins on the layers and at the positions of the DEF, each signal
pin on the die's edge, the supply pins as 20 M9 straps each, and obstructions
on M1 to M9 over the whole die, which cover every wiring point of the DEF. The
hand-off netlist was proved equal to the RTL by the equivalence tool with
``scan_en`` held low.

Each part of the check fails on a bad input, which the sign-off's ``faults``
check plants in every full run: a pin moved 2 um in the LEF, 20 ps added to a
setup table, a misnamed port in the constraints, and, in the release run only,
an AND gate of the netlist turned into an OR gate.

Not checked
-----------

- The timing views are compared at four conditions, not over their whole
  tables, and only in the functional mode's constraints.
- The output arcs are corrected by flat times of the session that writes them,
  at 40 ps and 46.08 fF, so at that condition the comparison is not
  independent.
- Timing through the SRAM macros rests on their typical view and is an
  estimate in the views as in the sign-off.
- The GDS of the views is the stream of the final DEF, which the sign-off's
  ``drc`` and ``lvs`` checks read. The SPEF is judged only through the timing
  that it gives.
