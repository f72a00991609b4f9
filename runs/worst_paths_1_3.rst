Worst paths of the release 1.3 layouts
======================================

Both levels of release 1.3 were timed path by path in the same way as the
release 1.0 layouts (record "Worst paths of the release 1.0 layouts"), with
``make worst-paths PATHS_BUILD=build/release_1_3`` on a development build of
release 1.3 in the main checkout, whose final layouts have these checksums.
These are not the released layouts. The layouts of the record "Release 1.3"
(commit 799f4fc) time differently, the top at +0.182 ns of setup slack
against +0.714 ns here, and the record "Worst paths of release 2.0" gives
their paths beside release 2.0's (``make worst-paths-1.3``)::

  f97b59ae92b14712d2171537fd11712e0d5c7264d949d99aca8b6c1abcd7b9e9  rgn_path/final/rgn_path.def
  27f4734107b4e9a0f12902f6b654a432d8d87f6cc2b5036b147168a10505bc6f  rgn_path/final/rgn_path_slow.spef
  efee33082ac2f1548f0ed09f6086ce10bb393671f7ff81f44ca09e98abfcbb87  rgn_path/final/rgn_path_fast.spef
  3ce8eeb2db687b0c9c5fc93e553b17ff5e3b49a0d840f4bd10e0718cc26c874e  rgn_path/views/rgn_path_slow_1p08V_125C.lib
  04d64f2178d83cecacf6c83252660e760186b909e3d0b862bc5884a30bd40c2a  rgn_path/views/rgn_path_fast_1p32V_m40C.lib
  a6f4975b177ff67a882ac78e8997c453ccd90fdc90a0e19fad77c942dbd33841  rgn_top/final/rgn_top.def
  9519bcbf2da5246b06b5087600f6d05cd08add3148483f9774e5821bd6e21e37  rgn_top/final/rgn_top_slow.spef
  56aa5d9d7e9928c6b7460ea3d1e44c99d563289922ae6cef017e0bdaaf0fb9b4  rgn_top/final/rgn_top_fast.spef

The twelve sessions took 21 s, two at a time. The same target on release
1.2's layouts (``PATHS_BUILD=build/release_1_2``, whose DEFs equal those of
the record "Release 1.2") found the paths of release 1.0's record with every
slack within 1 ps, and is the baseline below. The macro figures come from ``make sram-slack`` on the
same layouts, and the runs now also count the setup endpoints under each
slack, which a period shorter by that slack would fail.

Release 1.3 adds a sizing recovery after routing, which takes every cell
outside the clock network, the hold cells, macro drivers and port logic down
to its smallest size that keeps 0.15 ns of setup slack on each path through
it. It resized 1,557 cells in the partition and 350 at the top
(``recover/changes.txt``), and its own timing read the partition's worst
setup slack as +0.268 ns before it and +0.150 ns after it, and the top's as
+0.769 and +0.729 ns. Most of what follows comes from it.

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
     - ``u_accumulator/bank7$_DFF_P_``
     - ``u_accumulator/g_bank[1].g_lane[3].value_i[2][3]$_DFF_P_/D``
     - +0.122
     - 30 (11 buf/inv)
     - 1.308 / 1.194
     - +0.114 / 0.031
     - 0.443 / 3.329 / 1.932 / 0.036 / 0.366
     - logic depth
   * - 2
     - ``u_context/estimate3_hit2$_DFF_P_``
     - ``u_context/u_tracker/phase_error[21]$_DFF_P_/D``
     - +0.123
     - 35 (10 buf/inv)
     - 1.369 / 1.188
     - +0.181 / 0.031
     - 0.381 / 4.180 / 1.117 / 0.031 / 0.335
     - logic depth
   * - 3
     - ``u_accumulator/bank7$_DFF_P_``
     - ``u_accumulator/g_bank[0].g_lane[2].value_q[0][12]$_DFF_P_/D``
     - +0.123
     - 28 (6 buf/inv)
     - 1.308 / 1.194
     - +0.114 / 0.031
     - 0.443 / 3.733 / 1.488 / 0.040 / 0.404
     - logic depth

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
     - ``u_bist/port_b_address[5]$_DFF_P_``
     - ``u_chip_odd/u_macro/B_BIST_ADDR[5]``
     - +0.054
     - 2 (2 buf/inv)
     - 0.519 / 0.438
     - +0.081 / 0.023
     - 0.163 / 0.000 / 0.119 / 0.022 / 0.303
     - macro hold time

Paths 1 and 3 start at ``bank7``, the bank select of the accumulator's add
stage, which picks the stored sums that a visit's terms are added to and so
reaches all 768 lane registers behind the eight lane clock gates. Of the
5.74 ns data path, 1.93 ns are 11 buffers and inverters that spread the
select. The launch register sits ten inverters down the tree (1.308 ns) and
the capture register four inverters behind its lane gate (1.194 ns), so the
path also pays 0.114 ns of skew. In release 1.2 the same path had +0.807 ns
with a data path of 4.65 ns, 7 of its 27 cells buffers and inverters. Path 2
is release 1.0's path 2, the forwarding select ``estimate3_hit2`` into the
tracker's phase-error product, which had +0.418 ns in release 1.2. Its 35
cells are now 23 of size 1, 10 of size 2 and 2 of size 4, where release
1.2's 37 were 14, 15, 3, 2 and 3 of sizes 1, 2, 4, 8 and 16. The recovery
resized 11 cells of each path, ``bank7`` itself among them
(``sg13g2_sdfrbpq_2`` to ``sg13g2_sdfrbpq_1``).

The next buses are the visit pipeline's slope, the phase macro's write word,
the rotation into the previous-estimate macro (release 1.2's worst path at
+0.410 ns), the tracker's symbol hold and the chip buffer's read address,
all within +0.182 ns. The recovered paths form a wall: 37 endpoints lie under
+0.15 ns, 147 under +0.2 ns and 404 under +0.3 ns, where release 1.2 had
none under +0.3 ns and 16 under +0.5 ns. The enable of the chip buffer's
write gate (``u_chip/u_write_gate``) is the worst clock-gating check at
+0.191 ns, from ``u_chip/beat_hold[25]``. That gate lies 112 um from the
centroid of its 112 registers, which are split between the rows under the
two chip macros (picture ``rgn_path_1_3_gates.png``).

The worst hold path writes a BIST address into ``u_chip_odd``. The repair put
two buffers (0.119 ns) in front of ``B_BIST_ADDR[5]``, which needs 0.303 ns of
hold, and it stops just above the partition's post-route hold margin of
0.05 ns, as release 1.2's +0.065 ns into the phase macro did.

.. list-table:: worst endpoint buses, func, slow corner
   :header-rows: 1

   * - slack (ns)
     - endpoints
     - bus
     - start of its worst path
   * - +0.122
     - 384
     - ``u_accumulator/g_bank.g_lane.value_i/D``
     - ``u_accumulator/bank7$_DFF_P_/Q``
   * - +0.123
     - 28
     - ``u_context/u_tracker/phase_error/D``
     - ``u_context/estimate3_hit2$_DFF_P_/Q``
   * - +0.123
     - 384
     - ``u_accumulator/g_bank.g_lane.value_q/D``
     - ``u_accumulator/bank7$_DFF_P_/Q``
   * - +0.132
     - 12
     - ``u_visit/slope3_q/D``
     - ``u_context/current_forward2[9]$_DFF_P_/Q``
   * - +0.133
     - 31
     - ``u_context/phase_write_data/D``
     - ``u_context/stage3_correction$_DFF_PN0_/Q``
   * - +0.145
     - 30
     - ``u_context/previous_write_data/D``
     - ``u_visit/sin4[1]$_DFF_P_/Q``
   * - +0.145
     - 12
     - ``u_visit/slope3_i/D``
     - ``u_context/estimate3_hit2$_DFF_P_/Q``
   * - +0.147
     - 16
     - ``u_context/u_tracker/hold_i/D``
     - ``u_context/u_tracker/symbol_hold[9]$_DFF_P_/Q``
   * - +0.177
     - 4
     - ``u_chip/even_read_address/D``
     - ``u_context/estimate3_hit2$_DFF_P_/Q``
   * - +0.182
     - 16
     - ``u_context/u_tracker/hold_q/D``
     - ``u_context/u_tracker/symbol_hold[9]$_DFF_P_/Q``

.. list-table:: setup endpoints by slack, func, slow corner
   :header-rows: 1

   * - slack under (ns)
     - endpoints
   * - 0.15
     - 37
   * - 0.20
     - 147
   * - 0.30
     - 404
   * - 0.50
     - 816
   * - 1.00
     - 1185

.. list-table:: worst slack by mode
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - worst setup endpoint
     - hold, fast (ns)
     - worst hold endpoint
   * - func
     - +0.122
     - ``u_accumulator/g_bank[1].g_lane[3].value_i[2][3]$_DFF_P_/D``
     - +0.054
     - ``u_chip_odd/u_macro/B_BIST_ADDR[5]``
   * - bist
     - +0.122
     - ``u_accumulator/g_bank[1].g_lane[3].value_i[2][3]$_DFF_P_/D``
     - +0.054
     - ``u_chip_odd/u_macro/B_BIST_ADDR[5]``
   * - shift
     - +19.981
     - ``scan_out[0]``
     - +0.085
     - ``time_chip_q[1]$_DFF_P_/D``

In ``shift`` the worst setup path leaves through ``scan_out[0]`` against its
budget, and the worst hold path at the fast corner is the ``time_chip[1]``
port into its first register.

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
     - ``u_chip_splitter/g_path[2].u_path_queue/tail_valid$_DFF_PP0_``
     - ``u_chip_splitter/u_port_queue/head_data[32]$_DFF_P_/D``
     - +0.714
     - 15 (9 buf/inv)
     - 2.200 / 1.908
     - +0.292 / 0.063
     - 0.377 / 1.628 / 2.971 / 0.073 / 0.322
     - wire and repeaters
   * - 2
     - ``u_combiner/u_words/read_pointer[0]$_DFFE_PP0P_``
     - ``u_shaping/g_channel[0].u_channel/head[14]$_DFF_PP0_/D``
     - +0.748
     - 18 (8 buf/inv)
     - 2.113 / 1.977
     - +0.136 / 0.063
     - 0.454 / 2.771 / 1.717 / 0.078 / 0.471
     - logic depth
   * - 3
     - ``u_combiner/select[2]$_SDFF_PP0_``
     - ``u_combiner/lane_high[5][8]$_DFF_P_/D``
     - +0.749
     - 20 (7 buf/inv)
     - 2.175 / 2.035
     - +0.140 / 0.088
     - 0.425 / 2.757 / 1.943 / 0.038 / 0.350
     - logic depth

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
     - ``u_antenna/bank_write_data[12]$_DFFE_PP_``
     - ``u_ant_bank2/u_macro/A_DIN[12]``
     - +0.089
     - 2 (1 buf/inv, 1 delay)
     - 0.858 / 0.792
     - +0.066 / 0.060
     - 0.139 / 0.000 / 0.196 / 0.001 / 0.324
     - macro hold time

Path 1 takes ``tail_valid`` of the chip splitter's queue for partition 2
through the queues' handshake logic into the select of the multiplexer ahead
of the port queue's head. The select then runs through five
``sg13g2_buf_1`` in a chain, each driving eight of the 40 head bits (1.59
ns), and the path has 2.97 ns of buffers in all. The recovery took seven of
its cells down a size: four of the five chain buffers, the buffer before them
and two NAND gates. Paths 2 and 3 are the combiner's word read pointer into the
shaping filter's head and the combiner's lane select into ``lane_high``,
both within 35 ps of path 1. Release 1.2's worst paths, the reads of the
antenna banks at +0.745 to +0.832 ns, follow at +0.772 to +0.825 ns.

The synchronized reset into the partitions, which release 1.2 had at +0.747
ns into ``u_path0``, no longer comes near: ``u_path3/core_rst_n`` has +1.592
ns and the other three +2.557 to +2.804 ns in a separate session of the
layout tool's timer. Part of it is the partition's view, whose setup at
``core_rst_n`` is 0.19 to 0.21 ns smaller than release 1.2's; the rest was not
traced. The worst clock-gating check at the top is +1.215 ns, into the chip
port queue's head gate from ``chip_valid``.

The worst hold path writes antenna bank 2 through one hold delay cell and
one buffer (0.196 ns) against 0.324 ns of hold at ``A_DIN[12]``. It is 11 ps
under the top's post-route hold margin of 0.1 ns. The recovery's own timing
read +0.101 ns after its repairs, and the final extraction gives +0.089 ns.

.. list-table:: worst endpoint buses, func, slow corner
   :header-rows: 1

   * - slack (ns)
     - endpoints
     - bus
     - start of its worst path
   * - +0.714
     - 40
     - ``u_chip_splitter/u_port_queue/head_data/D``
     - ``u_chip_splitter/g_path[2].u_path_queue/tail_valid$_DFF_PP0_/Q``
   * - +0.748
     - 72
     - ``u_shaping/g_channel.u_channel/head/D``
     - ``u_combiner/u_words/read_pointer[0]$_DFFE_PP0P_/Q``
   * - +0.749
     - 69
     - ``u_combiner/lane_high/D``
     - ``u_combiner/select[2]$_SDFF_PP0_/Q``
   * - +0.766
     - 32
     - ``u_antenna/bank_write_data/D``
     - ``u_crossing/u_fabric_sync/q[2]$_DFF_PP0_/Q``
   * - +0.772
     - 32
     - ``u_ant_bank0/read_data/D``
     - ``u_ant_bank0/u_macro/A_DOUT[7]``
   * - +0.821
     - 32
     - ``u_ant_bank3/read_data/D``
     - ``u_ant_bank3/u_macro/A_DOUT[31]``
   * - +0.822
     - 32
     - ``u_ant_bank1/read_data/D``
     - ``u_ant_bank1/u_macro/A_DOUT[31]``
   * - +0.825
     - 32
     - ``u_ant_bank2/read_data/D``
     - ``u_ant_bank2/u_macro/A_DOUT[25]``
   * - +0.844
     - 41
     - ``u_shaping/g_channel.u_channel/result/D``
     - ``u_clocks/u_core_reset/second_stage$_DFF_PN0_/Q``
   * - +1.103
     - 1
     - ``u_antenna/sample_slot_parity/D``
     - ``ant_in_slot_parity``

.. list-table:: setup endpoints by slack, func, slow corner
   :header-rows: 1

   * - slack under (ns)
     - endpoints
   * - 0.15
     - 0
   * - 0.20
     - 0
   * - 0.30
     - 0
   * - 0.50
     - 0
   * - 1.00
     - 160

.. list-table:: worst slack by mode
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - worst setup endpoint
     - hold, fast (ns)
     - worst hold endpoint
   * - func
     - +0.714
     - ``u_chip_splitter/u_port_queue/head_data[32]$_DFF_P_/D``
     - +0.089
     - ``u_ant_bank2/u_macro/A_DIN[12]``
   * - bist
     - +0.714
     - ``u_chip_splitter/u_port_queue/head_data[32]$_DFF_P_/D``
     - +0.089
     - ``u_ant_bank2/u_macro/A_DIN[12]``
   * - shift
     - +13.760
     - ``u_shaping/g_channel[0].u_channel/result[15]$_DFF_PP0_/D``
     - +0.050
     - ``u_crossing/cfg_delay[7]$_DFF_PP0_/D``

In ``shift`` the worst setup path is the reset port into the shaping filter's
result, and the worst hold path is the fabric-side ``config_hold[17]`` into
the core-side ``cfg_delay[7]``, which shift times because ``test_clk`` clocks
both domains.

Against release 1.2
-------------------

Slacks in ns, release 1.2 and release 1.3 timed by the same target.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - partition setup, func, slow
     - +0.410
     - +0.122
   * - partition setup endpoints under +0.3 / +0.5 / +1.0 ns
     - 0 / 16 / 536
     - 404 / 816 / 1,185
   * - partition worst macro read
     - +0.468
     - +0.419
   * - partition hold, func, fast
     - +0.065
     - +0.054
   * - partition setup, shift, slow
     - +20.279
     - +19.981
   * - top setup, func, slow
     - +0.745
     - +0.714
   * - top setup endpoints under +1.0 ns
     - 133
     - 160
   * - top worst macro read
     - +0.745
     - +0.772
   * - top hold, func, fast
     - +0.101
     - +0.089
   * - top setup, shift, slow
     - +13.970
     - +13.760
   * - top hold, shift, fast
     - +0.071
     - +0.050

The partition's worst read is ``u_ctx_est_prev`` at both releases, and
``u_chip_even`` follows at +0.470 and +0.427 ns. Release 1.3's tree gives
the previous-estimate macro a larger lead over its read registers (0.234 ns
on bit 12, against 0.120 ns on bit 24 of release 1.2), but the read data of
both macros now passes a buffer that the recovery took from
``sg13g2_buf_8`` to ``sg13g2_buf_1``, which costs 0.214 ns::

   0.002    1.000 ^ u_ctx_est_prev/u_macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
   5.593    6.594 ^ u_ctx_est_prev/u_macro/A_DOUT[12] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.214    6.808 ^ max_cap8651/X (sg13g2_buf_1)
   0.001    7.744 ^ u_ctx_est_prev/read_data[12]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)

The recovery keeps 0.15 ns on every path, not the specification's 0.325 ns on
the macro pins, and on the 160 read data nets of the partition's macros it
resized 16 first loads: 12 read registers from ``sg13g2_sdfrbpq_2`` to
``sg13g2_sdfrbpq_1``, and ``max_cap8651`` on ``u_ctx_est_prev`` bit 12 and
``rebuffer9105`` on ``u_chip_even`` bit 1 from ``sg13g2_buf_8`` to
``sg13g2_buf_1``, with two more from ``sg13g2_buf_2``.

A shorter period
----------------

Setup uncertainty and the port budgets are given in ns, so every setup path
loses what the period loses, and hold does not change. The macro paths must
keep 0.325 ns of setup slack. The rows are in the order in which they would
fail. Release 1.2's rows are those of the record "Worst paths of the
release 1.0 layouts".

.. list-table::
   :header-rows: 1

   * - level
     - what fails first
     - period shorter by (ns)
     - period (ns)
     - usual fix
   * - ``rgn_path``
     - reads of ``u_ctx_est_prev`` (+0.419 ns) and ``u_chip_even`` (+0.427
       ns) under the 0.325 ns macro margin
     - 0.094
     - 6.416 (155.9 MHz)
     - the two read data buffers at their size before the recovery
       (``sg13g2_buf_8``), with the recovery keeping the 0.325 ns margin on
       macro pins; beyond that a larger clock lead for these macros, whose
       write paths have at least 4.015 ns of slack
   * - ``rgn_path``
     - the accumulator's lane registers from ``bank7`` and the tracker's
       phase error, then 37 endpoints by 0.15 ns, 147 by 0.2 ns and 404 by
       0.3 ns
     - 0.122
     - 6.388 (156.5 MHz)
     - the recovery run at the new period, which gives back the slack that it
       took (the partition had +0.268 ns before it); beyond that a copy of
       ``bank7`` for each bank, and release 1.0's registers in the weight
       rotation and ahead of the tracker's product
   * - ``rgn_top``
     - reads of the antenna banks under the 0.325 ns macro margin
     - 0.447
     - 6.063 (164.9 MHz)
     - a larger clock lead for the banks, whose write paths have at least
       3.43 ns of slack
   * - ``rgn_top``
     - the chip port queue's head from the partition queues, the shaping
       filter's head and the combiner's lanes
     - 0.714
     - 5.796 (172.5 MHz)
     - the recovery run at the new period (the top had +0.769 ns before it),
       then a buffer tree for the port queue's head select in place of its
       chain

The partition's first failures come 0.049 and 0.288 ns earlier than in
release 1.2. Most of the loss is the recovery's, which spends on power the
slack that a shorter period would need, but the partition had only +0.268 ns
before it, so about 0.14 ns of its logic slack went in the layout itself. The
top's order does not change: its macro reads keep 0.027 ns more than in
release 1.2, and its logic 0.033 ns less.

Against the other figures
-------------------------

The worst slacks of this run against the final timing's ``figures.txt`` and
the flat session of ``make sram-slack``, in ns:

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - this run
     - ``figures.txt``
     - flat
   * - ``rgn_path``
     - setup, func, slow
     - +0.122082
     - +0.122
     - +0.121
   * - ``rgn_path``
     - hold, func, fast
     - +0.054449
     - +0.054
     -
   * - ``rgn_path``
     - worst macro read
     - +0.419
     - +0.419
     - +0.418
   * - ``rgn_top``
     - setup, func, slow
     - +0.713817
     - +0.714
     -
   * - ``rgn_top``
     - hold, func, fast
     - +0.089113
     - +0.089
     -
   * - ``rgn_top``
     - worst macro read
     - +0.772
     - +0.772
     - +0.772

The recovery stage's own timing, on the parasitics extracted before its
changes, read +0.150 ns in the partition and hold +0.101 ns at the top. The
final extraction gives 28 ps and 12 ps less, so the recovery's margin of
0.15 ns is not what the routed partition keeps.

``make worst-paths-fails`` damaged copies of these results and inputs, and
all nine runs failed with their messages. The new case, on the endpoint
counts, gave::

  ok   zeroed_endpoints: worst paths: build/paths/bad/zeroed_endpoints/rgn_path/func_slow/endpoints.txt: 0 endpoints under 0.15 ns, but the worst setup slack is 0.122 ns

Not checked
-----------

The layouts are a development build, not those of a release run, and the
sign-off command was not run on them, so its figures are missing from the
comparison. The release run's layouts must be timed again with the same
target. The typical corner was not timed, and paths through both levels are
left to ``make flat-timing``, of which only the ``func`` session at the slow
corner ran here. The reset slacks into the partitions, the clock-gating
checks and the macro read paths of release 1.2 were read off separate
sessions of the layout tool's timer. The endpoint counts cover the paths
under +1.0 ns, and the bus tables only the 2,000 worst paths of each path
group.
