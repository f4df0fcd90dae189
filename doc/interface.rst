Interface
=========

The pricing engine is one flat hard macro, ``pricing_engine``. Requests come in
on the west edge and quotes leave on the east edge, both on the main clock
``clk``. Benchmark ticks come in on the west edge. The register ring, on its own
clock ``ring_clk``, and the scan ports are on the south edge.

Ports
-----

==================  ====  =====  =====  ========  ==================================
port                dir   width  edge   clock     use
==================  ====  =====  =====  ========  ==================================
``clk``             in    1      west             main clock, 970 ps
``rst_n``           in    1      west             main reset, active low, asynchronous
``req_valid``       in    1      west   clk       request valid
``req_data``        in    128    west   clk       request record
``req_ready``       out   1      west   clk       request ready, driven from a flop
``tick_valid``      in    1      west   clk       tick valid, no back-pressure
``tick_data``       in    96     west   clk       tick record
``quote_valid``     out   1      east   clk       quote valid
``quote_data``      out   128    east   clk       quote record
``quote_ready``     in    1      east   clk       quote ready
``ring_clk``        in    1      south            ring clock, 10 ns
``ring_rst_n``      in    1      south            ring reset, active low, asynchronous
``ring_in_valid``   in    1      south  ring_clk  ring word valid
``ring_in_data``    in    32     south  ring_clk  ring word
``ring_out_valid``  out   1      south  ring_clk  ring word valid
``ring_out_data``   out   32     south  ring_clk  ring word
``scan_en``         in    1      south            scan enable, 0 in functional mode
``scan_in``         in    16     south            scan chain inputs
``scan_out``        out   16     south            scan chain outputs
==================  ====  =====  =====  ========  ==================================

A transfer on the request or quote port takes place in a cycle where valid and
ready are both high at the rising edge of ``clk``. ``req_valid`` may fall, and
``req_data`` change, before a transfer. Once ``quote_valid`` is high, it stays
high and ``quote_data`` holds until the quote is transferred, unless a main
reset closes the port. While ``quote_valid`` is low, ``quote_data`` carries
no quote and can change in any cycle. A tick is taken in every cycle where
``tick_valid`` is high, at most one in 1,024 cycles. In the RTL the scan outputs
are tied low and the scan inputs are unused until the flow stitches the chains.

Request record
--------------

==========  =======  ================================================
bits        field    meaning
==========  =======  ================================================
[11:0]      tag      returned in the quote
[12]        kind     0 quote by yield, 1 quote by spread to the benchmark
[48:13]     rate     yield or spread, 36-bit signed, 2^-32
[58:49]     bond     index into the terms table
[74:59]     settle   settlement day number, actual days
[90:75]     settle3  settlement day number, 30/360 days
[127:91]             ignored
==========  =======  ================================================

Terms entry
-----------

Each of the 1,024 terms entries is 128 bits, written and read by the ring.

==========  ============  ====================================================
bits        field         meaning
==========  ============  ====================================================
[23:0]      coupon        annual coupon per 100 par, 2^-16
[25:24]     frequency     0 annual, 1 semiannual, 2 quarterly, 3 monthly
[26]        day count     0 actual, 1 30/360
[34:27]     periods       remaining coupon periods ``N``, 1 to 255
[50:35]     previous      previous coupon day number, actual days
[66:51]     previous3     previous coupon day number, 30/360 days
[75:67]     length        period length in days of the bond's day count
[103:76]    reciprocal    ``round(2^32 / length)``, whose top four bits are zero
[110:104]   benchmark     benchmark index of the bond
[127:111]                 reserved, written as zero
==========  ============  ====================================================

The host must give a period length of at least 17 days, so that the reciprocal
fits in 28 bits. The engine does not check the reciprocal against the length.

Benchmark entry
---------------

Each of the 128 benchmark entries is 64 bits: the benchmark yield in [35:0]
(36-bit signed, 2^-32), the benchmark bond's terms index in [45:36], and
reserved zero bits in [63:46].

Queued record
-------------

Intake forms this record from the request and the terms and queues it in the
request store.

==========  ============  =========================================================
bits        field         source
==========  ============  =========================================================
[11:0]      tag           request
[12]        kind          request
[48:13]     rate          request
[55:49]     benchmark     terms
[79:56]     coupon        terms
[81:80]     frequency     terms
[89:82]     periods       terms
[98:90]     difference    settlement day less previous coupon day, low 9 bits
[126:99]    reciprocal    terms
[127]       terms error   the difference is negative or not below the length, or ``N = 0``
==========  ============  =========================================================

The difference is formed at full width (17-bit signed) from the day numbers of
the bond's day count, before the check. An elaboration assertion checks that
the record fits in 128 bits.

Tick record
-----------

==========  =========  ================================================
bits        field      meaning
==========  =========  ================================================
[6:0]       benchmark  benchmark index
[38:7]      price      clean target price, 8.24 per 100 par
[54:39]     settle     settlement day number, actual days
[70:55]     settle3    settlement day number, 30/360 days
[95:71]                ignored
==========  =========  ================================================

Quote record
------------

==========  ========  ===========================================================
bits        field     meaning
==========  ========  ===========================================================
[11:0]      tag       the request's tag
[13:12]     status    0 ``PRICED``, 1 ``PRICE_RANGE``, 2 ``YIELD_RANGE``, 3 ``TERMS_ERROR``
[45:14]     price     clean price, 8.24 per 100 par, zero unless ``PRICED``
[77:46]     accrued   accrued interest, 8.24 per 100 par
[113:78]    yield     the yield that priced the request, 36-bit signed, 2^-32
[127:114]             zero
==========  ========  ===========================================================

The arithmetic chapter gives each field and status. Every request that enters
leaves as exactly one quote. Quotes leave in completion order, not in request
order, so a host matches them by tag.

Throughput
----------

A request of ``N`` coupons holds a lane slot for ``N + 3`` steps of four cycles.
Each lane has four slots, so two lanes retire a twenty-coupon request every
11.5 cycles while no tick is being solved. With ``quote_ready`` high, a stream
of such requests is quoted at one per 12 cycles or better.

Register ring
-------------

The ring carries 32-bit words with a valid bit. Every word that enters a node
leaves it six ``ring_clk`` cycles later, changed only as below. A frame is a
header and its payload words in consecutive cycles.

=========  =========  ==================================================
bits       field      meaning
=========  =========  ==================================================
[3:0]      command    see the command table
[7:4]      status     written by the executing node
[15:8]     hops       decremented by each node while not zero
[25:16]    address    bond, benchmark or counter index; a benchmark command uses
                      its low seven bits
[31:26]               reserved
=========  =========  ==================================================

A node decrements a non-zero hop count. The node that takes it from 1 to 0
executes the frame. A header that arrives with hops 0 passes unchanged, and so
does a frame that is shorter than its command needs. A host sends a frame with
status 0 and hops set to the position of the target node on the ring (1 for the
first).

=======  ===============  =======  ===================================================
command  name             payload  action
=======  ===============  =======  ===================================================
0        none             0        nothing
1        terms write      4        write the 128-bit payload to the terms entry
2        terms read       0        read the terms entry into the response
3        benchmark write  2        write the 64-bit payload to the benchmark entry
4        benchmark read   0        read the benchmark entry into the response
5        counter read     0        read a status counter into response word 0
6        fetch            4        replace the payload with the response of the last command
7        ring counter     1        replace the payload with the refused-command count
8 to 15  reserved         0        nothing
=======  ===============  =======  ===================================================

Commands 1 to 5 are executed in the main domain. The node holds one such
command at a time. It sets the status of the header:

======  ===============  =========================================================
status  name             meaning
======  ===============  =========================================================
1       accepted         the command was taken
2       refused busy     the previous command is still pending, nothing done
3       refused reset    the main domain is in reset, nothing done
======  ===============  =========================================================

Fetch and ring counter are executed by the node itself and are never refused.
Fetch returns in its status field the state of the last accepted command:

======  =========  ================================================================
status  name       meaning
======  =========  ================================================================
8       none       no command has been accepted since the ring reset
9       pending    the command has not completed
10      done       the command completed, and the payload holds its response
11      aborted    a main reset began while it was pending: it may not have been
                   executed, and the host must send it again
======  =========  ================================================================

Payloads, written and returned, are least significant word first, and the
response words that a read does not fill are zero. A write counts as executed
only when fetch reads done. The payload of a fetch is zero unless it reads
done. The response of a write is zero.

The node decides on a frame four ``ring_clk`` cycles after its header arrives,
when even the longest payload is in. While the main domain is out of reset, an
accepted command completes within four more cycles, so within 8 ``ring_clk``
cycles after its header arrived. A counter read returns the counter's value at
a point between the decision and the completion. A header that arrives at least 5
cycles after the last word of the previous accepted command at that node is
never refused as busy. A terms write every 10 cycles, or a benchmark
write every 8, is never refused.

Status counters
---------------

The counters are 32 bits wide and wrap. Counter read takes the index from the
address field. The main reset clears counters 0 to 9, and the ring reset clears
the refused-command count.

=====  ==============================================================
index  counts
=====  ==============================================================
0      requests accepted at the request port
1      quotes sent
2      quotes sent with a status other than ``PRICED`` (900 ps grade
       from release 1.3, compact derivative and low-power revision:
       ``PRICE_RANGE`` or ``YIELD_RANGE``)
3      ticks received
4      ticks solved and written
5      ticks dropped because the tick queue was full
6      ticks cancelled by a ring write to their benchmark
7      ticks failed (out of range, saturated or clamped)
8      ring writes to the benchmark table
9      quotes sent with status ``TERMS_ERROR`` (release 1.1)
=====  ==============================================================

Counters 1, 2 and 9 count a quote in the same cycle, once for each transfer
(``quote_valid`` and ``quote_ready`` high). Indices 10 and up read zero.

Counter 9 is a change of release 1.1. In release 1.0 it does not exist, and
index 9 reads zero. In release 1.1, counter 2 counts every quote that counter 9
counts, so the quotes sent as ``PRICED`` are counter 1 less counter 2.

Counter 2 of the 900 ps grade is a change of release 1.3, and the compact
derivative and the low-power revision have it too. It counts only the quotes
sent with status ``PRICE_RANGE`` or ``YIELD_RANGE``, and a quote with status
``TERMS_ERROR`` is counted in counter 9 alone. The quotes sent as ``PRICED``
are then counter 1 less counters 2 and 9. Releases 1.0 and 1.1 of the 970 ps
grade keep release 1.1's counter 2.

Order on shared resources
-------------------------

- Ring write against an intake read of the same terms entry: the table serves
  one access a cycle, and the ring's access goes first in a cycle where both
  ask. A request gets the new terms when its terms read is in a later cycle than
  the write, and the old terms otherwise. The terms are read once per request.
- Ring write against a tick of the same benchmark: a ring write to a benchmark
  entry cancels every tick for that benchmark that is queued or being solved,
  and each is counted once as cancelled. A cancelled tick writes nothing, so the
  ring's value stays.
- Tick write against spread requests: a spread request uses the benchmark yield
  read when its context is prepared. A tick's yield is seen by contexts prepared
  after its write. Which requests those are depends on timing, and the order is
  otherwise free.
- Ticks against each other: ticks are solved one at a time in arrival order,
  each seeded with the yield in the table when its solve starts. A tick that
  finds the four-entry queue full is dropped and counted.
- Quotes: in completion order. Two quotes never carry the same request.
- Refused ring commands: refused commands change nothing, and each is counted
  once.
- Ring read against a table write by a tick in the same cycle: the ring goes
  first.

Resets
------

Each reset is synchronized in its own domain by plain flops and then acts
synchronously. The tables keep their contents through either reset. While its
domain is in reset a port takes nothing: ``req_ready`` and ``quote_valid`` are
low, ticks are ignored, and ring words are neither executed nor forwarded
(``ring_out_valid`` is low).

======================================================  ======================
event                                                   ``clk`` edges
======================================================  ======================
``rst_n`` falls to ``req_ready``, ``quote_valid`` low    at most 3
``rst_n`` falls to the logic in reset                    at most 4
``rst_n`` rises to the logic out of reset                at most 4
``rst_n`` rises to ``req_ready`` high                    at most 5
``rst_n`` rises to the first edge that takes a tick      5
======================================================  ======================

A tick at edges 1 to 4 after ``rst_n`` rises is ignored. ``req_ready`` is high
after the 5th edge, so a request transfers at the 6th at the earliest. The ring
ports follow the same pattern on ``ring_clk``, and the ring input takes its
first word at the 5th edge after ``ring_rst_n`` rises. Ports therefore close a
cycle before their logic enters reset and open a cycle after it leaves.

``rst_n`` must stay low for at least 48 ``clk`` cycles (about 47 ns), which
lets the ring side see the main reset. ``ring_rst_n`` must stay low for at least
4 ``ring_clk`` cycles. Both may be low at once, in any order.

A main reset alone discards every request, tick and quote inside the engine,
and clears the counters. The ring keeps forwarding. Table commands that the node
decides while it sees the main reset are refused (status 3), and a pending
command reads aborted.

A ring reset alone clears the ring node and its refused count. The main domain
goes on pricing and solving. A command that the main domain has already taken
may still complete, but no command is ever executed that the ring did not
accept, and the fetch status reads none after the ring reset.

Scan
----

In scan shift (``scan_en`` high) both clocks run at 10 ns, and every flop is in
one of 16 chains from ``scan_in[i]`` to ``scan_out[i]``, whose lengths differ by
at most one. The chains invert at each ASAP7 scan flop, whose scan output is
``QN``. ``scan_en`` must be low in functional mode.
