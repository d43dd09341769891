Sign-off's rtl check on ASAP7 (release 1.4)
===========================================

In run release-14 sign-off's ``rtl`` check, which compares the final netlist
with the RTL, failed on ``tisc_asap7`` and passed on ``tisc_sg13g2``:

::

   fail outputs: 24 of 255 outputs differ from the RTL: apb_pready, m_axis_tvalid, apb_prdata[0], ...
   fail registers: 1620 of 7881 registers' next states differ from the RTL: g_lane[0].u_lane.region_reset, ...
   fail resets: 3 of 7656 registers' resets and sets differ from the RTL: u_apb_reset_clk_sync.second_stage,
     u_apb_reset_sync.second_stage, u_clk_reset_sync.second_stage

``equiv`` (final netlist against synthesis) and ``gatesim`` passed. The three
registers named are the second stages of the reset synchronizers. The ASAP7
wrapper builds each as a flip-flop that ``rst_in_n`` sets through SETN and
that is read through QN, so its state is the inverse of the RTL's
``second_stage``. The wrapper is unchanged since release 1.3.

What changes the verdict
------------------------

Each experiment below synthesized the RTL named with the flow of 0e23b7b,
built the floorplan database (no scan) and ran ``signoff run --only rtl`` on
it (signoff 1.6d).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``rtl`` on the floorplan
   * - release 1.3 (0a24421)
     - pass, 8,563 registers proved
   * - release 1.4, ``m_axis_tvalid`` as in release 1.3
     - fail, the same three resets
   * - release 1.4 without the new synchronizer after ``u_apb_reset_clk_sync``
     - fail, the same three resets
   * - release 1.4 with both of the above
     - fail, the same three resets
   * - release 1.3 with the change flags and copy gate of release 1.4
     - pass
   * - release 1.3 with the acknowledge held while ``apb_rst_clk_sync_n`` is low
     - fail, the same three resets

The last change gives ``config_acknowledge`` an enable from one reset
synchronizer, and the check then reports all three, including
``u_clk_reset_sync``, whose cells and connections are the same in the
passing and the failing netlists. A verdict on a register that depends on
logic that the register does not reach is not a property of the netlist.

Small cases
-----------

``scripts/rtl_wrapped.py cases`` maps small tops through
``flow/asap7/wrappers.v`` as the flow does (Yosys, ASAP7 cells, flops keep
their names) and runs ``signoff run --only rtl`` on each:

.. list-table::
   :header-rows: 1

   * - Case (``tests/cases/``)
     - Against its RTL
     - Against the RTL with the wrappers' cells
   * - ``rtl_check_reset_sync``: the reset synchronizer alone
     - pass
     - not run
   * - ``rtl_check_sync``: the two-flop synchronizer alone
     - pass
     - not run
   * - ``rtl_check_clock_gate``: the clock gate and one register
     - pass
     - not run
   * - ``rtl_check_side_by_side``: the first two, unconnected, on one clock
     - fail
     - pass

::

   fail outputs: 1 of 2 outputs differ from the RTL: rst_sync_n
   fail registers: 1 of 4 registers' next states differ from the RTL: u_reset_case.u_reset_sync.second_stage
   fail resets: 1 of 4 registers' resets and sets differ from the RTL: u_reset_case.u_reset_sync.second_stage

Each wrapper alone matches its RTL module. Placed beside a two-flop
synchronizer (QN-read flops without reset) with which it shares only the
clock, the reset synchronizer is reported different, and the same netlist is
proved equal to its RTL once the reference holds the wrappers' cells. We
take this as a fault of the check: it misjudges a set flip-flop read through
QN when another register read through QN is in the design. In the RTL of
release 1.3 the fault did not show; the new enable of ``config_acknowledge``
brings it out.

Stand-in
--------

``scripts/rtl_wrapped.py layout`` runs the same check on the level's final
database, with the level's scan settings, against the RTL in which
``tisc_sync``, ``tisc_reset_sync`` and ``tisc_clock_gate`` are taken from
``flow/asap7/wrappers.v`` and the cells from the kit's Liberty (the clock
gate's model from ``scripts/clock_gate_cells.v``). With the small cases, which
show that each wrapper matches its RTL module, it stands in for the ``rtl``
check on ASAP7. On release-14's ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - release 1.4 (RTL of 9a5eb87)
     - pass: 255 of 255 outputs and 8,564 registers' next states proved,
       7,803 clocks and resets proved, 259 s
   * - release 1.4 with ``tests/cases/apb_reset_unsynchronized_hold.patch``
     - fail: ``m_axis_tvalid`` and 1,715 registers' next states differ,
       196 s

The failing run is the stand-in's bad case, which ``make checks-bad``
repeats (``--rtl`` with a patched copy of ``rtl/``): the patch moves the
stream's hold back to the unsynchronized view, which the layout does not
have.

Sign-off at 11c35eb
-------------------

``make signoff RECORD=1`` and ``make handoff`` ran again at 0952774 and at
11c35eb on run release-14's build, and ``make checks-bad`` at 11c35eb. No
stage was rebuilt, and ``runs/signoff.csv`` and the views came out
unchanged. The lines below are from 11c35eb, where 0952774 gave the same.

::

   OPEN  rtl          2 of 5 items passed, 1270 s
   SIGNOFF OPEN tisc_asap7 (not signed off): 28 passed; open: rtl; not applicable: frozen, macros, antenna, levels, record
   SIGNOFF PASS tisc_sg13g2: 30 passed; not applicable: frozen, macros, levels, record
   rtl_wrapped: 6_final.odb matches the RTL with the wrappers' cells
   rtl_wrapped: FAIL tool: sign-off's rtl check rejects rtl_check_side_by_side against its RTL, although each
     synchronizer alone matches its RTL and the same netlist matches the RTL with the wrappers' cells
   check_clock_slew: RESULT SS func: 8836 pins, worst 105.8 ps at clock_u_control_u_config_copy_u_copy_gate_gate_l1_0/A, ..., 20 over
   check_clock_slew: RESULT FF func: 8836 pins, worst 100.7 ps at g_lane[12].u_lane/u_skew_gate/gate/CLK, ..., 10 over
   asap7 handoff test: passed
   sg13g2 handoff test: passed
   rtl_wrapped: FAIL the final netlist differs from the RTL with the wrappers' cells, see .../checks/bad/rtl_wrapped/signoff
   checks-bad: every bad case was refused

Not done
--------

- No new layout was made: the netlist of run release-14 matches the RTL, so
  there is nothing to mend in it.
- The check's own fault stays open (``tb/pending``, reason ``tool:``), and
  ``make rtl-cases`` tries it again. ``signoff run --release`` on
  ``tisc_asap7`` fails while the row is open.
- The fault was not looked for on IHP, whose wrappers use flops with Q and
  whose ``rtl`` check passes.
