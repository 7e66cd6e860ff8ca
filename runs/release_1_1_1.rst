Release 1.1.1: the STOP mend
============================

Release 1.1.1 is release 1.1 with one RTL mend, laid out anew by the flow
on ``main`` (attempt H5's, run record Release 1.2) with the output stream's
registers held at their pins during global placement, and with the
SATURATED ECO applied to the new base as before.

The defect
----------

The interface specification, section Starting and stopping, has the engine
finish every frame whose four samples it has accepted before it stops. With
three samples of frame 0 in the input FIFO, a fourth transferred in the
cycle of the STOP write or the next was lost: RUNNING fell two cycles after
the STOP, DRAINING never rose, and none of frame 0's eight channel samples
left. ``chn_frame_sched`` ended the run on ``in_count < 4``, which counts
only the words already written into the input FIFO, while
``chn_stream_in`` writes a transfer a cycle after it takes it and
``s_axis_tready`` stays high a cycle after the stop request. Later frames
were covered by ``level_valid[1]`` and ``level_valid[2]``.

The mend and its test
---------------------

``758a664``: ``chn_stream_in`` gives ``in_inflight`` (a word in the pin
register, or ``s_axis_tready`` high), and the run ends only once it has
fallen as well. ``take_frame`` still reads ``in_count``, since a frame can
start only once its samples are in the FIFO, and no other logic reads
``in_count`` as the number of accepted samples.

``b3dd6f8``: the bench's ``stop_start`` run ends with two sweeps on the
``past_switch`` case. In the first, three samples of frame 0 wait in the
input FIFO and the fourth is offered 0 to 11 ``clk`` cycles after
``reg_req`` rises for STOP, 24 trials in two passes, sorted at the pins by
when the sample was taken against the fall of ``s_axis_tready``: three or
more cycles before (10 trials), two before (2), one before (2), refused
(10). The run fails if a class never occurs. In the second, input is
offered every cycle from START and STOP is raised 252 to 265 cycles after
it. After each STOP every frame complete at the pins must leave whole and
bit-exact, DRAINING with RUNNING must be seen if a frame was complete,
FRAME must count those frames and STATUS must read 0.

On the RTL before the mend, ``signoff run --only design,bench`` failed
``stop_start`` in the base bench and in the patched bench of the ECO, with
its first failing line::

   CHECK FAIL ... frame 0 lost after STOP with the fourth sample taken 2 cycles before s_axis_tready fell: 0 of 8 channel samples left

and every other run passed. On the mended RTL every run passes in both
benches, and, by hand, with ``LANES = 4`` set as the top's default in a
scratch copy (it fails there before the mend). The bench still has 12 runs.

What the test leaves weak:

* The classes assume that ``s_axis_tready`` falls two cycles after the
  STOP write is performed, as the block does. A block that lowered it a
  cycle earlier would leave the class "one before" empty, and the run would
  fail on that class, not on the outcome.
* The sweeps run on ``past_switch``, whose frames 0 and 1 carry small
  values. The ``saturate`` case was left out because the patched bench
  predicts SATURATED from the whole case, not from the frames that a STOP
  lets through.
* Samples that leave while DRAINING is high are checked as a whole frame
  after RUNNING falls, not cycle by cycle during the drain.
* Sign-off's ``gatesim`` check runs ``stop_start``, sweeps included, on
  the synthesised and the final netlists from four initial states; in r6
  it passed on both, for the base and the ECO. The ``LANES = 4`` run was
  on the RTL only.

Why a new layout
----------------

The mend changes the end-of-run condition across three modules. A
functional ECO on release 1.1's database would have been a second ECO under
the SATURATED one, on a base built by ``6d23884``'s flow. ``main`` builds
H5's flow, so a new layout of the mended RTL rebuilds both configurations
from the committed files. The outline, pins, macros, power grid,
constraints and limits are release 1.1's.

Runs
----

All runs below are ``make`` from a clean clone on 8 threads unless a line
says otherwise.

r1 (``758a664``) missed setup by 0.609 ns in every ECO round on 45
endpoints of one path, ``m_axis_tready`` into ``u_stream_out``'s output
register and ``out_free``. The placer had put ``out_free`` at (1291, 351)
um, beside the frame scheduler that reads it, while the pins lie at x = 0,
y = 839 to 947 um. The port net carried 0.13 pF through eight rebuffers,
and an ``sg13g2_nand3_1`` drove 54 fF in 0.64 ns. ``port_in`` slack with
ideal clocks was -1.105 ns after placement, -0.607 ns at the tree stage and
-0.572 ns at global route. r1 was stopped, and r2, its twin, with it.

A placement region was tried for the fix first. With the whole
``u_stream_out`` module the legaliser kept the placer's own fanout
buffers out (DPL-0036). With its 47 control registers alone the global
placer diverged (GPL-0304, GPL-0305, region utilisation -1.1%).

``eb854b1`` spread the 47 registers that ``m_axis_tready`` reaches
(``m_axis_*``, ``out_free``, ``read_ptr``) over a 98 x 136 um box beside
the pins and held them as fixed cells during global placement only. On
r1's synthesis and floorplan (run wx, 6 threads) ``port_in`` came to
-0.239 ns after placement and +0.235 ns at global route.

r3 (``eb854b1``) then routed, but its ECO rounds ended as follows, and it
was stopped (r4, its twin, with it):

.. code-block:: text

   round    setup_wns   hold_wns       slew        cap     fanout  spread_ns   rerouted
   1           -0.342     -0.286          0          0          0      1.433       2044
   2            0.063     -0.054          0          0          1      1.537       1163
   3           -0.219      0.033          0          0          0      1.191        731

The worst path of round 1 ran from ``read_ptr[0]``, now at the west edge,
through the output FIFO's read select to ``m_axis_tdata[23]``:

.. code-block:: text

     8    0.499    1.579    1.294    3.663 ^ u_stream_out.read_ptr[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
     8    0.135    0.256    0.784    4.447 ^ place11384/X (sg13g2_buf_4)
     ...  five more sg13g2_buf_1 rebuffers to 7.293 ns ...
                                    -0.342   slack (VIOLATED)

Each of the FIFO's 32 words spreads over about 600 x 250 um, in attempt
H5's placement of the unmended RTL too, so a select driven from the pins
crosses all of them. Global route's balance had left the ``clk`` registers
at 1.682 to 2.937 ns, and after round 2, 409 of ``u_stream_out``'s 1,172
registers lay past 2.75 ns, behind the words' gated trees.

Three placements of ``47567fb``'s synthesis, to global route, judged the
choice of anchored registers (x0 was stopped in global route's repair; its
tree-stage database is byte for byte that of e_noanch, the same commit's
placement without anchors on 4 threads, whose figures it takes):

.. code-block:: text

   anchored                        port_in at placement  at global route  clk registers after balance
   none (x0, e_noanch)             -1.105 ns             -0.572 ns         1.824 to 2.577 ns
   out_free only (x1)              +0.178                +0.185            2.149 to 3.070
   m_axis_* and out_free (x2)      -0.325                +0.259            1.798 to 2.397

For comparison, e_old (``5db7b5b``, the unmended RTL on H5's flow, 4
threads) read -0.350 ns after placement, -0.047 ns at global route and
2.164 to 2.825 ns after the balance. ``7df63ef`` takes the third choice.
x2 met every path group at global route (worst +0.259 ns, ``port_in``),
with hold +0.193 ns at slow and +0.047 ns at fast.

The placement and tree databases of e_noanch (4 threads) and x0 (8 threads)
are the same files, as are their syntheses.

r5 (``7df63ef``) met setup at every stage. Its ECO rounds read:

.. code-block:: text

   round    setup_wns   hold_wns       slew        cap     fanout  spread_ns   rerouted
   1            0.275     -0.067          0          0          1      0.615       1107
   2            0.166     -0.037          0          0          0      0.574        955
   3            0.339     -0.017          0          0          0      0.586        743

and sign-off of both configurations failed only ``slack``, on two scan
pairs:

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -2.1e-05 ns (at least 0), u_engine.u_gather.coef_load[0]$_SDFF_PN0_/Q to u_engine.u_gather.coef_model[15]$_DFF_P_/SCD
   fail hold/func/fast_1p32V_m40C: -0.017196 ns (at least 0), u_stream_out.g_word[16].word[0]$_DFF_P_/Q to u_engine.u_writeback.difference[0][11]$_DFF_P_/SCD

Both capture registers lie at the late end of the ``clk`` tree: after the
third round the ``coef_model`` gated tree arrived at 2.52 to 2.53 ns by the
rounds' measure, against 1.94 ns for the earliest registers (three
``yc[0]`` flops on a column net). Each round's balance had moved the tree
after the hold repair before it had judged it. ``5ea14e3`` adds a repair
round: when none of the three balance rounds ends clean, a fourth round
from the last one repairs and routes again only the nets it touched, with no
clock balance. Run on a copy of r5's third round (4 threads), it ended at
setup +0.222 ns and hold +0.060 ns with 716 nets routed again and no
violation.

Release runs
------------

r6 and r7 are ``make signoff`` from two clean clones of ``5ea14e3`` on 8
threads each, side by side (r7 at a lower priority). r6 took 94 minutes.
Their ECO rounds were r5's, then:

.. code-block:: text

   4r           0.222      0.060          0          0          0      0.594        716
   repair round: clean
   round kept: 4

r6 and r7 wrote the same synthesis, floorplan, placement, tree, global
route, detailed route, ECO and final databases, DEF and netlists, for the
base and for the ECO (``runs/excerpts/release_1_1_1/stage_hashes_r6_r7.txt``).
Their GDS files differ, as in earlier releases. r5 and x2 wrote the same
placement, tree and detailed-route databases as r6.

Sign-off of r6 before the record:

.. code-block:: text

   SIGNOFF OPEN campbellite_chn (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN campbellite_chn_sat (not signed off): 30 passed; open: record; not applicable: rebuilt, levels, faults

``signoff run --record`` of both configurations on r6's build then wrote
``runs/signoff.csv``, and the pending rows of the record were removed.

``5321e93`` commits the record, the pending list without the record's rows,
the ECO driver's rounds run through one procedure and a comment of the ECO
script. ``make signoff`` of r6 and r7 at that commit ran the base's ECO stage
and the ECO again, from r6's and r7's routed databases, and both wrote the
same databases, DEF and netlists as before. Both ended:

.. code-block:: text

   SIGNOFF PASS campbellite_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS campbellite_chn_sat: 31 passed; not applicable: rebuilt, levels, faults

Our own scripts: check-views, throughput, utilisation, scan shift and
four-state pass for both configurations, and clock tree, hold cells and
input hold fail as ``signoff/pending`` lists (below).

Results
-------

Release 1.1 is final-1 (run record Release 1.0.1: a repeatable base). H5 is
rep-h5a, the unmended RTL on the same flow without the anchored registers
and the repair round (run record Release 1.2). Release 1.1.1 is r6, for both
configurations where they differ (base / ECO).

=================================  ==================  ==================  =====================
Figure                             Release 1.1         H5 (rep-h5a)        Release 1.1.1 (r6)
=================================  ==================  ==================  =====================
Setup at slow                      +0.129 ns           +0.165 ns           +0.222 / +0.223 ns
Hold at fast                       +0.082 ns           +0.034 ns           +0.060 / +0.059 ns
``clk`` registers spread, slow     0.293 ns            0.449 / 0.443 ns    0.565 / 0.559 ns
Placed cells                       38,554              33,033 / 33,481     32,964 / 33,446
Cell area                          598,797 um2         545,360 um2         544,850 / 548,876 um2
Hold cells                         1,287               765                 1,009
Power on the workload              40.34 mW            37.18 mW            36.58 / 36.66 mW
Clock tree power                   11.20 mW            8.21 mW             7.87 / 7.89 mW
IR drop                            1.29 mV             1.52 mV             1.75 mV
Endpoints under exceptions         1,888               1,886               1,892 / 1,898
ECO cells added, nets routed       446, 1,054          447, 1,094          480, 1,117
=================================  ==================  ==================  =====================

The hold cells of r6 are SRAM 507, scan 327, port 72 and functional 103,
151 of them from the repair round (r5's third round had 858). Power and
cell area fall under release 1.2's figures of 37.0 mW and 577,200 um2,
which are no longer goals of either configuration. Excerpts of r6 (worst
paths, congestion, IR drop, ECO rounds and the comparison of its views
with release 1.1's) are in ``runs/excerpts/release_1_1_1/``, and its
congestion map after global route in ``runs/images/congestion_r6.png``. The
busiest part of that map is the band of the output FIFO in the west leg,
under bank 2, with no overflow on any layer.

What failed or went unchecked
-----------------------------

* The ``clk`` register spread is 0.565 ns at slow (ECO: 0.559 ns) against
  our own bar of 0.5 ns, in ``signoff/pending``. The balance rounds ended
  between 0.574 and 0.615 ns by their own measure, with the ``coef_model``
  gated tree late and a few column-fed registers early. Sign-off's setup,
  hold and port-register skew pass with these arrivals.
* Hold cells (1,009) and input hold in the views (0.666 / 0.672 ns on
  ``m_axis_tready`` at slow) miss release 1.2's bars of 640 and 0.5 ns,
  which our own scripts keep while release 1.2 is deferred.
* ``make repeat-STAGE`` was not run on the new flow; r6 and r7 stand for it.
* The weaknesses of the bench's new sweeps are listed above.
