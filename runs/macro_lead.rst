Clock lead of the macros
========================

Each SRAM macro's clock pins are built to lead the registers around the macro,
so that the read path keeps the specification's 325 ps of setup slack. Release
1.3 asks its partition tree for a lead of 0.45 ns, and until now no check
looked at the lead that the tree actually gave. ``make macro-lead`` measures
it on the routed layouts of both levels, with the extracted parasitics and
propagated clocks, at the slow and the fast corner, one corner in each
session. It fails on any lead outside the band of the timing plan (Memory
paths), which is 0.18 to 1.7 ns at slow and -3.7 to 1.7 ns at fast.

For every macro and each of its clock pins (``A_CLK`` and ``B_CLK``, and the
BIST clocks on the same leaf net) the session finds the registers that
capture the read data, by following ``A_DOUT`` through any logic to register
data pins, and the registers that launch the address, data and enables, by
following those pins back to register clock pins. The BIST clock pins take
the registers behind the macro's BIST pins. Each lead is taken as the setup
check sees it. For a reader that is the register's early clock arrival less
the macro pin's late one, and for a launcher the register's late arrival less
the pin's early one. Both are credited with the pessimism of the branch that
the two share, which the session finds by walking each clock path back to
the root.

Run
---

The run used release 1.3's routed layouts, copied byte for byte into the
build tree, with ``make BUILD=build/release_1_3 LAYOUTS_GIVEN=1 macro-lead``
at commit 1d8e362. That is the call that ``make $(R13_GIVEN) macro-lead``
makes, which was also run and gave the same tables. The four sessions took
12 s in all. A release in another build tree is checked with ``make
macro-lead MACRO_LEAD_LAYOUTS=TREE``, which only reads ``TREE`` and writes the
tables under this build's ``macro_lead``.

::

   level  corner macro                          pin         side  arrival readers     low    high launchers     low    high
   rgn_path slow  u_ctx_est_prev/u_macro         A_CLK       func    0.915      32   0.303   0.442         9   0.470   0.601
   rgn_path slow  u_ctx_est_prev/u_macro         B_CLK       func    0.915       0       -       -        41   0.457   0.612
   rgn_top slow  u_ant_bank3/u_macro            A_CLK       func    1.828      32   0.230   0.291        42   0.337   0.367
   macro lead: rgn_path at slow, every lead within 0.18 to 1.7 ns
   macro lead: rgn_top at fast, every lead within -3.7 to 1.7 ns

Every lead of release 1.3 lies within the band at both corners. The table
gives the lowest and highest lead over each macro's functional clock pins
(32 readers each; 9 launchers on a two-port macro's read side, 41 or 73 on
its write side, and 42 on a bank).

.. list-table:: Lead of each macro over its readers and launchers, release 1.3 (ns)
   :header-rows: 1

   * - macro
     - readers, slow
     - launchers, slow
     - readers, fast
     - launchers, fast
   * - ``u_chip_even``
     - 0.402 to 0.446
     - 0.471 to 0.588
     - 0.158 to 0.254
     - 0.208 to 0.340
   * - ``u_chip_odd``
     - 0.282 to 0.413
     - 0.469 to 0.557
     - 0.133 to 0.268
     - 0.211 to 0.343
   * - ``u_ctx_est_curr``
     - 0.260 to 0.388
     - 0.424 to 0.552
     - 0.100 to 0.242
     - 0.185 to 0.325
   * - ``u_ctx_est_prev``
     - 0.303 to 0.442
     - 0.457 to 0.612
     - 0.152 to 0.296
     - 0.223 to 0.383
   * - ``u_ctx_phase``
     - 0.388 to 0.468
     - 0.506 to 0.621
     - 0.172 to 0.282
     - 0.211 to 0.343
   * - ``u_ant_bank0``
     - 0.256 to 0.290
     - 0.384 to 0.450
     - 0.091 to 0.120
     - 0.148 to 0.187
   * - ``u_ant_bank1``
     - 0.238 to 0.292
     - 0.329 to 0.372
     - 0.104 to 0.121
     - 0.141 to 0.178
   * - ``u_ant_bank2``
     - 0.258 to 0.285
     - 0.383 to 0.426
     - 0.092 to 0.118
     - 0.146 to 0.186
   * - ``u_ant_bank3``
     - 0.230 to 0.291
     - 0.337 to 0.367
     - 0.097 to 0.117
     - 0.151 to 0.169
   * - band
     - 0.18 to 1.7
     - 0.18 to 1.7
     - -3.7 to 1.7
     - -3.7 to 1.7

The BIST launchers lie within 0.346 to 0.498 ns at slow and 0.141 to 0.240 ns
at fast. Against the old band of 0.25 to 0.40 ns, release 1.3 would miss at
both ends: two banks read at 0.230 and 0.238 ns, and ``u_ctx_phase`` at up
to 0.468 ns.

The band does not replace the SRAM slack check. The worst read path of
``u_ctx_est_prev`` (+0.445 ns in ``make sram-slack``) ends at
``read_data[4]``, whose lead is 0.441 ns. Behind the macro's 5.590 ns to
``A_DOUT[4]`` its data passes two inverters and their wire (0.313 ns) and
meets a scan flop's setup of 0.409 ns at the slow data slew, which leaves
0.003 ns at equal arrival instead of the plan's 0.15 ns. That register needs
0.322 ns of lead and has it, but a lead of 0.18 ns there would pass the band
and miss the margin.

The walk was compared once with the timer's own paths. For the reader and
the launcher of lowest lead at every macro, at both levels and corners, the
lead from the capture and launch clock arrivals and the reconvergence credit
of ``report_checks -format full_clock_expanded`` matched the walk within
0.5 ps on 35 paths. On the 36th (a launcher of ``u_ant_bank3`` at slow) the
comparison script found no path to the pins that it asked for, so that pair
went uncompared.

Earlier layouts
---------------

The routed partitions of release 1.3's three power attempts (record "Power
recovery") were checked the same way at slow. The first two fail, which
shows the check catching a tree that kept too little of the lead.

.. list-table:: Lowest read lead at slow on the power attempts (ns)
   :header-rows: 1

   * - layout
     - lowest read lead
     - result
     - worst SRAM read slack of the flow
   * - attempt 1
     - 0.159 (``u_ctx_est_prev``)
     - FAIL, 2 leads
     - +0.441 ns
   * - attempt 2
     - 0.127 (``u_ctx_est_prev``), 0.135 (``u_ctx_est_curr``)
     - FAIL, 112 leads
     - +0.321 ns
   * - attempt 3
     - 0.180 (``u_chip_odd``)
     - passes
     - +0.419 ns
   * - release 1.3
     - 0.260 (``u_ctx_est_curr``)
     - passes
     - +0.445 ns

Attempt 2 missed the SRAM margin, and the check fails it. Attempt 1 met the
margin and still fails, because the read register of lowest lead has a
shorter read path than the plan's worst case. The band keeps the tree to the
plan even where one register has room to spare. A first version compared
leads to a tenth of a picosecond and failed attempt 3 at a lead printed as
0.180 ns. Leads are now compared in whole picoseconds, as the tables show
them.

Seen to fail
------------

``make BUILD=build/release_1_3 LAYOUTS_GIVEN=1 macro-lead-fails`` at commit
de81db4 (22 s) runs
eight bad inputs, and each fails with the message that names its fault. The
SPEF without its first clock leaf is stopped when the constraints are read,
where the timer reports the net without parasitics.

::

   ok   low_side: 12 leads of rgn_path at slow fall outside 0.30 to 1.7 ns
   ok   high_side: 296 leads of rgn_top at fast fall outside -3.7 to 0.15 ns
   ok   missing_layout: .../rgn_path/final/rgn_path.odb is missing
   ok   missing_spef: .../rgn_path/final/rgn_path_slow.spef is missing
   ok   top_spef_for_partition: .../rgn_path_slow.spef does not fit the layout
   ok   dropped_clock_net: the func constraints do not read cleanly
   ok   macro_count: rgn_path holds 5 macros, not 6
   ok   no_band: FAIL no band for slow

Not checked
-----------

* Test mode. In shift and capture every macro is held idle from its BIST
  side, so it makes no access and has no lead to check.
* The partition's macros in the top's flat timing. The partition is timed on
  its own, with its clock port driven as its constraints say. A lead inside
  the partition is a difference of two arrivals from that port, but the
  input slew at the port differs in the top.
* Registers clocked on the falling edge. The arrival is taken for the rising
  edge at every register pin, and no register in the fan-in or fan-out of a
  macro uses the falling edge on release 1.3.
* The bounds at the fast corner and the upper bound at slow are far from the
  layout. They are set by the paths and are not a target for the tree.
