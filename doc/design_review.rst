=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below was shown with a failing case. The fix is in the specification, and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Samples (point 5, I 3, Q 3) then (point 5, I 3, Q 4) share word address 21 in banks 2 and 3; a compare on the word address alone forwards the wrong bank's word and overwrites four counters
     - serious
     - forwarding compares {bank, word address}, qualified by each stage's valid, and writes one bank
     - bench run ``bins`` (repeated bins and bins alternating between banks at one address, against the model)
   * - R2
     - ``clamp(offset >> shift, 0, 7)`` puts every negative offset in bin 0, and the SNR reads about 5 dB high
     - serious
     - bin = clamp((offset >>> shift) + 4, 0, 7), coordinate 2 x bin - 7
     - bench run ``workload``; the model's self-test recovers the generating noise variance
   * - R3
     - with two power levels the regressors [1, 1/p, p^2] have rank 2, so the three terms are not separable and the covariance grows without bound
     - serious
     - prior on the transceiver term, the whole covariance scaled so that no diagonal exceeds its prior (see R20), p latched per half-period, THREE_LEVEL status
     - bench runs ``workload`` (two levels) and ``three_level``
   * - R4
     - after a core reset in mid half-period the first sweep reads old or all-ones counts
     - serious
     - 64-cycle clear pass over all macros after every core reset, links not ready until it ends
     - bench run ``resets``; gate simulation from all ones
   * - R5
     - gated flops never see a synchronous reset because the gate is closed during reset
     - serious
     - every clock gate is enabled while its domain's reset is asserted
     - bench run ``resets``; gate simulation from random starts
   * - R6
     - a newer-phase burst drains before the sweep and counts in the old phase; the sweep meets samples still in the pipeline
     - serious
     - the tag table records phase sequence and label source; only current-phase bursts drain; newer-phase labels release older bursts; the sweep starts after the last counter write
     - bench runs ``dither`` and ``labels``
   * - R7
     - a sweep that back-pressures labels, and a registered free flag at buffer turnaround, break one burst per 256 cycles
     - serious
     - guard bursts are discarded at capture and their labels consumed at full rate; GUARD of at least 1,024 cycles; sym_ready raised ahead of the last read
     - bench run ``workload`` prints the burst interval across dither edges
   * - R8
     - configuration in hclk flops drives core_clk logic directly
     - serious
     - configuration held in core_clk registers written through the synchronized bridge, applied at the next sweep
     - bench run ``ahb`` (configuration writes during traffic); the crossings check of sign-off
   * - R9
     - AHB-Lite inputs registered at the pins cannot answer an IDLE with zero wait states
     - serious
     - address phase decoded from the pins into the address-phase and response flops, every output from a flop
     - bench run ``ahb``
   * - R10
     - the ready flop still holds 1 for a beat presented just after the reset asserts, and the beat is lost
     - serious
     - ready outputs and the AHB-Lite response flops are cleared asynchronously by the synchronized reset
     - bench run ``resets``
   * - R11
     - the kit's macro Liberty charges 1.345 pJ per clock edge, and sign-off adds the specified macro power on top
     - serious
     - run-time copies of the macro Liberty files without power groups, timing untouched
     - the sign-off power report (not yet run)
   * - R12
     - the bin computation into the read address needs about 880 ps at SS in one cycle
     - serious
     - offset and bin over two stages, with a transport stage ahead of them; latency 7
     - placed timing at SS
   * - R13
     - the update latency is internal and the bench may not reach inside the design
     - serious
     - LATENCY status register and an RTL assertion
     - bench run ``workload`` reads it and prints the figure
   * - R14
     - a half-period with no traffic gives 0/0, and NaN stays in the fit
     - serious
     - empty, saturated, overrun and low-signal half-periods update nothing, and no NaN or infinity enters the state
     - bench runs ``labels`` (empty and low-signal half-periods) and ``saturation``
   * - R15
     - with ENGINES of 2 or 3 samples are dropped
     - minor
     - samples handed out in turn, a word every ceil(4 / ENGINES) cycles
     - the project's own simulation at ENGINES = 2 and 3
   * - R16
     - the same design reads 60% over the whole core and 63% over the core less the keep-out
     - minor
     - 63% is defined over the core less the keep-out, and the floorplan check reports both
     - the floorplan check
   * - R17
     - the central bin saturates after about 6.4 ms of one engine
     - minor
     - saturated flag and burst decimation
     - bench runs ``saturation`` and ``labels`` (decimation)
   * - R18
     - pilot mode switched on while a data burst waits drains it against pilot labels
     - minor
     - label source latched per burst at its first beat
     - bench run ``pilot``

Second review
=============

A second reading of the plan against the requirements raised six cases. Each was turned into a directed test or model check and run on the design as it then stood. R19 and R22 failed and were fixed in the specification and the RTL. The other four were already handled, and their tests stay in the bench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - a core reset while the decoder is inside a label burst leaves the drain counting 256 beats from the wrong place, so every later burst pairs its words with another burst's labels
     - serious
     - the label link is framed by tag: a label burst is the run of beats with one tag, 256 at most; a drain cut short frees its buffer and counts in SHORT_BURSTS
     - bench run ``framing`` (short label bursts, unknown tags, a core reset after 102 of 256 beats); failed before the fix
   * - R20
     - clamping only the covariance diagonals lets P turn indefinite with two levels, and the terms diverge after a few hundred updates
     - serious
     - the whole of P is scaled by the smallest ratio of prior to diagonal (already in the plan before this review)
     - bench run ``two_level`` (300 updates); the model's long self-test in FP32 checks P after every update
   * - R21
     - the bin width adds its own variance, so the SNR reads low at coarse shifts and high where clamping cuts the tails
     - serious
     - Sheppard's correction in the pooled noise (already in the plan), and a rule for SHIFT so that the bins reach 3 sigma
     - model self-test against the true SNR of Gaussian noise at 12 sigmas, within 0.1 dB
   * - R22
     - an AHB-Lite write whose address phase falls in the first hclk cycles after ``hresetn`` rises is dropped and answered OKAY
     - serious
     - ``hresetn`` is released synchronously to hclk and clears the response flops and a held-transfer flag directly; such a transfer waits with ``hreadyout`` low and is then served, or answered with ERROR in the core space
     - bench run ``resets`` (writes right after the release with another slave holding ``hready`` high); failed before the fix
   * - R23
     - the fit of a half-period could use the shift, level and power written for the next one
     - serious
     - shift, level and p travel with the half-period's moments to the fit (already in the RTL; now stated in the plan)
     - bench run ``settings``
   * - R24
     - a half-period skipped on overrun could leave its counts in the histograms of the next one
     - serious
     - the overrun half-period is still swept and cleared and only its moments are discarded (already in the plan and the RTL)
     - the ``overrun`` case of bench run ``dither``
