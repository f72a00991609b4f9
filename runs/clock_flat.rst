Clock arrival across both levels
================================

The sign-off command measures clock latency and skew over the registers of
one level at a time (top 2.348 and 0.199 ns, partition 1.209 and 0.139 ns).
Neither figure covers the sinks of both levels together, the offset between
the top and the partition copies, or the lead of each macro clock over the
registers that capture its read data, which the trees are built to give
(aimed at 0.30 ns, from 0.25 to 0.40 ns, Cabinet-RGN timing plan, section
Memory paths).

Every flat session of ``make flat-timing`` now measures them for each clock
of its mode. The figure is the late arrival of the clock's rising edge,
propagated through the routed trees with both levels' SPEF, at every register
clock pin, latch enable and macro clock pin (``A_CLK``, ``B_CLK`` and the
BIST clocks). The sinks are grouped as the top's registers, the registers of
each partition copy, all registers of both levels, the top's banks, the
partitions' macros and all sinks. A session writes ``clocks.txt`` beside its
reports, and the target gathers every mode and corner in
``flat_clocks.txt``. A session fails when a clock reaches no sink, when a
group that the clock must reach has none (``fabric_clk`` must reach only the
top's registers), or when a sink shows no arrival of its clock.

The read registers of each macro are found twice: by following ``A_DOUT``
through repair buffers and inverters to the registers it reaches, and by name
(``read_data*`` in the macro's wrapper). The two sets must agree. A register
reached through an odd number of inverters is not a reader, and logic stops
the search. The lead is the readers' arrival less the arrival at ``A_CLK``,
positive when the macro is clocked first.

The path columns take the worst setup path into each endpoint and give the
largest launch-minus-capture difference (setup) and capture-minus-launch
difference (hold) of the two registers' late arrivals, without pessimism
removal. They count register-to-register paths by the capturing register's
group, and the ``boundary`` row counts those whose two registers lie in
different levels or copies. Read paths from the macros, which carry the lead
by design, count only in all sinks.

Run and inputs
--------------

The run used the routed netlists of both levels and the SPEF that their
sign-off runs extracted (maximum RC at slow, minimum at fast), from the
layouts behind the figures in the README (commit 3509dbd). Flat setup slack
came out at +0.323 ns again. Each session took 10 to 11 s at one thread,
against 9 s for timing alone on the same inputs. ``func`` and ``bist`` give the same figures,
since the BIST enables change no clock path.

.. list-table:: ``core_clk`` in ``func`` (ns)
   :header-rows: 1

   * - group
     - sinks
     - slow mean
     - slow skew
     - fast mean
     - fast skew
   * - top registers
     - 5,858
     - 2.368
     - 0.160
     - 0.999
     - 0.090
   * - ``u_path0``, ``u_path1``
     - 3,073 each
     - 2.313, 2.317
     - 0.147
     - 0.969, 0.970
     - 0.106
   * - ``u_path2``, ``u_path3``
     - 3,073 each
     - 2.258, 2.259
     - 0.147
     - 0.951, 0.951
     - 0.106
   * - all registers
     - 18,150
     - 2.313
     - 0.236
     - 0.973
     - 0.125
   * - top banks (pins)
     - 8
     - 2.093
     - 0.006
     - 0.894
     - 0.002
   * - partition macros (pins)
     - 80
     - 1.981
     - 0.141
     - 0.831
     - 0.054
   * - all sinks
     - 18,238
     - 2.312
     - 0.526
     - 0.972
     - 0.243

``fabric_clk`` reaches its 93 registers in 0.587 to 0.616 ns at slow. In
``shift``, ``test_clk`` reaches 18,243 registers, and every mean is about
0.098 ns later than with ``core_clk`` at slow and 0.049 ns at fast, with
nearly the same spreads.

The top's registers arrive 51 to 110 ps after the mean of each copy, and
copies 2 and 3 arrive 55 to 58 ps before copies 0 and 1. On the 3,807 paths across
the boundary the registers differ by at most 0.150 ns against setup and
0.175 ns against hold at slow (0.056 and 0.066 ns at fast). That is well
inside the 0.60 ns clock offset that the partition budgets allow
(Cabinet-RGN timing plan, section Derivation of the partition budgets).

.. list-table:: Lead of the macro clocks over their read registers, 32 each (ns)
   :header-rows: 1

   * - corner
     - macros
     - mean lead
     - earliest reader
     - latest reader
   * - slow
     - top banks
     - 0.297 to 0.318
     - 0.284
     - 0.333
   * - slow
     - partition macros
     - 0.310 to 0.365
     - 0.262 (``u_ctx_est_prev``)
     - 0.400 (``u_ctx_est_curr``)
   * - fast
     - top banks
     - 0.118 to 0.126
     - 0.101
     - 0.131
   * - fast
     - partition macros
     - 0.117 to 0.170
     - 0.112
     - 0.204

At slow every reader lies inside the planned band. The late derate makes
each arrival 5% longer than the tree's nominal delay, and the lead with it.
At fast the lead shrinks with the cell delays, which only helps hold into
the macros.

Intermediate layouts
--------------------

On the layouts built before the top's place density was raised (final setup
slack +0.410 ns in the partition and +0.451 ns at the top) the flat session failed on the read registers of
``u_chip_even``::

  flat timing: the read registers of u_path0/u_chip_even/u_macro found from A_DOUT (28) and by name (32) differ

The repair step had put a pair of ``sg13g2_inv_1`` cells between ``A_DOUT``
and ``read_data`` on bits 0, 1, 2 and 4 of ``u_chip_even`` (for example
``_00071_``, ``rebuffer4357``, ``net4354``, ``rebuffer4358``, ``net4355``,
``read_data[0]``). The tracer followed only cells that the timer marks as
buffers and stopped at the first inverter. It now also follows inverters,
counts the inversions on the way, and takes a register as a reader only at an
even count, to any depth. The message names the registers that lie behind an
odd count.

.. list-table:: ``make flat-timing FLAT=build/flat_fix`` on the current layouts
   :header-rows: 1

   * - figure
     - before
     - after
   * - readers of ``u_chip_even`` found from ``A_DOUT``
     - 28 of 32
     - 32 of 32
   * - clock checks
     - fail (``func`` at slow, the one session run)
     - pass in all 6 sessions
   * - lead of ``u_chip_even`` at slow (mean, earliest, latest)
     - not measured
     - 0.296, 0.275, 0.310 ns
   * - lead of ``u_chip_even`` at fast
     - not measured
     - 0.080, 0.061, 0.118 ns
   * - time of a session (``func`` at slow, ``shift`` at fast)
     - 10.0 s, 11.6 s
     - 11.6 s, 12.4 s

The other leads on these layouts are given below. At slow the readers of
``u_ctx_est_prev`` span 0.249 to 0.435 ns behind the macro and those of
``u_ctx_est_curr`` 0.286 to 0.411 ns, so both reach outside the planned band
of 0.25 to 0.40 ns. No check holds the leads to that band.

.. list-table:: Lead of the macro clocks on the current layouts, ``func`` (ns)
   :header-rows: 1

   * - corner
     - macros
     - mean lead
     - earliest reader
     - latest reader
   * - slow
     - top banks
     - 0.366 to 0.373
     - 0.340
     - 0.386
   * - slow
     - partition macros
     - 0.296 to 0.347
     - 0.249 (``u_ctx_est_prev``)
     - 0.435 (``u_ctx_est_prev``)
   * - fast
     - top banks
     - 0.141 to 0.154
     - 0.129
     - 0.159
   * - fast
     - partition macros
     - 0.080 to 0.154
     - 0.061 (``u_chip_even``)
     - 0.238 (``u_ctx_est_prev``)

The registers of both levels now span 0.570 ns at slow. The mean arrival of
``u_path3`` lies 0.16 to 0.21 ns before those of the other copies, and the
top's registers 0.20 to 0.41 ns after the copies. Across the boundary the registers differ by at most 0.509 ns against
setup and 0.547 ns against hold at slow, inside the 0.60 ns allowance.

The run still failed on hold at fast, on the input port ``est_data`` into
``u_est_splitter/u_port_queue/tail_data``: -0.003 ns on 2 endpoints in
``func`` and ``bist``, and -0.011 ns on 6 endpoints in ``shift``. The top's
port budgets count from the mean arrival at its own registers, which flat
timing takes over both levels, and the top's routed-layout hold repair now
aims at 0.1 ns so that both readings are met.

Closure run
-----------

On the layouts of the closure run (commit c633271), in the flat timing run of
its ``make signoff``, every session passed, with flat hold at +0.065 ns at
the fast corner in every mode.

.. list-table:: ``core_clk`` in ``func``, closure run (ns)
   :header-rows: 1

   * - group
     - sinks
     - slow mean
     - slow skew
     - fast mean
     - fast skew
   * - top registers
     - 5,858
     - 2.437
     - 0.182
     - 1.006
     - 0.105
   * - ``u_path0`` to ``u_path3``
     - 3,073 each
     - 2.230 to 2.254
     - 0.223
     - 0.943 to 0.949
     - 0.145
   * - all registers
     - 18,150
     - 2.306
     - 0.386
     - 0.966
     - 0.151
   * - top banks (pins)
     - 8
     - 2.113
     - 0.079
     - 0.874
     - 0.044
   * - partition macros (pins)
     - 80
     - 1.958
     - 0.066
     - 0.836
     - 0.070
   * - all sinks
     - 18,238
     - 2.304
     - 0.621
     - 0.965
     - 0.261

The top's registers arrive about 0.19 ns after the partition copies' at
slow. On the 3,824 paths across the boundary the two registers differ by at
most 0.327 ns against setup and 0.304 ns against hold at slow (0.091 and
0.094 ns at fast), inside the 0.60 ns offset that the partition budgets
allow. ``fabric_clk`` reaches its 93 registers in 0.590 to 0.604 ns at slow,
and in ``shift`` ``test_clk`` reaches 18,243 registers in 2.174 to 2.560 ns.

.. list-table:: Lead of the macro clocks over their read registers, closure run, ``func`` (ns)
   :header-rows: 1

   * - corner
     - macros
     - mean lead
     - earliest reader
     - latest reader
   * - slow
     - top banks
     - 0.296 to 0.341
     - 0.257
     - 0.372
   * - slow
     - partition macros
     - 0.296 to 0.347
     - 0.249 (``u_ctx_est_prev``)
     - 0.435 (``u_ctx_est_prev``)
   * - fast
     - top banks
     - 0.128 to 0.146
     - 0.098
     - 0.152
   * - fast
     - partition macros
     - 0.080 to 0.154
     - 0.061 (``u_chip_even``)
     - 0.238 (``u_ctx_est_prev``)

The partition's trees are those of the intermediate layouts, so its leads are
unchanged. Single readers of ``u_ctx_est_prev`` lie 1 ps below and 35 ps above
the planned band of 0.25 to 0.40 ns at slow, and no check holds the
leads to that band. The macros' read paths keep +0.468 ns or more (make
sram-slack).

Parasitics of each level
------------------------

The timer reports a net as annotated when one part of it carries parasitics.
A partition port net such as ``bist_done`` is one net with the top's net
above it, so it passed even when the partition's SPEF lacked it. Every
session now also reads the ``D_NET`` names of each SPEF and fails unless they
cover every net of that SPEF's own level that drives a cell input or an
output port, for the top and for each partition copy by its names inside the
copy. On the current layouts the top has 24,605 such nets and each copy
26,857, and both SPEF hold exactly that many ``D_NET`` entries. With the
tracer change it adds 1 to 2 s to a session, measured on the old and new
scripts side by side.

Failing cases
-------------

``make flat-timing-fails`` gained three cases, each seen to fail::

  ok   clock_without_sinks: flat timing: clock test_clk of func reaches no sink
  ok   read_registers: flat timing: u_ant_bank0/u_macro has no read registers found, 32 from A_DOUT and 0 named u_ant_bank0/absent_data*
  ok   read_register_names: flat timing: the read registers of u_ant_bank0/u_macro found from A_DOUT (32) and by name (1) differ

The first adds ``test_clk`` to the ``func`` constraints, where the clock muxes
hold it off. The other two give the read registers a wrong name pattern.

On the current layouts ``make flat-timing-fails`` passes all 13 cases. The
``dropped_net`` case, which removes the partition's ``bist_done`` from its
SPEF, now fails as intended, and two cases were added::

  ok   dropped_net: flat timing: 1 nets of u_path0 with loads lack parasitics in build/flat_fix/bad/dropped_net.spef (first bist_done), ...
  ok   dropped_internal_net: flat timing: 4 drivers with loads lack parasitics, listed in build/flat_fix/bad/dropped_internal_net/flat/func_slow/annotation.txt
  ok   odd_inverter: flat timing: the read registers of u_path0/u_chip_even/u_macro found from A_DOUT (31) and by name (32) differ, 1 more behind an odd number of inverters

``dropped_internal_net`` removes the last ``D_NET`` of the partition's SPEF
(``u_visit/slope3_q[9]``). ``odd_inverter`` turns the second inverter before
``read_data[0]`` of ``u_chip_even`` into a buffer. Its netlist no longer fits
the SPEF, so that case runs without parasitics and with the clock checks
alone.

Not covered
-----------

* The first tables are those of the layouts at commit 3509dbd, the
  intermediate section gives only the leads, the register span and the
  boundary, and the closure run's tables close the record.
* The tracer follows a read net inside one level. A reader in another level
  than its macro would make the two sets differ and fail the session.
* The nets without a load are not held to the SPEF, since the netlist alone
  does not tell whether they carry a wire.
* The path columns scan one setup path per endpoint and no hold paths of
  their own.
* The figures come from the layout tool's timer, not the sign-off
  command's.
