Release 1.1
===========

Release 1.1 of Cabinet-RGN is commit c558012. Its layouts were built once on a
clean checkout of commit c4a9cf2, with ``build/`` empty, by ``make signoff``
and then ``make handoff``, with the thread count at its default of 6. Commit
c558012 changes only ``mk/power.mk`` and the ``make signoff`` recipe of
c4a9cf2.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - time
     - result
   * - ``make signoff``
     - c4a9cf2
     - 31 min 59 s
     - release 1.0 rebuilt from the RTL with DEF byte for byte equal to the
       released ones (SHA-256 as in the record "Release 1.0"), the ECO stages
       run, SIGNOFF PASS rgn_path_1_1-func (30 passed) and rgn_top_1_1-func
       (31 passed); flat timing, boundary timing and the SRAM margin passed;
       then the power runs stopped, because the recipe named the level's
       configuration ``signoff/.toml``
   * - ``make -k BUILD=build/release_1_1 LAYOUTS_GIVEN=1 SIGNOFF_SUFFIX=_1_1 power-runs ir-sum ir-ends``
     - c558012, same build tree
     - 13 min 41 s
     - power and IR in ``func`` and ``bist``, the IR sum and the end-fed IR
       runs passed
   * - ``make ... antenna-strict``
     - c558012, same build tree
     - 17 min 57 s
     - no marker at either level
   * - ``make handoff``
     - c4a9cf2
     - 11 s
     - every view of release 1.1 gathered in ``build/release_1_1/handoff``;
       views check passed

The release 1.1 layouts, GDS and LEF of the run equal those of the
development build from which the records "Release 1.1 ECO" and "Worst paths
of the release 1.0 layouts" (section Release 1.1) take their figures. No
single ``make signoff`` of commit c558012 has run from start to end.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, slow corner: partition, top, flat
     - +0.411, +0.745, +0.410 ns
     - +0.411, +0.745, +0.410 ns
   * - hold, fast corner: partition, top, flat
     - +0.065, +0.069, +0.065 ns
     - +0.065, +0.069, +0.065 ns
   * - scan shift setup at the top
     - +13.97 ns
     - +13.97 ns
   * - partition views against flat timing
     - +0.005 / -0.006 ns
     - +0.005 / -0.006 ns
   * - SRAM read margin
     - +0.468 ns
     - +0.468 ns
   * - IR, top fed over all straps: top, summed
     - 1.000%, 0.222%
     - 1.001%, 0.222%
   * - IR, straps fed at their ends: top, summed
     - 1.206%, 0.406%
     - 1.207%, 0.406%
   * - power in ``func``: partition, top
     - 52.42, 245.64 mW
     - 52.43, 245.66 mW
   * - power in ``bist``: partition, top
     - 29.65, 160.4 mW
     - 29.65, 160.36 mW
   * - cells as placed: partition, top, all
     - 26,531, 23,630, 129,754
     - 26,996, 24,111, 132,095
   * - spare cells: partition, top
     - none
     - 465, 420
   * - top coverage, lines and branches
     - 97.75%, 97.08%
     - 97.82%, 97.23%
   * - mutants caught: partition, top
     - 30 of 30, 29 of 30
     - 30 of 30, 29 of 30
   * - sign-off checks passed: partition, top
     - 29, 30
     - 30, 31 (frozen and levels added)
   * - sign-off's frozen figures: cells added, removed, moved; nets rerouted
     - none
     - partition 434, 0, 0; 199; top 437, 3, 0; 253

The sign-off command's frozen figures count otherwise than ``make
eco-report`` (465 and 481 cells added, 0 removed, 106 and 127 nets routed
again). The record "Release 1.1 ECO figures" later accounted for the
difference class by class: the three removed cells at the top are the tie
cells of ``ahb_hrdata[25]``, ``[28]`` and ``[30]``, which stay placed but
unconnected.

Lines of the project's checks. Flat timing of both levels (worst slack in
ns)::

  mode   corner setup_wns  setup_tns failing  hold_wns   hold_tns failing
  func   slow      0.410      0.000       0     0.196      0.000       0
  func   fast      2.159      0.000       0     0.065      0.000       0
  bist   slow      0.410      0.000       0     0.196      0.000       0
  bist   fast      2.159      0.000       0     0.065      0.000       0
  shift  slow     13.713      0.000       0     0.196      0.000       0
  shift  fast     17.469      0.000       0     0.065      0.000       0

IR drop with the top fed over all its straps (``make ir-sum``)::

  | variant | net | partition % | top at partition pins % | sum % | top worst % | rail worst % | verdict |
  | func | VDD | 0.1964 | 0.0259 (u_path0) | 0.2223 | 1.0010 | 1.0010 | ok |
  | func | VSS | 0.1944 | 0.0269 (u_path0) | 0.2213 | 0.5341 | 0.5341 | ok |
  | bist | VDD | 0.1489 | 0.0147 (u_path0) | 0.1636 | 0.2586 | 0.2586 | ok |
  | bist | VSS | 0.1807 | 0.0153 (u_path0) | 0.1960 | 0.2047 | 0.2047 | ok |
  PASS summed IR drop: 0 failed

IR drop with the top's straps fed only at their west and east ends (``make ir-ends``)::

  | func | VDD | 0.1964 | 0.2095 (u_path1) | 0.4059 | 1.2069 | 1.2069 | ok |
  | func | VSS | 0.1944 | 0.1842 (u_path0) | 0.3786 | 0.7204 | 0.7204 | ok |
  | bist | VDD | 0.1489 | 0.1212 (u_path3) | 0.2701 | 0.4160 | 0.4160 | ok |
  | bist | VSS | 0.1807 | 0.1043 (u_path0) | 0.2851 | 0.3648 | 0.3648 | ok |
  PASS summed IR drop: 0 failed

The stricter antenna deck (``make antenna-strict``)::

  ok   build/release_1_1/antenna/rgn_path.lyrdb: 31 rules, no marker
  ok   build/release_1_1/antenna/rgn_top.lyrdb: 31 rules, no marker

The hand-off folder of the release run, as ``sha256sum`` gave it (run in
``build/release_1_1/handoff`` after ``make handoff``)::

  2e49fd94174f98dd6f6a11677b6ef1a7df8d5409e61e746d40b9afe4f7612ff1  rgn_path.def
  b669c3c915015a07d25ec4600b963c2dadeaa617086958f4b56a8c56590e0cd9  rgn_path.gds
  e12571898d769ed34cbe75882a495dc8fca2878b37b8f37f35fb57d9db898060  rgn_path.lef
  f7aeb8f46ca9f8d0a0b48e2374175205611b5e0d393e14d00ad5f4c6ffacf05e  rgn_path.v
  6c0de7dba4331ab959486486ddfc7441b1c1d5964f5053992bc0c47b260645a3  rgn_path_fast.spef
  e3d77f9fe311b44a3938646e8371fac1ac60e6d629ccf889a27b5af6f30e920d  rgn_path_fast_1p32V_m40C.lib
  6a5784fde741a27f160ef1223fae277ae567a2d2818048ce018f7220b2a55a31  rgn_path_pins.csv
  923aea3b04775335c7c82b8fbd3a0a40471110d1cd2cfed2723eef8ec6f2651c  rgn_path_scan.def
  b00a4e8f3e10188090ce3dfac6bf15487da7b3cbba3a6eee6abec14be0413513  rgn_path_scan.txt
  acb97f83e5b72133379a54c48df5405b4e40614c5a932909f3bdd544932d8c58  rgn_path_slow.spef
  95751c6c3dd52ffc9b54f4ab3650792d628de4d38d3f4389753e6459d26af621  rgn_path_slow_1p08V_125C.lib
  d22f0f8f1275ff71b629feb7de174e2f0590d2a1d0a659b185716bfbc899a4db  rgn_path_typ.spef
  68f4bd00c70d6911ed405cf3e77063c0553897d6d28a13ed990e8e0bceb4dbf9  rgn_path_typ_1p20V_25C.lib
  db419bcaacfeb8f3368faae1271aedee0ce8d2c93787e77ba155a927b283a6b9  rgn_top.def
  d56af35ece214ef8e5ea8f637432dba7af6b2f3ddce34cf0dabcafe8ab1ac6ec  rgn_top.gds
  89543dbec1c26a59b34f82c666b0512d54214212a77bac8c4fb11d13f07cfe38  rgn_top.lef
  0e134957deffda14c6ddfbefd4ccb046a575560d1d6161bea7b22155bc48183b  rgn_top.v
  ca15c66bb4bfdb6dacc6c0de060c3af9f6455d44396ca59b640a308772ae7109  rgn_top_fast.spef
  f14f9a6b29a4c6edb8db2c4b91de07bdbe70fd539ca427a7b7e64c25e9130223  rgn_top_fast_1p32V_m40C.lib
  7e0fa2d96392bddb2be80129dba8d487f910142db6f02cc1a8b69089d6452053  rgn_top_pins.csv
  6af92238adaa388ff17cc51bdaf4099b2268b26af4de6ce9464b259ac408af67  rgn_top_scan.def
  4ef2d97623b4800466017c8ef7c3fb8f028b03b1483357c9a3d6effd95b28a42  rgn_top_scan.txt
  3a8ed75690440a3c1bfecf8cd8b5ac0c7723f57d2dc3531f3923d2c13ae89ac4  rgn_top_shift_fast_1p32V_m40C.lib
  9f9b816a00b60c0a301ca424620873d30f41722d094feb6da152af158ead2dca  rgn_top_shift_slow_1p08V_125C.lib
  cc9a25b13cc1699bc84c2478127f1c029237a7343ea10e9e2877f2d5c7df5c6c  rgn_top_shift_typ_1p20V_25C.lib
  92cc86b5841cd24a9366d0cf4c4099a94480f1abd4fb44d3bc9a257931885a43  rgn_top_slow.spef
  9b7b6185334d227bac1a1a5c3760e2ba4c70438e7e185d9ec2f6bcfb52aeba5c  rgn_top_slow_1p08V_125C.lib
  eac85032213c6f60675fb524619856d86c3a772f9fc2f86eae841678f2155a4c  rgn_top_typ.spef
  2c65bad6ee54f4e985a5d18f2d001b3a51d26f654490e9409c742ef7ee5fdfa2  rgn_top_typ_1p20V_25C.lib
  e34c2e7858587ea0548fa3822daf3ffb76c4e010699b0f4779fc1ed7e147aed1  views_check.txt
  55f62bf1af62a58b0d996d51d60bc9f92ffc263ebba520bf4202e4a9d3c4dfac  sdc/rgn_common.sdc
  f5aa05cdd2f08b2f58ff58f47f645bb3afe38fa7452e9451f3d80dd040c99979  sdc/rgn_path_bist.sdc
  fdabce4b279dd1e8066a695eb05ed9ab1d9137afcb2f8b1244f5c5a630d02a19  sdc/rgn_path_func.sdc
  219871550f74b7879655453ebcc464bbd999e39cc127296c1f5ac2cce59628e4  sdc/rgn_path_func_resolved.sdc
  6109575c58cd298930bc41816a52445560c88c7436d3968fba1de351d35a6985  sdc/rgn_path_ports.sdc
  1172774bf07005b8c5c5b302a4818d8e2dece8c667d3f5ac42d060fc3c2d3d37  sdc/rgn_path_shift.sdc
  23a378fa1553bbae175fb69cf6cf2e328f10dbce645bbe85978ee2f7b6143896  sdc/rgn_top_async.sdc
  e8518a8194534bf42e15da76a6e1750567df018d3896011ec096396ceabd55e9  sdc/rgn_top_bist.sdc
  8d14a40039483c53379440cf2f69bb5a3123d26b10ae9568a7a1b79278ed2318  sdc/rgn_top_func.sdc
  705f7b47bebfe2345b9c5b0da2a3381f4e5330575ccde1d5d2bc2979e4804430  sdc/rgn_top_func_resolved.sdc
  029d94c6bc6120ab5f55c4c97662561ab64ee4f2b4a8937bc32fbfb75f61db41  sdc/rgn_top_ports.sdc
  177eb7be511244c1511b3e62e19d9dcf51805044c269ed838a2733b34ffb0ddf  sdc/rgn_top_shift.sdc
