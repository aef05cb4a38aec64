Run 016: the latency bound at two and three lanes
==================================================

Release 1.3 (main at 96afcc9) met the 18-edge bound at one lane, the
signed-off level, but not at two and three lanes, where two lane runs of the
bench stayed in CI as listed misses. This run mends that in the RTL and
checks it with the bench at one, two and three lanes. It is not a layout
run: at one lane the synthesized netlist is run 015's byte for byte, so run
015's layout and sign-off stand.

Cause
-----

At two and three lanes the lanes decide more triangles a clock than ``tri``
carries, and which survive is known only at the end of the lane, so the
block takes beats whose hit triangles then queue behind survivors. The
interface lets such a triangle leave late only behind a port that is busy in
every cycle. Two things broke that.

The merge took entries in dealing order from per-lane FIFOs that held every
entry, ``LANES`` a clock with at most one survivor. A run of culled
triangles behind queued survivors therefore took merge cycles of its own,
with ``tri`` idle, while the hit triangle behind them had already passed its
bound. The new bench run ``culled_runs`` shows it on 96afcc9: a strip of
survivors with two beats of one repeated index in every ten (eight culled
triangles), offered at full rate, fails at 23 edges at two lanes and 37 at
three. ``lane_hits`` failed the same way (22 and 39), and so did
``review_cases`` at three lanes (22 edges), which is not among the lane
runs.

Once the merge was mended, the random part of ``culled_runs`` (3,000 beats
of hit lists and strips with packets among them) still failed at three lanes
with 19 edges and ``tri`` idle. The room rule counts index positions, but the
assembler takes a step for each of a beat's four positions, present or not,
and a packet takes a clock of its own and ends the clock of the beat before
it. A run of short beats and packets within 16 positions took up to 16
clocks to walk, so a new beat reached the lanes too late. Scratch copies of
the case with other generator seeds had shown it first (2 of 20 seeds, each
with 300 random beats).

Fix
---

In the retire stage, at more than one lane, the FIFOs now hold survivors
alone, stored in turn across them, so the merge takes one survivor a clock
however many culled entries lay between two. A culled triangle or mark-only
entry is dropped as it leaves its lane and gives its lane credit back at
once; the assembler takes a second credit return per lane for that. What
the dropped entry releases goes with the survivor before it when that one
arrives in the same clock or is the last one stored, else with the next
survivor, whose release mark already covers it, or through the merge
register alone once no survivor is stored. A first version sent every
dropped entry's release with the next survivor, which held slots a clock
longer and cut new vertices at two and three lanes from 951 to 940 per
1,000 clocks; releases now come no later than with the old merge.

In the command input, at more than one lane, ``cmd_ready`` also needs a beat
taken at the next edge to start its walk in time. A second count of the walk
ahead, in steps at ``LANES`` a clock, charges four steps for a beat and
``2 * LANES - 1`` for a packet, kept like the one-lane count. The limit is
``8 * LANES - 4`` steps (20 at three lanes), less the cost of a command at
the current edge, derived in the specification (section Pipeline and the
18-cycle bound). A first version scaled the one-lane limit instead (12 at
three lanes) and cut the polygon strip at three lanes to 2,666 per 1,000
clocks.

At one lane neither change is built (both sit behind the ``LANES``
parameter).

Runs
----

On the final RTL (b96ae6b), with ``make lanes-bench`` and extra runs given
by ``LANES_RUNS``, each against the same runs on 96afcc9 with the same case
files:

.. list-table::
   :header-rows: 1

   * - run
     - 96afcc9, two lanes
     - b96ae6b, two lanes
     - 96afcc9, three lanes
     - b96ae6b, three lanes
   * - ``culled_runs``
     - fails, 23 edges
     - passes, worst 33 edges (1,902 of 4,662 behind a busy port)
     - fails, 37 edges
     - passes, worst 52 edges (2,850 of 4,662)
   * - ``lane_hits``
     - fails, 22 edges
     - passes, worst 33
     - fails, 39 edges
     - passes, worst 49
   * - ``review_cases``
     - passes, worst 25
     - passes, worst 29
     - fails, 22 edges
     - passes, worst 37
   * - ``polygon_strip``, strip triangles per kcycle
     - 2,000
     - 2,000
     - 2,998
     - 2,998
   * - ``workload``, strip triangles per kcycle
     - 2,000
     - 2,000
     - 2,001
     - 1,998
   * - ``unique``, new vertices per kcycle
     - 951
     - 951
     - 951
     - 951
   * - ``survivors``, survivors per kcycle
     - 1,000
     - 1,000
     - 1,000
     - 1,000

``topologies``, ``special_values``, ``crossings``, ``tap_bist``, both
``bist_fault`` runs, ``resets`` and ``configs`` from random power-up states
pass on both commits at both lane counts. ``culled_runs`` passes at one lane
on both (worst 18 edges). At three lanes the workload's ``tri`` transfers
are those of 96afcc9 cycle for cycle; its figure is measured at the command
port, whose beats are now taken earlier, so it reads 1,998 against 2,001.
The worst latencies behind a busy port stay under the 64-edge limit; the
limit is met in these runs, not derived.

Scratch probes (not kept): ``culled_runs`` and ``lane_hits`` generated with
40 other seeds (300 random beats each) passed at two and three lanes on
b96ae6b, and 20 more seeds with 3,000 random beats each, as committed, also
passed (worst 52 edges).

One lane
--------

Synthesis of b96ae6b at one lane (``make synth SYNTH_THREADS=8`` into a
folder of its own) gave the netlist of run 015 byte for byte (SHA-256
d21c7507e5eaaacf…). The equivalence checker proved run 015's synthesized
netlist equal to the RTL of b96ae6b (``make equiv`` with
``EQUIV_NETLIST`` set to that netlist, 7 s). On a copy of the RTL whose
one-lane FIFO takes a wrong arrival bit the same proof failed, without an
answer after 427 s (exit 2), which counts as a failure.

``signoff run signoff/ccv.toml --only lock,design,bench,coverage,mutants``
on b96ae6b passed: 16 of 16 bench runs, lines 99.83% (1,793 of 1,796;
run 015: 1,786 of 1,789) and branches 97.96% (721 of 736; run 015: 711 of
726), mutants 28 of 30 and 19 of 20 with the three survivors listed in the
README. The default draw
moved by one mutant because the retire stage's text changed (a stuck
``merge_anchor`` bit gave way to an inverted ``tri_valid`` in its idle term,
both caught).

CI
--

A clean checkout of c631e28 (the documents on top of b96ae6b) passed
``.ci/run`` with an empty HOME in 1,186 s, every lane run passing and no
listed miss. Its build, through detailed routing and the ECO stage at 8
threads, ended in run 015's final DEF and final netlist byte for byte
(SHA-256 d9e0d0480c39f545… and 869eb7ab3882739d…, the latter as in run
015's hand-off manifest).

Not run, and why
----------------

No layout, gate-level simulation or sign-off ran: the one-lane netlist is
unchanged, and the signed-off layout is run 015's. The levels at two and
three lanes are not synthesized or laid out; their latency rests on the
bench runs above, not on a proof. The simulator's ``resets`` run without a
random power-up state fails at every lane count on both commits, at the
first edges, where ``core_reset`` is still unknown; CI runs it from random
power-up states, where it passes, and the sign-off bench runs it in its own
simulator.
