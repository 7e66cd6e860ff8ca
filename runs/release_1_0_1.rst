Release 1.0.1: a repeatable base
================================

Release 1.0.1 is the design of release 1.0, built so that every clean
checkout gives the same databases. Release 1.0's tree stage could end in
either of two databases from the same input (run record Closure of the
column floorplan, section Repeatability), so two clean builds of one commit
could differ by a register's place and orientation and in every figure after
it. Run release-1.1 took the other database from route-9's and failed only
``record``. This record gives the cause, the workaround and its cost, what
the repeatable base then missed and how that was fixed, and the hashes.

Every run here is ``make signoff`` in a clean clone of the named commit with
``build`` a link to an empty folder on 8 threads, or ``make repeat-STAGE``
(``scripts/repeat_stage.sh``), which runs one stage several times from one
input database, each run in a folder of its own, and hashes what it writes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it is
   * - rep-1, rep-2
     - ``f9986a8``
     - ``optimize_mirroring`` left out, side by side
   * - attempt A
     - ``7515280``
     - rep-1 with the crossing buffers after legalisation and the clock
       balance kept to one side of a column; stopped in its ECO stage
   * - attempt B
     - ``dc5873a``
     - attempt A with the ECO's clock balance on extracted parasitics
   * - attempt C
     - ``bdd61de``
     - attempt B without the one-side rule of the clock balance; stopped
       after detailed route
   * - attempt D
     - ``baa9f04``
     - attempt C with unloaded tree buffers removed in the ECO, on attempt
       C's routed database
   * - attempt E
     - ``81ff75b``
     - attempt B with unloaded tree buffers removed in the ECO, on attempt
       B's routed database
   * - rep-3
     - ``81ff75b``
     - attempt E's flow from a clean clone
   * - attempt F
     - ``92a1f86``
     - attempt E with a chain ahead of each early register that hangs
       straight on a tree net above the leaves; taken out again in
       ``f1ff6ed``
   * - rep-4
     - ``fcdc7b9``
     - attempt E's flow from a clean clone on a new machine
   * - attempt G
     - ``bfd2707`` to ``b8e22ac``
     - ECO rounds that route only the nets they touch, chains ahead of lone
       early registers, clock gates balanced as a whole, each round in a
       session of its own; built on rep-4's routed database
   * - rep-5
     - ``b8e22ac``
     - attempt G's flow from a clean clone, whose sign-off made the record
   * - final-1, final-2
     - 6d23884
     - rep-5's flow with the record, side by side

The tool fault
--------------

``optimize_mirroring`` flips cells to shorten the half-perimeter wire. In
the installed OpenROAD it builds its list of net boxes from a map keyed by
each net's address and sorts it by wirelength alone with an unstable sort,
so nets of equal wirelength are visited in the order of their heap
addresses. Later OpenROAD releases break the tie on the net's id. We did not
read the tool's source; the runs below show what such an order predicts,
that the outcome follows the process's memory layout.

The tree stage's second session (``flow/lib/cts_repair.tcl``) was run on
route-9's ``4_1_cts.odb``, on 8 threads, with the flow of ``b5e94fe``.
Database A is route-9's (1,574,398.7 um after ``optimize_mirroring``), B is
release-1.1's (1,574,398.5 um).

.. list-table::
   :header-rows: 1

   * - Runs
     - Started with
     - Outcome
   * - 6
     - the same folders and environment
     - B six times
   * - 5
     - address randomisation off (``setarch x86_64 -R``)
     - A twice, B three times
   * - 6
     - an environment variable of n x 1000 bytes in run n
     - A four times, B twice

The closure record had already found three A and three B in six runs, and
two and one in three runs on one thread. Turning off address randomisation
does not fix the outcome, and neither does the thread count, but the size of
the environment, which moves the heap, does change it. The hashes are in
``runs/excerpts/release_1_0_1/repeat_tree_old_*.txt``. The sixth run with
randomisation off was lost: the script was edited while the batch ran.

The workaround
--------------

``optimize_mirroring`` is left out of both stages that called it,
placement and the tree stage, each with a one-line reason in the script.
Starting the tool in a fixed way (randomisation off, a fixed environment)
would not have served, since randomisation off still gave both outcomes.
Route-9's logs give what it was worth: 13,609 cells mirrored after
placement for 2.1% of the half-perimeter wire (1,436,494.9 to
1,405,993.1 um), and 15,310 after the tree for 2.2% (1,609,712.3 to
1,574,398.7 um). Without it, rep-1's tree stage ended at 1,609,987.9 um.

Other steps of the same kind
----------------------------

Every stage was run more than once from the same input:

- Synthesis and floorplan: rep-1, rep-2 and route-9 wrote the same
  netlist and floorplan database.
- Placement (flow of ``f9986a8``): six runs from route-9's floorplan, run n
  with n x 1000 bytes of environment, wrote one database, the one that
  rep-1 and rep-2 wrote.
- The tree stage, both sessions: six runs from that placement, padded the
  same way, wrote one ``4_1_cts.odb`` and one ``4_cts.odb``, rep-1's and
  rep-2's.
- Global route, detailed route, ECO and final stage: rep-1 and rep-2 wrote
  the same databases, DEF and netlists, with one exception. ``5_1_grt.odb``,
  written by the global route's repair session, differs in 791 bytes
  between them, while its DEF and its route guides are the same and the
  routed database that the next stage writes from it is the same. The
  difference was not traced further. It does not reach any later stage.
- The GDS differs between any two runs in the date fields of its records,
  which KLayout fills with the time of writing, so GDS files are not
  compared by hash.

``runs/excerpts/release_1_0_1/stage_hashes_rep1_rep2.txt`` has the
hashes (``scripts/stage_hashes.sh``). The flow of ``81ff75b`` repeats in
the same way. Rep-3, a clean clone of it, and attempt E, which ran its ECO
and final stages on attempt B's routed database, wrote the same databases,
DEF and netlist from synthesis to the final stage, ``5_1_grt.odb`` again
aside (``stage_hashes_rep3_attempt_e.txt``). Rep-4, a clean clone of
``fcdc7b9`` (the same flow) on a new machine of the same kind, wrote rep-3's
databases, DEF and netlist at every stage, ``5_1_grt.odb`` included, and
ended with rep-3's sign-off verdicts and figures (``stage_hashes_rep4.txt``).

What the repeatable base missed
-------------------------------

Rep-1 ended with two misses against release 1.0's targets. Sign-off read
setup -0.114 ns at slow and hold +0.010 ns at fast and failed ``slack``
(and ``record``), and our clock-tree script read a ``clk`` spread of
0.692 ns at slow against our bar of 0.5 ns. Everything else passed.

The setup miss is one multiply path (``runs/excerpts/release_1_0_1/
setup_path_rep1.txt``). An ``sg13g2_xnor2_1`` east of ``u_mask0``'s column
drives 0.153 pF to two loads 155 um away on the other side, at 1.96 ns of
slew and 1.52 ns of delay:

.. code-block:: text

     2    0.153    1.955    1.519    7.155 ^ _49540_/Y (sg13g2_xnor2_1)

Placement gives every net that crosses a column a buffer of its own, but it
did so on global placement's positions. A cell that global placement leaves
over a column is moved to one side by legalisation, and its net then
crosses unbuffered. There were 11 such nets in route-9's placement and the
same 11 in rep-1's (``column_crossings_place_*.txt``). Route-9 came through
because setup repair at the tree stage had put a buffer on this net
(``rebuffer13524``), which rep-1's repair, on a placement without mirrored
cells, did not.

The spread is in the clock buffers that split a net at a column. The
earliest and latest registers all hang on them (``column_clock_buffers_
rep1.txt``), with inputs from 2.169 to 2.881 ns, where route-9's lay
between 2.356 and 2.514 ns apart from one that the ECO had added. The
clock paths in ``clock_path_rep1.txt`` show two ways in which it arises:

- The balance at global route moves a subtree onto a net of the same tree
  within 300 um, which can be across a column. Global route's parasitics
  do not show how the detailed router takes a wire over a column, which
  runs to 0.2 ns of wire in route-9 and almost none in rep-1 on the same
  branch. ``clkbuf_4_15_0_u_engine.u_preadd.mask_clk`` was moved one level
  up for a lateness that the routed block no longer had, and its column's
  registers came out 0.34 ns early.
- A subtree moved across a column is split again by the ECO's own column
  split, after the balance, behind one more buffer.
  ``clkbuf_column_7`` sat behind ``clkbuf_column_6``, a chain buffer
  and the ECO's ``clkbuf_eco_column_1``, and its registers came out
  0.35 ns late.

The queries are ``runs/findings/column_crossings.tcl`` and
``runs/findings/column_clock_buffers.tcl`` (with ``STARTS`` set, the clock
paths), run beside each build with 2 threads.

Attempts
--------

Each attempt was judged on the ECO stage's rounds and the final database,
and built on the last one's databases from the stage that changed.
Attempts C and D were commits of a side branch that was not kept. They
differ from B and E only in ``flow/lib/clock_nets.tcl``, which they hold as
in ``f9986a8``.

Attempt A (``7515280``) buffers the nets that still cross a column after
legalisation (11, the failing path among them) and keeps the balance at
global route from moving a subtree onto a net across or over a column. Its
balance ended worse than rep-1's (registers from 2.674 to 3.229 ns with
both corners loaded, against 2.674 to 3.066), since some late subtrees were
left with no candidate on their side. It was stopped in its ECO stage,
because attempt B carries it.

Attempt B (``dc5873a``) adds a balance in each ECO round, on the last
extraction and before repair. Its first round stopped in detailed routing
with ``DRT-0222``: a subtree moved away leaves a tree buffer with no load,
and the router gives that net no guide when it routes afresh. Route-9 and
rep-1 carry seven such buffers from the balance at global route, which the
incremental route there tolerated. From ``81ff75b`` on, unloaded tree
buffers are removed before and after each round's balance.

Attempts D (``baa9f04``, rep-1's balance at global route) and E
(``81ff75b``, attempt A's) are built on the routed databases of attempts C
and B and differ only in the one-side rule. The ECO's rounds read:

.. code-block:: text

   attempt D   round  setup_wns  hold_wns  slew  cap  fanout  spread_ns   moved  chained
               1         0.051     0.009     0    0       2      0.511      28       10
               2         0.038    -0.628     0    1       1      1.521      45       14
               3         0.035    -0.753     0    2       0      1.356      42       16
   attempt E   1         0.039     0.068     2    1       0      0.610      22        8
               2         0.063     0.014     0    0       2      0.605      15        0
               3         0.096     0.061     0    0       1      0.637       6        1

Without the one-side rule the balance in the ECO moved more subtrees in
each round than in the one before and ended with hold at -0.753 ns. With
it, the moves fell from 22 to 6, and timing held. The spread in these rows
is read with both corners loaded and is higher than sign-off's (release
1.0 findings, F8).

Attempt E passed every sign-off check but ``record``
(``signoff_attempt_e.txt``), where ``excepted_endpoints`` reads 1,884
against release 1.0's 1,882. Rep-3's sign-off, on the clean build, ended
the same way with the same figures (``signoff_rep3.txt``). Our own scripts passed but the clock tree:
the ``clk`` spread is 0.581 ns at slow (``clock_tree_attempt_e.txt``).
Its earliest register, ``u_engine.u_lanes.mask_sum[0][1]`` at 2.285 ns,
hangs straight on a mid-level tree net, where no balance looks at it, and
its latest, 2.865 ns, sit behind ``clkbuf_column_16``, a net split at a
column. The release 1.1 ECO ran on it unchanged within its bounds: 447
cells added, none moved, removed or resized, and 787 nets routed again
(``eco_summary_sat_attempt_e.txt``).

Attempt F gave each register that hangs straight on a tree net above the
leaves, and is early by more than 0.1 ns, a chain of its own in each ECO
round (24 in the first). Its second round read a spread of 0.398 ns with
both corners loaded, the best of any round here. One fanout violation was
left, so a third round followed, rerouted every net, and ended with hold
at -0.062 ns and the spread at 0.663 ns (``eco_summary_attempt_f.txt``).
The change was taken out again. The rounds show that a round's reroute
moves the spread by as much as the balance gains, so a round that is run
for one electrical violation can undo it.

Attempt G
---------

Attempt G is the third attempt on the spread. It keeps the clock wires that
the balance has measured, and it balances the trees behind clock gates as a
whole. Each of its steps was judged on rep-4's routed database, which is
rep-3's and attempt E's to the byte (below).

The first step (``bfd2707``) routes again, in each ECO round, only the nets
whose pins the round changed or whose cells it moved or resized. Every other
net, clock nets among them, keeps its wires. Extraction drops the router's
patches from the wires that it reads, so each round's database is now
written first and extracted in a session of its own, as the release 1.1
ECO already did. Attempt F's chains ahead of lone early registers came back
with it. Its one round routed 1,703 nets again with no router violation and
no electrical violation, so no second round followed, but it ended with hold
at -0.038 ns and a spread of 0.640 ns as the rounds read it. At slow, as our
clock-tree script reads it, the registers' clock arrivals ran from 2.437 to
3.047 ns, mean 2.649 ns, and the 20 latest (3.034 to 3.047 ns) all sat
behind one clock gate:

.. code-block:: text

     4    0.084    0.094    0.424    9.433 ^ clkbuf_leaf_13_clk/X (sg13g2_buf_8)
     2    0.031    0.046    0.139    9.572 ^ delaybuf_18_clk/X (sg13g2_buf_8)
     1    0.006    0.027    0.099    9.671 ^ delaybuf_19_clk/X (sg13g2_buf_8)
     1    0.010    0.083    0.155    9.826 ^ u_engine.u_gather.u_mask_second_gate.u_cell/GCLK (sg13g2_slgcp_1)
     8    0.152    0.139    0.191   10.017 ^ clkbuf_0_u_engine.u_gather.mask_second_clk/X (sg13g2_buf_8)

The tree builder had put the ``mask_second`` gate behind two delay buffers,
and the balance had hung a column buffer on ``clknet_leaf_13_clk``, which
slowed it to 0.424 ns. The balance moves subtrees only within a gate's own
tree, so no move could bring the gate's registers forward together. This
was also attempt E's latest group (2.84 ns).

The second step (``82aa793``) balances each gate on the ungated tree as one
subtree, by its clock input, before the balance within the trees, and leaves
the trees of the gates that it changed to the next round. It moved the
``mask_second`` gate past its two delay buffers and two output-word gates to
earlier nets. Rounds now also continue while setup or hold fails or while
the spread that the rounds read is over 0.45 ns, up to three, and the round
with no violation and the least spread is kept. Its first round read a
spread of 0.465 ns, 0.443 ns at slow by our script's measure, with hold at
-0.043 ns. The second round crashed OpenROAD (signal 11) in its incremental
global route, the second in one session. The third step (``b8e22ac``)
therefore runs each round in a session of its own, from the last round's
database and parasitics. Its second round, run from the first round's
database, routed 410 nets again and ended clean:

.. code-block:: text

   round    setup_wns   hold_wns       slew        cap     fanout  spread_ns   rerouted
   1            0.148     -0.043          0          0          0      0.465       1653
   2            0.134      0.082          0          0          0      0.307        410
   rounds: 2
   round kept: 2

Rep-5, a clean clone of ``b8e22ac``, wrote the same databases, DEF and
netlist as attempt G from synthesis to the final stage
(``stage_hashes_rep5.txt``), with ``5_1_grt.odb`` again the only one that
differs from rep-4's. Its sign-off passed every check but ``record``, whose
only failing item was the pending row for ``excepted_endpoints``, since the
block now has release 1.0's 1,882 again. Our clock-tree script read a
``clk`` spread of 0.356 ns at slow. Rep-5's sign-off then made the record
of both configurations (``signoff run --record``), the pending list was
emptied, and final-1 and final-2 were run from it (below).

The release runs
----------------

Final-1 and final-2 are ``make signoff`` in two clean clones of
``6d23884``, rep-5's flow with the new record and an empty pending
list, each with its own empty build folder on 8 threads, started together
and run side by side. Both ended:

.. code-block:: text

   SIGNOFF PASS campbellite_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS campbellite_chn_sat: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: 18 passed, 0 open, 0 failed

Their final databases, DEF and netlists are the same, for release 1.0.1
and for release 1.1, and the same as rep-5's (``stage_hashes_final.txt``).
So is every stage's database but one: ``5_1_grt.odb`` again took one of
its two forms in final-1 and the other in final-2, and the routed databases
written from them are the same. The GDS files were not compared, because
their date fields differ between any two runs.

The tree stage of the release flow was also run six times from final-1's
placement, on 8 threads, run n with n x 1000 bytes of environment
(``make repeat-cts``). All six wrote final-1's ``4_1_cts.odb`` and
``4_cts.odb`` (``repeat_tree_final.txt``).

Before and after
----------------

Sign-off figures, with the ``clk`` spread from our clock-tree script. Rep-1
and attempt E are the first repeatable build and the best of the earlier
attempts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (route-9)
     - rep-1
     - Attempt E
     - Release 1.0.1 (final-1)
     - Release 1.1 (final-1)
   * - Setup slack at slow (ns)
     - +0.141
     - -0.114
     - +0.195
     - +0.135
     - +0.129
   * - Hold slack at fast (ns)
     - +0.035
     - +0.010
     - +0.054
     - +0.082
     - +0.082
   * - ``clk`` spread at slow (ns)
     - 0.452
     - 0.692
     - 0.581
     - 0.356
     - 0.355
   * - Placed cells
     - 38,143
     - 38,234
     - 38,287
     - 38,107
     - 38,554
   * - Cell area (um2)
     - 595,279
     - 596,881
     - 596,811
     - 595,063
     - 598,797
   * - Wire (m)
     - 1.866
     - 1.880
     - 1.871
     - 1.855
     - 1.874
   * - Power on the workload, typical (mW)
     - 40.1
     - 40.4
     - 40.3
     - 40.3
     - 40.3
   * - Endpoints under exceptions
     - 1,882
     - 1,892
     - 1,884
     - 1,882
     - 1,888
   * - Clock slew at clock pins, typical (ps)
     - 94
     - 87
     - 86
     - 95
     - 95
   * - Hold cells
     - 1,269
     - 1,289
     - 1,327
     - 1,287
     - 1,287

Not run or not closed
---------------------

- ``5_1_grt.odb`` takes one of two forms between runs, 791 bytes apart,
  while its DEF, its guides and the routed database that the next stage
  writes from it are the same. Rep-3 and rep-4 wrote one form, attempt E,
  attempt G and rep-5 the other. It was not traced.
- The crash of OpenROAD in a second incremental global route in one
  session was not reduced to a small case. Each ECO round now runs in a
  session of its own, which costs a database read and an extraction read
  per round.
- The rounds' own spread figure reads late arrivals with both corners
  loaded, about 0.05 ns over our clock-tree script's. The goal of 0.45 ns
  that ends the rounds is set in that figure.
- The scan input ``scan_in[6]`` has a hold requirement of 1.17 ns at slow
  in its Liberty view, 0.77 ns more than attempt E's. The shift budget is
  met, but the chip's scan source sees the larger figure.
- The sixth run of the tree session with address randomisation off was
  lost.
