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
through repair buffers to the registers it reaches, and by name
(``read_data*`` in the macro's wrapper). The two sets must agree. The lead is
the readers' arrival less the arrival at ``A_CLK``, positive when the macro
is clocked first.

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

Failing cases
-------------

``make flat-timing-fails`` gained three cases, each seen to fail::

  ok   clock_without_sinks: flat timing: clock test_clk of func reaches no sink
  ok   read_registers: flat timing: u_ant_bank0/u_macro has no read registers found, 32 from A_DOUT and 0 named u_ant_bank0/absent_data*
  ok   read_register_names: flat timing: the read registers of u_ant_bank0/u_macro found from A_DOUT (32) and by name (1) differ

The first adds ``test_clk`` to the ``func`` constraints, where the clock muxes
hold it off. The other two give the read registers a wrong name pattern.

Not covered
-----------

* The figures are those of the layouts at commit 3509dbd. The current
  layouts have not been measured.
* The older ``dropped_net`` case passed on these inputs. The sign-off SPEF
  lists the partition's port nets first, and with the partition's part of
  ``bist_done`` removed the net still counts as annotated through the top's
  SPEF, so the annotation check misses a port net of the partition.
* The path columns scan one setup path per endpoint and no hold paths of
  their own.
* The figures come from the layout tool's timer, not the sign-off
  command's.
