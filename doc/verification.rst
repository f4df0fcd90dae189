Verification
============

The engine is verified at its ports by one self-checking testbench, written
from the Interface and Arithmetic chapters, against the reference model
``pricing_model``. Unit tests cover each unit against the same model, and four
short scripts cover what the sign-off command does not: reset from unknown
state, the scan chains, the layout measurements and the floorplan.

Testbench
---------

``tb/pricing_engine_tb.sv`` drives only the top's ports. It loads the tables
through the ring, predicts every quote with ``quote_for`` and every benchmark
yield with ``solve_tick``, and matches quotes by tag, because they leave in
completion order. Where the Interface chapter leaves the order free (a spread
request during a tick of its benchmark, a request racing a terms write), it
accepts exactly the outcomes that the chapter allows. Counters are read by the
ring and checked against windows at busy times and exactly at quiet points.
Every run checks in every cycle that no port transfers while the logic behind
it is in reset, and that a quote held back by ``quote_ready`` keeps
``quote_valid`` high and ``quote_data`` unchanged until its transfer. The hold
check fails on RTL whose quote output register loads in every cycle, which the
sign-off's ``faults`` check plants on every full run
(``tests/faults/quote_output_gate_open.patch``).

==============================  ================================================================
run                             what it covers
==============================  ================================================================
``+test=workload``              600 back-to-back twenty-coupon requests with no tick, which
                                print ``FIGURE cycles_per_quote``, then ticks at the 1,024-cycle
                                rate with requests; the activity for power. The figure is the
                                mean interval from the first to the last quote of the burst,
                                from an idle engine. Its first eight quotes come from slots
                                loaded within a few cycles, so it lies below the 11.5 cycles a
                                quote that two lanes can sustain (Specification, Throughput and
                                lane count)
``+test=random`` (3 seeds)      yields and spreads, both day counts, all frequencies, 1 to 255
                                periods, with ring loads and counter reads during traffic
``+test=backpressure``          ``quote_ready`` low for 12,803 cycles with the store full and
                                ticks for 8 benchmarks
``+test=ring``                  16 back-to-back shortest frames of each table command, refused
                                counts, reads of every entry
``+test=race``                  ring writes swept across a tick's solve, cancel counts
``+test=resets`` (2 seeds)      each reset alone and both, at minimum length, from a random
                                start, swept across a ring command and across the port edges
``+test=edges``                 terms errors, yields at and below zero, spread overflow,
                                saturation, prices at the 0 and 256 edges, record fields at
                                their limits, ticks that clamp and ticks that fail
``+test=ticks``                 32 ticks for one 64-period benchmark 1,025 cycles apart during
                                requests
==============================  ================================================================

``tb/run.sh`` builds the testbench once in Verilator and runs all eleven runs,
18 s of simulation together.

Coverage and mutants
--------------------

The bench, coverage and mutants run of signoff on the frozen RTL measured
99.3% of lines and 97.7% of branches, and caught 27 of 30 mutants over all
modules and 19 of 20 in control logic. Four mutants survive, and no test at the
ports can tell them from the design:

- ``u_dispatch.accrued_rounded[32]`` stuck at 0 removes the saturation of the
  accrued field. An accrued fraction of 1 or more is a terms error, so the
  accrued interest is below the coupon per period, which is at most
  2^40 - 2^16. The rounded field therefore stays below 2^32 - 2^8 for every
  input, a reciprocal that does not match the length included.
- The reset value of ``u_ring.replace_left`` changed from 0 to 1 counts down
  in the first cycle after the ring reset. The reset empties the node's word
  pipeline and the port keeps it empty for one more cycle, so the pipeline's
  last stage stays empty through the reset and for four cycles after it, and
  the output register writes zero while that stage is empty.
- ``u_ring.u_acknowledge_sync.stage2`` inverted inverts both inputs of the
  acknowledge edge detector, its only reader, which then sees the same edges.
  The ring reset clears the node's state before an edge can act.
- ``u_quote.rounding[0].u_result_gate.enable`` stuck at 1 holds open the clock
  gate of the quote output's price register for lane 0. Outside a main reset an
  entry reads that register only in the cycle after a load. In a main reset
  every entry loads it in every cycle, and the mutant changes the price of the
  head entry for one cycle, which reaches ``quote_data`` a cycle later with
  ``quote_valid`` low. A port trace of three runs (``random`` seed 1, ``resets``
  seed 6 and ``edges`` seed 8), made once outside the project's tests on a copy
  of the RTL with this change, differed
  from the design's only in ``quote_data`` during main resets. The Interface
  chapter leaves ``quote_data`` free while ``quote_valid`` is low, where the RTL
  shows whichever entry the output queue points at, and the sign-off does not
  let the bench reach inside the design, so the hold check of held quotes cannot
  see this mutant either.

Release 1.1 ECO
---------------

Release 1.1 adds status counter 9. Its testbench changes are in
``eco/bench.patch``, which ``make eco-source`` applies with the RTL patch to a
copy in ``build/eco/src``. The ECO's sign-off configuration runs the bench,
gate simulation, coverage and mutants on that copy, and its own checks run on
the ECO's netlist, DEF and views. The bench counts every quote sent with status
``TERMS_ERROR`` as an event of counter 9, as it counts counters 1 and 2, and
keeps the same read windows. It adds:

- four bonds with a zero period count in the random runs, beside the
  settlements outside the period, so that each seed sends 179 to 199
  terms-error quotes of 1,320, and a run that sends none fails
- reads of index 9 in the periodic counter check, and of 10, 15 and 1023,
  which must read zero
- counter 9 read over the ring in the ring test, exactly at the quiet point
  after the traffic
- in the reset test, counter 9 read as zero after a main reset in
  mid-traffic and counting from the first terms-error quote after it
- counter 2 read between two reads of counter 9, which must not exceed it, and
  must not rise by less than counter 9 in the same window

Two faults were planted in a copy of the patched sources. Counting on
``quote_valid`` without ``quote_ready`` failed seven of the eleven runs, and
the planted fault ``eco_terms_count_without_ready`` keeps it in every sign-off
of the ECO. A counter 9 that the main reset does not clear failed both reset
runs. The ECO's sign-off run on commit ``c315a7d`` measured 99.3% of lines and
97.7% of branches on the patched copy and caught 27 of 30 mutants and 19 of 20
in control logic. The four survivors are the ones above.

900 ps grade
------------

The 900 ps grade has release 1.1's function, so it runs the same patched bench,
on its own copy of the sources (``make fast-source``), with the main clock at
900 ps: sign-off passes the first clock's period of the grade's design
description to the bench. The grade's sign-off configuration runs the bench,
gate simulation, coverage and mutants at the same bars, and its own checks run
on the grade's netlist, DEF and views, with ten planted faults of the own checks
and the two bench faults of the ECO (``signoff/fast_faults.toml``). Its first
full sign-off measured 11.419 cycles a quote (10.277 ns) as the workload
burst's mean, 99.1% of lines and 97.3% of branches, and caught 27 of 30
mutants and 19 of 20 in control logic. The survivors are the four above.

Release 1.3 metal ECO
---------------------

Release 1.3 changes counter 2 of the 900 ps grade, and its metal ECO has a
configuration of its own (``signoff/pricing_engine_fast_metal.toml``) at the
grade's bars. Its testbench changes are in ``eco/metal/bench.patch``, which
``make metal-source`` applies after the release 1.1 patches. The bench counts
a quote as an event of counter 2 only when its status is ``PRICE_RANGE`` or
``YIELD_RANGE``, and keeps the terms-error quotes for counter 9 alone. It
adds:

- in the periodic counter check, reads of counters 1, 2, 9 and 1 again, where
  counter 1 must not be below counters 2 and 9 together, in each read and over
  the window since the last one
- in the reset test, counters 2 and 9 read as zero after a main reset in
  mid-traffic, and once the traffic has drained each equal to the quotes of
  its kind that the bench saw since the reset, with counter 2 above zero
- in the ring test, counter 2 read after the traffic drains, equal to the
  range-error quotes that the bench saw and above zero

Every run that sends mixed traffic saw 11 to 117 range-error quotes. Three
bench faults are planted in the metal copy (``signoff/fast_metal_faults.toml``):
counter 2 left on every quote that is not ``PRICED``, as in release 1.1, failed
9 of the 11 runs, and counter 9 tied to zero failed 9 of 11, as did the quote
hold fault of the ECO. The own checks' faults run on the metal ECO's netlist.

Unit tests
----------

Each unit test compares its unit with the model or with a cycle model of the
unit's own rules, and ends with a closing line.

========================  ========================================================
test                      what it covers
========================  ========================================================
``tests/model``           the model against closed-form real-number prices, the
                          reciprocal against 2^67/m, and solved yields
``tests/units/recip``     1.09 million reciprocals, edges and random
``tests/units/accrual``   182,000 accruals
``tests/units/lane``      requests and passes in all four slots at full rate,
                          saturation, negative results, empty and scaled passes
``tests/units/dispatch``  every context and reservation, throughput, the slot hold
``tests/units/solver``    ticks against ``solve_tick``, cancels, bursts and drops
``tests/units/ring``      both clocks at random phase, resets of each domain, the
                          refusal and abort rules
``tests/units/terms``,    the tables, the store, intake and the quote output, cycle
``bench``, ``store``,     by cycle
``intake``, ``quote``
``tests/units/top``       lint, elaboration and a smoke test of the whole top
========================  ========================================================

Own checks
----------

========================  ==================================================================
check                     what it does
========================  ==================================================================
``make xprop``            starts the RTL from all-unknown state in the four-state simulator,
                          applies both resets at their minimum length in three orders, and
                          checks that no control output is unknown afterwards;
                          ``make xprop-netlist`` runs it on a netlist
``make scan-sim``         traces the 16 chains from ``scan_in`` to ``scan_out`` in the
                          netlist and shifts a marker and a 96-bit pattern through each
``make measure``          utilization, the Vt census against its limits, chain lengths, and
                          the clock insertion and skew at SS and FF once a tree exists
``make check-floorplan``  holds the floorplan and placed DEFs to the outline, the macro rows
                          and halos, the pin edges and layers, and the chains
``make check-views``      holds the hand-off views to the final database: the timing views
                          to flat timing, the LEF to the DEF, the netlist to the RTL by
                          equivalence, and the written constraints to the flow's worst
                          slacks in a fresh session
========================  ==================================================================

The sign-off's ``faults`` check runs each own check on a clean copy of the
project and its build, plants a bad input in another copy, and passes only if
the check then fails with the message given in ``signoff/faults.toml``. The
reset X check runs on the patched RTL, the netlist checks on the final netlist,
the measurements and the floorplan check on the placed DEF, and the views check
on the views of the final database. Every fault is planted in every full
sign-off run, except the damaged hand-off netlist, whose equivalence run takes
about two minutes in each copy and is planted only in the release run. The
floorplan check
is run as its script, because its make target depends on the placement stage,
which a copy would redo.

========================  =============================================  =============================
check                     planted fault                                  file under ``tests/faults``
========================  =============================================  =============================
``make xprop``            the reset of ``quote_valid`` removed           ``quote_valid_reset.patch``
``make xprop-netlist``    the second stage of the main reset             ``damage_netlist.py``
                          synchronizer left without input                (``cut-reset``)
``make scan-sim``         the scan inputs of the flops a quarter and     ``damage_netlist.py``
                          three quarters down chain 5 swapped            (``swap-links``)
``make scan-sim``         chain 5 cut half way down                      ``damage_netlist.py``
                                                                         (``cut-chain``)
``make measure``          every cell of the placed DEF moved to SLVT     ``damage_def.py``
                                                                         (``all-slvt``)
``make check-floorplan``  ``quote_valid`` moved onto the west edge of    ``damage_def.py``
                          the placed DEF                                 (``move-pin``)
``make check-views``      ``quote_valid`` moved 2 um along the east      ``damage_view.py``
                          edge of the LEF                                (``move-pin``)
``make check-views``      20 ps added to the setup table of              ``damage_view.py``
                          ``req_valid`` in the SS view                   (``change-arc``)
``make check-views``      one AND gate of the hand-off netlist turned    ``damage_view.py``
                          into an OR gate                                (``swap-gate``)
``make check-views``      ``scan_in[6]`` misnamed in the functional      ``damage_view.py``
                          constraints                                    (``rename-port``)
========================  =============================================  =============================

Known weaknesses
----------------

- The testbench cannot see when a tick writes, so until a read or a quiet
  point confirms the write, a spread request may match the previous yield as
  well.
- The main-reset sweep across a ring command covers even offsets in one seed
  and odd ones in the other, so neither run alone covers every cycle.
- No test drops a tick (which needs ticks faster than the stated rate), fails a
  tick on ``Q = 0``, or reaches the accrued field's saturation.
- Output data is not checked while its valid is low, where the Interface
  chapter leaves it free, and the scan inputs are tied low in every run.
- The random start state depends on the simulator's ``+verilator+rand+reset+2``
  plusarg.
- The reset X check drives only one bond and one benchmark, and the
  four-state simulator is optimistic about some missing resets of valid flops
  on the RTL, which the netlist run and the testbench's hang checks cover.
- The scan simulation is zero-delay, so shift hold races are left to the
  sign-off timing of the ``shift`` mode.
- The planted fault of the layout measurements runs on the placed DEF,
  because the final DEF needs the sign-off's parasitics, which a full run
  writes into the output folder that it empties first. The clock insertion and
  skew items therefore have no planted fault.
- Two swapped links are caught by the chain trace of ``make scan-sim``, not by
  its shift simulation, which follows the traced order.
- The output arcs of the timing views are corrected by flat times of the
  session that writes them, at a 40 ps clock slew and a 46.08 fF load, so the
  views check compares them independently only at its other conditions.
- The ECO's reset-clear check of counter 9 runs only in the two reset runs,
  and the counter-9 fault is missed by the workload, edges, race and ticks runs,
  which send no terms error or keep ``quote_ready`` high.
- Counter 2 against counter 9 is checked as inequalities over windows, with
  the exact values left to the per-read windows, which allow the bench's
  counter lag.
- The views check compares the timing views at four slew and load conditions,
  not over their whole tables. Its largest difference on an input is the setup
  of ``scan_in[14]`` against ``clk`` at clock slews of 40 ps and more, where the
  view is 1.1 ps short of flat timing.
