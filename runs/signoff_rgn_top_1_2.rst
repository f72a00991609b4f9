Sign-off of the top, release 1.2
================================

The verdict lines of ``signoff run signoff/rgn_top_1_2.toml`` in the release
1.2 run (``make signoff`` on a clean checkout of commit e0eb8dd), in the order
in which the checks ended. The notes are in ``build/signoff/rgn_top_1_2-func/report.json``.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 4 s
          note: cells inside rgn_path are not counted
  PASS  structure    7 of 7 items passed, 19 s
          note: latches that are listed: 2
          note: constant outputs that are listed: 7
          note: unread inputs that are listed: 36
  PASS  placement    3 of 3 items passed, 24 s
  PASS  antenna      1 of 1 items passed, 47 s
  PASS  bench        14 of 14 items passed, 66 s
  PASS  grid         7 of 7 items passed, 68 s
  PASS  crossings    11 of 11 items passed, 91 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/core_rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  equiv        6 of 6 items passed, 95 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  parasitics   3 of 3 items passed, 137 s
  PASS  frozen       7 of 7 items passed, 139 s
  PASS  electrical   28 of 28 items passed, 140 s
  PASS  corners      15 of 15 items passed, 140 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  slack        69 of 69 items passed, 174 s
          note: timed by the project's Liberty views as given, not flat: rgn_path
  PASS  coverage     3 of 3 items passed, 176 s
          note: 11 points in constant functions, or in code that constants switch off, are not counted
  PASS  macros       11 of 11 items passed, 251 s
          note: RM_IHPSG13_2P_256x32_c2_bm_bist is not placed at this level, so its views were not compared
  PASS  rtl          6 of 6 items passed, 251 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  power        4 of 4 items passed, 304 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: activity is counted from 38000 to 53500 ns of the run's 177700
          note: each rgn_path counts with the 52.43 mW of its own run
  PASS  routing      6 of 6 items passed, 314 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  clocks       21 of 21 items passed, 337 s
  PASS  constrained  26 of 26 items passed, 338 s
          note: timed by set_max_delay alone, with no port budget: core_rst_n, fabric_rst_n
  PASS  exceptions   3 of 3 items passed, 338 s
  PASS  gatesim      18 of 18 items passed, 338 s
  PASS  sdc          31 of 31 items passed, 338 s
  PASS  lvs          11 of 11 items passed, 458 s
          note: black boxes, not checked inside: rgn_path (passed in build/signoff/rgn_path_1_2-func/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
  PASS  ir           2 of 2 items passed, 489 s
          note: static, with ideal supplies: VDD over its 39 pin shapes on TopMetal2; VSS over its 40 pin shapes on TopMetal2
  PASS  mutants      2 of 2 items passed, 971 s
          note: all: set aside by rule, without proof, and redrawn: 15. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 13 (all): rtl/rgn_top_antenna.sv:133: u_antenna.delayed_valid is never reset
          note: control: set aside by rule, without proof, and redrawn: 102, 104. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 94 (control): rtl/rgn_top_timebase.sv:107: '&run_ready_q' stuck at 1, in the logic of u_combiner.interval_start
          note: survivor 111 (control): rtl/rgn_top_combiner.sv:172: u_combiner.stored_pop is never reset
  PASS  drc          3 of 3 items passed, 1105 s
          note: black boxes, not checked inside: rgn_path (passed in build/signoff/rgn_path_1_2-func/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
          note: density was not checked
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rgn_top_1_2-func: 31 passed; not applicable: rebuilt, faults, record
