Hornbill-TSU specification
==========================

Hornbill-TSU timestamps and corrects transmit and receive events for four 400GbE ports of a network latency
tester, and folds each receive latency into per-stream statistics. Every port keeps a free-running 80-bit
local time that a servo steers to the tester's reference time. Each timestamp is corrected with the offset and
drift in force in its 4,096-cycle epoch, so a receive time on one port can be differenced against a transmit
time from another. The block is built in ASAP7 as a top level, ``hornbill_tsu``, holding four copies of one
hardened partition, ``tsu_port``. It ships at 830.08 MHz, and a second revision reaches 862.5 MHz by timing ECO
with the logic unchanged.

Pins and registers are in Hornbill-TSU interface. This document gives the behaviour behind them, the number
formats, the pipelines, and the physical plan with its derived sizes.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - partition
     - ``tsu_port``
     - ``u_port0`` to ``u_port3``, west to east
     - time unit, servo, two history memories, transmit and receive correction, result queue, port registers
   * - top
     - ``hornbill_tsu``
     - one
     - AHB-Lite slave, register crossing and decode, reference crossing, four statistics units with eight
       memories, reset synchronizers and status

Each level has its sign-off configuration under its own name. The 862.5 MHz revision uses ``tsu_port_eco``
and ``hornbill_tsu_eco``.

Size. The first plan estimated about 26,000 standard cells per partition and 14,000 at the top, 118,000 in
all. The first synthesis outgrew it, and the drift multipliers are the only logic whose size the drift width
sets, so the planned size is taken from the synthesis at ``DRIFT_BITS`` = 16, the narrowest width (section
Number formats). The frozen RTL synthesizes to 32,559 standard cells in the partition (5,352 flip-flops) and
18,198 at the top, macros not counted. The clock tree and timing repair then add a tenth in the partition
and two fifths at the top, where hold repair of the scan links and of the statistics memories' write data
takes most of it (design review, R-21).

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesized
     - Planned, placed
   * - ``tsu_port``
     - 26,000
     - 32,559
     - 36,000
   * - ``hornbill_tsu``
     - 14,000
     - 18,198
     - 26,000
   * - block
     - 118,000
     - 148,434
     - 170,000

The locked cell limits of 52,000 per partition and 28,000 at the top hold the planned size.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Logic
   * - ``clk_cap``
     - 1204.70 ps (ECO 1159.42 ps)
     - 10 ns
     - partitions, statistics, register decode, capture sides of both crossings
   * - ``clk_ahb``
     - 2500 ps
     - 10 ns
     - AHB slave and its side of the register crossing
   * - ``clk_ref``
     - 6400 ps
     - 10 ns
     - reference sample capture

The clocks are asynchronous to each other. Every crossing is a synchronized control bit with data held stable
while it is qualified, and every crossing path keeps a delay bound of 1.2 ns in the constraints. In mode
``shift`` all three clocks run at 100 MHz, ``scan_mode`` and ``scan_en`` are 1, and each chain stays inside
one clock domain.

Each reset pin passes a two-stage synchronizer (``tsu_sync2``) in its own domain, and every register uses a
synchronous reset, because ASAP7's scan flip-flops have no asynchronous reset. In ``scan_mode`` the
synchronized reset is replaced by the pin, so the tester controls it. The tester holds every reset pin
inactive while it shifts, so the top's shift constraints hold the pins at 1, and mode func times them as
asynchronous inputs with the 1.2 ns bound. The partition receives the synchronized
capture reset and registers it once more, and the top's capture-domain logic uses an equal third stage, so
all capture-domain registers leave reset together.

Counting rising edges from the first one that samples the pin high as edge 1, capture-domain registers leave
reset at edge 3 and the cycle after edge 3 is the first normal one. The fabric and reference domains leave
reset at edge 2. ``ahb_hreadyout`` rises at edge 3.

Minimum reset lengths. A reset must reach every register of its domain through its synchronizer, and must
last until the other side of each crossing that its domain owns has returned to idle. Each minimum below is
derived at 830.08 MHz. The longest need is under two thirds of the minimum at every level and revision.

- ``rst_cap_n``: 16 ``clk_cap`` cycles (19.3 ns, 18.6 ns at 862.5 MHz). Every capture register, the eight
  stages of the transmit pipe and the result queues included, is cleared by the edge after the reset has
  passed the synchronizer and the partition stage, edge 4 or 5 after the pin falls. A pin low for 2 cycles is
  sampled cleanly at least once, so the capture side alone needs 2 cycles. The register
  crossing needs more, because its request synchronizer in ``clk_cap`` has no reset. The fabric side sees the
  capture reset through its own synchronizer within 3 ``clk_ahb`` edges (7.5 ns), ends the transfer in ERROR
  and drops its request at the next edge (10 ns). The request synchronizer follows within 3 capture edges
  (13.6 ns). The first normal capture cycle begins at least 2 periods (2.4 ns) after the pin rises, so the
  pin must be low for 11.2 ns, 9.3 cycles. The capture side also clears the acknowledge, which the fabric side
  waits for before its next request.
- ``rst_ahb_n``: 16 ``clk_ahb`` cycles (40 ns). The fabric side is cleared by edge 4 (10 ns), and the capture
  side is not reset by it. The four-phase handshake returns to idle from either side, because the fabric side
  waits for the acknowledge to fall before it raises a new request. An access already taken by the capture
  side runs to its end, at most about 15 ``clk_cap`` cycles plus the synchronizers (22 ns), and the 40 ns
  outlast it, so that access has ended before the slave takes a new transfer and loads the holding
  registers again.
- ``rst_ref_n``: 16 ``clk_ref`` cycles (102.4 ns). The reference side is cleared by edge 4 after the pin falls
  (25.6 ns), and its toggle returns to 0 then. That change reaches the capture side's synchronizer within 3
  capture edges (29.2 ns) and must not be taken as a sample. The capture side sees the reference reset through a
  synchronizer of its own within 3 capture edges, and ignores toggle changes while that copy is active and
  for the two cycles after it ends, at least 4 capture periods (4.8 ns) after the pin rises. A low time of
  4 ``clk_ref`` cycles (25.6 ns) therefore absorbs the change, and 16 cycles keep the rule the same for all
  three resets.

The same lengths hold when resets overlap. What a reset of one domain alone does is in the interface
document, section Resets.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - local time T, reference time
     - 80
     - unsigned, 48-bit ns and 32-bit fraction (2^-32 ns), wraps
   * - corrected timestamp, embedded transmit time
     - 64
     - unsigned, 48-bit ns and 16-bit fraction (2^-16 ns), wraps
   * - step, nominal step
     - 40
     - unsigned, 8-bit ns and 32-bit fraction: ns per cycle
   * - phase error ``err``
     - 50
     - signed, 2^-32 ns, saturated (range about +-131 us)
   * - proportional term P
     - 29
     - signed, 2^-32 ns per cycle, saturated to +-P_MAX (about +-62.5 ps per cycle)
   * - integral term I
     - 32
     - signed, 2^-32 ns per cycle, saturated (about +-0.5 ns per cycle)
   * - phase residual R
     - 52
     - signed, 2^-32 ns, never overflows (its magnitude stays under 2^50)
   * - history entry
     - 64
     - {status[7:0], drift[DRIFT_BITS-1:0], offset[OFFSET_BITS-1:0]}
   * - offset
     - OFFSET_BITS = 56 - DRIFT_BITS
     - signed, 2^-16 ns, saturated
   * - drift D
     - DRIFT_BITS
     - signed, 2^(29 - DRIFT_BITS) of 2^-32 ns per cycle, so that its range is always that of P
   * - latency in the statistics
     - 32
     - unsigned, 2^-8 ns, saturated (0 to about 16.8 ms)

``DRIFT_BITS`` is set in the package ``tsu_pkg`` so the hardened partition has no parameter override. It is 16
(so OFFSET_BITS is 40, offset range +-8.4 ms). The first synthesis at 24 bits gave 31,590 cells per partition
against the planned 26,000, and the drift multipliers are the only logic that the width sizes, so the
narrowest permitted width comes nearest the plan. Its residual of 3.9 ps at the end of an epoch is under one
sixtieth of the crossing's own quantization. The drift range is fixed by the largest step correction, P, and
``DRIFT_BITS`` sets only its resolution. P_MAX = 2^28 - 2^(29 - DRIFT_BITS), the largest drift that the entry
holds, so D never saturates. The offset range is 2^(39 - DRIFT_BITS) ns, which falls to 1,024 ns at 29 bits,
about the reset value of JUMP_LIMIT. So widths of 29 and more are not used, although the requirements allow up
to 32. The rounding of D leaves at most half an LSB per cycle, which over an
epoch of 4,096 cycles gives the residual below, on top of the two roundings to 2^-16 ns (15 fs).

.. list-table::
   :header-rows: 1

   * - DRIFT_BITS
     - drift LSB (ns per cycle)
     - residual at the end of an epoch
   * - 16
     - 2^-19
     - 3.9 ps
   * - 20
     - 2^-23
     - 0.24 ps
   * - 24
     - 2^-27
     - 15 fs
   * - 28
     - 2^-31
     - 1 fs

Saturation "sat_n" clamps to the n-bit two's-complement range, except P, which is clamped symmetrically to
+-P_MAX. A right shift of a signed value (``>>>``) is arithmetic, so it rounds toward minus infinity. "round"
adds half an LSB of the result and then shifts, and a shift by 0 is no shift.

Time unit
---------

The time unit ``tsu_time`` holds the local time T, the step and the 32-bit cycle counter. Writing T_k for the
value in cycle k:

- T_(k+1) = T_k + step(k) + J(k), modulo 2^80. J is the jump, zero in every cycle but the one that makes a
  servo jump (see Servo). The three-input add closes in one cycle: a carry-save layer and then the 80-bit add.
- The cycle counter counts cycles from 0. Its bits [19:12] are the epoch number and bits [11:0] the elapsed
  cycle el(k) in the epoch.
- In the first normal cycle after reset, T = 0, the counter is 0, and the step is the reset value of the
  nominal step.
- The sum is loaded into the accumulator and into three replicas (transmit, receive and servo), which are
  kept apart in synthesis. Each consumer reads only its replica, so the carry chain ends at four registers.

Servo
-----

The servo ``tsu_servo`` compares reference samples against local time and sets the step. Its state is P, I,
R, the interval counter, the lock counter, and the flags ACQUIRED, LOCKED and HOLDOVER. P is the phase-pull
term, applied for a bounded interval after each sample. I is the learned rate correction. R is the phase
residual: the reference time minus local time as the servo predicts it for the current cycle. Everything below
refers to the cycle counts of the partition's own clock.

Step. step(k) = clamp(NOM + P(k) + I(k)) into 1 to 2^40 - 1, where NOM is the nominal step register as it
stood in cycle k - 1. So a write of NOM that completes in cycle w changes step(w + 2) first. STEP_SAT is set
when the clamp acts.

Residual. R(k+1) = R(k) - P(k), except in the cycles named below where R is loaded. Over the interval of P,
this follows the error that remains as local time gains P per cycle on a reference that runs at NOM + I.

Samples. A sample is the partition's ``ref_valid`` input at 1 in cycle p, with ``ref_time`` = S. If SERVO_EN
is 0 in cycle p, the sample is ignored. If it is cleared before cycle c below, the sample still shows in
ERR_LO, ERR_HI, SAMPLES and ERR_SAT and has no other effect. Otherwise:

- The local time is L = T_p, the time at the start of cycle p. The reference sample was taken 3 to 4 capture
  periods earlier (see Reference crossing), so COMP should be set to the mean, 3.5 capture periods, to centre
  the error.
- err_full = S + COMP * 2^16 - L, modulo 2^80, read as signed. err = sat_50(err_full).
- The sample takes effect in cycle c = p + 5. Q is the sum of P(i) for i from p to p + 4, so that err - Q is
  the residual in cycle c. In cycle c, ERR_LO and ERR_HI show err, SAMPLES counts the sample and ERR_SAT is
  set if err saturated.
- The sample jumps when ACQUIRED is 0, or when LOCKED is 0 and |err| > JUMP_LIMIT * 2^16. The flags are taken
  as they stand in cycle p. COMP, KP, KI, LOCK_THRESH, LOCK_COUNT and JUMP_LIMIT are read in the cycles after
  p as the pipeline needs them, so software changes them only while the servo is disabled or between samples.

.. list-table::
   :header-rows: 1

   * - In cycle c
     - Jump
     - No jump
   * - T
     - T_c = T_(c-1) + step(c-1) + err_full, so J(c-1) = err_full
     - unchanged rule
   * - P(c)
     - 0
     - sat(err >>> KP) to +-P_MAX; P_SAT set if it saturates
   * - I(c)
     - 0
     - sat_32(I(c-1) + round(err / 2^KI)); I_SAT set if it saturates
   * - R(c)
     - -Q
     - err - Q
   * - interval
     - none
     - P is applied in cycles c to c + 2^KP - 1, with the KP that computed this P, and is 0 from c + 2^KP on
       unless another sample comes first
   * - lock
     - ACQUIRED = 1, LOCKED = 0, lock count 0, STEPPED set
     - if |err| <= LOCK_THRESH * 2^16 the lock count rises by 1 (to at most 255) and LOCKED is set when the
       count is at least LOCK_COUNT (it then stays set if LOCK_COUNT is raised); otherwise the count and
       LOCKED are cleared
   * - HOLDOVER
     - cleared
     - cleared

I is updated with a rounded shift, because a floored one ignores small positive errors and always acts on
negative ones, which leaves I biased by up to 2^KI divided by the sample spacing.

Holdover. A 32-bit saturating counter counts cycles since the last sample taken (it restarts at 0 in cycle p).
In a cycle in which it is at least HOLD_TIMEOUT while ACQUIRED is 1 and HOLDOVER is 0, HOLDOVER and its alarm
are set, LOCKED and the lock count are cleared, and P becomes 0. Since the step register is loaded a cycle
ahead, a sample in the cycle of the holdover entry or the one before does not prevent it. Local time then runs at NOM + I, the rate
learned, and its error grows with the error of I. HOLD_TIMEOUT must be at least 16.

Disable. While SERVO_EN is 0, P, I and R are 0, ACQUIRED, LOCKED and HOLDOVER are 0, and samples are ignored.
Clearing SERVO_EN takes effect in the cycle after the write, and that cycle writes the entry. Only a change
from 1 to 0 writes. So the first
sample after SERVO_EN is set always jumps. This acquisition is the only way to pull in an error of hours,
which no shift gain could do.

Removing P at the end of its interval and in holdover keeps the phase pull bounded. A P left in the step would
run local time away at up to 62.5 ps per cycle. Forcing P and I to zero at a jump returns the step to nominal,
so a servo that jumps cannot oscillate between two large errors.

Minimum spacing. The reference crossing delivers samples at least 20 cycles apart (4 ``clk_ref`` cycles at
the fastest capture clock, less one cycle of synchronizer uncertainty), so no two samples overlap in the five
cycles between p and c.

Tracking. R is loaded from a single sample, so the corrected time carries the crossing's quantization of up to
half a capture period. Once locked, with KP 12 and KI 14, COMP at 3.5 periods, samples at least every 4,800
cycles and a rate within 200 ppm of NOM, the corrected time stays within half a capture period plus 0.65 ns of
the reference (the 0.65 ns is the rate error that I leaves over one sample interval). The reference model's
tracking check shows this bound at both capture frequencies. At the reset KI of 20, I takes millions of cycles
to learn a 200 ppm rate, and until then the error can reach about 1.7 ns.

Sticky status bits. A set in the same cycle as a write of 1 to clear wins, so no event is lost.

History
-------

Each partition has two history units, ``u_hist_tx`` and ``u_hist_rx``, one per correction pipe, each a
256 x 64 single-port memory (``tsu_sram_hist`` around ``fakeram_256x64``). Both hold the same entries. Address e
holds the entry of the last epoch whose number is e.

Writes. The servo writes the entry of the current epoch, into both memories, in every cycle k in which

- el(k) = 0 (the epoch's first write),
- a sample takes effect (c),
- the interval of P ends,
- holdover is entered,
- the servo is disabled.

The entry written in cycle k is the line that R follows from that cycle on:

- X = R(k) + P(k) * el(k), exactly
- offset = sat(round(X / 2^16)) to OFFSET_BITS
- D = sat(round(-P(k) / 2^(29 - DRIFT_BITS))) to DRIFT_BITS, or -P(k) * 2^(DRIFT_BITS - 29) for widths over 29
- status = {LOCKED, HOLDOVER, ACQUIRED, stepped, P saturated, I saturated, step saturated, entry saturated}
  for cycle k, where stepped is 1 in the entry written by a jump, P and I saturated tell whether the last
  sample without a jump saturated them (a jump or a disable clears both), step saturated whether the clamp
  acts in cycle k, and entry saturated whether this offset saturated (ENTRY_SAT is then set).

Several of these events in one cycle make one write.

So offset + D * el(j) follows R(j) for every later cycle j of the epoch, up to the rounding residual.

Reads. A timestamp taken in cycle t is corrected with the entry of epoch(t) as last written at or before cycle
t. The pipe presents the address in cycle t + 1. The memory then holds every write up to cycle t, so the read
is served by the memory, except when the port is taken in cycle t + 1 by a write or a readback. Then the
bypass register, which holds the last entry written, gives the same word. A write in cycle t + 1 is one cycle
too new, so the bypass register is loaded one cycle after each write.

Readback. Software reads an entry from the transmit-side memory. The readback waits for a cycle with no write
and no transmit read, for at most 4 cycles, and then takes the port in the next cycle without a write. The
transmit pipe is served from the bypass in that cycle. Writes come at most four in consecutive cycles (an
interval end, the epoch write, a holdover entry and a disable), so the partition answers a readback within 12
cycles.

Correction
----------

A timestamp is taken in cycle t at byte position pos (0 to 63) of the 64-byte bus word:

- raw = T_t + ((pos * step(t)) >> 6), modulo 2^80 (the product is 46 bits)
- el18 = {el(t), pos}, the elapsed time in 1/64 cycles
- dterm = (D * el18 + 2^(DRIFT_BITS - 8)) >>> (DRIFT_BITS - 7), in 2^-16 ns
- corrected = raw[79:16] + offset + dterm, modulo 2^64, with offset and dterm sign-extended

The correction pipe ``tsu_corr`` is the same module on both sides. Its stages, counted in rising edges after
the request is at the block pins in cycle 0:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - request registered at the partition's south edge, with T and the cycle count from the pipe's replica
   * - 2
     - pos times step, with T and T + 1 beside it, history address registered by the memory
   * - 3
     - raw time (the low half's add, and T or T + 1 above it on its carry), history word from the memory or
       the bypass, registered
   * - 4, 5
     - D times el18: partial products, then compression and the final add
   * - 6
     - offset + dterm
   * - 7
     - raw + correction
   * - 8
     - response registered at the partition's south edge and driven to the pins

The transmit response is at the block pins in cycle 8, against the bound of 10. The two spare cycles are kept
for repeaters if flat timing needs them. The receive pipe carries the stream index and the embedded transmit
time alongside, and at edge 8 writes the result into the result queue. Neither pipe stalls.

Result queue
------------

``tsu_resq`` holds 8 receive results {corrected receive time, embedded transmit time, stream}. A result that
finds the queue full, with none leaving in the same cycle, is dropped and counted in DROPS. The head drives ``res_valid`` and the result from
registers and leaves when ``res_ready`` is 1. Entries are clock-gated.

Top
---

AHB slave and register crossing. ``tsu_ahb`` takes one transfer at a time and hands it to ``tsu_cfg_cdc``,
a four-phase request and acknowledge. Address, write data, read data and the error flag sit in holding
registers without reset, stable while the request or acknowledge that qualifies them is high, so a reset of
one side in mid-transfer cannot change data the other side is sampling. Only the request, the acknowledge and
the state machines are reset. The address is taken in the address phase and the write data in the first
data-phase cycle, the only cycles in which AHB-Lite holds them valid even for a master whose HRESETn has
just fallen. A write's request then waits until the fabric reset's synchronizer shows the pin as it stood at
the data edge, which is two more edges with metastability, so the request rises three ``clk_ahb`` edges after
the address phase at the earliest. A write whose data was taken after the pin fell is therefore dropped by
the reset and never lands with data that no master drove. Reads are passed on at once. The fabric side sees
a synchronized copy of the capture reset and ends a transfer in ERROR when that copy is active at the start
or becomes active while it waits. After an abandoned request it waits for the acknowledge to fall before it
starts another.

Register decode. ``tsu_regs`` decodes the capture-side request, holds the top registers, drives each
partition's configuration bus, and runs snapshots.

Reference crossing. ``tsu_ref_cdc`` loads ``ref_time`` into a hold register (no reset) and flips a toggle on
each accepted ``ref_valid``. A two-bit counter enforces the 4-cycle spacing. In ``clk_cap`` the toggle passes a
two-stage synchronizer. A change of the synchronized toggle loads the capture-side hold register (edge 1 of
the servo's latency), which the distribution register (edge 2) drives to all partitions. Counting capture
edges from the first one after the accepting ``clk_ref`` edge, the synchronizer's stages load at edges 1 and
2 (in simulation, or one edge later after metastability), the hold register at edge 3 and the distribution
register at edge 4, so the partitions see ``ref_valid`` in the cycle that starts at edge 4, 3 to 4 capture
periods after the reference edge. ``rst_ref_n`` is
synchronized into ``clk_cap`` as well. While either reset is active, and for the two cycles after both end, the
detector's previous value follows the synchronizer output, so only a toggle change after both resets counts
as a sample. The hold register is stable for at least 4 ``clk_ref`` cycles after the toggle changes, far
longer than the 1.2 ns bound on the crossing.

Servo step latency. Counted from the capture-side hold register: hold register (1), distribution register (2),
partition input register with the local time latched (3), phase error (4), P and I (5), step sum (6), step
register (7). The new step is used by the add after edge 7, within the bound of 8. The RTL asserts edge 7
(``step_latency`` in ``tsu_servo``), and the bench measures it at the pins from the corrected transmit times.

Statistics. Each ``tsu_stats`` has a two-entry input buffer (because ``res_ready`` and ``res_valid`` are both
registered), then a three-stage pipe over two 128 x 64 1R1W memories: word A {max, min} and word B
{count[23:0], sum[39:0]}.

- Stage R: latency = rxtime - txtime as a signed 64-bit value, v = that shifted right by 8 and clamped into 0
  to 2^32 - 1. The stream's two words are read.
- Stage M: min = min(min, v), max = max(max, v), sum = sat_40 unsigned (sum + v), count = sat_24 unsigned
  (count + 1). The old words come from the memory, or by forwarding from the two writes still in flight (stage
  W, and the write of the cycle before), because the memory gives no defined data when one word is read and
  written in one cycle. The newest matching write wins.
- Stage W: both words written back.

A valid bit per stream, cleared by reset, makes a stream whose bit is 0 read as cleared, so no memory sweep is
needed after reset. A snapshot enters the pipe like a result with no latency: it waits for a cycle with no
result to take, for at most 8 cycles, and then takes the next one. Stage M delivers the merged words to the
snapshot registers, and with clear, stage W writes the cleared state. So same-stream order is exactly pipe
order. Each snapshot takes one cycle of its port's result stream. At a sustained load of one result per cycle,
the result queue absorbs seven such cycles, and from the eighth a result is dropped and counted in DROPS. At
the 0.72 results per cycle of minimum-size frames, the queue drains between snapshots.

Status. ``tsu_status`` registers each partition's ``st_lock`` and ``st_alarm`` to the block pins.

Wrappers. ``tsu_sync2`` (two-stage synchronizer), ``tsu_clkgate`` (ICG cell with the test enable from
``scan_en``), ``tsu_sram_hist`` and ``tsu_sram_stats`` (the memories with defined read-during-write
behaviour in their simulation models). Clock gates are on every register bank of 32 bits or more with an
enable: result queue entries, bypass registers, snapshot and configuration registers. A gate's enable is the
bank's load OR its synchronous reset, since a synchronous reset needs a clock edge to act.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Count
     - Contents
   * - ``u_port*/u_hist_tx``, ``u_port*/u_hist_rx``
     - ``fakeram_256x64`` single port
     - 16.72 x 42.00
     - 8
     - history, 256 epochs of 64 bits
   * - ``u_stats*/u_mem_a``, ``u_stats*/u_mem_b``
     - ``fakeregfile_128x64`` 1R1W
     - 8.36 x 33.60
     - 8
     - word A {max, min}, word B {count, sum}

Both macros have one typical Liberty view only (clock to output 218 ps, setup 50 ps), so timing derates them
by 10% and every figure on their paths is an estimate. Their shipped simulation models are not used: the
single-port model ORs writes into the array and the register file's model has the wrong ports. Our models
return the old word when a read and a write of the same address meet in the single-port memory (it cannot
happen, since a write takes the port), and X in the register file when one word is read and written in the
same cycle. Assumed power is 2.0 mW per history macro and 2.5 mW per statistics macro, on top of the 1.345 pJ
per clock edge of their Liberty.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Outside the block
     - Inside, after 3% setup uncertainty
   * - transmit request in, response out
     - 65%: 783.1 ps (ECO 753.6)
     - 385.5 ps (371.0) each side
   * - receive event in
     - 45%: 542.1 ps
     - 626.5 ps
   * - status out
     - 40%: 481.9 ps
     - 686.7 ps
   * - reference in (``clk_ref``)
     - 40%: 2560 ps
     - 3648 ps
   * - AHB in and out (``clk_ahb``)
     - 50%: 1250 ps
     - 1175 ps

The transmit and receive ports pass through the top with buffers only and are registered inside the
partition. The partition's constraints give these ports the top's budget plus an allowance for the top's
port buffer and wire, taken from the slow-corner Liberty of the chosen buffer and load: 60 ps on outputs and
35 ps on inputs. The transmit response then has 325.5 ps inside the partition (311.0 ps at 862.5 MHz) and
the request 350.5 ps (336.0 ps). North-edge partition ports get half a period on each side, because both
ends are registers. The flat timing run checks the sums.

Floorplan
---------

The outline below is frozen with the RTL. It replaces the first estimate (76 x 124 um partitions in a
344 x 172 um block), which the first synthesis outgrew.

- Partition: 87.3 x 146.6 um, with a core of 83.0 x 142.3 um. The flow sizes the core for 53% utilization at
  placement, and the tree and repair bring it to 57% (5,305 um2 of standard cells and 1,404 um2 of macros
  in run port-route-4).
- Block: 390.6 x 194.7 um (2.01:1), four partitions in a row with 10.3 um channels and 5 um margins, under a
  north strip of about 43 um for the 33.6 um statistics macros.
- Inside the partition the transmit history macro sits on the west edge, mirrored so its pins face east, and
  the receive macro on the east edge, pins west, both in the southern half. Transmit pins are in the west half
  of the south edge and receive pins in the east half, so each pipe runs between its pins and its macro. Time
  unit and servo sit in the middle, the result queue and registers near the north edge.
- Top: each port's two statistics macros sit just above its partition, facing each other across that port's
  statistics logic. The AHB slave, crossing and decode sit at the north centre under the AHB pins, the
  reference crossing and status registers at the west end.
- Pins: port groups on the south edge in port order, each under its partition. Reference and status on the
  west edge within the north strip, since the partitions block M1 to M6 below it. AHB, ``clk_cap`` (centre)
  and ``clk_ahb`` on the north edge, ``clk_ref`` and ``rst_ref_n`` on the west, scan on the east within the
  strip.
- Channels and margins get hard placement blockages where rows would be too short for taps (under 14 um).
- Partitions route M1 to M6 and the top M1 to M7. Top signals cross a partition only on M7.

Clock trees
-----------

- Partition: one tree from ``clk_cap`` at the middle of the north edge. The memories' clock pins are taken
  off the macro tree and hung on the register tree, because the tree builder otherwise clocks them early. The
  clock wire RC is taken from M5.
- Top: ``clk_cap`` from the north centre along the strip and down to each partition's clock pin, balanced
  against the partitions' insertion delay, so that the partitions' port registers and the top's registers
  share one mean arrival. ``clk_ahb`` and ``clk_ref`` trees are local.

Power grid
----------

- Partition: M1 and M2 rails, M5 vertical and M6 horizontal straps, supply pins on M6. M5 straps cross the
  memories' M4 supply pins.
- Top: the same rails in the strip and margins, M7 vertical straps over everything joining the partitions'
  M6, an M8 and M9 mesh, and supply sources at assumed bumps on M9 at a 40 um pitch, each modelled as several
  points on the straps under its pad. The mesh straps are 1.6 um wide on a 10 um pitch, so each 20 um pad
  lands on two straps of its rail, and M5 straps cross the statistics memories' M4 bars every 1.08 um.
- Static drop is split 0.6% inside the partition and 2.4% at the top, since the two add.
- Power: 1.345 pJ per macro clock edge gives 2.23 mW per history macro and 4.47 mW per statistics macro at
  830.08 MHz, to which the assumed 2.0 and 2.5 mW are added, so the macros count about 90 mW. With about 75 mW
  of logic and clock the block is near 165 mW at 830.08 MHz and 172 mW at 862.5 MHz. The grid is frozen for
  the ECO, so it is sized for the higher figure. Sign-off measured 136.9 mW and 140.2 mW on the workload (run
  top-route-2).

Scan
----

Mux-D scan is inserted by our own database scripts: flip-flops become SDFH cells after floorplan, and chains
are stitched by location after global placement. Each partition has four chains, and the top two
capture-domain chains, one fabric and one reference chain. All 20 come to top pins (``scan_in[4k+3:4k]`` and
``scan_out[4k+3:4k]`` for port k, 16 and 17 for the top's capture domain, 18 fabric, 19 reference).
Synchronizer flip-flops are not on chains, and no chain ends on a synchronizer's first stage. The SDFH has only
QN, so chains invert, and the shift simulation allows for it.

Spare cells
-----------

Both levels carry spare cells from release 1.2 on, so that a functional change after the base layers are
fixed needs new metal and via masks only. The spares are placed with the base and signed off with it.

Mix. Spares come in groups of 21 cells, all LVT, placed together. The mix covers a small state machine or
register bit, its decode and its read multiplexer, and a hold fix on the new paths.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Use
   * - ``DFFHQNx1``
     - 2
     - register bits, pipeline stages
   * - ``NAND2xp5``, ``NOR2xp33``
     - 3 each
     - decode, enables
   * - ``INVx1``
     - 2
     - polarity, the flip-flops' QN
   * - ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5``
     - 2 each
     - set and clear terms, read multiplexers
   * - ``XOR2xp5``
     - 1 (2 at the top)
     - compares, parity, a bit of a sum rebuilt
   * - ``BUFx2``
     - 1
     - a long new net, fanout
   * - ``HB1xp67``
     - 2
     - hold delay on a new short path
   * - ``TIELOx1``
     - 1
     - holds every input of the group low

A group is 1.85 um2 in the partition and 1.98 um2 at the top, whose groups carry a second XOR2 because a
flag taken from the statistics' subtraction can need some of its bits rebuilt (design review, R-37). LVT is
the Vt of the base's flip-flops and clock buffers. A spare cannot change Vt in a metal-only change, since the
implant is a base layer, so no SLVT spares are kept. The statistics stage R, which a change there would most
likely meet, has 280 to 420 ps of setup slack at 862.5 MHz. The read data path into the register crossing has
as little as 79 ps, so a change there is judged by its placed timing before it is routed (R-38).

Count and spread. The count is 2% of the top's standard-cell area and 1% of the partition's, where the
logic is more settled and each spare is paid four times. With release 1.1's 3,292.6 um2 and 5,102.5 um2 this
gives 34 groups at the top (67.4 um2) and 28 in each partition (51.8 um2). The groups of a region follow the
data flow through its units: the region's cells are sorted along its longer side, split into equal shares,
and one group goes to the middle of each share.

.. list-table::
   :header-rows: 1

   * - Level
     - Region
     - Units
     - Groups
     - Expected changes
   * - top
     - register decode
     - ``u_regs``
     - 8
     - a new register or field, decode and read multiplexer changes
   * - top
     - register crossing and AHB slave
     - ``u_cfg_cdc``, ``u_ahb``
     - 3
     - response and error terms
   * - top
     - statistics, one region per port
     - ``u_stats<k>``
     - 5 each
     - flags and counters taken from stages R to W, saturation fixes
   * - top
     - reference and status
     - ``u_ref_cdc``, ``u_status``
     - 3
     - sample qualification, a status bit
   * - partition
     - servo
     - ``u_servo``, ``u_time``
     - 10
     - filter, saturation and lock rules
   * - partition
     - transmit correction
     - ``u_corr_tx``, ``u_hist_tx``
     - 6
     - rounding and bypass fixes
   * - partition
     - receive correction
     - ``u_corr_rx``, ``u_hist_rx``
     - 6
     - as transmit
   * - partition
     - registers and result queue
     - ``u_regs``, ``u_resq``
     - 6
     - a new register or field, a queue counter

The register decode gets the most, since a register map change is the most common late change and needs
flip-flops. Its 16 spare flip-flops and those of the crossing hold a 16-bit register with room for its
decode. The decode has a region of its own: sorted together with the crossing and the AHB slave, which
spread 165 um along the strip, its groups landed among the AHB logic, 20 to 30 um from the decode (R-44).

Connections. Every input of a group, the flip-flops' D included, is tied low by the group's tie cell, and
the outputs are open. The spare flip-flops are clocked from ``clk_cap`` in the base, so they are sinks of the
capture tree and a change that uses one adds no clock sink. Using one for ``clk_ahb`` or ``clk_ref`` logic
would take it off the capture tree. The gates, tie cells and tie nets are dont_touch, so no repair step
resizes, buffers or removes them. The flip-flops are left free, because the tree builder stops on a
dont_touch sink, and no repair step meets them, since they have no timed path.

Scan. Spare flip-flops are plain ``DFFHQNx1`` cells and are not on scan chains, because the chains are
stitched at global placement, before the spares exist. A used one is neither loaded nor unloaded by scan, so
the logic that feeds only its D pin, and the logic that sees only its output, is tested by functional
patterns alone. A used flip-flop that feeds scanned logic is also a source that scan cannot control, so the
faults that only it excites are lost too (R-39). The floorplan check and the cell-class report count spares
apart from the flip-flops that must be on chains, and the cell-class report lists the used ones. The shift
simulation passes over a spare flip-flop whose output is open, and fails on any other flip-flop without an
output (R-36).

Flow. The stage after global placement (``flow/scripts/spares.tcl``) adds the groups, ties them, joins the
supplies and then sets dont_touch, since global connection passes over dont_touch cells. Detailed placement
legalizes them with the rest, and the tree builder takes the flip-flops. The cell-class report counts spares
as a class of their own, and utilization is reported with and without them. The outlines are as locked.

ECO to 862.5 MHz
----------------

The raise takes 45.3 ps from every capture-domain path with macros, pins, grid and clock tree frozen, and at
most 3% of each level's instances changed over all rounds. The base is repaired with setup margin and keeps
SLVT well under the 28% limit, so that Vt swaps remain. Software writes NOM = 0x1_28CF_C4A3 (1.1594203 ns) on
the raised revision before enabling the servo.

- Each level's revision starts from its signed-off final database and builds in a folder of its own
  (``build/tsu_port_eco``, ``build/hornbill_tsu_eco``). The partition goes first, since the top's rounds time
  it by the revision's views.
- The 862.5 MHz constraints (``func_862.sdc`` at each level) are the base's with every budget taken as the
  same share of 1159.42 ps. Setup uncertainty stays at the 36.2 ps floor, above 3% of the new period.
- Round 1 lets the resizer swap combinational cells to a faster Vt of the same footprint. Round 2 swaps the
  registers at either end of each path still under the margin. Clock buffers and clock gates are never
  swapped, and a swap of a cell that drives the clock network stops the round.
- The resizer takes the wires off every net that it touches, so each round chooses its swaps in one session
  and makes them with plain master swaps in a second one on the round's input. No cell moves and no wire
  changes, so the base's SPEF serves every round, and a round stops if a net loses its wires.
- With every net on its extracted wires, the second session then undoes swaps on the worst hold path at FF
  until hold is back at 5 ps or at the round's start, whichever is lower.
- Setup margins are 5 ps in the partition, where the flow's timing agrees with sign-off's, and 50 ps at the
  top, for the paths into the partitions that flat timing reads up to 36 ps worse than the top alone.
- Run eco-862-1 met 862.5 MHz with 150 swaps in the partition (0.42% of its instances) and 23 at the top
  (0.09%). Both levels gave SIGNOFF PASS at 862.5 MHz, and flat timing passed.
- Bigger moves (sizing, which counts as moving a cell, and buffering, with unchanged cells locked around
  detailed placement) are left for a later round if swaps fall short.
- Each round records WNS, TNS and changed instances per level (``scripts/eco_rounds.py``), and sign-off's
  ``frozen`` check compares each revision with its base database. The ECO netlist is proved equivalent to the
  frozen synthesis netlist.

LAT_CLAMP revision
------------------

The LAT_CLAMP revision is the 862.5 MHz revision with the latency clamp flags of Hornbill-TSU interface,
section LAT_CLAMP revision, added in metal only. Its RTL is the frozen RTL with the patch in
``eco/lat_clamp/rtl.patch``, and its bench the 862.5 MHz revision's bench with ``eco/lat_clamp/tb.patch``.
The partitions are those of the 862.5 MHz revision.

Logic. Each ``tsu_stats`` registers two flags one cycle after stage R, ``clamp_zero`` = take AND
difference bit 63 and ``clamp_sat`` = take AND NOT bit 63 AND (bits 62 to 40 not all 0). They have no reset,
because take is 0 from the first cycle of a capture reset, so both are 0 when it ends. ``tsu_regs`` holds
LAT_CLAMP as eight sticky bits, set by the flags a cycle later and cleared by a write of 1 in the cycle of
the decode, with the set winning. So a flag is set two cycles after its result leaves stage R, in the cycle
in which stage W writes the result back. Offset 0x000C reads the bits and no longer ends in ERROR.

The flags are taken at the end of stage R, where the subtraction ends, because stage M holds only the
clamped latency, which cannot tell a clamped result from a real 0 or 2^32 - 1. Stage R has 280 to 420 ps of
setup slack at 862.5 MHz in the routed top, enough for one more gate and a wire to a spare flip-flop.

ECO. The stage works on the signed-off 862.5 MHz top database.

- ``flow/scripts/metal_patch.py`` compares the patched RTL's synthesis with the top's final netlist. Both
  are simulated on the same patterns, with registers, ports and macro outputs as shared inputs and scan
  held off, and every net of the synthesis whose pattern a base net shares in either polarity is proved
  equal to it by z3. Endpoints (register D pins, macro inputs, outputs) whose function changed or that are
  new are found the same way.
- The patch is the synthesis logic between those endpoints and the proved nets. Where a gate has no equal in
  the base, the tool first looks for an AND, OR or XOR of a few base nets that gives it, or a function of a
  few nets below it, and proves that too. Counterexamples become new patterns for the next choice. ABC then
  maps the patch onto the gate types that the spares offer.
- ``flow/scripts/metal_eco.tcl`` gives each patch cell the nearest free spare of its master, seeking the
  mean place of the base pins that the cell joins. An inverter may take a NAND2 or NOR2 with both inputs on
  one net. New registers take spare flip-flops, which are already on the capture tree. Used spares come
  off their tie nets, the moved endpoints leave their old nets, and only the nets whose pins changed lose
  their wires and are routed again. The stage times the placed patch before it routes, with every net
  estimated from placement, and stops there on a setup miss. After the route it checks routing, antennas
  and open nets, and stops if any cell moved, changed master or appeared. Fill comes out for the route and
  goes back in the final stage.
- ``flow/scripts/metal_hold.tcl`` times the routed ECO on its extracted wires and puts chains of spare HB1
  cells in front of every patch endpoint under 5 ps of hold at FF, and of any other endpoint under 0 ps.
- ``signoff/hornbill_tsu_metal.toml`` signs the revision off with the top's locked limits at 862.5 MHz, the
  patched RTL's synthesis for equivalence, and a frozen table that keeps base layers, placement, clock
  tree, ports, pins, pin order and outline of the 862.5 MHz top. ``scripts/metal_diff.py`` lists the nets and
  layers whose wiring changed.
