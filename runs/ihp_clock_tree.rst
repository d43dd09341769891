IHP setup miss on the accumulator updates
=========================================

Run release-3 missed setup at the slow corner by 51 ps on one endpoint, from
the estimator's ``upd_spare[10]`` to ``g_lane[10].u_lane/acc_skew[23]``. We
read sign-off's path and the clock tree before choosing a fix, and tried four
of them at clock tree and global route. None beat the release-3 tree at
global route, so the release keeps that tree and closes the miss with the ECO
stage (see the ECO stage record).

Cause
-----

The tree builder treats clock gates like macros: it builds the registers'
tree and a second tree for the gates, both from the clock port, and balances
them with delay buffers. Sign-off's path shows the two clock paths meeting
only at the port::

   launch   clk (in) 0.309  delaybuf_9_clk  clkbuf_regs_0_clk ... clkbuf_leaf_206_clk_regs  1.7706  upd_spare[10]/CLK
   capture  clk (in) 0.295  clkbuf_0_clk  clkbuf_1_1__f_clk  delaybuf_3/4/5_clk  clkbuf_leaf_2_clk
            gate delay buffer  u_skew_gate/gate  clkbuf_0/2_2__f  1.681  acc_skew[23]/CLK
            clock reconvergence pessimism 0.0000

Sign-off's own sink table puts the accumulators 62 ps after the update
registers on average (1.739 against 1.677 ns). The 90 ps against them is the
5% OCV derate applied over 1.7 ns of latency on two paths that share nothing,
so the cause is the structure of the tree, not its balance.

Attempts
--------

Each attempt started from the release-3 placement, or from a placement of the
current RTL where marked, and ran the clock tree, timing repair and global
route stages of the flow. Slack is the flow's at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tree
     - After repair at the clock tree
     - After repair at global route
     - Note
   * - release-3: stock tree, one ``sg13g2_buf_2`` ahead of each lane gate
     - +0.002 ns
     - -0.359 ns
     - sign-off -0.051 ns
   * - ``clock_tree_synthesis -balance_levels``, no delay buffers
     - +0.011 ns
     - not run
     - the same 1,500 tree cells and insertion range
   * - gates' tree moved below the register tree's trunk, its delay buffers
       taken out until the gated registers' mean is within 0.1 ns
     - +0.004 ns
     - -0.359 ns
     - on the derated paths lane 5 captured 0.25 ns before its launch, and
       the mean hid it
   * - the same, each gate balanced on its own (delay buffers out, late
       gates moved to a tree buffer, current RTL)
     - -0.003 ns
     - -0.463 ns
     - gates 0.005 to 0.131 ns late, port-register spread 0.122 ns, CRPR
       0.065 ns on the worst path
   * - the same with the gates held 0.1 to 0.2 ns late
     - +0.005 ns
     - stopped
     - ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
       (66, 173) usage=65535 limit=3400`` in repair on the incremental router
   * - a register stage between the estimator and the lanes (RTL)
     - +0.008 ns
     - -0.417 ns
     - the placer put the stage beside the estimator, so the wire to the lanes
       stayed in the critical cycle

Moving each gate's leaf buffer to a register-tree buffer with the arrival that
it needed was also tried. Only the first two levels of the register tree had
that arrival, 400 to 1,000 um from the gates, and deleting the emptied gate
tree by ``odb::dbNet_destroy`` crashed the session (signal 11). We did not
follow it further.

Sharing the trunk gave 65 ps of reconvergence credit, as expected, but the
worst path then ran from ``upd_skew_delta[1]`` to lane 12, whose gate sat
0.19 ns earlier than the update register once global routing had set the
wires. The trunk of the register tree ends at 0.68 ns of 1.5 ns, so the
divergent part still carries most of the derate.

What was kept
-------------

- The release-3 tree and its delay buffers ahead of the lane gates.
- The register stage was taken out of the RTL again before any commit.
- The route stage now routes again from scratch when the incremental router
  leaves overflow after repair. One of the trials above had five overflowed
  edges there, and antenna repair then dropped every route
  (``[ERROR EST-0005] Run global_route before estimating parasitics for global
  routing.``).
- The ECO stage takes the remaining miss. On the release-3 database it resized
  three cells and ended at +0.047 ns.
