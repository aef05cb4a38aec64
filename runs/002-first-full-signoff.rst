First full sign-off run
=======================

The first whole ``signoff run`` took the routed layout of the first full
flow (commit 0d6624d). Its synthesized netlist was rebuilt from a newer
working tree while it ran, so the RTL comparison below is stale and the run
is a record of the layout only. It did not finish the clock, constraint and
goal checks before the session ended.

Passed: lock, size, design, structure, placement, grid, equiv, lvs, bench,
power, coverage, macros, parasitics, electrical, slack (84 of 84), corners,
routing, gatesim, drc and mutants.

Failed::

    FAIL  crossings    4 of 8 items passed
          unlisted/func: 1236 crossings with no [[crossing]] entry:
          rst_n (asynchronous) to u_vertex_write.cr_wen (clk), ...
    FAIL  ir           0 of 2 items passed
          drop/VDD: 7.3083 % (at most 2.4), 51.2 mV at
          g_lane[0].u_lane.corner[2].u_record.u_macro (94.468, 15.504)
    FAIL  rtl          5 of 6 items passed
          registers: 288 of 16456 registers' next states differ

Crossings: synthesis had folded the test-mode reset mux into every
register's reset logic, so case analysis on the TAP's test-mode register
no longer cut ``rst_n`` from the core. The select is now one instantiated
cell (``ccv_reset_select``), and the crossing entries are listed. Not yet
re-run.

IR drop: the grid stage's own analysis gave 1.7% because it set M8 and M9 to
8.4e-3 ohm a square, where sign-off takes 0.40. The mesh and the feed points
(one strap under each bump) must be sized again with sign-off's
resistances. Not yet done.

RTL: the layout was older than the RTL it was compared with. Not re-run.
