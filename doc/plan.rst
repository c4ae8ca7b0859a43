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
the interface specification (``doc/interface.rst``). This plan gives the
floorplan, the clocks, the timing budgets, the power grid and the test
structure, and derives each size and margin. A measured figure names the run
that made it. A figure marked *estimate* rests on a planned cell count, on an
assumed wire or cell delay, or on the SRAMs' typical-only views, and is
replaced once a run measures it.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells (estimate)
     - Measured cells
     - Limits
   * - lane
     - ``agc_lane``
     - ``u_lane0`` to ``u_lane7``
     - 26,000
     - 36,810, 4,719 um2 (lane run 9, synthesis)
     - ``signoff/agc_lane.limits.toml``
   * - top
     - ``columnar_agc``
     - one
     - 16,000 of its own
     - 41,238 logic cells, 46,918 with buffers (top synthesis of the
       placement in ``runs/top_place.rst``)
     - ``signoff/columnar_agc.limits.toml``

The lane's size is set mostly by ``CORR_LAGS`` in ``agc_pkg``, the number of
frequency-correlator lags. It is 3, so the correlator works at RE distances
1, 2 and 4. Trial synthesis showed that no value from 3 to 6 reaches the
planned 26,000 cells, and 3 comes nearest (``runs/lane_size.rst``).

The top's own logic is well over its plan, mostly because ``agc_regs``
holds about 3,800 flops of shadow and active configuration. The limits plan
32,000 cells for the top, and the size check allows 1.5 times that, 48,000
cells with buffers and ties set aside. The top's outline does not depend on
its cell count (see `Top outline`_).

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

The port budgets are listed in the integration notes under Timing at the
boundary.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

The flow sizes the lane from its synthesized netlist. It takes the cell area
with every flop at the size of its scan twin (SDFHx1), adds the growth from
synthesis to the routed lane, divides by the 58% target and makes the core
1.6 times as tall as it is wide, on whole sites and row pairs. The die adds a
margin of 1.08 um (four rows) on every side.

Lane run 9 was sized with 15% of growth and grew by about 3% (5,003 um2
with scan flops after synthesis, 5,180 um2 routed with taps), so it was
routed at 52.0% in an 81.00 x 128.52 um die. The growth is now 3%.

.. list-table::
   :header-rows: 1

   * - Item
     - Lane run 9
     - Lane runs 15 and 16 (floorplan)
   * - cell area after synthesis, with scan flops
     - 5,003 um2
     - 5,003 um2
   * - growth from synthesis to the routed lane
     - 15% assumed, about 3% measured
     - 3%
   * - core
     - 78.84 x 126.36 um
     - 74.52 x 119.34 um
   * - die
     - 81.00 x 128.52 um (10,410 um2)
     - 76.68 x 121.50 um (9,317 um2)
   * - core aspect
     - 1.603
     - 1.601
   * - utilization
     - 52.0% (routed)
     - 57.9% expected

The die is inside the 9,000 to 9,400 um2 that the outline allows.

Lane pins
~~~~~~~~~

The lane routes on M1 to M5. Its pins are on M5 on the north and south edges
and on M4 on the east and west edges. The north edge faces the top's strip of
input buffers and sample registers, the south edge faces the channel under
the lanes, where the lane's regional gate stands, and the lane's own TRS
store. The east edge faces the channel that leads to the metric engine and
the output bank.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Edge used (lane run 16)
   * - north (76.7 um, M5)
     - the RE stream from the centre east, and west of it ``smp_data``,
       ``smp_clk``, the power word and its held copy, and ``core_rst_n``
     - 145
     - 8.4 to 57.8 um
   * - south (76.7 um, M5)
     - ``core_clk`` at the centre, above the regional gate, and ``st_*``,
       starting east of the store's 16.72 um width and stepping over the
       clock pin
     - 267
     - 19.0 to 62.2 um
   * - east (121.5 um, M4)
     - ``dfe_*``, ``mt_req_*``, ``mt_rsp_*``, low on the edge
     - 148
     - 2.0 to 32.1 um
   * - west (121.5 um, M4)
     - ``lane_active``, ``cfg_start_ok`` and ``cfg_window`` at the south end,
       toward the gate, then ``sts_*``, and ``cfg_lane`` and scan at the
       north end
     - 247
     - 2.0 to 13.7 and 79.0 to 119.3 um

Every edge keeps more than a third of its length free.

Top outline
~~~~~~~~~~~

The lane row sets the top's width, and the 2.5:1 ratio then sets its height.
The flow asks for 12 um strips and channels. It places lane and macro origins
on the 0.432 um grid that keeps lane pins on the top's tracks, and on whole
row pairs, rounding each origin towards the strip or channel it bounds, so no
strip or channel exceeds 12 um. The figures below are those of the top's
floorplan stage (``flow/top/floorplan.tcl``) in top run 15, on lane run 16's
outline.

.. list-table::
   :header-rows: 1

   * - Width, west to east
     - um
   * - core margin
     - 1.08
   * - west column (west side of lane 0)
     - 11.88
   * - eight lanes of 76.68
     - 613.44
   * - seven channels of 11.88
     - 83.16
   * - east output bank
     - 17.28
   * - core margin
     - 1.08
   * - die width
     - 727.92

.. list-table::
   :header-rows: 1

   * - Height, north to south
     - um
   * - core margin
     - 1.08
   * - north strip
     - 10.80
   * - lane row
     - 121.50
   * - channel under the lanes
     - 11.04
   * - macro row (the SRAMs' height)
     - 84.00
   * - south band
     - 61.56
   * - core margin
     - 1.08
   * - die height, 727.92 / 2.5 rounded to a row pair
     - 291.06

The die is 727.92 x 291.06 um (2.501:1), about 211,900 um2, inside the
213,000 um2 that the outline allows. The lanes take 74,500 um2 and the SRAMs
16,800 um2. A lane that is 1 um narrower makes the die about 8 um narrower
and 3 um lower.

Regions
~~~~~~~

North strip (11.34 um)
  Above lane k it holds carrier k's input buffers, its 48 sample registers on
  smp_clk k, the smp_clk k delay line, the power-word receiver (about 25
  flops) and the strobe's input buffer. That is about 350 um2 of cells in
  the strip's 8,600 um2 (estimate). The 781 input wires cross the strip on
  M5.

Channels between lanes (11.88 um)
  Each carries the east-edge wires of the lane to its west (148) and the
  west-edge wires of the lane to its east (247), 395 in all. The channel has
  about 245 M5 tracks, 185 M7 tracks and the M3 tracks between cells, about
  720 vertical tracks after the supply straps, so it is about 55% full
  (estimate).

Channel under the lanes (11.04 um)
  The eight lane gates stand here, each below its lane's ``core_clk`` pin,
  with the gate-control registers and the AND-OR in front of each gate's
  enable. The core_clk trunk halves along the channel to the gates on M6 at
  three times the minimum spacing. The DFE words of all lanes run east here
  to the output bank, and lanes 0, 1, 6 and 7 send their metric wires to the
  engine. Under lanes 6 and 7 that is up to 328 DFE wires and 214 metric
  wires, against about 385 horizontal tracks on M4 and M6 (estimate). The
  DFE bundle therefore also runs on M6 over the southern part of the lanes,
  which the top may use. The store ports cross this channel vertically.

Macro row (84 um)
  Store k stands at the west end of lane k's column, mirrored so that its
  pins face east. Tables 0 and 1 stand at the east end of the columns of
  lanes 6 and 7, also mirrored, so that table 1's pins face the output bank
  and the coefficient outputs. Every SRAM has a 2 um halo. The metric engine
  stands under lanes 2 to 5, the coefficient stream beside the tables, and
  the ninth gate in the channel above them, midway over lanes 2 to 7. The
  trunk rises from the south band to the channel between lanes 3 and 4.

South band (68.04 um)
  The register file, the reset synchronizers and the head of the reset
  pipeline, the axi_clk divider and the clock root with its scan mux stand at
  the south-west corner, next to the AXI, clock and reset pins. The core_clk
  trunk runs east along the band's southern rows to the die's centre. The
  rest of the band is free because of the outline ratio.

East output bank (17.28 um)
  It holds the registers of ``re_ready``, the DFE words and the coefficient
  stream with their port buffers, about 600 flops and 330 um2 (estimate) in
  about 5,200 um2. The DFE relay registers (328 flops) belong to the same
  module but stand outside the column. The width serves routing. The 336 DFE and ready wires and
  the 261 coefficient wires turn in it to pins that spread over about 229 um
  of the east edge, and 17.28 um gives about 360 M5 tracks for that turn.
  Each DFE word and its valid bit pass a relay register on the way, which
  ``flow/top/gates.tcl`` places in the channel under the lanes, halfway from
  the lane's pin to the east edge. Routed, the crossing from lane 0 took
  711 ps for about 700 um (top run 17 after the ECO, setup slack -99.8 ps),
  more than the cycle allows, so the words reach the port two cycles after
  the lane drives them instead of one.

Top pins
~~~~~~~~

The top's pins are on M5 on the north and south edges and on M4 on the east
and west edges, at a pitch of 0.384 um (eight tracks). The pin script
(``flow/top/pins.tcl``) places them as follows, and the integration notes
give the order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Length at 0.384 um
     - Edge
   * - north
     - ``scan_en``, ``scan_mode`` and ``scan_in`` at the west end, then the
       inputs of carriers 0 to 7 in carrier order, each over the lane pins
       that it feeds, and ``coef_ready`` at the east end
     - 781 (95 for each carrier)
     - at least 300 um (36.5 um for each carrier)
     - 762.48 um (81.0 um over each lane)
   * - east
     - ``re_ready``, DFE words and the coefficient stream from the north end
       down, ``scan_out`` at the south end
     - 615
     - 236 um
     - 305.10 um
   * - south
     - ``core_clk``, ``scan_clk``, ``core_rst_n``, ``axi_rst_n``,
       ``axi_phase`` and ``s_axi_*``, from the south-west corner east
     - 119
     - 46 um
     - 762.48 um
   * - west
     - none
     - 0
     -
     - 305.10 um

The east edge is the fullest at 77%. If the outputs do not fit there at
0.384 um, you can halve the pitch, because M4 allows pins every 0.096 um.

Routing layers
~~~~~~~~~~~~~~

Lanes use M1 to M5. The top routes signals and supplies up to M7, and uses M6
and M7 over the lanes. M8 and M9 belong to the chip. Clock nets route on M6
and M7.

Clocks
------

Clock plan
~~~~~~~~~~

The planned arrival of the rising edge at every gate, lane clock pin, SRAM
clock pin, delay-line end and group of port registers is written before
placement in ``flow/clock_plan.csv``, in ps from the clock port at the slow
corner, with the window that the routed arrival must stay in. The SDC's
arrivals before the tree and the tree stage's targets
(``flow/top/settings/cts.tcl``) repeat its figures, and
``flow/top/check_clock_plan.tcl`` compares the routed arrivals with it. The
figures are derived below.

.. list-table::
   :header-rows: 1

   * - Point
     - Planned arrival (ps)
     - Window (ps)
   * - lane gate clock pins, eight
     - 435
     - 410 to 460
   * - the ninth gate's clock pin (engine and tables)
     - 355
     - 330 to 380
   * - lane ``core_clk`` pins
     - 475
     - 450 to 500
   * - lane core_clk flops
     - 595 (lane tree 121)
     - 80 ps skew within a lane
   * - SRAM clock pins
     - 550
     - 530 to 570
   * - top core_clk flops, behind a gate or not
     - 595
     - 100 ps skew across the block
   * - core_clk port registers
     - 595
     - 565 to 625
   * - axi_clk divider
     - set by the AXI registers' mean
     - the AXI mean within 684 to 744
   * - core reset synchronizer and the divider's release detector
     - 435, with the gates
     - 410 to 460
   * - axi_clk flops and port registers
     - 714
     - 684 to 744, 100 ps skew
   * - lane ``smp_clk`` pins (delay-line ends)
     - 540
     - 515 to 565
   * - smp_clk flops, in the lane and the top's sample registers
     - 595 (lane tree 57)
     - 80 ps skew for each smp_clk
   * - scan_clk at the root muxes' test inputs
     - the functional offsets: every root's registers at one mean, axi_clk's behind core_clk's by the divider
     - within 10 ps of those offsets on the estimate (``flow/top/scan_clock.tcl``)

Every core_clk register, in the top and inside the lanes, is planned at the
specification's 595 ps, and every axi_clk register at 714 ps, except the
planned offset registers: the axi_clk divider, which is axi_clk's source,
and the core reset synchronizer with the divider's release detector, which
stand with the gates (see `AXI clock`_ and `How the tree is built`_). The
mean and skew of each clock count the registers that capture data on it,
without those offset registers. The port registers of core_clk stay within
30 ps of 595 ps, and the mean of the top's core_clk registers within 10 ps
of it, so that no port register lies more than 40 ps from the mean that
sign-off measures.

Scan clock
  ``scan_clk`` enters each clock root through its mux's test input: core_clk
  and axi_clk beside the port in the south-west corner, the eight sample
  clocks at their ports along the north edge. Functional mode holds it low,
  so neither the tree nor repair sees it, and the flow's scanclk stage builds
  it after the tree: a trunk along the south edge and up the lane channel
  nearest the middle of the sample muxes, halving along the north edge to
  each of them, and pad buffers before each test input. The pads give each
  root in shift the offset that its functional tree gives it, so that the
  hold repair of functional mode holds for the shift paths too: the sample
  and core_clk registers at one mean arrival and the axi_clk registers behind
  core_clk's by the divider's delay.

Lane clock pins
  Lane run 16's core_clk tree takes 121.2 ps on average from its
  ``core_clk`` pin to its flops at the slow corner (the lane's timing model,
  written from the routed lane), so the top brings core_clk to each lane pin
  at 595 - 121 = 474 ps, rounded to 475 ps. A lane at its 150 ps limit would
  put its flops at 625 ps.

Regional gates
  The planned figure is the arrival at the ICG's clock pin. In top run 13
  the gate, its output wire and the lane pin took 35 to 47 ps from the
  gate's clock pin to the lane's (gates at 548 to 556 ps, lane pins at 582
  to 591 ps, extracted), so the clock pin is planned at 475 - 40 = 435 ps.
  The ninth gate drives the metric engine, the coefficient stream and the
  tables. The engine's registers spread over the macro row under lanes 2 to
  5, and their tree took 243 ps from the gate's clock pin to their mean in a
  trial of the tree stage on top run 13's placement, so the ninth gate is
  planned at 595 - 240 = 355 ps. The tree stage pads it until the engine's
  registers reach 595 ps.

SRAM clock pins
  Each store's inputs are launched by its lane's flops at 595 ps, and the
  tables' inputs by flops behind the ninth gate. The pins are planned 45 ps
  ahead of those flops, within 20 ps (see `SRAM clocks`_). The launching
  flops themselves move with their lane pin's window, so the offset can
  range from about 25 to 65 ps, and hold repair at the SRAM inputs is sized
  for the smallest.

Delay-line ends
  The delay line of carrier k ends at the lane's ``smp_clk`` pin. Lane run
  16's smp_clk tree takes 57 ps from that pin to its flops (the insertion
  check on the routed lane), so the pin is planned at 540 ps.

Port registers
  Sign-off holds every register on a port path within 5% of the period
  (40.7 ps on core_clk) of its clock's mean arrival at both corners. The plan
  gives port registers 30 ps about the mean, which leaves 10 ps for the
  difference between corners. The groups are the output bank (``re_ready``,
  DFE words, coefficients), the ``coef_ready`` input register, the
  ``axi_phase`` flop (570 ps, within 10 ps), the axi_clk reset
  synchronizer, the AXI input and output registers, and the sample
  registers of each carrier. The core reset synchronizer stands with the
  gates and has no port budget, since ``core_rst_n`` only clears its first
  stage. The sample registers sit at 595 ps rather than
  at the lane pin's 540 ps, because the lane's smp_clk flops at 595 ps
  capture them and would otherwise need hold buffers on all 384 sample bits.

Core clock trunk
~~~~~~~~~~~~~~~~

core_clk enters at the south-west corner and passes a port buffer and the
scan mux. The trunk then runs east along the south band to the die's
centre, rises between the macros to the channel under the lanes, and
halves along the channel as a binary tree over the eight lane gates, so
that every gate lies at the distance of the farthest one. The ninth gate
takes its own branch from the channel's centre.

The trunk has to bring the far gate to 435 ps. You can choose where the
gates stand and how the trunk is routed, but not where the clock enters
(the south-west corner). The distances below are those of the 727.92 x
291.06 um die around lanes of 76.68 x 121.50 um (see `Top outline`_). The
delays are taken from top run 13's trunk, extracted at the slow corner
(``build/signoff/top13-timing``):

- the port, the scan mux and the trunk's first buffer take 43.8 ps,
- a trunk net routed at the minimum spacing extracted at 13 to 15 ohm and
  0.21 to 0.27 fF per um along the north strip, where the trunk and H-tree
  took 0.50 to 0.61 ps/um, and at 0.09 to 0.15 fF per um up the west
  column, where it took 0.33 to 0.36 ps/um,
- the last buffer in front of a gate adds about 17 ps.

Most of a horizontal trunk net's capacitance is coupling to its neighbours.
The kit's extraction rules give a lone M6 wire 0.095 fF/um, one with
neighbours at the minimum spacing 0.267 fF/um and one with neighbours
0.096 um away 0.127 fF/um (a 400 um wire extracted on its own). The same
rules give a 0.16 um and a 0.288 um wide wire the resistance and
capacitance of a 0.032 um one, 11.9 ohm and 0.095 fF per um, so a wide
wire gains nothing at sign-off. The trunk's inner nets therefore route at
three times the minimum spacing on M6 and M7, which is taken at
0.35 ps/um, as measured on the west column (estimate).

.. list-table::
   :header-rows: 1

   * - Gates and trunk
     - Far-gate distance (um)
     - Far-gate arrival (ps, estimate)
     - Strobe slack (ps, estimate)
   * - north strip, minimum spacing (top run 13's topology)
     - 951 (282 up the west column, 669 east)
     - 527 (run 13: 548 to 556 on a die 34 um wider)
     - 123
   * - north strip, spaced trunk
     - 951
     - 394
     - 123
   * - channel under the lanes, minimum spacing
     - 822 (512 to the channel's centre, 310 along it)
     - 482
     - 68
   * - channel under the lanes, spaced trunk
     - 822
     - 349
     - 68

A north-strip gate and a channel gate differ only in the vertical run,
about 130 um or 46 ps. The plan takes the channel and the spaced trunk.
It reaches the gates about 85 ps ahead of the plan, which the tree stage
takes up with pad buffers at the trunk's root, while the spaced trunk in
the north strip would leave 41 ps for every error of the estimate. A slow
trunk cannot be mended after routing, whereas the strobe path is a signal
path that repair can buffer. The channel also puts each store's clock pin
about 25 um from its gate, against 145 um from the north strip.

How the tree is built
~~~~~~~~~~~~~~~~~~~~~

``flow/top/cts.tcl`` builds the top's tree itself rather than with the tree
builder, because the plan asks for different arrivals behind one gate (the
lane pin, the store and the registers) and the builder balances every sink
of a net alike. The steps are these:

#. A buffer at the root mux starts the trunk, and another starts the
   divider's branch. The trunk's repeaters stand at equal steps of at most
   180 um east along the south band and north to the channel at the die's
   centre, where a binary tree of repeaters reaches each lane gate. A
   branch from the centre runs along the channel to the ninth gate.
#. Behind each lane gate, the lane's ``core_clk`` pin hangs on the gate's
   output, and a branch runs west along the channel and down to the store's
   clock pin. The ninth gate drives a branch to each table and the engine's
   register tree.
#. The register trees (the engine, the ungated flops from the nearest gate's
   clock, the AXI registers from the axi_clk mux and each carrier's sample
   registers) split their sinks into four columns by x and four parts by y
   at every level, so every leaf is at the same depth. A leaf buffer drives
   at most 30 sinks, and a sink more than 40 um from its leaf gets a buffer
   of its own.
#. Chains of BUFx2 pad each group to its planned arrival: the trunk to the
   gates' 435 ps, then each gate, each store and table branch, the register
   trees and the sample delay lines. The divider is padded last, so that
   the AXI registers' mean lands on 714 ps. A chain's pads stand in chain
   order, in rows of eight that turn back under each other, from the
   group's pin towards the die's centre. Placed on one point, legalization
   scattered them, and top run 18's sample delay lines spanned 37 to 64 um
   of wire and arrived 16 ps early to 53 ps late, routed.
#. The nine falling-edge reset copies in the gate control hang on their own
   gate's clock and are padded to 100 ps after it. Each copy takes the
   synchronized reset in half a cycle and drives its gate's enable in the
   next half, so it stands between the two. As ordinary registers they
   launched 160 ps after the gate, and the enable paths missed by up to
   68 ps at sign-off on top run 15 while the paths into them kept 141 ps.
#. The ``axi_phase`` flop takes its clock from the nearest lane gate's
   input over a buffered branch west along the channel and south along the
   west edge, and is padded to 570 ps (see AXI clock).
#. After legalization the groups are measured again, and a group that
   legalization moved out of its window gains or loses pad buffers.
#. The trunk, the H-tree, the gate buffers' nets and the branches to the
   SRAMs, the divider and the register trees get the rule
   ``clock_spaced``, three times the minimum spacing on M6 and M7, where
   they span 20 um or more. Every clock net routes on M6 and M7. The
   register trees keep the default rule. In top run 6 a rule of double
   width and spacing on the inner nets made global routing overflow in
   the channel under the lanes, and in top run 15 global routing gave the
   spaced rule up one net at a time on the register trees and the sample
   clocks' pad chains (GRT-0273), five iterations a net.
#. The global routing stage can route the clock nets first, alone
   (``groute_clock_first`` in ``flow/top/settings/groute.tcl``, now off):
   globally, then in detail, with every signal net set aside. Routed beside the
   signals, the clock lost the spaced rule on nine nets in top run 18
   (GRT-0273), and the eastern H-tree nets took detours of up to 60 um over
   the SRAMs around the crowded channel, which brought gates 4 to 7 about
   35 ps later than gates 0 to 3 (149 um of wire on an 88 um H-tree leg).
   Alone, the clock routes globally in seconds without overflow, and in a
   trial on top run 18's tree the same leg took 88 um of M6. The signals
   then route around the clock's wires, which the detailed routing stage
   keeps. A clock net whose pins the stage's repair moves loses its
   wires and is routed with the signals. It is off because in top runs 22
   and 23 the clock's own detailed routing put the western 177 um of the
   trunk's last net on M2, which brought gates 0 to 3 70 ps after gates 4
   to 7, and because 2,658 of the 4,842 routed clock nets, 11 of the 14
   H-tree nets among them, lost their wires later in the stage although
   the clock's cells stood fixed. Both causes are open.

Wire delay is estimated at 14 ohm and 0.13 fF per um, the spaced trunk's
figures above (``clock_wire_rc`` in ``flow/top/settings/cts.tcl``). The
register trees route at the minimum spacing, so their groups are built
15 ps early (``register_tree_lag``, estimate), and a second lag setting
builds the core_clk groups early by what routing adds to the trunk, once a
routed run has measured it. The AXI registers are built a further 45 ps
early (``axi_routed_lag``), because top run 15's axi_clk registers came
45 ps later extracted than built, measured as the mean of early and late
arrivals before the ECO stage.

Strobe to gate
~~~~~~~~~~~~~~

``re_sos<k>`` arrives one cycle before the first RE of a symbol and must open
lane k's gate for the next edge, so the path from the port through an input
buffer and the AND-OR to the ICG's enable has one cycle minus the gate's
early clock. Design review R11 found it negative with RVT cells and the gate
clock 233 ps ahead of the mean. With the gate at 435 ps it is 160 ps ahead,
and the path crosses the lane row from the north edge to the channel.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - period
     - 813.8
   * - input delay, from the core_clk mean at 595 ps
     - -366
   * - gate clock ahead of the mean (595 - 435)
     - -160
   * - setup uncertainty
     - -25
   * - ICG setup, SLVT ICGx2 (top run 13)
     - -37.4
   * - OCV, 5% late on the 595 ps reference and 5% early on the 435 ps gate
       clock
     - -51.5
   * - left for the path
     - 173.9
   * - input buffer and AND-OR in SLVT (top run 13: 49.0 to 51.1 ps)
     - -51
   * - about 140 um from the north edge to the channel, one SLVT buffer
     - -50 (estimate)
   * - OCV, 5% late on the path
     - -5
   * - slack
     - about 68 (estimate)

The placement stage buffers long wires every 100 um (see Timing
closure) and then moves every cell on each strobe path to SLVT. The tree
and routing stages repair long wires again with LVT and RVT buffers,
which in top run 17 put three repeaters on each strobe and took 70 ps from
it, so the strobe nets are marked and held from repair after the swap.
The lanes block M1 to M5 only, so each strobe crosses its lane on M6 and
M7. The repair stage then makes each strobe's port buffer a BUFx16f
(SLVT) beside the north pin, which drives the wire across the lane, and
places every later cell of the path beside its gate; a buffer on the path
keeps only the next cell of the path, and its other loads go to the port
buffer's net. In top run 18 the wire buffer stood in the channel between
two lanes and the AND-OR 28 um from its gate, and re_sos4 missed by 18.5 ps
at sign-off. On top run 20's placement, with placement estimates at the
M6/M7 wire figures of 15 ohm and 0.20 fF per um and the planned clock
arrivals, the change moves the eight strobes from 74.7 to 114.4 ps to
103.6 to 124.2 ps.

The named check asks for at least 30 ps. Every picosecond that a gate's
clock arrives ahead of the plan comes off this slack, and every picosecond
after it moves the lane's flops later. A gate at the early edge of its
window (410 ps) leaves the strobe about 44 ps. The SDC reports these paths as the
group ``strobe_to_gate``, and ``flow/top/report.tcl`` reports each lane's
strobe slack, before the tree at the planned gate arrivals.

SRAM clocks
~~~~~~~~~~~

Each store is clocked from its lane's gate and the tables from the ninth
gate. Their clock pins are balanced sinks of the tree, planned at 550 ps, 45
ps ahead of the flops that feed them. The early clock gives the read path its
time (clock-to-output 218 ps, 240 ps with the 10% derate of a typical-only
view) and keeps the SRAMs inside the 100 ps window. At the fast corner the
offset shrinks to about half, and the SRAMs' 50 ps hold then needs delay
cells on their 1,636 inputs, about 2,500 hold cells in the top (estimate). A
branch leaves the gate output at about 475 ps, runs about 25 um west along
the channel and down to the store's clock pin at the top of its pin edge,
and is padded to 550 ps.

Sample clocks
~~~~~~~~~~~~~

smp_clk k enters on the north edge above lane k, passes its scan mux and a
delay line in the strip, and reaches the lane's ``smp_clk`` pin at 540 ps and
the top's 48 sample registers at 595 ps. The lane's smp_clk tree serves about
100 flops and takes 57 ps. Because the top has registers on every
smp_clk at 595 ps, the sample budget counts from a real mean arrival (design
review R12).

AXI clock
~~~~~~~~~

``axi_phase`` comes from a flop of its own beside the port, which toggles
with the divider, so the divider is no port register. The flop is clocked
at 570 ps, 25 ps ahead of the registers, for its port budget (see Top
ports). It has a branch of its own from the nearest lane gate's input,
padded to that arrival, so that its clock path, like the registers',
is mostly gate, buffers and wire. Hung on the root beside it with 30 pad
buffers, it came 75.0 ps before the core_clk port registers' mean at TT
and 107.5 ps at FF at sign-off on top run 18 (limit 40.7 ps), because the
chain of L cells scales with the corner apart from the tree.
The divider's clock
pin takes whatever arrival brings the AXI registers' mean to 714 ps. The
register file is spread over the south band, and its tree with the
divider's clock-to-output and the axi_clk mux takes about 400 ps, so the
divider's branch is padded to about 320 ps.

A path from core_clk to axi_clk sees the capture 119 ps late. With the 8 ps
uncertainty and 5% OCV on the 670 and 551 ps of clock path below the root
mux, it needs about 188 ps of path delay for hold at the slow corner. A path from
axi_clk to core_clk has 813.8 - 119 = 694.8 ps for setup. The divider's
reset behaviour is given in the interface specification under Clocks.

Timing budgets
--------------

Top ports
~~~~~~~~~

Every port budget counts from the mean clock arrival at the top's registers,
and every minimum delay is 0 ps. The specification gives budgets for the RE,
sample, DFE, coefficient and AXI ports. ``re_ready`` and the AXI outputs take
their interface's input figure, and ``coef_ready`` takes the coefficient
figure. The table is in the integration notes. The project sets these
budgets of its own.

``axi_phase``
  The AXI master beside the south-west corner reads ``axi_phase`` on
  core_clk. It gets the same time outside the block as the AXI outputs,
  650 ps. Its own flop stands beside the port and is clocked at 570 ps, 25 ps
  ahead of the mean, which leaves 813.8 + 595 - 650 - 25 - 570 = 163.8 ps
  for the flop's clock-to-output, the port buffer and the wire, or about
  105 ps after 5% OCV on both clock arrivals.

Scan ports
  In shift mode the tester and the block each take half of the 10 ns period,
  so ``scan_in``, ``scan_en`` and ``scan_out`` have 5,000 ps against the
  scan_clk mean. In func mode each chain port counts from its chain's clock
  with half of that clock's period.

Resets
  ``core_rst_n`` and ``axi_rst_n`` only clear the first stage of their
  synchronizer, whose release two more flops resample, so each has a bound
  of one period of its clock (813.8 ps and 1627.6 ps) and no hold relation.

Power words
  The held copy takes ``smp_power`` two core_clk cycles after the
  synchronized toggle changes, and the word stays for 2,048 samples, so the
  word and the toggle are bounded at one core_clk period (813.8 ps) with no
  hold relation.

Lane boundary
~~~~~~~~~~~~~

The lane is signed off alone, with budgets at its pins that count from the
mean arrival at its own registers (``constraints/agc_lane.func.sdc``). The
top's share of a boundary path is what it adds outside the lane, including
the OCV on the 475 ps of clock path in front of the lane's pin, which the
lane's own analysis does not see (about 5% of 475 ps on each side). On a path
between registers of the two levels each level takes about half of the
period, 407 ps, except where the table gives a reason.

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
     - 406
     - 366 at the top's pin, plus about 40 ps of port buffer and strip
   * - ``core_rst_n``, ``smp_power_held``, ``st_rdata``, ``mt_req_ready``,
       ``mt_rsp_*``, ``cfg_*``, ``scan_in[0]``
     - in
     - core_clk
     - 407
     - half the period. ``st_rdata`` needs about 245 of it (clock 45 ps
       early, 240 ps clock-to-output, about 50 ps of wire and buffer)
   * - ``scan_en``
     - in
     - core_clk
     - 20
     - changes only between modes with the clocks stopped, and is held low
       in func. The nominal delay keeps its paths timed.
   * - ``dfe_*``, ``st_*``, ``mt_req_valid``, ``mt_req_tag``, ``mt_req_re``,
       ``mt_req_im``, ``sts_*``, ``scan_out[0]``
     - out
     - core_clk
     - 407
     - half the period. The store needs about 205 ps of it (setup 55, clock
       45 early, hold cells 75, wire 30), and the DFE word from lane 0 to
       its relay register, halfway to the east bank, about 350 ps.
   * - ``lane_active``
     - out
     - core_clk
     - 450
     - reaches gate k's enable in the channel below the lane's south edge,
       about 40 um east of the pin, whose clock is about 160 ps ahead of the
       lane's flops. With ICG setup 40 ps
       and AND-OR and wire 50 ps, the top needs about 265 ps.
   * - ``smp_data``, ``scan_in[1]``, ``scan_out[1]``
     - in, in, out
     - smp_clk
     - 4,069
     - half the period
   * - ``smp_power``, ``smp_toggle``
     - out
     - smp_clk to core_clk
     - 407, no hold
     - the top takes the word at least two core_clk cycles after the
       synchronized toggle changes, so the lane's half of the one-period
       bound is enough
   * - ``core_rst_n`` into the smp_clk synchronizer
     - in
     - smp_clk
     - 813.8, no hold
     - clears all three flops of the synchronizer at once, and the release
       passes through them on smp_clk

Hold at the boundary is repaired on the top's side, so every minimum delay at
a lane pin is 0 ps.

Timing closure at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's setup misses are long wires across the die: lane DFE words to the
output bank at the east edge, the engine's request multiplexer and its
responses to the far lanes, and the AXI read address to the status picks.
The DFE words got a relay register on the way after top runs 17 and 18
(see East output bank), since about 700 um of routed wire takes more than
the cycle. The others are closed by the flow.
In top run 15 the placement stage met them on its wire estimate (32 ohm and
0.17 fF per um), but its repeaters stood 120 to 175 um apart, and on the
global routes a 174 um segment into the output bank took 229 ps. The flow
therefore closes them in these steps:

#. The select stage (``pick``, ``flow/top/pick.tcl``), right after global
   placement, moves every cell of the engine's request select (the AND-OR
   between the lanes' 68 request pins each and the 68 capture registers)
   onto the capture registers that it feeds. Global placement put each
   lane's gating cells beside that lane's pins, so the grant crossed the
   lane row to them and the selected bit crossed it back: grant[6] into the
   captures (about 450 um) was the worst path at sign-off on top runs 30
   to 32, and no ECO round closed it. After the move the
   grant's wires stay at the engine and each request wire runs from its
   lane pin to its capture register as one net, which placement repair
   buffers like any long wire. The stage checks that the select reaches
   only the 68 capture registers and no other cell.
#. Placement repair buffers every signal wire longer than 100 um
   (``max_wire_length`` in ``flow/top/settings.tcl``). At the estimate, a
   100 um segment costs about 0.65 ps per um, so a 650 um crossing takes
   about 420 ps of the 813.8 ps period. The tree stage and the test-enable
   fan-out stage apply the same limit to the cells that they move.
#. Global routing assigns layers by wire resistance to the worst 10% of
   nets (``-resistance_aware``), which in a trial on top run 17's tree took
   2.6 ns from setup TNS on the global routes.
#. Setup is repaired once more on the global routes' parasitics, in at
   most ten passes. Hold is left to the ECO stage.
#. The first ECO round (``eco``, ``flow/top/settings/eco.tcl``) repairs
   setup and then hold on the extracted routed layout, with the clock's
   cells and wires held, puts a delay buffer at every hold endpoint still
   within 25 ps in any scene where its setup slack allows, and routes
   every signal net again with the same layer assignment as global
   routing. Where the router ends its iterations with violations left,
   the nets that they name lose their wires and are routed again in one
   more pass of the router (``flow/top/route_mend.tcl``); every round
   does this.
#. The second ECO round (``eco2``, ``flow/top/settings/eco2.tcl``) starts
   from the first round's routed and extracted layout. It locks the
   registers and clock cells while it legalizes, and times the nets that
   it changes from placement. In order:

   - Clock nets over the slew limit: the loads over the limit move to a
     new buffer of the driver's master, half way between the driver and
     their centre. The tree stage gives each sink far from its leaf a
     path of its own from the leaf's net, and a leaf whose sinks lie in
     two far groups then drives a long star.
   - Pad buffers come off the roots of trees that routed later than the
     clock plan: two of the divider's (axi_clk) and one of those ahead
     of lane 4 (smp_clk4).
   - core_clk's port registers are brought to 8 ps inside sign-off's
     limit around the clock's mean: pads come off late leaves and go in
     front of early ones, and a late register whose leaf has no pad to
     give up hangs higher up its own chain of clock buffers, with a
     driver at the tap where it lies more than 30 um from it and further
     drivers at most 50 um apart on the line to it. The mend runs twice,
     the second time on the wires estimated after the first.
   - Useful skew: a register that misses setup takes pad buffers at its
     own clock pin, as many as its hold slack at FF (down to 5 ps) and the
     setup slack of the paths that it launches allow, at most three; a
     register that launches a failing path and is the only sink of a leaf
     with pads in front sheds pads. Port registers are left alone.
   - Up to two registers that launch five or more endpoints short of
     setup hang earlier on their own chain of clock buffers, by what the
     worst path lacks, as far as their input setup and 40 ps of hold
     debt on the paths that they launch allow.
   - Each lane's core_rst_n pin takes delay buffers until the reset
     reaches it 73 ps (SS) and 57 ps (FF), plus a 10 ps margin, after the
     late clock at the lane's smp_clk pin. This is the shift-mode removal
     check at the power meter's reset synchronizer, which the lane's
     functional views do not carry; the lane's own part of it comes from
     flat timing (``make check-flat-timing``).
   - A path mend walks the worst path of every endpoint short of setup.
     Each cell on it takes the SL flavour, and a stronger drive of its
     function where its output slew is over 45 ps; a change stays only
     where the worst of its endpoints gains and the hold slack through
     the cell keeps the margin. A load at the far end of a long wire with
     over 90 ps of slew gets a buffer half way, clear of blocks by 2 um,
     and half-way buffers that legalization moved more than 8 um off
     their line are taken out again. Hold repair's delay buffers and the
     lanes' reset buffers are left alone.
   - Setup repair by sizing, the slew mend on the extracted wires (a
     buffer or inverter at its largest size gets a BUFx16f beside it),
     hold repair with a 10 ps margin, and delay buffers at the endpoints
     still within 15 ps, also after the driver of an output port that is
     its net's only load and at a lane's input pin. An endpoint whose
     setup slack cannot keep the buffer takes it at the nearest input pin
     up its worst hold path whose setup slack can. An output whose setup
     slack cannot keep that buffer takes one clock pad at the register
     that launches it instead, where that register's launched setup, input
     hold and clock arrival within the port register limit allow.

   The first round's delay buffers stay where they are: on top run 33b,
   taking them off endpoints short of setup was followed by a crash in
   the timer.
#. The third ECO round (``eco3``) starts from the second round's routed
   layout with its settings, takes no more pads off the clock roots, and
   mends what the second round's routing left.

Hold is repaired in the ECO stage only, because only there each corner and
mode is timed in a scene of its own (func and shift, slow and fast). Where
two corners share a mode, OpenSTA gives the generated axi_clk the slow
corner's source latency at the fast corner too: in top run 15 that put
axi_clk 142 ps late at the fast corner, and the flow's fast hold read
-185.4 ps against sign-off's -56.6 ps. With four scenes the flow reads
sign-off's hold figures on run 15 (func -41.8 and -56.6 ps, shift -122.9
ps at SS). Hold repair stops on a few endpoints (RSZ-0064), so the stage
then puts delay buffers at each one's pin, round by round, where its setup
slack allows.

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
The flow writes the points on M7 where these straps cross the M7 straps of
the same net as the feed points of the ir check.

IR drop
~~~~~~~

The 3% per rail is shared as 1% in the lane and 2% in the top, 7 mV and
14 mV at the 0.7 V of the typical corner. The SRAMs are taken at 3 mW for
each store and 6 mW for each table, 36 mW in all.

The top's estimate below assumes a standard-cell density of 2.0 W/mm2, or
2.9 uA/um2 at 0.7 V, which the SRAMs reach (3 mW over 1,404 um2 is
2.1 W/mm2). The lanes stay well below it, because lane run 9 draws 4.92 mW
over 10,410 um2 (0.47 W/mm2), so the estimate is pessimistic over the lane
row.

.. list-table::
   :header-rows: 1

   * - Segment
     - Drop
   * - M7 strap between feed points 40 um apart, collecting 10.8 um of width
       at 0.74 ohm/um
     - 4.6 mV (estimate)
   * - M6 strap between M7 straps 10.8 um apart, collecting 5.4 um at
       1.3 ohm/um
     - 0.3 mV (estimate)
   * - top total with vias
     - about 6 mV against 14 mV (estimate)
   * - lane, measured with its M5 straps as supplies
     - 1.65 mV (0.24%) on VDD and 1.96 mV (0.28%) on VSS against 1% (lane
       run 9, sign-off run lane-full5)

The top's wire resistances are taken from the platform's RC figures, while
the ir check uses the kit's own, so the top's figures are estimates until its
ir check runs.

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
   * - register file on axi_clk, about 3,800 flops at 614.4 MHz, and its tree
     - 2%
   * - power meters and sample registers on smp_clk
     - 1%
   * - leakage at the typical corner
     - 3 to 5%
   * - total
     - 9.5 to 11.5%, against 15%

In lane run 9, leakage is 0.134 mW of the lane's 4.92 mW on the workload,
about 3%. ``scripts/check_idle_power.tcl`` measures the block's idle share.
If it comes out high, the first remedy is to gate the register file's write
groups, because they change only on a register write.

The ungated core_clk flops are about 2% of the core_clk flops (estimate),
well inside the 5% that the specification allows.
``scripts/check_gated_share.tcl`` counts them on the netlists.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps LVT first, with RVT and SLVT allowed, and the first flavour
gives the flops and clock buffers. SLVT is used on the strobe path, in the
lane's clock buffers where the 150 ps tree needs it, and by timing repair.
Lane run 9 has 23.0% SLVT cells, against the limit of 35%. The top's share is
counted by ``scripts/check_slvt.tcl`` once its layout is routed.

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
whose test enable is constant, so the shift constraints hold ``scan_en`` high
at the flops and the lanes only, and the shift paths behind the gates are
timed and get hold repair (design review R15).

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Level
     - Clock root
     - Flops
   * - 2k
     - lane k
     - core_clk
     - about 3,790 (lane run 9's tree reaches 3,893 clock pins, about 100
       of them on smp_clk)
   * - 2k + 1
     - lane k
     - smp_clk
     - about 100
   * - 16
     - top
     - core_clk, all nine gates and the ungated flops
     - 3,555 (top run 6)
   * - 17
     - top
     - axi_clk, then the sample registers of smp_clk0 to 7
     - 3,838 and 384, with 8 lockup latches (top run 6)

Each lane chain stays in one clock root. The top has ten roots and two
chains, so chain 17 passes from axi_clk to each smp_clk group through a
low-transparent lockup latch clocked by the previous root. The reset
synchronizers, the axi_clk divider and the nine falling-edge reset copies
beside the gates are not scanned (the kit has no falling-edge scan flop),
and no chain ends on a synchronizer's first stage. The longest chain,
chain 17, sets the shift length, 4,230 cycles or 42 us at 100 MHz.

Results
-------

Sign-off measures timing, insertion and skew of each level's own registers,
port skew, slew, routing, IR drop and power. The project's own checks cover
the rest: ``scripts/check_floorplan.tcl`` (utilization, keep-outs, pin sides,
macro orientation, chains and layers), ``flow/top/check_clock_plan.tcl``
(routed arrivals against ``flow/clock_plan.csv``),
``scripts/check_insertion.tcl``, ``scripts/check_clock_slew.tcl``,
``scripts/check_idle_power.tcl``, ``scripts/check_gated_share.tcl`` and
``scripts/check_slvt.tcl``, and flat timing across the levels. The design
review lists which check covers each of its findings.

Lane
~~~~

The lane figures come from lane run 16 at its new outline, in its whole
sign-off run (``build/signoff/lane16b``, SIGNOFF PASS). Power and IR drop
use the activity of the testbench's ``+test=workload`` run at the typical
corner, from a simulation without cell delays, so glitch power is not
included.

.. list-table::
   :header-rows: 1

   * - Item
     - Lane run 16
     - Limit
   * - setup slack, slow corner
     - +5.0 ps
     - 0
   * - hold slack, fast corner
     - +3.8 ps
     - 0
   * - core_clk insertion at the slow corner, from the pin
     - 128.9 ps mean, skew 19.9 ps (``scripts/check_insertion.tcl``)
     - 121 ps (plan), 80 ps skew
   * - port register skew, slow corner (sign-off's figure)
     - 76.5 ps
     - passes sign-off's clocks check
   * - clock slew
     - 36.0 ps
     - 60 ps
   * - utilization, routed
     - 58.0%
     - 58%
   * - die
     - 76.68 x 121.50 um, 9,316.6 um2
     - 9,000 to 9,400 um2
   * - power, ``+test=workload``, typical corner
     - 7.95 mW
     -
   * - static IR drop, worst rail
     - 0.36%
     - 1%
   * - SLVT cells, at global routing (flow's count)
     - 23.2%
     - 35%

Top
~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 727.92 x 291.06 um, 2.501:1 (top run 15's floorplan on lane run 16)
   * - own logic
     - 41,238 logic cells, 46,918 with buffers, against 48,000 (top
       synthesis)
   * - setup WNS after placement, slow corner
     - **measured in** ``runs/top_place.rst``
   * - routed setup and hold, flow's extraction
     - -182.6 ps (SS), -44.7 ps (SS) and -185.4 ps (FF), top run 15
   * - gates, extracted
     - 432.7 to 440.0 ps before the ECO stage, 416.3 to 424.2 ps after it
       (plan 435), top run 15
   * - clock plan misses, routed
     - 115 (``runs/top15_clock_plan_routed.rst``), top run 15
   * - IR drop, idle power, SLVT share on the new outline
     - not yet run

The top is not signed off. ``runs/clock_plan15.rst`` gives top run 15's
figures and what limits them.
