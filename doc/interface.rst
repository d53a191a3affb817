=========================================
Ashuelot-APE Interface Specification
=========================================

1 Function
==========

Ashuelot-APE scores one INT8 query of 64 dimensions against the keys of its
context, 512 keys (one segment) at a time, and passes on only the keys whose
score can matter to the softmax. A first pass estimates every key's score from
the signed high nibbles of the query and of the key. A key survives when its
estimate plus a programmed threshold reaches the running maximum of the query.
A second pass reads each survivor's full INT8 row over AXI4, computes its exact
score and sends key index and score on the survivor stream.

Everything in this document is observable at the ports of the top module
``ape``, except the rules for the internal memories in section 10.1, which are
given because they decide the outcome where a fill, a scan, an R beat and a
refine read could meet. Internal pipelining is described in the Ashuelot-APE
Design Specification.

2 Clocks and Reset
==================

2.1 Clocks
----------

The clocks are listed in the next table.

====================  =========  ==================================================
Port                  Period     Use
====================  =========  ==================================================
``clk``               0.938 ns   every functional register and all 12 macros
``scan_clk``          10 ns      scan shift only, selected when ``test_mode`` = 1
====================  =========  ==================================================

Every port of the four data interfaces is sampled and driven on the rising edge
of ``clk``. In this document edge *n* means the *n*-th rising edge of ``clk``.

2.2 Reset
---------

``rst_n`` is active low and asynchronous to ``clk``. It resets the block and is
also the reset of its four data interfaces in the sense of AXI4's ARESETn, so
the DMA, the input stream's source, the KV buffer's read port and the consumer
of the survivor stream must be reset in the same window. Every transfer in
flight when ``rst_n`` falls is abandoned. ``clk`` must run while ``rst_n`` is
low.

Let E0 be the first rising edge of ``clk`` at which ``rst_n`` is sampled low.
Because ``rst_n`` is asynchronous, E0 can be one edge later than the first edge
after the fall. The assertion takes effect as follows.

* Transfers completed at E0, E0+1 and E0+2 are abandoned. Their effect is
  undefined and is cleared by the reset.
* ``in_ready``, ``fill_ready``, ``axi_arvalid``, ``axi_rready`` and
  ``out_valid`` are driven low at edge E0+2, so no transfer completes at edge
  E0+3 or later, and they stay low until the block leaves reset.

Let D0 be the first rising edge at which ``rst_n`` is sampled high again. At
edge D0+2 the block leaves reset. ``in_ready``, ``fill_ready`` and
``axi_rready`` rise at edge D0+2, so the first transfer on the input stream
or the fill port can complete at edge D0+3. A source may assert its valid
signal in any cycle after ``rst_n`` rises. ``axi_arvalid`` and ``out_valid``
stay low until a query has been accepted.

The minimum reset length is 4 cycles: ``rst_n`` must be low at 4 consecutive
rising edges of ``clk``. The synchroniser delays assertion and release alike,
so each edge at which ``rst_n`` is sampled low gives one edge of synchronous
reset. The first and the last sample can be lost to the asynchronous timing of
``rst_n``, which leaves at least two edges of reset, one needed and one to
spare. Every pipeline
valid bit, counter, buffer pointer and handshake register is cleared by one
edge of synchronous reset. Memory contents are not cleared and need not be.

After reset the configuration holds its default values (section 4.2), the
running maximum is empty, both key-plane sets are free, and the next beat on
the fill port is taken as beat 0 of a segment, and the next beat on the input
stream as the header of a packet.

3 Ports
=======

The ports are grouped by interface in the next table. Every input ends in a
register, through the load enables of a skid buffer for valid and ready, and
every output other than the constants ``axi_araddr[5:0]``, ``axi_arlen``,
``axi_arsize`` and ``axi_arburst`` comes from a register, so no combinational
path runs from an input port to an output port.

========================  ====  =====  =======  ===========================================
Port                      Dir   Width  Edge     Description
========================  ====  =====  =======  ===========================================
``in_valid``              in    1      west     input stream beat valid
``in_ready``              out   1      west     input stream beat accepted
``in_data``               in    256    west     input stream beat
``in_last``               in    1      west     last beat of a packet
``fill_valid``            in    1      west     fill beat valid
``fill_ready``            out   1      west     fill beat accepted
``fill_data``             in    512    west     fill beat: key-plane nibbles of two keys
``axi_arvalid``           out   1      north    AXI4 read address valid
``axi_arready``           in    1      north    AXI4 read address ready
``axi_araddr``            out   32     north    byte address of a K row
``axi_arlen``             out   8      north    always 1 (two beats)
``axi_arsize``            out   3      north    always 3'b101 (32 bytes)
``axi_arburst``           out   2      north    always 2'b01 (INCR)
``axi_rvalid``            in    1      north    AXI4 read data valid
``axi_rready``            out   1      north    AXI4 read data ready
``axi_rdata``             in    256    north    read data beat
``axi_rresp``             in    2      north    read response
``axi_rlast``             in    1      north    last beat of a burst
``out_valid``             out   1      east     survivor record valid
``out_ready``             in    1      east     survivor record accepted
``out_data``              out   64     east     survivor or end record
``clk``                   in    1      south    core clock
``scan_clk``              in    1      south    scan shift clock
``rst_n``                 in    1      south    asynchronous reset, active low
``test_mode``             in    1      south    selects ``scan_clk`` and test behaviour
``scan_en``               in    1      south    scan shift enable
``scan_in``               in    16     south    scan chain inputs
``scan_out``              out   16     south    scan chain outputs
========================  ====  =====  =======  ===========================================

Every valid/ready interface follows the AXI4 handshake rules. A beat transfers
at a rising edge where valid and ready are both high. A source that raises
valid holds it, and holds its data unchanged, until the transfer. The block
never waits for a valid before raising a ready, and never for a ready before
raising a valid.

4 Input Stream
==============

4.1 Packets
-----------

The input stream carries packets of 256-bit beats framed by ``in_last``. The
first beat of a packet is its header, and bits 7:0 of the header give its kind.

=========  ====================  =====
Kind       Packet                Beats
=========  ====================  =====
8'h01      configuration         1
8'h02      query                 3
others     reserved              any
=========  ====================  =====

A packet whose length differs from its kind's, or whose kind is reserved, is
discarded whole. The block skips beats up to and including the next beat with
``in_last`` and takes the beat after it as a header. A discarded packet has no
other effect, apart from the wait of section 4.4.

Packet boundaries are found from ``in_last`` alone. After a wrongly framed
packet, the beat that follows the ``in_last`` ending the discard is decoded as
a header by its bits 7:0, even when the host meant it as data. For example, a query packet
with ``in_last`` on beat 1 is discarded, and if its beat 2 has 8'h01 in bits
7:0 and ``in_last`` high, it is taken as a configuration packet.

4.2 Configuration Packet
------------------------

The configuration packet is one beat with ``in_last`` high. Its fields are given
in the next table. Bits not listed are ignored.

=========  =============  ===================================================  =========
Bits       Field          Meaning                                              Default
=========  =============  ===================================================  =========
7:0        kind           8'h01
15:8       segments_m1    segments per query, minus one (1 to 256 segments)    0
37:16      threshold      unsigned margin added to each estimate               0
95:64      k_base         byte address of key 0's K row; bits 5:0 ignored      0
=========  =============  ===================================================  =========

A configuration applies to every query packet that follows it on the stream,
until the next configuration packet. The configuration in force when a query
is accepted travels with that query, so a configuration packet never changes a
query already accepted, even one whose scan has not started.

4.3 Query Packet
----------------

The query packet is three beats. The header carries kind 8'h02 in bits 7:0 and
the host tag in bits 15:8. Its other bits are ignored. Beat 1 carries query
elements 0 to 31 and beat 2, with ``in_last`` high, elements 32 to 63. Element
*i* of a beat lies in bits 8i+7:8i of ``in_data`` as a signed INT8.

The host tag is returned unchanged in every record of the query. The block
never interprets it, so the host may reuse a tag, including on consecutive
queries.

4.4 Acceptance and Back-pressure
--------------------------------

Queries are processed in the order in which they are accepted. The block holds
two query slots. A query occupies a slot from its last beat until its scan has
started and its first survivor row has reached the refine array. While both
slots are occupied, the stream stalls at the next header of kind 8'h02,
whatever the length of its packet turns out to be, and every packet behind it
waits too. Configuration packets and packets of a reserved kind need no slot
and pass while both slots are occupied, unless such a header waits ahead of
them.

While a header waits, the block accepts at most one more beat behind it and
then holds ``in_ready`` low until a slot is freed, and raises it no later than
the edge at which the record of key 0 of the older query in the slots is first
offered. Apart from reset, this is
the only cause of a low ``in_ready``, but a host must not rely on that.

5 Fill Port
===========

The fill port carries the key planes of one segment as 256 beats. Beat *j*
holds key 2j in bits 255:0 and key 2j+1 in bits 511:256. Each key is 64 signed
4-bit nibbles, dimension 0 in the lowest four bits. The nibble of dimension *d*
of a key is the high nibble (bits 7:4) of that key's INT8 element *d*.

The port has no framing. The block counts beats, and every 256 beats form one
segment. Segments must arrive in the order in which they are scanned: the
segments of the first accepted query in order, then those of the next, and so
on. The DMA must send exactly the number of segments that each query's
configuration names. The block does not check this. After a missing or extra
segment, every later segment is scored for the wrong query until the block is
reset.

The block holds two key-plane sets of one segment each. A segment is written
into a free set and scanned from it, and the set is free again once its last
word has been read. Beat 0 of a segment may be written into a set in the cycle
after the last read of that set's previous segment, so with ``fill_valid``
held high and the scan running at full rate ``fill_ready`` stays high. When
both sets hold segments that have not been scanned, for example while no
query is waiting, the port accepts at most two more beats and then holds
``fill_ready`` low until a set is free again. The fill port therefore takes
at most one segment and two beats beyond the segment being scanned.

The nibbles on the fill port must agree with the high nibbles of the K rows
read over AXI4. The block does not check this either. Decisions follow the
nibbles and scores follow the rows.

6 Scoring
=========

6.1 Estimate and Exact Score
----------------------------

For query elements q[d] and key elements k[d], d = 0 to 63, the estimate and
the exact score of a key are

* estimate = 256 x sum over d of qh[d] x kh[d], where qh[d] is bits 7:4 of
  q[d] and kh[d] the key's nibble from the fill port, both signed 4-bit, and
* score = sum over d of q[d] x k[d], with k[d] from the key's K row.

An estimate lies between -917,504 and 1,048,576 and a score between
-1,040,384 and 1,048,576. Both fit in 22 bits as two's complement.

6.2 Decision Rule
-----------------

The keys of a query are judged in key index order, across all of its segments.
The key index of key *k* of segment *s* (both counted from 0) is 512s + k.
Each query has its own running maximum M, which is empty before its first key.

* The query's first key (key index 0) always survives.
* Any other key survives when estimate + threshold >= M, where M is the
  running maximum at the time of the decision. The sum is formed without
  overflow.
* Every estimate enters M when its key is judged, whether the key survives or
  not, so a key is always judged against a maximum that includes the
  estimates of every key before it in index order.
* The exact score of a survivor enters M when it has been computed, if the
  row carried no response error (section 7.3). It never enters the maximum of
  another query.

Because refined scores return after a variable AXI latency, the moment at which
a score enters M is bounded, not fixed. A score enters M no later than the
edge at which its record is first offered on ``out_valid``. A score can enter M
only after its own key has been judged, so it can affect only keys with a
higher index.

For a key *x* of a query, two bounds on M follow.

* Mmax(x) is the largest of the estimates of all keys before *x* and the
  scores of all error-free survivors before *x*.
* Mmin(x) is the largest of the estimates of all keys before *x* and the
  scores of the error-free records of the query that were offered on
  ``out_valid`` before the fill beat holding key *x* was accepted.

Key *x* must survive when estimate + threshold >= Mmax(x) and must be dropped
when estimate + threshold < Mmin(x). Between the bounds either outcome is
correct.

When every R response for the keys of a segment is held back until all keys of
the segment have been judged, and every earlier record of the same query has
been offered before the segment's first fill beat, no score of the segment
enters M before its keys are judged. M at the decision of each key x is then Mmin(x), and the
survivor set is exact. All keys of a segment have been judged 272 cycles
after its edge T, the latest of three edges: the one at which the fill port
accepted the segment's last beat, the one at which the input stream accepted
its query's last beat, and the edge 256 cycles after T of the segment before
it on the fill port. This holds while ``axi_arready`` is high and no more than 32
survivors wait for their records to be accepted on the survivor stream,
because the K buffer then has a slot for each and the scan never waits for a
survivor mask.

7 AXI4 Read Port
================

7.1 Requests
------------

Each survivor's K row is read as one burst with the fields in the next table.
The port uses a single ID, so ``axi_arid`` and ``axi_rid`` are absent and
responses return in request order.

===============  ====================================================
Field            Value
===============  ====================================================
``axi_araddr``   {k_base[31:6], 6'b0} + 64 x key index, modulo 2^32
``axi_arlen``    8'd1, two beats
``axi_arsize``   3'b101, 32 bytes a beat
``axi_arburst``  2'b01, INCR
===============  ====================================================

Bits 5:0 of ``axi_araddr`` are always zero, so no burst crosses a 4 KB
boundary whatever base the host programs. Rows are requested in key index
order within a query and in query order across queries. At most 32 rows are
requested and not yet consumed by the refine array at any time.

7.2 Read Data
-------------

Beat 0 of a row carries elements 0 to 31 and beat 1 elements 32 to 63. Byte
*i* of ``axi_rdata`` (bits 8i+7:8i) is element *i* of the beat as a signed
INT8. ``axi_rready`` is high whenever the block is out of reset, because a K
buffer slot is reserved before each request is issued. The block counts beats
itself, two for each request in order. A beat that arrives with no request
outstanding is discarded.

Every burst must have exactly two beats. After a burst of another length the
block pairs beats across bursts, and every later row can take the beats of
another request. Such a row is flagged in error only when ``axi_rlast`` is
misplaced for the pairing (section 7.3), as when its beat 0 is the last beat
of a burst. Otherwise it is sent with a wrong score and no error flag, as
happens to the rows after a burst of four beats. Rows get their own beats
again once surplus beats arrive while no request is outstanding, because such
beats are discarded, or after reset. After a burst one beat short, the last
row requested waits for a beat that may never come.

7.3 Response Errors
-------------------

A row is in error when either beat has ``axi_rresp[1]`` high (SLVERR or
DECERR), when ``axi_rlast`` is high on beat 0, or when it is low on beat 1.
``axi_rlast`` is checked but never used to count beats. ``axi_rresp[0]`` is
ignored, so EXOKAY is taken as OKAY. A row in error is sent with the error
flag set and a score field of zero, and its score never enters the running
maximum. Its record still carries the key index of the request and the host
tag, it is counted in the end record, and it sets the error flag of the end
record.

8 Survivor Stream
=================

8.1 Records
-----------

Every survivor gives one record, and every query ends with one end record. The
fields of ``out_data`` are given in the next table.

=======  ==========  =====================================  ===========================================
Bits     Field       Survivor record                        End record
=======  ==========  =====================================  ===========================================
17:0     index       key index                              number of survivor records of the query
31:18    reserved    zero                                   zero
53:32    score       exact score, zero for a row in error   largest score of the query's error-free
                                                            records, or -2^21 if there is none
61:54    tag         host tag                               host tag
62       error       the row was in error                   some record of the query was in error
63       end         0                                      1
=======  ==========  =====================================  ===========================================

8.2 Order
---------

Records of a query are sent in increasing key index, followed by its end
record. Queries follow each other in acceptance order, and their records never
interleave. ``out_ready`` may be held low for any number of cycles. The block
then stops, in turn, refining rows, issuing reads, scanning and accepting fill
beats, and loses nothing.

9 Throughput
============

A segment takes 256 cycles per query in steady state under the conditions
below. This holds across segment and query boundaries, with no lost cycle at
either.

* ``fill_valid``, ``out_ready`` and ``axi_arready`` are held high, and the
  host holds ``in_valid`` high with query packets queued, so that the next
  query is accepted before the current one's last segment ends.
* The KV buffer's read latency is at most 40 cycles. It starts to return a
  row at most 40 cycles after the edge at which the row's request was
  accepted, or in the cycle after the previous row's last beat if that is
  later, and sends the two beats of a row on consecutive cycles.
* With ``REFINE_MACS`` = 32, at most 128 of a segment's 512 keys survive, and
  at most 40 of any 64 consecutive keys of a segment. With ``REFINE_MACS`` =
  16 the figures are 64 and 20.

The refine array takes two cycles a row at 32 multiply-accumulates and four at
16, so under these conditions the refine array, the AXI read data channel and
the scan can each run at their full rate. When more keys survive, the scan
stalls while both survivor masks are still being fetched, and every result is
still correct.

10 Conflicts and Ordering
=========================

10.1 Internal Memories
----------------------

The block contains two key-plane sets of single-port macros and a K buffer of
32 row slots in two-port macros. The rules in the next table decide the
outcome wherever two requests could meet on one word. The block never issues a
read and a write of one word in the same cycle, so no outcome depends on a
macro's behaviour on a read during a write.

+----------------+----------------------------------------+---------------------------------------+
| Memory         | Rule                                   | Outcome where requests meet           |
+================+========================================+=======================================+
| key-plane set  | A set is written by the fill port only | A set is never read and written in    |
|                | while it is free and read by the scan  | the same cycle. A fill beat for a set |
|                | only while it holds a complete         | that is still being scanned waits at  |
|                | segment. The last write of a segment   | the fill port (section 5). One set    |
|                | and its first read fall on adjacent    | can be written while the other is     |
|                | edges, as do its last read and the     | read.                                 |
|                | first write of the next segment.       |                                       |
+----------------+----------------------------------------+---------------------------------------+
| K buffer slot  | A slot is reserved before the AR of    | An R beat never lands in a slot that  |
|                | its row is issued and freed by the     | the refine array is reading. The      |
|                | last read of the row by the refine     | first write into a freed slot comes   |
|                | array. R beats are written in request  | at least four cycles after its last   |
|                | order into the slot of the oldest row  | read. A read of one slot and a write  |
|                | that still lacks a beat. A row is read | of another in the same cycle are      |
|                | only after both of its beats have been | normal.                               |
|                | written.                               |                                       |
+----------------+----------------------------------------+---------------------------------------+

10.2 Running Maximum
--------------------

The running maximum of a query takes estimates and refined scores in the same
cycle. The outcomes are given in the next table.

+----------------------------------+--------------------------------------------------------------+
| Case                             | Outcome                                                      |
+==================================+==============================================================+
| two estimates and a refined      | All three enter the maximum. The decisions of that cycle use |
| score of the same query in one   | the maximum as it stood before it (section 6.2).             |
| cycle                            |                                                              |
+----------------------------------+--------------------------------------------------------------+
| a refined score and the decision | The order is free. The key is judged against a maximum       |
| of a later key of the same query | between Mmin and Mmax (section 6.2).                         |
+----------------------------------+--------------------------------------------------------------+
| a refined score that comes after | The score changes no decision. Its record is sent as usual.  |
| the last key of its query has    |                                                              |
| been judged                      |                                                              |
+----------------------------------+--------------------------------------------------------------+
| a refined score of a query that  | The score is dropped from the maximum. The maximum of the    |
| comes in the cycle in which the  | new query starts from the estimates of its first two keys.   |
| first keys of the next query are |                                                              |
| judged, or later                 |                                                              |
+----------------------------------+--------------------------------------------------------------+
| a row in error                   | Its score never enters the maximum (section 7.3).            |
+----------------------------------+--------------------------------------------------------------+
| the same host tag on consecutive | Allowed. Queries are told apart by acceptance order, and a   |
| queries                          | score of one query never enters the maximum of another.      |
+----------------------------------+--------------------------------------------------------------+

10.3 Configuration and Queries
------------------------------

Configuration and query packets share the input stream, and the segments that
a query is scored against come on the fill port. The outcomes where they meet
are given in the next table.

+----------------------------------+--------------------------------------------------------------+
| Case                             | Outcome                                                      |
+==================================+==============================================================+
| configuration packet while a     | The running query keeps its configuration. The new one       |
| query is scanned                 | applies to the query packets that follow it on the stream.   |
+----------------------------------+--------------------------------------------------------------+
| configuration packet between two | Each query keeps the configuration in force when it was      |
| queries that wait in the slots   | accepted.                                                    |
+----------------------------------+--------------------------------------------------------------+
| configuration packet behind a    | The configuration packet waits as well, because the stream   |
| query header that waits for a    | is taken in order (section 4.4).                             |
| slot                             |                                                              |
+----------------------------------+--------------------------------------------------------------+
| query packet and its segments on | The order is free. Segments are paired with queries by order |
| the fill port                    | alone (section 5). If the segments come first, the fill port |
|                                  | stalls once both sets are full. If the query comes first,    |
|                                  | its scan waits for the segment.                              |
+----------------------------------+--------------------------------------------------------------+
| query header while both slots    | The header waits until a slot is freed (section 4.4).        |
| are occupied                     |                                                              |
+----------------------------------+--------------------------------------------------------------+

10.4 Back-pressure and Stalls
-----------------------------

No interface has a timeout, and a partner may stall its interface for any
number of cycles. Nothing is lost or reordered. The effect of each stall is
given in the next table.

+----------------------------------+--------------------------------------------------------------+
| Interface held                   | Outcome                                                      |
+==================================+==============================================================+
| ``in_valid`` low within a packet | The packet continues with its next beat. A query's scan      |
|                                  | cannot start before its last beat has been accepted.         |
+----------------------------------+--------------------------------------------------------------+
| ``fill_valid`` low within a      | The scan of the segment waits to start. A segment that is    |
| segment                          | being scanned is finished.                                   |
+----------------------------------+--------------------------------------------------------------+
| ``axi_arready`` low              | ``axi_arvalid`` and ``axi_araddr`` hold until the handshake. |
|                                  | Further survivors wait in order in the survivor masks, and   |
|                                  | the scan stops when it would start a segment while both      |
|                                  | masks are still being fetched. The fill port then stalls as  |
|                                  | both sets fill.                                              |
+----------------------------------+--------------------------------------------------------------+
| ``axi_rvalid`` low, also between | The row waits. Only the rate is affected (section 9).        |
| the two beats of a row           |                                                              |
+----------------------------------+--------------------------------------------------------------+
| ``out_ready`` low                | ``out_valid`` and ``out_data`` hold until the handshake, and |
|                                  | records wait in order (section 8.2). A new segment still     |
|                                  | starts while a survivor mask is free.                        |
+----------------------------------+--------------------------------------------------------------+

10.5 Protocol Errors of Partners
--------------------------------

Apart from the packet checks of section 4.1 and the response checks of
section 7.3, the block checks nothing at its interfaces. The outcomes of
departures from this specification are given in the next table. None of them
is supported use, and the table lets a testbench check what the block does.

+----------------------------------+--------------------------------------------------------------+
| Case                             | Outcome                                                      |
+==================================+==============================================================+
| packet of a reserved kind or of  | Discarded (section 4.1). The header of a packet of kind      |
| the wrong length                 | 8'h02 first waits for a free slot (section 4.4).             |
+----------------------------------+--------------------------------------------------------------+
| ``in_last`` missing or on the    | The packet is discarded, and the beat after the next         |
| wrong beat                       | ``in_last`` is taken as a header (section 4.1). A query beat |
|                                  | whose bits 7:0 are 8'h01 or 8'h02 can thus act as a          |
|                                  | configuration or query header.                               |
+----------------------------------+--------------------------------------------------------------+
| valid dropped before the         | A beat withdrawn before its transfer is never taken. The     |
| transfer, or data changed while  | block takes the data present at the edge of the transfer.    |
| valid is high                    |                                                              |
+----------------------------------+--------------------------------------------------------------+
| too many or too few segments on  | Every later segment is scored for the wrong query until      |
| the fill port                    | reset (section 5).                                           |
+----------------------------------+--------------------------------------------------------------+
| burst of more or fewer than two  | Beats are paired across bursts (section 7.2).                |
| beats                            |                                                              |
+----------------------------------+--------------------------------------------------------------+
| R beat while no request is       | Discarded. A beat of a request made before reset that        |
| outstanding, including a beat of | arrives after a new request has been accepted is taken as    |
| a request made before reset      | data of the new request.                                     |
+----------------------------------+--------------------------------------------------------------+
| SLVERR, DECERR or a misplaced    | The row is sent with the error flag set (section 7.3).       |
| ``axi_rlast``                    |                                                              |
+----------------------------------+--------------------------------------------------------------+

10.6 Reset in Mid-traffic
-------------------------

A reset abandons every transfer in flight on all four interfaces at the edges
given in section 2.2. Its outcome for each interface is given in the next
table.

+----------------------------------+--------------------------------------------------------------+
| Interface                        | Outcome of a reset in mid-traffic                            |
+==================================+==============================================================+
| input stream                     | The packet in progress and the queries in both slots are     |
|                                  | lost, and the configuration returns to its defaults. The     |
|                                  | next beat is taken as a header.                              |
+----------------------------------+--------------------------------------------------------------+
| fill port                        | The segment in progress is lost and both key-plane sets are  |
|                                  | free. The next beat is taken as beat 0 of a segment.         |
+----------------------------------+--------------------------------------------------------------+
| AXI4 read port                   | Outstanding requests are forgotten. Late beats are treated   |
|                                  | as in section 10.5.                                          |
+----------------------------------+--------------------------------------------------------------+
| survivor stream                  | A record that is being offered is withdrawn, and the query   |
|                                  | in progress gets no end record.                              |
+----------------------------------+--------------------------------------------------------------+

11 Test Mode
============

With ``test_mode`` = 1 every register is clocked by ``scan_clk``. With
``scan_en`` = 1 as well, the registers form 16 scan chains from ``scan_in[i]``
to ``scan_out[i]``, which shift one bit per rising edge of ``scan_clk``. The
chains are stitched after placement. The order of registers in a chain and the
polarity of each stage are given by the chain report of the build. The data
interfaces are not used in test mode. In functional mode ``test_mode`` and
``scan_en`` must be held at 0 and ``scan_out`` is not defined.

``test_mode`` must change only while ``clk`` and ``scan_clk`` are both stopped,
because the root clock select is not glitch-free. After test mode the block
must be reset (section 2.2) before functional use.
