# Hillock-CCV

Hillock-CCV is the clip-cull-viewport front end of a desktop GPU. It looks up
four indices a clock in a 64-slot post-transform vertex cache, fetches the
misses, maps returned vertices to 16.8 fixed-point screen space, assembles
lists, strips and fans, culls (trivial reject, back face, zero area, scissor,
small primitive) and sends survivors in order on a 768-bit bus. It is one flat
level, `ccv`, in ASAP7 at 709 ps (1.41 GHz at SS, 0.63 V, 100 C), with
`LANES` = 1, 17 macros, full scan in 16 chains, March C- BIST and an IEEE
1149.1 TAP. The specification is doc/plan.rst, doc/interface.rst and
doc/arithmetic.rst, the review table doc/design_review.rst, and the
integration notes doc/integration.rst.

![routed ccv level](doc/figures/ccv_layout.png)

The picture is the routed layout of run 004 at commit 72d2642 (cells,
macros and signal wires; supply grid and fill hidden). Run 005 at 5b6adaa
rebuilt the layout from the same inputs and drew the same picture, byte for
byte.

**Status: not signed off.** The whole sign-off of the frozen RTL
(runs/005-whole-signoff.rst, `make signoff` at commit 5b6adaa) ended in
**SIGNOFF OPEN**: 27 checks passed in all four modes at SS, TT and FF, six
had nothing to judge, and one, `goals`, is open on the strip figure, which
signoff/pending lists. Its figures are recorded in runs/signoff.csv. A
repeat of the whole run on the same build at cad97bb, without `--record`
(runs/006-repeat-and-samples.rst), ended the same way with `record` passed
as well (28 checks): its figures lie within 2% of that file.

RTL freeze is at commit c0e8afe, and the outline is fixed there at a die of
161.892 x 205.740 um (core 159.732 x 203.580 um). The RTL has not changed
since. A later RTL change needs a reason from a report, a review or a failing
test.

## Targets and results

All figures come from run 005 (runs/005-whole-signoff.rst): `make signoff
SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=8` at commit 5b6adaa, whose
RTL is that of c0e8afe and whose flow inputs are those of 1550f41, from an
empty build folder. Its flow and its finished sign-off items gave the same
figures as run 004 at 72d2642. "Sign-off" names an item of that run's `signoff run`, "flow" a
report of the layout stages, and "own" one of the project's checks.

| target | limit | result | source | state |
|---|---|---|---|---|
| clock, setup | 709 ps at SS, 21 ps uncertainty | +16.7 ps in `func`, `capture` and `bist`; `shift` at 4 ns +1,395 ps | sign-off `slack`, 84 of 84 | met |
| clock, hold | 8 ps uncertainty, every corner | +5.4 ps at FF, +9.8 at TT, +18.5 at SS, all modes | sign-off `slack` | met |
| flow timing | | +12.0 ps setup (SS), +5.5 ps hold (FF) after the ECO stage; +14.7 / +5.5 extracted | flow `eco`, `parasitics` | met |
| port budgets | 285 / 390 / 320 / 355 ps, test ports 40% of TCK | through the mean clock arrival; output setup +83.8 ps at SS, output hold +45.9 ps at FF | sign-off `sdc` 39 of 39, `constrained` 33 of 33, `slack` | met |
| constraints | nothing unconstrained, every exception with a reason | 0 unconstrained endpoints in any mode; 18 exceptions, each with a reason and real paths | sign-off `constrained`, `exceptions` | met |
| clock at the ports | port registers within the skew window | 11.4 ps from the mean at SS (limit 35.45), clock-pin slew 29.3 ps at TT (limit 60) | sign-off `clocks`, 32 of 32 | met |
| static IR drop | 2.4% at the workload | 2.10% VDD, 2.34% VSS (16.3 mV) | sign-off `ir` | met, 0.06 points of margin |
| power | estimate | 94.15 mW at the workload, `func`, TT | sign-off `power` | measured |
| SLVT share | under 28% of cells | 12.75% (13,067 of 102,497) | own `cell_mix` | met |
| hold buffers | under 7% of cell area | 2.22% (4,286 buffers) | own `cell_mix` | met |
| starting utilization | 62% | 61.8% | own floorplan check | met |
| outline | up to 1.3:1 tall | 161.89 x 205.74 um, 1.271 | own floorplan check | met, frozen |
| M7 blockage | bands over the macros | 33.0% of M7 tracks in 53 bands | own floorplan check | met |
| scan | 16 chains within 1%, no stitch over 30 um | 1,094 to 1,096 flops (0.18%), longest stitch 18.6 um, 0 lockups | own chain check | met |
| clock tree | port registers in the skew window | `clk` skew 27.7 ps at SS, insertion 325 ps; ports within 11.8 ps, macros within 10.2 ps of the mean | own clock check | met |
| router DRC | none | 0 markers; global route 104 tracks over adjusted capacity, none short of tracks | flow `route`; sign-off `routing`, `drc`, `lvs` | met |
| equivalence | final netlist equal to the RTL | synthesized netlist to RTL 11 s, final to synthesized register by register 6 s | own `equiv-final`; sign-off `equiv`, `rtl` | met |
| strip goal | 1,900 triangles per kcycle | 1,000 | sign-off `goals`, bench `workload` | **open**: the goal is set for two lanes, pending row |
| new vertices | 950 per kcycle | 951 | bench `unique` | met |
| survivors | 950 per kcycle | 1,000 | bench `survivors` | met |
| 18-cycle bound | every hit triangle with no earlier triangle waiting | asserted in every run | bench | met |
| coverage | 90% of lines and branches | 99.8% of lines, 97.4% of branches | sign-off `coverage` | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` | met, three survivors listed below |

## Closed and open

Closed in run 005: lock, size, structure, placement, design, grid, LVS,
equivalence, crossings (13 of 13), coverage, power, bench (16 of 16),
macros, IR drop, parasitics, electrical (25 of 25), slack (84 of 84, all
four modes at SS, TT and FF), corners, the RTL comparison, routing, gate
simulation (24 of 24), DRC, mutants, exceptions (3 of 3), clocks (32 of
32), constrained (33 of 33) and sdc (39 of 39). Not applicable: frozen (the
configuration freezes nothing), rebuilt (no view is rebuilt), antenna (the
kit has no antenna rules), levels (no hardened block), faults (none listed
in run 005; the eight review-rule faults are listed since, and `signoff run
--only faults` passed 8 of 8 on the same build, each planted fault failing
the bench run that covers its rule) and record (run 005 wrote runs/signoff.csv, so it had nothing to compare
with; the next whole run compares with it).

Own checks, all passing on the layout of run 005: floorplan, cell mix, scan
chains, clock tree, scan shift through all 16 chains with test mode set by
the TAP's SCAN instruction, BIST of every macro through the TAP, the
four-state reset check, each of those three on a bad copy of the netlist,
the review rules R15 to R20 against eight bad copies of the RTL, and the
equivalence of the final netlist through the synthesized one. `make
check-faults`, added to CI and `make signoff` after run 005 and so not part
of it, runs the floorplan, cell-mix, clock and chain checks and
the flow gate each on a bad copy of its input (tests/check_faults) and
passes only if each fails there as planted; on run 005's layout all eight
failed as planted, and the judge itself fails when one of them passes or
leaves no output.

Open, each with its row in signoff/pending:

- `ccv:goals:bench_strip_triangles_per_kcycle`: 1,000 against 1,900. The
  goal was set for two lanes, and the first synthesis set `LANES` to 1 by
  the rule of the nearest cell count (83,859 cells at one lane, 119,969 at
  two). One lane culls at most one triangle a clock, so the goal must be set
  again for one lane.

Weaknesses found and not closed:

- The VSS drop is 2.34% against 2.4%. The worst area is the south-east
  attribute macro (135.1, 30.1 um), where the nearest VSS bumps stand 50 and
  71 um away. M8 and M9 are at their maximum width, so more margin needs a
  different bump offset from the chip.
- Macro timing and power rest on typical-only Liberty, derated 10%, so the
  two macro reads on the hit path are estimates.
- Three mutants survive. In `ccv_mbist_march` the address reset at
  `core_reset || abort` held low is not seen, since every start reloads the
  address. In `ccv_assembler`, bit 0 of `offset` held low on the hold path
  of its register is not seen by any run: by a reading of the RTL (no proof
  was run) that path is taken only with `offset` at zero, since the head
  beat stays valid until its last position is consumed and `offset` returns
  to zero then. `step_block` asserted on a position that makes no entry only
  delays the assembler while a lane has no credit, which the specification
  does not bound, so no run can tell it apart.
- Taking out only one of the two conditions of the BIST start (no primitive
  open, every slot free) is not shown by any run, since either condition
  alone keeps BIST waiting in the bench's cases.
- The direct proof of the final netlist against the RTL ends without an
  answer after 600 s; the final netlist is proved through the synthesized
  one instead.
- Global routing leaves 104 tracks over the adjusted capacity, worst in the
  west column of cull-record macros, which detailed routing absorbs.
- Sign-off's DRC ran the deck on 72 of the die's 357 windows, its sample for
  run 005, and leaves 77,583 markers in 16 rules that stock blocks break too
  unjudged. Three more draws of 72 windows each on the same layout
  (`signoff run --only drc --seed 2`, 3 and 4) passed too; how far the four
  draws overlap was not counted, so at most 288 of the 357 windows were
  judged. The macros are black boxes there, taken as their LEF pins.
- Clock-pin slew at SS reaches 40.2 ps on an adder-tree register, where the
  clock check judges slew at TT only (29.3 ps against 60 ps).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ccv.toml --only
lock,design,bench,coverage,mutants`, the review rules against their bad
copies of the RTL (`make review-faults`), the flow at full size through
detailed routing and the ECO stage, the floorplan, cell-mix and chain
checks, `signoff run --early` on the placed DEF, the timing and router gate
against signoff/pending, the two equivalence proofs of the final
netlist, and the own layout checks on bad copies of their inputs. It took about 22 minutes on 8 threads for a clean checkout of 94d8720, which passed `.ci/run` with an empty HOME.

`make signoff` rebuilds the level from a clean checkout to GDS and the
hand-off views, runs the project's own checks, each held to signoff/pending
under its own key, and then the whole `signoff run`, which writes its
figures to runs/signoff.csv. In run 005 it took 11 minutes to the
hand-off, 2 minutes for the own checks and 2 hours 34 minutes for the
sign-off command at 8 threads on this machine, most of it in the per-port
timing audit (one thread a mode, up to 1 hour 42 minutes for `bist`).
`make handoff` alone writes build/ccv/handoff: the GDS, the LEF abstract,
the Liberty of each corner (each written in a session of its own), the
scan-inserted netlist, the SPEF of each corner, the SDC of each mode and the
chain order.

Other targets: `synth`, `floorplan`, `pdn`, `ir`, `place`, `cts`, `grt`,
`route`, `eco`, `final`, `gds`, `views`, `picture`, `pin-file`, `check`, `cell_mix`,
`check-chains`, `check-clock`, `check-faults`, `scan-shift`, `bist-netlist`, `xcheck`,
`sims-faults`, `review-faults`, `equiv`, `equiv-final`, `early` and `model`
(the Murphi models of the slot protocol, outside CI; they need the
Debian package `rumur`, which the machine may lack). Every layout stage
saves its database and is redone only when the content of its inputs
changes. Pass the same thread counts to every call, since they are inputs
of the layout stages.

The floorplan places the pins from flow/ccv/pins.txt, so that a new netlist
leaves them where they are, and falls back to the pin placer only where that
file is missing. `make pin-file` writes it anew from the final layout, and
`make check` fails on any pin that differs from it.

The project needs the installed sign-off command `signoff` (1.6d), which is
the project's sign-off, and OpenROAD, KLayout, Verilator and the synthesis,
layout, simulation and equivalence tools named in tools/README.rst, which
says which tool runs each step and their versions.

## Layout of the repository

rtl/ (one module per file), macros/ (behavioural macro models), tb/ (the
top-level testbench), model/ (reference model and Murphi models),
tests/cases/ (generated cases with their generator), tests/bist_fault/
(BIST fault injection), tests/netlist_faults/ and tests/review_faults/ (bad
copies of the netlist and of the RTL for the own checks), constraints/ (one
SDC per mode), flow/ (layout scripts by stage), tools/, scripts/ (own
checks), signoff/ (sign-off configuration, locked limits, pending list),
doc/ and runs/ (run records and runs/signoff.csv).
