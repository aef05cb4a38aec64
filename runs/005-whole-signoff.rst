Whole sign-off recorded on the frozen RTL
=========================================

This run took the frozen RTL (commit c0e8afe) from an empty build folder to
GDS and the hand-off views, ran the project's own checks and then the whole
sign-off, with ``make signoff SYNTH_THREADS=8 PNR_THREADS=8
SIGNOFF_THREADS=8`` at commit 5b6adaa. Its flow inputs are those of 1550f41
and of run 004; it differs from run 004 only in the sign-off time-outs
(``patience`` 6 in place of 3) and in the equivalence of the final netlist,
which it proved through the synthesized netlist. It is the first run in
which every sign-off check ended, and it wrote runs/signoff.csv.

Verdict: ``SIGNOFF OPEN``. Every check passed except ``goals``, whose one
failing item is the strip figure that signoff/pending lists. The design is
therefore not signed off.

Times on this machine (15 cores): the flow to the hand-off views 11 minutes,
the own checks 2 minutes, the sign-off command 2 hours 34 minutes (9,235 s),
of which the per-port timing audit at SS took 22 minutes in ``shift``, about
an hour in each of ``func`` and ``capture``, and 1 hour 42 minutes in
``bist``, which started after ``shift`` ended.

Flow
----

Every stage gave the same figures as run 004, to the tenth of a picosecond,
since its inputs and thread counts were the same:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
   * - placement
     - 8.7
     - 0
     - (estimate)
   * - clock tree
     - 6.9
     - 0
     - 5.3
   * - global route
     - 6.3
     - 0
     - 6.3
   * - detailed route
     - 13.7
     - 0
     - 5.5
   * - ECO stage
     - 12.0
     - 0
     - 5.5

Synthesis gave 87,021 cells (87,004 in sign-off's count), 17,566 of them
registers; the final netlist has 102,497 cells.

Own checks
----------

Every own check of ``make signoff`` passed: floorplan (die 161.89 x
205.74 um, starting utilization 61.8%, M7 blockage 33.0%), cell mix (SLVT
12.75%, hold buffers 2.22% of cell area), scan chains (16 of 1,094 to 1,096
flops, longest stitch 18.6 um), clock tree (``clk`` insertion 325.2 ps and
skew 27.7 ps at SS), scan shift, memory BIST and the four-state reset check
on the final netlist, each of those three against its bad copy of the
netlist, the review rules R15 to R20 against their eight bad copies of the
RTL, and the two equivalence proofs of the final netlist (synthesized
netlist to RTL, then final to synthesized register by register).

Sign-off
--------

``signoff run signoff/ccv.toml -j 8 --record`` (1.6d), the summary lines as
printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 43 s
    PASS  placement    4 of 4 items passed, 61 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  structure    6 of 6 items passed, 82 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  bench        16 of 16 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  rtl          6 of 6 items passed, 652 s
    PASS  lvs          7 of 7 items passed, 675 s
    PASS  crossings    13 of 13 items passed, 724 s
    PASS  macros       11 of 11 items passed, 871 s
    PASS  power        4 of 4 items passed, 1435 s
    PASS  gatesim      24 of 24 items passed, 1461 s
    PASS  drc          3 of 3 items passed, 1602 s
    PASS  ir           2 of 2 items passed, 1649 s
    PASS  parasitics   3 of 3 items passed, 1715 s
    PASS  electrical   25 of 25 items passed, 1717 s
    PASS  slack        84 of 84 items passed, 1724 s
    PASS  corners      17 of 17 items passed, 1724 s
    PASS  mutants      2 of 2 items passed, 1962 s
    PASS  routing      5 of 5 items passed, 1981 s
    PASS  exceptions   3 of 3 items passed, 9231 s
    PASS  clocks       32 of 32 items passed, 9233 s
    PASS  constrained  33 of 33 items passed, 9233 s
    PASS  sdc          39 of 39 items passed, 9235 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ccv (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items of the run's report, excerpted:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - goals
     - strip 1,000 (at least 1,900), open on its pending row; new vertices
       951 (at least 950); survivors 1,000 (at least 950)
   * - slack, setup
     - +16.7 ps at SS in ``func``, ``capture`` and ``bist`` (``tri_ready``
       to the retire skid buffer's clock-gate enable), +110.1 at TT, +159.0
       at FF; ``shift`` +1,395 ps at SS (``scan_en`` to a scan enable pin)
   * - slack, hold
     - +5.4 ps at FF, +9.8 at TT, +18.5 at SS in every mode
       (``u_retire.tri_data[663]`` to the scan input of ``tri_data[656]``)
   * - slack, ports
     - output setup +83.8 ps at SS (``miss_slot[1]``), output hold +45.9 ps
       at FF (``tri_data[223]``)
   * - clocks
     - 17,583 clock pins on a built tree in each mode; ``clk`` port
       registers at most 11.4 ps from the mean at SS (limit 35.45), 9.0 at
       TT, 8.2 at FF; in ``shift`` 14.6 ps over 17,510 registers (limit
       200); clock-pin slew 29.3 ps at TT (limit 60)
   * - constrained
     - 0 unconstrained endpoints, inputs, outputs or register clocks in any
       mode; every path between clocks timed or bounded; ``rst_n`` and
       ``jtag_trst_n`` timed by ``set_max_delay`` alone
   * - exceptions
     - 18 exceptions, each with a reason, each matching real paths, none a
       blanket
   * - sdc
     - periods, uncertainty, derates, port budgets, drivers and loads hold
       at all three corners in all four modes
   * - ir
     - VDD 2.10% (14.7 mV), VSS 2.34% (16.3 mV) against 2.4%
   * - power
     - 94.15 mW on the workload run, ``func``, TT; 100% of 432,635 pins
       annotated
   * - mutants
     - survivors 17, 95 and 106, as in run 004

The figures that the run wrote to runs/signoff.csv: setup slack 0.016716 ns,
hold slack 0.005366 ns, power 94.15 mW, cell area 15,243 um2 (standard
cells), core area 32,518 um2, wire length 747,499 um, 167,351 timed
endpoints, 18 exceptions over 5,204 endpoints, and the three bench figures.
A later whole run compares its figures with these, within 2%.

Notes of the run, as in run 004: the DRC deck ran on 72 of the die's 357
windows and did not judge 77,583 markers in 16 rules that stock blocks break
too; the macros are black boxes there and in LVS, where ASAP7 has no deck and
only the metal and vias were traced to the cells' pins; power and drop take
the macros only from their Liberty and the configured macro power; paths
through the macros are estimates, since their timing views are typical only;
one set of RC rules serves the slow and the fast corner.

A clean checkout of commit 5b6adaa passed ``.ci/run`` with an empty HOME
while the sign-off ran (about 20 minutes).
