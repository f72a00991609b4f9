Partition pins and the spine
============================

At the frozen outline the spine is 106 um wide, 40 um less than before. The
first global route of the top stopped with 4,244 tracks of overflow. The
router counted 454 nets that had to cross the band's upper edge at
y = 1,274 um against 326 tracks there (log excerpt in ``tools/logs``).

The line at y = 1,274 um is the band's upper edge. Above the band the
partitions close Metal1 to Metal5, so every net from the band to the upper
partitions' ports on the spine edge, and every north stream, crosses that edge
inside the spine. The congestion map put 132% of capacity at (1,570, 1,267) um,
where the splitters' queues drive the symbol and estimate buses up the spine.

The symbol and estimate ports of the partition moved to its band edge, next to
the sum ports. A first try placed them up to 800 um from the corner. The
router then found no access point for 26 estimate pins of each upper and
lower copy, because the top's antenna banks abut the band's edges from 870 um
out. The final order keeps all band-edge ports within 620 um of the corner.

.. list-table::
   :header-rows: 1

   * - partition pins
     - top global route overflow
     - tightest area
     - detailed route
   * - streams on the spine edge up to 490 um
     - 4,244
     - 132% at the spine's crossing of the band
     - not run
   * - symbols and estimates on the band edge to 800 um
     - 228 (Metal2 and Metal3 reserves 0.3)
     - 238% at the partition's edge
     - 52 pins without access
   * - symbols and estimates on the band edge to 620 um
     - 129, then 193 after the routed-layout repairs
     - the gcell row that the partition's edge cuts
     - no violation at either level

The remaining overflow lies in the gcell row that the partitions' band edge
cuts, where the row keeps only 2.7 um of its 7.2 um for the top's wires. The
global route now runs with congestion allowed and the detailed route is the
judge. Setup at the partition fell by nothing measurable (+0.513 ns).
