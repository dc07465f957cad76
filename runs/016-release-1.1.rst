016 Release 1.1: the five levels from one clean run
===================================================

Commit 236e4dd in a fresh clone beside the lock, on an empty build folder, ``make -j2 signoff
NUM_THREADS=8``, started at 12:07 UTC on 2026-12-21. It builds and signs off the base, the three ECO
revisions on the base's final database and the speed grade in its own folder, with their views and
own checks. The ``signoff run --release`` of each level follows on the same build.

Where it stands
---------------

The run has not finished. Stage times so far, from the run's log (UTC):

========================  =========================  =========================
stage                     ``ironwood_lpm``           ``ironwood_lpm_fast``
========================  =========================  =========================
synthesis, floorplan      12:07 to 12:09             12:07 to 12:09
ECO revisions' synthesis  12:09 to 12:12             (none)
global placement          12:12 to 12:17             12:09 to 12:14
placement repair          12:17 to 12:19             12:14 to 12:16
clock tree                12:19 to 12:38             12:16 to 12:36
global route              12:38 to 12:44             12:36 to 12:41
detailed route            from 14:48                 12:41 to 14:48 (waiting until 13:19)
route repair              waiting                    extraction from 14:48, then waiting
========================  =========================  =========================

The speed grade's detailed route took the route lock at 12:41 but waited until 13:19, because the
lock was held from outside while run 015's route repair (20 GB) finished beside it; two detailed
routes at once had come within a few GB of the machine's 47 GB before (run 013). The base's route
then waited for the speed grade's, as the Makefile's lock intends. Nothing else in the run was
changed or redone. CI's check (10.3 minutes) and run 015's sign-off, views and checks ran beside it.
