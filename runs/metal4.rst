Metal4 reserve at global routing
================================

After the pin bands, the thinner rail vias and the gap west of the column,
both levels overflowed by one track at a few dozen gcell edges (p14, 87;
t15, 72), all vertical, at the partition's west edge and channel mouths and
at the top's spine just below the band. Metal2 and Metal4 carry the vertical
routes. Metal2 also gives the cells their pin access and keeps its reserve of
0.5, but Metal4 has no cell pins and had 0.3 reserved at both levels. The
sign-off command's notes on closing (``signoff help closing``, IHP at size)
report that a reserve of 0.15 above Metal3, with 0.65 on Metal2 and 0.5 on
Metal3, routed in half the time of a flat 0.2. Metal4 now reserves 0.15 at
both levels, as Metal5 already did.

.. list-table::
   :header-rows: 1

   * - run
     - Metal4 reserve
     - top Metal4 capacity
     - top overflow
     - top global route WNS ns
     - partition overflow
     - partition global route WNS ns
   * - t15, p14
     - 0.3
     - 186,293
     - 72
     - 0.882
     - 87
     - 0.580
   * - t16, p15
     - 0.15
     - 225,133
     - 13
     - 0.878
     - 17
     - 0.524

Metal4 use at the top fell from 35.0% to 28.9% of its capacity and Metal2's
from 36.8% to 35.4%. What is left is one track at each of 13 gcell edges of
the top, at the corner of ``u_path2`` where the sum nets turn, and beside the
antenna banks, and at 15 of the partition, beside the two estimate macros.
Whether detailed routing clears them, and how long it takes with this
reserve, is not known until routing joins the flow.
