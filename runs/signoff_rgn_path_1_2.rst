Sign-off of the partition, release 1.2
======================================

The verdict lines of ``signoff run signoff/rgn_path_1_2.toml`` in the release
1.2 run (``make signoff`` on a clean checkout of commit e0eb8dd), in the order
in which the checks ended. The notes are in ``build/signoff/rgn_path_1_2-func/report.json``.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 5 s
          note: the design has 19749 of the 56000 cells planned
  PASS  structure    7 of 7 items passed, 14 s
          note: unread inputs that are listed: 35
  PASS  placement    3 of 3 items passed, 18 s
  PASS  grid         7 of 7 items passed, 26 s
  PASS  equiv        6 of 6 items passed, 34 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2]
  PASS  antenna      1 of 1 items passed, 35 s
  PASS  bench        12 of 12 items passed, 65 s
          note: tested through a level above, as rgn_tb.dut.u_path0, rgn_tb.dut.u_path1, rgn_tb.dut.u_path2, rgn_tb.dut.u_path3
  PASS  macros       7 of 7 items passed, 90 s
  PASS  crossings    4 of 4 items passed, 122 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
  PASS  coverage     3 of 3 items passed, 123 s
          note: 5 points in constant functions, or in code that constants switch off, are not counted
  PASS  electrical   28 of 28 items passed, 134 s
  PASS  parasitics   3 of 3 items passed, 135 s
  PASS  corners      15 of 15 items passed, 135 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  slack        63 of 63 items passed, 135 s
  PASS  routing      6 of 6 items passed, 190 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  lvs          10 of 10 items passed, 344 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
  PASS  rtl          7 of 7 items passed, 374 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2]
          note: not a full proof: 214 of 10907 compare points rest on 20000 random cycles (u_accumulator.weight5_i[0], u_accumulator.weight5_i[10], u_accumulator.weight5_i[11] and 211 more)
  PASS  constrained  26 of 26 items passed, 416 s
  PASS  clocks       15 of 15 items passed, 416 s
  PASS  exceptions   3 of 3 items passed, 416 s
  PASS  sdc          29 of 29 items passed, 416 s
  PASS  power        3 of 3 items passed, 423 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: activity is counted from 38000 to 70600 ns of the run's 177700
  PASS  gatesim      18 of 18 items passed, 529 s
  PASS  ir           2 of 2 items passed, 559 s
          note: static, with ideal supplies: VDD at the 360 points of power.sources; VSS at the 401 points of power.sources
  PASS  mutants      2 of 2 items passed, 671 s
          note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: control: set aside by rule, without proof, and redrawn: 100. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  PASS  drc          3 of 3 items passed, 772 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rgn_path_1_2-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
