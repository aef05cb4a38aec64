Release 1.1: one whole make signoff with the release bars
==========================================================

This run took commit 7e3076d from a fresh clone with build/ a link to an
empty folder through::

    make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=7 RUN=011 \
        SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release

on 2026-12-25, from 06:37 to 09:55 (198 minutes of wall time). One make call rebuilt release 1.0's
level, made release 1.1 as an ECO on 1.0's final database, wrote both
hand-offs, ran the own checks of both, and then the two sign-off runs side
by side with the release bars, 1.1's starting 45 minutes after 1.0's. Both
sign-offs held their figures to the committed runs/signoff.csv (1.0's from
run 008, 1.1's recorded by run 010), so neither recorded anything and the
file is unchanged. The machine had 15 cores and 47 GB of memory; a 16 GB
swap file was added before the run, and a second one at 07:52, when the two
sign-offs' peaks had put 8 GB into swap. No process was ended for memory.

Build
-----

Synthesis, the flow to GDS, the ECO stage (``make eco1``), fill, views and
both hand-offs ran from 06:37 to 06:59 with nothing from an earlier build.
Both final DEFs have run 010's SHA-256 (1.0 ``e515e5e1a5d8...``, 1.1
``7796d2f48fc0...``), and every view of both hand-offs has the SHA-256 of
its manifest: 1.0's that of runs/009-handoff-manifest.txt, 1.1's that of
runs/010-handoff-manifest-1.1.txt; the two manifests differ from those files
only in their run and commit lines. So this run's figures are run 010's
layout's, and run 010's record (runs/010-release-1.1-eco.rst) holds the
change, the cells and nets it touched and the before-and-after tables,
which this run leaves as they are.

Own checks
----------

Every own check of both releases passed, each held to signoff/pending (which
is empty) by scripts/flow_gate.py. Release 1.0: floorplan, cell_mix,
scan_chains, clock_tree, scan_shift, bist_netlist, xcheck, sims_faults,
review_faults, equivalence, check_faults, check_picture, view_faults.
Release 1.1, on the ECO's final database, netlist and chain order:
eco1_floorplan, eco1_cell_mix, eco1_scan_chains, eco1_clock_tree,
eco1_scan_shift (all 16 chains), eco1_bist_netlist (every macro through the
TAP, IDCODE 32'h2C5C_0001), eco1_xcheck, eco1_sims_faults,
eco1_check_handoff, eco1_compare (exactly the 11 expected points),
eco1_compare_faults, eco1_equivalence, eco1_equivalence_final,
eco1_lef_pins (1,142 pins equal to 1.0's), eco1_picture. The FAIL lines in
the log are those of the checks' planted bad inputs, each of which had to
fail.

Sign-off
--------

Release 1.0's sign-off, ``signoff run signoff/ccv.toml -j 7 --release``,
ran from 06:59 to 09:06 and ended in ``SIGNOFF PASS`` at ``ccv`` with the
release bars on: 30 checks passed, four not applicable (frozen, antenna,
rebuilt, levels), ``record`` 19 of 19 against run 008's figures, faults 8 of
8. Setup +29.0 ps at SS and hold +5.0 ps at FF in every mode, drop 2.10% VDD
and 2.34% VSS, as in runs 008 and 010. Excerpt:
runs/011-signoff-excerpt-1.0.txt.

Release 1.1's sign-off, ``signoff run signoff/ccv_eco1.toml -j 7
--release``, ran from 07:44 to 09:55 and ended in ``SIGNOFF PASS`` at
``ccv_eco1`` with the release bars on: 31 checks passed, three not
applicable (antenna, rebuilt, levels). The summary lines as printed, in
part::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 330 s
    PASS  slack        84 of 84 items passed, 1265 s
    PASS  routing      5 of 5 items passed, 1846 s
    PASS  mutants      2 of 2 items passed, 2041 s
    PASS  clocks       32 of 32 items passed, 7468 s
    PASS  sdc          39 of 39 items passed, 7470 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 343 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ccv_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check found 0 changes in each of ports, placement, pins, pin
order and outline; the goals read 20 cells added (at most 31) and 52 nets
rerouted (at most 80). The faults check, with each fault's ``needs`` on the
patched tree's review_cases.exp, caught all eight planted review-rule faults
(run 010's whole run caught 3 of 8 without it). ``record`` held every one of
the 19 figures to the values that run 010 had recorded for ``ccv_eco1``, each
equal: setup +29.0 ps, hold +5.0 ps, power 94.012 mW, wire length 769,564
um, 5,208 excepted endpoints. Excerpt: runs/011-signoff-excerpt-1.1.txt,
whose figures and worst paths are run 010's table's
(runs/010-release-1.1-eco.rst).

The two runs overlapped for 82 minutes. Where 1.0's timing audit met 1.1's
parallel checks, memory use reached 46 GB with 8 GB in swap; the 45-minute
stagger had not kept the peaks apart, since 1.0's mutants check ran for 37
minutes. Both ended well inside six hours: the whole ``make signoff``
took 198 minutes.

Release 1.1 is signed off by this run. Its hand-off manifest from this run
is runs/011-handoff-manifest-1.1.txt; every view's SHA-256 equals run 010's.
The tree of commit 7e3076d is tagged ``v1.1``.

Drop with the bump array moved, on 1.1's layout
-----------------------------------------------

The commands of ``make ir-offsets`` for 1.1's configuration (the
sign-off's own drop check, ``signoff run --only ir -j 4``, on copies of
signoff/ccv_eco1.toml that differ only in the feed points written by
scripts/bump_variant.py) ran while the build went on, on the development
build of the same commit, whose ECO DEF is byte for byte this run's:

.. list-table::
   :header-rows: 1

   * - array position
     - VDD drop
     - VSS drop
   * - centred (the sign-off run)
     - 2.10%
     - 2.34%
   * - moved 25 um in x
     - 2.20%
     - 1.84%
   * - moved 25 um in y
     - 1.67%
     - 2.10%
   * - moved 25 um in x and y
     - 1.77%
     - 2.09%

Every position passes 2.4% and equals 1.0's figures of run 008 to two
decimals.

Not run or unchecked
--------------------

- The Murphi slot-protocol models, whose files the ECO does not touch.
- The DRC of sign-off judges sampled windows (72 of 357), as in every run;
  no other draw was run on 1.1's layout.
- The weaknesses listed in the README stand: among them the ECO's hold
  buffer, not counted by the cell-mix check of commit 7e3076d (counted from
  commit 7b2f4bc on), and the second mutant draw.
