Cabinet-RGN integration notes
=============================

Cabinet-RGN is delivered as one hard block, ``rgn_top``, which contains four
instances of the hardened path partition ``rgn_path``. It runs on three
clocks and two resets, takes the antenna samples and the receiver's streams,
returns the cancelled samples, and is set up and tested over an AHB-Lite
slave. The ports and registers are specified in the Cabinet-RGN interface
specification, and the clock and port budgets in the Cabinet-RGN timing plan.

These notes go with release 1.2 of the block, commit e0eb8dd. Release 1.2 is
release 1.1 (commit c558012) with DELAY held while the canceller runs and
IDENT's minor revision raised to 2, made as a change of metal and vias on the
routed top of release 1.1 (Release 1.2, below). Release 1.1 is release 1.0
(commit 8d37b1b) with the IDENT register and spare cells added as an ECO on
its routed layouts (Release 1.1). ``make signoff`` on a clean checkout of the
release commit rebuilds the layouts of releases 1.0 and 1.1, byte for byte
equal to those that the chip holds, runs the ECO stages and signs off the
result. ``make handoff`` gathers the views of release 1.2 in
``build/release_1_2/handoff``, and ``make handoff-1.1`` and ``make
handoff-1.0`` those of the earlier releases. The run records "Release 1.0",
"Release 1.1" and "Release 1.2" give the SHA-256 checksum of every hand-off
file of each release. Figures below that name release 1.0 or the layouts of
commit c633271 are release 1.0's; the records of the later releases give
theirs beside them.

Hand-off views
--------------

``make handoff`` gathers the views in ``build/handoff``. It builds any that
it lacks from the routed layouts of both levels (``make final``, the views
and the parasitics), and it runs the views check and the scan description
first. The figures that qualify the views come from ``make signoff`` on the
same layouts.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - corners or modes
     - made from
   * - GDS
     - ``rgn_top.gds`` with the partitions merged, ``rgn_path.gds``
     -
     - routed layout, fill cells included, no metal fill; the top's carries
       the fill-blocking marks of the keep-out
   * - LEF abstract
     - ``rgn_top.lef``, ``rgn_path.lef``
     -
     - routed layout, every signal layer closed over the block; the top's
       also holds the keep-out on every routing and cut layer
   * - Liberty timing model
     - ``<level>_<corner>.lib``
     - slow, typical and fast, each from a session of its own
     - routed layout and its parasitics, ``func`` constraints without port
       drivers
   * - Liberty timing model in scan shift (top only)
     - ``rgn_top_shift_<corner>.lib``
     - slow, typical and fast, each from a session of its own
     - routed layout and its parasitics, ``shift`` constraints without port
       drivers, so that every arc is on ``test_clk``
   * - Verilog netlist
     - ``rgn_top.v``, ``rgn_path.v``
     -
     - routed layout, without fill cells
   * - DEF
     - ``rgn_top.def``, ``rgn_path.def``
     -
     - routed layout
   * - SPEF
     - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - maximum, nominal and minimum RC
     - the flow's extraction of the routed layout, made as the sign-off
       command extracts (the kit's rules at nominal, capacitance times 1.12
       for slow and 0.88 for fast)
   * - SDC
     - ``sdc/<level>_<mode>.sdc`` and the files that they source
     - ``func``, ``bist``, ``shift``
     - the constraints by mode
   * - resolved SDC
     - ``sdc/<level>_func_resolved.sdc``
     - ``func``
     - the functional constraints as the timer held them when the Liberty
       models were made, one port a line
   * - pin order
     - ``<level>_pins.csv``
     -
     - the placed pins of the routed layout and the delays of the resolved SDC
   * - scan description
     - ``<level>_scan.def``, ``<level>_scan.txt``
     -
     - the scan chains of the routed netlists
   * - views check
     - ``views_check.txt``
     -
     - the read-back check of both levels' LEF, Liberty and GDS

The partition's Liberty model carries the budgets of its ports. The top's
views treat the four partitions through the partition's views. ``make
boundary-timing``, run within ``make signoff`` of release 1.0 on the layouts
of commit c633271, found the partition's views within +0.005 ns (optimistic)
and -0.006 ns of flat timing at every partition pin, in every mode at the
slow and fast corners.

The SDC files keep their paths, so they are read from the hand-off folder
(``source sdc/rgn_common.sdc``). ``rgn_common.sdc`` sources the sign-off
command's SDC helper, whose ``at_mean_arrival`` times every port budget
against the mean clock arrival at the block's registers. A chip flow without
that helper can read the resolved SDC, in which each delay names its
reference clock pin.

The pin order lists every signal pin along the north, east, south and west
edges in turn.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``edge``, ``position_um``
     - the die edge and the position along it
   * - ``pin``, ``layer``, ``x_um``, ``y_um``
     - the pin, its layer and its placed location
   * - ``direction``
     - ``input`` or ``output``
   * - ``clock``
     - the clock of the port's input or output delay in ``func``
   * - ``delay_max_ns``, ``delay_min_ns``
     - the input or output delay that the port is timed to, which is the
       time left outside the block

A pin with no delay (the clocks, ``test_mode``, ``scan_en`` and, at the top,
the two resets) has empty timing columns. The delays are those of ``func``
(Port budgets).

Before the views are gathered, ``make views-check`` reads each level's views
back in a session of its own and compares them with the level's routed
netlist. It fails on any difference in the following.

* The LEF's signal pins against the netlist's ports, bit by bit, with their
  directions, and its supply pins against the Liberty's ``pg_pin`` groups.
* Each corner's Liberty pins and directions against the ports, and the
  related pin of every timing and power arc against the ports.
* In each of the top's shift models, a setup and a hold check on
  ``test_clk`` at every ``scan_in`` bit and a clock-to-output arc from
  ``test_clk`` at every ``scan_out`` bit.
* The LEF's SIZE against the bounds of the level's cell in the GDS, and every
  LEF pin rectangle against an equal GDS pin shape (datatype 2) that carries
  the pin's label (datatype 25), and back.
* At the top, the keep-out against the LEF, where every fill-blocking mark of
  the GDS must stand as an obstruction on every routing and cut layer.

``make views-check-fails`` runs the check on copies with one pin taken out of
a LEF and out of a Liberty model at each level, with the top's keep-out
taken off its cut layers, and with the top's ``func`` model given as its
shift model, and passes only when each copy fails with its own message.

Ports and edges
---------------

Every signal pin lies near the middle of its edge. The positions and layers
below are those of the routed layout of commit c633271, and the pin order
gives each pin.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - pins along the edge
     - clock
   * - antenna in
     - ``ant_in_valid``, ``ant_in_data[31:0]``, ``ant_in_slot_start``,
       ``ant_in_slot_parity``
     - west
     - y = 1,079.4 to 1,129.0 um, Metal3 and Metal5
     - ``core_clk``
   * - cancelled out
     - ``ant_out_valid``, ``ant_out_data[31:0]``
     - west
     - y = 1,095.4 to 1,146.6 um, Metal3 and Metal5
     - ``core_clk``
   * - chips
     - ``chip_valid``, ``chip_ready``, ``chip_data[39:0]``
     - north
     - x = 1,510.1 to 1,600.3 um for the three streams, Metal2 and Metal4
     - ``core_clk``
   * - symbols
     - ``sym_valid``, ``sym_ready``, ``sym_data[63:0]``
     - north
     - among the chip pins
     - ``core_clk``
   * - estimates
     - ``est_valid``, ``est_ready``, ``est_data[63:0]``
     - north
     - among the chip pins
     - ``core_clk``
   * - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``, ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - south
     - x = 1,505.3 to 1,609.9 um for the whole south group, Metal2 and
       Metal4
     - ``fabric_clk``
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - among the AHB-Lite pins
     - ``test_clk``
   * - clocks and resets
     - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``,
       ``test_clk``
     - south
     - ``core_clk`` and ``test_clk`` at x = 1,561.9 um (Metal4 and Metal2),
       ``fabric_clk`` at 1,561.0 um
     -

Port budgets
------------

The port budgets are the specification's input and output delays. Each is
the time that the chip may take outside the block, counted from the mean
clock arrival at the block's own registers of the port's clock. The SDC sets
every delay with ``at_mean_arrival``, which takes as its reference the
register clock pin whose arrival lies nearest that mean, and the resolved SDC
names that pin on every line. A chip register clocked at that moment must
bring an input to its pin within the input delay, and an output gives the
chip its output delay from the pin to the setup of the capturing register. A
chip register whose clock arrives earlier or later than the block's mean
moves its share by the difference. The mean arrivals are given under Clocks.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - modes
     - input (ns)
     - output (ns)
   * - antenna in
     - ``ant_in_*``
     - ``core_clk``
     - ``func``, ``bist``
     - 3.6
     -
   * - cancelled out
     - ``ant_out_*``
     - ``core_clk``
     - ``func``, ``bist``
     -
     - 2.9
   * - receiver streams
     - ``chip_*``, ``sym_*``, ``est_*`` (valid and data in, ready out)
     - ``core_clk``
     - ``func``, ``bist``
     - 2.9
     - 2.9
   * - AHB-Lite
     - ``ahb_*``
     - ``fabric_clk``
     - ``func``, ``bist``
     - 4.0
     - 4.0
   * - scan
     - ``scan_in``, ``scan_out``
     - ``test_clk``
     - ``shift``
     - 16.0
     - 16.0
   * - scan
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - ``func``, ``bist``
     - 1.0
     - 1.0

In ``shift`` the functional ports keep their budgets against ``test_clk``.
Outside shift the scan ports carry nothing that the tester reads, and their
1.0 ns is what the partitions' scan budgets and the top's wire leave of the
core period (Cabinet-RGN timing plan, section Port budgets). The clocks, the
resets, ``test_mode`` and ``scan_en`` have no delay, because ``test_mode`` and
``scan_en`` are constant in every mode and the resets are asynchronous.

Every minimum delay is 0. An input must therefore not change before the
clock edge has reached the block's registers at their mean, and an output
may change as soon as that edge has passed, so the chip's capturing register
can have no hold requirement beyond that moment. The block was timed with
every input driven by ``sg13g2_buf_4`` and every output loaded with 40 fF,
which is about 200 um of Metal3 and Metal4 wire and the input of a repeater.
The chip must drive each input at least as strongly and place a repeater
within about 200 um of each output pin.

The pin order from ``make handoff`` (``<level>_pins.csv``, under Hand-off
views) lists every pin with its edge, layer, position, clock and delays. Its
delays are those of ``func``, so the scan ports show 1.0 ns against
``core_clk`` there. To time the chip against the block, the top's Liberty
model holds the arcs from each pin with the block's own clock tree, and the
budgets above are what the block was built to meet. For scan shift the
chip reads the top's shift models (``rgn_top_shift_<corner>.lib``), in which
the chains' ports and every other pin are timed on ``test_clk`` through the
same trees.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - setup and hold uncertainty
     - modes
     - reaches
   * - ``core_clk``
     - 153.6 MHz (6.510 ns), forty times the chip rate
     - 195 ps, 50 ps
     - ``func``, ``bist``
     - the four partitions and every register and macro of the top
       outside the fabric side
   * - ``fabric_clk``
     - 100 MHz (10.000 ns)
     - 300 ps, 50 ps
     - ``func``, ``bist``
     - the AHB-Lite slave, its registers and the fabric side of the crossing
   * - ``test_clk``
     - 25 MHz (40.000 ns)
     - 300 ps, 50 ps
     - ``shift``
     - both trees while ``test_mode`` is 1

``core_clk`` is the clock of every stream port, so the chip's antenna and
receiver interfaces run on it, and one antenna sample arrives every 20 of its
cycles. ``fabric_clk`` clocks the AHB-Lite slave alone, and the bus master
must run on it. The block assumes no phase or frequency relation between the
two, and every transfer between them passes the block's own synchronizers
(Clock domain crossings). The uncertainties are those the block was signed
off with, so the jitter of the chip's clocks must stay within them.

All three clock pins are on the south edge. Each functional clock passes a
clock mux (``u_clocks/u_core_mux``, ``u_clocks/u_fabric_mux``) that drives
its tree from ``test_clk`` while ``test_mode`` is 1, so in shift one clock
runs both trees, the four partitions' ``core_clk`` ports and the 24 macros.
Each mux is a plain ``sg13g2_mux2_2`` cell, which is glitch free only while
its select is static. ``test_mode`` must therefore change only while
``core_clk``, ``fabric_clk`` and ``test_clk`` are held low. While
``test_mode`` is 0, ``test_clk`` reaches nothing and may be held low.

The insertion delay that the chip sees at each clock pin is given below from
the flat clock figures (``build/flat/flat_clocks.txt``) that ``make
flat-timing`` wrote within ``make signoff`` on the layouts of commit c633271.
They are the late arrival of the rising edge through the routed trees, with
both levels' netlists and SPEF and the 5% late derate. The registers of the
top and of the four partitions are counted together, and the macros' clock
pins apart, because each macro is clocked ahead of its read registers by
design.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - corner
     - registers, min to max (ns)
     - registers, mean (ns)
     - macros, min to max (ns)
   * - ``core_clk``
     - ``func``, ``bist``
     - slow
     - 2.156 to 2.542
     - 2.306 (top 2.437, partitions 2.230 to 2.254)
     - 1.921 to 2.150
   * - ``core_clk``
     - ``func``, ``bist``
     - fast
     - 0.912 to 1.063
     - 0.966 (top 1.006, partitions 0.943 to 0.949)
     - 0.802 to 0.895
   * - ``fabric_clk``
     - ``func``, ``bist``
     - slow
     - 0.590 to 0.604
     - 0.598
     -
   * - ``fabric_clk``
     - ``func``, ``bist``
     - fast
     - 0.237 to 0.247
     - 0.243
     -
   * - ``test_clk``
     - ``shift``
     - slow
     - 2.174 to 2.560
     - 2.324 (top 2.453, partitions 2.248 to 2.272)
     - 1.939 to 2.168
   * - ``test_clk``
     - ``shift``
     - fast
     - 0.937 to 1.088
     - 0.990 (top 1.030, partitions 0.968 to 0.974)
     - 0.827 to 0.920

The budgets count from the mean over the registers of the level that is
timed. With the partitions' views, as the top is signed off and as the
resolved SDC fixes it, that is the mean over the top's own registers, which
the sign-off run of the top gives at the midpoint of early and late arrival.

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``core_clk``
     - 2.318
     - 1.454
     - 0.957
   * - ``fabric_clk``
     - 0.569
     - 0.353
     - 0.231
   * - ``test_clk`` (``shift``)
     - 2.337
     - 1.468
     - 0.981

Timed flat, with both netlists, the mean moves to that of all registers of
both levels, about 0.13 ns earlier for ``core_clk`` at the slow corner. The
top's Liberty model holds the same trees as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``core_clk`` and ``fabric_clk``, from the
``func`` constraints, and its shift models hold them on ``test_clk``, whose
trees are those of ``core_clk`` and ``fabric_clk`` behind the muxes.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - asserted
     - released
   * - ``core_rst_n``
     - ``core_clk``, the four partitions included
     - at once, asynchronously
     - at the second rising edge of ``core_clk`` after the port rises,
       through ``u_clocks/u_core_reset``
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - at once, asynchronously
     - two ``fabric_clk`` cycles after the port rises, through
       ``u_clocks/u_fabric_reset``

Both resets are active low, and each must be held low for at least 60 ns,
which is six ``fabric_clk`` cycles and a little over nine ``core_clk``
cycles. Both clocks must run while either reset is low, because the other
domain sees each reset only through a two-stage synchronizer on its own clock
(``u_registers.u_core_sync`` for the core reset, ``u_crossing.u_fabric_sync``
for the fabric reset). The 60 ns cover three fabric cycles and that
synchronizer, either way. A reset may rise at any point of either clock,
since the block synchronizes its release. The partitions take the top's
synchronized core reset, never the port.

No stream port accepts a beat while the core is in reset, and the stream
readies stay 0 until the timebase locks again. An ``ant_in_valid`` sampled at
the edge that releases the core is dropped, and the next one is input sample
0. An AHB-Lite access in the first cycle after ``core_rst_n`` rises completes
normally. The slave ignores a transfer whose address phase falls in the
first two ``fabric_clk`` cycles after ``fabric_rst_n`` rises. A write there
has no effect and a read returns 0, with ``ahb_hreadyout`` at 1 and an OKAY
response. From the third cycle on, transfers complete normally, and a STATUS
read in that third cycle still reads 0.

.. list-table::
   :header-rows: 1

   * - reset
     - what the block does
     - what software does afterwards
   * - ``core_rst_n`` alone
     - All core logic resets at once. A BIST run in progress is abandoned
       and BIST busy clears, while BIST_FAIL keeps its value. Every queued
       beat is lost, the partitions sweep their macros and the antenna
       buffer starts a new fill. The fabric side sends the whole
       configuration again once the core is out of reset.
     - Nothing on the registers. Once STATUS shows core_ready and then
       locked, the receiver sends an estimate with enable 1 for every
       context in use, because the contexts were cleared.
   * - ``fabric_rst_n`` alone
     - The registers take their reset values, and once the fabric side is
       out of reset the core receives them, so it stops (CTRL enable 0) and
       the timebase unlocks. The contexts keep their state. A BIST run in
       progress completes, and its result is taken into BIST_FAIL.
     - From the third ``fabric_clk`` cycle after the release, DELAY, GAIN
       and CTRL are programmed again as in the start sequence.
   * - both together
     - Both domains start from reset, and the core waits for its
       configuration.
     - the whole start sequence

While ``test_mode`` is 1 each reset bypasses its synchronizer and acts on its
domain directly (Shift and capture).

Clock domain crossings
----------------------

Configuration crosses from the fabric side to the core as held data with a
request and an acknowledge, each through a two-stage synchronizer
(``rgn_sync``). The BIST start crosses the same way, and the BIST result
returns as held fail bits behind a synchronized done flag. The held data on
the sending side has no reset, so a reset never changes data while it is
captured. The core takes the whole configuration at once, no later than 40
core cycles after the data phase of the write.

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
     - the configuration registers of ``u_crossing``
     - held data, taken on the synchronized request
   * - ``u_bist.fail_hold``
     - ``u_registers.bist_result``
     - held data, taken on the synchronized done flag
   * - ``core_rst_n``, ``fabric_rst_n``
     - ``u_clocks.u_core_reset``, ``u_clocks.u_fabric_reset``
     - two-stage reset synchronizer in ``func`` and ``bist``, bypassed in
       ``shift``

The top's constraints bound the crossings and the reset ports as follows.
The first two rows are the asynchronous constraints that ``func`` and
``bist`` source, and the last is part of ``shift``.

.. list-table::
   :header-rows: 1

   * - paths
     - constraint
     - reason
   * - ``core_clk`` to ``fabric_clk`` and back
     - ``set_max_delay 5.0 -ignore_clock_latency``, no hold check
     - every such path ends on a synchronizer's first stage or on a
       register that takes held data once its synchronized flag allows it.
       5 ns, under one core period, lets the held data settle before its
       flag leaves the synchronizer.
   * - from ``core_rst_n`` and ``fabric_rst_n``
     - ``set_max_delay 6.0 -ignore_clock_latency``, no hold check
     - the ports reach only their reset synchronizers and the synchronizers
       that carry each into the other domain
   * - from ``core_rst_n`` and ``fabric_rst_n``, ``shift``
     - ``set_max_delay 20.0 -ignore_clock_latency``, no hold check
     - through the bypass the resets reach every flop, and the tester holds
       them released while it shifts

These bounds lie inside the block, and the chip keeps them by reading the
block's SDC. At the chip the two clocks are declared asynchronous, and no
path between them is timed. The sign-off command's crossing check passed 11
of 11 items in the sign-off run of the top on the layouts of commit c633271.
It checks the structure only, so the stability of the held data and the
pulse widths rest on the testbench. No synchronizer MTBF has been computed.

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal, and ground ``VSS``. The
SRAMs' array supply is joined to ``VDD`` inside the block. Both rails enter
on horizontal TopMetal2 straps across the whole block, which are the supply
pins of the top's LEF. Signals use Metal1 to TopMetal1, and TopMetal2 carries
power alone.

.. list-table::
   :header-rows: 1

   * - rail
     - straps
     - centre lines
     - pin shapes
   * - ``VDD``
     - 37, 6.0 um wide, 60 um apart
     - y = 63.78 + 60k um, k = 0 to 36
     - 39
   * - ``VSS``
     - 37, 6.0 um wide, 60 um apart
     - y = 33.78 + 60k um, k = 0 to 36
     - 40

The two rails alternate every 30 um. Each strap runs from x = 3.84 um to
3,111.84 um, 3.84 um inside the west and east edges. The two ``VDD`` and
three ``VSS`` straps that meet the keep-out stop 2 um short of it on either
side (x = 1,013.68 and 1,167.68 um), and each of their pieces is a pin shape
of its own. Below TopMetal2 the top's grid has vertical TopMetal1 straps
(4.0 um wide, 60 um pitch) over the Metal1 rails, and TopVia2 joins the
TopMetal2 straps to the TopMetal1 supply pins of the four partitions.

TopMetal2 is the kit's top metal, and the abstract obstructs it over the
whole block apart from the pins. The chip therefore connects on TopMetal2
over the straps' own shapes, which in practice means at their ends on the
west and east edges, reached by every strap and every strap piece. No chip
wire may cross the block on TopMetal2, since it would join straps of both
rails.

The current per rail is the power at the typical corner (1.2 V, 25 C)
divided by 1.2 V, and the same current returns on ``VSS``. The figures come
from ``make signoff`` on the layouts of commit c633271. The top's figure
holds its own logic and banks and the four partition copies, each counted
with its own run's power.

.. list-table::
   :header-rows: 1

   * - mode
     - testbench run
     - block power
     - current per rail
     - each partition copy
     - run
   * - ``func``
     - ``test=workload``
     - 245.6 mW
     - 205 mA
     - 52.42 mW, 43.7 mA
     - the sign-off runs of both levels
   * - ``bist``
     - ``test=bist``, all 24 macros in their first march
     - 160.4 mW
     - 134 mA
     - 29.65 mW, 24.7 mA
     - ``make power-runs``, within the same ``make signoff``

These are averages over 38,000 to 53,500 ns of the top's run and 38,000 to
70,600 ns of the partition's. The activity comes from a simulation
without cell delays, so glitch power is left out. No peak current and no
power at the slow or fast corner has been computed.

The specification limits the static IR drop to 3% per rail, in ``func`` and
in ``bist``, shared as 1.5% in each partition and 1.5% in the top's grid,
since the two drops add.

.. list-table::
   :header-rows: 1

   * - rail
     - mode
     - partition
     - top's grid, worst
     - partition and top added at the partition's pins
   * - ``VDD``
     - ``func``
     - 0.196%
     - 1.000%
     - 0.222%
   * - ``VSS``
     - ``func``
     - 0.194%
     - 0.534%
     - 0.221%
   * - ``VDD``
     - ``bist``
     - 0.149%
     - 0.259%
     - 0.164%
   * - ``VSS``
     - ``bist``
     - 0.181%
     - 0.205%
     - 0.196%

The ``func`` drops of each level come from its sign-off run, the ``bist``
drops from ``make power-runs`` and the sums from ``make ir-sum``.

The sign-off command feeds each rail ideally over its whole pin shapes. Fed
instead only where its straps meet the west and east edges (``make
ir-ends``, the top's sign-off configuration with 74 feed points on each
rail, half a strap width inside the edge; the pieces beside the keep-out
reach one edge only), the top drops as follows on the same layouts:

.. list-table::
   :header-rows: 1

   * - rail
     - mode
     - top worst
     - top at the partition pins
     - sum at the partition pins
   * - ``VDD``
     - ``func``
     - 1.206%
     - 0.210% (``u_path1``)
     - 0.406%
   * - ``VSS``
     - ``func``
     - 0.720%
     - 0.184% (``u_path0``)
     - 0.379%
   * - ``VDD``
     - ``bist``
     - 0.416%
     - 0.121% (``u_path3``)
     - 0.270%
   * - ``VSS``
     - ``bist``
     - 0.365%
     - 0.104% (``u_path0``)
     - 0.285%

Every figure stays within the top's share of 1.5% and the rail's 3%. The
chip's grid must hold the supply at the straps' ends.

Keep-out and metal fill
-----------------------

The process monitor of the chip goes into a keep-out of 150 x 150 um on all
layers, centred on the block's horizontal midline at 35% of its width from the
west edge. Its edges lie on the block's cell grid, which places it at (1015.68,
1043.28) to (1165.68, 1193.28) um in block coordinates. The block puts no
cell, wire, via or power strap there.

The LEF abstract of ``rgn_top`` holds the keep-out as an obstruction on every
routing and cut layer (Cont, Metal1 to TopMetal2 and Via1 to TopVia2), besides
the closed signal layers. The GDS holds it as the kit's fill-blocking marks,
with which the sign-off command's DRC and LVS of the top still pass.

.. list-table::
   :header-rows: 1

   * - layer
     - fill-blocking mark (GDS layer/datatype)
   * - Activ, GatPoly
     - 1/23, 5/23
   * - Metal1, Metal2, Metal3, Metal4, Metal5
     - 8/23, 10/23, 30/23, 50/23, 67/23
   * - TopMetal1, TopMetal2
     - 126/23, 134/23

The chip fills the block. The block's GDS holds filler cells but no metal,
active or poly fill, and the density rules are not checked at block level.
The chip's fill must bring the block's area to the kit's density rules on
every layer, together with the chip's own shapes, and must keep out of the
fill-blocking marks. These marks cover the keep-out alone, so the chip may
fill between the block's shapes everywhere else. Fill must be placed on the
merged GDS of the chip, since the LEF abstract closes every signal layer over
the block.

The kit's density deck was run once on the GDS of an earlier layout of the
top with the marks (its DRC runner with ``--density_only``), not on the
layout that is handed off. It fails, as an unfilled block is expected
to, with the global densities below. No layer is over its maximum. Metal2 to
Metal5 also fall below 25% in 25 to 35 of the 800 x 800 um windows each.

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - minimum
   * - Activ
     - 33.14%
     - 35%
   * - GatPoly
     - 19.64%
     - 15%
   * - Metal1
     - 28.72%
     - 35%
   * - Metal2
     - 17.67%
     - 35%
   * - Metal3
     - 21.61%
     - 35%
   * - Metal4
     - 19.69%
     - 35%
   * - Metal5
     - 9.41%
     - 35%
   * - TopMetal1
     - 13.35%
     - 25%
   * - TopMetal2
     - 19.76%
     - 25%

Starting the block
------------------

All registers are 32-bit words on the AHB-Lite slave, which has no wait
states. The configuration crosses into the core domain as a whole, and
STATUS.core_ready shows that the core holds the latest values.

.. list-table::
   :header-rows: 1

   * - step
     - access
     - notes
   * - 1
     - write DELAY
     - ``Dly`` in samples, at least 56 plus the receiver's latency from air
       time to chip delivery. DELAY may change only while CTRL enable is 0.
   * - 2
     - write GAIN
     - KP in bits 4:0 and KI in bits 12:8. The reset values are 7 and 14.
   * - 3
     - read STATUS until core_ready is 1
     - the core is out of reset and holds DELAY and GAIN
   * - 4
     - write 1 to CTRL
     - enables the core. core_ready falls until the new value has crossed.
   * - 5
     - read STATUS until locked is 1
     - the timebase locks on the next sample that carries
       ``ant_in_slot_start``, and the stream readies rise from then on
   * - 6
     - send an estimate with enable 1 for every context in use
     - with the parity of its slot of use, which is the next slot once
       estimates for the next slot have been sent. The context starts from
       this estimate with zero phase and frequency.
   * - 7
     - send chips and symbols
     - chips within the delivery window, with a lead of at most 16 chips, and
       at most one symbol per context per 16 chips

The receiver's obligations (delivery windows, the legal path delay and the
rule for ``Dly``) are given in the interface specification, section Receiver
obligations. To change DELAY, write 0 to CTRL, write DELAY, and write 1 to
CTRL. The timebase then locks again on the next slot start, the queued beats
are discarded, and the contexts keep their state.

Memory BIST
-----------

One BIST run tests all 24 macros at the full core clock and reports a pass
or fail bit for each over AHB-Lite. Each partition holds a March engine
(``u_bist``) for its five two-port macros, and the top holds one
(``u_march``) for the four antenna banks. BIST drives only the macros' own
BIST pins and compares the read data at the functional read register behind
each macro, so no test logic sits on the macros' functional pins and those
pins are not tested by BIST.

The registers that start a run and return its result are given below, as
the interface specification gives them in section Registers. Every access is
a 32-bit word access decoded from ``ahb_haddr[4:2]``, and bits not listed
read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - bits
     - access
     - reset
     - meaning
   * - 0x0C
     - BIST_START
     - 0
     - W
     -
     - writing 1 starts a run, writing 0 has no effect; reads 0
   * - 0x10
     - BIST_STATUS
     - 0 done, 1 busy
     - R
     - 0
     - busy: a run was taken and has not finished; done: the last run has
       finished and BIST_FAIL holds its result
   * - 0x14
     - BIST_FAIL
     - 23:0
     - R
     - 0
     - one bit per macro, 1 for a macro that failed
   * - 0x18
     - STATUS
     - 0 core_ready, 1 locked
     - R
     - 0
     - core_ready: the core is out of reset and holds the latest
       configuration; locked: the timebase is locked

A run is started and read as follows.

.. list-table::
   :header-rows: 1

   * - step
     - access
     - notes
   * - 1
     - read STATUS until core_ready is 1, and BIST_STATUS until busy is 0
     - a start is taken only then, and is ignored otherwise. A write to
       CTRL, DELAY or GAIN clears core_ready until the new values have
       crossed into the core.
   * - 2
     - write 0x1 to BIST_START
     - the run unlocks the timebase, drops the antenna samples, stops the
       cancelled output and lowers the stream readies
   * - 3
     - read BIST_STATUS
     - busy is 1 and done is 0 once the start has been taken, and BIST_FAIL
       reads 0. Busy at 0 with done unchanged means the start was ignored.
   * - 4
     - read BIST_STATUS until done is 1
     - busy falls as done rises, no more than 12,000 core cycles (78.1 us)
       after the write
   * - 5
     - read BIST_FAIL
     - 0 when every macro passed. BIST_FAIL holds the result until the next
       run is taken, also through a reset of ``core_rst_n`` alone.
   * - 6
     - read STATUS until locked is 1
     - the timebase locks on the first slot start after the run if CTRL
       enable is 1, and the stream readies rise with it
   * - 7
     - send an estimate with enable 1 for every context in use, then chips
       and symbols
     - as in the start sequence. DELAY, GAIN and CTRL keep their values and
       need no write.

The run leaves every context disabled with zero state, every chip zero and
the antenna buffer empty. The cancelled output resumes with the next antenna
sample. Until the buffer again holds ``Dly`` samples, the delayed antenna
samples in the output are zero, as the interface specification gives in
section Canceller.

Each bit of BIST_FAIL belongs to one macro.

.. csv-table::
   :header: bit, macro instance, macro

   0, ``u_path0/u_ctx_phase/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   1, ``u_path0/u_ctx_est_prev/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   2, ``u_path0/u_ctx_est_curr/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   3, ``u_path0/u_chip_even/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   4, ``u_path0/u_chip_odd/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   5, ``u_path1/u_ctx_phase/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   6, ``u_path1/u_ctx_est_prev/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   7, ``u_path1/u_ctx_est_curr/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   8, ``u_path1/u_chip_even/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   9, ``u_path1/u_chip_odd/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   10, ``u_path2/u_ctx_phase/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   11, ``u_path2/u_ctx_est_prev/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   12, ``u_path2/u_ctx_est_curr/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   13, ``u_path2/u_chip_even/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   14, ``u_path2/u_chip_odd/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   15, ``u_path3/u_ctx_phase/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   16, ``u_path3/u_ctx_est_prev/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   17, ``u_path3/u_ctx_est_curr/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   18, ``u_path3/u_chip_even/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   19, ``u_path3/u_chip_odd/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   20, ``u_ant_bank0/u_macro``, RM_IHPSG13_1P_256x32_c2_bm_bist
   21, ``u_ant_bank1/u_macro``, RM_IHPSG13_1P_256x32_c2_bm_bist
   22, ``u_ant_bank2/u_macro``, RM_IHPSG13_1P_256x32_c2_bm_bist
   23, ``u_ant_bank3/u_macro``, RM_IHPSG13_1P_256x32_c2_bm_bist

Every pass is a March C- over the 256 words: write 0 upwards, then read 0
and write 1 upwards, read 1 and write 0 upwards, read 0 and write 1
downwards, read 1 and write 0 downwards, and read 0. Each word is written
with all 32 bits equal, and a read fails its macro when any bit differs from
the value expected.

.. list-table::
   :header-rows: 1

   * - macros
     - pass
     - writes through
     - reads through
   * - two-port, in each partition
     - 1
     - port A
     - port A
   * - two-port, in each partition
     - 2
     - port B
     - port A
   * - single-port banks, at the top
     - 1
     - port A
     - port A

The first pass tests the cells, the address decoder and the read path of
port A. The second tests the write path of port B, which carries every
functional write. Port B's read path is not used by the design and is not
tested. The five macros of a partition are tested together, and so are the
four banks.

A pass takes 2,560 cycles (ten operations on each word). The partitions set
the length of a run: each first lets the interval in progress end and its
pipeline drain, then runs its two passes, and after them sweeps its macros
to zero (256 cycles) before it reports done. The banks take one pass and
wait. From the write of BIST_START to the read of BIST_STATUS that shows
done, the testbench's BIST run (test=bist) measured 5,402 to 5,513 core
cycles over five starts at different points of the interval. The sign-off
command reports the longest as bench_bist_cycles = 5,513 at both levels,
against the specification's limit of 12,000.

The register map, the start condition, the bit of each macro and the passes
were checked against the RTL of the register block, of the top's BIST control
and bank engine and of the partition's engine, and against the interface
specification, sections Registers and BIST. The testbench runs test=bist and
test=bist_fault pass on the RTL of commit fd86956 in four-state simulation.
The second plants nine faults of different kinds in ``u_path0`` and
``u_path2`` and expects exactly their bits in BIST_FAIL. Both runs also pass
at gate level on the top's and the partition's routed netlists built from
that commit, with the same cycle counts.

Scan
----

The block has 16 mux-D scan chains, stitched by placement. Each partition
holds three, which the top passes from its own scan ports through
``u_path0`` to ``u_path3``, and the top holds four of its own logic. The
lengths below are those of the routed netlists of commit fd86956, and the
scan description of the layouts of commit c633271 gives the same.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - ports
     - length (flops)
   * - 0 to 3
     - ``rgn_top``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 1,488, 1,488, 1,488, 1,485
   * - 4 + 3p + k, for k = 0 to 2
     - ``u_path<p>``, entered at its ``scan_in[k]`` and left at its
       ``scan_out[k]``
     - ``scan_in[4 + 3p + k]``, ``scan_out[4 + 3p + k]``
     - 1,025, 1,025, 1,023 for k = 0, 1, 2

Every flop of both levels is a scan flop on exactly one chain. No chain
inverts its data, so ``scan_out`` shows the bit shifted into
``scan_in`` exactly one chain length earlier. Chain 3 holds the 92 scan flops
of the fabric tree between two lockup latches (``scan_lockup_1`` and
``scan_lockup_2``, each a latch transparent while its clock is low). The
first sits where the chain passes from the core tree to the fabric tree, and
is clocked by the core tree. The second sits where it returns, and is clocked
by the fabric tree. No other chain has a lockup latch.

Shift and capture
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``test_clk``
     - 25 MHz, rising edge
     - pulses at 25 MHz
   * - ``core_rst_n``, ``fabric_rst_n``
     - 1
     - 1
   * - ``core_clk``, ``fabric_clk``
     - not used
     - not used

``test_mode`` stays at 1 from before the first shift until after the last
unload. It selects ``test_clk`` in the two clock muxes
(``u_clocks/u_core_mux`` and ``u_clocks/u_fabric_mux``), which root the core
and fabric trees, so every scan flop, the ``core_clk`` ports of the four
partitions, the clock pins of all 24 macros and the lockup latches run on
``test_clk``. It also bypasses the two reset synchronizers
(``u_clocks/u_core_reset`` and ``u_clocks/u_fabric_reset``), so each reset
port reaches its flops directly and asynchronously. Both resets are held at 1
while the chains shift and capture. A low pulse of both, with ``test_clk``
running, clears the flops that have a reset and can be used as a known start.
``scan_en`` at 1 selects the scan input of every scan flop and opens every
clock gate through its test enable.

The tester drives ``scan_in`` and strobes ``scan_out`` against the rising
edge of ``test_clk``, with 16 ns of the 40 ns period left outside the block
on each port. ``test_mode`` and ``scan_en`` are held constant in every timing
mode, so they are changed only while ``test_clk`` is low and then left to
settle before the next edge.

While ``test_mode`` is 1, every SRAM macro is held idle from its BIST side
(BIST_EN at 1, the BIST enables at 0), so no macro is read or written in
shift or capture and the macros' functional pins stay free of test logic.
The macros' outputs are therefore not controlled. ATPG must treat the data
captured by the read register behind each macro as unknown.

Shift is timed at 25 MHz in the sign-off mode ``shift``. The functional
paths are timed at 153.6 MHz in ``func``, with the core and fabric clocks
asynchronous. Capture is timed at 25 MHz in the project's flat timing of both
levels, in a mode of its own (``capture``) with ``test_clk`` on both trees,
setup at the slow corner and hold at the fast one. The paths between the two
trees, which pass synchronizers in function, are timed there as paths of one
clock. On the layouts of release 1.2 all 53 of them meet hold, by 0.071 ns at
least at the fast corner (run record "Capture timing"), so ATPG may capture
on them.

Scan description
~~~~~~~~~~~~~~~~

The hand-off holds the chains of each level in two files, made from the
routed netlist by ``make scan-description``, which writes nothing for a level
whose chain check fails.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rgn_top_scan.def``, ``rgn_path_scan.def``
     - the SCANCHAINS section of a DEF 5.8 file. Each chain (``chain_<n>``)
       runs from ``START PIN scan_in[n]`` to ``STOP PIN scan_out[n]`` as one
       ORDERED list, in which each element has its scan input and output
       pins and its bits (1 for a flop, 0 for a lockup latch). At the top, a
       partition instance is one element whose bits are its chain's length.
   * - ``rgn_top_scan.txt``, ``rgn_path_scan.txt``
     - each chain's ports, length, inversions and lockup latches, with the
       flops on either side of each latch and their trees, then every cell of
       every chain in shift order, one a line. At the top, the partitions'
       cells are listed under their instance names.

Both DEF sections are read back by the layout tool inside the routed DEF of
their level, which fails on any instance or pin that the layout does not
hold. ``make scan-sim`` shifts a pattern through every chain of both levels
on the routed netlists and checks it at exactly the chain's length. It fails
on any message of the SRAM models, and passes with none.

Release 1.1
-----------

Release 1.1 changes the block for the chip in two ways, both made on the
routed layouts of release 1.0. No cell of release 1.0 moved or was removed.

* The top has the IDENT register at offset 0x1C, read-only, 0x5247_0101 (the
  Cabinet-RGN interface specification, section Registers). The read data bits
  that IDENT sets pass one more gate, so their clock-to-output arcs grew by up
  to 0.305 ns at the slow corner (0.445 ns in the shift models), within the
  ports' budgets. ``ahb_hrdata[25]``, ``[28]`` and ``[30]``, constant in
  release 1.0, now have clock-to-output arcs, and a buffer drives them, which
  changes their LEF antenna figures. Bits 15:0 of IDENT come from tie cells,
  each with one of the other value beside it, so the revision can be changed
  in metal and vias.
* Both levels carry spare cells, named ``spare_*`` (465 in each partition, 420
  at the top), with their inputs tied low and their outputs open. They are on
  no clock and in no scan chain, and the chip's flow must keep them.

The outline, the pins and their order, and the LEF abstracts of both levels
are those of release 1.0. The Liberty models keep every pin and arc. Arcs
beyond the change moved too. At the top, read-data nets that IDENT re-pointed
now run beside the wires of address and write-data inputs and couple onto
them, which moves ``ahb_haddr[4]``'s setup by up to 0.168 ns at the slow
corner. In the partition, where the router moved neighbouring wires to make
room for the new ones, every arc moved by up to 10 ps. The tables of
``scan_out[2]`` and ``scan_out[4]`` are on another grid with no change in
timing (record "Release 1.1 timing model differences"). The chip must time with the release 1.1 models. The run record
"Release 1.1 ECO" lists every change and the layer comparison of both
releases' GDS.

Release 1.2
-----------

Release 1.2 changes the top alone, in metal and vias. Every cell of release
1.1 keeps its place, fill and taps included, and the partition is release
1.1's, GDS and views byte for byte.

* A write to DELAY is taken only while CTRL enable is 0, and a write while
  enable is 1 is ignored and starts no configuration transfer (the Cabinet-RGN
  interface specification, section DELAY write hold-off). Firmware that
  writes DELAY must first write CTRL enable 0. A DELAY write in the transfer
  right after that CTRL write is taken.
* IDENT reads 0x5247_0102.

The change uses one spare cell, the multiplexer ``spare_01_mux2`` of the top,
and the other-value tie cells of IDENT's bits 0 and 1. 419 spare cells remain
at the top and 465 in each partition. Only the six nets whose pins changed
were routed again, and every other wire is release 1.1's. The GDS differs
from release 1.1's on Metal2, Metal3, Metal4, Via1, Via2 and Via3 alone, so
the change costs those six masks; every front-end layer, Metal1, Metal5 and
the top metals are unchanged. The outline, pins, pin order and LEF abstracts
are release 1.1's. The top's Liberty models differ slightly, as the record
"Release 1.2 timing model differences" lists, and the chip must time with the
release 1.2 models. The run record "Release 1.2 ECO" gives each new
connection with its length, delay and slack.

Release 1.3
-----------

Release 1.3 is release 1.2's function on new base layers, laid out again at
both levels to cut power. Every port, register and read value is release
1.2's, and IDENT still reads 0x5247_0102, since its revision counts the
revisions that software can see. Both levels' RTL is proved equal to release
1.2's register by register, with each clock gate taken as the enable of its
registers. The chip tells the two releases apart by their masks: the hand-off
record "Release 1.3" gives the SHA-256 of each level's GDS.

* Every mask changes. The outline, the pins, the pin order, the LEF
  abstracts' pin shapes, the keep-out and the place and orientation of all
  24 macros are release 1.2's, held by the sign-off command's frozen check
  (ports, pins, pin order, outline) and by ``make macro-compare-1.3``.
* Both levels' Liberty models are timed again on the new layouts, so every
  arc moves. ``make chip-view-compare-1.3`` lists each arc with its change
  against release 1.2. The partition's timing and configuration inputs
  (``time_*``, ``cfg_*``) now also reach the enables of clock gates, and the
  partitions' clock pins are aimed 0.30 ns later than their views' insertion
  delay alone, which the top's tree allows for. The chip must time with the
  release 1.3 models. The moves that release 1.1's ECO route caused at the top
  are gone with the new routing.
* Power in ``func`` on the workload run at the typical corner falls from
  245.66 to 223.94 mW, and in ``bist`` from 160.36 to 141.65 mW (run record
  "Power recovery"). The target of 208.8 mW was not reached.
* Capture is timed in the project's flat timing (Shift and capture) and
  passes on the release 1.3 layouts, every path between the core and fabric
  trees keeping +0.119 ns of hold or more at the fast corner, so ATPG may
  capture on them.
* Spare groups are part of both levels' base layers, 1.75% of the placed
  cells at each level, with groups in the band between the antenna banks. A
  metal fix in the antenna buffer now reaches a spare buffer within 236 um of
  any of its cells (release 1.1: 1,080 um).

Release 2.0
-----------

Release 2.0 is release 1.3's RTL laid out again at both levels in a compact
outline, 10% smaller in area. Function, ports, registers and pin order are
release 1.3's, and IDENT still reads 0x5247_0102. ``make release-2.0`` builds
the layouts in ``build/release_2_0`` and ``make handoff-2.0`` gathers their
views in ``build/release_2_0/handoff``, with the same files as the other
releases (Hand-off views). The figures in this section come from ``make
handoff-2.0`` and ``make chip-view-compare-2.0`` at commit be037e7, run on the
layouts that ``make release-2.0`` built at commit c821edd. The figures at a
load of 0.040 pF come from ``make chip-view-compare-2.0`` at commit e91a688 on
the same views.

Outline
~~~~~~~

The four partitions stay in the corners of the top, turned as before, with
the spine between the west and east pairs and the band between the south and
north pairs. The antenna banks sit at the west end of the band, and the
process-monitor keep-out lies in the band west of the spine.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 (um)
     - release 2.0 (um)
   * - die (``rgn_top``)
     - 3,115.68 x 2,233.98 (6.960 mm2)
     - 2,965.92 x 2,109.24 (6.256 mm2)
   * - partition (``rgn_path``)
     - 1,500.96 x 956.34
     - 1,421.28 x 895.86
   * - spine, x
     - 1,504.80 to 1,610.88 (106.08 wide)
     - 1,425.60 to 1,540.80 (115.20 wide)
   * - band, y
     - 960.12 to 1,273.86 (313.74 high)
     - 900.00 to 1,209.60 (309.60 high)
   * - keep-out
     - (1,015.68, 1,043.28) to (1,165.68, 1,193.28)
     - (964.80, 979.20) to (1,114.80, 1,129.20)

The keep-out is 150 x 150 um on every routing and cut layer, as in release
1.3. Its centre is at x = 1,039.80 um, 35.06% of the width from the west
edge, and 0.42 um below the horizontal midline, because its west and south
edges lie on the 7.2 um global-route grid. Cells are kept out to the next
grid line on the east and north (x = 1,116.0 um, y = 1,130.4 um). The
outline was sized from release 1.3's routed content at 72% utilization, and
the partition's final figures give 0.7235.

Pin positions
~~~~~~~~~~~~~

Every pin keeps its edge, its layer, its shape and its place in the pin
order. Only its position along the edge changes, by one of the shifts below,
and a pin on the north or east edge also moves with that edge. ``make
chip-view-compare-2.0`` checks this on the LEF, the DEF and the pin order of
both levels against release 1.3's hand-off, and matches every pin's shift to
the shifts that each level's floorplan stage reports. All 717 pins match.

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - edge
     - shift (x, y) um
     - reason
   * - ``rgn_top``
     - 174 (``chip_*``, ``sym_*``, ``est_*``)
     - north
     - (-79.20, -124.74)
     - with the spine's west edge, and down with the north edge
   * - ``rgn_top``
     - 129 (AHB-Lite, test, clocks and resets)
     - south
     - (-79.20, 0)
     - with the spine's west edge
   * - ``rgn_top``
     - 68 (``ant_in_*``, ``ant_out_*``)
     - west
     - (0, -58.38)
     - centred on the new antenna strip between the banks
   * - ``rgn_path``
     - 67
     - east
     - (-79.68, 0)
     - same distance from the south-east corner
   * - ``rgn_path``
     - 234, the east part of the south row
     - south
     - (-79.68, 0)
     - same distance from the south-east corner
   * - ``rgn_path``
     - 45, the west part of the south row
     - south
     - (-13.92, 0)
     - moved 65.76 um east of the corner shift, past the antenna banks

The top's pins now lie at x = 1,430.88 to 1,521.12 um on the north edge and
x = 1,426.08 to 1,530.72 um on the south edge, on Metal2 and Metal4.
``core_clk`` and ``test_clk`` are at x = 1,482.72 um (Metal4 and Metal2),
``fabric_clk`` at 1,481.76 um. The antenna inputs lie at y = 1,021.02 to
1,070.58 um and the cancelled outputs at y = 1,036.98 to 1,088.22 um on the
west edge, on Metal3 and Metal5.

The partition's east pins (Metal3 and Metal5) keep y = 17.22 to 158.34 um.
Its south row (Metal2 and Metal4) runs from x = 868.32 to 1,399.68 um. In
the top, the antenna banks reach 853.4 um into the partitions beside them,
so the 45 pins west of the row's widest gap were moved east to begin two
global-route cells beyond the banks, at 868.32 um. The gap, 94.08 um wide in
release 1.3, keeps 28.32 um, so the order along the row is unchanged.

Power grid
~~~~~~~~~~

The grid is release 1.3's on the new outline, with the same widths and
pitches (Power).

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - straps
     - supply pins in the LEF
   * - ``rgn_top``
     - TopMetal2, horizontal, 6.0 um wide, 60 um pitch per rail
     - ``VDD`` at y = 63.78 + 60k um and ``VSS`` at y = 33.78 + 60k um,
       k = 0 to 34, from x = 3.84 to 2,962.08 um
     - 37 ``VDD`` and 38 ``VSS`` shapes
   * - ``rgn_top``
     - TopMetal1, vertical, 4.0 um wide, 60 um pitch
     - over the Metal1 rails, joined by TopVia2 to the partitions'
       TopMetal1 pins
     -
   * - ``rgn_path``
     - TopMetal1, vertical, 4.0 um wide, 60 um pitch per rail
     - ``VDD`` at x = 63.84 + 60k um (23), ``VSS`` at x = 33.84 + 60k um
       (24), from y = 3.56 to 892.30 um
     - 23 ``VDD`` and 24 ``VSS`` shapes
   * - both
     - Metal5, 2.0 um wide, 40.32 um pitch
     - over the macros' Metal4 supply pins
     -

Each rail has 35 straps at the top, two fewer than in release 1.3. The two
``VDD`` and three ``VSS`` straps that meet the keep-out stop 2 um short of it
(x = 962.80 and 1,116.80 um), and each piece is a pin shape of its own. The
chip connects on TopMetal2 at the straps' ends, as for release 1.3. The
partition's LEF no longer has the short 2 um ``VSS`` pieces of release 1.3
at its west edge.

Partition abstract
~~~~~~~~~~~~~~~~~~

``rgn_path.lef`` of release 2.0 is a block of 1,421.28 x 895.86 um with 346
signal pins and the two supply pins. Its obstructions cover the whole outline
on Metal1 to TopMetal1, so the top routes over the partitions on TopMetal2
alone. ``make views-check`` within ``make handoff-2.0`` read 393 pin
rectangles back from the GDS with 348 labels, 618 arcs in each of the three
Liberty models, and passed at both levels. The top's LEF is 2,965.92 x
2,109.24 um with 371 signal pins, and holds the keep-out on 14 layers.

Timing models
~~~~~~~~~~~~~

Both levels are timed again on the new layouts, so every arc moves and no
arc appears or vanishes. The chip must time with the release 2.0 models.

.. list-table::
   :header-rows: 1

   * - library
     - arcs
     - largest move (ns)
     - arc
     - largest move at 0.040 pF (ns)
     - arc
     - latest insertion of the clock (ns)
   * - ``rgn_path_slow_1p08V_125C``
     - 620
     - -0.787
     - ``scan_out[0]`` from ``core_clk``
     - -0.783
     - ``scan_out[0]`` from ``core_clk``
     - -0.169
   * - ``rgn_path_typ_1p20V_25C``
     - 620
     - -0.525
     - ``scan_out[0]`` from ``core_clk``
     - -0.523
     - ``scan_out[0]`` from ``core_clk``
     - -0.162
   * - ``rgn_path_fast_1p32V_m40C``
     - 620
     - -0.377
     - ``scan_out[0]`` from ``core_clk``
     - -0.376
     - ``scan_out[0]`` from ``core_clk``
     - -0.135
   * - ``rgn_top_slow_1p08V_125C``
     - 654
     - -2.156
     - ``ahb_hrdata[18]`` from ``fabric_clk``
     - -1.249
     - ``scan_out[10]`` from ``core_clk``
     - -0.189
   * - ``rgn_top_typ_1p20V_25C``
     - 654
     - -1.331
     - ``ahb_hrdata[18]`` from ``fabric_clk``
     - -0.759
     - ``scan_out[10]`` from ``core_clk``
     - -0.146
   * - ``rgn_top_fast_1p32V_m40C``
     - 654
     - -0.830
     - ``ahb_hrdata[18]`` from ``fabric_clk``
     - -0.490
     - ``scan_out[10]`` from ``core_clk``
     - -0.126
   * - ``rgn_top_shift_slow_1p08V_125C``
     - 648
     - -2.126
     - ``ahb_hrdata[18]`` from ``test_clk``
     - -1.304
     - ``scan_in[2]`` setup from ``test_clk``
     - -0.120
   * - ``rgn_top_shift_typ_1p20V_25C``
     - 648
     - -1.323
     - ``ahb_hrdata[18]`` from ``test_clk``
     - -0.800
     - ``scan_in[2]`` setup from ``test_clk``
     - -0.117
   * - ``rgn_top_shift_fast_1p32V_m40C``
     - 648
     - -0.835
     - ``ahb_hrdata[18]`` from ``test_clk``
     - -0.502
     - ``scan_in[2]`` setup from ``test_clk``
     - -0.116

An arc's move is the largest change of one value in its tables, read at
release 1.3's index points. The second figure reads every table with a load
index at 0.040 pF, the output load of the constraints, and at release 1.3's
other index points. The insertion is the ``max_clock_tree_path`` of
``core_clk``, or of ``test_clk`` in shift, at the smallest input slew. The
insertion of ``fabric_clk`` changed by 0.005 ns or less at every corner. The
comparison's report lists every arc with its largest change, the point where
it occurs, its change at 0.040 pF, the shift of its pin and the change of its
clock's insertion.

The top's largest moves at release 1.3's points are on the AHB read data. In
release 1.3 ``ahb_hrdata[18]`` is driven by an ``sg13g2_buf_1``, whose limit
of 0.3 pF ends the model's load index. In release 2.0 the setup repair after
the clock tree resized it to an ``sg13g2_buf_8``, and the index runs from
0.0065 to 2.4 pF. 25 of the 32 ``ahb_hrdata`` pins have a larger buffer, so
their ``max_capacitance`` rose from 0.3 pF to 0.6, 1.2 or 2.4 pF. The largest
change falls at 0.3 pF, where the old buffer was at its limit (4.444 to 2.288
ns at an input slew of 0.174 ns, slow corner). At 0.040 pF the same arc moves
by -1.179 ns (3.313 to 2.134 ns), which is the figure that applies to an
output loaded as the constraints assume.

Some input pins now present more capacitance. At the slow corner the
partition's ``cfg_ki[4]`` rises from 0.0090 to 0.1403 pF, ``cfg_kp[3]`` to
0.0957 pF and ``cfg_kp[4]`` to 0.0778 pF. At the top, ``scan_in[6]`` rises
from 0.0588 to 0.1208 pF, ``scan_in[10]`` from 0.0815 to 0.1190 pF and
``core_clk`` from 0.0985 to 0.1350 pF. In each case the pin drives a long wire
to its first cell. In the partition, ``cfg_ki[4]`` now reaches a buffer about
0.7 mm away, where release 1.3 had an input buffer beside the pin. At the top
``scan_in[6]`` reaches a larger buffer 459 um away (414 um in release 1.3),
and ``core_clk`` reaches the clock multiplexer 1.07 mm away (0.83 mm). The
chip's drivers of these inputs must be sized for the release 2.0 figures.

The comparison with the options of ``make chip-view-compare-1.3``, run on
these two hand-offs, ends with FAIL at both levels (700 faults in the
partition and 750 at the top), because it holds the outline, the pin places,
the supply shapes and the obstructions to be equal. ``make
chip-view-compare-2.0`` runs the same comparison with those listed as moves,
and fails only when a port appears, vanishes or changes direction, when a pin
changes its shape or layer, leaves its edge, the edge's line or its order
along the edge, or when a Liberty arc or table appears or vanishes. A pin
whose shift no floorplan figure explains is listed without failing. It passed
at both levels. ``make chip-view-compare-2.0-fails`` runs it on copies of the
release 2.0 hand-off with one fault each (a top pin on another edge, two
neighbouring pins swapped in the DEF and in the pin order, a partition pin on
another layer and another 1 um inside its edge, a top port removed from the
LEF, an arc removed and an arc added, an unreadable shift, a load beyond the
tables' indices and an unreadable load) and passes only when each copy fails
with its own message, and when a pin moved 0.24 um off its stated shift is
listed.

Release 2.1
-----------

Release 2.1 is release 2.0 in the same compact outline, with the same ports,
pin positions, pin order and function, and two changes at their causes: the
partition's macros are held off while its reset is low, and the top drives
the partitions' reset through a planned distribution. ``make release-2.1``
builds the layouts in ``build/release_2_1``, and ``make handoff`` gathers
their views in ``build/release_2_1/handoff`` (Hand-off views). ``make
handoff-2.0`` still gives release 2.0's.

IDENT still reads 0x5247_0102, because the locked testbench reads that
value, so software cannot tell release 2.0 from release 2.1. The chip tells
them apart by the SHA-256 of each level's GDS in the run records "Release
2.0" and "Release 2.1".

Reset into the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset synchronizer (``u_clocks/u_core_reset``, both stages), its
test bypass mux ``core_reset_bypass`` and one ``sg13g2_buf_8`` driver for
each copy (``core_reset_path0`` to ``core_reset_path3``) stand fixed at the
crossing of band and spine, centred on the four copies' ``core_rst_n`` pins
at (1,483.2, 1,054.8) um, about 480 um from each. The mux also feeds one
buffer, ``core_reset_top``, that heads the top's own reset tree. The cells
and the nets between them are held from the layout's repairs. The
partition's budget for ``core_rst_n`` stays 3.0 ns late and 0.0 ns early,
counted from the copy's mean clock arrival (Port budgets), and every copy
must receive the reset at least 0.3 ns inside it, the four late arrivals
within 0.3 ns of one another. The run record "Release 2.1" gives the
arrivals.

Macros held off during reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the partition, the level of ``core_rst_n`` holds every macro's memory,
write and read enables off, on both ports and on the functional and BIST
sides, through the buffer ``u_macro_reset`` beside the pin and a gate at
each enable. The enables' registers are still clear when the reset is
released, so the release changes no macro pin. The path from
``core_rst_n`` into the enables is a new arc of the partition's Liberty
views (``make chip-view-compare-2.1``), and the chip must keep the
partition's 3.0 ns budget for ``core_rst_n`` to keep it.

Release 2.2
-----------

Release 2.2 keeps release 2.0's outline, ports, pin positions and pin order,
and repairs four faults of release 2.1 in the RTL, with both levels laid out
again by release 2.1's flow. ``make release-2.2`` builds the layouts in
``build/release_2_2``, and ``make handoff`` gathers their views in
``build/release_2_2/handoff``. ``make handoff-2.0`` still gives release 2.0's.
IDENT still reads 0x5247_0102; the chip tells the releases apart by each
level's GDS SHA-256 in the run record "Release 2.2".

What software sees:

* After CTRL 0 and CTRL 1, the timebase locks only on a slot start at least
  40N cycles after the last interval started (interface specification,
  Timebase lock). A slot start earlier than that is ignored and the lock
  comes at the next one, so every interval that runs is regenerated.
* A new user of a context starts from zero phase and frequency, also when one
  of its symbols is taken before the context's first visit (Operation order).
* After a fabric reset the core first receives the reset values of CTRL,
  DELAY and GAIN, so it stops and unlocks, and then what software writes. A
  BIST run that ends during or just after a fabric reset sets
  BIST_STATUS.done once after the release, so the BIST sequence's wait for
  done ends. BIST_STATUS reads busy 0 after a fabric reset even while the
  core's run goes on. A write to BIST_START in that time is taken by the
  fabric side and ignored by the core, and the done that follows reports the
  run that was in progress.
* A core reset during a BIST run leaves every macro a quiet edge on each side
  of the change of its BIST enable, as the macros' datasheet asks.

What the chip's flow sees: both levels are laid out again, so every Liberty
arc moves, while the LEF, the outline, the pins and the pin order stay
release 2.0's (``make chip-view-compare-2.2``). The top's Liberty models no
longer define the timing-model writer's pin attribute
``behind_joint_inputs``, which release 2.0's and 2.1's set on seven
``ahb_hrdata`` pins (Release 2.3 gives the reason). Each partition
draws 3.17 mW more on the workload and 2.79 mW more in BIST than in release
2.1 (run record "Release 2.2").

Release 2.3
-----------

Release 2.3 keeps release 2.0's outline, ports, pin positions and pin order,
mends the combiner's word store after a stop of the antenna stream, and puts
the partition's switch-on flags behind their own clock gate, with both
levels laid out again by release 2.2's flow and one more placement step at
the top. ``make release-2.3`` builds the layouts in ``build/release_2_3``,
and ``make handoff`` gathers their views in ``build/release_2_3/handoff``.
``make handoff-2.0`` still gives release 2.0's. IDENT still reads
0x5247_0102; the chip tells the releases apart by each level's GDS SHA-256
in the run record "Release 2.3".

What software sees: after the antenna stream stops and restarts while the
timebase is unlocked, and the timebase locks again, every output whose
shaping taps reach only sums of the new lock is exact, also when the new
lock's first interval starts inside the visit indices of the last interval
from before the stop. The sums at those shared indices are free, as is
every output whose taps reach them (interface specification, Combiner and
shaping). The lock condition is release 2.2's.

What the chip's flow sees: both levels are laid out again, so every Liberty
arc moves, while the LEF, the outline, the pins and the pin order stay
release 2.0's (``make chip-view-compare-2.3``). The timing-model writer marks
an output pin with ``behind_joint_inputs`` when the pin's timing depends on
whether the writer times the inputs of a gate that carry one signal as
switching together, its default, with which every view is written, or one
by one. Seven read-data outputs of release 2.0's and 2.1's tops depended on
that choice; no output of release 2.2's or 2.3's does, so their models
neither declare nor set the attribute, and their arcs are those of the
default, as in every release. ``make joint-inputs-2.3`` writes the top's
slow model both ways and checks that the view marks exactly the outputs
whose timing changes (run record "Release 2.3", The chip's view). A flow
that treats a marked pin apart has no such pin in release 2.3.

Power: each partition draws 47.35 mW on the workload and 24.69 mW in BIST
(release 2.2: 50.36 and 27.44 mW; release 2.1: 47.19 and 24.65 mW), and the
chip 222.43 and 138.67 mW at the typical corner, 0.14 mW above the target on
the workload and 0.42 mW above release 2.1 in BIST (run record "Release
2.3", Power).

Release 2.4
-----------

Release 2.4 is release 2.3's RTL with the top's clock tree built anew: the
tree aims each partition's registers 0.24 ns after the top's own, where
release 2.3 aimed them 0.12 ns after, so that the top's registers no longer
wait for the partitions in the part of the tree that runs at the full clock
rate. The partition's layout is release 2.3's byte for byte; the top keeps
release 2.3's floorplan and placement and is laid out again from its clock
tree on. ``make release-2.4`` builds the layouts in ``build/release_2_4``,
and ``make handoff`` gathers their views in ``build/release_2_4/handoff``.
IDENT still reads 0x5247_0102; the chip tells the releases apart by each
level's GDS SHA-256 in the run record "Release 2.4".

What the chip's flow sees: the top's LEF, outline, pins and pin order stay
release 2.0's, and its Liberty arcs move (``make chip-view-compare-2.4``);
the partition's views are release 2.3's. The top's clock insertion delay is
shorter. In flat timing of release 2.4's routed layouts, ``core_clk`` at the
slow corner reaches the top's registers at 1.762 to 1.984 ns (mean 1.897 ns,
against 2.077 ns in release 2.3), the partitions' registers at 1.907 to
2.069 ns (means 1.959 to 1.965 ns) and the top's macros at 1.538 to 1.563
ns; at the fast corner the top's registers at 0.734 to 0.890 ns (mean 0.820
ns) and the partitions' at 0.830 to 0.971 ns (means 0.886 to 0.900 ns). All
registers of both levels lie within 0.307 ns at slow and 0.237 ns at fast.
``test_clk`` in shift reaches them at 2.023 to 2.330 ns at slow. The
``fabric_clk`` tree is release 2.3's. The insertion-delay table under Clocks
above gives release 1.0's figures.

Power: each partition draws 47.35 mW on the workload and 24.69 mW in BIST,
as in release 2.3, and the chip 222.18 and 138.38 mW at the typical corner
(release 2.3: 222.43 and 138.67 mW; release 2.1: 221.72 and 138.25 mW). The
workload's figure meets the target of 222.29 mW; the BIST figure is 0.13 mW
above release 2.1's (Open items).

Open items
----------

The following items stay open at hand-off. Unless named otherwise, their
figures come from ``make signoff`` on the layouts of commit c633271, and
releases 1.1 to 1.3 leave them as they were.

* Release 2.4 draws 138.38 mW in BIST at the typical corner, 0.13 mW above
  release 2.1's 138.25 mW, which its BIST figure should not exceed; on the
  workload it draws 222.18 mW, within its target of 222.29 mW. The top
  alone draws 0.03 mW less in BIST than release 2.1's top; each partition
  draws 0.042 mW more, in the logic that release 2.2 added or changed (the
  switch-on flags' logic among it). The top's deeper clock tree of release
  2.3, which drew most of the excess, is mended at its cause. Two further
  attempts on the top's tree were laid out as trials: one reached 138.18 mW
  in BIST but broke the flow's routing check and the macro clock lead band,
  the other drew 138.55 mW (run record "Release 2.4", Power).
* Release 1.3 draws 223.94 mW in ``func`` on the workload run, 8.8% below
  release 1.2, against a target of 208.8 mW (15%). The macros' accesses and
  the shaping filter's rotating delay lines, which cause most of the rest,
  cannot change while the design stays equal to release 1.2 register by
  register (run record "Power recovery").
* The top's reset reaches ``u_path1/core_rst_n`` 3.376 ns after that copy's
  mean clock arrival on release 1.3's layouts, and ``u_path3/core_rst_n``
  3.172 ns, beyond the partition's 3.0 ns input budget. Flat recovery passes
  with +1.042 ns, because the partition's own reset buffers are fast, so the
  partition's reset path must keep its cells. Release 2.0's release layouts
  miss it too, at ``u_path1`` by 0.113 ns and at ``u_path0`` by 0.061 ns,
  with flat recovery at +1.269 ns (``make reset-arrival`` in the release run
  of commit b33e31a, run record "Reset into the partitions"). The chip's own
  timing of this reset must use the flat arrival, not the budget, for those
  releases. Release 2.1 meets the budget with its planned distribution
  (Release 2.1).


* Two mutants survive in the mutant check of release 2.3's top in its
  sign-off run: the antenna buffer's ``delayed_valid`` without reset and the
  timebase's ``run_ready`` term stuck at 1. The first is proved to change no
  output under the inputs that the interface specification allows; the
  proof of the second held on release 2.0's RTL and stops at elaboration from
  release 2.1 on, because its cell models lack the kit buffer at the head of
  the partition's macro reset. The proofs hold only while the chip keeps to
  the specification's stream rules and receiver obligations.
* The sign-off command's register-by-register comparison with the RTL does
  not match the next states of the combiner's lane registers
  (``u_combiner.lane_carry*``, ``u_combiner.lane_high*``). They are listed as
  retimed, and a sequential equivalence run proves the routed netlist equal
  to the RTL. A chip flow that compares register by register will meet the
  same mismatch.
* The top's global route ends with 9 single tracks of overflow after the
  route stage's repairs (5 beside the keep-out's west edge, 2 in the band's
  west part and 2 near the band's north edge beside the spine), as the run
  record "Top global route overflow at the spine's mouths" gives them, so
  global routing runs with congestion allowed. Detailed routing closes with
  no violation.
* The block carries no metal fill, and density is not checked at block
  level. The chip fills the block and keeps out of the fill-blocking marks.
  The kit's density check on an earlier unfilled top fails as expected, with
  Metal1 to Metal5 at 9.4% to 28.7% against 35% (Keep-out and metal fill).
* Not run: gate-level simulation with delays, and the BIST and reset runs on
  the routed netlists from random starts. Those runs start from X, and the
  sign-off command's gate-level runs, which start from random states, pass.
* Flat timing and the comparison of the partition's views with it run in the
  layout tool's timer, not the sign-off command's, and the comparison leaves
  out paths to and from the top's ports. The partition's IR drop is computed
  with the feed points of its worst-fed copy.
* In ``make flat-timing`` the macro clock of ``u_ctx_est_prev`` leads its
  read registers by 0.249 to 0.435 ns, and that of ``u_ctx_est_curr`` by up
  to 0.411 ns, at single registers just outside the timing plan's band of
  0.25 to 0.40 ns. The SRAM pin paths keep a setup slack of +0.468 ns or
  more (``make sram-slack``). The timing plan has since derived the band
  again from the limits of the read, enable and hold paths (Memory paths),
  and ``make macro-lead`` holds every lead of both levels to it on the
  routed layouts.
* The design has 129,754 cells as placed (the flow's final reports) against
  the planned 136,000, at N = 3, the largest value allowed.
* Not computed for these notes: peak current, power at the slow and fast
  corners, and the MTBF of the synchronizers.
