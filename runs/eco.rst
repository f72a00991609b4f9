ECO stage on the placed databases
=================================

``make eco`` runs ``flow/common/eco.tcl`` on each level's placed database and
writes ``build/<level>/eco/`` (database, DEF, netlist, reports before and
after, and the list of changed cells). Global routing now starts from it. The
level's own ``eco.tcl`` holds the repairs: electrical limits first, then setup
by sizing up and buffering, with no logic rebuilt. Each repair runs only when
a limit or a path fails, because both repairs otherwise still buffer nets
against crosstalk and pad hold into the macros, which waits for the tree.
Unchanged cells go back to where they stood and stay locked while the new and
resized cells are legalized, and the stage stops if any other cell has moved.

On the placed databases of p08 and t09 there was nothing to fix::

  rgn_path/eco/before: wns 0.651, tns 0.000, setup_endpoints 0, slew 0, capacitance 0, fanout 0
  rgn_path/eco/after:  wns 0.651, tns 0.000, setup_endpoints 0, slew 0, capacitance 0, fanout 0
  eco: 0 resized, 0 added, 0 removed, 0 put back, no other cell moved
  rgn_top/eco/before:  wns 0.887, tns 0.000, setup_endpoints 0, slew 0, capacitance 0, fanout 0
  eco: 0 resized, 0 added, 0 removed, 0 put back, no other cell moved

The stage was therefore shown on scratch copies with injected violations,
which were not kept. In the partition every gate on the four worst
register-to-register paths was cut to its smallest size, and in the top the
same was done to its four worst paths, which include the core reset tree. A
second partition copy also had every third of those cells moved by 500 um,
which broke one capacitance limit as well. A
first version moved 16 unchanged cells, because the repairs shift neighbours
and tie cells, and the stage stopped on it. It now puts such cells back. With
``-few_cells`` the setup repair changed nothing, and without ``-sequence`` it
resized 2,840 cells on paths that met and left 559 cells that could not be
legalized around the locked ones, so the stage sizes up and buffers only.

.. list-table::
   :header-rows: 1

   * - copy
     - WNS ns before
     - TNS ns before
     - failing endpoints
     - WNS ns after
     - resized
     - added
     - put back
   * - partition
     - -0.552
     - -9.882
     - 36
     - 0.216
     - 134
     - 50
     - 114
   * - partition, cells moved
     - -3.044
     - -98.684
     - 84
     - 0.161
     - 109
     - 67
     - 149
   * - top
     - -0.688
     - -0.688
     - 1
     - 0.887
     - 258
     - 91
     - 246

The repair is heavier than the violations need. In both copies the setup
repair also padded hold at the macros' BIST data pins (11 buffers in the
partition, 30 at the top), which the ideal clock lead makes look short, and
one new buffer at the top was legalized 149 um from where it was put. Hold is
not repaired before the tree, and the ECO databases were not routed.
