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
     - ``apb_pslverr``, no change
   * - write with any ``apb_pstrb`` bit low
     - ``apb_pslverr``, no change
   * - write of STATUS or an accumulator
     - ``apb_pslverr``, no change
   * - read of an accumulator, CONFIGURED high and no resend owed or in
       flight
     - wait states until the ``clk`` side has answered, then the value at one
       ``clk`` edge between request and answer
   * - read of an accumulator otherwise
     - ``apb_pslverr`` after one wait state
   * - any access to an unmapped address
     - ``apb_pslverr`` after one wait state

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What is seen at the ports and registers
     - Minimum length in ``clk`` cycles
     - Minimum length in ``apb_clk`` cycles
   * - ``rst_n`` alone
     - ``m_axis_tvalid`` falls at once. STATUS.CONFIGURED falls, and
       accumulator reads end with ``apb_pslverr`` until the resend has been
       acknowledged. The accumulators return to their reset values. The APB
       registers keep their values, and the stream comes back with the APB
       side's RUN and latency without software action.
     - 2
     - none
   * - ``apb_rst_n`` alone
     - ``apb_pready`` and ``m_axis_tvalid`` fall at once. The APB registers
       read their reset values, and STATUS reads 0x1 until the resend of the
       defaults has been acknowledged. The ``clk`` side loads no
       configuration from the assertion until its second edge after the
       release. From the assertion until it loads the resend, no sample
       cycle is valid, no word leaves with ``m_axis_tvalid`` high and no
       estimator update is applied. The resend clears RUN, so the stream
       stays stopped until software sets RUN. The accumulators keep their
       values.
     - none
     - 2
   * - both
     - Both of the above. The stream starts once software sets RUN.
       ``rst_n`` must stay asserted until ``apb_rst_n`` has been asserted for
       two ``apb_clk`` cycles, because until then the APB side's request and
       data are unknown and the ``clk`` side could load them.
     - 2, and as stated
     - 2

A reset of one domain needs no cycles of the other clock, which may be
stopped meanwhile.

Release 1.1 takes CONFIGURED from the ``clk`` side's flag alone, which an APB
reset does not clear. It therefore reads STATUS as 0x3 after ``apb_rst_n``
alone until the resend has been acknowledged, and also in the last cycles of
the resend after ``rst_n`` alone or after both resets, once the flag has risen
but the handshake has not ended. Release 1.2 corrects this by an ECO
(Specification, section Changes since the freeze). Everything else in this
document holds for both releases.

The two clocks are asynchronous, but their ratio is bounded. The
``apb_clk`` period must be at least 0.68 ``clk`` periods, which the
testbench covers from 0.68 to 5.6 (the products run 5.6 on ASAP7 and 3.66 on
SG13G2). Below about 0.56 the acknowledge of a transfer abandoned by an APB
reset can reach the APB side after it has started the resend, which then
takes it for the resend's acknowledge and never sends the configuration.

The stream obeys two rules around ``rst_n``:

- ``m_axis_tvalid`` is low in every cycle in which ``rst_n`` is low, and
  from the assertion of ``apb_rst_n`` until the ``clk`` side has loaded the
  resend that follows it. It falls without waiting for a ``clk`` edge.
- ``m_axis_tdata`` is zero whenever the word is invalid, except that after
  ``rst_n`` or ``apb_rst_n`` is asserted it may still carry data for up to
  two cycles while ``m_axis_tvalid`` is already low.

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

The ``clk`` side sees ``apb_rst_n`` through a reset synchronizer of its own,
which asserts without a ``clk`` edge. A load edge that meets the assertion
can leave a copy that mixes the previous configuration with the transfer in
flight, because the APB side's data and the blocking signal change
asynchronously to ``clk``. That copy is never used for a valid word or an
update, since the stream and the updates stay held until the resend has
been loaded, and the resend overwrites every copy register.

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
