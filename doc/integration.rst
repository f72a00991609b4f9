Cabinet-RGN integration notes
=============================

Cabinet-RGN is delivered as one hard block, ``rgn_top``, which contains four
instances of the hardened path partition ``rgn_path``. It runs on three
clocks and two resets, takes the antenna samples and the receiver's streams,
returns the cancelled samples, and is set up and tested over an AHB-Lite
slave. The ports and registers are specified in the Cabinet-RGN interface
specification, and the clock and port budgets in the Cabinet-RGN timing plan.
These notes cover what the chip needs to place, connect, start and test the
block.

Hand-off views
--------------

``make handoff`` gathers the views in ``build/handoff`` after ``make
signoff``, whose runs give the parasitics at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - corners or modes
     - made from
   * - GDS
     - ``rgn_top.gds`` with the partitions merged, ``rgn_path.gds``
     -
     - routed layout, fill cells included, no metal fill
   * - LEF abstract
     - ``rgn_top.lef``, ``rgn_path.lef``
     -
     - routed layout, every signal layer closed over the block
   * - Liberty timing model
     - ``<level>_<corner>.lib``
     - slow, typical and fast, each from a session of its own
     - routed layout and its parasitics, constraints without port drivers
   * - Verilog netlist
     - ``rgn_top.v``, ``rgn_path.v``
     -
     - routed layout, without fill cells
   * - DEF
     - ``rgn_top.def``, ``rgn_path.def``
     -
     - routed layout
   * - SPEF
     - ``<level>_slow.spef``, ``<level>_fast.spef``
     - maximum and minimum RC
     - the sign-off runs' extraction
   * - SDC
     - ``rgn_top_<mode>.sdc``, ``rgn_path_<mode>.sdc`` and the files they source
     - ``func``, ``bist``, ``shift``
     - the constraints by mode
   * - pin order
     - ``<level>_pins.csv``
     -
     - the placed pins along each edge of the routed layout
   * - scan description
     - ``<level>_scan.txt``
     -
     - the scan check of the routed netlists: each chain's ports, length,
       lockup latches and last flop

The partition's Liberty model carries the budgets of its ports. The top's
views treat the four partitions through the partition's views.

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
   * - antenna in
     - ``ant_in_valid``, ``ant_in_data[31:0]``, ``ant_in_slot_start``,
       ``ant_in_slot_parity``
     - west
     - ``core_clk``
   * - cancelled out
     - ``ant_out_valid``, ``ant_out_data[31:0]``
     - west
     - ``core_clk``
   * - chips
     - ``chip_valid``, ``chip_ready``, ``chip_data[39:0]``
     - north
     - ``core_clk``
   * - symbols
     - ``sym_valid``, ``sym_ready``, ``sym_data[63:0]``
     - north
     - ``core_clk``
   * - estimates
     - ``est_valid``, ``est_ready``, ``est_data[63:0]``
     - north
     - ``core_clk``
   * - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``, ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - south
     - ``fabric_clk``
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - ``test_clk``
   * - clocks and resets
     - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``,
       ``test_clk``
     - south
     -

The process monitor of the chip goes into a keep-out of 150 x 150 um on all
layers, centred on the block's horizontal midline at 35% of its width from the
west edge. The block puts no cell, wire or power strap there.

Clocks and power
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - notes
   * - ``core_clk``
     - 153.6 MHz
     - forty times the chip rate
   * - ``fabric_clk``
     - 100 MHz
     - asynchronous to ``core_clk``
   * - ``test_clk``
     - 25 MHz
     - scan shift only, selected by ``test_mode``

The two functional clocks are asynchronous, and every transfer between them
passes the block's own synchronizers. While ``test_mode`` is 1 a clock mux in
each domain drives both trees from ``test_clk``. The insertion delay of each
tree is given in the Liberty model of ``rgn_top``.

The block draws one supply (VDD) and ground (VSS), which include the array
supply of the SRAMs. They enter on the block's TopMetal2 straps, which cover
the whole block except the keep-out. Signals use Metal1 to TopMetal1. The
block's static IR drop of at most 3% per rail is measured from those straps,
in functional mode and in BIST with all 24 macros running, so the chip's grid
must hold the supply at the straps.

Starting the block
------------------

All registers are 32-bit words on the AHB-Lite slave, which has no wait
states. The configuration crosses into the core domain as a whole, and
STATUS.core_ready shows that the core holds the latest values.

.. list-table::
   :header-rows: 1

   * - step
     - access
     - notes
   * - 1
     - write DELAY
     - ``Dly`` in samples, at least 56 plus the receiver's latency from air
       time to chip delivery. DELAY may change only while CTRL enable is 0.
   * - 2
     - write GAIN
     - KP in bits 4:0 and KI in bits 12:8. The reset values are 7 and 14.
   * - 3
     - read STATUS until core_ready is 1
     - the core is out of reset and holds DELAY and GAIN
   * - 4
     - write 1 to CTRL
     - enables the core. core_ready falls until the new value has crossed.
   * - 5
     - read STATUS until locked is 1
     - the timebase locks on the next sample that carries
       ``ant_in_slot_start``, and the stream readies rise from then on
   * - 6
     - send an estimate with enable 1 for every context in use
     - with the parity of its slot of use. The context starts from this
       estimate with zero phase and frequency.
   * - 7
     - send chips and symbols
     - chips within the delivery window, with a lead of at most 16 chips, and
       at most one symbol per context per 16 chips

The receiver's obligations (delivery windows, the legal path delay and the
rule for ``Dly``) are given in the interface specification, section Receiver
obligations. To change DELAY, write 0 to CTRL, write DELAY, and write 1 to
CTRL. The timebase then locks again on the next slot start, the queued beats
are discarded, and the contexts keep their state.

Memory BIST
-----------

One BIST run tests all 24 macros at the full core clock. It stops the
cancelled output, discards every queued beat and clears every context.

.. list-table::
   :header-rows: 1

   * - step
     - access
     - notes
   * - 1
     - read STATUS and BIST_STATUS
     - a start is taken only while core_ready is 1 and busy is 0
   * - 2
     - write 1 to BIST_START
     -
   * - 3
     - read BIST_STATUS
     - busy is 1 once the start has been taken
   * - 4
     - read BIST_STATUS until done is 1
     - done rises within 12,000 core cycles (78 us) of the write
   * - 5
     - read BIST_FAIL
     - a set bit marks a failing macro, 0 is a pass
   * - 6
     - send an estimate with enable 1 for every context in use, then chips
       and symbols
     - the timebase locks again on the next slot start if CTRL enable is 1

.. list-table::
   :header-rows: 1

   * - BIST_FAIL bits
     - macro
   * - 5p + 0
     - ``u_path<p>/u_ctx_phase``
   * - 5p + 1
     - ``u_path<p>/u_ctx_est_prev``
   * - 5p + 2
     - ``u_path<p>/u_ctx_est_curr``
   * - 5p + 3
     - ``u_path<p>/u_chip_even``
   * - 5p + 4
     - ``u_path<p>/u_chip_odd``
   * - 20 to 23
     - ``u_ant_bank0`` to ``u_ant_bank3``

Each partition and the antenna buffer has its own March engine, and all five
start together. A two-port macro gets a March C- pass through port A and one
that writes through port B and reads through port A. A single-port bank gets
one March C- pass. BIST drives only the macros' own BIST pins and compares at
the functional read registers.

Scan
----

The block has 16 mux-D scan chains, shifted at 25 MHz with ``test_mode`` and
``scan_en`` at 1. A chain that passes from one clock tree to the other holds a
lockup latch.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - ports
   * - 0 to 3
     - ``rgn_top``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - 4 + 3p to 6 + 3p
     - ``u_path<p>``
     - ``scan_in[6 + 3p:4 + 3p]``, ``scan_out[6 + 3p:4 + 3p]``

The chains at one level are within 15% of one another in length. The lengths
and the cell order of every chain are written into the scan description when
the chains are stitched.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low, asserted asynchronously
and released through synchronizers. Each must be held low for at least 60 ns.
No stream port accepts a beat while the core is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what software does afterwards
   * - ``core_rst_n`` alone
     - Nothing on the registers, because the fabric side sends the whole
       configuration again. The contexts are cleared, so the receiver sends an
       estimate with enable 1 for every context once STATUS.locked is 1.
       BIST_FAIL keeps its value.
   * - ``fabric_rst_n`` alone
     - The registers return to their reset values, which stops the core and
       unlocks the timebase. Software programs DELAY, GAIN and CTRL again as in
       the start sequence. The contexts keep their state.
   * - both together
     - the whole start sequence
