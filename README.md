# ironwood-lpm

ironwood-lpm is the IPv4 longest-prefix-match engine of a 24 x 25G aggregation switch ASIC. It
takes lookups (32-bit address, 12-bit VRF, 16-bit tag) from the parser on its west edge, searches six
hashed route groups held in 13 SRAM macros, and returns a 96-bit result with a 64-bit next-hop record
on its east edge, one lookup per cycle at 1.0625 GHz (941 ps) in ASAP7. Table writes, reads and
status reads arrive in-band on the same stream and share its in-order pipeline.

![routed block](doc/layout.png)

**Status: not signed off.** The first full pass is complete: `make signoff` builds the routed,
filled database, the GDS and the hand-off views, and runs the full `signoff` in both modes (`func`
and `shift`) at SS, TT and FF. Its verdict is SIGNOFF OPEN: 27 checks pass, and the two that do not
(`clocks`, one register clock pin over 60 ps of slew at TT, and `faults`, which cannot judge the
project's clock check while that check fails) stand in `signoff/pending` with the project's own
clock-skew miss. Open items below. The RTL is frozen at commit 8558699 (`doc/plan.rst`,
RTL freeze).

The picture shows the routed block of run 008: six group columns with the main and overflow
macros of each group facing across their channel, the request and result streams at mid-height
on the west and east edges, and the next-hop macro in the east band.

## Targets and results

Figures from the full pass of run 008 (flow of commit 795fc0d, RTL of commit 8558699) at its
final database, from `make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record` unless another run is
named; the verdict is from `signoff run signoff/ironwood_lpm.toml -j 12 --record` repeated on the
same build once `signoff/pending` held its rows. The stages up to global routing are those of run
007 and were not run again: every stage's stamp holds the hash of its inputs, so the committed
scripts give the same database, but one clean rebuild from an empty build folder (about five
hours) has not been made. SS is the slow corner (0.63 V, 100 C) with 5% OCV and the specification's uncertainty.
Figures that rest on the SRAMs' typical-only timing views or power are estimates.

| target | specification | measured | source |
|---|---|---|---|
| lookup rate | 100% (one per cycle) | 100% | `signoff` bench, workload run |
| lookup latency | at most 10 cycles | 9 cycles | same run |
| setup, 941 ps clock | 0 ps at SS | +5.3 ps at SS, func and shift (estimate: SRAM paths) | `signoff` slack, func and shift |
| hold | 0 ps at SS, TT and FF | +3.5 ps, the worst of SS, TT and FF (estimate: SRAM paths) | same |
| max slew | 320 ps | no pin over | `signoff` electrical |
| clock slew at the registers | 60 ps at TT | 78.8 ps at one of 6,200 clock pins (`g_group[3].u_group.key2[3]`, on a 21 fF leaf wire with 2.9 kohm to that pin) | `signoff` clocks |
| clock insertion delay | at most 350 ps (plan 300) | 338.9 ps | `make check-clock` on the extracted SPEF |
| clock skew | at most 80 ps (plan 60) | 137.4 ps: macro clock pins from 201.5 ps, registers up to 338.9 ps | same |
| static IR drop | at most 3% per rail at SS (plan 2.5%) | VDD 1.11% (6.98 mV), VSS 0.99% (6.22 mV) at SS, 81.3 mW (estimate: SRAM power) | `signoff` ir, fed at the M9 pins |
| power | none set | 81.3 mW at SS (estimate: SRAM power) | `signoff` power |
| routing, DRC, LVS | clean | routing clean (no marker, open or short); DRC clean in the judged rules on 107 of 532 windows that the deck ran on, 64,135 markers in 16 rules that stock blocks break too not judged; LVS by tracing the GDS metal to the cells' pins (the kit has no LVS deck), macros as black boxes | `signoff` routing, drc, lvs |
| SLVT share | at most 25% | 2.6% (804 of 30,959 cells) | `make check-cells` |
| outline | 1.5:1 at 45% starting utilisation | 272.268 x 181.440 um core (1.5006:1), die 274.428 x 183.600 um, 45.0% at the frozen netlist | `make check-floorplan`, `make check-cells` |
| scan | full scan, 8 chains within 10% | 6,200 of 6,200 flops in 8 chains of 774 to 776 (0.26%) | `make check-floorplan`, `make check-scan-shift` |
| RTL coverage | 90% of lines and branches | 100% and 100% | `signoff` coverage |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | `signoff` mutants |
| instances | about 50,000 (estimate) | 24,275 synthesised (13 macros included), 30,959 standard cells routed | `signoff` size, `make check-cells` |

Open items, each with its figure, are in `signoff/pending`. The block holds 4,608 routes at most
(`OVERFLOW_ENTRIES` = 4). The plan gives the size at both values of `OVERFLOW_ENTRIES` and the fill
that the reference model reaches on random tables.

## How the final database is made

The flow places and routes the frozen netlist, then closes the last violations on the routed
database with two scripted stages rather than another placement:

- `route_repair` (run 008): on the extracted wires, 45 buffers for slew and 3 for hold, with only
  the 411 nets of new or moved cells routed again (55 minutes on 8 threads, mostly the detailed
  router's full first pass).
- `timing_eco` (run 008): the drivers of 3 slew pins and 29 cells on the paths within 5 ps of
  setup take their SLVT twins, which keep footprint and wiring, so no wire changes.

## Open items

- Clock skew (137.4 ps) misses its limit. The macro clock pins hang on taps that were chosen on
  the platform's placement estimate of long clock wires, which proved about 100 ps slow against
  the extracted routes (run 008); a second tap method, still on estimates, overflowed global
  routing (run 009). The next tree chooses its taps on extracted figures, with each tap buffer near
  its sink. The tap on the root net that clocks group 2's overflow macro reaches its pin with 328 ps
  of slew at SS.
- One register clock pin exceeds the 60 ps clock slew at TT (above).
- The fault `macro_clock_delayed` of the project's clock check cannot be judged while that check
  fails on the clean database; it counts again once the skew is met.
- The write data leaves the one write buffer through up to five hold buffers that global-route
  repair added for the macros' 50 ps input hold; these paths are the worst for setup.

## Known weaknesses

- The bench does not test the wrap of the 32-bit lookup and 16-bit parity counters, or a credit
  returned beyond 16 (the bench's own assertion forbids it).
- The scan safety of the SRAM contents cannot be seen at the ports, so only the netlist's shift
  simulation checks it.
- The bench's mutant draws with seeds other than the default each passed (worst 27 of 30 and 19 of
  20), but left survivors in the length masks of groups 2 and 3, where address bits shorter than the
  base length cannot change without changing the bucket.
- Global routing takes 48 minutes to two hours single-threaded, and detailed routing 1 h 24 min on
  8 threads (run 008), so a clean `make signoff` takes about five hours.

## Using it

The test command is `make check`, which CI runs through `.ci/run`: the sign-off tool's lock, design,
bench, coverage and mutant checks on the RTL, the flow through global placement, the early sign-off
run on that database, and the floorplan and scan check. It took about 15 minutes on 4 threads on a
clean checkout.

| target | what it builds |
|---|---|
| `make synth`, `floorplan`, `global`, `place`, `cts`, `groute`, `route`, `rrepair`, `teco`, `final` | the flow's stages, each saved in `build/ironwood_lpm/` and redone only when the content of its inputs changes |
| `make views` | the hand-off views in `build/ironwood_lpm/views/`: GDS, abstract LEF, Liberty for SS, TT and FF (each written with one corner loaded), netlist, SPEF and the two SDC files |
| `make signoff` | everything from a clean checkout to GDS and views, then the full `signoff` run and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checks` | the project's own checks: four-state simulation, scan shift, floorplan, clock tree, cell mix |
| `make picture` | `doc/layout.png` from a stage's database (`PICTURE_STAGE`, default `6_final`) |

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
| `flow/`, `Makefile` | the Tcl flow: synthesis, floorplan, power grid, scan, placement, clock tree, routing, repair on the routed database, finishing and views |
| `scripts/` | the project's own checks for what the sign-off command does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the open items (`pending`) |
| `runs/` | the run table (`runs.csv`), the sign-off figures (`signoff.csv`, written by `signoff --record`) and a record of each run that decided something |
