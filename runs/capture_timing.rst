Capture timing
==============

In capture the tester holds ``test_mode`` at 1 and ``scan_en`` at 0 and pulses
``test_clk`` once, so every scan flop takes its functional data on the one
clock that the two clock muxes put on the core and the fabric trees. The
paths between the trees, which ``func`` and ``bist`` bound with
``set_max_delay`` and leave without a hold check, then launch and capture on
the same edge through two trees of different depth. No sign-off mode covered
them: ``shift`` times the scan paths alone, since ``scan_en`` at 1 selects the
scan inputs.

``sdc/rgn_top_capture.sdc`` times capture in the project's flat timing of both
levels. It puts ``test_clk`` at 40 ns on both trees with the uncertainties of
``shift`` (0.300 ns setup, 0.050 ns hold), holds ``test_mode`` at 1 and
``scan_en`` at 0, keeps the functional port budgets against ``test_clk`` and
the scan ports at their shift budgets of 16 ns, and bounds the resets as
``shift`` does, since the tester holds them released. It has no asynchronous
groups and no exception between the trees. ``make capture-timing`` reads the
routed netlists and SPEF of both levels, times setup and hold at the slow and
the fast corner, and fails on any negative slack. It also finds the registers
of each tree from its clock mux (``u_clocks/u_core_mux`` and
``u_clocks/u_fabric_mux``, each partition copy counting with the core tree)
and lists every endpoint of one tree fed from the other in
``capture/crossings.txt``.

Release 1.2
-----------

``make capture-timing`` on release 1.2's routed layouts, which ``make
capture-timing-1.2`` builds first, passed. Its netlists and SPEF lay beside a top DEF
and two GDS with the SHA-256 that the record "Release 1.2" gives. Each
session took 34 to 42 s at one thread.

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ns)
     - hold (ns)
     - failing endpoints
     - crossing endpoints
     - worst crossing hold (ns)
   * - slow
     - +13.713
     - +0.196
     - 0
     - 53
     - +0.343
   * - fast
     - +17.469
     - +0.065
     - 0
     - 53
     - +0.071

The worst setup is the recovery of a partition register from ``core_rst_n``,
and the worst hold (``u_path2/u_context/phase_write_data[28]`` into its phase
macro) is the partition path that also sets ``func``'s flat hold. Of the 53
crossing endpoints, 24 are fed from the fabric tree and 29 from the core
tree. The closest at the fast corner (ns):

.. list-table::
   :header-rows: 1

   * - endpoint
     - startpoint
     - hold
     - launch latency
     - capture latency
     - skew
     - data
   * - ``u_crossing/u_fabric_sync/first_stage[0]``
     - ``u_registers/bist_request``
     - +0.071
     - 0.866
     - 1.032
     - 0.166
     - 0.171
   * - ``u_crossing/u_fabric_sync/first_stage[1]``
     - ``u_registers/config_request``
     - +0.076
     - 0.861
     - 1.033
     - 0.172
     - 0.180
   * - ``u_crossing/cfg_kp[1]``
     - ``u_registers/config_hold[6]``
     - +0.123
     - 0.860
     - 1.033
     - 0.173
     - 0.238
   * - ``u_registers/u_core_sync/first_stage[2]``
     - ``u_crossing/bist_ack``
     - +0.191
     - 0.936
     - 0.958
     - 0.022
     - 0.150

The fabric tree reaches its registers 0.17 ns before the core tree reaches
``u_crossing``, and the synchronizer inputs sit next to their sources, so the
data path is the flop's clock-to-output alone. Hold is met only because the
tree builder, which builds the top's trees under the shift constraints
(record "Balancing the top's trees for shift"), put eleven buffers (0.53 ns)
on the test clock's branch ahead of the fabric mux::

   0.134 ^ input11618/X (sg13g2_buf_1)
   0.185 ^ clkbuf_0_net11604/X (sg13g2_buf_2)
   ...
   0.667 ^ clkbuf_leaf_0_net11604/X (sg13g2_buf_4)
   0.740 ^ u_clocks/u_fabric_mux/u_cell/X (sg13g2_mux2_2)
   0.866 ^ u_registers/bist_request$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)

against 0.246 ns at the core mux and 1.032 ns at the synchronizer. Nothing in
the flow checked that balance in capture, and a tree with other levels or
gates, as release 1.3 plans, can lose it.

The fix
-------

The fix belongs in the base layers: ``flow/common/capture_hold.tcl`` times
capture beside ``func`` in the top's layout sessions, so that their own hold
repairs mend capture too and hold each cell they add to ``func``'s setup. It
belongs twice in the top's flow of release 1.3:

* in ``flow/common/cts.tcl``, after ``estimate_parasitics -placement`` and the
  two clock reports, ahead of ``# electrical limits, setup, then hold at the
  fast corner``;
* in ``flow/common/post.tcl``, after the SPEF of each corner are read and
  ``set stage post``, ahead of ``# electrical limits and hold on the extracted
  wires``, before any cell is locked or added.

It replaces the session's default mode with ``func`` read again from
``$SDC``, adds ``capture`` with a scene for each of the session's corners on
the same libraries, and reads the routed stage's SPEF again under names of
its own, so the step must come before the first change to the netlist. The
stage's margins apply (0.1 ns at the top). The partition's flow does not take
it: a partition has a single tree, on which capture adds no path that
``bist`` does not time, and flat capture timing covers it. The step stops at
a level without a capture SDC. The flow of releases 1.0 to 1.2 does not
source it, so their layouts stay as they are.

``make capture-unbalanced`` tried the step on the top's placement of release
1.0, with the stage scripts copied and the two lines added. Built as the
release flow builds it, with the trees under shift
(``CAPTURE_TREE_SDC=sdc/rgn_top_shift.sdc``), and with the trees under
``func``, where the fabric tree misses its balance, the figures were as
below (ns). The column without the step ran the same stages on the same
placement with the stage scripts unchanged. The first column is the top of
the release 1.0 flow, with the capture figures of release 1.2, whose trees
are release 1.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 flow
     - trees under shift, with the step
     - trees under ``func``, without it
     - trees under ``func``, with the step
   * - capture hold before repair, after the tree (slow / fast)
     - not timed
     - -0.136 / -0.056
     - not timed
     - -1.210 / -0.697
   * - flat capture hold (slow / fast)
     - +0.196 / +0.065 (1.2)
     - +0.188 / +0.047
     - -1.742 / -0.724
     - +0.068 / +0.009
   * - capture endpoints failing (slow / fast)
     - 0 / 0 (1.2)
     - 0 / 0
     - 47 / 55
     - 0 / 0
   * - crossings failing, worst crossing hold at fast
     - 0, +0.071 (1.2)
     - 0, +0.096
     - 23, -0.724
     - 0, +0.326
   * - hold cells after the tree / on the routed layout
     - 192 / 81
     - 200 / 136
     - 621 / 68
     - 756 / 83
   * - top's final setup / hold in ``func``
     - +0.745 / +0.099
     - +0.679 / +0.069
     - +0.577 / +0.100
     - +0.599 / +0.098
   * - flat ``func`` setup at slow / hold at fast
     - +0.410 / +0.065
     - +0.410 / +0.048
     - not run
     - not run

With trees under ``func`` the 23 crossings failed by the skew alone (the
fabric tree 0.95 ns early at fast), and the other misses were 24 AHB-Lite
read data outputs and eight stream inputs against ``test_clk``'s mean
arrival. The step cured all of them, with four delay cells
(``sg13g2_dlygate4sd3_1``) on each crossing. With balanced trees it put one
cell on each of five crossings, the two synchronizer inputs among them,
which without it would keep +0.022 and +0.023 ns.

Failing case
------------

``make capture-timing-fails`` takes the capture repair off one crossing of a
repaired top (by default the one that ``make capture-unbalanced`` builds), in
a copy of its routed database, routes and extracts the copy again, and
requires ``make capture-timing`` on it to fail at the fast corner with that
crossing's endpoint missing hold. It picks the crossing whose hold would be
worst without the ``hold*`` cells on its path::

  ok   crossing_repair: flat timing: capture at fast misses a slack of 0.0 ns (setup 17.467886718749998, hold -0.5679269409179687)
  capture fast   fabric_core    u_crossing/u_fabric_sync/first_stage[0]$_DFF_PP0_/D        u_registers/bist_request$_DFFE_PP0P_/Q               -0.568    0.462    1.259   0.797   0.163 skew    40.021
  cells hold12139 hold12140 hold12141 hold12142

The four cells had given the path +0.388 ns, and the run foretold -0.569 ns
without them. Only that endpoint failed. On the top built with balanced trees
the target stops instead, because no crossing rests on its repair::

  capture unrepair: every crossing keeps its hold without its repair (best u_crossing/u_fabric_sync/first_stage[0]$_DFF_PP0_/D, 0.022 ns)

Release 1.3
-----------

Release 1.3's top keeps its trees built under the shift constraints and its
flow does not source the capture step. ``make capture-timing`` on its layouts
(commit 799f4fc, the build of the release run)::

  capture slow     13.675      0.000       0     0.163      0.000       0
  capture fast     17.430      0.000       0     0.064      0.000       0
  crossings fast core_fabric: 29 endpoints, worst hold 0.155, 0 failing
  crossings fast fabric_core: 24 endpoints, worst hold 0.119, 0 failing

The worst hold in capture is a partition path, the same one that sets
``func``'s flat hold, and every crossing keeps at least +0.119 ns, so no
crossing needs a repair in release 1.3. Whether any crossing rests on a hold
cell in release 1.3 was not tried (``make capture-timing-fails
CAPTURE_REPAIRED=build/release_1_3``).

Not covered
-----------

* With the step, the top's ``func`` hold after routing came out at +0.069 ns
  and flat ``func`` hold at +0.048 ns, against +0.099 and +0.065 ns without
  it, and top setup at +0.679 against +0.745 ns. Both pass. The worst paths
  are a stream input and a reset path with no capture cell on them, so the
  change is put down to the different routing, not traced further.
* Capture also times hold at the slow corner and setup at the fast one, and
  the scan data pins of the scan flops, whose checks in the library do not
  depend on ``scan_en``. Both were clean on every layout above.
* The two lockup latches between the trees appear in the crossing list with
  their scan paths, which leave on the falling edge (+20.5 ns of hold).
* The macros stay idle in test mode, so their outputs are not captured and
  no macro path is a crossing.
* The figures come from the layout tool's timer, not the sign-off command's.
