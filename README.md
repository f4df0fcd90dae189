# Pricing engine

The pricing engine is the yield-and-spread pricing block of a credit RFQ
responder. It takes bond quote requests by yield or by spread to a benchmark,
discounts each bond's cash flows by Horner's rule in two four-slot pricing
lanes, and returns 128-bit clean-price quotes. Benchmark price ticks are solved
for yield by Newton's method on the same lanes. A register ring on its own
clock loads the terms and benchmark tables and reads status. It is one flat
hard macro on ASAP7, about 62,000 synthesized cells and seven SRAM macros,
timed at 970 ps.

![Routed layout](runs/layout.png)

## Status

**Release 1.0** is commit `a8480ca`. Its release run, `make signoff
SIGNOFF_ARGS=--release` on a clean checkout, gave **SIGNOFF PASS** with every
check judged that has something to judge, `goals`, `rebuilt`, `faults` (all
eleven planted faults, the release-only one included) and `record` among them,
and the project's own checks on its final netlist, DEF and views passed (run
record [Release 1.0](runs/release.rst)). The RTL has been frozen since commit
`fa25f1f`, and the layout is the leakage-recovered one of commit `90dcdc7`,
which every run since has rebuilt byte for byte. Every figure below comes from
the release run unless the last column says otherwise.

You integrate the engine from the committed abstract and timing views in
`views/` and the other views of `make views`, with the
[integration notes](doc/integration.rst). The run record
[Hand-off views](runs/handoff_views.rst) compares each view with the final
database.

What is open or estimated:

- The SRAM macros have typical-only timing and power views, so macro paths,
  power and IR drop are estimates, and the kit has no layout of them, so they
  are black boxes in DRC and LVS.
- The IR drop rests on the chip's feed that the integration notes require (20
  bumps a rail on the M9 straps). With every other bump it is 1.91%
  ([IR drop: feed margin](runs/ir_feed_margin.rst)).
- Hold at FF is +2.8 ps on `scan_in[6]`, so the chip's scan routing must give
  the hold that the integration notes state.
- Four mutants survive, each argued in the [verification notes](doc/verification.rst)
  to be invisible at the ports.

| target | limit | measured | run |
|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV | 970 ps, setup slack >= 0 | +18.8 ps (`func`), +893 ps (`shift`) | release run |
| hold, SS, TT and FF | slack >= 0 | +2.8 ps (FF), +7.6 ps (TT), +13.3 ps (SS), both modes | release run |
| clock uncertainty | 30 ps setup, 8 ps hold | in the constraints, `sdc` PASS | release run |
| port budgets | req 630/630 ps, tick 440 ps, quote 430/480 ps, ring 4 ns | `sdc` and `slack` PASS | release run |
| port registers from the mean clock arrival | within 30 ps | 13.1 ps | release run |
| clock latency and skew | | `clk` 201.5 to 284.1 ps at SS, 124.3 to 171.1 ps at FF (the SRAMs earliest), mean at the port registers 260.4 and 155.3 ps | `make measure`, release run |
| static IR drop | 2% per rail | 1.46% (VSS), 1.20% (VDD) | release run |
| routing layers | signals M1 to M7, power M8 and M9 | `routing` PASS, 0 router violations | release run |
| DRC and LVS | no class beyond a stock block's | PASS | release run |
| outline | die at most 33,510 um2, aspect 1.39 to 1.41, 54% starting utilization | 216.594 x 154.710 um die, 33,509.3 um2 (1.400:1), 54.0% at the floorplan, 58.3% routed | release run |
| cells | about 50,000 placed | 62,119 synthesized, 76,423 placed with buffers and tree | release run |
| scan | 16 chains balanced within one flop | 16 chains of 801 to 802 flops | `make measure`, `make scan-sim` |
| Vt mix | SLVT <= 35%, RVT >= 30% | SLVT 4.5%, LVT 11.4%, RVT 84.1% after recovery (11.1%, 19.7%, 69.2% before) | leakage stage, `make measure` |
| TT leakage of the standard cells | recovered on the closed database | 49.2 uW, from 95.8 uW | leakage stage |
| throughput, twenty-coupon requests | <= 12 cycles a quote | 11.419 | `+test=workload` |
| coverage | 90% of lines and branches | 99.3% lines, 97.7% branches | release run |
| mutants | 85% of 30, 70% of 20 in control | 90%, 95% | release run |
| power at the workload | | 44.8 mW (34.8 mW in the macros), leakage 0.96 mW at TT | release run |
| hand-off views | equal to flat timing within 1.5 ps or 0.5% | largest 1.1 ps (setup of `scan_in[14]`), LEF, netlist and constraints PASS | `make check-views` |
| planted faults | each own check fails on its fault | 11 of 11 | release run |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command: testbench, coverage and mutants on the RTL, the flow through placement, equivalence, the early sign-off and the floorplan, reset and scan checks |
| `make synth floorplan place cts route leakage gds` | the flow stage by stage, each from the stage before it |
| `make signoff` | every stage from a clean build to GDS and the views, then the full sign-off and the own checks; `SIGNOFF_ARGS=--release` for a release |
| `make views` | the hand-off views: GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC |
| `make check-views` | the views against the final database: timing, LEF, netlist and constraints |
| `make ir-half-feed` | the drop with every other bump of the chip's feed |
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
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model and the SRAM and clock-gate models |
| `tb/`, `tests/` | the top-level testbench, unit tests, the reset X check, the scan simulation and the planted faults |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | the floorplan, scan, grid, placement, clock tree, routing, leakage, stream and views stages |
| `tools/` | everything that names a tool or carries its options |
| `signoff/` | the sign-off configuration, the locked limits, the planted faults and the open items |
| `views/` | the committed abstract and SS and FF timing views, written by `make views` |
| `doc/`, `runs/` | the specification and the run records |
