Bit-exact Model
===============

The model is a C++17 program that computes, for every block, the token
stream of the match lane and the compressed bytes of the encoder and bit
packer. It follows the sequential algorithm of the specification's sections
"Match lane" and "Encoder and bit packer" line by line, so its tokens and bytes
are the reference that the lane and encoder testbenches compare with. The
model also reports the compression ratio, which the RTL never does.

A block is processed on its own. The 1,024 buckets of eight ways are cleared
at the start of every block, each position reads its bucket before it inserts
itself at way 0, and the positions covered by a match are inserted without
being compared. The longest candidate within ``DIST_MAX`` wins, and of equal
lengths the newest, which is the nearest. The tokens are then coded as one
fixed-Huffman block and packed least significant bit first.

The model has no bucket epoch. Its buckets are simply empty at each block
start, which is the state that the epoch logic and the sweep of the RTL
produce. The model also leaves out everything that changes only the timing of
the lane and the encoder: the bucket bypass, the covered-position squash, the
bank groups and their arbiter, the history writer lead, stalls, token pairing
and the half-rate phase of the packer. None of these may change a token or a
byte, so a testbench that compares the RTL with the model checks them
indirectly.

Building and testing
--------------------

You build the tool with ``make model-bin``. It is compiled with ``g++
-std=c++17 -O2`` and placed at ``build/model/dflc``. The build is redone only
when the content of the sources changes.

``make model-test`` first checks that the committed test cases are exactly
what ``tests/cases/generate.py`` produces, then runs the unit tests in
``model/tests/test_dflc.py``. The unit tests use only the Python standard
library. Every stream that ``dflc`` writes is inflated with zlib (raw Deflate,
``wbits=-15``) and compared byte for byte with its block, and the token stream
is replayed and compared as well. The directed tests are listed below.

.. list-table::
   :header-rows: 1

   * - Test
     - Input and expected tokens
   * - one, two and three-byte blocks
     - literals only, because no position is hashed or no candidate exists
   * - 64 KiB zero block
     - ``L 00``, 254 times ``M 258 1``, then ``M 3 1``
   * - distance 7,920 and 7,921
     - a match at the first, a literal at the second
   * - 258-byte match
     - 300 random bytes twice give ``M 258 300`` and ``M 42 300``
   * - overlap
     - ten equal bytes give ``L 61`` and ``M 9 1``
   * - block end
     - a copy cut by the block end, and no match across blocks
   * - bucket depth
     - a triple found behind seven colliding triples, lost behind eight
   * - tie and length
     - ``abcXabcYabcZ`` gives ``M 3 4`` twice. In ``abcdXabcdYabcZabcdW``
       the nearer of two 4-byte candidates wins over a newer 3-byte one
       (``M 4 9``), and in ``abcdXabcYabcdZ`` the longer, farther candidate
       wins (``M 4 9``).
   * - hash
     - every ``h(p)`` of 4 KiB of text against the formula
   * - code coverage
     - every literal, every length from 3 to 258 and both ends of every
       distance code up to 7,920 occur in the case files
   * - arguments
     - bad arguments and empty files give an error and no output

The tests print one line per test and end with a line ``N passed, M failed``.
The make target fails if any test fails or if ``dflc`` is missing.

Commands
--------

Every command splits each input file into blocks of ``--block`` bytes
(default 65,536, at most 65,536). The last block of a file may be shorter.
Errors go to standard error with the prefix ``dflc:`` and give exit status 2.
An empty file is an error.

.. list-table::
   :header-rows: 1

   * - Command
     - Output
   * - ``dflc tokens FILE [--block N]``
     - the token stream of every block
   * - ``dflc compress FILE --out PREFIX [--block N]``
     - writes block ``i`` to ``PREFIX.i.bin`` and prints one line per block
   * - ``dflc words FILE [--block N]``
     - the packed 64-bit words of every block
   * - ``dflc ratio FILE... [--block N]``
     - original and compressed size and ratio per file and in total
   * - ``dflc hash FILE [--block N] [--count K]``
     - the bucket index of every hashed position, or of the first ``K``
       positions of each block

The testbenches depend on the formats below, so they are kept stable.

Output formats
~~~~~~~~~~~~~~

``tokens`` prints the token text of the specification: ``L xx`` for a literal
in two lowercase hexadecimal digits, ``M len dist`` in decimal, and ``E`` at
the end of every block. Blocks follow each other without any other separator.

``compress`` prints ``index original compressed path`` for each block, for
example ``1 1500 1043 out.1.bin``. Each file holds exactly the raw Deflate
stream of one block, with no header or trailer.

``words`` prints one line ``W data bytes`` per packed word, in the form of the
encoder's ``out_data`` and ``out_bytes`` ports. ``data`` is 16 hexadecimal
digits, most significant first, so stream byte 0 is the last two digits.
After the last word of a block a line ``T total`` gives the compressed length
(``out_total``). The model fills the unused bytes of the last word with zeros.
The specification does not define them, so your testbench should compare only
the first ``bytes`` bytes of that word.

``ratio`` prints ``file original compressed ratio`` for each file and a last
line that starts with ``total``. The ratio is compressed over original bytes
with four decimals.

``hash`` prints ``H p v h`` for each hashed position, where ``v`` is the
24-bit value of the three bytes in hexadecimal and ``h`` the bucket index in
decimal, and ``E`` after each block.

Hash example
~~~~~~~~~~~~

You can use the block ``abracadabra`` (11 bytes) to check a hash unit. The
last two positions are not hashed. The block compresses to the tokens
``L 61 L 62 L 72 L 61 L 63 L 61 L 64 M 4 7 E``, which is 10 bytes.

.. list-table::
   :header-rows: 1

   * - p
     - Bytes
     - v
     - h(p)
   * - 0
     - ``a b r``
     - 0x726261
     - 766
   * - 1
     - ``b r a``
     - 0x617262
     - 568
   * - 2
     - ``r a c``
     - 0x636172
     - 428
   * - 3
     - ``a c a``
     - 0x616361
     - 831
   * - 4
     - ``c a d``
     - 0x646163
     - 125
   * - 5
     - ``a d a``
     - 0x616461
     - 62
   * - 6
     - ``d a b``
     - 0x626164
     - 506
   * - 7
     - ``a b r``
     - 0x726261
     - 766
   * - 8
     - ``b r a``
     - 0x617262
     - 568

For the upper index bits, the bytes 0x12 0x34 0x56 0x78 0x9A 0xBC 0xDE 0xF0
give 410, 38, 705, 341, 824 and 644 at positions 0 to 5.

Inflate helper
~~~~~~~~~~~~~~

``model/tools/inflate_check.py STREAM ORIGINAL [--block N] [--index I]``
inflates one raw Deflate stream, such as the bytes that a testbench collected
from the packer, and compares it with block ``I`` of the original file. It
exits with status 1 if the stream does not inflate, ends early, has bytes
after its final block or differs, and prints the first differing byte.

Test cases
----------

``tests/cases/generate.py`` writes every file in ``tests/cases`` and the list
``MANIFEST.tsv``, whose columns are the file, its block size, its size, its
purpose and the generator. The generator uses its own SplitMix64 generator
with fixed seeds, so the files do not depend on the Python version. Run
``make model-cases`` to write them again after you change the generator, and
commit the files with it. The text is made of invented words and a list of
common English words, and no outside data is used.

.. list-table::
   :header-rows: 1

   * - Files
     - Block size
     - Use
   * - ``rate_*.bin``
     - 65,536
     - rate corpus, 256 KiB each: zeros, long repeats, text, records,
       incompressible data and two mixes
   * - ``edge_*.bin``
     - 1 to 65,536
     - block sizes, maximum distance, maximum length, overlap, block end,
       bucket collisions and every match length
   * - ``ci_*.bin``
     - 100 to 2,000
     - short frames of 100 bytes to 4 KiB for a fast testbench

The edge files come with expected tokens at chosen positions, which the unit
tests check. For example, ``edge_distance.bin`` must give a match of distance
7,920 at position 7,920 of block 0 and a literal at position 7,921 of block 1.
