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

The picture is the signed-off layout of run 008
(runs/008-closure-signoff.rst), drawn from its final DEF by
flow/ccv/picture.py (`make picture`): placed cells in grey, the 17 macros
named by unit, pins coloured by interface, routing and supply hidden. It was
first drawn from the trial layout of run 007, and run 008's layout draws the
same picture byte for byte.

**Status: signed off.** Run 008, `make signoff SYNTH_THREADS=8
PNR_THREADS=8 SIGNOFF_THREADS=8` from a clean checkout of commit 30e5aba
with an empty build folder on 2026-12-24, ended in **SIGNOFF PASS** at
`ccv`: 29 checks passed, five not applicable, the eight `[[fault]]` entries
caught, every own check passed (scan shift through all 16 chains and BIST
of every macro on the final netlist among them), and signoff/pending is
empty. It wrote runs/signoff.csv anew (`--record`), since the placement at
density 0.60 had moved run 005's figures; the file was committed unedited
at 6db8a5f, which changes no flow input. Excerpt: runs/008-signoff-excerpt.txt.

**Release 1.0** is tag `v1.0`, commit 6db8a5f, signed off by run 008 on
2026-12-24. On run 008's build, in a clean checkout of 6db8a5f,
`signoff run signoff/ccv.toml --release` ended in **SIGNOFF PASS** with the
release bars: 30 checks passed, `record` 19 of 19 against the committed
runs/signoff.csv, nothing open (runs/008-release-excerpt.txt). 6db8a5f
differs from 30e5aba, the commit that run 008 built, only in the record
file, run records, documents, the picture scripts' missing-LEF stop and
their test, and the `SIGNOFF_FLAGS` variable; no flow input changed, and
`make handoff RUN=008` at 6db8a5f rebuilt nothing. Commits after 6db8a5f
change documents and run records only. The hand-off's manifest is
runs/008-handoff-manifest.txt.

RTL freeze is at commit c0e8afe, and the outline is fixed there at a die of
161.892 x 205.740 um (core 159.732 x 203.580 um). The only RTL change since
is an assertion in the assembler (478236d), which changes no logic: the
synthesized netlist is byte-identical.

## Targets and results

Every figure comes from run 008 unless the row says otherwise. "Sign-off"
names an item of `signoff run`, "flow" a report of the layout stages, and
"own" one of the project's checks in `make signoff`.

| target | limit | run 008 | source | state |
|---|---|---|---|---|
| clock, setup | 709 ps at SS, 21 ps uncertainty | +29.0 ps at SS in `func`, `capture`, `bist`; `shift` +1,541 ps | sign-off `slack`, 84 of 84 | met |
| clock, hold | 8 ps uncertainty, every corner | +5.0 ps at FF in every mode (+8.7 TT, +16.6 SS) | sign-off `slack` | met |
| port budgets | 285 / 390 / 320 / 355 ps, test ports 40% of TCK | output setup +98.1 ps at SS, output hold +42.7 ps at FF | sign-off `slack`, `sdc` 39 of 39 | met |
| constraints | nothing unconstrained, every exception with a reason | 0 unconstrained endpoints in four modes; 18 exceptions over 5,204 endpoints | sign-off `constrained` 33 of 33, `exceptions` 3 of 3 | met |
| clock at the ports | port registers within the skew window | 15.6 ps from the mean at SS (limit 35.45); clock-pin slew 27.7 ps at TT (limit 60) | sign-off `clocks` 32 of 32; own clock check (15.0 ps, limit 30) | met |
| static IR drop | 2.4% at the workload | 2.10% VDD, 2.34% VSS; array moved 25 um in x, y, both: at most 2.20% | sign-off `ir`; the same check on the three moved arrays | met, 0.06 points of margin |
| power | estimate | 94.00 mW at the workload, `func`, TT (macros 58.9) | sign-off `power` | measured |
| strip goal | 950 triangles per kcycle | 1,000 | sign-off `goals` | met |
| new vertices | 950 per kcycle | 951 | sign-off `goals` | met |
| survivors | 950 per kcycle | 1,000 | sign-off `goals` | met |
| die area | at most 33,308 um2 | 33,307.7 um2 | sign-off `goals` | met |
| SLVT share | under 28% of cells | 14.22% | own `cell_mix` | met |
| hold buffers | under 7% of cell area | 2.32% (4,517 buffers) | own `cell_mix` | met |
| starting utilization | 62% | 61.8% | own floorplan check | met |
| pins | frozen | 1,140 signal pins from flow/ccv/pins.txt, 0 off the file; `make pin-file` rewrote it unchanged | own floorplan check | met |
| M7 blockage | bands over the macros | 33.0% of M7 tracks in 53 bands | own floorplan check | met |
| scan | 16 chains within 1%, no stitch over 30 um | 1,094 to 1,095 flops, longest stitch 21.8 um; shift through all 16 chains, 0 wrong bits | own chain check, `scan-shift` | met |
| BIST | every macro through the TAP on the final netlist | pass, no failing macro, every macro saw the whole March | own `bist-netlist` | met |
| routing | no DRC | 0 router markers, 0 opens, 0 shorts; DRC 0 violations in 72 of 357 windows; global route 21 tracks over adjusted capacity | flow `route`, sign-off `routing`, `drc` | met; overflow listed |
| equivalence | final netlist equal to the RTL | 815 outputs and 17,598 registers proved | sign-off `rtl`, `equiv`; own `equiv-final` | met |
| back-pressure | a command waits at most 32 cycles while the block has room | asserted in every bench run | sign-off `bench` 16 of 16 | met |
| coverage | 90% of lines and branches | 99.82% of lines, 97.46% of branches | sign-off `coverage` | met |
| mutants | 85% of all, 70% of control | 29 of 30, 19 of 20 | sign-off `mutants` | met, two survivors listed below |

## Closed and open

Closed in run 008: every sign-off check (lock, size, placement, structure,
design, grid, equivalence, crossings, coverage, bench, LVS, macros, RTL
comparison, power, gate simulation, parasitics, electrical, slack, corners,
IR drop, DRC, routing, mutants, exceptions, clocks, constrained, sdc, goals,
faults), every own check, the drop with the bump array moved (closure
finding a: no offset rule needed), the cause of the global-route overflow
(closure finding b: the tag lookup packed at density 0.70, now 0.60), and
the mutant findings (closure finding c, two survivors listed). Hand-off:
pins frozen and checked, `make handoff` with its manifest, stand-alone SDCs
and the TAP map checked in CI, the integration notes (doc/integration.rst),
the layout and floorplan pictures.

Open: no sign-off or release item. The weaknesses below stand.

Weaknesses found and not closed:

- Global routing leaves 21 tracks over the adjusted capacity (none short of
  real tracks), in the tag lookup and between the attribute stacks; detailed
  routing ends with no DRC. The cause of run 005's 104 was the tag lookup
  packed at density 0.70, not the queue macros (run 007).
- The VSS drop is 2.34% against 2.4% with the array centred (0.06 points).
- Macro timing and power rest on typical-only Liberty, derated 10%, so the
  two macro reads on the hit path and the macros' 58.9 mW are estimates.
- Two mutants survive. In `ccv_mbist_march` the address reset at
  `core_reset || abort` held low is not seen, since every start reloads the
  address. In `ccv_assembler`, bit 0 of `offset` held low on the hold path
  of its register changes nothing: an assertion in the assembler, active in
  every bench run, checks that `offset` is zero whenever its register
  holds, and no run has fired it, so the mutant is listed as equivalent by
  that check (not by a proof).
- The back-pressure rule is tight in entries (it states the exact capacity
  at one lane), and is checked at one lane only.
- Taking out only one of the two conditions of the BIST start (no primitive
  open, every slot free) is not shown by any run.
- The direct proof of the final netlist against the RTL ends without an
  answer after 600 s; the final netlist is proved through the synthesized
  one instead (the sign-off's own `rtl` and `equiv` checks prove both).
- Sign-off's DRC judges sampled windows (72 of 357 in run 008; at most 288
  over four draws on run 005's layout). The macros are black boxes there.
- The hand-off SDCs count port budgets from a named register clock pin of
  the flat netlist, which the LEF and Liberty abstracts do not carry.
- Clock-pin slew at SS reaches 38.3 ps on an adder-tree register, where the
  clock check judges slew at TT only.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ccv.toml --only
lock,design,bench,coverage,mutants`, the review rules against their bad
copies of the RTL (`make review-faults`), the flow at full size through
detailed routing and the ECO stage, the floorplan, cell-mix and chain
checks, `signoff run --early` on the placed DEF, the timing and router gate
against signoff/pending, the two equivalence proofs of the final
netlist, the own layout checks on bad copies of their inputs, and the
hand-off checks (`make check-handoff`: each mode's resolved SDC read alone
in a fresh timing session, the TAP map against the RTL, each on bad copies
too), and the two picture scripts on six bad inputs (`make check-picture`).
A clean checkout of 13209c4, the last commit that changes anything that CI
runs, passed `.ci/run` with an empty HOME in 26
minutes on 8 threads.

`make signoff` rebuilds the level from a clean checkout to GDS and the
hand-off views, runs the project's own checks, each held to signoff/pending
under its own key, and then the whole `signoff run`, which writes its
figures to runs/signoff.csv (`SIGNOFF_FLAGS=--release` runs it with the
release bars and compares the figures with that file instead). In run 008
it took 12 minutes to the hand-off, 3 minutes for the own checks and 2
hours 34 minutes for the sign-off command at 8 threads on this machine,
most of it in the per-port timing audit (one thread a mode).
`make handoff RUN=NAME` alone writes build/ccv/handoff: the GDS, the LEF
abstract, the Liberty of each corner (each written in a session of its
own), the scan-inserted netlist, the SPEF of each corner, the SDC of each
mode written with every value resolved, the chain order, the TAP register
map (generated from the RTL) and MANIFEST.txt with each view's sha256, the
commit and the run's name. `make ir-offsets` runs the sign-off's drop check
with the bump array moved half a pitch in x, y and both.

Other targets: `synth`, `floorplan`, `pdn`, `ir`, `place`, `cts`, `grt`,
`route`, `eco`, `final`, `gds`, `views`, `picture`, `pin-file`, `check`, `cell_mix`,
`check-chains`, `check-clock`, `check-faults`, `check-picture`, `scan-shift`, `bist-netlist`, `xcheck`,
`sims-faults`, `review-faults`, `equiv`, `equiv-final`, `early` and `model`
(the Murphi models of the slot protocol, outside CI; they need the
Debian package `rumur`, which the machine may lack; run 008 lists their
last run). Every layout stage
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
