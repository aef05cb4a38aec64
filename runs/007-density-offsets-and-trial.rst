Placement density, bump offsets and a trial layout
====================================================

This record covers the work towards the closure run on the re-locked limits
(strip goal 950 for one lane, die area at most 33,308 um2). It holds no
whole sign-off: the whole run takes about 2 hours 45 minutes, and none was
started at these commits. The design is therefore still not signed off.

Global-route overflow
---------------------

Runs 005 and 006 reached detailed routing with 104 tracks over the adjusted
capacity. We read the congestion report by position before changing
anything. Of the overflowing gcell edges, all but a handful lay in the west
column between x = 10 and 35 um and y = 80 and 140 um, 20 to 45 um west of
the queue macros' pin edge (x = 57.5 um). The cells there are the tag
lookup's registers and its select logic (AO32, AO221 and AO332 gates, about
6,300 cells in that window), placed at the global placer's target density of
0.70 inside the west fence. So the cause was the tag lookup packed too
densely, not the queue macros as a wall between the assembler and the lane
band: the queue macros' edges and the two gaps beside them were not among
the hot spots.

Three changes were tried, each from the same grid database, at 4 threads,
and judged at global route. The routability-driven option on the
timing-driven placement changed nothing (same overflow to the track, same
slack).

.. list-table::
   :header-rows: 1

   * - placement
     - overflow before / after repair (tracks)
     - setup at tree (ps)
     - setup at global route (ps)
     - hold at global route, FF (ps)
   * - density 0.70 (runs 005, 006)
     - 104 / 104
     - +6.9
     - +6.3
     - +6.3
   * - density 0.60
     - 33 / 21
     - +17.4
     - +14.4
     - +6.1
   * - density 0.55
     - 36 / 17
     - +8.8
     - +9.4
     - +6.2
   * - 0.60, select gates padded one site each side
     - 108 / 58
     - -0.8
     - -7.1
     - +6.1

A density of 0.60 is kept (commit acec4a9). Routed, it gave +23.4 ps setup
at SS and +5.4 ps hold at FF, against +13.7 and +5.5 in run 005, with no
router DRC. The 21 tracks left are spread over the tag lookup and the
channel between the two attribute stacks, none short of real tracks. They
are listed as a weakness: we did not reach detailed routing with no
overflow.

Trial layout at 8 threads
-------------------------

``make handoff SYNTH_THREADS=8 PNR_THREADS=8 RUN=trial`` at commit acec4a9
rebuilt the level from the frozen RTL, with the pins placed from the pin
file and the new density. The netlist of synthesis is byte-identical to run
005's (the only RTL change since is an assertion). Every stage gave the same
figures as the 4-thread trial:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
   * - placement
     - +4.9
     - (estimate)
   * - clock tree
     - +17.4
     - +5.2
   * - global route
     - +14.4
     - +6.1
   * - detailed route
     - +23.4
     - +5.4
   * - ECO stage
     - +23.4
     - +5.4
   * - extracted, per corner
     - +23.4
     - +5.4

Own checks on that layout, all passing: floorplan (pin file item included,
0 pins off the file), SLVT share 14.22%, hold buffers 2.32% of cell area,
``clk`` skew 28.1 ps and insertion 324.8 ps at SS, port registers within
15.0 ps of the mean, macro clock pins within 17.0 ps, clock-pin slew 28.6 ps
at TT, chains, and on the final netlist scan shift through all 16 chains,
BIST of every macro through the TAP (status ff, pass, no failing macro) and
the four-state reset check. The hand-off folder was written with its resolved SDC per
mode, the TAP map and the manifest (37 views). A clean checkout of acec4a9
passed ``.ci/run`` with an empty HOME in about 20 minutes.

``signoff run signoff/ccv.toml --only slack,electrical -j 4`` on that
layout (23 minutes) passed slack 84 of 84 and electrical 25 of 25:

.. list-table::
   :header-rows: 1

   * - figure
     - run 005 (density 0.70)
     - trial (density 0.60)
   * - setup slack at SS, ``func``, ``capture``, ``bist`` (ps)
     - +16.7
     - +29.0
   * - hold slack at FF, every mode (ps)
     - +5.4
     - +5.0
   * - setup slack in ``shift`` at SS (ps)
     - +1,395
     - +1,541

Bump offsets
------------

``make ir-offsets`` ran the sign-off's drop check (``signoff run --only ir``)
on copies of the configuration whose feed points come from the array moved
half a pitch (25 um). It ran on the layout of run 005, before the density
change:

.. list-table::
   :header-rows: 1

   * - array
     - VDD
     - VSS
     - worst place
   * - centred (run 005)
     - 2.10%
     - 2.34%
     - VSS at the south-east attribute macro
   * - 25 um in x
     - 2.20%
     - 1.84%
     - cull-record macros
   * - 25 um in y
     - 1.67%
     - 2.11%
     - cull-record macros
   * - 25 um in x and y
     - 1.76%
     - 2.10%
     - cull-record macros

Every position passes 2.4%, so the grid was left as it is and no offset
rule is needed. The centred array stays the worst, with 0.06 points of
margin.

Not run
-------

- The whole sign-off at these commits, so ``goals``, ``record``, ``faults``
  and every layout check of the sign-off are not judged on the new layout.
  runs/signoff.csv is still run 005's, and the new placement will move its
  figures, so the closure run needs ``--record``.
- The bump offsets on the new layout.
