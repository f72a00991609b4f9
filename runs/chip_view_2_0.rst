Chip view of release 2.0
========================

Release 2.0's hand-off was compared with release 1.3's by ``make
chip-view-compare-2.0`` at commit 2b0bd9a. The release 2.0 views came from
``make handoff-2.0`` on the layouts that ``make release-2.0`` built from
commit 50cd34e, and release 1.3's from its hand-off folder of the same
build. No stage of either flow ran again.

The comparison as ``make chip-view-compare-1.3`` runs it (every pin in
reach) ends with FAIL at both levels on differences that the new outline
causes by design. It holds the outline, every pin's place, the supply shapes
and the obstructions equal, and counts each moved pin once in the LEF and
once in the DEF:

::

  rgn_path FAIL: 700 faults in LEF rgn_path.lef, DEF rgn_path.def, pin order rgn_path_pins.csv;
    1860 of 1860 arcs moved, largest 0.7870 ns at scan_out[0] from core_clk rising_edge
  rgn_top FAIL: 750 faults in LEF rgn_top.lef, DEF rgn_top.def, pin order rgn_top_pins.csv;
    3906 of 3906 arcs moved, largest 1.3560 ns at scan_out[10] from test_clk rising_edge

The Liberty models passed in that run too: no arc or table appears or
vanishes, and the headers are equal, so release 2.0 has none of the new
reset arcs or header definitions that ended release 1.3's comparison with
FAIL. The comparison's ``--relayout`` option lists the outline, the pin
places, the supply shapes and the obstructions as moves. It fails on ports,
pin shapes and layers, pin edges, the line of each edge and the order along
it, and on arcs that appear or vanish. Each pin's shift is matched to the
shifts that the floorplan stage of its level reports:

::

  note: causes: 174 pins on the north edge with the spine; 129 pins on the south edge
    with the spine; 68 pins on the west edge centred on the antenna strip
  note: causes: 67 pins on the east edge at the same distance from the south-east corner;
    234 pins on the south edge at the same distance from the south-east corner;
    45 pins on the south edge past the antenna banks of the top
  rgn_path PASS: ports, pin shapes and layers, pin edges and pin order kept; outline
    1500.96 x 956.34 to 1421.28 x 895.86 um, 346 pins moved as their causes state
  rgn_top PASS: ports, pin shapes and layers, pin edges and pin order kept; outline
    3115.68 x 2233.98 to 2965.92 x 2109.24 um, 371 pins moved as their causes state
  chip view PASS: 5766 arcs moved, largest 1.3560 ns at scan_out[10] from test_clk
    rising_edge in rgn_top_shift_slow_1p08V_125C.lib

.. list-table::
   :header-rows: 1

   * - comparison
     - ``rgn_path``
     - ``rgn_top``
     - time
   * - options of ``make chip-view-compare-1.3``
     - FAIL, 700 faults
     - FAIL, 750 faults
     - 17 s
   * - ``make chip-view-compare-2.0``
     - PASS, 346 pins moved, 1,860 arcs moved
     - PASS, 371 pins moved, 3,906 arcs moved
     - 15 s
   * - ``make chip-view-compare-2.0-fails``
     - 11 cases as expected
     -
     - 79 s
   * - ``make handoff-2.0``
     - views check and scan description passed
     -
     - 24 s

``make chip-view-compare-2.0-fails`` passed. A top pin on the west edge, two
neighbouring north pins swapped in the DEF and in the pin order, a partition
pin on Metal3, a partition pin 1 um inside its edge, a top port taken out of
the LEF, a partition arc taken out, a top arc added on ``fabric_clk`` and an
unreadable shift each failed with their own message. A top pin moved 0.24 um
off the spine's shift passed and was listed as a pin that no stated cause
explains. Release 1.3's options failed on the unchanged release 2.0 folder.

Each arc's cause in the report is the shift of its pin and the change of its
clock's latest insertion at the smallest slew. That is not a decomposition of
the arc into tree and path, which the comparison does not make. The LEF
antenna figures of 290 partition pins and 329 top pins differ and are not
compared. In the slow models 5 of the partition's 204 inputs present more
than 0.05 pF (release 1.3: 2), and 18 of the top's 285 (release 1.3: 17). The
largest rises are ``cfg_ki[4]`` (0.0090 to 0.1403 pF) and
``ant_in_slot_parity`` (0.1122 to 0.2520 pF). The first reaches a
buffer about 0.7 mm from its pin, where release 1.3 had an input buffer
beside it. ``make chip-view-compare-2.0`` does not build the hand-offs it
reads, and fails when either folder is missing.
