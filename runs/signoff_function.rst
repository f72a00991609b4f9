Function and early sign-off at the trial netlist
================================================

One run of ``make ci`` on a clean checkout of commit 03354a2 ran the sign-off
command's function checks (lock, design, bench, coverage, mutants) at both
levels and its early checks on both placed levels. Both gave SIGNOFF PARTIAL,
with every check that ran passing. The whole CI run took 8 minutes 54 seconds.

Function checks, partition (tested where it stands, as ``rgn_tb.dut.u_path0``
to ``u_path3``)::

  PASS  bench        12 of 12 items passed, 38 s
  PASS  coverage     3 of 3 items passed, 38 s
  PASS  mutants      2 of 2 items passed, 142 s
          note: survivor 104 (control): rtl/rgn_path_bist.sv:98: u_bist.pass inverted
  figures: bench_cycles=27281 bench_sample_cycles=20 bench_bist_cycles=5513

Function checks, top::

  PASS  bench        14 of 14 items passed, 31 s
  PASS  coverage     3 of 3 items passed, 34 s
  PASS  mutants      2 of 2 items passed, 309 s
          note: survivor 13 (all): rtl/rgn_top_antenna.sv:133: u_antenna.delayed_valid is never reset
          note: survivor 95 (control): rtl/rgn_top_timebase.sv:107: '&run_ready_q' stuck at 1, in the logic of u_combiner.interval_start
          note: survivor 108 (control): rtl/rgn_top_combiner.sv:172: u_combiner.stored_pop is never reset

Early checks on the placed databases::

  rgn_path  PASS constrained 26 of 26, exceptions 3 of 3, sdc 29 of 29
  rgn_top   PASS constrained 26 of 26, exceptions 3 of 3, sdc 31 of 31

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - lines covered
     - 97.3%
     - 97.7%
   * - branches covered
     - 96.8%
     - 97.1%
   * - mutants caught, all
     - 30 of 30
     - 29 of 30
   * - mutants caught, control
     - 19 of 20
     - 18 of 20

The first mutants run, before the directed tests of the ``updates`` and
``restart`` cases and the extra planted faults, caught 25 of 30 at the top
(below the bar of 26) and left seven survivors in the partition. The survivors
pointed at untested behaviour: the switch-on that zeroes a moved phase, the
stored estimate parity, BIST passes and address orders that a single stuck bit
does not expose, a slot start during the sweep, the exact release of the core
reset, and the test clock mux. Each got a test, and each new check was seen to
fail on its mutant.

The four survivors that remain are argued from the RTL, not proved, to change
no output under legal inputs. The two registers without reset are reloaded on
every clock from registers held in reset, so they differ only for a reset
shorter than one clock edge. The ``run_ready`` term is covered by the lock
condition, which already excludes every state in which it is 0. The inverted
``pass`` register alternates the port of the first March element only, which
gives the same per-macro result for the fault kinds the SRAM models plant.

Not run at this stage: gate-level simulation, equivalence, the structure and
crossings checks, and every layout check after placement.
