Release 1.3
===========

Release 1.3 of Cabinet-RGN is commit 799f4fc. Its layouts were built once on a
clean checkout of that commit, with ``build/`` empty, by ``make signoff`` and
then ``make handoff``, with the thread count at its default of 6.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff``
     - 164 min 50 s (shared machine)
     - releases 1.0 to 1.2 rebuilt from their own sources, every DEF byte for
       byte equal to its record; release 1.3 laid out from main's RTL;
       SIGNOFF PASS rgn_path_1_3-func (30 passed) and rgn_top_1_3-func (31
       passed), the frozen check of ports, pins, pin order and outline
       against release 1.2 at both levels among them; then flat timing,
       capture timing, the boundary comparison, the SRAM margin, power and
       IR in ``func`` and ``bist``, the IR sum, the end-fed IR runs, the
       stricter antenna deck (no marker at either level), equivalence, the
       gate-level BIST and reset runs, the scan check, the macro comparison
       and the spare share passed; the scan shift simulation passed every
       chain but ended with FAIL on its own failing case (below); the RTL
       comparison with release 1.2 passed at both levels; exit 2
   * - ``make handoff``
     - 19 s
     - every view of release 1.3 gathered in ``build/release_1_3/handoff``;
       views check and scan description passed

Two earlier release runs were stopped. The first, of commit f715175, failed
the partition's gate-level runs from random starts (seeds 1 and 3): a reset
held low from power-up has no falling edge, and the stores' pointers behind a
closed new gate kept their random values, so the first 36 cancelled samples
read zero. Commit ca00ccd opens every new gate in front of registers with an
asynchronous reset during reset. Its development build then read +0.220 ns on
``u_ctx_est_prev``'s reads against the SRAM margin of 0.325 ns, so its run
was stopped before the sign-off command ran, and commit 799f4fc asks the
partition's tree for a larger macro lead and keeps more slack in the
recovery (record "Power recovery").

The release 1.3 layouts of the run equal those of the development build from
which the records "Power recovery", "Capture timing" and the pictures take
their figures (DEF checksums below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, slow corner: partition, top, flat
     - +0.411, +0.745, +0.410 ns
     - +0.167, +0.182, +0.167 ns
   * - hold, fast corner: partition, top, flat
     - +0.065, +0.069, +0.065 ns
     - +0.064, +0.073, +0.064 ns
   * - scan shift setup at the top, flat
     - +13.97 ns, +13.713 ns
     - +13.696 ns, +13.675 ns
   * - capture, flat: setup, hold, worst crossing hold
     - +13.713, +0.065, +0.071 ns
     - +13.675, +0.064, +0.119 ns
   * - flat clock spread of all registers, slow corner
     - 0.386 ns
     - 0.361 ns
   * - partition views against flat timing
     - +0.005 / -0.006 ns
     - +0.002 / -0.003 ns
   * - SRAM read margin
     - +0.468 ns
     - +0.445 ns
   * - IR, top fed over all straps: partition, top, summed
     - 0.196%, 1.001%, 0.222%
     - 0.178%, 1.227%, 0.202%
   * - IR, straps fed at their ends: top, summed
     - 1.207%, 0.406%
     - 1.417%, 0.346%
   * - power in ``func``: partition, chip
     - 52.43, 245.66 mW
     - 47.60, 223.94 mW (target 208.8 mW, missed)
   * - power in ``bist``: partition, chip
     - 29.65, 160.36 mW
     - 25.44, 141.65 mW
   * - cells as placed: partition, top, all
     - 26,996, 24,111, 132,095
     - 28,338, 23,118, 136,470
   * - spare cells: partition, top (share)
     - 465, 419 (release 1.1's ECO groups)
     - 495, 405 (1.75% at each level)
   * - coverage, lines and branches: partition, top
     - 97.33% and 96.77%, 98.12% and 97.39%
     - 97.63% and 97.04%, 98.45% and 97.32% with the clock gates' tests;
       97.4% and 96.8%, 98.2% and 97.0% on the locked testbench alone
   * - mutants caught: partition, top (all; control logic)
     - 30 of 30 and 20 of 20; 29 of 30 and 18 of 20
     - 30 of 30 and 20 of 20; 29 of 30 and 18 of 20
   * - sign-off checks passed: partition, top
     - 29, 31
     - 30, 31
   * - masks changed against the release before
     - Metal2, Metal3, Metal4, Via1, Via2, Via3
     - every layer

Power by class, chip, ``func``, mW (record "Power recovery" for the
partition and the top apart):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2
     - release 1.3
   * - SRAM macros
     - 93.18
     - 93.22
   * - clock tree buffers and inverters
     - 29.15
     - 23.18
   * - clock gates
     - 0.41
     - 0.57
   * - register clock pins
     - 50.32
     - 34.24
   * - registers, other internal
     - 30.18
     - 30.01
   * - registers, output nets
     - 7.11
     - 6.71
   * - combinational logic
     - 35.27
     - 35.99
   * - total
     - 245.66
     - 223.94

The locked testbench's branch coverage at the top is below release 1.2's
(97.0% against 97.39%): two branches that it covered now sit behind new
gates that make them unreachable, and its misses are release 1.2's. The
sign-off command counts the clock gates' tests, which lift both levels above
release 1.2.

Lines of the project's checks. Flat timing of both levels (worst slack in
ns)::

  mode   corner setup_wns  setup_tns failing  hold_wns   hold_tns failing
  func   slow      0.167      0.000       0     0.149      0.000       0
  func   fast      2.042      0.000       0     0.064      0.000       0
  bist   slow      0.167      0.000       0     0.149      0.000       0
  bist   fast      2.042      0.000       0     0.064      0.000       0
  shift  slow     13.675      0.000       0     0.163      0.000       0
  shift  fast     17.430      0.000       0     0.064      0.000       0

The partition's views against flat timing (``make boundary-timing``)::

  mode  corner check  pins uncon ports clock optimist at                       pessimist at                       misses
  func  slow setup  1208   148    24     4   +0.002 u_path2/bist_start         -0.003 u_path2/bist_fail[1]         0
  func  fast hold   1208   148    24     4   +0.001 u_path2/sum_data[110]      -0.001 u_path2/cfg_ki[0]            0

IR drop with the top fed over all its straps (``make ir-sum``)::

  | variant | net | partition % | top at partition pins % | sum % | top worst % | rail worst % | verdict |
  | func | VDD | 0.1522 | 0.0235 (u_path0) | 0.1757 | 1.2267 | 1.2267 | ok |
  | func | VSS | 0.1777 | 0.0244 (u_path0) | 0.2022 | 0.4937 | 0.4937 | ok |
  | bist | VDD | 0.1111 | 0.0126 (u_path0) | 0.1237 | 0.2214 | 0.2214 | ok |
  | bist | VSS | 0.1405 | 0.0131 (u_path0) | 0.1536 | 0.1859 | 0.1859 | ok |
  PASS summed IR drop: 0 failed

IR drop with the top's straps fed only at their west and east ends (``make ir-ends``)::

  | func | VDD | 0.1522 | 0.1916 (u_path1) | 0.3438 | 1.4170 | 1.4170 | ok |
  | func | VSS | 0.1777 | 0.1686 (u_path0) | 0.3463 | 0.6659 | 0.6659 | ok |
  | bist | VDD | 0.1111 | 0.1027 (u_path3) | 0.2137 | 0.3633 | 0.3633 | ok |
  | bist | VSS | 0.1405 | 0.0905 (u_path0) | 0.2310 | 0.3451 | 0.3451 | ok |
  PASS summed IR drop: 0 failed

Capture timing (``make capture-timing``)::

  capture slow     13.675      0.000       0     0.163      0.000       0
  capture fast     17.430      0.000       0     0.064      0.000       0
  crossings fast core_fabric: 29 endpoints, worst hold 0.155, 0 failing
  crossings fast fabric_core: 24 endpoints, worst hold 0.119, 0 failing

The scan shift simulation's own failing case ties ``u_ctx_est_curr``'s
BIST_EN pins to a scan flop and expects the macro model to report an access
next to a change of BIST_EN. In release 1.3's chains the flop that it used,
``u_bist/bist_en``, never changed next to an access of that macro, so the
case passed and ``make scan-sim`` ended with FAIL::

  FAIL the testbench passed a macro whose BIST_EN follows a scan flop (build/release_1_3/scan/ungated/sim.txt)
  scan-sim FAIL

Commit e343609 takes the flop that follows the macro's own enable in its
chain, so that the access comes one cycle ahead of the change whatever the
chain order. On the development build of the same layouts it then reports::

  ungated macro found: 4 SRAM model messages, such as
  model: ERROR: ...u_ctx_est_curr/u_macro: port A access next to a change of A_BIST_EN
  scan-sim PASS

and on release 1.2's layouts it fails as it must too.

The chip's view against release 1.2 (``make chip-view-compare-1.3``, run on
the development build of the same layouts): both levels' LEF abstracts and
DEF pins are equal (348 and 373 pins, the pin order files too), and every
Liberty arc moved, 1,860 in the partition's three models and 3,906 in the
top's six, by up to 1.921 ns (``cfg_kp[3]``'s setup in the partition at the
slow corner) and 1.190 ns (``fabric_rst_n``'s setup in shift at the top). The
causes are the new layout of both levels, the partition's clock pins aimed
0.30 ns later, and the partition's ``time_*`` and ``cfg_*`` inputs and
``core_rst_n`` now reaching clock-gate enables; the moves that release 1.1's
ECO route caused are gone with the new routing. The comparison ends with
FAIL, since it was written for metal-only releases: it counts as faults the
partition's two new arcs (``core_rst_n``'s fall constraints against
``core_clk``, from the reset term of the new gates) and a new attribute
definition in the headers of the top's shift models. The full list is in
``build/chip_view_1_3/report.txt`` of such a run.


The masks of release 1.3, as ``sha256sum`` gave the hand-off folder of the
release run::

  9d2303c4c1e221fbb925fd96be0d8b632f27b2c0c04071e3a8275ac68f6e81cd  rgn_path.gds
  0160e73550102a02a2c029d29e8f0c7087bc2faf37f2f3497c53ea986884065b  rgn_top.gds
  3ba4df92c15e3e03d97a4eff742c29063def6542893177157df6dbb3674b59e0  rgn_path.def
  b91387f0b507e08c7b6bfbfbd11d83600a9fb2f915f074f69dedca1ab5b1a304  rgn_top.def
