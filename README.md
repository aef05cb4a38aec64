# Hillock-CCV

Hillock-CCV is the clip-cull-viewport front end of a desktop GPU. It looks up
four indices a clock in a 64-slot post-transform vertex cache, fetches the
misses, maps returned vertices to 16.8 fixed-point screen space, assembles
lists, strips and fans, culls (trivial reject, back face, zero area, scissor,
small primitive) and sends survivors in order on a 768-bit bus. It is one flat
level, `ccv`, in ASAP7 at 709 ps (1.41 GHz at SS, 0.63 V, 100 C), with
`LANES` = 1, 17 macros, full scan in 16 chains, March C- BIST and an IEEE
1149.1 TAP. Release 1.1 (`ccv_eco1`) adds the API's rasterizer discard as bit
5 of the cull-mode packet and steps the IDCODE's version to 2, as a
functional ECO on 1.0's routed level. The specification is doc/plan.rst,
doc/interface.rst and doc/arithmetic.rst, each stating both releases, the
review table doc/design_review.rst, and the integration notes
doc/integration.rst.

![routed ccv level](doc/figures/ccv_layout.png)

The picture is the signed-off layout of release 1.0 (run 008), drawn from its
final DEF by flow/ccv/picture.py (`make picture`): placed cells in grey, the
17 macros named by unit, pins coloured by interface, routing and supply
hidden. Release 1.1 adds 20 cells to it, which do not show at this scale.

![release 1.1's cells](doc/figures/ccv_eco1_cells.png)

Release 1.1's cells among the 1.0 cells around them, drawn from run 010's
final DEF of the ECO by flow/ccv/eco1_picture.py (`make eco-picture`): the
four new registers at the cull-mode copies, the discard term at the survive
and flag registers, the IDCODE capture beside the TAP, and one hold buffer.

**Status.** Both releases are signed off. Release 1.1 is tag `v1.1`
(commit 7e3076d), signed off by run 011 on 2026-12-25; release 1.0 is tag
`v1.0`, signed off by run 008 and again by runs 010 and 011 from the 1.1
tree.

Run 011 (runs/011-release-1.1-signoff.rst) took commit 7e3076d from a clean
checkout with an empty build folder through one `make signoff
SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_THREADS=7 RUN=011
SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release` in 198 minutes. It
rebuilt both levels, whose final DEFs and hand-off views are byte for byte
run 010's, passed every own check of both releases (1.1's on its own final
database, netlist and chain order), and ran the two sign-offs side by side
with the release bars on:

- `signoff run signoff/ccv_eco1.toml -j 7 --release`: **SIGNOFF PASS** at
  `ccv_eco1`, 31 checks passed, three not applicable (antenna, rebuilt,
  levels); frozen 5 of 5 with 20 cells added and 52 nets rerouted, faults 8
  of 8, record 19 of 19 against the figures that run 010 recorded
  (runs/011-signoff-excerpt-1.1.txt).
- `signoff run signoff/ccv.toml -j 7 --release`: **SIGNOFF PASS** at `ccv`,
  30 checks passed, four not applicable, record 19 of 19 against run 008's
  figures (runs/011-signoff-excerpt-1.0.txt).

Release 1.1's manifest is runs/011-handoff-manifest-1.1.txt. Run 010 had
built the same layout first; its whole sign-off of 1.1 failed on `faults`
alone (3 of 8: the sign-off's copies of a project over 3 GB lacked the
patched tree's generated cases), which each fault's `needs` entry fixed
before run 011.

Release 1.0 is tag `v1.0`, commit 6db8a5f, signed off by run 008 on
2026-12-24 and held to the release bars there (runs/008-release-excerpt.txt).
Its GDS is now written with zero header dates, so that a rebuild gives the
same bytes: run 009 rebuilt 1.0 from a clean checkout, every view but the GDS
had run 008's SHA-256, and the GDS's records equal run 008's apart from
those dates. runs/009-handoff-manifest.txt is release 1.0's manifest from
then on, and runs 010 and 011 reproduced it for every view. Run 010 signed release 1.0 off again from the 1.1 tree: `signoff run signoff/ccv.toml -j 8` on its build ended in **SIGNOFF PASS** at `ccv` (30 checks passed, four not applicable, `record` 19 of 19 against runs/signoff.csv, faults 8 of 8; runs/010-signoff-excerpt-1.0.txt).

## Release 1.1: targets and results

Every figure comes from run 010 (runs/010-release-1.1-eco.rst), on the ECO's
final database, unless the row says otherwise. Run 011 rebuilt that layout
byte for byte, passed the same own checks on it, and its sign-off, with the
release bars, held each recorded figure equal to run 010's. "Sign-off" names an item of
`signoff run signoff/ccv_eco1.toml`, "own" one of the project's checks in
`make signoff`, and "flow" a report of the ECO stage.

| target | limit | release 1.1, run 010 | release 1.0, run 008 | source | state |
|---|---|---|---|---|---|
| clock, setup | 709 ps at SS, 21 ps uncertainty | +29.0 ps at SS in `func`, `capture`, `bist`; `shift` +1,542.6 ps | +29.0 ps | sign-off `slack` | met |
| clock, hold | 8 ps uncertainty, every corner | +5.0 ps at FF in every mode (+8.7 TT, +16.6 SS) | +5.0 ps at FF | sign-off `slack` | met |
| new paths | no miss, 5 ps of hold kept in hand | setup +127.6 ps, hold +8.3 ps (extracted, flow); one hold buffer | none | flow `eco1` | met |
| port budgets | 285 / 390 / 320 / 355 ps, test ports 40% of TCK | output setup +96.6 ps at SS, output hold +42.6 ps at FF | output setup +98.1 ps at SS, output hold +42.7 ps at FF | sign-off `slack`, `sdc` | met |
| constraints | nothing unconstrained, every exception with a reason | 0 unconstrained endpoints in four modes; 18 exceptions over 5,208 endpoints | 18 exceptions over 5,204 endpoints | sign-off `constrained`, `exceptions` | met |
| clock at the ports | port registers within the skew window | 15.6 ps from the mean at SS (limit 35.45); clock-pin slew 27.7 ps at TT; own check 15.0 ps at SS (limit 30) | 15.6 ps | sign-off `clocks`; own clock check | met |
| static IR drop | 2.4% at the workload | 2.10% VDD, 2.34% VSS; array moved 25 um in x, y, both: at most 2.20% (run 011's record) | 2.10% VDD, 2.34% VSS | sign-off `ir` | met |
| power | estimate | 94.01 mW at the workload, `func`, TT | 94.00 mW | sign-off `power` | measured |
| strip, new vertices, survivors | 950 per kcycle each | 1,000 / 951 / 1,000 | 1,000 / 951 / 1,000 | sign-off `goals` | met |
| die area | at most 33,308 um2 | 33,307.7 um2 | 33,307.7 um2 | sign-off `goals` | met |
| frozen | ports, placement, pins, pin order, outline as 1.0 | 5 of 5, 0 changes | not applicable | sign-off `frozen` | met |
| cells added | at most 31 (19 of the change, 12 hold buffers) | 20 | not applicable | sign-off `frozen`, `goals` | met |
| nets rerouted | at most 80 | 52 | not applicable | sign-off `frozen`, `goals` | met |
| SLVT share | under 28% of cells | 14.22% (14,580 of 102,561) | 14.22% | own `cell_mix` | met |
| hold buffers | under 7% of cell area | 2.32% (4,517 buffers in runs 010 and 011, whose check did not count the ECO's one buffer; 4,518 with the check of commit 7b2f4bc on the same layout) | 2.32% | own `cell_mix` | met |
| starting utilization | 62% | 61.7%, read on the final database | 61.8% on the placed database | own floorplan check | met |
| pins | 1.0's | 0 pins off flow/ccv/pins.txt; LEF size and 1,142 pins equal 1.0's | 1,140 signal pins from the file | own floorplan check, `eco-lef-pins` | met |
| M7 blockage | bands over the macros | 33.0% of M7 tracks in 53 bands | 33.0% | own floorplan check | met |
| scan | 16 chains within 1%, no stitch over 30 um, shift count kept | 17,514 flops in chains of 1,094 (6) and 1,095 (10), new stitches 1.9 to 10.3 um, longest 21.8 um; shift through all 16 chains | 1,094 to 1,095, 21.8 um | own chain check, `scan-shift` | met |
| BIST | every macro through the TAP on the final netlist | pass, IDCODE 32'h2C5C_0001, no failing macro | pass | own `bist-netlist` | met |
| routing | no DRC | 0 router markers after the incremental route; sign-off 0 opens and shorts, wire length 769,564 um; DRC 0 violations in 72 of 357 windows | 0 markers, DRC 0 in 72 of 357 windows | flow `eco1`, sign-off `routing`, `drc` | met |
| equivalence | the ECO equal to the patched RTL | patched netlist differs from 1.0's at exactly the 11 expected points; patched netlist equal to the patched RTL; ECO netlist equal to the patched netlist; sign-off `equiv` 6 of 6, `rtl` 6 of 6 | 815 outputs, 17,598 registers | own `eco-compare`, `eco-equiv`, `eco-equiv-final`; sign-off `equiv`, `rtl` | met |
| bench | every run passes | 16 of 16, the discard segments included | 16 of 16 | sign-off `bench` | met |
| coverage | 90% of lines and branches | 99.82% of lines, 97.46% of branches | 99.82%, 97.46% | sign-off `coverage` | met |
| mutants | 85% of all, 70% of control | 29 of 30, 19 of 20 (the two survivors of 1.0) | 29 of 30, 19 of 20 | sign-off `mutants` | met |
| review faults | each planted rule fails its run | 8 of 8 in run 011's whole run (run 010's caught 3 of 8: its copies lacked the patched cases) | 8 of 8 | sign-off `faults` | met |

## Release 1.0: targets and results

These are run 008's figures, as release 1.0 was signed off. Runs 010 and
011 rebuilt 1.0 from the same tree as 1.1, byte for byte the same layout,
and signed it off again with its figures held to runs/signoff.csv (record
19 of 19, every figure equal to run 008's; run 011 with the release bars).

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

Closed for release 1.1 in run 011: its sign-off (SIGNOFF PASS at
`ccv_eco1` with the release bars, from one `make signoff` on a clean
checkout, with 1.0's SIGNOFF PASS from the same tree), its tag `v1.1`, its
manifest from the release run (runs/011-handoff-manifest-1.1.txt), and the
drop with the bump array moved on its layout. Closed for release 1.1 in run
010: the change specified in both releases'
documents; the patches (RTL, bench with discard cases, model and cases, own
checks); the synthesis of the patched RTL and its comparison with 1.0's
netlist; the ECO stage with its stitches, hold repair and incremental route;
the frozen check's figures within the ECO's goals; 1.1's hand-off and its
manifest (runs/010-handoff-manifest-1.1.txt) with the LEF's pins held to
1.0's; every own check on the ECO's final database, netlist and chain order;
the review rows E1 to E4; CI with the patched bench, the comparison and the
ECO stage. Closed for release 1.0: the GDS is reproducible (run 009), its
manifest is written again, and run record 008's sentence on the GDS is
corrected.

Open: nothing of either release's targets. The weaknesses below stand.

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

Release 1.1 adds these:

- The four new registers have no partner in 1.0, so the comparison with 1.0
  cannot judge their logic. It rests on the proof against the patched RTL
  and on the patched bench; a discard taken from packet bit 6 passed the
  comparison and is caught only by the bench.
- The proofs against the RTL in mode replace end without an answer (not with
  a counterexample) on 1.0's netlist and on a netlist with a third changed
  IDCODE bit, so their bad inputs are failures by time-out.
- The cell-mix check of the released tree (v1.1) did not count the ECO's
  hold buffer, named `eco1_hold_*` (one BUFx2). The check counts it from
  commit 7b2f4bc on (4,518 buffers, 2.32%, read on the development build, whose
  ECO DEF is run 011's); no whole `make signoff` has run with it.
- Another draw of the mutants (`--seed 2`) on the patched RTL caught 24 of
  30 (under the 85% bar), with nine survivors, all in 1.0's logic (tag
  lookup, retire, float compare, multiplier, delay lines, index queue, SRAM
  wrapper, BIST); none fell in the new logic. The sign-off's own draw is
  the default one. Eight mutants planted by hand in the new logic (reset
  lost or set, never loaded, delay-line bit stuck, survive term removed,
  discard as a late rule, decision copy from stage 1 or from the delay line)
  were each caught by the patched bench, in scratch copies that are not
  kept.
- The ECO's floorplan check reads starting utilization on the final
  database, where repairs had resized some synthesized cells (61.7%, against
  61.8% on 1.0's placed database).
- The two sign-offs of run 010's `make signoff` were lost (memory where
  their peaks met, then the session's shell), and were run again on the same
  build with the same commands. `make signoff` now waits 45 minutes between
  them, and run 011 ended both with it, but the stagger does not keep their
  memory apart: where 1.0's timing audit met 1.1's parallel checks, 46 of
  47 GB were in use and 8 GB went to the swap files added for the run. On
  this machine without swap, the two runs side by side can still be ended
  for memory; fewer threads for the second run or a longer stagger would
  lower the peak, and neither was tried.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ccv.toml --only
lock,design,bench,coverage,mutants`, the review rules against their bad
copies of the RTL (`make review-faults`), the flow at full size through
detailed routing and the ECO stage, the floorplan, cell-mix and chain
checks, `signoff run --early` on the placed DEF, the timing and router gate
against signoff/pending, the two equivalence proofs of the final netlist,
the own layout checks on bad copies of their inputs, the hand-off checks
(`make check-handoff`), the picture scripts and the view comparisons on
their bad inputs, and for release 1.1 the patched bench (`signoff run
signoff/ccv_eco1.toml --only lock,design,bench`), the comparison of the
patched synthesized netlist with 1.0's, and the whole ECO stage on the
routed level through its incremental detailed route, with its gate. The
ECO's later stages, views and own checks run only in `make signoff`.
A clean checkout of c3eb289 passed `.ci/run` with an empty HOME in 24
minutes on 8 threads; later commits change only the README.

`make signoff` rebuilds both releases from a clean checkout: 1.0's level to
GDS and its hand-off views, release 1.1's ECO on 1.0's final database with
its own views, the own checks of each, held to signoff/pending under their
own keys (1.1's as `eco1_NAME`), and then the two sign-off runs, 1.1's 45
minutes after 1.0's (`SIGNOFF_STAGGER`). Release 1.0 is held to its figures
in runs/signoff.csv; 1.1's run records its own there by default
(`ECO_SIGNOFF_FLAGS`, `--record`), which run 010 did. A release run passes
`SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release`, which holds both to
the file and to the release bars (run 011). In run 011 the two levels took
22 minutes to both hand-offs and all own checks at 8 threads, each
sign-off a little over two hours at 7 threads, most of it in the per-port
timing audit, and the whole `make signoff` 198 minutes. `make handoff RUN=NAME` writes 1.0's hand-off in
build/ccv/handoff and `make eco-handoff RUN=NAME` 1.1's in
build/ccv_eco1/handoff: the GDS, the LEF abstract, the Liberty of each corner
(each written in a session of its own), the scan-inserted netlist, the SPEF
of each corner, the SDC of each mode with every value resolved, the chain
order, the TAP register map (generated from the RTL, its IDCODE version from the
netlist's revision cells) and MANIFEST.txt with
each view's sha256, the commit and the run's name. `make ir-offsets` runs the
sign-off's drop check with the bump array moved half a pitch in x, y and
both.

Release 1.1 is kept as an ECO. rtl/, tb/ and 1.0's scripts stay as they are,
so that `make` rebuilds 1.0 unchanged. The change to the RTL, the testbench,
the cases, the reference model and the own checks is a set of patches in
eco/ccv_eco1/, which `make eco-tree` applies in order to a copy of the tree
in build/ccv_eco1/tree. Its targets: `eco-synth` (the patched RTL with 1.0's
synthesis script), `eco-compare` (that netlist against 1.0's, register by
register, held to eco/ccv_eco1/changed_points.txt) and
`eco-compare-faults`, `eco-equiv`, `eco1` (the ECO stage,
flow/ccv/eco1.tcl), `eco-final` and `eco-handoff` (1.0's later stages run
by the Makefile in the patched tree on the ECO's database), `eco-checks`,
`eco-equiv-final`, `eco-lef-pins` and `eco-picture`.

Other targets: `synth`, `floorplan`, `pdn`, `ir`, `place`, `cts`, `grt`,
`route`, `eco`, `final`, `gds`, `views`, `picture`, `pin-file`, `check`,
`cell_mix`, `check-chains`, `check-clock`, `check-faults`, `check-picture`,
`view-faults`, `scan-shift`, `bist-netlist`, `xcheck`, `sims-faults`,
`review-faults`, `equiv`, `equiv-final`, `early` and `model` (the Murphi
models of the slot protocol, outside CI; they need the Debian package
`rumur`, which the machine may lack; run 008 lists their last run). Every
layout stage saves its database and is redone only when the content of its
inputs changes. Pass the same thread counts to every call, since they are
inputs of the layout stages.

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
(BIST fault injection), tests/netlist_faults/, tests/review_faults/,
tests/check_faults/, tests/handoff_faults/, tests/picture_faults/ and
tests/view_faults/ (bad inputs for the own checks), constraints/ (one SDC per
mode), flow/ (layout scripts by stage, flow/ccv/eco1.tcl for release 1.1),
eco/ (release 1.1's patches, design file, expected changed points and bad
inputs, and its make rules), tools/, scripts/ (own checks), signoff/
(sign-off configurations of both releases, locked limits, pending list),
doc/ and runs/ (run records and runs/signoff.csv).
