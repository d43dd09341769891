APB reset seen from clk (release 1.4)
=====================================

Release 1.3's ``clk`` side took ``apb_rst_n`` through one reset synchronizer,
whose output falls at the assertion without a ``clk`` edge. We found three
faults in how that output was used, on both kits.

- It was used as data in the running ``clk`` domain. It reached the hold of
  the configuration copy, the commit of every estimator update (and through
  it the enables of the 26 accumulator clock gates) and ``m_axis_tvalid``
  with no register between. An assertion shortly before an edge could reach
  the gate latch of one lane of a pair before the edge and the other's after
  it, and write one lane alone, which moves the sum of that kind of
  accumulator for good. ``m_axis_tvalid`` fell between ``clk`` edges, while
  the stream's receiver, which ``apb_rst_n`` does not reset, was running.
- With ``clk`` stopped through an APB reset, a write's request that sat in
  the first synchronizer stage merged with the resend's. The acknowledge
  followed the synchronized request while loads were blocked, so the resend
  was acknowledged and never loaded. STATUS then read 0x2 with the old
  configuration in the ``clk`` copy.
- The copy gate opened again in the cycle after every load, with no term of
  the APB reset, to clear the two change flags. With ``clk`` started again
  during an APB reset, that cycle copied the resetting APB registers.

Fix
---

Commit 9a5eb87 changes ``rtl/tisc_config_copy.sv`` and
``rtl/tisc_backend.sv``:

- The reset synchronizer's output only blocks loads and holds the
  acknowledge. A two-stage synchronizer on ``clk`` after it drives the hold,
  which stops the valid bits and the commit, so the stream and the updates
  stop together at the third ``clk`` edge after the assertion.
  ``m_axis_tvalid`` is the R12 valid bit ANDed with the ``clk`` reset
  synchronizer alone. Loads stay blocked until the second synchronizer has
  released, so the resend's load always ends the hold.
- The acknowledge holds while loads are blocked, so a request that met the
  reset is loaded before it is acknowledged.
- The copy gate opens for a load alone. The seed and mode flags are set for
  the cycle after a load on the free clock and fall at the next edge.

The SDC comments on ``apb_rst_n`` and the sign-off crossing entry now name
what the synchronizer's output feeds. The bench's reference
(``tb/tisc_reference.sv``) and its checks of the edges after an APB
assertion (``tb/tisc_tb.sv``) follow the synchronized view, as the
interface specification now gives it.

Tests
-----

``tb/tisc_apb_reset_tb.sv`` has one run for each fault (verification plan,
APB reset seen from clk). Each of the patches ``tests/cases/apb_reset_*.patch``
undoes one mend and is planted by sign-off's faults check. On a copy of
commit a45c593 with each patch applied, ``signoff run signoff/tisc_asap7.toml
--only bench,coverage`` gave:

.. list-table::
   :header-rows: 1

   * - Patch
     - ``tvalid_edges``
     - ``resend_after_stop``
     - ``copy_in_reset``
     - Main bench
   * - none (a45c593)
     - pass
     - pass
     - pass
     - pass
   * - ``apb_reset_unsynchronized_hold``
     - fail
     - pass
     - pass
     - fail (``reset_apb``: ``m_axis_tvalid expected 1 seen 0``)
   * - ``apb_reset_acknowledge_follows``
     - pass
     - fail
     - pass
     - pass
   * - ``apb_reset_copy_after_load``
     - pass
     - pass
     - fail
     - pass

The first failing lines:

::

   m_axis_tvalid changed to 0 between clk edges, 0.495 ns after the last rising edge
   sel_phase does not follow SEED 2f6a5c31 within 108 cycles after clk restarts
   sel_phase left the sequence of SEED 22222222 in cycle 2 after the restart with 10ba987465432, before the resend could be loaded (cycle 12)

With the resend lost, the patched design still loaded it in the rounds that
start ``clk`` again 4 ``apb_clk`` cycles after the release at the product
ratios, and in none at the other ratios, as the problem showed.

On the RTL of a45c593, ``signoff run ... --only
lock,design,bench,coverage,mutants`` passed on both kits (lines 593 of 595,
branches 161 of 165, mutants 30 of 30 and 19 of 20, the survivor being the
SKEW_SHIFT write as before), and ``make reset-random`` passed 48 of 48.
The extra bench runs under coverage and mutants only, so it was not run on
the netlists.

The review of the change found one case that still fails, with
``test_mode`` high (design review R1): the bypassed first synchronizer
rises with ``apb_rst_n``, so a pulse while ``clk`` is stopped never reaches
the second. The interface specification now limits its reset rules to
``test_mode`` low, and the design is unchanged there.

Run release-14
--------------

Run release-14 started from a clean clone with an empty build folder at
9a5eb87 and ran ``make signoff RECORD=1`` on both kits, four threads each.

IHP's timing repair after the tree reached +0.045 ns, and the removal of
chained rebuffer cells that follows it (46 cells) took the selector's
``lane_busy`` paths to -0.252 ns. The second repair, without buffers,
brought them only to -0.187 ns, and the routed layout read:

::

   lane_busy[1] -> u_selector/sel_phase[12]   -0.176 ns   (slow, flow's extraction)
        8    0.047    0.727    0.611    6.596 ^ u_selector/_1398_/Y (sg13g2_o21ai_1)

The kit has one size of ``o21ai``, so the ECO's sizing reached -0.073 ns and
the stage stopped. The ECO stage now copies such a gate for the half of its
loads with the least slack (``eco_stage.rst`` describes the stage). A first
try also copied buffers and, once routed, took the estimator's update paths
from +0.021 ns to -0.090 ns, since the copies of the broadcast buffers
loaded the flop ahead of them. With logic gates alone, one copy and 14
resized cells closed the stage at +0.033 ns, and sign-off read the same.
ASAP7's routed layout had nothing to repair.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ASAP7 release-13
     - ASAP7 release-14
     - IHP release-13
     - IHP release-14
   * - setup WNS, slow corner, func
     - +37.9 ps
     - +35.9 ps
     - +0.055 ns
     - +0.033 ns
   * - hold WNS, worst corner
     - +1.8 ps
     - +4.3 ps
     - +0.019 ns
     - +0.035 ns
   * - port register spread
     - 19.4 ps
     - 21.9 ps
     - 0.160 ns
     - 0.146 ns
   * - clock network power, typical
     - 3.70 mW
     - 3.72 mW
     - 16.86 mW
     - 17.02 mW
   * - power, typical
     - 35.99 mW
     - 36.06 mW
     - 124.46 mW
     - 124.77 mW
   * - placed cells
     - 60,997
     - 61,158
     - 67,465
     - 67,344
   * - cells from the ECO stage
     - none
     - none
     - none
     - 14 resized, 1 copied
   * - static IR drop
     - 1.38%
     - 1.30%
     - 1.50%
     - 1.52%

On IHP every sign-off check passed except the comparison of the hand-off
views with the committed ones, which still held release 1.3's, and our own
checks passed. ``make handoff`` passed on IHP, with the largest pessimism of
the models 9.8 ps (bound 10.9 ps), and its abstract equals release 1.2's in
outline, notch and pins.

On ASAP7 two checks failed besides the views:

::

   FAIL  rtl          2 of 5 items passed, 887 s
        fail outputs: 24 of 255 outputs differ from the RTL: apb_pready, m_axis_tvalid, apb_prdata[0], ...
        fail resets: 3 of 7656 registers' resets and sets differ from the RTL: u_apb_reset_clk_sync.second_stage, u_apb_reset_sync.second_stage, u_clk_reset_sync.second_stage
   check_clock_slew: RESULT SS func: 8836 pins, worst 105.8 ps at clock_u_control_u_config_copy_u_copy_gate_gate_l1_0/A, SDC limit clk 85.0 ps, apb_clk 85.0 ps, 20 over
   check_clock_slew: RESULT TT func: 8836 pins, worst 98.1 ps at g_lane[12].u_lane/u_skew_gate/gate/CLK, SDC limit clk 85.0 ps, apb_clk 85.0 ps, 9 over, typical bar 60.0 ps, 27 over

The clock slew miss is release 1.3's, on the same nets. The ``rtl`` check
compares the final netlist with the RTL register by register. It flags the
second stages of all three reset synchronizers, whose ASAP7 cells are set
flip-flops read through QN, and everything behind them. We ran the same
check on scratch copies:

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``rtl``
   * - release-14, floorplan database (before scan)
     - fail, the same three resets, 2 outputs
   * - release-14, placed database
     - fail, as the final one
   * - release-14 final, with the new synchronizer's instance renamed in
       the RTL and the netlist
     - fail, as before
   * - release 1.3's RTL (0a24421), synthesized again, floorplan database
     - pass

``equiv`` (final netlist against synthesis) and the gate-level runs of the
bench pass on ASAP7, and ``rtl`` passes on IHP. The cause is not found, and
the miss is listed in ``tb/pending``.

Release commit
--------------

The views of release-14 were committed in 3c1a6f1 and the clone taken on at
that commit. Its ``make signoff RECORD=1`` was stopped once the faults check
had failed on ASAP7: the two patches that only the extra bench sees made its
runs fail under coverage, which sign-off counts as an error and not as a
failing item, so no item went from pass to fail. Those two faults now run
``make apb-reset-bench`` (bd423ba), which builds and runs that bench with
Verilator, and the faults check passed 3 of 3 on both kits.

At bd423ba, in the same clone and build, ``make signoff RECORD=1`` and
``make handoff`` ran again with no stage rebuilt, leaving
``runs/signoff.csv`` and the views unchanged:

::

   SIGNOFF OPEN tisc_asap7 (not signed off): 28 passed; open: rtl; not applicable: frozen, macros, antenna, levels, record
   SIGNOFF PASS tisc_sg13g2: 30 passed; not applicable: frozen, macros, levels, record
   check_clock_slew: 126 failures                      (ASAP7; every other check of ours passed on both kits)
   asap7 handoff test: passed
   sg13g2 handoff test: passed

``signoff run --release`` at bd423ba then gave SIGNOFF PASS on
``tisc_sg13g2`` (31 passed) and SIGNOFF FAIL on ``tisc_asap7`` (29 passed,
``rtl`` failed, since a release admits no listed miss). What failed or was
not run:

- ASAP7's ``rtl`` check and our ASAP7 clock slew check, listed above.
- The extra bench was not simulated on the netlists.
- No reset test ran with ``test_mode`` high (design review R1).
