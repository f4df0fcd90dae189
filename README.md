# Pricing engine

The pricing engine is the yield-and-spread pricing block of a credit RFQ
responder. It prices bond quote requests, by yield or by spread to a
benchmark, in two four-slot lanes by Horner's rule, solves benchmark ticks for
yield by Newton's method on the same lanes, and returns 128-bit clean-price
quotes. A register ring on its own clock loads the tables. It is one flat hard
macro on ASAP7 with about 60,000 synthesized cells and seven SRAM macros.

![Routed layout](runs/layout.png)

## 970 ps grade, releases 1.0 and 1.1

Release 1.1 adds status counter 9, which counts quotes sent with
`TERMS_ERROR`, as a functional ECO on the routed release 1.0 database. The
pins do not move. The figures are from the release run of commit `d32025e`
([Releases](runs/release.rst)). You integrate it from `views/eco/` with the
[integration notes](doc/integration.rst), section Release 1.1.

| target | limit | release 1.0 | release 1.1 ECO |
|---|---|---|---|
| setup at SS, 970 ps | slack >= 0 | +18.8 ps | +18.8 ps |
| hold at FF / TT / SS | slack >= 0 | +2.8 / +7.6 / +13.3 ps | +2.8 / +7.7 / +14.1 ps |
| IR drop, VDD / VSS | 2% per rail | 1.20% / 1.46% | 1.20% / 1.46% |
| outline | at most 33,510 um2, aspect 1.39 to 1.41 | 33,509.3 um2, 1.400 | the same |
| throughput | at most 12 cycles a quote | 11.419, 600-quote burst mean | the same |
| cells | at most 100,000 | 62,119 synthesized | 63,087 synthesized, 76,687 placed |
| ECO cells added, moved, removed | at most 1,936, 0, 0 | | 264, 0, 0 (424 nets rerouted) |
| power at the workload | | 44.8 mW | 44.7 mW |

The throughput in every table here is the workload's mean interval from the first
to the last of 600 back-to-back quotes from an idle engine. Two lanes sustain
11.5 cycles a quote at best, and the dispatcher's unit test sustains 11.54
([Units](doc/units.rst), section Dispatcher and the solver's share).

## 900 ps grade, release 1.3

The 900 ps base has release 1.0's outline and pins, 1,664 spare cells and
12,222 decap cells. Its metal ECO makes status counter 2 count only quotes
sent with `PRICE_RANGE` or `YIELD_RANGE`. It takes one spare cell and changes
five masks (M1, V1, M2, V2 and M3). The figures are from the release run of
commit `d32025e` ([Releases](runs/release.rst)). You integrate it from
`views/fast_metal/` with the integration notes' section Release 1.3.

| target | limit | base | metal ECO |
|---|---|---|---|
| setup at SS, 900 ps | slack >= 0 | +15.9 ps | +15.9 ps |
| hold at FF / TT / SS | slack >= 0 | +4.5 / +12.5 / +28.5 ps | +4.7 / +12.5 / +28.5 ps |
| IR drop, VDD / VSS | 2% per rail | 1.29% / 1.38% | 1.29% / 1.38% |
| outline | at most 33,510 um2, aspect 1.39 to 1.41 | 33,509.3 um2, 1.400 | the same |
| throughput | at most 12 cycles and 10.8 ns a quote | 11.419, 10.277 ns, 600-quote burst mean | the same |
| cells | at most 100,000 | 59,392 synthesized, 77,886 placed | the base's |
| metal ECO cells added, removed, moved, resized | 0 each | | 0 (4 nets rerouted) |
| power at the workload | | 48.7 mW | 48.6 mW |

## Compact derivative, release 1.4

The compact derivative is the 970 ps engine with the newest function
(counters 9 and 2 of releases 1.1 and 1.3) on a die of 190.890 by 136.350
um, 77.7% of release 1.0's ([Compact derivative](runs/compact.rst)). The
figures are from the release run of commit `d32025e` ([Releases](runs/release.rst)).
You integrate it from `views/compact/` with the integration notes' section
Compact derivative, which gives its allowed positions on the chip's pad grid.

| target | limit | measured |
|---|---|---|
| setup at SS, 970 ps | slack >= 0 | +18.6 ps |
| hold at FF / TT / SS | slack >= 0 | +1.2 / +3.5 / +14.2 ps |
| IR drop at the worst pad set, VDD / VSS | 2% per rail | 1.79% / 1.48% |
| outline | at most 26,300 um2, aspect 1.39 to 1.41 | 26,028 um2, 1.400 |
| throughput | at most 12 cycles a quote | 11.419, 600-quote burst mean |
| cells | at most 100,000 | 62,092 synthesized, 79,601 placed |
| power at the workload | | 45.9 mW |

## Low-power revision, not signed off

The low-power revision is the compact derivative with a clock tree of fewer
levels padded to the same mean latency, scan chains stitched along the tree's
leaves, hold margins by class of path, cells sized down off the critical
paths and a hold ECO on the routed database
([Low-power revision](runs/low_power.rst)). It keeps the derivative's
outline, pins and grid. It misses its power goal after four attempts, so it
is not signed off: the release run of commit `d32025e` gave it SIGNOFF FAIL
on that goal alone, with 31 checks passed, and the goal is open in
`signoff/pending`. The figures are from that run, and equal those of the
development build in its run record.

| target | limit | measured |
|---|---|---|
| setup at SS, 970 ps | slack >= 0 | +15.3 ps |
| hold at FF / TT / SS | slack >= 0 | +11.6 / +22.1 / +35.4 ps |
| IR drop at the worst pad set, VDD | 2% per rail | 1.78% |
| outline | the compact derivative's | 26,028 um2, 1.400, frozen |
| mean clk arrival at SS / FF | within 5 ps of 291.7 / 177.8 ps | 293.8 / 175.4 ps |
| throughput | at most 12 cycles a quote | 11.419, 600-quote burst mean |
| cells | at most 100,000 | 62,092 synthesized, 75,246 placed |
| power at the workload | at most 44.2 mW | 45.34 mW, open |

## Releases

`make signoff SIGNOFF_ARGS=--release` on a clean clone of a release's commit
builds and signs off every configuration of that release.

| release | commit | adds |
|---|---|---|
| 1.0 | `a8480ca` | the 970 ps grade |
| 1.1 | `9480ae0` | the ECO of counter 9 |
| 1.2 | `548ac4f` | the 900 ps grade without spares or decap |
| 1.3 | `438e0a6` | the 900 ps base and its metal ECO of counter 2 |
| 1.4 | `6ec0e8d` | the compact derivative |

Release 1.5 is not declared, because its low-power revision is not signed
off. The release run of commit `d32025e`, from a clean clone with the locked
limits beside it and an empty `build/`, built all six configurations in two
streams side by side and took 245 minutes. Releases 1.0, 1.1 and
1.4, the 900 ps base and its metal ECO gave SIGNOFF PASS with their own
checks passing, and every configuration judged `lock`. Their figures equal
those of their releases, and every LEF and Liberty view that the run built
equals the committed one. The sha256 of the run's DEFs, netlists and views
are in `runs/release_sums.txt`, for the next run to be compared with. The
commits after `d32025e` add that list and its script, and change documents
and records only.

The Liberty views of releases 1.0, 1.1 and 1.3 in `views/`, `views/eco/`,
`views/fast/` and `views/fast_metal/` are replaced by views corrected where a
timer reads them, at the load plus the output pin's own capacitance, as the
compact derivative's already were ([Views erratum](runs/views_erratum.rst)).
They come from the released layouts, whose DEFs, netlists, GDS and LEFs are
unchanged byte for byte. Every output arc moved earlier, by up to 15.9 ps at
SS and 8.9 ps at FF on releases 1.0 and 1.1 (`scan_out[9]`), and by 16.9 and
7.3 ps on the 900 ps base and its metal ECO (`quote_data[72]`). No input or
clock-pin arc moved. If you timed the chip with the released views, time it
again: they were pessimistic for setup and optimistic for hold on the
engine's outputs. The integration notes' section Errata gives the largest
moves. The release run rebuilt these views equal to the committed ones.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the CI test command: testbench, coverage and mutants on the RTL, the ECO's testbench on the patched copy, the flow through placement, equivalence, the early sign-off and the floorplan, reset and scan checks, the 900 ps grade's testbench, flow through placement with its spare cells, equivalence and early sign-off, and the metal ECO's testbench, the compact derivative's testbench and flow through placement with its floorplan check, equivalence and early sign-off, and the low-power revision's lock and flow through placement with the same checks, side by side |
| `make synth floorplan place cts route leakage gds` | the flow stage by stage |
| `make signoff` | every configuration from a clean build to GDS and views, with the full sign-off and the project's own checks, in two streams side by side |
| `tb/run.sh` | the testbench runs alone, with their times |

`.ci/run` on a clean clone of commit `2780105`, with an empty `HOME` and
nothing else running, passed in 510 s ([Releases](runs/release.rst)).

The other configurations' stages carry a prefix (`eco-`, `fast-`, `metal-`,
`compact-`, `low-power-`), such as `make compact-views`. The Makefile also holds the drop
analyses, pictures and timing probes.

## Open items

- The SRAM macros have typical-only views, so their paths, power and drop are estimates, and they are black boxes in DRC and LVS.
- The drop of the full-size layouts assumes the chip's feed of 20 bumps a rail. With every other bump it is 1.91% on releases 1.0 and 1.1, 1.85% on release 1.2's 900 ps grade and 1.78% on release 1.3's base ([IR drop: feed margin](runs/ir_feed_margin.rst)).
- At 970 ps the worst hold is +2.8 ps at FF on `scan_in[6]`, so the chip's scan routing must give the hold that the integration notes state. On the 900 ps base and its metal ECO it is +4.5 and +4.7 ps at FF in the shift mode, from `scan_in[0]` into the ring domain's first chain flop.
- The compact derivative's worst hold is +1.2 ps at FF on that path, where the flow's own extraction read +4.9 ps. No repair was aimed at it.
- The low-power revision draws 45.34 mW at the workload against its goal of 44.2 mW after four attempts; what is left is mostly in the clock pins of registers that the RTL leaves ungated, which this revision does not change. 1,398 of the 1,528 arcs of its SS view moved by more than 5 ps against the compact derivative's, so it is no drop-in for the chip's timing, and its sign-off clock skew is 39.3 ps against the derivative's 28.5 ps, which its plan's rule for a new tree does not allow. Release 1.5 is not declared.
- The hold ECO on the routed database found nothing under its margin on the low-power layout. Its repair has run only on a trial margin, whose layout passed eight of the sign-off's checks and was not signed off in full.
- Four mutants survive, each argued in the [verification notes](doc/verification.rst) to be invisible at the ports.
- Four of release 1.1's new flops sit 58 to 76 um from their scan neighbours, because chains 4 and 13 to 15 have no flop near the counters. Its global routes overflow four gcell edges by a track, which the detailed router routed clean.
- New wires beside release wires move some port timing, up to 24.8 ps of hold on `quote_ready` and 21.0 ps of clock to `ring_out_data[13]` at SS. The integration notes list them.
- The sign-off's `rtl` check proves the next state of all but 288 (release 1.0), 291 (ECO), 288 (900 ps base) and 287 (metal ECO) registers, carry-save and adder registers such as `lanes[1].u_lane.high2`, which it compares by 64 random runs of 20,000 cycles. Each netlist's equivalence proof covers the whole design.
- The 900 ps grade's scan inputs need 154 ps of hold at FF from the chip's scan routing, against 145 ps at 970 ps.
- The metal ECO's netlist script finds a rewiring through one two-input spare gate by 1,024 random patterns, and only the sign-off's `equiv` proves it. It stops on a change that needs two gates or a spare flop, and the other spare kinds are unused.
- The decap is sized by room and placed by a switching estimate of cell counts. No check measures dynamic supply noise, and the static drop leaves the decap out.
- The metal ECO stage itself is not timed. Its sign-off and `make endpoint-timing` are.

## Tools

You need the installed `signoff` command, which is the project's sign-off,
and the synthesis, place-and-route, simulation and equivalence tools that
the [tools notes](tools/README.rst) in `tools/` list with their versions.
`.ci/run` installs the rest.
