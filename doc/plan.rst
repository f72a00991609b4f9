Cabinet-RGN design plan
=======================

Cabinet-RGN is the multipath regenerator of a WCDMA base-station interference
canceller. The canceller chip carries one regenerator for each of its three
cell sectors. From the receiver's tentative decisions the regenerator rebuilds
the signals of up to 48 high-speed uplink users, each received over four paths
on each of two antennas, and subtracts them from the antenna samples. It is
built in IHP SG13G2 with a core clock of 153.6 MHz, forty times the chip rate
of 3.84 Mchip/s.

The design has two levels. Four identical hardened path partitions
(``rgn_path``, instances ``u_path0`` to ``u_path3``) hold the path contexts and
do the work for each path. The top (``rgn_top``) holds the timebase, splits
the receiver streams among the partitions, adds and shapes the partitions'
sums and subtracts them from the delayed antenna samples. It also holds the
AHB-Lite registers, the clock-domain crossing and the BIST control.

The ports, registers and every outcome seen at them are specified in the
Cabinet-RGN interface specification, which governs wherever this plan is less
exact. Clock and port budgets are given in the Cabinet-RGN timing plan. In
this plan, (datasheet) marks a figure taken from the kit's SRAM datasheet or
Liberty models at the slow corner, and (estimate) marks a planning figure that
trial synthesis or the layout replaces.

Size parameter
--------------

The RTL parameter ``CHIPS_PER_VISIT`` (N) is the number of chips regenerated
per visit. It is planned at 3, may take any value from 1 to 3, and is fixed at
RTL freeze from the trial synthesis. A partition holds 32N path contexts,
which are 4N users with two antennas and four paths each. Time is counted in
intervals of N chips (40N cycles). Four cycles in five visit one context each,
and every fifth cycle is a free slot for tracker corrections, estimate updates
and chip writes.

.. list-table::
   :header-rows: 1

   * - N
     - contexts per partition
     - users per partition
     - users in all
     - interval cycles
     - visits
     - free slots
   * - 1
     - 32
     - 4
     - 16
     - 40
     - 32
     - 8
   * - 2
     - 64
     - 8
     - 32
     - 80
     - 64
     - 16
   * - 3
     - 96
     - 12
     - 48
     - 120
     - 96
     - 24

The local context number is ``user * 8 + antenna * 4 + path``. The global
context is ``{partition[1:0], local[6:0]}`` and the global user is
``{partition[1:0], user[3:0]}``.

Function
--------

Timebase
~~~~~~~~

The top counts antenna samples, which arrive one every 20 cycles, two per
chip. The receiver marks the first sample of each slot with
``ant_in_slot_start`` and gives the parity of that slot's number with
``ant_in_slot_parity``. The timebase locks on the first slot start that
arrives while CTRL enable is 1, the core holds the complete configuration,
every partition shows ``run_ready`` and no BIST runs. It takes the antenna
delay ``Dly`` from DELAY at the lock. The stream readies stay low until the
lock, so no beat is accepted against a timebase that is not aligned to the
receiver's slots.

The timebase counts air time. Input sample i is regenerated as visit index
v = i, which stands for air time ``v + P - Dly - iL`` samples after the slot
start that locked the timebase at input sample iL. The regeneration latency P
is 24 samples for every N. The antenna buffer delays each input sample by
``Dly`` samples, so the regenerated signal of air time t meets the antenna
sample of air time t at the subtractor. Chip indices, slot positions and slot
parities are air time everywhere in the design.

The first interval starts at the first sample after the lock whose air time
is even, and each following interval starts 2N samples later. The top sends ``time_start`` with the interval's first chip within its slot
(``time_chip``, 0 to 2559) and that slot's parity (``time_parity``) to all
four partitions, which run in lockstep.

Visits
~~~~~~

Context k is visited once per interval, in interval cycle
``5 * (k div 4) + (k mod 4)``. A visit reads the context's three words, ramps
its 20-bit Doppler phase by its frequency and writes the phase back. It looks
up cos and sin of the phase in a quarter-wave table and interpolates the
previous and current slot estimates at the interval's position in the slot.
If the stored parity differs from the interval's, the estimate for this slot
has not landed yet and the current estimate is used alone. The product of the
interpolated estimate and the phasor, saturated to 12 bits, is the visit's
weight. It is stored for the tracker in word 128 + k of ``u_ctx_est_prev``.

The visit then reads N consecutive chips of the user, starting at the
interval's first chip less half the path delay (modulo 128). It multiplies
each chip by the weight and adds the product into the interval's sum for that
chip, on the lane of the context's antenna and half-chip phase (``delay[0]``).
A disabled context is visited but changes nothing.

At the end of an interval the accumulator bank swaps. The finished bank
leaves as N sum words on ``sum_data``, one every 40 cycles. A word holds
16-bit I and Q for each antenna and half-chip phase, 128 bits in all.

Tracker
~~~~~~~

Each context has its own decision-directed second-order phase loop. For a
symbol y, its decision d and the context's stored weight w, the error is
``Im(y * conj(d) * conj(w))``, so that it depends on the context's own phase.
The phase moves by the error shifted right by KP and the frequency by the
error shifted right by KI, both rounded. GAIN sets the two shifts, which reset
to 7 and 14.

The phase word holds a 20-bit phase, in which a full turn is 2^20, and a
12-bit signed frequency in phase steps per interval. One step per interval is
``2^-20 * 3.84 MHz / N``, which gives the resolution and range below.

.. list-table::
   :header-rows: 1

   * - N
     - frequency step
     - range
   * - 1
     - 3.66 Hz
     - +/- 7.5 kHz
   * - 2
     - 1.83 Hz
     - +/- 3.75 kHz
   * - 3
     - 1.22 Hz
     - +/- 2.5 kHz

A correction runs in a free slot. It reads the phase word and the stored
weight and writes the corrected phase word. It uses the weight of the latest
visit to its context at least five cycles before the free slot, which is the
weight already written, or being written on port B, when the correction
reads. A visit to the same context in the cycle right after the free slot
takes its phasor without that correction, although its ramp starts from the
corrected phase. Every other visit sees every earlier correction.

Estimates
~~~~~~~~~

The receiver measures each path's channel estimate over one slot and sends
it for use in the next, the slot of use. The estimate beat carries the
parity of the slot of use, the path delay in half chips and an enable. A
partition applies an estimate only in a free slot of an interval whose parity
equals the beat's, so an update never lands before its slot of use has begun
in air time. An estimate that arrives earlier waits at the head of its queue.
The update moves the current estimate into the previous word and stores the
new one rounded to 12 bits.

An estimate that switches a context on writes the new estimate into both
words and zeroes the phase and frequency. The context therefore starts from
its own estimate, never from zero or from the state of a former user of the
same context. An estimate never shares a free slot with a tracker correction.
When both wait, the symbol is taken first and the estimate takes a later free
slot.

Chip buffer
~~~~~~~~~~~

Each partition keeps the last 128 chips of each of 16 local users, of which
4N are used. A chip is 4-bit I and 4-bit Q, and a 32-bit word holds four
chips. Words alternate between two banks (``u_chip_even``, ``u_chip_odd``),
so the at most two words that N consecutive chips span are read in one cycle,
one from each bank.

A chip beat carries three chips and the air-time index of the first. It is
written in one free slot with byte masks into at most two words, which lie in
different banks. Visits never read the chip banks in a free slot, so a chip
write never meets a read of the same bank.

``chip_ready`` does not depend on the chip index. The receiver must deliver
each beat within the delivery window of the interface specification, with a
lead of L = 16 chips. A backlog drains because a partition writes one beat in
every free slot and receives at most 4N beats per interval.

Top units
~~~~~~~~~

The splitters route each chip beat by user, and each symbol and estimate beat
by context, to the owning partition. Every stream passes a two-beat queue at
the top port and a two-beat queue for each partition. The combiner adds the
four partitions' sum words lane by lane, exactly, in 18 bits. The shaping
filter applies the 25-tap root-raised-cosine pulse (roll-off 0.22) at two
samples per chip to each antenna and part.

The antenna buffer keeps 1,024 samples in four single-port banks
(``u_ant_bank0`` to ``u_ant_bank3``) and delays the input by ``Dly`` samples
(0 to 1,023). Its bank mux follows the registered read. The canceller
subtracts the shaped signal from the delayed sample and saturates the result
to 8 bits. A cancelled sample leaves 8 cycles after its input sample.

Throughput
~~~~~~~~~~

The sustained workload run of the testbench keeps all 384 contexts active,
with symbols and estimates at their full rate. It prints the mean number of
core cycles between cancelled output samples as ``FIGURE sample_cycles``,
which must not exceed 20.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - content
     - ports
   * - ``u_path*/u_ctx_phase``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - phase and frequency
     - A read, B write
   * - ``u_path*/u_ctx_est_curr``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - current estimate and delay
     - A read, B write
   * - ``u_path*/u_ctx_est_prev``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - previous estimate, enable, parity, and the stored weights from word 128
     - A read, B write
   * - ``u_path*/u_chip_even``, ``u_chip_odd``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - four chips a word
     - A read, B write
   * - ``u_ant_bank0`` to ``u_ant_bank3``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - one antenna sample a word
     - single

Every macro sits behind the project's wrapper (``rgn_sram_2p``,
``rgn_sram_1p``) with ``A_DLY`` and ``B_DLY`` tied to 1. The two-port macro has
no conflict handling, so the wrapper asserts that no read and write of one
address meet, and that no access falls in the cycle before or after a change
of the BIST enable.

One read-modify-write pipeline owns the three context macros. Port A reads
and port B writes at fixed stages. Every read compares its context with every
write still in flight, including a write on port B in the same cycle, and
takes the youngest data. This settles the race between the tracker's
write-back and the visit's write-back, and it keeps same-address reads and
writes off the macro. Weight writes and estimate writes use the same
pipeline stage, so they never meet on port B. A free slot can carry a chip
write together with a correction or an estimate update, because the chip
banks and the context macros are separate.

The macros have no reset. After every core reset and every BIST run, each
partition writes zero into all 256 words of its five macros through port B,
one word per cycle. Its queues stay closed and ``run_ready`` stays low until
this sweep ends. After the sweep every context is disabled with zero state and
every chip is zero.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``core_clk``
     - 6.510 ns
     - everything except the AHB-Lite side
   * - ``fabric_clk``
     - 10.0 ns
     - AHB-Lite slave, registers and the fabric side of the crossing
   * - ``test_clk``
     - 40.0 ns
     - both clock trees in shift mode

``core_clk`` and ``fabric_clk`` are asynchronous. Every clock enters on the
south edge. A clock mux for each domain (``rgn_clock_mux``) sits in the south
arm of the spine and selects ``test_clk`` while ``test_mode`` is 1. Inside a
partition the ``core_clk`` port therefore carries ``test_clk`` in shift mode.
Clock gates are the kit's ``sg13g2_slgcp_1`` behind ``rgn_clock_gate``, with
the scan enable on the test input. The top's tree is balanced to the
partitions' insertion delay, taken from their timing views, at every register
that talks to a partition.

Most of the design's power goes into its clocks, so every register group that
holds for most of the cycles has its own gate. A group that is loaded only
under a condition is gated by that condition: the sequencer's interval
constants, the symbol that waits for the tracker, the estimate fields and the
chip beat held from their free slots, the BIST and sweep control, the antenna
buffer's sample registers, the timebase, the combiner's count, the stores'
pointers, and the configuration, March and fabric settings. A group that is
loaded every cycle but rarely takes a new value is gated by a change of value:
the gate opens only in a cycle in which the next value of one of its
registers differs from the present one, so every register loads exactly what
it would load without the gate. Such groups are the partition's port
registers, its BIST pins and compares, the chip write word, addresses and
masks, the current estimate's stages and its forwarding registers, and at the
top the March bank pins and the partition BIST samplers. Registers without
a reset would never leave an unknown start through such a gate, so these
enables also open during the sweep after reset, on the chip buffer's first
write, and while an estimate passes through the current estimate's stages. Every new gate in front of
registers with an asynchronous reset also opens while that reset is asserted,
as the shaping filter's ring gates always have, because a reset held low from
power-up has no falling edge, and registers behind a closed gate would then
keep their random start in simulation. Those registers keep their own load
condition inside, so that the open gate changes nothing in reset. The tracker's correction
shifts and the shaping filter's final adders see zero operands in the cycles
whose result no register keeps. The power figures are in the run record
"Power recovery".

Configuration crosses from the fabric side as held data with a request and an
acknowledge, each through a two-stage synchronizer (``rgn_sync``). The BIST
start crosses the same way, and the BIST result returns as held fail bits with
a synchronized done flag. The held data on the sending side has no reset, so a
reset can never change data while it is captured.

Each domain has its own reset (``core_rst_n``, ``fabric_rst_n``), asserted
asynchronously and released through ``rgn_reset_sync``. Each reset is also
synchronized into the other domain, where it clears that side's handshake
flags. A reset must last at least 60 ns, which is six fabric or a little over
nine core cycles and covers three fabric cycles plus the two-stage synchronizer. After
a core reset the fabric side sends the whole configuration again, and the
stream readies stay low until the timebase locks. The outcome of each reset
alone and of both together is given in the interface specification, section
Resets.

.. list-table::
   :header-rows: 1

   * - mode
     - held inputs
     - clocks
   * - ``func``
     - ``test_mode``, ``scan_en`` and every BIST enable at 0
     - ``core_clk``, ``fabric_clk``
   * - ``bist``
     - ``test_mode`` and ``scan_en`` at 0, BIST enables at 1
     - ``core_clk`` at full rate, ``fabric_clk``
   * - ``shift``
     - ``test_mode`` and ``scan_en`` at 1
     - ``test_clk`` on both trees

Each mode has its own SDC, described in the Cabinet-RGN timing plan.

Test
----

Scan
~~~~

Scan uses mux-D flops, which are swapped in after the floorplan and stitched
by location after the first global placement. There are 16 chains: three in
each partition and four at the top. At the top, ``scan_in[3:0]`` and
``scan_out[3:0]`` carry chains 0 to 3, and chains ``4 + 3p`` to ``6 + 3p``
run through ``u_path<p>`` on its ``scan_in[2:0]`` and ``scan_out[2:0]``. A
chain that passes from one clock tree to the other passes a lockup latch, and
no chain ends on the first stage of a synchronizer. ``scan_en`` is driven
through a buffer tree.

Memory BIST
~~~~~~~~~~~

Each partition has a March engine for its five macros, and the antenna buffer
has one for its four banks. All five engines start together from one write to
BIST_START and run at the full core clock. BIST drives only the macros' own
BIST pins and compares the data at the functional read registers, so no test
logic touches a functional pin.

Port A reads and port B writes in function, so a two-port macro is tested as
it is used. It gets a March C- pass through port A, then a March C- pass that
writes through port B and reads through port A. ``B_DOUT`` is left open. A
single-port bank gets one March C- pass. The datasheet forbids any access in
the cycle before and after a BIST enable changes. A sequencer in each
partition and in the antenna buffer therefore finishes the interval in
progress, lowers the stream readies, drains the pipeline and holds ``MEN`` and
``BIST_MEN`` low around each change of ``BIST_EN``. It runs the sweep before
the ports open again. A core reset that abandons a run turns every enable off
at once, and ``BIST_EN`` falls only at the first clock edge in reset, so the
macros see a quiet edge on each side of that change too.

The result, pass or fail for each of the 24 macros and a done flag, is read
over AHB-Lite. After a run every context is disabled and every chip is zero.
The receiver restores the contexts by sending an estimate with enable 1 for
each, and the timebase locks again on the next slot start.

Floorplan
---------

Outline
~~~~~~~

The die is a 1.4:1 rectangle within the chip's allotment of 7 mm2. Each level
is sized from its own content at 62% utilization, where utilization is the
standard-cell area (fill, tap and decap excluded) plus the macro area, over
the level's own area. The die is four partition areas plus the top's area.
The four partitions fill the quadrants, and the top owns a cross between them
made of a band along the horizontal midline and a spine from the north edge
to the south edge. Neither is a plain channel, because both hold logic.

The measured cell counts, the outline, the band height and the spine width are
set at RTL freeze from the placed layouts. The arithmetic with the planning
figures follows under Sizes and margins.

The first synthesis of both levels at full size gave about 20,300 cells for a
partition and 16,900 for the top's own logic at N = 3, the largest value
allowed, which comes nearest the planned 28,000 and 24,000 (run record
"Outline from the first synthesis"). N stays at 3.

The outline was fixed at RTL freeze from the placed cell area of each level
(scan flops, port buffers and setup repair included), grown by 4% for the
clock trees and hold repair, at 62% utilization (run record "Outline at RTL
freeze"). It is committed as a generated file, and no build derives it again.

.. list-table::
   :header-rows: 1

   * - outline
     - width
     - height
     - area
   * - die
     - 3,115.68 um
     - 2,233.98 um
     - 6.960 mm2 (1.395:1)
   * - partition
     - 1,500.96 um
     - 956.34 um
     - 1.435 mm2
   * - band
     - full width
     - 313.74 um
     -
   * - spine
     - 106.08 um
     - full height
     -

Release 2.0 lays out release 1.3's RTL in a compact outline 10% smaller, for
a derivative chip with less room. For release 2.0 alone each level is sized
at 72% utilization instead of 62%. Release 1.3's routed content fills 64.5%
of its partition and 63.7% of its top, and the same content in areas 10%
smaller comes to about 72%, so 72% keeps the content and takes the 10%. The
floorplan and utilization checks, the placement densities and the pending
list use 72% for release 2.0, and releases 1.0 to 1.3 keep 62%. The macro
arrangement, the area budget and the track supply of the compact outline are
in the run record "Compact outline".

.. list-table::
   :header-rows: 1

   * - release 2.0 outline
     - width
     - height
     - area
   * - die
     - 2,965.92 um
     - 2,109.24 um
     - 6.256 mm2 (1.406:1)
   * - partition
     - 1,421.28 um
     - 895.86 um
     - 1.273 mm2
   * - band
     - full width
     - 309.60 um
     -
   * - spine
     - 115.20 um
     - full height
     -

The partition's width is set by its macro arrangement. The routed layouts use
63.5% of the partition and 64.0% of the top's own area, which is the core less
the four partitions and the keep-out (62.7% with the keep-out counted), by the
utilization check on the routed databases of the closure run.

Counted as placed (standard cells of the routed layout, fill excluded; scan
flops, ties, port buffers, clock trees and repair buffers included), the
closure run has 26,531 cells in a partition and 23,630 at the top, 129,754 in
all. That is 5.2% under the planned 28,000 per partition, 1.5% under the
planned 24,000 at the top and 4.6% under the planned 136,000 for the design.
Synthesis gives 20,370 and 16,562 cells. N stays at 3, the largest value
allowed, and nothing was added to reach the planned size.

Top level
~~~~~~~~~

The units follow the data. From the west edge along the band lie the antenna
ports, the antenna buffer, the canceller and the shaping filter. The antenna
buffer has two banks above the midline at R0 and two below it at MX, with
their pin edges facing a logic strip on the midline. The process-monitor
keep-out comes next, 150 x 150 um on all layers, centred on the midline at
35% of the die width from the west edge. The combiner sits on its east side,
where the four sum buses converge. The timebase and the splitters sit at the
crossing of band and spine.

The north arm of the spine carries the receiver streams from the north edge
to the splitters through one register stage. The south arm carries the
AHB-Lite, test, clock and reset ports from the south edge and holds the clock
muxes. The AHB-Lite slave, its registers, the crossing and the BIST controller
fill the band east of the crossing.

``u_path0`` (north-west) is placed at R0, ``u_path1`` (north-east) at MY,
``u_path2`` (south-west) at MX and ``u_path3`` (south-east) at R180. Each
partition's stream and sum ports lie at its inner corner, so all of them meet
at the die's centre. Every partition port is registered inside the partition,
and every top register that drives or receives one lies within one buffered
wire of it, so the port budgets share only the interconnect.

Partition
~~~~~~~~~

The five macros lie along the partition's outer edges with their pin edges
facing the logic. Nothing crosses a macro, because Metal1 to Metal4 are
blocked over it and a partition has no TopMetal1 for signals. No macro row
may therefore span the partition's width. A macro whose pins face another
macro's back keeps a channel of at least 80 um that opens sideways into the
logic, and the escape nets of each such channel stay under 60% of its tracks.

The arrangement is a column of four macros on the partition's outer side
edge, with 80 um channels opening towards the centre, and the fifth macro on
the outer edge beside the column. The two chip banks sit next to each other,
because a visit reads both in one cycle. The read registers stand in the rows
at each macro's pins. At the planning size (about 1,494 x 982 um) the column
is 4 x 136.97 + 3 x 80 = 788 um tall, and the outer edge carries two macro
widths, 1,406 um, of 1,494 um.

The partition's ports lie near the corner that faces the die's centre. The
configuration, timebase and chip ports are on the edge along the spine, up to
160 um from the corner. The sums, BIST, scan, clock and reset ports take the
first 280 um of the edge along the band, and the symbol and estimate ports the
next 340 um, short of the antenna banks, which abut the band's edges from
870 um out. Along the spine the first routes could cross the band's edge on
only 326 tracks for over 400 nets, so the wide buses face the band, whose
height has the tracks (run record "Partition pins and the spine").

Power
~~~~~

A partition builds its grid from Metal5 and TopMetal1 straps over Metal1
rails, with Metal5 straps crossing the macros' Metal4 supply pins. Its supply
pins are on TopMetal1. The top routes signals on Metal1 to TopMetal1 outside
the partitions. Its TopMetal2 straps carry power over the whole die except the
keep-out and join the partitions' TopMetal1 pins.

The static IR drop limit of 3% per rail is split into 1.5% in each partition
and 1.5% at the top, because a partition's cells draw their current through
both grids and the two drops add. Both levels meet their share in ``func`` and
in ``bist`` with all 24 macros running: in the closure run the partition
drops 0.20% and the top 1.00% at its worst (``func``), and the partition's
drop added to the top's at the partition's pins is 0.22% (``make ir-sum``
after ``make signoff``).

Sizes and margins
-----------------

Free-slot load
~~~~~~~~~~~~~~

A user's chips arrive at 3.84 Mchip/s, which is N chips per interval, in beats
of three. A partition therefore receives ``4N * N / 3`` chip beats per
interval, at most 4N because N is at most 3. A context receives at most one
symbol per 16 chips, which is ``32N * N / 16 = 2N^2`` symbols per interval
per partition. A context receives one estimate per slot of 2,560 chips.

.. list-table::
   :header-rows: 1

   * - N
     - free slots
     - chip beats
     - symbols at most
     - estimates (mean)
     - corrections and updates
   * - 1
     - 8
     - 1.3
     - 2
     - 0.013
     - 25%
   * - 2
     - 16
     - 5.3
     - 8
     - 0.050
     - 50%
   * - 3
     - 24
     - 12
     - 18
     - 0.113
     - 75%

A chip write shares its free slot with a correction or an update, so the chip
beats take at most half of the free slots. At N = 3 the first 64 chips of a
slot are 21 intervals and 512 free slots. Symbols at their full rate take 384
of them and leave 128 for the 96 estimates of a partition, so the estimates of
a slot land within its first 64 chips on average only. Where they land depends
on the symbols' timing and the order of the estimates. With symbols at their
full rate and the 384 estimates of the slot queued before its start in turn
across the partitions, as the workload run sends them, the last is taken in
the interval that starts at chip 46, so it lands by chip 48 (``make
estimate-landing``).

Stream and sum bus rates
~~~~~~~~~~~~~~~~~~~~~~~~

At the top, 48 users at 3.84 Mchip/s in beats of three chips give
``48 * 3.84 / 3 / 153.6 = 0.4`` chip beats per cycle. At most one symbol per
context per 16 chips gives ``384 * 3.84 / 16 / 153.6 = 0.6`` symbol beats per
cycle. The 384 estimates of a slot, sent within 64 chips (2,560 cycles), give
0.15 estimate beats per cycle. Each top port takes up to one beat per cycle,
and the four partitions together take up to 0.8 symbols per cycle.

Each partition sends N sum words per interval of 40N cycles, one 128-bit word
every 40 cycles, or 128 bits per chip. The four sum buses bring 512 bits per
chip to the combiner, whose output of eight 18-bit lanes per chip gives one
filter input every sample (20 cycles).

The combiner keeps the words in a store of four, each tagged with the sample
whose lookup reads it first. A word waits at most 117 cycles, so four words
are enough while the stream runs. While the antenna stream stops, the words
of the intervals that have started still arrive with no lookup to take them,
and each new word then replaces the oldest. The word at the head leaves once
the lookups have passed both its indices, one word a cycle, so the words from
before a stop that share indices with the first interval of the next lock
are gone before the next lookup.

Regeneration latency
~~~~~~~~~~~~~~~~~~~~

The partition's interval cycle 0 is 3 cycles after the interval's first
sample, and its first sum word leaves no later than interval cycle 40N + 20.
The word for visit index v therefore leaves at most ``23 + 40N`` cycles after
sample v, which is 143 cycles at N = 3. The filter needs ``S(i - P + 12)`` for
output i, which leaves 8 cycles after sample i. With P = 24 that sum is due
``20 * 12 + 8 = 248`` cycles after its own sample. That leaves 105 cycles at
N = 3, and 185 at N = 1, for the registers between partition and top, the
combiner and the filter.

The antenna delay must cover the regeneration latency, the receiver's latency
from air time to the delivery of a chip, and the chip lead of 16 chips
(32 samples), so ``Dly >= 24 + 32 + receiver latency`` in samples. With DELAY at its largest
value of 1,023 the receiver's latency may reach 967 samples (126 us).

Chip buffer and largest delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A user's 128 chips of 8 bits are 32 words, and 16 users are 512 words, which
are two banks of 256. The address is ``{user[3:0], (chip >> 3)[3:0]}``. A
slot of 2,560 chips is exactly 20 x 128 chips, so the chip index modulo 128
runs on across slot boundaries.

The chips that a user's contexts need reach ``delay >> 1`` chips behind the
interval and N chips into it, and chips arrive up to L = 16 chips ahead of it.
The largest legal delay therefore satisfies ``(delay >> 1) + N + L <= 128``.

.. list-table::
   :header-rows: 1

   * - N
     - largest delay (half chips)
     - in time
   * - 1
     - 223
     - 29.0 us
   * - 2
     - 221
     - 28.8 us
   * - 3
     - 219
     - 28.5 us

Tracker latency
~~~~~~~~~~~~~~~

A symbol must change its context's state within 12 cycles of reaching the
partition port, without contention. The budget is 11 cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - port register
     - 1
   * - queue and address
     - 1
   * - wait for a free slot, while ``y * conj(d)`` is formed
     - at most 4
   * - macro read
     - 1
   * - product with ``conj(w)``
     - 2
   * - phase and frequency update
     - 1
   * - write
     - 1
   * - total
     - 11

A symbol that enters an empty queue in cycle ta is taken by the first free
slot s at or after ta + 2 and has changed the stored state by the end of
cycle s + 4. A second symbol waits for the next free slot, and ``sym_ready``
falls when the queue holds four beats.

Memory BIST cycles
~~~~~~~~~~~~~~~~~~

March C- takes 10 operations per word, so a pass over 256 words takes 2,560
cycles. A two-port macro gets two passes and a single-port bank one, and all
macros run at once, so the partitions set the length of the run.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - start crossing into the core domain (estimate)
     - 6
   * - interval in progress finishes and the pipeline drains (40N at N = 3,
       drain estimated)
     - 130
   * - guard cycles around the BIST enable changes and read latency (estimate)
     - 10
   * - March C- through port A
     - 2,560
   * - March C- writing through port B and reading through port A
     - 2,560
   * - sweep
     - 256
   * - done flag crossing into the fabric domain (estimate)
     - 6
   * - total
     - about 5,530

The run ends well inside the 12,000 cycles allowed from the write to
BIST_START to BIST_STATUS.done.

SRAM read path
~~~~~~~~~~~~~~

Every macro read is captured by a register at the data pins, with no logic,
mux or second load between pin and register.

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - clock period
     - 6.510
   * - setup uncertainty
     - -0.195
   * - clock-to-output, 5.13 to 5.57 (datasheet), worst case
     - -5.57
   * - setup of a scan flop at the read register (datasheet)
     - -0.32
   * - slack before clock skew and OCV
     - 0.43

The specification asks for at least 325 ps of setup slack into and out of
every macro. If the 5% OCV derate applies to the macro's clock-to-output, it
alone takes about 0.28 ns of the 0.43 ns. The macro clock pins may therefore be clocked up to
about 0.4 ns ahead of their read registers, and the Cabinet-RGN timing plan
sets the figure. Into the macro, address and data have negative setup and
about 0.9 ns of hold, and ``MEN``, ``WEN`` and ``REN`` need up to 0.97 ns of
setup (datasheet), which an early macro clock reduces to about 4.9 ns for the
launching register and its logic.

Macro area and outline
~~~~~~~~~~~~~~~~~~~~~~

The two-port macro measures 702.83 x 136.97 um (96,267 um2) and the single-port
bank 416.64 x 118.78 um (49,489 um2), both from the kit's abstracts.

.. list-table::
   :header-rows: 1

   * - level
     - macros
     - macro area
     - cells (estimate)
     - mean placed cell (estimate)
     - level area at 62%
     - cells placed (closure run)
     - mean placed cell (closure run)
   * - partition
     - 5 x 96,267 um2
     - 481,000 um2
     - 28,000
     - 15.3 um2
     - 1.467 mm2
     - 26,531
     - 15.8 um2
   * - top
     - 4 x 49,489 um2
     - 198,000 um2
     - 24,000
     - 16 um2
     - 0.939 mm2
     - 23,630
     - 22.9 um2
   * - die
     -
     -
     -
     -
     - 6.81 mm2
     - 129,754
     -

The die is ``4 * 1.467 + 0.939 = 6.81 mm2``, and at 1.4:1 it measures
``sqrt(1.4 * 6.81 mm2) = 3,087 um`` by 2,205 um. The allotment of 7 mm2 is
reached when the partition's mean placed cell, with buffers, tree and scan,
grows to about 16.4 um2 at 28,000 cells, with the top as above.

With band height b and spine width s, the top's own area is
``b * W + s * (H - b)``, and a partition is ``(W - s) / 2`` by ``(H - b) / 2``.
A spine of 100 um gives a band of about 240 um and partitions of about
1,494 x 982 um. The band must hold two antenna banks and the strip between
them, 2 x 118.78 um plus the strip. A band of 240 um is only just the height
of the two banks, and a band of 280 um would leave a spine of about 42 um for
the north streams. The planning figures therefore do not close at the top,
and the band and spine are chosen at RTL freeze from the measured top area,
with the band's lower bound set by the antenna buffer and the spine's by the
174 pins of the north streams.

The keep-out is centred 0.35 x 3,087 = 1,081 um from the west edge and spans
1,006 to 1,156 um. At the frozen outline it spans 1,015.68 to 1,165.68 um,
and 1,043.28 to 1,193.28 um from the south edge. The two antenna banks of a row span 833 um from the west
edge, which leaves about 170 um of band for the canceller and the shaping
filter west of the keep-out.

Scan chains
~~~~~~~~~~~

Stitching divides each level's flops evenly among its chains, which keeps
their lengths well within 15% of one another. With about 3,000 flops in a
partition and 4,000 at the top (estimate), every chain holds about 1,000
flops, and a full shift at 25 MHz takes about 40 us.
