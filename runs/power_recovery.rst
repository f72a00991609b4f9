Power recovery
==============

Release 1.3 keeps release 1.2's function and lays both levels out again, with
the power of ``func`` cut at the causes that the record "Power of release 1.2"
names. The target was 208.8 mW for the chip (15% below release 1.2's
245.66 mW) on the workload run at the typical corner. It was not reached.
Three attempts were made, each on a different cause, and their sum is
released at 223.94 mW, 8.8% below release 1.2.

Every figure here is the sign-off command's power check (``--only power``) on
a routed layout, with ``-D variant=func -D workload=test=workload`` and the
windows of the release's configurations (38,000 to 70,600 ns in the
partition, 38,000 to 53,500 ns at the top). The chip is the top's own power
plus four times the partition's, since a partial run counts the partitions at
0 mW at the top. Each attempt was laid out by release 1.3's flow from a clean
build tree, and the classes come from ``make power-breakdown`` on the same
run folders.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - layout
     - partition, mW
     - top, mW
     - chip, mW
     - against 1.2
   * - release 1.2 (commit e0eb8dd)
     - 52.43
     - 35.95
     - 245.66
     -
   * - attempt 1: gates on held groups, operand isolation
     - 51.01
     - 33.73
     - 237.78
     - -3.2%
   * - attempt 2: and gates enabled by a change of value
     - 48.34
     - 33.15
     - 226.49
     - -7.8%
   * - attempt 3: and the inverter tree, gates at their groups, sizing recovery
     - 47.31
     - 33.18
     - 222.41
     - -9.5%
   * - released: attempt 3 with its margins restored
     - 47.60
     - 33.54
     - 223.94
     - -8.8%

**Attempt 1, clock gates where release 1.2 already holds.** Register groups
that release 1.2 loads under a condition sit behind one clock gate each, with
that condition as the enable: the sequencer's interval constants, the symbol
held for the tracker, the estimate fields, the chip beat, the BIST and sweep
control in the partition (217 flops behind 7 gates), and at the top the
antenna buffer's sample registers, the timebase, the combiner's count and the
stores' pointers, the configuration, BIST, March and fabric settings (285
flops behind 10 gates). The tracker's correction shifts and the shaping
filter's final adders see zero operands outside the cycles whose result a
register keeps. Gain 7.88 mW. What limits it: most registers of release 1.2
are loaded every cycle, and an enable on them changes their next state, which
the register-by-register comparison with release 1.2 refuses.

**Attempt 2, gates enabled by a change of value.** Seven groups that release
1.2 loads every cycle but that rarely take a new value (the partition's port
registers, BIST pins and compares, the chip write word, addresses and masks,
the current estimate's three stages and its forwarding registers; at the top
the March bank pins and the partition BIST samplers, 463 flops in all) get a
gate whose enable is the OR of the XOR of each register's next and present
value. When the gate is closed the next value already equals the present one,
so every next state is kept and the comparison with release 1.2 still passes.
Gain 11.29 mW. What limits it: the pipeline registers of a visit change value
in 80 to 95% of the cycles, where the compare logic and the gate cost more
than they save, and the compare logic adds 1.3% of the partition's cell area
and a path into each gate's enable.

**Attempt 3, clock tree and sizing.** The partition's tree is built of
inverters only (a buffer draws about three times the internal power of an
inverter of equal drive), with leaves of up to 8 sinks within 150 um instead
of 60 um, and each clock gate is placed at the centroid of its registers
before the tree is built (record "Clock trees and sizing recovery for release 1.3"). A recovery stage
on the routed layout gives cells a smaller size where every path through them
keeps 0.15 ns of setup slack at the slow corner. Gain 4.08 mW. What limits
it: the top keeps release 1.2's tree settings, since an inverter tree there
broke the slew and load limits along the test clock's trunk around the
partitions; the switched capacitance of the trees did not fall, only their
cells' internal power; recovery leaves the logic between ports and first
registers, the clock network and the hold cells as they are.

Attempt 3 met the margins, thinly: +0.122 ns of setup and +0.419 ns on the
SRAM reads in the partition. Attempt 2's layout had missed the SRAM margin
by 4 ps (+0.321 ns). The sign-off command's gate-level runs from random
starts then failed on attempt 3's RTL: a reset held low from power-up gives
no falling edge, so registers with an asynchronous reset behind a closed new
gate kept their random start. Every such gate now also opens during reset
(the plan's section on clocks). With that change the partition's layout moved,
the inverter tree kept only 0.17 ns of the 0.30 ns lead asked for the macros'
clocks, ``u_ctx_est_prev``'s reads fell to +0.220 ns against the SRAM margin
of 0.325 ns, and the worst path fell from +0.152 ns in the recovery to
+0.103 ns after the final extraction. The released layout asks the tree for
a lead of 0.45 ns, keeps 0.20 ns of setup in the recovery and leaves the
cells between the macros' read data and their read registers alone.
Together with the reset terms these cost 1.53 mW against attempt 3, and give
+0.445 ns on the SRAM reads and +0.167 ns of setup in the partition and
flat.

By class
--------

Chip, ``func``, mW (four partitions and the top), release 1.2 against the
released layout:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2
     - release 1.3
     - change
   * - SRAM macros
     - 93.18
     - 93.22
     - +0.04
   * - clock tree buffers and inverters
     - 29.15
     - 23.18
     - -5.97
   * - clock gates
     - 0.41
     - 0.57
     - +0.16
   * - register clock pins
     - 50.32
     - 34.24
     - -16.08
   * - registers, other internal
     - 30.18
     - 30.01
     - -0.17
   * - registers, output nets
     - 7.11
     - 6.71
     - -0.40
   * - combinational logic
     - 35.27
     - 35.99
     - +0.72
   * - leakage
     - 0.03
     - 0.03
     - 0.00
   * - total
     - 245.66
     - 223.94
     - -21.72

The register clock pins and the tree give the whole gain. Logic rose by
0.72 mW, the compare logic of attempt 2 and the released layout's larger
margins outweighing the isolation and the sizing recovery.

What stays out of reach
-----------------------

The macros draw 93.2 mW, 42% of release 1.3's chip, at the access rates that
the visit schedule sets. Both chip banks are read on every enabled visit,
though for 0.40 of the cycles all three chips lie in one word and the other
bank's word is discarded, worth about 2.2 mW per partition in the check's
figure (8.9 mW for the chip). The top's antenna banks are read for samples
that the canceller discards while its delay line fills (0.05 reads a cycle in
the window, about 0.2 mW). Qualifying those reads changes the macros'
enables, which the comparison with release 1.2 reads as a different design at
the macro pins, so they were not changed.

The shaping filter's delay lines turn 12 times a sample and account for
8.3 mW of register data power at the top, and the filter keeps running in
``bist``. A delay line addressed by pointers would stop most of that, but its
registers would not pair with release 1.2's.

Taking the discarded chip-bank reads alone would leave the chip at about
215.0 mW; the target needs the delay line's change too, and both are changes
of the design's registers or macro pins rather than of its power structure.

Not measured
------------

The job asks for each change's gain at placement as well as after route.
The sign-off command's power check refuses a placed layout ("extraction found
no routed net"), and the project has no other power figure that reads the
workload's activity at placement, so the placement column is missing. The
RTL changes were estimated before layout on synthesized netlists with the
workload's gate-level activity at zero delay; those estimates (partition
-1.78 mW for attempt 1 and -3.11 mW for attempt 2, top -1.9 and -0.69 mW)
are not sign-off figures. The tree's power was read at the clock tree stage
and after route on release 1.0's layouts (record "Clock trees and sizing recovery
for release 1.3"). Only ``u_path0``'s activity is measured, and the other three
partitions are counted with it.
