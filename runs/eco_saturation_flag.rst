Release 1.1: the SATURATED ECO
==============================

Release 1.1 adds STATUS bit 5, SATURATED, to the signed-off release 1.0
block. The change came after the chip had placed the block, so it is made
the way a placed block takes a late change: as a functional ECO on release
1.0's final database, with release 1.0's RTL, constraints, block scripts and
sign-off record left as they are. ``make`` still rebuilds release 1.0, and
``make ECO=saturation_flag finish`` builds release 1.1 on top of it.

The change
----------

The flag is set when any rounding stage of the write-back limits a result
that is written, and cleared by a write of 1 or by ``rst_n``. The
interface specification, section Saturation flag, gives the rules. In the
RTL patch (``eco/saturation_flag/rtl.patch``) each ``chn_round_sat`` gains a
``clipped`` output, the write-back ORs the eight stages under their own
write-back enables into a new register ``clipped``, and the register file
keeps the sticky ``saturated`` register beside ERROR and reads it in bit 5.
The review of the change (design review, rows S1 to S8) found that the first
patch counted a sum that rounds onto -32768 as a clip, where the model does
not, and the patch was fixed before the ECO ran.

The model, bench, case and four-state patches go with it. The model reports
the first channel sample that follows a clip, the new bench run
``saturation`` drives each of ``ya``, ``yc``, ``lo`` and ``hi`` into
clipping on purpose, and every STATUS check of the other runs expects bit 5
from the model. The three ``lmix`` runs are one run (``+test=lmix``) in
release 1.1, because sign-off allows twelve runs and ``saturation`` is the
thirteenth.

ECO plan
--------

No tool computes a functional patch, so the ECO copies logic from the
patched RTL's own synthesis:

#. ``make ECO=saturation_flag`` copies ``rtl/``, ``model/``, ``tb/`` and
   ``tests/`` under ``build/eco/saturation_flag/source``, applies the patches,
   and synthesises the patched RTL with release 1.0's script. Registers keep
   their names there, so this netlist is also the reference of ``equiv``.
#. ``scripts/eco_cones.py`` takes the fan-in cones of the two new registers
   from that netlist, down to registers and ports, leaving out ABC's buffers
   as the floorplan stage does: 396 cells.
#. ``eco/saturation_flag/eco.tcl`` opens release 1.0's ``6_final.odb`` and
   joins each cone's leaves to the registers of the same name. The read
   data bit 5 gets seven gates that OR ``acc_valid``, the address 0x0002 and
   ``saturated`` into the data input of ``core_rdata[5]``, because the old
   read mux has no named net to cut (``acc_valid`` is high exactly in the
   cycle in which ``core_rdata`` loads for a control register, and ``equiv``
   proves the result).
#. The new cells start at the mean place of the cells they connect to and
   are legalised with every other cell locked. Each new flop is a scan flop
   on the nearest ungated ``clk`` leaf with room under the fanout limit of
   8, and goes into a chain of its own ahead of the nearest ``clk`` flop.
#. Global route marks the nets of new cells, their old wires are removed,
   and the detailed router routes them beside the kept wires.
#. Each round writes its database and extracts it in a session of its own
   (``flow/lib/eco_extract.tcl``), since extraction drops the router's
   patches from every wire that it reads. Timing repair would resize or
   move base cells, so the ECO mends its own nets: a net over the fanout
   limit gets a buffer that takes the new loads and the base load with the
   most setup slack, a new cell that drives a slew or capacitance violation
   is sized up, and each endpoint of the new logic gets a delay cell while
   its hold slack at fast is under 0.1 ns.

The bounds of ``signoff/campbellite_chn_sat.toml`` were set from this plan
before the first run. Cells: 396 of the cones, two flops and their two
ties, seven read gates, and 25% on top for repair, so at most 510. Moved
cells: none. Rerouted nets: the cones' own nets, the 320 register outputs
that they read and the chain and clock nets come to about 750, and as many
again for neighbours that the router moves, so at most 1,500.

Runs
----

sat-1 inserted a delay cell at every new endpoint in every round and ended
at -1.196 ns of setup. The timer's path slack is in seconds, and the script
compared it with a margin in nanoseconds. It now converts with
``sta::time_sta_ui``.

sat-2 met timing, but sign-off failed two checks:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  routing      5 of 10 items passed
           fail rules/Min_Area/Metal2: 8197 in .../routing/violations.txt ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The cone reads ``rst_n`` through the reset bypass for scan, and the script
took the port's net, since the port also drives an antenna diode and so had
two loads. It now reads behind the port's own buffer, and stops if a port
has none. The database was written after the round's extraction, which had
dropped the patches of every wire, the base's as well. Each round's
extraction now runs in a session of its own on the written database.

sat-3, the working build, then passed every check of
``signoff/campbellite_chn_sat.toml``, and its ``--record`` run wrote the
figures to ``runs/signoff.csv``. sat-4 ran the ECO again after a change to
its violation parser and gave the same summary. Its ECO log:

.. code-block:: text

   cells of the copied cones: 400
   u_engine.u_writeback.clipped$_SDFF_PN0_: clock clknet_leaf_235_clk_regs, scan chain scan_out[0] ahead of u_engine.u_addr_gen.input_phase\[7\]\[0\]$_DFFE_PP_
   u_regfile.saturated$_SDFFE_PN0P_: clock clknet_6_44_0_clk_regs, scan chain scan_out[1] ahead of u_reg_port_core.acc_addr\[2\]$_DFFE_PP_
   total displacement       1988.4 u
   max displacement           17.9 u
   round 1: 39 cells added, 0 new cells sized up

and its summary (``reports/eco/eco_summary.txt``):

.. code-block:: text

   round    setup_wns   hold_wns   eco_hold     slew      cap   fanout    added
   1            0.135      0.032      0.150        0        0       39      407
   2            0.135      0.032      0.149        0        0        0      446
   cells added: 446
   base cells moved: 0
   base cells resized: 0
   base cells removed: 0
   nets routed again: 785
   router DRC violations: 0

Round 1 found 39 register outputs over the fanout limit of 8, each a base
net with 8 loads that the cones had given one or two more. Its buffers
brought every limit back and left setup where it was. The detailed router
ended each pass with 0 violations (1,202 after its first iteration on the
first pass).

Before and after
----------------

Run release-1.1 built release 1.0 and the ECO from a clean clone. Both
columns are its sign-off figures, release 1.0 as its clean checkout built it
and release 1.1 on top of it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack at slow (ns)
     - +0.191
     - +0.189
   * - Hold slack at fast (ns)
     - +0.080
     - +0.078
   * - Placed cells
     - 38,206
     - 38,652
   * - Cell area (um2)
     - 596,112
     - 599,841
   * - Registers
     - 4,157
     - 4,159
   * - Wire (m)
     - 1.870
     - 1.889
   * - Timed endpoints
     - 17,927
     - 17,936
   * - Endpoints under exceptions
     - 1,894
     - 1,900
   * - clk spread at slow, typical, fast (ns)
     - 0.395, 0.283, 0.213
     - 0.393, 0.282, 0.213
   * - Utilisation, final
     - 61.0%
     - 61.4%
   * - Power on the workload, typical (mW)
     - 40.1
     - 40.2
   * - Worst IR drop (mV)
     - 1.62
     - 1.62
   * - Scan chains (clk, clk, then five clk, cfg_clk)
     - 581 each, 90
     - 582, 582, 581, 90
   * - Router and DRC violations
     - 0
     - 0

The ECO's own figures in that run were those of sat-3 on its own base:
446 cells added, none of the base moved, removed or resized, 785 nets
routed again by the script and 1,045 counted by sign-off's ``frozen``
check, which also counts the neighbours that the detailed router moved.
The setup and hold slacks moved by 2 ps, on the same worst paths as
release 1.0 (``m_axis_tready`` to ``u_stream_out.out_free[2]`` and
``u_engine.u_addr_gen.mask_addr[3]`` to ``u_engine.u_preadd.mask_operand[17]``).

Clean checkout
--------------

Run release-1.1 is ``make signoff`` in a clean clone of ``2417e90``, with
``build`` a link to an empty folder and 8 threads. Before its ECO items
started, the clone was brought to ``4566983``, which adds the ECO's
sign-off record and gives the ECO script one parser for its violation
counts. The base items ran on files that the two commits share. It took 100
minutes and ended:

.. code-block:: text

   signoff verdict: SIGNOFF FAIL campbellite_chn (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   signoff verdict: SIGNOFF FAIL campbellite_chn_sat (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   make signoff: 16 passed, 0 open, 2 failed

with these lines from ``record``:

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 1894, recorded as 1882 (within 0.02)
   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 1900, recorded as 1888 (within 0.02)

The tree stage of this run took the other of the two databases that
``optimize_mirroring`` gives from the same input (``HPWL after 1574398.5 u``,
where route-9 and sat-3's base had 1574398.7), as a second clean clone
started beside it did too. The layout differs from route-9's from there on,
so 12 more endpoints lie under timing exceptions. Every other figure of
both records is within its bound, and every other check passed. Release
1.0's record is left as it is, and the two ``record`` items are listed in
``signoff/pending``. With the list in place, ``signoff
run`` again on the same build ended:

.. code-block:: text

   SIGNOFF OPEN campbellite_chn (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN campbellite_chn_sat (not signed off): 30 passed; open: record; not applicable: rebuilt, levels, faults

So release 1.1 is not signed off, by that one item in each configuration.
Excerpts of the run are in ``runs/excerpts/release_1_1/``: the worst paths
of the ECO's sign-off (written by ``scripts/report_excerpts.py``) and the
ECO's summary (``reports/eco/eco_summary.txt``).

The ECO ran on that other database as it ran on route-9's: the same 446
cells, 39 fanout buffers, two rounds and no base cell moved. It finds
everything by name, so it does not depend on the tree stage's outcome.


What failed or was not checked
------------------------------

- The new logic's setup paths have several nanoseconds of slack, but the
  ECO does not report them apart from the whole block's worst path.
- The cones add a load to 320 accumulator and write-back register outputs.
  Repair of those nets is limited to the fanout buffers, and sign-off's
  slew, capacitance and timing checks are what hold them.
- The collision trials of the ``saturation`` run rely on a STATUS read and
  write raised on the same ``cfg_clk`` edge being performed in the same
  ``clk`` cycle, which holds for this design and its clock periods. Clip
  trials are at level one; clips at levels two and three are reached only
  by the ``saturate`` and ``roundup`` cases. Both gaps are closed by the
  trials below.
- The ECO script repeats a few lines of release 1.0's ECO and finish
  scripts (the violation count and the writing of the results), which stay
  as they are because release 1.0 is frozen.

Trials added after run release-1.1
----------------------------------

Two generated cases drive clips at the other levels, each placed and
checked against the model: ``saturation_level2`` routes the input to
splitter 2, whose ``lo`` and ``hi`` are bank writes, and
``saturation_level3`` to splitter 6, whose ``lo`` and ``hi`` go to the
output FIFO. Each has lone clips of ``ya``, ``yc``, ``lo`` and ``hi``,
clips by rounding up, sums that round onto -32768 and must not set the
flag, and a last clip that only the drain after STOP writes. The bench
reads SATURATED as 0 before STOP and 0x20 after the drain, with every
channel sample matching the model. A collision search now runs on the FIFO
path too. For each read and write pair, the bench checks at the ports that
both requests reach ``clk`` in the same cycles and that each step of delay
moves them by one cycle, and prints the relation, for example:

.. code-block:: text

   hi of I at level 3, delay 36: reg_req rises 3.32 ns into clk cycle 132
   after the edge that takes the frame's last sample, cfg_clk rises in
   cycles 133 136 139 141, so the access is performed in cycle t+1: read 0,
   after the write 1

The bench cannot look inside the design, because sign-off's mutant and
gate-level runs simulate a flattened netlist. The names ``t+k`` therefore
rest on the specification's read rule, and the interface specification now
states that a read and a write raised alike are performed in the same
cycle. A read-only probe in a scratch copy, not committed, confirmed the
printed cycle for all 20 pairs.

Each new check was seen to fail once, in a scratch simulation against a
changed copy of the RTL or bench: FIFO-path clips not counted, level-two
bank writes not counted, SATURATED not set while draining, the clear
winning over a clip, rounding onto -32768 counted, round-up clips or
``ya`` clips not counted, the write raised one ``cfg_clk`` later than the
read, and two ``clk`` cycles for each delay step. The bench of run
release-1.1 passes the first three. With the new trials the saturation run
takes 1.7 s, coverage stays at 100% of lines and 99.7% of branches, and
mutants at 29 of 30 and 20 of 20.

The survivor is again mutant 22, ``out_push`` stuck at 1 in the enable
``out_push && write_ptr == 17`` of ``u_stream_out.g_word[17].u_gate``. It
is equivalent, so no test can kill it. Level-three pushes come in
back-to-back pairs, since the high strobe is the next tap of the same
shift register as the low strobe and ``band_splitter`` cannot change
between them (masking jobs start at least 11 cycles apart). Every pair
starts at an even ``write_ptr``, which ``rst_n`` and START leave at 0 or
between pairs, so ``write_ptr`` is odd only in the cycle of a high push, and
``write_ptr == 17`` implies ``out_push``. A read-only probe over all eleven
runs found no cycle at an odd ``write_ptr`` without a push. Sign-off's
prover left the mutant undecided. Still open: level two is driven only
through splitter 2 and level three through splitter 6, there is no
collision search at level two, and no run fills the output FIFO.

Trials at every splitter and with the output held
-------------------------------------------------

Four more generated cases run in the ``saturation`` run, so the bench still
has eleven runs. ``saturation_splitter1`` clips at level two through
splitter 1, and ``saturation_splitter3`` to ``saturation_splitter5`` at level
three through splitters 3, 4 and 5. Each has a lone clip of ``ya``, ``yc``,
``lo`` and ``hi`` in I and in Q, and a last clip that only the drain after
STOP writes, all placed and checked against the model as in the two older
level cases. The trial word now carries the splitter in bits 26:24, and the
engine frame moved to bits 23:8.

Every route to these splitters passes a low band, which the zero taps that
feed splitters 2 and 6 cannot do. A splitter that passes its low band
therefore gets ``mc[6]`` = 32767 besides the zero taps, so ``lo`` is its
delayed input times 32767/32768 and ``hi`` stays within one step of zero.
A sample above 16384 in magnitude loses one step on each low band, so the generator places the value that arrives
as the pattern's value, and -32768 can no longer arrive. The lone ``ya``
pattern then takes its sum from -32766 and -2 instead of a single -32768.

``saturation_level2`` gained 18 lone clips of ``lo`` of I at splitter 2, a
bank write, and the bench searches them for the collision as it does at
level one and on the FIFO path. It prints, for example:

.. code-block:: text

   lo of I at level 2 through splitter 2, delay 80: reg_req rises 3.34 ns into
   clk cycle 88 after the edge that takes the frame's last sample, cfg_clk rises
   in cycles 89 92 95 97, so the access is performed in cycle t+1: read 0, after
   the write 1

``saturation_level3`` gained a held pair. Its clip of ``hi`` of I in engine
frame F is pushed into the output FIFO as channel 7, the last of the 32
samples that fill it while ``m_axis_tready`` is held low from frame F - 3
on. Frame F + 1, with a clip of ``hi`` of Q, must wait for room. The bench
checks that the input stops at exactly 4(F + 3) samples, FRAME reads F + 1,
no sample leaves, STATUS reads 0x21 with the clipped sample still in the
FIFO and 0x01 after a write of 1, and then, with the output running again,
that 48 channel samples leave in order and match the model and STATUS reads
0x21 once frame F + 1 has run. The interface specification now gives this
stop point as an example (section Streams) and states that a clip counts
when it is written into the output FIFO (section Saturation flag). The run
prints:

.. code-block:: text

   hi of I at level 3 through splitter 6 with the output held: 1016 input
   samples taken and 1968 channel samples out with the output held

Each new check was seen to fail once, against a scratch copy of the patched
RTL or bench that was built and run outside sign-off and not kept:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Failed checks
   * - ``lo`` and ``hi`` clips counted only for splitters 0, 2 and 6 (RTL)
     - All 32 lone ``lo`` and ``hi`` trials and the 4 drain clips at
       splitters 1, 3, 4 and 5. The bench without these trials passed all
       eleven runs.
   * - ``ya`` and ``yc`` clips not counted (RTL), with the bench printing
       every failure
     - All 16 lone ``ya`` and ``yc`` trials at splitters 1, 3, 4 and 5,
       among others
   * - A write of 1 wins over a clip in the same cycle (RTL)
     - The level-two search: SATURATED reads 0 after a write of 1 at delay
       80, where a read gives 0
   * - The write raised one ``cfg_clk`` cycle later than the read (bench)
     - The level-two search: the read and the write meet ``clk`` in
       different cycles
   * - Two ``clk`` cycles for each step of delay (bench)
     - The level-two search: delay 39 puts ``reg_req`` in cycle 90, 92
       after delay 38
   * - Frame start needs room for 1 channel sample instead of 8 (RTL)
     - Held pair: 1020 input samples, FRAME 255, samples lost, STATUS 0x01
       after frame F + 1
   * - A clip not counted while the output FIFO has 8 places or fewer free
       (RTL)
     - Held pair: STATUS 0x01 with the clip in the full FIFO. The bench
       without these trials passed all eleven runs.
   * - ``hi`` clips of Q not counted (RTL)
     - Held pair: STATUS 0x01 after frame F + 1 ran
   * - No write of 1 while frame F + 1 waits (bench)
     - Held pair: STATUS 0x21 after the write of 1
   * - ``m_axis_tready`` not held low (bench)
     - Held pair: input count, samples leaving, FRAME, sample count after
       the stall and the last STATUS

With these trials the ``saturation`` run simulates 326,654 ``clk`` cycles
instead of 204,648, and sign-off's RTL runs took 2.97 s in all against
2.13 s before. Coverage stays at 100% of lines and 99.7% of branches, and
mutants at 29 of 30 and 20 of 20, with mutant 22 again the survivor. Its
argument above still holds, since the held pair only makes whole frames
wait, and pushes still come in pairs that start at an even ``write_ptr``.

The routes shrink large samples, so the lone ``ya`` trials at the new
splitters start from other sums than at splitters 2 and 6. Clips by
rounding up and sums that round onto -32768 are still driven only through
splitters 2 and 6 at levels two and three. The held pair is the only trial
with the output held, at splitter 6. Runs ``stop_start`` and
``backpressure`` also fill the output FIFO, but without a clip, and no
trial writes a clip in the first two frames after START while the FIFO
holds a previous run's samples.

Release 1.1 on release 1.0.1
----------------------------

The ECO ran unchanged on release 1.0.1's final database in rep-5 and in
the release runs final-1 and final-2, with the trials above in its bench.
Its summary in final-1:

.. code-block:: text

   round    setup_wns   hold_wns   eco_hold     slew      cap   fanout    added
   1            0.128      0.082      0.193        0        0       39      408
   2            0.130      0.082      0.193        0        0        0      447
   cells added: 447
   base cells moved: 0
   base cells resized: 0
   base cells removed: 0
   nets routed again: 785
   router DRC violations: 0
   antenna violations: 0

The script's own counts are 447 cells and 785 nets. Sign-off's ``frozen``
check counted 446 cells added, none moved, removed or resized, and 1,054
nets routed again, within the bounds of 510 and 1,500. Both release runs ended
``SIGNOFF PASS campbellite_chn_sat: 31 passed`` with setup +0.129 ns and
hold +0.082 ns, and wrote the same final database (run
record Release 1.0.1: a repeatable base).

Why the script and sign-off count differently
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We compared final-1's base and ECO databases, written out as DEF, instance
by instance and net by net. The script counts every instance that is not
in the base by name, fill cells aside, and every net with a pin on such an
instance, which are the nets whose wires it destroys before the incremental
route. Sign-off compares the final layout with the base's, so it also sees
the nets that the router moved while it fitted the new wires in.

Of the 447 cells, 400 come from the copied cones (two scan flops, two tie
cells and 396 gates), 7 are the read-data gates, 39 are round 1's fanout
buffers and one is an antenna diode (``ANTENNA_136``) that the router's
antenna repair put in during the first route. Sign-off's 446 equals the
number of new cells that drive a new net, so we take it that sign-off
leaves the diode out. That last step is inferred and not read from the
tool. Fill cells differ widely between the two databases and neither count
includes them.

The nets add up exactly:

=====================================================  ======  ========
Class                                                  Script  Sign-off
=====================================================  ======  ========
New nets, driven by new cells                          446     446
Base nets with a pin on a new cell, rewired            339     339
Base net that the router joined to the antenna diode   0       1
Base nets whose wires the router moved                 0       268
Total                                                  785     1,054
=====================================================  ======  ========

Of the 268 moved nets, 248 changed within 2 um of the ECO's new wires and
19 within 20 um. One, ``delaynet_3_clk``, changed 147 um away from any new
wire, where only a Via1 of its pin access moved by about 3 um, and we have
no explanation for it. Seven further base nets are written in a different
order with the same shapes, and neither count includes them.
