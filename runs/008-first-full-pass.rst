008 First full pass: detailed route, repair on the routed wires, GDS and sign-off
===================================================================================

The global route of run 007 (flow of commit 403d2d1 to that stage, RTL of commit 8558699) was
taken through detailed routing, fill, GDS, the hand-off views and the full ``signoff`` run in both
modes at SS, TT and FF. All stages ran on 8 threads unless said otherwise.

Detailed routing
----------------

The committed ``route.tcl`` first stopped at once: ``detailed_route`` no longer takes
``-bottom_routing_layer`` (DRT-0509), so the layers now come from ``set_routing_layers`` alone
(commit cdf73dc). The router was run with that script in a scratch build folder, beside other
runs, and its ``5_route.odb`` copied into the build with the stamp that ``make`` computes for those
inputs. It took 1 h 24 min and ended with no violations:

::

   iteration 0: 14,036 violations (mostly M2 end-of-line keep-out, 4,302)
   iteration 1: 2,522
   iteration 2: 2,005
   last iterations: 5, 3, 3, 0
   wire length 581,516 um on M2 to M7

Sign-off of the first final database
------------------------------------

A first ``signoff --only timing`` found the 19 clock tap nets without parasitics. Each tap's net
bore the same name as its buffer, and a Verilog module or a SPEF name map holds nets and
instances in one name space, so the extracted wiring of those nets was lost on reading. Sign-off
then timed the macro clocks with no wire at all and read -157 ps of setup and -57 ps of hold. The
nets are now renamed on the routed database (``flow/net_names.tcl``), which changes no wire.

The flow's own report of the final stage, timed in the extraction session itself, read +54.0 ps
of setup and -22.9 ps of hold. The same extraction written to SPEF and read back per corner reads
-32.8 ps and -3.2 ps, as sign-off does, so the final report now reads the SPEF back.

``make signoff NUM_THREADS=10 SIGNOFF_ARGS=--record`` on the database with the renamed nets:

::

   PASS  size, design, structure, bench, coverage, equiv, placement, gatesim, mutants, rtl, grid,
         parasitics, corners, macros, power, lvs, exceptions, constrained, sdc, routing, ir, drc, goals
   FAIL  crossings    reset/rst_n#2: the entry for the shift mode matched nothing (shift is not searched)
   FAIL  electrical   slew/func/SS: 9 pins over; worst _31725_/A1 0.3502 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.032836 ns, g_group[0].u_group.u_main.write_data[83]$_DFF_P_/QN
                      to g_group[2].u_group.u_overflow.u_macro/wd_in[83]; 4 of 14892 endpoints miss
                      hold/func/FF: -0.004139 ns, scan_in[7] to g_group[0]...entry[9]$_DFF_P_/SI; 3 miss
   FAIL  clocks       slew/func/TT: 78.966 ps (at most 60), g_group[3].u_group.key2[3]$_DFF_P_/CLK; 1 of 6200
   ERROR faults       macro_clock_delayed: the command fails without the fault (check_clock fails)
   figures: power_mw=81.256 (SS) setup_slack_ns=-0.032836 hold_slack_ns=-0.004139 wire_length_um=5.8152e+05
   IR drop at SS: VDD 1.11%, VSS 0.99%
   SIGNOFF FAIL

The worst setup path crosses the die twice: the write data leaves the one write buffer in the west
band through five hold buffers that global-route repair put in for the macros' 50 ps input hold,
and the last of them drives 34.6 fF at 275 ps of slew. Its capturing clock comes from a tap on the
root net, ``clock_tap_11``, whose 60 fF wire reaches the macro's clock pin with 328 ps of slew.

The project's clock check on the extracted SPEF:

::

   FIGURE insertion_max_ps 339.1
   FIGURE insertion_min_ps 201.4
   FIGURE skew_ps 137.7
   FIGURE macro_insertion_min_ps 201.4
   FIGURE macro_insertion_max_ps 307.1
   CHECK FAIL check_clock: skew 137.7 ps, from g_group[4].u_group.u_main.u_macro/clk to
   g_group[2].u_group.g_overflow_entry[2].u_entry.entry[25]$_DFF_P_/CLK, is above 80 ps

At placement estimates the same tree had read 370.2 ps and 102.1 ps with the macros late (run
007). Extracted, the macros come early: the taps were chosen on the platform's M5 estimate of long
clock wires, and the routed wires on M4 to M7 are faster. The taps must be chosen on extracted
figures, and each tap buffer should stand near its sink rather than near its source.

Repair on the routed wires
--------------------------

A first repair session extracted the wires itself, inserted hold buffers at a 15 ps margin (1,856
endpoints) and reopened the global route: it overflowed (GRT-0116). At a 5 ps margin it routed
globally, but the detailed router's first pass then stood at 781,109 violations at 40%: the
session's own extraction had rewritten the wires (it drops the router's patches). That session was
stopped. Two more stopped on RSZ-0074 (slew repair on global-route estimates) and GRT-0703 (setup
repair with the global route open).

The stage now extracts in a session of its own (``route_extract.tcl``), and the repair session
(``route_repair.tcl``) reads that SPEF, repairs slew with a 10% margin and hold with a 5 ps margin
on placement estimates for the changed nets, and routes only the nets of new or moved cells:

::

   5_3_route_before_repair: setup WNS -32.8 ps, TNS -46.1 ps (slow); hold WNS -3.2 ps (fast)
   47 slew violations, 45 buffers; 9 hold endpoints, 3 hold buffers
   53 new cells, 411 nets routed again

The router's full first pass ran again (3,407 violations after it, from the rerouted regions),
then 206, 154 and 0: the stage took 55 minutes on 8 threads. On the new SPEF the database read
-6.4 ps of setup and +5.1 ps of hold (``5_3_route_repair``). Sign-off of that database, with the
crossing entry fixed, passed hold at every corner and left setup at -4.1 ps on 3 endpoints
(``head[7]`` to ``g_group[2].u_group.key1[4]``) and one pin at 333 ps of slew.

Threshold-swap ECO
------------------

An LVT or RVT cell and its SLVT twin share footprint, pins and wiring, so the last stage
(``timing_eco.tcl``) swaps cells without touching a wire: the drivers of the pins within 20 ps of
the slew limit, then every logic cell except hold buffers and flops on the paths within 5 ps of
setup. The resizer could not do it on the SPEF (EST-0104, inconsistent parasitics state), so the swaps are made
from the timing paths directly, and the stage fails if a cell moves or hold gets worse.

::

   5_4_timing_eco_before: setup WNS -4.1 ps, TNS -6.9 ps (slow); hold WNS 3.5 ps (fast)
   timing ECO: 3 slew drivers swapped to SLVT
   timing ECO: round 1, 29 cells swapped, setup WNS 5.3 ps
   timing ECO: 29 setup swaps; hold WNS 3.5 ps before, 3.5 ps after
   5_4_timing_eco: setup WNS 5.3 ps, TNS 0.0 ps (slow); hold WNS 3.5 ps (fast); 30959 cells, 4924.8 um2, SLVT 2.6%

Final sign-off
--------------

``make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` ran finish, GDS, the views and the full
sign-off on the database of the threshold-swap ECO; with the open rows added to
``signoff/pending``, ``signoff run signoff/ironwood_lpm.toml -j 12 --record`` gave:

::

   PASS  lock, size, structure, design, coverage, bench, crossings, equiv, placement, gatesim,
         mutants, rtl, grid, parasitics, electrical, corners, slack, power, lvs, exceptions,
         constrained, sdc, macros, ir, routing, drc, goals
   OPEN  clocks       slew/func/TT and slew/shift/TT: 78.753 ps (at most 60),
                      g_group[3].u_group.key2[3]$_DFF_P_/CLK; 1 of 6200 pins over
   OPEN  faults       macro_clock_delayed: the command fails without the fault (check_clock)
   figures: setup_slack_ns=0.005251 hold_slack_ns=0.00349 power_mw=81.257 cell_area_um2=4924.8
            wire_length_um=5.7986e+05 timed_endpoints=29977
   IR drop at SS: VDD 1.11% (6.98 mV), VSS 0.99% (6.22 mV), fed at the 13 M9 pin shapes of each net
   drc: the deck ran on 107 of the die's 532 windows; 64135 markers lie in 16 rules that stock
        blocks break too, and are not judged
   SIGNOFF OPEN ironwood_lpm (not signed off): 27 passed; open: clocks, faults

The project's own checks on the same database (``make checks``): four-state simulation, scan
shift, floorplan and cell mix pass; the clock check fails on skew.

::

   FIGURE insertion_max_ps 338.9
   FIGURE insertion_min_ps 201.5
   FIGURE skew_ps 137.4
   FIGURE macro_insertion_min_ps 201.5
   FIGURE macro_insertion_max_ps 307.6
   FIGURE standard_cells 30959
   FIGURE slvt_share_pct 2.60

The worst setup and hold paths are in ``runs/008-worst-paths.txt``. The register clock pin over
60 ps at TT sits at the end of a leaf net routed 21 fF long with about 2.9 kohm to it.

Next: a clock tree whose macro taps are chosen on extracted figures, with each tap buffer beside its
sink; the leaf net above shortened; then the first ECO.
