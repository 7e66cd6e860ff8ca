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
(x from 896.6 to 1000.8 um). The placer had also filled the channel behind
``u_mask0`` and ``u_bank0``, which faces the back of both macros, and had
spread the output FIFO and the coefficient pipeline registers across
channels that their data never needs.

Trial runs then took the rows out of the two channels that should hold no
cells, gave the coefficient pipeline registers a placement region in the
east strip and the output FIFO one at the west end of the bottom leg, spread
the placement to a density of 0.75, and let the router use more of the east
strip's tracks. The overflow fell to between 32 and 67 over four runs, with
Metal4 carrying most of it, and the remaining overflows are single nets at
macro pins and in the east strip (``runs/images/congestion_trial_grt.png``).

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Usage
     - Placed utilisation under the notch
   * - first trial
     - 3,440
     - 47.9%
     - not recorded
   * - trial, channels and regions, first
     - 67
     - 30.2%
     - not recorded
   * - trial, channels and regions, last
     - 53
     - 30.4%
     - 65.2%

The placement of this commit has not been routed as it stands. These trial
settings are not committed. They push logic under the notch to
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
-97.6 ns). The repair at global route had not finished when the session's
runs stopped.

Not run: detailed routing, fill, GDS, the sign-off of timing on extracted
parasitics, power and IR drop, DRC and LVS.
