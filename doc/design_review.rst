Columnar-AGC design review
==========================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Findings R1 to R17 came from the first plan. S1 to S5 came from a
second review of the changes that followed, and their fixes changed the
architecture as stated below. Every fix is now part of ``doc/interface.rst``
or ``doc/plan.rst``.

The tests and runs in the last column are being written. Bench runs are named
by their ``+test=`` plusarg and scripts by their path, and both names are to be
confirmed. Every entry stays *planned* until a run of it exists, and the
column must be confirmed before release.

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
     - ``+test=power_gap``, two bursts with a 10 dB step in the gap, with an
       even and an odd number of updates (planned)
   * - R2
     - The gate enable was qualified by ``carrier_en``, so clearing it
       mid-burst froze the lane with a metric request pending. The arbiter
       granted it again and again and the ninth gate never closed.
     - serious
     - ``lane_active`` holds the gate open unqualified. A disabled carrier
       abandons its burst cleanly and then drops ``lane_active``.
     - ``+test=carrier_disable``, EN cleared and ``axi_rst_n`` pulsed in
       every phase of a burst (planned)
   * - R3
     - The tables were clocked only through the ninth gate, so a table access
       with every lane idle was lost or hung the bus. A 32-bit write to a
       256-bit word without a write mask could tear a coefficient beat.
     - serious
     - Table-access term in the ninth gate's enable, whole word staged in
       ``TBL_DATA`` and written in one SRAM write, coefficient reads first
       with a bounded AXI wait.
     - ``+test=table_idle`` and ``+test=table_rewrite``, every beat wholly
       old or wholly new (planned)
   * - R4
     - The first symbol of a burst was time-correlated against the last
       symbol of the previous burst, 19.86 ms older, which pulls the
       frequency word and the Doppler bin on every burst.
     - serious
     - The first symbol is a reference symbol. Later correlations are tagged
       and scaled by their spacing and never summed across spacings.
     - ``+test=freq_offset``, 120 Hz offset over four or more bursts
       (planned)
   * - R5
     - Configuration was sampled at every symbol start, so a write between
       symbols gave a DFE word that matched neither setting, and a smaller
       symbol count could leave the gate open.
     - serious
     - Burst configuration is latched at the burst's first strobe, and the
       register groups change together at ``COMMIT<k>``.
     - ``+test=commit_in_burst``, each field written at each symbol boundary
       (planned)
   * - R6
     - axi_clk was divided inside with no phase at the boundary, so a master
       on core_clk could not tell the slave's edges, and the divider stayed
       unknown in four-state simulation.
     - serious
     - ``axi_phase`` leaves at the south-west corner. The divider's reset is
       now as in S1.
     - ``+test=axi_phase``, a master aligned by ``axi_phase`` from both
       phases, and ``scripts/sim_four_state.sh`` (planned)
   * - R7
     - ``re_ready`` is registered again in the output bank, so the port stayed
       high for one or two cycles of the lane's reset and those REs were lost.
     - serious
     - The output bank's ``re_ready`` is cleared from an earlier stage of the
       reset pipeline.
     - ``+test=reset_streaming``, core reset at eight phases of a burst, no
       handshake during the lane's reset (planned)
   * - R8
     - A core reset alone let table and core-side status accesses reach logic
       in reset, so a read hung and a write was dropped.
     - serious
     - Such accesses are answered with SLVERR and have no effect while the
       core side is in reset, as in S2.
     - ``+test=core_reset_axi`` (planned)
   * - R9
     - A two-entry skid buffer behind a one-cycle read lost a beat when
       ``coef_ready`` fell after a read, and a long ``coef_ready`` stall held
       every DFE word.
     - serious
     - Reads are issued only against free output entries, counting the read
       in flight. The engine is decoupled from the stream as in S4.
     - ``+test=coef_backpressure``, ``coef_ready`` dropped 0 to 3 cycles after
       each read (planned)
   * - R10
     - SRAM clocks taken straight from their gates arrived about 140 ps
       before the flops, outside the 100 ps window.
     - serious
     - SRAM clock pins are balanced sinks planned 40 to 50 ps early, with
       about 2,500 hold cells budgeted in the top.
     - ``scripts/flat_timing.tcl`` at both corners with every core_clk sink,
       and ``signoff timing: slack hold/func/fast`` (planned)
   * - R11
     - Strobe to gate enable in one cycle had about -38 ps with RVT cells.
     - serious
     - SLVT input buffer, AND-OR and ICG, the gate within a few micrometres
       of ``re_sos<k>``, lane tree at 150 ps, and a named check of at least
       30 ps. Recomputed in the plan at about 33 ps.
     - ``signoff timing: slack setup/func/slow`` and the group
       ``strobe_to_gate`` in ``scripts/flat_timing.tcl`` (planned)
   * - R12
     - Every smp_clk register sat in a lane, so the top's mean arrival was
       0 and the 0 ps minimum sample delay gave hold misses of about 600 ps.
     - serious
     - Samples are registered in the top on smp_clk at the end of its delay
       line.
     - ``signoff timing: slack hold/func/fast`` on ``smp_data``, and the
       smp_clk mean arrival near 595 ps (planned)
   * - R13
     - Trunk and a lane tree of 200 to 235 ps put the far lane 15 to 50 ps
       over 595 ps (estimate).
     - serious (estimate)
     - Lane tree budgeted at 150 ps and measured first, trunk at its
       Manhattan length, near lanes padded.
     - ``signoff timing: clocks`` at ``agc_lane`` after its first tree, then
       ``scripts/check_clock_plan.tcl`` on routed arrivals (planned)
   * - R14
     - Lane skew of 80 ps and top skew of 100 ps allowed port registers
       outside sign-off's 40.7 ps about the mean.
     - serious
     - Port registers planned within 30 ps of the mean and listed in
       ``flow/clock_plan.csv``.
     - ``signoff timing: clocks`` at both levels, and
       ``scripts/check_clock_plan.tcl`` after the tree (planned)
   * - R15
     - OpenSTA passes no edge through an ICG whose test enable is held, so
       the flow's shift analysis left the gated flops untimed.
     - minor
     - The shift constraints hold ``scan_en`` at the flops and lanes only.
     - The flow's shift hold report against
       ``signoff timing: slack hold/shift/fast`` (planned)
   * - R16
     - The top's supply grid reached M8 and M9, which belong to the chip.
     - minor
     - The top grid ends at M7, fed where the chip's M8 straps cross it.
     - ``signoff routing`` and ``signoff ir`` with those feed points
       (planned)
   * - R17
     - ``coef_ready``, an input, stood on the east edge.
     - minor
     - It stands at the east end of the north edge.
     - ``scripts/check_floorplan.tcl``, pin sides (planned)
   * - S1
     - The divider was cleared asynchronously by the core reset. A reset
       asserted while axi_clk was high cut that high phase short at every
       axi_clk flop, and axi_clk then stopped for the whole reset.
     - serious
     - The divider toggles freely, also during a core reset, and is cleared
       synchronously for exactly one core_clk cycle at the release of the
       synchronized core reset. It has no asynchronous clear and is not
       scanned. Only a low phase can stretch, to two core_clk cycles.
     - ``+test=axi_divider``, core reset started and ended in each phase of
       axi_clk, and ``scripts/sim_four_state.sh`` (planned)
   * - S2
     - With axi_clk stopped by a core reset, the AXI outputs froze. A ready
       that was high stayed high, so a master completed a handshake that the
       slave never took.
     - serious
     - axi_clk runs through a core reset, so the register file keeps
       working. Table accesses and core-side status reads are answered with
       SLVERR and have no effect while the core side is in reset.
     - ``+test=core_reset_axi``, AXI traffic in every cycle of a core reset
       alone and in the first cycle after it (planned)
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
     - ``+test=reset_min``, each reset at its minimum length, alone and
       together, from a random state and in each cycle of a transfer between
       clocks, and ``signoff logic: crossings`` (planned)
   * - S4
     - With ``coef_ready`` held low across a second burst of every carrier,
       16 indexes met an eight-entry queue, so the metric engine stopped and
       DFE words waited for the coefficient stream.
     - serious
     - One pending slot per carrier, overwritten by a newer index whose reads
       have not started, served round-robin as two beats (table 0, then
       table 1). The engine never waits for ``coef_ready``.
     - ``+test=coef_stall``, ``coef_ready`` low for 3,000 cycles over two
       bursts of every carrier, DFE words within 2,500 cycles and every beat
       once (planned)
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
     - ``+test=burst_window``, enable and reset release inside an open
       window, and the window closed in each symbol (planned)

Checked without a finding
-------------------------

The reviews also worked through the store port at half occupancy, the metric
engine's queue with all carriers ending together, the DFE route from lane 0
without a relay stage, the pin counts on each edge, the ungated share of
core_clk flops, the idle-power estimate and the IR split. Each closed by
arithmetic on planned figures, so each stays an estimate until a run
measures it.
