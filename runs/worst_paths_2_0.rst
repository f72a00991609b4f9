Worst paths of release 2.0
==========================

Release 2.0 lays out release 1.3's RTL in the compact outline (record
"Compact outline"). Both of its levels were timed path by path as release
1.3's were (record "Worst paths of the release 1.3 layouts"), with ``make
worst-paths-2.0`` on the layouts of commit 9779e54, copied unchanged into a
build tree of their own. Their final layouts have these checksums::

  f02a03b8102cec43f368750f1f502db33f6ef3be2b21fc65f9b9c3dfe61c9e71  rgn_path/final/rgn_path.def
  6d77551621afbfe68c6f84db313803415b8ee10310043f2f5a84e179cd93783a  rgn_path/final/rgn_path_slow.spef
  7ab802c989f68d58d7612dc19dafe863fd89152ce6c890f3a3c79c5248c01b84  rgn_path/final/rgn_path_fast.spef
  3f636d476bad8a71d1b3b0c7d4ab4147b4840a10c7a75a9be9dd8a5b733225bc  rgn_path/views/rgn_path_slow_1p08V_125C.lib
  fe15448e01a769eb33d464100cc155b3ebdcd15189c08e06b24fb6f5b90b2467  rgn_path/views/rgn_path_fast_1p32V_m40C.lib
  cd9ea2139c39e67c50873220b6da8e5e5bf6e52346aec83de40403aed72a7e0b  rgn_top/final/rgn_top.def
  1d9cfdef0e1afa16b838ecb9ad9e210b2f2336cb993ff7e18ac98cb210470150  rgn_top/final/rgn_top_slow.spef
  e7297e8666298753aa893a041c92767da19c0fc5e6ef0c9998eea4524ab773e7  rgn_top/final/rgn_top_fast.spef

The twelve sessions took 14 to 23 s in three runs, two at a time. Release
1.3 is compared as it was released: ``make worst-paths-1.3`` timed the
layouts of the record "Release 1.3" (commit 799f4fc, DEF checksums as listed
there) in 21 to 23 s with the same scripts. The record "Worst paths of the release 1.3 layouts" timed a
development build from before that commit, whose figures are given beside
them where they differ. The macro figures come from ``make
release-2.0-checks CHECKS=sram-slack`` (40 s) and, for release 1.3, ``make
BUILD=build/release_1_3 LAYOUTS_GIVEN=1 sram-slack`` (30 s). The flat figures
come from ``flat-timing`` with ``FLAT_MODES=func`` on the same trees (42 and
45 s).

The sessions now also list where each reported path's pins lie, and a table
gives each path's span from start to end, the sum of its hops from one
cell's output to the next cell's input, and its longest hop. At both releases
the top's worst hold path at the fast corner starts at an input port whose
budget counts from a reference register's clock pin. Its external delay line
carries the data's edge, which the tables' reader did not accept, so ``make
worst-paths`` stopped on release 1.3's release layouts too. The reader takes
it now, and release 1.3's tables are otherwise unchanged.

Both releases end with the sizing recovery of release 1.3, which keeps 0.20
ns of setup slack on every path in the partition and 0.15 ns at the top. Its
own timing read:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.3, before / after (ns)
     - release 2.0, before / after (ns)
     - cells resized, 1.3 / 2.0
   * - ``rgn_path``
     - +0.442 / +0.200
     - +0.404 / +0.198
     - 1,593 / 1,558
   * - ``rgn_top``
     - +0.245 / +0.187
     - +0.633 / +0.154
     - 323 / 474

The compact top had 0.388 ns more setup slack than release 1.3's before the
recovery, and the recovery spent it. Both levels of release 2.0 therefore end
at the recovery's margin less about 30 ps, which the final extraction reads
worse than the recovery's own timing (+0.169 and +0.121 ns). What the
floorplan decides is which paths the recovery leaves at that margin, and how
far they run.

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
     - ``u_context/estimate3_hit2$_DFF_P_``
     - ``u_context/u_tracker/phase_error[26]$_DFF_P_/D``
     - +0.169
     - 39 (11 buf/inv)
     - 1.260 / 1.123
     - +0.137 / 0.098
     - 0.378 / 4.361 / 0.995 / 0.034 / 0.338
     - logic depth
   * - 2
     - ``u_accumulator/lane7[0]$_DFF_P_``
     - ``u_accumulator/g_bank[0].g_lane[0].value_i[0][5]$_DFF_P_/D``
     - +0.179
     - 24 (8 buf/inv)
     - 1.180 / 1.090
     - +0.090 / 0.031
     - 0.376 / 2.792 / 2.461 / 0.056 / 0.389
     - logic depth
   * - 3
     - ``u_sequencer/interval_alpha[7]$_DFF_P_``
     - ``u_visit/slope3_i[9]$_DFF_P_/D``
     - +0.180
     - 26 (5 buf/inv)
     - 1.320 / 1.059
     - +0.261 / 0.031
     - 0.578 / 3.171 / 1.717 / 0.113 / 0.320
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
     - ``u_context/current_write_data[23]$_DFF_P_``
     - ``u_ctx_est_curr/u_macro/B_DIN[23]``
     - +0.055
     - 1 (0 buf/inv, 1 delay)
     - 0.510 / 0.405
     - +0.105 / 0.014
     - 0.205 / 0.000 / 0.154 / 0.006 / 0.379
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
     - 455, 225
     - 742, 252
     - 314
     - 584
     - 91
     - ``_25667_/Y``
   * - 2
     - 1211, 300
     - 1244, 134
     - 199
     - 1199
     - 316
     - ``rebuffer6945/X``
   * - 3
     - 973, 330
     - 13, 252
     - 1038
     - 1335
     - 772
     - ``rebuffer5886/Y``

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
     - 327, 153
     - 556, 141
     - 242
     - 239
     - 229
     - ``u_context/current_write_data[23]$_DFF_P_/Q``

Path 1 is the tracker's phase-error product from the forwarding select
``estimate3_hit2``, the same bus as release 1.3's path 1 (+0.167 ns, there
from ``estimate_forward2_valid``). It is limited by logic, 4.361 ns in 39
cells, and stays within the context logic, 584 um along its cells. Path 2 is
the accumulator's lane select ``lane7`` into the lane registers, release
1.3's path 2 at +0.175 ns. It now spends 2.461 ns in buffers and inverters
against 1.281 ns, and its hops add up to 1,199 um against 812 um, although
the accumulator covers about the same area (the middle 80% of its cells span
311 by 420 um, against 291 by 416 um). The recovery took 8 of the path's 24
cells down a size.

Path 3 is new, and it is where the compact floorplan shows. The visit
pipeline now sits in the 230 um strip between the partition's west edge and
the context pair (its cells at x 23 to 172 um), where release 1.3 placed it
between the context logic and the sequencer (x 869 to 1,013 um). The
sequencer stayed in the east, so ``interval_alpha`` crosses 1,038 um of the
partition to ``slope3_i``, with one hop of 772 um from an ``sg13g2_inv_4``::

     2    0.185    0.331    0.363    2.272 ^ rebuffer5886/Y (sg13g2_inv_4)

Its capture register also gets the clock 0.261 ns before the launch
register. The visit pipeline's other slope bus, ``slope3_q``, follows at
+0.207 ns from the context's forwarding select.

The partition's macro reads gain most. Release 1.3 placed some of
``u_ctx_est_prev``'s read registers up to 230 um below its pin edge (y 144 to
370 um, the pins at 374 um), and its worst bit passed two inverters and 0.150
ns of wire. In release 2.0 the bands hold all of them within 35 um of the pin
edge (y 253 to 276 um, the pins at 288 um). A separate session of the layout
tool's timer, through each macro's ``A_DOUT`` pins on the same layouts, gave
for release 1.3 and then release 2.0::

   5.590    6.505 ^ u_ctx_est_prev/u_macro/A_DOUT[4] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.063    6.569 v rebuffer8912/Y (sg13g2_inv_4)
   0.098    6.667 ^ rebuffer8913/Y (sg13g2_inv_8)
   0.150    6.818 ^ u_ctx_est_prev/read_data[4]$_DFF_P_/D (sg13g2_sdfrbpq_1)

   5.576    6.344 ^ u_ctx_est_prev/u_macro/A_DOUT[10] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.001    6.345 ^ u_ctx_est_prev/read_data[10]$_DFF_P_/D (sg13g2_sdfrbpq_1)

In release 1.3 the slower slope at the register also cost 0.097 ns more
setup time (0.409 against 0.312 ns). That read went from +0.445 to +0.778 ns, although the
macro's clock lead over its read registers is 0.093 ns smaller (0.321
against 0.414 ns), and the worst read of the partition is now
``u_ctx_est_curr`` at +0.735 ns.

The worst hold path writes ``u_ctx_est_curr``. Its data register lies 242 um
from the macro's pin, and the repair put one delay cell (0.154 ns) in front
of ``B_DIN[23]``, which needs 0.379 ns of hold. It stops just above the
partition's post-route hold margin of 0.05 ns, as release 1.3's +0.064 ns
into ``u_chip_even``'s ``B_ADDR[1]`` did.

.. list-table:: worst endpoint buses, func, slow corner
   :header-rows: 1

   * - slack (ns)
     - endpoints
     - bus
     - start of its worst path
   * - +0.169
     - 28
     - ``u_context/u_tracker/phase_error/D``
     - ``u_context/estimate3_hit2$_DFF_P_/Q``
   * - +0.179
     - 384
     - ``u_accumulator/g_bank.g_lane.value_i/D``
     - ``u_accumulator/lane7[0]$_DFF_P_/Q``
   * - +0.180
     - 12
     - ``u_visit/slope3_i/D``
     - ``u_sequencer/interval_alpha[7]$_DFF_P_/Q``
   * - +0.186
     - 40
     - ``u_accumulator/term7_i/D``
     - ``u_accumulator/weight6_q[6]$_DFF_P_/Q``
   * - +0.188
     - 32
     - ``u_context/previous_write_data/D``
     - ``u_visit/estimate4_i[4]$_DFF_P_/Q``
   * - +0.191
     - 32
     - ``u_context/phase_write_data/D``
     - ``u_context/u_tracker/phase_error[22]$_DFF_P_/Q``
   * - +0.201
     - 1
     - ``u_bist/u_pins_gate/u_cell/GATE``
     - ``u_bist/element[2]$_DFFE_PN0P_/Q``
   * - +0.202
     - 16
     - ``u_context/u_tracker/hold_i/D``
     - ``u_context/u_tracker/symbol_hold[10]$_DFF_P_/Q``
   * - +0.207
     - 12
     - ``u_visit/slope3_q/D``
     - ``u_context/estimate3_hit2$_DFF_P_/Q``
   * - +0.212
     - 1
     - ``u_context/previous_read_enable/D``
     - ``u_symbol_queue/read_pointer[1]$_DFFE_PN0P_/Q``

.. list-table:: setup endpoints by slack, func, slow corner
   :header-rows: 1

   * - slack under (ns)
     - endpoints
   * - 0.15
     - 0
   * - 0.20
     - 34
   * - 0.30
     - 201
   * - 0.50
     - 553
   * - 1.00
     - 1155

.. list-table:: worst slack by mode
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - worst setup endpoint
     - hold, fast (ns)
     - worst hold endpoint
   * - func
     - +0.169
     - ``u_context/u_tracker/phase_error[26]$_DFF_P_/D``
     - +0.055
     - ``u_ctx_est_curr/u_macro/B_DIN[23]``
   * - bist
     - +0.169
     - ``u_context/u_tracker/phase_error[26]$_DFF_P_/D``
     - +0.055
     - ``u_ctx_est_curr/u_macro/B_DIN[23]``
   * - shift
     - +20.011
     - ``scan_out[2]``
     - +0.055
     - ``u_ctx_est_curr/u_macro/B_DIN[23]``

Fewer paths lie near the margin than in release 1.3's development build, but
more than in its release layouts: 34 endpoints under +0.2 ns and 201 under
+0.3 ns, against 18 and 129. In ``shift`` the worst setup path leaves through
``scan_out[2]`` from ``u_chip_odd``'s read data, and the worst hold path at
the fast corner is the ``func`` path into ``u_ctx_est_curr``.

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
     - ``u_combiner/u_words/read_pointer[0]$_DFFE_PP0P_``
     - ``u_shaping/g_channel[2].u_channel/head[9]$_DFF_PP0_/D``
     - +0.121
     - 29 (19 buf/inv)
     - 2.121 / 1.940
     - +0.181 / 0.068
     - 0.450 / 1.883 / 3.339 / 0.074 / 0.334
     - wire and repeaters
   * - 2
     - ``u_antenna/sample_valid$_DFF_PP0_``
     - ``u_shaping/g_channel[1].u_channel/far[11][3]$_DFF_PP0_/D``
     - +0.177
     - 15 (13 buf/inv)
     - 2.152 / 1.923
     - +0.229 / 0.092
     - 0.454 / 0.536 / 4.539 / 0.136 / 0.334
     - wire and repeaters
   * - 3
     - ``u_chip_splitter/g_path[2].u_path_queue/tail_valid$_DFF_PP0_``
     - ``u_chip_splitter/u_port_queue/head_data[23]$_DFF_P_/D``
     - +0.192
     - 17 (11 buf/inv)
     - 2.098 / 1.882
     - +0.216 / 0.068
     - 0.659 / 1.599 / 3.298 / 0.062 / 0.359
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
     - ``scan_in[0]``
     - ``u_bist/fail_hold[5]$_DFFE_PP_/SCD``
     - +0.065
     - 1 (1 buf/inv)
     - 0.826 / 0.885
     - -0.059 / -0.000
     - 0.003 / 0.000 / 0.067 / 0.006 / -0.098
     - port budget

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
     - 1237, 1041
     - 2487, 1064
     - 1273
     - 1733
     - 423
     - ``rebuffer8493/Y``
   * - 2
     - 1574, 1038
     - 1731, 1071
     - 191
     - 2091
     - 430
     - ``rebuffer6874/X``
   * - 3
     - 1481, 705
     - 1491, 1865
     - 1170
     - 1605
     - 442
     - ``rebuffer7473/X``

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
     - 1524, 0
     - 1508, 481
     - 497
     - 496
     - 454
     - ``input8045/X``

Path 1 is the combiner's word read pointer into the head of the shaping
filter, the same bus as release 1.3's path 2 (+0.186 ns). The pointer and
its clock gate are placed at x 1,237 um, between the keep-out's east edge
(1,114.8 um) and the spine (1,425.6 to 1,540.8 um), where release 1.3 placed
them at 1,640 um, just east of its own spine. The word entries and the 72
head registers stayed east of the spine (the entries' centre at 2,210 um, the
heads of channel 2 at 2,233 to 2,510 um), so the select crosses it. Two
inverters carry it about 415 um each, and the recovery took both from
``sg13g2_inv_8`` to ``sg13g2_inv_1``::

     1    0.071    0.448    0.355    4.618 ^ rebuffer8493/Y (sg13g2_inv_1)
     1    0.091    0.521    0.642    5.278 v rebuffer8494/Y (sg13g2_inv_1)

Thirteen buffers in a row then spread the select over the heads (1.85 ns),
and the path has 3.339 ns of buffers and inverters in all. The pointer lies
in the middle of the band, outside the areas held to 30% density at the
spine's mouths, and why the placer put it west of the spine was not traced.

Path 2 is the antenna buffer's ``sample_valid`` into the far taps of shaping
channel 1, at +0.463 ns in release 1.3. Its register lies just east of the
spine, and the path runs east to the shaping control logic at x 2,037 to
2,568 um and back west to the taps at 1,767 um. It spans 191 um from start
to end but 2,091 um along its cells, and 13 of its 15 cells are buffers or
inverters. Path 3 is
the chip splitter's queue for partition 2 into the port queue's head, which
was the development build's worst path (+0.714 ns) and lay beyond the tenth
bus of release 1.3's release layouts. It runs up the spine from the south
arm to the north arm, 1,170 um. The recovery took 9 of path 2's cells and 10
of path 3's 17 down a size. The enable of the antenna buffer's sample gate,
release 1.3's worst path at +0.182 ns, now has +0.267 ns.

The worst hold path at the fast corner enters at ``scan_in[0]`` on the south
edge and reaches the scan input of ``u_bist/fail_hold[5]`` through one
buffer, 496 um in all. The port's minimum budget is 0.0 ns from the mean
clock arrival. The data takes 0.076 ns, the register's clock comes 0.059 ns
after the reference register's, the hold uncertainty is 0.05 ns and the
scan input's hold time is -0.098 ns, which leaves +0.065 ns. Release 1.3's
was the antenna input ``ant_in_data[21]`` at +0.088 ns. The final timing's ``figures.txt`` reads
+0.100 ns into antenna bank 2, because it loads both corners in one session
and its port budgets then count from another reference register, as the
session script's note on one corner a session says. The flat hold at the
fast corner is the partition's +0.055 ns.

.. list-table:: worst endpoint buses, func, slow corner
   :header-rows: 1

   * - slack (ns)
     - endpoints
     - bus
     - start of its worst path
   * - +0.121
     - 72
     - ``u_shaping/g_channel.u_channel/head/D``
     - ``u_combiner/u_words/read_pointer[0]$_DFFE_PP0P_/Q``
   * - +0.177
     - 72
     - ``u_shaping/g_channel.u_channel/far/D``
     - ``u_antenna/sample_valid$_DFF_PP0_/Q``
   * - +0.192
     - 40
     - ``u_chip_splitter/u_port_queue/head_data/D``
     - ``u_chip_splitter/g_path[2].u_path_queue/tail_valid$_DFF_PP0_/Q``
   * - +0.243
     - 69
     - ``u_combiner/lane_high/D``
     - ``u_combiner/select[3]$_SDFF_PP0_/Q``
   * - +0.267
     - 1
     - ``u_antenna/u_sample_gate/u_cell/GATE``
     - ``u_antenna/sample_valid$_DFF_PP0_/Q``
   * - +0.383
     - 5
     - ``u_path0/cfg_kp``
     - ``u_crossing/cfg_kp[3]$_DFFE_PP0P_/Q``
   * - +0.532
     - 11
     - ``u_antenna/fill_count/D``
     - ``u_antenna/sample_valid$_DFF_PP0_/Q``
   * - +0.543
     - 67
     - ``u_combiner/lane_low/D``
     - ``u_combiner/select[2]$_SDFF_PP0_/Q``
   * - +0.547
     - 8
     - ``u_combiner/lane_carry/D``
     - ``u_combiner/select[2]$_SDFF_PP0_/Q``
   * - +0.563
     - 8
     - ``u_antenna/bank_addr/D``
     - ``u_antenna/sample_valid$_DFF_PP0_/Q``

.. list-table:: setup endpoints by slack, func, slow corner
   :header-rows: 1

   * - slack under (ns)
     - endpoints
   * - 0.15
     - 4
   * - 0.20
     - 23
   * - 0.30
     - 49
   * - 0.50
     - 80
   * - 1.00
     - 330

.. list-table:: worst slack by mode
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - worst setup endpoint
     - hold, fast (ns)
     - worst hold endpoint
   * - func
     - +0.121
     - ``u_shaping/g_channel[2].u_channel/head[9]$_DFF_PP0_/D``
     - +0.065
     - ``u_bist/fail_hold[5]$_DFFE_PP_/SCD``
   * - bist
     - +0.121
     - ``u_shaping/g_channel[2].u_channel/head[9]$_DFF_PP0_/D``
     - +0.065
     - ``u_bist/fail_hold[5]$_DFFE_PP_/SCD``
   * - shift
     - +13.464
     - ``u_shaping/g_channel[2].u_channel/result[15]$_DFF_PP0_/D``
     - +0.051
     - ``u_bist/fail_hold[5]$_DFFE_PP_/SCD``

The top's paths near the margin grew with the recovery's spending: 49
endpoints under +0.3 ns and 80 under +0.5 ns, against 8 and 28 in release
1.3, and the same 330 under +1.0 ns. The partition's ports join the list at
+0.383 ns (``u_path0/cfg_kp`` from the crossing). In ``shift`` the worst
setup path is the reset port into the shaping filter's result, as in release
1.3, and the worst hold path is the ``func`` path from ``scan_in[0]``, at
+0.051 ns.

Against release 1.3
-------------------

Slacks in ns at the func mode's slow corner for setup and fast corner for
hold, unless named. Release 1.3's release layouts and release 2.0's were
timed by the runs above, and the development build's figures are those of
the record "Worst paths of the release 1.3 layouts".

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, development build
     - release 1.3
     - release 2.0
   * - partition setup
     - +0.122
     - +0.167
     - +0.169
   * - partition setup endpoints under +0.2 / +0.3 / +0.5 / +1.0 ns
     - 147 / 404 / 816 / 1,185
     - 18 / 129 / 506 / 1,181
     - 34 / 201 / 553 / 1,155
   * - partition worst macro read
     - +0.419
     - +0.445
     - +0.735
   * - partition hold
     - +0.054
     - +0.064
     - +0.055
   * - partition setup, shift
     - +19.981
     - +19.962
     - +20.011
   * - top setup
     - +0.714
     - +0.182
     - +0.121
   * - top setup endpoints under +0.2 / +0.3 / +0.5 / +1.0 ns
     - 0 / 0 / 0 / 160
     - 2 / 8 / 28 / 330
     - 23 / 49 / 80 / 330
   * - top worst macro read
     - +0.772
     - +0.800
     - +0.816
   * - top hold
     - +0.089
     - +0.088
     - +0.065
   * - top setup, shift
     - +13.760
     - +13.696
     - +13.464
   * - top hold, shift
     - +0.050
     - +0.075
     - +0.051
   * - flat setup / hold
     - +0.121 / not run
     - +0.167 / +0.064
     - +0.121 / +0.055

The compact outline took 150 um off the die's width and 125 um off its
height (2,965.92 x 2,109.24 um), and 80 um and 60 um off the partition's
(1,421.28 x 895.86 um). The spine is 115.2 um wide and the band 309.6 um
high, against 106.1 and 313.7 um. The top's worst paths are nonetheless
longer than release 1.3's (path 1 runs 1,733 um along its cells, against
1,182 um for the same bus), because the recovery had more to spend at the
top and spent it on paths that cross or run along the spine. In the
partition the macro rows took the read registers to the macros' pins, and
the visit pipeline to the west strip, which lengthens the sequencer's paths
into it.

A shorter period
----------------

Setup uncertainty and the port budgets are given in ns, so every setup path
loses what the period loses, and hold does not change. The macro paths must
keep 0.325 ns of setup slack. The rows are in the order in which release
2.0 would fail. Release 1.3's column is its release layouts, with the
development build's figure in brackets.

.. list-table::
   :header-rows: 1

   * - level
     - what fails first in release 2.0
     - period shorter by (ns)
     - period (ns)
     - release 1.3, shorter by (ns)
     - usual fix
   * - ``rgn_top``
     - the shaping filter's head from the combiner's read pointer, the
       shaping filter's far taps from ``sample_valid`` and the chip port
       queue's head, then 4 endpoints by 0.15 ns, 23 by 0.2 ns and 49 by
       0.3 ns
     - 0.121
     - 6.389 (156.5 MHz)
     - 0.182, the antenna buffer's sample gate (0.714)
     - the recovery run at the new period, which gives back what it took
       (the top had +0.633 ns before it); beyond that the two inverters
       across the spine at their size before the recovery
       (``sg13g2_inv_8``), and the read pointer and its gate east of the
       spine, beside the word entries
   * - ``rgn_path``
     - the tracker's phase error, the accumulator's lane registers from
       ``lane7`` and the visit pipeline's slope from the sequencer, then
       34 endpoints by 0.2 ns and 201 by 0.3 ns
     - 0.169
     - 6.341 (157.7 MHz)
     - 0.167, the same buses (0.122)
     - the recovery run at the new period (the partition had +0.404 ns
       before it); beyond that a copy of ``interval_alpha`` beside the
       visit pipeline, and release 1.0's register ahead of the tracker's
       product
   * - ``rgn_path``
     - reads of ``u_ctx_est_curr`` (+0.735 ns) under the 0.325 ns macro
       margin
     - 0.410
     - 6.100 (163.9 MHz)
     - 0.120, reads of ``u_ctx_est_prev`` (0.094)
     - a larger clock lead for the macro, whose write paths keep at least
       3.675 ns and BIST paths 2.940 ns
   * - ``rgn_top``
     - reads of the antenna banks (``u_ant_bank0``, +0.816 ns) under the
       0.325 ns macro margin
     - 0.491
     - 6.019 (166.1 MHz)
     - 0.475 (0.447)
     - a larger clock lead for the banks, whose write paths keep at least
       3.776 ns and BIST paths 3.577 ns

Release 1.3's first failure came at 6.390 ns, from the partition's reads of
``u_ctx_est_prev``, and release 2.0's comes at 6.389 ns, from the top's read
pointer. The compact outline therefore keeps the shortest period within 1 ps,
but moves its limit from the partition's macro reads, which now fail third
and 0.290 ns later, to the top's crossing of the spine, which fails 0.061 ns
earlier than release 1.3's worst top path. The partition's logic fails within
2 ps of release 1.3's.

Against the other figures
-------------------------

The worst slacks of this run against the final timing's ``figures.txt`` and
the flat sessions of ``make release-2.0-checks CHECKS=sram-slack`` and
``CHECKS=flat-timing FLAT_MODES=func``, in ns:

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - this run
     - ``figures.txt``
     - flat
   * - ``rgn_path``
     - setup, func, slow
     - +0.169223
     - +0.169
     - +0.121 (the top's path)
   * - ``rgn_path``
     - hold, func, fast
     - +0.055296
     - +0.055
     - +0.055
   * - ``rgn_path``
     - worst macro read
     - +0.735
     - +0.735
     - +0.735
   * - ``rgn_top``
     - setup, func, slow
     - +0.121039
     - +0.121
     - +0.121
   * - ``rgn_top``
     - hold, func, fast
     - +0.064527
     - +0.100
     - +0.055 (the partition's path)
   * - ``rgn_top``
     - worst macro read
     - +0.816
     - +0.816
     - +0.816

The recovery's own timing read +0.198 ns in the partition and +0.154 ns at
the top, and the final extraction gives 29 and 33 ps less.

``make worst-paths-fails-2.0`` damaged copies of these results and inputs,
and all ten runs failed with their messages (10 s). The new case, on the
listed pin positions, gave::

  ok   dropped_point: worst paths: build/release_2_0/paths/bad/dropped_point/rgn_path/func_slow/points.txt: the pins of path 1 do not follow its report

Not checked
-----------

The layouts were copied from a development build of commit 9779e54, not
from a release run, and the sign-off command was not run on them, so its
figures are missing from the comparison. The typical corner was not timed.
The macro read paths and their registers' positions were read off a
separate session of the layout tool's timer and the final DEFs, and the
cause of the read pointer's position at the top was not traced. The endpoint
counts cover the paths under +1.0 ns, and the bus tables only the 2,000
worst paths of each path group. The development build of the record "Worst
paths of the release 1.3 layouts" is gone, so its figures were not
reproduced, and its flat hold was not run.
