Macro clock gates and the power grid
====================================

The first full sign-off run (run 002) failed the static drop at 7.3% on VDD
and 6.6% on VSS against 2.4%. Its power run measured 185 mW, three times the
plan's estimate. The instance table put 7.75 mW into each 64x64 register file
and 3.9 mW into each SRAM, all of it internal power on the clock pins: the
macros' Liberty charges 1.345 pJ on each edge of ``rclk`` and ``wclk``,
whatever the enables do, and every macro clock toggled in every cycle. The
workload reads the attribute files in 43% of cycles and the cull records in
86%, and writes either in under 1%.

The drop map of run 002 had two causes. The east column of attribute macros
(93 mW) sat 30 to 42 mV down, and each cull-record macro added about 25 mV of
its own on top of the 25 mV around it, since its M4 supply rails crossed only
one or two of the core's M5 straps at 5.4 um.

Fixes, at commit c0e8afe (RTL) and 2edcec6 (grid):

- A clock gate on each macro port, enabled by the port's enable at the macro
  pins, ``scan_en`` on the test enable. The tree hangs the gates where the
  macros' own clock buffers stood.
- M5 straps at 1.62 um over every macro, joined to M4 and M6.
- The M8 and M9 mesh at the layers' maximum width of 2 um and a pitch of
  6.25 um, eight pairs a bump pitch, with source points on both straps of a
  pad's rail that lie under the pad (84 points a rail).
- The grid stage's drop analysis with the kit's resistances and the measured
  load. Loaded with run 002's instance table it read 50.4 mV at the cull
  record where sign-off read 51.2 mV.

``signoff run signoff/ccv.toml --only power,ir`` on the routed layout of
2edcec6::

    PASS  power        4 of 4 items passed, 479 s
    figures: power_mw=94.141 ir_drop_pct=2.336 ir_drop_mv=16.352
    VDD  Worstcase IR drop: 1.47e-02 V  Percentage drop: 2.10 %
    VSS  Worstcase IR drop: 1.64e-02 V  Percentage drop: 2.34 %

.. list-table::
   :header-rows: 1

   * - figure
     - run 002 (0d6624d)
     - run 003 (2edcec6)
   * - power at the workload
     - 185 mW
     - 94.1 mW
   * - macros (instance table)
     - 124 mW
     - 32 mW
   * - drop, VDD
     - 7.31%
     - 2.10%
   * - drop, VSS
     - 6.58%
     - 2.34%
   * - worst place
     - cull record, lane 0 corner 2 (94.5, 15.5 um)
     - attribute macro, corner 0 word 0 (135.1, 30.1 um), VSS

The VSS margin is small (0.06 points). The worst VSS area is the south-east,
where the bump over it is a VDD bump and the nearest VSS bumps stand 50 and
71 um away. M8 and M9 are at their maximum width and M7 adds little across
such distances, so a further gain would need the bump array's offset, which
the chip sets. In the same flow run the routed design met setup by 7.5 ps at
SS and hold by 0.9 ps at FF after the ECO stage, with no router markers.
Not run on this layout: the rest of the sign-off, which run 004 covers on the
layout with the new scan order.
