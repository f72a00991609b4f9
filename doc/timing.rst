Cabinet-RGN timing plan
=======================

Cabinet-RGN runs its datapath on ``core_clk`` at 153.6 MHz and its AHB-Lite
slave on ``fabric_clk`` at 100 MHz. The two clocks are asynchronous. The four
path partitions (``rgn_path``) are hardened blocks clocked by ``core_clk``
alone, and every partition port is registered inside the partition. The top
(``rgn_top``) holds the clock muxes, the reset synchronizers, the crossing
between the two domains and every register that talks to a partition.

Timing is signed off at the slow corner (1.08 V, 125 C) for setup and at the
fast corner (1.32 V, -40 C) for hold, with extracted parasitics and 5% on-chip
variation on cells and nets, early and late. The constraints lie in ``sdc/``,
one file for each level and mode, with shared parts sourced from the project
root.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
     - modes
   * - ``core_clk``
     - port ``core_clk``
     - 6.510
     - 0.195
     - 0.050
     - ``func``, ``bist``
   * - ``fabric_clk``
     - port ``fabric_clk`` (top only)
     - 10.000
     - 0.300
     - 0.050
     - ``func``, ``bist``
   * - ``test_clk``
     - port ``test_clk`` at the top, port ``core_clk`` in the partition
     - 40.000
     - 0.300
     - 0.050
     - ``shift``, ``capture``

In shift and capture ``test_mode`` selects ``test_clk`` in both clock muxes
(``rgn_clock_mux``), so one clock reaches both trees. The partition sees it on
its ``core_clk`` port, and its shift SDC names the clock on that port
``test_clk``. No mode defines two clocks on one tree, so the muxes need no
generated or exclusive clocks.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - top SDC
     - partition SDC
     - held by case analysis
   * - ``func``
     - ``sdc/rgn_top_func.sdc``
     - ``sdc/rgn_path_func.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, every macro ``A_BIST_EN`` and
       ``B_BIST_EN`` 0
   * - ``bist``
     - ``sdc/rgn_top_bist.sdc``
     - ``sdc/rgn_path_bist.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, every macro ``A_BIST_EN`` and
       ``B_BIST_EN`` 1
   * - ``shift``
     - ``sdc/rgn_top_shift.sdc``
     - ``sdc/rgn_path_shift.sdc``
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - ``sdc/rgn_top_capture.sdc``
     - none, flat timing only
     - ``test_mode`` 1, ``scan_en`` 0

The BIST enables are found by the macros' cell names (``RM_IHPSG13_*``), so
the constraints survive flattening and renaming. At the top they reach the
four antenna banks, and each partition's SDC holds the ten enables of its
five macros.

The shared files are ``sdc/rgn_common.sdc`` (derates, electrical limits,
drivers and loads), ``sdc/rgn_top_ports.sdc`` and ``sdc/rgn_path_ports.sdc``
(port budgets against the clock that the mode file names), and
``sdc/rgn_top_async.sdc`` (resets and the crossing in ``func`` and ``bist``).

Port budgets
------------

Every budget counts from the mean clock arrival at the level's registers
(``at_mean_arrival``), so a budget splits only the interconnect between the
two registers. Minimum delays are 0 throughout. Every input, clocks included,
is driven by ``sg13g2_buf_4``, and every output drives 40 fF, which is 200 um
of Metal3/Metal4 wire (0.175 fF/um) and the input of the first repeater.

Top level
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input (ns)
     - output (ns)
   * - antenna in
     - ``ant_in_valid``, ``ant_in_data``, ``ant_in_slot_start``,
       ``ant_in_slot_parity``
     - ``core_clk``
     - 3.6
     -
   * - cancelled out
     - ``ant_out_valid``, ``ant_out_data``
     - ``core_clk``
     -
     - 2.9
   * - receiver streams
     - ``chip_*``, ``sym_*``, ``est_*``
     - ``core_clk``
     - 2.9
     - 2.9
   * - AHB-Lite
     - ``ahb_*``
     - ``fabric_clk``
     - 4.0
     - 4.0
   * - scan, ``shift``
     - ``scan_in``, ``scan_out``
     - ``test_clk``
     - 16.0
     - 16.0
   * - scan, ``func`` and ``bist``
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 1.0
     - 1.0

In shift mode the functional ports keep the budgets above against
``test_clk``. Outside shift the scan ports carry nothing that the tester
reads, but they still reach the scan flops' test inputs and leave from a
functional flop. They are timed against ``core_clk`` with what is left of the
period once the partition has taken its own 3.3 ns behind a scan budget of
3.0 ns and the top's wire has taken 1.2 ns (6.315 - 3.3 - 1.2 = 1.8 ns, of
which 1.0 ns is used).

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - modes
     - input (ns)
     - output (ns)
   * - streams
     - ``chip_*``, ``sym_*``, ``est_*``
     - all
     - 3.0
     - 3.0
   * - sums
     - ``sum_valid``, ``sum_data``
     - all
     -
     - 3.0
   * - timebase and configuration
     - ``time_*``, ``cfg_*``, ``bist_start``
     - all
     - 3.0
     -
   * - status
     - ``bist_done``, ``bist_fail``, ``run_ready``
     - all
     -
     - 3.0
   * - reset
     - ``core_rst_n``
     - all
     - 3.0
     -
   * - scan
     - ``scan_in``, ``scan_out``
     - ``func``, ``bist``
     - 3.0
     - 3.0
   * - scan
     - ``scan_in``, ``scan_out``
     - ``shift``
     - 18.0
     - 18.0

The budgets are also listed in the partition's sign-off configuration, which
holds its SDC to them. The partition's reset input is the top's synchronized
core reset, released by a top register, so its recovery and removal are
timed like any other port. In shift mode the reset bypasses the top's
synchronizer and the tester holds it released. Up to release 2.0 the top built
no planned tree for this reset. From release 2.1 the synchronizer, its bypass
mux and one driver for each copy stand fixed at the crossing of band and
spine, about 480 um from each copy's pin, and the copies must receive the
reset at least 0.3 ns inside the budget and within 0.3 ns of one another.
``make reset-arrival`` checks the late arrival at every copy's ``core_rst_n``
against these limits at the slow corner and the early arrival at the fast
corner, in flat timing of the routed layouts and in the top's flow after the
clock tree and after routing (run record "Reset into the partitions").

Derivation of the partition budgets
-----------------------------------

The budgets follow from the top's wire lengths on the planning floorplan of
the design plan: a die of about 3,087 x 2,205 um, partitions of about
1,494 x 982 um in the quadrants, a spine of 100 um and a band of 240 um (up to
300 um, which adds 30 um to every vertical run below). Each partition's 347
signal pins lie along its edge that faces the band, within 600 um of the
spine. The top registers that talk to the partitions sit at the crossing of
band and spine (stream queues, timebase), east of the keep-out (combiner) and
in the band east of the crossing (configuration and BIST). The longest route
is the sum bus of an east partition to the combiner, or a configuration
register that reaches the far corner of a west partition, about 900 um
Manhattan. With detours the planning bound is 1,200 um of wire between a
partition pin and the top register behind it.

A buffered wire on Metal3 and Metal4 is modelled with the layers' mean
resistance and capacitance from the platform's extraction settings
(1.09 ohm/um, 0.175 fF/um) and the slow-corner Liberty tables of the
repeater. Each stage is the repeater's delay into its segment plus the
segment's Elmore delay.

.. list-table::
   :header-rows: 1

   * - repeater
     - segment (um)
     - stage (ps)
     - per mm (ps)
     - slew (ps)
   * - ``sg13g2_buf_4``
     - 400
     - 259
     - 648
     - 130
   * - ``sg13g2_buf_4``
     - 600
     - 340
     - 566
     - 190
   * - ``sg13g2_buf_4``
     - 800
     - 423
     - 528
     - 262
   * - ``sg13g2_buf_8``
     - 800
     - 307
     - 384
     - 195

The plan uses ``sg13g2_buf_4`` every 600 um, which keeps the slew under
0.2 ns. The wire of 1,200 um then takes two stages, 0.68 ns.

.. list-table::
   :header-rows: 1

   * - item (slow corner)
     - partition input (ns)
     - partition output (ns)
   * - top register clock-to-output into 20 fF (``sg13g2_dfrbpq_1``)
     - 0.40
     -
   * - 1,200 um of buffered wire
     - 0.68
     - 0.68
   * - top register setup
     -
     - 0.22
   * - 5% late derate
     - 0.05
     - 0.05
   * - clock offset between the top register and the partition's mean
     - 0.60
     - 0.60
   * - needed outside the partition
     - 1.73
     - 1.55
   * - budget
     - 3.0
     - 3.0
   * - spare for the top
     - 1.27
     - 1.45

The clock offset allows each level's port registers 0.3 ns from their own
mean, which sign-off's clock rule bounds, with the top's tree matched to the
partitions' insertion delay. Inside the partition a budget of 3.0 ns leaves
6.510 - 0.195 - 3.0 = 3.3 ns for the port register and its wire to the pin.
The register's clock-to-output, 1.5 mm of internal buffered wire and a setup
take about 1.5 ns of that, which leaves both levels a similar reserve.

For scan in shift mode the top passes its scan ports straight to the
partitions. The longest run, from the south edge to a north partition's inner
corner, is under 2,000 um, which costs 1.2 ns with the derate. The partition's
scan budget is therefore the top's 16 ns plus 1.2 ns, rounded up to 18 ns.

Hold budgets are 0 at both levels, so the partition holds every input and
output for at least the hold uncertainty after its mean clock edge. Hold
across the boundary depends on the top's tree and wire and is checked by flat
timing of both levels.

Memory paths
------------

Every macro read is captured by a register at the data pins. At equal clock
arrival the read path has 6.510 - 0.195 - 5.57 x 1.05 - 0.32 = 0.15 ns of
setup slack, against the 0.325 ns that the specification asks for. The macro
clock pins therefore lead their registers, aimed at 0.30 ns, which gives the
read path 0.45 ns. Into the macro, ``MEN``, ``WEN`` and ``REN`` need 0.97 ns
of setup, so with the lead of 0.30 ns the launching register and its logic
have 6.510 - 0.195 - 0.97 - 0.30 - 0.325 = 4.72 ns. Address and data have
negative setup and about 0.9 ns of hold, which the lead makes easier.
Release 1.3 asks its inverter tree for a lead of 0.45 ns, because that tree
kept only 0.17 ns of the 0.30 ns asked.

The lead of a macro clock pin over a register is taken as the setup check
sees it. For a register that reads the macro it is the register's early
clock arrival less the pin's late one, and for a register that launches into
the macro it is the register's late arrival less the pin's early one. In both,
the pessimism of the branch that the two share is credited back, so the 5%
derates on the clock paths are inside the figure. The band below holds every
such lead, for the functional and the BIST clock pins of every macro, at each
corner:

.. list-table::
   :header-rows: 1

   * - corner
     - lowest lead
     - highest lead
   * - slow
     - 0.18 ns
     - 1.7 ns
   * - fast
     - -3.7 ns
     - 1.7 ns

At the slow corner the read sets the lower bound. The 0.15 ns of slack at
equal arrival must grow to 0.325 ns, so the lead must be 0.175 ns or more,
rounded up to 0.18 ns. The enables set the upper bound, if the launching
register and its logic keep at least the 3.3 ns that a port register and its
wire have inside the partition: 6.510 - 0.195 - 0.97 - 0.325 - 3.3 = 1.72 ns,
rounded down to 1.7 ns.

At the fast corner the read keeps the same margin at equal arrival with room
to spare. With the two-port macro's longest clock-to-output there (2.03 ns)
and the read register's setup (0.13 ns) it has 6.510 - 0.195 - 2.03 x 1.05 -
0.13 - 0.325 = 3.72 ns, so the macro may even lag by up to 3.7 ns. Hold at the
read register sets the upper bound. The shortest clock-to-output at fast is
1.84 ns (the single-port macro), 1.75 ns with the early derate, and the scan
flop's hold is below zero, so the lead may reach 1.75 - 0.05 = 1.70 ns before
the hold uncertainty is used up. Hold into the address and data pins (up to
1.03 ns at slow and 0.40 ns at fast) sets no bound. Each nanosecond of lead
is a nanosecond less of hold delay in front of those pins, and the repairs add
what is missing.

The single-port banks read about 0.13 ns sooner than the two-port macros and
are held to the same band. The BIST clock pins share their leaf net with the
functional ones and are checked against the BIST registers that drive the
macro's BIST pins. BIST paths need only a positive slack, so the functional
band is the stricter one for them. In shift and capture every macro is held
idle from its BIST side and makes no access, so test mode has no lead to
check.

Until release 1.3 the plan set the band at 0.25 to 0.40 ns around the aim,
on leads taken from late arrivals. Neither bound was the limit of a path, and
the routed layouts of release 1.3 leave it on both sides (run record "Clock
lead of the macros"). The new lower bound takes the plan's read path, with
the longest clock-to-output and a setup of 0.32 ns. A read register on a
shorter path can meet the SRAM margin with less lead, and the tree is still
held to the band. One on a longer path, with repair inverters or a slow data
edge at its input, needs more lead than the band asks, so the SRAM slack
check still decides the margin.

From release 2.1 the level of ``core_rst_n`` holds every macro enable off,
through ``u_macro_reset``, a buffer beside the partition's pin that heads a
branch of its own, and a gate at each enable. The release of the reset is a
setup path from the pin into the enables, while the assertion acts
asynchronously and is not timed for them. At the slow corner it has

  6.510 - 0.195 - 0.97 - 3.0 - 0.325 = 2.02 ns

from the pin, less the lead of the macro's clock, with the enables' setup of
0.97 ns that the plan takes above. The macro's Liberty gives the enables a
setup of 0.31 to 0.85 ns over its slew table, the largest at the pins' slew
limit of 0.595 ns, and 0.31 to 0.38 ns at the slews of release 2.1's routed
paths (below 0.2 ns). The path's own budget therefore takes the Liberty's
setup at the path's slew, which comes to the path's delay and its slack less
the 0.325 ns margin, and ``make sram-slack`` lists both, with the path's
slack, in ``func`` and ``bist``. The branch reaches ``u_chip_even``, 1.5 mm
from the pin in the north-west, 1.70 ns after the pin, beyond the nominal
2.02 ns less its lead of 0.51 ns (record "Release 2.1"), because the BIST
enables of all five macros share one gate each, which placement sets between
the macros. Copying those gates for each macro lowered the enables' slack of
the two north macros to 0.35 ns and overflowed the partition's global route
at the pair's east corners, so it was not kept.

The reset path also bounds the lead from above. With its longest delay of
1.70 ns from the pin and the Liberty's setup of 0.38 ns, the lead must stay
below 6.510 - 0.195 - 0.38 - 3.0 - 0.325 - 1.70 = 0.91 ns, rounded down to
0.9 ns, which replaces the slow band's upper bound of 1.7 ns from release 2.1 on.

``make macro-lead`` times both levels on their routed layouts with extracted
parasitics and propagated clocks, at the slow and the fast corner, and fails
on any lead outside the band. The band's figures are set once, as
``MACRO_LEAD_BAND_slow`` and ``MACRO_LEAD_BAND_fast``.

Electrical limits
-----------------

Both levels set a maximum fanout of 8, as in the kit's Liberty, which also
binds the clock trees, and a maximum transition of 1.0 ns. The macros' own
pins allow 0.595 ns, which their Liberty enforces.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - level and modes
     - constraint
     - reason
   * - both, all modes
     - case analysis on ``test_mode`` and ``scan_en``
     - the mode's fixed test settings, as in the table of modes
   * - both, ``func`` and ``bist``
     - case analysis on the macros' ``*_BIST_EN`` pins
     - the functional pins are timed in ``func`` and the BIST pins in
       ``bist``
   * - top, ``func`` and ``bist``
     - ``set_max_delay 6.0 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``core_rst_n`` and ``fabric_rst_n``
     - asynchronous resets that reach their synchronizers, the synchronizers
       into the other domain and the AHB-Lite bus registers; one core period
       bounds them
   * - top, ``shift`` and ``capture``
     - ``set_max_delay 20.0 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``core_rst_n`` and ``fabric_rst_n``
     - through the synchronizer bypass the resets reach every flop, and the
       tester holds them released; half a test period bounds them
   * - top, ``func`` and ``bist``
     - ``set_max_delay 5.0 -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``core_clk`` and ``fabric_clk``, both
       ways
     - every such path ends on a synchronizer's first stage or on a register
       that takes held data once its synchronized flag allows it; 5 ns lets
       the data settle before the flag leaves the synchronizer

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - ``u_registers.config_request``, ``u_registers.bist_request``,
       ``fabric_rst_n``
     - ``u_crossing.u_fabric_sync`` (core domain)
     - two-stage synchronizer
   * - ``u_crossing.config_ack``, ``u_crossing.bist_ack``, ``u_bist.done``,
       ``u_timebase.locked``, ``core_rst_n``
     - ``u_registers.u_core_sync`` (fabric domain)
     - two-stage synchronizer
   * - ``u_registers.config_hold``
     - ``u_crossing`` configuration registers
     - held data, taken on the synchronized request
   * - ``u_bist.fail_hold``
     - ``u_registers.bist_result``
     - held data, taken on the synchronized done flag
   * - ``core_rst_n``, ``fabric_rst_n``
     - ``u_clocks.u_core_reset``, ``u_clocks.u_fabric_reset``
     - reset synchronizer in ``func`` and ``bist``, bypassed in ``shift``

The AHB-Lite bus registers of ``u_registers`` (the address phase, CTRL, DELAY
and GAIN) take the synchronized fabric reset, as every other register of the
fabric domain does.

Capture
-------

In capture the tester pulses ``test_clk`` once with ``scan_en`` at 0, so
every scan flop takes its functional data on a clock that reaches both trees.
The paths between the fabric and the core registers, which ``func`` and
``bist`` bound with ``set_max_delay`` and leave without a hold check, are
then paths of one clock launched and captured on two trees. Their hold
depends on how closely the two trees are balanced in test mode, which the
tree builder gives only because it builds the top's trees under the shift
constraints.

The sign-off command times ``func``, ``bist`` and ``shift``. Capture is timed
in the project's flat timing of both levels with ``sdc/rgn_top_capture.sdc``:
``test_clk`` at 25 MHz on both trees, the uncertainties of ``shift``, the
functional port budgets against ``test_clk``, the scan ports at their shift
budgets (the last flop of each chain shows its captured bit on ``scan_out``
before the first shift) and the resets as in ``shift``. It has no asynchronous
groups and no exception between the trees. ``make capture-timing`` times it
at the slow and the fast corner and fails on any negative setup or hold
slack. It also lists every path between the two trees with its hold slack,
both clock latencies, their difference and the data delay, and names the
cause of a hold miss: ``skew`` when balanced trees would have met it,
``data`` when the path is too short even then.

Sourced in the top's flow ahead of the hold repair after the tree and ahead
of the repairs on the routed layout, ``flow/common/capture_hold.tcl`` times
capture beside ``func``, so that those repairs mend hold in both modes and a
cell added for capture is still held to the ``func`` setup of its path. No
release needs it so far, because the top's trees are built under the shift
constraints, where one clock reaches both: on release 1.2 capture passes with
every crossing above +0.07 ns of hold at the fast corner, and on release 1.3
above +0.119 ns (run record "Capture timing"). The step builds the test
layout on which ``make capture-timing-fails`` shows the check failing.

Release 1.3's partition tree is built of inverters, with leaves of up to 8
sinks within 150 um and each clock gate placed at the centroid of its
registers before the tree is built. It asks for a macro lead of 0.45 ns,
since the inverter tree keeps less of the lead than the buffered one, and the
top aims the partitions' clock pins 0.30 ns later than their views' insertion
delay alone. Across both levels the registers' arrivals then span 2.031 to
2.392 ns at the slow corner (0.361 ns, against 0.386 ns in release 1.2).

Checks run
----------

The closure run's sign-off passes at both levels in every mode and corner,
with extracted parasitics and propagated clocks, crossings and structure
included. Flat timing of both levels (``make flat-timing``) meets setup and
hold in every mode at the slow and fast corners, and the partition's views
agree with it within +0.005 and -0.006 ns at every partition pin (``make
boundary-timing``), so the partition budgets hold on the routed layout. The
run records in ``runs/`` give the figures.
