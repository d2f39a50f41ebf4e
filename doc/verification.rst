============
Verification
============

The block is verified by a self-checking top-level testbench written from this specification and the interface document, by a Python reference model, and by the sign-off command's checks. The model computes the expected results of each test case, and the testbench drives the case through the block's ports and compares what it reads back over AHB-Lite.

Test case files
===============

The model writes each case into its own folder ``tests/cases/NAME/``. All files are read with ``$readmemh``, one value a line, and each list ends with a line of all F digits of its width.

.. list-table::
   :header-rows: 1

   * - File
     - Width
     - Content
   * - ``config.hex``
     - 32
     - register writes before traffic, as pairs of lines: offset, then data
   * - ``bursts.hex``
     - 32
     - one line a burst, in order: [7:0] tag, [8] dither edge before this burst, [9] histogrammed (1) or discarded at capture (0), [10] pilot source, [11] labels withheld, [12] guard gap, [13] labels only, [14] overrun edge, [15] 0, [23:16] label beats sent (0 for all 256), [31:24] label delay in units of 256 cycles
   * - ``symbols.hex``
     - 64
     - 256 words a burst, in the order of ``bursts.hex``
   * - ``labels.hex``
     - 16
     - 256 label beats a burst; pilot bursts carry the pilot generator's labels here too, so that the testbench can check them
   * - ``power.hex``
     - 32
     - the POWER value of each half-period, in order; entry 0 is the reset value 1.0, which the first half-period after reset takes, and the testbench writes entry i+1 before the i-th dither edge
   * - ``expected.hex``
     - 32
     - one record of 256 words for each posted half-period, in order
   * - ``writes.hex``
     - 32
     - optional register writes during traffic, as triples of lines: line of ``bursts.hex``, offset, data
   * - ``source.hex``
     - 16
     - optional, for each line the burst of ``symbols.hex`` and ``labels.hex`` that it sends; without it line *i* sends burst *i*

A dither edge before a burst means that ``dither_phase`` changes one cycle before that burst's first beat is presented. At full rate, with GUARD at its reset value and no label latency, the guard then discards that burst and the next three, and the model marks them so. A case ends with a final dither edge after its last burst, so that the last half-period is posted too. With a guard gap the testbench waits 1,100 cycles after the dither edge before it presents the burst, so the guard discards nothing. A burst with labels withheld gets no label beats; the model expects it to be released by the timeout. A labels-only line stands for a label burst whose tag no buffer holds: the testbench sends its label beats from ``labels.hex`` at that point of the label stream and presents no symbols for it, and the model counts it as an unknown tag.

A line with fewer than 256 label beats sends only those, so its label burst ends at the first beat of the next line's tag. The model frames the label stream by tag as the drain sequencer does. A histogrammed burst cut short keeps the words that its labels reached and counts in SHORT_BURSTS, and a labels-only line counts once as an unknown tag whatever its length. A label delay makes the testbench hold back the burst's labels for that many cycles after its capture ends. The model takes no account of it, so a case keeps each delay below TIMEOUT.

An overrun edge is made 8 cycles after the first label beat of the half-period that it ends has been accepted. Those labels wait for the sweep of the half-period before, so the edge meets the fit while it reads the moments, and the model expects the half-period overrun. The fit holds the store for about 500 cycles after those labels start, so the edge falls well inside that window.

A register write in ``writes.hex`` is issued when the first beat of its line is accepted, at most one a line. The model applies it after that burst's capture. The case generator places writes inside a half-period, away from the sweep that follows an edge, because a write that lands before that sweep ends would take effect one half-period earlier than the model assumes.

Expected record
---------------

.. list-table::
   :header-rows: 1

   * - Words
     - Content
     - Compared
   * - 0
     - [0] empty, [1] saturated, [2] overrun, [3] low-signal, [7:4] 0, [15:8] PHASE_SEQ of the half-period
     - exactly, against STATUS and PHASE_INFO
   * - 1
     - PHASE_INFO
     - exactly
   * - 2 to 97
     - MOMENT of point p, moment m at word 2 + 6p + m
     - exactly
   * - 98 to 101
     - SAMPLES_LO, SAMPLES_HI, PENALTY_LO, PENALTY_HI
     - exactly
   * - 102 to 106
     - SNR, NOISE_VAR, GMI_LAST, GMI_AVG, NGMI_AVG
     - within 2 units in the last place
   * - 107 to 110
     - FIT_A, FIT_B, FIT_C, FIT_TOTAL
     - relative 1e-3 or absolute 1e-9
   * - 111 to 115
     - SNR_DB, OSNR_TOTAL_DB, OSNR_TRX_DB, OSNR_ASE_DB, OSNR_NL_DB (LOW in bit 16)
     - LOW exactly, value within one step
   * - 116 to 195
     - POINT of point p, field k at word 116 + 5p + k
     - within 2 units in the last place
   * - 196
     - THREE_LEVEL in bit 0
     - exactly
   * - 197 to 255
     - 0
     -

Words 102 to 196 of a half-period that is not valid (empty, saturated, overrun or low-signal) hold the registers as they stand after it is posted: the results and the fit of the last valid half-period, with the LOW flags set in the dB words.

Bench runs
==========

The testbench has twelve runs, each with a watchdog: ``workload``, ``three_level``, ``bins``, ``pilot``, ``labels``, ``dither``, ``resets``, ``ahb``, ``saturation``, ``framing``, ``settings`` and ``two_level``. Together they simulate about 0.87 ms of traffic in about 10 s in Verilator, of which the ``two_level`` run takes 3.5 s and the ``framing`` run 0.8 s. The bench acts 50 ps after each clock edge, so that the inputs it drives never race the block's flops. The sustained workload prints the burst interval measured at the symbol link and the update latency read from the LATENCY register.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``three_level``
     - the ``three_level`` case, then the ``levels`` case: six powers in turn, so that each entry of the level table is replaced as the oldest once, and a half-period without noise, whose pooled noise stays at its floor of 1/16
   * - ``bins``
     - the ``bins`` case, the ``moments`` case (43 bursts of one point at I bin 0 and Q bin 7, so that S_IQ falls below -2^21 and the conversion negates a value with bit 21 clear), then values anywhere in the byte against random labels at LEVEL 63 and LLR_SCALE 64, which reach every entry of the penalty table; PENALTY is compared with the bench's own sum
   * - ``labels``
     - the ``labels`` case, decimation, labels withheld and late, then labels sent ahead of their burst, label pauses of 12 and 3 cycles before the last beats of a drain while the next burst start waits at the symbol link, and GUARD written as 100, under which a burst 556 cycles after an edge must still be discarded
   * - ``ahb``
     - register access rules, then 15 half-periods with FIT settings out of range (FORGET NaN and 0, a negative PRIOR_VAR_B, PRIOR_VAR_A at the smallest normal value and infinite, PRIOR_VAR_C at the largest finite value, PRIOR_A infinite) and powers of infinity, 1e30, 1e-30, NaN, -1 and 0, at SHIFT 0 and 7; no result may be NaN or infinite, and after a FIT_CLEAR at one power FIT_A must equal PRIOR_A exactly
   * - ``framing``
     - the ``framing`` case (label bursts cut short after 100, 200 and 1 beats, an unknown tag for 40 beats, one unknown tag for two whole label bursts), then a core reset after about 100 beats of a held burst's labels while the decoder goes on with the same burst; the rest must count once in UNKNOWN_TAGS and flag LABEL_ERROR, and the next six bursts must drain with their own labels. Then the symbol link out of framing: a ``sym_start`` at beat 100, 1 and 255 of a burst, and at beat 1, 2 and 3 of a burst whose start waits for a buffer behind a label pause, so that the skid holds one, two and three entries when the new start arrives; each cut burst must drain the new burst's first words against its own labels, and the new burst must count only as an unknown tag. Last, ``sym_valid`` low for 5,000 cycles after a first beat whose labels come 1,000 cycles after the capture, for 6,000 cycles before a last beat with the labels already at the link, and for 5,000 cycles across a dither edge; no burst may be released, and the paused burst must count in the half-period of its first beat
   * - ``settings``
     - the ``settings`` case: BIN, LLR_SCALE and POWER written during each half-period, so every fit runs while the registers already hold the next half-period's values; PHASE_POWER is compared too. Then the ``fit_clear`` case from a core reset: a low-signal first half-period, whose results and FIT words must read 0, three fit updates at three powers, a FIT_CLEAR in a low-signal half-period and an empty one, which must keep the FIT words of the last update while THREE_LEVEL clears, and an update from the prior
   * - ``two_level``
     - the ``two_level`` case: 300 fit updates at p = 1.0 and 1.1, every record's scalar results compared, with the moments and points left unread so that each record is read before the next edge
   * - ``dither``
     - the ``overrun`` case (a half-period of one burst ended while the fit reads the moments before it, then a normal one), then dither edges in capture, in drain, with a lost label burst and in the fit. Then, once with each buffer, labels 1,500 cycles late on the last burst before an edge: the first burst after the guard is captured into the other buffer and must wait there for the sweep, and drain in its own half-period
   * - ``resets``
     - each reset alone and together in mid-traffic and in each cycle of a bridge access, with every result, MOMENT and POINT register read back as 0 after the core reset that follows posted results, then writes whose address phase ends at the first hclk edge after ``hresetn`` rises, 50 ps and 0.95 ns after an edge, while another slave holds ``hready`` high; a write to IRQ_ENABLE must take effect or end with ERROR, and a write to BIN must end with ERROR and change nothing. Last, a core reset and a short plan with ``test_mode`` at 0 and at 1 (``scan_en`` at 0): in test mode the links must come ready exactly two cycles sooner, and the results must not change

After the ``overrun`` case, the edges of the ``dither`` run are not paced by the record reader. A valid half-period whose fit is overrun by the next edge is then posted and replaced within a few hundred cycles, faster than the reader can take 196 words over the bridge. Such a record is noted and not compared. Every other posted record is compared.

When the next half-period is expected to overrun, its posting replaces only the totals of the record before. The reader then keeps reading that record, and skips its comparison only if the posting comes while it reads. The overrun record holds the same moments and results, so they are compared there.

A second bench of the project's own runs the ``bins`` and ``three_level`` cases with ENGINES at 2 and 3 (``make engines-bench``), since the sign-off bench may not override parameters.

Interface revision 2
--------------------

The block's bench is the bench above with eco/tb.patch applied (``make bench-src``), which brings it to interface revision 2. It expects ID version 2, and its ``ahb`` run goes on, after the register access rules and the FIT settings, into the IRQ_TEST checks below. They sit in ``ahb`` rather than a run of their own, because the sign-off command takes at most twelve runs. ``+test=irq_test`` runs them alone. Every IRQ_TEST write must end OKAY with no wait state, and ``irq`` is sampled every hclk cycle.

.. list-table::
   :header-rows: 1

   * - Check
     - Content
   * - ID and the hclk offsets
     - ID reads 0x4C4D0204, and 0x010, 0x014 and 0x03C read 0 with OKAY and no wait, back to back with an ID read; every offset below 0x040 answers with no wait
   * - each bit, enable on and off
     - a write of each bit alone raises ``irq`` at the edge that ends its data phase when the bit is enabled, and leaves it low when only the other bits are; IRQ_STATUS then reads that bit, IRQ_TEST reads 0, and a W1C clears the bit and ``irq``
   * - writes with no effect
     - 0, bits [31:6] alone, and IDLE, BUSY, unselected and errored transfers at 0x010 set nothing; writes of all ones to 0x014 to 0x03C and to the aliases 0x090 to 0x810 set nothing
   * - W1C and IRQ_TEST back to back
     - for every bit, a W1C then an IRQ_TEST of the same bit in the next data phase, with ``irq`` checked at each edge, and a 14-step sequence of IRQ_ENABLE, IRQ_TEST, W1C and reads, and an IRQ_TEST write inside a burst
   * - core domain in reset
     - IRQ_TEST sets its bits while CORE_STATE reads 0; after the release CORE_RESET_DONE joins them
   * - IRQ_TEST and an event in one cycle
     - the clocks repeat their phase every 357 hclk cycles, so a core reset at the same phase sets CORE_RESET_DONE at the same edge; a first trial finds that edge, and IRQ_TEST writes of bit 0, bit 5 and all bits then end on it and one edge either side; ``irq`` rising at the write's edge with only bit 5 enabled shows that the two met, and a last trial measures the edge again
   * - ``hresetn`` during the data phase
     - asserted 0.15, 1.25 and 2.40 ns into an IRQ_TEST data phase; IRQ_STATUS, IRQ_ENABLE and ``irq`` stay 0, also after all bits are enabled; a write whose address phase ends at the first edge after ``hresetn`` rises ends OKAY and sets its bits

On the revision 1 RTL the ``irq_test`` run fails with 153 errors, the first on the ID (``0x000 read 0x4c4d0104, expected 0x4c4d0204``). It also failed on each of 11 faulty copies of the patched slave (``irq`` a cycle late, the enable ignored, an event lost beside a test write, wrong or all data bits, an aliased address, reads setting bits, the flag kept through ``hresetn``, ``hready`` ignored, the set a cycle late). The model is the same at both revisions, since it holds only the core registers and the data path. The engines bench and the write pin hold runs build from the unpatched bench, whose runs there read neither the ID nor IRQ_TEST.

Random-start reset runs
=======================

The sign-off bench runs with Verilator's random initial values (``+verilator+rand+reset``) at one seed that sign-off chooses. ``make reset-random-start`` runs the bench's ``resets`` run from 12 random start states, with ``+verilator+rand+reset+2`` and ``+verilator+seed+N`` for N from 1 to 12, in the simulator's build with Verilator's options. Every ``logic`` variable of the block and of the bench, memories included, starts at a random value, and the traffic is that of the sign-off run. Each run checks everything that the ``resets`` run checks, and every RTL assertion from the first clock edge after its domain's reset. A run passes when it prints BENCH PASS with no BENCH FAIL, no failed assertion and exit status 0 within 300 s. The target fails, naming every failing seed, when any seed fails, when fewer than 8 seeds are listed, or when the bench does not build. A run takes about 1.3 s.

All 12 seeds pass. With the RTL as it was before the assertions waited for their domain's reset, seed 2 stopped at the first core_clk edge on a tag-table assertion and the target failed. A copy of the RTL in which one tag-table assertion lost its flag failed in the same way. Verilator's own build, with the same plusargs, passed seeds 1 to 12 on the RTL and had failed seeds 1, 2, 4, 6, 9, 10 and 11 at time 0 on the earlier RTL. The two builds draw different start states from one seed. The simulator's native two-state random start passed the earlier RTL in all 16 runs tried (seeds 1 to 8, with the block alone and with the whole bench in two states). It evaluates ``disable iff`` on current values, as the language standard asks, so the reset that clears in the time step of the first edge disables that edge's checks, and it cannot show this fault.

The four-state reset check (``make reset-xcheck`` and ``reset-xcheck-netlist``) covers the block's outputs after reset from an unknown state.

Write pin hold
==============

The write address and write data of each engine must hold between writes, as the Histogram memories section of the line monitor interface states. Nothing at the block's ports shows it. The sign-off bench may not reach inside the block, and the netlists that it also runs on keep no hierarchy, so the check is made by ``write_hold_tb``, which wraps the sign-off bench unchanged. At every core_clk edge it compares the write address and write data at the pins of all four macros of each engine with those at the edge before. When they have changed and none of that engine's write enables is asserted after the change, the bench reports an error naming the engine, which counts with the bench's other errors and ends the run with BENCH FAIL. The first edge of a core reset is exempt, and each engine's check waits for that engine's first reset, as the RTL assertions do.

``make write-hold-mutant`` builds ``write_hold_tb`` in the simulator's build with Verilator's options and runs it with ``+test=workload``, first on the RTL and then on a copy of the RTL in which the write register loads on every edge (its load condition ``word_valid`` replaced by 1, and no other line changed). The RTL run must pass with no hold error, and the copy must fail with one. The target prints WRITE HOLD PASS or WRITE HOLD FAIL with the reason, and fails when a bench does not build or the copy differs from the RTL in anything but that line. It took 1.2 s.

.. list-table::
   :header-rows: 1

   * - Build
     - RTL
     - Runs
     - Result
   * - simulator, Verilator's options
     - as is
     - all twelve, then ``workload`` and ``resets`` from random starts, seeds 1 to 6
     - pass
   * - simulator, four states
     - as is
     - ``workload``, ``resets``, ``framing``
     - pass
   * - Verilator
     - as is
     - ``workload`` and ``resets`` from a random start
     - pass
   * - simulator, Verilator's options
     - copy
     - ``workload``
     - fail, 24 hold errors: each engine after the clear pass that follows reset (engine 0 first, at 76.1 ns), and again after each sweep
   * - simulator, four states
     - copy
     - ``workload``
     - fail, 24 hold errors at the same times
   * - Verilator
     - copy
     - ``workload`` from a random start
     - fail, 26 hold errors, the first within the power-on reset

The check itself was seen to need both of its exemptions. Without the one for the first edge of a core reset, the ``resets`` and ``framing`` runs on the RTL reported 9 and 4 hold errors at core resets in mid-traffic, where the write register takes a sample in flight. Without the wait for the engine's first reset, three of four random starts reported a hold error at the first clock edge.

Link fault bench
================

A bench of the project's own, tests/benches/link_faults_tb.sv, holds the faults of the capture and sweep that releases 1.3 and 1.4 mend to their rules at two, three and four engines, with the release rule for many discarded bursts whose labels are lost and for two held bursts of different phases, each test chosen by ``+test``. It drives the links and reads the registers with a small harness of its own. ``make link-faults`` runs its 21 runs on rtl/, and each must end with BENCH PASS. The runs go three at a time, and the target took about 45 s. The tag table's count a tag makes the bench about five times slower in the simulator than the four phase records did (``two_held`` 2.9 s against 0.4 s, ``wrapped_unknown_tag`` at two engines 19 s against 4.5 s).

.. list-table::
   :header-rows: 1

   * - Test
     - Content
   * - ``discarded_waiting``
     - discarded bursts that wait for their labels: DECIM 3 with bursts back to back and labels 1,000 cycles after each capture, and GUARD 0xFFFF with 2, 4, 5, 8 and 40 bursts after an edge and labels 256 N + 100 cycles late; UNKNOWN_TAGS must stay 0 with no LABEL_ERROR, the burst counters and the moments must match the bench's own, and one labels-only burst of a tag never used among them must count once and flag LABEL_ERROR
   * - ``edge_pairs``
     - after valid half-periods, two dither edges 1, 2 and 3 cycles apart with the links quiet; the first half-period must update the fit (FIT_UPDATES + 1, FIT_DONE) and post its own phase and power in PHASE_INFO and PHASE_POWER, and the second must count in OVERRUNS
   * - ``edge_throughput``
     - bursts back to back with labels from the end of each capture and eight dither edges 5,000 to 9,000 cycles apart; no interval between first beats may exceed 1,024 / ENGINES cycles (512, 342 and 256), and no three may exceed 3,072 / ENGINES
   * - ``phase_records``
     - GUARD 4,096 / ENGINES (1,024 at four engines), TIMEOUT 0xFFFF and seven bursts back to back with a dither edge 128 cycles into the second. The first drains in buffer 0, the second waits in buffer 1 without labels, the next four fall in the guard, and the seventh, of the new phase, is complete in buffer 0 when the labels of the fourth guard burst arrive. Those labels must release the held burst alone, and 2,000 cycles later RELEASED_PHASE must read 1, RESULT_SEQ 1 and UNKNOWN_TAGS 0. The seventh burst's labels follow after the held burst's timeout would have fired and must drain it, RELEASED_TIMEOUT must stay 0, and each half-period must post its one burst's 1,024 samples and moments
   * - ``labels_lost``
     - a held burst whose labels never come, an edge 50 cycles after its capture and N guard bursts back to back, the labels of all but the last lost; at N = 3, 5 and 12 the last one's labels must release the held burst (RELEASED_PHASE + 1, RESULT_SEQ 1)
   * - ``wrapped_unknown_tag``
     - a discarded burst with tag T whose labels never come, 254 bursts with their labels, then burst T + 255 broken into at beat 1 or 200 by a start with tag T again; the break's label burst with tag T must count once in UNKNOWN_TAGS and set LABEL_ERROR and ``irq``
   * - ``two_held``
     - a held burst, guard bursts, a second held burst of the newer phase and guard bursts after a second edge, all labels lost but those of single guard bursts. A first-guard label burst must release the older held burst alone and a second-guard one the newer. With the older one gone by its timeout first, first-guard labels must release nothing, and with the newer one gone by its timeout first, second-guard labels must release the older. RELEASED_TIMEOUT and UNKNOWN_TAGS must read as the case gives, and three kept bursts after must be histogrammed

``make link-faults-e3`` and ``make link-faults-1g5`` run the same 21 runs on the source of the three-engine derivative (build/e3/src, from ``make e3-src``) and on that of the speed grade (build/1g5/src, from ``make 1g5-src``), each with the memory models and register map of its own copy. All 21 passed on both, in 46 s each.

Each of the following targets applies a patch of tests/benches to a copy of rtl/, without fuzz, and runs the tests whose fault that copy brings back. Each of those runs must fail on its own check. The guard runs must pass, since the copy already meets their rules.

.. list-table::
   :header-rows: 1

   * - Target
     - Copy of rtl/
     - Must fail
     - Guards
     - Seen
   * - ``link-faults-records``
     - records.patch: release 1.4's RTL, with the four phase records
     - ``labels_lost``
     - the other 18 runs
     - RELEASED_PHASE + 0 at N = 5 and 12 at every engine count, 9 s
   * - ``link-faults-framing``
     - framing.patch: the current RTL without the framing clear, so a start inside a burst leaves its tag in the table
     - ``wrapped_unknown_tag``
     - ``labels_lost``
     - UNKNOWN_TAGS 0 for k = 1 and 200 at every engine count, 23 s
   * - ``link-faults-unmended``
     - unmended.patch: the RTL before release 1.3's mends of the tag table, the sweep head and the guard pacing
     - ``discarded_waiting``, ``edge_pairs``, and ``edge_throughput`` and ``phase_records`` at two engines
     - ``edge_throughput`` and ``phase_records`` at three and four engines
     - UNKNOWN_TAGS 1, 4 and 36 for 5, 8 and 40 guard bursts, OVERRUNS + 2 and no fit update for edges one cycle apart, and an interval of 1,023 cycles at two engines, 5 s
   * - ``link-faults-e3-released``
     - e3_released.patch: the capture of release e3 1.1, which is release 1.3's RTL (the four phase records without the framing clear)
     - ``wrapped_unknown_tag`` and ``labels_lost``
     - the other 15 runs
     - UNKNOWN_TAGS 0 on the wrapped tag and RELEASED_PHASE + 0 at N = 5 and 12 at every engine count, 9 s

The unmended copy's four records release the held burst of ``phase_records`` as the count does, so the run passes there at three and four engines. At two engines its guard bursts are not paced, and the seventh burst starts in the guard.

``make link-faults-mutants`` applies six one-line mutants of the count to copies of rtl/ (tests/benches/mutant_*.patch). Each run must fail on the bench check named for its mutant. The level checks of the tag table fire on most of these mutants, so the runs go on past failed RTL assertions to reach the bench's own checks. All six failed as they must, in 23 s.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Runs
     - Failing check
   * - ``drop_older``
     - a freed buffer with no older burst beside it lowers no count
     - ``two_held`` at 2, 3, 4
     - two held labels RELEASED_PHASE after the second guard 1 labels: read 2, expected 1
   * - ``low_kept``
     - a count of one stays at a drop of the older buffer
     - ``two_held`` at 2, 3, 4
     - two held labels RELEASED_PHASE after the second guard 1 labels: read 2, expected 1
   * - ``drop_younger``
     - a freed buffer with an older burst beside it lowers no count
     - ``two_held`` at 4
     - two held newer timeout RELEASED_PHASE after the guard 2 labels: read 2, expected 1
   * - ``insert_without_c2``
     - a discarded burst newer than both held bursts is counted as one
     - ``two_held`` at 4
     - two held labels RELEASED_PHASE after the guard 2 labels: read 1, expected 2
   * - ``insert_one_as_two``
     - a discarded burst newer than one held burst is counted as two
     - ``two_held`` at 2, 3, 4
     - two held labels RELEASED_PHASE after the first guard 1 labels: read 2, expected 1
   * - ``c1_ignores_order``
     - a count of one releases a buffer whatever the other buffer holds
     - ``two_held`` at 2, 3, 4
     - two held labels RELEASED_PHASE after the first guard 1 labels: read 2, expected 1

``drop_younger`` and ``insert_without_c2`` change only a count of two, which needs a discarded burst to start while both buffers hold a burst. At two and three engines a guard burst waits for a free buffer or a drain in its last word, and in a trial run with a burst held beside a drain its first beat came 6 and 4 cycles after the drain's last label beat, when the buffer was already free. That trial, run by hand, and ``two_held`` at two and three engines passed on both mutants, since a count of two is not reached there, so they run at four engines alone. No test drives a held burst's timeout to expire in the cycle between a discarded burst's label head and the release that it causes, which comes a cycle later than a held burst's would, so which counter that burst reaches is not checked.

The edge pairs depend on reading the first half-period's posting within about 80 core cycles, before the overrun posting replaces it. The bench reads PHASE_POWER and then PHASE_INFO on the interrupt and takes them only if PHASE_INFO still shows the first half-period's sequence number, so a slower read fails the check rather than passing it. At two engines the guard pacing lets only four or five discarded bursts wait at N = 5 and 8, and the DECIM input at four engines only five, so the runs with 40 bursts (21 waiting at two engines) are the ones that pass the old limit of four by far.

Model self-test
===============

``python3 -m model.selftest`` checks the model against independent counts and against the physics it stands for. Besides the FP32 arithmetic, the tables and the committed cases, it checks the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - bin width
     - Gaussian noise of 12 sigmas from 0.7 to 21.3 LSB, 2^17 samples each, binned at the smallest SHIFT with 4 * 2^SHIFT >= 3 sigma; the SNR from the model within 0.1 dB of the SNR of the noise as generated
   * - framing
     - the moments of the ``framing`` case equal a count of each burst's words up to its last label beat; 156 beats of an unknown tag after a reset count as one label burst
   * - overrun
     - the overrun record keeps the moments and results before it, and the next record counts only its own bursts
   * - settings
     - each half-period of the ``settings`` case posts its own SHIFT, and SNR times NOISE_VAR equals 10 L^2 for its own level
   * - fit_clear
     - the results and FIT words of the first record are 0, and the FIT words of the two records after the clear equal those of the last update
   * - long fit (``--long-fit``)
     - 20,000 FP32 updates at two and at three levels, with exact and with 5% noisy measurements; every P within its prior variances and positive semi-definite, the terms within 2% (5% with noise) of the generating ones

The bin-width tolerance covers two parts. Clamping the tail beyond three bins leaves the SNR 0.058 dB high in expectation where 4 * 2^SHIFT = 3 sigma, and between -0.003 and +0.058 dB at other sigmas above 2/3 LSB. The residual of 2^17 samples is below 0.03 dB at four standard deviations. The worst error seen is 0.062 dB. Without the Sheppard term every sigma fails (worst 0.69 dB), and with SHIFT one above the recommended one 7 of 12 fail (worst 1.56 dB).

Scan shift simulation
=====================

``make scan-shift`` simulates the routed netlist in shift mode, with ``test_mode`` and ``scan_en`` at 1, both resets inactive and both clocks at 100 MHz. The cells are modelled from the slow Liberty files, and the clock gate and the memories from the project's own models. The length, clock and inversion of each chain are first traced from the scan connections of the netlist. From an unknown state, a random sequence is driven into every ``scan_in`` for three times the longest chain plus 64 cycles. Each ``scan_out`` must return its own ``scan_in`` delayed by exactly the length of its chain, inverted when the number of flops and inverters on the chain is odd (every scan flop of the kit drives only QN), and with no unknown bit once the chain has been flushed. A chain that cannot be traced, a missing file or a failed compile fails the check. It has been seen to fail on a netlist in which the scan inputs of two chains were swapped, on a flop whose scan enable was tied low, and on an unknown cell.

Equivalence
===========

``make equivalence`` proves the synthesized netlist equal to the RTL, and ``make equivalence-layout`` proves the final layout netlist equal to that synthesized netlist, with ``scan_en`` held at 0 and ``scan_out`` taken off both sides. CI runs both on one synthesized netlist, so together they prove the last netlist of the flow equal to the RTL. The layout netlist proved straight against the RTL ended undecided after 20 minutes, while each step of the chain takes under a minute. The layout step was seen to fail on a copy of the layout netlist in which one AND2 cell of the core registers was replaced by an OR2: it ended with exit 2 and a difference at ``u_core_regs.counter[204]``, which fails the make target.

Every RTL assertion is disabled until its domain's synchronized reset has been seen low at a clock edge, by a flag of its module that starts at 0 and is set by that reset. Synthesis removes the flags as unread. The RTL with and without them was synthesized with the project's synthesis script, and the two netlists are the same byte for byte.

Known weaknesses
================

The mutant check of sign-off passes with all 30 mutants of its general draw caught and 19 of the 20 in control logic. Earlier runs left one mutant in the symbol input skid alive (``rtl/symbol_input.sv``, the term ``count == 2'd3`` of ``holds_current`` stuck at 0). The term reports a burst start of the current half-period in the third skid entry, and no input reaches that state, whatever carrier recovery does with its framing. The argument runs over the skid's reachable states.

- A beat reaches the skid one cycle after it crossed the pins, through the pin registers, and ``sym_ready`` is a flop set from ``count_next``. When ``count_next`` reaches 2 with ``sym_ready`` high, ready falls at the next edge and the one beat that crossed the pins meanwhile still enters, so the count never exceeds 3.
- The write control takes the head entry in the cycle it appears unless it is a burst start and no buffer is free. The count therefore rises only while a start waits in entry 0. With any other head a stored beat replaces a taken one, and ``fill`` is ``count`` - 1.
- A beat is a burst start only when no burst is in progress, so at least 256 beats after the previous start. A ``sym_start`` inside a burst is a beat of that burst, and the beats behind a waiting start belong to its own burst.
- After the waiting start has been written, a count of 2 lasts only while ``sym_ready`` alternates, because ready is high for one cycle in two at that count. The count then falls to 1 within a few cycles and stays at most 1 until the next start waits.

A burst start therefore meets at most one beat of the burst before it, which is taken in the same cycle, so ``fill`` is 0 and the start goes into entry 0 or straight to the write control. Entries 1 and 2 only hold beats behind a waiting start, and never a start. The same holds for the term ``count >= 2'd2`` with a start in entry 1.

The ``framing`` run breaks the framing in each way that the Symbol link section of the line monitor interface lists. A copy of the RTL instrumented in the skid saw, over all twelve runs, the skid at three entries in 44 cycles (``labels`` and ``framing``), a ``sym_start`` inside a burst stored in each of the three entries, and every burst start stored in entry 0 or passed straight on. ``make skid-proof`` proves it for the symbol input and the write control of the RTL, with all their other inputs free: a probe bound into ``symbol_input`` asserts that entries 1 and 2 never hold a burst start, and a cover task shows the skid at three entries with a start at its head within six cycles. The proof failed with a start in entry 1 after five cycles on a copy in which a ``sym_start`` inside a burst begins a burst. In the sign-off run of the bench with these cases, the mutant check itself proved that this mutant changes no output and drew another in its place. It stays listed here.

The survivor of that draw is in engine 0's increment pipeline (``rtl/histogram_update.sv``, the condition ``word_valid`` of the write register's load stuck at 1). It loads the write address, bank and data with the stale word while neither a sample nor a clear is in that stage. In the next cycle the write valid and clear flags are both low, so no write enable of the four macros is high while the stale address and data are at their pins, and the next sample or clear loads the register again before it is used. The forwarding compare and the register of the written word take it only with the write valid flag. The mutant therefore changes only the pins of idle macros, which ignore them, and no test at the block's ports can show it. It breaks the write pin hold rule, and the write pin hold check above fails on it (``make write-hold-mutant``). That check is not part of the sign-off bench.

The checks that the ``framing`` run makes on the symbol link were seen to fail on a copy of the RTL in which a ``sym_start`` inside a burst begins a burst, and on one in which the tag table's timeout counts from the start of the capture. The bench before them passed both copies.

The four other mutants that earlier draws left alive are caught by the tests below, each of which was seen to fail on a copy of the RTL with that mutant in it.

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - Caught by
   * - label input queue
     - one bit of a queued label entry stuck at 0
     - ``labels`` run, labels sent ahead of their burst, which wait in the queue
   * - integer-to-float conversion
     - one bit of the negated value stuck at 1
     - ``bins`` run, ``moments`` case (COV_IQ of point 6)
   * - tag table
     - the current-phase flag of buffer 0 stuck at 1 in the pending term
     - ``dither`` run, labels later than the guard, with the held new-phase burst in buffer 0
   * - symbol input skid
     - the room rule's two-entry term stuck at 1
     - ``labels`` run, label pause before the last beats of a drain, which overfills the skid and loses a beat

The current RTL counts a tag's older held bursts in place of the four phase records of releases 1.3, 1.4 and e3 1.1, whose draws had left two record mutants alive (run records e3_signoff_3, signoff_7 and signoff_8). The draw on release 1.5 caught all 30 of its general mutants (run record signoff_9). The link fault bench's own mutants of the count are listed under "Link fault bench" above.

An overrun half-period receives only the samples drained while the fit reads the moments before it, about 500 words, so no test reaches a saturated counter in one. Clearing of the saturated flag is shown by the ``saturation`` run on an ordinary sweep, which runs the same way for an overrun half-period.

Spare cells
===========

The spare cells have no function until a fix uses them, so no run exercises them. ``make spare-check`` reads the routed netlist and DEF with flow/spares.cfg and checks that every planned group is complete, with each kind's count against the plan, that every spare input is on a tie net of its own group within the tie's fanout limit, that no spare output reaches another pin, that every spare cell lies in a row clear of the blockages and of the macros grown by 3 um, and how far the farthest standard cell lies from a spare cell (at most 22 um). ``tests/spare_faults.py`` then runs the check on bad copies of the netlist and DEF (an input left empty, a flop's clock pin removed, group 00 removed, an output joined to a loaded net, and a cell moved onto a macro) and passes only if each copy fails on its own message. The routed floorplan check holds the spare flops off the scan chains and off ``scan_en``. Gate simulation in sign-off leaves the spare flops unknown, since their clocks are tied low.

Three-engine derivative
=======================

The bench of ``line_monitor_e3`` is the release 1.2 bench with e3/tb.patch, and the derivative's model is the model with e3/model.patch, both applied in the source copy that ``make e3-src`` writes. At full rate a burst starts every 1,024/N cycles, so a guard of 1,024 cycles discards N bursts after a dither edge: three at three engines, where the four-engine cases have four. ``make e3-src`` therefore writes the copy's cases again from the copy's model, and the bench reads them there. Of the twelve cases only ``workload`` and ``pilot`` change. The model also counts each engine's samples by the stream rule of the three-engine line monitor specification ("Sample distribution"). Its self-test brings one bin to 3 x 65,535 samples, which must saturate every engine exactly, and to 3 x 65,534, which must saturate none.

Two rules hold in every run. A burst that the plan keeps is not presented before GUARD + 2 cycles after the last dither edge, whatever the pace of the guard bursts before it, and after each plan every burst that the plan discards must have started less than GUARD cycles after the last edge (unless decimation is on). A burst interval counts only when the bench kept ``sym_valid`` high since the start before it, so the bench's own pauses never enter the figures. The runs keep their names, and what changes at three engines is listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Content at three engines
   * - ``workload``
     - the ``workload`` case at full rate, with the worst interval between burst starts, the worst span of three consecutive intervals and LATENCY, which must read 7, the latency of a held sample. Each dither edge is placed in the cadence by the number of bursts since the last interval of 342 cycles, and all three places must occur (the case gives 0, 2, 1 and 0, and 2 at the final edge). Then, from a core reset, 12 bursts with label pauses of 1 to 4 cycles at beats 40 to 247, at beat 0 and before the last beat, compared record by record, with ID (0x4C4D0203) and an IRQ_TEST write of an enabled bit in mid-traffic (``irq`` high, IRQ_STATUS set, IRQ_TEST read as 0 while the bit is set, ``irq`` low after the W1C). Last, four core resets in mid-traffic at successive cycles of the drain's read pattern, the last with ``hresetn`` too and the revision 2 checks after it. LATENCY must read 0 after each reset and 7 after the two bursts that follow, and their sweep must hold only them
   * - ``saturation``
     - 192 bursts of one bin, with the first three samples of the last burst on another point, bring every engine's counter to 65,535 exactly: the half-period must be saturated with a count of 196,605. With six such samples every engine stays at 65,534, and the half-period must be valid with a count of 196,602. In a third half-period 193 bursts of the bin, 197,632 samples, give every engine 342 or 343 samples after its counter has reached 65,535. Every counter must stay at the limit, so the half-period must be saturated with a count of 196,605 and SAMPLES of 197,632. Label pauses of 1 to 3 cycles in every sixteenth burst give cycles with fewer than three samples. The saturated half-periods must change no result, and the one below the limit must change them
   * - ``labels``
     - four bursts with labels 100 cycles late must take 2 x (256 + 100) + 2,048/N cycles, 1,395 at three engines. The label pause of 12 cycles comes before a drain's last beat, because at three engines a waiting start is let in only when the drain reaches its last word
   * - ``framing``
     - the label pauses that keep a start waiting come before the last beat, as in ``labels``, so that the skid holds one, two and three entries
   * - ``dither``
     - N bursts after the edge in a capture, and after the edge with late labels, are discarded
   * - ``resets``
     - LATENCY must read 0 after a core reset

The figures come from ``make e3-bench-run`` (build/e3/bench/run/workload.log) and from the sign-off command's bench in ``make e3-function`` (build/signoff/e3_function/report.json), both on the RTL of commit 70397eb.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``burst_interval_cycles``
     - 342
     - 342
   * - ``three_burst_interval_cycles``
     - 1,024
     - 1,024
   * - ``update_latency_cycles``
     - 7
     - 7

``make engines-bench`` also holds each run's worst burst interval to 1,024/N cycles, rounded up, and three intervals to 3,072/N. On the ``bins`` case it measures 512 and 1,535 cycles at two engines and 342 and 1,024 at three.

Each new check was seen to fail on a bad input. "RTL before the change" is the derivative built from commit 47fd6b9, the two-cycle split at 512 cycles a burst. The faulty copies differ from the RTL of commit 70397eb in one statement.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - worst burst interval, span of three, cadence places
     - RTL before the change
     - 766 and 1,790 cycles, no dither edge at any place of the cadence
   * - saturation at 3 x 65,535 and 3 x 65,534
     - RTL before the change, samples by position in the word
     - counts of 163,837 and 163,836, both half-periods saturated
   * - the same
     - RTL of commit 70397eb
     - count of 196,603, and the half-period below the limit saturated
   * - a full counter stays at 65,535
     - copy of the RTL of commit 49b2bbe whose saturating increment wraps to 0
     - count of 1,024 for 196,605 in the half-period past the limit (the ``saturation`` run without that half-period passes the copy)
   * - LATENCY reads 7
     - copy whose held samples carry the cycle they were held in as their read stamp
     - LATENCY 6 after the case, the label stalls and the resets
   * - LATENCY reads 0 after a core reset
     - copy whose worst-latency register has no reset
     - 7 after every reset of ``workload`` and ``resets``
   * - discarded bursts start inside the guard
     - the four-engine cases
     - the fourth burst after each edge of ``workload`` at 1,024 and 1,025 cycles, and of ``pilot`` at 1,025
   * - revision 2 in mid-traffic and after both resets
     - copy without the interface revision 2 patch
     - ID 0x4C4D0103, ``irq`` low and IRQ_STATUS 0 after the IRQ_TEST write
   * - the same
     - copy whose IRQ_TEST flag stays set, and copy that reads IRQ_STATUS at 0x010
     - ``irq`` high after the W1C, and IRQ_TEST read as 0x8
   * - enough intervals for the figures
     - the ``three_level`` case in place of ``workload``
     - 20 intervals and no span of three
   * - core resets in mid-traffic
     - copy whose count of held samples has no reset
     - an engine's RTL assertion at the first of the four resets
   * - late labels at three engines
     - RTL before the change
     - 2,048 cycles against at most 1,395
   * - label pause before a drain's last beat
     - RTL with the room rule's two-entry term of the symbol skid stuck at 1 (a survivor of the mutant draw with the pause before the last two beats)
     - record errors in ``labels`` and ``framing``
   * - engines bench at three engines
     - RTL before the change
     - 512 cycles a burst
   * - model self-test of the stream rule
     - model with samples by position in the word
     - counts of 163,837 and 163,836

The ``saturation`` run fails on the RTL of commit 70397eb, and it stays in. The half-period at the limit counts 196,603 samples of the bin instead of 196,605, and the half-period below the limit is flagged saturated, so samples went to the wrong engines. A probe at the engine inputs saw a cycle of two samples after a label pause go to engines 0 and 1 while engine 2 was next in turn. The distributor adds the samples taken in a cycle to its turn pointer in a two-bit sum, which wraps above 3. The other eleven runs pass. The turn pointer's sum has three bits since commit 49b2bbe, and all twelve runs pass on that RTL.

Coverage and mutants of the derivative were taken with the checks of ``make e3-function``, run as ``signoff run signoff/line_monitor_e3.toml --only lock,design,bench,mutants,coverage -j 4`` on commit 49b2bbe's RTL (build/signoff/e3_bench2/report.json). The twelve runs reach all 2,511 lines and all 1,449 branches that the derivative's sign-off configuration counts. Only the third half-period of the ``saturation`` run reaches the arm of the saturating increment that keeps a full counter at 65,535. The mutant draw catches 30 of 30, and 19 of 20 in control logic. The survivor holds ``word_valid`` of engine 0's histogram update at 1 as the load enable of its write register. The register then takes a stale word in cycles without a write, which moves only the address and data pins of idle macros, because the write enables and the forwarding compares follow ``write_valid``.

Derivative layout checks
------------------------

``make e3-spare-check`` reads the derivative's final netlist and DEF with e3/flow/spares.cfg and makes the four-engine block's spare checks, with the derivative's reach of 23.4 um; on the release layout of e3_route_4 the farthest standard cell lies 19.43 um from a spare cell. The same target then runs ``tests/spare_faults.py`` on bad copies of that netlist and DEF (an input left empty, a flop's clock pin removed, group 00 removed, an output joined to a loaded net, a cell moved onto a macro), and each failed on its own message. On a DEF with a spare cell moved onto a macro the good case fails too, and the target exits non-zero. The check failed on e3_route_3's layout, 23.65 um against 23.4 um, which led to the planner's reach to spare cells (design review G1).

``make e3-spef-spread`` and the same targets of the four-engine releases report, by port group, how much better or worse the hand-off SPEF times each port path than the SPEF of the product's sign-off run; they report and judge nothing, and they fail where either SPEF is missing, where the sign-off run read another DEF, and where the layout is missing, each seen once. ``scripts/drc_rules.py`` tabulates the DRC markers by rule from sign-off run folders; it judges nothing either, and it failed on a run without a DRC result, on a folder without its report, on a marker line it could not read, on a marker file whose count disagreed with the report and on a marker file of another format.

Speed grade
===========

The speed grade ``line_monitor_1g5`` is judged by the four-engine block's bench unchanged: ``tb/`` and its cases with the revision 2 bench patch, on the grade's source copy (``make 1g5-src``), at a ``core_clk`` period of 0.666 ns. Its RTL differs from release 1.5's only in the sweep's prefix sums (speed grade specification, "RTL changes"). The sign-off results below are those of the grade's fourth pass, on release 1.5's RTL (run records 1g5_route_4 and 1g5_signoff_4); ``make 1g5-sweep-proof``, ``make 1g5-revision1-fails``, ``make 1g5-floorplan-match``, ``make 1g5-abstract-match``, ``make 1g5-function`` and ``make link-faults-1g5`` were run again on it, and the other rows are those of the second pass.

.. list-table::
   :header-rows: 1

   * - Check
     - What it reads
     - Seen to fail on
     - Result on the grade
   * - ``make 1g5-function`` (the sign-off command's bench, coverage and mutants on the grade's source)
     - the twelve runs of the bench at 0.666 ns and 2.5 ns
     - (the sign-off command's own checks)
     - bench 16 of 16, burst interval 256 cycles and update latency 7 cycles; 100% of lines and branches; mutants 29 of 30 and control 19 of 20 (1g5_signoff_4)
   * - ``make 1g5-bench-run``
     - ``ahb`` and ``workload`` runs (``G15_TESTS``) built from the grade's design file
     - the revision 1 copy: ``ahb`` failed on the ID
     - BENCH PASS in both, the IRQ_TEST checks inside ``ahb``
   * - ``make 1g5-revision1-fails``
     - ``irq_test`` and ``ahb`` on a copy of the grade's source taken back to revision 1 by eco/revision1.patch
     - pointed at the revision 2 source, both runs passed and the target failed
     - both runs fail: 153 and 156 errors, the first on the ID (read 0x4c4d0104, expected 0x4c4d0204). The bench exits 0 after BENCH FAIL, so the target counts a run as failed by its error count and its BENCH FAIL line
   * - ``make 1g5-sweep-proof``
     - the sweep with ``PREFIX_ADD = 1`` against ``PREFIX_ADD = 0``, registers paired by name
     - a copy whose carries come one bit late (272 unproven points) and a copy with a group carry term held at 0 (256 unproven)
     - proven, 403 of 403 points
   * - ``make 1g5-floorplan-match``, ``make 1g5-abstract-match``, ``make 1g5-floorplan-match-faults``
     - the grade's placed and routed DEF against release 1.4's DEF and abstract, which hold release 1.2's pins and macro places: die, core, rows, blockages, keep-out contents, ports and pins, macro places
     - 14 bad copies, each failing on its own item: a pin shifted by 0.096 um, a pin on M6, a missing pin, the die shifted and made taller, a cell and a wire in the keep-out, a keep-out blocked at 36.99 um, a macro moved 10.044 um (with ``--fixed-macros``), and unreadable files
     - MATCH PASS, 15 items against the DEF and 11 against the abstract, on both layouts
   * - ``make 1g5-reset-xcheck``
     - the four-state reset check on the grade's RTL, with a 333 ps half period
     - a copy expecting the revision 1 ID fails on "ID reads 4c4d0204"
     - passed, three runs
   * - ``make 1g5-sync-resolution``
     - each synchronizer's first stage to its second at SS, with 11 bits expected
     - 10 bits expected: "11 synchronizer bits found, 10 expected"
     - ``core_clk`` at least 510.0 ps, ``hclk`` at least 2,230.5 ps

Known weaknesses of the grade's verification:

- The sign-off command's draws left alive one mutant in the grade's new code, a group carry term of the prefix sum held at 0 in engine 1's ``sum_out_count``, because the four-engine bench, which the grade may not change, does not exercise that carry. ``make 1g5-sweep-proof`` fails on that mutant, and the sweep is proved equal to the released one for all inputs.
- On the fourth pass the draw's control survivor is engine 0's write register load held on (``histogram_update``, ``word_valid`` stuck at 1), which the write pin hold check catches (run record 1g5_signoff_4).
- The placed floorplan check passes on the fourth pass at 62.8% (third pass 62.2%, second 61.3%); on the first pass it read 60.5% and failed.
