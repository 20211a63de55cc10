Clock and Reset Plan
====================

The prototype has five clock domains and six reset domains. The 25 MHz
oscillator feeds one PLL, which makes the core clock, the SDRAM and transmit
clock and the two forwarded clocks. The PHY receive clock and the bridge clock
come from outside. Every reset is sequenced in the ``ref`` domain by
``dfl_reset`` and applied in each domain by its own ``dfl_reset_sync``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Net
     - Frequency
     - Source
     - Users
   * - ``ref``
     - ``clk_ref``
     - 25 MHz
     - oscillator on LLC_GPLL0T_IN
     - PLL, reset sequencer, clock-loss watchdogs, LEDs, real-time ticks
   * - ``core``
     - ``clk_core``
     - 50 MHz
     - PLL CLKOS3
     - engine, trace front end, register targets 1 and 2
   * - ``mem125``
     - ``clk_mem125``
     - 125 MHz
     - PLL CLKOP, also the PLL feedback
     - SDRAM controller and arbiter, trace writer, MAC transmit
   * - ``sdram_clk``
     - ``clk_sdram``
     - 125 MHz, shifted
     - PLL CLKOS
     - the two SDRAM clock pins, through ODDRX1F only
   * - ``txc``
     - ``clk_txc``
     - 125 MHz, 90 degrees late
     - PLL CLKOS2
     - the RGMII TXC pin through ODDRX1F, and the speed bridge of the MAC
       transmit side
   * - ``rx``
     - ``rgmii_rxc``
     - 125 MHz (25 and 2.5 MHz at the lower speeds)
     - PHY, on PCLKT3_0
     - MAC receive
   * - ``usb``
     - ``usb_clk``
     - 100 MHz
     - bridge chip, on PCLKT0_0
     - USB bridge and register-bus host port

The LPF gives every clock its ``FREQUENCY``. The SDRAM clock drives only
ODDRX1F cells, so nextpnr reports that it has no interior paths.

PLL settings
~~~~~~~~~~~~

``dfl_pll`` holds one EHXPLLL. With CLKI_DIV 1 and CLKFB_DIV 5 and the feedback
taken from CLKOP, the PLL locks CLKOP to 5 x 25 = 125 MHz. CLKOP_DIV is 4, so
the VCO runs at 500 MHz, inside the 400 to 800 MHz range of the device. Each
output divides the VCO, and one CPHASE step is one VCO period (2 ns):

.. list-table::
   :header-rows: 1

   * - Output
     - Divider
     - CPHASE
     - Frequency
     - Phase against ``mem125``
   * - CLKOP
     - 4
     - 3
     - 125 MHz
     - 0
   * - CLKOS
     - 4
     - 5, with FPHASE 0
     - 125 MHz
     - 4 ns (180 degrees)
   * - CLKOS2
     - 4
     - 4
     - 125 MHz
     - 2 ns (90 degrees)
   * - CLKOS3
     - 10
     - 9
     - 50 MHz
     - 0

The SDRAM clock shift comes from the read-capture budget. The SDRAM
specification puts it at 5.0 ns, the middle of the read window, but the
interface timing of the routed design (run record "Interface Timing 3")
fails read setup by 0.073 ns at that shift and passes at 4.0 ns, with 0.927 ns of read
setup and 1.147 ns of command setup. The shift is therefore 4.0 ns (CPHASE 5,
FPHASE 0). You set the static shift with the ``SDRAM_CPHASE`` and
``SDRAM_FPHASE`` parameters of ``dfl_pll``. An FPHASE step is one eighth of a
VCO period (0.25 ns). From release 1.2 the PLL has ``DPHASE_SOURCE``
``ENABLED`` and ``dfl_knobs`` can step CLKOS at run time from that static
shift in the same 0.25 ns steps (Run-Time Knobs). The PLL is reset only with
``ref``, so the moved phase holds through every other reset.

Crossings
~~~~~~~~~

Every crossing between two clock nets is treated as asynchronous, even between
two PLL outputs, because nextpnr's ``set_false_path`` has no effect and a
synchronous crossing would need its own proof. nextpnr times each clock alone
and only reports the worst path of each pair of clocks.
``flow/cdc_report.py`` therefore finds every crossing in the synthesized
netlist, takes the routed delay of each connection from the routed design,
and gives each crossing a class with the bound that its routed delay must
meet. ``make pnr`` runs it on the committed seed and fails on any error.

.. list-table:: Crossing classes
   :header-rows: 1

   * - Class
     - How the receiving flop is recognised
     - Routed figure and bound
   * - synchronizer
     - output name ends in ``_cdc_meta``, data input straight from a flop
       of the other domain, with no logic or enable ahead of it
     - delay below one period of the receiving clock
   * - Gray pointer
     - a synchronizer whose source flops are ``src_gray`` of
       ``dfl_cdc_gray``
     - skew between the bits of one pointer below one period of the
       receiving clock
   * - handshake data
     - output name ends in ``_cdc_data``
     - delay below one period of the receiving clock
   * - held data
     - data input straight from a flop of the other domain, enable only
       from its own domain
     - delay below one period of the receiving clock
   * - FIFO memory
     - reads LUT RAM written in the other domain
     - delay from the RAM, with 0.4 for each LUT, below two periods of the
       receiving clock
   * - block RAM FIFO
     - DP16KD written on one clock and read on the other
     - no routed figure, the FIFO must have a Gray pointer that crosses
       the same way
   * - pin synchronizer
     - a synchronizer fed from a pin or the PLL lock
     - none, the source has no clock
   * - asynchronous reset
     - asynchronous set or clear from another domain
     - none for the assertion, which comes only while the clock is stopped
       or both sides are held, and the release is synchronous

The bounds follow from the receiving side. A synchronizer, a handshake tag and
a Gray pointer are taken through at least two flops of the receiving clock, so
a word that was launched with its tag or pointer and settles within one
receiving period is stable before it is used. A Gray pointer may change one
bit per source cycle, and it is read correctly as long as its bits arrive
within one receiving period of each other. A FIFO word is written at least two
receiving cycles before its write pointer reaches the reader.

Any crossing that fits no class is an error (``UNSYNCHRONIZED``), and so is a
first synchronizer flop that feeds more than its second flop, a source clock
that the LPF does not name, and a timed class whose routed delay cannot be
found. The script also fails when the report lacks its detailed net timings
or critical paths, or when nextpnr cannot load the routed design.

Held words in simulation
~~~~~~~~~~~~~~~~~~~~~~~~

The handshake data and held data classes are safe only if the source keeps
its word still from the cycle in which the receiving side may take it until it
has taken it. The netlist cannot show that, so the top-level testbench checks
it. ``tb/top/held_data_check.v`` binds a ``held_word_check`` to both words of
every ``dfl_cdc_handshake`` (the request ``src_request`` and the response
``dst_response``). The check runs on the source clock and flags a change of
the word while it is held:

.. list-table::
   :header-rows: 1

   * - Word
     - Held while
   * - ``src_request``
     - ``src_tag`` differs from ``dst_tag``, that is from the new request tag
       until the destination has copied the word
   * - ``dst_response``
     - ``dst_ack_tag`` differs from ``src_ack_seen``, that is from the new
       acknowledge tag until the source has passed the edge at which it copies
       the word

No word check runs while either side of the crossing is in reset. The side
that did not reset can still take a word in the cycles before it follows, so
a second check, ``held_transfer_check``, is bound to both directions of every
handshake and runs through resets. It keeps a record of the last word issued
and its tag, which no reset clears, and compares every take with it:

.. list-table::
   :header-rows: 1

   * - Direction
     - Issued
     - Taken
   * - request
     - ``src_req_data`` when the source accepts it, with the new ``src_tag``
     - ``src_request`` when the destination copies it, with ``dst_req_tag``
   * - response
     - ``dst_rsp_data`` when the destination accepts it, with ``dst_tag``
     - ``dst_response`` when the source copies it, with ``src_ack_tag``,
       and every acknowledge of a cancelled request without its word

A take is an error when its tag is not the one issued, when its word differs
from the word issued, or when no word is outstanding. A word is outstanding
from its issue until it is taken or until both sides have been in reset at the
same time.

Every RTL build of the top-level testbench includes the checks, and each test
fails at its end when a held word has changed (``held_data_errors`` of the
harness) or a take was wrong (``held_transfer_errors``). The log line of the
end of a test gives the number of held words and transfers taken, and the
number of nonzero words taken after the issuing side had gone down, which is
the case in which a word cleared by that reset would show. The test
``held_data_planted`` flips a bit of the request word of the trace target's
crossing while the request is in flight and passes only if both checks flag
it. It is part of ``make top-tb-short``. The test
``held_transfer_tx_resets`` resets ``tx`` 24 times, 10 to 22 us apart, while
blocks are sent, so that transmit reports are crossing to ``rx`` when the
resets land. It fails as not reached unless at least three nonzero words of
any handshake were taken after their issuing side went down. In the coverage
run of ``c0f357d`` all seven such words were transmit reports. The checks are not run on the
netlist, whose crossings have no module boundary left to bind to.

``make held-data-list`` (a CI step) lists every crossing of the synthesized
netlist in the two classes by the register that launches it, with the module
of that register from its source location, and fails when a launching
register has no bound check or a check matches no crossing. It judges the
same list once more against a copy of the checker with both response checks
left out, and fails unless that copy is refused (about 40 s in all). In the
CI run of commit ``a2c2fd5``, whose RTL is that of release 1.4, it found 794
crossing bits in 18 groups, all launched by ``src_request`` or
``dst_response`` of a handshake crossing, except for one. The MDIO input pin
(``phy_mdio``) is taken as held data by the MDIO receive register, and it is
listed as exempt because the PHY, not a register of the design, holds it
around the clock edge.

Reading the crossing table
~~~~~~~~~~~~~~~~~~~~~~~~~~

The script prints one line for each receiving register, as in this line of
the committed seed at the freeze.

.. code-block:: text

   cdc: from       to         class              bits  figure ns  bound ns  verdict register
   cdc: clk_core   clk_mem125 Gray pointer          5   0.22 skew      8.00  ok      u_sdram.u_spool.u_out_wr.g_write.u_data.u_wr_ptr.u_sync.sync_cdc_meta

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - from, to
     - clock net of the source and of the receiving register, or ``async``
       for a pin
   * - class
     - class from the table above
   * - bits
     - crossing bits into the register
   * - figure ns
     - worst routed delay of the bits, or the skew between them for a Gray
       pointer, ``untimed`` for a class without a bound
   * - bound ns
     - the limit that the figure must stay below, ``none`` for a class
       without a bound
   * - verdict
     - ``ok`` or ``ERROR``, with an ``ERROR`` line below the table that
       names the source, the receiving pin and the reason
   * - register
     - receiving register, without its bit index and the names that
       synthesis adds

``--list`` writes every crossing bit to a tab-separated file with the same
fields. The delays come from nextpnr's routed delay of each connection plus
0.4 for each LUT on the path, so they are estimates of the routed path and
not a timing analysis. Block RAM contents and reset nets on the global
network have no routed figure.

.. list-table:: Crossings of the shell
   :header-rows: 1

   * - From
     - To
     - Signal
     - Mechanism
     - Module
   * - pins
     - ``ref``
     - reset pin, PLL lock
     - two-flop synchronizer
     - ``dfl_reset``
   * - ``ref``
     - every other domain
     - reset hold
     - two-flop synchronizer, then park and reset flops
     - ``dfl_reset_sync``
   * - ``ref``
     - every other domain
     - clock stopped
     - asynchronous set of the same four flops
     - ``dfl_reset_sync``
   * - ``rx``, ``usb``
     - ``ref``
     - bit 3 of a free-running divider
     - two-flop synchronizer and edge detector
     - ``dfl_clock_watchdog``
   * - ``usb``
     - ``ref``
     - reset request toggles
     - two-flop synchronizer and edge detector
     - ``dfl_reset``
   * - ``ref``
     - ``usb``
     - reset, clock and PLL status, loss toggles
     - two-flop synchronizers, each from a flop
     - ``dfl_regbus_host``
   * - pins
     - ``usb``
     - bridge GPIO
     - two-flop synchronizer
     - ``dfl_regbus_host``
   * - ``usb``
     - ``core``, ``mem``, ``tx``, ``rx``
     - register requests and responses
     - ``dfl_cdc_handshake`` with a tag, one per target
     - ``dfl_regbus_host``
   * - ``rx``, ``core``, ``usb``
     - ``mem``
     - spool requests, write data, read data
     - ``dfl_cdc_fifo``
     - ``dfl_spool_port``
   * - ``mem``
     - ``rx``, ``core``, ``usb``
     - write acknowledges
     - ``dfl_cdc_gray`` count
     - ``dfl_spool_port``
   * - ``core``
     - ``mem``
     - trace records
     - ``dfl_cdc_fifo``
     - ``dfl_trace_unit``
   * - ``mem``
     - ``core``
     - records written
     - ``dfl_cdc_gray`` count
     - ``dfl_trace_unit``
   * - ``rx``
     - ``core``
     - ``in_commit``
     - ``dfl_cdc_gray``, 20 bits
     - ``dfl_mac_core``
   * - ``core``
     - ``rx``, ``tx``
     - ``in_free``, ``out_done``
     - ``dfl_cdc_gray``, 20 bits
     - ``dfl_mac_core``
   * - ``tx``
     - ``core``
     - ``out_free``
     - ``dfl_cdc_gray``, 20 bits
     - ``dfl_mac_core``
   * - ``rx``
     - ``tx``
     - acknowledge frames, stream reports
     - ``dfl_cdc_handshake``
     - ``dfl_mac_core``
   * - ``tx``
     - ``rx``
     - transmit report (slot error count, contents loss count, block
       before ``out_done``)
     - ``dfl_cdc_handshake``
     - ``dfl_mac_core``
   * - ``core``
     - ``rx``
     - bad-record request with its serial, unit and block (53 bits)
     - ``dfl_cdc_handshake``, sent again after a reset until ``rx`` holds
       its serial
     - ``dfl_mac_core``
   * - ``rx``
     - ``core``
     - last bad-record serial taken
     - two-flop synchronizer, reset by ``ring_rst_n``
     - ``dfl_mac_core``
   * - ``ref``
     - ``tx``
     - ``sdram_cold``
     - two-flop synchronizer
     - ``dfl_mac_core``
   * - ``tx``
     - ``core``
     - contents loss drop owed
     - two-flop synchronizer, set in reset
     - ``dfl_mac_core``
   * - pins
     - ``tx``
     - ``phy_int_n``
     - two-flop synchronizer
     - ``dfl_mac_core``
   * - ``rx``, ``tx``
     - ``core``
     - trace events
     - ``dfl_cdc_fifo`` behind one event flop
     - ``dfl_trace_cross`` in ``dfl_mac_core``
   * - ``usb``
     - ``core``
     - trace events of the bridge
     - ``dfl_cdc_fifo`` behind one event flop
     - ``dfl_trace_cross`` in ``dfl_top``
   * - ``mem``
     - ``core``
     - SDRAM refresh
     - ``dfl_cdc_pulse``
     - ``dfl_trace_sdram``
   * - ``mem``
     - ``core``
     - port grant toggles, head-request flags
     - three-flop synchronizers, each from a flop
     - ``dfl_trace_sdram``
   * - ``ref``
     - ``rx``, ``tx``
     - millisecond toggle, receive clock lost
     - two-flop synchronizers
     - ``dfl_mac_core``
   * - ``tx``
     - ``txc``
     - link speed, transmit strobe
     - two-flop synchronizers
     - ``dfl_rgmii_tx``

Release crossings
~~~~~~~~~~~~~~~~~

On the committed seed of the release 1.4 run (commit ``4a5ff50``, seed 3,
run record "Release 1.4") the crossing check lists 71,791 crossing bits with
no error. Release 1.3 had 71,785, release 1.2 71,770 and release 1.1 71,667, and the knob
controllers' saturation flags and their register target in ``ref`` came
with release 1.2. The
first release 1.1 run had stopped at 1,120 of them, because its script did
not follow the carry cells into which nextpnr splits a long chain (run
record "Release 1.1, First Run"). The count is thirty times that of release
1.0 (2,124), because the counted losses carry the words of the two MAC
event FIFOs through the front end's adders to many more flip-flops. The table
below gives every crossing of the release 1.4 run, grouped by clock pair, class and the
instance that launches it. ``flow/crossing_table.py`` writes it from
the list that ``make pnr`` leaves in ``build/flow/pnr/crossings.tsv``.

.. include:: generated/crossings.inc

Resets
------

Each clock has its own reset domain, and ``mem125`` carries two: ``mem`` for the
SDRAM controller and trace writer, ``tx`` for the MAC transmit side.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Held in reset while
     - Asserted without its clock while
   * - ``ref``
     - ``clk_ref``
     - the reset pin is low, and 255 cycles (10.2 us) after it rises or after
       configuration
     - never
   * - ``core``, ``mem``, ``tx``
     - ``clk_core``, ``clk_mem125``
     - ``ref`` is in reset, the PLL is not locked or has been locked for less
       than 250 cycles of ``ref`` (10 us), or a reset pulse runs
     - the PLL is not locked
   * - ``rx``
     - ``rgmii_rxc``
     - ``ref`` is in reset, the receive clock has run for less than 1 ms
       without a gap, or a reset pulse runs
     - the receive clock has had no edge for 10 us
   * - ``usb``
     - ``usb_clk``
     - ``ref`` is in reset, the bridge clock has run for less than 1 ms
       without a gap, or a reset pulse runs
     - the bridge clock has had no edge for 10 us

``mem`` has one more cause: ``mem_hold`` of ``dfl_knobs``, which holds the
SDRAM controller in reset while the SDRAM clock phase steps in maintenance
and for 64 ``ref`` cycles after it, and for 64 cycles when maintenance ends
(Run-Time Knobs).

A loss of PLL lock resets ``core``, ``mem`` and ``tx``. It leaves ``rx`` and
``usb`` running, because their clocks come from outside and the register bus
must keep answering so that you can read the PLL status. This narrows the
plan's rule that lock loss resets every domain but ``ref``.

PLL lock loss
~~~~~~~~~~~~~

``dfl_reset`` brings LOCK into ``ref`` through two flops. Within four cycles of
``ref`` after LOCK falls, ``stopped`` rises for ``core``, ``mem`` and ``tx``
and sets their reset flops at once, because the PLL outputs may already have
stopped. ``hold`` stays asserted until LOCK has been high for 250 cycles of
``ref`` (10 us), so the release is synchronous to the restarted clocks, as
after any other reset. ``CLOCK_STATUS`` shows bit 0 clear and the three
clock-stopped bits set while the lock is lost, ``RESET_STATUS`` shows the
three domains in reset until they are released, and ``PLL_LOCK_LOSSES``
counts each loss.

The SDRAM contents survive an outage of up to 44.45 us, and an outage
shorter than 54.7 us never needs the power-up wait (the specification,
Clocks and resets). ``dfl_reset`` counts the ``ref`` cycles for which LOCK
stays low, whether a lock loss or the reset pin stopped it. When the count
reaches ``CONTENTS_CYCLES`` (1,000, 40 us) it sets ``sdram_cold``, and when
it reaches ``POWER_WAIT_CYCLES`` (1,365, 54.6 us) it sets ``power_wait``.
Power-up and the reset pin set ``sdram_cold`` as well, and the image loads
``power_wait`` set. Both flags are ``ref`` flip-flops, so each consumer takes
them into its own domain through ``dfl_cdc_sync``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Set
     - Cleared
     - Taken by
   * - ``sdram_cold``
     - ``ref``
     - by the ``ref`` reset, after LOCK has been low for 40 us, and while
       maintenance is on or ``mem_hold`` is set
     - when ``sdram_initialized`` is seen set in ``ref`` and neither
       maintenance nor ``mem_hold`` is set
     - the engine's two spool ports (held down), trace unit (capture
       broken), ``dfl_knobs``
   * - ``sdram_cold_late``
     - ``ref``
     - 65 ``ref`` cycles after ``sdram_cold`` rises, and by the ``ref``
       reset
     - with ``sdram_cold``
     - MAC receive (abort with code 14, ring and credit restart), MAC
       transmit (no stale status frame)
   * - ``power_wait``
     - ``ref``
     - when the image is loaded, and after LOCK has been low for 54.6 us
     - when ``sdram_initialized`` is seen set in ``ref``
     - SDRAM controller (the 200 us wait before its start sequence), in
       place of ``sdram_cold``
   * - ``sdram_initialized``
     - ``mem``
     - when the SDRAM controller enters its running state
     - by every ``mem`` reset
     - ``dfl_reset``, through two flops

The ``mem`` reset is asserted within four ``ref`` cycles of the fall of LOCK
and clears ``sdram_initialized`` at once, so ``dfl_reset`` sees it clear long
before the count ends and can never clear either flag with a stale level.
The controller takes ``power_wait`` through a synchronizer that reads as set
during its reset, so it waits at the next release. The ``mem`` domain itself
still leaves reset 10 us after the lock returns, and the register bus
reaches the SDRAM target during the 200 us wait. ``RESET_STATUS`` and
``CLOCK_STATUS`` do not show either flag, because neither a domain nor a
clock is down then. Bit 1 of the SDRAM ``STATUS`` register shows
``power_wait``.

The two signals add one crossing each way between ``ref`` and ``mem``. The
crossing table of this document comes from the release run and does not list
them yet.

Reset sequence
~~~~~~~~~~~~~~

``dfl_reset`` runs on ``ref``, which always runs. For each domain it forms two
registered signals:

- ``hold``, the domain must be in reset,
- ``stopped``, the domain's clock does not run.

``stopped`` implies ``hold``, and ``hold`` outlasts ``stopped`` by the lock or
stability wait. ``dfl_reset_sync`` passes ``hold`` through two flops on the
domain clock, then one flop that gives ``park`` and one more that gives
``rst_n``. Pin registers go to their idle state on ``park``, one cycle before
the logic behind them is reset, and they leave it one cycle before the logic.
``stopped`` sets all these flops at once.

The last flop is repeated once for each unit that takes the reset (five in
``core``, three in ``mem``, ``tx`` and ``rx``, two in ``usb``), so that the
placer can put each copy near its unit instead of routing one flop across the
die. The park flop has a twin that feeds only these copies, so ``park`` goes to
the pin side alone. Synthesis would merge identical flops, so the copies carry
``keep``. Because ``hold`` is still asserted
when ``stopped`` ends, the flops stay set whatever the recovery time, and the
release is synchronous.

A write to ``RESET_CONTROL`` toggles a request flop in the ``usb`` domain. The
``ref`` domain detects the toggle and holds the domain for a pulse of 64
cycles of ``ref`` (2.56 us). A second request during the pulse restarts it.
No register bit holds a reset, so a domain can never lock itself out.

Crossing FIFOs and handshakes take both resets. Each resets both of its sides
whenever either side is in reset and holds both sides not ready until both
have left reset. The side that did not reset follows two of its own cycles
later, after its view synchronizer, and in those cycles it can still take a
request or an acknowledge whose tag had arrived. The handshake therefore
keeps its request and response words through a reset, so that such a
transfer copies the word that was sent with the tag. Its tags pass three
stages against the view's two, so a tag that the reset itself changes never
reaches the other side before that side is in reset.

Ring pointers
~~~~~~~~~~~~~

The ring pointers must survive a reset of any one domain, so they have their
own reset, ``ring_rst_n``. It is a flop in ``ref`` that follows the ``ref``
reset, so only power-up and the reset pin clear the rings. It is released at
the end of the ``ref`` reset, while every other domain is still held, so its
asynchronous release meets pointers that cannot change. The top level also
keeps the copies of ``in_free`` and ``out_done`` from which the engine restarts
after a ``core`` reset. They are flops on ``clk_core`` that take the engine's
pointers whenever ``pointers_valid`` is high, and they clear only with
``ring_rst_n``.

The pin stops ``clk_core`` and ``clk_mem125`` with the PLL, and ``ring_rst_n``
is released before the PLL locks again. A register that the ring reset
clears on those clocks must therefore not load, at the first edge of the
restarted clock, from a register that only that clock resets, which still
holds its value from before the press. The shell's resets are all
asynchronous and are asserted while the clock is stopped, so only the
engine's synchronously reset pointers are such a source. The engine holds
``pointers_valid`` low from the moment its core reset is asserted, and shows
the copies in place of its pointers while it is low. The copies and the
``in_free`` and ``out_done`` crossings of the MAC therefore load 0 at that
edge, and the data path restarts from 0.

Clock-loss watchdogs
~~~~~~~~~~~~~~~~~~~~

``dfl_clock_watchdog`` divides the watched clock by 16 in a free-running
counter that has no reset, since the reset of its domain waits for the
watchdog. ``ref`` samples bit 3 of the counter through two flops. Each level
of that bit lasts at least 8 cycles of the watched clock, so ``ref`` sees
every level twice for any clock up to 160 MHz. At the slowest receive clock
(2.5 MHz) the bit changes every 3.2 us, well inside the 10 us loss limit.

.. list-table::
   :header-rows: 1

   * - Parameter of ``dfl_top``
     - Value
     - Meaning
   * - ``LOSS_CYCLES``
     - 250
     - cycles of ``ref`` without an edge before the clock is lost (10 us)
   * - ``STABLE_CYCLES``
     - 25,000
     - cycles of ``ref`` with edges before the clock is stable (1 ms)
   * - ``PARTIAL_TIMEOUT_MS``
     - 101
     - millisecond ticks without a frame before a partial block aborts the
       stream (100 to 101 ms), passed to the MAC's ``TIMEOUT_MS``

Testbenches may shorten ``STABLE_CYCLES`` and ``PARTIAL_TIMEOUT_MS``. The
smoke test uses 500 and 2.

Real-time ticks
~~~~~~~~~~~~~~~

``dfl_clock_ticks`` toggles one signal every microsecond and another every
millisecond, counted in ``ref``. A domain that needs real time, such as the
MAC's 100 ms partial-block timer at 10 Mb/s, takes a toggle through a
synchronizer and an edge detector.

Board outputs
~~~~~~~~~~~~~

The PHY and the bridge chip are held in reset (``phy_reset_n`` and
``usb_reset_n`` low) while ``ref`` is in reset. The LEDs show, from ``led[0]``:
PLL locked, receive clock stable, bridge clock stable, ``core`` out of reset,
``rx`` out of reset and a 1 Hz blink.
