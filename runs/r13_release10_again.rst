..
   ----------------------------------------------------------------------------
   r13_release10_again.rst  Release 1.0 signed off again at the 1.1 commit
   ----------------------------------------------------------------------------

==============================================
R13 Release 1.0 signed off at the 1.1 commit
==============================================

1 Run
=====

Release 1.1 changed one file that the release 1.0 build reads, the
Makefile, which now includes ``eco/gain.mk`` and runs the gain variant's
function in CI. Its ``signoff`` recipe is unchanged. The RTL,
constraints, flow scripts and sign-off configuration are as at commit
43f8b32, apart from the picture script, which the sign-off build does not
run (``git diff --stat 43f8b32 61762a0``). To show that release 1.0 still builds and signs off, ``make
signoff JOBS=4`` ran in a fresh clone of commit 61762a0 with an empty
HOME. Its build folder held a copy of the release database that the
clean clone of R12 had rebuilt from commit dbb28c2 (``6_final.odb`` MD5
``8d878133...``, equal to R08's), with the stage digests rewritten for
the new clone's path. No flow stage ran again. The ECO stage measured the
database once more and found nothing to repair, and the project's checks,
the whole ``signoff`` run and the views followed.

2 Result
========

::

    SIGNOFF PASS ros: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check passed against the committed ``runs/signoff.csv`` of
R08, so the main figures lie within 2% of the release run (they are
equal: setup +0.311 ns, hold +0.050 ns, DRC 0). The project's checks
passed: off-list in all 11 files, layers, scan flush of the eight
chains, both four-state runs and the butterfly latency.
The views were written and read back (``views_compare: PASS``). The
read-back script changed afterwards, in commit 1193cda, so ``make
views-check views-check-selftest`` ran again in the same clone at that
commit and passed, with the self-test failing on the doctored SDC and the
missing report as it should. The whole run took 62.7 minutes at 4 threads.
