Function checks
===============

The lock, design, bench, coverage and mutant checks of signoff were run at both levels on commit a245814 (``signoff run signoff/cce_top.toml --only design,bench,coverage,mutants -j 6``, and the same for signoff/cce_engine.toml, which tests the engine through the top's bench). The clean-clone CI run of commit 388a900 gave the same results in 17 minutes 48 seconds.

::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed                      (cce_top)
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught   (cce_engine)
    figures: bench_sustained_bytes_per_cycle=15.347 bench_run_bytes_per_cycle=15.181
             bench_fill_bytes_per_cycle=15.574 bench_compress_2k_bytes_per_cycle=7.585
             bench_incompressible_bytes_per_cycle=5.198 bench_bist_cycles=3554

Mutants
-------

The first mutant run of the top (commit 4e2b50e) left eight survivors. The bench then gained a register master that holds its request after the acknowledge, a management reset that aborts a held write, a BIST start swept against source beats as well as descriptors, a fault in every engine's banks, and a second mode_switch pass with the source at a fifth of its rate. That caught four of them and one more drawn later.

.. list-table:: Top, survivors of the run on a245814
   :header-rows: 1

   * - mutant
     - why the bench does not see it
   * - ring_used with ring_consumed bit 3 stuck at 1
     - the top's spine delivers at most 6 beats after in_ready falls, and the engine keeps 11 beats of room, so the ring never overflows; the engine's unit bench, with deeper spine delays, catches it
   * - BIST sequencer wait_count bit 2 stuck at 0
     - shortens the gap between STATUS bits 2 and 1 from 12 to 8 core cycles, which the interface does not bound
   * - collector record_count bit 0 stuck at 0
     - equivalent: the count only takes 0 to 4, and the compare against 4 gives the same answer
   * - management reset stuck in the test-mode bypass of the register crossing's synchronizer
     - only in test mode, which no bench run enters
   * - bucket_update arrival stuck at 1 in the enable of older_valid
     - a stall gives the older bypass entry the valid bits of the newer one while it keeps its own row and bucket. A bank that the older group left idle holds row 0 there, so the next lookup of row 0 takes a bucket that was never written and loses that row's entries, and the tokens then depend on the stall, against the specification's Stalls section. With the mutant in all four engines the top's bench fails in mode_switch and rates, but in engine 3 alone it meets row 0 twice and neither time changes a token. The compress unit bench fails on it in five of its eight runs, and its row_zero runs (the row_zero kind of tests/unit/compress/make_cases.py, run by tests/unit/compress/run.sh) plant the case every 11 groups and fail under input stalls, a full FIFO and both
   * - decoder current_has_upper stuck at 0
     - costs cycles, never data. A straddling first group whose upper word was read ahead from history reads it again, from the copy in the output FIFO macro when its bank is in the drain's pair. That read takes the port from the next token's read-ahead, and a later group then waits a cycle with both words in the drain's pair although the drain read a beat in the cycle before, against the rule in the specification's Decode during a drain section. In the top's bench the upper word is read ahead 41 to 60 times an engine, in the dst_stall and rates runs that hold the far_fill chunks, and with the mutant in all four engines no run's cycle count or figure changes. The decoder unit bench (tests/unit/engine/tb_decoder.sv, run by tests/unit/engine/run.sh) fails on it in five of its seven runs, on the chunks of one-group straddling matches, and the engine unit bench in two of its six

The engine's draw first missed the bar by one mutant (25 of 30). The far_fill case, 64 decompress chunks whose back-references reach 33 to 4095 bytes and mostly straddle two history words, laid out so every engine decodes one during each drain, was then added to the rates run (which must decode it as fast as text fill) and to the dst_stall run (with the destination ready on 70% of cycles). It caught the decoder's read-ahead word select and its first-group flag, for 26 of 30 and 18 of 20 in control logic (commit 7dc5415).

.. list-table:: Engine, survivors after commit 7dc5415
   :header-rows: 1

   * - mutant
     - why the bench does not see it
   * - decoder, where the read-ahead word comes from (two mutants)
     - one never makes a group wait, and the other can cost a cycle only after a cycle without a drain beat, which the decoder's stop at 1 KiB hides; data and cycle counts were identical in every run
   * - parse, bit 9 of the default offset
     - the value is used only while an entry is live, so it looks equivalent
   * - candidate, re-read of bank 3 while frozen
     - the macro model keeps its last output and nothing else touches that row during a parse, so it looks equivalent in simulation
   * - engine control, the compress_ahead term
     - redundant with the state checks, by its author's reading
   * - BIST controller stopping after the first data background
     - the only fault the macro models can inject is a stuck bit, which the first background finds; a coupling fault in the models would be needed
