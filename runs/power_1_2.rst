Power of release 1.2
====================

Release 1.2 draws 245.66 mW in ``func`` on the workload run and 160.36 mW in
``bist`` at the typical corner (1.20 V, 25 C). The four partitions, each
counted at the power of its own run, hold 85% of the ``func`` figure. Two
causes carry most of it: the context and chip macros, which are read and
written in almost every cycle, and the clock network, which reaches nearly
every register in every cycle although most of them hold. This record splits both figures by
cause, holds the macros' access rates to the visit schedule, and estimates
what each change planned for release 1.3 can gain before it is made.

Runs
----

The four power runs read the release 1.2 layouts that ``make release-1.2``
rebuilds (``build/release_1_2/``), with the sign-off configurations of
release 1.2, from the project's root:

.. code-block:: text

   signoff run signoff/rgn_path_1_2.toml --only power -D variant=func -D workload=test=workload -j 3 --out OUT/rgn_path-func
   signoff run signoff/rgn_top_1_2.toml --only power -D variant=func -D workload=test=workload \
     -D partition_report=OUT/rgn_path-func/report.json -j 3 --out OUT/rgn_top-func
   (and both again with -D variant=bist -D workload=test=bist)

.. list-table::
   :header-rows: 1

   * - run
     - window (ns)
     - core cycles
     - power_mw
   * - ``rgn_path_1_2-func``
     - 38,000 to 70,600
     - 5,007.7
     - 52.426
   * - ``rgn_top_1_2-func``
     - 38,000 to 53,500
     - 2,381.0
     - 35.953
   * - ``rgn_path_1_2-bist``
     - 38,000 to 70,600
     - 5,007.7
     - 29.650
   * - ``rgn_top_1_2-bist``
     - 38,000 to 53,500
     - 2,381.0
     - 41.761

Each run said ``PASS power`` with every pin annotated. A partition run limited
to ``power`` ends PARTIAL, so the top's run counts its four ``rgn_path``
copies only by their Liberty views, which carry no power, and its
``power_mw`` is the top's own cells. The chip figure is that plus four times
the partition's, 35.953 + 4 x 52.426 = 245.656 mW in ``func`` and 41.761 + 4 x
29.650 = 160.362 mW in ``bist``, as the full release run counts them (its top
line reads "each rgn_path counts with the 52.43 mW of its own run").

The split
---------

``make power-breakdown POWER_RUN=FOLDER`` (``mk/power_breakdown.mk``) splits one
run. ``scripts/power_breakdown.py`` reads the run's ``report.json``,
``power/instances.tsv``, the register and clock groups of ``power/clocks.log``,
the pin activity that the run annotated (``activity/activity.tcl``), the
Liberty files that its power session read and the netlist of its layout,
whose DEF must have the checksum that ``report.json`` recorded. Every instance
goes into exactly one class:

.. list-table::
   :header-rows: 1

   * - class
     - contents
   * - macros
     - each macro by port, its clock pins' Liberty energies split by state into
       reads, writes and idle clocks, then its other pins and its output nets
   * - clock tree
     - buffers and inverters on clock nets, with the switching of those nets,
       so the clock pin capacitance of registers and macros counts here
   * - clock gates
     - the ``sg13g2_slgcp_1`` cells and their output nets
   * - register clock pins
     - each register's internal power with every other pin held still
   * - registers
     - the rest of each register's internal power, and its output nets
   * - logic per unit
     - every other cell, under the units whose registers, macros or ports its
       output cone reaches, shared evenly where it reaches several (by its
       input cone where it reaches only ports)
   * - leakage
     - every cell's leakage

The classes must add up to the sum of the instances and to the run's
``power_mw`` within 0.05%, every macro's Liberty energies evaluated with the
run's activity must give its internal power within 0.2%, and the clock pin
table must give every register's internal power as the run has it, or the
script fails. It also fails on a missing file or column, on an instance that
is in no class or not in the netlist, and on a macro access rate off its
expected value. ``make power-breakdown-fails`` shows six such cases failing
on changed copies of the partition's ``func`` run.

The clock pins' share is taken by ``scripts/power_clock_pins.tcl`` in OpenROAD
from the run's own inputs, because the layout tool has no command to set a
pin's activity. The macro accesses per cycle are the duty of each port's
``REN`` and ``WEN`` nets in the run's activity. These nets are registered and
are asserted only together with ``MEN``, so their duty is the share of cycles
with an access.

The power check evaluates a macro's state-dependent energies with the duty of
each pin taken as independent. The wrapper ties ``MEN`` and ``REN`` of port A,
and ``MEN`` and ``WEN`` of port B, to one net, so a port used in a share p of
the cycles is counted at p squared of its access energy (26.006 pJ a read,
33.450 pJ a write), and in ``bist``, where ``WEN`` and ``REN`` of one port
alternate, a share goes to the read-and-write state (37.728 pJ) that the
macro never enters. The tables give both the run's figure and the energy of
the counted accesses. The target of release 1.3 is the run's figure.

Chip
----

.. list-table:: mW, typical corner
   :header-rows: 1

   * - class
     - partition, func
     - chip, func
     - share
     - partition, bist
     - chip, bist
     - share
   * - SRAM macros
     - 23.28
     - 93.18
     - 37.9%
     - 12.48
     - 66.19
     - 41.3%
   * - clock tree
     - 5.59
     - 29.15
     - 11.9%
     - 5.28
     - 27.60
     - 17.2%
   * - clock gates
     - 0.06
     - 0.41
     - 0.2%
     - 0.05
     - 0.32
     - 0.2%
   * - register clock pins
     - 9.64
     - 50.32
     - 20.5%
     - 9.78
     - 51.40
     - 32.1%
   * - registers, other internal
     - 5.06
     - 30.18
     - 12.3%
     - 1.04
     - 7.08
     - 4.4%
   * - registers, output nets
     - 1.43
     - 7.11
     - 2.9%
     - 0.12
     - 1.03
     - 0.6%
   * - combinational logic
     - 7.37
     - 35.27
     - 14.4%
     - 0.89
     - 6.71
     - 4.2%
   * - leakage
     - 0.01
     - 0.03
     - 0.0%
     - 0.01
     - 0.03
     - 0.0%
   * - total
     - 52.43
     - 245.66
     -
     - 29.65
     - 160.36
     -

The chip columns are four partitions plus the top's own cells. The clock
network (tree, gates and register clock pins) is 79.9 mW in ``func``, a third of
the chip, and the register clock pins alone are 50.3 mW. In ``bist`` the
functional logic stands still, yet the clock network keeps 79.3 mW.

Partition in func
-----------------

.. list-table:: macros, mW (run) and accesses per cycle
   :header-rows: 1

   * - macro
     - A reads
     - B writes
     - idle clocks
     - pins, outputs
     - total
     - reads, writes per cycle
     - from the counts
   * - ``u_ctx_phase``
     - 3.580
     - 4.636
     - 0.006
     - 0.170
     - 8.392
     - 0.9467, 0.9499
     - 3.782, 4.880
   * - ``u_ctx_est_prev``
     - 3.604
     - 3.288
     - 0.014
     - 0.143
     - 7.050
     - 0.9499, 0.7999
     - 3.794, 4.110
   * - ``u_ctx_est_curr``
     - 2.556
     - 0
     - 0.007
     - 0.016
     - 2.579
     - 0.7999, 0
     - 3.195, 0
   * - ``u_chip_even``
     - 2.557
     - 0.029
     - 0.012
     - 0.033
     - 2.632
     - 0.8000, 0.0753
     - 3.196, 0.387
   * - ``u_chip_odd``
     - 2.557
     - 0.029
     - 0.012
     - 0.031
     - 2.629
     - 0.8000, 0.0746
     - 3.196, 0.383

The kit's Liberty gives a clock edge without ``MEN`` no energy, so an idle
cycle costs a macro nothing of its own; the idle-clock column is the run's
share of the states with ``REN`` or ``WEN`` but not ``MEN``, which the
independent duties create. The counted accesses would draw 26.92 mW where the
run has 22.84 mW, and the chip writes, at 0.075 per cycle, count at 8% of
their energy.

The rates follow the schedule of the interface specification (sections
Intervals, and Free slots and queues): in a 120-cycle interval at N = 3, 96
cycles visit one context each and 24 free slots carry corrections, estimate
updates and chip writes. The workload keeps every context enabled, and its streams reach the
partition at 0.150 symbols and 0.100 chip beats per cycle, while no estimate
beat arrives inside the window.

.. list-table:: accesses per cycle against the schedule
   :header-rows: 1

   * - access
     - expected
     - measured
     - from
   * - ``u_ctx_phase`` read
     - 0.95
     - 0.9467
     - visit 0.8, correction 0.15
   * - ``u_ctx_phase`` write
     - 0.95
     - 0.9499
     - visit ramp 0.8, correction 0.15
   * - ``u_ctx_est_prev`` read
     - 0.95
     - 0.9499
     - visit 0.8, a correction's weight 0.15
   * - ``u_ctx_est_prev`` write
     - 0.80
     - 0.7999
     - visit weight
   * - ``u_ctx_est_curr`` read
     - 0.80
     - 0.7999
     - visit
   * - ``u_ctx_est_curr`` write
     - 0
     - 0
     - estimate updates, none in the window
   * - ``u_chip_even``, ``u_chip_odd`` read
     - 0.80
     - 0.8000, 0.8000
     - visit, both banks
   * - ``u_chip_even``, ``u_chip_odd`` write
     - 0.075
     - 0.0753, 0.0746
     - 0.1 beats, of which half span two words

Every rate is within 0.004 of the schedule (the check allows 0.01). The phase
word is read 0.0033 per cycle less than visits and corrections ask, because
a read whose word port B writes in the same cycle is taken from the write
instead. Port A never writes and port B never reads.

.. list-table:: registers, mW
   :header-rows: 1

   * - unit
     - registers
     - clock edges per cycle
     - clock pins
     - other
   * - ``u_context``
     - 628
     - 1.00
     - 3.63
     - 1.77
   * - ``u_accumulator``
     - 1,065
     - 0.24 (gated by lane)
     - 1.27
     - 2.59
   * - ``u_chip``
     - 179
     - 1.00
     - 0.93
     - 0.19
   * - read registers of the five macros
     - 160
     - 1.00
     - 0.85
     - 0.86
   * - ``u_bist``
     - 116
     - 1.00
     - 0.76
     - 0.02
   * - ``u_visit``
     - 131
     - 1.00
     - 0.71
     - 0.55
   * - ``u_sequencer``
     - 100
     - 1.00
     - 0.55
     - 0.04
   * - ``u_context/u_tracker``
     - 109
     - 1.00
     - 0.55
     - 0.28
   * - stream queues
     - 559
     - 0.05 to 0.08 (gated by entry)
     - 0.22
     - 0.17
   * - port registers and 31 unused spare flops
     - 57
     - 1.00 (spares 0)
     - 0.16
     - 0.01

All but the accumulator lanes, the sum word and the queue entries are clocked
in every cycle. Many of them hold: the estimate path (``estimate_hold``,
``estimate3_current``, ``current_forward1`` and the rest, 24 to 32 bits each)
changed in no cycle of the window, the BIST data registers hold outside BIST,
and the tracker's ``symbol_hold`` (48 bits) changes in 8% of the cycles. The
register clock pins draw 6.6 uW each when clocked in every cycle.

.. list-table:: logic, mW
   :header-rows: 1

   * - unit
     - mW
   * - ``u_accumulator`` (products and saturating sums)
     - 2.98
   * - ``u_context`` (read-modify-write pipeline)
     - 1.42
   * - ``u_context/u_tracker``
     - 1.09
   * - ``u_visit`` (ramp, phasor, interpolation, weight)
     - 1.08
   * - buffers into the macros (``u_ctx_*``, ``u_chip_even``, ``u_chip_odd``)
     - 0.47
   * - ``u_chip``, ``u_bist``, queues, ``u_sequencer``
     - 0.35

The partition's clock tree has 12 levels of cells from ``core_clk`` to the
deepest register. The 858 cells that drive register clock pins draw 2.83 mW,
those above them 2.75 mW, and the 21 clock gates sit at levels 7 and 8.

Top in func
-----------

The top's own 35.95 mW is 18.75 mW of clock network (6.81 tree, 0.16 gates,
11.78 register clock pins), 11.35 mW of registers, 5.80 mW of logic and
0.05 mW of antenna banks. The banks are read and written 0.0125 times per
cycle each, one sample in 80 cycles, as the schedule asks (measured 0.0122 to
0.0126).

.. list-table:: registers and logic, mW
   :header-rows: 1

   * - unit
     - registers
     - clock edges per cycle
     - clock pins
     - other
     - logic
   * - ``u_shaping``
     - 2,249
     - 0.60 to 0.80
     - 7.28
     - 8.26
     - 3.15
   * - stream splitters and their queues
     - 1,713
     - 0.02 to 0.31
     - 0.78
     - 2.27
     - 2.16
   * - ``u_antenna`` and the banks' read registers
     - 293
     - 0.82, 1.00
     - 1.56
     - 0.23
     - 0.21
   * - ``u_combiner``
     - 1,360
     - 0.02 to 0.15
     - 0.39
     - 0.54
     - 0.22
   * - ``u_march``, ``u_bist``
     - 131
     - 1.00
     - 0.86
     - 0.01
     - 0
   * - fabric registers, crossing and resets
     - 124
     - 0.65 (fabric), 1.00
     - 0.61
     - 0.02
     - 0.02
   * - ``u_timebase``, ``u_canceller``, spares
     - 109
     - 0.02 to 1.00
     - 0.30
     - 0.02
     - 0.04

The shaping filter is half of the top's own power (18.7 mW). Its delay-line
rings turn 12 times a sample, so every stored sample moves through 1,728
registers many times per output, and those registers' data power (8.3 mW)
exceeds that of all other top registers together. The top's clock tree has 15
levels, the extra depth coming from the balance to the partitions' insertion
delay. Its leaf cells draw 2.91 mW and the 3.90 mW above them.

Bist
----

In ``bist`` the partition draws 29.65 mW: 12.48 mW in its macros, 15.11 mW in
its clock network (9.78 mW register clock pins) and 2.06 mW in everything else.
Each macro is read 0.4989 and written 0.5011 times per cycle, one March C-
operation a cycle (expected 0.5 and 0.5 within 0.01). The window holds the
end of the pass that writes through port A and most of the pass that writes
through port B (port A writes 0.2455, port B writes 0.2556), not only the first
pass, as the comment in ``signoff/rgn_path_1_2.toml`` says. Of each macro's
2.50 mW the run puts 0.53 mW into the read-and-write state; the counted
accesses would draw 4.57 mW.

The top draws 41.76 mW: 16.29 mW in its four banks (each read 0.5139 and
written 0.4861 times per cycle, together 1.0000), 18.88 mW of clock network
and 6.59 mW in the rest. The shaping filter keeps running in BIST: its
registers draw 8.68 mW at their clock pins and 2.67 mW more, and its logic
2.00 mW, although no output leaves while BIST runs.

The register clock pins (51.4 mW for the chip) barely change from ``func``,
because nearly every register is clocked whether or not it loads; their other
internal power falls from 30.2 to 7.1 mW.

Where the recovery can work
---------------------------

``make power-estimates`` (``scripts/power_estimates.py``) puts a figure on
each planned change from the ``func`` breakdowns of both levels, in the power
check's own terms. The changes overlap, so the total is an upper bound.

.. list-table:: estimates, mW of the run's figure
   :header-rows: 1

   * - change
     - partition
     - top
     - chip
     - basis
   * - clock gates for register groups that hold
     - 5.48
     - 2.97
     - 24.91
     - words of 4 bits or more clocked in every cycle: one that changed in
       no cycle is loaded only on its event (estimates, configuration, BIST
       data), one that changed in at most a fifth of the cycles only in free
       slots (tracker, chip beats, interval constants), one that changed in
       at most four fifths holds through the free slots; the clock pins, the
       leaf tree share of 1.64 uW (partition) and 1.65 uW (top) per register,
       less 3 uW for each new gate
   * - operand isolation of unused arithmetic
     - 1.74
     - 0
     - 6.95
     - the tracker's logic (1.09 mW) in the 85% of cycles without a
       correction, the accumulator's (2.98 mW) and the visit's (1.08 mW) in the
       free fifth, if their toggles spread evenly over the cycles
   * - chip bank reads that a visit discards
     - 2.24
     - 0
     - 8.95
     - a visit whose three chips start at byte 0 or 1 of a word needs one
       bank, which is half of the visits over any four intervals, so each
       bank is read at 0.60 instead of 0.80; 6.39 mW at the counted
       accesses
   * - a clock tree with fewer levels and its gates at their groups
     - 1.38
     - 1.95
     - 7.46
     - half of the tree power above the leaves (2.75 and 3.90 mW)
   * - sizing recovery after route
     - 0.41
     - 0.31
     - 1.93
     - repair buffers removed and logic taken to drive 1 where the slow
       corner leaves at least 0.5 ns of setup slack, by the ratio of the
       cells' mean internal energies
   * - all five
     -
     -
     - 50.20
     - 195.46 mW if they added up, against the target of 208.8 mW (36.86 mW
       to recover)

Clock gating is the largest lever, and it also cuts ``bist``, where nearly all
of the 51.4 mW of register clock pins belongs to registers that hold: the same
rule on the ``bist`` breakdowns gives 41.3 mW of the chip's 160.36 mW. The
other causes the breakdown shows are outside the planned list: the shaping
filter's rotating delay lines (8.3 mW of register data power) and its running
through BIST (13.4 mW of the top's ``bist`` power).

Not checked
-----------

* The activity comes from a run without cell delays, so glitch power is left
  out, as the power check notes.
* The partition's figures are ``u_path0``'s in the top's workload, and each
  copy is counted with them. The other three copies were not measured.
* The partition's window (38,000 to 70,600 ns) is twice the top's (38,000 to
  53,500 ns); both are release 1.2's sign-off configurations.
* Only the typical corner was run. The slack for the sizing estimate is the
  flow's slow-corner parasitics timed in OpenROAD, not a sign-off run.
* The estimates rest on the schedule's rates and on the stated assumptions;
  none of the changes has been made.
