Release 1.1 timing model differences
====================================

The comparison of the chip's views of both releases (record "Release 1.1
ECO", section The chip's view) found the top's Liberty models moved beyond
IDENT's reach. The largest such move is the setup arc of ``ahb_haddr[4]``,
by +0.168, +0.092 and +0.049 ns at the slow, typical and fast corners (hold
-0.157 ns at the slow corner), followed by ``ahb_haddr[3]`` (+0.161 ns) and
``ahb_hwdata[11]`` (-0.121 ns). The transition tables of ``scan_out[4]``
(slow) and ``scan_out[2]`` (typical) changed grid, and every arc of the
partition moved by up to 0.010 ns. The three largest moves at the top come
from coupling capacitance. The read data nets that the IDENT stage routed again now run on
the Metal4 tracks beside the AHB input wires, whose own routes did not change.

Method
------

``make trace-arc`` (``scripts/trace_arc.tcl``) times one port of a level in
each release as the views are timed: the routed DEF, the ``func`` constraints
without port drivers, read twice, and the corner's SPEF read last. It writes
the worst late and early path from or to the port with the clock paths
expanded, the capacitance of every net on the late path, and for an output
the port's slew at each external load in ``LOADS``. Two sessions take about
3 s. The runs below read copies of both releases' hand-off folders, laid out
as build trees (``TRACE_RELEASES``). Their DEF, LEF and Liberty files match
the SHA-256 sums in the records "Release 1.0" and "Release 1.1". Release
1.1's SPEF files do not match the recorded sums, but they equal the build
tree's SPEF, extracted again from the same DEF, except for the ``*DATE``
line. The release 1.1 slow model, written again from the hand-off DEF and
SPEF as ``flow/common/views.tcl`` writes it, equals the handed-off model byte
for byte. OpenROAD, running the same script, gave the ``ahb_haddr[4]`` setup
slack within 0.4 ps of the layout tool's timer (4.8753 and 4.7067 ns).

``ahb_haddr[4]``
----------------

The arc is the path from the port through its input buffer ``input11393``
(``sg13g2_buf_1``) and the net ``net11379`` to
``u_registers/access_index[2]$_DFF_PP0_``. The slow corner of
``make trace-arc`` gave, release 1.0::

       1    0.0587    0.3767    0.3306    4.8205 ^ input11393/X (sg13g2_buf_1)
                                                   net11379 (net)
                      0.3770    0.0103    4.8308 ^ u_registers/access_index[2]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                               -0.4329    9.7057   library setup time
                                          4.8749   slack (MET)

and release 1.1::

       1    0.0843    0.5354    0.4431    4.9335 ^ input11393/X (sg13g2_buf_1)
                                                   net11379 (net)
                      0.5360    0.0157    4.9492 ^ u_registers/access_index[2]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                               -0.4837    9.6558   library setup time
                                          4.7066   slack (MET)

The route of ``net11379`` is the same in both DEFs (Metal4 at x = 1560.00 um
from y = 12.18 to 322.98 um), and the net is not among the nets routed again.
Its capacitance grew by 25.6 fF, which the release 1.1 slow SPEF gives as a
coupling capacitance to ``net11627`` (``*13655:14 *13906:16 0.0229131``,
25.66 fF at the 1.12 scale). ``net11627`` carries the read data of
``ahb_hrdata[8]``. In release 1.0 it ran from ``rebuffer11354`` to the port
buffer ``output11641`` on Metal4 at x = 1548.48 um. The IDENT stage moved its
load to the new gate ``u_registers/ident_read[8]``, legalized at (1561.92,
11.34) um, 13.4 um east of the port buffer, and the router took the net up
Metal4 at x = 1560.48 um, the next track beside ``net11379``, which it runs
along for 293.2 um::

  release 1.0  net11627  NEW Metal4 ( 1548480 7560 ) ( * 299460 )
  release 1.1  net11627  NEW Metal4 ( 1560480 29820 ) ( * 344400 )
  both         net11379  NEW Metal4 ( 1560000 12180 ) ( * 322980 )

The timer counts coupling capacitance to ground, so the single-drive buffer
carries the whole 25.6 fF. Its delay grew by 0.1125 ns, the slew at the
register by 0.159 ns, and with it the register's setup time by 0.0508 ns. The
capture clock leaf ``clknet_leaf_8__00726_``, one of the clock nets routed
again, gained 0.6 fF and delays the capture by only 0.9 ps. ``net11627``'s
old track lay beside ``scan_en``, which lost 25.47 fF of coupling, so
``scan_en``'s pin capacitance in the slow model fell from 0.0982 to 0.0737 pF.

To confirm the cause, a copy of the release 1.1 slow SPEF was given a zero in
place of that coupling value (in both nets' sections), and the model was
written again from it. The arc then lies within 0.0018 ns of release 1.0's,
and only the pins ``ahb_haddr[4]`` and ``ahb_hrdata[8]`` differ from release
1.1's model.

.. list-table:: ``ahb_haddr[4]`` setup, slow corner
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.1, coupling to ``net11627`` removed
   * - ``net11379`` capacitance (pF)
     - 0.0587
     - 0.0843
     - 0.0586
   * - ``input11393`` delay (ns)
     - 0.3306
     - 0.4431
     - 0.3303
   * - slew at the register's D (ns)
     - 0.3770
     - 0.5360
     - 0.3764
   * - library setup time (ns)
     - 0.4329
     - 0.4837
     - 0.4325
   * - capture clock at the register (ns after the edge)
     - 0.4386
     - 0.4395
     - 0.4395
   * - path slack (ns)
     - 4.8749
     - 4.7066
     - 4.8762
   * - model setup ``rise_constraint``, clock slew 0.991 ns, data slew 0.0966 ns (ns)
     - 0.10277
     - 0.27097
     - 0.1012

At the other corners the same net moves the slack by the model's figures:
``net11379`` goes from 0.0529 to 0.0757 pF and the slack from 5.2248 to
5.1331 ns at the typical corner, and from 0.0471 to 0.0671 pF and 5.4044 to
5.3555 ns at the fast corner.

Other AHB inputs
----------------

The next largest moves have the same cause. The read data nets of other
``ahb_hrdata`` bits left some AHB input wires and came beside others.

.. list-table::
   :header-rows: 1

   * - port
     - net on the path
     - coupling change, slow SPEF
     - setup slack, release 1.0 to 1.1 (ns)
     - model move (ns)
   * - ``ahb_haddr[3]``
     - ``net11378`` (to ``access_index[1]``)
     - +23.13 fF from ``net11606`` (``ahb_hrdata[10]``), now on Metal4 at
       x = 1561.44 um beside it
     - 4.8930 to 4.7322
     - +0.161
   * - ``ahb_hwdata[11]``
     - ``net11385`` (to ``_20584_``, ahead of ``u_registers/ki[3]``)
     - -21.71 fF to ``net11623`` and -10.04 fF to ``net11625``, +10.71 fF
       from ``net11626`` (bits 4, 6 and 7)
     - 4.6978 to 4.8186
     - -0.121

``net11378`` is one of the 99 nets routed again with unchanged pins, but its
Metal4 run is the same in both releases and only its Metal2 and Metal3 ends
differ (8.8 and 25.0 um against 9.3 and 24.5 um).

``scan_out[2]`` and ``scan_out[4]``
-----------------------------------

The model's load axis is drawn from that of the driving cell in the kit's
library (0.001, 0.0234, 0.039, 0.0648, 0.108, 0.18 and 0.3 pF), with the
first point replaced by the port's own capacitance and some points left out.
In release 1.1 the ``fall_transition`` tables of ``scan_out[4]`` (slow)
keep the 0.108 pF point that release 1.0 left out, and so do the
``rise_transition`` tables of ``scan_out[2]`` (typical). ``scan_out[2]``'s
first point also moved from 0.0011809 to 0.0011855 pF, because the port's
net, with the same route, gained 0.005 fF. The load range, the 0.3 pF
maximum capacitance and the 1.0 ns maximum transition are the same in both
releases, and the ports' slews are the same too. ``LOADS`` set to the model's
points less the port's own capacitance gave:

.. list-table::
   :header-rows: 1

   * - port, corner, table
     - timer slew at 0.108 pF, release 1.0 / 1.1 (ns)
     - largest slew difference over the 7 points
     - release 1.0's table read at 0.108 pF / release 1.1's value (ns)
   * - ``scan_out[4]``, slow, fall
     - 0.555607 / 0.555607
     - none (equal to 1 fs)
     - 0.5555 / 0.5556
   * - ``scan_out[2]``, typical, rise
     - 0.442033 / 0.441930
     - 0.18 ps
     - 0.4420 / 0.4419

The grid change thus carries no timing change beyond 0.1 ps. The path to
``scan_out[4]`` starts at ``u_path0/scan_out[0]`` and arrives 0.5 ps later in
release 1.1 (4.4360 to 4.4366 ns), from the partition's model. The rule by
which the model writer leaves a point out was not found. The 0.108 pF point
of ``scan_out[4]`` lies 0.13 ps off the line through its neighbours in both
releases yet is kept in one of them only, and both models keep interior
points that lie within 0.01 ps of that line, so the rule is not a bound on
that deviation alone. The writer's help names no option for the grid.

Partition
---------

``chip_data[3]``, the partition's largest move (+0.0103 ns setup, slow),
runs through ``input7738`` (``sg13g2_buf_2``) and ``net7735`` to
``u_chip_queue/g_entry[3].value[3]``. ``net7735`` is one of the 106
neighbours routed again. It grew from 559.4 to 561.4 um (Metal2 444.2 to
440.5 um, Metal3 35.0 to 37.7 um, Metal4 80.2 to 83.2 um) and from 0.1209 to
0.1220 pF. The wire delay to that register rose from 0.0268 to 0.0403 ns,
the buffer's delay fell from 0.3478 to 0.3421 ns, and the setup time rose
from 0.4392 to 0.4418 ns, so the slack went from 2.3742 to 2.3638 ns. A
clock-to-output arc such as ``sum_data[70]`` (+3.0 ps) moved with its
register's output net ``net7965``, also routed again (90.5 to 91.5 um, 0.0171
to 0.0174 pF). Below that, the branch of ``core_clk`` under
``clkbuf_1_0_0_core_clk`` arrives 0.4 ps later, because
``clknet_1_0_0_core_clk`` gained 0.4 fF of wire capacitance with the same
route and no coupling change of 0.02 fF or more to a named net. That alone
moves every arc timed through the branch.

Fix
---

Release 1.1's models are right for its layout, the sign-off runs time the
top with them, and the ``ahb_haddr[4]`` path keeps 4.71 ns of setup slack at
the slow corner. A later ECO should keep the release 1.0 wire of a net whose
load moves and route only the stub to the new load, or place the new gate at
the old load, and the ECO report should compare each untouched net's
capacitance in both releases' SPEF. Neither was tried.

Not traced
----------

The other moved arcs of the top (``ahb_hwdata[12]``, ``[10]``, ``[2]``,
``[0]``, ``fabric_clk`` minimum period and smaller ones) and the shift
models, whose ``ahb_haddr[4]`` figures the chip view gives as equal to
``func``'s. The hold arcs were not traced beyond the early slack that
``make trace-arc`` prints (0.5036 to 0.6370 ns for ``ahb_haddr[4]``). The
source of the 0.4 fF on ``clknet_1_0_0_core_clk`` and the model writer's
rule for its grids were not found. No timing with crosstalk was run.

Commands
--------

* ``make trace-arc TRACE_RELEASES="release_1_0:TREE release_1_1:TREE"`` with
  ``TRACE_PORT`` ``ahb_haddr[4]``, ``ahb_haddr[3]``, ``ahb_hwdata[11]`` and
  ``scan_out[4]`` at the top, ``TRACE_LEVEL=rgn_path`` with ``chip_data[3]``
  and ``sum_data[70]``, ``TRACE_CORNER=typ`` and ``fast`` for
  ``ahb_haddr[4]``, and ``scan_out[2]`` at ``typ``, with ``LOADS`` for the
  outputs. With its defaults it reads ``build`` and ``build/release_1_1``, and
  gave the same ``ahb_haddr[4]`` slacks there.
* ``make trace-arc-fails`` passes when a session stops on a port that the
  level lacks (``ahb_haddr[99]``, exit 1 with ``no port ahb_haddr[99]``) and
  on a port that case analysis holds constant (``test_mode``, ``no max path
  -from test_mode``).
* ``scripts/compare_views.py`` on release 1.0's hand-off against release
  1.1's and against a copy with the model written from the edited SPEF.
* The coupling capacitances, wire lengths by layer and tracks were read from
  both releases' slow SPEF and DEF, and the nets routed again from the ECO
  report of each level.
