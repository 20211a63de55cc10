Out-of-Context Timing of the MAC
================================

The MAC logic (``dfl_mac_core``, without the RGMII I/O cells, which need
pads) was timed alone with ``make mac-ooc``. That runs ``flow/ooc.sh`` for
the LFE5U-85F, speed grade 8, CABGA756, seed 1, ``--placer static``, with
yosys 0.69 and nextpnr-ecp5 0.11.1. The targets are a third above each
clock: 167 MHz for ``rx``, ``mem125`` and ``txc``, and 67 MHz for ``core``,
which carries only the pointer crossings and the trace event FIFOs. The
script judges every clock at 167 MHz, so ``make mac-ooc`` judges its report
again with the core target.

First run
---------

The first netlist met neither main clock:

.. code-block:: text

   fmax: clk_mem125                        83.40 MHz against 167.00 MHz MISSED
   fmax: clk_rx                            90.88 MHz against 167.00 MHz MISSED
   fmax: clk_txc                          254.91 MHz against 167.00 MHz met
   util: TRELLIS_COMB    5832 / 83640

Its critical paths were long combinational decisions written as one cycle:
the whole header judgement of an input frame (sequence, order, length,
credit and buffer room compared and prioritized in the cycle after the last
header byte), the transmit byte choice from a block RAM output through a
38-way multiplexer into the CRC and the pin register, and the slot size
arithmetic of the output ring. The first attempt to time the whole
``dfl_mac_top`` failed in packing (``DELAYG ... must be connected directly to
top level input or output``), which is why the I/O cells now sit in
``dfl_rgmii_pins`` outside the timed core.

Fixes
-----

Each run below changed the RTL and passed every test of ``make mac-tb``
before it was timed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - mem125 (MHz)
     - rx (MHz)
     - LUTs
   * - 1
     - first netlist
     - 83.4
     - 90.9
     - 5,832
   * - 2
     - header judged a cycle later, one output register before the pins,
       slot arithmetic registered
     - 93.6
     - 88.8
     - 5,831
   * - 3
     - header judged over three cycles with the payload delayed to match,
       frame positions derived in registers
     - 117.5
     - 120.0
     - 5,903
   * - 4
     - output data check and the writes-busy flag registered
     - 121.0
     - 125.2
     - 5,833
   * - 5
     - end-of-frame checks and the frame-fit check registered
     - 114.6
     - 138.1
     - 5,893
   * - 6
     - burst down-counter, header class bits registered
     - 125.8
     - 119.6
     - 5,846
   * - 7
     - prefix, payload and FCS bytes shifted out of registers, one flag per
       frame part
     - 126.2
     - 133.5
     - 5,887
   * - 8
     - spool requests staged in a register
     - 124.9
     - 144.1
     - 5,830
   * - 9
     - input records loaded into registers, frame fields taken a cycle
       behind the queue
     - 114.2
     - 153.3
     - 5,876
   * - 10
     - transmit link flag and marker room registered
     - 137.3
     - 156.8
     - 5,919
   * - 11
     - slot, sent-queue and tag checks registered, record check registered
     - 145.3
     - 153.1
     - 5,929
   * - 12
     - next transmit frame chosen a cycle ahead, marker match registered
     - 155.7
     - 159.9
     - 5,955
   * - 13
     - last-burst flag and credit growth check registered
     - 135.3
     - 156.8
     - 5,965
   * - 14
     - byte strobe and payload count registered, 10/100 toggle moved
     - 157.8
     - 172.0
     - 5,930
   * - 15
     - transmit beats read through a second register
     - 177.1
     - 156.1
     - 5,905
   * - 16
     - end of the receive drain registered
     - 139.3
     - 161.9
     - 5,960
   * - 17
     - source and header capture windows opened a byte ahead
     - 170.4
     - 162.1
     - 6,031
   * - 18
     - freed-space step registered before the credit count
     - 156.2
     - 165.4
     - 6,032

Runs 13 and 15 show how much of the spread is placement. Run 13 changed
nothing on the ``mem125`` path that got slower, and run 15 changed nothing
on the ``rx`` path. The last paths are control decisions of five to seven
LUTs whose routing is 70 to 85 % of the delay, for example in run 16:

.. code-block:: text

   path: posedge clk_mem125 -> posedge clk_mem125 7.18 ns, logic 0.72 ns
   path: posedge clk_rx -> posedge clk_rx 6.18 ns, logic 1.08 ns

Final sources on three seeds
----------------------------

Run 18 was taken back. On seeds 2 and 3 it gave 122.6 and 161.7 MHz for
``mem125`` and 183.2 and 163.3 MHz for ``rx``, worse than run 17 on the
clock that it did not touch. The final sources are those of run 17 (commit
"Open the source and header capture windows a byte ahead"), run with
``make mac-ooc MAC_SEED=N``:

.. list-table::
   :header-rows: 1

   * - Seed
     - mem125 (MHz)
     - rx (MHz)
     - txc (MHz)
     - core (MHz)
   * - 1
     - 170.4
     - 162.1 (missed)
     - 244.3
     - 199.7
   * - 2
     - 170.4
     - 167.6
     - 255.7
     - 205.9
   * - 3
     - 160.0 (missed)
     - 167.5
     - 270.9
     - 206.4

Seed 2 meets every clock. On the committed seed 1 ``rx`` misses by 3 %, and
on seed 3 ``mem125`` misses by 4 %.
Every run used 4 DP16KD and no MULT18X18D.

Abort request
-------------

The receive side was changed for the specification's abort rules: the
host's abort request (code 11), a bad FCS on a frame of any type, link loss
and a receive reset without an open stream, the header checks ahead of the
FCS, and ``in_commit`` held still during an abort. The output ring reader
now ignores an acknowledge beyond the slots it has sent, with the distance
and the slot count registered a cycle ahead of the check.

The first version took the acknowledge in the cycle after the frame end, as
before, but behind a longer chain of end-of-frame decisions. Seed 1 gave
159.4 MHz for ``rx`` and 147.0 MHz for ``mem125``, and a second version that
only flattened the chain gave 153.3 MHz for ``rx``. Its worst ``rx`` path
ran from the frame class into the enables of the acknowledge registers:

.. code-block:: text

   path: posedge clk_rx -> posedge clk_rx 6.53 ns
         routing   0.760 u_rx.ours_LUT4_Z_D_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_DI_LUT4_Z

The committed version takes a good acknowledge one cycle later, from a
single flag, and classes the other frame types while the header is judged.
It passes all 19 tests of ``make mac-tb``. It was run with ``make mac-ooc``
on seeds 1 to 3 and compared with the sources of run 17:

.. list-table::
   :header-rows: 1

   * - Seed
     - mem125 before (MHz)
     - mem125 after (MHz)
     - rx before (MHz)
     - rx after (MHz)
   * - 1
     - 170.4
     - 171.1
     - 162.1
     - 163.9
   * - 2
     - 170.4
     - 162.2
     - 167.6
     - 163.8
   * - 3
     - 160.0
     - 156.4
     - 167.5
     - 154.9

The core now takes 6,130 TRELLIS_COMB and 4,732 flip-flops. On seed 1 both
clocks gained a little, but seeds 2 and 3 lost up to 7 % on ``rx``, so no
seed meets every clock now. The worst paths of the three seeds end at
``u_reader.frame_fits`` and ``u_reader.sent_tail`` and in the ``tx`` link
synchronizer for ``mem125``, and at ``u_rx.drain_code``, the header
verdict and the frame class for ``rx``. The ``drain_code`` path passes the
new abort request choice. It was not pipelined, because a later abort
decision needs its own testing, and the change is left at this state.

Full-device fixes
-----------------

Place and route 05 of the full design failed on MAC paths that came from
the transmit reset copy and from the input ring port's up flags, and run 06
then failed on the acknowledge distance of the reader and on the receive
abort choice. The fixes of both runs were timed here with the sources of
each commit, seeds 1 to 3 run side by side:

.. list-table::
   :header-rows: 1

   * - Sources
     - mem125, seeds 1, 2, 3 (MHz)
     - rx, seeds 1, 2, 3 (MHz)
     - LUTs
   * - abort request (section above)
     - 171.1, 162.2, 156.4
     - 163.9, 163.8, 154.9
     - 6,130
   * - ``adf4fe4``: reset off ``byte_ready``, park and port flags registered
     - 172.5, 162.2, 162.5
     - 162.7, 159.6, 161.4
     - 6,125
   * - ``82c68ef``: abort choice from flags, reader distance, sent flag and
       descriptor check registered, split Gray decode, credit step
       registered
     - 166.2, 170.7, 176.4
     - 163.0, 165.5, 165.7
     - 6,142

The ``82c68ef`` sources take 4,842 flip-flops. The worst ``rx`` paths of
its three seeds are 6.04 to 6.14 ns against 5.99 ns: the MDIO link view into
the abort choice (seed 1) and the ring writer's tail and read start (seeds
2 and 3). The worst ``mem125`` path of seed 1 runs from the frame queue's
read pointer through the distributed RAM into the framer's stream check.

One more change was tried on top of ``82c68ef``: the link view registered in
``dfl_mac_core`` and the flush decision taken from the abort flags instead
of the abort code. It removed 58 LUTs, but all three seeds got slower
(``mem125`` 154.6, 165.3 and 159.7 MHz, ``rx`` 139.7, 160.1 and 152.5 MHz),
with worst paths in logic it did not touch (the header class and the
reader's tag count). It was taken back. A second change, which kept the
ring writer's ``head != tail`` in a register for its read start (the worst
``rx`` path of seeds 2 and 3), passed all 19 MAC tests but gave 175.0 and
153.1 MHz for ``mem125`` and 156.8 and 164.6 MHz for ``rx`` on seeds 1 and
2, and was taken back too. The spread between seeds of one netlist, up to
10 %, is larger than what any of these changes moves, and the worst ``rx``
paths of the seeds lie in different parts of the receive side, each 1 to
3 % over the target.

Size
----

The core takes 6,031 TRELLIS_COMB and 4,628 flip-flops, against the plan's
3,500 LUTs. A synthesis that keeps the hierarchy gives this
split, in LUT4 plus two per CCU2C and per DPR16X4:

.. list-table::
   :header-rows: 1

   * - Module
     - LUTs
   * - ``dfl_mac_rx`` (header checks, stream state, payload beats)
     - 1,345
   * - ``dfl_mac_tx`` (framer, prefix shift register)
     - 980
   * - ``dfl_ring_reader``
     - 918
   * - ``dfl_mac_rx_regs`` and ``dfl_mac_tx_regs``
     - 844
   * - ``dfl_ring_writer``
     - 432
   * - crossings, MDIO, RGMII, CRC and glue
     - 822

The split was taken on the sources of run 16. The registers take 844 LUTs
for eight 32-bit counters and two 16-word read multiplexers. The pipelining
of the fixes above added about 200 LUTs and 800 flip-flops.

Not met, not checked
--------------------

- With the sources of ``82c68ef``, ``rx`` misses 167 MHz on every seed
  (163.0, 165.5 and 165.7 MHz) and ``mem125`` on seed 1 (166.2 MHz). No
  seed meets both clocks, so the target of two seeds is not met.
- The LUT count is 72 % over the plan's figure.
- The RGMII I/O cells (``dfl_rgmii_pins``) are not in these runs. Their
  timing belongs to the routed top level.
- The crossing check of the flow (``flow/cdc_report.py``) was run once by
  hand on the seed-1 netlist of run 16, routed again with
  ``--detailed-timing-report`` and an LPF that names the four clocks. Every
  bit that crosses between two of the MAC's clocks is a synchronizer or
  data held under a handshake, and the worst routed crossing is 1.64 ns:

  .. code-block:: text

     cdc: clk_rx       clk_mem125   held data              225      1.63      5.99
     cdc: clk_rx       clk_mem125   synchronizer             6      1.12      5.99
     cdc: clk_mem125   clk_txc      synchronizer             2      0.92      5.99
     cdc: 8194 crossing bits, 4438 error(s)

  All 4,438 errors start at an input port. Out of context a port has no
  clock, so the check cannot tell them from real crossings, and the result
  is not a pass. The check on the routed top level decides.

After the defect fixes of release 1.1
-------------------------------------

The MAC was timed again on commit ``59f0164``, which adds the slot error
and skip, the SDRAM contents loss, the bad-record handshake, the transmit
report to ``rx``, the PHY interrupt poll and the speed change between
frames. The same flow ran on seeds 1 to 3 (``make mac-ooc`` for seed 1,
``flow/ooc.sh`` by hand for seeds 2 and 3).

.. list-table::
   :header-rows: 1

   * - Sources
     - Seed
     - mem125 (MHz)
     - rx (MHz)
     - LUTs
     - Flip-flops
   * - ``82c68ef``
     - 1 to 3
     - 166.2 to 176.4
     - 163.0 to 165.7
     - 
     - 
   * - ``59f0164``
     - 1
     - 160.4
     - 157.2
     - 6,867
     - 5,447
   * - ``59f0164``
     - 2
     - 151.8
     - 148.4
     - 
     - 
   * - ``59f0164``
     - 3
     - 166.2
     - 146.5
     - 
     - 

   * - ``d48e22a``
     - 1 to 3
     - 137.9 to 166.2
     - 149.2 to 155.1
     -
     -
   * - ``9518b47``
     - 1 to 3
     - 139.2 to 160.6
     - 135.1 to 149.5
     -
     -

Both clocks lost 6 to 17 MHz on every seed and still clear the 125 MHz of
the device. On seed 2 the worst ``rx`` path runs inside the ring writer,
from its buffer read pointer to the enable of the write data register,
logic that the change did not touch, so the loss comes from placement
around the added registers rather than from a longer decision. No attempt
to recover it was made, and the 167 MHz target stays missed.

``make mac-ooc`` ran again on ``d48e22a``, the integrated RTL of release 1.1
before the output ring reader's port hold, and on ``9518b47``, which adds it.
``rx`` is not touched by the hold, yet it came out lower on two of the three
seeds, which points to placement. Release 1.1 carries the RTL of
``9518b47``, and its MAC misses 167 MHz on both clocks.
