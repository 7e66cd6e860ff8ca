Release 1.2: power and area recovery
====================================

Release 1.2 re-implements release 1.1 with the same RTL, constraints, pins,
macros and grid, to take out what the flow wasted. Attempts H1 to H5 ran as
``make signoff`` on 8 threads from final-1's floorplan or placement, and H6
to H12 on a new machine from a clean clone's placement. None met every
target, so the flow on ``main`` stayed H5's and the release runs of
release 1.2 have not run. Release 1.2 is deferred behind release 1.1.1,
the STOP mend, which H5's flow lays out (run record Release 1.1.1). The
sign-off configurations no longer carry release 1.2's power and area goals
(37.0 and 37.1 mW, 577,200 and 580,800 um2), and our own scripts still hold
the hold cells to 640 and input hold to 0.5 ns.

Where the power went
--------------------

Sign-off's power table of final-1 (release 1.1), grouped by instance with
``scripts/power_groups.py``:

.. code-block:: text

   group            instances       mW
   SRAMs                    8     9.98
   Clock gates             60     0.15
   Registers             4159    13.22
   Clock tree            1870    11.20
   Hold cells           1287      0.31
   Repair buffers        3469     1.72
   Other logic          72266     3.77
   total                83119    40.34

The tree had 16 levels from ``clk``, a trunk buffered every 100 um with
``sg13g2_buf_8``, 309 dummy loads, and the port's ``sg13g2_buf_2`` driving
0.17 pF to the first tree buffers (0.4 ns of insertion at slow). Flops
without a reset had a tie cell each, 5,124 of them (37,000 um2).

Attempts
--------

H1 (``334a079``) built the tree with a 300 um trunk spacing,
``sg13g2_buf_4`` leaves, no dummy loads and an ``sg13g2_buf_16`` beside the
``clk`` pin. The SRAM clocks lead the gather registers by 0.5 ns. Setup
repair may remove buffers again, except the column crossings and the SRAM
input buffers (F7), and ``extract_corner`` sets the factors back after each
SPEF, which had left final-1's fast SPEF at 0.88 / 1.12 of nominal (F8). The
tree fell to 1,373 cells and 8.0 mW, power to 36.99 mW and the mean
insertion to 2.22 ns. Four root buffers drove 16 leaves, and sign-off
failed ``electrical``:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_cfg_clk/X 16 (at most 8)

H2 merged the tie cells after placement in a session of its own (4,178
removed). Merged inside the placement session, the next ``repair_design``
crashed OpenROAD in ``dbNetwork::findFlatDbNet``. H2 was stopped for H3.

H3 (``f1874b9``) added the fanout split, the scan chains ordered by clock
leaf (links across leaf nets 3,116 to 1,162), a 0.8 ns SRAM lead, removal
of hold cells that the routed wires no longer need (152 in round 1) and
input hold repaired against a virtual clock at the pin. Cell area fell to
545,657 um2, but the SRAM taps lay up to 754 um away, high in the tree, and
the ECO could not balance the registers below 0.513 ns. Power rose to
37.39 mW with 96 more balance chains.

A review of the clocking after H3 (design review, rows C1 to C6) found the
0.8 ns lead short for the 64x64 ``A_DIN``. H4 (``af7e6ca``) built a 1.1 ns
lead from taps up to 900 um away with repeaters and left hold repair out of
the tree stage. Its global route read ``clk`` arrivals up to 3.75 ns and
its ECO rounds read 0.705 and 0.833 ns of spread, so it was stopped.

H5 (``4cd14e5``) went back to H3's tree stage with taps within 300 um.

Attempts H6 to H12
------------------

These ran on a new machine, each from the placement of a clean clone of
``5db7b5b`` (rep-h5a). Rep-h5a and rep-h5b, two clean clones of that
commit on 8 threads side by side, wrote the same ``3_place.odb`` and
``4_cts.odb``, and rep-h5b was then stopped in detailed route to free its
cores. Rep-h5a's base sign-off repeated H5's figures:

.. code-block:: text

   cell_area_um2=5.4536e+05 power_mw=37.177 setup_slack_ns=0.16488 hold_slack_ns=0.033732 excepted_endpoints=1886
   SIGNOFF OPEN campbellite_chn (not signed off): 27 passed; open: goals, record

Its worst paths, congestion, drop and ECO rounds are in
``runs/excerpts/release_1_2/rep_h5a``, and H11's ECO rounds, hold cells and
input hold in ``runs/excerpts/release_1_2/attempt_h11``, and H12's ECO
rounds in ``runs/excerpts/release_1_2/attempt_h12``.

H6 (``4774d56``) gave every clock net a non-default rule of 0.42 um
spacing on Metal2 to Metal5 from global route on, to cut the tree's wire
capacitance. Rep-h5a's routed tree has 213 mm of clock wire, half of it on
leaf nets, and its slow extraction before the ECO gives the clock nets
20.5 pF, 8.0 pF of it coupling. Global route could not end without
overflow. It ran out of its 50 extra iterations, took the rule off one net
and started again:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_24_clk

H8 (``f7024eb``) and H9 (``5b42057``) put the rule on Metal4 and Metal5,
and on Metal3 to Metal5, with the same outcome after two restarts each.
Rep-h5a needed 26 extra iterations without the rule. All three were stopped
at global route, and the rule is not in the flow.

H7 (``5353f1b``) tackled the SRAM hold cells. At the tree stage of H5 the
SRAM clock pins lay at 1.56 to 2.05 ns at slow against a register mean of
2.23 ns, and before repair 227 SRAM inputs were within the 0.1 ns margin
at fast, all on ``u_bank0``, ``u_bank1``, ``u_bank3``, ``u_coef1`` and the
two masking macros. An SRAM with no tree net within 300 um that comes
within 0.1 ns of its wanted arrival is now tapped up to 800 um away,
through a buffer at the tapped net's driver and repeaters every 300 um, and
the masking macros' chains cross the eastern column on Metal5. The lead
target rose to 0.95 ns. At the tree stage the SRAM clock pins came to 1.13
to 1.38 ns against a mean of 2.25 ns, no SRAM input was left within the
margin, and the tree stage's hold cells fell from 411 to 185. The tree grew
by 16 cells and 0.22 mW at slow by its own estimate.

A review of H6 and H7 (design review, rows D1 to D8) asked for the near
tap to be the nearest within the tolerance, and for the crossing to be
taken only between two columns under 180 um apart (D6, D7). Both went into
H8 and later attempts and changed nothing in this tree.

H7's first ECO round (H7a, ``d4e7d8f`` on 4 threads) read a spread of
1.166 ns. Its balance had moved the late gate ``u_model_second_gate`` onto
an early subtree and then put two chain buffers ahead of that subtree, and
``yc[0][12]`` came 0.41 ns later than before the round:

.. code-block:: text

   clock balance: gate u_engine.u_writeback.u_model_second_gate.u_cell late by 0.127 ns, moved from delaynet_21_clk to clknet_balance_5, 141 um away
   clock balance: clkbuf_balance_4 early by 0.357 ns, 2 chain buffers

H11 lets the subtree pass only enter a subtree that holds a gate moved in
the same round.

Rep-h5a's logs showed two faults of the flow that earlier records missed.
The ECO's first round had reported 152 to 216 hold cells removed, but
``remove_buffers`` refused every one:

.. code-block:: text

   [WARNING RSZ-0097] Instance hold12598 cannot be removed because it is not a buffer, functions as a feedthrough port buffer, or is constrained
   hold cells removed: 216

and every ECO round ended its hold repair short on ``scan_in[4]``'s chain
head, which lies on a 0.19 pF wire from the pin:

.. code-block:: text

   final |       0 |      50 |            0 |    +0.1% |  -0.232 |  -0.232 | u_engine.u_lanes.g_acc[0].u_model_acc.acc[10]$_SDFFE_PN0P_/SCD
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

That endpoint is why the slow view needed 0.720 ns of hold on
``scan_in[4]``, where the next input needed 0.434 ns. H10 (``4a9fc22``)
takes the spare cells out through the database, judged with the virtual
clock of the hold repair on the inputs, and gives an endpoint that repair
leaves short a ``sg13g2_dlygate4sd3_1`` by ``insert_buffer``. On rep-h5a's
final database one such cell took that endpoint from -0.18 to +0.35 ns at
slow against the virtual clock, with 0.95 ns of setup left.

H10 ran from the tree stage on 4 threads. Its first ECO round read a
spread of 1.059 ns, for the same cause as H7a, and it was stopped. H11
(``275f308``) ran the ECO stage and everything after it on H10's routed
database. The tree and global-route stages are the same under H11's
scripts, where the delay-cell step found nothing to mend (c10, a clean
clone of H10 on 8 threads, stopped in detailed route). c11, a clean clone
of H11 on 8 threads, read the same first ECO round as H11 to the last
figure and was stopped. H11's rounds:

.. code-block:: text

   round    setup_wns   hold_wns       slew        cap     fanout  spread_ns   rerouted
   1            0.009     -0.010          0          0          0      0.908       1512
   2            0.048     -0.012          0          0          0      0.688        334
   3            0.042      0.062          0          0          0      0.807        276
   round kept: 3

The far taps halved the SRAM hold cells, the first ECO round took 77 spare
cells out, and ``scan_in[4]`` fell out of the worst inputs:

.. code-block:: text

   hold-cells: PASS (542 hold cells: SRAM 182, scan 220, port 99, functional 41; bar 640)
   port-hold: FAIL (largest hold 0.563 ns on m_axis_tready in campbellite_chn_slow_1p08V_125C; bar 0.5 ns)
   clock-tree: FAIL (cfg_clk spread 0.008 ns at slow (bar 0.3), clk registers spread 0.768 ns at slow (bar 0.5), clk insertion 2.285 ns at slow (bar 2.3), clk SRAM lead 0.800 to 1.215 ns at slow)

The earliest SRAM clock also came 0.015 ns past the 1.2 ns lead window at
slow.

Sign-off of H11's base read 37.129 mW (H5: 37.177), 541,060 um2 of cells
(545,360), setup +0.043 ns and hold +0.062 ns, and ended ``SIGNOFF OPEN
campbellite_chn: 28 passed; open: goals, record``. Its worst setup path is
``m_axis_tready`` to ``out_free[2]``, through six ``rebuffer`` cells that
setup repair strung on it. The spread did not come back. In round 3 the
earliest ``clk`` registers are ``mask_din[125]`` to ``[127]`` (1.888 ns at
slow) and the latest are behind the gate of ``g_word[11]`` (2.695 ns).
Their clock paths were not traced further. In round 1 the gate balance had
moved ``u_model_second_gate`` onto a net driven by two ``sg13g2_buf_2``
chain buffers, and its registers came 0.5 ns late. H12 (``33d4e99``) never
hangs a load on a net that a chain buffer drives, and ran from H11's routed
database. Its rounds brought the spread down, but one pin stayed over the
fanout limit of 8, which sign-off's ``electrical`` check fails. Since the
global-route balance uses the same choice of feed net, that run is not
what a clean build of H12 would give, and it was not taken further:

.. code-block:: text

   round    setup_wns   hold_wns       slew        cap     fanout  spread_ns   rerouted
   1            0.043     -0.013          0          0          2      0.726       1456
   2            0.066      0.085          0          0          1      0.514        521
   3            0.076      0.103          0          0          1      0.439         86
   round kept: 3

H12's spread is the ECO rounds' own figure, about 0.05 ns over our
clock-tree script's. Which pin H12 left over the fanout limit was not
read.

Results
-------

Release 1.1 is final-1. Release 1.2 figures are H5's, for both
configurations where they differ (base / ECO).

=================================  ==================  =====================
Figure                             Release 1.1         H5
=================================  ==================  =====================
Setup at slow                      +0.129 ns           +0.165 / +0.167 ns
Hold at fast                       +0.082 ns           +0.034 ns
``clk`` registers spread, slow     0.293 ns            0.449 / 0.443 ns
``clk`` mean insertion, slow       2.640 ns            2.218 / 2.220 ns
Tree cells (buffers, inverters)    1,555, 16 levels    1,435, 16 levels
Placed cells                       38,554              33,033 / 33,481
Cell area                          598,797 um2         545,356 / 549,099 um2
Hold cells                         1,287               765
Power on the workload              40.34 mW            37.18 / 37.25 mW
Clock tree power                   11.20 mW            8.21 mW
IR drop                            1.29 mV             1.52 mV
Endpoints under exceptions         1,888               1,886 / 1,892
=================================  ==================  =====================

H5's hold cells by class are SRAM 438, scan 182, port 101 and functional
44. Sign-off ended ``SIGNOFF FAIL`` on both configurations with only
``goals`` (power) and ``record`` failing. The ECO added 447 cells, moved
none and routed 1,094 nets again.

What failed or went unchecked
-----------------------------

* Power misses 37.0 and 37.1 mW by 0.18 and 0.15 mW in H5 (rep-h5a the
  same). The balance chains (``sg13g2_buf_2``) that even out the shorter
  tree cost about 0.5 mW. The clock spacing rule that was to cut the tree's
  wire capacitance could not pass global route (H6, H8, H9).
* H5 keeps 765 hold cells against 640. The far SRAM taps of H7 and later
  bring them to 542 (H11), but no attempt with them has brought the ``clk``
  spread back under 0.5 ns.
* Input hold in H5's views: 0.720 ns on ``scan_in[4]`` at slow, from an
  endpoint that hold repair leaves short (RSZ-0064). With H10's delay-cell
  step, ``m_axis_tready`` binds at 0.563 ns (H11). It shares its last gates
  with the 0.13 ns setup path to ``out_free``, and one input delay serves
  both corners (row C4).
* The ECO's removal of spare hold cells has removed none in any run of
  release 1.2 up to H5, though its log counted 152 to 216. The fix is in
  H10 and later, not on ``main``.
* H12 ended its ECO with one pin over the fanout limit, and its final,
  views and sign-off were not run. H11's ECO configuration (release 1.1 on
  H11) was not read.
* ``make repeat-cts`` with the new flow, the two release runs and the new
  record have not run. ``make compare-views`` against release 1.1 has not
  run.
* The SRAM lead is measured against the mean of all registers, not each
  macro's own pin registers (row C2). Nothing holds the lead after the tree
  stage (row D2).
* The flows of H6 to H12 were kept on branches (``attempt-h6`` to
  ``attempt-h12``) that were never merged and are no longer in the
  repository, so their commits named here cannot be checked out. This
  record is what remains of them.
