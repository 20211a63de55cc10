Compression Ratio of the Rate Corpus
====================================

The ratios below were produced by ``make model-ratio``, which runs ``dflc
ratio --block 65536`` on the seven files of the rate corpus. The model sources
(``model/*.cpp``, ``model/dfl_model.hpp``) were those of commit
``cf4ec056b59d98c3cce5a1ffb3b40a502502a22d``, and the corpus was that of
commit ``6733ffea5c45e3a9c6195bf239a8bd25867250cf``. Every file is 262,144
bytes in four 64 KiB blocks. The ratio is compressed over original size, so
lower is better.

.. code-block:: text

   tests/cases/rate_random.bin 262144 276440 1.0545
   tests/cases/rate_zero.bin 262144 1668 0.0064
   total 1835008 914869 0.4986

.. list-table::
   :header-rows: 1

   * - File
     - Compressed bytes
     - Ratio
     - Literals
     - Matches
     - Mean match length
   * - ``rate_zero.bin``
     - 1,668
     - 0.0064
     - 4
     - 1,020
     - 257.0
   * - ``rate_repeat.bin``
     - 104,941
     - 0.4003
     - 97,929
     - 676
     - 242.9
   * - ``rate_text.bin``
     - 153,967
     - 0.5873
     - 26,173
     - 51,230
     - 4.6
   * - ``rate_records.bin``
     - 99,475
     - 0.3795
     - 25,164
     - 29,433
     - 8.1
   * - ``rate_random.bin``
     - 276,440
     - 1.0545
     - 261,874
     - 90
     - 3.0
   * - ``rate_mix_coarse.bin``
     - 129,743
     - 0.4949
     - 88,130
     - 15,414
     - 11.3
   * - ``rate_mix_fine.bin``
     - 148,635
     - 0.5670
     - 97,194
     - 19,355
     - 8.5
   * - total
     - 914,869
     - 0.4986
     -
     -
     -

The literal and match counts were taken from ``dflc tokens`` on the same files
with the same block size. They matter for the lane rate runs, because every
literal and every emitted match costs the lane a compare, while covered
positions only hash and insert.

Incompressible data grows by 5.45 %, not the 12.5 % of the worst case,
because only literals 144 to 255 take 9 bits. The 90 matches in
``rate_random.bin`` are chance repeats of three bytes. In ``rate_repeat.bin``
most literals come from the phrases themselves and from the stretches whose
period exceeds ``DIST_MAX``.

The ratios were not compared with another compressor, and no figure here
comes from the RTL.
