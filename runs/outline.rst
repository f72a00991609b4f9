Outline from the first synthesis
================================

Both levels were synthesized at full size with chips per visit N = 3, the
value in the RTL, and the outline was derived from the cell reports by
``make outline``. The same RTL was then synthesized with N = 2 and N = 1 in
scratch copies of the package, to see which N fits the 7 mm2 allotment.

The placed cell area is estimated from the synthesized area, plus the growth
of every flop into its scan twin, plus 18% for the clock tree and timing
repair. Each level's area is its placed cells and macros at 62% utilization.
The partition's width cannot go below two macro widths, one 80 um channel and
the core margins (1500.96 um), so the partition takes its area at that width,
and the spine and band follow from the 1.4:1 die.

.. list-table::
   :header-rows: 1

   * - N
     - partition cells
     - mean cell um2
     - top cells
     - mean cell um2
     - partition area mm2
     - top area mm2
     - die mm2
     - die um
   * - 3
     - 21,011
     - 15.33
     - 28,201
     - 17.40
     - 1.473
     - 1.419
     - 7.371
     - 3207.36 x 2298.24
   * - 2
     - 19,485
     - 15.19
     - 28,200
     - 17.47
     - 1.415
     - 1.422
     - 7.148
     - 3156.96 x 2264.22
   * - 1
     - 17,481
     - 15.17
     - 28,219
     - 17.41
     - 1.349
     - 1.420
     - 6.873
     - 3097.44 x 2218.86

At N = 3 the die is 5.3% over the allotment, at N = 2 it is 2.1% over, and
only N = 1 fits. The partition is smaller than planned (21,000 cells against
28,000), but the top is half again as large as its plan (28,200 cells of
17.4 um2 against 24,000 of 16 um2, 682,000 um2 of placed cells against
384,000), and N hardly changes it. The top's 5,990 registers (stream queues,
the shaping filter's delay lines and the combiner) are where its area goes.
At N = 3 the top's region at 62% needs a band of 325 um and a spine of
198 um, against 250 to 300 um and about 100 um in the plan.

The placed partition confirms the estimate from below: 396,000 um2 of cells
after scan, placement and repair, before the clock tree, against the
431,000 um2 that the estimate allows with the tree. Its utilization is 59.5%.

The flow keeps N = 3 and the derived outline until the RTL is frozen. The
choice between shrinking the top's queues and filter storage and going to
N = 1 is open.

Outline with the leaner top
---------------------------

The top's stream queues, shaping filter and combiner were then reworked, and
``make outline`` followed each version of the RTL. The partition did not
change.

.. list-table::
   :header-rows: 1

   * - top RTL
     - top cells
     - mean cell um2
     - placed top cells um2
     - die um
     - die mm2
     - band um
     - spine um
   * - first synthesis
     - 28,400
     - 17.32
     - 683,161
     - 3199.20 x 2290.68
     - 7.328
     - 332.64
     - 189.60
   * - leaner queues and combiner (t07)
     - 18,991
     - 21.96
     - 595,645
     - 3168.00 x 2268.00
     - 7.185
     - 309.96
     - 158.40
   * - registered shaping digits (t11)
     - 16,852
     - 23.25
     - 564,148
     - 3156.96 x 2260.44
     - 7.136
     - 302.40
     - 146.40

The die is still 1.9% over the allotment. To fit, the top's placed cells must
come down to about 480,000 um2, 15% under the present estimate. The placed
top holds 509,890 um2 of cells before the clock tree, 55.3% of its area.

Because the partition stays at its smallest width (two macro widths and a
channel), every square millimetre that the top gives up comes out of the
spine: at 7.0 mm2 the spine would be about 120 um wide. The spine carries the
stream queues of all four partitions and the head data of the port queues
along its whole length, so it does not shrink with the top's logic. A
partition with all five macros in one column would no longer be bound to two
macro widths, but it would be at least about 1,115 um tall, and with a band of
250 um a 1.4:1 die would then be about 3,480 x 2,490 um (8.7 mm2). The column
of four with the fifth macro beside it stays.
