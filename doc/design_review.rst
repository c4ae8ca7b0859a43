Columnar-AGC design review
==========================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Findings R1 to R17 came from the first plan. S1 to S5 came from a
second review of the changes that followed, and their fixes changed the
architecture as stated below. I1 to I3 were met during implementation.
CP1 to CP9 came from a review of the rewritten clock plan (gates in the
channel under the lanes, a spaced trunk), given only the requirements and
the plan.
Every fix is now part of the interface specification (``doc/interface.rst``)
or the plan (``doc/plan.rst``).

Bench runs are named by their ``+test=`` plusarg of ``tb/columnar_agc_tb.sv``
and checks by their script or by the sign-off check. All ten bench runs pass
on the current RTL. A check that needs a layout that does not yet exist is
marked *not yet run*, and a lane figure names the lane run that made it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by (status)
   * - R1
     - The power word's toggle synchronizer sat on the lane's gated clock. An
       even number of meter updates in a gap between bursts shows no toggle,
       so the lane uses a word about 19 ms old, and an odd number can tear
       the word.
     - serious
     - Synchronizer, edge detector and held copy stand in the top on ungated
       core_clk beside the lane's gate.
     - ``+test=power``, a 10 dB step in gaps with an even and an odd number
       of meter updates (passes)
   * - R2
     - The gate enable was qualified by ``carrier_en``, so clearing it
       mid-burst froze the lane with a metric request pending. The arbiter
       granted it again and again and the ninth gate never closed.
     - serious
     - ``lane_active`` holds the gate open unqualified. A disabled carrier
       abandons its burst cleanly and then drops ``lane_active``.
     - ``+test=abandon``, ``EN`` and the window cleared in each phase of a
       burst and ``axi_rst_n`` in the middle of every burst (passes)
   * - R3
     - The tables were clocked only through the ninth gate, so a table access
       with every lane idle was lost or hung the bus. A 32-bit write to a
       256-bit word without a write mask could tear a coefficient beat.
     - serious
     - Table-access term in the ninth gate's enable, whole word staged in
       ``TBL_DATA`` and written in one SRAM write, coefficient reads first
       with a bounded AXI wait.
     - ``+test=tables``, every word of both tables written and read back
       with every lane idle, and the streamed words rewritten while eight
       carriers burst (passes)
   * - R4
     - The first symbol of a burst was time-correlated against the last
       symbol of the previous burst, 19.86 ms older, which pulls the
       frequency word and the Doppler bin on every burst.
     - serious
     - The first symbol is a reference symbol. Later correlations are tagged
       and scaled by their spacing and never summed across spacings.
     - ``+test=frequency``, a constant 120 Hz offset over several bursts
       (passes)
   * - R5
     - Configuration was sampled at every symbol start, so a write between
       symbols gave a DFE word that matched neither setting, and a smaller
       symbol count could leave the gate open.
     - serious
     - Burst configuration is latched at the burst's first strobe, and the
       register groups change together at ``COMMIT<k>``.
     - ``+test=config``, burst-level registers written at each symbol
       boundary and shadow writes before and after ``COMMIT<k>`` (passes)
   * - R6
     - axi_clk was divided inside with no phase at the boundary, so a master
       on core_clk could not tell the slave's edges, and the divider stayed
       unknown in four-state simulation.
     - serious
     - ``axi_phase`` leaves at the south-west corner. The divider's reset is
       now as in S1.
     - ``+test=axi``, the master starting in both axi_clk phases and core
       resets at every phase (passes). ``scripts/check_four_state.tcl`` for
       the four-state part (its last run failed and it is not yet rerun on
       the current RTL)
   * - R7
     - ``re_ready`` is registered again in the output bank, so the port stayed
       high for one or two cycles of the lane's reset and those REs were lost.
     - serious
     - The output bank's ``re_ready`` is cleared from an earlier stage of the
       reset pipeline.
     - ``+test=ready``, core resets across eight phases of a streaming
       burst, no handshake during the lane's reset (passes)
   * - R8
     - A core reset alone let table and core-side status accesses reach logic
       in reset, so a read hung and a write was dropped.
     - serious
     - Such accesses are answered with SLVERR and have no effect while the
       core side is in reset, as in S2.
     - ``+test=tables``, table accesses through a core reset, and
       ``+test=resets`` (passes)
   * - R9
     - A two-entry skid buffer behind a one-cycle read lost a beat when
       ``coef_ready`` fell after a read, and a long ``coef_ready`` stall held
       every DFE word.
     - serious
     - Reads are issued only against free output entries, counting the read
       in flight. The engine is decoupled from the stream as in S4.
     - ``+test=coef``, ``coef_ready`` dropped 0 to 3 cycles after each beat
       (passes)
   * - R10
     - SRAM clocks taken straight from their gates arrived about 140 ps
       before the flops, outside the 100 ps window.
     - serious
     - SRAM clock pins are balanced sinks planned 40 to 50 ps early, with
       about 2,500 hold cells budgeted in the top.
     - flat timing across the levels at both corners, and
       ``scripts/check_insertion.tcl`` (not yet run on the top)
   * - R11
     - Strobe to gate enable in one cycle had about -38 ps with RVT cells.
     - serious
     - SLVT input buffer, AND-OR and ICG, the gate within a few micrometres
       of ``re_sos<k>``, lane tree at 150 ps, and a named check of at least
       30 ps. Recomputed in the plan at about 48 ps (estimate), with the
       gates planned at 410 ps.
     - the strobe check of ``flow/top/report.tcl`` on every top run, and
       sign-off timing with the group ``strobe_to_gate`` (sign-off not yet
       run on the top)
   * - R12
     - Every smp_clk register sat in a lane, so the top's mean arrival was
       0 and the 0 ps minimum sample delay gave hold misses of about 600 ps.
     - serious
     - Samples are registered in the top on smp_clk at the end of its delay
       line.
     - sign-off timing, hold items on ``smp_data`` (not yet run on the
       top)
   * - R13
     - Trunk and a lane tree of 200 to 235 ps put the far lane 15 to 50 ps
       over 595 ps (estimate).
     - serious (estimate)
     - Lane tree budgeted at 150 ps and measured first, trunk at its
       Manhattan length, near lanes padded.
     - flat timing across the levels and ``scripts/check_insertion.tcl``
       (not yet run on the top). The lane tree is 121 to 135 ps at the slow
       corner in lane run 9
   * - R14
     - Lane skew of 80 ps and top skew of 100 ps allowed port registers
       outside sign-off's 40.7 ps about the mean.
     - serious
     - Port registers planned within 30 ps of the mean and listed in
       ``flow/clock_plan.csv``.
     - sign-off clocks, port skew. The lane passes with 8.5 ps against
       40.7 ps in lane run 9 (not yet run on the top).
   * - R15
     - OpenSTA passes no edge through an ICG whose test enable is held, so
       the flow's shift analysis left the gated flops untimed.
     - minor
     - The shift constraints hold ``scan_en`` at the flops and lanes only.
     - the flow's shift-mode constraints, which hold ``scan_en`` at the
       flops and lanes, and sign-off shift hold. The lane passes in lane
       run 9 (not yet run on the top).
   * - R16
     - The top's supply grid reached M8 and M9, which belong to the chip.
     - minor
     - The top grid ends at M7, fed where the chip's M8 straps cross it.
     - sign-off routing, layers (not yet run on the top)
   * - R17
     - ``coef_ready``, an input, stood on the east edge.
     - minor
     - It stands at the east end of the north edge.
     - ``scripts/check_floorplan.tcl``, pin sides (not yet run on the
       top)
   * - S1
     - The divider was cleared asynchronously by the core reset. A reset
       asserted while axi_clk was high cut that high phase short at every
       axi_clk flop, and axi_clk then stopped for the whole reset.
     - serious
     - The divider toggles freely, also during a core reset, and is set
       synchronously at edge 4 of the release of the synchronized core
       reset. It has no asynchronous clear and is not scanned. Only a high
       phase can stretch, to two core_clk cycles, and ``axi_phase``
       announces every rising edge of axi_clk, also at the release.
     - ``+test=resets`` and ``+test=axi``, core resets started and ended in
       each axi_clk phase, with a master that takes its edges from
       ``axi_phase`` and at least 10 handshakes at release edge 4 (passes)
   * - S2
     - With axi_clk stopped by a core reset, the AXI outputs froze. A ready
       that was high stayed high, so a master completed a handshake that the
       slave never took.
     - serious
     - axi_clk runs through a core reset, so the register file keeps
       working. Table accesses and core-side status reads are answered with
       SLVERR and have no effect while the core side is in reset.
     - ``+test=axi`` and ``+test=tables``, AXI traffic and table accesses
       through a core reset and in the first cycle after it (passes)
   * - S3
     - The synchronized reset asserted asynchronously into synchronous-reset
       flops and gate enables. Flops could leave their state in different
       cycles, and an enable changing while an ICG's latch was open could
       clip a lane clock pulse.
     - serious
     - Each reset passes an asynchronously cleared first stage, which
       catches short pulses, and two plain flops of its clock. Logic and
       gate enables use only that output. Minimum lengths are 4 core_clk
       cycles and 4 axi_clk cycles.
     - ``+test=tables``, ``axi_rst_n`` in each cycle around a table commit,
       with ``+test=resets`` for each reset at its minimum length, alone and
       together (passes)
   * - S4
     - With ``coef_ready`` held low across a second burst of every carrier,
       16 indexes met an eight-entry queue, so the metric engine stopped and
       DFE words waited for the coefficient stream.
     - serious
     - One pending slot per carrier, overwritten by a newer index whose reads
       have not started, served round-robin as two beats (table 0, then
       table 1). The engine never waits for ``coef_ready``.
     - ``+test=coef``, ``coef_ready`` held low across two bursts of every
       carrier, DFE words in time and every beat once (passes)
   * - S5
     - A burst was any strobe inside an open window. A carrier enabled or
       released from reset mid-window took a later symbol as the start of a
       burst, descrambled it with the first symbol's sequence and sent a
       false DFE word. A window closing early left the lane waiting for
       symbols.
     - serious
     - A per-carrier armed flag is set when the window opens with the
       carrier enabled and the core out of reset. Only an armed strobe
       starts a burst, and a closing window abandons an incomplete one.
     - ``+test=abandon``, a core reset between symbols 2 and 3, and a
       carrier enabled inside an open window (passes)
   * - I1
     - The normalizer clipped to -128 to 127, so a descrambled component
       could reach +128 and overflow its 8 bits.
     - serious
     - The normalizer clips to -127 to 127, so every descrambled component
       fits 8 bits.
     - ``+test=workload``, whose hot carrier saturates and moves its
       saturation count, checked against the model (passes)
   * - I2
     - With three lags, the middle correlator lag fed no output, so its
       cells served no function.
     - serious
     - The delay-spread metric adds the decay of every lag against lag 0.
     - ``+test=workload``, with thresholds spread so that every bin field
       varies, compares the coefficient beats with the reference model,
       which sums every lag's decay (passes)
   * - I3
     - The DFE word from lane 0 crosses about 700 um to the output bank at
       the east edge. The review's arithmetic gave it about 300 ps, but
       routed it took 711 ps on eleven repeaters (top run 17 after the ECO,
       setup slack -99.8 ps), and lane 1's missed by 108.5 ps on top run
       18's global routes after setup repair.
     - serious
     - A relay register on the way for each word and valid bit, placed
       halfway from the lane's pin to the east edge. The words reach the
       port one cycle later.
     - ``+test=workload`` and the other bench runs on RTL, coverage and
       mutants (pass, one mutant drawn in the relay caught); the four-state
       check (passes); routed timing, gate-level simulation and equivalence
       not yet run
   * - CP1
     - The core reset synchronizer and the divider's release detector are
       clocked with the gates at 420 ps (435 ps in the plan as built).
       Counted with the other core_clk registers they break the 100 ps skew
       (111 ps against a lane flop at 556 ps), and a port-register row
       placed the synchronizer's first stage at 595 ps as well.
     - serious
     - They are planned offset registers, like the divider, with a row of
       their own at the gates' arrival. Mean and skew count only the registers that
       capture data on each clock, and the port-register row for
       ``core_rst_n`` is gone, since that port only clears the first stage
       and has no budget.
     - ``make check-insertion`` and ``flow/top/check_clock_plan.tcl``
       (reset_sync row): top run 15 routed, the synchronizer at 418.4 ps
       (passes), the check lists it apart
   * - CP2
     - The strobe budget left out the 5% derate on the data path and took
       135 um where the path runs about 140 um. A gate at the early edge of
       its window (395 ps) leaves less than 30 ps.
     - moderate
     - The budget has both terms. With the lane pins moved to 475 ps for
       lane run 16's 121 ps tree, the gates stand at 435 ps, which leaves
       about 68 ps at the plan and 44 ps at the window's early edge.
     - ``flow/top/report.tcl`` strobe slack and sign-off's
       ``strobe_to_gate`` group, routed (not yet run on this plan)
   * - CP3
     - With the ninth gate at 420 ps, table 1's clock pin, 276 um east of
       it, arrives at 564 to 569 ps, past its window. Padding cannot make
       a branch faster.
     - moderate
     - The ninth gate is planned at 355 ps, the arrival that brings the
       engine's registers to 595 ps (a 243 ps tree measured in a trial of
       the tree stage), and the tree stage pads it to that mean.
     - ``flow/top/check_clock_plan.tcl`` gate 8 and table rows: top run 15
       routed, gate 8 at 341.1 ps before the ECO stage and 325.2 ps after
       its pad swap (miss), tables at 528.6 ps (miss) and 542.8 ps
   * - CP4
     - A 10 ps SRAM window is narrower than one pad step (about 15 ps) and
       than the 12 ps spread of the gate-to-lane-pin stretch, and the
       launching flops can move by their own window, so the offset of 45 ps
       ranges from 1 to 75 ps.
     - moderate
     - The SRAM window is 530 to 570 ps, and hold repair at the SRAM inputs
       is sized for the smallest offset.
     - ``flow/top/check_clock_plan.tcl`` store and table rows: top run 15
       routed, stores at 537.8 to 546.4 ps (pass); sign-off's hold at FF
       not yet run on this plan
   * - CP5
     - The ``axi_phase`` row allowed 565 to 625 ps around a plan of 570 ps.
       At 625 ps, about 48 ps is left for the flop, the port buffer and the
       wire after OCV.
     - moderate
     - The row is 560 to 580 ps, and the budget states the OCV.
     - ``flow/top/check_clock_plan.tcl`` axi_phase row: top run 15 routed,
       604.2 ps (miss), since the tree stage has no branch for the flop
   * - CP6
     - Port registers are windowed about 595 ps, but sign-off measures them
       against the actual mean, which had no window: an engine at 570 ps and
       an output bank at 625 ps put the bank 46 ps from the mean.
     - moderate
     - The mean of the top's core_clk registers is held within 10 ps of
       595 ps.
     - ``make check-insertion``: top run 15 routed, 610.2 ps (miss)
   * - CP7
     - The trunk distances came from an outline that the plan did not state.
     - minor
     - The plan names the outline (727.92 x 291.06 um on the 76.68 x
       121.50 um lane), and the top's floorplan stage reports it.
     - top floorplan stage log (top run 15: 727.92 x 291.06 um)
   * - CP8
     - The hold need from core_clk to axi_clk (127 ps) left out OCV on the
       clock paths below the root mux.
     - minor
     - The plan gives about 188 ps at the slow corner.
     - sign-off's hold check (not yet run on this plan)
   * - CP9
     - The lane tree was used as 135 ps to the mean while the results table
       gave 121 to 135 ps, the store's share summed to 230 ps where its
       terms give 205, and ``lane_active`` was said to reach a gate at the
       lane's south-west corner.
     - minor
     - The figures name their source, the sum is 205 ps, and the gate
       stands below the lane's south edge, about 40 um east of the pin.
     - document fix

Checked without a finding
-------------------------

The reviews also worked through the store port at half occupancy, the metric
engine's queue with all carriers ending together, the pin counts on each edge, the ungated share of
core_clk flops, the idle-power estimate and the IR split. Each closed by
arithmetic on planned figures. Of these, the IR drop has since been
measured (0.28% against 1% in lane run 9, 1.997% against 2% in top run 10),
as has the idle power (12.12% against 15%, top run 9), and the rest stay
estimates until a run measures them. The clock-plan review found sound the
trunk model (it reproduces top run 13's 548 to 556 ps gates), the shift-mode
offsets (the trunk and gates lie below the root mux, which scan_clk enters),
and the IR drop of the clusters at the trunk's root and first branch point
(about 0.5 mV against the top's 14 mV, estimate).
