Equivalence of release 2.1's partition with release 2.0's
=========================================================

Release 2.1 changes the partition's RTL in one way: the level of
``core_rst_n`` holds every macro enable off (patch ``eco/release_2_1/``).
The requirement is a comparison of release 2.1's partition netlist with
release 2.0's routed one, register by register, every register with its
reset value compared with the reset free and the macros' pins compared with
the reset held high.

Direct comparison
-----------------

``make equivalence-2.1`` compares the routed netlists, with ``scan_en`` held
at 0, the scan outputs taken off, since the chains are stitched by location,
and the unused spare cells left out. With the reset free, the 45 enable pins
that release 2.1 gates (nine on each of the five macros) are tied to 0 alike
in both copies, and every other pin and register is compared. With the reset
held high, every macro pin is compared too. Both comparisons ran on the
routed partition netlist of commit 796d2e4, which the release run rebuilt
unchanged, against release 2.0's, with a budget of 900 s on 4 threads:

::

   FAIL build/equivalence_2_1/free (898 s, exit 2, expected 0)
      | Verdict: INCONCLUSIVE (exit 2): budget-exhausted 51 compare points are not decided:
        u_accumulator/weight5_q[0]$_DFF_P_:data, ...
   FAIL build/equivalence_2_1/held (895 s, exit 2, expected 0)
      | Verdict: INCONCLUSIVE (exit 2): budget-exhausted 50 compare points are not decided: ...

No point was found different. The open points are the accumulator's
``weight5_q`` and ``previous_write_data`` bits that the visit pipeline's
saturated complex product feeds, about 5,500 gates each. The two releases
were synthesized separately, and synthesis built that product differently in
each (2,524 and 2,538 adder cells at its cell stage). The same points stay
open between the two synthesized netlists, so the layout is not the cause.
Budgets of 600 and 900 s, the golden and the candidate swapped, and both
releases' synthesis stages as hints left 50 to 1,689 points open. The
comparison is not decided and stays open.

``make equivalence-2.1-fails`` finds both failing cases different, each
naming its point: a copy of release 2.1's netlist with
``u_bist/run_ready`` without its reset, with the reset free (2 s), and one
with ``A_MEN`` and ``B_MEN`` of ``u_ctx_phase`` traded, with the reset held
high (4 s).

Chain of comparisons
--------------------

In its place stands a chain whose links are each decided:

.. list-table::
   :header-rows: 1

   * - link
     - comparison
     - run
   * - release 2.1's routed netlist and its RTL
     - the RTL against the synthesized netlist, with synthesis's stages as
       hints, and that netlist against the routed one
     - ``make gate`` in the release run of release 2.1 (record "Release 2.1")
   * - release 2.1's RTL and release 2.0's
     - both lowered alike to generic gates that keep every register under
       its name, each lowering proved equal to its own RTL, then the two
       compared register by register, with the reset free and the 45 enable
       pins tied alike, and with the reset held high
     - ``make equivalence-2.1-rtl``
   * - release 2.0's RTL and its routed netlist
     - as the first link
     - ``make gate`` in the release run of release 2.0 (record "Release 2.0")

``make equivalence-2.1-rtl`` on commit 97db134::

   ok   build/equivalence_2_1/rtl/golden (146 s, exit 0)
   ok   build/equivalence_2_1/rtl/candidate (126 s, exit 0)
   ok   build/equivalence_2_1/rtl/held (1 s, exit 0)
      | Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at
        constants: scan_en=0, test_mode=0, core_rst_n=1
   ok   build/equivalence_2_1/rtl/free (1 s, exit 0)
      | Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at
        constants: scan_en=0, test_mode=0

``make equivalence-2.1-rtl-fails`` compares the two lowerings with the reset
free and the enable pins left untied, and finds exactly the 45 gated pins
different (exit 1, 2 s). The chain compares registers by name in its middle
link only; its outer links match registers by behaviour, so it is weaker
than the single register-by-register comparison that the requirement asks
for.
