Release 1.2 timing model differences
====================================

Release 1.2 differs from release 1.1 in six nets of the top: DELAY's write
enable ``_10052_``, now driven by the spare multiplexer ``spare_01_mux2``,
the new net ``u_registers/delay_addressed``, ``u_registers/enable``, which
gained the multiplexer's select pin, the spare tie net ``spare_01_tie1_low``,
and revision bits 0 and 1 of IDENT. Every other wire and the partition are
release 1.1's. ``make chip-view-compare-1.2`` finds the LEF abstracts,
outlines, pins and pin order equal, and moved arcs in each of the top's six
Liberty models. Every moved arc falls in one of three classes: the logic of
the change itself, the capacitance of unchanged nets beside the wires that
were routed again, and the latency of the clock trees. In some tables the
model writer also chose another load grid, which carries no timing change.

Comparison of tables on another grid
------------------------------------

The writer draws a table's load axis from the driving cell's and replaces
its first point by the port's own capacitance, so the index of a table can
move between releases while its curve stays put. Compared position by
position, such a table gave the figures of the "before" column below
(``rise_transition`` of ``ahb_hrdata[3]`` at 0.108 pF in release 1.1 against
0.0648 pF in release 1.2, 0.2679 ns). ``scripts/compare_views.py`` now reads
the release 1.2 table at each of release 1.1's index points, linearly on each
axis, and gives that as the arc's move. A point outside the other table's
range is counted and not compared. A table with another number of points is
read the same way, where it used to be listed with no figure. The detail
line keeps the "index moved" note and the position-by-position figure. For
release 1.2 every point of the 15 such tables lay inside the new range.

.. list-table:: ``make chip-view-compare-1.2``, largest move per model
   :header-rows: 1

   * - model
     - arcs
     - moved
     - before (ns)
     - now (ns)
     - arc now
   * - ``rgn_top_slow``
     - 654
     - 100
     - 0.2679
     - 0.0655
     - ``ahb_hrdata[0]`` early
   * - ``rgn_top_typ``
     - 654
     - 99
     - 0.1036
     - 0.0483
     - ``fabric_clk`` minimum period
   * - ``rgn_top_fast``
     - 654
     - 101
     - 0.0229
     - 0.0229
     - ``fabric_clk`` minimum period
   * - ``rgn_top_shift_slow``
     - 648
     - 648
     - 0.2679
     - 0.0657
     - ``ahb_hrdata[0]`` early
   * - ``rgn_top_shift_typ``
     - 648
     - 648
     - 0.1256
     - 0.0372
     - ``ahb_hrdata[0]`` early
   * - ``rgn_top_shift_fast``
     - 648
     - 648
     - 0.0193
     - 0.0193
     - ``ahb_hrdata[0]`` early

The run ends with::

  chip view PASS: 2244 arcs moved, largest 0.0657 ns at ahb_hrdata[0] from test_clk rising_edge sdf_cond 1'b1 in rgn_top_shift_slow_1p08V_125C.lib

Two failing cases pin the new reading down. ``index_moved`` moves the
0.108 pF point of that table in release 1.0's slow model to 0.0648 pF, on the
line to the next point, and must pass ``--max-shift 0.005`` with a move of
0.0000 ns (the earlier script failed it with 0.2681 ns). ``grid_moved`` adds a
0.0648 pF point on the line and raises every value by 10 ps, and must fail
that bound at 0.0100 ns (the earlier script passed it with no arc moved).
``make chip-view-compare-fails`` passes all ten cases. Release 1.1's
comparison against release 1.0 keeps its largest moves outside IDENT's reach
(``ahb_haddr[4]`` setup 0.1681, 0.0914 and 0.0488 ns against 0.1682, 0.0915
and 0.0488 ns), but 8,386 to 8,468 of about 55,000 points of its re-gridded
top tables lie outside the new range and are no longer compared, because
release 1.1's slew axis ends 2 fs lower and its port loads moved by up to
0.43 fF.

Classes
-------

An arc is placed by the nets on the paths that ``make trace-arc`` reports for
its port at the slow corner in both releases: the late path for setup arcs
and clock-to-output arcs, and the early path for hold arcs and the
clock-to-output arcs with ``sdf_cond 1'b1``, whose values are the smaller and
move with the early slack. An arc whose path holds a signal net with changed
capacitance is in the capacitance class, one whose path holds only changed
clock nets in the clock class. A shift arc takes the class of the same
port's func arc. Ports of the core domain and the scan ports in shift, the
reset ports (no early path) and the clock arcs were not traced and are
counted in the clock class, where no arc moves by more than 0.04 ps.

.. list-table:: Moved arcs by class, count and largest move (ns)
   :header-rows: 1

   * - class
     - slow
     - typ
     - fast
     - shift slow
     - shift typ
     - shift fast
   * - logic of the change
     - 3, 0.0655
     - 3, 0.0483
     - 3, 0.0229
     - 2, 0.0657
     - 2, 0.0372
     - 2, 0.0193
   * - capacitance of unchanged nets
     - 74, 0.0197
     - 74, 0.0119
     - 74, 0.0063
     - 74, 0.0197
     - 74, 0.0119
     - 74, 0.0063
   * - clock tree latency
     - 23, 0.00002
     - 22, 0.00001
     - 24, 0.00001
     - 572, 0.00004
     - 572, 0.00002
     - 572, 0.00003
   * - tables on another grid, within the arcs above
     - 2, 0.00013
     - 3, 0.00009
     - 1, 0.00008
     - 4, 0.0143
     - 4, 0.0052
     - 1, 0.00008

Logic of the change
-------------------

IDENT's read gate ``u_registers/ident_read[0]`` (``sg13g2_a21o_1``, X = A1
A2 + B1) takes revision bit 0 on A2. The timer propagates the tie cells'
constants, so with the bit now tied low the fast path from the IDENT select
through A1 is blocked, and the early arc of ``ahb_hrdata[0]`` runs through B1.
Release 1.1::

  Startpoint: u_registers/access_write$_DFF_PP0_
                      0.0858    0.0016    1.2281 v u_registers/ident_read[0]/A1 (sg13g2_a21o_1)
                      0.2236    0.0026    1.6435 v ahb_hrdata[0] (out)
                                          1.1331   slack (MET)

Release 1.2::

  Startpoint: u_registers/access_valid$_DFF_PP0_
                      0.1650    0.0095    1.2995 v u_registers/ident_read[0]/B1 (sg13g2_a21o_1)
                      0.2236    0.0026    1.7057 v ahb_hrdata[0] (out)
                                          1.1953   slack (MET)

Bit 1 goes the other way. Its A1 path opens and the early slack of
``ahb_hrdata[1]`` falls from 1.1675 to 1.1259 ns. The models move these arcs
by +0.0655 and -0.0438 ns (slow), +0.0372 and -0.0248 ns (typical) and
+0.0194 and -0.0120 ns (fast), and the shift models by the same figures
within 0.4 ps.

The ``fabric_clk`` minimum period of the func models is the fabric clock's
period less the worst setup slack between its registers. In release 1.2 the
worst path runs from ``u_registers/access_index[0]`` through
``_20594_``, the new net and the multiplexer into DELAY::

       1    0.0151    0.2417    0.2239    1.8185 ^ _20594_/Y (sg13g2_nor2_1)
                      0.2417    0.0014    1.8199 ^ spare_01_mux2/A0 (sg13g2_mux2_1)
       6    0.0318    0.2139    0.3769    2.1968 ^ spare_01_mux2/X (sg13g2_mux2_1)
                      0.0506    0.0002    3.1042 v u_registers/delay[0]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                          6.7304   slack (MET)

The same path had 6.8921 ns of slack in release 1.1, where
``access_index[2]`` to ``bist_result[0]`` was the worst.

.. list-table:: ``fabric_clk`` minimum period (ns)
   :header-rows: 1

   * - corner
     - worst slack, release 1.1 / 1.2
     - 10 ns less slack, release 1.1 / 1.2
     - model, release 1.1 / 1.2
   * - slow
     - 6.7883 / 6.7304
     - 3.2117 / 3.2696
     - 3.21187 / 3.26988
   * - typical
     - 7.9219 / 7.8737
     - 2.0781 / 2.1263
     - 2.07839 / 2.12672
   * - fast
     - 8.5678 / 8.5449
     - 1.4322 / 1.4551
     - 1.43263 / 1.45548

The shift models' ``test_clk`` minimum period is set elsewhere and moves by
0.04 ps. The enable's new load slows the path from ``u_registers/enable`` to
``ahb_hrdata[0]`` from 3.8481 to 3.7100 ns of slack, but that path is not the
port's worst (3.4463 and 3.4451 ns), so no arc of the model follows it.

Capacitance of unchanged nets
-----------------------------

The slow SPEF files of both releases give 121 nets with another total
capacitance, besides the new ``u_registers/delay_addressed``. Five are
touched nets (``u_registers/enable`` +15.933 fF, ``_10052_`` +3.688 fF).
Each of the other 116 has a wire that crosses or lies within 1.92 um of a
touched net's wire in one release or the other, although its own route is
byte for byte release 1.1's. The slow and fast SPEF files are the typical
extraction scaled by 1.12 and 0.88, so the same nets change at every corner.

.. list-table:: Largest changes on traced paths, slow SPEF
   :header-rows: 1

   * - net
     - change (fF)
     - coupling that changed (fF)
     - arc, slow model (ns)
   * - ``net11393`` (``ahb_hwdata[7]``'s input buffer), ``_10071_``, ``_10070_``
     - +1.095, +0.406, +0.259
     - none named, ``_10052_`` +0.733, ``_10052_`` +0.397
     - ``ahb_hwdata[7]`` setup +0.0130, hold -0.0094
   * - ``net11388`` (``ahb_hwdata[2]``)
     - +1.639
     - none named
     - ``ahb_hwdata[2]`` setup +0.0101, hold -0.0089
   * - ``net11390`` (``ahb_hwdata[4]``)
     - +0.900
     - ``_10052_`` +0.235
     - ``ahb_hwdata[4]`` setup +0.0080
   * - ``_00816_``, ``u_registers/delay[7]``
     - +1.052, +0.813
     - ``delay_addressed`` +1.266, ``_10052_`` +0.911
     - ``ahb_hrdata[7]`` early +0.0197
   * - ``_00763_``, ``_00802_``
     - -0.384, -0.245
     - ``_10052_`` -0.666 (its old wire)
     - ``ahb_hrdata[13]`` to ``[23]`` and ``[6]`` late, -0.0084 to -0.0116
   * - ``net11379`` (``ahb_haddr[4]``)
     - +0.630
     - ``revision_bits[0]`` +0.971
     - ``ahb_haddr[4]`` setup +0.0036
   * - ``net8622`` (``scan_out[6]``)
     - -0.006
     - none named
     - ``scan_out[6]`` 0.00001

``ahb_hwdata[7]`` at the slow corner, release 1.1 against 1.2::

  <      1    0.0329    0.1774    0.2014    4.6919 v input11407/X (sg13g2_buf_1)
  >      1    0.0340    0.1829    0.2056    4.6961 v input11407/X (sg13g2_buf_1)
  <      1    0.0037    0.0465    0.0771    4.9360 v _20613_/Y (sg13g2_inv_1)
  >      1    0.0041    0.0493    0.0809    4.9484 v _20613_/Y (sg13g2_inv_1)
  <                              -0.3367    9.8038   library setup time
  >                              -0.3376    9.8033   library setup time
  <                                         4.8676   slack (MET)
  >                                         4.8546   slack (MET)

The capture leaf ``clknet_leaf_9__00726_`` of DELAY's registers gained
0.105 fF and delays the capture by 0.3 ps. The input nets of the AHB write
data gained ground capacitance with no change of coupling to a named net.
The new Metal2 run of ``_10052_`` (x = 1528.80 um, y = 267.54 to 322.56 um)
lies 2.40 um beside ``net11388``'s Metal4 wire and 4.32 um beside
``net11393``'s, over about 54 um. This was not confirmed by an extraction
without that run. The read data ``ahb_hrdata[13]`` to ``[23]`` got faster
because the old wire of ``_10052_`` left their shared address decode nets
``_00763_`` and ``_00802_`` (``_11281_`` load 0.0049 to 0.0045 pF, late slack
of ``ahb_hrdata[15]`` 3.2136 to 3.2228 ns).

Clock tree latency
------------------

The ``fabric_clk`` port net, with the same route, gained 0.004 fF (46.523 to
46.527 fF), which is the pin capacitance change of the models (0.049153 to
0.049157 pF rise, slow). Its wire crosses wires of the rerouted enable and
revision bit 0. With ``clknet_2_1__f__00726_`` (+0.011 fF) it delays the fabric
captures by 9 fs (``ahb_hready``'s capture 10.441098 to 10.441107 ns), which
moves the fabric arcs with no other cause by 0.01 or 0.02 ps. In shift,
``clknet_0_test_clk`` lost 0.002 fF (``clkbuf_0_test_clk`` load 0.097005 to
0.097003 pF), and every ``test_clk`` arrival comes 1 to 4 fs earlier
(``sym_data[9]``'s capture 42.121949 to 42.121945 ns). That shows in the
fifth decimal of every shift arc, and is why all 648 arcs of each shift
model moved.

Grid changes
------------

Read at release 1.1's points, the transition tables on another grid move by
at most 0.13 ps (``ahb_hrdata[8]`` early ``fall_transition``, slow), against
up to 0.2679 ns position by position. The delay tables of ``ahb_hrdata[7]``
and ``[18]`` (shift slow) and ``[6]`` (shift typical) also changed grid, and
their figures are the capacitance moves of those arcs. At the points that
both grids share, ``ahb_hrdata[6]``'s table moves by 0.00514 ns, against
0.0052 ns read at the base's points.

The change's reach
------------------

The comparison names ``ahb_hrdata[0]`` as the change's reach, as CTRL's read
data whose enable gained a load. The traces show that the arcs which the
change itself moves are the early arcs of ``ahb_hrdata[0]`` and
``ahb_hrdata[1]``, through IDENT's revision bits, and the ``fabric_clk``
minimum period, through the hold-off multiplexer. A reach of those three
would match the change. All 2,244 moved arcs are explained above.

Not traced
----------

Only the slow corner was traced. The typical and fast figures come from the
models. The shift models were traced for ``ahb_hrdata[0]``,
``ahb_hrdata[7]``, ``ahb_hwdata[7]``, ``sym_data[9]``, ``scan_in[2]`` and
``ant_out_data[0]`` alone (early slack of ``ahb_hrdata[0]`` 0.8053 to
0.8677 ns, setup slack of ``ahb_hwdata[7]`` 34.5422 to 34.5292 ns). The path
behind the ``test_clk`` minimum period (7.58443 to 7.58447 ns) and the 0.01 ps
moves of the reset ports were not found. The ground capacitance of the AHB
write data nets was not confirmed by a second extraction, and no timing with
crosstalk was run.

Commands
--------

* ``make chip-view-compare-1.2`` and ``make chip-view-compare-fails``, and
  ``scripts/compare_views.py`` of this change and of the one before on
  release 1.0's hand-off against release 1.1's.
* ``make trace-arc TRACE_RELEASES='release_1_1:build/release_1_1
  release_1_2:build/release_1_2'`` for each of the 50 ports with a moved func
  arc, and ``scripts/trace_arc.tcl`` with ``sdc/rgn_top_shift.sdc`` for the
  shift ports above, also at six digits for ``sym_data[9]``,
  ``ahb_hready``, ``ahb_hrdata[25]`` and ``scan_out[6]``.
* The worst ``fabric_clk`` and ``test_clk`` register paths, and the paths
  through ``_10052_``, ``u_registers/enable`` and
  ``u_registers/delay_addressed``, with ``report_checks`` in the layout tool's
  timer, read as the views are written, at each corner.
* Total, ground and coupling capacitance of every net from both releases'
  slow SPEF files, and the routes and distances of the changed nets from both
  DEF files.
