ironwood-lpm interface
======================

ironwood-lpm takes a stream of 64-bit request beats from the parser on its west edge and returns one
96-bit result for every lookup and for every configuration response word on its east edge. Lookups
and configuration operations travel through one in-order pipeline, so results leave in exactly the
order in which their requests were accepted. This document gives everything that can be seen at the
ports and in the status word. Bit 0 is the least significant bit of every field.

Ports
-----

All signals are synchronous to the rising edge of ``clk`` except ``rst_n``.

================  =====  =====  =================================================================
port              dir    width  function
================  =====  =====  =================================================================
``clk``           in     1      core clock, 941 ps
``rst_n``         in     1      reset, asynchronous, active low
``req_valid``     in     1      a request beat is offered
``req_ready``     out    1      the engine accepts a beat at this edge
``req_type``      in     2      beat type (table below)
``req_data``      in     64     beat contents
``res_valid``     out    1      a result is presented, for exactly one cycle
``res_data``      out    96     result contents
``res_credit``    in     1      one result buffer entry has been freed by the action stage
``scan_en``       in     1      scan shift enable, 0 in functional operation
``scan_in``       in     8      scan chain inputs
``scan_out``      out    8      scan chain outputs
================  =====  =====  =================================================================

Request stream
--------------

A beat is transferred at a rising edge where ``req_valid`` and ``req_ready`` are both 1. The parser
must hold the beat and its type stable while ``req_valid`` is 1 and ``req_ready`` is 0. The parser
may also drop ``req_valid`` before the beat is transferred.
``req_ready`` is a register masked by the synchronised reset, and it does not depend on ``req_valid``.

========  ====================  ===============================================================
type      name                  contents of ``req_data``
========  ====================  ===============================================================
0         lookup                [31:0] destination address, [43:32] VRF, [59:44] tag,
                                [63:60] ignored
1         configuration header  see below
2         configuration data    one 64-bit data word of the open write
3         reserved              dropped, with an error response
========  ====================  ===============================================================

A configuration packet is one header beat followed, for a write, by exactly the number of data beats
that its table needs. The beats of one packet are contiguous in the stream, but they need not be in
consecutive cycles.

Configuration header
~~~~~~~~~~~~~~~~~~~~

=========  ========  ===================================================================
bits       field     values
=========  ========  ===================================================================
[3:0]      opcode    0 write, 1 read, 2 status read, others invalid
[7:4]      table     0 main, 1 overflow, 2 next hop, 3 default route, others invalid
[10:8]     group     0 to 5, for the main and overflow tables; ignored otherwise
[15:11]    ignored
[23:16]    row       0 to 255; 0 to 63 for the overflow table; ignored for the default route
[39:24]    tag       returned in every result of the packet
[63:40]    ignored
=========  ========  ===================================================================

A status read ignores the table, group and row fields and is never invalid. A write or read header
is invalid when its table is invalid, when the group is 6 or 7 for the main or overflow table, or when
the row is above 63 for the overflow table.

================  ==========  ===============  =============================
table             data beats  read results     row width
================  ==========  ===============  =============================
main              2           2                128 bits
overflow          4           4                256 bits
next hop          1           1                64 bits
default route     1           1                64 bits (19 used)
================  ==========  ===============  =============================

Data beat *k* of a write carries bits [64k+63:64k] of the row. A read returns the same words, word
0 first.

Result stream
-------------

A result is transferred in every cycle in which ``res_valid`` is 1. The action stage holds up to
``RESULT_CREDITS`` = 16 results. The engine starts with 16 credits after reset, spends one on every
result, and gains one for every cycle in which ``res_credit`` is 1. It never presents a result
without a credit. A result that waits for a credit sampled at edge *c* is presented with
``res_valid`` = 1 at edge *c* + 3. Credits returned while the engine is in reset are ignored. The
credit count saturates at 16, so a credit returned beyond that is lost; the action stage must never
return more credits than results it has received.

=========  ============  ==========================================================================
bits       field         meaning
=========  ============  ==========================================================================
[15:0]     tag           the lookup's or the packet's tag; 0 for an error on a beat without a tag
[18:16]    kind          0 lookup, 1 write acknowledge, 2 read data, 3 status, 4 error
[19]       hit           lookup only: a route matched
[25:20]    length        lookup only: matched prefix length, 0 to 32; 0 on a miss
[26]       parity error  lookup only: an entry or row read by this lookup had bad parity
[28:27]    word          read data only: index of this 64-bit word within the row
[31:29]    reserved      0
[95:32]    data          lookup: next-hop record on a hit, 0 on a miss; read data: the word;
                         status: the status word; error: the error code; write acknowledge: 0
=========  ============  ==========================================================================

Every field that the kind does not use is 0.

======  ==========================================================================================
code    error
======  ==========================================================================================
1       invalid header: one error result with the header's tag; the packet is discarded, so for a
        write opcode every data beat up to the next lookup or header is dropped with no result,
        while a header with an invalid opcode opens no packet and data beats after it are stray
2       write aborted: a lookup or header arrived before the last data beat of an open write;
        one error result with the write's tag, then the new beat is handled normally
3       data beat with no open write: one error result with tag 0
4       reserved beat type 3: one error result with tag 0; an open write stays open
======  ==========================================================================================

An aborted or invalid write changes no table.

Tables and entries
------------------

Routes are held in six groups by prefix length. Each group has a main table of 256 rows and an
overflow table of 64 rows. The next-hop table holds 256 records of 64 bits, which the engine
returns without looking into them.

=====  ===========  ====================  ===============================
group  lengths      base length *B*       hash input bits (12 + *B*)
=====  ===========  ====================  ===============================
0      /8 to /15    8                     20
1      /16 to /19   16                    28
2      /20 to /23   20                    32
3      /24          24                    36
4      /25 to /31   25                    37
5      /32          32                    44
=====  ===========  ====================  ===============================

Bucket index
~~~~~~~~~~~~

A route of group *g* lives in bucket *h* of that group, computed from its VRF and the first *B*
bits of its prefix. The value ``{vrf[11:0], address[31:32-B]}`` (12 + *B* bits, VRF on top) is
zero-extended to the next multiple of 8 bits, and its bytes are XORed together to give *h*.

For example, in group 3 the route 10.1.2.0/24 in VRF 0x005 hashes
``0x0050A0102`` (36 bits, extended to 40), whose bytes give 0x00 ^ 0x05 ^ 0x0A ^ 0x01 ^ 0x02 = 0x0C.

A lookup computes the bucket of every group from its own address and VRF, reads main row *h* of
every group, and, where that row's overflow pointer is valid, the overflow row that it names.

Entry
~~~~~

======== ===========  ==============================================================
bits     field        meaning
======== ===========  ==============================================================
[31:0]   prefix       network address; bits beyond the length are not compared
[43:32]  VRF
[48:44]  length - 1   0 to 31 for /1 to /32
[56:49]  next hop     index into the next-hop table
[57]     valid
[58]     parity       makes the XOR of all 59 bits 0 (even parity)
======== ===========  ==============================================================

An entry matches a lookup when it is valid, its parity is good, its VRF equals the lookup's VRF, and
the first *length* bits of its prefix equal those of the address. Entries must be placed in the
group that their length belongs to. The engine compares an entry under its own length wherever it
sits, but selects between groups by group number.

Main row
~~~~~~~~

==========  =================  ===============================================================
bits        field              meaning
==========  =================  ===============================================================
[58:0]      entry 0
[117:59]    entry 1
[123:118]   overflow pointer   overflow row of this bucket
[124]       overflow valid     the overflow row belongs to this bucket
[125]       row parity         makes the XOR of bits [125:118] 0
[127:126]   reserved           written as 0, read back as written
==========  =================  ===============================================================

Overflow row
~~~~~~~~~~~~

Entry *k* occupies bits [59k+58:59k] for *k* below ``OVERFLOW_ENTRIES``, which is 4 in this
design. The remaining high bits are stored and read back but never compared. Software keeps the
entries of a row sorted by decreasing length, valid entries first.

Default route
~~~~~~~~~~~~~

=========  ============  ==================================================================
bits       field         meaning
=========  ============  ==================================================================
[0]        valid
[7:1]      prefix        address bits [31:25]
[10:8]     length        0 to 7; length 0 matches every address
[18:11]    next hop      index into the next-hop table
[63:19]    ignored       read back as 0
=========  ============  ==================================================================

The default route matches any VRF when it is valid and the first *length* bits of its prefix equal
those of the address. It has no parity.

Lookup result
-------------

The result of a lookup is decided as follows.

1. In each group, every entry of the main row and, where the main row's overflow valid bit is set and
   its row parity is good, every entry of the overflow row is checked. The longest matching entry is
   the group's candidate. Between entries of equal length, entry 0 of the main row comes first, then
   entry 1, then the overflow entries in order.
2. The candidate of the highest-numbered group that has one is the answer: hit 1, its length, and the
   next-hop record at its index.
3. With no candidate, a valid default route that matches gives hit 1, its length (0 to 7) and the
   record at its index.
4. Otherwise the result is a miss: hit 0, length 0, data 0.

The parity error bit is set when any entry checked in step 1 has bad parity, or when a main row's
row parity is bad. The overflow row is not checked, and cannot cause a parity error, when the main
row's overflow valid bit is clear or its row parity is bad. An entry with bad parity is never a
candidate, whether or not its valid bit is set.

Status word
-----------

A status read returns one result of kind 3.

========  ================  =========================================================================
bits      field             meaning
========  ================  =========================================================================
[31:0]    lookups           lookups completed since reset, wrapping
[47:32]   parity errors     lookups completed with the parity error bit set, wrapping
[48]      init done         always 1 in a status result
[49]      reserved          0
[63:50]   reserved          0
========  ================  =========================================================================

The counts include exactly the lookups accepted before the status read's header, and none accepted
after it.

Reset and initialisation
------------------------

``rst_n`` is synchronised to ``clk`` by two registers, so a reset takes effect two edges after
``rst_n`` is sampled low and ends two edges after it is sampled high. It must be held low for at
least four cycles. ``req_ready`` is 0 from the edge at which the reset takes effect, and
``res_valid`` from the edge after it. A result presented at that edge belongs to the traffic before
the reset. During reset credits are ignored, and every beat and result in flight is discarded,
including a beat transferred at either of the two edges before the reset takes effect. When reset
ends the engine writes 0 to every row of every table in 256 cycles, and ``req_ready`` is 1 first at
the 259th edge after the edge that samples ``rst_n`` high. A zero row is empty and has good parity.
The default route is invalid, both counters are 0 and the credit count is 16 after reset.
``res_data`` is undefined until the first result is presented.

The parser and the action stage must be reset by the same ``rst_n``: the action stage's result buffer
and credit state must be emptied, or credits for results that the engine sent before its reset would
raise the count above the buffer's depth.

Latency and throughput
----------------------

The engine accepts one beat in every cycle while its request FIFO of eight beats has room. Outside
reset and initialisation, ``req_ready`` is 1 at an edge when the FIFO held fewer than eight beats
after the edge before. The engine issues one operation into the pipeline in every cycle. A lookup
accepted at edge *k* has its result presented with ``res_valid`` = 1 at edge *k* + 9 when the
pipeline, the result FIFO and the credits let it through at once. A write packet issues one operation
at its last data beat. A read of a main row issues two operations and a read of an overflow row four,
in consecutive cycles. An invalid packet, an aborted write and a stray beat each issue one operation
for the error result. A beat that aborts a write spends one cycle on the error operation before it is
decoded itself.

The engine issues an operation only when its result FIFO of 16 entries has room for all the results
in flight, so no result is ever dropped. When credits run out, results wait in the FIFO, the FIFO
stops issue, the request FIFO fills and ``req_ready`` falls. Nothing is reordered or lost.

Ordering and shared resources
-----------------------------

Every operation reads or writes a table at a fixed pipeline stage, in issue order. The outcomes where
requests meet on one row or resource follow from that.

=======================================  ============================================================
case                                     outcome
=======================================  ============================================================
lookup, then write to a row it reads     the lookup sees the old row
write, then lookup of that row           the lookup sees the new row, from the next cycle on
two writes to one row                    the second write's data remains
write, then read of that row             the read returns the written data
read, then write of that row             the read returns the old data
status read among lookups                counts exactly the lookups ahead of it
parity error lookup, then status read    the count includes that lookup
configuration under backpressure         held in order behind the results ahead of it
several results in flight                presented in request order
=======================================  ============================================================

A lookup always sees each row either wholly before or wholly after a write. A bucket that needs both a
main row and an overflow row changed is updated by two packets, and a lookup between them sees the
first change alone. Software keeps every intermediate state correct by writing the new overflow row
to a free row first, then the main row that points to it. It removes an overflow row by first
writing the main row without it.

Scan
----

``scan_en`` must be 0 in functional operation. While it is 1 the chip enable of every table is held
inactive, so shifting never changes a table row, and the registers shift through eight chains from
``scan_in`` to ``scan_out``. Any operation in the pipeline while ``scan_en`` is 1 gives an undefined
result and may leave its write undone, so the engine must be reset after a scan test before it is used
again. The tables keep their contents across the shift, but reset clears them.
