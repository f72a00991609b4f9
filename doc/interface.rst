Cabinet-RGN interface specification
===================================

Cabinet-RGN regenerates the uplink signals of up to 48 high-speed users of one
cell sector and subtracts them from the samples of two receive antennas. This
document gives what is seen at the ports and registers of the top (``rgn_top``)
and of the path partition (``rgn_path``), fully enough to verify the design
from it. The reference model in ``model/`` follows it bit for bit. Where this
document and the model disagree, the document is right and the model is wrong.

All numbers are for ``CHIPS_PER_VISIT`` = N = 3 unless a formula in N is given.

Conventions
-----------

* Cycles are ``core_clk`` cycles unless stated. "Cycle t" is the clock period
  that ends with the rising edge at which the design samples its inputs. A
  value "sampled in cycle t" is taken at the end of cycle t.
* Signed fields are two's complement. ``x >>> k`` is an arithmetic right shift.
* ``rnd(x, k)`` is ``(x + 2**(k-1)) >>> k`` for k >= 1 and ``x`` for k = 0
  (round half up).
* ``satB(x)`` clamps x to the range of a B-bit signed number.
* Complex values are written as (I, Q). ``conj`` negates Q.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``core_clk``
     - 153.6 MHz, forty times the chip rate of 3.84 Mchip/s
   * - ``fabric_clk``
     - 100 MHz, asynchronous to ``core_clk``; clocks the AHB-Lite slave and
       its registers
   * - ``test_clk``
     - 25 MHz scan shift clock; drives both clock trees while ``test_mode`` is 1
   * - ``core_rst_n``
     - asynchronous assertion, synchronised release, active low
   * - ``fabric_rst_n``
     - asynchronous assertion, synchronised release, active low

Each reset must be held low for at least 60 ns, that is six ``fabric_clk``
cycles or a little over nine ``core_clk`` cycles. This covers three fabric cycles plus the
two-stage synchroniser that carries the core reset into the fabric domain, and
the reverse.

The core leaves reset at the second rising edge of ``core_clk`` after
``core_rst_n`` rises. An ``ant_in_valid`` sampled at that edge is dropped, and
the first one sampled after it is input sample 0.

While ``test_mode`` is 1, ``test_clk`` clocks both domains and each reset acts
on its domain directly, without its synchroniser. With ``scan_en`` 0 the logic
works as in functional mode, except that every macro is held idle and the
read registers behind the macros capture unknown data. AHB-Lite transfers are
then timed on ``test_clk``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``ant_in_valid``
     - in
     - 1
     - west
     - one antenna sample, exactly once every 20 cycles while the stream
       runs. The stream may stop and restart at another phase only while the
       timebase is unlocked; outputs whose shaping taps reach sums from before
       the stop are free.
   * - ``ant_in_data``
     - in
     - 32
     - west
     - antenna sample, format below
   * - ``ant_in_slot_start``
     - in
     - 1
     - west
     - qualified by ``ant_in_valid``: this sample is the first of a slot
   * - ``ant_in_slot_parity``
     - in
     - 1
     - west
     - qualified by ``ant_in_slot_start``: parity of that slot's number
   * - ``ant_out_valid``
     - out
     - 1
     - west
     - one cancelled sample
   * - ``ant_out_data``
     - out
     - 32
     - west
     - cancelled sample, same format as ``ant_in_data``
   * - ``chip_valid``, ``chip_ready``, ``chip_data``
     - in, out, in
     - 1, 1, 40
     - north
     - re-spread user chips
   * - ``sym_valid``, ``sym_ready``, ``sym_data``
     - in, out, in
     - 1, 1, 64
     - north
     - despread symbols with decisions
   * - ``est_valid``, ``est_ready``, ``est_data``
     - in, out, in
     - 1, 1, 64
     - north
     - slot channel estimates
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - south
     - AHB-Lite slave inputs, ``fabric_clk`` domain
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - south
     - AHB-Lite slave outputs
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - south
     - scan control, 0 in functional and BIST mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - south
     - scan chains 0 to 3 at the top, chains 4 + 3p to 6 + 3p in ``u_path<p>``
   * - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``,
       ``test_clk``
     - in
     -
     - south
     - clocks and resets

The streams use valid/ready handshakes. A beat is transferred in a cycle in
which both valid and ready are 1. Once valid is 1 the sender must hold it and
the data until the transfer. Ready never depends on valid in the same cycle.

Partition ports
---------------

Every partition input is registered inside the partition. Every output comes
from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock (carries ``test_clk`` in shift mode) and the top's synchronised
       core reset
   * - ``chip_valid``, ``chip_ready``, ``chip_data``
     - in, out, in
     - 1, 1, 40
     - chip beats of this partition's users
   * - ``sym_valid``, ``sym_ready``, ``sym_data``
     - in, out, in
     - 1, 1, 64
     - symbol beats of this partition's contexts
   * - ``est_valid``, ``est_ready``, ``est_data``
     - in, out, in
     - 1, 1, 64
     - estimate beats of this partition's contexts
   * - ``sum_valid``, ``sum_data``
     - out
     - 1, 128
     - one sum word per chip of a finished interval
   * - ``time_start``
     - in
     - 1
     - starts an interval
   * - ``time_chip``
     - in
     - 12
     - qualified by ``time_start``: air-time chip of the interval's first chip
       within its slot, 0 to 2559
   * - ``time_parity``
     - in
     - 1
     - qualified by ``time_start``: parity of the slot that holds that chip
   * - ``cfg_enable``
     - in
     - 1
     - the top's timebase is locked; the partition may accept beats
   * - ``cfg_kp``, ``cfg_ki``
     - in
     - 5, 5
     - tracker shifts ``KP`` and ``KI``
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts a BIST run
   * - ``bist_done``
     - out
     - 1
     - high from the end of a BIST run (after its sweep) until the next start
       or reset
   * - ``bist_fail``
     - out
     - 5
     - qualified by ``bist_done``: one bit per macro, order in the BIST section
   * - ``run_ready``
     - out
     - 1
     - the partition is out of reset, swept and not in BIST
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 3, 3
     - scan

Stream formats
--------------

Antenna sample (``ant_in_data``, ``ant_out_data``), 8-bit signed parts:

.. list-table::
   :header-rows: 1

   * - bits
     - 31:24
     - 23:16
     - 15:8
     - 7:0
   * - field
     - antenna 1 Q
     - antenna 1 I
     - antenna 0 Q
     - antenna 0 I

Chip beat (``chip_data``, 40 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - 39:34
     - 33:27
     - 26:24
     - 23:16
     - 15:8
     - 7:0
   * - field
     - user
     - chip_index
     - reserved
     - chip 2
     - chip 1
     - chip 0

``user`` is the global user ``{partition[1:0], local_user[3:0]}``.
``chip_index`` is the air-time chip index of chip 0, modulo 128. Chips 1 and 2
have the next two indices. A chip is 4-bit signed I in bits 7:4 and 4-bit
signed Q in bits 3:0. A beat whose local user is 4N or more is accepted and
dropped; it still uses a free slot. Reserved bits are ignored.

Symbol beat (``sym_data``, 64 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - 63:55
     - 54:48
     - 47:32
     - 31:16
     - 15:8
     - 7:0
   * - field
     - context
     - reserved
     - y I (16-bit signed)
     - y Q
     - d I (8-bit signed)
     - d Q

A symbol beat whose local context is 32N or more is accepted and dropped; it
still uses a free slot.

Estimate beat (``est_data``, 64 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - 63:55
     - 54
     - 53
     - 52:45
     - 44:32
     - 31:16
     - 15:0
   * - field
     - context
     - enable
     - parity
     - delay
     - reserved
     - estimate I (16-bit signed)
     - estimate Q

``context`` is the global context ``{partition[1:0], local[6:0]}``, with
``local = user * 8 + antenna * 4 + path``. A beat whose local context is 32N or
more is accepted and dropped; it still uses a free slot. ``delay`` is the
path's delay in half chips. ``parity`` is the parity of the slot of use, the
slot after the one over which the receiver measured the estimate.

Sum word (``sum_data``, 128 bits): lane L = 4a + 2p + q holds bits
16L+15 to 16L, with antenna a, half-chip phase p and q = 0 for I, 1 for Q.
Each lane is 16-bit signed.

Time
----

Input sample index
  The top counts antenna samples from core reset: sample i is the i-th
  ``ant_in_valid`` after the reset. The count runs on through BIST.

Air time
  The receiver labels samples by air time: slot number and sample within the
  slot (0 to 5119, two samples per chip, 2560 chips per slot). The sample that
  comes with ``ant_in_slot_start`` is sample 0 of a slot whose number has the
  parity ``ant_in_slot_parity``.

``Dly``
  The antenna buffer delays the samples by ``Dly`` samples (0 to 1023,
  register DELAY). From a core reset to the first lock after it, ``Dly`` is
  0.

``P``
  The regeneration latency, fixed at P = 24 samples for every N from 1 to 3.

Visit index
  Regeneration for input sample i works on visit index v = i. Visit index v
  stands for air time ``A(v) = v + P - Dly - iL`` samples after the slot start
  that locked the timebase at input sample iL. A(v) may be negative, or pass
  5120, and then belongs to an earlier or later slot. Its parity flips once
  per 5120 samples.

So the regenerated signal of air time t meets the antenna sample of air time t
at the subtractor.

Timebase lock
~~~~~~~~~~~~~

The timebase is unlocked after core reset, after a BIST start and while CTRL
enable is 0. It locks on input sample iL when all of these hold in the cycle
after ``ant_in_valid`` was sampled (cycle t + 1 for a sample taken in cycle t):
the sample has ``ant_in_slot_start`` = 1, CTRL enable is 1 in the core, the
core holds the complete configuration, every partition shows ``run_ready``,
no BIST runs, and no interval is running: a slot start is ignored when its
cycle t + 3 comes less than 40N cycles after cycle 0 of the last interval
that started. ``Dly`` is taken at the lock and held until the next lock.
The output of the locking sample itself still uses the ``Dly`` from before
the lock. Slot starts that arrive while locked are ignored.

Once locked, the top's ``chip_ready``, ``sym_ready`` and ``est_ready`` may rise
from cycle t + 2. They are 0 at all other times before the lock.

When the timebase unlocks, every queued stream beat in the top and in the
partitions is discarded, the interval in progress finishes its visits, and no
further interval starts. A free slot in the first cycle in which the top's
readies are 0 may still take a queued beat; the partitions discard the rest in
the next cycle. The interval of a sample sampled in cycle t starts only if the
timebase is still locked in cycle t + 2; an interval that has started
finishes its visits.

Intervals
~~~~~~~~~

An interval is N chips, 2N samples or 40N cycles. The first interval starts at
the first input sample v >= iL whose A(v) is even. Each following interval
starts 2N samples later. For an interval that starts at input sample ik:

* its first chip is ``c0 = (A(ik) / 2) mod 2560`` and its parity is that of
  the slot of air time A(ik);
* ``time_start``, ``time_chip`` = c0 and ``time_parity`` reach the partitions
  so that the partition's interval cycle 0 is cycle t + 3, where t is the
  cycle in which ``ant_in_valid`` of sample ik was sampled;
* it covers visit indices ik to ik + 2N - 1.

Interval cycles run from 0 to 40N - 1. Cycle 5s + 4 is free slot s
(s = 0 to 8N - 1). The other cycles are visits: context k (local number, 0 to
32N - 1) is visited in cycle ``5 * (k div 4) + (k mod 4)``.

Partition function
------------------

The partition holds the state of 32N path contexts in three two-port macros.

.. list-table::
   :header-rows: 1

   * - macro
     - word
     - bits
   * - ``u_ctx_phase``
     - k
     - 31:12 phase (unsigned, a turn is 2**20); 11:0 frequency (signed, phase
       steps per interval)
   * - ``u_ctx_est_curr``
     - k
     - 31:20 current estimate I; 19:8 current estimate Q; 7:0 delay
   * - ``u_ctx_est_prev``
     - k
     - 31:20 previous estimate I; 19:8 previous estimate Q; 7 enable;
       6 parity; 5:0 zero
   * - ``u_ctx_est_prev``
     - 128 + k
     - 31:20 weight I; 19:8 weight Q; 7:0 zero

Estimates and weights are 12-bit signed. All other words are never read.

Operation order
~~~~~~~~~~~~~~~

Visits, tracker corrections and estimate updates act on the context state in
the order of their cycles, as if each completed before the next began, with
two exceptions:

1. The phasor of a visit in the cycle right after a free slot leaves out a
   tracker correction made in that free slot to the same context. The
   correction still lands in the stored phase and frequency, and the visit's
   stored ramp uses the corrected values. Its phasor is computed from the
   phase and frequency as they stood before the correction. All other visits see every earlier
   correction.
2. A tracker correction in free slot cycle s uses the weight of the latest
   visit to its context in a cycle at or before s - 5 that found the context
   enabled (the weight already written, or being written on port B, when it
   reads). Later visits' weights are not yet written and are not used. After
   a switch-on, and until the context's first visit, a correction uses weight
   zero and so changes nothing: if an estimate switched the context on in a
   free slot after the visit whose weight the correction would use, the
   weight is zero.

An estimate update is seen by every later visit and correction. This is the
outcome of every race between the tracker's write-back, the visit's
write-back and an estimate update on one context.

Visit
~~~~~

A visit to context k in an interval with first chip c0 and parity sp reads the
three words of k. If enable is 0 it changes nothing and adds nothing.
Otherwise:

1. Ramp: ``phase = (phase + freq) mod 2**20``, written back.
2. Phasor: with ``n = phase[19:10]``, ``q = n[9:8]`` and ``m = n[7:0]``, and
   the table ``T[j] = round(2047 * sin(pi * j / 512))`` for j = 0 to 256
   (``round`` to nearest, halves away from zero):

   .. list-table::
      :header-rows: 1

      * - q
        - cos
        - sin
      * - 0
        - T[256 - m]
        - T[m]
      * - 1
        - -T[m]
        - T[256 - m]
      * - 2
        - -T[256 - m]
        - -T[m]
      * - 3
        - T[m]
        - -T[256 - m]

3. Interpolation: if the stored parity equals sp, with
   ``alpha = (c0 * 1639) >> 12`` (0 to 1023), for each of I and Q
   ``h = prev + rnd((curr - prev) * alpha, 10)``. Otherwise the update for
   this slot has not landed and ``h = curr``.
4. Weight: ``w = (sat12(rnd(hI * cos - hQ * sin, 11)),
   sat12(rnd(hI * sin + hQ * cos, 11)))``, written to word 128 + k of
   ``u_ctx_est_prev``.
5. Chips: for j = 0 to N - 1, chip ``x_j`` is the user's chip of index
   ``(c0 + j - (delay >> 1)) mod 128``, with the user ``k >> 3``.
6. Sums: with antenna ``a = k[2]`` and phase ``p = delay[0]``, for each j,
   ``tI = rnd(wI * xI - wQ * xQ, 3)`` and ``tQ = rnd(wI * xQ + wQ * xI, 3)``
   are added into the interval's sum for chip j, lane (a, p), as
   ``acc = sat16(acc + t)``. The sums start at zero for each interval and are
   added in visit order.

Tracker correction
~~~~~~~~~~~~~~~~~~

For a symbol beat on context k with symbol y and decision d:

* ``e = y * conj(d)``: ``eI = yI*dI + yQ*dQ``, ``eQ = yQ*dI - yI*dQ``, then
  ``er = (rnd(eI, 9), rnd(eQ, 9))``.
* ``err = erQ * wI - erI * wQ``, the imaginary part of ``er * conj(w)``, with
  the weight w chosen as in rule 2 above.
* ``phase = (phase + rnd(err, KP)) mod 2**20``;
  ``freq = sat12(freq + rnd(err, KI))``.

A correction changes phase and frequency whatever the context's enable.

Estimate update
~~~~~~~~~~~~~~~

For an estimate beat on context k with estimate E (16-bit I and Q), the
stored value is ``e = (sat12(rnd(EI, 4)), sat12(rnd(EQ, 4)))``. If the beat's
enable is 1 and the stored enable is 0, the update switches the context on:
previous and current estimate both become e, and phase and frequency become 0.
Otherwise the previous estimate becomes the stored current one and the current
becomes e. In both cases the stored delay, enable and parity become the
beat's.

Free slots and queues
~~~~~~~~~~~~~~~~~~~~~

Each stream has a four-beat queue at the partition port. ``*_ready`` of the
partition is 1 in a cycle when the partition is open and its queue held fewer
than four beats at the start of the cycle. The partition is open when
``cfg_enable`` (registered) is 1, the sweep is done and no BIST runs. A beat
that enters a queue in cycle ta (valid and ready both 1) can be taken by a
free slot in cycle ta + 2 or later.

In each free slot of a running interval the partition takes, from the heads
of its queues:

* one chip beat, if any, and writes its chips; and
* one symbol beat, if any, for a tracker correction; or else
* one estimate beat whose parity equals the interval's parity, for an
  estimate update.

A symbol and an estimate never share a free slot. An estimate whose parity
differs from the interval's stays at the head of its queue until an interval
of its parity starts, so each update applies only once its slot of use has
begun in air time. An estimate that switches a context on therefore always
has a slot without a correction.

The top starts intervals only while its timebase is locked and every
partition shows ``run_ready``, so every interval that starts runs its visits
and free slots.

Tracker latency
~~~~~~~~~~~~~~~

A symbol that enters an empty queue in cycle ta is taken by the first free
slot s >= ta + 2 and changes the stored phase and frequency by the end of
cycle s + 4, within 11 cycles. Visits in cycles s + 2 and later use it.

Chip buffer
~~~~~~~~~~~

The chip buffer holds 128 chips for each of 16 local users. Chip index c of
user u lies in word ``c >> 2``, byte ``c mod 4`` (bits 8(c mod 4) + 7 to
8(c mod 4)). Even words are in ``u_chip_even``, odd words in ``u_chip_odd``, at
address ``{u[3:0], (c >> 3)[3:0]}``. A beat writes its three chips in one free
slot with byte masks, into at most two words that lie in different banks.
Visits read both banks in one cycle. A chip written in free slot s is seen by
visits after s. No read and write of the chip banks share a cycle.

Sum words
~~~~~~~~~

After each interval that ran visits, the partition presents its N sums as N
sum words, chip 0 first, each with ``sum_valid`` for one cycle, 40 cycles
apart. The first word leaves no later than interval cycle 40N + 20, whether or
not the next interval has started.

Sweep
~~~~~

The macros have no reset. After every core reset and after every BIST run,
the partition writes zero into all 256 words of its five macros in 256 cycles
through port B. Its queues are closed until the sweep ends, and
``run_ready`` is 0 until then. After the sweep every context is disabled with
zero state, and every chip is zero.

Top function
------------

Stream splitting
~~~~~~~~~~~~~~~~

Each stream enters a two-beat queue at the top port. Its ``*_ready`` is 1 in a
cycle when the timebase is locked and the queue held fewer than two beats at
the start of the cycle. The head of the port queue moves to a two-beat queue
for its partition (by ``user[5:4]`` or ``context[8:7]``) when that queue held
fewer than two beats at the start of the cycle. The head of a partition queue
moves into the partition in a cycle when the partition's ready is 1. Each move
takes one cycle, so a beat accepted at the top port in cycle t enters the
partition's queue in cycle t + 2 at the earliest.

Combiner and shaping
~~~~~~~~~~~~~~~~~~~~

For visit index v in an interval that ran, ``S(v)`` is the sum of the four
partitions' lanes for the chip j and phase p with v = ik + 2j + p, per
antenna and part, exact in 18 bits. S(v) is zero for every visit index that no
running interval covered. After a stop of the antenna stream, the first
interval of the next lock can cover visit indices of the last interval from
before the stop. S(v) at those indices is free, as is every output whose
taps reach it, and S(v) at every later index holds the new lock's sums alone.

The shaping filter is the 25-tap root-raised-cosine filter with roll-off 0.22
at two samples a chip, scaled so that the centre tap is 512:

.. list-table::
   :header-rows: 1

   * - |k|
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - g[k]
     - 512
     - 302
     - -28
     - -87
     - 24
     - 37
     - -18
     - -14
     - 12
     - 3
     - -6
     - 3
     - 2

For input sample i, per antenna and part:
``R(i) = rnd(sum over k = -12 to 12 of g[|k|] * S(i - P - k), 13)``.

Canceller
~~~~~~~~~

For input sample i the output is ``sat8(X(i - Dly) - R(i))`` per antenna and
part, where X(j) is antenna sample j if sample j was written into the antenna
buffer since the last fill start, and zero otherwise. A fill starts at the
release of core reset and at the end of each BIST run.

``ant_out_valid`` is 1 in cycle t + 8 for each ``ant_in_valid`` sampled in
cycle t while the core is out of reset and no BIST runs. During BIST the
antenna samples are dropped and no output leaves. A BIST start stops the
output from the sample sampled two cycles before the stream readies fall.

The antenna buffer holds 1024 samples in four single-port banks of 256 words;
sample i lies in bank ``i mod 4`` at address ``(i >> 2) mod 256``.

Receiver obligations
--------------------

Chip delivery window
  With the lead L = 16 chips, a beat whose chip 0 has air-time index c must
  enter its partition's queue no earlier than the start of the first interval
  whose first chip is c - L or later, and no later than cycle 20N of the interval before the
  first interval that reads any of its chips. At the top port, add two cycles
  for the move and the queueing ahead of it. The design does not check the
  window: ``chip_ready`` does not depend on the chip index, and the design
  accepts beats as fast as free slots write them, so a backlog drains.

Legal path delay
  ``(delay >> 1) + N + L <= 128``, so delay <= 219 at N = 3. A larger delay
  reads chips that a later beat has overwritten.

Estimate delivery window
  The estimate for slot of use S (parity of S) must arrive after the start of
  slot S - 1 in air time, and should arrive within the first 64 chips of slot
  S so that weights move smoothly from the previous to the current estimate.
  One that arrives during slot S - 1 waits at the head of its queue until S
  starts. While it waits, the estimate stream stalls for every partition.
  Estimates are sent in the order of their slots of use: none for slot S
  follows one for slot S + 1.

Symbols
  At most one symbol per context per 16 chips. Each partition takes one
  correction per free slot.

Antenna delay
  ``Dly`` must cover the receiver's latency from air time to the delivery of a
  chip plus the chip lead: ``Dly >= P + receiver latency + 2L`` in samples.
  ``Dly`` is taken at the lock, so DELAY changes only while CTRL enable is 0:
  the design ignores a DELAY write while enable is 1 (see DELAY write
  hold-off).

Registers
---------

The AHB-Lite slave has zero wait states: ``ahb_hreadyout`` is always 1 and
``ahb_hresp`` always OKAY. Every access is a 32-bit word access whatever
``ahb_hsize`` says, addressed by ``ahb_haddr[4:2]``, and a transfer takes
place when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 in its
address phase. Each of the eight word offsets holds a register, and higher
addresses repeat them. Writes to read-only registers and fields are ignored.
``ahb_hrdata`` is zero outside the data phase of a read transfer.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - description
   * - 0x00
     - CTRL
     - 0
     - RW
     - 0
     - enable
   * - 0x04
     - DELAY
     - 9:0
     - RW
     - 0
     - ``Dly`` in samples; written only while CTRL enable is 0
   * - 0x08
     - GAIN
     - 4:0 KP, 12:8 KI
     - RW
     - KP 7, KI 14
     - tracker shifts
   * - 0x0C
     - BIST_START
     - 0
     - W
     -
     - writing 1 starts a BIST run; reads 0
   * - 0x10
     - BIST_STATUS
     - 0 done, 1 busy
     - R
     - 0
     - done: the last run has finished and BIST_FAIL holds its result;
       busy: a run was started and has not finished. A start that is taken
       sets busy and clears done and BIST_FAIL.
   * - 0x14
     - BIST_FAIL
     - 23:0
     - R
     - 0
     - one bit per macro that failed, bit 5p + m for partition p and macro m,
       bits 20 to 23 for ``u_ant_bank0`` to ``u_ant_bank3``
   * - 0x18
     - STATUS
     - 0 core_ready, 1 locked
     - R
     - 0
     - core_ready: the core is out of reset and holds the latest
       configuration; locked: the timebase is locked
   * - 0x1C
     - IDENT
     - 31:16 block code, 15:8 major revision, 7:0 minor revision
     - R
     - 0x5247_0102
     - block code 0x5247 and the revision, 0x0102 in release 1.2

IDENT is constant from power-up and has no reset. A read that the slave
ignores around a fabric reset returns zero, as for every register (see
Resets), and the first transfer that completes returns the value again.
Release 1.0 has no IDENT register and reads zero at offset 0x1C; release 1.1
reads 0x5247_0101.

DELAY write hold-off
~~~~~~~~~~~~~~~~~~~~

A write to DELAY is taken only when CTRL enable, as the register holds it in
the write's data phase, is 0. A write while enable is 1 is ignored: DELAY
keeps its value and reads it back, and no configuration transfer starts, so
STATUS.core_ready stays as it was. Writes to CTRL take effect at the end of
their data phase, so for two writes back to back, with the second's address
phase in the first's data phase:

- CTRL then DELAY: the DELAY write sees the enable that the CTRL write wrote.
  Writing CTRL enable 0 and then DELAY takes the new DELAY; writing CTRL
  enable 1 and then DELAY ignores it.
- DELAY then CTRL: the DELAY write sees the enable from before the CTRL write,
  and the CTRL write then takes effect as usual.

Release 1.0 and release 1.1 take every DELAY write.

Macro numbers m within a partition: 0 ``u_ctx_phase``, 1 ``u_ctx_est_prev``,
2 ``u_ctx_est_curr``, 3 ``u_chip_even``, 4 ``u_chip_odd``.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

CTRL, DELAY and GAIN reach the core as held data with a request and an
acknowledge, each passed through a two-stage synchroniser. A write to any of
them starts a transfer of all three once no transfer is in flight, except a
DELAY write that the hold-off ignores. The core takes the whole set at once,
no later than 40 core cycles after the data phase of the write. When a set
clears CTRL enable, its gains may apply to corrections up to four cycles
before the stream readies fall.
STATUS.core_ready is 1 when the core has acknowledged the latest values. It
falls at the end of the data phase of every write that starts a transfer,
whether or not the value changed, so a STATUS read in the next transfer reads
0. The BIST start crosses the same way. The BIST
result returns as held fail bits with a done flag through a two-stage
synchroniser. The core holds done until the fabric side's acknowledge, which
crosses with the requests, has reached it, and the fabric side takes BIST_FAIL
when it sees done with no acknowledge of its own outstanding. After a fabric
reset the first transfer carries the reset values of CTRL, DELAY and GAIN,
whatever was written since the reset, and a write made before that transfer
has gone starts a second transfer after it.

The design meets these bounds:

.. list-table::
   :header-rows: 1

   * - event
     - follows
     - within
   * - STATUS.core_ready rises
     - the core's take of a set
     - 12 ``fabric_clk`` cycles
   * - the fabric side sees a core reset
     - ``core_rst_n`` falling
     - 4 ``fabric_clk`` cycles
   * - the fabric side sees the core out of reset
     - ``core_rst_n`` rising
     - 6 ``fabric_clk`` cycles
   * - STATUS.locked and BIST_STATUS.done
     - the core's lock, unlock and end of run
     - 5 ``fabric_clk`` cycles
   * - the core takes a BIST start
     - the data phase of the write to BIST_START
     - 40 core cycles
   * - the sweep after a core reset ends
     - the core leaving reset
     - 256 to 320 core cycles

BIST
----

A BIST run tests all 24 macros at the full core clock. A write of 1 to
BIST_START is taken when STATUS.core_ready is 1 and BIST_STATUS.busy is 0, and
is ignored otherwise. The run unlocks the timebase, and stops the antenna
output. Each partition finishes the interval in progress, lowers its readies,
drains its pipeline, and then tests its five macros together. The top tests
its four banks at the same time. Each two-port macro gets a March C- pass
through port A, then a March C- pass that writes through port B and reads
through port A, with the results compared at the functional read registers.
Each single-port bank gets one March C- pass. After the run each partition
sweeps its macros. BIST_STATUS.done rises no more than 12,000 core cycles
after the write to BIST_START.

The BIST leaves every context disabled with zero state and every chip zero,
and the antenna buffer empty. The receiver restores the contexts by sending an
estimate with enable 1 for each, and the timebase locks again on the next slot
start.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``core_rst_n`` alone
     - All core logic resets at once, a BIST run is abandoned, and every queued
       beat is lost. The stream readies are 0 during the reset and stay 0
       until the timebase locks again. The fabric side sees the reset through
       a synchroniser, clears its handshake flags and BIST busy, keeps
       BIST_FAIL, and sends the whole configuration again once the core is out
       of reset. The partitions sweep their macros, and the antenna buffer
       starts a new fill.
   * - ``fabric_rst_n`` alone
     - The registers take their reset values and the AHB-Lite slave goes idle.
       The fabric side stays in reset until its synchroniser releases, two
       ``fabric_clk`` cycles after ``fabric_rst_n`` rises.
       The core sees the reset through a synchroniser and clears its handshake
       flags. Once the fabric is out of reset it sends its reset values, so
       the core stops (CTRL enable 0) and the timebase unlocks. A BIST run in
       progress completes, and its result is taken into BIST_FAIL once, after
       the release; a result taken before the reset is not taken again,
       unless the reset asserts before the first ``core_clk`` edge after the
       take, so that the acknowledge never reaches the core, and then it is
       taken again after the release.
   * - both together
     - Both domains start from reset, and the fabric side sends its reset
       values once the core is out of reset, so STATUS.core_ready rises
       without a write.

Held data on the sending side of each crossing has no reset, so a reset can
never change data under capture. No stream port accepts a beat while the core
is in reset. The AHB-Lite slave accepts no transfer while the fabric side is
in reset: a transfer whose address phase falls in the first two
``fabric_clk`` cycles after ``fabric_rst_n`` rises is ignored, a write has no
effect and a read returns zero, with ``ahb_hreadyout`` 1 and an OKAY
response. From the third cycle on, transfers complete normally. STATUS shows
the core through synchronisers that leave reset with the fabric side, so a
STATUS read whose address phase falls in the third cycle reads 0. An access in
the first cycle after ``core_rst_n`` rises completes normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - tracker correction and visit write-back on one context
     - in cycle order, with the two exceptions under "Operation order"
   * - chip write and chip read
     - never in one cycle; the write is seen by visits after its free slot
   * - estimate update and tracker correction in one free slot
     - never; the symbol is taken first, the estimate waits for the next free
       slot
   * - two beats on one context
     - in the order of the stream
   * - AHB-Lite write to CTRL, DELAY or GAIN during a transfer
     - the register changes at once; a new transfer of all three follows (a
       DELAY write while CTRL enable is 1 is ignored and starts none)
   * - AHB-Lite access while the core is in reset
     - completes normally; writes reach the core after the reset, BIST_START
       is ignored
   * - AHB-Lite access while BIST runs
     - completes normally; BIST_START is ignored, configuration changes reach
       the core at once
   * - BIST start during traffic
     - beats queued in the design are discarded; the antenna output stops
       until the run ends
