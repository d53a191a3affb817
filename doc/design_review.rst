===============================
Ashuelot-APE Design Review
===============================

The architecture plan was reviewed before design work by reviewers who had
only the customer's requirements and the plan. Each finding was shown with a
concrete case worked through the plan, and the plan was then fixed. Findings
R1 to R13 come from that review, and S1 and S2 from a second reading of the
plan. Every fix is now part of the Ashuelot-APE Design Specification, the
Ashuelot-APE Interface Specification or the sign-off limits. Later changes to
the architecture get the same review.

A finding is rated high when it gives wrong results, loses data or misses a
target, and medium when it costs throughput, margin or the reach of a check.
The findings are listed in the next table, with the testbench run or the
sign-off run that covers each.

+------+------------------------------------------------+----------+--------------------------------------------+------------------------------+
| ID   | Failing case                                   | Severity | Fix, or reason for none                    | Covered by                   |
+======+================================================+==========+============================================+==============================+
| R1   | The first word of a query was judged against   | high     | A first-of-query marker travels with the   | ``+test=exact``              |
|      | the previous query's maximum. After a query    |          | word. For it the old maximum is ignored,   |                              |
|      | that ends at 1,000,000, a query whose first    |          | key 2j passes and the maximum is loaded    |                              |
|      | estimates are 307,200 and 256,000 with         |          | from the two estimates alone.              |                              |
|      | threshold 102,400 loses both keys, which pass  |          |                                            |                              |
|      | against a fresh maximum.                       |          |                                            |                              |
+------+------------------------------------------------+----------+--------------------------------------------+------------------------------+
| R2   | Late refined scores were matched by host tag.  | high     | Each accepted query gets a two-bit         | ``+test=exact``, same tag on |
|      | With every query tagged 0, a late score of     |          | sequence number that travels with its      | consecutive queries          |
|      | 20,000 from query 1 lifts query 2's maximum    |          | words, masks, slots and scores, and only   |                              |
|      | above its true 15,000 and drops a key whose    |          | that is matched. The host tag is only      |                              |
|      | estimate plus threshold is 18,000.             |          | echoed.                                    |                              |
+------+------------------------------------------------+----------+--------------------------------------------+------------------------------+
| R3   | A survivor queue overflowed in the burst at    | high     | Decisions go into two survivor masks of    | ``+test=workload``, random   |
|      | the start of each query. At one in four over   |          | 512 bits, searched in index order. The     | data over several segments,  |
|      | two segments about 60% of the first 64 keys    |          | scan stalls only when it starts a segment  | ``FIGURE segment_cycles      |
|      | survive, and a segment stretches to about 281  |          | while both masks are still being fetched.  | 256``                        |
|      | cycles with 32 entries (259 with 64).          |          |                                            |                              |
+------+------------------------------------------------+----------+--------------------------------------------+------------------------------+
| R4   | Registered set-full and set-free flags cost an | medium   | Both hand-offs fall on adjacent edges,     | ``+test=workload``, with an  |
|      | idle cycle at each key-plane set hand-off, so  |          | predicted from the word counters.          | assertion that               |
|      | a segment took 257 cycles.                     |          |                                            | ``fill_ready`` stays high in |
|      |                                                |          |                                            | steady state                 |
+------+------------------------------------------------+----------+--------------------------------------------+------------------------------+
| R5   | Key 2j+1 was judged without the estimate of    | medium   | Keys are judged in index order. Key 2j+1   | ``+test=exact`` (directed    |
|      | key 2j. With a maximum of 10,000, threshold    |          | is compared with the larger of the old     | word), ``+test=random``      |
|      | 14,000 and estimates 20,000 and 4,000, key     |          | maximum and the estimate of key 2j, which  |                              |
|      | 2j+1 passes though 18,000 is below 20,000.     |          | is prepared a stage early.                 |                              |
+------+------------------------------------------------+----------+--------------------------------------------+------------------------------+
| R6   | A reset in mid-traffic left the partners out   | high     | ``rst_n`` resets the four interfaces in    | ``+test=reset_traffic``,     |
|      | of step. With 20 ARs outstanding, the next     |          | the sense of ARESETn, and the partners are | ``+test=reset_min``          |
|      | query's reads receive the old query's 40       |          | reset in the same window. The edge after   |                              |
|      | beats, a DMA that carries on has beat 137      |          | which every ready and valid output is low, |                              |
|      | written as beat 0, and ready outputs stay high |          | and the restart at a segment and packet    |                              |
|      | for edges after ``rst_n`` falls.               |          | boundary, are specified (Ashuelot-APE      |                              |
|      |                                                |          | Interface Specification, section 2.2).     |                              |
+------+------------------------------------------------+----------+--------------------------------------------+------------------------------+
| R7   | A row with a response error entered the        | high     | A row with SLVERR, DECERR or a misplaced   | ``+test=errors``             |
|      | maximum. In a query whose maximum is -204,800, |          | ``axi_rlast`` is sent with the error flag  |                              |
|      | a DECERR row of zeros scores 0 and drops a     |          | and never enters the maximum.              |                              |
|      | later key whose estimate plus threshold is     |          |                                            |                              |
|      | -51,200.                                       |          |                                            |                              |
+------+------------------------------------------------+----------+--------------------------------------------+------------------------------+
| R8   | Gated registers missed the synchronous reset,  | medium   | The clock gate wrapper opens while the     | ``+test=reset_traffic``,     |
|      | and shift paths through the gates went         |          | synchronised reset is asserted. The flow's | gate-level runs from all     |
|      | untimed. A row in the refine array at reset    |          | SDC leaves ``scan_en`` and ``test_mode``   | ones, sign-off shift hold at |
|      | leaves as an extra record afterwards. With     |          | free, and the sign-off modes fix them.     | FF                           |
|      | ``scan_en`` at 1 the timer passes no edge      |          |                                            |                              |
|      | through an ICG, so shift hold is not repaired. |          |                                            |                              |
+------+------------------------------------------------+----------+--------------------------------------------+------------------------------+
| R9   | The sign-off limits left ports and modes       | medium   | A func entry gives driver and load for     | ``signoff run --early`` on   |
|      | unbounded. In func mode ``clk``, ``scan_clk``, |          | every other port, and both clock entries   | the first placed database,   |
|      | ``rst_n``, ``scan_in`` and ``scan_out``        |          | name both modes. Not changed: the cell     | ``signoff validate`` on the  |
|      | matched no port entry, and each clock entry    |          | ceiling of 100,000 bounds synthesis at     | revision's configuration     |
|      | named one mode, so a func SDC that also        |          | twice the planned size, and the placed     |                              |
|      | created ``scan_clk`` had no bound on its       |          | count is reported against 50,000. The      |                              |
|      | period.                                        |          | revision's 0.909 ns is its own             |                              |
|      |                                                |          | configuration's target and goal, and its   |                              |
|      |                                                |          | setup uncertainty of 28.2 ps is stricter   |                              |
|      |                                                |          | than 3% of 0.909 ns.                       |                              |
+------+------------------------------------------------+----------+--------------------------------------------+------------------------------+
| R10  | The north band held most of the logic. At 155  | high     | The refine array and the egress fill a     | density per region after     |
|      | x 233 um the macro columns take the south 175  |          | strip east of the macro block over the     | global placement, in the     |
|      | um, and the first plan put 31,000 of 49,500    |          | full height, with the K buffer at its      | floorplan check              |
|      | cells into the 58 um band above, about 64 to   |          | north end.                                 |                              |
|      | 74% full after growth, while the south held    |          |                                            |                              |
|      | 14%.                                           |          |                                            |                              |
+------+------------------------------------------------+----------+--------------------------------------------+------------------------------+
| R11  | The power grid did not reach the top mesh, and | medium   | Sparse M7 straps at the kit's via cut      | ``check_power_grid`` after   |
|      | the drop was judged at TT. M6 and M8 both run  |          | pitch join the two, the drop is judged at  | the grid stage, sign-off     |
|      | horizontally, so without M7 straps the M8 and  |          | SS, and the bump pitch is specified.       | grid, power and ir with bump |
|      | M9 mesh is not joined to the lower grid, and   |          |                                            | sources                      |
|      | the drop check defaults to 0.70 V while every  |          |                                            |                              |
|      | target holds at 0.63 V.                        |          |                                            |                              |
+------+------------------------------------------------+----------+--------------------------------------------+------------------------------+
| R12  | The base left no margin for 1,100 MHz. The     | medium   | The base keeps SLVT under 20% and is       | slack histogram of the first |
|      | step to 0.909 ns takes 29 ps from every path,  |          | repaired with a setup margin, set from a   | routed base and the trial    |
|      | and repairing the near-critical cones of 32    |          | trial repair at 0.909 ns that counts the   | repair at 0.909 ns, recorded |
|      | MACs by Vt swap needs an estimated 1,600 to    |          | instances touched.                         | in ``runs/``                 |
|      | 2,560 instances against 2,500 allowed.         |          |                                            |                              |
+------+------------------------------------------------+----------+--------------------------------------------+------------------------------+
| R13  | At 16 MACs a row takes four cycles, so 128     | medium   | The workload's survivors are one in four   | ``+test=workload`` at the    |
|      | survivors need 512 cycles a segment against    |          | over each segment at 32 MACs and one in    | chosen ``REFINE_MACS``       |
|      | the goal of 256.                               |          | eight at 16, as the requirements accept.   |                              |
+------+------------------------------------------------+----------+--------------------------------------------+------------------------------+
| S1   | No latest time was set for a refined score to  | high     | A score enters the maximum no later than   | ``+test=feedback``           |
|      | enter the maximum, so a design that never fed  |          | its record is offered on the survivor      |                              |
|      | scores back passed every planned check. In a   |          | stream (Ashuelot-APE Interface             |                              |
|      | two-segment query with threshold 1,024, key 0  |          | Specification, section 6.2).               |                              |
|      | has estimate 25,600 and exact score 30,000.    |          |                                            |                              |
|      | Once key 0's record has been offered, key 512  |          |                                            |                              |
|      | with estimate 25,600 must be dropped.          |          |                                            |                              |
+------+------------------------------------------------+----------+--------------------------------------------+------------------------------+
| S2   | A K base aligned only to 32 bytes makes        | medium   | Bits 5:0 of the base are ignored and       | ``+test=config``             |
|      | two-beat bursts cross 4 KB boundaries. With    |          | ``axi_araddr[5:0]`` is always zero         |                              |
|      | base 0x1020, key 63's row starts at 0x1FE0,    |          | (Ashuelot-APE Interface Specification,     |                              |
|      | and its beats are at 0x1FE0 and 0x2000.        |          | sections 4.2 and 7.1).                     |                              |
+------+------------------------------------------------+----------+--------------------------------------------+------------------------------+

Review of Later Changes
=======================

The changes made after the plan (16 multiply-accumulates, the slot and
credit budgets, query slots freed on both takes, sequence-number matching,
the base alignment, the reset edges, the grouped mask search and the end
record) were reviewed in the same way by a reviewer who had only the
requirements and the changed documents. The findings are listed in the next
table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The exact-decision condition counted from beat 2 of the segment after
       next. In a two-segment query, segment 1's first beat waits for segment
       0's records, which wait for R responses held until that beat, so the
       recipe deadlocks and the last segment never gets a marker.
     - medium
     - The condition counts 272 cycles from the segment's edge T, which is
       set by its own fill, its query and the segment before it, never by a
       later segment's beat (Ashuelot-APE Interface Specification,
       section 6.2).
     - ``+test=exact`` (two-segment query)
   * - C2
     - The port budgets assumed every input goes straight into a flop, but a
       skid buffer's valid or ready input also drives its load enables:
       ``axi_arready`` reaches about 55 registers in 300 ps, 290 ps at
       0.909 ns after uncertainty, and ``fill_valid`` about 1,030.
     - medium
     - The paths are stated and budgeted, and the 0.909 ns column now
       subtracts the uncertainty (Ashuelot-APE Design Specification,
       section 8.2). The placed timing includes them, and they are the worst
       paths at +35.5 ps.
     - placed timing (run 2b), ``signoff`` slack at both revisions
   * - C3
     - The throughput conditions said nothing of the input stream. With every
       listed condition met, a host that sends the next query's header only
       one cycle before the current segment ends loses a cycle at the query
       boundary.
     - medium
     - The conditions require the host to keep query packets queued
       (Ashuelot-APE Interface Specification, section 9).
     - ``+test=workload``

Review of the Closure and Revision Changes
==========================================

The changes that close the base and make the 1,100 MHz revision (the denser
M8 and M9 mesh and the K buffer's M5 straps, hold repair with delay cells,
the ECO stage on the routed database, and the revision's rounds and
sign-off configuration) were reviewed by a reviewer who had only the
requirements and the changed files. The findings are listed in the next
table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Only the revision's final layout was signed off. A first round whose
       edits a second round covers over is never proved equivalent or timed
       at 0.909 ns, although each round must be.
     - medium
     - The revision's configuration takes the round as a variable, and
       ``make signoff`` signs off every round before the last on its own
       (``-D round=round1``) as well as the final layout.
     - ``signoff-round1`` row of the summary
   * - E2
     - The base's grid and scripts changed together with the start of the
       revision, while the requirements freeze the base's scripts for an
       ECO.
     - medium
     - The base was not yet signed off when the grid was strengthened (its
       drop read 3.7% at the K buffer row). The revision is made only from
       the base's database of the commit whose clean run signs the base
       off, and from then on the base's scripts stay as they are.
     - record of the clean run
   * - E3
     - ``repair_timing`` in the rounds could clone gates and swap pins, which
       the requirements do not allow in the revision, and sign-off's logic
       check accepts both.
     - medium
     - The rounds pass ``-skip_gate_cloning`` and ``-skip_pin_swap``.
     - round reports (cells by kind)
   * - E4
     - Sign-off's touched share adds cells resized and cells moved, so a cell
       resized and then moved by legalisation counts twice. With 1,600 such
       cells, 500 swaps and 300 hold buffers the goal reads 5.13% where the
       round's own count reads 3.08%.
     - low
     - None. The goal is the stricter count and can only fail a revision
       that the requirement would pass, never the other way round. The
       round's report lists the cells of each kind, from which both counts
       follow.
     - ``touched_pct`` goal

Review of the Macro Clock Branch
================================

The macro clock branch of the clock tree stage (each macro on a tap of its
own through a trim cell, a driver and a pin buffer, trimmed to a lead of
50 ps at SS) was reviewed against the requirements and the changed scripts
alone, with measurements on copies of the tree and global-route databases of
run 7. Detailed-route parasitics were not measured. The findings are listed
in the next table. None was fixed in run 7, whose commit holds the branch
as reviewed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The lead is set at SS, but the macros' hold time is 50 ps at every
       corner (typical view). At FF the leads after the tree are 22.7 to
       33.5 ps, so the early clock removes about half of the hold that the
       plan counts on, and hold repair still drives 83 and 117 of the 138
       inputs of ``u_kp_a0`` and ``u_kp_a1`` through hold cells.
     - high
     - Open. A lead of about 90 ps at SS would give 50 ps at FF, and the
       macros' input setup has 421 to 543 ps to spare. It changes the
       clock plan, and the leads at FF are reported for that decision.
     - ``clock.rpt`` of the tree stage
   * - F2
     - The lead counts from the mean of all registers, not from each
       macro's own launching registers. Against its own registers the FF
       lead of ``u_kp_a0`` is 3.8 ps and of ``u_kp_a1`` 5.8 ps, against 26.7
       and 29.3 ps from the mean.
     - high
     - Open, as F1. Hold at the macro inputs is repaired and signed off
       whatever the lead.
     - sign-off timing
   * - F3
     - The branch leaves the tree high up, so its path is not shared with
       the launching registers' path. On ``kp_write_data[767]`` to
       ``u_kp_b1`` a nominal lead of 20.9 ps leaves 9.5 ps after the 5%
       derates and 20.6 ps of reconvergence credit.
     - medium
     - Open. Taps nearer the launching registers would share more of the
       path.
     - sign-off timing
   * - F4
     - The trim after hold repair made ``u_kp_b1`` 38 ps later at SS, and
       the saved tree database has hold at -0.6 ps on its inputs (+17.3 ps
       with the branch as it was during repair).
     - medium
     - None in the stage. Global route repairs hold again, and did so in
       run 7 (+5.0 ps).
     - global-route timing report
   * - F5
     - The trim loop keeps its last pass, not its best, and stops at the
       8 ps move threshold, not the 4 ps tolerance of its settings. After
       the tree its worst miss went 78.0, 71.6, 77.5, 22.5 and 34.7 ps.
     - medium
     - The stage fails on a lead outside 50 +- 15 ps, so a bad last pass
       cannot pass unseen. Keeping the best pass is open.
     - lead check of the tree stage
   * - F6
     - Branch slews are not checked. Where no tap lies within reach the
       search takes any tap, which left four driver nets of 87 to 108 um,
       and the pin buffer's input slew at TT reaches 97.6 ps on placement
       estimates and 106.2 ps after global route. ``BUFx6f`` on a K buffer
       macro gives 83.7 ps at its clock pin at SS and about 56 ps at TT.
     - medium
     - Open. On the final layout of run 7 sign-off's electrical check found
       no pin over Liberty's 0.32 ns on any net. Its clock slew check (60 ps
       at TT) reads the register clock pins only, not the macros'.
     - sign-off ``electrical``
   * - F7
     - The lead is set on placement estimates and checked only in the tree
       stage. After global route every SS lead grew by 3.4 to 8.2 ps.
     - low
     - The leads on the final layout are read from its extraction and
       recorded with the run.
     - run record
