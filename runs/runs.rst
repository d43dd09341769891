Runs
====

Every run of the flow that decided something, in order. Timing is setup at
the slow corner in func mode, with 5% OCV and the setup uncertainty, from
placement parasitics unless the stage says global route. Hold is not judged
before the clock tree, because clocks are ideal until then. DRC is not run
before detailed routing. Area is the cell area of the placed design.

.. list-table::
   :header-rows: 1

   * - Run
     - Kit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-taps5
     - ASAP7
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 8,620 um2, 68,061 cells
     - `First synthesis and sizing <first_synthesis.rst>`_
   * - synth-taps5
     - IHP
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 0.976 mm2, 68,686 cells
     - `First synthesis and sizing <first_synthesis.rst>`_
   * - place-taps5
     - ASAP7
     - placement
     - -322 ps
     - not kept
     - not judged
     - not run
     - not run
     - not kept
     - `First placement <first_placement.rst>`_
   * - place-taps5
     - IHP
     - placement
     - -3.137 ns
     - not kept
     - not judged
     - not run
     - not run
     - not kept
     - `First placement <first_placement.rst>`_
   * - place-taps3
     - ASAP7
     - global route
     - -145.8 ps
     - not kept
     - not judged
     - 0
     - not run
     - not kept
     - `Constraints held by the flow <flow_constraints.rst>`_
   * - place-taps3
     - IHP
     - global route
     - -0.841 ns
     - not kept
     - not judged
     - 0
     - not run
     - not kept
     - `Constraints held by the flow <flow_constraints.rst>`_
   * - place-test-mode
     - ASAP7
     - global route
     - -40.6 ps
     - not kept
     - not judged
     - 0
     - not run
     - not kept
     - `Constraints held by the flow <flow_constraints.rst>`_
   * - place-test-mode
     - IHP
     - global route
     - -0.833 ns
     - not kept
     - not judged
     - 0
     - not run
     - not kept
     - `Constraints held by the flow <flow_constraints.rst>`_
   * - place-scan-bound
     - ASAP7
     - global route
     - +57.5 ps (global route +18.8 ps)
     - 0
     - not judged
     - 0
     - not run
     - 7,930 um2, 56,830 cells
     - `Accumulator adder <accumulator_adder.rst>`_
   * - place-scan-bound
     - IHP
     - global route
     - -0.351 ns (global route -0.965 ns)
     - -13.58 ns (global route -125.5 ns)
     - not judged
     - 0
     - not run
     - 1.018 mm2, 68,173 cells
     - `Accumulator adder <accumulator_adder.rst>`_
   * - place-carry-select
     - ASAP7
     - global route
     - +55.8 ps (global route +30.5 ps)
     - 0
     - not judged
     - 0
     - not run
     - 8,110 um2, 58,678 cells
     - `Accumulator adder <accumulator_adder.rst>`_
   * - place-carry-select
     - IHP
     - global route
     - +0.045 ns (global route -0.546 ns)
     - 0 (global route -43.9 ns)
     - not judged
     - 0
     - not run
     - 0.997 mm2, 64,991 cells
     - `Accumulator adder <accumulator_adder.rst>`_
   * - place-seed-load
     - ASAP7
     - global route
     - +67.6 ps (global route +23.9 ps)
     - 0
     - not judged
     - 0
     - not run
     - 8,118 um2, 58,771 cells
     - `Seed load edge <seed_load.rst>`_
   * - place-seed-load
     - IHP
     - global route
     - -0.014 ns (global route -0.628 ns)
     - -0.014 ns (global route -42.9 ns)
     - not judged
     - 0
     - not run
     - 0.998 mm2, 65,193 cells
     - `Seed load edge <seed_load.rst>`_
   * - place-dense
     - IHP
     - global route
     - -0.506 ns
     - -14.30 ns
     - not judged
     - 0
     - not run
     - 1.000 mm2, 65,280 cells
     - `Denser core and setup repair at placement <placement_repair.rst>`_
   * - place-repair
     - ASAP7
     - global route
     - +87.4 ps (global route +73.6 ps)
     - 0
     - not judged
     - 0
     - not run
     - 8,026 um2, 57,156 cells
     - `Denser core and setup repair at placement <placement_repair.rst>`_
   * - place-repair
     - IHP
     - global route
     - -0.118 ns (global route -0.702 ns)
     - -1.79 ns (global route -76.3 ns)
     - not judged
     - 0
     - not run
     - 1.000 mm2, 65,289 cells
     - `Denser core and setup repair at placement <placement_repair.rst>`_
   * - final-1
     - IHP
     - signoff, both modes
     - -0.151 ns (signoff, func, slow)
     - -0.471 ns
     - +0.033 ns (fast)
     - 0
     - 0
     - 1.083 mm2, 67,558 cells
     - `First full pass <first_full_pass.rst>`_
   * - final-1
     - ASAP7
     - detailed routing (stopped at the landing)
     - +12.0 ps (global route, after repair)
     - 0
     - +9.7 ps (global route, fast)
     - 0
     - not run
     - 8,352 um2, 59,731 cells
     - `First full pass <first_full_pass.rst>`_
   * - final-2
     - ASAP7
     - signoff, both modes
     - +48.3 ps (signoff, func, SS)
     - 0
     - +5.2 ps (FF)
     - 0
     - 33 (M6.W.2, V7.M7.EN.1)
     - 8,362 um2, 59,865 cells
     - `First full pass <first_full_pass.rst>`_
   * - release-1
     - ASAP7
     - make signoff
     - +45.5 ps (signoff, func, SS)
     - 0
     - -3.3 ps (SS)
     - 0
     - 33 (M6.W.2, V7.M7.EN.1)
     - 8,362 um2, 59,872 cells
     - `Make signoff runs <release_runs.rst>`_
   * - release-1
     - IHP
     - make signoff
     - -0.081 ns (signoff, func, slow)
     - -0.241 ns
     - +0.017 ns (fast)
     - 0
     - 0
     - 1.074 mm2, 67,334 cells
     - `Make signoff runs <release_runs.rst>`_
   * - release-3
     - IHP
     - make signoff-sg13g2
     - -0.051 ns (signoff, func, slow)
     - -0.051 ns
     - +0.024 ns (fast)
     - 0
     - 0
     - 1.085 mm2, 67,863 cells
     - `Make signoff runs <release_runs.rst>`_
   * - release-2
     - ASAP7
     - make signoff-asap7, SIGNOFF PASS
     - +43.0 ps (signoff, func, SS)
     - 0
     - +12.3 ps (FF)
     - 0
     - none beyond stock classes
     - 8,752 um2, 65,217 cells
     - `Make signoff runs <release_runs.rst>`_
   * - release-4
     - both
     - make signoff, cut off in detailed routing
     - not kept
     - not kept
     - not kept
     - not kept
     - not run
     - not kept
     - `Make signoff runs <release_runs.rst>`_
   * - release-5
     - ASAP7
     - make signoff, FAIL (slew)
     - +38.4 ps (signoff, func, SS)
     - 0
     - +3.3 ps (FF)
     - 0
     - none beyond stock classes
     - 8,383 um2, 60,186 cells
     - `Make signoff runs <release_runs.rst>`_
   * - release-5
     - IHP
     - make signoff, FAIL (one Metal5 spacing)
     - +0.031 ns (signoff, func, slow)
     - 0
     - +0.014 ns (fast)
     - 0
     - 2 (M5.b, M5.e at one place)
     - 1.084 mm2, 67,815 cells
     - `Make signoff runs <release_runs.rst>`_
   * - release-6
     - ASAP7
     - make signoff from the ECO, stopped after routing FAIL
     - +38.4 ps (flow, func, SS); signoff's slack check passed
     - 0
     - +3.3 ps (FF, flow)
     - 0
     - 2 router rule errors (Corner_Spacing M4); deck not finished
     - 8,383 um2, 60,187 cells
     - `Make signoff runs <release_runs.rst>`_
   * - release-6
     - IHP
     - make signoff from the ECO, SIGNOFF PASS
     - +0.031 ns (signoff, func, slow)
     - 0
     - +0.014 ns (fast)
     - 0
     - 0
     - 1.084 mm2, 67,815 cells
     - `Make signoff runs <release_runs.rst>`_
   * - release-7
     - ASAP7
     - make signoff from the ECO, SIGNOFF PASS
     - +38.4 ps (signoff, func, SS)
     - 0
     - +3.3 ps (FF)
     - 0
     - none beyond stock classes
     - 8,383 um2, 60,187 cells
     - `Make signoff runs <release_runs.rst>`_
   * - release-7
     - IHP
     - make signoff from the ECO, SIGNOFF PASS
     - +0.031 ns (signoff, func, slow)
     - 0
     - +0.014 ns (fast)
     - 0
     - 0
     - 1.084 mm2, 67,815 cells
     - `Make signoff runs <release_runs.rst>`_
   * - release-8
     - ASAP7
     - make signoff from a clean clone, SIGNOFF PASS
     - +38.4 ps (signoff, func, SS)
     - 0
     - +3.3 ps (FF)
     - 0
     - none beyond stock classes
     - 8,383 um2, 60,187 cells
     - `Make signoff runs <release_runs.rst>`_
   * - release-8
     - IHP
     - make signoff from a clean clone, SIGNOFF PASS
     - +0.031 ns (signoff, func, slow)
     - 0
     - +0.014 ns (fast)
     - 0
     - 0
     - 1.084 mm2, 67,815 cells
     - `Make signoff runs <release_runs.rst>`_
   * - release-9
     - ASAP7
     - make signoff from a clean clone, then the release 1.1 hand-off, SIGNOFF PASS
     - +38.4 ps (signoff, func, SS)
     - 0
     - +3.3 ps (FF)
     - 0
     - none beyond stock classes
     - 8,383 um2, 60,187 cells
     - `Make signoff runs <release_runs.rst>`_
   * - release-9
     - IHP
     - make signoff from a clean clone, then the release 1.1 hand-off, SIGNOFF PASS
     - +0.031 ns (signoff, func, slow)
     - 0
     - +0.014 ns (fast)
     - 0
     - 0
     - 1.084 mm2, 67,815 cells
     - `Make signoff runs <release_runs.rst>`_
   * - release-10
     - ASAP7
     - make signoff from a clean clone, base level of release 1.2, SIGNOFF PASS
     - +38.4 ps (signoff, func, SS)
     - 0
     - +3.3 ps (FF)
     - 0
     - none beyond stock classes
     - 8,383 um2, 60,187 cells
     - `Make signoff runs <release_runs.rst>`_
   * - release-10
     - IHP
     - make signoff from a clean clone, base level of release 1.2, SIGNOFF PASS
     - +0.031 ns (signoff, func, slow)
     - 0
     - +0.014 ns (fast)
     - 0
     - 0
     - 1.084 mm2, 67,815 cells
     - `Make signoff runs <release_runs.rst>`_
   * - release-10
     - ASAP7
     - STATUS ECO on the base, ECO level, SIGNOFF PASS
     - +38.4 ps (signoff, func, SS)
     - 0
     - +3.3 ps (FF)
     - 0
     - none beyond stock classes
     - 8,383 um2, 60,188 cells
     - `STATUS ECO <eco_status.rst>`_
   * - release-10
     - IHP
     - STATUS ECO on the base, ECO level, SIGNOFF PASS
     - +0.031 ns (signoff, func, slow)
     - 0
     - +0.014 ns (fast)
     - 0
     - 0
     - 1.084 mm2, 67,816 cells
     - `STATUS ECO <eco_status.rst>`_
   * - tree-4
     - ASAP7
     - own clock tree, global route after repair
     - +5.3 ps
     - 0
     - +10.0 ps (FF)
     - 0
     - not run
     - 8,290 um2, 61,424 cells
     - `Clock network for power <clock_network.rst>`_
   * - tree-4
     - IHP
     - own clock tree, global route after repair
     - -0.452 ns
     - -29.705 ns
     - +0.047 ns (fast)
     - 0
     - not run
     - 1.034 mm2, 67,364 cells
     - `Clock network for power <clock_network.rst>`_
   * - tree-7
     - IHP
     - own clock tree, global route after repair
     - -0.376 ns
     - -8.705 ns
     - +0.054 ns (fast)
     - 0
     - not run
     - 1.035 mm2, 67,381 cells
     - `Clock network for power <clock_network.rst>`_
   * - tree-8
     - ASAP7
     - own clock tree, global route after repair
     - +6.7 ps
     - 0
     - +10.0 ps (FF)
     - 0
     - not run
     - 8,259 um2, 60,956 cells
     - `Clock network for power <clock_network.rst>`_
   * - release-11
     - IHP
     - make signoff from a clean clone; stopped in the ECO stage on the flow's SPEF (tree names)
     - not reached
     - not reached
     - not reached
     - 0
     - 0 router violations
     - 1.035 mm2 at detailed routing
     - `Clock network for power <clock_network.rst>`_
   * - release-12
     - IHP
     - make signoff from a clean clone; -0.027 ns after routing, the ECO stage could not close it
     - -0.027 ns (flow, routed, slow)
     - -0.027 ns
     - +0.037 ns (fast)
     - 0
     - 0 router violations
     - 1.035 mm2, 67,397 cells
     - `Clock network for power <clock_network.rst>`_
   * - release-12
     - IHP
     - rebuilt at 8b6c160 (repair margin 0.1 ns): -0.001 ns after routing, 3 cells resized by the ECO
     - +0.009 ns (flow, estimated after the ECO)
     - 0
     - +0.041 ns (fast)
     - 0
     - 0 router violations
     - 1.036 mm2, 67,411 cells
     - `Clock network for power <clock_network.rst>`_
   * - release-12
     - ASAP7
     - make signoff from a clean clone; hold misses after routing, ECO stage stopped (hold, then DRT-1231)
     - +71.1 ps (flow, routed, SS)
     - 0
     - -11.2 ps (FF), -29.0 ps (SS)
     - 0
     - 0 router violations
     - 8,259 um2, 60,956 cells
     - `Clock network for power <clock_network.rst>`_

   * - release-13
     - IHP
     - make signoff from a clean clone at fb251d1 (margin 0.15 ns); -0.058 ns after routing, the ECO stage could not close it; the flow's SPEF had lost the tree nets' nodes
     - -0.058 ns (flow, routed, slow)
     - -0.058 ns
     - +0.041 ns (fast)
     - 0
     - 0 router violations
     - 1.037 mm2
     - `Clock network for power <clock_network.rst>`_
   * - release-13
     - IHP
     - taken on in the same clone at 8292b78 (tree nets named apart, accumulator gates 0.35 ns late), then make signoff and make handoff at 1b3cd36: SIGNOFF PASS
     - +0.055 ns (sign-off, slow)
     - 0
     - +0.019 ns (fast)
     - 0
     - 0 router violations, DRC passed
     - 1.037 mm2, 67,465 cells
     - `Clock network for power <clock_network.rst>`_
   * - release-13
     - ASAP7
     - taken on in the same clone at 8292b78 from the clock tree stage, then make signoff and make handoff at 1b3cd36: sign-off's checks pass, our clock slew check fails
     - +37.9 ps (sign-off, SS)
     - 0
     - +1.8 ps (FF)
     - 0
     - 0 router violations, DRC passed
     - 8,268 um2, 60,997 cells
     - `Clock network for power <clock_network.rst>`_
   * - release-14
     - IHP
     - make signoff from a clean clone at 9a5eb87 (apb_rst_n through a second synchronizer); the timing repair's chain removal took the selector from +0.045 to -0.187 ns, and the ECO's sizing reached -0.073 ns and stopped
     - -0.176 ns (flow, routed, slow)
     - -0.417 ns
     - +0.034 ns (fast)
     - 0
     - 0 router violations
     - 1.036 mm2
     - `APB reset seen from clk <apb_reset_sync.rst>`_
   * - release-14
     - IHP
     - ECO stage with gate copies: copies of buffers too gave -0.090 ns after the ECO route; logic gates alone (0e23b7b), one copy and 14 cells resized, gave +0.033 ns; then make signoff: every sign-off check passes but the committed views, our checks pass
     - +0.033 ns (sign-off, slow)
     - 0
     - +0.035 ns (fast)
     - 0
     - 0 router violations, DRC passed
     - 1.036 mm2, 67,344 cells
     - `APB reset seen from clk <apb_reset_sync.rst>`_
   * - release-14
     - ASAP7
     - make signoff from the same clone at 9a5eb87, the ECO stage a copy of the routed layout: sign-off's rtl check and our clock slew check fail
     - +35.9 ps (sign-off, SS)
     - 0
     - +4.3 ps (SS)
     - 0
     - 0 router violations, DRC passed
     - 8,283 um2, 61,158 cells
     - `APB reset seen from clk <apb_reset_sync.rst>`_
   * - release-14
     - both
     - make signoff RECORD=1 and make handoff again at bd423ba in the same clone and build (faults of the extra bench through make apb-reset-bench): IHP SIGNOFF PASS, ASAP7 SIGNOFF OPEN (rtl listed), our clock slew check fails on ASAP7 alone
     - as above
     - 0
     - as above
     - 0
     - DRC passed on both
     - as above
     - `APB reset seen from clk <apb_reset_sync.rst>`_
   * - rtl-check
     - ASAP7
     - synthesis and floorplan of six RTL variants between release 1.3 and 1.4, signoff --only rtl on each: an enable of config_acknowledge from a reset synchronizer brings out a fault of the check; small cases and a stand-in with the wrappers' cells in the reference
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - not kept
     - `Sign-off's rtl check on ASAP7 <rtl_check_asap7.rst>`_
   * - release-14
     - both
     - make signoff RECORD=1, make handoff and make checks-bad again at 0952774 and at 11c35eb (rtl check listed as a tool fault, stand-in added) in the same build, no stage rebuilt: IHP SIGNOFF PASS, ASAP7 SIGNOFF OPEN (rtl listed), the stand-in passes, our clock slew check fails on ASAP7
     - as above
     - 0
     - as above
     - 0
     - DRC passed on both
     - as above
     - `Sign-off's rtl check on ASAP7 <rtl_check_asap7.rst>`_
   * - tree-10
     - ASAP7
     - clock tree stage of 1cb50a8 rebuilt, then with the clock gates sized (ICGx1 to ICGx5): gate nets from 132.5 to 44.0 ps at SS in the stage's estimate, 3 gates moved instead of 46, but 15 pads and the port registers 32.0 ps from the mean; with pads at 0.6 of a pad, 4 pads and 18.5 ps
     - -103.5 ps (after the tree, pads at 0.6)
     - -2,270 ps
     - -64.6 ps (fast, after the tree)
     - none
     - not run
     - not kept
     - `ASAP7 clock slew <asap7_clock_slew.rst>`_
   * - release-15
     - IHP
     - make signoff RECORD=1 from an empty build folder at 1b3588f, then the tree stage again at 3f1d40a: views and sign-off figures equal to release-14's, SIGNOFF PASS, our checks pass
     - +0.033 ns (sign-off, slow)
     - 0
     - +0.035 ns (fast)
     - 0
     - 0 router violations, DRC passed
     - 1.036 mm2, 67,344 cells
     - `ASAP7 clock slew <asap7_clock_slew.rst>`_
   * - release-15
     - ASAP7
     - make from an empty build folder at 3f1d40a to GDS (no ECO needed), make handoff, then make signoff-asap7 RECORD=1 at 7820c1a: SIGNOFF OPEN (rtl listed), our checks pass, the clock slew check included
     - +45.2 ps (sign-off, SS)
     - 0
     - +5.7 ps (FF)
     - 0
     - 0 router violations, DRC passed
     - 8,233 um2, 60,463 cells
     - `ASAP7 clock slew <asap7_clock_slew.rst>`_

"Not kept" marks a figure that the run printed but that was not saved before
the next run replaced its reports. The placed pictures of place-repair are
``asap7_placed.png`` and ``sg13g2_placed.png``, the routed pictures of
release-2 and release-3 are ``asap7_routed.png`` and ``sg13g2_routed.png``,
those of release-13 are ``asap7_release13_routed.png`` and
``sg13g2_release13_routed.png``, those of release-14 are
``asap7_release14_routed.png`` and ``sg13g2_release14_routed.png``, ASAP7's
of release-15 is ``asap7_release15_routed.png``, and the final cells by unit, the same in release-7 to release-10, are
``asap7_units.png`` and ``sg13g2_units.png``. The STATUS ECO's regions in
release-10 are ``asap7_eco_region.png`` and ``sg13g2_eco_region.png``. The
reference model's loop studies are in the ``model_*.txt`` excerpts. The
clock trees of release 1.3 over the floorplan, at the clock tree stage of
release-13, are ``asap7_clock_tree.png`` and ``sg13g2_clock_tree.png``, and
ASAP7's of release 1.5, at the clock tree stage of release-15, is
``asap7_release15_clock_tree.png``.
