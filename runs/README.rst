==================
Ashuelot-APE Runs
==================

1 Table of Runs
===============

Every run that decided something is listed in the next table, with its record.
Slack is in ps at SS for setup and at FF for hold. Area is the standard-cell
area in um2 (Liberty area for synthesis, placed outline area after placement).
A dash means the stage did not produce the figure.

===  =========  =========  ======  =====  =====  =====  ========  ===  ======  =====================
Run  Commit     Stage      Cells   WNS    TNS    Hold   Overflow  DRC  Area    Record
===  =========  =========  ======  =====  =====  =====  ========  ===  ======  =====================
1a   ca1e731    synthesis  83,901  --     --     --     --        --   10,088  first_synthesis.rst
1b   ba9b368    synthesis  75,092  --     --     --     --        --   9,172   first_synthesis.rst
1c   ba9b368    synthesis  66,248  --     --     --     --        --   8,249   first_synthesis.rst
2a   ba9b368    placement  76,511  +12.7  0      -13.7  --        --   --      first_placement.rst
2b   559c77f    placement  67,613  +35.5  0      -13.9  --        --   9,498   first_placement.rst
3    (scratch)  final      78,261  +2.6   0      -61.1  0         0    10,401  first_route.rst
3b   (scratch)  final      77,828  +14.2  0      -57.0  0         0    10,371  logic_power_decks.rst
4    dde21bb    final      77,891  -31.6  -89.6  -0.4   0         0    10,375  routed_base.rst
5    ce2853a    final      77,891  +5.8   0      -0.4   0         0    10,375  routed_base.rst
6a   (scratch)  groute     74,028  +27.2  0      +0.9   0         --   --      closure_trials.rst
6f   (scratch)  groute     73,352  +28.7  0      +5.0   0         --   --      closure_trials.rst
6    21bcce6    final      74,275  +16.4  0      +1.3   0         0    10,111  clean_run.rst
6r   ac25550    revision   74,275  +6.3   0      +1.3   0         0    10,111  clean_run.rst
7    e3d550e    final      73,539  +20.8  0      +1.2   0         0    10,059  branch_run.rst
7r   e3d550e    revision   73,539  +10.7  0      +1.2   0         0    10,059  branch_run.rst
8a   (scratch)  cts        72,988  +6.1   0      -3.7   --        --   --      port_trials.rst
8b   (scratch)  cts        73,109  +6.5   0      -10.9  --        --   --      port_trials.rst
8c   (scratch)  cts        73,089  +9.1   0      -8.8   --        --   --      port_trials.rst
8d   (scratch)  cts        72,938  +16.6  0      -3.4   --        --   --      port_trials.rst
8e   (scratch)  cts        72,962  -2.2   -2.2   -4.5   --        --   --      port_trials.rst
8    b979898    final      73,580  +29.7  0      +0.6   0         0    10,061  release_run.rst
8r   b979898    revision   73,580  +19.6  0      +0.6   0         0    10,061  release_run.rst
9a   (scratch)  placement  67,613  +35.5  0      -13.9  --        --   9,498   repeat_trials.rst
9b   (scratch)  cts        73,015  +16.6  0      -8.4   --        --   --      repeat_trials.rst
9c   (scratch)  groute     73,309  +29.1  0      +5.0   0         --   --      repeat_trials.rst
9d   (scratch)  placement  67,613  +35.6  0      -13.9  --        --   9,498   repeat_trials.rst
9e   (scratch)  groute     73,248  +24.2  0      +5.0   0         --   --      repeat_trials.rst
9    c93db30    final      73,405  +20.4  0      +3.7   0         0    10,047  repeat_run.rst
9    ee42a8a    closure    73,406  +21.0  0      -1.2   --        --   --      repeat_run.rst
9f   (scratch)  final      73,410  +21.5  0      +1.7   0         0    10,048  repeat_run.rst
10   8374ece    groute     73,248  +24.2  0      +5.0   0         --   --      shift_run.rst
10   8374ece    droute     --      +19.7  0      +3.7   --        --   --      shift_run.rst
10   d617a47    closure    --      +21.0  0      +1.7   --        --   --      shift_run.rst
10   d617a47    final      73,410  +21.0  0      +1.7   --        --   10,048  shift_run.rst
10   3e9a2ca    sign-off   73,410  +21.5  0      +1.7   0         0    10,048  shift_run.rst
10r  3e9a2ca    revision   73,410  +11.3  0      +1.7   0         0    10,048  shift_run.rst
===  =========  =========  ======  =====  =====  =====  ========  ===  ======  =====================

Run 1a used the RTL of that commit with the refine-side units as they stood
in the working tree before ba9b368. Run 2a is the placement of the 32-MAC
netlist of run 1b.

Run 3 was built from the committed RTL and flow through placement with an
earlier revision of the back-end scripts, kept outside the repository; its
WNS and hold are sign-off's figures over both modes and all corners, and its
DRC column is the router's count (KLayout DRC was not run).

Run 3b is a routed database of the back-end scripts just before commit
dde21bb, kept outside the repository. It was used for the first sign-off of
the logic, power and deck checks; its WNS and hold are sign-off's. DRC in runs
3b to 5 is sign-off's KLayout count over its default windows.

Runs 4 and 5 were built and signed off with the commit named. Run 5 reused
run 4's stages up to detailed routing, whose inputs were unchanged, and
rebuilt the closure and final stages. Its figures are the sign-off's over
both modes and all corners, and ``runs/signoff.csv`` holds them as written
by ``signoff run --record``.

Trials 6a to 6e ran on copies of run 5's databases and trial 6f on run 6's
placed database, in scratch folders with the scripts named in their record;
their figures are the flow's own stage reports. Run 6 is the clean build:
a fresh clone with an empty build folder, at 5212c30 up to detailed routing
and at 21bcce6 from the closure stage on, whose figures are sign-off's and
are held in ``runs/signoff.csv``. Run 6r is the revision built in the same
clone from run 6's final database, with its sign-off at ac25550.

Run 7 is the second clean build, with the macro clock branch of trial 6f
in the flow: a fresh clone with an empty build folder, at e3b85c5 up to
detailed routing and at e3d550e from the closure stage on, whose figures
are sign-off's and are held in ``runs/signoff.csv``. Run 7r is the revision
built in the same clone from run 7's final database at e3d550e.

Trials 8a to 8e ran the tree stage on copies of run 7's placed database in
scratch folders, each with one added step, and their figures are the
stage's own reports. Run 8 is the release build: one ``make signoff`` from a
fresh clone of b979898 with an empty build folder, which built and signed
off the base and the revision; its figures are sign-off's and are held in
``runs/signoff.csv``.

Trials 9a to 9c ran single stages of b979898 again on copies of run 8's
databases, in scratch folders, and compared the results byte for byte with
run 8's; trial 9d ran the placement stage of 74132cc twice, and trial 9e
the tree and global route stages of c93db30 again on run 9's databases.
Their figures are the stages' own reports.

Run 9 is a clean build of c93db30, with the flow's own mirroring pass: a
fresh clone with an empty build folder, whose base failed sign-off on one
clock pin's slew; its first row gives sign-off's figures. Its second row
is the closure stage of ee42a8a run in the same clone on run 9's routed
database, with the stage's own figures. Trial 9f ran the second closure
pass of e381ce9 by hand on a copy of that closure database, then the final
stage and the base's sign-off, in a scratch clone; its figures are
sign-off's.

Run 10 is a clean build of the head on a new, slower machine, with the
mended shift mode: a fresh clone of 9646eba with an empty build folder,
brought to 8374ece during the tree stage (no stage input differs between
the two), with the closure and final stages at d617a47. Its first four
rows are the stages' own reports. The hand-off views, the sign-offs and the
revision ran at 3e9a2ca in a fresh clone whose build folder was run 10's,
every stage's inputs having the same content; the rows at 3e9a2ca are
sign-off's figures over both modes and all corners, with the shift mode
clocking every register, and are held in ``runs/signoff.csv``. Run 10r is
the revision built in that clone from run 10's final database. Run 10 is
the build of release 1.1.
