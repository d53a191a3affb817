==============================================
Run 9: Clean Build with the Own Mirroring Pass
==============================================

1 Run
=====

Run 9 is a clean build of the flow whose placement and tree stages mirror
cells by the flow's own pass (Trials 9a to 9e: Stages Run Twice): a fresh
clone of commit c93db30 with an empty build folder, in which the one
command::

    make signoff SIGNOFF_RUN="signoff run signoff/ape.toml --record --out build/signoff/ape" \
                 SIGNOFF_ECO_RUN="signoff run signoff/ape_eco.toml --record --out build/signoff/ape-eco"

started at 15:10 UTC. It built every stage of the base from synthesis to
the hand-off views, and the base's sign-off failed on one clock pin's slew
(section 3). ``make`` was stopped during the base's own checks, before the
revision was built. The closure stage was then given a step for such pins
(commits 0f5237e and ee42a8a), the clone was brought to ee42a8a, and the
same command was run again in it from 18:02 UTC: every stage up to detailed
routing had the same input hashes and was kept, apart from the floorplan
stage, whose stamp an earlier start of that command at 0f5237e had renewed
(``flow/load.tcl`` then held the new procedure), and which ran again in
12 seconds and wrote the same database byte for byte (the log of its first
run was overwritten). Run 9 therefore spans two commits: c93db30 up to
detailed routing and ee42a8a from the closure stage on.

2 Stages
========

Each stage ran with 8 threads. Wall times and the stage's own figures
(setup at SS and hold at FF, ps) of the first part of the run are given in
the next table.

=========  =========  ========  ========  ======  ==========================================
Stage      Wall time  Setup     Hold      Cells   Note
=========  =========  ========  ========  ======  ==========================================
synth      0:44       --        --        66,248  same netlist as run 8
floorplan  0:12       --        --        --      same database as run 8
pdn        1:08       --        --        --      same database as run 8
place      7:11       +35.6     -13.9     --      same database as trial 9d; 17,493 cells
                                                  mirrored
cts        9:37       -8.0      +2.0      73,027  4,572 hold cells; 21,301 cells mirrored;
                                                  macro leads 42.9 to 52.5 ps at SS
groute     8:27       +24.2     +5.0      73,248  204 hold cells more, no overflow
droute     90:38      +19.7     +3.7      --      156 hold buffers after the first route,
                                                  993 nets routed again, 0 violations
closure    4:55       +19.7     +3.7      --      nothing under its margins, 0 cells touched
final      7:39       +19.7     +3.7      73,405  clock-pin slew at TT 66.4 ps
views      4:34       --        --        --      LEF, Liberty at SS, TT and FF, SPEF, SDC
=========  =========  ========  ========  ======  ==========================================

The placed database is byte-identical to trial 9d's, and the tree stage,
run once more on it, gave run 9's tree database again (trial 9e). The tree
stage's worst setup path at SS, ``axi_rdata[155]`` to
``kbuf_write_data[155]``, was -8.0 ps after its repair; global routing's
repair took it to +24.2 ps. Detailed routing needed 156 hold buffers after
its first route, where run 8's needed 266, and left hold at +3.7 ps at FF.

3 First Sign-off of the Base
============================

``signoff run signoff/ape.toml --record`` on the final database ended::

    FAIL  clocks       8 of 10 items passed, 1102 s
            fail slew/func/TT: 66.395 ps (at most 60), u_refine.token_follow[1]$_DFF_P_/CLK; 1 of 10935 pins over
            fail slew/shift/TT: 66.395 ps (at most 60), u_refine.token_follow[1]$_DFF_P_/CLK; 1 of 10935 pins over
    SIGNOFF FAIL ape (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed, with setup +20.4 ps, hold +3.7 ps at FF, port
skew 36.9 ps and 73,405 cells. Of the project's own checks of the base,
the scan shift of all 16 chains and the four-state reset on the RTL and
both netlists passed; the SLVT and floorplan checks were not reached before
``make`` was stopped.

Diagnosis, from the final database and its extraction (scratch probe, not
part of the flow): ``u_refine.token_follow[1]`` is the only register clock
pin over 50 ps at TT. It hangs directly on
``clknet_3_4_0_u_refine.pipe_clock``, a net at the third level of the
branch under the refine unit's clock gate, whose ``BUFx12`` at (115.3,
208.4) um also drives four leaf buffers between x = 65.2 and 108.6 um and a
dummy load. The register lies at (100.7, 177.4) um, 31 um south of the
driver, and its routed wire ends with a 66.4 ps edge. The tree stage had
read 55.1 ps there on placement estimates, within its 60 ps check; the
final stage's report read 66.4 ps, as sign-off did. Runs 7 and 8 had 40.7
and 44.5 ps at that check.

Fix (commit 0f5237e, with the procedure moved to ``flow/eco.tcl`` in
ee42a8a so that only the closure and final stages depend on it): the
closure stage measures every register clock pin at TT on the routed
extraction, in functional mode as the final stage does, and gives each pin
over 55 ps (5 ps inside sign-off's limit) a ``BUFx4`` placed beside its
register, driving that pin alone. The buffer is legalised and routed by the
stage's ECO steps with the rest of its edits, and the stage's report gives
the worst clock-pin slew before and after.

4 Closure Stage at ee42a8a
==========================

In the same clone at ee42a8a, ``make signoff`` ran the closure stage again
on run 9's routed database (18:02 to 18:35 UTC). Its report read::

                                           routed    swapped   repaired   rerouted
    setup WNS (SS)                           19.7       19.7       19.7       21.0 ps
    hold WNS (FF)                             3.7        3.7        3.7       -1.2 ps
    hold TNS (FF)                             0.0        0.0        0.0       -1.3 ps
    hold WNS (SS)                             6.1        6.1        6.1       -0.1 ps
    cells added                                 1
    clock buffers added                         1
    clock-pin slew at TT, routed/rerouted       66.4       39.2 ps
    nets routed again                           6

The new buffer brought the pin's slew from 66.4 to 39.2 ps, and the ECO
route ended with 0 violations (55 after its first pass), but hold at FF
went from +3.7 ps to -1.2 ps on the extraction after the route. The two
missed endpoints are scan paths inside the refine unit,
``u_refine.query_operand[25]`` to ``u_refine.query_chunks[24]`` (-1.2 ps)
and ``query_operand[18]`` to ``query_chunks[8]`` (-0.1 ps). A probe of the
clock pins' early arrival at FF on both extractions (scratch script, not
part of the flow) shows the launching register's clock moved, not the
capturing one's: ``query_operand[25]`` from 241.3 to 232.9 ps,
``query_chunks[24]`` 227.6 ps on both, and ``token_follow[1]`` from 211.1
to 224.8 ps behind its new buffer. (The message of commit e381ce9 says the
capture clock moved; the probe shows the launch clock did.) The closure stage repairs
hold before it routes, on the droute stage's extraction with the new
buffer's nets unextracted, so it saw +3.7 ps and added nothing. ``make``
was stopped during the final stage's hand-off views, before the sign-off,
since the flow's own extraction had given sign-off's hold to 0.1 ps in
runs 7 and 8.

Fix (commit e381ce9): the closure stage runs its script twice. The second
pass opens the first pass's database and extraction and repairs, with the
same margins, whatever the first pass's routing moved.

5 Trial 9f: Second Closure Pass and Sign-off of the Base
========================================================

The second closure pass of e381ce9 was run by hand (``CLOSURE_PASS=2``) in
a scratch clone of e381ce9 whose build folder linked run 9's stages up to
detailed routing and held a copy of run 9's closure database and
extraction from ee42a8a, the first pass's output (section 4). The final
stage and ``signoff run signoff/ape.toml`` (without ``--record``) followed
in the same clone. The pass's report read::

                                           routed    swapped   repaired   rerouted
    setup WNS (SS)                           21.0       21.0       21.0       21.0 ps
    hold WNS (FF)                            -1.2       -1.2        1.7        1.7 ps
    hold TNS (FF)                            -1.3       -1.3        0.0        0.0 ps
    hold WNS (SS)                            -0.1       -0.1        4.0        4.1 ps
    cells added                                 4
    clock buffers added                         0
    clock-pin slew at TT, routed/rerouted       39.2       39.2 ps
    nets routed again                          15

Four hold buffers mended both endpoints, and the hold that the pass
predicted before routing (+1.7 ps) held after it. The ECO route ended with
0 violations (10, 6 and 0 in its last three passes). The sign-off ended::

    PASS  clocks       10 of 10 items passed, 950 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ape: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the figures with ``runs/signoff.csv`` as it
stood at e381ce9, that is run 8's. The main figures, against run 8's and
run 9's first sign-off, are given in the next table.

==================================  ==============  ==============  ==============
Figure                              Run 8           Run 9, first    Trial 9f
==================================  ==============  ==============  ==============
verdict                             PASS (29)       FAIL (clocks)   PASS (30)
setup WNS, both modes, all corners  +29.7 ps        +20.4 ps        +21.5 ps
hold WNS, both modes, all corners   +0.6 ps (FF)    +3.7 ps (FF)    +1.7 ps (FF)
clock-pin slew at TT                44.5 ps         66.4 ps         39.2 ps
clock latency, skew                 410 ps, 116.4   410 ps, 108.6   410 ps, 108.7
port skew                           40.8 ps         36.9 ps         36.8 ps
placed cells                        73,580          73,405          73,410
standard-cell area                  10,061 um2      10,047 um2      10,048 um2
static drop, ``VDD``                2.02%           2.02%           2.02%
power at the workload               78.1 mW         78.1 mW         78.1 mW
DRC errors (stock markers), LVS     0 (73,107),     0 (73,374),     0 (73,374),
                                    clean           clean           clean
==================================  ==============  ==============  ==============

The clock tree on trial 9f's final layout, from the probe script of runs 7
and 8 on the final database with the flow's own extraction (scratch folder,
not part of the flow), is given in the next table.

======================================  ===================  ===================
Figure                                  Run 8, final         Trial 9f, final
======================================  ===================  ===================
register mean latency, SS / FF          439.7 / 235.4 ps     439.8 / 235.1 ps
register spread, SS / FF                123.7 / 74.7 ps      115.0 / 69.3 ps
macro leads at SS                       36.8 to 57.2 ps      37.6 to 56.3 ps
macro leads at FF                       21.7 to 33.5 ps      22.8 to 36.5 ps
port registers from the mean, SS        -43.9 to +41.8 ps    -38.8 to +37.7 ps
port registers over 15 ps, SS / FF      620 / 336            597 / 123
hold cells (delay cells among them)     5,103 (4,815)        4,930 (4,736)
======================================  ===================  ===================

Trial 9f is not a clean build: it joins a clean build of c93db30 up to
detailed routing, the first closure pass of ee42a8a and the second pass of
e381ce9, run by hand. The revision was not built on it, and its hand-off
views were not written.

6 Not in This Run
=================

Neither the revision's rounds nor ``signoff run --release`` ran on run 9
or trial 9f, and no clean ``make signoff`` of the flow at b7ae0d7 or later
has been run; release 1.0 (b979898, run 8) is the signed-off build.
Commit b7ae0d7 changes only the names of the closure stage's clock buffers,
so that a buffer of the second pass cannot take the first pass's name.
Commit b65c20e moves ``clock_pin_slews`` to ``flow/load.tcl`` and has the
tree stage call it in place of its own copy of the loop; the tree stage
run with it on run 9's placed database gave run 9's tree database and
reports again, and the final stage on trial 9f's closure database the same
report. Since ``flow/load.tcl`` is an input of every stage, a build at
b65c20e rebuilds from the floorplan.
