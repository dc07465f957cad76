005 Clock taps with Elmore estimates
====================================

The flow as it now stands, from synthesis on, on the RTL of the time (24,275 cells with the
macros, 6,200 flops, 3,776 um2 of synthesised cells). The outline came out at 272.3 x 181.4 um
with a 14.3 um west band, a 48.0 um east band and a 50.6 um central band, and the eight scan
chains at 774 to 776 flops. The taps of run 004 now estimate their wire by Elmore's delay on M5
into the sink's pin load.

::

   3_place: setup WNS 63.1 ps, TNS 0.0 ps (slow); hold WNS 8.2 ps (fast); 26983 cells, 4510.7 um2
   free registers' mean clock arrival with the taps: 309.5 ps
   g_group[3].u_group.u_clock_gate.u_icg: registers at 270.5 ps   (other groups: 285.0 to 316.0 ps)
   g_group[2].u_group.u_overflow.u_macro: clock at 370.2 ps        (other macros: 310.8 to 361.3 ps)
   4_1_tree: setup WNS 41.2 ps, TNS 0.0 ps (slow); hold WNS -134.5 ps (fast); 27965 cells
   4_cts: setup WNS 41.2 ps, TNS 0.0 ps (slow); hold WNS 6.1 ps (fast); 30639 cells, 4881.4 um2
   mean register clock arrival at the slow corner: 284.0 ps
   mean register clock arrival at the fast corner: 190.3 ps

The macros now sit 1 to 61 ps behind the free registers' latest arrival instead of 11 to 247 ps,
and the hold repair after the tree added 2,674 cells against 4,657 in run 004. The insertion
delay, 284 ps at SS, is inside the plan's 300 ps. The spread of clock arrival over registers and
macros is 230 to 370 ps at SS, which is more than the specification's 80 ps of skew if every sink
counts. The gate of group 3 lands 39 ps early and the macros up to 61 ps late, so a second,
measured placement of the taps is the next step.

=================================  ============  ============
figure                             run 004       this run
=================================  ============  ============
macro clocks, SS                   320-557 ps    311-370 ps
hold WNS after the tree, FF        -247.5 ps     -134.5 ps
cells after repair                 32,621        30,639
setup WNS after repair, SS         -19.5 ps      +41.2 ps
=================================  ============  ============

Global routing found no overflow. Its parasitics took setup to -128.0 ps, and repair on them
brought it back to -3.3 ps (TNS -5.9 ps) with hold at +8.4 ps. The worst paths now run from
``g_group[0].u_group.u_main.write_data`` into the write data pins of the macros of groups 2 and
5. The bank is the configuration engine's single write buffer, which feeds all twelve group macros
by design; the flattened netlist names it after one of its loads. (This record first said that
synthesis had merged six per-group copies; the RTL has only the one buffer.) The run was stopped before detailed routing.

::

   5_1_global_route: setup WNS -128.0 ps, TNS -1301.9 ps (slow); hold WNS -17.2 ps (fast); 30639 cells
   5_2_repair: setup WNS -3.3 ps, TNS -5.9 ps (slow); hold WNS 8.4 ps (fast); 30860 cells, 4907.0 um2

Stage times on 8 threads: synthesis 58 s, floorplan 36 s, global placement 270 s, placement
106 s, clock tree 751 s.
