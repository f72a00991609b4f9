Partition timing views against flat timing
==========================================

The top is timed with the Liberty views of ``rgn_path``, one for each corner,
written from the routed partition with its parasitics and without the drivers
of its own SDC. ``make boundary-timing`` checks these views against the flat
layout. For every port pin of ``u_path0`` to ``u_path3`` it takes the worst
setup and the worst hold slack of the paths through that pin, once with the
top's netlist and the views and once with both netlists and both levels'
parasitics, in ``func``, ``bist`` and ``shift`` at the slow and fast corners.
The difference is the slack with the views minus the flat slack, so a positive
difference means that the view is optimistic. Each side runs in its own session
of the layout tool's timer, four at a time, and the whole run takes about
two minutes.

The run fails with a message that starts with ``boundary timing:`` if the view
is more than 0.020 ns optimistic at any pin, if a pin has paths in one session
and none in the other, or if a session cannot read or link its inputs or finds
a driver without parasitics. The tables for each mode and corner are in
``build/boundary/flat/MODE_CORNER/setup.txt`` and ``hold.txt``, sorted from
the most optimistic pin down, and the summary is in
``build/boundary/boundary_timing.txt``.

Paths compared
--------------

Only paths between registers or macros are compared: from a top register into
a partition input, and from a partition register out to a top register. A path
between a partition pin and a top port is listed as "top port paths only" and
not compared, because the port budgets count from the mean clock arrival (see
the timing plan, Port budgets), which the flat session takes over the
registers of both levels and the view session over the top's registers alone.
Such a path therefore moves with the reference and not with the view. The
three ``scan_in`` and three ``scan_out`` pins of every copy have only such
paths in every mode, and ``core_rst_n`` in ``shift`` has one for setup.

The clock pin ``core_clk`` of every copy is not compared. The internal
insertion delay that the view holds enters every compared path. Of each copy's
bus inputs, 35 bits are not read by the partition (``chip_data``, ``sym_data``
and ``est_data``), and these have no path in either session, nor do
``test_mode`` and ``scan_en``, which are held by case analysis.

Result
------

The views of the current build agree with flat timing within 6 ps in every
mode and corner, with no miss. The three modes give the same figures, though
the pin that sets a few of them differs in ``shift``.

.. list-table::
   :header-rows: 1

   * - modes
     - corner
     - check
     - pins compared
     - most optimistic (ns)
     - most pessimistic (ns)
     - misses
   * - ``func``, ``bist``
     - slow
     - setup
     - 1,208
     - +0.001 (``u_path2/time_chip[2]``)
     - -0.006 (``u_path0/cfg_ki[0]``)
     - 0
   * - ``func``, ``bist``
     - slow
     - hold
     - 1,208
     - +0.005 (``u_path0/cfg_ki[0]``)
     - -0.002 (``u_path0/sym_ready``)
     - 0
   * - ``func``, ``bist``
     - fast
     - setup
     - 1,208
     - +0.001 (``u_path0/cfg_ki[4]``)
     - -0.004 (``u_path0/cfg_ki[0]``)
     - 0
   * - ``func``, ``bist``
     - fast
     - hold
     - 1,208
     - +0.004 (``u_path0/cfg_ki[0]``)
     - -0.001 (``u_path2/cfg_ki[4]``)
     - 0
   * - ``shift``
     - slow
     - setup
     - 1,204
     - +0.001 (``u_path2/time_chip[9]``)
     - -0.006 (``u_path0/cfg_ki[0]``)
     - 0
   * - ``shift``
     - slow
     - hold
     - 1,204
     - +0.005 (``u_path0/cfg_ki[0]``)
     - -0.002 (``u_path0/sym_ready``)
     - 0
   * - ``shift``
     - fast
     - setup
     - 1,204
     - +0.001 (``u_path1/cfg_ki[4]``)
     - -0.004 (``u_path0/cfg_ki[0]``)
     - 0
   * - ``shift``
     - fast
     - hold
     - 1,204
     - +0.004 (``u_path0/cfg_ki[0]``)
     - -0.001 (``u_path2/cfg_ki[4]``)
     - 0

The views are written in ``func`` only. In ``bist`` and ``shift`` the top
is timed with the same views, and the register paths across the boundary
agree as closely as in ``func``.

The run read the build finished at 03:54 UTC on 2026-12-23, made with the
flow files as of commit 15c1551:

.. list-table::
   :header-rows: 1

   * - input
     - file
     - written (UTC)
   * - netlists
     - ``build/rgn_path/final/rgn_path.v``, ``build/rgn_top/final/rgn_top.v``
     - 03:29, 03:54
   * - parasitics, slow and fast
     - ``build/rgn_path/final/rgn_path_{slow,fast}.spef``,
       ``build/rgn_top/final/rgn_top_{slow,fast}.spef``
     - 03:29, 03:54
   * - partition views
     - ``build/rgn_path/views/rgn_path_slow_1p08V_125C.lib``,
       ``rgn_path_fast_1p32V_m40C.lib``
     - 03:53
   * - constraints
     - ``sdc/rgn_top_func.sdc``, ``rgn_top_bist.sdc``, ``rgn_top_shift.sdc``
       and the files they source
     - committed

The parasitics are the flow's own extraction (see Flow timing against
sign-off). At both levels and both corners they are identical, line for line
except the date, to the sign-off command's extraction of the same layouts: the
partition's from its sign-off run of 04:03, the top's from ``signoff run
signoff/rgn_top.toml --only parasitics`` of 04:07.

Miss on the previous views
--------------------------

On the layouts of commit 3509dbd, as ``make handoff`` gathered them, the same
check failed in every mode and corner. The views had been written from the
layout tool's own extraction (nominal capacitance and 2 ohm via cuts), while
the flat session read the sign-off run's parasitics (20 ohm cuts, capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one). In the sign-off
parasitics the partition's clock tree and port wires are slower, at both
corners, so every partition register is clocked later than its view said.
Outputs therefore looked better for setup and inputs better for hold.

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - previous views, most optimistic (ns)
     - misses
     - current views, most optimistic (ns)
     - misses
   * - slow
     - setup
     - +0.135 (``u_path3/sym_ready``)
     - 568
     - +0.001
     - 0
   * - slow
     - hold
     - +0.091 (``u_path1/bist_start``)
     - 590
     - +0.005
     - 0
   * - fast
     - setup
     - +0.045 (``u_path2/est_ready``)
     - 31
     - +0.001
     - 0
   * - fast
     - hold
     - +0.065 (``u_path2/est_data[9]``)
     - 652
     - +0.004
     - 0

The misses are those of ``func``. ``bist`` had the same, and ``shift`` 4 fewer
for hold.

At ``u_path3/sym_ready``, slow corner, setup, the view gives 1.969 ns from
its ``core_clk`` pin to the output. In the flat session the register behind
the pin is clocked 1.26 ns after that pin, and the output reaches the pin
0.134 ns later than the view says:

.. list-table::
   :header-rows: 1

   * - point of the launch path
     - view session (ns)
     - flat session (ns)
   * - ``u_path3/core_clk`` (flat: the first tree buffer's input)
     - 1.018
     - 1.019
   * - ``u_path3/u_symbol_queue/in_ready$_DFF_PN0_/CLK``
     -
     - 2.279
   * - ``u_path3/sym_ready``
     - 2.986
     - 3.120
   * - setup slack at ``u_sym_splitter/g_path[3].u_path_queue/head_data[55]``
     - 2.411
     - 2.276

With the partition's own extraction (the one its views were written from) in
the flat session as well, the previous views agreed within +0.004 and
-0.005 ns in ``func`` at both corners, so the timing model itself was sound
and the parasitics were the whole cause. The flow now writes each corner's
view from that corner's parasitics, extracted as sign-off extracts them, which
is what the current run confirms.

Failing cases
-------------

``make boundary-timing-fails`` runs the check on four bad inputs, and each
must fail with its message:

.. list-table::
   :header-rows: 1

   * - case
     - input
     - message
   * - ``slow_view_at_fast``
     - the slow view read at the fast corner
     - ``func at fast, 1093 faults``, hold up to 1.457 ns optimistic
       (``u_path0/bist_fail[4]``)
   * - ``fast_view_from_slow_parasitics``
     - a fast view written by ``flow/common/views.tcl`` from the slow
       corner's parasitics
     - ``func at fast, 828 faults``, hold up to 0.083 ns optimistic
       (``u_path1/sym_ready``)
   * - ``pin_without_arcs``
     - the slow view with the arcs of ``chip_valid`` removed
     - ``setup at u_path0/chip_valid has a path in the flat session only``
   * - ``missing_spef``
     - an absent partition SPEF
     - ``build/boundary/bad/none.spef is missing``

A fast view written with the slow corner's libraries also loaded, as the
sign-off command's closing notes warn, cannot be made with the current
layout tool, whose timing model writer refuses to run while more than one
corner is loaded.

Not checked
-----------

The typical corner, the paths between partition pins and top ports named
above, and the top's own views were not compared. Both sessions run in the
layout tool's timer, as flat timing does, and not in the sign-off command's.
