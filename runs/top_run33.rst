Lane run 17 and top run 33: a rebuild from committed files, with the select stage
==================================================================================

The build folder of the earlier runs was not on this machine, so every
level was rebuilt from committed files: the lane with ``make lane`` and the
top with ``make top``, each from an empty build folder. Top run 33 is the
first top built in one pass from synthesis on, and the first with the
select stage (``flow/top/pick.tcl``).

Lane run 17
-----------

``make lane`` (6 threads) at 58d80c1, whose lane inputs are those of every
later commit named here, took 47 minutes from synthesis to the views
(04:57 to 05:44 UTC): 36,810 cells after synthesis, 0 router violations,
the flow's final slow setup +8.4 ps and fast hold +7.1 ps.

``signoff run signoff/agc_lane.toml -j 4 --out build/signoff/lane17``:
**SIGNOFF PASS** (28 passed; not applicable: frozen, macros, antenna,
rebuilt, levels, faults). Every figure in its report equals lane run 16's
row in runs/signoff.csv (setup +5.014 ps, hold +3.837 ps, 162,570 um of
wire, 7.953 mW), so the rebuild reproduced lane run 16 and the top is
built on the same lane views as runs 17 to 32.

The select stage
----------------

The engine captures the granted lane's request (68 bits) through an
AND-OR select of the eight lanes. Global placement put each lane's gating
cells beside that lane's pins, so the grant crossed the lane row to them
and the selected bit crossed it back; grant[6] into the captures was the
worst path at sign-off on top runs 30 to 32. The select stage, right after
global placement, moves the select's cells onto the capture registers
that they feed (doc/plan.rst, timing closure at the top).

Judged at placement, after the repair stage, with
``scripts/query_select.tcl`` (slow corner, placement estimates, ideal
clocks) on run 33's own global placement:

.. list-table::
   :header-rows: 1

   * - After the repair stage
     - Without the stage
     - First version (5c33e3a)
     - Second version (d38eea2)
   * - worst capture register
     - +14.8 ps (capture_im[4])
     - +36.2 ps (capture_re[1])
     - +270.6 ps (capture_re[1])
   * - mean of the 68 capture registers
     - +230.2 ps
     - not measured
     - +353.8 ps
   * - mt_req_ready, lanes 0 to 7
     - +22.2, +48.2, +101.1, +127.4, +106.8, +23.2, +19.7, +19.8 ps
     - +14.6, +10.9, +99.8, +104.6, +90.7, +23.2, +10.7, +12.1 ps
     - +18.7, +29.4, +52.4, +102.7, +57.3, +25.5, +23.5, +19.6 ps
   * - slow setup WNS of the stage
     - -4.8 ps
     - -4.8 ps
     - -4.8 ps

"Without the stage" ran the stitch and repair scripts on run 33's
``place.odb`` in a session of their own. The first version moved 849 cells,
among them the buffers that timing-driven global placement keeps on the
select's nets, which stayed where the select had stood: grant[1] still
reached capture_re[1] through ten buffers by way of lane 1 (a query of
its path). The second version first takes those buffers out (509 on the
request wires and inside the select, 29 between the grant's last logic
cell and the select) and moves 340 cells, 48.2 um on the mean and 305.9
um at most; repair then buffers the request wires from each lane pin to
its register. The first version's figures are from a query whose
register set also held the later stage_tag bits, so its mean is left out;
its ten worst registers were all capture_re and capture_im bits.

The stage's checks were seen to fail on a bad input: with lane 3's
``mt_req_re[5]`` cut off its net in a copy of ``place.odb``, the stage stops
with ``pick: found 543 connected request pins on the lanes, expected
544``.

The ready pins are not helped by the stage: each lane's ``mt_req_ready``
is grant[k] itself, launched at the arbiter (about x = 358 um) and
crossing to the lane, where the lane's view asks for 219.6 ps of setup.
Lanes 0 and 7, the farthest, keep about +19 ps on the placement estimate.

Top run 33
----------

``make top`` (8 threads) from a checkout of 5c33e3a, restarted at d38eea2
from the select stage on. Top synthesis took 2 minutes (47,703 cells of
the top's own). Stage figures from the flow's logs (slow setup on
placement estimates up to the tree, on global routes after):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Note
   * - place
     - -105.8 ps / -1.87 ns
     - timing-driven, density 0.40
   * - pick
     - -456.0 ps / -11.28 ns
     - the request wires unbuffered until repair
   * - repair
     - -4.8 ps / -4.8 ps
     -
   * - detail
     - -24.9 ps / -60.6 ps
     -
   * - cts
     - -174.5 ps / -67.96 ns; hold -94.7 ps (fast)
     - the table data enables from tbl_done (u_regs/tbl_data), as on top
       run 21 after its tree (-174.5 ps / -68.30 ns, runs/top_run20_24.rst)
   * - groute
     - -305.3 ps / -134.86 ns before repair, -127.6 ps / -30.28 ns after
       it; hold -87.7 ps (fast)
     - the table data enables from tbl_done (-127.6 ps), grant[0] into lane
       0's ready pin (-109.8 ps), the core reset synchronizer into the
       divider (-109.3 ps), grant[4] into the engine gate's enable (-82.1
       ps), grant[6] into lane 6's ready pin (-78.2 ps); no capture
       register among the worst; strobes -50.0 ps (lane 1), -21.2 ps (lane
       4) and -15.7 ps (lane 0) on the global routes

The tree stage of the first start (5c33e3a) was not stopped with its make
and ran on beside the second start's until about 06:54 UTC, both writing
``logs/cts.log``. The second session wrote ``cts.odb`` last (06:57:38), and
the buffers that the second version of the select stage took out are
absent from it and from ``fanout.odb``. The tree stage's figures above are
therefore from a query of ``cts.odb`` with the tree stage's clock wire
setting, not from the mixed log.

Global routing ended with congestion allowed after 5 iterations: 2,198
overflow in the first pass (M6 1,120, M7 724, M2 153), mostly in the
channel under lanes 3 to 6 (y about 160 um, x 350 to 550 um), where the
congestion report names the lanes' request wires (mt_req) in 805 of its
entries. The select stage sends each lane's 68 request wires along that
channel to the capture registers.

Detailed routing (07:47 to 08:30 UTC) left 0 violations despite the
global routing's overflow (``runs/top33_routed.png``, made by
``flow/top/image.tcl`` from ``route.odb``). The first ECO round's timing of the routed and
extracted layout before its changes (``reports/eco_before.setup.rpt``,
``eco_before.hold.rpt``):

- **slow setup -86.0 ps**; the earlier top runs whose figure before the
  ECO runs/index.rst records read -143.0 to -323.6 ps. Every path under -40 ps starts at the
  arbiter's grant: grant[4] into the engine gate's enable (-86.0 ps,
  through the grant's fan-out buffers, one of them a BUFx2 of 75.6 ps, to
  the engine's OR5 of the grants), grant[6] into lane 6's ready pin
  (-77.9 ps) and grant[0] into lane 0's (-49.5 ps). Then the table writes
  from tbl_req (-35.6 ps) and the AXI read data from read_addr (-26.1 ps).
  No capture register is among the worst paths.
- Strobes: lane 1 +7.6 ps, lane 4 +18.8 ps, lanes 0, 6 and 7 +42.3 to
  +52.3 ps (the flow's figure, before the ECO's strobe steps).
- Hold before repair: -32.3 ps (func SS), -56.5 ps (func FF), -99.5 ps
  (shift FF, lane 7 into the power_sync registers).

The first ECO round (``eco``, 08:30 UTC) was stopped at 09:19 in its
detailed routing, to give its cores to run 33b; run 33's databases after
``route.odb`` are not kept as results. Up to there, from
``logs/eco.log``: hold repair found 2,545 endpoints with hold
violations and inserted 1,177 buffers (func SS -113.0 to -75.3 ps in its
own table, RSZ-0064); the hold mend then ran six rounds without
converging (2,055, 1,494, 1,472 and then about 1,490 endpoints under its
25 ps margin each round, 1,971, 1,252, 1,159 and about 1,100 delay buffers
a round), 7,696 delay buffers in all, and the round left 53,404 signal
nets to route again. Top run 24's first round took 570 mend buffers and
converged (runs/top_run20_24.rst). Why the mend does not converge here
was not found.

Buffer removal in front of the lane pins
----------------------------------------

grant[0] into lane 0's ready pin read -109.8 ps on the global routes: its
last buffer (a BUFx12f at x = 269 um) drove the 187 um to the pin at 468
ps of slew. The repair stage's repair_design had left it 95 um from the
pin. A trial on run 33's ``stitch.odb`` in a session of its own (repair_design
with the stage's 100 um limit, then repair_timing with buffer removal
alone) took 35 buffers out and left grant[0] and grant[6] 169 and 177 um
from their last buffer to lanes 0 and 6's ready pins: on placement
estimates the unbuffered wire reads faster. On the global routes 25 lane
input pins lay over 110 um from their driver: the two ready pins and 23
response level and tag pins of lanes 0 to 2, up to 365 um. Two of those,
lane 0's mt_rsp_level[0] and [4], lay 100 um from their driver in the
same trial, also after the buffer removal; the tree stage's setup repair
took 14 buffers out and the global routing stage's 125.

05294f0 runs the setup repair of the repair, tree and global routing
stages without buffer removal (the ECO's repair already ran without it).
Top run 33b, in ``build/top33b``, takes run 33's databases up to the scan
stitch and runs from the repair stage on at 05294f0 (8 threads).

Run 33b to its global routes (its detailed routing started at 09:45 UTC
and was running at this record):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 33
     - Run 33b
   * - repair (placement)
     - -4.8 ps / -4.8 ps; lane 0 ready +18.7 ps
     - -4.8 ps / -4.8 ps; lane 0 ready +15.3 ps
   * - cts
     - -174.5 ps / -67.96 ns
     - -112.3 ps / -45.62 ns
   * - groute before repair
     - -305.3 ps / -134.86 ns
     - -259.8 ps / -94.47 ns
   * - groute after repair
     - -127.6 ps / -30.28 ns; grant[0] into lane 0 -109.8 ps
     - -142.0 ps / -31.19 ns; grant[0] into lane 0 -70.2 ps
   * - first global routing pass, overflow
     - 2,198
     - 2,241

Run 33b's figures are from its logs (``build/top33b/logs``) and, for the
ready pin, ``scripts/query_select.tcl``; on the placement estimate the
ready pin reads slightly worse without buffer removal, as expected from
the cause above. Its worst path before repair on the global routes is
lane_rst_n[7] into carrier 0's power_sync registers (-259.8 ps); the
report lists five paths a group, and the grant's paths are not among
them.

After repair on the global routes run 33b's worst paths are the table data
enables from tbl_done (-142.0 ps), coef_valid into the engine gate's
enable (-85.1 ps) and grant[0] into lane 0's ready pin (-70.2 ps, from
-109.8 ps on run 33).
