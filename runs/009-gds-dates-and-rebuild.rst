Release 1.0 rebuilt with a reproducible GDS
===========================================

A rebuild of release 1.0 from a clean checkout of dca19ef gave hand-off views
whose SHA-256 equal runs/008-handoff-manifest.txt for every view but
ccv.gds. That file had the same size and differed in the dates that the GDS
writer puts into the library and structure headers, which it took from the
clock. No rebuild could give the manifest's checksum again, and run 008's
sentence that every view equalled the trial's did not hold for the GDS.

Fix
---

flow/gds.py now writes the GDS with ``gds2_write_timestamps`` off, so that
every header date is zero (commit 2af0f2d). Nothing else in the merge
changed. Two writes of run 008's final DEF gave the same bytes.

Rebuild
-------

``make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=6
SIGNOFF_FLAGS= RUN=009`` ran from a fresh clone of 2af0f2d with build/ a
link to an empty folder on 2026-12-25 (00:07 to 00:23 for the flow, the
hand-off and the own checks).

- The synthesized netlist, the final DEF and the final netlist are byte for
  byte those of run 008.
- Every own check passed: floorplan with the pin file, cell mix (SLVT
  14.22%, hold buffers 2.32%), chains, clock tree at SS, TT and FF, scan
  shift through all 16 chains, BIST of every macro, the four-state check,
  the netlist faults, the review faults, both equivalence proofs and
  check-faults and both picture scripts on their bad inputs.
- MANIFEST.txt of ``make handoff``: the SHA-256 of each of the 37 views
  equals run 008's, but for ccv.gds, now
  ``ea8672ccf3f5182c28491fa69b9f75b85ac23330609d75088a1c7f44f3665f5c``
  (162,869,842 bytes, as before). It is copied to
  runs/009-handoff-manifest.txt, which stands as release 1.0's manifest
  from here on.

The new GDS against run 008's, record by record (scripts/gds_same.py)::

    gds_same: pass, 18126015 records equal, 278 dated headers differ in their dates only

So the geometry, the cell names and every other record are the same, and the
278 library and structure headers differ in their dates alone. The
comparison itself fails on a moved corner, another layer and a file cut
short (tests/view_faults, in CI).

The sign-off command of this run was stopped during its per-port timing
audit, after 23 checks had passed (lvs, macros and rtl among them), to free
memory for run 010, which signs off release 1.0 again from a later commit
with the same flow inputs. Its verdict is not recorded here.
