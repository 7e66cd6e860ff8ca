Closure of the column floorplan
===============================

Route-7 (run record Macro columns) ended ``SIGNOFF OPEN`` with two classes
open: two SRAM input pins over their slew limit, and our clock-tree bar
(``clk`` spread 0.800 ns at slow against 0.5). Every other class of the
burn-down (overflow and router violations, setup, hold, clock pins, DRC,
LVS, antennas, grid and IR drop, our own scripts) already passed there and
passed again in the runs below. This record takes the two open classes,
each with the tool's lines, the cause, the fix and the figures before and
after.

Route-8 was built in its own build folder with ``make finish`` (every
stage from the floorplan on) and checked with ``make signoff``, then with
``signoff run --record``. Its flow is that of this record's commit before
the last change to it, which moved the clock net procedures into
``flow/lib/clock_nets.tcl`` and the stage reports into
``flow/lib/stage_reports.tcl`` and split the global route script in three.
Run again after that change on route-8's placement, the tree stage made the
same choices (same split count, gate passes and SRAM branch nets), and
global route wrote the same balance passes, 1,154 hold cells and
-0.023 ns of setup slack. Route-9 is ``make signoff`` from a clean clone of
the commit (section Clean checkout).

Electrical: SRAM input slew
---------------------------

What sign-off said on route-7 (``timing/func/slow_1p08V_125C/max_slew.rpt``
of its ``electrical`` check; the shift mode read the same):

.. code-block:: text

   Pin                                        Limit        Slew       Slack
   ------------------------------------------------------------------------
   u_engine.u_mask1.u_macro/A_REN          0.595200    0.625075   -0.029875 (VIOLATED)
   u_engine.u_bank0.u_macro/A_DIN[21]      0.595200    0.605545   -0.010345 (VIOLATED)

The ECO's own report after its third round showed the same pins and one
more (``u_mask0`` ``A_DIN[29]``, 0.64 ns), so the ECO saw them and did not
mend them. Two causes, read from the nets in route-7's final database:

- ``A_DIN[21]`` was driven by ``wire13928``, an ``sg13g2_buf_1`` that
  repair had put at x = 916 um, 333 um from the pin at x = 583 um. In the
  ECO the nets are timed on the extracted SPEF, and a net that repair
  makes has no parasitics at all (``EST-0027 no estimated parasitics.
  Using wire load models``). A test on route-7's database showed it: a
  ``buf_1`` put 800 um from ``u_mask1`` ``A_REN`` left the pin's slew
  timed at 0.065 ns, and ``repair_design`` left it there. Calling ``estimate_parasitics
  -placement`` before the SPEF is read stops the session with
  ``EST-0104 inconsistent parasitics state``.
- ``A_REN`` was driven by ``crossing_124``, the ``sg13g2_buf_8`` that
  placement puts on a net that crosses a column. It stood at x = 291 um,
  east of ``u_mask0`` (x = 198 to 262 um), and reached the pin at
  x = 84 um and four antenna diodes across the column. Each reroute of the
  ECO took such a net over the column differently, and the misses moved
  from pin to pin between rounds.

The SRAMs limit their inputs to 0.5952 ns at slow, where the cells allow
2.5 ns, so only SRAM pins failed. Every SRAM input of route-7 had more than
4.4 ns of setup slack. The fix gives each SRAM input whose extracted slew
at slow is over 0.3 ns (half the limit) an ``sg13g2_buf_4`` of its own,
just outside the halo and level with the pin, in each round of the ECO
before repair. The SRAM then sees a few microns of wire, and the long net
ends at a cell input. Route-8 buffered 70 pins (42 in round 1 and 28 in
round 2).

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM pins over 0.595 ns at slow (sign-off)
     - Worst SRAM input slew at slow (flow extraction)
     - SRAM inputs over 0.3 ns
   * - route-7
     - 2, worst 0.625 ns
     - 0.625 ns (``u_mask1`` ``A_REN``)
     - 54
   * - route-8
     - none
     - 0.353 ns (``u_bank0`` ``A_ADDR[4]``)
     - 6

The ECO's rounds on route-8 (our own extraction):

.. code-block:: text

   round    setup_wns   hold_wns       slew        cap     fanout
   1           -0.146      0.014          1          1          1
   2            0.035      0.041          0          0          0

Clock spread
------------

What our clock-tree script said on route-7:

.. code-block:: text

   clk      slow   registers   4067    2.329    2.593    3.130     0.800
   # clk earliest 2.329 u_engine.u_preadd.model_operand[47]$_DFF_P_/CLK
   # clk latest 3.130 u_engine.u_addr_gen.bank_din[97]$_SDFF_PP0_/CLK

The spread grew from stage to stage. Measured on route-7's databases (all
register clock pins, slow corner): 0.443 ns after the tree on placement
estimates, 0.646 ns at global route, and 0.84 ns on the final extraction.
The late registers were almost all in the channel between the two masking
columns (x = 84 to 198 um), 0.2 to 0.4 ns after the mean. Two causes:

- The tree stage split clock nets that cross a column before the tree was
  legalised. The tree builder leaves some buffers over a column, and
  legalisation put them on its east edge (x = 272.6 to 292 um) with their
  sinks in the channel: the ECO split 9 such nets. It also split the 11
  nets whose only load across the column was the buffer that the tree
  stage had put there, so each of those 11 new ``buf_16`` stood within
  11 um of that buffer and only added a stage of delay.
- Placement estimates take a clock wire across a column as a straight
  Metal4 wire. Routed, it goes over the column on Metal5 through via
  stacks, and the channel's registers came out late at global route
  already, before any ECO buffer.

Fixes, in ``flow/lib/clock_nets.tcl``:

- The tree is legalised before the split, and a net whose only load across
  a column is one buffer is not split again. The same procedure serves the
  tree stage and the ECO. Route-8 split 15 nets at the tree stage and 3 in
  the ECO (route-7: 11 and 20).
- Global route balances the tree on routed parasitics before repair. From
  the mean of all ``clk`` registers, the pass walks each tree (the port's
  and each clock gate's) from its root. A buffer whose registers are late
  on average by more than 0.1 ns is fed from an earlier net of the same
  tree within 300 um, where the estimate at least halves its error; an
  early one gets one ``sg13g2_buf_2`` at its input for each 0.13 ns. Nets
  behind a gate stay behind that gate. Each pass is routed again
  incrementally before the next is measured, for up to three passes.
  Repair then follows in a second session, since ``repair_design`` stopped
  with ``EST-0104`` in the session that had edited the tree.

Route-8's passes at global route (``reports/5_1_grt/clock_balance.txt``):

.. code-block:: text

   pass  target_ns worst_ns   min_ns   max_ns    moved  chained
   0        2.750    0.206    2.520    3.202       11        1
   1        2.734    0.246    2.513    3.039        6        3
   2        2.733    0.243    2.515    2.958        4        8
   after    2.732    0.152    2.518    2.836

.. list-table:: ``clk`` spread of the registers at slow (our clock-tree script on the final block)
   :header-rows: 1

   * - Run
     - slow
     - typical
     - fast
   * - route-7
     - 0.800 ns (2.329 to 3.130)
     - 0.539 ns
     - 0.390 ns
   * - route-8
     - 0.452 ns (2.313 to 2.764)
     - 0.342 ns
     - 0.264 ns

The latest registers of route-8 are still in the channel
(``u_preadd.mask_operand[49]``, behind ``clkbuf_column_14``), and the
earliest is ``u_lanes.mask_sum[0][1]``. ``cfg_clk`` spreads over 0.008 ns.
The ECO now reports the spread of each round too (``eco_summary.txt``,
column ``spread_ns``), read with both corners loaded. Read that way on
route-8's last-round extraction, in a session of its own, the spread was
0.503 ns, where our clock-tree script read 0.452 ns on sign-off's
extraction.

Other figures of route-8
------------------------

- Setup +0.141 ns at slow, hold +0.035 ns (sign-off). The worst setup path
  is again the stream-out ready port into the output FIFO's free count
  (design review, row R18).
- Hold cells: 942 after the tree, 1,154 at global route, 1,269
  (20,722 um2) in the final block, none on a path with less than 0.3 ns
  of setup slack.
- Global route: 0 overflow, 29.4% usage. Router violations: 0.
- Power 40.1 mW at typical on the workload.

Repeatability
-------------

The second session of the tree stage (``cts_repair.tcl``) does not always
write the same database from the same input. Six runs on 8 threads on
route-8's ``4_1_cts.odb`` ended ``optimize_mirroring`` at 1,574,398.7 um
of wire three times (route-8 among them) and at 1,574,398.5 um three
times, with 15,310 cells mirrored each time; the databases differ in the
place and orientation of one register (``u_writeback.yc[0][10]``). Three
runs with ``optimize_mirroring`` on one thread split two and one, so the
thread count does not decide it. A build of the same commit can therefore
take either database from the tree stage on, and its later figures can
move. Route-9 took route-8's database (section Clean checkout); a build
that takes the other one has not been run. The cause, a tool fault, and
the workaround are in the run record Release 1.0.1: a repeatable base.

Clean checkout
--------------

Route-9 is ``make signoff`` in a clean clone of commit ``974d732`` (the
flow, constraints and record of this closure), with its build folder a link
to an empty folder, on 8 threads. The flow took 49.5 minutes from synthesis
to GDS: synthesis 0.5, floorplan and placement 1.4, the tree 1.2, global
route with the balance and repair 7.8, detailed route 9.4, the ECO's two
rounds 27.8 and the final stage 1.5.

Route-9 took the same database as route-8 at the tree stage
(1,574,398.7 um after ``optimize_mirroring``), and from there on every
stage repeated route-8: its routed and final databases are byte for byte
route-8's, and its ECO rounds read the same figures.

.. code-block:: text

   round    setup_wns   hold_wns       slew        cap     fanout  spread_ns
   1           -0.146      0.014          1          1          1      0.392
   2            0.035      0.041          0          0          0      0.503

``make signoff`` ran every item and took 68 minutes (4,105 s), and its
summary (``build/signoff/summary.txt``) reads:

.. code-block:: text

   item            result  figure
   flow            PASS    -
   views           PASS    -
   check-views     PASS    0 failures
   signoff         PASS    SIGNOFF PASS campbellite_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock-tree      PASS    cfg_clk spread 0.008 ns at slow (bar 0.3), clk spread 0.452 ns at slow (bar 0.5)
   throughput      PASS    LANES 8, 32 cycles per input, 16 cycles per output, 4.16 Msample/s in at 133 MHz
   utilization     PASS    0 failures, utilization after placement: 60.9%, at most 70%
   scan-sim        PASS    1808 cycles at 40 ns, 35.0 s
   four-state-sim  PASS    fault none, 775 clk cycles, 772 clk and 285 cfg_clk checks, 6 channel samples (6 with unknown data), 0 unknowns, 0 errors
   make signoff: 9 passed, 0 open, 0 failed

Its ``record`` check passed all 21 items against the figures that route-8
had written to ``runs/signoff.csv``. The sign-off figures of route-9 are
those of route-8: setup +0.141 ns at slow, hold +0.035 ns at fast (the
worst of both modes), clock pins at most 94 ps of slew at typical, port
registers within 218 ps of the mean, 38,143 placed cells without fill,
595,279 um2 of cells, 1.866 m of wire, 40.1 mW at typical on the workload,
and IR drop 1.35 mV on ``VDD`` and 1.66 mV on ``VSS``. The views check
passed with each Liberty view within 4.1 ps of the flat block. The short
excerpts in ``runs/excerpts/`` are route-9's, and the congestion map of its
global route is ``runs/images/congestion_route9.png``.

.. figure:: images/congestion_route9.png

   Route-9's global route before repair: 0 overflow, 29.4% of the tracks.

Not run or not closed
---------------------

- ``optimize_mirroring`` can take either of two databases from the same
  input (section Repeatability). Route-9 and route-10 (run record Release
  1.0) took route-8's. A build that takes the other one has not been run
  through to sign-off.
