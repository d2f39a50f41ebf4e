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

Closure review
==============

A reading of the signed-off route_7 block and its records raised six findings. Each was closed at its cause, and the whole sign-off was repeated from a clean checkout, as the release run (run record "Release sign-off").

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``hresetn`` had a 500 ps input budget, kinder than the bus's 1.1 ns, because synthesis at 1.1 ns ranked the test-mode path through the bus reset synchronizer's bypass mux first and relaxed its aim for core_clk
     - serious
     - ``hresetn`` takes the AHB-Lite budget of 1.1 ns; synthesis reads its own constraints file, which tells it that in functional mode the reset pins start no path (the layout and sign-off read the functional constraints alone); the project's own port entry is dropped
     - sign-off's sdc and slack checks; the reset-paths report gives recovery and removal of ``hresetn`` on the routed layout at SS and FF
   * - C2
     - RTL assertions fired at time 0 from a random start, before the reset synchronizers had cleared, so the resets run only ever ran from one start state
     - serious
     - each module's assertions wait for a flag that its domain's reset sets (assertion code only; synthesis removes the flags, and the netlist is byte-identical with and without them)
     - ``make reset-random-start``: the ``resets`` run from 12 random start states, all passing; it failed at seed 2 on the RTL before the fix
   * - C3
     - the survivor mutant in the symbol input skid was called unreachable from the runs that existed, which shows only those runs
     - moderate
     - the Symbol link section of the interface states what the block does with a ``sym_start`` inside a burst, a start while the skid holds one to three beats, and long ``sym_valid`` pauses; the ``framing`` run drives each case. The term is not reached, and the argument over the skid's reachable states is in the verification notes. The RTL is unchanged
     - bench run ``framing``; ``make skid-proof`` (the skid never holds a start behind its first entry, with a cover that fills it); sign-off's mutant check then proved that mutant equivalent
   * - C4
     - the top cannot balance the links without the block's clock insertion delay, because every port budget counts from the mean clock arrival at the block's registers
     - serious
     - a report of the insertion delay (minimum, mean, maximum) and skew of core_clk and hclk at SS and FF over all sinks, macros and clock gates included, one corner a session, on the routed and extracted block
     - the clock-insertion report in every whole sign-off; figures in the integration notes and the README
   * - C5
     - the plan still gave the first cell estimates by unit, and a pending row read the locked size ceiling as the planned size
     - minor
     - the plan gives the frozen RTL's count by unit with the reason each large unit grew; the pending row goes, since 95,027 synthesized cells lie under the ceiling of 164,000
     - the cell count by unit at every synthesis, against the new plan
   * - C6
     - the worst setup path, a histogram macro's read data into its engine's sum logic on typical-only macro views, had 5.4 ps at SS
     - moderate
     - every setup repair, after the tree, at global route and on the routed database, aims 10 ps past the clock; no RTL change
     - the ten worst setup ends at SS and hold ends at FF by class in the run record "Release sign-off"; macro to flop +18.5 ps, worst of all +15.7 ps

Hand-off review
===============

A reading of the hand-off views against what the top needs raised two findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - H1
     - the abstract was written with whole-layer obstructions on M1 to M7, which cover the keep-out where the top places the line's process and thermal monitor
     - serious
     - the abstract is written from the layout's own shapes, with the keep-out's routing blockages left out of that session; VDD and VSS are pins on the M7 straps, and M8 and M9 stay empty
     - ``scripts/check_abstract.py`` in ``make views``: ports, sides, layers, outline, keep-out, straps and top layers against the routed DEF; it failed on the whole-layer abstract of route_7
   * - H2
     - both SDCs sourced the sign-off command's helper from this machine to take the port budgets from the mean clock arrival, so the top could not read them
     - serious
     - the view SDC of each mode is the committed text with the helper resolved on the final database into literal ``-clock`` and ``-reference_pin`` words, and reads no other file
     - ``make views`` times each view SDC in a session that refuses ``source``, beside the committed SDC, and fails unless port delays and worst slacks agree; it failed on the committed SDC alone and on a view with another reference pin

Spare review
============

A reading of release 1.0 for the metal fixes that would follow it raised three findings, which release 1.1 closes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - S1
     - release 1.0 carries no spare cells, so any functional fix after it needs new base layers
     - serious
     - 82 spare groups of 29 cells over the standard-cell area, denser over the control logic, added by a scripted ECO on the routed 1.0 database with inputs tied low and outputs open (design specification, Spare cells); the RTL and the 1.0 flow are unchanged, and ``make`` still ends at release 1.0
     - sign-off of release 1.1, whose frozen check holds ports, pins, pin order, outline, placement, clock tree and logic to release 1.0, and whose goals hold the spare count and area to the plan; ``make spare-check`` (count by kind, ties, open outputs, reach, placement), seen failing on a floating input, a removed group, a loaded output and a misplaced cell
   * - S2
     - the surviving mutant, engine 0's ``word_valid`` stuck at 1 in the write register's load condition, reloads the write address and data that an engine drives to its macros while no write is enabled; the design holds those pins between writes, but no document said so and no test looked
     - moderate
     - the rule is stated per engine in the interface's memory section and in the design specification's histogram pipeline, and the testbench asserts it at the macro pins of every engine; the RTL is unchanged
     - the testbench assertion in every bench run; ``make write-hold-mutant``, in which it fails on a copy of the RTL with that mutant and passes on the RTL
   * - S3
     - the release 1.0 run used ``--record`` without the release bars of the sign-off command
     - minor
     - ``make signoff`` runs both configurations with ``--release`` by default, which also holds the main figures to the record; release 1.1's figures were recorded first in a run of their own, since the sign-off command takes ``--record`` only without the release bars
     - the release 1.1 run (run record "Release 1.1 sign-off")

Revision 2 review
=================

Release 1.2 was read twice before its release run. A reading of release 1.1 raised E1 and E2. The planned ECO was then given, with only the change and its plan section, to a reviewer who had no part in the plan and tried to break it, which raised V1 to V9.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - E1
     - the shift-mode view SDC counts its core_clk port delays from a register behind the fit's clock gate, which OpenSTA leaves without a clock while SE is held, so a top that times the shift mode in OpenSTA leaves those port delays untimed
     - serious
     - the view SDCs take the reference from a register behind no clock gate within 5 ps of the helper's register at every corner (``u_core_regs.llr_scale[4]``, 3.5 ps off), and a stand-alone OpenSTA session reads each view SDC alone in both modes and fails on a port delay whose reference or register has no clock
     - ``make views``, ``make spare-views`` and ``make eco-views``, which run the OpenSTA check on every release; on release 1.0's old shift SDC it failed with 135 of 232 ports untimed; the reference register was replaced by sign-off's under H1
   * - E2
     - the release 1.1 CI trial took 47 minutes against the aim of 30, its steps run one after another
     - moderate
     - ``make ci`` runs four lanes side by side, 15 threads at most, each step with a pinned thread count, and a step waits for the steps that build what it needs; the summary line is kept
     - a CI trial from a clean checkout of commit 802b344 with an empty HOME: 33 steps passed in 31 minutes, with a sign-off run sharing the machine; the engines bench, then its longest step after the sign-off subsets (18.7 minutes), now builds with the simulator's own build and takes well under a minute
   * - V1
     - the gate patch might not match the patched RTL: the polarity of QN, the ``local_index`` mux under ``transfer_held`` rather than ``held_serve``, the ID term of bits 8 and 9
     - serious if wrong
     - none needed: the reviewer applied the plan to the 1.1 netlist, got the 1.2 netlist, and compared the next state of all 143 slave flops with the patched RTL on 32,000 random vectors; ``transfer_held`` and ``held_serve`` differ only while the reset gates the result
     - sign-off's equivalence check of release 1.2 against the patched RTL's netlist, and ``make eco-equivalence``, both register by register from reset
   * - V2
     - ordering at the register: a W1C then an IRQ_TEST of the same bit back to back, an event in the same cycle, a read of IRQ_STATUS in the next transfer, and the edge that ``irq`` follows
     - moderate
     - none needed: the bit ends set, the read returns ``status_next``, and ``irq`` rises at the status edge
     - the ``ahb`` run's IRQ_TEST checks (verification notes, "Interface revision 2")
   * - V3
     - ``write_test`` can stay 1 for the rest of the cycle in which ``hresetn`` falls
     - minor
     - none needed: every load is gated by the synchronized reset, which falls with ``hresetn``, and the flop clears at the next edge
     - the ``hresetn`` checks of the ``ahb`` run, at three points of the data phase
   * - V4
     - the spare flop, left off the chains with SE and SI tied low, holds an unknown value at every capture, which reaches the status flops, ``irq`` and ``hrdata[5:0]`` and hides faults of the W1C and enable logic; the plan's reason for leaving it off (keeping the 1.1 test program) does not hold, since the ID change alters bits 8 and 9 at capture
     - serious
     - the flop joins chain 15 ahead of ``write_status``, taking that flop's scan enable net and scan input, and ``write_status`` takes its output; chain 15 becomes 140 flops with a true output, and the test program is generated again
     - ``make eco-check`` (the routed scan check and the flush of every chain of release 1.2, 16 chains and 17,810 flops)
   * - V5
     - the new path from ``hwdata`` to the status flops has two cells where the W1C path has four, so it may miss hold
     - moderate
     - none needed: +37.8 ps at FF
     - ``make eco-paths`` and sign-off's slack check of release 1.2
   * - V6
     - the path report was older than the final database, covered only paths through the spares, and named the wrong start of the worst setup path
     - moderate
     - the report is written again by every release 1.2 build with each path's start and end; the worst functional setup path starts at ``br_rdata[9]`` of the bridge, not at the ID term; every other endpoint is held to its 1.1 slack by the slack comparison
     - ``make eco-paths``; ``scripts/slack_diff.py`` with the patch's cone in ``make signoff``
   * - V7
     - the INVxp33 that drives status bit 0 now drives four pins on two spares, one 40.6 um away
     - minor
     - none needed if the limits hold
     - sign-off's electrical check of release 1.2 (slew, capacitance and fanout at every corner)
   * - V8
     - the change might move a cell or touch the straps
     - serious if wrong
     - none needed: COMPONENTS and special nets of the two DEFs are identical, and signal wiring stays on M1 to M7
     - sign-off's frozen check (base layers, placement, and the layers M8, M9, V7 and V8)
   * - V9
     - two comments of the RTL patch explained rather than labelled
     - minor
     - shortened to labels
     - reading eco/rtl.patch

Derivative review
=================

The plan for the three-engine derivative was reviewed before design work (D1 to D6), a reading of release 1.2 raised H1 and H2, and a reading of the derivative's first full pass raised G1 to G5.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - D1
     - the label link falls behind after every dither edge: guard bursts take no buffer and follow one another every 256 cycles while the last kept bursts drain at 341, so the first kept burst of the new phase starts late and a later burst waits about 510 cycles
     - serious
     - at three engines a guard burst waits for a free buffer, or one about to be freed, and starts no sooner than 341 cycles after the burst before it, the kept bursts' pace ("Guard and throughput" in the three-engine specification); the buffer wait alone leaves the label link 85 cycles late after the last kept drain
     - the ``workload`` run of the derivative's bench, with a dither edge at each of the three positions of the cadence: 342 and 1,024 cycles (``make e3-function``); the RTL before the change gave 766 and 1,790
   * - D2
     - samples held back by the word split are written 8 cycles after their read, and the latency figure sees only a burst's first sample
     - serious
     - samples taken in the cycle after the read go from the buffer's read data straight to the engines' transport registers (6 cycles), held ones one cycle later (7); every word carries its read cycle to the counter write, the LATENCY register holds the worst sample since the core reset, and an assertion holds each sample to 7
     - ``update_latency_cycles`` 7 in the ``workload`` run; ``make e3-assert-faults`` (in CI) stops the run on the latency assertion when held samples are one cycle older and on the held-sample limit when a fourth read in a row is allowed; the bench failed on copies where LATENCY reads 6 or survives a reset
   * - D3
     - the plan read the lock's ``cells`` as a ceiling
     - moderate
     - the specification ("Size") states that sign-off reads ``cells`` as the planned size and allows 1.5 times it, and takes the planned size from the first synthesis, 87,344 cells
     - sign-off's size check (run e3_signoff_1)
   * - D4
     - an unchanged four-engine netlist does not protect releases whose gate patch names nets that only the layout creates
     - serious
     - three-engine logic only in generate branches that four engines do not elaborate, and flow files of the derivative's own in e3/; a synthesis of the four-engine RTL after each change gave release 1.0's netlist byte for byte; records of release 1.0's synthesized netlist and the routed layouts of releases 1.0 and 1.1 (instances, places, net names, pins, special nets and wiring) are compared with every CI build
     - ``make rebuild-check`` in CI; ``make rebuild-check-faults`` sees it fail on five bad copies (a changed cell, a moved instance, a renamed net, two swapped net names, a moved wire)
   * - D5
     - a derivative built from ``rtl/`` alone would implement interface revision 1
     - serious
     - the derivative is the release 1.2 source, the RTL with the interface revision 2 patch, at ``ENGINES = 3`` (``make e3-src``); ID reads 0x4C4D0203
     - the derivative's ``ahb`` and ``workload`` runs check ID and IRQ_TEST; they failed on an interface revision 1 copy
   * - D6
     - a worst-interval bound of 342 passes 1,026 cycles for three bursts
     - moderate
     - a goal holds the worst span of three consecutive intervals to 1,024 cycles, and guard bursts keep 341 so that the span holds across an edge
     - ``three_burst_interval_cycles`` 1,024 in the ``workload`` run; the RTL before the change gave 1,790
   * - H1
     - the view SDCs counted core_clk port delays from a register behind no clock gate, whose late arrival at SS was 4.5 ps earlier and early arrival at FF 5.7 ps later than those of sign-off's reference register; port paths get no reconvergence credit, so every core_clk input of releases 1.0 to 1.2 timed up to 4.53 ps optimistic in setup at SS and 5.72 ps in hold at FF, and no document gave the sign
     - serious
     - the view SDCs count from the helper's register, as sign-off does, with margins from one-corner sessions of the committed SDC so that no port delay times better than sign-off's register allows; the sign by port group, corner and release is in the integration notes
     - the view SDC check of ``make views`` and ``make eco-views``, which fails where a view port path times more than 1 ps better than the committed SDC: it failed on release 1.2's old view (115 of 2,286 path ends, 6.58 ps) and on release 1.0 without the margins (1.46 ps), and passes on both in both modes; against sign-off's own extraction at most 0.22 ps optimistic
   * - H2
     - the reset-path and clock-insertion reports ran on release 1.0 only, while the hand-off is release 1.2, whose hclk tree gained a sink
     - moderate
     - ``make eco-reset-paths`` and ``make eco-clock-insertion`` read release 1.2's database and ``make signoff`` runs them; ``make e3-reset-paths`` and ``make e3-clock-insertion`` do the same on the derivative
     - release 1.2: core_clk register mean 271.3 ps at SS and 166.2 ps at FF, 145 hclk registers at 117.4 and 73.2 ps, hresetn removal +77.3 and +31.7 ps (integration notes); derivative on the frozen RTL (run e3_route_3): core_clk 277.4 and 166.3 ps, register skew 50.9 and 24.6 ps, hresetn removal +82.5 and +35.1 ps
   * - G1
     - the derivative's spare check failed: ``u_capture._5299_`` lay 23.65 um from the nearest spare cell against the reach of 23.4 um, because the planner measured reach to group sites and the check to the cells of a group, which take fill sites up to a few microns from the site
     - moderate
     - after its grid, control and reach stages the planner places every group's cells as the spare stage will, measures each standard cell to the nearest spare cell as the check does, and adds a group at the free site nearest any cell still out of reach until none is; release 1.1's plan comes out byte for byte as before, and on e3_route_3's layout the rule gives 77 groups and 21.64 um
     - ``make e3-spare-check`` on the release layout (run e3_route_4): 75 groups, farthest cell 19.43 um from a spare cell against 23.4 um; the same target runs the bad copies of the four-engine spare check on the derivative's layout, and each fails on its own fault (an open input, a removed clock tie, a missing group, a joined output, a cell on a macro)
   * - G2
     - the derivative's core_clk register skew was 50.9 ps at SS and 24.6 ps at FF (four-engine block 19.7 and 19.2 ps); the latest registers and SRAM pins were engine 0's, about 35 ps after the rest at SS, and engine 1's about 10 ps after. Each engine's gated branch had its buffers at the edges of the engine's placement region: clock buffers join no region, so the tree builder legalised them there, 20 to 50 um from the registers that they drive across the engine's macro column, with the engine 0 gate 42 um from the root of its branch. Levels were not the cause: engine 0's and engine 2's branches both had three buffers from the gate to the registers, and engine 2, whose region is 22 um wide, came on time
     - serious
     - the engine regions hold the engines' logic through placement and are released before the tree (``e3/flow/release_regions.tcl``), so that the branch buffers stand among their registers; the placement is unchanged. Moving the clock gates to the centre of their sinks with the regions kept moved the lag from engine 0 to engine 1 (skew 56.0 ps after the tree); releasing the regions gave 14.0 ps after the tree on the same placement, with or without the gate move, which was therefore left out
     - ``make e3-clock-insertion`` on run e3_route_4: register skew 13.1 ps at SS and 14.0 ps at FF, registers' mean 286.3 and 170.0 ps; sign-off setup and hold before and after in the run record e3_signoff_2
   * - G3
     - the derivative's second sign-off run counted DRC markers in 16 rules and the first in 15
     - minor
     - the rule that appeared is LIG.SDT.S.8, a 3 nm gap between an LIG and an SDT shape inside the kit's own layout of DFFASRHQNx1 (L, R and SL alike), so every such flop carries one marker, and each layout holds nine of them (the two stages of both reset synchronizers, ``sym_ready``, ``lbl_ready`` and the three AHB-Lite flops with an asynchronous reset). The deck runs on a fifth of the die's windows, and the second layout put ``lbl_ready`` into a window that both runs drew, where the first layout had it in one neither drew. Release 1.2 has the rule too (5 markers, the three AHB-Lite flops and the bus reset synchronizer); sign-off does not judge it, since stock blocks break it
     - ``scripts/drc_rules.py`` tabulates the rules and markers of sign-off run folders side by side and fails on a folder without DRC output or a line it cannot read; the release run record lists the rules of all four products
   * - G4
     - part 1 moved the four-engine coverage exclusion into an include of the configurations of releases 1.0 to 1.2, which had not been run whole since
     - moderate
     - ``make signoff`` signs off all four products with the release bars
     - release run "Release e3 1.0 sign-off" from a clean checkout of ce3917e: SIGNOFF PASS for releases 1.0 (28 passed), 1.1 (29), 1.2 (29) and e3 1.0 (28), every record check within its tolerance, both slack comparisons passed
   * - G5
     - release 1.1's views had not been written again with the H1 method, and the release run views of release 1.2 predated it
     - moderate
     - the views recipes take the top, outline and macro counts as parameters, so one method writes and checks the views of every product; ``make signoff`` writes all four sets
     - the same release run: ``views``, ``spare-views``, ``eco-views`` and ``e3-views`` passed with the H1 check in both modes; release 1.0's views written with the parameterised recipes equal the earlier ones byte for byte

Speed grade review
==================

The plan for the 1.50 GHz speed grade ``line_monitor_1g5`` was reviewed before design work, which raised P1 to P5. Each row names the test or run of the grade's first full pass that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - P1
     - the bench first named for the grade was the interface revision 1 bench, which fails on release 1.2's ID and has no IRQ_TEST checks, so a grade built without the revision 2 change could pass it
     - serious
     - the grade is judged by release 1.2's bench: ``tb/`` and its cases with the revision 2 bench patch, applied to the grade's source copy with the revision 2 RTL patch (``make 1g5-src``); the bench files stay equal to the locked copy
     - ``make 1g5-revision1-fails``: on a copy without the revision 2 RTL, ``irq_test`` fails with 153 errors and ``ahb`` with 156, the first on the ID (read 0x4c4d0104, expected 0x4c4d0204); the target fails when pointed at the revision 2 source. ``make 1g5-bench-run``: ``ahb`` and ``workload`` pass on the grade at 0.666 ns. ``make 1g5-function``: bench 16 of 16, coverage 100% of lines and branches, mutants 29 of 30 and control 19 of 20
   * - P2
     - a keep-out of 36.99 um, as first planned, left a 0.27 um strip of release 1.2's keep-out open to cells and M1 to M7 wiring, which neither the lock nor the floorplan check would see
     - serious
     - the grade keeps release 1.2's 37.26 um keep-out, outline and pins: its pins are fixed at release 1.2's places (``1g5/flow/pins.tcl``) and its macros at release 1.2's places and orientations (``1g5/flow/macro_positions.tcl``), both generated from release 1.2's DEF; ``scripts/check_outline_match.py`` compares die, core, rows, blockages, keep-out contents, ports and pins, and macro places with release 1.2's DEF and abstract
     - ``make 1g5-floorplan-match`` (in CI) and ``make 1g5-abstract-match``: MATCH PASS on the grade's placed and routed layouts (15 items against the DEF, 11 against the abstract); ``make 1g5-floorplan-match-faults``: each of 14 bad copies fails on its own item, among them a keep-out blocked at 36.99 um, a pin shifted by 0.096 um and a wire in the keep-out
   * - P3
     - utilization "whatever its cells need" contradicted the project's 63% band and its floorplan check
     - serious
     - the grade stays within the band, about 420 um2 of cells over release 1.2 (speed grade specification, "Utilization"), with threshold voltage swaps as the first lever; the floorplan check runs unchanged on the grade
     - ``make 1g5-routed-check``: 62.8% over the core less the keep-out on the first full pass (run record 1g5_route_1), within 63% +- 2 and below release 1.2's 63.7%; SLVT 11.53% of instances. The same check on the placed layout (``make 1g5-check``) reads 60.5% and fails its band, which is listed open
   * - P4
     - "changes only its clock" misled the top, whose clock balancing, link timing, scan patterns and power change with a new layout
     - serious
     - the specification and the integration notes say what a top changes and give the grade's own insertion delays, skew, chains and power from its layout's reports
     - integration notes, "Speed grade line_monitor_1g5": ``make 1g5-clock-insertion``, ``make 1g5-scan-shift``, ``make 1g5-reset-paths`` and the sign-off run of the first full pass (run record 1g5_signoff_1)
   * - P5
     - only RTL changes were fenced, while the grade would otherwise edit the SDC, flow configuration and design file that build the released products
     - serious
     - the grade's SDC, flow configuration, outline, macro placement, spare plan, design file and sign-off configuration are its own, under ``1g5/`` and ``signoff/line_monitor_1g5.toml``; its one RTL change (the sweep's prefix sums) is a generate branch under a top parameter that only the grade's source sets, and shared scripts took parameters whose defaults keep every earlier command line
     - ``make rebuild-check`` (in CI) compares five records: the synthesized netlists of releases 1.0 and e3 1.0 and the routed layouts of releases 1.0, 1.1 and 1.2, all REBUILD SAME after the RTL change; release 1.2's synthesized netlist came out byte-identical
