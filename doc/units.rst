Units
=====

The engine is written as one module per unit. This chapter gives each unit's
instance name, its ports towards other units, and the rules that join them. All
units on ``clk`` take ``clk`` and ``reset`` (active high, synchronous, from the
main reset synchronizer's logic stage), and ``scan_en`` where they hold clock
gates. Widths of the lane context are in the lane section.

Port names
----------

A unit's ports carry the names in the tables below. Where a unit talks to
several copies of an interface, its ports are packed arrays with the copy as
the first index: the dispatcher's ports to the lanes are ``lane_load_valid``
(``[LANES-1:0]``), ``lane_load_mult`` (``[LANES-1:0][31:0]``) and so on, with
the lane's own port name after ``lane_``. The solver's pass contexts are
``pass_mult`` (``[3:0][31:0]``), ``pass_steps``, ``pass_first``, ``pass_coef``,
``pass_dec`` and ``pass_scaled``, with the pass number as the first index.
Lane results reach the quote output and the solver as ``lane_result_*``
arrays in the same way. Event pulses for the counters are named
``count_<event>``.

Hierarchy
---------

=======================  =====================  ==========================================
instance                 module                 notes
=======================  =====================  ==========================================
``u_reset_main``         ``reset_synchronizer``  on ``clk``
``u_reset_ring``         ``reset_synchronizer``  on ``ring_clk``
``u_intake``             ``request_intake``
``u_terms``              ``terms_table``         banks ``banks[i].u_sram`` (``sram_256x128``)
``u_store``              ``request_store``       halves ``halves[i].u_sram`` (``sram_256x64``)
``u_bench``              ``benchmark_table``     ``u_sram`` (``sram_128x64``)
``u_dispatch``           ``dispatcher``
``u_recip``              ``reciprocal_unit``
``u_accrual``            ``accrual_unit``
``lanes[i].u_lane``      ``pricing_lane``        ``i`` from 0 to ``LANES - 1``
``u_solver``             ``tick_solver``
``u_quote``              ``quote_output``
``u_control``            ``control_registers``
``u_ring``               ``ring_node``           on ``ring_clk``
=======================  =====================  ==========================================

Each SRAM wrapper instantiates its kit macro as ``u_macro``, and each
``clock_gate`` its kit cell as ``u_cell``. No other module names a kit cell or
macro.

Reset synchronizer
------------------

``reset_synchronizer`` takes the raw active-low reset and its clock and gives
two active-high outputs:

- ``logic_reset`` from the third stage, which resets the logic;
- ``port_reset``, asserted from the second stage and released only when the
  second and the fourth stage are both released, which resets the port flops.

The ports therefore close one cycle before the logic enters reset and open one
cycle after it leaves. ``early_reset`` (the second stage alone) is also
available for crossings that must be seen before the logic resets.

Table ports
-----------

``terms_table`` and ``benchmark_table`` serve one access a cycle. Each
requester drives ``*_request``, ``*_write``, ``*_address`` and, for writes,
``*_wdata`` from flops, and holds them until its ``*_grant`` is high. The grant
is combinational from the requests, with fixed priority: control registers
first, then the tick solver, then intake (terms) or the dispatcher (benchmark).
Read data is registered in the table and is valid in ``*_rvalid`` with
``rdata`` two cycles after the granted cycle (the macro reads at the next edge,
and the read register takes it at the one after).

=======================  ====================  ==========================
table                    requesters            prefixes
=======================  ====================  ==========================
terms (1,024 x 128)      control, solver,       ``control_``, ``solver_``,
                         intake                 ``intake_``
benchmark (128 x 64)     control, solver,       ``control_``, ``solver_``,
                         dispatcher             ``dispatch_``
=======================  ====================  ==========================

The terms table selects the bank by the top two index bits. A write's data is
taken in the granted cycle. Writes that the dispatcher would make do not exist.

Request store
-------------

``request_store`` is a 256-entry queue in two 256 x 64 macros written and read
at one address. Reads go first. Intake pushes with ``push_valid``,
``push_ready`` and ``push_record``, and holds a few records in a register queue
of its own while the store is reading. The dispatcher pops with a stream
``record_valid``, ``record``, ``record_ready``. The store gives ``count`` to
intake, which keeps ``req_ready`` in a flop from its credit.

Reciprocal unit
---------------

``reciprocal_unit`` is pipelined and takes one input a cycle, with a fixed
latency ``RECIP_LATENCY`` (a parameter of the unit, 10 cycles).

===============  ===  =====  ===================================
port             dir  width  meaning
===============  ===  =====  ===================================
``in_valid``     in   1
``in_value``     in   56     ``X``, not zero
``in_id``        in   5      returned with the result
``out_valid``    out  1
``out_recip``    out  37     ``r``
``out_lead``     out  6      ``p``
``out_id``       out  5
===============  ===  =====  ===================================

The dispatcher owns the input and lets the solver in: an id with bit 4 set
belongs to the solver. The output goes to both.

Accrual unit
------------

``accrual_unit`` is pipelined with a fixed latency ``ACCRUAL_LATENCY`` (4
cycles), one input a cycle.

================  ===  =====  ===================================
port              dir  width  meaning
================  ===  =====  ===================================
``in_valid``      in   1
``in_coupon``     in   24     ``k``
``in_frequency``  in   2      frequency code
``in_difference`` in   9      ``d``
``in_reciprocal`` in   28     ``q``
``in_id``         in   5
``out_valid``     out  1
``out_coupon``    out  40     ``c``
``out_accrued``   out  32     ``a`` (low 32 bits)
``out_remaining`` out  33     ``w``
``out_interest``  out  40     ``ai``
``out_error``     out  1      ``a >= 2^32``
``out_id``        out  5
================  ===  =====  ===================================

It is shared like the reciprocal unit.

Dispatcher and the solver's share
---------------------------------

The dispatcher arbitrates the reciprocal and accrual inputs with the solver
first: ``solver_recip_valid``, ``solver_recip_value``, ``solver_recip_id`` and
``solver_recip_ready`` (high when taken in this cycle), and the same for the
accrual unit with ``solver_accrual_*``.

Lane slots for the solver: the solver raises ``solver_hold`` while a tick is
queued or being solved. The dispatcher then takes the next two slots that free
in each of lanes 0 and 1, loads no request into them, and raises
``solver_slots_held`` once all four are held and idle. The solver offers pass
contexts on ``pass_valid[3:0]`` (passes 0 and 1 to lane 0, 2 and 3 to lane 1),
and the dispatcher loads each into a held slot of its lane and pulses
``pass_taken[k]``. When ``solver_hold`` falls, the held slots return to
requests.

Pricing lane
------------

Each lane has four slots in a four-cycle loop. The slot in the issue stage
changes every cycle. ``load_ready`` is high, from a flop, when the slot that
issues in the next cycle is free (idle, or in its hand-off step), and
``load_slot`` names it. A context offered with ``load_valid`` in that cycle is
loaded.

=================  ===  =====  ====================================================
port               dir  width  meaning
=================  ===  =====  ====================================================
``load_ready``     out  1
``load_slot``      out  2
``load_valid``     in   1
``load_request``   in   1      1 for a request, 0 for a solver pass
``load_id``        in   5      quote entry for a request, pass number for a pass
``load_mult``      in   32     ``mult``
``load_steps``     in   8      ``n``
``load_first``     in   42     ``first``
``load_coef``      in   48     ``A``
``load_dec``       in   40     ``dec``
``load_scaled``    in   1      scale flag
``load_tail_mult`` in   32     ``s``
``load_interest``  in   40     ``ai``
``result_valid``   out  1
``result_request`` out  1
``result_id``      out  5
``result_value``   out  41     signed, ``clean`` for a request and ``acc`` for a pass
``result_overflow`` out 1
=================  ===  =====  ====================================================

Results go to the quote output (requests) and to the solver (passes).

Quote output
------------

``quote_output`` holds 16 entries. The dispatcher reserves one before it loads
a request: ``reserve_ready`` is high and ``reserve_index`` names the entry that
a ``reserve_valid`` in this cycle takes. The reservation carries the tag, the
yield, the rounded accrued field and a status. A status other than ``PRICED``
completes the entry at once. A ``PRICED`` entry waits for its lane result, which
may change the status to ``PRICE_RANGE``. Complete entries leave in completion
order through a registered output, and ``quote_ready`` reaches no more than one
level of logic before a flop.

Control registers and ring node
-------------------------------

``ring_node`` holds one command in registers on ``ring_clk`` and passes it to
``clk`` with a toggle through a ``synchronizer``. ``control_registers`` sees the
toggle change, performs the access on the tables at the control priority,
captures the response, and toggles an acknowledge back. Command and response
registers are stable while their toggle is pending.

- The main domain's reset state crosses to ``ring_clk`` from ``early_reset``,
  so that the ring side sees it before the main logic resets.
- The ring domain's reset state crosses to ``clk`` the same way, before the ring
  node clears its toggle.
- While the main side sees the ring reset, and while it is itself in reset, it
  follows the command toggle without executing. The acknowledge toggle changes
  only when a command has been executed.
- The ring side detects the acknowledge by its edge, marks a pending command
  aborted when it sees the main reset, and ignores an acknowledge that arrives
  for no pending command.

The control registers also keep status counters 0 to 8 from event pulses of the
other units, and send ``bench_write_event`` with the index to the solver on
every ring write to the benchmark table.
