Release 1.0
===========

What was run
------------

``signoff run signoff/hopt_chip.toml --release --out <own folder>`` in the repository at commit cd5338a, on
the layout that ``make signoff`` at commit 4c0a60e had built and signed off (runs/seventh_pass.rst), started
2026-12-22 16:52 UTC on processors 0 to 12 beside other jobs. The release bars allow nothing open, and its
``record`` check compares the run's main figures with runs/signoff.csv, which the signed-off run wrote.

Result
------

.. code-block:: text

   PASS  lvs          27 of 27 items passed, 2738 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hopt_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the signed-off run passed again, and ``record`` found each of its 16 figures within 2% of
runs/signoff.csv. The report names the stream and the database by their SHA-256: ``6_final.gds`` c33918fc39af,
``6_final.odb`` ee4497320bce.

Release 1.0 is the layout of commit 4c0a60e; the commits after it change only records, documents and the
supply maps' titles. Nothing stays on ``signoff/pending`` but the three surviving mutants of the bench, which
are the project's own items and no sign-off check.
