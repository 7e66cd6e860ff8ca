Release 1.0
===========

Release 1.0 is the commit that carries this record. Its RTL, constraints,
flow and sign-off record (``runs/signoff.csv``) are those of commit
``974d732``. Since then only documents, run records and pictures have
changed, which no build step reads: ``README.md``, ``doc/plan.rst``,
``doc/design_review.rst``, ``doc/integration.rst``, ``doc/images/routed.png``, ``doc/images/placed.png``,
``runs/closure.rst``, ``runs/release.rst``, ``runs/runs.csv``,
``runs/excerpts/`` and ``runs/images/congestion_route9.png``.

Clean checkout: route-9
-----------------------

In a clean clone of ``974d732``, with ``build`` a link to an empty folder
under ``/var/cache`` and 8 threads (the default):

.. code-block:: text

   make signoff

It ran the flow from synthesis to GDS (50 minutes), ``make views``,
``make check-views``, ``signoff run signoff/campbellite_chn.toml`` and our
own scripts, 4,105 s in all, and ended:

.. code-block:: text

   signoff verdict: SIGNOFF PASS campbellite_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: 9 passed, 0 open, 0 failed

The item lines are in the run record Closure of the column floorplan,
section Clean checkout.

``make views`` (the ``views`` item) wrote, in
``build/flow/campbellite_chn/views/``: the GDS with the kit's cells and the
SRAMs merged, the L-shaped LEF, the netlist for timing and simulation and
the one with physical cells for LVS (``campbellite_chn.v``,
``campbellite_chn.pg.v``), the SDC of each mode, and SPEF and Liberty at the
slow, typical and fast corners, each Liberty view in its own session on its
own corner's SPEF. ``make check-views`` passed: each Liberty view lies
within 4.1 ps of the flat block's own timing over 680 figures a corner,
and the LEF and GDS agree with the block's settings.

Clean checkout of the release documents: route-10
-------------------------------------------------

``make signoff`` ran again the same way in a clean clone of ``518a724``,
the first commit with these records, whose build inputs are those of
``974d732``. It took 3,576 s and ended:

.. code-block:: text

   signoff verdict: SIGNOFF PASS campbellite_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: 9 passed, 0 open, 0 failed

Its tree stage took the same database as route-9. Its databases from
global route on differ from route-9's in 96 bytes, at the same sizes, and
its global route log, ECO rounds and all 98 sign-off figures are route-9's,
apart from the time of one RTL simulation. Later commits change documents
only.

Release bars
------------

On the same build, with its own output folder:

.. code-block:: text

   signoff run signoff/campbellite_chn.toml --release -j 8 --out build/signoff_release/campbellite_chn

It took 323 s and ended:

.. code-block:: text

   SIGNOFF PASS campbellite_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed that the normal run passes, ``record`` among them (21
of 21 against ``runs/signoff.csv``). Its notes say what it left out or
estimated; among them:

- ``drc``: the kit's extra rules were not run, as this is a release of over
  10,000 cells; the normal run of ``make signoff`` on the same build ran
  them and passed (833 s). Density was checked in neither run.
- ``ir``: static, with ideal supplies at the 22 TopMetal1 pin shapes of
  each rail.
- ``power``: activity from a run without cell delays, so glitch power is
  left out.
- ``equiv`` and ``rtl``: compared only with ``scan_en`` and ``scan_mode``
  at 0; the scan outputs are not compared (our scan shift simulation
  covers the chains).
- ``lvs`` and ``drc``: the SRAMs are the kit's black boxes.
- ``mutants``: survivor 22, ``out_push`` stuck at 1 in the clock-gate
  enable of ``u_stream_out.g_word[17]`` (``rtl/chn_stream_out.sv``, line
  70), the one known survivor, which the mutant bar allows.
- ``size``: the design has 26,379 of the 64,000 cells planned.
- ``crossings``: ``rst_n`` is listed with a reason and not verified by the
  tool, and Gray coding, pulse widths and the data's stability are left to
  the bench.
- ``constrained``: ``cfg_rst_n`` and ``rst_n`` are timed by
  ``set_max_delay`` alone, with no port budget.
