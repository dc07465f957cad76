ironwood-lpm design plan
========================

ironwood-lpm is the IPv4 longest-prefix-match engine of the 24 x 25G aggregation switch. It takes
lookups from the parser, finds the longest route that covers each destination address within its
VRF, and hands a 64-bit next-hop record to the action stage. It sustains one lookup per cycle at
1.0625 GHz (941 ps), which is 1.06 G lookups/s against 893 Mpps of minimum-size frames on 24 ports.
The spare slots carry table writes, reads and status reads, which arrive in-band on the same stream.

The block is implemented flat in ASAP7 with 13 SRAM macros. What is visible at the ports is specified
in the interface document, which also gives every bit layout. This plan explains how the engine works
and why it is built this way.

Route storage
-------------

We follow the parallel hashing scheme of *High Speed IP Address Lookup Architecture Using Hashing*
(IEEE Communications Letters, vol. 7, no. 10, 2003), section III: each prefix length range has its
own table, all tables are searched in parallel, and the longest match wins. Two changes make it fit a
single-cycle pipeline. The paper's serial binary search over colliding entries becomes one wide read of
a row sorted by length, and its main and sub-tables sit in separate macros, so both can be read in the
same lookup.

The 25 lengths from /8 to /32 share six groups, chosen by route population. A group starts at a
populous length so that this length's routes spread over all 256 buckets. The /24 group stands alone
because /24 carries the largest share of routes in the route distribution of the paper's section IV,
and /32 stands alone because host routes crowd into few subnets in an aggregation switch.

=====  ===========  ====================
group  lengths      base length *B*
=====  ===========  ====================
0      /8 to /15    8
1      /16 to /19   16
2      /20 to /23   20
3      /24          24
4      /25 to /31   25
5      /32          32
=====  ===========  ====================

Each group hashes the VRF and the first *B* address bits by XOR folding to an 8-bit bucket index, as
in the paper's section IV. Every route of a group that shares its VRF and first *B* bits with another
lands in the same bucket.

A bucket is one row of the group's main table (256 x 128): two entries, a pointer to one of 64 rows of
the group's overflow table (64 x 256), and a valid bit for that pointer. An overflow row holds
``OVERFLOW_ENTRIES`` more entries, sorted by decreasing length, so a bucket holds up to
2 + ``OVERFLOW_ENTRIES`` routes. With 64 overflow rows for 256 buckets, a uniformly hashed group runs
short of rows well before its raw entry count is used.

==========================  ============================  ============================
``OVERFLOW_ENTRIES``        raw entries (6 groups)        routes per VRF and base block
==========================  ============================  ============================
4                           6 x (512 + 256) = 4,608       6
3                           6 x (512 + 192) = 4,224       5
==========================  ============================  ============================

The reference model's table builder places routes as software would and reports every route that it
cannot place. The fill that it reaches on random tables is given under Verification.

The reference model's table builder (``model/lpm_model.py fill``, 20 random tables a group) fills
a group to 383 to 421 routes on average before the first route that it cannot place, and to about 660
routes (86% of the group's 768 entries, every overflow row in use) when it goes on past failures.
Every group holds exactly six routes of one VRF and base block, and the seventh fails on a full bucket.
A mixed table with every length first fails at 729 routes on average, always in the /24 group, which
is where a real table would first need software to move routes or a larger overflow table.

A 256 x 64 next-hop table holds the records. A default-route register covers prefixes shorter than
/8: a valid bit, a 7-bit prefix, a length of 0 to 7 and a next-hop index, matching any VRF.

Units
-----

=========================  ======================================================================
unit                       function
=========================  ======================================================================
request FIFO               eight beats, the oldest in the request input register; drives
                           ``req_ready``
request decoder            turns beats into pipeline operations, one a cycle, and reserves a
                           result FIFO entry for each
configuration engine       write buffer (256 bits), read and status operations, init sequencer
hash units (6)             bucket index of each group from the key
group match units (6)      main row compare, overflow row compare, group candidate
longest-match select       priority across groups, default route, counters, next-hop address
next-hop table             256 x 64 macro, read in cycle 7
result FIFO                16 entries, output register, credit counter
=========================  ======================================================================

Pipeline
--------

Every operation (lookup, write, read, status or error) travels the same pipeline and reads or writes
each table at a fixed stage. Results therefore leave in request order, and a lookup sees a row either
wholly before or wholly after any write, with no locks or comparators between operations.

=====  ====================================================================  ==========================
cycle  work                                                                  registered in
=====  ====================================================================  ==========================
0      beat accepted                                                         request input register
1      decode, issue one operation, key broadcast to the groups              group key registers
2      hash, main table address (or write)                                   main macros
3      main row compared at the macro outputs; overflow pointer addressed    main best, overflow macros
4      overflow row captured raw; main best piped                            overflow row register
5      overflow row compared and combined with the main best                 group candidate
6      select across groups, default route, counters, status sampled         select register
7      next-hop address (or write)                                           next-hop macro
8      result assembled                                                      output register or FIFO
9      ``res_valid`` asserted
=====  ====================================================================  ==========================

A lookup therefore takes 9 cycles from acceptance to result, within the specification's 10. Each
group pipes its key through to cycle 5, so the overflow compare sees the key, the overflow row and the
main best of one lookup. The main best is registered twice (cycles 3 and 4) for that reason.

The groups cover disjoint length ranges, so the select is a priority by group number (group 5 first)
and needs no length comparator. Inside a group the two main entries and the overflow entries are
compared by length, and the overflow row's own order means that its first match is its longest.

An entry with bad parity never matches and sets the result's parity error bit. The overflow row is
matched and checked only when the main row's overflow valid bit is set and the main row's own parity
is good, because every bucket without an overflow row points at row 0 after initialisation.

Configuration
-------------

A write collects its data beats in the 256-bit write buffer and issues one operation at its last beat.
The operation writes its row at the table's own stage: main in cycle 2, overflow in cycle 3, default
route in cycle 6 and next hop in cycle 7. The buffer is free again as soon as the operation has passed
its table's write stage, so the data beats of the next packet never wait. Next-hop and default-route
words ride a 64-bit data field that every operation carries down the pipeline. Read words and the
status word return in the same field.

A read returns one 64-bit word per operation, so a main row takes two operations and an overflow row
four. The status word is sampled at the select stage, where the counters are updated, so it counts
exactly the lookups ahead of it.

After reset the init sequencer writes zero to every row of all 13 macros in 256 cycles and keeps
``req_ready`` low until it finishes, so no lookup ever reads random memory.

Results and credits
-------------------

The decoder issues an operation only when a result FIFO entry is reserved for it, so the pipeline
never stalls after issue. Up to eight operations are in flight, so a 16-entry FIFO leaves room for
eight finished results while credits are withheld. The credit counter resets to the action stage's
buffer depth of 16, ignores credits during reset and saturates there. At full rate a credit loop of up
to 16 cycles keeps results flowing. The loop runs from the edge that presents a result to the edge that
presents the result that its credit pays for, which leaves the action stage 13 cycles from a result to
its credit. An action stage that takes 14 cycles gets 16 results in 17 cycles.

Clocks, reset and test
----------------------

There is one clock, ``clk``. Each group's pipeline registers sit behind one integrated clock gate
(``ICGx1`` in the ``clock_gate`` wrapper, SE tied to ``scan_en``), enabled while the group has an
operation in flight. Valid bits and control registers stay on the free clock. The macros' clock pins
are never gated, and their chip enables save their power instead.

``rst_n`` is synchronised by two registers in ``reset_sync`` and used as a synchronous reset, because
no ASAP7 scan flip-flop has an asynchronous reset. Only control state is reset. The request FIFO's
ready register would fall one edge after the reset acts, so ``req_ready`` is that register ANDed with
the inverted synchronised reset, and no beat is taken at the edge where the FIFO behind it resets.
The first synchroniser stage feeds only the second, as the reset crossing scheme requires.

After synthesis every flip-flop is replaced by its ``SDFH`` scan equivalent, and eight chains are
stitched by location, balanced to within 10%. Shift runs at 100 MHz in the ``shift`` mode, and
at-speed capture is timed by ``func``. While ``scan_en`` is 1 each SRAM wrapper holds its macro's
chip enable low. Shifting then never writes a table, so multi-cycle capture patterns can test the hash
and compare logic through the macros with known contents. The gate is on the chip-enable path and is
timed in ``func``.

Clock tree
----------

The clock enters at the west edge and the tree runs east along the central band. TritonCTS builds
it for the registers and the six clock gates from SLVT ``BUFx12`` buffers, which keep the insertion
delay near its budget for a few percent of the cells. It clocks the gates from a small tree of their
own, hangs the registers' tree below it and balances the gated against the free branches with a few
delay buffers: on placement estimates the group means came within 13 ps of the free registers'
(run 010). Its root
buffers are then moved next to the ``clk`` pin, because the port is driven by a ``BUFx2`` and the
trunk to the tree's centre is 190 um long.

The macros' clock pins are kept off the builder's tree, which would otherwise give them the gates'
small tree and balance it with delay buffers (350 to 430 ps, run 010). A group's two macro clock pins
sit 18 um apart at the die edge, 85 to 95 um from the nearest tree buffer. They get a branch of two
buffers, a feeder half way up the group's channel and a tap between the pins, so that no long wire
hangs on a sink. The next-hop macro, beside the east band's leaves, gets a tap alone. Each branch
hangs on the tree net, among the nearest at two depths, whose timed arrival puts its macros nearest
the registers' mean.

The macros are clocked with the registers rather than at an offset. The address, enable and
write-enable pins, driven from flip-flops a few microns away, take hold buffers for the macros' 50 ps
input hold at either timing. A macro clocked early by some amount would need fewer of them but would
take that amount from the write data, whose paths across the central band were the worst for setup
in run 008, and one clocked late would take it from the main read, compare and main best, the
longest budget below. So the target is the registers' mean, and the skew limit then covers the
registers' own spread plus the branches' error.

Clock wires are estimated on M5 (19.3 ohm and 0.172 fF a micron), the layer that global routing gives
the clock with M4, rather than at the platform's average of 51 ohm a micron. The branches are chosen
on placement estimates; the first routed run of this tree compares them with extraction (run 011).

Floorplan
---------

The core is a 1.5:1 rectangle, wide from west to east, sized for 45% utilisation:

.. math::

   A_{core} = (A_{cells} + A_{macros}) / 0.45, \quad W = \sqrt{1.5 A_{core}}, \quad H = W / 1.5

with 18,466 um\ :sup:`2` of macros (six 16.72 x 84 um main macros, six 33.25 x 46.8 um overflow
macros and one 16.72 x 42 um next-hop macro). At 4,000 to 6,000 um\ :sup:`2` of cells this gives
about 274 x 182 um to 286 x 190 um. The outline is fixed at RTL freeze (below, under RTL freeze).

Requests enter at the middle of the west edge and results leave at the middle of the east edge. Six
groups sit in three columns of 70 um between two bands: groups 0 to 2 against the north edge and 3 to 5
against the south edge. The bands share the width that the columns leave, W - 210 um. The west band (12
to 15 um, about 900 flip-flops) holds the request FIFO, decoder, configuration engine, write buffer
and init sequencer. The east band holds the select, default route, next-hop macro (pins facing west,
at mid-height), result FIFO and credit counter.

Within a column, the main and overflow macros of a group face each other's pin edge across an 18 um
channel that holds the group's key registers, hash, compare logic and overflow row register.

==============  ===============  ===========  =========  ======
macro           x in its column  orientation  pins face  edge
==============  ===============  ===========  =========  ======
north main      0                MY           east       north
north overflow  34.72            R0           west       north
south overflow  0                R180         east       south
south main      51.25            MX           west       south
==============  ===============  ===========  =========  ======

The rows are staggered, so an 84 um main macro always stands across from a 46.8 um overflow macro.
The central band is then at least H - 130.8 um tall (51 to 59 um) and carries the key, write data and
candidate buses on M5 to M7, over macros that block only M1 to M4. Macros are never rotated by 90
degrees, since their pins are on M4. Where two macro backs face each other, the 2 um gap between them is
under a placement blockage.

Signals route on M1 to M7. The grid uses M1 and M2 rails, M5 and M6 straps, and M7 to M9, with the
block's power pins on M9. M4 and M6 both run horizontally, so only M5 lands on the macros' M4 rails; its
pitch puts at least two straps over each 16.72 um macro. The clock enters at the west edge, and its
tree runs east along the central band. The macros' clock pins hang on the register tree rather than on
a separate macro tree.

Timing budgets
--------------

All paths are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty,
which leaves 911 ps of the 941 ps period. The macros have only a typical timing view, so their delays
carry a 10% derate, and every figure that depends on them is an estimate.

=========================================================  ========
path                                                       estimate
=========================================================  ========
decoder to the farthest key register (250 um)              350 ps
key register, hash, main address (50 ps setup)             300 ps
main read (218 ps + 10%), compare, main best               600 ps
overflow row register, 4-entry compare, candidate          500 ps
candidate (up to 260 um), select register                  400 ps
select register to next-hop address                        180 ps
next-hop read to result register                           350 ps
=========================================================  ========

The select-to-next-hop path keeps about 100 ps spare for the first planned change (ECO provisions).
Macro inputs need 50 ps of hold at every corner. Write data reaches the macros through broadcast buffer
trees, which give that hold for free, while address, enable and write-enable pins that are driven from
nearby flip-flops take hold buffers.

=============================  ========  ===============
item                           budget    specification
=============================  ========  ===============
placed WNS at SS before CTS    -47 ps    
clock insertion at SS          300 ps    350 ps
clock skew                     60 ps     80 ps
SLVT cells                     20%       25%
static IR drop per rail, SS    2.5%      3%
lookup latency                 9 cycles  10 cycles
=============================  ========  ===============

Static IR drop is judged at the slow corner (0.63 V) with 1.8 mW per macro, fed at the M9 pins.

The final database keeps at least 5 ps of setup slack and 5 ps of hold slack at sign-off on every
path, register and SRAM paths alike, on top of the constraints' uncertainty and OCV. The last repair
stages are judged on the flow's own extraction, which read within 2.3 ps of sign-off's in run 008, and
the hold margin also leaves room for the chip's flat timing, which sees the block's port paths beside
the parser's and action stage's. The SRAM paths need no more than that, because the 10% derate on the
macros' typical view (about 22 ps on the 218 ps main read) is already their margin for the missing
slow and fast views. The route repair stage works to a 5 ps hold margin and the threshold-swap stage
to 5 ps of setup.

Input ports need more than that in the flow. Their delays count from the register nearest the mean
clock arrival, chosen when the constraints are read. The flow's sessions load the slow and fast
corners together, and the register nearest the mean at both stood 3.7 ps after the fast corner's
mean on run 012's final wires, while sign-off loads one corner at a time and counts from that
corner's own mean; run 012 missed hold on seven input paths by up to 1.1 ps where the flow read
+3.2 ps. Route repair therefore measures that offset on its own wires and keeps every input port's
paths at 5 ps plus the offset, with a buffer at the port rather than at the register, so that the
register's internal paths lose no setup. The flow also reads the SPEF before the constraints, since
on estimated clock wires the chosen register stood 19.5 ps off the fast corner's mean.

ECO provisions
--------------

Two functional changes are expected after the netlist is frozen. Each is a script on the routed
database that adds or moves at most 300 standard cells, keeps the macro placement, clock tree and
power grid, and joins new flip-flops to existing clock leaves and scan chains.

The first change makes next-hop indices with bit 7 set name a four-way ECMP group. Their low two bits
are replaced by two XOR-folded bits of the address and VRF on the path from the select register to the
next-hop address. Group 5 keeps all 32 address bits in its key pipe, so the fold reads its key register
in cycle 5. The two bits pass two register stages (four flip-flops, loaded at the ends of cycles 5 and
6, the second on the select stage's ungated leaf) to a mux that is enabled only for lookups, so that
configuration reads and writes of next-hop rows keep their index. It needs about 65 cells.

The second change ORs the six groups' overflow-row parity errors at the select stage into a sticky
flag, returned in status bit 49, which the base design reserves and reads as 0. It needs about 15
cells.

The two changes wait for different approvals, so each is built and signed off on the base database
alone (``ironwood_lpm_eco1`` and ``ironwood_lpm_eco2``). A third revision with both applies the second
script on top of the first, for the case where both are approved.

Size
----

``OVERFLOW_ENTRIES`` was set from the first full-size synthesis (the flow's Yosys script, LVT at the
slow corner), counting standard cells and the 13 macros:

======================  ==========  ===========  ==========================
``OVERFLOW_ENTRIES``    instances   flip-flops   standard-cell area
======================  ==========  ===========  ==========================
4                       24,351      6,200        3,357 um\ :sup:`2`
3                       22,606      5,846        3,089 um\ :sup:`2`
======================  ==========  ===========  ==========================

Both values leave the design well below the estimate of about 50,000 instances, and 4 comes nearer,
so the design uses 4 entries per overflow row and holds 4,608 routes at most. About half of the
flip-flops are required by the pipeline itself: the result FIFO (16 x 93 bits), the six overflow row
registers (6 x 236 bits) and a 44-bit key pipe in every group. Timing repair, the clock tree and hold
buffers add about 20% to the cell count by the routed database, so the block ends near 30,000 logic
instances, not 50,000. Nothing was added to reach the estimate.

RTL freeze
----------

The RTL is frozen at commit 8558699, the RTL of runs 007 and 008. Those runs call for no RTL change:
the worst paths after routing are the write-data broadcast from the one write buffer to the far
macros and the hold of the SRAM inputs, both physical. The clock-gate enables, decoded from the
request FIFO head in the same cycle, have 110 ps of setup slack or more at SS in the sign-off of
run 008, so they need no earlier register. From here on an RTL change
needs a reason from a report, a review or a failing test, named in its commit.

The frozen netlist (the flow's synthesis, ``build/ironwood_lpm/1_synth.v``) has 24,275 instances
with the 13 macros, 6,200 flip-flops and 3,358.8 um\ :sup:`2` of standard cells by their Liberty
areas, 3,776.4 um\ :sup:`2` by their LEF outlines. The floorplan sizes the outline from the LEF
figure, which the Makefile now holds as ``OUTLINE_CELL_AREA``: at 45% and 1.5:1 with the
18,465.7 um\ :sup:`2` of macros the core is 272.268 x 181.440 um, the die 274.428 x 183.600 um, and
the floorplan keeps that outline from now on.

Verification
------------

The Python reference model (``model/``) builds tables as software would and computes every result.
It generates the vectors of the bench's table-driven runs. The self-checking bench (``tb/``) was
written from the interface document alone and keeps its own scoreboard. Its twelve runs are:

=======================  =====================================================================
run                      what it checks
=======================  =====================================================================
``test=workload``        back-to-back lookups over 10,000 steady cycles, lookup rate and latency
``test=random,seed=1``   random tables from the model, back-to-back main-row-only matches (DR-3)
``test=race``            writes racing lookups on one bucket, write and read ordering
``test=update_rate``     bucket updates at the spare slot rate with lookups at line rate (DR-7)
``test=readback``        read-back of every table, status around a parity-error lookup (DR-5)
``test=credit``          credit starvation and backpressure
``test=parity``          parity errors, corrupted overflow row 0 (DR-2)
``test=fill``            one base block of every group filled to its bound (DR-1)
``test=default_route``   default routes of /0, /1 and /7 (DR-4)
``test=malformed``       every error code
``test=reset``           reset in mid-traffic with credits outstanding, first access after (DR-6)
``test=scan_hold``       scan enable raised with random scan data, then reset and traffic
=======================  =====================================================================

The scan safety of the SRAM contents (R2-1 in the review table) cannot be seen at the ports, because
the tables can only be read after the reset that clears them. The project's scan shift simulation
therefore watches every macro's chip enable on the netlist while it shifts.

Speed grade
-----------

``ironwood_lpm_fast`` is the frozen design built for an 833 ps clock (1.2 GHz). One lookup a cycle
then carries 1.2 G lookups/s, enough for 32 ports of 25G at minimum-size frames (1,190 Mpps). It is
a level of its own, built by the same stage rules in ``build/ironwood_lpm_fast`` from the same RTL,
with the base's outline, pins, power grid and floorplan. The flow reads the level from the build
folder's name, and ``flow/config.tcl`` holds the few settings in which it differs from the base
grade, under Speed grade. The released levels are built and signed off exactly as before.

Its functional constraints (``constraints/func_fast.sdc``) differ from the base's only in the
period and in the bound on ``rst_n``, which stays half a period. The port budgets keep their
absolute values, because the parser's and the action stage's own paths and the wires between the
blocks take as long at any clock (S-3 in the review table). A request input therefore keeps
833 - 376 = 457 ps inside the block, the credit 363 ps and an output 410 ps. The scan ports keep
their budgets in both modes, and shift stays at 10 ns. The macros' power for the IR-drop limit
scales with the clock, from 1.8 to 2.03 mW (S-4).

Paths by class
~~~~~~~~~~~~~~

The table gives the worst setup slack at SS of each class of path on the base's final database,
rebuilt from the released commit, which repeats run 013 figure for figure (+25.7 ps of setup, 29,376
cells), with its extracted parasitics, at 941 ps and under the speed grade's constraints at 833 ps.
Every slack moves by exactly 108 ps, since the port delays keep their values. The gain is what the
class must win back to keep the plan's 5 ps margin at 833 ps. ``make path-classes`` writes the same
table for any stage's database.

=================================================  ========  ========  ========  =====  ========
class                                              941 ps    833 ps    gain      cells  data
=================================================  ========  ========  ========  =====  ========
issue decision to the request FIFO write enables   +25.7     -82.3     88        15     831 ps
clock-gate enables (gating check)                  +112.4    +4.4      1         6      494 ps
decoder to the key registers                       +50.0     -58.0     63        12     717 ps
key to main address                                +260.4    +152.4    none      7      575 ps
main read to main best                             +205.6    +97.6     none      8      634 ps
overflow compare to candidate                      +71.2     -36.8     42        13     785 ps
candidate to select                                +106.7    -1.3      7         13     762 ps
select to next-hop address                         +632.4    +524.4    none      2      185 ps
next-hop read to result                            +508.6    +400.6    none      2      365 ps
write-data broadcast to the macros                 +266.3    +158.3    none      4      553 ps
other paths (worst: the 32-bit lookup counter)     +35.7     -72.3     78        14     838 ps
=================================================  ========  ========  ========  =====  ========

Every class that must gain is a chain of 12 to 15 LVT gates between flip-flops a few microns apart
or in the west band, and none of them crosses the die or touches a macro. The worst of them
(S-1) starts at ``head[7]``, decides whether the head beat issues, and then fans out through an AND4
with 10 loads at 152 ps of slew and a BUFx3 with 28 loads to the 462 write-enable multiplexers of the
request FIFO. The clock-gate enables (S-2) are decoded from the same head, and the gates are
clocked from their own small tree about 200 ps before the registers, so the gating check keeps only
what the period keeps. The macro paths and the broadcast trees keep more than 95 ps. The lookup
counter's 32-bit carry belongs to no class of the pipeline and leads the other paths.

Settings of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gain has to come from the gates' threshold and drive and from the fan-out trees, not from the
floorplan:

- Synthesis maps for delay at 833 ps (``abc -D 833``). ABC gave the byte-identical netlist at every
  target we tried from 941 down to 150 ps, and also with the SLVT cells offered beside LVT, so its
  delay model does not bind at this size and the speed grade builds the frozen netlist itself.
  Equivalence to the frozen RTL is then the base's proof, which sign-off repeats on the routed
  netlist.
- The repair stages are the base's: ``repair_timing`` may take SLVT twins on the setup paths, and
  the timing ECO on the routed database swaps every cell of a path within 5 ps of setup. On the
  first build of the speed grade (run 014) the repair closed every class by the clock tree and global
  route with 2.8% SLVT cells, against the specification's 25%.
- Placement density stays at 0.60. The block routes at about 47% with no global-route overflow,
  and every class that must gain lies in a small area.
- No macro or broadcast tree moves. The write data keeps 158 ps and the key-to-address path 152 ps
  at 833 ps, and the macro clock branches are placed as in the base.
- No useful skew is used. The clock tree is the base's, built by the same script for the new
  period, with one clock buffer added ahead of each of the six clock gates in route repair. In the
  first build (run 014) the tree clocked the gates of groups 0 and 3 from one level-1 buffer, and
  those of groups 2 and 5 from another, each over about 60 um of wire, so the gates' clock pins read
  up to 75.5 ps of slew at TT against the 60 ps limit; in the base, group 5's gate had a delay buffer
  of its own. Route repair now puts a BUFx12 (SLVT, as the tree's buffers) halfway along each gate's
  clock wire before its slew and hold repair, so that the repair sees the new latencies. All six
  gates get one, so that every group's gated branch keeps the same stages. The base keeps its
  released script, with the setting off.
- Route repair also routes again every kept net whose wire the first route cut on one of the net's
  own pins at a gcell line. Every base build since run 011 stopped its route repair once with
  DRT-1231 on ``u_result_fifo.entries[12][8]``, pin SE, and routed the whole block a second time.
  The pin has the same 31 access points before and after routing, and nothing in the placement or
  the grid covers them. The first route had cut the scan-enable wire between two collinear SE bars
  at x = 191.520 um, a gcell line and an edge of the router's first work areas, 27 nm past the
  bar's last access point. An incremental route starts its work areas from the kept wires' ends, so
  the area east of that line finds a wire end on the pin and no access point, and stops. Padding or
  moving cells would only move such a cut to another flop, so the speed grade removes the condition
  where it arises. The base keeps its released script, with the setting off.
