Floorplan check
===============

``make ci-floorplan`` holds each placed level to the floorplan and scan
targets: utilization, macro orientation and channels with their escape nets,
macro rows, the process-monitor keep-out, pin edges, routing and supply
layers, and the scan chains. It was first run on a copy of the placed
partition with ``u_chip_odd`` moved to 20 um from the column and turned to
MX, and one sum port moved to the north edge::

  FAIL macros: u_chip_odd\/u_macro faces the die edge within 80.0 um
  FAIL macros: the row at y 915.2 spans the partition, widest opening 68.1 um
  FAIL pins: 1 of 147 ports off the bottom edge, such as {sum_data[5]}
  rgn_path: 3 failed

On the real top it then found supply pins on Metal1 and Metal5 beside those
on TopMetal2, where the rails and the antenna banks' straps ended on the die
edge. The top's core now stands one row and eight sites inside the die
(t05), which moved the partitions in by as much and cost 0.3 ns of the top's
margin at global route (0.526 ns), still positive.

It fails on the top's outline, 7.371 mm2 against the 7 mm2 allotment, which
follows from the synthesized area (see the outline record). That failure
stays until the RTL or N changes.

Listed misses by release
------------------------

A miss listed in ``signoff/pending`` used to stay open whatever release the
check ran on. The partition's row gave release 1.3's figure (62.4% placed
against 62%) under a key without a release, so a partition of release 2.0,
2.1 or later placed over its 72% target would have printed OPEN under release
1.3's reason. The key now ends in the release (``-1.3``), the check opens a
miss only for the release that its key names, and ``ci-floorplan-fails``
gains a case that checks the placed partition against a 50% target and must
fail outside release 1.3.

.. list-table::
   :header-rows: 1

   * - run
     - partition, placed
     - verdict
   * - ``make release-2.1-floorplan``, release 2.1 rebuilt (GDS equal to its record)
     - 70.5% against 72%
     - ok; the new case fails as it must (70.5% over the 50% target)
   * - ``make release-1.3-floorplan``
     - 62.4% against 62%
     - OPEN, listed as ``floorplan-rgn_path-utilization-1.3``
