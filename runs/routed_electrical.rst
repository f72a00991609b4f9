Slew on the routed layout
=========================

The first full sign-off run of the partition failed ``electrical`` in every
mode::

  fail slew/func/slow_1p08V_125C: 199 pins over; worst u_chip_even/read_data[0]$_DFF_P_/RESET_B 1.444 ns (at most 1)
  fail port_buffers: 149 ports meet logic with no buffer or pad between: bist_start, cfg_enable, ...

Every register without a reset has a reset pin, which synthesis ties to one
tie cell. The placer's timing-driven repair buffered that net into a tree
before any tie repair could split it, and a buffer at its end drove 199
reset pins. Tie repair now runs before global placement, one tie cell per
load, and the later repair merges ties that stand close (845 remain in the
partition). Every port that switches gets a buffer after global placement.

The next runs failed on the scan enable's buffer tree (1.356 ns at the
partition, 1.649 ns at the top, then 2.039 ns at a partition net that had
detoured around the bottom macro). Both enables are held by case analysis in
every mode, and the layout tool's timer gave their nets no slew, so no
repair saw them. A long-wire limit of 400 um cured the top but put
``max_length`` buffers on the test clock's branch, which is a signal in
``func``; the top's shift hold then failed by 1.23 ns. The limit was dropped.

An ECO stage on the routed layout now extracts the wires, lifts the case
analysis of ``scan_en`` and ``test_mode`` while it repairs slew and
capacitance with a 40% slew margin, repairs hold, and routes only the nets it
changed. Only new and resized cells move.

.. list-table::
   :header-rows: 1

   * - run
     - partition electrical
     - top electrical
     - top slack
   * - first full pass
     - 4 items fail (199 pins, 149 ports)
     - not run
     - not run
   * - ties and port buffers
     - 3 items fail (33 pins)
     - 3 fail (44 pins), core_rst_n unbuffered
     - pass
   * - 400 um wire limit
     - 3 items fail (9 pins)
     - pass
     - shift hold -1.234 ns
   * - ECO stage on the routed layout
     - pass
     - pass
     - pass
