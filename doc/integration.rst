===============================
Ashuelot-APE Integration Notes
===============================

1 Block
=======

Ashuelot-APE (top module ``ape``) is one flat hard block in ASAP7, placed once
for each of the NPU's four head groups. It ships in two revisions with the
same outline, pins and power grid. The base runs at 1,066 MHz, and a 1,100 MHz
revision is made from it by timing ECO (section 10). Behaviour at the ports is
specified in the Ashuelot-APE Interface Specification.

2 Ports by Edge
===============

The ports are grouped by edge in the next table. External time is the share of
the period that the chip has for the path between the partner's register and
the block's pin. It counts from the block's mean clock arrival at its
registers, and the partners' registers must be clocked in balance with the
block's internal registers. The block's insertion delay at each corner is
given in its Liberty views. The budgets assume a ``BUFx4_ASAP7_75t_L`` driving
each input and a load of 5 fF on each output.

======  ================  ========================  ===========  ============  ============
Edge    Interface         Partner                   External     At 0.938 ns   At 0.909 ns
======  ================  ========================  ===========  ============  ============
west    input stream      host                      45%          422 ps        409 ps
west    fill port         DMA                       40%          375 ps        364 ps
north   AXI4 read         shared KV buffer          65%          610 ps        591 ps
east    survivor stream   softmax-and-value unit    40%          375 ps        364 ps
south   clocks, reset,    chip                      50% of 10    5 ns          5 ns
        scan, test                                  ns in shift
======  ================  ========================  ===========  ============  ============

The input stream's pins lie at the north end of the west edge and the fill
port's beside the key-plane macros to the south of them. The AXI4 pins lie on
the north edge east of centre. Signal pins are on M4 to M7, and their exact
places are in the LEF. Each port is registered inside the block, and no path
runs combinationally from one port to another. In functional mode ``rst_n``
is asynchronous and ``test_mode`` and ``scan_en`` are static, and the south
edge has no functional budget.

3 Clocks
========

``clk`` (0.938 ns in the base, 0.909 ns in the revision) clocks all functional
registers and the 12 macros. ``scan_clk`` (10 ns) is used only in shift mode.
Both enter on the south edge, and a clock mux at the root of the block's tree
selects ``scan_clk`` while ``test_mode`` is 1. The block is timed with 28.2 ps
of setup and 8 ps of hold uncertainty on ``clk``, and the jitter of the chip's
clock must fit within that.

``test_mode`` is a static select. It must change only while both clocks are
stopped, since a switch with a clock running can clip a pulse at the root.
The block must be reset before functional use after test mode. ``clk`` must run
while ``rst_n`` is low.

4 Reset
=======

``rst_n`` is asynchronous and active low. It resets the block and is also the
reset of its four data interfaces in the sense of AXI4's ARESETn
(Ashuelot-APE Interface Specification, section 2.2). The chip must therefore
reset the four partners in the same window.

* The DMA restarts at the first beat of a segment.
* The host restarts at the header of a packet.
* The KV buffer's read port drops all outstanding bursts, so that no beat of a
  request made before the reset arrives after it.
* The softmax-and-value unit discards the query in progress, whose end record
  will not come.

``rst_n`` must be low at 4 consecutive rising edges of ``clk`` at least. The
block synchronises it internally, and both its edges may be asynchronous. The
interface section cited above gives the edges at which the ready and valid
outputs fall and rise again.

5 Scan and Test
===============

The block is full scan, with 16 chains from ``scan_in[i]`` to ``scan_out[i]``
(Ashuelot-APE Interface Specification, section 11). The modes are given in
the next table.

=========  ===========  =========  ======================================
Mode       test_mode    scan_en    Clock and use
=========  ===========  =========  ======================================
func       0            0          ``clk``, normal operation
shift      1            1          ``scan_clk`` at 100 MHz, chains shift
=========  ===========  =========  ======================================

The order of the registers in each chain and the polarity of each stage come
from the chain report of the build. ASAP7's scan flop has an inverting output
only, and a chain can invert. In functional mode ``scan_en`` and ``test_mode``
must be held at 0, ``scan_in`` should be tied low, and ``scan_out`` carries no
defined value.

6 Fill Port
===========

The DMA delivers the key planes of each segment as 256 beats of 512 bits
(Ashuelot-APE Interface Specification, section 5). Its duties are as follows.

* Segments are sent in the order in which they are scanned, first the segments
  of the first accepted query in order, then those of the next query.
* Each query gets exactly the number of segments that its configuration names.
* The nibbles of each key are the high nibbles (bits 7:4) of the INT8 elements
  of the same key's K row in the KV buffer.

The block checks none of these. Its decisions follow the nibbles and its
scores follow the rows. A mismatch gives wrong survivors without an error. The
port has no framing, and a reset restarts the beat count at beat 0. At full
rate an engine takes one beat a cycle, about 68 GB/s at 1,066 MHz, and
``fill_valid`` must be kept high to sustain it. While no query is waiting the
block fills both of its key-plane sets and then holds ``fill_ready`` low.

7 AXI4 Read Port
================

The block is an AXI4 read-only master (Ashuelot-APE Interface Specification,
section 7). The chip's interconnect and the KV buffer must accept the
following.

* The port uses a single ID and has no ID signals. Responses return in request
  order.
* Each request reads one K row of 64 bytes as an INCR burst of two 32-byte
  beats from ``{k_base[31:6], 6'b0} + 64 x key index``. The row of a key holds
  its 64 INT8 elements, element i at byte i. Bits 5:0 of the programmed base
  are ignored, so no burst crosses a 4 KB boundary.
* ``axi_rready`` is high whenever the block is out of reset, and the block
  does not back-pressure read data.
* At most 32 rows are outstanding.

Full rate needs ``axi_arready`` high and the first R beat of each read at most
40 cycles after its request was accepted (37.5 ns at 1,066 MHz, 36.4 ns at
1,100 MHz), with the two beats of a row on consecutive cycles. This must hold
with all four engines reading. At one survivor in four an engine reads 32
bytes a cycle, 34 GB/s at 1,066 MHz and 35 GB/s at 1,100 MHz, and the four
together need about 136 GB/s and 141 GB/s from the KV buffer. A longer latency
slows the engine, and it can let more keys survive because refined scores
reach the running maximum later, but the results stay within the
specification. A row returned with SLVERR, DECERR or a misplaced ``axi_rlast``
is reported in its record with the error flag set.

8 Power
=======

The supplies ``VDD`` and ``VSS`` are block pins on M9, the vertical straps of
the block's M8 and M9 mesh (1.6 um wide at a 5.4 um pitch, 1.0 um between the
rails). The chip must feed each rail from bumps on these straps at a pitch of
40 um or less, with ``VSS`` offset from ``VDD`` by half a pitch in both axes,
as the block's drop was computed with that pattern. The block's static drop is signed off at
SS (0.63 V) with supply fed at bumps of that pitch, under 3% per rail (2.02%
for ``VDD`` and 1.74% for ``VSS`` in run 10). A grid between the bumps and the
block's pins adds its drop to the block's.

The block uses all layers from M1 to M9 across its outline, with signals on M1
to M7 and power on M8 and M9. No chip wiring can cross it. Its power at the
workload is reported by the sign-off run of each revision.

9 Figures
=========

The figures in the next table are sign-off's, from run 10 of each
revision, the build of release 1.1 (commit 3e9a2ca). In run 10 the revision's rounds touched
no cell, so its layout and clock tree are the base's, timed at 0.909 ns. Both
modes are timed with every register clocked: in shift mode by ``scan_clk``
through its clock gate (Ashuelot-APE Design Specification, section 2.2).

==========================================  ==============  ==============
Figure                                      Base            Revision
==========================================  ==============  ==============
period of ``clk``                           0.938 ns        0.909 ns
mean register clock arrival at SS           410 ps          410 ps
mean register clock arrival at TT           309 ps          309 ps
mean register clock arrival at FF           252 ps          252 ps
clock skew (largest, either mode)           108.7 ps        108.7 ps
port registers from the mean, SS / FF       36.8 / 29.2 ps  36.8 / 29.2 ps
limit on the port registers                 46.9 ps         45.5 ps
setup slack at SS                           +21.5 ps        +11.3 ps
hold slack at FF, func and shift modes      +1.7 ps         +1.7 ps
static drop, ``VDD`` / ``VSS`` at SS        2.02% / 1.74%   2.08% / 1.79%
power at the workload, all / macros         78.1 / 48.1 mW  80.4 / 49.5 mW
==========================================  ==============  ==============

The arrivals include the clock port's driving cell. The partners' registers
must be clocked at the block's mean arrival of the corner for the budgets of
section 2 to hold. The block's own drop takes about two thirds of the 3%
that the requirements allow in all, so a chip grid between the bumps and the
block's M9 pins may add no more than about 1% of 0.63 V.

10 Hand-off
===========

Each revision is delivered as the views in the next table, built by make
from the repository.

=========  ===============================================================
View       Content
=========  ===============================================================
GDS        layout of ``ape``, with the 12 macros as empty cells
LEF        outline, signal pins on M4 to M7, supply pins on M9, obstructions
Liberty    timing model of the block, one file for each corner
netlist    final Verilog netlist with the scan chains stitched
SPEF       parasitics of the final layout, one file for each corner
SDC        constraints of the func and shift modes
=========  ===============================================================

The views are written under ``build/ape/views/`` for the base and
``build/ape_eco/views/`` for the revision. The SDC stands alone: it sources
nothing, and each port delay is written as a number from the clock pin of one
of the block's registers at the mean arrival (``-reference_pin``), so it is
read with the netlist and the SPEF.

The corners are SS (0.63 V, 100 C) for setup, FF (0.77 V, 0 C) for hold and TT
(0.70 V, 25 C) for power. Each Liberty view is written with its own corner
alone loaded. The kit's macros are abstracts without layout, so the GDS holds
them as empty cells and DRC and LVS treat them as black boxes. Their Liberty
views are typical only and are used at each corner with a 10% derate. Timing
figures that pass through a macro are therefore estimates.

The two revisions are given in the next table.

==============  =========  ==========================  ===================================
Revision        Clock      Sign-off configuration      Status
==============  =========  ==========================  ===================================
base            1,066 MHz  ``signoff/ape.toml``        release 1.1, signed off
ECO revision    1,100 MHz  ``signoff/ape_eco.toml``    release 1.1, signed off; awaits
                           (``ape-eco``)               the customer's approval of the bin
==============  =========  ==========================  ===================================

The revisions have the same function, outline, pins and power grid, so either
fits the same place in the chip. They differ in their GDS, netlist, Liberty
and SPEF. The ECO revision may resize, swap Vt, buffer and move at most 5% of
the base's instances. Each of its rounds is proved equivalent to the base's
frozen netlist, and a record of each round ships with it.
