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

The picture is the routed layout of the trial build at commit acec4a9
(runs/007-density-offsets-and-trial.rst), drawn from its final DEF by
flow/ccv/picture.py (`make picture`): placed cells in grey, the 17 macros
named by unit, pins coloured by interface, routing and supply hidden.

**Status: not signed off.** The limits were locked again for one lane (strip
goal 950 triangles per 1,000 clocks) and for the frozen outline (die area at
most 33,308 um2), and signoff/pending is now empty. No whole sign-off has
run on the current commits. The last whole run, run 005 at 5b6adaa
(runs/005-whole-signoff.rst), ended in **SIGNOFF OPEN** against the old
strip goal of 1,900 with every other check passed; its strip figure of 1,000
meets the new goal of 950, and its die area of 33,307.7 um2 meets the new
bound. Since run 005 the placement density changed from 0.70 to 0.60, the
pins are placed from a committed pin file, and the bench checks two new
rules, so the layout and the bench differ from that run. The closure run
(`make signoff` from a clean checkout, with `--record`, since the layout's
figures move) is the next step.

RTL freeze is at commit c0e8afe, and the outline is fixed there at a die of
161.892 x 205.740 um (core 159.732 x 203.580 um). The only RTL change since
is an assertion in the assembler (478236d), which changes no logic: the
synthesized netlist is byte-identical.

## Targets and results

"Run 005" figures come from `make signoff SYNTH_THREADS=8 PNR_THREADS=8
SIGNOFF_THREADS=8` at commit 5b6adaa, on the layout at density 0.70.
"Trial" figures come from the layout of acec4a9 (run 007), which the flow
and the own checks measured, but no whole sign-off. "Sign-off" names an item
of `signoff run`, "flow" a report of the layout stages, and "own" one of the
project's checks.

| target | limit | result | source | state |
|---|---|---|---|---|
| clock, setup | 709 ps at SS, 21 ps uncertainty | run 005: +16.7 ps; trial: +29.0 ps at SS in `func`, `capture`, `bist` | sign-off `slack`, 84 of 84 in both (trial: `--only slack,electrical`) | met |
| clock, hold | 8 ps uncertainty, every corner | run 005: +5.4 ps at FF; trial: +5.0 ps at FF, every mode | sign-off `slack` | met |
| port budgets | 285 / 390 / 320 / 355 ps, test ports 40% of TCK | run 005: output setup +83.8 ps at SS, output hold +45.9 ps at FF | sign-off `sdc` 39 of 39, `constrained` 33 of 33 (run 005) | met in run 005 |
| constraints | nothing unconstrained, every exception with a reason | run 005: 0 unconstrained endpoints; 18 exceptions; trial: `--early` on the placed DEF passed (CI) | sign-off `constrained`, `exceptions` | met in run 005 |
| clock at the ports | port registers within the skew window | trial: 15.0 ps from the mean at SS (own limit 30), clock-pin slew 28.6 ps at TT | own clock check (trial); sign-off `clocks` 32 of 32 (run 005) | met |
| static IR drop | 2.4% at the workload | run 005: 2.10% VDD, 2.34% VSS; array moved 25 um in x, y, both: at most 2.20% | sign-off `ir`, `make ir-offsets` (run 005 layout) | met, 0.06 points of margin |
| power | estimate | run 005: 94.15 mW at the workload, `func`, TT | sign-off `power` | measured |
| strip goal | 950 triangles per kcycle | 1,000 | sign-off `goals` in `signoff run --only design,bench,size,goals` at 65c5147 | met (the die-area goal needs the layout checks, not in that run) |
| die area | at most 33,308 um2 | 33,307.7 um2 | run 005 figure, outline frozen | met |
| SLVT share | under 28% of cells | trial: 14.22% | own `cell_mix` | met |
| hold buffers | under 7% of cell area | trial: 2.32% (4,517 buffers) | own `cell_mix` | met |
| starting utilization | 62% | 61.8% | own floorplan check | met |
| pins | frozen | 1,140 signal pins from flow/ccv/pins.txt, 0 off the file | own floorplan check | met |
| M7 blockage | bands over the macros | 33.0% of M7 tracks in 53 bands | own floorplan check | met |
| scan | 16 chains within 1%, no stitch over 30 um | trial: chain check and shift through all 16 chains passed; run 005: 1,094 to 1,096 flops | own chain check, `scan-shift` | met |
| BIST | every macro through the TAP on the final netlist | trial: pass, no failing macro | own `bist-netlist` | met |
| router DRC | none | trial: 0 markers; global route 21 tracks over adjusted capacity (104 in run 005) | flow `route` | met; overflow listed |
| equivalence | final netlist equal to the RTL | synthesized to RTL, final to synthesized | own `equiv-final` (clean CI of ff4cb49) | met |
| new vertices | 950 per kcycle | 951 | bench `unique` | met |
| survivors | 950 per kcycle | 1,000 | bench `survivors` | met |
| back-pressure | a command waits at most 32 cycles while the block has room | asserted in every run | bench | met |
| coverage | 90% of lines and branches | 99.8% of lines, 97.4% of branches (run 005) | sign-off `coverage` | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (`signoff run --only mutants` on the bench of 2841077) | sign-off `mutants` | met, two survivors listed below |

## Closed and open

Closed in run 005 on the layout at density 0.70: lock, size, structure,
placement, design, grid, LVS, equivalence, crossings (13 of 13), coverage,
power, bench (16 of 16), macros, IR drop, parasitics, electrical (25 of 25),
slack (84 of 84), corners, the RTL comparison, routing, gate simulation (24
of 24), DRC, mutants, exceptions (3 of 3), clocks (32 of 32), constrained
(33 of 33) and sdc (39 of 39). `goals` failed there only on the old strip
goal of 1,900, since locked again at 950.

Open:

- The whole sign-off on the current commits (layout at density 0.60, pins
  from the pin file, the new bench rules), with `--record`, the eight
  `[[fault]]` entries and `make check-faults`, then `signoff run --release`
  on that build and the release tag. None of these has run.

Weaknesses found and not closed:

- Global routing leaves 21 tracks over the adjusted capacity (none short of
  real tracks), in the tag lookup and between the attribute stacks; detailed
  routing ends with no DRC. The cause of run 005's 104 was the tag lookup
  packed at density 0.70, not the queue macros (run 007).
- The VSS drop is 2.34% against 2.4% with the array centred; the three moved
  arrays were run on run 005's layout only.
- Macro timing and power rest on typical-only Liberty, derated 10%, so the
  two macro reads on the hit path are estimates.
- Two mutants survive. In `ccv_mbist_march` the address reset at
  `core_reset || abort` held low is not seen, since every start reloads the
  address. In `ccv_assembler`, bit 0 of `offset` held low on the hold path
  of its register changes nothing: an assertion in the assembler, active in
  every bench run, now checks that `offset` is zero whenever its register
  holds, and no run has fired it, so the mutant is listed as equivalent by
  that check (not by a proof). The `step_block` mutant is caught since the
  back-pressure rule (Hillock-CCV interface, section Back-pressure).
- The back-pressure rule is tight in entries (it states the exact capacity
  at one lane), and is checked at one lane only.
- Taking out only one of the two conditions of the BIST start (no primitive
  open, every slot free) is not shown by any run.
- The direct proof of the final netlist against the RTL ends without an
  answer after 600 s; the final netlist is proved through the synthesized
  one instead.
- Sign-off's DRC judges sampled windows (at most 288 of 357 over four
  draws on run 005's layout). The macros are black boxes there.
- The hand-off SDCs count port budgets from a named register clock pin of
  the flat netlist, which the LEF and Liberty abstracts do not carry.
- Clock-pin slew at SS reaches 38.3 ps on an adder-tree register (trial),
  where the clock check judges slew at TT only.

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
too). Clean checkouts of acec4a9 and of ff4cb49, the last commit that
changes anything but documents, passed `.ci/run` with an empty HOME in
about 20 minutes each on 8 threads.

`make signoff` rebuilds the level from a clean checkout to GDS and the
hand-off views, runs the project's own checks, each held to signoff/pending
under its own key, and then the whole `signoff run`, which writes its
figures to runs/signoff.csv. In run 005 it took 11 minutes to the
hand-off, 2 minutes for the own checks and 2 hours 34 minutes for the
sign-off command at 8 threads on this machine, most of it in the per-port
timing audit (one thread a mode, up to 1 hour 42 minutes for `bist`).
`make handoff RUN=NAME` alone writes build/ccv/handoff: the GDS, the LEF
abstract, the Liberty of each corner (each written in a session of its
own), the scan-inserted netlist, the SPEF of each corner, the SDC of each
mode written with every value resolved, the chain order, the TAP register
map (generated from the RTL) and MANIFEST.txt with each view's sha256, the
commit and the run's name. `make ir-offsets` runs the sign-off's drop check
with the bump array moved half a pitch in x, y and both.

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
