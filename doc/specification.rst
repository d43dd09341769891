Cumbres-TISC specification
==========================

Cumbres-TISC is the interleaving and calibration block of a time-interleaved
ADC with thirteen 12-bit sub-ADC lanes, twelve plus one spare. Each clock cycle
holds twelve sampling instants. The block tells the converter's clock-phase
generator which lane samples which instant, removes each lane's offset, puts
the returned samples back in time order, corrects each sample for its lane's
timing skew and returns twelve corrected 14-bit samples per clock on an
AXI4-Stream port. A background estimator learns the offsets and skews from the
two lanes that sample the same instant in every cycle.

One SystemVerilog RTL is hardened on two kits with no product-specific edit.

.. list-table::
   :header-rows: 1

   * - Level
     - Kit
     - ``clk`` period
     - ``apb_clk`` period
     - Planned placed cells
   * - ``tisc_asap7``
     - ASAP7
     - 0.8888 ns (1.125 GHz)
     - 5 ns
     - 45,000
   * - ``tisc_sg13g2``
     - IHP SG13G2
     - 5.464 ns (183 MHz)
     - 20 ns
     - 30,000

The top module is ``tisc``. Ports and registers are specified in the
Cumbres-TISC interface specification. This document gives the function,
the arithmetic, the pipeline, the resets, the floorplan and the clocking.

Terms
-----

We number clock cycles of ``clk`` and call the rising edge that ends cycle
*j* edge *j*. A register loaded at edge *j* holds its value during cycle *j+1*.

*Sample cycle n* is the cycle in which a set of thirteen lane samples is
present on ``lane_data``. Every quantity below that belongs to that set of
samples is indexed by *n*, whatever cycle it is computed in.

A lane is one of the thirteen sub-ADCs (0 to 12). An instant is one of the
twelve sampling times of a cycle (0 to 11, in time order). A slot is a
position in the time-ordered stream (0 to 11), plus slot 12 for the second
sample of the repeated instant.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 13
     - sub-ADC lanes
   * - ``SLOTS``
     - 12
     - instants per cycle
   * - ``TAPS``
     - 3 (odd, 3 to 7)
     - differentiator taps; the sizing parameter, set from the first synthesis
   * - ``HALF``
     - (TAPS - 1) / 2
     - taps on each side of the centre

Lane selector
-------------

LFSR
~~~~

The selector's random source is a 31-bit Fibonacci LFSR ``s[30:0]`` with the
polynomial x^31 + x^28 + 1. One step is::

   f = s[30] ^ s[27]
   s = {s[29:0], f}

The LFSR advances 24 steps in every cycle. Because 24 is less than the
polynomial's gap of 28, every new bit is an XOR of two old bits:
``s' = {s[6:0], f0, f1, ..., f23}`` with ``fi = s[30-i] ^ s[27-i]``, f0 at
bit 23 and f23 at bit 0.

The LFSR loads the configured seed at reset and at every configuration load
whose seed differs from the seed that the ``clk`` side held before the load.
A seed of zero would lock the LFSR, so a zero seed loads the state 1.

Choice of the cycle's pattern
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the state ``s`` held during cycle *j* the selector takes three numbers by
a multiply and shift, which maps 8 random bits onto a range with a bias of at
most one part in 21 for *k* and *r*, and one part in 19 for *a*:

- rotation ``k = (s[7:0] * 12) >> 8`` (0 to 11),
- repeated instant ``r = (s[15:8] * 12) >> 8`` (0 to 11),
- start lane ``a = (s[23:16] * 13) >> 8`` (0 to 12).

These, and everything that depends only on them, are registered at edge *j*.
During cycle *j+1* the selector combines them with ``lane_busy`` and loads the
selection word into the ``sel_phase`` register at edge *j+1*. The word is
therefore driven on ``sel_phase`` during cycle *j+2*.

The pick
~~~~~~~~

The spare is the first lane at or after the start lane *a*, counting
circularly 12, 0, 1, ..., whose ``lane_busy`` bit is low in the cycle of the
pick. When every lane is busy the start lane is the spare.

The other twelve lanes are spread over the twelve instants by the rotation.
With ``rank(l)`` the number of non-spare lanes below lane *l* (that is, *l*
below the spare and *l - 1* above it), lane *l* gets the instant code::

   code(l) = r                      if l is the spare
   code(l) = (rank(l) + k) mod 12   otherwise

Instant *r* is therefore sampled twice, by the spare and by the non-spare lane
whose code is *r*, which we call the primary. A busy lane only loses the spare
role. It still gets an instant from the rotation, because the converter needs
every lane in every cycle.

To close the path from ``lane_busy`` to the ``sel_phase`` register in one
cycle, the selector registers in the previous cycle, for every lane *l*, the
codes ``(l + k) mod 12`` and ``(l - 1 + k) mod 12`` and the masks of lanes that
lie circularly between *a* and *l*. After the port only an AND-OR over the
thirteen busy bits, a 3:1 multiplexer for each code bit and the reset gate
remain.

The reset value of the ``sel_phase`` register is lanes 0 to 11 on instants 0
to 11 and lane 12 as the spare on instant 0 (k = 0, r = 0, a = 12). The
registered k, r and a reset to 0, 0 and 12, so the word in the first cycle
after reset is the reset word and the next one already follows
``lane_busy``. Only that first word may name a busy lane as spare. The
selector runs in every cycle after reset, also before the first
configuration load.

Converter latency and selection history
---------------------------------------

The converter returns the samples taken under the word driven on
``sel_phase`` in cycle *j* on ``lane_data`` in cycle *j + L*, where *L* is the
configured latency (1 to 8). The latency belongs to the converter, and the two
products differ, so it is a register field and not a parameter.

A delay line of the spare (one-hot, 13 bits), *r* and *k* of every word
follows the ``sel_phase`` register. For sample cycle *n* the shuffle uses the
fields of the word driven in cycle *n - L*, tapped from the line in cycle
*n* with the latency held in that cycle, and decoded into one-hot select rows
in cycle *n + 1*, one cycle before the shuffle launch.

The line runs from reset on, so a latency change takes effect at once for
every sample that enters after it. Samples in flight are marked invalid by the
settling rule below.

Pipeline
--------

Latency from ``lane_data`` to ``m_axis_tdata`` is exactly 12 cycles: the word
for sample cycle *n* is driven on ``m_axis_tdata`` during cycle *n + 12*.
Register *Rk* holds the data of sample cycle *n* during cycle *n + k*.

.. list-table::
   :header-rows: 1

   * - Register
     - Stage
     - Work
   * - R1
     - input
     - capture ``lane_data``
   * - R2
     - offset
     - subtract the lane's 12-bit offset coefficient, 13-bit result
   * - R3
     - shuffle launch
     - sample, 8-bit skew coefficient, one-hot select row
   * - R4
     - shuffle middle
     - partial AND-OR over lane groups
   * - R5
     - shuffle capture
     - 13 slots in time order, with lane tags
   * - R6
     - window
     - current cycle; R5 is the next cycle, a tail register holds the previous
       cycle's last HALF slots
   * - R7, R8
     - differentiator
     - TAPS-tap differentiator across slot and cycle edges
   * - R9, R10
     - product
     - skew coefficient times the derivative, fraction kept
   * - R11
     - correct
     - subtract, round half to even, saturate to 14 bits
   * - R12
     - output
     - ``m_axis_tdata`` straight from the register

Neither the shuffle nor the correctors can take another stage, because the
instrument's trigger alignment fixes the latency. The twelve registers are one
each for input, offset, window, correction and output, three for the shuffle
and two each for the differentiator and the product.

Arithmetic
----------

All values are two's complement. ``>>>`` is an arithmetic shift right, which
rounds towards minus infinity.

Offset stage
~~~~~~~~~~~~

With ``raw_l(n)`` the 12-bit sample of lane *l* and ``off_l`` the lane's
offset coefficient during cycle *n + 1*::

   x_l(n) = raw_l(n) - off_l            (13 bits, exact: -4095 to 4095)

Shuffle
~~~~~~~

For sample cycle *n*, slot *t* (0 to 11) holds the non-spare lane whose code
was *t*, and slot 12 holds the spare. Each slot carries

- ``X_t(n)``, the lane's ``x``,
- ``C_t(n)``, the lane's skew coefficient during cycle *n + 2*,
- ``T_t(n)``, the lane number (tag).

The shuffle is a 13 by 13 crossbar with one-hot select rows. The select
pattern (remove the spare, rotate by *k*, append the spare) makes each output
bit one AND-OR over the lanes, split in R4 into partial sums over lane groups.

Window
~~~~~~

The correctors see a time-ordered sequence across cycle edges. For
``-HALF <= o <= HALF``::

   X[t + o] = X_{t+o}(n)        if 0 <= t + o <= 11
   X[t + o] = X_{t+o-12}(n+1)   if t + o > 11
   X[t + o] = X_{t+o+12}(n-1)   if t + o < 0

and the same for ``C``. Slot 12 never enters the window.

Differentiator
~~~~~~~~~~~~~~

The taps are given by slot offset as integers ``a_o`` scaled by 256, chosen
so that the gain on a ramp is exactly 1 (``sum 2*o*a_o = 256``). The ideal
central-difference weights are rounded, and the error of the rounding is far
below 0.1% at the stimulus frequencies.

.. list-table::
   :header-rows: 1

   * - TAPS
     - a1
     - a2
     - a3
     - gain error at 0.03 fs
   * - 3
     - 128
     -
     -
     - -0.59%
   * - 5
     - 170
     - -21
     -
     - -0.013%
   * - 7
     - 192
     - -38
     - 4
     - +0.018%

For slot *t* of sample cycle *n*::

   D_t(n) = sum over o = 1..HALF of a_o * (X[t + o] - X[t - o])

D has 8 fraction bits (LSB per sample period) and fits 22 bits. It is positive
on a rising ramp.

Correction
~~~~~~~~~~

The skew coefficient is in units of 1/256 of a sample period, positive for a
lane that samples late. The product keeps its fraction (16 fraction bits)::

   P_t(n) = C_t(n) * D_t(n)
   Z_t(n) = X_t(n) * 65536 - P_t(n)

The output is ``Z / 65536`` rounded once, half to even, then saturated::

   q = Z >>> 16,  f = Z[15:0]
   y = q + 1   if f > 0x8000, or f == 0x8000 and q is odd
   y = q       otherwise
   Y_t(n) = min(max(y, -8192), 8191)

With 13-bit samples and 8-bit coefficients, ``|y|`` is at most 7,838 for every
accepted TAPS, so the saturation cannot be reached. It is kept, because the
interface promises a saturating output, and its branches are excluded from
coverage with this bound as the reason. The largest case is TAPS 7 with
``|X_t| = 4,095`` and a coefficient of -128 against
``|D_t| = 2 * 4,095 * 234``, which gives 4,095 + 3,743.

Output
~~~~~~

Sample cycle *n* is valid when the settling rule below marks it valid. The
output word of sample cycle *n* is valid when cycles *n - 1*, *n* and *n + 1*
are all valid, because the differentiator reads both neighbours. A valid word
carries ``Y_t(n)`` in slot *t* of ``m_axis_tdata``. ``m_axis_tdata`` is zero
when the word's valid bit is clear. ``m_axis_tvalid`` is the word's valid bit
ANDed with the output of the ``clk`` reset synchronizer, so it falls as soon
as ``rst_n`` is asserted. ``m_axis_tdata`` is zero from the second ``clk``
edge after the assertion of ``rst_n``. Under ``apb_rst_n`` alone the valid
bit and the data stop together at the third ``clk`` edge after the assertion
(section Resets), so ``m_axis_tvalid`` changes only at ``clk`` edges.

Settling
~~~~~~~~

Sample cycle *n* is valid when, during cycle *n*, the ``clk`` side's
configuration has the RUN bit set and a settle counter is zero. Cycle *n* is
the cycle in which the history is tapped for that sample, so the tap and the
validity always see the same configuration, and a sample tapped with a
latency that has just changed is never marked valid. The
counter is loaded with 9 at reset and at every configuration load that
changes the latency or the RUN bit, and counts down to zero in every later
cycle. Nine cycles cover the longest latency plus the cycle of the history
tap, so no sample shuffled under an older latency is marked valid. At a
configuration load the copy, the settle counter and, if the seed changed, the
LFSR are all loaded at the same edge.

Estimator
~~~~~~~~~

For sample cycle *n*, instant *r* was sampled by the primary lane
``P = T_r(n)`` and the spare ``S = T_12(n)``. The derivative at instant *r*,
``D_r(n)``, is taken from neighbours that carry their own skews, so its gain
is off by their weighted skews. The estimator computes that gain from the
neighbours' coefficients, which travel with them through the shuffle::

   G = 65536 + sum over o = 1..HALF of a_o * (C[r + o] - C[r - o])

G is 1 with 16 fraction bits, and is always positive. The error between the
two lanes, corrected for gain, in units of 2^-16 LSB, is::

   d = G * (X_12(n) - X_r(n)) - (C_12(n) - C_r(n)) * D_r(n)

With a linear stimulus, d vanishes exactly when each coefficient equals its
lane's skew less a common value, whatever the neighbours' skews.

The increments, with the configured shifts OS and SS, are::

   dO = sat(d >>> (4 + OS), 4095)        offset accumulator units (2^-12 LSB)
   dS = sat(d >>> SS, 65535)     if D_r(n) > 0
   dS = sat((-d) >>> SS, 65535)  if D_r(n) < 0   skew accumulator units (2^-16 code)

where ``sat(v, m)`` limits *v* to the range from *-m* to *m*. An increment is
thus less than one coefficient code. In normal operation it is far smaller
(about 13,000 for a skew 64 codes off at SKEW_SHIFT 8), so the limit only acts
on transients.

The spare's accumulator is increased and the primary's decreased by the same
increment::

   acc_S = acc_S + delta,   acc_P = acc_P - delta

An update is applied to both lanes of the pair or to neither, so the sum of
each kind of accumulator over the thirteen lanes never changes. The offset
update of a pair is skipped when

- the output word of sample cycle *n* is invalid, or the RUN or OFFSET_EN bit
  is clear,
- either lane's offset coefficient is overridden,
- the update would move a lane whose coefficient (the upper bits of its
  accumulator) is at its extreme code further out: the spare with the largest
  code and a positive increment, or the smallest and a negative one, and the
  primary the other way round.

Because an increment is less than one code, this keeps every accumulator in
its 24-bit range without an adder in the decision. The decision then needs
only the accumulators' upper bits and the increment's sign, which keeps the
path from the update registers through the pair's decision to the
accumulators within one cycle.

The skew update is skipped on the same conditions with SKEW_EN and the skew
overrides, and also when ``|D_r(n)| < 256 * MIN_SLOPE`` or ``D_r(n) = 0``.
MIN_SLOPE keeps a flat, noisy input from pulling the coefficients together:
on such an input d only carries lane noise, and its mean pulls every pair
towards each other. Its reset value, 16 LSB per sample, is far above the
noise of a quiet converter and far below the mean slope of the test stimulus.

Updates from sample cycle *n* are written into the accumulators at edge
*n + 13* and are seen from cycle *n + 14*. RUN, the overrides and the enables are
read in cycle *n + 13*, the shifts and MIN_SLOPE in cycle *n + 12*. There is at
most one update per cycle, and the same lane
may be updated in consecutive cycles.

Coefficients
~~~~~~~~~~~~

Each lane has a 24-bit offset accumulator and a 24-bit skew accumulator. The
offset coefficient is ``acc_off[23:12]`` (1 LSB units), the skew coefficient
``acc_skew[23:16]`` (1/256 sample). An enabled override replaces the
coefficient, leaves the accumulator as it is and stops the pair's updates of
that kind.

Taking the upper bits rounds towards minus infinity, so accumulators that
start at zero give coefficients half a code low on average. Every accumulator
therefore resets to half a coefficient LSB: 0x008000 (skew) and 0x000800
(offset). Their sums stay 13 times those values.

A common delay of all lanes is not a skew and cannot be observed. The skews
are therefore learned relative to the mean sampling instant of the thirteen
lanes, and the offsets relative to their mean.

Gain compensation
~~~~~~~~~~~~~~~~~

The factor G makes the loop settle at the planted skews. Take a ramp of slope
*α* LSB per sample with the offsets removed, and let lane *l* sample late by
*τ_l* sample periods. A sample in window position *p* taken by lane *l* is then
*α (p + τ_l)* plus a constant. With ``sum 2*o*a_o = 256`` the derivative at
instant *r* is::

   D_r = 256 * α * g,    g = 1 + sum over o of (a_o / 256) * (τ[r + o] - τ[r - o])

where *τ[p]* is the skew of the lane in window position *p*. The gain *g* is
off from 1 by the neighbours' skews. The two samples of instant *r* differ by
*α (τ_S - τ_P)*. With *c_l = C_l / 256* the coefficient in sample periods, and
*g_c* the same sum as *g* taken over the coefficients, G is *65536 g_c* and::

   d = 65536 * α * (g_c * (τ_S - τ_P) - g * (c_S - c_P))

If every coefficient equals its lane's skew less a common value, every
difference of coefficients equals the difference of skews. Then *g_c = g* and
d is zero for every pair, whatever the neighbours' skews. Without G the error
would be *65536 α (τ_S - τ_P - g (c_S - c_P))*, which vanishes at coefficient
differences of *(τ_S - τ_P) / g*, off by the neighbours' skews.

Skews lie within a quarter sample of their mean, so a difference is at most
half a sample, and the taps' absolute sum is at most 234/256. *g* is therefore
between 0.54 and 1.46, and D has the sign of *α*. Near the solution, where
*g_c* is close to *g*, the skew increment has the sign of
*(τ_S - τ_P) - (c_S - c_P)*, so each update moves the pair's coefficients
towards their planted difference.

Stimulus and convergence
~~~~~~~~~~~~~~~~~~~~~~~~

For a sine of frequency *f*, in units of the sample rate fs, D is the true
derivative times the differentiator's gain::

   H(f) = sum over o of 2 * a_o * sin(2π f o) / (256 * 2π f)

which is 1 at low frequency. The loop therefore settles at coefficient
differences of the planted differences divided by *H(f)*. The differentiator's
table gives *H(0.03 fs) - 1* for each TAPS. Below 0.03 fs every accepted TAPS
is within 0.6%, which is 0.4 code at 64 codes. The stimulus of the sustained
test is therefore near full scale and below 0.03 fs, and the skew step is
sized for the slope that it gives.

The calibration must meet this requirement for every accepted TAPS. Offsets
are planted at will and skews up to a quarter sample (64 codes) from their
mean. Within 30,000 cycles of the first valid output word, every lane's skew
coefficient must come within one code of its planted skew less the planted
mean, and stay within it. The reference model must show the worst legal plant,
a ramp from -64 codes on lane 0 to +64 codes on lane 12, settling within 0.55
code.

Test stimulus and estimator settings
------------------------------------

The testbench and the reference model drive the same converter. Lane *l* has
a planted skew ``s_l`` in 1/256 of a sample period and a planted offset
``o_l`` in LSB. Instant *i* of the word driven on ``sel_phase`` in cycle *j*
is sample time ``T = 12j + i``, and lane *l* samples it at
``T + s_l / 256``. The converter returns it on ``lane_data`` in cycle
*j + L* and returns zeros before cycle *L*. The stimulus is one tone of 1,900
LSB at 115/4096 of the sample rate (0.0281 fs) with zero phase. Each code is
computed in double precision in this order, so that ``$sin`` and ``$floor``
give the model's codes::

   m    = (115 * T) mod 4096
   u    = (m + 115 * s_l / 256.0) / 4096
   v    = 1900.0 * sin(6.283185307179586 * u) + o_l
   code = min(max(floor(v + 0.5), -2048), 2047)

Planted skews and offsets lie within 64 codes of their mean. A settled
coefficient alternates between the codes on either side of a fractional
target, and the common part of all coefficients, which cannot be observed,
moves by up to 0.15 code, so a fractional target can read slightly more than
one code off. Sustained tests therefore plant whole codes whose sum is a
multiple of 13, except the ramp plant (lane *l* at -64 + 128 *l* / 12 codes),
which is judged on the coefficient averaged after settling and must be within
0.55 code.

.. list-table::
   :header-rows: 1

   * - Field
     - Reset value
     - Result with the test stimulus (model study ``steps``, nine plants)
   * - OFFSET_SHIFT
     - 8
     - offsets within one code from cycle 6,488
   * - SKEW_SHIFT
     - 8
     - skews within one code from cycle 8,203 on the worst plant (the ramp)
   * - MIN_SLOPE
     - 16
     - 3% of updates skipped, and coefficients hold on a flat input (model study
       ``flat``)

With the skew coefficients wrong by *e* codes, a pair update moves the spare's
coefficient by about ``|D| e / 2^(SKEW_SHIFT + 16)`` codes, D in the units of
the differentiator above. Each lane takes part in 2 of every 13 updates, so
the mean error decays by that factor over about 6 cycles. The tone's mean
slope is 4 f A = 213 LSB per sample, which gives a time constant of 1,850
cycles at SKEW_SHIFT 8. Sixty-four codes fall to one code in 4.2 time
constants, about 7,700 cycles, against 30,700 cycles at SKEW_SHIFT 10. Lane
noise of 1 LSB rms gives a derivative noise of about 1 LSB per sample, so
MIN_SLOPE 16 stops skew updates on a flat input.

Configuration and the two clocks
--------------------------------

The APB4 port runs on ``apb_clk``, asynchronous to ``clk``. The configuration
registers live on the APB side. The ``clk`` side keeps a copy that resets to
the defaults and is loaded as a whole by a four-phase request and acknowledge
handshake, with the data held stable on the APB side from the request until
the acknowledge has fallen again.

- A configuration write updates the APB register and starts a transfer. While
  a transfer is in flight, a write waits (``apb_pready`` low) until it ends.
- The ``clk`` side has a CONFIGURED flag, cleared by its reset and set by
  every load. The APB side sends the whole configuration once after its own
  reset ends, and again whenever it sees the ``clk`` side's CONFIGURED flag
  low, so that a reset of either domain alone is followed by one resend.
- After its own reset the APB side starts no transfer until it sees the
  acknowledge low, so that the acknowledge of a transfer abandoned by the
  reset is never taken for the resend's.
- While the ``clk`` side is in reset its acknowledge follows the request
  and nothing is loaded. A transfer therefore never waits for the end of a
  ``clk`` reset, and values written meanwhile reach the ``clk`` side with the
  resend that follows it.
- While the ``clk`` side blocks loads for ``apb_rst_n``, its acknowledge
  holds. A request that met the reset, merged in the synchronizer with the
  resend's, is therefore loaded before it is acknowledged.
- An accumulator read crosses to ``clk`` by a second four-phase handshake. The
  ``clk`` side copies the addressed accumulator into a read-hold register,
  which has no reset, and acknowledges. The APB side completes the read with
  the held data.
- Accesses that need the ``clk`` domain (accumulator reads) end at once with
  ``apb_pslverr`` while the synchronized CONFIGURED flag is low or a resend is
  pending. A read in flight when the flag falls ends with ``apb_pslverr``.

The RUN bit resets to 0 on the APB side. After an APB reset the resend
carries RUN = 0, so the stream stays invalid until software has written the
converter latency and set RUN again. After a ``clk`` reset alone, the resend
carries the APB side's RUN and latency, and the stream comes back without
software action.

Resets
------

``rst_n`` resets the ``clk`` domain and ``apb_rst_n`` the ``apb_clk`` domain.
Both are asserted asynchronously, active low, and released synchronously by a
reset synchronizer of two stages in each domain, which test mode bypasses.
``apb_rst_n`` also has a reset synchronizer on ``clk``, described below.
All other flip-flops reset synchronously or not at all: no scan flip-flop of
ASAP7 has an asynchronous reset. Reset fan-out is registered per region, and
each region register feeds its region alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
     - Minimum length
   * - ``rst_n`` alone
     - ``m_axis_tvalid`` falls at once. The ``clk`` configuration returns to
       the defaults with CONFIGURED clear, accumulators return to their reset
       values, the selector and LFSR restart, the settle counter loads 9.
       The APB side sees CONFIGURED low, ends a read in flight with
       ``apb_pslverr``, and resends the configuration.
     - at least two periods of ``clk``
   * - ``apb_rst_n`` alone
     - ``apb_pready`` falls at once. APB registers return to their defaults
       (RUN = 0), a transfer in flight is abandoned, and the defaults are
       resent. The ``clk`` side loads nothing from the assertion until the
       resend, and stops the stream and the estimator updates at the third
       ``clk`` edge after the assertion until the resend has been loaded.
     - at least two periods of ``apb_clk``
   * - both
     - both of the above; the stream starts once software sets RUN.
     - both of the above

The reset synchronizer holds its output low for two edges after the reset
input rises, so the region registers, and through them every gated group,
see the reset at two or more edges whatever the input's length. The minimum
lengths above are set by recovery at the synchronizer. No handshake needs a
longer reset, because the CONFIGURED flag stays clear until the resend has
arrived.

The ``clk`` side sees ``apb_rst_n`` through two synchronizers in a row. The
first is a reset synchronizer, which clears without a ``clk`` edge. Its
output only blocks configuration loads and holds the acknowledge, so that
nothing is loaded from APB registers that may be resetting, even while
``clk`` is stopped. The second, a two-stage synchronizer on ``clk``, takes
that output to the hold, which clears the valid bits of the pipeline and
blocks the commit of every update until the resend has been loaded. The
stream and the updates therefore change only at ``clk`` edges, and the
accumulator clock gates of a pair see one commit signal that settled a whole
cycle before the edge, so both lanes are written or neither. Counted from the
assertion, the updates of the first and second edges are still applied, and
from the third edge no accumulator is written, ``m_axis_tvalid`` is low and
``m_axis_tdata`` is zero. An assertion inside the first stage's setup window
at the first edge moves this by one edge. Loads stay blocked until both
synchronizers have released, at the fourth ``clk`` edge after the release of
``apb_rst_n``, so the load of the resend always ends the hold. All of this
holds with ``test_mode`` low, as in functional use. ``test_mode`` bypasses the
first synchronizer, so a pulse of ``apb_rst_n`` while ``clk`` is stopped then
never reaches the second.

A load at the first ``clk`` edge after the assertion can be caught half-way
and leave a copy that mixes, bit by bit, the previous configuration with the
transfer in flight. The APB registers are still stable then, because a load
needs the request high, and with the request high the APB registers reset at
the third ``apb_clk`` edge after the assertion, at least two ``apb_clk``
periods (1.36 ``clk`` periods at the lowest clock ratio) after it. No word
formed under that copy ever leaves. Words shaped by the copy reach R12 ten
edges after the load at the earliest, while the stream stops at the third.
The resend overwrites every copy register before the hold ends, and it
clears RUN, so nothing is valid until software loads a new configuration. The copy
can only steer the commit of the updates at the second edge (and the third,
for an assertion in the setup window), and that commit is one signal for both
lanes of the pair, so the accumulator sums hold. The copy's flip-flops have
a whole ``clk`` period to settle before the commit is sampled, as a
synchronizer's first stage has.

Clock gates, synchronizers and scan
-----------------------------------

Clock gates with a test enable are instantiated through a wrapper on every
enable group: each lane's accumulators, the ``clk`` side's configuration copy
and read-hold register, and the APB registers. Each gate's enable is ORed with
its group's reset, so that a synchronous reset reaches the gated flip-flops.
Synchronizers and clock gates are wrappers with a kit-neutral body, and each
kit's flow maps them to the kit's cells. Every handshake synchronizer has two
stages, as the reset synchronizers do, so each step of a handshake takes at
least two edges of the receiving clock.

The design is full scan with 16 chains, each within one clock (14 on
``clk``, 2 on ``apb_clk``), stitched by placement. Every synchronizer stage,
reset and data, is left off the chains. The scan ports are declared in the
RTL, with ``scan_out`` tied low until scan is inserted. Each scan port gets
its own buffer after stitching, so that ``scan_out``'s wire to the north edge
does not load the last flop's functional fan-out.

Levels, modes and timing
------------------------

Each kit is hardened flat, as one level. There is no hierarchy, so no path
has to be timed flat across levels and the IR-drop limit is not shared out.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clock periods
   * - func
     - 0
     - 0
     - as in the first table
   * - shift
     - 1
     - 1
     - 10 ns (ASAP7) or 40 ns (IHP), on both clocks

Setup is timed at the slow corner (ASAP7 SS at 0.63 V and 100 C, IHP slow at
1.08 V and 125 C) and hold at the slow and fast corners. Setup and hold
uncertainty are 27 ps and 8 ps on ASAP7 and 165 ps and 50 ps on IHP, on every
clock in both modes. Derates are 5% early and late on cells and nets. The
flow repairs timing with the func SDC, which holds ``test_mode`` at 0 and
leaves ``scan_en`` free, so that scan paths get hold repair under the func
clocks. The timing stage then opens a session of its own in shift mode, with
the shift SDC, in which every shift endpoint must be clocked, and repairs any
shift hold miss with the tree left as it is. ASAP7's clock gate passes its
clock only under ``ENA + !ENA * SE`` in its Liberty, which OpenSTA reads as
never once ``SE`` is held at 1, so that session and the hand-off views read
a run-time copy of the library without that condition, as sign-off does.

The flow's own extraction after routing uses the kit's cut resistances (the
platform's RC file sets them ten times lower on IHP) and the same capacitance
scale at each corner as sign-off (1.12 slow and 0.88 fast on IHP, none on
ASAP7), so that its slack figures can be compared with sign-off's.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay
     - ASAP7
     - IHP
   * - ``lane_data``, ``lane_busy``
     - input
     - 355 ps
     - 2.2 ns
   * - ``sel_phase``
     - output
     - 400 ps
     - 2.45 ns
   * - ``m_axis_tvalid``, ``m_axis_tdata``
     - output
     - 445 ps
     - 2.7 ns
   * - APB inputs and outputs
     - input and output
     - 2.5 ns
     - 10 ns
   * - scan ports, and every port in shift mode
     - input and output
     - 40% of the shift period
     - 40% of the shift period

These are the maximum delays in func mode. They count from the mean clock
arrival at the registers, and the minimum delays are 0. Inputs are driven by
BUFx2_ASAP7_75t_R or sg13g2_buf_2, and outputs are loaded with 10 fF or
20 fF. The APB input and output delays add up to the whole APB period, so
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come straight from
registers. The two resets and every crossing between ``clk`` and ``apb_clk``
are bounded with ``set_max_delay -ignore_clock_latency`` and have no hold
check, each with its reason in the SDC.

Stage budgets
~~~~~~~~~~~~~

We derive the budgets of the paths that decide the design at the slow corner
in func mode. From the period we take the port delay, the setup uncertainty,
the capture flop's setup time (SDFHx1 about 32 ps at RVT on ASAP7,
sg13g2_sdfrbpq_1 about 340 ps on IHP) and the 5% early derate on the capture
clock (15 ps and 50 ps, for insertion delays of about 300 ps and 1 ns). What
is left is divided by 1.05 for the late derate on the data path. A path to an
output pin has no capture flop, so only the port delay and the uncertainty
are taken.

.. list-table::
   :header-rows: 1

   * - Path
     - ASAP7
     - IHP
   * - ``lane_busy`` port to select register
     - (888.8 - 355 - 27 - 32 - 15) / 1.05 = 438 ps
     - (5464 - 2200 - 165 - 340 - 50) / 1.05 = 2,580 ps
   * - select register to ``sel_phase`` pin
     - (888.8 - 400 - 27) / 1.05 = 440 ps
     - (5464 - 2450 - 165) / 1.05 = 2,713 ps
   * - output register to ``m_axis_tdata`` pin
     - (888.8 - 445 - 27) / 1.05 = 397 ps
     - (5464 - 2700 - 165) / 1.05 = 2,475 ps
   * - register to register
     - (888.8 - 27 - 32 - 15) / 1.05 = 776 ps
     - (5464 - 165 - 340 - 50) / 1.05 = 4,675 ps

The budgets to output pins hold clock to Q and the wire to the pin. A port
register whose clock arrives away from the mean, within the clock targets
below, gains or loses that difference. The ``lane_busy`` budget is the reason
why only the AND-OR over the busy bits, the 3:1 multiplexer and the reset gate
follow that port. Scan flops, clock gates, OCV and uncertainty are in every
timing figure from the first placement on.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle with a notch at its southwest corner, one third of
the width and one quarter of the height. The notch holds the converter's
clock-phase generator in both products, so it has no rows, no cells, no
routing and no power grid. It is made by cut rows and by placement and
routing blockages on every layer. The die area is the bounding box.

We size the notched core, not the bounding box::

   notched core = scan netlist cell area * growth / utilization target
   bounding box = 12/11 * notched core

The growth is the increase in cell area from the scan netlist to the final
layout. We took it as 1.15 on ASAP7 and 1.20 on IHP for the first
placements. The first trial through the clock tree and timing repair measured
about 1.02 on ASAP7 and 1.13 on IHP, so the flow now takes 1.04 and 1.14. The
table below gives the first estimate from the plan. The utilization target is 52% on ASAP7 and 50% on IHP. It is
measured on the final layout by our own script, as the area of the standard
cells without fill, tap or decap cells over the core area less the notch.

.. list-table::
   :header-rows: 1

   * - Kit
     - Cell area
     - Notched core
     - Bounding box
     - Outline
   * - ASAP7
     - 5,000 um2
     - 5,000 * 1.15 / 0.52 = 11,060 um2
     - 12,060 um2
     - about 113 x 107 um
   * - IHP
     - 0.55 mm2
     - 0.55 * 1.20 / 0.50 = 1.32 mm2
     - 1.44 mm2
     - about 1,240 x 1,160 um

These are first estimates. The first synthesis replaces the cell areas, and
the outline is fixed at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit de436af, and with it the outlines below, in um
with the origin at the die's southwest corner. The die area is the bounding
box. A later RTL change needs the same review as a change of the plan.

.. list-table::
   :header-rows: 1

   * - Kit
     - Die
     - Die area
     - Notch
   * - ASAP7
     - (0, 0) to (139.266, 132.840)
     - 18,500.1 um2
     - (0, 0) to (46.440, 33.210)
   * - IHP
     - (0, 0) to (1,598.880, 1,519.560)
     - 2,429,594.1 um2
     - (0, 0) to (532.800, 378.000)

On ASAP7 at most 32% of the cells are SLVT, counted by our own script on the
final layout.

Changes since the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The outline is unchanged. The RTL has had three changes since the freeze,
and ``rtl/`` holds all of them. Release 1.2 made the second as an ECO on
release 1.1's layout, and release 1.3 built both kits with it from ``rtl/``.
Release 1.4 built both kits with the third (run release-14). Release 1.5
rebuilt ASAP7 with sized clock gates (run release-15), which brought every
clock-network pin under the SDC's clock-path limit, and the chip takes that
layout and release 1.4's IHP layout. The ASAP7 one is not signed off:
sign-off's ``rtl`` check fails on a fault of the check, while the same check
with the wrappers' cells in the reference passes.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The ``clk`` side gets a reset synchronizer of its own for
       ``apb_rst_n``, which blocks configuration loads. The stream and the
       estimator updates are held from the reset until the resend has been
       loaded, at the edges given under Resets.
     - Design review S5. An APB reset during a configuration load could
       leave a ``clk`` copy that mixed the previous configuration with
       default and changing bits, and the stream could be marked valid under
       it.
   * - Release 1.2, as an ECO, and in ``rtl/`` from release 1.3.
       STATUS.CONFIGURED is the ``clk`` side's
       flag, synchronized, and is high only while no resend of the defaults
       is owed or in flight. It is then high exactly when an accumulator
       read is accepted.
     - Release 1.1 read STATUS as 0x3 after ``apb_rst_n`` alone, because the
       ``clk`` side keeps its flag through an APB reset. The reset tests
       from a random start state failed on it in 16 of 48 runs, every
       ``reset_minimum`` and ``reset_clock_stop`` run on both kits, where
       the interface specification gives 0x1 until the resend has been
       acknowledged. It also read 0x3 in the last cycles of every resend,
       once the flag had risen and before the handshake ended.
   * - Release 1.4. The hold of the stream and the updates takes that
       synchronizer's output through a second, two-stage synchronizer on
       ``clk``. The acknowledge holds while loads are blocked for
       ``apb_rst_n``. The cycle after a load clears the change flags without
       copying the APB registers again.
     - The first synchronizer's output, used without a ``clk`` edge, could
       reach the accumulator clock gates of a pair on either side of one
       edge and write one lane alone, and it took ``m_axis_tvalid`` low
       between edges. With ``clk`` stopped through an APB reset, a request
       that had met the reset was acknowledged without a load, so the resend
       was lost. A ``clk`` restarted during an APB reset copied the
       resetting APB registers in the cycle after a load.

Regions and pins
~~~~~~~~~~~~~~~~

::

    north: clk, apb_clk, resets, APB, scan
   +----------------+-----------------+-----------------+
   | lane bands     | APB registers,  | corrector       |
   | 0 to 12        | crossings       | column          |
   |                |                 |                 |
   | west:          | shuffle         | estimator       | east:
   | lane_data      |                 | core            | m_axis_*
   |                |                 |                 |
   +-- sel_phase ---+ selector,       |                 |
   | notch          | selection       |                 |
   |                | history         |                 |
   |           sel_phase              |                 |
   +----------------+-----------------+-----------------+

- The lane bands are thirteen horizontal bands west of the shuffle, in lane
  order at the height of their pins. Each holds its lane's input and offset
  registers, accumulators, coefficients and shuffle launch registers.
- The selector and the selection history sit in the L-shaped strip round the
  notch's inner corner, with the ``sel_phase`` registers along both walls.
- The shuffle is in the centre.
- The correctors form one column along the east edge. The estimator core sits
  beside it and sends one registered update per cycle westwards to the lane
  bands.
- The APB registers and the clock-domain crossings are along the north edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``lane_data``
     - west, above the notch, in lane order
   * - ``lane_busy``
     - west, the lowest pins, next to the selector
   * - ``sel_phase``
     - the notch's north and east walls
   * - ``m_axis_tvalid``, ``m_axis_tdata``
     - east, slots in the corrector order
   * - ``clk``, ``apb_clk``, ``rst_n``, ``apb_rst_n``, APB, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - north

Corrector order
~~~~~~~~~~~~~~~

Each corrector reads up to HALF slots on either side, and slot 11's next
neighbour is slot 0 of the next cycle. In slot order the wrap would span the
whole column. The column is therefore folded, with slots from north to south
in the order 0, 11, 1, 10, 2, 9, 3, 8, 4, 7, 5, 6. Slot *t* below 6 is in row
*2t* and slot *t* from 6 up in row *23 - 2t*. Neighbouring slots, the wrap
from 11 to 0 included, are then at most two rows apart, slots two apart at
most four rows and slots three apart (TAPS 7) at most six. The
``m_axis_tdata`` pins follow the same order.

The corrector column may need up to about 45% of the ASAP7 width. The first
placement sets its width, and the centre takes the rest.

Congestion
~~~~~~~~~~

Every lane reaches every slot through the shuffle, and the notch narrows the
block just between the lane bands and the crossbar, so congestion
concentrates there. We plan a soft blockage or a lower placement density in
that region and judge it at global route.

Clocking
--------

The ``clk`` pin is on the north edge above the register mass, and the tree is
built from there. At every corner, every register on a port path must lie
within 44 ps (ASAP7, 5% of the period) or 300 ps (IHP) of the mean arrival
over all ``clk`` sinks, because the port budgets count from that mean. The
``apb_clk`` registers on APB port paths are held to the same figures.

The tree is built by our own clock tree stage, not by the stock builder, for
power. In release 1.2 the stock builder used only its largest buffers down to
the leaves, and the clock network took 8.5 of 40.4 mW on ASAP7 and 44.9 of
153.4 mW on IHP in sign-off's power report. The structure is the same for
both clocks and both kits:

- A root buffer sits at the clock pin, so that the port's own net is short.
  A spine of repeaters runs from there to the centre of the taps, and one
  branch runs from the centre to each region's tap. Every branch has the same
  number of repeaters, so that no segment is longer than 800 um (IHP) or
  40 um (ASAP7).
- The regions follow the floorplan: lane bands, shuffle, corrector column,
  estimator core, selector strip at the notch, and APB and crossings. A
  register belongs to the region of its unit.
- Below each tap the registers are split into compact groups of at most 8
  (IHP, the Liberty fanout limit, which binds clock nets too) or 20 (ASAP7),
  each driven by a leaf driver at its centre. The levels above group at most
  8 (IHP) or 10 (ASAP7) drivers each, until one tap remains.
- A clock gate drives at most two nodes. Its registers hang below it in one
  subtree, and the gate is placed at the middle of its subtree's top. The
  gate takes its clock as many levels above the leaf drivers as its subtree
  is deep, so that every register of a clock sees the same number of stages
  from the pin.
- Every tree cell takes the smallest buffer whose slew at the slow corner
  meets the target at all its loads: 70 ps (ASAP7) or 0.17 ns (IHP) for leaf
  drivers, and 45 ps or 0.10 ns for the cells above them, which are few and
  set most of the insertion delay.
- Every clock gate drives tree buffers and takes the upper target in the same
  way. On ASAP7 it is sized from ICGx1 up to ICGx5. IHP has one gate with a
  test enable, ``sg13g2_slgcp_1``, so its gates keep that size.

Equal stage counts do not give equal arrivals, because a gate is slower than
a buffer and the regions differ in size. Two steps therefore work on arrival
at the slow corner, with the placement's wire estimates. A gate whose
registers arrive more than half a stage after its region's free registers
takes its clock one stage higher, and a gate whose registers are as early gets
a buffer ahead of its clock pin. A region whose free registers are early
against the latest region by more than half a pad (on ASAP7 0.6 of a pad,
about 11 ps) gets a pad ahead of its tap. The two steps repeat until neither
changes the tree. The stage reports the mean arrival of gated
and free registers in each region at both corners, and stops when a port
register of either clock lies outside the spread at either corner.

Two skews are set on purpose on IHP. The estimator's updates reach the lane
accumulators across the die, which was the worst setup path of release 1.2,
so the accumulators' gates aim 0.35 ns after the lane bands' free registers.
At 0.25 ns the routed layout of run release-13 clocked them only 0.156 ns
after the estimator's update registers, and two updates missed setup by up to
0.06 ns, while the accumulators' own paths out had 0.35 ns to spare. The path from
``lane_busy`` through the pick to the select registers is the tightest port
path, so the selector strip aims 0.1 ns after the latest region, and its
registers' paths to ``sel_phase`` keep over 1 ns.

The trunk and branches are routed on M5 and M6 (ASAP7) or Metal4 and Metal5
(IHP), and the tree is built with wire estimates for those layers. On IHP
they have double width and spacing. ASAP7 allows no width between the minimum
and five times it on these layers, so there they have double spacing at the
minimum width. Leaf nets use the default rule.

Clock-path slew
~~~~~~~~~~~~~~~

The flops lose little to clock slew (SDFHx1 about 6 ps between 20 and 95 ps
at SS), so the binding bar is sign-off's clock-pin slew at the typical
corner, 60 ps (ASAP7) and 150 ps (IHP). Each SDC carries it to the slow corner
with ``set_max_transition -clock_path``, by the ratio of the leaf buffers'
output slews between the two corners and a margin of 7%. The ratio is taken
from the Liberty tables at the leaf drivers' loads.

.. list-table::
   :header-rows: 1

   * - Kit
     - Leaf buffers, loads
     - Slow over typical slew
     - Limit in the SDC
   * - ASAP7
     - BUFx3 and BUFx4f, 20 to 30 fF
     - 1.52 to 1.55
     - 60 x 1.53 x 0.93 = 85 ps
   * - IHP
     - sg13g2_buf_2 and buf_4, 40 to 60 fF
     - 1.42 to 1.47
     - 150 x 1.46 x 0.93 = 0.20 ns

The tree is built to the leaf target of 70 ps or 0.17 ns at the slow corner,
under that limit. Our own check reads the slew at every pin of both clock
networks (the port, every buffer, gate and register clock pin, found by a
search from each clock's source) at each corner and mode on the final layout,
with sign-off's extracted parasitics, against the SDC's limit at every corner
and against the typical bar at the typical corner.

In shift mode every clock gate is open and both clocks run at the shift
period. Each scan chain stays within one clock.

Power
-----

.. list-table::
   :header-rows: 1

   * - Kit
     - Rails
     - Straps
     - Signal layers
     - Static IR drop
   * - ASAP7
     - M1 and M2
     - a sparse M5 and M6 level, an M8 and M9 mesh
     - M1 to M7
     - 2% on VDD and on VSS
   * - IHP
     - Metal1
     - TopMetal1
     - Metal1 to Metal5
     - 3% on VDD and on VSS

Nothing of ours is drawn on TopMetal2, which is left to the chip. The notch
has no grid.

On ASAP7 the block draws about 2.2 W/mm2 (40.3 mW on the workload) and is fed
from its edges alone, so the drop is set by the M8 and M9 mesh. Its straps
are 2 um wide, the kit's largest width, at a 5.4 um pitch for each net. The
M5 straps (0.216 um at 10.8 um) are joined to M8 by via stacks through M6 and
M7, each with the cut pitch that the kit's V6 spacing rule needs and at most
six rows of cuts, because the kit allows no M6 shape taller than 0.64 um.
The first routed ASAP7 layout had 1.6 um straps at a 21.6 um pitch and
dropped 5% (run final-2).

We assume that the chip's grid meets ours only where our top straps reach the
block's outer edges, not on the notch walls, where the phase generator sits.
These points are the sources for the IR-drop analysis:

- on ASAP7, the ends of the M9 straps on the north edge and on the south
  edge east of the notch, and the ends of the M8 straps on the east edge and
  on the west edge above the notch,
- on IHP, the ends of the TopMetal1 straps on the north edge and on the south
  edge east of the notch.

Hand-off
--------

For each kit we hand off GDS, a LEF abstract, Liberty timing models for each
corner, the final netlist, the SDC of each mode and SPEF for each corner, all
built from one RTL commit with no product-specific edit. The Cumbres-TISC
integration notes describe them.
