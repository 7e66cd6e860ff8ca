Macro columns
=============

Route-3 missed setup, slew, clock-pin slew and our clock spread bar, and
every miss came from one masking accumulator that the placer had spread
across a wall of SRAMs. ``u_mask0`` lay back to back with the first-half
banks, one row from x = 20 to 877 um, and the logic in the masking channel
below it reached the write-back above it only round the row's east end. The
worst path crossed a 264 fF net of about 1 mm, and its capture clock came
through gap buffers that turned round the row.

We rebuilt the floorplan so that no logic reaches its partners only round a
macro. Rows now lie on core edges only, and the masking macros stand as
columns on the west edge, where Metal5 crosses them (the plan, section
Floorplan). The coefficient macros take the notch edge and the east edge.

Trials at placement and global route
------------------------------------

Each trial was judged at placement and global route before any detailed
route. Placement slack is the worst setup slack at slow with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Arrangement
     - Placed HPWL (m)
     - Placement slack (ns)
     - Global route
   * - route-3
     - Rows, ``u_mask0`` back to back with the first-half banks
     - 1.406
     - -0.156 (port_in)
     - 0 overflow, 30.2%
   * - FP1
     - Masking columns on the west edge, first-half banks on the south edge
     - 1.853
     - +0.301
     - 6,587 overflow, 55.1%
   * - FP3
     - Rows as route-3, shifted east to open the west end of the channel
     - 1.426
     - +0.027
     - 0 overflow, 30.2%
   * - FP4
     - FP1 with stand-in pins during global placement
     - 1.403
     - -0.060 (port_in)
     - 81 overflow, all at ``u_mask0``
   * - route-4
     - FP4 with ``u_mask0`` at x = 198 um
     - 1.408
     - -0.060 (port_in)
     - 0 overflow, 29.0%

FP1 placed the logic badly, and its wire grew by 31%. The global placer of
this OpenROAD version centres a turned macro with its unturned size, so it
sees the pins of a 64x64 column 360 um away from where they are. A tie cell
of ``u_mask0``'s pin ``A_BM[46]`` at (234.36, 602.01) um went to
(593.76, 234.36) um, and the masking gather registers went east of the
column instead of into the channel. During global placement each signal pin
of a turned macro is now stood in for by a fixed cell at the pin (a tie cell
for an output, a diode for an input), and FP4 then placed the gather
registers at their pins, with less wire than route-3. ``place_macro`` also
checks a turned macro against the core with its unturned size, so the
columns are placed through the database.

FP3 kept rows and opened the masking channel at both ends. It routed, but
one masking accumulator was again split across the rows (y = 212 to 578 um
at x = 732 to 862 um), since the placer does not see a row as an obstacle
to wire.

FP4 overflowed at ``u_mask0``'s pin edge only (design review, row R21). At
x = 194.36 um the pins' centres fell 0.09 um inside the global router's
first tile over the macro. At x = 198 um, which still puts a VDD strap over
the ``VDDARRAY!`` zone, global route ended without overflow.

The columns are fed from the core's TopMetal1 straps, tied straight down to
their Metal4 stripes. The floorplan stage fails if a zone is left open: with
``u_mask1`` moved to x = 50 um, where no VDD strap crosses its
``VDDARRAY!`` zone, ``check_power_grid`` stopped it with PSM-0069 on 64
unconnected stripes.

Placement of the datapath
-------------------------

The box below holds 90% of each group's cells, its registers and their
fan-in up to the previous registers, in the global route of route-6. No
group reaches across a macro. The longest net of the banked read, from a
bank's output through the bank mux, is 343 um long by its bounding box. The
longest in an accumulator's fan-in, 785 um, is the pre-adder's first-tap
flag, which feeds the four select copies a cycle ahead of the loop. Inside
the loop the longest is a product's carry bit, 776 um, because its register
ends scan chain 1 and also drives ``scan_out[1]`` on the south edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - 90% of the cells within (um)
   * - ``g_acc[0].u_model_acc``
     - 1,282
     - (371, 525) to (697, 669), 326 x 144
   * - ``g_acc[0].u_mask_acc``
     - 1,287
     - (310, 318) to (729, 401), 419 x 83
   * - ``g_acc[1].u_model_acc``
     - 1,259
     - (713, 559) to (991, 756), 278 x 197
   * - ``g_acc[1].u_mask_acc``
     - 1,257
     - (577, 189) to (835, 325), 258 x 136
   * - ``model lane 0``
     - 1,289
     - (617, 450) to (1005, 541), 388 x 91
   * - ``model lane 1``
     - 1,273
     - (947, 484) to (1180, 586), 234 x 102
   * - ``model lane 2``
     - 1,274
     - (505, 563) to (741, 677), 236 x 113
   * - ``model lane 3``
     - 1,276
     - (739, 571) to (960, 677), 221 x 106
   * - ``mask lane 0``
     - 1,335
     - (273, 174) to (489, 329), 216 x 155
   * - ``mask lane 1``
     - 1,292
     - (384, 166) to (635, 284), 250 x 117
   * - ``mask lane 2``
     - 1,306
     - (279, 370) to (565, 491), 287 x 121
   * - ``mask lane 3``
     - 1,273
     - (431, 295) to (692, 507), 262 x 212

Clock trees
-----------

The tree builder's own balancing left the gated groups from 0.22 ns before
to 0.27 ns after the ungated registers, and their arrivals spread over
0.557 ns at slow on FP4. The earlier hand steps that turned the tree round
SRAM rows are gone. Two steps remain, each for a measured reason: clock
gates are brought to the ungated mean by buffer chains or an earlier tree
net, and the SRAM clock pins get a branch of their own aimed at the gather
registers' mean arrival. On route-5 the gate errors fell from 0.117 to
0.075 ns in two passes.

Route-4's sign-off found 15 clock pins at 288 ps of slew at typical. A leaf
net of the masking pre-adder's gated tree had sinks on both sides of
``u_mask0`` (x = 140 to 588 um), since the tree builder clusters without
regard to macros. Such sinks now get a buffer of their own on their side of
the column.

Hold cells
----------

Hold repair now leaves every path within 0.3 ns of its setup limit alone.
Each stage reports the hold cells in ``hold_summary.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - After the tree
     - After global route
     - Final
   * - route-4
     - 1,118 cells, 18,251 um2
     - 1,359, 22,216 um2
     - 1,558, 25,465 um2
   * - route-7
     - 951, 15,529 um2
     - 1,129, 18,436 um2
     - 1,283, 20,951 um2

In every stage of both runs no hold cell lies on a path with less than
0.3 ns of setup slack. Route-3 was not measured this way.

ECO
---

The ECO stage extracts as sign-off does, with the kit's via resistances
(the platform's ``setRC.tcl`` gives Via1 to Via4 a tenth of them) and the
capacitance 12% up at slow and 12% down at fast. It repairs with the
margins, routes afresh and extracts again, and it runs another round while
any pin is over its slew, capacitance or fanout limit, up to three rounds.

On route-4 the rounds went as below (our own extraction, all corners). The misses moved from net to net,
since every new route crosses the columns differently, and only 16 of the
pins over in round 1 were still over in round 2.

.. code-block:: text

   round    setup_wns   hold_wns       slew        cap     fanout
   1           -0.408     -0.028         27         27          2
   2            0.084      0.059         31         28          1
   3            0.106      0.086         18         21          3

Route-4's database was written after the last extraction, which drops the
router's patches, and sign-off then found 28,679 Metal2, 3,578 Metal3 and
1,053 Metal4 minimum-area faults. Each round's database is now written
before it is extracted. The electrical margin went from 20% to 35%, since
route-4's sign-off still found 8 pins over the slew limit and 9 over the
capacitance limit, all on nets that cross a column.

Route-6 had the 35% margin and the patches kept, and sign-off passed
routing and DRC. But one crossing net of a masking multiplier, from
``_49540_`` (``sg13g2_xnor2_1``) at x = 272.6 um to loads at x = 122 to
127 um in the channel, came out at 414 fF with 5.3 ns of slew, and setup
failed by 2.470 ns. The placer had put part of that lane's cells in the
channel, because a column costs it nothing to cross. Every net across a
column now gets an ``sg13g2_buf_8`` for its far loads right after global
placement (178 nets in route-7), and timing repair no longer removes
buffers, since its estimates cannot see the detour. The ECO also gives a
clock net across a column a buffer on the sinks' side (20 nets in route-7).

Route-7's rounds:

.. code-block:: text

   round    setup_wns   hold_wns       slew        cap     fanout
   1           -0.051     -0.010          5          1          0
   2            0.097      0.057          7          1          1
   3            0.061      0.082          3          0          0

Sign-off
--------

``make signoff`` on route-7 ran every item. ``signoff run`` ends ``SIGNOFF
OPEN campbellite_chn (not signed off): 28 passed; open: electrical``, after
the run with ``--record`` that wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - route-3
     - route-4 (physical and timing only)
     - route-7
   * - setup at slow
     - -1.347 ns, 15 endpoints
     - +0.203 ns
     - +0.161 ns
   * - hold
     - +0.042 ns
     - +0.081 ns
     - +0.081 ns
   * - slew over the limit at slow
     - 22 pins, worst 3.607 ns
     - 8 pins, worst 2.854 ns
     - 2 SRAM pins, worst 0.625 against 0.595 ns
   * - capacitance over the limit at slow
     - none
     - 9 pins, worst 348.8 fF
     - none
   * - clock pins over 150 ps at typical
     - 14
     - 15, worst 288 ps
     - none
   * - routing and DRC
     - clean
     - 33,310 minimum-area faults (patches dropped)
     - clean
   * - IR drop, VDD
     - 2.15 mV
     - pass
     - 1.55 mV (0.13%)
   * - power at typical
     - 41.3 mW
     - 39.8 mW
     - 40.4 mW

The worst setup path of route-7 is the stream-out ready port into the
output FIFO's free count (design review, row R18), with 0.161 ns to spare.
The views check passed, with each Liberty view within 4.3 ps of the flat
block. Our own scripts: utilization (51.7% at the start, 61.0% in the final
block), throughput, scan shift through all eight chains and four-state
after reset pass, and the clock-tree script fails at 0.800 ns of ``clk``
spread at slow and 0.539 ns at typical.

Not run or not closed
---------------------

- Two SRAM input pins, ``u_mask1`` ``A_REN`` (0.625 ns) and ``u_bank0``
  ``A_DIN[21]`` (0.606 ns), are over the 0.595 ns limit at slow. Their nets
  cross the masking columns. Three well-founded attempts have not closed
  the electrical misses: repair margins at global route (route-3), ECO
  rounds on sign-off's own extraction (route-4), and 35% margin with
  buffers on every crossing (route-7). They stand in ``signoff/pending``.
- ``clk`` spread is 0.800 ns at slow against our bar of 0.5 ns. The gates
  were balanced to 0.075 ns after the tree, and the ECO's crossing buffers
  added up to 0.4 ns to their sinks afterwards, with no new balancing.
- No ``make signoff`` from a clean checkout was run on this commit. Route-7
  was built in its own build folder from the files of this commit, one stage
  at a time as they were written, and ``make signoff`` then reused it.
- The plan's budget for the banked read now allows 0.26 ns of clock derate,
  and the figures of the tables were not remade from the routed block.
