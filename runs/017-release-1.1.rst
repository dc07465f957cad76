017 Release 1.1: the reset mend and the speed grade, five levels from one build
=============================================================================

The request FIFO's ``req_ready`` was cleared by the synchronised reset at the same edge as the FIFO
behind it, so a beat offered at that edge was taken and lost. Commit 2d88fa1 masks the ready
register with the synchronised reset, which changes the RTL of every level, so each level is laid
out and signed off again. This run is release 1.1's build: the base, the three ECO revisions on the
base's final database and the speed grade, from an empty folder in a fresh clone beside the lock,
8 threads, with ``SIGNOFF_ARGS=--release`` so that each level's one sign-off run judges the release
bars, including ``record`` against the rows of ``runs/signoff.csv`` (run 013's for the base and its
revisions, run 014's for the speed grade).

Part 1: the router's wrapped edge usage
---------------------------------------

At commit 2d88fa1 (``make -j2 signoff``, started 01:01 UTC on 2026-12-22), the speed grade's global
route stopped during hold repair, on the router's own sanity check::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (25, 160) usage=65534 limit=3400

A usage of 65534 is an unsigned count that the incremental mode's bookkeeping has taken below zero,
not congestion. The stage failed again in the same way, at the same edge, from the same clock tree
database in a second session, so it is not a chance event. Without ``-k``, make stopped the base
too, after its global route (+4.6 ps of setup at SS, +9.8 ps of hold at FF after repair).

Commit c491e4d runs the stage again with ``GROUTE_INCREMENTAL=0`` when it stops on that message:
the repairs then time new nets on placement estimates, and the block is routed afresh after them.
On the speed grade that ended at -9.7 ps of setup at SS (TNS -344.5 ps, ``head[1]`` to the issue
key), where run 014's incremental repair had reached +6.0 ps, because the setup repair had worked on
the first routes. Commit 213cce9 repairs setup once more on the new routes and routes again:

==========================  ==================  ==================  ==================
after global route repair   setup, SS           hold, FF            cells
==========================  ==================  ==================  ==================
run 014, incremental        +6.0 ps             +10.0 ps            4,765.9 um2
fallback, one repair        -9.7 ps             +1.2 ps             29,121
fallback, second repair     +5.5 ps             +4.4 ps             29,121, 4,776.1 um2
==========================  ==================  ==================  ==================

The base's incremental stage passes and is built exactly as before.

Part 2: the build at 213cce9
----------------------------

``make -k -j2 signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone at commit 213cce9 on
an empty folder, started at 01:52 UTC. The speed grade's global route again took the fallback, with
the figures above exactly.

Detailed routes take turns under a lock (about 20 GB each), and on this machine a detailed route
took 57 minutes on 8 threads where run 013's took 33. The base's route finished at 03:12 and the
speed grade's route took the lock from it, so that the base's route repair would have waited about an
hour. The base's route repair was therefore run beside the speed grade's route, in the same folder
and at the same commit, by ``make rrepair ROUTE_ONE= NUM_THREADS=8`` (the waiting job was stopped,
which failed the base's chain in the first make). Memory stood at 38 to 42 GB of 47 with the two
routes. The base's sign-off target and the revisions' then ran in a second make in the same folder
(``make -k -j2 signoff-ironwood_lpm signoff-ironwood_lpm_eco1 signoff-ironwood_lpm_eco2
signoff-ironwood_lpm_eco1_eco2 NUM_THREADS=8 SIGNOFF_ARGS=--release``), which kept the route repair
by its stamp, while the first make went on with the speed grade.

Stage times on 8 threads, with two levels at work side by side (UTC, from the make logs): synthesis
to clock tree 16 to 18 minutes, global route 4 minutes (the speed grade's fallback 7), detailed
route 57 minutes (base, alone) and 67 minutes (speed grade, beside the base's route repair), route
repair 99 minutes (base, two routes after DRT-1231 on ``u_slot_pipeline.data4[77]``, pin D, beside
the speed grade's route and route repair), views 8 minutes, sign-off at the release bars 35 and 30
minutes.

Part 3: the speed grade's hold after extraction
-----------------------------------------------

The speed grade's route repair placed its six clock gate taps, buffered no input port (reference
register 2.0 ps before the fast corner's mean) and read +4.8 ps of hold at FF on its own estimates.
The extraction of the timing ECO stage read -1.5 ps::

   5_4_timing_eco_before: setup WNS 20.9 ps, TNS 0.0 ps (slow); hold WNS -1.5 ps (fast)

Two scan paths missed, from group 0's write data registers (ungated clock) into group 3's key
registers, whose gated clock now runs through ``clock_gate_tap4``: ``write_data[192]`` to
``key1[35]`` at -1.48 ps and ``write_data[203]`` to ``key1[0]`` at -0.09 ps. The flop's QN drives SI
over 0.4 ps of wire, so only the launch can be slowed without new wires. Commit 57d4ece makes the
timing ECO swap the launching flop of every path within 1 ps of hold to its RVT twin, and fail if
hold still misses. On the speed grade it swapped three flops (the third launched a path at
+0.6 ps): hold +1.2 ps, setup +20.9 ps unchanged. On the base's database the new script found no
such path and wrote the same database byte for byte (sha256 ``2519f61d...``, run by hand in a
scratch folder), so the base's later stages stand. The speed grade's chain was then run again from
the timing ECO at 57d4ece (``make -k signoff-ironwood_lpm_fast NUM_THREADS=8
SIGNOFF_ARGS=--release``), after the first make had been stopped while its sign-off waited.

Part 4: sign-off
----------------

Base, release bars, on the database built at 213cce9::

   FAIL  faults ... ready_register_unknown: the fault's build failed, which is no catch ...: AssertionError
   FAIL  record       16 of 17 items passed
           fail setup_slack_ns: 0.047544, recorded as 0.025703 (within 0.0188)
   SIGNOFF FAIL ironwood_lpm (not signed off): 28 passed; failed: faults, record; not applicable: frozen, antenna, rebuilt, levels

The own-check fault ``ready_register_unknown`` cut the D pin of ``req_ready$_DFF_P_``, which the
mend renamed ``u_request_fifo.ready``; its pattern matched nothing. Commit 1f89a0e names the new
register, and the cut netlist then fails ``four_state_sim`` ("unknown control output", ``req_ready``
unknown from cycle 23) while the intact one passes. The setup slack moved from +25.7 to +47.5 ps,
because the timing ECO swapped 16 cells to SLVT on the paths within 5 ps (4.9 ps before it). ``signoff
run signoff/ironwood_lpm.toml --only slack --record`` on the same build renewed the slack rows
(setup 0.047544, hold 0.002015 ns); the other 15 figures lay within 2% of run 013's rows. Every own
check of the base passed: four-state simulation (``req_ready`` first 1 at cycle 259 after each
reset), scan shift through the 8 chains, floorplan, clock (insertion 324.4 ps, skew 67.5 ps over
every sink, clock slew at TT 35.3, 35.7 and 45.2 ps at registers, macros and gates), cells (SLVT
2.66%) and the supply grid. The base's release run was started again on the same build at 1f89a0e (``signoff run
signoff/ironwood_lpm.toml --release -j 8 --out build/ironwood_lpm/release``, from about 06:13, when
the speed grade's run freed the lock, to 06:42)::

   PASS  faults       8 of 8 items passed, 294 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ironwood_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Speed grade, release bars, on the database built at 57d4ece::

   SIGNOFF PASS ironwood_lpm_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` 17 of 17 against run 014's rows (setup 0.020896 against 0.013649 ns, hold 0.001248
against 0.004332 ns), and every own check passed (insertion 310.1 ps, skew 53.3 ps, gate clock slew
at TT 20.1 ps, SLVT 2.85%).

==============================  ==================  ==================
figure                          base                speed grade
==============================  ==================  ==================
setup, SS                       +47.5 ps            +20.9 ps
hold, FF / TT / SS              +2.0 / 11.8 / 22.4  +1.2 / 3.1 / 6.5
standard cells, area            29,038, 4,764.7     29,158, 4,781.2
wire length                     520,269 um          520,899 um
power, SS (estimate)            80.7 mW             90.9 mW
IR drop VDD / VSS (estimate)    1.17% / 1.10%       1.20% / 1.73%
mean register arrival, SS       259.7 ps            265.1 ps
DRC markers not judged          60,510              60,363
==============================  ==================  ==================

Revisions
---------

ECO 1's script (05:01 to 06:24, beside the base's sign-off runs) added 64 cells and moved none. Its
first detailed route stopped on DRT-1231 at ``u_result_fifo.entries[14][39]``, pin SE, and its
retry routed that net again, ending with 0 violations. Its slack rows were renewed first (``--only
slack --record``: setup 0.047757, hold 0.002712 ns), then its release run::

   SIGNOFF PASS ironwood_lpm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and its scan shift, floorplan and supply checks passed. Its views carry its own name. Figures:
setup +47.8 ps, hold +2.7 / 11.8 / 22.9 ps at FF / TT / SS, 29,102 cells (4,774.8 um2), wire
520,744 um, 80.8 mW and 1.17% / 1.11% of drop (estimates), 6,204 flops.

ECO 2's script ran from 06:24 to 07:03; its slack rows were renewed (setup 0.024640, hold 0.000821
ns) and its release run (07:12 to 07:38) gave::

   SIGNOFF PASS ironwood_lpm_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

and its scan shift, floorplan and supply checks passed. It added 8 cells and moved none. Figures:
setup +24.6 ps, hold +0.8 / 11.8 / 20.8 ps at FF / TT / SS (the worst FF path is the base's, group
0's write data register to group 1's overflow macro), 29,046 cells (4,765.7 um2), wire 520,461 um,
80.8 mW and 1.17% / 1.10% of drop (estimates), 6,201 flops.

The stacked revision's script ran from 07:09 to 07:48 (slack rows renewed first) and its release
run started at 07:56; it had not ended when this record was last written (08:20), so the stacked
revision is not signed off in this record.
