Clock trees and global routing: the walled west leg
===================================================

The first global route after the clock tree, in a trial run on the
1668 x 1112 um outline, ended with 3,440 overflows at 47.9% usage:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          100154         62488           62.39%             1 /  4 / 778
   Metal3          173358        123482           71.23%             3 /  1 / 438
   Metal4          248325         82391           33.18%             1 /  5 / 2063
   Metal5          294860        122822           41.65%             4 /  1 / 161
   Total           816697        391183           47.90%             9 / 11 / 3440

The cause is the SRAM rows, not the cell density. The macros block Metal1 to
Metal4, and Metal5, the only signal layer left above them, runs east to west.
No signal can cross a macro row upright, so the rows of the west leg wall it
into channels that open only at their east ends, and every net between two
channels detours through the strip between the bank columns and the notch
(x from 896.6 to 1000.8 um). The global router then crosses the SRAMs at zero capacity rather than
take detours of up to 1 mm, and those crossings make up most of the
overflow. On the committed placement (density 0.9) it counted 3,189
overflows, with 433 nets crossing a row. That placement also filled the
channels between the SRAMs to 95 to 99%, so legalising the tree and hold
buffers moved cells by up to 155 um.

Trial runs then took the rows out of the two channels that should hold no
cells, gave the coefficient pipeline registers a placement region in the
east strip and the output FIFO one at the west end of the bottom leg, spread
the placement to a density of 0.75, and let the router use more of the east
strip's tracks. Over the trials the overflow went 3,189, 3,440, 9,368 (two region layouts
that were dropped), 1,388, 755, 67, 53, 39 and 22. The last 22 are one gated
clock net (the gather's second clock subtree) crossing ``u_bank3`` and about
six single overflows in the strip beside the notch
(``runs/images/congestion_trial_grt.png`` shows the run with 53).

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Usage
     - Placed utilisation under the notch
   * - committed placement (``dcdbc96``)
     - 3,189
     - not recorded
     - 47.2%
   * - first trial
     - 3,440
     - 47.9%
     - not recorded
   * - trial, channels and regions, first
     - 67
     - 30.2%
     - not recorded
   * - trial, channels and regions
     - 53
     - 30.4%
     - 65.2%
   * - trial, last
     - 22
     - not recorded
     - 65.2%

These trial settings are not committed. They push logic under the notch to
65.2% of its free area, above the floorplan check's bound of 65% and well
above the plan's 52% for that region (review finding R10), so they need a
second look before they land.

The clock tree on the trial placement had these arrivals (seconds from the
clock port, with the SRAM clock pins buffered to the mean register arrival):

.. code-block:: text

   clock    corner     min_ns  mean_ns   max_ns spread_ns
   cfg_clk  slow        0.799    0.847    0.896    0.097
   clk      slow        2.269    2.685    3.306    1.037
   clk      fast        0.968    1.140    1.412    0.444
   SRAM clock pins: late 2.616 to 2.825 ns, early 1.005 to 1.082 ns

After repair at both corners the worst setup slack was -0.242 ns (port
inputs) and -0.036 ns on the SRAM read, with hold met at +0.118 ns (slow)
and +0.090 ns (fast). With the routed parasitics of global routing, before
repair, setup read -3.09 ns and hold -0.65 ns (total negative setup slack
-97.6 ns). On a looser trial at 39 overflows, setup read -2.97 ns and hold -0.31 ns
before repair, and repair there ran over 20 minutes without progress and was
stopped. On the last trial database, after the tree and repair, setup at the
slow corner was -0.403 ns (port inputs, total -3.50 ns) with the SRAM read at
+0.077 ns, and hold was met at both corners (+0.099 ns slow, +0.091 ns fast).
``report_clock_skew`` gives 1.56 ns of setup skew on ``clk`` at slow, from
register and clock-gate latencies of 2.26 to 3.38 ns.

Not run in these trials: detailed routing, fill, GDS, the sign-off of timing
on extracted parasitics, power and IR drop, DRC and LVS. None of the trial
settings landed. The macro arrangement of the plan replaced them and routes
without overflow; its routing and sign-off are in the run record First
routed block and full sign-off.
