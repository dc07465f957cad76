018 Release 1.1: the build again, for the stacked revision's sign-off
=====================================================================

Run 017 (``runs/017-release-1.1.rst``) signed off the base, ECO 1, ECO 2 and the speed grade at the
release bars, but its build folder was lost with the machine while the stacked revision's release
run was still going, so the stacked revision had no verdict. Its database starts from ECO 1's, which
starts from the base's, so the chain was built again from nothing.

Set-up
------

A fresh clone of commit 3d9e134 beside the lock, on an empty build folder, 8 threads, started at
11:25 UTC on 2026-12-22. The lock's files and the clone's copies were compared byte for byte and
are equal. The flow inputs are those of run 017's last stages: the commits after 57d4ece change the
own checks' fault list (1f89a0e) and documents only.

To reach the stacked revision's sign-off within a working session, the build was not one ``make
signoff`` but three scripts of make targets in the same folder, each at 8 threads:

- chain A, the stacked revision's path: ``make final`` (base), ``make
  eco-final-ironwood_lpm_eco1``, ``make eco-final-ironwood_lpm_eco1_eco2
  ECO_AFTER_ironwood_lpm_eco1_eco2=`` and ``make signoff-ironwood_lpm_eco1_eco2 SIGNOFF_ARGS=--release``.
  The empty ``ECO_AFTER`` lets the stacked revision start after ECO 1 instead of after ECO 2.
- chain F, the speed grade: ``make fast-final`` and ``make fast-views``, at nice 19.
- chain B, once the base's final database existed: ``make signoff-ironwood_lpm`` and then ``make
  signoff-ironwood_lpm_fast``, each with ``SIGNOFF_ARGS=--release``.

All three ran with ``ROUTE_ONE=`` (and chain B with ``SIGNOFF_ONE=``), so the route and sign-off
locks were off, and memory was watched by hand: the base's and the speed grade's detailed routes ran
side by side. Chains B and F ran with a raised OOM score, so that the kernel would stop them, not
chain A, had memory run out; it did not run out.

Reproduction
------------

The base's stages took, on 8 threads beside the speed grade's: synthesis 45 s, global placement
225 s, placement 63 s, clock tree 562 s, global route 201 s, detailed route 3,045 s, route repair
5,272 s (two routes, as in run 017), timing ECO 101 s, fill and GDS 159 s. Its final database was
written at 14:09.

The base's timing ECO wrote a database whose sha256 begins ``2519f61dc163a0a7``, the same as
run 017's (``2519f61d...``), so the base's layout is run 017's byte for byte, and so is all that
follows it under the same scripts.

The speed grade took the global-route fallback again (the router's edge usage wrapped) and ended
with run 017's figures exactly::

   5_2_repair: setup WNS 5.5 ps, TNS 0.0 ps (slow); hold WNS 4.4 ps (fast); 29121 cells, 4776.1 um2, SLVT 2.8%
   5_4_timing_eco_before: setup WNS 20.9 ps, TNS 0.0 ps (slow); hold WNS -1.5 ps (fast); 29158 cells, 4781.2 um2, SLVT 2.8%
   5_4_timing_eco: setup WNS 20.9 ps, TNS 0.0 ps (slow); hold WNS 1.2 ps (fast); 29158 cells, 4781.2 um2, SLVT 2.8%

Its final database and views were written at 13:34.

Hand-off constraints
--------------------

``scripts/check_handoff_sdc`` (``make check-handoff-sdc``) ran on the speed grade's views at SS,
TT and FF: CHECK PASS at each, with 365 timed items in each mode and a largest difference of
0.000 ps. Worst setup and hold in func under both constraint sets: +20.896 / +6.451 ps at SS,
+145.084 / +3.069 ps at TT, +197.367 / +1.248 ps at FF. On the base's views it also passed at each
corner (365 items a mode, 0.000 ps): +47.544 / +22.432 ps at SS, +199.068 / +11.755 ps at TT,
+266.947 / +2.015 ps at FF. It has not run on any revision's views.

Sign-off
--------

Base, release bars (chain B, 14:42 to 14:57)::

   PASS  faults       8 of 8 items passed, 317 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ironwood_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and every own check passed (four-state simulation, scan shift, floorplan, clock, cells, supply).
Its figures are run 017's: setup +47.544 ps at SS, hold +2.015 / 11.755 / 22.432 ps at FF / TT /
SS, 29,038 cells, 4,764.7 um2, 80.7 mW and 1.17% of drop at SS (estimates).

Speed grade, release bars (chain B, 15:10 to 15:37)::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ironwood_lpm_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed. Its figures are run 017's: setup +20.896 ps at SS, hold +1.248 / 3.069 /
6.451 ps at FF / TT / SS, 29,158 cells, 4,781.2 um2, 90.9 mW and 1.73% of drop at SS (estimates).

ECO 1's script ran from 14:09 to 15:20 in chain A, and its release run started at about 15:48 in a
fourth script (chain C, nice 19). The stacked revision's script started at 15:20. With about 38 of
47 GB in use by the two, chain C's later targets (ECO 2's build and release run) were dropped at
16:00, since they could not end within the session and would have run beside the stacked
revision's sign-off; ECO 2's run 017 pass stands on the same flow and the same base.

Results of the stacked revision and ECO 1 (written at 17:05)::

   SIGNOFF PASS ironwood_lpm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ironwood_lpm_eco1_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

both with ``record`` 17 of 17, and both passed their scan shift, floorplan and supply checks. ECO 1's
figures are run 017's (setup +47.757 ps, hold +2.712 ps at FF). The stacked revision's script ran
from 15:20 to 16:04 (8 cells added, 0 moved, 13 start nets routed again, 0 router violations) and
its release run ended at 16:37: setup +23.4 ps at SS, hold +1.9 / 12.4 / 20.6 ps at FF / TT / SS,
29,110 cells, 4,775.8 um2, wire 520,932 um, 80.8 mW and 1.17% of VDD drop at SS (estimates), 6,205
flops, 0 DRC violations in the judged rules (60,529 stock markers not judged).

So each of the five levels of commit 3d9e134 has given SIGNOFF PASS at the release bars with every
own check passing: the base, ECO 1, the stacked revision and the speed grade in this run, and ECO 2
in run 017 on the same base database (byte for byte) and the same ECO script. ECO 2 was not built
again here.
