Release 1.3, repeated run
=========================

Release 1.3's release run ended with exit 2 on the scan simulation's own
failing case, which commit e343609 mended after the release commit. The run
was repeated here with ``make signoff-1.3`` on a clean clone of commit
75b5779, which holds release 1.3's sources and flow with that mend, and
names release 1.3's sign-off ``signoff-1.3`` now that ``make signoff`` builds
release 2.0. The build tree was empty at the start, and the thread count was
at its default of 6.

Layouts
-------

The first pass rebuilt the sources of releases 1.0 to 1.2 by reversing the
patches, laid out all four releases, and gave these checksums, each equal to
the record of its release::

  d2aeded005b400a84ebb4660e39e7f0cd2ceb458cecca2b6794ca3780a64a6ca  rgn_path/final/rgn_path.def (1.0)
  198ec82f32b3c902eb7cf0e49b19427e987754f712d26b23751d9b6da88741bf  rgn_top/final/rgn_top.def (1.0)
  2e49fd94174f98dd6f6a11677b6ef1a7df8d5409e61e746d40b9afe4f7612ff1  release_1_1/rgn_path/final/rgn_path.def
  b669c3c915015a07d25ec4600b963c2dadeaa617086958f4b56a8c56590e0cd9  release_1_1/rgn_path/final/rgn_path.gds
  db419bcaacfeb8f3368faae1271aedee0ce8d2c93787e77ba155a927b283a6b9  release_1_1/rgn_top/final/rgn_top.def
  2561a59fb597ac51ca8cab5de9c8be708e33eb577c51baa7ea1126d64f8813d9  release_1_2/rgn_top/final/rgn_top.def
  108a0fb026140a7c739846bd707e1387777ba92ec91c62711c6c2abb841c5dfd  release_1_2/rgn_top/final/rgn_top.gds
  3ba4df92c15e3e03d97a4eff742c29063def6542893177157df6dbb3674b59e0  release_1_3/rgn_path/final/rgn_path.def
  9d2303c4c1e221fbb925fd96be0d8b632f27b2c0c04071e3a8275ac68f6e81cd  release_1_3/rgn_path/final/rgn_path.gds
  b91387f0b507e08c7b6bfbfbd11d83600a9fb2f915f074f69dedca1ab5b1a304  release_1_3/rgn_top/final/rgn_top.def
  0160e73550102a02a2c029d29e8f0c7087bc2faf37f2f3497c53ea986884065b  release_1_3/rgn_top/final/rgn_top.gds

The partitions of releases 1.1 and 1.2 are the same files, as their records
state.

Sign-off
--------

The first pass did not finish. The sign-off command's RTL comparison of
release 1.3's partition failed: its read of the RTL started and, 21 minutes
later, gave way to another reading, whose register names for the
accumulator's two-dimensional arrays differ from the netlist's::

  FAIL  rtl          5 of 6 items passed, 1418 s
        fail registers: 128 of 2221 registers' next states differ from the RTL: u_accumulator.sum_data[0], ...
        note: 852 registers of the RTL have no partner: u_accumulator.g_bank[0].g_lane[0].value_i[15], ...

The machine carried several other layout and sign-off runs at that time.
The same read, repeated by hand with the command line that the check had
written, took 7 s on a quieter machine. The top then failed its levels check
on the partition's report, and the run was stopped by hand. It is a time-out
of the sign-off command under load, not a difference of the design, and the
command's own logs give no more about it.

The second pass ran ``make signoff-1.3`` again on the same clone and build
tree. No layout stage ran, since none of their inputs had changed, and the
sign-off command and the project's checks ran whole:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off command
     - SIGNOFF PASS rgn_path_1_3-func (30 passed) and rgn_top_1_3-func (31
       passed), the frozen check against release 1.2 at both levels among
       them, and the figures written to ``runs/signoff.csv`` equal to the
       release run's line for line
   * - power and IR, IR sum, end-fed IR
     - passed, every figure equal to the record "Release 1.3" (top 1.227%,
       summed 0.202%; end-fed top 1.417%, summed 0.346%)
   * - stricter antenna deck, equivalence, BIST and reset on the routed
       netlists, scan check, scan simulation
     - passed; the scan simulation's own failing case now fails as it must
   * - capture timing, macro comparison with release 1.2, spare share, RTL
       comparison with release 1.2
     - passed
   * - ``make signoff-1.3``
     - exit 0 in 145 min 14 s on a shared machine (its layouts from the
       first pass)

R8-1 is closed by this run: ``make signoff-1.3`` on a clean checkout ends
with exit 0 and its layouts are release 1.3's byte for byte. It is not one
uninterrupted run, since the first pass was stopped after the sign-off
command's RTL read gave way under load. CI was not run on commit 75b5779
itself; it runs release 1.3's function checks on the later commits, whose
release 1.3 sources are the same.
