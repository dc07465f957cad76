Design review
=============

The plan was reviewed before any design work by readers who had only the requirements and the plan.
They worked concrete cases through it and reported the faults that they could show. The plan was fixed
before the RTL was written. A second reading of the plan later added cases R2-1 and R2-2, and the
review of the speed grade's budgets (plan, Speed grade) added S-1 to S-4. Bench runs are named by
their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Group 0 once covered /8 to /16 and hashed only the first octet, so seven /16 routes under 10/8
       in one VRF shared a bucket of six entries, and the seventh could not be placed with 4,601
       entries free. Host routes failed the same way in a /25 to /32 group.
     - high
     - Groups start at populous lengths (/8, /16, /20, /24, /25, /32). The plan states the bound of
       2 + ``OVERFLOW_ENTRIES`` routes per VRF and base block, and the model's table builder reports
       every route that it cannot place and the fill that it reaches.
     - bench ``test=fill``; model fill report
   * - DR-2
     - Every bucket without an overflow row points at row 0. With row 0 given to a bucket and one of
       its bits flipped, every lookup of a bucket without overflow reported a parity error.
     - high
     - The overflow row is matched and checked only when the main row's overflow valid bit is set and
       its row parity is good.
     - bench ``test=parity``
   * - DR-3
     - The main best was registered in cycle 3 and used in cycle 5, so lookup N met lookup N+1's main
       best and lost a match that only its main row held.
     - high
     - A second main-best register in cycle 4; each group pipes its key through cycle 5.
     - bench ``test=random,seed=1`` (back-to-back main-row-only matches)
   * - DR-4
     - The default route had no prefix, so 128.0.0.0/1 answered 10.1.2.3 with a /1 hit, and the pair
       0.0.0.0/1 and 128.0.0.0/1 could not be expressed.
     - medium
     - The default route holds a 7-bit prefix compared under its length; length 0 matches every
       address. It matches any VRF.
     - bench ``test=default_route``
   * - DR-5
     - Counters were updated in cycle 6 but status was read in cycle 8, so a status read returned a
       parity error count that already held the error of the lookup behind it.
     - medium
     - Counters are updated and status is sampled in cycle 6; the word rides the operation's data
       field.
     - bench ``test=readback`` (status just before and after a parity-error lookup)
   * - DR-6
     - A reset with the action stage holding 16 results restored the counter to 16, and the 16 credits
       returned later took it to 32.
     - medium
     - ``rst_n`` also resets the parser and the action stage's buffer and credit state (integration
       rule); the counter saturates at 16 and ignores credits during reset; a bench assertion flags a
       credit beyond 16.
     - bench ``test=reset``
   * - DR-7
     - The write buffer was held until the previous write had passed cycle 7, so a bucket update of
       three packets took 22 cycles and stalled lookups at the line rate.
     - medium
     - The buffer is free once the operation has passed its own table's write stage; next-hop and
       default-route words ride the data field.
     - bench ``test=update_rate``
   * - DR-8
     - The first ECO's two new flip-flops made one stage, so back-to-back lookups took each other's
       ECMP bits, and the mux also changed configuration reads and writes of next-hop rows 0x80 to
       0xFF.
     - medium (high for the first ECO)
     - Two stages of two flip-flops, the second on the select stage's ungated leaf, and the mux enabled
       only for lookups. Group 5 keeps all 32 address bits in its key pipe.
     - bench ``test=race,ecmp`` on the first ECO's patched copy; ``equiv`` and ``rtl`` in that
       revision's sign-off in run 013, which proved the routed database equal to the patched RTL's
       synthesis with ``scan_en`` at 0
   * - DR-9
     - IR drop was judged at the typical corner (0.70 V) with a 2.5% budget, while the requirement is
       at the slow corner, where the same current reads about 3.1%.
     - medium
     - IR is judged at the slow corner, with a 2.5% budget there.
     - sign-off ``ir`` at SS in every full run
   * - DR-10
     - Columns of 210 um plus fixed bands of 30 and 45 um needed 285 um, but 45% utilisation at 1.5:1
       gives 274 um at 4,000 um\ :sup:`2` of cells.
     - high
     - The bands share W - 210 um; the west band needs 12 to 15 um.
     - floorplan script derives the bands from the outline; floorplan check in CI
   * - DR-11
     - M5 and M6 straps were to cross the macros' M4 rails, but M4 and M6 are both horizontal, so M6
       never lands on them.
     - low
     - Only M5 connects to the macros' rails, at a pitch that puts at least two straps over each
       16.72 um macro.
     - sign-off ``grid`` and ``macros``; floorplan check counts M5 straps over each macro
   * - R2-1
     - Macro chip and write enables come from scan flip-flops, so shifting a pattern writes the SRAMs
       and their contents are unknown at capture. The hash ends at the main macro's address pins and
       the main-row compare starts at its outputs, so neither can be tested by scan.
     - medium
     - Each SRAM wrapper holds its chip enable low while ``scan_en`` is 1; the gate is timed in
       ``func``. Contents survive shift, so capture patterns can test through the macros.
     - bench ``test=scan_hold``
   * - R2-2
     - The plan built the second ECO only on the first ECO's database. If the second is approved and the
       first is not, the only database with the sticky flag also carries the unapproved ECMP logic.
     - medium
     - Each ECO is built and signed off on the base database alone; a separately named revision
       stacks both.
     - sign-off of the three revisions in run 013, each SIGNOFF PASS with ``--record`` and again
       with ``--release``: ``ironwood_lpm_eco1`` and ``ironwood_lpm_eco2`` on the base's final
       database, ``ironwood_lpm_eco1_eco2`` on the first ECO's
   * - S-1
     - The speed grade's budget table left out the issue decision that feeds back to the request
       FIFO's write enables, which was the worst path of run 013: ``head[7]`` through 15 levels of
       LVT logic to an AND4 with 10 loads and a BUFx3 with 28, 830.6 ps of data, about -82 ps at
       833 ps.
     - high
     - The path is a class of its own in the speed grade's budget and in the path-class report
       (``make path-classes``), and its gain is planned from repair and threshold swaps.
     - path-class reports of the speed grade's runs (run 014); sign-off ``slack`` of
       ``ironwood_lpm_fast``
   * - S-2
     - The six clock-gate enables are decoded from the request FIFO head in the same cycle. Their
       110 ps of gating slack at 941 ps would shrink to about 2 ps at 833 ps.
     - medium
     - They are a class of their own in the budget and the path-class report, judged at every stage.
     - path-class reports of run 014 (+18.1 ps) and run 015 (+35.3 ps, with a clock buffer ahead
       of each gate); sign-off ``slack`` (gating) of ``ironwood_lpm_fast``
   * - S-3
     - Scaling the port budgets with the period would shorten the credit return's 470 ps, whose wire
       from the action stage's far side does not get shorter at a faster clock.
     - medium
     - Every port budget keeps its absolute value at 833 ps, which the locked limits state, so the
       block keeps 457 ps inside for a request input and 363 ps for the credit.
     - sign-off ``sdc`` and ``slack`` of ``ironwood_lpm_fast``
   * - S-4
     - Static IR drop at 833 ps was planned with the 1.8 mW per macro of 941 ps, but macro power
       scales with the clock, to 2.03 mW.
     - medium
     - The speed grade's limits take 2.03 mW per macro.
     - sign-off ``ir`` of ``ironwood_lpm_fast``
