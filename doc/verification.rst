Verification
============

The engine is verified at its ports by one self-checking testbench, written
from the Interface and Arithmetic chapters, against the reference model
``pricing_model``. Unit tests cover each unit against the same model, and three
short scripts cover what the sign-off command does not: reset from unknown
state, the scan chains and the layout measurements.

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
it is in reset.

==============================  ================================================================
run                             what it covers
==============================  ================================================================
``+test=workload``              600 back-to-back twenty-coupon requests with no tick, which
                                print ``FIGURE cycles_per_quote``, then ticks at the 1,024-cycle
                                rate with requests; the activity for power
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

The sign-off run of the routed layout (fourth run of the run record ``signoff_full``) measured
99.3% of lines and 97.7% of branches, and caught 27 of 30 mutants over all
modules and 19 of 20 in control logic. Four mutants survive, and no test at the
ports can tell them from the design:

- ``u_dispatch.accrued_rounded[32]`` stuck at 0 removes the saturation of the
  accrued field. The accrued interest is below the coupon per period, which is
  below 2^40 - 2^16, so the rounded field never reaches 2^32.
- The reset value of ``u_ring.replace_left`` changed from 0 to 1 counts down
  before any word can reach the node's output, because the port opens a cycle
  after the logic leaves reset.
- ``u_ring.u_acknowledge_sync.stage2`` inverted inverts both sides of the
  acknowledge edge detector, which then sees the same edges.
- The clock gate of the quote output's price register held open loads the
  register in cycles where nothing reads it.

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

=====================  ===================================================================
check                  what it does
=====================  ===================================================================
``make xprop``         starts the RTL from all-unknown state in the four-state simulator,
                       applies both resets at their minimum length in three orders, and
                       checks that no control output is unknown afterwards;
                       ``make xprop-netlist`` runs it on a netlist
``make scan-sim``      traces the 16 chains from ``scan_in`` to ``scan_out`` in the
                       netlist and shifts a marker and a 96-bit pattern through each
``make measure``       utilization, the Vt census against its limits, chain lengths, and
                       the clock insertion and skew at SS and FF once a tree exists
=====================  ===================================================================

Each was seen to fail on a bad input: a removed reset of ``quote_valid``, a cut
reset synchronizer, two swapped chain links, a cut chain, and an all-SLVT
layout.

Known weaknesses
----------------

- The testbench cannot see when a tick writes, so until a read or a quiet
  point confirms the write, a spread request may match the previous yield as
  well.
- The main-reset sweep across a ring command covers even offsets in one seed
  and odd ones in the other, so neither run alone covers every cycle.
- No test drops a tick (which needs ticks faster than the stated rate), fails a
  tick on ``Q = 0``, or reaches the accrued field's saturation.
- Output data is not checked while its valid is low, and the scan inputs are
  tied low in every run.
- The random start state depends on the simulator's ``+verilator+rand+reset+2``
  plusarg.
- The reset X check drives only one bond and one benchmark, and the
  four-state simulator is optimistic about some missing resets of valid flops
  on the RTL, which the netlist run and the testbench's hang checks cover.
- The scan simulation is zero-delay, so shift hold races are left to the
  sign-off timing of the ``shift`` mode.
