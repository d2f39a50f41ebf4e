==================================
Line monitor design specification
==================================

The line monitor measures the generalized mutual information (GMI), the normalized GMI (NGMI) and a generalized OSNR for one line port of the coherent transponder DSP. It captures bursts of 512 dual-polarization 16QAM symbols from carrier recovery, waits for the corrected labels of each burst from the FEC decoder, and histograms every 2D sample against its label in ``ENGINES`` histogram engines (4 in the product). At every half-period of the launch-power dither the histograms are swept into per-point moments. A small FP32 unit then turns the moments into an SNR for that dither phase, fits the transceiver, ASE and nonlinear noise terms, and posts the results to registers that are read over AHB-Lite.

The block is one flat level, ``line_monitor``, on ASAP7 with 18 SRAM macros. It runs ``core_clk`` at 1.40 GHz (714 ps) at the SS corner, 0.63 V and 100 C, and ``hclk`` at 400 MHz. The two clocks are asynchronous.

Units
=====

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``capture``
     - core_clk
     - symbol input stage, burst write control, tag table, pilot generator, label input stage, drain sequencer, sample distributor, two ``burst_buffer`` wrappers
   * - ``histogram_engine`` (x ``ENGINES``)
     - gated core_clk
     - bin index, per-bit max-log LLRs, penalty lookup and accumulator, sample counter, increment pipeline with forwarding, sweep read, clear and sum stage, one ``histogram_store`` wrapper
   * - ``readout``
     - gated core_clk
     - sweep sequencer, moment adder trees, moment store
   * - ``fit``
     - gated core_clk
     - FP32 fused multiply-add, FP32 divider, integer-to-float conversion, sequencer with program ROM and register file, recursive fit, leaky averages, dB conversion
   * - ``core_regs``
     - core_clk
     - configuration, status, counters and result registers of the core, and the core side of the bridge
   * - ``ahb_slave``
     - hclk
     - AHB-Lite slave, interrupt registers, hclk side of the bridge
   * - wrappers
     - both
     - ``reset_sync``, ``sync_2ff``, ``clock_gate``, ``burst_buffer``, ``histogram_store``

Every SRAM, clock gate and synchronizer is instantiated only inside its wrapper. The top parameter ``ENGINES`` accepts 2, 3 or 4. One burst every 256 cycles needs 4.

Samples and labels
==================

A beat of ``sym_data`` holds four 2D samples. Sample *k* (0 to 3) occupies ``sym_data[16k+15:16k]`` with I in the low byte and Q in the high byte, both signed two's complement. Samples 0 and 1 are the X and Y polarizations of the first symbol, samples 2 and 3 those of the second. A burst is 256 beats, 1,024 2D samples. Its first beat carries ``sym_start`` and the burst tag ``sym_tag``, which is ignored on other beats.

A label beat ``lbl_data`` holds the four 4-bit labels of one symbol beat, label *k* in ``lbl_data[4k+3:4k]``. A label is the point index *p* (0 to 15). Bits ``p[3:2]`` select the I level and ``p[1:0]`` the Q level of a Gray-mapped 4-PAM with programmable level *L* (register BIN.LEVEL):

.. list-table::
   :header-rows: 1

   * - Level bits
     - 00
     - 01
     - 11
     - 10
   * - Ideal position
     - -3L
     - -L
     - +L
     - +3L

The upper bit of each pair is the sign bit (*b1*), the lower one the inner bit (*b0*, 1 on the inner levels).

Bins and counters
=================

For each sample the offset from the ideal point of its label is taken per dimension, ``d = y - ideal`` (10 bits signed). The bin is ``clamp((d >>> SHIFT) + 4, 0, 7)`` with the arithmetic shift of BIN.SHIFT (0 to 7). Bin centres are therefore symmetric about the ideal point. The moments use the coordinate ``c = 2 * bin - 7``, in units of half a bin width, ``2^(SHIFT-1)`` LSB. The bins reach ``4 * 2^SHIFT`` LSB on either side of the ideal point. With per-axis noise of standard deviation sigma, SHIFT should be the smallest value with ``4 * 2^SHIFT >= 3 * sigma``, so that clamping removes little and, for sigma of 2/3 LSB or more, a bin is at most 1.5 sigma wide. Sheppard's correction in the SNR (below) then takes out the bin-width variance.

Each engine keeps a histogram of 16 points by 8 x 8 bins of 16-bit saturating counters in four 64 x 64 1R1W macros. A counter index is {point, I bin, Q bin}:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - word address (6 bits)
     - {point[3:0], I bin[2:1]}
   * - bank (2 bits)
     - {I bin[0], Q bin[2]}
   * - lane (16-bit field of the word)
     - Q bin[1:0]

One address across the four banks therefore holds all 16 bins of two I rows of one point. A counter that reaches 65,535 stays there and marks the half-period as saturated.

LLRs and GMI penalty
====================

For each dimension with value *y* the max-log LLRs of the two bits, before scaling, are::

    lambda1 = y                 for |y| <= 2L
            = 2 * (y - L)       for y > 2L
            = 2 * (y + L)       for y < -2L
    lambda0 = 2L - |y|

Positive values favour a 1. Each is scaled to ``s = (lambda * LLR_SCALE) >>> 6`` (arithmetic shift), clamped to -128 to 127; *s* is in units of 1/8 nat. For label bit *b* the signed value ``x = s`` when *b* = 1 and ``x = -s`` when *b* = 0 indexes a 256-entry lookup table::

    PEN[x] = round(256 * log2(1 + exp(-x / 8)))     x = -128 .. 127

The negation saturates, so ``x = 127`` when *b* = 0 and *s* = -128. The table entries are 13-bit (the largest, at x = -128, is 5,909). The four entries of a sample (I b1, I b0, Q b1, Q b0) are added to the engine's 48-bit penalty accumulator, in units of 1/256 bit, and the engine's 48-bit sample counter counts the sample. Both wrap. Neither can wrap in a half-period whose counters have not saturated, since an engine then holds at most 1,024 x 65,535 samples.

Capture, labels and drain
=========================

Normal operation
----------------

A burst is accepted on the symbol link in 256 beats into one of two ping-pong burst buffers (``fakeram_256x64``, one word a beat). At ``sym_start`` the tag table records for that buffer the tag, the current dither phase, the label source (``CTRL.PILOT_MODE``, latched per burst) and whether the burst is histogrammed. A burst is not histogrammed, and is recorded as discarded without a buffer write, when its first beat is accepted within GUARD cycles after a dither edge, or when decimation drops it. Counted at the pins, a dither edge is the first cycle in which the new value of ``dither_phase`` is presented, and a burst whose first beat is accepted *c* cycles later is in the guard when 0 <= *c* < GUARD (with GUARD at least 1,024). Decimation keeps burst *i* of a half-period when ``i mod 2^DECIM == 0``, where *i* counts the bursts of that half-period that the guard did not discard, from 0.

Labels return in burst order, 256 beats a burst with ``lbl_tag`` on every beat. The link has no start marker, so the drain sequencer frames it by tag. A beat begins a label burst when it is the first beat accepted after a core reset, when its tag differs from that of the beat before it, or when 256 beats of one label burst have been accepted. A label burst is therefore the run of beats with one tag, 256 at most, and an offset left by a reset or a short burst never outlasts the burst in which it arose. The sequencer looks at the tag of a beat that begins a label burst and acts on the first rule that matches:

1. a complete burst that the table holds for histogramming, of the histograms' current phase: the burst drains, one buffer word per accepted label beat, while the label burst lasts;
2. a tag that the table holds as discarded, or one that no buffer holds: the label burst is accepted at full rate without a buffer read; an unknown tag is counted once in UNKNOWN_TAGS and flags LABEL_ERROR;
3. a burst still being captured, or a held burst of a newer phase than the histograms' while the sweep has not run: the beat waits.

A held burst whose labels have not started TIMEOUT cycles after its capture ended is released and counted in RELEASED_TIMEOUT. When the head beat's tag belongs to a burst of a newer phase while older bursts still wait for labels, the older bursts are released and counted in RELEASED_PHASE. Both set LABEL_ERROR. In pilot mode the labels of a burst recorded with the pilot source come from the pilot generator, and the burst drains as soon as its capture ends, while the label link keeps applying the rules above to its own beats. A link beat that carries the tag of a pilot burst, kept or discarded, counts as an unknown tag, and pilot bursts are never released by the timeout. Labels of a discarded burst of a newer phase release older waiting bursts in the same way as those of a held one. The tag table keeps a count of two bits for each tag value: no discarded burst with that tag waits for its labels, or one waits and none, one or both held bursts are of an older phase. Any number of discarded bursts can therefore wait, and the tag rule keeps their tags apart. A held burst that leaves lowers the counts of the bursts that were newer than it, since a burst taken into a buffer later is never older than a waiting discarded burst. A discarded burst whose labels never come stays counted until a burst with its tag starts, whether that start opens a burst or breaks into one. The table answers for a discarded burst's labels a cycle later than for a held burst's, so such a release takes effect one cycle later.

A drain whose label burst ends before its 256th beat, because a beat with another tag arrives, stops at that beat. Its buffer is freed, the words already read stay in the histograms with their own labels, and the burst is counted in SHORT_BURSTS instead of BURSTS_HISTOGRAMMED and flags LABEL_ERROR. The beat with the new tag then begins the next label burst. A drain has no timeout: it ends at its 256th beat or at the first beat of another tag. After a reset of the core alone while the decoder is inside a burst, the rest of that burst carries a tag that no buffer holds, so it is accepted as one unknown label burst, and the next burst is aligned from its first beat. This relies on the tag rule of the interface, since a burst captured after the reset with the stale tag would drain against the stale beats.

Pilot labels
------------

The pilot generator is a 16-bit Fibonacci LFSR with the polynomial x^16 + x^14 + x^13 + x^11 + 1, seeded with {tag, 8'hA5} at the start of each pilot burst. The label beat of word *j* is the LFSR state after *j* steps (the seed itself for word 0), where each step shifts in ``s[15] ^ s[13] ^ s[12] ^ s[10]`` at bit 0 and moves every bit up by one.

Throughput
----------

One burst every 256 cycles needs the labels of each burst from the cycle its capture ends, one beat a cycle, and a buffer turnaround with no idle cycle. ``sym_ready`` for the next burst rises from the drain's word count before its last read, the capture writes a freed buffer in the cycle after its last read, and the drain starts on the capture's last write. With a label latency of *L* cycles beyond that, intervals alternate between 256 and 256 + L cycles, (512 + L) / 2 on average. The interval is measured at the symbol link as the cycles between the first beats of accepted bursts, across dither edges.

Sample distribution
-------------------

Each buffer word gives four samples. With four engines, engine *k* takes sample *k* of every word, one a cycle. With two engines the distributor hands the samples out in turn (sample *k* of the word to engine ``k mod 2``, over two cycles) and the drain reads a word every other cycle. With two engines this gives the specification's 1,024 / N cycles a burst (512). Three engines split words across cycles and reach 1,024 / 3 cycles a burst, as the three-engine line monitor specification describes. With two or three engines a burst in the guard waits for a buffer that is free or about to be, as a kept burst does, and starts no sooner than 1,024 / N - 3 cycles after the first beat of the burst before it, counted at the pins while beats arrive back to back. A first beat that follows a pause in the link, or comes in the first cycles after the edge, may start sooner. The pacing lets the label link drain the last kept bursts of the ending phase before the first kept burst of the new phase arrives.

Histogram pipeline
==================

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - burst buffer captures its read address, in the cycle the label beat is accepted
   * - 1
     - buffer data and labels registered at the drain
   * - 2
     - samples and labels registered at the engine (transport)
   * - 3
     - offset from the labelled point's ideal position registered, LLR sums started
   * - 4
     - shift, bias, clamp and bank decode done, histogram macros capture the read address
   * - 5
     - read data through the 4:1 bank mux and the forwarding select, registered
   * - 6
     - saturating increment registered
   * - 7
     - histogram macros capture the write

The path from burst-buffer read to counter write is therefore 7 cycles, the most that the specification allows. The transport stage at edge 2 carries the samples from the drain to the far engines. The bin computation is split over edges 3 and 4 because it takes about 880 ps at SS in RVT in one cycle. LATENCY reports the cycles from the first buffer read of a burst to the first counter write of its samples, and an RTL assertion holds it to 7.

A macro's read data is undefined when the same address is written on the same edge. The increment pipeline carries whole 64-bit words and writes a whole word into one bank. The forwarding select compares {bank, word address}, qualified by each stage's valid, with the three samples in flight: the one being incremented, the one in the write register, and the one written on the read edge. The newest match is taken. A run of identical samples, and samples that alternate between banks at one word address, count exactly.

The write register drives the write address and write data that an engine's four macros share. It loads only for a counter write or a clear and has no reset. The write address and write data of an engine therefore change only at an edge after which at least one of its four write enables is asserted, and between writes they hold, which saves the macros' input power. The first edge of a core reset is the one exception. It may load the word of a sample or clear in flight while the reset clears the enables, so that word is never written.

Sweep and moments
=================

``dither_phase`` is synchronous to core_clk and registered at its pin. Each change is a dither edge. The input register resets to 0, so a high input after reset counts as an edge. For the guard, that edge counts as presented in the cycle after the first core_clk edge that follows the rise of ``core_rst_n``. The half-period that starts at reset has PHASE_SEQ 0 and takes the POWER value in force at the end of the clear pass. A high input after reset ends it at once. It ends a half-period, increments PHASE_SEQ, and latches POWER as the relative launch power *p* of the new half-period. The sweep of the ending half-period starts once no burst of that phase is held or draining and the engine pipelines are empty. Bursts of the new phase that are complete wait for the sweep (rule 3). GUARD (1,024 cycles at least; smaller values act as 1,024) leaves time for the last bursts of the ending phase to drain and for the sweep, so neither link stalls at a dither edge in normal operation.

The sweep reads addresses 0 to 63 of all histogram macros and clears each address one cycle after reading it. Forwarding sources are invalid across it. Engine *k* adds its 16 counters of the address to the partial sums from engine *k-1* and registers them, so only 16 sums of 18 bits reach the readout. The engines' sample counts, penalty sums and saturated flags travel down the same chain but are not added on the way. Engine *k* puts its own on the beat of address *k*, clears its accumulators and its flag on that beat, and passes the fields of every other beat on unchanged. The readout registers the fields of addresses 0 to ENGINES-1 as they arrive and adds them up one a cycle, with the flags ORed. No 48-bit adder therefore follows the long wire between two engines. BIN and LLR_SCALE settings are applied by the engines at the end of the clear pass after reset and at the end of each sweep, so a half-period uses the values written before it started.

The readout accumulates, per point, the count *n* and the sums of the coordinates over all samples: S_I, S_Q, S_II, S_QQ and S_IQ. Each fits 32 bits signed. The moment adder trees take two stages. The shift, level and power *p* under which the half-period was collected are kept with its moments and handed to the fit with them. The fit reads only this copy, so a setting written during a half-period, or a POWER step at the next dither edge, never reaches the fit of that half-period.

The fit owns the moment store from the end of a sweep until it has read the moments of all 16 points. A dither edge that arrives while the fit still owns the moment store sets OVERRUN for the half-period that it ends; that sweep still runs and clears the histograms, but its moments are discarded and the phase updates nothing. Whether a half-period heads the sweep queue, and its phase, are taken in the cycle of the dither edge that ends it, and its power one cycle later, so a half-period of any length, one cycle included, is posted with its own phase and power, and only a half-period that ends behind another unswept one is always overrun.

After every core reset the histograms are cleared in a 64-cycle pass over all macros. The links stay not ready until it ends.

Fit
===

All arithmetic is IEEE 754 single precision with round-to-nearest-even. Subnormal inputs and results are flushed to zero. ``fma(a, b, c)`` rounds once. ``i2f`` converts an unsigned or signed integer with one rounding. The fit runs once per half-period, after that half-period's sweep.

Phase quality
-------------

A half-period is *empty* when its sample count is 0, *saturated* when a counter reached 65,535, *overrun* as above, and *low-signal* when its sample count is below MIN_COUNT. The flags are independent, so an empty half-period is also low-signal unless MIN_COUNT is 0. Such a half-period updates neither the fit nor the averages. SAMPLES, PENALTY, PHASE_POWER and PHASE_INFO are posted for it, SNR, NOISE_VAR, GMI_LAST, the averages, the fit and the POINT results keep the values of the last valid half-period, and every dB result is posted as 0 with LOW set. The moment store of an overrun half-period keeps its previous content. No NaN or infinity ever enters the fit's state. A FORGET or PRIOR_* register that holds a NaN or an infinity is read as 0. A fit update whose new state would not be finite is dropped, so the state keeps its previous value, and the update neither counts in FIT_UPDATES nor sets FIT_DONE. The reference model leaves such settings out, and the testbench checks only that every result stays finite and that a FIT_CLEAR restores the prior.

Per-point statistics
--------------------

With ``h = 2^(SHIFT-1)`` LSB for the SHIFT in force during the half-period, for each point with *n* > 0::

    inv   = 1 / i2f(n)
    mI    = i2f(S_I) * inv
    mQ    = i2f(S_Q) * inv
    vI    = fma(-mI, mI, i2f(S_II) * inv)
    vQ    = fma(-mQ, mQ, i2f(S_QQ) * inv)
    cIQ   = fma(-mI, mQ, i2f(S_IQ) * inv)

and the per-point results are ``MEAN_I = mI * h``, ``MEAN_Q = mQ * h``, ``VAR_I = vI * h * h``, ``VAR_Q = vQ * h * h`` and ``COV_IQ = cIQ * h * h``, in LSB and LSB squared. Points with *n* = 0 post zeros. These are exact FP32 results.

SNR and GMI
-----------

The pooled noise uses Sheppard's correction for the bin width of 2 coordinate units. With ``N`` the total count, ``h2 = h * h`` (exact) and ``V = 0`` at the start, for each point with *n* > 0 in point order::

    s     = fma(vI, 1, vQ)
    w     = fma(s, 1, -2/3)                  (-2/3 is 0xBF2AAAAB)
    V     = fma(i2f(n), w, V)

and then::

    nc    = max(V / i2f(N), 1/16)
    noise = nc * h2
    SNR   = i2f(10 * L * L) / noise          (10 L^2 is formed as an exact integer)
    q     = i2f(PENALTY) / i2f(SAMPLES)
    GMI   = fma(-q, 2^-8, 4)

NOISE_VAR is the noise in LSB squared per 2D sample. The leaky averages are ``d = fma(avg, -1, x)`` and ``avg = fma(d, 2^-AVG_SHIFT, avg)``. The first valid half-period after a reset or a FIT_CLEAR loads ``avg = x``. NGMI_AVG is GMI_AVG * 0.25. The time constant is 2^AVG_SHIFT valid half-periods.

Recursive fit
-------------

The model is ``1/SNR = a + b / p + c * p^2`` with the regressor ``x = [1, 1/p, p^2]`` (1/p by division, p^2 by one product) and the measurement ``y = 1 / SNR`` (by division). Its state is theta = [a, b, c] and the symmetric 3 x 3 covariance P. On reset or FIT_CLEAR the table of power levels is emptied, and the next fit update starts from theta = [PRIOR_A, 0, 0] and P = diag(PRIOR_VAR_A, PRIOR_VAR_B, PRIOR_VAR_C), with the values in force at the start of its run.

The fit keeps a table of up to three distinct power levels (FP32 bit patterns). Each valid half-period first empties every entry not seen within the last LEVEL_MEMORY valid half-periods, the current one included, and then refreshes the entry of its *p*, or takes an empty entry, or replaces the entry seen longest ago. THREE_LEVEL is set while three entries are live. The update of a half-period uses THREE_LEVEL as that half-period's table step leaves it.

After each valid half-period one exponentially weighted update runs with the forgetting factor FORGET (lambda)::

    if not THREE_LEVEL:  x[0] = 0, y = y - a, and row and column 0 of P are held at diag(PRIOR_VAR_A)
                         (before the update, again before the bound below, and again after it)
    u     = P x
    d     = lambda + x . u
    k     = u / d
    e     = y - x . theta
    theta = theta + k e
    P     = (P - k u^T) / lambda,  made symmetric from its upper triangle
    r     = min(1, prior variance i / P[i][i] over i = 0, 1, 2)
    P     = r * P

Scaling the whole matrix, rather than clamping each diagonal, keeps P positive semi-definite, so the state stays bounded over any number of updates. A clamp of the diagonals alone leaves P indefinite and drives the terms to overflow within a few thousand periods. If a diagonal of P is not positive after the update, P is set back to diag(PRIOR_VAR_A, PRIOR_VAR_B, PRIOR_VAR_C). The prior variances in force at the start of the run are used, so new priors take effect without a FIT_CLEAR. With two power levels the transceiver term a therefore stays at its prior and b and c are fitted; with three or more levels in the table all three are fitted. At the nominal power (p = 1) the transceiver, ASE and nonlinear terms are a, b and c, and the total is a + b + c.

Results in decibels
-------------------

The symbol rate is 134.4 GBd, so an SNR referred to 12.5 GHz is the SNR times 10.752. Each dB result is ``round(100 * log10(v))`` in 0.1 dB steps, signed 16 bits, with ``v`` = SNR for SNR_DB and ``v = 10.752 / t`` for OSNR_TOTAL_DB (t = a + b + c), OSNR_TRX_DB (t = a), OSNR_ASE_DB (t = b) and OSNR_NL_DB (t = c). A value ``v`` or term t that is not positive, or a half-period that is not valid, posts the value 0 with its LOW flag set. The hardware value may differ from the exactly rounded one by one step.

Accuracy against the reference model
------------------------------------

Counters, moments, sample counts and penalty sums are bit-exact. Per-point results, NOISE_VAR, SNR, GMI and the averages are exact FP32 results of the formulas above and are compared within 2 units in the last place. The fit state theta and the terms are compared within a relative error of 1e-3 or an absolute one of 1e-9, whichever is larger. The reference computes the recursive fit in FP32 with one rounding per operation, as the hardware does; against a float64 fit a large innovation moves b and c by up to 0.3%, which is more than that tolerance. The hardware forms k and the division by lambda through reciprocals. dB results are compared within one step.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Uncertainty setup / hold
   * - core_clk
     - ``core_clk``
     - 714 ps
     - 10 ns
     - 20 / 10 ps
   * - hclk
     - ``hclk``
     - 2.5 ns
     - 10 ns
     - 75 / 10 ps

All configuration used by core_clk logic is held in core_clk registers, written through a request and acknowledge bridge with two-flop synchronizers, so that hclk data is qualified by the synchronized request. ``hreadyout`` is low while a bridge request is pending.

The resets ``core_rst_n`` and ``hresetn`` are active low. Each domain's ``reset_sync`` asserts asynchronously and releases on the second edge of its clock. The ready outputs of both links are reset asynchronously by the synchronized reset, so no link accepts a beat while the logic behind it is in reset. The AHB-Lite response flops and the held-transfer flag are cleared directly by ``hresetn``, whose release is synchronous to hclk. A transfer whose address phase falls in the two cycles before the synchronized bus reset releases is held, with ``hreadyout`` low, and served in the first cycle out of reset. All other flops reset synchronously, because the scan flops of the kit have no asynchronous reset. Every clock gate is enabled while its domain's reset is asserted, so gated flops see the reset.

The modes are ``func`` and ``shift``. Shift holds ``test_mode`` and ``scan_en`` at 1. In test mode the reset synchronizers pass the reset pins through and every clock gate is enabled. Scan is full: every flop is a scan flop except the asynchronously reset flops above, which are listed in the integration notes. There are 16 chains, each in one clock domain, stitched after global placement. Each clock's flops are taken a clock gate's branch at a time and by location within a branch, because links between gated branches of the tree mostly missed hold at FF.

Unit boundaries
===============

Every unit runs on ``core_clk`` (through its own ``clock_gate`` where the units table says gated) except ``ahb_slave``. ``rst_n`` is the synchronized, active-low reset of the unit's domain, used synchronously except by the port flops named above. Pulses are one cycle wide.

Top level
---------

``line_monitor`` instantiates ``u_core_reset`` and ``u_bus_reset`` (``reset_sync``), ``u_capture``, ``g_engine[k].u_engine`` (``histogram_engine`` with parameter ``INDEX = k``), ``u_readout``, ``u_fit``, ``u_core_regs`` and ``u_ahb``. The engines are chained in index order: engine 0 takes its sweep command from the readout, every engine passes the command on one cycle later, and the sum chain ends at the readout. ``scan_out`` is driven low in the RTL; the chains are added in the layout.

capture
-------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - symbol and label link ports, ``dither_phase``
     - in/out
     - the top's pins, registered in this unit
   * - ``cfg_pilot_mode``, ``cfg_guard[15:0]``, ``cfg_timeout[15:0]``, ``cfg_decim[3:0]``
     - in
     - configuration
   * - ``links_enable``
     - in
     - 0 while the histogram clear after reset runs; both ready outputs stay low
   * - ``hist_seq[7:0]``
     - in
     - sequence number of the half-period that the histograms hold
   * - ``phase``, ``phase_seq[7:0]``, ``dither_edge``
     - out
     - registered dither phase, half-periods ended (mod 256), and a pulse on each edge
   * - ``current_pending``
     - out
     - a burst with sequence ``hist_seq`` is held, draining or in the drain registers
   * - ``smp_valid[ENGINES]``, ``smp_first``, ``smp_data[ENGINES][15:0]``, ``smp_label[ENGINES][3:0]``
     - out
     - samples to the engines, registered at edge 1; ``smp_first`` marks the first word of a burst; ``smp_data`` is {Q, I}
   * - ``first_write``
     - in
     - engine 0's pulse at the first counter write of a burst's samples
   * - ``latency[3:0]``
     - out
     - measured latency of the last histogrammed burst
   * - ``ev_accepted``, ``ev_histogrammed``, ``ev_discarded``, ``ev_unknown_tag``, ``ev_released_phase``, ``ev_released_timeout``, ``ev_short_burst``
     - out
     - counter events

histogram_engine
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``clk``, ``rst_n``, ``test_mode``
     - in
     - ungated clock; the engine gates it itself
   * - ``smp_valid``, ``smp_first``, ``smp_data[15:0]``, ``smp_label[3:0]``
     - in
     - this engine's sample, from the capture
   * - ``cfg_shift[2:0]``, ``cfg_level[6:0]``, ``cfg_llr_scale[7:0]``, ``cfg_apply``
     - in
     - configuration, taken into the engine on ``cfg_apply``
   * - ``cmd_in_valid``, ``cmd_in_read``, ``cmd_in_addr[5:0]``
     - in
     - sweep command: read, add and clear the address (``read`` = 1) or only clear it (``read`` = 0)
   * - ``cmd_out_valid``, ``cmd_out_read``, ``cmd_out_addr[5:0]``
     - out
     - the command registered, to the next engine
   * - ``sum_in_*``, ``sum_out_*``
     - in, out
     - ``valid``, ``addr[5:0]``, ``count[16][17:0]`` (bin index {bank, lane}), ``samples[47:0]``, ``penalty[47:0]``, ``saturated``; engine 0's inputs are tied to zero
   * - ``busy``
     - out
     - a sample is in the engine's pipeline
   * - ``first_write``
     - out
     - the first counter write of a burst's samples

For a command that reaches engine *k* in cycle *t*, the macros capture the read address at the next edge, and ``sum_out_count`` is registered one edge later as ``sum_in_count`` plus the engine's counters. ``sum_out`` of engine *k* is therefore valid in the cycle in which engine *k+1* adds its own counters. The samples, penalty and saturated fields are ``sum_in`` registered, except on the beat of address ``INDEX``, where they take the engine's own accumulators and saturated flag. The engine clears the accumulators and the flag on that beat.

readout
-------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``phase``, ``phase_seq``, ``dither_edge``, ``current_pending``
     - in
     - from the capture
   * - ``engines_busy``
     - in
     - OR of the engines' ``busy``
   * - ``hist_seq[7:0]``, ``cfg_apply``, ``clear_busy``
     - out
     - to the capture and the engines; ``clear_busy`` is high during the clear pass after reset
   * - ``cmd_*``, ``sum_*``
     - out, in
     - sweep command to engine 0, and the sum chain from the last engine
   * - ``power_latched[31:0]``
     - in
     - POWER latched by ``core_regs`` at each dither edge
   * - ``cfg_shift``, ``cfg_level``
     - in
     - as applied to the engines, recorded with the half-period
   * - ``fit_store_busy``
     - in
     - the fit owns the moment store
   * - ``phase_done`` with ``ph_samples[47:0]``, ``ph_penalty[47:0]``, ``ph_saturated``, ``ph_overrun``, ``ph_seq[7:0]``, ``ph_phase``, ``ph_shift[2:0]``, ``ph_level[6:0]``, ``ph_power[31:0]``
     - out
     - a half-period has been swept; the fields hold until the next ``phase_done``
   * - ``mom_fit_addr[6:0]``, ``mom_fit_data[31:0]``; ``mom_bus_addr[6:0]``, ``mom_bus_data[31:0]``
     - in, out
     - two read ports of the moment store, address {point, moment}, combinational data

fit
---

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``phase_done`` and the ``ph_*`` fields
     - in
     - from the readout
   * - ``store_busy``
     - out
     - the fit owns the moment store (from ``phase_done`` until it has read all moments)
   * - ``mom_addr``, ``mom_data``
     - out, in
     - moment store read port
   * - ``cfg_min_count[23:0]``, ``cfg_avg_shift[3:0]``, ``cfg_forget``, ``cfg_prior_a``, ``cfg_prior_var_a``, ``cfg_prior_var_b``, ``cfg_prior_var_c``, ``cfg_level_memory[7:0]``, ``fit_clear``
     - in
     - configuration; ``fit_clear`` is the FIT_CLEAR pulse
   * - ``rd_addr[11:2]``, ``rd_data[31:0]``
     - in, out
     - read port for offsets 0x0C0 to 0x1FF and 0x400 to 0x5FF, combinational
   * - ``busy``, ``three_level``, ``last_empty``, ``last_saturated``, ``last_overrun``, ``last_low_signal``, ``result_seq[7:0]``, ``fit_updates[31:0]``
     - out
     - status
   * - ``ev_posted``, ``ev_fit_done``, ``ev_overrun``, ``ev_saturated``
     - out
     - events for the interrupt

core_regs and ahb_slave
-----------------------

The bridge is a four-phase handshake. The hclk side holds ``br_write``, ``br_addr[11:2]`` and ``br_wdata`` stable and raises ``br_req``. The core side synchronizes ``br_req`` with a ``sync_2ff``, performs the access, holds ``br_rdata`` stable and raises ``br_ack``. The hclk side synchronizes ``br_ack``, samples ``br_rdata``, completes the transfer and drops ``br_req``; the core side then drops ``br_ack``. Events cross as toggles through ``sync_2ff``. The core domain's synchronized reset reaches the hclk side through a ``sync_2ff`` as ``core_active``.

Size
====

The block is sized by the synthesized netlist of the frozen RTL, which is also the planned size that the cell count by unit (scripts/cell_count.py) reports against. The specification's ceiling is the locked limit of 164,000 synthesized cells, which leaves room for synthesis settings, and the product description's "about 82,000 placed cells" was the first estimate.

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate
     - Planned (frozen RTL)
     - Flops
   * - ``capture``
     - 4,000
     - 3,583
     - 842
   * - ``histogram_engine``, each of 4
     - 8,500
     - 7,383 to 7,434
     - 1,058
   * - ``readout``
     - 12,000
     - 24,633
     - 4,724
   * - ``fit``
     - 15,000
     - 33,066
     - 7,110
   * - ``core_regs``
     - 3,000
     - 3,575
     - 797
   * - ``ahb_slave``
     - 2,000
     - 503
     - 142
   * - reset synchronizers and glue
     -
     - 36
     - 4
   * - whole block
     - 82,000
     - 95,027
     - 17,851

The figures are those of build/synth/cell_count.rpt for the frozen RTL (commit 26ad384) under the synthesis constraints of the functional mode. Two units grew to about twice their first estimate. The readout keeps the moment store in flops, 16 points of six 32-bit words (3,286 flops) with a read port for the fit and one for the bus, and its moment trees form twelve 32-bit partial sums from the 16 counters of every sweep beat. The fit keeps its register file, the POINT result words and the pending and current copies of every setting and phase figure in flops (7,110 in all), and its FP32 fused multiply-add, divider and dB conversion are pipelined for the 714 ps clock. Both were first estimated as arithmetic alone. The engines, the capture and the AHB-Lite slave came out below their estimates. The RTL of release 1.4 (commit 8f1f513) synthesizes to 96,991 cells, of which the capture holds 5,263 with its table of discarded bursts. The placement adds repair buffers, and release 1.4 has 110,971 placed cells besides taps and fill, before the clock tree, hold buffers and spare groups of the routed block.

Floorplan
=========

The outline is a rectangle 1.6 times as wide as it is high, sized for 63% utilization over the core less the keep-out. Utilization counts standard cells with their taps and the macros, and leaves out fill and decap. With the core height *H*, the core area less the keep-out is 1.6 H^2 - H^2 / 16 = 1.5375 H^2. The synthesized netlist at RTL freeze has 94,887 cells, with 14,199 um2 of cells when every flop is at its scan-twin size, 179 um2 of taps and 5,150 um2 of macros. Clock tree, hold and repair buffers then add 8%, measured on the routed run route_6, so the outline is sized for 1.08 times the synthesized area. This gives a core of 234.36 x 145.80 um and a die of 236.52 x 147.96 um (34,995 um2). The keep-out is a square of 37.26 um, the quarter of the die height rounded up to the placement grid, at the north-west corner of the die. It carries a hard placement blockage and routing blockages on M1 to M7, and the power grid is cut out of it. The routed block of release 1.5 (route_11) reads 64.3% over the core less the keep-out and 61.8% over the whole core. The outline is fixed in flow/outline.mk, written once by scripts/outline.py at the first RTL freeze, and the floorplan stage only reports how each netlist fits it.

The arrangement follows the data from west to east. The two burst buffers stand at the west edge below the keep-out with their pins facing east, behind a channel for the symbol input registers. The capture and drain logic lies east of them. The four engines form a 2 x 2 array in the middle, each engine's four macros in two columns of two with their pins facing the engine's increment logic. The sum chain runs in a U from engine 0 in the south-west through engine 1 in the north-west and engine 2 in the north-east to engine 3 in the south-east, next to the readout, so it crosses the macro columns between two engines once. Over a macro only M6 runs east to west, because the macros block M1 to M4, so the two macros of a column stand 6.48 um apart and the east-west nets pass between them on M2 and M4. The readout and the fit, each about twice its first estimate, fill the east half, and the registers and the bridge stand at the east edge next to the AHB-Lite pins. Macros stand in R0 or MY on the placement grid, each at the place that flow/macro_positions.tcl holds, with halos sized to the pin density of their pin edge, and every signal pin at the place that flow/pin_positions.tcl holds. Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and M7 straps at a 10.8 um pitch, which are the block's supply pins. M8 and M9 are left to the top.

The block is flat, so flat timing across a hierarchy does not apply.

RTL freeze
==========

The outline is frozen at the die of 236.52 x 147.96 um above, with every signal pin and macro at the place that flow/pin_positions.tcl and flow/macro_positions.tcl hold. The RTL of release 1.5 is frozen at commit 5eeb360. A later change to the RTL or to the outline must name, in its commit message, the report, review item or failing test that calls for it.

Spare cells
===========

The block carries spare groups over the standard-cell area, so that a later functional fix can be made in metal alone. They are added by a scripted ECO on the repaired routed database ahead of the final stage (flow/spares.tcl), which moves no other cell, and the router then joins their ties in place. A group contains the cells below, all RVT, the flavour of most of the block.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Use in a fix
   * - ``inv``
     - INVx2
     - 4
     - polarity of a reset value, an enable or a select
   * - ``buf``
     - BUFx2
     - 2
     - fanout of a changed net, or delay on a changed path that misses hold
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 3 each
     - a term added to or taken out of an interrupt or status condition
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - 2 each
     - a product term of a sequencer's next-state or decode equation
   * - ``xor2``
     - XOR2x1
     - 2
     - a counter bit, or a compare
   * - ``ao22``
     - AO22x1
     - 2
     - a 2:1 select with one inverter, for a register field's load or read path
   * - ``sdff``
     - SDFHx1
     - 2
     - a register bit, the scan flop of the design
   * - ``icg``
     - ICGx1
     - 1
     - a clock gate for new register bits
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1
     - 1 each
     - a constant, for a reset value or a disabled term

The mix follows the fixes that are expected in this block. A register field or reset value changes a flop's load condition, which takes an AO22 select and an inverter, and the synchronous reset value of a flop is a gate term ahead of its D pin. A new state-machine term, in the capture, readout or fit sequencer, takes an AOI22 or OAI22 with a NAND2 or NOR2. An interrupt condition adds a term to the OR of the status bits and, if it is sticky, a flop. A counter bit takes a flop, an XOR2 and a NAND2 with an inverter for the carry. Two flops and their gates in a group cover a 2-bit counter or two register bits at one place.

Every input of a spare cell is tied low to one of four TIELOx1 cells of its own group, each driving at most 16 inputs (a group has 57), which keeps a tie's load at about 10 fF against its 46 fF limit at SS. The clock pins of the flops and of the clock gate are tied low too, so that the clock tree is unchanged, and the spare outputs are left open. Spare cells and tie nets are marked don't-touch.

Groups are placed on a grid of 30 um over the standard-cell area, each at the cell nearest its grid point that lies outside the clearances below. Where a 15 um square holds at least 40 cells of the control logic (the capture, the fit and readout sequencers, the core registers, the AHB-Lite slave and the reset synchronizers), a second grid of 15 um adds groups, and a group is then added at any cell still beyond 22 um, or a control cell beyond 12 um, of its nearest group. No group lies in the keep-out, within 3 um of a macro (its halo and the room for hold buffers at its pins), in the pin-side channels of the macros or the gaps under 12 um between them, or within 4 um of a buffer of the clock tree's trunk (every clock buffer but the leaves). The cells of a group take the sites of the fill and decap cells nearest its grid point, and the freed sites that are left over are filled again. Since these sites can lie some way from the group's point, the planner then measures from each standard cell to the nearest spare cell as placed, as the spare check does, and adds a group at any cell still beyond 22 um. The planner, scripts/spare_plan.py, reads the routed DEF and flow/spares.cfg, which holds the count of groups that the rules give, so that the plan fails on any other.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run record route_11)
   * - spare groups
     - 88 (39 on the grid, 25 over the control logic, 24 for reach)
   * - spare and tie cells
     - 2,552 (2,200 spare, 352 tie)
   * - spare and tie cell area
     - 295.1 um2
   * - largest distance from a standard cell to a group's site, by the planner
     - 21.9 um (control logic 15.4 um)
   * - largest distance from a standard cell to a spare cell, by the spare check
     - 19.57 um
   * - utilization over the core less the keep-out, routed
     - 64.3%
   * - utilization over the whole core, routed
     - 61.8%
