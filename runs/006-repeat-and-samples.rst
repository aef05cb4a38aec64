Repeat of the sign-off, more DRC windows and the review faults
==============================================================

These runs used the build of run 005 (commit 5b6adaa, frozen RTL c0e8afe,
flow inputs of 1550f41) unchanged.

Repeat of the whole sign-off
----------------------------

``signoff run signoff/ccv.toml -j 8 --out build/signoff/ccv-repeat`` at
commit cad97bb, whose configuration and build are those of run 005 and which
carries the runs/signoff.csv that run 005 wrote. Without ``--record`` the
``record`` check compares the run's main figures with that file.

It ended like run 005, ``SIGNOFF OPEN``, now with 28 checks passed: every
check that passed in run 005 passed again, ``goals`` is open on the same
strip figure, and ``record`` passed (``19 of 19 items passed``): the run's
main figures lie within 2% of runs/signoff.csv. The run took 9,339 s, most
of it in the per-port timing audit.

DRC on other windows
--------------------

The deck of the sign-off runs on a sample of 72 of the die's 357 windows.
Three more draws on the same GDS, ``signoff run signoff/ccv.toml --only drc
--seed N -j 4``:

.. list-table::
   :header-rows: 1

   * - seed
     - result
     - markers in the 16 unjudged rules
   * - 1 (run 005)
     - pass
     - 77,583
   * - 2
     - pass
     - 80,264
   * - 3
     - pass
     - 82,139
   * - 4
     - pass
     - 88,154

How far the draws overlap was not counted, so these four runs judged at most
288 of the 357 windows.

Review faults in the sign-off
-----------------------------

The eight bad copies of the RTL for review rules R15 to R20 are listed as
``[[fault]]`` entries from commit d13dea3 on. ``signoff run
signoff/ccv.toml --only faults -j 4`` on a clean checkout of f616ffa with
the configuration and fault script of d13dea3 copied in, and a build of
that checkout (CI's): ``PASS faults 8 of 8 items passed, 396 s``.
Each planted fault failed the bench run that covers its rule. No whole run
with the entries has been made yet.
