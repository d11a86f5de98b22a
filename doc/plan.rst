Lateen-DFE specification
========================

Lateen-DFE is the band-selective filter core of a cellular repeater ASIC,
one instance per band. It takes downlink 16-bit I/Q samples from the
converter at 491.52 MSPS, selects up to ``NUM_CARRIERS`` carriers, filters
each with its own 64-tap channel filter and returns their sum to the
converter at the same rate. A band scanner measures power across the band,
and a management unit exchanges configuration and status packets with the
repeater controller over 32-bit AXI4-Stream. The block is one flat level,
``lateen_dfe``, on ASAP7.

Ports, registers and packets are specified in the interface notes
(Lateen-DFE interface, all sections). This document gives the data path,
its arithmetic, the clocking and resets, and the physical plan.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Drives
   * - ``dsp_clk``
     - 1,105.92 MHz or 1,228.80 MHz
     - 904.22 ps or 813.80 ps
     - carrier paths, engine, scanner, SRAMs, dsp side of both FIFOs
   * - ``conv_clk``
     - 491.52 MHz
     - 2,034.51 ps
     - converter ports, half-bands, conv side of both FIFOs
   * - ``mgmt_clk``
     - 250 MHz
     - 4,000 ps
     - management unit
   * - ``scan_clk``
     - 100 MHz
     - 10,000 ps
     - every flop in scan shift

The three functional clocks are asynchronous to each other and may drift by
some hundreds of ppm. No clock is divided. Slower rates are clock enables.
At 122.88 MSPS a sample comes every 4 ``conv_clk`` cycles and every 9
``dsp_clk`` cycles, and at 30.72 MSPS every 16 and every 36. From release
1.5 ``lateen_dfe`` also has a faster speed grade, with ``dsp_clk`` at
1,228.80 MHz, where a sample comes every 10 ``dsp_clk`` cycles and an
output every 40 (Speed grades, below). Every figure of this specification
that counts ``dsp_clk`` cycles is given at 1,105.92 MHz, the slower grade,
which has the tighter schedule.

Every rate enable on the dsp side is derived from rx FIFO arrivals, never
from a free-running counter, so the dsp side follows the converter's rate
exactly and only its latency moves with the clock ratio.

Numbering on the dsp side
~~~~~~~~~~~~~~~~~~~~~~~~~

- An *arrival* is one word read from the rx FIFO. Arrivals are numbered
  ``a = 0, 1, 2, ...`` from the first word read after the dsp domain leaves
  reset. A restart of the rx FIFO after a conv reset does not renumber
  them.
- A *strobe* is an arrival with ``a mod 4 = 3``. The strobe at arrival
  ``4n + 3`` completes decimated sample ``n`` of every carrier.
- *Frame* ``n`` is the engine frame started by that strobe. Its outputs are
  the channel filter outputs ``e_c[n]`` of every carrier ``c``.
- Frame ``n``'s outputs are used at the strobe of frame ``n + 2``. This fixed
  latency of two frames holds for the tracking loop and for the
  interpolators, so both are independent of cycle timing.

Arithmetic conventions
----------------------

All samples are two's complement. ``R(v, s, w)`` rounds ``v`` by ``s``
bits, half up, and saturates to ``w`` bits::

   R(v, s, w) = sat_w((v + 2^(s-1)) >> s)      for s > 0
   sat_w(v)   = min(max(v, -2^(w-1)), 2^(w-1) - 1)

Here ``>>`` is an arithmetic shift (floor). Accumulators marked *wrap*
are kept modulo ``2^width``, which is exact because the final result fits.

Data path
---------

.. code-block:: text

   conv_in -> HB1 -> HB2 --rx FIFO--> carrier path x N ---> sum --tx FIFO--> HB3 -> HB4 -> conv_out
    491.52   245.76 122.88 (conv->dsp)  NCO, mix, CIC/4   |     122.88 (dsp->conv) 245.76   491.52
                                        engine lane, 64 taps
                                        CIC x4, remix <----+
                122.88 --> band scanner --> power map SRAM

rx front (conv)
~~~~~~~~~~~~~~~

The input registers take one sample per ``conv_clk`` cycle. Sample
``x0[0]`` is the one on ``conv_in_i``/``conv_in_q`` at the fourth rising
edge of ``conv_clk`` after ``conv_rst_n`` rises (two synchronizer stages
and two stages of the reset pipeline). ``x0[i]`` for ``i < 0`` is zero.

The two half-band decimators use these coefficients:

.. list-table::
   :header-rows: 1

   * - Filter
     - Taps ``h[0]`` to ``h[L-1]``, symmetric
     - Scale
   * - ``h1`` (HB1, HB4)
     - 6, 0, -55, 0, 305, 512, 305, 0, -55, 0, 6
     - 2^10
   * - ``h2`` (HB2, HB3)
     - -28, 0, 244, 0, -868, 0, 2302, 0, -5653, 0, 20387, 32768, 20387, 0,
       -5653, 0, 2302, 0, -868, 0, 244, 0, -28
     - 2^16

Each sums exactly to its scale, so the DC gain is one. For each of I and Q::

   y1[m] = R( sum_{k=0..10} h1[k] * x0[2m + 1 - k],  8, 18)     245.76 MSPS
   y2[p] = R( sum_{k=0..22} h2[k] * y1[2p + 1 - k], 16, 18)     122.88 MSPS

HB1 gains 4 (two fraction bits) so that the 18-bit path keeps the 16-bit
input's resolution. ``y2[p]`` is written to the rx FIFO as one 36-bit word
(I in bits 35 to 18, Q in bits 17 to 0).

Carrier path (dsp), one per carrier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each carrier path ``c`` works on the arrivals ``x[a]`` (18-bit I/Q).

*NCO.* A 32-bit phase accumulator, zero after a dsp reset::

   phase[0]     = 0
   phase[a + 1] = phase[a] + fcw + corr(a)          wrap 32 bits

``fcw`` is the carrier's ``NCO_FCW`` register and ``corr(a)`` the tracking
correction in effect at arrival ``a``. The phase and its correction are one
single-cycle loop. The mixers use ``theta[a] = phase[a][31:22]``, a 10-bit
phase.

*Sine table.* One 1024-entry table, 16-bit signed::

   S[k] = floor(32767 * sin(2 * pi * k / 1024) + 0.5)
   sin(theta) = S[theta],   cos(theta) = S[(theta + 256) mod 1024]

*Down-mix.* Multiplication by ``exp(-j theta)``::

   di[a] = R(xi[a] * cos + xq[a] * sin, 15, 18)
   dq[a] = R(xq[a] * cos - xi[a] * sin, 15, 18)

*CIC decimator*, fifth order, by 4, registers of 28 bits (wrap)::

   I1[a] = I1[a-1] + d[a],   Ik[a] = Ik[a-1] + I(k-1)[a]    k = 2..5
   z[n]  = I5[4n + 3]
   C1[n] = z[n] - z[n-1],    Ck[n] = C(k-1)[n] - C(k-1)[n-1]  k = 2..5
   v[n]  = R(C5[n], 10, 18)                                   30.72 MSPS

All states are zero before arrival 0. The gain is 4^5, removed by the
10-bit shift. The droop is corrected in the channel filter coefficients.

*Channel filter*, run by the engine (see below)::

   e[n] = R( sum_{k=0..31} c_k[n] * (v[n-k] + v[n-63+k]), 15, 18)

``v[n]`` for ``n < 0`` is zero. ``c_k[n]`` is coefficient ``k`` as
blended for frame ``n``.

*CIC interpolator*, fifth order, by 4, registers of 28 bits (wrap)::

   D1[n] = e[n] - e[n-1],    Dk[n] = D(k-1)[n] - D(k-1)[n-1]  k = 2..5
   u[a]  = D5[n]  if a = 4n + 12,  else 0
   J1[a] = J1[a-1] + u[a],   Jk[a] = Jk[a-1] + J(k-1)[a]    k = 2..5
   o[a]  = R(J5[a], 8, 18)

Frame ``n``'s output enters at arrival ``4(n + 2) + 4``, the arrival after
the strobe of frame ``n + 2``. The gain of the zero-stuffed chain is
4^4, removed by the 8-bit shift.

*Remix.* Multiplication by ``exp(+j theta[a])``, with the same phase as the
down-mix of that arrival::

   ri[a] = R(oi[a] * cos - oq[a] * sin, 15, 18)
   rq[a] = R(oq[a] * cos + oi[a] * sin, 15, 18)

*Tracking loop.* At the strobe of frame ``n + 2`` (arrival ``4n + 11``)
each carrier with tracking enabled updates its correction from its last two
filter outputs::

   err  = eq[n] * ei[n-1] - ei[n] * eq[n-1]            37 bits
   step = clamp(err >> track_shift, -limit, +limit)
   corr = corr + step                                   wrap 32 bits

``limit`` is the ``TRACK_LIMIT`` step limit, or its fade limit while the
carrier is fading at that strobe (``FADE_STATE.fading``), so the strobes
of frames ``f0 + 1`` to ``f0 + L - 1`` take it, and those of ``f0`` and
``f0 + L`` may (Coefficients and crossfade). The new ``corr`` is in effect
from arrival ``4n + 12`` on. A positive ``err`` means that the carrier lies
above the NCO, so the NCO frequency rises. With tracking disabled the
correction holds. A write of ``NCO_FCW`` clears it in the cycle that loads
the new word, so the first arrival stepped with the new word is stepped with
a correction of zero, and an update still in the loop's pipeline is
cancelled. An ``e[-1]`` of zero is used at frame 0.

Carrier sum and tx back
~~~~~~~~~~~~~~~~~~~~~~~

The sum over enabled carriers of ``r_c[a]`` is saturated to 18 bits and
written to the tx FIFO, one word per arrival. A disabled carrier's path
keeps running, and its remix output is left out of the sum.

The tx FIFO's conv side starts reading once 8 of its 16 words are full,
and then reads one word every 4 ``conv_clk`` cycles. After a restart of
the FIFO (a reset of either side) HB3 and HB4 are cleared and the reads
wait for 8 words again, so ``conv_out`` is zero meanwhile. Once reads have
started, an empty FIFO at a read gives a zero word and sets the sticky
``TX_UNDERFLOW`` status. A restart sets no ``TX_UNDERFLOW``. Words
``s[j]`` so read are interpolated for each of I and Q::

   q1[t] = s[t/2] for even t, else 0
   z1[t] = R( sum_{k=0..22} h2[k] * q1[t - k], 15, 18)     245.76 MSPS
   q2[i] = z1[i/2] for even i, else 0
   conv_out[i] = R( sum_{k=0..10} h1[k] * q2[i - k], 11, 16)

Each interpolator gains 2 in its shift, which restores the level lost by
zero stuffing. HB4's shift also takes the path back to 16 bits, and the
output is saturated there. With the whole chain at unit gain, a
single carrier passes at its filter's gain.

Engine
------

One engine of ``NUM_CARRIERS`` complex-data lanes runs every carrier's
filter. A frame starts at a strobe once the previous frame has run at least
33 cycles and the delay-line clear after reset has finished.

- Cycles 0 to 31 are the taps. In tap ``k`` every lane pre-adds
  ``v[n-k]`` and ``v[n-63+k]`` (19 bits), multiplies by ``c_k[n]`` (16 bits,
  35-bit product) and accumulates (40 bits, exactly enough for 32
  products). The first tap loads the accumulator in place of adding. The
  40-bit add with its first-tap select is a one-cycle loop.
- The new sample word is written into both delay-line SRAMs by cycle 32,
  and the next frame may start in cycle 33. The frame needs 33 of the 36
  nominal cycles, a 9% margin against a fast converter clock.
- The pipeline is SRAM read register, pre-add, two multiplier stages and
  the accumulator. Its drain overlaps the next frame.
- All lanes read one address, so one delay-line word holds every carrier's
  sample of one time step. Carrier ``c`` is in bits ``36c + 35`` to
  ``36c`` (I high, Q low). Unused bits are written as zero.
- After a dsp reset the engine writes zero to all 64 words of both delay
  lines (64 cycles) before it takes a strobe. Arrivals meanwhile wait in the
  rx FIFO.

Coefficients and crossfade
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each carrier has one 256 x 32 coefficient SRAM. Word ``32p + k`` holds
coefficient ``k`` of preset ``p`` (``p = 0..7``) as two 16-bit halves,
half 0 in bits 15 to 0 and half 1 in bits 31 to 16. Each preset has its own
active-half bit. The active half is the live filter and the other half is
standby.

Coefficient reads are issued two cycles ahead of the delay-line reads,
because the blend takes two pipeline stages::

   c = a + (((s - a) * alpha) >> 8)

``a`` is the active half, ``s`` the standby half and ``alpha`` runs from 0
to 256 (9 bits). Outside a fade ``alpha`` is 0, so ``c = a``.

A crossfade names a carrier, a preset ``p`` and a length code ``m``
(0 to 8), so it lasts ``L = 2^m`` frames. It starts at the first frame
``f0`` that begins after the engine accepts it. Frame ``f0 + i`` uses
``alpha = (i + 1) * 2^(8 - m)`` for ``i = 0..L-1``, so its last frame uses
exactly the standby values. After that frame the preset's active-half bit
flips and only that bit. A fade on a preset other than the selected one
runs in the same frames and changes no output.

A preset change (``CARRIER_CTRL.preset``) takes effect at the next frame
start. The engine refuses, with status ``REFUSED``:

- a preset change or a second crossfade on a carrier that is fading;
- a coefficient load to a preset from the engine's acceptance of its fade
  until the management unit's copy holds the flipped bit, whether the
  fade's end reaches the management unit before, with or after the
  crossfade's answer, with the one exception after a management reset
  that the interface notes give (Requests that meet on one resource);
- a crossfade of a preset whose coefficient load is unfinished.

A coefficient load writes the standby half of a word by read-modify-write,
or both halves at once when its ``both`` flag is set (for start-up, when
the active half is still unknown). An access is served in idle cycles of
that SRAM, inside or between frames, so a load completes even when no
samples flow. A standby load needs four idle cycles in a row (read, two
cycles of blend latency, write). It completes within 40 cycles while frames
start at least 36 cycles apart, and within 70 cycles when they start 33 to
35 cycles apart, since the read and the write then fall in separate gaps.
With no frames it takes 5 cycles.

Band scanner
------------

The scanner measures 256 bins of 480 kHz across the 122.88 MSPS band. It
works in blocks of ``D = 2^(dwell + 4)`` arrivals, ``dwell`` from 0 to 4.
Block ``j`` measures bin ``b = j mod 256`` from its arrivals ``x[a]``,
``i = 0..D-1`` counting within the block, at the phase
``phi = (4 * b * i) mod 1024`` of the sine table::

   mi = R(xi * cos(phi) + xq * sin(phi), 15, 18)
   mq = R(xq * cos(phi) - xi * sin(phi), 15, 18)
   Si = sum over the block of mi,  Sq likewise          26 bits
   Ti = Si >> (dwell + 4),  Tq likewise                 18 bits
   P  = min((Ti^2 + Tq^2) >> 3, 2^32 - 1)

``P`` is written to word ``b`` of the power map, and bit ``b`` of the
active map is set when ``P`` exceeds ``THRESHOLD`` and cleared when it
does not. At the end of each sweep of 256 bins the number of active bins
is latched in ``SCAN_STATUS``. Block 0 starts at the first arrival after
the scanner is enabled. Disabling the scanner keeps ``SCAN_STATUS`` and
both maps. A sweep at ``dwell = 0`` takes 4,096 arrivals (33 us).
``dwell`` is changed only while the scanner is disabled, and codes 5 to 7
are reserved.

Management
----------

The management unit parses request packets from ``mgmt_in``, answers each
with exactly one response packet on ``mgmt_out``, and keeps the master copy
of all configuration, the active-half bits included. Requests to the dsp
domain cross by a request and acknowledge handshake with held data, one at a
time, and events (a fade's end) come back the same way. The packet format,
the register map and the outcomes of colliding requests are in the
interface notes.

``ID[15:8]`` is the die revision, counted over base-layer and metal
changes. Each bit comes from its own pair of kit
tie cells (one TIEHI and one TIELO) in the management unit's revision
module, and the bit's net joins one of them, so a metal-only edit changes
the bit by joining the other. The RTL takes the revision as the parameter
``METAL_REV`` of ``lateen_dfe``, whose default is the macro
``LATEEN_METAL_REV``, or 3 when the macro is not defined. Release 1.4 is at
revision 0, so ``ID`` reads 0x4C440000 + ``NUM_CARRIERS``, release 1.4.1
is at revision 1 (Functional fix in metal, below), the base layers of
release 1.5 read 2 and those of release 1.6 read 3, so that no two
different parts read the same ``ID``. The next metal fix on the 1.6 base
makes it 4. ``REQUEST_ERROR`` exists from revision 1. Synthesis and
layout keep both cells of every pair, and each bit stays a net from its tie
cell through logic to the register that captures the read word, never a
folded constant.

Crossings
---------

- rx FIFO, ``conv_clk`` to ``dsp_clk``, 8 words of 36 bits. tx FIFO,
  ``dsp_clk`` to ``conv_clk``, 16 words of 36 bits. Both use Gray pointers.
- Pointer and toggle synchronizers have 3 stages into ``dsp_clk`` and 2 into
  the other clocks.
- Each crossing sees the other side's reset. A FIFO side whose peer is in
  reset holds itself empty, and both restart from empty.

Resets
------

Each domain has its own reset (``dsp_rst_n``, ``conv_rst_n``,
``mgmt_rst_n``), asserted asynchronously and released through the domain's
synchronizer. Inside a domain the reset is synchronous and pipelined,
because the kit's scan flops have no asynchronous reset. No port accepts a
transfer while the logic behind it is in reset.

Each reset must stay asserted for at least 64 ns, which is 16 cycles of
``mgmt_clk``, the slowest functional clock. That covers every synchronizer
that must see it (3 stages into ``dsp_clk``, 2 into the others), the reset
pipelines, and the handshakes that must clear.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``conv_rst_n``
     - Clears the half-bands and the conv sides of both FIFOs.
       ``conv_out`` is zero from the second ``conv_clk`` edge after the pin
       falls until the tx FIFO has refilled. The dsp side stops
       receiving arrivals, so frames stop, but register writes and
       coefficient loads are still served. Both FIFOs restart empty.
   * - ``dsp_rst_n``
     - Clears the carrier paths (NCO phase and correction, CIC states), the
       engine (delay lines cleared after release), the scanner, the
       active-half bits and the dsp-side registers. Coefficient and power
       map contents are kept. The FIFOs restart empty, and the tx side sends
       zeros. A pending management request ends with status ``IN_RESET``.
       The management unit takes the reset as ended when its synchronizers
       show the release, within four ``mgmt_clk`` cycles of the pin, and
       answers a request that it takes before then as in the reset.
       When the reset ends, the management unit rewrites every dsp-side
       register, the active-half bits included, from its master copy before
       it serves another request.
   * - ``mgmt_rst_n``
     - ``mgmt_in_tready`` falls with the pin, not at a clock edge. The
       parser, response path and handshakes are cleared, and the dsp side
       keeps running. When the reset ends, the management unit reads every
       dsp-side register, the active-half bits included, back into its
       master copy before ``mgmt_in_tready`` rises. It then discards input
       up to and including the first word with ``tlast``, so the controller
       sends a one-word ``NOP`` packet first. A response packet cut off by
       the reset is not continued.

If the dsp domain is in reset when the management reset ends, the read-back
gets ``IN_RESET`` and the master copy keeps its reset values, which equal
the dsp side's. A management reset during the rewrite cuts it, and the
read-back then takes what the dsp side holds.

Clock controllers and test
--------------------------

Controllers A (``dsp_clk``), B (``conv_clk``) and M (``mgmt_clk``) are one
design built from the kit's integrated clock gates. Each ORs a gate on its
functional clock with a gate on ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_se``
     - Functional gate
     - Scan gate
   * - ``func``
     - 0
     - 0
     - always open
     - closed
   * - ``shift``
     - 1
     - 1
     - closed
     - open
   * - ``capture``
     - 1
     - 0
     - two pulses per ``test_trigger``
     - closed

In ``capture`` the trigger is synchronized into the functional domain, and a
two-bit shift register opens the functional gate for exactly two functional
periods. The gate latches hold the enable through each high phase, so both
pulses are full width. When ``test_se`` rises the scan gate opens at the
next low phase of ``scan_clk``, so the return to ``scan_clk`` has no
glitch. The controllers' own flops are not scanned.

A full-width pulse is high for 45 to 55% of the functional period, and the
two pulses rise one period apart. No high or low phase of a controller's
output may be shorter than 45% of the period of the clock it carries.
These bounds hold at gate level with the routed delays at SS and FF.

Scan uses mux-D flops (SDFH, which has only QN) inserted after synthesis, in
8 chains: 5 in the dsp domain, 2 in conv and 1 in mgmt. No chain crosses a
domain or ends on a synchronizer's first stage. ``test_se`` has its own
buffer tree, and the block clock gates (see Clock gating) take it on their
test enable.

Clock gating
------------

Most registers of the block load once per 122.88 MSPS sample (every 8 to
10 ``dsp_clk`` cycles) or once per frame (33 to 37 cycles), and in release 1.0
each of them was clocked every cycle and held its value through a
multiplexer in front of D. Those banks are now clocked through integrated
clock gates, so they see a clock edge only when they load. The function,
ports, schedules and latency are those of release 1.0, and every output is
bit-exact with it.

Rules
~~~~~

- A block clock gate is the kit's integrated clock gate behind the
  ``lateen_clock_gate`` wrapper. Its latch holds the enable through the
  high phase of the clock, so a gated pulse is never cut short. The
  controllers' own gates are not block clock gates (see Clock controllers
  and test).
- One gate serves a bank of registers that share one load condition. Banks
  of fewer than about 8 flops, registers that load every cycle, and
  synchronizers, Gray pointers and the controllers' own flops stay on the
  free-running clock.
- A gate's enable is the exact complement of the bank's hold condition in
  release 1.0: every condition under which a register of the bank takes a
  new value, OR the unit's synchronous reset. That includes writes from
  another unit, events, read-backs and clears that do not come from the
  unit's own reset, such as a FIFO restart after the other domain's reset.
- The registers keep their reset term in D and lose only the hold
  multiplexer, so every state clears while the reset is held, at the same
  edge as before. The reset term of the enable is the same net as the
  reset term in D. A bank without a reset is enabled by its loads alone.
- Where a bank loads different values under different conditions, the
  enable is the OR of those conditions and the reset, and D keeps the
  selection with its old priority.
- A pipeline of several stages gets one gate per stage, each on that
  stage's own one-hot bit, as in the CIC filters.
- Enables come from registers or a few gates after them. A bank whose load
  condition is deep logic stays ungated rather than take a new pipeline
  stage.
- The registers on the converter and management port paths stay ungated,
  because their clock must stay close to the mean arrival.
- The MAC accumulator and the NCO phase accumulator with its loop
  correction stay one-cycle loops.

With test_se held at 0, the gated design must be sequentially equivalent to
release 1.0's RTL, register by register. That proof covers every missed
load condition at once.

Gated banks
~~~~~~~~~~~

.. list-table:: Block clock gates at three carriers
   :header-rows: 1

   * - Unit
     - Gates
     - Flops
     - Banks and enables (each also OR the unit's reset)
   * - CIC decimator, per carrier
     - 12
     - 652
     - each integrator stage and comb delay on its one-hot pipeline bit,
       the carry on any comb bit, the output on ``comb[5]``
   * - CIC interpolator, per carrier
     - 12
     - 592
     - each comb delay and integrator stage on its pipeline bit, the carry
       on the frame strobe or any comb bit, the output on the last stage
   * - Mixer, per carrier and in the scanner
     - 4
     - 135
     - held operands on start, sum while products arrive, first rounded
       product, output once per four slots
   * - NCO and tracking loop, per carrier
     - 3
     - 158
     - phase on the arrival, frame capture on the strobe, correction on its
       update or an ``NCO_FCW`` write
   * - Carrier path store and ``theta_held``, per carrier
     - 3
     - 82
     - each store entry on the engine output for that entry, the held phase
       on the arrival
   * - Engine
     - 16
     - 573
     - sample word on its load, each lane's rounded and result words, each
       coefficient port's load fields, write word and frame fields
   * - Band scanner
     - 11
     - 551
     - block counters, sums, square operands, power sum, active map, counts
       and map access, each on its own strobe
   * - Arrival and carrier sum
     - 2
     - 74
     - the FIFO pop and the remix valid
   * - tx and rx FIFO words
     - 24
     - 864
     - each word on its own write, write side only
   * - dsp registers
     - 10
     - 414
     - each register family on the write of its address, request and
       answer fields on their handshake steps
   * - rx front
     - 6
     - 988
     - HB1 odd and even lines on their phase, HB2 lines and output on each
       of the four phases
   * - tx back
     - 3
     - 232
     - the HB4 lines on their slot, the held word
   * - Management unit
     - 15
     - 336
     - master copy per carrier and field on its commit, threshold, pending
       fades, answer registers

In all, 193 block clock gates hold 9,024 of the 14,419 registers. A bank
with no reset that held its value through a reset in release 1.0 keeps
doing so: its enable carries ``~rst`` in place of ``| rst``. The HB3 lines
in the tx back (432 flops) and the management packet buffer (512 flops)
stay ungated, because their load conditions are deep and the buffer lies
on the management port path.

Test
~~~~

Every block clock gate takes ``test_se`` on its test enable. The
controllers' functional gates keep their test enable tied low and stay
closed in ``shift``, so the controller outputs carry ``scan_clk`` alone. In
``shift`` (``test_se`` = 1) every block clock gate is held open, so each
chain shifts through the gated banks on ``scan_clk`` like any other flop,
and a chain may run through gated and free registers of one domain. In
``capture`` (``test_se`` = 0) the gates follow their functional enables.
Between the last shift edge and the first capture pulse the clock is low,
so each gate's latch is transparent and takes the enable that the
shifted-in state gives, and the first capture pulse is gated exactly as a
functional edge would be.

Gates in the tree
~~~~~~~~~~~~~~~~~

Each gate is placed with its registers, and its clock pin is a sink of its
domain's tree. The small tree behind each gate is built first, and the
main tree is then built with the delay behind each gate counted in, so the
gated registers arrive with the free ones. The insertion limit of
``dsp_clk`` and ``conv_clk`` holds over every register, SRAM and gate clock
pin. The skew limit holds over the register and SRAM clock pins. A gate's
clock pin stands ahead of its own registers by the gate and its small tree
(30 to 70 ps at SS), so it is not held to the skew limit, and its enable
is timed by the clock-gating checks instead.

The enable of a gate is launched by some register of the domain and
checked at the gate's clock pin. For setup at SS the gate can be ahead of
that register by up to the gate's own advance plus the register skew, about
150 ps. For hold at FF the gate can be up to about 50 ps behind the
launching register, where the skew limit allows a late gate against an
early register:

.. list-table:: Clock-gating budget of a ``dsp_clk`` gate
   :header-rows: 1

   * - Item
     - SS, setup
     - FF, hold
   * - Period, or the hold reference
     - 904.2 ps
     - 0 ps
   * - Uncertainty
     - 27.1 ps
     - 8 ps
   * - Gate's setup or hold on its enable (ICGx2, 10 to 40 ps slew)
     - 58 to 67 ps
     - below 0 ps
   * - Gate's clock against the launching register
     - up to 150 ps ahead
     - up to 50 ps behind
   * - Register clock to output
     - about 60 ps
     - about 20 ps
   * - Left for the enable logic and wire
     - about 600 ps, less 5% OCV
     - at least 38 ps of path

Clock-gating setup and hold are checked in every mode at both corners, and
hold repair pads an enable path that is too short. ``conv_clk`` and
``mgmt_clk`` gates have 2.03 ns and 4 ns periods and the same structure, so
their setup budgets are wider.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Holds
     - Access
   * - ``u_dline0``
     - fakeram7_64x256
     - delay line, read for ``v[n-k]``
     - every tap, written by cycle 32
   * - ``u_dline1``
     - fakeram7_64x256
     - delay line, read for ``v[n-63+k]``
     - every tap, written by cycle 32
   * - ``u_coef0`` to ``u_coef{N-1}``
     - fakeram7_256x32
     - 8 presets of 32 words of one carrier
     - lane read every tap, loads in idle cycles
   * - ``u_pmap``
     - fakeram7_256x32
     - power of each bin
     - scanner write per block, management read between writes

Each SRAM output goes straight into a register. The macros have only a
typical view, so their 218 ps access carries a 10% derate. Every SRAM input
needs 50 ps of hold at every corner.

Physical plan
-------------

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis at each carrier count gave 74,550 cells at
``NUM_CARRIERS`` = 3, 89,660 at 4 and 106,914 at 5 (run 001). We build 3
carriers, the count nearest the planned 50,000 cells.

The planned size is corrected to about 72,000 cells at three carriers
(71,849 in the netlist frozen at RTL freeze). The clock gating of release
1.1 takes out the hold multiplexers of the gated banks, and its netlist has
64,668 cells. Each carrier takes about
16,000 cells against the 8,500 planned, mostly in registers, because the
fifth-order CIC decimator and interpolator of each carrier hold ten 28-bit
states per rail and their pipeline. No function was left out to reach the
planned figure, and none was added.

The statement of work counts seven SRAMs, which is the count at four
carriers. At three carriers the block holds six: two delay lines, three
coefficient SRAMs and the power map.

The core is sized from the synthesized netlist. At three carriers the cells
of release 1.0 took 10,312 um2 and the six SRAMs 4,517 um2. At 54% starting
utilization that is 27,461 um2, and with the outline twice as wide as tall
the core is 234.36 x 117.18 um (rounded up to the row and site grid). A
ring of 2.16 um, one M4 and row step, gives a die of 238.68 x 121.50 um
(28,999.6 um2, against the 29,000 um2 that the specification's goal
allows). The gated netlist of release 1.1 has 9,565 um2 of cells, so the
same rule gives a core of 228.42 x 114.21 um and a die of
232.74 x 118.53 um (27,586.7 um2).
A derivative with four or five carriers needs an outline of its own at the
same utilization (about 33,000 to 38,000 um2 of core by the counts of
run 001).

From release 1.4 each block's floorplan file gives the core of release 1.3
as numbers (228.42 x 114.21 um here, 247.32 x 123.66 um for
``lateen_dfe4``) instead of computing it from the netlist again. The metal
revision adds a few cells, and ``lateen_dfe4``'s die lies 0.1 um2 under its
goal, so one more site of width computed from a grown netlist would break
it. The starting utilization is still read on the synthesized netlist and
checked against 54% by the floorplan check.

Floorplan
~~~~~~~~~

.. code-block:: text

   north: management pins over 54% to 82% of the width
   +------------------------------------------------------------------+
   | [DL0 ->]  channel 30 um  [<- DL1]   management unit      | conv |
   | [c0 ->][<- c1] [c2 ->]             carrier paths   [pmap]| strip|<- conv_in (south half)
   |                                      scanner, FIFOs       | 40 um|-> conv_out (north half)
   +--controllers, reset synchronizers--- clock strip, 10 um --+------+
   south-west: clocks, resets, test

- The delay-line SRAMs (33.25 x 46.8 um) stand upright against the north
  edge at the west end, ``u_dline0`` mirrored, so their pins face each
  other across a 30 um channel that holds the lanes' read registers and
  pre-adders.
- The coefficient SRAMs (8.36 x 42 um) stand below them in facing pairs.
  The column is 46.8 + 42 + 10 um of strip plus two keep-outs of 2 um,
  102.8 um against a core height of 117.18 um. Only the sites that the
  carriers fill are laid out, and the cells take the rest of the row.
- The power-map SRAM faces east towards the scanner, and the management
  unit lies near the north pins.
- The conversion domain takes a strip 40 um wide along the east edge. The
  south strip, 10 um high, holds no macro and carries the clock trunks. The
  three controllers and the reset synchronizers are fenced at its west end.
- Macro keep-outs are 2 um and tap cells stand every 25 um, within the
  30 um rule.

Clocking
~~~~~~~~

Both fast clocks enter at the south-west corner. Each has a trunk of LVT
buffers on M6 and M7 with a double-width rule. The trunk starts with a
buffer at its controller, runs east along the south strip and then north to
the centre of its clock's sinks, with repeaters evenly spaced at most 70 um
apart. The tree builder's root buffer near that centre ends the trunk, so
the trunk needs no buffer of its own there. ``conv_clk`` has three
repeaters, about 59 um apart, and its tree fans out over the east strip.
``dsp_clk`` has one, and its root stands near the engine.

The insertion budget of 420 ps at SS was planned as about 75 ps in the
controller, 140 ps of trunk and spine wire, 125 ps of fan-out stages and
80 ps of margin. The gated layout of run 013 splits it as follows, for the
latest sink at SS in ``func`` and ``capture`` (``make clock-split``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Controller
     - Trunk
     - Fan-out
     - Insertion
     - Margin
   * - ``dsp_clk``
     - 67.0 ps
     - 62.8 ps (2 buffers)
     - 239.3 ps (6 stages)
     - 369.3 ps
     - 50.7 ps
   * - ``conv_clk``
     - 67.3 ps
     - 120.8 ps (4 buffers)
     - 171.4 ps (5 stages)
     - 359.5 ps
     - 60.5 ps

Each figure counts the cells of its stage and the wires that those cells
drive. The fan-out takes more than planned, because the tree reaches 10,316
sinks on ``dsp_clk`` and the gated branches add a clock gate and its small
tree below the main tree (release 1.0 had 186.8 and 149.0 ps of fan-out in
four stages). The shorter ``dsp_clk`` trunk pays for part of it. The skew
limit is 80 ps over every register and SRAM clock pin. Each SRAM clock pin has its own buffer, sized so that
the SRAM is clocked 30 to 50 ps ahead of the registers around it, which
gives its inputs the 50 ps of hold that the macro needs.

Scan order
~~~~~~~~~~

The chains are stitched after the first global placement, by position
alone, before the tree exists. A link is a bare wire from one flop's QN to
the next flop's SI, and the SDFH cell checks hold at SI whatever ``test_se``
is, so each link is timed on the functional clock in ``func`` and
``capture`` and on ``scan_clk`` in ``shift``. Its hold slack is one
clock-to-output delay less the hold time, the 8 ps uncertainty and the
clock skew between the two flops. Two flops on different leaves of the tree
can differ by up to 39 ps at FF, so a link into a later leaf needs padding.

The chains are therefore ordered again right after the two tree builds,
before the SRAM clock pins join the tree and before any hold repair:

- Each chain keeps its flops, its port buffers, the ``test_se`` tree and its
  last flop. Only SI pins move. The scan output's source stays, because
  repair may have joined ``test_so`` to a functional output behind an
  inverter, so moving it could invert the chain.
- The flops of one leaf net stay together, walked nearest first.
- The next leaf group is the nearest one whose latest arrival at FF lies
  within 2 ps of the latest group left. A link into a later leaf thus gains
  at most 2 ps plus the spread of one leaf, which the bare link absorbs.
- A buffer or inverter left with no load by a moved SI pin is removed.
- A synchronizer's first stage never closes a chain, and domains, chain
  counts and lengths are those of placement.

A domain whose nearest flop lies within 40 um of the test pins (``dsp``,
whose flops reach to 13 um of the south-west corner) starts and ends each of
its chains there. At the stitch each chain takes the free flop nearest its
``test_si`` pin as its first flop and the one nearest its ``test_so`` pin as
its last, and the tree stage keeps that first flop in place. The port nets
are then a few tens of microns long, so the placement estimate of their hold
holds, and the two long links of each chain run between flops. The
timing-driven placement after the stitch can still draw an end flop away
(``lateen_dfe``'s chain 1 ends 77 um from ``test_so[1]`` in release 1.4). The ``conv`` chains
(flops at least 186 um away, in the east strip) and the ``mgmt`` chain
(under the north pins) keep their long port nets, because hanging one of
their flops near the corner would cost far more clock insertion than the
domain's margin.

SI has the whole scan period in ``shift`` and 904 ps in ``func``, so the
longer links cost nothing. The placement order (``scan_chains.txt``) and
the final order (``scan_chains_final.txt``) stand in two files, and the
scan shift simulation runs each with its own netlist. The released chain
view follows the final order.

Hold margins
~~~~~~~~~~~~

Hold is repaired three times, each time on a different wire model: at the
tree stage on placement parasitics, at the route stage on global-route
parasitics, and in an ECO on the extracted SPEF. Each repair aims past zero
by a margin, which must cover the hold slack that its model overstates
against sign-off. The loss is measured at FF with the layout's merged
constraints on a final layout, where the same netlist is timed under all
three models and compared endpoint by endpoint with sign-off's own hold
slack (``make hold-loss`` with ``HOLD_LOSS_SIGNOFF``). Only endpoints whose
figure in the repair's model is under 30 ps count, since the repair sets
those, and the others keep their excess.

Port delays count from a reference register near the mean clock arrival,
which the SDC picks from the arrivals as they stand when it is read. Each
repair therefore reads the constraints once its own wire model is in place,
as sign-off reads them after extraction. Up to release 1.2 the route stage,
the ECO and the loss measurement read them before any parasitics, so the
reference register was picked on a tree without wires. On the first
four-carrier layout that made every scan input and enable end read 5.9,
8.0 and 6.4 ps high under the three models, and on release 1.2's layout
0.5 ps low (run 024). Read after the wire model, a session with both
corners loaded and a session of FF alone give the same slack at every port
end.

.. list-table::
   :header-rows: 1

   * - Repair
     - Wire model
     - Worst loss to sign-off
     - Margin, 1.2
     - Margin, 1.3
     - Margin, 1.4
   * - Tree stage
     - placement estimate
     - 11.7 ps on release 1.2's layout, 15.2 ps (an SI link) on run 026's
     - 19.2 ps
     - 15.2 ps
     - 16.5 ps
   * - Route stage
     - global route
     - 10.0 ps (an SI link) on release 1.2's layout, 8.2 ps on run 026's
     - 10.7 ps
     - 10.0 ps
     - 13.0 ps
   * - ECO
     - extracted SPEF
     - 3.3 ps (a data input) on both
     - 0.6 ps
     - 3.3 ps
     - 5.5 ps

The losses were first read on release 1.2's final layout with the
constraints read on each model, where the scan ports lose 0.7, 7.3 and
2.5 ps and set no margin. The layout built with those margins (run 026)
lost 15.2 ps from the placement estimate on one SI link, which raised the
tree margin. The classes are test ports, SRAM inputs, crossings between
controller domains (timed on ``scan_clk`` through two trees in ``shift``),
SI links and other data ends. The router's own padding of ends that
already meet the margin is turned off, because the margin holds the
measured loss. The loss is measured again on every released layout, and a
class whose loss exceeds its repair's margin raises that margin. The
margins of each block stand in its ECO file.

From one layout to the next the worst loss of a model moves by up to 6 ps,
so in release 1.3 three losses passed, by 0.2 to 0.3 ps, the margins set
from the layout before. Release 1.4 sets each margin above the largest loss
seen on release 1.3's layout and on two trial layouts of 1.4 (placement
15.2 ps, global route 11.5 ps, extracted 4.8 ps here). On the layout built
with these margins (run 030) the three models lose 10.0, 11.5 and 3.9 ps.

The ECO round is a stage of
its own (``make eco``) for the last violations on a routed layout, and runs
only when sign-off finds one, so no released layout has been through it.

Power
~~~~~

M1 and M2 carry the rails. Straps run on M5 to M9, with M8 and M9 for power
alone, and the block is fed at its M9 pins. M5 straps are at half pitch
over the engine and the conversion strip, M7 at half pitch over the strip,
and each SRAM has its own M5 grid. The drop budget is 3% of the supply on
each rail, with 9 mW per 64 x 256 SRAM and 5 mW per 256 x 32 SRAM.

Routing
~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only
power.

Spare cells
~~~~~~~~~~~

From release 1.4 each block carries spare cells for metal-only edits. They
stand in groups on a grid over the standard-cell area, which is the core
less the SRAMs with their 2 um keep-outs and the controllers' fence. Each
group has its own TIELO cell, whose net ties every input of the group's
spares, the clock pins of flops and clock gates included. Every output is
left open, so a spare is on no clock tree and no scan chain.

The spares are placed at the end of the tree stage, after its hold repair
and legalization. Each cell takes the free site nearest its group's point,
one after the other, so that no other cell moves, and the spares are then
fixed (FIRM) and dont_touch, as are their tie nets. The route stage's
repair therefore leaves them as they are, and its filler and detailed
route work around them. The placement, the scan stitch, the tree builder
and the tree stage's hold repair never see a spare. On both blocks the
placed DEF and both chain files are the same, byte for byte, as those of
release 1.3.

Instances are named ``spare_g<N>_<function>``, with ``N`` the group from 0
and an index behind the function where a group holds more than one cell of
it (``spare_g7_flop0``, ``spare_g7_nand1``, ``spare_g7_buf0``). The tie cell
is ``spare_g<N>_tie`` and its net ``spare_g<N>_tie_net``. The net must not
take the cell's name, because the SPEF reader then takes the net's inner
nodes for pins of the cell and leaves the net without parasitics, which
the views' read-back refused on the first layout with spares. ``make
spare-map`` writes one line per spare cell, tie cells included, with its
master, the lower-left corner of its place in um, its orientation and its
group. The map is a hand-off view (``BLOCK_spares.txt``).

Mix
^^^

The mix is taken from the block's own placed netlist, after the scan flop
swap (``make spare-mix``, which also gives the pitch and group count):

- the scan flop and the clock gate of the netlist (``SDFHx1`` and
  ``ICGx2``);
- the most used drive of NAND2, NOR2, inverter, AOI, OAI, XOR and XNOR,
  and the two most used buffer drives, among the cells that the flow's
  repair may use (no ``xp`` drives and no SLVT).

A group holds two cells of each function, one of each buffer drive, so
that a patch of two like gates can stay within one group. The rest of the
group's share of the spare area goes to the functions by their count in the
netlist, the largest quotient first, which adds flops and inverters. The
spare area is 1.5% of the placed cell area.

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - ``lateen_dfe``
     - ``lateen_dfe4``
   * - flop
     - ``SDFHx1_ASAP7_75t_R``
     - 3
     - 4
   * - gate
     - ``ICGx2_ASAP7_75t_R``
     - 2
     - 2
   * - nand, nor
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - 2 each
   * - inv
     - ``INVx1_ASAP7_75t_R``
     - 3
     - 4
   * - aoi, oai
     - ``AOI21x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 2 each
     - 2 each
   * - xor, xnor
     - ``XOR2x2_ASAP7_75t_R``, ``XNOR2x2_ASAP7_75t_R``
     - 2 each
     - 2 each
   * - buf
     - ``BUFx2_ASAP7_75t_R``, ``BUFx3_ASAP7_75t_R``
     - 1 each
     - 1 each
   * - tie
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 1
   * - Group
     -
     - 23 cells, 3.50 um2
     - 25 cells, 3.91 um2

Grid
^^^^

Every cell should lie within about 20 um of a group, so that a patch keeps
its wires short. A point at the centre of a square grid cell of pitch
``p`` is at most ``p / sqrt(2)`` from any point of the cell. We allow
3.7 um for a group's own size and its offset from the point, which gives
``p = sqrt(2) (20 - 3.7)``, or 23 um. The core is divided into grid cells
of about that pitch, and every grid cell with at least 5% of standard-cell
area holds one group, at the free point nearest the centre of its free
area. A first rule that took only grid cells at least half free left the
channels between the SRAMs without a group, with cells up to 46 um from
the nearest one.

The figures below are read by ``make spare-check`` from each block's
released 1.4 layout (runs 032 and 033), and the farthest spare from the
tree stage's log. The reach is the distance from a standard cell's centre to
the centre of its nearest group.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lateen_dfe``
     - ``lateen_dfe4``
   * - Grid
     - 10 x 5 cells of 22.84 x 22.84 um
     - 11 x 5 cells of 22.48 x 24.73 um
   * - Groups, spare cells with their tie cells
     - 46, 1,058
     - 51, 1,275
   * - Spare area
     - 161.0 um2, 1.41% of the other cells' 11,387.5 um2
     - 199.3 um2, 1.43% of the other cells' 13,940.0 um2
   * - Largest reach, straight and along the axes
     - 16.1 um, 22.8 um
     - 17.0 um, 24.0 um
   * - Farthest spare from its group's point
     - 4.9 um
     - 7.3 um

The share is a little under 1.5% because the mix was sized against the
placed cell area, before the tree and its hold buffers. In ``lateen_dfe``
two groups (11 and 21) stand in the 6 um gap between the second and third
coefficient SRAMs, where only about 2 um of rows lie outside the keep-outs.
On an earlier layout their cells strung out along the gap over up to
21 um.

Free and used spares
^^^^^^^^^^^^^^^^^^^^

A spare is free while none of its outputs has a load and every input is
on its own group's tie net. A spare that drives anything is used, and is
logic like any other cell. Its inputs must then be off the rails and off
other groups' tie nets, and a flop's or clock gate's clock pin must be off
its tie net. Any other spare is half wired. A tie cell may drive only its
own group's spare inputs. ``scripts/spares.py`` holds this definition,
and ``make spare-check`` holds every spare of the final DEF and netlist to
it. The same check compares each layout with the block's ECO file, so that
a missing or extra group, a missing or extra spare and a wrong master fail.

The project's checks that would trip on a free spare leave out exactly the
free spares that this definition gives, and never a spare by its name: the
clock tree check (a tied clock pin has no arrival), the scan chain view and
the floorplan check's count of stitched scan flops. A used spare flop must
therefore be clocked from a tree and stitched into a chain like any other
register.

The sign-off command's structure and timing groups pass on both layouts
with spares and report nothing about them: no constant output, unread
input or undriven net, and no register clock pin without a clock. The
sign-off configurations therefore need no entry for free spares.

Flow files
~~~~~~~~~~

The layout flow is a make-driven set of Tcl stage scripts (floorplan,
placement, tree, route, final, and an ECO round) with the procedures that
every block uses. Each block has four Tcl files of its own under
``flow/BLOCK``, which the shared settings read after the platform's, in
this order, beside a make include that names its design description and
its build, document and release folders:

- setup: the top module and the instance prefix of the released names;
- floorplan: the core size of release 1.3 and the starting utilization
  it is checked against, the channels and strips, each SRAM by
  instance with its site and orientation, the controllers' fence, the tap
  pitch and the management pins' span;
- clock: the trunk's root buffer and repeater pitch, the tree buffers,
  skew bound and clustering, the scan order's tolerance on the tree, and
  the SRAM clock pins' early target with their own buffers;
- ECO: the hold margin of each repair, and the spare cells' pitch, group
  count, tie cell and mix. The ECO round's steps (fill
  removed, unchanged cells locked, repair on the extracted SPEF, the
  touched nets routed again, fill) are the same for both blocks and stand
  in the shared ECO stage.

Each value of a block stands once, in one of its files. The floorplan stage
refuses an SRAM of the netlist without a site, and a site without an SRAM.

Metal-only ECO
~~~~~~~~~~~~~~

A metal-only ECO changes the connections of a released layout and leaves
its base layers alone. It starts from the block's released final DEF and a
patch, in which every edit moves one cell pin to another net. New logic
comes only from free spare cells. The stage (``make metal-eco
ECO_PATCH=P``) tears up the wires of the nets that the patch touches and
routes them again. Every other wire, every cell with its place and
orientation, and the fill stay as they are. The final stage then writes the
DEF, netlist, SPEF and GDS into the ECO's folder (``ECO_DIR``, by default
``build/eco/`` and the patch's name).

A patch holds one edit a line, applied in order, and ``#`` starts a
comment. Cell and net names are written as in the DEF, with escaped
brackets, or plain.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``use CELL``
     - takes the free spare CELL, so that later lines may connect it
   * - ``connect CELL PIN NET``
     - moves PIN of CELL to NET, which is created if it does not exist
   * - ``disconnect CELL PIN``
     - leaves PIN of CELL open
   * - ``stands_for CELL REGISTER``
     - the spare flop or clock gate CELL takes the place of the register
       REGISTER, for the clock rule and the scan chains
   * - ``clock_edit CELL``
     - allows edits to CELL although it drives a clock-tree net

A spare is free while none of its outputs has a load and every input is on
its group's tie net, the output of the group's tie cell ``spare_gN_tie``.
The stage refuses a patch before any edit when:

- a ``use`` names a cell that is not a spare, or a spare that is not free;
- a line edits a spare that no ``use`` takes, or a filler, tap or SRAM;
- a taken spare flop or clock gate has no ``stands_for`` line or no
  ``connect`` of its clock pin, or is clocked from a net that is not a leaf
  net of its register's branch;
- a line edits a cell that drives a clock-tree net (marked as clock, or
  feeding clock pins through buffers and inverters) without a
  ``clock_edit`` line for it.

The branch of a clock net is the first cell above it that is neither a
buffer nor an inverter, that is its clock gate or, on an ungated branch,
the controller's output, together with the count of inverters on the way.
A leaf net clocks at least one register. An SRAM clock net
(``sram_clk*``, ``sram_feed*``) or any net that clocks an SRAM is never
taken. The rule is judged on the start layout, so a spare cannot be clocked
from a net that the same patch builds, and again after the edits, against
the register's branch as released and with no SRAM clock net on the way up.

After the edits every taken spare must be a used spare by the definition
above (Free and used spares). One that is still free, or has an input open,
on a rail or on another group's tie net, or its clock pin still tied, is
refused. A cell that a spare replaces keeps its inputs, so that none floats,
and only its outputs are opened. A spare flop that replaces a register takes
its chain slot: its SI and SE join the register's nets, and the chain's next
link moves to the spare's output. The stage then traces each chain back from
its ``test_so`` port through SI pins, across buffers and inverters on the
links, to its ``test_si`` port, and writes the ECO's chain list
(``scan_chains_final.txt``). A chain that cannot be traced, a changed
length, a flop that differs from the start's list other than where a spare
took its register's slot, and a spare flop with no slot are refused. A tie
net drives nothing but its own group's spares.

After the edits every touched net must have exactly one driver for its
loads, or the patch is refused, still before anything is written. The
reroute must end with no router violation over the whole layout and no
wiring fault. ``make metal-eco`` then compares the new DEF with its start
(``scripts/def_compare.py``). No cell may be added, removed, moved, turned
or changed, the pins and supply nets must be equal, and only the touched
nets may differ in connections or wires. The comparison lists those nets
with their wire length and layers. Before the stage runs, ``make
metal-eco`` refuses a start DEF whose SHA-256 differs from the final DEF's
line in the block's release digest file (``ECO_DIGEST`` names another for a
start that is not a release). After the final stage it runs the spare check,
the revision check (``METAL_REV`` when given) and the chain view check on
the ECO's DEF, netlist and chain list, and fails if any of them fails. The
chain view leaves out a retired register, one whose output reaches no
read cell. ``make metal-eco-bad`` shows each refusal on a generated patch
and on a start that is not the release, ``make metal-eco-check-bad`` shows
the checks failing on an ECO read against the start's chain list and
revision 0, and ``make def-compare-bad`` shows the comparison failing on a
DEF with one cell moved by a site.

Each block has a sign-off configuration for an ECO on its released layout
(``signoff/lateen_dfe_eco.toml``, ``signoff/lateen_dfe4_eco.toml``). It
includes the block's limits and keeps its modes, macros, scan and
crossings, and reads the design description and synthesized netlist at the
new metal revision and the ECO's DEF and GDS. Its frozen check starts from
the released final DEF and keeps the base layers, ports, pins, pin order
and outline. The ECO's folder is given as ``-D eco=build/eco/NAME``. The
hand-off views of an ECO are built from its own layout and are not
committed, so the configuration compares none with the released ones.

Functional fix in metal (release 1.4.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4.1 changes the function of both blocks in metal alone. The base
layers of release 1.4 stay as they are, and only wires and vias differ.
From release 1.5 the fix stands in the RTL, the model and the testbench
themselves, and main no longer builds the 1.4 layouts. The diffs, patches,
targets and configurations named in this section stand at release
1.4.1's commit, where they still build; only the ECO stage and its refused
patches (``make metal-eco-bad``) carry on, on the new layouts.
``STATUS[3]`` becomes ``REQUEST_ERROR``, a sticky bit that is set when a
response goes out with status ``BAD_REQUEST`` or ``BAD_ADDRESS``, so that
the controller can learn that some request was malformed without reading
every response. Its set and clear rules are in the interface notes
(Lateen-DFE interface, Registers). The bit is set, read and cleared in the
``mgmt_clk`` domain, where the responses are formed, and nothing crosses.
The metal revision moves to 1.

In the RTL the fix is two registers of the management unit. The bit itself
is ``status_bits[3]``, and its event is ``request_error_pulse``, which the
sequencer sets beside ``refused_pulse`` (the ``REFUSED_SEEN`` event) as the
response header goes out. Both stand in the existing ``always_ff`` blocks
of the sequencer and the status on the ungated ``mgmt_clk`` branch, with
their enables and the synchronous reset in the D logic. No clock gate is
added, because a gate's output would be a new clock net, which the stage's
clock rule refuses.

Sources
^^^^^^^

The RTL, model, testbench and flow scripts of release 1.4 are not changed,
so make still rebuilds the 1.4 layout byte for byte. ``make metal-eco``
refuses to start unless the rebuilt final DEF has the digest of release
1.4. The change stands in the folder ``eco/``:

.. list-table::
   :header-rows: 1

   * - File
     - Holds
   * - ``eco/rtl.diff``
     - the RTL change, which also sets the default metal revision to 1
   * - ``eco/model.diff``
     - the change to the Python model
   * - ``eco/bench.diff``
     - the change to the testbench, with the new test ``request_error``
   * - ``eco/lateen_dfe.patch``, ``eco/lateen_dfe4.patch``
     - the metal patch of each block, with a comment on each edit

``make eco-src`` applies the three diffs to copies of the sources under the
build folder, and ``make eco-synth`` synthesizes the revision-1 netlist
from the patched copy. Sign-off compares the ECO layout with that netlist.

Patch
^^^^^

The patch is written from the difference between the synthesized netlists
at revision 0 and revision 1, mapped onto the layout's netlist, which also
holds the scan flops, the hold buffers and the clock tree. New flops and
gates are taken from the spare groups nearest the logic they join. The
revision moves from 0 to 1 by one edit of a tie pair.

``scripts/eco_compare.py`` lists the registers whose next state differs
and cuts each new cone at the nets that the layout already has, found by
random simulation of both netlists. A net found that way is only a
candidate, because a deep address decode is rarely hit by random patterns,
so each net that the patch reads is then proved equal to its revision-1
counterpart with ``scripts/eco_cec.py --pair``. That script cuts both
netlists at their registers and has ABC prove the next state of every
register and every output equal, output by output. The whole ECO netlist
is proved against the revision-1 netlist in the same way (``make
eco-cec``); the released netlist against its own synthesized one is equal
in about 20 s. The spare mix has no AND or OR gate, so the fix is built
from NAND, NOR, XNOR, AOI21, OAI22 and inverters. Where a group has too
few NAND2 cells, an OAI22 with each pair of inputs on one net stands in for
one.

The new registers replace no register of release 1.4, so ``stands_for``
does not fit them. Three patch lines are added to the stage for them:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``clock_as SPARE REGISTER``
     - the spare flop SPARE builds a register that exists only at the new
       revision and is clocked like REGISTER, a released register on the
       same ungated branch. SPARE's clock pin must join the leaf net of
       REGISTER itself. The line stands in place of ``stands_for``.
   * - ``builds SPARE NAME``
     - names the revision-1 register that SPARE builds, as the synthesized
       netlist names it. Every ``clock_as`` spare needs one, and the
       project's own equivalence check matches SPARE to NAME by it.
   * - ``chain_insert SPARE FLOP``
     - stitches SPARE into the scan chain of FLOP right after FLOP. SPARE's
       SI joins the scan output of FLOP, and the link that FLOP drove moves
       to SPARE's QN.

A chain may grow by exactly the insertions that the patch lists. An
insertion that the patch does not list, a cut chain and a broken slot are
refused. The stage takes an insertion only between two flops of the leaf
net that clocks the spare, so that both new links keep the hold built into
the chain order since release 1.2 (about 17 ps on a bare link at FF in
shift, see Scan order). Where the ECO still needs a hold repair, it takes
only spare buffers, two in each group.

Runs and checks
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-layout``
     - builds the 1.4 layout, checks its digest and runs the stage with the
       block's patch into ``build/eco/request_error``
       (``build/lateen_dfe4/eco/request_error`` for ``lateen_dfe4``)
   * - ``make eco-views``
     - writes the views of the ECO layout: netlist, SPEF and GDS with their
       digests and that of the final DEF, LEF, Liberty, SDC, chain list and
       spare map
   * - ``make eco-checks``
     - runs the project's own checks on the ECO layout (below)
   * - ``make signoff``
     - signs off both configurations of the block, its own on the 1.4
       layout and the ECO's
   * - ``make drc-windows``
     - lists the DRC windows that hold a rerouted net against the windows
       that each draw checked (below)

``make eco-checks`` runs, each on the ECO layout and netlist:

- the spare check, the revision check at revision 1 and the chain view
  from the ECO's chain list;
- the clock check in every mode and corner. ``dsp_clk`` and ``conv_clk``
  must keep the figures of release 1.4, and ``mgmt_clk`` gains one sink
  for each spare flop;
- a gate-level scan shift simulation through every chain;
- hold at FF in ``shift`` on each inserted link.

The ECO configurations (``signoff/lateen_dfe_eco.toml``,
``signoff/lateen_dfe4_eco.toml``) keep the locked limits of their blocks
and read the design at revision 1 from the patched copy. Their frozen
check starts from the final DEF of release 1.4 and keeps the base layers,
ports, pins, pin order and outline. Unlike the trial, release 1.4.1 commits
the views of its ECO layout, in ``release/eco/views`` and
``release/lateen_dfe4/eco/views``, and the configurations compare them in
``[[rebuilt]]`` entries with those that sign-off builds. The views and
digests of release 1.4 stay where they are, as the ECO's start.

The sign-off command checks DRC on a sample of the die's 10 um windows in
each draw, 58 of 288 on ``lateen_dfe`` and 68 of 338 on ``lateen_dfe4``,
so a draw can miss a rerouted net. ``make drc-windows`` lists the windows
that hold a rerouted net against those that each draw checked, and draws
with other seeds are run until each of them has been checked once. Any
window still unchecked is listed. The command names its windows only
through the clipped GDS of each, which holds the whole die's boundary, so
``scripts/drc_windows.py`` places each window on the grid from its vias,
which reach at most 0.6 um past the window, and refuses a draw that it
cannot place. The grid divides the die evenly, 24 x 12 windows of
9.70 x 9.88 um on ``lateen_dfe`` and 26 x 13 on ``lateen_dfe4``. A draw
whose windows add nothing is stopped once its window files are written,
about two minutes in, and only finished draws count.

RTL freeze
----------

The RTL is frozen at commit ``5af6e21``. Its synthesis at
``NUM_CARRIERS`` = 3 has 71,849 cells, 14,419 of them registers. At 54%
starting utilization and a 2:1 outline that gives a core of
234.36 x 117.18 um (27,462 um2) and a die of 238.68 x 121.50 um
(29,000 um2). Later changes to the RTL need the same review as the plan,
and a change after layout is made as an ECO on the routed database.

The clock gating of release 1.1 lifts this freeze. It changes most
registers' clocking, so the block is synthesized and laid out again rather
than patched, under the same limits and die ceiling. The RTL is frozen
again at commit ``af8f297`` (release 1.1). Its synthesis has 64,668 cells,
14,419 registers and 193 block clock gates, on a core of
228.42 x 114.21 um and a die of 232.74 x 118.53 um.

Four-carrier block
------------------

``lateen_dfe4`` is the same design at ``NUM_CARRIERS`` = 4, laid out and
signed off as a block of its own beside ``lateen_dfe``. Its top module has
the ports of ``lateen_dfe`` by the same names and holds one instance,
``u_dfe``, of the frozen RTL with the carrier count set to 4. Clocks,
modes, port budgets, drivers, loads, the throughput figure and every limit
of the three-carrier block hold for it. Every flat instance name carries
``u_dfe.`` in front of the released name, and the flow and the checks read
the top module and that prefix from the block's setup.

Size and outline
~~~~~~~~~~~~~~~~

The four-carrier netlist has 78,494 cells, 17,312 of them registers, 236
block clock gates and seven SRAMs (run 019). The fourth carrier path, its
engine lane, coefficient port and blender and the wider carrier sum cost
13,826 cells over the 64,668 of the three-carrier netlist. The seventh
SRAM is the fourth coefficient SRAM. A delay-line word uses bits 0 to 143
of 256.

The cells take 11,625.2 um2 and the SRAMs 4,867.8 um2. At 54% starting
utilization that is 30,542.6 um2, and with the outline twice as wide as
tall, rounded up to the row and site grid, the core is 247.32 x 123.66 um.
The 2.16 um ring gives a die of 251.64 x 127.98 um (32,204.9 um2).

Floorplan
~~~~~~~~~

The floorplan is the three-carrier one on the larger core, built by the
same stage script from the block's own floorplan file. The delay lines face each other across the pre-add channel at
the north-west. The four coefficient SRAMs stand under them in two facing
pairs, ``u_coef0`` with ``u_coef1`` and ``u_coef2`` with ``u_coef3``, each
pair across the blenders of its two lanes. The column is the same 102.8 um
against a core height of 123.66 um. The conversion strip, 40 um wide, runs
along the east edge with the FIFOs at its west side, the power map faces
the scanner, and the controllers and reset synchronizers are fenced at the
west end of the south strip. Pins stand by side as in ``lateen_dfe``. The
management unit moves east with the wider engine (70 to 81% of the width on
the first layout, run 020, against 63 to 76% at three carriers), so its
pins span 60% to 83% of the width, up to the conversion strip.

Clock budget
~~~~~~~~~~~~

The trunks and trees are built as at three carriers. On the larger outline
the ``dsp_clk`` tree reaches 13,120 register and SRAM clock pins through
236 block clock gates, against 10,316 sinks and 193 gates. Against
release 1.2 the first layouts read 39 ps more insertion on ``dsp_clk``
(406.3 ps at SS, run 021), which split by segment as follows (``make
clock-split``, run 025):

- about 24 ps from one more tree level. The root stands in the middle of a
  larger core and drives two buffers that fan out to seven branches, where
  release 1.2's root drove its six branches itself;
- about 13 ps from the SRAM feeds, as read at the tree stage. Five SRAMs
  hung their feed wires, 25 to 55 um, on one leaf net that also feeds eight
  clock gates of carrier 1's decimator, whose registers then came last;
- 3 ps from the trunk. The gates' placement adds nothing (97.7 ps from a
  gate's pin to its latest register, against 97.4 ps).

In this block each SRAM's own clock buffer therefore stays at its clock
pin, and a BUFx8 placed beside the tree buffer that feeds it drives the way
there, so that the tree net carries only that cell's input. The buffer's
30 ps come off the SRAM buffers' target arrival, and when an SRAM that is
still late is hooked one level up, its feed buffer moves beside the new
tree buffer. The change took 18 ps off the insertion of the routed layout,
more than the tree stage's reading of the feeds. The extra level stays,
since the tree builder chooses it. The split for the latest sink at SS in
``func`` and ``capture`` on the closed layout (run 027):

.. list-table::
   :header-rows: 1

   * - Clock
     - Controller
     - Trunk
     - Tree and gate
     - Insertion
     - Skew
   * - ``dsp_clk``
     - 66.2 ps
     - 66.1 ps (2 buffers)
     - 256.0 ps (root, 4 levels, gate, 2 gated levels)
     - 388.3 ps
     - 55.1 ps
   * - ``conv_clk``
     - 66.5 ps
     - 127.2 ps (4 buffers)
     - 186.9 ps (root, 5 levels)
     - 380.6 ps
     - 18.6 ps

The seven SRAM clock pins lie 36.1 to 42.0 ps ahead of the mean register
arrival at SS. The released layout (run 029) reads 388.0 ps of insertion
and 57.6 ps of skew on ``dsp_clk``, 381.8 and 18.3 ps on ``conv_clk``, with
the SRAMs 39.5 to 43.7 ps ahead.

Hold margins
~~~~~~~~~~~~

The tree, route and ECO repairs keep their wire models, and each reads the
constraints once its model is in place (Hold margins, above). The margins
of this block were first set from the losses of run 022's final layout read
that way, against that layout's sign-off (run 024), and raised where the
layout built with them lost more (run 027):

.. list-table::
   :header-rows: 1

   * - Repair
     - Wire model
     - Worst loss, run 022's layout
     - Worst loss, run 027's layout
     - Margin
   * - Tree stage
     - placement estimate
     - 13.0 ps (a coefficient SRAM write input), 21.8 ps at the scan input
       ports
     - 11.4 ps (an SI link), 8.3 ps at the ports
     - 13.0 ps
   * - Route stage
     - global route
     - 12.2 ps (a coefficient SRAM write input)
     - 14.4 ps (a coefficient SRAM write input)
     - 14.4 ps
   * - ECO
     - extracted SPEF
     - 3.1 ps (a delay-line write input)
     - 3.8 ps (the same SRAM input)
     - 3.8 ps

The scan input ports run long nets from the south-west pins to their first
flops (130 um for ``test_si[1]``), which the placement estimate reads slow.
The route repair's global routes read them within 3 ps of sign-off on run
027's layout, so the tree margin follows the other classes and leaves those
ends to the route repair. The coefficient SRAM write inputs set the route
margin on both layouts, and their worst end moved by about 2 ps from one
layout to the next. On the released layout (run 029) the losses were
11.2, 14.6 and 4.0 ps, and hold was met with +6.4 ps at FF, at
``test_si[1]``, whose global routes had read 17.0 ps.

In release 1.4 the ``dsp`` chains start beside the test pins (Scan order),
and the scan input ports lose at most 3.5 ps from the placement estimate
(run 031).
The margins stand above the largest loss seen on run 029's layout and two
trial layouts of 1.4: 16.5 ps for the tree (14.7 ps, an SI link), 16.0 ps
for the route (14.6 ps, an SRAM input) and 5.0 ps for the ECO (4.0 ps). On
the layout built with them (run 031) the three models lose 14.4, 13.4 and
3.5 ps, and ``test_si[1]`` holds +24.0 ps at FF.

Power and drop
~~~~~~~~~~~~~~

The seven SRAMs draw 43 mW by the specification (two at 9 mW and five at
5 mW), 5 mW more than at three carriers. The grid is the three-carrier
grid on the larger core. The fourth coefficient SRAM gets the same M5
macro straps as the other three, and the drop limit stays 3% per rail. On
the four-carrier workload at TT the block draws 91.2 mW: 26.4 mW in its
cells (5.6 mW clock, 11.1 mW sequential, 9.7 mW combinational) against
21.3 mW at three carriers, and 64.8 mW in the SRAMs' own views. The
static drop is 0.96% (6.7 mV) on VDD, at the first coefficient SRAM, and
0.85% on VSS (run 021, and the same in run 027). The SRAM figures rest on typical-only views and are
estimates.

Scan chains
~~~~~~~~~~~

The eight chains keep their domains: five in ``dsp`` of 2,622 flops each
(2,061 or 2,062 at three carriers), two in ``conv`` of 1,494 and 1,495 and
one in ``mgmt`` of 1,190, 17,289 scan flops in all. They are ordered on the
built tree as at three carriers.

Speed grades
------------

From release 1.5 ``lateen_dfe`` comes in two speed grades that share one
layout. The faster grade runs ``dsp_clk`` at 1,228.80 MHz (813.80 ps, ten
times 122.88 MHz), the slower one at 1,105.92 MHz (904.22 ps) as before.
The layout is closed at the faster grade and signed off at both, by the
configurations ``lateen_dfe_1229`` and ``lateen_dfe``. The top module, its
GDS and LEF cell stay ``lateen_dfe``, so either grade drops into the same
place in the chip. ``conv_clk``, ``mgmt_clk``, ``scan_clk``, the modes,
the ports, the port budgets and every other target are those of the
slower grade. ``lateen_dfe4`` has the slower grade only.

.. list-table::
   :header-rows: 1

   * - Grade
     - Configuration
     - ``dsp_clk`` period
     - Setup uncertainty
     - Cycles an arrival / an output
   * - 1,228.80 MHz
     - ``lateen_dfe_1229``
     - 813.80 ps
     - 24.41 ps
     - 10 / 40
   * - 1,105.92 MHz
     - ``lateen_dfe``, ``lateen_dfe4``
     - 904.22 ps
     - 27.13 ps
     - 9 / 36

Both grades run the same RTL, so the schedule is set by the slower one,
which has fewer cycles for each arrival. The faster grade leaves 8 idle
cycles in each 40-cycle output period, where the slower grade leaves 4 in
36. No path in either grade is a multicycle or half-cycle path, so hold
does not depend on the period, and each setup path has 90.42 ps more at
the slower grade.

Constraints
~~~~~~~~~~~

The period and the setup uncertainty of ``dsp_clk`` come from one file for
each grade, ``constraints/grade_1229.sdc`` and
``constraints/grade_1106.sdc``. ``constraints/clocks.sdc`` creates the
clock from them and ``constraints/common.sdc`` bounds the crossings and
the reset and trigger inputs by the same period. A sign-off configuration
reads its grade's file ahead of each mode's file. Every other session
(synthesis, the layout stages, the project's own checks) reads the grade
that ``DSP_GRADE`` names, which make sets from the block's build grade,
1229 for ``lateen_dfe`` and 1106 for ``lateen_dfe4``.

Budgets at 813.80 ps
~~~~~~~~~~~~~~~~~~~~

- Setup: 813.80 ps less 24.41 ps of uncertainty and 5% OCV on both clock
  and data, at SS 0.63 V 100 C, with scan flops and clock gates in.
- SRAM read: about 240 ps of derated access leaves about 525 ps for wire,
  the capturing register's setup and skew.
- Insertion at most 420 ps and skew at most 80 ps for ``dsp_clk`` and
  ``conv_clk``, the SRAM clock pins 30 to 50 ps ahead of the registers.
- Hold: 8 ps of uncertainty at SS and FF in every mode.
- Cell power on the workload at TT, SRAMs excluded: at most 24.5 mW at
  1,228.80 MHz and 22.8 mW at 1,105.92 MHz, 15% and 7% over release
  1.4.1's 21.27 mW, with leakage reported apart.

Closing the faster grade
~~~~~~~~~~~~~~~~~~~~~~~~

The repairs work cheapest first:

1. Threshold voltage. Most cells are RVT, and LVT costs nothing under the
   statement of work, so failing paths go to LVT first. The layout
   repairs never take SLVT (it stays in the flow's don't-use list), so the
   SLVT cells are only those that synthesis chose, and their share is held
   to 28% by the project's check. Leakage is reported apart.
2. Sizing and buffering in the repairs, and placement.
3. RTL, for a path that these cannot close. A pipeline stage goes in only
   where the slower grade's tightest schedule has room: arrivals 8
   ``dsp_clk`` cycles apart, frames of 33 cycles with the delay-line
   write in cycle 32, and the rate margin of Clocks and rates. By the
   schedule of release 1.4 that allows the tracking path one stage at most
   and the mixer none. The MAC accumulator and the NCO phase accumulator
   with its loop correction stay one cycle each.

The RTL loop ends when the slack at SS after the tree stage is zero or
better, or when the placed slack is within an allowance for the tree,
+35 ps of placed WNS, measured on the layout of release 1.4 (run record "Tree allowance on
release 1.4's layout"). Release 1.5's RTL needed no stage: placed at
813.80 ps it held +18.4 ps with ideal clocks and +11.0 ps after the tree
stage (run 040), so the schedule of release 1.4 stands.

Outline
~~~~~~~

The block keeps its 1.4 core of 228.42 x 114.21 um and die of
232.74 x 118.53 um, with the same pin map, as numbers in the floorplan
file. The starting utilization is read on the new netlist and must stay
within half a point of 54%. A netlist that needed more would get a new
outline at 54% and 2:1 within the die goal, and the integration notes
would give its footprint. ``lateen_dfe4`` keeps its 1.4 outline in the
same way.
