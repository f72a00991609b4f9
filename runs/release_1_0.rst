Release 1.0
===========

Release 1.0 of Cabinet-RGN is commit 8d37b1b. It was built once on a clean
checkout of that commit, with ``build/`` empty, by ``make signoff`` and then
``make handoff``, with the thread count at its default of 6.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff``
     - 61 min 51 s
     - both levels built from the RTL to routed GDS, parasitics and views;
       SIGNOFF PASS rgn_path-func (29 passed) and rgn_top-func (30 passed);
       flat timing, boundary timing, SRAM margin, power and IR in ``bist``,
       the IR sum, the end-fed IR runs and the stricter antenna deck passed
   * - ``make handoff``
     - 22 s
     - every view gathered in ``build/handoff``; views check passed

The routed DEF and GDS of both levels are byte for byte equal to those of
the closure run (commit c633271), and ``runs/signoff.csv`` from the release
run equals the closure run's line for line. The verdict lines are in
``runs/signoff_rgn_path.rst`` and ``runs/signoff_rgn_top.rst``.

Lines of the project's checks in the release run's log. Flat timing of both
levels (``make flat-timing``, worst slack in ns)::

  mode   corner setup_wns  setup_tns failing  hold_wns   hold_tns failing
  func   slow      0.410      0.000       0     0.196      0.000       0
  func   fast      2.160      0.000       0     0.065      0.000       0
  bist   slow      0.410      0.000       0     0.196      0.000       0
  bist   fast      2.160      0.000       0     0.065      0.000       0
  shift  slow     13.714      0.000       0     0.196      0.000       0
  shift  fast     17.469      0.000       0     0.065      0.000       0

The partition's views against flat timing (``make boundary-timing``, ns)::

  mode  corner check  pins uncon ports clock optimist at                       pessimist at                       misses
  func  slow setup  1208   148    24     4   +0.001 u_path2/time_chip[2]       -0.006 u_path0/cfg_ki[0]            0
  func  slow hold   1208   148    24     4   +0.005 u_path0/cfg_ki[0]          -0.002 u_path0/sym_ready            0
  func  fast setup  1208   148    24     4   +0.001 u_path0/cfg_ki[4]          -0.004 u_path0/cfg_ki[0]            0
  func  fast hold   1208   148    24     4   +0.004 u_path0/cfg_ki[0]          -0.001 u_path2/cfg_ki[4]            0
  bist  slow setup  1208   148    24     4   +0.001 u_path2/time_chip[2]       -0.006 u_path0/cfg_ki[0]            0
  bist  slow hold   1208   148    24     4   +0.005 u_path0/cfg_ki[0]          -0.002 u_path0/sym_ready            0
  bist  fast setup  1208   148    24     4   +0.001 u_path0/cfg_ki[4]          -0.004 u_path0/cfg_ki[0]            0
  bist  fast hold   1208   148    24     4   +0.004 u_path0/cfg_ki[0]          -0.001 u_path2/cfg_ki[4]            0
  shift slow setup  1204   148    28     4   +0.001 u_path2/time_chip[9]       -0.006 u_path0/cfg_ki[0]            0
  shift slow hold   1204   152    24     4   +0.005 u_path0/cfg_ki[0]          -0.002 u_path0/sym_ready            0
  shift fast setup  1204   148    28     4   +0.001 u_path1/cfg_ki[4]          -0.004 u_path0/cfg_ki[0]            0
  shift fast hold   1204   152    24     4   +0.004 u_path0/cfg_ki[0]          -0.001 u_path2/cfg_ki[4]            0

IR drop with the top fed over all its straps (``make ir-sum``)::

  limit: 3% of the supply per rail, 1.5% in the partition and 1.5% at the top
  | variant | net | partition % | top at partition pins % | sum % | top worst % | rail worst % | verdict |
  |---|---|---|---|---|---|---|---|
  | func | VDD | 0.1964 | 0.0259 (u_path0) | 0.2223 | 1.0005 | 1.0005 | ok |
  | func | VSS | 0.1944 | 0.0269 (u_path0) | 0.2213 | 0.5339 | 0.5339 | ok |
  func: each partition copy draws 52.42 mW in the top's grid
  | bist | VDD | 0.1489 | 0.0147 (u_path0) | 0.1636 | 0.2586 | 0.2586 | ok |
  | bist | VSS | 0.1807 | 0.0153 (u_path0) | 0.1960 | 0.2047 | 0.2047 | ok |
  bist: each partition copy draws 29.65 mW in the top's grid
  PASS summed IR drop: 0 failed

IR drop with the top's straps fed only at their west and east ends (``make ir-ends``)::

  limit: 3% of the supply per rail, 1.5% in the partition and 1.5% at the top
  | variant | net | partition % | top at partition pins % | sum % | top worst % | rail worst % | verdict |
  |---|---|---|---|---|---|---|---|
  | func | VDD | 0.1964 | 0.2095 (u_path1) | 0.4059 | 1.2064 | 1.2064 | ok |
  | func | VSS | 0.1944 | 0.1842 (u_path0) | 0.3786 | 0.7202 | 0.7202 | ok |
  func: each partition copy draws 52.42 mW in the top's grid
  | bist | VDD | 0.1489 | 0.1212 (u_path3) | 0.2701 | 0.4159 | 0.4159 | ok |
  | bist | VSS | 0.1807 | 0.1043 (u_path0) | 0.2851 | 0.3648 | 0.3648 | ok |
  bist: each partition copy draws 29.65 mW in the top's grid
  PASS summed IR drop: 0 failed

The stricter antenna deck (``make antenna-strict``)::

  ok   build/antenna/rgn_path.lyrdb: 31 rules, no marker
  ok   build/antenna/rgn_top.lyrdb: 31 rules, no marker

The hand-off folder of the release run, as ``sha256sum`` gave it (run in
``build/handoff`` after ``make handoff``)::

  d2aeded005b400a84ebb4660e39e7f0cd2ceb458cecca2b6794ca3780a64a6ca  rgn_path.def
  6e1025d3f432e693b76ff6f14d90e39e0e8a02ec0ff361cc2b566e883e7c2104  rgn_path.gds
  e12571898d769ed34cbe75882a495dc8fca2878b37b8f37f35fb57d9db898060  rgn_path.lef
  fb55a653da5d87dc3ef542fe934c073d4c86b6cd34e3d1cc29883e4bbeac17a8  rgn_path.v
  6c7fcf76b0ca83d6994f8ca7a8545f2ccad40e1fed06e1787324464be1adfd4e  rgn_path_fast.spef
  af0ecef9111021a79bc4e584f5059becef97ceb22bb95b7e700ee818d39f0548  rgn_path_fast_1p32V_m40C.lib
  6a5784fde741a27f160ef1223fae277ae567a2d2818048ce018f7220b2a55a31  rgn_path_pins.csv
  923aea3b04775335c7c82b8fbd3a0a40471110d1cd2cfed2723eef8ec6f2651c  rgn_path_scan.def
  b00a4e8f3e10188090ce3dfac6bf15487da7b3cbba3a6eee6abec14be0413513  rgn_path_scan.txt
  2e8ec0a3648a5fcb5d4b2aabe3b7178a2efb698c86711f2ec0724ec0ac697f5b  rgn_path_slow.spef
  4af83ee0cdb10e3d138237f2a26b83492c530f503d2166704a5467a42a6f35d5  rgn_path_slow_1p08V_125C.lib
  55831cc9304fd2cc0d305b8ea5de6992f0591952b93534d2863f6b91d8775324  rgn_path_typ.spef
  133f78cdcb7374028f082e96fcc38f8bc661251bad9f9d55ed217337be76271b  rgn_path_typ_1p20V_25C.lib
  198ec82f32b3c902eb7cf0e49b19427e987754f712d26b23751d9b6da88741bf  rgn_top.def
  f4a37369351a7aba674f20777b6813c0a50036921f3d4a7eb42b4bd23f4ea57b  rgn_top.gds
  ea4d2b40fb51c23d871bf4e3af7d8e417b7a94afbe7fa554683d556d0021251f  rgn_top.lef
  883fdd01b8b764185959bc349f6f83ba4daba9c8f1e9595017700bfd11cc42af  rgn_top.v
  53e6a45a3f27ad25f45b495862bb48613bbd67afeb9013548c53ed8ca489103f  rgn_top_fast.spef
  8d6ccfcd5408f81bbdf94096a21270d3912976b4edad0926e990c1cbe8f83827  rgn_top_fast_1p32V_m40C.lib
  7e0fa2d96392bddb2be80129dba8d487f910142db6f02cc1a8b69089d6452053  rgn_top_pins.csv
  6af92238adaa388ff17cc51bdaf4099b2268b26af4de6ce9464b259ac408af67  rgn_top_scan.def
  4ef2d97623b4800466017c8ef7c3fb8f028b03b1483357c9a3d6effd95b28a42  rgn_top_scan.txt
  3d74f994392473bcbfc129671ec4b4bd1b8132c928983c84262c86a35cbc229e  rgn_top_shift_fast_1p32V_m40C.lib
  8cf7a3a7b23dfa1f4d82b55c65ba4162e66fd2ef8eff4f150306b411048ec9a7  rgn_top_shift_slow_1p08V_125C.lib
  39e531637bd177df977f18143ff74f33835dfdc2f8c1c406bf0c0870abdf08b3  rgn_top_shift_typ_1p20V_25C.lib
  344e183166ec46cd52310c46bd462d7ef6ed7f9b82ef5273a240062ae74d9071  rgn_top_slow.spef
  d91143d3cf520f47a93578ef5b56aa3aa0eef37f8427c7b1bf68dac2914b5598  rgn_top_slow_1p08V_125C.lib
  0161fc9b84f0311eb387ea80dd1cd5bbd5860d0c5c9c4225c59519497ba8e969  rgn_top_typ.spef
  cda9f5f08977967b87cb5d64651a4c362afd33be04c04e0388609a65568bde7b  rgn_top_typ_1p20V_25C.lib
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
  7c1aae57cf8c7feb5e0b8a354bc463c53645417fe279f147435d924889f85a3b  views_check.txt
