Top gate simulation from random start 2
=======================================

The sign-off's gate simulation runs every testbench case on the synthesised
and the final netlist of each level, from three random starts and from all
ones. On release 2.0's top, the final netlist fails every case from random
start 2, and passes from starts 1 and 3, from all ones, and on the
synthesised netlist. The partition's own gate simulation passes all 18 runs.
The trial sign-off of release 2.0's top at 9779e54's layouts gave::

  FAIL  gatesim      9 of 18 items passed, 1196 s
        fail final/test=workload: fails from seed2: %Error: RM_IHPSG13_2P_256x32_c2_bm_bist.sv:224:
        Assertion failed in rgn_tb.dut.u_u_path2.u_ctx_phase.u_macro.unnamedblk8: ... ports A and B
        access word 18 in the same cycle, one of them writing

Cause
-----

Every case stops at the first rising edge of ``core_clk``, 3.255 ns into the
run. The testbench has held ``core_rst_n`` low since 0.5 ns. To see the
macro pins at that edge, the run was repeated with the sign-off's own
simulator command on a copy of the testbench's macro model with one display
line added, built outside the project from the run's own command file.
At 3.255 ns all five macros of ``u_path2`` are in BIST mode with both ports enabled and writing word 18,
and ``u_ctx_est_curr`` of ``u_path0`` takes a functional write::

  3255 u_u_path2.u_ctx_phase  B en=1 w=1 addr=18 bist=1
  3255 u_u_path2.u_ctx_phase  A en=1 men=0 bmen=1 w=1 addr=18 bist=1
  3255 u_u_path0.u_ctx_est_curr  B en=1 w=1 addr=45 bist=0

The registers that drive these pins (``bist_en``, the port enables and the
shared march address of the partition's BIST, and the context unit's write
enables) are all cleared by ``core_rst_n``. In the top's gate simulation each
partition is a hard macro of the netlist and runs from its RTL, whose
registers clear on the falling edge of their reset. That edge never comes
from start 2. A display added to a copy of the flattened top netlist shows the top's reset
synchronizer with both stages at 0 from time 0, so the partitions' reset is
low from the start and the falling edge of ``core_rst_n`` at 0.5 ns changes
nothing downstream::

  DBGR  0   core_rst_n=1 fs=1 ss=0 core_reset_n=0
  DBGR  500 core_rst_n=0 fs=0 ss=0 core_reset_n=0

The partitions' registers keep their random start until the first clock
edge, where the clock gate of the BIST's pin registers, open while reset is
low, clears them, and where the macro model checks the pins that they drove
before it. In silicon the reset clears these registers by level before the
clock runs, and the run from all ones, where the synchronizer starts at 1
and the reset falls, passes.

Release 1.3's netlists pass the same starts. Their random values fall on
other registers, since the simulator draws them in the order of the
netlist's variables.

What stays open
---------------

At its own level the partition runs as its netlist, whose registers the
sign-off clears by level at time 0, and passes from every start. At the top
the sign-off runs it from its RTL and gives its registers no such clearing,
so the top's result from start 2 depends on how the simulator starts the
synchronizer rather than on the design. The item is listed in the pending
list as a tool row, ``rgn_top_2_0:gatesim:final/*``, and the top's sign-off
reads SIGNOFF OPEN on it alone.

The project's own gate simulations of the routed netlists stand in. ``make
gate-bist`` runs the testbench's BIST case and its fault case on the top's
netlist with the partitions' netlists inside it, and ``make gate-reset``
checks the control outputs after every reset on the same netlists, both from
an unknown start in which the cells' models clear a register while its reset
is low. Both run in ``make signoff``.

The RTL is release 1.3's and is not changed for this release. A change that
holds the macros' enables low while the partition's reset is low would make
the first edge safe from any start; it touches every macro's enable pins and
the equivalence with release 1.3, and is left to a later release.
