Cumbres-TISC verification plan
==============================

The top-level testbench ``tb/tisc_tb.sv`` drives ``tisc`` as the converter
and software do, and compares every port in every cycle with a cycle model
of the specification in ``tb/tisc_reference.sv``. Expected values come from
the Cumbres-TISC specification, the Cumbres-TISC interface specification and,
for the arithmetic, the bit-exact reference model ``model/tisc_model.py``.
The bench does not override parameters, reach inside the design, use DPI or
write files.

Testbench
---------

The converter model answers ``sel_phase`` with samples on ``lane_data``
after the converter latency, with each lane's planted skew and offset. The
sustained tone is computed in the order that the specification gives under
Test stimulus and estimator settings, so its codes match the reference model.
Other runs use an odd ramp of slope 2, a flat level with about 1 LSB rms of
independent noise per lane, or a marker sample of 2047 on every lane.

The cycle model holds the selector, the history, the shuffle, the correctors
and the estimator with TAPS 3, as the specification sets it. We compare
``sel_phase``, ``m_axis_tvalid`` and ``m_axis_tdata`` with it at the middle of
every ``clk`` cycle.

Two kinds of event are not pinned down by the ports: the ``clk`` edge at
which a configuration transfer is loaded, and the edge at which the ``clk``
side leaves reset. For each of them we keep one model per edge that the
specification allows and drop every model that disagrees with the design.
The two synchronizer stages hold the reset for the first two edges after
``rst_n`` rises and the region registers pass it on at the third, so the
earliest edge at which the ``clk`` side may leave reset is the fourth.
No model loads anything while either of the ``clk`` side's views of
``apb_rst_n`` is asserted, that is from its fall until the fourth ``clk`` edge
after it rises, and a transfer
abandoned by ``apb_rst_n`` is never loaded afterwards. The APB side leaves
reset at its third ``apb_clk`` edge after the rise at the earliest, and its
request needs two ``clk`` edges to cross, so no model loads anything before
the second ``clk`` edge at or after that ``apb_clk`` edge either. A transfer
must be loaded before STATUS shows it done, and before the slave acts on the
next write, so a model that has not loaded it by then is dropped as well.
Models that agree on everything the future depends on are merged.

From the third ``clk`` edge after the fall of ``apb_rst_n`` until the
``clk`` side loads the resend, the models hold every sample cycle invalid and
apply no update. The words still in the pipeline at that edge are dropped as
well, because the resend clears
RUN and the stream must stay stopped until software sets RUN again.
Accumulator reads are compared with the values that each model held while the
read was served.

After ``apb_rst_n`` every accumulator read must end with ``apb_pslverr``
until the resend has ended. The end cannot be seen at the ports, but it
cannot come before the acknowledge has risen at or after the load, the
request has fallen and the acknowledge has fallen again. Each of these three
steps crosses a synchronizer of at least two stages, so we take two edges of
the receiving clock for each. A read that returns OKAY with its first access
edge before that bound drops the model, and the run fails if none is left.

All APB traffic goes through one server process. A run posts a request and
waits, and the server drives the bus, keeps an image of the APB registers and
the queue of configurations that the ``clk`` side may load, and checks every
reply against the Transfers table of the interface specification. A write
that waits across ``apb_rst_n`` is served afterwards onto the defaults. A
write that met the reset before its first access edge must have no effect.

With ``+random_start`` the bench leaves both resets high at time zero, so
the design runs for 4 to 16 ``clk`` cycles on whatever state its flip-flops
start in. The first power-up is then both resets at their minimum lengths,
as ``reset_both`` applies them, and no output is judged on a side before its
reset has fallen. The bench's own state is set at time zero. Either clock can
be stopped by a run. A stopped clock stays low and starts again at the next
rising edge of its own grid, and while ``clk`` is stopped the two cycles
after ``apb_rst_n`` in which ``m_axis_tdata`` is not judged are counted in
edges only.

Every run has a watchdog in ``clk`` cycles and ends with ``BENCH PASS`` or
``BENCH FAIL``. Sign-off takes at most twelve runs, so ``+test=`` also takes
names joined by commas, which run one after another in one simulation with
both resets and the bench's own state returned to power-up in between.

Rules checked in every run
--------------------------

- ``sel_phase``, ``m_axis_tvalid`` and ``m_axis_tdata`` equal the model in
  every cycle, and ``sel_phase`` is a legal selection word.
- ``m_axis_tvalid`` falls within 2 ps of ``rst_n`` falling and is low in every
  cycle in which ``rst_n`` is low (finding L4).
- ``m_axis_tvalid`` is low from the third ``clk`` edge after ``apb_rst_n`` is
  asserted until software has set RUN again.
- ``m_axis_tdata`` is zero while ``m_axis_tvalid`` is low, except in the two
  cycles after ``rst_n`` or ``apb_rst_n`` is asserted.
- ``apb_pready`` falls within 2 ps of ``apb_rst_n`` falling and stays low
  while ``apb_rst_n`` is low and for two ``apb_clk`` edges after it rises
  (finding S4).
- Every APB transfer has at least one wait state, and accesses to the
  ``clk`` domain end with ``apb_pslverr`` only while the ``clk`` side may be
  unconfigured.
- Where a run enables it, every valid word follows the stimulus in time
  order at the converter's own latency, within a stated margin.

Runs
----

Every run is listed in the ``bench`` section of ``designs/tisc_asap7.json``
with ``+apb_period_ns=5`` and of ``designs/tisc_sg13g2.json`` with
``+apb_period_ns=20``, except the last row below. Sign-off adds the ``clk``
period of each kit. ``rounding`` and ``ramp_sign`` run as one entry, as do
``busy_seed`` and ``latency``. The
identifiers in the last column are findings of the Cumbres-TISC design review
or sections of the two specifications.

.. list-table::
   :header-rows: 1
   :widths: 12 32 38 18

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``+test=workload``
     - The tone of the specification at the reset shifts and MIN_SLOPE. Skews
       on the ramp plant from -64 to +64 codes, offsets on whole codes within
       64 of their mean, a random latency and seed, 2% of lanes busy, 32,000
       cycles from the first valid word, a marker sample after 1,000 cycles.
     - Every word bit-exact. All skew coefficients read in turn every 450
       cycles or so. Each lane must stay within one code of its plant less the
       mean from the convergence cycle to the end, the lanes with fractional
       plants (21.33 and the like) included. Averages from cycle 16,000 within
       half a code, tighter than the specification's 0.55 code. Offsets
       within one code from cycle 16,000. Sums unchanged
       at the end. Prints ``samples_per_cycle``, ``latency_cycles`` (marker),
       ``convergence_cycles`` and ``planted_skew_codes``.
     - O1, O2, S3, and the requirement under Stimulus and convergence
   * - ``+test=rounding``
     - Odd ramp of slope +2 and -2 with every skew coefficient overridden to
       +64 and to -64 and every offset to 0.
     - Every output is a tie and rounds to the even neighbour, so it is the
       input less one or plus one. The window -3, -1, 1, 3, 5 must be seen.
       Every word bit-exact.
     - O3
   * - ``+test=ramp_sign``
     - Ramp with every skew coefficient overridden to +100 and -100, then the
       tone with lane 4 planted at +48 and lane 9 at -48.
     - On a rising ramp a positive coefficient lowers the output. Lane 4
       learns +47 to +49 and lane 9 -49 to -47, the others within one code.
     - O4
   * - ``+test=override``
     - Random plant with lane 3 at 40 codes above the mean, shifts of 5. Lane
       3 skew held at 0 and lane 7 offset at +300 for 6,400 cycles, then
       released. Lanes 5 and 8 then planted 200 codes out, late and early,
       and after them lanes 0 and 9.
     - Overridden accumulators never change. Both sums equal 13 times the
       reset values before, during and after the override and with each pair
       at its extreme codes. Convergence within one code after the release.
       Each far lane reads 127 or -128, or one code inside it, in four
       reads, and its extreme code at least once. Every word bit-exact while
       the other lanes keep converging.
     - L2, and the extreme-code rule of the estimator for skews
   * - ``+test=reset_clk``
     - Traffic with a latency of 4 to 8, a skew override and 5% of lanes busy.
       Four ``rst_n`` pulses of two ``clk`` cycles at random points, then one
       in each ``clk`` cycle of a configuration transfer and of an
       accumulator read.
     - An accumulator read and a register read in the first ``apb_clk``
       cycle after each reset. The resend is loaded and the stream comes
       back without software action. All 26 accumulators read back against
       the model after each random reset, and the sums checked.
     - L1, L3, L4
   * - ``+test=reset_apb``
     - As above with ``apb_rst_n`` pulses of two ``apb_clk`` cycles.
       Back-to-back accumulator reads from the release on, each time after
       a new SEED, so that the load of the resend shows on ``sel_phase``. A
       read and a write whose setup phase precedes ``apb_rst_n`` by zero to
       three edges. One pulse in each ``apb_clk`` cycle of a configuration
       transfer and of an accumulator read. A ``rst_n`` pulse, then
       ``apb_rst_n`` held for six cycles from after the second to the sixth
       ``apb_clk`` edge that follows, with a SKEW_SHIFT write held on the
       bus. The first edge that sees ``apb_rst_n`` comes within a quarter
       period after a ``clk`` edge.
     - The first accumulator read ends with ``apb_pslverr`` and STATUS shows
       BUSY. No accumulator read returns OKAY before the resend can have
       ended. A waiting access is served after the reset, a write with OKAY.
       The stream stops at the third ``clk`` edge after the assertion and
       stays off until RUN is written again
       after the latency. Accumulators keep their values. The ``clk`` side
       loads nothing while it sees ``apb_rst_n`` and never loads the
       abandoned resend, and the skew accumulators read back against the
       model.
     - L3, S2, S4
   * - ``+test=reset_both``
     - As ``reset_apb`` with both resets in a random order, without the
       ``rst_n`` pulse ahead of ``apb_rst_n``. ``rst_n`` is held until
       ``apb_rst_n`` has been low for two ``apb_clk`` cycles.
     - As ``reset_apb``, with the accumulators back at their reset values.
     - L3, and the row for both resets in the interface specification
   * - ``+test=reset_apb_transfer``
     - Traffic as in ``reset_clk``, then every register away from its
       default: RUN set with both enables clear, every lane's offset and
       skew overridden to non-zero values, and the other fields changed, so
       that neither this configuration nor the defaults allow an update.
       One ``apb_rst_n`` pulse in each ``clk`` cycle from the one before the
       request reaches the ``clk`` side until the APB side has dropped the
       request of a SEED write (cycles -1 to 19 on ASAP7, -1 to 14 on IHP),
       and in each ``clk`` cycle of all four phases of an accumulator read
       (-1 to 35 and -1 to 25). Every write changes the seed, so each load
       shows on ``sel_phase``.
     - No load while the ``clk`` side sees ``apb_rst_n``. No valid word from
       the fall until RUN is written again. After each pulse the first
       accumulator read ends with ``apb_pslverr``, STATUS shows BUSY, the
       resend is loaded, SEED, LATENCY and one OVERRIDE read their defaults,
       and the stream returns once the configuration and RUN are written
       again. All 26 accumulators read at the end equal their values before
       the first pulse.
     - S5, and the row for ``apb_rst_n`` in the interface specification
   * - ``+test=reset_apb_transfer,reset_apb`` at a faster ``apb_clk``
     - Both runs with an ``apb_clk`` period of 1.35 ``clk`` periods (1.2 ns
       on ASAP7, 7.4 ns on IHP), the shortest at which the resend still
       outlasts the pipeline.
     - As the two runs above.
     - the clock ratio of the interface specification
   * - ``+test=busy_seed``
     - Nothing planted, the tone. 30%, 100% and 90% of lanes busy at random,
       then the odd lanes held busy. SEED written as 0 twice, then 1 and
       0x7FFFFFFF. A ``clk`` reset released with lane 12 busy.
     - ``sel_phase`` bit-exact in every cycle, which covers the spare pick,
       the start lane when every lane is busy, state 1 for a zero seed and no
       reload for an unchanged one. Only the reset word may name a busy lane.
       Words within 3 codes of the stimulus.
     - Lane selector, Special inputs
   * - ``+test=latency``
     - Nothing planted, 5% of lanes busy. The latency stepped through 7, 1,
       8, 2, 5, 4, 6 and 3 with the updates paused, the latency in force
       written again, RUN cleared and set.
     - Exactly 11 invalid words per change, and the words after them within
       3 codes of the stimulus. No invalid word for an unchanged latency.
       Valid words never carry samples tapped with a stale latency.
     - S2, Special inputs
   * - ``+test=apb``
     - Reset values, unused bits, address bits [1:0], LATENCY 0, 9, 15 and
       0x10, every partial strobe, writes to STATUS and the accumulators,
       twelve unmapped addresses. With the stream running, writes that meet a
       transfer in flight and 40 overrides of random lanes, each followed by
       reads of that lane's accumulators.
     - Data, ``apb_pslverr`` and wait states as the Transfers table gives.
       Every RW register, the thirteen OVERRIDE registers included, reads
       back its own value after the writes to the others. STATUS reads 0x2
       when idle and shows BUSY right after a write. A write during a
       transfer waits. At least one override load meets an update of its own
       lane at the same edge.
     - Transfers, Requests that meet
   * - ``+test=flat_noise``
     - Random plant, shifts of 5. After convergence a flat input with about
       1 LSB rms of noise for 30,000 cycles, then MIN_SLOPE 0 for 1,000
       cycles, then the tone with MIN_SLOPE 4095.
     - No skew accumulator moves on the flat input and every skew coefficient
       stays within one code. Offsets stay within one code. With MIN_SLOPE 0
       the noise moves the skews. With MIN_SLOPE 4095 nothing moves.
     - S1
   * - ``+test=offset_range``
     - Flat input with noise, skew updates off, OFFSET_SHIFT 4. Lane 2
       planted 2,500 LSB below the others, which clips it at -2048, and every
       other lane busy. After a ``rst_n`` pulse, lane 10 planted 2,500 LSB
       above the others and every other lane busy.
     - The far lane is the spare in every cycle and reaches offset code
       -2048, then 2047, and holds it exactly in three reads while every
       update pushes it further out. Offset sums unchanged. Every word
       bit-exact on the way out.
     - the extreme-code rule of the estimator for offsets

Runs from a random start
------------------------

The runs below are built with Verilator's random initialization
(``--x-assign unique --x-initial unique``) and started with
``+verilator+rand+reset+2 +verilator+seed+N +seed=N +random_start``, so every
flip-flop, latch and synchronizer of the RTL starts from its own random value.
The build also takes ``-fno-inline``, because with inlining Verilator starts
a register that drives a slice of a wider port (the accumulators,
``m_axis_tdata``) at zero. Each run prints how many bits of ``sel_phase``,
``m_axis_tdata`` and ``apb_prdata`` are set at time zero, and none may be
zero. Each test takes seeds 1 to 4 at the clocks of both kits (``clk``
0.8888 ns and ``apb_clk`` 5 ns, ``clk`` 5.464 ns and ``apb_clk`` 20 ns).
They are not in the sign-off lists.

After the random power-up and after every reset of the first two runs, the
bench checks the following.

- An accumulator read set up in the first ``apb_clk`` cycle after the release.
  After ``apb_rst_n`` it must end with ``apb_pslverr``, and the STATUS read
  that follows must give 0x1. After ``rst_n`` alone it may end either way.
- Every RW register, the thirteen OVERRIDE registers included, reads its reset
  value after ``apb_rst_n`` and keeps its value after ``rst_n`` alone. An
  unmapped address ends with ``apb_pslverr``.
- STATUS reads 0x2 once the resend has ended, and all 26 accumulators read
  back against the model. After both resets they must read 0x000800 and
  0x008000 exactly.
- The stream stays off after ``apb_rst_n`` until RUN is written again, and
  returns without software action after ``rst_n`` alone.
- The rules of every run hold throughout, from the fall of each reset.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Run
     - Drives
     - Checks
   * - ``+test=reset_minimum``
     - Traffic as in ``reset_clk``, then twice in turn a ``rst_n`` pulse, an
       ``apb_rst_n`` pulse and both resets, each at its minimum length and
       at a random point. Before the last two every register is written away
       from its default, as in ``reset_apb_transfer``.
     - As listed above, after 7 resets.
   * - ``+test=reset_clock_stop``
     - Traffic as above, then three times a ``rst_n`` pulse with ``apb_clk``
       stopped from 2 to 10 ``clk`` cycles before the fall until 0 to 12
       ``clk`` cycles after the release, and an ``apb_rst_n`` pulse with
       ``clk`` stopped from 1 to 3 ``apb_clk`` periods before the fall until
       0 to 4 periods after the release.
     - As listed above, after 7 resets.
   * - ``reset_clk``, ``reset_apb``, ``reset_both`` and
       ``reset_apb_transfer``
     - As in the sign-off lists, from the random power-up.
     - As in the sign-off lists, and the list above after the power-up.

APB reset seen from clk
-----------------------

``tb/tisc_apb_reset_tb.sv`` is a second bench of ``tisc`` for how the
``clk`` side sees ``apb_rst_n`` (interface specification, Resets). Sign-off
runs it as an extra bench under coverage and mutants, at the product ratio
and at a fast ``apb_clk``, and the lowest ratio for ``resend_after_stop``.
Each of its three runs fails on a copy of the RTL with one of the mends of
release 1.4 undone, by the patches ``tests/cases/apb_reset_*.patch``, which
sign-off's faults check plants. Under coverage a failing run is an error and
not a failing item, so for the two patches that only this bench sees, the
faults check runs ``make apb-reset-bench``, which builds the bench with
Verilator and runs its three tests at ``apb_clk`` periods of 5 ns and 1.2 ns
against the ASAP7 ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Run
     - Drives
     - Checks
   * - ``+test=tvalid_edges``
     - Lane 5 at +2047 and every other lane at -2048 and busy, so lane 5 is
       the spare of every pair and each offset update raises its
       accumulator by the largest step, 4,095. Skew updates off. Six
       ``apb_rst_n`` pulses of 2 to 4 ``apb_clk`` cycles, each at a random
       point of a ``clk`` cycle at least 50 ps from both clocks' edges.
     - Every change of ``m_axis_tvalid`` falls in the time step of a rising
       ``clk`` edge. The words after the first and second edges are valid,
       and from the third edge ``m_axis_tvalid`` is low and
       ``m_axis_tdata`` zero until RUN is written again. STATUS reads 0x1
       until it reads 0x2. Lane 5's offset accumulator grows by 4,095 for
       every valid word up to the assertion, so the updates stop at the
       third edge, and both accumulator sums hold.
   * - ``+test=resend_after_stop``
     - Eight rounds: SEED 0x11111111 loaded with the stream running, then a
       write of SEED 0x22222222. ``apb_rst_n`` is asserted and ``clk``
       stopped 1 to 2.25 ``clk`` periods after the edge at which
       ``apb_pready`` rises, before the request is loaded. Release after 3
       ``apb_clk`` cycles, ``clk`` again 4 to 8 cycles later.
     - STATUS reads 0x1 until it reads 0x2, and 0x2 not before the fifth
       ``clk`` edge after the release. ``sel_phase`` follows the sequence of
       SEED 0x2F6A5C31 for 300 words from an alignment no earlier than the
       resend's first possible load. The stream stays stopped, and both sums
       hold.
   * - ``+test=copy_in_reset``
     - As above, but ``apb_rst_n`` is asserted 2.75 to 3.5 ``clk`` periods
       after that edge, once the ``clk`` side has loaded SEED 0x22222222,
       and ``clk`` stops before its next edge. Even rounds start ``clk``
       again 3 ``apb_clk`` cycles into the reset and release it one cycle
       later, odd rounds release first and start ``clk`` 0.2 to 4 cycles
       after.
     - ``sel_phase`` continues the sequence of SEED 0x22222222 after the
       restart and turns to that of SEED 0x2F6A5C31 no earlier than the
       resend's first possible load. STATUS and the sums as above.

Numbers used by the checks
--------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Reason
   * - skew and offset band
     - one code of the plant less the mean
     - requirement under Stimulus and convergence
   * - average on the ramp plant
     - half a code, from cycle 16,000
     - the ramp plant is judged on the averaged coefficient, and the
       testbench's bound is tighter than the specification's 0.55 code
   * - convergence limit
     - 30,000 cycles from the first valid word
     - requirement under Stimulus and convergence
   * - invalid words after a latency change
     - 11
     - Special inputs, cycles *e + 12* to *e + 22*
   * - ``rst_n`` and ``apb_rst_n`` pulses
     - 2 ``clk`` and 2 ``apb_clk`` cycles
     - minimum lengths in the interface specification
   * - edges after ``rst_n`` rises in which the ``clk`` side may leave reset
     - 4 to 8
     - two synchronizer stages and the region registers, with margin above
   * - earliest end of a resend after its load
     - two edges of the receiving clock for each of three handshake steps
     - the four-phase handshake and its synchronizers
   * - far plants
     - 200 codes of skew, 2,500 LSB of offset
     - beyond the coefficient range from any mean
   * - stimulus margin
     - 3 codes with nothing planted, 400 codes in the workload
     - quantization, and coefficients still settling
   * - settling delay before STATUS is trusted after a reset
     - 12 ``apb_clk`` cycles
     - CONFIGURED crosses two synchronizers
   * - cycles run on the random state before the first resets
     - 4 to 16 ``clk`` cycles
     - enough for the flip-flops without reset to reach the outputs

The ``apb_clk`` period is stretched by 0.07% so that the two clocks share no
period.

Running and debugging
---------------------

Sign-off builds the bench with Verilator (``--binary --timing``) and runs
each entry of the plusargs list::

   signoff run signoff/tisc_asap7.toml --only design,bench
   signoff run signoff/tisc_sg13g2.toml --only design,bench

The build takes about 15 s on four threads, and the twelve runs take about
3 s together on each kit. ``+test=reset_apb_transfer`` is the
longest, at 59,000 ``clk`` cycles on ASAP7 and 29,000 on IHP, because every
pulse is followed by 19 register writes. ``+seed=N`` draws other random
choices. ``+debug`` shows every error, and with ``+debug_from=C
+debug_to=C`` it lists the open models at each edge and why each dropped
model disagreed.

The runs from a random start have a target of their own::

   make reset-random

It builds the bench in ``build/reset/rtl`` (about 11 s on four threads), runs
the six tests for seeds 1 to 4 on both kits' clocks, four at a time (48 runs,
about 6 s), and prints one PASS line per run that passes, with the kit, seed
and test, and one FAIL or MISS line for each kind of error. A run fails on any error, on a
crash, a missing ``BENCH PASS``, a time-out of 120 s, a port with no bit set
at time zero, or fewer checked resets than its test makes. ``RESET_SEEDS`` sets other
seeds. A miss that waits for a design change is listed in ``tb/pending``
with its test, kit and seed. It is printed on a MISS line in every run and
does not fail the target, while any other problem of the same run does, and
so does a listed run that passes.
``make reset-random-bad`` builds a copy of the RTL whose OVERRIDE registers
keep their skew values through reset, and requires the check to refuse it
with ``read of 040 returned ...``.

Reset clauses
-------------

Each clause of the reset requirement maps to the runs below. "Random" marks
the runs from a random start, which are RTL simulations only.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clause
     - ``rst_n``
     - ``apb_rst_n``
     - both
   * - alone, in mid-traffic
     - ``reset_clk``, four pulses. ``reset_minimum``, two (random).
     - ``reset_apb``, six pulses. ``reset_minimum``, two (random).
     - ``reset_both``. ``reset_minimum``, two (random).
   * - an access in the first ``apb_clk`` cycle after the reset ends
     - ``reset_clk``, accumulator and CTRL reads. Every reset of
       ``reset_minimum`` and ``reset_clock_stop`` (random).
     - ``reset_apb`` and ``reset_apb_transfer``, accumulator, STATUS and
       CTRL reads. Every reset of ``reset_minimum`` and
       ``reset_clock_stop`` (random), with STATUS read exactly.
     - ``reset_both``, and the random power-up of every random run
   * - at the minimum length of the interface specification
     - every pulse, two ``clk`` cycles
     - every pulse, two ``apb_clk`` cycles
     - ``apb_rst_n`` two ``apb_clk`` cycles, ``rst_n`` until then and at
       least two ``clk`` cycles
   * - from a random start state
     - not run alone, see below
     - not run alone, see below
     - the power-up of every random run, 48 runs
   * - in each cycle of a transfer between clocks
     - ``reset_clk``, each ``clk`` cycle of a configuration transfer and an
       accumulator read, also from a random start
     - ``reset_apb``, each ``apb_clk`` cycle, and ``reset_apb_transfer``,
       each ``clk`` cycle, also from a random start
     - ``reset_both``, each ``apb_clk`` cycle, also from a random start
   * - the other clock stopped
     - ``reset_clock_stop``, three pulses with ``apb_clk`` stopped
       (random)
     - ``reset_clock_stop``, three pulses with ``clk`` stopped (random)
     - not applicable

A reset of one side alone is never applied straight to a random state of
the other side. The interface specification describes a reset of one domain
while the other runs configured, so from an unknown state both resets are
the only start. A one-sided reset therefore meets random values only in the
flip-flops without a reset (synchronizers, acknowledges, the read hold
register and the data path) that have not been written since time zero.

Faults found by these runs
--------------------------

The first ``reset_apb_transfer`` runs failed on both kits and found three
faults of the first S5 fix. The runs that follow were made at other
``apb_clk`` periods with the ASAP7 ``clk`` and seeds 1 to 4, and repeated at
the IHP ``clk`` for the second row.

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - Fault
     - Case
     - ``apb_clk`` period
     - State
   * - ``sel_phase`` frozen
     - ``apb_rst_n`` falls between the load edge of a transfer that changes
       the seed and the second-cycle copy. The copy gate stayed closed, so
       the seed flag of the selector stayed set and the LFSR reloaded the
       seed at every edge until the resend.
     - every ratio tried, 0.68 to 5.6 ``clk`` periods
     - fixed, the seed flag falls at the edge after the load, with no copy
   * - valid words of zeros
     - The resend is loaded less than twelve cycles after the fall, so words
       of sample cycles before the fall left with ``m_axis_tvalid`` high,
       after R12 had loaded zeros, while RUN was clear.
     - 1.3 ``clk`` periods and below
     - fixed, the valid bits from R6 on are cleared while the stream is held
   * - resend lost
     - The acknowledge of the abandoned transfer reaches the APB side after
       it has left reset and started the resend, which then ends without a
       load. STATUS reads 0x2 while the ``clk`` side keeps the old
       configuration and holds the stream.
     - 0.56 ``clk`` periods and below
     - outside the clock ratio that the interface specification allows

After the fixes every run passes on both kits, both ``reset_apb_transfer``
entries included.

The runs from a random start found one fault in release 1.1. After
``apb_rst_n`` alone the interface specification gives STATUS as 0x1 until the
resend of the defaults has been acknowledged. Release 1.1 read 0x3 (BUSY and
CONFIGURED), because CONFIGURED was the ``clk`` side's flag, which only
``rst_n`` clears, and its synchronizer on ``apb_clk`` has no reset. It was
seen in all 16 runs of ``reset_minimum`` and ``reset_clock_stop`` on both
kits, which ``tb/pending`` listed. Release 1.2 corrected it by an ECO on
release 1.1's layout, and release 1.3 carries the correction in ``rtl/`` and
``tb/``.

STATUS correction
-----------------

CONFIGURED is now the complement of the accumulator-read refusal: the
synchronized flag, with no resend owed or in flight. The bench checks every
STATUS read exactly:

- STATUS never reads 0x0, and reads 0x3 only while a write's transfer can
  be in flight, so 0x3 is refused during every resend.
- After ``apb_rst_n``, alone or with ``rst_n``, STATUS reads exactly 0x1
  from the release until the resend can have ended, with the bound used for
  accumulator reads. The read after the first access reads 0x1 exactly in
  ``reset_apb``, ``reset_both`` and ``reset_apb_transfer`` as well.
- After ``rst_n`` alone the first STATUS read gives 0x1 or 0x2. Once
  CONFIGURED has read low, STATUS reads exactly 0x1 until the resend can
  have ended.
- While the ``clk`` side is configured CONFIGURED reads high. It reads
  exactly 0x2 when idle, and 0x3 right after a write that met a transfer in
  the ``apb`` run.

This bench changes only where the ``clk`` side's view of ``apb_rst_n``
moved in release 1.4, and new tests go into new files. On release 1.1's RTL
it failed in every one of the 48 random runs (release 1.2's records). At
commit a45c593, ``signoff run ... --only lock,design,bench,coverage,mutants``
passes on both kits with every mutant caught but one control mutant (number
93 in that draw, see below),
and ``make reset-random`` passes 48 of 48 runs with nothing listed in
``tb/pending``.

Sign-off's gate-level runs repeat the bench's twelve runs, which leave out
``reset_minimum`` and ``reset_clock_stop``. ``make checks-KIT`` therefore runs
those two tests at seed 1 on the final netlist, the one that the scan flush
writes from the database, with the kit's cells from Liberty and every variable
random at the start (``scripts/reset_random.py --netlist``). ``make
checks-bad`` runs ``reset_minimum`` on the netlist of the reset check's own bad
case, a placed ASAP7 netlist whose ``apb_pslverr`` flop has lost its reset,
and must see it refused.

What is not covered
-------------------

- Only TAPS 3 is simulated, because the bench does not override parameters.
- The 14-bit output saturation cannot be reached, as the specification shows
  under Correction.
- The offset extreme codes are checked on a flat input only, because the far
  lane's samples clip at the converter's range.
- Simulation has no metastability, so the mixed copy of finding S5 cannot
  arise. ``reset_apb_transfer`` checks the ports that such a copy would
  reach. The one cycle in which the APB registers still change after the
  fall of ``apb_rst_n`` (the SKEW_SHIFT write held on the bus in
  ``reset_apb``) falls inside the window in which the ``clk`` side loads
  nothing, so it is seen at no port at any ratio. The control mutant that
  takes that write into SKEW_SHIFT (``write_now`` stuck at 1 there), therefore survives on both kits. We found no
  legal stimulus that shows it, and the only ones that would (a shorter
  ``apb_rst_n`` or ``test_mode`` high) are outside the interface. With the
  mutant in a copy of the RTL, the runs from a random start (seeds 1 to 8 on
  both kits' clocks, 96 runs) show no difference at a port either.
- The end of a resend is bounded by two edges of the receiving clock for
  each step of the handshake, the fewest that the specification allows. A
  slave that serves reads up to about one edge per step before its resend
  has ended therefore passes. The bound is applied after ``apb_rst_n``
  only. The control mutant that ends the resend's flight early
  (``config_releasing && !config_acknowledge_sync`` stuck at 1) is caught on
  both kits.
- The random start is simulated on the RTL at four seeds and on the final
  netlists at one seed, in ``reset_minimum`` and ``reset_clock_stop`` only.
  The gate-level runs of sign-off start from random values too, but with the
  longer power-up of the other runs.
- The random state exists only at time zero. No one-sided reset starts from
  a random state of the other side, and a random run's later resets meet
  random values only where a flip-flop without reset has not been written.
- The random runs use the product clock ratios (5.6 and 3.66). The faster
  ``apb_clk`` of 1.35 ``clk`` periods is run from power-up only.
- ``scan_en`` and ``test_mode`` are held low. Scan and the reset bypass are
  left to the gate-level and scan checks.
- In ``tisc_tb`` a clock is stopped low and only around a one-sided reset,
  and it starts again after the release. ``tisc_apb_reset_tb`` also starts
  ``clk`` again while ``apb_rst_n`` is asserted. A clock that stops in
  mid-transfer without a reset is not run.
- ``tisc_apb_reset_tb`` runs under sign-off's coverage and mutant checks
  only, so it is not simulated on the netlists, and its runs are left out
  of a ``--release`` run. In ``tvalid_edges`` the far lane is in every pair,
  so the pairing of words with selection words is not exercised there, and
  skew updates are off, so its skew sum holds trivially. Each run uses the
  default seed.
- No reset test runs with ``test_mode`` high, where the reset synchronizers
  are bypassed and the reset rules of the interface specification do not
  hold.
- The values of ``apb_prdata`` and ``apb_pslverr`` while ``apb_pready`` is
  low are not checked, because the interface specification gives none.
- The converter changes its latency when software writes LATENCY, so the
  words before the load mix two latencies. The updates are paused around
  these changes and those words are checked against the model alone.
- Each run uses one seed, and the workload one plant. Random whole-code
  plants are converged at shifts of 5, not at the reset values.
- The flat input lasts 30,000 cycles, against 200,000 in the model study.
