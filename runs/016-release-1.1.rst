016 Release 1.1: the five levels from one clean run
===================================================

Commit 236e4dd in a fresh clone beside the lock, on an empty build folder, ``make -j2 signoff
NUM_THREADS=8``, started at 12:07 UTC on 2026-12-21. It builds and signs off the base, the three ECO
revisions on the base's final database and the speed grade in its own folder, with their views and
own checks. The ``signoff run --release`` of each level follows on the same build.

Outcome
-------

The run did not finish. The session's end stopped it at about 18:50 on 2026-12-21, with the base in
its sign-off run and ECO 1's script routing, and its build folder did not survive the machine's
replacement, so it was not resumed. Two things then changed what a release must build: the locked
testbench now checks ``req_ready`` at the edge where a reset takes effect, which commit 236e4dd
fails (``test=reset`` and ``test=scan_hold``), and the request FIFO was mended for it. Release 1.1
is therefore made by run 017 at a later commit, with the speed grade and the mend together. What
follows is the run as it stood when it stopped.

Stage times, from the run's log and the stages' logs (UTC):

========================  =========================  =========================
stage                     ``ironwood_lpm``           ``ironwood_lpm_fast``
========================  =========================  =========================
synthesis, floorplan      12:07 to 12:09             12:07 to 12:09
ECO revisions' synthesis  12:09 to 12:12             (none)
global placement          12:12 to 12:17             12:09 to 12:14
placement repair          12:17 to 12:19             12:14 to 12:16
clock tree                12:19 to 12:38             12:16 to 12:36
global route              12:38 to 12:44             12:36 to 12:41
detailed route            14:48 to 16:03             13:19 to 14:48 (queued from 12:41)
route repair              16:58 to 18:29             16:04 to 16:58
timing ECO, fill, GDS     18:29 to 18:34             16:58 to 17:04
views                     18:34 to 18:42             17:04 to 17:15
sign-off, own checks      from 18:42                 17:14 to 17:52
========================  =========================  =========================

The speed grade's detailed route took the route lock at 12:41 but waited until 13:19, because the
lock was held from outside while run 015's route repair (20 GB) finished beside it; two detailed
routes at once had come within a few GB of the machine's 47 GB before (run 013). The base's route
then waited for the speed grade's, and the base's route repair for the speed grade's, as the
Makefile's lock intends. Nothing else in the run was changed or redone. CI's check (10.3 minutes),
run 015's sign-off, views and checks, and views and hand-off checks of a base rebuilt from 36ce27c
ran beside it.

Speed grade
~~~~~~~~~~~

The speed grade's level of the run ended with the sign-off command's verdict and every own check
passing::

   SIGNOFF PASS ironwood_lpm_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK PASS four_state_sim
   CHECK PASS scan_shift
   CHECK PASS check_floorplan
   CHECK PASS check_clock
   CHECK PASS check_cells
   CHECK PASS check_supply_frozen

with ``record`` 17 of 17 against run 014's rows, and the figures ``setup_slack_ns=0.012206
hold_slack_ns=0.003763 cell_area_um2=4774.7 wire_length_um=5.207e+05 power_mw=91.054``.

Every figure so far equals run 015's, whose stages before route repair were run 014's (4 and 6
threads): the same six clock gate taps at the same places, the same reference register and 19 port
hold buffers, 91 new cells and 703 nets routed again in route repair, which routed once; setup
+9.3 ps and hold +4.3 ps after route repair, +12.2 ps and +3.8 ps after the timing ECO (29,183
cells, 4,774.7 um2, SLVT 2.8%); and mean register clock arrivals of 272.0, 216.0 and 185.5 ps at
SS, TT and FF in the views.

Base so far
~~~~~~~~~~~

The base's route repair stopped its first detailed route on DRT-1231 at
``u_result_fifo.entries[12][8]``, pin SE, as in every base build since run 011, and routed again
(the released script's retry), ending with 0 violations. It had buffered one input port for hold
(under 6.4 ps), as in run 013. After the timing ECO the flow read +25.7 ps of setup at SS and +2.7 ps
of hold at FF, 29,376 cells and 4,782.1 um2 (SLVT 2.6%), run 013's figures. Its sign-off run started
at 18:42, with ECO 1's script routing beside it; both were still running at 18:50, when this record
was last written.
