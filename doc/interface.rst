Cumbres-TISC interface specification
====================================

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - main clock
   * - ``rst_n``
     - in
     - 1
     -
     - ``clk`` domain reset, asserted asynchronously, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     -
     - ``apb_clk`` domain reset, asserted asynchronously, active low
   * - ``lane_data``
     - in
     - 156
     - ``clk``
     - lane *l* sample at [12l+11:12l], two's complement
   * - ``lane_busy``
     - in
     - 13
     - ``clk``
     - lane *l* busy in this cycle; a busy lane is not chosen as spare
   * - ``sel_phase``
     - out
     - 52
     - ``clk``
     - lane *l* instant code (0 to 11) at [4l+3:4l]
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output word valid
   * - ``m_axis_tdata``
     - out
     - 168
     - ``clk``
     - slot *t* corrected sample at [14t+13:14t], two's complement
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address; bits [1:0] are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``apb_clk``
     - write strobes; a write with any strobe low ends with ``apb_pslverr``
   * - ``apb_pprot``
     - in
     - 3
     - ``apb_clk``
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data, from a register
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - transfer ends, from a register ANDed with the APB reset synchronizer
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - transfer failed, from a register
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; opens every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs; chains 0 to 13 are on ``clk``, 14 and 15 on
       ``apb_clk``
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs; low in the RTL, driven once scan is inserted. The
       chains of each clock are balanced to within one flip-flop. On ASAP7
       every scan stage inverts, so a chain of odd length returns its input
       inverted. Outside shift each output follows the last flip-flop of its
       chain, which can be a datapath register without reset, so its value
       after reset is undefined

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - CTRL
     - RW
     - [0] RUN, [1] OFFSET_EN, [2] SKEW_EN
     - 0x6
   * - 0x004
     - STATUS
     - RO
     - [0] BUSY (a configuration transfer is in flight or pending),
       [1] CONFIGURED (the ``clk`` side's flag, synchronized, while no
       resend of the defaults is owed or in flight)
     - 0x1
   * - 0x008
     - SEED
     - RW
     - [30:0] LFSR seed
     - 0x2F6A5C31
   * - 0x00C
     - LATENCY
     - RW
     - [3:0] converter latency, 1 to 8 cycles
     - 0x3
   * - 0x010
     - OFFSET_SHIFT
     - RW
     - [3:0] offset step, as a right shift
     - 0x8
   * - 0x014
     - SKEW_SHIFT
     - RW
     - [3:0] skew step, as a right shift
     - 0x8
   * - 0x018
     - MIN_SLOPE
     - RW
     - [11:0] least derivative for a skew update, LSB per sample
     - 0x010
   * - 0x040 + 4l
     - OVERRIDE\ *l* (l = 0 to 12)
     - RW
     - [31] OFFSET_OVR, [30] SKEW_OVR, [23:12] OFFSET (signed), [7:0] SKEW
       (signed)
     - 0x0
   * - 0x080 + 4l
     - ACC_OFFSET\ *l* (l = 0 to 12)
     - RO
     - [23:0] offset accumulator, sign-extended to 32 bits
     - 0x000800
   * - 0x0C0 + 4l
     - ACC_SKEW\ *l* (l = 0 to 12)
     - RO
     - [23:0] skew accumulator, sign-extended to 32 bits
     - 0x008000

Unused register bits read as zero and are ignored on writes.

Transfers
---------

Every transfer has at least one wait state, because ``apb_pready`` comes from
a register. The slave acts on ``apb_psel`` and ``apb_penable`` both high, so
an access phase that is still waiting when ``apb_rst_n`` is released is served
without a new setup phase.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - read of CTRL, STATUS, SEED, LATENCY, the shifts, MIN_SLOPE or an
       OVERRIDE
     - APB-side value, one wait state
   * - write of one of those RW registers, no transfer in flight
     - register written, one wait state, configuration transfer started
   * - write of one of those RW registers, transfer in flight
     - wait states until the transfer has ended, then as above
   * - write of LATENCY with 0 or more than 8
     - ``apb_pslverr`` after one wait state, also while a transfer is in
       flight, no change
   * - write with any ``apb_pstrb`` bit low
     - ``apb_pslverr`` after one wait state, also while a transfer is in
       flight, no change
   * - write of STATUS or an accumulator
     - ``apb_pslverr`` after one wait state, also while a transfer is in
       flight, no change
   * - read of an accumulator, CONFIGURED high and no resend owed or in
       flight
     - wait states until the ``clk`` side has answered, then the value at one
       ``clk`` edge between request and answer
   * - read of an accumulator otherwise
     - ``apb_pslverr`` after one wait state
   * - any access to an unmapped address
     - ``apb_pslverr`` after one wait state

The ``clk`` side loads a write's configuration at the third ``clk`` edge
after the ``apb_clk`` edge at which ``apb_pready`` rises for the write (the
fourth when the request meets the first synchronizer stage's setup window).
While both clocks run, ``apb_pready`` rises for an accumulator read at most
4 ``clk`` periods plus 4 ``apb_clk`` periods after its access phase starts,
or 8 plus 6 when it follows another accumulator read with at most one idle
``apb_clk`` cycle between them. For a write
that finds a transfer in flight it rises at most 9 ``clk`` periods plus 8
``apb_clk`` periods after the access phase starts.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What is seen at the ports and registers
     - Minimum length
   * - ``rst_n`` alone
     - ``m_axis_tvalid`` falls at once. STATUS.CONFIGURED falls, and
       accumulator reads end with ``apb_pslverr`` until the resend has been
       acknowledged. The accumulators return to their reset values. The APB
       registers keep their values, and the stream comes back with the APB
       side's RUN and latency without software action.
     - at least two periods of ``clk``
   * - ``apb_rst_n`` alone
     - ``apb_pready`` falls at once. The APB registers read their reset
       values, and STATUS reads 0x1 until the resend of the defaults has
       been acknowledged. The ``clk`` side loads no configuration from the
       assertion up to its fourth edge after the release. An update due at
       the first or second ``clk`` edge after the assertion is still
       applied, and from the third edge until the ``clk`` side loads the
       resend, no sample cycle is valid, ``m_axis_tvalid`` is low and no
       estimator update is applied. The resend clears RUN, so the stream stays stopped until
       software sets RUN. The accumulators keep their values.
     - at least two periods of ``apb_clk``
   * - both
     - Both of the above. The stream starts once software sets RUN.
     - at least two periods of each clock, and ``rst_n`` held until
       ``apb_rst_n`` has been asserted for two ``apb_clk`` periods

This section holds with ``scan_en`` and ``test_mode`` low, as in functional
use, since ``test_mode`` bypasses the reset synchronizers. An assertion or a
release that meets the setup window of a ``clk`` edge can move the ``clk``
edge counts in this section by one. While ``rst_n`` is low, ``sel_phase``
carries the reset word from the second ``clk`` edge after the assertion. The first cycle after reset follows the third ``clk`` edge
after the release (the first with ``test_mode`` high).

A reset of one domain needs no cycles of the other clock, which may be
stopped meanwhile and may start again at any time after the release.
``apb_clk`` may be stopped between APB accesses; the stream and the
estimator go on.

The two clocks are asynchronous, but their ratio is bounded. The
``apb_clk`` period must be at least 0.68 ``clk`` periods, which the
testbench covers from 0.68 to 5.6 (the products run 5.6 on ASAP7 and 3.66 on
SG13G2).

The stream obeys two rules around the resets:

- ``m_axis_tvalid`` is low in every cycle in which ``rst_n`` is low, and
  from the third ``clk`` edge after the assertion of ``apb_rst_n`` until the
  ``clk`` side has loaded the resend that follows it. It falls without
  waiting for a ``clk`` edge when ``rst_n`` is asserted, and changes only at
  ``clk`` edges under ``apb_rst_n`` alone.
- ``m_axis_tdata`` is zero whenever the word is invalid. After the assertion
  of ``rst_n``, ``m_axis_tdata`` is zero from the second ``clk`` edge after
  the assertion, so it may still carry data before that edge while
  ``m_axis_tvalid`` is already low.

After its own reset the APB side sends the whole configuration once. After a
``clk`` reset alone it sends it again when it sees CONFIGURED low. Until that
resend has been acknowledged, accumulator reads end with ``apb_pslverr``, as
in Transfers above. A write waits only while a transfer is in flight, and the
transfer that it starts also serves a resend that is owed, since every
transfer carries the whole configuration. An access that is waiting when the APB
side leaves reset is served without a new setup phase.

A read that reaches the ``clk`` side while it is in reset or unconfigured,
or during which the APB side sees CONFIGURED low, ends with ``apb_pslverr``. A
read answered before a ``clk`` reset returns the captured value with OKAY.
An accumulator read started in the first cycles after a ``clk`` reset ends
either with ``apb_pslverr`` or with the accumulator's value after the reset,
depending on when the APB side sees CONFIGURED fall. Both outcomes are
correct.

The ``clk`` side sees ``apb_rst_n`` through a reset synchronizer, which
asserts without a ``clk`` edge and only blocks loads, and through a second
synchronizer after it, which stops the stream and the updates at ``clk``
edges. A load at the first ``clk`` edge after the assertion can be caught
half-way and leave a copy that mixes the previous configuration with the
transfer in flight. No word formed under that copy leaves, because the
stream stops first and the resend overwrites the copy and clears RUN, and
each update that it can still steer is applied to both lanes of its pair or
to neither.

Special inputs
--------------

Below, *e* is the ``clk`` edge at which the ``clk`` side loads a configuration.

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - every ``lane_busy`` bit high
     - The start lane is the spare. The word is otherwise formed as usual,
       and the stream and the estimator go on as usual.
   * - a busy lane when ``rst_n`` is released
     - The first word after the reset is the reset word, which may name it
       as the spare. Every later word follows ``lane_busy``.
   * - SEED written as 0
     - SEED reads 0, and the LFSR loads the state 1.
   * - a configuration load with an unchanged seed
     - The LFSR runs on without a reload.
   * - LATENCY changed while the stream runs
     - Samples on ``lane_data`` from cycle *e + 1* on are shuffled with the
       new latency. Sample cycles *e + 1* to *e + 9* are invalid, so the
       eleven words driven in cycles *e + 12* to *e + 22* have
       ``m_axis_tvalid`` low and make no estimator update. A write of the latency already in force
       changes nothing.
   * - RUN cleared
     - The words driven from cycle *e + 12* on have ``m_axis_tvalid`` low.
   * - RUN set
     - The first valid word is driven in cycle *e + 23*.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - an OVERRIDE write and an estimator update of the same lane
     - The ``clk`` side's copy changes at one edge. The update from sample
       cycle *n* is applied to both lanes of the pair if the copy held in
       cycle *n + 13* leaves both lanes' coefficients of that kind free, and
       skipped otherwise. The accumulator therefore keeps integrating until
       the load, and the coefficient takes the override value from the cycle
       after the load.
   * - an accumulator read and an update of that accumulator
     - The read returns the value at one ``clk`` edge between request and
       answer, before or after the update. The order is free.
   * - updates of the same lane from consecutive sample cycles
     - Both are applied, in order.
   * - a configuration write while a transfer is in flight
     - The write waits with ``apb_pready`` low until the transfer has ended.
       It is then written and starts a transfer of its own.
   * - a configuration write while the ``clk`` side is in reset
     - The write is accepted into the APB register, with wait states only
       while a transfer is in flight, as at any time. Its value reaches the
       ``clk`` side with the resend that follows the ``clk`` reset.
   * - an accumulator read while the ``clk`` side is unconfigured or in reset
     - ``apb_pslverr`` after one wait state. A read in flight when the APB
       side sees CONFIGURED fall also ends with ``apb_pslverr``.
   * - a read of an APB-side register while the ``clk`` side is in reset
     - served as usual, with one wait state
   * - an access while ``apb_rst_n`` is asserted
     - not accepted, because ``apb_pready`` stays low
   * - ``rst_n`` and ``apb_rst_n`` together, or overlapping
     - as the row for both resets in Resets above, whichever is released
       first
