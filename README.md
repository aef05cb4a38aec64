# Hillock-CCV

Hillock-CCV is the clip-cull-viewport front end of a desktop GPU: it looks up
four indices a clock in a 64-slot post-transform vertex cache, fetches the
misses, maps returned vertices to 16.8 fixed-point screen space, assembles
lists, strips and fans, culls (trivial reject, back face, zero area, scissor,
small primitive) and sends survivors in order on a 768-bit bus. It is one flat
level, `ccv`, in ASAP7 at 709 ps (1.41 GHz at SS, 0.63 V, 100 C), with
`LANES` = 1, 17 macros, full scan in 16 chains, March C- BIST and an IEEE
1149.1 TAP. The specification is doc/plan.rst, doc/interface.rst and
doc/arithmetic.rst.

![routed ccv level](doc/figures/ccv_layout.png)

The picture is the routed layout of the flow run at commit 0d6624d (cells,
macros and signal wires; supply grid and fill hidden).

**Status: not signed off.** No whole `signoff run` has given SIGNOFF PASS.
The open items stand in signoff/pending with their figures.

## Targets and results

Figures are from runs at commit 8413db1 (synthesis, placement, routing in the
flow, SS and FF, estimated and extracted RC in the router) unless another run
is named. "Full run" is the only whole sign-off run so far, on the layout of
commit 0d6624d with a partly newer netlist, so its RTL comparison is stale.

| target | limit | result | source | state |
|---|---|---|---|---|
| clock | 709 ps at SS | setup +10.1 ps, hold +3.2 ps (FF) after detailed routing, all four modes | flow, route stage | met in the flow; full run `slack` passed 84 of 84 |
| uncertainty | 21 ps setup, 8 ps hold | in every mode's SDC | constraints/ | full run `sdc` not finished |
| port budgets | 285 / 390 / 320 / 355 ps, test ports 40% of TCK | through the mean clock arrival | constraints/ccv_ports.sdc | early run passes |
| SLVT share | under 28% of cells | 14.3% | cell_mix on the routed design | met |
| hold buffers | under 7% of cell area | 2.5% | cell_mix on the routed design | met |
| starting utilization | 62% | 61.7% | floorplan check | met |
| outline | up to 1.3:1 tall | 162 x 206 um, 1.27 | floorplan check | met; not yet frozen |
| static IR drop | 2.4% at the workload | 7.3% VDD, 6.6% VSS | full run `ir` | **open** |
| scan | 16 chains within 1%, no stitch over 30 um | 16 chains, 0.18% spread, longest stitch 42.8 um | check_chains | **open** (stitch) |
| router DRC | none | 0 markers | route stage; full run `routing`, `drc`, `lvs` passed | met |
| strip goal | 1,900 triangles per kcycle | 1000 | bench `workload` | **open**: goal set for two lanes |
| new vertices | 950 per kcycle | 951 | bench `unique` | met |
| survivors | 950 per kcycle | 1000 | bench `survivors` | met |
| coverage | 90% lines and branches | passed | full run `coverage` | met on the earlier lane RTL |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | bench owner's run | not re-run on commit 8413db1 |

Closed: function bench (10 runs), equivalence of the synthesized netlist to
the RTL (`make equiv`), placement, grid, routing, DRC, LVS, electrical,
slack, power and gate simulation in the full run. Open: IR drop, crossings
(entries added after the full run), the RTL comparison on a consistent
layout, the clock audit, the scan stitch length, the strip goal, RTL freeze
and the outline.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ccv.toml --only lock,design,bench,mutants`, the
flow at full size through detailed routing, the floorplan, cell-mix and
chain checks, `signoff run --early` on the placed DEF, the router gate
against signoff/pending, and the equivalence proof. Other targets: `synth`,
`floorplan`, `pdn`, `ir`, `place`, `cts`, `grt`, `route`, `eco`, `final`,
`gds`, `views`, `picture`, `check-clock`, `xcheck`, `model` (the Murphi
models of the slot protocol, outside CI).

The project needs the installed sign-off command `signoff`, OpenROAD,
KLayout, Verilator and the synthesis, layout, simulation and equivalence
tools named in tools/README.rst, which says which tool runs each step.

## Layout of the repository

rtl/ (one module per file), macros/ (behavioural macro models), tb/ (the
top-level testbench), model/ (reference model and Murphi models),
tests/cases/ (generated cases with their generator), tests/bist_fault/
(BIST fault injection), constraints/ (one SDC per mode), flow/ (layout
scripts by stage), tools/, scripts/ (own checks), signoff/ (sign-off
configuration, locked limits, pending list), doc/ and runs/.
