Balancing the top's trees for shift
===================================

In ``shift`` the clock muxes put ``test_clk`` on both the core and the fabric
tree. Built under ``func``, the fabric tree reached its 92 registers in about
0.6 ns and the core tree its registers and the partitions in about 2.0 ns.
Flat timing of the first routed top then failed shift hold at 48 endpoints
(-0.903 ns at the slow corner): 23 synchronizer inputs fed from the fabric
tree and 25 outputs launched from it against the core tree's mean arrival.

The top's trees are now built under the shift constraints, where one clock
reaches every register, and the repairs that follow run under ``func``. Shift
hold then passed in the sign-off command's timing at all three corners, and
``func`` and ``bist`` kept their slack (top setup +0.652 ns, hold +0.055 ns).
The fabric tree's own latency in ``func`` is unchanged, since the delay that
balances it lies on the test clock's branch ahead of the mux.
