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
     - prior on the transceiver term, covariance diagonals clamped at their prior, p latched per half-period, THREE_LEVEL status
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
