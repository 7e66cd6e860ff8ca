Placement on the working outline and the move to the 52% outline
=================================================================

The first full-size placement (LANES = 8, commit ``d7be439``) used the
working outline of 1600 x 1066 um with the notch from (960, 586). Synthesis
gave 32,496 cells (26,395 without buffers) and 4,155 flops. The floorplan
check failed on one item only:

.. code-block:: text

   utilization at the start: 59.0% of 855708 um2 left free by macros and halos, target 52%

Everything else held: macros at the plan's places and orientations, the
notch empty on every layer, pins on their edges, eight chains of
581/581/581/581/581/580/580 flops on ``clk`` and 90 on ``cfg_clk``. Placed
setup at the slow corner with ideal clocks was met, with the worst path in
the ``port_in`` group (``m_axis_tready`` into the output FIFO enables) at
+0.001 ns, which moved between -0.76 and +0.001 ns from run to run.

The cells with scan flops need 504,900 um2, so 52% asks for 970,900 um2 of
free core. We solved the outline rule of the plan (bounding box 1.5:1, notch
40% x 45%, 10 um core margin, 10 um halos) for that and rounded up to
1668 x 1112 um, with the notch 667.2 x 500.4 um from (1000.8, 611.6). The
macros keep the plan's arrangement. The bank and coefficient rows move up
by 10, 36 and 46 um, which widens the band between the bank rows to 227 um
and the strip east of the bank columns to 104 um, where the model lanes sit.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Start utilisation
     - Placed utilisation
     - Worst setup slack (ns)
     - SRAM read group (ns)
   * - working outline
     - 1600 x 1066
     - 59.0%
     - 61.8%
     - +0.001
     - +0.408
   * - 52% outline (``dcdbc96``)
     - 1668 x 1112
     - 51.7%
     - 54.1%
     - +0.222
     - +0.301

The second run passes the floorplan check, including the new outline items,
and ``signoff run --early`` on its placed database gives SIGNOFF PARTIAL
with lock, sdc, constrained and exceptions passing. Hold, clock trees and
global routing were not run on either.
