Closure sign-off from a clean checkout
======================================

This run took commit 30e5aba from an empty build folder to GDS and the
hand-off views, ran the project's own checks and then the whole sign-off,
with ``make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=8`` on
2026-12-24. The checkout was a fresh clone, and build/ a link to an empty
folder. Its flow inputs are those of the trial layout of run 007 (density
0.60, pins from flow/ccv/pins.txt), and every view that ``make handoff``
writes but the GDS has the same SHA-256 as the trial's. The GDS writer put
the time of the build into the library and structure headers then, so
ccv.gds differed from the trial's in those dates alone, and no rebuild could
give its checksum again (corrected in run 009, which writes the headers
with zero dates). It is the first run at these
commits in which every sign-off check ended, and it wrote runs/signoff.csv
anew with ``--record``, which ``make signoff`` passes: the placement at
density 0.60 had moved the recorded figures of run 005 (wire length from
747,499 to 769,388 um, setup slack from +16.7 to +29.0 ps, hold slack from
+5.4 to +5.0 ps, power from 94.15 to 94.00 mW, cell area from 15,243 to
15,237 um2). The file was committed unedited at 6db8a5f.

Verdict: ``SIGNOFF PASS`` at ``ccv``, 29 checks passed, five not
applicable, the eight ``[[fault]]`` entries caught, every own check passed,
and signoff/pending empty. The level is signed off.

Times on this machine (15 cores): the flow to the hand-off views 12 minutes
(15:26 to 15:38), the own checks 3 minutes, the sign-off command 2 hours 34
minutes (15:41 to 18:15), most of it in the per-port timing audit, whose
``bist`` session at SS ran alone for its last hour.

Flow
----

Every stage gave the trial's figures to the tenth of a picosecond, since its
inputs and thread counts were the same:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
   * - placement
     - 4.9
     - 0
     - (estimate)
   * - clock tree
     - 17.4
     - 0
     - 5.2
   * - global route
     - 14.4
     - 0
     - 6.1
   * - detailed route
     - 23.4
     - 0
     - 5.4
   * - ECO stage
     - 23.4
     - 0
     - 5.4

Global route left 33 tracks over the adjusted capacity after its own
iterations and 21 after the repair stage's incremental route, on 21 gcell
edges, none short of real tracks. Detailed routing ended with an empty
marker report, and the antenna check found no violation. Synthesis gave
87,021 cells (87,004 in sign-off's count), 17,566 of them registers; the
final netlist has 102,541 placed cells.

Own checks
----------

Every own check of ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan
     - die 161.89 x 205.74 um, starting utilization 61.8%, 17 of 17 macros
       facing their unit, 0 pins off flow/ccv/pins.txt, M7 blockage 834 of
       2,530 tracks (33.0%) in 53 bands
   * - cell mix
     - SLVT 14.22% of cells (under 28%), hold buffers 2.32% of cell area
       (4,517 buffers, under 7%)
   * - scan chains
     - 16 chains of 1,094 or 1,095 flops, 17,510 in all, longest stitch
       21.8 um, no lockup latch
   * - clock tree
     - ``clk`` insertion 324.8 ps mean at SS, skew 28.1 ps over 17,510
       registers; port registers at most 15.0 ps from the mean at SS (limit
       30); macro clock pins at most 17.0 ps from the register mean; worst
       clock-pin slew 28.6 ps at TT (limit 60), 38.3 ps at SS (not judged)
   * - scan shift
     - all 16 chains shifted on the final netlist, 0 wrong bits, 2,190
       shift cycles at 4 ns
   * - BIST
     - every macro saw the whole March through the TAP on the final
       netlist (320 reads and writes a register file, 1,280 a queue SRAM);
       pass, no failing macro, done in the eighth poll, 3,300 ``clk``
       cycles after the request's shift began
   * - four-state check
     - 2,108 ``clk`` and 75 TCK checks on the final netlist from X
   * - netlist faults
     - scan shift (two copies), BIST and the four-state check each fail on
       their bad copies of the netlist (four)
   * - review faults
     - R15 to R20 each fail on their bad copies of the RTL (eight), and the
       RTL passes
   * - equivalence
     - synthesized netlist equal to the RTL (11 s), final netlist equal to
       the synthesized one register by register (3 s)
   * - check faults
     - the floorplan, cell-mix, clock and chain checks and the flow gate
       each fail on their bad input (eight)

Sign-off
--------

``signoff run signoff/ccv.toml -j 8 --record`` (1.6d), the summary lines as
printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 51 s
    PASS  placement    4 of 4 items passed, 71 s
    PASS  structure    6 of 6 items passed, 75 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  grid         7 of 7 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 208 s
    PASS  crossings    13 of 13 items passed, 264 s
    PASS  coverage     3 of 3 items passed, 266 s
    PASS  bench        16 of 16 items passed, 330 s
    PASS  lvs          7 of 7 items passed, 606 s
    PASS  macros       11 of 11 items passed, 820 s
    PASS  rtl          6 of 6 items passed, 878 s
    PASS  power        4 of 4 items passed, 1436 s
    PASS  gatesim      24 of 24 items passed, 1470 s
    PASS  parasitics   3 of 3 items passed, 1532 s
    PASS  electrical   25 of 25 items passed, 1533 s
    PASS  slack        84 of 84 items passed, 1542 s
    PASS  corners      17 of 17 items passed, 1542 s
    PASS  ir           2 of 2 items passed, 1685 s
    PASS  drc          3 of 3 items passed, 1822 s
    PASS  routing      5 of 5 items passed, 2020 s
    PASS  mutants      2 of 2 items passed, 2113 s
    PASS  exceptions   3 of 3 items passed, 8999 s
    PASS  clocks       32 of 32 items passed, 9000 s
    PASS  constrained  33 of 33 items passed, 9001 s
    PASS  sdc          39 of 39 items passed, 9002 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 235 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ccv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

runs/008-signoff-excerpt.txt is the excerpt of the run's report.json that
scripts/signoff_excerpt.py wrote: every check, the worst paths and the
figures.

Worst paths
~~~~~~~~~~~

Setup is read at SS and hold at FF, where each is worst; both are given at
both corners. ``func``, ``capture`` and ``bist`` share the 709-ps clock
and give the same paths.

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - setup at FF
     - hold at FF
     - hold at SS
   * - ``func``, ``capture``, ``bist``
     - +29.0 ps, inside the reciprocal's second-step estimate (an adder-tree
       register to ``u_tree.sum[47]``)
     - +156.9 ps, ``vtx_valid`` to the vertex input's clock-gate enable
     - +5.0 ps, ``u_retire.tri_data[654]`` to the scan input of
       ``tri_data[653]``
     - +16.6 ps, the same path
   * - ``shift``
     - +1,541.1 ps, ``scan_en`` to an attribute write gate's test enable
     - +1,944.1 ps, ``scan_en`` to the retire output gate's test enable
     - +5.0 ps, the same path as in ``func``
     - +16.6 ps, the same path

At the ports: output setup +98.1 ps at SS (``miss_valid``), output hold
+42.7 ps at FF (``vtx_credit``). At TT: setup +112.4 ps, hold +8.7 ps.

Other items
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ir (static drop, workload load, bumps centred)
     - VDD 2.10% (14.7 mV) at lane 0's corner 2 cull-record macro, VSS
       2.34% (16.4 mV) at corner 0's word 0 attribute macro, against 2.4%
   * - power
     - 94.00 mW on the workload run, ``func``, TT: macros 58.93, registers
       17.83, clock 8.67, combinational logic 8.57; leakage 2.44 mW at TT;
       100% of 432,691 pins annotated
   * - clocks
     - 17,583 clock pins on a built tree in each mode; ``clk`` port
       registers at most 15.6 ps from the mean at SS (limit 35.45), 10.1
       at TT, 9.4 at FF; in ``shift`` 16.2 ps over 17,510 registers (limit
       200); clock-pin slew 27.7 ps at TT (limit 60)
   * - electrical
     - 0 pins over the slew or capacitance limit; worst slew 225.7 ps at SS
       (limit 320)
   * - constrained
     - 0 unconstrained endpoints, inputs, outputs or register clocks in any
       mode; every path between clocks timed or bounded; ``rst_n`` and
       ``jtag_trst_n`` timed by ``set_max_delay`` alone
   * - exceptions
     - 18, each with a reason, each matching real paths, none a blanket
   * - goals
     - strip 1,000 (at least 950), new vertices 951 (at least 950),
       survivors 1,000 (at least 950), die area 33,308 um2 (at most 33,308)
   * - coverage
     - lines 99.82% (1,686 of 1,689), branches 97.46% (651 of 668)
   * - mutants
     - 29 of 30 caught (85% wanted), control 19 of 20 (70% wanted);
       survivors 17 (the BIST sequencer's address reset on abort) and 95
       (``offset`` bit 0 on the assembler's hold path)
   * - faults
     - the eight bad copies of the RTL (R15 to R20) each caught by the bench
       test that covers them
   * - routing, lvs, drc
     - 0 opens and shorts in 108,640 nets, 0 rule violations; the GDS
       holds every wire, via and pin of the database; 0 DRC violations in
       72 of 357 windows

Notes of the run, as printed: the DRC deck ran on 72 of the die's 357
windows and did not judge 73,133 markers in 16 rules that stock blocks break
too; the macros are black boxes there and in LVS, where ASAP7 has no deck and
only the metal and vias were traced to the cells' pins; paths through the
macros are estimates, since their timing views are typical only; one set of
RC rules serves the slow and the fast corner; the equivalence and RTL
checks compare with ``scan_en`` at 0; the fault copies lack 40 built files
over 1 MB, since the project is over 3 GB.

Drop with the bump array moved
------------------------------

The same commands as ``make ir-offsets`` (each position the sign-off's own
drop check, ``signoff run --only ir -j 4``, on a copy of the configuration
that differs only in the feed points) ran on this run's layout while its
sign-off went on, each in its own output folder:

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

Every position passes 2.4%, within 0.01 points of run 005's figures, so the
block needs no offset rule.

Alongside
---------

- The slot-protocol models (``make model``, Murphi through rumur, installed
  from Debian for this) ran at 13209c4, whose model files are those of
  30e5aba: ``MODEL PASS``. The message model explored 18,864,592 states and
  the pipeline model 9,744,655, both with no error, the five case models
  passed, and each of the nine models without a fix found its fault
  (deadlock, stale lookup, anchor reuse, slot reuse in flight).
- A clean checkout of 13209c4 (30e5aba with the picture test and the
  integration notes) passed ``.ci/run`` with an empty HOME in 26 minutes,
  while the sign-off's last audit ran.
- ``make handoff RUN=008`` at 6db8a5f wrote the views again from this
  build (nothing was rebuilt, since the flow inputs are the same) and
  MANIFEST.txt, copied to runs/008-handoff-manifest.txt. ``make pin-file``
  wrote flow/ccv/pins.txt again unchanged.
- ``make check-picture`` on this build at 6db8a5f (where it joined the own
  checks, after run 008 had started) passed: both picture scripts stopped
  on each of their six bad inputs.
- The sign-off's DRC on three other draws of its windows
  (``signoff run --only drc --seed 2``, 3 and 4, each 72 of 357 windows)
  passed with 0 violations each. How many distinct windows the four draws
  cover together was not counted.

Release run
-----------

``signoff run signoff/ccv.toml --release -j 12 --out build/signoff/release``
ran on this build in a checkout of 6db8a5f (clean, the committed
runs/signoff.csv in place) from 18:25 to 20:31. Its record check held the
figures to the file that run 008 had written. The summary lines as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    6 of 6 items passed, 79 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  bench        16 of 16 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  rtl          6 of 6 items passed, 675 s
    PASS  macros       11 of 11 items passed, 809 s
    PASS  crossings    13 of 13 items passed, 924 s
    PASS  mutants      2 of 2 items passed, 944 s
    PASS  drc          3 of 3 items passed, 956 s
    PASS  gatesim      24 of 24 items passed, 957 s
    PASS  lvs          7 of 7 items passed, 961 s
    PASS  power        4 of 4 items passed, 1084 s
    PASS  ir           2 of 2 items passed, 1231 s
    PASS  parasitics   3 of 3 items passed, 1381 s
    PASS  electrical   25 of 25 items passed, 1382 s
    PASS  slack        84 of 84 items passed, 1390 s
    PASS  corners      17 of 17 items passed, 1390 s
    PASS  routing      5 of 5 items passed, 1556 s
    PASS  exceptions   3 of 3 items passed, 7069 s
    PASS  constrained  33 of 33 items passed, 7071 s
    PASS  clocks       32 of 32 items passed, 7072 s
    PASS  sdc          39 of 39 items passed, 7074 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 224 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ccv: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equalled run 008's (record 19 of 19), and nothing was open, so
the release bars passed. The tag ``v1.0`` names commit 6db8a5f. Excerpt:
runs/008-release-excerpt.txt.
