013 Clean run with the port hold fix, and the ECO revisions
==========================================================

Commit ea47f02 in a fresh clone, on an empty build folder, 8 threads, ``make -j2 signoff``. It ran
in three parts in the same folder, because two faults stopped the first two:

1. ``make -j2 signoff NUM_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS="--record --release"`` built the base
   from nothing to GDS and views, and its own checks all passed, but the sign-off command refused the
   arguments at once::

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   ECO 1's routing had started beside it and was stopped with the make.
2. ``make -j2 signoff NUM_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in the same folder, same
   commit. No stage of the base was redone (their stamps were unchanged); the views were written
   again. The base signed off::

      SIGNOFF PASS ironwood_lpm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

   and the own checks passed again. ECO 1 was built (71 cells added, 0 router violations) but failed
   sign-off::

      FAIL  parasitics   fail SS: 16 of 31479 loaded nets have no or partial parasitics (unrouted or open?):
                         _01685_, _05558_, _05627_, net7709, clknet_leaf_15_g_group\[5\].u_group.gated_clk and 11 more
      SIGNOFF FAIL ironwood_lpm_eco1 (not signed off): 25 passed; failed: power, ir, parasitics

   The 16 nets are those of the four new flops. The script named them ``next_hop_member[0]$_DFF_P_``
   with plain brackets, where the database holds synthesis's names escaped
   (``selected_data\[49\]$_DFF_P_``), so the SPEF's name found no instance (``power``: "net
   ecmp_members\[10\]$_DFF_P_ not found"). Fixed in commit f692219. ECO 2's routing was killed by the
   kernel's out-of-memory killer at 20.9 GB, with the base's release run (faults and DRC) and ECO 1's
   sign-off running beside it; free memory had read 26.6 GB thirty seconds before.
3. At commit f692219 (the ECO 1 name fix only), ``make -j2 signoff-ironwood_lpm_eco1
   signoff-ironwood_lpm_eco2 signoff-ironwood_lpm_eco1_eco2 NUM_THREADS=8 SIGNOFF_JOBS=6
   SIGNOFF_ARGS=--record`` in the same folder built the three revisions one after another and signed
   each off. Nothing else ran beside it.

``signoff run signoff/ironwood_lpm.toml --release`` on the base after part 2, with the figures just
recorded::

   SIGNOFF PASS ironwood_lpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

(``lock`` is not applicable in a clone outside the project's own folder; CI is the same.)

Base
----

The change against run 012 is the port hold fix (``doc/plan.rst``, Timing budgets). The flow's
sessions read the constraints after the SPEF, so the register that the port delays count from is
chosen on extracted clock wires; route repair measured that register 1.4 ps after the fast corner's
mean, held every input port's paths at 6.4 ps, and buffered one port (``req_data[22]``, 6.1 ps) at
the port. Before the fix, in a trial on run 012's routed database, the register read on estimated
wires stood 19.5 ps off the mean, and buffers at the registers' D pins took setup from +24.1 to
-4.1 ps; at the ports, setup was unchanged.

=====================================  ====================  ====================
figure                                 run 012               run 013
=====================================  ====================  ====================
setup, SS                              +28.4 ps              +25.7 ps
hold, FF                               -1.1 ps (7 ports)     +2.7 ps (SRAM write data)
hold, TT / SS                          +10.1 / +25.0 ps      +16.5 / +26.7 ps
worst input-port hold, FF              -1.1 ps (scan_in[5])  +4.0 ps (req_type[0])
clock insertion (own check, SS)        331.5 ps              331.9 ps
clock skew, every sink                 68.8 ps               69.3 ps
clock slew at TT, registers            33.5 ps               33.0 ps
standard cells                         29,372                29,376
cell area                              4,781.8 um2           4,782.1 um2
wire length                            519,718 um            519,781 um
IR drop VDD / VSS, SS                  1.09% / 1.00%         1.09% / 1.00%
power, SS                              80.9 mW               80.9 mW
=====================================  ====================  ====================

The flow's final report read setup +25.7 ps and hold +2.7 ps, the same as sign-off. The hand-off
constraints check (``scripts/check_handoff_sdc``) passed on this final database at SS (largest
difference 0.34 ps) and FF (0.00 ps). Path excerpts are in ``013-worst-paths.txt`` and the clock
check's output in ``013-clock.txt``. The worst input-port hold at FF, +4.0 ps on ``req_type[0]``, is
from that check's OpenSTA session with the project's constraints and one corner loaded, as sign-off
does; route repair had held it at 5 ps plus the offset on its own wires, and the repair's rerouting
and the final extraction took 1 ps of it. The worst hold path is an SRAM input, the next-hop macro's write
data at +2.7 ps against its 50 ps hold, under the plan's 5 ps margin.

Stage times on 8 threads: synthesis to placement 3.8 min, clock tree 6.9 min, global route 3.8 min,
detailed route 33 min, route repair 40 min (two detailed routes, the first stopped by DRT-1231 on
the same pin as in runs 011 and 012), timing ECO 1.6 min, fill and GDS 2 min, views 6 min, sign-off
about 20 min, own checks 5 min.

Revisions
---------

Each revision was made by its script on the start database (``eco/``), then its GDS and views, and
signed off with ``--record``; the release run followed on the same build, one sign-off run at a time
(each holds up to about 19 GB beside a 21 GB detailed route; see part 2 above).

ECO 1 (``ironwood_lpm_eco1``, from the base's final database, 27 min): two 22-input XOR trees on the
QN of group 5's key register (``g_overflow_entry[0].u_entry.key``), whose even count of inversions
cancels; the first member stage, ``ecmp_members[10]`` and ``[11]``, as scan flops beside key flops on
group 5's gated leaves (``clknet_leaf_16`` and ``clknet_leaf_15``); the second, ``next_hop_member[0]``
and ``[1]``, beside ``selected_data[62]`` on the select stage's ungated leaf ``clknet_leaf_82_clk_regs``;
the select and two AO22 muxes at the next-hop macro's ``addr_in[1:0]``. The script's own hold rounds
(BUFx2, timed on the start's SPEF and placement estimates for new nets) added 16 buffers in four
rounds, the last two on the second stage's D pins. 71 cells added, none moved or resized; 55 of the
start's nets were unrouted and routed again, with 0 router violations. The four flops joined chains
1 and 6, which became 777 long (0.39% between the longest and shortest).

ECO 2 (``ironwood_lpm_eco2``, from the base's final database, 28 min): two AND3 of the six groups'
overflow error registers' QN, the flag ``u_select.overflow_error_seen`` as a scan flop beside
``selected_data[49]`` on ``clknet_leaf_146_clk_regs``, its next state by AO21 and AOI21 with the
synchronised reset, and NOR2 and OR2 into status bit 49. One hold buffer (-0.3 ps in the first round).
8 cells added, none moved; 13 start nets routed again, 0 router violations.

The stacked revision (``ironwood_lpm_eco1_eco2``, ECO 2's script on ECO 1's final database, 28 min):
the same 8 cells as ECO 2, none moved, 13 start nets routed again, 0 router violations.

Sign-off of the revisions, recorded runs (part 3)::

   SIGNOFF PASS ironwood_lpm_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ironwood_lpm_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ironwood_lpm_eco1_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and the release runs that followed::

   SIGNOFF PASS ironwood_lpm_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ironwood_lpm_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ironwood_lpm_eco1_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

=======================================  ==============  ==============  ==============  ==============
figure                                   base            ECO 1           ECO 2           ECO 1 + 2
=======================================  ==============  ==============  ==============  ==============
setup, SS                                +25.7 ps        +25.7 ps        +25.7 ps        +25.7 ps
hold, FF                                 +2.7 ps         +2.7 ps         +2.8 ps         +2.7 ps
cells added / moved                      (start)         71 / 0          8 / 0           8 / 0
standard cells                           29,376          29,447          29,384          29,455
cell area (um2)                          4,782.1         4,792.6         4,783.0         4,793.6
wire length (um)                         519,781         520,285         519,997         520,499
frozen (start database)                  n/a             11 of 11        11 of 11        11 of 11
scan chains                              774 to 776      774 to 777      774 to 776      774 to 777
=======================================  ==============  ==============  ==============  ==============

Equivalence (``equiv``) and ``rtl`` proved each routed revision against the synthesis of its patched
RTL, with ``scan_en`` at 0; the bench, coverage and mutants ran on each patched copy. Not run on the
revisions: the hand-off constraints check, and the DRC deck on windows other than its default draw.
