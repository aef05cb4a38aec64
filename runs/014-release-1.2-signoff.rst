Run 014: release 1.2 signed off
===============================

Run 013 built release 1.2 and passed every check of the design, but its
sign-off failed ``record``: runs/signoff.csv, written by a run of six
checks, still held run 008's timing-audit figures, and this layout has
5,208 excepted endpoints against run 008's 5,204. Run 014 wrote the record
anew with a whole recording run on run 013's layout, committed it, and took
that commit through the release run again from a clean checkout. Nothing in
the design, the constraints or the flow changed between runs 013 and 014:
the commits between them change runs/signoff.csv, the README, the run
records, the layout picture and one script that counts DRC windows
(scripts/drc_windows.py), which no build step reads.

Recording run
-------------

``signoff run signoff/ccv.toml --record -j 8`` on 2026-12-25 from 17:53 to
20:13 (2 hours 20 minutes), in a checkout of f34b650 whose build is run
013's (a clean checkout of a2e02ff; the commits after it change no input of
the build, and the final DEF's SHA-256 begins 61317484c89f8eff, as in run
013). Its processes held at most 32.1 GB together (sampled every 15 s), no
swap.

It ended ``SIGNOFF PASS ccv: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, record``, and wrote 17 figures to runs/signoff.csv
(``record``: "17 figures were written to runs/signoff.csv, not compared").
The file was committed unedited in c8d7576. Against the file of run 013,
two figures changed, both of the timing audit, which the earlier recording
run of six checks had left at run 008's values::

    excepted_endpoints   5,204 -> 5,208
    timed_endpoints    167,351 -> 167,387

The other 15 figures were written with the values they had. Excerpt:
runs/014-record-signoff-excerpt-1.2.txt.

Release run
-----------

Commit c8d7576 from a fresh clone, with build/ a link to an empty folder and
the locked limits copied in, through::

    make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=8 RUN=014 \
        SIGNOFF_FLAGS=--release

on 2026-12-25 from 20:13 to 22:51 (2 hours 38 minutes of wall time).
The build to the hand-off with its manifest took 12.5 minutes (to 20:26),
the own checks 8 more, and the sign-off ran from 20:34. The processes of
the run held at most 34.5 GB together (sampled every 15 s),
no swap.

The layout is run 013's byte for byte: the final DEF's SHA-256 begins
61317484c89f8eff, and ``scripts/manifest_same.py
runs/013-handoff-manifest-1.2.txt build/ccv/handoff/MANIFEST.txt`` found
all 38 views equal (the run name and commit in the manifest's head differ,
as they should). The hand-off manifest is runs/014-handoff-manifest-1.2.txt.

Own checks: all 20 passed, each held to signoff/pending (empty) by
scripts/flow_gate.py. Their output in the run's log is run 013's line for
line, but for the run name, the commit and the times.

Sign-off
--------

The sign-off, with the release bars, ran from 20:34 to 22:51 (2 hours 17
minutes at ``-j 8``; the per-port timing audit, 8,139 s, was again the
longest part) and ended in ``SIGNOFF PASS``. The summary lines as printed,
in part::

    PASS  slack        84 of 84 items passed, 1306 s
    PASS  drc          3 of 3 items passed, 1346 s
    PASS  routing      5 of 5 items passed, 1531 s
    PASS  mutants      2 of 2 items passed, 1633 s
    PASS  exceptions   3 of 3 items passed, 8136 s
    PASS  clocks       32 of 32 items passed, 8137 s
    PASS  constrained  33 of 33 items passed, 8138 s
    PASS  sdc          39 of 39 items passed, 8139 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 185 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ccv: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure in the report equals run 013's (the excerpts' figure lists
differ only in the RTL simulation's time, 6.6 s against 8.4 s): setup
+10.2 ps at SS and hold +5.3 ps at FF in every mode, drop 2.09% VDD and
2.33% VSS, 93.90 mW at the workload, wire length 779,265 um, 87,886
synthesized and 106,037 placed cells, 0 DRC violations in 72 of 357
windows, 167,387 timed and 5,208 excepted endpoints, and ``record`` 19 of
19 against the file that the recording run wrote. Release 1.2 is tagged
``v1.2`` on c8d7576.

Excerpt: runs/014-signoff-excerpt-1.2.txt.

DRC windows
-----------

The sign-off's DRC check runs the kit's deck on 72 of the die's 357
windows, and ``--seed`` draws others. On the recording run's build (the
same GDS), ``signoff run signoff/ccv.toml --only drc --seed N -j 1`` ran
with seeds 2, 3, 4 and 5, each in its own ``--out`` folder (19:24 to
20:03, 38 to 39 minutes each, side by side with the recording run): each
ended ``PASS drc 3 of 3`` with 0 violations in its 72 windows (and 78,737
to 87,699 markers of rules that stock blocks break too, which the check
does not judge). scripts/drc_windows.py placed each draw's windows from
their GDS extents: with the recording run's default draw, the five draws
checked 213 of the 357 windows (59.7%). The other 144 were not checked.
The script stopped with exit status 1 on a bad input (one window's GDS
copied under a second name: two files placed on one window) and on a folder
with no window.

Timing views
------------

The sign-off's notes on closing say that with several corners loaded in
one session the fast Liberty view gets the slow corner's clock-to-output.
The hand-off writes each corner's view in a session of its own
(flow/ccv/views.tcl, one call per corner from flow/backend.mk). On run
013's views (the same bytes as run 014's), the smallest first ``cell_rise``
entry of the clock-to-output arcs is 342 ps at SS, 258 ps at TT and 211 ps
at FF, over the same 1,660 arcs in each view, read by a scratch script that
is not committed.

Murphi models
-------------

``make model`` (MODEL_THREADS=4) ran on f34b650 from 17:55 to 17:59: MODEL
PASS. The message and pipeline models with the fixes finish with no error
(18,864,592 and 9,652,513 states) as do the five small case models, and
each of the nine models without one fix finds its error. At most 1.0 GB.

What failed or went unchecked
-----------------------------

- Every weakness that run 013 lists for release 1.2 stands, but the record
  and the Murphi models: setup margin +10.2 ps (from +29.0 ps in 1.0), 99
  spare clusters and 1.5% of cells against about 60 and 1%, ten mutant
  survivors answered by assertions, the timing-dependent BIST race test,
  new vertices at 951 against 950, the structural revision check, the VSS
  drop 0.07 points under its limit, 31 tracks of global-route overflow.
- DRC: 144 of the 357 windows were in none of the five draws.
- Other mutant seeds than the default, 2 and 3 were not run.
