# Pricing engine

The pricing engine is the yield-and-spread pricing block of a credit RFQ
responder. It takes bond quote requests by yield or by spread to a benchmark,
discounts each bond's cash flows by Horner's rule in two four-slot pricing
lanes, and returns 128-bit clean-price quotes. Benchmark price ticks are solved
for yield by Newton's method on the same lanes. A register ring on its own
clock loads the terms and benchmark tables and reads status. It is one flat
hard macro on ASAP7, about 60,000 synthesized cells and seven SRAM macros, in
two speed grades on the same outline and pins, 970 ps (releases 1.0 and 1.1)
and 900 ps, and a compact derivative at 970 ps on a smaller die (release
1.4).

![Routed layout](runs/layout.png)

## Status

**Release 1.4** is commit `6ec0e8d`. It adds a compact derivative,
`signoff/pricing_engine_compact.toml`: the same engine at 970 ps with the
newest function (counters 9 and 2 of releases 1.1 and 1.3) on a die of
190.890 by 136.350 um (26,028 um2, 77.7% of release 1.0's), sized for 70%
starting utilization from its first synthesis ([Compact derivative](runs/compact.rst)).
Its first layout, on release 1.0's grid, missed the 2% drop on VDD at the
worst of the chip's pad sets (2.04%). With the M8 and M9 straps widened to
1.96 um at the same pitch and phases, the rebuilt layout met it. The release
run, `make signoff SIGNOFF_ARGS=--release` on a clean clone of that commit
with an empty `build/`, built all five configurations and signed them off in
199 minutes on 8 threads (run record [Releases](runs/release.rst)):

| configuration | verdict | judged beside the checks of every layout |
|---|---|---|
| release 1.0, `signoff/pricing_engine.toml` | SIGNOFF PASS, 30 passed | `goals`, `rebuilt`, `faults` 11 of 11, `record`; `lock` passed in a run of its own |
| release 1.1 ECO, `signoff/pricing_engine_eco.toml` | SIGNOFF PASS, 31 passed | `frozen`, `goals`, `rebuilt`, `faults` 11 of 11, `record`; `lock` passed in a run of its own |
| 900 ps base, `signoff/pricing_engine_fast.toml` | SIGNOFF PASS, 32 passed | `frozen` (release 1.0's pins, pin order and outline), `goals`, `rebuilt`, `faults` 12 of 12, `record` |
| 900 ps metal ECO, `signoff/pricing_engine_fast_metal.toml` | SIGNOFF PASS, 32 passed | `frozen` (base layers, pins, pin order, outline and the layers V3 to M9 of the base), `goals`, `rebuilt`, `faults` 8 of 8, `record` |
| compact derivative, `signoff/pricing_engine_compact.toml` | SIGNOFF PASS, 31 passed | `goals` (outline and cycles a quote), `rebuilt` (`views/compact/`), `faults` 13 of 13, `record` |

`antenna` and `levels` are not applicable to any of them, and `frozen` not to
release 1.0 or the compact derivative. The release clone had no locked limits
beside it at first, so `lock` read not applicable for release 1.0 and the ECO;
the other three judged it in the run, and a run of `lock` alone on the same
clone passed it for the first two. The own checks passed on all five layouts:
reset X check 30, scan shift 99, layout measurements 6, and the views check
(SS and FF timing 289 each, LEF 14, constraints 15, netlist proved equal).
Release 1.0 and the ECO came out byte for byte as in release 1.2, and the 900
ps base, its metal ECO and the compact derivative as in their development
builds. The commits after `6ec0e8d` change only documents and records.
CI now also runs the derivative's lock, description and testbench, and its
flow through placement with the floorplan check, equivalence and the early
sign-off. A clean clone of commit `3360d0c`, which differs from `6ec0e8d`
only in documents, ran `.ci/run` with an empty `HOME` and nothing else
running, and exited with 0 after 418 s.

The derivative's views are corrected and checked with each output arc read at
the load plus the output pin's own capacitance, which is how a timer reads
them (`VIEW_PIN_LOAD=1`). The released views of releases 1.0 to 1.3 were built
and checked at the load alone, and are left as released. Read as a timer
reads them, their output arcs are up to 16.8 ps late at SS and 9.3 ps at FF,
which is pessimistic for setup and optimistic for hold at the chip.

| target, compact derivative | limit | measured, release run |
|---|---|---|
| main clock, SS, 5% OCV | 970 ps, setup slack >= 0 | +18.6 ps |
| hold, SS, TT and FF | slack >= 0 | +1.2 ps (FF, shift mode, `scan_in[0]`), +3.5 ps (TT), +14.2 ps (SS) |
| outline | die at most 26,300 um2, aspect 1.39 to 1.41 | 26,028 um2, 1.400 |
| utilization | 70% +- 1% at the floorplan | 69.9%; 77.1% at sign-off |
| static IR drop, worst pad set | 2% per rail | 1.79% (VDD), 1.48% (VSS) |
| throughput, twenty-coupon requests | <= 12 cycles a quote | 11.419 |
| cells | | 62,092 synthesized, 79,601 placed with 1,440 spare and 90 tie cells, 4,981 decap |
| scan | 16 chains balanced within one flop | 814 to 815 flops |
| Vt mix | SLVT <= 35%, RVT >= 30% | SLVT 4.7%, LVT 11.8%, RVT 83.6% |
| clock latency and skew | | `clk` 227.5 to 313.6 ps at SS, 131.9 to 194.4 ps at FF |
| power at the workload | | 45.9 mW |
| routed wire, overflow | | 509,896 um, 0 gcell edges |
| hand-off views | equal to flat timing within 1.5 ps or 0.5% | SS and FF 289 of 289, LEF 14, constraints 15, netlist proved equal |

You integrate the derivative from `views/compact/` with the integration
notes' section Compact derivative, which gives its pins, its allowed positions
on the chip's pad grid and the drop at each pad set.

Release 1.3 is commit `438e0a6`. It makes the 900 ps grade a base with
spare cells and decap, and changes the grade's status counter 2 by a
metal-only ECO on that base ([Spare cells and decap](runs/spare_base.rst),
[Metal ECO of counter 2](runs/metal_eco.rst)). Counter 2 of the 900 ps grade
now counts only the quotes sent with status `PRICE_RANGE` or `YIELD_RANGE`;
the 970 ps grade keeps release 1.1's counter. Its release run, `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of that commit with an empty
`build/`, built and signed off all four configurations in 131 minutes on
8 threads, and gave **SIGNOFF PASS** for each (run record
[Releases](runs/release.rst)):

| configuration | verdict | judged beside the checks of every layout |
|---|---|---|
| release 1.0, `signoff/pricing_engine.toml` | SIGNOFF PASS, 31 passed | `goals`, `rebuilt`, `faults` 11 of 11, `record` |
| release 1.1 ECO, `signoff/pricing_engine_eco.toml` | SIGNOFF PASS, 32 passed | `frozen`, `goals`, `rebuilt`, `faults` 11 of 11, `record` |
| 900 ps base, `signoff/pricing_engine_fast.toml` | SIGNOFF PASS, 32 passed | `frozen` (release 1.0's pins, pin order and outline), `goals`, `rebuilt`, `faults` 12 of 12, `record` |
| 900 ps metal ECO, `signoff/pricing_engine_fast_metal.toml` | SIGNOFF PASS, 32 passed | `frozen` (base layers, pins, pin order, outline and the layers V3 to M9 of the base), `goals`, `rebuilt`, `faults` 8 of 8, `record` |

`antenna` and `levels` are not applicable to any of them, and `frozen` not to
release 1.0. The project's own checks passed on all four layouts: reset X
check 30, scan shift 99, layout measurements 6, and the views check (SS and FF
timing 289 each, LEF 14, constraints 15, netlist proved equal). Release 1.0
and the ECO came out byte for byte as in release 1.2, and the 900 ps base and
its metal ECO as in their full sign-offs. The LEFs of both 900 ps layouts
equal release 1.0's. The commits after `438e0a6` change only documents and
records. You integrate a 900 ps engine from
`views/fast_metal/` with the integration notes' section Release 1.3, which also
lists the spare cells for the chip's own changes.

The base carries 104 clusters of 16 spare cells and a tie cell (1,664 spare
cells, 2.27% of the placed cells, every cell within 27.8 um of a cluster) and
12,222 decap cells (2,992 um2, about 56 pF), as the specification's floorplan
section plans them. The metal ECO took one spare `XOR2x1` and rerouted four
nets; it added, removed, moved and resized no cell, changed five masks (M1,
V1, M2, V2 and M3) and held every layer from V3 to M9.

Release 1.2 is commit `548ac4f`, which still builds release 1.2's layout of
the 900 ps grade, without spares or decap, and signs it off with SIGNOFF PASS
(its release run took 103 minutes). Release 1.1 is commit `9480ae0` and
release 1.0 commit `a8480ca`.

The 970 ps grade keeps its status below.

**Release 1.1** is commit `9480ae0`. It adds status counter 9, which
counts quotes sent with status `TERMS_ERROR`, as a functional ECO on the routed
release 1.0 database (run record [Release 1.1 ECO](runs/eco.rst)). Its release
run, `make signoff SIGNOFF_ARGS=--release` on a clean checkout with an empty
`build/`, rebuilt release 1.0 and then the ECO, and gave **SIGNOFF PASS** for
both configurations, `signoff/pricing_engine.toml` and
`signoff/pricing_engine_eco.toml`, with `frozen`, `goals`, `rebuilt`, `faults`
and `record` judged, and the project's own checks passed on both layouts (run
record [Releases](runs/release.rst)). Every figure of the first table below
comes from that run unless the last column says otherwise, and release 1.2's
release run repeated them. The same command, run again from a new
clean clone of commit `9fbda94`, which differs only in documents and records,
gave the same verdicts and figures.

Release 1.0 (commit `a8480ca`) is still rebuilt byte for byte and signed off by
the same command. Its RTL is unchanged, and the flow scripts and constraints,
which now carry the grade's period, budgets and outline as settings, rebuild it
byte for byte. The ECO's RTL and
testbench changes are the patches in `eco/`, which `make eco-source` applies
to a copy under `build/eco/src`, and the ECO is the stage `make eco` on the
release database. It added 264 cells and rerouted 424 nets, and moved or
removed none.

You integrate release 1.1 from the committed abstract and timing views in
`views/eco/` and the other views of `make eco-views`, with the
[integration notes](doc/integration.rst), whose section Release 1.1 gives what
changes for the chip. The pins do not move. Release 1.0's views stay in
`views/`.

What is open or estimated:

- The SRAM macros have typical-only timing and power views, so macro paths,
  power and IR drop are estimates, and the kit has no layout of them, so they
  are black boxes in DRC and LVS.
- The IR drop rests on the chip's feed that the integration notes require (20
  bumps a rail on the M9 straps). With every other bump it is 1.91% on
  release 1.0 and on the ECO, 1.85% on release 1.2's 900 ps grade and 1.78% on
  release 1.3's base ([IR drop: feed margin](runs/ir_feed_margin.rst)), close
  to the 2% limit.
- Hold at FF is +2.8 ps on `scan_in[6]` at 970 ps, so the chip's scan routing
  must give the hold that the integration notes state. On the 900 ps base and
  its metal ECO the worst hold is +4.5 and +4.7 ps at FF in the shift mode,
  from `scan_in[0]` into the ring domain's first chain flop.
- The compact derivative's worst hold is +1.2 ps at FF in the shift mode, from
  `scan_in[0]` into the ring domain's first chain flop, where the flow's own
  extraction read +4.9 ps. No repair was aimed at it.
- The released views' output arcs are read at the external load alone, as
  above, and are up to 16.8 ps late at SS and 9.3 ps at FF as a timer reads
  them. Only the compact derivative's views are corrected the way a timer
  reads them.
- Four mutants survive, each argued in the [verification notes](doc/verification.rst)
  to be invisible at the ports.
- Four of the ECO's new flops sit 58 to 76 um from their scan chain neighbours,
  because chains 4 and 13 to 15 have no flop near the counters, and the ECO's
  global routes overflow four gcell edges by a track, which the detailed router
  routed clean.
- New wires beside release wires move some port timing, up to 24.8 ps of hold
  on `quote_ready` and 21.0 ps of clock to `ring_out_data[13]` at SS; the
  integration notes list them.
- The sign-off's comparison with the RTL (`rtl`) proves the next state of all
  but 288 (release 1.0), 291 (ECO), 288 (900 ps base) and 287 (metal ECO)
  registers, carry-save
  and adder registers such as `lanes[1].u_lane.high2`, and compares those by 64
  random runs of 20,000 cycles. The equivalence proof of each netlist (`equiv`
  and `make equivalence`) covers the whole design.
- The 900 ps grade's scan inputs need 154 ps of hold at FF from the chip's
  scan routing, against 145 ps at 970 ps.
- The metal ECO's netlist script finds a rewiring through one two-input spare
  gate by 1,024 random patterns; only the sign-off's `equiv` proves it. A
  change that needs two gates or a spare flop would stop the script, and the
  plan's other spare kinds have not been used by a change yet.
- The decap is sized by room and placed by a switching estimate of cell
  counts. No check measures dynamic supply noise, and the static drop leaves
  the decap out.
- The metal ECO stage itself is not timed; its sign-off and
  `make endpoint-timing` are.

Targets of the release 1.1 layout:

| target | limit | measured | run |
|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV | 970 ps, setup slack >= 0 | +18.8 ps (`func`), +893 ps (`shift`) | release run |
| hold, SS, TT and FF | slack >= 0 | +2.8 ps (FF), +7.7 ps (TT), +14.1 ps (SS), both modes | release run |
| clock uncertainty | 30 ps setup, 8 ps hold | in the constraints, `sdc` PASS | release run |
| port budgets | req 630/630 ps, tick 440 ps, quote 430/480 ps, ring 4 ns | `sdc` and `slack` PASS | release run |
| port registers from the mean clock arrival | within 30 ps | 13.2 ps | release run |
| clock latency and skew | | `clk` 201.6 to 284.3 ps at SS, 124.4 to 171.2 ps at FF (the SRAMs earliest) | `make eco-checks`, release run |
| static IR drop | 2% per rail | 1.46% (VSS), 1.20% (VDD) | release run |
| routing layers | signals M1 to M7, power M8 and M9 | `routing` PASS, 0 router violations | release run |
| DRC and LVS | no class beyond a stock block's | PASS | release run |
| outline | die at most 33,510 um2, aspect 1.39 to 1.41 | 216.594 x 154.710 um die, 33,509.3 um2 (1.400:1), unchanged | release run |
| ECO: cells added | at most twice the estimate of 968 | 264 | release run (`frozen`) |
| ECO: cells moved and removed | 0 | 0 and 0 | release run (`frozen`) |
| ECO: nets rerouted | recorded | 424 | release run (`frozen`) |
| ECO: pins, pin order, outline, placement | unchanged | PASS | release run (`frozen`) |
| cells | about 50,000 placed | 63,087 synthesized from the patched RTL, 76,687 placed | release run |
| scan | 16 chains balanced within one flop | 16 chains of 803 to 804 flops | `make eco-checks` |
| Vt mix | SLVT <= 35%, RVT >= 30% | SLVT 4.6%, LVT 11.4%, RVT 84.0% | `make eco-checks` |
| throughput, twenty-coupon requests | <= 12 cycles a quote | 11.419 | `+test=workload` |
| coverage | 90% of lines and branches | 99.3% lines, 97.7% branches, on the patched copy | release run |
| mutants | 85% of 30, 70% of 20 in control | 90%, 95%, on the patched copy | release run |
| power at the workload | | 44.7 mW (34.8 mW in the macros), leakage 0.96 mW at TT | release run |
| hand-off views | equal to flat timing within 1.5 ps or 0.5% | largest 2.5 ps of 3.1 allowed (`scan_out[8]` at SS), LEF, netlist and constraints PASS | `make eco-checks` |
| planted faults | each own check fails on its fault | 11 of 11 for the ECO, 11 of 11 for release 1.0 | release run |

Targets of the 900 ps grade from release 1.3, base and metal ECO, from the
release run, which repeated the full sign-offs figure for figure:

| target | limit | base | metal ECO | run |
|---|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV | 900 ps, setup slack >= 0 | +15.9 ps (`func`), +822 ps (`shift`) | +15.9 ps, +822 ps | release run |
| hold, SS, TT and FF | slack >= 0 | +4.5 ps (FF), +12.5 ps (TT), +28.5 ps (SS), both modes | +4.7, +12.5, +28.5 ps | release run |
| port budgets | shares of 900 ps: req 585/585 ps, tick 408.6 ps, quote 399.6/445.5 ps, others 450 ps; ring 4 ns | `sdc` and `slack` PASS | PASS | release run |
| port registers from the mean clock arrival | within 30 ps | 9.7 ps | 9.7 ps | release run |
| clock latency and skew | | `clk` 182.6 to 290.5 ps at SS, 116.1 to 175.5 ps at FF | the same | own checks, release run |
| static IR drop, scaled macro power | 2% per rail | 1.38% (VSS), 1.29% (VDD) | 1.38%, 1.29% | release run |
| routing layers, DRC, LVS | as release 1.0 | PASS, 0 router violations | PASS | release run |
| drop-in: pins, pin order, outline | release 1.0's | unchanged (`frozen`), LEF equal to release 1.0's | unchanged, LEF equal | release run |
| metal ECO: cells added, removed, moved, resized | 0 | | 0, 0, 0, 0 | release run (`frozen`) |
| metal ECO: nets rerouted | recorded | | 4 | release run (`frozen`) |
| metal ECO: base layers and held layers V3 to M9 | unchanged | | 0 changes | release run (`frozen`) |
| cells | about 50,000 placed | 59,392 synthesized, 77,886 placed with 1,768 spare and tie cells, 12,222 decap | 59,702 synthesized from the metal copy, the base's cells | release run |
| spare cells | kinds and reach of the plan | 1,664 in 104 clusters, every cell within 27.8 um | 1,663 left | `scripts/spare_census.py` |
| scan | 16 chains balanced within one flop | 16 chains of 816 to 817 flops, spare flops included | the same | own checks, release run |
| Vt mix | SLVT <= 35%, RVT >= 30% | SLVT 5.9%, LVT 15.7%, RVT 78.4% | the same | own checks, release run |
| throughput | <= 12 cycles and <= 10.8 ns a quote | 11.419 cycles, 10.277 ns | the same | release run |
| coverage | 90% of lines and branches | 99.1% lines, 97.3% branches | 99.1%, 97.5% | release run |
| mutants | 85% of 30, 70% of 20 in control | 90%, 95% | 90%, 95% | release run |
| power at the workload | | 48.7 mW (37.5 mW in the macros), leakage 0.97 mW at TT | 48.6 mW | release run |
| hand-off views | equal to flat timing within 1.5 ps or 0.5% | timing, LEF, netlist and constraints PASS | PASS | own checks, release run |
| planted faults | each own check fails on its fault | 12 of 12 | 8 of 8 | release run |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command: testbench, coverage and mutants on the RTL, the ECO's testbench on the patched copy, the flow through placement, equivalence, the early sign-off and the floorplan, reset and scan checks, the 900 ps grade's testbench, flow through placement with its spare cells, equivalence and early sign-off, and the metal ECO's testbench, and the compact derivative's testbench and flow through placement with its floorplan check, equivalence and early sign-off, side by side |
| `make synth floorplan place cts route leakage gds` | the flow stage by stage, each from the stage before it |
| `make signoff` | every stage from a clean build to GDS and the views, the full sign-off and the own checks of release 1.0, then the same for the ECO, the 900 ps base, its metal ECO and the compact derivative; `SIGNOFF_ARGS=--release` for a release |
| `make views` | the hand-off views: GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC |
| `make check-views` | the views against the final database: timing, LEF, netlist and constraints |
| `make ir-half-feed` | the drop with every other bump of the chip's feed |
| `make eco-source eco-synth` | the patched copy of the sources for release 1.1, and its synthesis with the release settings |
| `make eco eco-gds eco-views` | the ECO on the release database, its GDS and its hand-off views |
| `make eco-checks` | the own checks and the views check on the ECO's netlist, DEF and views |
| `make eco-picture` | the added cells over the release placement, in `runs/eco_layout.png` |
| `make fast-source` | the copy of the sources for the 900 ps grade: `rtl/` with the ECO's patches |
| `make fast-STAGE` | a stage of the 900 ps grade in `build/fast`, such as `fast-place`, `fast-gds` or `fast-views`, with the grade's settings |
| `make fast-signoff-command fast-signoff-checks` | the 900 ps grade's full sign-off and own checks |
| `make fast-ir-half-feed eco-ir-half-feed` | the drop with every other bump on the 900 ps grade's and the ECO's layouts |
| `make metal-source metal-synth` | the metal copy of the sources for release 1.3's counter 2, and its synthesis with the grade's settings |
| `make metal-eco metal-gds metal-views` | the metal-only ECO on the 900 ps base's final DEF, its GDS and its views |
| `make metal-signoff-command metal-signoff-checks` | the metal ECO's full sign-off and own checks |
| `make compact-source`, `make compact-outline` | the compact derivative's copy of the sources, and the derivation of its outline from the copy's first synthesis into `flow/compact_outline.tcl` |
| `make compact-STAGE` | a stage of the compact derivative in `build/compact`, such as `compact-place` or `compact-views` |
| `make compact-signoff-command compact-signoff-checks` | the compact derivative's full sign-off and own checks |
| `make compact-pads compact-pad-drops` | the chip's pad sets over the derivative's allowed positions, and the drop with the best set and half of the worst |
| `make metal-picture` | the spare clusters and the rerouted wires, in `runs/metal_layout.png` |
| `make endpoint-timing ENDPOINT_DB=... ENDPOINT_PINS=...` | setup at SS and hold at FF into given pins of a routed database |
| `make paths PATHS_STAGE=place` | the worst setup paths by class of a stage's database (`fast-paths` for the grade) |
| `tb/run.sh` | the testbench runs alone, with their times |

The build needs the installed `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions. `.ci/run`
installs the rest. `build/` may be a link to a folder outside the checkout.

## Documents

- [Specification](doc/specification.rst), with the [interface](doc/interface.rst),
  the [arithmetic](doc/arithmetic.rst), the [units](doc/units.rst) and the
  [integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/runs.rst)

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file |
| `eco/` | the release 1.1 patches of the RTL and the testbench, and in `eco/metal/` release 1.3's for the 900 ps grade's metal ECO |
| `model/` | the bit-exact reference model and the SRAM and clock-gate models |
| `tb/`, `tests/` | the top-level testbench, unit tests, the reset X check, the scan simulation and the planted faults |
| `constraints/` | SDC by mode, clock and interface, with the grade's period and budgets in `grade_970.sdc` and `grade_900.sdc`, and the 900 ps grade's modes in `*_fast.sdc` |
| `flow/` | the floorplan, scan, grid, placement, spare cell, clock tree, decap, routing, leakage, stream, views, ECO and metal ECO stages |
| `tools/` | everything that names a tool or carries its options |
| `signoff/` | the sign-off configurations of release 1.0, of the ECO, of the 900 ps grade, of its metal ECO and of the compact derivative, its pad sets, the locked limits, the planted faults and the open items |
| `views/` | the committed abstract and SS and FF timing views of release 1.0 (`make views`), of release 1.1 in `views/eco/` (`make eco-views`), of the 900 ps base in `views/fast/` (`make fast-views`), the metal ECO's Liberty in `views/fast_metal/` (`make metal-views`) and the compact derivative's in `views/compact/` (`make compact-views`) |
| `doc/`, `runs/` | the specification and the run records |
