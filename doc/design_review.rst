Campbellite-CHN design review
=============================

Before design work the plan was reviewed against the requirements, by
working concrete cases through it and recomputing its budgets. Only faults
that could be shown with a failing case were kept. Rows R1 to R10 come from
that review and rows R11 to R15 from a second reading of the plan. The plan
was changed for each row, and the Campbellite-CHN plan and the
Campbellite-CHN interface describe the fixed design.

A row is closed when the test or run in its "Covered by" column passes. The
bench runs are those of the self-checking testbench, and the model tests are
in ``model/test_chn_model.py``. The status below is that of the sign-off bench
check with all twelve runs passing, the model tests, the job-list check and
the placement of the 1668 x 1112 um outline. The netlist runs are the
gate-level simulation of the same bench on the final routed netlist, which
sign-off makes, and they passed on release 1.0's final netlist (route-9).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 22 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A half held only 16 blocks, 16L samples. At ``L = 2`` in splitter 1,
       level one wrote ``x[42]`` to word 40 of ``u_bank1`` while it still
       held ``x[10]``, tap 15 of level-two output 40.
     - High
     - 9 blocks per bank for each splitter, so each half is an 18-block
       ring of 18L samples against the 15L + 4 needed (252 of 256 words).
       The job list is checked against ring capacity.
     - Runs ``lmix_a`` (``L = 3`` at level two) and ``lmix_c`` (``L = 2``
       at level two). ``scripts/check_job_list.py`` at ``L`` = 2, 3 and 4.
     - closed
   * - R2
     - Both children of a splitter get the same sample index and, at equal
       ``L``, the same bank parity. Both write-backs then fell on one
       single-port bank in its one write slot.
     - Medium
     - The low band is written in cycle 8 and the high band in cycle 9, and
       the job list reserves both bank cycles.
     - ``scripts/check_job_list.py`` at ``L`` = 2, 3 and 4. Run ``lmix_b``
       (equal ``L`` on siblings).
     - closed
   * - R3
     - The odd masking form counted its centre tap twice. With
       ``ma[6] = 0.5``, ``y[6] = 0.25`` and everything else zero, the output
       was 0.25 instead of 0.125.
     - Medium
     - Centre taps (model ``k = 15``, masking ``j = 6``) are added to zero,
       and their mirror is not read.
     - Run ``impulse``. Model tests ``test_model_centre_tap_counted_once``
       and ``test_mask_impulse_response_and_centre_tap``.
     - closed
   * - R4
     - A 14-tap symmetric masking filter delays the low band by 15L + 6.5
       samples. No integer ``D`` then makes the high band complementary,
       and the low band leaks into it at -2.3 dB at the crossover.
     - Medium
     - Masking filters are symmetric with odd length up to 13 taps, and
       ``D = 15L + 6``.
     - Model test ``test_bands_add_up_to_delayed_input`` (low plus high
       equals the delayed input before rounding).
     - closed
   * - R5
     - Levels one and two run masking at even outputs only. A centre copy
       made when tap 6 is read would carry only every other sample into
       ``u_mask1``.
     - High
     - The masking centre copy is made at every model output, by a read of
       tap 6 from ``u_mask0`` and a write to ``u_mask1``.
     - Runs ``workload``, ``lmix_a``, ``lmix_b`` and ``lmix_c``, bit-exact
       at levels one and two.
     - closed
   * - R6
     - The register-port handshake did not survive a reset of one side. A
       ``cfg_rst_n`` while a coefficient write waited let the ``clk`` side
       write the cleared address and data into the active plan. An
       ``rst_n`` just after an acknowledge made the ``clk`` side repeat the
       write and acknowledge the next access early.
     - High
     - The ``cfg_clk`` side owns the access and drops its request on the
       acknowledge. The ``clk`` side copies the access when it accepts it
       and acknowledges only a request that is still high. Hold registers
       have no reset. The outcomes are stated in the interface
       specification, section Resets.
     - Runs ``reset_cfg`` and ``reset_clk``, with each reset at each
       handshake phase and while an access waits for a coefficient cycle,
       and an access in the first cycle after each reset.
     - closed
   * - R7
     - An asynchronous ``rst_n`` could change an SRAM enable or address
       inside its setup window and overwrite a stored plan.
     - High
     - The SRAM pin registers and their fan-in take the reset
       synchronously. R11 completes this fix.
     - Run ``reset_clk`` (plans read back unchanged after ``rst_n`` pulses
       at random phases in mid-traffic), on RTL and on the netlist.
     - closed, netlist runs passed at sign-off on route-9
   * - R8
     - After a switch, levels two and three still read the old plan for up
       to two frames, and a host write to that plan landed at an
       unpredictable cycle.
     - Medium
     - A write to a plan that any job in flight carries is acknowledged,
       not performed, and sets ERROR. A plan is free once level three has
       finished its last frame.
     - Run ``collisions`` (writes to the active and the draining plan,
       outputs and ERROR checked).
     - closed
   * - R9
     - After reset the engine started by itself, with random or mismatched
       coefficients and tree settings.
     - Medium
     - The engine leaves reset stopped with ``s_axis_tready`` low, the host
       starts it, and START clears the delay lines.
     - Runs ``reset_clk`` and ``reset_cfg`` (no transfer before START). The
       four-state simulation (no unknown control output after reset).
     - closed
   * - R10
     - The bottom leg under the notch was loaded to about 79% (lanes 0.132,
       accumulators 0.051, write-back 0.04, FIFOs and registers
       0.05 mm\ :sup:`2` in 0.345 mm\ :sup:`2`), while the band held about
       20%.
     - Medium
     - The model lanes and accumulators move into the band's east half and
       the strip east of the bank columns, and the area under the notch
       stays near 52%.
     - Placement run, with utilisation by region from
       ``scripts/check_floorplan.py`` and the congestion map.
     - closed: 53.9% under the notch after placement, 0 overflow (route-6, column floorplan)
   * - R11
     - The released reset of R7 still asserted asynchronously, so an
       ``rst_n`` edge reached the SRAM pin registers unevenly. The address
       of a coefficient write for plan 3 could clear before its enable, and
       the write then landed in plan 0.
     - High
     - The SRAM pin registers and their fan-in use ``rst_sync_n``, a
       two-flop synchroniser without asynchronous clear, so assertion and
       release are both timed to ``clk``.
     - Run ``reset_clk`` (plans read back unchanged after ``rst_n`` pulses
       at random phases during coefficient writes). Static timing of the
       ``rst_sync_n`` paths.
     - closed, netlist runs passed at sign-off on route-9
   * - R12
     - The port did not say when ``reg_req`` must fall. A four-phase host
       still holding ``reg_req`` after ``reg_ack`` was taken as a new
       request once the block returned to idle, and a START was performed
       twice.
     - Medium
     - The four-phase port is specified. ``reg_ack`` stays high until
       ``reg_req`` falls, a new access needs ``reg_req`` sampled low first,
       and a request held through ``cfg_rst_n`` is not taken.
     - Handshake checks in every bench run. Runs ``reset_cfg`` and
       ``reset_clk``.
     - closed
   * - R13
     - A STOP left up to three samples of an unfinished frame in the input
       FIFO. The next START took them as the start of frame 0, which
       shifted the frame alignment of all channels in the new run.
     - Medium
     - START discards the input FIFO. STOP finishes every complete frame
       and drains levels two and three, and channel samples already queued
       leave normally.
     - Run ``stop_start``.
     - closed
   * - R14
     - A START open when ``rst_n`` asserted was performed after the reset,
       with TREE back at ``L = 2`` for all splitters and PLAN_ACTIVE at 0. The engine
       then ran a tree that the host had not set.
     - Medium
     - A START replayed after ``rst_n`` is acknowledged without being
       performed and sets ERROR.
     - Run ``reset_clk``.
     - closed
   * - R15
     - A switch armed for a frame already passed had no defined outcome.
       With FRAME at 100 and SWITCH_FRAME at 3, an equality compare would
       wait for the 32-bit frame counter to wrap, about 69 minutes at
       ``LANES = 8``.
     - Medium
     - The compare is modulo 2\ :sup:`32`, so a passed frame switches at
       the next frame boundary. SWITCHED_AT reads back where the switch
       landed, and a newer PLAN_NEXT replaces a pending one.
     - Runs ``past_switch`` and ``collisions``.
     - closed

Rows R16 to R22 come from the review of the column floorplan (the plan,
section Floorplan), made on its placed and globally routed trial database
before the first full run on it. The review worked the banked read, the
accumulate loop, the channels, the clock branches, the pin escapes and the
column grids from placed positions and the global-route map.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 22 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R16
     - One select register, ``mask_first_product``, drove the 80 load
       selects of both masking accumulators, placed 1.1 mm apart. Three
       ``sg13g2_buf_1`` stages took 1.70 ns and the path arrived at
       5.44 ns, against 4.16 ns in the plan.
     - Low
     - Each accumulator has its own kept copy of the model and masking
       select registers.
     - Setup of the accumulate group at every stage, and the bench,
       gate-level, equivalence and mutant runs on the changed RTL.
     - closed: accumulate group +1.225 ns in the flow, sign-off ``slack`` passes (route-9)
   * - R17
     - The plan allowed 0.06 ns of clock derate. With 2.2 to 2.8 ns of
       insertion delay and the SRAM clock pins on a branch of their own,
       the bank-to-gather path lost 0.255 ns to it.
     - Medium
     - The budgets allow 0.26 ns between an SRAM and a register and
       0.15 ns inside one tree. The banked read keeps 0.57 ns.
     - Sign-off check ``slack`` on the routed block.
     - closed: sign-off ``slack`` passes, banked read +0.458 ns in the flow (route-9)
   * - R18
     - ``m_axis_tready`` reaches the output FIFO's free count
       (``out_free``) through the pop logic, and the scheduler reads that
       count near the notch. The path crossed 1.6 mm through 13 cells with
       0.118 ns of slack after the tree.
     - Medium
     - None in the RTL, which is frozen. The path is timed as a port path
       with its 3.8 ns input budget and repaired with the 0.3 ns margin.
     - Sign-off check ``slack``, path group ``port_in``.
     - closed: +0.141 ns at sign-off, the worst path (route-9)
   * - R19
     - The write-back's output mux drove the output FIFO words and the bank
       logic 700 um apart, 211 fF, 1.235 ns with 1.32 ns of slew.
     - Low
     - Repair at global route and in the ECO with 20% slew and
       capacitance margin.
     - Sign-off checks ``slack`` and ``electrical``.
     - closed: no capacitance miss at sign-off (route-9)
   * - R20
     - The plan said that Metal5 crosses a column along its whole length.
       The supply via stacks block it near the straps, and 806 of 1,868
       tracks over a 64x64 column are free. 200 nets cross ``u_mask0``.
     - Low
     - The plan gives the free tracks, and the crossing nets fit them.
     - Global route without overflow.
     - closed: 0 overflow at 29.4% (route-9)
   * - R21
     - With ``u_mask0`` at x = 194.36 um, the centres of its pins fell
       0.09 um inside the global router's first tile over the macro, where
       Metal3 is blocked. Global route ended with 60 to 81 overflows, all
       at ``u_mask0``.
     - High
     - ``u_mask0`` moves to x = 198 um, which keeps a VDD strap over its
       ``VDDARRAY!`` zone.
     - Global route without overflow.
     - closed: 0 overflow (route-4 to route-9)
   * - R22
     - The tree builder's own balancing left the gated groups from 0.22 ns
       before to 0.27 ns after the ungated registers, and the registers'
       arrivals spread over 0.557 ns at slow, against the plan's 0.5 ns.
     - Medium
     - Each clock gate is brought to the ungated mean by a buffer chain or
       an earlier tree net, from measured arrivals. The tree is legalised
       before nets across a column are split, and global route balances
       its subtrees again on routed parasitics (run record Closure of the
       column floorplan).
     - ``make clock-tree`` at every corner.
     - closed: 0.452 ns at slow, 0.342 ns at typical (route-9); 0.800 ns
       on route-7

Three results of the budget review are not faults but bind the design. The
accumulate loop closes only with a parallel-prefix adder, so
``chn_prefix_add`` writes it out instead of using ``+``. Coefficient data
travels up to about 2 mm to the lanes, so the coefficient register sits at the
macro pins and the route has a cycle of its own. The ``VDDARRAY!`` pins of
the 64x64 macros span only 18.9 um of height, so their Metal5 straps are
placed for each macro. The outline, macro overlaps, pin counts per edge, the
SRAM read path, the multiplier, the port budgets, the frame cycles and the
latency were recomputed and are within budget. The figures are derived in
the plan, section Derived sizes and margins.

Release 1.1: the SATURATED flag
-------------------------------

Release 1.1 adds STATUS bit 5, SATURATED, as a functional ECO on the
release 1.0 database. Before the patch was final, the change was reviewed
against the requirements, the plan and the interface specification in the
same way, and the rows below are its faults. The run sat-3 is the ECO of the
working build, and release-1.1 is ``make signoff`` from a clean clone (run
record Release 1.1: the SATURATED ECO).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 22 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The ECO hung each new flop on the nearest clock leaf. Next to the
       write-back that is a gated leaf, so ``clipped`` on ``mask_clk``
       would miss every ``ya`` clip and hold a ``lo`` clip for 7 cycles,
       and ``saturated`` on the register file's gated clock would lose a
       clip outside an access.
     - High
     - A new flop takes only a leaf that reaches the ``clk`` port through
       buffers and inverters, with no clock gate on the way
       (``eco_clock_leaf`` in ``flow/lib/eco_patch.tcl``).
     - Bench run ``saturation`` on the final netlist (sign-off check
       ``gatesim``); the ECO's log names each leaf.
     - closed (sat-3)
   * - S2
     - The interface specification did not give bit 5, when it sets, its
       latency, a clip meeting a W1C, or a W1C replayed after
       ``cfg_rst_n``.
     - Medium
     - Section Saturation flag and four rows of Requests that meet in the
       interface specification.
     - Bench run ``saturation``, written from it.
     - closed
   * - S3
     - A sum that rounds from -32769 up onto -32768 saturates to the value
       that rounding gives anyway, and the first patch counted it as a
       clip, where the model does not (16,384 values per stage).
     - Medium
     - ``clipped`` leaves out that case (``lands_on_minimum`` in
       ``chn_round_sat``), so a clip is a limited result, as the model and
       the specification define it.
     - Bench run ``saturation`` (rounding onto -32768 must not set the
       flag), model tests.
     - closed
   * - S4
     - No bench run clipped a chosen stage, so mutants of the new logic
       would survive.
     - Medium
     - Case ``saturation`` clips each of ``ya``, ``yc``, ``lo`` and ``hi``,
       I and Q, on purpose, with the collision, both resets and the
       rounding edges. The model reports the first clipped sample.
     - Sign-off checks ``bench``, ``coverage`` and ``mutants`` on the
       patched copy.
     - closed
   * - S5
     - The ECO ORs ``acc_valid``, the address 0x0002 and ``saturated`` into
       the data input of ``core_rdata[5]``, where the RTL changes the read
       mux. If ``acc_valid`` were high after the load, a clip could change
       the read data during the crossing.
     - Medium
     - None to the patch. For a control register ``acc_done`` equals
       ``acc_valid``, so ``acc_valid`` is high exactly in the load cycle
       and falls after it. Equivalence proves the ECO netlist against the
       resynthesised patched RTL.
     - Sign-off check ``equiv`` (sat-3).
     - closed
   * - S6
     - The nearest chain to ``saturated`` can be chain 7 of ``cfg_clk``, and
       two flops on one chain leave the ``clk`` chains two flops apart.
     - Medium
     - A new flop joins only a chain of flops on the ungated ``clk``, and
       each new flop a chain of its own.
     - ``make scan-sim`` on the ECO's netlist, ``make utilization``.
     - closed
   * - S7
     - The copied cones read all 40 bits of eight registers, so 320 base
       nets gain a load, 39 of them past the fanout limit of 8.
     - Low
     - The existing ``saturate`` nets have no names to find them by, so the
       cones are copied. Each copy is placed among the registers it reads,
       and a net over the fanout limit gets a buffer that takes the new
       loads and the base load with the most setup slack.
     - Sign-off checks ``electrical`` and ``slack`` (sat-3).
     - closed
   * - S8
     - The change did not say where the new flops' asynchronous RESET_B
       goes.
     - Low
     - RESET_B is tied high by a tie cell of its own, and the synchronous
       reset stays in the copied data cone.
     - Sign-off check ``equiv``, four-state simulation of the patched RTL.
     - closed

Release 1.2: clocking
---------------------

Release 1.2 re-implements release 1.1 with a smaller ``clk`` tree, SRAM
clocks that lead the registers, scan chains ordered by clock leaf and the
inputs' hold repaired to the timing views' requirement. The plan's clocking
was reviewed after attempt H3, against the requirements and the plan alone,
and the rows below are its faults. Attempts H4 and H5 are in the run record Release 1.2: power and area
recovery.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 22 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - At a lead of 0.8 ns the 64x64 macro's ``A_DIN``, which needs 0.99 ns
       of hold at slow and not the 0.85 ns of the 256x32 ``A_ADDR``, misses
       hold by about 0.05 ns at slow, and every other SRAM input lies
       inside the 0.1 ns hold margin, so repair puts a delay cell back on
       most of them. The plan's fast-to-slow ratio of 0.44 was also wrong
       (1.05 / 2.64 is 0.40).
     - High
     - The plan derives the lead from the 64x64 table and the ratio of
       0.40. A lead of 1.1 ns from taps up to 900 um away (attempt H4)
       unbalanced the register tree and was dropped. The release takes
       taps within 300 um, which gave leads of 0.18 to 0.67 ns at slow at the
       tree stage of attempt H5, and the SRAM inputs
       keep the hold cells that the shortfall needs.
     - ``make hold-cells`` (SRAM class), sign-off check ``slack``.
     - open: attempt H5 kept 438 SRAM hold cells
   * - C2
     - The lead windows of ``make clock-tree`` start below the leads that
       the hold tables ask for, and the lead is taken against the mean of
       all registers, not each macro's own pin registers. A macro 0.2 ns
       short of its lead passes the check while all its inputs take hold
       cells.
     - Medium
     - The windows hold the SRAM clocks early by design, and the hold that
       a short lead costs is counted by ``make hold-cells`` and repaired.
       A per-macro lead against its own pin registers is not checked.
     - ``make clock-tree``, ``make hold-cells``.
     - open, listed in the run record
   * - C3
     - The subtree balance at global route and in the ECO never sees the
       SRAM clock pins, and an SRAM branch net, with its single load, could
       be taken as the new feed of a late subtree, which would hang
       registers on the early SRAM clock.
     - Medium
     - SRAM branch nets (``clknet_u_*``) are never taken as a feed. The
       lead after the balance is measured, not targeted again.
     - ``make clock-tree`` on the final database.
     - closed in attempt H5 (clk registers spread 0.449 ns)
   * - C4
     - One virtual-clock input delay serves both corners, so the slow view
       is padded to about 0 ns where 0.5 ns would do. ``m_axis_tready``
       also owns the block's tightest setup path to ``out_free``, and the
       short and long paths share their last gates, where repair will not
       pad under the 0.3 ns setup guard.
     - Medium
     - None in the flow. OpenSTA keeps no input delay per corner, and the
       shared gates of ``m_axis_tready`` are the RTL's. Its view figure
       stays over 0.5 ns.
     - ``make port-hold``.
     - open: ``scan_in[4]`` 0.720 ns in H5
   * - C5
     - Without dummy loads ``cfg_clk`` has no balance pass, and the fanout
       split adds a stage to one branch of its root.
     - Low
     - None. The ``cfg_clk`` spread is measured.
     - ``make clock-tree`` (``cfg_clk`` bar 0.3 ns).
     - closed in attempt H5 (0.008 ns)
   * - C6
     - The chain ordering kept a register behind its predecessor only when
       its D net was the predecessor's Q net, so a buffer between the two
       stages of a synchroniser would split the pair.
     - Low
     - The D input is traced through buffers, as the stitching does.
     - Sign-off check ``crossings``, ``make scan-sim``.
     - closed in attempt H5 (``crossings`` and ``scan-sim`` pass)

Release 1.2: SRAM taps and clock spacing
----------------------------------------

Attempts H6 and H7 changed the clocking again: a spacing rule on every
clock net, and SRAM clocks tapped higher in the tree through a buffer at
the tapped net's driver. A reader with no part in either change reviewed
them against the requirements and the plan, and the rows below are the
faults found. Neither change is in the flow on ``main``. The runs are in
the run record Release 1.2: power and area recovery.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 22 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - At the plan's fast-to-slow ratio of 0.40 a lead of 0.95 ns is
       0.38 ns at fast, where the 64x64 ``A_DIN`` needs about 0.43 ns with
       the derate. The latest macro would then miss hold at fast.
     - High
     - None in the tree. The leads are read at every corner on the final
       database, and any hold that a short lead costs is repaired and
       counted.
     - ``make clock-tree`` (lead windows), ``make hold-cells`` (SRAM
       class), sign-off check ``slack``.
     - open: attempt H11 kept 182 SRAM hold cells, against 438 in H5
   * - D2
     - Nothing holds the lead after the tree stage. The balance at global
       route and in the ECO chains or moves a tree buffer on its registers
       alone, and a far tap that hangs below it moves with it.
     - Medium
     - None. The lead is measured, not targeted again.
     - ``make clock-tree`` (lead windows) on the final database.
     - open
   * - D3
     - The spacing rule takes three tracks for every clock wire, and the
       overflow-free global route was measured without it.
     - Medium
     - The rule was dropped. Global route could not end without overflow
       with it on Metal2 to Metal5, Metal3 to Metal5 or Metal4 and Metal5
       (attempts H6, H9, H8).
     - Global route logs of H6, H8 and H9 (GRT-0273).
     - closed, the rule is not in the flow
   * - D4
     - The rule stands on nets that repair changes, and ODB-0445 was not
       shown to come from the tree builder alone.
     - Medium
     - As D3.
     - None.
     - closed with D3
   * - D5
     - Repeaters are placed on a straight line with no check against the
       macros, their halos or the notch, and a chain from north of the
       masking columns could cross one unplanned.
     - Low
     - None. Legalisation moves a misplaced repeater.
     - The tree stage's legalisation (max displacement 28.7 um in H7) and
       ``check_placement``.
     - open; in H7 every repeater landed among the standard cells
   * - D6
     - A pin with a column on both sides counts as a channel pin, so
       ``u_bank0``, ``u_bank1`` and ``u_coef1`` get ``u_coef1`` as their
       eastern column, with a crossing outside the core.
     - Low
     - The crossing is taken only between two columns under 180 um apart.
     - The tree stage's log (``4_1_cts.log``).
     - fixed in attempt H8
   * - D7
     - The near tap is chosen by miss plus wire and only then held to the
       tolerance, so a nearer qualifying net can lose to one that fails.
     - Low
     - The nearest net within the tolerance is taken.
     - The tree stage's log.
     - fixed in attempt H8, with the same taps as H7
   * - D8
     - The plan's account of H3, H4 and H5 disagreed with the run record.
     - Low
     - The plan's Timing budgets and row C1 give H5's leads from the tree
       stage's figures. The plan describes the flow on ``main``, which
       holds none of H6 to H12.
     - The plan, section Timing budgets.
     - closed
