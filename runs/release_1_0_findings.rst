Release 1.0 findings F7, F8 and F9
==================================

Release 1.0 is frozen, so these are records for a later recovery release.
They look into three figures of route-9's database, the signed-off build
of release 1.0. Nothing in the flow or the build was changed. The queries
are the scripts in ``runs/findings/``. They ran in a scratch folder beside
route-9's build, with ``constraints/`` and ``flow/`` linked from the
checkout, because ``setup.tcl`` names the SDC by a relative path, and with
4 threads in each OpenROAD session. The build's path in them is written as
``build/flow/campbellite_chn``.

F7: the buffer chain on the worst setup path
--------------------------------------------

The worst setup path at slow (m_axis_tready to u_stream_out.out_free[2], +0.141 ns) passes from _35180_ to _35201_ through seven single-fanout buffers, which take 0.82 ns. We looked up each instance in every stage database (instance_history.py, output in f7_instance_history.txt):

.. list-table::
   :header-rows: 1

   * - instance
     - first database
     - master there
     - master in 6_final
   * - place9811
     - 3_place
     - sg13g2_buf_1
     - sg13g2_buf_1
   * - rebuffer12516
     - 4_cts
     - sg13g2_buf_1
     - sg13g2_buf_1
   * - rebuffer12520 to rebuffer12523
     - 4_cts
     - sg13g2_buf_1
     - sg13g2_buf_1
   * - rebuffer12524
     - 4_cts
     - sg13g2_buf_1
     - sg13g2_buf_2


place9811 was put in by repair_design in place.tcl. It only carries the out_free[2] branch of net _05371_ and costs little. The six rebuffer cells are absent from 4_1_cts.odb and present in 4_cts.odb, so they come from cts_repair.tcl. The name counter places them in its first setup pass: that pass made rebuffer12508 to rebuffer12527 ("Inserted 20 buffers"), the hold pass of the same session then made hold12528 to hold13469, and the last setup pass made rebuffer13470 and rebuffer13471. Each cell of the chain was inserted at the driver side of the one before, so rebuffer12524 is the newest and sits next to _35180_.

The cause is the BufferMove of repair_timing working on a shared net. _05371_ (driven by _35180_, a sg13g2_nand2_1) feeds two branches. On 4_1_cts.odb with placement estimates, as cts_repair.tcl times it, we get the following slacks at slow (f7_branches.tcl):

.. list-table::
   :header-rows: 1

   * - load of _05371_
     - endpoint
     - slack before repair
     - slack in 4_cts
   * - _35181_/B1
     - out_free[5]
     - -0.320 ns
     - +0.061 ns
   * - place9811/A (later rebuffer12524/A)
     - out_free[2]
     - +0.454 ns
     - +0.062 ns


BufferMove shields the critical load of a driver by moving the other loads behind a buffer. On the next visit to the same driver, the buffer it just added is again the off-path load, and it gets a buffer of its own. This was repeated six times, so each step saved the out_free[5] branch a few picoseconds and cost the out_free[2] branch about 0.1 ns. It stopped when both branches were level with the 0.05 ns setup margin. The log of that pass shows the worst endpoint changing from out_free[5] to out_free[2]:

.. code-block:: text

         30* |       0 |       9 |       11 |      0 |     2 |    +0.0% |   -0.068 |       -0.1 |       -0.1 |     23 | u_stream_out.out_free\[5\]$_DFFE_PN1P_/D
         45* |       0 |      13 |       20 |      0 |     3 |    +0.0% |    0.058 |        0.0 |        0.0 |     23 | u_stream_out.out_free\[2\]$_DFFE_PN0P_/D
   [INFO RSZ-0040] Inserted 20 buffers.


From then on out_free[2] had no slack to spare. Global route estimates put it at -0.024 ns (reports/5_1_grt/setup_slow_endpoints.txt), and every later setup pass ends on it without reaching its 0.3 ns target:

.. code-block:: text

   logs/5_1_grt_repair.log, first setup pass:
       final |       0 |      32 |       10 |      0 |     8 |    +0.0% |    0.097 |        0.0 |        0.0 |      7 | u_stream_out.out_free\[2\]$_DFFE_PN0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   logs/5_3_eco.log, last setup pass of round 2:
       final |       0 |       3 |        0 |      0 |     4 |    +0.0% |    0.165 |        0.0 |        0.0 |      4 | u_stream_out.out_free\[2\]$_DFFE_PN0P_/D


These passes all run with -skip_buffer_removal, which place.tcl needs so that its column crossing buffers survive. They can therefore only resize the chain, and the ECO did exactly that (rebuffer12524 to sg13g2_buf_2, _35180_ to sg13g2_nand2_2). We replayed the first setup pass on 4_1_cts.odb (f7_cts_replay.tcl). The replay again put rebuffer12524 on _05371_, and on the same path it built a second chain of eight sg13g2_buf_1 behind _33337_. The instance numbering is not the same as in the release, since the replay ran on 4 threads where the build used 8.

A fix belongs to the next release. Setup repair should be allowed to remove buffers, with the crossing buffers protected by set_dont_touch instead of by -skip_buffer_removal. Another way is to take out chains of single-fanout rebuffer cells before the repair at global route. Neither was tried.

F8: the clk spread at slow, 0.503 ns against 0.452 ns
-----------------------------------------------------

The release's slow-corner spread of clk is 0.452 ns. The bar is 0.5 ns. This is the figure of ``make clock-tree`` on 6_final.odb with views/campbellite_chn_slow_1p08V_125C.spef, one corner per session (reports/clock_tree/clock_tree_slow.txt):

.. code-block:: text

   clk      slow   all           4075    2.313    2.538    2.764     0.452
   clock-tree: PASS (cfg_clk spread 0.008 ns at slow (bar 0.3), clk spread 0.452 ns at slow (bar 0.5))


The ECO's 0.503 ns (reports/5_3_eco/eco_summary.txt, round 2) differs from it in two ways. Neither is the mixing of corners. clock_spread_reads.tcl makes both reads in one session. The ECO read is balance_clock_subtrees with its tolerance at 1e9, which takes the late arrival (arrival_max_rise) of the 4067 register clock pins below the clk roots. The clock-tree read takes the mean of the early and late arrivals over all 4075 clk sinks, so the 5% derates cancel. The runs are made by clock_spread_reads.sh, and each changes one thing:

.. list-table::
   :header-rows: 1

   * - run
     - database
     - corners loaded
     - slow SPEF
     - ECO read (late)
     - clock-tree read (mean of early and late)
   * - eco_two_round2
     - 5_3_eco.odb
     - slow, fast
     - 5_3_eco_round2_slow
     - 0.503
     - 0.368 (mixed)
   * - eco_slow_round2
     - 5_3_eco.odb
     - slow
     - 5_3_eco_round2_slow
     - 0.503
     - 0.479
   * - final_slow_round2
     - 6_final.odb
     - slow
     - 5_3_eco_round2_slow
     - 0.503
     - 0.479
   * - eco_slow_view
     - 5_3_eco.odb
     - slow
     - view SPEF
     - 0.474
     - 0.452
   * - final_slow_view
     - 6_final.odb
     - slow
     - view SPEF
     - 0.474
     - 0.452
   * - final_two_view
     - 6_final.odb
     - slow, fast
     - view SPEF
     - 0.474
     - 0.362 (mixed)


The database makes no difference, and neither does the number of corners for the ECO read, since the late arrival at slow is the latest of both corners. The 0.051 ns splits into two parts:

.. list-table::
   :header-rows: 1

   * - step
     - spread
   * - ECO read on the round 2 SPEF
     - 0.503 ns
   * - same read on the view SPEF
     - 0.474 ns (-0.029 ns)
   * - mean of early and late instead of late
     - 0.452 ns (-0.022 ns)


The second step is the late derate (0.452 x 1.05 = 0.475). It makes the ECO figure a derated one, which is not what the bar measures. The two-corner trap does show in the clock-tree read: with both corners loaded, arrival_min_rise comes from the fast corner, and the read falls to 0.362 or 0.368 ns. signoff_clock_tree.tcl avoids it by loading one corner per session.

The first step is a fault in the ECO's parasitics. adjust_rc scales the parasitics by the ratio of the new factor to the last factor given in the session, not by the new factor itself. The ECO extracts slow (x1.12) and then fast (x0.88) in one session, and does so again every round. So every fast SPEF gets 0.88/1.12 = 0.786 of nominal capacitance. Every slow SPEF after the first gets 1.12/0.88 = 1.273, which is 13.6% heavier than sign-off's slow extraction. The total capacitance of net ``*1`` in each file shows it (the typical view, at x1.0, has 0.000650978 pF):

.. list-table::
   :header-rows: 1

   * - SPEF
     - net ``*1`` (pF)
     - ratio to nominal
   * - views slow (own session)
     - 0.000729096
     - 1.12
   * - views fast (own session)
     - 0.000572861
     - 0.88
   * - 6_final_slow (first in session)
     - 0.000729096
     - 1.12
   * - 6_final_fast, 5_3_eco_round2_fast
     - 0.000511483
     - 0.786
   * - 5_3_eco_round2_slow
     - 0.000828518
     - 1.273


adjust_rc_check.tcl extracts slow, fast and slow again in one session on 6_final.odb. Apart from the date line, the three files match 6_final_slow.spef, 6_final_fast.spef and 5_3_eco_round2_slow.spef byte for byte. The eco.tcl comment on clock spread quotes the same pair of figures for route-8. We did not check whether route-8 had the same cause.

The fault reaches past the spread. ECO rounds 1 and 2 repaired on a slow corner 13.6% heavier and a fast corner 10.7% lighter than sign-off extracts. Also, the fast-corner reports of finish.tcl (reports/6_final/*_fast*) are timed on the light 6_final_fast.spef. The hand-off views and ``make clock-tree`` are not affected, because view_spef.tcl extracts each corner in a session of its own. A later release should extract each corner in its own session, or return the factors to 1.0 after each write_spef. The second of these is untested.

F9: hold cells by the class of path they fix
--------------------------------------------

Hold repair names its cells hold<N>. All 1269 in 6_final are sg13g2_dlygate4sd3_1 at 16.33 um2 each, 20,722 um2 in all. The name counter gives the stage that made each cell: 942 at the clock tree, 212 at global route and 115 in the ECO (94 in round 1, 21 in round 2). These agree with the RSZ-0032 lines of 4_2_cts.log and 5_3_eco.log and with the hold_cells.txt of each stage (942 at 4_cts, 1154 at 5_1_grt).

f9_hold_cells.tcl reads 6_final.odb with both corners, the views SPEFs and the functional SDC with scan_en freed, as the flow repairs hold. Each cell is traced forward through other hold cells and buffers to the pins its chain feeds, and back to the driver ahead of the chain. It also finds the worst hold path through the cell's output at each corner, and the delay that hold cells add to that path. f9_classify.py then assigns the cell a class from the worst hold path at fast, checked in this order:

1. Scan shift: the path ends at an SCD pin and starts at a register Q.
2. Port: the path starts at an input port or ends at an output port.
3. SRAM: the path ends at a macro input pin.
4. Functional: every other path, which runs from register to register.

The output of the classifier is in f9_summary.txt.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - endpoints
     - clock tree
     - global route
     - ECO
   * - scan Q to SCD (shift)
     - 428
     - 6,989
     - 428
     - 290
     - 77
     - 61
   * - port paths
     - 38
     - 621
     - 38
     - 34
     - 3
     - 1
   * - SRAM input pins
     - 707
     - 11,545
     - 373
     - 599
     - 55
     - 53
   * - functional register to register
     - 96
     - 1,568
     - 90
     - 19
     - 77
     - 0
   * - total
     - 1269
     - 20,722
     -
     - 942
     - 212
     - 115


All 38 port cells are on inputs: s_axis_tdata[0] to [31] (32 cells), scan_in[0] to [3] and scan_in[7] (5 cells, each to an SCD pin, so shift mode) and reg_req (1). No output port has a hold cell. Counting the scan_in cells with the shift class gives 433 cells for scan shift, 7,071 um2. The flow repairs hold in one functional session with scan_en freed, so there is no separate shift-mode repair. In the shift SDC, the SCD paths are the only ones that change mode.

To find the corner that each cell serves, we took its worst path's slack at each corner less the delay of the hold cells on that path, and compared it with the 0.1 ns hold margin:

.. list-table::
   :header-rows: 1

   * - class
     - fast only
     - fast and slow
     - neither
   * - scan shift
     - 327
     - 8
     - 93
   * - port
     - 35
     - 2
     - 1
   * - SRAM
     - 10
     - 697
     - 0
   * - functional
     - 28
     - 0
     - 68


SRAM inputs need their delay at both corners. The macro hold times are large, so 373 SRAM pins take 707 cells, mostly in chains of two. Most shift and port cells serve the fast corner only.

Some cells could not be classified cleanly, for these reasons:

- 162 cells (93 shift, 68 functional, 1 port) have more than 0.1 ns of hold slack at both corners even without their own delay. On the final extraction we cannot tie them to a violation. Most of them came from the clock tree and global route stages, which repaired on estimated wires before the clock tree was balanced on routed parasitics. That cause is likely but was not shown path by path.
- 200 chains feed more than one kind of load. The largest group is 167 SRAM chains that also feed the SCD of a scan flop on the same data net. These were classed by their worst fast path, which ends at the SRAM.
- Taking out a cell's delay ignores the change in slew and load that its removal would bring, so the corner counts are estimates. The shift SDC itself was not run for this count.
- Hold cells in the ECO were inserted on the light fast SPEF of F8, so the ECO's 115 cells may be more than sign-off's extraction needs. We did not measure this.

Scripts
-------

.. list-table::
   :header-rows: 1

   * - script
     - use
   * - instance_history.py
     - stage of first appearance of F7's instances (`openroad -python`)
   * - name_ranges.py
     - name counters and masters of repair cells in each stage database
   * - f7_cts_replay.tcl
     - first setup repair of cts_repair.tcl replayed on 4_1_cts.odb
   * - f7_branches.tcl
     - worst setup slack through each load of _05371_
   * - clock_spread_reads.tcl, clock_spread_reads.sh
     - the two clk spread reads, one change per run
   * - adjust_rc_check.tcl
     - three extractions in one session, to show how adjust_rc scales
   * - f9_hold_cells.tcl
     - hold cell trace and worst hold paths (its output, f9_hold_cells.tsv, is not kept)
   * - f9_classify.py
     - classes, areas, stages and corners (output f9_summary.txt)


Each Tcl script runs as ``openroad -no_init -no_splash -exit -threads 4 SCRIPT`` in that folder, with the environment that the Makefile exports (``FLOW_LIB=flow/lib``, ``BLOCK_DIR=flow/campbellite_chn``, ``THREADS=4``, ``FLOW_HOME``, ``PDK_ROOT``, and ``RESULTS`` set to route-9's build). ``clock_spread_reads.sh`` sets it for its own runs.

What follows for release 1.1
----------------------------

F8 settles the spread: release 1.0's clk spread at slow is 0.452 ns, under
our 0.5 ns bar, so the clock-spread item stays met and has no row in
``signoff/pending``. The ``adjust_rc`` fault that F8 found is avoided in the
release 1.1 ECO, which extracts each round in a session of its own and sets
the factor back to 1 after each corner (``flow/lib/eco_extract.tcl``). The
release 1.0 flow keeps it, since that flow is frozen. F7's buffer chain,
F8's extraction fix for the base flow and F9's 162 hold cells that the final
wires do not need are left to a recovery release.
