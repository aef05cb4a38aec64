Whole sign-off on the frozen RTL
================================

This run took the frozen RTL (commit c0e8afe) from a clean build folder to
GDS and the hand-off views with ``make signoff SYNTH_THREADS=8
PNR_THREADS=8`` at commit 72d2642, whose flow inputs are those of 1550f41.
The same checkout had first passed ``.ci/run`` with an empty HOME, whose
layout stages the sign-off then reused unchanged. The run was the first whole
sign-off since the macro clock gates, the wider mesh and the new scan order
(run 003), and the first whose netlist, layout and RTL all come from one
commit.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
     - area (um2)
     - utilization
   * - placement
     - 8.7
     - 0
     - 29.6 (estimate)
     - 21,048
     - 65%
   * - clock tree
     - 6.9
     - 0
     - 5.3
     - 21,540
     - 66%
   * - global route
     - 6.3
     - 0
     - 6.3
     - 21,784
     - 67%
   * - detailed route
     - 13.7
     - 0
     - 5.5
     - 21,784
     - 67%
   * - ECO stage
     - 12.0
     - 0
     - 5.5
     - 21,784
     - 67%
   * - final, extracted (SS and FF SPEF)
     - 14.7
     - 0
     - 5.5
     - 21,784
     - 67%

Global routing left 104 tracks over the adjusted capacity on 103 gcell
edges (M3 46, M5 32, M7 21), with no edge short of real tracks. The tightest
spot is at (14.8, 120.8) um in the west column of cull-record macros, at 112%
of what detailed routing can fill. Detailed routing finished with no
violations and no antenna faults, so the overflow was not chased further.

Sign-off
--------

``signoff run signoff/ccv.toml -j 4 --record`` (1.6d)::

    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        84 of 84 items passed
    PASS  corners      17 of 17 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   frozen, rebuilt, antenna

The clock, constraint, goal, fault, record and level items had not ended
when this record was written, after more than three hours. Their per-port
timing audit ran on one thread a mode and took about 100 minutes for each of
``shift`` and ``func`` at SS. The goal item is expected to fail on the strip
figure (1,000 against 1,900), which its pending row lists.

Notes of the run: the DRC deck ran on 72 of the die's 357 windows and did
not judge 77,583 markers in 16 rules that stock blocks break too; power
takes the macros only from their Liberty and the configured macro power;
paths through the macros are estimates, since their timing views are
typical only.

Worst slack of each mode and corner, from the sign-off timing tables:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``, ``capture``, ``bist``
     - 16.7 ps
     - 110.1 ps
     - 159.0 ps
     - 18.5 ps
     - 9.8 ps
     - 5.4 ps
   * - ``shift``
     - 1,395 ps
     - 1,672 ps
     - 1,826 ps
     - 18.5 ps
     - 9.8 ps
     - 5.4 ps

Static drop at the workload, VDD and VSS each fed at the 84 points under
their pads::

    VDD  Worstcase IR drop: 1.47e-02 V  Percentage drop: 2.10 %
    VSS  Worstcase IR drop: 1.63e-02 V  Percentage drop: 2.34 %

Own checks
----------

Every check of ``make signoff`` passed except the final netlist's
equivalence, which this run still took directly against the RTL:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan
     - die 161.89 x 205.74 um (1.271 tall), starting utilization 61.8%,
       17 of 17 macros facing their units, M7 blockage 33.0% in 53 bands
   * - cell mix
     - SLVT 12.75% of 102,497 cells, hold buffers 2.22% of cell area
   * - scan chains
     - 16 chains of 1,094 to 1,096 flops (spread 0.18%), longest stitch
       18.6 um, no lockups, 3 synchronizers in order, ``scan_en`` on 983
       buffers
   * - clock tree
     - ``clk`` insertion 325.2 ps and skew 27.7 ps at SS (243.7 and 25.5 at
       TT, 198.6 and 25.5 at FF), port registers within 11.8 ps of the mean,
       macro clock pins within 10.2 ps
   * - scan shift, memory BIST, four-state reset check on the final netlist
     - pass, and each fails on its bad copy of the netlist
   * - review rules R15 to R20
     - pass on the RTL, and each of the eight bad copies of the RTL fails
   * - equivalence of the final netlist to the RTL
     - no answer (exit 2) after 576 s, 490 reference registers without a
       partner

The final netlist is now proved through the synthesized one instead: the
synthesized netlist against the RTL (17 s), then the final netlist, chains
stitched and ``scan_en`` low, against the synthesized netlist register by
register (7 s). Both pass on this layout, and a copy of the final netlist
with one AND gate made an OR fails the second proof. ``make signoff`` and CI
run that pair from the next commit on.

A clean checkout of commit f39f912, which carries the paired proof, passed
``.ci/run`` with an empty HOME, the final netlist's two proofs included (14 s
and 8 s).

Not checked here: antenna rules (the kit has none), power with glitches (the
activity comes from a simulation without cell delays), and the macros'
timing and power beyond their typical-only Liberty.
