014 First build of the speed grade
==================================

The first build of ``ironwood_lpm_fast``, the frozen design at 833 ps, in a worktree of commit
3e55835, from a folder that held only its synthesis (made at the same commit by ``make
fast-early-check``). It ran to global route on 4 threads and routed on 6, beside a rebuild of the
base from the released commit 36ce27c on 8 threads, whose final database gave the plan's paths by
class. Before its route repair started, the worktree took the route repair fix of
commit 615f9a8 (below), so the stages from route repair on are that commit's. Commands were ``make
fast-groute NUM_THREADS=4``, then ``make fast-final NUM_THREADS=6``.

Base rebuild
------------

The base, rebuilt from an empty folder at the released commit 36ce27c on 8 threads (``make final``),
repeated run 013 figure for figure at its final stage: +25.7 ps of setup at SS and +2.7 ps of hold at
FF in the flow's own extraction, 29,376 cells and 4,782.1 um\ :sup:`2`. Its route repair stopped once
on DRT-1231 and routed again, 92 minutes beside the speed grade's route. Its supply grid passed the new
supply check (50,441 VDD and 49,637 VSS shapes, none missing or added between the floorplan and the
final database), and the check failed on a copy with one VDD strap of M5 moved 36 nm, with the
fault's own build step::

   CHECK FAIL check_supply_frozen: 2 targets missed, first: VDD M5 stripe (271.512, 1.327) (271.632, 182.273) is missing from the revision, which lacks 1 of the start's 50441

Synthesis
---------

``abc -D 833`` gave the byte-identical netlist of the base (24,275 instances, 6,200 flip-flops), as
did ``-D`` 650, 500, 300 and 150 and an LVT and SLVT library pair at 833 in scratch runs. ABC's
delay target does not bind on this design, so the speed grade builds the frozen netlist itself.

Stages
------

The repair stages are the base's, under the 833 ps constraints. Placement is timed on ideal clocks,
the clock tree and global route on placement estimates with the propagated clock, the route on its
extracted SPEF.

=========================================  ===========  =========  ========  =======  ========
stage                                      setup WNS    TNS        hold FF   SLVT     cells
=========================================  ===========  =========  ========  =======  ========
placed, legalised (3_place)                -3.5 ps      -14.0 ps   +8.1 ps   0.0%     27,085
clock tree, before repair (4_1_tree)       -35.0 ps     -2,725 ps  -34.4 ps  2.7%     28,071
clock tree, repaired (4_cts)               +3.2 ps      0          +10.0 ps  2.8%     28,877
global route, before repair                -26.2 ps     -1,857 ps  -11.9 ps  2.8%     28,877
global route, repaired (5_2_repair)        +6.0 ps      0          +10.0 ps  2.8%     29,092
detailed route, extracted                  +13.7 ps     0          -6.6 ps   2.8%     29,092
=========================================  ===========  =========  ========  =======  ========

Global route had no overflow. The detailed route ended with 0 violations after 103 minutes (10,995
violations after the first pass), slowed by the base's route beside it.

Paths by class
--------------

``make path-classes`` figures (worst setup slack at SS, ps) of the base's routed database at 833 ps
and of this build's routed database at 833 ps, both on their extracted SPEF:

=================================================  ===============  ===============
class                                              base at 833 ps   run 014
=================================================  ===============  ===============
issue decision to the request FIFO write enables   -83.9            +17.8
clock-gate enables (gating check)                  +3.9             +18.1
decoder to the key registers                       -58.1            +41.1
key to main address                                +150.3           +162.6
main read to main best                             +97.8            +127.5
overflow compare to candidate                      -51.6            +40.3
candidate to select                                -5.3             +13.7
select to next-hop address                         +523.9           +522.6
next-hop read to result                            +400.2           +406.0
write-data broadcast to the macros                 +145.6           +150.5
other paths                                        -75.3            +16.1
=================================================  ===============  ===============

On the issue decision the repair did without a higher threshold: the worst path has one SLVT gate
among its 15. It rebuilt the fan-out to the write enables as a BUFx6f with 17 loads ahead of BUFx2s
with 13, in place of the AND4 with 10 loads at 152 ps of slew and the BUFx3 with 28, and resized the
decision's first gates, so the data path fell from 833 to 742 ps. The other classes that had to gain
now keep 13.7 to 41.1 ps; their paths were not read gate by gate.

Route repair and DRT-1231
-------------------------

The base's rebuild stopped its route repair exactly as in runs 011 to 013::

   [ERROR DRT-1231] Pin u_result_fifo.entries\[12\]\[8\]$_DFF_P_/SE does not have access point
   route repair: round 1 stopped on u_result_fifo.entries\[12\]\[8\]$_DFF_P_/SE, routing net7684 again

The pin has 31 access points (``pin_access``), the same on the unrouted and the routed database, and
no power shape, neighbour or blockage covers them. The first route had split the scan-enable wire
between this flop's SE bar and its neighbour's at x = 191.520 um, which is a gcell line (336 x 0.570
um) and an edge of the router's first work areas, 27 nm east of the bar's last access point. In an
incremental route every work area starts from the kept wires' ends, so the area east of the line
finds a wire end on the SE bar with none of its access points inside and stops. On the base's
routed database 11 kept nets had such a cut on their own pin; this was the only one on a
first-pass edge. A detailed route of a small window around the pin reproduced the stop, and with
net7684 routed again it finished clean.

Moving or padding cells would move such a cut to another flop, since 1,633 of the block's SE pins
cross a first-pass edge, so the fix is in route repair: with ``reroute_cut_pin_wires`` set (the
speed grade only), every kept net whose wire ends on its own pin at a gcell line is routed again.
In this build it found 10 such nets::

   route repair: net7911 is cut on u_result_fifo.entries\[14\]\[12\]$_DFF_P_/SE at 184.680 97.785 um on M2
   route repair: 10 kept nets cut on their own pins
   route repair: 80 new cells, 196 new or moved, 364 beside them, 819 nets to route again

The detailed route of route repair ran once, with no DRT-1231, and ended with 0 violations (73
minutes beside the base's route repair; it repeats the router's full first pass, 2,538 violations
after it). Route repair added 80 cells (hold and slew buffers) and no port hold buffer, and the
threshold-swap stage found nothing to swap: setup +13.6 ps and hold +4.2 ps in the flow's own
extraction.

Sign-off
--------

``signoff run signoff/ironwood_lpm_fast.toml -j 12 --record`` on the final database (in the
worktree, beside the lock)::

   SIGNOFF FAIL ironwood_lpm_fast (not signed off): 26 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail period/clk: the workload test=workload runs clk at 0.941 ns, and the mode func signs it off at 0.833 ns; pass the bench that period in power.workload

The bench runs at 941 ps unless given ``+period_ns``, so the power workload ran at the base's
clock. The configuration now names ``test=workload +period_ns=0.833`` under ``[power]``, and
``--only power,ir --record`` on the same build then gave PASS for both (the power run is recorded)::

   PASS  power        3 of 3 items passed, 290 s
   PASS  ir           2 of 2 items passed, 781 s

91.0 mW at SS on the workload at 833 ps, 70.4 mW of it the macros at 2.03 mW each, and a static drop of
1.34% on VDD and 1.44% on VSS (estimates, since they rest on the SRAM power).

Every other check passed: slack in both modes at SS, TT and FF (36 items), clocks, electrical, sdc,
constrained, exceptions, equiv and rtl against the frozen RTL, bench, gatesim, coverage and mutants,
placement, grid, macros, routing, DRC (0 violations in the judged rules, 62,507 markers in rules that
stock blocks break too, not judged) and LVS.

=================================  ==========================  ==========================
figure                             base, run 013 (941 ps)      speed grade, run 014 (833 ps)
=================================  ==========================  ==========================
setup at SS                        +25.7 ps                    +13.6 ps (``main_parity_error``
                                                               to ``parity_error_count[15]``)
hold at FF / TT / SS               +2.7 / +16.5 / +26.7 ps     +4.3 / +9.1 / +12.5 ps
standard cells, cell area          29,376, 4,782.1 um2         29,172, 4,773.0 um2
SLVT share                         2.6%                        2.8% (811 cells)
wire length                        519,781 um                  520,739 um
mean register clock arrival, SS    276.8 ps                    270.2 ps
clock skew over every sink         69.3 ps                     48.4 ps (44.7 ps over the
                                                               registers in sign-off)
clock insertion, every sink        331.9 ps                    317.9 ps
port register skew                 29.3 ps                     19.6 ps
router violations, DRC             0, 0                        0, 0
=================================  ==========================  ==========================

The own checks on this build (``make checks`` with its folder): four-state simulation, scan shift
(8 chains of 774 to 776, 976 shift edges with no macro enabled), floorplan and scan, cell mix
(SLVT 2.78%) and the supply check passed. The clock check failed::

   failed: gate clock slew 75.5 ps at g_group[3].u_group.u_clock_gate.u_icg/CLK is above 60 ps at TT, 2 of 6 pins over

The tree net ``clknet_1_0__leaf_clk`` that clocks the gates of groups 0 and 3 routed with 2.6 kohm
and 23.5 fF of wire, against 1.9 kohm and 20.8 fF in the base, and ``clknet_1_1__leaf_clk`` carries
the gates of groups 2 and 5 together, where the base's tree gave group 5 a delay buffer of its own
(4.9 fF). The registers' clock slew is 27.8 ps and the macros' 35.7 ps. The miss stands in
``tb/pending``; the fix is a tap buffer beside each clock gate in the speed grade's tree, which needs a
new build.

The views were then written from this build (``make level-views`` with its folder). The first
attempt was stopped at once: ``flow/handoff_sdc.tcl`` and ``scripts/check_handoff_sdc`` read
``constraints/func.sdc`` for every level, so the speed grade's hand-off constraints would have
carried 941 ps. Both now take the level's own functional constraints. On the views written after
that fix, the hand-off check passed at SS::

   FIGURE func_worst_setup_handoff_ps 13.649
   FIGURE func_largest_difference_ps 0.000
   FIGURE shift_largest_difference_ps 0.000
   CHECK PASS check_handoff_sdc

At TT it passed with 0.29 ps, and at FF it failed, every port path 1.58 ps apart::

   failed: func: setup:req_data[9] is 295.169 ps under the project constraints and 296.747 ps under the hand-off constraints
   CHECK FAIL check_handoff_sdc: the hand-off constraints time the block differently from the project's

The generator took ``u_result_fifo.entries[8][1]`` as the register nearest the mean at FF (184.8
ps); the check's project session counts from a register 1.58 ps away. The cause was not looked
for; the miss stands in ``tb/pending``.

Not done in this run: the ``--release`` run, and a clean ``make signoff`` of all five levels at one
commit, which release 1.1 needs. The layout picture is
``doc/layout_fast.png`` and the worst paths are in ``runs/014-worst-paths.txt``.
