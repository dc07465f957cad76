ironwood-lpm integration notes
==============================

ironwood-lpm is delivered as one hardened block, flat, with 13 SRAM macros, one clock and its own
power grid up to M9. The chip places it between the parser on its west side and the action stage on
its east side. Requests enter at the middle of the west edge and results leave at the middle of the
east edge. The ports and their behaviour are specified in the interface document.

The figures below come from run 013, a clean ``make signoff`` of the base design and its revisions,
unless another source is named. The base level is signed off; the README gives the state of each
revision. The SRAMs have only a typical timing view, and their power is taken as 1.8 mW per macro, so
every figure that depends on them is marked as an estimate.

Outline and pins
----------------

The die is 274.428 x 183.600 um, with the core inset by 1.08 um on every side. Every signal pin is a
0.084 x 0.024 um shape on M4 at the die edge. The positions below are read from the floorplan
database that the committed scripts build. Pins are placed there and do not move afterwards, and the
abstract LEF gives each exact shape.

==================  =====  =====  =====  =====================================
port                dir    width  edge   y from the south edge (um)
==================  =====  =====  =====  =====================================
``clk``             in     1      west   115.73
``rst_n``           in     1      west   88.27
``req_valid``       in     1      west   90.19
``req_type``        in     2      west   88.18 to 94.03
``req_data``        in     64     west   88.08 to 95.28
``req_ready``       out    1      west   89.90
``scan_en``         in     1      west   92.11
``scan_in``         in     8      west   114.96 to 115.63
``scan_out``        out    8      west   88.94 to 95.47
``res_valid``       out    1      east   94.13
``res_data``        out    96     east   87.22 to 96.43
``res_credit``      in     1      east   87.12
==================  =====  =====  =====  =====================================

The abstract blocks M1 to M9 over the whole block apart from a 1.06 um strip along the north and south
edges, so the chip routes nothing across it.

Port budgets
------------

Every port budget counts from the mean arrival of ``clk`` at the block's registers, not from the
``clk`` pin. The budgets add up only when the parser's and the action stage's registers are clocked at
that same time (see Clock below). Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output
drives 10 fF in the block's own timing, so the chip must drive its inputs at least that strongly and
load its outputs no more. Timing is at SS (0.63 V, 100 C) with 5% on-chip variation, 30 ps of setup
uncertainty and 8 ps of hold uncertainty.

=================================  =========================  ==================================
port                               func (941 ps)              shift (10 ns)
=================================  =========================  ==================================
``req_valid``, ``req_type``,       input, 376 ps max, 0 min   input, 470 ps max, 0 min
``req_data``
``req_ready``                      output, 423 ps max, 0 min  output, 423 ps max, 0 min
``res_valid``, ``res_data``        output, 423 ps max, 0 min  output, 423 ps max, 0 min
``res_credit``                     input, 470 ps max, 0 min   input, 470 ps max, 0 min
``scan_in``                        input, 376 ps max, 0 min   input, 4000 ps max, 0 min
``scan_out``                       output, 423 ps max, 0 min  output, 4000 ps max, 0 min
``scan_en``                        held at 0                  held at 1
``rst_n``                          470 ps max to the first    same
                                   synchroniser stage, no
                                   hold check
=================================  =========================  ==================================

With a 376 ps input delay the block keeps 565 ps of the 941 ps period for a request input. With a
423 ps output delay, the path from an output pin to the neighbour's register may take up to 423 ps,
setup included. ``res_credit`` comes from the action stage's far side and therefore has the larger
input delay of 470 ps. A minimum delay of 0 means that the neighbour's data may change right at the
mean clock arrival and the block still meets hold.

Clock
-----

``clk`` drives one tree inside the block, which also clocks the SRAMs' clock pins and one clock gate
for each route group. Run 013 measured an insertion delay of 331.9 ps at SS to the latest register on
the extracted parasitics, within the specification's 350 ps, and 69.3 ps of skew over every register
and SRAM clock pin (``make check-clock``).

The parser and the action stage balance their own trees to the block's insertion delay, and more
exactly to the mean register arrival that the port budgets count from. In run 013 that mean was
276.8 ps at SS, 218.5 ps at TT and 186.6 ps at FF in the base. The generated hand-off constraints of every level
state it at each corner on that level's
final database (see Views), and the chip should take the figure from there.

Reset
-----

``rst_n`` is asynchronous and active low, and it is synchronised inside the block by two registers.
Its minimum width, the edges at which the ports fall quiet and the edge at which ``req_ready`` first
rises after the tables are cleared are given in the interface document, under Reset and
initialisation.

The parser and the action stage must be reset by the same ``rst_n``. The action stage must empty its
result buffer and its credit state, because the block restores its 16 credits at reset and ignores
credits returned during reset. A credit returned later for a result sent before the reset would raise
the count above the action stage's buffer depth.

Power
-----

The block has one supply, VDD, and one ground, VSS. Each is 13 straps on M9, 1.6 um wide, running
from 1.07 to 182.53 um over the full core height at a pitch of 21.6 um. The VSS straps start at
x = 2.28 um and the VDD straps at x = 5.48 um. The chip's grid must feed all 26 straps.

The specification allows 3% of static IR drop per rail at SS. In run 013 the base used 1.09% on VDD
(6.86 mV) and 1.00% on VSS (6.32 mV), fed at its M9 straps, at 80.9 mW. These are estimates, since
they rest on the SRAM power. That is 36% and 33% of the limit, so the chip's grid may drop 1.91% (12.0 mV) on VDD
and 2.00% (12.6 mV) on VSS down to the straps, because the two drops add.

Scan
----

Every flip-flop is a muxed scan flip-flop, in eight chains from ``scan_in[k]`` to ``scan_out[k]``.
``scan_en`` selects shift for every flop, turns on every clock gate and holds every SRAM's chip enable
off, so shifting never writes a table. Shift is timed at 100 MHz in the ``shift`` mode. ``scan_en``
must be 0 in functional operation, and the block must be reset after a scan test before it is used.

In run 013 the base's 6,200 flops formed chains of 774 to 776. Chain 0 takes the southernmost band of flops
and chain 7 the northernmost. The scan flop has only an inverted output, so each stage inverts and a
chain of odd length returns its pattern inverted. The length and polarity of each chain come from the
final netlist of each level, and ``make check-scan-shift`` prints them.

Views
-----

``make views`` writes the views of the base into ``build/ironwood_lpm/views/``. An ECO revision's
views come from ``make level-views BUILD_DIR=build/LEVEL`` once its final database exists, with the
level's name in every file name (for example ``build/ironwood_lpm_eco1/views/ironwood_lpm_eco1.lef``).
Each view is made from the level's final database.

=============  ==============================  ==================================================
view           file                            how it is made
=============  ==============================  ==================================================
layout         ``LEVEL.gds``                   the final DEF streamed by KLayout with the kit's
                                               cell layouts
abstract       ``LEVEL.lef``                   ``write_abstract_lef -bloat_occupied_layers``
timing models  ``LEVEL_slow.lib``,             ``write_timing_model`` on the extracted
               ``LEVEL_typical.lib``,          parasitics, one corner in each session
               ``LEVEL_fast.lib``
netlist        ``LEVEL.v``                     ``write_verilog`` of the final database
parasitics     ``LEVEL.spef``                  ``extract_parasitics`` with the kit's one set of
                                               rules, which serves every corner
constraints    ``LEVEL_MODE_CORNER.sdc``,      generated (below)
               six files
=============  ==============================  ==================================================

The Liberty corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Every arc
through an SRAM rests on the macros' typical view with a 10% derate either way, so these models are
estimates. The models are written without a driving cell on ``clk``, because the chip drives the clock
with its own tree. Each model is written in a session of its own, since with several corners loaded
the fast view takes the slow clock-to-output and hides hold misses at the chip level.

The kit has no layout for the fakeram macros, so they are empty cells in the GDS. The netlist
contains the tap cells, which have no timing view and are read as black boxes.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The project's constraint files count the port budgets from the mean register arrival through a Tcl
procedure of the sign-off tool, which the chip does not have. ``flow/handoff_sdc.tcl`` therefore
reads the project file on the final database in a session with one corner loaded, lets that procedure
name the register clock pin whose arrival is nearest the mean, and writes a copy in which every port
delay refers to that pin with ``-reference_pin``. The copy sources nothing, propagates the clock itself,
and states in its first lines that it was generated, from which files and for which level and corner.
Apart from that it is the project file line for line, comments and exceptions included.

There is one file for each mode and corner, for example ``ironwood_lpm_func_slow.sdc``, because the
register nearest the mean is chosen again at each corner. On a clock-tree database of this design the
register that suited SS, TT and FF best together was still 2.75 ps from the mean at FF. For a flat run
at the chip level, read the block's file with the block's instance as the current instance.

``scripts/check_handoff_sdc`` proves each copy against the project file. It times the final netlist
and SPEF in OpenSTA at SS, once under each, for both modes, and it fails unless the worst setup slack,
the worst hold slack and every port's setup and hold slack agree within 1 ps. A missing file or report,
an unparsed line, or a port that is timed under one file only also fails the check. With
``VIEW_CORNER=typical`` or ``fast`` it runs at TT or FF. On run 013's final database of the base it
passed at SS and at FF, with 365 items timed in each mode: the largest difference was 0.34 ps at SS
(the hold of ``res_data[5]``) and 0.00 ps at FF, and the worst slacks under the hand-off files were
+25.7 ps of setup at SS and +2.7 ps of hold at FF in ``func``. It was not run at TT on that database,
nor on the revisions. Earlier, on a clock-tree database with estimated parasitics, it failed on a
port whose input delay had been raised by 10 ps.

Revisions
---------

Two changes after netlist freeze give three revisions besides the base. Each is made by a script on
a routed database and signed off at the base's limits. The outline, the pins, the macro placement,
the clock tree and the power grid are the same at every level, so the port names, pin positions,
budgets and supply straps above hold for all of them. What changes is the netlist with the views made
from it, and the length of the chains that new flops join. Lookup latency stays at 9 cycles.

==========================  =====================================  ====================  =========================
level                       results at the ports                   status word           awaits
==========================  =====================================  ====================  =========================
``ironwood_lpm``            as specified for the base              bit 49 reads 0        nothing
``ironwood_lpm_eco1``       a lookup whose next-hop index has      as the base           the customer's approval
                            bit 7 set returns one of the four                            of the hash fields
                            records of that ECMP group, chosen
                            by two bits folded from the
                            address and VRF
``ironwood_lpm_eco2``       as the base                            bit 49 is a sticky    the approval of the
                                                                   overflow-row          management block's owner
                                                                   parity-error flag
``ironwood_lpm_eco1_eco2``  as ECO 1                               as ECO 2              both approvals
==========================  =====================================  ====================  =========================

ECO 1 applies to lookups only. Configuration reads and writes of next-hop rows 0x80 to 0xFF keep their
index, so software still writes each ECMP member at its own row. ECO 2 sets its flag when a lookup
finds a parity error in an overflow row, and only a reset clears it. The exact fold and the flag's
timing against a status read are given in the interface document of each revision. ECO 1 and ECO 2
are each built on the base database, so either can ship alone. The stacked revision applies ECO 2 to
the ECO 1 database.

In run 013 each revision was built from its start database by its script and signed off with the
base's limits and its own frozen table and 300-cell goals (``signoff/LEVEL.toml``):

==========================  ==============  ============  ==========================  ===============
level                       cells added,    flip-flops    scan chain lengths          sign-off
                            moved
==========================  ==============  ============  ==========================  ===============
``ironwood_lpm``            (start)         6,200         774 to 776                  PASS, release run PASS
``ironwood_lpm_eco1``       71, 0           6,204         774 to 777 (1 and 6: 777)   PASS, release run PASS
``ironwood_lpm_eco2``       8, 0            6,201         774 to 776 (3: 776)         PASS, release run PASS
``ironwood_lpm_eco1_eco2``  79, 0 in all    6,205         774 to 777 (1, 6: 777)      PASS, release run PASS
==========================  ==============  ============  ==========================  ===============

The new flip-flops are scan flops on existing clock leaves, stitched into the chain of the flop beside
them, so a revision's chain lengths and polarities differ from the base's: take them from that level's
netlist (``make check-scan-shift`` with ``BUILD_DIR=build/LEVEL`` prints them). Ports, pins, budgets,
outline, supply straps and the clock tree's buffers are the same at every level; the mean register
clock arrival moved by 0.1 ps. Each level's views come from ``make signoff`` (or ``make
eco-views-LEVEL``) in ``build/LEVEL/views/``, with the level's name in every file name.

Speed grade
-----------

``ironwood_lpm_fast`` is the same block for an 833 ps clock (1.2 GHz). Its outline, pins, power
straps, ports and behaviour at the ports are those of the base, and its views come from ``make
fast-views`` in ``build/ironwood_lpm_fast/views/`` with the level's name in every file name. The
chip can place either grade in the same hole.

The port budgets keep their values in picoseconds, counted from the mean register arrival as in the
base, so the neighbours' paths and the wires between the blocks need no change:

=================================  =========================  ==================================
port                               func (833 ps)              shift (10 ns)
=================================  =========================  ==================================
``req_valid``, ``req_type``,       input, 376 ps max, 0 min   input, 470 ps max, 0 min
``req_data``
``req_ready``                      output, 423 ps max, 0 min  output, 423 ps max, 0 min
``res_valid``, ``res_data``        output, 423 ps max, 0 min  output, 423 ps max, 0 min
``res_credit``                     input, 470 ps max, 0 min   input, 470 ps max, 0 min
``scan_in``                        input, 376 ps max, 0 min   input, 4000 ps max, 0 min
``scan_out``                       output, 423 ps max, 0 min  output, 4000 ps max, 0 min
``rst_n``                          416 ps max to the first    470 ps max, as the base
                                   synchroniser stage
=================================  =========================  ==================================

A request input then keeps 457 ps of the period inside the block and the credit 363 ps, so the
parser and the action stage must hold their own sides of these paths to the same times as for the
base grade.

In run 017, release 1.1's build, the clock of the speed grade reached its latest sink 310.1 ps
after the ``clk`` pin at SS on the extracted wires, with 53.3 ps of skew over every register, gate
and SRAM clock pin (``make fast-checks``). The mean register arrival that the port budgets count
from was 265.1 ps at SS, 209.8 ps at TT and 179.4 ps at FF, 5.4 ps later at SS than the base's of
the same run, so a chip that carries both grades takes the figure of the grade it places from that
grade's hand-off constraints. The sign-off command put the grade's power at 90.9 mW at SS on the
bench's workload at 833 ps, 70.4 mW of it the 13 macros, with a static drop of 1.20% on VDD and
1.73% on VSS at the M9 straps; these are estimates, since they rest on the SRAM power, and the
chip's grid may drop the rest of the 3% down to the straps. The hand-off constraints check has not
run on run 017's views (in run 015, a development build with the same clock gate taps, it passed at
SS, TT and FF with no difference over 0.000 ps in either mode).
