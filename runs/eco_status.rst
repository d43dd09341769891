STATUS ECO on release 1.1 (release 1.2)
=======================================

Release 1.1's reset runs from a random start state failed in 16 of 48 runs on
both kits, every ``reset_minimum`` and ``reset_clock_stop`` run::

   reset_random: MISS asap7 seed 1 reset_minimum: STATUS reads 00000003 after apb_rst_n
   before the resend has been acknowledged, expected 00000001 (listed in tb/pending)

CONFIGURED was the synchronized ``clk``-side flag, which an APB reset does
not clear. The correction makes it ``configured_sync && !resend_owed &&
!resend_in_flight``, which is ``!read_refused`` in
``tisc_apb_registers.sv`` (``eco/status_configured_rtl.patch``). We made it
as an ECO on release 1.1's layout, in run release-10, which rebuilt release
1.1 from a clean clone and then ran ``eco/status.tcl`` on each kit's final
database.

Cone and patched pin
--------------------

Each bit of ``apb_prdata`` is a register whose D pin is fed by a cone of
gates. ``configured_sync`` reaches all 32 cones through the accumulator
error, and the cone of bit 1 alone through STATUS. The stage therefore takes
the pin at which ``configured_sync`` enters the cone of bit 1 through a gate
that no other bit's cone holds, and stops unless there is exactly one.

.. list-table::
   :header-rows: 1

   * - Kit
     - Gates in the cone of bit 1
     - Of them in no other bit's cone
     - Patched pin, which read ``configured_sync``
     - New gate and its inputs
   * - ASAP7
     - 125
     - 38
     - ``u_control/u_apb_registers/_4352_/B`` (AND2x2_ASAP7_75t_R)
     - AND3x1_ASAP7_75t_R of ``configured_sync`` and the QN nets of
       ``resend_owed`` and ``resend_in_flight`` (``_0073_``, ``_0072_``)
   * - IHP
     - 157
     - 45
     - ``u_control/u_apb_registers/_3847_/B`` (sg13g2_nand4_1)
     - sg13g2_and3_1 of ``configured_sync`` and the inverters behind the Q
       of ``resend_owed`` and ``resend_in_flight`` (``_1915_``, ``_0715_``)

The gate's output, ``eco_status_configured``, drives the patched pin, and
``configured_sync`` keeps every other load.

The new gate takes the three signals in the polarities that the netlist
already has (the ASAP7 scan flops drive only QN, the IHP ones Q with an
inverter behind each), so one cell suffices on each kit. It goes into the
nearest run of fill cells in a row that is wide enough, so that no other
cell moves, and the gap left beside it is filled again after routing.

Cells and nets
--------------

The stage's own lists (``reports/status_cells.txt``, ``status_nets.txt``
and ``status_rewritten.txt`` in ``build/KIT_eco``) give:

.. list-table::
   :header-rows: 1

   * - Kit
     - Gate, placed
     - Fill removed, added
     - Nets routed again
     - Other nets that the router rewrote
   * - ASAP7
     - ``eco_status_gate`` (AND3x1_ASAP7_75t_R) at (60.750, 102.330) um,
       0.324 um from its load
     - three FILLER_ASAP7_75t_L (``FILLER_375_1105``, ``_1107``,
       ``_1109``), none added, since the gate fills their gap exactly
     - 4: ``eco_status_configured``, ``configured_sync``, ``_0073_``,
       ``_0072_``
     - none
   * - IHP
     - ``eco_status_gate`` (sg13g2_and3_1) at (634.560, 1436.400) um,
       3.780 um from its load
     - one sg13g2_fill_8 (``FILLER_378_1306``), one sg13g2_fill_1 added
       (``eco_status_fill_378_1313``)
     - 4: ``eco_status_configured``, ``configured_sync``, ``_1915_``,
       ``_0715_``
     - 2: ``_2595_`` and ``_2598_``

The stage took 34 minutes on ASAP7, of which 19 in detailed routing at four
threads, and 11 minutes on IHP. The new path is far from binding, because it
is timed on ``apb_clk``. Through the gate the setup slack is 4,593 ps on
ASAP7 and 17.771 ns on IHP at the slow corner, and the hold slack 131 ps and
0.514 ns at the fast corner.

No antenna diode was needed on IHP. The gate, its net and its fill carry the
prefix ``eco_status_``. The four touched nets lost their wires and were
routed again, and the router also rewrote the nets listed as rewritten. The clock tree nets kept their wires.

.. image:: asap7_eco_region.png
   :width: 400
   :alt: ASAP7, 8 um round the new gate (red outline), run release-10

.. image:: sg13g2_eco_region.png
   :width: 400
   :alt: IHP, 40 um round the new gate (red outline), run release-10

Sign-off's frozen figures
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure (goal)
     - ASAP7
     - IHP
   * - ``cells_added`` (at most 5)
     - 1
     - 1
   * - ``cells_removed`` (0)
     - 0
     - 0
   * - ``cells_moved`` (0)
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``nets_rerouted``
     - 4
     - 6
   * - kept: ports, pins, pin order, outline, clock tree, placement
     - 0 changes each
     - 0 changes each

Sign-off counts no fill cell in these figures. ``cells_added`` is therefore
the gate alone, and the fill that the stage removed and put back is in the
table above. ``equiv`` proves each ECO level's final netlist against the
patched copy's synthesis, and ``rtl`` against the patched RTL.

Before and after
----------------

The base columns are the base levels of run release-10, whose report.json
figures all equal release-9's, the RTL simulation time aside. Every target
holds on the ECO levels as on the base, and both signed off.

.. list-table::
   :header-rows: 1

   * - Target
     - ASAP7, base
     - ASAP7, ECO
     - IHP, base
     - IHP, ECO
   * - Setup WNS, func, slow corner
     - +38.4 ps
     - +38.4 ps
     - +0.031 ns
     - +0.031 ns
   * - Setup WNS, shift, slow corner
     - +5154.5 ps
     - +5154.2 ps
     - +17.939 ns
     - +17.949 ns
   * - Hold WNS, every corner and mode
     - +3.3 ps
     - +3.3 ps
     - +0.014 ns
     - +0.014 ns
   * - Port registers from the mean arrival
     - 12.6 ps
     - 12.6 ps
     - 103 ps
     - 103 ps
   * - Placed cells
     - 60,187
     - 60,188
     - 67,815
     - 67,816
   * - Cell area
     - 8,382.7 um2
     - 8,382.8 um2
     - 1,084,136.7 um2
     - 1,084,149.4 um2
   * - Wire length
     - 265,259 um
     - 265,271 um
     - 2,730,012 um
     - 2,730,114 um
   * - Vias
     - 582,451
     - 582,469
     - 402,038
     - 402,051
   * - Static IR drop
     - 1.80 %
     - 1.80 %
     - 1.87 %
     - 1.87 %
   * - DRC violations
     - 0
     - 0
     - 0
     - 0
   * - Power on the workload, typical corner
     - 40.39 mW
     - 40.39 mW
     - 153.36 mW
     - 153.36 mW
   * - Samples per cycle, latency
     - 12, 12 cycles
     - 12, 12 cycles
     - 12, 12 cycles
     - 12, 12 cycles
   * - Convergence
     - 7,397 cycles
     - 7,397 cycles
     - 7,450 cycles
     - 7,450 cycles
   * - Lines, branches covered
     - 99.7%, 97.5%
     - 99.7%, 97.5%
     - 99.7%, 97.5%
     - 99.7%, 97.5%
   * - Mutants, control mutants caught
     - 100%, 95%
     - 100%, 95%
     - 100%, 95%
     - 100%, 95%

The worst shift-mode setup slack moves by 0.3 ps on ASAP7 and 10 ps on IHP,
and stays above 5 ns on both. We did not look for which
path moved. The ECO level's ``synth_cells`` is 59,099 against 59,026 on ASAP7
and 54,615 against 54,621 on IHP, since the patched copy was synthesized
afresh, and it is not a placed figure. Our own checks (scan flush, four-state
reset simulation on RTL and netlist, the gate-level reset runs, SLVT share,
TopMetal2 and TM2.bR, latency and floorplan) pass on all four levels.

What was not checked
--------------------

- CI does not run the ECO stage, because it needs a routed base. It runs the
  patched copy's function checks, reset runs and early checks.
- The ECO's own route check (the timing ECO's DRC around new nets) was not
  repeated. The router reported no violation, and sign-off's DRC covers the
  layout.
