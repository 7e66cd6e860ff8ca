Campbellite-CHN release notes
=============================

Campbellite-CHN is hardened once as a flat macro and placed four times by the
chip. Each release below gives the commit and the run that its figures come
from. The runs themselves are recorded in ``runs/``.

Release 1.1.1
-------------

Release 1.1.1 mends the end of a run. A fourth sample of frame 0 that is
transferred in the cycle of a STOP write or the next is now processed, and
the frame's eight channel samples leave with DRAINING high, as the
interface specification states in section Starting and stopping. In
release 1.1 that frame was lost. The bench's ``stop_start`` run sweeps STOP
against that sample and against the end of the clear (run record Release
1.1.1).

The mended RTL is laid out anew, with the output register and the output
FIFO's free count held beside the stream-out pins during global placement,
and the SATURATED ECO is applied to the new base by the same script as in
release 1.1. The outline, pins, macros, power grid,
constraints and limits are release 1.1's, and so are the ports and
registers, but every placed cell may have moved, so the chip takes all of
release 1.1.1's views (integration notes, section Release 1.1.1).

Release 1.1.1 is built by commit ``5ea14e3`` and signed off at the commit
that records it (runs r6 and r7, two clean clones side by side, which wrote
the same databases, DEF and netlists): setup +0.222 ns at slow and hold
+0.060 ns at fast on the base, +0.223 and +0.059 ns with the ECO. The flow
is attempt H5's (run record Release 1.2), so the block is smaller and uses
less power than release 1.1: 33,446 placed cells against 38,554, and
36.7 mW on the workload against 40.3 mW. The ``clk`` register spread is
0.559 ns at slow, over our own bar of 0.5 ns, and the views' largest input
hold is 0.672 ns at slow on ``m_axis_tready`` (``signoff/pending``).

The ECO against its new base, as sign-off's ``frozen`` check counts it in
r6:

=====================================  ===============  ===============
Frozen figure                          Bound            Release 1.1.1
=====================================  ===============  ===============
Cells added                            at most 510      480
Cells moved, removed or resized        none             none
Nets routed again                      at most 1,500    1,117
Pins, pin order, outline, placement    unchanged        unchanged
=====================================  ===============  ===============

Release 1.1
-----------

Release 1.1 adds STATUS bit 5, SATURATED, which reads 1 once any rounding
stage of the write-back has limited a result that is written, until the host
writes 1 to it or ``rst_n`` clears it (interface specification, section
Saturation flag). The block was already placed by the chip, so the change is
a functional ECO on the base's final database. The base's RTL, constraints,
block scripts and sign-off record stay as they are. The RTL, model, bench,
case and four-state changes are patches in ``eco/saturation_flag/``, which
``make ECO=saturation_flag`` applies to a copy under ``build/eco/``.
``eco/saturation_flag/eco.tcl`` copies the new registers' fan-in cones from
the patched RTL's synthesis into the base's final database, places only the
new cells, puts each new flop on an ungated clock leaf and into a scan chain
of its own, and routes only the nets it touched (run record Release 1.1: the
SATURATED ECO).

The bench on the patched copy drives clips at each of the three levels, on
the bank writes of levels one and two and on the output FIFO writes of level
three, checks a clip that only the drain after STOP writes, and searches the
read and write-of-1 collision on a bank path and on the FIFO path. Each
search checks at the ports that a read and a write raised alike reach
``clk`` in the same cycle, as the interface specification states.

Release 1.1 was first built on release 1.0's database (run release-1.1,
commit ``4566983``). That run passed every check but ``record`` in both
configurations, because its base took the other of the two databases that
release 1.0's tree stage can give. Release 1.1 is now built on release
1.0.1 and signed off at commit ``6d23884`` (runs final-1 and final-2).
The ECO is unchanged. It added 446 cells, moved none and routed 1,054 nets
again, as sign-off counts them. Its bench also drives clips through every
splitter of levels two and three, searches the collision on a level-two
bank write and writes a clip into a full output FIFO.

The ECO against its base, as sign-off's ``frozen`` check counts it, with
the bounds that the ECO plan set before the first run, in run release-1.1
on release 1.0 and in final-1 on release 1.0.1:

=====================================  ===============  ==============  ===========
Frozen figure                          Bound            On release 1.0  Release 1.1
=====================================  ===============  ==============  ===========
Cells added                            at most 510      446             446
Cells moved, removed or resized        none             none            none
Nets routed again                      at most 1,500    1,045           1,054
Pins, pin order, outline, placement    unchanged        unchanged       unchanged
=====================================  ===============  ==============  ===========

Release 1.0.1
-------------

Release 1.0.1 is release 1.0's design built repeatably. Release 1.0's
placement and tree stages called ``optimize_mirroring``, which in the
installed OpenROAD visits nets of equal wirelength in heap-address order, so
two clean builds of one commit could take two databases one register apart.
Release 1.0.1 leaves the command out, for 2.2% more half-perimeter wire
after the tree (run record Release 1.0.1: a repeatable base).

Without it, the first repeatable build missed setup by 0.114 ns on a net
that crossed a masking column unbuffered, and the ``clk`` spread rose to
0.692 ns. Nets that still cross a column after legalisation now get their
buffer. The ECO stage balances the clock tree again on extracted parasitics
in each round, clock gates included, and routes again only the nets that a
round changed, so the clock wires that the balance measured stay in place.
The RTL, constraints, floorplan, pins, outline, power grid and limits are
release 1.0's.

Release 1.0.1 is signed off at commit ``6d23884`` (runs final-1 and
final-2): setup +0.135 ns at slow, hold +0.082 ns at fast, and a ``clk``
spread of 0.356 ns at slow against release 1.0's 0.452 ns. Its record was
made by a clean run of ``b8e22ac`` (rep-5). For the chip, the outline, the
pins and the obstructions are release 1.0's, and the timing views moved as
the integration notes give in section Release 1.0.1.

Release 1.0
-----------

Release 1.0 is commit ``7383a0b``. Its flow, constraints, RTL and sign-off
record are those of ``974d732``. The release commit adds only documents and
run records, which no build step reads (run record Release 1.0).

It was signed off on route-9, ``make signoff`` from a clean clone of
``974d732``: every check of ``signoff run signoff/campbellite_chn.toml``,
which ended ``SIGNOFF PASS campbellite_chn: 30 passed``, and ``signoff run
--release`` on the same build, which ended the same way. ``make views``
built the GDS, the L-shaped LEF, both netlists, the SDC of each mode, and
SPEF and Liberty at the slow, typical and fast corners, and ``make
check-views`` passed. Our own scripts passed: clock spread, utilisation,
throughput, scan shift through all eight chains, and four-state after
reset. Route-9's figures were setup +0.141 ns, hold +0.035 ns, ``clk``
spread 0.452 ns and 38,143 placed cells.

Route-10, a clean clone of the first commit with these records, repeated
route-9's databases. Run release-1.1 rebuilt release 1.0 from a clean clone
and took the other tree-stage database, with setup +0.191 ns, hold +0.080
ns, spread 0.395 ns and 38,206 cells, and passed every check but
``record``. The findings F7 to F9 on route-9 are kept for a recovery
release (run record Release 1.0 findings F7, F8 and F9).

Sign-off's own notes leave unchecked the layer density in the DRC, glitch
power and the insides of the SRAMs, which are the kit's black boxes. The
release run left out the kit's extra DRC rules, which the normal run on the
same build ran and passed (run record Release 1.0).
