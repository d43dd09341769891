Cumbres-TISC design review
==========================

The plan was reviewed before design work by working concrete cases through
it. Each finding below has the case that fails without its fix, and the
specification carries the fix. Findings O concern ordinary operation, L
limits, errors and mode changes, and B the budgets. Findings S come from a
second review of the plan, findings E from the review of the plan for
release 1.2, which corrected STATUS by an ECO on release 1.1's layout, and
findings C from the review of the plan for release 1.3, which rebuilds the
clock networks for power, and findings R from the review of release 1.4's
change to how the ``clk`` side sees ``apb_rst_n``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - O1
     - high
     - The derivative at instant *r* comes from neighbours that carry their
       own skews. With a ramp plant from -64 codes on lane 0 to +64 codes on
       lane 12, lane 0's derivative reads 27% low, and a model of the plan
       settled 9 codes off (random plants 4 to 7 codes off).
     - The estimator scales the sample difference by G, computed from the
       coefficients that travel with the neighbours, so that d vanishes only
       at the planted skews (specification, Estimator and Gain
       compensation).
     - reference model's ramp-plant study, settling within 0.55 code,
       and ``+test=workload`` with that plant
   * - O2
     - medium
     - The loop settles near the planted skew divided by the differentiator's
       gain at the stimulus frequency. At fs/4 a planted 64 codes settled
       about 10 codes high, and the error passes one code from about 0.05 fs
       with TAPS 3 and 0.13 fs with TAPS 5.
     - The stimulus of the sustained test is near full scale and below
       0.03 fs, and the skew step is sized for the slope of that band
       (specification, Stimulus and convergence).
     - reference model runs at TAPS 3, 5 and 7 with that stimulus, and
       ``+test=workload``
   * - O3
     - high
     - Samples -3, -1, 1, 3, 5 give D = 2, and with a coefficient of +64 the
       product is exactly 0.5. Rounding the product to even gives an output
       of 1, while rounding 1 - 0.5 once gives 0. About one output in 2^17 is
       one LSB off.
     - The product keeps its fraction. The output is rounded once, half to
       even, after the subtraction and then saturated.
     - ``+test=rounding`` with those samples at +64 and -64, and the
       bit-exact comparison of every valid word in ``+test=workload``
   * - O4
     - medium
     - Taps of -1, 8, 0, -8, 1 over 12 read in time order give D = -1 on a
       rising ramp. The corrector then adds the skew, and a lane planted at
       +64 reads -64.
     - The taps are given by slot offset, so D is positive on a rising ramp
       and a late lane has a positive coefficient.
     - ``+test=ramp_sign``
   * - L1
     - high
     - Every flop resets synchronously, but a gated group sees no edge while
       its gate is closed. From the all-ones start of gate-level simulation
       the accumulators stay at -1, and in four-state simulation at X. A
       mid-traffic ``rst_n`` clears only the lanes whose gates happen to be
       open, and the sum of the skew accumulators moves by 40 codes.
     - Each gate's enable is ORed with its group's reset, and the reset
       synchronizer holds the reset for two edges after release, so every
       gated group sees it.
     - signoff's gatesim from random and all-ones starts, the four-state
       reset simulation, and ``+test=reset_clk``, which checks every
       accumulator after a mid-traffic reset
   * - L2
     - high
     - Lane 3's skew coefficient is overridden to 0 while its planted skew is
       +40. Its accumulator climbs to +127 and clips while its partners keep
       falling. After the release the accumulators keep a sum of -393 codes
       and every lane settles 30 codes off.
     - An update is applied to both lanes of the pair or to neither. It is
       skipped when either lane is overridden, when either accumulator would
       leave its range, and while the words are invalid, so the sums never
       change.
     - ``+test=override``, with the override held until the accumulator
       would saturate, then released and followed by convergence, and an
       assertion that the sums never change
   * - L3
     - medium
     - Configuration reaches the ``clk`` side only on a write. After
       ``rst_n`` alone the ``clk`` copy returns to its defaults while APB
       still reads the written values, for example a latency of 5, and the
       shuffle uses the wrong selection words.
     - The ``clk`` copy resets to the defaults, and the APB side resends the
       whole configuration after either reset. Accesses that need the
       ``clk`` side end with ``apb_pslverr`` until the resend is
       acknowledged.
     - ``+test=reset_clk``, ``+test=reset_apb`` and ``+test=reset_both``,
       each in mid-traffic with a non-default latency and overrides, with an
       access in the first cycle after the reset ends
   * - L4
     - medium
     - ``rst_n`` falls just after an edge. The region's reset register takes
       it at the next edge and R12 at the one after, so ``m_axis_tvalid``
       stays high for two cycles (10.9 ns on IHP) with the reset asserted.
     - ``m_axis_tvalid`` is the R12 valid bit ANDed with the reset
       synchronizer's output, which falls as soon as ``rst_n`` is asserted.
       The path is bounded in the SDC with its reason.
     - an assertion in every testbench run that ``m_axis_tvalid`` is low in
       every cycle in which ``rst_n`` is low, and ``+test=reset_clk``
   * - B1
     - medium
     - 100 x 95 um less the notch is 8,708 um2, so 5,000 um2 of cells is
       already at 57% before 8 to 24% of growth (IHP 51% before 15 to 20%).
     - The notched core is sized from the scan netlist's cell area, the
       growth and the utilization target, and the bounding box is 12/11 of
       it (specification, Outline).
     - the utilization script on the placed and the final layouts, and the
       run record of the first synthesis
   * - B2
     - medium
     - The budget table left out setup time and derate. The IHP pick, about
       12 logic levels and 640 um of wire round the notch, needs about
       3.22 ns against 3.10 ns.
     - The budgets are restated after setup time and derate (specification,
       Stage budgets). The codes and masks are registered a cycle early, so
       only the AND-OR over the busy bits, the 3:1 multiplexer and the reset
       gate follow the port.
     - placed timing of the ``lane_busy`` to ``sel_phase`` register paths at
       the slow corner, in the first placement's run record, then sign-off
       slack
   * - B3
     - medium
     - The locked cell counts (90,000 and 60,000) are twice the estimates,
       so the size check passes a design far above the planned size.
     - Not adopted. The locked count is a ceiling at twice the estimate,
       because synthesis settings alone move the count by half. The planned
       sizes stay 45,000 and 30,000, TAPS is set from the first synthesis,
       and area is held by the utilization script and, from RTL freeze, by a
       locked goal on the die area.
     - the first synthesis's cell count in runs/, and the utilization script
   * - B4
     - medium
     - ASAP7's technology LEF has the OVERLAP layer commented out. An
       abstract that draws the notch on it names a layer that the kit lacks,
       and the chip sees a full rectangle over the phase generator.
     - The ASAP7 hand-off adds a one-layer technology LEF supplement of our
       own, and the integration notes give the notch's coordinates.
     - ``scripts/handoff_test.tcl`` in ``make handoff``, which reads the
       stock technology LEF, the supplement and the abstract in OpenROAD and
       finds the notch open on OVERLAP and on every layer at the frozen
       coordinates (passes on both kits in run release-8), and
       ``make handoff-bad``, in which it refuses an abstract without the
       notch
   * - S1
     - high
     - After convergence the input goes flat with a few LSB of lane noise.
       d then carries only noise, and its mean, signed by a derivative that
       is noise too, pulls each pair of skew coefficients together until the
       learned skews are gone.
     - Skew updates are skipped while ``|D_r|`` is below 256 times
       MIN_SLOPE.
     - ``+test=flat_noise`` and the reference model's flat-input study
   * - S2
     - high
     - After an APB reset or at power-up the defaults carry a latency of 3
       while the converter's is 5. Without a RUN bit that resets to 0, the
       stream is marked valid while the shuffle uses the wrong selection
       words.
     - RUN resets to 0 and is sent in the same transfer as the latency. The
       settle counter marks the samples invalid after every change of the
       latency or RUN.
     - ``+test=reset_apb`` and ``+test=latency``
   * - S3
     - medium
     - The coefficients are the accumulators' upper bits, which rounds
       towards minus infinity. Accumulators that start at zero give
       coefficients half a code low on average, which takes half of the
       one-code margin.
     - Every accumulator resets to half a coefficient LSB.
     - the convergence check of ``+test=workload`` over a window of cycles,
       and the reference model's bias study
   * - S4
     - medium
     - ``apb_pready`` comes from a register whose reset arrives through the
       region register. In the cycles after ``apb_rst_n`` is asserted a
       write can complete with OKAY and then be lost to the reset.
     - ``apb_pready`` is ANDed with the output of the APB reset
       synchronizer, and the slave serves an access that is still waiting
       when the reset ends.
     - ``+test=reset_apb``
   * - S5
     - medium
     - ``apb_rst_n`` is asserted while the ``clk`` side is loading a
       configuration transfer. The APB registers return to their defaults
       while the held data is being copied, so the copy can take a mix of
       old and default bits, and of bits that were changing at its edge. The
       settle counter restarts on the mixed latency, and the stream can be
       marked valid for a few cycles before the resend of the defaults
       arrives.
     - Fixed after the freeze. The ``clk`` side has its own reset
       synchronizer of ``apb_rst_n``, loads no configuration while it is
       asserted, and holds the stream (``m_axis_tvalid`` low, words in
       flight dropped) and the estimator updates from the third ``clk`` edge
       after the assertion, through a second synchronizer, until the resend
       has been loaded, which overwrites every copy register.
     - ``+test=reset_apb_transfer`` at both kits' clock ratios and at 1.35
       ``clk`` periods: ``apb_rst_n`` in each ``clk`` cycle of a
       configuration load and of an accumulator read
   * - E1
     - high
     - The correction is made in ``rtl/``. make then no longer rebuilds
       release 1.1's database, and the base levels' ``rtl`` and ``equiv``
       checks compare release 1.1's layout with RTL that it does not
       implement.
     - ``rtl/``, ``tb/`` and every flow stage stay as in release 1.1. The
       correction is a patch in ``eco/``, which make applies to a copy under
       ``build/eco/source``. The ECO levels' design files list the copy, and
       their reference netlist is the copy's synthesis.
     - Run release-10: the base levels are built from the unchanged sources
       and signed off, and the ECO levels' ``equiv`` and ``rtl`` pass
       against the patched copy
   * - E2
     - medium
     - The base is rebuilt in the release run. Any drift from release 1.1
       (an input that changed unnoticed, another tool state) would put the
       ECO on a start that was never released.
     - The release run signs the base off as well, and every figure of its
       report.json is compared with release-9's.
     - Run release-10, base figures against release-9 in
       ``runs/eco_status.rst``
   * - E3
     - medium
     - The ECO's cells share the prefix ``eco_`` of the timing ECO's repair
       cells, and fill taken out and put back is counted with them, so the
       size of the correction can't be read from the layout.
     - The ECO's instances and nets start with ``eco_status_``. The stage
       writes its own lists of cells (gate, diodes and fill) and of nets,
       and the records give sign-off's ``cells_added`` with fill counted
       apart. The ECO levels' goals bound the frozen figures.
     - Run release-10, frozen figures and the stage's lists in
       ``runs/eco_status.rst``
   * - C1
     - high
     - A clock gate hung at the leaf drivers' level makes its registers late
       by the gate and its subtree. On IHP ``apb_clk``, 344 of 398 registers
       sit behind one gate, so the free APB port registers would lie about
       0.47 ns before the mean. On IHP ``clk`` the mean moves about 48 ps,
       which takes ``lane_busy`` to ``sel_phase`` from +31 ps to about
       -17 ps.
     - Gates are placed in the tree by arrival. A gate takes its clock as
       many stages above the leaf drivers as its subtree is deep, then one
       stage higher or lower while its registers' mean at the slow corner
       differs from its region's free registers by more than half a stage.
       The clock tree stage reports the free and gated means of every region
       at both corners and stops when a port register of either clock leaves
       the spread.
     - The clock tree stage's report in runs release-11 to release-13
       (``runs/clock_network.rst``), where both kits' port registers lie
       within the spread at both corners. The case itself showed in trial
       tree-2: 63 ps on ASAP7, 0.27 ns on IHP. On the final layouts of run
       release-13, sign-off's clocks check passed on both kits, with the port
       registers 19.4 ps (ASAP7) and 0.160 ns (IHP) from the mean.
   * - C2
     - medium
     - A clock slew limit derived from the flops' sensitivity can't bound
       the tree. SDFHx1 at SS loses 6 ps between 20 and 95 ps of clock
       slew, while sign-off holds clock pins to 60 ps (ASAP7) and 150 ps
       (IHP) at the typical corner.
     - The SDC's ``-clock_path`` limit is sign-off's typical bar carried to
       the slow corner by the leaf buffers' ratio, with a margin: 85 ps and
       0.20 ns (specification, Clocking). Our own check reads every clock
       network pin at every corner and mode against that limit, and the
       typical corner against 60 ps and 150 ps as well.
     - ``scripts/check_clock_slew.py`` in ``make signoff``, with its bad
       case (a leaf buffer swapped to the kit's weakest) in ``make
       checks-bad``. It was run on release 1.2's layouts with these limits,
       where it failed only on the clock port nets, which the root buffer now
       keeps short. On run release-13 it passed on IHP (worst 187.1 ps at
       slow, 127.2 ps at typical) and failed on ASAP7: 18 pins over 85 ps at
       SS and 27 over 60 ps at TT, on the lane band's top net, which drives
       the 24 lane gates, and on two gates' outputs, up to 109.9 ps. Sign-off's
       figure at the registers' clock pins was 50.7 ps. Run release-14,
       with the same tree stage: IHP passed (181.4 ps, 118.6 ps), and ASAP7
       failed on the same nets (20 pins over 85 ps at SS, 27 over 60 ps at
       TT, up to 105.8 ps). Run release-15, with the clock gates sized by
       the tree stage: ASAP7 passed (67.8 ps at SS, 47.8 ps at TT, 39.6 ps
       at FF), and IHP's layout was rebuilt unchanged.
   * - C3
     - note
     - The stock tree's 1,495 cells on IHP, mostly sg13g2_buf_16, held about
       6% of the cell area, so utilization falls to about 47.0% to 47.5% in
       the frozen outline, at the floor of our floorplan check's band (47%
       to 53% on the final layout).
     - The outline stays. A figure below the band would stay a listed miss
       with its cause.
     - Our floorplan check on the final layouts of run release-13: 47.4% on
       IHP (band 47% to 53%) and 50.2% on ASAP7 (band 49% to 55%), both
       inside. The IHP tree has 1,286 cells, 1,021 of them sg13g2_buf_2.
   * - R1
     - low
     - ``test_mode`` high, ``clk`` stopped while a write's request sits in
       the ``clk`` side's synchronizer, and an ``apb_rst_n`` pulse of two
       ``apb_clk`` periods before ``clk`` starts again. The bypassed first
       synchronizer rises with ``apb_rst_n``, so the second never sees the
       pulse. The first edge loads the abandoned write with RUN set, and
       ``m_axis_tvalid`` stays high into the resend's RUN = 0.
     - Not changed in the design. ``test_mode`` bypasses every reset
       synchronizer and is held low in functional use. The interface
       specification now says that its reset rules hold with ``test_mode``
       low, and the specification says why.
     - Not tested. No reset test runs with ``test_mode`` high (verification
       plan, What is not covered).
   * - R2
     - note
     - Also with ``test_mode`` high and ``clk`` running, the second
       synchronizer releases at the second edge after the release, so a
       load can come at the third, against the fourth edge that the
       documents gave.
     - As R1.
     - As R1.
   * - R3
     - note
     - The specification gave the stability of the APB registers at a load
       in the first ``clk`` edge after the assertion as "they reset two
       ``apb_clk`` edges after the assertion at the earliest". At a clock
       ratio of 0.68 that second edge can come before the first ``clk``
       edge. The registers are stable for another reason: a load needs the
       request high, and then the defaults are written at the third
       ``apb_clk`` edge, at least two ``apb_clk`` periods after the
       assertion.
     - The specification gives that reason.
     - The review's trace, and ``reset_apb_transfer`` at ratios 1.35 and
       5.6 (both kits), which asserts ``apb_rst_n`` in each ``clk`` cycle of
       a load.
   * - R4
     - note
     - The interface specification's row for both resets gave as the reason
       for holding ``rst_n`` until ``apb_rst_n`` has been asserted for two
       ``apb_clk`` periods that the ``clk`` side could load the APB side's
       unknown request and data. The first synchronizer blocks every load
       from the assertion of ``apb_rst_n``, so it cannot.
     - The rule stays and the reason is dropped.
     - ``reset_both`` and the runs from a random start, which keep the rule.

Lesser doubts
-------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Doubt
     - Decision
   * - ``rst_n`` may have to last about four ``apb_clk`` periods so that the
       APB side sees it.
     - Not needed. The CONFIGURED flag stays clear until the resend has
       arrived, so the APB side sees it however short the reset was.
   * - After an APB reset the APB side's view of the ``clk`` side must start
       as not ready.
     - The synchronized CONFIGURED flag resets low and a resend is pending
       after the APB reset, so accesses that need the ``clk`` side end with
       ``apb_pslverr`` until the resend is acknowledged.
   * - A read-hold register cleared by ``rst_n`` between acknowledge and
       capture could return data with OKAY.
     - The read-hold register has no reset, and a read in flight when the
       synchronized CONFIGURED flag falls ends with ``apb_pslverr``.
   * - The constant reset word of ``sel_phase`` may name a busy lane as the
       spare.
     - Accepted for the first word after reset, which is the reset word.
       The registered *k*, *r* and *a* reset too, so the next word already
       follows ``lane_busy``.
   * - The 14-bit saturation may be unreachable.
     - It is, by the bound in the specification (Correction). The
       saturation stays. Its branches are never reached and count among the
       uncovered branches, which stay within the coverage bar, so no
       exclusion is listed.
   * - Two flat placements in CI may exceed the 20-minute aim.
     - The flow runs both kits side by side, each with its own pinned
       threads.
   * - The corrector column may need about 45% of the ASAP7 width.
     - The first placement sets the column's width, and the centre takes the
       rest.
   * - On ASAP7, M6 and M8 run the same way, so the mesh is joined through
       via stacks, where the V6 cut pitch matters.
     - The M8 straps are placed over M6 straps and joined by via stacks with
       the cut pitch that the V6 spacing rule needs.
   * - If the flow's SDC holds ``test_mode`` at 1, shift-mode hold behind the
       clock gates is not repaired.
     - The flow's SDC leaves ``scan_en`` free and holds ``test_mode`` at 0,
       its value in every mode, and the sign-off modes set both by case
       analysis.
   * - A busy lane still gets an instant from the rotation.
     - Accepted. The requirement restricts only the spare role, and the
       converter needs every lane in every cycle.
