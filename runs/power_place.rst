Power at placement
==================

The sign-off command's power check refuses a placed layout, so until now a
power idea could be judged only after route. ``make power-place``
(``mk/power_place.mk``) gives both levels' power at the typical corner on the
workload's own activity from any stage's database, placed by default, and
sums the chip with four partition copies at the top, by the same four classes
as the sign-off report (sequential, combinational, clock, macro).

Method
------

The workload (``+test=workload``) runs on the whole chip's gate-level
netlists of the chosen stage (the top's and the partition's) with the locked
testbench, once for each level's window as the release's sign-off
configuration states it (38,000 to 70,600 ns for the partition, 38,000 to
53,500 ns for the top). Each run stops at its window's end and writes the
window's activity as SAIF. ``scripts/saif_activity.py`` takes the nets of one
scope (``rgn_tb/dut/u_path0`` for the partition, as the sign-off counts every
copy with ``u_path0``, and ``rgn_tb/dut`` for the top) and fails when the
file's window differs from the one asked for or when more than 5% of the net
time is unknown.

``scripts/power_place.tcl`` then runs in the layout tool's timer. It reads the
typical libraries, the stage's database and the level's ``func`` constraints,
estimates the wires from the placement with the platform's wire values, and
sets each net's activity on its driver, or on the port for an input. The
simulator's SAIF cannot be read as it is, because the timer's SAIF reader
splits the flattened names at their escaped slashes. The script fails when
more than 1% of the activity names find no net or more than 1% of the loaded
cell outputs have no activity of their own (spare cells drive no load and are
left out, and the ungated clock nets take the clock's own activity, which is
the simulated one). ``scripts/power_place.py`` sums the levels.

A placed layout has no clock tree. Its clock class is the placed clock gates
and unbuffered clock nets, 0.17 mW in the partition and 1.49 mW at the top,
which leaves out the tree's cells and most of its nets. The estimate replaces
it with the routed reference tree's clock class per clock pin times the
placed layout's clock pins (register and macro clock pins):

.. list-table:: reference tree, ``scripts/power_place_tree.json``
   :header-rows: 1

   * - level
     - clock pins
     - clock class, mW
     - per clock pin, uW
   * - ``rgn_path``
     - 3,116
     - 4.477
     - 1.4369
   * - ``rgn_top``
     - 5,986
     - 6.596
     - 1.102

The file is written by ``make power-place-tree`` from the estimate of
release 1.3's routed layouts. The clock slew at the sinks does not need a
correction: in the layout tool's timer the placed partition's register clock
pins drew the same power when their slew was set from 3.38 ns to 0.10 ns.

Runs
----

Release 1.3's placed and routed databases of both levels were copied from the
release run's build tree into this tree's ``build/release_1_3`` (``place``,
``final`` and the partition's ``views``), and the sign-off reports of its
power runs into ``build/signoff_1_3``. With the scripts of commit 5fc9001:

.. code-block:: text

   make power-place-1.3 POWER_STAGE=place POWER_SIGNOFF=build/signoff_1_3
   make power-place-1.3 POWER_STAGE=final POWER_SIGNOFF=build/signoff_1_3
   make power-place-1.3 POWER_STAGE=final POWER_WIRES=spef POWER_SIGNOFF=build/signoff_1_3
   make power-place-1.3 POWER_STAGE=place POWER_PLACE_TIMER=openroad
   make power-place-1.3 POWER_STAGE=final POWER_PLACE_TIMER=openroad

The two workload runs of a stage take about 2.5 minutes side by side (two
threads each), and each estimate about 10 s in the layout tool.

.. code-block:: text

   power at the typical corner, stage place, wires placement, 4 partitions at the top, mW
   class            partition      top     chip  sign-off  difference
   sequential            8.79    14.92    50.06     70.97      -29.5%
   combinational         7.55     5.36    35.55     36.00       -1.3%
   clock                 4.48     6.60    24.51     23.75       +3.2%
   macro                23.29     0.08    93.25     93.22       +0.0%
   total                44.10    26.96   203.37    223.94       -9.2%

Results
-------

.. list-table:: mW, typical corner, ``func``, workload run (top: own cells, chip: top and four partitions)
   :header-rows: 1

   * - class
     - level
     - placed
     - routed, wires from placement
     - routed, extracted
     - sign-off
   * - sequential
     - partition
     - 8.79
     - 8.65
     - 8.61
     - 12.43
   * - combinational
     - partition
     - 7.55
     - 7.56
     - 7.50
     - 7.56
   * - clock
     - partition
     - 4.48 (reference)
     - 4.48
     - 4.32
     - 4.32
   * - macro
     - partition
     - 23.29
     - 23.29
     - 23.29
     - 23.29
   * - total
     - partition
     - 44.10
     - 43.98
     - 43.72
     - 47.60
   * - sequential
     - top
     - 14.92
     - 14.80
     - 14.71
     - 21.24
   * - combinational
     - top
     - 5.36
     - 5.56
     - 5.79
     - 5.78
   * - clock
     - top
     - 6.60 (reference)
     - 6.60
     - 6.46
     - 6.47
   * - macro
     - top
     - 0.08
     - 0.08
     - 0.08
     - 0.06
   * - total
     - top
     - 26.96
     - 27.03
     - 27.03
     - 33.54
   * - total
     - chip
     - 203.37
     - 202.96
     - 201.92
     - 223.94

The placed estimate is 9.2% below the sign-off figure for the chip, and the
whole gap is in the sequential class (-20.9 mW of the chip's -20.6 mW).
Combinational, clock and macro power agree within 1.3%, 3.2% and 0.1%. The
stage changes little: the placed and routed estimates with the same wire
model differ by 0.2%, and the extracted wires move the routed one by 0.5%
more, mostly in the clock class (the reference tree is 0.16 mW per partition
above its extracted figure).

The sequential gap is the layout tool's timer, not the activity or the wires.
On one scan flop of the routed partition (``u_sequencer/phase[0]``, with the
extracted wires), the layout tool gives 8.24 uW of internal power, and
OpenROAD, the sign-off check's timer, gives 11.64 uW with this estimate's
activity and 11.64 uW with the sign-off check's own activity file, which
names the same densities and duties at every pin of that flop. The kit's scan
flops (``sg13g2_sdfrbpq_1`` and ``_2``, 3,073 in the partition) carry the
whole difference: 7.32 against 11.15 mW of internal power in the routed
partition with wires from the placement.
With ``POWER_PLACE_TIMER=openroad`` the estimate reads the stage's DEF into
OpenROAD instead. The top then fails its own check (see below), so the
summary stops, and the partition's figures are read from its log, with the
reference tree in place of the placed clock class (0.17 mW):

.. list-table:: partition, OpenROAD as the timer, mW
   :header-rows: 1

   * - class
     - placed
     - routed, wires from placement
     - sign-off
   * - sequential
     - 12.36
     - 12.17
     - 12.43
   * - combinational
     - 7.55
     - 7.56
     - 7.56
   * - clock
     - 4.48 (reference)
     - 4.62
     - 4.32
   * - macro
     - 23.22
     - 23.22
     - 23.29
   * - total
     - 47.61
     - 47.57
     - 47.60

The placed partition's total is then within 0.1% of the sign-off figure.

Trust for ranking floorplans
----------------------------

With the layout tool as the timer, the estimate is a steady 9% low for the
chip and 29% low in the sequential class, and the offset comes from the flop
model, which a floorplan does not change. Differences between floorplans of
the same netlist therefore show in the wire-driven parts (the switching
power, 9.9 mW of the partition's 47.6 mW at sign-off), and
those agree with the extracted routed layout within 0.5%. A floorplan
difference of about 1 mW per chip and more can be ranked on the estimate;
smaller ones lie within the gap between the wire estimate and extraction. The
absolute figure should be read with OpenROAD as the timer, or with the
sequential class scaled by the release's ratio (12.43 / 8.61 in the
partition, 21.24 / 14.71 at the top).

The clock class at placement is the reference tree per clock pin, so it
follows the number of registers and macros but not the floorplan. A floorplan
that lengthens the tree shows no clock change before route.

Fails
-----

``make power-place-fails`` shows each check failing on a bad input, in about
10 s:

.. code-block:: text

   ok   the estimate fails without its activity: FAIL rgn_path place: no activity at build/release_1_3/power_place/bad/none.tcl
   ok   the estimate fails without its database: FAIL rgn_path missing: no database at build/release_1_3/rgn_path/missing/rgn_path.odb
   ok   the estimate fails on the top's activity: FAIL rgn_path place: more than 1% of the activity names or of the driven nets unmatched
   ok   the estimate fails on a window other than the configuration's: FAIL the window of the file is 32599.7 ns long, and the run was asked for 70600.0 ns
   ok   the estimate fails where the top has no partition estimate: FAIL no estimate of rgn_path in build/release_1_3/power_place/bad/run

Not checked
-----------

* Only ``func`` on the workload run was estimated. ``bist`` (sign-off 25.44 mW
  per partition and 141.65 mW for the chip) was not run.
* With ``POWER_PLACE_TIMER=openroad`` the top fails its own check: 753 of its
  21,193 loaded cell outputs (the output port buffers among them) keep no
  activity in OpenROAD, where the layout tool takes them all. Only the
  partition's OpenROAD figures are given above.
* The activity comes from a gate-level run without cell delays, so glitch
  power is left out, as in the sign-off check. The partitions are counted
  with ``u_path0``'s activity.
* The reference tree comes from release 1.3's routed layouts only. A release
  whose tree is built with other settings needs ``make power-place-tree`` on
  one of its own routed layouts first.
* The cause of the layout tool's lower scan flop power was not traced inside
  its Liberty reading.
* No second floorplan was estimated, so the ranking has not been tried on a
  pair of floorplans against their routed sign-off figures.
