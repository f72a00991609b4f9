Stream pins in bands along the spine
====================================

The leaner top (t07, 18,991 synthesized cells) shrank the die to 3168.0 x
2268.0 um, and with the partition held at its smallest width the spine
narrowed from 189.6 to 158.4 um. Global routing still overflowed by 1,039,
vertical on Metal2 and Metal4, in two places: the spine on both sides of the
band, and the band above and below the process-monitor keep-out.

Counting the nets that cross a horizontal line through the spine, grouped by
the register that drives them, showed the spine's load. At y = 640 um, 340 um
below the band::

  cut 640: 355 nets
    59  comb
    37  ff:u_sym_splitter/u_port_queue/head_data
    36  ff:u_sym_splitter/q3.u_path_queue/head_data
    35  ff:u_chip_splitter/u_port_queue/head_data
    35  ff:u_sym_splitter/q2.u_path_queue/head_data
    19  ff:u_chip_splitter/q2.u_path_queue/head_data
    19  ff:u_chip_splitter/q3.u_path_queue/head_data

The port queues stand at the north end of the spine, next to the receiver
ports, and their head data reaches the queues of all four partitions, so
about 170 nets run the length of the spine whatever the placement does. The
rest was avoidable. Each partition's stream pins were spread over the 360 um
of its spine-facing edge in no order, while the top's queues stack along the
spine one stream after the other (a queue pair for two partitions needs about
175 um of a 158 um spine for a 64-bit stream). So the head data of a queue ran
up or down the spine to pins of its stream that lay beside another stream's
queue.

The partition now places its stream pins in bands from the corner that faces
the die centre: timebase and configuration in the first 40 um, then the
estimates up to 210 um, the symbols up to 380 um and the chips up to 490 um.
The bands follow the queues' area, widest streams nearest the band, where the
partition's own stream queues also sit. The top's queues line up with their
pins and their head data leaves the spine sideways.

The keep-out overflow came from the partitions' sum ports. They stood on the
band-facing edge 380 to 600 um from the corner, directly above and below the
keep-out, and their 128 nets each dropped into the 80 um left between the
keep-out and the partition before turning east to the combiner. Those ports
now stay within 280 um of the corner, east of the keep-out, whose east edge
lies about 320 um from the corner for any outline near 7 mm2.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top global route WNS ns
     - top overflow
     - partition global route WNS ns
     - partition overflow
   * - t07
     - leaner top, pins as before
     - 0.883
     - 1,039
     - 0.532
     - 437
   * - t08, p07
     - stream pins in bands
     - 0.658
     - 520
     - 0.571
     - 418
   * - t09, p08
     - and sum ports within 280 um of the corner
     - 0.885
     - 148
     - 0.593
     - 266
   * - t10, p09
     - sum ports 20 to 300 um from the corner
     - 0.874
     - 533
     - 0.598
     - 474

t09 and p08 are kept. Keeping the first 20 um of the band-facing edge free
(t10) was meant to relieve the corner, where sum nets turn across the stream
nets, but it spread both levels' overflow and was reverted.

What is left at the top are a few gcells at the south mouth of the crossing
(capacity 20, usage 26 at the corner of ``u_path2``), where the sum nets of
``u_path2`` cross the spine to the combiner's input registers. The partition's
overflow sits along its west edge, where bits 0 and 1 of the macros' BIST and
write data run between the column's macros in the 3.78 um margin, and beside
the TopMetal1 straps at the channel mouths, whose via stacks leave 7 of 18
vertical tracks. Detailed routing was not run.

The next version of the top (t11, 16,852 cells) narrowed the spine again, to
146.4 um, and the overflow rose to 815, again in the south arm below the band.
A horizontal line at y = 960 um now crosses 341 nets in a spine of about 370
tracks' vertical capacity::

  cut 960: 341 nets
    65  ff:u_sym_splitter/u_port_queue/head_data
    64  ff:u_est_splitter/u_port_queue/head_data
    41  ff:u_chip_splitter/u_port_queue/head_data
    38  comb
    21  port:scan_en
    15  port:scan_in
    13  ff:u_timebase/time_chip

Longer pin bands for the longer queues of the narrower spine (t12: 230, 420
and 550 um) gave 847 and were reverted. What remains is the width of the
spine itself (see the outline record). The partition's overflow moved between
266 and 471 with no change of its own but a 0.48 um wider outline, so figures
of that size at the partition are within its run-to-run spread.

.. list-table::
   :header-rows: 1

   * - run
     - top global route WNS ns
     - top overflow
     - partition global route WNS ns
     - partition overflow
   * - t11, p10
     - 0.888
     - 815
     - 0.591
     - 471
   * - t12, p11
     - 0.885
     - 847
     - 0.513
     - 436
