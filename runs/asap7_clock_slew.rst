ASAP7 clock slew (release 1.5)
==============================

Release 1.4's ASAP7 layout (run release-14) failed our clock slew check at
every corner and in both modes:

::

   SS: 20 pins over 85 ps, worst clock_u_control_u_config_copy_u_copy_gate_gate_l1_0/A 105.8 ps
   TT: 9 pins over 85 ps and 27 over the typical bar of 60 ps, worst g_lane[12].u_lane/u_skew_gate/gate/CLK 98.1 ps
   FF: 10 pins over 85 ps, worst g_lane[12].u_lane/u_skew_gate/gate/CLK 100.7 ps

Cause
-----

Every clock gate was the wrapper's ICGx1, and the tree stage sized only its
buffers. We rebuilt the tree stage of 1cb50a8 from an empty build folder,
which repeats release-14's, and read the stage's own estimate (slow corner,
placement wires on M5 and M6) at every clock net:

::

   132.5 ps  u_control/u_config_copy/copy_clk          ICGx1    2 buffers, 5.1 x 35.1 um
   119.9 ps  u_control/u_apb_registers/register_clk    ICGx1    2 buffers, 5.5 x 25.9 um
   104.0 ps  clock_clk_lanes_l3_0_net                  BUFx24   22 gates and 2 buffers, 40.4 x 79.4 um
    99.4 ps  g_lane[9].u_lane/offset_clk               ICGx1    2 buffers, 19.6 x 10.0 um

The slow gates also made their registers late, so the arrival step moved
the gates up the tree (46 moves), until 22 lane gates hung on the lane
band's top net. That net drives only gates and buffers, so it is routed
on the signal layers, where the same estimate with M2 and M3 wires gives
197.8 ps. The stage had counted 5 tree cells over their target, and it did
not count gates.

Fix
---

- The tree stage sizes every clock gate with its buffers, to the upper
  target of 45 ps at SS, from ICGx1 up to ICGx5 (``gate_sizes`` in
  ``flow/asap7/settings.tcl``). IHP has one gate with a test enable, so its
  tree is unchanged.
- With the gates sized, the regions' mean arrivals lay within a few ps of
  each other, and at half a pad (18 ps) the regions took pads in turn until
  the passes ran out. The stage ended with 15 pads, 302.8 ps mean insertion
  at SS and the port registers within 32.0 ps of the mean. ASAP7 now pads a
  region only when it is early by more than 0.6 of a pad (``pad_fraction``).

The larger gates have the same pins and the same clock-pin capacitance
(2.06 fF) as ICGx1. Their models for our netlist simulations are in
``scripts/clock_gate_cells.v``.

Results
-------

Run release-15 rebuilt both kits from an empty build folder at 3f1d40a.
``make handoff`` at 3f1d40a and ``make signoff-asap7 RECORD=1`` at 7820c1a,
with the new ASAP7 views committed, followed on the same build. IHP's
views and sign-off figures came out unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-14
     - release-15
   * - Clock gates (tree stage)
     - 29 ICGx1
     - 23 ICGx2, 4 ICGx3, 2 ICGx4
   * - Worst gate output net, stage estimate at SS
     - 132.5 ps
     - 44.0 ps
   * - Gates moved by arrival, region pads
     - 46, 9
     - 3, 4
   * - Worst net with gates among its loads, stage estimate at SS
     - 104.0 ps (22 gates)
     - 43.4 ps (9 gates)
   * - Our clock slew check, SS / TT / FF (func and shift alike)
     - 105.8 / 98.1 / 100.7 ps, 20 / 27 / 10 pins over
     - 67.8 / 47.8 / 39.6 ps, none over
   * - Mean ``clk`` arrival at SS (sign-off)
     - 266.8 ps
     - 246.9 ps
   * - Port register spread (sign-off)
     - 21.9 ps
     - 15.8 ps
   * - Setup WNS at SS, hold WNS (sign-off)
     - +35.9 ps, +4.3 ps
     - +45.2 ps, +5.7 ps (FF)
   * - Hold buffers added by repair
     - 3,293
     - 2,614
   * - Clock network power, block power (typical, workload)
     - 3.72 mW, 36.06 mW
     - 3.69 mW, 35.95 mW
   * - Placed cells
     - 61,158
     - 60,463

From the flow's reports: setup +12.8 ps and hold +10.0 ps at global route
after repair, with no overflow, and +45.2 ps and +4.0 ps after detailed
routing, so the ECO stage had nothing to mend and copied the routed
database. Sign-off gave SIGNOFF OPEN on ``tisc_asap7``: 28 checks passed,
and ``rtl`` stays open on the fault of the check (``rtl_check_asap7.rst``).
Sign-off's clock slew figure at the registers' clock pins is 47.8 ps.

``signoff run --release`` was not run, since a release admits no listed
item. The split of a tree net that misses its target at the largest size,
planned after release 1.3, is not made: with the gates sized, no tree cell
at the largest size misses its target at the tree stage. The release-14
column of the tree-stage rows comes from the rebuilt stage of 1cb50a8.

Pictures: ``asap7_release15_routed.png`` and ``asap7_release15_clock_tree.png``
(the tree at the clock tree stage, gates in red).
