========
Releases
========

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
