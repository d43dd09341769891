First full pass
===============

Run final-1 took both kits from the placement of place-repair (RTL freeze
commit de436af) through the clock tree, timing repair at the slow and fast
corners, global routing with repair and antennas, detailed routing, fill and
GDS, and then ran signoff on every check in both modes.

IHP SG13G2
----------

The flow's own figures, stage by stage (slow corner for setup, fast corner
for hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Overflow
   * - clock tree
     - -0.754 ns
     - -0.175 ns
     - not run
   * - timing repair
     - -0.116 ns
     - +0.051 ns
     - not run
   * - global route, after repair
     - -0.391 ns
     - +0.065 ns
     - 0
   * - detailed route, extracted
     - +0.032 ns
     - +0.036 ns
     - 0 router violations

Signoff's verdict was FAIL. Every failing item but four was a pending row
with nothing left under it, and those rows are gone. The four that stand:

::

   fail setup/func/slow_1p08V_125C: -0.15103 ns (at least 0),
        u_backend/estimator/r12_error[27]$_DFF_P_/Q to
        u_backend/estimator/upd_offset_delta[9]$_SDFF_PN1_/D; 9 of 15365 endpoints miss
   fail port_buffers: 21 ports meet logic with no buffer or pad between: scan_in[14], ...
   fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input":
        apb_paddr[0], apb_paddr[1], apb_pprot[0], apb_pprot[1], apb_pprot[2]
   error run: runs/signoff.csv has no row for tisc_sg13g2

The unread inputs are as the interface specifies, and are now listed with
their reason. The setup miss sits in the estimator's step stage, where the
flow's own extraction read +32 ps. The scan inputs reach the flops without a
buffer because the chains are stitched after the ports are buffered. Both
are left for an ECO on the routed database, and stand in the pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - slow 1.08 V 125 C
     - typical 1.20 V 25 C
     - fast 1.32 V -40 C
   * - func setup WNS
     - -0.151 ns
     - +1.192 ns
     - +1.865 ns
   * - func hold WNS
     - +0.140 ns
     - +0.069 ns
     - +0.033 ns
   * - shift setup WNS
     - +17.97 ns
     - +20.38 ns
     - +21.65 ns
   * - shift hold WNS
     - +0.140 ns
     - +0.069 ns
     - +0.033 ns

Other figures from the same run: DRC 0 markers over 862 rules, LVS 184,145
instances and 67,703 nets compared with no fault, 0 router violations, 0
antenna violations, static IR drop 0.68% on VDD and VSS (limit 3%), power
156.5 mW on the workload at the typical corner, clock slew 115 ps, port
register skew 0.209 ns (limit 0.3), 67,558 placed cells, die 2,429,594 um2,
utilization 45.5% of the core as signoff counts it and 49.5% of the core less
the notch as our script counts it. Gate-level simulation passed every run on
the synthesized and the final netlists from three random starts and all ones,
and equivalence proved all 7,719 registers and 255 outputs.

Our own checks (``make checks-sg13g2``) passed on the same layout: the scan
flush through all 16 chains of the final netlist (14 of 522 or 523 flops on
``clk``, 2 of 195 on ``apb_clk``), the four-state reset simulation of the RTL
and of the final netlist, no shape on TopMetal2 and so no TM2.bR pair, a
latency of 12 cycles, and the notch, pin sides, layers, chains and utilization.
The SDC sets no clock-path slew limit, so there is no clock slew check of our
own.

The routed picture is ``sg13g2_routed.png``.

ASAP7
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Overflow
   * - clock tree
     - -29.8 ps
     - -45.6 ps
     - not run
   * - timing repair
     - +8.2 ps
     - +9.9 ps
     - not run
   * - global route, after repair
     - +12.0 ps
     - +9.7 ps
     - 0

The tree reached every register at 316 to 344 ps at the slow corner, and the
port registers lie within 13.8 ps of the mean (limit 44 ps). After repair the
design holds 59,731 cells at 50.7% of the core less the notch, with 26.5% of
them SLVT. Detailed routing was still running when these records were
written: 16,753 violations after the first pass, 1,659 after the third
optimization pass and 622 after the twelfth, nearly all on the clock trunk
nets. The route stage of this run gave the trunk double width and spacing,
and ASAP7 allows no width between the minimum and five times it on M2 to M7
(LEF58_WIDTHTABLE), so the router cannot finish them. The trunk rule now
doubles the spacing alone. ASAP7 must be run again from the route stage.
Signoff has not run on ASAP7, so its DRC, LVS, IR and slack figures are not
known.

A trial of the same stages with the spacing-only trunk rule, on the earlier
placement of place-scan-bound (before the carry-select sums), routed ASAP7 to
0 router violations and 0 antenna violations in 66 minutes of detailed
routing. The flow's own extracted figures there were setup +27.4 ps at the
slow corner and hold +2.2 ps at the fast corner, with 59,612 cells and 25.8%
SLVT. Signoff did not run on that trial.

ASAP7 again from the route stage (run final-2)
----------------------------------------------

Run final-2 took the ASAP7 placement of final-1 through the route stage again
with the spacing-only trunk rule, then detailed routing, fill and GDS, and
ran signoff on every check by hand. Detailed routing took 66 minutes and
ended with 0 violations (1,179 after the first optimization pass, 554 after
the second, 4 after the third). The flow's extracted figures were setup
+48.3 ps and hold +5.1 ps.

Signoff passed timing in both modes at every corner (setup +48.3 ps at SS,
hold +5.2 ps at FF), the clocks (port registers within 13.6 ps of the mean,
clock slew 27.5 ps), LVS (0 shorts, 0 of 60,047 nets open), gate-level
simulation, equivalence and crossings. Every other failure was a pending row
with nothing left under it. The real misses were:

::

   fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_out[0], ...
   fail drop/VDD: 4.5947 % (at most 2), 32.2 mV at clkbuf_2_0_0_clk_regs (61.56, 38.61)
   fail drop/VSS: 5.0247 % (at most 2), 35.2 mV at clkbuf_leaf_106_clk_regs (83.592, 127.44)
   fail rule/M6.W.2: 30 of 'Max. vertical width of M6 : 640nm' ...
   fail rule/V7.M7.EN.1: 3 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The scan ports had no buffer for the same reason as on IHP. The M6 shapes
that break M6.W.2 are the pads of the via stacks from M5 to M8, 54 nm wide
and 1.54 um tall, because each stack took as many rows of cuts as the 1.6 um
M8 strap holds. The three V7 enclosure markers lie on the same stacks.

The IR figure was worse than it reads. The feed-point script took the centre
of each M9 pin box, and a strap pin runs the whole height of the die, so
most feed points sat in the middle of the block rather than at its edges.
The same fault was in the IHP figure of final-1. The script now puts each
point at the strap's end on an outer edge, as the specification says. With
edge feeds alone, the grid of final-2 dropped 8.8% on VDD and 9.2% on VSS in
the next run (release-1). The block draws 40.3 mW on 18,500 um2, about
2.2 W/mm2, and the 1.6 um M8 and M9 straps at a 21.6 um pitch cannot carry
that in from the edges. ``release_runs.rst`` gives the fix.

Final-2 figures: 59,865 placed cells, 8,362 um2 of cells, utilization 50.8%
of the core less the notch by our script (47.0% of the core by signoff's),
26.5% SLVT, power 40.3 mW at the typical corner on the workload. Our own
checks passed on it: scan flush of all 16 chains (526 flops on each ``clk``
chain, 195 on each ``apb_clk`` chain), the four-state reset simulation of the
RTL and the final netlist, the SLVT share, the latency and the floorplan.

