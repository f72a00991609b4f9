Mutants of the clock gates and isolation of release 1.3
=======================================================

Release 1.3 clocks 15 register groups through new clock gates and isolates
the operands of the tracker's correction and of the shaping filter's final
adder. ``make gate-mutants`` made 83 mutants of them, first on the RTL before
its change-of-value gates and then again on release 1.3's RTL (commit
799f4fc), whose gates in front of registers with an asynchronous reset also
open during reset, each mutant keeping that reset term: every OR term of each new enable
dropped, each enable tied to 1 and to 0, one term swapped for a neighbouring
signal, and each isolation opened, inverted or given another qualifier. Each
ran the nine runs of the locked testbench in the four-state simulator, and
the survivors then ran the five runs of ``tb_gates/``. The unmutated copy
passed all fourteen runs. The whole target took about 20 minutes on three
threads.

::

  83 mutants: 47 killed by the locked bench, 4 caught only by the gating tests, 32 equivalent at the ports, 0 not accounted for

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 10 10

   * - gate or isolation
     - mutants
     - killed, locked testbench
     - caught, gating tests
     - equal at the ports
   * - partition BIST and sweep control
     - 6
     - 4
     - 0
     - 2
   * - partition chip beat, estimate fields, symbol
     - 9
     - 7
     - 0
     - 2
   * - partition interval constants (three gates)
     - 9
     - 5
     - 0
     - 4
   * - tracker error and state isolation
     - 6
     - 4
     - 0
     - 2
   * - antenna buffer samples
     - 6
     - 3
     - 2
     - 1
   * - timebase interval registers
     - 3
     - 2
     - 0
     - 1
   * - combiner count and lookup index
     - 6
     - 4
     - 0
     - 2
   * - word and interval stores (pointers)
     - 6
     - 3
     - 0
     - 3
   * - configuration taken in the core
     - 3
     - 1
     - 0
     - 2
   * - top BIST run and result
     - 4
     - 3
     - 0
     - 1
   * - March sequence and result
     - 6
     - 3
     - 0
     - 3
   * - fabric settings and held copy
     - 5
     - 3
     - 0
     - 2
   * - fabric BIST request and status
     - 8
     - 3
     - 2
     - 3
   * - shaping final adder isolation
     - 6
     - 2
     - 0
     - 4

Survivors of the locked testbench
---------------------------------

Five survivors changed a port on the first RTL, and each got a test written
from the specification that passes on the release 1.3 RTL and fails on the
mutant. Three of them were on the list of expected survivors, and two were
not. On release 1.3's RTL the configuration gate tied to 1 no longer changes
a port: the settings keep their load condition inside the gate, so a gate
that always opens loads what a closed one holds, and it is counted as
equivalent. ``both_resets`` stays in the gating tests.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - mutant
     - what it breaks
     - test and first failure
   * - antenna gate without ``fill_restart``
     - The fill count is not cleared at the end of a BIST run between samples,
       so the buffer reads words that nothing wrote since. March C- leaves
       them at zero, so only a faulty bank word shows it.
     - ``fill_after_bist``: ``sample 1469: expected 00000000 (sample 469,
       buffer filled from sample 1370), got 00000008``
   * - antenna gate with ``accept`` for ``sample_valid``
     - The sample count stops during BIST. A stored sum word whose index the
       count stopped on is then looked up at every sample of the run, so the
       shaping delay line holds it when the run ends.
     - ``traffic_bist``, the start after a stop: ``sample 770: expected
       00000000 (sample 730, buffer filled from sample 770), got 899f899f``
   * - configuration gate tied to 1
     - The core takes the held set at every edge and counts as configured
       from its first edge out of reset, so after both resets it can lock on
       the settings held from before.
     - ``both_resets``: ``ready 111 while the core has no configuration``
   * - status gate without ``!core_running``
     - A core reset no longer clears BIST busy and the request, so a start
       that the reset abandons stays busy and runs once the core is back.
     - ``core_reset_in_bist``: ``abandoned run: 0010 reads 00000002,
       expected 00000000``
   * - status gate without ``settle != 3``
     - After a fabric reset with the core running the settle count stops at 2,
       so the done flag of a run in progress is never taken.
     - ``fabric_reset_in_bist``: ``BIST done: 0010 still reads 00000000
       after 12000 cycles``

The other 31 change no port. ``make gate-proofs`` proves 20 of them equal to
the original at the outputs of their module, from a zero start with every
input, clock and reset free and ``scan_en`` at 0. The same proof fails on
three killed mutants, as it must. The remaining 11 rest on the reasons below,
which ``tb_gates/gate_mutants.py`` keeps beside each mutant.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - mutant (not proved)
     - reason
   * - chip beat gate with ``decide_chip``, estimate gate with
       ``decide_estimate``
     - The held fields reach only write registers that act behind the
       decision three cycles later, and the write pins of a macro whose write
       enable is 0. A dropped beat changes only idle pins.
   * - ``started`` and ``started_twice`` gates tied to 1
     - The constants follow ``start_chip`` one edge late, and it changes only
       at a start. The module proof's counterexample needs a reset between a
       start and the next edge, and the next start reloads the constants
       before a visit reads them. With the reset held high the proof passes.
   * - tracker error and state isolation opened
     - The correction is written only in a correction's cycle, where the
       isolation passes both words. The proof at the context module was
       undecided after 10 minutes.
   * - combiner gate tied to 1
     - Count and lookup index keep their values without a word, a lookup or a
       clear. Undecided after 10 minutes.
   * - combiner gate without ``clear``
     - The count is 0 at every BIST end, because each interval delivers its
       three words long before the run's 5,000 cycles are over.
   * - store gate without ``clear``
     - Both stores are empty at a BIST end while the antenna stream runs
       through the run, so the pointers stand equal and only their position
       differs.
   * - configuration gate with ``config_request_sync``
     - The held set does not change while the request is up.
   * - status gate without the acknowledge term
     - The core holds its acknowledge until the request falls and starts no
       run meanwhile, so a request cleared at the run's end changes nothing.

The March gate without ``check[2]``, the BIST control gate without
``compare2`` and the shaping isolation without ``!rst_n``, all on the list of
expected survivors, are among the 20 proved. The sign-off command's own draw
also hit the BIST control gate without ``compare2`` and the antenna gate's
``fill_restart`` term stuck at 1, and proved both equivalent.

Sign-off coverage and mutants
-----------------------------

``signoff run signoff/rgn_top_1_2.toml --only coverage,mutants`` and the
partition's, in this worktree, where those configurations read the release
1.3 RTL. Release 1.2's coverage comes from the same command on a copy of
commit e0eb8dd, and its mutant figures from the record "Release 1.2". The
last column adds the gating tests as an ``[[extra_bench]]`` in a copy of the
configuration, which the command counts for coverage and mutants but not at
a release.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3, locked testbench
     - release 1.3, with the gating tests
   * - top lines
     - 98.12% (1,354 of 1,380)
     - 98.15% (1,376 of 1,402)
     - 98.43% (1,380 of 1,402)
   * - top branches
     - 97.39% (672 of 690)
     - 97.13% (678 of 698)
     - 97.42% (680 of 698)
   * - top mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - partition lines
     - 97.33% (803 of 825)
     - 97.35% (807 of 829)
     - 97.59% (809 of 829)
   * - partition branches
     - 96.77% (419 of 433)
     - 96.74% (415 of 429)
     - 96.97% (416 of 429)
   * - partition mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - not run

On the locked testbench both branch figures fall short of release 1.2's. At
the top, two branches are new misses, and the new gates make both
unreachable: the empty else of ``rtl/rgn_top_bist.sv:83``, since the run gate
opens only while a run is active or begins, and the else of ``if (start)`` in
the March's IDLE state (``rtl/rgn_top_march.sv:79``), since the March gate
opens in IDLE only with ``start``. With a ``[[coverage.exclude]]`` for each,
tried in a copy of the configuration, the top reads 98.13% of lines and
97.40% of branches. The exclusion of the March's text also leaves out its
other ``if (start)``, which is covered. In the partition the 14 missed
branches are exactly release 1.2's, and the figure falls by 0.03 points only
because the gates removed four covered branches (the ``if`` around each gated
load). No test of the gating can change that at a release, where only the
locked testbench counts.

Not checked
-----------

* A core reset inside the March is not tested. It drops BIST_EN next to an
  access, and the SRAM models stop the run with an error on that.
* The store gate without ``clear`` does change the outputs if the antenna
  stream stops across a BIST run: the store then keeps sum words that the
  design's clear discards. The specification's formula for R(i) counts those
  words too, since their intervals ran, so it does not say which is right.
  This was not simulated.
* Twelve of the 32 equivalences are argued, not proved.
* The first run of the target, before the gating tests and the reasons
  existed, ended with 33 survivors not accounted for and exit 1, which is how
  it fails. A mutant that only adds parentheses was refused as elaborating to
  the original's logic.

The change-of-value gates of release 1.3 are not among these mutants. Nine
mutants of their enables were run by hand against the locked testbench before
they were merged: six survive it (the port gate without ``time_chip``, the
chip write gate without its change term and without the masks, the forwarding
and estimate-word gates without their change terms, and the March pin gate
enabled by the March engine's own enable), and the register-by-register
comparison with release 1.2 names each of the four that were run through it
as different. They have no test of their own yet.
