Campbellite-CHN interface
=========================

Campbellite-CHN takes one complex beam on a 32-bit AXI4-Stream input and
emits eight channels on a 32-bit AXI4-Stream output, tagged by a 3-bit
TDEST. The host sets the tree and the coefficient plans through a
request/acknowledge register port on its own clock, ``cfg_clk``. Everything
else runs on ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Compute clock, 133 MHz (7.518 ns)
   * - ``rst_n``
     - in
     - async
     - Reset of the ``clk`` domain, active low
   * - ``cfg_clk``
     - in
     -
     - Register-port clock, 50 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - async
     - Reset of the ``cfg_clk`` domain, active low
   * - ``s_axis_tdata[31:0]``
     - in
     - ``clk``
     - Input sample, I in bits 15:0, Q in bits 31:16
   * - ``s_axis_tvalid``
     - in
     - ``clk``
     - Input sample valid
   * - ``s_axis_tready``
     - out
     - ``clk``
     - Input sample accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata[31:0]``
     - out
     - ``clk``
     - Channel sample, I in bits 15:0, Q in bits 31:16
   * - ``m_axis_tdest[2:0]``
     - out
     - ``clk``
     - Channel number
   * - ``m_axis_tvalid``
     - out
     - ``clk``
     - Channel sample valid
   * - ``m_axis_tready``
     - in
     - ``clk``
     - Downstream ready
   * - ``reg_req``
     - in
     - ``cfg_clk``
     - Access request, a level held until ``reg_ack``
   * - ``reg_we``
     - in
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - ``cfg_clk``
     - Word address
   * - ``reg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - ``cfg_clk``
     - Access complete
   * - ``reg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     -
     - Test mode, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     -
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - Scan chain outputs

Every stream and register-port signal is registered at the block's edge.
``scan_en`` and ``scan_mode`` must be 0 in functional operation. The
scan chains are stitched during implementation, so in the RTL ``scan_in``
is unused and ``scan_out`` is tied low.

Channel samples
---------------

Samples and coefficients are 16-bit two's complement numbers (Q1.15). I and
Q are filtered alike and independently, so the rules below are written for
one real component.

Splitter ``s`` receives samples ``x[n]``, ``n = 0, 1, 2, ...`` counted from
the last START. Samples with a negative index are zero, since START clears
every delay line. Each splitter has an interpolation factor ``L`` of 2, 3
or 4, a model filter ``h[0..15]`` and masking filters ``ma[0..6]`` and
``mc[0..6]``. The full filters are symmetric: ``h[k] = h[30-k]`` and
``ma[j] = ma[12-j]``, ``mc[j] = mc[12-j]``.

All sums below are exact integers at a scale of 2\ :sup:`15` (the 40-bit
accumulators cannot overflow):

.. code-block:: text

   A[n]  = sum(k=0..14) h[k] * (x[n-kL] + x[n-(30-k)L]) + h[15] * x[n-15L]
   ya[n] = rnd(A[n])
   yc[n] = rnd(x[n-15L] * 2^15 - A[n])

   B[n]  = sum(j=0..5) ma[j] * (ya[n-j] + ya[n-12+j]) + ma[6] * ya[n-6]
         + sum(j=0..5) mc[j] * (yc[n-j] + yc[n-12+j]) + mc[6] * yc[n-6]
   lo[n] = rnd(B[n])
   hi[n] = rnd(x[n-15L-6] * 2^15 - B[n])

``ya`` and ``yc`` are formed for every ``n``. The centre taps ``h[15]``,
``ma[6]`` and ``mc[6]`` are counted once. ``rnd(v)`` divides by 2\ :sup:`15`,
rounds half to even and saturates:

.. code-block:: text

   q = floor(v / 2^15);  r = v - q * 2^15
   if r > 2^14 or (r == 2^14 and q is odd): q = q + 1
   rnd(v) = min(max(q, -32768), 32767)

For example, ``v = 0x4000`` gives 0, ``v = 0xC000`` gives 2 and
``v = -0x4000`` gives 0.

The tree
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Splitter
     - Level
     - Input
     - Low band goes to
     - High band goes to
   * - 0
     - 1
     - ``s_axis`` samples
     - splitter 1
     - splitter 2
   * - 1
     - 2
     - low band of 0
     - splitter 3
     - splitter 4
   * - 2
     - 2
     - high band of 0
     - splitter 5
     - splitter 6
   * - 3 to 6
     - 3
     - bands of 1 and 2
     - channel ``2(s-3)``
     - channel ``2(s-3)+1``

Levels one and two decimate by two: their bands are formed at even ``n``
only, and the child's input is ``u[m] = lo[2m]`` or ``hi[2m]``. Level three
forms both bands at every ``n``. The channel number, sent on
``m_axis_tdest``, is therefore the band path with level one as its most
significant bit (0 low, 1 high).

Frames
~~~~~~

A tree frame is four input samples: frame ``f`` holds input samples
``4f`` to ``4f+3``, counted from START. It gives level-two samples ``2f`` and
``2f+1`` and level-three sample ``f``, so exactly one sample of each
channel. The block emits the eight channel samples of frame ``f`` after
those of frame ``f-1``, in ascending ``m_axis_tdest`` order. With
``m_axis_tready`` held high they leave in pairs, ``256/LANES`` cycles apart.
Channel samples that have waited in the output FIFO, after a stall for
example, leave one per cycle while ``m_axis_tready`` is high.

Every result of frame ``f`` uses the coefficients of the plan that is active
for frame ``f`` (see PLAN_NEXT below), at every level. Delay-line contents
computed earlier are not recomputed.

The engine runs levels as a pipeline: while level one works on frame ``f``,
level two works on frame ``f-1`` and level three on frame ``f-2``. A
frame's channel samples therefore leave the block while input frame
``f+2`` is being processed, or during the drain that follows a STOP. With a
continuous input and ``m_axis_tready`` high, the block accepts one input
sample every ``256/LANES`` cycles and emits one channel sample every
``128/LANES`` cycles on average. Beyond the input FIFO's 8 places, the
block has no spare input rate, so a source at that rate keeps any backlog
that the input FIFO cannot hold, such as the one that an output stall
builds.

Streams
-------

Both streams follow AXI4-Stream: a transfer happens in a cycle with
``tvalid`` and ``tready`` both high, and ``m_axis_tvalid``, once high, stays
high with ``m_axis_tdata`` and ``m_axis_tdest`` unchanged until the transfer.

``s_axis_tready`` is high only after the clear and before a STOP, while the
input FIFO (8 samples) has room. The engine starts a frame
when the input FIFO holds four samples and the output FIFO (32 channel
samples, besides the one held in the registered ``m_axis`` output) has room for the eight channel samples that level three will emit
in that frame. The first two frames after START, in which level three has
no frame yet, emit nothing and need no room, so they start even while the
output FIFO is full of samples from the previous run. A stall on
``m_axis_tready`` therefore stops the input after at most two frames plus
the FIFOs' depth, and loses nothing.

For example, if ``m_axis_tready`` falls while the output FIFO is empty and
level three is about to emit frame ``f``, the 32 channel samples of frames
``f`` to ``f+3`` fill the FIFO. The engine frame that would emit frame
``f+4`` waits for room, so FRAME stays at ``f+6`` (level one is two frames
ahead). The input FIFO then takes input frames ``f+6`` and ``f+7``, and
``s_axis_tready`` falls with exactly ``4(f+8)`` input samples accepted.

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``:

#. The host drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``. They must stay unchanged until ``reg_ack`` rises.
#. The block performs the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The host lowers ``reg_req``, in any cycle after it has seen ``reg_ack``.
#. The block lowers ``reg_ack`` at the second rising edge of ``cfg_clk`` at
   which ``reg_req`` is low.

The block takes a new access only after it has sampled ``reg_req`` low (or
been reset by ``cfg_rst_n``) and its own internal handshake to the ``clk``
side has returned to idle. A host
may raise ``reg_req`` again as soon as ``reg_ack`` is low, and the access
then waits until the block is ready. A ``reg_req`` held high never starts a
second access. A host that lowers ``reg_req`` before ``reg_ack`` breaks the
protocol. The access is still performed, and ``reg_ack`` is then high for one
cycle.

An access takes about ten ``cfg_clk`` cycles, because the request and the
acknowledge each cross a two-stage synchroniser. A coefficient access waits
for a free cycle of its memory, which comes at least once every frame.

Register map
~~~~~~~~~~~~

``reg_addr`` is a word address. Unlisted addresses read as 0, and writes to
them have no effect and set no error. Bits not listed read as 0, and writes
to them are ignored. Writes to ID, FRAME and SWITCHED_AT have no effect and
set no error.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - R
     - 0x4348_01\ *nn*, where *nn* is ``LANES``
   * - 0x0001
     - CONTROL
     - W
     - Bit 0 START, bit 1 STOP (write 1). Reads 0. With both bits set, a
       write while stopped starts the engine and ignores STOP, and one while
       running refuses START and performs STOP.
   * - 0x0002
     - STATUS
     - R, W1C
     - Bit 0 RUNNING, bit 1 CLEARING, bit 2 ERROR (write 1 to clear),
       bit 3 SWITCH_PENDING, bit 4 DRAINING, bit 5 SATURATED (write 1 to
       clear)
   * - 0x0003
     - TREE
     - R/W
     - ``L`` of splitter ``s`` in bits ``3s+2:3s``, ``s = 0..6``. Reset value
       0x0009_2492 (every ``L`` = 2).
   * - 0x0004
     - PLAN_ACTIVE
     - R/W
     - Bits 1:0, the active plan, which the next frame uses unless a pending
       switch takes effect there. Reset value 0.
   * - 0x0005
     - PLAN_NEXT
     - R/W
     - Bits 1:0, the plan of the pending switch. A write arms a switch.
   * - 0x0006
     - SWITCH_FRAME
     - R/W
     - The frame number at which an armed switch takes effect
   * - 0x0007
     - FRAME
     - R
     - The number of the next frame that level one will take
   * - 0x0008
     - SWITCHED_AT
     - R
     - The frame number at which the last switch took effect
   * - 0x1000 to 0x10FF
     - COEF_MODEL
     - R/W
     - Model coefficients, ``{h[2i+1], h[2i]}`` at
       ``0x1000 + 64p + 8s + i`` for plan ``p``, splitter ``s``, ``i = 0..7``
   * - 0x2000 to 0x20FF
     - COEF_MASK
     - R/W
     - Masking coefficients, ``{mc[j], ma[j]}`` at
       ``0x2000 + 64p + 8s + j``, ``j = 0..6``

In each coefficient word the higher-numbered coefficient is in bits 31:16.
Words for splitter 7, and masking word ``j = 7``, are stored and read back
but never used. Writes to them follow the busy rule of their plan. FRAME, SWITCHED_AT and SWITCH_FRAME are 32 bits wide. All
registers but the coefficient memories return to their reset values on
``rst_n``. STATUS, PLAN_NEXT, SWITCH_FRAME, FRAME and SWITCHED_AT reset to 0.

Saturation flag
~~~~~~~~~~~~~~~

SATURATED (STATUS bit 5) tells the host that some result was clipped since
it last cleared the flag. It is set when ``rnd()`` limits a result that is
written: ``ya`` or ``yc`` of any splitter, which go to its masking lines, or
``lo`` or ``hi``, which go to a child's delay line or, at level three, to
the output FIFO. I and Q count alike. A result is clipped when the rounded
quotient ``q`` lies outside -32768 to 32767, so a sum that rounds onto
-32768 (``q = -32769`` rounded up) is not clipped. Levels one and two form
no bands at odd ``n``, so nothing there can set the flag.

A write-back register that takes a clipped result at the end of ``clk``
cycle ``t`` sets SATURATED at the end of cycle ``t+1``. A STATUS access
performed in cycle ``t+2`` or later reads 1, and one performed in cycle
``t+1`` still reads the old value. Writing STATUS with bit 5 set clears the
flag, unless a clip sets it in the same cycle, in which case it stays set,
as ERROR does for a refused access. Writes with bit 5 clear leave it. START,
STOP and the drain after STOP leave it unchanged, and results written
during the drain count as any others.

The port performs one access at a time, so a STATUS read and a STATUS write
are never performed in the same ``clk`` cycle. Each STATUS access is
performed in a single ``clk`` cycle, which depends only on when ``reg_req``
was raised against the two clocks and not on whether the access reads or
writes. A read and a write raised at the same point therefore meet a clip in
the same cycle. For example, if a read raised at some point is the first to
miss a clip (so it was performed in cycle ``t+1``), a write of 0x20 raised
at the same point is performed in ``t+1`` too and leaves SATURATED set.

A clipped channel sample counts when it is written into the output FIFO,
not when it leaves, so SATURATED reads 1 while the sample still waits
behind a low ``m_axis_tready``. A frame that waits for room in the output
FIFO writes no result at any level until it starts.

``rst_n`` clears SATURATED. A clip in the cycles around the assertion of
``rst_n`` can set it only until the reset reaches the ``clk`` domain, so it
reads 0 after every ``rst_n``. The engine is stopped after a reset, so no
result is written in the first cycles after the release. ``cfg_rst_n``
alone leaves SATURATED as it is.

For example, a host that polls STATUS every millisecond and reads 0x21
knows that the engine runs and that at least one sample since its last
clear was limited. It writes 0x20 to clear the flag and reads again later.

Starting and stopping
~~~~~~~~~~~~~~~~~~~~~

The engine leaves reset stopped, with ``s_axis_tready`` low. The host
writes TREE, PLAN_ACTIVE and the coefficients and then writes START.

START, while stopped, discards the input FIFO, sets FRAME to 0, and clears
every delay and masking line, which takes 256 ``clk`` cycles with CLEARING
and RUNNING high. ``s_axis_tready`` then rises. Channel samples still in the
output FIFO are kept and leave normally. A pending switch stays armed.

STOP, while running, lowers ``s_axis_tready`` within two cycles. The
engine finishes every frame whose four samples it has accepted, then runs
levels two and three until the last of those frames has left level three
(DRAINING high meanwhile), and then stops: RUNNING falls. Samples of an
incomplete frame stay in the input FIFO until the next START discards them.
STOP while stopped does nothing.

TREE and PLAN_ACTIVE may be written only while stopped (RUNNING low). A
write while running, START while running, and a TREE value with an ``L``
outside 2 to 4 are acknowledged, not performed, and set ERROR.

Plan switches
~~~~~~~~~~~~~

A write to PLAN_NEXT arms a switch to that plan at the frame number then held
in SWITCH_FRAME, so SWITCH_FRAME is written first. A newer write to
PLAN_NEXT replaces a pending switch. When level one is about to take frame
``f`` and a switch is pending for frame ``F``, the switch takes effect if
``(f - F) mod 2^32 < 2^31``: PLAN_ACTIVE becomes the armed plan for frame
``f`` and everything after it, SWITCHED_AT becomes ``f``, and
SWITCH_PENDING falls. The switch is made when level one takes frame ``f``,
so while the input is paused SWITCH_PENDING stays high and PLAN_ACTIVE
shows the old plan. A frame number that has already passed therefore
switches at the next frame. The host reads SWITCHED_AT to learn where the
switch landed.

For example, with FRAME at 100 and the input paused, a switch armed for
frame 3 takes effect at frame 100. One armed for frame 102 takes effect at
frame 102 if the write arrives before level one takes frame 102.

Coefficient writes
~~~~~~~~~~~~~~~~~~

A plan is busy while RUNNING is high (the clear and the drain included) and
the plan is active, and while any frame that carries it is still to finish level three. A write to a busy
plan's coefficients is acknowledged, not performed, and sets ERROR. A
pending plan is not busy, so a host loads the next plan and then arms the
switch. A read is always performed.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own
domain. While a domain is in reset, no port behind it accepts a transfer.
``rst_n`` must stay low for at least four ``clk`` cycles with ``clk``
running, and ``cfg_rst_n`` for at least four ``cfg_clk`` cycles, because the
``clk`` domain also takes ``rst_n`` through a synchroniser that asserts on
clock edges.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome
   * - ``rst_n``
     - The engine stops, the input and output FIFOs empty, ``s_axis_tready``
       and ``m_axis_tvalid`` fall, and every register returns to its reset
       value. The coefficient memories keep their contents, because their
       pins change only on ``clk`` edges, both at assertion and at release.
       The host must set TREE and PLAN_ACTIVE again and write START.
   * - ``cfg_rst_n``
     - ``reg_ack`` falls. The stream and the engine go on unchanged.

How a reset meets an open access:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``rst_n`` while an access is open, before ``reg_ack`` rises
     - The ``cfg_clk`` side keeps its request, and the access is performed
       after ``rst_n`` ends and then acknowledged. An access that was
       performed before the reset is performed again. A START that is
       replayed so is acknowledged without being performed and sets ERROR,
       so the engine stays stopped until the host has set TREE and
       PLAN_ACTIVE again.
   * - ``rst_n`` after ``reg_ack`` has risen
     - The access is complete. The reset then returns the registers to their
       reset values, as for any other reset.
   * - ``rst_n`` while the acknowledge is crossing to ``cfg_clk``
     - Either outcome above can occur: ``reg_ack`` for the access performed
       before the reset, or a replay. A reset shorter than the crossing can
       give both, ``reg_ack`` and then a replay. After a START every outcome
       leaves the engine stopped, with ERROR set only after a replay.
   * - ``cfg_rst_n`` while an access is open
     - The access is performed whole or not at all. It is never
       acknowledged.
   * - ``reg_req`` high at the end of ``cfg_rst_n`` (held through the reset
       or raised during it)
     - Taken as a new access after the reset, performed and acknowledged,
       because the reset counts as ``reg_req`` sampled low. The access that
       was open at the reset may so be performed twice, which is harmless
       since a second START is refused. A STATUS write of 1 to bit 5 that
       is performed twice can also clear a clip that came between the two.
   * - An access starting in the first cycle after either reset
     - Performed and acknowledged normally. After ``rst_n`` the first
       ``clk`` access waits about four ``clk`` cycles for the domain's reset
       release.

A request counts as replayed when the ``clk`` side finds it high before it
has seen the request low after ``rst_n``. A START raised at least two
``cfg_clk`` cycles before ``rst_n`` rises is therefore refused as well. One
raised later can reach the ``clk`` side after its reset has ended, and is then
performed.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Host write to a coefficient word while the engine reads the same
       memory
     - The write waits for a free cycle. Writes to a busy plan are refused
       as above, so a running plan never changes.
   * - Coefficient write to a plan that is pending
     - Performed. The plan is used from the switch on.
   * - PLAN_NEXT written while a switch is pending
     - The newer switch replaces the pending one.
   * - TREE or PLAN_ACTIVE written while running
     - Refused, ERROR set
   * - START while running, clearing or draining
     - Refused, ERROR set
   * - STOP while clearing
     - The clear finishes, and the engine stops with no frame run. DRAINING
       can be high for a few cycles after the clear.
   * - ``s_axis`` transfer in the cycle that STOP takes effect
     - The order is free. The sample is kept if ``s_axis_tready`` was high in
       that cycle.
   * - ``m_axis_tready`` low for any time
     - No loss. Frames wait, then input stops.
   * - A STATUS write of 1 to bit 5 performed in the cycle in which a clip
       sets SATURATED
     - SATURATED stays set
   * - A STATUS read and a STATUS write in the same ``clk`` cycle
     - Cannot occur, because the port performs one access at a time
   * - A STATUS read in the cycle in which SATURATED is set
     - Reads the old value, 0. The next read gives 1.
   * - A clip while STOP drains levels two and three
     - Sets SATURATED, since the drained results are written
   * - A clip in the cycle in which ``rst_n`` asserts, or in the first cycle
       after its release
     - SATURATED reads 0 after the reset. No result is written in the first
       cycle after the release, because the engine is stopped.
