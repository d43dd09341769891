Make signoff runs
=================

Run release-1 was the first ``make signoff RECORD=1`` from a clean clone
(commit fdae18d for every flow stage). Both kits were built from synthesis to
GDS side by side at four threads each, then signoff ran on both levels in both
modes at every corner, and the project checks ran on each final layout. It
took 115 minutes. Before the signoff step began, the clone was brought to
commit 5dda13a, which changed only the feed-point script, the pending list and
the specification. No stage input changed, so no stage ran again.

Changes since final-1
---------------------

- Scan ports get their own buffers after stitching. On IHP ``scan_out[6]``
  hung on the functional output of ``r12_error[27]``, whose 139 fF wire to the
  north edge gave that flop 0.93 ns of clock to Q on the worst path of final-1.
- The IHP tree places a repeater every 300 um instead of every 100 um. At
  placement, with the same netlist, this took the mean insertion at the slow
  corner from 2.34 ns to 1.68 ns and setup after repair from -0.116 ns to
  +0.008 ns (200 um gave -0.005 ns). ``-balance_levels`` changed nothing.
- The flow's own extraction uses the kit's cut resistances and sign-off's
  capacitance scale at each corner. On the database of final-1 it then read
  setup -0.151 ns, TNS -0.471 ns and hold +0.034 ns, against sign-off's
  -0.151 ns, -0.471 ns and +0.033 ns. Before, it read +0.032 ns.
- Feed points sit at the strap ends on the outer edges (see run final-2).
- ``make signoff`` runs both levels side by side.

An ECO stage on the routed IHP database was tried and left out. Setup repair
stopped with RSZ-0074 whenever the incremental global router was started on
the routed database, and without it the router's callbacks crashed
(signal 11 in ``GlobalRouter::addDirtyNet``). With a fresh global route ahead
of the incremental one, repair ran but reached only -0.091 ns, and the
detailed router then stopped on a non-orthogonal wire left by the first
routing (DRT-1010 on ``apb_prdata[7]``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP SG13G2
   * - Verdict
     - FAIL: slack; ir and drc open
     - FAIL: slack
   * - Setup WNS func, slow / typical / fast
     - +45.5 / +180.3 / +249.8 ps
     - -0.081 / +1.201 / +1.860 ns
   * - Hold WNS func, slow / typical / fast
     - -3.3 / -0.9 / -2.3 ps
     - +0.160 / +0.082 / +0.017 ns
   * - Setup WNS shift, slow / typical / fast
     - +5.211 / +5.394 / +5.488 ns
     - +18.15 / +20.51 / +21.73 ns
   * - Hold WNS shift, slow / typical / fast
     - -3.3 / -0.9 / -2.3 ps
     - +0.160 / +0.082 / +0.017 ns
   * - Port register skew, clock slew
     - 12.7 ps, 24.5 ps
     - 0.150 ns, 115 ps
   * - DRC
     - 30 M6.W.2, 3 V7.M7.EN.1
     - 0 over 862 rules
   * - LVS
     - 0 shorts, 0 of 60,054 nets open
     - 0 opens, 0 shorts
   * - Static IR drop, VDD / VSS
     - 8.77% / 9.22% (limit 2%)
     - 1.84% (22.1 mV, limit 3%)
   * - Power, typical corner, workload
     - 40.3 mW
     - 152.4 mW
   * - Placed cells, cell area
     - 59,872, 8,362 um2
     - 67,334, 1,074,312 um2
   * - Utilization of the core less the notch (our script)
     - 50.8%
     - 49.1%
   * - SLVT share
     - 26.5%
     - not applicable
   * - Die area
     - 18,500.1 um2
     - 2,429,594.1 um2

Every other check passed on both levels: bench, coverage, mutants, gate-level
simulation, equivalence, crossings, structure, placement, grid, routing,
antennas (IHP; the ASAP7 kit has no antenna rules), parasitics, corners, clocks, electrical (the scan ports now pass
``port_buffers``), sdc, constraints and exceptions. Our own checks passed on
both final layouts: the scan flush of all 16 chains, the four-state reset
simulation of the RTL and of the final netlist, TopMetal2 (no shape), the
SLVT share, the 12-cycle latency and the floorplan. The SDC sets no
clock-path slew limit, so there is no clock slew check of our own.

The IHP miss, in sign-off's words::

   fail setup/func/slow_1p08V_125C: -0.0809 ns (at least 0),
        u_backend/estimator/upd_skew_delta[0]$_SDFF_PP1_/Q to
        g_lane[2].u_lane/acc_skew[23]$_SDFF_PP0_/D; 7 of 15365 endpoints miss, by 0.2406 ns in all

The flow's final report read the same -0.081 ns before sign-off ran. The
update registers are clocked at 1.78 ns and the lane accumulators behind
their gates at 1.57 ns. The second path, from ``cfg_offset_shift[1]`` to
``upd_offset_delta[9]`` at -0.074 ns, ends in an a21oi_1 that drives 135 fF
across 545 um. Run release-3 answers both.

The ASAP7 hold miss is a single scan input, ``scan_in[14]`` through its new
port buffer to the SI pin of ``reg_offset_value[137]``, 3.3 ps short. The
flow's hold margin of 10 ps at repair was used up by routing. The IR drop and
the DRC markers come from the power grid, as in final-2. Run release-2
answers both.

IHP: release-3
--------------

Run release-3 was ``make signoff-sg13g2 RECORD=1`` from a clean clone at
commit 43daa59. It made two changes, both from the paths of release-1.

- Nets longer than 400 um are buffered by ``repair_design`` at placement. It
  inserted 688 buffers on 641 nets. The a21oi_1 that drove 545 um to
  ``upd_offset_delta[9]`` now drives a buffer, and that path left the list of
  misses.
- One sg13g2_buf_2 sits ahead of the clock pin of each lane accumulator gate
  (26 gates), to clock the lane accumulators later, closer to the estimator's
  update registers that feed them. Paths out of the accumulators had 0.32 ns
  of slack in release-1 and have 0.34 ns now, and hold into them 0.05 ns at
  the fast corner (both from the flow's extraction of the final layout).

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - release-3
   * - Setup WNS func, slow / typical / fast
     - -0.081 / +1.201 / +1.860 ns
     - -0.051 / +1.209 / +1.868 ns
   * - Endpoints missing setup, TNS
     - 7, -0.241 ns
     - 1, -0.051 ns
   * - Hold WNS func, slow / typical / fast
     - +0.160 / +0.082 / +0.017 ns
     - +0.171 / +0.083 / +0.024 ns
   * - Setup WNS shift, slow
     - +18.15 ns
     - +18.20 ns
   * - Hold WNS shift, fast
     - +0.017 ns
     - +0.024 ns
   * - Port register skew, clock slew
     - 0.150 ns, 115 ps
     - 0.154 ns, 99 ps
   * - Static IR drop
     - 1.84%
     - 1.83% (22.0 mV)
   * - DRC, LVS
     - 0, clean
     - 0, clean (0 opens, 0 shorts)
   * - Power
     - 152.4 mW
     - 153.5 mW
   * - Placed cells, utilization (our script)
     - 67,334, 49.1%
     - 67,863, 49.6%

Signoff's verdict was FAIL on one item::

   fail setup/func/slow_1p08V_125C: -0.050838 ns (at least 0),
        u_backend/estimator/upd_spare[10]$_SDFF_PP0_/Q to
        g_lane[10].u_lane/acc_skew[23]$_SDFF_PP0_/D; 1 of 15365 endpoints miss

The launch register is clocked at 1.771 ns and the accumulator at 1.681 ns,
so 90 ps of the skew remains after the gate buffer. The next step is a
slower element ahead of the gates, because the paths out of the accumulators
still have 0.34 ns to spare. Every other check passed, and so did our own
checks. The routed picture is ``sg13g2_routed.png``.

ASAP7: release-2
----------------

Run release-2 was ``make signoff-asap7 RECORD=1`` from a clean clone at
commit 6ad3af2. It changed the power grid and the hold margin.

- M8 and M9 straps are 2 um wide, the kit's largest width, at a 5.4 um pitch
  for each net (1.6 um at 21.6 um before), and the M5 straps 0.216 um wide
  (0.12 um). The stacks from M5 to M8 have at most six rows of cuts, which
  keeps their M6 pads under the 0.64 um limit of M6.W.2. Feed points are the
  strap ends on the outer edges on M8 and M9, 83 for VDD and 86 for VSS.
  Before the run, an estimate of our own at placement (OpenROAD's
  ``analyze_power_grid`` with the kit's resistances and the power spread by
  cell area) put this grid at a fifth of the old grid's drop with the same
  feeds.
- The hold margin at repair went from 10 ps to 20 ps. The design grew by
  about 5,300 cells, and utilization rose from 50.8% to 53.2% of the core less
  the notch, above the 52% target.

Signoff's verdict was PASS: 27 checks passed, and frozen, macros, antenna
(the kit has no antenna rules), rebuilt, levels, faults and record (written,
not compared) were not applicable. Our own checks passed: the scan flush of
all 16 chains, the four-state reset simulation of the RTL and of the final
netlist, the SLVT share (24.3%), the latency and the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - release-2
   * - Setup WNS func, SS / TT / FF
     - +45.5 / +180.3 / +249.8 ps
     - +43.0 / +183.2 / +252.9 ps
   * - Hold WNS func, SS / TT / FF
     - -3.3 / -0.9 / -2.3 ps
     - +30.8 / +19.6 / +12.3 ps
   * - Setup WNS shift, SS / TT / FF
     - +5.211 / +5.394 / +5.488 ns
     - +5.222 / +5.409 / +5.508 ns
   * - Hold WNS shift, SS / TT / FF
     - -3.3 / -0.9 / -2.3 ps
     - +30.8 / +19.6 / +12.3 ps
   * - Port register skew, clock slew
     - 12.7 ps, 24.5 ps
     - 12.4 ps, 22.7 ps
   * - Static IR drop, worst rail
     - 9.22% (limit 2%)
     - 1.87% (13.1 mV)
   * - DRC
     - 30 M6.W.2, 3 V7.M7.EN.1
     - none beyond a stock block's classes (14,294 markers in 17 rules that
       stock blocks also have)
   * - LVS
     - 0 shorts, 0 of 60,054 nets open
     - 0 shorts, 0 of 65,399 nets open
   * - Power
     - 40.3 mW
     - 41.7 mW
   * - Placed cells, cell area
     - 59,872, 8,362 um2
     - 65,217, 8,752 um2
   * - Utilization (our script), SLVT share
     - 50.8%, 26.5%
     - 53.2%, 24.3%

Detailed routing took 77 minutes and ended with 0 violations (14,818 after
the first pass). The IR drop passes with 0.13% to spare, so the estimate at
placement was far too hopeful and must not be trusted for the next grid
change. The routed picture is ``asap7_routed.png``.

Both kits: release-4 and release-5
----------------------------------

Run release-4 was ``make signoff RECORD=1`` from a clean clone at commit
3250d96, with the RTL change for design review S5, the ASAP7 hold margin of
10 ps on every endpoint and 20 ps more on the inputs (flow only), and the ECO
stage. It was cut off when its machine was shut down, during the ASAP7
detailed routing and the IHP ECO's routing. Nothing of it was kept.

Run release-5 was the same command from a clean clone at commit 3ddae6c, which
differs from 3250d96 only in the ECO stage's check and in the unit picture.
Both kits were built side by side at four threads each. Its stages up to
detailed routing gave the same figures as release-4 had printed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP SG13G2
   * - Setup, hold fast at global route (flow)
     - +5.0 ps, +10.0 ps
     - -0.496 ns, +0.052 ns
   * - Placed cells, utilization at global route
     - 60,185, 50.9%
     - 67,809, 49.6%
   * - Detailed routing, markers by pass
     - 5,917 s; 15,054, 1,423, 776, 12, 0
     - 2,628 s; 12,176, 2,088, 1,709, 4, 0, 64, 8, 11, 0
   * - Setup, hold fast before the ECO (flow)
     - +38.4 ps, -1.0 ps
     - -0.027 ns, +0.014 ns
   * - ECO
     - 1 hold buffer (BUFx2), 2 nets routed again, 2,073 s
     - 2 cells resized, 3 nets routed again, 828 s
   * - Setup, hold fast after the ECO (flow)
     - +38.4 ps, +3.3 ps
     - +0.030 ns, +0.014 ns

Sign-off's verdict was FAIL on both levels, each on one class.

- ASAP7 failed ``electrical``: 55 pins over the 0.32 ns slew limit at SS (53
  at TT, 56 at FF), all loads of one net in lane 5, worst 0.373 ns. The net
  is ``net2559``, driven by ``place2560``, a BUFx10 that placement repair put
  on ``upd_spare[5]`` and that drives 100 loads spread over 35 um. The flow
  read 0.394 ns on it after the ECO but did not act on it, because the ECO
  repaired only setup and hold. Upsizing the driver to BUFx12f, BUFx16f and
  BUFx24 reads 0.389, 0.385 and 0.382 ns, because the wire sets the slew.
  Every other check passed, DRC with no class beyond a stock block's and
  IR drop at 1.80% (VSS).
- IHP failed ``routing`` and ``drc`` on one Metal5 spacing error between the
  net that the ECO's router rewrote and a clock tree net (see ``ECO stage on
  the routed database``). Every other check passed: setup +0.031 ns, hold
  +0.014 ns at the fast corner, IR drop 1.87%, LVS clean.

Our own checks passed on both final layouts. The fixes (the tree held as
fixed shapes while the ECO routes, and slew repair by load splitting in the
ECO) went into the ECO stage, and run release-6 continued from there.

Both kits: release-6
--------------------

Run release-6 was ``make signoff RECORD=1`` in release-5's clone and build
folder, brought to commit 6b8a338. The stages up to detailed routing had the
same inputs, so they were up to date, and each kit ran again from the ECO
stage, which now held the clock tree as fixed shapes at its rule's width and
split the loads of nets over the slew limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP SG13G2
   * - Pins over the slew limit before the ECO (flow)
     - 56
     - 0
   * - ECO
     - 1 hold buffer, 1 slew buffer (BUFx3 at the centroid of the 55 far
       loads of ``net2559``), 4 nets routed again, 7 rewritten, 1,954 s
     - 2 cells resized, 3 nets routed again, 15 rewritten, 702 s
   * - Setup, hold fast, slew after the ECO (flow)
     - +38.4 ps, +3.3 ps, 0 pins over
     - +0.031 ns, +0.014 ns, 0 pins over

IHP passed sign-off: SIGNOFF PASS with 28 checks passed, and frozen, macros,
rebuilt, levels, faults and record (written, not compared) not applicable.
Setup was +0.031 ns at the slow corner, hold +0.014 ns at the fast corner,
routing and DRC clean over 862 rules, LVS clean over 184,797 instances, IR
drop 1.87%. Our own checks passed.

ASAP7 passed the slew check (``electrical``), slack, IR drop, LVS and every
other check that had finished, and failed ``routing`` with two corner
spacing errors on M4::

   fail rules/Corner_Spacing/M4: 2 in .../routing/violations.txt: clknet_0_g_lane[6].u_lane/offset_clk and
        g_lane[7].u_lane/_0074_ at 20.343 89.748 um, delaynet_7_clk and u_shuffle/_1980_ at 69.590 68.196 um

Both other nets are among the seven that the ECO's router rewrote, and both
tree nets carry the ASAP7 tree rule, which doubles the spacing but not the
width. Held as special nets, the tree's shapes were not checked for corner
spacing by the router or by its check, which reported 36 markers and none on
a rewritten net. The ASAP7 tree is drawn at the width that the router reads,
so it needs no shapes. In release-5, with the rule taken off while routing,
ASAP7's routing and DRC passed. The ECO stage now holds a tree net as shapes
only where its rule widens the wires, and the ASAP7 signoff run of release-6
was stopped after the routing check to start release-7. Its DRC, gate-level
simulation, timing constraint and mutant checks had not finished.

Both kits: release-7
--------------------

Run release-7 was ``make signoff RECORD=1`` and then ``make handoff`` in the
same clone and build folder, brought to commit f1cb0f3. Each kit ran again
from the ECO stage. On IHP the stage did what it did in release-6 and gave
the same database. On ASAP7 the tree rule came off while the router ran, and
the router rewrote two nets besides the four it routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP SG13G2
   * - Verdict
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 28 checks passed
   * - Setup WNS func, slow / typical / fast
     - +38.4 / +182.9 / +249.9 ps
     - +0.031 / +1.222 / +1.797 ns
   * - Hold WNS func, slow / typical / fast
     - +13.8 / +10.3 / +3.3 ps
     - +0.172 / +0.075 / +0.014 ns
   * - Setup WNS shift, slow / typical / fast
     - +5.154 / +5.350 / +5.455 ns
     - +17.94 / +20.23 / +21.57 ns
   * - Hold WNS shift, slow / typical / fast
     - +13.8 / +10.3 / +3.3 ps
     - +0.172 / +0.075 / +0.014 ns
   * - Port register skew at the slow corner, clock slew at typical
     - 12.6 ps, 25.0 ps
     - 103 ps, 81.8 ps
   * - Pins over the slew, capacitance and fanout limits
     - 0 (worst slew 0.309 ns at FF against 0.32 ns)
     - 0
   * - Static IR drop, VDD / VSS
     - 1.48% / 1.80% (12.6 mV)
     - 1.87% / 1.87% (22.4 mV)
   * - DRC, LVS
     - no class beyond a stock block's (14,424 markers in the stock classes); 0 shorts, 0 of 60,369 nets open
     - 0 over 862 rules; 184,797 instances, 0 opens, 0 shorts
   * - Power, typical corner, workload
     - 40.4 mW
     - 153.4 mW
   * - Placed cells, cell area, utilization (our script)
     - 60,187, 8,383 um2, 50.9%
     - 67,815, 1.084 mm2, 49.6%
   * - SLVT share
     - 26.0%
     - not applicable

Both levels gave SIGNOFF PASS. Frozen, macros, rebuilt, levels, faults and
record (written, not compared) were not applicable, and antenna on ASAP7,
whose kit has no antenna rules. Our own checks passed on both final layouts:
the scan flush of all 16 chains, the four-state reset simulation of the RTL
and of the final netlist, the SLVT share (15,652 of 60,187 cells), TopMetal2
and TM2.bR on IHP (no shape), the 12-cycle latency and the floorplan.
``make signoff`` ended with exit code 0 at 15:27 after 59 minutes, and
``make handoff`` with exit code 0 two minutes later: the hand-off test passed
on both kits (see the integration notes). After the slew repair the
worst pin is ``g_lane[0].u_lane/_1988_/B`` at 0.309 ns at the fast corner,
11 ps under the limit.

The worst setup and hold paths of each kit, as sign-off reported them, are
in ``asap7_worst_paths.txt`` and ``sg13g2_worst_paths.txt``. The placed cells
by unit are in ``asap7_units.png`` and ``sg13g2_units.png``.

Run release-8
-------------

Run release-8 was ``make signoff RECORD=1`` and then ``make handoff`` from a
clean clone of commit 3603e3e with an empty build folder, both kits side by
side at four threads each on 15 cores. Commit 3603e3e differs from ecddbde
(release 1.0) only in the README and the records under ``runs/``, so every
stage input, the constraints, the signoff configurations and the committed
hand-off views are those of the release. Every stage ran, from synthesis to
GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP SG13G2
   * - Verdict
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - Setup WNS func, slow / typical / fast
     - +38.4 / +182.9 / +249.9 ps
     - +0.031 / +1.222 / +1.797 ns
   * - Hold WNS func, slow / typical / fast
     - +13.8 / +10.3 / +3.3 ps
     - +0.172 / +0.075 / +0.014 ns
   * - Setup WNS shift, slow / typical / fast
     - +5.154 / +5.350 / +5.455 ns
     - +17.94 / +20.23 / +21.57 ns
   * - Hold WNS shift, slow / typical / fast
     - +13.8 / +10.3 / +3.3 ps
     - +0.172 / +0.075 / +0.014 ns
   * - Port register skew at the slow corner, clock slew at typical
     - 12.6 ps, 25.0 ps
     - 103 ps, 81.8 ps
   * - Pins over the slew, capacitance and fanout limits
     - 0 (worst slew 0.309 ns at FF against 0.32 ns)
     - 0
   * - Static IR drop, VDD / VSS
     - 1.48% / 1.80% (12.6 mV)
     - 1.87% / 1.87% (22.4 mV)
   * - DRC, LVS
     - no class beyond a stock block's; 0 shorts, 0 of 60,369 nets open
     - 0 over 862 rules; 184,797 instances, 0 opens, 0 shorts
   * - Power, typical corner, workload
     - 40.4 mW
     - 153.4 mW
   * - Placed cells, cell area, utilization (our script)
     - 60,187, 8,383 um2, 50.9%
     - 67,815, 1.084 mm2, 49.6%
   * - SLVT share
     - 26.0%
     - not applicable
   * - ECO stage
     - 1 hold buffer (FF hold -1.0 ps before), 1 slew buffer (56 pins over
       before), 4 nets routed again, 0 router violations
     - 2 cells resized (setup -0.027 ns before), 3 nets routed again,
       0 router violations

Both levels gave SIGNOFF PASS, with rebuilt among the passed checks (7 and 6
views equal to the committed ones). Frozen, macros, levels, faults and record
(written, not compared) were not applicable, and antenna on ASAP7, whose kit
has no antenna rules. The surviving control mutant 94 is reported as a note
of the mutants check on both levels. Our own checks passed on both final
layouts: the scan flush of all 16 chains, the four-state reset simulation of
the RTL and of the final netlist, the SLVT share (15,652 of 60,187 cells),
TopMetal2 and TM2.bR on IHP (no shape), the 12-cycle latency and the
floorplan. The hand-off test passed on both kits at every corner, with the
differences listed in the integration notes.

``make signoff`` started at 16:44 and ended with exit code 0 after 2 hours
47 minutes, and ``make handoff`` with exit code 0 two minutes later. IHP
reached GDS after 64 minutes (41 in detailed routing, 13 in the ECO) and its
signoff run took 31 minutes. ASAP7 reached GDS after 2 hours 19 minutes (86
minutes in detailed routing, 33 in the ECO) and its signoff run took 18
minutes. Run with ``RECORD=1``, sign-off wrote ``runs/signoff.csv`` again,
and it came out unchanged. Every figure above, the databases' pictures, the
clock arrivals and the hand-off test's differences equal those of release-7,
so the flow repeats exactly at four threads.

The IHP setup WNS at the fast corner in func mode was first recorded for
release-7 and release-8 as +1.884 ns. That figure is the slack of the
register inputs alone (``setup/func/fast_1p32V_m40C``, ``lane_busy[0]`` to
``sel_phase[30]``). Sign-off's figure ``setup_slack_func_fast_1p32V_m40C_ns``
is the worse of register and output setup, and at that corner the output
check ``m_axis_tvalid`` is worse, at +1.797 ns (1.796581 in release-8's
report.json). The tables above now give +1.797 ns. At every other corner and
mode the register figure is the worse one, so the other slacks stand.

Release 1.0
-----------

Release 1.0 is commit ecddbde, which adds to f1cb0f3 the hand-off views that
release-7 built, their ``[[rebuilt]]`` entries and the records. In the clone
of release-7, brought to ecddbde, ``signoff run --release`` ran on both
levels against release-7's databases and views, each with its own output
folder and four threads, side by side. It took about 20 minutes.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Not applicable
   * - ``tisc_asap7``
     - SIGNOFF PASS, 29 checks passed, rebuilt (7 views), record (19
       figures within 2% of ``signoff.csv``) and lock among them
     - frozen, macros, antenna (the kit has no antenna rules), levels, faults
   * - ``tisc_sg13g2``
     - SIGNOFF PASS, 30 checks passed, rebuilt (6 views), record (19
       figures) and lock among them
     - frozen, macros, levels, faults

Run release-8 then built the release from a clean clone with an empty build
folder, at 3603e3e, whose design, flow, constraints, signoff configurations
and hand-off views are those of ecddbde. In its clone, brought to ecddbde,
``signoff run --release`` ran again on both levels against release-8's
databases and views, in the same way, and took about 15 minutes.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Not applicable
   * - ``tisc_asap7``
     - SIGNOFF PASS, 29 checks passed, rebuilt (7 views), record (19
       figures) and lock among them
     - frozen, macros, antenna (the kit has no antenna rules), levels, faults
   * - ``tisc_sg13g2``
     - SIGNOFF PASS, 30 checks passed, rebuilt (6 views), record (19
       figures) and lock among them
     - frozen, macros, levels, faults

Run release-9 and release 1.1
-----------------------------

Release 1.1 changes the hand-off scripts, the hand-off test, the testbench
and the documents, and nothing that a flow stage up to ``6_final.odb``
reads. Run release-9 was ``make signoff RECORD=1`` and ``make handoff`` from
a clean clone at 57a67e2 with an empty build folder, started at 22:55. In
the same clone and build, brought to 4839719, ``make signoff RECORD=1`` and
``make handoff`` then ran again. Every flow stage was up to date by the
content of its inputs, so the second pass rebuilt only the hand-off views
and ran the signoff runs, our checks and the hand-off test again.

The first pass ended with exit code 0 after 2 hours 37 minutes (IHP 35
minutes in detailed routing and 11 in the ECO, ASAP7 84 and 33), and
``make handoff`` two minutes later. Its sign-off lines were::

   SIGNOFF PASS tisc_asap7: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS tisc_sg13g2: 29 passed; not applicable: frozen, macros, levels, faults, record

Every figure of both report.json files equals release-8's, the RTL
simulation time aside, and ``runs/signoff.csv`` came out unchanged. The
worst paths, the clock arrivals and the pictures of the final cells by unit
are the same as well, so the layouts are those of release 1.0.

The second pass started at 01:35 and ended with exit code 0 after 39
minutes, and its ``make handoff`` with exit code 0 three minutes later. The
twelve model sessions of each kit ran side by side at four threads each, a
shift session taking up to 9 minutes. Its sign-off lines were the same::

   SIGNOFF PASS tisc_asap7: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS tisc_sg13g2: 29 passed; not applicable: frozen, macros, levels, faults, record

The rebuilt check passed with 16 views on ASAP7 (the abstract, the
supplement, twelve models and two SDC) and 15 on IHP, so the committed views
are the ones that the release-9 databases give. Every figure equals the first
pass's, and ``runs/signoff.csv`` again came out unchanged. Our own checks
(scan flush, the four-state reset simulation, SLVT, TopMetal2 and TM2.bR,
latency, floorplan) passed on both final layouts. The hand-off test printed,
for example::

   asap7 SS func: 8092 boundary checks at 4 points, largest optimism 0.00000 ps, largest pessimism 2.90219 ps (main m_axis_tdata[13] hold rise at point halfway), bound 2.96651 ps
   sg13g2 fast_1p32V_m40C shift: 8184 boundary checks at 4 points, largest optimism 0.00000 ns, largest pessimism 0.00443 ns (main sel_phase[26] hold rise at point halfway), bound 0.01994 ns
   sg13g2 PASS antenna: 516 signal pins of tisc_sg13g2 match the database, OXIDE1 gate area on 240, diffusion area on 271, metal area on 1488 and cut area on 972 pin layers

and passed on both kits at every corner and in both modes.

Hand-off test, release-8 against release-9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's test compared one func model per corner, at ideal input edges
and a 10 fF or 20 fF load, and judged setup at the outputs against a
tolerance and hold there not at all. Release 1.1's test compares the late
and early models in both modes at four points of every range and fails on
any optimism. Optimism is the model's slack above the flat block's.

.. list-table::
   :header-rows: 1

   * - Kit and corner
     - release-8: checks, largest setup optimism, largest output hold optimism
     - release-9: checks (func + shift), largest optimism, largest pessimism (bound)
   * - ASAP7 SS
     - 741, 3.7 ps, 90.1 ps
     - 8,092 + 8,184, none, 2.90 ps (2.97 ps)
   * - ASAP7 TT
     - 741, 3.1 ps, 60.3 ps
     - 8,092 + 8,184, none, 2.11 ps (2.17 ps)
   * - ASAP7 FF
     - 741, 3.0 ps, 43.9 ps
     - 8,092 + 8,184, none, 1.63 ps (1.65 ps)
   * - IHP slow
     - 741, 2.0 ps, 501.6 ps
     - 8,092 + 8,184, none, 7.4 ps (7.7 ps)
   * - IHP typical
     - 741, 2.6 ps, 296.6 ps
     - 8,092 + 8,184, none, 7.6 ps (7.6 ps)
   * - IHP fast
     - 741, 2.5 ps, 183.9 ps
     - 8,092 + 8,184, none, 4.4 ps (4.9 ps func, 19.9 ps shift)

The first pass's ``make handoff`` ran release 1.0's test on the release-9
databases and gave exactly the release-8 figures in the middle column.
Release 1.0's test counted one figure per check and port, release 1.1's one
per edge, pass and point, which is why the counts differ.

``make handoff-bad`` ran in the same clone after the second pass. Every bad
case was refused with its own FAIL line: the abstract without the notch (with
nine and six more lines on the notch's obstructions), the late model without
the setup arc of ``lane_busy[0]`` (8 lines, one for each edge and point), the
late model read as the early one (2,168 lines, every output hold), the setup
of ``lane_busy[0]`` 10 ps lower (8 lines, found 9.94 to 9.96 ps optimistic on
ASAP7 and 5.05 to 5.61 ps on IHP, where that table's guard band takes the
rest), and the IHP abstract without the gate area of ``lane_data[0]`` (1
line). The damaged models and abstract failed on nothing else.

Not checked by this run: the models in a chip's tool other than OpenROAD, the
models between their table points other than at midpoints, and the output
transitions and pin capacitances against the flat block. The reset tests
from a random start state ran in CI and in ``make reset-random``, not in
``make signoff``.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit 97a247d, which adds this run's records to 4839719. In
the release-9 clone, brought to 97a247d, ``signoff run --release`` ran on
both levels against the release-9 databases and views, each with its own
output folder, side by side, in about 17 minutes::

   SIGNOFF PASS tisc_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS tisc_sg13g2: 30 passed; not applicable: frozen, macros, levels, faults

Lock, rebuilt (16 and 15 views) and record (19 figures within 2% of
``runs/signoff.csv``) passed on both. ``.ci/run`` on a clean clone of 97a247d
with an empty HOME ended with exit code 0 after 14.5 minutes.

Run release-10 and release 1.2
------------------------------

Release 1.2 adds the STATUS ECO (``runs/eco_status.rst``) and changes
nothing that release 1.1's flow stages read. Run release-10 was made in one
clone and build folder, in these steps:

- ``make signoff RECORD=1`` from a clean clone at a14105d (release 1.1's
  sources and scripts) with an empty build folder, started at 03:11. It
  built both base layouts, both kits side by side at four threads each, and
  signed them off. It ended at 05:45 with no failed target (IHP 38 minutes
  in detailed routing and 11 in the timing ECO, ASAP7 80 and 28). The
  ``make handoff`` that was to follow it was not run.
- While its signoff runs were under way, the clone was brought to b337128,
  which adds the ECO. ``make sg13g2_eco-final`` ran at 04:15 on the finished
  IHP database, and ``make asap7_eco-final`` at 05:18 on the ASAP7 one.
  ``make handoff-views-KIT_eco`` then built the ECO levels' views. The ASAP7
  ones were committed in df39fff. The IHP ones, built from the same ECO on
  release-9's database in our working build, were already in b337128 and
  came out equal. df39fff also changes the region picture's script, so only
  that picture was drawn again at df39fff.
- ``make signoff RECORD=1`` at df39fff ran the four levels side by side. The
  routing check of ``tisc_asap7`` stopped with ``openroad exited with -9``
  when the two ASAP7 routing checks ran together, because the machine ran
  out of memory. We stopped that pass and changed ``make signoff`` to run
  the base levels and then the ECO levels, two at a time (25e2980).
- ``make signoff RECORD=1`` and ``make handoff`` at 25e2980, started at
  06:17. Every flow and ECO stage was up to date by the content of its
  inputs, so this pass ran only the signoff runs, our checks and the
  hand-off test, the hand-off views of all four levels being up to date too.
  The interrupted pass had already drawn the region pictures again.

The first step's sign-off lines were::

   SIGNOFF PASS tisc_asap7: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS tisc_sg13g2: 29 passed; not applicable: frozen, macros, levels, faults, record

Every figure of both report.json files equals release-9's, the RTL
simulation time aside, ``runs/signoff.csv`` came out unchanged, and the final
DEF of each kit equals release-9's line by line apart from its date. The
layouts are therefore those of release 1.0 and 1.1.

The ECO stage took 11 minutes on IHP and 34 on ASAP7 (19 of them in
detailed routing). ``runs/eco_status.rst`` gives what it changed.

The last pass's ``make signoff RECORD=1`` ended with exit code 0 after one
hour, the base levels taking 28 minutes and the ECO levels 31::

   SIGNOFF PASS tisc_asap7: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS tisc_sg13g2: 29 passed; not applicable: frozen, macros, levels, faults, record
   SIGNOFF PASS tisc_asap7_eco: 29 passed; not applicable: macros, antenna, levels, faults, record
   SIGNOFF PASS tisc_sg13g2_eco: 30 passed; not applicable: macros, levels, faults, record

The base levels' figures again equal release-9's. The ECO levels' frozen
check, ``equiv`` against the patched copy's synthesis and ``rtl`` against
the patched RTL passed, and the rebuilt check passed with 16 views on ASAP7
and 15 on IHP, so the committed ECO views are the ones that this run gives.
``runs/signoff.csv`` gained the ECO levels' rows and kept the base ones. Our
own checks passed on all four levels, the gate-level reset runs on the ECO
levels included (``doc/verification.rst``).

``make handoff`` followed with exit code 0 after six minutes, the views of
all four levels being up to date. The hand-off test passed on every level at
every corner and in both modes, with no optimism anywhere. On the ECO levels
the largest pessimism was within a few hundredths of a picosecond of the
base's, for example::

   asap7_eco SS func: 8092 boundary checks at 4 points, largest optimism 0.00000 ps, largest pessimism 2.90225 ps (main m_axis_tdata[13] hold rise at point halfway), bound 2.96643 ps
   sg13g2_eco slow_1p08V_125C func: 8092 boundary checks at 4 points, largest optimism 0.00000 ns, largest pessimism 0.00738 ns (main m_axis_tdata[13] hold rise at point halfway), bound 0.00771 ns

The copied text views came out unchanged on all four levels. ``make
checks-bad`` ran in the same clone afterwards and refused every bad case, the
new one included: the patched bench on release 1.1's ASAP7 netlist failed
with STATUS reading 0x3 after ``rst_n`` alone and after ``apb_rst_n``.

Not checked by this run: the ECO stage in CI, the worst shift paths that
moved on the ECO levels, and the reset runs from a random start at more
seeds than one on the netlists. The reset runs on the RTL ran in CI, not in
``make signoff``.

Release 1.2
~~~~~~~~~~~

Release 1.2 is commit 6d4f642, which adds this run's records to 25e2980. In
the release-10 clone, brought to 6d4f642, ``signoff run --release`` ran on
the four levels against the release-10 databases and views, each with its
own output folder, the two IHP levels and ``tisc_asap7`` side by side and
``tisc_asap7_eco`` after ``tisc_asap7``, from 07:26 to 07:59::

   SIGNOFF PASS tisc_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS tisc_sg13g2: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS tisc_asap7_eco: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS tisc_sg13g2_eco: 31 passed; not applicable: macros, levels, faults

Lock, rebuilt (16 views on ASAP7, 15 on IHP) and record (19 figures within 2%
of ``runs/signoff.csv``) passed on all four, and frozen on the ECO levels.
``.ci/run`` on a clean clone of 6d4f642 with an empty HOME ended with exit
code 0 after 20.5 minutes, while the release runs shared the machine.

A later commit corrects the comment in ``eco/status.tcl`` that gives the
reason for the pin's choice (it said that CONFIGURED was the only field at
bit 1). Its content hash changes, so ``make signoff`` at that commit runs the
ECO stage again, which we did not do.
