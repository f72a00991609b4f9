Release 2.0
===========

Release 2.0 of Cabinet-RGN is commit b33e31a. It lays release 1.3's RTL out
again at both levels in the compact outline (record "Compact outline"). Its
layouts were built once on a clean checkout of that commit, with ``build/``
empty, by ``make signoff`` and then ``make handoff``, with the thread count at
its default of 6. The machine also carried the repeated run of release 1.3
and, in its last 16 minutes, a CI run.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff``
     - 144 min 6 s (shared machine)
     - releases 1.3 and 2.0 laid out from main's RTL, release 1.3's DEF and
       GDS byte for byte equal to its record; SIGNOFF PASS
       rgn_path_2_0-func (30 passed) and SIGNOFF OPEN rgn_top_2_0-func (30
       passed, the gate-level simulation open as a tool row), the area
       goals and the frozen check of ports and pin order against release
       1.3 at both levels among them; then flat timing, the boundary
       comparison, the SRAM margin, power and IR in ``func`` and ``bist``,
       the IR sum, the end-fed IR, the stricter antenna deck (no marker at
       either level), equivalence, the gate-level BIST and reset runs, the
       scan check and simulation, capture timing, the macro clock leads of
       releases 2.0 and 1.3, the floorplan, utilization (the top open as
       listed) and spare checks passed; the reset's arrival at the
       partitions failed at two copies (below); exit 2
   * - ``make handoff``
     - 21 s
     - every view of release 2.0 gathered in ``build/release_2_0/handoff``;
       views check and scan description passed
   * - ``make handoff-1.3 chip-view-compare-2.0``
     - 43 s
     - PASS at both levels: ports, pin shapes and layers, pin edges and
       pin order kept, 717 pins moved as their causes state, all 5,766
       arcs moved

The release layouts equal those of the development build from which the
records "Compact outline", "Worst paths of release 2.0", "Chip view of
release 2.0" and the pictures take their figures (DEF checksums below).

The reset check
---------------

``make reset-arrival`` measured the top's reset at the partitions'
``core_rst_n`` 3.061 ns after ``u_path0``'s mean clock and 3.113 ns after
``u_path1``'s, against the partition's budget of 3.0 ns, while flat recovery
passes with +1.269 ns. The record "Reset into the partitions" had measured
release 2.0 at 2.116 ns before the top was laid out again in commit c821edd,
and its section "Release run" gives the new figures and the next steps. The
run's exit 2 comes from this check alone; R8-5 stays open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
   * - die, partition (um2)
     - 6,960,367, 1,435,428
     - 6,255,837 (1.406:1), 1,273,268 (goals 6,264,000 and 1,292,000)
   * - setup, slow corner: partition, top, flat
     - +0.167, +0.182, +0.167 ns
     - +0.170, +0.121, +0.121 ns
   * - hold, fast corner: partition, top, flat
     - +0.064, +0.073, +0.064 ns
     - +0.055, +0.050, +0.055 ns
   * - scan shift setup, flat
     - +13.675 ns
     - +13.464 ns
   * - capture, flat: setup, hold, worst crossing hold
     - +13.675, +0.064, +0.119 ns
     - +13.464, +0.055, +0.089 ns
   * - flat clock spread of all registers, slow corner
     - 0.361 ns
     - 0.263 ns
   * - partition views against flat timing
     - +0.002 / -0.003 ns
     - +0.016 / -0.016 ns (``u_path3/cfg_ki[4]``)
   * - SRAM read margin (flow's final timing)
     - +0.445 ns
     - +0.735 ns
   * - macro clock leads over read registers, slow
     - 0.230 to 0.468 ns
     - 0.256 to 0.472 ns
   * - reset at ``core_rst_n`` after the copy's mean clock, worst copy
     - 3.376 ns (budget 3.0)
     - 3.113 ns (budget 3.0)
   * - IR, top fed over all straps: partition, top, summed
     - 0.178%, 1.227%, 0.202%
     - 0.187%, 0.308%, 0.214%
   * - IR, straps fed at their ends: top, summed
     - 1.417%, 0.346%
     - 0.476%, 0.386%
   * - power in ``func``: partition, chip
     - 47.60, 223.94 mW
     - 46.84, 220.09 mW
   * - power in ``bist``: partition, chip
     - 25.44, 141.65 mW
     - 24.30, 136.80 mW
   * - cells as placed: partition, top, all
     - 28,338, 23,118, 136,470
     - 27,727, 23,165, 134,073
   * - utilization, routed: partition, top
     - 64.5%, 63.7% (target 62%)
     - 72.35%, 66.94% (target 72%, the top listed)
   * - spare cells: partition, top (share)
     - 495, 405 (1.75%)
     - 480, 405 (1.73%, 1.75%)
   * - scan chains
     - 3 x 1,023 to 1,025 per partition, 4 x 1,485 to 1,488 at the top
     - the same
   * - coverage, locked testbench alone: partition, top
     - 97.4% and 96.8%, 98.2% and 97.0%
     - the same
   * - mutants caught: partition, top (all; control logic)
     - 30 of 30 and 20 of 20; 29 of 30 and 18 of 20
     - the same
   * - sign-off checks passed: partition, top
     - 30, 31
     - 30, 30 and gatesim open

The top's drop fell from 1.227% to 0.308%, with about the same power in the
top's own cells (32.73 against 33.54 mW). Where release 1.3's worst point lay
and why release 2.0's grid drops less was not traced.

Power by class, chip, ``func``, mW, from ``make power-breakdowns`` on the
release run's power runs (four partition copies and the top):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3
     - release 2.0
     - change
   * - SRAM macros
     - 93.22
     - 93.07
     - -0.15
   * - clock tree buffers and inverters
     - 23.18
     - 19.27
     - -3.91
   * - clock gates
     - 0.57
     - 0.57
     - 0.00
   * - register clock pins
     - 34.24
     - 34.07
     - -0.17
   * - registers, other internal
     - 30.01
     - 30.00
     - -0.01
   * - registers, output nets
     - 6.71
     - 6.86
     - +0.15
   * - combinational logic
     - 35.99
     - 36.22
     - +0.23
   * - total
     - 223.94
     - 220.09
     - -3.85

The shorter trees of the smaller outline take 3.9 mW, and the rest moves by
less than 0.3 mW in each class.

Lines of the project's checks
-----------------------------

Flat timing of both levels (worst slack in ns)::

  mode   corner setup_wns  setup_tns failing  hold_wns   hold_tns failing
  func   slow      0.121      0.000       0     0.194      0.000       0
  func   fast      2.190      0.000       0     0.055      0.000       0
  bist   slow      0.121      0.000       0     0.194      0.000       0
  bist   fast      2.190      0.000       0     0.055      0.000       0
  shift  slow     13.464      0.000       0     0.161      0.000       0
  shift  fast     17.362      0.000       0     0.055      0.000       0

The partition's views against flat timing (``make boundary-timing``)::

  mode  corner check  pins uncon ports clock optimist at                       pessimist at                       misses
  func  slow setup  1208   148    24     4   +0.002 u_path1/cfg_kp[0]          -0.016 u_path3/cfg_ki[4]            0
  func  slow hold   1208   148    24     4   +0.016 u_path3/cfg_ki[4]          -0.003 u_path3/chip_data[10]        0

IR drop with the top fed over all its straps (``make ir-sum``)::

  | func | VDD | 0.1872 | 0.0266 (u_path0) | 0.2138 | 0.2105 | 0.2138 | ok |
  | func | VSS | 0.1388 | 0.0210 (u_path0) | 0.1598 | 0.3076 | 0.3076 | ok |
  | bist | VDD | 0.1702 | 0.0138 (u_path2) | 0.1840 | 0.2120 | 0.2120 | ok |
  | bist | VSS | 0.1296 | 0.0109 (u_path0) | 0.1405 | 0.1884 | 0.1884 | ok |
  PASS summed IR drop: 0 failed

IR drop with the top's straps fed only at their west and east ends (``make ir-ends``)::

  | func | VDD | 0.1872 | 0.1983 (u_path0) | 0.3855 | 0.4044 | 0.4044 | ok |
  | func | VSS | 0.1388 | 0.1672 (u_path0) | 0.3060 | 0.4756 | 0.4756 | ok |
  | bist | VDD | 0.1702 | 0.1061 (u_path2) | 0.2763 | 0.4248 | 0.4248 | ok |
  | bist | VSS | 0.1296 | 0.0882 (u_path3) | 0.2177 | 0.3591 | 0.3591 | ok |
  PASS summed IR drop: 0 failed

Capture timing (``make capture-timing``)::

  capture slow     13.464      0.000       0     0.161      0.000       0
  capture fast     17.362      0.000       0     0.055      0.000       0
  crossings fast fabric_core: 24 endpoints, worst hold 0.089, 0 failing

Masks
-----

The masks of release 2.0, as ``sha256sum`` gave the hand-off folder of the
release run::

  c0d50fac1ad3236ecea8825a0e81782a10a687761315ef5f502c6bf435e0c315  rgn_path.gds
  9a9b64be7f8ddb28852053e7d2da5e7a97164127630f7b3497e9f1ce5197365b  rgn_top.gds
  f02a03b8102cec43f368750f1f502db33f6ef3be2b21fc65f9b9c3dfe61c9e71  rgn_path.def
  cd9ea2139c39e67c50873220b6da8e5e5bf6e52346aec83de40403aed72a7e0b  rgn_top.def

Release 1.3's layouts in the same run::

  3ba4df92c15e3e03d97a4eff742c29063def6542893177157df6dbb3674b59e0  release_1_3/rgn_path/final/rgn_path.def
  b91387f0b507e08c7b6bfbfbd11d83600a9fb2f915f074f69dedca1ab5b1a304  release_1_3/rgn_top/final/rgn_top.def

Not run
-------

* ``make signoff`` does not rebuild releases 1.0 to 1.2; the record "Release
  1.3, repeated run" rebuilt them on commit 75b5779, each equal to its record.
* The top's IR drop was not traced to explain its fall from release 1.3.
