The engine computes all seven splitters from one fixed job list that repeats
every tree frame. A frame lasts 128 cycles at ``LANES = 8`` and 256 cycles at
``LANES = 4``. It takes four input samples, so the block accepts one input every
256/``LANES`` cycles. In each frame the list runs 12 model jobs and 8 masking
jobs. A model job forms ``ya`` and ``yc`` of one sample of one splitter, and a
masking job forms ``lo`` and ``hi``.

Level *k* works on the frame that level one took *k* - 1 frames earlier, so the
three levels of one frame never wait for each other. Level one reads the input
FIFO, level two reads what level one wrote in the previous frame, and level
three reads what level two wrote. A level that has no frame yet, right after
START or during the drain after STOP, runs none of its jobs. Every job carries
the plan of its own frame, which was sampled when level one took that frame.

The job list is defined once, in the package ``chn_job_pkg``. The RTL reads
its start cycles and offsets from there, and ``scripts/check_job_list.py``
checks the same file.

Job list
~~~~~~~~

Cycles count from the first cycle of the frame. A job listed at cycle *c* has
its first address at the memory pins in cycle *c*. In the tables below *f* is
the frame that level one takes, so level two works on samples of frame
*f* - 1 and level three on frame *f* - 2.

.. list-table:: Model jobs
   :header-rows: 1

   * - Splitter
     - Sample
     - Start, ``LANES = 8``
     - Start, ``LANES = 4``
   * - 0
     - 4\ *f*
     - 2
     - 2
   * - 3
     - *f* - 2
     - 11
     - 19
   * - 1
     - 2(\ *f* - 1)
     - 23
     - 47
   * - 0
     - 4\ *f* + 1
     - 34
     - 66
   * - 4
     - *f* - 2
     - 43
     - 83
   * - 2
     - 2(\ *f* - 1)
     - 55
     - 111
   * - 0
     - 4\ *f* + 2
     - 66
     - 130
   * - 5
     - *f* - 2
     - 75
     - 147
   * - 1
     - 2(\ *f* - 1) + 1
     - 87
     - 175
   * - 0
     - 4\ *f* + 3
     - 98
     - 194
   * - 6
     - *f* - 2
     - 107
     - 211
   * - 2
     - 2(\ *f* - 1) + 1
     - 119
     - 239

.. list-table:: Masking jobs
   :header-rows: 1

   * - Splitter
     - Sample
     - Start, ``LANES = 8``
     - Start, ``LANES = 4``
   * - 0
     - 4\ *f*
     - 17
     - 24
   * - 3
     - *f* - 2
     - 28
     - 52
   * - 1
     - 2(\ *f* - 1)
     - 49
     - 88
   * - 4
     - *f* - 2
     - 60
     - 116
   * - 2
     - 2(\ *f* - 1)
     - 81
     - 152
   * - 5
     - *f* - 2
     - 92
     - 180
   * - 0
     - 4\ *f* + 2
     - 113
     - 216
   * - 6
     - *f* - 2
     - 124
     - 244

The list is four copies of one group of 32 cycles (64 at ``LANES = 4``). A
group holds a level-one model job, a level-three model job and a level-two
model job, together with one masking job of level one or two and one of level
three. The level-three masking jobs run in splitter order, so each frame's
channel samples leave in ascending ``m_axis_tdest`` order.

Accesses of a job
~~~~~~~~~~~~~~~~~

A model job reads its 16 terms in 8 cycles at ``LANES = 8``. The centre pair
comes first: taps 14 and 15 from the first half and tap 16 from the second
half. The centre tap has no mirror, and the other second-half bank stays idle
in that cycle. The following cycles read first-half taps 2\ *i* and
2\ *i* + 1 with their mirrors 30 - 2\ *i* and 29 - 2\ *i*, for *i* = 0 to 6.
At ``LANES = 4`` every such cycle is split in two, the even tap first, so a
model job takes 16 cycles and reads one bank of each half per cycle.

A masking job reads tap 6 from ``u_mask1`` first and then the pairs
*j* = 5 down to 0, tap *j* from ``u_mask0`` and tap 12 - *j* from ``u_mask1``.
That is 7 cycles at ``LANES = 8``. At ``LANES = 4`` each cycle is read twice,
the first time for ``ya`` with ``ma`` and the second for ``yc`` with ``mc``.

Every other access sits at a fixed offset from the job's first read (*R* for a
model job, *Q* for a masking job). The offsets are the same for every job.

.. list-table::
   :header-rows: 1

   * - Access
     - Memory
     - ``LANES = 8``
     - ``LANES = 4``
   * - New input sample written (splitter 0 only)
     - first half
     - *R* - 1
     - *R* - 1
   * - Masking centre copy read, ``ya[n-6]`` and ``yc[n-6]``
     - ``u_mask0``
     - *R* + 1
     - *R* + 1
   * - Masking centre copy written
     - ``u_mask1``
     - *R* + 4
     - *R* + 4
   * - Centre tap ``x[n-15L]`` written
     - second half
     - *R* + 8
     - *R* + 16
   * - ``{ya, yc}`` written
     - ``u_mask0``
     - *R* + 15
     - *R* + 23
   * - Delayed input ``x[n-15L-6]`` read
     - second half
     - *Q* + 4
     - *Q* + 12
   * - ``lo`` written to the low child's bank
     - first half
     - *Q* + 14
     - *Q* + 21
   * - ``hi`` written to the high child's bank
     - first half
     - *Q* + 15
     - *Q* + 22

Level three pushes ``lo`` and ``hi`` into the output FIFO in the cycles that
would load the bank pins, one cycle before the write cycles in the table.

Delay rings
~~~~~~~~~~~

A splitter's delay line is kept in blocks of ``L`` samples. Sample *n* lies in
block *b* = floor(*n* / ``L``) at phase *n* mod ``L``, and tap *k* of output
*n* lies in block *b* - *k* at the same phase. Block *b* goes to bank
*b* mod 2 of its half, so taps *k* and *k* + 1 never share a bank. Each
splitter owns 36 words of every model bank, four words for each pair of blocks,
so a half is a ring of 18 blocks:

.. code-block:: text

   word = 36 s + 4 ((b mod 18) div 2) + (n mod L)
   bank = b mod 2                       u_bank0/u_bank1 or u_bank2/u_bank3

For example, sample 40 of splitter 1 with ``L`` = 3 lies in block 13, so it is
word 36 + 24 + 1 = 61 of ``u_bank1`` (and of ``u_bank3`` once it has been
copied). The seven splitters use 252 of the 256 words.

The first half holds taps 0 to 15. While level two reads output *m*, level
one writes samples *m* + 2 and *m* + 3 of the same line, so the ring has to
hold 15\ ``L`` + 4 samples, 34 at ``L`` = 2. Sixteen blocks would hold only
32 samples, and 18 blocks hold 36. When a model job reads tap 15 it also writes
that sample into the second half, eight cycles later, which keeps taps 15 to 30
in the second half without extra reads.

The high band needs ``x[n-15L-6]``, which is not a tap at ``L`` = 4, so each
masking job reads it from the second half. It lies a number of blocks before
block *b* of sample *n*:

.. list-table::
   :header-rows: 1

   * - ``L``
     - Phase of *n*
     - Blocks back
     - Phase
   * - 2
     - 0, 1
     - 18
     - unchanged
   * - 3
     - 0, 1, 2
     - 17
     - unchanged
   * - 4
     - 0, 1
     - 17
     - phase + 2
   * - 4
     - 2, 3
     - 16
     - phase - 2

The masking lines take 8 words per splitter in each 64x64 macro, at word
8\ *s* + (*n* mod 8), so 56 of the 64 words are used. A word holds ``ya`` I in
bits 15:0, ``ya`` Q in bits 31:16, ``yc`` I in bits 47:32 and ``yc`` Q in bits
63:48. ``u_mask0`` holds taps 0 to 6 and ``u_mask1`` taps 6 to 12. Levels one
and two form their bands at even samples only, so the copy of tap 6 into
``u_mask1`` is made by every model job and not by the masking jobs. A masking
job of output *n* must read tap 12 before model job *n* + 2 copies over it,
and tap 5 before model job *n* + 3 writes over it, so the list never lets a
model run two samples ahead of its masking output.

Memory use
~~~~~~~~~~

The table counts the busy cycles of each memory in one frame. For a pair of
model banks a cycle counts once if either bank is busy.

.. list-table::
   :header-rows: 1

   * - Memory
     - ``LANES = 8``, of 128
     - ``LANES = 4``, of 256
   * - First half, ``u_bank0`` and ``u_bank1``
     - 108
     - 204
   * - Second half, ``u_bank2`` and ``u_bank3``
     - 116
     - 200
   * - ``u_mask0``
     - 72
     - 120
   * - ``u_mask1``
     - 68
     - 124
   * - ``u_coef0``
     - 96
     - 192
   * - ``u_coef1``
     - 56
     - 112

At ``LANES = 8`` the first half carries 96 model reads, 4 input samples and 8
write-backs, and the second half 96 model reads, 12 centre copies and 8
high-band reads. The register port takes any cycle in which the list leaves a
coefficient macro free, 32 cycles of ``u_coef0`` and 72 of ``u_coef1`` in
every frame at ``LANES = 8``.

Pipeline
~~~~~~~~

Each read passes the stages below, counted from the cycle *P* in which its
address is at the macro pins. The address is computed and registered one
cycle earlier. The coefficient word is addressed in the same cycle as its taps,
registered at the coefficient macro's pins in *P* + 1 and again at the lanes in
*P* + 2, so the route from the coefficient macros to the lanes has a cycle to
itself.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - *P* - 1
     - Tap address into the pin register
   * - *P*
     - Address at the SRAM pins
   * - *P* + 1
     - SRAM read, 2:1 bank multiplexer, gather register
   * - *P* + 2
     - Pre-add and pre-add register, coefficient register at the lanes
   * - *P* + 3
     - 17x16 multiply to carry-save form, product register
   * - *P* + 4
     - Accumulate, loading on the first tap
   * - *P* + 5
     - Round ``ya`` or ``lo``, subtract for ``yc`` or ``hi``
   * - *P* + 6
     - Round ``yc`` or ``hi``
   * - *P* + 7
     - Pin registers of the child's bank load ``lo`` (``u_mask0`` loads ``{ya, yc}``)
   * - *P* + 8
     - ``lo`` written to its child's bank, ``{ya, yc}`` written to ``u_mask0``
   * - *P* + 9
     - ``hi`` written to its child's bank

The last three rows apply to a job's last read. Both children of a splitter
receive the same sample index, and with equal ``L`` they fall in the same bank,
so the two bands are written in two cycles. The list keeps both cycles free
of other first-half accesses.

From the last delay read of a masking job, at *Q* + 6 (``LANES = 8``) or
*Q* + 13 (``LANES = 4``), the low band lands in its child's bank 8 cycles later
and the high band 9 cycles later. The specification's limit is 11 cycles.

Frame start
~~~~~~~~~~~

Level one takes a frame when the input FIFO holds four samples and the output
FIFO has room for the frame's eight channel samples, counting the pushes that
earlier frames still have to make. During the drain after STOP a frame also
starts without input, for levels two and three only.

The last accesses of a frame run into the next one, up to cycle 134 at
``LANES = 8`` and 262 at ``LANES = 4``. They fit between the accesses of a frame
that follows directly. A frame that does not follow directly therefore starts
at least 8 cycles after the end of the previous one (``FRAME_GAP``), so that
the two never overlap. With a continuous input this costs nothing, since the
frames then follow each other directly.

Checking the list
~~~~~~~~~~~~~~~~~

``scripts/check_job_list.py`` reads ``chn_job_pkg`` and checks the list at
``LANES = 8`` and ``LANES = 4``. It fails with a message for each fault. It
checks that:

- the frame is 1024/``LANES`` cycles and holds the right number of jobs per
  splitter;
- every macro is accessed at most once per cycle, with frames back to back and
  with gaps, host cycles included;
- every read of a delay line or masking line finds the sample it needs, for
  ``L`` of 2, 3 and 4 at every level and for mixed trees, over 90 frames, which
  covers the ring capacity, the centre copies and the write-back slots;
- masking outputs are read out before their model runs two samples ahead;
- the pipeline offsets leave time to round, and the delayed input of the high
  band stays in its register until the subtraction;
- the latency from the last delay read to the child's bank is at most 11
  cycles.

``tests/cases/job_list_bad.sv`` is a copy of the package with one masking job
moved a cycle early. Given that file as its argument, the script reports the
collisions and exits with status 1.
