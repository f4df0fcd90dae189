Placement trial
===============

This run takes the full-size pricing engine from RTL through synthesis,
floorplan, scan insertion and placement, and times it at SS (0.63 V, 100 C)
with 5% OCV, ideal clocks and wires estimated from the placement
(``estimate_parasitics -placement``). It is the first run of the flow on the
real RTL. Clock tree, routing and timing repair were not run.

The RTL changed while the flow was brought up, so the run used a copy of
``rtl/`` taken once, with a copy of ``design.json`` that points at it. The
sum of the copied files, concatenated in name order, is ``e98172ee0fd3``. You
can repeat the run on the checked-out RTL with::

    make synth floorplan place check-floorplan equivalence early picture

and on a copy with ``DESIGN_JSON=`` naming its ``design.json``. Every tool ran
on 8 threads. Two placements of the same floorplan gave the same DEF, byte for
byte.

Results
-------

=============================  ======================  ======================
figure                         synthesis               placement
=============================  ======================  ======================
cells                          61,571                  65,931, and 4,618 tap
                                                       and end cells
registers                      12,832 DFFHQN           12,832 SDFH
standard-cell area             9,289 um2, and 10,225   10,558 um2
                               with scan flops
utilization of the core        54.0% at the floorplan  55.6%
setup WNS                      -226 ps (ideal, fanout  -33.0 ps
                               wires), -138 ps by the
                               layout estimate
setup TNS                      -61,355 ps              -1,683 ps
failing endpoints                                      162
hold WNS                                               +9.1 ps
=============================  ======================  ======================

Placement added 382 port buffers, 244 buffers behind tie cells and 48 repair
buffers, and resized 37 cells. The cells need 10,225 um2 with scan flops,
against about 7,300 um2 in the plan, so the outline grew from about 195 x 139
um to a die of 216.216 x 154.440 um (1.400:1) around a core of 214.056 x
152.280 um.

====================================  ===============  ======  ==================
macro                                 master           orient  origin (um)
====================================  ===============  ======  ==================
``u_terms.banks[0].u_sram.u_macro``   fakeram_256x128  MY      (21.060, 69.120)
``u_terms.banks[1].u_sram.u_macro``   fakeram_256x128  R0      (49.780, 69.120)
``u_terms.banks[2].u_sram.u_macro``   fakeram_256x128  MY      (66.500, 69.120)
``u_terms.banks[3].u_sram.u_macro``   fakeram_256x128  R0      (95.220, 69.120)
``u_store.halves[0].u_sram.u_macro``  fakeram_256x64   MY      (111.940, 110.160)
``u_store.halves[1].u_sram.u_macro``  fakeram_256x64   MY      (111.940, 66.960)
``u_bench.u_sram.u_macro``            fakeram7_128x64  MX      (51.084, 1.080)
====================================  ===============  ======  ==================

The scan chains hold 802 flops each. Chain 0 starts with the 397 ring_clk
flops and crosses to clk once through the lockup latch ``scan_lockup_0``. Six
synchronizer first stages were found, and none ends a chain.

The port paths meet their budgets with ideal clocks:

===========  =======  ===========  ==========
interface    side     setup slack  hold slack
===========  =======  ===========  ==========
request      in       201.7 ps     9.1 ps
request      out      172.7 ps     111.2 ps
tick         in       401.5 ps     9.1 ps
quote        in       139.3 ps     91.4 ps
quote        out      232.5 ps     100.9 ps
ring         in       5,827.3 ps   9.6 ps
ring         out      5,697.3 ps   152.3 ps
===========  =======  ===========  ==========

Worst paths
-----------

Every failing endpoint is on clk, in these units:

=================  =========  ==========  ===========
unit               endpoints  worst (ps)  TNS (ps)
=================  =========  ==========  ===========
``u_dispatch``     54         -33.0       -622.9
``u_accrual``      11         -30.9       -87.9
``u_solver``       88         -29.2       -929.5
``lanes[1]``       4          -15.7       -21.7
``lanes[0]``       1          -12.7       -12.7
``u_recip``        3          -4.1        -7.5
``u_store``        1          -0.9        -0.9
=================  =========  ==========  ===========

The worst path runs from ``u_dispatch.stage2_index[0]`` to
``u_dispatch.stage3_low[47]`` through 31 cells, most of them SLVT, with a
chain of six full adders in the middle::

    u_dispatch.stage2_index[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)    62.5
    rebuffer973/Y (BUFx6f_ASAP7_75t_SL)                           92.1
    ...
    _115997_/SN (FAx1_ASAP7_75t_SL)                               677.1
    ...
    u_dispatch.stage3_low[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)      930.1
    data required time                                            897.1
    slack (VIOLATED)                                              -33.0

Next come ``u_accrual.interest_sum3[21]`` (-30.9 ps) and the tick solver's
multiplier, ``u_solver.u_multiplier.u_reduce.value[275]`` (-29.2 ps). The
misses are logic depth between registers, which synthesis already showed
(FLOW-040: missed by 138 ps). The placement stage repairs only slew,
capacitance and fanout, so these paths go to the RTL or to timing repair after
the clock tree. Earlier versions of the working tree, minutes apart, placed at
-82 ps to -140 ps, the worst with ``u_accrual`` first, so the figure moves with
each RTL change.

The longest crossing runs from ``u_ring.command_address[1]`` (ring_clk)
through 13 cells to ``u_solver.cancel_pending[2]`` (clk). It meets its 970 ps
bound by 55.8 ps, but 881 ps of logic behind a crossing is worth a look by the
RTL owner.

Checks
------

- ``make check-floorplan``: 0 failed. It read 54.4% at the floorplan with the
  tap cells counted, and 16 chains of 802 flops.
- The same check with ``--move-pin quote_valid``, which moves that pin onto
  the west edge before checking, failed, as it must::

      Moved quote_valid from (216.17, 89.29) onto the west edge
      FAIL  pins on their edges and layers (130 east, 101 south, 229 west): quote_valid on M4 at (0.00, 89.29), expected east on M4/M6
      check_floorplan: 1 failed

  A scratch DEF of the bring-up top with the pin moved by hand failed in the
  same way.
- ``make early``: SIGNOFF PARTIAL, with lock, placement (taps), sdc,
  constrained and exceptions passed in both modes.
- ``make equivalence``: the placed netlist is equivalent to the RTL, with
  registers free, ``scan_en`` held at 0, ``scan_out`` removed from both
  sides, ``control_rule: off`` and the tap cells ignored.

=====================  ========
target                 time
=====================  ========
``synth``              14 s
``floorplan``          1 s
``place``              8 s
``check-floorplan``    3 s
``equivalence``        24 s
``early``              107 to 125 s
``picture``            3 s
=====================  ========

Not run or not checked
----------------------

- Clock tree, routing, timing repair, hold at FF and every timing with
  propagated clocks. The hold slacks above are ideal-clock figures.
- The flow times with ``constraints/flow.sdc``, which leaves ``scan_en`` free.
  The shift mode was read by the early sign-off only, with no timing. In shift
  both clocks are timed together, so functional paths from ring_clk registers
  into the SRAM inputs will need hold repair once the trees differ.
- ``scan_en`` has only the buffers that placement gave it. It still needs its
  own buffer tree.
- The scan chains were traced in the DEF but not shifted in simulation.
- The power grid passed ``check_power_grid`` on both nets. Its via cut pitches
  (V6 0.34 x 0.08 um, V8 0.114 um) follow the kit notes and were not checked
  by DRC, and no IR drop was computed.
- The read registers do not sit in the channels yet. The placer left the
  channels sparse, and the lowest 10 um of each is under a soft blockage.
- The picture was drawn without the supply wiring, because OpenROAD's display
  controls need its GUI.
