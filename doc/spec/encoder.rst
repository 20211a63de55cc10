Deflate Encoder and Bit Packer
==============================

Each lane feeds its own encoder (``dfl_encoder``). The encoder turns the
lane's tokens into fixed-Huffman codes at up to one token per core cycle,
joins consecutive tokens into pairs, and hands one pair per half-rate cycle to
the bit packer (``dfl_packer``). The packer appends the pairs to the bit
stream and emits 64-bit words into a buffer of two block RAMs, from which the
slot writer reads them. Ports are listed in the interface document, section
"Encoder and packer".

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - Work
   * - input
     - core
     - registers the token, because the lane may drive it from distributed
       RAM, with a spare register for the token of a stall cycle so that
       ``tok_ready`` comes straight from a flip-flop
   * - symbol
     - core
     - looks up the literal, length and distance codes of one token
   * - code
     - core
     - joins the fields into one code of up to 29 bits and puts the 3-bit
       block header in front of the first token of a block
   * - pair
     - core
     - holds the first token of a pair and joins the second to it
   * - launch
     - core
     - presents one pair to the packer for two core cycles
   * - pack
     - half rate
     - shifts the pair in behind the bits already held and emits each full
       word
   * - buffer
     - core
     - writes each word into the buffer and reads it back for the slot
       writer

The token input is ready in every cycle while the stages behind it can move,
so a lane that sends a token per cycle is held back only at block ends and
when the buffer is nearly full. Without output stalls the testbench measures
24 held cycles over sixteen 1-byte blocks and none over the 17,735 tokens of
``edge_block_64k.bin``.

Codes
-----

The stream of a block starts with BFINAL 1 and BTYPE 01 (bits ``1, 1, 0`` in
sending order), which is followed by one code per token and the end-of-block
code. Bits are packed least significant first. Huffman codes are reversed
before packing so that their most significant bit is sent first, and extra
bits are packed as they are. The last word is padded with zero bits to a byte.

.. list-table:: Fixed literal and length codes
   :header-rows: 1

   * - Symbol
     - Bits
     - Code before reversal
   * - 0 to 143 (literal)
     - 8
     - 0x30 + symbol
   * - 144 to 255 (literal)
     - 9
     - 0x190 + symbol - 144
   * - 256 (end of block) to 279 (lengths 3 to 114)
     - 7
     - symbol - 256
   * - 280 to 285 (lengths 115 to 258)
     - 8
     - 0xC0 + symbol - 280

A distance code is its 5-bit symbol number, reversed. The encoder computes
length and distance symbols arithmetically instead of from tables, as below.
Both rules give the symbols and extra bits of RFC 1951, section 3.2.5.

.. list-table:: Symbol arithmetic
   :header-rows: 1

   * - Field
     - Rule
   * - length, ``m = len - 3``
     - ``m`` below 8 gives symbol ``257 + m`` without extra bits. Length 258
       gives symbol 285 without extra bits. Otherwise, with ``t`` the position
       of the top set bit of ``m``, there are ``e = t - 2`` extra bits, the
       symbol is ``265 + 4 (e - 1) + ((m >> e) & 3)`` and the extra bits are
       the low ``e`` bits of ``m``.
   * - distance, ``d = dist - 1``
     - ``d`` below 4 is the symbol itself without extra bits. Otherwise, with
       ``t`` the position of the top set bit of ``d``, there are ``t - 1``
       extra bits, the symbol is ``2t + ((d >> (t - 1)) & 1)`` and the extra
       bits are the low ``t - 1`` bits of ``d``.

The longest code is a match of length 131 to 257 at a distance of 6,145 or
more: 8 bits of length symbol, 5 extra bits, 5 bits of distance symbol and
11 extra bits, 29 bits in all. ``tok_dist`` has 13 bits, so distance symbols
26 to 29 never occur.

Pairing rule
------------

Tokens are paired in their order within a block: tokens 0 and 1, tokens 2 and
3, and so on, with the end-of-block token counted as a token. The header
travels with token 0. When a block has an odd number of tokens, the end code
travels alone. A pair never holds tokens of two blocks. The largest pair is
the header, two 29-bit matches and nothing else, 61 bits, which fits the
62-bit pair field.

After the pair that closes a block, the encoder leaves the next half-rate
cycle empty. The packer uses it to emit the partly filled last word when the
closing pair also filled a whole word. The cost is one half-rate cycle per
block.

Half-rate boundary
------------------

The packer has its own clock and phase ports (``clk_half`` and ``phase``),
driven by the divider wrapper ``dfl_clock_div2`` inside the encoder.

.. list-table::
   :header-rows: 1

   * - View
     - ``clk_half``
     - ``phase``
   * - ASIC
     - core clock divided by two, low while ``rst_n`` is low
     - tied to 1
   * - FPGA
     - the core clock
     - 1 in every second core cycle, used as the packer's clock enable

In both views the packer takes its input on the core edge that ends a cycle
with ``phase`` high (FPGA), which is the rising edge of ``clk_half`` (ASIC).
The encoder keeps its own copy of the divider flip-flop, which leaves reset
on the same edge, and changes the pair only on the other edges. Every pair is
therefore held for two core cycles, starting in the cycle with ``phase``
high, and the packer outputs are held for two core cycles in the same way.
The core side reads them only in the first of the two. Every path across the
boundary is a single-cycle path of the core clock, and no multicycle or false
path is declared. On the FPGA the packer meets the full core clock.

The packer reset is the core reset delayed by two core cycles. On the ASIC
the divided clock stops while the core reset is asserted, so the packer
would otherwise never see its reset. With the delay, the first rising edge of
``clk_half`` after a core reset still finds the packer reset asserted, and
the packer is reset before the first pair arrives. The core side ignores the
packer outputs until then, because it writes only in cycles that follow that
edge.

Buffer and flow control
-----------------------

The buffer holds 512 words in two ``dfl_sram_dp`` of 512 by 34 bits, one
block RAM each on the FPGA in pseudo dual-port mode. Port A only writes and
port B only reads. The lower RAM holds bits 33 to 0 of a word. The upper RAM
holds bits 63 to 34, the byte count minus 1 and the last-word flag.

The encoder launches a pair only while at most 508 words are waiting to be
read. At the time of that decision up to one word from the previous pair is
still on its way, and the new pair can add two (a full word and the last
partial word), so the buffer never holds more than 511 words. The read
address therefore equals the write address only when the buffer is empty, and
no read ever meets a write to the same word.

A word is written in the core cycle after the packer emits it and can be read
in any later cycle. The output stage reads ahead into a queue of four entries
(distributed RAM on the FPGA), enough to cover the read latency of two
cycles, so words leave at one per core cycle while ``out_ready`` stays high.
That is 400 MB/s at 50 MHz, twice the most the packer can produce.

``out_total`` is formed at the output from the count of words already sent
in the block and ``out_bytes`` of the last word.

Two outputs tell the slot writer when a burst can start: ``out_count`` (10 bits) is the number of words held in the
buffer and the output queue, and ``out_ending`` is high while the last word
of a block is among them. Once ``out_count`` is 8 or more, or ``out_ending``
is high, the words up to the eighth or to the end of the block follow at up
to one per cycle.

Resources
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Out-of-context result
   * - LUTs (TRELLIS_COMB, with carry and RAM cells)
     - about 1,500
     - 1,640
   * - block RAMs
     - 2
     - 2
   * - multipliers
     - 0
     - 0
   * - fmax on the core clock
     - 67 MHz
     - 93 MHz

The encoder is about 9 % above its budget. The spare input register costs
about 60 LUTs, which buys a registered ``tok_ready`` at the boundary to the
lane. The packer takes about 640 LUT4s,
most of them in the shifter that places a 62-bit pair at any of 64 bit
positions. A packer that emits 32-bit halves would need a shifter of only 32
positions, at the price of more complex handling of block ends, and is the
first change to try if the device fills up.

Verification
------------

The development testbench ``tb/encoder_smoke`` runs the encoder alone under
Icarus Verilog in three views: ASIC wrappers, FPGA wrappers with the DP16KD
model of the unit testbench, and the FPGA divider with the behavioral RAM
(``fpga-clock``). It reads token files from ``dflc tokens``, applies random
stalls on both sides and compares every output word and block total with
``dflc words``. It also inflates every block with
Python's zlib (raw Deflate, ``wbits=-15``) and compares the result with the
input. A synthetic token file reaches every length symbol, both ends of every
distance symbol and distance 8,191. Its expected stream comes from a small
Python encoder in the testbench, which is first checked against ``dflc`` on
every case file. Run it with ``make encoder-smoke``. ``make encoder-ooc``
times the encoder alone.

All three views pass (52 runs each). The testbench does not reset the
encoder in mid-block. The unit testbench of the project does, and its
planted-fault plan, run on the unmodified encoder in the ASIC view under
Verilator, passed all 105 runs.
