Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. Each finding below came with a
failing case. A second set of cases, found by reading the plan against the
requirements, follows in the same form. The last column names the testbench run
(``+test=NAME``), unit test, assertion or flow run that covers the finding on
the design as built.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - The listed fields of the queued record needed 155 bits against 128
       (40-bit yields and coupon, 32-bit reciprocal, 16-bit tag).
     - high
     - The record carries the terms' compact codes: 12-bit tag, 36-bit yield,
       24-bit annual coupon, 28-bit reciprocal and a terms-error bit, 128 bits
       in all. The dispatcher forms the coupon per period.
     - Elaboration assertion in ``request_intake``; ``+test=edges`` sends every field at its limit and compares the quotes with the model
   * - 2
     - A tick read a benchmark entry, the ring then moved the entry to another
       bond, and the tick's write-back of the whole 64-bit word undid the ring
       write.
     - high
     - A ring write to a benchmark entry cancels every queued or running tick
       for it, and each cancellation is counted.
     - ``+test=race`` sweeps a ring write across a tick's solve from its first to its last cancelling cycle, reads the entry back and checks counters 4, 6 and 7
   * - 3
     - Clock-gated banks saw no edge in reset, so a slot at step 12 sent a
       stale quote after a main reset, and flops that start unknown stayed
       unknown.
     - high
     - Every clock gate is enabled in its domain's reset, and valid, busy and
       count flops are never gated.
     - ``+test=resets`` resets with the store, slots and quote entries full and checks that no earlier tag leaves; the reset X check (``make xprop``) finds no control output unknown after reset
   * - 4
     - During a long main reset the ring node took table commands, lost all
       but one and executed the kept one after the reset.
     - high
     - The main reset state crosses to ``ring_clk``. A table command that the
       node decides while it sees the main reset, or while the previous
       command is pending, is refused with its own status.
     - ``+test=resets`` holds a 5 us main reset across five commands, which are refused with status 3 and change nothing, and executes the first command after it
   * - 5
     - A four-phase handshake through two-flop synchronizers took six ring
       cycles, while benchmark writes came every three and terms writes every
       five, so commands were lost without a record.
     - medium
     - A toggle handshake with one command register, a refused status and a
       refused-command counter. The Interface chapter gives the spacing at
       which no command is refused.
     - ``+test=ring`` sends 16 back-to-back shortest frames of each table command and reads back every entry and the refused count; the ring unit test asserts that the held registers are stable
   * - 6
     - With ``quote_ready`` low for 8,000 cycles every slot kept an unsent
       result, no slot freed for the tick solver, and ticks overflowed the
       queue.
     - medium
     - A request reserves a quote output entry before it is loaded into a
       slot, and the quote output holds 16 entries (more than 4 x ``LANES``),
       so a finishing slot always frees.
     - ``+test=backpressure`` holds ``quote_ready`` low for 12,803 cycles with the store full and ticks for 8 benchmarks, and checks every yield and a dropped count of 0
   * - 7
     - A 64-period benchmark took 1,136 cycles a solve against 1,024 between
       ticks, so one tick in ten was replaced unsolved.
     - high
     - Each sum is split into two halves joined by ``v^m``, the four half-passes
       run side by side, and ticks are solved one at a time in arrival order.
       A 64-period solve takes 789 cycles on an idle engine (tick solver unit
       test).
     - ``+test=ticks`` sends 32 ticks for one 64-period benchmark 1,025 cycles apart during requests and checks every write in order
   * - 8
     - The ports were computed at the edge before the synchronized reset acted,
       so one handshake completed inside the reset and a request was lost.
     - medium
     - Port flops are reset from an earlier synchronizer stage than the logic,
       so the ports close a cycle before the logic enters reset.
     - Every run checks in every cycle that no port transfers while its logic is in reset; ``+test=resets`` resets with valid held high and sweeps the reset edges
   * - 9
     - The request port's 310 ps seemed to have to hold the clock tree's
       insertion delay as well (323 ps).
     - high as reported
     - No change. Port budgets count from the mean clock arrival at the
       registers, so insertion is outside them, and the port registers must lie
       within 30 ps of that mean.
     - Not a testbench item: the sign-off timing checks ``slack`` and ``clocks`` on the routed layout
   * - 10
     - The sizing rule could pick one lane, which gives 23 cycles a quote
       against the goal of 12.
     - medium
     - ``LANES`` is 2 or 3, chosen by the synthesized cell count.
     - ``+test=workload`` prints ``FIGURE cycles_per_quote`` (11.419, the mean over a 600-quote burst from an idle engine); the dispatcher's unit test sustains 11.54 cycles a request; the first synthesis count chose ``LANES = 2`` (run record ``placement_trial``)
   * - 11
     - A saturated sum rounded to 256 wrapped to 0 at 8.24, and a clean price
       below zero wrapped to a large price.
     - medium
     - A clean price below zero, or one that rounds to 256, gives
       ``PRICE_RANGE`` and no price.
     - ``+test=edges`` prices the saturated sum, a clean price below zero and model-searched prices at the 256 and zero edges
   * - 12
     - The accrued-interest step needed a multiplier of exactly 1.0, which a
       32-bit fraction cannot hold.
     - medium
     - The subtraction is a step kind that adds to the accumulator without the
       product.
     - Every quote of every run is compared with the model bit for bit
   * - 13
     - The macro row was said to be 156 um long, but 20 + 5 x 16.72 + 3 x 12 is
       139.6 um.
     - low
     - Corrected to about 140 um.
     - ``flow/floorplan.tcl`` and the floorplan check ``scripts/check_floorplan.py``; the placement picture

Second review
-------------

The cases below were found by reading the plan against the requirements, after
the first review. Each was settled in the specification before the RTL was
written, and each test passes on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - An annual bond with coupon 12, 40 periods, a 2% yield and half a period
       elapsed saturated its Horner sum near 256. After the discount and the
       accrued step it read about 247.5, which passes both range tests, so a
       wrong price left as a good one.
     - high
     - Every step that saturates sets the overflow flag of its request or pass.
       A request with the flag set gives ``PRICE_RANGE``, and a tick with it
       fails.
     - ``+test=edges`` prices the case itself against the model; the model's
       self-test
   * - 2
     - A ring reset alone cleared the command toggle, which the main domain
       read as a new command, so it executed a stale or all-zero command.
     - high
     - The ring reset state crosses to ``clk`` from an earlier stage than the
       one that clears the toggle. While the main side sees it, its copy of the
       toggle follows without executing.
     - ``+test=resets`` resets the ring after a benchmark write and six ticks,
       and the last tick's yield and counters 4 and 8 stay; ring unit test
   * - 3
     - A Newton step to a yield at or below zero left a benchmark that no later
       tick could evaluate, until a ring write.
     - medium
     - Each iterate is clamped to a yield that can be priced, and the solve
       goes on. A tick whose fourth update is clamped fails and writes nothing.
     - ``+test=edges`` solves a 30-year zero-coupon benchmark from 2% to 0.3%,
       and ticks whose true yield lies below the clamp fail; the model's
       self-test
   * - 4
     - A terms write accepted at the node just as a main reset began was never
       executed, and the host had no way to know.
     - medium
     - Fetch returns the state of the last accepted command: pending, done, or
       aborted by a main reset. A write counts as executed only when fetch
       reads done.
     - ``+test=resets`` sweeps a main reset from 4 cycles before to 46 after a
       command's last word, and fetch reads done or aborted, done only when
       written; ring unit test
   * - 5
     - A settlement day before the stored coupon period wrapped in the 9-bit
       difference, and the lane priced a plausible wrong price.
     - high
     - Intake forms the difference at full width and sets the record's
       terms-error bit when it is negative or not below the period length, or
       when no period is left. The quote carries ``TERMS_ERROR``, and a tick
       with such a date fails.
     - ``+test=edges``, seven request cases against the model
   * - 6
     - Releasing the port flops from the earlier synchronizer stage opened the
       ports a cycle before the logic left reset, so a tick was taken by a
       solver still in reset.
     - medium
     - Port flops stay in reset while any of the second, third and fourth
       stages is in reset, so the ports close early and open late.
     - ``+test=resets``: a tick at edge 4 after release is not taken and one at
       edge 5 is; a request shown only in the cycle before the port opens is
       not taken

Compact derivative
------------------

The plan of the compact derivative (specification, section Compact
derivative) was reviewed in the same way before its floorplan script. Each
fault below is answered in that plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - M9 straps re-pitched to fit the outline left pads off their straps: 20
       straps a rail at 9.5 um put the VDD pads at x = 53.28 and 139.68 um
       4.3 and 3.4 um away from the nearest VDD strap.
     - high
     - The straps keep the 10.8 um pitch and both phases (VDD at
       10.08 + 10.8 k um, VSS at 6.48 + 10.8 k um), 17 a rail on the compact
       die.
     - ``scripts/pad_sets.py`` reads the straps from the floorplan DEF and
       places every pad on a strap of its own rail; ``ir`` in the
       derivative's sign-off
   * - C2
     - At release 1.0's pad offset only 20 VDD and 12 VSS pads land on a die
       of 191 by 136 um, so each VSS pad carries 1.67 times its current, on the
       rail that was already the worse (1.46% against 1.20%).
     - high
     - The 2% target holds at the worst pad set over every allowed position,
       12 pads a rail, which the sign-off's drop analysis is fed with. On
       release 1.0's grid that set dropped 2.04% on VDD, so the M8 and M9
       straps were widened to 1.96 um at the same pitch and phases.
     - ``ir`` with ``signoff/compact_pads.toml``; ``make compact-pad-drops``
       for the best set and half of the worst
   * - C3
     - One pad offset cannot hold for four engines side by side at the new
       width: at a 190.3 um pitch a neighbour's VSS pads land 0.5 um from its
       own VDD straps.
     - high
     - The engine may sit at any x step of 10.8 um on the chip's pad grid,
       which keeps every pad on a strap of its own rail. The integration notes
       state the allowed positions.
     - ``scripts/pad_sets.py`` covers all four x steps and every y offset
   * - C4
     - The outline arithmetic followed no single rule.
     - medium
     - The core is the macro area plus the scan-inserted cell area of the
       patched copy's first synthesis, divided by 0.70, inside the flow's
       1.08 um core margin and under the locked ceiling of 26,300 um2.
     - ``make compact-outline`` writes ``flow/compact_outline.tcl``; the
       floorplan check holds 70% +- 1%; ``goals`` holds the die area and aspect
   * - C5
     - The outline was to be fixed late, so a failed run could grow it.
     - medium
     - The outline is fixed right after the first synthesis, committed, and
       never grows after a failed run.
     - ``flow/compact_outline.tcl`` is read by every later floorplan run

Low-power revision review
-------------------------

The plan of the low-power revision (specification, section Low-power
revision) was reviewed in the same way before the flow was changed. Each fault
below is answered in that plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - One hold margin taken from the extraction spread opens the port and
       chain-head paths. Release 1.4's repair to 15 ps stopped at +1.3 ps on
       ``scan_in[0]`` into the first ring flop in shift mode, and sign-off
       read +1.2 ps.
     - high
     - Margins by class of path, from the spread measured by class with each
       corner's parasitics read alone, plus an allowance. Paths between
       registers keep 16.5 ps, set by the scan hops. Ports, the heads and
       tails of the scan chains and the lockup crossing keep at least 15 ps
       (30.5 ps, their measured spread with the allowance), timed in shift
       mode inside the repair, which can lower their minimum port delays
       where their margin is larger. The endpoints that the repair leaves
       under the margin get buffers in front of their pins, one at a time,
       while setup keeps 5 ps. A hold ECO on the routed database pads what
       the flow's extraction reads under 8.5 ps. The ring flops and the
       lockup latch stay at the head of chain 0.
     - ``flow/route.tcl`` (``tighten_port_hold``, ``mend_hold``);
       ``flow/hold_eco.tcl``; run record Hold correlation; ``slack`` in the
       revision's sign-off (+11.6 ps at FF, ``scan_in`` ports +28.6 ps)
   * - P2
     - A rebuilt clock tree moves the insertion delay that the chip is
       balanced to. If ``clk`` arrives earlier, ``req_ready`` and ``quote_*``
       launch earlier and the decoder and encoder lose that much hold at FF,
       while every block check passes, because the port budgets count from
       the mean arrival.
     - high
     - The mean ``clk`` insertion delay at SS and at FF stays within 5 ps of
       release 1.4's, and every port arc of the new SS and FF views within
       5 ps of release 1.4's views. The power is taken below the top levels
       of the tree, and the root is padded by buffers chosen for both corners
       at once. An arc that moves further is listed in the integration notes
       as a timing change for the chip.
     - The layout measurements' latency check against 291.2 and 177.6 ps
       (planted fault ``low_power_measure_fast_clock``); ``scripts/compare_views.py``
       against ``views/compact/``. Not met on the arcs: 1,398 of the 1,528
       SS arcs moved by more than 5 ps, listed in the integration notes
   * - P3
     - A tree built from its own clusters with the gaters at their sinks can
       leave gated branches unbalanced, and that skew lands on the scan hops
       whose hold buffers are to go.
     - medium
     - Every gated net is balanced with the free ones by the tree builder,
       and a tree change is tried on a copy at the clock tree stage and kept
       only if the skew at each corner and the hold buffer count at global
       route are no worse than release 1.4's.
     - The clock tree trials of the run record Low-power revision, on
       latency, setup and clock power; the hold buffers at global route were
       compared for the final tree only. Not met on skew: the final tree's
       sign-off skew is 39.3 ps against release 1.4's 28.5 ps, while its
       hold buffers fell from 9,193 to 3,136
   * - P4
     - The 34.8 mW of macros was release 1.1's figure on a typical-only SRAM
       model. The ``[frozen]`` table did not hold the layers above M7 that
       carry only the grid, on which the allowed positions and pad sets rest.
       Views were to be written from constraints with a driving cell on
       ``clk``.
     - low
     - Release 1.4's own macro power is 34.844 mW (20.344 mW of the
       instances and 14.5 mW of the macro allowance), and the cells' share is
       stated against 9.356 mW beside the total. ``[frozen]`` holds V7 to M9.
       Views are written one corner per timer run, from constraints without a
       driving cell on ``clk``.
     - ``scripts/power_split.py``; ``frozen`` and ``rebuilt`` in the
       revision's sign-off
