Release 1.1 ECO figures
=======================

Two sets of figures describe the release 1.1 ECO of the record "Release 1.1
ECO": what the sign-off command's frozen check counted against what ``make
eco-report`` counted, and how far the antenna buffer at the top lies from the
nearest spare group. Both come from ``make eco-figures`` (targets
``eco-classes`` and ``spare-reach``, 12 s in all), run on the layouts in
``build/``, whose release 1.1 DEFs carry the SHA-256 sums that the release
run's sign-off reports list as their inputs (``db419bca...`` for the top,
``2e49fd94...`` for the partition), as do the release 1.0 DEFs. The results are in
``build/release_1_1/eco_figures``. The target stops with ``FAIL eco figures: no
...`` and exit 2 when a DEF, the top's database, its slow SPEF or a LEF is
missing, as it did with ``ECO_FIGURES_BUILD`` set to an empty folder.

Frozen figures against the ECO report
-------------------------------------

``scripts/eco_classes.py`` sorts every difference between the release 1.0 and
release 1.1 DEF of a level into classes of cells and nets. A net counts as
routed again when the set of its wire and via statements differs, in any
order. The same script on the frozen check's own copies of its start and final
layouts (``frozen/start.def`` and ``frozen/final.def`` in the release run's
sign-off folders) gives the same classes at both levels, and against the
build's DEFs it finds no difference, so both counts read the same layouts.
``scripts/eco_report.py``, run again on the build's DEFs of both levels, gave
the counts of ``make eco-report`` that the record "Release 1.1 ECO" lists.

The sign-off figures, from ``build/signoff/LEVEL_1_1-func/report.json`` of the
release run (check ``frozen``, all items passed)::

  rgn_path  cells_added 434  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 199
  rgn_top   cells_added 437  cells_removed 3  cells_resized 0  cells_moved 0  nets_rerouted 253

The classes of the top (``build/release_1_1/eco_figures/classes_rgn_top.txt``)::

  cells added    ECO logic, gate, connected                    29
  cells added    ECO logic, tie cell, connected                16  sg13g2_tiehi 2, sg13g2_tielo 14
  cells added    ECO logic, tie cell, unconnected              16  sg13g2_tiehi 14, sg13g2_tielo 2
  cells added    spare group, gate, connected                 308
  cells added    spare group, tie cell, connected              84  sg13g2_tielo 84
  cells added    spare group, tie cell, unconnected            28  sg13g2_tiehi 28
  cells kept     disconnected, kept in place                    3  sg13g2_tielo 3
  nets added     spare tie nets                                84
  nets added     ECO logic nets                                42
  nets kept      changed pins, wires changed                   28
  nets kept      same pins, wires changed, clock               11
  nets kept      same pins, wires changed, signal              88

Every difference is accounted for by one rule on each side. The ECO report
counts each new component that is not a fill cell, and routes again only nets
that both releases have. The frozen check's figures equal a count of the cells
that have at least one pin on a signal net, in which a cell that loses its
last connection counts as removed, and of the nets whose wires differ, new nets
included. The sign-off command's description (``signoff help logic``, section
frozen) names the figures but does not define them, so this rule is inferred
from the figures. Leaving out high tie cells instead would also give 434 and
437 cells added, but no cell removed at the top.

.. list-table:: rgn_top
   :header-rows: 1

   * - class
     - sign-off
     - eco-report
     - reason
   * - IDENT gates: AND4, NOR2B, seven BUF2, four OR2, sixteen A21O
     - 29
     - 29
     - new and connected
   * - IDENT revision tie cells in use (``g_*.u_tie``)
     - 16
     - 16
     - new and connected
   * - IDENT tie cells of the other value (``g_*.u_other``)
     - 0
     - 16
     - new, no connection
   * - spare gates, eleven a group
     - 308
     - 308
     - new and connected
   * - spare low tie cells, three a group
     - 84
     - 84
     - new and connected
   * - spare high tie cells, one a group
     - 0
     - 28
     - new, no connection
   * - fill cells (556 added, 1,039 removed, 92 resized)
     - 0
     - 0
     - neither counts fill
   * - **cells added**
     - **437**
     - **481**
     -
   * - port tie cells of ``ahb_hrdata[25]``, ``[28]``, ``[30]`` (``rgn_top_3908``, ``_3911``, ``_3913``), kept in place
     - 3
     - 0
     - disconnected by the ECO, still placed
   * - **cells removed**
     - **3**
     - **0**
     -
   * - new IDENT nets: 20 ``ident_data``, 16 ``revision_bits``, ``ident_decoded``, ``ident_selected``, 4 ``ident_select_buffered``
     - 42
     - 0
     - new; the ECO report lists them under nets added (126)
   * - new spare tie nets, three a group
     - 84
     - 0
     - new; the ECO report lists them under nets added
   * - kept nets whose pins changed: 3 port nets, 20 read data nets, 5 decode inputs
     - 28
     - 28
     - routed again by the ident stage
   * - kept nets with the same pins whose wires moved, clock (10 ``clknet_*`` and the clock gate output ``_00732_``)
     - 11
     - 11
     - moved by the router to clear spacing
   * - the same, signal nets
     - 88
     - 88
     - moved by the router to clear spacing
   * - supply nets
     - 0
     - 0
     - unchanged
   * - **nets rerouted**
     - **253**
     - **127**
     -

.. list-table:: rgn_path
   :header-rows: 1

   * - class
     - sign-off
     - eco-report
     - reason
   * - spare gates, eleven a group
     - 341
     - 341
     - new and connected
   * - spare low tie cells, three a group
     - 93
     - 93
     - new and connected
   * - spare high tie cells, one a group
     - 0
     - 31
     - new, no connection
   * - fill cells (546 added, 1,004 removed, 95 resized)
     - 0
     - 0
     - neither counts fill
   * - **cells added**
     - **434**
     - **465**
     -
   * - **cells removed**
     - **0**
     - **0**
     -
   * - new spare tie nets, three a group
     - 93
     - 0
     - new; the ECO report lists them under nets added (93)
   * - kept nets with the same pins whose wires moved, clock (all ``clknet_*``)
     - 9
     - 9
     - moved by the router to clear spacing
   * - the same, signal nets
     - 97
     - 97
     - moved by the router to clear spacing
   * - supply nets
     - 0
     - 0
     - unchanged
   * - **nets rerouted**
     - **199**
     - **106**
     -

Nothing is left over at either level. The record "Release 1.1 ECO" gives 10
clock-tree nets among the top's 99 moved neighbours. The eleventh net with
``USE CLOCK`` is ``_00732_``, from the clock gate of
``u_chip_splitter/g_path[2].u_path_queue`` to its tree's root buffer. The
frozen check's notes (``clock_tree: frozen.except allows 56 changes`` at the
top, 62 in the partition, where ``logic`` also allows 31) equal a flop and a
clock gate a group, and one cell a group, which was not traced further.

The antenna buffer against the spare groups
-------------------------------------------

The antenna buffer is ``u_antenna`` (module ``rgn_top_antenna``). The top's
netlist is flat, and only its registers, its clock gate and 13 tie cells keep
the instance name (179 cells). ``scripts/spare_reach.py`` adds its gates: the
combinational cones that end at the data and gate inputs of those registers
and at the data inputs of the banks ``u_ant_bank0`` to ``u_ant_bank3``, cut at
registers, macros, cells named by other instances and port buffers. A cone
cell is counted only when all of its loads lie within the module, which
leaves out 33 shared cells and keeps 643. Distances are Manhattan, between
cell centres, to the centre of each group's BUF4 (``spare_NN_buf1``), in the
release 1.1 DEF of the top.

The module lies in two parts. Its data path (``sample_data``,
``bank_write_data``, ``delayed_data``, ``bank_select`` and the bank enables)
lies in the channel between the banks, 3.8 to 857.3 um in x and 1,078.9 to
1,155.1 um in y, which holds 512 of its 822 cells. Its counters
(``next_index``, ``fill_count``, ``bank_addr``, part of ``read_sample``) lie in
the band at 1,480 to 1,654 um in x. The banks' read registers
(``u_ant_bankN/read_data``) also lie in the channel, along the banks' pin
edges. The nearest group is
``spare_04`` in the band east of the banks, with its BUF4 placed at (1,014.7,
1,013.0) um.

.. list-table:: distance to the nearest group's BUF4, in um
   :header-rows: 1

   * - cells of ``u_antenna``
     - count
     - centroid
     - from the centroid
     - farthest cell
     - from the farthest cell
   * - all
     - 822
     - 808.9, 1,097.7
     - 290.5 (``spare_04``), 339.8 (``spare_14``)
     - ``rebuffer8679`` (BUF4 in a cone) at 24.0, 1,101.9
     - 1,079.6 (``spare_04``)
   * - named by the module
     - 179
     - 699.6, 1,102.0
     - 404.1 (``spare_04``)
     - ``sample_data[5]`` at 84.2, 1,120.8
     - 1,038.2 (``spare_04``)
   * - in the channel between the banks
     - 512
     - 418.1, 1,111.3
     - 694.9 (``spare_04``)
     - ``rebuffer8679``
     - 1,079.6 (``spare_04``)

The wire delay at those lengths comes from the layout tool in two sessions.
``scripts/wire_delay.tcl`` loads the slow corner's libraries as the flow does
(``flow/common/setup.tcl``), builds a scratch design with one BUF4 driving one
INV1 input at each length, its inputs driven by a BUF4 as the constraints
drive the ports, with the late derate of 1.05, and times it twice. First its
wires are routed alone and extracted with the kit's rules and scaled by 1.12,
as ``flow/common/extract.tcl`` does for the slow corner. Then the flow's wire
values (``flow/common/rc.tcl``: 2.07 ohm and 0.173 fF per um) are estimated on
the placement. ``scripts/spare_timing.tcl`` loads the routed top with its slow
SPEF and the ``func`` constraints, and times routed two-pin nets of the top
near each length among their real neighbours. The probe wire routed alone
carries 0.088 fF and 0.51 ohm per um, while the top's routed nets carry 0.19
to 0.23 fF per um. So the probe's extracted figure is a lower bound, and the
estimate overstates the resistance.

.. list-table:: one BUF4 stage at the slow corner, ns
   :header-rows: 1

   * - length (um)
     - routed alone: BUF4, wire, total
     - flow's wire values: BUF4, wire, total
     - routed net of the top (length, driver): wire delay, wire capacitance
   * - 5.0
     - 0.130, 0.000, 0.130
     - 0.133, 0.000, 0.133
     -
   * - 290.5
     - 0.162, 0.003, 0.165
     - 0.193, 0.017, 0.211
     - ``net8612`` (290.2, BUF4): 0.011, 0.064 pF
   * - 404.1
     - 0.174, 0.006, 0.180
     - 0.213, 0.032, 0.245
     - ``net11686`` (403.7, BUF1): 0.023, 0.093 pF
   * - 694.9
     - 0.203, 0.013, 0.217
     - 0.257, 0.086, 0.343
     - ``net8549`` (704.6, BUF4): 0.050, 0.146 pF
   * - 1,038.2
     - 0.236, 0.027, 0.262
     - 0.295, 0.182, 0.477
     - ``net8601`` (1,027.6, BUF4): 0.146, 0.198 pF
   * - 1,079.6
     - 0.239, 0.028, 0.268
     - 0.299, 0.196, 0.495
     - ``net11723`` (1,082.5, BUF4): 0.097, 0.222 pF

A routed net of about 1,080 um carries more capacitance than the estimate
(0.222 against 0.187 pF), so its BUF4 is at least as slow as in the estimate,
and its wire delay lies between the two scratch figures. A BUF4 stage from
``spare_04`` thus costs about 0.17 to 0.21 ns over the 290.5 um from the
module's centroid, and 0.27 to 0.50 ns over the 1,079.6 um to its farthest
cell, one way. A fix that takes a signal to the group and back crosses the
distance twice.

The margin, from the same session of ``scripts/spare_timing.tcl`` (slow
corner, ``func``; its worst slack of the level is +0.745 ns, as the flow's
final timing gives)::

  u_antenna: 165 registers, rgn_top, corner slow, rgn_top_func.sdc
  worst setup slack of the level: 0.745 ns
  worst setup slack into        u_antenna: 1.179 ns, ant_in_data[29] to u_antenna/sample_data[29]$_DFF_P_/D
  worst setup slack reset       u_antenna: 1.272 ns, u_clocks/u_core_reset/second_stage$_DFF_PN0_/Q to u_antenna/sample_slot_start$_DFF_PP0_/RESET_B
  worst setup slack out_of      u_antenna: 1.128 ns, u_antenna/sample_slot_start$_DFF_PP0_/Q to u_combiner/u_intervals/write_pointer[1]$_DFFE_PP0P_/D
  worst setup slack macro_read  u_antenna: 0.745 ns, u_ant_bank0/u_macro/A_DOUT[31] to u_ant_bank0/read_data[31]$_DFF_P_/D
  worst setup slack macro_write u_antenna: 3.320 ns, u_antenna/bank_addr[0]$_DFFE_PP_/Q to u_ant_bank2/u_macro/A_ADDR[0]

The antenna buffer's worst path keeps +1.128 ns, so one stage to the farthest
cell fits, and a path out to ``spare_04`` and back (twice 0.495 ns by the
estimate) only just fits. The bank read paths into the wrappers' read
registers in the same channel are the level's worst at +0.745 ns, and the
specification's 325 ps SRAM margin leaves 0.420 ns there, less than such a
round trip.

Not checked: no fix was placed or routed, so the figures cover one stage and
neither the group's other cells nor the vias down to real pins. The scratch
wires run on the router's choice of layers with no neighbours. The routed nets
of the top have their own drivers' input slews and loads (one is a partition
pin). Only the slow corner in ``func`` was timed. The module's gates are found
from the netlist's connections, not from its hierarchy, which the flat
netlist does not keep.
