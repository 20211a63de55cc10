Closure Run 2: Full Design After the Shell Fixes
================================================

This run took the whole design at commit ``e262367`` through ``make synth
pnr`` (yosys 0.69, nextpnr-ecp5 0.11.1, ``--placer static``, seed 1) from an
export of that commit. It contains the trace writer and Gray decode fixes of
the first closure run and the registered refresh flag of the SDRAM
controller. Other units changed between the two commits as well: the reset
synchronizer gives every unit its own reset copy, the MAC receive path, the
PLL and the top level changed, so the difference to the first closure run is
not due to the shell fixes alone. Synthesis took about 8 minutes and place and route 892 s, of
which routing took 290 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - Previous run (MHz)
     - This run (MHz)
   * - ``clk_core``
     - 50
     - 75.8
     - 70.0
   * - ``clk_mem125``
     - 125
     - 100.1 (missed)
     - 99.4 (missed)
   * - ``rgmii_rxc``
     - 125
     - 118.8 (missed)
     - 119.4 (missed)
   * - ``usb_clk``
     - 100
     - 116.8
     - 119.8
   * - ``clk_txc``
     - 125
     - 235.5
     - 227.2
   * - ``clk_ref``
     - 25
     - 195.0
     - 143.9

The previous run is the one on sources near commit ``54237a4``. The design
used 47,957 TRELLIS_COMB, 23,617 flip-flops, 129 DP16KD and no multiplier.
The log has no hold violation line, and ``flow/cdc_report.py`` found 1,922
crossing bits and no error.

Both paths of the previous run are gone from the top of the report. Neither
125 MHz clock is met, because the next worst paths are almost as long.

Worst paths now
---------------

.. code-block:: text

   clk_mem125  10.06 ns, 4 LUT levels, 8.9 ns of it routing
     u_tx_reset.g_copy[0].reset_q   routing 4.51 ns
     -> u_mac.u_core.u_tx (choose_output, payload_bytes)
     -> u_mac.u_core.mdio_down_q
   rgmii_rxc    8.38 ns, 7 LUT levels
     u_sdram.u_spool.u_in_wr.u_request.u_pair.u_a_view.sync_stage[1]
     -> port_up of the input ring write port (3 levels)
     -> u_mac.u_core.u_rx drain logic (4 levels)
     -> u_mac.u_core.u_rx.drain_code (clock enable)

The ``mem125`` path starts at a copy of the transmit domain reset. That net
needs 4.5 ns to reach the MAC, where the reset enters the transmit logic as
a data input and passes four LUTs. The reset synchronizer and the MAC
are outside the files changed here. Two fixes would each remove the path:
the MAC can take the reset only at the asynchronous reset pins or through a
local register of its own, or the reset synchronizer can give the MAC's
transmit logic a copy that is placed next to it.

The ``rx`` path starts inside the spool. ``port_up`` of a port is the AND of
the four crossing pairs' ``*_up`` outputs, and each of those is the AND of
three flip-flops, so it arrives after three LUT levels. The MAC then uses it
in the drain decision. The spool cannot simply register ``port_up``, because
the interface promises that it falls within three port cycles of a ``mem``
reset, and one more register would make that four. A registered ``*_up``
with unchanged timing needs the synchronizer stage ahead of the last one,
which ``dfl_cdc_sync`` does not export. The MAC can instead register
``port_up`` once before the drain logic if its own specification allows
the extra cycle.

Not run or not checked
----------------------

- Only seed 1 was run on this commit. The seeds 2 to 4 that a release
  needs were not run. Seed 2 of the first closure run's netlist showed the
  same two kinds of worst path (123.6 MHz ``mem125``, 111.9 MHz ``rx``).
- The ``mem125`` and ``rx`` paths beyond the worst one are not in the
  report, so how many more paths miss 125 MHz is not known.
- The post-placement estimates (68.9 MHz ``mem125``, 114.0 MHz ``rx``) were
  lower than the routed figures, as in the previous runs.
