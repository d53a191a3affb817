==============================================
Run 7: Clean Build with the Macro Clock Branch
==============================================

1 Run
=====

Run 7 is a clean build: a fresh clone of commit e3b85c5 with an empty build
folder, in which the command::

    make signoff SIGNOFF_RUN="signoff run signoff/ape.toml --record --out build/signoff/ape" \
                 SIGNOFF_ECO_RUN="signoff run signoff/ape_eco.toml --record --out build/signoff/ape-eco"

built every stage from synthesis to detailed routing. The commit differs
from run 6's in the clock tree stage, whose macro branch is the one of trial
6f (Trials 6a to 6f: Clock Tree, Grid and ECO Stage, section 7) with a check
of each macro's lead, and in two procs that the closure stage and the
revision's rounds now share. The closure stage failed (section 4). The
clone was moved to commit e3d550e, which changes only the ECO procs, the
specification and the design review, and the targets of ``make signoff``
were run again from the closure stage on: ``make final views-base``, then
``make signoff-base`` beside ``make eco views-eco``, then ``make
signoff-eco`` and ``make signoff-summary``, with the same sign-off commands.
Every stage up to detailed routing had the same input hashes at both commits
and was not run again. Like run 6, the run is therefore a clean build but not
one ``make signoff`` at one commit.

2 Stages
========

Each stage ran with 8 threads. Wall times and the stage's own figures (setup
at SS and hold at FF, ps) are given in the next table.

=========  =========  ========  ========  ======  ==========================================
Stage      Wall time  Setup     Hold      Cells   Note
=========  =========  ========  ========  ======  ==========================================
synth      0:36       --        --        66,248  20,421 um2 of cells
floorplan  0:12       --        --        --      core 161.568 x 244.080 um, 52.4%
pdn        0:58       --        --        --      as run 6
place      5:56       +35.5     -13.9     67,613  55.5% utilisation, as run 6
cts        9:35       +16.6     -8.4      73,012  4,559 hold cells; macro leads 44.7 to
                                                  54.5 ps at SS
groute     8:36       +28.1     +5.0      73,304  268 hold cells more, no overflow
droute     91:09      +21.8     -0.3      --      233 hold buffers after the first route,
                                                  1,673 nets routed again, 0 violations
closure    26:04      +21.9     +2.1      --      at e3d550e: 2 hold buffers, 13 nets
                                                  routed again, 0 violations
=========  =========  ========  ========  ======  ==========================================

The tree stage took four minutes longer than in run 6, for the branch's
sweep of 15 pairs and its trim passes. Its log prints the hold buffers of
the last repair pass only (``RSZ-0032 Inserted 51 hold buffers``); the
count in the table is that of new ``hold*`` cells in the database.

3 Macro Clock Branch
====================

Each macro hangs on a tap of its own through a trim cell, a driver and a pin
buffer. The leads (register mean minus the macro's clock-pin arrival) are
given in the next table, from the tree stage's report and from the final
layout with its extraction, the latter read by a probe script in a scratch
folder that is not part of the flow. The tree stage's check of 50 +- 15 ps
at SS passed. The same stage with a window of 1 ps, on a copy of run 7's
placed database in a scratch folder, failed as it must::

    Error: cts.tcl, 677 macro clock leads outside 50.0 +- 1.0 ps at SS: u_kbuf0.u_ram 54.5 ps, ...

=============  =============  =============  =============
Macro          Run 6, final   Tree           Final
               SS / FF (ps)   SS / FF (ps)   SS / FF (ps)
=============  =============  =============  =============
u_kbuf0        51.4 / 26.6    54.5 / 29.9    55.0 / 32.4
u_kbuf1        9.7 / 2.3      48.7 / 28.4    45.8 / 29.1
u_kbuf2        8.6 / 1.4      50.8 / 25.1    54.3 / 30.9
u_kbuf3        -37.1 / -21.3  51.0 / 22.7    57.7 / 29.9
u_kp_a0        36.9 / 16.2    46.5 / 26.7    35.8 / 21.1
u_kp_a1        32.6 / 14.0    47.4 / 29.3    40.5 / 26.9
u_kp_a2        26.6 / 11.5    47.0 / 26.3    37.5 / 21.9
u_kp_a3        28.9 / 15.1    52.6 / 33.5    45.2 / 30.9
u_kp_b0        70.2 / 34.8    46.9 / 23.0    47.8 / 25.7
u_kp_b1        12.6 / 0.8     44.7 / 29.6    48.9 / 33.8
u_kp_b2        7.1 / -3.4     52.3 / 32.5    43.2 / 29.0
u_kp_b3        35.6 / 17.6    49.0 / 31.4    47.3 / 31.2
=============  =============  =============  =============

On the final layout with its extraction every macro lies within 15 ps of
+50 ps at SS (35.8 to 57.7 ps), against -37.1 to +70.2 ps in run 6. The
worst, ``u_kp_a0`` at 35.8 ps, fell 10.7 ps from the tree stage to the final
layout, since the lead is set on placement estimates and no later stage
trims it (design review finding F7). At FF the leads are 21.1 to 33.8 ps,
about half of those at SS, while the macros' hold time is 50 ps at every
corner (finding F1).

The register tree itself is unchanged. On the final layout the mean
latency is 440.7 ps at SS and 235.4 ps at FF, the spread 119.1 ps and
67.2 ps. The 1,988 registers on port paths lie from -43.8 to +31.4 ps of the
mean at SS (247 over 15 ps, against 438 in run 6) and from -23.3 to +23.8 ps
at FF (107 over 15 ps, against 354), within sign-off's 46.9 ps but not
within the 15 ps asked for. The final database holds 5,061 hold cells, 4,802
of them delay cells, against 5,818 and 5,616 in run 6.

4 Closure Failure
=================

Detailed routing left hold at -0.3 ps at FF on
``u_fill.u_skid.skid_data[476]``. At e3b85c5 the closure stage added two hold
buffers, which brought hold to +2.1 ps before routing. The router, opened
on the routed database, started from 561 violations, though the routing
stage had ended with none, and stopped in its third pass on the same pin as
in run 6::

    [INFO DRT-0199]   Number of violations = 561.
    [INFO DRT-0199]   Number of violations = 491.
    [ERROR DRT-1231] Pin kp_write_data\[205\]$_DFF_P_/SI does not have access point
    ECO route stopped with DRT-1231; every signal net is routed again from its guides

The stage then removed every signal wire and routed the block again from its
guides, the path that run 6 had not needed. That route went from 15,495
violations to 486 in eight passes and stayed at 486 for the other 56, and
the stage failed::

    Error: closure.tcl, 46 detailed routing of the ECO ends with 486 violations

Of the 486, 465 are metal spacing on M1 and M2, 406 of them against
``VDD`` or ``VSS``, and 88 of the block's 113 trunk nets, which carry the
double-spacing rule of the tree stage, are among the nets named. The
routing stage had routed the same nets under the same rule and ended clean,
so a router opened on the routed database applies the rule to the trunk
wires against the rails where the first router did not. The ECO routes of
run 6 and trial 6c also carried 430 to 1,406 violations before DRT-1231
(Trials 6a to 6f: Clock Tree, Grid and ECO Stage, section 4); their classes
were not read.

Commit e3d550e drops the trunk rule in ``eco_open`` before any ECO edit.
The same closure stage on a copy of the routed database in a scratch folder
then started from 97 violations in its first pass instead of 561; it was
stopped there, since the closure stage of the resumed run repeats it.
The resumed run's closure stage, at e3d550e, added the same two hold
buffers and routed 13 nets again without DRT-1231, the violations falling
from 97 to 27, 1, 1 and 0 in five passes. Its report read::

                                           routed    swapped   repaired   rerouted
    setup WNS (SS)                           21.8       21.8       21.8       21.9 ps
    hold WNS (FF)                            -0.3       -0.3        2.1        2.1 ps
    cells touched                               2
    nets routed again                          13

5 Sign-off of the Base
======================

``signoff run signoff/ape.toml --record`` on the final database ended::

    SIGNOFF PASS ape: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and the project's own checks passed (scan shift of all 16 chains, four-state
reset on the RTL, the synthesised and the final netlist, SLVT share, and the
floorplan targets). ``runs/signoff.csv`` holds the figures that this run recorded.
The main figures are given in the next table, against run 6.

==================================  ===================  ===================
Figure                              Run 6                Run 7
==================================  ===================  ===================
setup WNS, both modes, all corners  +16.4 ps             +20.8 ps
hold WNS, both modes, all corners   +1.3 ps (FF)         +1.2 ps (FF)
placed cells                        74,275               73,539
standard-cell area                  10,111 um2           10,059 um2
SLVT share                          0.2%                 0.2%
static drop, ``VDD``                2.02% (12.7 mV)      2.02% (12.7 mV at
                                                         ``u_kbuf3``)
static drop, ``VSS``                1.74% (11.0 mV)      1.74% (11.0 mV)
power at the workload               78.1 mW              78.1 mW (48.1 in
                                                         macros)
clock latency, skew                 410 ps, 111.5 ps     411 ps, 110.6 ps
clock-pin slew at TT                40.6 ps              40.7 ps
port skew at SS                     39.6 ps              40.8 ps (limit 46.9)
DRC errors, LVS                     0, clean             0, clean
==================================  ===================  ===================

Sign-off's clock slew check reads the 10,935 register clock pins; the 12
macro clock pins are in its tree check but not in its slew check. Its
electrical check found no pin over Liberty's transition limit (0.32 ns) on
any net, the branch nets included.

6 Revision Rounds
=================

Round 1 started from the base's final database with the constraints at
0.909 ns. Its report read::

    Round 1 at 909.0 ps
                                        start     edited     routed
    setup WNS (SS)                       11.8       11.8       11.8 ps
    hold WNS (FF)                         2.1        2.1        2.1 ps
    touched share                        0.00 % (bound 5.0 %)

No path lay within the 3 ps setup margin and no hold below 0.5 ps, so the
round swapped, sized and routed nothing, and round 2 likewise. The
revision's layout is the base's, refilled. ``make signoff-eco`` then ended::

    SIGNOFF PASS ape-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ape-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

for the final layout and for round 1. On the final layout ``frozen`` reports
0 changes of logic, pins, outline, M8 and M9 and 0 cells added, removed,
resized or moved, and ``touched_pct`` is 0. Setup is +10.7 ps at 0.909 ns,
hold +1.2 ps, the drop 2.08% for ``VDD`` and 1.79% for ``VSS``, and the
power 80.4 mW. The project's checks passed on the revision too, and the
run's summary (``build/signoff/summary.txt``) read ``SUMMARY PASS`` on all 13
rows. The hand-off views of both revisions were built by make under
``build/ape/views/`` and ``build/ape_eco/views/``.

``signoff run --release`` was then run on the same build for each
configuration, each beside one of the other sign-off runs. Both passed::

    SIGNOFF PASS ape: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ape-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

7 Not in This Run
=================

A step that brings the port registers within 15 ps of the mean is not in
the flow, and the macro branch's lead is not trimmed or checked after the
tree stage (design review findings F1 to F7). DRC covered sign-off's default
windows. The whole-block route after DRT-1231 ran only at e3b85c5, where it
failed; it has not been run since the trunk rule is dropped. The run spans
two commits, so it is not the single ``make signoff`` at one commit that a
release needs.
