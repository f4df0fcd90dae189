# Pricing engine

The pricing engine is the yield-and-spread pricing block of a credit RFQ
responder. It takes bond quote requests by yield or by spread to a benchmark,
discounts each bond's cash flows by Horner's rule in two four-slot pricing
lanes, and returns 128-bit clean-price quotes. Benchmark price ticks are solved
for yield by Newton's method on the same lanes. A register ring on its own
clock loads the terms and benchmark tables and reads status. It is one flat
hard macro on ASAP7, about 60,000 synthesized cells and seven SRAM macros, in
two speed grades on the same outline and pins: 970 ps (releases 1.0 and 1.1)
and 900 ps.

![Routed layout](runs/layout.png)

## Status

**Release 1.2** is commit `548ac4f`. It adds the 900 ps grade: a new
implementation of release 1.1's function at a 900 ps main clock (1.111 GHz),
from synthesis to GDS, on release 1.0's die and pins (run record
[900 ps grade](runs/fast_grade.rst)). Its release run, `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of that commit with an empty
`build/`, built and signed off all three configurations in 103 minutes on
8 threads, and gave **SIGNOFF PASS** for each (run record
[Releases](runs/release.rst)):

| configuration | verdict | judged beside the checks of every layout |
|---|---|---|
| release 1.0, `signoff/pricing_engine.toml` | SIGNOFF PASS, 31 passed | `goals`, `rebuilt`, `faults` 11 of 11, `record` |
| release 1.1 ECO, `signoff/pricing_engine_eco.toml` | SIGNOFF PASS, 32 passed | `frozen`, `goals`, `rebuilt`, `faults` 11 of 11, `record` |
| 900 ps grade, `signoff/pricing_engine_fast.toml` | SIGNOFF PASS, 32 passed | `frozen` (release 1.0's pins, pin order and outline), `goals`, `rebuilt`, `faults` 12 of 12, `record` |

`antenna` and `levels` are not applicable to any of them, and `frozen` not to
release 1.0. The project's own checks passed on all three layouts: reset X
check 30, scan shift 99, layout measurements 6, and the views check (SS and FF
timing 289 each, LEF 14, constraints 15, netlist proved equal). Release 1.0
and the ECO came out byte for byte as before, and the 900 ps grade as its
committed views. The 900 ps grade's LEF equals release 1.0's, so it drops
into the same place on the chip. You integrate it from `views/fast/` with the
integration notes' section 900 ps grade. The commits after `548ac4f` change
only documents and records.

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
  release 1.0 and on the ECO, and 1.85% on the 900 ps grade
  ([IR drop: feed margin](runs/ir_feed_margin.rst)), close to the 2% limit.
- Hold at FF is +2.8 ps on `scan_in[6]` at 970 ps, so the chip's scan routing
  must give the hold that the integration notes state. At 900 ps the worst
  hold is +9.4 ps at FF, on a scan path inside the engine.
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
  but 288 (release 1.0), 291 (ECO) and 293 (900 ps grade) registers, carry-save
  and adder registers such as `lanes[1].u_lane.high2`, and compares those by 64
  random runs of 20,000 cycles. The equivalence proof of each netlist (`equiv`
  and `make equivalence`) covers the whole design.
- The 900 ps grade's scan inputs need 154 ps of hold at FF from the chip's
  scan routing, against 145 ps at 970 ps.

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

Targets of the 900 ps grade, from the release run of release 1.2:

| target | limit | measured | run |
|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV | 900 ps, setup slack >= 0 | +15.0 ps (`func`), +821 ps (`shift`) | release run |
| hold, SS, TT and FF | slack >= 0 | +9.4 ps (FF), +18.3 ps (TT), +28.9 ps (SS), both modes | release run |
| port budgets | shares of 900 ps: req 585/585 ps, tick 408.6 ps, quote 399.6/445.5 ps, others 450 ps; ring 4 ns | `sdc` and `slack` PASS | release run |
| port registers from the mean clock arrival | within 30 ps | 7.4 ps | release run |
| clock latency and skew | | `clk` 228.0 to 313.4 ps at SS, 143.3 to 187.5 ps at FF | `make fast-signoff-checks`, release run |
| static IR drop, scaled macro power | 2% per rail | 1.38% (VSS), 1.28% (VDD) | release run |
| routing layers, DRC, LVS | as release 1.0 | PASS, 0 router violations | release run |
| drop-in: pins, pin order, outline | release 1.0's | unchanged (`frozen`), LEF equal to release 1.0's | release run |
| cells | about 50,000 placed | 59,392 synthesized, 77,288 placed | release run |
| scan | 16 chains balanced within one flop | 16 chains of 803 to 804 flops | `make fast-signoff-checks`, release run |
| Vt mix | SLVT <= 35%, RVT >= 30% | SLVT 4.2%, LVT 13.6%, RVT 82.3% | `make fast-signoff-checks`, release run |
| throughput | <= 12 cycles and <= 10.8 ns a quote | 11.419 cycles, 10.277 ns | release run |
| coverage | 90% of lines and branches | 99.1% lines, 97.3% branches | release run |
| mutants | 85% of 30, 70% of 20 in control | 90%, 95% | release run |
| power at the workload | | 48.3 mW (37.5 mW in the macros), leakage 0.95 mW at TT | release run |
| hand-off views | equal to flat timing within 1.5 ps or 0.5% | timing, LEF, netlist and constraints PASS | `make fast-signoff-checks`, release run |
| planted faults | each own check fails on its fault | 12 of 12 | release run |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command: testbench, coverage and mutants on the RTL, the ECO's testbench on the patched copy, the flow through placement, equivalence, the early sign-off and the floorplan, reset and scan checks, and the 900 ps grade's testbench, flow through placement, equivalence and early sign-off |
| `make synth floorplan place cts route leakage gds` | the flow stage by stage, each from the stage before it |
| `make signoff` | every stage from a clean build to GDS and the views, the full sign-off and the own checks of release 1.0, then the same for the ECO and for the 900 ps grade; `SIGNOFF_ARGS=--release` for a release |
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
| `eco/` | the release 1.1 patches of the RTL and the testbench |
| `model/` | the bit-exact reference model and the SRAM and clock-gate models |
| `tb/`, `tests/` | the top-level testbench, unit tests, the reset X check, the scan simulation and the planted faults |
| `constraints/` | SDC by mode, clock and interface, with the grade's period and budgets in `grade_970.sdc` and `grade_900.sdc`, and the 900 ps grade's modes in `*_fast.sdc` |
| `flow/` | the floorplan, scan, grid, placement, clock tree, routing, leakage, stream, views and ECO stages |
| `tools/` | everything that names a tool or carries its options |
| `signoff/` | the sign-off configurations of release 1.0, of the ECO and of the 900 ps grade, the locked limits, the planted faults and the open items |
| `views/` | the committed abstract and SS and FF timing views of release 1.0 (`make views`), of release 1.1 in `views/eco/` (`make eco-views`) and of the 900 ps grade in `views/fast/` (`make fast-views`) |
| `doc/`, `runs/` | the specification and the run records |
