Cell views shared with sign-off
===============================

The early sign-off run could not read the placed partition::

  [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
  [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads the cells' technology LEF, cell LEF and Liberty from the
platform, whose files differ from the kit's copies: the via rule above
carries another name there, and TopMetal1 has a pitch of 2.28 um. The flow
and synthesis now read the same platform files, with the macros still taken
from the kit, and the TopMetal1 tracks follow the platform's pitch.

Synthesis ran again and gave the same netlists, so only the layout stages
reran. The early runs of both levels then passed (SIGNOFF PARTIAL, with lock,
sdc, constrained and exceptions passed).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - placed WNS ns
     - global route WNS ns
     - overflow
     - worst SRAM path ns
   * - p05
     - partition
     - 0.430
     - 0.405
     - 409
     - 0.435
   * - p06
     - partition
     - 0.579
     - 0.532
     - 437
     - 0.627
   * - t05
     - top
     - 0.792
     - 0.526
     - 4,352
     - 0.878
   * - t06
     - top
     - 0.862
     - 0.675
     - 4,002
     - 0.888

Without the 0.30 ns lead on the macros' clock pins, p06 reads 0.327 ns at the
partition (its worst path is then an SRAM read) and 0.588 ns at the top, so
the SRAM read paths meet 325 ps on their own by 2 ps at placement.

Part of the change between p05 and p06 comes from RTL changes to the
partition's longest stages that landed in between. The top's early run notes
that the partition's Liberty is looked for under another name
(``rgn_path_slow_1p08V_125C.lib``) than the flow writes
(``rgn_path_slow.lib``), so paths through the partition were not judged
there.

The partition's timing views are now written under the kit's corner names
(``rgn_path_slow_1p08V_125C.lib`` and the typical and fast ones), which the
top reads in the flow and sign-off reads too. The top's early run then timed
the paths through the partitions::

  PASS  constrained  26 of 26 items passed, 18 s
  figures: timed_endpoints=45982 exceptions=16 excepted_endpoints=4868 max_delays_ns=31
