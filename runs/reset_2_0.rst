Reset into the partitions
=========================

The top's core reset synchronizer (``u_clocks/u_core_reset``) releases the
synchronized reset from its second stage, through the test-mode bypass mux, to
the top's own registers and to ``core_rst_n`` of the four partition copies.
Inside a copy the reset reaches 129 asynchronous reset pins through 30
buffers. The partition's constraints give ``core_rst_n`` an input budget of
3.0 ns late and 0.0 ns early, counted from the mean clock arrival at the
partition's registers (timing plan, Port budgets). The record "Clock trees
and sizing recovery for release 1.3" gives about 3.3 ns for the top's part,
on release 1.0's layouts, and flat timing passed there only because the partition's own reset
buffers are fast. This record measures the reset on releases 1.0, 1.3 and 2.0.

Measurement
-----------

``make reset-arrival`` reads both routed netlists and both levels' extracted
parasitics into one flat session, one for each mode and corner, and for every
copy gives these figures, all in ns:

* the copy's mean clock arrival, over its rising-edge registers and midway
  between early and late arrival, as the partition's constraints take it;
* the late arrival of the rising reset at the copy's first cells behind
  ``core_rst_n`` and at the top's driver of the pin, and the early arrival at
  the first cells, each counted from that mean;
* the margin to the budget, and the delay from the pin to the register of the
  worst recovery path;
* the worst recovery and removal slack of the paths from the synchronizer
  through the pin into the copy's reset pins, and the arrival at which the
  recovery slack would reach zero.

The arrival at the first cells takes the whole wire into the partition, so it
is a few ps later than the arrival at the pin itself (6 ps on u_path0 of
release 1.0). The run fails when a late arrival is over the budget, an early
arrival is under the hold budget, a recovery or removal check misses, or when
a session cannot read its inputs. The budget is read from the partition's
constraints. ``make reset-arrival-fails`` shows five bad inputs failing (a
budget of 1.0 ns, a hold budget of 5.0 ns, no budget, a synchronizer name that
matches nothing, and a layout without the partition's parasitics), in 64 s.

Release 1.0's layouts were copied into the build tree's ``rgn_top/final`` and
``rgn_path/final``, and releases 1.3 and 2.0 into ``release_1_3`` and
``release_2_0``. ``make reset-arrival`` and ``make reset-arrival-releases``
(release 1.3 and 2.0 through their ``_GIVEN`` variables) ran at commit
e49d463. Each session takes about 20 s, and ``func`` and ``bist`` at the slow
corner take 40 s for one release.

::

   layouts build/release_2_0, budget 3.0 ns late and 0.0 ns early, ns from each copy's mean clock
   mode  corner copy        mean  driver   early  arrival   budget  margin  inside  recovery   removal zero_slack  ends
   func  slow   u_path0    2.226   2.111   1.702    2.116    3.000   0.884   1.559     2.319     2.215     4.435   129
   func  slow   u_path1    2.248   1.323   0.990    1.331    3.000   1.669   1.557     3.080     1.473     4.411   129
   func  slow   u_path2    2.207   1.822   1.442    1.826    3.000   1.174   1.580     2.589     1.974     4.415   129
   func  slow   u_path3    2.182   1.389   1.054    1.395    3.000   1.605   1.556     3.019     1.541     4.414   129
   reset arrival: func at slow, every copy within the budget of 3.0 ns

Results
-------

``bist`` gives the same figures as ``func`` on every release, since both hold
``test_mode`` at 0 and the reset takes the same cells.

.. list-table:: Late arrival at ``core_rst_n`` after the copy's mean clock, slow corner, budget 3.0 ns
   :header-rows: 1

   * - copy
     - release 1.0
     - release 1.3
     - release 2.0
   * - ``u_path0``
     - 3.131
     - 1.610
     - 2.116
   * - ``u_path1``
     - 2.856
     - 3.376
     - 1.331
   * - ``u_path2``
     - 2.885
     - 2.000
     - 1.826
   * - ``u_path3``
     - 2.876
     - 3.172
     - 1.395
   * - worst margin to the budget
     - -0.131
     - -0.376
     - +0.884

.. list-table:: Flat slack into the copies' reset pins, worst copy (ns)
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.3
     - release 2.0
   * - recovery, slow
     - +0.747
     - +1.042
     - +2.319
   * - removal, slow
     - +3.015
     - +1.744
     - +1.473
   * - removal, fast
     - not run
     - +0.596
     - +0.533
   * - arrival at zero recovery slack, slow
     - 3.861
     - 4.397
     - 4.411

Release 1.0 misses the budget at ``u_path0`` by 0.131 ns, and release 1.3 at
``u_path1`` and ``u_path3`` by 0.376 and 0.172 ns. Release 2.0 meets it at
every copy, with 0.884 ns to spare at ``u_path0``. Flat recovery and removal
pass on all three. The earlier figure of 3.3 ns does not name its reference.
Against the copy's mean clock, as the budget counts, the same layouts give
3.131 ns, and the recovery slack of +0.747 ns matches the top's view-based
figure for that path (record "Worst paths of the release 1.0 layouts").

Cause
-----

The synchronizer sits in the spine's south arm in both release 1.3 and
release 2.0, between 0.92 and 1.26 mm Manhattan from the four pins, and the
distances differ by under 30 um between the releases. What changes is the
chain that the placement repairs build on the reset net, which also drives
every reset pin of the top. The worst recovery path of each copy at slow,
``func``:

.. list-table:: Top's part of the worst recovery path, from the synchronizer's clock pin to the top's last driver
   :header-rows: 1

   * - copy
     - release 1.3 cells
     - release 1.3 (ns)
     - release 2.0 cells
     - release 2.0 (ns)
   * - ``u_path0``
     - 6
     - 1.578
     - 11
     - 2.238
   * - ``u_path1``
     - 13
     - 3.399
     - 7
     - 1.472
   * - ``u_path2``
     - 7
     - 1.943
     - 9
     - 1.930
   * - ``u_path3``
     - 14
     - 3.167
     - 7
     - 1.472

The cell counts include the bypass mux and two inverters that synthesis puts
after the synchronizer. In release 2.0, ``u_path1`` and ``u_path3`` share
one driver, and ``u_path0`` gets the longest chain::

     2    0.008    0.082    0.354    2.454 ^ u_clocks/u_core_reset/second_stage$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     3    0.009    0.080    0.203    2.657 ^ _11536_/X (sg13g2_mux2_1)
     ...
     6    0.101    0.098    0.178    4.045 ^ load_slew8469/X (sg13g2_buf_8)
     1    0.036    0.236    0.292    4.337 ^ load_slew8470/X (sg13g2_buf_1)
     2    0.064    0.075    0.232    4.569 ^ u_path0/load_slew8279/X (sg13g2_buf_8)
     ...
                   0.243    0.005    5.901 ^ u_path0/u_sequencer/sum_load$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                           -0.285    8.220   library recovery time
                                     2.319   slack (MET)

Inside the copies the reset tree takes 1.56 to 1.58 ns from the pin to the
worst register on release 2.0, and 1.57 to 1.59 ns on release 1.3, against
2.14 to 2.17 ns on release 1.0. The copies therefore accept an arrival of up
to 4.4 ns before recovery fails, 1.4 ns beyond the budget.

Decision
--------

On the layouts of e49d463 release 2.0 met the reset's budget with the tree
that its flow builds, so neither a flow change nor a new budget was made. The margin comes from the
repairs' chain, not from a planned tree, and release 1.3 missed the same
budget by 0.376 ns with the synchronizer at the same distance. A later layout
of release 2.0 is therefore to be checked with ``make $(R20_GIVEN)
reset-arrival``, and if it misses, the next step is to place the
synchronizer's second stage and bypass mux at the crossing of band and spine,
which halves the distance to every pin.

Release run
-----------

The layouts above came from commit e49d463. Commit c821edd then laid the top
out again, with the partitions' clock pins aimed 0.18 ns earlier, and the
release run of release 2.0 (``make signoff`` on a clean checkout of commit
b33e31a) measured its layouts. Two copies now miss the budget, and the check
failed the run::

   mode  corner copy        mean  driver   early  arrival   budget  margin  inside  recovery   removal zero_slack  ends
   func  slow   u_path0    1.969   3.049   2.582    3.061    3.000  -0.061   1.567     1.345     3.080     4.406   129
   func  slow   u_path1    1.977   3.107   2.628    3.113    3.000  -0.113   1.590     1.269     3.147     4.382   129
   func  slow   u_path2    1.969   2.731   2.287    2.735    3.000   0.265   1.570     1.667     2.788     4.402   129
   func  slow   u_path3    1.977   2.409   1.995    2.413    3.000   0.587   1.531     2.028     2.460     4.441   129
   FAIL reset arrival, see build/release_2_0/reset_arrival/reset_arrival.txt

The copies' mean clock is 0.21 to 0.27 ns earlier than before, and the
reset reaches the top's drivers of the pins of ``u_path0`` and ``u_path1``
0.68 and 1.51 ns later than before, counted from the clock's source. The new
top's repairs built another chain on the reset net, which was not traced
cell by cell. Flat recovery still passes with +1.269 ns at ``u_path1``, and the copies
accept an arrival of 4.38 ns. The budget is missed, not the timing: the
partition's constraints time its reset pins 0.113 ns more optimistically
than the chip will drive them.

R8-5 stays open for release 2.0 with these figures. The next step is the one
named above, the synchronizer's second stage and bypass mux placed at the
crossing of band and spine, or a budget of 3.5 ns derived in the timing plan
from the flat recovery slack, which changes the partition's constraints and
so its layout. Neither was tried for this release.

Not checked
-----------

* ``shift`` and ``capture``, where the reset bypasses the synchronizer and the
  tester holds it released, and the typical corner.
* Release 1.0 at the fast corner.
* The assertion edge, which is asynchronous and is not timed.
* The arrival at the pin itself, apart from the copy's wire to its first
  cells.
* The partition constraints' reference pin, which takes one register's
  arrival near the mean in place of the mean itself.
* Placing the synchronizer at the crossing, which was not tried.

Release 2.1
-----------

Release 2.1 places the distribution instead of leaving it to the repairs.
The floorplan step of the top (``flow/rgn_top/release_2_1_reset.tcl``)
finds both synchronizer stages and the bypass mux by their names and
connections, renames the mux ``core_reset_bypass``, puts one head buffer
(``core_reset_top``) in front of all its other loads, and gives each copy's
``core_rst_n`` a driver of its own (``core_reset_path0`` to
``core_reset_path3``, ``sg13g2_buf_8``). The eight cells stand abutted in
three rows at the centre of the four pins, (1,483.2, 1,054.8) um, and are
fixed, and the cells and the nets between them are held from the repairs;
the placement step holds the two stages once the scan chains run through
them. Each driver reaches its pin over 475 to 501 um of routed wire.

``make reset-arrival`` now holds every copy's late arrival at slow to the
budget less a spare of 0.3 ns and the four within 0.3 ns of one another, in
``func`` and ``bist``, checks the early arrival, recovery and removal at slow
and fast, lists the top's cells on each copy's path and fails on one the
plan does not name (``RESET_PLAN_CELLS``). In release 2.1's flow it runs on
the top after the clock tree, with the placement's estimated parasitics, and
after routing, with the post-route extraction, and a miss stops make.
``make reset-arrival-fails`` shows ten bad inputs failing, each with its own
message: the five above (with the late budget now 0.1 ns), a spare of
3.0 ns, a spread of 0.001 ns, a hold budget of 5.0 ns at fast, a netlist with
a buffer spliced into a copy's path, and a plan that names a cell that is
not on the path. It took about 3.5 minutes.

On the development layouts of commit 796d2e4, equal to those of the release
run (record "Release 2.1"), the final layouts give::

   mode  corner copy        mean  driver   early  arrival   limit  margin  inside  recovery   removal zero_slack  ends
   func  slow   u_path0    1.915   0.919   0.675    0.948   2.700   1.752   1.905     3.182     1.618     4.131   129
   func  slow   u_path1    1.913   0.909   0.662    0.933   2.700   1.767   1.894     3.209     1.595     4.142   129
   func  slow   u_path2    1.917   0.915   0.688    0.962   2.700   1.738   1.917     3.156     1.641     4.118   129
   func  slow   u_path3    1.913   0.908   0.665    0.936   2.700   1.764   1.897     3.203     1.600     4.139   129
   spread in func at slow: 0.029 ns from u_path1 to u_path2, limit 0.3 ns
   func  fast   u_path0    0.854   0.316   0.226    0.340       -       -   0.763     5.121     0.558     5.460   129

``bist`` gives the same figures. Every copy's path is the second stage,
``core_reset_bypass`` and its own driver.

.. list-table:: Late arrival at ``core_rst_n`` after the copy's mean clock, slow corner
   :header-rows: 1

   * - copy
     - release 2.0, release run
     - release 2.1
   * - ``u_path0``
     - 3.061
     - 0.948
   * - ``u_path1``
     - 3.113
     - 0.933
   * - ``u_path2``
     - 2.735
     - 0.962
   * - ``u_path3``
     - 2.413
     - 0.936
   * - spread
     - 0.700
     - 0.029
   * - worst recovery slack
     - +1.269
     - +3.156
   * - worst removal slack, fast
     - not in the record
     - +0.549

The first distribution placed met the limits, so the budget was not derived
again and no other distribution was tried. Not checked: whether the mux
drives only the four drivers and the head buffer (the floorplan step builds
it so, and the picture ``rgn_top_2_1_reset.png`` shows it), ``shift`` and
``capture``, and the typical corner. Releases 1.3 and 2.0 fail the new limits,
on their spread, their repair chains and, for 2.0, ``u_path0`` to ``u_path2``.

