=================================
Ashuelot-APE Design Specification
=================================

1 Design
========

Ashuelot-APE is the attention-score pruning engine of the edge language NPU.
The NPU has four engines, one per head group. An engine scores one INT8 query
of 64 dimensions against its context in segments of 512 keys. A first pass
estimates each key's score from the signed high nibbles of query and key, two
keys a cycle, and a key survives when its estimate plus a programmed threshold
reaches the query's running maximum. A second pass reads each survivor's INT8
K row from the shared KV buffer, computes the exact score, feeds it back to
the maximum and sends key index and score to the softmax-and-value unit, which
then fetches V for the survivors only.

The engine works between four partners, listed in the next table. Their
ports and behaviour are given in the Ashuelot-APE Interface Specification, and
the units and the signals between them in the Ashuelot-APE Microarchitecture.

========================  ========================  ===========================================
Partner                   Interface                 Traffic
========================  ========================  ===========================================
DMA                       fill port, 512 bits       key-plane nibbles, one segment in 256 beats
host                      input stream, 256 bits    configuration and query packets
shared KV buffer          AXI4 read port, 256 bits  one 64-byte K row for each survivor
softmax-and-value unit    survivor stream, 64 bits  one record for each survivor, one end record
========================  ========================  ===========================================

The block is one flat level with the top module ``ape``, planned at about
50,000 placed standard cells and 12 SRAM macros in the ASAP7 kit. It is built
by the project's own Yosys and OpenROAD Tcl, one script per stage, driven by
make. A flat run to GDS is expected to take under two hours on eight cores,
so a hierarchy would add budgets and abstract views without saving run time.

The base runs at 1,066 MHz (0.938 ns). This is the LPDDR5X-8533 transfer rate
divided by eight, so the 512-bit fill port carries the data rate of a x64
LPDDR5X-8533 interface, about 68 GB/s. A second revision at 1,100 MHz is made
from the routed base by timing ECO (section 10). Both revisions ship.

2 Clocks, Modes and Reset
=========================

2.1 Clocking
------------

``clk`` and ``scan_clk`` enter on the south edge (Ashuelot-APE Interface
Specification, section 2.1). ``ape_clock_mux`` at the root selects
``scan_clk`` when ``test_mode`` is 1 and ``clk`` otherwise. One tree from the
mux output clocks all registers and the 12 macros. The block therefore has one
functional clock and no functional transfer between clocks. The macros' clock
pins hang on an early branch of the tree (section 8.4). The port budgets
count from the registers' mean clock arrival; the port registers are not
balanced apart from the rest of the tree.

The two modes are given in the next table. Both are signed off.

=========  ===========  =========  ============  ====================================
Mode       test_mode    scan_en    Clock         Use
=========  ===========  =========  ============  ====================================
func       0            0          ``clk``       functional operation, main mode
shift      1            1          ``scan_clk``  16 scan chains shifting at 100 MHz
=========  ===========  =========  ============  ====================================

2.2 Clock Gating
----------------

Each clock gate is the kit's ICG cell inside ``ape_clock_gate``. The gated
register groups are listed in the next table (Ashuelot-APE Microarchitecture,
section 6).

=====================================  =====================  =================================
Register group                         Unit                   Clock enabled while
=====================================  =====================  =================================
query slots, configuration registers   ``ape_ingress``        a slot or the configuration loads
fill write registers, one gate a set   ``ape_fill``           that set is being written
estimate lanes                         ``ape_estimate_lane``  a word is in flight
refine pipeline                        ``ape_refine``         a row is in flight
refine query copy                      ``ape_refine``         a new query's copy loads
=====================================  =====================  =================================

The test enable of each gate is tied to ``scan_en`` to let all registers shift
in shift mode. The wrapper also opens the gate while the synchronised reset is
asserted, because a gated register that sees no edge during reset keeps a
stale valid bit. An ICG whose test enable is held at 1 by case analysis
passes no edge in OpenSTA: the timer disables its ``CLK`` to ``GCLK`` arc, and
every register behind the gate is left without a clock. No constraint of the
block therefore fixes ``scan_en``, or any net that reaches a gate's test
enable, at 1. The flow's SDC leaves ``scan_en`` and ``test_mode`` free. The
func mode's SDC sets both ports to 0, which leaves the gates' arcs in place.
The shift mode's SDC sets ``test_mode`` to 1 and sets the scan flops' own
``SE`` pins to 1, not the ``scan_en`` port, so the gates' test enables stay
free and every register is clocked by ``scan_clk`` through its gate. The
project's check ``clocked`` fails on any register or macro clock pin without
a clock in either mode. The cost is one more set of paths in shift mode:
with the gates' ``SE`` free, the timer times the path from the ``scan_en``
port to each gate's test enable against ``scan_clk``, for setup and hold,
although ``scan_en`` stays at 1 while the chains shift. The flow's SDC times
the same paths, so the flow repairs them with the rest. On the layout of
release 1.1 the worst of them has 3.95 ns of setup slack at SS, and the
shift mode's worst hold slack, +1.7 ps at FF, is that of the func mode
(Run 10: Clean Build with the Clocked Shift Mode, section 4).

2.3 Reset
---------

``rst_n`` is active low and asynchronous to ``clk``. ``ape_reset_sync`` passes
it through two stages on the root clock and drives ``rst``, a synchronous
active-high reset, to the control registers. Datapath registers have no reset.
ASAP7's scan flops have no asynchronous reset, which is why the reset is
synchronous. No scan chain ends on a synchroniser stage. ``rst_n`` is also the
reset of the four data interfaces in the sense of AXI4's ARESETn, and the
edges at which assertion and release take effect are given in the Ashuelot-APE
Interface Specification, section 2.2. With one clock and one reset, a reset
always covers the whole block and its interfaces.

The minimum reset length of 4 ``clk`` edges is derived as follows. The
synchroniser delays assertion and release by the same two edges. The number of
edges at which ``rst`` acts therefore equals the number of edges at which
``rst_n`` was sampled low. One edge of ``rst`` clears all valid bits,
counters, buffer pointers and handshake registers, including those behind
clock gates, because the gates open in the same cycle as ``rst`` rises.
Because ``rst_n`` is asynchronous, the samples at the first and the last low
edge can each be lost. A pulse that is low at 4 edges therefore gives at least
2 edges of ``rst``, one needed and one to spare. Memory contents are not
cleared.

3 Pipeline
==========

The scan pipeline runs from the read address to the survivor mask
(Ashuelot-APE Microarchitecture, section 3). Edge 0 is the edge at which the
four macros of the active set sample the read address. When the scan waits
only for a segment's last fill beat, edge 0 of its word j is edge f + 3 + j,
where f is the edge at which the fill port accepted that beat. The 512-bit
word is registered at edge 1, the 128 products of 8 bits at edge 2, the
partial sums at edge 3 and the two 22-bit estimates at edge 4. The estimate is
scaled by 256 because each operand has lost its four low bits, which puts it
in the exact score's units. Edge 5 registers each estimate plus the threshold
and the comparisons that do not need the maximum. Edge 6 registers the
decision for both keys and the new maximum, and edge 7 the mask bits.

The pruning model assumes that each decision comes at most 8 cycles after its
key-plane read. The decision is registered 6 cycles after the read, which
leaves 2 cycles of the bound unused.

The running maximum takes the largest of itself, two estimates and one refined
score in one cycle. Keys are judged in index order. Key 2j is compared with
the maximum as it stood before the cycle, and key 2j+1 with the larger of that
maximum and the estimate of key 2j. The comparison of the two estimates is
made at edge 5 to keep the loop through the maximum one comparison deep. For
the first word of a query the old maximum is ignored, key 2j passes and the
maximum is loaded from the two estimates alone. A refined score enters the
maximum only when its sequence number matches the query being judged and its
row had no response error. It enters no later than its record is offered on
the survivor stream (Ashuelot-APE Microarchitecture, section 4.7).

Decisions are written into two survivor masks of 512 bits, one per segment.
``ape_fetch`` searches the mask for the next survivor in index order,
allocates a K buffer slot, issues the AR and writes the two R beats into the
slot. ``ape_refine`` reads the slot once for each chunk of ``REFINE_MACS``
elements, four times at the 16 of ``ape`` with each word read twice, and frees
it with the last read. ``ape_egress`` queues the records and the end record of
each query.

The two key-plane sets hand over without a lost cycle. The last write of a
set and its first read fall on adjacent edges, as do its last read and the
next write, both predicted from the word counters. Registered full and free
flags would cost one cycle at each hand-off, and a segment would take 257
cycles.

4 Memories
==========

The block holds 12 macros from the kit, given in the next table.

==============================  =====================  ==============  ======================
Instances                       Macro                  Size (um)       Use
==============================  =====================  ==============  ======================
``u_kp_a0`` to ``u_kp_a3``      ``fakeram_256x128``    16.72 x 84.00   key-plane set A, 1RW
``u_kp_b0`` to ``u_kp_b3``      ``fakeram_256x128``    16.72 x 84.00   key-plane set B, 1RW
``u_kbuf0`` to ``u_kbuf3``      ``fakeregfile_64x64``  8.36 x 28.00    K buffer, 1R1W
==============================  =====================  ==============  ======================

All signal and supply pins lie on M4, the signal pins on the west edge of the
macro. The macros obstruct M1 to M4, and M5 to M7 can run over them. The 12
macros take 12,172 um2. Each sits behind a wrapper module (``ape_kp_ram``,
``ape_kbuf_ram``).

In a key-plane set, word j of macros 0 and 1 holds key 2j and word j of macros
2 and 3 holds key 2j+1. Macros 0 and 2 hold dimensions 0 to 31 and macros 1
and 3 dimensions 32 to 63, four bits each. A word is therefore 128 bits, and
fill beat j writes bits 128m+127 to 128m of ``fill_data`` into word j of macro
m. One set is written by the fill port while the other is read by the scan,
and no macro is read and written in the same cycle.

The four K buffer macros side by side form a 256-bit word, one AXI beat of 32
INT8 elements. The 64 words give 32 row slots, and slot s uses words 2s and
2s+1. Both clock pins (``rclk``, ``wclk``) are driven by the root clock, and
the write masks are tied active.

The kit's Verilog model of ``fakeregfile_64x64`` has other port names than its
LEF. The project uses its own model with the LEF's pin names
(``macros/fakeregfile_64x64.v``). The macros are abstracts without layout, so
they are black boxes in DRC and LVS. Both have a typical Liberty view only
(0.70 V, 25 C), and sign-off applies a 10% derate to their arcs at each
corner. Timing figures that rest on the macros are therefore estimates, and
they are marked as such wherever they are reported.

5 Throughput
============

A segment of 512 keys is read two keys a cycle and takes 256 cycles per query.
The refine array, the AXI read data channel and the K buffer then set how many
survivors that rate can carry.

The refine array is built with ``REFINE_MACS`` = 16. A row of 64 elements then
takes four cycles, and 64 rows fit in the 256 cycles of a segment, one key in
eight. A row is two R beats, so the read data channel is busy in half the
cycles. The plan's value is 32, at which a row takes two cycles and 128 rows
fit, one key in four, with the read data channel busy in every cycle. The
requirements accept 16 to 32, and the RTL supports 16 and 32. The conditions
under which 256 cycles hold are stated in the Ashuelot-APE Interface
Specification, section 9.

The value 16 was chosen for size. The first synthesis of the complete RTL by
the flow's synthesis script (``flow/synth.tcl``) was made at 32, and a later
one at 16. Their cell counts are given in the next table against about 50,000
planned. The counts of the refine array alone come from single-unit syntheses
of ``ape_refine`` (Yosys and ABC, LVT cells at SS), which are not placed and
serve only as estimates.

===============  ===================================  ===========================
``REFINE_MACS``  Whole design, ``flow/synth.tcl``     ``ape_refine`` alone
===============  ===================================  ===========================
32               75,092                               16,403
16               66,248                               10,442
===============  ===================================  ===========================

The setting 16 comes nearest the planned size, at half the survivor rate of
32. The flow records its own counts, placed ones included, with its runs.

Survivors do not arrive evenly. While the maximum is still low at the start
of a query, well over half of the first keys can survive. The two masks let
the fetch run up to one segment behind the scan. A burst of 20 survivors in 64
keys, the most that the Ashuelot-APE Interface Specification, section 9,
allows at 16, is 80 cycles of refine work against 32 cycles of scan, and the
48 cycles of backlog wait in the mask. The scan stalls only when it starts a
segment while both masks are still being fetched.

A K buffer slot is reserved before its AR is issued and freed with the last
refine read of its row. Each R beat thus has a place, and ``axi_rready`` never
drops. At full rate the refine array takes one row every 4 cycles, so by
Little's law 32 slots cover a slot turn-round of 32 x 4 = 128 cycles (64 at
32). The turn-round is the read latency L plus a fixed part, split in the next
table (Ashuelot-APE Microarchitecture, section 5.2).

===========================================================  ==========  ==========
Part of a slot's turn-round                                  16 MACs     32 MACs
===========================================================  ==========  ==========
reservation to AR handshake, address skid buffer             1           1
read latency, AR handshake to the first R beat               L           L
port register, both K buffer writes, fetch output register   4           4
refine reads until the slot is counted free                  4           2
next reservation of the slot                                 1           1
total                                                        L + 10      L + 8
largest total at full rate, 32 slots                         128         64
===========================================================  ==========  ==========

The totals were measured in a unit simulation of ``ape_fetch``,
``ape_refine`` and ``ape_egress``, and the split is counted from the RTL. Full
rate therefore holds up to L = 118 cycles at 16 and L = 56 at 32, and the unit
simulation lost rate at one cycle more. The Ashuelot-APE Interface
Specification, section 9, promises 40 cycles, which leaves 78 cycles in hand
at 16 (16 at 32) for the uneven spacing of survivors.

6 Floorplan
===========

6.1 Outline
-----------

The core area is the standard-cell area of the first synthesis plus the
12,172 um2 of macros, divided by the starting utilisation of 53%. The core is
a rectangle of about 3:2, taller than wide, with the long edges west and east,
so its width is the square root of the area divided by 1.5. The planned 49,500
cells at about 0.14 um2 each give some 7,000 um2 of cells, and

* core area = (7,000 + 12,172) / 0.53 = 36,170 um2, and
* width = (36,170 / 1.5)^0.5 = 155 um, height = 1.5 x 155 = 233 um.

About 155 x 233 um is the plan's estimate. The outline is fixed from the
measured cell area at RTL freeze and then stands among the specification's
limits. Note that the macros take a third of the core. The logic itself is
placed at about 29% of the free area before scan and repair add to it.

The outline at RTL freeze is given in the next table. It comes from the
synthesis of the frozen RTL (section 9.3), whose standard cells take
8,496.3 um2. The core target is therefore (8,496.3 + 12,172.2) / 0.53 =
38,997 um2. The width is snapped up to the 0.432 um site and M5 grid and the
height to the 2.16 um grid of two rows, so the starting utilisation is 52.4%.

==================  ================================  ==========
Item                Size                              Area
==================  ================================  ==========
Core                161.568 x 244.080 um              39,436 um2
Die                 170.208 x 252.720 um              43,015 um2
Core to die edge    4.320 um on every side
Aspect (core)       1.51, long edges west and east
==================  ================================  ==========

Both areas are held by the sign-off configuration as goals (``core_area_um2``
and ``die_area_um2``), so a change of outline fails sign-off.

6.2 Macros
----------

The eight key-plane macros stand in the south-west as four columns of two,
about 175 um tall and 105 um wide with the lane channels. Set A is the north
macro of each column and set B the south one. The columns are given in the
next table, numbered from west to east.

======  ========================  ===========  ==========================
Column  Macros                    Pins face    Channel
======  ========================  ===========  ==========================
1       ``u_kp_a0``, ``u_kp_b0``  east (MY)    lane 0, to the east
2       ``u_kp_a1``, ``u_kp_b1``  west (R0)    lane 0, to the west
3       ``u_kp_a2``, ``u_kp_b2``  east (MY)    lane 1, to the east
4       ``u_kp_a3``, ``u_kp_b3``  west (R0)    lane 1, to the west
======  ========================  ===========  ==========================

Lane 0 reads macros 0 and 1 across its channel, and lane 1 macros 2 and 3.
Columns 2 and 3 stand back to back. The four columns are 66.9 um of macro,
which leaves about 38 um of the 105 um for the two lane channels. Each channel
faces the pins of two macros over every 84 um of its height, 532 nets, and at
about 30 free vertical tracks a micron on M3, M5 and M7 it needs about 18 um.
A strip of about 12 um between the west edge and column 1 holds the fill
pins and the fill unit. Macros get halos, and a band of half density in front
of each pin edge keeps room for the hold buffers on their inputs.

The four K buffer macros stand in a row along the north edge, east of centre,
each with a pin channel to its west, at the north end of the east strip and
beside the fetch unit. The floorplan script finds macros and pins by query,
and placement and routing judge the channel widths and the macro spacing.

6.3 Regions
-----------

The logic is placed by region around the macro block, as the next table
shows. The sizes follow from the estimated outline.

======================================  ================  ====================================
Region                                  Size or place     Units
======================================  ================  ====================================
fill strip, west of the macro block     12 x 175 um       ``ape_fill``
lane channels, in the macro block       2 x 18 x 175 um   ``ape_estimate_lane`` (x2)
north band, above the macro block       116 x 58 um       ``ape_ingress`` at the west edge,
                                                          ``ape_scan_ctrl``, ``ape_survivor``
                                                          above the lane channels
north edge, east of centre              beside the AXI    ``ape_fetch``, K buffer
                                        pins
east strip, full height                 39 x 233 um       ``ape_refine``, ``ape_egress``
======================================  ================  ====================================

The refine array is the largest unit, and placing it in the north band would
put most of the logic in a quarter of the core. In the east strip it and the
egress fill under 40% of the area before scan and repair, against 29% for the
free area of the block as a whole. These are the plan's figures at 32
multiply-accumulates, about 21,500 cells or 3,000 um2. At the 16 of ``ape``
the array is smaller (section 5). Query bits are held in a copy beside each
lane and beside the refine array to keep fan-out local. The density of each
region is reported after global placement by the floorplan check.

6.4 Pins
--------

The pins by edge are counted in the next table (Ashuelot-APE Interface
Specification, section 3).

======  ============================  ======  ================================
Edge    Interfaces                    Pins    Span
======  ============================  ======  ================================
west    input stream                  259     north band, 58 um, 0.22 um a pin
west    fill port                     514     beside the macro block, 175 um,
                                              0.34 um a pin
north   AXI4 read                     308     east of centre, beside the fetch
east    survivor stream               66      any
south   clocks, reset, test, scan     37      any
======  ============================  ======  ================================

Pins on the west and east edges use the horizontal layers M4 and M6, and
those on the north and south edges the vertical layers M5 and M7. The
tightest span, the input stream's, is 4.7 M4 tracks a pin before M6 is used.

7 Power Grid and Routing Layers
===============================

Signals use M1 to M7, and M8 and M9 carry only power. The grid is built from
the layers in the next table, for each of ``VDD`` and ``VSS``.

======  ============  ===================================================
Layer   Direction     Use
======  ============  ===================================================
M1, M2  horizontal    standard-cell rails
M4      horizontal    macro supply pins (stripes inside the macros)
M5      vertical      straps over the logic and over the macros
M6      horizontal    straps over the logic and over the macros
M7      vertical      sparse straps joining M6 to M8
M8      horizontal    mesh
M9      vertical      mesh and block pins
======  ============  ===================================================

M6 and M8 both run horizontally, so without the M7 straps the top mesh would
not reach the lower grid. The M6 to M7 vias use the kit's cut pitch, since
the default via arrays there break the via spacing rule.

The static drop must stay under 3% per rail at the SS corner, which is 18.9 mV
of 0.63 V. The drop is computed with each rail fed at bump positions on M9,
40 um apart for each rail, not along every strap. The macros are specified
at 3 mW each for ``fakeram_256x128`` and 1.2 mW each for
``fakeregfile_64x64``, but sign-off charges each the power of its placeholder
view at the workload, 3.0 and 5.9 mW, and the grid is sized for the latter.
The key-plane macros alone then draw
24 mW in 11,236 um2, about 2.1 W/mm2, and a K buffer macro 5.9 mW in 234 um2,
about 25 W/mm2.

* A bump of one rail feeds 40 x 40 = 1,600 um2, which draws 3.2 mW at 2 W/mm2,
  or 5.1 mA at 0.63 V.
* 18.9 mV at 5.1 mA allows an effective resistance of 3.7 ohm from a bump to
  the furthest cell that it feeds, shared by the M8 and M9 mesh, the M7 straps,
  the M5 and M6 straps, the vias and the rails.
* The four K buffer macros lie at the north-east corner, 20 um from the
  nearest ``VDD`` bump, and together draw 24 mW. With the first grid the drop
  there read 3.7% (23.3 mV at ``u_kbuf3``), of which 12.4 mV accrued in the
  M8 and M9 mesh between the bump and the row.

The grid therefore has the widths and pitches of the next table. M8 and M9
carry no signals, so their dense mesh costs no routing tracks, and a 16 um
bump pad covers two or three M9 straps of its rail.

======  ==========  ==========  ============================================
Layer   Width       Pitch       Where
======  ==========  ==========  ============================================
M5      0.12 um     5.4 um      over the logic
M5      0.12 um     2.7 um      over the key-plane macros
M5      0.12 um     1.35 um     over the K buffer macros
M6      0.288 um    5.4 um      everywhere
M7      0.544 um    10.8 um     everywhere
M8      1.6 um      5.4 um      everywhere, 1.0 um between ``VDD`` and ``VSS``
M9      1.6 um      5.4 um      everywhere, 1.0 um between ``VDD`` and ``VSS``
======  ==========  ==========  ============================================

On the first routed database, with the grid rebuilt to this table, the
project's own static analysis (OpenROAD's, at the same feed points and
instance power) put the worst drop at the K buffer row at 12.6 mV (1.99%) for
``VDD`` and 10.8 mV (1.71%) for ``VSS``, against 22.8 mV and 15.6 mV before.
Sign-off's ir check judges the built grid, and as the block is flat, the
whole 3% is its own.

8 Timing
========

8.1 Corners and Uncertainty
---------------------------

Setup is met at SS (0.63 V, 100 C) with 5% OCV derates on cells and nets, and
hold at FF (0.77 V, 0 C) as well as SS. The clock uncertainties are given in
the next table.

============  =======  =========================  ==========
Clock         Mode     Setup                      Hold
============  =======  =========================  ==========
``clk``       func     28.2 ps (3% of 0.938 ns)   8 ps
``scan_clk``  shift    300 ps (3% of 10 ns)       8 ps
============  =======  =========================  ==========

The macros' arcs carry the further 10% derate of section 4.

8.2 Port Budgets
----------------

Each data input goes through a port buffer into a flop, and each output comes
from a flop through a port buffer. A valid or ready input of a skid buffer
also drives the load enables of the buffer's registers, so its path holds a
few gates and a fan-out tree besides (``axi_arready`` about 55 registers,
``fill_valid`` about 1,030, ``in_valid`` about 520, ``out_ready`` about 100).
These are the ports' worst paths, and the placed timing includes them. The
external delay is a share of the period
counted from the mean clock arrival at the registers, and the rest is left for
the port buffer, the wire and the register. The next table derives the
internal time of each interface.

================  ===========  ========  ===============  ===============  ==============
Interface         Ports        External  Internal at      Less setup       Internal at
                               delay     0.938 ns         uncertainty      0.909 ns, less
                                                                           uncertainty
================  ===========  ========  ===============  ===============  ==============
AXI4 read         ``axi_*``    65%       328 ps           300 ps           290 ps
input stream      ``in_*``     45%       516 ps           488 ps           472 ps
fill port         ``fill_*``   40%       563 ps           535 ps           517 ps
survivor stream   ``out_*``    40%       563 ps           535 ps           517 ps
================  ===========  ========  ===============  ===============  ==============

The AXI4 port keeps only 35% of the cycle because the shared KV buffer sits
across the NPU. Its 300 ps must hold a port buffer, the wire and a register's
setup or clock-to-output with 5% derate, and its registers are therefore
placed beside the north pins. In shift mode each port has 50% of the 10 ns
period outside. The port registers must lie within the kit's skew bound of the
mean clock arrival, and the tree balances them to it.

8.3 Threshold Voltage
---------------------

Standard cells are LVT, with SLVT on the critical paths. SLVT may be at most
35% of cells overall, and the base holds it under 20%. The step to 0.909 ns
takes 29 ps from every path, and the ECO may touch at most 5% of instances.
A swap from LVT to SLVT is the ECO's cheapest repair. It touches one instance
and needs no new routing, but it is available only where the base left LVT on
the near-critical paths. At 32 multiply-accumulates, repairing the
near-critical cones in this way was estimated at 1,600 to 2,560 instances
against about 2,500 allowed, too close to leave to the ECO. At 16 the refine
cones are smaller, but the estimate has not been remade. The base is therefore
also repaired to a setup margin. After the first routed run a trial repair at
0.909 ns counts the instances that an ECO would touch, and the margin is set
from that count and recorded with the run.

8.4 Clock Tree
--------------

The macros' clock pins are fed from an early branch, about 50 ps ahead of the
registers. The macros need 50 ps of input hold in their typical view (55 ps
with the derate), and the early clock removes most of it, which saves the hold
buffers that each macro input would otherwise need. It also gives the read
path 50 ps. The macro clock-to-output is 218 ps typical, 240 ps with the
derate, and the read data reaches the set select about 190 ps after the
register clock. The cost is 50 ps on the address and write paths into the
macros, which run from one register over a short wire. These figures rest on
the typical-only view and are estimates. Note that the lead is set at SS and
shrinks to about half at FF, where the macros' hold time is still 50 ps, so
hold repair still buffers many macro inputs (Ashuelot-APE Design Review,
finding F1).

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in,
must come within about 5% of the period (47 ps) before the flow goes on to
the clock tree.

The register tree is built with BUFx12 on M5 estimates, and its trunk nets
take a non-default rule of double spacing in detailed routing. The closure
stage and the revision's rounds drop the rule before they route, since a
router opened on the routed database flags the trunk wires against the rails
under it (Run 7: Clean Build with the Macro Clock Branch, section 4). The
closure stage reads each register clock pin's slew at TT on the routed
extraction and gives a pin over 55 ps a ``BUFx4`` of its own beside its
register, and it runs twice, the second pass repairing on the first pass's
extraction (Run 9: Clean Build with the Own Mirroring Pass, sections 3 and
4). The macros' clock pins are taken
off the root net before the tree is built. Once the register tree stands,
each macro hangs on a tap of its own, a buffer net ahead of the clock gates,
through a trim cell and a ``BUFx12`` driver beside the tap and a pin buffer
beside the macro's clock pins. The trim cell is one of ``BUFx2``,
``HB1xp67`` to ``HB4xp67`` and the pin buffer one of ``BUFx12``, ``BUFx6f``
and ``BUFx4``. Each pair is timed once the branch cells are legal and fixed,
the pair nearest the target is kept, and a branch that no pair brings within
8 ps moves to a free tap about as far from its pins. The trim is repeated
after hold repair. The clock stage fails on a macro whose lead at SS lies
more than 15 ps from 50 ps. Hold is repaired after the tree and at global
route with ``HB1xp67`` and ``HB2xp67`` allowed beside the buffers, under a
setup guard of 29 ps; ``HB3xp67`` and ``HB4xp67`` stay barred there, since
they take 98 to 125 ps at SS, and serve only as trim cells on the macro
branch.

As built in run 6, before the branch above, the mean latency is 431 ps at
SS and 229 ps at FF, and the spread 118.8 ps and 72.4 ps. About 143 ps of
the latency lies between the clock pin on the south edge and the root mux
near the centre, and about 87 ps in buffers that the tree builder adds to
match the clock gates. The port registers lie within 41 ps of the mean at
SS. As built in run 7, with the branch, the macros' leads on the final
layout are 35.8 to 57.7 ps at SS and 21.1 to 33.8 ps at FF, the register
tree's mean latency is 441 ps at SS and 235 ps at FF, and the port
registers lie within 44 ps of the mean at SS (Run 7: Clean Build with the
Macro Clock Branch, section 3). In run 10, the build of release 1.1, the
leads are 37.6 to 57.0 ps at SS and 22.8 to 36.5 ps at FF, the mean
latency 440 ps at SS and 235 ps at FF, and the port registers lie from
-38.8 to +37.7 ps of the mean at SS (Run 10: Clean Build with the Clocked
Shift Mode, section 4). The clock-pin slew must stay within
60 ps at TT, and the port registers within 5% of the period (46.9 ps) of the
mean arrival at SS and FF. The SDC sets no ``set_max_transition
-clock_path``, so the tree's slew is bounded by Liberty's limits, which
sign-off's electrical check applies, and by the 60 ps target, which the clock
stage and the final stage of the flow report at every clock pin.

9 Verification and Sign-off
===========================

9.1 Testbench
-------------

The Python reference model (``model/ape_model.py``) and this specification
come before the RTL. The self-checking testbench (``tb/ape_tb.sv``) is written
from the Ashuelot-APE Interface Specification independently of the RTL. It
checks each decision against the bounds of section 6.2 of that document, with
keys taken in index order, and the records against the model. Its runs are
listed in the next table.

=========================  ====================================================
Run                        Purpose
=========================  ====================================================
``+test=workload``         sustained traffic, prints ``FIGURE segment_cycles N``,
                           activity for power
``+test=random``           random queries, configurations and data
``+test=exact``            R held until a segment is judged, exact survivor set
``+test=feedback``         refined scores that must drop keys of a later segment
``+test=errors``           SLVERR, DECERR and misplaced ``axi_rlast``
``+test=reset_traffic``    reset in mid-traffic, access in the first cycle after
``+test=reset_min``        resets of the minimum length, from random states
``+test=config``           configuration packets, defaults and the K base address
``+test=stall``            back-pressure on each interface, every segment
                           above the full-rate survivor count
=========================  ====================================================

At the 16 multiply-accumulates of ``ape`` the workload keeps exactly one key
in eight as survivors, 64 in every segment, with 20 of them in the first 64
keys of each query. These are the full-rate limits of the Ashuelot-APE
Interface Specification, section 9, at 16 (128 and 40 at 32). The KV buffer
model answers every read with a latency of 32 cycles, and the run fails when a
read comes later than the 40 cycles of that section or the two beats of a row
are split. Its figure must be 256. With one functional clock, there is no
transfer between clocks to test.

9.2 Sign-off
------------

The command ``signoff`` is the sign-off. Its configurations are given in the
next table, and both include the specification's locked limits.

==========================  ==========  ===========  ========================
Configuration               Name        Period       Design
==========================  ==========  ===========  ========================
``signoff/ape.toml``        ape         0.938 ns     base
``signoff/ape_eco.toml``    ape-eco     0.909 ns     1,100 MHz revision
==========================  ==========  ===========  ========================

The project's own scripts cover what the command does not measure:

* a scan shift simulation through every chain,
* a short four-state simulation in Icarus in which no control output is
  unknown after reset,
* the SLVT share and the utilisation,
* the SLVT share of the revision against its own bar of 35%, and
* the floorplan and scan targets (utilisation, keep-outs, pin sides, macro
  orientation, chains, routing layers), held against the placed design in CI
  and against the final database in ``make signoff``.

The design is flat, so there is no flat timing across levels to add. CI runs
``signoff run --only lock,design,bench,coverage,mutants``, the flow through
global placement, ``signoff run --early`` on the placed database and the
floorplan check. ``make signoff`` rebuilds the base from a clean checkout to
GDS and the hand-off views and signs it off with the command and the scripts.
It then builds the revision's rounds on the base's final database, with their
views, signs the revision off in the same way, and fails unless every row of
both passes. The ECO's bound of 5% of instances is a goal of the revision's
configuration, and each round's script also stops above it. Each miss
stands in ``signoff/pending`` with its figure until a run passes. The figures
in this document are planning estimates unless their source is named with
them, and the flow's measured figures are recorded in ``runs/``.

Outputs that are constant by this specification and the one unread input are
listed in the sign-off configuration with their reasons. They are bits 5:0 of
``axi_araddr``, ``axi_arlen``, ``axi_arsize`` and ``axi_arburst``
(Ashuelot-APE Interface Specification, section 7.1), the reserved bits 31:18
of ``out_data`` (section 8.1 of that document) and ``axi_rresp[0]``, since a
beat is in error when bit 1 is high (section 7.3).

9.3 RTL Freeze
--------------

The RTL is frozen at the sources of commit ba9b368 (``rtl/``, ``macros/``
and ``design.json``, with ``REFINE_MACS`` at 16). At freeze the testbench
passes all ten runs, coverage is 100% of lines and 100% of branches, and the
mutants are caught 29 of 30 and 19 of 20. The RTL passed gate-level
simulation, equivalence with the synthesised netlist, the RTL match and the
crossing check on a routed database of the same RTL. The outline is fixed
from its synthesis (section 6.1).

A later RTL change needs a reason from a sign-off report, a finding of the
design review or a failing test. The reason is written in the commit message
and in the record of the run that follows it in ``runs/``, and the change
gets the same review as the plan had.

10 The 1,100 MHz Revision
=========================

After netlist freeze a 1,100 MHz bin (0.909 ns) is made by timing ECO on the
base's routed database. It awaits the customer's approval, so both revisions
ship. The base's RTL, floorplan, pins and grid stay frozen, and make rebuilds
the base's database before the ECO script runs on it.

ECO rounds may resize, swap Vt, buffer and move cells. Over all rounds
together they may touch at most 5% of the base's instances, about 2,500 at the
planned size. The revision's configuration compares its layout with the base's
routed database. Its counts of cells added, removed, resized and moved
therefore cover all rounds, and the project's script holds their sum to the
bound. Each round is proved equivalent to the frozen netlist and signed off at
0.909 ns with the same limits. Its setup uncertainty stays at 28.2 ps, which
is 0.9 ps above 3% of 0.909 ns. A record of each round is kept in ``runs/``.
10.1 Rounds
-----------

The rounds are stages of make (``eco/eco.mk``), each with its own checkpoint
under ``build/ape_eco/``. The first starts from the base's final database
and its extraction, and each later one from the round before. The
constraints are the base's own, read with ``CLK_PERIOD_PS`` at 909, so the
port budgets stay the same shares of the period. A round runs the steps in
the next table.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     open the database with the previous extraction, take out the fill
2     swap to SLVT every LVT cell on a path within the setup margin at SS,
      registers and clock gates aside (same footprint and pins, no routing)
3     hold the port nets and their cells, then resize for setup (round 1), or
      repair slew and load (round 2), and repair hold at FF
4     legalise new and resized cells with every other cell locked
5     remove the wires of every net whose pins changed or moved, route them
      globally and in detail; skip routing when only flavours changed
6     fill, write the database, DEF, netlist and GDS, extract
====  ==========================================================================

Each round reports WNS, TNS and hold before and after, the cells added,
removed, resized, swapped and moved in the round and over all rounds, and
stops when all rounds together touch more than 5% of the base's cells. The
last round is the revision's final layout, from which make writes the same
hand-off views as for the base. ``make signoff`` signs off the final layout
first and then each earlier round on its own (``-D round=round1``), against
the figures of the final layout's run. The workload of the revision's power check runs
the testbench at 0.909 ns.

Buffering and buffer removal in ``repair_timing`` stop the resizer on a
routed database, so the rounds size and swap cells and let hold repair add
its own buffers. Port nets keep their wires because rerouting one stopped
the detailed router (Runs 4 and 5: Routed Base and Its Sign-off, section 3).
