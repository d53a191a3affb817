==============================================
Trials 8a to 8e: Port Registers and the Tree
==============================================

1 Scope
=======

The clock plan asks for the registers on port paths within about 15 ps of
the mean register arrival, so that port hold asks for little buffering.
Run 7 left them from -43.8 to +31.4 ps of the mean at SS on the final
layout, 247 of 1,988 over 15 ps (Run 7: Clean Build with the Macro Clock
Branch, section 3). Trials 8a to 8e each add one step to the tree stage,
between the macro branch's first trim and the constraints after the tree,
and ran the stage on a copy of run 7's placed database in a scratch folder
with 4 threads. The macro branch came out identical to run 7's in every
trial. Each trial's figures are its own stage reports (placement
parasitics), not sign-off's. Trial 8d alone went on to global routing
(section 4); none went to detailed routing or sign-off, and none is in the
flow. The script of trial 8d is kept in
``runs/trials/port_drivers.tcl``; the others were scratch variants and are
described here only.

2 Where the Spread Comes From
=============================

A walk of run 7's tree-stage database from each leaf net up to its clock
gate or the root mux (574 leaf nets, 10,935 registers, mean 474.1 ps at SS)
gave the figures in the next table, as offsets from the mean at SS.

======================================  ======  =========  ==============  ==============
Domain                                  Leaves  Registers  Mean offset     Range
======================================  ======  =========  ==============  ==============
ungated, from the root mux              243     4,784      +2.9            -10.3 to +27.0
``u_refine.u_pipe_gate``                60      1,153      +19.2           +10.4 to +37.8
``u_lane0.u_gate``                      61      1,126      -25.1           -82.3 to -8.4
``u_lane1.u_gate``                      57      1,126      +1.5            -7.3 to +12.8
``u_fill.g_set[0].u_gate``              28      512        -34.1           -48.0 to -18.1
``u_fill.g_set[1].u_gate``              27      512        +1.1            -14.8 to +15.2
eight further gates                     98      1,722      -13.4 to +14.3  --
======================================  ======  =========  ==============  ==============

Of the 1,988 port registers, 1,971 are ungated. Of the 182 over 15 ps at
SS, 175 sit on ungated leaves and are all late; the other 7 are gated, 5 of
them early ``u_lane0`` registers. Every ungated leaf is
ten levels deep. The late ones lie near the west and south edges, where the
port registers sit beside their pins, and their last stage, from the parent
buffer to the leaf buffer, takes 63 to 66 ps over 66 to 90 um of wire (Manhattan distance) (for
example ``clknet_leaf_0_clk_root_regs`` at +26.8 ps, its parent at
x = 62 um and its leaf buffer at x = 7 um), against about 37 ps where the
leaf buffer sits next to its parent. The gated domains differ by up to
53 ps in their means, which sets the tree's 121 ps skew at SS, but hold
only 17 port registers.

3 Trials
========

Each trial is one step in the tree stage; the next table names it.

=====  =====================================================================
Trial  Step
=====  =====================================================================
8a     each leaf buffer over port registers more than 8 ps off the mean is
       hung on the tap of its own gating domain, within 40 um, whose
       estimated arrival brings its port registers nearest the mean; three
       passes with measured corrections, and a leaf that ends further off
       returns to its tap
8b     as 8a, with the leaf buffer's size (``BUFx24`` down to ``BUFx6f``)
       chosen with the tap, from a sweep of all port leaf buffers through
       the sizes
8c     as 8b, with taps limited to nets that drive no register and one
       moved leaf a tap
8d     no tap moves: the parent buffer of each port leaf and then each port
       leaf buffer take the size, from a sweep of all of them through seven
       sizes, that brings their port registers' mean nearest the register
       mean, where it is more than 8 ps off
8e     each clock gate whose registers' mean is more than 6 ps off is hung
       on another tap of the tree, taps of the macro branch excluded, then
       the sizing of 8d
=====  =====================================================================

The stage reports after repair are given in the next table. Run 7's own
tree stage is the baseline; its counts over 15 ps were read from its
database by the same measure.

=============================  ==========  =======  =======  =======  =======  =======
Figure after the tree stage    Run 7       8a       8b       8c       8d       8e
=============================  ==========  =======  =======  =======  =======  =======
port registers over 15 ps, SS  182         165      469      205      69       69
port registers over 15 ps, FF  100         77       299      164      45       52
worst port register, SS (ps)   -43.1       +26.7    +28.2    -40.6    -39.5    -39.0
skew at SS / FF (ps)           121.4/66.1  122.0/   122.0/   121.5/   122.7/   122.8/
                                           66.4     66.6     67.1     67.1     67.0
setup WNS at SS (ps)           +16.6       +6.1     +6.5     +9.1     +16.6    -2.2
hold WNS at FF (ps)            -8.4        -3.7     -10.9    -8.8     -3.4     -4.5
hold cells added               4,559       4,535    4,656    4,636    4,485    4,509
clock-pin slew at TT (ps)      34.0        34.0     32.6     39.2     34.5     34.5
=============================  ==========  =======  =======  =======  =======  =======

Trial 8a moved 12 leaves and returned 5. Taps come about 40 ps apart in
arrival, a level of the tree, and few lie within 40 um of an edge leaf, so
most late leaves found no better tap. Its setup fell by 10.5 ps, its worst path
being ``axi_rdata[30]`` to ``kbuf_write_data[30]``, whose register kept
its clock arrival of run 7 (472.2 ps at SS); the cause of the loss was not
read.

Trial 8b diverged: its worst leaf went from 42.6 ps to 83.3 and 139.6 ps
over the passes, with 58 to 63 leaves moved in each. Several leaves chose
the same tap in one pass, each adding its wire to that tap's load, so the
tap and every leaf on it came late. Trial 8c barred that (trunk taps only,
one moved leaf a tap); it moved 8 leaves, kept the 40 ps worst leaf and
ended worse than run 7.

Trial 8d changes no connection. The parent sizing moved 18 of 42 parents
and the leaf sizing 40 of 142 leaves; a parent's size range moves its port
registers by up to 24.9 ps and a leaf's by up to 12.5 ps. Before repair
its census read::

    port census, after the tree: -42.6 to 27.1 ps at SS, 225 over 15 at SS, 134 at FF
    port census, after parent sizing: -42.5 to 21.3 ps at SS, 255 over 15 at SS, 87 at FF
    port census, after leaf sizing: -39.1 to 17.1 ps at SS, 77 over 15 at SS, 53 at FF

After repair, 66 of the 69 port registers over 15 ps at SS lie on four
ungated leaves at +15.2 to +16.7 ps, beyond what the largest sizes reach,
and three are ``u_lane0.product`` registers 21 to 38 ps early in the
``u_lane0.u_gate`` domain. Setup is unchanged, hold 5.0 ps better, and the
tree stage adds 74 fewer hold cells, so port skew accounts for little of the
hold buffering. The stage took 17:45 at 4 threads, against about 13 minutes
for the same stage without the step at 4 threads.

Trial 8e moved two ``u_ingress`` gates and returned three; the gates of the
large domains (``u_lane0``, ``u_fill.g_set[0]``, ``u_refine.u_pipe_gate``)
found no tap, since the taps that would suit them carry macro branches. In
a probe without that exclusion, hanging ``u_refine.u_pipe_gate`` on the
register tree's root net made every ungated register later, and the other
domains fell 18 to 24 ps behind the mean. A gate needs a trim cell and
driver at its tap, as the macro branch has, before its domain can move.

4 Trial 8d at Global Route
==========================

The global-route stage was run by hand, with 4 threads, on trial 8d's
tree-stage database and, as a baseline, on run 7's, with a census of the
port registers on global-route parasitics added at its end. The baseline
repeated run 7's own stage figures exactly. The figures are given in the
next table.

=================================  ===============  ===============
Figure after global route          Run 7's tree     Trial 8d's tree
=================================  ===============  ===============
port registers over 15 ps, SS      198              229
port registers over 15 ps, FF      149              101
port registers from mean, SS (ps)  -44.3 to +30.4   -40.4 to +22.9
setup WNS at SS (ps)               +28.1            +29.1
hold WNS at FF (ps)                +5.0             +0.7
hold cells added / in total        268 / 4,826      343 / 4,827
=================================  ===============  ===============

On routed clock wires the sizes chosen on placement estimates overshoot:
the late edge of the port registers comes in by 7.5 ps, but more of them
fall early at SS, and the hold cells in total are the same. The sizing
would have to be chosen again on global-route parasitics, or on the
routed clock nets, to hold.

5 Outcome
=========

None of the five trials brings the port registers within 15 ps of the mean,
and none is in the flow. Trial 8d halves the count over 15 ps at the tree
stage but not after global routing, where it gains at FF and loses at SS,
and it saves no hold cells. The port registers stay within sign-off's
46.9 ps in run 7 and in every trial. The gate domains' spread, which sets
the tree's skew, needs branches at the gates like the macro branch; that
is not built.
