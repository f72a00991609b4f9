Flow timing against sign-off
============================

The first full pass closed with the flow's final setup slack at the top at
+0.432 ns and the sign-off run's at +0.317 ns (run t25), and the partition's
at +0.516 and +0.484 ns (run p21). Both read the same DEF, the same Liberty
files at the slow corner, the same SDC with its 5% derates on cells and nets,
and propagated clocks on the same trees. The worst path is the same in both
at the top: the core reset synchronizer to ``u_path1/core_rst_n`` through the
reset's buffer chain.

Cause
-----

The difference lies in the parasitics alone. Each variant below was timed in
the layout tool on the routed databases of commit 3509dbd, func mode, slow
corner.

.. list-table::
   :header-rows: 1

   * - extraction
     - via cut resistance
     - capacitance scale
     - top setup slack
     - partition setup slack
   * - layout tool's own extractor (the flow until now)
     - 2 ohm, from the earlier stages' wire values
     - 1.00
     - +0.432 ns
     - +0.516 ns
   * - layout tool's own extractor
     - 2 ohm
     - 1.12
     - +0.278 ns
     - not run
   * - layout tool's own extractor
     - 20 ohm (technology LEF)
     - 1.00
     - +0.390 ns
     - not run
   * - layout tool's own extractor
     - 20 ohm
     - 1.12
     - +0.234 ns
     - not run
   * - OpenRCX on a fresh database from the DEF, kit's rules
     - 20 ohm
     - 1.12
     - +0.316 ns
     - +0.483 ns
   * - sign-off run
     -
     -
     - +0.317 ns
     - +0.484 ns

Three effects add up:

* Corners. Sign-off extracts once at nominal with the kit's rules and reads
  its slow corner with the capacitance scaled by 1.12 and its fast corner by
  0.88 (the ``*C_UNIT`` line of its SPEF files). The flow read nominal
  capacitance at both corners, which alone was worth about 150 ps at the top.
* Via resistance. The wire values that the earlier stages set for estimates
  are stored in the database, so the flow's extraction saw 2 ohm per via cut
  where the technology LEF gives 20 (22 for contacts). That was worth about
  40 ps at the top.
* Extraction engine. On the same database, the layout tool's extractor reads
  6% more capacitance per net (median, 8% mean) than OpenRCX with the same
  rules file, which made it about 80 ps pessimistic at the top once the first
  two effects were removed.

The SPEF that the flow now writes is identical, line for line except the date,
to the one the sign-off run extracted from the same DEF, at both levels.

Fix
---

The ECO stage and the final timing read parasitics extracted as sign-off
extracts them (``flow/common/extract.tcl``): a fresh database from the DEF,
so the technology LEF's resistances hold; OpenRCX with the kit's rules at
nominal; and copies for the slow and fast corners with the capacitance scaled
by 1.12 and 0.88. The ECO stage reads the route stage's DEF this way, and the
final report and the partition's views read the final DEF's. The flat timing
run and the hand-off take the same files, so they no longer wait for a
sign-off run.

Not checked: the repairs of the ECO stage change a few nets after extraction,
and those nets are timed on the layout tool's estimates until the final
extraction.

Closure run
-----------

On the layouts of the closure run (commit c633271) the flow's final reports
and the sign-off runs agree:

.. list-table::
   :header-rows: 1

   * - figure
     - partition, flow
     - partition, sign-off
     - top, flow
     - top, sign-off
   * - setup, func, slow corner
     - +0.410 ns
     - +0.411 ns
     - +0.745 ns
     - +0.745 ns
   * - hold, func, fast corner
     - +0.065 ns
     - +0.065 ns
     - +0.099 ns (+0.101 ns with the fast corner alone)
     - +0.101 ns
   * - hold, all modes
     - not timed
     - +0.065 ns
     - not timed
     - +0.069 ns, in shift

The flow's final report times ``func`` only, with the slow and fast corners
loaded together, while sign-off times each mode and corner in a session of
its own. The top's hold figure of sign-off is set in ``shift``, on the path
from the BIST request register to the first stage of the fabric
synchronizer, which lies on one clock there because ``test_clk`` drives both
domains; the flow does not report that mode. With both
corners loaded, the flow reads the top's hold 2 ps below the fast corner
alone.
