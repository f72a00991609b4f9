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

The change-of-value gates were added to the target later, with six mutants
that survive the locked testbench and three that it kills (section
"Change-of-value gates"). The table gives the run of all 92 on commit
19d9c6e, which took 15 minutes (911 s) on four threads (``make gate-mutants
GATE_MUTANT_JOBS=4``).

::

  92 mutants: 50 killed by the locked bench, 4 caught only by the gating tests, 38 equivalent at the ports, 0 not accounted for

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
   * - partition port registers (change of value)
     - 2
     - 1
     - 0
     - 1
   * - partition chip write word (change of value)
     - 4
     - 2
     - 0
     - 2
   * - current estimate forwarding and stages (change of value)
     - 2
     - 0
     - 0
     - 2
   * - March bank pins (change of value)
     - 1
     - 0
     - 0
     - 1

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

The other 31, the configuration gate tied to 1 and the six mutants of the
change-of-value gates change no port, 38 in all. ``make gate-proofs`` proves 28
of them equivalent on commit 19d9c6e in 502 s on four threads. Most are
proved at the outputs of their module, from a zero start with every input,
clock and reset free and ``scan_en`` at 0. The isolation of the tracker's
error and state is proved register by register in the context pipeline:
every register and net of one copy matches its namesake in the other, apart
from the sums behind the isolation, and one step of induction shows every
match (8 seconds, where the sequential check of the context module had been
undecided after 10 minutes). The change-of-value mutants of the partition are
proved at ``rgn_path`` with the macros cut at the pins that their enables
select, as the section below describes. Seven proofs must fail, and do: three
killed mutants as before, the port gate opened only by the sweep, the chip
write gate without the sweep's term, the isolation of the error inverted, and
the port gate mutant without the timebase in front of the partition.

Ten rest on the reasons below, which ``tb_gates/gate_mutants.py`` keeps beside
each mutant. The earlier count of 11 left out the configuration gate tied to
1, so twelve were argued before this run. Four of those twelve are now proved:
both configuration gate mutants, whose settings keep ``config_take`` inside
the gate, and the two isolations of the tracker.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - mutant (not proved)
     - reason
     - why the proof does not decide it
   * - chip beat gate with ``decide_chip``
     - The held fields reach only write registers that act behind the
       decision three cycles later, and the write pins of a macro whose write
       enable is 0. A dropped beat changes only idle pins.
     - Undecided after 15 minutes at ``rgn_path`` with the macros, context,
       visit and accumulator cut (3,256 state bits in the model).
   * - estimate gate with ``decide_estimate``
     - As the chip beat gate, for the held estimate fields and the current
       estimate macro.
     - Not attempted, since it needs the cone of the forwarding gate below,
       which was undecided.
   * - forwarding gate without its change term
     - The forwarding words are read only for an estimate write's own context,
       in the cycles after ``estimate3_valid`` and ``estimate4_valid``, which
       load them once ``current_write_data`` holds that estimate.
     - Undecided after 10 minutes at ``rgn_path`` with the macros cut, and
       after 15 minutes with the chip buffer, tracker, visit and accumulator
       cut as well (4,665 state bits).
   * - estimate-word gate without its change term
     - Every decided estimate shifts the three stages three times, which
       flushes them before ``estimate3_valid``. The change term only moves
       dropped estimates and the sweep's words, which reach idle pins.
     - As the forwarding gate.
   * - ``started`` and ``started_twice`` gates tied to 1
     - The constants follow ``start_chip`` one edge late, and it changes only
       at a start. The module proof's counterexample needs a reset between a
       start and the next edge, and the next start reloads the constants
       before a visit reads them. With the reset held high the proof passes.
     - Not attempted. The constants reach the visit, the context pipeline
       and the chip reads, so a cut there would fail on values that are
       never used, and the whole partition was undecided after 10 minutes
       for the chip write gate.
   * - combiner gate tied to 1
     - Count and lookup index keep their values without a word, a lookup or a
       clear.
     - Undecided after 15 minutes at the module. Induction to depth 4 leaves
       3,023 of 5,145 state bits, and 8 minutes of reachability did not close.
   * - combiner gate without ``clear``
     - The count is 0 at every BIST end, because each interval delivers its
       three words long before the run's 5,000 cycles are over.
     - It holds only while the antenna stream runs, an input that the module
       leaves free. Not attempted.
   * - store gate without ``clear``
     - Both stores are empty at a BIST end while the antenna stream runs
       through the run, so the pointers stand equal and only their position
       differs.
     - As the combiner gate without ``clear``.
   * - status gate without the acknowledge term
     - The core holds its acknowledge until the request falls and starts no
       run meanwhile, so a request cleared at the run's end changes nothing.
     - The request then stays low for one fabric cycle before a new start,
       which the core sees only because its clock is the faster one. A proof
       needs both clocks' rates. Not attempted.

The March gate without ``check[2]``, the BIST control gate without
``compare2`` and the shaping isolation without ``!rst_n``, all on the list of
expected survivors, are among the 28 proved. The sign-off command's own draw
also hit the BIST control gate without ``compare2`` and the antenna gate's
``fill_restart`` term stuck at 1, and proved both equivalent.

Change-of-value gates
---------------------

A change-of-value gate opens when a register of its group would take a new
value, and also in the sweep and in the cycles that the group's readers use.
The six mutants below survive the locked testbench and the gating tests. None
of them changes a port, because every cycle in which the dropped term matters
is one in which the other terms open the gate anyway, or in which nothing reads
the group. Four are proved, so they get no test. The other two are argued
above.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - mutant
     - why no port changes
     - proof
   * - port gate without ``time_chip``
     - ``time_chip`` changes only at a start, and ``time_start`` is a
       one-cycle pulse, so the gate opens on every rise of ``time_start``,
       the only cycle in which the sequencer reads the chip.
     - proved, partition behind ``rgn_top_timebase`` (45 s)
   * - chip write gate without its change term
     - ``write0`` opens the gate at every decided beat, and the next take is
       five cycles later, after the write. The change term only loads
       dropped beats, at idle write pins.
     - proved at ``rgn_path`` (100 s)
   * - chip write gate without the masks
     - The masks change only with a new beat, and ``write0`` loads them for
       every beat that is written.
     - proved at ``rgn_path`` (89 s)
   * - forwarding gate without its change term
     - see the table above
     - undecided
   * - estimate-word gate without its change term
     - see the table above
     - undecided
   * - March pin gate on the March's own enable
     - The pins and compare stages settle within LEAVE and GUARD, so in IDLE
       without a start nothing of the group changes.
     - proved at ``rgn_top_march`` (93 s)

The partition proofs cut each SRAM port at the pins that its enables select.
The port's read data becomes an input that both copies share, and its
selected pins (enable, write, read and address, with data and mask only under
a write) become outputs that must match. This rests on the macro acting on
nothing else, as the kit's model and the testbench's models do. Modules that
the mutant cannot reach are cut in the same way, which brought the chip write
proofs from 8,481 state bits, undecided after 10 minutes, to 3,256, decided in
under two minutes. The proof of the port gate mutant needs the timebase in
front of the partition. Without it the same proof fails, with a counterexample
in frame 517, since ``time_chip`` may then change while ``time_start`` stays
high. The port gate opened only by the sweep and the chip write gate without
the sweep's term are killed by the locked testbench (in the workload run at
sample 65 and in the bist run at sample 999), and the same proofs fail on
them. The chip write gate opened only by the sweep is killed too, but a proof
could fail on it only past the 256-cycle sweep. Its search was undecided, so
it is not among the failing proofs.

No mutant needed a new test, so ``tb_gates/bench.json`` keeps its five runs.
``make gate-tests`` passed them on commit 19d9c6e in 12 s, and the
``[[extra_bench]]`` entries of both release 1.3 sign-off configurations still
list the same top, files and runs.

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
* Ten of the 38 equivalences are argued, not proved, with the reasons and
  the attempts in the table above.
* The forwarding and estimate-word mutants have no test either, since no
  port is expected to change. If the argument is wrong, nothing here shows it.
* The first run of the target, before the gating tests and the reasons
  existed, ended with 33 survivors not accounted for and exit 1, which is how
  it fails. A mutant that only adds parentheses was refused as elaborating to
  the original's logic.
