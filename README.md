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

The routed and leakage-recovered layout of commit `90dcdc7` passes the full
sign-off: `make signoff` gave **SIGNOFF PASS** with 28 checks passed (run
record [Leakage recovery](runs/leakage_recovery.rst), fifth full sign-off), and
the project's own checks on its final netlist and DEF passed. Every figure below
comes from that run unless the last column says otherwise. The SRAM macros have
typical-only timing and power views and no layout in the kit, so macro paths,
power and IR drop are estimates.

The RTL is frozen at commit `fa25f1f`, and the outline with it. Later RTL
changes need a reason from a report, a review or a failing test.

Still open: nothing that the sign-off or the own checks report. The hand-off
views (`make views`) are written from the recovered layout but were not
compared with flat timing, and the IR figures rest on an assumed bump grid of
20 bumps a rail.

| target | limit | measured | run |
|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV | 970 ps, setup slack >= 0 | +18.8 ps (`func`), +893 ps (`shift`) | full sign-off |
| hold, SS, TT and FF | slack >= 0 | +2.8 ps (FF), +7.6 ps (TT), +13.3 ps (SS), both modes | full sign-off |
| clock uncertainty | 30 ps setup, 8 ps hold | in the constraints, `sdc` PASS | full sign-off |
| port budgets | req 630/630 ps, tick 440 ps, quote 430/480 ps, ring 4 ns | `sdc` and `slack` PASS | full sign-off |
| port registers from the mean clock arrival | within 30 ps | 13.1 ps | full sign-off |
| clock latency and skew | | 279 ps, 28.3 ps (`clk`) | full sign-off |
| static IR drop | 2% per rail | 1.46% (VSS), 1.20% (VDD) | full sign-off |
| routing layers | signals M1 to M7, power M8 and M9 | `routing` PASS, 0 router violations | full sign-off |
| DRC and LVS | no class beyond a stock block's | PASS | full sign-off |
| outline | rectangle 1.4:1, 54% starting utilization | 216.594 x 154.710 um die (1.400:1), 54.0% at the floorplan, 58.3% routed | full sign-off |
| cells | about 50,000 placed | 62,119 synthesized, 76,423 placed with buffers and tree | full sign-off |
| scan | 16 chains balanced within one flop | 16 chains of 801 to 802 flops | `make measure`, `make scan-sim` |
| Vt mix | SLVT <= 35%, RVT >= 30% | SLVT 4.5%, LVT 11.4%, RVT 84.1% after recovery (11.1%, 19.7%, 69.2% before) | leakage stage, `make measure` |
| TT leakage of the standard cells | recovered on the closed database | 49.2 uW, from 95.8 uW | leakage stage |
| throughput, twenty-coupon requests | <= 12 cycles a quote | 11.419 | `+test=workload` |
| coverage | 90% of lines and branches | 99.3% lines, 97.7% branches | full sign-off |
| mutants | 85% of 30, 70% of 20 in control | 90%, 95% | full sign-off |
| power at the workload | | 44.8 mW (34.8 mW in the macros), leakage 0.96 mW at TT | full sign-off |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command: testbench, coverage and mutants on the RTL, the flow through placement, equivalence, the early sign-off and the floorplan, reset and scan checks |
| `make synth floorplan place cts route leakage gds` | the flow stage by stage, each from the stage before it |
| `make signoff` | every stage from a clean build to GDS, then the full sign-off and the own checks |
| `make views` | the hand-off views: GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC |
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
| `tb/`, `tests/` | the top-level testbench, unit tests, the reset X check and the scan simulation |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | the floorplan, scan, grid, placement, clock tree, routing and stream stages |
| `tools/` | everything that names a tool or carries its options |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/`, `runs/` | the specification and the run records |
