Cumbres-TISC integration notes
==============================

Cumbres-TISC is a flat hard block, one per converter channel, with a notch at
its southwest corner that holds the converter's clock-phase generator. The
same RTL is delivered on two kits. Release 1.5 re-implements the ASAP7 kit
with the clock gates sized by the tree stage, and keeps release 1.4's IHP
layout. The chip takes:

.. list-table::
   :header-rows: 1

   * - Product
     - Level
     - Views
     - Status
     - Run
   * - ASAP7, ``clk`` 1.125 GHz, ``apb_clk`` 200 MHz
     - ``tisc_asap7`` (release 1.5)
     - ``handoff/asap7/`` of commit 7820c1a
     - not signed off, one listed miss of the tool
     - release-15
   * - IHP SG13G2, ``clk`` 183 MHz, ``apb_clk`` 50 MHz
     - ``tisc_sg13g2`` (release 1.4)
     - ``handoff/sg13g2/`` of commit bd423ba
     - signed off
     - release-14, rebuilt unchanged in release-15

Sign-off's ``rtl`` check fails on the ASAP7 layout of release 1.5 on a fault
of its own with the ASAP7 reset synchronizer (project README, Tools), and
the same check with the wrappers' cells in the reference proves the final
netlist equal to the RTL. Every other sign-off check passes, and so do our
own, the clock slew check at every clock-network pin included.
The outline, the notch and every pin stay as in release 1.2 on both kits:
``make handoff`` compared each new abstract with release 1.2's and found
them equal.

In both products the cell, the LEF macro and the netlist module are named
``tisc``. Ports, registers and their behaviour are given in the Cumbres-TISC
interface specification, and sizes, budgets and the floorplan in the
Cumbres-TISC specification. Every figure below names the run that produced
it. Figures of run release-9 were measured by ``make handoff`` on release
1.1's layouts, which release 1.2's ECO levels repeat (run release-10), those
of run release-13 on release 1.3's, those of run release-14 on release
1.4's, and those of run release-15 on release 1.5's ASAP7 layout.

Changes in release 1.5
----------------------

For software nothing changes. For the chip, on ASAP7 alone:

- The clock gates are sized (ICGx2 to ICGx4 in place of ICGx1), so every
  pin of both clock networks now meets the SDC's clock-path limit of 85 ps
  at every corner, up to 67.8 ps at SS, 47.8 ps at TT and 39.6 ps at FF.
  Release 1.4 reached 105.8 ps at SS at the gates' outputs and on the lane
  band's top net.
- The ``clk`` insertion delay is shorter, and ``apb_clk``'s moves by a few
  ps. The mean arrivals at the block's registers, from ``make handoff`` on
  run release-15, counted from the edge at the block's clock pin:

  .. list-table::
     :header-rows: 1

     * - Corner
       - ``clk``, release 1.4 / 1.5
       - ``apb_clk``, release 1.4 / 1.5
     * - SS
       - 266.8 / 246.9 ps
       - 180.6 / 178.8 ps
     * - TT
       - 196.1 / 180.9 ps
       - 126.2 / 128.6 ps
     * - FF
       - 156.3 / 143.7 ps
       - 95.9 / 100.0 ps

  Sign-off's port register spread is 15.8 ps (release 1.4: 21.9 ps).
- Every Liberty model and both SDC files change. The abstract, the
  supplement, the supply pins and the feed points are unchanged. The static
  IR drop is 1.30%, and in sign-off's power report on the workload at the
  typical corner the block takes 35.95 mW, of which the clock network
  3.69 mW.
- The hand-off test of run release-15 passes at every corner and in both
  modes with no optimism: the largest pessimism is 3.24 ps (bound 3.27 ps).

Changes in release 1.4
----------------------

For software and the stream's receiver, ``apb_rst_n`` alone now acts on the
``clk`` side at ``clk`` edges (interface specification, Resets):

- The stream and the estimator updates stop at the third ``clk`` edge after
  the assertion, not at the assertion, and ``m_axis_tvalid`` and
  ``m_axis_tdata`` stop together there. An update due at the first or second
  edge is still applied.
- The ``clk`` side loads nothing from the assertion up to its fourth edge
  after the release. The resend of the defaults is always loaded before it
  is acknowledged, also when ``clk`` was stopped through the reset, so
  STATUS reads 0x1 until then, and the ``clk`` side never copies the
  resetting APB registers.

For the chip:

- ``apb_rst_n`` no longer reaches ``m_axis_tvalid`` without a register, so
  the shift models lose that arc. The func models' checks of ``apb_rst_n``
  against both clocks stay.
- Both layouts are new, from the repaired RTL, with release 1.3's clock
  network. The mean arrivals at the block's registers, from ``make
  handoff`` on run release-14, counted from the edge at the block's clock
  pin:

  .. list-table::
     :header-rows: 1

     * - Kit and corner
       - ``clk``, release 1.3 / 1.4
       - ``apb_clk``, release 1.3 / 1.4
     * - ASAP7 SS
       - 265.8 / 266.8 ps
       - 181.3 / 180.6 ps
     * - ASAP7 TT
       - 195.5 / 196.1 ps
       - 126.7 / 126.2 ps
     * - ASAP7 FF
       - 155.8 / 156.3 ps
       - 96.3 / 95.9 ps
     * - IHP slow
       - 1.847 / 1.950 ns
       - 1.027 / 1.029 ns
     * - IHP typical
       - 1.170 / 1.225 ns
       - 0.649 / 0.650 ns
     * - IHP fast
       - 0.793 / 0.822 ns
       - 0.433 / 0.433 ns

  Sign-off's port register spread is 21.9 ps on ASAP7 and 0.146 ns on IHP,
  within 44 ps and 0.3 ns.
- Every Liberty model and SDC file changes with the new layouts. ASAP7's
  abstract is unchanged, and IHP's changes only in the antenna data of its
  pins. The supply pins and feed points are unchanged. The static IR drop is
  1.30% (ASAP7) and 1.52% (IHP), and in sign-off's power report on the
  workload at the typical corner the block takes 36.06 mW (ASAP7) and
  124.77 mW (IHP), of which the clock network 3.72 mW and 17.02 mW, all
  from run release-14.
- The hand-off test of run release-14 passes on both kits at every corner
  and in both modes with no optimism: the largest pessimism is 3.24 ps
  on ASAP7 (bound 3.28 ps) and 9.8 ps on IHP (bound 10.9 ps).

An ASAP7 chip that took release 1.2's views (``tisc_asap7_eco``) takes
release 1.5's in their place, with the changes of releases 1.3 and 1.4 as
well. The pins and the abstract are the same. The Liberty models, SDC and
netlist are new, and the mean ``clk`` arrival at SS moves from 295.9 ps to
246.9 ps.

Changes in release 1.3
----------------------

For software nothing changes against release 1.2: the registers, STATUS
included, behave as release 1.2's ECO levels do. For the chip:

- The clock networks are new. In sign-off's power report on the workload at
  the typical corner, the clock network takes 3.70 mW on ASAP7 (8.52 mW in
  release 1.2) and 16.86 mW on IHP (44.89 mW), and the block 35.99 mW
  (40.39 mW) and 124.46 mW (153.36 mW), runs release-10 and release-13.
- The clock insertion changes. The mean arrivals at the block's registers,
  from ``make handoff`` on run release-13, counted from the edge at the
  block's clock pin:

  .. list-table::
     :header-rows: 1

     * - Kit and corner
       - ``clk``, release 1.2 / 1.3
       - ``apb_clk``, release 1.2 / 1.3
     * - ASAP7 SS
       - 295.9 / 265.8 ps
       - 239.2 / 181.3 ps
     * - ASAP7 TT
       - 219.2 / 195.5 ps
       - 172.8 / 126.7 ps
     * - ASAP7 FF
       - 176.7 / 155.8 ps
       - 136.6 / 96.3 ps
     * - IHP slow
       - 1.653 / 1.847 ns
       - 1.238 / 1.027 ns
     * - IHP typical
       - 1.048 / 1.170 ns
       - 0.790 / 0.649 ns
     * - IHP fast
       - 0.707 / 0.793 ns
       - 0.528 / 0.433 ns

  The range around the mean also grows. Sign-off's port register spread
  (the registers on port paths from the mean) is 19.4 ps on ASAP7 (12.6 ps)
  and 0.160 ns on IHP (0.103 ns), within the limits of 44 ps and 0.3 ns. On
  IHP the lane accumulators are clocked about 0.35 ns after the other lane
  registers and the selector strip about 0.1 ns after the rest, on purpose
  (the specification's Clocking section); the port registers among them are
  inside the spread above.
- Every Liberty model changes, since the port paths' clock arrivals change.
  The SDC files name new reference registers for the clock arrivals, and
  carry the clock-path transition limit (85 ps, 0.20 ns). The port budgets
  are unchanged.
- ASAP7's abstract is unchanged. IHP's changes only in the antenna data of
  its pins. The supply pins and feed points are unchanged; the static IR drop
  is 1.38% (ASAP7) and 1.50% (IHP), run release-13.
- The hand-off test of run release-13 passes on both kits at every corner and
  in both modes, with no optimism: the largest pessimism is 3.15 ps on ASAP7
  (bound 3.18 ps) and 6.0 ps on IHP (bound 6.9 ps).

ASAP7's release 1.3 layout failed our clock slew check: 27 clock-network
pins of ``clk`` and ``apb_clk`` read over the typical bar of 60 ps, up to
105.7 ps at TT, at the lane clock gates' clock pins and at two gates'
outputs. It was not released.

Changes in release 1.2
----------------------

For software, STATUS.CONFIGURED now reads 1 only while the ``clk`` side is
configured and no resend of the defaults is owed or in flight, so it is 1
exactly when an accumulator read is accepted. Release 1.1 read STATUS as
0x3 after ``apb_rst_n`` alone until the resend had been acknowledged, and in
the last cycles of every resend. Software that waits for STATUS to read 0x2
(CONFIGURED = 1, BUSY = 0) after a reset, as the bring-up below does, needs
no change with either release. Software that took CONFIGURED alone as leave
to read the accumulators is only correct with release 1.2.

The ECO levels' views keep the base's file names. Against release 1.1's
views, the abstracts, the ASAP7 supplement and the SDC files are unchanged.
Every Liberty model changes, in the cell area (one gate more) and in table
values of the APB inputs, by at most 0.24 ps on ASAP7 (``apb_paddr``) and
25 ps on IHP (``apb_paddr[6]`` at the slow corner), measured by comparing
the models of run release-10 value by value. The GDS, the netlists and the SPEF
carry the new gate and its wires. The chip must therefore read the models
and the GDS from ``handoff/KIT_eco/`` and the build of the ECO level.

Hand-off views
--------------

``make handoff`` builds every view of both kits from the final database
``build/KIT/6_final.odb`` into ``build/handoff/KIT/``, runs the hand-off
test, and then copies the text views into ``handoff/KIT/``. Release 1.2's
ECO levels were built the same way at commit 6d4f642, into
``handoff/KIT_eco/``.

.. list-table::
   :header-rows: 1

   * - View
     - File (``tisc_asap7`` shown)
     - Kept in git
   * - GDS, as signed off, fill included
     - ``tisc_asap7.gds``
     - no
   * - LEF abstract
     - ``tisc_asap7.lef``
     - yes
   * - OVERLAP supplement to the technology LEF (ASAP7 only)
     - ``tisc_asap7_overlap.lef``
     - yes
   * - Liberty timing models, late and early, for each corner in func and
       shift mode
     - ``tisc_asap7_SS_func_late.lib``, ``tisc_asap7_SS_func_early.lib`` and
       so on for TT, FF and shift (IHP: ``_slow_1p08V_125C``,
       ``_typ_1p20V_25C``, ``_fast_1p32V_m40C``)
     - yes
   * - SDC of the func and shift modes
     - ``tisc_asap7_func.sdc``, ``tisc_asap7_shift.sdc``
     - yes
   * - Verilog netlist without fill, tap and decap cells
     - ``tisc_asap7.v``
     - no
   * - Verilog netlist with every cell and the supply pins
     - ``tisc_asap7_physical.v``
     - no
   * - SPEF, one for each corner
     - ``tisc_asap7_SS.spef`` and so on
     - no

The SPEF is extracted as sign-off extracts: the kit's cut resistances and,
on IHP, a capacitance scale of 1.12 at the slow corner and 0.88 at the fast
one. It equals the flow's own extraction of the final layout byte for byte
apart from the date. The ASAP7 views are in ps and fF, the IHP views in ns
and pF.

Outline and notch
-----------------

The die is the bounding box. The notch at its southwest corner is one third
of the width and one quarter of the height, and the block has no rows,
cells, routing, grid or pins inside it. The chip places the clock-phase
generator there and can route into it freely. The ``sel_phase`` pins sit on
the notch's north and east walls, facing the phase generator.

.. list-table:: Outline at RTL freeze, um from the die's southwest corner
   :header-rows: 1

   * - Quantity
     - ``tisc_asap7``
     - ``tisc_sg13g2``
   * - die
     - (0, 0) to (139.266, 132.840)
     - (0, 0) to (1,598.880, 1,519.560)
   * - notch
     - (0, 0) to (46.440, 33.210)
     - (0, 0) to (532.800, 378.000)

The abstract draws the notched outline as a polygon on the OVERLAP layer,
so that a placer sees the rectilinear shape. The obstructions on the routing
layers follow the same outline. The LEF script takes the notch from the
database's placement blockage at the die origin, not from typed numbers.

ASAP7's technology LEF has the OVERLAP layer commented out, so the ASAP7
hand-off comes with ``tisc_asap7_overlap.lef``, which declares that one
layer and is read after the kit's technology LEF. Note that OpenROAD adds no
layer from a second LEF once the technology is read: it drops OVERLAP
without an error and then refuses the abstract (ODB-0176). In OpenROAD, put
the supplement's layer ahead of the first layer of a copy of the kit's
technology LEF, as the hand-off test does. The IHP technology LEF already
has the layer.

Pins
----

Signal pins are on the block's signal layers, and every pin lies on an
outer edge or on a notch wall. The tables give the range of pin centres
along each edge. The exact shapes are in the abstract.

ASAP7
~~~~~

.. Generated by flow/scripts/handoff_pins.py from handoff/asap7/tisc_asap7.lef.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position along the edge (um)
   * - ``scan_in[15:0]``
     - north
     - M5
     - 3.180 to 134.028
   * - ``scan_out[15:0]``
     - north
     - M5
     - 5.244 to 136.092
   * - ``apb_prdata[31:0]``
     - north
     - M5
     - 35.196 to 58.140
   * - ``apb_pready``
     - north
     - M5
     - 58.908
   * - ``apb_pslverr``
     - north
     - M5
     - 59.628
   * - ``apb_paddr[11:0]``
     - north
     - M5
     - 60.396 to 68.508
   * - ``apb_psel``
     - north
     - M5
     - 69.276
   * - ``apb_penable``
     - north
     - M5
     - 69.996
   * - ``apb_pwrite``
     - north
     - M5
     - 70.764
   * - ``apb_clk``
     - north
     - M5
     - 71.484
   * - ``apb_rst_n``
     - north
     - M5
     - 72.204
   * - ``clk``
     - north
     - M5
     - 72.972
   * - ``rst_n``
     - north
     - M5
     - 73.692
   * - ``test_mode``
     - north
     - M5
     - 74.460
   * - ``scan_en``
     - north
     - M5
     - 75.180
   * - ``apb_pwdata[31:0]``
     - north
     - M5
     - 75.948 to 98.892
   * - ``apb_pstrb[3:0]``
     - north
     - M5
     - 99.612 to 101.868
   * - ``apb_pprot[2:0]``
     - north
     - M5
     - 102.588 to 104.076
   * - ``m_axis_tdata[167:0]``
     - east
     - M4
     - 2.556 to 129.516
   * - ``m_axis_tvalid``
     - east
     - M4
     - 130.284
   * - ``sel_phase[27:0]``
     - notch, north wall
     - M5
     - 2.892 to 43.548
   * - ``sel_phase[51:28]``
     - notch, east wall
     - M4
     - 2.748 to 30.444
   * - ``lane_busy[12:0]``
     - west
     - M4
     - 35.484 to 37.788
   * - ``lane_data[155:0]``
     - west
     - M4
     - 40.332 to 130.380

IHP SG13G2
~~~~~~~~~~

.. Generated by flow/scripts/handoff_pins.py from handoff/sg13g2/tisc_sg13g2.lef.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position along the edge (um)
   * - ``scan_in[15:0]``
     - north
     - Metal2
     - 27.360 to 1547.520
   * - ``scan_out[15:0]``
     - north
     - Metal2
     - 51.360 to 1571.520
   * - ``apb_prdata[31:0]``
     - north
     - Metal2
     - 404.160 to 667.680
   * - ``apb_pready``
     - north
     - Metal2
     - 676.320
   * - ``apb_pslverr``
     - north
     - Metal2
     - 684.480
   * - ``apb_paddr[11:0]``
     - north
     - Metal2
     - 693.120 to 786.720
   * - ``apb_psel``
     - north
     - Metal2
     - 795.360
   * - ``apb_penable``
     - north
     - Metal2
     - 803.520
   * - ``apb_pwrite``
     - north
     - Metal2
     - 812.160
   * - ``apb_clk``
     - north
     - Metal2
     - 820.800
   * - ``apb_rst_n``
     - north
     - Metal2
     - 829.440
   * - ``clk``
     - north
     - Metal2
     - 837.600
   * - ``rst_n``
     - north
     - Metal2
     - 846.240
   * - ``test_mode``
     - north
     - Metal2
     - 854.880
   * - ``scan_en``
     - north
     - Metal2
     - 863.040
   * - ``apb_pwdata[31:0]``
     - north
     - Metal2
     - 871.680 to 1135.200
   * - ``apb_pstrb[3:0]``
     - north
     - Metal2
     - 1143.840 to 1169.280
   * - ``apb_pprot[2:0]``
     - north
     - Metal2
     - 1177.920 to 1194.720
   * - ``m_axis_tdata[167:0]``
     - east
     - Metal3
     - 19.320 to 1491.420
   * - ``m_axis_tvalid``
     - east
     - Metal3
     - 1500.240
   * - ``sel_phase[27:0]``
     - notch, north wall
     - Metal2
     - 24.000 to 508.800
   * - ``sel_phase[51:28]``
     - notch, east wall
     - Metal3
     - 22.260 to 355.740
   * - ``lane_busy[12:0]``
     - west
     - Metal3
     - 393.960 to 414.120
   * - ``lane_data[155:0]``
     - west
     - Metal3
     - 433.440 to 1501.080

Pin checks and antenna data
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract script checks that every signal pin is centred on a routing
track of its layer, across the track for a long pin, and that its area meets
the layer's minimum area rule. In ``make handoff`` on run release-9 all 516
signal pins pass on both kits (pins
of 0.192 um2 against 0.144 um2 on IHP Metal2 and Metal3, 0.0046 um2 against
0.002 um2 on ASAP7 M4 and M5).

IHP SG13G2 has antenna rules, so every IHP signal pin carries the data that
the kit's rules use, taken from the final layout with the ``ANTENNAMODEL
OXIDE1`` of the kit's technology LEF (run release-9):

.. list-table::
   :header-rows: 1

   * - Statement
     - Pins
     - Content
     - Range
   * - ``ANTENNAGATEAREA``
     - 240 inputs
     - gate area that the pin's net reaches inside the block
     - 0.1092 to 2.9016 um2 (``clk`` the largest)
   * - ``ANTENNADIFFAREA``
     - 271 outputs
     - diffusion area of the driver (``sg13g2_buf_2``)
     - 0.7068 um2
   * - ``ANTENNAPARTIALMETALAREA``
     - every signal pin, 1,488 pin and layer entries
     - area of the net's own wires on each layer, the pin shape included
     - 0.0609 to 211.52 um2
   * - ``ANTENNAPARTIALCUTAREA``
     - 972 pin and layer entries
     - area of the net's own vias on each cut layer
     - 0.0361 to 0.2166 um2

No input has an antenna diode behind it, so no input carries
``ANTENNADIFFAREA``. The five inputs that reach no cell (``apb_paddr[1:0]``
and ``apb_pprot[2:0]``) carry only their metal area. The areas are per
layer for the whole net, not split at each layer by what is connected there,
and the abstract gives no cumulative ratios (``ANTENNAMAXAREACAR``). A chip
checker that adds all of a net's metal to the gate will therefore see four
inputs above the kit's ratio of 200, among them ``apb_pwdata[11]`` at 372,
``apb_pwdata[28]`` at 269 and ``apb_paddr[2]`` at 219, although
OpenROAD's layer-by-layer check inside the block passes them.

ASAP7's technology LEF has no antenna rules, so the ASAP7 abstract carries
no antenna data.

The abstract still leaves out:

- cumulative antenna ratios and the split of each net's metal by the layer
  at which it joins a gate, as said above,
- the rules beyond the minimum area (minimum width and step, and the LEF58
  rules) on the pin shapes, which the abstract script does not check,
- every shape inside the block, which is one obstruction on each layer up to
  the top of the grid.

Power
-----

The block has one supply, VDD, and one ground, VSS. Its supply pins in the
abstract are the ends of its top straps on the outer edges, each a square of
the strap's width. These are exactly the feed points from which sign-off
measured the IR drop, and the hand-off test checks that they agree.

.. list-table::
   :header-rows: 1

   * - Product
     - Feed points
     - VDD / VSS pins
     - Static IR drop
   * - ASAP7
     - M9 on the north edge and on the south edge east of the notch, M8 on
       the east edge and on the west edge above the notch
     - 83 / 86
     - 1.30% (release-15), limit 2%
   * - IHP SG13G2
     - TopMetal1 on the north edge and on the south edge east of the notch
     - 35 / 35
     - 1.52% (release-14), limit 3%

The notch walls carry no supply pins. The block's IR drop assumes that the
chip feeds it at these points only, and the drop of the chip's own grid up
to them comes on top.

.. list-table:: Layers
   :header-rows: 1

   * - Product
     - Used by the block, obstructed in the abstract
     - Left to the chip over the block
   * - ASAP7
     - M1 to M9: M2 to M7 for signals, M1 and M2 rails, M5, M6, M8 and M9
       straps
     - Pad
   * - IHP SG13G2
     - Metal1 to TopMetal1: Metal2 to Metal5 for signals, Metal1 rails,
       TopMetal1 straps
     - TopMetal2

Clocks and port budgets
-----------------------

``clk`` and ``apb_clk`` are asynchronous to each other. The block's port
budgets count from the mean arrival of each clock at the block's registers,
so the chip sees them shifted by the block's insertion delay. The SDC names
the register nearest that mean at every corner as the reference pin of its
input and output delays.

.. list-table:: Port budgets in func mode (maximum delays, minimum 0)
   :header-rows: 1

   * - Ports
     - Clock
     - ASAP7
     - IHP SG13G2
   * - ``lane_data``, ``lane_busy``, input
     - ``clk``
     - 355 ps
     - 2.2 ns
   * - ``sel_phase``, output
     - ``clk``
     - 400 ps
     - 2.45 ns
   * - ``m_axis_tvalid``, ``m_axis_tdata``, output
     - ``clk``
     - 445 ps
     - 2.7 ns
   * - APB inputs and outputs
     - ``apb_clk``
     - 2.5 ns
     - 10 ns
   * - scan ports
     - the chain's clock
     - 40% of the period
     - 40% of the period

The mean arrivals below were measured by ``make handoff`` on each kit's
database. Counted from the clock edge at the block's own clock pin, an input
must settle by the arrival plus its budget, and an output is valid from the
next edge's arrival less its budget. Inputs must hold until the arrival, and
outputs change no earlier than it.

.. list-table:: ASAP7 (release-15), ps after the edge at the clock pin
   :header-rows: 1

   * - Corner
     - ``clk`` arrival
     - ``apb_clk`` arrival
     - lane inputs settle by
     - ``sel_phase`` valid by
     - stream valid by
   * - SS
     - 246.9
     - 178.8
     - 601.9
     - 735.7
     - 690.7
   * - TT
     - 180.9
     - 128.6
     - 535.9
     - 669.7
     - 624.7
   * - FF
     - 143.7
     - 100.0
     - 498.7
     - 632.5
     - 587.5

.. list-table:: IHP SG13G2 (release-14), ns after the edge at the clock pin
   :header-rows: 1

   * - Corner
     - ``clk`` arrival
     - ``apb_clk`` arrival
     - lane inputs settle by
     - ``sel_phase`` valid by
     - stream valid by
   * - slow, 1.08 V, 125 C
     - 1.950
     - 1.029
     - 4.150
     - 4.964
     - 4.714
   * - typical, 1.20 V, 25 C
     - 1.225
     - 0.650
     - 3.425
     - 4.239
     - 3.989
   * - fast, 1.32 V, -40 C
     - 0.822
     - 0.433
     - 3.022
     - 3.836
     - 3.586

The APB ports work the same way against ``apb_clk``. Uncertainty (27 ps and
8 ps on ASAP7, 165 ps and 50 ps on IHP) and the 5% derates are inside the
block's budgets, and the chip applies its own on its side.

The ``apb_clk`` period must be at least 0.68 ``clk`` periods, the lower end
of what the testbench covers. The products run at 5.6 (ASAP7) and 3.66
(IHP).

Resets and bring-up
-------------------

``rst_n`` and ``apb_rst_n`` are active low. They may be asserted at any time,
without a clock, and released in any order. Each is released inside the
block by its own two-stage synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n`` alone
     - at least two periods of ``clk``
   * - ``apb_rst_n`` alone
     - at least two periods of ``apb_clk``
   * - both
     - as above, and ``rst_n`` held until ``apb_rst_n`` has been asserted
       for two ``apb_clk`` periods

A reset of one domain needs no cycles of the other clock, which may stop
meanwhile and start again at any time after the release. We bring the block
up as follows:

- Assert both resets, start both clocks, and release the resets.
- The APB side sends the whole configuration to the ``clk`` side once after
  its own reset. Wait until STATUS reads CONFIGURED = 1 and BUSY = 0.
  Until then accumulator reads end with ``apb_pslverr``.
- Write LATENCY with the converter's latency, then write CTRL with RUN set
  (RUN resets to 0). Each write sends the whole configuration again.
- The first valid word leaves 23 ``clk`` cycles after the edge that loads
  RUN.

After ``rst_n`` alone the APB side sees CONFIGURED fall and resends the
configuration with its RUN and latency, so the stream comes back without
software. After ``apb_rst_n`` the resend carries the defaults with RUN = 0,
and software must write the latency and set RUN again. ``m_axis_tvalid``
falls as soon as ``rst_n`` is asserted, without a ``clk`` edge. Under
``apb_rst_n`` alone, which does not reset the stream's receiver, the block
takes the reset through a synchronizer on ``clk``: the stream and the
estimator updates stop at the third ``clk`` edge after the assertion, and
``m_axis_tvalid`` changes only at ``clk`` edges. The interface
specification, section Resets, gives what each reset does alone.

In functional use ``scan_en`` and ``test_mode`` are held low, because
``test_mode`` bypasses the reset synchronizers. Scan shift runs both clocks
at 100 MHz (ASAP7) or 25 MHz (IHP), with ``scan_en`` and ``test_mode`` high.

Timing models
-------------

Each kit has two Liberty models for every corner and mode, a late one and
an early one, named ``tisc_KIT_CORNER_MODE_late.lib`` and
``_early.lib`` (for example ``tisc_asap7_SS_func_late.lib`` and
``tisc_sg13g2_fast_1p32V_m40C_shift_early.lib``), twelve files a kit.
The late model holds the latest clock-to-output delays and the slowest output
transitions, the early one the earliest delays and the fastest transitions.
Both hold the same setup and hold values, each the worst that the block
needs, so a tool that reads either library for a check sees the
pessimistic value. In OpenSTA a single corner reads them as::

   read_liberty -max tisc_asap7_SS_func_late.lib
   read_liberty -min tisc_asap7_SS_func_early.lib

and a multi-corner setup reads each corner's pair with ``-corner NAME
-max`` and ``-corner NAME -min``. A tool with late and early library sets
takes the ``_late`` files as its late (setup) set and the ``_early`` files as
its early (hold) set. The func models belong to the func mode and the shift
models to the shift mode. Never read the late model alone for hold, since
its outputs change later than the block's do.

Every model holds:

- setup and hold from every data input to ``clk`` or ``apb_clk``, and in
  func mode a setup check (``setup_rising``) for the release of ``rst_n`` and
  ``apb_rst_n``, which stands for their recovery at the block's reset
  synchronizers, as tables over the clock's transition at its pin (index 1)
  and the input's transition (index 2). ``apb_rst_n`` also reaches the
  ``clk`` side's reset synchronizer, so it has checks against both clocks,
- clock-to-output delays and output transitions from ``clk`` or
  ``apb_clk`` to every output, as tables over the clock's transition and the
  output load,
- in shift mode, the arcs from ``rst_n`` to ``m_axis_tvalid`` and from
  ``apb_rst_n`` to ``apb_pready`` through the test-mode bypass, as
  positive-unate tables over the input's transition and the load,
- the minimum and maximum insertion delay of each clock (from
  ``write_timing_model`` at the typical clock transition) and the input pin
  capacitances,
- ``max_transition`` on every input and ``max_capacitance`` on every output.

Output pins have a capacitance of 0, because their tables already hold the
block's own wire to the pin and are indexed by the chip's load alone.

The shift models hold ``scan_en`` and ``test_mode`` at 1, as the shift SDC
does, so the chip times each ``scan_in`` to the first flop of its chain and
the last flop to ``scan_out`` with them. ``scan_en`` itself gets setup and
hold against both clocks, taken with ``scan_en`` released and ``test_mode``
held at 1. The func models hold both at 0, so they have no arcs there.

Ranges and pin rules
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Table index
     - ASAP7 (ps, fF)
     - IHP SG13G2 (ns, pF)
   * - clock transition at ``clk`` and ``apb_clk``
     - 5, 30, 60
     - 0.02, 0.08, 0.15
   * - data transition at an input
     - 5, 10, 20, 30, 40, 60, 80, 120, 160
     - 0.02, 0.05, 0.1, 0.15, 0.2, 0.3, 0.5, 0.75, 1.0
   * - output load
     - 1, 5, 10, 15, 20, 30, 40, 60, 80
     - 0.002, 0.005, 0.01, 0.015, 0.02, 0.03, 0.05, 0.1, 0.2
   * - typical point: clock transition, data transition, load
     - 30, 10, 10
     - 0.08, 0.05, 0.02

The clock-transition range ends at 60 ps and 150 ps, the clock slew that
sign-off allows at the registers. ``max_transition`` on every data input is
the last data transition of the table (160 ps and 1.0 ns), and on the clock
pins the last clock transition. ``max_capacitance`` on each output is the
largest load at which the port's transition stays within the kit's limit
(320 ps on ASAP7, 2.5074 ns on IHP) at the slowest clock edge, read between
the points of the late table, and at most the table's last load. On ASAP7 the
limit binds at SS, at 54.5 to 54.7 fF, and the table's end (80 fF) at TT and
FF. On IHP the transition stays within the limit up to the table's end, so
every output has 0.2 pF. The output drivers' own limits (92.16 fF for
``BUFx2_ASAP7_75t_L``, 0.6 pF for ``sg13g2_buf_2``) lie above these. The self-contained
SDC of each mode states the typical point: ``set_input_transition`` on the
data inputs and on the clocks in place of the flow's driving cell, and the
same ``set_load`` as before.

How the models are built
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/handoff_model.tcl`` characterises each model in an OpenSTA
session of its own, with one corner loaded, from the final netlist, that
corner's SPEF and the boundary constraints of the mode:
every port at 0 against its own clock, the mode's case analysis, the hold
exceptions on the resets, the crossings between the clocks cut, and no
derate, uncertainty or driving cell. ASAP7's clock gates are read from a
copy of the kit's library without the gate condition ``(ENA) + (!ENA * SE)``,
because OpenSTA reads that condition as false once ``scan_en`` is held at 1
and would then leave every register behind a gate unclocked in shift mode.
Sign-off reads the gates the same way.

At each point of the tables the script sets the transitions and the load,
updates the timing and reads the slack through every port, for each edge. A
setup value is the clock period less the setup slack (for a reset, the
recovery slack), a hold
value is the hold slack negated, a late clock-to-output delay is the period
less the output's setup slack and an early one is its hold slack. Each
transition is the port's latest or earliest slew. ``write_timing_model``
gives only the library header, the pins with their capacitances and the
clock insertion delays. Every data arc is replaced.

The script also measures every table halfway between its points. The
flat block's slack is not linear between the points (an output's delay
stays flat over the smallest loads and then bends), so bilinear
interpolation could land on the optimistic side there. Each table is
therefore moved, in its pessimistic direction, by its guard band: the
largest amount by which interpolation falls on the optimistic side of a
midpoint, plus the resolution of single-precision slack arithmetic (0.002 ps
and 0.00002 ns). At a table point the model is then pessimistic by its guard
band, and at a midpoint by at most the guard band plus the largest amount by
which interpolation falls on the pessimistic side. The largest of these sums
over a model's delay and check tables is its stated bound, which the header
of each model gives. Transition tables get a guard band the same way, which
the header gives separately.

The models leave out the following:

- Derates and uncertainty. The values carry none, so the chip applies its
  own OCV derate to the block's delays and checks.
- Transitions and loads outside the ranges. The pin rules hold the chip to
  them.
- The crossings between ``clk`` and ``apb_clk`` and the bounds on the
  resets, which live inside the block. A reset's setup check already holds
  the clock's insertion, so the chip times ``rst_n`` and ``apb_rst_n`` as
  inputs clocked by their clock, not with ``set_max_delay
  -ignore_clock_latency``.
For flat timing read the netlist ``tisc_KIT.v``, the SDC of the mode and
then the SPEF of the corner. A ``set_load`` read after the SPEF is left out
of the delays until the SPEF is read again. The SDC sources no file and
reads no variable of the tool. We found that OpenROAD's
``with_output_to_variable`` around ``read_sdc`` left every path
unconstrained once the SDC began with ``set_units``, so the SDC states its
units in a comment instead.

What was checked
----------------

The hand-off test (``scripts/handoff_test.tcl`` and
``scripts/handoff_antenna_test.tcl``, run by ``make handoff``) reads the
stock technology LEF (on ASAP7 with the supplement's layer), the stock cell
LEFs, the abstract and the models, builds a top level with the block placed
at its die size, and checks:

- the outline against the frozen die, the notch open on OVERLAP and on every
  layer, every routing layer up to the top of the grid obstructed elsewhere,
  no obstruction above it, and no pin inside the notch,
- the supply pins against the feed points in ``signoff/tisc_KIT.sources.toml``,
- on IHP, the antenna data of every signal pin against the final database,
  with the areas summed again from the database's wires, vias and the cell
  LEFs, and on ASAP7 that the abstract has none,
- at each corner and in both modes, the slack of every boundary check through
  the late and early models read as ``-max`` and ``-min``, against the flat
  block with its SPEF under the same boundary constraints: setup and hold,
  each edge, through every data input, every output, the second clock of
  ``apb_rst_n`` and ``scan_en``, and the port-to-port pairs. It does this at
  four points: the first and the last point of every range, the typical
  point, and a point halfway between two table points (clock 17.5 ps, data
  35 ps, load 17.5 fF on ASAP7; 0.05 ns, 0.175 ns and 0.0175 pF on IHP), each
  with its clock transition, data transition and load,
- that every data input has ``max_transition`` and every output
  ``max_capacitance``.

A check fails on any optimism, that is, a model slack above the flat one, and
on pessimism above the model's stated bound.

.. list-table:: Hand-off test, ``make handoff`` on run release-9, in ps
   :header-rows: 1

   * - Kit and corner
     - Mode
     - Boundary checks
     - Largest optimism
     - Largest pessimism
     - Stated bound
   * - ASAP7 SS
     - func
     - 8,092
     - none
     - 2.90
     - 2.97
   * - ASAP7 TT
     - func
     - 8,092
     - none
     - 2.11
     - 2.17
   * - ASAP7 FF
     - func
     - 8,092
     - none
     - 1.63
     - 1.65
   * - ASAP7 SS
     - shift
     - 8,184
     - none
     - 2.90
     - 2.97
   * - ASAP7 TT
     - shift
     - 8,184
     - none
     - 2.11
     - 2.17
   * - ASAP7 FF
     - shift
     - 8,184
     - none
     - 1.63
     - 1.65
   * - IHP slow
     - func
     - 8,092
     - none
     - 7.38
     - 7.71
   * - IHP typical
     - func
     - 8,092
     - none
     - 7.56
     - 7.64
   * - IHP fast
     - func
     - 8,092
     - none
     - 4.42
     - 4.90
   * - IHP slow
     - shift
     - 8,184
     - none
     - 7.39
     - 7.71
   * - IHP typical
     - shift
     - 8,184
     - none
     - 7.56
     - 7.64
   * - IHP fast
     - shift
     - 8,184
     - none
     - 4.43
     - 19.94

Every check passed on both kits in run release-9: the notch, the layers, the
83 and 86 (ASAP7) and 35 and 35 (IHP) supply pins at the feed points, the
antenna data of all 516 IHP signal pins, and every boundary check with no
optimism and within the bound. The largest pessimism is at an output's hold
halfway between two loads (``m_axis_tdata[13]`` or ``sel_phase[26]``), where
the delay bends over the smallest loads. The bound holds the slack figures
of delays and checks. The transition tables have their own guard bands, at
most 5.7 ps (ASAP7 SS) and 8.8 ps (IHP typical), which the test does not
compare.

``make handoff-bad`` shows that the test refuses each of these with its own
FAIL line, and the damaged models and the IHP abstract with no other line:
an abstract without the notch (whose obstructions then also cover the
notch), a late model without
the setup arc of ``lane_busy[0]``, the late model read as the early one, a
late model whose setup values of ``lane_busy[0]`` are 10 ps lower, and (IHP)
an abstract without the gate area of ``lane_data[0]``.

Not run on the views: DRC or LVS of the GDS (sign-off ran them on the same
layout), an abstract or antenna check with a chip's router, a comparison of
the shift-mode SDC with the netlist beyond sign-off's own, the models at
points between the table points other than the midpoints, the output
transitions and pin capacitances against the flat block, and any timing in a
chip's tool other than OpenROAD.
