External Interface Timing
=========================

Every register that meets a pin sits in its I/O cell, so the timing of each
external interface is set by the I/O cell, the clock network and the parts on
the board, and never by placement. nextpnr does not time paths through pads,
so none of these budgets appears in its report. ``flow/io_timing.py`` works
them out from the routed design instead, and ``make io-timing`` fails when a
margin is negative or a figure cannot be found.

All times are in ns. A figure given as two values is its minimum and maximum.
Each figure has one of three sources:

- device model: the speed-8 timing database of Project Trellis, which nextpnr
  uses for the LFE5U-85F,
- routed: the delay that nextpnr gives for a routed net of the design,
- assumed: a figure that neither gives, marked with where it comes from. It
  must be replaced when the board parts are fixed or the board is measured.

Clock insertion
---------------

A clock that enters on a pin reaches an I/O register through the pad buffer,
the routed net to its DCC and the primary clock network. nextpnr has no delay
for the primary network in its ECP5 model, and the Trellis database lists
none, so the routed delays give 0 for that last stage. The primary network
delay is therefore an assumed figure, 0.5 to 1.5 ns. Its middle comes from the
``SCLK_CENTERED`` mode of DELAYG, which the vendor sizes to match the primary
clock insertion from a clock pin and which nextpnr writes as 39 taps (about
1.0 ns). Setting the clock path equal to the data path with that delay gives
about 0.9 ns for the primary network. The spread of 0.5 ns each way covers
process, voltage, temperature and the doubt in that inference.

Where both ends of a budget are clocked from the PLL, both clocks cross the
same kind of primary network, and only the skew between two primary nets
counts. The PLL takes its feedback from CLKOP ahead of the clock buffer, and
no budget depends on the phase of the PLL outputs against the oscillator.

.. list-table:: Common figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - pad buffer in, LVCMOS25 and LVCMOS33
     - 0.826 to 0.876, 0.921 to 0.970
     - device model
   * - pad buffer out, LVCMOS25 and LVCMOS33
     - 1.736 to 1.766, 1.819 to 2.193
     - device model
   * - IDDRX1F setup and hold
     - 0.305 and 0.197
     - device model
   * - input flip-flop (IREG) setup and hold
     - 0.317 and 0.258
     - device model
   * - ODDRX1F clock to out
     - 0.739 to 0.743
     - device model
   * - output flip-flop (OREG) clock to out
     - 1.018
     - device model
   * - clock pin to its DCC
     - 0.25
     - routed
   * - PLL output to its DCC
     - 0.15
     - routed
   * - DCC to an I/O register
     - 0 (not modelled)
     - routed
   * - pad to I/O register, and DELAYG or DELAYF output to register
     - 0.05 and 0.10
     - routed
   * - output register to pad
     - 0.10
     - routed
   * - primary clock network, DCC to I/O register
     - 0.5 to 1.5
     - assumed, see above
   * - skew between two primary nets of one PLL
     - 0.3
     - assumed, typical of a primary network of this size
   * - DELAYG and DELAYF step
     - 0.020 to 0.030 (25 ps nominal)
     - assumed, the nominal step usually given for ECP5 input delays with
       20 % spread
   * - board trace, each way
     - 0.5
     - assumed, as in the SDRAM read-capture budget
   * - skew within a length-matched group (RGMII, bridge, MDIO)
     - 0.1
     - assumed, board not laid out
   * - SDRAM clock against address, command and data
     - 0.4
     - assumed, the clock has two loads and the address four

RGMII receive
-------------

The PHY runs in RGMII-ID mode, so RXD and RX_CTL arrive centred on each RXC
edge at 125 MHz, double data rate. Each pin passes a DELAYF in
``USER_DEFINED`` mode (``dfl_rgmii_delay``) ahead of an IDDRX1F on
``rgmii_rxc``. The DELAYF resets to 42 taps, and the receive delay knob
moves all five from 0 to 127 taps at run time (Run-Time Knobs). The budget
below is given at the reset value, and `Knob settings`_ repeats it at every
setting.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - unit interval
     - 4.0
     - 125 MHz, both edges
   * - data valid before and after each RXC edge at the PHY pins
     - 1.2 and 1.2
     - assumed, RGMII 2.0 figures for a PHY with internal delay
   * - delay taps N
     - 42 at reset
     - RTL parameter, read back from the routed design
   * - RXC pin to IDDRX1F
     - 0.826 + 0.25 + 0.5 = 1.576 to 0.876 + 0.25 + 1.5 = 2.626
     - device model, routed, assumed
   * - data pin to IDDRX1F
     - 0.826 + 0.05 + N × 0.020 + 0.10 = 0.976 + 0.020 N to
       0.876 + 0.05 + N × 0.030 + 0.10 = 1.026 + 0.030 N
     - device model, routed, assumed

Counted from the RXC edge at the FPGA pin, the latest data reaches the
IDDRX1F at -1.2 + 0.1 + 1.026 + 0.030 N and must be there 0.305 before the
earliest clock, so the setup margin is 1.576 - 0.305 - (-0.074 + 0.030 N) =
1.345 - 0.030 N. The earliest change reaches it at 1.2 - 0.1 + 0.976 +
0.020 N and must come 0.197 after the latest clock, so the hold margin is
2.076 + 0.020 N - 2.626 - 0.197 = 0.020 N - 0.747.

The device model gives setup and hold of the IDDRX1F for the rising edge
only, and the falling edge is taken to be the same.

Each tap moves 0.030 from setup to hold at most, or 0.020 the other way. The
primary network delay is the least known term, and an early clock costs
setup one for one while a late clock costs hold. The interface therefore
passes for any primary network delay from 0.5 - (1.345 - 0.030 N) to 1.5 +
(0.020 N - 0.747), and the taps are chosen to put the middle of that range
at 1.0, the middle of the assumed 0.5 to 1.5.

.. list-table:: RGMII receive against the delay taps
   :header-rows: 1

   * - Taps
     - Setup margin
     - Hold margin
     - Primary network delay that passes
     - Middle
   * - 39 (``SCLK_CENTERED``)
     - 0.175
     - 0.033
     - 0.325 to 1.533
     - 0.929
   * - 41
     - 0.115
     - 0.073
     - 0.385 to 1.573
     - 0.979
   * - 42
     - 0.085
     - 0.093
     - 0.415 to 1.593
     - 1.004
   * - 43
     - 0.055
     - 0.113
     - 0.445 to 1.613
     - 1.029

At 42 taps the smaller margin is largest and the window is centred on the
assumed range to within 4 ps. The ``SCLK_CENTERED`` mode, which nextpnr
writes as 39 taps, left only 0.033 of hold and sat 0.07 early. The margins
stay small because the assumed 1.0 spread of the primary network takes most
of the 2.4 window that the PHY leaves. The delay step of 20 to 30 ps is the
figure usually given for ECP5 input delays. The ECP5 data sheet was not found
in the reference material, so the step was not checked against it.

RGMII transmit
--------------

TXD and TX_CTL leave ODDRX1F cells on ``clk_mem125``, and TXC leaves an
ODDRX1F on ``clk_txc``, which the PLL places one VCO period (2.0 ns, 90
degrees) later. The PHY transmit delay is off, so the PHY expects data centred
on TXC at its pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - PHY setup and hold at TXC
     - 1.0 and 1.0
     - assumed, RGMII 2.0 receiver figures
   * - TXC shift (CLKOS2 CPHASE 4 against CLKOP CPHASE 3)
     - 2.0
     - routed PLL parameters
   * - PLL to TXD and TX_CTL pins
     - 0.15 + 0.739 + 0.10 + 1.736 = 2.725 to 2.759
     - routed, device model
   * - PLL to TXC pin
     - 2.0 + 2.725 = 4.725 to 4.759
     - routed, device model

The skew counted is 0.3 between the primary nets and 0.1 on the board. The
setup margin is 4.725 - 2.759 - 0.4 - 1.0 = 0.566, and the hold margin, with
the next change one unit interval later, is 2.725 + 4.0 - 4.759 - 0.4 - 1.0 =
0.566. At 10 and 100 Mb/s the speed bridge of the MAC keeps every change at
least 4 ns from a TXC edge, and those modes are not recomputed here.

SDRAM
-----

Commands, addresses, masks and write data leave output flip-flops on
``clk_mem125``. The SDRAM clock leaves an ODDRX1F on ``clk_sdram``, which the
PLL shifts behind ``clk_mem125``. Read data is captured in input flip-flops on
the fourth ``clk_mem125`` edge after the edge that launched the READ. The
memory figures are those of the SDRAM specification (-7 grade at CAS latency
3): tIS 1.5, tIH 0.8, tAC 5.4 and tOH 2.7, all assumed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - clock shift S
     - CLKOS against CLKOP, 2 ns per CPHASE step and 0.25 ns per FPHASE step
     - routed PLL parameters
   * - PLL to command and data pins
     - 0.15 + 1.018 + 0.10 + 1.819 = 3.087 to 3.461
     - routed, device model
   * - PLL to SDRAM clock pins
     - S + 0.15 + 0.739 + 0.10 + 1.819 = S + 2.808 to S + 3.186
     - routed, device model
   * - DQ pin to input flip-flop
     - 0.921 + 0.05 = 0.971 to 1.020
     - device model, routed
   * - skew at the SDRAM pins
     - 0.3 + 0.4 = 0.7
     - assumed

At the SDRAM, the setup margin of a command is S + 2.808 - 3.461 - 0.7 - 1.5
= S - 2.853 and its hold margin 3.087 + 8 - (S + 3.186) - 0.7 - 0.8 =
6.401 - S.

Read data of CAS latency 3 is valid at the FPGA input flip-flop from 16 + S +
3.186 + 0.3 + 0.5 + 5.4 + 0.5 + 1.020 = S + 26.906 to 24 + S + 2.808 - 0.3 +
0.5 + 2.7 + 0.5 + 0.971 = S + 31.179. The capture edge is 32 + 0.15 = 32.15,
so the setup margin is 32.15 - 0.317 - (S + 26.906) = 4.927 - S and the hold
margin S + 31.179 - 32.15 - 0.258 = S - 1.229.

.. list-table:: SDRAM margins against the clock shift
   :header-rows: 1

   * - S
     - PLL setting
     - Command setup
     - Command hold
     - Read setup
     - Read hold
   * - 3.75
     - CPHASE 4, FPHASE 7
     - 0.897
     - 2.651
     - 1.177
     - 2.521
   * - 4.0
     - CPHASE 5, FPHASE 0
     - 1.147
     - 2.401
     - 0.927
     - 2.771
   * - 5.0
     - CPHASE 5, FPHASE 4
     - 2.147
     - 1.401
     - -0.073
     - 3.771

The smallest margin is largest at S = 4.0, and a shift of 5.0 misses read
setup. The SDRAM specification chose 5.0 with a clock-to-pad delay of 1.0 to
2.5, no delay from the DQ pin to the input flip-flop and no skew between the
primary nets. The device model gives 2.66 to 3.04 from the ODDRX1F clock to
the pin and 0.97 to 1.02 from the DQ pin to the input flip-flop, and with the
0.3 of skew the read setup margin at 5.0 falls from 1.5 to -0.07.
``SDRAM_CPHASE`` 5 with ``SDRAM_FPHASE`` 0 is the setting that these figures
ask for.

The simulations use the same figures. ``sdram_board`` in the SDRAM model file
delays the SDRAM clock by its fastest path to the chips (S + 3.158 with the
0.5 trace) and the commands and write data by their slowest (4.211, with the
0.4 of board skew), and the model widens its tIS and tIH checks by the
spreads that this leaves out. It shows the first read beat to the FPGA from
S + 3.158 + 16 + 0.678 + 5.4 + 1.520 + 0.317 = S + 27.073 to S + 3.158 + 24 -
0.3 + 2.7 + 1.471 - 0.258 = S + 30.771 after the launching edge (the late and
the early clock, the return path and the input flip-flop's setup and hold),
which leaves 4.927 - S and S - 1.229 about the capture edge at 32 as above. It
counts an error for every beat that no capture edge meets. ``make sdram-timing-sweep`` runs the SDRAM unit testbench at
several shifts and traces and fails unless each run passes or fails exactly
where these budgets say (run record "SDRAM Read Timing in Simulation").

DQ turnaround
~~~~~~~~~~~~~

DQ changes direction when a WRITE follows a READ and when a READ follows a
WRITE. The controller takes its spacings from the SDRAM specification: a
WRITE issues 12 cycles after a READ and a READ 8 cycles after a WRITE, and
``flow/io_timing.py`` reads both from the controller source (``READ_TO_WRITE``
and ``BURST`` in ``dfl_sdram_ctrl.v``). The output enable of each DQ pin is
the release flip-flop of its I/O cell, which changes with the write beat on the
same edge as the command.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - tHZ, clock to data out released at CAS latency 3
     - 5.4
     - assumed (-7 grade)
   * - tLZ, clock to data out driven
     - 1.0
     - assumed (-7 grade)
   * - PLL to DQ driven or released at the pad
     - 0.15 + 0.763 + 0.05 + 2.113 to 2.542 = 3.076 to 3.505
     - routed, device model (release flip-flop and PADDT to PAD)

The memory drives the last beat of a READ from the edge CL + BL - 1 = 10
cycles after the READ and releases DQ tHZ after that edge. At the FPGA pads
that is at the latest 80 + S + 3.186 + 0.7 + 2 × 0.5 + 5.4 = S + 90.286. The
FPGA drives the first write beat from 96 + 3.076 = 99.076, so the READ to
WRITE margin is 8.790 - S, and 4.790 at S = 4.0. Each nanosecond of board
trace takes 2 ns of it, so a 2.0 ns trace still leaves 1.790.

The FPGA releases DQ one cycle after the last write beat, at 64 + 3.505 =
67.505 at the latest. The memory starts to drive for a READ 8 cycles after
the WRITE at the earliest 64 + 16 + S + 2.808 - 0.7 + 2 × 0.5 + 1.0 = S +
84.108, which leaves S + 16.603 for the WRITE to READ turn.

With a 2.0 ns trace the SDRAM unit testbench reports write data that reaches
the chips late after a READ (run record "SDRAM Read Timing in Simulation").
The budget above shows that the interface itself has margin there, and the
report comes from the model. The model drives DQ as one net that stands for
both ends of the board, and it stops driving a burst at the latest start of
the next beat at the FPGA capture flip-flop (the late clock, tAC, the return
path and the input setup, 9.4 ns after the edge at a 2.0 ns trace), not tHZ
after the edge at the chips. At a 2.0 ns trace that is after the FPGA starts
to drive, so the model sees the first write beat change when it lets go, 5.7
ns later at the chips, and finds about 0.6 ns of setup. A model that releases DQ
at tHZ and delays each direction by its own trace would not report it. This
was worked out from the model source and the budget, and the model was not
changed.

USB FIFO bridge
---------------

The bridge chip drives CLK at 100 MHz, and the FPGA captures DATA, BE, TXE_N
and RXF_N in input flip-flops behind DELAYG (80 taps, ``USER_DEFINED``). It
drives DATA, BE, WR_N, RD_N and OE_N from output flip-flops on the same clock.
The bridge figures are assumed, typical of a 245-mode FIFO bridge of the FT601
class, until the board part is fixed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - clock period
     - 10.0
     - 100 MHz
   * - bridge clock to DATA, BE, TXE_N and RXF_N
     - 1.0 to 7.0
     - assumed, FT601 class
   * - bridge input setup and hold
     - 1.0 and 0.0
     - assumed, FT601 class
   * - CLK pin to input or output flip-flop
     - 0.921 + 0.25 + 0.5 = 1.671 to 0.970 + 0.25 + 1.5 = 2.720
     - device model, routed, assumed
   * - data pin to input flip-flop, 80 taps
     - 0.921 + 0.05 + 80 × 0.020 + 0.10 = 2.671 to
       0.970 + 0.05 + 80 × 0.030 + 0.10 = 3.520
     - device model, routed, assumed
   * - output flip-flop to pin
     - 1.018 + 0.10 + 1.819 = 2.937 to 3.311
     - device model, routed

For the inputs the clock and data traces cancel apart from 0.1 of skew. The
setup margin is 10 + 1.671 - 0.317 - (7.0 + 3.520) - 0.1 = 0.734, and the
hold margin 1.0 + 2.671 - (2.720 + 0.258) - 0.1 = 0.593. Without the DELAYG
the hold margin would be -1.0, as the design review found.

For the outputs both traces add. An output reaches the bridge 2 × 0.5 + 1.671
+ 2.937 = 5.608 to 1.0 + 2.720 + 3.311 = 7.031 after the CLK edge at the
bridge, so the setup margin is 10 - 1.0 - 7.031 = 1.969 and the hold margin
5.608. The input budget passes for any primary network delay up to 2.09, and
the output budget for any up to 3.47.

MDIO
----

MDC is ``clk_mem125`` divided by 64 (512 ns). MDC and MDIO come from fabric
flip-flops, and MDIO changes on the same ``clk_mem125`` edge as the falling
edge of MDC. The FPGA samples MDIO in a fabric flip-flop one ``clk_mem125``
cycle before MDC rises. IEEE 802.3 clause 22 asks for 10 ns of setup and
hold at the PHY and lets the PHY drive MDIO up to 300 ns after MDC rises. A
slice flip-flop is counted as 0.2 to 0.6 for its clock to out and 0.6 for
its setup and hold (assumed, above the slice figures of the device model).

The routed nets give 2.383 from the MDC flip-flop to its pad and 2.027 from
the MDIO flip-flop, so MDC reaches its pin 4.319 to 4.749 and MDIO 3.963 to
4.393 after their clock edge. With 0.1 of board skew the two pins are at most
0.886 apart, and the setup and hold margins at the PHY are 256 - 0.886 - 10 =
245.1 each. For a read, the sample comes 63 cycles (504) after the MDC rise
that released the bit, and the routed net from the MDIO pad to the sampling
flip-flop is 2.524. The setup margin is 504 - (4.749 + 1.0 + 300 + 0.876 +
2.524) - 0.6 = 194.3, and the hold margin 8 + 4.319 + 1.0 + 0.826 + 2.524 -
0.6 = 16.1, because the next bit can change no earlier than the MDC rise one
cycle after the sample.

Knob settings
-------------

The receive delay and the SDRAM clock phase with its capture edge can be
moved at run time (Run-Time Knobs), so ``flow/io_timing.py`` recomputes the
budgets that they touch at every setting and prints the window of settings
that passes. The figures below are those of the assumed and device-model
figures above, with the routed nets of the committed seed. ``make io-timing``
fails when a reset value lies outside its window.

The receive budget is linear in the taps: the setup margin is 1.345 - 0.030
N and the hold margin 0.020 N - 0.747, so it passes from 38 to 44 taps. The
reset value 42 lies in that window, 4 taps from its upper end and 4 from its
lower end, so the reset value is the middle of the window.

.. list-table:: RGMII receive window
   :header-rows: 1

   * - Taps
     - Setup margin
     - Hold margin
   * - 37
     - 0.235
     - -0.007
   * - 38
     - 0.205
     - 0.013
   * - 42 (reset)
     - 0.085
     - 0.093
   * - 44
     - 0.025
     - 0.133
   * - 45
     - -0.005
     - 0.153

The SDRAM phase p moves the shift to S = 4.0 + 0.25 p, modulo 8. Commands
need S - 2.853 >= 0 and 6.401 - S >= 0 at the SDRAM. Read data captured on
edge e (CAPTURE_DELAY 4 + e) needs 4.927 + 8 e - S >= 0 for setup and S -
1.229 - 8 e >= 0 for hold, with the assumed round trip of 1.0 (0.5 each
way). On edge 0 the phase therefore passes from 2.853 ns (command setup) to
4.927 ns (read setup), which on the 0.25 ns grid is S from 3.0 to 4.75,
phases 28 to 31 and 0 to 3. The reset value, phase 0 on edge 0 (S = 4.0),
lies in that window, 4 steps from its upper end and 4 steps from its lower
end. Edge 1 passes no phase on the assumed figures, because its read hold
needs S of at least 9.229, beyond the command window. The READ to WRITE
turnaround passes at every phase on both edges (4.040 at phase 3 on edge 0,
and 13 cycles on edge 1).

A board round trip R other than the assumed 1.0 moves the read window by
R - 1.0 and leaves the command window alone. A phase and edge that meet the
commands pass the read budget for R from 1.0 - (read hold margin) to 1.0 +
(read setup margin), and the turnaround bounds R from above as well. Over all
settings the knob covers these round trips:

.. list-table:: Board round trips that the SDRAM knob covers
   :header-rows: 1

   * - Capture edge
     - Round trip R that some phase passes
     - Phases at the ends
   * - 0 (CAPTURE_DELAY 4)
     - 0 to 2.927
     - any phase of the command window at 0, 28 (S 3.0) at 2.927
   * - 1 (CAPTURE_DELAY 5)
     - 3.979 to 10.927
     - 9 (S 6.25) to 28 (S 3.0)

The command window (3.548 wide) and the read window (3.698 wide) together
are shorter than the 8.0 period, so a band of round trips between 2.927 and
3.979 passes no setting on either edge. A round trip of 3.0, 2.0 longer than
assumed, falls in that band: on edge 0 it would need S between 2.853 and
2.927, which lies between two phase steps, and on edge 1 it would need S of
at least 7.229. The knob therefore covers a 2.0 ns longer round trip only if
the board's command or read figures are better than assumed by at least
0.074 ns. A round trip from 3.979 to 10.927 is covered on edge 1, for example
5.0 at phase 6 (S 5.5).

Results
-------

The margins below come from the committed seed of the release 1.1 run
(commit ``4ad067e``, run record "Release 1.1"), where ``make io-timing``
gave 8 budgets and none failed. The margins of every budget but MDIO are
the same as in the release 1.0 run (commit ``3c9eae8``), because the I/O
cells, their DELAYG settings and the PLL phases did not change, and MDIO
gave 191.3 ns setup and 19.0 ns hold there. The interface timing run
records give the figures of the earlier runs.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup margin
     - Hold margin
     - Depends most on
   * - RGMII receive
     - 0.085
     - 0.093
     - primary network delay (assumed)
   * - RGMII transmit
     - 0.566
     - 0.566
     - PHY setup and hold (assumed)
   * - SDRAM command and write data
     - 1.147
     - 2.401
     - clock shift
   * - SDRAM read capture
     - 0.927
     - 2.771
     - clock shift and output buffer delay
   * - SDRAM DQ turnaround (READ to WRITE, WRITE to READ)
     - 4.790
     - 20.603
     - tHZ (assumed) and the READ to WRITE spacing
   * - FIFO bridge input
     - 0.734
     - 0.593
     - bridge clock to out (assumed), DELAYG taps
   * - FIFO bridge output
     - 1.969
     - 5.608
     - primary network delay (assumed)
   * - MDIO
     - 194.8
     - 15.6
     - nothing close

Checks
------

``make io-timing`` runs ``flow/test_io_timing.py`` and then
``flow/io_timing.py`` on ``build/flow/pnr/routed.json``. The script loads the
routed design into nextpnr, reads the delay of every net at an I/O cell, the
DELAYG or DELAYF setting of each I/O cell and the PLL phases, adds the device
model from the installed Trellis database, and recomputes every budget of this
document, then the receive and SDRAM budgets at every knob setting (`Knob
settings`_). It fails when a margin at the reset values is negative, when a
reset value lies outside its window, when the report lacks one of its lines
(each budget, each window, the reset setting and each round-trip line), and
also when a net, a delay setting, a
PLL parameter, an I/O standard, a clock frequency or a whole section of the
figures file (nets, cells, device model) cannot be found. It never starts
place and route, so a missing routed design fails too. It is a release step
and does not run in CI. It waits for ``make pnr`` to pass, so while a run
misses timing you pass its routed design by hand, for example ``make
io-timing IO_TIMING_ROUTED=<run>/seed-1/routed.json``.

The unit test builds a small routed design of its own, checks the RGMII
receive, SDRAM read and READ to WRITE margins against the hand calculation
above, and plants faults that each must fail: a 5.0 ns SDRAM shift, the
bridge without DELAYG, 80 taps on RGMII receive, a READ to WRITE spacing of
10 cycles, and a missing DELAYG net, clock feed, PLL phase, MDIO sampler, I/O
standard, LPF clock, DQ release net, controller source or figures file
section. It also checks the knob windows against the hand calculation of
`Knob settings`_ (38 to 44 taps, phases 28 to 3 on edge 0, none on edge 1, the
two round-trip ranges) and plants reset values outside their windows (60
taps, a 5.0 ns phase), each of which must fail the sweep.

Not covered
-----------

- The primary network delay and the DELAYG and DELAYF step are assumed.
  The receive delay scan of the host tool measures the window on the board.
- The SDRAM knob leaves a band of board round trips from 2.927 to 3.979 ns
  that no setting passes on the assumed figures (`Knob settings`_).
- Bus turnaround on the bridge is not budgeted here.
- The MDIO output enable passes a LUT, and its release during the turnaround
  bits is not budgeted.
- Signal integrity, crosstalk and simultaneous switching are not counted.
