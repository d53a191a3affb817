=====================================
Trials 9a to 9e: Stages Run Twice
=====================================

1 Question
==========

Runs 7 and 8 built the same flow from the same stage inputs at 8 threads,
and their placed databases differed: the placement's last step,
``optimize_mirroring``, mirrored 21,042 cells in run 7 and 21,044 in run 8,
and every later stage followed (Run 8: Release Build at One Commit,
section 2). These trials ran single stages again in scratch folders, at the
flow's 8 threads, on copies of run 8's databases, and compared the results
byte for byte with run 8's (sha256 of the database, ``cmp`` of each report).

2 Trial 9a: Placement with optimize_mirroring
=============================================

The placement stage of b979898 ran twice more on run 8's grid database,
which is byte-identical to run 7's. Both runs were started under ``setarch
-R``, with address-space randomisation off, to test whether the variation
follows the addresses alone. Every line of the four logs is the same up to
the mirroring step, including the half-perimeter before it (492,143.7 um)::

    run 7:     [INFO DPL-0020] Mirrored 21042 instances
    run 8:     [INFO DPL-0020] Mirrored 21044 instances
    trial a:   [INFO DPL-0020] Mirrored 21041 instances
    trial b:   [INFO DPL-0020] Mirrored 21044 instances

Trial b's database is byte-identical to run 8's; trial a's differs. In the
public OpenROAD source that was read (``src/dpl/src/OptMirror.cpp``, a
recent revision, not checked against the installed build's), the command
collects the
nets from a hash map keyed by their addresses, sorts them by half-perimeter,
and visits the cells in that order, so nets of equal length come in the
order of their addresses. With randomisation off the addresses still
changed between runs, so they depend on more than the layout of the address
space; memory freed by the placer's worker threads is the likely cause, and
was not traced further.

3 Trial 9b: Tree stage
======================

The tree stage of b979898 ran once more on run 8's placed database. Its
database and all four reports (clock, paths, skew, timing) are
byte-identical to run 8's. The stage also called ``optimize_mirroring``
after its repair, which gave the same result in this one repeat.

4 Trial 9c: Global route stage
==============================

The global route stage of b979898 ran once more on run 8's tree database.
Its two reports (paths, timing) and the DEF and route guides written from
its database are identical to run 8's, and the logs differ only in run
times. The databases themselves differ in 262 bytes about 0.8 MB into the
77 MB file; what those bytes hold was not identified. The detailed route
stage computes its own pin access again, but whether it gives the same
result from both databases was not run.

5 Trial 9d: Own mirroring pass
==============================

Commit 74132cc replaced the placement's ``optimize_mirroring`` with a pass
of the flow's own (``mirror_cells``, then in ``flow/place.tcl``): it visits the movable core
cells in the database's order, mirrors each about its vertical axis, and
keeps the mirror where the half-perimeter of the cell's nets falls. Supply
and special nets and nets of more than 100 cell pins are not counted, as in
the command. Two placement runs of 74132cc from run 8's grid database gave
the same database byte for byte, and the same six reports::

    mirror_cells: mirrored 17493 cells, half-perimeter 489788.9 um before, 486241.6 um after

That is 0.72% less half-perimeter over the counted nets, where the command
gave 0.7% over all nets. The placed timing is that of run 8 within 0.1 ps:

========================  ============  ============
Placement, 8 threads      run 8         trial 9d
========================  ============  ============
setup WNS at SS           +35.5 ps      +35.6 ps
setup TNS at SS           0             0
hold WNS at FF            -13.9 ps      -13.9 ps
hold TNS at FF            -6,592.0 ps   -6,592.8 ps
========================  ============  ============

The pass took about 5 seconds. The tree stage also ended its repair with
``optimize_mirroring``; from c93db30 both stages call the pass, which moved
to ``flow/load.tcl`` unchanged apart from printing its own line. Run 9 is
the clean build of c93db30.

6 Trial 9e: Tree and global route of run 9 again
================================================

While run 9 routed in detail, its tree stage ran once more on run 9's
placed database, and its global route stage once more on run 9's tree
database, in scratch folders with the scripts of c93db30 and 8 threads.

* Run 9's placed database is byte-identical to both of trial 9d's (same
  sha256), so placement of c93db30 has now given the same database three
  times.
* The tree stage gave a database and four reports byte-identical to run
  9's, with the same line from the pass::

      mirror_cells: mirrored 21301 cells, half-perimeter 521629.1 um before, 517258.0 um after

* The global route stage gave the same reports and the same log apart from
  run times; the databases differ in 616 bytes about 0.8 MB into the file,
  as in trial 9c.

So the stages up to the tree now repeat exactly at 8 threads. The small
difference in the global route database is left as found; the detailed
route, closure and final stages were not run twice.
