Campbellite-CHN integration notes
=================================

Campbellite-CHN is a hard macro that splits one complex beam into eight
channels. The chip places four copies, one per beam port, each with its
digital down-converter in the macro's north-east notch. The block has two
clocks, a stream input from the down-converter, a stream output to the beam
router and a register port for the host. Its behaviour at the ports and
registers is specified in the Campbellite-CHN interface, and its
construction in the Campbellite-CHN plan.

The block is an L-shaped outline of 1668 x 1112 um with a north-east notch
of 667.2 x 500.4 um, on IHP SG13G2. The outline follows the rule in the plan,
section Outline and utilisation. The LEF always carries the current outline.

Views
-----

Each view is built from the repository with ``make``. None of them has been
built from a routed database yet.

.. list-table::
   :header-rows: 1
   :widths: 16 16 50 18

   * - View
     - Target
     - Contents
     - Status
   * - GDS
     - ``make gds``
     - The routed and filled layout
     - not built yet
   * - LEF
     - ``make lef``
     - Abstract with the L outline, pins and obstructions
     - not built yet
   * - Liberty
     - ``make lib``
     - Timing models at the slow corner (1.08 V, 125 C) and the fast
       corner (1.32 V, -40 C)
     - not built yet
   * - Netlist
     - ``make netlist``
     - Verilog netlist of the routed block, with scan
     - not built yet
   * - SPEF
     - ``make spef``
     - Parasitics extracted from the routed block
     - not built yet
   * - SDC
     - ``make sdc``
     - The functional and shift constraints the block is signed off with
     - not built yet

The LEF gives the bounding box as the macro size and describes the L with
its overlap and routing obstructions. The notch has no obstruction and no
pin, so the chip can place and route there on any layer.

Power
-----

The supply pins ``VDD`` and ``VSS`` are vertical TopMetal1 straps across the
whole L. TopMetal2 is left empty over the block for the chip's grid, which
connects to the TopMetal1 straps through TopVia2. Signals inside the block
use Metal1 to Metal5.

The block is designed for a static IR drop of at most 3% of the supply on
each rail, measured from its TopMetal1 pins with the power of the sustained
workload. This has not been measured yet. The chip's drop down to those pins
comes on top of it and must be held within the chip's share.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Pin
     - Clock
     - Notes
   * - ``clk``
     - 133 MHz (7.518 ns)
     - Compute clock, drives nearly all flops and the SRAMs
   * - ``cfg_clk``
     - 50 MHz (20 ns)
     - Register port clock, asynchronous to ``clk``
   * - ``rst_n``
     - asynchronous, active low
     - Resets the ``clk`` domain
   * - ``cfg_rst_n``
     - asynchronous, active low
     - Resets the ``cfg_clk`` domain

The two clocks need no phase relation. Each reset may be asserted and
released at any time, because it is synchronised inside the block, but the
clock of its domain must run for the release to take effect.

To reset the block, hold ``rst_n`` and ``cfg_rst_n`` low together for at
least four ``clk`` cycles with both clocks running. A shorter ``rst_n`` pulse
can empty the stream FIFOs while the engine misses the reset. After
``rst_n`` the engine is stopped and the registers are at their reset values,
but the coefficient memories keep their contents. A reset of ``cfg_clk``
alone leaves the stream running. The interface specification, section
Resets, gives the outcome for an access that is open during either reset.

Ports and budgets
-----------------

All stream and register-port signals are registered at the block's pins. The
chip may use the budget below outside the block. Budgets count from the mean
clock arrival at the block's registers. Inputs must be driven at least as
strongly as by ``sg13g2_buf_2``, and outputs may be loaded with at most
20 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 30 24 28

   * - Interface
     - Ports
     - Edge
     - Chip's budget
   * - Stream in
     - ``s_axis_*``
     - Notch, inner north-facing edge
     - 2.8 ns each way on ``clk``
   * - Stream out
     - ``m_axis_*``
     - West
     - 3.8 ns each way on ``clk``
   * - Register port
     - ``reg_*``
     - South
     - 9 ns each way on ``cfg_clk``
   * - Clocks and resets
     - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - South
     - asynchronous resets
   * - Test
     - ``scan_*``
     - South
     - 10 ns each way in shift

The stream-in pins face into the notch, so the down-converter placed there
reaches them directly. The south pins lie east of the masking macros. The
LEF gives the exact position of every pin.

Notch
-----

The notch is 40% of the width by 45% of the height, 667.2 x 500.4 um,
and is reserved for the down-converter. It holds no cell,
wire, pin or grid of the block on any layer. The down-converter's stream
output connects to the stream-in pins on the notch's lower edge.

Scan
----

Every flop of the block is on one of eight chains, from ``scan_in[7:0]`` to
``scan_out[7:0]``. Chains 0 to 6 are clocked by ``clk`` and are of equal
length to within one flop. Chain 7 is clocked by ``cfg_clk``. The SRAMs are
not on the chains, and their BIST ports are tied off inside the block, so the
chip cannot run a memory test on them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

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
     - Both at 25 MHz

In shift all clock gates are open and the reset synchronisers are bypassed.
The chip must hold ``scan_en`` and ``scan_mode`` low in functional
operation.

Bring-up
--------

The sequence below brings the block from reset to a running stream. The
registers are listed in the interface specification, section Register map.

#. Start both clocks, reset the block as above and release the resets.
#. Read ID at 0x0000. With ``LANES = 8`` it reads 0x4348_0108.
#. Load at least one plan into COEF_MODEL (from 0x1000) and COEF_MASK
   (from 0x2000).
#. Write TREE (0x0003) with the ``L`` of each splitter and PLAN_ACTIVE
   (0x0004) with the plan to start from.
#. Write START, bit 0 of CONTROL (0x0001). The block clears its delay lines
   for 256 ``clk`` cycles with CLEARING set in STATUS (0x0002), and then
   raises ``s_axis_tready``.
#. Stream samples in. Channel samples leave in groups of eight, one per
   channel, in ascending ``m_axis_tdest`` order.

To change plans while running, load the new plan's coefficients, write
SWITCH_FRAME and then PLAN_NEXT, and read SWITCHED_AT once SWITCH_PENDING
has fallen. To stop, write STOP, bit 1 of CONTROL, and wait for RUNNING to
fall. A refused write sets ERROR in STATUS, so the host reads STATUS after
each step of the set-up.
