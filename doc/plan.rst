Campbellite-CHN plan
====================

Campbellite-CHN splits one complex beam into eight channels. A three-level
binary tree of complementary frequency-response-masking splitters does the
work, and one time-shared engine computes all seven splitters from eight SRAM
macros. The block is hardened once as a flat macro on IHP SG13G2 at 133 MHz,
and the chip places it four times, once per beam port, so the figures here are
for one copy.

This plan is the block's specification, with its floorplan and clocking.
Everything that is seen at the ports and registers is specified in the
Campbellite-CHN interface, which the testbench is written from.

The tree
--------

A splitter divides its input into a low and a high band. It is built
from four parts:

- A sparse, linear-phase model filter of up to 31 taps, spaced ``L`` samples
  apart. ``L`` is 2, 3 or 4, set per splitter in the TREE register.
- The complement of the model, formed from the input at the model's centre
  tap minus the model output.
- Two masking filters of up to 13 taps, one on the model output and one on
  the complement. Their outputs add up to the low band.
- The high band, which is the delayed input minus the unrounded low band.

Splitter 0 is level one, splitters 1 and 2 are level two, and splitters 3 to
6 are level three. Levels one and two keep every second output of both
bands. Level three keeps all of them, so the channels leave at twice their
bandwidth. The channel number on ``m_axis_tdest`` is the band path, with
level one as its most significant bit.

The masking filters have odd length. A 14-tap symmetric masking filter would
put the low band's delay at 15L + 6.5 samples, and then no integer delay
makes the high band complementary (the low band leaks into it at -2.3 dB at
the crossover). We therefore use up to 13 taps and a high-band delay of
``D = 15L + 6``. Shorter filters are zero at their ends.

A tree frame is four input samples. In one frame splitter 0 takes 4 samples,
splitters 1 and 2 take 2 each and splitters 3 to 6 take 1 each. The engine
computes 12 model outputs and 8 masking outputs per frame and emits 8 channel
samples, one per channel, in ascending TDEST order.

Number formats and arithmetic
-----------------------------

Samples and coefficients are 16-bit two's complement (Q1.15). Pre-added sums
are 17 bits, products 33 bits and accumulators 40 bits. The stored values
(``ya``, ``yc``, ``lo`` and ``hi``) are rounded half to even and saturated to
16 bits, and the high band is formed from the unrounded 40-bit low band. The
exact formulas and the rounding rule are given in the interface
specification, section Channel samples, and the Python model in
``model/chn_model.py`` follows them bit for bit.

Forty bits are more than enough. The largest model sum has 16 terms of at
most 2\ :sup:`16` x 2\ :sup:`15` each, 2\ :sup:`35` in all, and the masking
sum has 14 such terms. With the delayed input subtracted, 37 bits with sign
cover all cases and the accumulators cannot wrap.

The filters are symmetric, so we store 16 model coefficients and 7 of each
masking filter, and the engine adds the mirrored samples before it
multiplies. The centre taps (model ``k = 15``, masking ``j = 6``) are added
to zero, and their mirror is not read.

Engine
------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Work
   * - Frame scheduler
     - Runs one fixed job list per frame. Level ``k`` works on the data of
       frame ``f-(k-1)``, so no level waits on another inside a frame. Each
       job carries the plan number of its frame.
   * - Address generator and tap gather
     - Per-splitter write counters, tap addresses, the 2:1 bank mux and the
       gather registers at the SRAM outputs.
   * - Symmetric pre-adders
     - ``x[k] + x[30-k]`` for the model and ``y[j] + y[12-j]`` for masking.
   * - Multiply lanes and accumulators
     - ``LANES`` lanes of 17x16 signed multipliers that stop at carry-save
       form. Half the lanes serve the model group and half the masking
       group. Four 40-bit accumulators (model I and Q, masking I and Q) fold
       the registered products in one cycle and load on the first tap.
   * - Rounding and write-back
     - Rounds and saturates ``ya``, ``yc``, ``lo`` and ``hi``. Writes
       ``{ya, yc}`` to the masking lines, node outputs to the child's
       first-half banks and channel samples to the output FIFO.
   * - Register port and plan sequencer
     - Four-phase port on ``cfg_clk``, handshake synchronised into ``clk``,
       where all registers live. The sequencer switches plans at a frame
       boundary.
   * - Stream input and output
     - Input FIFO of 8 samples and output FIFO of 32 channel samples, with
       registered AXI4-Stream handshakes.

With ``LANES = 8``, lanes 0 to 3 take two model pair-products per cycle for
each of I and Q, and lanes 4 to 7 take one ``ma`` and one ``mc`` product per
cycle for each of I and Q. With ``LANES = 4`` each group does half of that,
and the frame takes twice as long. Only 4 and 8 split evenly into I/Q pairs
for both groups.

Modules
~~~~~~~

Each module is in ``rtl/<module>.sv``. ``LANES`` is a parameter of the top
and the engine only.

=====================  ===================  ====================================
Module                 Instantiated in      Contents
=====================  ===================  ====================================
``campbellite_chn``    (top)                Reset synchronisers, register port,
                                            register file, engine and streams
``chn_engine``         ``campbellite_chn``  Scheduler, address generator and
                                            gather, pre-adders, lanes,
                                            accumulators, rounding, write-back
                                            and the eight SRAM wrappers
``chn_mul_cs``         ``chn_engine``       17x16 signed multiplier, radix-4
                                            Booth and a Wallace tree, ending in
                                            carry-save form
``chn_accum``          ``chn_engine``       One 40-bit accumulator with its
                                            compressors
``chn_prefix_add``     ``chn_accum``        40-bit Kogge-Stone adder, written
                                            out
``chn_round_sat``      ``chn_engine``       Round half to even at bit 15,
                                            saturate to 16 bits, flag a clip
``chn_regfile``        ``campbellite_chn``  Registers, START and STOP,
                                            coefficient access requests,
                                            sticky ERROR and SATURATED
``chn_plan_seq``       ``chn_regfile``      Frame counter, pending switch,
                                            active plan, SWITCHED_AT
``chn_reg_port_cfg``   ``campbellite_chn``  ``cfg_clk`` side of the port, which
                                            owns and holds each access
``chn_reg_port_core``  ``campbellite_chn``  ``clk`` side of the port, which
                                            copies and acknowledges the access
``chn_stream_in``      ``campbellite_chn``  Input FIFO, ``s_axis`` handshake
``chn_stream_out``     ``campbellite_chn``  Output FIFO with TDEST, ``m_axis``
                                            handshake
``chn_sram_256x32``    ``chn_engine``       ``RM_IHPSG13_1P_256x32_c2_bm_bist``
                                            with BIST inputs off, bit mask all
                                            ones and ``A_DLY`` tied high
``chn_sram_64x64``     ``chn_engine``       ``RM_IHPSG13_1P_64x64_c2_bm_bist``,
                                            tied off the same way
``chn_clock_gate``     several              ``sg13g2_slgcp_1``, test enable on
                                            ``scan_en``
``chn_sync``           both port modules    Two-flop synchroniser, no reset
``chn_reset_sync``     ``campbellite_chn``  Reset synchroniser, bypassed by
                                            ``scan_mode``
=====================  ===================  ====================================

The engine's SRAM wrappers are ``u_bank0`` to ``u_bank3``, ``u_mask0``,
``u_mask1``, ``u_coef0`` and ``u_coef1``, and each holds its macro as
``u_macro``.

Pipeline
~~~~~~~~

Each tap pair passes through cycles 0 to 4. The stages from cycle 5 on run
once per output, counted from its last tap pair.

=====  ========================================================================
Cycle  Stage
=====  ========================================================================
0      Tap address registered at the SRAM pins
1      SRAM read, 2:1 bank mux, gather register
2      Pre-add and pre-add register. Coefficient register.
3      17x16 multiply to carry-save, product register
4      Accumulate
5      Round the low band, subtract it from the delayed input for the high band
6      Round and saturate the high band
7      Write-back register at the child bank's pins
8      Low band written to its child's bank
9      High band written to its child's bank
=====  ========================================================================

Both children of a splitter get the same sample index and, with equal ``L``,
the same bank parity, so the two write-backs go to one single-port bank and
need two cycles. Coefficients are read one cycle ahead of their taps and
registered at the macro pins. The long route from the coefficient macros to
the lanes then has a cycle of its own.

Memories
--------

All eight memories are IHP single-port macros with their pins on one long
edge and Metal1 to Metal4 blocked.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Instance
     - Macro
     - Contents
   * - ``u_bank0``, ``u_bank1``
     - 256x32
     - Model delay lines, first half (taps 0 to 15)
   * - ``u_bank2``, ``u_bank3``
     - 256x32
     - Model delay lines, second half (taps 15 to 30)
   * - ``u_mask0``
     - 64x64
     - Masking delay lines, first half (taps 0 to 6), word ``{ya, yc}``
   * - ``u_mask1``
     - 64x64
     - Masking delay lines, second half (taps 6 to 12), word ``{ya, yc}``
   * - ``u_coef0``
     - 256x32
     - Model coefficients ``{h[2i+1], h[2i]}``, 4 plans x 8 splitters x 8
       words
   * - ``u_coef1``
     - 256x32
     - Masking coefficients ``{mc[j], ma[j]}``, 4 plans x 8 splitters x 8
       words

The coefficient word for plan ``p``, splitter ``s`` and index ``i`` is at
``64p + 8s + i``, the same offset as in the register map. Slot ``s = 7`` and
masking word ``j = 7`` are stored but not used.

Delay rings
~~~~~~~~~~~

A splitter's model delay line is a circular buffer in blocks of ``L``
samples. Block ``b`` holds samples ``bL`` to ``bL + L - 1``, so tap ``k`` of
output ``n`` lies in block ``b(n) - k`` at the same phase. Blocks alternate
between the two banks of a half (bank = ``b mod 2``). Taps ``k`` and
``k + 1`` are therefore always in different banks, and each half gives two
taps per cycle.

Each splitter owns 9 block slots of 4 words in each bank, so a half is a
ring of 18 blocks. When tap 15 is read from the first half it is also
written to the second half, so the two halves exchange samples without an
extra read.

The masking lines work the same way with the centre at tap 6, in 8 words
per splitter in each 64x64 macro. Levels one and two run their masking
filters at even outputs only, so a copy made when tap 6 is read would leave
every other sample out of ``u_mask1``. The masking centre copy is therefore
made at every model output, by a read of tap 6 from ``u_mask0`` and a write
to ``u_mask1``. The job list runs a splitter's masking output before its model
has run two samples ahead of it.

Coefficient memories
~~~~~~~~~~~~~~~~~~~~

Host accesses to ``u_coef0`` and ``u_coef1`` take cycles that the frame
leaves free, so they never stall the stream. A write to a plan that a job in
flight still carries is acknowledged, not performed, and sets ERROR. A plan
is free again once level three has finished its last frame. The memories
keep their contents through ``rst_n``.

Frame schedule
--------------

.. include:: schedule.rst

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 7.518 ns
     - Engine, memories, FIFOs, register file, ``clk`` side of the port
   * - ``cfg_clk``
     - 20 ns
     - ``cfg_clk`` side of the port only

The two clocks are asynchronous. The ``cfg_clk`` side owns each access. It
captures the request into hold registers, raises its request level and
drops it when the synchronised acknowledge arrives, not when the host drops
``reg_req``. It takes no new access until it has seen the acknowledge low,
and it leaves reset in that waiting state. The ``clk`` side copies address,
write enable and write data into its registers in the cycle it accepts
the request, and it acknowledges only a request that is still high. Request
and acknowledge each cross through a ``chn_sync``. Address, write data and
read data are held in registers without reset, which load only while no
handshake is open, so they cross as qualified buses.

The ``clk`` domain has two resets, both made from ``rst_n``:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Made by
     - Used by
   * - ``rst_async_n``
     - ``chn_reset_sync`` with ``ASYNC = 1``. Asserts asynchronously,
       releases after two ``clk`` edges.
     - The stream FIFOs and the stream handshake registers only
       (``s_axis_tready``, ``m_axis_tvalid``, FIFO pointers)
   * - ``rst_sync_n``
     - ``chn_reset_sync`` with ``ASYNC = 0``, a two-flop synchroniser
       without asynchronous clear
     - Synchronous reset of the engine, register file, plan sequencer,
       ``clk`` side of the port and all SRAM pin registers with their fan-in

``rst_async_n`` takes the stream handshakes down at once, so no port accepts
a transfer while the logic behind it is in reset, even before the first
``clk`` edge. ``rst_sync_n`` both asserts and releases on a ``clk`` edge, so
a memory pin does not change inside its setup window and the stored plans
survive ``rst_n``. A reset that asserted asynchronously at the SRAM pin
registers would reach them unevenly and could turn a coefficient write for
one plan into a write to another. The coefficient write enable also depends
on the input FIFO count, so a host write granted in the cycle in which
``rst_n`` asserts may or may not be performed. The replay after the reset
writes the word again.

``rst_n`` must stay low for at least four ``clk`` cycles with ``clk``
running. A shorter pulse can empty the FIFOs through ``rst_async_n`` while
``rst_sync_n`` never asserts, and the engine would then lose its frame
alignment.

The ``cfg_clk`` side uses ``cfg_rst_async_n``, made by a ``chn_reset_sync``
with ``ASYNC = 1`` on ``cfg_clk``. What each reset does to the stream and to
an open access is specified in the interface specification, section Resets.

Timing exceptions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Exception
     - Reason
   * - Maximum delay of one period of the reset's domain from ``rst_n``
       (7.518 ns) and ``cfg_rst_n`` (20 ns), no hold check
     - The resets have no clock. Only their wire to the synchroniser needs
       a bound, and the synchronised release is timed by the normal checks
       at the flops it resets.
   * - Maximum delay of 7.518 ns, clock latency ignored, on all paths
       between ``clk`` and ``cfg_clk`` registers in either direction, no
       hold check
     - Request and acknowledge go into a ``chn_sync``. A qualified bus is
       sampled at least one period of the receiving clock after its
       qualifier arrives, and neither period is below 7.518 ns, so a bus
       that settles within that time is stable when it is sampled. The
       crossings are bounded rather than cut.
   * - ``scan_mode`` and ``scan_en`` held at 0 in ``func`` and at 1 in
       ``shift``
     - Both are static within a mode.

Scan and clock gating
---------------------

Every flop is a scan flop. There are eight chains, from ``scan_in[7:0]`` to
``scan_out[7:0]``. Chains 0 to 6 hold the ``clk`` domain and are balanced to
within one flop, and chain 7 holds the ``cfg_clk`` domain. In the ``shift``
mode both clocks run at 25 MHz (40 ns), ``scan_en`` and ``scan_mode`` are
high, and all clock gates are open. ``scan_mode`` bypasses the reset
synchronisers, so in test the reset pins reach the flops without a
synchroniser in the way.

No chain ends on the first stage of a synchroniser. That flop can go
metastable in capture, and at the end of a chain it would drive
``scan_out`` with nothing after it to settle.

Placement stitches each clock's flops along a serpentine of 40 um bands and
cuts the order into that clock's chains. Once the tree stands, each chain
keeps its flops but takes them leaf net by leaf net, a leaf's flops
together where the serpentine first reaches that leaf, with a flop that
takes its D from the flop before it left behind that flop
(``flow/lib/scan_order.tcl``). A shift link within one leaf never needed a
hold cell in attempt H1, while 620 of its 3,119 links across leaf nets did. The
ordering takes the links across leaf nets from 3,116 to 1,165 on the tie-merged
placement.

The SRAM macros are not on the chains. Their BIST inputs are tied off, and
the registers at their pins are scanned like any other flop.

Clock gates sit on each register group with an idle phase: the masking
lanes, the gather and coefficient registers, write-back, FIFO storage and the
register file. Each is a ``chn_clock_gate`` whose test enable is
``scan_en``.

Release 1.1 adds two single flops on the ungated ``clk``: ``clipped`` at
the write-back, which takes the eight rounding stages' clips under their
write-back enables, and the sticky ``saturated`` in the register file. A
flop on a gated leaf would miss a clip that comes between its enables, and
two single flops have no idle group to gate. They were added by an ECO on
release 1.0's placed and routed block (run record Release 1.1: the
SATURATED ECO), so they sit where free sites were, among the registers
they read.

Clock trees
-----------

Each clock gets its own tree from ``clk`` and ``cfg_clk``. The kit's
Liberty limits every net to a fanout of 8, clock nets included, so leaf
clusters take at most eight sinks, each on an ``sg13g2_buf_4``, and any
tree net that still drives more than eight loads after the tree builder is
split by position behind buffers of its own. The trunk is rebuffered every
300 um with ``sg13g2_buf_8``, and the tree is estimated on Metal4. The
tree builder hangs no dummy loads on the tree, since the balance passes
below even out the branches.

Release 1.1's tree buffered the trunk every 100 um and had 1,870 cells
(1,512 of them ``sg13g2_buf_8`` and 265 inverter loads) over 16 levels,
and it took 11.2 mW on the workload, more than the SRAMs. The same
placement with the settings above gives a tree of 1,252 cells and about
2 levels fewer (run record Release 1.2). The port's ``sg13g2_buf_2``
driver, which the constraints give every input, drove the 0.17 pF wire to
the tree's first buffers and took 0.4 ns of the insertion at slow. An
``sg13g2_buf_16`` beside the ``clk`` pin now drives that wire.

These steps follow the tree builder in the tree stage
(``flow/campbellite_chn/clock.tcl``, with the procedures that it shares in
``flow/lib/clock_nets.tcl``), and more come at global route and in the ECO.

* The SRAM clock pins are taken off ``clk`` before the tree is built. Each
  SRAM then gets a buffer just outside its halo, fed from the tree net
  whose arrival plus the buffer comes closest to the mean arrival at the
  gather registers less the SRAM clock lead. The lead is derived in Timing
  budgets below. Left to the tree builder, the SRAMs shared a tree with
  the clock gates and were clocked up to 0.5 ns after those registers.
* The tree is legalised, and a clock net with loads on both sides of a
  masking column gets a buffer among its far loads. A net whose only load
  across the column is already a buffer is left alone. The ECO repeats this
  step for nets that later legalisation leaves across a column.
* Each clock gate's registers are brought to the mean arrival of the
  ungated registers, measured on placement estimates: a gate that is early
  gets a chain of ``sg13g2_buf_2`` at its clock pin, one for each 0.13 ns,
  and a late one is fed from an earlier tree net within 300 um, in three
  passes (``make cts``, log ``4_1_cts.log``).
* The scan chains are ordered again by leaf net (Scan and clock gating).
* Global route measures the arrivals again on routed parasitics, where a
  clock wire over a column is no longer a straight Metal4 wire. Walking each
  tree from its root, a buffer whose registers are late on average by more
  than 0.1 ns against the mean of all ``clk`` registers is fed from an
  earlier net of the same tree within 300 um, and an early one gets a chain
  of ``sg13g2_buf_2``, in up to three passes
  (``reports/5_1_grt/clock_balance.txt``). No register changes clock gate,
  and no buffer is fed from a net across or over a masking column.
* Each ECO round does the same once more on the last extraction, before
  repair. It first takes each clock gate on the ungated tree as one
  subtree, fed by its clock pin, since the pass within the trees cannot
  move a gate's registers together, and after the pass it gives a register
  that hangs early on a tree net above the leaves a chain of its own.
  Buffers that a move leaves without load are removed. A round routes
  again only the nets that it changed, so the next round measures the same
  clock wires, and it runs in a session of its own.

Each stage's ``clock_summary.txt`` gives the tree's buffers and inverters,
their area, its levels from ``clk`` and its power at slow with the default
activity.

Our own bars at every corner (``make clock-tree``) are 0.5 ns for the
spread of arrivals over the ``clk`` registers and 0.3 ns over all ``cfg_clk``
sinks. The SRAM clock pins are clocked early by design, so we hold their
lead instead. The lead is the registers' mean arrival minus the arrival at a
macro, and for both the earliest and the latest macro it must lie within
0.25 to 1.2 ns at slow, 0.15 to 0.75 ns at typical and 0.08 to 0.55 ns at
fast. The windows shrink with the tree delay at the faster corners. The mean
register insertion of ``clk`` must be at most 2.30 ns at slow.

The final netlist may hold at most 640 hold cells (``make hold-cells``), and
no input of the slow or fast Liberty view may need more than 0.5 ns of hold
(``make port-hold``). We count the hold cells by where they lead, following
each cell's output through buffers and other hold cells, and its input back
the same way. A cell that reaches an SRAM input is counted as SRAM, one that
reaches a scan-data pin (SCD) or comes from ``scan_in`` as scan, one that
comes from another input or reaches an output as port, and the rest as
functional.

Sign-off holds the registers on port paths to within 500 ps of the mean and
every clock pin to 150 ps of slew at the typical corner. The ECO stage swaps
a tree buffer for ``sg13g2_buf_16`` where its loads see more than 0.15 ns of
slew at the slow corner after extraction.

Ports and budgets
-----------------

``tdata`` carries I in bits 15:0 and Q in bits 31:16. All stream and
register-port signals are registered at the pin. A budget is the part of the
period that the outside may use, counted from the mean clock arrival at the
block's registers. Inputs are driven by ``sg13g2_buf_2``, and outputs see a
load of 20 fF. The inside column is the period less its 3% setup uncertainty
and the outside budget.

.. list-table::
   :header-rows: 1
   :widths: 14 34 18 16 18

   * - Interface
     - Ports
     - Edge
     - Outside
     - Inside
   * - Stream in
     - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tready``
     - Notch, inner north-facing edge
     - 2.8 ns each way
     - 4.49 ns
   * - Stream out
     - ``m_axis_tdata[31:0]``, ``m_axis_tdest[2:0]``, ``m_axis_tvalid``,
       ``m_axis_tready``
     - West
     - 3.8 ns each way
     - 3.49 ns
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - South
     - 9 ns each way on ``cfg_clk``
     - 10.4 ns
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
     - South
     - asynchronous resets
     -
   * - Test
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - South
     - 10 ns each way in ``shift``
     - 28.8 ns

That is 34 pins on the notch edge, 37 on the west edge and 105 on the south
edge, 176 in all. The supply pins are on TopMetal1.

The Liberty views give each input's hold requirement from the ``clk`` pin,
so the whole insertion delay is in it, while sign-off times the same input
from the mean arrival. In release 1.1 every ``clk`` input of the slow view
needed 1.0 to 1.6 ns of hold (``m_axis_tready`` the most). The chip's own
hold fixing would see those figures, so the block aims to keep every
input's requirement at or under 0.5 ns in the slow and fast views. Release
1.1.1 reaches 0.672 ns at slow on ``m_axis_tready`` (r6), whose path also
carries the block's worst setup path, so that aim is listed in
``signoff/pending``. While hold is
repaired, the ``clk`` inputs are also timed from a virtual clock at the pin
with a minimum input delay of 0.65 ns (``flow/lib/repair.tcl``). On
final-1's ``m_axis_tready`` path the view's figure lay 0.16 ns (fast) and
0.53 ns (slow) under the requirement that the flow reads from the pin, so
0.65 ns less the 0.1 ns hold margin keeps the fast view near 0.4 ns, and
fast binds. The ``cfg_clk`` inputs have 0.55 ns
of insertion at slow and need no help.

Floorplan
---------

The outline is an L whose bounding box is 1.5:1 (width to height), with a
north-east notch of 40% of the width by 45% of the height that holds the
down-converter. The first trial runs used a working outline of
1600 x 1066 um. The outline is now 1668 x 1112 um, with the notch from
x = 1000.8 um and y = 611.6 um, computed by the rule in the section Outline
and utilisation below from the synthesised cell area with scan flops.

The macro placement follows the data, with one rule from the layout: no
group of logic may reach its partners only round a macro. The SRAMs block
Metal1 to Metal4, and Metal5, the only signal layer left above them, runs
east to west. A macro row therefore blocks every signal that would cross it
upright, while a macro turned into a column, 64 or 119 um wide, is crossed by
Metal5 along its whole length. The supply vias over a column take part of
that Metal5, and 806 of the 1,868 tracks over a 64x64 column are left
(design review, row R20). Rows lie on an edge of the core, with their
pins facing inwards. Where macros must stand inside the block, they stand
as columns.

The earlier arrangement broke this rule. ``u_mask0`` lay back to back with the
first-half banks, one row from x = 20 to 877 um, and the masking lanes and
accumulators in the channel below it reached the write-back above it only
round the row's east end. The placer spread one masking accumulator across
the row, and its worst path at sign-off crossed a 264 fF net of about 1 mm
(the run record Macro columns).

The four model banks face each other across the band that holds the model
datapath. The first-half banks lie on the south edge with their pins facing
north, and the second-half banks on the north edge of the west leg with
their pins facing south. The band is 834 um high. It holds both gather
strips at the bank pins, the pre-adders, the model lanes and accumulators,
the write-back, and at its west end the output FIFO beside the stream-out
pins. Its east side opens into the bottom leg under the notch, the inner
corner, where the write-back meets the input FIFO and the control.

The masking macros are columns on the west edge, facing each other across a
channel 113.6 um wide that holds the masking gather and pre-adders. The
channel opens north into the west leg, and Metal5 carries the rest over
``u_mask0`` to the masking lanes and accumulators in the west part of the
band. ``u_mask1`` is turned R90, with its pins east, and ``u_mask0`` is turned
and mirrored (MXR90), with its pins west, so that the two words' bits lie at
the same height on both sides of the channel.

The coefficient macros are read one cycle ahead of their taps and can
afford a pipeline cycle of wire. ``u_coef0`` lies under the notch edge with
its pins facing south, and ``u_coef1`` is a column on the east edge with its
pins facing west. Their registers sit at the pins, next to the register
port and the control. The input FIFO lies along the notch edge next to the
stream-in pins, and the south pins lie between ``u_bank1`` and ``u_coef1``.
``m_axis_tready`` must reach the output register and the output FIFO's
free count within the 3.49 ns that its budget leaves inside, so both are
held beside the stream-out pins while the global placer runs
(``anchored_registers`` in ``flow/campbellite_chn/setup.tcl``). The free
count's reader, the frame scheduler, then takes a full cycle to reach it.

========================  =====================  =====================
Macro                     Orientation            Lower-left (um)
========================  =====================  =====================
``u_mask1``               R90, pins east         (20, 20)
``u_mask0``               MXR90, pins west       (198, 20)
``u_bank0``, ``u_bank1``  MX, pins north         (282.36, 20), (722.4, 20)
``u_bank2``, ``u_bank3``  R0, pins south         (130, 973), (570, 973)
``u_coef0``               R0, pins south         (1231, 482)
``u_coef1``               MXR90, pins west       (1529.22, 20)
========================  =====================  =====================

.. figure:: images/placed.png

   The placed block of run route-9, written by ``make picture``. The
   placement databases of route-7, route-8 and route-9 are byte for byte
   the same. The masking columns stand on the west edge, the
   model banks on the south edge and the north edge of the west leg, and
   the coefficient macros under the notch and on the east edge.

The masking columns are 784.48 um high and end at y = 804.5 um, which leaves
the west edge from there to the second-half banks for the stream-out pins.
The two banks of each row are 23.4 um apart. ``u_coef1`` ends 45.4 um below
``u_coef0``.

The global placer of this OpenROAD version centres a turned macro with its
unturned size, which puts the pins of a 64x64 column 360 um away from where
they are. While it runs, each signal pin of a turned macro is stood in for
by a fixed cell at the pin, and the pins are joined again before
legalisation.

Nothing is placed or routed in the notch, on any layer. Signals use Metal1
to Metal5.

Power grid
----------

The cell rails on Metal1 connect straight up to vertical TopMetal1 straps,
which are also the block's supply pins (``VDD`` and ``VSS``). TopMetal2 stays
empty for the chip's grid, so the kit's stock grid, which uses it, is not
used. Outside the macros Metal5 carries no supply and is left to signals.

The SRAM supply pins are Metal4 stripes across the macro's short side.
``VSS!`` and four of the ``VDD!`` stripes cross the whole macro, the other
``VDD!`` stripes cover the 38.8 um next to the signal pins, and
``VDDARRAY!`` covers the rest, from 45.5 um on. On a 256x32 macro that zone
is 73.3 um deep, but on a 64x64 macro it is only 18.9 um, and a strap pitch
set for the core would miss it. Each macro in a row therefore gets its own
horizontal Metal5 straps, laid over its ``VDD!`` and ``VDDARRAY!`` zones as
placed and connected down to Metal4 and up to TopMetal1.

The columns keep Metal5 free for the signals that cross them. Their supply
stripes run east to west, and the core's TopMetal1 straps cross them, so
each column has its stripes tied straight up to TopMetal1. The core straps
alternate VDD and VSS every 37.8 um, which covers a column of 64.36 um with
at least one strap of each, but not both supply zones of a 64x64 macro with
VDD. Each column is therefore placed so that a VDD strap lies over its
``VDDARRAY!`` zone (18.9 um wide), and its ``VDD!`` stripes are fed through
the four that cross the whole macro. The 256x32 column of ``u_coef1`` is wide
enough for a VDD strap over each zone. The floorplan stage stops if any SRAM
supply pin is left without a connection.

Static IR drop is at most 3% of the supply on each of ``VDD`` and ``VSS``
(36 mV at the 1.2 V typical corner), with the power of the sustained
workload and the supply fed at the TopMetal1 pins. This is the block's
share. The chip's drop on TopMetal2 adds to it.

RTL freeze
----------

The RTL is frozen. The bench passes all twelve runs bit for bit against the
model, with 100% of lines and 99.7% of branches covered and the mutant bars
met, the synthesised netlist passes the same runs from random and all-ones
starts, and placement meets the slow-corner setup budget. The outline below
was computed from that RTL's cell area and is now fixed. From here on an RTL
change needs a reason from a report, a review finding or a failing test, and
the outline stays as it is.

Derived sizes and margins
-------------------------

Frame cycles and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``LANES = 8`` one input takes 256 / 8 = 32 cycles, so a frame of four
inputs has 128 cycles. A model output has 16 pre-added terms (15 pairs and
the centre) for each of I and Q. Its 32 products take 8 cycles on the four
model lanes. A masking output has 7 terms for each of ``ma`` and ``mc``, and
its 28 products take 7 cycles on the four masking lanes.

A model output needs 8 read cycles and one write cycle in the banks (the new
input goes to the first half and the centre copy to the second). Each high
band needs one more second-half read for ``x[n-D]``. In ``u_mask0`` each
masking output reads 7 words, and each model output writes ``{ya, yc}`` and
reads tap 6 for the centre copy, which is written to ``u_mask1``.

=============  =========================  =================================
Resource       ``LANES = 8``, 128 cycles  ``LANES = 4``, 256 cycles
=============  =========================  =================================
Model lanes    12 x 8 = 96 (75%)          12 x 16 = 192 (75%)
Model banks    12 x 9 + 8 = 116 (91%)     12 x 17 + 8 = 212 (83%)
Masking lanes  8 x 7 = 56 (44%)           8 x 14 = 112 (44%)
``u_mask0``    56 + 12 + 12 = 80 (63%)    at most 112 + 12 + 12 = 136 (53%)
``u_mask1``    56 + 12 = 68 (53%)         at most 112 + 12 = 124 (48%)
``u_coef0``    96 (75%)                   at most 192 (75%)
``u_coef1``    56 (44%)                   at most 112 (44%)
=============  =========================  =================================

At ``LANES = 4`` a model output reads one tap from each half per cycle, so
it takes 16 read cycles and one write. The memory figures marked "at most"
assume a memory read in each lane cycle. The engine may hold a word
for two cycles instead.

``u_coef0`` has at least 32 free cycles per frame at ``LANES = 8`` and
``u_coef1`` has 72, so a host access waits at most one frame (0.96 us).

The block takes one input every 256 / ``LANES`` cycles and emits one channel
sample every 128 / ``LANES`` cycles. At 133 MHz and ``LANES = 8`` that is
4.16 million input samples per second and 1.04 million samples per second
in each channel. At ``LANES = 4`` both halve.

Ring capacity
~~~~~~~~~~~~~

Each splitter owns 9 blocks of stride 4 in each bank, which is 36 words,
and the seven splitters use 7 x 36 = 252 of the 256 words. A half has two
banks, so it is a ring of 18 blocks, or 18L samples.

The first half must hold more than the 15L + 1 samples that one output
spans. In frame ``f`` level two works on frame ``f-1``, whose outputs
``m = 2f-2`` and ``2f-1`` read back to ``x[m-15L]``, while level one writes
the new samples ``x[2f]`` and ``x[2f+1]`` into the same line. The ring must
therefore hold ``x[2f-2-15L]`` to ``x[2f+1]``, which is 15L + 4 samples.

=====  ===============  ==============  ==============
``L``  Needed, 15L + 4  16 blocks, 16L  18 blocks, 18L
=====  ===============  ==============  ==============
2      34               32, fails       36
3      49               48, fails       54
4      64               64              72
=====  ===============  ==============  ==============

For example, with a 16-block ring at ``L = 2`` in splitter 1, level one's
``x[42]`` lands on word 40 of ``u_bank1``, which still holds ``x[10]``, tap
15 of level-two output 40. With 18 blocks the ring holds 36 samples, two
more than needed, and ``x[10]`` is overwritten only by ``x[46]``.
``scripts/check_job_list.py`` checks the job list against these rings at
``L`` = 2, 3 and 4.

The masking rings hold 8 words per splitter in each 64x64 macro. The first
half holds taps 0 to 6 of the current masking output, which is 7 words, and
the model has run at most one sample ahead, which adds one word. The second
half holds taps 6 to 12 and the one centre copy made ahead. The seven
splitters use 7 x 8 = 56 of the 64 words.

Pipeline latency
~~~~~~~~~~~~~~~~

The schedule allows at most 11 cycles from a splitter's last delay read to
its rounded output landing in the child's delay bank. In the pipeline table
the last tap address is at the bank pins in cycle 0, and the high band is
written in cycle 9. That is 9 cycles against 11, which leaves 2 cycles
spare. The low band is written one cycle earlier, in cycle 8.

Outline and utilisation
~~~~~~~~~~~~~~~~~~~~~~~

The outline follows from the synthesised cell area with scan flops,
``A_cell``, which must be 52% of the L-shaped core less macros and halos.
The core is the outline less a 10 um margin, where the rows stop, and it
keeps the L's notch. We use a 10 um halo on all sides of each macro instead
of the platform's 40 um, because the two macros of each row are only
23.4 um apart. The halos of a row then leave a gap of 3.4 um, whose rows are
dropped as well.

With width ``W``, height ``H = W / 1.5`` and a notch of ``0.4 W`` by
``0.45 H`` at the north-east corner, the core is

.. code-block:: text

   A_core = (W - 20)(H - 20) - 0.4 W x 0.45 H
   A_cell = 0.52 (A_core - A_macro - A_halo)

with ``A_macro`` = 397,909 um\ :sup:`2` (six 416.64 x 118.78 um and two
784.48 x 64.36 um macros) and ``A_halo`` about 92,000 um\ :sup:`2` of rows
lost around them.

The first synthesis at ``LANES = 8`` gives ``A_cell`` = 504,900 um\ :sup:`2`
once flops are swapped for scan flops and the buffers that ABC adds are
removed. That asks for 970,900 um\ :sup:`2` of free core, so
``A_core`` = 1,460,800 um\ :sup:`2` and ``W`` = 1666 um. We round up to a
width that the 0.48 um site divides:

==========================  ==============================================  ===============
Item                        Arithmetic                                      um\ :sup:`2`
==========================  ==============================================  ===============
Bounding box                1668 x 1112                                     1,854,816
Notch                       667.2 x 500.4, from (1000.8, 611.6)             333,867
Core, 10 um margin          1648 x 1092 - 667.2 x 500.4                     1,465,749
Macros                      as above                                        397,909
Free for cells              measured by ``scripts/check_floorplan.py``      976,920
Cells with scan flops       ``A_cell``                                      504,900
Starting utilisation        504,900 / 976,920                               51.7%
==========================  ==============================================  ===============

The working outline of the first trial runs, 1600 x 1066 um, left
855,708 um\ :sup:`2` free, and the same cells filled 59.0% of it. The west
leg must hold two 256x32 macros side by side with their halos, which needs
``0.6 W`` of at least 906.6 um, so ``W`` cannot go below 1512 um without a
new macro arrangement.

Timing budgets
~~~~~~~~~~~~~~

The block is one flat level, so flat timing across a hierarchy does not
apply. All budgets are at the slow corner (1.08 V, 125 C), against the
``clk`` period of 7.518 ns less 0.226 ns of setup uncertainty, which leaves
7.292 ns. Cell and wire delays are derated by 5%, on the clock paths too.
The clock trees have 2.2 to 2.8 ns of insertion delay at this corner, and
the SRAM clock pins hang on a branch of their own that shares only the
first buffers with the registers' tree. We therefore allow 0.26 ns for the
derate on the unshared part of the clock paths between an SRAM and a
register, and 0.15 ns between two registers of one tree. The first
allowance of 0.06 ns assumed 0.6 ns of insertion delay and was too small
(design review, row R17).

The figures below were read from the PDK's Liberty files at
``slow_1p08V_125C``. For the SRAMs these are the libraries
``RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C`` and
``RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C``, at a clock and data slew
of 0.107 ns and a load of 10 fF. For the cells it is
``sg13g2_stdcell_slow_1p08V_125C``, at 0.1 ns clock slew, 0.17 ns data slew
and 10 to 23 fF.

=================================  ====================  ==============
Value                              Table                 Slow corner
=================================  ====================  ==============
256x32 ``A_CLK`` to ``A_DOUT``     ``cell_rise``         5.19 ns
64x64 ``A_CLK`` to ``A_DOUT``      ``cell_rise``         5.22 ns
SRAM setup of ``A_ADDR``           ``setup_rising``      -0.60 ns
SRAM setup of ``A_DIN``            ``setup_rising``      -0.68 ns
SRAM setup of ``A_MEN``            ``setup_rising``      0.45 ns
SRAM setup of ``A_WEN``            ``setup_rising``      0.44 ns
SRAM hold of ``A_ADDR``            ``hold_rising``       0.85 ns
``sg13g2_sdfrbpq_1`` CLK to Q      ``cell_rise``, fall   0.44 ns
``sg13g2_sdfrbpq_1`` setup of D    ``setup_rising``      0.37 ns
``sg13g2_mux2_1`` A0 or A1 to X    ``cell_fall``         0.30 to 0.35 ns
``sg13g2_xor2_1``                  ``cell_rise``, fall   0.27 ns
``sg13g2_a21o_1``                  ``cell_rise``, fall   0.26 ns
=================================  ====================  ==============

The SRAM setup values are the worse of the rise and fall tables. Both macros
have the same setup and hold tables, except that ``A_DIN`` of the 64x64
macro needs -0.77 ns. A negative setup with a large hold means that the
macro samples its address and data some time after the clock edge.

The banked read runs from a model bank through the bank mux into a gather
register. The two banks of a half are 440 um apart, so the mux input from
the far bank is buffered.

==============================================  ====
Banked read                                     ns
==============================================  ====
``A_CLK`` to ``A_DOUT``, 256x32                 5.19
Buffer and wire to the bank mux                 0.26
2:1 mux (``sg13g2_mux2_1``, 0.2 ns input slew)  0.35
Data path with 5% derate, 5.80 x 1.05           6.09
Gather register setup                           0.37
Clock path derate                               0.26
Required                                        6.72
Available                                       7.29
Margin                                          0.57
==============================================  ====

The masking gather has no bank mux, and the same sum for a 64x64 read gives
6.38 ns, a margin of 0.91 ns. The write side into the SRAM pins is short.
A pin register, one hold buffer and 0.1 ns of wire ahead of a 0.45 ns setup
need about 1.8 ns.

The SRAM hold times need attention. ``A_ADDR`` needs 0.85 ns of hold at the
slow corner and 0.34 ns at the fast corner, against a clock to Q of 0.44 ns
and 0.17 ns. With the SRAM clock level with the registers, each SRAM input
needed about one ``sg13g2_dlygate4sd3_1`` (0.67 ns slow, 0.31 ns fast)
after its pin register, 707 cells in release 1.1. The SRAM clocks therefore
lead the gather registers by design. With the hold margin of 0.1 ns and
0.05 ns of uncertainty, an address pin keeps its hold without a delay cell
where the lead is at least

* 0.85 + 0.15 - 0.44 = 0.56 ns at slow, and
* 0.34 + 0.15 - 0.17 = 0.32 ns at fast.

The 64x64 macro's ``A_DIN`` needs more, 0.99 ns at slow and 0.35 ns at
fast, so 0.70 and 0.33 ns. The lead is set at slow and shrinks with the
tree delay, which is about 0.40 times as long at fast (1.05 ns against
2.64 ns of mean insertion in release 1.1), so the fast figure binds and
asks for about 0.85 ns at slow, and 1.1 ns with the 5% derate on the
unshared clock path. The SRAM branch is built up to 0.8 ns ahead of the
gather mean at slow, from a tree net within 300 um of the SRAM. Taps up to
900 um away, which a lead of 1.1 ns needs, loaded the nets that the
registers hang from and unbalanced the tree (attempt H4), so the release
takes what the near nets give, leads of 0.18 to 0.67 ns at slow at the
tree stage of attempt H5, and hold repair
covers the rest. The write side into the SRAM loses the lead from its
5.5 ns of setup margin, and the banked read gains it.

The SRAMs also limit the slew at their inputs to 0.595 ns at slow, where
the cells allow 2.5 ns. The ECO stage gives each SRAM input whose slew is
over half that limit on its own extraction a ``sg13g2_buf_4`` beside the
pin, so the SRAM sees only a few microns of wire (70 pins in route-9). On
route-7, before this step, every SRAM input had over 4.4 ns of setup
slack at slow.

The accumulate loop is one cycle by architecture. Its longest path starts at
a product register, goes through three 3:2 compressor levels (two XOR
delays each), the 40-bit Kogge-Stone adder and the enable mux, and ends at
the accumulator. The path from the accumulator back to itself is shorter,
because the accumulator joins the sum only at the last compressor level,
behind the load select. A plain ``+`` maps to about 8.2 ns at this corner,
which is why ``chn_prefix_add`` writes the adder out.

========================================  =================  ==============
Accumulate                                Product path (ns)  Loop path (ns)
========================================  =================  ==============
Clock to Q                                0.44               0.44
Load select (AND)                                            0.22
3:2 compressors, 3 or 1 levels at 0.54    1.62               0.54
Prefix adder, XOR, 6 levels of AO21, XOR  2.10               2.10
Enable mux                                0.30               0.30
Wire and fan-out, 10%                     0.45               0.36
Data path with 5% derate                  5.15               4.16
Setup and clock path derate               0.52               0.52
Required                                  5.67               4.68
Margin against 7.29                       1.62               2.61
========================================  =================  ==============

The load select reaches all 40 bits of an accumulator. Each accumulator
therefore has its own copy of the select register, placed with it. With one
register for a pair of accumulators 1.1 mm apart, the select took 1.70 ns
through three buffer stages and the path arrived at 5.44 ns (design review,
row R16).

The multiply stage is summed the same way. Clock to Q (0.44 ns), Booth
encoding and selection with the select lines buffered across 18 bits (about
1.2 ns) and four 3:2 levels for the nine rows (2.16 ns) give 3.80 ns, or
4.39 ns with 10% for wire and the derate. With setup and clock derate it
needs 4.91 ns, a margin of 2.38 ns.

The banked read is the tighter of the two critical paths by budget, with
0.57 ns to spare, and nothing else may be added to its cycle. On the placed
block, paths that the budgets do not list came closer. The stream-out ready
input crosses the block to the output FIFO's free count, and the write-back
mux drives the FIFO words and the bank logic 700 um apart (design review,
rows R18 and R19). Their figures are in the run records.

The budgets against the routed block
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The table sets each budget beside the worst path of its group in route-9,
the routed and extracted block at the slow corner with the 5% derates
(the flow's report ``reports/6_final/timing_GROUP_slow.txt``; run record
Closure of the column floorplan).

==============================  ==============  ====================
Path                            Budget margin   Routed slack, route-9
==============================  ==============  ====================
Banked read                     0.57 ns         0.458 ns
Accumulate, product path        1.62 ns         1.225 ns
Multiply                        2.38 ns         0.547 ns
==============================  ==============  ====================

The banked read of route-9 runs from ``u_bank2`` to
``u_gather.high_sample[24]``. The SRAM read takes 5.43 ns (5.45 ns budgeted
with the derate), the two buffers and wire to the bank mux 0.59 ns
(0.26 ns budgeted), the mux 0.29 ns (0.35 ns) and the register's setup
0.35 ns (0.37 ns). The SRAM's clock arrives 0.17 ns after the gather
register's, within the 0.26 ns allowed for the clock path. The wire to the
mux is what the budget underrated: the bank's data reaches the mux through
an ``sg13g2_buf_1`` and an ``sg13g2_buf_4`` that repair put on the way.

The accumulate path's data takes 5.53 ns against 5.15 ns budgeted, from
``g_acc[0].model_first_product`` to ``g_acc[0].u_model_acc.acc[37]``.
The multiply group's worst path is not the one budgeted: it starts at the
masking coefficient register ``u_preadd.mask_coef[1]`` and crosses a
masking column through a ``crossing`` buffer to ``mask_sum[2][14]``, 6.25 ns
of data where the budget counted 4.39 ns from the product register.
