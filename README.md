# ironwood-lpm

ironwood-lpm is the IPv4 longest-prefix-match engine of a 24 x 25G aggregation switch ASIC. It
takes lookups (32-bit address, 12-bit VRF, 16-bit tag) from the parser on its west edge, searches six
hashed route groups held in 13 SRAM macros, and returns a 96-bit result with a 64-bit next-hop record
on its east edge, one lookup per cycle at 1.0625 GHz (941 ps) in ASAP7. Table writes, reads and
status reads arrive in-band on the same stream and share its in-order pipeline.

![routed block](doc/layout.png)

**Status: release 1.1 is commit 3d9e134.** It signs off five levels at the release bars, each by
SIGNOFF PASS with every own check passing: the base `ironwood_lpm`, `ironwood_lpm_eco1`,
`ironwood_lpm_eco2` and `ironwood_lpm_eco1_eco2` at 941 ps, and the speed grade `ironwood_lpm_fast`
at 833 ps (1.2 GHz). Against release 1.0 (commit 36ce27c) it adds the speed grade and a mend of the
request FIFO (commit 2d88fa1), after which `req_ready` is 0 from the edge at which a reset takes
effect. The base, ECO 1, the stacked revision and the speed grade passed in run 018
(`runs/018-release-1.1-rebuild.rst`), which rebuilt run 017's base byte for byte; ECO 2 passed in
run 017 (`runs/017-release-1.1.rst`) on that same base and script and was not rebuilt in run 018.
Later commits change documents only.

`make signoff` builds from an empty folder the routed, filled database, the GDS and the hand-off
views of the base, the three ECO revisions on the base's routed database and the speed grade in a
folder of its own, and runs the full `signoff` on each level in both modes (`func` and `shift`) at
SS, TT and FF, with the project's own checks. The RTL was frozen at commit 8558699 (`doc/plan.rst`,
RTL freeze); the reset mend of commit 2d88fa1 is the one RTL change since. The two functional ECOs
are patches on that design and scripts on the routed database (`eco/`). Open items against the
plan, not the specification, are listed under Open items.

The picture shows the base's routed block of run 017: six group columns with the main and overflow
macros of each group facing across their channel, the request and result streams at mid-height
on the west and east edges, and the next-hop macro in the east band. `doc/clock_tree.png` shows the
clock tree alone.

## Targets and results

Figures of the base level of this tree from run 017 (`runs/017-release-1.1.rst`), the build of
release 1.1: `make signoff` at 8 threads on an empty folder from a fresh clone of commit 213cce9,
whose sign-off run of the base used the release bars (`--release`). That run failed two items that
the build does not touch, the planted fault that names the request FIFO's ready register (fixed in
commit 1f89a0e) and `record`, where setup had moved 21.8 ps above run 013's row (renewed by an
`--only slack --record` run on the same build); every other check passed. Its second release run,
on the same build at commit 1f89a0e, gave SIGNOFF PASS with 8 of 8 planted faults caught. SS is the
slow corner (0.63 V, 100 C) with 5% OCV and the specification's uncertainty. Figures that rest on
the SRAMs' typical-only timing views or power are estimates. Release 1.0's figures are in
`runs/013-clean-signoff.rst`.

| target | specification | measured | source |
|---|---|---|---|
| lookup rate | 100% (one per cycle) | 100% | `signoff` bench, workload run |
| lookup latency | at most 10 cycles | 9 cycles | same run |
| setup, 941 ps clock | 0 ps at SS | +47.5 ps at SS in func (`u_select.lookup` to the 32-bit lookup counter), +415.4 ps in shift | `signoff` slack |
| hold | 0 ps at SS, TT and FF | +2.0 ps at FF (group 0's write data register to group 1's overflow macro, 50 ps macro hold), +11.8 ps at TT, +22.4 ps at SS | `signoff` slack |
| max slew, capacitance | 320 ps, Liberty's limits | 287.6 ps worst pin at SS, 19.6 of 23.0 fF worst | `signoff` electrical |
| clock slew | 60 ps at TT | 35.3 ps at the registers, 35.7 ps at the macro clock pins, 45.2 ps at the clock gates | `signoff` clocks (registers), `make check-clock` (all) |
| clock insertion delay | at most 350 ps (plan 300) | 324.4 ps | `make check-clock` on the extracted SPEF |
| clock skew | at most 80 ps (plan 60) | 67.5 ps over every sink (256.9 to 324.4 ps, the earliest a macro clock pin), 63.7 ps over the registers | `make check-clock`, `signoff` clocks |
| port register skew | within the port budgets | 20.6 ps worst of 641 port registers (at most 47.1 ps) | `signoff` clocks |
| static IR drop | at most 3% per rail at SS (plan 2.5%) | VDD 1.17% (7.38 mV), VSS 1.10% (6.96 mV) at SS, fed at the M9 pins (estimate: SRAM power) | `signoff` ir |
| power | none set | 80.7 mW at SS, 62.6 mW of it the macros (estimate: SRAM power) | `signoff` power |
| routing, DRC, LVS | clean | routing clean; DRC clean in the judged rules on the 107 of 532 windows that the deck ran on, 60,510 markers in 16 rules that stock blocks break too not judged; LVS by tracing the GDS metal to the cells' pins (the kit has no LVS deck), macros as black boxes | `signoff` routing, drc, lvs |
| SLVT share | at most 25% | 2.7% (773 of 29,038 cells) | `make check-cells` |
| outline | 1.5:1 at 45% starting utilisation | 272.268 x 181.440 um core (1.5006:1), die 274.428 x 183.600 um (50,385 um2), 45.0% at the synthesised netlist, 47.0% routed | `make check-floorplan`, `make check-cells`, `signoff` goals |
| scan | full scan, 8 chains within 10% | 6,200 of 6,200 flops in 8 chains of 774 to 776 (0.26%), shifted through | `make check-floorplan`, `make check-scan-shift` |
| RTL coverage | 90% of lines and branches | 100% and 100% | `signoff` coverage |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | `signoff` mutants |
| planted faults | each caught | 8 of 8 (second release run) | `signoff` faults |
| instances | about 50,000 (estimate) | 24,253 synthesised, 29,038 standard cells routed | `signoff` size, `make check-cells` |

The block holds 4,608 routes at most (`OVERFLOW_ENTRIES` = 4). The plan gives the size at both values
of `OVERFLOW_ENTRIES` and the fill that the reference model reaches on random tables.

### Each level

Release 1.1's levels, from each level's sign-off run at the release bars and its own checks: run 017
(`runs/017-release-1.1.rst`) for the base, ECO 1, ECO 2 and the speed grade, whose figures run 018
repeated exactly for all but ECO 2 (not rebuilt), and run 018 (`runs/018-release-1.1-rebuild.rst`) for the stacked revision. A revision's own checks are its scan shift, floorplan and supply checks.

| figure | `ironwood_lpm` | `ironwood_lpm_eco1` | `ironwood_lpm_eco2` | `ironwood_lpm_eco1_eco2` | `ironwood_lpm_fast` |
|---|---|---|---|---|---|
| clock | 941 ps | 941 ps | 941 ps | 941 ps | 833 ps |
| sign-off, release bars | SIGNOFF PASS (30 passed, 4 not applicable) in the second run; the first failed faults (a fault definition, mended) and record (the slack rows, renewed); again in run 018 | SIGNOFF PASS (30 passed, 4 not applicable), after its slack rows were renewed; again in run 018 | SIGNOFF PASS (30 passed, 4 not applicable), after its slack rows were renewed | SIGNOFF PASS (30 passed, 4 not applicable), run 018 | SIGNOFF PASS (29 passed, 5 not applicable), with `record` against run 014's rows |
| own checks | all 6 passed | scan shift, floorplan, supply: passed | scan shift, floorplan, supply: passed | scan shift, floorplan, supply: passed (run 018) | all 6 passed |
| setup at SS, func | +47.5 ps | +47.8 ps | +24.6 ps | +23.4 ps | +20.9 ps |
| hold at FF | +2.0 ps | +2.7 ps | +0.8 ps | +1.9 ps | +1.2 ps |
| hold at TT / SS | +11.8 / +22.4 ps | +11.8 / +22.9 ps | +11.8 / +20.8 ps | +12.4 / +20.6 ps | +3.1 / +6.5 ps |
| standard cells, cell area | 29,038 cells, 4,764.7 um2 | 29,102 cells, 4,774.8 um2 (64 added, 0 moved) | 29,046 cells, 4,765.7 um2 (8 added, 0 moved) | 29,110 cells, 4,775.8 um2 (8 added, 0 moved) | 29,158 cells, 4,781.2 um2 |
| SLVT share (limit 25%) | 2.7% | not measured | not measured | not measured | 2.9% |
| wire length | 520,269 um | 520,744 um | 520,461 um | 520,932 um | 520,899 um |
| clock insertion, skew over every sink (limits 350, 80 ps) | 324.4, 67.5 ps | not measured (tree frozen) | not measured (tree frozen) | not measured (tree frozen) | 310.1, 53.3 ps |
| IR drop VDD / VSS at SS (estimate) | 1.17% / 1.10% | 1.17% / 1.11% | 1.17% / 1.10% | 1.17% (VDD; VSS not read) | 1.20% / 1.73% |
| power at SS (estimate) | 80.7 mW | 80.8 mW | 80.8 mW | 80.8 mW | 90.9 mW |
| mean register clock arrival at SS | 259.7 ps | 260.7 ps | 260.3 ps | 260.4 ps | 265.1 ps |
| router violations, DRC | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| coverage lines / branches, mutants killed | 100% / 100%, 100% / 100% | 100% / 100%, 100% / 100% | 100% / 100%, 100% / 100% | 100% / 100% (mutants, control mutants) | 100% / 100%, 100% / 100% |

Release 1.0's levels come from run 013's recorded sign-off run of each level (`--record`, which
wrote their rows of `runs/signoff.csv`) and its `--release` run on the same build, before the reset
mend. Each ECO revision starts from the base's final database (the stacked one from ECO 1's), keeps
the macro placement, clock tree and power grid (sign-off's `frozen` check against the start
database), and counts added and moved cells against its goal of 300. That check compares the grid
from V7 to M9 only, because the rails and the M5 to M7 straps share their layers with rerouted
signal wires. The project's supply check in `make eco-own-checks-LEVEL` compares the rest; it was
added after run 013.

| figure | `ironwood_lpm` | `ironwood_lpm_eco1` | `ironwood_lpm_eco2` | `ironwood_lpm_eco1_eco2` |
|---|---|---|---|---|
| clock | 941 ps | 941 ps | 941 ps | 941 ps |
| sign-off verdict, run 013 | PASS | PASS | PASS | PASS |
| release run | PASS | PASS | PASS | PASS |
| setup at SS, func | +25.7 ps | +25.7 ps | +25.7 ps | +25.7 ps |
| hold at FF | +2.7 ps | +2.7 ps | +2.8 ps | +2.7 ps |
| hold at TT / SS | +16.5 / +26.7 ps | +16.4 / +26.7 ps | +16.4 / +26.7 ps | +16.4 / +26.7 ps |
| cells added / moved | start | 71 / 0 | 8 / 0 | 8 / 0 |
| standard cells, cell area | 29,376 cells, 4,782.1 um2 | 29,447 cells, 4,792.6 um2 | 29,384 cells, 4,783.0 um2 | 29,455 cells, 4,793.6 um2 |
| SLVT share (limit 25%) | 2.6% | not measured | not measured | not measured |
| flip-flops | 6,200 | 6,204 | 6,201 | 6,205 |
| wire length | 519,781 um | 520,285 um | 519,997 um | 520,499 um |
| clock insertion, skew (limits 350, 80 ps) | 331.9, 69.3 ps | not measured (tree frozen) | not measured (tree frozen) | not measured (tree frozen) |
| IR drop VDD at SS (estimate) | 1.09% | 1.09% | 1.09% | 1.09% |
| power at SS (estimate) | 80.9 mW | 81.0 mW | 80.9 mW | 81.0 mW |
| mean register clock arrival at SS | 276.8 ps | 276.9 ps | 276.9 ps | 276.8 ps |
| router violations, DRC | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| coverage lines / branches | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% |
| mutants killed (all / control) | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% |

In release 1.0 the ECO revisions' worst paths were the base's (the request FIFO for setup, the
next-hop macro's write data for hold); the paths through the new cells read at least +10.7 ps of
hold at FF and +328.3 ps of setup at SS in the scripts' own reports on the extracted revision
(`build/LEVEL/reports/eco.rpt`).

## Releases

Tags are not carried by a clone, so each release is named by its commit.

Release 1.0 is commit 36ce27c (tagged `v1.0` where the project's own repository keeps tags). Signed
off, each by SIGNOFF PASS in run 013 and again under `--release` on the same build: the base
`ironwood_lpm` (commit ea47f02) and the revisions `ironwood_lpm_eco1`, `ironwood_lpm_eco2` and
`ironwood_lpm_eco1_eco2` (commit f692219, whose only change against ea47f02 in what builds them is
ECO 1's flop names). The figures above and in `runs/013-clean-signoff.rst` come from that run;
`runs/signoff.csv` holds each level's recorded figures. Hand-off views of every level come from
`make signoff` in `build/LEVEL/views/` (`doc/integration.rst`). Open at 1.0, with its figure and
cause: hold at FF keeps +2.7 ps on the next-hop macro's write data and +4.0 ps on `req_type[0]`,
under the plan's 5 ps margin (the SRAM's typical-only view and its 50 ps hold; the two-corner offset
of the port budgets, `doc/plan.rst`); the register clock spread is 69.3 ps against the plan's 60
(the gated and free branches as TritonCTS balances them); the DRC deck judged 107 of 532 windows; run
013 was made in three parts. A later clean `make -j2 signoff NUM_THREADS=8` of 36ce27c, from an empty
folder in a fresh clone, gave SIGNOFF PASS for the base and ECO 1 with exactly these figures, but was stopped during ECO
2's sign-off, so ECO 2 and the stacked revision have not been seen to pass from one clean run. Each
ECO revision awaits its approval (`doc/integration.rst`, Revisions).

Release 1.1 is to sign off the five levels of this tree (the reset mend in every level, and the
speed grade) by one `make signoff` from an empty build folder in a fresh clone, each level's
sign-off run at the release bars. Its first build (run 016, commit 236e4dd) was stopped by the end
of a session before the mend existed and was not resumed. Its build now is run 017, whose
layout stages ran at commits 213cce9 and 57d4ece: the speed grade's global route stopped on a fault
of the router's incremental mode and now falls back to a full route (c491e4d, 213cce9), and its
extracted hold missed by 1.5 ps until the timing ECO learned to swap the launching flops to RVT
(57d4ece, which rebuilds the base's stage byte for byte). Three makes shared the folder so that the
base's route repair could run beside the speed grade's route; `runs/017-release-1.1.rst` says what
ran where. Run 018 built the chain again at commit 3d9e134 after run 017's folder was lost: the base came out
byte for byte as run 017's, and the base, ECO 1, the stacked revision and the speed grade gave
SIGNOFF PASS at the release bars with every own check passing. Release 1.1 is commit 3d9e134.

## How the final database is made

The flow places and routes the frozen netlist, then closes the last violations on the routed
database with two scripted stages rather than another placement (times of run 013, 8 threads):

| stage | time | what it does |
|---|---|---|
| synthesis to placement | 3.8 min | synthesis, floorplan and power grid, scan flops, global placement with the chains, repair and legalisation |
| clock tree | 6.9 min | TritonCTS for the registers and the six gates, balanced; the 13 macro clock pins on branches of their own (`doc/plan.rst`, Clock tree) |
| global route | 3.8 min | capacity held back on M2 to M4, no overflow; repair on its parasitics, with the router in incremental mode, or on two full routes where that mode stops on a wrapped edge usage (the speed grade in run 017) |
| detailed route | 33 min | clean after the router's iterations |
| route repair | 40 min | on the extracted wires, read before the constraints: slew and hold repair, then a buffer at each input port whose paths are within 5 ps plus the two-corner offset of hold (`doc/plan.rst`, Timing budgets); only the touched nets and their neighbours' are routed again, and a net whose pin the router finds no access point for is routed again in a second round |
| timing ECO | 1.6 min | SLVT twins for the drivers of slew pins and the cells of paths within 5 ps of setup (16 cells in run 017's base), then RVT twins for the flops that launch paths within 1 ps of hold (3 in run 017's speed grade); no wire changes |
| fill, GDS, views | 8 min | fill, extraction, GDS, abstract LEF, Liberty and hand-off constraints for each corner in a session of its own |
| ECO revisions | about 30 min each | the ECO script on the routed database (`eco/`), then its GDS and views; one revision at a time, since each detailed route holds about 20 GB |

The speed grade runs the same stages in `build/ironwood_lpm_fast` under its own constraints
(`doc/plan.rst`, Speed grade). Its route repair also routes again every kept net that the first route
cut on its own pin at a gcell line, the cause of the DRT-1231 stop that made the base's route repair
route the block twice, and puts a clock buffer halfway along each clock gate's clock wire, which
kept the gates' clock slew at TT at 20.3 ps in run 015 (75.5 ps without). Detailed routes take turns under a lock, so that `make -j2 signoff` can build
the speed grade beside the base.

## Open items

- Release 1.1 was signed off over two builds of the same commit (runs 017 and 018, the second
  reproducing the first's base byte for byte), not by one uninterrupted `make signoff`; ECO 2 was
  not rebuilt in run 018.
- `runs/signoff.csv` holds run 017's setup and hold rows for the base, ECO 1 and ECO 2; its other
  rows are still run 013's (base and revisions) and run 014's (speed grade), which run 017's
  figures match within the 2% of the record check.
- Margins of the plan, not of the specification, in run 017's base: hold at FF keeps +2.0 ps on
  group 1's overflow macro's write data (an SRAM input with 50 ps of hold, on its typical view),
  under the plan's 5 ps at sign-off. The clock arrivals spread over 67.5 ps across every sink,
  inside the specification's 80 ps but over the plan's 60 ps. The speed grade keeps +1.2 ps of hold
  at FF (a scan path from group 0's write data into group 3's key register, whose clock runs
  through a gate tap) and +3.1 ps at TT, and ECO 2 +0.8 ps at FF (the base's write data path to
  group 1's overflow macro).
- Run 013 (release 1.0) ran in three parts in one build folder (`runs/013-clean-signoff.rst`), and
  run 017 in three makes in one folder. An uninterrupted `make -j2 signoff` of a landed commit has
  not been run to its end.
- The DRC deck ran on 107 of the die's 532 windows at each level, and about 60,500 to 61,600 markers
  in 16 rules that stock blocks break too are not judged.
- The hand-off constraints check passed at SS, TT and FF (0.000 ps) on the speed grade's views of
  runs 014 and 015, on the base's rebuilt from release 1.0 (`runs/015-clock-gate-taps.rst`), and on
  the base's and the speed grade's views of run 018, which are run 017's layouts. It has not run on
  any revision's views.
- Under `make signoff`, release 1.0's revisions' views took the base's level name, because a
  sub-make inherited the caller's level. In run 017, with the level taken from the build folder,
  ECO 1's and ECO 2's views carry their own names (`ironwood_lpm_eco1_slow.lib` and so on).

## Known weaknesses

- The bench does not test the wrap of the 32-bit lookup and 16-bit parity counters, or a credit
  returned beyond 16 (the bench's own assertion forbids it).
- The scan safety of the SRAM contents cannot be seen at the ports, so only the netlist's shift
  simulation checks it.
- The bench's mutant draws with seeds other than the default each passed (worst 27 of 30 and 19 of
  20), but left survivors in the length masks of groups 2 and 3, where address bits shorter than the
  base length cannot change without changing the bucket.
- Every detailed route, even of a dozen touched nets in route repair or an ECO, repeats the router's
  full first pass over the block (about 10 minutes on 8 threads) and holds about 20 GB, so the
  levels are routed one after another. On this machine a full detailed route took 57 minutes in
  run 017 (33 in run 013), so `make -j2 signoff` takes longer than a working session. The base's
  route repair needs two rounds because its first route stops on a pin without an access point
  (DRT-1231: an SE pin in runs 011 to 014, a D pin in run 017); the speed grade routes nets cut on
  their own pins again beforehand, while the base and the ECO scripts keep their retry loops.
- The router's incremental mode can wrap an edge's usage below zero during global-route repair
  (GRT-0229, the speed grade in run 017). The stage then repairs on full routes instead, which took
  two setup repairs to come within 0.5 ps of the incremental result of run 014.
- Route repair times the nets that it creates on placement estimates, so its hold figure can read a
  few ps better than the extraction after it (+4.8 against -1.5 ps on the speed grade's clock gate
  taps in run 017). The timing ECO swaps the launching flops of paths within 1 ps of hold to RVT,
  which covers only misses that a slower clock-to-output can close.
- Sign-off loads one corner at a time and the flow two, so the register that the port budgets count
  from differs between them; route repair allows for the offset that it measures, and the flow's
  own reports of port hold read up to a few ps better than sign-off's.
- The ECO scripts' own names for new cells must follow the database's escaping of bit-selects; the
  shared procedures do not check it (run 013, ECO 1's first sign-off).

## Using it

The test command is `make check`, which CI runs through `.ci/run`. It runs four parts side by side,
each in its own folder and each to its end: the sign-off tool's lock, design, bench, coverage and
mutant checks on the RTL; the flow through global placement, the early sign-off run on that
database, and the floorplan and scan check; each ECO revision's lock, design and bench checks on its
patched copy with an early sign-off run on its synthesised netlist; and the speed grade's early
sign-off run on its synthesised netlist. On a clean checkout of commit 79e2b7a with an empty HOME, on
4 threads a part, it took 10.3 minutes beside a detailed route on 8 threads (in series, before that
commit, it had taken 21.1 minutes).

| target | what it builds |
|---|---|
| `make synth`, `floorplan`, `global`, `place`, `cts`, `groute`, `route`, `rrepair`, `teco`, `final` | the flow's stages, each saved in `build/ironwood_lpm/` and redone only when the content of its inputs changes |
| `make views` | the hand-off views in `build/ironwood_lpm/views/`: GDS, abstract LEF, Liberty for SS, TT and FF, netlist, SPEF, and the func and shift constraints for each corner, which stand alone (each written with one corner loaded; `doc/integration.rst`) |
| `make level-views BUILD_DIR=build/LEVEL` | the same views for any level's final database |
| `make signoff` | everything from a clean checkout: the base to GDS and views, the three ECO revisions on its routed database and the speed grade in its own folder, with their views, then for each level the full `signoff` run and the project's own checks; it fails at the end if any level did. `SIGNOFF_ARGS=--record` renews each level's rows of `runs/signoff.csv`; `make -j2` runs a level's sign-off beside the next level's routing, and the speed grade's early stages beside the base's |
| `make signoff-LEVEL` | one level's build, sign-off run and own checks (`signoff-ironwood_lpm`, `signoff-ironwood_lpm_eco1`, `signoff-ironwood_lpm_fast`, and so on) |
| `make fast-TARGET` | any target for the speed grade in `build/ironwood_lpm_fast`, for example `fast-groute`, `fast-final`, `fast-views`, `fast-checks`, `fast-path-classes` or `fast-picture` (`doc/layout_fast.png`) |
| `make eco-final`, `make eco-views-LEVEL`, `make eco-own-checks-LEVEL` | the revisions' final databases from their ECO scripts, one revision's views, and its scan shift, its floorplan and scan checks, and the supply check, which compares every VDD and VSS shape and via of the start database with the revision's |
| `make checks` | the project's own checks: four-state simulation, scan shift, floorplan, clock tree (insertion, skew and clock slew at every clock pin), cell mix, and the supply grid of the final database against the floorplan's |
| `make check-handoff-sdc` | times the final netlist under the project's and the hand-off constraints and fails on any difference over 1 ps |
| `make eco-src`, `make eco-synth`, `make eco-check` | the ECO revisions' patched copies in `build/LEVEL/src`, their synthesis (which the equivalence and RTL checks of the revision's sign-off prove the routed netlist against), and their bench and early sign-off runs |
| `make path-classes` | the worst setup path at SS of each path class of the pipeline (`flow/path_classes.tcl`), and of the paths in no class, from a stage's database (`PATH_STAGE`, default `6_final`, with the stage's SPEF where the flow wrote one) under `PATH_SDC` (default: the level's functional constraints), in `BUILD_DIR/reports/path_classes_STAGE.rpt` |
| `make picture`, `make clock-picture` | `doc/layout.png` and `doc/clock_tree.png` from a stage's database (`PICTURE_STAGE`, default `6_final`) |

The project needs these installed tools: `signoff` (the sign-off command, which judges the design),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts'
ASAP7 platform (`$FLOW_HOME`), which provides the cell libraries and the fakeram macros, and `patch`
and `flock` from the operating system. A full `make signoff` needs about 25 GB of memory for each
detailed route, with a sign-off run beside it.

## Contents

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the design review table and integration notes |
| `rtl/`, `sim/` | the RTL, one module per file, and behavioural models of the three SRAM macros |
| `model/`, `tb/`, `tests/cases/` | the Python reference model, the self-checking bench and the vectors that the model generates for it |
| `constraints/` | the `func` and `shift` mode constraints, and the speed grade's `func` constraints (`func_fast.sdc`) |
| `flow/`, `Makefile` | the Tcl flow: synthesis, floorplan, power grid, scan, placement, clock tree, routing, repair on the routed database, finishing and views |
| `scripts/` | the project's own checks for what the sign-off command does not measure |
| `signoff/` | the sign-off configurations of the five levels and the specification's limits |
| `tb/pending` | the open items, one list for every level (the bench beside it is locked) |
| `eco/` | for each ECO, the RTL, bench and specification patches and the script on the routed database, with the shared procedures (`eco_common.tcl`) and the make rules (`eco.mk`) |
| `runs/` | the run table (`runs.csv`), the sign-off figures (`signoff.csv`, written by `signoff --record`) and a record of each run that decided something |
