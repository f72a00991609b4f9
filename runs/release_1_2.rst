Release 1.2
===========

Release 1.2 of Cabinet-RGN is commit e0eb8dd. Its layouts were built once on a
clean checkout of that commit, with ``build/`` empty, by ``make signoff`` and
then ``make handoff``, with the thread count at its default of 6.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff``
     - 75 min 45 s
     - releases 1.0 and 1.1 rebuilt from their own sources, every DEF byte for
       byte equal to its record (SHA-256 as in the records "Release 1.0" and
       "Release 1.1"), the ECO stages of both releases run, SIGNOFF PASS
       rgn_path_1_2-func (29 passed) and rgn_top_1_2-func (31 passed, the
       frozen check against release 1.1 among them); then flat timing, the
       boundary comparison, the SRAM margin, power and IR in ``func`` and
       ``bist``, the IR sum, the end-fed IR runs, the stricter antenna deck,
       equivalence, the gate-level BIST and reset runs, the scan check and
       the scan shift simulation passed
   * - ``make handoff``
     - 14 s
     - every view of release 1.2 gathered in ``build/release_1_2/handoff``;
       views check passed

An earlier run, on a clean checkout of commit af2e9d4, failed in the
partition's sign-off run on one check, ``frozen``, with "frozen.start is the
final layout itself": the partition of release 1.2 was a link to release
1.1's, and the frozen check refuses a final layout equal to its start. The
top's ``levels`` check failed with it, since it needs the partition's run to
pass. Every other check of both runs and every project check passed. Commit
e0eb8dd makes the partition a copy of release 1.1's and takes the frozen table
out of its configuration, and ``make layer-compare-1.2`` compares its DEF and
GDS with release 1.1's byte for byte in its place. The run was then repeated
from a clean checkout.

The release 1.2 layouts, GDS and views of the run equal those of the
development build from which the record "Release 1.2 ECO" takes its figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
   * - setup, slow corner: partition, top, flat
     - +0.411, +0.745, +0.410 ns
     - +0.411, +0.745, +0.410 ns
     - +0.411, +0.745, +0.410 ns
   * - hold, fast corner: partition, top, flat
     - +0.065, +0.069, +0.065 ns
     - +0.065, +0.069, +0.065 ns
     - +0.065, +0.069, +0.065 ns
   * - scan shift setup at the top, flat
     - +13.97 ns, +13.713 ns
     - +13.97 ns, +13.713 ns
     - +13.97 ns, +13.713 ns
   * - partition views against flat timing
     - +0.005 / -0.006 ns
     - +0.005 / -0.006 ns
     - +0.005 / -0.006 ns
   * - SRAM read margin
     - +0.468 ns
     - +0.468 ns
     - +0.468 ns
   * - IR, top fed over all straps: top, summed
     - 1.000%, 0.222%
     - 1.001%, 0.222%
     - 1.001%, 0.222%
   * - IR, straps fed at their ends: top, summed
     - 1.206%, 0.406%
     - 1.207%, 0.406%
     - 1.207%, 0.406%
   * - power in ``func``: partition, top
     - 52.42, 245.64 mW
     - 52.43, 245.66 mW
     - 52.43, 245.66 mW
   * - power in ``bist``: partition, top
     - 29.65, 160.4 mW
     - 29.65, 160.36 mW
     - 29.65, 160.36 mW
   * - cells as placed: partition, top, all
     - 26,531, 23,630, 129,754
     - 26,996, 24,111, 132,095
     - 26,996, 24,111, 132,095
   * - spare cells left: partition, top
     - none
     - 465, 420
     - 465, 419
   * - top coverage, lines and branches
     - 97.75%, 97.08%
     - 97.82%, 97.23%
     - 98.12%, 97.39%
   * - mutants caught: partition, top (all; control logic)
     - 30 of 30, 29 of 30
     - 30 of 30, 29 of 30
     - 30 of 30 and 20 of 20; 29 of 30 and 18 of 20
   * - sign-off checks passed: partition, top
     - 29, 30
     - 30, 31 (frozen and levels added)
     - 29, 31 (the partition without frozen)
   * - sign-off's frozen figures at the top: cells added, removed, moved; nets rerouted
     - none
     - 437, 3, 0; 253
     - 2, 2, 0; 6
   * - masks changed against the release before
     - none
     - every layer
     - Metal2, Metal3, Metal4, Via1, Via2, Via3

The frozen figures of release 1.2 are the two revision tie cells that lost
their nets (removed) and the two that took them (added), each in its place,
and the six touched nets (record "Release 1.2 ECO").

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

  ok   build/release_1_2/antenna/rgn_path.lyrdb: 31 rules, no marker
  ok   build/release_1_2/antenna/rgn_top.lyrdb: 31 rules, no marker

Equivalence and the gate-level runs on the routed netlists (``make gate``)::

  ok   build/release_1_2/gate/eq/rgn_path_rtl (13 s, exit 0)
  ok   build/release_1_2/gate/eq/rgn_path_layout (1 s, exit 0)
  ok   build/release_1_2/gate/eq/rgn_top_rtl (3 s, exit 0)
  ok   build/release_1_2/gate/eq/rgn_top_layout (3 s, exit 0)
  ok   build/release_1_2/gate/eq/rgn_path_bad (1 s, exit 1)
  ok   run build/release_1_2/gate/bist/partition_bist.log (7 s, exit 0)
  ok   run build/release_1_2/gate/bist/partition_bist_fault.log (8 s, exit 0)
  ok   run build/release_1_2/gate/bist/top_bist.log (12 s, exit 0)
  ok   run build/release_1_2/gate/bist/top_bist_fault.log (11 s, exit 0)
  ok   expected failure build/release_1_2/gate/bist/partition_bad_compare.log (6 s, exit 0)
  ok   run build/release_1_2/gate/reset/top.log (2 s, exit 0)
  ok   expected failure build/release_1_2/gate/reset/top_bad_reset.log (2 s, exit 0)

The scan checks ended with ``scan-check PASS`` and ``scan-sim PASS``, each
after its own failing cases.

The partition's DEF and GDS are release 1.1's, byte for byte, and the top's
DEF and GDS are those of the development build. The hand-off folder of the
release run, as ``sha256sum`` gave it (run in ``build/release_1_2/handoff``
after ``make handoff``)::

  2e49fd94174f98dd6f6a11677b6ef1a7df8d5409e61e746d40b9afe4f7612ff1  rgn_path.def
  b669c3c915015a07d25ec4600b963c2dadeaa617086958f4b56a8c56590e0cd9  rgn_path.gds
  e12571898d769ed34cbe75882a495dc8fca2878b37b8f37f35fb57d9db898060  rgn_path.lef
  f7aeb8f46ca9f8d0a0b48e2374175205611b5e0d393e14d00ad5f4c6ffacf05e  rgn_path.v
  98f5c22eedf4cff4e465f6cb05aa4d24357430793193d726e46cda4d54e4dd6e  rgn_path_fast.spef
  e3d77f9fe311b44a3938646e8371fac1ac60e6d629ccf889a27b5af6f30e920d  rgn_path_fast_1p32V_m40C.lib
  6a5784fde741a27f160ef1223fae277ae567a2d2818048ce018f7220b2a55a31  rgn_path_pins.csv
  923aea3b04775335c7c82b8fbd3a0a40471110d1cd2cfed2723eef8ec6f2651c  rgn_path_scan.def
  b00a4e8f3e10188090ce3dfac6bf15487da7b3cbba3a6eee6abec14be0413513  rgn_path_scan.txt
  5d26dcd1de9d6fd09c15cf79bc894a1431db222486dfcb5cbf1244633283c4c9  rgn_path_slow.spef
  95751c6c3dd52ffc9b54f4ab3650792d628de4d38d3f4389753e6459d26af621  rgn_path_slow_1p08V_125C.lib
  3291cc6f76658af343e0b7a2d77418a1399e2fbd4551da977c0007fb0cdcd8f6  rgn_path_typ.spef
  68f4bd00c70d6911ed405cf3e77063c0553897d6d28a13ed990e8e0bceb4dbf9  rgn_path_typ_1p20V_25C.lib
  2561a59fb597ac51ca8cab5de9c8be708e33eb577c51baa7ea1126d64f8813d9  rgn_top.def
  108a0fb026140a7c739846bd707e1387777ba92ec91c62711c6c2abb841c5dfd  rgn_top.gds
  136b04e70a9ffdd3138fc0434962dd9bb18dfc17ea805a1c1c977bae30296836  rgn_top.lef
  91529a2e58047fd1aebce1ea823d9e341757a6273f8a5866b36d6e95135e992c  rgn_top.v
  5b23a7eeb0c35098097f287b63fbef2bd14fea5448465800ede7257898fe498d  rgn_top_fast.spef
  5c996c8e5a0908a94c2f55a0d391972aed8042b0697338feeeea1e8802820372  rgn_top_fast_1p32V_m40C.lib
  7e0fa2d96392bddb2be80129dba8d487f910142db6f02cc1a8b69089d6452053  rgn_top_pins.csv
  6af92238adaa388ff17cc51bdaf4099b2268b26af4de6ce9464b259ac408af67  rgn_top_scan.def
  4ef2d97623b4800466017c8ef7c3fb8f028b03b1483357c9a3d6effd95b28a42  rgn_top_scan.txt
  c6fa7a19e6aa80058031bf4d11e1ddc4ae21ab9cfd8a97c53044a4598936dd4a  rgn_top_shift_fast_1p32V_m40C.lib
  438e040b395cb49d14aed961c0cf6e67c8c304febbce7f4a1ed450713f1a7c62  rgn_top_shift_slow_1p08V_125C.lib
  435159206a667396890d73492e3633325a3d2f4d9dd521fa860234fd26312312  rgn_top_shift_typ_1p20V_25C.lib
  883d97579199fb62db46867ff6e975334bc862f76ceb98d4e5a4c9cd662b3293  rgn_top_slow.spef
  6f67f477a44785042158e21ace52c389683012f179775cbc1a939634502f0c36  rgn_top_slow_1p08V_125C.lib
  ecfba38a3a9d0d93444cfe417fb52855f46168783722094bcbda2b867c674b86  rgn_top_typ.spef
  22a242aecaa1ef2a7672c37126a613ce33585bee38acecf24cb4df45cc4c6d70  rgn_top_typ_1p20V_25C.lib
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
  e34c2e7858587ea0548fa3822daf3ffb76c4e010699b0f4779fc1ed7e147aed1  views_check.txt
