Release 1.1
===========

What was run
------------

``signoff run signoff/hopt_chip_eco1.toml --release --out <own folder>`` in the repository at commit 840e3fc, on
the layout that ``make eco1`` at commit ea06f4d had built and ``make eco1-signoff`` had signed off
(runs/eco1.rst), started 2026-12-23 01:56 UTC on processors 0 to 12. The release bars allow nothing open, and
its ``record`` check compares the run's main figures with the rows of ``hopt_chip_eco1`` in runs/signoff.csv,
which the signed-off run wrote. It took 37 min 33 s.

Result
------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 385 s
   PASS  drc          3 of 3 items passed, 1695 s
   PASS  lvs          27 of 27 items passed, 2235 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hopt_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults

Every check of the signed-off run passed again, the ECO's goals among them, and ``record`` found each of its 16
figures within 2% of runs/signoff.csv. The report names the files by their SHA-256: the start database
``build/backend/6_final.odb`` ee4497320bce (release 1.0's), the ECO's ``6_final.odb`` 0d3eff66346f and
``6_final.gds`` 9fa868763362.

Release 1.1 is the layout of commit ea06f4d. What stays on ``signoff/pending`` are the project's own items of
the bench (the three surviving mutants, and for release 1.1 the unchecked hold of the new rule through LOP and a
mutant draw without a mutant in the new term), which are no sign-off check.

One ``make signoff`` from a clean checkout of commit 98ddb8e later rebuilt release 1.1's final database bit for
bit from an empty build folder, with release 1.0's before it, and signed off both levels again
(runs/clean_signoff_levels.rst).
