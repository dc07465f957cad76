# ironwood-lpm

ironwood-lpm is the IPv4 longest-prefix-match engine of a 24 x 25G aggregation switch ASIC. It
takes lookups (32-bit address, 12-bit VRF, 16-bit tag) from the parser on its west edge, searches six
hashed route groups held in 13 SRAM macros, and returns a 96-bit result with a 64-bit next-hop record
on its east edge, one lookup per cycle at 1.0625 GHz (941 ps) in ASAP7. Table writes, reads and
status reads arrive in-band on the same stream and share its in-order pipeline.

![placed block](doc/layout.png)

**Status: not signed off.** The RTL is complete at full size and passes its bench, coverage and
mutant checks. The committed flow has been run through global routing (run 007), and detailed routing has not been
completed. No full `signoff` run has been made, so routing, DRC, LVS, extracted timing, power and IR
drop are not judged yet. Open items stand in `signoff/pending`. The RTL is not frozen: the runs call for
the RTL changes listed under Known weaknesses.

The picture shows the placed block of run 007: six group columns with the main and overflow
macros of each group facing across their channel, the central band along mid-height and the
next-hop macro in the east band.

## Targets and results

Figures from the build of run 007 (the flow of commit 403d2d1 and the RTL of commit 8558699) unless another run is named. SS is the slow corner (0.63 V, 100 C) with 5%
OCV and the specification's uncertainty. Figures that rest on the SRAMs' typical-only timing views
are estimates.

| target | specification | measured | source |
|---|---|---|---|
| lookup rate | 100% (one per cycle) | 100% | `signoff --only bench`, workload run |
| lookup latency | at most 10 cycles | 9 cycles | same run |
| placed WNS before the tree | within 47 ps (plan) | +63.1 ps at SS (estimate) | run 007 |
| setup after the tree | 0 ps | +41.2 ps at SS, hold +6.1 ps at FF (estimate, no extraction) | run 007 |
| setup after global route and repair, 941 ps clock | 0 ps | -1.7 ps at SS, hold +9.5 ps at FF (estimate) | run 007 |
| clock insertion delay | at most 350 ps | 370.2 ps at a macro clock pin, mean register arrival 284 ps | `make check-clock`, run 007 |
| clock skew | at most 80 ps | 102.1 ps | same |
| SLVT share | at most 25% | 2.5% | run 007, after global route repair |
| outline | 1.5:1 at 45% starting utilisation | 272.3 x 181.4 um core, 1.501:1, 45.0% | `make check-floorplan` |
| scan | full scan, 8 chains | 6,200 of 6,200 flops in 8 chains of 774 to 776 | same, and `make check-scan-shift` |
| RTL coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | `signoff --only mutants` |
| instances | about 50,000 (estimate) | 24,275 synthesised (13 macros included), 30,906 after global route repair | run 007 |
| static IR drop | at most 3% per rail at SS | not measured yet | |
| global route overflow | none | none | run 007 |
| max slew | 320 ps | 7 buffers up to 422 ps after global route repair | run 007 |
| routing, DRC, LVS | clean | not reached yet | |

The block holds 4,608 routes at most (`OVERFLOW_ENTRIES` = 4). The plan gives the size at both
values of `OVERFLOW_ENTRIES` and the fill that the reference model reaches on random tables.

## Known weaknesses

- Clock insertion and skew miss their limits (above). The macro clock pins hang late on the register
  tree.
- The 256-bit write buffer is one register bank in the west band, as the plan has it, and its
  broadcast trees reach all twelve group macros across the die. These are the worst paths after
  global routing (the flattened netlist names the bank after one of its loads,
  `g_group[0].u_group.u_main.write_data`).
- Each group's clock-gate enable is decoded from the request FIFO head in the same cycle, about
  770 ps of logic into the gate's enable pin, which the tree then clocks about 150 ps early.
- The bench does not test the wrap of the 32-bit lookup and 16-bit parity counters, or a credit
  returned beyond 16 (the bench's own assertion forbids it).
- The scan safety of the SRAM contents cannot be seen at the ports, so only the netlist's shift
  simulation checks it.
- The bench's mutant draws with seeds other than the default each passed (worst 27 of 30 and 19 of
  20), but left survivors in the length masks of groups 2 and 3, where address bits shorter than the
  base length cannot change without changing the bucket.

## Using it

The test command is `make check`, which CI runs through `.ci/run`: the sign-off tool's lock, design,
bench and mutant checks on the RTL, the flow through global placement, the early sign-off run on that
database, and the floorplan and scan check. It took about 15 minutes on 4 threads on a clean checkout.

| target | what it builds |
|---|---|
| `make synth`, `floorplan`, `global`, `place`, `cts`, `groute`, `route`, `final` | the flow's stages, each saved in `build/ironwood_lpm/` and redone only when the content of its inputs changes |
| `make views` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC (not run yet: no final database) |
| `make signoff` | everything from a clean checkout to GDS, then the full `signoff` run and the project's own checks (not run yet) |
| `make checks` | the project's own checks: four-state simulation, scan shift, floorplan, clock tree, cell mix |

The project needs these installed tools: `signoff` (the sign-off command, which judges the design),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts'
ASAP7 platform (`$FLOW_HOME`), which provides the cell libraries and the fakeram macros.

## Contents

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the design review table and integration notes |
| `rtl/`, `sim/` | the RTL, one module per file, and behavioural models of the three SRAM macros |
| `model/`, `tb/`, `tests/cases/` | the Python reference model, the self-checking bench and the vectors that the model generates for it |
| `constraints/` | the `func` and `shift` mode constraints |
| `flow/`, `Makefile` | the Tcl flow: synthesis, floorplan, power grid, scan, placement, clock tree, routing, finishing and ECO |
| `scripts/` | the project's own checks for what the sign-off command does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the open items (`pending`) |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |
