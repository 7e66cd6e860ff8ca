Campbellite-CHN integration notes
=================================

Campbellite-CHN is a hard macro that splits one complex beam into eight
channels. The chip places four copies, one per beam port, each with its
digital down-converter in the macro's notch. A copy has two clocks, a stream
input from the down-converter, a stream output to the beam router and a
register port for the host. Its behaviour at the ports and registers is
specified in the Campbellite-CHN interface, and its construction in the
Campbellite-CHN plan.

These notes describe release 1.1.1: the RTL with the STOP mend, laid out
anew, with STATUS bit 5, SATURATED, added by the same ECO as in release
1.1. The ports, the outline and the pins are those of release 1.1, so a
chip that has placed release 1.1 takes release 1.1.1's views in its place.
Figures are marked with the run that made them. R6 is ``make signoff``
from a clean clone of ``5ea14e3`` on 8 threads, the build whose sign-off
made the record, and r7, a second clean clone beside it, wrote the same
databases (run record Release 1.1.1). ``make ECO=saturation_flag
integration-figures`` prints every figure of these notes from the ECO's
build folder (``build/eco/saturation_flag/flow``) and its sign-off folder
(``build/signoff/campbellite_chn_sat``).

Release 1.1.1
-------------

The RTL mend changes no port or register (release notes, Release 1.1.1),
but every placed cell may have moved. ``make ECO=saturation_flag
compare-views`` set r6's views beside those of release 1.1, rebuilt from
``6d23884`` on 8 threads (run rel11)
(``runs/excerpts/release_1_1_1/compare_views_r6.txt``). A chip that moves
from release 1.1 can expect the following:

- The outline, the ``OVERLAP`` polygon, all 178 pins and the obstructions
  are unchanged.
- The antenna areas of 14 input pins changed. Nine ``s_axis_tdata`` pins
  now have a diffusion area of 2.0154 um2 on Metal2, and
  ``s_axis_tdata[18]`` 4.0308 um2, besides their gate area. The gate area
  of ``s_axis_tvalid`` falls from 0.1807 to 0.1092 um2, and that of
  ``scan_in[0]``, ``[4]``, ``[5]`` and ``[6]`` from 0.2132 to 0.1092 um2.
- The ``clk`` pin's capacitance falls from 0.162 to 0.019 pF at slow: the
  pin now drives one buffer beside it.
- The SRAM clock pins lead the registers by design (plan, section Clock
  trees), so the earliest ``clk`` arrival (``min_clock_tree_path``, fall)
  moves from 2.000 to 1.214 ns at slow and from 0.856 to 0.528 ns at fast.
  The latest (``max_clock_tree_path``, fall) moves from 2.309 to 2.242 ns
  at slow.
- The largest input change is ``s_axis_tdata[2]``: its hold requirement at
  slow falls from 1.18 to -0.22 ns and its setup requirement rises from
  -0.79 to 0.74 ns (fall). Sign-off of r6 still times every input within
  the budgets below.
- The largest output change is an improvement: ``m_axis_tdata[10]``
  clock-to-output at the table's largest load falls from 4.28 to 3.57 ns at
  slow and from 1.61 to 1.30 ns at fast (``m_axis_tdata[14]``).

Outline and placement
---------------------

The block is an L on IHP SG13G2. Its bounding box is 1668 x 1112 um, and
the north-east notch of 667.2 x 500.4 um starts at (1000.8, 611.6) um. The
outline was fixed at RTL freeze by the rule in the plan, section Outline and
utilisation, and the sign-off goals hold it, so it does not change with the
floorplan.

The notch is kept for the down-converter. The block places no cell, wire,
pin or grid in it, and the LEF has no obstruction there. The LEF gives the
bounding box as ``SIZE`` and the L as one polygon on the ``OVERLAP`` layer,
so the chip's placer can put the down-converter into the notch. Over the L
every routing layer from Metal1 to TopMetal1 is obstructed, except for a
window of one spacing round each pin. The chip routes over the block on
TopMetal2 only.

The LEF allows the four orientations below (``SYMMETRY X Y``). A quarter
turn is not allowed, because the pins on the horizontal edges are on
vertical Metal2 and the pins on the west edge on horizontal Metal3, and
both would then run along their edge.

===========  ==========  ======================  ===========  ================
Orientation  Notch       Stream-in pins face     Stream out   Register port,
                                                              clocks, scan
===========  ==========  ======================  ===========  ================
N            north-east  north, into the notch   west edge    south edge
FN           north-west  north, into the notch   east edge    south edge
FS           south-east  south, into the notch   west edge    north edge
S            south-west  south, into the notch   east edge    north edge
===========  ==========  ======================  ===========  ================

The notch keeps its size and its stream-in pins in every one of them, so a
copy and its down-converter can be mirrored as a pair to suit the beam
port.

Keep-out
~~~~~~~~

On the outer edges the block's rows stop 10 um inside the outline, so the
chip's cells may be placed up to the outline. Along the two notch edges the
rows stop just short of the edge, one site from the west edge and 3.02 um
below the south edge, so no well of the block reaches into the notch:
nothing in the notch (r6). The down-converter's own wells must keep the
kit's NWell spacing between different nets (NW.b1, 1.8 um) from the
block's, so its cells stay at least 1.8 um away from the notch edges. The
chip's wires may run up to every edge on any layer outside the L.

Pins
----

Signal pins sit on the edge of the outline, or for the stream input on the
notch's inner north-facing edge, and are 1 um long. Every input and output
of the stream and register interfaces is registered inside the block. The
LEF gives each pin's position and its antenna gate or diffusion area, so
that the chip can check the antenna ratio of the wire it adds.

.. list-table::
   :header-rows: 1
   :widths: 16 12 44 28

   * - Edge
     - Layer
     - Ports
     - Span along the edge
   * - Notch, facing north
     - Metal2
     - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tready``
       (34 pins)
     - 34 pins on Metal2 from 1011.84 to 1210.08 um (r6)
   * - West
     - Metal3
     - ``m_axis_tdata[31:0]``, ``m_axis_tdest[2:0]``, ``m_axis_tvalid``,
       ``m_axis_tready`` (37 pins)
     - 37 pins on Metal3 from 840.00 to 947.94 um (r6)
   * - South
     - Metal2
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
       (18 pins)
     - 18 pins on Metal2 from 1150.08 to 1184.16 um (r6)
   * - South
     - Metal2
     - ``clk``, ``rst_n``
     - 2 pins on Metal2 from 1210.08 to 1218.24 um (r6)
   * - South
     - Metal2
     - ``cfg_clk``, ``cfg_rst_n``
     - 2 pins on Metal2 from 1225.92 to 1234.08 um (r6)
   * - South
     - Metal2
     - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]`` (83 pins)
     - 83 pins on Metal2 from 1245.12 to 1490.88 um (r6)
   * - Whole L
     - TopMetal1
     - ``VDD``, ``VSS``
     - vertical straps, see Power

Power
-----

``VDD`` and ``VSS`` are vertical TopMetal1 straps, 2.2 um wide at a pitch
of 75.6 um per rail, which are both the block's grid and its supply pins.
The block has 22 straps of each rail (r6). Their number follows from the
outline and the pitch alone. The chip's grid on TopMetal2 runs across them and
connects with TopVia2. Inside the block the cell rails on Metal1 connect
straight up to the straps, and each SRAM has its own Metal5 straps.

The static IR drop may be at most 3% of the supply on each rail, 36 mV at
the 1.2 V typical corner, counted from the chip's supply to the block's
cells. The block's own drop is measured from its TopMetal1 pins with the
power of the sustained workload, and the chip's grid may use the rest of the
3% down to those pins.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - ``VDD``
     - ``VSS``
   * - Block's own drop
     - 1.75 mV (0.15%) at 1.2 V, 34.2 mV left to the chip's grid of 36 mV (r6)
     - 1.37 mV (0.11%) at 1.2 V, 34.6 mV left to the chip's grid of 36 mV (r6)
   * - Left to the chip's grid
     - 36 mV less the block's drop, printed with it
     - 36 mV less the block's drop, printed with it

Power on the sustained workload at the typical corner is 36.7 mW (r6) per copy and 146.6 mW (r6) for the four copies. The chip's grid must carry four times one
copy's current, and the copies share its drop where their feeds overlap.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Pin
     - Clock
     - Notes
   * - ``clk``
     - 133 MHz (7.518 ns)
     - Compute clock for the engine, the SRAMs, the FIFOs and the register
       file
   * - ``cfg_clk``
     - 50 MHz (20 ns)
     - Register-port clock, asynchronous to ``clk``
   * - ``rst_n``
     - asynchronous, active low
     - Resets the ``clk`` domain
   * - ``cfg_rst_n``
     - asynchronous, active low
     - Resets the ``cfg_clk`` domain

The two clocks need no phase relation. Each clock has its own tree inside
the block, and the table gives the arrival at the block's registers and
SRAM clock pins after the clock edge at the pin, from ``make clock-tree``
on the extracted parasitics of each corner.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - mean 2.132 ns, 1.290 to 2.420 ns over 4077 sinks, spread 1.130 ns (r6)
     - mean 1.344 ns, 0.820 to 1.512 ns over 4077 sinks, spread 0.693 ns (r6)
     - mean 0.895 ns, 0.548 to 1.035 ns over 4077 sinks, spread 0.487 ns (r6)
   * - ``cfg_clk``
     - mean 0.533 ns, 0.528 to 0.539 ns over 90 sinks, spread 0.011 ns (r6)
     - mean 0.329 ns, 0.325 to 0.334 ns over 90 sinks, spread 0.009 ns (r6)
     - mean 0.213 ns, 0.210 to 0.217 ns over 90 sinks, spread 0.007 ns (r6)

The Liberty views give the insertion delay as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs on ``clk`` and ``cfg_clk``, nominal (keys
``view.CORNER.insertion.CLOCK``). At slow they read 1.203 to 2.333 ns on
``clk`` (r6), 0.087 ns under the table above, because the views are
written without the driving cell that the SDC puts on the clock ports. The
chip's own driver takes its place. The chip's clock tree should balance the
block to its mean arrival, because the port budgets below count from it.
The SRAM clock pins lead the registers by design (plan, section Clock
trees), so the spread over all sinks is wide. Over the ``clk`` registers
alone it is 0.559 ns at slow, 0.344 ns at typical and 0.264 ns at fast
(r6), over our own bar of 0.5 ns at slow (``signoff/pending``). Sign-off
times setup and hold with these arrivals.

``rst_n`` must stay low for at least four ``clk`` cycles with ``clk``
running, and ``cfg_rst_n`` for at least four ``cfg_clk`` cycles with
``cfg_clk`` running (the interface specification, section Resets). Each
reset may be asserted at any time and is released through a synchroniser
inside the block. After ``rst_n`` the engine is stopped and the registers
are at their reset values, but the coefficient memories keep their
contents. A reset of ``cfg_clk`` alone leaves the stream running. What
happens to an access that is open during either reset is given in the same
section.

Timing views and port budgets
-----------------------------

The Liberty views model the functional mode at three corners, each written
in its own OpenROAD session from its own corner's extraction:

=======  ===================  ===================================
Corner   Cells and SRAMs      Parasitics
=======  ===================  ===================================
Slow     ``slow_1p08V_125C``  Maximum RC, capacitance x 1.12
Typical  ``typ_1p20V_25C``    Nominal
Fast     ``fast_1p32V_m40C``  Minimum RC, capacitance x 0.88
=======  ===================  ===================================

The extraction uses the platform's rules and the kit's via resistances and
scales the capacitance as sign-off does. The SRAMs are characterised at
-55 C, so the fast corner uses their ``fast_1p32V_m55C`` view.

The chip must read the views as follows:

* Setup and hold at the inputs include the block's 5% early and late
  derate. They are measured at the pin with an ideal input edge, so the
  chip's own driver adds its delay outside.
* Clock-to-output is nominal and indexed by the chip's load on the pin, with
  the block's own wire to the pin included. The chip applies its own cell
  derate to this arc, which must be at least 5% early and late to cover the
  block's variation. The chip must not derate the setup and hold checks of
  the block (``set_timing_derate -cell_check``), as they already hold it.
* No clock uncertainty is included.

``make check-views`` times the final netlist flat in OpenSTA with each
corner's SPEF and holds every setup, hold and clock-to-output of the views
to it within 20 ps. In r6 the worst difference was 1.9 ps at slow,
1.7 ps at typical and 1.6 ps at fast, over 680 figures at each corner.

The block was closed against the port budgets below. A budget is the part
of the period that the chip may use outside the block, counted from the
mean clock arrival at the block's registers. Inputs were driven by
``sg13g2_buf_2`` and outputs loaded with 20 fF, so the chip's drivers must be
at least that strong and its loads no larger.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Interface
     - Ports
     - Clock
     - Outside, each way
     - Inside
   * - Stream in
     - ``s_axis_*``
     - ``clk``
     - 2.8 ns
     - 4.49 ns
   * - Stream out
     - ``m_axis_*``
     - ``clk``
     - 3.8 ns
     - 3.49 ns
   * - Register port
     - ``reg_*``
     - ``cfg_clk``
     - 9 ns
     - 10.4 ns
   * - Test, in shift
     - ``scan_*``
     - both at 25 MHz
     - 10 ns
     - 28.8 ns

Every budget has a minimum delay of 0 ns. For the chip this means the
following, with ``A`` the mean ``clk`` arrival of the table above:

* A path from the down-converter must bring ``s_axis_tdata`` and
  ``s_axis_tvalid`` to the pins within 2.8 ns after the ``clk`` edge
  reaches the block's pin plus ``A``, and must not change them before that
  point. ``s_axis_tready`` leaves the block 2.8 ns before the next such
  point, and the down-converter's capture, wire included, must fit in the
  rest.
* The beam router gets ``m_axis_tdata``, ``m_axis_tdest`` and
  ``m_axis_tvalid`` 3.8 ns before the next edge plus ``A``, and its path
  with its setup must fit in those 3.8 ns. ``m_axis_tready`` must reach the
  pin within 3.8 ns after the edge plus ``A``.
* The host's register port has 9 ns each way on ``cfg_clk`` in the same
  way. It is a four-phase handshake, so its paths only need to meet these
  budgets, not to match the other copies.

For example, a down-converter flop whose clock arrives ``A`` after the edge
at the block's ``clk`` pin, together with the block's registers, has 2.8 ns
from its clock edge to the pins, clock-to-output and wire included. The
worst setup, hold and clock-to-output of each interface in the views are
printed under the keys ``view.CORNER.INTERFACE.CHECK``, for the stream input
at slow a setup of 0.739 ns at s_axis_tdata[2] to clk (r6) and a hold of
0.539 ns at s_axis_tdata[30] to clk (r6), both against the ``clk`` edge at
the pin.

The SDC that the block was signed off with is written to the views for
both modes (``make sdc``). The Liberty views do not model the shift mode,
so the chip times its scan paths against the 10 ns shift budgets.

Starting, switching plans and resetting
---------------------------------------

Each copy has its own register port, and the host brings each one up in
the order below. The registers are listed in the interface specification,
section Register map, and the handshake in section Register port.

#. Start both clocks, reset the block as above and release the resets.
#. Read ID at 0x0000. With ``LANES = 8`` it reads 0x4348_0108.
#. Load at least one plan into COEF_MODEL (from 0x1000) and COEF_MASK
   (from 0x2000).
#. Write TREE (0x0003) with the ``L`` of each splitter and PLAN_ACTIVE
   (0x0004) with the plan to start from.
#. Write START, bit 0 of CONTROL (0x0001). The block clears its delay lines
   for 256 ``clk`` cycles with CLEARING set in STATUS (0x0002), and then
   raises ``s_axis_tready``.
#. Stream samples in. Channel samples leave frame by frame (interface
   specification, section Frames).

A refused write is acknowledged and sets ERROR in STATUS, so the host reads
STATUS after each step of the set-up. TREE and PLAN_ACTIVE can be written
only while the engine is stopped (section Starting and stopping).

To change plans while running, the host loads the new plan's coefficients
first, since a pending plan is not busy (section Coefficient writes). It
then writes SWITCH_FRAME and after it PLAN_NEXT, which arms the switch, and
reads SWITCHED_AT once SWITCH_PENDING has fallen (section Plan switches).
A switch armed for a frame that has already passed takes effect at the next
frame.

To stop, the host writes STOP, bit 1 of CONTROL, and waits for RUNNING to
fall. The engine finishes every frame it has accepted first, with DRAINING
high meanwhile. After ``rst_n`` the host must set TREE and PLAN_ACTIVE again
and write START, and a START that a reset replays is refused (section
Resets).

Scan
----

Every flop of the block is on one of eight chains, from ``scan_in[7:0]`` to
``scan_out[7:0]``. The SRAMs are not on the chains, and their BIST ports are
tied off inside the block, so the chip cannot run a memory test on them.

=====  ===========  ======
Chain  Clock        Flops
=====  ===========  ======
0      ``clk``      581
1-2    ``clk``      582
3-6    ``clk``      581
7      ``cfg_clk``  90
=====  ===========  ======

The lengths come from ``make scan-sim`` on r6, which shifted a walking
one and a PRBS-15 pattern through every chain at 40 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk`` 133 MHz, ``cfg_clk`` 50 MHz
   * - Shift
     - 1
     - 1
     - Both at 25 MHz (40 ns)

In shift all clock gates are open and ``scan_mode`` bypasses the reset
synchronisers, so the tester drives the reset pins directly and holds them
inactive while shifting. The chip must hold ``scan_en`` and ``scan_mode``
low in functional operation. Chain 7 runs on ``cfg_clk``, so the tester
must clock both pins during a shift.

Views
-----

``make views`` builds every view of the base from its final routed
database into ``build/flow/campbellite_chn/views/``, and ``make
ECO=saturation_flag views`` builds those of the release, with the ECO, into
``build/eco/saturation_flag/flow/campbellite_chn/views/``. None is
committed.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - View
     - Target
     - Contents
   * - GDS
     - ``make gds``
     - The routed and filled layout, with the cell and SRAM layouts merged
       in
   * - LEF
     - ``make lef``
     - Abstract with the L as an ``OVERLAP`` polygon, pins with their antenna
       areas, and obstructions
   * - Liberty
     - ``make lib``
     - Functional timing at slow, typical and fast, as above
   * - Netlist
     - ``make netlist``
     - Verilog netlist of the routed block with scan, with and without
       supply pins
   * - SPEF
     - ``make spef``
     - Parasitics at each corner, with maximum, nominal and minimum RC
   * - SDC
     - ``make sdc``
     - The functional and shift constraints as the final layout reads them

``make check-views`` checks the LEF and GDS against the settings of the
block and the Liberty views against each other and against the flat block.
In r6 every check passed. The rows stop one site short of the
notch's west edge, so no well reaches into it, and the boundary layer 189/4
is drawn as the L.
