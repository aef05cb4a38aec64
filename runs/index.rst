Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - first synthesis, LANES 1, 2, 3
     - df77072
     - synthesis
     - -295 / -369 / -381 (estimate)
     - not recorded
     - not recorded
     - none
     - none
     - 18,451 / 24,637 / 30,521
   * - placement, LANES 2
     - df77072
     - placement
     - -140.1
     - -331,161
     - 28.6
     - not run
     - not run
     - 27,776 (with macros)
   * - placement, LANES 1
     - 53e7dc3 and later control edits
     - placement
     - -10.6
     - -208.8
     - 27.0
     - not run
     - not run
     - not recorded
   * - first full flow
     - 0d6624d (working tree)
     - GDS
     - 5.9
     - 0
     - 4.3 (FF)
     - none left
     - 0
     - 21,839 (with macros)
   * - full sign-off run
     - 0d6624d layout
     - sign-off
     - slack passed
     - 0
     - passed
     - none
     - drc, lvs passed
     - not recorded
   * - flow at the lane rebalance
     - 8413db1
     - detailed route
     - 10.1
     - 0
     - 3.2 (FF)
     - none left
     - 0
     - not recorded
   * - macro clock gates and the grid (run 003)
     - c0e8afe RTL, 2edcec6 grid
     - sign-off power and drop
     - 7.5
     - 0
     - 0.9 (FF)
     - none left
     - 0
     - not recorded
   * - release run on the frozen RTL (run 004)
     - 72d2642 (flow inputs of 1550f41)
     - sign-off, partly ended
     - 12.0 (flow), 16.7 (sign-off)
     - 0
     - 5.5 (flow), 5.4 (sign-off, FF)
     - 104 tracks over adjusted capacity, none short
     - 0
     - 21,784 (with macros)
   * - whole sign-off recorded (run 005)
     - 5b6adaa (flow inputs of 1550f41)
     - sign-off, every check ended: SIGNOFF OPEN, goals open
     - 12.0 (flow), 16.7 (sign-off)
     - 0
     - 5.5 (flow), 5.4 (sign-off, FF)
     - 104 tracks over adjusted capacity, none short
     - 0
     - 21,784 (with macros)
   * - trial layout at density 0.60 (run 007)
     - acec4a9
     - hand-off views and own checks; no whole sign-off
     - 23.4 (flow)
     - 0
     - 5.4 (flow, FF)
     - 21 tracks over adjusted capacity, none short
     - 0
     - 21,778 (with macros)
   * - closure sign-off from a clean checkout (run 008)
     - 30e5aba (flow inputs of the trial), record committed at 6db8a5f
     - sign-off, every check ended: SIGNOFF PASS; release run on its build
       at 6db8a5f: SIGNOFF PASS with the release bars (tag v1.0)
     - 23.4 (flow), 29.0 (sign-off)
     - 0
     - 5.4 (flow), 5.0 (sign-off, FF)
     - 21 tracks over adjusted capacity, none short
     - 0
     - 21,557 (15,237 cells, 6,320 macros)
   * - 1.0 rebuilt with zero GDS header dates (run 009)
     - 2af0f2d
     - hand-off views and own checks; sign-off stopped during its audit
       (23 checks passed)
     - 23.4 (flow)
     - 0
     - 5.4 (flow, FF)
     - 21 tracks over adjusted capacity, none short
     - 0
     - 21,557 (the same layout as run 008)
   * - release 1.1 ECO and both sign-offs (run 010)
     - ac542c4
     - both levels to GDS and hand-off, every own check passed; 1.0 sign-off PASS; 1.1 sign-off FAIL on faults alone (3 of 8, copies lacking a built file; 8 of 8 with the fix, alone)
     - 23.4 (flow, both levels); new paths +127.6
     - 0
     - 5.4 (flow, FF); new paths +8.3
     - no new overflow; 52 nets rerouted incrementally
     - 0
     - 21,560 (15,239.8 cells, 6,320 macros)
   * - release 1.1 sign-off and release run (run 011)
     - 7e3076d
     - both levels rebuilt byte for byte as run 010, every own check passed; ccv and ccv_eco1 SIGNOFF PASS with the release bars (faults 8 of 8, record 19 of 19 each)
     - +29.0 (sign-off, SS)
     - 0
     - +5.0 (sign-off, FF)
     - as run 010
     - 0
     - 21,560 (the same layout as run 010)
   * - releases 1.0 and 1.1 rebuilt from tag v1.1 (run 012)
     - 7e3076d
     - both hand-offs, every view equal to runs 009 and 011's manifests
     - as runs 008 and 011
     - 0
     - as runs 008 and 011
     - as runs 008 and 010
     - 0
     - as runs 008 and 010
   * - release 1.2, the tapeout base (run 013)
     - a2e02ff
     - level to GDS and hand-off in 14 minutes, every own check passed; sign-off with the release bars FAIL on record alone (excepted_endpoints 5,208 against run 008's 5,204 in runs/signoff.csv), 29 checks passed
     - +10.2 (sign-off, SS); +1.5 (flow)
     - 0
     - +5.3 (sign-off, FF)
     - 31 tracks over adjusted capacity, none short
     - 0
     - 21,945 (15,625 cells, 6,320 macros)
   * - release 1.2 signed off (run 014): whole recording run, then the release run
     - c8d7576 (tag v1.2)
     - recording run on run 013's layout SIGNOFF PASS; release run from a clean checkout, layout and 38 views equal to run 013's, every own check passed, sign-off with the release bars SIGNOFF PASS (30 passed, record 19 of 19)
     - +10.2 (sign-off, SS)
     - 0
     - +5.3 (sign-off, FF)
     - 31 tracks over adjusted capacity, none short
     - 0
     - 21,945 (15,625 cells, 6,320 macros)
   * - release 1.3, four RTL corrections laid out afresh (run 015)
     - fca702d (runs/signoff.csv in 5eda775)
     - level to GDS and hand-off in 10.5 minutes from a clean checkout, every own check passed; whole sign-off with ``--record`` SIGNOFF PASS (29 passed); a first start on b758f7b was stopped in its own checks for a 75.3 um scan stitch
     - +12.0 (sign-off, SS); +8.7 (flow)
     - 0
     - +5.2 (sign-off, FF)
     - 54 tracks over adjusted capacity, none short
     - 0
     - 22,030 (15,710 cells, 6,320 macros)
   * - latency bound at two and three lanes (run 016)
     - b96ae6b
     - bench at one, two and three lanes; synthesis at one lane, run 015's netlist byte for byte, proved equal to the RTL; function levels of the sign-off passed; no layout
     - run 015's layout
     - run 015's layout
     - run 015's layout
     - not run
     - not run
     - 22,030 (run 015's netlist)

runs/signoff.csv is generated: the sign-off command writes it with
``--record``. It was committed unedited from run 005, again from run 008,
whose placement had moved the figures, from run 010, which added
``ccv_eco1``'s rows, and for release 1.2 from a run with ``--record --only
bench,size,placement,slack,power,routing`` on the build of cab2b1c, the same
layout as run 013's, which left the timing audit's figures at run 008's.
Run 014 wrote it again with a whole ``signoff run signoff/ccv.toml
--record`` on the same layout. A release run cannot record, and a later
whole run compares its main figures with the file (within 2%, counts
exactly); runs 013 and 014 did so. Run 015 wrote it for release 1.3 with a
whole ``make signoff`` with ``SIGNOFF_FLAGS=--record`` from a clean checkout
of fca702d.
