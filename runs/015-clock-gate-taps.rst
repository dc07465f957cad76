015 Clock gate taps on the speed grade
======================================

A development build of ``ironwood_lpm_fast`` that tried the fix of run 014's one own-check miss, the
clock slew at two clock gates, from run 014's routed database. It ran in a worktree of commit
563d3e5 carrying the changes that became commit 236e4dd (the clock gate taps in route repair and the
hand-off constraints check in OpenROAD), on a folder that held run 014's ``5_route.odb`` and
``5_route.spef`` (run 014's stages up to the detailed route are those of 236e4dd, since no input of
them changed). The stages from route repair on were run one by one on 6 threads, as in run 014,
beside release 1.1's run (run 016); their Tcl scripts are the Makefile's.

The change
----------

Run 014's clock check read 75.5 ps of slew at TT at ``g_group[3]``'s clock gate and 68.0 ps at
``g_group[0]``'s (limit 60). Both gates hung on one level-1 net, ``clknet_1_0__leaf_clk``, driven by a
BUFx12 at (102.6, 95.6) um, with 23.5 fF of wire to the gates at (63.5, 72.4) and (75.8, 110.7) um and
to a delay buffer; the gates of groups 2 and 5 (44.7 and 55.9 ps) shared ``clknet_1_1__leaf_clk``
in the same way. Route repair now puts a BUFx12 (SLVT, as the tree's) halfway between each gate's
clock pin and its driver, before its slew and hold repair. The six taps stood at (89.8, 103.3),
(115.4, 108.8), (147.8, 101.0), (83.6, 84.1), (127.9, 72.8) and (158.0, 79.2) um before legalisation.

Results
-------

Route repair routed once (no DRT-1231 round), with 0 violations after 77 minutes beside release
1.1's first detailed route; it rerouted 703 nets, among them 10 kept nets cut on their own pins. It
added 91 cells, 19 of them port hold buffers: 19 input ports had paths under the 5 ps target, where
run 014 had none. The register that the port budgets count from was the same in both
(``g_group[5].u_group.g_overflow_entry[1].u_entry.entry[27]``, on group 5's gated branch, 1.4 ps
before the fast corner's mean); how far the taps moved its arrival was not measured.

=========================================  ===================  ===================
figure                                     run 014              run 015
=========================================  ===================  ===================
gate clock slew at TT (worst of 6)         75.5 ps, 2 over 60   20.3 ps
register / macro clock slew at TT          27.8 / 35.7 ps       27.8 / 35.7 ps
insertion max, skew                        317.9, 48.4 ps       317.2, 48.1 ps
route repair, setup / hold (flow)          +13.7 / +4.3 ps      +9.3 / +4.3 ps
extracted, before the timing ECO           +13.6 ps             +4.7 ps
timing ECO                                 none needed          8 SLVT swaps, +12.2 ps
sign-off setup at SS                       +13.6 ps             +12.2 ps
sign-off hold at FF / TT / SS              +4.3 / +9.1 / +12.5  +3.8 / +11.4 / +13.9 ps
cells, cell area                           29,172, 4,773.0 um2  29,183, 4,774.7 um2
wire length                                520,739 um           520,695 um
power at SS (estimate)                     91.0 mW              91.1 mW
=========================================  ===================  ===================

The worst setup path is run 014's (``g_group[5].u_group.main_parity_error`` to
``u_select.parity_error_count[15]``), and the worst hold path at FF the base's, ``selected_data[62]``
to the next-hop macro's write data. Insertion and skew moved by under 1 ps.

``make fast-path-classes`` (worst setup slack at SS of each class, ps, on the final database with
its extracted SPEF):

=================================================  ========  ========
class                                              run 014   run 015
=================================================  ========  ========
issue decision to the request FIFO write enables   +17.8     +19.7
clock-gate enables (gating check)                  +18.1     +35.3
decoder to the key registers                       +41.1     +43.0
key to main address                                +162.6    +163.1
main read to main best                             +127.5    +128.7
overflow compare to candidate                      +40.3     +40.3
candidate to select                                +13.7     +12.2
select to next-hop address                         +522.6    +523.1
next-hop read to result                            +406.0    +405.9
write-data broadcast to the macros                 +150.5    +173.7
other paths                                        +16.1     +16.8
=================================================  ========  ========

The gating check gains 17 ps, as expected with each gate's clock now one buffer later and its enable
unchanged (not traced path by path; run 014's figures are from its routed database, these from the final one).

``make check-clock`` on the final database with its extracted SPEF::

   FIGURE gate_clock_slew_tt_ps 20.3
   note: worst TT gate clock slew at g_group[3].u_group.u_clock_gate.u_icg/CLK
   CHECK PASS check_clock

``signoff run signoff/ironwood_lpm_fast.toml -j 6`` on this build (45 minutes; ``record`` compares
with run 014's rows in ``runs/signoff.csv``, which were not renewed)::

   SIGNOFF PASS ironwood_lpm_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make checks`` on this build: four-state simulation, scan shift, clock, cell mix (825 SLVT cells,
2.83%) and the supply check passed; the floorplan and scan check failed at first for want of
``3_1_global.odb``, which the folder lacked, and passed once run 014's copy (the same stage) was
added.

Hand-off constraints check
--------------------------

With its sessions moved to OpenROAD with the final database (commit 236e4dd), ``scripts/check_handoff_sdc``
passed on run 014's views at SS, TT and FF with 0.000 ps of largest difference in both modes, where
the OpenSTA sessions on the Verilog netlist had read 0.00, 0.29 and 1.58 ps. The sign-off procedure
that the constraints call leaves the macros out of the mean only where it finds a database, so in
OpenSTA alone the 13 macro clock pins moved the mean, and at FF the register nearest it.

This build's views (``make level-views``) gave the mean register clock arrival as 272.0 ps at SS,
216.0 ps at TT and 185.5 ps at FF, and the check passed on them at SS, TT and FF, again with 0.000 ps
of largest difference in both modes.

The same check, on views of the base's final database rebuilt from the released commit 36ce27c (run
014's base rebuild; views written with ``make level-views`` at commit cddfa18), passed at SS, TT and
FF with 0.000 ps in both modes.

This build is not a release run: its stages before route repair are run 014's, made at 6 threads in a
worktree. Release 1.1's run (run 016) builds every level from an empty folder at commit 236e4dd.
