Random start of the shaping filter
==================================

The sign-off command runs every testbench run on the synthesized and the
routed netlists from three random starts and from all ones. The partition's
run failed 8 of 9 runs at seed 1 on both netlists::

  ERROR cycle 128: sample 1: expected fb0bfdff, got 807f7f7f

and so on to sample 23. The RTL failed in the same way under the same start,
and zero-filled macro models did not cure it, so the cause was in the RTL. A
probe showed the reset synchronizer's second stage starting at 0, so the core
reset was low from time zero and never fell. The shaping filter's delay line
has an asynchronous reset, but its clocks pass through gates that stay closed
in reset. With no falling reset edge and no clock edge, the delay line kept
its random start, and the canceller saturated until 25 samples had pushed it
out.

The ring and result gates now also open while the core reset is low (three OR
gates), and the SRAM wrappers' assertions are disabled in reset, since one
compared two random values at the first edge. The SRAM models skip their
check of accesses next to a BIST_EN change on each port's first two edges,
which no reset has set.

With the change all nine runs passed from seeds 1, 2 and 3 and from all ones
in the RTL (36 of 36), and seeds 1 to 40 of test=workload passed. Not run:
the four-state simulator from random starts.
