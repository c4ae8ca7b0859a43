Columnar-AGC interface specification
====================================

Columnar-AGC measures the tracking reference signal (TRS) bursts of eight
carriers and presets each carrier's gain, timing, frequency and channel
estimator filter before data arrives. Each carrier has its own lane
(``u_lane0`` to ``u_lane7``, module ``agc_lane``). The top (``columnar_agc``)
holds the TRS stores, a shared metric engine, the filter tables, the AXI4-Lite
registers and the regional clock gates.

This document specifies what you see at the ports and registers, with every
number that a testbench needs. Numbers are decimal unless written in hex
(``0x``). Signed values are two's complement. ``>>>`` is an arithmetic shift
right (floor), ``sat_sN(v)`` clips ``v`` to the signed N-bit range and
``sat_uN(v)`` clips it to ``0 .. 2^N - 1``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Relation
   * - ``core_clk``
     - port
     - 1228.8 MHz (813.8 ps)
     - reference
   * - ``axi_clk``
     - ``core_clk`` divided by two inside the top
     - 614.4 MHz
     - synchronous to ``core_clk``, phase on ``axi_phase``
   * - ``smp_clk0`` to ``smp_clk7``
     - one port per carrier
     - up to 122.88 MHz
     - asynchronous to every other clock
   * - ``scan_clk``
     - port
     - 100 MHz
     - shift mode only

``axi_phase`` is the state of the ``axi_clk`` divider. It is 0 in a
``core_clk`` cycle exactly when the edge that ends the cycle raises
``axi_clk``, also across the release of a core reset. A bus master on
``core_clk`` therefore updates its AXI outputs, and samples the block's, only
at ``core_clk`` edges that end a cycle in which ``axi_phase`` is 0. Those are
the rising edges of ``axi_clk``.

The divider runs at all times, also during a core reset, and toggles at every
``core_clk`` edge except edge 4 of a core reset's release (see `Resets`_), at
which it is set to 1. ``axi_phase`` is therefore 1 in the cycle after edge 4,
and ``axi_clk`` falls at edge 5 and rises at edge 6 and every second edge
after it. Where ``axi_phase`` is 0 in the cycle before edge 4, ``axi_clk``
rises at edge 4. Where it is 1, the high phase that began at edge 3 lasts one
``core_clk`` cycle longer. A low phase is never stretched and a high phase
never shortened. The phase is unknown from power-up until the first core
reset has ended, so at power-up you must release ``core_rst_n`` first and
``axi_rst_n`` at least 4 ``axi_clk`` cycles later.

Top ports
---------

Every RE stream, sample and DFE port exists once per carrier ``k`` (0 to 7).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - main clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_phase``
     - out
     - 1
     - ``core_clk``
     - state of the ``axi_clk`` divider
   * - ``smp_clk<k>``
     - in
     - 1
     -
     - sample clock of carrier ``k``
   * - ``smp_data<k>``
     - in
     - 48
     - ``smp_clk<k>``
     - one time-domain sample of two antennas
   * - ``re_valid<k>``
     - in
     - 1
     - ``core_clk``
     - RE transfer request
   * - ``re_sos<k>``
     - in
     - 1
     - ``core_clk``
     - symbol-start strobe, one cycle ahead of the symbol's first RE
   * - ``re_data<k>``
     - in
     - 44
     - ``core_clk``
     - one TRS resource element of two antennas
   * - ``re_ready<k>``
     - out
     - 1
     - ``core_clk``
     - RE transfer accept
   * - ``dfe_valid<k>``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse with a new DFE word
   * - ``dfe_word<k>``
     - out
     - 40
     - ``core_clk``
     - gain, timing and frequency word
   * - ``coef_valid``, ``coef_ready``
     - out, in
     - 1
     - ``core_clk``
     - coefficient stream handshake
   * - ``coef_data``
     - out
     - 256
     - ``core_clk``
     - 16 taps of 16 bits, tap 0 in bits 15:0
   * - ``coef_carrier``
     - out
     - 3
     - ``core_clk``
     - carrier of the beat
   * - ``coef_set``
     - out
     - 1
     - ``core_clk``
     - 0 for the frequency-direction set (table 0), 1 for the time-direction set (table 1)
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``s_axi_*``
     - 
     - 
     - ``axi_clk``
     - AXI4-Lite slave, 16-bit address, 32-bit data, no ``prot`` signals
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - test clock and controls, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18
     - ``scan_clk``
     - scan chains, two per lane (bits ``2k`` and ``2k+1``) and two in the top (bits 16 and 17)

Sample and RE formats
~~~~~~~~~~~~~~~~~~~~~

``smp_data<k>`` holds 12-bit signed I and Q of antennas 0 and 1:
``{a1_q, a1_i, a0_q, a0_i}`` with ``a0_i`` in bits 11:0. Every ``smp_clk<k>``
rising edge carries one sample.

``re_data<k>`` holds 11-bit signed I and Q of antennas 0 and 1 in the same
order, ``a0_i`` in bits 10:0.

RE stream
---------

A transfer takes place in a ``core_clk`` cycle in which ``re_valid<k>`` and
``re_ready<k>`` are both high. ``re_ready<k>`` is high whenever carrier ``k``
is enabled (``EN``) and the core side is out of reset, so the stream never
stalls in normal operation.

``re_sos<k>`` is high for one cycle, one cycle before the transfer of the
first RE of a TRS symbol. It is sampled whether or not ``re_valid<k>`` is
high. A TRS symbol is exactly 819 REs, in subcarrier order, transferred with or
without idle cycles between them. The RE index ``n`` counts 0 to 818 within a
symbol. An RE transferred outside a burst, or after a symbol's 819th RE and up
to the next strobe, is discarded.

Bursts
~~~~~~

A burst is the set of TRS symbols that a carrier receives inside one open
window. Software opens the window by setting ``WINDOW`` in ``CTRL<k>`` and
closes it by clearing the bit.

1. The carrier is armed when its window opens while ``EN`` is set and the core
   side is out of reset. A window that was already open when ``EN`` was set or
   when a core reset ended does not arm the carrier, and the lane waits for the
   next window. Closing the window, clearing ``EN`` and a core reset disarm the
   carrier.
2. The first strobe on an armed carrier starts a burst and disarms the carrier.
   The burst configuration (``BURST<k>``, ``AGC<k>``, ``LOOPS<k>``,
   ``CINIT<k>_0`` to ``_3``, all active copies) and the held power word are
   latched at that strobe.
3. The burst receives ``SYMS`` symbols (1 to 4; 0 counts as 1 and 5 to 7 as 4).
   Every symbol starts with its own strobe. Strobes after the last symbol of a
   burst are ignored until the next window.
4. The burst is abandoned if, before its last symbol has been received, the
   window closes, ``EN`` is cleared, or a strobe arrives before the current
   symbol's 819th RE. An abandoned burst sends no DFE word and no coefficients,
   leaves the loop states unchanged, and increments ``STAT_BURSTS<k>`` field
   ``ABANDONED``. Metric operations already requested are completed and their
   results dropped.
   A strobe in the same cycle as a symbol's 819th RE does not abandon it, and
   an RE transferred in the cycle of a strobe belongs to the previous symbol.
   A strobe on an armed carrier starts a burst from the cycle before
   ``dfe_valid<k>`` of the previous burst, and from at most 38 ``core_clk``
   cycles after the event that abandoned the previous burst (the cycle of the
   strobe, or the cycle in which ``CTRL<k>`` takes effect). Before that it
   starts nothing and disarms the carrier.
5. Once its symbols are received, a burst completes whatever the window does,
   also when the window closes in the cycle of the last RE.
   It sends its metric operations, its binning request, then its DFE word, and
   increments ``STAT_BURSTS<k>`` field ``COMPLETED``.

Lane processing
---------------

All figures below are exact. The reference model in ``model/`` implements
them and the testbench compares the DFE words and coefficient beats with it.

Normalization
~~~~~~~~~~~~~

The held power word ``P`` (24 bits, see `Power meter`_) latched at the burst's
first strobe sets the gain for the whole burst. Let ``e`` be the index of the
most significant set bit of ``P`` (``e = 0`` when ``P`` is 0 or 1) and ``m``
the three bits below it (``m = (P << 3 >> e) & 7``, zero when ``e < 3`` takes
bits from below bit 0). Then

.. code-block:: text

   g  = GAIN_TABLE[(e & 1) * 8 + m]                  (10 bits)
   sh = (e >> 1) + NORM_SHIFT                        (0 to 26)
   y  = clip((x * g + (sh > 0 ? 1 << (sh - 1) : 0)) >>> sh, -127, 127)

for each 11-bit component ``x`` of an RE. ``GAIN_TABLE[i] =
round(1023 / sqrt((1 + m / 8) * 2^o))`` for ``i = 8 * o + m``:

.. code-block:: text

   o = 0:  1023  964  915  872  835  803  773  747
   o = 1:   723  682  647  617  591  567  547  528

The bound is symmetric, so that a descrambled component always fits 8 bits.
An RE is saturated when any of its four components clips, that is when the
shifted value lies outside -127 to 127. ``STAT_SAT<k>``
shows the number of saturated REs of the last completed burst.

Descrambling
~~~~~~~~~~~~

The pilot sequence of symbol ``s`` of the burst (``s`` = 0 to 3) is the Gold
sequence ``c`` of length-31 LFSRs (x1 polynomial ``x^31 + x^3 + 1``, x2
polynomial ``x^31 + x^3 + x^2 + x + 1``, ``Nc = 1600``) with x1 initialized
to 1 and x2 to ``CINIT<k>_s``. RE ``n`` uses ``c(2n)`` and ``c(2n+1)``:

.. code-block:: text

   a = 1 - 2 c(2n)
   b = 1 - 2 c(2n+1)
   I' = (a I + b Q) >>> 1
   Q' = (a Q - b I) >>> 1

for each antenna, where ``I`` and ``Q`` are the normalized 8-bit components.
``I'`` and ``Q'`` are 8-bit signed. Below, ``x0(n)`` and ``x1(n)`` are the
descrambled REs of antennas 0 and 1 as complex numbers.

Correlations
~~~~~~~~~~~~

For each symbol ``s`` of the burst the lane accumulates, over the 819 REs,

.. code-block:: text

   F_k(s) = sum over n = d .. 818 of  x0(n) conj(x0(n-d)) + x1(n) conj(x1(n-d)),   d = 2^k, k = 0 .. CORR_LAGS-1
   T(s)   = sum over n = 0 .. 818 of  x0(n) conj(p0(n))   + x1(n) conj(p1(n)),     s >= 1
   P(s)   = sum over n = 0 .. 818 of  |x0(n)|^2 + |x1(n)|^2

where ``p0`` and ``p1`` are the descrambled REs of symbol ``s - 1`` of the same
burst, read back from the TRS store. Symbol 0 is the reference symbol and has
no ``T``. Every sum is exact (28-bit signed accumulators cannot overflow).
``CORR_LAGS`` is 3 in this release, so ``d`` is 1, 2 and 4.

Metric operations
~~~~~~~~~~~~~~~~~

At the end of symbol ``s`` the lane requests one metric operation for each
``F_k(s)`` (tag ``k``), one for ``T(s)`` when ``s >= 1`` (tag 6) and one for
``P(s)`` (tag 7, imaginary part 0), in that order. Each returns a level ``L``
and an angle ``A`` (see `Metric engine`_). Below ``LF_k(s)``, ``LT(s)`` and
``LP(s)`` are the levels, and ``AF_k(s)`` and ``AT(s)`` the angles read as
signed 16-bit numbers.

Burst results
~~~~~~~~~~~~~

With ``N`` symbols in the burst, ``R(1) = 256``, ``R(2) = 128``, ``R(3) = 85``,
``R(4) = 64`` and ``K = CORR_LAGS - 1``:

.. code-block:: text

   p_avg = (sum_s LP(s)) * R(N) >> 8
   err_g = sat_s17(TARGET - p_avg)
   err_t = (sum_s AF_0(s)) * R(N) >>> 8
   err_f = N == 1 ? 0 : (sum_{s>=1} (AT(s) * SR(SPACING_{s-1}) >>> 8)) * R(N-1) >>> 8
   ds    = sat_u16(min(2^18 - 1, sum_s sum_{k=1..K} max(0, LF_0(s) - LF_k(s))) * R(N) >> 8)
   dop   = N == 1 ? 0 : sat_u16((sum_{s>=1} max(0, LP(s) - LT(s))) * R(N-1) >> 8)
   snr   = sat_u16((sum_s max(0, LP(s) - LF_0(s))) * R(N) >> 8)

``SPACING_j`` is the symbol distance between symbols ``j`` and ``j + 1`` of
the burst, from ``BURST<k>``, and ``SR(d) = round(256 / d)`` for ``d`` = 1 to
15 with ``SR(0) = 0``:

.. code-block:: text

   256 128 85 64 51 43 37 32 28 26 23 21 20 18 17

Correlations of different spacings are therefore
scaled before they are combined. The delay-spread metric ``ds`` adds the decay
of every lag against lag 0, and its sum is clipped to 18 bits before it is
scaled.

Loops and DFE word
~~~~~~~~~~~~~~~~~~

Each lane keeps three loop integrators, which only a core reset clears:

.. code-block:: text

   int_g = sat_s20(int_g + ((err_g * KI) >>> 6))
   gain  = sat_u8(128 + ((((err_g * KP) >>> 8) + int_g) >>> 6))
   int_t = sat_s22(int_t + ((err_t * KT) >>> 8))
   time  = sat_s14(int_t >>> 4)
   int_f = sat_s24(int_f + ((err_f * KF) >>> 8))
   freq  = sat_s18(int_f >>> 2)

``gain`` uses the updated ``int_g``, and likewise for ``time`` and ``freq``.
``KP``, ``KI``, ``KT`` and ``KF`` are unsigned 8-bit. The DFE word is
``{gain[7:0], time[13:0], freq[17:0]}`` with ``freq`` in bits 17:0.
``dfe_valid<k>`` is high for exactly one cycle per completed burst and
``dfe_word<k>`` holds its value until the next one. A core reset clears
``dfe_word<k>`` to 0. DFE words never wait for
the coefficient stream.

Binning and filter index
~~~~~~~~~~~~~~~~~~~~~~~~

After the last symbol's responses the lane sends a binning request (tag 8)
with ``ds``, ``dop`` and ``snr``. The metric engine forms

.. code-block:: text

   ds_bin  = number of i in 0..6 with ds  >= TH_DS[i]
   dop_bin = number of i in 0..6 with dop >= TH_DOP[i]
   snr_bin = number of i in 0..2 with snr >= TH_SNR[i]
   index   = {ds_bin[2:0], dop_bin[2:0], snr_bin[1:0]}

from the threshold registers as they were one ``core_clk`` cycle before the
request is served, and
writes the index into the carrier's pending slot. The lane's DFE word leaves
after the binning response.

Coefficient stream
------------------

Each carrier has one pending slot. A carrier whose slot is pending is served
by reading word ``index`` of table 0 and then of table 1, and sending them as
two beats with ``coef_set`` 0 and 1 and ``coef_carrier`` set to the carrier.
Pending slots are served in round-robin order starting after the last carrier
served (carrier 0 first after a reset). The reads of an index have started
once its table 0 read has been issued. A new index for a carrier replaces a
pending index whose reads have not started, and is kept as a new pending index if the reads of the old one
have started. ``coef_valid`` follows AXI-Stream rules: once high it stays high
with stable data until ``coef_ready`` is high at a rising edge. Every beat
leaves exactly once, and each carrier's two beats leave one after the other,
table 0 first, with no other beat between them. A carrier's beats can leave
before or after its DFE word. With ``coef_ready`` held high, each carrier's
beats leave within 2,500 cycles of its last RE, with all eight carriers
ending a burst together.

A table word is 16 taps of signed 16 bits. A beat always carries a whole word
as it stood at one moment, either before or after any AXI write to it, never
a mix.

Metric engine
-------------

The engine serves requests from the eight lanes, one per cycle, in round-robin
order starting after the last lane served (lane 0 first after a reset). It
accepts at most one request of a given lane every second cycle, and answers
every request exactly 22 cycles after the cycle in which it was accepted. Requests of one lane are served and
answered in order. A request of tag 0 to 7 carries a complex value
``(re, im)`` of two 32-bit signed numbers and is answered with a level and an
angle, computed as follows.

.. code-block:: text

   if re < 0:  x = -re, y = -im, z = 0x8000
   else:       x =  re, y =  im, z = 0
   for i in 0 .. 15:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
   angle = z mod 2^16
   level = x == 0 ? 0 : ((256 * msb(x) + frac8(x)) * 1541) >> 8

``x``, ``y`` use 35-bit signed arithmetic, and the shifts are of the values
before the step. ``ATAN[i] = round(65536 * atan(2^-i) / (2 pi))``, which is

.. code-block:: text

   8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1 1 0

``msb(x)`` is the index of the most significant set bit and ``frac8(x)`` the
eight bits below it (zero-filled when ``msb(x) < 8``). The level is about
``20 log10(1.647 |v|)`` in units of 1/256 dB, unsigned 16 bits. The angle is
in units of 1/65536 turn.

A request of tag 8 carries ``ds`` in ``re[15:0]``, ``dop`` in ``re[31:16]``
and ``snr`` in ``im[15:0]``, and is answered with the filter index in
``level[7:0]`` and an angle of 0.

Power meter
-----------

Each lane's meter runs on its ``smp_clk``. It adds ``a0_i^2 + a0_q^2 + a1_i^2 +
a1_q^2`` over windows of 2,048 consecutive samples, publishes ``sum >> 12`` as
the 24-bit power word two ``smp_clk`` cycles after the edge that takes the
window's last sample, and toggles a flag. The top takes the word into
``core_clk`` through a toggle synchronizer on the ungated clock, and the held
copy follows within 6 ``core_clk`` cycles, even when the lane's clock has been
gated for a long time. A core reset stops the meter without waiting for an
``smp_clk`` edge (see `Resets`_), so no window is published after it. The
first window starts with the sample taken at the third ``smp_clk<k>`` edge
after edge 5 of the release (the second or third after edge 6). The held word
reads 0 until the first window has ended. ``STAT_POWER<k>`` shows it.

Registers
---------

Addresses are byte addresses, 32-bit aligned. Fields not listed read 0 and
ignore writes. Per-carrier registers of carrier ``k`` are at ``0x0100 +
0x40 k``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0000
     - ``ID``
     - RO
     - identification, 0x41474301
     - 
   * - 0x0004
     - ``STATUS``
     - RO
     - bit 0 ``CORE_RESET`` (core side in reset), bit 1 ``TBL_BUSY``
     - 
   * - 0x0008
     - ``GATE_FORCE``
     - RW
     - bits 8:0, holds regional gate ``j`` open (lanes 0 to 7, then the metric engine gate)
     - 0
   * - 0x0010 to 0x001C
     - ``TH_DS01`` to ``TH_DS67``
     - RW
     - ``TH_DS[2i]`` in bits 15:0 and ``TH_DS[2i+1]`` in bits 31:16 (``TH_DS[7]`` unused)
     - 0xFFFF each
   * - 0x0020 to 0x002C
     - ``TH_DOP01`` to ``TH_DOP67``
     - RW
     - as ``TH_DS``
     - 0xFFFF each
   * - 0x0030, 0x0034
     - ``TH_SNR01``, ``TH_SNR23``
     - RW
     - as ``TH_DS`` (``TH_SNR[3]`` unused)
     - 0xFFFF each
   * - 0x0080
     - ``TBL_CTRL``
     - RW
     - bits 7:0 ``INDEX``, bit 8 ``TABLE``, bit 9 ``WRITE``, bit 31 ``START`` (write only)
     - 0
   * - 0x00A0 to 0x00BC
     - ``TBL_DATA0`` to ``TBL_DATA7``
     - RW
     - staged table word, ``TBL_DATA0`` holds bits 31:0
     - 0
   * - +0x00
     - ``CTRL<k>``
     - RW
     - bit 0 ``EN``, bit 1 ``WINDOW``
     - 0
   * - +0x04
     - ``COMMIT<k>``
     - WO
     - bit 0 copies the shadow group to the active group
     - 
   * - +0x08
     - ``BURST<k>``
     - RW, shadow
     - bits 2:0 ``SYMS``, 7:4 ``SPACING_0``, 11:8 ``SPACING_1``, 15:12 ``SPACING_2``, 19:16 ``NORM_SHIFT``
     - 0x00044A44
   * - +0x0C
     - ``AGC<k>``
     - RW, shadow
     - bits 15:0 ``TARGET`` (unsigned, 1/256 dB), 23:16 ``KP``, 31:24 ``KI``
     - 0x10408000
   * - +0x10
     - ``LOOPS<k>``
     - RW, shadow
     - bits 7:0 ``KT``, 15:8 ``KF``
     - 0x00004040
   * - +0x14 to +0x20
     - ``CINIT<k>_0`` to ``_3``
     - RW, shadow
     - bits 30:0, x2 initial state of symbol 0 to 3
     - 0
   * - +0x24
     - ``STAT_BURSTS<k>``
     - RO, core side
     - bits 15:0 ``COMPLETED``, 31:16 ``ABANDONED`` (both wrap)
     - 0
   * - +0x28
     - ``STAT_SAT<k>``
     - RO, core side
     - bits 15:0 saturated REs of the last completed burst
     - 0
   * - +0x2C
     - ``STAT_DFE_LO<k>``
     - RO, core side
     - bits 31:0 of the last DFE word
     - 0
   * - +0x30
     - ``STAT_DFE_HI<k>``
     - RO, core side
     - bits 7:0 are bits 39:32 of the last DFE word
     - 0
   * - +0x34
     - ``STAT_POWER<k>``
     - RO, core side
     - bits 23:0 held power word
     - 0

The unused halves of ``TH_DS67``, ``TH_DOP67`` and ``TH_SNR23`` read 0. A
write of ``CTRL<k>`` that sets ``EN`` and ``WINDOW`` together arms the
carrier. A read of a shadow register returns the shadow value. The active group, which
the lane latches at a burst's first strobe, changes only at a write of 1 to
``COMMIT<k>`` bit 0, and then all of ``BURST``, ``AGC``, ``LOOPS`` and
``CINIT`` change together at one ``axi_clk`` edge. A strobe in a ``core_clk``
cycle that begins at or after that edge latches the new group, so a commit in
the middle of a burst takes effect from the next burst. ``CTRL<k>`` takes
effect in the ``core_clk`` cycle that begins two ``core_clk`` edges after the
``axi_clk`` edge at which the register changes. From that cycle
``re_ready<k>`` follows ``EN``, a strobe meets the new arming state and an RE
meets the new window. A write that clears ``EN`` closes the window for the
REs one cycle earlier, in the last cycle in which ``re_ready<k>`` is high.
The reset values of the active group equal those of the shadow group.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave handles one write and one read at a time. A write address and its
data may arrive in either order or together. Each of ``s_axi_awready`` and
``s_axi_wready`` is low from the acceptance on its own channel until the
write response has been accepted.
``s_axi_arready`` is low from the acceptance of a read address until the read
data have been accepted. If a read and a write to the same register are
performed in the same cycle, the read returns the value from before the write.

A write is performed in the first ``axi_clk`` cycle in which both its address
and its data are held, so the register holds the new value from the next
``axi_clk`` edge. A read samples its register in the second ``axi_clk`` cycle
after its address is accepted, and ``s_axi_rvalid`` rises in the next cycle.

Address bits 1:0 are ignored. An address that maps to no register is answered
with DECERR (reads return 0). Otherwise a write with ``s_axi_wstrb`` other
than 0xF changes nothing and is answered with SLVERR, also at a read-only
register. A write with all four strobes to a read-only register is ignored
and answered with OKAY, and ``COMMIT<k>`` reads 0. The responses are OKAY
(0), SLVERR (2) and DECERR (3).

``STATUS.CORE_RESET`` is set from the second ``core_clk`` cycle before the core
logic enters reset until the core logic has left it (see `Resets`_). A read
of a core-side status register takes its value in the first ``axi_clk`` cycle
after its address is accepted, and is refused when ``STATUS``, read in the
second, shows ``CORE_RESET`` set. A write to ``TBL_CTRL`` with ``START`` set
is refused when ``STATUS``, read in the cycle in which the write is
performed, shows it. A refused access is answered with SLVERR and has no
effect (reads return 0). All other registers work as usual during a core
reset.

Table access
~~~~~~~~~~~~

Software stages a whole 256-bit word in ``TBL_DATA0`` to ``TBL_DATA7`` and
writes ``TBL_CTRL`` with ``START``, ``WRITE``, ``TABLE`` and ``INDEX``. The
word is written to the SRAM in a single write. For a read, ``WRITE`` is 0 and
the word read is placed in ``TBL_DATA0`` to ``TBL_DATA7``. ``STATUS.TBL_BUSY``
is set from the ``axi_clk`` cycle after the one in which the write to
``TBL_CTRL`` is performed until the access is complete, at most 40
``axi_clk`` cycles later, whatever the coefficient stream and the gates do. A
``START`` while ``TBL_BUSY`` is set is answered with SLVERR and ignored. A
write of ``TBL_CTRL`` without ``START`` only updates its fields, also while
``TBL_BUSY`` is set, because the running access uses its own copy. Writes
to ``TBL_DATA`` while ``TBL_BUSY`` is set are answered with SLVERR and ignored.
Coefficient reads have priority at the table, and a table access waits for at
most 16 ``core_clk`` cycles.

The core side copies ``TBL_CTRL`` and, for a write, the whole staged word when
it accepts a ``START``, so an AXI reset during the access does not change what
is written, and the access completes. The AXI reset still sets ``TBL_DATA`` to
its reset value, and a read access that it meets places no word there.
``TBL_BUSY`` can read either value until 40 ``axi_clk`` cycles after the
``START``. A core reset during an access writes the word whole or not at all, clears ``TBL_BUSY`` within 3 ``axi_clk`` cycles,
and leaves ``TBL_DATA`` unchanged.

Resets
------

Both resets are asserted asynchronously and released synchronously. Each is
caught by an asynchronously cleared flop and passed through two more flops of
its clock, and the logic behind it sees only that synchronized reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Does not clear
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - the lanes (their ``smp_clk`` logic too), metric engine, coefficient stream and slots, gate control, power-word receivers, output bank, the ``CORE_RESET`` side of ``STATUS``, so the core-side status registers read 0
     - the other registers, ``TBL_DATA``, SRAM contents, the ``axi_clk`` divider (set once at the release, see `Clocks`_)
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - the registers to their reset values (so ``EN`` and ``WINDOW`` are cleared), the AXI state
     - the core side, which sees ``EN`` fall and abandons open bursts, and the core-side status registers

Latencies are counted in rising edges of the reset's clock after the reset
input falls (or rises), taking the first edge at least 100 ps after the change.
"Edge 5" means that the signal has its new value in the cycle after edge 5.
A reset that is held low from power-up has no falling edge, so its assertion
latencies count from power-up and can be one edge longer.

.. list-table::
   :header-rows: 1

   * - Event
     - Assertion
     - Release
   * - synchronized core reset, gates forced open
     - edge 2
     - edge 3
   * - core logic in reset (lanes, their ``smp_clk`` logic excepted, metric engine, coefficient stream, gate control, power-word receivers, output bank)
     - edge 5
     - edge 6
   * - ``re_ready<k>``, ``dfe_valid<k>``, ``coef_valid`` low, ``dfe_word<k>``, ``coef_carrier`` and ``coef_set`` 0
     - edge 5
     - can rise from edge 6
   * - ``axi_clk`` divider set, ``axi_phase`` 1
     -
     - edge 4
   * - ``STATUS.CORE_RESET``, as read in an ``axi_clk`` cycle that ends after the edge (a cycle that ends at the edge can see either value)
     - edge 3
     - edge 6
   * - lane ``smp_clk`` logic in reset
     - edge 4, without an ``smp_clk`` edge (its registers clear at the next ``smp_clk<k>`` edge)
     - the third ``smp_clk<k>`` edge after edge 5
   * - synchronized AXI reset, AXI ready and valid outputs low (``axi_clk`` edges)
     - edge 2
     - edge 3, outputs can rise from edge 4
   * - registers at their reset values (``axi_clk`` edges)
     - edge 3, the shadow groups edge 4, the active groups edge 5
     -

``re_ready<k>`` is therefore never high in a cycle in which the lane is in
reset, and the AXI slave accepts nothing while it is in reset. A transfer
accepted before a reset and not completed is lost.

Regional clock gates
--------------------

Lane ``k``'s clock passes gate ``k``, whose enable is

.. code-block:: text

   armed_k & re_sos<k>  |  lane_active_k  |  core reset  |  GATE_FORCE[k]

``lane_active_k`` is high from a burst's first strobe until its DFE word has
left, or until an abandoned burst's last metric response. The ninth gate
clocks the metric engine, the coefficient stream and the tables, and is open
while any lane has a metric request or response in flight, while any slot is
pending or beat held, during a table access (from the ``core_clk`` cycle
after the request, which the gate control registers beside the gate), during
the core reset, or while ``GATE_FORCE[8]`` is set. Gates are held open in scan shift. Gating is not
visible at the ports: every figure above holds with the gates as described.

Lane partition ports
--------------------

The lane is hardened once and placed eight times. Its ports are internal to
the block, but you need them to integrate or replace a lane. The RE inputs
come straight from the top's ports and the lane registers them at its north
edge. Every lane output is driven by a flop of the lane.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - the lane's gated ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline, active low
   * - ``smp_clk``
     - in
     - 1
     - the carrier's sample clock
   * - ``re_valid``, ``re_sos``, ``re_data``
     - in
     - 1, 1, 44
     - the carrier's RE stream ports
   * - ``smp_data``
     - in
     - 48
     - samples, registered in the top on ``smp_clk``
   * - ``smp_power``, ``smp_toggle``
     - out
     - 24, 1
     - power word and its toggle, ``smp_clk`` domain
   * - ``smp_power_held``
     - in
     - 24
     - the top's held copy of the power word, ungated ``core_clk``
   * - ``dfe_valid``, ``dfe_word``
     - out
     - 1, 40
     - DFE word, registered twice more in the top, by a relay stage on its way and by the output bank, so it reaches the port two cycles after the lane drives it
   * - ``st_ce``, ``st_we``, ``st_addr``, ``st_wdata``
     - out
     - 1, 1, 8, 128
     - TRS store inputs, driven straight from lane flops
   * - ``st_rdata``
     - in
     - 128
     - TRS store output, used only in the cycle after a read
   * - ``mt_req_valid``, ``mt_req_tag``, ``mt_req_re``, ``mt_req_im``
     - out
     - 1, 4, 32, 32
     - metric request, held until accepted
   * - ``mt_req_ready``
     - in
     - 1
     - accept, combinational from the engine's arbiter
   * - ``mt_rsp_valid``, ``mt_rsp_tag``, ``mt_rsp_level``, ``mt_rsp_angle``
     - in
     - 1, 4, 16, 16
     - metric response, one cycle, no back-pressure
   * - ``cfg_start_ok``
     - in
     - 1
     - the carrier is armed, so a strobe starts a burst
   * - ``cfg_window``
     - in
     - 1
     - ``EN`` and ``WINDOW`` both set
   * - ``cfg_lane``
     - in
     - ``LANE_CFG_BITS``
     - active configuration group, packed as ``agc_pkg::lane_cfg_t``
   * - ``sts_bursts``, ``sts_abandoned``, ``sts_saturated``
     - out
     - 16 each
     - status counters
   * - ``lane_active``
     - out
     - 1
     - holds the lane's gate open
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan, chains stitched by the flow

A strobe is taken in the cycle in which the lane's clock edge sees ``re_sos``
high, and a burst starts if ``cfg_start_ok`` is high in the same cycle. The
lane then latches ``cfg_lane`` and ``smp_power_held`` and raises
``lane_active`` at that edge, so the gate stays open from the next edge on.
``mt_req_ready`` is a registered grant, computed from the previous cycle's
requests, so a request first raised in cycle v is accepted in cycle v + 1 at
the earliest. The metric engine answers each request 22 cycles after its
acceptance. The lane never lowers ``mt_req_valid`` before acceptance and never
makes it depend on ``mt_req_ready`` in the same cycle.
