========
Releases
========

Release 1.1
===========

Release 1.1 is commit ``211ba24`` (local tag ``v1.1``). It adds the LLR sign field as a
functional ECO on the release 1.0.1 layout (record *LLR sign ECO*), and leaves the release's
RTL, testbench, vectors, flow and sign-off configuration as they were. Its build is closing
sign-off 7, one ``make signoff`` from a fresh clone of that commit with an empty build folder,
run through on 8 threads in 3 h 21 min (record *Closing sign-off*). The run rebuilt release
1.0.1, whose databases came out byte for byte equal to those of closing sign-off 6, signed it
off, put the ECO on its final database and signed that off. ``make signoff`` ended with exit
status 0:

.. code-block:: text

   SIGNOFF OPEN msdd_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN msdd_slice-llr_negate (not signed off): 28 passed; open: mutants, record; not applicable: antenna, rebuilt, levels, faults

At ``211ba24`` the ECO had no rows in ``runs/signoff.csv``, so its record check could not run
and stood open on a pending row of ``signoff/pending``. The second trial of the ECO, on the
same base with the same scripts and thread count, had already written the rows with
``signoff run --record``, and commit ``f0d7ad6`` added them and dropped the pending row. The
trial's final database and that of the release run are equal byte for byte, so the rows belong
to the release's layout.

``signoff run --release`` on the ECO's build, from a clone of ``6a734f6`` (``211ba24`` with the
record and its run records) and with its own output folder (``make eco_release``), ended with
exit status 1:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 251 s
   PASS  equiv        6 of 6 items passed, 312 s
   FAIL  mutants      1 of 2 items passed, 2112 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL msdd_slice-llr_negate (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

The frozen and equivalence checks pass, and every other check passes as in release 1.0.1. Only
the mutant bar fails, on the same eight survivors as in release 1.0.1, so release 1.1 is not
signed off either. No ``signoff run --release`` was made on the rebuilt release 1.0.1 in this
run, since its database equals that of closing sign-off 6, whose verdict stands above.

The ECO's hand-off views (``build/eco/views``) were built by the run and read back afterwards
with ``make views_check`` pointed at them: every view was read, and the Liberty's port timing
lies within 4.4 ps of the flat timing, as for release 1.0 (record *LLR sign ECO*).

Release 1.0.1
=============

Release 1.0.1 is commit ``7287c88`` (local tag ``v1.0.1``). Its build is closing sign-off 6,
one ``make signoff`` from a fresh clone of that commit with an empty build folder, run through
on 8 threads in 3 h 27 min on a shared machine (record *Closing sign-off*). It differs from
release 1.0 in the locked SRAM power of the limits (the specification's 1.5 mW per SRAM in
place of 0.0, which the power and IR checks refused), in the tests that stand in for the mutant
survivors, in the three-slice ring test and in the records. Its layout is that of release 1.0,
byte for byte.

``make signoff`` ended with exit status 0:

.. code-block:: text

   SIGNOFF OPEN msdd_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on the same build, from a clone of ``7287c88`` of its own and with its
own output folder, ended with exit status 1:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2622 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL msdd_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Only the mutant bar fails, on the eight survivors of release 1.0: seven output-equivalent ones
that the tool's proof leaves undecided, each caught by an own unit test, and one that needs
2^28 saturated LLRs. Release 1.0.1 is therefore not signed off either.

The record check passed with 19 figures. ``power_mw`` (83.0007 mW) had been written back into
``runs/signoff.csv`` before the run by ``signoff run --only lock,power --record`` on the build
of closing sign-off 5, which has the same layout, and the release run measured the same value.
No second ``--record`` run was made, since no figure moved.

The hand-off views of the build were not read back with ``make views_check``. Their LEF,
netlist and both Liberty files equal those of release 1.0 byte for byte, the SPEF differs only
in its ``*DATE`` line, and the GDS differs in 462 bytes, which were not traced.

Release 1.0
===========

Release 1.0 of the slice is commit ``5bfa7c9`` (local tag ``v1.0``). Its build is closing
sign-off 5, one ``make signoff`` from a fresh clone of that commit with an empty build folder,
run through on 8 threads in 2 h 52 min (record *Closing sign-off*). The commits after it add
records and documents only, and change no file that the flow, the testbench or the sign-off
configuration reads, except ``runs/signoff.csv`` and ``signoff/pending`` as described below.

Verdicts
--------

Both verdicts are given as the tool printed them. ``make signoff`` ran ``signoff run`` with the
open items of ``signoff/pending`` and ended with exit status 0:

.. code-block:: text

   SIGNOFF OPEN msdd_slice (not signed off): 25 passed; open: mutants, power, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on the same build, from a clone of ``5bfa7c9`` of its own and with
its own output folder, holds every open item against the release and ended with exit status 1:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2097 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)
   FAIL  record       17 of 18 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw
   SIGNOFF FAIL msdd_slice (not signed off): 25 passed; failed: mutants, power, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The power and IR checks stopped on the locked SRAM power of 0.0 mW, as in every run before, and
the mutant bar failed on the same eight survivors. Release 1.0 is therefore not signed off. It
is the best routed database of the slice, handed over with the open items of
``signoff/pending`` and the integration notes.

Record
------

``signoff run --record`` on the same build, from another clone of ``5bfa7c9``, wrote
``runs/signoff.csv`` anew. It left out ``power_mw``, which the power check cannot measure while
it refuses the SRAM power, so the old figure (82.96 mW, from the run *clean sign-off*, before
the SRAM power was locked at 0.0 mW) is gone and the ``record:measured`` row was taken out of
``signoff/pending``.

.. list-table:: Recorded figures
   :header-rows: 1

   * - Figure
     - Before
     - Closing sign-off 5
   * - ``cell_area_um2``
     - 9,823.7
     - 9,821.95
   * - ``setup_slack_ns``
     - 0.129384
     - 0.131863
   * - ``hold_slack_ns``
     - 0.005791
     - 0.006446
   * - ``wire_length_um``
     - 353,058
     - 355,724
   * - ``power_mw``
     - 82.9583
     - not measured

A full ``signoff run`` on the same build, from a clone that carries the new ``runs/signoff.csv``
and ``signoff/pending`` without the record row, then passed the record check (37 min, 4 jobs):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN msdd_slice (not signed off): 26 passed; open: mutants, power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off views
--------------

``make views`` built the views in closing sign-off 5, and ``make views_check`` read them back
(record *Hand-off views read back*). Every view was read and the 37 port figures of the SS
Liberty lie within 4.4 ps of the slice's own timing under the same constraints.

Not done
--------

The release was not built a second time from a clean checkout of a commit that carries these
records. Since the flow inputs did not change, such a run would repeat closing sign-off 5,
whose routed database equalled that of closing sign-off 4 byte for byte.
