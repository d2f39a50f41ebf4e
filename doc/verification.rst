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
     - one line a burst, in order: [7:0] tag, [8] dither edge before this burst, [9] histogrammed (1) or discarded at capture (0), [10] pilot source, [11] labels withheld, [12] guard gap, [13] labels only, [31:14] 0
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

A dither edge before a burst means that ``dither_phase`` changes one cycle before that burst's first beat is presented. At full rate, with GUARD at its reset value and no label latency, the guard then discards that burst and the next three, and the model marks them so. A case ends with a final dither edge after its last burst, so that the last half-period is posted too. With a guard gap the testbench waits 1,100 cycles after the dither edge before it presents the burst, so the guard discards nothing. A burst with labels withheld gets no label beats; the model expects it to be released by the timeout. A labels-only line stands for a label burst whose tag no buffer holds: the testbench sends its 256 label beats from ``labels.hex`` at that point of the label stream and presents no symbols for it, and the model counts it as an unknown tag.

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

The testbench has nine runs, each with a watchdog: ``workload``, ``three_level``, ``bins``, ``pilot``, ``labels``, ``dither``, ``resets``, ``ahb`` and ``saturation``. Together they simulate about 0.3 ms of traffic in under a minute. The bench acts 50 ps after each clock edge, so that the inputs it drives never race the block's flops. The sustained workload prints the burst interval measured at the symbol link and the update latency read from the LATENCY register.

In the ``dither`` run the edges are not paced by the record reader. A valid half-period whose fit is overrun by the next edge is then posted and replaced within a few hundred cycles, faster than the reader can take 196 words over the bridge. Such a record is noted and not compared. Every other posted record is compared.

A second bench of the project's own runs the ``bins`` and ``three_level`` cases with ENGINES at 2 and 3 (``make engines-bench``), since the sign-off bench may not override parameters.

Known weaknesses
================

The mutant check of sign-off passed, with five survivors that no run catches. They are listed here because each one calls for a better test:

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
   * - label input queue
     - one bit of a queued label entry stuck at 0
   * - integer-to-float conversion
     - one bit of the negated value stuck at 1
   * - tag table
     - the current-phase flag of buffer 0 stuck at 1 in the pending term
   * - symbol input skid
     - the full-skid term of the pending flag stuck at 0
   * - symbol input skid
     - the room rule's two-entry term stuck at 1
