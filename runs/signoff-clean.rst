.. ============================================================================
.. signoff-clean.rst   make signoff from a clean checkout
.. ============================================================================

==============================
Sign-off from a clean checkout
==============================

``make signoff THREADS=4`` was run on a fresh clone of commit 64b35cd with an
empty ``build/`` and an empty ``HOME``. It synthesized both levels, built the
slice to GDS with its views and the top to GDS against them, and ran the
sign-off command on the slice and then on the top.

The slice gave SIGNOFF PASS with 27 checks passed. The top's run had passed
every check that had finished, DRC included, except two: crossings, on a
configuration entry that named ``bist_en`` and was corrected in commit
b3809e4 (the rerun of that check passes, as the top's sign-off excerpt
shows), and the static drop, which is pending. The top's mutant and levels
checks and the own check scripts had not finished when the session ended,
so this clean run is incomplete. The lines of the two reports that had been
printed are given below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 15 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  lvs          7 of 7 items passed, 80 s
   PASS  macros       7 of 7 items passed, 106 s
   PASS  crossings    4 of 4 items passed, 127 s
   PASS  routing      6 of 6 items passed, 254 s
   PASS  parasitics   3 of 3 items passed, 403 s
   PASS  electrical   19 of 19 items passed, 403 s
   PASS  slack        54 of 54 items passed, 404 s
   PASS  corners      14 of 14 items passed, 404 s
   PASS  rtl          7 of 7 items passed, 520 s
   PASS  power        3 of 3 items passed, 752 s
   PASS  coverage     3 of 3 items passed, 772 s
   PASS  ir           2 of 2 items passed, 830 s
   PASS  bench        15 of 15 items passed, 830 s
   PASS  exceptions   3 of 3 items passed, 876 s
   PASS  constrained  26 of 26 items passed, 876 s
   PASS  clocks       15 of 15 items passed, 876 s
   PASS  sdc          29 of 29 items passed, 876 s
   PASS  drc          3 of 3 items passed, 939 s
   PASS  gatesim      24 of 24 items passed, 1007 s
   PASS  mutants      2 of 2 items passed, 1202 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS osd_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 15 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    6 of 6 items passed, 24 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 149 s
   FAIL  crossings    4 of 5 items passed, 301 s
   PASS  lvs          7 of 7 items passed, 341 s
   PASS  routing      6 of 6 items passed, 371 s
   PASS  rtl          6 of 6 items passed, 425 s
   PASS  parasitics   3 of 3 items passed, 427 s
   PASS  electrical   19 of 19 items passed, 428 s
   PASS  slack        54 of 54 items passed, 428 s
   PASS  corners      14 of 14 items passed, 428 s
   PASS  bench        15 of 15 items passed, 604 s
   PASS  power        3 of 3 items passed, 651 s
   PASS  coverage     3 of 3 items passed, 711 s
   PASS  macros       19 of 19 items passed, 712 s
   OPEN  ir           0 of 2 items passed, 741 s
   PASS  exceptions   3 of 3 items passed, 823 s
   PASS  clocks       15 of 15 items passed, 823 s
   PASS  constrained  26 of 26 items passed, 824 s
   PASS  sdc          29 of 29 items passed, 824 s
   PASS  gatesim      24 of 24 items passed, 927 s
   PASS  drc          3 of 3 items passed, 2530 s
