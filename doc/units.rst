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

The top ``pricing_engine`` has exactly the ports listed in Interface, Ports,
and one parameter, ``LANES`` (2 or 3, 2 by default). An elaboration check
refuses any other lane count. The top holds the instances below and their
wiring, and no logic of its own. ``scan_en`` goes to every unit that holds
clock gates. ``scan_in`` is unused, and ``scan_out`` is tied low until the flow
stitches the chains.

=======================  ======================  ==========================================
instance                 module                  notes
=======================  ======================  ==========================================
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
=======================  ======================  ==========================================

The main synchronizer's ``logic_reset`` resets every unit on ``clk``, and its
``port_reset`` goes to intake, the tick solver and the quote output for their
port flops. Its ``early_reset`` goes to the ring node, and the ring
synchronizer's ``early_reset`` goes to the control registers. The ring node
takes ``logic_reset`` and ``port_reset`` of the ring synchronizer.

Kit cells and macros are named only in the wrappers below. Each SRAM wrapper
instantiates its macro as ``u_macro``, and ``clock_gate`` its cell as
``u_cell``.

=======================  =====================  =================================================
wrapper                  kit cell or macro      ports
=======================  =====================  =================================================
``clock_gate``           ``ICGx1_ASAP7_75t_R``  ``clk``, ``enable``, ``test_enable``, ``gated_clk``
``synchronizer``         none                   ``WIDTH``, ``clk``, ``in_async``, ``out_sync``
``reset_synchronizer``   none                   see below
``sram_256x128``         ``fakeram_256x128``    ``clk``, ``chip_enable``, ``write_enable``,
                                                ``address``, ``write_data``, ``read_data``
``sram_256x64``          ``fakeram_256x64``     as ``sram_256x128``
``sram_128x64``          ``fakeram7_128x64``    as ``sram_256x128``
=======================  =====================  =================================================

``synchronizer`` has two plain flops a bit, ``stage1`` (the one that samples
the asynchronous input) and ``stage2``. A macro reads at the edge that ends the
cycle of its access, and the word is on ``read_data`` in the next cycle.

The behavioral models in ``model/`` stand in for the macros and the clock gate
in simulation. A macro model replaces the word on a write, gives the old word
in a write cycle, and holds its read data while the chip enable is low. The
clock gate model opens its latch of ``ENA | SE`` while the clock is low.

Reset synchronizer
------------------

``reset_synchronizer`` takes the raw active-low reset and its clock, and shifts
the inverted pin through four plain flops, ``stage1`` to ``stage4``. None of
them has an asynchronous reset, and ``stage1`` samples the raw pin. The outputs
are active high.

=================  ===================================  ==========================================
output             source                               use
=================  ===================================  ==========================================
``early_reset``    ``stage2``                           crossings that must see the reset first
``logic_reset``    ``stage3``                           the logic
``port_reset``     ``stage2 | stage3 | stage4``          port flops
=================  ===================================  ==========================================

The ports therefore close one cycle before the logic enters reset and open one
cycle after it leaves. The third stage is part of ``port_reset`` so that a pulse
too short to reach the fourth stage cannot open the ports while the logic is
in reset. Counted in edges of the synchronizer's clock from the pin, a port
flop is reset at the third edge after the pin falls and the logic at the
fourth, the logic leaves reset at the fourth edge after the pin rises and the
ports open at the fifth.

Table ports
-----------

``terms_table`` and ``benchmark_table`` serve one access a cycle. Each
requester drives ``*_request``, ``*_address`` and, where it writes,
``*_write`` and ``*_wdata`` from flops, and holds them until its ``*_grant`` is
high. The grant is combinational from the requests, with fixed priority:
control registers first, then the tick solver, then intake (terms) or the
dispatcher (benchmark). A write's data is taken in the granted cycle.

=======================  ====================  ==========================  =====================
table                    requesters            prefixes                    writers
=======================  ====================  ==========================  =====================
terms (1,024 x 128)      control, solver,      ``control_``, ``solver_``,  control
                         intake                ``intake_``
benchmark (128 x 64)     control, solver,      ``control_``, ``solver_``,  control, solver
                         dispatcher            ``dispatch_``
=======================  ====================  ==========================  =====================

Only a writer has ``*_write`` and ``*_wdata`` ports. Read data is registered in
the table and given on one ``rdata`` port that every requester shares. A read
granted in cycle ``t`` raises the requester's own ``*_rvalid`` in cycle
``t + 2``, with the word on ``rdata`` in that cycle only. A write raises no
``*_rvalid``. The read register is clock-gated and loads only in the cycle
after a granted read, so ``rdata`` holds its word until the next read. The
terms table selects the bank by the top two index bits and sends the low eight
to the bank. A reset clears the ``*_rvalid`` of reads in flight and keeps the
contents.

Request store
-------------

``request_store`` is a 256-entry queue in two 256 x 64 macros written and read
at one address, bits 63 to 0 of a record in ``halves[0]`` and 127 to 64 in
``halves[1]``. Intake pushes records and the dispatcher pops them. Reads go
first.

================  ===  =====  =====================================================
port              dir  width  meaning
================  ===  =====  =====================================================
``push_valid``    in   1      a record from intake
``push_ready``    out  1      the record is written in this cycle
``push_record``   in   128
``record_valid``  out  1      a record for the dispatcher
``record``        out  128
``record_ready``  in   1      the record is taken in this cycle
``count``         out  9      records in the macros, 0 to 256
================  ===  =====  =====================================================

The store reads a record out of the macros into one of two output entries, and
``record_valid`` and ``record`` come from the oldest full entry. A read starts
when the macros hold a record and the output entries, counting a read in
flight, have room for it. The decision uses the store's own flops only, so
``push_ready`` is low in a read cycle or with 256 records in the macros and
never depends on ``record_ready``. ``count`` leaves out the records in the
output entries, which have space of their own. A record pushed in cycle ``t``
is valid on ``record`` in cycle ``t + 3`` at the earliest. The dispatcher can
pop two records in three cycles, and with pushes and pops at full rate the
reads and writes alternate. A reset empties the queue.

Request intake
~~~~~~~~~~~~~~

``request_intake`` captures ``req_data[90:0]`` in flops next to the pins in
every cycle, and ``req_valid & req_ready`` in a flop beside them, so that the
request port reaches nothing but flops and one gate. Bits 127 to 91 are not
captured. In the cycle after a transfer the request moves into a register queue
of four entries, which reads the terms of each request through the terms
table's intake port in request order. When the terms return, the queued record
is formed in the same cycle and written over the bond and settlement fields of
the entry. Formed records are pushed into the store in order. A transfer in
cycle ``t`` gives ``push_valid`` in cycle ``t + 5`` and ``record_valid`` in
``t + 8`` when no other requester holds the terms table. ``count_request`` is a
pulse in the cycle after each transfer.

The record is formed as Interface, Queued record gives it. The day difference is
formed at 17 bits from the day numbers of the bond's day count, and the terms
error is set when it is negative, not below the period length, or when ``N``
is zero. An elaboration check refuses a record layout wider than 128 bits.

``req_ready`` is a flop, cleared by ``port_reset``. Its next value is high when
both the queue and the store have room for a record beyond every record that
may already be on its way:

::

    queue:  held - pushed + ready + 1 <= 4
    store:  count + held + ready + 1 <= 256

Here ``held`` counts the captured transfer and the queue entries, ``pushed``
is a push in this cycle, ``ready`` is the present ``req_ready`` (a transfer in
this cycle is not known yet), and ``count`` is the store's. Store reads in this
cycle are not counted. The records accepted and not yet read out of the macros
therefore never exceed 256, and the queue never exceeds four, so a push never
waits for a full store. The store can fill completely: with no pops, exactly
258 requests are accepted (256 in the macros and two in the output entries)
before ``req_ready`` stays low. Into an empty store, intake accepts two
requests in three cycles.

Reciprocal unit
---------------
Reciprocal unit
---------------

``reciprocal_unit`` computes ``recip(X)`` of the arithmetic chapter for one
input a cycle. An input with ``in_valid`` high in cycle t gives ``out_valid``
in cycle t + ``RECIP_LATENCY``. The parameter defaults to the depth of the
pipeline, 10 cycles. You can set it higher to add output registers, but not
lower. The unit takes ``scan_en`` for the clock gates of its stage registers.

===============  ===  =====  ===================================
port             dir  width  meaning
===============  ===  =====  ===================================
``in_valid``     in   1
``in_value``     in   56     ``X``, not zero
``in_id``        in   5      returned with the result
``out_valid``    out  1
``out_recip``    out  37     ``r``, bit 36 always zero
``out_lead``     out  6      ``p``
``out_id``       out  5
===============  ===  =====  ===================================

The dispatcher owns the input and lets the solver in: an id with bit 4 set
belongs to the solver. The output goes to both. The output registers keep their
last value while ``out_valid`` is low and read zero after reset. An input of
zero is outside the function and gives ``p = 55`` and a value of no use.

=====  ==============================================================
stage  work
=====  ==============================================================
1      input register
2      leading one ``p`` and mantissa ``m``
3      seed ``r0`` and its square from a table of 256 entries
4      ``m1 * r0^2`` in carry-save form
5      ``r1 = rne(r0 * 2^30 - m1 * r0^2, 19)``, which equals
       ``rne(r0 * e1, 19)``
6      ``m * r1`` in carry-save form
7      ``e2 = 2^52 - m * r1`` and the rounding of ``t2``
8      ``r1 * t2`` in carry-save form
9      final add of ``r1 * t2`` and the rounding decision
10     ``r``
=====  ==============================================================

Each product is split into a carry-save stage and a final add. The round-up
of ``r1`` and of ``t2`` is not added on its own but enters the next product as
one more partial-product row. The widths of the datapath rest on these bounds,
which hold for every 20-bit mantissa prefix (which fixes ``r0`` and ``r1``) at
both ends of the low 12 bits, and so for every input because ``e2`` falls as
``m`` grows:

==================  ==================
value               bound
==================  ==================
``e1``              at least 2^28
``r0 * e1``         below 2^39
``r1``              below 2^20
``m * r1``          below 2^52
``e2``              at least 2^50
``t2``              below 2^41
``r1 * t2``         below 2^60
``r``               below 2^36
==================  ==================

The unit testbench runs all of these 2^20 inputs against the reference model.

Accrual unit
------------

``accrual_unit`` forms ``c``, ``a``, ``w`` and ``ai`` of request pricing
(steps 3 to 5) for one input a cycle. An input with ``in_valid`` high in cycle
t gives ``out_valid`` in cycle t + ``ACCRUAL_LATENCY``. The parameter defaults
to the depth of the pipeline, 5 cycles, in which the rounding of ``ai`` takes a
stage of its own after the final add. You can set it higher to add output registers, but not lower. The unit takes ``scan_en``
for the clock gates of its stage registers.

=================  ===  =====  ===================================
port               dir  width  meaning
=================  ===  =====  ===================================
``in_valid``       in   1
``in_coupon``      in   24     ``k``
``in_frequency``   in   2      frequency code
``in_difference``  in   9      ``d``
``in_reciprocal``  in   28     ``q``
``in_id``          in   5
``out_valid``      out  1
``out_coupon``     out  40     ``c``
``out_accrued``    out  32     ``a`` (low 32 bits)
``out_remaining``  out  33     ``w``
``out_interest``   out  40     ``ai``
``out_error``      out  1      ``a >= 2^32``
``out_id``         out  5
=================  ===  =====  ===================================

It is shared like the reciprocal unit. When ``out_error`` is set,
``out_remaining`` and ``out_interest`` are formed from the low 32 bits of
``a`` and have no meaning. The output registers keep their last value while
``out_valid`` is low and read zero after reset.

=====  ==============================================================
stage  work
=====  ==============================================================
1      input register
2      ``k * G`` with its rounding decision, and ``a = d * q``
3      ``c * a`` in carry-save form, with the round-up of ``c`` as one
       more row
4      final add of ``c * a`` and the rounding decision
5      ``c``, ``ai`` and ``w = 2^32 - a``
=====  ==============================================================

Only the monthly ``G`` needs a product and a rounding. For the other codes
``c`` is ``k`` shifted left by 16, 15 or 14 bits.

Dispatcher and the solver's share
---------------------------------

The dispatcher turns queued records into lane contexts. It pops the request
store, reads the benchmark yield of a spread request, sends the terms to the
accrual unit, forms ``x`` and ``u`` in its own multipliers, sends ``2^34 + x``
and ``2^34 + u`` to the reciprocal unit, and rounds ``v`` and ``s``. It then
reserves a quote output entry and keeps the context until a lane slot takes it.

The dispatcher owns the inputs of the reciprocal and accrual units and lets the
solver in first. It drives the unit inputs as ``recip_in_*`` and
``accrual_in_*`` and reads the shared outputs as ``recip_out_*`` and
``accrual_out_*``, with the unit's own port name after the prefix
(``accrual_out_accrued`` is not used). A solver input is always taken in the
cycle it is valid, so ``solver_recip_ready`` and ``solver_accrual_ready``
equal the solver's valid. The dispatcher's own ids have bit 4 clear.

=====================  =============================================================
id bits                meaning
=====================  =============================================================
``[1:0]``              request table entry
``[2]``                reciprocal of ``2^34 + u`` (1) or of ``2^34 + x`` (0)
``[4:3]``              zero
=====================  =============================================================

Request flow
~~~~~~~~~~~~

You can follow a request through the table below. A request table of four
entries holds every request from its pop to its reservation, and results of the
shared units are written into the entry named by their id, so the order of the
solver's accesses does not matter. With the accrual unit at 5 cycles and the
reciprocal unit at 10, a request is reserved 22 cycles after its pop, and its
context can load into a lane one cycle later. In general the latency to the
prepared context is ``ACCRUAL_LATENCY + RECIP_LATENCY + 8`` cycles.

=====================  =============================================================
step                   action
=====================  =============================================================
pop                    ``record_ready`` is high when the next table entry is free,
                       the solver does not take the accrual unit and no benchmark
                       read waits for its grant. The pop sends ``k``, the
                       frequency code, ``d`` and ``q`` to the accrual unit and, for
                       a spread request, raises ``dispatch_request``.
benchmark read         ``dispatch_rvalid`` brings ``b``, and ``y = z + b`` is
                       written with its overflow flag.
rate stage 1           partial products of ``y * G``, split at bit 18 of ``G``
rate stage 2           ``x = rne(y * G, 34)``
rate stage 3           partial products of ``w * x``, split at bit 19 of ``x``, and
                       ``2^34 + x`` sent to the reciprocal unit
rate stage 4           ``u = rne(w * x, 32)``, and ``2^34 + u`` sent to the
                       reciprocal unit
reciprocal results     ``v`` or ``s = rne(r, p - 30)`` with its range flag
final stage            status, yield field and rounded accrued field of the oldest
                       entry
reservation            ``reserve_valid`` in a cycle with ``reserve_ready``. A
                       ``PRICED`` request also moves to a prepared context.
=====================  =============================================================

A request enters rate stage 1 when its yield and accrual results are in. Each
request needs the reciprocal input twice, so requests enter the rate stages at
most every second cycle. The four stages stop together in a cycle where the
solver takes the reciprocal input while stage 3 or 4 holds a request. A spread request can be
popped at most every second cycle, because the benchmark request is held in a
flop until its grant. ``reserve_valid`` is asserted only together with
``reserve_ready``. Requests are reserved in pop order.

The status is the first that applies, in the order of the arithmetic:
``TERMS_ERROR`` for the record's terms error, ``YIELD_RANGE`` for a spread sum
outside 36 bits or ``y <= 0``, ``TERMS_ERROR`` for ``a >= 2^32``, and
``YIELD_RANGE`` when ``v`` or ``s`` is 0 or at least ``2^32``. The reservation
carries a yield of zero for ``TERMS_ERROR`` and for an overflowed spread sum,
and an accrued field of zero for every status but ``PRICED``. Products that
feed a request with a status are formed all the same and then discarded.

Prepared contexts and lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has two prepared context registers, loaded in arrival order. A
``PRICED`` request goes to a lane with no prepared context, else to a lane
with one, taking lanes in turn among equals. It waits in its table entry when
every lane has two. The head context of a lane is offered in every cycle where
the lane raises ``load_ready`` for a slot that is not held, so a slot that
frees is loaded in its hand-off step.

=====================  =============================================================
context field          request value
=====================  =============================================================
``load_request``       1
``load_id``            the reserved quote entry
``load_mult``          ``v``
``load_steps``         ``N``
``load_first``         ``c + R``, formed at the output from the stored ``c``
``load_coef``          ``c``
``load_dec``           0
``load_scaled``        0
``load_tail_mult``     ``s``
``load_interest``      ``ai``
=====================  =============================================================

With two lanes and twenty-coupon requests at full load, the unit test measures
11.54 cycles a request over 500 loads, with no free slot-step left unloaded.

Held slots
~~~~~~~~~~

The dispatcher tracks the held slots of lanes 0 and 1 by the slot number that
the lane gives on ``load_slot``. Each of these lanes has a held mask and a busy
mask of four bits.

- While ``solver_hold`` is high, a slot that the lane offers is claimed when
  fewer than two slots of that lane are held. No request is loaded into a held
  slot.
- A held slot that is offered takes the lowest-numbered valid pass of its lane
  (passes 0 and 1 for lane 0, 2 and 3 for lane 1). ``pass_taken[k]`` is high in
  that cycle, and the slot is marked busy. A newly claimed slot can take a pass
  in the same cycle.
- A busy slot becomes idle when the lane offers it again, which is in the
  pass's hand-off step.
- ``solver_slots_held`` is high while ``solver_hold`` is high, two slots of each
  lane are held and none of them is busy. It is combinational from the masks and
  ``solver_hold``.
- When ``solver_hold`` is low, both masks are clear and every slot takes
  requests. A pass still running finishes, and its slot takes a request at its
  hand-off.

A pass loads with ``load_request`` 0, ``load_id`` equal to the pass number and
the tail fields zero. The dispatcher needs ``LANES`` of at least 2. A third
lane takes requests only.

Reset clears the request table, the rate stages, the prepared contexts, the
held masks and the pending benchmark request. The data registers are not reset,
because every one is written before it is read.

Pricing lane
------------

Each lane has four slots that take turns in a loop of four cycles. In every
cycle one slot is in the select stage, where the operands of its next step are
chosen and its phase, step count and ``A_j`` advance. That step then passes
through the product, the add and the saturation, and its accumulator is
written four cycles later, in the cycle where the slot is selected again. The
lane takes ``scan_en`` for its clock gates.

===================  ===  =====  ==================================================
port                 dir  width  meaning
===================  ===  =====  ==================================================
``load_ready``       out  1      from a flop
``load_slot``        out  2      the slot in the select stage
``load_valid``       in   1
``load_request``     in   1      1 for a request, 0 for a solver pass
``load_id``          in   5      quote entry for a request, pass number for a pass
``load_mult``        in   32     ``mult``
``load_steps``       in   8      ``n``
``load_first``       in   42     ``first``
``load_coef``        in   48     ``A``, signed
``load_dec``         in   40     ``dec``
``load_scaled``      in   1      scale flag
``load_tail_mult``   in   32     ``s``
``load_interest``    in   40     ``ai``
``result_valid``     out  1      from a flop
``result_request``   out  1
``result_id``        out  5
``result_value``     out  41     signed, ``clean`` for a request and ``acc`` for a
                                 pass
``result_overflow``  out  1      a step of the request or pass saturated
===================  ===  =====  ==================================================

Results go to the quote output (requests) and to the solver (passes).

Loading
~~~~~~~

``load_slot`` counts 0, 1, 2, 3 from reset and moves on every cycle.
``load_ready`` is high when the slot that it names is free, which is the case
when that slot is idle or in its hand-off step. A context offered with
``load_valid`` in such a cycle is loaded, and ``load_valid`` is ignored while
``load_ready`` is low. The load starts a clearing step in the same cycle, which
zeroes the accumulator and the overflow flag on its way round, and the first
step is selected four cycles later.

A context loaded in cycle t gives ``result_valid`` in these cycles:

================  ==================  =================================
context           steps               ``result_valid``
================  ==================  =================================
request, ``N``    ``N + 3``           t + 4(N + 3) + 1
pass, ``n``       ``n + 1``           t + 4(n + 1) + 1
================  ==================  =================================

The last step counted is the hand-off. In its select cycle, t + 4(N + 3) for a
request, the result registers take the value of the step before it and
``load_ready`` is high for the slot, so a waiting context loads in that cycle
and the slot never idles. A 20-coupon request therefore holds a slot for 92
cycles, gives ``result_valid`` 93 cycles after its load, and four such slots
together retire one step per cycle. A pass of 0 steps gives a zero result in
cycle t + 5.

Steps
~~~~~

=====================  =========  ============================  ===============
step                   operand    addend                        saturation
=====================  =========  ============================  ===============
clearing, at the load  0          0                             clears the flag
Horner, ``j = 0``      ``mult``   ``first``                     yes
Horner, ``j >= 1``     ``mult``   ``A_j`` or ``rne(A_j, 12)``   yes
discount (request)     ``s``      0                             yes
accrued (request)      2^32       ``-ai``                       no, signed
hand-off               none
=====================  =========  ============================  ===============

Every step computes ``rne(acc * operand, 32) + addend``. The accrued step
passes ``acc`` through as ``acc * 2^32``, so the product needs no bypass, and
subtracts ``ai`` as its complement plus a carry-in. ``A_1`` is loaded as
``A``, and each Horner step from ``j = 1`` on writes ``A_j - dec``. ``A`` and
the addend are signed, and ``A_j`` must stay within 48-bit two's complement,
which every context that the dispatcher and the solver form does. A sum
below zero in any step but the accrued step is not saturated and keeps its
low 40 bits, as the reference model does. A context with no steps hands off a
zero result after its clearing step. This holds for a request too, but the
dispatcher never loads a request with ``N = 0``.

Pipeline and registers
~~~~~~~~~~~~~~~~~~~~~~

=====  ==================================================================
stage  work
=====  ==================================================================
0      select: operand, addend and the slot's next state, into the
       operand register
1      ``acc * operand`` in carry-save form, 33 rows of 40 bits
2      final add and the rounding decision at 32 bits
3      rounded product plus addend
4      saturation, into the accumulator register, and into the result
       registers on a hand-off
=====  ==================================================================

A slot has no accumulator of its own. Because the loop is exactly four cycles,
the accumulator register at the end of stage 4 always holds the value of the
slot that enters stage 1 next, and the overflow flag travels with it. Stage 0
reads only the slot registers, so no slot select lies in the loop.

=======================  =====  ================================================
register                 bits   clocking
=======================  =====  ================================================
slot context             201    per slot, gated, loaded with the context
slot ``A_j``             48     per slot, gated, loaded or stepped
slot phase               2      per slot: idle, Horner, discount, accrued
slot step count          8      per slot
stage registers          426    gated by the valid of their stage
accumulator and flag     41     gated by the valid of stage 3
result registers         48     gated, written on a hand-off
=======================  =====  ================================================

Reset makes every slot idle and drops the steps in flight. The slot and result
registers read zero after reset, and the stage and accumulator registers are
not reset because a clearing step writes them before they are read.

Quote output
------------

``quote_output`` holds 16 entries. The dispatcher reserves one before it loads
a request: ``reserve_ready`` is high while an entry is free, and
``reserve_index`` names the lowest free entry, which a ``reserve_valid`` in
this cycle takes. A status other than ``PRICED`` completes the entry at once.
A ``PRICED`` entry waits for its lane result, which may change the status to
``PRICE_RANGE``. Complete entries leave in completion order through a
registered output.

=========================  ===  ===============  ==================================================
port                       dir  width            meaning
=========================  ===  ===============  ==================================================
``reserve_valid``          in   1                a reservation, taken with ``reserve_ready``
``reserve_ready``          out  1                an entry is free
``reserve_index``          out  5                the entry that a reservation takes (bit 4 is zero)
``reserve_tag``            in   12
``reserve_yield``          in   36               the yield field, as the quote gives it
``reserve_accrued``        in   32               ``min(rne(ai, 8), 2^32 - 1)``
``reserve_status``         in   2
``lane_result_valid``      in   ``[LANES-1:0]``
``lane_result_request``    in   ``[LANES-1:0]``  results of passes (0) are ignored
``lane_result_id``         in   ``[..][4:0]``    the entry, bits 3 to 0
``lane_result_value``      in   ``[..][40:0]``   ``clean``, signed 8.32
``lane_result_overflow``   in   ``[LANES-1:0]``
``quote_valid``            out  1                cleared by ``port_reset``
``quote_data``             out  128
``quote_ready``            in   1
``count_quote``            out  1                pulse in the cycle after a quote leaves
``count_quote_error``      out  1                the same, for a status other than ``PRICED``
=========================  ===  ===============  ==================================================

An entry stores the reservation's tag, status and yield as given, and its
accrued field, which is cleared for ``YIELD_RANGE`` and ``TERMS_ERROR``. The
dispatcher must send a zero yield where the quote needs one. A lane result is
rounded and checked in a stage of its own: the status becomes ``PRICE_RANGE``
when the overflow flag is set, ``clean < 0`` or ``rne(clean, 8) >= 2^32``, and
the price is ``rne(clean, 8)`` otherwise. In the next cycle the result writes
its entry. Every lane can deliver a result in the same cycle. The price field
of a quote is zero unless its status is ``PRICED``.

Completed entries join a queue of entry numbers. Entries completed at the same
edge join it in a fixed order: a reservation first, then the lane results in
lane order. The head of the queue moves into a two-entry output stage (an
output register and a skid register) whenever the skid register is empty,
which frees its entry. ``quote_ready`` reaches only the valid flops, the
enable of the output register's clock gate and the two count flops. The output
holds ``quote_valid`` and ``quote_data`` while ``quote_ready`` is low.

=================================================  ===============================
event in cycle ``t``                               ``quote_valid`` at the earliest
=================================================  ===============================
reservation with a status other than ``PRICED``    ``t + 2``
lane result                                        ``t + 3``
=================================================  ===============================

A reset clears the entries and the queue, and ``port_reset`` clears both
registers of the output stage.

Tick solver
-----------

``tick_solver`` takes benchmark ticks from the tick port, keeps up to four in a
queue, and solves one at a time by the rule of Arithmetic, Tick solving. It
reads the benchmark and terms tables at the solver priority, shares the accrual
and reciprocal units through the dispatcher, runs its passes in four held lane
slots, and writes the fourth iterate back to the benchmark entry. It takes
``LANES``, ``port_reset`` for the tick port and ``scan_en`` for its clock gates.
The ports to the dispatcher and the lanes are those of the sections above. The
others are these:

=========================  ===  =====  ==================================================
port                       dir  width  meaning
=========================  ===  =====  ==================================================
``tick_valid``             in   1      only a flop is reached from it
``tick_data``              in   96     bits 70 to 0 are used
``bench_request``          out  1      the ``solver_`` port of the benchmark table
``bench_write``            out  1
``bench_address``          out  7      the tick's benchmark
``bench_wdata``            out  64     ``{bond, y}`` of the write-back
``bench_grant``            in   1
``bench_rvalid``           in   1
``bench_rdata``            in   64     the table's ``rdata``
``terms_request``          out  1      the ``solver_`` port of the terms table
``terms_address``          out  10     the benchmark bond
``terms_grant``            in   1
``terms_rvalid``           in   1
``terms_rdata``            in   128    the table's ``rdata``
``bench_write_event``      in   1      a ring write to the benchmark table, in its granted cycle
``bench_write_index``      in   7      its entry
``count_tick_received``    out  1      the port flop, high for each tick taken
``count_tick_solved``      out  1      pulse after the write-back is granted
``count_tick_dropped``     out  1      pulse for a tick that finds the queue full
``count_tick_cancelled``   out  1      one pulse for each cancelled tick
``count_tick_failed``      out  1      one pulse for each failed tick
=========================  ===  =====  ==================================================

The solver's ids have bit 4 set: 16 for its accrual input and for
``2^34 + x``, 17 for ``2^34 + u`` and 18 for ``Q``. ``solver_hold`` is a flop
that is high while a slot of the queue holds a tick or a solve is under way.

Queue and cancellation
~~~~~~~~~~~~~~~~~~~~~~

The tick port register takes ``tick_data`` in every cycle and ``tick_valid``
while ``port_reset`` is low. In the next cycle the tick goes into the lowest
free slot of four, or is dropped when all four slots held a tick at the start
of that cycle. Order bits for each pair of slots keep the arrival order, and
the idle solve context takes the oldest slot. A slot frees as soon as its tick
is taken or cancelled, so a cancelled tick never fills the queue.

A ring write to a benchmark entry frees every slot that holds a tick for it
and cancels the solve of that benchmark, from the first cycle of the solve to
the cycle in which its write-back would be granted. A slot that is cancelled in
the cycle where it would be taken is not taken. A tick that is still in the
port register in the cycle of the write is not cancelled, and its solve reads
the new entry. Each cancelled tick is counted once, one a cycle, so a write
that cancels several gives that many consecutive pulses. A cancelled solve
goes on to the end of its iteration, so that no result of the shared units or
lanes is left outstanding, and then ends without a write or a count.

Solve sequence
~~~~~~~~~~~~~~

=====================  ===================================================================
step                   action
=====================  ===================================================================
benchmark read         ``y = clamp(y0)`` and the bond
terms read             ``d`` in the bond's day count, and the checks of ``d``, ``N = 0``
                       and ``N > 64``
accrual                ``c``, ``w`` and ``ai``, ``pt = pc * 2^8 + ai``, and the check of
                       ``a``
pass contexts          ``first`` and ``A`` of passes 2 and 3, four products
rate                   ``x``, then ``u``, each sent as ``2^34 + x`` or ``2^34 + u`` to
                       the reciprocal unit
factors                ``v`` and ``s = rne(r, p - 30)``, each checked for 0 and 2^32
passes                 offered when ``v`` is in and ``solver_slots_held`` is high,
                       while ``v^2``, ``v^m`` and ``s * w`` are formed
join                   ``S`` and ``D`` once every pass result is in
update                 ``P``, ``t1``, ``t2``, ``H``, ``Q``, ``recip(Q)``, ``delta`` and
                       ``y``
write-back             ``{bond, y}`` after the fourth iteration
=====================  ===================================================================

The steps from rate to update repeat for each of the four iterations.

=========  =========  ==============================  =================  =======  =====
pass       steps      ``first``                       ``A``              ``dec``  scale
=========  =========  ==============================  =================  =======  =====
0, lane 0  ``m``      ``c + R0``                      ``c``              0        0
1, lane 0  ``N - m``  ``c + R``                       ``c``              0        0
2, lane 1  ``n2``     ``rne(n2 * (c + R), 12)`` for   ``(n2 - 1) * c``   ``c``    1
                      ``N <= 3``, else
                      ``rne(n2 * c, 12)``
3, lane 1  ``n3``     ``rne((N - 1) * (c + R), 12)``  ``(N - 2) * c``    ``c``    1
=========  =========  ==============================  =================  =======  =====

Every pass has ``mult = v``. The redemption term of the derivative lies in
pass 2 for ``N = 3`` as well as for ``N = 2``, because pass 3 has no steps
then. The reference model does the same. A pass of no steps is not offered and
reads zero.

A tick fails, with one ``count_tick_failed`` pulse and no write, when a check
of the terms or of ``a`` fails, a factor is 0 or at least 2^32, a pass or a
join saturates, ``Q`` is zero, or the fourth update was limited (``delta`` or
the sum saturated, or the clamp changed it). A check before the iterations
ends the solve at once, ``Q = 0`` ends it before its reciprocal is asked for,
and any other failure at the end of its iteration.

Multiplier
~~~~~~~~~~

``solver_multiplier`` forms every product of the solver, one a cycle, with a
latency of four cycles. It takes a 54-bit and a 37-bit operand, because ``H``
has 53 bits and ``r`` has 37, and gives ``rne`` of the product at a shift that
comes with the operands (a shift of 0 is exact), with a flag for a result of
more than 54 bits.

=====  ==================================================================
stage  work
=====  ==================================================================
1      operand register, loaded from the solver's operand select
2      19 radix-4 Booth rows, a row of their +1 bits and a constant row
       for their signs, reduced to two rows in carry-save form
3      final add of 91 bits
4      rounding at the shift, into the result register
=====  ==================================================================

``delta`` is formed from ``|P - pt| * f`` and ``r``, and its sign is applied
after the rounding, because ties to even round alike either side of zero.

Timing and registers
~~~~~~~~~~~~~~~~~~~~

A solve takes about ``280 + 8 * N`` cycles, because the passes of each of the
four iterations take about two cycles for each coupon period. The unit test
measures these cycles from the tick port to the granted write-back, with the
real units of ``rtl/`` and an idle engine:

=========  ======
``N``      cycles
=========  ======
1          285
8          341
16         405
32         533
64         789
=========  ======

=========================  =====  ====================================================
registers                  bits   clocking
=========================  =====  ====================================================
tick port                  72     the valid a flop, the data loaded in every cycle
queue slots                284    per slot, gated, loaded with a tick
queue state                10     valids and pair order bits
context and entry          303    gated, loaded at the take, the reads and the
                                  accrual, and the rate at each update
pass contexts              252    gated, loaded in the setup and by the setup products
iteration values           582    gated, one clock gate for each value
reciprocal request         61     gated, loaded with each request
multiplier                 457    gated by the valid of each stage
sequence and counts        41     state, iteration, flags, requests, pass valids and
                                  count pulses
=========================  =====  ====================================================

A reset empties the queue and drops the solve and any tick in flight without a
count. The data registers read zero after reset.

Control registers and ring node
-------------------------------

``ring_node`` runs on ``ring_clk`` and forwards every ring word six cycles
after it arrived, changing only the words that Interface, Register ring names.
It holds one table command in registers and passes it to ``clk`` with a toggle
through a ``synchronizer``. ``control_registers`` sees the toggle change,
performs the access on the tables at the control priority, captures the
response, and toggles an acknowledge back. Command and response registers are
stable while their toggle is pending. The node takes ``logic_reset`` as
``reset`` and ``port_reset`` of the ring synchronizer, and the main
synchronizer's ``early_reset``.

=======================  ===  =====  ===================================================
``ring_node`` port       dir  width  meaning
=======================  ===  =====  ===================================================
``ring_clk``             in   1
``reset``                in   1      ring logic reset
``port_reset``           in   1      ring port reset
``scan_en``              in   1
``main_early_reset``     in   1      the main ``early_reset``, asynchronous here
``ring_in_valid``        in   1
``ring_in_data``         in   32
``ring_out_valid``       out  1      from a flop, low in ``port_reset``
``ring_out_data``        out  32     from a flop, zero after a cycle with no word
``command_toggle``       out  1      changes with every accepted table command
``command_code``         out  3      the command, 1 to 5
``command_address``      out  10     the header's address field
``command_data``         out  128    the four words behind the header, the first in [31:0]
``acknowledge_toggle``   in   1      from the control registers
``response_data``        in   128    from the control registers
=======================  ===  =====  ===================================================

============================  ===  =====  ==============================================
``control_registers`` port    dir  width  meaning
============================  ===  =====  ==============================================
``ring_early_reset``          in   1      the ring ``early_reset``, asynchronous here
``command_*``                 in          from the ring node
``acknowledge_toggle``        out  1      from a flop
``response_data``             out  128    from a flop
``terms_*``                               the ``control_`` port of the terms table
``bench_*``                               the ``control_`` port of the benchmark table
``count_*``                   in   1      the eight event pulses of Status counters
``bench_write_event``         out  1      a ring write to the benchmark table, in its
                                          granted cycle
``bench_write_index``         out  7      its entry
============================  ===  =====  ==============================================

Only a terms write uses all of ``command_data``, and a benchmark write its low
64 bits. The address and write data go to the tables straight from the ring
node's registers, which hold them until the acknowledge is back.

Frames at the node
~~~~~~~~~~~~~~~~~~

Every word passes the port register (stage 1), stages 2 to 5 and the output
register. The node frames the words in stage 1: a valid word is a header when
it follows an idle cycle or the last payload word of a frame, and its command
gives the payload length. A header is decided in stage 5, where the last word
of the longest payload has just reached stage 1. The frame is complete when
the words behind the header in stages 4 to 1 are valid for its length. A
complete frame with a hop count that is not zero leaves with the count
decremented, and the node that takes it from 1 to 0 executes it. Any other
frame leaves unchanged.

=============================  ========  ======================================
executed frame                 status    payload
=============================  ========  ======================================
table command, accepted        1         unchanged
table command, one pending     2         unchanged
table command, main reset      3         unchanged
fetch                          8 to 11   response words 0 to 3 when done, else zero
ring counter                   1         the refused count
command 0, 8 to 15             as sent   unchanged
=============================  ========  ======================================

Execution needs ``port_reset`` low. Because words carry no frame marker, the
node frames every valid word after its ring reset anew, and the rest of a frame
that a ring reset cut is read as headers.

Handshake timing
~~~~~~~~~~~~~~~~

Counted in edges of ``ring_clk`` from the edge that accepts a command:

=====  ============================================================================
edge   event
=====  ============================================================================
0      ``command_toggle`` changes and the node's state reads pending
0-1    the control registers see the toggle after two ``clk`` flops, take the table
       in the next cycle, and toggle the acknowledge with the response, at most
       7 ``clk`` cycles (6.8 ns) after the toggle
2      the acknowledge has passed the node's two flops
3      the state reads done
=====  ============================================================================

A header decided 4 or more cycles after an accepted one is therefore never
refused as busy, and since every header is decided 5 cycles after it arrives,
the same spacing holds between arrivals. The unit test measures:

=============================================  =======================
stream to one node                             refused
=============================================  =======================
one-word commands in every cycle               three of four
one-word commands every 2 or 3 cycles          every second
one-word commands every 4 cycles or more       none
terms writes back to back (every 5 cycles)     none
benchmark writes back to back (every 3)        every second
benchmark writes every 4 cycles or more        none
=============================================  =======================

This meets the spacing of Interface, Register ring with a cycle to spare.

Resets
~~~~~~

- A ring reset clears the node, its refused count and the command toggle. The
  toggle clears two ring cycles after the ring ``early_reset`` rises, and the
  control registers see that reset after two ``clk`` flops, so they follow the
  toggle without executing long before it changes. A command that they took
  before they saw the reset completes.
- In a main reset the control registers clear the counters and the
  acknowledge toggle and follow the command toggle. The ring node sees the
  main ``early_reset`` after two ring flops. It then marks a pending command
  aborted, refuses table commands with status 3, and follows the acknowledge
  without looking for an edge. The 48 ``clk`` cycles of ``rst_n`` give the
  node at least three cycles of the seen reset, in which the cleared
  acknowledge arrives.
- The response register has no reset, so that a fetch after a main reset
  still returns the response of a command that completed before it. The node
  reads it only while its state is done.
- An acknowledge that arrives for no pending command is ignored.

Counters and assertions
~~~~~~~~~~~~~~~~~~~~~~~

The control registers count the event pulses into counters 0 to 7 and their
own granted benchmark writes into counter 8. ``bench_write_event`` is the
grant of that write, combinational in the same cycle, so that the solver can
drop a write-back request that the ring write beats to the table.

============================  ============================================================
assertion                     holds
============================  ============================================================
``u_ring.held_command``       the command registers are stable while the state is pending
``u_control.held_command``    the command is stable while the main side executes it
``u_control.held_response``   the response changes only with the acknowledge toggle
============================  ============================================================
