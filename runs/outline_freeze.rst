Outline at RTL freeze
=====================

The outline from the first synthesis was 7.136 mm2, 1.9% over the 7 mm2
allotment. It had grown every level's synthesized cell area by its scan flops
and by a planned 18% for the trees and repairs. The placed databases showed
the growth to be smaller: scan flops and setup repair together took the
partition from 20,328 cells to 389,808 um2 placed and the top to 510,971 um2,
about 7% over the synthesized area with scan flops.

The outline script now sizes each level from its placed cell area, grown by 4%
for the clock trees and hold repair, at 62% utilization. The result is
committed as a generated file and is no longer derived at each build.

.. list-table::
   :header-rows: 1

   * - figure
     - from synthesis
     - at freeze
   * - die
     - 3,156.96 x 2,260.44 um, 7.136 mm2
     - 3,115.68 x 2,233.98 um, 6.960 mm2
   * - aspect
     - 1.397
     - 1.395
   * - partition
     - 1,501.44 x 975.24 um
     - 1,500.96 x 956.34 um
   * - band, spine
     - 302.40 um, 146.40 um
     - 313.74 um, 106.08 um

On the routed databases of the first full pass the utilization check reads
63.1% in the partition and 63.5% at the top (62.3% with the keep-out counted
as the top's area). Tie cells for every register without a reset, port
buffers and the repairs on the routed layout account for the extra point.
The narrower spine left too few tracks for the streams into the upper
partitions, which the run record "Partition pins and the spine" resolves.
