Top run 38: the top from synthesis on the RTL of 08637e2 with the ECO of 2f0df65
=================================================================================

Top run 38 is top run 37's flow again on the RTL of 08637e2 and lane run
18's views, with the ECO of 2f0df65, in which the lane reset pads and the
hold mend put their buffers in by the database's own calls instead of the
resizer's insert_buffer, which stopped run 37's third round with EST-0104.
The hold mend acts in the first round too, so run 38's figures may part
from run 37's from the first round on.

The machine had been replaced and its build folder lost, so ``make lane
LANE_THREADS=4`` rebuilt lane run 18 first (16:30 to 18:11 UTC, with
routing from 16:45 to 17:34 and the routed spacing check and its repair
after it): final slow setup +11.4 ps and fast hold +6.7 ps, as recorded
for lane run 18. ``make top TOP_BUILD=build/top TOP_THREADS=12`` then ran
from a clone at 2259d52 (19:54 UTC on). Beside it, the lane's whole
sign-off run ``signoff run signoff/agc_lane.toml -j 3 --out
build/signoff/lane18`` (19:56 to 20:51) gives SIGNOFF PASS again:
28 checks passed, setup +14.9 ps and hold +4.4 ps, and its record check
finds the figures of runs/signoff.csv.

Flow so far
-----------

From ``build/top/logs``: synthesis 63,547 um2, detailed placement
-42.0 ps of slow setup, and after the tree (20:21 to 21:24 UTC, beside a
CI trial) -29.3 ps of slow setup and -127.4 ps of fast hold, all as top
runs 36 and 37. The run went on through the fan-out stage (21:24) and
was stopped at 21:27 in the scan clock stage, to free the cores for a CI
trial of the ECO script before landing; it had no more time to route
in this session.
