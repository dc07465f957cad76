007 Rebuild from synthesis to global route
==========================================

The committed flow (commit 403d2d1) was run from synthesis on the committed RTL with
``make route NUM_THREADS=14``, to have one database that the repository rebuilds. Every stage up to
the clock tree repeated run 005 to the tenth of a picosecond, on 14 threads where 005 had 8.

::

   3_place: setup WNS 63.1 ps, TNS 0.0 ps (slow); hold WNS 8.2 ps (fast); 26983 cells, 4510.7 um2, SLVT 0.0%
   4_cts: setup WNS 41.2 ps, TNS 0.0 ps (slow); hold WNS 6.1 ps (fast); 30635 cells, 4881.0 um2, SLVT 2.5%
   5_1_global_route: setup WNS -219.7 ps, TNS -950.7 ps (slow); hold WNS -40.1 ps (fast); 30635 cells
   5_2_repair: setup WNS -1.7 ps, TNS -2.3 ps (slow); hold WNS 9.5 ps (fast); 30906 cells, 4915.5 um2, SLVT 2.5%

Global routing left no overflow. Its first parasitics cost 260 ps of setup, mostly on the write
data: the configuration engine's single 256-bit write buffer drives the write data pins of all
twelve group macros across the die, and the flattened netlist names that bank after one of its
loads, ``g_group[0].u_group.u_main.write_data``. (This record first said that synthesis had merged
six per-group copies; the RTL has only the one buffer, as the plan has it.) Repair on
the global route's parasitics brought the worst path to -1.7 ps, from
``g_group[0].u_group.u_main.write_data[54]`` to the main macro of group 5. The next worst runs from
the request FIFO head into group 5's key register (-0.6 ps). Seven buffers still break the 320 ps
slew limit (the worst at 422 ps) after repair.

The global route took 48 minutes and is single-threaded, so the flow now saves it as a stage of its
own (``5_1_global_route.odb``). Detailed routing was started on 14 threads. It was stopped at 40% of its first pass, with 3,260
violations so far, because it could not finish in the time available, so no routed
database, GDS or extracted timing exists yet.

Clock figures on this tree, from ``make check-clock`` at SS:

::

   FIGURE insertion_max_ps 370.2
   FIGURE insertion_min_ps 268.1
   FIGURE skew_ps 102.1
   FIGURE macro_insertion_min_ps 310.8
   FIGURE macro_insertion_max_ps 370.2

=======================================  ===========  ===========
figure                                   run 005      this run
=======================================  ===========  ===========
placed setup WNS, SS                     +63.1 ps     +63.1 ps
setup WNS after the tree, SS             +41.2 ps     +41.2 ps
setup WNS after global route repair      -3.3 ps      -1.7 ps
hold WNS after global route repair, FF   +8.4 ps      +9.5 ps
cells after global route repair          30,860       30,906
=======================================  ===========  ===========

Next, as first written: keep the six write-data register banks apart in synthesis, register each
group's clock-gate enable a cycle earlier, place the macro clock taps from measured arrivals, and
repair the remaining slew before detailed routing. The first item rested on the misreading above and
was dropped; the second waits for a path that misses (run 008 and later).
