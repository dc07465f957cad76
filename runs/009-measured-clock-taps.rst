009 Clock taps chosen by timing each candidate
=============================================

Question: can the six clock-gate taps and the 13 macro clock taps be placed so that every sink
lands inside 350 ps of insertion and 80 ps of skew at the slow corner?

In run 007 each tap went to the free-tree net whose Elmore estimate came closest to the registers'
mean arrival, and the macros came out 10 to 60 ps late (insertion 370.2 ps, skew 102.1 ps). A first
correction moved each tap by its measured error; over four rounds its worst error went 60.7, 94.4,
66.3 and 46.0 ps, so it did not converge and was stopped. This run keeps the Elmore ranking but
times the eight best-ranked sources of every tap that is more than 5 ps off, with the placement
estimate, and keeps the one that lands closest. A gate's registers follow its clock pin by a fixed
depth, measured once.

Flow of commit 3ab61ad (reverted in the next commit), from the placed database of run 007 (same synthesis,
floorplan and placement), ``make cts NUM_THREADS=4``.

::

   tap round 1: mean 309.5 ps, 128 sources tried, worst tap error 33.5 ps
   tap round 2: mean 310.9 ps, 120 sources tried, worst tap error 32.8 ps
   4_1_tree: setup WNS 40.6 ps, TNS 0.0 ps (slow); hold WNS -109.5 ps (fast); 27965 cells
   4_cts: setup WNS 40.6 ps, TNS 0.0 ps (slow); hold WNS 6.0 ps (fast); 30152 cells, 4845.3 um2, SLVT 2.5%

``make check-clock`` on this tree (placement estimate, slow corner):

::

   FIGURE sinks 6213
   FIGURE insertion_max_ps 343.1
   FIGURE insertion_min_ps 282.9
   FIGURE skew_ps 60.3
   FIGURE macro_insertion_min_ps 285.5
   FIGURE macro_insertion_max_ps 343.1
   CHECK PASS check_clock

=====================================  ===========  ===========
figure                                 run 007      this run
=====================================  ===========  ===========
clock insertion, max                   370.2 ps     343.1 ps
clock skew                             102.1 ps     60.3 ps
macro clock pins                       311-370 ps   286-343 ps
setup WNS after the tree, SS           +41.2 ps     +40.6 ps
hold WNS after the tree, FF            +6.1 ps      +6.0 ps
cells after the tree                   30,635       30,152
=====================================  ===========  ===========

The second round gained nothing: the worst tap (group 1's overflow macro) has no source among its
eight candidates that lands nearer. The stage took 73 minutes on 4 threads, 60 of them in the two
rounds (about 12 s a trial, each a full parasitic estimate and timing update).

The figures are placement estimates. Global routing of this tree (with the slew repair of the same
commit, ``make groute NUM_THREADS=6``, beside other runs) failed after about two hours:

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 20%
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report lists 15 horizontal edges over capacity by one track, around x = 82 um at
mid-height, where the clock root net and the long tap wires cross the write-data and key buses
between the first column and the central band. Run 007's tree had routed there without overflow.

Meanwhile run 008 extracted the routed tree of run 007 and found that the placement estimate of
long clock wires is slow: the macros, late by up to 60 ps at placement, came 100 ps early once
routed (skew 137.7 ps). Tap choices made on that estimate cannot be trusted, so this tap method was
not taken into the flow (its commit was reverted on the main line). The next tree chooses its taps
on extracted figures and puts each tap buffer near its sink.
