Run 015: release 1.3, four RTL corrections laid out afresh
===========================================================

Release 1.2 (main at 71bff62) had four faults that legal input at the ports
of ``ccv`` shows. Release 1.3 corrects them in the RTL, adds a test for each
to the bench, and takes the level through the whole flow and the sign-off
again. The ports, pins, outline, macro places, floorplan, spare-cell plan,
revision cells and constraints are 1.2's.

Corrections
-----------

Latency bound. The command input took one beat more than its limit
allowed, because the bound that set ``cmd_ready`` counted the beat at the
current edge but not the one at the next, and it counted only index
positions ahead of the assembler. After a stall, or whenever the lanes
decided more than ``tri`` carries, entries piled up at the merge behind a
high ``cmd_ready``, and culled entries in that backlog left the bus idle
while hit triangles waited past 18 edges. At one lane the command input now
keeps a countdown of the walk ahead of the assembler (two clocks of transit
for the newest beat, never below the queued work) and adds the entries that
wait in the result FIFOs and the output skid register, which the retire
stage reports a clock late together with the stalled state of the port. A
beat is taken only while it can start walking within three clocks. A beat
at the current edge counts only when it transfers, so an idle port keeps
``cmd_ready`` high. On a stalled port the old room rule stays, so the
back-pressure capacity is unchanged, and the bound now holds for beats that
find ``tri_ready`` high from the second edge before their transfer. The first
version of the rule missed setup by 20.7 ps after global routing
(``cmd_ready``, 25 cells from the assembler's consumed count); the bounds
now come from registers alone and the path closed.

Three lanes. The assembler's walk stopped at the end of the head beat, so a
4-index beat took two clocks at three lanes. With more than one lane the
index queue now gives the entry behind the head as well, and the walk goes
on into it in the same clock. At one lane the new paths are switched off by
the parameter: a Yosys proof of the assembler, the index queue and ``ccv``
at one lane against 71bff62 passed, and synthesis gave the same netlist byte
for byte.

At two and three lanes, the one-lane rule with the merge backlog in the loop
cut the survivor figure to 375 to 820 per 1,000 clocks, since the backlog is
seen ten clocks after the beats that make it. There the room rule stays on a
live port, with room for 16 positions at three lanes, and ``cmd_ready`` also
waits while more than ``10 * LANES`` entries are dealt and not yet merged.

BIST status after a core reset. The TAP loaded the pass bit and the failing
macro on every TCK edge while the synchronized done was high, so a core
reset, which clears them in the same edge as done, was loaded while done
still read 1 (``8'hFB``). They are now loaded once, at the first TCK edge at
which the synchronized done is high. The sign-off configuration's reason for
that crossing, and for ``jtag_trst_n`` (released with ``jtag_tms`` high, not
with TCK stopped), were restated.

Cull-unit check after reset. The check compared the lane's read-stage packet
registers with the cull unit's stage-1 copy, neither of which is reset, so it
fired after a power-up or a reset that landed on a packet in the lane's
address stage. It now waits for the first packet after reset. In scratch
runs of the resets test from random power-up states, with every assertion
on from the first reset, 24 seeds on 1.2's RTL fired only this check (in 4
of them) and 20 seeds on the corrected RTL fired none.

Scan stitch. The new netlist left chain 15 starting 69 um up the die, with a
75.3 um stitch to the south edge (the own chain check fails above 30 um).
The first recording run was stopped in its own checks for it. The stitch
now moves such an end element to the neighbouring chain once the counts are
even, which took the longest stitch to 22.7 um.

Tests
-----

Each correction has a test in the bench that failed on 71bff62: the
directed segments of cases A and B and random hit streams under stalls in
``review_cases`` (hit triangles 20 to 23 edges late), the rst_n sweep of
``tap_bist`` (``8'hFB`` captured 24 ns after rst_n fell), the random
power-up start of ``configs`` (``+power_up``, seed 5) and the packet resets
of ``resets`` (the cull unit's check), and the polygon strip at three lanes
in ``make lanes-bench`` (2,000 per 1,000 clocks against the goal of 2,850).
The bench's latency check now applies to every hit triangle whose beat found
``tri_ready`` high from the second edge before its transfer, not only to
segments without a stall. ``tap_bist`` also holds ``jtag_trst_n`` over three
TCK cycles after a completed run, which, with the TAP's reset check, fails on
a copy of the RTL without the reset of ``status_valid`` (the one new survivor
of the sign-off's mutant draw, see below).

``make lanes-bench`` runs seven tests of the bench at two and three lanes in
the simulator. On fca702d's RTL all pass but ``lane_hits`` (a strip of survivors with eight
zero-area triangles in every tenth beat, then random hit streams), which fails at two lanes (a hit triangle 22 edges after its beat) and at
three (39 edges): there the block takes beats before the lanes decide which
triangles survive, and culled entries leave ``tri`` idle while survivors
queue. The two runs are listed misses (``LANES_MISSES`` in ci.mk); the
target fails if a listed run passes, which was seen on a run that listed the
passing polygon strip. ``polygon_strip`` reads 2,998 at three lanes and
2,000 at two.

Timing
------

Worst slack of the flow at each stage, in ps (setup at the slow corner, hold
at the fast one, every mode), against run 013's build of release 1.2:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, 1.2
     - setup, 1.3
     - hold, 1.2
     - hold, 1.3
   * - placement (ideal clocks)
     - -12.8
     - -0.8
     - not judged
     - not judged
   * - clock tree and repair
     - +11.8
     - +18.2
     - +5.0
     - +5.3
   * - global route and repair
     - +4.2
     - +13.2
     - +6.0
     - +6.0
   * - detailed route (extracted)
     - +1.5
     - +3.1
     - +5.4
     - +5.5
   * - ECO stage
     - +1.5
     - +8.7
     - +5.4
     - +5.5
   * - sign-off
     - +10.2
     - +12.0
     - +5.3
     - +5.2

The worst setup path at sign-off is now ``cmd_count[2]`` to the command
register (an input port path), not the tag lookup. Global routing ends with
54 tracks over the adjusted capacity on 54 gcell edges, all with free tracks
(1.2: 31), and 4.1% of the die above what detailed routing can fill (1.2:
3.7%). Detailed routing and the ECO stage end with no markers.

Run 015
-------

Commit fca702d from a fresh clone, with build/ a link to an empty folder and
the locked limits copied in (no file changed), through::

    make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=8 RUN=015 \
        SIGNOFF_FLAGS=--record

on 2026-12-26 from 07:29 to 09:31 (2 hours 2 minutes). The build to the
hand-off took 10.5 minutes (to 07:40), the own checks 6 more, and the
sign-off ran from 07:46 to 09:31. The run's processes held at most 33.5 GB
together (sampled every 15 s), no swap. The final DEF's SHA-256 begins
d9e0d0480c39f545; a development build of the same inputs gave the same
bytes. The hand-off manifest is runs/015-handoff-manifest-1.3.txt.

Own checks: all 20 passed, each held to signoff/pending (empty) by
scripts/flow_gate.py.

The sign-off ended ``SIGNOFF PASS ccv: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, record`` and wrote 17 figures to
runs/signoff.csv, committed unedited in 5eda775. In part, as printed::

    PASS  slack        84 of 84 items passed, 1110 s
    PASS  ir           2 of 2 items passed, 1152 s
    PASS  drc          3 of 3 items passed, 1246 s
    PASS  routing      5 of 5 items passed, 1418 s
    PASS  mutants      2 of 2 items passed, 1518 s
    PASS  exceptions   3 of 3 items passed, 6137 s
    PASS  clocks       32 of 32 items passed, 6139 s
    PASS  constrained  33 of 33 items passed, 6139 s
    PASS  sdc          39 of 39 items passed, 6150 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 183 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ccv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 014)
     - release 1.3 (run 015)
   * - setup slack, SS
     - +10.2 ps
     - +12.0 ps
   * - hold slack, FF
     - +5.3 ps
     - +5.2 ps
   * - static drop, VDD and VSS
     - 2.09%, 2.33%
     - 2.14%, 2.35%
   * - power at the workload
     - 93.90 mW
     - 94.19 mW
   * - synthesized and placed cells
     - 87,886, 106,037
     - 89,123, 107,475
   * - wire length
     - 779,265 um
     - 785,103 um
   * - timed and excepted endpoints
     - 167,387, 5,208
     - 167,504, 5,260
   * - mutants, default draw
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

Excerpt: runs/015-signoff-excerpt-1.3.txt.

More draws
----------

On the same GDS, ``signoff run signoff/ccv.toml --only drc --seed N -j 1``
ran with seeds 2 to 5, each in its own ``--out`` folder beside the sign-off
(33 minutes each): each ended ``PASS drc 3 of 3`` with 0 violations in its
72 windows. scripts/drc_windows.py counted 211 of the die's 357 windows over
the five draws; the other 146 were in none.

``make ir-offsets`` on run 015's build (after the run, the sign-off's drop
check with the bump array moved half a pitch): at most 2.25% VDD (x) and
2.13% VSS (y), each ``PASS ir 2 of 2``.

``signoff run signoff/ccv.toml --only mutants --seed N -j 4`` on the tree of
8e23721 (the RTL and bench of fca702d): seed 2 caught 28 of 30 and 18 of 20 in
control logic, seed 3 29 of 30 and 17 of 20, the counts of release 1.2's
draws with those seeds. The default draw's new survivor is ``u_tap.status_valid
is never reset``: no capture can follow ``jtag_trst_n`` closely enough to
show it. A check in the TAP (the BIST status is never 1 while
``jtag_trst_n`` is low) and the ``tap_bist`` step above answer it: on a copy
of the RTL without that reset, ``tap_bist`` failed on the check at 127.8 us.
The sign-off strips the check and still counts the mutant.

CI
--

A clean checkout of fca702d passed ``.ci/run`` with an empty HOME in 1,144 s
(19 minutes) on 8 threads, beside run 015's build. An earlier checkout of
1ce7a85 failed it in the chain check on the 75.3 um stitch, as it must.
A clean checkout of 320ae31 (this record's first version, and the TAP map
check reading release 1.3's IDCODE line) passed it in 1,169 s, the lane runs
reporting their two listed misses.

What failed or went unchecked
-----------------------------

- The run with the release bars was not made on 1.3, and 1.3 has no tag.
- At two and three lanes ``lane_hits`` fails (22 and 39 edges), a listed
  miss; the signed-off level has one lane.
- The latency bound now needs ``tri_ready`` high from the second edge before
  a beat, one edge more than 1.2 stated.
- Release 1.3 keeps 1.2's IDCODE.
- The VSS drop has 0.05 points of margin with the bump array centred
  (2.35% against 2.4%).
- DRC: 146 of the 357 windows were in none of the five draws.
- The Murphi models were not run again (their files and the slot protocol
  did not change).
- The equivalence proof at one lane of the three-lane walk (Yosys, old RTL
  against new) and the random power-up runs are scratch runs, not
  committed.
