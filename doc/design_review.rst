SARAYA-EDCA design review
=========================

Each fault below was shown against the plan with a concrete case before the
design work that it affects. The plan now holds the fix. The last column
names the testbench run (``+test=NAME``), the check or the flow stage that
shows the fix holds.

Findings R1 to R11 came from the review of the architecture, S1 to S6 from
the review of the plan's internal protocols, and C1 to C12 from the review
of the idle clock hub (the core gate above the unit gates, the hub beside
the clock pins and the fenced synchronizers), each before it was built.
P1 to P7 came from the review of the spare cells, which worked its cases
on a trial placement of the first spare design. It found no fault in
hold at fast on a spare flop (0.05 ns or more before derate), in the ties
(four ties of at most 8 pins a group, each cut metal-only), in leakage and
IR drop (about 0.24 uW for all groups at typical) or in the gate mix.

T1 to T7 came from the review of revision 1 (``CTRL.TX_HOLD`` and the
revision field) and its change in metal only, before the release layout.
The reviewer simulated the register file, slot timer, four engines and the
arbiter on the RTL, and timed the planned connections at the fast corner
on the routed netlist of release 1.2. No fault was found with the bit set
or cleared on a boundary's edge or one edge before or after it, with an
engine reaching zero while held, with engines that would collide, with
``CTRL.enable`` or a configuration event at a held boundary, with a TXOP,
a deferred grant or a BlockAck response under way, on the path from
csr_clk into the core (a full core cycle, the arbiter's gate latching its
enable) or with hold at fast on the new paths (0.10 ns or more). Every
group that the change uses is within the plan's 500 um reach.

G1 to G6 came from the review of the 140 MHz grade's plan, after the trial
layout of run grade140-trial-1 and before any change for speed. The
reviewer timed that layout on sign-off's parasitics at 7.142 ns, at slow
and fast in func and at fast in shift, reproduced sign-off's worst setup
(-0.3755 ns) and worst shift hold (+0.096 ns), and worked the plan's
budgets edge by edge on it. Figures for the layout after the closure are
the reviewer's arithmetic on the trial's clock arrivals, not a new build.
No fault was found in the AXI4-Lite budgets (+0.90 ns in, +3.56 ns out),
the receive-status budget (+0.221 ns), the csr_clk to core_clk paths
(+0.403 ns) or the ``ENG_STAT`` read (+2.28 ns), in the payload buffers'
input setup and hold with the macro clocks advanced (over 1.3 ns and
0.2 ns), in scan shift between the trees (+0.096 ns), in the hold-fix share
or in the assembler's rate. The plan's section on the grade now holds each
fix.

H1 to H9 came from a review of the grade's closed layout (run eco-140-2,
sign-off run signoff-140-1), made fresh before release 1.4. It covered the
plan, G1 to G6, the ECO stage's clock edits and log, the trees' table, the
path classes, the exceptions, the pending list and the pictures, and timed
the final DEF on sign-off's own parasitics at slow and fast in func, which
gave sign-off's worst setup (+0.079 ns) exactly. Shift mode was taken from sign-off's report. No
failing figure was found. The findings are about margins, checks that read
the wrong data or too little of it, and documents that no longer match the
layout. Nothing was found in the exceptions (each maps to a crossing of the
architecture, and no path between csr_clk, phy_clk and dma_clk is left
untimed), in the grant's layout part (1.729 ns of 3.57 ns), in the SRAM
clock pins' drivers (all within 27 um) or in the spare cells.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The request register was allowed until core cycle 6 and then crossed
       into phy_clk, so ``phy_tx_req`` rose 75 to 88 ns after the boundary,
       and a bench that counted "6 cycles plus the crossing" passed it.
     - serious
     - The 50.0 ns budget is taken at the pin. The grant is registered in
       cycle 1, the request and TXVECTOR in cycle 2, and the synchronizer's
       second flop drives the pin, about 42.5 ns in the worst case.
     - the testbench's latency check at the pin on every grant of every
       run (29.4 to 41.5 ns on the RTL), ``+test=latency``, and the
       assertion on cycle 2 in ``txop_ctrl``
   * - R2
     - ``rst_core_n`` pulses alone while the host still owes about 1,100
       payload words. Both sides of the payload buffer are cleared, and the
       stale words are framed as new payload or fill the buffer and stall
       every access category. A PHY reset in mid-PPDU fails the same way.
     - serious
     - ``dma_if`` counts owed words per access category, cleared only by
       ``rst_dma_n``, and drops the owed beats after a core reset. After a
       PHY reset the assembler drains the failed PPDU's payload (see S3).
     - ``+test=rst_core``, ``+test=rst_phy``
   * - R3
     - A VI engine holds a 12-MPDU summary of about 2.3 ms. The host lowers
       its TXOP limit to 1,504 us, but the summary is only recomputed on a
       head change, so the next PPDU runs past the new limit.
     - serious
     - A configuration write clears the engine's summary and expiry flag
       when it becomes visible, and the summary is recomputed with the new
       limit.
     - ``+test=txop``, and the testbench's airtime check at every grant
   * - R4
     - The outline was sized before the scan swap, which adds about
       0.10 mm2, so the core sat at 57% instead of 53%.
     - serious
     - The outline is derived from the synthesized netlist's area with every
       flop at scan-flop size, and macro positions follow from it. The first
       complete placement has a 2,361.12 x 1,689.18 um die with the netlist
       at 53.00% of the core.
     - the placed-design check in CI, run place-1
   * - R5
     - With timers, synchronizers and crossing control running, about 270
       flops and four trunks toggle in idle, 22% to 45% of sustained power.
     - serious
     - Timers sit behind the microsecond gate, crossings are gated and woken
       by one busy synchronizer each, and the register file is gated but for
       its AXI front end. In the placed netlist 64 flops run on every edge
       and 99.4% sit behind gates, listed in the plan with a budget by tree.
     - the gating check on the netlist, and the power ratio script with the
       activity of ``+test=idle`` and ``+test=workload`` on the routed
       netlist of run signoff-2
   * - R6
     - core_clk and csr_clk in the north-west corner put the far sinks 2.4
       to 3.2 mm away, 2.75 to 3.3 ns of insertion.
     - moderate
     - Both pins sit together at the middle of the north edge, with a
       placed trunk of 1.0 ns and 1.3 ns below it, leaving 0.4 ns.
     - the clock-tree check on the routed layout of run signoff-1: 2.07 ns
       of insertion at most and 0.448 ns of skew over the core_clk and
       csr_clk registers
   * - R7
     - An engine ends its TXOP on an empty ring with backoff 10. After
       400 us of idle a descriptor arrives and the engine still waits 10
       slots, or never expires if the enqueue is missed.
     - moderate
     - Every enabled engine counts on every idle boundary, the summary gates
       only expiry, and summaries are recomputed on every ring change and
       configuration write.
     - ``+test=contention``
   * - R8
     - The host sets an agreement up again at SSN 200 while the pair is
       cached with SSN 1,000. The next aggregate uses the stale SSN, and the
       cache later overwrites the host's value.
     - moderate
     - ``SB_CMD`` enters the scoreboard pipeline on the same SRAM port and
       updates the cached pair in the same cycle.
     - ``+test=blockack``, and both protocol models
   * - R9
     - A full BK ring holds ``dma_desc_ready`` low, so a VO descriptor waits
       behind it, and a disabled engine with a full ring stops intake.
     - moderate
     - A descriptor for a full or disabled ring is taken at once and
       completed with status 2.
     - ``+test=rings``
   * - R10
     - ``rst_csr_n`` falls just before the csr_clk edge that completes an
       ``ENG_CFG`` write, and core_clk logic decides on a half-written
       configuration.
     - moderate
     - Every reset is synchronized on both edges, so registers read by
       another domain only change on a timed clock edge.
     - the cross-sampled register check on the synthesized and final
       netlists, which fails on its bad input
   * - R11
     - SRAM input hold was taken as 0.85 ns, but the kit needs up to
       1.38 ns on addresses and 1.20 ns on data at the slow corner, and
       0.64 ns at the fast corner, on about 480 pins.
     - moderate
     - Figures corrected. Drivers sit at the pins with sharp slews, SRAM
       clocks may arrive up to 0.3 ns early, and delay cells come last.
     - the hold-fix report by cause on the routed layout of run signoff-1:
       773 of 945 hold cells serve SRAM inputs, 0.95% of the cell area,
       1.10% in all
   * - S1
     - A descriptor arrives for an engine at zero with an empty ring while
       the medium is busy, and the engine transmits at the first boundary
       without a backoff.
     - moderate
     - Fixed in the engine. An enqueue to an empty ring while the medium is
       busy draws a new backoff from the current CW.
     - ``+test=contention``
   * - S2
     - A DMA reset clears the owed-word count while the host still owes
       payload, and the late beats are taken as new payload.
     - serious
     - No logic fix. ``rst_dma_n`` comes from the host fabric's reset
       source, and the host cancels its accepted requests with it. The
       interface's reset table states this port rule.
     - ``+test=rst_dma``
   * - S3
     - After a PHY reset both ``dma_if`` and the assembler discard the
       failed PPDU's payload, so the retry's payload is eaten too.
     - serious
     - After a PHY reset alone ``dma_if`` delivers owed beats as usual, and
       only the assembler drains up to the last word requested. ``dma_if``
       drops beats only after a core reset.
     - ``+test=rst_phy``
   * - S4
     - A summary computation started before a configuration write finishes
       after it and sets the summary valid under the old TXOP limit.
     - serious
     - A configuration event cancels any computation in flight for that
       engine, and only a computation started after it may set the summary
       valid.
     - ``+test=txop``, with a write during a summary computation just
       before the boundary and a lowered limit
   * - S5
     - The winner's summary changes between the grant and the TXVECTOR
       capture, so the TXVECTOR no longer matches the aggregate that is
       fetched.
     - serious
     - The granted engine's summary is frozen from the grant until its PPDU
       is resolved. A write visible on a boundary takes effect one cycle
       later, and later updates apply to the next aggregate.
     - ``+test=txop``, with writes started 0.1, 8.4 and 16.8 ns after a
       granted boundary
   * - S6
     - A core reset clears DMA-side crossing logic asynchronously while
       dma_clk is running, and live flops can go metastable.
     - serious
     - Both edges of every domain reset are synchronized, and the other
       domain's reset reaches crossing logic only through a synchronizer on
       the local clock.
     - ``+test=rst_core``, with a core reset just before and just after a
       dma_clk edge, and the clock-domain crossing check of sign-off
   * - C1
     - The core gate's enable flop registered the OR of every unit gate's
       enable. Those enables settle up to 7.5 ns into the cycle at the VIF
       gates and must cross up to 2.8 mm to the hub, which is trial h4's
       failure again; the first placement missed by 1.15 ns into
       ``core_idle``.
     - serious
     - Each unit gate's enable is registered, inverted, in a flop of its
       own behind the core gate, placed by its unit, and the core gate
       takes the NAND of those flops, so its enable starts at registers.
     - static timing into ``u_gate_core`` at every layout stage, and
       ``a_core_gate`` in every bench run
   * - C2
     - A wake term that compared a synchronizer's two stages read the first
       stage, which must drive only the second, and a metastable first
       stage could then open the core gate one edge late.
     - serious
     - No term reads a first stage. The hub terms compare the second stage
       with the unit's own copy, so the gate opens on the same edge on
       which the unit sees the change.
     - the clock-domain crossing check of sign-off
   * - C3
     - ``rst_csr_n`` alone with the core idle clears csr_clk registers that
       core units read (engine enables, the scoreboard window toggle)
       without a csr_clk edge, so no registered term sees it coming and a
       unit gate opens while the core gate is closed.
     - serious
     - The csr_clk reset is a term of the core gate's enable by itself. The
       gate latches its enable while the clock is low, so an asynchronous
       term makes no runt pulse.
     - ``+test=idle +core_idle``: ``rst_csr_n`` asserted and released alone
       with the core gate closed for 39 edges before it; ``a_core_gate``
       fires there when the term is dropped (run core-idle-1)
   * - C4
     - After a reset of one domain alone, an engine's configuration copy
       would follow the parity of the configuration toggle: two writes
       before ``rst_csr_n`` leave the toggle equal to the engine's copy, so
       no configuration event would happen.
     - none
     - No fault. An engine also takes a configuration event whenever the
       enable bit of its ``ENG_CFG`` word differs from its own copy. After
       ``rst_csr_n`` alone the word's enable is 0 and an enabled engine's
       copy is 1; after ``rst_core_n`` alone the copy is 0 and an enabled
       word's bit is 1. Either way the engine loads the whole word, and a
       disabled engine with equal bits has nothing to load.
     - argued from ``backoff_engine``; ``+test=rst_csr`` and
       ``+test=rst_core`` reset with engines enabled, but no run makes an
       even number of writes first
   * - C5
     - Delay cells in the hub's branch scale differently from the tree's
       buffers between corners, a weak cell driving 32 clock pins gives slow
       edges, and the chain is sized only once, before routing.
     - moderate
     - The hub's delay is a chain of ``sg13g2_buf_2`` with leaf buffers of
       eight flops and a hub root buffer, sized with estimated parasitics
       after the tree is built. The offset of the hub from the group is
       measured at each corner on the routed layout.
     - the clock-tree check on the routed layout, and the hub's arrival at
       slow and fast in the run record
   * - C6
     - The core gate adds about 0.25 ns to every core sink, and csr_clk is
       padded to core_clk's mean, so the latest csr_clk register (2.61 ns in
       signoff-4) can pass the 2.7 ns insertion limit.
     - moderate
     - The insertion is read at the clock-tree stage of every trial before
       routing, and the trunk cells are chosen on it.
     - the clock-tree check on the routed layout
   * - C7
     - The bench never has the core idle when several wake terms fire (a
       lone CCA change, a receive end, a PHY or DMA reset, a csr reset), so
       the assertion cannot show those terms are needed.
     - moderate
     - The idle run ends with wake events on an idle core, each with the
       core gate closed before it. A term whose removal no run catches is
       listed in the README as a weakness.
     - ``+test=idle +core_idle``: wake events with the core gate closed (a
       CCA pulse, CCA changes under NAV, register writes on both core_clk
       phases, receive status in the cycles at the gate's close, PHY, DMA
       and csr resets alone, a receive end). ``a_core_gate`` fails when
       ``us_tick``, ``txop_wake``, ``dma_wake``, ``~csr_rst_n``,
       ``~phy_rst_in_core_n``, ``~dma_rst_in_core_n``, ``core_wake`` or
       ``rxs_valid`` is dropped. ``phy_wake`` and the slot timer's CCA
       compare repeat the TXOP controller's terms, and the ``pbuf_wake``
       terms have no legal case on an idle core (run core-idle-1)
   * - C8
     - A core gate flop set straight from the reset pin could release the
       latch inside its setup window and cut a runt pulse on the whole core
       tree.
     - moderate
     - The enable flops are cleared by the synchronized core reset, and
       the reset pin reaches no clock gate.
     - the reset crossing entry of sign-off
   * - C9
     - The gated pointer synchronizers of core_clk were not in the hub and
       had no placement rule, and fences of neighbouring bits overlapped.
     - moderate
     - Every synchronizer outside the hub gets a fence, fences that
       overlap are merged and pushed off the SRAMs, and each first stage
       is set beside its second before legalization.
     - the synchronizer distance check on the routed layout (limit
       50 um)
   * - C10
     - In shift mode the hub's flops are stitched next to flops of the
       tree, and the two clock paths part at the pin, so shift hold at fast
       can fail at those stitches.
     - moderate
     - Shift-mode hold between the trees is timed and repaired like any
       other hold.
     - shift-mode hold at the fast corner in sign-off
   * - C11
     - ``rxs_valid`` now drives the enable of the whole core clock, so an
       unknown value there makes every core clock unknown in simulation,
       and its input budget is taken at the root rather than at the
       registers.
     - minor
     - The integration notes ask that ``rxs_valid`` is held low while the
       receive MAC is in reset, and the port keeps its constraint.
     - the netlist X check, and port timing in sign-off
   * - C12
     - The idle list and the figures were out of date: the hub adds flops
       and buffers that run in idle, and a stronger trunk would change the
       sustained figure too.
     - minor
     - Both figures are measured again on the routed layout of the new
       structure.
     - the power ratio check on the routed layout
   * - P1
     - The spare flops are scan flops left off the chains, and the placed
       design check counts every scan flop on no chain as a fault, so CI's
       placed check failed on the trial's stitched layout. Its bad inputs
       then failed against a base that already failed.
     - serious
     - The check leaves ``spare_*`` flops out of the chains and fails a
       spare flop whose scan enable or scan input is not on a tie. The
       cases run only once the unchanged layout passes.
     - ``make check`` and ``make check-cases`` with the case
       ``spare_flop_untied``
   * - P2
     - Each spare flop hung on the unit gate of the nearest register, so 13
       of 41 unit gates had none, among them ``u_gate_cfg`` (792 csr_clk
       registers), ``u_dma.u_gate_unit`` and ``u_phy.u_gate_vector``. The
       plan also said that a spare mux could build another enable, but a
       hold loop only removes clock edges, so a sticky bit set by
       ``rx_end`` while its unit gate is closed misses the event.
     - serious
     - Every unit gate with 16 or more registers takes a spare flop from a
       gate that has two or more. The plan states that a fix needing
       edges its unit gate does not give adds the term to that gate's
       enable (and, on core_clk, to the core gate's wake terms) with the
       spare gates.
     - ``make check-spare-cells`` (a gate of 16 or more registers without
       a spare flop fails, case ``spare_cells_uncovered``)
   * - P3
     - The density rule (45% in a 30 um window, about the core's mean at
       the first placement) moved unit groups up to 255 um out of their
       units, so 27 to 34% of the ``ba_scoreboard``, ``phy_if``,
       ``txop_ctrl`` and ``contention_arbiter`` registers were more than
       150 um from a group, and the plan's 140 um grid pitch was wrong.
     - moderate
     - The unit and clock-gate groups take the least dense spot within
       60 um of their target, and only the grid groups search further.
       The plan gives the grid pitch of 288 x 326 um.
     - the spare placement report of the placement stage, and
       ``make check-spare-cells``
   * - P4
     - The density bins counted the SRAM halos as free area, so groups
       went into the pin channels between the SRAMs, whose rows hold most
       of the hold-fix delay cells (up to 75% full after repair).
     - moderate
     - The halos are taken out of the free area. The channel between the
       first two payload buffers still had room at the first placement and
       keeps four grid groups, and the hold repair still fits there
       (hold-fix cells 1.57% of cell area in run spare-cells-2, 1.95% in
       release 1.1).
     - hold-fix area in ``make check-hold-area``, and the layout picture
       of the spares
   * - P5
     - A spare flop hangs on its unit gate's output, level with the bank
       gates, so it is clocked up to 0.29 ns ahead of its neighbours at
       slow, and 47 tree buffers drive spare flops alone.
     - minor
     - None in the layout. A fix through a spare flop loses that much
       setup on its input path and gains it on its output path; the plan
       says so.
     - setup and hold of the ECO's own sign-off run
   * - P6
     - The gates, ties and tie nets are don't-touch, and the layout
       database refuses to connect or disconnect such an object, so the
       plan's "a fix cuts the tie net" fails at the first cut.
     - minor
     - The plan says that a fix clears the marks on the cells and nets it
       uses, and sets them again afterwards.
     - the ECO script of the next metal fix
   * - P7
     - The spare check counted groups by name only, and legalization
       spread one group over six rows (47.5 x 22.7 um) after repair.
     - minor
     - The groups are fixed once the first legalization has moved them
       off the tap cells, and the check fails a group whose cell origins
       spread over more than 50 x 15.2 um.
     - ``make check-spare-cells`` (case ``spare_cells_spread``)
   * - T1
     - Spare flops hold 0 with ``RESET_B`` on their group's tie. A change
       that wires only D, the mux and the outputs leaves the hold flop at
       0, so ``CTRL`` written 3 reads 1 and every boundary grants.
     - major
     - The ECO cuts ``RESET_B`` from the tie and joins it to the csr
       reset of ``CTRL.enable``; the plan names the pin.
     - contention run at gate level on the ECO'd netlist (sign-off's
       gatesim), equivalence with the resynthesized RTL
   * - T2
     - No single net of release 1.2 decodes a ``CTRL`` read: the read mux
       merges the decode with ``CTRL.enable``, so a term built on that
       merged net reads ``CTRL`` = 3 as 1.
     - major
     - None needed in the number of cells: two decode nets
       (``net11299``, ``net4385``) are low together exactly for the
       ``CTRL`` address, found by evaluating every net driven only by
       the read address, and one spare NOR2 joins them.
     - sign-off's equiv and rtl on the ECO'd netlist, contention run
       reading ``CTRL`` = 3
   * - T3
     - ``rdata`` also loads on the ``ENG_STAT`` data edge and on other
       front-end edges. A read-back term without the accepted read
       would put 1 into bit 24 of an ``ENG_STAT`` read that meets a
       waiting ``STATUS`` address.
     - major
     - Both terms include ``read_go`` (its inverse ``net15295`` exists);
       the plan says so.
     - sign-off's equiv and rtl on the ECO'd netlist
   * - T4
     - A renamed hold flop breaks checks that find spares by the
       ``spare_`` prefix, and one that keeps its spare name has no
       partner by name in the equivalence step that pairs registers by
       name, while the spare check failed every spare off its tie.
     - major
     - The flop keeps its spare name. The spare check reads the ECO's
       edits (``--eco``) and still fails any other spare off its tie;
       sign-off's equiv and rtl pair the renamed register themselves. The
       project's own equivalence steps run on the placed layout of this
       checkout's flow, not on the ECO'd one.
     - ``make check-spare-cells`` (cases ``spare_cells_eco_*``), sign-off's
       equiv
   * - T5
     - With ``US_DIV`` = 0 and ``SLOT`` = 1 the boundaries come on every
       core cycle, so a boundary can meet ``grant_valid`` and the hold's
       premise fails: a held boundary granted. Release 1.2 already grants
       twice there.
     - minor
     - The interface now requires ``(US_DIV + 1) x SLOT`` of at least 2;
       every setting in use gives hundreds of cycles.
     - none: such settings are outside the interface
   * - T6
     - The hold flop is off the scan chains and drives the grant gate's
       enable, so in capture the enable of 55 flops is unknown unless the
       flop is held.
     - minor
     - The plan's Scan section says that a test program holds
       ``rst_csr_n`` low in capture. No ATPG is run for the block.
     - none
   * - T7
     - No run wrote ``CTRL`` bit 1, and a release 1.2 driver that writes
       ``0xFFFFFFFF`` to enable would stop every grant on revision 1.
     - minor
     - The contention run now sets and clears ``TX_HOLD`` on and between
       boundaries, during a TXOP and with a response pending; the
       interface says that the other ``CTRL`` bits are written 0.
     - ``+test=contention``, ``+test=idle`` (revision)
   * - G1
     - The grant at 140 MHz was budgeted at 40.1 ns with 0.8 ns for flops
       and wire. Edge by edge on the trial the layout adds 2.92 ns (skew
       between ``slot_en`` and ``tx_req`` 0.16, wire to the synchronizer
       0.64, its first flop's setup 0.47, clock to pin 1.65 ns), so the
       worst case is 42.20 ns against 42.85 ns from the ``slot_en``
       register, and 44.7 ns, over the bound, from the core_clk pin.
     - serious
     - The bound counts from the ``slot_en`` register, as the boundary is
       defined, and the layout's part is budgeted at 3.57 ns. The closure
       job fences ``tx_req`` and the synchronizer at the PHY pins, which
       sit 510 um from them in the trial.
     - the grant row of the grade's budget table, timed on each routed
       layout of the grade; the bench's latency check at the pin
       (``+test=latency`` and every grant)
   * - G2
     - BlockAck word 1 at the PHY pins: the RTL reaches the bench's bound
       of 2 core and 5 phy_clk cycles (76.8 ns) exactly, and the trial's
       crossing and output path add 3.05 ns, 79.8 ns worst, since the
       ``phy_tx_data`` flops sit 2.2 mm from their pins. The same holds at
       120 MHz.
     - moderate
     - The plan states the bench's bound as a cycle count on runs without
       cell delays and gives the layout's figure. The specification's
       bound, the last word in the PHY FIFO by cycle 8, holds exactly. The
       closure job places the phy side of ``phy_if`` at the east edge.
     - ``+test=blockack`` with the RTL; the BlockAck row of the grade's
       budget table on each routed layout
   * - G3
     - The plan put the trial's deeper core_clk tree (2.854 ns latest,
       path depth 9 to 12 against 7 to 11) on the tree builder spending
       skew, but the builder spent none in any run, and phy_clk's tree,
       whose period did not change, deepened too.
     - serious
     - The tree stage was run on both placements at both periods: 0.13 to
       0.19 ns of the 0.22 ns come from the grade's placement, 0.02 to
       0.09 ns from the period. The plan now puts the fix on the unit
       gates' placement and on csr_clk's padding against core_clk's latest
       register.
     - ``make edca140-check-clock-tree``, latest register at or below
       2.7 ns (run grade140-trial-1 has the tree runs)
   * - G4
     - The plan's macro clock advance to the latest register less 0.55 ns
       is undone by the tree stage, which pads every SRAM clock pin back
       to 0.3 ns ahead of its clock's mean in steps of 0.1 ns: the read
       would keep +0.03 ns or less against the ECO stage's residual of
       0.05 ns. Delaying the capture flops gains little, since they
       already sit at the latest register.
     - moderate
     - For the grade the payload buffers' B_CLK pins get a floor at the
       latest register less 0.60 ns, a finer pad cell toward less 0.57 ns,
       and a stop at less 0.50 ns; the advance carries the gain alone,
       about +0.13 ns at a latest register of 2.65 ns.
     - the clock-tree check extended to fail a payload B_CLK pin outside
       0.50 to 0.60 ns ahead of the latest register; ``make
       edca140-path-classes``, payload buffer reads at +0.05 ns or more
   * - G5
     - The plan quoted 0.196 ns of scan-input hold and 128 delay cells at
       the delayed capture flops, but that path runs between two capture
       flops on the same branch. Only 15 chain entries come from other
       branches, the worst at +0.124 ns at fast.
     - minor
     - The capture flops are no longer delayed (G4), so no scan-input
       hold is spent there; 15 cells would be 0.02% of cell area.
     - hold at fast in both modes on the grade's routed layout
   * - G6
     - The trial record's power row was a placeholder, and the idle to
       sustained power ratio at 140 MHz had not been measured, so the
       plan's claim on idle power rested on no figure.
     - minor
     - The record gives 12.5 mW in the workload and 11.9% idle to
       sustained (limit 15%), measured on the trial at 7.142 ns.
     - ``make edca140-check-power-ratio``, run grade140-trial-1
   * - H1
     - The ECO stage pads u_pbuf1's read capture clock
       (``eco_capture_pad_022269``, 0.148 ns at slow), which G4 and G5 said
       the closure would not do. u_pbuf1's capture flops sat 0.134 ns ahead
       of the tree's latest register, so G4's premise did not hold there.
     - moderate
     - The pad stays: it takes u_pbuf1's read from -0.021 to +0.074 ns, and
       the scan-input hold it costs at those flops is +0.156 ns at fast. The
       plan now says that the ECO stage may delay a unit's capture flops up
       to a guard behind the tree's latest register.
     - hold at fast in both modes; path class "payload buffer read data
       onward" (+0.169 ns hold, signoff-140-1)
   * - H2
     - The payload clock edits may resize a unit's first tree buffer
       (``clkbuf_0__000573_``, 212 sinks) and a leaf that also clocks
       u_pbuf3's queue registers, and no hold repair runs after the pass
       behind routing.
     - moderate
     - The stage now stops if hold misses at any corner after the ECO
       (shown once on tests/cases/eco_hold, run eco-140-2). The cost only
       holds the tree's latest register still; a limit to unshared buffers
       would leave u_pbuf1's read without the resizes that close it, so it
       was not made. Hold is +0.083 ns at fast in the stage and +0.089 ns at
       sign-off.
     - ``FLW 71`` in the ECO stage; sign-off's hold items
   * - H3
     - ``make edca140-check-clock-tree`` read the hand-off's extraction.
       On sign-off's parasitics a capture flop of u_pbuf2 is the latest
       register (2.685 ns), the leads are 0.545, 0.510, 0.563 and
       0.589 ns, and the margins (5 to 15 ps) are as large as the gap
       between the two extractions. csr_clk's root is still padded until
       the means meet, not the latest registers as G3's fix said.
     - moderate
     - The tree check now reads the sign-off run's slow parasitics. The
       padding rule stays: one pad less lowers the reference by 56 ps and
       puts u_pbuf0's and u_pbuf1's leads under 0.50 ns, and their B_CLK
       cannot come earlier than the first tree buffer. The thin margins are
       listed in the README.
     - ``make edca140-check-clock-tree`` in release-1.4
   * - H4
     - The path classes left out the ports other than AXI4-Lite and the
       paths within core_clk. The worst hold of all endpoints (+0.049 ns,
       ``scan_in[10]`` to a scan input with ``scan_en`` at 0) and the
       receive-status input hold (+0.067 ns) fell in no class, and
       sign-off's hold figure leaves input ports out.
     - moderate
     - Classes for the PHY, DMA, receive-status and scan ports and for
       core_clk to core_clk were added. Every class has a positive worst
       slack at slow and fast.
     - ``make edca140-path-classes``
   * - H5
     - The pending row ``edca140:mutants`` counted 64 proof commands at the
       20 s limit (there are 51, with 13 spread commands at 29 s), and did
       not say that a longer limit may not close the miss.
     - moderate
     - The row now gives the counts, says that survivor 108 stopped at the
       prover's conflict limit, and that our own proofs of 1,800 CPU s left
       every survivor undecided, with five of eight needed for the bar.
     - ``signoff/pending``
   * - H6
     - Some classes are closer to their bound than the plan quotes (payload
       read +0.079 against about +0.13 ns, AXI4-Lite input +0.636 against
       +0.90 ns, payload buffer inputs +1.133 and +0.182 ns against over
       1.3 and 0.2 ns).
     - minor
     - The plan's grade section gives the closed layout's figures.
     - path classes of signoff-140-1
   * - H7
     - The ECO stage's csr_clk root trim counted the capture flops in
       core_clk's latest register, and its mean test let csr_clk end a whole
       pad earlier than core_clk on average.
     - minor
     - Both corrected. No pad comes off on this layout either way, and the
       ECO'd DEF is the same file as before the change.
     - ``eco:`` lines of the ECO stage
   * - H8
     - dma_clk's root net runs 1,327 um along the west edge for a Manhattan
       distance of 927 um (the red line by u_pbuf1 and u_pbuf2 in the clock
       picture).
     - minor
     - It can stand: dma_clk's insertion is 1.80 to 2.18 ns and its skew
       0.286 ns (0.374 ns with its SRAM pins), within the limits.
     - ``make edca140-check-clock-tree``
   * - H9
     - Sign-off ran with the pending list of before the run, so its verdict
       rested on a stale row and no run had read the current list.
     - minor
     - The release run reads the current list.
     - release-1.4
