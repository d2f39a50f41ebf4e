======================
Line monitor interface
======================

This is what is seen at the ports and registers of ``line_monitor``. It is complete enough to verify the block from.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 714 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB-Lite reset, active low
   * - ``sym_valid``
     - in
     - 1
     - core_clk
     - symbol beat valid
   * - ``sym_ready``
     - out
     - 1
     - core_clk
     - symbol beat accepted when valid and ready are both high
   * - ``sym_data``
     - in
     - 64
     - core_clk
     - four 2D samples, 8-bit signed I (low byte) and Q
   * - ``sym_start``
     - in
     - 1
     - core_clk
     - first beat of a burst
   * - ``sym_tag``
     - in
     - 8
     - core_clk
     - burst tag, read with ``sym_start``
   * - ``lbl_valid``
     - in
     - 1
     - core_clk
     - label beat valid
   * - ``lbl_ready``
     - out
     - 1
     - core_clk
     - label beat accepted when valid and ready are both high
   * - ``lbl_data``
     - in
     - 16
     - core_clk
     - four 4-bit labels
   * - ``lbl_tag``
     - in
     - 8
     - core_clk
     - burst tag of the label beat
   * - ``dither_phase``
     - in
     - 1
     - core_clk
     - launch-power dither phase; each change is a dither edge
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, active high, level
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     -
     - scan chains

Links
=====

Both links follow valid and ready rules. A beat transfers in a cycle where valid and ready are both high. Valid must not depend on ready, and the data must stay stable while valid is high and ready is low. Ready may change in any cycle. Each link has a skid stage at its pins, so ready comes from a flop and the inputs go straight into flops.

Symbol link
-----------

The symbol link takes 256 beats a burst. A beat with ``sym_start`` high begins a burst when no burst is in progress, and the burst ends with its 256th accepted beat. The block frames the link by this count alone. A beat that is accepted while no burst is in progress and has ``sym_start`` low is dropped without a buffer write.

Carrier recovery should keep to the count. When it breaks its own framing, the block behaves as the table gives. The counters and both links stay consistent, and the next ``sym_start`` outside a burst begins a burst as usual, but a half-period that receives such a burst holds words histogrammed against another burst's labels.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``sym_start`` with beat *k* of a burst in progress (*k* from 1 to 255)
     - The beat is taken as beat *k* of the burst in progress, and its ``sym_tag`` is ignored. The first 256 - *k* beats of the new burst complete the burst in progress, and its last *k* beats are accepted and dropped. The new burst is not counted in BURSTS_ACCEPTED and its tag is never recorded, so its label burst counts once in UNKNOWN_TAGS and sets LABEL_ERROR. The completed burst drains against its own labels, so its words *k* to 255, which came from the new burst, are histogrammed with the labels of the first.
   * - ``sym_start`` while the first beat of the burst in progress waits in the skid for a free buffer, and ``sym_ready`` is low once two more beats wait behind it
     - As above, with *k* the number of beats of the waiting burst already accepted. A start presented while ``sym_ready`` is low waits at the pins and then enters as the next beat of the waiting burst.
   * - ``sym_valid`` low inside a burst, for any number of cycles
     - The burst stays in capture until its 256th beat. No timer runs during a capture. Its labels are held at the label link until the capture ends, TIMEOUT counts from the end of the capture, and GUARD applies only to a burst's first beat. The burst keeps the half-period of its first beat, so a dither edge during the pause delays the sweep of the ending half-period until the burst has been captured and drained.

Label link
----------

The label link takes 256 beats a burst, in the order of the bursts, and every beat carries the tag of its burst. The block frames the link by tag, so a burst whose labels are cut short ends at the first beat of the next tag and is counted in SHORT_BURSTS. A burst's tag must differ from the tags of the bursts captured before it whose labels have not yet arrived. A tag that counts bursts modulo 256 meets this.

AHB-Lite
========

The slave supports single transfers and bursts of 32-bit words (``hsize`` = 2, aligned). Any other size, an unaligned address, or a core register access while the core domain is in reset ends with a two-cycle ERROR response. ``hburst`` and ``hprot`` are ignored. IDLE and BUSY transfers get a zero-wait OKAY response. Writes to read-only registers and accesses to unused addresses end with OKAY; unused addresses read 0.

Registers in the hclk domain answer with no wait state. Core registers go through the bridge: ``hreadyout`` stays low in the data phase until the core side has acknowledged, which takes 5 to 12 hclk cycles of wait. Offsets 0x010 to 0x03F belong to the hclk domain, answer with no wait and read 0. Every offset from 0x040 up, used or not, goes through the bridge.

Registers
=========

Offsets are from the block's base. Type RW is read and write, RO read only, W1C write 1 to clear, W1S write 1 to trigger (reads 0). Bits outside the listed fields read 0, and writes to them have no effect.

hclk domain
-----------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Type
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C4D01nn
     - [31:16] 0x4C4D, [15:8] version 1, [7:0] ENGINES
   * - 0x004
     - IRQ_STATUS
     - W1C
     - 0
     - [0] PHASE_DONE, [1] FIT_DONE, [2] OVERRUN, [3] SATURATED, [4] LABEL_ERROR, [5] CORE_RESET_DONE
   * - 0x008
     - IRQ_ENABLE
     - RW
     - 0
     - one enable for each IRQ_STATUS bit
   * - 0x00C
     - CORE_STATE
     - RO
     - 0
     - [0] core domain out of reset, as seen by the hclk domain

``irq`` is high while any enabled IRQ_STATUS bit is set. PHASE_DONE is set when a half-period's results are posted (after its fit, or straight after its sweep when it is not valid). FIT_DONE is set when the recursive fit has been updated. OVERRUN, SATURATED and LABEL_ERROR are set with the events of the same names. CORE_RESET_DONE is set when the core domain comes out of reset and its histogram clear has ended.

Interface revision 2
--------------------

Releases 1.2, 1.3 and 1.4 and the three-engine releases implement interface revision 2; releases 1.0 and 1.1 implement revision 1, which the table above describes. Revision 2 differs from revision 1 in two places and nowhere else:

- ID reads version 2 in ``[15:8]``: 0x4C4D0204 with four engines (0x4C4D02nn).
- Offset 0x010 is IRQ_TEST. In revision 1 it was unused and read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Type
     - Reset
     - Fields
   * - 0x010
     - IRQ_TEST
     - W1S (reads 0)
     - 0
     - one bit for each IRQ_STATUS bit, [5:0]; [31:6] ignored

A write to IRQ_TEST with bit i set (i = 0 to 5) sets IRQ_STATUS bit i at the end of the write's data phase, as the event of that bit would. ``irq`` then follows through IRQ_ENABLE as for an event: it is high from that same edge if the bit is enabled, and the write alone leaves it low if the bit is not. Bits written 0 and bits ``[31:6]`` have no effect. IRQ_TEST answers like the other hclk registers: OKAY with no wait state. It reads 0. It works while the core domain is in reset, since it and IRQ_STATUS are in the hclk domain. Offsets 0x014 to 0x03F still read 0, and writes to them have no effect.

Where requests meet IRQ_TEST:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - IRQ_TEST write and an event of the same bit in one hclk cycle
     - the bit is set
   * - IRQ_TEST write of a bit in the data phase right after a W1C of the same bit
     - the W1C clears the bit at the end of its own data phase, and IRQ_TEST sets it again at the end of the next one; the bit ends set
   * - IRQ_TEST write while CORE_RESET_DONE's event arrives
     - both bits that are named are set; CORE_RESET_DONE is set as in revision 1
   * - IRQ_TEST write while the core domain is in reset
     - the bits are set; the write needs no core clock
   * - ``hresetn`` asserted during an IRQ_TEST write's data phase
     - the reset wins: IRQ_STATUS, IRQ_ENABLE and ``irq`` are cleared and the write has no effect
   * - IRQ_TEST write of 0, or of bits [31:6] only
     - no effect; a read of IRQ_STATUS returns what it held

Core domain: configuration
--------------------------

These registers are reset by the core reset. BIN and LLR_SCALE take effect at the end of the next sweep, so all samples of one half-period use one setting. The fit settings take effect at the start of the next fit run, POWER and GUARD at the next dither edge, and the others at the next burst start.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Type
     - Reset
     - Fields
   * - 0x040
     - CTRL
     - RW, W1S
     - 0
     - [0] PILOT_MODE, [1] FIT_CLEAR (W1S: reinitialize the fit and the averages to the prior before the next fit run)
   * - 0x044
     - BIN
     - RW
     - 0x00001002
     - [2:0] SHIFT, [14:8] LEVEL (L, unsigned)
   * - 0x048
     - LLR_SCALE
     - RW
     - 0x00000020
     - [7:0] scale
   * - 0x04C
     - GUARD
     - RW
     - 0x00000400
     - [15:0] guard cycles after a dither edge; values below 1,024 act as 1,024
   * - 0x050
     - TIMEOUT
     - RW
     - 0x00001000
     - [15:0] cycles from the end of a capture to the release of a burst whose labels have not started
   * - 0x054
     - DECIM
     - RW
     - 0
     - [3:0] k, one burst in 2^k histogrammed
   * - 0x058
     - MIN_COUNT
     - RW
     - 0x00000400
     - [23:0] low-signal threshold, samples per half-period
   * - 0x05C
     - AVG_SHIFT
     - RW
     - 0x00000003
     - [3:0] leaky-average weight 2^-k
   * - 0x060
     - POWER
     - RW
     - 0x3F800000
     - FP32 relative launch power for the next half-period
   * - 0x064
     - FORGET
     - RW
     - 0x3F7D70A4
     - FP32 forgetting factor (0.99)
   * - 0x068
     - PRIOR_A
     - RW
     - 0x3A83126F
     - FP32 prior transceiver term (1e-3)
   * - 0x06C
     - PRIOR_VAR_A
     - RW
     - 0x358637BD
     - FP32 prior variance of a (1e-6)
   * - 0x070
     - PRIOR_VAR_B
     - RW
     - 0x3C23D70A
     - FP32 prior variance of b (1e-2)
   * - 0x074
     - PRIOR_VAR_C
     - RW
     - 0x3C23D70A
     - FP32 prior variance of c (1e-2)
   * - 0x078
     - LEVEL_MEMORY
     - RW
     - 0x00000020
     - [7:0] valid half-periods for which a power level stays in the fit's table (0 acts as 1)

Core domain: status and counters
--------------------------------

Counters are 32 bits, wrap, and are cleared by the core reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Fields
   * - 0x080
     - STATUS
     - [0] PHASE (current dither phase), [1] FIT_BUSY, [2] THREE_LEVEL, [3] CLEAR_BUSY (the histogram clear pass after a core reset runs), [4] LAST_EMPTY, [5] LAST_SATURATED, [6] LAST_OVERRUN, [7] LAST_LOW_SIGNAL, [15:8] PHASE_SEQ (half-periods ended, mod 256), [23:16] RESULT_SEQ (half-periods posted, mod 256)
   * - 0x084
     - LATENCY
     - [3:0] cycles from the first buffer read of the last histogrammed burst to the first counter write of its samples
   * - 0x088
     - BURSTS_ACCEPTED
     - bursts whose first beat was accepted
   * - 0x08C
     - BURSTS_HISTOGRAMMED
     - bursts drained into the histograms
   * - 0x090
     - BURSTS_DISCARDED
     - bursts discarded at capture by the guard or by decimation
   * - 0x094
     - UNKNOWN_TAGS
     - label bursts whose tag no buffer held
   * - 0x098
     - RELEASED_PHASE
     - held bursts released by a newer-phase label
   * - 0x09C
     - RELEASED_TIMEOUT
     - held bursts released by the timeout
   * - 0x0A0
     - OVERRUNS
     - half-periods skipped by overrun
   * - 0x0A4
     - FIT_UPDATES
     - recursive-fit updates since the last reset or FIT_CLEAR
   * - 0x0A8
     - SHORT_BURSTS
     - drains ended by a label of another tag before the 256th beat

Core domain: results
--------------------

Results of the last posted half-period. FP32 unless noted. dB registers hold [15:0] the value in 0.1 dB steps, signed, and [16] LOW (value not valid). Every result register reads 0 after a core reset until a half-period posts it. FIT_A to FIT_TOTAL are written only by a fit update that is kept, so they read 0 until the first such update after a core reset, and after a FIT_CLEAR they keep their values until the next one.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Description
   * - 0x0C0, 0x0C4
     - SAMPLES_LO, SAMPLES_HI
     - 48-bit sample count ([15:0] of HI)
   * - 0x0C8, 0x0CC
     - PENALTY_LO, PENALTY_HI
     - 48-bit penalty sum in 1/256 bit ([15:0] of HI)
   * - 0x0D0
     - PHASE_POWER
     - p latched for the half-period
   * - 0x0D4
     - PHASE_INFO
     - [0] dither phase of the half-period, [3:1] SHIFT used, [15:8] PHASE_SEQ of the half-period
   * - 0x100
     - SNR
     - linear SNR of the half-period
   * - 0x104
     - NOISE_VAR
     - pooled noise, LSB squared per 2D sample
   * - 0x108
     - GMI_LAST
     - GMI of the half-period, bits per 2D sample
   * - 0x10C
     - GMI_AVG
     - leaky average of GMI
   * - 0x110
     - NGMI_AVG
     - leaky average of NGMI
   * - 0x114, 0x118, 0x11C
     - FIT_A, FIT_B, FIT_C
     - fit state; at p = 1 the transceiver, ASE and nonlinear terms
   * - 0x120
     - FIT_TOTAL
     - a + b + c
   * - 0x130
     - SNR_DB
     - 0.1 dB
   * - 0x134
     - OSNR_TOTAL_DB
     - 0.1 dB, referred to 12.5 GHz
   * - 0x138
     - OSNR_TRX_DB
     - 0.1 dB
   * - 0x13C
     - OSNR_ASE_DB
     - 0.1 dB
   * - 0x140
     - OSNR_NL_DB
     - 0.1 dB
   * - 0x200 + 0x20 p + 4 m
     - MOMENT
     - point p (0 to 15), moment m: 0 n, 1 S_I, 2 S_Q, 3 S_II, 4 S_QQ, 5 S_IQ (32-bit signed); m = 6, 7 read 0
   * - 0x400 + 0x20 p + 4 m
     - POINT
     - point p, m: 0 MEAN_I, 1 MEAN_Q, 2 VAR_I, 3 VAR_Q, 4 COV_IQ; m = 5 to 7 read 0

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB write to IRQ_STATUS and an event setting the same bit in one hclk cycle
     - the bit is set; the event is never lost
   * - AHB write of FIT_CLEAR, during a fit run or between runs
     - the clear applies at once when no fit run is active, and otherwise when the running one completes; FIT_UPDATES and THREE_LEVEL read 0 from then
   * - AHB write of BIN or LLR_SCALE while bursts drain
     - the drained samples keep the old setting; the new one applies at the end of the next sweep
   * - AHB write of POWER
     - the value at the next dither edge is latched for the half-period that it starts
   * - AHB read of MOMENT, POINT or result registers while a sweep or fit updates them
     - the order is free: the read returns the old or the new word, each word consistent
   * - label beat during a sweep
     - a beat of the phase being swept cannot occur (the sweep starts after that phase's last drain); a newer-phase beat waits until the sweep ends
   * - held burst whose timeout expires in the cycle its labels start or a newer-phase label releases it
     - the drain starts, or the burst is counted in RELEASED_PHASE; it is not counted in RELEASED_TIMEOUT
   * - dither edge during a drain
     - the draining burst completes in its recorded phase; the sweep waits for it
   * - dither edge during a capture
     - the burst keeps the phase of its first beat
   * - dither edge while the fit owns the moment store, or while an earlier half-period still waits for its sweep or is being swept
     - OVERRUN for the ending half-period, whose moments are discarded
   * - three or more half-periods ended before a sweep
     - the later ones are overrun; their PHASE_POWER shows the power of the last half-period that ended
   * - two samples on one counter word in flight
     - forwarding makes both count; the result equals sequential counting
   * - AHB access to a core register during a core reset
     - ERROR response
   * - AHB access in flight when the core reset asserts
     - ends with ERROR within 8 hclk cycles, unless the core side completed it before the reset, when it ends with OKAY and a read returns the value from before the reset; a write may or may not have taken effect before the reset

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``core_rst_n`` alone
     - 32 core_clk cycles and 8 hclk cycles
     - every core_clk flop: configuration, counters, results, tag table, buffers' state, engines, fit. ``sym_ready`` and ``lbl_ready`` fall at once. After release the histograms are cleared in 64 cycles and the links stay not ready until then. The hclk domain keeps its registers and sets CORE_RESET_DONE when the core is ready.
   * - ``hresetn`` alone
     - 8 hclk cycles and 8 core_clk cycles
     - every hclk flop. ``hreadyout`` is high and ``hresp`` OKAY during the reset, and ``irq`` is low from the first hclk edge after ``hresetn`` falls. No transfer is accepted. The core domain keeps running; a bridge request in flight is abandoned and its handshake returns to idle before the release.
   * - both
     - the longer of the two
     - everything

The minimum lengths cover the two-stage reset synchronizers, the bridge handshake in both directions (two synchronizer stages each way) and the clock gates, which are enabled during a reset. In test mode the reset pins pass straight through the synchronizers.

From the hclk side the core domain counts as in reset from at most 3 hclk cycles after ``core_rst_n`` falls until at most 2 core_clk cycles plus 3 hclk cycles after it rises. An access whose address phase falls in that window ends with ERROR. An access that starts in the first hclk cycle after ``core_rst_n`` rises therefore ends with ERROR, and one that starts 8 hclk cycles after it ends normally.

``hresetn`` may fall at any time and must rise synchronously to hclk, as AHB-Lite requires. The hclk domain leaves reset on the second hclk edge after ``hresetn`` rises. A transfer may start in the first cycle after the release. Its address phase is taken by flops that ``hresetn`` clears directly, and its data phase is extended with ``hreadyout`` low until the domain has left reset, after which it is served as usual. Core registers answer ERROR until CORE_STATE reads 1, at most 4 hclk cycles after the release, so a core register access in those cycles ends with ERROR and a write to it has no effect. An interrupt event of the core domain that occurs while ``hresetn`` is low or in the 4 hclk cycles after it rises may be lost.

Histogram memories
==================

Each engine writes its four ``fakeregfile_64x64`` macros through one write address (``waddr_in``) and one write data bus (``wdata_in``), which the four share, and a write enable (``wen_in``) for each macro. ``wmask_in`` is tied to all ones. In functional mode the write address and write data of an engine change only at a core_clk edge after which at least one of that engine's write enables is asserted. Between writes they hold their values.

.. list-table::
   :header-rows: 1

   * - Edge
     - Write address and write data after the edge
     - Write enables after the edge
   * - takes a sample's counter write
     - the sample's word address and incremented word
     - the sample's bank
   * - takes a clear, in a sweep or in the clear pass after a core reset
     - the cleared address and 0
     - all four
   * - takes neither
     - held
     - none
   * - first edge of a core reset
     - held, or the address and word of a sample or clear that was in flight
     - none
   * - later edges of a core reset
     - held
     - none

The first edge of a core reset is the only edge at which the pins may change with no write enabled, and the word they then take is never written. The pins have no reset value. After power-up they are unknown until the first clear of the pass that follows the first core reset. A sweep never meets a sample in flight, so one edge never takes both. Scan shift moves every flop, so the rule does not hold in shift mode.
