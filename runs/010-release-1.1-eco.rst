Release 1.1: the discard ECO and both sign-offs
===============================================

This run took commit ac542c4 from a fresh clone with build/ a link to an
empty folder through ``make signoff SYNTH_THREADS=8 PNR_THREADS=8
SIGNOFF_THREADS=7 RUN=010`` on 2026-12-25. One make call rebuilt release
1.0's level, made release 1.1 as an ECO on 1.0's final database, ran the own
checks of both, and then the two sign-off runs, 1.1's starting half an hour
after 1.0's.

The change
----------

Release 1.1 makes cull-mode bit 5 ``discard``: while it is set, every
triangle is culled, ahead of every other rule, needs-clip included. The
IDCODE's version steps from 1 to 2. The RTL change is eco/ccv_eco1/01-rtl.patch
(the cull unit and the TAP), the testbench, model and cases are
02-bench.patch, and the own checks' expectations (IDCODE, TAP map) are
03-checks.patch. ``make eco-tree`` applies them to a copy of the tree.

Synthesis of the patched RTL and the comparison
-----------------------------------------------

The patched RTL, synthesized with 1.0's script and settings, gave 88,540
cells and 17,570 registers (1.0: 87,021 and 17,566). Synthesis restructures
far more than the change, so the ECO is not taken from that netlist. Proved
register by register against 1.0's synthesized netlist (``make
eco-compare``), it differs at exactly the 11 expected points, and every other
point is proved equal::

    compare: 17570 registers against 17566: 4 added, 0 removed
    compare: pass: the netlists differ at exactly the 11 points of eco/ccv_eco1/changed_points.txt, and every other point is proved equal (17 s)

The 11 points are the four new registers (bit 6 of the cull-mode delay line's
three stages and the decision stage's ``discard``), the next state of
``survive_5`` and ``flags_5[0]`` to ``[3]``, and the IDCODE capture of
``u_tap.dr_shift[28]`` and ``[29]``. Two patched copies with one more,
unintended change (a third IDCODE bit, discard swapped with the load bit)
fail it, each on its own extra point.

The ECO stage
-------------

flow/ccv/eco1.tcl reads 1.0's final database, takes the fill out and adds the
change as new cells, found by query from their 1.0 neighbours:

.. list-table::
   :header-rows: 1

   * - cells
     - what they do
     - where they went
   * - 3 SDFHx1 and 3 INVx1
     - bit 6 of the delay line's stages 2 to 4, each on the leaf clock and
       scan-enable net of bit 5 of its stage, fed from the stage-1
       configuration register's bit 5
     - 95.0 to 99.1 um east, 54 to 57 um north, beside the delay line
   * - 1 SDFHx1 and 1 NOR2x1
     - the decision copy ``discard``, reset with the other cull-mode bits
       by the same NOR of the core reset as ``cull_back``
     - 101.2, 55.6 um
   * - 5 AND2x2
     - the survive and flag registers' D pins gated by discard
     - 125.6 to 127.1 um east, beside those registers
   * - AND5x1, NOR3x1, NAND2x1, INVx1, AND2x2, OR2x2
     - Capture-DR under IDCODE (state 4'h6, instruction 4'h1) clears bit 28
       and sets bit 29
     - 121.3 to 122.9 um east, 64.5 to 65.9 um north, beside the TAP's
       shift register
   * - 1 BUFx2
     - hold buffer on the scan input that follows the stage-4 register
     - beside it

With every 1.0 cell locked, the placer moved the new cells at most 1 um to
free sites. Each new register went into a different chain of 1,094 flops,
between the two neighbours that give the shortest longer stitch:

.. list-table::
   :header-rows: 1

   * - register
     - chain
     - longer stitch (um)
   * - delay line stage 2, bit 6
     - 3
     - 1.9
   * - delay line stage 3, bit 6
     - 15
     - 9.3
   * - delay line stage 4, bit 6
     - 5
     - 9.7
   * - ``discard``
     - 6
     - 10.3

The chains then hold 1,094 (six) and 1,095 (ten) flops, 17,514 in all, and
the longest stitch of the level is still 21.8 um. The chain order view is
written again from the ECO's database.

The 19 endpoints of the new logic (the new registers' D and SI pins, the
regated D pins and the scan inputs behind the new registers) were timed on
global routes. Only one missed the flow's 5 ps hold margin: the scan input
of the area-tree flop that follows the stage-4 register in chain 5 (1.3 ps),
which got a BUFx2 and then read 14.7 ps.
The 52 changed nets lost their wires and were routed again incrementally
(5 s, 9 markers in the first pass, 0 after the second). After extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run 008's layout)
     - 1.1 ECO
   * - setup WNS at SS, every mode but shift (ps)
     - 23.4
     - 23.4
   * - hold WNS at FF (ps)
     - 5.4
     - 5.4
   * - new logic, worst setup (ps)
     - none
     - 127.6 (``flags_5[1]``)
   * - new logic, worst hold (ps)
     - none
     - 8.3 (scan input of ``reject_3``)
   * - hold on the delay line's new D pins (ps)
     - none
     - 18.6 to 31.0
   * - wire length (um)
     - 769,388
     - 769,564
   * - router markers
     - 0
     - 0

The review expected about 28 ps of leaf skew on the new registers' direct
paths against 5 ps of hold margin. Each new register sits on the leaf net of
its neighbour in the same stage, so its D path sees the skew that the 1.0
bits already had and that the flow had repaired, and it needed no buffer.

Own checks
----------

Every own check of both releases passed in this run. On the ECO's final
database, netlist and chain order: floorplan with the pin file (starting
utilization 61.7%, read on the final database where the repairs had resized
some synthesized cells; 1.0's placed database reads 61.8%), SLVT 14.22% and
hold buffers 2.32%, chains (1,094 to 1,095, longest stitch 21.8 um), clock at
SS, TT and FF (port registers at most 15.0 ps from the mean at SS, as in
1.0), scan shift through all 16 chains, BIST of every macro through the TAP
with IDCODE 32'h2C5C_0001, the four-state check, the netlist faults, the
hand-off SDC and TAP map with their bad copies, the comparison with 1.0 and
its bad inputs, the patched netlist against the patched RTL, the ECO's final
netlist against the patched netlist with the chains stitched, and the LEF
pins against 1.0's (1,142 pins, size 161.892 x 205.74 um, equal).

Hand-off
--------

1.0's views from this run have the SHA-256 of runs/009-handoff-manifest.txt,
the GDS included. 1.1's views were written by ``make handoff`` in the patched
tree from the ECO's database; their manifest is
runs/010-handoff-manifest-1.1.txt. 1.1's TAP map gives version 4'h2.

Sign-off
--------

The two sign-off runs of ``make signoff`` did not end. Release 1.0's started
at 01:37 and 1.1's at 02:07. At 02:10 the two runs' parallel checks met
(1.0's DRC, routing and mutants, 1.1's first checks), memory ran out, and the
kernel ended 1.0's sign-off process; it had passed 20 checks, gatesim
among them. 1.1's run went on and had passed 23 checks (frozen, equiv, rtl,
bench, slack, electrical, gatesim, ir, routing and drc among them) when it
was ended at 02:44 with the session's shell, which a full disk had stopped
(a 24 GB swap file had filled it). Nothing of either verdict is taken from
these runs.

Both sign-offs were then run again on this run's build and checkout,
unchanged, with the commands that ``make signoff`` gives:
``signoff run signoff/ccv.toml -j 8`` from 02:45, and ``signoff run
signoff/ccv_eco1.toml -j 8 --record`` from 03:30, with a 20 GB swap file
added to the machine so that their peaks could not end a run again. The
stagger of ``make signoff`` is 45 minutes from commit cfb6609 on.

Release 1.0's sign-off, from 02:45 to 05:15, ended in ``SIGNOFF PASS`` at
``ccv``: 30 checks passed, four not applicable, ``record`` 19 of 19 (every
figure equal to run 008's: setup +29.0 ps at SS, hold +5.0 ps at FF, drop
2.10% VDD and 2.34% VSS, power 94.00 mW, wire length 769,388 um), faults 8 of
8. Excerpt: runs/010-signoff-excerpt-1.0.txt. So release 1.0, built from the
1.1 tree, still signs off unchanged.

Release 1.1's sign-off, from 03:30 to 06:02, ended in ``SIGNOFF FAIL``:
29 checks passed, four not applicable (``record`` among them, since the run
recorded its figures), and ``faults`` caught 3 of 8. The summary lines as
printed, in part::

    PASS  frozen       5 of 5 items passed, 408 s
    PASS  slack        84 of 84 items passed, 1508 s
    PASS  routing      5 of 5 items passed, 2235 s
    PASS  mutants      2 of 2 items passed, 2263 s
    PASS  sdc          39 of 39 items passed, 8317 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  faults       3 of 8 items passed, 220 s
            fail R17_anchor_merge: bench:run/test=review_cases fails without the fault too, so it can catch nothing: list ccv_eco1:faults:R17_anchor_merge as pending until it passes
            note: the project is over 3 GB, so its copies lack 87 built files of over 1 MB; a fault's needs = [paths] adds some
    SIGNOFF FAIL ccv_eco1 (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

Its figures, against run 008's for 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run 008)
     - 1.1 (run 010)
   * - setup at SS, ``func``, ``capture``, ``bist`` (ps)
     - +29.0
     - +29.0
   * - setup at SS, ``shift`` (ps)
     - +1,541.1
     - +1,542.6
   * - hold at FF, every mode (ps)
     - +5.0
     - +5.0
   * - output setup at SS, output hold at FF (ps)
     - +98.1, +42.7
     - +96.6, +42.6
   * - port registers from the mean at SS (ps)
     - 15.6
     - 15.6
   * - drop VDD, VSS
     - 2.10%, 2.34%
     - 2.10%, 2.34%
   * - power at the workload (mW)
     - 94.00
     - 94.01
   * - timed endpoints, excepted endpoints
     - 167,351, 5,204
     - 167,387, 5,208
   * - wire length (um), router violations
     - 769,388, 0
     - 769,564, 0
   * - cell area (um2)
     - 15,237.1
     - 15,239.8
   * - frozen, cells added, nets rerouted
     - not applicable
     - 5 of 5, 20, 52
   * - coverage, mutants
     - 99.82% / 97.46%, 29 of 30 and 19 of 20
     - 99.82% / 97.46%, 29 of 30 and 19 of 20
   * - chains, SLVT share, hold buffers
     - 1,094 to 1,095, 14.22%, 2.32%
     - 1,094 to 1,095, 14.22%, 2.32%

The faults failed for a reason in the configuration. Each planted fault
rebuilds the patched tree in its copy (``make eco-tree``), but the clean copy
that the sign-off compares with keeps the tree as copied, and a copy of a
project over 3 GB leaves out built files over 1 MB. The patched tree's
review_cases.exp (1.9 MB) was one of them, so ``+test=review_cases`` failed
in the clean copy, and the faults that it covers could not be caught there.
In the trial of the same check on a smaller build it had passed 8 of 8. Each
fault now names that file under ``needs``. ``signoff run
signoff/ccv_eco1.toml --only faults -j 8`` on the development build, whose
ECO DEF is byte for byte run 010's, then passed::

    PASS  faults       8 of 8 items passed, 219 s

No whole run of the ECO's configuration with this fix has been made, so
release 1.1 is not signed off. It needs one, about two and a half hours at 8
threads, and then its release run. runs/signoff.csv holds the figures that
this run recorded for ``ccv_eco1``, committed unedited. Excerpt:
runs/010-signoff-excerpt-1.1.txt.

Not run or unchecked: the release bars (``--release``) of either level; a
whole ``make signoff`` with the 45-minute stagger; the drop with the bump
array moved, on 1.1's layout (its grid and cells' supplies are 1.0's, and the
centred drop is unchanged to a thousandth of a point); the Murphi models, whose files the
ECO does not touch.
