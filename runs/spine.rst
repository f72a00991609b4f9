Top congestion in the spine
===========================

The first top placement (t01) met timing with 0.763 ns to spare at global
route, but overflowed by 5,248, mostly vertical on Metal2 and Metal4 in the
spine below and above the crossing. The nets there are the splitter queues'
head data to the partitions (``u_chip_splitter``, ``u_sym_splitter``,
``u_est_splitter``) and their buffers. The partitions' stream ports were
spread along the whole of their spine-facing edge, so each stream ran the
length of the spine.

In p05 and t02 the partition's stream and control ports moved to the 360 um
of its spine-facing edge nearest the die centre, and its other ports to the
600 um of the band-facing edge nearest it, on two layers each with four
tracks between pins. The top's overflow fell to 4,209 and its slack rose.

Two further tries were worse and were reverted. Moving the streams to the
band-facing edge (t03) raised the overflow to 6,362, as the wires turned at
the crowded corner. A placement density of 0.5 at the top (t04) gave 5,741,
since the top's cells need 0.52 of its free area and the lower target only
spread its wires.

.. list-table::
   :header-rows: 1

   * - run
     - top global route WNS ns
     - top overflow
     - partition overflow
   * - t01
     - 0.763
     - 5,248
     - 479
   * - t02
     - 0.827
     - 4,209
     - 409
   * - t03
     - 0.622
     - 6,362
     - 568
   * - t04
     - 0.615
     - 5,741
     - 409

The remaining overflow (0.2% of the die above what detailed routing can
fill) sits in the spine next to the crossing. The spine is 198 um wide
because the top's area needs it, and the stream queues of all four
partitions start at the crossing. Whether detailed routing closes it is
unchecked, since routing is not part of this flow yet.
