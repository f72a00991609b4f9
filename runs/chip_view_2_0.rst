Chip view of release 2.0
========================

Release 2.0's hand-off was compared with release 1.3's by ``make
chip-view-compare-2.0`` at commit be037e7. The release 2.0 views came from
``make handoff-2.0`` at the same commit, on the layouts that ``make
release-2.0`` built at commit c821edd, and release 1.3's from its hand-off
folder. No layout stage ran again. The earlier comparison read views of commit
50cd34e. Since then the partition's views are unchanged, and the top was laid
out again in c821edd, with the partitions' clock pins aimed 0.18 ns earlier and
the antenna banks 0.3 um further into their strip.

Both levels pass as before. Every pin moved by the shift that its level's
floorplan stage reports, and no port, pin shape, layer, edge, pin order, arc or
table appeared or vanished:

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
  chip view PASS: 5766 arcs moved, largest 2.1558 ns at ahb_hrdata[18] from fabric_clk
    rising_edge in rgn_top_slow_1p08V_125C.lib

.. list-table::
   :header-rows: 1

   * - comparison
     - views of 50cd34e
     - layouts of c821edd
   * - ``make chip-view-compare-2.0``, ``rgn_path``
     - PASS, 346 pins and 1,860 arcs moved, largest 0.7870 ns
     - unchanged
   * - ``make chip-view-compare-2.0``, ``rgn_top``
     - PASS, 371 pins and 3,906 arcs moved, largest 1.3560 ns at
       ``scan_out[10]`` from ``test_clk`` (shift, slow)
     - PASS, 371 pins and 3,906 arcs moved, largest 2.1558 ns at
       ``ahb_hrdata[18]`` from ``fabric_clk`` (func, slow)
   * - the same, every output at 0.040 pF (commit e91a688)
     - not run
     - largest 1.3035 ns at ``scan_in[2]`` setup from ``test_clk`` (shift,
       slow), and 1.2491 ns at ``scan_out[10]`` from ``core_clk`` (func, slow)
   * - options of ``make chip-view-compare-1.3``
     - FAIL, 700 and 750 faults
     - FAIL, 700 and 750 faults
   * - time of ``make chip-view-compare-2.0``
     - 15 s
     - 13.9 s (14.9 s with the load reading)

Largest move
------------

The 2.1558 ns is a real difference between the two models, read inside the new
table's range, but it falls where release 1.3's output buffer was at its limit.
In release 1.3 ``ahb_hrdata[18]`` is driven by an ``sg13g2_buf_1`` beside the
pin, so the model's load index runs from 0.0007 to 0.3 pF, the buffer's
``max_capacitance``. In release 2.0 the setup repair after the clock tree
resized the pin's buffer from ``sg13g2_buf_1`` to ``sg13g2_buf_8`` (286 cells
were resized up in that step, and the gate ahead of it went from
``sg13g2_a21o_1`` to ``sg13g2_a21o_2``). The buffer stands 56 um from the pin,
the index now runs from 0.0065 to 2.4 pF, and the tables have another shape. 25 of the 32 ``ahb_hrdata`` buffers are larger in release
2.0 (21 ``sg13g2_buf_2``, one ``sg13g2_buf_4`` and three ``sg13g2_buf_8`` at
bits 16 to 18), so those pins' ``max_capacitance`` moved.

The comparison reads the new table at release 1.3's points. It skips the
0.0007 pF column, which lies below the new index, and reads 0.3 pF by
interpolation between the new columns at 0.1872 and 1.44 pF. Its largest change
is at 0.3 pF, where the old arc's delay rises by about 4.35 ns per pF of load
and the new one's by about 0.55 ns per pF:

::

  arc  ahb_hrdata[18] from fabric_clk rising_edge  (largest 2.1558 ns; pin moved (-79.2, 0) um
    with the spine, fabric_clk tree -0.0002 ns)
      cell_rise        -2.1558 ns (4.44373 to 2.28795 at input slew 0.174, load 0.3)
      cell_rise        -1.1788 ns (3.31253 to 2.13373 at input slew 0.174, load 0.04)
      rise_transition  -0.2068 ns (0.261472 to 0.0546692 at load 0.04)

The constraints load every output with 0.040 pF. At that load the arc is
1.1788 ns faster at the slow corner, so for an output loaded as the constraints
assume, the comparison's figure overstates the move by 0.98 ns. The insertion
of ``fabric_clk`` changed by 0.0002 ns, so the 1.1788 ns lies between the
launching register and the pin, in the resized gate and buffer and their
wires. The comparison does not split it further.

.. list-table::
   :header-rows: 1

   * - model
     - at release 1.3's points (ns)
     - at 0.040 pF (ns)
   * - ``rgn_top_slow_1p08V_125C``
     - -2.1558
     - -1.1788
   * - ``rgn_top_typ_1p20V_25C``
     - -1.3307
     - -0.7063
   * - ``rgn_top_fast_1p32V_m40C``
     - -0.8299
     - -0.4331
   * - ``rgn_top_shift_slow_1p08V_125C``
     - -2.1258
     - -1.1489
   * - ``rgn_top_shift_typ_1p20V_25C``
     - -1.3228
     - -0.6986
   * - ``rgn_top_shift_fast_1p32V_m40C``
     - -0.8349
     - -0.4380

``make chip-view-compare-2.0`` now passes ``--load`` with the output load of
the constraints, and the report lists every arc at that load below its figures
at the base's points. A load beyond either table's index fails, so that no
arc is read by extrapolation. Run at commit e91a688 on copies of the two
hand-off folders, it gave the report of commit be037e7 with those lines
added.

Input capacitance
-----------------

In the slow models 5 of the partition's 204 inputs present more than 0.05 pF
(release 1.3: 2), and 17 of the top's 285, the same 17 as in release 1.3. The
partition's largest rise is ``cfg_ki[4]`` (0.0090 to 0.1403 pF), which reaches
a buffer about 0.7 mm from its pin, where release 1.3 had an input buffer
beside it. At the top the largest are ``scan_in[6]`` (0.0588 to 0.1208 pF),
``scan_in[10]`` (0.0815 to 0.1190 pF) and ``core_clk`` (0.0985 to 0.1350 pF).
``scan_in[6]`` reaches an ``sg13g2_buf_4`` 459 um from its pin, where release
1.3 had an ``sg13g2_buf_2`` 414 um away. ``ant_in_slot_parity``, the largest
rise of the earlier comparison, now rises only from 0.1122 to 0.1248 pF.

Bad inputs
----------

``make chip-view-compare-2.0-fails`` ran on copies of both hand-off folders
and of the two floorplan logs. At commit be037e7 it passed with its 11 cases
in 79 s, each with its own message. At commit e91a688 it passed with 13 cases
in 87 s. A load of 3 pF failed on the tables that do not reach it, and a load
written as ``40fF`` failed as unreadable.

Not checked
-----------

An arc's change is not split into clock tree and path, and the figures at
0.040 pF are read by linear interpolation, as a timer reads the tables. The
LEF antenna figures of 290 partition pins and 331 top pins differ and are not
compared. The buffer sizes and places above were read from the two hand-off
netlists and DEF files and from the release 2.0 top's placement and clock-tree
stages. ``make chip-view-compare-2.0`` does not build the hand-offs that it
reads, and fails when either folder is missing.
