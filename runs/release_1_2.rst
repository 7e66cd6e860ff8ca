Release 1.2: power and area recovery
====================================

Release 1.2 re-implements release 1.1 with the same RTL, constraints, pins,
macros and grid, to take out what the flow wasted. Five attempts ran, each
as ``make signoff`` on 8 threads from final-1's floorplan or placement.
None met every target, so release 1.1 at ``6d23884`` stays the current
release, and the release runs of release 1.2 have not run.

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

* Power misses 37.0 and 37.1 mW by 0.18 and 0.15 mW. The balance chains
  (``sg13g2_buf_2``) that even out the shorter tree cost about 0.5 mW.
* 765 hold cells against 640. The SRAM lead from near taps is 0.19 to
  0.37 ns at fast, short of the 64x64 ``A_DIN`` hold.
* Input hold in the views: 0.720 ns on ``scan_in[4]`` at slow. One input
  delay serves both corners, and ``m_axis_tready`` shares its last gates
  with the 0.13 ns setup path to ``out_free``.
* ``make repeat-cts`` with the new flow, the two release runs and the new
  record have not run. ``make compare-views`` against release 1.1 has not
  run.
* The SRAM lead is measured against the mean of all registers, not each
  macro's own pin registers (row C2).
