First routed block and full sign-off
====================================

The arrangement with every SRAM row on a core edge or back to back with
another row (the plan, section Floorplan) routes. Global routing after the
clock tree ends without overflow, detailed routing ends without violations,
and the whole sign-off has run on the routed and streamed block. DRC, LVS,
antennas, the power grid, IR drop, equivalence and the bench on the final
netlist pass. Setup timing, clock-pin slew and electrical limits do not, and
all three misses come from one place: the masking accumulator of lane 0.

Runs
----

All runs use 8 threads. The figures come from ``make`` at the commit named
in ``runs/runs.csv`` and from ``signoff run signoff/campbellite_chn.toml``
on its results.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Global route, setup / hold (ns)
     - Sign-off setup / hold (ns)
     - Sign-off fails
   * - route-1
     - Clock gates balanced by measured arrival, Metal2 and Metal3
       reserved at 0.65 and 0.5
     - -0.116 / -0.037
     - -1.981 / -0.116
     - slack, clocks, electrical, record
   * - route-2
     - ECO stage added: extraction, clock buffers upsized for slew,
       repair with 20% slew and capacitance margin, full new route
     - as route-1
     - -2.029 / +0.020
     - slack, clocks, electrical
   * - route-3
     - 0.3 ns setup margin at global route and in the ECO, 20% slew and
       capacitance margin at global route too
     - +0.098 / -0.010
     - -1.347 / +0.042
     - slack, clocks, electrical

Global route of route-1 and later (``make grt``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           99159         56111           56.59%             0 /  0 /  0
   Metal3          172553         92279           53.48%             0 /  0 /  0
   Metal4          244993         45756           18.68%             0 /  0 /  0
   Metal5          291542         50288           17.25%             0 /  0 /  0
   Total           808247        244434           30.24%             0 /  0 /  0

Detailed routing took 7 minutes to zero violations, and seven antenna
faults were mended by diodes in one more round.

Clock gates
-----------

The tree builder took each clock gate for one sink of the register tree and
put 17 delay buffers ahead of the gates. The gated registers then came 0.4
to 0.8 ns after the ungated ones, and the spread of register arrivals was
1.14 ns at the slow corner after the tree. The delay buffers are now taken
out and each gate is balanced from measured arrivals (the plan, section
Clock trees). After the tree and its repair, the worst setup slack went
from -0.052 to +0.065 ns at the slow corner (placement parasitics), and
most registers now arrive between 2.1 and 2.6 ns there.

The port budgets count from a reference register that the SDC picks at the
mean arrival. The flow read the SDC before any parasitics, and at global
route that register was 0.48 ns late, which showed the stream-output
ready path 0.17 ns short where it had 0.31 ns to spare. The SDC is now read
again after each estimate of parasitics.

The masking accumulator of lane 0
---------------------------------

The global placer puts ``g_acc[0].u_mask_acc`` between the masking lanes,
in the channel between ``u_mask1`` and ``u_mask0``, and the write-back north
of the first-half banks. Its 40 register bits lie from y = 170 to 510 um,
on both sides of two macro rows, and every net between the halves turns
round the rows at the channel's east end. Its clock comes the same way,
through four gap buffers, at 3.8 to 4.2 ns against a mean of 2.4 ns. The
worst sign-off path of route-2:

.. code-block:: text

   Startpoint: u_engine.u_lanes.mask_first_product$_DFF_P_
   Endpoint: u_engine.u_lanes.g_acc[0].u_mask_acc.acc[25]$_SDFFE_PN0P_
        8  257.5445    0.8162    0.6990    3.8542 ^ fanout14043/X (sg13g2_buf_2)
        2  281.1409    1.4253    1.5037    5.3579 v _31778_/Y (sg13g2_nand2_2)
        1  284.5674    3.6103    2.7818   10.7129 ^ _32864_/X (sg13g2_xor2_1)
                                          -2.0290   slack (VIOLATED)

Three wires of 260 to 285 fF, each about a millimetre, make 5 ns of the
path. The same nets give the worst slews (3.68 ns against 2.51), and the
late gap buffers give the clock-pin slew of 214 ps at the typical corner.

Two attempts to keep the accumulator together failed. A placement region
for its registers, inclusive or exclusive, made the global placer diverge
(GPL-0305) both times. Moving its registers and their 1,338-cell fan-in
cone into the bottom leg after global placement kept the halves together
but stretched the wires from the lanes: the accumulate group went from
+1.03 to -1.86 ns at placement. Neither was kept.

Sign-off of route-3
-------------------

``signoff run signoff/campbellite_chn.toml`` on route-3 (``4900f40``)
passed 27 checks, the run record among them, and ended ``SIGNOFF OPEN``.
The three checks that miss are each listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - Setup at slow -1.347 ns on 15 endpoints (total -8.58 ns), all into
       ``g_acc[0].u_mask_acc``. Hold met at every corner, +0.042 ns at fast.
       Setup at typical +1.461 ns.
   * - electrical
     - 22 pins over the 2.507 ns slew limit at slow, worst 3.607 ns, on the
       accumulator's long nets. Capacitance met.
   * - clocks
     - 224 ps of slew on 14 clock pins of ``u_writeback.difference`` at
       typical, against 150 ps. Port registers within 0.26 ns of the mean.
   * - drc, lvs, antenna, routing
     - pass; DRC took 834 s
   * - power
     - 41.3 mW on the workload at typical, of which 12.4 mW is clock and
       10.0 mW the SRAMs
   * - ir
     - 2.15 mV (0.18%) worst, fed at the 22 TopMetal1 pins of each rail
   * - equiv, gatesim, bench, crossings, constrained, sdc, exceptions
     - pass

The project's own checks on route-3: the clock-tree script fails (``clk``
spread 1.645 ns at slow against 0.5), and the floorplan check, throughput
(32 and 16 cycles), scan shift and four-state runs pass. A second ECO round
on route-3, tried outside the flow, left the flow's own worst setup at
-0.835 ns against -0.834, so the ECO runs once.

``make signoff`` from a clean clone of ``4eb6aac`` took 48 minutes on 8
threads and rebuilt the same block: the sign-off ended ``SIGNOFF OPEN``
with the run record within its 2%, and its summary read as follows.

.. code-block:: text

   item            result  figure
   flow            PASS    -
   views           PASS    -
   check-views     PASS    0 failures
   signoff         OPEN    SIGNOFF OPEN campbellite_chn (not signed off): 27 passed; open: slack, clocks, electrical
   clock-tree      OPEN    cfg_clk spread 0.015 ns at slow (bar 0.3), clk spread 1.645 ns at slow (bar 0.5)
   throughput      PASS    LANES 8, 32 cycles per input, 16 cycles per output, 4.16 Msample/s in at 133 MHz
   utilization     PASS    0 failures, utilization after placement: 61.4%, at most 70%
   scan-sim        PASS    1808 cycles at 40 ns, 26.9 s
   four-state-sim  PASS    fault none, 775 clk cycles, 772 clk and 285 cfg_clk checks, 0 unknowns, 0 errors
   make signoff: 7 passed, 2 open, 0 failed

Short excerpts of this run are in ``runs/excerpts/`` (worst setup and
hold paths, the global-route congestion table, the nodes with the largest
drop), written by ``make excerpts``, and the congestion map of the global
route is ``runs/images/congestion_route3.png``. Its hot band runs along the
north side of the first-half banks and into the mouth of the masking
channel, where the accumulator's nets turn.

Not run or not checked
----------------------

The design review has no row yet for this macro arrangement. The SPEF and
Liberty views are written from one nominal extraction. The hold and setup
figures of the flow itself come from that extraction, and sign-off's are
worse by 0.5 to 0.6 ns at the slow corner on the accumulator paths.
