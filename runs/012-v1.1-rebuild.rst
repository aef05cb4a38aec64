Run 012: releases 1.0 and 1.1 rebuilt from tag v1.1
===================================================

Releases 1.0 and 1.1 are no longer built from main, which holds release 1.2.
This run shows that a clean checkout of tag ``v1.1`` (commit 7e3076d) still
gives both releases' hand-offs byte for byte. The checkout had build/ as a
link to an empty folder and ran::

    make handoff eco-handoff SYNTH_THREADS=8 PNR_THREADS=8 RUN=012

on 2026-12-25 from 11:20 to 11:40 (20.5 minutes of wall time). The largest
process held 20.3 GB. The sign-off lock is not needed for a rebuild.

Each manifest was then held to the released one with
scripts/manifest_same.py, which compares every view's sha256 and size and
lets the run, commit and tree lines differ::

    $ python3 scripts/manifest_same.py runs/009-handoff-manifest.txt build/ccv/handoff/MANIFEST.txt
    manifest_same: pass, 37 views equal
    $ python3 scripts/manifest_same.py runs/011-handoff-manifest-1.1.txt build/ccv_eco1/handoff/MANIFEST.txt
    manifest_same: pass, 37 views equal

GDS, LEF, netlist, the Liberty and parasitics of every corner, the four
resolved SDCs, the TAP map, the constraints and the chain order view all
match, so the sign-offs of runs 008 and 011, which were run on those bytes,
stand for the rebuilt releases. They were not run again.

The comparison fails when it must. Held to 1.0's manifest, 1.1's fails on
the scan chain files that its ECO changed (chain_13 to chain_15 and
chains.rpt, among others), and a copy of 1.0's manifest with one view
renamed fails with ``ccv.lef is missing``.

The pin reference of release 1.2, flow/ccv/release_1.1_pins.lef, was
written from this run's 1.1 LEF (the sha256 of the 1.1 manifest) by
scripts/lef_pin_abstract.py, and scripts/lef_pins_same.py passes with 1,142
pins equal between it and the full LEF.

A build of tag ``v1.0`` is not a substitute: it writes dated GDS headers and
cannot match 1.0's manifest.
