Run 013: release 1.2, the tapeout base
======================================

Release 1.2 is release 1.1's function built afresh from the RTL, with
spare-cell clusters in its placement and an IDCODE version captured from
revision cells, so that later fixes can be made in metal alone. This run
took commit a2e02ff from a fresh clone with build/ a link to an empty folder
and the locked limits copied in, through::

    make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=8 RUN=013 \
        SIGNOFF_FLAGS=--release

on 2026-12-25 from 14:19 to 17:22 (3 hours 2 minutes of wall time); its sign-off ran from 14:41. One
make call synthesized the RTL, laid out the level to GDS, wrote the
hand-off, ran every own check and then one sign-off with the release bars.
The machine had 15 cores and 47 GB of memory and no swap. The processes of the run held at most 33.0 GB together (sampled every 15 s), and the machine at most 39.4 GB with the drop runs of ``make ir-offsets`` beside it, with no swap.

The figures in runs/signoff.csv that this run was held to were written
before it, by ``signoff run signoff/ccv.toml --record --only
bench,size,placement,slack,power,routing -j 8`` on a clean-checkout build of
cab2b1c, the commit before a2e02ff, which differs from it only in that file
(13:53 to 14:17). That build's final DEF has the SHA-256 of this run's.
A release run cannot record: an attempt that passed ``--release
--record`` (below) stopped at the sign-off's start with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``.
A whole recording run before the whole release run did not fit the
session, so the four figures of the timing audit (timed and excepted
endpoints, exceptions, longest maximum delay) are still run 008's in the
file, and this run's ``record`` check failed on one of them (below).

Two earlier attempts at this run stopped before their sign-off. The first
(e8acd6e) was stopped in its own checks: an assertion added for a mutant
compared the queue SRAMs' read data with ``==``, which the four-state
simulator of the review-fault runs reads as X before the first read, so
four bench runs failed on the RTL there. Case equality mended it (cab2b1c,
the netlist unchanged). The second (cab2b1c) passed every own check and
stopped at the sign-off's start on the two flags above.

What changed against release 1.1
--------------------------------

The RTL takes in the whole 1.1 patch (the discard bit of the cull mode
through every copy of the mode, and the test cases, generator, reference
model and bench that go with it), so the discard logic is ordinary RTL now.
The IDCODE is ``32'h3C5C_0001``. Its four version bits come from four
revision cells (``ccv_revision_bit``), each a ``TIEHIx1`` and a ``TIELOx1``
whose nets synthesis keeps (dont_touch in the synthesis script), and the
layout sets dont_touch on them by name at every stage and places the unused
tie beside the used one. The own netlist tests (BIST, scan shift,
four-state) take the IDCODE that the revision cells give, and the TAP map
reads the version from them. Nothing else in the function changed, and the
synthesized netlist is the same with and without the assertions that this
release added for mutants.

Synthesis gave 87,903 cells against 1.0's 87,021 (+882) and 18,848.6 um2
against 18,761.4. The discard bit adds four registers and a few gates, but
the synthesis tool restructures the whole netlist with it, so every cone is
new.

Layout
------

The flow ran on 1.0's floorplan, pin file, macro places and blockages, in the
frozen outline, at 8 threads. Three things are new in the placement stage.

The chains are stitched on the legal places of the flops, after a first
repair and legal placement. Stitched on the global placement, as in 1.0,
one flop that legalization moved out of a macro channel made a stitch of
33.7 um in chain 15, over the 30 um bar, on the first 1.2 layout. The
stitch also evens the flop counts across strips now (a synchronizer travels
as one element of two flops), so the chains hold six of 1,094 and ten of
1,095 flops again, 17,514 in all, and the longest stitch is 23.2 um.

The spare clusters come next, before a second repair and legal placement.
They sit on a diamond lattice (rows 16 um apart, clusters 32 um apart in a
row) and, where the lattice leaves rows out of reach, in extra clusters
chosen to cover most of what is left. A cluster takes three rows of 3.2 um,
or six of 1.7 um, or seven of 1.4 um for the channels between macros
(beside the index queue, between the record macros and between the
attribute stacks). The plan holds every point of a 2.5 um grid within 16 um
of a cluster centre (12.5 um for the narrow shapes), which leaves 4 um for
the spread and legalization of the cells. There are 99 clusters, 65 on the
lattice and 34 in the channels and along the edges, with 1,584 cells, 1.5%
of the cells. A lattice alone would be about 60 clusters and 1%, and the
channels take the rest. The first layout, with clusters that needed 7 um of
row and a 5 um planning grid, left points in those channels up to 28.5 um
from a spare, which the spare check found.

The repairs behind the tree aim for 10 ps of setup slack (they aimed for 0
in 1.0), and the placement repairs setup once more after the spares.

Worst slack of the flow at each stage, in ps (setup at the slow corner,
hold at the fast one, every mode), against release 1.0's build of the same
flow (run 012's rebuild of it, byte for byte run 008's):

.. list-table::
   :header-rows: 1

   * - stage
     - setup, 1.0
     - setup, 1.2
     - hold, 1.0
     - hold, 1.2
   * - placement (ideal clocks)
     - +4.9
     - -12.8
     - not timed
     - not timed
   * - clock tree and repair
     - +17.4
     - +11.8
     - +5.2
     - +5.0
   * - global route and repair
     - +14.4
     - +4.2
     - +6.1
     - +6.0
   * - detailed route (extracted)
     - +23.4
     - +1.5
     - +5.4
     - +5.4
   * - ECO stage
     - +23.4
     - +1.5
     - +5.4
     - +5.4
   * - sign-off
     - +29.0
     - +10.2
     - +5.0
     - +5.3

Global routing ends with 31 tracks over the adjusted capacity (1.0: 33 in
the same report), none short of real tracks, but 3.7% of the die is above
the capacity that detailed routing can fill, against 1.3% in 1.0. The
wire grew from 769,388 um to 779,265 um (sign-off `routing`). Detailed
routing and the ECO stage's incremental route end with no markers.

Setup slack shrank from 1.0's +29.0 ps to +10.2 ps at sign-off. The cause
is the new netlist, not the spares: on the first 1.2 placement, the same
stage without the spare clusters ended at -10.1 ps and with them at
-7.6 ps, both well below 1.0's +4.9 ps. The critical paths moved from the
reciprocal's adder tree (1.0) to the tag lookup's match and output
registers, about sixteen levels of logic with one long net each, where the
placement left the capture clock up to 64 ps ahead of the launch clock on
the worst path. Three layouts were judged at the tree stage and after
routing: the first (repairs aimed at 0 ps, stitch on the global placement)
ended at +1.1 ps after the ECO stage, repairs aimed at 10 ps gave +4.0 ps,
and the stitch on legal places, which the chain bar needed, +1.5 ps with the
tree stage at +11.8 ps. Detailed routing took 2.7 ps where in 1.0 it gave
9 ps back. The sign-off, which reads the same layout, found +10.2 ps, as it
found 5.6 ps more than the flow in 1.0.

Own checks
----------

The build, from synthesis to the hand-off with its manifest, took 14
minutes (14:19 to 14:33), the own checks 8 more, and every own check passed, each held to signoff/pending (which
is empty) by scripts/flow_gate.py: floorplan (starting utilization 62.0%,
0 pins off the pin file, M7 bands 33.0%), cell_mix (SLVT 13.11%, hold
buffers 2.47%, no spare in use), scan_chains (six chains of 1,094 and ten
of 1,095, longest stitch 23.2 um, 198 spare flops in no chain), clock_tree
(port registers at most 13.0 ps from the mean at SS), scan_shift (16
chains traced and shifted, 17,514 flops, 198 spare flops apart),
bist_netlist (IDCODE ``32'h3C5C_0001``, all 17 macros, no failing macro),
xcheck, sims_faults, review_faults, equivalence (the synthesized netlist
against the RTL, then the final netlist without its spares against the
synthesized one), check_faults, check_picture, view_faults, check_handoff
(the four resolved SDCs alone, the TAP map with version 3 from the revision
cells), lef_pins (1,142 pins equal to 1.1's), spares (99 clusters, 1,584
cells, worst reach 18.1 um), spares_faults, revision (four bits from their
ties, partners 0.16 um away), revision_faults and revision_wire (bit 2
moved reads ``32'h7C5C_0001``, bits 0 to 2 read ``32'h4C5C_0001``, and a
run expecting 4 from bit 2 alone fails). The FAIL lines in the log are
those of the checks' planted bad inputs, each of which had to fail. The
final DEF is byte for byte that of the development build and of the record
run's build of cab2b1c.

Sign-off
--------

The sign-off ended in ``SIGNOFF FAIL`` on ``record`` alone. The summary
lines as printed, in part::

    PASS  slack        84 of 84 items passed, 1580 s
    PASS  drc          3 of 3 items passed, 1732 s
    PASS  routing      5 of 5 items passed, 1928 s
    PASS  mutants      2 of 2 items passed, 2028 s
    PASS  exceptions   3 of 3 items passed, 9392 s
    PASS  constrained  33 of 33 items passed, 9393 s
    PASS  clocks       32 of 32 items passed, 9394 s
    PASS  sdc          39 of 39 items passed, 9395 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 188 s
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 5208, recorded as 5204 (within 0.02)
    SIGNOFF FAIL ccv (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every check of the design passed with the release bars: slack (setup
+10.2 ps at SS, hold +5.3 ps at FF), ir (2.09% VDD, 2.33% VSS), drc (0
violations in 72 of 357 windows), equiv and rtl (6 of 6 each), gatesim
(24 of 24 with the new cases), mutants (29 of 30 and 19 of 20), faults (8
of 8) and the per-port audit. ``record`` failed because runs/signoff.csv
still held run 008's ``excepted_endpoints`` (5,204). The recording run of
six checks did not renew the timing audit's figures, and a count is held
exactly, not within 2%. This layout has 5,208, as release 1.1 had. A whole
run with ``--record`` on this layout, and then the release run again, are
left to sign release 1.2 off; after run 013 the session had no room for
the five hours they take. Excerpt: runs/013-signoff-excerpt-1.2.txt.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, run 008
     - release 1.1, run 010
     - release 1.2, run 013
   * - setup at SS, ``func``, ``capture``, ``bist`` (ps)
     - +29.0
     - +29.0
     - +10.2
   * - setup at SS, ``shift`` (ps)
     - +1,541.1
     - +1,542.6
     - +1,380.4
   * - setup at FF, ``func``, ``capture``, ``bist`` (ps)
     - +156.9
     - +157.0
     - +149.6
   * - hold at SS, every mode (ps)
     - +16.6
     - +16.6
     - +19.8
   * - hold at FF, every mode (ps)
     - +5.0
     - +5.0
     - +5.3
   * - static drop, VDD and VSS
     - 2.10%, 2.34%
     - 2.10%, 2.34%
     - 2.09%, 2.33%
   * - drop, array moved half a pitch (worst)
     - 2.20%
     - 2.20%
     - 2.19%
   * - power at the workload, TT
     - 94.00 mW
     - 94.01 mW
     - 93.90 mW
   * - ports
     - 1,142 LEF pins
     - equal to 1.0's
     - equal to 1.1's
   * - chains
     - ten of 1,094, six of 1,095 (17,510)
     - six of 1,094, ten of 1,095 (17,514)
     - six of 1,094, ten of 1,095 (17,514)
   * - longest stitch
     - 21.8 um
     - 21.8 um
     - 23.2 um
   * - SLVT share
     - 14.22%
     - 14.22%
     - 13.11%
   * - hold buffers
     - 2.32% (4,517)
     - 2.32% (4,518)
     - 2.47% (4,884)
   * - spares
     - none
     - none
     - 99 clusters, 1,584 cells
   * - cells placed, cell area
     - 102,541, 15,237 um2
     - 102,561, 15,240 um2
     - 106,037, 15,625 um2
   * - synthesized cells (sign-off count)
     - 87,004
     - 88,523 (the patched RTL's synthesis)
     - 87,886
   * - wire length
     - 769,388 um
     - 769,564 um
     - 779,265 um

Mutants
-------

The sign-off's mutant check ran three draws on the 1.2 RTL: the default
draw and ``--seed 2`` and ``--seed 3``, each with ``--only
lock,design,bench,mutants``. Survivors are counted in each set of its own
(the README of 1.1 added the two sets of seed 2 together, as "nine").

.. list-table::
   :header-rows: 1

   * - draw
     - before, all 30
     - before, control 20
     - after, all 30
     - after, control 20
   * - default
     - 29 (1 survivor)
     - 19 (1 survivor)
     - 29 (1 survivor)
     - 19 (1 survivor)
   * - seed 2
     - 24 (6 survivors), under the bar
     - 17 (3 survivors)
     - 28 (2 survivors)
     - 18 (2 survivors)
   * - seed 3
     - 25 (5 survivors), under the bar
     - 17 (3 survivors)
     - 29 (1 survivor)
     - 17 (3 survivors)

The lines as printed before::

    default: PASS  mutants      2 of 2 items passed, 385 s
    seed 2:  FAIL  mutants      1 of 2 items passed, 505 s
             fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
    seed 3:  FAIL  mutants      1 of 2 items passed, 447 s
             fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

and after::

    default: PASS  mutants      2 of 2 items passed, 301 s
    seed 2:  PASS  mutants      2 of 2 items passed, 388 s
    seed 3:  PASS  mutants      2 of 2 items passed, 388 s

Nine survivors are now caught by the bench: new cases in ``review_cases``
(a previous-beat hit whose triangle waits while the ring laps to its slot,
and every slot written from every beat position, then hit; seed 2 #1 and
#28, seed 3 #1), in ``special_values`` (signed zeros, flushed denormals and
negative W on both sides of each plane, and W whose reciprocal lies next to
a carry; seed 2 #17 and #18, seed 3 #19), the bench failing a throughput
figure under its goal (seed 2 #94), the first credit by the second edge
after ``rst_n`` with SCAN selected (seed 3 #26), and a BIST request racing a
command (seed 3 #23). Ten are shown equivalent by assertions active in every
bench run, each seen firing with its mutant planted in a scratch copy of
the RTL: default #17 (the March address rests at zero or at the top), seed
2 #6 (``taken_count`` in the retire unit), #19 (guard-band bits of a mapped
vertex), #97 (queue SRAM read data moves only after a read), #102 (a compare
result lands in a recording cycle), seed 3 #14 (``completed`` low through
the drain), #93 (``exact_taken`` in the tag lookup), #98 (a held packet's
payload equals its registers) and #103 (the existing ``stale_flags``). For
default #95 and seed 3 #98 the mutant changes no signal at all, so the
assertion was shown firing on a planted fault that breaks the condition
that makes the mutant harmless. The sign-off simulates mutants with
assertions stripped, so these ten still count as survivors in its figures.
The draws themselves were not changed.

Releases 1.0 and 1.1
--------------------

Main now holds one design. Run 012 (runs/012-v1.1-rebuild.rst) rebuilt both
earlier releases from a clean checkout of tag ``v1.1`` with ``make handoff
eco-handoff SYNTH_THREADS=8 PNR_THREADS=8``, and all 37 views of each equal
runs/009-handoff-manifest.txt and runs/011-handoff-manifest-1.1.txt. Their
sign-offs stand on those bytes.

What failed or went unchecked
-----------------------------

- ``SIGNOFF FAIL`` on ``record`` (``excepted_endpoints`` 5,208 against run
  008's 5,204 in runs/signoff.csv): release 1.2 is not signed off and has no
  tag.
- runs/signoff.csv was written by a run of six checks, not a whole run (see
  above); the timing audit's four figures are run 008's.
- Setup margin shrank to +10.2 ps (from +29.0 ps), for the cause given
  under Layout.
- Ten mutant survivors are answered by assertions, which the sign-off
  strips, so they stay survivors in its figures. Other seeds were not run.
- The Murphi models of the slot protocol were not run again.
- The sign-off's DRC judged 72 of 357 windows.
- The drop with the bump array moved was run on the development build,
  whose final DEF has the SHA-256 of this run's, not in this run.
