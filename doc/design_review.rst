Cabinet-RGN design review record
================================

The plan was reviewed against the block's requirements before design work,
by working concrete cases through it and recomputing its budgets. DR-1 to
DR-13 are the findings of the Cabinet-RGN design review. R2-1 to R2-6 were
found in a second review of the plan against the requirements, and their
fixes are written into the Cabinet-RGN interface specification. Every finding
changed the plan.

The last column names the testbench run (``test=``), the model test or the
layout run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 34 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - The tracker error ``Im(y * conj(d))`` ignores the context's phase. A
       fixed residual of 0.2 rad gives the same error on every symbol, and the
       frequency ramps without bound.
     - The error is ``Im(y * conj(d) * conj(w))`` with the context's last
       weight, which every visit stores in word 128 + k of
       ``u_ctx_est_prev``.
     - test=tracker
   * - DR-2
     - high
     - The chip read index left out the antenna delay and the regeneration
       latency. At ``Dly`` = 600 samples the subtracted chips were 34 chips
       off and raised the user's power by 3 dB.
     - The timebase counts air time, ``input count - Dly + P``. The
       specification states P, the chip delivery window and the rule for
       ``Dly``.
     - test=workload, test=delays; model test of cancellation
   * - DR-3
     - medium
     - The 96 estimate updates of a partition take 480 cycles of free slots.
       A context whose update has not landed interpolates with a pair one slot
       old, which leaves 3.9 dB of cancellation at 222 Hz Doppler.
     - Estimates carry a slot parity, which is stored. A context whose parity
       lags uses its current estimate alone.
     - test=workload, test=estimates, test=updates
   * - DR-4
     - medium
     - A 16-bit I and Q estimate with the delay and the enable needs 41 bits
       of a 32-bit word.
     - Each estimate word holds 12-bit I and Q. The delay is in the current
       word, the enable and parity in the previous one, and the model rounds
       the same way.
     - model test of the stored words; test=estimates, test=workload
   * - DR-5
     - medium
     - Truncating shifts bias the frequency integrator under noise. A 16-bit
       frequency has a 19.5 Hz step, so at KI = 22 the frequency can only
       fall.
     - Rounded shifts, a 20-bit phase and a 12-bit frequency in steps of
       1.22 Hz.
     - model test of the loop with noise; test=tracker
   * - DR-6
     - high
     - A BIST start during traffic raises ``BIST_EN`` in the cycle after a
       visit read, which the datasheet forbids, and beats accepted during BIST
       are lost.
     - A sequencer in each partition and in the antenna buffer closes the
       ports, drains the pipeline, holds ``MEN`` and ``BIST_MEN`` low around
       each change and sweeps before reopening. The wrapper asserts the rule.
     - test=bist, started in each of the five slot phases with all streams busy, then traffic again
   * - DR-7
     - high
     - At half-chip delay 255 a context reads chips 127 behind a delay-0
       context of the same user. The 128-chip buffer cannot hold both together
       with the chips written ahead.
     - The largest legal delay satisfies ``(delay >> 1) + N + L <= 128``,
       219 at N = 3. The receiver keeps the lead (R2-2).
     - test=delays
   * - DR-8
     - medium
     - A chip write that waits one cycle for a read of its word meets the next
       read of that word, because one user's contexts read it in consecutive
       cycles. The kit's behavioural model returns old data and hides the
       fault.
     - Chip writes go only in free slots, where no visit reads the chip banks.
       The wrapper asserts that no read and write of one address meet.
     - test=workload, test=delays, with the wrapper's and the SRAM model's same-word assertions live
   * - DR-9
     - high
     - The macros have no reset. From an all-ones start every context is
       enabled with random state, and four-state simulation never leaves X.
     - After each core reset and each BIST run a 256-cycle sweep zeroes every
       word of the five two-port macros, with the readies low until it ends.
     - test=resets and test=restart in four-state simulation; every testbench run on the synthesized and routed netlists from three random starts and from all ones (sign-off command, gatesim, both levels); make gate-reset on the routed top
   * - DR-10
     - medium
     - A core reset just before the fabric captures the BIST fail bits
       changes them in the capture window. After a core reset alone the core
       runs on defaults while the registers read back programmed values.
     - Held data on the sending side has no reset, each reset is synchronized
       into the other domain, the fabric sends the configuration again after a
       core reset, and every reset lasts at least 60 ns.
     - test=resets, test=restart
   * - DR-11
     - high
     - One mean-cell limit for the whole die is wrong for each level. On the
       planning outline the partitions would run at 65.7% and the top at 49%.
     - Each level is sized from its own content at 62%, and the top's band and
       spine are chosen together to keep the die at 1.4:1.
     - records "Outline from the first synthesis" and "Outline at RTL freeze"; make utilization on the routed databases (63.1% partition, 63.5% top)
   * - DR-12
     - high
     - Chip banks on the outer edge face a context macro's back across a
       40 um channel. Nothing crosses a macro on Metal1 to Metal4, so about
       284 escape nets meet 190 tracks.
     - No macro row spans the partition. A channel that a pin edge faces is at
       least 80 um, opens sideways and keeps its escape nets under 60% of its
       tracks.
     - record "Partition channels and the SRAM read path"; the partition's detailed route with no router violation and its sign-off run (routing, drc)
   * - DR-13
     - medium
     - Testing port B reads needs registers on ``B_DOUT``, which function does
       not have, adding 640 flops and test logic on a data pin.
     - Each two-port macro is tested as it is used, with a March pass through
       port A and one that writes through port B and reads through port A.
       ``B_DOUT`` stays open.
     - test=bist, test=bist_fault; make gate-bist on the routed partition and the routed top; the sign-off command's gatesim of both runs on the routed netlists
   * - R2-1
     - high
     - After a core reset the timebase counts from the first antenna sample
       and has no tie to the receiver's slot time, so the interval's slot
       position and parity are arbitrary.
     - A slot-start input with the slot's parity. The timebase locks on it,
       the readies stay low until the lock, and the parity goes to the
       partitions with each interval.
     - test=resets (core reset in mid-slot, relock on the next slot start), test=workload
   * - R2-2
     - high
     - The ``chip_ready`` lead check compares a 7-bit chip index with air
       time. A beat that arrives late looks early, is held back, and leaves
       the stream 128 chips behind for good.
     - ``chip_ready`` does not depend on the chip index. The receiver keeps
       every beat within the stated delivery window.
     - test=delays (chips at the full lead), test=bist (backlog after BIST)
   * - R2-3
     - medium
     - An estimate measured over one slot cannot arrive before that slot
       ends, so under the stored-parity rule it always lags and the weights
       jump at every slot.
     - The parity is that of the slot of use, and the update is applied only
       once that slot has begun in air time. The estimate delivery window is
       stated.
     - test=estimates, test=updates
   * - R2-4
     - high
     - An estimate that switches a context on and a tracker correction in one
       free slot both write port B of ``u_ctx_phase`` and both read port A of
       ``u_ctx_est_prev``.
     - An estimate never shares a free slot with a correction. The symbol
       goes first and the estimate waits for a later free slot.
     - test=estimates, test=updates
   * - R2-5
     - medium
     - A newly enabled context interpolates between its first estimate and a
       zero or a former user's estimate for the rest of the slot.
     - An estimate that switches a context on writes both estimate words.
     - test=estimates, test=updates
   * - R2-6
     - high
     - The full bypass rule makes a correction use the weight of a visit that
       has not computed it yet when the correction reads.
     - A correction uses the weight already written or being written on port
       B, which is that of the latest visit at least five cycles before its
       free slot. Phase and estimates keep the full bypass.
     - test=tracker, corrections in every relative cycle to the same context's visit

Review of the first full pass
-----------------------------

The routed layouts and sign-off figures of the first full pass were reviewed
in the same way. R3-1 to R3-5 are its findings on closure, and R4-1 to R4-3
its findings on the views that the chip receives.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 34 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R3-1
     - medium
     - The top's global route ended with 1,549 tracks of overflow (run t25)
       and ran with congestion allowed, so the placer's and the repairs' wire
       estimates were wrong at the spine.
     - The overflow lay at the spine's two mouths, where the receiver
       streams and the combiner's sum registers crossed the band's edges, not
       in the gcell rows that the band's edges cut. The top places at a
       density of 0.75, so that the combiner stays in the band, and its
       global route reserves 0.2 of Metal2 and none of Metal4, as the
       detailed router uses them. Nine single tracks remain after the route
       stage's repairs, each named with its cause, and congestion stays
       allowed for them.
     - record "Top global route overflow at the spine's mouths"; the top's route stage and its sign-off run (routing, drc)
   * - R3-2
     - medium
     - In scan shift, scan flops drove the macros' enables, addresses and
       ``BIST_EN``, against the datasheet's rule of no access next to a
       ``BIST_EN`` change (5 model messages in the partition, 34 at the
       top), and the scan simulation counted them without failing.
     - In test mode every macro is held idle from its BIST side, with
       ``BIST_EN`` high and the BIST enables low, so the functional pins stay
       free of test logic. The scan simulation fails on any SRAM model
       message, and fails with one macro left ungated.
     - make scan-sim on the routed netlists of both levels; the sign-off runs (bench, equiv, coverage, mutants, gatesim, slack in all three modes)
   * - R3-3
     - medium
     - The sign-off figures of clock latency and skew count one level's own
       registers. Nothing reported insertion delay and skew over the sinks of
       both levels, across the partition boundary, or the lead of each macro
       clock over its read registers.
     - Every flat timing session reports, for each clock, the arrival at the
       top's registers, at each partition copy's, at all registers, at the
       macros and at all sinks, the skew on real paths and across the
       boundary, and the lead of all 24 macro clocks over their read
       registers, found from ``A_DOUT`` and by name. A clock or group with no
       figure fails the session.
     - make flat-timing (flat_clocks.txt); record "Clock arrival across both levels"
   * - R3-4
     - low
     - The flow's final setup slack at the top was +0.432 ns and the sign-off
       run's +0.317 ns (run t25), so the routed-layout repairs stood on
       figures that sign-off did not share.
     - The difference was in the parasitics alone: nominal capacitance at the
       slow corner, 2 ohm via cuts left in the database by the estimates'
       wire values, and the layout tool's own extractor. The ECO stage and
       the final timing now read parasitics extracted as sign-off extracts
       them, which equal sign-off's SPEF line for line.
     - record "Flow timing against sign-off"; the flow's final figures against the sign-off runs
   * - R3-5
     - low
     - The README set 94,690 logic cells against the planned 136,000, which
       the specification counts as placed.
     - The plan and the README give the placed counts of the closure run:
       26,531 per partition and 23,630 at the top, 129,754 in all, 4.6%
       under 136,000. The design is neither padded nor cut.
     - the plan, section Outline; make utilization on the routed databases
   * - R4-1
     - medium
     - The top is timed with the partition's Liberty views, and nothing
       compared them with the flat layout. The views of the first full pass,
       written from the layout tool's own extraction, were up to 0.135 ns
       optimistic at ``u_path3/sym_ready`` against flat timing on sign-off's
       parasitics, with 590 hold misses at the slow corner.
     - The views read their own corner's parasitics, extracted as sign-off
       extracts them (R3-4). Every partition pin is compared in every mode at
       the slow and fast corners, and a view more than 20 ps optimistic
       fails. The closure run's views agree within +0.005 and -0.006 ns.
     - make boundary-timing; record "Partition timing views against flat timing"
   * - R4-2
     - medium
     - The process monitor's keep-out holds on all layers, fill included,
       but the top's LEF did not carry it on every layer and the GDS had no
       fill-blocking marks.
     - The top's LEF obstructs the keep-out on every routing and cut layer,
       and its GDS carries the kit's nofill marks over it on Activ, GatPoly
       and Metal1 to TopMetal2. The chip fills the block, and density is not
       checked at block level (integration notes, section Keep-out and metal
       fill).
     - make views-check; the top's sign-off run (drc, lvs) on the marked GDS
   * - R4-3
     - low
     - The top's LEF and Liberty were never read back.
     - A fresh read compares each level's LEF and every corner's Liberty with
       the routed netlist's ports and directions, every arc's pins, and the
       LEF's size and pin shapes with the GDS. A view with a pin removed
       fails. The top's timing models in scan shift, added for the chip's
       scan timing, are checked for the chains' arcs on ``test_clk``; the
       ``func`` model in their place fails.
     - make views-check, make views-check-fails

Review of release 1.0
---------------------

Release 1.0 was reviewed as the chip holds it. R5-1 to R5-3 are its findings.
Release 1.1 carries their fixes, made as an ECO on the routed release 1.0
databases (integration notes, section Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 34 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R5-1
     - medium
     - Neither level carries spare cells. A fix found after the base layers
       are made (a wrong IDENT revision, an inverted enable) cannot be made in
       metal and vias alone.
     - Each level gets groups of spare cells in the free space of its routed
       layout, about 1.75% of its placed cells: 31 groups (465 cells) in the
       partition's core and 28 groups (420 cells) in the top's band and spine.
       A group holds two inverters, two buffers, a NAND, a NOR, an AND-OR, an
       XOR, a mux, a reset flop, a clock gate, three low tie cells that feed
       every input and a spare high tie cell. Spares are named ``spare_*``,
       kept by every tool and outside the scan chains. IDENT's revision bits
       each have a tie cell of the other value beside them.
     - record "Release 1.1 ECO"; ``runs/pictures/rgn_*_spare.png``; the
       release 1.1 sign-off runs
   * - R5-2
     - low
     - The committed layout pictures are about 530 pixels wide, so cells,
       their density and the data flow cannot be read from them.
     - Pictures 4,000 pixels wide of each level, placed and routed, colour
       each unit (the partition's visit pipeline, tracker, accumulator,
       context, chip wrappers, sequencer and BIST; the top's stream split,
       combiner, shaping and canceller, antenna buffer, registers, crossings
       and BIST), with a legend, a placement-density map, and the spare cells
       of release 1.1. Synthesis names most cells by number, so those take the
       unit of most of their neighbours.
     - make pictures, make pictures-spare, make picture-fails;
       ``runs/pictures/``
   * - R5-3
     - low
     - The run records give slacks but no paths, so what limits the clock,
       and what a shorter period would need, is not recorded.
     - The three worst setup paths into distinct buses at the slow corner and
       the worst hold path at the fast corner of each level are recorded with
       start, end, slack, depth, clock arrivals and what limits each. The
       partition's logic paths (weight rotation into the context, +0.410 ns)
       and SRAM reads (+0.468 ns) limit first, then the top's bank reads
       (+0.745 ns) and its reset tree (+0.747 ns). The SRAM reads run out
       first as the period shrinks, at 6.367 ns.
     - make worst-paths, make worst-paths-fails; record "Worst paths of the
       release 1.0 layouts"

Review of release 1.1
---------------------

Release 1.1 was reviewed as the chip holds it. R6-1 to R6-6 are its findings.
Release 1.2 carries their fixes where a fix is possible in metal, made as an
ECO on the routed release 1.1 top (integration notes, section Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 34 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R6-1
     - medium
     - The RTL, specification, model, case generator and testbench in the
       repository are release 1.0's, and release 1.1 exists only as patches
       applied at build time, so a lint run or a synthesis of ``rtl/`` gives a
       design that no longer ships.
     - The repository's sources are release 1.2's. Each earlier release's
       change is kept as a patch in ``eco/release_1_1/`` and
       ``eco/release_1_2/`` (written by ``scripts/release_patch.sh``), and the
       build reverses them on copies under ``build/release_1_1/src`` and
       ``build/release_1_0/src`` (``mk/sources.mk``). Release 1.0's synthesis
       from its copy gives the netlists of release 1.0 byte for byte, and the
       release run rebuilds the layouts of 1.0 and 1.1 on the way, each equal
       to its record.
     - record "Release 1.2"; the bench runs of all three releases in
       ``make ci``
   * - R6-2
     - medium
     - The top's timing model of release 1.1 moved by 0.168 ns on the setup of
       ``ahb_haddr[4]`` at the slow corner, outside IDENT's reach, and the
       tables of ``scan_out[2]`` and ``[4]`` changed grid, with the cause not
       found.
     - Traced: IDENT re-pointed read-data nets (``net11627`` of
       ``ahb_hrdata[8]``), which the router took up the Metal4 track beside
       the unchanged wire of ``ahb_haddr[4]``'s input buffer for 293 um. The
       25.7 fF of coupling slows that buffer by 0.113 ns and the capture's
       setup by 0.051 ns. With that one coupling removed from the SPEF, the
       arc returns to within 0.002 ns of release 1.0. ``ahb_haddr[3]``
       (+0.161 ns) and ``ahb_hwdata[11]`` (-0.121 ns) move the same way, and
       the partition's largest move (``chip_data[3]``, 10 ps) comes from a
       rerouted data net. The ``scan_out`` grids carry no timing change
       (0.1 ps or less). For release 1.2, the chip-view comparison reads a table whose index or grid changed at the
       older release's points. Against release 1.1, 100 / 99 / 101 of the 654
       func arcs and every shift arc moved, by at most 0.066 ns. The change
       moves three: the early arcs of ``ahb_hrdata[0]`` (+0.066 ns) and
       ``[1]`` (-0.044 ns), whose IDENT read gates see the other tie value,
       and the ``fabric_clk`` minimum period (+0.058 ns), now set through the
       hold-off multiplexer. 74 arcs a model move by up to 0.020 ns through
       116 unchanged nets within 1.92 um of the rerouted wires, the rest by
       0.04 ps or less of clock latency, and tables on a new grid by 0.13 ps
       or less.
     - records "Release 1.1 timing model differences" and "Release 1.2
       timing model differences"; make trace-arc, make
       chip-view-compare-1.2
   * - R6-3
     - medium
     - Release 1.1's ECO route moved the wires of 106 untouched nets in the
       partition and 99 at the top, clock leaves among them.
     - Release 1.2 routes the touched nets in a session where every other
       routed net is a special net whose wires are its old shapes, which the
       router keeps, and splices only the touched nets' wiring into the
       layout. Its DEF differs from release 1.1's in the six touched nets
       alone, and no neighbour moved, so none has a slack to list.
     - record "Release 1.2 ECO"; make eco-report-1.2; the frozen check of the
       top's release 1.2 sign-off run
   * - R6-4
     - low
     - The sign-off command's frozen figures of release 1.1 (434 / 437 cells
       added, 3 removed at the top, 199 / 253 nets rerouted) disagree with
       ``make eco-report`` (465 / 481, 0, 106 / 127), untraced.
     - Accounted for class by class, with nothing left over. The ECO report
       counts every new cell, the frozen figures only cells with a pin on a
       signal net: the spare high tie cells (31 / 28) and IDENT's
       other-value tie cells (16) are left out, and the three tie cells of
       ``ahb_hrdata[25]``, ``[28]`` and ``[30]`` that lost their nets count
       as removed. The frozen figures count new nets as rerouted (93 spare tie
       nets in the partition, 84 and 42 IDENT nets at the top). The counting
       rule is inferred from the figures, since the command's documentation
       does not define it.
     - record "Release 1.1 ECO figures"; make eco-figures
   * - R6-5
     - low
     - ``make signoff`` was not run end to end at release 1.1's commit.
     - ``make signoff`` and ``make handoff`` ran once on a clean checkout of
       the release 1.2 commit itself.
     - record "Release 1.2"
   * - R6-6
     - low
     - The band's west part between the antenna banks holds no spare group.
     - Measured, not fixed: 512 of the antenna buffer's 822 cells lie there.
       The nearest group (``spare_04``) is 290.5 um from the buffer's
       centroid and 1,079.6 um from its farthest cell. One BUF4 stage into
       one gate over those lengths costs 0.165 to 0.211 ns and 0.268 to
       0.495 ns at the slow corner, against +1.128 ns on the buffer's worst
       path and +0.420 ns above the SRAM margin on the bank reads beside it.
       A group between the banks waits for the next release that changes
       base layers, and stays open.
     - record "Release 1.1 ECO figures"; make spare-reach

Review of release 1.2
---------------------

Release 1.2 was read as a metal-only change is read. R7-1 to R7-3 are its
findings, and release 1.3, which lays both levels out again, carries their
fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 34 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R7-1
     - medium
     - Scan capture is timed in no mode. With test_mode set, test_clk drives
       the core and the fabric trees, so the paths between them, which
       ``func`` treats as crossings, become paths of one clock whose hold
       across two trees of different insertion delay is unchecked.
     - A capture mode in the project's flat timing (test_clk at 25 MHz on
       both trees, scan_en 0, no asynchronous groups), setup at the slow
       corner and hold at the fast corner, every path between the trees
       listed with its clock arrivals. Release 1.2 passes it (53 crossing
       endpoints, worst hold +0.071 ns), since the top's trees are built
       under the shift constraints, where test_clk drives both. The check
       fails (-0.568 ns) on a top whose trees were built in ``func``, with
       one crossing's hold cells taken out. Release 1.3 keeps the trees
       built in shift and is timed in capture in ``make signoff``.
     - record "Capture timing"; make capture-timing, make
       capture-timing-fails
   * - R7-2
     - low
     - Release 1.1's ECO route moved wires of untouched nets, which still
       move the top's models by up to 0.168 ns in release 1.2.
     - Gone with release 1.3's new routing. The chip-view comparison
       against release 1.2 lists every arc that moved (all of them, by up to
       1.921 ns) with its figure, pins and abstracts equal; it ends with FAIL
       on two new reset arcs and a new attribute definition, which a
       comparison written for metal-only releases counts as faults.
     - make chip-view-compare-1.3; record "Release 1.3"
   * - R7-3
     - low
     - R6-6 is still open: no spare group lies between the antenna banks.
     - Spare groups are part of release 1.3's base layers at both levels,
       1.75% of the placed cells at each, with two placed in the channel
       between the antenna banks. The nearest group is 120.6 um from the
       antenna buffer's centroid and 235.4 um from its farthest cell
       (release 1.1: 290.5 and 1,079.6 um), and one BUF4 stage over those
       lengths costs 0.133 to 0.194 ns at the slow corner (estimated wire).
     - make spare-share-1.3, make spare-reach-1.3; record "Release 1.3"

Review of release 1.3
---------------------

R8-1 to R8-6 are the findings of the review of release 1.3. Release 2.0,
which lays release 1.3's RTL out again in the compact outline, carries
their fixes, except that R8-5 stays open, and release 1.3 stays buildable
beside it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 34 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R8-1
     - medium
     - Release 1.3's release run ended with exit 2 on the scan
       simulation's own failing case, which was mended after the release
       commit, and neither that run nor CI was repeated.
     - ``make signoff-1.3`` on a clean checkout, its layouts compared byte
       for byte with release 1.3's record. A first pass laid out releases 1.0 to 1.3 byte for
       byte as recorded and was stopped when the sign-off command's RTL read
       gave way under load; the second, on the same checkout, passed both
       levels and every project check and ended with exit 0 in 145 min.
     - record "Release 1.3, repeated run"; make signoff-1.3
   * - R8-2
     - low
     - Six hand-run mutants of the change-of-value gates' enables survive
       the locked testbench with no test of their own, and twelve of the
       equivalent gating mutants rest on written reasons.
     - The change-of-value mutants joined ``make gate-mutants``: 92
       mutants, 50 killed by the locked testbench, 4 caught only by
       ``tb_gates/``, 38 equal at the ports. The six survivors change no
       port, so no test can kill them; four of them are proved equal and
       two are argued. ``make gate-proofs`` proves 28 of the 38, and each of
       the ten argued mutants names why its proof does not decide it.
     - record "Mutants of the clock gates and isolation of release 1.3";
       make gate-mutants, make gate-proofs
   * - R8-3
     - medium
     - The macros' clock leads are asked of the tree (0.45 ns) and held to
       no band.
     - ``make macro-lead`` measures every macro's clock lead over its read
       and write registers on the routed layouts at the slow and fast
       corners, against the band of the timing plan (Memory paths, 0.18
       to 1.7 ns at slow and -3.7 to 1.7 ns at fast). It fails on a lead
       outside the band and on bad inputs (``make macro-lead-fails``), and
       ``make signoff`` runs it on releases 1.3 and 2.0. On release 2.0 the read
       leads lie between 0.256 ns (``u_ant_bank0``) and 0.472 ns at slow and
       the launch leads reach 0.542 ns, inside the band.
     - record "Clock lead of the macros"; make macro-lead
   * - R8-4
     - medium
     - Global routing ended with overflow at both levels under a
       congestion allowance (top 16 tracks on 14 edges, partition 13 on 12),
       and release 1.3's edges were not traced.
     - Release 2.0's partition routes globally with no overflow and no
       allowance. The top's global routes end with one track over on two
       to four edges at each stage, all inside five areas that the top's
       flow names at the spine's arms, the band and the antenna banks'
       strip, each with its cause and the fixes tried. The flow stops on
       an edge outside them, an edge two tracks over, or more than 12.
     - record "Compact outline"; make release-2.0
   * - R8-5
     - medium
     - The top's reset reached the partitions' ``core_rst_n`` about 3.3 ns
       after the clock against the 3.0 ns budget, measured on release 1.0
       only.
     - ``make reset-arrival`` measures it in flat timing on each release and
       ``make signoff`` runs it on release 2.0. Release 2.0's release layouts
       miss the budget at ``u_path0`` and ``u_path1``, by 0.061 and 0.113 ns,
       while flat recovery passes with +1.269 ns; release 1.3 misses it by
       0.376 ns. Open: the synchronizer at the crossing of band and spine, or
       a budget derived from flat recovery, was not tried.
     - record "Reset into the partitions"; make reset-arrival
   * - R8-6
     - low
     - No power figure read the workload at placement, so power ideas were
       judged only after route.
     - ``make power-place`` estimates both levels' power on the workload's
       activity from the placed database. On release 1.3 it reads
       203.37 mW against the sign-off's 223.94 mW (-9.2%, all of it in the
       layout tool's model of the scan flops). It was run on release 2.0's
       chosen floorplan at placement (204.12 mW), not on the rejected ones.
     - record "Power at placement"; make power-place

Every run named in the last column passed at release 2.0's commit, except
``make reset-arrival`` on release 2.0 (R8-5), which release 2.1 closes.

Review of release 2.0
---------------------

R9-1 to R9-7 are the findings of the review of release 2.0. Release 2.1,
release 2.0 in the same outline with the partition's macros held off during
reset and a planned reset distribution at the top, carries their fixes where
a run closes them, and lists the others.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 34 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R9-1
     - high
     - The partitions' reset is the chain that the placement repairs build on
       the bypass mux's one output net, which also drives every reset pin of
       the top; between two layouts its arrival moved by up to 1.5 ns.
     - The synchronizer, the bypass mux and one driver for each copy stand
       fixed at the centre of the four pins, held from the repairs, with the
       top's own reset tree behind a head buffer. The copies receive the reset
       0.93 to 0.96 ns after their mean clock at slow, within 0.029 ns of one
       another, against 2.7 ns and 0.3 ns.
     - record "Reset into the partitions"; make reset-arrival
   * - R9-2
     - high
     - The top's sign-off stays OPEN on its gate simulation from random start
       2, where the partitions' macros, enabled by registers that no reset
       edge has cleared, write one word on both ports.
     - The level of ``core_rst_n`` holds every macro enable off in the
       partition's RTL. ``make macro-hold`` checks it in four states from a
       reset that never falls, and fails on release 2.0's RTL and on each gate
       without its reset term; the top's gate simulation passes from every
       start, and its tool row has left the pending list.
     - record "Release 2.1"; make macro-hold, make signoff
   * - R9-3
     - medium
     - The reset's check ran only in the release run, after the top had been
       laid out again.
     - The check runs in release 2.1's top flow after the clock tree and
       after routing and stops the flow on a miss.
     - record "Reset into the partitions"; make release-2.1
   * - R9-4
     - low
     - The top fills 66.94% of its own area against release 2.0's 72% +- 3.
     - Listed. Release 2.1 keeps the outline and fills 67.02%, in the pending
       list as ``utilization-rgn_top-2.1``.
     - make release-2.1-utilization
   * - R9-5
     - low
     - The top's global route ends one track over on two to four edges in
       five named areas.
     - Release 2.1's top ends the route stage's global routes with no
       overflow, and the sizing recovery's with one track over on one edge in
       a named area; the separate global-route stage after placement ends
       with three single tracks in the named areas. The antenna strip's area
       reaches x 381.6, where one edge of the same strip was seen.
     - record "Release 2.1"; make release-2.1
   * - R9-6
     - low
     - The placement-stage power estimate reads 9.2% low, in the scan flops'
       model, and was run on the chosen floorplan alone.
     - Listed; not run again for release 2.1.
     - record "Power at placement"
   * - R9-7
     - low
     - The top's worst path crossed the spine on two inverters of size 1
       after the sizing recovery, so a later metal fix there had little room.
     - Listed. In release 2.1 the top's worst setup path is the combiner's
       ``select`` into ``lane_high`` (+0.206 ns, 20 cells, 8 of them buffers
       or inverters); no run checks the drive of the cells on it.
     - record "Worst paths of release 2.1"

Every run named in the last column of R9-1 to R9-5 passes at the revision of
this document, on the development build of commit 796d2e4; the release run
gives the release's figures.
The layout and gate-level runs are those of the closure run, whose records
and sign-off excerpts are in ``runs/``.

Faults of release 2.1
---------------------

R10-1 to R10-4 are faults of release 2.1, each seen at the top's ports with
input that the interface specification allows. Release 2.2 repairs each at
its cause in the RTL and is laid out again in the same outline.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 34 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R10-1
     - serious
     - CTRL 0 and then CTRL 1 with contexts running at DELAY 219: the new
       lock's first interval starts 80 cycles after the interval of the
       unlock began. The partitions restart the running interval, which never
       sends its sums, and the combiner's interval queue keeps one tag too
       many, so no regenerated signal leaves until a core reset or a BIST
       run.
     - The timebase locks only when no interval is running: a slot start is
       ignored when its cycle t + 3 comes less than 40N cycles after cycle 0
       of the last interval that started (Timebase lock).
     - make edge-cases (relock_in_interval)
   * - R10-2
     - serious
     - A context switched off and on again for a new user, with a symbol of
       the new user taken before the context's first visit: the correction
       uses the weight that the former user left in word 128 + k, and the new
       user starts from a wrong phase and frequency.
     - One flag a context marks a switch-on not yet visited, and a correction
       on such a context uses weight zero and changes nothing (Operation
       order, exception 2); the reference model does the same.
     - make edge-cases (switch_on_weight); the model's unit test
   * - R10-3
     - high
     - A fabric reset alone and a CTRL write in the third fabric cycle after
       it: the core never receives the reset values. A BIST run that ends
       during a fabric reset, or just after it: its result is never reported
       and BIST_STATUS.done stays 0.
     - The first transfer after a fabric reset carries the reset values
       whatever was written since; the core holds done until the fabric's
       acknowledge has crossed back, so each result is taken once (Resets,
       Configuration crossing).
     - make edge-cases (fabric_reset_write, fabric_reset_bist)
   * - R10-4
     - high
     - A core reset during the March passes: BIST_EN falls with the reset,
       next to the March access of the cycle before, at all 24 macros, which
       the macros' datasheet forbids. The wrappers' check was off during
       reset.
     - BIST_EN falls at the first clock edge in reset, while the reset's level
       holds the enables off at once; the wrappers' check runs in reset too,
       from a run's third edge.
     - make edge-cases (core_reset_in_march), edge-cases-fails (wrappers)

Each test named in the last column fails on release 2.1's RTL with its own
message (``make edge-cases-fails``) and passes on release 2.2's in both
simulators.
