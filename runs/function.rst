Bench, coverage, mutants and gate-level runs
============================================

The self-checking testbench has twelve runs and compares every channel
sample with the model's vectors. Its first full run on the RTL passed ten of
them. ``reset_clk`` and ``reset_cfg`` failed, for example:

.. code-block:: text

   fail run/test=reset_clk: CHECK FAIL ... SWITCH_FRAME written with rst_n 3.0 cycles after reg_req reads 0x00000000
   fail run/test=reset_cfg: CHECK FAIL ... reg_ack rose with no access open

The first is a reset that lands while the acknowledge crosses to
``cfg_clk``. The access has been performed and is acknowledged, and the
reset then clears it. No design can tell the host otherwise, so the
interface now states that outcome. The second is a request held through
``cfg_rst_n``, which the register port took as a new access although the
specification said it would not. Refusing it needs the port to tell a held
request from one raised in the first cycle after the reset, which it cannot
see, so the specification now takes such a request as a new access (a
second START is refused anyway). The register port's two "request seen low"
flags were changed to match, the clk side's now cleared by its reset, so a
request found high after ``rst_n`` before it is seen low is a replay.

Two mutants survived the first mutant run and got better tests rather than
design changes: a TREE write enable stuck at 1 (now caught by a TREE check in
``collisions``), and the output-room test of the frame scheduler (now caught
in ``stop_start``, after the interface settled that the first two frames
after START need no room). A third draw (``--seed 3``) showed that no case
reached a rounding input of 32767.5, so case ``roundup`` now drives ties and
near-ties through every rounding unit at every level.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench runs passing
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - first run (``d7be439``)
     - 10 of 12
     - not run
     - not run
     - not run
     - not run
   * - after the reset outcomes (``a605135``)
     - 12 of 12
     - 29 of 30
     - 19 of 20
     - 100%
     - 99.66%
   * - with ``roundup`` and the room check (``d4e2c1f``)
     - 12 of 12
     - 29 of 30
     - 20 of 20
     - 100%
     - 99.66%

The one official survivor is an enable of output FIFO word 17's clock gate
stuck at 1, which loads that word while the write pointer rests on it. That
word is then free, so no output can show it, and the sign-off proof did not
finish within its time. In the ``--seed 3`` draw the restart of the masking
ring position at START survives for the same kind of reason: START clears
every masking line, so the ring's starting position is not visible. The one
uncovered branch is the ``scan_mode`` bypass of ``chn_reset_sync``, which
has no functional behaviour to test.

``signoff run --only gatesim`` on the synthesised netlist (``1_synth.v``
of ``dcdbc96``) passed all twelve runs from three random starts and from all
ones. Its half on the final netlist could not run, since there is no routed
database yet, so the check as a whole reports an error.
