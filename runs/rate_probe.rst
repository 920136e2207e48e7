Rate probe: where a large chunk's output arises
===============================================

The compress rate above 1 KiB a chunk was stated in the specification as a function of the compressed size alone. This probe ran the top bench's rates run on two variants of the compress_2k case with the same compressed size, written by runs/rate_probe/make_cases.py into scratch copies of the project at d6c0bd3 and run there with ``signoff run signoff/cce_top.toml --only bench``. Each variant has 32 chunks of text-like data in one packed run with 1,568 random bytes in each chunk, at its start ("early") or at its end ("late"). The rate is the bench's, from the 4th to the 32nd of 32 completions.

.. list-table::
   :header-rows: 1

   * - variant
     - compressed size a chunk (bytes)
     - bytes a cycle
   * - early: random bytes first
     - 1,974 to 2,114, mean 2,042
     - 5.198
   * - late: random bytes last
     - 1,957 to 2,103, mean 2,036
     - 15.557
   * - compress_2k (noisy text, noise spread evenly)
     - 2,007
     - 7.59
   * - incompressible
     - 4,224
     - 5.198

An engine's output FIFO fills where the output arises. Once it is full, the engine parses only as fast as the collector drains it during that chunk's turn, so the chunk holds the collector for about as long as the engine needs to parse the rest of the chunk. Output that arises early therefore costs the most: the early variant runs at the rate of incompressible data, whose FIFO fills at the same point of the chunk, and the late variant runs at nearly the full rate although its chunks are as large. No data fills the FIFO sooner than incompressible data, whose literals are the largest tokens per input byte, so 5.2 bytes a cycle is about the lowest compress rate.

The probe's cases were not kept in tests/cases, and the bench's figures for compress_2k and incompressible are unchanged.
