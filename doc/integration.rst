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

``make handoff`` gathers the views in ``build/handoff`` after ``make final
views`` and ``make signoff``, whose runs give the parasitics at the slow and
fast corners.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - corners or modes
     - made from
   * - GDS
     - ``rgn_top.gds`` with the partitions merged, ``rgn_path.gds``
     -
     - routed layout, fill cells included, no metal fill; the top's carries
       the fill-blocking marks of the keep-out
   * - LEF abstract
     - ``rgn_top.lef``, ``rgn_path.lef``
     -
     - routed layout, every signal layer closed over the block; the top's
       also holds the keep-out on every routing and cut layer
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
     - ``sdc/<level>_<mode>.sdc`` and the files that they source
     - ``func``, ``bist``, ``shift``
     - the constraints by mode
   * - resolved SDC
     - ``sdc/<level>_func_resolved.sdc``
     - ``func``
     - the functional constraints as the timer held them when the Liberty
       models were made, one port a line
   * - pin order
     - ``<level>_pins.csv``
     -
     - the placed pins of the routed layout and the delays of the resolved SDC
   * - scan description
     - ``<level>_scan.def``, ``<level>_scan.txt``
     -
     - the scan chains of the routed netlists
   * - views check
     - ``views_check.txt``
     -
     - the read-back check of both levels' LEF, Liberty and GDS

The partition's Liberty model carries the budgets of its ports. The top's
views treat the four partitions through the partition's views.

The SDC files keep their paths, so they are read from the hand-off folder
(``source sdc/rgn_common.sdc``). ``rgn_common.sdc`` sources the sign-off
command's SDC helper, whose ``at_mean_arrival`` times every port budget
against the mean clock arrival at the block's registers. A chip flow without
that helper can read the resolved SDC, in which each delay names its
reference clock pin.

The pin order lists every signal pin along the north, east, south and west
edges in turn.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``edge``, ``position_um``
     - the die edge and the position along it
   * - ``pin``, ``layer``, ``x_um``, ``y_um``
     - the pin, its layer and its placed location
   * - ``direction``
     - ``input`` or ``output``
   * - ``clock``
     - the clock of the port's input or output delay in ``func``
   * - ``delay_max_ns``, ``delay_min_ns``
     - the input or output delay that the port is timed to, which is the
       time left outside the block

A pin with no delay (the clocks, ``test_mode``, ``scan_en`` and, at the top,
the two resets) has empty timing columns.

Before the views are gathered, ``make views-check`` reads each level's views
back in a session of its own and compares them with the level's routed
netlist. It fails on any difference in the following.

* The LEF's signal pins against the netlist's ports, bit by bit, with their
  directions, and its supply pins against the Liberty's ``pg_pin`` groups.
* Each corner's Liberty pins and directions against the ports, and the
  related pin of every timing and power arc against the ports.
* The LEF's SIZE against the bounds of the level's cell in the GDS, and every
  LEF pin rectangle against an equal GDS pin shape (datatype 2) that carries
  the pin's label (datatype 25), and back.
* At the top, the keep-out against the LEF, where every fill-blocking mark of
  the GDS must stand as an obstruction on every routing and cut layer.

``make views-check-fails`` runs the check on copies with one pin taken out of
a LEF and out of a Liberty model at each level, and with the top's keep-out
taken off its cut layers, and passes only when each copy fails with its own
message.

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

Keep-out and metal fill
-----------------------

The process monitor of the chip goes into a keep-out of 150 x 150 um on all
layers, centred on the block's horizontal midline at 35% of its width from the
west edge. Its edges lie on the block's cell grid, which places it at (1015.68,
1043.28) to (1165.68, 1193.28) um in block coordinates. The block puts no
cell, wire, via or power strap there.

The LEF abstract of ``rgn_top`` holds the keep-out as an obstruction on every
routing and cut layer (Cont, Metal1 to TopMetal2 and Via1 to TopVia2), besides
the closed signal layers. The GDS holds it as the kit's fill-blocking marks,
with which the sign-off command's DRC and LVS of the top still pass.

.. list-table::
   :header-rows: 1

   * - layer
     - fill-blocking mark (GDS layer/datatype)
   * - Activ, GatPoly
     - 1/23, 5/23
   * - Metal1, Metal2, Metal3, Metal4, Metal5
     - 8/23, 10/23, 30/23, 50/23, 67/23
   * - TopMetal1, TopMetal2
     - 126/23, 134/23

The chip fills the block. The block's GDS holds filler cells but no metal,
active or poly fill, and the density rules are not checked at block level.
The chip's fill must bring the block's area to the kit's density rules on
every layer, together with the chip's own shapes, and must keep out of the
fill-blocking marks. These marks cover the keep-out alone, so the chip may
fill between the block's shapes everywhere else. Fill must be placed on the
merged GDS of the chip, since the LEF abstract closes every signal layer over
the block.

The kit's density deck was run once on the top's GDS with the marks (its DRC
runner with ``--density_only``). It fails, as an unfilled block is expected
to, with the global densities below. No layer is over its maximum. Metal2 to
Metal5 also fall below 25% in 25 to 35 of the 800 x 800 um windows each.

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - minimum
   * - Activ
     - 33.14%
     - 35%
   * - GatPoly
     - 19.64%
     - 15%
   * - Metal1
     - 28.72%
     - 35%
   * - Metal2
     - 17.67%
     - 35%
   * - Metal3
     - 21.61%
     - 35%
   * - Metal4
     - 19.69%
     - 35%
   * - Metal5
     - 9.41%
     - 35%
   * - TopMetal1
     - 13.35%
     - 25%
   * - TopMetal2
     - 19.76%
     - 25%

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

One BIST run tests all 24 macros at the full core clock and reports a pass
or fail bit for each over AHB-Lite. Each partition holds a March engine
(``u_bist``) for its five two-port macros, and the top holds one
(``u_march``) for the four antenna banks. BIST drives only the macros' own
BIST pins and compares the read data at the functional read register behind
each macro, so no test logic sits on the macros' functional pins and those
pins are not tested by BIST.

The registers that start a run and return its result are given below, as
the interface specification gives them in section Registers. Every access is
a 32-bit word access decoded from ``ahb_haddr[4:2]``, and bits not listed
read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - bits
     - access
     - reset
     - meaning
   * - 0x0C
     - BIST_START
     - 0
     - W
     -
     - writing 1 starts a run, writing 0 has no effect; reads 0
   * - 0x10
     - BIST_STATUS
     - 0 done, 1 busy
     - R
     - 0
     - busy: a run was taken and has not finished; done: the last run has
       finished and BIST_FAIL holds its result
   * - 0x14
     - BIST_FAIL
     - 23:0
     - R
     - 0
     - one bit per macro, 1 for a macro that failed
   * - 0x18
     - STATUS
     - 0 core_ready, 1 locked
     - R
     - 0
     - core_ready: the core is out of reset and holds the latest
       configuration; locked: the timebase is locked

A run is started and read as follows.

.. list-table::
   :header-rows: 1

   * - step
     - access
     - notes
   * - 1
     - read STATUS until core_ready is 1, and BIST_STATUS until busy is 0
     - a start is taken only then, and is ignored otherwise. A write to
       CTRL, DELAY or GAIN clears core_ready until the new values have
       crossed into the core.
   * - 2
     - write 0x1 to BIST_START
     - the run unlocks the timebase, drops the antenna samples, stops the
       cancelled output and lowers the stream readies
   * - 3
     - read BIST_STATUS
     - busy is 1 and done is 0 once the start has been taken, and BIST_FAIL
       reads 0. Busy at 0 with done unchanged means the start was ignored.
   * - 4
     - read BIST_STATUS until done is 1
     - busy falls as done rises, no more than 12,000 core cycles (78.1 us)
       after the write
   * - 5
     - read BIST_FAIL
     - 0 when every macro passed. BIST_FAIL holds the result until the next
       run is taken, also through a reset of ``core_rst_n`` alone.
   * - 6
     - read STATUS until locked is 1
     - the timebase locks on the first slot start after the run if CTRL
       enable is 1, and the stream readies rise with it
   * - 7
     - send an estimate with enable 1 for every context in use, then chips
       and symbols
     - as in the start sequence. DELAY, GAIN and CTRL keep their values and
       need no write.

The run leaves every context disabled with zero state, every chip zero and
the antenna buffer empty. The cancelled output resumes with the next antenna
sample. Until the buffer again holds ``Dly`` samples, the delayed antenna
samples in the output are zero, as the interface specification gives in
section Canceller.

Each bit of BIST_FAIL belongs to one macro.

.. csv-table::
   :header: bit, macro instance, macro

   0, ``u_path0/u_ctx_phase/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   1, ``u_path0/u_ctx_est_prev/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   2, ``u_path0/u_ctx_est_curr/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   3, ``u_path0/u_chip_even/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   4, ``u_path0/u_chip_odd/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   5, ``u_path1/u_ctx_phase/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   6, ``u_path1/u_ctx_est_prev/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   7, ``u_path1/u_ctx_est_curr/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   8, ``u_path1/u_chip_even/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   9, ``u_path1/u_chip_odd/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   10, ``u_path2/u_ctx_phase/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   11, ``u_path2/u_ctx_est_prev/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   12, ``u_path2/u_ctx_est_curr/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   13, ``u_path2/u_chip_even/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   14, ``u_path2/u_chip_odd/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   15, ``u_path3/u_ctx_phase/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   16, ``u_path3/u_ctx_est_prev/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   17, ``u_path3/u_ctx_est_curr/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   18, ``u_path3/u_chip_even/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   19, ``u_path3/u_chip_odd/u_macro``, RM_IHPSG13_2P_256x32_c2_bm_bist
   20, ``u_ant_bank0/u_macro``, RM_IHPSG13_1P_256x32_c2_bm_bist
   21, ``u_ant_bank1/u_macro``, RM_IHPSG13_1P_256x32_c2_bm_bist
   22, ``u_ant_bank2/u_macro``, RM_IHPSG13_1P_256x32_c2_bm_bist
   23, ``u_ant_bank3/u_macro``, RM_IHPSG13_1P_256x32_c2_bm_bist

Every pass is a March C- over the 256 words: write 0 upwards, then read 0
and write 1 upwards, read 1 and write 0 upwards, read 0 and write 1
downwards, read 1 and write 0 downwards, and read 0. Each word is written
with all 32 bits equal, and a read fails its macro when any bit differs from
the value expected.

.. list-table::
   :header-rows: 1

   * - macros
     - pass
     - writes through
     - reads through
   * - two-port, in each partition
     - 1
     - port A
     - port A
   * - two-port, in each partition
     - 2
     - port B
     - port A
   * - single-port banks, at the top
     - 1
     - port A
     - port A

The first pass tests the cells, the address decoder and the read path of
port A. The second tests the write path of port B, which carries every
functional write. Port B's read path is not used by the design and is not
tested. The five macros of a partition are tested together, and so are the
four banks.

A pass takes 2,560 cycles (ten operations on each word). The partitions set
the length of a run: each first lets the interval in progress end and its
pipeline drain, then runs its two passes, and after them sweeps its macros
to zero (256 cycles) before it reports done. The banks take one pass and
wait. From the write of BIST_START to the read of BIST_STATUS that shows
done, the testbench's BIST run (test=bist) measured 5,402 to 5,513 core
cycles over five starts at different points of the interval. The sign-off
command reports the longest as bench_bist_cycles = 5,513 at both levels,
against the specification's limit of 12,000.

The register map, the start condition, the bit of each macro and the passes
were checked against the RTL of the register block, of the top's BIST control
and bank engine and of the partition's engine, and against the interface
specification, sections Registers and BIST. The testbench runs test=bist and
test=bist_fault pass on the RTL of commit fd86956 in four-state simulation.
The second plants nine faults of different kinds in ``u_path0`` and
``u_path2`` and expects exactly their bits in BIST_FAIL. Both runs also pass
at gate level on the top's and the partition's routed netlists built from
that commit, with the same cycle counts.

Scan
----

The block has 16 mux-D scan chains, stitched by placement. Each partition
holds three, which the top passes from its own scan ports through
``u_path0`` to ``u_path3``, and the top holds four of its own logic. The
lengths below are those of the routed netlists of commit fd86956.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - ports
     - length (flops)
   * - 0 to 3
     - ``rgn_top``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 1,488, 1,488, 1,488, 1,485
   * - 4 + 3p + k, for k = 0 to 2
     - ``u_path<p>``, entered at its ``scan_in[k]`` and left at its
       ``scan_out[k]``
     - ``scan_in[4 + 3p + k]``, ``scan_out[4 + 3p + k]``
     - 1,025, 1,025, 1,023 for k = 0, 1, 2

Every flop of both levels is a scan flop on exactly one chain. No chain
inverts its data, so ``scan_out`` shows the bit shifted into
``scan_in`` exactly one chain length earlier. Chain 3 holds the 92 scan flops
of the fabric tree between two lockup latches (``scan_lockup_1`` and
``scan_lockup_2``, each a latch transparent while its clock is low). The
first sits where the chain passes from the core tree to the fabric tree, and
is clocked by the core tree. The second sits where it returns, and is clocked
by the fabric tree. No other chain has a lockup latch.

Shift and capture
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``test_clk``
     - 25 MHz, rising edge
     - pulses at 25 MHz
   * - ``core_rst_n``, ``fabric_rst_n``
     - 1
     - 1
   * - ``core_clk``, ``fabric_clk``
     - not used
     - not used

``test_mode`` stays at 1 from before the first shift until after the last
unload. It selects ``test_clk`` in the two clock muxes
(``u_clocks/u_core_mux`` and ``u_clocks/u_fabric_mux``), which root the core
and fabric trees, so every scan flop, the ``core_clk`` ports of the four
partitions, the clock pins of all 24 macros and the lockup latches run on
``test_clk``. It also bypasses the two reset synchronizers
(``u_clocks/u_core_reset`` and ``u_clocks/u_fabric_reset``), so each reset
port reaches its flops directly and asynchronously. Both resets are held at 1
while the chains shift and capture. A low pulse of both, with ``test_clk``
running, clears the flops that have a reset and can be used as a known start.
``scan_en`` at 1 selects the scan input of every scan flop and opens every
clock gate through its test enable.

The tester drives ``scan_in`` and strobes ``scan_out`` against the rising
edge of ``test_clk``, with 16 ns of the 40 ns period left outside the block
on each port. ``test_mode`` and ``scan_en`` are held constant in every timing
mode, so they are changed only while ``test_clk`` is low and then left to
settle before the next edge.

While ``test_mode`` is 1, every SRAM macro is held idle from its BIST side
(BIST_EN at 1, the BIST enables at 0), so no macro is read or written in
shift or capture and the macros' functional pins stay free of test logic.
The macros' outputs are therefore not controlled. ATPG must treat the data
captured by the read register behind each macro as unknown.

Shift is timed at 25 MHz in the sign-off mode ``shift``. Capture has no
timing mode of its own. The functional paths are timed at 153.6 MHz in
``func``, with the core and fabric clocks asynchronous. In capture both trees
run on ``test_clk``, and paths between them, which pass synchronizers in
function, are not timed. ATPG must not capture on such a path.

Scan description
~~~~~~~~~~~~~~~~

The hand-off holds the chains of each level in two files, made from the
routed netlist by ``make scan-description``, which writes nothing for a level
whose chain check fails.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rgn_top_scan.def``, ``rgn_path_scan.def``
     - the SCANCHAINS section of a DEF 5.8 file. Each chain (``chain_<n>``)
       runs from ``START PIN scan_in[n]`` to ``STOP PIN scan_out[n]`` as one
       ORDERED list, in which each element has its scan input and output
       pins and its bits (1 for a flop, 0 for a lockup latch). At the top, a
       partition instance is one element whose bits are its chain's length.
   * - ``rgn_top_scan.txt``, ``rgn_path_scan.txt``
     - each chain's ports, length, inversions and lockup latches, with the
       flops on either side of each latch and their trees, then every cell of
       every chain in shift order, one a line. At the top, the partitions'
       cells are listed under their instance names.

Both DEF sections are read back by the layout tool inside the routed DEF of
their level, which fails on any instance or pin that the layout does not
hold. ``make scan-sim`` shifts a pattern through every chain of both levels
on the routed netlists and checks it at exactly the chain's length. It fails
on any message of the SRAM models, and passes with none.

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
