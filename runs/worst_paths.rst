Worst paths of the release 1.0 layouts
======================================

The final layouts of both levels from the release 1.0 run (``make signoff``
on a clean checkout of commit 8d37b1b, runs p23 and t30) were timed path by
path with ``make worst-paths``. Each level is timed alone in the layout tool's
timer, from ``build/LEVEL/final/LEVEL.odb`` with the SPEF that sign-off reads
at the same corner, and the top takes the partition's Liberty views for its
four copies. These are the DEF, SPEF and views whose checksums the release
record lists. Every session loads one mode and one corner, so the run has
twelve sessions, two at a time, and takes 7 to 9 s. The reports are in
``build/paths/LEVEL/MODE_CORNER/`` (``setup.rpt`` and ``hold.rpt``, expanded
clocks with fanout, capacitance, slew and input pins), and
``scripts/worst_paths.py`` turns them into the tables below, which it also
writes to ``build/paths/worst_paths.rst``. For another set of layouts the run
is ``make worst-paths PATHS_BUILD=DIR``, where ``DIR`` holds
``rgn_path/final``, ``rgn_path/views`` and ``rgn_top/final``.

The three setup paths of a level are the worst paths into three different
endpoint buses. Two endpoints are one bus when their names differ only in bit
indices, so the partition's table does not show bits 28, 26 and 27 of
``previous_write_data``, which are its three worst endpoints. The hold path
is the worst at the fast corner. Clock arrivals are the latencies at the clock
pins of the start and the end, late at launch and early at capture with the
5% derates. Skew is launch minus capture, so a positive skew costs setup and a
negative one costs hold, and the CRPR credit gives back the derate on the
shared part of the tree. The data path is split into the start
(clock-to-output, or the budget and driver of an input port), logic cells,
buffers, inverters and delay cells, and wires. Check is the setup or hold time
at the end, which at a partition pin is the view's. The limit column is the
script's label for the largest item, and the paragraphs below weigh each path.

The partition
-------------

.. list-table:: worst setup paths into distinct buses, func, slow corner
   :header-rows: 1

   * - path
     - start
     - end
     - slack (ns)
     - cells on the data path
     - clock at launch / capture (ns)
     - skew / CRPR credit (ns)
     - start / logic / repeaters / wires / check (ns)
     - limit
   * - 1
     - ``u_visit/sin4[1]$_DFF_P_``
     - ``u_context/previous_write_data[28]$_DFF_P_/D``
     - +0.410
     - 32 (3 buf/inv)
     - 1.408 / 1.221
     - +0.187 / 0.036
     - 0.450 / 4.517 / 0.428 / 0.022 / 0.338
     - logic depth
   * - 2
     - ``u_context/estimate3_hit2$_DFF_P_``
     - ``u_context/u_tracker/phase_error[24]$_DFF_P_/D``
     - +0.419
     - 37 (9 buf/inv)
     - 1.384 / 1.221
     - +0.163 / 0.080
     - 0.439 / 4.081 / 0.914 / 0.041 / 0.338
     - logic depth
   * - 3
     - ``u_ctx_est_prev/u_macro``
     - ``u_ctx_est_prev/read_data[24]$_DFF_P_/D``
     - +0.468
     - 0 (0 buf/inv)
     - 1.114 / 1.234
     - -0.120 / 0.036
     - 5.656 / 0.000 / 0.000 / 0.005 / 0.340
     - macro clock-to-output

.. list-table:: worst hold path, func, fast corner
   :header-rows: 1

   * - path
     - start
     - end
     - slack (ns)
     - cells on the data path
     - clock at launch / capture (ns)
     - skew / CRPR credit (ns)
     - start / logic / repeaters / wires / check (ns)
     - limit
   * - 1
     - ``u_context/phase_write_data[28]$_DFF_P_``
     - ``u_ctx_phase/u_macro/B_DIN[28]``
     - +0.065
     - 2 (2 buf/inv)
     - 0.600 / 0.513
     - +0.087 / 0.041
     - 0.207 / 0.000 / 0.156 / 0.009 / 0.384
     - macro hold time

Both logic paths are one cycle of complex multiplication. Path 1 rotates the
channel estimate by the phasor in ``rgn_path_visit`` (two 12 x 12 products for
each output, their sum, rounding and saturation) and writes the weight into
the previous-estimate macro. Of its 5.42 ns data path, 4.52 ns are logic in
29 cells, and it ends in a carry chain of ``sg13g2_a21o_1`` cells at about
0.21 ns each::

     4    0.027    0.125    0.450    1.857 ^ u_visit/sin4[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     2    0.008    0.075    0.242    4.524 ^ _24862_/X (sg13g2_a21o_1)
     2    0.009    0.078    0.204    4.728 ^ _24864_/X (sg13g2_a21o_1)
     2    0.010    0.081    0.208    4.937 ^ _25180_/X (sg13g2_a21o_1)
     2    0.009    0.080    0.209    5.147 ^ _25188_/X (sg13g2_a21o_1)

Path 2 takes the forwarding select ``estimate3_hit2`` through the merge of the
stored weight (``previous2`` in ``rgn_path_context``) into the tracker's
phase-error product. Its first 0.68 ns after the register spread the select
over the bits of the merge through two inverters, an AND gate and two
buffers, and its buffers and inverters take 0.91 ns in all. Path 3 is the
read of the previous-estimate macro, 5.656 ns from ``A_CLK`` to ``A_DOUT``
with no cell after it. After the derates the macro clock leads the read
register by only 0.120 ns::

                   0.112    0.001    1.114 ^ u_ctx_est_prev/u_macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
     1    0.042    0.167    5.656    6.770 ^ u_ctx_est_prev/u_macro/A_DOUT[24] (RM_IHPSG13_2P_256x32_c2_bm_bist)

The worst hold path writes the phase macro. ``B_DIN`` needs 0.384 ns of hold
at the fast corner, and the repair put two buffers (0.156 ns) in front of it.
The macro clock is 0.087 ns ahead of the launching register, as the macros are
built to lead their registers, and that helps hold. The next hold paths are
inputs of the same macro (``B_ADDR`` at +0.078 ns, ``B_BIST_DIN`` at +0.080 ns,
``A_ADDR`` at +0.083 ns), all just above the 0.05 ns that the post-route
repair aims for, so hold at this level is set by the repair target rather than
by a structure.

.. list-table:: worst endpoint buses, func, slow corner
   :header-rows: 1

   * - slack (ns)
     - endpoints
     - bus
     - start of its worst path
   * - +0.410
     - 24
     - ``u_context/previous_write_data/D``
     - ``u_visit/sin4[1]$_DFF_P_/Q``
   * - +0.419
     - 26
     - ``u_context/u_tracker/phase_error/D``
     - ``u_context/estimate3_hit2$_DFF_P_/Q``
   * - +0.468
     - 32
     - ``u_ctx_est_prev/read_data/D``
     - ``u_ctx_est_prev/u_macro/A_DOUT[24]``
   * - +0.470
     - 32
     - ``u_chip_even/read_data/D``
     - ``u_chip_even/u_macro/A_DOUT[22]``
   * - +0.500
     - 12
     - ``u_accumulator/weight5_i/D``
     - ``u_visit/sin4[1]$_DFF_P_/Q``
   * - +0.555
     - 12
     - ``u_visit/slope3_q/D``
     - ``u_context/estimate3_hit2$_DFF_P_/Q``
   * - +0.561
     - 12
     - ``u_visit/slope3_i/D``
     - ``u_context/estimate_forward2_valid$_DFF_P_/Q``
   * - +0.570
     - 32
     - ``u_ctx_phase/read_data/D``
     - ``u_ctx_phase/u_macro/A_DOUT[19]``
   * - +0.590
     - 12
     - ``u_accumulator/weight5_q/D``
     - ``u_visit/sin4[1]$_DFF_P_/Q``
   * - +0.598
     - 32
     - ``u_chip_odd/read_data/D``
     - ``u_chip_odd/u_macro/A_DOUT[30]``

.. list-table:: worst slack by mode
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - worst setup endpoint
     - hold, fast (ns)
     - worst hold endpoint
   * - func
     - +0.410
     - ``u_context/previous_write_data[28]$_DFF_P_/D``
     - +0.065
     - ``u_ctx_phase/u_macro/B_DIN[28]``
   * - bist
     - +0.410
     - ``u_context/previous_write_data[28]$_DFF_P_/D``
     - +0.065
     - ``u_ctx_phase/u_macro/B_DIN[28]``
   * - shift
     - +20.279
     - ``scan_out[2]``
     - +0.065
     - ``u_ctx_phase/u_macro/B_DIN[28]``

In ``bist`` the worst paths are those of ``func``. In ``shift`` the worst
setup path leaves through ``scan_out[2]`` against its 18 ns budget, and the
worst hold path is again the phase macro's ``B_DIN[28]``.

The top
-------

.. list-table:: worst setup paths into distinct buses, func, slow corner
   :header-rows: 1

   * - path
     - start
     - end
     - slack (ns)
     - cells on the data path
     - clock at launch / capture (ns)
     - skew / CRPR credit (ns)
     - start / logic / repeaters / wires / check (ns)
     - limit
   * - 1
     - ``u_ant_bank0/u_macro``
     - ``u_ant_bank0/read_data[31]$_DFF_P_/D``
     - +0.745
     - 0 (0 buf/inv)
     - 2.150 / 2.177
     - -0.027 / 0.155
     - 5.436 / 0.000 / 0.000 / 0.000 / 0.317
     - macro clock-to-output
   * - 2
     - ``u_clocks/u_core_reset/second_stage$_DFF_PN0_``
     - ``u_path0/core_rst_n``
     - +0.747
     - 14 (13 buf/inv)
     - 2.483 / 0.760 (block pin)
     - +1.723 / 0.066
     - 0.328 / 0.163 / 2.256 / 0.042 / 1.120
     - partition port budget
   * - 3
     - ``u_clocks/u_core_reset/second_stage$_DFF_PN0_``
     - ``u_shaping/u_ring_gate/u_cell/GATE``
     - +0.757
     - 18 (15 buf/inv)
     - 2.483 / 1.450
     - +1.033 / 0.106
     - 0.328 / 0.838 / 3.096 / 0.068 / 0.298
     - wire and repeaters

.. list-table:: worst hold path, func, fast corner
   :header-rows: 1

   * - path
     - start
     - end
     - slack (ns)
     - cells on the data path
     - clock at launch / capture (ns)
     - skew / CRPR credit (ns)
     - start / logic / repeaters / wires / check (ns)
     - limit
   * - 1
     - ``u_shaping/g_channel[3].u_channel/far[10][4]$_DFF_PP0_``
     - ``u_shaping/g_channel[0].u_channel/near[6][16]$_DFF_PP0_/SCD``
     - +0.101
     - 0 (0 buf/inv)
     - 0.906 / 1.022
     - -0.116 / 0.040
     - 0.133 / 0.000 / 0.000 / 0.000 / -0.094
     - clock skew

Path 1 is the read of antenna bank 0, 5.436 ns from clock to output. After the
derates no lead is left (``A_CLK`` late at 2.150 ns, the read register early
at 2.177 ns), and the CRPR credit of 0.155 ns is large because both clock
paths share the clock mux and most of the tree. The release run's flat clock
table gives the nominal lead, the top's macros at 2.113 ns mean against
2.437 ns for its registers at the slow corner.

Paths 2 and 3 start at the second stage of the core reset synchronizer, which
drives the synchronized reset to the whole top and to the four partitions
through one buffer tree. Into ``u_path0/core_rst_n`` the path has 13 buffers
(2.256 ns), and the view charges 1.120 ns of setup at the pin, which stands
for the partition's own reset tree behind it. The capture clock of this
path is read at the partition's clock pin, because the view holds the
partition's own tree, so its skew is not a tree skew. ``u_path2`` and
``u_path3`` follow at +0.977 and +0.986 ns. Into the clock gate of the shaping
filter's ring the path has 15 buffers (3.096 ns), and the gate's clock pin,
which sits above its registers on the tree, is 1.033 ns earlier than the
synchronizer's, so the gating check loses that much to skew::

                   0.061    0.000    2.483 ^ u_clocks/u_core_reset/second_stage$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     1    0.004    0.060    0.328    2.811 ^ u_clocks/u_core_reset/second_stage$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                   0.156    0.005    5.273 ^ u_path0/core_rst_n (rgn_path)
                   0.098    0.004    7.270 ^ u_path0/core_clk (rgn_path)
                           -1.120    6.021   library setup time

The worst hold path is a scan-chain hop inside the shaping filter, from
``far[10][4]`` of channel 3 to the scan input of ``near[6][16]`` of channel 0,
with no cell between them. The two registers hang under different clock gates
(``u_ring_gate`` and ``u_near_gate``), and the capture clock arrives
0.116 ns later. Other such hops in the shaping filter and the combiner
follow at +0.101 and +0.102 ns, just above the top's post-route hold margin
of 0.1 ns, so hold here is also set by the repair target.

.. list-table:: worst endpoint buses, func, slow corner
   :header-rows: 1

   * - slack (ns)
     - endpoints
     - bus
     - start of its worst path
   * - +0.745
     - 32
     - ``u_ant_bank0/read_data/D``
     - ``u_ant_bank0/u_macro/A_DOUT[31]``
   * - +0.747
     - 1
     - ``u_path0/core_rst_n``
     - ``u_clocks/u_core_reset/second_stage$_DFF_PN0_/Q``
   * - +0.757
     - 1
     - ``u_shaping/u_ring_gate/u_cell/GATE``
     - ``u_clocks/u_core_reset/second_stage$_DFF_PN0_/Q``
   * - +0.774
     - 1
     - ``u_shaping/u_near_gate/u_cell/GATE``
     - ``u_clocks/u_core_reset/second_stage$_DFF_PN0_/Q``
   * - +0.800
     - 32
     - ``u_ant_bank1/read_data/D``
     - ``u_ant_bank1/u_macro/A_DOUT[30]``
   * - +0.808
     - 32
     - ``u_ant_bank2/read_data/D``
     - ``u_ant_bank2/u_macro/A_DOUT[16]``
   * - +0.832
     - 32
     - ``u_ant_bank3/read_data/D``
     - ``u_ant_bank3/u_macro/A_DOUT[31]``
   * - +0.977
     - 1
     - ``u_path2/core_rst_n``
     - ``u_clocks/u_core_reset/second_stage$_DFF_PN0_/Q``
   * - +0.986
     - 1
     - ``u_path3/core_rst_n``
     - ``u_clocks/u_core_reset/second_stage$_DFF_PN0_/Q``
   * - +1.025
     - 68
     - ``u_combiner/lane_low/D``
     - ``u_combiner/select[1]$_SDFF_PP0_/Q``

.. list-table:: worst slack by mode
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - worst setup endpoint
     - hold, fast (ns)
     - worst hold endpoint
   * - func
     - +0.745
     - ``u_ant_bank0/read_data[31]$_DFF_P_/D``
     - +0.101
     - ``u_shaping/g_channel[0].u_channel/near[6][16]$_DFF_PP0_/SCD``
   * - bist
     - +0.745
     - ``u_ant_bank0/read_data[31]$_DFF_P_/D``
     - +0.101
     - ``u_shaping/g_channel[0].u_channel/near[6][16]$_DFF_PP0_/SCD``
   * - shift
     - +13.970
     - ``u_march/element[1]$_DFFE_PP0P_/RESET_B``
     - +0.071
     - ``u_crossing/u_fabric_sync/first_stage[0]$_DFF_PP0_/D``

In ``bist`` the figures are those of ``func``. In ``shift`` the worst setup
path is the reset into the BIST march engine under its 20 ns bound, and the
worst hold path is the fabric's BIST request into the first stage of the core
synchronizer, which shift times because ``test_clk`` clocks both domains.

A shorter period
----------------

Setup uncertainty and the port budgets are given in ns, so every setup path
loses what the period loses, and hold does not change. The macro paths must
also keep 0.325 ns of setup slack, so they run out first. The rows are in the
order in which they would fail.

.. list-table::
   :header-rows: 1

   * - level
     - what fails first
     - period shorter by (ns)
     - period (ns)
     - usual fix
   * - ``rgn_path``
     - reads of ``u_ctx_est_prev`` and ``u_chip_even`` under the 0.325 ns
       macro margin
     - 0.143
     - 6.367 (157.1 MHz)
     - a larger clock lead for these macros, whose functional write paths
       have at least 4.09 ns of slack (``make sram-slack``)
   * - ``rgn_path``
     - weight rotation and tracker phase error
     - 0.410
     - 6.100 (163.9 MHz)
     - a register between the products and the sum of the rotation, with the
       weight write and its forwarding a stage later, and a register on the
       merged weight ahead of the tracker's product, which takes the one spare
       cycle of the tracker latency (11 of 12)
   * - ``rgn_top``
     - reads of the antenna banks under the 0.325 ns macro margin
     - 0.420
     - 6.090 (164.2 MHz)
     - a larger clock lead for the banks, whose write paths have at least
       3.32 ns of slack
   * - ``rgn_top``
     - synchronized reset into ``u_path0`` and the shaping filter's clock
       gates
     - 0.747
     - 5.763 (173.5 MHz)
     - a register copy of the synchronized reset beside each partition and
       beside the shaping filter, which delays the release there by one
       cycle, as far as the interface allows

The partition's next paths after those two (``u_accumulator`` weight at
+0.500 ns, ``u_visit`` slope at +0.555 ns) come from the same two sources, so
the two pipeline registers would also clear them. Unless the partition
budgets are derived again for the new period (timing plan, Derivation of the
partition budgets), they stay at 3.0 ns and the partition's share of each port
path shrinks by the whole change.

Against the other figures
-------------------------

The worst slacks of this run against the final timing's ``figures.txt`` and
the sign-off reports (``build/signoff/LEVEL-func/report.json``), in ns:

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - this run
     - ``figures.txt``
     - sign-off
   * - ``rgn_path``
     - setup, func, slow
     - +0.410124
     - +0.410
     - +0.410613
   * - ``rgn_path``
     - hold, func, fast
     - +0.065026
     - +0.065
     - +0.064905
   * - ``rgn_path``
     - setup, func, fast
     - +2.291023
     -
     - +2.290686
   * - ``rgn_path``
     - setup, shift, slow
     - +20.279209
     -
     - +20.351429
   * - ``rgn_path``
     - setup, shift, fast
     - +21.141500
     -
     - +21.186075
   * - ``rgn_top``
     - setup, func, slow
     - +0.744816
     - +0.745
     - +0.745350
   * - ``rgn_top``
     - hold, func, fast
     - +0.100761
     - +0.099
     - +0.100777
   * - ``rgn_top``
     - setup, func, fast
     - +2.118966
     -
     - +2.117027
   * - ``rgn_top``
     - hold, shift, fast
     - +0.071159
     -
     - +0.069331

Every other figure of the sign-off reports (setup and hold in the three modes
at the slow and fast corners) lies within 1 ps of this run. The differences of
up to 2 ps come from the two timers' delay calculation on the same SPEF. On
the top's shift hold path, for example, the data arrives at 1.0371 ns here and
at 1.0363 ns in sign-off.

The larger differences are all on port paths. Their budgets count from a
reference register that the sign-off SDC helper picks near the mean clock
arrival when the SDC is read, and the pick differs between timers and
between sessions. The registers below were read off reports of these paths,
sign-off's own and those of separate sessions of the layout tool's timer.

* In ``shift`` at the slow corner the layout tool picks
  ``u_chip_queue/g_entry[3].value[34]`` (1.266 ns) and sign-off's timer a
  register of ``u_accumulator`` (1.399 ns). ``scan_out[2]`` therefore has
  0.086 ns less here and becomes the worst setup path.
* The final timing behind ``figures.txt`` loads both corners in one session,
  and there the helper picks ``u_est_splitter/u_port_queue/tail_data[24]``
  (0.882 ns at the fast corner). A fast session alone picks
  ``u_shaping/g_channel[3].u_channel/far[10][13]`` (0.910 ns). The hold of the
  ``est_data`` inputs falls from +0.126 to +0.099 ns with the first, which is
  the top's ``figures.txt`` hold, while sign-off and this run find +0.101 ns
  on a register path.
* The final timing also reads the SDC before the SPEF. Read in that order,
  this run gave +2.309 ns for the partition's fast setup (the reset input)
  instead of +2.291 ns, so ``scripts/worst_paths.tcl`` reads the SPEF first,
  as sign-off does.

``make worst-paths-fails`` damages copies of the partition's results and
inputs, and each run fails with its message::

  ok   cut_in_path: worst paths: build/paths/bad/cut_in_path/rgn_path/func_slow/setup.rpt, path to u_context/u_tracker/phase_error[24]$_DFF_P_: the report ends inside a path, no slack line
  ok   cut_between_paths: worst paths: build/paths/bad/cut_between_paths/rgn_path/func_slow/setup.rpt holds 2 paths, 3 listed in paths.txt
  ok   missing_hold: worst paths: build/paths/bad/missing_hold/rgn_path/func_fast/hold.rpt is missing
  ok   edited_slack: worst paths: build/paths/bad/edited_slack/rgn_path/func_slow/setup.rpt, path to u_context/previous_write_data[28]$_DFF_P_: required minus arrival is not its slack
  ok   other_listed_slack: worst paths: build/paths/bad/other_listed_slack/rgn_path/func_slow/setup.rpt: slack 0.410 to u_context/previous_write_data[28]$_DFF_P_/D differs from 0.500 in paths.txt
  ok   missing_spef: worst paths: build/paths/bad/missing_spef/rgn_path/final/rgn_path_slow.spef is missing
  ok   top_spef: worst paths: build/paths/bad/top_spef/rgn_path/final/rgn_path_slow.spef does not fit the layout: [WARNING STA-9785] build/paths/bad/top_spef/rgn_path/final/rgn_path_slow.spef: the file is for design "rgn_top", not rgn_path.
  ok   dropped_net: worst paths: 1 drivers with loads lack parasitics in build/paths/bad/dropped_net/rgn_path/final/rgn_path_slow.spef, first output7864/X

Not checked
-----------

The typical corner was not timed. Each level is timed alone, the partition
against its budgets and the top with the views, and paths through both levels
are left to ``make flat-timing``. The endpoint counts of the bus tables cover
only the 2,000 worst paths of each path group, and the limit labels are a
first sort by the largest item, which the paragraphs above correct where they
differ.

Release 1.1
-----------

``make worst-paths PATHS_BUILD=build/release_1_1`` times the release 1.1
layouts (development build at commit 3af7719, equal to the release run's) in
the same way. The paths are the same, and no slack moved by more than 4 ps:

.. list-table::
   :header-rows: 1

   * - path
     - release 1.0 (ns)
     - release 1.1 (ns)
   * - partition, setup 2, ``estimate3_hit2`` to ``phase_error[24]``
     - +0.419
     - +0.418
   * - partition, tenth-worst setup buses
     - +0.555, +0.561
     - +0.553, +0.557
   * - partition, hold, capture clock
     - 0.513 ns
     - 0.514 ns
   * - top, bist mode, worst setup line
     - +0.986
     - +0.984

Every other figure in the tables above is the same for release 1.1, and no
``ahb_hrdata`` bit, IDENT's read path, is among the ten worst buses of the top.

Release 1.3
-----------

Release 1.3's layouts are timed in the record "Worst paths of the release 1.3
layouts", where the target also counts the setup endpoints under each slack
and the table "A shorter period" is given again.
