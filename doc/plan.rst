Columnar-AGC plan
=================

Columnar-AGC measures the tracking reference signal (TRS) bursts of eight
5G NR carriers and presets each carrier's gain, timing, frequency and channel
estimator filter before data arrives. It runs on a 1228.8 MHz core clock in
ASAP7. One lane (``agc_lane``) is hardened once and placed eight times
(``u_lane0`` to ``u_lane7``) in a top (``columnar_agc``) that holds the TRS
stores, the shared metric engine, the two filter tables, the AXI4-Lite
registers and the regional clock gates.

What you see at the ports and registers, resets included, is specified in
``doc/interface.rst``. This plan gives the floorplan, the clocks, the timing
budgets, the power grid and the test structure, and derives each size and
margin from the planned figures. A figure marked *estimate* rests on a planned
cell count, on an assumed wire or cell delay, or on the SRAMs' typical-only
views. You replace it with the measured figure once the run that measures it
exists, and the run record names that run.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Limits
   * - lane
     - ``agc_lane``
     - ``u_lane0`` to ``u_lane7``
     - 26,000 (estimate)
     - ``signoff/agc_lane.limits.toml``
   * - top
     - ``columnar_agc``
     - one
     - 16,000 of its own (estimate)
     - ``signoff/columnar_agc.limits.toml``

The lane's size is set mostly by ``CORR_LAGS`` in ``agc_pkg``, the number of
frequency-correlator lags. It is 4 in this release and may be set from 3 to 6
after trial synthesis. A lag costs about 2,400 cells, so a lane spans about
23,600 to 30,800 cells over that range.

The register map in ``doc/interface.rst`` holds a shadow and an active copy of
191 configuration bits for each carrier, the threshold registers and the
256-bit table staging word, about 3,700 flops in all. ``agc_regs`` will
therefore grow past its planned 4,500 cells, and the top past 16,000. The top's
outline does not depend on its cell count (see `Top outline`_), so only the
estimates of area and power change.

Targets
-------

These are the specification's targets. The slow corner is SS at 0.63 V and
100 C with 5% OCV, and hold is also checked at FF.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - core_clk, axi_clk, smp_clk0 to 7, scan_clk
     - 813.8 ps, 1627.6 ps, 8138 ps (at most 122.88 MHz), 10 ns (shift only)
   * - Uncertainty
     - setup 25 ps on core_clk and 3% of the period elsewhere, hold 8 ps
   * - Insertion delay at the sinks
     - core_clk and each smp_clk 595 ps, axi_clk 714 ps
   * - Skew
     - 100 ps for core_clk and axi_clk across the block, 80 ps within a lane
       and for each smp_clk
   * - Regional gates
     - routed arrival at every gate and lane clock pin within 25 ps of the
       clock plan, and at least 95% of core_clk flops behind the nine gates
   * - Update latency
     - each carrier's updates leave within 2,500 cycles of the last RE of its
       burst, with all carriers bursting
   * - RE stream
     - no stall cycle while a carrier is enabled and out of reset
   * - Idle standard-cell power
     - at most 15% of full load, with every lane between bursts
   * - SLVT share
     - at most 35% of cells
   * - Outline
     - top 2.5:1, lanes 1.6:1 at 58% utilization, channels at most 12 um
   * - Layers
     - lanes M1 to M5, top up to M7
   * - Static IR drop
     - at most 3% per rail, shared as 1% in the lane and 2% in the top, with
       3 mW for each 256x128 SRAM and 6 mW for each 256x256 SRAM

The port budgets are listed in ``doc/integration.rst`` under Timing at the
boundary.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

The lane is sized from its planned cell count as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - 5,500 flops at the size of their scan twin (SDFHx1, 0.3645 um2)
     - 2,005 um2
   * - 20,500 other cells at an average of 0.085 um2
     - 1,745 um2
   * - Cell area after synthesis
     - 3,750 um2 (estimate)
   * - Growth of 15% for the clock tree and repair
     - 4,310 um2
   * - Core at 58% utilization
     - 7,430 um2
   * - Core width, the square root of 7,430 / 1.6, rounded up to 4 sites
     - 68.26 um
   * - Core height, 1.6 times the width, rounded up to a pair of rows
     - 109.62 um
   * - Die, with a margin of 1.08 um (4 rows) on every side
     - 70.42 x 111.78 um

The flow sizes the core in the same way from the synthesized netlist, so the
outline follows the measured cell area. One lag more or less moves the core
by about 690 um2, or about 3 um of width, and 6 lags would widen the top by
about 47 um.

Lane pins
~~~~~~~~~

The lane routes on M1 to M5. Its pins are on M5 on the north and south edges
and on M4 on the east and west edges. The north edge faces the top's strip of
gates and input buffers, the south edge faces the lane's own TRS store, and
the east edge faces the channel that leads to the metric engine and the output
bank.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Edge used
   * - north (70.4 um, M5)
     - ``core_clk`` and the RE stream at the centre, beside the regional gate,
       and west of them ``core_rst_n``, the power word and its held copy,
       ``smp_clk`` and ``smp_data``
     - 146
     - about 46 um
   * - south (70.4 um, M5)
     - ``st_*``, starting east of the store's 16.72 um width
     - 266
     - about 39 um
   * - east (111.8 um, M4)
     - ``dfe_*``, ``mt_req_*``, ``mt_rsp_*``, low on the edge
     - 148
     - about 30 um
   * - west (111.8 um, M4)
     - ``lane_active``, ``cfg_start_ok`` and ``cfg_window`` at the north end,
       then ``cfg_lane``, scan, and ``sts_*`` at the south end
     - 247
     - about 53 um

Every edge keeps more than a quarter of its length free.

Top outline
~~~~~~~~~~~

The lane row sets the top's width, and the 2.5:1 ratio then sets its height.

.. list-table::
   :header-rows: 1

   * - Width, west to east
     - um
   * - core margin
     - 1.08
   * - west column (trunk and west side of lane 0)
     - 12
   * - eight lanes of 70.42
     - 563.36
   * - seven channels of 12
     - 84
   * - output bank column
     - 16
   * - core margin
     - 1.08
   * - total, on the 0.432 um grid that keeps lane pins on the top's tracks
     - 677.8

The height is 677.8 / 2.5 = 271.1 um. From north to south it holds the north
strip (12 um), the lane row (111.8 um), the channel under the lanes (12 um),
the macro row (84 um, the SRAMs' height) and the two margins, 222 um in all.
The remaining 49 um form the south band. The outline is therefore about
677.8 x 271.1 um (estimate, it follows the lane's measured outline).

The die is about 183,700 um2. The lanes take 63,000 um2 and the SRAMs
16,800 um2, while the top's own cells, hold cells and port buffers need only
about 3,000 um2 (estimate). Utilization as sign-off counts it (cells, taps and
macros over the core) is therefore about 45%, and the top's cells fill only a
few percent of the free area. You use that room for decap and for the hold
cells at the SRAM inputs.

Regions
~~~~~~~

North strip (12 um)
  Above lane k it holds carrier k's input buffers, its 48 sample registers on
  smp_clk k, the smp_clk k delay line, the power-word receiver (about 25
  flops), the gate-control registers, the regional gate and its AND-OR. That
  is about 350 um2 of cells over 8,100 um2 (estimate). The height serves the
  core_clk trunk on M6 and M7 at double width and spacing, and the 761 input
  wires that cross the strip on M5. The gate for lane k stands above the
  lane's ``core_clk`` pin, a few micrometres from the ``re_sos<k>`` pin.

Channels between lanes (12 um)
  Each carries the east-edge wires of the lane to its west (148) and the
  west-edge wires of the lane to its east (247), 395 in all. The channel has
  about 250 M5 tracks, 187 M7 tracks and the M3 tracks between cells, about
  730 vertical tracks after the supply straps, so it is about 55% full.

Channel under the lanes (12 um)
  The DFE words of all lanes run east here to the output bank, and lanes 0,
  1, 6 and 7 send their metric wires to the engine. Under lanes 6 and 7 that
  is up to 328 DFE wires and 214 metric wires, against about 420 horizontal
  tracks on M4 and M6. The DFE bundle therefore also runs on M6 over the southern part
  of the lanes, which the top may use. The store ports cross this channel
  vertically and do not share it with the trunk.

Macro row (84 um)
  Store k stands at the west end of lane k's column, mirrored so that its
  pins face east. Tables 0 and 1 stand at the east end of the columns of
  lanes 6 and 7, also mirrored, so that table 1's pins face the output bank
  and the coefficient outputs. Every SRAM has a 2 um halo. The metric engine
  stands under lanes 2 to 5, the coefficient stream beside the tables, and
  the ninth gate in the channel above them, midway over lanes 2 to 7.

South band (about 49 um)
  The register file, the reset synchronizers and the head of the reset
  pipeline, the axi_clk divider and the clock root with its scan mux stand at
  the south-west corner, next to the AXI, clock and reset pins. The rest of
  the band is free because of the outline ratio.

Output bank column (16 um)
  It holds the registers of ``re_ready``, the DFE words and the coefficient
  stream with their port buffers, about 600 flops and 330 um2 (estimate) in
  4,300 um2. The width serves routing. The 336 DFE and ready wires and the
  261 coefficient wires turn in it to pins that spread over 229 um of the
  east edge, and 16 um gives about 330 M5 tracks for that turn.

Top pins
~~~~~~~~

The top's pins are on M5 on the north and south edges and on M4 on the east
and west edges, at a pitch of 0.384 um (eight tracks). Inputs stand on the
north edge in carrier order, each carrier over its own lane, and outputs on
the east edge. Clock, reset, AXI and test pins stand at the south-west
corner. The assignment is listed in ``doc/integration.rst``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Length at 0.384 um
     - Edge
   * - north, carrier inputs and ``coef_ready``
     - 761 (95 for each carrier)
     - at least 292 um (36.5 um for each carrier)
     - 677.8 um (70.4 um over each lane)
   * - east, outputs
     - 597
     - 229 um
     - 271.1 um
   * - south, clocks, resets, AXI, ``axi_phase``, scan controls
     - 121
     - 46 um
     - 677.8 um
   * - west, scan chains
     - 36
     - 14 um
     - 271.1 um

The east edge is the fullest at 85%. If the outputs do not fit there at
0.384 um, you can halve the pitch, because M4 allows pins every 0.096 um.

Routing layers
~~~~~~~~~~~~~~

Lanes use M1 to M5. The top routes signals and supplies up to M7, and uses M6
and M7 over the lanes. M8 and M9 belong to the chip. The SRAM clock branches
cross the lane row on M7.

Clocks
------

Clock plan
~~~~~~~~~~

The planned arrival at every gate, lane clock pin, SRAM clock pin and port
register is written before placement in ``flow/clock_plan.csv``, at the slow
corner, and the routed arrivals are compared with it. The table below is the
basis of that file.

.. list-table::
   :header-rows: 1

   * - Point
     - Planned arrival (ps)
     - Allowed
   * - regional gate clock pins, all nine
     - 395
     - 0 to +15 ps of the plan (see `Strobe to gate`_)
   * - lane ``core_clk`` pins
     - 445
     - within 25 ps of the plan
   * - lane core_clk flops
     - 595 (lane tree 150)
     - 80 ps skew within a lane
   * - SRAM clock pins
     - 550
     - 545 to 555, that is 40 to 50 ps ahead of the flops that feed them
   * - top core_clk flops, behind a gate or not
     - 595
     - 100 ps skew across the block
   * - core_clk port registers, the divider included
     - 595
     - within 30 ps of the mean
   * - axi_clk flops
     - 714
     - 100 ps skew, port registers within 30 ps of the mean
   * - lane ``smp_clk`` pins
     - 495
     - within 25 ps of the plan
   * - smp_clk flops, in the lane and the top's sample registers
     - 595 (lane tree 100)
     - 80 ps skew for each smp_clk
   * - scan_clk
     - not balanced
     -

Sign-off holds every register on a port path within 40.7 ps (5% of the
period) of its clock's mean arrival at both corners. The plan keeps port
registers within 30 ps, which leaves 10 ps for the difference between
corners.

Core clock trunk
~~~~~~~~~~~~~~~~

core_clk enters at the south-west corner, passes a port buffer and the scan
mux, runs up the west column to the north strip and then east along the strip
as a balanced binary tree over the eight lane gates. In such a tree every gate
lies at the distance of the farthest one, so the near lanes are padded by the
tree itself. The ninth gate takes its own branch, padded to the same arrival.

.. list-table::
   :header-rows: 1

   * - Far lane (lane 7)
     - ps
   * - port buffer and scan mux
     - 65 (estimate)
   * - trunk, about 263 um up the west column and 625 um east, 888 um at
       about 0.35 ps/um on M6 and M7
     - 311 (estimate)
   * - arrival at gate 7's clock pin, before padding
     - 376
   * - plan
     - 395
   * - margin
     - 19

The lane pin then sees 445 ps (the ICG adds about 50 ps), and the lane tree
has 150 ps to the flops. The far lane keeps 595 ps as long as the lane tree
stays at or below about 169 ps. The lane tree is therefore measured on the
first lane layout (the lane's ``clock_latency_ns`` at the slow corner) before
this plan is fixed, and the trunk is kept at its Manhattan length.

Strobe to gate
~~~~~~~~~~~~~~

``re_sos<k>`` arrives one cycle before the first RE of a symbol and must open
lane k's gate for the next edge, so the path from the port through an input
buffer and the AND-OR to the ICG's enable has one cycle minus the gate's
early clock. Design review R11 found it negative with RVT cells and the gate
clock 233 ps ahead of the mean. With the lane tree at 150 ps the gate clock
is 200 ps ahead, and the budget is recomputed below.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - period
     - 813.8
   * - input delay, from the core_clk mean at 595 ps
     - -366
   * - gate clock ahead of the mean (595 - 395)
     - -200
   * - setup uncertainty
     - -25
   * - ICG setup, the RVT figure kept (an SLVT ICG needs less)
     - -70
   * - OCV, 5% late on the 595 ps reference and 5% early on the 395 ps gate
       clock
     - -49.5
   * - left for the path
     - 103.3
   * - input buffer, AND-OR and wire in SLVT, about 0.6 of the 111 ps RVT
       figure, with 5% derate
     - -70 (estimate)
   * - slack
     - about 33

The named check asks for at least 30 ps, so about 3 ps remain. Every
picosecond that a gate's clock arrives ahead of the plan comes off this slack,
and every picosecond after it moves the lane's flops later and widens the
block's skew. You therefore aim each gate at 0 to +15 ps of the plan, inside
the specification's 25 ps, and place the gate within a few micrometres of the
``re_sos<k>`` pin. The SDC reports these paths as the group
``strobe_to_gate``.

SRAM clocks
~~~~~~~~~~~

Each store is clocked from its lane's gate and the tables from the ninth
gate. Their clock pins are balanced sinks of the tree, planned 45 ps ahead of
the flops that feed them. The early clock gives the read path its time
(clock-to-output 218 ps, 240 ps with the 10% derate of a typical-only view)
and keeps the SRAMs inside the 100 ps window. At the fast corner the offset
shrinks to about half, and the SRAMs' 50 ps hold then needs delay cells on
their 1,636 inputs, about 2,500 hold cells in the top (estimate). A branch
from a lane gate crosses the lane on M7 to the store's clock pin at the top of
its pin edge, about 125 um, and is padded from 445 ps to 550 ps.

Sample clocks
~~~~~~~~~~~~~

smp_clk k enters on the north edge above lane k, passes its scan mux and a
delay line in the strip, and reaches the lane's ``smp_clk`` pin at 495 ps and
the top's 48 sample registers at 595 ps. The lane's smp_clk tree serves about
300 flops (estimate) and is budgeted at 100 ps. Because the top has registers
on every smp_clk at 595 ps, the sample budget counts from a real mean
arrival (design review R12).

AXI clock
~~~~~~~~~

The divider flop is an ungated core_clk sink at 595 ps, and it also drives
``axi_phase``. Its clock-to-output, the axi_clk scan mux and the axi_clk tree
to the register file take the remaining 119 ps to 714 ps. The register file
stands at the south-west corner, so the tree stays local. A path from
core_clk to axi_clk sees the capture 119 ps late, so with the 8 ps
uncertainty it needs at least 127 ps of path delay for hold. A path from
axi_clk to core_clk has 813.8 - 119 = 694.8 ps for setup. The divider's reset behaviour is given in
``doc/interface.rst``.

Timing budgets
--------------

Top ports
~~~~~~~~~

Every port budget counts from the mean clock arrival at the top's registers,
and every minimum delay is 0 ps. The specification gives budgets for the RE,
sample, DFE, coefficient and AXI ports. ``re_ready`` and the AXI outputs take
their interface's input figure, and ``coef_ready`` takes the coefficient
figure. The table is in ``doc/integration.rst``. The project sets three
budgets of its own.

``axi_phase``
  The divider flop stands beside the pin, so the block needs its
  clock-to-output and port buffer (about 75 ps, estimate), 25 ps of
  uncertainty and about 60 ps of OCV (5% of the 595 ps launch, late, and of
  the 595 ps reference, early), about 160 ps of the 813.8 ps period. The
  outside gets 407 ps, half the period, because the AXI master stands at the
  same corner and needs the phase only to enable its AXI registers. The block
  then keeps about 245 ps of margin.

Scan ports
  In shift mode the tester and the block each take half of the 10 ns period,
  so ``scan_in`` and ``scan_out`` have 5,000 ps against the scan_clk mean.

Resets
  ``core_rst_n`` and ``axi_rst_n`` only clear the first stage of their
  synchronizer, so each has a bound of one period of its clock (813.8 ps and
  1627.6 ps) and no hold relation.

Lane boundary
~~~~~~~~~~~~~

The lane is signed off alone, with budgets at its pins that count from the
mean arrival at its own registers. The top's share of a boundary path is
what it adds outside the lane, including the OCV on the 445 ps of clock path
in front of the lane's pin, which the lane's own analysis does not see
(about 5% of 445 ps on each side). On a path between registers of the two
levels each level takes about half of the period, 407 ps, except where the
table gives a reason.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Dir
     - Clock
     - Budget (ps)
     - Reason
   * - ``re_valid``, ``re_sos``, ``re_data``
     - in
     - core_clk
     - 436
     - 366 at the top's pin, plus about 30 ps of port buffer and strip and
       about 40 ps of the trunk's OCV
   * - ``core_rst_n``, ``smp_power_held``, ``mt_rsp_*``, ``cfg_start_ok``,
       ``cfg_window``, ``st_rdata``
     - in
     - core_clk
     - 407
     - half the period. ``st_rdata`` needs about 245 of it (clock 45 ps
       early, 240 ps clock-to-output, 20 ps of wire, 27 ps of OCV)
   * - ``cfg_lane``
     - in
     - core_clk
     - 600
     - launched on axi_clk at the south-west corner, 119 ps after core_clk,
       and wired up to about 750 um to lane 7. The lane only latches it
       through one enable, so 188.8 ps are enough inside.
   * - ``mt_req_ready``
     - in
     - core_clk
     - 600
     - combinational from the arbiter. With the request driven at 138.8 ps
       (below), the top has 461 ps for the round trip of up to 600 um and
       the arbiter.
   * - ``mt_req_valid``, ``mt_req_tag``, ``mt_req_re``, ``mt_req_im``
     - out
     - core_clk
     - 650
     - driven from the request register at the lane's east edge, so that
       ``mt_req_ready`` returns in the same cycle
   * - ``lane_active``
     - out
     - core_clk
     - 450
     - reaches gate k's enable. The gate clock is 200 ps early, the ICG
       setup 70 ps, AND-OR and wire 50 ps and OCV 50 ps, 370 ps in all.
   * - ``dfe_*``, ``st_*``, ``sts_*``
     - out
     - core_clk
     - 407
     - half the period. The store needs about 230 ps of it (setup 55, clock
       45 early, hold cells 75, wire 30), and the DFE word from lane 0 to the
       east bank about 300 ps.
   * - ``smp_data``
     - in
     - smp_clk
     - 4,069
     - half the period
   * - ``smp_power``, ``smp_toggle``
     - out
     - smp_clk to core_clk
     - 407, no hold
     - the top takes the word at least two core_clk cycles after the
       synchronized toggle changes, so a bound is enough
   * - ``scan_in``, ``scan_out``
     - in, out
     - chain 0 on core_clk, chain 1 on smp_clk
     - 407, 4,069
     - half the period of the chain's clock

Hold at the boundary is repaired on the top's side, so every minimum delay at
a lane pin is 0 ps.

Power
-----

Grid
~~~~

The lane has M1 and M2 rails on every row pair and M5 straps in VDD and VSS
pairs, 0.12 um wide at a pitch of 5.4 um. The M5 straps are its supply pins.

The top has the same rails and M5 straps over its own cells, M6 straps
0.288 um wide at 5.4 um and M7 straps 0.544 um wide at 10.8 um over the whole
die. The M6 straps land on the lanes' M5 straps, and the SRAMs' M4 supply
pins reach M6 through M5 macro straps. The vias between M6 and M7 use a cut
pitch of 0.078 um to meet the V6 spacing rule. The M7 straps are the top's
supply pins.

The chip grid's M8 straps run east to west over the block every 20 um,
alternating VDD and VSS, so each net is fed every 40 um along every M7 strap.
The flow writes these crossings as the feed points of the ir check.

IR drop
~~~~~~~

The 3% per rail is shared as 1% in the lane and 2% in the top, 7 mV and
14 mV at the 0.7 V of the typical corner. The SRAMs are taken at 3 mW for
each store and 6 mW for each table, 36 mW in all.

The estimate below assumes about 150 mW of standard-cell power at full load
(estimate, to be replaced by the workload's figure), of which a lane takes
about 15 mW. That is 2.0 W/mm2 over a lane, or 2.9 uA/um2 at 0.7 V, and the
SRAMs have about the same density.

.. list-table::
   :header-rows: 1

   * - Segment
     - Drop (estimate)
   * - M7 strap between feed points 40 um apart, collecting 10.8 um of width
       at 0.74 ohm/um
     - 4.6 mV
   * - M6 strap between M7 straps 10.8 um apart, collecting 5.4 um at
       1.3 ohm/um
     - 0.3 mV
   * - top total with vias
     - about 6 mV, against 14 mV
   * - lane rails between M5 straps 5.4 um apart
     - well under 1 mV, against 7 mV

The wire resistances are taken from the platform's RC figures, while the ir
check uses the kit's own, so these figures are estimates.

Idle power
~~~~~~~~~~

Between bursts every regional gate is closed. The table lists what stays on,
as a share of full-load standard-cell power.

.. list-table::
   :header-rows: 1

   * - Still switching
     - Share (estimate)
   * - core_clk trunk up to the nine gates
     - 2%
   * - ungated core_clk flops (gate control, power-word receivers, output
       bank, reset pipeline)
     - 1.5%
   * - register file on axi_clk, about 3,700 flops at 614.4 MHz, and its tree
     - 2%
   * - power meters and sample registers on smp_clk
     - 1%
   * - leakage at the typical corner
     - 3 to 5%
   * - total
     - 9.5 to 11.5%, against 15%

If the measured figure comes out high, the first remedy is to gate the
register file's write groups, because they change only on a register write.

The ungated core_clk flops are about 2% of the core_clk flops (estimate),
well inside the 5% that the specification allows.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps LVT first, with RVT and SLVT allowed, and the first flavour
gives the flops and clock buffers. SLVT is used on the strobe path, in the
lane's clock buffers where the 150 ps tree needs it, and by timing repair.
The share is expected at 15 to 25% of cells (estimate), against the limit of
35%.

Test
----

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - core_clk, axi_clk, smp_clk0 to 7, with ``scan_clk`` held low
   * - shift
     - 1
     - 1
     - scan_clk at every root through its mux, with core_clk and every
       smp_clk held low and both resets inactive

In shift mode every regional gate and every ICG is held open through its test
enable, which ``scan_en`` drives. OpenSTA passes no clock edge through an ICG
whose test enable is constant, so the flow's shift constraints hold
``scan_en`` at the flops and the lanes only, and the shift paths behind the
gates are timed and get hold repair (design review R15).

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Level
     - Clock root
     - Flops (estimate)
   * - 2k
     - lane k
     - core_clk
     - 5,200
   * - 2k + 1
     - lane k
     - smp_clk
     - 300
   * - 16
     - top
     - core_clk, all nine gates and the ungated flops
     - 3,200
   * - 17
     - top
     - axi_clk, then the sample registers of smp_clk0 to 7
     - 3,700 and 384

Each lane chain stays in one clock root. The top has ten roots and two
chains, so chain 17 passes from axi_clk to each smp_clk group through a
lockup latch. The reset synchronizers and the axi_clk divider are not
scanned, and no chain ends on a synchronizer's first stage. The longest chain
sets the shift length, about 5,200 cycles or 52 us at 100 MHz.

Measurement
-----------

Each estimate above is replaced by the figure of a run. The targets that
sign-off measures (timing, insertion and skew of the top's own registers,
port skew, IR drop and power) are read from its report. The rest are the
project's own checks: the placed-design check of utilization, pin sides,
macro orientation, chains and layers, the comparison of routed arrivals with
``flow/clock_plan.csv``, flat timing across the levels, the idle-power run
and the SLVT count. ``doc/design_review.rst`` lists which check covers each
finding of the design review.
