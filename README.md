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

The routed layout of commit `fa25f1f` passes the full sign-off:
`signoff run signoff/pricing_engine.toml` gave **SIGNOFF PASS** with 28 checks
passed (run record [Full sign-off](runs/signoff_full.rst), fourth run), and the
project's own checks on its final netlist and DEF passed. Every figure below
comes from that run unless the last column says otherwise. The SRAM macros have
typical-only timing and power views and no layout in the kit, so macro paths,
power and IR drop are estimates.

The RTL is frozen at commit `fa25f1f`. Later RTL changes need a reason from a
report, a review or a failing test.

Still open: the leakage recovery of the closed database to the Vt mix has not
been run, so the census below is that of the timing-closed layout, and the
engine is signed off only before recovery. The hand-off views (`make views`)
were written but not compared with a reference.

| target | limit | measured | run |
|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV | 970 ps, setup slack >= 0 | +30.1 ps (`func`), +893 ps (`shift`) | full sign-off |
| hold, SS, TT and FF | slack >= 0 | +2.8 ps (FF), +7.9 ps (TT), +14.8 ps (SS), both modes | full sign-off |
| clock uncertainty | 30 ps setup, 8 ps hold | in the constraints, `sdc` PASS | full sign-off |
| port budgets | req 630/630 ps, tick 440 ps, quote 430/480 ps, ring 4 ns | `sdc` and `slack` PASS | full sign-off |
| port registers from the mean clock arrival | within 30 ps | 13.0 ps | full sign-off |
| clock latency and skew | | 279 ps, 28.3 ps (`clk`) | full sign-off |
| static IR drop | 2% per rail | 1.46% (VSS), 1.20% (VDD) | full sign-off |
| routing layers | signals M1 to M7, power M8 and M9 | `routing` PASS, 0 router violations | full sign-off |
| DRC and LVS | no class beyond a stock block's | PASS | full sign-off |
| outline | rectangle 1.4:1, 54% starting utilization | 216.594 x 154.710 um die (1.400:1), 54.0% at the floorplan, 58.3% routed | full sign-off |
| cells | about 50,000 placed | 62,119 synthesized, 76,423 placed with buffers and tree | full sign-off |
| scan | 16 chains balanced within one flop | 16 chains of 801 to 802 flops | `make measure`, `make scan-sim` |
| Vt mix | SLVT <= 35%, RVT >= 30% | SLVT 11.1%, LVT 19.7%, RVT 69.2% | `make measure` |
| throughput, twenty-coupon requests | <= 12 cycles a quote | 11.419 | `+test=workload` |
| coverage | 90% of lines and branches | 99.3% lines, 97.7% branches | full sign-off |
| mutants | 85% of 30, 70% of 20 in control | 90%, 95% | full sign-off |
| power at the workload | | 45.0 mW (35 mW in the macros), leakage 1.0 mW at TT | full sign-off |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command: testbench, coverage and mutants on the RTL, the flow through placement, equivalence, the early sign-off and the floorplan, reset and scan checks |
| `make synth floorplan place cts route gds` | the flow stage by stage, each from the stage before it |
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
