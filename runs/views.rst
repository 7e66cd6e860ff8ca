Hand-off views against the flat block
=====================================

We rebuilt the hand-off views from the route-3 database (``4900f40``) and
held each Liberty view to the flat block's own timing. The flat timing is an
OpenSTA session per corner on the hand-off netlist and that corner's SPEF,
with the functional SDC as signed off (5% derates, no input driver, no
uncertainty). The flow stages were not run again. ``make views``,
``make check-views`` and ``make check-views-damaged`` ran in a separate
build folder on 4 threads.

What was wrong
--------------

The first comparison missed on almost every port, for four reasons.

* ``write_timing_model`` leaves out the SDC's derates. Its setup and hold
  lacked 5% of the clock insertion delay and of the data path, 0.23 ns at
  slow on ``m_axis_tready``, and the view was optimistic by that much.
* The view session read the SDC's 20 fF output load, which the model then
  counted again under the chip's load in every clock-to-output table.
* The model indexes clock-to-output by the chip's load alone and leaves out
  the block's wire from the output buffer to the pin. On the register port
  that wire is 23 fF, and the view was 0.1 ns early at slow.
* There was one nominal SPEF for every corner, extracted with the via
  resistances of the platform's ``setRC.tcl``, a tenth of the kit's.

What changed
------------

Each corner now has its own SPEF, extracted with the kit's via resistances
and scaled as sign-off scales it (capacitance x 1.12 at slow and x 0.88 at
fast). Our typical SPEF is the same file as sign-off's, apart from the date,
and the slow and fast ones agree with sign-off's net by net to 1e-5. Each
Liberty view is written without the SDC's load. Its setup and hold are taken
from the derated timing of the same session, and its clock-to-output tables
are read again at the chip's load plus the block's own wire. Clock-to-output
stays nominal, since the chip's cell derate applies to it.

.. code-block:: text

   port timing: campbellite_chn_slow_1p08V_125C.lib against the flat block at slow, 680 figures,
     worst clock_to_output -2.0 ps (m_axis_tdata[13] fall), clock_to_output_min -1.8 ps (m_axis_tdata[13] fall),
     hold -0.1 ps (reg_wdata[15] fall), setup +0.1 ps (reg_addr[13] rise); 3 arcs of asynchronous inputs not compared

.. list-table::
   :header-rows: 1

   * - Corner
     - Before: figures over 20 ps
     - Before: worst setup / hold / clock-to-output (ps)
     - After: figures over 20 ps
     - After: worst (ps)
   * - slow
     - 594 of 680
     - -233 / -228 / -178
     - 0
     - 2.0
   * - typical
     - 628 of 680
     - -132 / -109 / +61
     - 0
     - 1.9
   * - fast
     - 472 of 680
     - -92 / -61 / +131
     - 0
     - 1.7

The setup and hold of the views now come from the same timer as the flat
check, so their agreement to 0.1 ps shows that the hand-off netlist and
SPEF time like the database and that the values were written in the right
places. The clock-to-output tables are checked independently.

Runs
----

.. list-table::
   :header-rows: 1

   * - Target
     - Time
     - Result
   * - ``make views``
     - 100 s
     - all views written
   * - ``make check-views``
     - 39 s
     - FAIL, 3 failures, all in the GDS
   * - ``make check-views-damaged``
     - 1 s
     - every damaged copy fails as it should

The new GDS check found what the LEF does not show. The wells of the cells
along the notch's west edge reach into the notch, and the boundary layer is
the bounding box:

.. code-block:: text

   FAIL: campbellite_chn.gds: 259 shapes on 14/0 reach into the notch, within (1000.8,611.6;1001.04,1100.16)
   FAIL: campbellite_chn.gds: 130 shapes on 31/0 reach into the notch, within (1000.8,611.6;1001.04,1098.23)
   FAIL: campbellite_chn.gds: 1 shapes on 189/4 reach into the notch, within (1000.8,611.6;1668,1112)

This stands in ``signoff/pending`` under ``check-views``. The rows must stop
short of the notch edge, and the GDS stream must draw the L on the boundary
layer. ``make clock-tree`` now reads each corner's own SPEF, and the spread
of ``clk`` at slow became 1.765 ns, from 1.645 ns on the nominal SPEF.

Not run or not checked
----------------------

Sign-off was not run on these views. The resets' setup arcs are left as the
model writes them and are not compared, because the block bounds the resets
by a maximum delay rather than a budget. The views cover the functional mode
only. The flat check holds the views to the block's own timing with an ideal
input edge, so the effect of the chip's driver slew inside the block is not
modelled.
