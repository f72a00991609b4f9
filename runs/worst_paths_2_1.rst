Worst paths of release 2.1
==========================

Release 2.1 keeps release 2.0's compact outline with the partition's macros
held off during reset and a planned reset distribution at the top (record
"Release 2.1"). Both levels were timed path by path as release 2.0's were
(record "Worst paths of release 2.0"), with ``make worst-paths-2.1`` on the
development layouts of commit 796d2e4, which the release run rebuilt byte for
byte. Their final layouts have these checksums::

  010de28d4810426c708626a5d3eaa336f635488ea3ccabffb7138cca75fe9c67  rgn_path/final/rgn_path.def
  a48f4f858dba481f32f827113e78cad115fd0abed439535552bc36ba9164928d  rgn_path/final/rgn_path_slow.spef
  39915bd0c7d54a0ddade48fa4126ffac5e0b4088b5505417cd899ce52ae12b1a  rgn_path/final/rgn_path_fast.spef
  640c0e45c1c1ad531eac01369dcf1c71382173b355e7a0b0f63d80ad64b2bf91  rgn_path/views/rgn_path_slow_1p08V_125C.lib
  c31ff981dffb54324771045780b5d8796e106ee975b5e5906757152ea7d16b77  rgn_path/views/rgn_path_fast_1p32V_m40C.lib
  4adbfb9bf7cdfceac8d8dc9f29e7fb3d0f2b8d24aec05c0c606fc6d6edb8c8af  rgn_top/final/rgn_top.def
  6d0995b07483a060a57733f8a51f5e040d157a4b138dee059ca94ddf09b19ef5  rgn_top/final/rgn_top_slow.spef
  6ad34fbb2bf88465f8a6b9c289ff8f03c0ba7ec28017cbb423023e2997240685  rgn_top/final/rgn_top_fast.spef

The twelve sessions took 2 to 6 s, 26 s in all. The macro figures come from
``make release-2.1-checks CHECKS=sram-slack`` on the same layouts.

Both levels end with release 1.3's sizing recovery. The partition's worst
setup path stays in the tracker's phase error, as in release 2.0. The top's
worst path is now the combiner's ``select`` into ``lane_high``, 20 cells with
8 buffers or inverters, where release 2.0's ran from the combiner's read
pointer to the shaping filter's head across the spine on two inverters of
size 1. The top's hold is worst at a scan input of the antenna buffer's fill
counter, behind the synchronizer's second stage, whose output net the layout
holds.

A shorter period
----------------

Setup uncertainty and the port budgets are given in ns, so every setup path
loses what the period loses, and hold does not change. The macro paths must
keep 0.325 ns of setup slack.

.. list-table::
   :header-rows: 1

   * - level
     - what fails first in release 2.1
     - period shorter by (ns)
     - period (ns)
     - release 2.0, shorter by (ns)
   * - ``rgn_top``
     - the combiner's ``lane_high`` from ``select``, the shaping filter's far
       taps from ``sample_valid``, then 4 endpoints by 0.3 ns and 27 by
       0.5 ns
     - 0.206
     - 6.304 (158.6 MHz)
     - 0.121
   * - ``rgn_path``
     - the tracker's phase error, then the accumulator's lanes, 30
       endpoints by 0.2 ns and 237 by 0.3 ns
     - 0.169
     - 6.341 (157.7 MHz)
     - 0.169
   * - ``rgn_path`` macros, flat and alone
     - reads of ``u_ctx_est_prev`` (+0.700 ns), then the release of
       ``core_rst_n`` into ``u_chip_even``'s enables at the level alone
       (+0.710 ns)
     - 0.375
     - 6.135 (163.3 MHz)
     - 0.410

Generated tables
----------------

The tables below are ``make worst-paths-2.1``'s output as written.

rgn_path
--------

Parasitics build/release_2_1/rgn_path/final/rgn_path_slow.spef and build/release_2_1/rgn_path/final/rgn_path_fast.spef, constraints sdc/rgn_path_func.sdc.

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
     - ``u_context/estimate3_previous[10]$_DFF_P_``
     - ``u_context/u_tracker/phase_error[25]$_DFF_P_/D``
     - +0.169
     - 30 (7 buf/inv)
     - 1.218 / 1.068
     - +0.150 / 0.023
     - 0.385 / 3.937 / 1.309 / 0.044 / 0.342
     - logic depth
   * - 2
     - ``u_accumulator/lane7[1]$_DFF_P_``
     - ``u_accumulator/g_bank[0].g_lane[2].value_q[1][7]$_DFF_P_/D``
     - +0.177
     - 30 (10 buf/inv)
     - 1.177 / 1.060
     - +0.117 / 0.043
     - 0.363 / 3.547 / 1.711 / 0.029 / 0.415
     - logic depth
   * - 3
     - ``u_accumulator/bank7$_DFF_P_``
     - ``u_accumulator/g_bank[1].g_lane[1].value_i[1][5]$_DFF_P_/D``
     - +0.183
     - 29 (7 buf/inv)
     - 1.177 / 1.059
     - +0.118 / 0.023
     - 0.395 / 3.799 / 1.401 / 0.024 / 0.417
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
     - ``u_chip/write_data[25]$_DFF_P_``
     - ``u_chip_odd/u_macro/B_DIN[25]``
     - +0.060
     - 4 (4 buf/inv)
     - 0.499 / 0.350
     - +0.149 / 0.019
     - 0.134 / 0.000 / 0.186 / 0.002 / 0.382
     - macro hold time

.. list-table:: where the setup paths run, func, slow corner
   :header-rows: 1

   * - path
     - start at (um)
     - end at (um)
     - start to end (um)
     - hops along the path (um)
     - longest hop (um)
     - driver of the longest hop
   * - 1
     - 211, 270
     - 782, 217
     - 624
     - 841
     - 320
     - ``rebuffer7551/Y``
   * - 2
     - 1214, 365
     - 1240, 81
     - 310
     - 484
     - 80
     - ``rebuffer6303/X``
   * - 3
     - 1216, 361
     - 1245, 557
     - 225
     - 422
     - 81
     - ``_19191_/Y``

.. list-table:: where the hold path runs, func, fast corner
   :header-rows: 1

   * - path
     - start at (um)
     - end at (um)
     - start to end (um)
     - hops along the path (um)
     - longest hop (um)
     - driver of the longest hop
   * - 1
     - 1125, 736
     - 1302, 752
     - 193
     - 205
     - 99
     - ``rebuffer7703/Y``

.. list-table:: worst endpoint buses, func, slow corner
   :header-rows: 1

   * - slack (ns)
     - endpoints
     - bus
     - start of its worst path
   * - +0.169
     - 28
     - ``u_context/u_tracker/phase_error/D``
     - ``u_context/estimate3_previous[10]$_DFF_P_/Q``
   * - +0.177
     - 384
     - ``u_accumulator/g_bank.g_lane.value_q/D``
     - ``u_accumulator/lane7[1]$_DFF_P_/Q``
   * - +0.183
     - 384
     - ``u_accumulator/g_bank.g_lane.value_i/D``
     - ``u_accumulator/bank7$_DFF_P_/Q``
   * - +0.185
     - 25
     - ``u_context/previous_write_data/D``
     - ``u_visit/cos4[3]$_DFF_P_/Q``
   * - +0.188
     - 16
     - ``u_context/u_tracker/hold_q/D``
     - ``u_context/u_tracker/symbol_hold[15]$_DFF_P_/Q``
   * - +0.196
     - 12
     - ``u_visit/slope3_i/D``
     - ``u_context/estimate3_hit2$_DFF_P_/Q``
   * - +0.198
     - 12
     - ``u_visit/slope3_q/D``
     - ``u_context/estimate3_hit2$_DFF_P_/Q``
   * - +0.200
     - 16
     - ``u_context/u_tracker/hold_i/D``
     - ``u_context/u_tracker/symbol_hold[1]$_DFF_P_/Q``
   * - +0.208
     - 1
     - ``u_context/phase_read_enable/D``
     - ``u_bist/state[2]$_DFF_PN0_/Q``
   * - +0.209
     - 4
     - ``u_chip/even_read_address/D``
     - ``u_context/estimate_forward2_valid$_DFF_P_/Q``

.. list-table:: setup endpoints by slack, func, slow corner
   :header-rows: 1

   * - slack under (ns)
     - endpoints
   * - 0.15
     - 0
   * - 0.20
     - 30
   * - 0.30
     - 237
   * - 0.50
     - 738
   * - 1.00
     - 1167

.. list-table:: worst slack by mode
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - worst setup endpoint
     - hold, fast (ns)
     - worst hold endpoint
   * - func
     - +0.169
     - ``u_context/u_tracker/phase_error[25]$_DFF_P_/D``
     - +0.060
     - ``u_chip_odd/u_macro/B_DIN[25]``
   * - bist
     - +0.169
     - ``u_context/u_tracker/phase_error[25]$_DFF_P_/D``
     - +0.060
     - ``u_chip_odd/u_macro/B_DIN[25]``
   * - shift
     - +20.204
     - ``scan_out[2]``
     - +0.060
     - ``u_chip_odd/u_macro/B_DIN[25]``

rgn_top
-------

Parasitics build/release_2_1/rgn_top/final/rgn_top_slow.spef and build/release_2_1/rgn_top/final/rgn_top_fast.spef, constraints sdc/rgn_top_func.sdc.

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
     - ``u_combiner/select[3]$_SDFF_PP0_``
     - ``u_combiner/lane_high[4][8]$_DFF_P_/D``
     - +0.206
     - 20 (8 buf/inv)
     - 2.023 / 1.783
     - +0.240 / 0.071
     - 0.419 / 2.573 / 2.529 / 0.073 / 0.344
     - wire and repeaters
   * - 2
     - ``u_antenna/sample_valid$_DFF_PP0_``
     - ``u_shaping/g_channel[3].u_channel/far[11][10]$_DFF_PP0_/D``
     - +0.230
     - 15 (13 buf/inv)
     - 1.957 / 1.787
     - +0.170 / 0.107
     - 0.600 / 0.488 / 4.485 / 0.091 / 0.357
     - wire and repeaters
   * - 3
     - ``u_timebase/run_ready_q[1]$_DFF_PP0_``
     - ``u_est_splitter/g_path[0].u_path_queue/head_valid$_DFF_PP0_/D``
     - +0.294
     - 11 (6 buf/inv)
     - 1.973 / 1.815
     - +0.158 / 0.071
     - 0.584 / 2.047 / 2.758 / 0.154 / 0.389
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
     - ``u_clocks/u_core_reset/second_stage$_DFF_PN0_``
     - ``u_antenna/fill_count[3]$_DFFE_PP0P_/SCD``
     - +0.093
     - 0 (0 buf/inv)
     - 0.741 / 0.865
     - -0.124 / 0.037
     - 0.136 / 0.000 / 0.000 / 0.000 / -0.093
     - clock skew

.. list-table:: where the setup paths run, func, slow corner
   :header-rows: 1

   * - path
     - start at (um)
     - end at (um)
     - start to end (um)
     - hops along the path (um)
     - longest hop (um)
     - driver of the longest hop
   * - 1
     - 1668, 943
     - 2338, 1109
     - 836
     - 1611
     - 646
     - ``rebuffer6672/X``
   * - 2
     - 1551, 1018
     - 2232, 1136
     - 798
     - 1412
     - 392
     - ``rebuffer6882/X``
   * - 3
     - 1733, 988
     - 1019, 1174
     - 900
     - 1508
     - 459
     - ``rebuffer6933/X``

.. list-table:: where the hold path runs, func, fast corner
   :header-rows: 1

   * - path
     - start at (um)
     - end at (um)
     - start to end (um)
     - hops along the path (um)
     - longest hop (um)
     - driver of the longest hop
   * - 1
     - 1480, 1056
     - 1483, 1048
     - 11
     - 11
     - 11
     - ``u_clocks/u_core_reset/second_stage$_DFF_PN0_/Q``

.. list-table:: worst endpoint buses, func, slow corner
   :header-rows: 1

   * - slack (ns)
     - endpoints
     - bus
     - start of its worst path
   * - +0.206
     - 68
     - ``u_combiner/lane_high/D``
     - ``u_combiner/select[3]$_SDFF_PP0_/Q``
   * - +0.230
     - 72
     - ``u_shaping/g_channel.u_channel/far/D``
     - ``u_antenna/sample_valid$_DFF_PP0_/Q``
   * - +0.294
     - 4
     - ``u_est_splitter/g_path.u_path_queue/head_valid/D``
     - ``u_timebase/run_ready_q[1]$_DFF_PP0_/Q``
   * - +0.431
     - 4
     - ``u_chip_splitter/g_path.u_path_queue/head_valid/D``
     - ``u_timebase/run_ready_q[1]$_DFF_PP0_/Q``
   * - +0.437
     - 72
     - ``u_shaping/g_channel.u_channel/head/D``
     - ``u_combiner/u_words/read_pointer[0]$_DFFE_PP0P_/Q``
   * - +0.439
     - 1
     - ``u_antenna/u_sample_gate/u_cell/GATE``
     - ``u_antenna/sample_valid$_DFF_PP0_/Q``
   * - +0.452
     - 4
     - ``u_chip_splitter/g_path.u_path_queue/tail_valid/D``
     - ``u_timebase/run_ready_q[1]$_DFF_PP0_/Q``
   * - +0.510
     - 4
     - ``u_est_splitter/g_path.u_path_queue/tail_valid/D``
     - ``u_timebase/run_ready_q[1]$_DFF_PP0_/Q``
   * - +0.514
     - 11
     - ``u_antenna/fill_count/D``
     - ``u_crossing/u_fabric_sync/q[2]$_DFF_PP0_/Q``
   * - +0.668
     - 1
     - ``u_chip_splitter/u_port_queue/tail_valid/D``
     - ``u_timebase/run_ready_q[1]$_DFF_PP0_/Q``

.. list-table:: setup endpoints by slack, func, slow corner
   :header-rows: 1

   * - slack under (ns)
     - endpoints
   * - 0.15
     - 0
   * - 0.20
     - 0
   * - 0.30
     - 4
   * - 0.50
     - 27
   * - 1.00
     - 331

.. list-table:: worst slack by mode
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - worst setup endpoint
     - hold, fast (ns)
     - worst hold endpoint
   * - func
     - +0.206
     - ``u_combiner/lane_high[4][8]$_DFF_P_/D``
     - +0.093
     - ``u_antenna/fill_count[3]$_DFFE_PP0P_/SCD``
   * - bist
     - +0.206
     - ``u_combiner/lane_high[4][8]$_DFF_P_/D``
     - +0.093
     - ``u_antenna/fill_count[3]$_DFFE_PP0P_/SCD``
   * - shift
     - +12.991
     - ``u_shaping/g_channel[0].u_channel/result[15]$_DFF_PP0_/D``
     - +0.093
     - ``u_antenna/fill_count[3]$_DFFE_PP0P_/SCD``
