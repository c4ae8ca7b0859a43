Columnar-AGC integration notes
==============================

Columnar-AGC is delivered as one hard macro, ``columnar_agc``, of
762.48 x 305.10 um in ASAP7. That is the top's floorplan on the outline of
lane run 9, and it follows the lane's outline if the lane changes.
It contains eight hardened lanes and ten SRAMs, routes up to M7 and leaves M8
and M9 to the chip. The ports and registers are specified in
``doc/interface.rst``, and the floorplan, clocks and budgets are derived in
``doc/plan.rst``. These notes cover what you need to place,
supply, clock, reset and test the block in the chip.

Views
-----

The Makefile builds every view from the routed databases of the lane and the
top. Until the design is signed off, the README says so, and the views come
from the best routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Scope
     - Notes
   * - GDS
     - the top, with the lanes and SRAMs merged
     - layers up to M7
   * - LEF
     - the top
     - pins as listed below, obstructions on M1 to M7
   * - Liberty
     - slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C), fast (FF,
       0.77 V, 0 C)
     - one corner per session, from constraints without a driving cell
   * - netlist
     - the top and the lane
     - final Verilog after routing
   * - SPEF
     - one extraction, for slow, typical and fast
     - the top, and the lane for each of its eight instances
   * - SDC
     - func and shift
     - ``constraints/columnar_agc.func.sdc`` and
       ``constraints/columnar_agc.shift.sdc``

The SRAMs have typical views only and carry a 10% derate at every corner, so
any timing figure that passes through an SRAM is an estimate. The block is
signed off with a BUFx4 (RVT) driving every input and a 5 fF load on every
output, 10 fF on the DFE words. The Liberty views leave the driving cell out,
so their arcs do not include it.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views of the lane and of the top from their final
databases and then reads every one back. ``make signoff`` runs it after it
has built both levels. The lane's views are written to
``build/lane/handoff/`` and the top's to ``build/top/handoff/`` (or the
``handoff/`` folder of ``TOP_BUILD``). These folders are build products and
are never committed. The files are named after the level's design,
``agc_lane`` or ``columnar_agc``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``<design>.gds``
     - layout with fill, in the top with the lanes merged and the SRAMs as
       empty cells
     - a link to the flow's ``final.gds``
   * - ``<design>.lef``
     - abstract with the supply straps as pins and every routing layer of
       the level obstructed over the block (M1 to M5 in the lane, M1 to M7
       in the top)
     - ``flow/common/abstract.tcl``, for the lane a copy of
       ``views/agc_lane.lef``
   * - ``<design>_slow.lib``, ``<design>_typical.lib``,
       ``<design>_fast.lib``
     - timing models with the routed parasitics, one openroad session per
       corner
     - ``flow/top/timing_model.tcl``, for the lane copies of the models in
       ``views/`` from ``flow/common/timing_model.tcl``
   * - ``<design>.synth.v``
     - synthesized netlist
     - a copy of ``synth.v``
   * - ``<design>.v``
     - final netlist with the scan chains, filler and tap cells, without
       supply pins
     - a copy of ``final.v``
   * - ``<design>.lvs.v``
     - final netlist with the ``VDD`` and ``VSS`` ports and the supply pins
       of every cell, for LVS
     - ``flow/common/handoff_netlist.tcl`` (``write_verilog
       -include_pwr_gnd``)
   * - ``<design>.spef``
     - parasitics of the routed level
     - a link to the flow's ``final.spef``
   * - ``<design>.func.sdc``, ``<design>.shift.sdc``
     - constraints of each mode, which read without the sign-off
       installation
     - ``flow/common/handoff_sdc.tcl``
   * - ``constraints/<design>.func.sdc``, ``constraints/<design>.shift.sdc``
     - the constraints as the flow reads them
     - copies of ``constraints/``

The kit has one set of RC extraction rules, so the one SPEF serves the slow,
typical and fast corners.

Every port budget in ``constraints/`` counts from the register clock pin
nearest the clock's mean arrival. The helper that picks it comes from the
sign-off installation (``/opt/signoff/sdc.tcl``) and measures the arrivals
when the SDC is read, so the source constraints read only where that
installation exists. The hand-off SDC replaces the helper with a table of the
pins that it picked on the final database with its SPEF at the slow and fast
corners, and sets ``clock_tree_built``, so the clocks are propagated.
``write_sdc`` is not used for this, because it drops the reference pin of
every port delay. In top run 13 the func SDC counts core_clk from a register
at 788.6 ps (slow) and 569.1 ps (fast) mean arrival, and axi_clk from one at
740.6 ps and 573.8 ps. Timed on the final database with its SPEF, the
hand-off func SDC and the source one gave the same figures: slow setup WNS
-188.53 ps and TNS -44,435.9 ps, fast hold WNS -72.69 ps in top run 13, and
slow setup WNS +5.11 ps and fast hold WNS +7.12 ps in lane run 16.

The top's timing model of each corner reads the lane's model of the same
corner and the SRAMs' typical model with the SDC's 10% derate. Each top model
begins with a comment that its SRAM-based figures are estimates.

Readback
^^^^^^^^

``scripts/check_views.tcl`` reads the views in openroad, and
``scripts/check_gds.py`` reads the layout in KLayout. The kit's cells and the
macros' views (the SRAMs' kit views and the lane's LEF and Liberty, for the
top) are read first, and the final netlist is linked with them. The SPEF and
each mode's SDC are then read on that netlist, followed by the level's own
LEF, its Liberty at every corner and its GDS. The synthesized netlist and the
LVS netlist are linked in sessions of their own, and the LVS netlist must tie
``VDD`` and ``VSS`` to every instance. A file that is missing, empty or does
not parse stops the check with a ``check_views: FAIL`` line that names it.
A view can be replaced for a trial by an environment variable (``VIEW_LEF``,
``VIEW_LIBERTY``, ``VIEW_NETLIST``, ``VIEW_SPEF``, ``VIEW_SDC``,
``VIEW_GDS``).

The readback of lane run 16 and of top run 13 gave the figures below. Top
run 13 was built on the views of lane run 9, so its check linked lane run 9's
LEF and Liberty (``TOP_LANE_LEF``, ``TOP_LANE_LIB_SLOW``,
``TOP_LANE_LIB_FAST``).

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Lane run 16
     - Top run 13
   * - LEF
     - ``read_lef``
     - 76.680 x 121.500 um, 809 pins, M1 to M5 obstructed
     - 762.480 x 305.100 um, 1,517 pins, M1 to M7 obstructed
   * - Liberty, each corner
     - ``read_liberty``
     - 1 cell, 809 pins with the supplies, 20 buses
     - 1 cell, 1,517 pins with the supplies, 35 buses
   * - final netlist
     - ``read_verilog``, ``link_design``
     - 172,911 instances (133,965 filler, 1,328 tap), 807 ports
     - 3,845,805 instances (3,750,836 filler, 23,581 tap, 18 macros), 1,515
       ports
   * - SPEF
     - ``read_spef``
     - 49 drivers unannotated, all without a load
     - 40 drivers unannotated
   * - SDC
     - ``read_sdc -mode``
     - func 2 clocks, shift 1 clock
     - func 10 clocks, shift 1 clock
   * - synthesized netlist
     - ``read_verilog``, ``link_design``
     - 36,810 instances
     - 47,067 instances (18 macros)
   * - LVS netlist
     - ``read_verilog``, ``link_design``
     - ``VDD`` and ``VSS`` on all 172,911 instances, 809 ports
     - ``VDD`` and ``VSS`` on all 3,845,805 instances, 1,517 ports
   * - GDS
     - KLayout
     - top cell ``agc_lane``, 177 cells, 557,916 placements
     - top cell ``columnar_agc``, 231 cells, 4,860,899 placements

Pins
----

Pins are 0.024 um wide and 0.192 um deep, at least 0.384 um apart. Each
carrier's inputs stand over the lane pins that they feed, so their spacing
varies. The LEF gives each position. The west edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
   * - north
     - M5
     - from the north-west corner east: ``scan_en``, ``scan_mode``,
       ``scan_in[0]`` to ``scan_in[17]``, then carrier 0 to 7, each over its
       own lane: ``smp_data<k>``, ``smp_clk<k>``, ``re_sos<k>``,
       ``re_valid<k>``, ``re_data<k>``. Then ``coef_ready`` at the east end.
   * - east
     - M4
     - from the north-east corner down: ``re_ready0`` to ``re_ready7``,
       ``dfe_valid<k>`` and ``dfe_word<k>`` for carrier 0 to 7,
       ``coef_valid``, ``coef_set``, ``coef_carrier``, ``coef_data``. From
       the south-east corner up: ``scan_out[0]`` to ``scan_out[17]``.
   * - south
     - M5
     - from the south-west corner east: ``core_clk``, ``scan_clk``,
       ``core_rst_n``, ``axi_rst_n``, ``axi_phase``, then the AXI write
       address, write data, write response, read address and read data
       channels

Supplies
--------

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M7
straps, 0.544 um wide, one pair every 10.8 um across the whole die. Your M8
straps must cross the block east to west every 20 um, alternating ``VDD`` and
``VSS``, so that each net meets every M7 strap of its own net every 40 um,
with a via stack at each such crossing. Those crossings are the feed points
on M7 with which the block's static IR drop is checked. The drop must stay
within 1% in the lanes and 2% in the top. Lane run 9 measures 0.24% on VDD
and 0.28% on VSS, and routed top run 10 measures 1.71% and 1.997%. The
drop in your grid down to the M8 straps comes on top and is the chip's own
budget.

Clocks
------

Every budget at the block's ports counts from the mean clock arrival at the
block's registers. Balance your registers on each interface to the same
insertion delays, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Insertion at the block's sinks
   * - ``core_clk``, 1228.8 MHz
     - ``core_clk``, south-west corner
     - 595 ps
   * - ``smp_clk0`` to ``smp_clk7``, up to 122.88 MHz, asynchronous
     - north edge, beside each carrier's samples
     - 595 ps
   * - ``axi_clk``, core_clk divided by two inside the block
     - none, the phase leaves on ``axi_phase``
     - 714 ps
   * - ``scan_clk``, 100 MHz, shift only
     - south-west corner
     - not balanced

Using axi_phase
~~~~~~~~~~~~~~~

The AXI4-Lite slave runs on axi_clk, which the block divides from core_clk.
``axi_phase`` is the divider's state on core_clk, and axi_clk rises at the
core_clk edge that ends a cycle in which ``axi_phase`` is 0. A master on
core_clk therefore updates its AXI outputs and samples the block's AXI
outputs only at those edges. In practice its AXI registers take the enable
``axi_phase == 0`` in the cycle before the edge, so each AXI signal is held
for a whole axi_clk period, which is what the 650 ps budgets assume.

The AXI budgets count from the block's axi_clk registers at 714 ps, 119 ps
after its core_clk registers. Clock the master's AXI registers at 714 ps as
well, and the budgets apply as given. If they stay at 595 ps, their outputs
need at least 119 ps of minimum delay to the block's pins for hold, and the
path from the block's AXI outputs to them has 119 ps less than 650 ps.

``axi_phase`` itself is an output on core_clk with a budget of 650 ps, the
same as the AXI outputs, because your AXI registers need it only as an
enable one cycle ahead of the axi_clk edge. It announces every rising edge
of axi_clk, also across the release of a core reset, so the enable needs no
special case there. ``doc/interface.rst`` (Clocks) gives the phase after a
release. Before the first core reset its phase is arbitrary, and in a
four-state simulation it is unknown.

Resets at power-up
------------------

Follow this order:

1. Start core_clk, and the sample clocks of the carriers that are in use,
   with ``core_rst_n`` and ``axi_rst_n`` both low.
2. Hold ``core_rst_n`` low for at least 4 core_clk cycles, then release it.
   The release sets the divider's phase.
3. Keep ``axi_rst_n`` low for at least 11 core_clk cycles after that
   release, then release it. The divider has no reset of its own, and its
   phase is set at edge 4 of the core reset's release. The AXI reset then
   still covers the axi_clk rising edges 6, 8 and 10 of a known phase, which
   a four-state simulation of the chip needs, and in silicon the order does
   no harm.
4. Start AXI traffic once the AXI ready outputs can rise, from the fourth
   axi_clk edge after the AXI reset's release.
5. Write every filter-table word that the coefficient stream will use before
   you enable a carrier. No reset clears the SRAMs. The TRS stores need no
   initial contents, because the first symbol of every burst is a reference
   symbol.

A carrier whose smp_clk is stopped keeps its power meter in reset until the
clock runs, and its power word reads 0 until the first 2,048 samples have
been measured. The effect of each reset alone, and the latencies of every
port, are given in ``doc/interface.rst`` under Resets.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Other pins
   * - func
     - 0
     - 0
     - ``scan_clk`` low
   * - shift
     - 1
     - 1
     - ``core_clk`` and every ``smp_clk`` low, ``core_rst_n`` and
       ``axi_rst_n`` high, ``scan_clk`` at 100 MHz or less

In shift mode scan_clk replaces the functional clock at every clock root, and
every clock gate is held open. Chains ``2k`` and ``2k + 1`` belong to lane k,
on its core_clk and its smp_clk. Chain 16 holds the top's core_clk flops, and
chain 17 its axi_clk flops followed by the sample registers of each smp_clk,
each group behind a lockup latch. The plan gives the chain lengths, the
longest about 4,200 flops (estimate). ``scan_en``, ``scan_mode`` and
``scan_in`` stand at the west end of the north edge and ``scan_out`` at the
south end of the east edge. The shift budgets are 5,000 ps at ``scan_in``,
``scan_en`` and ``scan_out`` against the scan_clk mean arrival.

The block is timed in func and shift only. A capture cycle on scan_clk
(``scan_mode`` 1, ``scan_en`` 0) is not one of those modes, and this release
does not time it.

Timing at the boundary
----------------------

Every maximum delay below counts from the mean arrival of the named clock at
the block's registers, and every minimum delay is 0 ps. Budgets marked
*project* are not set by the specification and are derived in the plan.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``re_valid<k>``, ``re_sos<k>``, ``re_data<k>``
     - core_clk
     - 366
     -
   * - ``re_ready<k>``
     - core_clk
     -
     - 366
   * - ``smp_data<k>``
     - smp_clk<k>
     - 4,070
     -
   * - ``dfe_valid<k>``, ``dfe_word<k>``
     - core_clk
     -
     - 448
   * - ``coef_valid``, ``coef_data``, ``coef_carrier``, ``coef_set``
     - core_clk
     -
     - 407
   * - ``coef_ready``
     - core_clk
     - 407
     -
   * - ``s_axi_*`` inputs and outputs
     - axi_clk
     - 650
     - 650
   * - ``axi_phase``
     - core_clk
     -
     - 650 (project)
   * - ``scan_in``, ``scan_en``, ``scan_out`` in shift mode
     - scan_clk
     - 5,000 (project)
     - 5,000 (project)
   * - ``core_rst_n``, ``axi_rst_n``
     - asynchronous
     - bounded at 813.8 and 1627.6 (project)
     -

``re_sos<k>`` opens its lane's clock gate in the same cycle, so its 366 ps
is the budget that the block can least afford to lose. Keep the strobe's
driver close to the north edge, above lane k.
